Release 1.0.1
=============

Release 1.0.1 is commit de9dac3. It corrects the hand-off views and closes gaps of the benches, and it changes no RTL, no signed-off constraint and no layout. One ``make signoff`` in a clean clone of that commit (run R4) rebuilt every level from its committed files and ran the sign-off command on each with ``--release``, which also compares every figure with the one that ``runs/signoff.csv`` records for the same layout. The clone stood beside the locked limits, so the lock check compared them. All three levels end SIGNOFF PASS with the lock check passing, every layout came out byte for byte as recorded, the own checks pass, and the hand-off views of every level were built and read back, with the arc read-back and the constraint read-back passing. Every phase passed, and the target's last line, ``signoff: every phase passed``, is printed only when none failed.

What changed after release 1.0
------------------------------

==========================================  ===================================================================================
Change                                      Result
==========================================  ===================================================================================
timing models of the top                    bounded by OpenSTA at every setup, hold and clock-to-output entry (run H2)
arc read-back                               every arc at SS, TT and FF, at the four corners of each table, every port against
                                            each clock, and a path without an arc fails
delivered constraints                       written back by the timer behind the clock tree, with no helper to source
constraint read-back                        in the plain timer, every endpoint's worst slack against the signed-off
                                            constraints on the same views
partition bench                             ``hazards`` sends a ``seek`` case, so the bit aligner seeks with the sign-off seeds
top bench                                   ``apb`` faults the decoders with ``cluster_short``, 23 to 28 s for the twelve runs
top power grid                              the strap phase is a mean on the pitch's circle (review finding L6)
==========================================  ===================================================================================

The power grid's change leaves both revisions' power stage byte for byte as before, and R4 shows every layout rebuilt as recorded.

Run R4
------

The checkout was a fresh clone of de9dac3 with an empty ``build/`` folder of its own, on a machine with 15 cores and 47 GB. Make ran the phases below, one top sign-off run at a time, with the light checks beside it.

====================================  =============  ===========  ===================================================
Phase                                 Started (UTC)  Ended (UTC)  Result
====================================  =============  ===========  ===================================================
partition layout and views            11:12:56       11:14:37     built
partition release run, top layouts    11:14:37       11:45:42     SIGNOFF PASS (29 checks), both tops built
base release run, checks, hand-off    11:45:42       13:39:10     SIGNOFF PASS (30 checks), checks pass, every view built and read back
narrow release run, base flat checks  13:39:10       15:17:46     SIGNOFF PASS (31 checks), base flat checks pass
narrow flat checks                    15:17:46       15:21:31     pass
====================================  =============  ===========  ===================================================

The whole target took 4 hours 9 minutes. The lock check compared the locked limits in each release run (2, 2 and 1 items). The launcher kept make's output but not its exit status; the log holds no error other than the floorplan check's bad-input test, whose failure the rule expects and ignores, and it ends with the target's success line.

Every layout came out byte for byte as the one that the recorded figures belong to: the partition DEF and GDS as P8 (DEF md5 24448ebd, GDS a2e901a5), the base DEF as T12 (bb9ed2de) and the narrow DEF as T13 (e363fc15).

Run R3
------

Run R3 was the same target in a clean clone of commit 27091e4, before the review of the hand-off checks (commits 5caf5c4 and de9dac3). Its first three phases passed: the partition's release run (SIGNOFF PASS, 29 checks, lock 2 of 2), both tops' layouts byte for byte as recorded, the base's release run (SIGNOFF PASS, 30 checks, lock 2 of 2, record 22 of 22, every figure as in R2), the own checks and the hand-off, whose arc read-back passed at SS, TT and FF in both revisions and whose constraint read-back passed at every level and in both modes. The machine was shut down in its fourth phase, during the narrow revision's release run, so R3 did not finish and no exit status was recorded. Its lines are in ``r3_release_page_decoder.txt`` and ``r3_release_decode_cluster-base.txt``. R4 replaces it.

Figures
-------

==================================  ====================  ====================  ====================
Figure (run R4)                     page_decoder          top, base             top, narrow
==================================  ====================  ====================  ====================
setup slack at SS                   +21.9 ps              +5.3 ps               +17.1 ps
hold slack at FF                    +2.5 ps               +9.2 ps               +5.4 ps
flat hold at FF, across levels      not applicable        +5.90 ps              +5.30 ps
worst slew (limit 320 ps)           209 ps                289 ps                310 ps
power on the workload               55.0 mW               464.3 mW              463.2 mW
placed or routed cells              53,762                81,664                77,049
static drop, VDD                    0.39%                 1.09%                 1.17%
static drop, VSS                    0.40%                 0.96%                 0.96%
die area                            25,835 um2            299,259 um2           281,322 um2
synthesized cells                   45,020                44,624                as base
verdict                             SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
==================================  ====================  ====================  ====================

Every figure equals R2's and the one that ``runs/signoff.csv`` records for the same layout, which the record check of each release run compared (21, 22 and 22 items). The lines of each run are in ``r4_release_page_decoder.txt``, ``r4_release_decode_cluster-base.txt`` and ``r4_release_decode_cluster-narrow.txt``.

Own checks in R4
----------------

=================================  ======================================================================
Check                              Result
=================================  ======================================================================
SLVT share                         pass: partition 6.08%, top 5.57% at most (limit 28%)
four-state reset                   pass at both levels
scan shift                         pass: 4 partition chains, 16 top chains in each revision
revision check                     pass: 10 items
test paths                         pass at both levels and in both revisions
top floorplan check                pass in both revisions, and its bad-input test fails as it must
flat timing and clock balance      pass: base hold +5.90 ps at FF; narrow hold +5.30 ps at FF
feed drop                          pass: base VDD 0.79% and VSS 0.67% at the partitions; narrow the same
=================================  ======================================================================

Every line equals R2's (``r4_own_checks.txt``).

Hand-off
--------

``make handoff`` ran in the third phase, beside the base revision's release run, and ended with ``handoff: every view built and read back``. Each level holds 12 files, with a manifest that names commit de9dac3 and the run ``make signoff``. Its lines are in ``r4_handoff.txt``.

- Ports: every LEF and Liberty view matches its netlist's ports (19 at the partition, 28 at each top).
- Bound: OpenSTA on the delivered netlist and SPEF moved every entry of the tops' models that lay on the unsafe side of the timer. The base's figures equal run H2's.

  =============  ======================  ==========================================================================
  Model          Entries moved           Largest move (setup; hold; late; early) and time
  =============  ======================  ==========================================================================
  base, SS       100,253 of 395,682      +9,253.18 ps ``apb_rst_n``; +0.67 ps; +11.84 ps; -1.05 ps; 604 s
  base, TT       151,919 of 367,800      +9,190.86 ps ``apb_rst_n``; +0.52 ps; +12.37 ps; -0.92 ps; 615 s
  base, FF       163,313 of 363,627      +9,154.22 ps ``apb_rst_n``; +0.27 ps; +12.58 ps; -0.56 ps; 594 s
  narrow, SS     147,053 of 394,384      +9,388.84 ps ``apb_rst_n``; +10.52 ps ``dma_tvalid``; +17.69 ps; -1.74 ps; 498 s
  narrow, TT     188,739 of 381,388      +9,292.56 ps ``apb_rst_n``; +8.56 ps ``dma_tvalid``; +18.67 ps; -1.37 ps; 528 s
  narrow, FF     167,453 of 371,401      +9,235.52 ps ``apb_rst_n``; +6.74 ps ``dma_tvalid``; +19.18 ps; -0.90 ps; 570 s
  =============  ======================  ==========================================================================

- Arcs: the bounded models pass the read-back at SS, TT and FF in both revisions, 44,440 points of 11,110 tables at each corner, with every port timed against each clock and no path without an arc. ``handoff_arcs`` is closed.
- Constraints: the delivered ``func`` and ``shift`` constraints of each level, written by the timer behind the clock tree, read back in a session without the sign-off command's helper, and every endpoint's worst slack at SS and FF lies within 0.05 ps of the signed-off constraints' in the same timer: 1,644 and 576 endpoints at the partition, 14,474 and 1,950 at each top, none differing. The check's test with a raised output delay failed on output setup alone, as it must. The tops' read-back ran before the release runs had ended, so it shows no sign-off figure beside its own, as its lines say; the check itself compares the two sets of constraints and does not use them.

After the release
-----------------

Commit 46deec5 changes how CI runs its checks and nothing that they check: after the model's self-test, the bench and mutant checks of both levels run beside the partition's flow and the checks that read it, which keep their order. ``.ci/run`` in a clean clone with an empty home folder took 22.6 minutes with every step in series (commit de9dac3, with the last minutes of R4 beside it) and 855 s with the new order (commit 46deec5, exit 0), with the same results: bench, coverage and mutants of both levels passing, the same survivors, and every own check's test passing.

Not run or not checked
----------------------

- The sign-off command's DRC ran on the windows that it draws, as in every run.
- The partition's drop with the supply fed only at the top's M7 connections is 0.65% on VDD and 0.67% on VSS, over its 0.4% share (run F1), which the sign-off command does not see. It stays open, with the narrow revision's lane repeater slew of 310 ps against 320 ps, N1 and L4 (``signoff/pending``).
- The bounded models are compared with OpenSTA at their table entries alone. The clock pins' pulse-width and period limits, the latency tables and the output slew tables are neither compared nor bounded (run H2).
- The scan-shift mode's port budgets differ between the plain timer and the sign-off command by up to 77 ps (a partition output's setup at SS, and ``scan_out[2]`` has no path in OpenSTA). The constraint read-back compares the delivered constraints with the signed-off ones in the same timer, so it does not see this gap, whose cause was not traced.
- The partition's hand-off views are read back at their ports alone; their arcs are not compared with a timer. The top's release runs time the partition by these views (each corner written in a session of its own), and the flat timing check times it from its netlist and SPEF inside the top (hold +5.90 ps and +5.30 ps at FF).
- No top run sets bit 9 of a PAGES register or bit 7 of an ERRORS register on decoders 1 to 7.
- The review's mutants of the hand-off checks were not rerun after 5caf5c4.
- Mutant survivors: four in the partition's check and four in the top's have no test that catches them, each with its reason in the testbench notes. The borrow of the bit aligner's skip count is not reached.
