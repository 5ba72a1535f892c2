P1 to P4: first counts of the partition and the lane choice
===========================================================

The partition was synthesized at 1.0 ns on the slow corner libraries and placed on a floorplan sized for 46% starting utilization with the SRAMs counted, as the stream decoder took shape.

=====  ==========================================  ======  =========  ==============  =========
Run    RTL                                         Cells   Registers  Die (um)        WNS (ps)
=====  ==========================================  ======  =========  ==============  =========
P1     stand-in stream decoder                     23,412  8,716      105.2 x 172.3   met
P2     first full stream decoder                   40,772  13,159     144.7 x 172.3   -80, then +64.5
P3     stream decoder with the header scanner      45,715  13,450     151.4 x 172.3   +46.9
P4     every unit as committed in c3738aa          45,588  13,157     149.9 x 172.5   +47.6
=====  ==========================================  ======  =========  ==============  =========

In P2 the -80 ps came partly from the ``scan_en`` tree, which the first layout constraints timed at 1 GHz. Bounding ``scan_en`` by a maximum delay of one shift period removed it, and repair after placement closed the rest. Hold before the clock tree was -6.7 ps in P2 to P4, which the tree stage repairs.

The count is 1.7 times the estimate of 27,000 cells. The stream decoder alone is about 23,000 cells (run decoder 12,400, of which 2,600 are the header byte shifter, field extractor 5,200, bit aligner 3,000), the dictionary gather about 9,300 with 4,200 registers, and the lane output about 5,900 with 3,400 registers.

Lane choice
-----------

The P4 RTL was synthesized a second time with ``ROW_LANES`` at 3 in a scratch copy of the package.

=========  ======  =========  ================
ROW_LANES  Cells   Registers  Standard cell area (um2)
=========  ======  =========  ================
4          45,588  13,157     about 7,280
3          44,136  12,956     about 7,135
=========  ======  =========  ================

Three lanes save 1,452 cells (3.2%), because the lane port, the lane FIFO, the gather's queue and its crossbars, the four extractors and the delta datapath stay four slots wide whatever the lane count, and only the issue logic and the unused slot's zeroing shrink. Three lanes would give up a quarter of the throughput for those 3.2%, and neither count comes near 27,000, so ``ROW_LANES`` stays at 4. The planned partition size of 54,000 cells holds both.

The outline follows the count: 149.9 x 172.5 um at 46%, against the plan's 110 x 172. The top's width and height are derived from it (see T2).
