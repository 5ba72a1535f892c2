# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed base revision of the top, run T10: eight partitions in three rows around the notch at the north-west, the filter links in the south strip, the register file at the east edge](runs/decode_cluster_base_routed.png)

**Release 1.0 is not made, and the design is not signed off.** The partition passes every check of the sign-off command, also under the release bars (runs P8 and R1, SIGNOFF PASS). Both revisions of the top are routed to GDS with the partition's GDS merged in and had a whole sign-off run each on the T10 layouts: timing, DRC, LVS, routing, clocks, crossings, equivalence, gate-level simulation, power, mutants and coverage pass in both. What is left: the static drop on VSS at the die's bottom row (base 2.51%, narrow 2.74%, against 1.6%), the VDD drop at the partitions' feed nodes as the command reads it (a `tool:` row), the narrow revision's frozen logic check (351 counter registers) and its VDD drop at one clock buffer (1.82%), and the read-back of the tops' Liberty arcs in the hand-off; see [Status](#status). The layouts are those of commit bb15e3e (with the ECO stage of 5c8f0ea, which leaves the base as it was) and the figures below come from the runs recorded in [runs/t10_closure.rst](runs/t10_closure.rst).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | sign-off: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | P8, 0d80733 (the layout of P7) |
| core_clk, top | as above | sign-off: setup +23.2 ps at SS, hold +6.8 ps at FF (base); setup +21.9 ps and hold +9.4 ps (narrow); flat timing across the hierarchy: setup +18.5 ps (base) and +18.2 ps (narrow) at SS, hold +5.9 ps at FF | T10, bb15e3e and 5c8f0ea |
| apb_clk | 100 MHz, asynchronous to core_clk | every crossing bounded by one core_clk period in both modes (every `set_max_delay` 1 ns at most) | T10 |
| Modes | functional and scan shift at 100 MHz, full scan and clock gating | both modes timed at sign-off at both levels; scan shift simulation passes on all 4 partition and 16 top chains (both revisions) | P8, T10; own check |
| DMA, filter and APB port budgets | 350 ps, 450 ps and 4 ns outside the cluster | met at sign-off in both revisions, with the reset pins' budgets | T10 |
| SLVT share | at most 28% of cells | partition 6.1%, top 1.42% (base) and 1.38% (narrow), the most of the synthesized, placed and routed netlists | own check, T10 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.7 x 172.5 um, signals on M2 to M6 | P6 |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | 516.2 x 579.7 um with a 129.1 x 145.0 um notch (299,259 um2, within its goal); narrow 485.3 x 579.7 um | T10 |
| Static IR drop | 2% per rail, 0.4% in the partition and 1.6% in the top | partition 0.399% (SRAMs at their stated full-load power); top VSS 2.51% (base) and 2.74% (narrow) on the die's bottom row, 1.27% at most on the rest of the top (open); VDD 1.67% at a partition's single feed node as the command reads it (`tool:` row), 0.70% at the M7 connection beside it and 0.90% at the worst top cell (base, feed-drop check); narrow VDD 1.82% at one top clock buffer (open) | P8, T10 |
| Power | on the sustained workload | 464.0 mW (base), 463.4 mW (narrow), of which the partitions' SRAMs at full load take most | T10 |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.966 (30.9 over 32 lanes) | testbench `workload`, P8 and T10 |
| Gather latency | index to row lane in at most 6 cycles without conflict | checked by an assertion in every bench run, counted from the gather's input | testbench |
| Partition size | 54,000 cells planned | 45,020 synthesized, 53,762 placed with the tree and repair | P6 |
| Top size | 32,000 cells planned for its own logic | 44,548 synthesized, 85,030 (base) and 80,976 (narrow) routed with repeaters, port and hold buffers | T10 |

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

RTL freeze is declared at commit 7c404f2, after the change that synchronizes both resets for their assertion ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Closed: the specification and design review (with the reviews of the top's floorplan change, of the changes after its first sign-off run and of the synchronous resets, and every case of the second reading of the plan), the reference model, the RTL of every unit at full size, both testbenches with their figures and directed runs for every reset case, mutants and coverage at both levels (top 26 of 30 mutants, coverage 99.3% of lines and 98.8% of branches), the constraints of both modes at both levels with every `set_max_delay` at 1 ns or less, the partition from RTL to GDS with SIGNOFF PASS (P8), the top of both revisions from RTL to GDS with a timing ECO on the routed database and a whole sign-off run each (T10), setup and hold of both revisions at sign-off and in flat timing across the hierarchy, the narrow revision built from the base revision's netlist with its own sign-off configuration, the hand-off views of the partition and of both revisions with their pin tables ([doc/handoff.rst](doc/handoff.rst)), and the own checks (scan shift, four-state reset, SLVT share, flat timing, clock balance, revision check, test paths), each seen to fail on its bad input and passing on T10.

Open, each with its figure and reason in `signoff/pending` and the run record [runs/t10_closure.rst](runs/t10_closure.rst):

- VSS drop on the die's bottom row: 2.51% (base) and 2.74% (narrow) against 1.6%. The row's VSS rail lies on the south edge under the filter pins, which block 20 of its 48 via stacks to the M7 straps; the rest of the top reads 1.27% at most. A trial layout without the bottom row is in the run record; it is not in the T10 layouts.
- The VDD drop as the sign-off command reads it at the partitions' feed nodes (1.67%). The command takes each hardened partition's whole current at one node of each M6 pin strap, and the M6 stretch from there to the nearest M7 connection reads about 10 mV, which a partition drawing along its straps does not see. This row is a limit of the command (`tool:`), and the project's feed-drop check (`make check-feed-drop`) stands in for it: in the base VDD passes there (0.70% at the partitions' M7 connections, 0.90% at the worst top cell), while VSS fails on the bottom row as above; in the narrow revision it fails at one top clock buffer (below).
- The narrow revision's frozen logic check: 351 registers of the error and page counters differ from the base's, because each revision's placement repair rebuilds the counters' carry chains its own way, and without that rebuild both miss setup after the global route (-112 ps base, -46 ps narrow). Four attempts are recorded in the run record.
- The narrow revision's VDD drop at a top clock buffer: 1.82% (12.7 mV) at `clkbuf_leaf_119_core_clk` (166.5, 382.6), in the channel west of `u_decoder_3`; the base reads 0.90% at its worst top cell. All 26 cells over the limit lie within 10 um of that buffer, at the end of a row segment against the partition's west edge, where the base reads 0.87%. The sign-off command files it under the VDD row, whose `tool:` reason is about the partitions' feed nodes and does not explain this cell; the segment's only VDD via stacks to M7 sit on the strap 9 um west of the buffer, because the next strap east lies over the partition.
- The read-back of the tops' Liberty arcs in the hand-off: the model's input setup and hold lie about 50 ps above the timer's on the delivered netlist and SPEF (largest difference 59.7 ps base and 85.7 ps narrow), so `make handoff` and with it `make signoff` stop there. The cause is not found.
- Release 1.0: `signoff run --release` was not run for either revision of the top, because both have open items and a release run needs the recorded figures of a run of its own; the partition's release run gives SIGNOFF PASS ([runs/r1_release_page_decoder.txt](runs/r1_release_page_decoder.txt)). The release record is [runs/release_1.0.rst](runs/release_1.0.rst).
