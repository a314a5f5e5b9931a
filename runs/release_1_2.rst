Release 1.2
===========

1. Run
------

Release 1.2 is commit 3afa587. On a fresh clone of that commit, with an
empty build folder, ``make signoff SIGNOFF_RELEASE=--release`` rebuilt the
synthesis, every layout stage, the merged GDS and the hand-off views, and
ran the whole sign-off of ``dpd_chip`` under the release bars. Beside it ran
the project's checks of the routed chip, the floorplan check of the
placement and the pinout check. Then it built the LED ECO and its views, ran
the ECO's whole sign-off under the release bars, its layer comparison and
its view check, and last memory BIST over SPI on both final netlists, with
and without a planted fault. The layout stages ran at four threads and each
whole sign-off run at three jobs. The run started at 17:50 and ended at
20:53 (183 minutes) with status 0, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Synthesis to routed DEF
     - 7 min
     - 32,358 cells synthesized, 36,829 placed, 43,401 routed
   * - Merged GDS with bond pads, seal ring and fill, views of the chip
     - 12 min
     - GDS of 103.4 MB, LEF, three Liberty models, netlists, SPEF, SDC
   * - Whole sign-off of ``dpd_chip``, release bars
     - 120 min
     - SIGNOFF PASS
   * - Project's checks of the routed chip, floorplan and pinout checks
     - 27 min, beside the chip's run
     - every check passed
   * - ECO build to its merged GDS and views
     - 14 min, beside the chip's run
     - 0 cells added, moved or resized, 3 nets rerouted
   * - Whole sign-off of ``dpd_chip_eco``, release bars
     - 120 min, beside the chip's run for 80 min
     - SIGNOFF PASS
   * - ECO layer and view checks
     - under 1 min
     - only routing layers differ, 50 LEF pins on the bond pads
   * - Memory BIST over SPI on both netlists, with and without a fault
     - 3 min
     - all seven SRAMs pass on both netlists, the planted fault is read on both

The final DEF of the chip has the MD5 sum 026e0fa66873dda223c045e85db473f1
and that of the ECO 3f8db2b1511dd8bdaa03016429f6369e, the same as in run
signoff_1_2, which built the layout of commit bb219ed in a working copy.
The merged GDS files of the two runs have the same size and, compared
record by record, differ only in the dates of their library and structure
headers.

The clone had no copy of the locked limits and bench files beside it, so
both whole runs reported the lock check as not applicable, with nothing
compared. The locked files were then put beside the
clone and both whole sign-off runs were made again on the release's build,
each into a folder of its own, under the release bars (section 4).

2. Verdicts
-----------

Both whole runs of the release ended with SIGNOFF PASS under the release
bars, and every project check passed. Some lines of the runs follow.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4931 s
   PASS  mutants      2 of 2 items passed, 7227 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  frozen       11 of 11 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 7193 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: lock, levels, faults

   Insertion: 6070 clock pins of clk, largest 2.487 ns at u_core.u_ytab_ram.rdata[5]$_DFF_P_/CLK, limit 3.5 ns
   Spares: 121 groups, 41586 logic cells, furthest 121.6 um (u_core.u_blob.u_list.labels\[217\]$_DFFE_PN0P_), limit 150 um
   SCAN chain 3: 1545 flops, 512 random bits through
   IR scan VDD worst 7.43 mV scaled 9.29 mV (0.77% of 1.2 V) limit 24.0 mV PASS at FILLER_70_2851 (1725.3690, 623.1010)
   PASS utilization: 53.71% of the core (36829 cells, 691352 um2 of cells, 518032 um2 of SRAM), target 53% +- 1
   PASS gate_test_enable: 857 register clock gates on scan_en, 5 unit gates on test_mode
   FLOORPLAN CHECK PASS
   PINOUT CHECK PASS: doc/pinout.rst matches the layout
   ECO: 112495 cells, none added, moved or resized
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS
   VIEWS CHECK PASS
   BIST PASS: register 0x00000003, all seven SRAMs passed
   BIST PASS: register 0x00001001, u_dots_ram1 alone failed, as planted

The ECO's frozen table found no change of base layers, placement, clock
tree, ports, pins, pin order, outline or top metals. The four-state checks
of the RTL and of the netlist, the scan flush of all four chains, the
workload on the routed netlist, the IR scans and the view checks of both
chips passed too.

3. Figures
----------

The figures of the README's table that the run measures are given in the
following table, from the reports of this run. Each one equals run
signoff_1_2's to the last digit given there.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.063 / +2.901 / +3.195
     - +1.063 / +2.901 / +3.054
   * - Setup slack, shift, slow / typical / fast (ns)
     - +14.278 / +17.896 / +19.784
     - +14.278 / +17.896 / +19.784
   * - Hold slack, slow / typical / fast (ns)
     - +0.330 / +0.198 / +0.112
     - +0.330 / +0.198 / +0.112
   * - Slack items (port budgets, recovery, removal, widths)
     - 63 of 63 passed
     - 63 of 63 passed
   * - Clock insertion, worst / mean at the port registers, slow corner (ns)
     - 2.487 / 2.344
     - not run
   * - Decode cycles x lanes, frame cycles, frames/s
     - 23,209 x 2 = 46,418, 85,996, 1,340
     - 46,418, 85,996, 1,340
   * - Cells synthesized (sign-off count), placed, routed
     - 32,358, 36,829, 43,401
     - 32,542, none added, 43,401
   * - Register clock gates, unit clock gates
     - 857 on ``scan_en``, 5 on ``test_mode``
     - the same cells
   * - Utilization, placement / routed
     - 53.71% / 57.30%
     - 57.30% routed
   * - Die (um2)
     - 4,892,944 (2,212 um square)
     - 4,892,944
   * - Static IR drop, sign-off, VDD / VSS
     - 0.159% (1.91 mV) / 0.129% (1.55 mV)
     - 0.159% / 0.129%
   * - Static IR drop, own scan, 1.25 x load, VDD / VSS
     - 9.29 mV / 4.77 mV (functional 2.43 / 1.96 mV)
     - not run
   * - DRC, LVS, antennas, router
     - 0 markers (591 rules), clean, 0, 0
     - 0 markers (591 rules), clean, 0, 0
   * - Spare groups, furthest cell
     - 121 groups, 121.6 um
     - not run
   * - Scan chains
     - 4 of 1,544 to 1,545 flops
     - not run
   * - Power, ``+test=workload``, typical corner (mW)
     - 18.80
     - 18.80
   * - RTL against the final netlist
     - 6,007 of 6,177 registers proved, 0 differences in 64 random runs
     - 6,007 of 6,177 registers proved, 0 differences in 64 random runs
   * - Lines, branches covered
     - 98.4%, 98.0%
     - 98.4%, 98.0%
   * - Mutants caught, all and control draws
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - BIST register read over SPI, without and with the planted fault
     - 0x00000003, 0x00001001
     - 0x00000003, 0x00001001

The ECO's synthesized count is that of the LED ECO's RTL; its layout keeps
the frozen chip's cells. The mutants that survived are those of runs
release_1_1 and signoff_1_2. In the all-module draw they are a missing
reset of ``u_sym.s1_code`` and of ``u_mbist.pass``, bit 1 of the
reciprocal's divisor stuck at 0, and an inverted BIST address bit at the
background SRAM. In the control draw they are a missing reset of
``u_mbist.done`` and the ``P_INIT`` case match of the fitter's issue logic
stuck at 1. The test plan lists each with its answer.

4. Release bars, the lock and the record
----------------------------------------

The sign-off command refuses to write the record in a release run, so this
run was made without ``--record``. Its record check compared each of the 20
main figures with ``runs/signoff.csv``, as run signoff_1_2 recorded it, and
found every one equal within its 2% band (22 of 22 items in each run).
Under the release bars the DRC check ran 591 KLayout rules and density
instead of 863 ("the kit's extra rules were not run: this is a release of
over 10,000 cells"). The same layout passed all 863 rules in run
signoff_1_2. The pending list was empty, so nothing was open.

The first two whole runs reported the lock check as not applicable,
because the clone had no copy of the locked limits and bench files beside
it. At 20:20, after the chip's whole run had ended and while the ECO's was
in its last checks, the locked files were
put beside the clone, and ``signoff run`` of ``dpd_chip`` and of
``dpd_chip_eco`` was made again on the release's build under the release
bars, each with an output folder of its own (from 20:20 to 22:11 and to
22:07, at three jobs each, side by side). The first ECO run had reported
its lock check as not applicable at its start, at 18:50, and ended with the
verdict given in section 2. Both passed with the lock compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 3416 s
   SIGNOFF PASS dpd_chip_eco: 32 passed; not applicable: levels, faults

Of the 108 figures of the chip's report and the 113 of the ECO's, only the
RTL simulation's run time differs between the two runs of each.

5. Reports after the run
------------------------

After the run, ``make clock-tree-report``, ``make duty-cycle-report``,
``make port-slack-report``, ``make crosstalk-report``, ``make
power-windows``, ``make power-window-ir`` and ``make power-correlation``
were run in the release's clone on its layout and sign-off outputs, in one
make call at four jobs, which ended with status 0 after 9 minutes. Every
line of the chip that the record of run signoff_1_2 quotes from these
reports (its section 4, runs port_slack_1_2 and duty_cycle_1_2 among them)
came out the same, and the power summary equals that of run
power_breakdown_1_2 line for line, so the integration notes' figures and
the windows of the README's table hold for the release. The port report of
the ECO was not run again. Some lines follow.

.. code-block:: text

   Clock: all         6070 pins, arrival 2.041 to 2.416 ns, mean 2.329 ns, spread 0.375 ns (0.621 ns late minus early)
   Trunk: 945 nets reach no register, 89346 um of wire, 75.2% of it on Metal4 and Metal5
   Pulse width: narrowest margin 3.3703 ns (slow_1p08V_125C); either phase of the 8.68 ns clock may shrink to 0.970 ns, a duty cycle of 11.2% to 88.8%
   Port: rst_n         slow setup   +1.4163 ns  rst_n to u_core.u_clkrst.u_rst_sync.q$_DFF_PN0_/RESET_B
   Port: spi_miso      fast hold    +2.3025 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Bound: slow  setup  nominal +1.0629 ns  bound +0.7319 ns  change -0.3310 ns  failing endpoints 0
   Bound: fast  hold  nominal +0.1121 ns  bound +0.1092 ns  change -0.0030 ns  failing endpoints 0
   Total                 18.886  33.287  19.995  9.868  44.773
   frame                   85996      0.3732     16.400      6.284        10.060
   Total                 18.886    18.803      +0.44%
   IR functional VDD worst 3.98 mV scaled 4.97 mV (0.41% of 1.2 V) limit 24.0 mV PASS at clkbuf_leaf_114_u_core__1532_ (1723.1800, 624.1910)

The power lines are the windows' totals (whole, decode, frame, idle, scan
shift), the average core power at 500 frames/s, the whole window against
sign-off's figure and the decode window's IR drop at 1.25 times its load.

``make picture`` then drew both layout pictures byte for byte equal to the
committed ones.

The strict antenna report (``make antenna-report``, runs antenna_strict_1_2
and antenna_strict_1_2_eco) read the GDS files of run signoff_1_2, which
differ from this run's only in their header dates, and found no item in
either.

6. Not covered
--------------

The ECO's own IR scan, spare and scan checks were not run, because the ECO
changes only routing layers and three nets. The antenna check of the
sign-off command cannot see the output pads' inputs. The strict copy of the
kit's antenna deck found no item in either GDS, but it counts the pads' own
diffusion as protection of their inputs. CI was not part of this run. It
passed in 735 s on a fresh clone of commit acaddfc, which adds this record,
with an empty HOME.
