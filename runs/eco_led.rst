Metal-only ECO of the active-low LED strobe
===========================================

1. Change
---------

The LED strobe ``pix_led`` leaves the chip active low after the freeze, while
the register behind it stays as it was. The RTL patch in ``eco/`` inverts the
front end's LED output after its register, so the register keeps its name,
its reset value and its scan position, and the LED is off (high) in reset.
The testbench patch expects the inverted level in the pin check of every run
and after reset in the ``pixel`` run. ``make led-eco`` applies both patches to a
copy of ``rtl/`` and ``tb/`` under ``build/eco/src``, synthesizes the patched
RTL as the frozen design is synthesized, runs the ECO stage on the frozen
routed chip and writes the GDS by the frozen recipe.

The frozen layout is the one that ``make gds`` built from commit 47c1d43.

2. Layout edit
--------------

The stage ``eco/eco_led.tcl`` reads ``build/flow/final.odb`` and finds the
pad's input net by query. Besides ``u_pad_pix_led/c2p`` and the pad's antenna
diode, that net feeds the scan input of the next flop in its chain and the
hold path of the LED register itself, so only the pad pin and its diode are
moved behind the inverter. The stage logged the following lines.

.. code-block:: text

   ECO: pad u_pad_pix_led/c2p on net12047, driven by rebuffer12848/X
   ECO: spare spare_8_0_inv0, 162.9 um from the pad pin, input tied by spare_8_0_low2
   ECO: rerouted net12047, eco_pix_led_n, spare_8_0_low2
   ECO: 0 wiring faults, 0 antenna violations
   ECO: 143680 cells, none added, moved or resized

The cells and nets of the edit are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Edit
   * - ``spare_8_0_inv0`` (sg13g2_inv_1)
     - Spare inverter at (472.3, 1580.0) um, on the way from the driver
       (606.2, 1572.5) um to the pad pin (313.5, 1576.0) um. Its input is
       taken off its group's tie net, and it stays under dont_touch
   * - ``net12047``
     - Output of ``rebuffer12848`` (sg13g2_buf_8) behind the register
       ``u_core.u_fe.u_strobe.pix_led``. Loses the pad pin and diode, gains
       the spare's input
   * - ``eco_pix_led_n``
     - New net from the spare's output to ``u_pad_pix_led/c2p`` and
       ``u_pad_pix_led_diode``
   * - ``spare_8_0_low2``
     - Tie net of the group. Loses the spare's input and still ties
       ``spare_8_0_inv1`` and the group's other inputs

The wires of the three nets were destroyed and routed again after an
incremental global route. Detailed routing ended with no violation, and the
antenna cure was held to metal bridges, because a diode or repeater would be
a new cell. Against the frozen DEF the components, special nets (power
grid), pins, rows and tracks are equal, and only the three nets above
differ. The stage took 9 seconds.

3. Timing
---------

The edit adds the inverter to the LED output path and leaves every other path
as it was. The following table gives the sign-off command's slack for the
frozen layout and the ECO, each from an ``--only slack`` run, with the
``pix_led`` rows taken in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack (ns)
     - Frozen
     - ECO
     - Change
   * - Worst setup, slow corner (every mode)
     - +1.016
     - +1.016
     - none
   * - Worst hold, fast corner (every mode)
     - +0.084
     - +0.084
     - none
   * - Worst setup, fast corner (``func``, ``bist``)
     - +3.256
     - +3.120
     - -0.136
   * - ``pix_led`` setup, slow corner
     - +3.275
     - +2.851
     - -0.424
   * - ``pix_led`` setup, fast corner
     - +3.280
     - +3.120
     - -0.160
   * - ``pix_led`` hold, slow corner
     - +7.101
     - +7.295
     - +0.194
   * - ``pix_led`` hold, fast corner
     - +7.745
     - +7.827
     - +0.082

``pix_led`` became the worst setup endpoint at the fast and typical corners,
still with more than 3 ns to spare. The inverter drives the 163 um to the
pad with a slew of 0.35 ns at the slow corner.

4. Base layers
--------------

``make check-eco-layers`` compares the ECO's GDS with the frozen GDS by an
XOR of every layer. Differences were found only on Metal2 to Metal5, Via1 to
Via4 and the metal fill of Metal2 to Metal5, which the fill script fits round
the new wires. Activ, GatPoly, their fill, the implants, NWell, Cont, Metal1,
the top metals and the seal ring are equal. The same check against the
frozen GDS before fill (``ECO_FROZEN_GDS=build/flow/8_sealed.gds``) fails, as
it must.

5. Sign-off runs
----------------

Each group of ``signoff/dpd_chip_eco.toml`` was run alone at one or two
cores, with its own output folder under ``build/eco``. The results are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Group
     - Result
     - Figures
   * - lock
     - PASS
     - 1 item
   * - design
     - PASS
     - 14 items, on the design file of the patched sources
   * - bench
     - PASS
     - 14 items, the patched testbench on the patched RTL
   * - frozen
     - PASS
     - 11 items: base layers, placement, clock tree, ports, pins, pin order,
       outline and TopMetal1, TopVia1, TopMetal2, TopVia2 unchanged; 0 cells
       added, removed, resized or moved, 3 nets rerouted
   * - equiv
     - PASS
     - 6 items: 6,751 registers, 7 outputs and 1,518 SRAM inputs proved
       equal to the netlist synthesized from the patched RTL
   * - slack
     - PASS
     - 63 items
   * - structure
     - PASS
     - 6 items
   * - electrical
     - PASS
     - 28 items; the 11 output pads' board side is held to their delay
       tables
   * - routing
     - PASS
     - 6 items, no router violation, 2,883,400 um of wire and 426,320 vias;
       30 minutes at one core
   * - antenna
     - PASS
     - 1 item; the output pads' inputs are not checked, for want of gate
       area in their LEF

The frozen testbench fails on the patched RTL in all ten runs, so the change
is seen by a test:

.. code-block:: text

   fail run/test=workload: BENCH FAIL 243000 workload: pix_led is 1 with pix_exp 0 and CTRL 0x0
   fail run/test=pixel: BENCH FAIL 243000 pixel: pix_led is 1 with pix_exp 0 and CTRL 0x0

With Metal1 added to the frozen layers, the frozen check fails on the moved
pin vias of the pad net, so Metal1 is left out of that list although its
drawn shapes are equal in the GDS.

6. Whole sign-off run
---------------------

``make signoff-eco`` ran on a fresh clone of commit 416954f: it rebuilt the
frozen chip, the patched sources, their synthesis and the ECO's database and
GDS, and the whole run of ``signoff/dpd_chip_eco.toml`` at three jobs with
``--record`` ended as follows.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 1548 s
   PASS  lvs          26 of 26 items passed, 3244 s
   PASS  gatesim      20 of 20 items passed, 4461 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

DRC found no marker in 863 rules and density, LVS compared the whole chip
clean, and the router, antenna, IR (VDD 0.278%, VSS 0.221%) and slack checks
(setup +1.016 ns at the slow corner, hold +0.084 ns at the fast corner)
passed as on the frozen chip. The RTL comparison proved 6,508 of 6,766
register next states against the patched RTL and found no difference in 64
random runs for the rest. Coverage (97.8% of lines, 97.2% of branches) and
mutants (26 of 30, 19 of 20) were measured on the patched sources.

The layer check in the same target failed, because the frozen GDS was not
its prerequisite and the fresh clone had built only the frozen DEF. With
the prerequisite added (310b100), ``make check-eco-layers`` on that clone
built the frozen GDS and passed: only Metal2 to Metal5, Via1 to Via4 and the
fill of Metal2 to Metal5 differ, as listed below.

.. code-block:: text

   10/0 32   10/22 15   19/0 3   29/0 9   30/0 19   30/22 194
   49/0 2    50/0 6     50/22 12 66/0 2   67/0 3    67/22 509
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS

The antenna check does not see the 163 um wire from the inverter to the pad,
whose input has no gate area in the LEF. The flow's diode at the pad input
stays on that net, as on the frozen chip.
