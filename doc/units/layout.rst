10. Clock Tree, Routing and Finishing
=====================================

The back end takes the legally placed design and builds, in order, the spare
groups and the clock trees, the global and detailed routes, a timing repair on
extracted wires, and the GDS with bond pads, seal ring and density fill. Each
stage reads the database of the stage before it and writes its own, so that a
change restarts at the stage that it touches. The stages and their databases
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Database
     - Work
   * - Clock tree
     - ``5_cts``
     - Spare groups, clock trees, constraints read again behind the tree,
       repair of slew, setup and hold
   * - SRAM observation
     - ``5_1_observe``
     - Test-mode muxes and XOR gates on the SRAMs' read data, legal
       placement, repair of slew, setup and hold
   * - Route
     - ``6_1_grt``, ``6_route``
     - Global route, repair on global routes, decap and fill in the rows,
       antenna repair, detailed route
   * - ECO
     - ``6_2_eco``
     - Repair of setup, hold and slew on extracted wires, routing of the
       changed nets
   * - Finish
     - ``7_finish``, ``final``
     - Checks of the rows, wiring and antennas, timing on extracted wires,
       netlists
   * - GDS
     - ``final.gds``
     - Cell layouts, bond pads, seal ring, density fill

10.1 Timing scenes
------------------

Every back-end stage times all three modes (``func``, ``shift``, ``bist``)
at the slow corner (1.08 V, 125 C, SRAMs at 1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, SRAMs at 1.32 V, -55 C), six scenes in one session.
Hold repair therefore covers the scan shift paths, whose ``scan_en`` is held
by case analysis only in the shift constraints, and the SRAM inputs at the
corner where each is worst.

Before the tree is built, the constraints give ``pix_clk`` a source latency
of 5.1 ns for its divider and pad. Behind the tree every SDC is read again
with the tree flagged as built, and clocks are propagated. A second reading of
an SDC does not remove a latency set by the first, so that latency is removed
by hand before the second reading. Without this step the pixel outputs stay
timed against the 5.1 ns stand-in in place of the measured latency, and their
setup and hold slack are off by the difference.

10.2 Spare groups
-----------------

Spare groups are placed on the legal placement, before the clock tree. The
core is cut into equal squares of at most 150 um a side, and a group is placed
at the centre of each, so every point of a square lies within its side
(Manhattan) of the group:

.. math::

   n = \left\lceil \frac{W_{core}}{150\ \mu m} \right\rceil, \qquad
   d_{max} = \frac{W_{core}}{n}

For the frozen core of 1,583.04 x 1,583.82 um (section 9.1) this gives
11 x 11 = 121 groups on a pitch of 143.9 um by 144.0 um.
A centre that falls in a macro or its 40 um halo moves to the nearest free
point, found on growing Manhattan circles in 5 um steps.

Each group holds the cells given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD, SCE, CLK and RESET_B tied low
   * - ``sg13g2_nand2_1``
     - 4
     - tied low
   * - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_tielo``
     - 4
     - drives at most 8 inputs, the kit's fanout limit

Instances are named ``spare_<row>_<column>_<cell>``. The gates, tie cells and
tie nets are ``dont_touch``. The flops are not, because the tree builder stops
at a flop under ``dont_touch``, and their clocks are tied anyway.

10.3 Clock tree
---------------

The tree of ``clk`` starts at the ``clk`` pad's core pin in the middle of the
north edge and reaches about 6,700 register clock pins, the 18 SRAM clock
pins, the five unit clock gates and, from release 1.2 on, 857 register clock
gates (section 13.3). Behind every gate the gated branch gets a tree of its
own, balanced against the rest, and most register gates of three to six
registers get one buffer. Its settings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Setting
     - Value
     - Reason
   * - Cells
     - ``sg13g2_buf_2`` to ``_16``
     - No inverters, so gated branches keep the edge that the clock gates'
       latches expect
   * - Root cell
     - ``sg13g2_buf_16``
     - Drives the trunk from the pad
   * - Sinks per leaf buffer
     - 8
     - The kit's fanout limit holds on clock nets too
   * - Skew limit
     - 0.25 ns
     - Keeps every port register near the mean clock arrival
   * - Trunk layers
     - Metal4, Metal5
     - Lower resistance for the nets that reach no register
   * - Wire rule on the trunk
     - None
     - The trunk's wire delay is small against the insertion limit

Sign-off holds every register on a port path within 300 ps of the mean clock
arrival at those registers. Without a limit the tree builder trades skew for
the slack of single paths, which can move a port register out of that window.
Up to release 1.1 a spread of at most 0.25 ns kept every clock pin of the
tree within 0.25 ns of the mean wherever the port registers lie, 50 ps inside
that window. With the register clock gates the builder balances each bank
through its gate and leaf buffer, and the spread over all clock pins of the
routed layout grows to about 0.38 ns, most of it between the SRAM clock pins
and the latest registers. The limit stays as the builder's target, and the
port registers are held to sign-off's window by its port skew check.

The trunk, the nets of the tree that reach no register, is routed at the
default width and spacing. The ``clk`` pad sits in the middle of the north
edge, and the chain from the pad to the tree's first branch runs 3.2 mm on
Metal4 and Metal5 across release 1.0's 2,295 um die, with 0.21 ns of wire delay at
maximum RC. Wires of double width would save about half of that, 0.1 ns,
against 1.1 ns of room under the 3.5 ns insertion limit. A delay in the trunk
is common to every register below it, so it moves their arrivals together and
does not widen the skew. At the slow corner the slew stays under 0.24 ns on
the trunk and at most 0.09 ns at the clock pins. A rule of double width and
spacing would instead take two to three tracks in place of one along the
70 mm of trunk, on the two layers that also carry the long signal routes.
The sign-off timer has no coupling analysis. Crosstalk is bounded by the
project's own timing with coupling at Miller factors, which the ECO stage
repairs against (section 10.5), and no noise glitch is analysed.

The clock tree of release 1.2's routed layout (run signoff_1_2, and the
same report in the clone of the release run release_1_2) gives the figures
in the following table, printed by ``make clock-tree-report`` at the slow
corner. The first column reads the flow's own extraction of the final
layout, and the second the extraction of ``check-clock-insertion``, whose
capacitance is scaled by 1.12 to maximum RC. Both read the kit's via
resistance (run extraction_correlation). A spread is the latest minus the
earliest late arrival. Release 1.1 built 1,266 tree buffers, and ``make
clock-tree-report`` on the layout of run release_1_1 gave a spread of
0.113 ns over all clock pins in the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Flow's extraction
     - Maximum RC
   * - Clock pins of ``clk``
     - 6,052 registers, 18 SRAM pins
     - 6,052 registers, 18 SRAM pins
   * - Tree buffers, gates
     - 2,463 buffers, 857 register gates and 5 unit gates
     - as for the flow's extraction
   * - Arrival at the registers
     - 2.176 to 2.416 ns
     - 2.234 to 2.487 ns
   * - Arrival at the SRAM clock pins
     - 2.041 to 2.206 ns
     - 2.104 to 2.296 ns
   * - Spread over all clock pins
     - 0.375 ns
     - 0.383 ns
   * - Insertion from the ``clk`` pin, mean and worst
     - 2.329 ns, 2.416 ns
     - 2.387 ns, 2.487 ns
   * - Pad to first branch (``_009_``, ``clknet_0__009_``,
       ``clknet_2_0__f__009_``)
     - 2,044 um, 0.077 ns of wire delay
     - 2,044 um, 0.084 ns of wire delay
   * - Longest trunk net
     - ``clknet_leaf_1__009_``, 1,470 um (Metal4 918, Metal5 552)
     - as for the flow's extraction
   * - Longest straight trunk segment
     - 640.8 um on Metal5 (``clknet_3_0__f__009_``)
     - as for the flow's extraction
   * - Trunk, all nets
     - 945 nets, 89.3 mm, 75.2% on Metal4 and Metal5
     - as for the flow's extraction
   * - Worst slew on the trunk, at a clock pin
     - 0.173 ns, 0.098 ns
     - 0.178 ns, 0.100 ns

The trunk counts the net from each register gate to its leaf buffer, which
reaches no register, so it holds more nets on the lower layers than up to
release 1.1. The spread stays under the 0.25 ns target among the registers
alone (0.240 ns and 0.253 ns), and the SRAM clock pins, which arrive first,
widen it. The insertion stays 1 ns inside its 3.5 ns limit.

``spi_sck`` reaches about 100 SPI registers through the clock mux of
``clk_rst`` and a buffer tree behind the mux.

After the tree, slew and capacitance are repaired with 10% in hand, setup with
0.05 ns and hold with 0.1 ns. The hold margin covers the SRAM inputs, which
need up to 0.9 ns of hold at the slow corner, against the wire delay that the
estimate before routing misses.

10.4 SRAM input observation
---------------------------

Scan patterns cannot see through the seven SRAMs, so the logic in front of
their inputs and the hold cells that the clock tree stage puts on those inputs
would go untested. After the clock tree, the layout therefore puts a
test-mode mux (``sg13g2_mux2_1``, select ``test_mode``) in front of each of
the 320 read-data registers of the SRAM wrappers. In function the mux passes the read data. In test mode
it passes the XOR of a few of the macro's input nets, tapped at the macro pins
behind the hold cells, so that a capture observes every input net and no
unknown read data reaches a register. The input nets are taken along the pin
edge in order and shared out in neighbouring groups over the read-data
registers, so each XOR gate lies near its taps. Nets driven by a tie cell are
left out, and so are the clock pins. Each gate is placed between its inputs
and the mux at its register, then the stage legalizes them among the placed
cells and repairs slew, setup and hold as the clock tree stage does. The RTL
is unchanged, and sign-off compares the netlist with the RTL with every mux
select held low. The following table gives the gates by SRAM (run layout_1_3).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - SRAM
     - Input nets
     - Read-data registers
     - XOR gates
     - Muxes
   * - ``u_acc_ram``
     - 104
     - 64
     - 40
     - 64
   * - ``u_bkg_ram``
     - 86
     - 64
     - 22
     - 64
   * - ``u_raw_ram``
     - 83
     - 64
     - 19
     - 64
   * - ``u_dots_ram0``
     - 96
     - 48
     - 48
     - 48
   * - ``u_dots_ram1``
     - 105
     - 48
     - 57
     - 48
   * - ``u_xtab_ram``
     - 39
     - 16
     - 23
     - 16
   * - ``u_ytab_ram``
     - 39
     - 16
     - 23
     - 16

The 552 cells left the slow corner's setup slack in function at +0.985 ns and
the fast corner's hold at +0.109 ns after the ECO stage (run layout_1_3).

10.5 Routing
------------

Signals route on Metal2 to Metal5, and nets of the tree that reach no
register on Metal4 and Metal5. The global router keeps part of each layer for
the detailed router, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layer
     - Capacity kept back
     - Reason
   * - Metal2
     - 40%
     - Pin access of every cell
   * - Metal3
     - 30%
     - Pin access and short jogs
   * - Metal4, Metal5
     - 10%
     - Long wires

After global routing, slew, setup (0.05 ns) and hold (0.1 ns) are repaired
on the global routes, and the changed nets are routed again. Antennas are
then repaired with ``sg13g2_antennanp`` diodes and a 30% margin. The pads'
abstract gives their inputs no gate area, so neither the repair nor the check
sees the wire from the core to an output pad, and each of the 11 such nets
gets a diode at the point of the core nearest its pad pin.

Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) then fill the gaps in
the rows, and plain fill cells close what is left, before detailed routing,
because decap placed after routing breaks the kit's Metal1 spacing rule M1.b
against the wires.

The ECO stage extracts the routed wires with the flow's extraction rules,
takes out decap and fill, repairs slew (5% in hand), setup (0.1 ns) and hold
(0.05 ns), puts the decap and fill back and routes the changed nets. Slew is
repaired on the nominal wires, because on the factor-2 wires the long reset
and SPI nets took chains of buffers in series (run floorplan_1_1). Setup
and hold are repaired on the project's crosstalk bound. The coupling
capacitors of the stage's extraction are grounded at a Miller factor of 2 on
every net for setup at the slow corner, and at 0 on data nets and 2 on clock
nets for hold at the fast corner. The other side of each corner keeps the
nominal wires, and the finishing stage times the nominal wires alone. The
setup margin covers the wires of the changed nets, which the repair prices
on global routes without coupling (run crosstalk_fix).

10.6 GDS
--------

The routed DEF is turned into GDS with the kit's layouts of the cells, pads
and SRAMs. The kit gives the bond pad only as a generator, so the GDS stage
makes a 70 um square bond pad and places one at each of the 50 pads, centred
on the pad pin. The kit's recommended rule Pad.fR asks for 7 um of exit
metal from a bond pad, and the pad cell's own metal at its outer edge is only
3 um deep. Each bond pad therefore stands 8 um out from the pad's outer edge,
joined to it by a 70 x 8 um strip on each of its metal layers (Metal3 to
TopMetal2). The kit's seal ring spans the die. Fill is added in three parts, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Layers
     - Pattern
     - Room
   * - Activ, GatPoly
     - Tiles of 10.6 x 4.5 um: an Activ square of 3.4 um and a GatPoly
       block of 5.0 x 3.6 um 1.1 um beside it (24.2% and 37.7% of the tile)
     - Outside every cell outline by 1.5 um, which covers the fill's spacing
       to Activ, GatPoly, Cont, NWell and the implants
   * - Metal1 to Metal5
     - Squares of 2.5 um on a 3.0 um pitch; on Metal2 and Metal3 strips of
       1 x 4.5 um along the wiring direction; then 1 um squares on a 1.5 um
       pitch in the rest
     - 0.5 um from drawn metal (the rule asks 0.42 um)
   * - TopMetal1, TopMetal2
     - The kit's filler
     - The kit's filler

The lower metals are filled by the project's own script, because the kit's
filler keeps 1.5 to 2 um from the wires and left 800 um windows of the wired
core under the 25% local minimum on each of Metal2 to Metal5 (run
layout_full_trial). Squares alone, 0.6 um from the wires, still left Metal2
and Metal3 windows over the blob extractor under 25%, which the strips
lift. Metal4 and Metal5 get no strips, so that their global
density stays clear of the 60% maximum. Each fill pattern is fitted to its
own polygon, so every fill instance is then moved onto the kit's 5 nm
drawing grid, by 2.5 nm at most. The rows of cells
leave GatPoly under 10% of the die, so the front-end tile is weighted towards
GatPoly.

10.7 Checks
-----------

Two checks of the project cover targets that sign-off does not measure. Both
read the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Rule
     - Seen to fail on
   * - ``check-clock-insertion``
     - Every clock pin of ``clk`` (registers and SRAMs) within 3.5 ns of the
       ``clk`` pin at the slow corner, with wires extracted and their
       capacitance scaled by 1.12 to maximum RC
     - The placed design routed without a clock tree: 70.8 ns (run
       layout_full_trial)
   * - ``check-spares``
     - Every logic cell within 150 um (Manhattan, centre to outline) of a
       complete spare group whose every input is tied low
     - A routed trial layout built before the spare groups existed: 0 groups
       (run layout_full_trial)

10.8 LED ECO
------------

After the freeze, ``pix_led`` is made active low as a metal-only ECO. The RTL
and testbench changes stand as patches in ``eco/``, which ``make led-eco``
applies to a copy of the sources, so that the frozen design still rebuilds
from ``rtl/``. The ECO stage (``eco/eco_led.tcl``) reads the frozen routed
database, finds the net into ``u_pad_pix_led/c2p`` by query and puts the
nearest spare inverter between that net's driver and the pad pin, with its
input taken off the group's tie net. Only the wires of the three nets that
change are routed again, and the stage stops with an error if a cell was
added, moved or resized. The GDS is then built by the frozen design's
recipe.

The ECO has its own sign-off configuration, ``signoff/dpd_chip_eco.toml``,
with the chip's limits, modes, corners and ports and a ``[frozen]`` table on
the base layers, placement, clock tree, pins, outline and top metals.
``check-eco-layers`` compares the ECO's GDS with the frozen GDS by an XOR
and fails on any difference outside Metal1 to Metal5 and Via1 to Via4.
