T5 and T6: the top through routing
==================================

T5 is a series of trial global routes of the placed base revision (two rounds of congestion repair each, 20% of every layer held back), which found why the top did not route. T6 is the base revision built by make from the floorplan to its GDS. Slack is at the slow corner, hold at the fast one.

Causes and fixes
----------------

The first trial overflowed 745,000 tracks on 9% of the die, up to 54 times the capacity at the mouths of the vertical channels over the south strip. Three causes were found there, one after the other.

- The staging FIFOs' read multiplexers stood in the channels, 20 to 40 um north of their registers. A gate joined its region only if none of its nets was wider than 100 pins, and every multiplexer gate carries the read select. Wide nets now do not count, and registers keep the region their names give, so the link pipeline stays free. The regions are dropped after global placement, because repair buffers join no group and a region keeps them out.
- The lane words of the north and middle rows were buffered in the vertical channels, the only places near their 190 um drops where a cell can stand. Each such lane word now leaves its partition through a repeater just below its pin, is repeated in the channel below the middle row (north row only) and once more at the top of the south strip, and the nets up to that last repeater are kept from the repairs.
- Each link's filter pins took a third of the column, up to 100 um from the lane pins that feed them. The filter pins now follow the order of the partition's lane pins, with the links of a column interleaved bit by bit.

What was left sat at the crossing of the channels at the dispatcher's corner, through which six of the eight links leave the dispatcher. A blockage of partial density there was ignored by the global placer, and a full one left taps under it, so the rows are cut round a cell-free box of 38 x 22 um. The electrical repair on the global routes buffered 5,619 nets that cross the partitions for sharper edges against switching neighbours, which no limit asks for, so it is left out there. The hold repair on the global routes restored a 10 ps margin with 11,700 buffers, so it keeps 3 ps there.

==============================================  =================  ==============  ============
Trial (placed base, two congestion rounds)      Overflow (tracks)  Over capacity   Slack (ps)
==============================================  =================  ==============  ============
T4 placement                                    744,899            8.8% of die     -569
wide nets do not count, regions dropped         11,775             1.1%            +59.5
repeaters below the middle row, filter pins     17,273             0.6%            +46.6
repeaters below each pin                        50,253             0.7%            +8.8
lane nets kept from the repairs                 7,110              1.9%            +83.6
==============================================  =================  ==============  ============

A layer setting that held the lane nets to M7 was tried and dropped: it changed neither the overflow nor the slews, and the router left 1,109 of the nets partly on other layers.

T6
--

T6 was built by make from committed scripts (commit 5003cf4) in build/decode_cluster/base. The global route closed with 63 congested places of one or two tracks, all in the channels beside the crossing, and detailed routing was let start from there (at most 80 places, a setting with its reason). Its check reads 0 violations. Each of the 582 DMA pins on the notch's inner edges abuts the outside of the L-shaped die, which the router takes as an obstruction, and the stage counts those markers, a short and an end-of-line space for each pin, as the notch's own.

===================  ==============  ==============  =============
Stage                SS setup (ps)   FF hold (ps)    Cells
===================  ==============  ==============  =============
placement            +52.4           -6.4 (SS)       53,400
clock tree repair    +125.0          +12.2           66,506
global route         +128.5          +12.6           83,773
final, extracted     +251.7          +9.7            83,773
===================  ==============  ==============  =============

The router's check and the wiring check are clean, and check_antennas reads 0. The repairs after placement add about 30,000 cells, most of them hold buffers on the DMA inputs, whose port flops are clocked 60 to 75 ps after the mean arrival of the port registers at the fast corner; the tree's skew is 90 ps at FF. That spread also sets the port budgets and may fail the sign-off command's clock check, which wants port registers within 50 ps of their mean.

Still unchecked in T6: the whole sign-off run, flat timing and the clock balance across the hierarchy.
