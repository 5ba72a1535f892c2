T7 and T8: the top's first sign-off run and its fixes
=====================================================

T7 is the first run of the sign-off command on the routed base top of T6, with the logic, layout and timing groups (``--only logic,layout,timing``, 94 minutes, 14 GB) and, beside it, the decks group. T8 is the layout of both revisions rebuilt by make with the fixes that T7 called for, and the whole sign-off runs on it.

T7
--

Fifteen checks passed, among them clocks, crossings, routing, equivalence with the RTL, the grid and the power (the notch's DMA pins, which the router counts as shorts against the outside of the die, passed the routing check). The short excerpt is in ``t7_signoff_decode_cluster.txt``. LVS passed in the decks group, and its DRC was stopped once the layout had changed.

==========  =============================================================================  ===================================================================
Check       Miss                                                                            Cause
==========  =============================================================================  ===================================================================
ir          VDD 2.17% at u_decoder_1, VSS 2.39% at the south edge (limit 1.6%)             M8 and M9 at 10.8 um, VSS bumps 40 um from the filter links, and the drop analysis's single feed node in each partition
electrical  4 lane repeater inputs at up to 358 ps of slew (limit 320), 77 ports with      BUFx6f driving 180 um of M7 across a south partition, and no port buffers in the flow
            a gate at the pin
slack       reset ports 0.48 to 3.5 ns over a 1 ns bound, scan inputs 0.44 ns over         the bound on the resets reached every register through a redundant term of the
            at SS, shift-mode crossings and removal                                          reset bypass gate, scan inputs carry hold buffers for shift, and the shift constraints kept func-mode bounds
exceptions  one case analysis without a reason                                              the shift constraints were edited while the run read them
==========  =============================================================================  ===================================================================

The drop files show how the analysis takes a hardened block: each partition's whole 78.5 mA enters at one node of each of its 32 M6 pin straps, in one column near the block's centre, and the 3 to 7 um of M6 from there to the nearest M7 strap alone reads 8 to 12 mV. The partition draws its current along the whole strap, and its own run fed its M6 pins as ideal sources, so that stretch belongs to neither budget. The feed-drop check reads the same files at the M7 connections beside the feed node: 1.14 to 1.34% on VDD and 1.47 to 1.76% on VSS on this layout.

Fixes (T8)
----------

- Constraints. The 1 ns bound on the resets ends at the synchronizers' clear pins, and at ``dma_tready`` and ``filter_valid`` from ``core_rst_n``, which must fall as the reset does; the flow's constraints hold that bound too. The other reset paths are bounded by half the core reset's shortest length and by one ``apb_clk`` period. The scan ports are timed by the shift clock in functional mode, which the test-path check proves on the netlist. Shift mode bounds its crossings by its own 10 ns period and takes the resets as asynchronous.
- A buffer at each port that meets a gate (118 ports).
- BUFx12f lane repeaters below the middle row.
- M8 and M9 straps at 5.4 um, and the bump rows 10 um further south. M7 at 5.4 um over the partitions was tried too and left 227 congested places after global routing, against 66, so it was dropped.

=================================  ================  ================  ==============  ==============
Layout                             SS setup (ps)     FF hold (ps)      Cells           Router check
=================================  ================  ================  ==============  ==============
T6 base, final                     +251.7            +9.7              83,773          0
T8 base, global route              +146.6            +11.7             73,666          59 places
T8 base, final                     +244.8            +9.2              73,666          0
T8 narrow, final                   +233.2            +11.5             81,008          0
=================================  ================  ================  ==============  ==============

The figures are the flow's own, on its extraction. On T8 the revision check passes its 10 items, the test-path check passes on both revisions, and the SLVT share is 0.92% (base) and 1.26% (narrow).

T8 sign-off
-----------

Both revisions had a whole run of the sign-off command on the T8 layout (commit 9ad887d), side by side at 7 cores each. Base took 130 minutes and 22 GB, narrow 92 minutes and 19 GB. Both end SIGNOFF FAIL. Power on the workload is 464 mW in both, and hold +3.9 ps (base) and +3.4 ps (narrow). The short excerpts are in ``t8_signoff_decode_cluster-base.txt`` and ``t8_signoff_decode_cluster-narrow.txt``, and the figures are in ``signoff.csv``.

DRC, LVS, routing, clocks, crossings, equivalence, placement, grid, power, mutants, coverage and levels passed in both revisions. These checks failed:

==========  ==================================================================  =======================================================
Check       Base                                                                Narrow
==========  ==================================================================  =======================================================
ir          VDD 1.67% at u_decoder_3's feed node, VSS passes                    VDD 1.67% at u_decoder_3's feed node, VSS 1.99% at the south edge
slack       core_rst_n to filter_valid[2] -0.61 ns at SS; dma_tdata to the      core_rst_n to filter_valid[2] -0.53 ns at SS
            dispatcher's DMA entries -15 ps on 222 endpoints
electrical  64 ports meet a gate                                                69 ports meet a gate
sdc         set_max_delay of 10 ns against the limit of 1 ns, in both modes     the same
gatesim     the synthesized netlist fails the apb test from every start          the same
==========  ==================================================================  =======================================================

The causes, as far as they are known:

- ir. The stand-in feed-drop check reads VDD at most 0.76% at the top's M7 connections beside the partitions' feed nodes in both revisions, so the VDD figure is the analysis's single feed node. On base the check passes on both rails (worst top cells 1.37% on VDD and 1.55% on VSS). In narrow VSS is over (1.99%) on the bottom row of the south strip near its east end, where the filter links' hold buffers crowd the edge 30 um below the first VSS bump row.
- slack. With ``test_mode`` at 0 the timer reaches ``filter_valid`` from ``core_rst_n`` only through the redundant term of the reset bypass gate, which the flow did not see as a path of its own. The DMA inputs' misses lie behind the hold buffers of those inputs.
- electrical. The timing repairs removed buffers that the flow put at the ports.
- sdc. The bounds of 4 and 10 ns on the resets and of 10 ns on the shift-mode crossings are over the specification's 1 ns. The exceptions, constrained and clocks checks passed with them.
- gatesim. The routed netlist passes the apb test and is proved equal to the synthesized one, but the synthesized netlist reads ``pslverr`` 0 on unmapped addresses. The cause is not found.

A trial replaced each reset bypass gate by the same function without its redundant term, put every bound back at 1 ns, and kept the port buffers from the repairs. An early run on its placed base layout passed sdc, constrained and exceptions, but its global route left 94 congested places against the limit of 80, so it was not kept, and its files were not committed. T9 takes the resets further instead, by synchronizing their assertion (record ``t9_closure.rst``).

Own checks on T8
----------------

=========================  =========================================================  =====================================================
Check                      Base                                                       Narrow
=========================  =========================================================  =====================================================
flat timing, func SS       setup -610.6 ps (core reset to filter_valid)               setup -526.1 ps (the same path)
flat timing, func FF       setup -189.6 ps, hold -9.53 ps at the ports                setup -136.1 ps, hold -2.74 ps at the ports
flat timing, shift         setup +1428.0 ps at SS, hold -9.53 ps at FF                setup +1474.3 ps at SS, hold -2.74 ps at FF
flat timing, partitions    setup +435.4 ps at FF, hold +5.9 ps at FF                  the same
clock balance              pass, skew 45 to 47 ps, farthest register 26 ps off        pass, skew 37 to 57 ps, farthest register 34 ps off
                           the mean (bar 50 ps)                                         the mean (bar 50 ps)
feed drop                  pass: VDD 0.76%, VSS 0.66% at the partitions, top cells    fail: VSS top cell 1.99% at the south edge
                           1.37% and 1.55%
scan shift                 pass on all 16 chains                                      pass on all 16 chains
test paths                 pass                                                       pass
revision check             pass, 10 items (both revisions compared)
SLVT share                 1.01%                                                      1.26%
=========================  =========================================================  =====================================================

Flat timing finds hold misses at the ports that the sign-off run of the top alone does not see (it reads +3.9 and +3.4 ps). Their paths have not been read yet, and they are the next work with the DMA inputs' setup.

