# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed page_decoder partition, run P5: the page buffer at the west edge, the four dictionary banks at the east edge, lane pins along the south edge](runs/page_decoder_routed.png)

The design is not signed off. The partition passes every check of the sign-off command on its routed layout (run P6, SIGNOFF PASS). The top is placed on its derived L-shaped outline in both revisions with positive setup slack at the slow corner, and has no clock tree, routing or sign-off run yet; see [Status](#status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | routed and extracted: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | P6, ffa0ef9 |
| core_clk, top | as above | placed, estimated wires: +80.3 ps on base, +60.8 ps on narrow; not yet routed | T4, 59b133f |
| apb_clk | 100 MHz, asynchronous to core_clk | constrained; every crossing bounded by one core_clk period | constraints |
| Modes | functional and scan shift at 100 MHz, full scan and clock gating | both modes timed at the partition's sign-off; scan shift simulation passes on all 4 partition and 16 top chains | P6; own check, c892620 |
| DMA, filter and APB port budgets | 350 ps, 450 ps and 4 ns outside the cluster | in the top's constraints; the early sign-off run passes sdc and constrained | early run, c892620 |
| SLVT share | at most 28% of cells | partition 6.1%, top 12.4% (most of synthesized, placed and routed netlists) | own check, c892620 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.7 x 172.5 um, signals on M2 to M6 | P6 |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | 516.2 x 579.7 um with a 129.1 x 145.0 um notch, floorplan check passes on both revisions | T4 |
| Static IR drop | 2% per rail, 0.4% in the partition and 1.6% in the top | partition 0.399% (estimate, SRAMs at their stated full-load power); top not run | P6 |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.966 (30.9 over 32 lanes) | testbench `workload`, P6 |
| Gather latency | index to row lane in at most 6 cycles without conflict | checked by an assertion in every bench run, counted from the gather's input | testbench |
| Partition size | 54,000 cells planned | 45,020 synthesized, 53,762 placed with the tree and repair | P6 |
| Top size | 32,000 cells planned for its own logic | 44,460 synthesized | T3 |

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
| `make decode_cluster-place` | the top through placement (`REVISION=narrow` for the narrow revision) |
| `make own-checks` | scan shift, four-state reset and SLVT checks |
| `make signoff` | every level through the sign-off command |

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

Closed: the specification and design review, the reference model, the RTL of every unit at full size, both testbenches with their figures, the constraints of both modes at both levels, the partition from RTL to GDS with SIGNOFF PASS, the top through placement on its derived floorplan in both revisions with positive placed setup slack, and the own checks (scan shift, four-state reset, SLVT share), each seen to fail on its bad input.

Open, each with its figure and reason in `signoff/pending`: the top's slew violations and congestion at placement, its clock tree, routing, GDS and whole sign-off run, its IR-drop run, flat timing across the hierarchy, the skew across the partitions' clock pins, the narrow revision's hand-off and pin comparison, and the cluster's mutant score. RTL freeze is not declared.
