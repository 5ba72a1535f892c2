Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. Later changes to the architecture and the cases of a second reading of the plan are listed after them. The last column names the test or run that covers each finding, and its state is kept in the run record.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four staging entries and a five-register credit loop a decoder sends 4 words in 5 cycles (3.2 values a cycle), and with a channel flop each way 4 in 7.
     - high
     - Six entries, no pipeline flop on lane or credit wires, the loop counted in the specification, a south strip of about 32 um.
     - Partition bench ``workload`` (credits returned as the top returns them), cluster bench ``workload`` with ``filter_ready`` high, top placement timing of the longest lane wires.
   * - R2
     - The top's adapters left reset one edge before the decoders and took a DMA beat while every decoder was still in reset.
     - high
     - One reset pipeline depth to every core register, top included; ``dma_tready`` and ``filter_valid`` forced low by the asynchronously asserted synchronizer output; ``apb_pready`` low in APB reset.
     - Cluster bench ``core_reset``, ``apb_reset`` and ``reset_min``.
   * - R3
     - Index group {0, 4, 8, 12} needs four bank cycles while three more groups are already in flight with nowhere to wait.
     - high
     - An index queue ahead of the serializer, and issue only while a registered count shows a free queue slot for every group in flight.
     - Partition bench ``conflicts`` (one-bank pages, random and repeated indices) and the queue assertion in the gather.
   * - R4
     - Three lost cycles per run or block boundary give 1.6 values a cycle on alternating runs of 8.
     - high
     - The next run or block header is decoded ahead, so a boundary between runs of 12 or more values costs no cycle; shorter runs have a stated cost.
     - Partition bench ``workload`` and ``short_runs`` (figure ``short_run_values_per_cycle``).
   * - R5
     - Credit-paced link writes between aligner reads waste read slots of the single-port page buffer at 16 bits a value.
     - high
     - A two-word holding FIFO whose writes yield to reads, and a bypass for a word that reaches an empty buffer.
     - Partition bench ``rate16`` (figure ``rate16_values_per_cycle``) and cluster bench ``workload``.
   * - R6
     - One feed point per bump on a 40 um grid gives 1.7% to 2.0% of drop in the top, over its share.
     - high
     - Bumps of 16 um at 40 um per rail, each given as several feed points; wide M8 and M9 straps; 0.4% in the partition and 1.6% in the top.
     - First power-grid run of each level with the drop per rail (not run yet).
   * - R7
     - The last group of a dictionary page and the first group of a following delta page reach the lane FIFO in the same cycle.
     - medium
     - Every group passes the gather's queue in issue order, so the lane FIFO has one writer (see C1).
     - Partition bench ``pairs`` (every ordered pair of kinds).
   * - R8
     - Four 40-bit fields at offset 100 reach past the 256-bit window, and PLAIN INT64 at offset 0 wraps the 8-bit offset.
     - medium
     - n = min(4, floor(128 / w)) fields a cycle, registered with the widths.
     - Partition bench ``kinds`` (widths 32, 33, 42, 43 and 64 at offsets 0 and 127, PLAIN INT64).
   * - R9
     - A counter gated by its increment keeps its old value through a synchronous reset.
     - medium
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - Cluster bench ``core_reset`` reads every counter after a mid-traffic reset; four-state simulation after reset.
   * - R10
     - The plan's own flops and muxes give about 25,000 top cells against the estimate of 16,000.
     - medium
     - The first synthesis gives the count and the planned size follows it.
     - First synthesis of both levels in the run record.
   * - R11
     - A notch of a quarter of the current width moves the DMA pins 5.8 um west in the narrow revision.
     - medium
     - The notch is set in microns from the base outline and kept.
     - Pin comparison between the two revisions.
   * - R12
     - With link j held, decoder j's buffers fill and ``dma_tready`` falls for every decoder.
     - low
     - The integration notes require independent acceptance of each filter link and state the DMA's interleave rule.
     - Cluster bench ``held_link``.
   * - R13
     - A width-0 miniblock, or an unused miniblock with a nonzero width byte, is decoded as payload.
     - low
     - Width 0 consumes nothing and unused miniblocks are skipped.
     - Partition bench ``delta_edges``.
   * - R14
     - Synthesis merges the duplicated offset registers.
     - low
     - The synthesis script keeps them.
     - First placed timing report of the partition.

Changes after the plan review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Run and delta groups delayed to the gather's fixed latency still overtake a dictionary group that a bank conflict holds back.
     - high
     - Every group, of any kind, passes the gather's queue and serializer in issue order; value groups pass without a bank access.
     - Partition bench ``pairs`` and ``conflicts``.
   * - C2
     - A queue of four groups limits issue to four groups in the six or seven cycles that a credit takes from issue back to the issue point.
     - medium
     - The queue holds eight groups and the lane FIFO twelve, each behind its own credit pool at the issue point.
     - Partition bench ``workload`` and the queue and FIFO assertions.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Back-to-back beats to one decoder at 16 bits a value: the aligner takes every other port cycle, so in ten cycles eight words arrive and five are written, and the two-word holding FIFO loses one.
     - high
     - A full holding FIFO takes the SRAM port ahead of the aligner, so at most one word a cycle arrives and none is lost; the credits cover the SRAM, the holding FIFO and the read-ahead queue together.
     - Partition bench ``rate16`` and ``backpressure`` (link at one word a cycle), the page buffer's overflow assertion, cluster bench ``mixed``.
   * - S2
     - A HYBRID_DICT page whose last groups all fall in one bank (four bank cycles a group) is followed at once by a page of another kind, so the later page's values could reach the lanes ahead of the earlier page's last values, and a DICTIONARY page right after it could overwrite entries that the earlier page still reads.
     - high
     - None needed. Every group passes the gather's queue and serializer in issue order (C1), so a later group waits behind the conflicting ones. In the directed case 51 value groups, 48 dictionary write groups and 4 error words entered the gather while a conflicting group was served, and every lane word arrived in order with its value.
     - Partition bench ``hazards``, case ``overtake`` (passes).
   * - S3
     - ``core_rst_n`` falling at an arbitrary time drove ``dma_tready`` and ``filter_valid`` low through the synchronizer's clear and a gate after their flops, so both ports changed between clock edges, inside the neighbours' setup window.
     - high
     - Reset assertion is synchronized as well as release (H1 to H9 below): both ports come straight from flops, cleared from the core reset pipeline's second tap.
     - Cluster bench ``reset_edges``: the ports and the APB outputs may change only at their clock's edges, with the reset pins driven at many phases (passes). Test-path check: the ports come from flops.
   * - S4
     - A core reset falling while the APB side copies a status word: the snapshot registers' gates opened in reset, so the copies changed within the APB flops' setup window, one edge before the APB side saw the core in reset.
     - high
     - The snapshot words and the APB-side CTRL word are held, not reset, and their gates open only on a capture. Only the strobes are reset.
     - Cluster bench ``reset_status``: a core reset at every offset of a snapshot transfer reads all old counts or all zeros (both seen, passes). RTL assertion: the snapshot words change only on a capture.
   * - S5
     - The last 124-bit group of a 31-bit run starts in word k, and a run header at byte 15 of word k+1 puts the next run in word k+2, so the aligner must move its window by two words at once. DELTA block headers of 2 to 26 bytes at every byte of a word give the same.
     - medium
     - None needed. Every such boundary decodes correctly. With late lane credits the window moves by two words at once 102 times and by three words 9 times. At full rate the header is not yet decoded when a short segment ends, and the window then moves one word at a time.
     - Partition bench ``hazards``, case ``window_jump``, at full rate and with late lane credits (passes). The bench checks lane order and values only, so it does not show by itself that a move of two words took place.
   * - S6
     - An APB reset while the CTRL request is up forced the CTRL word to its reset value while the core side still sampled it; after a core reset the decoders ran on enables of 0xFF until the CTRL word was sent again.
     - medium
     - The CTRL word has no reset and loads only when a transfer starts; the decoders' enables reset to 0 and follow the first transfer after a core reset, within 10 ``apb_clk`` cycles.
     - Cluster bench ``reset_ctrl`` (passes); RTL assertions on the CTRL word and the enables.

Review of the changes
---------------------

The changes C1, C2 and S1 were reviewed in the same way, against the requirements and the RTL as written, by counting cycles and credits through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - An index group now also passes the two delta stages, so from the extractor's output to ``lane_data`` it takes eight cycles, and the six-cycle figure holds only from the gather's input.
     - medium
     - The specification states the figure from the gather's input, where the dictionary gather starts, and an assertion in the gather checks it.
     - Gather latency assertion in every bench run.
   * - V2
     - A link that sends a word every cycle keeps the holding FIFO full, so writes take the port for up to about 250 cycles and the aligner reads nothing meanwhile.
     - medium
     - The sender leaves an idle cycle after each word (64 bits a cycle, the decoder's share of the input bound), and the link adapters keep to it; the header cost above 64 bits a cycle at 16 bits a value is stated.
     - Partition bench ``rate16`` and ``workload``, the bench's link checker, cluster bench ``workload``.
   * - V3
     - The lane credit loop is eleven cycles against twelve credits, so one more pipeline stage drops issue to 12 groups in 13 cycles.
     - low
     - The loop is written in the plan as its stages, and the credits are kept at the loop plus one.
     - Partition bench ``workload`` figure.
   * - V4
     - ``stat_busy`` falls when a page's last group is issued while up to twelve of its lane words wait in the lane FIFO.
     - low
     - ``stat_busy`` stays high while any group is between the issue point and the lane port.
     - Cluster bench ``apb`` reads STATUS with ``filter_ready`` low.
   * - V5
     - The eight-group queue and twelve-group FIFO add about 5,600 flops to the partition.
     - low
     - The partition's outline follows its first synthesis (R10).
     - First synthesis in the run record.

Review of the top's floorplan change
------------------------------------

The change of the top's floorplan for routing (run record, T5 and T6) was reviewed in the same way: filter pins in the order of the lane pins, lane repeaters in the channels kept from the repairs, gates joining their regions without wide nets, the regions dropped after global placement, and a cell-free crossing at the dispatcher's corner. The review worked through a placed and globally routed copy of the base revision and fresh floorplans of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the repairs kept off every lane net, the last segment of decoder 0's ``lane_data[211]`` runs 202 um south and 50 um east to its staging entries, and its edge reaches 503 ps against 320 ps, on 40 nets and 204 pins.
     - high
     - A third repeater stands at the top of the south strip under each north- and middle-row lane pin, and its fan-out to the staging entries is left to the repairs.
     - T6, electrical check of the top's sign-off run.
   * - F2
     - Global routing still stopped with 214 to 241 tracks of overflow at the east edge of the crossing's blockage.
     - high
     - The crossing was widened to 38 x 22 um, the electrical repair on the global routes was left out, and detailed routing may start from at most 80 congested places, after which the router's own check decides.
     - T6, 63 places before detailed routing and 0 violations after it.
   * - F3
     - The layer setting of the lane nets and the failing-path reports of the top's later stages are commands of the layout tool alone, which another OpenROAD does not have.
     - medium
     - The layer setting is dropped, because the router did not keep it, and the reports of both levels go through the tool hooks. The partition, rebuilt with its hooks, came out byte-identical, so its sign-off run stands.
     - The partition's rebuild compared file by file.
   * - F4
     - The integration notes gave the east pins' shift in the narrow revision as 23.4 um, where it is 30.942 um.
     - low
     - The notes give 30.942 um and the order of the filter pins.
     - The revision check on both revisions' pins.

The review found sound: every pin off the east edge keeps its place and layer in fresh floorplans of both revisions, and the 120 east pins move 30.942 um in order; the filter pins are on M5 tracks at least 0.096 um apart and within their decoder's span; the 190 um M7 segments give about 110 ps of delay and an 80 ps edge from a BUFx6f; the lane paths keep +391 ps of setup and +94 ps of hold. It also noted that the filter pins now follow the partition's lane pins, so a new hardening of the partition that moves them moves the hand-off pins as well.

Review of the changes after the top's first sign-off run
--------------------------------------------------------

The changes that the first sign-off run of the routed top called for (run record, T7) were reviewed in the same way: the bounds on the resets and scan ports, the test-path check that proves the scan exceptions, the feed-drop check that stands in for the drop at the partitions, and the port buffers, lane repeaters, M8 and M9 straps and bump rows of the layout. The review timed a small netlist of the reset path in the open-source timer, with and without the clear arcs, and ran the test-path check on a netlist of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``dma_tready`` and ``filter_valid`` are the ready and valid flops gated by the synchronized core reset, so ``core_rst_n`` reaches them through the synchronizer's clear. With a 10 ns bound on the reset's other paths, a delay of 8 to 9.65 ns passes, and ``dma_tready`` could stay high through a whole reset of the shortest length.
     - high
     - ``core_rst_n`` keeps a 1 ns bound to both port groups, in the flow's constraints too. The timer does not trace the clear arc, so the bound holds the bypass gate's term, which drives the same wires.
     - Superseded by the synchronous resets (S3): no reset pin reaches a port, and every bound is 1 ns. The T8 sign-off run had read -0.61 ns on this bound (base).
   * - G2
     - The test-path check stops at the clear pins and takes the synchronizer's output as a free input, so it passes a netlist in which ``dma_tready`` follows ``core_rst_n`` within 166 ps.
     - high
     - No exception rests on that half of the check any more: the reset bounds follow the reset lengths of the interface specification. The check's reset half shows only that the bypass gate does not depend on the reset while ``test_mode`` is 0. It does not follow the cleared flops' outputs, and this weakness is not mended.
     - Superseded by the synchronous resets (S3): the check now proves that each reset pin reaches only its synchronizer's first stage and gates that ignore it with ``test_mode`` at 0, and that the handshake ports come from flops.
   * - G3
     - The bump rows rest on an alignment that the integration notes did not ask for. A grid 20 um further north puts the VSS row 50 um from the south edge, farther than in T7, which failed.
     - medium
     - The integration notes give the first bump centre of each rail and ask for those places. Other offsets have not been analysed.
     - Integration notes, Power.

The review found sound: the shift-clock multicycles on the scan ports put the hold check back on the launch edge, no scan output shares a net with a functional output, and the scan inputs reach only scan inputs of flops and partitions; the shift mode's 10 ns crossing bound and its dropped removal check on the synchronizers' clears; the M8 and M9 straps keep 1.1 um between rails against 1.0 um of wide-metal spacing; every bump lies inside the narrow outline and off the notch; the port buffers keep every pin in place and come from the same netlist in both revisions. It also noted that the feed-drop check's figures on T6 were over the top's share on VSS, and that it assumes the partition's own analysis covers its M6 pins from the top's M7 connections down.

Review of the change to synchronous reset assertion
---------------------------------------------------

The change that synchronizes each reset for its assertion as well as its release (S3) was reviewed in the same way, by one reviewer who had the requirements, the plan with its interface specification, and the change. The review counted each reset's edges through the synchronizers and pipelines, the CTRL and snapshot handshakes in every phase, and the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An APB read whose setup phase meets the edge on which the register file leaves reset completes with data loaded in reset.
     - high
     - ``apb_pready`` is low while either APB tap is low, and ``apb_prdata`` and ``apb_pslverr`` are loaded on every access-phase edge while it is low.
     - Cluster bench ``apb_reset`` and ``reset_edges`` (accesses offered at the release complete on edge 5); RTL assertions.
   * - H2
     - Clearing an error toggle in a core reset, or holding its synchronizer in an APB reset, sets a false IRQ_STATUS bit.
     - high
     - The toggle synchronizers are not reset; toggle changes are ignored while the APB side sees the core domain in reset, and for two edges after the register file leaves reset.
     - RTL assertions; cluster bench ``apb_reset``, ``core_reset`` and ``reset_min`` check IRQ_STATUS after each reset.
   * - H3
     - ``dma_tready`` cleared from tap 2 alone rises one edge before the stated edge 6 of the release.
     - medium
     - ``ready`` is cleared while tap 2 or tap 3 is low, so the first beat is taken on edge 7 as stated.
     - Cluster bench: the first beat after each core reset on edge 7.
   * - H4
     - A port flop behind a clock gate that opens one tap later misses its clear, so a transfer completes in reset.
     - medium
     - ``ready``, each ``out_valid`` and ``apb_pready`` are on the ungated clock; the synthesis infers no clock gate.
     - Cluster bench ``reset_edges``.
   * - H5
     - With synchronous assertion nothing holds the ports low at power-up or with a stopped clock.
     - medium
     - The interface specification states both resets as synchronous with running clocks and gives the windows after power-up in which the ports are undefined; the integration notes ask the neighbours to stay in reset or ignore the ports then.
     - Interface specification, Resets; integration notes, Resets.
   * - H6
     - After a core reset the decoders start pages on enables of 0xFF before the CTRL word arrives.
     - medium
     - As S6.
     - As S6.
   * - H7
     - STATUS bits read through level synchronizers lag either reset by up to two ``apb_clk`` cycles.
     - low
     - The level synchronizers are not reset, and the specification gives the lag of STATUS bit 8.
     - Interface specification, Resets.
   * - H8
     - In scan shift the bypass path from each reset pin has no stated bound.
     - low
     - Scan shift times both reset pins as test inputs of their own clocks; the flow bounds the bypass by the shift period.
     - Sign-off ``sdc`` and ``constrained`` in the shift mode.
   * - H9
     - Registers that no reset clears are not listed, against the Resets table.
     - low
     - The Resets table lists them, and the four-state check shows no unknown control output after reset.
     - Four-state check (passes at both levels).

The review found sound: the assertion and release counts of both resets, the paths of 1 ns or less from each pin to its synchronizer, the CTRL and snapshot handshakes met by either reset in any phase, both resets together at their minimum lengths from a random state, and the port budgets, which keep 620 ps for ``dma_tready`` and 520 ps for ``filter_valid`` from their flops. It did not check hold on the crossings or any wire delay.

The T11 change of the top's layout (run record, T11 and T12) was reviewed in the same way, by one reviewer who had the requirements, the plan and the change: the margin on the status counters with the logic kept in every repair, the bottom row taken out, the M7 strap pairs, the regions for the reset synchronizers and the narrow revision's status logic, the larger crossing and the higher limit of congested places. The review read the scripts, the layouts' reports and the technology rules, and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The reset pins still miss the 1 ns bound into the synchronizers' first stages: -20.3 ps in the base (five hold buffers for shift-mode hold) and -187 ps in the narrow (the test bypass gate stands 230 um from the register file's synchronizer). The ECO stage writes its result without stopping on the bound, and the final stage reports without it.
     - high
     - The flow and shift constraints drop the hold of the pins into the first stages, as the functional ones do, and the region beside the pins takes the gates in front of the first stages (T12).
     - Sign-off ``slack`` (T11 base: -20.8 ps). Passes in the whole runs of T12 (base) and T13 (narrow).
   * - L2
     - The plan put the error and page counters in the base's east strip, but the east strip's pattern takes only the register file; the Resets section named two synchronizers; the floorplan check in CI checks neither new region.
     - low
     - The plan's table now names the register file alone in the east strip. The top's floorplan check now checks the reset synchronizers' region in both revisions and the narrow's status region, with a bad-input test, and ``make signoff`` runs it.
     - Floorplan check of the top (passes on the T12 base and the T13 narrow).
   * - L3
     - Each partition now has 13 M7 strap pairs against 14, and the ends of its M6 straps run up to 10.1 um (VDD) and 9.8 um (VSS) past the last via, against 7.0 um before, so the real drop at the partition's east and west edges rises, which neither the lumped figure of the sign-off command nor the feed-drop check measures.
     - medium
     - Measured (run F1): fed only at the top's M7 vias, the partition drops 0.65% on VDD and 0.67% on VSS, against 0.39% and 0.40% fed along its whole pins. The worst node is a bank SRAM on the east side, not a strap end. The partition's 0.4% share is not met, while the total at a partition cell is at most 1.44% (VDD) against the specification's 2%. Not mended.
     - Open (listed), ``make probe-partition-feed``.
   * - L4
     - The narrow revision's status region reaches below the top of the south strip and overlaps the strip's regions over 7 rows.
     - low
     - Not mended; placement checks passed on T11.
     - Open (listed).
   * - L5
     - The region beside the reset pins also covers the clock pins, so their port buffers and the clock root buffer stay out of it.
     - low
     - Accepted: the region is 5.7 um wide, and the buffers stand beside it.
     - Sign-off ``clocks`` (T11 base passes).
   * - L6
     - The core pairs' phase is the plain mean of the two channels' phases in the 10.8 um pitch, which breaks if the two fall on both sides of the wrap (a partition about 0.3 to 0.7 um wider).
     - low
     - Mended after release 1.0: each channel's phase is moved by a whole pitch to within half a pitch of the first before the mean is taken. Without a wrap the mean is the same figure bit for bit, so the power stage of both revisions rebuilt byte for byte (``4_power.odb`` md5 218e6954 base, 7ceeb876 narrow) and every later stage with it.
     - ``make test-strap-phase``: channels on both sides of the wrap (10.7 and 0.1 um give 0.0 um), and 2,000 pairs without a wrap equal to the plain mean; the plain mean fails it.
   * - L7
     - The limit of 200 congested places leaves little room over the narrow's 186.
     - low
     - Accepted: the router's own report decides after it.
     - Detailed route of each run.

The review found sound: the strap gaps against the M7, V6 and V7 rules, the partition pairs astride the middle and inside the M6 straps, the crossing's edge clear of the next pair, the frozen logic from the kept repairs, the pins and partitions of both revisions (revision check, 10 items), the scan chains and the bottom row.

The T13 change of the narrow revision's floorplan (run record, T13), which places decoder 3's link stage in the dispatcher's region west of the crossing, was reviewed in the same way, by one reviewer who had the requirements, the plan and the change. The review counted the wires and tracks at each face of the crossing, estimated the link paths' delays, and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 30 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The base revision keeps decoder 3's stage at the crossing's east edge, where about 655 wires share about 770 horizontal tracks. T12's narrow layout failed there with the same load, so a rebuild of the base could fail in the same place.
     - medium
     - The signed-off base is kept. Its layout is rebuilt exactly (the same DEF from a rebuild in another folder, run T13), and its global route has 78 congested places there. If a rebuild ever fails there, the same setting serves the base.
     - Open (listed). Detailed route of each base run.
   * - N2
     - The narrow revision's chains could be stitched again by location, or keep the base's chains with scan wires across the crossing.
     - medium
     - The narrow revision keeps the base's chains as stitched, and the frozen check compares its logic with the base's, scan connections included. Four chain links now cross the crossing, from the stage to the next flop east of it.
     - Sign-off ``frozen`` (T13 passes), scan shift simulation (16 chains pass), shift-mode slack of the whole run.
   * - N3
     - The frozen check keeps pin edges and order, but a pin moved along its edge or onto another layer keeps both.
     - medium
     - The revision check compares every pin's place and layer with the base's, and the east pins' shift and order.
     - Revision check (T13, 10 items pass).
   * - N4
     - T13 has 9,910 standard cells fewer than T12, which a move of 131 cells does not explain.
     - medium
     - T12's narrow layout was the outlier. After the placement repairs T13 has 68,049 cells, the base 68,241 and T12 72,184. The repairs at global route add 9,000 (T13), 13,071 (base) and 14,775 (T12), mostly hold buffers.
     - Run record, T13.
   * - N5
     - The plan placed every link stage in the channels, gave no box for the crossing and did not say that the regions guide global placement only.
     - low
     - The plan now gives the crossing's box, the narrow revision's stage in the dispatcher's region, and the regions' use.
     - Plan, Floorplan.
   * - N6
     - A cell behind the stage's registers left out of the group could still stand at the crossing's east edge. The record gives no slack of the moved paths.
     - low
     - The floorplan check now checks that every register of the stage lies in the dispatcher's region outside the crossing. Of the 261 cells that the stage drives in T13, 4 stand east of the crossing, each the next flop of a scan chain (249 in the base). The moved paths are timed with the rest in the whole sign-off run.
     - Floorplan check of the top (131 registers inside); sign-off ``slack``.
   * - N7
     - An empty pattern would take every cell of the base into the dispatcher's region.
     - low
     - The pattern is set in the settings and used only where the outline is the narrow one. The base rebuilt with the new settings gives the same DEF.
     - Run record, T13.

The review found sound: the stage's room in the corner of the dispatcher's region, the unchanged load on the crossing's west, north and south faces, the east face's load falling from about 655 to about 393 wires, the link paths' setup and hold, the unchanged partitions, ports, pins and constraints, and the drop.

Review of the error crossing change
-----------------------------------

The error crossing was changed so that a toggle flips again only once the APB side's edge-detect copy has come back through a core-side synchronizer, with later reports held in a pending flag. A fresh review had the requirements, the change and the documents' new bounds. It simulated the status and register file RTL with a model of each synchronizer's first stage that takes either level within 20 ps of an edge, crossing delays of 0 to 1 ns and swept clock phases, with the RTL's assertions live. No report was lost outside the stated windows, no false IRQ_STATUS bit was set (232,000 core and APB resets, overlapping ones among them, 61,000 stops of ``apb_clk`` and 72,000 starts from a random state), and no assertion failed. The findings concern the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two reports made while ``apb_clk`` is stopped are lost in part when a core reset comes within about 28 ns of the clock's restart. The second report waits for the first one's copy and flips after the restart, so it was still pending when the reset cleared it. The documents said that such reports set their bits once the clock runs.
     - medium
     - The windows before a core reset count from the clock's first edge after a stop for a report made while it was stopped, and the documents say that such a report sets its bit unless a core reset follows within that window.
     - Interface specification, Resets; plan, Error events and enables around a reset. The bench stops ``apb_clk`` only outside a reset, so the window itself is not simulated.
   * - E2
     - The bounds of 17 cycles before a core reset and 12 ns before the end of an APB reset had no room for the first stage's sampling window, and failed in 5 of 7,040 trials and at 11.99 ns.
     - low
     - 18 cycles and 11 ns, derived with the window.
     - Plan, Error events and enables around a reset.
   * - E3
     - The bounds to IRQ_STATUS for a report behind another (67 ns) and of the windows behind another (51 cycles, 57 ns) added the worst case of the return leg to that of the second forward leg, while both legs run on the same ``apb_clk`` edges.
     - low
     - The second flip is taken exactly three edges after the first, which gives 63 and 73 ns, 47 cycles and 43 ns. The single report's bounds are 34 and 44 ns with the sampling window, and 14 ns before the end of an APB reset for a report that sets no bit.
     - Interface specification, APB registers and Resets; the top bench measures the bounds to IRQ_STATUS and ``irq``.
   * - E4
     - The crossing's reason said that no two flips meet between the APB side's samples, which a core reset breaks when it clears a toggle one edge after a flip. The mask hides that change.
     - low
     - The reason and the plan say "outside a core reset".
     - Sign-off ``crossings``.
   * - E5
     - The two new assertions in the status block restate the toggle and pending equations, so they catch only unknown values or an edit of those lines, and no assertion follows a report across the two domains.
     - low
     - Listed as a weakness. The bench runs check that each report sets its bit.
     - Open (listed).

The review found sound: every pair of reports 1, 2 or 5 cycles apart, each giving its event where the code before the change gave none, a clearing write on the edge of a new event, a minimum-length core reset right after a flip with a stale returned copy, which only delays the next report, ``apb_clk`` stopped at 60 points of a report pair's crossing, the hold-off of the snapshot assertion, and the wiring and constraints of the new crossing. It did not check netlists, real synchronizer cells, the sign-off command's crossing check, or scan and test mode across the new crossing.
