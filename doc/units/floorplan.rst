9. Floorplan
============

The chip is a square die with the pad ring on its edge and one flat core
inside a supply ring. Data flows from west to east. The sensor pads and the
front end lie on the west side with the two line buffers, the blob extractor
around the accumulator west of the centre, and the grid fitter on the east
side between the two dot banks, which it streams for most of a frame. The
position tables take the north-east corner beside the sequence decoder, and
the host registers lie north of the centre among the units that they
configure. The layout picture of the README shows the placed design.

9.1 Die and core
----------------

The chip holds about 48,400 placed cells in release 1.1 and 43,400 in release
1.2. The 31,000 cells of the requirements were an estimate made before any
synthesis. The first synthesis of the whole chip (run lanes_trial) gave
47,351, 56,099 and 64,783 cells at ``LANES`` = 2, 4 and 6, so the chip is
built with 2 lanes. Release 1.0 synthesized to 45,829 cells and held 54,844
after routing. The grid fitter's area recovery (run gfit_recovery) took the
synthesized chip to 39,224 cells, and the outline was derived again for
release 1.1. In release 1.2 register clock gates took the place of most hold
multiplexers (section 13.3), the chip synthesized to 32,326 cells, and the
outline was derived a third time.

The outline is an input of the layout. It is derived once from the
synthesized netlist, after every flip-flop has been swapped to its scan
twin:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM}}{0.522}

Design repair, setup repair and the buffer tree of ``scan_en`` add about 3%
of the cell and SRAM area by legal placement, so the core is sized at 52.2%
rather than 53%. The core is square to within one row. Around it the die
holds the core ring (35 um) and the pad ring, whose 320 um a side are 180 um
of pad, 70 um of bond pad and 70 um of seal ring offset. The core's lower
left corner goes up to the next site in x (0.48 um) and the next row in y
(3.78 um), and the die is rounded up to a whole micron. The west edge
carries 15 pads of 80 um and a filler beside each, so the die is never
smaller than 1,856 um.

The derivation is given in the following table for release 1.0 (run
signoff_clean_rebuild), release 1.1 (commit 9d23b5c) and release 1.2 (run
signoff_1_2, whose layout the release run release_1_2 rebuilt byte for
byte), all at ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 25 21 21 21 12

   * - Quantity
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Source
   * - Synthesized cells
     - 45,829
     - 39,224
     - 32,326
     - netlist
   * - Cell area after the scan swap
     - 790,108 um2
     - 696,105 um2
     - 656,493 um2
     - netlist
   * - SRAM area (seven macros)
     - 518,032 um2
     - 518,032 um2
     - 518,032 um2
     - macro LEF
   * - Core, at 52.2%
     - 1,583.04 x 1,583.82 um (3,298 sites, 419 rows)
     - 1,525.44 x 1,527.12 um (3,178 sites, 404 rows)
     - 1,500.48 x 1,500.66 um (3,126 sites, 397 rows)
     - derived
   * - Margin from die edge to core (x, y)
     - 355.20 um, 355.32 um
     - 355.20 um, 355.32 um
     - 355.20 um, 355.32 um
     - pad ring, core ring, grid
   * - Die
     - 2,295 um square (5,267,025 um2)
     - 2,238 um square (5,008,644 um2)
     - 2,212 um square (4,892,944 um2)
     - derived
   * - Cells after legal placement
     - 50,445 cells, 821,312 um2
     - 43,378 cells, 726,435 um2
     - 36,829 cells, 691,352 um2
     - placement
   * - Placed utilization
     - 53.42%
     - 53.42%
     - 53.71%
     - placement
   * - Cells after routing
     - 54,844
     - 48,385
     - 43,401
     - routed layout

The outline of release 1.2 is fixed in the floorplan stage, which sets it
whatever the netlist and prints the netlist's cell area and the utilization
that follows from it. The floorplan check (section 12.6) fails when the die
or the core differs from that outline and when the placed utilization
leaves 53% by more than one point, so a netlist that grows or shrinks shows
as a change of utilization.

The north edge must hold ``u_raw_ram`` and both position tables with a
halo on each side of every macro, which needs a core of at least 1,336.4 um.
The floorplan stops with an error on a narrower core rather than moving a
macro.

The cells of each unit at ``LANES`` = 2, without pads and macros, are given
in the following table for release 1.0 (run release_1_0), release 1.1
(commit 9d23b5c) and release 1.2 (run signoff_1_2), as synthesized and after
legal placement. Placement counts a cell by the unit in its name, so buffers
that repair adds between units count apart, and synthesis varies by some
cells between runs of an unchanged unit. A register clock gate counts in the
unit of its registers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Synthesized, 1.0
     - Synthesized, 1.1
     - Synthesized, 1.2
     - Placed, 1.0
     - Placed, 1.1
     - Placed, 1.2
   * - Grid fitter with two lanes (``u_gfit``)
     - 25,125
     - 18,817
     - 16,898
     - 22,784
     - 17,812
     - 15,812
   * - Blob extractor (``u_blob``)
     - 7,360
     - 7,161
     - 5,172
     - 6,435
     - 6,600
     - 4,764
   * - Registers (``u_regs``)
     - 3,883
     - 3,893
     - 1,977
     - 3,492
     - 3,522
     - 1,862
   * - Sequence decoder (``u_seqd``)
     - 2,232
     - 2,178
     - 1,913
     - 2,064
     - 2,072
     - 1,831
   * - Pixel front end (``u_fe``)
     - 2,158
     - 2,155
     - 1,567
     - 2,031
     - 2,041
     - 1,507
   * - Symbol reader (``u_sym``)
     - 1,730
     - 1,739
     - 1,734
     - 1,636
     - 1,654
     - 1,638
   * - SPI slave (``u_spi``)
     - 667
     - 662
     - 548
     - 615
     - 613
     - 514
   * - SRAM wrappers, collars, BIST controller, core level and clocks
     - 2,642
     - 2,619
     - 2,517
     - 2,298
     - 2,299
     - 2,257
   * - Repair buffers, ``scan_en`` tree and tie cells
     - 0
     - 0
     - 0
     - 9,090
     - 6,765
     - 6,644
   * - Total
     - 45,797
     - 39,224
     - 32,326
     - 50,445
     - 43,378
     - 36,829

9.2 Pad ring
------------

The pads are placed in the order given in Chitinar-DPD Interface, section 2.2,
west and east edges from north to south, north and south edges from west to
east. They are found by instance name: ``u_pad_<port>`` for signal pads (bits
of a bus carry the index, as ``u_pad_pix_d7``) and
``u_pad_<edge>_<kind><n>`` for supply pads, counted per edge and kind in
placement order. The floorplan stops if a pad of the order is missing or the
netlist holds a pad that the order does not name.

The pads are spread evenly along each edge, and every gap is filled with the
kit's I/O fillers down to 1 um, because some supply pads break the kit's rules
where they abut another pad. ``sg13g2_Corner`` fills the four corners, and the
pad cells' rails are joined by abutment. Each signal port gets its terminal on
its pad's bond-side pin, on Metal5 because signals may not rise above it, and
each supply pad gets a terminal of its net on TopMetal2
(``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS``) at the same place, so that the core
grid is fed from the ten core supply pads alone and the pad ring from its own
eight.

The kit provides the bond pad only as a layout generator, with no abstract
view, so the layout database holds no bond pads. The 70 um that they need is
kept free between the pads and the seal ring offset, and the bond pads are
added in the GDS.

9.3 Macros
----------

The SRAMs are found by instance name (``u_core.<owner>.u_macro``) and placed
by script. Each faces its Metal2 pins towards the logic that uses it. R0 puts
the pins on the south edge and MX on the north edge. Places are snapped down
to the core's site and row grid. The places are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Instance
     - Orientation
     - Place
   * - ``u_raw_ram``
     - R0
     - North edge, flush with the west and north core edges
   * - ``u_dots_ram0``
     - R0
     - East edge, its south edge two halos above the accumulator's north
       edge, facing the grid fitter below it
   * - ``u_bkg_ram``
     - MX
     - South edge, flush with the west and south core edges
   * - ``u_dots_ram1``
     - MX
     - South edge, flush with the east and south core edges
   * - ``u_acc_ram``
     - R0
     - Centred vertically, its centre at 0.4 of the core width, which leaves
       the front end a strip along the west edge
   * - ``u_xtab_ram``
     - R0
     - North edge, flush with the east and north core edges
   * - ``u_ytab_ram``
     - R0
     - North edge, west of ``u_xtab_ram`` and two halos (80 um) from it, so
       that the NWell columns of the two macros never meet

Release 1.0 had ``u_dots_ram0`` in the north-east corner and the tables back
to back at the middle of the east edge, so the grid fitter reached across the
decoder to its upper bank. In release 1.1 the fitter lies between its two
banks and the decoder beside the tables (layout picture of the README).

The architecture puts the host registers, the SPI slave and the BIST
controller at the east edge. Trial layouts of the smaller outline held
``u_regs`` and ``u_mbist`` to a 200 um strip along the east edge beside the
SPI pads (run floorplan_1_1). The recovery paths of the core reset into the
registers then crossed the core and ended 0.39 ns below zero at the slow
corner after routing, while with the registers placed freely they settle
north of the centre among the units that they configure and the chip closes
with +1.0 ns. The plan was changed: the host registers are placed freely,
and the SPI slave, which is placed freely too, stays beside its pads.

Each macro has a halo of 40 um. Rows are cut back by 40 um around it, and a
placement blockage covers it with its halo. Macros are placed FIRM.

9.4 Power grid
--------------

The core supply (``VDD``, ``VSS``) is fed only from the five VDD and five VSS
pads. The grid is made of the layers given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Part
     - Layer
     - Size
   * - Core ring
     - TopMetal1, TopMetal2
     - 10 um wide, 5 um apart, 3 um outside the core, joined to the supply
       rails of every pad
   * - Straps, vertical
     - TopMetal1
     - 5 um wide, a VDD and VSS pair every 75.6 um (20 rows)
   * - Straps, horizontal
     - TopMetal2
     - 5 um wide, a pair every 75.6 um
   * - Rails
     - Metal1
     - 0.44 um, along the cell rows, joined to TopMetal1 by via stacks
   * - SRAM straps
     - Metal5
     - 3 um wide, a pair every 20 um over each SRAM, crossing its Metal4
       supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joined to TopMetal1

The TopMetal2 ring is 5 um from its neighbour, because the kit asks that
spacing of wires as long as a side of the core. Signals route on Metal2 to
Metal5.

9.5 Clock structure
-------------------

The ``clk`` pad stands in the middle of the north edge, the seventh of 13
pads, so that the trunk to the core's centre is short. ``pix_clk`` leaves
through its pad in the middle of the west edge, beside the pixel data pads.
``spi_sck`` enters on the east edge beside the SPI pads and reaches only the
SPI registers, through the clock mux of ``clk_rst``. The unit clock gates sit
in ``clk_rst``. The clock tree is built after placement by the clock tree
stage, from the placed design of this section.

9.6 Scan chains
---------------

After the floorplan, every flip-flop is replaced by its scan twin
(``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1`` and likewise for the other sizes and
for the flops with one output), with SCE on the ``scan_en`` pad's net. After
the first global placement four chains are stitched by location. The flops are
sorted from west to east and cut into four strips of equal count, and chain k
runs from ``scan_in[k]`` on the north edge through its strip in bands from
north to south, alternately eastwards and westwards, to ``scan_out[k]`` on the
south edge. A band is about as high as one flop's share of the strip is wide.
The last flop drives its scan-out pad through an AND2 with ``test_mode``
(``scan_out_gate<k>``), so that the pad is held low in the functional and BIST
modes, where the source ties it low. A chain never ends on the first stage of a
synchronizer (``*.meta``), which would reach the pad unsynchronized. The chain
report (``build/flow/scan_chains.rpt``) gives the length and the first and last
flop of each chain. In run core_sizing each chain held 1,691 flops, more than
the 1,150 first estimated, because the netlist had 6,764 flops against the
4,600 estimated, and the links of each chain, from flop centre to flop centre,
came to 30.8 to 32.1 mm, about 19 um a link. The smaller netlist of release
1.2 has 6,177 flops in the chains, so they hold 1,544 to 1,545 flops each, with
25.3 to 28.3 mm of links (run release_1_2).

9.7 Placement
-------------

Global placement is timing driven, at a target density of 0.62 of the room
that macros and halos leave, and is run again incrementally after the scan
chains are stitched. Design repair then fixes slew, capacitance and fan-out
with 10% margin, which also builds the buffer tree of ``scan_en``. The cells
are legalized, setup is repaired, mostly by sizing, and the cells are
legalized again. Timing is reported at the slow corner (1.08 V, 125 C) with 5%
derates and 0.26 ns setup uncertainty from the functional constraints, with
ideal clocks. A global route of a copy checks that the placement leaves room
for the wires. The following table gives the results of run core_sizing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Placed cells
     - 50,407
   * - Register-path setup slack, worst
     - +1.245 ns
   * - Register-path setup slack, total negative
     - 0
   * - Hold slack, worst, ideal clocks
     - -0.53 ns
   * - Global route overflow
     - none

Hold is left to the clock tree stage, since it depends on the tree. The port
paths are timed here against ideal clocks, while their budgets count the
clock pad and tree on both sides, so their slack at this stage is not a
measure of the budgets.
