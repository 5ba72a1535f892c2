# Liatris-PDC columnar page decode cluster

The decode cluster takes Parquet-style column pages from a scan DMA on a 512-bit AXI4-Stream link and delivers decoded 64-bit values, four a cycle per decoder, on eight 256-bit valid/ready links to a filter cluster. It is built on ASAP7 at 1.0 GHz in two levels: the partition `page_decoder` (page buffer, bit aligner, field extractor, run decoder, delta decoder, dictionary gather, lane output, five SRAMs), hardened once and placed eight times, and the top `decode_cluster` (page dispatcher, staging FIFOs, APB register file), in a base revision and a narrow one that gives the east 6% of the outline to a neighbour.

![Routed base revision of the top, run T9: eight partitions in three rows around the notch at the north-west, the filter links in the south strip, the register file at the east edge](runs/decode_cluster_base_routed.png)

The design is not signed off. The partition passes every check of the sign-off command (run P8, SIGNOFF PASS). Both revisions of the top are routed to GDS with the partition's GDS merged in and have had a whole sign-off run each (T9): DRC, LVS, routing, clocks, crossings, equivalence, power, mutants and coverage pass, and a 25 ps setup miss, a shift-mode hold miss at a reset pin, the reset pin's port budget, one port buffer, a gate-level bench run, the VDD drop at the partitions' feed nodes and, in the narrow revision, one slew and the frozen logic check remain open; see [Status](#status). These figures are from commit 3fab682 (base) and eb6523a (narrow).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk, partition | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | sign-off: +21.9 ps setup at SS, +2.5 ps hold at FF, in both modes | P8, 0d80733 (the layout of P7) |
| core_clk, top | as above | sign-off: setup -25 ps on 46 lane-count endpoints (base), met (narrow); hold met in the functional mode, -73 ps (base) and -22 ps (narrow) in scan shift at a reset pin's synchronizer; the flow's own extraction: +256.4 ps setup at SS and +12.7 ps hold at FF (base), +170.4 ps and +11.3 ps (narrow) | T9, 3fab682 and eb6523a |
| apb_clk | 100 MHz, asynchronous to core_clk | every crossing bounded by one core_clk period in both modes (every `set_max_delay` 1 ns at most) | T9 |
| Modes | functional and scan shift at 100 MHz, full scan and clock gating | both modes timed at the partition's sign-off; scan shift simulation passes on all 4 partition and 16 top chains | P6; own check, c892620 |
| DMA, filter and APB port budgets | 350 ps, 450 ps and 4 ns outside the cluster | met at sign-off in both revisions; `core_rst_n` lacks a port budget (open) | T9 |
| SLVT share | at most 28% of cells | partition 6.1%, top 1.15%, the most of the synthesized, placed and routed netlists | own check, T9 |
| Partition utilization | 46% at the start, SRAMs counted, M1 to M6 | 46.0% on 149.7 x 172.5 um, signals on M2 to M6 | P6 |
| Top outline | L-shaped, channels of 12 um at most, M1 to M7, M8 and M9 for power | 516.2 x 579.7 um with a 129.1 x 145.0 um notch, floorplan check passes on both revisions | T4 |
| Static IR drop | 2% per rail, 0.4% in the partition and 1.6% in the top | partition 0.399% (SRAMs at their stated full-load power); top VDD 1.67% at a partition's single feed node (base), 0.70% at the top's M7 connection beside it and 1.05% at the worst top cell (feed-drop check); top VSS passes (base, 1.51% at the worst top cell); narrow: VDD 1.67% at the same feed node and 1.09% at the worst top cell, VSS 1.73% at the south edge (open) | P8, T9 |
| Lane occupancy | at least 0.95 of the row lanes on the sustained workload | partition 0.996 (3.983 values a cycle), cluster 0.966 (30.9 over 32 lanes) | testbench `workload`, P8 and T9 |
| Gather latency | index to row lane in at most 6 cycles without conflict | checked by an assertion in every bench run, counted from the gather's input | testbench |
| Partition size | 54,000 cells planned | 45,020 synthesized, 53,762 placed with the tree and repair | P6 |
| Top size | 32,000 cells planned for its own logic | 44,543 synthesized, 75,658 (base) and 78,573 (narrow) routed with repeaters and hold buffers | T9 |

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

Closed: the specification and design review (with the reviews of the top's floorplan change, of the changes after its first sign-off run and of the synchronous resets, and every case of the second reading of the plan), the reference model, the RTL of every unit at full size, both testbenches with their figures and directed runs for every reset case, mutants and coverage at both levels (top 26 of 30 mutants, coverage 99.3% of lines and 98.8% of branches), the constraints of both modes at both levels with every `set_max_delay` at 1 ns or less, the partition from RTL to GDS with SIGNOFF PASS (P8), the top of both revisions from RTL to GDS with a whole sign-off run each (T9), the narrow revision built from the base revision's netlist with its own sign-off configuration, the partition's hand-off views with their pin table, read back against its netlist ([doc/handoff.rst](doc/handoff.rst)), and the own checks (scan shift, four-state reset, SLVT share, clock balance, revision check, test paths, feed drop), each seen to fail on its bad input and passing on T9.

Open, each with its figure and reason in `signoff/pending` and the run record [runs/t9_closure.rst](runs/t9_closure.rst):

- Setup of -25 ps on 46 lane-count endpoints of the base (`u_decoder_7/lane_keep` to `gen_link[7]`), behind hold buffers of the flow's two hold repairs.
- Scan-shift hold from `core_rst_n` into its synchronizer's first stage (-73 ps base, -22 ps narrow), and `core_rst_n`'s port budget and hold cut in the functional constraints. The constraints and flow after T9 address both; they are not yet in a layout or run.
- `core_rst_n` meets an inverter without a buffer in the base; the flow now buffers such ports, not yet in a layout.
- The VDD drop as the sign-off command reads it at the partitions' feed nodes (1.67%). The command takes each hardened partition's whole current at one node of each M6 pin strap, and the M6 stretch from there to the nearest M7 connection reads about 10 mV, which a partition drawing along its straps does not see. This row is a limit of the command (`tool:`), and the project's feed-drop check (`make check-feed-drop`) stands in for it: it reads the command's own result files at the top's M7 connections beside each feed node.
- A gate-level run of `reset_edges` from one random start, a bench sequencing fault that the bench fix after T9 removes; not yet rerun in a whole run.
- Narrow revision: one lane repeater's input slew (350 ps against 320 ps) and the frozen logic check, which finds clock-gate enable logic that the base's repairs rebuilt after the netlist that the narrow starts from.
- Flat timing across the hierarchy: -9.2 ps of hold at the filter outputs and -31.6 ps of setup at the `filter_ready` inputs, because flat timing counts the partitions' registers in the mean clock arrival and they are clocked later than the top's port registers.
- The top's hand-off views are not built on T9: the flow changed after T9, and `make handoff` builds views only from a layout that is current with the committed flow. On a rebuild of the T8 layout the top's Liberty arcs read back against the timer differed by up to 65 ps, a miss of that read-back check. Release 1.0 is not made.
