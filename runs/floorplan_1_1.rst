===================================================
Run floorplan_1_1: floorplan of the smaller outline
===================================================

1. Runs
=======

The netlist after the first attempt of the grid fitter's area recovery
(20,402 cells in ``u_gfit``) was taken from floorplan to finished layout on
a trial outline of 3,210 sites by 408 rows (die 2,253 um), to choose the
places of the SRAMs and the host registers for the smaller core. Each trial
ran the flow's stages as ``make`` runs them, at 4 threads. The release 1.1
layout then ran on its own outline (run release_1_1_layout, commit
9d23b5c).

2. Results
==========

The following table gives the slow corner's setup slack and the fast
corner's hold slack of the finished layout, and the crosstalk bounds after
the ECO stage (setup with every coupling capacitor at factor 2, slow corner;
hold with data nets at 0 and clock nets at 2, fast corner), in ns.

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 12 12

   * - Run
     - Floorplan and flow
     - Setup
     - Hold
     - Setup bound
     - Hold bound
   * - t1
     - Host strip 200 um wide along the east edge between the dot banks, with
       the SPI slave
     - -1.102
     - 0.124
     - -1.678
     - -0.045
   * - t2
     - Host strip for ``u_regs`` and ``u_mbist`` only, as tall as their cells
       need at 60%
     - -2.904
     - 0.110
     - -5.176
     - -0.169
   * - t3
     - t2, vias estimated at the kit's resistance, slew repaired on nominal
       wires in the ECO stage
     - -0.390
     - 0.077
     - -3.586
     - -0.176
   * - t4
     - t3 without the host strip, SRAMs as release 1.0
     - +1.001
     - 0.127
     - -1.320
     - +0.056
   * - t5
     - t4 with ``u_dots_ram0`` on the east edge above the accumulator and the
       tables in the north-east corner
     - +0.884
     - 0.122
     - -1.135
     - +0.076
   * - t6
     - t5, setup also repaired on the bound in the ECO stage
     - +0.759
     - 0.122
     - +0.119
     - +0.077
   * - 1.1
     - t6 on the release 1.1 netlist and outline
     - +0.985
     - 0.131
     - +0.106
     - +0.045

3. Findings
===========

In t1 the worst path was the SPI reset, from ``spi_cs_n`` through the reset
multiplexer to the SPI registers spread along the 1,220 um strip, and in t2
and t3 the core reset from ``u_clkrst.u_rst_sync`` to the host registers at
the east edge::

    Startpoint: u_core.u_clkrst.u_rst_sync.q$_DFF_PN0_
    Endpoint: u_core.u_regs.snap_symbols[140]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk)
                                     -0.39   slack (VIOLATED)

The ECO stage's design repair on the factor-2 wires had met the slews of
these long nets with chains of buffers (about 50 in series on the reset
path of t2), and t3 moved that repair to the nominal wires.
Without the strip (t4) the host registers settle north of the centre, as in
release 1.0, and every path closes with +1.0 ns, so the plan's east strip
was dropped.

With the fitter between both dot banks (t5) the setup slack is 0.12 ns below
t4's, within the spread of one placement, and the fitter's wires are
shorter. The setup bound of t4 and t5 failed on lane operand paths whose
wires run beside long parallel nets (``u_lane[0].u_mac._2506_`` with 53 fF
of coupling in t5, 31 fF of it from one neighbour). Repairing setup on the
bound (t6) closed it for 0.13 ns of nominal slack and 767 hold buffers.

4. Not checked
==============

Each arrangement was run once, at one placement seed. The trials were not
signed off; the release 1.1 layout is.
