# Own checks of both levels

include tools/own_checks.mk

OWN_BUILD := build/owncheck
OWN_PD := build/page_decoder
OWN_DC_REVISION ?= $(DC_REVISION)
OWN_DC := build/decode_cluster/$(OWN_DC_REVISION)

# Netlists, the routed one once it exists, else the placed one
OWN_PD_NETLIST ?= $(firstword $(wildcard $(OWN_PD)/final/page_decoder.v) $(OWN_PD)/5_2_place.v)
OWN_DC_NETLIST ?= $(firstword $(wildcard $(OWN_DC)/final/decode_cluster.v) $(OWN_DC)/5_2_place.v)
OWN_PD_SLVT := $(OWN_PD)/synth/page_decoder.v $(OWN_PD)/5_2_place.v $(wildcard $(OWN_PD)/final/page_decoder.v)
# The narrow revision is placed from the base revision's synthesized netlist, and has none of its own
OWN_DC_SLVT := build/decode_cluster/base/synth/decode_cluster.v $(OWN_DC)/5_2_place.v $(wildcard $(OWN_DC)/final/decode_cluster.v)

OWN_SCAN = python3 scripts/scan_shift.py --simulator $(OWN_CHECK_SIMULATION)
OWN_FOUR_STATE = python3 scripts/four_state.py --simulator $(OWN_CHECK_SIMULATION)
OWN_SLVT = python3 scripts/slvt_share.py --limit 28

.PHONY: check-scan-shift-page_decoder check-scan-shift-decode_cluster \
  check-four-state-page_decoder check-four-state-decode_cluster \
  check-slvt-page_decoder check-slvt-decode_cluster own-checks \
  test-own-checks test-own-scan-enable test-own-scan-data test-own-four-state test-own-slvt

# Scan shift through every chain of the netlist
check-scan-shift-page_decoder:
	$(OWN_SCAN) --level page_decoder --netlist $(OWN_PD_NETLIST) --work $(OWN_BUILD)/scan_page_decoder --timeout 900

check-scan-shift-decode_cluster:
	$(OWN_SCAN) --level decode_cluster --netlist $(OWN_DC_NETLIST) --partition-netlist $(OWN_PD_NETLIST) \
	  --work $(OWN_BUILD)/scan_decode_cluster --timeout 1800

# Control outputs after the minimum reset, from x
check-four-state-page_decoder:
	$(OWN_FOUR_STATE) --level page_decoder --work $(OWN_BUILD)/four_state_page_decoder --cycles 2000

check-four-state-decode_cluster:
	$(OWN_FOUR_STATE) --level decode_cluster --work $(OWN_BUILD)/four_state_decode_cluster --cycles 2000

# Super-low Vt share of the synthesized, placed and routed netlists
check-slvt-page_decoder:
	$(OWN_SLVT) --level page_decoder $(OWN_PD_SLVT)

check-slvt-decode_cluster:
	$(OWN_SLVT) --level decode_cluster $(OWN_DC_SLVT)

own-checks: check-slvt-page_decoder check-slvt-decode_cluster check-four-state-page_decoder \
  check-four-state-decode_cluster check-scan-shift-page_decoder check-scan-shift-decode_cluster

# Each check must fail on its bad input
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-own-checks:
	@passed=0; failed=0; \
	for test in scan-enable scan-data four-state slvt; do \
	  echo "own checks: $$test on its bad input"; \
	  if $(OWN_MAKE) test-own-$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Tie the scan enable of flop 1500 of chain 1 low, which only the simulation can see
test-own-scan-enable:
	@mkdir -p $(OWN_BUILD)/bad_scan_enable
	@$(OWN_SCAN) --level page_decoder --netlist $(OWN_PD_NETLIST) --work $(OWN_BUILD)/bad_scan_enable --break-chain SE:1:1500
	@if $(OWN_SCAN) --level page_decoder --netlist $(OWN_BUILD)/bad_scan_enable/broken.v --work $(OWN_BUILD)/bad_scan_enable \
	    > $(OWN_BUILD)/bad_scan_enable/check.log 2>&1; then \
	  echo "own checks: a broken scan enable passed the scan shift check"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)|chain [0-9]+ out' $(OWN_BUILD)/bad_scan_enable/check.log
	@grep -q '^scan shift: chain 1 out 1 .* fail$$' $(OWN_BUILD)/bad_scan_enable/check.log && \
	  [ $$(grep -c '^scan shift: chain [0-9]* out .* pass$$' $(OWN_BUILD)/bad_scan_enable/check.log) -eq 3 ] && \
	  echo "own checks: the broken scan enable failed chain 1 alone, as expected"

# Tie the scan input of flop 700 of chain 2 low, which cuts the chain for the trace
test-own-scan-data:
	@mkdir -p $(OWN_BUILD)/bad_scan_data
	@$(OWN_SCAN) --level page_decoder --netlist $(OWN_PD_NETLIST) --work $(OWN_BUILD)/bad_scan_data --break-chain SI:2:700
	@if $(OWN_SCAN) --level page_decoder --netlist $(OWN_BUILD)/bad_scan_data/broken.v --work $(OWN_BUILD)/bad_scan_data \
	    > $(OWN_BUILD)/bad_scan_data/check.log 2>&1; then \
	  echo "own checks: a cut scan chain passed the scan shift check"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(OWN_BUILD)/bad_scan_data/check.log
	@grep -q '^FAIL scan shift page_decoder: chain 2: after 699 flops reaches 0 scan endpoints' $(OWN_BUILD)/bad_scan_data/check.log && \
	  echo "own checks: the cut chain 2 failed the trace, as expected"

# Remove the reset of the partition's held page count in a copy of the RTL
test-own-four-state:
	@rm -rf $(OWN_BUILD)/bad_rtl
	@mkdir -p $(OWN_BUILD)
	@cp -r rtl $(OWN_BUILD)/bad_rtl
	@patch -s -d $(OWN_BUILD)/bad_rtl -p1 < tests/cases/own_check_four_state_reset.patch
	@if $(OWN_FOUR_STATE) --level page_decoder --rtl $(OWN_BUILD)/bad_rtl --work $(OWN_BUILD)/bad_four_state --cycles 500 \
	    > $(OWN_BUILD)/bad_four_state.log 2>&1; then \
	  echo "own checks: an unreset register passed the four-state check"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)|stat_busy unknown' $(OWN_BUILD)/bad_four_state.log
	@grep -q '^four state: stat_busy unknown in [1-9][0-9]* cycles$$' $(OWN_BUILD)/bad_four_state.log && \
	  echo "own checks: the unreset held page count made stat_busy unknown, as expected"

# Count a small netlist over the limit once its physical cells are set aside
test-own-slvt:
	@mkdir -p $(OWN_BUILD)
	@if $(OWN_SLVT) --level own_check_slvt_over tests/cases/own_check_slvt_over.v > $(OWN_BUILD)/bad_slvt.log 2>&1; then \
	  echo "own checks: a netlist over the limit passed the share check"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(OWN_BUILD)/bad_slvt.log
	@grep -q '^FAIL slvt share own_check_slvt_over: 30.00%' $(OWN_BUILD)/bad_slvt.log && \
	  echo "own checks: 3 of 10 cells failed the share check, as expected"
