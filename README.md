# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed base revision of the top, run T14: eight partitions in three rows around the notch at the north-west, the filter links in the south strip, the register file at the east edge](runs/decode_cluster_base_routed.png)

Every level gives SIGNOFF PASS in a whole run on its current layout: the partition on P8, the base revision on T14 and the narrow revision on T15 (run S1, [runs/s1_scan_hold.rst](runs/s1_scan_hold.rst)). Release 1.0.1 is the last release ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)). Open items are listed under [Status](#status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | sign-off: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | S1, ecc478c (the P8 layout) |
| core_clk, top | as above | base: setup +20.5 ps at SS, hold +10.7 ps at FF, in both modes; narrow: setup +30.5 ps, hold +1.0 ps; flat timing across the hierarchy: hold +5.90 ps (base) and +0.95 ps (narrow) at FF | T14 and T15 |
| apb_clk | 100 MHz, asynchronous to core_clk | every crossing bounded by one core_clk period in both modes, every `set_max_delay` 1 ns at most | T14 and T15 |
| Modes | functional and scan shift at 100 MHz, full scan and clock gating | both modes timed at sign-off at both levels; scan shift simulation passes on all 4 partition and 16 top chains in both revisions | T14 and T15 |
| DMA, filter and APB port budgets | 350 ps, 450 ps and 4 ns outside the cluster | met at sign-off in both revisions, with the reset pins' budgets | T14 and T15 |
| SLVT share | at most 28% of cells | partition 6.1%, top 5.4% at most over the synthesized, placed and routed netlists | own check, T14 and T15 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.7 x 172.5 um, signals on M2 to M6 | P6 (the same floorplan in R4) |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | base 516.2 x 579.7 um with a 129.1 x 145.0 um notch (299,259 um2), narrow 485.3 x 579.7 um (281,322 um2), each within its goal; channels 11.9 um | T14 and T15 |
| Static IR drop | 2% per rail, 0.4% in the partition and 1.6% in the top | partition 0.39% VDD and 0.40% VSS at sign-off, 0.65% and 0.67% fed only at the top's M7 connections (over its share); top VDD 1.29% and VSS 0.96% (base), 1.03% and 0.96% (narrow); at a partition cell at most 1.44% (VDD) and 1.34% (VSS) | T14 and T15; F1 |
| Power | on the sustained workload | partition 55.0 mW; top 464.7 mW (base) and 463.7 mW (narrow) at TT, with the SRAMs at full load | T14 and T15 |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.966 (30.9 over 32 lanes) | testbench `workload`, T14 |
| Gather latency | index to row lane in at most 6 cycles without conflict | checked by an assertion in every bench run, counted from the gather's input | testbench, T14 |
| Partition size | 54,000 cells planned | 45,020 synthesized, 53,762 placed with the tree and repair | R4 (P8 layout) |
| Top size | 32,000 cells planned for its own logic | 44,670 synthesized, 83,424 (base) and 79,378 (narrow) routed with repeaters, port and hold buffers | T14 and T15 |

Figures that rest on the SRAMs are estimates, because the SRAM Liberty views are typical only and carry a 10% derate.

## Using it

Required tools: `signoff` (the project's sign-off command, which alone decides sign-off), OpenROAD, Verilator, KLayout and the team's synthesis, layout, simulation and equivalence tools, which are described with their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: model self-test, bench and mutants at both levels, the partition through placement with its floorplan check, equivalence of the placed netlist with the RTL, the early sign-off run at both levels, and the own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make page_decoder-place` | the partition from RTL to a placed database |
| `make page_decoder-gds` | the partition from RTL to its routed database and GDS |
| `make page_decoder-final-views` | the partition's LEF and Liberty views for the top, from its routed database |
| `make decode_cluster-place` | the top through placement (`DC_REVISION=narrow` for the narrow revision) |
| `make decode_cluster-gds` | the top from RTL to its routed database and GDS, with the partition's GDS merged in |
| `make flat-checks` | flat timing and clock balance across the hierarchy, from both levels' sign-off runs |
| `make check-revisions` | pins and partition cell of the two revisions compared |
| `make own-checks` | scan shift, four-state reset and SLVT checks |
| `make check-test-paths-decode_cluster` | netlist proof of the scan-port exceptions and of the reset bypass gates |
| `make check-feed-drop` | the top's drop at the partitions' M7 connections and at its own cells, from a sign-off run's drop files |
| `make handoff` | the hand-off views of the partition and of both revisions of the top into `build/handoff/` |
| `make signoff` | every level through the sign-off command with `--release` (`SIGNOFF_RUN=--record` after a layout change), one top at a time, then the own checks, flat timing, feed drop and the hand-off |
| `make probe-partition-feed` | the partition's drop when fed only at the top's M7 connections, beside the same analysis fed along its whole pins (a measurement, run F1) |

Build output goes to `build/`, which may be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `decoder/` (the partition), `cluster/` (the top) |
| `model/` | the reference model and the case generator |
| `tb/` | the testbenches of both levels and of the own checks |
| `tests/cases/` | test inputs written by the case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, and the make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, locked limits and open items |
| `scripts/` | the own checks and the layout picture |
| `runs/` | the run record |

## Status

RTL freeze is declared at commit 7c404f2, after the change that synchronizes both resets for their assertion ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Closed: the specification and design review (with the reviews of the top's floorplan changes, of the changes after its first sign-off run and of the synchronous resets, and every case of the second reading of the plan), the reference model, the RTL of every unit at full size, both testbenches with their figures and directed runs for every reset case, mutants and coverage at both levels (top coverage 99.3% of lines and 98.9% of branches), the constraints of both modes at both levels with every `set_max_delay` at 1 ns or less, the partition and both revisions of the top from RTL to GDS, and release runs with SIGNOFF PASS of all three from one `make signoff` in a clean clone beside the locked limits (R4, release 1.0.1). Flat timing and clock balance across the hierarchy, the narrow revision built from the base revision's netlist with its own frozen sign-off configuration, the hand-off views with their pin tables and manifests, and the own checks (scan shift, four-state reset, SLVT share, flat timing, clock balance, feed drop, revision check, test paths, the top's floorplan check, each seen to fail on its bad input) pass in the same run.

Closed in release 1.0.1 (issue of the same name):

- The tops' Liberty models at SS, TT and FF are bounded by OpenSTA on the delivered netlist and SPEF, so that no setup, hold or clock-to-output figure is optimistic (runs H1 and H2, [doc/handoff.rst](doc/handoff.rst)). The arc read-back times every port against each clock at the four corners of each table, fails on a path without an arc, and fails on a model with one hold lowered by 5 ps. The advice to allow 11 ps is withdrawn.
- The delivered `NAME.func.sdc` and `NAME.shift.sdc` of every level stand alone: the timer writes them behind the clock tree, and a session without the sign-off command's helper reads them back and compares every endpoint's worst slack at SS and FF with the signed-off constraints.
- The partition's `hazards` run sends a `seek` case, so the bit aligner seeks with the sign-off command's seeds to a segment that the scanner cut and to a miniblock behind the segment before it. The skip-count survivor stays, with its reason.
- The top's `apb` run faults the decoders with `cluster_short`: the twelve runs take 23 to 28 s together, under the sign-off command's 40 s, with every check and every figure unchanged.
- Review finding L6: the core strap pairs' phase is a mean on the pitch's circle, tested on both sides of the wrap; both revisions' power stage rebuilt byte for byte.

Closed after release 1.0.1 ([runs/t14_rebuild.rst](runs/t14_rebuild.rst), review findings E1 to E5 in [doc/design_review.rst](doc/design_review.rst)):

- Every error report sets its IRQ_STATUS bit, also when reports of one decoder follow within an `apb_clk` period or come while `apb_clk` is stopped. The bench run `error_burst` fails on the RTL before the repair and passes now. The interface specification gives the bound from a report to its bit and to `irq`, and the windows around each reset, derived in the plan.
- The snapshot assertion holds off on an edge that samples `scan_en` high. The bench run `scan_entry` stops on it with the RTL before the repair and passes now. No other assertion of the top watches registers behind a clock gate.
- The partition's assertions hold off from the first edge that samples `scan_en` high until a reset outside scan shift, so the bench run `scan_entry` passes in gate-level simulation, where the partitions run as their RTL. The partition bench's `reset` run ends with scan shift and capture under random inputs, then a reset and a case that must decode in full. It fails on the RTL before the change and passes now. The partition's netlist, DEF and GDS are unchanged ([runs/s1_scan_hold.rst](runs/s1_scan_hold.rst)).
- The narrow revision's own SLVT and scan-shift checks read the narrow's netlists.
- The interface specification, the integration notes and the plan answer the open points on malformed pages, the DMA and filter links, the registers, stopped clocks, unreset registers, the drain of a decoder and the reset pins' budgets in scan shift.
- The ECO stage of the flow is the only ECO of both layouts, and no earlier ECO script or metal patch is kept outside the flow.

Open, with the run records [runs/s1_scan_hold.rst](runs/s1_scan_hold.rst), [runs/t14_rebuild.rst](runs/t14_rebuild.rst), [runs/release_1.0.1.rst](runs/release_1.0.1.rst), [runs/h2_bounded_models.rst](runs/h2_bounded_models.rst) and [runs/f1_partition_feed.rst](runs/f1_partition_feed.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the rows of `signoff/pending`:

- The partition's drop when fed only at the top's M7 connections is 0.65% on VDD and 0.67% on VSS, at its dictionary bank SRAMs, over its 0.4% share, which the sign-off command does not see because it feeds the partition along its whole M6 pins (review finding L3, run F1). The total at a partition cell stays within the specification's 2%. A cure needs a new partition grid.
- The narrow's worst lane repeater input reads 289 ps at sign-off against 320 ps, and the flow's extraction reads these wires lighter than the sign-off command does.
- The base keeps decoder 3's link stage at the crossing's east edge, the arrangement that failed to route in the narrow's T12 layout (review finding N1). It rebuilds exactly.
- Review finding L4: the narrow's status region reaches below the top of the south strip.

Known weaknesses, listed and not failing:

- Mutant survivors: four in the partition's check and four in the top's have no test that catches them, each with its reason in [tb/README.rst](tb/README.rst). No top run sets bit 9 of PAGES or bit 7 of ERRORS on decoders 1 to 7. The borrow of the bit aligner's skip count is not reached.
- In scan-shift mode the plain timer and the sign-off command differ on port budgets by up to 77 ps (a partition output's setup at SS; `scan_out[2]` has no path in OpenSTA), not traced. The constraint read-back compares within one timer and does not see it.
- The two assertions on the error toggles restate the toggle and pending equations, and no assertion follows a report across the two clock domains (review finding E5). The bench checks that a report sets its bit within a few `apb_clk` edges, and the bounds in nanoseconds were measured only by a probe outside the project. The bench stops `apb_clk` only outside a reset.
- In scan shift the partition's bench reaches only the lane output's credit assertion. The partition's other assertions hold off by the same register, which no run shows failing without it. The top's assertions hold off only on an edge that samples `scan_en` high, and no top run leaves scan shift for a reset and further traffic.
- The bounded models are compared at their table entries alone; pulse-width, latency and output slew tables are not. The partition's views are read back at their ports.
