# Page decoder partition flow

PD_BUILD := build/page_decoder
PD_STAMPS := $(PD_BUILD)/stamps
PD_LOGS := $(PD_BUILD)/logs
PD_FLOW := flow/page_decoder
PD_COMMON := flow/common/platform.tcl $(PD_FLOW)/settings.tcl
PD_SDC := constraints/page_decoder.flow.sdc
PD_RUN = BUILD=$(PD_BUILD) SETTINGS=$(PD_FLOW)/settings.tcl

# RTL, with stand-ins from PD_STAND_INS for units that have not landed
PD_DECODER_RTL ?= rtl/decoder
PD_UNITS := page_decoder page_buffer stream_decoder delta_decoder dict_gather lane_output
PD_LANDED := $(basename $(notdir $(wildcard $(PD_DECODER_RTL)/*.sv)))
PD_MISSING := $(filter-out $(PD_LANDED),$(PD_UNITS))
PD_RTL := rtl/common/pdc_pkg.sv $(filter-out rtl/common/pdc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard $(PD_DECODER_RTL)/*.sv))
ifneq ($(PD_STAND_INS),)
PD_RTL += $(addprefix $(PD_STAND_INS)/,$(addsuffix .sv,$(PD_MISSING)))
PD_MISSING :=
endif

.PHONY: pd-force page_decoder-synth page_decoder-floorplan page_decoder-scan page_decoder-power \
  page_decoder-global page_decoder-place page_decoder-views ci-flow ci-equiv \
  check-floorplan test-floorplan-check check-sdc-views

$(PD_STAMPS) $(PD_LOGS) $(PD_BUILD)/reports $(PD_BUILD)/synth $(PD_BUILD)/views:
	mkdir -p $@

pd-force:

# Record the hashes of a stage's inputs and its command, rewriting the file only when they change,
# so that a stage reruns on a change of content and never on a date alone
define pd_inputs
$(PD_STAMPS)/$(1).inputs: $(2) pd-force | $(PD_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
$(eval $(call pd_inputs,synth,$(PD_RTL) $(PD_SDC) tools/synth_page_decoder.tcl tools/synth_libraries.tcl,$(SYNTHESIS_PARTITION)))
$(PD_BUILD)/synth/page_decoder.v: $(PD_STAMPS)/synth.inputs | $(PD_BUILD)/synth $(PD_LOGS)
	@if [ -n "$(PD_MISSING)" ]; then echo "synthesis: missing units $(PD_MISSING); give PD_STAND_INS=FOLDER for a trial run"; exit 1; fi
	@echo "synthesis: page_decoder"
	rm -rf $(PD_BUILD)/synth/stages
	$(SYNTHESIS_PARTITION) $(PD_SDC) $(PD_BUILD)/synth $(PD_RTL) > $(PD_LOGS)/1_synth.log 2>&1 || { rm -f $@; tail -n 20 $(PD_LOGS)/1_synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(PD_LOGS)/1_synth.log || true

# Layout stages, each from the checkpoint before it
define pd_stage
$(eval $(call pd_inputs,$(1),$(PD_FLOW)/$(2).tcl $(PD_COMMON) $(PD_SDC) $(3),$(LAYOUT)))
$(PD_BUILD)/$(1).odb: $(PD_STAMPS)/$(1).inputs | $(PD_LOGS) $(PD_BUILD)/reports
	@echo "layout: $(1)"
	$(PD_RUN) $(LAYOUT) $(PD_FLOW)/$(2).tcl > $(PD_LOGS)/$(1).log 2>&1 || { rm -f $$@; tail -n 20 $(PD_LOGS)/$(1).log; exit 1; }
	$(LOG_GATE) $(PD_LOGS)/$(1).log || { rm -f $$@; exit 1; }
endef

$(eval $(call pd_stage,2_floorplan,floorplan,$(PD_BUILD)/synth/page_decoder.v flow/common/checks.tcl))
$(eval $(call pd_stage,3_scan,scan_swap,$(PD_BUILD)/2_floorplan.odb))
$(eval $(call pd_stage,4_power,power,$(PD_BUILD)/3_scan.odb))
$(eval $(call pd_stage,5_1_global,place_global,$(PD_BUILD)/4_power.odb flow/common/checks.tcl))
$(eval $(call pd_stage,5_2_place,place_detail,$(PD_BUILD)/5_1_global.odb))

# A stage's DEF comes with its database
$(PD_BUILD)/%.def: $(PD_BUILD)/%.odb ;

page_decoder-synth: $(PD_BUILD)/synth/page_decoder.v
page_decoder-floorplan: $(PD_BUILD)/2_floorplan.odb
page_decoder-scan: $(PD_BUILD)/3_scan.odb
page_decoder-power: $(PD_BUILD)/4_power.odb
page_decoder-global: $(PD_BUILD)/5_1_global.odb
page_decoder-place: $(PD_BUILD)/5_2_place.odb

# Views for the top, one session a corner
PD_CORNERS := SS TT FF
$(eval $(call pd_inputs,views,$(PD_FLOW)/views.tcl $(PD_COMMON) constraints/page_decoder.func.views.sdc $(PD_BUILD)/5_2_place.odb,$(LAYOUT)))
$(PD_BUILD)/views/done: $(PD_STAMPS)/views.inputs | $(PD_BUILD)/views $(PD_LOGS)
	for corner in $(PD_CORNERS); do \
	  echo "views: $$corner"; \
	  $(PD_RUN) CORNER=$$corner $(LAYOUT) $(PD_FLOW)/views.tcl > $(PD_LOGS)/views_$$corner.log 2>&1 || { tail -n 20 $(PD_LOGS)/views_$$corner.log; exit 1; }; \
	  $(LOG_GATE) $(PD_LOGS)/views_$$corner.log || exit 1; \
	done
	touch $@

page_decoder-views: $(PD_BUILD)/views/done

# Check the placed design against the floorplan and scan targets
check-floorplan: $(PD_BUILD)/5_1_global.odb
	$(PD_RUN) STAGE=5_1_global $(LAYOUT) scripts/check_floorplan.tcl

# Show that a wrong pin side fails the check, on that pin group alone
test-floorplan-check: $(PD_BUILD)/5_1_global.odb | $(PD_BUILD)/reports
	-$(PD_RUN) STAGE=5_1_global SETTINGS=tests/cases/floorplan_bad_pin_side.tcl $(LAYOUT) scripts/check_floorplan.tcl > $(PD_BUILD)/reports/floorplan_bad_pin_side.txt 2>&1
	@grep -E '^(PASS|FAIL)' $(PD_BUILD)/reports/floorplan_bad_pin_side.txt | grep '^FAIL' || true
	@if grep -q '^FAIL pins lane:' $(PD_BUILD)/reports/floorplan_bad_pin_side.txt && grep -q '^floorplan check: 1 failed$$' $(PD_BUILD)/reports/floorplan_bad_pin_side.txt; then \
	  echo "floorplan check: the wrong pin side failed, as expected"; \
	else \
	  echo "floorplan check: the wrong pin side was not caught alone"; exit 1; \
	fi

# The views' constraints differ from the sign-off ones by the clock port's driver alone
check-sdc-views: | $(PD_BUILD)/reports
	@for mode in func shift; do \
	  grep -v '^#' constraints/page_decoder.$$mode.sdc | grep -v '^set_driving_cell .*\[get_ports core_clk\]' > $(PD_BUILD)/reports/sdc_$$mode.txt; \
	  grep -v '^#' constraints/page_decoder.$$mode.views.sdc > $(PD_BUILD)/reports/sdc_$$mode.views.txt; \
	  diff $(PD_BUILD)/reports/sdc_$$mode.txt $(PD_BUILD)/reports/sdc_$$mode.views.txt || { echo "constraints: $$mode views differ"; exit 1; }; \
	done
	@echo "constraints: views match"

# Gate: synthesis through global placement with its checks, then equivalence with the RTL
ci-flow: check-sdc-views $(PD_BUILD)/5_1_global.odb check-floorplan

$(PD_BUILD)/5_1_global_functional.v: $(PD_BUILD)/5_1_global.odb $(PD_FLOW)/functional_netlist.tcl
	$(PD_RUN) STAGE=5_1_global $(LAYOUT) $(PD_FLOW)/functional_netlist.tcl > $(PD_LOGS)/functional_netlist.log 2>&1 || { rm -f $@; tail -n 20 $(PD_LOGS)/functional_netlist.log; exit 1; }

ci-equiv: $(PD_BUILD)/5_1_global_functional.v
	$(EQUIVALENCE) page_decoder $< $(PD_BUILD)/synth/stages $(PD_BUILD)/equiv $(PD_RTL)
