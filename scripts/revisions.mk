# Revision check of the cluster top

REVISIONS_BUILD ?= build/revisions
REVISIONS_CHECK = python3 scripts/check_revisions.py
REVISION_BASE ?= build/decode_cluster/base
REVISION_NARROW ?= build/decode_cluster/narrow
REVISION_BASE_DEF ?= $(REVISION_BASE)/final/decode_cluster.def
REVISION_NARROW_DEF ?= $(REVISION_NARROW)/final/decode_cluster.def
REVISION_BASE_GDS ?= $(REVISION_BASE)/final/decode_cluster.gds
REVISION_NARROW_GDS ?= $(REVISION_NARROW)/final/decode_cluster.gds
REVISION_PARTITION_GDS ?= build/page_decoder/final/page_decoder.gds
REVISION_CASES := tests/cases/own_check_revision

.PHONY: check-revisions check-revisions-placed test-revisions \
  test-revisions-good test-revisions-moved test-revisions-order test-revisions-cell

# Pins and partition cell of the routed revisions
check-revisions:
	$(REVISIONS_CHECK) --base-def $(REVISION_BASE_DEF) --narrow-def $(REVISION_NARROW_DEF) \
	  --base-gds $(REVISION_BASE_GDS) --narrow-gds $(REVISION_NARROW_GDS) --partition-gds $(REVISION_PARTITION_GDS)

# Pins of the placed revisions, before either top has a GDS
check-revisions-placed:
	$(REVISIONS_CHECK) --pins-only --base-def $(REVISION_BASE)/5_2_place.def --narrow-def $(REVISION_NARROW)/5_2_place.def

# The check must pass on the good pair and fail each bad input for its own reason
REVISIONS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-revisions:
	@passed=0; failed=0; \
	for test in good moved order cell; do \
	  echo "revisions tests: $$test"; \
	  if $(REVISIONS_MAKE) test-revisions-$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "revisions tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Compare a narrow revision that keeps every rule
test-revisions-good:
	@mkdir -p $(REVISIONS_BUILD)
	@if ! $(REVISIONS_CHECK) --base-def $(REVISION_CASES)_base.def --narrow-def $(REVISION_CASES)_narrow.def \
	    --base-gds $(REVISION_CASES)_base.cif --narrow-gds $(REVISION_CASES)_narrow.cif \
	    --partition-gds $(REVISION_CASES)_partition.cif > $(REVISIONS_BUILD)/good.log 2>&1; then \
	  cat $(REVISIONS_BUILD)/good.log; echo "revisions tests: the good pair failed the check"; exit 1; \
	fi
	@grep -q '^PASS revisions: 10 items passed$$' $(REVISIONS_BUILD)/good.log && \
	  echo "revisions tests: the good pair passed all 10 items, as expected"

# Move one south pin by 1.296 um
test-revisions-moved:
	@mkdir -p $(REVISIONS_BUILD)
	@if $(REVISIONS_CHECK) --pins-only --base-def $(REVISION_CASES)_base.def --narrow-def $(REVISION_CASES)_moved.def \
	    > $(REVISIONS_BUILD)/moved.log 2>&1; then \
	  echo "revisions tests: a moved south pin passed the check"; exit 1; \
	fi
	@grep -E '^(PASS|PARTIAL|FAIL)' $(REVISIONS_BUILD)/moved.log
	@grep -q '^FAIL revisions: 7 items passed, 1 failed: south pins$$' $(REVISIONS_BUILD)/moved.log && \
	  grep -q '^    filter_valid\[1\] at M5 (345.060, 0.042): 1 of 1 shapes off their place' $(REVISIONS_BUILD)/moved.log && \
	  echo "revisions tests: filter_valid[1] failed the south pins alone, as expected"

# Swap two pins of the east edge
test-revisions-order:
	@mkdir -p $(REVISIONS_BUILD)
	@if $(REVISIONS_CHECK) --pins-only --base-def $(REVISION_CASES)_base.def --narrow-def $(REVISION_CASES)_order.def \
	    > $(REVISIONS_BUILD)/order.log 2>&1; then \
	  echo "revisions tests: swapped east pins passed the check"; exit 1; \
	fi
	@grep -E '^(PASS|PARTIAL|FAIL)' $(REVISIONS_BUILD)/order.log
	@grep -q '^revisions: FAIL east edge order, .*place 2 holds core_rst_n on M4 in base and apb_psel on M4 in narrow$$' $(REVISIONS_BUILD)/order.log && \
	  grep -q '^FAIL revisions: 6 items passed, 2 failed: east pins, east edge order$$' $(REVISIONS_BUILD)/order.log && \
	  echo "revisions tests: the swap failed the east edge order, as expected"

# Move one rail inside the narrow revision's partition cell
test-revisions-cell:
	@mkdir -p $(REVISIONS_BUILD)
	@if $(REVISIONS_CHECK) --base-def $(REVISION_CASES)_base.def --narrow-def $(REVISION_CASES)_narrow.def \
	    --base-gds $(REVISION_CASES)_base.cif --narrow-gds $(REVISION_CASES)_changed.cif \
	    --partition-gds $(REVISION_CASES)_partition.cif > $(REVISIONS_BUILD)/cell.log 2>&1; then \
	  echo "revisions tests: a changed partition cell passed the check"; exit 1; \
	fi
	@grep -E '^(PASS|PARTIAL|FAIL)' $(REVISIONS_BUILD)/cell.log
	@grep -q '^FAIL revisions: 8 items passed, 2 failed: partition cell, partition source$$' $(REVISIONS_BUILD)/cell.log && \
	  grep -q '^revisions: FAIL partition source, page_decoder only the base copy equals' $(REVISIONS_BUILD)/cell.log && \
	  echo "revisions tests: the changed cell failed the partition items alone, as expected"
