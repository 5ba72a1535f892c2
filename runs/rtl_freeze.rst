RTL freeze
==========

The RTL of both levels is frozen as of commit 4f7ef57, the last commit that changed ``rtl/``. The partition signed off on it (P6), and the top routed on it without a change (T6), so no run of the first full pass called for another RTL change. A later RTL change needs a reason from a report, a review or a failing test, which its commit message names, and a row in the run record.

The outline of both revisions is fixed with it: 516.240 x 579.690 um (narrow 485.298 x 579.690 um) with a notch of 129.060 x 144.990 um at the north-west, and the partition at 149.742 x 172.530 um.
