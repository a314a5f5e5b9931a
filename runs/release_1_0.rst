Release 1.0
===========

1. Run
------

Release 1.0 is commit 1e12371. On a fresh clone of that
commit, with an empty build folder, ``make signoff SIGNOFF_RELEASE=--release``
rebuilt the synthesis, every layout stage, the merged GDS and the hand-off
views, and ran the whole sign-off of ``dpd_chip`` under the release bars.
Beside it ran the project's checks of the routed chip, the floorplan check of
the placement and the pinout check. Then it built the LED ECO and its views,
ran the ECO's whole sign-off under the release bars, its layer comparison and
its view check, and last memory BIST over SPI on both final netlists, with
and without a planted fault. The layout stages ran at four threads and each
whole sign-off run at three jobs. The run started at 22:16 and ended at
00:14 the next day (118 minutes) with status 0, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Synthesis to routed DEF
     - 3 min
     - 54,844 cells placed and routed
   * - Merged GDS with bond pads, seal ring and fill, views of the chip
     - 8 min
     - GDS of 118.8 MB, LEF, three Liberty models, netlists, SPEF, SDC
   * - Whole sign-off of ``dpd_chip``, release bars
     - 76 min
     - SIGNOFF PASS
   * - Project's checks of the routed chip, floorplan and pinout checks
     - 23 min, beside the chip's run
     - every check passed
   * - ECO build to its merged GDS and views
     - 9 min
     - 0 cells added or moved, 3 nets rerouted
   * - Whole sign-off of ``dpd_chip_eco``, release bars
     - 73 min, beside the chip's run
     - SIGNOFF PASS
   * - ECO layer and view checks
     - 1 min
     - only routing layers differ, 50 LEF pins on the bond pads
   * - Memory BIST over SPI on both netlists, with and without a fault
     - 3 min
     - all seven SRAMs pass on both netlists, the planted fault is read on both

The final DEF came out byte for byte equal to that of run signoff_one_piece
(MD5 1f3057d15cc4c839cec3dcaeb5301b89).

2. Verdicts
-----------

Both whole runs ended with SIGNOFF PASS under the release bars, every
project check passed, and ``make signoff`` ended with status 0. Some lines of
the runs follow.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3903 s
   PASS  mutants      2 of 2 items passed, 4605 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 578 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip_eco: 32 passed; not applicable: levels, faults

   Insertion: 6644 clock pins of clk, largest 2.384 ns at u_core.u_acc_ram.rdata[16]$_DFF_P_/CLK, limit 3.5 ns
   Spares: 121 groups, 53029 logic cells, furthest 131.1 um (rebuffer1160), limit 150 um
   SCAN chain 0: 1687 flops, 513 random bits through
   IR scan VDD worst 6.07 mV scaled 7.59 mV (0.63% of 1.2 V) limit 24.0 mV PASS
   PASS utilization: 53.42% of the core (50445 cells, 821312 um2 of cells, 518032 um2 of SRAM), target 53% +- 1
   FLOORPLAN CHECK PASS
   PINOUT CHECK PASS: doc/pinout.rst matches the layout
   ECO: 143680 cells, none added, moved or resized
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS
   VIEWS CHECK PASS
   BIST PASS: register 0x00000003, all seven SRAMs passed
   BIST PASS: register 0x00001001, u_dots_ram1 alone failed, as planted

The rebuilt checks proved the committed LEF and Liberty views of each chip
equal to the ones just built. The ECO's frozen table found no change of base
layers, placement, clock tree, ports, pins, pin order, outline or top metals.
The four-state checks of the RTL and the netlist, the scan flush of all four
chains, the workload on the routed netlist, the IR scans and the view check
of the chip passed too. The ECO's final DEF equals that of run
signoff_one_piece (MD5 e6ddca8401fe05812ee50774ee64a06b).

3. Figures
----------

Every figure of the README's table that a run measures came out equal to
run signoff_one_piece. They are given in the following table, from the
reports of this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.015 / +3.270 / +3.256
     - +1.015 / +3.033 / +3.120
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.774 / +18.759 / +20.298
     - +15.774 / +18.759 / +20.298
   * - Hold slack, func, fast / typical / slow (ns)
     - +0.084 / +0.190 / +0.349
     - +0.084 / +0.190 / +0.349
   * - Slack items (port budgets, recovery, removal, widths)
     - 63 of 63 passed
     - 63 of 63 passed
   * - Clock insertion, worst / mean, slow corner (ns)
     - 2.384 / 2.124
     - 2.124 (mean)
   * - Decode cycles x lanes, frame cycles, frames/s
     - 22,838 x 2 = 45,676, 85,996, 1,340
     - 45,676, 85,996, 1,340
   * - Cells routed, at placement
     - 54,844, 50,445
     - 54,844, none added
   * - Utilization, placement / routed
     - 53.42% / 55.86%
     - 55.86% routed
   * - Die (um2)
     - 5,267,025
     - 5,267,025
   * - Static IR drop, sign-off, VDD / VSS
     - 0.278% (3.34 mV) / 0.221% (2.65 mV)
     - 0.278% / 0.221%
   * - Static IR drop, own scan, 1.25 x load, VDD / VSS
     - 7.59 mV / 5.36 mV (functional 4.29 / 3.40 mV)
     - not run
   * - DRC, LVS, antennas, router
     - 0 markers (591 rules), clean, 0, 0
     - 0 markers (591 rules), clean, 0, 0
   * - Spare groups, furthest cell
     - 121 groups, 131.1 um
     - not run
   * - Scan chains
     - 4 of 1,687 to 1,688 flops
     - not run
   * - Power, ``+test=workload`` (mW)
     - 30.88
     - 30.88
   * - RTL against the final netlist
     - 6,514 of 6,766 registers proved, 0 differences in 64 random runs
     - 6,508 of 6,766 registers proved, 0 differences in 64 random runs
   * - Lines, branches covered
     - 97.8%, 97.2%
     - 97.8%, 97.2%
   * - Mutants caught, all and control draws
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Synthesized cells, registers
     - 45,829, 6,751
     - 45,607, 6,751
   * - BIST register read over SPI, without and with the planted fault
     - 0x00000003, 0x00001001
     - 0x00000003, 0x00001001

4. Release bars and the record
------------------------------

The sign-off command refuses to write the record in a release run ("CI and
releases compare figures with the record; write it in a run of your own"), so
this run was made without ``--record``. Its record check compared each main
figure with ``runs/signoff.csv``, as run signoff_one_piece recorded it, and
found every one within 2%. Under the release bars the DRC check ran 591
KLayout rules and density instead of 863 ("the kit's extra rules were not
run: this is a release of over 10,000 cells"). The same layout passed all
863 rules in run signoff_one_piece. The pending list was empty, so nothing
was open.

5. Duty cycle of ``clk``
------------------------

After the run, ``make duty-cycle-report`` (commit 9e5df14, run
duty_cycle_1_0) timed the release's routed chip with the high phase of
``clk`` from 20% to 80% of its period, and read the pulse-width margins of
this run's sign-off report. Some of its lines follow.

.. code-block:: text

   Duty: as read   setup +0.8987 ns  hold +0.3143 ns
   Duty: high 20.0% (1.736 ns)  setup +0.8987 ns  hold +0.3143 ns  probe fall moved -2.6040 ns
   Duty: high 80.0% (6.944 ns)  setup +0.8987 ns  hold +0.3143 ns  probe fall moved +2.6040 ns
   DUTY CYCLE REPORT DONE
   Pulse width: func slow_1p08V_125C margin 3.3655 ns at u_core.u_regs.live_symbols[149]$_DFFE_PN0P_/CLK
   Pulse width: narrowest margin 3.3655 ns (slow_1p08V_125C); either phase of the 8.68 ns clock may shrink to 0.974 ns, a duty cycle of 11.2% to 88.8%

The worst setup and hold slacks stayed the same at every step from 20% to
80%, so the falling edge times no path. The report's two scripts were first
run by hand on this run's build folder, because the make target joined the
project after commit 1e12371. ``make duty-cycle-report`` at commit 3bc750b,
on the same build folder, then printed the same lines and ended with status
0. Copies of the script with a wrong clock period
and with a shortened high phase were seen to fail it.

6. Port groups
--------------

``make port-slack-report`` at commit e6176f9 timed each port group of the
release's routed chip at the slow and fast corners, on the wires of this
run's sign-off extraction (run port_slack_1_0). Its figures go into the
integration notes, because the sign-off report gives the worst port path of
each kind alone. The main lines follow.

.. code-block:: text

   Port: pixel_inputs  slow setup   +4.0414 ns  pix_lval to u_core.u_fe.u_capture.sample_lval$_DFFE_PN0P_/D
   Port: pixel_outputs slow setup   +3.1637 ns  u_core.u_fe.u_strobe.pix_rst_n$_DFFE_PN0P_/Q to pix_rst_n
   Port: spi_inputs    slow setup   +3.2627 ns  spi_cs_n to u_core.u_spi.shift_in[0]$_DFF_PN0_/RESET_B
   Port: spi_miso      slow setup  +47.7922 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: rst_n         slow setup   +2.1553 ns  rst_n to u_core.u_clkrst.u_rst_mux.u_cell/A1
   Port: irq           slow setup  +23.1358 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq
   Port: pixel_inputs  fast hold    +2.3637 ns  pix_d[7] to u_core.u_fe.u_capture.sample_data[7]$_DFFE_PN0P_/D
   Port: pixel_outputs fast hold    +7.7050 ns  u_core.u_fe.u_strobe.pix_stby$_DFFE_PN0P_/Q to pix_stby
   Port: spi_inputs    fast hold   +49.7076 ns  spi_mosi to u_core.u_spi.shift_in[0]$_DFF_PN0_/D
   Port: spi_miso      fast hold    +2.2159 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Port: rst_n         fast hold  no timed path
   Port: irq           fast hold    +2.6404 ns  u_core.u_regs.irq$_DFFE_PN0P_/Q to irq

The worst output setup slack (+3.1637 ns) reads 0.06 ns below the sign-off
command's (+3.2254 ns, the same path) and the worst output hold slack at the
fast corner (+2.2159 ns) 0.01 ns below its +2.2279 ns. The report fails on an
unknown corner and on a port group that matches no port (both seen).
``rst_n`` has no hold path, because the constraints cut its hold and removal
checks at the synchronizer.

7. Not covered
--------------

The ECO's own IR scan, spare and scan checks were not run, because the ECO
changes only routing layers and three nets. The duty cycle was swept in
functional mode alone. CI was not part of this run. It passed in 517 s on a
fresh clone of commit 3bc750b with an empty HOME.
