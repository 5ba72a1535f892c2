S1: the partition's checks hold off in scan shift, and every level signed off again
===================================================================================

S1 is the sign-off of the partition (P8 layout) and of both revisions of the top (T14 and T15) after the partition's assertions were made to hold off in scan shift. No layout changed. The partition's and the base's runs were made on the machine and build folder of T14 and T15 (``t14_rebuild.rst``). That machine was shut down during the narrow's first run, which gave no verdict. On a new machine with an empty build folder, make rebuilt the partition, the base and the narrow from the committed files to the same DEF as before (md5 24448ebd, 40beaac7 and 10a3bbee) and the partition's GDS to a2e901a5. The partition's run and the narrow's run were then made there.

Cause
-----

In gate-level simulation of the top, the sign-off command runs the partitions as their RTL. The top bench's ``scan_entry`` run raises ``scan_en`` with both clocks at 10 ns, and the top's scan chains then drive the partitions' link and lane ports with whatever they shift. Three ``core_clk`` edges later the partition's lane output sees a lane credit with its credit count full and no word to send, and its credit assertion fails:

::

   fail final/test=apb,error_burst,scan_entry: fails from seed1, seed2, seed3, ones: %Error: lane_output.sv:182:
   Assertion failed in decode_cluster_tb.dut.u_u_decoder_3.u_lane_output.credit_overflow

The partition's assertions were enabled from four edges of reset on and never held off again. In shift and capture the ports and registers are in no legal state, so any of them can fail until the next reset.

Fix
---

``page_decoder`` sets a ``check_hold`` register on every edge that samples ``scan_en`` high and clears it on a reset outside shift. It reaches every module that holds an assertion (page buffer and its queue, bit aligner, run decoder, segment queue, segment issue, delta decoder, dictionary gather and its queue, lane output), and each assertion holds off while it is set. The register has no load after synthesis. Synthesis gives the same netlist as before (md5 2aca6795), so make reran no layout stage, and the partition's DEF and GDS stay 24448ebd and a2e901a5. The top's RTL is unchanged.

Test
----

The partition bench's ``reset`` run now takes ``+scan_shift``. After its cases it gives 100 edges of scan shift and 16 capture edges, both at 10 ns with every input at random, then a minimum reset and the ``pairs`` case, which must decode in full. The bench was built with the simulator outside the sign-off command for these runs, with no ``+seed`` and with seeds 1 to 30:

==========================================  ======================  ======================================
RTL                                         Runs                    Result
==========================================  ======================  ======================================
Before the fix (commit 943dc3a)             no seed, seeds 1 to 20  21 of 21 stop on ``credit_overflow``
Hold on ``scan_en`` alone, not registered   no seed, seeds 1 to 30  31 of 31 stop on ``credit_overflow``
``check_hold`` (commit ecc478c)             no seed, seeds 1 to 30  31 of 31 pass
==========================================  ======================  ======================================

The second row is a hold that lifts as soon as ``scan_en`` falls. It fails in the capture edges, so the capture edges are needed to tell it from the fix. With 4 capture edges instead of 16 it failed in only 8 of 21 runs. With the hold in the lane output alone and none elsewhere, the run passes, so this bench reaches no other assertion in shift. The others hold off by the same rule, because their registers and inputs are just as arbitrary there.

In the sign-off command the partition's bench passes its twelve runs, and gate-level simulation passes the ``reset`` run with ``+scan_shift`` on the synthesized and the final netlist from every seed. The final netlist then shifts its own chains.

Whole sign-off runs
-------------------

================================  =======================  ====================  =====================  =========================================
Level                             Commit                   Time                  Verdict                Record
================================  =======================  ====================  =====================  =========================================
Partition, P8                     ecc478c                  897 s at ``-j 8``     SIGNOFF PASS, 28       ``s1_signoff_page_decoder.txt``
Partition, P8 rebuilt             7a788ec                  2,243 s at ``-j 6``   SIGNOFF PASS, 29       ``s1_signoff_page_decoder-rebuilt.txt``
Base, T14                         abd753d                  7,234 s at ``-j 6``   SIGNOFF PASS, 29       ``s1_signoff_decode_cluster-base.txt``
Narrow, T15                       7a788ec                  10,077 s at ``-j 6``  SIGNOFF PASS, 30       ``s1_signoff_decode_cluster-narrow.txt``
================================  =======================  ====================  =====================  =========================================

Each run used ``--record``, in the project's checkout with no uncommitted change, beside the locked limits, except the partition's run on the new machine. That one ran beside the base's layout, with this record's edits uncommitted and without ``--record``, so its record check compared every figure with ``runs/signoff.csv`` and passed, which makes its 29th check. Every recorded figure came out as before, so ``runs/signoff.csv`` did not change. The gate-level check of both revisions now passes all 24 items, the run that ends in ``scan_entry`` among them. The top's mutant check kills 27 of 30 mutants in both revisions and the partition's 27 of 30, with the same survivors as before, and the top's coverage is 99.3% of lines and 98.9% of branches.

==========================  =========================  =========================
Item                        T14 (base)                 T15 (narrow)
==========================  =========================  =========================
Setup at SS, worst          +20.5 ps                   +30.5 ps
Hold at FF, worst           +10.7 ps                   +1.0 ps
Slew, worst                 297 ps                     289 ps
Drop, VDD                   1.29%                      1.03%
Drop, VSS                   0.96%                      0.96%
Power on the workload       464.7 mW                   463.7 mW
==========================  =========================  =========================

Own checks and hand-off
-----------------------

The own checks pass on both layouts at commit abd753d, beside the base's run (``s1_own_checks.txt``), with the same figures as T14 and T15. The four-state check reads the partition's new RTL, and its bad input, a copy of the RTL without the held page count's reset, was rebased onto the new file and still fails. Flat timing, clock balance and feed drop pass on the base's new run, at hold +5.90 ps at FF, and on the narrow's run on the new machine, at hold +0.95 ps at FF, with the same figures as T15.

``make handoff`` built and read back every view of the three levels at commit abd753d, beside the base's run (``s1_handoff.txt``). No input of a view changed, so make rebuilt none, and the manifests still name commit 8550174, where the views were built. The arc read-back and the stand-alone SDCs pass as in T14 and T15.

Not run: a review of the change, which touches assertions alone, and ``make signoff`` as one target. No top run leaves scan shift for a reset and further traffic, and the top's assertions hold off only on an edge that samples ``scan_en`` high. The top's RTL and every layout are those of T14 and T15.
