T9: synchronous resets, kept port buffers, flat hold and the narrow revision as a late change
============================================================================================

T9 is the top of both revisions rebuilt by make after the misses of T8 (record ``t7_top_signoff.rst``), with the partition of P7 unchanged. The base layout is commit 3fab682, the narrow one commit eb6523a, and both had a whole run of the sign-off command side by side. P8 is a whole run of the partition on the P7 layout after its bench gained the ``hazards`` run.

Resets
------

T8 failed slack (``core_rst_n`` to ``filter_valid[2]``, -0.61 ns at SS) and sdc (bounds of 4 and 10 ns against the 1 ns limit), and the second reading of the plan showed that ``dma_tready`` and ``filter_valid`` could change between clock edges. All three came from the reset pin reaching the handshake ports through the synchronizer's clear and a gate after their flops. Each reset is now synchronized for its assertion as well as its release, the ports come straight from flops cleared one edge ahead of the logic behind them, and no reset pin reaches anything but its synchronizer's first stage (RTL freeze record; design review H1 to H9). Every ``set_max_delay`` is now 1 ns or less in both modes. In scan shift the reset pins are test inputs of their own clocks.

A first flow SDC kept ``test_mode`` free and bounded the reset pins by 1 ns through the bypass into every reset pipeline's first stage. The trial layout T9a then read -234 ps at SS on the global routes, because the port's reference arrival (about 700 ps of clock latency at SS) counts into a bound that ignores clock latency, and its repairs left 207 congested places. The flow now bounds the bypass by the shift period, as the test controls, and keeps the 1 ns bound into the synchronizers.

Port buffers
------------

Every port buffer is now ``dont_touch``, and placement, both timing repairs and the antenna stage stop if a port meets logic without a buffer. That stage check fails on the T8 narrow database, as it should (70 ports, among them ``dma_tkeep[*]`` meeting OR4 and OR5 gates). Seven scan outputs shared their net with gates after the first fix, so an output port now gets a buffer of its own and keeps its name on the net at the pin.

Flat hold at the filter outputs
-------------------------------

Flat timing on the T8 layout (FF, functional mode) failed hold by -6.99 ps at ``filter_data`` outputs from the filter links' output flops. The output delay's reference register lies inside a partition: flat timing counts the partitions' registers in the mean clock arrival, and at FF they are clocked up to 70 ps after the output flops (440.7 against 368.9 ps, late against early). The top alone reads +3.9 ps because the sign-off command leaves macros out of the mean. A flow-only output margin of 12 ps was tried first and left 150 congested places in the south strip from the hold buffers it asked for, so it was dropped. A BUFx2 ahead of each link's output gate clocks those flops one buffer later instead. On T9a flat timing at FF then passed, hold +3.42 ps (+15.47 ps at the ports), but on the flow's own extraction, which annotates no wire on the clock nets. With the sign-off command's parasitics of both levels the T9 base still reads -9.16 ps at the ports at FF: the output flop's clock arrives at 364 ps (early) and the reference register's, inside ``u_decoder_1``, at 434 ps (late), with 11 ps of common-path credit. The same shift of the mean costs the ``filter_ready`` inputs 31.6 ps of setup at SS in flat timing. One buffer (10 ps at FF) is too little, and the offset is mostly the 5% derates on about 430 ps of latency. The cure is a tree whose partition registers and port registers arrive together at every corner, which this run does not yet have.

DMA inputs
----------

Each DMA data input carries a chain of hold buffers, 17 on ``dma_tdata[61]`` (about 510 ps at SS), which is what T8's 15 ps setup miss lay behind. The dispatcher's entry flops are the last of the tree: the tree builder put each entry's clock gate at the end of a chain of single-fanout buffers, 72 ps after the input's reference register at SS. With a minimum input delay of 0 against the reference register and no common-path credit between the reference and the capture clock, the hold check asks for that difference plus 10% of the latency for the derates. Taking the entries' gates from three buffers earlier was weighed and not done, because the paths from the entries hold only +1.3 ps at FF.

Narrow revision
---------------

The narrow revision now starts from the base's netlist after scan stitching, keeps its chains and lane repeaters, and has its own configuration with a frozen table against the base's final layout. Its first whole run found 2,247 registers whose logic differed from the base's, behind clock gates whose enable logic the narrow's setup repair had rebuilt. The narrow's repairs now only size and buffer cells. The second run still finds 2,455 such registers, because it is the base's repairs that rebuild the enable logic after the netlist that the narrow starts from. The base's repairs must keep the logic too, or the narrow must start from the base's final netlist. That was not done in time for these runs.

Partition drop
--------------

To leave the partition's own drop more margin and to feed its M6 straps better from the top, wider M6 straps were tried in the partition. At 0.576 um the partition's global route left one congested place (the flow allows none). At 0.416 um it routed, but the sign-off command read VDD 0.423% and VSS 0.413% (limit 0.4%, worst at dictionary bank 2), against 0.399% with the 0.288 um straps, so the straps stay as in P7.

Layouts
-------

=================================  ================  ================  ==============  ==========================
Layout                             SS setup (ps)     FF hold (ps)      Cells           Global route
=================================  ================  ================  ==============  ==========================
T8 base, final                     +244.8            +9.2              73,666          59 places
T9a base (first RTL round), final  +282.4            +15.5             80,197          103 places, router clean
T9 base, final                     +256.4            +12.7             75,658          130 places, router clean
T9 narrow, final                   +170.4            +11.3             78,573          67 places
=================================  ================  ================  ==============  ==========================

The figures are the flow's own, on its extraction, which leaves the clock wires out. Detailed routing may now start from 150 congested places, because the router cleared 103 and 130 of them without a violation; about 60 lie at the dispatcher's corner and 50 to 70 in the south strip after the hold repair on the global routes.

T9 sign-off
-----------

Both revisions had a whole run of the sign-off command side by side (base at 7 cores, 105 minutes; narrow at 6 cores). The short excerpts are in ``t9_signoff_decode_cluster-base.txt`` and ``t9_signoff_decode_cluster-narrow.txt``, and the figures in ``signoff.csv``. P8, the partition's whole run on the P7 layout with the ``hazards`` bench run, gives SIGNOFF PASS (``p8_signoff_page_decoder.txt``).

The narrow revision's first run ran out of memory in its drop analysis while the base's DRC ran beside it, so its power, drop and routing checks were run again on their own (``--only power,ir,routing,levels,goals``) and its DRC in a run of its own.

=================  ==================================================================  ==================================================================
Check              Base                                                                Narrow
=================  ==================================================================  ==================================================================
verdict            SIGNOFF FAIL, 23 checks passed                                      SIGNOFF FAIL (the groups of both runs together); goals not judged, because the second run measures no die area
passes             DRC, LVS, routing, placement, grid, macros, clocks, crossings,      DRC, LVS, routing, placement, grid, macros, clocks, crossings,
                   equivalence, power (462.9 mW), mutants (26 of 30), coverage,        equivalence, power, mutants, coverage, bench, rtl, exceptions
                   bench, rtl, exceptions, levels, goals (die area 299,259 um2)
slack              setup -25 ps at SS on 46 endpoints (``u_decoder_7/lane_keep[0]``   setup met; hold in scan shift -22 ps at SS, the same path
                   to ``gen_link[7].u_filter_link.value_count[0]``); hold in scan
                   shift -73 ps at SS from ``core_rst_n`` into its synchronizer
electrical         ``core_rst_n`` meets an inverter without a buffer                   ``lane_repeater1563/A`` at 350 ps of slew (limit 320 ps)
sdc, constrained   ``core_rst_n`` has no port budget and its hold is cut               the same
ir                 VDD 1.67% at ``u_decoder_3``'s feed node (``tool:`` row); VSS       VDD 1.67% at the same node; VSS 1.73% at the south edge
                   passes
gatesim            ``reset_edges`` from one random start, on both netlists             the same
frozen             not applicable                                                      2,455 registers whose gate-enable logic differs from the base's
drc                passes                                                              passes (a run of its own, 54 minutes)
=================  ==================================================================  ==================================================================

Every ``set_max_delay`` is now 1 ns at most (``max_delays_ns`` 1, against 15 in T8), and the T8 misses of the reset path, the DMA inputs, the SDC limits and the gate-level APB test are gone. The lane-count miss is new: 11 hold buffers, about 300 ps at SS, sit on that path from the two hold repairs of the flow.

The scan-shift hold miss and the reset pin's budget come from the constraints of this run: the functional bound ended at the synchronizer's D pin, and the flow had dropped the hold that scan shift times. The constraints after T9 bound the whole pin and keep that hold in the flow, and an early run on the synthesized netlist then passes sdc and constrained. The gate-level miss is a bench fault: with random DMA gaps the bench left no beat on offer for the first take after one core reset (all six draws were gaps), which the RTL shows with the same seed. The bench now keeps a beat on offer for that edge, and the gate-level run passes from every start on the synthesized netlist.

The VDD row stays a limit of the command. Its own result files show each partition's 78.5 mA entering at one node of each of its 32 M6 pin straps: at ``u_decoder_3`` the solver reads 11.70 mV (1.67%) at the feed node, 10.23 mV of it is the I*R of the largest strap from there to the nearest M7 connection, and the M7 connection beside it reads 4.92 mV (0.70%). The feed-drop check, which reads the same files, passes on VDD in both revisions (0.76% at the partitions' M7 connections, 1.05% and 1.09% at the worst top cells). In the narrow revision VSS still fails at the south edge, at a clock root buffer of a filter link, but reads 1.73% against 1.99% in T8: the narrow layout now has 23,942 hold buffers against 26,573, and 270 of them in the three bottom rows against 915.

Own checks on T9
----------------

=========================  =========================================================  =====================================================
Check                      Base                                                       Narrow
=========================  =========================================================  =====================================================
flat timing, func          SS setup -31.6 ps (``filter_ready`` inputs), FF hold       pass: SS +20.6 ps setup, FF +5.9 ps hold
                           -9.16 ps (``filter_data`` outputs)
flat timing, shift         hold -72.2 ps at SS (``core_rst_n``, as in sign-off)       hold -29.3 ps at SS (the same path)
clock balance              pass: skew 44 to 63 ps, farthest register 39 ps off        pass: skew 30 to 44 ps, farthest register 25 ps off
                           the mean (bar 50 ps)                                         the mean (bar 50 ps)
feed drop                  pass: VDD 0.76%, top cells 1.05% and 1.51% (VSS)           fail: VSS top cell 1.73% at the south edge
scan shift                 pass on all 16 chains                                      pass on all 16 chains
four-state reset           pass at both levels                                        the same
test paths                 pass (scan ports, and reset ports with the handshake       pass
                           ports from flops)
revision check             pass, 10 items (both revisions compared)
SLVT share                 1.15%                                                      1.15%
=========================  =========================================================  =====================================================

Not run on T9: the hand-off views of the top, because the flow changed after T9 and the hand-off builds only from layouts current with the committed flow; the gate-level group again after the bench fix, except on the synthesized base netlist.

Next
----

A layout from the current flow and constraints takes the reset pin's buffer, its padded hold into the synchronizer and its whole-pin bound. The lane-count miss wants a hold repair that does not over-pad (one repair on the global routes, or an ECO that takes spare hold buffers out on the routed database). Flat timing and the narrow VSS edge want a clock tree that brings the partitions' registers and the port registers together, and fewer buffers on the south edge's bottom row. The narrow frozen check wants the base's repairs to keep the logic as the narrow's now do.
