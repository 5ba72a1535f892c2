T10: true stage slack, logic kept after placement, and a timing ECO on the routed database
=========================================================================================

T10 is the top of both revisions rebuilt by make from the flow of commit bb15e3e, with the partition of P8 unchanged (its flow ran again from the floorplan after a shared check script changed, and gave the same DEF, GDS, netlist and views, byte for byte). The base layout was built twice, from 64bc79f and from bb15e3e, with the same DEF, netlist and GDS both times.

The flow's stage summaries were wrong
-------------------------------------

Every stage summary line (``timing: STAGE CORNER setup ... hold ...``) and the global route's floors before detailed routing took the slack of the first path group that the timer listed, which is the ``path delay`` group of the reset bounds. T9's base therefore read +256.4 ps of setup at SS while its own clock group missed by 39.5 ps on the extracted routes (``final_SS_setup.rpt``, lane-count paths), and the route floors never saw it. The summary now takes the least slack over all groups. The partition has one clock group and its figures do not change.

With the true figure the global route's floor stopped the first T10 base attempt, which also kept the logic at placement, at -112 ps: ``u_core_status.error[0]`` to ``gen_decoder[0].u_errors.count[31]``, a 32-bit carry chain of about 40 gates that synthesis estimated as met with 6 ps to spare and that the placement repair had rebuilt in T9. The placement repairs may therefore rebuild logic again, and every repair from the clock tree on keeps it.

Reset bound in the flow
-----------------------

The second attempt stopped at the global route on hold: -24.2 ps at FF from ``core_rst_n`` into ``u_core_reset_sync.stage1``. The flow bounded that path by 1 ns with the clock latency ignored, so the pin's input delay still counted its reference register's latency (842 ps at SS) and left too little room for the hold buffers that scan shift needs. The flow constraints now bound it as a path of one period, with the first stage's latency counted. The sign-off constraints keep the latency-free bound of 1 ns (T9 kept 225 ps there).

Timing ECO on the routed database
---------------------------------

A new stage, ``7_4_eco`` between the antenna stage and fill, times the extracted routes of both corners. Where anything misses, it holds every placed cell, takes hold buffers off late paths where the fast corner keeps the hold without them (by 40 ps, more than any one such buffer's delay), repairs setup and then hold, legalizes the new and resized cells, and routes only the nets whose pins changed; it stops if the router's checker, the wiring check or the antenna check then finds anything.

A trial of the stage on T9's routed base (before the held-cell list was fixed) took 11 spare hold buffers off the lane-count paths and added 2,253 cells, 102 of them setup buffers, and routed its 7,071 changed nets clean; it stopped in the final clean-up, which is now mended. In T10 the base needed no repair (the stage left the routed database as it was), and the narrow revision's ECO took its -16.6 ps at SS after detailed routing to +11.9 ps with 2 hold buffers off and 533 cells added, 966 nets routed again, no violation.

Frozen logic of the narrow revision
-----------------------------------

The narrow revision's frozen check compares its final logic with the base's. Four layouts were tried:

=========================================================  =========================================================================
Attempt                                                    Result
=========================================================  =========================================================================
T9: the narrow keeps the logic, the base does not           2,455 registers differ (the base rebuilt the filter links' gate enables)
T10a: both keep the logic in every repair                   -112 ps (base) and -46 ps (narrow) after the global route, on the error
                                                            and page counters' carry chains; not routed
T10b: the narrow starts from the base's netlist after       global route overflow of 270,190 tracks at the first routes (HPWL
placement                                                   1.28 mm against 0.97 mm in the base); with the base's buffers kept out
                                                            of the regions, 174,369 tracks (HPWL 1.56 mm); not routed
T10: both rebuild logic at placement only, keep it after    351 registers differ, all of them the error and page counters whose
                                                            carry chains each placement repair rebuilt its own way
=========================================================  =========================================================================

What limits it is the synthesized carry chains of the 32-bit status counters, which need a rebuild at placement to meet 1 ns after layout, and a rebuild at placement follows each revision's own placement. A counter that synthesis builds fast enough without it (for example under a tighter synthesis target on those paths), with the logic kept in every repair, is the next attempt; it changes the base's netlist and needs both revisions' whole runs again.

Layouts
-------

=================================  ================  ================  ==============  ==========================
Layout                             SS setup (ps)     FF hold (ps)      Cells           Global route
=================================  ================  ================  ==============  ==========================
T9 base, final (true figure)       -39.5             +2.2              75,658          130 places
T10 base, final                    +6.0              +7.9              85,030          43 places, router clean
T10 narrow, after detailed route   -16.6             +2.1              80,445          113 places, router clean
T10 narrow, final (after the ECO)  +11.9             +9.9              80,976          as above
=================================  ================  ================  ==============  ==========================

The figures are the flow's own, on its extraction, over every path group.

T10 sign-off
------------

Each revision had a whole run of the sign-off command, one after the other (base at 6 cores, 115 minutes; narrow at 6 cores). The short excerpts are in ``t10_signoff_decode_cluster-base.txt`` and ``t10_signoff_decode_cluster-narrow.txt``, and the figures in ``signoff.csv``. The base run started with T9's pending list, so every row that no longer fails made its check fail as stale: those are gatesim, slack, electrical, sdc and constrained, whose items all passed. The rows are gone from the list since, and the narrow run used the new list.

=================  ==================================================================  ==================================================================
Check              Base                                                                Narrow
=================  ==================================================================  ==================================================================
verdict            SIGNOFF FAIL, 23 checks passed; the real misses are the two ir      SIGNOFF FAIL, 27 checks passed; open: frozen and ir; electrical
                   items, the rest are stale pending rows                              fails only on T9's lane-repeater slew row, which is now met
slack              setup +23.2 ps at SS, hold +6.8 ps at FF in both modes              setup +21.9 ps at SS, hold +9.4 ps at FF in both modes
electrical, sdc,   pass (every item; the only failures are the stale rows)             pass (the stale slew row aside)
constrained
gatesim            22 of 22 runs pass (the stale ``reset_edges`` row aside)            22 of 22 runs pass
ir                 VSS 2.51% (17.6 mV) at ``gen_link[6].u_filter_link.out_word[202]``  VSS 2.74% (19.2 mV) at ``port_buffer_out_946`` on the bottom row;
                   on the die's bottom row; VDD 1.67% at ``u_decoder_3``'s feed node   VDD 1.82% (12.7 mV) at ``clkbuf_leaf_119_core_clk`` (166.5, 382.6),
                   (``tool:`` row)                                                     a top cell in the channel west of ``u_decoder_3``, which the
                                                                                       ``tool:`` row does not explain
frozen             not applicable                                                      351 registers of the status counters (above); ports, pins and pin
                                                                                       shapes pass
drc, lvs,          pass (DRC on 604 of the die's 3,016 windows, as the command         pass (DRC on 569 of 2,842 windows)
routing            draws them)
power              464.0 mW on the workload                                            463.4 mW
=================  ==================================================================  ==================================================================

The VSS miss is new. The bottom row's VSS rail lies on the die's south edge, under the filter pins on M5, which block its via stacks to the M7 straps: the final DEF has 28 stacks on that rail against 48 on the next VSS rail up. The row's cells, 1,425 of them output port buffers in the bottom three rows, are then fed only along the rail, and the drop reaches 17.6 mV there, against 8.9 mV (1.27%) at most on the rest of the top. A trial layout without the bottom row is recorded below. The narrow revision's VDD miss is local: all 26 top cells over 1.6% lie within 10 um of ``clkbuf_leaf_119_core_clk``, at the end of a row segment against ``u_decoder_3``'s west edge, where the base reads 0.87%. The segment's only VDD via stacks to M7 are on the strap at x = 157.6 um, since the next VDD strap east lies over the partition, so the buffer at the segment's far end is fed along 9 um of thin rail; the base's DEF has the same stacks there.

Trial: no row on the die's south edge
-------------------------------------

A trial floorplan took out the bottom row before the taps went in (``odb::dbRow_destroy`` on every row whose lower edge is the die's), so that no cell stands on the rail whose via stacks the south pins block; a hard placement blockage over the row was tried first and stopped detailed placement, because the row's taps and end caps lay under it. The trial ran in a separate build folder from the T10 flow, and neither of its layouts is a T10 layout:

=======================  ======================================================================
Layout                   Result
=======================  ======================================================================
base                     routed clean, 69 congested places after the global route's repair; the
                         ECO took FF hold from -4.35 to +9.59 ps (976 cells), SS setup +11.67 ps.
                         A sign-off run of the power and drop checks alone (``--only power,ir``)
                         passes VSS: 0.89% at most on the top's cells (2.51% in T10); VDD fails
                         only at the partitions' feed nodes, as the ``tool:`` row says (1.67%)
narrow                   routed clean, 116 congested places; the ECO's reset bound read -169 ps
                         into the register file's core reset synchronizer, whose flops the
                         narrow revision places without a region, and left -21.3 ps at SS
                         (``core_rst_n`` through six buffers to ``u_regfile.u_core_reset_sync``)
=======================  ======================================================================

The trial is not kept yet: it cures the VSS miss in the base, but in the narrow revision it moves the register file away from the reset pin. Both together (the bottom row out, and the narrow revision's register file and reset synchronizers held near the reset pins) are the next layout, and they need both revisions' whole runs again.

Own checks on T10
-----------------

=========================  =========================================================  =====================================================
Check                      Base                                                       Narrow
=========================  =========================================================  =====================================================
flat timing                pass: func SS setup +18.46 ps, FF hold +5.90 ps; shift     pass: func SS setup +18.21 ps, FF hold +5.90 ps;
                           SS setup +371.08 ps, hold +25.74 ps                        shift SS setup +536.89 ps, hold +25.74 ps
clock balance              pass: skew 42 to 54 ps, farthest register 30.0 ps off      pass: skew 35 to 52 ps, farthest register 28.1 ps
                           the mean (bar 50 ps)                                       off the mean (bar 50 ps)
feed drop                  fail: VSS top cell 2.51% (the same bottom-row flop);       fail: VSS top cell 2.74% (bottom row), VDD top cell
                           VDD 0.70% at the partitions' M7 connections                1.82% at (166.5, 382.6); VDD 0.70% at the M7 connections
scan shift                 pass on all 16 chains                                      pass on all 16 chains
four-state reset           pass at both levels (from the RTL)                         the same
test paths                 pass (scan ports; reset ports with one first stage and     pass
                           one gate each, 10 handshake port bits from flops)
revision check             pass, 10 items (both revisions compared)
SLVT share                 1.42% at most (synthesized, placed, routed)                1.38% at most
=========================  =========================================================  =====================================================

Hand-off views
--------------

``make handoff`` built the views of the partition and of both revisions from the T10 layouts (``build/handoff/``). The partition's and both tops' LEF and Liberty ports read back against their netlists and pass. The read-back of the tops' Liberty arcs against the timer on the delivered netlist and SPEF fails: 53 of 56 points differ at SS in the base (largest +59.7 ps, ``apb_paddr[0]`` setup), and 52 of 56 at SS and 36 of 56 at FF in the narrow (largest +85.7 ps); the model's input setup and hold figures lie about 50 ps above the timer's. On a rebuild of the T8 layout this check differed by up to 65 ps. The cause is not found; the check stays a listed miss, and ``make handoff`` stops there.
