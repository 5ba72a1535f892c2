H1: arc differences of the top's timing models
==============================================

The read-back of the hand-off views (``check-handoff-arcs-decode_cluster``) compares 56 points of the top's Liberty model at each of SS and FF with OpenSTA on the delivered netlist and SPEF. In each revision 5 of the 112 points differ by more than 2 ps or 1%, all of them hold constraints of inputs (``t13_handoff.txt``). Every setup constraint and every clock-to-output time agrees within 0.8 ps. This record gives the cause of the largest two, read on the T12 and T13 hand-off views at SS, with the model's derates and clock uncertainty taken off as the check does.

============================  =========  =========  =================  ==============================================
Point at SS                   Model      OpenSTA    Layout tool timer  Endpoint
============================  =========  =========  =================  ==============================================
base, ``dma_tvalid`` fall     403.67 ps  397.33 ps  403.67 ps          ``u_dispatcher.count[1]``
base, ``dma_tvalid`` rise     398.61 ps  396.96 ps  398.61 ps          ``count[1]`` (OpenSTA: ``request[5]``)
narrow, ``dma_tvalid`` rise   402.11 ps  412.57 ps  412.67 ps          ``u_dispatcher.count[0]``
============================  =========  =========  =================  ==============================================

The timer columns are each timer's own ``report_checks -path_delay min`` from the port, with the check's constraints, so a hold constraint is the negated slack. In the base revision the two timers take the same path and differ in one cell: the ``AO32x1`` behind the port buffer, which the layout tool times at 33.53 ps and OpenSTA at 39.33 ps on the same input slew and load. Its Liberty has several timing groups for that pin pair, and the two timers take a different one for the minimum. The model follows the layout tool's timer exactly, so it asks 6.34 ps more hold than OpenSTA, which is safe for the integrator.

In the narrow revision both timers agree within 0.1 ps on the path through a full adder (``FAx1``, from ``B`` through its ``CON`` pin to ``SN``), and the model asks 10.46 ps less than either. So here the model writer itself leaves out the slowest hold requirement, which is not safe for the integrator.

OpenSTA's own ``write_timing_model`` was run as a trial on the narrow revision's SS netlist and SPEF, in one session with that corner alone. Its model passes the same check on all 42 points that it has (largest difference 0.22 ps), but it gives each setup and hold constraint as one value with no slew table, and it has no early clock-to-output times, which the integrator needs for hold at the receiving flops. It was not taken into the flow, and the hand-off keeps the layout tool's models.

The hand-off notes tell the integrator to allow 11 ps on the hold constraints of the top's inputs when timing against the models, or to time the ports from the netlist and SPEF. The row ``handoff_arcs`` stays open. Not tried: writing the model from a session that turns the conditional timing groups into one, or correcting the model's hold tables from the timer, which would make the model a second-hand copy of the timer rather than the tool's output.

Run H2 (``h2_bounded_models.rst``) later took the second course: it bounds every table entry of the models by OpenSTA and reads every arc back, and the row ``handoff_arcs`` closed with it.
