Interface specification
=======================

The decode cluster takes encoded column pages from the scan DMA on one 512-bit AXI4-Stream link and delivers decoded 64-bit values on eight 256-bit valid/ready links to the filter cluster. Each of the eight ``page_decoder`` partitions decodes the pages addressed to it by ``dma_tdest`` and sends its values on the filter link of the same number. This document gives what is seen at the ports and registers of both levels, fully enough to verify from. Sizes come from the package ``pdc_pkg`` and are given here for ``ROW_LANES`` = 4.

Pages
-----

Byte and bit order
~~~~~~~~~~~~~~~~~~

A page is a byte string that starts on a 16-byte link word. Byte ``k`` of a link word is ``data[8k+7:8k]``. The payload is read as a bit stream in which bit ``j`` is bit ``j mod 8`` of payload byte ``j / 8``, so every packed field is read least significant bit first, as the Apache Parquet format packs its bit-packed runs. A field of width ``w`` at bit position ``p`` is the integer formed by stream bits ``p + w - 1`` down to ``p``. Multi-byte integers are little-endian.

Page header
~~~~~~~~~~~

The first link word of a page is its header. The payload starts in the next word.

========  =========================================================
Bytes     Field
========  =========================================================
0         kind (table below)
1         bit width ``w``
2 to 5    value count ``N``, unsigned
6 to 9    payload length ``B`` in bytes, unsigned
10 to 15  reserved, ignored
========  =========================================================

A page occupies ``1 + ceil(B / 16)`` link words, and the next page starts on the word after it. ``B`` may be any 32-bit value. A page may be longer than the page buffer, which is read as it fills. ``link_last`` (and ``dma_tlast`` at the top) marks the last word of a page. The decoder finds the end of a page from ``B``, and uses ``link_last`` only to count complete pages held in its buffer.

====  ===============  ==========  ========================================================
Kind  Name             Width       Payload
====  ===============  ==========  ========================================================
0     PLAIN            1 to 64     ``N`` fields of ``w`` bits
1     DICTIONARY       1 to 64     ``N`` fields of ``w`` bits, dictionary entries 0 to N-1
2     HYBRID           1 to 64     RLE/bit-packed hybrid runs of values
3     HYBRID_DICT      1 to 10     RLE/bit-packed hybrid runs of dictionary indices
4     DELTA            ignored     DELTA_BINARY_PACKED
====  ===============  ==========  ========================================================

Values of ``w`` bits are zero-extended to 64 bits. A DELTA page gives full 64-bit values, and its arithmetic wraps modulo 2^64.

Hybrid runs
~~~~~~~~~~~

A HYBRID or HYBRID_DICT payload is a sequence of runs, as the Apache Parquet format defines the RLE/bit-packing hybrid, but without its 4-byte length prefix and without a leading bit-width byte, because the header carries ``w``. Each run starts with a ULEB128 header ``h`` of at most 4 bytes.

- ``h`` odd: a bit-packed run of ``8 * (h >> 1)`` values, packed in ``w * (h >> 1)`` bytes.
- ``h`` even: a repeated run of ``h >> 1`` copies of one value, held in the next ``ceil(w / 8)`` bytes. Bits above ``w`` are ignored, for values and dictionary indices alike.

Runs follow one another until ``N`` values have been delivered. Values of the last run beyond ``N`` are padding and are dropped. Payload bytes after the run that delivers the last value are ignored.

Delta pages
~~~~~~~~~~~

A DELTA payload follows the Apache Parquet format's DELTA_BINARY_PACKED encoding with these bounds.

- Page header: block size in values (ULEB128, at most 2 bytes, a nonzero multiple of 128), miniblocks per block ``M`` (ULEB128, 1 byte, one of 1, 2, 4, 8 or 16, with ``block size / M`` a multiple of 32), total value count (ULEB128, at most 5 bytes, equal to ``N``) and the first value (zigzag ULEB128, at most 10 bytes).
- Each block: the minimum delta (zigzag ULEB128, at most 10 bytes), then ``M`` width bytes, then the miniblocks that hold values.
- A miniblock of width ``v`` holds ``block size / M`` deltas of ``v`` bits (0 to 64). Value ``k`` is value ``k - 1`` plus the minimum delta plus delta ``k``.
- In the last block, the miniblocks that hold no value occupy no payload, whatever their width bytes hold. A miniblock of width 0 occupies no payload.
- The last used miniblock is padded to its full length, and its padding is dropped.

Malformed pages
~~~~~~~~~~~~~~~

The decoder checks each page header, run header, delta header and segment. A segment is the payload of a PLAIN or DICTIONARY page, one hybrid run, or one delta miniblock.

==========  ====  ==============================================================================
Error       Code  Condition
==========  ====  ==============================================================================
KIND        1     kind above 4
WIDTH       2     ``w`` outside its range for the kind, or a used miniblock wider than 64
COUNT       3     ``N`` = 0, a DICTIONARY page with ``N`` above 1024, a run of 0 values, or a delta total count other than ``N``
VARINT      4     a ULEB128 field longer than its bound
OVERRUN     5     a header or segment that does not end within the ``B`` payload bytes while values remain
BLOCK       6     a delta block size or miniblock count outside its bounds
==========  ====  ==============================================================================

A page header is checked for KIND, then WIDTH, then COUNT, and the delta header's fields in stream order. The first fault found gives the code. A field that ``B`` cuts short before its bound is OVERRUN, whatever the bytes past ``B`` hold. The last run and the last used miniblock must end within ``B`` with their padding. A used miniblock wider than 64 is reported when it is reached, after the values of the miniblocks ahead of it, although its width byte lies in the block header.

The values of every segment ahead of the fault are delivered in order, and the first value of a DELTA page is delivered before any fault in a block header. The decoder then sends one error word (``keep`` = 0, ``last`` = 1, data 0), pulses ``stat_error`` with the code, delivers nothing more of that page and starts the next page at word ``1 + ceil(B / 16)`` after the faulty page's header. A malformed DICTIONARY page writes no entry.

Decoded values
--------------

Issue groups and lane words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values leave a decoder in page order, in lane words. A lane word holds one issue group of 1 to 4 values in slots 0 upwards, slot ``i`` in ``lane_data[64i+63:64i]``, with ``lane_keep`` bit ``i`` set for each value. Unused slots are 0. ``lane_last`` is set on the word that holds the last value of a page, and on the error word.

A group never spans two segments or two pages. Within a segment of width ``w`` the groups hold ``n = min(ROW_LANES, floor(128 / w))`` values each, except the last, which holds the rest. A repeated run and a delta miniblock of width 0 have ``n = ROW_LANES``. The first value of a DELTA page is a group of its own.

==========  ================
Width       Values per group
==========  ================
1 to 32     4
33 to 42    3
43 to 64    2
==========  ================

A DICTIONARY page sends no lane word unless it is malformed. Its entries replace the dictionary for later HYBRID_DICT pages. Entry ``i`` is held in bank ``i mod 4`` at address ``i / 4``.

Ordering
~~~~~~~~

Every group, whatever its page kind, passes the decoder's one in-order path, so a page of any kind may follow a page of any other kind without a gap in the rules. Writes of a DICTIONARY page take effect before any read of a later page, and after every read of an earlier page. A HYBRID_DICT page whose index reaches an entry that no DICTIONARY page has written since reset delivers an undefined value for it, and an index at or above the last dictionary's ``N`` delivers the entry left there by an earlier dictionary.

Dictionary bank conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

The four indices of a group are looked up in the four banks. Indices that fall in one bank at one address are served by one read. Indices that fall in one bank at different addresses are served in slot order, one read a cycle, and the group waits until all are served. Conflicts change only the timing, never the values or their order. A page whose indices all fall in one bank at different addresses runs at one value per cycle. With no conflict, the values of an index group reach ``lane_data`` at most six cycles after the group enters the dictionary gather.

Partition ports
---------------

All ports are on ``core_clk``. Every input is captured by a flop near its pin and every output comes from a flop. Because ``core_rst_n`` passes its own input flop, the partition leaves reset on the edge after the first one that samples ``core_rst_n`` high, and a link word offered before that edge is ignored. The top releases the partitions and its own link adapters on the same edge, so this never costs a word there.

===================  ===  =====  ============================================================
Port                 Dir  Bits   Description
===================  ===  =====  ============================================================
core_clk             in   1      clock
core_rst_n           in   1      synchronous reset, active low
scan_en              in   1      scan shift enable, opens every clock gate
scan_in              in   4      scan chain inputs
scan_out             out  4      scan chain outputs
link_valid           in   1      a link word is offered
link_data            in   128    link word
link_last            in   1      last word of a page
link_credit          out  1      one-cycle pulse that returns one link credit
lane_valid           out  1      a lane word is sent
lane_data            out  256    values, slot 0 in the low bits
lane_keep            out  4      one bit for each valid slot
lane_last            out  1      last word of a page, or error word
lane_credit          in   1      one-cycle pulse that returns one lane credit
cfg_enable           in   1      the decoder may start a new page
stat_busy            out  1      a page is held or being decoded
stat_page_done       out  1      one-cycle pulse when the last group of a page, or its error word, is issued
stat_error           out  1      one-cycle pulse when a malformed page is detected
stat_error_code      out  4      code of the last error, held until the next one
===================  ===  =====  ============================================================

Link
~~~~

The sender starts with 256 credits after reset, spends one for each word it sends with ``link_valid`` and gets one back with each ``link_credit`` pulse. It never sends without a credit, and never in the cycle after one in which it sent a word, so a decoder takes at most 64 bits a cycle, which is its share of the cluster's input bound. The page buffer's single SRAM port then serves one write and one read in every two cycles while the buffer holds data. The decoder returns a credit when a word leaves its buffer for the bit aligner, or, for a word that went straight into the aligner, when the aligner takes it. A word sent with a credit is never lost.

Lane
~~~~

The decoder starts with 6 lane credits after reset (the depth of the top's staging FIFO), spends one for each lane word and gets one back with each ``lane_credit`` pulse. It sends at most one word a cycle.

Control and status
~~~~~~~~~~~~~~~~~~

While ``cfg_enable`` is low, a decoder finishes the page that it has started and starts no new one. ``stat_busy`` is high while the decoder holds a page in its buffer, has one in progress, or holds decoded values that it has not yet sent.

Cluster ports
-------------

==============  ===  =====  ==========  ======================================================
Port            Dir  Bits   Clock       Description
==============  ===  =====  ==========  ======================================================
core_clk        in   1                  decode clock, 1.0 GHz
apb_clk         in   1                  register clock, 100 MHz, asynchronous to core_clk
core_rst_n      in   1                  core domain reset, active low, synchronized to core_clk
apb_rst_n       in   1                  APB domain reset, active low, synchronized to apb_clk
scan_en         in   1                  scan shift enable
test_mode       in   1                  test mode, bypasses the reset synchronizers
scan_in         in   16                 scan chain inputs
scan_out        out  16                 scan chain outputs
dma_tvalid      in   1      core_clk    AXI4-Stream beat valid
dma_tready      out  1      core_clk    AXI4-Stream ready
dma_tdata       in   512    core_clk    four link words, word ``i`` in bits ``128i+127:128i``
dma_tkeep       in   64     core_clk    byte enables
dma_tlast       in   1      core_clk    last beat of a page
dma_tdest       in   3      core_clk    decoder number
filter_valid    out  8      core_clk    one per filter link
filter_ready    in   8      core_clk    one per filter link
filter_data     out  2048   core_clk    link ``i`` in bits ``256i+255:256i``
filter_keep     out  32     core_clk    link ``i`` in bits ``4i+3:4i``
filter_last     out  8      core_clk    one per filter link
apb_psel        in   1      apb_clk     APB select
apb_penable     in   1      apb_clk     APB enable
apb_pwrite      in   1      apb_clk     APB write
apb_paddr       in   12     apb_clk     byte address
apb_pwdata      in   32     apb_clk     write data
apb_prdata      out  32     apb_clk     read data
apb_pready      out  1      apb_clk     ready
apb_pslverr     out  1      apb_clk     error response
irq             out  1      apb_clk     interrupt, active high
==============  ===  =====  ==========  ======================================================

DMA link
~~~~~~~~

A beat is taken on a rising edge of ``core_clk`` with ``dma_tvalid`` and ``dma_tready`` high. Every beat of a page carries the page's decoder number in ``dma_tdest``, and ``dma_tlast`` marks the page's last beat. A page's words are sent in order, four to a beat, word 0 first. Beats for different decoders may be interleaved in any way, and pages for one decoder are decoded in the order in which their beats arrive. In a beat without ``dma_tlast`` every keep bit must be set. In the last beat of a page, a word whose 16 keep bits are all 0 is dropped and every other word is sent whole. The last beat of a page holds the page's last word, so a beat with every keep bit 0 is not allowed.

``dma_tready`` comes straight from a flop. It is low from the edge before the core domain enters reset until the edge on which it leaves reset (Resets), and it falls when the beat buffer of any decoder stays full, so a filter link that is held not ready for long stops the whole DMA link once its decoder's buffers fill.

Filter links
~~~~~~~~~~~~

Filter link ``i`` carries the lane words of decoder ``i`` unchanged. A word moves on a rising edge with ``filter_valid[i]`` and ``filter_ready[i]`` high. Once ``filter_valid[i]`` is high, it and the word stay unchanged until the word moves or a core reset clears the link. ``filter_valid``, ``filter_data``, ``filter_keep`` and ``filter_last`` come from flops, and ``filter_ready`` reaches only the staging FIFO, so no combinational path runs from an input to an output. With ``filter_ready`` held high a link carries one word a cycle. Each link is independent of the others.

APB registers
~~~~~~~~~~~~~

Outside reset every access completes with no wait state, and ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops. An access to an address that is not listed completes with ``apb_pslverr`` high, reads 0 and changes nothing. A write to a read-only register is ignored without an error. Bits outside the named fields read 0 and ignore writes.

Around an APB reset ``apb_pready`` is held low (Resets), and an access whose access phase meets it low waits. ``apb_prdata`` and ``apb_pslverr`` are loaded again on every edge of an access phase in which ``apb_pready`` is low. An access that waited into or through a reset therefore completes after it, a read returns what the registers hold after the reset, and a write takes effect after the reset.

=======================  ==========  ======  ====================================================
Address                  Name        Access  Contents
=======================  ==========  ======  ====================================================
0x000                    CTRL        RW      [7:0] decoder enable (``cfg_enable``), reset 0xFF
0x004                    IRQ_ENABLE  RW      [7:0] error interrupt enable, reset 0
0x008                    IRQ_STATUS  W1C     [7:0] decoder ``i`` has reported a malformed page
0x00C                    STATUS      RO      [7:0] decoder busy (bit ``i`` is decoder ``i``'s ``stat_busy``, and words in the staging FIFO of link ``i`` are not counted), [8] core domain in reset, [9] CTRL transfer pending, [10] snapshot pending, the same as SNAPSHOT bit 0
0x010                    SNAPSHOT    RW      write 1 to bit 0 to take a snapshot; bit 0 reads 1 until it is taken
0x014                    ERROR_CODE  RO      snapshot of ``stat_error_code``, decoder ``i`` in bits [4i+3:4i]
0x100 + 0x10 * i         PAGES       RO      snapshot of decoder ``i``'s page count
0x104 + 0x10 * i         VALUES      RO      snapshot of decoder ``i``'s value count, low 32 bits
0x108 + 0x10 * i         ERRORS      RO      snapshot of decoder ``i``'s malformed page count
=======================  ==========  ======  ====================================================

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a flop on ``apb_clk``, and follows them one ``apb_clk`` edge later. An error that sets a bit on the edge of a write that clears it leaves the bit set.

Every error report sets its bit, however closely reports follow one another. Outside a reset the bit is set within the times below, counted from the ``core_clk`` edge on which ``stat_error`` rises. For a report made while ``apb_clk`` is stopped, or less than these times before it stops, the times count from its first edge after the stop. A report that comes while the decoder's previous report is still crossing to ``apb_clk`` waits for it.

==========================================  ===============  ===========
Report                                      IRQ_STATUS bit   ``irq``
==========================================  ===============  ===========
single                                      34 ns            44 ns
right behind another of the same decoder    63 ns            73 ns
==========================================  ===============  ===========

The counters are kept on ``core_clk`` and cleared by the core reset. PAGES counts ``stat_page_done`` pulses, so it counts every page, DICTIONARY and malformed pages included, VALUES counts the set ``lane_keep`` bits of the lane words sent, and ERRORS counts ``stat_error`` pulses. A snapshot copies all counters and ``stat_error_code`` on one ``core_clk`` edge, and a count that changes on that edge is taken with its old value. The copies become readable on the APB side when SNAPSHOT bit 0 reads 0. A write of 1 while bit 0 reads 1 joins the pending snapshot, which may be taken before that write. A write on the edge on which the pending snapshot completes starts a new one. While the core domain is in reset, a snapshot completes without waiting and every copy reads 0.

A write to CTRL is carried to the decoders by a handshake between the clocks and reaches them within 10 ``apb_clk`` cycles. While both clocks run outside a reset, a read whose access phase starts 10 or more ``apb_clk`` edges after the edge on which a CTRL write completes returns STATUS bit 9 at 0, and one whose access phase starts 7 or more edges after a write of 1 to SNAPSHOT completes returns SNAPSHOT bit 0 and STATUS bit 10 at 0. After either reset ends, the APB side sends CTRL again without a write. The core copy of CTRL (``cfg_enable``) is cleared by the core reset, so after a core reset no decoder starts a page until that first transfer has arrived. It arrives within 10 ``apb_clk`` cycles of the edge on which the core domain leaves reset, or of the edge on which the APB register file leaves reset if that comes later. Beats that the DMA sends in that time wait in the page buffers. An APB reset alone does not touch the core copy, so the decoders keep their enables until CTRL's reset value arrives.

Resets
------

Both resets are synchronous. Each reset pin is sampled by a two-stage synchronizer of its own clock, so a reset is asserted and released on clock edges, and no reset pin reaches any register in another way. Both clocks must run while either reset is held, and the minimum lengths below count running cycles. A reset pin held low while its clock is stopped clears nothing. Either clock may stop outside a reset. Errors reported while ``apb_clk`` is stopped set their bits once it runs again, unless a core reset follows within the window given below. After a core reset no decoder starts a page until ``apb_clk`` has carried CTRL, so ``apb_clk`` must run until then. A CTRL write and a snapshot wait for ``core_clk``. A register is in reset on every edge on which it samples its reset low, and it leaves reset on the first edge on which it samples it high again.

Every register of the core domain, in the top and in all eight decoders, enters and leaves reset on the same ``core_clk`` edge. ``dma_tready`` and ``filter_valid`` come straight from flops that are cleared one edge earlier and are held low until the core domain has left reset. In the same way ``apb_pready`` falls one ``apb_clk`` edge before the APB register file enters reset and rises on the edge on which it leaves reset. Each of these flops is clocked on every edge of its clock, so no clock gate can skip the edge that clears it. No port therefore accepts a transfer on an edge on which the logic behind it is in reset.

The table counts edges of the reset's own clock. Edge 1 is the first edge after the pin changes that meets the synchronizer's setup time, and a pin change close to an edge can take one edge more.

================  =========  ===========================================================================
Pin change        Edge       Effect
================  =========  ===========================================================================
core_rst_n falls  1 to 5     DMA beats and filter words move as usual, and are then lost with the rest of the core state
core_rst_n falls  after 5    ``dma_tready`` and ``filter_valid`` low
core_rst_n falls  6          every core register enters reset
core_rst_n rises  6          every core register leaves reset
core_rst_n rises  after 6    ``dma_tready`` high
core_rst_n rises  7          first DMA beat taken, at the earliest
apb_rst_n falls   1 to 3     accesses complete as usual, and the reset then clears what they wrote
apb_rst_n falls   after 3    ``apb_pready`` low
apb_rst_n falls   4          APB register file enters reset, and ``irq`` is low after this edge
apb_rst_n rises   4          APB register file leaves reset, and ``apb_pready`` is high after this edge
apb_rst_n rises   5          first access completes, at the earliest
================  =========  ===========================================================================

After a core reset ``filter_valid`` rises only once its decoder has sent a lane word.

At power-up the synchronizers and the pipelines hold unknown values until the reset has passed through them. With a reset pin low as the clocks start, the ports may therefore hold any value in these windows, and the neighbours must stay in reset or ignore them until the window has passed.

================================  ==========================
Port                              Undefined at power-up
================================  ==========================
``dma_tready``, ``filter_valid``  ``core_clk`` edges 1 to 5
``apb_pready``                    ``apb_clk`` edges 1 to 3
``irq``                           ``apb_clk`` edges 1 to 4
================================  ==========================

=============  ==============================================  ======================================
Reset          Minimum length (low)                            Clears
=============  ==============================================  ======================================
core_rst_n     8 ``core_clk`` cycles and 4 ``apb_clk`` cycles  every core_clk register but those below
apb_rst_n      4 ``apb_clk`` cycles and 8 ``core_clk`` cycles  every apb_clk register but those below
=============  ==============================================  ======================================

No reset clears the registers in the next table. None of them reaches an output before it has been loaded, and the four-state run from power-up, with both resets at their minimum length, shows no unknown control output from the fifth ``core_clk`` edge and the third ``apb_clk`` edge after the release on. That run does not watch the data outputs (``apb_prdata``, ``filter_data``), which are qualified by ``apb_pready`` and ``filter_valid``.

=================================================  ========  ===========================================================
Registers                                          Clock     Loaded
=================================================  ========  ===========================================================
reset synchronizer stages and reset pipelines      both      from the reset pin on every edge
CTRL hold word                                     apb_clk   when a CTRL transfer starts, and read only by that transfer
level synchronizers (busy bits, STATUS bit 8)      apb_clk   from the core domain on every edge
error toggle synchronizers and their copies        apb_clk   from the error toggles on every edge
acknowledge synchronizers                          apb_clk   from the core domain on every edge
``apb_prdata``, ``apb_pslverr``                    apb_clk   on every edge
snapshot words (counts and error codes)            core_clk  on a snapshot capture, and read only through the APB copies
beat, link, buffer, lane and staging words         core_clk  before the valid flag that qualifies them is set
SRAM read registers                                core_clk  from the SRAM on every edge
bit aligner offsets, slots and skip counts         core_clk  ``offset_issue`` and ``offset_copy`` at each segment start, the skip counts at each seek and the slots with each word taken, before they are read
decoder pipeline fields                            core_clk  with the step, segment or group that they belong to (run decoder, segment issue, field extractor, delta decoder)
gather queue entries, tracks and crossbar words    core_clk  with the index group that they belong to
=================================================  ========  ===========================================================

The ``apb_clk`` term of a core reset lets the APB side see the reset and drop its requests before the core side leaves reset. The ``apb_clk`` term of an APB reset lets the core side see those requests fall and the APB side see the acknowledges fall before the register file can start a new transfer. The derivation is given in the design plan, section Clocks, resets and modes.

A reset of one domain leaves the other working.

- Core reset alone: the decoders' buffers, the beat buffers and the staging FIFOs are cleared, and pages in progress are lost, so the DMA restarts each decoder's stream at a page header. APB accesses go on. SNAPSHOT completes at once with every copy at 0, STATUS bit 8 reads 1, and a CTRL write is held and sent when the core domain leaves reset. A snapshot taken before the reset keeps its values until the next one. A core reset sets no IRQ_STATUS bit. An error report sets its bit if its ``stat_error`` pulse starts 18 or more ``core_clk`` cycles before the edge on which the core domain enters reset, or 47 or more for a report right behind another of the same decoder. A later report may be lost. For a report made while ``apb_clk`` was stopped, or less than 34 ns (63 ns right behind another) before it stopped, these counts run from the clock's first edge after the stop.
- APB reset alone: the APB registers take their reset values, and ``irq`` falls as the table gives. Decoding goes on, with the decoders keeping their enables until the APB side sends CTRL's reset value after the reset ends. An error report sets its bit if its ``stat_error`` pulse starts less than 11 ns before the edge on which the APB register file leaves reset, or later. One that starts 14 ns or more before that edge sets no bit, or 43 ns or more for a report right behind another of the same decoder.

STATUS bit 8 follows the core domain through a two-stage synchronizer on ``apb_clk``. It rises at least 6 ns and at most 3 ``apb_clk`` cycles after the edge on which the core domain enters reset, and falls in the same way after the edge on which it leaves reset. A snapshot requested while bit 8 still reads 1 after the release completes at once with every copy at 0, which is what the counters hold, because no decoder starts a page before the first CTRL transfer.

Test mode
---------

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``test_mode`` replaces each synchronizer's output by its reset pin, so the tester drives the resets directly and every latency in the reset table is two edges shorter. ``test_mode`` must be 0 in functional operation. Every register is on a scan chain except the two stages of each reset synchronizer. No chain mixes the two clocks. ASAP7's scan flops have only an inverted output, so a chain may invert between its input and output. ``scan_en`` opens every clock gate.
