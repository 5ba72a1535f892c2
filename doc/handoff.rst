Hand-off views
==============

Each level of the cluster is handed to you as one folder of views, written from that level's signed-off layout. The partition ``page_decoder`` is delivered once, and the top ``decode_cluster`` once for each revision (``base`` or ``narrow``). Every folder holds the same kinds of file and a manifest that lists them.

Building the folders
--------------------

You build the folders with make from the repository's root. A target never starts a layout stage of either level. It takes the final database, GDS and netlist as the level's own flow left them, and it stops with the name of the target to run first when one of them is missing or no longer matches its inputs.

==================================================  ========================================
Command                                             Folder
==================================================  ========================================
``make handoff-page_decoder``                       ``build/handoff/page_decoder/``
``make handoff-decode_cluster``                     ``build/handoff/decode_cluster-base/``
``make handoff-decode_cluster DC_REVISION=narrow``  ``build/handoff/decode_cluster-narrow/``
``make handoff``                                    the partition and both revisions of the top
==================================================  ========================================

Each step hashes its inputs, so a second run with unchanged inputs does nothing. The top's Liberty, SPEF and LEF take about 40 seconds for the three corners, and the partition's SPEF about 10. Bounding the top's models by OpenSTA takes about 5 minutes a corner with 4 timer sessions at a time (``HO_BOUND_JOBS``).

Delivered files
---------------

Both levels deliver the files below, where ``NAME`` is ``page_decoder`` or ``decode_cluster`` and ``C`` is one of ``SS``, ``TT`` and ``FF``.

=======================  =====================================================================
File                     Contents
=======================  =====================================================================
``NAME.gds``             layout, with the cells merged in and, at the top, the partitions' own layout
``NAME.lef``             abstract with the outline, pins and a blockage over each layer in use
``NAME_C.lib``           timing model of the ports at corner ``C`` (time in ps, load in fF)
``NAME.v``               routed netlist, with the stitched scan chains and without supply pins
``NAME_C.spef``          parasitics of the level's own routed nets at corner ``C``
``NAME.func.sdc``        constraints, functional mode, with the port budgets resolved behind the clock tree
``NAME.shift.sdc``       constraints, scan shift, resolved in the same way
``NAME_pins.tsv``        every signal pin with its direction, edge, layer and place (see Pin tables)
``MANIFEST.txt``         one line a file: SHA-256, size in bytes, name and the file it was copied from
=======================  =====================================================================

The manifest is generated. Check a folder against it before you use the files.

How each view is made
---------------------

=============  ==============================================================================================
View           Made from
=============  ==============================================================================================
GDS            the final DEF, merged with the platform's cell layouts (the SRAMs stay black boxes)
LEF            the final database, once, because the abstract is the same at every corner
Liberty        the final database with the built clock tree and extracted wires, from the functional constraints without the clock ports' driving cell; at the top, bounded by OpenSTA (see Bounded models of the top)
netlist        the final database
SPEF           the final database, extracted with the platform's rules
SDC            the constraint files as signed off, written back by the timer behind the clock tree (see Delivered constraints)
=============  ==============================================================================================

Every Liberty and SPEF file is written in a session that loads that one corner alone, because a second corner in the same session leaks into the model. At the top, the session reads the partition's abstract and its Liberty of the same corner, so the top's model at ``FF`` rests on the partition's model at ``FF``. The top's model is timed on the SPEF that the same session wrote.

The clock ports carry no driving cell while a model is written, because the model would count that driver into every arc. Your own constraints set the driver of the clock.

Bounded models of the top
-------------------------

The layout tool writes the top's Liberty model, and OpenSTA bounds it before it is delivered. The model writer leaves out some slow hold requirements: in the narrow revision (T13) it asked 10.46 ps less hold on ``dma_tvalid`` at SS than either timer finds through a full adder on the path (run record H1). OpenSTA's own model writer has one figure per constraint and no early clock-to-output times, so it can't stand in for the tables. ``scripts/check_views.py bound`` therefore keeps the layout tool's model and times every entry of its setup, hold and clock-to-output tables with OpenSTA, on the delivered netlist and SPEF of the same corner with the partition's model of that corner. Where the model lies on the unsafe side of the timer, the entry takes the timer's figure, rounded away from that side to 0.01 ps:

- A setup or hold constraint below the timer's is raised to it.
- A late clock-to-output time below the timer's is raised to it.
- An early clock-to-output time above the timer's is lowered to it.

Every other entry, the slew tables and the pin capacitances are left as the layout tool wrote them. Each entry is timed at its own clock slew, data slew and load, in sessions like those of the arc check below, one for each rank of the load index, because the timer keeps the first load that it reduced a wire with. Each corner's entries that moved are listed in ``build/handoff/views/decode_cluster-REVISION/bounded/moved_C.tsv``. 

Pin tables
----------

``NAME_pins.tsv`` is written by ``scripts/pin_table.py`` from the level's final DEF. It holds one row for each signal pin, grouped by edge and sorted along it from the south or the west. The supplies are listed in comment lines at the end with their shape count on each layer, and you take their shapes from the LEF.

=============  ================================================================================
Column         Contents
=============  ================================================================================
``name``       port name, one bit a row (``dma_tdata[0]``)
``direction``  ``input`` or ``output``
``edge``       ``west``, ``north``, ``east`` or ``south`` of the bounding box, or ``notch_east`` and ``notch_south`` for the inner edges of the top's notch
``layer``      metal layer of the pin shape
``x_um``       centre of the pin shape, in um from the die's origin
``y_um``       as above, in the other axis
=============  ================================================================================

The top's table has 2806 pins in both revisions: 294 on the notch's east edge, 288 on its south edge, 2104 on the south edge and 120 on the east edge. The partition's table has 413 pins: 22 on the west edge, 128 on the north edge and 263 on the south edge. A pin that lies on no edge of the outline fails the generator.

Read-back checks
----------------

``make handoff`` reads the delivered views back before it finishes, and it fails when one of these checks fails. The reports are written to ``build/handoff/checks/``.

==========================================  ===================================================================
Target                                      What it compares
==========================================  ===================================================================
``check-handoff-ports-page_decoder``        the partition's LEF and its three Liberty files against the ports of its netlist
``check-handoff-ports-decode_cluster``      the same for the top of the revision that ``DC_REVISION`` names
``check-handoff-arcs-decode_cluster``       every setup, hold and clock-to-output arc of the top's models against OpenSTA on the delivered netlist and SPEF, at SS, TT and FF
``check-handoff-sdc-page_decoder``          the partition's delivered constraints read back without the helper (see Delivered constraints)
``check-handoff-sdc-decode_cluster``        the same for the top of the revision that ``DC_REVISION`` names
==========================================  ===================================================================

The port check requires every port of the netlist in each view, with the same direction and the same bits, and no other port. The supplies ``VDD`` and ``VSS`` are reported apart, because the netlist has no supply pins.

The arc check reads the constraints that the models were written from (``constraints/decode_cluster.func.views.sdc``) without their port drivers and port delays, sets the clock uncertainty to 0 and removes the derates, because a model leaves all of these to your own constraints. Each port is timed with its delay set to 0 against one clock at a time, in sessions of their own for each clock, and with every path between the two clocks cut, because an arc launches and captures on one clock. The check reads every setup, hold and clock-to-output table of the model at the four corners of its index, the least and the greatest clock slew against the least and the greatest data slew or load. A setup constraint is compared with the clock period less the setup slack, a hold constraint with the hold slack negated, a late clock-to-output time with the period less the slack at the port, and an early one, which the model holds in the groups with an ``sdf_cond``, with the hold slack at the port. A point fails where the model lies more than 1 ps on the unsafe side of the timer, or where the timer finds no path. The check also fails where the timer finds a path from or to a port against a clock, for a kind and an edge, that the model has no arc for, and it searches that clock's paths of every port without such an arc, because a path bounded by ``set_max_delay`` alone ends at no clock. Every late clock-to-output table must have its early one, because a timer reads a late table alone for hold as well. A model with timing groups at the level of a bus is refused. The report lists every point with its distance from the timer, and the log gives the most optimistic and the most pessimistic point of each kind.

The check leaves out the clock pins' pulse-width and period limits, which come from the registers' own Liberty limits and not from a path, and the clock tree's latency tables, whose latency is carried in every arc that it does compare. It does not compare the output slew tables.

Each check is tested on its own bad inputs by ``make test-handoff-checks``, which CI runs with the other own checks. The arc check's test model is written by OpenSTA from a design of four cells. OpenSTA writes no early clock-to-output times, so the test adds a copy of each late table 50 ps lower as the early one. The check must pass that model before the same model with one hold constraint lowered by 5 ps, with its early rise times raised by 60 ps, or without its hold group, fails on that arc alone. The bound of the lowered model must move that entry alone, back to the timer's figure, and pass the check. The constraint check's tests raise one output delay of the partition's delivered functional SDC by 100 ps, which must fail output setup alone, and feed the comparison a table with no path, a line it can't parse, a missing file and one endpoint moved by 300 ps behind its group's worst path.

The narrow revision
-------------------

The narrow revision is built as a late change on the base revision. Its layout starts from the base revision's netlist as written right after scan stitching (``build/decode_cluster/base/5_1_scan.v``), so it has the same registers on the same chains and ports, and the same lane repeaters, which global placement puts where the base has them. It has no synthesis and no scan stage of its own. The outline, the floorplan, the port buffers, the buffer trees, the clock tree and every repair after placement are its own, and the partitions are the same signed-off blocks. ``make DC_REVISION=narrow decode_cluster-gds`` builds the base revision through global placement first when its netlist is missing or out of date.

The sign-off configuration ``signoff/decode_cluster_narrow.toml`` holds the narrow revision to the base revision's final layout with a ``[frozen]`` table. It keeps the top's ports and logic, in which only sizes, buffers and the clock tree may differ, the edge and order of every pin, and the shapes of every pin off the east edge. The east edge moves west by 30.942 um, so its 120 pins are excepted from the shape comparison, and they still keep their edge and order. The outline goal is 281,400 um2 for the narrow revision's 485.298 x 579.690 um.

Corners
-------

The corners are those of the ASAP7 cell libraries.

======  ==============  =======  ============
Corner  Process         Supply   Temperature
======  ==============  =======  ============
SS      slow            0.63 V   100 C
TT      typical         0.70 V   25 C
FF      fast            0.77 V   0 C
======  ==============  =======  ============

The platform's extraction rules hold a single model, so the three SPEF files of a level describe the same wires. They differ only by rounding in a few hundred lines.

Delivered constraints
---------------------

The delivered ``NAME.func.sdc`` and ``NAME.shift.sdc`` stand alone and source nothing. Each is written by OpenSTA's ``write_sdc`` (``flow/common/handoff_sdc.tcl``, run by the open OpenROAD) in a session that reads the level's final DEF, the SPEF of SS, TT and FF that is delivered and, at the top, the partition's abstract and Liberty models. The session sets ``::clock_tree_built`` to 1, reads the signed-off constraints of ``constraints/`` and propagates the clocks. Every port delay therefore names its clock and a ``-reference_pin``, the clock pin of the register whose arrival lies nearest to the mean of that clock's registers at all three corners. The writer stops if a reference pin is not in the level's netlist or lies on a partition, and every one of them is a register of the level's own netlist. Times are in ps and capacitances in fF, and each file starts with ``set_units``, so your timer warns when its units differ. Read the netlist, the SPEF and the constraints, with the partition's Liberty model at the top.

The sign-off runs choose the reference pin at each corner alone, so the delivered budgets can differ from the signed-off ones by the few ps between the two pins. ``make check-handoff-sdc-page_decoder`` and ``check-handoff-sdc-decode_cluster`` read each file back in the plain timer, with no helper loaded, and require the worst input and output setup and hold slack of every endpoint at SS and FF to lie within 0.05 ps of the writing session on the signed-off constraints. They fail on a group with no path, on a warning while the file is read, or where the timer writes back other constraints than it read. The signed-off run's figures are printed beside them where its report is present. In scan shift the plain timer's port slacks differ from the sign-off command's by more. In the partition at SS the sign-off command's worst output path ends at ``scan_out[2]`` (5,742.5 ps of setup slack), to which the plain timer finds no path, and its worst output reads 5,819.4 ps. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so it times no register behind such a gate in scan shift, which is one cause of such a gap. The gap was not traced further.

Caveats
-------

- The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical Liberty view only. Each corner's model of the partition, and so of the top, uses that view with the 10% derate of the constraints, so every arc through an SRAM is an estimate at ``SS`` and ``FF``.
- The top is L-shaped, with a notch of 129.06 x 144.99 um cut from its north-west corner (base revision). The LEF can only give a rectangle, so its ``SIZE`` is the whole bounding box (516.24 x 579.69 um in base, 485.298 x 579.69 um in narrow), and its blockages cover every layer over that box, the notch included. The 582 ``dma_*`` pins lie on the notch's inner edges, on M4 and M5 (for example ``dma_tdata[0]`` at x = 129.06 um, y = 440.4 um). The DMA tile meets them in the notch, so remove the blockages over the notch from the abstract before you place the tile there or route to those pins. The GDS has the true outline.
- The timing model leaves out path exceptions given with ``-to``, such as the top's exception on every path to ``scan_out[*]``. Both resets are synchronous, and ``dma_tready`` and each ``filter_valid`` bit come straight from a flop, so each of these ports has a single arc in the top's model, from ``core_clk`` through its own flop, and none from ``core_rst_n``.
- The top's SPEF holds the top's nets alone. The partitions are blocks in it. For flat timing read the partition's SPEF once for each instance, with that instance as its path.
- The netlists have no supply connections. Take the supplies from the LEF and the GDS.
- Some outputs in the top's Liberty carry two attributes that the format does not define (``behind_joint_inputs``, ``ways_through``). The open-source timer reads the files without a warning.
- The bound makes the top's model safe against OpenSTA at every table entry, not against every timer. Between entries your timer interpolates, as it does in any table.
- The setup arcs of ``core_rst_n`` and ``apb_rst_n`` carry the constraints' bound of 1 ns from each reset pin into its synchronizer, expressed against the clock. ``apb_rst_n``, for example, asks a setup of about 9,250 ps at SS against the 10 ns ``apb_clk``, which means that the pin must settle within about 750 ps of the clock edge. At another clock period these figures no longer hold, so time the reset pins by your own ``set_max_delay`` instead.
