T11: frozen logic, the drop rows, and the narrow revision's floorplan
=====================================================================

T11 is the top of both revisions rebuilt by make from the flow of commit ac98d16, with the partition of P8 unchanged. It takes on the misses that T10 left: VSS on the die's bottom row, VDD at the partitions' feed nodes (the ``tool:`` row), the narrow revision's VDD spot beside ``u_decoder_3`` and its frozen logic. The base layout had a whole sign-off run. The narrow one had only the frozen check of the sign-off command, and the own checks that need no sign-off output.

Frozen logic
------------

Both revisions rebuilt the 32-bit status counters' carry chains in their own placement repairs (T10, 351 registers). Synthesis now puts 300 ps of path margin on the 768 counter registers. The chains arrive at 693 ps after synthesis instead of 1040 ps, for 37 more cells (44,593 against 44,556), and every repair of both revisions keeps the logic, placement included. The global route of the base then read -3.5 ps to +14.6 ps at SS in the trials below, against -112 ps in T10a. The sign-off command's frozen check of the narrow revision passes every item, and fails only on the pending row, which is now removed (``t11_frozen_decode_cluster-narrow.txt``).

The drop rows
-------------

The bottom row is taken out before the taps go in, as in T10's trial. The VDD ``tool:`` row had its cause in the command's own result files: each partition's current enters each M6 pin strap at the partition's middle (x = 242.535 um for ``u_decoder_3``), and the nearest M7 strap connected to that strap stood 3.67 um west of it. The partition's M7 straps now come as VSS and VDD pairs, 1.6 um apart, one pair astride the middle, so the node lies 0.8 um from each rail's via. The core's M7 straps come as pairs 2.7 um apart, centred on the channels between the columns, so that no cell in a channel is more than 7 um from a via stack of either rail (the narrow's clock buffer stood 9.6 um from one in T10). Neither change adds an M7 strap.

=======================  ======================================  ======================================
Rail (base)              T10                                     T11
=======================  ======================================  ======================================
VDD                      1.67% at ``u_decoder_3``'s feed node    1.03%, 7.22 mV, same node
VSS                      2.51% on the bottom row                 0.96%, 6.69 mV at ``u_decoder_0``
=======================  ======================================  ======================================

A first try also ran one more pair of M7 straps down each channel. It took tracks from the links at the crossing at the dispatcher's corner, and the base's global route rose to 324 congested places after repair. It was dropped. A partition pair beyond the ends of the M6 straps fed nothing and stood over the channel, so the pairs now stop inside them.

Floorplan of the narrow revision
--------------------------------

The narrow revision has no east strip. Left free, its register file and error and page counters (about 2,500 cells) crowded the south end of the east channel, where the links to decoders 4 and 7 run, and the global route overflowed (1,716 nets across 1,192 tracks there). Each trial below reran both revisions to the global route. The figures are congested places after the global route's repair; each change was kept or dropped before the next.

================================================================  ==========  ==========================================
Change                                                            Base        Narrow
================================================================  ==========  ==========================================
extra channel straps (dropped)                                    324         overflow in the east channel
core pairs centred on the channels                                99 (45      470
                                                                  shorts at
                                                                  the
                                                                  crossing)
crossing 4 um wider to the east, clear of the pair's via stacks   153         611
crossing 16 um down the west channel; status logic in a region    114         170 (status region's west end)
in the east channel and the channel under the middle row
status region in the east channel only                            114         180; routed clean, 0 violations
crossing 6 um wider again (dropped)                               overflow    206
reset synchronizers beside the reset pins in both revisions      100         240
status region under the east column instead (dropped)             100         269 (at the region's entry)
status logic left free (dropped)                                  100         overflow in the east channel
status region in the east channel, reach 175 and 40 um            100         186; routed clean, 0 violations
================================================================  ==========  ==========================================

Detailed routing may now start from 200 congested places, since the narrow routed clean from 180 and from 186.

Whole sign-off run of the base
------------------------------

The base layout of ac98d16 had a whole run with ``--record`` (``t11_signoff_decode_cluster-base.txt``, 6 cores). It fails two checks, and every other check passes, DRC, LVS, drop, power, clocks and gatesim among them:

::

   FAIL  slack   setup/func/SS | -0.020827 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   FAIL  electrical   slew/func/SS | 1 pins over; worst lane_repeater1207/A 0.3462 ns (at most 0.32)
   figures: power_mw=463.68 setup_slack_ns=-0.020827 hold_slack_ns=0.009462

The reset miss is five hold buffers (221 ps) that the flow put on the pin's path into the first stage for shift-mode hold, where the bound leaves about 200 ps after the pin's input delay. The ECO stage saw it (-20.3 ps before its repair) and could not mend it, and the stage does not stop on what it leaves. The narrow revision has the same kind of miss: -187 ps into the register file's synchronizer through the test bypass gate, which stood 230 um from its synchronizer. The slew miss is a lane repeater at the top of the south strip whose input wire the sign-off extraction reads heavier than the flow does. Those fixes are in T12 below.

Own checks
----------

On the T11 layouts: test paths, scan shift (16 chains in both revisions), four-state reset, SLVT share (1.10% base, 1.06% narrow) and the revision check (10 items: partition GDS identical, 120 east pins moved 30.942 um in order) pass. The base's flat timing ran against a sign-off folder that the whole run was rewriting, so its figure (-18.98 ps at SS) is not valid; flat timing, clock balance and feed drop were not run on T11.

Hand-off arcs
-------------

The read-back of the top's Liberty arcs found three causes. The model carried the views constraints' derates in its input tables but not in its output arcs, the read-back timed data inputs through the constraints' driving cell, and the timer kept the first load of an output. The model is now written without derates, and the read-back times the ports without the driving cell and sets the loads before the parasitics. On the T11 base, 5 of 112 points still differ, all hold or setup points within 12.3 ps (largest ``apb_psel`` hold at FF, +12.24 ps), where the layout tool's own timer gives the model's figures and OpenSTA differs. ``make handoff`` stops there.

T12: reset paths and slews
--------------------------

T12 keeps T11 and changes three things. The flow and shift constraints drop the hold of the reset pins into the synchronizers' first stages, as the functional ones already did (the synchronizers are on no chain and are bypassed in test mode). The region beside the reset pins takes the gates in front of the first stages too. The ECO stage also repairs slews that come within 10% of their limits. The T12 base routes clean (100 places before detailed routing) and ends at +6.8 ps SS setup and +10.2 ps FF hold in the flow, and the ECO stage's timing with the sign-off bound reads +167.0 ps on the reset paths (``u_regfile.u_core_reset_sync.stage1``), against -20.3 ps before. The ECO stage did not see T11's lane slew: the flow's extraction reads ``lane_repeater1207/A`` at 142 ps, where the sign-off extraction of T11 gave the 184 um M7 segment over ``u_decoder_7`` 2,199 ohm and the pin 346 ps. The T12 narrow layout reached 157 congested places and stopped in detailed routing with 61 violations (shorts and end-of-line spacing on M2, M4 and M6) at x 195 to 200 um, y 390 to 400 um, the east edge of the crossing where the links leave it. A ``--only slack,electrical`` run of the sign-off command on the T12 base passes both checks (``t12_signoff_decode_cluster-base_quick.txt``):

::

   PASS  electrical   13 of 13 items passed, 1604 s
   PASS  slack        36 of 36 items passed, 1607 s
   figures: period_ns=1 setup_slack_ns=0.005339 hold_slack_ns=0.009227

The lane slew passes there without a repair aimed at it, so the gap between the two extractions on the lane wires stays a risk for the next layouts.

Not run
-------

- The narrow revision's whole sign-off run, and the sign-off drop check of the narrow revision.
- Release runs of either revision.
- Flat timing, clock balance and feed drop on T11 or T12.
- Any sign-off check of the T12 layouts but slack and electrical of the base; a whole run of the T12 base.
