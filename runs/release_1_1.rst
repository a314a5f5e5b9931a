Release 1.1
===========

1. Run
------

Release 1.1 is commit 89d7254. On a fresh clone of that commit, with an
empty build folder, ``make signoff SIGNOFF_RELEASE=--release`` rebuilt the
synthesis, every layout stage, the merged GDS and the hand-off views, and
ran the whole sign-off of ``dpd_chip`` under the release bars. Beside it ran
the project's checks of the routed chip, the floorplan check of the
placement and the pinout check. Then it built the LED ECO and its views, ran
the ECO's whole sign-off under the release bars, its layer comparison and
its view check, and last memory BIST over SPI on both final netlists, with
and without a planted fault. The layout stages ran at four threads and each
whole sign-off run at three jobs. The run started at 08:25 and ended at
11:17 (172 minutes) with status 0, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Synthesis to routed DEF
     - 6 min
     - 39,224 cells synthesized, 48,385 placed and routed
   * - Merged GDS with bond pads, seal ring and fill, views of the chip
     - 10 min
     - GDS of 108.9 MB, LEF, three Liberty models, netlists, SPEF, SDC
   * - Whole sign-off of ``dpd_chip``, release bars
     - 104 min
     - SIGNOFF PASS
   * - Project's checks of the routed chip, floorplan and pinout checks
     - 29 min, beside the chip's run
     - every check passed
   * - ECO build to its merged GDS and views
     - 14 min, beside the chip's run
     - 0 cells added, moved or resized, 3 nets rerouted
   * - Whole sign-off of ``dpd_chip_eco``, release bars
     - 110 min, beside the chip's run
     - SIGNOFF PASS
   * - ECO layer and view checks
     - 1 min
     - only routing layers differ, 50 LEF pins on the bond pads
   * - Memory BIST over SPI on both netlists, with and without a fault
     - 3 min
     - all seven SRAMs pass on both netlists, the planted fault is read on both

The final DEF of the chip has the MD5 sum e479dae72f7b9361303b439907dda350
and that of the ECO 4ebd328e35613ac458b7002a42f68cb0. Run signoff_1_1 kept
no checksum of its DEF, so the layout is compared with it by its figures
(section 4) and by the committed views, which the rebuilt check found equal
to the ones just built.

2. Verdicts
-----------

Both whole runs ended with SIGNOFF PASS under the release bars, and every
project check passed. Some lines of the runs follow.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4654 s
   PASS  mutants      2 of 2 items passed, 6243 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       11 of 11 items passed, 2820 s
   PASS  mutants      2 of 2 items passed, 6605 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip_eco: 32 passed; not applicable: levels, faults

   Insertion: 6070 clock pins of clk, largest 2.117 ns at u_core.u_sym.sym_matrix[242]$_DFFE_PN0P_/CLK, limit 3.5 ns
   Spares: 121 groups, 46570 logic cells, furthest 125.6 um (rebuffer578), limit 150 um
   SCAN chain 3: 1545 flops, 512 random bits through
   IR scan VDD worst 6.15 mV scaled 7.69 mV (0.64% of 1.2 V) limit 24.0 mV PASS at FILLER_132_3004 (1798.8090, 857.4610)
   PASS utilization: 53.42% of the core (43378 cells, 726435 um2 of cells, 518032 um2 of SRAM), target 53% +- 1
   FLOORPLAN CHECK PASS
   PINOUT CHECK PASS: doc/pinout.rst matches the layout
   ECO: 124380 cells, none added, moved or resized
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS
   VIEWS CHECK PASS
   BIST PASS: register 0x00000003, all seven SRAMs passed
   BIST PASS: register 0x00001001, u_dots_ram1 alone failed, as planted

The ECO's frozen table found no change of base layers, placement, clock
tree, ports, pins, pin order, outline or top metals. The four-state checks
of the RTL and of the netlist, the scan flush of all four chains, the
workload on the routed netlist, the IR scans and the view check of the chip
passed too. The four-state run of the RTL, which failed in run signoff_1_1
on a lane assertion, passed on this commit.

3. Figures
----------

The figures of the README's table that the run measures are given in the
following table, from the reports of this run. Each one equals run
signoff_1_1's to the last digit given there, but the count of registers
that the RTL comparison proved (6,003 here, 6,039 there), whose proof
effort the comparison bounds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.069 / +3.182 / +3.201
     - +1.069 / +3.038 / +3.068
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.586 / +18.721 / +20.342
     - +15.586 / +18.721 / +20.342
   * - Hold slack, slow / typical / fast (ns)
     - +0.328 / +0.218 / +0.133
     - +0.328 / +0.218 / +0.133
   * - Slack items (port budgets, recovery, removal, widths)
     - 63 of 63 passed
     - 63 of 63 passed
   * - Clock insertion, worst / mean at the port registers, slow corner (ns)
     - 2.117 / 2.083
     - not run
   * - Decode cycles x lanes, frame cycles, frames/s
     - 23,209 x 2 = 46,418, 85,996, 1,340
     - 46,418, 85,996, 1,340
   * - Cells synthesized (sign-off count), placed, routed
     - 39,256, 43,378, 48,385
     - 39,182, none added, 48,385
   * - Utilization, placement / routed
     - 53.42% / 56.30%
     - 56.30% routed
   * - Die (um2)
     - 5,008,644 (2,238 um square)
     - 5,008,644
   * - Static IR drop, sign-off, VDD / VSS
     - 0.284% (3.41 mV) / 0.219% (2.63 mV)
     - 0.284% / 0.219%
   * - Static IR drop, own scan, 1.25 x load, VDD / VSS
     - 7.69 mV / 6.10 mV (functional 4.38 / 3.38 mV)
     - not run
   * - DRC, LVS, antennas, router
     - 0 markers (591 rules), clean, 0, 0
     - 0 markers (591 rules), clean, 0, 0
   * - Spare groups, furthest cell
     - 121 groups, 125.6 um
     - not run
   * - Scan chains
     - 4 of 1,544 to 1,545 flops
     - not run
   * - Power, ``+test=workload``, typical corner (mW)
     - 30.47
     - 30.47
   * - RTL against the final netlist
     - 6,003 of 6,177 registers proved, 0 differences in 64 random runs
     - 6,002 of 6,177 registers proved, 0 differences in 64 random runs
   * - Lines, branches covered
     - 98.4%, 98.0%
     - 98.4%, 98.0%
   * - Mutants caught, all and control draws
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - BIST register read over SPI, without and with the planted fault
     - 0x00000003, 0x00001001
     - 0x00000003, 0x00001001

The mutants that survived in the chip's run are those of run signoff_1_1.
In the all-module draw they are a missing reset of ``u_sym.s1_code`` and of
``u_mbist.pass``, bit 1 of the reciprocal's divisor stuck at 0, and an
inverted BIST address bit at the background SRAM. In the control draw they
are a missing reset of ``u_mbist.done`` and the ``P_INIT`` case match of the
fitter's issue logic stuck at 1. The test plan lists each with its answer.

4. Release bars and the record
------------------------------

The sign-off command refuses to write the record in a release run, so this
run was made without ``--record``. Its record check compared each of the 20
main figures with ``runs/signoff.csv``, as run signoff_1_1 recorded it, and
found every one equal within its 2% band (22 of 22 items). Under the
release bars the DRC check ran 591 KLayout rules and density instead of 863
("the kit's extra rules were not run: this is a release of over 10,000
cells"). The same layout passed all 863 rules in run signoff_1_1. The
pending list was empty, so nothing was open.

5. Reports after the run
------------------------

After the run, ``make clock-tree-report``, ``make duty-cycle-report``,
``make port-slack-report`` and ``make crosstalk-report`` were run in the
release's clone on its layout and sign-off outputs, and each ended with
status 0 in 47 to 174 s. Every line of the chip that the records of runs
signoff_1_1 (section 3a), port_slack_1_1, duty_cycle_1_1 and crosstalk_1_1
quote came out the same, so the integration notes' figures hold for the
release. The port report of the ECO was not run again.
``make picture`` drew both layout pictures byte for byte equal to the
committed ones. Some lines follow.

.. code-block:: text

   Clock: insertion from the clk pin, worst 2.117 ns at u_core.u_sym.sym_matrix[242]$_DFFE_PN0P_/CLK, mean 2.069 ns
   Trunk: 218 nets reach no register, 65296 um of wire, 98.2% of it on Metal4 and Metal5
   Pulse width: narrowest margin 3.3669 ns (slow_1p08V_125C); either phase of the 8.68 ns clock may shrink to 0.973 ns, a duty cycle of 11.2% to 88.8%
   Port: spi_miso      fast hold    +2.3272 ns  u_core.u_spi.spi_miso$_DFF_PN0_/Q to spi_miso
   Bound: slow  setup  nominal +1.0689 ns  bound +0.5969 ns  change -0.4720 ns  failing endpoints 0
   Bound: fast  hold  nominal +0.1326 ns  bound +0.1096 ns  change -0.0229 ns  failing endpoints 0

The strict antenna report (``make antenna-report``, a later commit) read
both final GDS files of this run and found no item (runs
antenna_strict_1_1 and antenna_strict_1_1_eco).

6. Not covered
--------------

The ECO's own IR scan, spare and scan checks were not run, because the ECO
changes only routing layers and three nets. The antenna check of the
sign-off command cannot see the output pads' inputs. The strict copy of the
kit's antenna deck (run antenna_strict_1_1) read both GDS files of this run
and found no item, but it counts the pads' own diffusion as protection of
their inputs. CI was not part of this run. It passed in 759 s on a fresh
clone of commit caf96cf with an empty HOME.
