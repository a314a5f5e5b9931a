First back end of the flow and whole sign-off
=============================================

1. Run
------

``make gds`` built the whole chip from commit f4e2d28 at four threads: synthesis
and the stages to legal placement (50,407 cells, die 2,295 um), then the clock
tree, routing, ECO, finishing and GDS stages of this folder's first record,
with the fixes that it names: 40%, 30% and 10% of global-route capacity kept
back, diodes at the output pads' inputs, antenna repair before the rows are
filled, and strips in the Metal2 and Metal3 fill. The whole run of the
sign-off command followed on that build, at three cores.

2. Layout
---------

The back-end stages took 2.5 minutes together and the GDS 8 minutes. Their
results are given in the following table (worst over the three modes; setup
at the slow corner, hold at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Clock tree
     - +1.191
     - +0.100
     - estimate
   * - Global route, after repair
     - +1.312
     - +0.100
     - global routes
   * - Routed, before ECO
     - +1.380
     - +0.063
     - extracted
   * - Routed, after ECO
     - +1.380
     - +0.108
     - extracted

The tree of ``clk`` has 1,136 buffers. Hold repair added 525 buffers after the
tree, 265 on the global routes and 129 in the ECO. Global routing ended with
no overflow (tightest area 108% at (1440, 706) um, in the lanes), detailed
routing with no marker, and the finish stage found no wiring fault or
antenna violation. The routed design holds 54,728 cells, fill and decap
aside, among them 121 spare groups of 15 cells and 11 pad-input diodes.

The GDS fill gave the global densities listed in the following table, by the
fill script's own sums.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Layer
     - Density
     - Limits
   * - Activ
     - 37.2%
     - 35% to 55%
   * - GatPoly
     - 16.6%
     - at least 15%
   * - Metal1 to Metal5
     - 45.9% to 56.6%
     - 35% to 60%

``check-clock-insertion`` gave 2.382 ns at its worst pin
(``u_core.u_acc_ram.rdata[46]``), against 3.5 ns. ``check-spares`` found every
logic cell within 133.0 um of a group, against 150 um. Both pass.

3. Sign-off
-----------

The whole run of the sign-off command on this build took 100 minutes at three
cores and ended with SIGNOFF FAIL: 26 checks passed, four failed (drc, rtl,
mutants, record) and four had nothing to judge. Its figures include a setup
slack of 1.452 ns, a hold slack of 0.104 ns, 30.6 mW, 45,676 decode cycles
times lanes and 1,340 frames/s. The results are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Checks
     - Result
     - Figures
   * - lock, design, size, structure, equiv, crossings, constrained, sdc,
       exceptions
     - PASS
     - 2, 14, 2, 6, 6, 13, 26, 30 and 3 items
   * - placement, macros, grid, routing, antenna
     - PASS
     - 3, 19, 11, 6 and 1 items, Metal5 the top signal layer; antenna not checked at the
       output pads' inputs, which have no gate area in the LEF
   * - slack, electrical, clocks, corners, parasitics
     - PASS
     - 63, 28, 21, 15 and 3 items
   * - power, ir
     - PASS
     - 4 and 2 items
   * - lvs
     - PASS
     - 26 items; SRAMs and pads black boxes
   * - drc
     - FAIL
     - 3 of 12 items pass; Pad.fR on Metal3 to TopMetal2 and fill off the
       5 nm grid on Metal1, Metal3, Metal4 and Metal5 fail
   * - rtl
     - FAIL
     - 1,226 of 4,842 registers (the first of the grid fitter) and 8 of
       1,518 SRAM inputs differ from the RTL as sign-off reads it; equiv,
       final against synthesized netlist, passed, so the gap lies before
       the layout
   * - mutants
     - FAIL
     - 23 of 30 caught in the all draw (26 needed); the bench's own item
   * - record
     - ERROR
     - no row for the chip in the record of sign-off figures yet
   * - bench, coverage, gatesim, goals
     - PASS
     - 14, 3, 20 and 2 items
   * - frozen, rebuilt, levels, faults
     - N/A
     - nothing frozen, no view, block or fault listed

4. DRC
------

The kit's decks gave the failing items listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Rule
     - Markers
     - Cause
   * - Pad.fR_M3, _M4, _M5, _TM1
     - 50 each
     - The GDS stage's bond pads abut the pads' outer edge, with none of the
       7 um of exit metal that the rule recommends
   * - Pad.fR_TM2
     - 77
     - The same, and the supply pads' pin shapes at that edge
   * - metal1_filler_Offgrid to metal5_filler_Offgrid (not Metal2)
     - 19,504 to 744,624
     - Each fill pattern is fitted to its own polygon, which leaves it off
       the 5 nm drawing grid

.. code-block:: text

   fail rule/Pad.fR_M3: 50 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um' at (413.00, 145.00)
   fail rule/metal5_filler_Offgrid: 744624 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid'

The fill script now moves every fill instance onto the 5 nm grid (at most
2.5 nm). The bond pads need 7 um of metal between the pad and the bond pad on
Metal3 to TopMetal2, which is not done. Both stay in the pending list.

5. NWell markers between the position tables
--------------------------------------------

The kit's wells deck also found 66 markers of NW.b1 (PWell between NWell
regions of different nets narrower than 1.8 um), all inside the two
position-table SRAMs, which stand back to back at the east edge. Sign-off
does not count them, since they lie inside the kit's macros, but they are
real in the GDS:

.. code-block:: text

   NW.b1  (1936.44,999.44;1936.44,1291.24;1938.1,1291.24;1938.1,999.44)
   NW.b1  (1933.63,999.44;1933.63,1291.24;1935.29,1291.24;1935.29,999.44)
   markers span x 1702.86 to 1938.10 um, y 999.44 to 1291.24 um

Abutting, ``u_ytab_ram`` (R0) and ``u_xtab_ram`` (MX) join their NWell columns
across the shared edge. The kit's NWell deck on a test layout of two such
macros gave 68 markers of NW.b when they abut and none for one macro alone or
for the two 3 um apart. The floorplan now leaves one row (3.78 um) between
the two macros (``u_ytab_ram`` at y = 950.22 um in place of 954.00 um). The
chip was rebuilt with it to GDS: setup +1.082 ns at the slow corner, hold
+0.107 ns at the fast corner, no routing marker, wiring fault or antenna
violation, insertion 2.081 ns at worst and every cell within 129.8 um of a
spare group. The DRC of that GDS, with the fill on the grid, was not run
before the landing.
