T12 and T13: the base through a whole sign-off run, and the narrow revision's crossing
=======================================================================================

T12 is the base revision's layout from the flow of commit 52c4571 (record in ``t11_closure.rst``). T13 is the narrow revision rebuilt by make from the flow of commit dc8a87a, on the T12 base's netlist and with the partition of P8 unchanged. The base's layout is the same in both. A rebuild of the base with T13's settings in another build folder gave the same DEF, GDS, netlist and database, byte for byte.

Whole sign-off run of the T12 base
----------------------------------

The whole run of the sign-off command on the T12 base, with ``--record``, passes every check (``t12_signoff_decode_cluster-base.txt``, 6,700 s at ``-j 6``):

::

   PASS  slack        36 of 36 items passed, 4206 s
   PASS  electrical   13 of 13 items passed, 4203 s
   PASS  ir           2 of 2 items passed, 4903 s
   PASS  drc          3 of 3 items passed, 5643 s
   SIGNOFF PASS decode_cluster-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It is the first SIGNOFF PASS of the top. T11's two misses are mended as T12 intended:

=====================================  ===========================================  ===========================================
Item (base)                            T11                                          T12
=====================================  ===========================================  ===========================================
Setup at SS, worst                     -20.8 ps, ``core_rst_n`` into its            +5.3 ps, ``dma_tdest[1]`` into the
                                       synchronizer                                 dispatcher's entry
Hold at FF, worst                      +9.5 ps                                      +9.2 ps, a shift path in the south strip
Slew, worst                            346 ps at ``lane_repeater1207/A``            289 ps at ``lane_repeater1148/A``
Drop, VDD                              1.03%                                        1.09%, at decoder 3's link stage
Drop, VSS                              0.96%                                        0.96%
Power on the workload                  463.7 mW                                     464.3 mW
=====================================  ===========================================  ===========================================

The limit of the slew is 320 ps and of the drop 1.6% for each rail. The own checks that read the run's outputs pass as well:

::

   PASS flat timing func FF: setup +249.66 ps (TNS 0.00), hold +5.90 ps (TNS 0.00)
   PASS flat timing func SS: setup +4.52 ps (TNS 0.00), hold +25.74 ps (TNS 0.00)
   PASS clock balance SS: insertion 623.1 to 670.6 ps (mean 650.1), skew 47.6 ps, offset 27.1 ps (bar 50.0), slew 47.9 ps
   PASS feed drop: VDD 0.79% at u_decoder_6, top cells 1.08%; VSS 0.67% at u_decoder_0, top cells 0.89%, at most 1.60% (19 s)

Flat timing reads the hold across the partitions' boundaries at +5.90 ps at FF, where T8 read -9.53 ps and T9 -9.16 ps.

The narrow revision's crossing
------------------------------

T12's narrow layout stopped in detailed routing with 61 violations, all at x 195 to 200 um and y 390 to 400 um, the first 5 um east of the crossing at the dispatcher's corner. They were shorts and end-of-line spacing on M2, M4 and M6 (``7_2_droute_check.rpt``):

::

   Short  M4 197 395   srcs: net:_036440_ net:_036527_
   Short  M6 197 396   srcs: net:_036915_ net:_038549_
   Lef58EolKeepOut  M2 197 397   srcs: net:_013329_ inst:gen_link\[3\].u_link_pipe.data_stage\[78\]$_DFF_P_

Decoder 3's link pins lie on its north edge at x 180 to 190 um, under the crossing, so its 128 link registers stood at the crossing's east edge (x 196 to 206 um), the nearest free rows. Each register's D wire from the dispatcher and its Q wire back to the pins crossed that edge, where the links to the east column also leave the crossing. In T12 the repair at global route put 72 hold buffers in front of those registers, in the same 10 um. The cells in the first 2 um of rows there carried 495 pins (base 402). The base had the same registers there and routed clean, from 78 congested places at that spot.

In the narrow revision, decoder 3's link stage now joins the dispatcher's region, so the placer puts it west of the crossing. Its wires then cross the crossing once, from the stage to the pins. The base keeps its layout, because it is signed off as it stands (design review, N1).

============================================  ============  ============
Narrow revision                               T12           T13
============================================  ============  ============
Congested places after global route           157           34
Congested places after its repair             not recorded  47
Hold buffers at the crossing's east edge      72            0
Standard cells after the placement repairs    72,184        68,049
Detailed route violations                     61            0
Flow timing, SS setup (ps)                    -5.6          +19.9
Flow timing, FF hold (ps)                     +5.2          +5.3
Standard cells, final                         stopped       77,049
============================================  ============  ============

T12's figures are from its detailed route, T13's from its final stage. The ECO stage found nothing to mend on T13, the reset bound included. The base has 68,241 cells after the placement repairs and 81,664 in the end, so T12's narrow layout, not T13, was the outlier.

Checks of the T13 narrow layout
-------------------------------

The sign-off command's frozen check passes against the T12 base's final database (``--only frozen``, 248 s):

::

   PASS  frozen       5 of 5 items passed, 248 s
           note: pins: frozen.except allows 120 changes

The own checks on the T13 narrow and T12 base layouts:

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
Floorplan (top)                 both revisions pass, with the new region items (131 registers of the stage inside)
Test paths                      narrow passes (32 scan ports, both reset ports); base passes
Scan shift                      narrow passes on 16 chains; base passes on 16 chains, the partition on 4
SLVT share                      narrow at most 5.57% (the base's synthesized netlist), 0.96% routed; base at most 5.57%, the partition 6.08%
Four-state reset                passes at both levels from the RTL
Revision check                  10 items pass on T12 base and T13 narrow
==============================  ==========================================================================

The top's floorplan check had failed on each revision by one register that the legalizer moved 0.03 um (base, east strip) and 0.23 um (narrow, status region) across its region's edge, after the regions are dropped. Its region edges now allow one row.

Release run of the T13 narrow layout
------------------------------------

The narrow layout's first whole run of the sign-off command was made with ``--release`` (``t13_release_decode_cluster-narrow.txt``, 5,550 s at ``-j 6``). Every check passes but ``record``, which compares the figures with those that T11, the last recorded narrow run, wrote:

::

   PASS  frozen       5 of 5 items passed, 514 s
   PASS  slack        36 of 36 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 2845 s
   PASS  drc          3 of 3 items passed, 5511 s
   FAIL  record       19 of 22 items passed, 0 s
           fail cell_area_um2: 13589, recorded as 13880 (within 278)
           fail excepted_endpoints: 3443, recorded as 3440 (within 0.02)
           fail exceptions: 20, recorded as 19 (within 0.02)
   SIGNOFF FAIL decode_cluster-narrow (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +17.1 ps at SS (``filter_ready[3]`` into a staging entry's clock gate), hold +5.4 ps at FF (a shift path in the south strip), worst slew 310 ps at ``lane_repeater1015/A`` against 320 ps, drop 1.17% on VDD (at a clock buffer beside the crossing) and 0.96% on VSS, 463.2 mW, die area 281,320 um2 against the goal of 281,400 um2. The flat checks on its outputs pass:

::

   PASS flat timing func FF: setup +250.63 ps (TNS 0.00), hold +5.30 ps (TNS 0.00)
   PASS clock balance FF: insertion 353.0 to 390.7 ps (mean 377.4), skew 37.7 ps, offset 24.4 ps (bar 50.0), slew 33.5 ps
   PASS feed drop: VDD 0.79% at u_decoder_6, top cells 1.17%; VSS 0.67% at u_decoder_0, top cells 0.85%, at most 1.60% (12 s)

A whole run with ``--record`` of the same layout followed (``t13_signoff_decode_cluster-narrow.txt``, 5,610 s). It gives the same figures and passes every check:

::

   PASS  frozen       5 of 5 items passed, 469 s
   PASS  slack        36 of 36 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 5607 s
   SIGNOFF PASS decode_cluster-narrow: 30 passed; not applicable: antenna, rebuilt, faults, record

Hand-off views of the narrow revision
-------------------------------------

``make handoff-narrow`` built the narrow revision's views from T13 and read them back. The LEF and the three Liberty models match the netlist's 28 ports. Of the 112 arc points compared with OpenSTA on the delivered netlist and SPEF, 5 differ by more than the check's 2 ps or 1%, all hold arcs of the DMA and filter inputs:

::

   arcs: FAIL dma_tvalid core_clk hold_rising rise at 0 ps and 0: model 402.11 ps, timer 412.57 ps
   arcs: FAIL filter_ready[0] core_clk hold_rising rise at 0 ps and 0: model 379.77 ps, timer 373.97 ps
   arcs: FAIL dma_tvalid core_clk hold_rising rise at 0 ps and 0: model 263.70 ps, timer 270.08 ps   (FF)

This is the same class as the base's 5 points (T11). The largest, ``dma_tvalid`` at SS, has the model 10.46 ps below the timer, so a neighbour that times against the model sees 10.46 ps less hold requirement there than OpenSTA reads.

Not run
-------

- A release run of the base revision, and a release run of the narrow revision after its recorded one.
- The base revision with the narrow's placement of decoder 3's link stage (design review, N1).
