# Decode cluster top flow

DC_REVISION ?= base
DC_BUILD := build/decode_cluster/$(DC_REVISION)
DC_STAMPS := $(DC_BUILD)/stamps
DC_LOGS := $(DC_BUILD)/logs
DC_FLOW := flow/decode_cluster
DC_COMMON := flow/common/platform.tcl flow/common/checks.tcl $(DC_FLOW)/settings.tcl $(DC_FLOW)/lanes.tcl $(DC_FLOW)/common.tcl
DC_SDC := constraints/decode_cluster.flow.sdc

# The partition as a hardened block, timed by its slow view
# Take the views written from the routed partition, and those of its
# placement only where no routed ones have been made yet.
DC_VIEWS ?= $(if $(wildcard build/page_decoder/final_views/done),build/page_decoder/final_views,build/page_decoder/views)
DC_PARTITION_LEF := $(DC_VIEWS)/page_decoder.lef
DC_PARTITION_LIB := $(DC_VIEWS)/page_decoder_SS.lib
DC_LAYOUT_HOOKS ?= tools/cluster_hooks.tcl
DC_THREADS ?= 8
DC_RUN = BUILD=$(DC_BUILD) SETTINGS=$(DC_FLOW)/settings.tcl REVISION=$(DC_REVISION) \
  PARTITION_LEF=$(DC_PARTITION_LEF) PARTITION_LIB=$(DC_PARTITION_LIB) PARTITION_VIEWS=$(DC_VIEWS) \
  TOP_SDC=$(DC_SDC) LAYOUT_HOOKS=$(DC_LAYOUT_HOOKS) THREADS=$(DC_THREADS)

# RTL of the top; the partition's own file declares the black box
DC_RTL := rtl/common/pdc_pkg.sv $(filter-out rtl/common/pdc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/cluster/*.sv)) rtl/decoder/page_decoder.sv

.PHONY: dc-force decode_cluster-synth decode_cluster-floorplan decode_cluster-scan decode_cluster-power \
  decode_cluster-global decode_cluster-place decode_cluster-picture check-cluster-floorplan test-cluster-floorplan-check test-strap-phase \
  decode_cluster-cts decode_cluster-cts-repair decode_cluster-groute decode_cluster-droute \
  decode_cluster-antenna decode_cluster-eco decode_cluster-fill decode_cluster-final decode_cluster-gds

$(DC_STAMPS) $(DC_LOGS) $(DC_BUILD)/reports $(DC_BUILD)/synth:
	mkdir -p $@

# Record the hashes of a stage's inputs and its command, so that it reruns on a change of content alone
define dc_inputs
$(DC_STAMPS)/$(1).inputs: $(2) dc-force | $(DC_STAMPS)
	@{ sha256sum $(2); echo '$(3) $(DC_REVISION)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Views of the partition
# The routed views are taken as the partition's flow left them, so that a
# top run never starts the partition's routing again.
ifeq ($(DC_VIEWS),build/page_decoder/views)
$(DC_PARTITION_LEF) $(DC_PARTITION_LIB): $(DC_VIEWS)/done
endif

# Synthesis
$(eval $(call dc_inputs,synth,$(DC_RTL) $(DC_SDC) $(DC_PARTITION_LIB) tools/synth_decode_cluster.tcl tools/synth_libraries.tcl,$(SYNTHESIS_TOP)))
$(DC_BUILD)/synth/decode_cluster.v: $(DC_STAMPS)/synth.inputs | $(DC_BUILD)/synth $(DC_LOGS)
	@echo "synthesis: decode_cluster"
	rm -rf $(DC_BUILD)/synth/stages
	$(SYNTHESIS_TOP) $(DC_SDC) $(DC_BUILD)/synth $(DC_PARTITION_LIB) $(DC_RTL) > $(DC_LOGS)/1_synth.log 2>&1 || { tail -n 20 $(DC_LOGS)/1_synth.log; exit 1; }
	@grep -E 'FLOW-040' $(DC_LOGS)/1_synth.log || true

# Layout stages, each from the checkpoint before it
define dc_stage
$(eval $(call dc_inputs,$(1),$(DC_FLOW)/$(2).tcl $(DC_COMMON) $(DC_SDC) $(DC_PARTITION_LEF) $(DC_PARTITION_LIB) $(3),$(LAYOUT)))
$(DC_BUILD)/$(1).odb: $(DC_STAMPS)/$(1).inputs | $(DC_LOGS) $(DC_BUILD)/reports
	@echo "layout: decode_cluster $(1)"
	$(DC_RUN) $(LAYOUT) $(DC_FLOW)/$(2).tcl > $(DC_LOGS)/$(1).log 2>&1 || { tail -n 20 $(DC_LOGS)/$(1).log; exit 1; }
	$(LOG_GATE) $(DC_LOGS)/$(1).log
endef

# The narrow revision is a late change on the base: it starts from the base's netlist with its
# scan chains stitched, and has no synthesis or scan stage of its own. Starting from the base's
# netlist after placement was tried in run T10 and overflowed the global route (runs/t10_closure.rst).
DC_BASE_BUILD := build/decode_cluster/base
ifeq ($(DC_REVISION),narrow)
DC_NETLIST := $(DC_BASE_BUILD)/5_1_scan.v
DC_SCAN_STAGE := 2_floorplan
.PHONY: dc-base-netlist
dc-base-netlist:
	$(MAKE) --no-print-directory DC_REVISION=base $(DC_NETLIST)
$(DC_NETLIST): dc-base-netlist ;
else
DC_NETLIST := $(DC_BUILD)/synth/decode_cluster.v
DC_SCAN_STAGE := 3_scan
$(DC_BUILD)/5_1_scan.v: $(DC_BUILD)/5_1_global.odb ;
$(DC_BUILD)/5_2_place.v: $(DC_BUILD)/5_2_place.odb ;
endif
DC_RUN += NETLIST=$(DC_NETLIST)

$(eval $(call dc_stage,2_floorplan,floorplan,$(DC_NETLIST) $(DC_FLOW)/pins_base.tcl))
$(eval $(call dc_stage,3_scan,scan_swap,$(DC_BUILD)/2_floorplan.odb))
$(eval $(call dc_stage,4_power,power,$(DC_BUILD)/$(DC_SCAN_STAGE).odb $(DC_FLOW)/strap_phase.tcl))
$(eval $(call dc_stage,5_1_global,place_global,$(DC_BUILD)/4_power.odb))
$(eval $(call dc_stage,5_2_place,place_detail,$(DC_BUILD)/5_1_global.odb $(DC_LAYOUT_HOOKS)))

# Clock tree, repair behind it, routing and fill, timed at the slow and the fast corner
# Each reads the partition's views of both corners beside its slow one.
DC_CORNER_VIEWS := flow/common/corners.tcl $(DC_VIEWS)/page_decoder_FF.lib $(DC_LAYOUT_HOOKS)
$(eval $(call dc_stage,6_cts,clock_tree,$(DC_BUILD)/5_2_place.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,6_repair,cts_repair,$(DC_BUILD)/6_cts.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,7_1_groute,global_route,$(DC_BUILD)/6_repair.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,7_2_droute,detail_route,$(DC_BUILD)/7_1_groute.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,7_3_antenna,antenna,$(DC_BUILD)/7_2_droute.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,7_4_eco,eco,$(DC_BUILD)/7_3_antenna.odb $(DC_CORNER_VIEWS)))
$(eval $(call dc_stage,8_fill,fill,$(DC_BUILD)/7_4_eco.odb))

# Final database, DEF and netlist
$(eval $(call dc_inputs,final,$(DC_FLOW)/final.tcl $(DC_COMMON) $(DC_SDC) $(DC_PARTITION_LEF) $(DC_CORNER_VIEWS) $(DC_BUILD)/8_fill.odb,$(LAYOUT)))
$(DC_BUILD)/final/decode_cluster.odb: $(DC_STAMPS)/final.inputs | $(DC_LOGS) $(DC_BUILD)/reports
	@echo "layout: decode_cluster final"
	$(DC_RUN) $(LAYOUT) $(DC_FLOW)/final.tcl > $(DC_LOGS)/final.log 2>&1 || { rm -f $@; tail -n 20 $(DC_LOGS)/final.log; exit 1; }
	$(LOG_GATE) $(DC_LOGS)/final.log || { rm -f $@; exit 1; }
	@grep -h -E '^(timing|cells|final):' $(DC_LOGS)/final.log || true
$(DC_BUILD)/final/decode_cluster.def $(DC_BUILD)/final/decode_cluster.v: $(DC_BUILD)/final/decode_cluster.odb ;

# GDS merge with the partition's own GDS in place of its abstract
DC_GDS_BLOCKS := build/page_decoder/final/page_decoder.gds
DC_GDS_MERGE = klayout -zz -r flow/common/gds_merge.py -rd tech_file=$(PD_PLATFORM)/KLayout/asap7.lyt \
  -rd lef_files="$(PD_GDS_LEFS) $(DC_PARTITION_LEF)" -rd gds_files="$(PD_GDS_CELLS)" \
  -rd block_gds_files="$(DC_GDS_BLOCKS)" -rd allow_empty='fakeram_.*'
$(eval $(call dc_inputs,gds,flow/common/gds_merge.py $(DC_BUILD)/final/decode_cluster.def $(DC_GDS_BLOCKS),$(DC_GDS_MERGE)))
$(DC_BUILD)/final/decode_cluster.gds: $(DC_STAMPS)/gds.inputs | $(DC_LOGS)
	@echo "gds: decode_cluster"
	$(DC_GDS_MERGE) -rd def_file=$(DC_BUILD)/final/decode_cluster.def -rd out_file=$@ > $(DC_LOGS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(DC_LOGS)/gds.log; exit 1; }
	@if grep -i -E '^(warning|error)' $(DC_LOGS)/gds.log | grep -v 'DEF UNITS does not match reader DBU'; then rm -f $@; echo "gds: the merge warned"; exit 1; fi
	@grep -h '^gds:' $(DC_LOGS)/gds.log

decode_cluster-cts: $(DC_BUILD)/6_cts.odb
decode_cluster-cts-repair: $(DC_BUILD)/6_repair.odb
decode_cluster-groute: $(DC_BUILD)/7_1_groute.odb
decode_cluster-droute: $(DC_BUILD)/7_2_droute.odb
decode_cluster-antenna: $(DC_BUILD)/7_3_antenna.odb
decode_cluster-eco: $(DC_BUILD)/7_4_eco.odb
decode_cluster-fill: $(DC_BUILD)/8_fill.odb
decode_cluster-final: $(DC_BUILD)/final/decode_cluster.odb
decode_cluster-gds: $(DC_BUILD)/final/decode_cluster.gds

# Netlist and placed layout for the early sign-off run
DC_SYNTH_NETLIST := $(DC_BUILD)/synth/decode_cluster.v
DC_PLACED_DEF := $(DC_BUILD)/5_2_place.def
$(DC_PLACED_DEF): $(DC_BUILD)/5_2_place.odb

decode_cluster-synth: $(DC_BUILD)/synth/decode_cluster.v
decode_cluster-floorplan: $(DC_BUILD)/2_floorplan.odb
decode_cluster-scan: $(DC_BUILD)/3_scan.odb
decode_cluster-power: $(DC_BUILD)/4_power.odb
decode_cluster-global: $(DC_BUILD)/5_1_global.odb
decode_cluster-place: $(DC_BUILD)/5_2_place.odb

# Picture of the placed top, drawn by OpenROAD from the DEF
$(DC_BUILD)/5_2_place.png: $(DC_BUILD)/5_2_place.odb $(DC_FLOW)/picture.tcl
	BUILD=$(DC_BUILD) STAGE=5_2_place PARTITION_LEF=$(DC_PARTITION_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(DC_FLOW)/picture.tcl > $(DC_LOGS)/picture.log 2>&1 || { tail -n 20 $(DC_LOGS)/picture.log; exit 1; }

decode_cluster-picture: $(DC_BUILD)/5_2_place.png

# Check the placed top against its floorplan, pin plan and scan targets
check-cluster-floorplan: $(DC_BUILD)/5_2_place.odb
	$(DC_RUN) STAGE=5_2_place $(LAYOUT) scripts/check_cluster_floorplan.tcl > $(DC_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|cluster floorplan check)' $(DC_LOGS)/check_floorplan.log; exit $$status

# The check must fail on registers outside their region, and on nothing else
test-cluster-floorplan-check: $(DC_BUILD)/5_2_place.odb
	-$(DC_RUN) STAGE=5_2_place SETTINGS=tests/cases/cluster_floorplan_bad_region.tcl $(LAYOUT) scripts/check_cluster_floorplan.tcl > $(DC_LOGS)/check_floorplan_bad_region.log 2>&1
	@grep '^FAIL' $(DC_LOGS)/check_floorplan_bad_region.log || true
	@if grep -q '^FAIL region reset synchronizers:' $(DC_LOGS)/check_floorplan_bad_region.log && grep -q '^cluster floorplan check: 1 failed$$' $(DC_LOGS)/check_floorplan_bad_region.log; then \
	  echo "cluster floorplan check: the shrunk region failed, as expected"; \
	else \
	  echo "cluster floorplan check: the shrunk region was not caught alone"; exit 1; \
	fi

# Mean strap phase of the channels, and the plain mean that breaks across the wrap as its bad input
test-strap-phase: | $(DC_LOGS)
	tclsh scripts/test_strap_phase.tcl $(DC_FLOW)/strap_phase.tcl
	@if tclsh scripts/test_strap_phase.tcl tests/cases/own_check_strap_phase_plain.tcl > $(DC_LOGS)/test_strap_phase_plain.log 2>&1; then \
	  cat $(DC_LOGS)/test_strap_phase_plain.log; echo "strap phase: the plain mean passed, which the test must catch"; exit 1; \
	fi
	@grep -q '^strap phase: FAIL 10.7 0.1 -> 5.4000 um' $(DC_LOGS)/test_strap_phase_plain.log && \
	  echo "strap phase: the plain mean failed across the wrap, as expected"
