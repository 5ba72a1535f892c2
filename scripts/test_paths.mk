# Scan and reset port proofs

TEST_PATHS_BUILD ?= build/test_paths
DC_REVISION ?= base

# Final netlists of both levels
TEST_PATHS_PD_NETLIST ?= build/page_decoder/final/page_decoder.v
TEST_PATHS_DC_NETLIST ?= build/decode_cluster/$(DC_REVISION)/final/decode_cluster.v

TEST_PATHS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TEST_PATHS_MACROS := $(foreach macro,fakeram_256x64 fakeram_256x128,--macro-liberty $(TEST_PATHS_PLATFORM)/lib/NLDM/$(macro).lib)
TEST_PATHS = python3 scripts/check_test_paths.py --platform $(TEST_PATHS_PLATFORM) $(TEST_PATHS_MACROS)

.PHONY: check-test-paths-page_decoder check-test-paths-decode_cluster test-test-paths \
  test-test-paths-scan-nand test-test-paths-free-bypass test-test-paths-async-port test-test-paths-test-sync test-test-paths-unparsed test-test-paths-unknown-cell

# Scan ports of the partition
check-test-paths-page_decoder:
	@mkdir -p $(TEST_PATHS_BUILD)
	@set -o pipefail; $(TEST_PATHS) --level page_decoder --netlist $(TEST_PATHS_PD_NETLIST) \
	  | tee $(TEST_PATHS_BUILD)/page_decoder.log

# Scan and reset ports of the top, with the partition as a black box
check-test-paths-decode_cluster:
	@mkdir -p $(TEST_PATHS_BUILD)
	@set -o pipefail; $(TEST_PATHS) --level decode_cluster --netlist $(TEST_PATHS_DC_NETLIST) \
	  --partition-netlist $(TEST_PATHS_PD_NETLIST) | tee $(TEST_PATHS_BUILD)/decode_cluster_$(DC_REVISION).log

# Each bad input must fail for its own reason
TEST_PATHS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-test-paths:
	@passed=0; failed=0; \
	for test in scan-nand free-bypass async-port test-sync unparsed unknown-cell; do \
	  echo "test paths: $$test"; \
	  if $(TEST_PATHS_MAKE) test-test-paths-$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "test-test-paths: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the check on a bad input, expecting the exit code in $(2), and keep its log as $(1)
define test_paths_expect
	@mkdir -p $(TEST_PATHS_BUILD)
	@status=0; $(TEST_PATHS) $(3) > $(TEST_PATHS_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(TEST_PATHS_BUILD)/$(1).log; \
	if [ $$status -ne $(2) ]; then echo "test paths: $(1) exited with $$status, not $(2)"; exit 1; fi
endef

# Scan input that also feeds a NAND2
test-test-paths-scan-nand:
	$(call test_paths_expect,bad_scan_nand,1,--level page_decoder --netlist tests/cases/own_check_test_paths_scan_nand.v)
	@log=$(TEST_PATHS_BUILD)/bad_scan_nand.log; \
	grep -qx 'FAIL scan ports: scan_in\[0\]: reaches NAND2xp5_ASAP7_75t_R leak_gate/A' $$log && \
	grep -q '^scan ports: scan_in\[1\] .*: pass$$' $$log && \
	echo "test paths: the NAND2 on scan_in[0] failed the scan ports alone, as expected"

# Reset bypass gate whose test_mode leg is a free net
test-test-paths-free-bypass:
	$(call test_paths_expect,bad_free_bypass,1,--level decode_cluster --netlist tests/cases/own_check_test_paths_free_bypass.v)
	@log=$(TEST_PATHS_BUILD)/bad_free_bypass.log; \
	grep -qx 'PASS scan ports: 4 ports' $$log && \
	grep -q '^reset ports: core_rst_n -> AO22x2_ASAP7_75t_R u_core_bypass .*: independent of reset: pass$$' $$log && \
	grep -q '^handshake ports: apb_pready <- .*: pass$$' $$log && \
	grep -qx 'FAIL reset ports: apb_rst_n: AO22x2_ASAP7_75t_R u_apb_bypass Y follows reset at A1=1, B2=0' $$log && \
	echo "test paths: the free select of the APB bypass failed the reset ports alone, as expected"

# Synchronizer cleared by the reset pin, and dma_tready gated after its flop
test-test-paths-async-port:
	$(call test_paths_expect,bad_async_port,1,--level decode_cluster --netlist tests/cases/own_check_test_paths_async_port.v)
	@log=$(TEST_PATHS_BUILD)/bad_async_port.log; \
	grep -q '^reset ports: apb_rst_n -> AO22x2_ASAP7_75t_R u_apb_bypass .*: independent of reset: pass$$' $$log && \
	grep -qx 'FAIL reset ports: core_rst_n: reaches DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync.stage1$$_DFF_PN0_/RESETN | dma_tready comes from AND2x2_ASAP7_75t_R ready_port_gate/Y' $$log && \
	echo "test paths: the asynchronous clear and the gated dma_tready failed the reset ports alone, as expected"

# Core bypass that ORs the synchronizer in with test_mode at 1, in a copy of the free-select input
test-test-paths-test-sync:
	@mkdir -p $(TEST_PATHS_BUILD)
	@sed -e 's/.A1(bypass_select),/.A1(test_mode_buffered),/' \
	  -e '/u_core_bypass/,/core_rst_n_out/s/.B1(test_mode_low),/.B1(test_mode_buffered),/' \
	  tests/cases/own_check_test_paths_free_bypass.v > $(TEST_PATHS_BUILD)/test_sync.v
	$(call test_paths_expect,bad_test_sync,1,--level decode_cluster --netlist $(TEST_PATHS_BUILD)/test_sync.v)
	@log=$(TEST_PATHS_BUILD)/bad_test_sync.log; \
	grep -q '^reset ports: core_rst_n -> AO22x2_ASAP7_75t_R u_core_bypass .*: independent of reset: pass$$' $$log && \
	grep -qx 'FAIL reset ports: core_rst_n: AO22x2_ASAP7_75t_R u_core_bypass follows the synchronizer in test mode' $$log && \
	echo "test paths: the bypass that follows the synchronizer in test mode failed the reset ports alone, as expected"

# Statement that the reader does not know, added to a copy of a good netlist
test-test-paths-unparsed:
	@mkdir -p $(TEST_PATHS_BUILD)
	@sed 's/^endmodule/ always @(posedge core_clk) stat_busy <= 1;\nendmodule/' \
	  tests/cases/own_check_test_paths_scan_nand.v > $(TEST_PATHS_BUILD)/unparsed.v
	$(call test_paths_expect,bad_unparsed,2,--level page_decoder --netlist $(TEST_PATHS_BUILD)/unparsed.v)
	@grep -q '^FAIL test paths: .*unparsed netlist' $(TEST_PATHS_BUILD)/bad_unparsed.log && \
	echo "test paths: the unknown statement failed the reader, as expected"

# Cell that no Liberty holds, in a copy of a good netlist
test-test-paths-unknown-cell:
	@mkdir -p $(TEST_PATHS_BUILD)
	@sed 's/NAND2xp5_ASAP7_75t_R/NAND2xp9_ASAP7_75t_R/' \
	  tests/cases/own_check_test_paths_scan_nand.v > $(TEST_PATHS_BUILD)/unknown_cell.v
	$(call test_paths_expect,bad_unknown_cell,2,--level page_decoder --netlist $(TEST_PATHS_BUILD)/unknown_cell.v)
	@grep -qx 'FAIL test paths: unknown cells: NAND2xp9_ASAP7_75t_R' $(TEST_PATHS_BUILD)/bad_unknown_cell.log && \
	echo "test paths: the unknown cell failed the check, as expected"
