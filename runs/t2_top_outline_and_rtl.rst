T2 and T3: the top on the derived outline
=========================================

T2 derived the outline from the partition's LEF instead of the plan's first estimate and worked the failing paths of T1 in the RTL and constraints. T3 moved the late selects of two paths to their last gates and placed the top on the partition's views from its routed database. All figures are at the slow corner with estimated wires and ideal clocks, with hold before the clock tree.

Outline
-------

=========================  ==============================================  ==============
Size                       Derivation                                      Value
=========================  ==============================================  ==============
partition                  from its LEF                                    149.742 x 172.530 um
W (base)                   (3 x 149.742 + 2 x 12 + 2 x 6) / 0.94           516.240 um
W (narrow)                 0.94 W                                          485.298 um
H                          32 + 3 x 172.530 + 2 x 12 + 6                   579.690 um
notch                      W / 4 by H / 4 of the base outline               129.060 x 144.990 um
=========================  ==============================================  ==============

Changes
-------

- Constraints: the scan ports of chains 0 to 14 are timed as shift paths in the layout constraints (a multicycle of 10 cycles for setup and 9 for hold), because in functional mode ``scan_en`` is 0 and masks every scan input, and the scan shift simulation checks the chains at 10 ns. The release of the core reset synchronizer to ``dma_tready`` and ``filter_valid`` carries a false path, and assertions in the dispatcher and the filter links check its premise, that the synchronizer output rises at least three edges before the other input of those gates can.
- RTL (T2): the DMA input register and skid load straight from the port under a registered target, with eight copies of the read pointer; the adapters register their ready, credit and word-select flags; the filter links register their empty flag and read select; each decoder's counters form one module placed in its south strip.
- RTL (T3): ``filter_ready`` and ``dma_tvalid`` select between next states worked out for both of their values.

Results
-------

=====  ==============================  ==========  ==========  ==========  ==========
Run    Views, RTL                      Base WNS    Base TNS    Narrow WNS  Narrow TNS
=====  ==============================  ==========  ==========  ==========  ==========
T1     stand-in views, plan outline    -369 ps     -23.1 ns    -533 ps     not recorded
T2     placed views, commit 84e9e9f    -51.3 ps    -0.34 ns    -212 ps     -6.57 ns
T3     routed views, commit 4f7ef57    -170 ps     -4.90 ns    -87.3 ps    -0.75 ns
=====  ==============================  ==========  ==========  ==========  ==========

Hold is -6.3 ps in every run, on ``dma_tdata`` into the input entries, which the clock tree stage will repair. The top has 44,460 cells after synthesis, 22,612 of them registers, against 1.5 times the planned 32,000. Electrical violations remain after the last timing repair, 45 on base and 104 on narrow in T3, because a slew repair after it split long wires into buffer chains that cost 100 to 700 ps.

The floorplan check passes on both revisions, 72 items on base and 71 on narrow.

Remaining failing paths
-----------------------

- Base: adapter 1's ``has_credit`` to its ``ready`` and select flags (-170 ps), 208 ps of logic spread over 185 um of the dispatcher region with 29 buffers on 731 um of wire; decoder 5's lane word into its staging output word (-126 ps), 43 um apart but 865 um routed.
- Narrow: ``dma_tvalid`` into the dispatcher's request (-87 ps), 744 um of wire for 82 um of distance; decoder 3's word select into its link stage (-53 ps).

The common cause is that the wire estimate routes round the partitions, over which only M7 is free, so wires run five to twenty times their distance. The base revision's target of -50 ps is not met in T3 and stays open. The next fixes are placement regions that keep each adapter beside its link pipe, and a final sizing pass that does not shrink cells.

T4: gates follow their registers into the regions
-------------------------------------------------

The failing paths of T3 had one cause. The placement regions are fences, and their groups were built by instance name, which finds only registers, because synthesis gives gates flat names. Every gate between a region's registers was therefore pushed out into the channels: adapter 1's ``has_credit`` sat at y = 579 um and its ``ready`` at y = 395 um, with the logic between them crossing the gap three times through 29 buffers, and the staging FIFOs' multiplexers stood in the side channels beside the south strip. The floorplan now puts a free gate into a group when every grouped cell on its nets belongs to that group (nets of over 100 pins, the clock, reset and enable trees, stay free), which took 10,805 gates, and each ``scan_en`` tree buffer whose loads all lie in one group joins it and moves to their centre (579 of 859).

=====  ==============================  ==========  ==========  ==========  ==========
Run    Views, RTL                      Base WNS    Base TNS    Narrow WNS  Narrow TNS
=====  ==============================  ==========  ==========  ==========  ==========
T4     routed views, commit 59b133f    +80.3 ps    0           +60.8 ps    0
=====  ==============================  ==========  ==========  ==========  ==========

T4 was rebuilt by make from the floorplan in ``build/decode_cluster/base`` and ``narrow`` and gave the same figures as the scratch runs that chose the change. Hold is -6.4 ps before the tree in both. The worst paths left are a value counter's adder (+80 ps on base, +61 ps on narrow, mostly logic) and a filter link's empty flag into its output word. The floorplan check passes 72 items on base and 71 on narrow.

Still open: 112 slew violations on base and 263 on narrow, on the lane-word inputs of the staging entries and on some scan-enable pins, which no repair after the last timing pass fixed without rebuilding slow buffer chains on the lane wires (a trial lost 574 ps); and congestion, since a trial global route of the scratch placement overflowed on 14% of the die, worst in the south channel between columns 1 and 2, and read -846 ps there. Both are the next work at the top, ahead of its clock tree.
