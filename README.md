# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed page_decoder partition, run P5: the page buffer at the west edge, the four dictionary banks at the east edge, lane pins along the south edge](runs/page_decoder_routed.png)

The design is not signed off. The trial netlist stage is closed: both levels are synthesized and placed from committed files, and both testbenches pass. Routing, sign-off and the narrow revision's hand-off are open; see [Status](#status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | partition placed: +47.6 ps worst setup slack with estimated wires | P4, c3738aa |
| apb_clk | 100 MHz, asynchronous to core_clk | constrained; crossings bounded by one core_clk period | constraints |
| Modes | functional and scan shift at 100 MHz | both constrained at both levels; scan shift simulation passes on all 4 partition and 16 top chains | own check, 3b84769 |
| DMA input and output delay | 350 ps | in the top's constraints; top placed timing in T2 | T2 |
| Filter link delay | 450 ps | as above | T2 |
| APB delay | 4 ns against apb_clk | as above | T2 |
| SLVT share | at most 28% of cells | partition 4.1% placed, top 7.9% placed | own check, 3b84769 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.9 x 172.5 um | P4 |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | floorplan check passes | T2 |
| Static IR drop | 2% per rail, 0.4% partition and 1.6% top | not run | open |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.965 (30.88 over 32 lanes) | testbench `workload`, 13f076c |
| Gather latency | index to row lane in at most 6 cycles without conflict | assertion in every bench run, counted from the gather's input | testbench |

Figures that rest on the SRAMs are estimates, because the SRAM Liberty views are typical only and carry a 10% derate.

## Using it

Required tools: `signoff` (the project's sign-off command, which alone decides sign-off), OpenROAD, Verilator, KLayout and the team's synthesis, layout, simulation and equivalence tools, which are described with their versions in [tools/README.rst](tools/README.rst). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: model self-test, bench and mutants at both levels, the partition through placement with its floorplan check, equivalence of the placed netlist with the RTL, the early sign-off run at both levels, and the own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make page_decoder-place` | the partition from RTL to a placed database |
| `make page_decoder-views` | the partition's LEF and Liberty views for the top |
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

Closed: the specification and design review, the reference model, the RTL of every unit at full size, both testbenches with their figures, the constraints of both modes at both levels, the partition and the top through placement on their designed floorplans, and the partition's placed netlist proved equal to its RTL.

Open, with their reasons in `signoff/pending`: clock trees, routing, GDS and a whole sign-off run at both levels, the IR-drop runs, flat timing across the hierarchy, and the narrow revision's hand-off.
