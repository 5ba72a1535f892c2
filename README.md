# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed page_decoder partition, run P5: the page buffer at the west edge, the four dictionary banks at the east edge, lane pins along the south edge](runs/page_decoder_routed.png)

The design is not signed off. The partition passes every check of the sign-off command on its routed layout (run P7, SIGNOFF PASS). Both revisions of the top are routed to GDS with the partition's GDS merged in and a clean router check, and their kept pins and partition cells compare equal, but the top has had no whole sign-off run yet; see [Status](#status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | routed and extracted: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | P6, ffa0ef9 |
| core_clk, top | as above | base routed, the flow's own extraction: +251.7 ps setup at SS, +9.7 ps hold at FF; narrow placed at +60.8 ps (T4) | T6, 5003cf4 |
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
| Top size | 32,000 cells planned for its own logic | 44,460 synthesized, 83,773 routed with repeaters and hold buffers | T6 |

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

RTL freeze is declared at commit 4f7ef57 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Closed: the specification and design review (with the review of the top's floorplan change), the reference model, the RTL of every unit at full size, both testbenches with their figures, mutants and coverage at both levels in CI (top 26 of 30 mutants, coverage 99.3% of lines and 98.8% of branches), the constraints of both modes at both levels, the partition from RTL to GDS with SIGNOFF PASS (P7), the top of both revisions from RTL to GDS (T6: base +251.7 ps setup at SS and +9.7 ps hold at FF, narrow +303.6 ps and +11.5 ps, on the flow's own extraction), the revision check on the routed tops, and the own checks (scan shift, four-state reset, SLVT share, flat timing, clock balance, revision check), each seen to fail on its bad input.

Open, each with its figure and reason in `signoff/pending`: the top's whole sign-off run in both revisions, and with it the top's IR-drop figure, flat timing and the clock balance across the hierarchy. The top's tree spreads 90 ps at the fast corner, and its DMA port flops are clocked up to 75 ps after the port registers' mean, which the sign-off clock check may fail. The partition's tree repair, global route and final stages still call the layout tool's failing-path report by name outside `tools/`; moving it into the hooks rebuilds the signed-off partition and is left for its next hardening. The hand-off views of the top (LEF, Liberty, SPEF) are not built by the Makefile yet.
