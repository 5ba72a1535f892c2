Release 1.0
===========

Release 1.0 is not made. The partition had its release run and passes it (R1, SIGNOFF PASS); the top's two revisions were not released, because both have open items (``signoff/pending``) and a release run fails on any open item.

Commit and layouts
------------------

================================  ==================================================================================
Level                             Layout and runs
================================  ==================================================================================
``page_decoder``                  the layout of P7 (commit 0d80733), rebuilt byte for byte by the flow of
                                  commit 64bc79f; P8 whole run, SIGNOFF PASS; release run R1 with ``--release``, SIGNOFF PASS
                                  (``r1_release_page_decoder.txt``)
``decode_cluster-base``           T10 layout of commit bb15e3e (the ECO stage of 5c8f0ea leaves it unchanged); whole
                                  run with ``--record``, SIGNOFF FAIL (``t10_signoff_decode_cluster-base.txt``)
``decode_cluster-narrow``         T10 layout of commit 5c8f0ea; whole run with ``--record``, SIGNOFF FAIL
                                  (``t10_signoff_decode_cluster-narrow.txt``)
================================  ==================================================================================

The records are those of ``t10_closure.rst`` (the top), ``p8_signoff_page_decoder.txt`` (the partition) and ``signoff.csv`` (the figures of each level's last recorded run).

Figures
-------

==================================  ====================  ====================  ====================
Figure                              page_decoder          top, base             top, narrow
==================================  ====================  ====================  ====================
setup slack at SS                   +21.9 ps              +23.2 ps              +21.9 ps
hold slack at FF                    +2.5 ps               +6.8 ps               +9.4 ps
power on the workload               55.0 mW               464.0 mW              463.4 mW
static drop, VDD                    within 0.4%           1.67% (``tool:``)     1.82% (open)
static drop, VSS                    within 0.4%           2.51% (open)          2.74% (open)
die area                            25,835 um2            299,259 um2           281,322 um2
cells (routed)                      53,762                85,030                80,976
verdict                             SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF FAIL
==================================  ====================  ====================  ====================

The partition's drop is given as the limit it meets because P8 records it as 0.399%.

Hand-off
--------

``make handoff`` built the views of the partition and of both revisions from these layouts. The ports of every LEF and Liberty view read back against their netlists; the tops' Liberty arcs do not agree with the timer on the delivered netlist and SPEF (about 50 ps on the input constraints), so ``make handoff`` stops after the base's views and the narrow's were built by ``make handoff-narrow``. The views are not delivered as a release.

Not run or not checked
----------------------

- ``signoff run --release`` of either revision of the top, for the reason above.
- One ``make signoff`` from a clean checkout: the levels were built by make in this checkout and run one at a time, and the hand-off stops at its arc read-back.
- The sign-off command's DRC ran on the windows that it draws (604 of 3,016 in the base, 569 of 2,842 in the narrow), as it does in every run.
- Gate-level simulation, DRC and LVS of the bottom-row trial layouts, which only had the flow and, in the base, the power and drop checks.
