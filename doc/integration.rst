Integration notes
=================

The decode cluster ``decode_cluster`` decodes Parquet-style column pages for the scan accelerator. It takes encoded pages from the scan DMA on one 512-bit AXI4-Stream link and delivers decoded 64-bit values to the filter cluster on eight 256-bit valid/ready links, one for each decoder. It is built on ASAP7 for 1.0 GHz in two levels. The partition ``page_decoder`` is hardened once and placed eight times, and the top holds the page dispatcher, the staging FIFOs of the filter links, the APB register file and the eight partitions. The top comes in two revisions, ``base`` and ``narrow``. In the narrow revision a strip of 6% of the base width along the east edge is given to the neighbouring tile.

These notes tell you what the chip around the cluster must provide and respect. The page format, the ports and the registers are defined in the interface specification, and the structure and the derivation of the sizes are in the design plan.

Clocks
------

The cluster has two clocks, and they are asynchronous to each other. Every crossing between them is inside the cluster, and you need no synchronizer outside it.

==========  =========  ============================================  ================
Clock       Frequency  Source                                        Scan shift
==========  =========  ============================================  ================
core_clk    1.0 GHz    the chip's core clock, shared with the scan   10 ns
                       DMA and the filter cluster
apb_clk     100 MHz    the clock of the APB bus that reaches the     10 ns
                       cluster
==========  =========  ============================================  ================

The DMA link and the filter links are timed on ``core_clk``. The scan DMA and the filter cluster must therefore run on the same clock as the cluster. The APB ports and ``irq`` are timed on ``apb_clk``. Both clocks enter on the east edge.

Sending pages
-------------

The scan DMA sends each page as a run of beats on the DMA link. A page starts on a 16-byte link word with its header, and it occupies one header word and ``ceil(B / 16)`` payload words, where ``B`` is the payload length in the header. The words are packed four to a beat, word 0 first, with word ``i`` in ``dma_tdata[128i+127:128i]``. A page therefore always starts at word 0 of a new beat.

Follow these rules on the link:

* Set ``dma_tdest`` to the page's decoder number on every beat of the page.
* Send the pages for one decoder in the order in which they must be decoded. Each decoder decodes its pages in the order in which their beats arrive.
* Interleave beats for different decoders in any way you like. The cluster sorts them by ``dma_tdest``.
* Set ``dma_tlast`` on the last beat of each page.
* Set all 64 bits of ``dma_tkeep`` in every beat that is not the last of its page.
* In the last beat, clear all 16 keep bits of each word that carries nothing of the page. Such a word is dropped, and any other word is taken whole whatever its keep bits hold.

Each decoder keeps its own dictionary. Send a DICTIONARY page to the same decoder as the HYBRID_DICT pages that use it, and ahead of them.

Throughput
~~~~~~~~~~

The link carries at most one beat (64 B) a cycle, which is 64 GB/s at 1.0 GHz. This is also the total input rate of the cluster. Once its page buffer holds data, a decoder takes about 8 B of encoded input a cycle, so the link runs near its bound only while the DMA spreads its beats over all eight decoders.

A decoder's link from the dispatcher carries one 16-byte word every two cycles, which is the decoder's share of the 64-byte bound, so one beat takes eight cycles to leave its adapter. The dispatcher takes beats in arrival order, and a beat for a decoder whose adapter is still busy holds up the beats behind it. To sustain a beat every cycle, rotate the beats over all eight decoders. A burst for a single decoder is absorbed by its page buffer of 4 KB at that rate.

Filter links
------------

Filter link ``i`` carries the lane words of decoder ``i`` in page order. A word moves on a rising edge of ``core_clk`` with ``filter_valid[i]`` and ``filter_ready[i]`` high, and with ``filter_ready[i]`` held high the link carries one word a cycle. No combinational path runs from ``filter_ready`` to any output.

===============  ========================  ===================================================
Port             Bits of link ``i``        Contents
===============  ========================  ===================================================
filter_data      ``256i+255:256i``         up to four 64-bit values, slot ``s`` in bits ``64s+63:64s`` of the link
filter_keep      ``4i+3:4i``               one bit for each slot that holds a value
filter_last      ``i``                     last word of a page
===============  ========================  ===================================================

A DICTIONARY page sends no word.

Independent acceptance
~~~~~~~~~~~~~~~~~~~~~~

Your filter cluster must accept each filter link independently of the others. The decision to raise ``filter_ready[i]`` must not wait on the valid, data or progress of any other link.

The reason is that all eight decoders share ``dma_tready``. While link ``i`` is held not ready, decoder ``i`` goes on taking pages until its buffers are full, which is about 4.2 KB of page data (256 link words in the partition and the beat registers in the top). From then on ``dma_tready`` stays low for every decoder. The buffers absorb a short hold, but a long one stops the whole DMA link.

A filter cluster that waits on link ``j`` before it accepts link ``i`` can deadlock. Once decoder ``i``'s buffers are full, ``dma_tready`` stays low and the beats that decoder ``j`` needs cannot enter. Link ``j`` then delivers nothing more, and the filter cluster never drains link ``i``.

Clearing a decoder's enable bit has the same effect as a held link once the DMA has filled that decoder's buffers. Stop the DMA's pages for a decoder before you leave it disabled for long.

Malformed pages
~~~~~~~~~~~~~~~

When a decoder finds a malformed page it delivers the values ahead of the fault and then one error word, with ``filter_keep`` all zero, ``filter_last`` high and data zero. Treat a page that ends with this word as incomplete. The decoder goes on with its next page, and the error is reported in the registers.

Registers
---------

The register map is given in the interface specification, section APB registers. Outside reset every access completes without a wait state, and an access to an unlisted address completes with ``apb_pslverr`` high. Around an APB reset ``apb_pready`` is low, and an access that meets it waits and completes after the reset.

Enable
~~~~~~

CTRL bits [7:0] enable the eight decoders and reset to 0xFF, so every decoder runs after reset without any write. After a core reset the decoders start no page until the cluster has sent CTRL to them again by itself, which takes at most 10 ``apb_clk`` cycles from the release. Beats that you send in that time wait in the page buffers. A decoder whose bit is cleared finishes the page it has started and starts no new one. A write to CTRL reaches the decoders within 10 ``apb_clk`` cycles, and STATUS bit 9 reads 1 until it has arrived.

To drain a decoder, stop the DMA's pages for it and leave its enable bit set. Then wait until its STATUS busy bit reads 0, read at least 6 ``apb_clk`` cycles after the DMA link took the decoder's last beat, and until filter link ``i`` has taken its words. The busy bit counts only the decoder, and a beat can still wait in the dispatcher after the DMA link has taken it. Behind one other beat and the decoder's previous beat it reaches the decoder within about 20 ``core_clk`` cycles, the busy bit rises a few cycles later, and the synchronizer adds up to 21 ns, so 6 cycles cover the wait. If another filter link is held not ready meanwhile, the beat can wait behind that link's beats for as long, so keep the other links taking words while you drain.

Counters
~~~~~~~~

The page, value and error counters are kept on ``core_clk``, and you read them as a snapshot.

1. Write 1 to bit 0 of SNAPSHOT.
2. Poll SNAPSHOT until bit 0 reads 0.
3. Read PAGES, VALUES and ERRORS of each decoder and ERROR_CODE.

Every count in one snapshot is taken on the same ``core_clk`` edge. VALUES holds the low 32 bits of the count.

Interrupt
~~~~~~~~~

``irq`` is active high and is a level from a flop on ``apb_clk``. It is high while any bit of IRQ_STATUS is set whose bit in IRQ_ENABLE is also set. Bit ``i`` of IRQ_STATUS is set when decoder ``i`` reports a malformed page, within the times that the interface specification gives, and a report made while ``apb_clk`` is stopped sets it once the clock runs again, unless a core reset follows within the window that the specification gives.

1. Set the bits of the decoders you want to watch in IRQ_ENABLE.
2. On ``irq``, read IRQ_STATUS.
3. Take a snapshot to read each faulty decoder's last error code from ERROR_CODE.
4. Write the bits you have handled back to IRQ_STATUS to clear them.

Resets
------

Each domain has its own reset, active low, and both are synchronous. Each pin is sampled by a two-stage synchronizer of its own clock, and it may rise and fall at any time relative to either clock. Hold each reset low for at least the length below. The length counts running cycles of both clocks, so both clocks must run while a reset is held. A reset pin held low while its clock is stopped holds nothing low. Outside a reset either clock may stop. After a core reset keep ``apb_clk`` running until the cluster has sent CTRL, because no decoder starts a page before then. A CTRL write and a snapshot wait for ``core_clk``.

==============  ===============================================
Reset           Minimum length low
==============  ===============================================
core_rst_n      8 ``core_clk`` cycles and 4 ``apb_clk`` cycles
apb_rst_n       4 ``apb_clk`` cycles and 8 ``core_clk`` cycles
==============  ===============================================

The ports follow a reset on clock edges, and each changes only on an edge of its own clock. ``dma_tready`` and ``filter_valid`` fall after the fifth ``core_clk`` edge after ``core_rst_n`` falls, so a beat or word can still move on the first five edges. The beats are then lost with the rest of the core state, and the words are genuine. ``dma_tready`` rises after the sixth edge after ``core_rst_n`` rises, and the first beat can be taken on the seventh. ``apb_pready`` falls after the third ``apb_clk`` edge after ``apb_rst_n`` falls and rises after the fourth edge after it rises. The interface specification, section Resets, gives every latency.

At power-up the ports are not held by the reset until it has passed the synchronizers. ``dma_tready`` and ``filter_valid`` may hold any value on ``core_clk`` edges 1 to 5, ``apb_pready`` on ``apb_clk`` edges 1 to 3 and ``irq`` on edges 1 to 4, counted from the first edges with the pins low. Keep the DMA, the filter cluster and the interrupt controller in reset for those windows, or have them ignore these ports until then.

A reset of one domain leaves the other working.

* After a core reset alone, the page buffers, beat buffers and staging FIFOs are empty and the pages in progress are lost. The DMA must restart each decoder's stream at a page header. A filter link can stop in the middle of a page without a word that carries ``filter_last``, so discard what the filter cluster holds of that page. The dictionaries count as unwritten after the reset, so send a DICTIONARY page again before any HYBRID_DICT page. APB accesses go on, STATUS bit 8 reads 1 during the reset, a snapshot completes at once with every count at 0, and a CTRL write is held and delivered when the core domain leaves reset. The reset sets no bit in IRQ_STATUS, and an error reported just before it may be lost.
* After an APB reset alone, the registers take their reset values and ``irq`` falls. Decoding goes on. The decoders keep their enables until the APB side sends CTRL's reset value once the reset has ended. An error reported before the end of the APB reset sets no bit in IRQ_STATUS, except one in about its last two ``apb_clk`` cycles, or its last five for a report that closely follows another of the same decoder. An error reported later sets its bit.

Test mode and scan
------------------

Hold ``scan_en`` and ``test_mode`` low in functional operation. In scan shift both are 1 and both clocks run with a 10 ns period. ``test_mode`` bypasses both reset synchronizers, so the tester drives ``core_rst_n`` and ``apb_rst_n`` directly, and ``scan_en`` opens every clock gate.

The cluster has 16 scan chains on ``scan_in`` and ``scan_out``.

===========  ==============================================================
Chains       Registers
===========  ==============================================================
0 to 7       chain ``i`` runs through the four chains of decoder ``i``
8 to 15      seven chains through the top's ``core_clk`` registers and one through its ``apb_clk`` registers
===========  ==============================================================

No chain mixes the two clocks, and the reset synchronizer stages are on no chain. ASAP7's scan flops have only an inverted output, so a chain may invert between its input and its output. Take each chain's order and polarity from the hand-off netlist, in which the chains are stitched by location.

Outline and pins
----------------

The outline is L-shaped, a rectangle of width W and height H with a notch at the north-west corner for the scan DMA tile. The notch is fixed in microns from the base outline and is the same in both revisions.

=====  ====================  ====================
Size   Base                  Narrow
=====  ====================  ====================
W      516.240 um            485.298 um
H      579.690 um            579.690 um
notch  129.060 x 144.990 um  129.060 x 144.990 um
=====  ====================  ====================

Measured from the south-west corner, the outline of the base revision runs through (0, 0), (516.240, 0), (516.240, 579.690), (129.060, 579.690), (129.060, 434.700) and (0, 434.700). The narrow revision is the same with the east edge at 485.298 um, and the 30.942 um strip east of it belongs to the neighbouring tile. The sizes follow from the partition's outline, as the design plan derives them.

==================================================  ====================================
Pins                                                Edge
==================================================  ====================================
``dma_*``                                           inner edges of the notch
``filter_*``                                        south edge
``apb_*``, ``irq``                                  east edge
``core_clk``, ``apb_clk``, ``core_rst_n``,          east edge
``apb_rst_n``
``scan_en``, ``test_mode``, ``scan_in``,            east edge
``scan_out``
==================================================  ====================================

The filter pins of each column of decoders lie under the lane pins of those decoders, between 54 and 133 um from the west edge of the middle and east columns, and between 22 and 91 um in the mirrored west column. They are ordered as the partition's lane pins are, and the links of one column are interleaved, with the pins of one lane bit side by side in decoder order. Pins are at least 0.096 um apart on M5, and the pin files give the order.

In the narrow revision the east-edge pins move 30.942 um west with the edge and keep their order. Every other pin keeps its place and its layer, so the DMA tile and the filter cluster connect to both revisions in the same way. The pin files give the position and layer of each pin.

The top routes its signals on M1 to M7 and its power grid on M8 and M9. Over a partition only M7 is used for signals, and it runs north to south.

Power
-----

The top's power grid is on M8 and M9, and M7 straps bring it down to the partitions' supply pins on M6. The static drop is budgeted per rail.

=====================  ==================================
Part                   Static drop, % of supply per rail
=====================  ==================================
partition              0.4
top                    1.6
total                  2.0
=====================  ==================================

The drop analysis assumes that the chip feeds the cluster from bumps of 16 um on a 40 um pitch for each rail, and it treats each bump as several feed points on the M9 straps beneath it. The grids are placed from the cluster's south-west corner as the table shows, so that each rail has a row of bumps within 30 um of the south edge, where the filter links draw most. Your bump plan must give the cluster these bumps at these places. A grid moved north by 10 um more was seen to raise the drop at the south edge past the top's share (run T7).

=====  ======================  ======================
Rail   First bump centre (um)  Pitch in x and y (um)
=====  ======================  ======================
VDD    (10, 10)                40
VSS    (30, 30)                40
=====  ======================  ======================

The M9 straps run north to south at 5.4 um for each rail, 1.6 um wide, and the M8 straps east to west at the same pitch.

The analysis counts the SRAMs at full load as follows.

=============  =========  ====================  ===============
SRAM           Count      Power each            Total
=============  =========  ====================  ===============
256x64         32         4 mW                  128 mW
256x128        8          7 mW                  56 mW
all            40                               184 mW
=============  =========  ====================  ===============

On the sustained workload the base revision draws 464.3 mW at TT (run T12). Its static drop is 1.09% on VDD and 0.96% on VSS at the top, and 0.399% in the partition (run P6).

The partition's figure is taken with its supply held along the whole length of its M6 pins. Fed only where the top's M7 straps meet those pins, the partition drops 0.65% on VDD and 0.67% on VSS, at its dictionary bank SRAMs (run F1), which is over its 0.4% share. With the top's drop at the partitions' M7 connections (0.79% on VDD, 0.67% on VSS), a partition cell sees at most 1.44% on VDD and 1.34% on VSS, within the 2% per rail of the specification.

Timing at the ports
-------------------

Every output of the cluster comes from a flop, and no path runs through the cluster from an input to an output. The budgets below are the time that your logic and wires outside the cluster may use on each path.

=========================  ==========  ===========================
Ports                      Clock       Budget outside the cluster
=========================  ==========  ===========================
``dma_*``                  core_clk    350 ps
``filter_*``               core_clk    450 ps
``apb_*``, ``irq``         apb_clk     4 ns
every port in scan shift   both        4 ns of the 10 ns period
=========================  ==========  ===========================

The budgets count from the mean arrival of the clock at the cluster's port registers, and the cluster's clock tree balances those registers. In the delivered SDC each budget names the clock pin of the register whose arrival lies nearest that mean at all three corners as its ``-reference_pin``. Balance the registers on your side of each link to the same arrival. The constraints assume that every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, and the hold check takes the delay outside the cluster as zero. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

The SRAMs have typical Liberty views only and carry a 10% derate. Every timing figure that rests on them is an estimate, and so is every result of a timing run over the whole cluster, the Liberty view and the clock insertion delay included.

Hand-off views
--------------

Each revision is handed off as the views below. They are built by make from the sources in the repository, and none is edited by hand. The run record says which builds have been made and gives their results.

=============  ================================================================
View           Contents
=============  ================================================================
GDS            layout of the cluster with the partitions merged
LEF            abstract with the outline, pins and blockages
Liberty        timing model of the ports, bounded by OpenSTA on the netlist and SPEF, an estimate
netlist        routed Verilog netlist with the stitched scan chains
SPEF           parasitics of the routed top
SDC            the cluster's constraints, functional and scan shift, with each port budget resolved against its reference register
pin files      position and layer of every pin
=============  ================================================================
