Release 1.0
===========

Release 1.0 is not made. The partition had its release run and passes it (R1, SIGNOFF PASS). The base revision of the top passes a whole sign-off run (T12, SIGNOFF PASS), but its release run was not made. The narrow revision's release run (T13) passed every check but the comparison with recorded figures, which no run of its layout had written yet, and ended SIGNOFF FAIL. A whole run with ``--record`` of the same layout then gave SIGNOFF PASS, so each revision of the top now needs only its release run.

Commit and layouts
------------------

================================  ==================================================================================
Level                             Layout and runs
================================  ==================================================================================
``page_decoder``                  the layout of P7 (commit 0d80733), rebuilt byte for byte by the flow of
                                  commit 64bc79f; P8 whole run, SIGNOFF PASS; release run R1 with ``--release``, SIGNOFF PASS
                                  (``r1_release_page_decoder.txt``)
``decode_cluster-base``           T12 layout of commit 52c4571, rebuilt byte for byte by the flow of commit dc8a87a;
                                  whole run with ``--record``, SIGNOFF PASS (``t12_signoff_decode_cluster-base.txt``)
``decode_cluster-narrow``         T13 layout of commit dc8a87a; release run with ``--release``, SIGNOFF FAIL on the
                                  record check alone (``t13_release_decode_cluster-narrow.txt``); whole run with ``--record`` after it, SIGNOFF PASS with the same figures (``t13_signoff_decode_cluster-narrow.txt``)
================================  ==================================================================================

The records are those of ``t13_closure.rst`` (the top), ``p8_signoff_page_decoder.txt`` (the partition) and ``signoff.csv`` (the figures of each level's last recorded run).

Figures
-------

==================================  ====================  ====================  ====================
Figure                              page_decoder          top, base (T12)       top, narrow (T13)
==================================  ====================  ====================  ====================
setup slack at SS                   +21.9 ps              +5.3 ps               +17.1 ps
hold slack at FF                    +2.5 ps               +9.2 ps               +5.4 ps
flat hold at FF, across levels      not applicable        +5.90 ps              +5.30 ps
worst slew (limit 320 ps)           within the limit      289 ps                310 ps
power on the workload               55.0 mW               464.3 mW              463.2 mW
static drop, VDD                    within 0.4%           1.09%                 1.17%
static drop, VSS                    within 0.4%           0.96%                 0.96%
die area                            25,835 um2            299,259 um2           281,320 um2
cells (routed)                      53,762                81,664                77,049
verdict (whole run)                 SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
==================================  ====================  ====================  ====================

The partition's drop is given as the limit it meets, because P6 records 0.399% for its worse rail. The narrow revision's record check compared the T13 figures with those of T11, the last narrow run that recorded them: the cell area (13,589 against 13,880 um2, allowed 278), the exceptions (20 against 19) and the excepted endpoints (3,443 against 3,440) differ, because T12 added one exception and T13 is a new layout.

Hand-off
--------

``make handoff`` built the views of the partition and of both revisions from these layouts, with manifests that name commit 92cad33 and the runs (``t13_handoff.txt``). The ports of every LEF and Liberty view read back against their netlists. In each revision 5 of the 112 arc points of the top's Liberty differ from OpenSTA on the delivered netlist and SPEF by more than 2 ps or 1%, at most 6.34 ps (base) and 10.46 ps (narrow), so ``make handoff`` ends with a failure after building everything.

Not run or not checked
----------------------

- ``signoff run --release`` of the base revision, and a release run of the narrow revision after a recorded one.
- One ``make signoff`` from a clean checkout: the levels were built by make in this checkout and run one at a time.
- The sign-off command's DRC ran on the windows that it draws (604 of 3,016 in the base, 569 of 2,842 in the narrow), as it does in every run.
