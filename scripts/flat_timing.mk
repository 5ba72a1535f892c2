# Flat timing and clock balance

DC_REVISION ?= base
FLAT_PARTITION_OUT ?= build/signoff/page_decoder
FLAT_TOP_OUT ?= build/signoff/decode_cluster-$(DC_REVISION)
FLAT_BUILD ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_CLOCK_CORNERS ?= SS FF TT
FLAT_CLOCK_MODE ?= func
FLAT_THREADS ?= 4
FLAT_SDC_func ?= constraints/decode_cluster.func.sdc
FLAT_SDC_shift ?= constraints/decode_cluster.shift.sdc
FLAT_CLOCK_OFFSET_PS ?=
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_LIBERTY := $(FLAT_BUILD)/liberty
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SEQUENTIAL := $(foreach corner,SS FF TT,$(foreach vt,RVT LVT SLVT,$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: flat-timing clock-balance flat-checks test-flat-timing test-clock-balance test-flat-checks

# Run-time copies of the sequential cells
# The clock gates' arcs carry a condition on ENA and SE, so with scan_en held at 1 the timer passes no
# clock edge and leaves every register behind a gate untimed. Blank that condition, as sign-off does.
$(FLAT_LIBERTY)/%.lib: $(FLAT_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@

# Settings of every session, beside the check, mode, corner and report folder that the loop adds
flat_settings = FLAT_TOP=decode_cluster FLAT_PARTITION=page_decoder FLAT_COPIES=8 FLAT_CLOCK=core_clk \
  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_PARTITION_OUT=$(FLAT_PARTITION_OUT) \
  FLAT_SDC_func=$(FLAT_SDC_func) FLAT_SDC_shift=$(FLAT_SDC_shift) FLAT_LIBERTY=$(FLAT_LIBERTY) \
  FLAT_THREADS=$(FLAT_THREADS) FLAT_CLOCK_OFFSET_PS=$(FLAT_CLOCK_OFFSET_PS)

# Run each mode and corner of a check in a session of its own, and judge it by its verdict line
# Arguments: title, report folder, runs as mode/corner, check, extra settings.
# A session that ends without a verdict line counts as failed.
flat_sessions = mkdir -p $(2); \
	failed=0; \
	for run in $(3); do \
	  mode=$${run%/*}; corner=$${run\#*/}; folder=$(2)/$${mode}_$${corner}; \
	  mkdir -p $$folder; \
	  echo "$(1): $$mode at $$corner"; \
	  FLAT_CHECK=$(4) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$folder $(flat_settings) $(5) \
	    /usr/bin/time -f "$(1): $$mode $$corner took %e s, %M kB" -o $$folder/time.txt \
	    $(LAYOUT) $(FLAT_SCRIPT) 2>&1 | tee $$folder/session.log | grep --line-buffered -E '^(PASS|FAIL|flat timing|clock balance)'; \
	  cat $$folder/time.txt; \
	  if ! grep -q '^PASS ' $$folder/session.log; then \
	    failed=$$((failed + 1)); \
	    grep -q '^FAIL ' $$folder/session.log || { echo "FAIL $(1) $$mode $$corner: no verdict, see $$folder/session.log"; tail -n 5 $$folder/session.log; }; \
	  fi; \
	done; \
	cat $(foreach run,$(3),$(2)/$(subst /,_,$(run))/session.log) | grep -E '^(PASS|FAIL) ' > $(2)/summary.txt; \
	echo "$(1): $$failed of $(words $(3)) sessions failed, summary in $(2)/summary.txt"; \
	[ $$failed -eq 0 ]

# Setup and hold of the flat hierarchy in every mode at the slow and fast corners
flat-timing: $(FLAT_SEQUENTIAL)
	@$(call flat_sessions,flat timing,$(FLAT_BUILD)/timing,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner))),timing)

# Insertion delay and skew of core_clk over the top's and every copy's registers
# The functional mode serves alone, because scan shift runs the same tree with every gate open.
# The typical corner is added for the clock slew bar, which sign-off judges there.
clock-balance: $(FLAT_SEQUENTIAL)
	@$(call flat_sessions,clock balance,$(FLAT_BUILD)/clocks,$(foreach corner,$(FLAT_CLOCK_CORNERS),$(FLAT_CLOCK_MODE)/$(corner)),clocks)

flat-checks: flat-timing clock-balance

# Each check must fail on its bad inputs
test-flat-checks: test-flat-timing test-clock-balance
	@echo "flat checks: both checks failed on their bad inputs, as expected"

# Point the top at a folder without a netlist, then raise the setup uncertainty past the slack
test-flat-timing: $(FLAT_SEQUENTIAL)
	@rm -rf $(FLAT_BUILD)/test_missing $(FLAT_BUILD)/test_uncertainty
	@mkdir -p $(FLAT_BUILD)/test_missing/top/parasitics
	@cp $(FLAT_TOP_OUT)/parasitics/SS.spef $(FLAT_BUILD)/test_missing/top/parasitics/SS.spef
	@if ( $(call flat_sessions,flat timing,$(FLAT_BUILD)/test_missing,func/SS,timing,FLAT_TOP_OUT=$(FLAT_BUILD)/test_missing/top) ) \
	    > $(FLAT_BUILD)/test_missing.log 2>&1; then \
	  echo "flat checks: a top without a netlist passed flat timing"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(FLAT_BUILD)/test_missing.log
	@grep -q '^FAIL flat timing func SS: missing file $(FLAT_BUILD)/test_missing/top/layout/final.v$$' $(FLAT_BUILD)/test_missing.log || \
	  { echo "flat checks: the missing netlist failed for another reason"; exit 1; }
	@echo "flat checks: the missing top netlist failed flat timing, as expected"
	@if ( $(call flat_sessions,flat timing,$(FLAT_BUILD)/test_uncertainty,func/SS,timing,FLAT_SDC_func=tests/cases/own_check_flat_uncertainty.sdc) ) \
	    > $(FLAT_BUILD)/test_uncertainty.log 2>&1; then \
	  echo "flat checks: 900 ps of setup uncertainty passed flat timing"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(FLAT_BUILD)/test_uncertainty.log
	@grep -q -E '^FAIL flat timing func SS: setup -[0-9.]+ ps \(TNS -[0-9.]+ ps\)(; hold .*)?$$' $(FLAT_BUILD)/test_uncertainty.log || \
	  { echo "flat checks: the raised uncertainty failed for another reason"; exit 1; }
	@echo "flat checks: the raised uncertainty failed setup, as expected"

# Tighten the offset bar to 1 fs, which no tree meets
test-clock-balance: $(FLAT_SEQUENTIAL)
	@rm -rf $(FLAT_BUILD)/test_offset
	@if ( $(call flat_sessions,clock balance,$(FLAT_BUILD)/test_offset,func/SS,clocks,FLAT_CLOCK_OFFSET_PS=0.001) ) \
	    > $(FLAT_BUILD)/test_offset.log 2>&1; then \
	  echo "flat checks: a bar of 1 fs passed the clock balance"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(FLAT_BUILD)/test_offset.log
	@grep -q '^FAIL clock balance SS: .* ps off the mean arrival .* over the bar of 0.0 ps$$' $(FLAT_BUILD)/test_offset.log || \
	  { echo "flat checks: the tight bar failed for another reason"; exit 1; }
	@echo "flat checks: the 1 fs bar failed the clock balance, as expected"
