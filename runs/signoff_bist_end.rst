========================================================================
Run signoff_bist_end: layout and sign-off with busy held through done
========================================================================

1. Change and runs
==================

The BIST controller's ``busy`` now stays high in the cycle of its ``done``
strobe (commit aff0f38), so that the BIST register and STATUS never read an
idle state between the end of BIST and the rebuild of the tables after it
(Chitinar-DPD Specification, section 2.6.5, and the unit bench
``bist_end_tb``, which fails 5 of its 8 checks on the RTL before the change
and passes after it). No other RTL, constraint or flow file changed since
the layout of run layout_1_3, whose SRAM observation stage (section 10.4)
stays in the flow. The chip was laid out once more from synthesis, with no
metal ECO.

- Run layout_bist_end: ``make signoff`` in a fresh clone of commit aff0f38
  with an empty build folder, at 4 threads. Synthesis, placement, the clock
  tree, the observation stage, routing, the ECO stage and the GDS ran in
  about 30 minutes. The sign-off run that the same command started failed
  its ``rebuilt`` check, as it must, since the committed views were those
  of the earlier layout, and it was stopped. ``make views`` then built the
  views of the chip and of the LED ECO, which commit d898cd3 holds.
- Run signoff_bist_end: ``make signoff`` in the same clone at commit
  d898cd3, with the sign-off record on. It found the layout up to date and
  ran the whole sign-off of ``dpd_chip`` and, beside it, the project's
  checks of the routed chip, the floorplan and pinout checks, the ECO's
  build, whole sign-off (run signoff_bist_end_eco), layer and view checks,
  memory BIST over SPI on both final netlists, and the scan patterns of
  both netlists with their bench, self-check and test power. It ended in
  128 minutes with status 0. The chip's final DEF has MD5
  aab376e26bce061944c19d7ec586bda6.
- Beside it, in the same clone and on the same layout: ``make picture
  clock-tree-report``, ``make port-slack-report crosstalk-report`` and
  ``make power-windows power-window-ir duty-cycle-report``.

2. Verdicts
===========

::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

The lock check passed 3 of 3 items for the chip and 2 of 2 for the ECO (0 of
73 locked files missing or changed). The ECO's frozen table passed 11 of 11
items, its stage reported ``ECO: 111863 cells, none added, moved or
resized`` with the spare inverter ``spare_8_0_inv0`` 155.2 um from the pad
pin, and its layer comparison found only routing layers changed against the
chip's GDS. Each run wrote its 20 figures into ``runs/signoff.csv``.

The project's checks passed: clock insertion (2.389 ns at the latest pin,
limit 3.5 ns, port registers within 0.080 ns of their mean), spares (119.2
um, limit 150 um), the four-state runs of the RTL and of the netlist, scan
shift through the four chains of 1,544 to 1,545 flops, BIST on the netlist,
the functional and scan IR runs (scan shift binds: 11.11 mV on VDD and
5.05 mV on VSS at 1.25 times the load), the view checks of both chips, the
floorplan check of the placement (53.79%) and of the routed chip, and the
pinout check.

Memory BIST over SPI read ``0x00000003`` on both final netlists, and
``0x00001001`` on both with the planted fault in ``u_dots_ram1``.

3. Figures
==========

The following table gives the figures of the chip's run against run
signoff_1_2 (release 1.2's layout, without the observation stage).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - signoff_1_2
     - signoff_bist_end
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.063 / +2.901 / +3.195
     - +1.144 / +3.192 / +3.179
   * - Hold slack, slow / typical / fast (ns)
     - +0.330 / +0.198 / +0.112
     - +0.340 / +0.198 / +0.108
   * - Setup slack, shift, slow / typical / fast (ns)
     - +14.278 / +17.896 / +19.784
     - +15.520 / +18.724 / +20.341
   * - Synthesized cells (sign-off count)
     - 32,358
     - 32,636
   * - Cells of the final layout (sign-off's placed count)
     - 43,401
     - 43,830
   * - Wire length (um)
     - 2,287,775
     - 2,317,692
   * - Power, workload, typical corner (mW)
     - 18.80
     - 19.33
   * - Static IR drop, functional, VDD / VSS
     - 0.159% / 0.129%
     - 0.175% / 0.143%
   * - Coverage, lines / branches
     - 98.4% / 98.0%
     - 98.4% / 98.0%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - RTL against the final netlist
     - 6,007 of 6,177 registers proved
     - 6,043 of 6,177 registers proved, the rest equal over 64 random
       runs of 20,000 cycles

The ECO's run gave the same slack, power and wire length as the chip's to
the recorded digits, and 32,240 synthesized cells.

The workload power rose by 0.53 mW over release 1.2's, and by 0.48 mW over
run signoff_1_3, whose layout had the same observation stage (18.85 mW).
The synthesis of the changed RTL came out 278 cells larger than release
1.2's; the cause of the rise was not traced further. The workload power
stays 37% below release 1.1's 30.47 mW, against the 20% that section 13 of
the specification asks.

4. Reports on the same layout
=============================

- ``make clock-tree-report``: 2,456 tree buffers (2,455 and one), all 6,070
  clock pins of ``clk`` within 2.043 to 2.340 ns, a spread of 0.298 ns on
  the flow's extraction (0.290 ns on the insertion check's).
- ``make port-slack-report``: every port group met at both corners; the
  least are ``rst_n`` setup +2.274 ns (slow), pixel inputs setup +4.488 ns
  (slow) and hold +2.212 ns (fast), ``spi_miso`` hold +2.261 ns (fast) and
  ``irq`` hold +2.612 ns (fast).
- ``make crosstalk-report``: the bound with coupling at Miller factor 2 is
  +0.757 ns of setup at the slow corner and +0.1075 ns of hold at the fast
  corner (data at 0, clocks at 2), against +1.144 and +0.108 ns nominal.
- ``make duty-cycle-report``: setup +1.144 ns and hold +0.340 ns with the
  high phase of ``clk`` anywhere from 20% to 80%; the narrowest pulse-width
  margin, 3.410 ns at the slow corner, lets either phase shrink to 0.930 ns.
- ``make power-windows``: the whole workload 19.46 mW, the decode of one
  frame 34.00 mW, one frame period 20.70 mW, idle 10.35 mW, scan shift
  45.65 mW; core power at 500 frames/s 10.17 mW. ``make power-window-ir``:
  the decode window drops 4.65 mV on VDD and 3.45 mV on VSS at 1.25 times
  its load.

5. Scan patterns on this layout
===============================

``make patterns patterns-self-check patterns-power`` ran under make for the
first time end to end, beside the sign-off runs, and passed:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Faults, uncollapsed / collapsed
     - 307,038 / 221,674
     - 307,038 / 221,672
   * - Test coverage, uncollapsed / collapsed (target 98%)
     - 98.97% / 98.87%
     - 98.97% / 98.87%
   * - Fault coverage, uncollapsed / collapsed
     - 95.04% / 93.55%
     - 95.04% / 93.55%
   * - Redundant faults proved, collapsed
     - 663 of 663
     - 663 of 663
   * - Faults behind the SRAMs (UB), uncollapsed
     - 1,730
     - 1,730
   * - Patterns, adjacent fill (random fill)
     - 1,812 (1,823)
     - 1,814 (1,829)
   * - Test time at 25 MHz (2,802,917 and 2,806,009 tester cycles)
     - 112.1 ms
     - 112.2 ms
   * - STIL bench, four states, every unmasked strobe
     - PASS, 11,212,644 strobes
     - PASS, 11,225,020 strobes
   * - Worst shift window, adjacent fill: total power, IR at 1.25x (VDD, VSS)
     - 29.96 mW, 3.50 / 2.75 mV
     - 30.06 mW, 3.50 / 2.75 mV
   * - Worst capture, adjacent fill: total power, IR at 1.25x (VDD, VSS)
     - 38.99 mW, 4.19 / 3.21 mV
     - 35.58 mW, 4.13 / 3.21 mV

The hand-off files' SHA-256 are facd10b9...bde46c9 for the chip's
``build/views/chip/dpd_chip.stil`` (in full
facd10b948b75d71794572b19d48199c9a02a17ca2fb9cdd87802298734b2385) and
54a90368b2fa4d494ddbe5d6c9f567e6a346ac82ef03599d521154917bde46c9 for the
ECO's. The pattern bench failed on a flipped bit and the front end refused a
broken chain (self-check).

Run cross_check_bist_end: ``make patterns-cross-check`` in the same clone
after the run above, 25 minutes for the chip and 28 for the ECO at 6 jobs,
planted faults of each delivered set one at a time in the netlist and ran
the four-state bench on each. Both gave CROSS-CHECK PASS: on the chip 133
faults agreed with their classes (the 100 called detected, 75 DT and 25 DI,
each failed at the pattern named, two DI of them with unknown values only in
the chain test; 13 AB, 12 UT, 5 UU and 3 UB passed), and on the ECO 134 (100
detected, 67 DT and 33 DI; 14 AB, 12 UT, 5 UU and 3 UB passed).

6. Not run
==========

The strict antenna report and the power correlation were not run on this
layout, nor the test power of the ECO's random-fill set. The release bars were not applied:
this layout is not a release.
