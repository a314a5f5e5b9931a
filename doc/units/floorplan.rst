9. Floorplan
============

The chip is a square die with the pad ring on its edge and one flat core
inside a supply ring. Data flows from west to east. The sensor pads and the
front end lie on the west side, the back end in the middle and the position
tables, host interface and BIST controller on the east side. The seven SRAMs
lie along the north and south edges of the core, with the accumulator west of
the centre and the two position tables at the east edge. The layout picture of
the README shows the placed design.

9.1 Die and core
----------------

The chip holds about 55,000 placed cells. The 31,000 cells of the
requirements were an estimate made before any synthesis. The first synthesis
of the whole chip (run lanes_trial) gave 47,351, 56,099 and 64,783 cells at
``LANES`` = 2, 4 and 6, so the chip is built with 2 lanes and the planned
size was corrected to about 55,000 placed cells. The clean rebuild (run
signoff_clean_rebuild) synthesizes to 45,829 cells and holds 54,844 placed
cells after routing.

The outline is an input of the layout. It was derived once from the
synthesized netlist of the frozen RTL, after every flip-flop had been swapped
to its scan twin:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM}}{0.522}

Design repair, setup repair and the buffer tree of ``scan_en`` added
36,500 um2 of cells by legal placement in run first_commit, 2.8% of the cell
and SRAM area, so the core was sized at 52.2% rather than 53%. The core is
square to within one row. Around it the die holds the core ring (35 um) and
the pad ring, whose 320 um a side are 180 um of pad, 70 um of bond pad and
70 um of seal ring offset. The core's lower left corner goes up to the next site in x (0.48 um)
and the next row in y (3.78 um), and the die is rounded up to a whole micron.
The west edge carries 15 pads of 80 um and a filler beside each, so the die
is never smaller than 1,856 um.

The derivation is given in the following table for run core_sizing, which
first sized the core at 52.2%, and for run signoff_clean_rebuild, whose
netlist and outline were frozen. Both are at ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Quantity
     - core_sizing
     - signoff_clean_rebuild
     - Source
   * - Cell area after the scan swap
     - 791,617 um2
     - 790,108 um2
     - netlist
   * - SRAM area (seven macros)
     - 518,032 um2
     - 518,032 um2
     - macro LEF
   * - Core, at 52.2%
     - 1,584.00 x 1,583.82 um (3,300 sites, 419 rows)
     - 1,583.04 x 1,583.82 um (3,298 sites, 419 rows)
     - derived
   * - Margin from die edge to core (x, y)
     - 355.20 um, 355.32 um
     - 355.20 um, 355.32 um
     - pad ring, core ring, grid
   * - Die
     - 2,295 um square
     - 2,295 um square
     - derived
   * - Cells after legal placement
     - 50,407 cells, 824,099 um2
     - 50,445 cells, 821,312 um2
     - placement
   * - Placed utilization
     - 53.50%
     - 53.42%
     - placement

The outline of run signoff_clean_rebuild is frozen. Its die is 2,295 um
square (5,267,025 um2, the sign-off limit on die area), and its core of 3,298
sites by 419 rows (1,583.04 x 1,583.82 um) has its lower left corner 355.20 um
and 355.32 um in from the die's. The floorplan stage
sets this outline whatever the netlist, and prints the netlist's cell area
and the utilization that follows from it. The floorplan check (section 12.6)
fails when the die or the core differs from the frozen outline and when the
placed utilization leaves 53% by more than one point, so a netlist that grows
or shrinks shows as a change of utilization.

The north edge must hold ``u_raw_ram`` and ``u_dots_ram0`` with 80 um of
halo between them, which needs a core of at least 1,379.3 um. The floorplan
stops with an error on a narrower core rather than moving a macro.

The synthesized cells of each unit at ``LANES`` = 2, without pads and macros,
are given in the following table, from run core_sizing. Register counts are
those before the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Grid fitter with two lanes (``u_gfit``)
     - 25,306
     - 2,673
     - 342,308
   * - Blob extractor (``u_blob``)
     - 7,240
     - 1,259
     - 119,031
   * - Registers (``u_regs``)
     - 3,849
     - 972
     - 72,810
   * - Sequence decoder (``u_seqd``)
     - 2,221
     - 284
     - 32,261
   * - Pixel front end (``u_fe``)
     - 2,131
     - 471
     - 37,589
   * - Symbol reader (``u_sym``)
     - 1,697
     - 328
     - 27,951
   * - SPI slave (``u_spi``)
     - 662
     - 204
     - 14,430
   * - SRAM wrappers, collars and BIST controller
     - 1,843
     - 513
     - 37,436
   * - Core level and clocks (``u_clkrst``)
     - 772
     - 60
     - 9,328
   * - Total
     - 45,721
     - 6,764
     - 693,144

Legal placement of that run held 50,407 cells, with the buffers and sizes of
design and setup repair.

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
     - North edge, flush with the east and north core edges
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
     - MX
     - East edge, its south edge on the row nearest the core's middle
   * - ``u_ytab_ram``
     - R0
     - East edge, below ``u_xtab_ram``, back to back with it and one row
       (3.78 um) apart, because abutting macros join their NWell columns and
       break the kit's NWell spacing rules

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
came to 30.8 to 32.1 mm, about 19 um a link. In run signoff_clean_rebuild the
chains hold 1,687 to 1,688 flops.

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
