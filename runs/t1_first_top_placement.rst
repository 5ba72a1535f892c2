T1: first placement of the top
==============================

The top was synthesized with the partitions as hardened blocks (43,996 cells, 22,368 of them registers) and placed on the plan's outline of 390 x 578 um, with partition views from P1's 105.2 um wide stand-in, because the real partition of P3 no longer fits the plan's grid (its three columns need about 490 um against 366.6 um inside 0.94 W).

Results
-------

=========================  ==============  ==============
Figure                     base            narrow
=========================  ==============  ==============
cells after placement      59,209          59,325
worst setup slack          -369 ps         -533 ps
total negative slack       -23.1 ns        not recorded
worst hold slack           +17 ps          +15 ps
=========================  ==============  ==============

A trial global route of the base placement overflowed by 1,139,464 tracks, with 23% of the die over capacity, worst at the south-east corner of decoder 7 in the south strip.

Failing paths
-------------

- ``scan_out[0]`` -369 ps and ``scan_in[0]`` -226 ps: the layout constraints leave ``scan_en`` free, so the scan ports were timed at 1 GHz over 782 um, although they carry data only in shift at 10 ns.
- Dispatcher: the adapters' credit and free state drives the load enable of the DMA input register (-348 ps, 155 endpoints, 571 ps of wire); the adapter's credit counter has 587 ps of logic (-206 ps).
- Core reset synchronizer to ``filter_valid[2]``: -175 ps over 642 um from the east strip.
- Staging FIFO read select to the output word: -115 ps.

Paths that met: the lane wires from the north row to the south strip (+182 ps for decoder 0, +153 ps for decoder 1), ``lane_credit`` (+372 ps), and the link words from the notch (+411 ps with one stage, +305 ps with two).

Fixes that followed
-------------------

The outline is derived from the partition's LEF, the scan ports get shift timing in the layout constraints, the dispatcher's decisions are registered next to the registers they load, and the reset synchronizer's output to the port gates carries a proven false path (run T2).
