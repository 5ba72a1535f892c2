RTL freeze
==========

The RTL of both levels is frozen as of commit 4f7ef57, the last commit that changed ``rtl/``. The partition signed off on it (P6), and the top routed on it without a change (T6), so no run of the first full pass called for another RTL change. A later RTL change needs a reason from a report, a review or a failing test, which its commit message names, and a row in the run record.

The outline of both revisions is fixed with it: 516.240 x 579.690 um (narrow 485.298 x 579.690 um) with a notch of 129.060 x 144.990 um at the north-west, and the partition at 149.742 x 172.530 um.

Change after the freeze
-----------------------

The top's RTL changed once after the freeze, in commit 7c404f2, for the reasons that run T8 and the second reading of the plan gave: the reset path from ``core_rst_n`` to ``filter_valid`` missed its 1 ns bound by 0.61 ns, the other reset bounds of 4 and 10 ns broke the specification's 1 ns limit on ``set_max_delay``, and ``dma_tready`` and ``filter_valid`` could change between clock edges (case 3). Each reset is now synchronized for its assertion as well as its release, and the handshake ports come straight from flops. The change was reviewed as the plan was (H1 to H9 in the design review). The faults in the RTL and the specification are fixed in the same commit, and the one in the constraints (H8) in the next. The partition's RTL did not change.

These were run on it:

=====================================  ================================================================
Check                                  Result
=====================================  ================================================================
cluster bench, every reset run         15 of 15 items pass, with the new runs ``reset_edges``, ``reset_status`` and ``reset_ctrl`` (T9)
cluster mutants                        26 of 30 caught (limit 85%), control 19 of 20, in the whole sign-off run T9
coverage                               99.3% of lines and 98.8% of branches (the test-mode leg of the bypass is not reached), T9
four-state check                       both levels pass, no unknown control output after reset
RTL lint                               the same warnings as before the change
=====================================  ================================================================

The RTL is frozen again as of commit 7c404f2, with the outline unchanged.
