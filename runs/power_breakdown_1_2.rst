=====================================================================
Run power_breakdown_1_2: power of release 1.2 by window and by unit
=====================================================================

1. Run
======

``make -j6 power-windows power-window-ir`` ran in the working copy of the
ordinary sign-off run signoff_1_2, on its final layout and on sign-off's
typical extraction of it, with the method of run power_breakdown_1_1 and the
netlist bench built by that run's ``make verify``. The window edges fell on
the same cycles as in release 1.1 (decode 174,092 to 197,223, frame to
283,211, idle 226,615 to 228,659), because the function at the pins is
unchanged. Every window annotated 154,483 pins. It took 9 minutes. All
figures rest on the SRAMs' typical Liberty alone, so they are estimates.

2. Groups
=========

The power by the timer's groups is given in the following table, with
release 1.1's figures in brackets.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Group (mW)
     - Whole
     - Decode
     - Frame
     - Idle
     - Scan shift
   * - Clock
     - 6.959 (7.992)
     - 10.557 (12.040)
     - 7.281 (8.355)
     - 3.868 (4.535)
     - 3.221 (2.940)
   * - Sequential
     - 5.588 (16.248)
     - 12.384 (27.607)
     - 6.077 (18.160)
     - 2.147 (9.487)
     - 13.518 (15.520)
   * - Combinational
     - 0.867 (1.028)
     - 2.951 (3.243)
     - 0.930 (1.103)
     - 0.013 (0.024)
     - 15.205 (16.894)
   * - Macro
     - 1.877 (1.877)
     - 3.815 (3.815)
     - 2.112 (2.112)
     - 0.258 (0.258)
     - 5.867 (5.876)
   * - Pad
     - 3.594 (3.594)
     - 3.581 (3.581)
     - 3.596 (3.595)
     - 3.583 (3.582)
     - 6.962 (6.962)
   * - Total
     - 18.886 (30.737)
     - 33.287 (50.285)
     - 19.995 (33.323)
     - 9.868 (17.886)
     - 44.773 (48.192)
   * - Core without pads
     - 15.292 (27.143)
     - 29.706 (46.704)
     - 16.400 (29.728)
     - 6.284 (14.304)
     - 37.811 (41.230)

The split into switching, internal and leakage power of the whole run is
6.840, 11.997 and 0.049 mW (8.141, 22.543 and 0.052 mW in release 1.1). The
clock group holds the tree's buffers and, by the timer's rule, the clock
gates. It rises in scan shift alone, where every gate is open by
``scan_en``, by 0.281 mW, less than the registers and logic save there.

3. Units
========

The units that draw most in the frame window and idle are given in the
following table, with release 1.1's figures in brackets. A register clock
gate counts in its unit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Frame (mW)
     - Idle (mW)
     - Registers' share, frame (mW)
   * - Clock tree buffers
     - 5.874 (8.292)
     - 3.243 (4.479)
     - none
   * - Pads
     - 3.596 (3.595)
     - 3.583 (3.582)
     - none
   * - Grid fitter ``u_gfit``
     - 2.694 (3.767)
     - 0.003 (0.004)
     - 1.897 (3.09)
   * - Blob extractor ``u_blob``
     - 1.747 (5.261)
     - 0.003 (0.003)
     - 1.171 (5.13)
   * - Line buffer ``u_bkg_ram`` with its wrapper
     - 1.576 (1.576)
     - 0.368 (0.368)
     - 0.292
   * - Front end ``u_fe``
     - 1.037 (2.315)
     - 0.494 (2.403)
     - 0.615 (2.11)
   * - Host registers ``u_regs``
     - 0.540 (4.914)
     - 0.502 (4.896)
     - 0.195 (4.91)
   * - Symbol reader ``u_sym``
     - 0.447 (0.447)
     - 0.000 (0.000)
     - 0.446

The symbol reader is unchanged: its 302 registers with an enable hold
2-bit symbols, each under its own enable, so synthesis gives them no gate
(sets under four bits). The SRAM wrappers' read-data registers have no
enable and keep their clock as well.

4. Hold multiplexers
====================

By the rule of run power_breakdown_1_1, 705 of the 6,177 registers still
hold through cells that read their own output (4,290 in release 1.1), with
1,215 hold cells (8,158). The symbol reader holds 302 of them, the SPI slave
64 and the blob extractor 107. The registers with hold cells draw 1.128 mW
of the 6.077 mW of register power in the frame window (13.80 of 18.16 mW in
release 1.1).

5. Average at 500 frames/s and IR drop
======================================

With the frame window as busy power and idle for the rest of a 230,400-cycle
frame period, the core averages 10.060 mW (20.06 mW in release 1.1), and
9.646 mW with the whole run as busy power. The static drop of the decode
window at 1.25 times its load, on the flow's extraction as the IR check of
``make verify`` reads it::

   IR functional VDD worst 3.98 mV scaled 4.97 mV (0.41% of 1.2 V) limit 24.0 mV PASS at clkbuf_leaf_114_u_core__1532_ (1723.1800, 624.1910)
   IR functional VSS worst 2.80 mV scaled 3.50 mV (0.29% of 1.2 V) limit 24.0 mV PASS at clkbuf_4_0_0__009_ (1117.2000, 703.4690)

6. Not checked
==============

As in run power_breakdown_1_1: the typical corner only, zero-delay activity
without glitches, an idle window with the sensor model's random blanking data
on ``pix_d``, and scan shift from a set activity rather than a chain
simulation.
