P5 and P6: routed partition and its whole sign-off runs
=======================================================

P5 took the partition from the P4 placement through the clock tree, repair at SS and FF, global and detailed routing, fill and the GDS merge, on the RTL of commit 2bbb5eb, and ran the sign-off command on it in full.

Flow figures
------------

========================  ==============  =============  ==============  =============
Stage                     SS setup (ps)   SS hold (ps)   FF setup (ps)   FF hold (ps)
========================  ==============  =============  ==============  =============
placement, ideal clock    +54.2           +20.5          not timed       not timed
after the tree            +28.2           -28.2          +136.9          -28.0
after repair              +28.5           +24.8          +155.5          +6.5
global route              +21.6           +27.5          +186.1          +10.2
detailed route            +29.7           +27.2          +200.0          +6.6
========================  ==============  =============  ==============  =============

The tree has 489 buffers, 285 to 302 ps of insertion delay and 16.6 ps of skew. Global routing left no congested place at 21% usage, and detailed routing left 0 violations. Repair added about 4,800 hold buffers, 3,000 of them on scan paths and about 940 in front of SRAM pins.

Three faults were found and fixed on the way: every bank pin was off the M4 tracks (the banks are now snapped onto them with a 0.144 um gap), ``link_last`` and ``link_valid`` reached logic without a port buffer, and the SRAMs hung on a leaf of the register tree gave 103 ps of clock slew at TT against the 60 ps limit (each SRAM now has its own buffer).

Sign-off (P5)
-------------

The whole run passed 27 checks and failed two.

::

    FAIL  ir           1 of 2 items passed, 1199 s
            fail drop/VDD: 0.40014 % (at most 0.4), 2.8 mV at sram_clock5774 (129.276, 44.01)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for page_decoder: run once with --record, and commit it

=========================  ==============
Figure                     P5
=========================  ==============
synthesized cells          45,020
placed cells               53,850
die                        149.7 x 172.5 um
utilization (placed)       60.7%
setup slack (SS)           +39.2 ps
hold slack (FF)            +6.7 ps
clock skew                 21.6 ps
power (workload)           54.9 mW
static drop, VDD           0.40014%
router violations          0
lane occupancy             0.996
mutants caught             27 of 30
=========================  ==============

The worst drop lies at a clock buffer in the strip between the logic and the banks, where the core's M5 straps stop at the banks' halo and the cells draw through the M2 followpins. The M5 straps of the core grid now repeat every 4.32 um instead of 5.4 um (run P6). Power and drop are estimates, because the SRAMs' power is only the stated full-load figure.

Sign-off (P6)
-------------

P6 is P5 with the denser M5 straps, rebuilt by make from the power grid onwards, on commit ffa0ef9. The whole run gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels and faults not applicable. ``runs/p6_signoff_page_decoder.txt`` holds the command's lines, and ``runs/signoff.csv`` the recorded figures.

=========================  ==============  ==============
Figure                     P5              P6
=========================  ==============  ==============
static drop, VDD           0.40014%        0.39929%
setup slack (SS)           +39.2 ps        +21.9 ps
hold slack (FF)            +6.7 ps         +2.5 ps
clock skew                 21.6 ps         20.3 ps
power (workload)           54.9 mW         55.0 mW
placed cells               53,850          53,762
mutants caught             27 of 30        27 of 30, 19 of 20 in control
lines and branches         not recorded    97.5% and 97.2%
=========================  ==============  ==============

The margins are thin. The drop is 0.2% under its limit, and hold at FF has 2.5 ps, while flat timing across the hierarchy is known to read hold inside a block 4 to 6 ps worse than the block alone, so the partition's hold margin may not survive flat timing at the top, which has not been run.
