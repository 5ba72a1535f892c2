T14 and T15: the top rebuilt with the repaired error crossing
=============================================================

T14 is the base revision and T15 the narrow revision of the top, built by make from the RTL of commit b41c089, in which an error report flips its decoder's toggle only once the APB side's copy has come back, and the snapshot assertion holds off while ``scan_en`` is high. The narrow revision is placed from the base's new netlist, as before. The partition's RTL is unchanged, and its layout rebuilt to the same DEF and GDS as P8 (md5 24448ebd and a2e901a5). Every run below is on this machine, whose build folder started empty.

Layouts
-------

=======================  =====================  =====================  =====================  =====================
Figure                   T12 (base)             T14 (base)             T13 (narrow)           T15 (narrow)
=======================  =====================  =====================  =====================  =====================
Synthesized cells        44,624                 44,670                 44,624                 44,670
Routed cells             81,664                 83,424                 77,049                 79,378
Router violations        0                      0                      0                      0
DEF md5                  bb9ed2de               40beaac7               e363fc15               10a3bbee
=======================  =====================  =====================  =====================  =====================

Each layout took about 8 minutes with 8 threads. The flow's own timing of T15 at the end read setup +20.1 ps at SS and hold +0.4 ps at FF.

Lane slew of the base
~~~~~~~~~~~~~~~~~~~~~

The first T14 base (DEF md5 554eb5cb) passed the sign-off command's slack check and failed its electrical check on one pin:

::

   fail slew/func/SS: 1 pins over; worst lane_repeater1783/A 0.3434 ns (at most 0.32)

The pin is the input of the long repeater below the middle row, and its driver, ``lane_repeater2307``, is a BUFx6f below the north row, about 195 um away across the middle partition on M7. The ECO stage counts slews within 10% of their limit as misses, and it saw none on this wire. The flow's extraction and the sign-off command's use the same RC rules, but the command also gives each via layer a resistance that the technology LEF leaves out. The gap was not traced further. The ECO stage now takes the larger repeater for that driver in the base before its repairs, and the rebuilt base reads 297 ps at the same pin at SS. The narrow's list is empty, and its layout came out the same as before the change.

Whole sign-off runs
-------------------

The partition's release run passed in a clean clone of commit 8550174 beside the locked limits, with every figure as recorded (``t14_release_page_decoder.txt``). The top's runs used ``--record``, because the layouts changed.

The base's run, in a clean clone of commit 8550174, gives SIGNOFF PASS with 29 checks in 7,600 s at ``-j 6`` (``t14_signoff_decode_cluster-base.txt``). That commit holds the repaired RTL and constraints but not yet the bench's new runs. The bench, coverage, mutant and gate-level checks were run again at commit 8a4d605, which adds them (``t14_bench_decode_cluster-base.txt``). There the bench passes, with the twelve runs' simulation at 29.7 s against the configuration's 35 s (25.6 s without the new runs in the whole run), coverage is 99.3% of lines and 98.9% of branches, and the mutant check kills 27 of 30 mutants, none of the survivors in the status or register file logic. The gate-level check fails on one item, the run that ends in ``scan_entry``, on the final netlist:

::

   fail final/test=apb,error_burst,scan_entry: fails from seed1, seed2, seed3, ones: %Error: lane_output.sv:182:
   Assertion failed in decode_cluster_tb.dut.u_u_decoder_3.u_lane_output.credit_overflow

In gate-level simulation the partitions run as their RTL. Once ``scan_en`` rises, the top's scan chains drive the partitions' ports, and the lane output's credit assertion in the partition fails three ``core_clk`` edges later. The partition's assertions do not hold off while ``scan_en`` is high, which is the cause mended in the status block, and the partition's RTL is kept unchanged in this change. The item is pending, so a whole run that includes it ends SIGNOFF OPEN.

The narrow's run, in a clean clone of commit 8a4d605 with the bench's new runs, passes 29 checks and ends SIGNOFF OPEN on the same gate-level item, in 6,090 s at ``-j 6`` (``t15_signoff_decode_cluster-narrow.txt``). Its frozen check passes against the T14 base, the bench simulation takes 28.7 s, and the mutant check kills 27 of 30 mutants.

==========================  =========================  =========================  =========================  =========================
Item                        T12 (base)                 T14 (base)                 T13 (narrow)               T15 (narrow)
==========================  =========================  =========================  =========================  =========================
Setup at SS, worst          +5.3 ps                    +20.5 ps                   +17.1 ps                   +30.5 ps
Hold at FF, worst           +9.2 ps                    +10.7 ps                   +5.4 ps                    +1.0 ps
Slew, worst                 289 ps                     297 ps                     310 ps                     289 ps
Drop, VDD                   1.09%                      1.29%                      1.17%                      1.03%
Drop, VSS                   0.96%                      0.96%                      0.96%                      0.96%
Power on the workload       464.3 mW                   464.7 mW                   463.2 mW                   463.7 mW
==========================  =========================  =========================  =========================  =========================

The base's worst VDD drop is at ``load_slew35451`` (196.2, 397.7 um), a buffer at the crossing, within the 1.6% of the top.

Own checks and hand-off
-----------------------

The own checks pass on both layouts (``t14_own_checks.txt``): SLVT share at most 5.39%, four-state reset, scan shift of all 16 chains, test paths, the revision check and the top's floorplan check in both revisions. The narrow's SLVT and scan-shift checks now read the narrow's own placed and routed netlists, where before they read the base's. Flat timing across the hierarchy passes on the base, at hold +5.90 ps at FF and setup +19.42 ps at SS, and so do clock balance and feed drop (VDD 1.29% at the top's cells). On the narrow they pass too, at hold +0.95 ps at FF and setup +20.59 ps at SS, with VDD 0.94% at the top's cells. The narrow's worst hold at sign-off, +1.0 ps at FF, is on a scan path into a staging entry of link 0.

``make handoff`` built every view of the partition and both revisions and read each back (``t14_handoff.txt``). The bounded models pass the arc read-back at SS, TT and FF in both revisions, 44,440 points a corner, and the stand-alone SDCs of every level and mode read back within 0.05 ps at every endpoint.

The bench checks that each report sets its bit within a few ``apb_clk`` edges. The specification's bounds in nanoseconds were measured only by a probe outside the project, over 20 phases of ``apb_clk`` and without metastability: 22.4 to 31.9 ns to IRQ_STATUS and 32.4 to 41.9 ns to ``irq`` for a single report, and 50.4 to 59.9 ns and 60.4 to 69.9 ns for the second of two reports.

The pictures ``decode_cluster_base_routed.png`` and ``decode_cluster_narrow_routed.png`` show T14 and T15.
