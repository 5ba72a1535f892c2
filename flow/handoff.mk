# Hand-off views for chip integration

HO_ROOT := build/handoff
HO_STAMPS := $(HO_ROOT)/stamps
HO_LOGS := $(HO_ROOT)/logs
HO_VIEWS := $(HO_ROOT)/views
HO_CORNERS := $(PD_CORNERS)
HO_TOP := decode_cluster-$(DC_REVISION)

# Name of the layout run that the manifest cites, such as HO_RUN=T13
HO_RUN ?= not named

# Delivered constraints, resolved behind the clock tree
include flow/handoff_sdc.mk

.PHONY: ho-force handoff handoff-page_decoder handoff-decode_cluster handoff-base handoff-narrow check-sdc-views-decode_cluster \
  ho-current-page_decoder ho-current-decode_cluster check-handoff-ports-page_decoder check-handoff-ports-decode_cluster \
  check-handoff-arcs-decode_cluster test-handoff-checks test-handoff-ports-good test-handoff-ports-lef \
  test-handoff-ports-liberty test-handoff-arcs-good test-handoff-arcs-hold-lowered test-handoff-arcs-early-raised \
  test-handoff-arcs-missing test-handoff-arcs-bound

HO_PINS := $(HO_ROOT)/pins
HO_CHECKS := $(HO_ROOT)/checks

$(HO_STAMPS) $(HO_LOGS) $(HO_CHECKS):
	mkdir -p $@

ho-force:

# Record the hashes of a step's inputs and its command, rewriting the file only when they change
# The levels' layouts are hashed here and never named as prerequisites, so that a hand-off
# never starts a stage of either level, and a missing file stops it.
define ho_inputs
$(HO_STAMPS)/$(1).inputs: ho-force | $(HO_STAMPS)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; echo "handoff: $(1) lacks an input"; exit 1; }
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

# Stop where a level's own stamp no longer matches the files that it hashed, so that every
# delivered file comes from the same layout
define ho_current
	@for stamp in $(1); do \
	  head -n -1 $$stamp | sha256sum -c --quiet --status || { echo "handoff: $$stamp is missing or out of date; run make $(2) first"; exit 1; }; \
	done
endef

# Check each level's layout and views before anything is taken from them
ho-current-page_decoder:
	$(call ho_current,$(PD_STAMPS)/final.inputs $(PD_STAMPS)/gds.inputs $(PD_STAMPS)/final_views.inputs,page_decoder-gds page_decoder-final-views)

ho-current-decode_cluster:
	$(call ho_current,$(DC_STAMPS)/final.inputs $(DC_STAMPS)/gds.inputs,decode_cluster-gds DC_REVISION=$(DC_REVISION))

# Partition parasitics, one session a corner, from the signed-off database
PD_SPEF_SOURCES := flow/common/spef.tcl $(PD_COMMON) $(PD_BUILD)/final/page_decoder.odb
$(eval $(call ho_inputs,page_decoder_spef,$(PD_SPEF_SOURCES),$(LAYOUT) $(HO_CORNERS)))
$(HO_STAMPS)/page_decoder_spef.inputs: | ho-current-page_decoder
$(HO_VIEWS)/page_decoder/done: $(HO_STAMPS)/page_decoder_spef.inputs | $(HO_LOGS)
	rm -f $@
	@for corner in $(HO_CORNERS); do \
	  echo "spef: page_decoder $$corner"; \
	  start=$$(date +%s); \
	  BUILD=$(PD_BUILD) SETTINGS=$(PD_FLOW)/settings.tcl CORNER=$$corner STAGE=final/page_decoder \
	    SPEF=$(HO_VIEWS)/page_decoder/page_decoder_$$corner.spef \
	    $(LAYOUT) flow/common/spef.tcl > $(HO_LOGS)/page_decoder_spef_$$corner.log 2>&1 || { tail -n 20 $(HO_LOGS)/page_decoder_spef_$$corner.log; exit 1; }; \
	  $(LOG_GATE) $(HO_LOGS)/page_decoder_spef_$$corner.log || exit 1; \
	  echo "spef: page_decoder $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	touch $@

# Top views, one session a corner, from the final database
# Each session reads a database of over half a gigabyte, so they run one after another.
DC_VIEWS_SDC := constraints/decode_cluster.func.views.sdc
DC_VIEWS_SOURCES := $(DC_FLOW)/views.tcl $(DC_COMMON) $(DC_VIEWS_SDC) $(DC_PARTITION_LEF) \
  $(foreach corner,$(HO_CORNERS),$(DC_VIEWS)/page_decoder_$(corner).lib) $(DC_BUILD)/final/decode_cluster.odb
$(eval $(call ho_inputs,$(HO_TOP)_views,$(DC_VIEWS_SOURCES),$(LAYOUT) $(HO_CORNERS)))
$(HO_STAMPS)/$(HO_TOP)_views.inputs: | ho-current-decode_cluster check-sdc-views-decode_cluster
$(HO_VIEWS)/$(HO_TOP)/done: $(HO_STAMPS)/$(HO_TOP)_views.inputs | $(HO_LOGS)
	rm -f $@
	@for corner in $(HO_CORNERS); do \
	  echo "views: $(HO_TOP) $$corner, $$(free -g | awk '/^Mem:/ {print $$7}') GB available"; \
	  start=$$(date +%s); \
	  $(DC_RUN) CORNER=$$corner VIEWS=$(HO_VIEWS)/$(HO_TOP) \
	    $(LAYOUT) $(DC_FLOW)/views.tcl > $(HO_LOGS)/$(HO_TOP)_views_$$corner.log 2>&1 || { tail -n 20 $(HO_LOGS)/$(HO_TOP)_views_$$corner.log; exit 1; }; \
	  $(LOG_GATE) $(HO_LOGS)/$(HO_TOP)_views_$$corner.log || exit 1; \
	  echo "views: $(HO_TOP) $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	touch $@

# Top models bounded by OpenSTA on the same netlist and parasitics, one corner after another
# The layout tool's model leaves out some slow hold requirements (run H1), so every setup, hold and
# clock-to-output entry is moved to OpenSTA's figure wherever it lies on the unsafe side of it.
HO_BOUND_JOBS ?= 4
HO_BOUND_NOTE := Setup, hold and clock-to-output entries bounded by OpenSTA on the delivered netlist and SPEF (scripts/check_views.py bound)
HO_BOUND := $(HO_VIEWS)/$(HO_TOP)/bounded
$(eval $(call ho_inputs,$(HO_TOP)_bound,scripts/check_views.py $(DC_VIEWS_SDC) $(foreach corner,$(HO_CORNERS),$(DC_VIEWS)/page_decoder_$(corner).lib),$(HO_CORNERS)))
$(HO_BOUND)/done: $(HO_STAMPS)/$(HO_TOP)_bound.inputs $(HO_VIEWS)/$(HO_TOP)/done | $(HO_LOGS)
	rm -rf $(HO_BOUND)
	mkdir -p $(HO_BOUND)
	@for corner in $(HO_CORNERS); do \
	  echo "bound: $(HO_TOP) $$corner, $$(free -g | awk '/^Mem:/ {print $$7}') GB available"; \
	  start=$$(date +%s); \
	  $(VIEW_CHECK) bound --platform $(PD_PLATFORM) --cell decode_cluster --corner $$corner --jobs $(HO_BOUND_JOBS) \
	    --liberty $(HO_VIEWS)/$(HO_TOP)/decode_cluster_$$corner.lib --netlist $(HO_VIEWS)/$(HO_TOP)/decode_cluster.v \
	    --spef $(HO_VIEWS)/$(HO_TOP)/decode_cluster_$$corner.spef --sdc $(DC_VIEWS_SDC) --block-liberty $(DC_VIEWS)/page_decoder_$$corner.lib \
	    --work $(HO_BOUND)/work --report $(HO_BOUND)/moved_$$corner.tsv --note "$(HO_BOUND_NOTE)" \
	    --out $(HO_BOUND)/decode_cluster_$$corner.lib > $(HO_LOGS)/$(HO_TOP)_bound_$$corner.log 2>&1 || { tail -n 20 $(HO_LOGS)/$(HO_TOP)_bound_$$corner.log; exit 1; }; \
	  grep '^bound: ' $(HO_LOGS)/$(HO_TOP)_bound_$$corner.log; \
	  echo "bound: $(HO_TOP) $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	touch $@

# Pin tables from each level's final DEF
PIN_TABLE = python3 scripts/pin_table.py
$(eval $(call ho_inputs,page_decoder_pins,scripts/pin_table.py scripts/check_revisions.py $(PD_BUILD)/final/page_decoder.def,$(PIN_TABLE)))
$(HO_STAMPS)/page_decoder_pins.inputs: | ho-current-page_decoder
$(HO_PINS)/page_decoder/page_decoder_pins.tsv: $(HO_STAMPS)/page_decoder_pins.inputs
	$(PIN_TABLE) --def $(PD_BUILD)/final/page_decoder.def --title page_decoder --out $@ || { rm -f $@; exit 1; }

$(eval $(call ho_inputs,$(HO_TOP)_pins,scripts/pin_table.py scripts/check_revisions.py $(DC_BUILD)/final/decode_cluster.def,$(PIN_TABLE)))
$(HO_STAMPS)/$(HO_TOP)_pins.inputs: | ho-current-decode_cluster
$(HO_PINS)/$(HO_TOP)/decode_cluster_pins.tsv: $(HO_STAMPS)/$(HO_TOP)_pins.inputs
	$(PIN_TABLE) --def $(DC_BUILD)/final/decode_cluster.def --title "decode_cluster, $(DC_REVISION) revision" --out $@ || { rm -f $@; exit 1; }

# Copy a level's files into its folder and list each with its hash, size and source
# Arguments: folder, target, and pairs of delivered name and source (NAME=SOURCE)
define ho_deliver
$(eval $(call ho_inputs,$(1),$(foreach pair,$(3),$(word 2,$(subst =, ,$(pair)))),$(3)))
$(HO_ROOT)/$(1)/MANIFEST.txt: $(HO_STAMPS)/$(1).inputs
	@echo "handoff: $(1)"
	rm -rf $(HO_ROOT)/$(1)
	mkdir -p $(HO_ROOT)/$(1)
	@echo "# Generated by make $(2) from flow/handoff.mk: sha256, bytes, file, source" > $$@.new
	@echo "# Commit $$$$(git rev-parse --short=12 HEAD)$$$$(git diff --quiet HEAD -- . || echo ', with uncommitted changes'), run $(HO_RUN)" >> $$@.new
	@for pair in $(3); do \
	  name=$$$${pair%%=*}; \
	  source=$$$${pair#*=}; \
	  cp $$$$source $(HO_ROOT)/$(1)/$$$$name || exit 1; \
	  hash=$$$$(sha256sum < $(HO_ROOT)/$(1)/$$$$name | cut -d ' ' -f 1); \
	  echo "$$$$hash $$$$(stat -c %s $(HO_ROOT)/$(1)/$$$$name) $$$$name $$$$source" >> $$@.new; \
	done
	mv $$@.new $$@
	@echo "handoff: $(1) holds $$$$(( $$$$(wc -l < $$@) - 2 )) files"
endef

# Partition, as signed off
PD_HANDOFF_FILES := page_decoder.gds=$(PD_BUILD)/final/page_decoder.gds \
  page_decoder.lef=$(PD_BUILD)/final_views/page_decoder.lef \
  $(foreach corner,$(HO_CORNERS),page_decoder_$(corner).lib=$(PD_BUILD)/final_views/page_decoder_$(corner).lib) \
  page_decoder.v=$(PD_BUILD)/final/page_decoder.v \
  $(foreach corner,$(HO_CORNERS),page_decoder_$(corner).spef=$(HO_VIEWS)/page_decoder/page_decoder_$(corner).spef) \
  page_decoder.func.sdc=$(HS_ROOT)/page_decoder/page_decoder.func.sdc \
  page_decoder.shift.sdc=$(HS_ROOT)/page_decoder/page_decoder.shift.sdc \
  page_decoder_pins.tsv=$(HO_PINS)/page_decoder/page_decoder_pins.tsv
$(HO_STAMPS)/page_decoder.inputs: $(HO_VIEWS)/page_decoder/done $(HO_PINS)/page_decoder/page_decoder_pins.tsv \
  $(foreach mode,$(HS_MODES),$(HS_ROOT)/page_decoder/page_decoder.$(mode).sdc) | ho-current-page_decoder
$(eval $(call ho_deliver,page_decoder,handoff-page_decoder,$(PD_HANDOFF_FILES)))

handoff-page_decoder: $(HO_ROOT)/page_decoder/MANIFEST.txt
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-ports-page_decoder || failed=1; \
	$(MAKE) --no-print-directory check-handoff-sdc-page_decoder || failed=1; \
	$(MAKE) --no-print-directory test-handoff-sdc-raised || failed=1; \
	exit $$failed

# Top, of the revision that DC_REVISION names
DC_HANDOFF_FILES := decode_cluster.gds=$(DC_BUILD)/final/decode_cluster.gds \
  decode_cluster.lef=$(HO_VIEWS)/$(HO_TOP)/decode_cluster.lef \
  $(foreach corner,$(HO_CORNERS),decode_cluster_$(corner).lib=$(HO_BOUND)/decode_cluster_$(corner).lib) \
  decode_cluster.v=$(HO_VIEWS)/$(HO_TOP)/decode_cluster.v \
  $(foreach corner,$(HO_CORNERS),decode_cluster_$(corner).spef=$(HO_VIEWS)/$(HO_TOP)/decode_cluster_$(corner).spef) \
  decode_cluster.func.sdc=$(HS_ROOT)/$(HO_TOP)/decode_cluster.func.sdc \
  decode_cluster.shift.sdc=$(HS_ROOT)/$(HO_TOP)/decode_cluster.shift.sdc \
  decode_cluster_pins.tsv=$(HO_PINS)/$(HO_TOP)/decode_cluster_pins.tsv
$(HO_STAMPS)/$(HO_TOP).inputs: $(HO_VIEWS)/$(HO_TOP)/done $(HO_BOUND)/done $(HO_PINS)/$(HO_TOP)/decode_cluster_pins.tsv \
  $(foreach mode,$(HS_MODES),$(HS_ROOT)/$(HO_TOP)/decode_cluster.$(mode).sdc) | ho-current-decode_cluster
$(eval $(call ho_deliver,$(HO_TOP),handoff-decode_cluster DC_REVISION=$(DC_REVISION),$(DC_HANDOFF_FILES)))

handoff-decode_cluster: $(HO_ROOT)/$(HO_TOP)/MANIFEST.txt
	@failed=0; \
	$(MAKE) --no-print-directory check-handoff-ports-decode_cluster || failed=1; \
	$(MAKE) --no-print-directory check-handoff-arcs-decode_cluster || failed=1; \
	$(MAKE) --no-print-directory check-handoff-sdc-decode_cluster || failed=1; \
	exit $$failed

# The partition and both revisions of the top, one after the other, because each top session is large
handoff-base:
	$(MAKE) --no-print-directory DC_REVISION=base handoff-decode_cluster

handoff-narrow:
	$(MAKE) --no-print-directory DC_REVISION=narrow handoff-decode_cluster

# Build and read back every level before failing, so that one failed read-back leaves no view unbuilt
handoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-page_decoder || failed="$$failed page_decoder"; \
	$(MAKE) --no-print-directory handoff-base || failed="$$failed decode_cluster-base"; \
	$(MAKE) --no-print-directory handoff-narrow || failed="$$failed decode_cluster-narrow"; \
	if [ -n "$$failed" ]; then echo "handoff: views built, read-back failed for$$failed"; exit 1; fi; \
	echo "handoff: every view built and read back"

# The views' constraints differ from the sign-off ones by the clock ports' driver alone
check-sdc-views-decode_cluster: | $(HO_LOGS)
	@grep -v '^#' constraints/decode_cluster.func.sdc | grep -v '^set_driving_cell .*\[get_ports {core_clk apb_clk}\]' > $(HO_LOGS)/decode_cluster_sdc_func.txt
	@grep -v '^#' $(DC_VIEWS_SDC) > $(HO_LOGS)/decode_cluster_sdc_func.views.txt
	@diff $(HO_LOGS)/decode_cluster_sdc_func.txt $(HO_LOGS)/decode_cluster_sdc_func.views.txt || { echo "constraints: decode_cluster func views differ"; exit 1; }
	@echo "constraints: decode_cluster views match"

# Read-back of the delivered views
# The LEF and every Liberty of a level must have the netlist's ports, directions and widths.
VIEW_CHECK = python3 scripts/check_views.py
HO_PD_FOLDER := $(HO_ROOT)/page_decoder
HO_DC_FOLDER := $(HO_ROOT)/$(HO_TOP)

check-handoff-ports-page_decoder: | $(HO_CHECKS)
	@set -o pipefail; $(VIEW_CHECK) ports --netlist $(HO_PD_FOLDER)/page_decoder.v --cell page_decoder \
	  --lef $(HO_PD_FOLDER)/page_decoder.lef $(foreach corner,$(HO_CORNERS),--liberty $(HO_PD_FOLDER)/page_decoder_$(corner).lib) \
	  | tee $(HO_CHECKS)/page_decoder_ports.txt

check-handoff-ports-decode_cluster: | $(HO_CHECKS)
	@set -o pipefail; $(VIEW_CHECK) ports --netlist $(HO_DC_FOLDER)/decode_cluster.v --cell decode_cluster \
	  --lef $(HO_DC_FOLDER)/decode_cluster.lef $(foreach corner,$(HO_CORNERS),--liberty $(HO_DC_FOLDER)/decode_cluster_$(corner).lib) \
	  | tee $(HO_CHECKS)/$(HO_TOP)_ports.txt

# Every setup, hold and clock-to-output arc of the top's models against OpenSTA on the delivered
# netlist and SPEF, at the first and last entry of each table index
HO_ARC_CORNERS ?= $(HO_CORNERS)
ARC_CHECK = $(VIEW_CHECK) arcs --platform $(PD_PLATFORM) --cell decode_cluster --jobs 2

check-handoff-arcs-decode_cluster: | $(HO_CHECKS)
	@failed=0; for corner in $(HO_ARC_CORNERS); do \
	  echo "arcs: $(HO_TOP) $$corner"; \
	  $(ARC_CHECK) --corner $$corner --liberty $(HO_DC_FOLDER)/decode_cluster_$$corner.lib \
	    --netlist $(HO_DC_FOLDER)/decode_cluster.v --spef $(HO_DC_FOLDER)/decode_cluster_$$corner.spef \
	    --sdc $(DC_VIEWS_SDC) --block-liberty $(HO_PD_FOLDER)/page_decoder_$$corner.lib \
	    --work $(HO_CHECKS)/$(HO_TOP)_arcs --report $(HO_CHECKS)/$(HO_TOP)_arcs_$$corner.tsv || failed=1; \
	done; exit $$failed

# Each read-back check must pass its good input and fail each bad one for its own reason
HO_CASES := tests/cases/own_check_views
HO_TESTS := $(HO_ROOT)/tests
HO_TEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-handoff-checks:
	@passed=0; failed=0; \
	for test in ports-good ports-lef ports-liberty arcs-good arcs-hold-lowered arcs-early-raised arcs-missing arcs-bound sdc-faults; do \
	  echo "handoff tests: $$test"; \
	  if $(HO_TEST_MAKE) test-handoff-$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run a check on a test input, expecting the exit code in $(2), and keep its log as $(1)
define ho_expect
	@mkdir -p $(HO_TESTS)
	@status=0; $(VIEW_CHECK) $(3) > $(HO_TESTS)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)' $(HO_TESTS)/$(1).log; \
	if [ $$status -ne $(2) ]; then cat $(HO_TESTS)/$(1).log; echo "handoff tests: $(1) exited with $$status, not $(2)"; exit 1; fi
endef

test-handoff-ports-good:
	$(call ho_expect,ports_good,0,ports --netlist $(HO_CASES).v --cell views_sample --lef $(HO_CASES).lef --liberty $(HO_CASES).lib)

# A LEF that lacks one bit of a bus, turns an output into an input and adds a pin
test-handoff-ports-lef:
	$(call ho_expect,ports_lef,1,ports --netlist $(HO_CASES).v --cell views_sample --lef $(HO_CASES)_bad.lef --liberty $(HO_CASES).lib)
	@log=$(HO_TESTS)/ports_lef.log; \
	grep -qx '    data_in is input \[3:0\] in the netlist and input with 3 bits from 0 to 3 in the view' $$log && \
	grep -qx '    ready is output in the netlist and input in the view' $$log && \
	grep -qx '    spare (input) is not a port of the netlist' $$log && \
	grep -q '^view ports: pass Liberty ' $$log && \
	echo "handoff tests: the LEF failed on its three faults alone, as expected"

# A Liberty whose bus type is one bit narrower than the netlist's bus
test-handoff-ports-liberty:
	$(call ho_expect,ports_liberty,1,ports --netlist $(HO_CASES).v --cell views_sample --lef $(HO_CASES).lef --liberty $(HO_CASES)_narrow_bus.lib)
	@log=$(HO_TESTS)/ports_liberty.log; \
	grep -qx '    data_out is output \[1:0\] in the netlist and output \[0:0\] in the view' $$log && \
	grep -q '^view ports: pass LEF ' $$log && \
	echo "handoff tests: the Liberty failed on the narrow bus alone, as expected"

# Arcs of a small registered design: OpenSTA's own model of it, with early clock-to-output times
# 50 ps below the late ones, passes, and the same model with one hold constraint lowered by 5 ps,
# its early times raised by 60 ps or its hold group dropped fails on that arc alone
HO_BOUND_TEST = --platform $(PD_PLATFORM) --cell views_arcs --corner SS --netlist $(HO_CASES)_arcs.v \
  --sdc $(HO_CASES)_arcs.sdc --work $(HO_TESTS)/arcs
HO_ARC_TEST = arcs $(HO_BOUND_TEST)

$(HO_TESTS)/views_arcs_SS.lib: $(HO_CASES)_arcs.v $(HO_CASES)_arcs.sdc scripts/check_views.py
	@mkdir -p $(HO_TESTS)
	$(VIEW_CHECK) model --platform $(PD_PLATFORM) --cell views_arcs --corner SS --netlist $(HO_CASES)_arcs.v \
	  --sdc $(HO_CASES)_arcs.sdc --work $(HO_TESTS)/arcs --early-margin-ps 50 --out $@

test-handoff-arcs-good: $(HO_TESTS)/views_arcs_SS.lib
	$(call ho_expect,arcs_good,0,$(HO_ARC_TEST) --liberty $(HO_TESTS)/views_arcs_SS.lib --report $(HO_TESTS)/arcs_good.tsv)

test-handoff-arcs-hold-lowered: $(HO_TESTS)/views_arcs_SS.lib
	@patch -s -o - $(HO_TESTS)/views_arcs_SS.lib $(HO_CASES)_arcs_hold_lowered.patch > $(HO_TESTS)/views_arcs_hold_lowered_SS.lib
	$(call ho_expect,arcs_hold_lowered,1,$(HO_ARC_TEST) --liberty $(HO_TESTS)/views_arcs_hold_lowered_SS.lib --report $(HO_TESTS)/arcs_hold_lowered.tsv)
	@log=$(HO_TESTS)/arcs_hold_lowered.log; \
	grep -q '^arcs: FAIL data_in clk hold fall ' $$log && \
	grep -q '^FAIL arcs: 1 of ' $$log && \
	echo "handoff tests: the lowered hold constraint failed that arc alone, as expected"

test-handoff-arcs-early-raised: $(HO_TESTS)/views_arcs_SS.lib
	$(call ho_expect,arcs_early_edit,0,edit --cell views_arcs --liberty $< --port data_out --kind early --edge rise --move-ps 60 --out $(HO_TESTS)/views_arcs_early_raised_SS.lib)
	$(call ho_expect,arcs_early_raised,1,$(HO_ARC_TEST) --liberty $(HO_TESTS)/views_arcs_early_raised_SS.lib --report $(HO_TESTS)/arcs_early_raised.tsv)
	@log=$(HO_TESTS)/arcs_early_raised.log; \
	grep -q '^arcs: FAIL data_out clk early rise ' $$log && \
	! grep -q '^arcs: FAIL data_out clk early fall ' $$log && \
	echo "handoff tests: the raised early clock-to-output table failed alone, as expected"

test-handoff-arcs-missing: $(HO_TESTS)/views_arcs_SS.lib
	$(call ho_expect,arcs_missing_edit,0,edit --cell views_arcs --liberty $< --port data_in --kind hold --drop --out $(HO_TESTS)/views_arcs_missing_SS.lib)
	$(call ho_expect,arcs_missing,1,$(HO_ARC_TEST) --liberty $(HO_TESTS)/views_arcs_missing_SS.lib --report $(HO_TESTS)/arcs_missing.tsv)
	@log=$(HO_TESTS)/arcs_missing.log; \
	grep -q '^arcs: FAIL data_in clk hold rise: the timer finds a path' $$log && \
	grep -q '^FAIL arcs: the timer finds 2 paths that the model has no arc for' $$log && \
	echo "handoff tests: the model without its hold arc failed on the missing arc, as expected"

# The bound of the same model with its hold constraint lowered gives the timer's figure back, and passes
# with a tolerance of 0.006 ps, just over the bound's own threshold, because it rounds away from the unsafe side
test-handoff-arcs-bound: $(HO_TESTS)/views_arcs_SS.lib
	@patch -s -o - $(HO_TESTS)/views_arcs_SS.lib $(HO_CASES)_arcs_hold_lowered.patch > $(HO_TESTS)/views_arcs_hold_lowered_SS.lib
	$(call ho_expect,arcs_bound_write,0,bound $(HO_BOUND_TEST) --liberty $(HO_TESTS)/views_arcs_hold_lowered_SS.lib \
	  --out $(HO_TESTS)/views_arcs_bound_SS.lib --report $(HO_TESTS)/arcs_bound_moved.tsv --note "bounded test model")
	$(call ho_expect,arcs_bound,0,$(HO_ARC_TEST) --liberty $(HO_TESTS)/views_arcs_bound_SS.lib --tolerance-ps 0.006 --report $(HO_TESTS)/arcs_bound.tsv)
	@grep -q '^bound: 1 of 32 entries moved' $(HO_TESTS)/arcs_bound_write.log && \
	echo "handoff tests: the bound moved the lowered entry alone, and the bounded model passes"
