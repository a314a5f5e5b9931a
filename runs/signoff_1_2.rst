=================================================
Run signoff_1_2: sign-off of release 1.2's layout
=================================================

1. Run
======

``make views-commit`` and then ``make signoff`` ran in the working copy of
commit bb219ed from an empty build folder, with the sign-off record on
(``--record``). The first built the chip and the LED ECO to their views,
which that commit holds. The second found the layout up to date, ran the
whole sign-off of ``dpd_chip`` and beside it the project's checks of the
routed chip, the floorplan and the pinout checks, then the ECO's whole
sign-off, its layer and view checks, and memory BIST over SPI on both final
netlists, with and without a planted fault. The chip's sign-off took 167
minutes at three jobs, with the ECO's beside it for most of that time and
CI's dry run for 13 minutes. A layout built at 8 threads in another working
copy gave the same final DEF byte for byte (MD5
026e0fa66873dda223c045e85db473f1) as this one at 4.

2. Verdicts
===========

Both sign-off runs passed::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

The ECO's frozen table passed 11 of 11 items, and its stage reported
``ECO: 112495 cells, none added, moved or resized`` with the inverter
``spare_8_0_inv0`` 155.2 um from the pad pin. The ECO's layer check found
only routing layers changed against the frozen GDS.

Each run wrote its 20 figures into ``runs/signoff.csv``. The project's
checks passed: clock insertion (2.487 ns at the latest pin), spares (121.6
um), the four-state runs of the RTL and the netlist, scan shift through the
four chains of 1,544 to 1,545 flops, the IR scans, the view checks of both
chips, the floorplan check of the placement (53.71%, with the new item
``gate_test_enable``) and of the routed chip, the pinout check, the ECO's
layer check, and BIST on both netlists (``0x00000003`` on both, and
``0x00001001`` with the planted fault in ``u_dots_ram1``, as in release
1.1).

3. Figures
==========

The following table gives the figures of run signoff_1_2 against release
1.1 (run release_1_1).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - signoff_1_2
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.069 / +3.182 / +3.201
     - +1.063 / +2.901 / +3.195
   * - Hold slack, slow / typical / fast (ns)
     - +0.328 / +0.218 / +0.133
     - +0.330 / +0.198 / +0.112
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.586 / +18.721 / +20.342
     - +14.278 / +17.896 / +19.784
   * - Synthesized cells (sign-off count)
     - 39,256
     - 32,358
   * - Routed cells
     - 48,385
     - 43,401
   * - Die (um2)
     - 5,008,644
     - 4,892,944
   * - Core (um2)
     - 2,329,530
     - 2,251,710
   * - Wire length (um)
     - 2,366,570
     - 2,287,775
   * - IR drop, functional, VDD / VSS
     - 0.284 / 0.219%
     - 0.159 / 0.129%
   * - IR drop, scan shift x 1.25, VDD / VSS
     - 7.69 / 6.10 mV
     - 9.29 / 4.77 mV
   * - Clock insertion, latest pin
     - 2.117 ns
     - 2.487 ns
   * - Clock skew, port registers' spread (sign-off)
     - not recorded
     - 0.240 ns, 0.147 ns
   * - Spare distance
     - 125.6 um
     - 121.6 um
   * - Power, workload, typical corner
     - 30.47 mW
     - 18.80 mW
   * - Of it registers, clock network with gates, other logic, SRAMs, pads
     - 16.05, 7.89, 1.05, 1.88, 3.59 mW
     - 5.56, 6.85, 0.91, 1.88, 3.59 mW
   * - Decode cycles x lanes
     - 46,418
     - 46,418
   * - Frame rate
     - 1,340 frames/s
     - 1,340 frames/s
   * - DRC rules run
     - 863 (run signoff_1_1)
     - 863
   * - RTL against the final netlist, registers proved
     - 6,003 of 6,177
     - 6,007 of 6,177
   * - Coverage, lines / branches
     - 98.4 / 98.0%
     - 98.4 / 98.0%
   * - Mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Release 1.1's split of the workload power is summed from its sign-off run's
power of each instance by the groups of this table. The worst setup path at
the slow corner runs from the fitter's read register into the feature
stage (``u_gfit.read_data[1]`` to ``u_feature.slot_xu[14]``), the reset's
recovery at ``u_rst_sync`` keeps +1.416 ns, and the mutant survivors are
those of release 1.1, since the RTL is unchanged.

4. Reports after the run
========================

After the run the project's reports on the routed chip were run on its
layout and sign-off outputs. ``make port-slack-report`` (run port_slack_1_2)
gave the following lines.

.. code-block:: text

   Port: pixel_inputs  slow setup   +4.2914 ns  pix_lval to u_core.u_fe.u_capture.sample_lval$_DFFE_PN0P_/D
   Port: pixel_outputs slow setup   +3.2813 ns  u_core.u_fe.u_strobe.pix_stby$_DFFE_PN0P_/Q to pix_stby
   Port: spi_inputs    slow setup   +2.6042 ns  spi_cs_n to u_core.u_spi.shift_out[13]$_DFF_PN0_/RESET_B
   Port: spi_miso      slow setup  +47.3417 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: rst_n         slow setup   +1.4163 ns  rst_n to u_core.u_clkrst.u_rst_sync.q$_DFF_PN0_/RESET_B
   Port: irq           slow setup  +22.6516 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq
   Port: pixel_inputs  fast hold    +2.2273 ns  pix_d[6] to u_core.u_fe.u_capture.sample_data[6]$_DFFE_PN0P_/D
   Port: pixel_outputs fast hold    +7.8017 ns  u_core.u_fe.u_strobe.pix_led$_DFFE_PN0P_/Q to pix_led
   Port: spi_miso      fast hold    +2.3025 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: irq           fast hold    +2.6461 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq
   Port: pixel_outputs slow setup   +2.9127 ns  u_core.u_fe.u_strobe.pix_led$_DFFE_PN0P_/Q to pix_led
   Port: pixel_outputs fast hold    +7.8020 ns  u_core.u_fe.u_strobe.pix_exp$_DFFE_PN0P_/Q to pix_exp

The last two lines come from the same script on the ECO's DEF with the
parasitics of the ECO's sign-off. Every path that the sign-off reports also
name reads the same slack.

``make duty-cycle-report`` (run duty_cycle_1_2) timed the chip with the high
phase of ``clk`` from 20% to 80%; setup and hold stayed at +1.0629 ns and
+0.3300 ns at every step, and the pulse widths leave a duty cycle of 11.2%
to 88.8% (narrowest margin 3.3703 ns at the slow corner).
``make crosstalk-report`` gave a setup bound of +0.7319 ns at the slow corner
and a hold bound of +0.1092 ns at the fast corner, and ``make
clock-tree-report`` the figures of the specification's section 10.3. The
power windows (run power_breakdown_1_2) read the run's typical extraction,
and their whole window came within 0.44% of sign-off's 18.80 mW
(``make power-correlation``).

5. Not covered
==============

This was an ordinary run, not the release run on a fresh clone with the
release bars, which release 1.2 still needs. The strict antenna deck was not
run on this GDS.
