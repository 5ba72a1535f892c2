Design plan
===========

The columnar page decode cluster decodes Parquet-style column pages for a scan accelerator. It is built on ASAP7 at 1.0 GHz in two levels: the partition ``page_decoder``, hardened once and placed eight times, and the top ``decode_cluster``, which holds the page dispatcher, the eight filter links with their staging FIFOs, the APB register file and the eight partitions. The top exists in two revisions, ``base`` and ``narrow``. In the narrow revision a strip of 6% of the outline's width along the east edge is given to the neighbouring tile. Ports, page format and behaviour are specified in the interface specification. This plan gives the structure, clocking, floorplan and budgets, and the figures they are derived from.

Data flow
---------

The scan DMA sends pages on a 512-bit AXI4-Stream link whose ``dma_tdest`` names the decoder. The page dispatcher registers each beat at the notch, where the DMA tile sits, and writes it into the link adapter of that decoder. The adapter cuts the beat into four 128-bit link words and sends them over the decoder's credit link. Each decoder writes the words into its page buffer, decodes the pages, and sends up to four 64-bit values a cycle as a 256-bit lane word to a staging FIFO of six entries near the south edge. The staging FIFO drives its filter link.

Page decoder
~~~~~~~~~~~~

==================  ==========================================================================================
Unit                Contents
==================  ==========================================================================================
page buffer         link receiver, two-word write holding FIFO, one 256x128 SRAM as a circular buffer, read-ahead queue, bypass, credit return
bit aligner         256-bit window of two words with a prefetch word, 8-bit bit offset, one-cycle offset loop, one offset register for each extractor
field extractor     four 64-bit funnel shifters at the offset and its three running sums, two stages
run decoder         page header, segment scanner ahead of the issue point, ULEB128 run headers, repeated and bit-packed runs, value count, page end, errors, credit pools
delta decoder       delta page and block headers in the scanner; four-value prefix sum and 64-bit running base in the datapath
dictionary gather   four 256x64 banks interleaved by index bits [1:0], queue of eight groups, address and data crossbars, conflict serializer, merge of equal addresses
lane output         lane FIFO of twelve groups, credit counter for the staging FIFO, port flops
==================  ==========================================================================================

The page buffer's one SRAM port serves link writes and aligner reads. A read has the port unless the holding FIFO is full, in which case the oldest held word is written. While the SRAM holds data a decoder therefore takes about 64 bits of encoded input a cycle, which matches the cluster's bound of 64 bytes a cycle over eight decoders. A word that reaches an empty buffer goes straight to the aligner.

The offset loop is the first of the two one-cycle loops. The group length ``n * w`` is registered when a segment starts, so the next offset is an 8-bit addition followed by a select of the next segment's start offset at a boundary. The segment scanner decodes the next run or block header ahead of the issue point from the visible 384 bits (window and prefetch word), so a boundary costs no cycle when the header is in view before the current segment ends. Every group carries its kind, count and last flag through the delta datapath and the gather's queue in issue order, so the lane FIFO has one writer.

The second one-cycle loop is the delta base, a 64-bit parallel-prefix addition of the group's registered sum. The three other outputs of a group add the base to registered prefix sums in the next stage.

Back-pressure never stalls the pipeline. The issue point holds two credit pools: one for the gather's queue (eight groups, returned as groups leave the queue) and one for the lane FIFO (twelve groups, returned as words leave for the port). A group is issued only while both pools hold a credit, which covers every group already in flight. Each pool is kept one credit above its loop, so that one group a cycle is sustained.

======  ==========================================================================================================  ======  =======
Pool    Loop, from the issue decision back to the issue point                                                       Cycles  Credits
======  ==========================================================================================================  ======  =======
gather  two extractor stages, two delta stages, the gather's input, its queue's free pulse, the counter             6       8
lane    the stages above, serializer, bank request, macro, read-data flop, output register, lane port, the counter  11      12
======  ==========================================================================================================  ======  =======

Cluster top
~~~~~~~~~~~

===================  ==========================================================================================
Unit                 Contents
===================  ==========================================================================================
page dispatcher      DMA input register and skid entry at the notch, ``dma_tdest`` decode, eight link adapters with a beat buffer and 256 link credits each, link pipeline flops in the channels
filter links         eight staging FIFOs of six entries near the south edge, credit flops, filter port flops
status               core-domain page, value and error counters for each decoder, snapshot registers, handshake core sides
APB register file    control, interrupt and status registers, snapshot copies, ``irq`` flop
reset                three synchronizers beside the reset pins and the core reset pipeline
===================  ==========================================================================================

The lane credit loop has five registers: the ``lane_`` port flop, the staging entry, the top's credit flop, the partition's ``lane_credit`` flop and the decoder's credit counter. Six staging entries therefore sustain one word a cycle with one cycle of margin. Lane and credit wires carry no pipeline flop, and the longest, from the north row of partitions to the south strip on M7, must be repeated to fit one cycle.

Clocks, resets and modes
------------------------

==========  ========  ========================================================================
Clock       Period    Registers
==========  ========  ========================================================================
core_clk    1.0 ns    the decoders, the dispatcher, the filter links and the core-side status
apb_clk     10 ns     the APB register file only; asynchronous to core_clk
==========  ========  ========================================================================

Control crosses from apb_clk to core_clk by a four-phase request and acknowledge handshake, and the counter snapshot returns the same way. The busy bits cross through two-stage synchronizers. Error reports cross as a toggle for each decoder through a synchronizer, and the APB side's edge-detect copy of the toggle returns through a synchronizer as its acknowledge. The core side flips a toggle again only once the copy has come back equal to it, and a report that comes before then waits in a pending flag, so outside a core reset no two flips can meet between the APB side's samples. Every crossing is bounded by a maximum delay of one core_clk period, in scan shift as well as in functional mode.

A crossing word (the CTRL word, the snapshot counts and error codes) is held from the request that carries it until its sender has seen the acknowledge fall, so it never changes while the other side may take it. Of the crossing logic only the strobes are reset: the requests, the acknowledges, the core's error toggles and pending flags, and the core side's request and toggle-return synchronizers. The CTRL hold word keeps its value through an APB reset, and the snapshot registers keep theirs through a core reset, because their clock gates open only on a capture. The APB side's synchronizers (the busy and core reset levels, the error toggles with their edge-detect copies, and the acknowledges) are not reset either, so that they follow the core domain through an APB reset. The core copy of CTRL, which drives ``cfg_enable``, is not a crossing word. It resets to 0x00 with the core domain, and after either reset ends the APB side sends CTRL again, so the decoders follow the register.

Resets
~~~~~~

Each reset pin is sampled by a two-stage synchronizer of its own clock at the east edge. Neither stage has an asynchronous clear, so a reset is asserted and released on clock edges. The pin's only asynchronous path ends at the first stage's D pin, where it is bounded by a maximum delay of 1 ns with its hold check dropped. The two stages of each synchronizer are the only flops kept off the scan chains. The synchronizer's output is tap 0 of its domain's reset, and each pipeline stage after it adds one tap.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Tap
     - Core domain
     - APB domain
   * - 0
     - synchronizer output, also read by the APB side as STATUS bit 8 and to ignore the error toggles
     - synchronizer output, clears ``apb_pready`` together with tap 1
   * - 1
     - first pipeline stage in the top
     - the register file
   * - 2
     - clears ``dma_tready`` and ``filter_valid``, feeds the partitions
     -
   * - 3
     - every core register, through a third top stage or the partition's input flop
     -

The core pipeline has the same depth to every core register. The top runs a pipeline of its own to each region (the dispatcher, the status counters, and each decoder and filter link), and each reaches tap 3 after three stages, of which the decoder's third is the partition's input flop. The ``dma_tready`` flop (the dispatcher's ``ready``) and each ``filter_valid`` flop (the filter link's ``out_valid``) are cleared from tap 2 of their own pipeline and held low while tap 3 is low, and no gate follows either flop. Each port therefore falls on the edge before the logic behind it enters reset, so a beat or word that moves on that edge still meets live logic, and ``ready`` rises on the edge on which that logic leaves reset. ``out_valid`` can rise only once there is data, which needs the decoder out of reset. In the APB domain a registered ``apb_pready`` is cleared while tap 0 or tap 1 is low, and the register file samples tap 1, so ``apb_pready`` falls one ``apb_clk`` edge before the register file enters reset and rises on the edge on which it leaves reset. The response registers load in the setup phase and again on every access-phase edge on which ``apb_pready`` is low, so an access held by a reset returns what the register file holds after it. These three port flops sit on the ungated clock of their domain, and synthesis inserts no clock gate of its own, so each takes the edge that clears it whatever its enables.

With edge 1 as the first edge that samples a pin change, tap ``n`` follows the pin after edge ``n + 2``, and a register that samples tap ``n`` changes on edge ``n + 3``. In the core domain the ports fall after edge 5, the registers enter or leave reset on edge 6 and the first beat is taken on edge 7. In the APB domain ``apb_pready`` falls after edge 3, the register file enters or leaves reset on edge 4 and the first access completes on edge 5. These are the latencies of the interface specification, section Resets.

Each reset's minimum length follows from what it must clear. The synchronizer and the pipeline pass the pin's level on unchanged in length, less at most one edge at each end where the pin changes close to an edge. Every clock gate opens while its domain's reset tap is low, so one edge in reset clears every register of a domain.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset, clock
     - Derivation
     - Minimum
   * - core_rst_n, core_clk
     - One edge that the synchronizer can lose, and one edge on which every core register samples tap 3 low.
     - 2 cycles, 8 kept for margin
   * - core_rst_n, apb_clk
     - The APB side's level synchronizer shows tap 0 low within 3 edges, one of them lost to metastability, and the register file drops the CTRL and snapshot requests on the next edge. The core side's request synchronizers leave reset 4 core_clk cycles after tap 0 rises, and the requests must be low by then.
     - 4 apb_clk cycles less 4 core_clk cycles, 4 apb_clk cycles kept
   * - apb_rst_n, apb_clk
     - The requests fall on the register file's first edge in reset. The core side sees them fall within 3 edges and drops its acknowledges on the next, and the APB side's acknowledge synchronizers, which no reset clears, show them low within 3 edges. The register file can start a new transfer on the edge on which it leaves reset.
     - 4 core_clk and 3 apb_clk cycles (34 ns), 4 apb_clk cycles kept
   * - apb_rst_n, core_clk
     - The 4 core_clk cycles in which the core side drops its acknowledges.
     - 4 cycles, 8 kept for margin

A core reset too short for its ``apb_clk`` term could leave a snapshot request high when the core side leaves reset, so the core side would capture again while the APB side may be copying the words. An APB reset too short for its term could let the APB side start a new CTRL transfer, and change the CTRL word, while the core side still takes the old one.

Error events and enables around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A decoder raises ``stat_error`` on ``core_clk`` edge ``c``. The status flop takes it on edge ``c + 1``, and the toggle flips on edge ``c + 2`` unless an earlier flip is still in flight. The flip reaches the APB side's first stage within 1 ns. An ``apb_clk`` edge before then, or within the first stage's sampling window after it, may take the old or the new level, and the next edge, at most 11 ns after the flip and the window, takes the new one. The second stage follows one edge later, and IRQ_STATUS and the edge-detect copy one edge after that, so the bit is set within 2 + 11 + 20 = 33 ns of edge ``c``, and ``irq`` rises 10 ns later. The specification gives 34 and 44 ns to cover the sampling window.

The copy returns to the core side in the same way. After 1 ns of crossing the first core edge that samples it cleanly comes within one cycle, the second stage follows on the next edge, and a pending report flips the toggle on the edge after that, at most 4 ns after the copy changed. The flip then reaches the first stage before the next ``apb_clk`` edge, so a report right behind another is taken exactly three edges (30 ns) after the earlier one. The earlier flip came at most one cycle after the later report's pulse, so the later report's bit is set within 62 ns of its pulse, and ``irq`` rises within 72 ns, given as 63 and 73 ns. Reports that meet in the pending flag are sent as one, which sets the same bit. While ``apb_clk`` is stopped outside a reset, a flip waits at the first stage and later reports wait in the pending flag. The first edge after the clock starts again takes the flip, the bit is set on the third, and a waiting report is taken three edges after the first.

A core reset clears the error toggles and the pending flags on edge 6, and a cleared toggle is itself a toggle edge. The APB side therefore ignores toggle changes while it sees the core domain in reset, and it takes that indication from core tap 0 through a two-stage synchronizer, the same depth as the toggles'. Tap 0 falls four ``core_clk`` edges before the toggles are cleared, so its synchronizer's first stage takes the reset on the same ``apb_clk`` edge as the cleared toggle or earlier, and the edge detector, one stage behind the toggles, always sees the mask first. Tap 1 would lead by three edges and serve as well.

A report is kept when the first stage takes its flip on an earlier ``apb_clk`` edge than the first one that can take tap 0 low. Tap 0 falls after edge 2, four edges before the core domain enters reset, and an edge within the sampling window after that may already take it. A single report's flip is taken at most 13 ns after its pulse, so a report whose pulse starts 18 or more cycles before the edge on which the core domain enters reset sets its bit. A report right behind another is taken 30 ns after the earlier one, at most 42 ns after its pulse, and needs 47 cycles. For a report made while ``apb_clk`` was stopped, or less than 34 ns (63 ns right behind another) before it stopped, the same counts run from the clock's first edge after the stop, which takes the waiting flip. A report that still waits in the pending flag on edge 6 is cleared with it.

The core side's toggle-return synchronizer is cleared with the core domain. If the copy has not yet followed the cleared toggle when the core domain leaves reset, the core side sees a flip in flight and holds its next report until the copy has come back, which delays the report and loses none. After the release no error can fall inside the mask. The core copy of CTRL resets to 0x00, so no decoder starts a page before the first CTRL transfer, and the APB side starts that transfer only on the edge after it has seen the core out of reset, when the mask has already ended.

An APB reset does not touch the toggle synchronizers or their copies, so through the reset they follow the toggles, and the copies go on returning to the core side. A toggle that reaches the first stage on one of the last two edges in reset still shows an edge at the copy, on the edge on which the register file leaves reset or on the next one. IRQ_STATUS setting is therefore held off on those two edges. A report is dropped when the first stage takes its flip on an edge before the one on which the register file leaves reset, and kept when it takes it on that edge or later. A flip made more than the sampling window after the edge before that one cannot be taken earlier, so a report whose pulse starts less than 11 ns before the register file leaves reset, or later, sets its bit. A flip that reaches the first stage before the window of the edge before is taken by it, so a report whose pulse starts 14 ns or more before sets no bit. A report right behind another is taken three edges after the earlier one, and sets no bit when its pulse starts 43 ns or more before.

The first CTRL transfer after a core reset starts once the APB side sees tap 0 high. Tap 0 rises 4 ns before the core domain leaves reset. The synchronizer takes up to 30 ns (two stages and one edge lost to metastability), the request is raised on the next ``apb_clk`` edge, 10 ns later, and the crossing (1 ns), the core side's request synchronizer and the enable register take about 5 ns more. The enables therefore follow CTRL at most 41 ns after the core domain leaves reset, within the specification's 10 ``apb_clk`` cycles. When the APB domain is also in reset, the transfer starts on the edge after the register file leaves reset, and the same count runs from there.

Clock gates and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``. The gate opens while its domain's reset is asserted, because every register takes a synchronous reset and a closed gate would keep its old value through reset. The gates of the snapshot registers are the exception, because those registers have no reset and must not change in one.

In test mode a 2:1 mux replaces each synchronizer's output by its reset pin, so that the tester drives the resets directly. The mux is a module of its own (``reset_bypass``) inside the synchronizer, so that synthesis cannot merge it with the logic that the reset drives. In functional mode ``test_mode`` is 0 by case analysis, and the pin's path through the mux is not timed. The layout's repairs still merged the mux into the gates behind it (run T10), which gave the pin a timed path into the reset pipelines, so the functional constraints cut the setup path from each reset pin to the first stage of each reset pipeline. The test-path check proves on the netlist that with ``test_mode`` at 0 only the synchronized reset passes the bypass. In scan shift every reset latency is two edges shorter than above.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of 149.742 x 172.530 um, sized from its synthesized area for 46% starting utilization with the SRAMs counted, where the plan's first estimate was about 110 x 172 um (run record, P1 to P4). The four dictionary banks are stacked on the east edge, where their pins, which all lie on one edge of the macro, already face the logic without mirroring, and the page buffer is on the west edge near the north, mirrored so that its pins face east. Logic runs from the page buffer through the aligner and decoders to the gather beside the banks. Link, configuration, clock and test pins are at the north-west and lane pins on the south edge. Routing uses M1 to M6, with supply straps on M5 and M6 as the block's pins.

Top
~~~

The top's outline is a rectangle of width W and height H with a notch at the north-west for the scan DMA tile. The partitions stand in a three-by-three grid with the north-west place left to the notch, so one arrangement serves both revisions. Partitions in the west column are mirrored so that their link pins face the channel.

================================  ============================================================================
Region                            Contents
================================  ============================================================================
L-shaped region at the notch      page dispatcher and its eight link adapters
south strip, 32 um                eight staging FIFOs and each decoder's counters
channels, 12 um at most           link wires with their pipeline flops, lane and credit wires with repeaters
east strip, 0.06 W                APB register file (base revision only)
east channel, south row           APB register file and the error and page counters (narrow revision)
L-shaped region, at the corner    decoder 3's link stage (narrow revision)
beside the reset pins             the three reset synchronizers, between the east column and the east strip
================================  ============================================================================

The grid with its margins must fit in 0.94 W, so that the narrow revision keeps every partition and every south pin in place. The sizes below follow from the partition's outline in its LEF view (149.742 x 172.530 um), and each is rounded up onto the placement site of 0.054 x 0.270 um, so the layout scripts derive them again whenever the partition changes.

====================  ===========================================  ===========
Size                  Derivation                                   Value
====================  ===========================================  ===========
W (base)              (3 x 149.742 + 2 x 12 + 2 x 6) / 0.94         516.240 um
W (narrow)            0.94 W                                       485.298 um
H                     32 + 3 x 172.530 + 2 x 12 + 6                579.690 um
notch                 W / 4 by H / 4 of the base outline            129.060 x 144.990 um
====================  ===========================================  ===========

The notch is fixed in microns from the base outline and kept in the narrow revision, where it is 27% of the width, so the DMA pins on its inner edges do not move. Top routing uses M1 to M7. Over a partition only M7 is free, and it runs north to south, so lane wires cross the partitions on M7 while east-west wires use the channels. M8 and M9 carry power.

A lane word of the north or middle row leaves its partition through a repeater in the channel just below the lane pin, a north-row word is repeated again in the channel below the middle row, and every such word once more at the top of the south strip, each straight below its pin. Each segment across a partition is about 190 um of M7, which a BUFx6f drives with an edge of about 80 ps at the slow corner, against the limit of 320 ps. The staging FIFOs and the filter pins lie under the lane pins of their column, and only the last repeater's fan-out to the staging entries runs east or west, by up to about 100 um, so it is left to the repairs. Cells are kept out of the crossing of the channels at the dispatcher's corner, where every link but those of decoders 0 and 2 leaves the dispatcher. The crossing reaches 14 um west and 28 um east of the middle column's west edge and 16 um below and above the middle row's top (x 153.6 to 195.6 um, y 373.0 to 405.0 um). Decoder 3's link pins lie under it. In the base revision its link stage stands at the crossing's east edge, so the stage's wires cross that edge twice. The narrow revision places the stage in the dispatcher's region west of the crossing, because its layout did not route with the stage at the east edge. The regions guide global placement only and are dropped before legalization.

Power
-----

The top's grid is on M8 and M9, and M7 straps bring it down to the partitions' M6 pins. The partition's own grid has M1 rails, M2 followpins, and M5 and M6 straps. The static drop is within 2% of the supply per rail in all, of which 0.4% is allowed inside the partition and 1.6% in the top. The top's M8 and M9 straps are 1.6 um wide at 5.4 um for each rail, and its M7 straps 0.544 um at 10.8 um. The M7 straps come in VSS and VDD pairs. Over each partition one pair stands astride the partition's middle, 1.6 um apart, because the drop analysis feeds a hardened partition's current into each of its M6 pin straps there. Elsewhere the pairs are 2.7 um apart and centred on the channels between the columns, so that no cell in a channel is more than 7 um from a via stack of either rail. The row on the die's south edge is left out, because the south pins on M5 block most of its rail's via stacks. The drop analysis feeds the cluster from bumps of 16 um on a 40 um pitch for each rail, the first VDD bump centred 10 um and the first VSS bump 30 um from the south-west corner in both directions, each bump given as several feed points on the M9 straps beneath it, and counts 4 mW for each 256x64 SRAM and 7 mW for each 256x128 SRAM at full load.

Timing budgets
--------------

=====================  ==========================================================================
Boundary               Budget
=====================  ==========================================================================
DMA ports              350 ps outside the cluster
filter ports           450 ps outside the cluster
APB ports and irq      4 ns outside the cluster, against apb_clk
partition ports        650 ps of each cycle left to the top, inputs and outputs
crossings              one core_clk period in both modes, set as a maximum delay
reset pins             1 ns to the synchronizer's first stage in functional mode, and a 4 ns test input of the pin's own clock in scan shift, hold into the first stage not checked in either
=====================  ==========================================================================

Port budgets count from the mean clock arrival at the port registers, so each level's clock tree balances those registers. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets carry a 5% derate, and the SRAMs 10% because their Liberty is typical only, so every figure that rests on them is an estimate. SLVT cells are kept to at most 28% of each level's cells.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and chains are stitched by location after the first global placement. The partition has four chains and the top sixteen: eight that run through the four chains of one partition each, seven through the top's core flops and one through its APB flops. No chain mixes clocks or ends on a synchronizer's first stage, and the reset synchronizer stages are left off the chains. ASAP7's scan flops have only an inverted output, so chains may invert.
