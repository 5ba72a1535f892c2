# Page decode cluster

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include model/cases.mk
include flow/page_decoder.mk
include flow/decode_cluster.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/revisions.mk
include flow/handoff.mk
include scripts/test_paths.mk
include scripts/feed_drop.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CHECK_OUT := build/signoff

.PHONY: help test ci ci-layout ci-bench ci-bench-page_decoder ci-bench-decode_cluster ci-own-checks ci-early check-lock signoff signoff-page_decoder signoff-decode_cluster \
  signoff-decode_cluster-narrow flat-checks-narrow check-test-paths-narrow signoff-page_decoder-run \
  signoff-decode_cluster-run signoff-decode_cluster-narrow-run signoff-top-layouts signoff-layout-checks \
  signoff-base-flat-checks own-checks-narrow check-feed-drop-narrow

help:
	@echo "make test             the checks that CI runs on every landing"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make page_decoder-place, decode_cluster-place   the layout flows through placement"
	@echo "make signoff          every level through the sign-off command (SIGNOFF_RUN=--release), the own checks, the hand-off"
	@echo "make handoff          the hand-off views of both levels (doc/handoff.rst)"

# CI gate. After the model's self-test, the bench and mutant checks of both levels run beside the
# partition's flow and the checks that read it, which run in order, one at a time
test: ci

ci: model-test
	$(MAKE) -j 2 ci-bench ci-layout

ci-layout:
	$(MAKE) -j 1 ci-flow test-floorplan-check test-strap-phase ci-equiv ci-early ci-own-checks

# Bench, mutants, design and lock checks of both levels, side by side
ci-bench:
	$(MAKE) -j 2 ci-bench-page_decoder ci-bench-decode_cluster

ci-bench-page_decoder:
	$(SIGNOFF) run signoff/page_decoder.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/ci_bench_page_decoder

ci-bench-decode_cluster:
	$(SIGNOFF) run signoff/decode_cluster.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/ci_bench_decode_cluster

# Own checks that need no routed layout
ci-own-checks: $(PD_BUILD)/5_2_place.def
	$(MAKE) check-four-state-page_decoder check-four-state-decode_cluster check-scan-shift-page_decoder check-slvt-page_decoder
	$(MAKE) test-own-checks
	$(MAKE) test-revisions
	$(MAKE) test-test-paths
	$(MAKE) test-feed-drop
	$(MAKE) test-handoff-checks

# Constraints and taps of each level before routing
ci-early: $(PD_BUILD)/5_2_place.def $(DC_SYNTH_NETLIST)
	$(SIGNOFF) run signoff/page_decoder.toml --early $(PD_BUILD)/5_2_place.def -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/early_page_decoder
	$(SIGNOFF) run signoff/decode_cluster.toml --early $(DC_SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/early_decode_cluster

check-lock:
	$(SIGNOFF) lock

# Whole sign-off of every level from its layout: the partition, both revisions of the top, then the
# own checks and the hand-off. SIGNOFF_RUN=--release compares each level's figures with those that
# runs/signoff.csv holds for the same layout; after a layout change, run once with SIGNOFF_RUN=--record.
# Only one top's sign-off runs at a time, since each takes most of the machine's memory; the light
# checks run beside it. Every phase runs, and the target fails at the end if any of them failed.
SIGNOFF_RUN ?= --release
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_HO_RUN ?= make signoff

signoff:
	@failed=""; \
	phase() { name=$$1; shift; echo "signoff: phase $$name started $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory -k "$$@" || failed="$$failed $$name"; \
	  echo "signoff: phase $$name ended $$(date -u +%H:%M:%S)"; }; \
	phase partition-layout page_decoder-final-views page_decoder-gds; \
	phase partition-signoff-and-top-layouts -j 2 signoff-page_decoder-run signoff-top-layouts; \
	phase base-signoff-and-checks -j 2 signoff-decode_cluster-run signoff-layout-checks; \
	phase narrow-signoff-and-base-flat -j 2 signoff-decode_cluster-narrow-run signoff-base-flat-checks; \
	phase narrow-flat flat-checks-narrow check-feed-drop-narrow; \
	if [ -n "$$failed" ]; then echo "signoff: failed phases:$$failed"; exit 1; fi; \
	echo "signoff: every phase passed"

signoff-top-layouts:
	$(MAKE) DC_REVISION=base decode_cluster-gds
	$(MAKE) DC_REVISION=narrow decode_cluster-gds

# Checks that read the layouts but no sign-off result. Beside a top's sign-off run they are the first
# processes that the kernel ends if memory runs out (their children inherit the score).
SIDE_JOB = echo 1000 > /proc/self/oom_score_adj 2>/dev/null || true;
signoff-layout-checks:
	@$(SIDE_JOB) failed=0; \
	$(MAKE) -k own-checks own-checks-narrow check-revisions check-test-paths-page_decoder \
	  check-test-paths-decode_cluster check-test-paths-narrow check-cluster-floorplan \
	  check-cluster-floorplan-narrow test-cluster-floorplan-check || failed=1; \
	$(MAKE) handoff HO_RUN="$(SIGNOFF_HO_RUN)" || failed=1; \
	exit $$failed

# Checks that read the base revision's sign-off results
signoff-base-flat-checks:
	$(SIDE_JOB) $(MAKE) -k flat-checks check-feed-drop

own-checks-narrow:
	$(MAKE) DC_REVISION=narrow check-slvt-decode_cluster check-scan-shift-decode_cluster

check-feed-drop-narrow:
	$(MAKE) DC_REVISION=narrow check-feed-drop

check-cluster-floorplan-narrow:
	$(MAKE) DC_REVISION=narrow check-cluster-floorplan

check-test-paths-narrow:
	$(MAKE) DC_REVISION=narrow check-test-paths-decode_cluster

signoff-page_decoder: $(PD_BUILD)/final/page_decoder.gds $(PD_BUILD)/final/page_decoder.odb
	$(MAKE) signoff-page_decoder-run

signoff-page_decoder-run:
	$(SIGNOFF) run signoff/page_decoder.toml $(SIGNOFF_RUN) -j $(SIGNOFF_JOBS)

# Build the partition's routed views and GDS ahead of the top, which reads them
signoff-decode_cluster:
	$(MAKE) page_decoder-final-views page_decoder-gds
	$(MAKE) DC_REVISION=base decode_cluster-gds
	$(MAKE) signoff-decode_cluster-run

signoff-decode_cluster-run:
	$(SIGNOFF) run signoff/decode_cluster.toml $(SIGNOFF_RUN) -j $(SIGNOFF_TOP_JOBS)

# The narrow revision is frozen against the base revision's final layout, so both are built
signoff-decode_cluster-narrow:
	$(MAKE) page_decoder-final-views page_decoder-gds
	$(MAKE) DC_REVISION=base decode_cluster-gds
	$(MAKE) DC_REVISION=narrow decode_cluster-gds
	$(MAKE) signoff-decode_cluster-narrow-run

signoff-decode_cluster-narrow-run:
	$(SIGNOFF) run signoff/decode_cluster_narrow.toml $(SIGNOFF_RUN) -j $(SIGNOFF_TOP_JOBS)

flat-checks-narrow:
	$(MAKE) DC_REVISION=narrow flat-checks
