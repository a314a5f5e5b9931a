Back end on the first full placement
====================================

1. Run
------

The clock tree, routing, ECO, finishing and GDS stages were first run on the
placement of the first full synthesis at ``LANES`` = 2 (52,660 placed cells,
6,787 scan flops in four chains, die 2,292 um, core 1,580.6 um, register-path
slack -0.52 ns at placement). The RTL was the working tree of that synthesis,
with the grid fitter before its later area cuts. The stages ran at two
threads in a trial folder, and sign-off read the result through a copy of
the chip's configuration whose files pointed there.

2. Global route overflow
------------------------

With 65%, 50% and 15% of Metal2, Metal3 and the upper layers kept back, the
global router ended with 58 gcell edges over the kept capacity (38 on Metal2,
15 on Metal4), all with free tracks left:

.. code-block:: text

   [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 58 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (835.2, 792.0) (864.0, 820.8) um: 112% of what detailed routing can fill

The congestion report put every edge in the grid fitter: its floating-point
unit at (835, 792) and the two lanes around (1470..1548, 749..778). Overall
usage was 16%, and detailed routing took 20 s, so the capacity kept back for
run time cost more than it saved. Keeping 40%, 30% and 10% back left 4 edges,
each one track over, all on Metal4 in the lane cluster (118% there). Detailed
routing was clean in both runs. The last 4 edges follow from the lanes'
placement density and are left to the placement.

3. Timing
---------

The results of each stage are given in the following table (worst over the
three modes; setup at the slow corner, hold at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Placement, ideal clocks
     - -0.520
     - n/a
     - estimate
   * - Clock tree
     - +0.930
     - +0.100
     - estimate
   * - Global route, after repair
     - +0.868
     - +0.100
     - global routes
   * - Routed, before ECO
     - +0.887
     - +0.044
     - extracted
   * - Routed, after ECO
     - +0.887
     - +0.110
     - extracted
   * - Sign-off (slack, electrical, clocks)
     - +1.017
     - +0.107
     - sign-off

The tree of ``clk`` has 1,087 buffers, a latency of 1.86 to 1.95 ns by the
tree builder's estimate and 1.90 ns by sign-off, 0.193 ns of clock skew and
0.128 ns of skew at port registers. 513 hold buffers were added after the
tree, most for the SRAM inputs. Sign-off passed slack (63 items), electrical
(28) and clocks (21).

4. Fill
-------

The kit's filler on Metal1 to Metal5 of the earlier trial layout left the
wired middle of the core under the local minimum of 25% in 800 um windows:

.. code-block:: text

   M2Fil.h  window (800,400)-(1600,1200)  ratio 23.280 %  limit 25.000 % (min)
   M3Fil.h  window (400,800)-(1200,1600)  ratio 24.543 %  limit 25.000 % (min)
   M4Fil.h  window (400,800)-(1200,1600)  ratio 23.433 %  limit 25.000 % (min)
   M5Fil.h  window (400,800)-(1200,1600)  ratio 23.152 %  limit 25.000 % (min)

Its squares keep 1.5 to 2 um from the wires. The project's fill keeps 0.6 um
and adds 1 um squares in the channels that the 2.5 um squares miss. The
front end failed the global minimums before any fill (Activ 34.0% against
35%, GatPoly 12.7% against 15%, trial layout), and a front-end tile of
33.8% Activ and 19.9% GatPoly left the full chip at 13.8% GatPoly. Weighting
the tile towards GatPoly and filling the leftover room with GatPoly blocks
gave the figures in the following table (global density over the die).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Fill
     - Activ
     - GatPoly
     - Minimum
   * - Tile 3.4 um Activ, 2.0 x 3.4 um GatPoly
     - 38.7%
     - 13.8%
     - 35%, 15%
   * - Tile 3.4 um Activ, 4.0 x 3.6 um GatPoly
     - 37.5%
     - 15.4%
     - 35%, 15%
   * - Tile 3.4 um Activ, 5.0 x 3.6 um GatPoly
     - 37.1%
     - 15.8%
     - 35%, 15%
   * - The same, and GatPoly blocks in the room left
     - 37.1%
     - 16.5%
     - 35%, 15%

5. Own checks
-------------

``check-clock-insertion`` gave 2.19 ns at its worst clock pin, against the
3.5 ns limit. Its first version read no wires into the timer and gave
1.63 ns; it now writes the extracted wires, scaled to maximum RC (then 1.11
on resistance and capacitance, later 1.12 on capacitance alone, as sign-off
takes it), to SPEF and reads them back. On the same placement routed without
a clock tree it fails with 71.0 ns (70.8 ns with the later scaling). ``check-spares`` found 121 groups and every logic cell
within 128.3 um of one. On a routed trial layout made before the spare
groups existed it fails with 0 groups and 28,197 cells out of reach.

6. Not yet checked
------------------

The kit's DRC and LVS decks have not yet been run on this GDS, nor sign-off's
routing, grid, placement and macro checks, and the density figures above are
the fill script's own sums, not the deck's. The output pads' inputs carry no
antenna values in the LEF, so no antenna check sees them.
