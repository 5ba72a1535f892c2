# Delivered constraints with the port budgets resolved

HS_ROOT := build/handoff_sdc
HS_MODES := func shift
HS_CHECK_CORNERS ?= SS FF
HS_THREADS ?= 4
HS_TOLERANCE_PS ?= 0.05

# Folders of the delivered views that the constraints are resolved on and read back with
HS_DELIVERED ?= $(HO_ROOT)
HS_PD_VIEWS := $(HS_DELIVERED)/page_decoder
HS_DC_VIEWS := $(HS_DELIVERED)/$(HO_TOP)

# Signed-off runs, shown beside the read-back
HS_SIGNOFF ?= $(CHECK_OUT)

HS_WRITE = openroad -no_splash -threads $(HS_THREADS) -exit flow/common/handoff_sdc.tcl
HS_READ = sta -no_splash -threads $(HS_THREADS) -exit scripts/handoff_sdc_readback.tcl
HS_CHECK = python3 scripts/check_handoff_sdc.py
HS_SOURCES := flow/common/handoff_sdc.tcl flow/common/corners.tcl scripts/port_slacks.tcl

.PHONY: handoff-sdc-page_decoder handoff-sdc-decode_cluster check-handoff-sdc-page_decoder \
  check-handoff-sdc-decode_cluster test-handoff-sdc test-handoff-sdc-raised test-handoff-sdc-faults

$(HS_ROOT)/page_decoder $(HS_ROOT)/$(HO_TOP) $(HS_ROOT)/tests:
	mkdir -p $@

# Resolve a mode's constraints in one session on the final DEF and the SPEF of every corner that is delivered
# The reference slacks come from the same session, on the signed-off constraints and the helper.
# The final DEF is read as the level's flow left it and never named as a prerequisite, so that
# no layout stage starts from here.
define hs_write
	@echo "handoff sdc: writing $(2) $(3)"
	@start=$$(date +%s); \
	$(1) CORNERS="$(HO_CORNERS)" REPORT_CORNERS="$(HS_CHECK_CORNERS)" THREADS=$(HS_THREADS) MODE=$(3) \
	  SDC=constraints/$(4).$(3).sdc OUT=$@ SLACKS=$(basename $@).reference.tsv \
	  $(HS_WRITE) > $(basename $@).write.log 2>&1 || { rm -f $@; tail -n 20 $(basename $@).write.log; exit 1; }; \
	echo "handoff sdc: $(2) $(3) written in $$(( $$(date +%s) - start )) s"
endef

$(HS_ROOT)/page_decoder/page_decoder.%.sdc: constraints/page_decoder.%.sdc $(HS_SOURCES) \
  $(HO_VIEWS)/page_decoder/done | $(HS_ROOT)/page_decoder ho-current-page_decoder
	$(call hs_write,BUILD=$(PD_BUILD) SETTINGS=$(PD_FLOW)/settings.tcl LEVEL=page_decoder STAGE=final/page_decoder VIEWS=$(HO_VIEWS)/page_decoder,page_decoder,$*,page_decoder)

$(HS_ROOT)/$(HO_TOP)/decode_cluster.%.sdc: constraints/decode_cluster.%.sdc $(HS_SOURCES) \
  $(HO_VIEWS)/$(HO_TOP)/done | $(HS_ROOT)/$(HO_TOP) ho-current-page_decoder ho-current-decode_cluster
	$(call hs_write,BUILD=$(DC_BUILD) SETTINGS=$(DC_FLOW)/settings.tcl REVISION=$(DC_REVISION) PARTITION_LEF=$(PD_BUILD)/final_views/page_decoder.lef \
	  PARTITION_FOLDER=$(PD_BUILD)/final_views LEVEL=decode_cluster STAGE=final/decode_cluster VIEWS=$(HO_VIEWS)/$(HO_TOP),$(HO_TOP),$*,decode_cluster)

handoff-sdc-page_decoder: $(foreach mode,$(HS_MODES),$(HS_ROOT)/page_decoder/page_decoder.$(mode).sdc)
handoff-sdc-decode_cluster: $(foreach mode,$(HS_MODES),$(HS_ROOT)/$(HO_TOP)/decode_cluster.$(mode).sdc)

# Read a delivered SDC back in the plain timer, without the helper, and compare the port slacks
# Arguments: level folder, cell, netlist, SPEF pattern, partition Liberty pattern or nothing, mode, SDC
hs_readback = echo "handoff sdc: reading back $(1) $(6)"; \
  start=$$(date +%s); work=$(HS_ROOT)/$(1)/$(2).$(6); \
  PLATFORM=$(PD_PLATFORM) CORNERS="$(HS_CHECK_CORNERS)" NETLIST=$(3) CELL=$(2) SPEF=$(4) BLOCK_LIBERTY=$(5) \
    SDC=$(7) ROUNDTRIP=$$work.readback.sdc SLACKS=$$work.readback.tsv \
    $(HS_READ) > $$work.readback.log 2>&1 || { tail -n 20 $$work.readback.log; echo "FAIL handoff sdc: $(1) $(6), the read-back session failed"; exit 1; }; \
  echo "handoff sdc: $(1) $(6) read back in $$(( $$(date +%s) - start )) s"; \
  $(HS_CHECK) compare --title "$(1) $(6)" --reference $(HS_ROOT)/$(1)/$(2).$(6).reference.tsv \
    --readback $$work.readback.tsv --log $$work.readback.log --sdc $(7) --roundtrip $$work.readback.sdc \
    $(foreach corner,$(HS_CHECK_CORNERS),--corner $(corner)) --tolerance $(HS_TOLERANCE_PS) > $$work.check.txt; \
  status=$$?; cat $$work.check.txt; exit $$status

# Signed-off figures beside the read-back, where the run is there
hs_signoff = if [ -f $(HS_SIGNOFF)/$(1)/report.json ]; then \
    $(HS_CHECK) signoff --readback $(HS_ROOT)/$(1)/$(2).$(3).readback.tsv --signoff $(HS_SIGNOFF)/$(1) --mode $(3) \
      $(foreach corner,$(HS_CHECK_CORNERS),--corner $(corner)) | tee $(HS_ROOT)/$(1)/$(2).$(3).signoff.txt; \
  else echo "handoff sdc: no signed-off run in $(HS_SIGNOFF)/$(1), so no figures are shown beside it"; fi

# Every mode is read back before the target fails
check-handoff-sdc-page_decoder: $(HS_PD_VIEWS)/MANIFEST.txt
	@failed=0; for mode in $(HS_MODES); do \
	  ( $(call hs_readback,page_decoder,page_decoder,$(HS_PD_VIEWS)/page_decoder.v,$(HS_PD_VIEWS)/page_decoder_%s.spef,,$$mode,$(HS_ROOT)/page_decoder/page_decoder.$$mode.sdc) ) || failed=1; \
	  $(call hs_signoff,page_decoder,page_decoder,$$mode); \
	done; exit $$failed

check-handoff-sdc-decode_cluster: $(HS_DC_VIEWS)/MANIFEST.txt
	@failed=0; for mode in $(HS_MODES); do \
	  ( $(call hs_readback,$(HO_TOP),decode_cluster,$(HS_DC_VIEWS)/decode_cluster.v,$(HS_DC_VIEWS)/decode_cluster_%s.spef,$(HS_PD_VIEWS)/page_decoder_%s.lib,$$mode,$(HS_ROOT)/$(HO_TOP)/decode_cluster.$$mode.sdc) ) || failed=1; \
	  $(call hs_signoff,$(HO_TOP),decode_cluster,$$mode); \
	done; exit $$failed

# The check must fail on a delivered SDC with one output delay raised, and on each broken input file
HS_CASES := tests/cases/own_check_handoff_sdc
HS_TESTS := $(HS_ROOT)/tests
HS_TEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-handoff-sdc:
	@passed=0; failed=0; \
	for test in raised faults; do \
	  echo "handoff sdc tests: $$test"; \
	  if $(HS_TEST_MAKE) test-handoff-sdc-$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff sdc tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The partition's functional SDC with the setup budget of scan_out[2] raised from 650 to 750 ps
test-handoff-sdc-raised: $(HS_ROOT)/page_decoder/page_decoder.func.sdc | $(HS_TESTS)
	@sed -f $(HS_CASES)_raised.sed $< > $(HS_TESTS)/page_decoder.func.sdc
	@cmp -s $< $(HS_TESTS)/page_decoder.func.sdc && { echo "handoff sdc tests: the edit changed nothing"; exit 1; } || true
	@cp $(HS_ROOT)/page_decoder/page_decoder.func.reference.tsv $(HS_TESTS)/page_decoder.func.reference.tsv
	@cp $(HS_ROOT)/page_decoder/page_decoder.func.reference.tsv.endpoints $(HS_TESTS)/page_decoder.func.reference.tsv.endpoints
	@status=0; ( $(call hs_readback,tests,page_decoder,$(HS_PD_VIEWS)/page_decoder.v,$(HS_PD_VIEWS)/page_decoder_%s.spef,,func,$(HS_TESTS)/page_decoder.func.sdc) ) > $(HS_TESTS)/raised.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)|^    ' $(HS_TESTS)/raised.log; \
	if [ $$status -eq 0 ]; then echo "handoff sdc tests: the raised output delay passed"; exit 1; fi; \
	grep -q '^    SS output_setup differs by ' $(HS_TESTS)/raised.log && \
	! grep -q -E '^    (constraint|timer|(SS|FF) (input_setup|input_hold|output_hold))' $(HS_TESTS)/raised.log && \
	echo "handoff sdc tests: the raised output delay failed output setup alone, as expected"

# Broken slack tables, a missing file and one endpoint moved behind its group's worst path, on the comparison alone
HS_FAULT_ARGS = compare --title fault --log $(HS_CASES).log --sdc $(HS_CASES).sdc --roundtrip $(HS_CASES).sdc \
  --corner SS --corner FF --tolerance $(HS_TOLERANCE_PS) --reference $(HS_CASES).tsv

test-handoff-sdc-faults: | $(HS_TESTS)
	@$(HS_CHECK) $(HS_FAULT_ARGS) --readback $(HS_CASES).tsv > $(HS_TESTS)/fault_good.log 2>&1 || { cat $(HS_TESTS)/fault_good.log; echo "handoff sdc tests: the good tables failed"; exit 1; }
	@for case in no_path unparsed missing endpoint; do \
	  status=0; $(HS_CHECK) $(HS_FAULT_ARGS) --readback $(HS_CASES)_$$case.tsv > $(HS_TESTS)/fault_$$case.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)|^    ' $(HS_TESTS)/fault_$$case.log; \
	  if [ $$status -ne 1 ]; then echo "handoff sdc tests: $$case exited with $$status, not 1"; exit 1; fi; \
	done
	@grep -q '^    FF output_hold has no constrained path in the read-back$$' $(HS_TESTS)/fault_no_path.log && \
	grep -q '^    SS output_setup endpoint lane_data\[1\] differs by 300.0000 ps' $(HS_TESTS)/fault_endpoint.log && \
	grep -q '^FAIL handoff sdc: fault, 2 faults$$' $(HS_TESTS)/fault_endpoint.log && \
	grep -q "^FAIL handoff sdc: .*_unparsed.tsv line 3 can't be parsed" $(HS_TESTS)/fault_unparsed.log && \
	grep -q '^FAIL handoff sdc: missing input .*_missing.tsv$$' $(HS_TESTS)/fault_missing.log && \
	echo "handoff sdc tests: the good tables passed and each broken one failed for its own reason"
