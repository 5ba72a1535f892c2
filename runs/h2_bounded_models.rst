H2: the top's timing models bounded by OpenSTA
==============================================

Run H1 found that the layout tool's model of the narrow revision asks 10.46 ps less hold on ``dma_tvalid`` at SS than OpenSTA on the delivered netlist and SPEF. Run H2 extends the read-back to every setup, hold and clock-to-output arc of the top's models, at SS, TT and FF, and reads each table at the four corners of its index (least and greatest clock slew against least and greatest data slew or load). A point fails where the model lies more than 1 ps on the unsafe side of the timer. The models were written from the T12 (base) and T13 (narrow) layouts, and the hand-off's own SPEF of each corner was read.

The layout tool's models
------------------------

Read this way, the layout tool's models fail at every corner that was read.

=========================  =============  ============  =====  =======  =====
Model                      Failed points  Late, 92 fF+  Setup  Hold     Early
=========================  =============  ============  =====  =======  =====
base, SS                   8,529          8,508         20     0        1
base, FF                   8,532          8,508         24     0        0
narrow, SS                 7,152          7,108         24     4        16
narrow, FF                 7,134          7,108         22     4        0
=========================  =============  ============  =====  =======  =====

Each corner has 44,440 points in 11,110 tables of 2,778 ports. TT was not read on these models. The failures fall into three groups:

- Late clock-to-output times at the greatest load of each table (92.16 or 184.32 fF) lie up to 19.2 ps below OpenSTA's figure (``filter_data[757]`` fall, narrow, FF), and up to 12.6 ps in the base. Below 46 fF the two agree within 0.7 ps. The cause was not traced further.
- The setup arcs of ``core_rst_n`` and ``apb_rst_n`` are the registers' setup against the clock, while the constraints bound each reset pin by ``set_max_delay 1000`` into its synchronizer. Timed under that bound, ``apb_rst_n`` must arrive within about 750 ps of the clock edge, which the model gives as a setup of about 9,250 ps at the 10 ns ``apb_clk``.
- The hold of ``dma_tvalid`` in the narrow revision, 10.52 ps below OpenSTA at SS and 6.74 ps at FF (the cause is in run H1).

The bound
---------

``scripts/check_views.py bound`` times every entry of every compared table with OpenSTA, at that entry's own clock slew, data slew and load, in one session for each rank of the load index, and moves each entry that lies on the unsafe side of the timer to the timer's figure. The session reads the constraints that the models were written from, without port drivers and port delays, with zero uncertainty and no derates, cuts the paths between the two clocks, and sets each port's delay to 0 against the clock of its arc.

=============  ======================  ===================================================================
Model          Entries moved           Largest move (setup; hold; late; early)
=============  ======================  ===================================================================
base, SS       100,253 of 395,682      +9,253.18 ps ``apb_rst_n``; +0.67 ps; +11.84 ps; -1.05 ps
base, TT       151,919 of 367,800      +9,190.86 ps ``apb_rst_n``; +0.52 ps; +12.37 ps; -0.92 ps
base, FF       163,313 of 363,627      +9,154.22 ps ``apb_rst_n``; +0.27 ps; +12.58 ps; -0.56 ps
narrow, SS     147,053 of 394,384      +9,388.84 ps ``apb_rst_n``; +10.52 ps ``dma_tvalid``; +17.69 ps; -1.74 ps
=============  ======================  ===================================================================

In the base at SS, 41,232 of the 45,260 late clock-to-output entries that moved moved by more than 1 ps, while 52,000 of the 55,000 setup, hold and early entries moved by less than 0.1 ps, and only the 296 setup entries of the reset pins by more than 1 ps. The narrow revision's TT and FF figures are in the hand-off logs of the release run. Each corner took about 3.5 minutes with 4 sessions at a time, at under 1 GB a session. Since the bound times each clock in sessions of its own (commit 5caf5c4), a corner takes 8 to 10 minutes: 594 to 615 s in the base and 498 to 528 s in the narrow in run R4, beside the base's sign-off run.

After the bound, the read-back passes every point of the base at SS, TT and FF, and of the narrow at SS (44,440 points each). The most pessimistic points are the scan ports, whose multicycle paths of 10 shift cycles the model does not carry, and the early output times at the greatest load, up to 18.9 ps below the timer.

The same read-back on a copy of the narrow revision's bounded SS model, with the rise hold of ``dma_tvalid`` at the least slews lowered by 5 ps (412.57 to 407.57 ps), failed on that point alone (``FAIL arcs: 1 of 44440 points``, most optimistic +5.00 ps). The check's own test, ``make test-handoff-arcs-hold-lowered``, does the same on a model of four cells that OpenSTA writes, so that CI can run it.

Review of the method
--------------------

A fresh review, given the requirements and the change alone, read the bound, the read-back and the constraint check, and built failing cases on the test design of four cells. The formulas, the rise and fall mapping, the pin capacitance and the session's delays and cut paths were found sound, and the delivered models pair every late clock-to-output table with an early one and read in OpenSTA with no warning. The faults found and what became of them, in commits 5caf5c4 and de9dac3, which release 1.0.1 includes (run R4):

===============================================================================================  =======================================================================
Fault (reviewer's case)                                                                          Now
===============================================================================================  =======================================================================
a late table without an early one passes, though a timer reads it for hold too                   refused by the read-back and the bound
a missing arc passes (hold group deleted)                                                        every port is timed against each clock, and a path without an arc fails
a table's own index is ignored                                                                   the table's index takes the place of its template's
the bound writes a table of one index as one value a row                                         written as one row
timing groups at bus level are skipped, and inner pins without a direction are taken as outputs  refused, and inner pins take the bus's direction
a named timing group puts the bound's figures in the wrong group                                 the writer counts named groups as the reader does
an output with arcs of two clocks can't be checked                                               each clock has sessions at every load
the tests leave the main properties unchecked (9 of 10 mutants of the check survive)             tests of a raised early table, a missing arc and the bound at 0.006 ps
the constraint read-back compares each group's worst path alone                                  every endpoint's worst slack is compared, and a moved endpoint fails
the reset pins' setup arcs hold only at the constraints' periods                                 stated in the hand-off notes
===============================================================================================  =======================================================================

The new completeness test found one more path on the real model. In the ``core_clk`` sessions ``apb_rst_n`` showed a finite slack, because its path under ``set_max_delay`` ends at no clock, so the check now searches only the paths that the session's clock captures or launches for a port without an arc of that clock. With that, the narrow revision's bounded model at SS passes the read-back with every path accounted for (2 minutes 24 seconds with 4 sessions at a time). The reviewer's mutants of the check were not rerun after these changes.

What was not done
-----------------

The clock pins' pulse-width and period limits, the clock-tree latency tables and the output slew tables are not compared or bounded. The model is bounded at its table entries against OpenSTA alone.
