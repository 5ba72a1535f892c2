# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed page_decoder partition, run P5: the page buffer at the west edge, the four dictionary banks at the east edge, lane pins along the south edge](runs/page_decoder_routed.png)

The design is not signed off. The partition passes every check of the sign-off command on its routed layout (run P7, SIGNOFF PASS). Both revisions of the top are routed to GDS with the partition's GDS merged in, and each has had a whole sign-off run (T8): DRC, LVS, routing, clocks, crossings and equivalence pass, and the drop, slack, port buffers, SDC limits and a gate-level run of the synthesized netlist fail; see [Status](#status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | routed and extracted: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | P6, ffa0ef9 |
| core_clk, top | as above | sign-off: core_rst_n to filter_valid -0.61 ns (base) and -0.53 ns (narrow) at SS against a 1 ns bound, DMA inputs -15 ps on 222 endpoints (base), hold +3.4 ps (narrow); the flow's own extraction: +244.8 ps setup at SS and +9.2 ps hold at FF (base), +233.2 ps and +11.5 ps (narrow) | T8, 9ad887d |
| apb_clk | 100 MHz, asynchronous to core_clk | constrained; every crossing bounded by one core_clk period | constraints |
| Modes | functional and scan shift at 100 MHz, full scan and clock gating | both modes timed at the partition's sign-off; scan shift simulation passes on all 4 partition and 16 top chains | P6; own check, c892620 |
| DMA, filter and APB port budgets | 350 ps, 450 ps and 4 ns outside the cluster | in the top's constraints; the early sign-off run passes sdc and constrained | early run, c892620 |
| SLVT share | at most 28% of cells | partition 6.1%, top 1.01% (base) and 1.26% (narrow), the most of the synthesized, placed and routed netlists | own check, T8 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.7 x 172.5 um, signals on M2 to M6 | P6 |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | 516.2 x 579.7 um with a 129.1 x 145.0 um notch, floorplan check passes on both revisions | T4 |
| Static IR drop | 2% per rail, 0.4% in the partition and 1.6% in the top | partition 0.399% (SRAMs at their stated full-load power); top VDD 1.67% at a partition's single feed node, 0.76% at the top's M7 connections beside it (feed-drop check, narrow); top VSS 1.99% at the south edge (narrow) | P7, T8 |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.966 (30.9 over 32 lanes) | testbench `workload`, P6 |
| Gather latency | index to row lane in at most 6 cycles without conflict | checked by an assertion in every bench run, counted from the gather's input | testbench |
| Partition size | 54,000 cells planned | 45,020 synthesized, 53,762 placed with the tree and repair | P6 |
| Top size | 32,000 cells planned for its own logic | 44,460 synthesized, 73,666 (base) and 81,008 (narrow) routed with repeaters and hold buffers | T8 |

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
| `make handoff` | the hand-off views of both levels into `build/handoff/` |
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

Closed: the specification and design review (with the reviews of the top's floorplan change and of the changes after its first sign-off run), the reference model, the RTL of every unit at full size, both testbenches with their figures, mutants and coverage at both levels in CI (top 26 of 30 mutants, coverage 99.3% of lines and 98.8% of branches), the constraints of both modes at both levels, the partition from RTL to GDS with SIGNOFF PASS (P7), the top of both revisions from RTL to GDS with a whole sign-off run each (T8), the hand-off views of both levels ([doc/handoff.rst](doc/handoff.rst)), and the own checks (scan shift, four-state reset, SLVT share, flat timing, clock balance, revision check, test paths, feed drop), each seen to fail on its bad input.

Open, each with its figure and reason in `signoff/pending` and the run record [runs/t7_top_signoff.rst](runs/t7_top_signoff.rst):

- The top's drop on VSS at the south edge, where the filter links' hold buffers crowd the bottom row.
- The top's VDD drop as the sign-off command reads it. The command takes each hardened partition's whole current at one node of each M6 pin strap, and the M6 stretch from there to the nearest M7 strap alone reads 8 to 10 mV, which a partition drawing along its straps does not see. This row is a limit of the command (`tool:`), and the project's feed-drop check (`make check-feed-drop`) stands in for it: it reads the same result files at the top's M7 connections beside each feed node.
- Slack from `core_rst_n` to `filter_valid` and `dma_tready` through a redundant term of the reset bypass gate, and the DMA inputs by 15 ps.
- The ports that the timing repairs left without a buffer.
- Reset and shift-mode bounds over the specification's 1 ns `set_max_delay` limit.
- The gate-level run of the synthesized top netlist, which fails the APB test on unmapped addresses while the routed netlist passes it.
- Flat timing across the hierarchy: the same reset path, and port hold at FF of -9.53 ps (base) and -2.74 ps (narrow) that the top alone does not show. The clock balance across the partitions' clock pins passes in both revisions.

The branch `next-reset-bypass` holds a trial for the bypass gate, the bounds and the port buffers, which passes the constraint checks but not yet the global route.
