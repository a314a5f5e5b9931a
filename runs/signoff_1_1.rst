=================================================
Run signoff_1_1: sign-off of release 1.1's layout
=================================================

1. Run
======

``make signoff`` ran in the working copy of commit 8c5b792, with the layout
that the flow had built from that commit (checked up to date by ``make -q``
before the run), and with the sign-off record on (``--record``). It ran the
whole sign-off of ``dpd_chip`` and beside it the project's checks of the
routed chip, the floorplan and the pinout checks, then built the LED ECO on
the new layout, ran its whole sign-off, its layer and view checks, and
memory BIST over SPI on both final netlists, with and without a planted
fault. It took 97 minutes at three jobs.

2. Verdicts
===========

Both sign-off runs passed::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

The ECO's frozen table passed 11 of 11 items with 0 changes, and its stage
reported ``ECO: 124380 cells, none added, moved or resized`` with the
inverter ``spare_8_0_inv0`` 162.6 um from the pad pin. Each run wrote its 20
figures into ``runs/signoff.csv``.

The project's checks passed, but one: clock insertion (2.117 ns at the
latest pin), spares (125.6 um), the four-state run of the netlist, scan
shift through the four chains of 1,544 to 1,545 flops, the IR scans, the
view checks of both chips, the floorplan check of the placement (53.42%)
and of the routed chip, the pinout check, the ECO's layer check, and BIST on
both netlists (0x00000003, and 0x00001001 with the planted fault, as in
release 1.0). The four-state run of the RTL failed::

    ERROR: rtl/mac_lane.sv:252: [ProcAssertFail] concurrent assertion failed
           Time: 177940  Scope: four_state_tb.u_chip.dut.u_core.u_gfit.u_lane[0].u_mac
    FAIL verify-four-state-rtl: see build/verify/four_state/rtl.log

The lane's assertion on its distance bound read the feature slots in every
cycle, and those slots no longer reset, so in four states it saw unknowns
in cycles without a streamed dot. Commit 86ebddc holds the assertion to the
cycles of a streamed dot. The synthesized netlist of that commit is equal
to the one signed off here, byte for byte, and the four-state run of the
RTL passes on it. ``make signoff`` therefore ended with status 2.

3. Figures
==========

The following table gives the figures of run signoff_1_1 against release
1.0 (run release_1_0).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - signoff_1_1
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.015 / +3.270 / +3.256
     - +1.069 / +3.182 / +3.201
   * - Hold slack, slow / typical / fast (ns)
     - +0.349 / +0.190 / +0.084
     - +0.328 / +0.218 / +0.133
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.774 / +18.759 / +20.298
     - +15.586 / +18.721 / +20.342
   * - Synthesized cells (sign-off count)
     - 45,829
     - 39,256
   * - Routed cells
     - 54,844
     - 48,385
   * - Die (um2)
     - 5,267,025
     - 5,008,644
   * - Core (um2)
     - 2,507,250
     - 2,329,530
   * - Wire length (um)
     - 2,883,400
     - 2,366,570
   * - IR drop, functional, VDD / VSS
     - 0.278 / 0.221%
     - 0.284 / 0.219%
   * - IR drop, scan shift x 1.25, VDD / VSS
     - 7.59 / 5.36 mV
     - 7.69 / 6.10 mV
   * - Clock insertion, latest pin
     - 2.384 ns
     - 2.117 ns
   * - Spare distance
     - 131.1 um
     - 125.6 um
   * - Power, workload, typical corner
     - 30.88 mW
     - 30.47 mW
   * - Decode cycles x lanes
     - 45,676
     - 46,418
   * - Frame rate
     - 1,340 frames/s
     - 1,340 frames/s
   * - DRC rules run
     - 863 (run signoff_one_piece)
     - 863
   * - Coverage, lines / branches
     - 97.8 / 97.2%
     - 98.4 / 98.0%
   * - Mutants, all / control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

The setup slack of each mode and corner is the worst of the register and
output paths, as in release 1.0's column. The worst register path alone
has +3.902 ns in ``func`` at the fast corner, and in ``shift`` it has
+17.563, +20.084 and +21.498 ns at the slow, typical and fast corners.

Some worst paths moved. The slow corner's setup now ends in the lane's
neighbour search (``u_feature.slot_y[1]`` to
``u_lane[1].u_mac.candidate_distance[8]``), the typical corner's in the
reset input (``rst_n`` to ``u_clkrst.u_rst_mux``) and the fast corner's at
the output ``pix_exp``. In ``shift`` it ends at ``scan_out[0]``. Hold at
the fast corner ends at ``u_blob.s1_col[2]``.

3a. Port, duty-cycle and clock-tree reports
===========================================

After the run, the project's three reports on the routed chip were run on
its layout and its sign-off outputs, at commit 7eb2411, whose flow and
scripts equal those of 8c5b792. The synthesized netlist in the build folder
is older than ``rtl/mac_lane.sv`` of commit 86ebddc, which changes an
assertion alone, so each report was run as ``make -o build/flow/final.def
<target>`` to keep the layout from being rebuilt. In the main working copy,
with the netlist held old, ``make -q`` found ``build/flow/final.def`` up to
date.

``make port-slack-report`` (run port_slack_1_1) timed each port group at
the slow and fast corners on the sign-off extraction. The same script was
then run on the ECO's DEF with the parasitics of the ECO's sign-off, in a
folder of its own. The main lines follow, the last two from the ECO.

.. code-block:: text

   Port: pixel_inputs  slow setup   +4.1615 ns  pix_d[1] to u_core.u_fe.u_capture.sample_data[1]$_DFFE_PN0P_/D
   Port: pixel_outputs slow setup   +3.3151 ns  u_core.u_fe.u_strobe.pix_exp$_DFFE_PN0P_/Q to pix_exp
   Port: spi_inputs    slow setup   +2.6412 ns  spi_cs_n to u_core.u_spi.word_addr[5]$_DFFE_PN0P_/RESET_B
   Port: spi_miso      slow setup  +47.2568 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: rst_n         slow setup   +1.9107 ns  rst_n to u_core.u_clkrst.u_rst_mux.u_cell/A1
   Port: irq           slow setup  +23.1789 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq
   Port: pixel_inputs  fast hold    +2.3497 ns  pix_d[7] to u_core.u_fe.u_capture.sample_data[7]$_DFFE_PN0P_/D
   Port: pixel_outputs fast hold    +7.8260 ns  u_core.u_fe.u_strobe.pix_led$_DFFE_PN0P_/Q to pix_led
   Port: spi_miso      fast hold    +2.3272 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: irq           fast hold    +2.4901 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq
   Port: pixel_outputs slow setup   +2.9691 ns  u_core.u_fe.u_strobe.pix_led$_DFFE_PN0P_/Q to pix_led
   Port: pixel_outputs fast hold    +7.8290 ns  u_core.u_fe.u_strobe.pix_exp$_DFFE_PN0P_/Q to pix_exp

Every path that the sign-off report also names reads the same slack to
0.1 ps, where release 1.0's report read up to 0.06 ns below it. On the ECO
every other group equals the frozen chip's. The hold of ``pix_led`` after
the ECO is covered by the group's worst, at ``pix_exp``, and was not
reported apart.

``make duty-cycle-report`` (run duty_cycle_1_1) timed the chip with the
high phase of ``clk`` from 20% to 80% and read the pulse widths of the
sign-off report.

.. code-block:: text

   Duty: as read   setup +1.0689 ns  hold +0.3279 ns
   Duty: high 20.0% (1.736 ns)  setup +1.0689 ns  hold +0.3279 ns  probe fall moved -2.6040 ns
   Duty: high 80.0% (6.944 ns)  setup +1.0689 ns  hold +0.3279 ns  probe fall moved +2.6040 ns
   DUTY CYCLE REPORT DONE
   Pulse width: narrowest margin 3.3669 ns (slow_1p08V_125C); either phase of the 8.68 ns clock may shrink to 0.973 ns, a duty cycle of 11.2% to 88.8%

``make clock-tree-report`` gave the following lines on the maximum-RC
wires, and its insertion check the same 2.117 ns as the run.

.. code-block:: text

   Clock: flops       6052 pins, arrival 2.007 to 2.117 ns, mean 2.069 ns, spread 0.110 ns (0.353 ns late minus early)
   Clock: SRAMs         18 pins, arrival 2.017 to 2.076 ns, mean 2.053 ns, spread 0.060 ns (0.303 ns late minus early)
   Trunk: 218 nets reach no register, 65296 um of wire, 98.2% of it on Metal4 and Metal5

All three ended with status 0, and their figures went into the integration
notes.

4. Not covered
==============

This was an ordinary run, not the release run on a fresh clone with the
release bars, which release 1.1 still needs. The port-slack, duty-cycle and
clock-tree reports were run after it (section 3a). The decode window's
power and IR drop, which the integration notes give from the flow's first
routed layout, were not analysed on this layout.
