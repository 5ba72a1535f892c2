# Page decoder partition flow

PD_BUILD := build/page_decoder
PD_STAMPS := $(PD_BUILD)/stamps
PD_LOGS := $(PD_BUILD)/logs
PD_FLOW := flow/page_decoder
PD_COMMON := flow/common/platform.tcl $(PD_FLOW)/settings.tcl
PD_SDC := constraints/page_decoder.flow.sdc
PD_LAYOUT_HOOKS ?= tools/partition_hooks.tcl
PD_RUN = BUILD=$(PD_BUILD) SETTINGS=$(PD_FLOW)/settings.tcl LAYOUT_HOOKS=$(PD_LAYOUT_HOOKS)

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
  page_decoder-cts page_decoder-cts-repair page_decoder-groute page_decoder-droute page_decoder-antenna \
  page_decoder-fill page_decoder-final page_decoder-gds page_decoder-final-views page_decoder-final-equiv \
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

# Layout stages, each from the checkpoint before it, timed in seconds of wall clock
define pd_stage
$(eval $(call pd_inputs,$(1),$(PD_FLOW)/$(2).tcl $(PD_COMMON) $(PD_SDC) $(3),$(LAYOUT)))
$(PD_BUILD)/$(1).odb: $(PD_STAMPS)/$(1).inputs | $(PD_LOGS) $(PD_BUILD)/reports
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(PD_RUN) $(LAYOUT) $(PD_FLOW)/$(2).tcl > $(PD_LOGS)/$(1).log 2>&1 || { rm -f $$@; tail -n 20 $(PD_LOGS)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	$(LOG_GATE) $(PD_LOGS)/$(1).log || { rm -f $$@; exit 1; }
	@grep -h -E '^(timing|cells|clock tree|global route|detailed route|antenna|fill|final):' $(PD_LOGS)/$(1).log || true
endef

$(eval $(call pd_stage,2_floorplan,floorplan,$(PD_BUILD)/synth/page_decoder.v flow/common/checks.tcl))
$(eval $(call pd_stage,3_scan,scan_swap,$(PD_BUILD)/2_floorplan.odb))
$(eval $(call pd_stage,4_power,power,$(PD_BUILD)/3_scan.odb))
$(eval $(call pd_stage,5_1_global,place_global,$(PD_BUILD)/4_power.odb flow/common/checks.tcl))
$(eval $(call pd_stage,5_2_place,place_detail,$(PD_BUILD)/5_1_global.odb $(PD_LAYOUT_HOOKS)))

# Clock tree, repair behind it, routing and fill, timed at the slow and the fast corner
PD_CORNERS_TCL := flow/common/corners.tcl
$(eval $(call pd_stage,6_cts,clock_tree,$(PD_BUILD)/5_2_place.odb $(PD_CORNERS_TCL)))
$(eval $(call pd_stage,6_repair,cts_repair,$(PD_BUILD)/6_cts.odb $(PD_CORNERS_TCL) $(PD_LAYOUT_HOOKS)))
$(eval $(call pd_stage,7_1_groute,global_route,$(PD_BUILD)/6_repair.odb $(PD_CORNERS_TCL) $(PD_LAYOUT_HOOKS)))
$(eval $(call pd_stage,7_2_droute,detail_route,$(PD_BUILD)/7_1_groute.odb $(PD_CORNERS_TCL)))
$(eval $(call pd_stage,7_3_antenna,antenna,$(PD_BUILD)/7_2_droute.odb $(PD_CORNERS_TCL)))
$(eval $(call pd_stage,8_fill,fill,$(PD_BUILD)/7_3_antenna.odb))

# Final database, DEF and netlist
$(eval $(call pd_inputs,final,$(PD_FLOW)/final.tcl $(PD_COMMON) $(PD_CORNERS_TCL) $(PD_SDC) $(PD_BUILD)/8_fill.odb $(PD_LAYOUT_HOOKS),$(LAYOUT)))
$(PD_BUILD)/final/page_decoder.odb: $(PD_STAMPS)/final.inputs | $(PD_LOGS) $(PD_BUILD)/reports
	@echo "layout: final"
	@start=$$(date +%s); \
	$(PD_RUN) $(LAYOUT) $(PD_FLOW)/final.tcl > $(PD_LOGS)/final.log 2>&1 || { rm -f $@; tail -n 20 $(PD_LOGS)/final.log; exit 1; }; \
	echo "layout: final took $$(( $$(date +%s) - start )) s"
	$(LOG_GATE) $(PD_LOGS)/final.log || { rm -f $@; exit 1; }
	@grep -h -E '^(timing|cells|final):' $(PD_LOGS)/final.log || true

# GDS merge in KLayout, with the platform's layer map, cell layouts and any macro layouts
# The SRAMs have no layout in the platform and stay black boxes
# The DEF's grid of 1 nm is read onto the layer map's finer grid of the cell layouts, which KLayout
# reports as a warning of its units, so that warning alone is let pass
PD_PLATFORM := $(FLOW_HOME)/platforms/asap7
PD_GDS_LEFS := $(PD_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PD_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PD_PLATFORM)/lef/fakeram_256x64.lef $(PD_PLATFORM)/lef/fakeram_256x128.lef
PD_GDS_CELLS := $(foreach flavour,R L SL,$(PD_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(wildcard $(PD_PLATFORM)/gds/fakeram_256x*.gds)
PD_GDS_MERGE = klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(PD_PLATFORM)/KLayout/asap7.lyt \
  -rd lef_files="$(PD_GDS_LEFS)" -rd gds_files="$(PD_GDS_CELLS)" -rd allow_empty='fakeram_.*'
$(eval $(call pd_inputs,gds,flow/common/gds_merge.py $(PD_BUILD)/final/page_decoder.def,$(PD_GDS_MERGE)))
$(PD_BUILD)/final/page_decoder.gds: $(PD_STAMPS)/gds.inputs | $(PD_LOGS)
	@echo "gds: page_decoder"
	$(PD_GDS_MERGE) -rd def_file=$(PD_BUILD)/final/page_decoder.def -rd out_file=$@ > $(PD_LOGS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(PD_LOGS)/gds.log; exit 1; }
	@if grep -i -E '^(warning|error)' $(PD_LOGS)/gds.log | grep -v 'DEF UNITS does not match reader DBU'; then rm -f $@; echo "gds: the merge warned"; exit 1; fi
	@grep -h '^gds:' $(PD_LOGS)/gds.log

# A stage's DEF comes with its database
$(PD_BUILD)/%.def: $(PD_BUILD)/%.odb ;

page_decoder-synth: $(PD_BUILD)/synth/page_decoder.v
page_decoder-floorplan: $(PD_BUILD)/2_floorplan.odb
page_decoder-scan: $(PD_BUILD)/3_scan.odb
page_decoder-power: $(PD_BUILD)/4_power.odb
page_decoder-global: $(PD_BUILD)/5_1_global.odb
page_decoder-place: $(PD_BUILD)/5_2_place.odb
page_decoder-cts: $(PD_BUILD)/6_cts.odb
page_decoder-cts-repair: $(PD_BUILD)/6_repair.odb
page_decoder-groute: $(PD_BUILD)/7_1_groute.odb
page_decoder-droute: $(PD_BUILD)/7_2_droute.odb
page_decoder-antenna: $(PD_BUILD)/7_3_antenna.odb
page_decoder-fill: $(PD_BUILD)/8_fill.odb
page_decoder-final: $(PD_BUILD)/final/page_decoder.odb
page_decoder-gds: $(PD_BUILD)/final/page_decoder.gds

# Views for the top, one session a corner
PD_CORNERS := SS TT FF
$(eval $(call pd_inputs,views,$(PD_FLOW)/views.tcl $(PD_COMMON) constraints/page_decoder.func.views.sdc $(PD_BUILD)/5_2_place.odb,$(LAYOUT)))
$(PD_BUILD)/views/done: $(PD_STAMPS)/views.inputs | $(PD_BUILD)/views $(PD_LOGS)
	for corner in $(PD_CORNERS); do \
	  echo "views: $$corner"; \
	  $(PD_RUN) CORNER=$$corner STAGE=5_2_place VIEWS=views $(LAYOUT) $(PD_FLOW)/views.tcl > $(PD_LOGS)/views_$$corner.log 2>&1 || { tail -n 20 $(PD_LOGS)/views_$$corner.log; exit 1; }; \
	  $(LOG_GATE) $(PD_LOGS)/views_$$corner.log || exit 1; \
	done
	touch $@

page_decoder-views: $(PD_BUILD)/views/done

# Views for the top from the routed database, one session a corner
$(eval $(call pd_inputs,final_views,$(PD_FLOW)/views.tcl $(PD_COMMON) constraints/page_decoder.func.views.sdc $(PD_BUILD)/final/page_decoder.odb,$(LAYOUT)))
$(PD_BUILD)/final_views/done: $(PD_STAMPS)/final_views.inputs | $(PD_LOGS)
	mkdir -p $(PD_BUILD)/final_views
	for corner in $(PD_CORNERS); do \
	  echo "final views: $$corner"; \
	  $(PD_RUN) CORNER=$$corner STAGE=final/page_decoder VIEWS=final_views $(LAYOUT) $(PD_FLOW)/views.tcl > $(PD_LOGS)/final_views_$$corner.log 2>&1 || { tail -n 20 $(PD_LOGS)/final_views_$$corner.log; exit 1; }; \
	  $(LOG_GATE) $(PD_LOGS)/final_views_$$corner.log || exit 1; \
	done
	touch $@

page_decoder-final-views: $(PD_BUILD)/final_views/done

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

# Equivalence of the routed netlist, with its repairs, with the RTL
$(PD_BUILD)/final/page_decoder_functional.v: $(PD_BUILD)/final/page_decoder.odb $(PD_FLOW)/functional_netlist.tcl
	$(PD_RUN) STAGE=final/page_decoder $(LAYOUT) $(PD_FLOW)/functional_netlist.tcl > $(PD_LOGS)/final_functional_netlist.log 2>&1 || { rm -f $@; tail -n 20 $(PD_LOGS)/final_functional_netlist.log; exit 1; }

page_decoder-final-equiv: $(PD_BUILD)/final/page_decoder_functional.v
	$(EQUIVALENCE) page_decoder $< $(PD_BUILD)/synth/stages $(PD_BUILD)/equiv_final $(PD_RTL)
