Run record
==========

Each row is one run of a level's flow, with the figure that it reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with estimated parasitics until routing, against the 1.0 ns core_clk with 30 ps of setup uncertainty and 5% derates. Hold is at the same corner before the clock tree. A short record of each run that decided something follows the table under its identifier.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - P1
     - page_decoder
     - before d70b044
     - placement
     - 23,412
     - 105.2 x 172.3 die
     - met
     - 0
     - -5
     - not run
     - not run
   * - P2
     - page_decoder
     - before 530ac3a
     - placement
     - 40,772
     - 144.7 x 172.3 die
     - -80, then +64.5
     - not recorded
     - -6.7
     - not run
     - not run
   * - P3
     - page_decoder
     - before 530ac3a
     - placement
     - 45,715
     - 151.4 x 172.3 die
     - +46.9
     - 0
     - -6.7
     - not run
     - not run
   * - P4
     - page_decoder
     - c3738aa
     - placement
     - 45,588
     - 149.9 x 172.5 die, 7,364 cells
     - +47.6
     - 0
     - -6.6
     - not run
     - not run
   * - P5
     - page_decoder
     - 2bbb5eb
     - sign-off, FAIL on ir
     - 53,850 placed
     - 9,022 cells on 149.7 x 172.5 die
     - +39.2
     - 0
     - +6.7 (FF)
     - 0
     - 0
   * - P6
     - page_decoder
     - ffa0ef9
     - sign-off, PASS
     - 53,762 placed
     - 9,018 cells on 149.7 x 172.5 die
     - +21.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
   * - P8
     - page_decoder
     - 0d80733
     - sign-off, PASS (the layout of P7, with the hazards bench run)
     - 53,762 placed
     - 9,018 cells on 149.7 x 172.5 die
     - +21.9
     - 0
     - +2.5 (FF)
     - 0
     - 0 (sign-off DRC passes)
   * - T1
     - decode_cluster base
     - b4bf614
     - placement
     - 43,996 synthesized, 59,209 placed
     - 390 x 578 die (partition of 105.2 um)
     - -369
     - -23,100
     - +17
     - 1,139,464 (trial global route)
     - not run
   * - T1n
     - decode_cluster narrow
     - b4bf614
     - placement
     - 59,325 placed
     - 366.6 x 578 die
     - -533
     - not recorded
     - +15
     - not run
     - not run
   * - T2
     - decode_cluster base / narrow
     - 84e9e9f
     - placement
     - 44,460 synthesized, 68,677 / 79,556 placed
     - 516.2 x 579.7 / 485.3 x 579.7 die
     - -51.3 / -212
     - -338 / -6,573
     - -6.4
     - not run
     - not run
   * - T3
     - decode_cluster base / narrow
     - 4f7ef57
     - placement
     - 44,460 synthesized
     - 516.2 x 579.7 / 485.3 x 579.7 die
     - -170 / -87.3
     - -4,902 / -746
     - -6.3
     - not run
     - not run
   * - T4
     - decode_cluster base / narrow
     - 59b133f
     - placement
     - 44,460 synthesized
     - 516.2 x 579.7 / 485.3 x 579.7 die, 73% / 78%
     - +80.3 / +60.8
     - 0 / 0
     - -6.4
     - 14% of the die (trial global route)
     - not run
   * - T5
     - decode_cluster base
     - bced245 to 5003cf4
     - trial global route
     - 53,400 placed
     - 516.2 x 579.7 die
     - +83.6
     - 0
     - -6.4
     - 7,110 tracks, 1.9% of the die (from 744,899)
     - not run
   * - T6
     - decode_cluster base
     - 5003cf4
     - GDS
     - 83,773 routed
     - 516.2 x 579.7 die, 74%
     - +251.7
     - 0
     - +9.7 (FF)
     - 63 places before detailed routing
     - 0 (router check)
   * - T7
     - decode_cluster base
     - acce3e8
     - sign-off (logic, layout, timing) on the T6 layout
     - 83,773 routed
     - 516.2 x 579.7 die, 74%
     - -3,525 (reset to apb_pready)
     - not recorded
     - not recorded
     - not run
     - not run (routing check passes)
   * - T8
     - decode_cluster base
     - 9ad887d
     - GDS and whole sign-off run
     - 73,666 routed
     - 516.2 x 579.7 die, 74%
     - -607 (core_rst_n to filter_valid); +244.8 in the flow
     - -4,884 output, -1,125 register
     - +9.2 (FF, flow)
     - 59 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T8
     - decode_cluster narrow
     - 9ad887d
     - GDS and whole sign-off run
     - 81,008 routed
     - 485.3 x 579.7 die, 79%
     - -531 (core_rst_n to filter_valid); +233.2 in the flow
     - -4,539 output
     - +3.4 (sign-off)
     - 53 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T9a
     - decode_cluster base
     - 2e86790 (first round of the reset RTL)
     - GDS
     - 80,197 routed
     - 516.2 x 579.7 die, 74%
     - +282.4 in the flow
     - not recorded
     - +15.5 (FF, flow)
     - 103 places before detailed routing
     - 0 (router)
   * - T9
     - decode_cluster base
     - 3fab682
     - GDS and whole sign-off run
     - 75,658 routed
     - 516.2 x 579.7 die, 74%
     - -25 (lane_keep to value_count); +256.4 in the flow
     - -542 register
     - -73 (shift, core_rst_n into its synchronizer); met in func
     - 130 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T9
     - decode_cluster narrow
     - eb6523a
     - GDS and whole sign-off run (its last groups in a second run after the first ran out of memory)
     - 78,573 routed
     - 485.3 x 579.7 die, 78%
     - met; +170.4 in the flow
     - 0
     - -22 (shift, core_rst_n into its synchronizer); met in func
     - 67 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T10a
     - decode_cluster base
     - before 64bc79f
     - global route (stopped by its floor)
     - 85,287 at the global route
     - 516.2 x 579.7 die, 74%
     - -112.4 in the flow (error counters' carry chains, logic kept in every repair); the T9 flow figures above read only the path delay group, and T9's true flow figure was -39.5
     - not recorded
     - +21.6 (SS, flow)
     - 45 places
     - not run
   * - T10b
     - decode_cluster narrow
     - before bb15e3e
     - global route (overflow)
     - from the base's netlist after placement
     - 485.3 x 579.7 die, 78%
     - not timed
     - not recorded
     - not timed
     - 270,190 tracks over at the first routes (174,369 with the base's buffers kept out of the regions)
     - not run
   * - T10
     - decode_cluster base
     - bb15e3e (5c8f0ea leaves it unchanged)
     - GDS and whole sign-off run
     - 85,030 routed
     - 516.2 x 579.7 die, 74%
     - +23.2 at sign-off; +6.0 in the flow
     - 0
     - +6.8 (FF, func); +27.3 (SS, shift)
     - 43 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T10
     - decode_cluster narrow
     - 5c8f0ea
     - GDS, ECO and whole sign-off run
     - 80,976 routed
     - 485.3 x 579.7 die, 79%
     - +21.9 at sign-off; +11.9 in the flow after the ECO (-16.6 before it)
     - 0
     - +9.4 (FF, both modes)
     - 113 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T10 trial
     - decode_cluster base and narrow
     - 5c8f0ea with the bottom row taken out
     - GDS (separate build folder), drop checks of the base
     - not recorded
     - as T10
     - base +11.7 and narrow -21.3 in the flow after the ECO (reset pin into the register file's synchronizer)
     - not recorded
     - +9.6 and +9.2 (FF, flow)
     - 69 and 116 places
     - 0 (router)
   * - T11
     - decode_cluster base
     - ac98d16
     - GDS and whole sign-off run (t11_closure.rst)
     - 80,443 routed
     - 516.2 x 579.7 die, 74%
     - -20.8 at sign-off (core_rst_n into its synchronizer); +6.8 in the flow
     - -20.8
     - +9.5 (sign-off); +10.1 (FF, flow)
     - 100 places before detailed routing
     - 0 (sign-off DRC passes)
   * - T11
     - decode_cluster narrow
     - ac98d16
     - GDS, ECO and the frozen check
     - not recorded
     - 485.3 x 579.7 die, 79%
     - +25.4 in the flow after the ECO, without the reset bound (-187 there)
     - not recorded
     - +9.4 (FF, flow)
     - 186 places before detailed routing
     - 0 (router)
   * - T12
     - decode_cluster base and narrow
     - 52c4571 (t11_closure.rst, T12; t13_closure.rst)
     - base GDS and whole sign-off run, SIGNOFF PASS; narrow stopped in detailed routing
     - 81,664 routed (base)
     - as T11
     - base +5.3 at sign-off; +6.8 in the flow
     - 0 (base)
     - base +9.2 (sign-off); +10.2 (FF, flow)
     - base 100, narrow 157 places
     - base 0 (sign-off DRC passes); narrow 61 violations at the crossing's east edge
   * - T13
     - decode_cluster narrow
     - dc8a87a (t13_closure.rst)
     - GDS, own checks, hand-off views; release run (fails on the record check alone), then whole run with --record, SIGNOFF PASS
     - 77,049 routed
     - 485.3 x 579.7 die, 78%
     - +17.1 at sign-off; +19.9 in the flow
     - 0
     - +5.4 (sign-off); +5.3 (FF, flow)
     - 34 places, 47 after repair
     - 0 (sign-off DRC passes)
   * - R2
     - page_decoder, decode_cluster base and narrow
     - 207c3a1 (release_1.0.rst)
     - ``make signoff`` in a clean checkout: every level rebuilt byte for byte (P8, T12, T13), release runs SIGNOFF PASS at all three, own checks pass, hand-off built (arc read-back fails)
     - 53,762; 81,664; 77,049
     - as P8, T12 and T13
     - +21.9; +5.3; +17.1 at sign-off
     - 0
     - +2.5; +9.2; +5.4 (sign-off, FF)
     - as P8, T12 and T13
     - 0 (sign-off DRC passes)
   * - R3
     - page_decoder, decode_cluster base and narrow
     - 27091e4 (release_1.0.1.rst)
     - ``make signoff`` in a clean clone beside the locked limits: every layout rebuilt byte for byte, partition and base release runs SIGNOFF PASS with the lock compared, hand-off read-back passing; stopped in the narrow's release run when the machine was shut down
     - as R2
     - as P8, T12 and T13
     - +21.9; +5.3 at sign-off (narrow not reached)
     - 0
     - +2.5; +9.2 (sign-off, FF)
     - as P8, T12 and T13
     - 0 (sign-off DRC passes)
   * - R4
     - page_decoder, decode_cluster base and narrow
     - de9dac3 (release_1.0.1.rst)
     - ``make signoff`` in a clean clone beside the locked limits: every level rebuilt byte for byte (P8, T12, T13), release runs SIGNOFF PASS at all three with the lock compared, own checks pass, hand-off built and read back with the bounded models and the stand-alone constraints passing; every phase passed
     - 53,762; 81,664; 77,049
     - as P8, T12 and T13
     - +21.9; +5.3; +17.1 at sign-off
     - 0
     - +2.5; +9.2; +5.4 (sign-off, FF)
     - as P8, T12 and T13
     - 0 (sign-off DRC passes)
   * - T14
     - decode_cluster base
     - 3a8b6b1 (t14_rebuild.rst)
     - GDS from the RTL of b41c089; whole run with --record at 8550174, SIGNOFF PASS; bench groups with the new runs at 8a4d605, gate-level item of ``scan_entry`` open; own checks, flat timing and hand-off views pass
     - 83,424 routed
     - 516.2 x 579.7 die with the notch, 74%
     - +20.5 at sign-off; +6.3 in the flow
     - 0
     - +10.7 (sign-off, FF)
     - not read
     - 0 (sign-off DRC passes)
   * - T15
     - decode_cluster narrow
     - 3a8b6b1 (t14_rebuild.rst)
     - GDS on T14's netlist; whole run with --record at 8a4d605 with the new bench runs, SIGNOFF OPEN on the gate-level item of ``scan_entry`` alone; own checks, flat timing and hand-off views pass
     - 79,378 routed
     - 485.3 x 579.7 die, 79%
     - +30.5 at sign-off; +20.1 in the flow
     - 0
     - +1.0 (sign-off, FF); +0.4 (FF, flow)
     - not read
     - 0 (sign-off DRC passes)
   * - S1
     - page_decoder, decode_cluster base and narrow
     - ecc478c, abd753d and 7a788ec (s1_scan_hold.rst)
     - the partition's assertions hold off in scan shift, with no layout change; whole runs with --record on P8, T14 and T15, SIGNOFF PASS at all three; own checks, flat timing and hand-off views pass
     - 53,762; 83,424; 79,378
     - as P8, T14 and T15
     - +21.9; +20.5; +30.5 at sign-off
     - 0
     - +2.5; +10.7; +1.0 (sign-off, FF)
     - as P8, T14 and T15
     - 0 (sign-off DRC passes)

Analyses on these layouts are recorded in ``f1_partition_feed.rst`` (the partition's drop fed only at the top's M7 connections, run F1), ``h1_handoff_arcs.rst`` (the arc differences of the top's timing models, run H1), ``h2_bounded_models.rst`` (the top's timing models bounded by OpenSTA and read back at every arc, run H2), ``t14_rebuild.rst`` (the top rebuilt with the repaired error crossing, T14 and T15) and ``s1_scan_hold.rst`` (every level signed off again after the partition's assertions hold off in scan shift, S1). The hand-off of R4 repeats H2's bound and read-back with the checks as reviewed (``release_1.0.1.rst``).
