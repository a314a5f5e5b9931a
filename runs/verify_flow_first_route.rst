Project checks on the first routed layout of the flow
=====================================================

1. Run
------

``make verify`` was run on the first routed layout that the flow built in its
own folder, at ``LANES`` = 2, with four chains of 1,691 scan flops. The
layout's ``final.v`` and ``final.def`` were copied aside first, so that a
later build of the layout could not change them under the run, and the run
was pointed at the copies with ``VERIFY_NETLIST`` and ``VERIFY_DEF``. The
whole run took 20 minutes, of which the netlist bench's build took 5 and the
workload with its activity record 5. The scan shift simulation of the
constraints document was run on the same netlist with the layout's chain
report.

2. Results
----------

Every check passed, as listed in the following table. Drops are given at
1.25 times the load, against 24 mV.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figures
   * - Four-state, RTL
     - Pass
     - 7,857 samples from the first ``clk`` edge on
   * - Four-state, netlist
     - Pass
     - 7,857 samples from the first ``clk`` edge on
   * - BIST on the netlist
     - Pass
     - 259,600 cycles, all seven SRAMs, in Verilator and again in the
       four-state simulator with the kit's cell models (36 s)
   * - Workload on the netlist
     - Pass
     - 379,484 cycles, ``decode_cycles`` 22,838, ``lanes`` 2,
       ``frame_cycles`` 85,996
   * - IR drop, functional
     - Pass
     - 25.6 mW, ``VDD`` 3.87 mV, ``VSS`` 3.13 mV
   * - IR drop, scan
     - Pass
     - 41.1 mW, ``VDD`` 8.26 mV, ``VSS`` 5.65 mV
   * - Scan shift
     - Pass
     - Four chains of 1,691 flops, 512 random bits through each

The scan load binds on both rails and uses about a third of the limit. These
lines come from the run:

.. code-block:: text

   IR functional VDD worst 3.10 mV scaled 3.87 mV (0.32% of 1.2 V) limit 24.0 mV PASS
   IR functional VSS worst 2.51 mV scaled 3.13 mV (0.26% of 1.2 V) limit 24.0 mV PASS
   IR scan VDD worst 6.61 mV scaled 8.26 mV (0.69% of 1.2 V) limit 24.0 mV PASS
   IR scan VSS worst 4.52 mV scaled 5.65 mV (0.47% of 1.2 V) limit 24.0 mV PASS
   IR scan binds on VDD: 8.26 mV
   IR scan binds on VSS: 5.65 mV

The scan shift ran through the clock tree without losing a bit in the
simulator's zero-delay cell models, so each chain shifted exactly its listed
length.

The figures of the three layouts checked so far are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placed trial
     - Routed trial
     - First routed
   * - Functional power
     - 17.2 mW
     - 25.8 mW
     - 25.6 mW
   * - Scan power
     - 45.3 mW
     - 40.8 mW
     - 41.1 mW
   * - Worst drop, functional, at 1.25 times
     - 3.74 mV
     - 3.89 mV
     - 3.87 mV
   * - Worst drop, scan, at 1.25 times
     - 7.81 mV
     - 7.81 mV
     - 8.26 mV

3. Extracted wires
------------------

The first IR runs estimated the wire loads from placement. The layout's own
extracted parasitics were then read instead (the same netlist, with the DEF
and SPEF of a later run of the finishing stage), which raised both loads by
7 to 8% and the drops with them. The following table gives both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimated wires
     - Extracted wires
   * - Functional power
     - 25.6 mW
     - 27.7 mW
   * - Scan power
     - 41.1 mW
     - 44.0 mW
   * - Functional, ``VDD`` / ``VSS``, at 1.25 times
     - 3.87 / 3.13 mV
     - 4.26 / 3.42 mV
   * - Scan, ``VDD`` / ``VSS``, at 1.25 times
     - 8.26 / 5.65 mV
     - 8.86 / 6.02 mV

.. code-block:: text

   IR scan VDD worst 7.09 mV scaled 8.86 mV (0.74% of 1.2 V) limit 24.0 mV PASS
   IR scan VSS worst 4.82 mV scaled 6.02 mV (0.50% of 1.2 V) limit 24.0 mV PASS
   IR scan binds on VDD: 8.86 mV
   IR scan binds on VSS: 6.02 mV

4. Decode window
----------------

The whole-run activity hides the back end's decode, which runs in about a
quarter of each frame period. The netlist bench printed the interrupts at
cycles 110,979, 196,851, 282,839 and 368,835. Three records of the workload
were taken, stopping at 963,300 ns (the first interrupt), 1,518,000 ns and
1,708,600 ns (just before the second interrupt), and the windows between them
were formed as differences. The following table gives the results on the same
layout with extracted wires, at 1.25 times each load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Power (mW)
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - Whole run
     - 27.7
     - 4.26
     - 3.42
   * - 963,300 to 1,708,600 ns (one frame period)
     - 30.5
     - 4.69
     - 3.74
   * - 1,518,000 to 1,708,600 ns (decode of frame 2)
     - 50.0
     - 7.14
     - 5.26
   * - Scan shift
     - 44.0
     - 8.86
     - 6.02

.. code-block:: text

   decode   Sequential 3.01e-02  Combinational 3.50e-03  Clock 1.28e-02  Macro 3.53e-03  Total 5.00e-02
   IR functional VDD worst 5.71 mV scaled 7.14 mV (0.60% of 1.2 V) limit 24.0 mV PASS at clkbuf_leaf_125_u_core__1537_
   IR functional VSS worst 4.21 mV scaled 5.26 mV (0.44% of 1.2 V) limit 24.0 mV PASS

The decode window draws 14% more power than the scan load, so the scan load
is the higher of the two by drop, not by power.
Its worst node lies at a leaf clock buffer, and the scan load's in the grid
fitter's feature logic, where every flop toggles in shift. The scan load
still binds on both rails.

5. Repeat on the next routed layout
-----------------------------------

``make verify`` was repeated with the committed checks on the flow's next
routed layout (a new netlist, the same four chains of 1,691 flops), from
copies of its ``final.v``, ``final.def``, ``final.spef`` and chain report,
with the working tree's chip bench. All five targets passed in 20.6 minutes,
7 of them for the netlist bench's build. The workload's figures and interrupt
times were those of the first layout.

.. code-block:: text

   IR functional VDD worst 3.41 mV scaled 4.26 mV (0.35% of 1.2 V) limit 24.0 mV PASS
   IR functional VSS worst 2.73 mV scaled 3.42 mV (0.28% of 1.2 V) limit 24.0 mV PASS
   IR scan VDD worst 7.14 mV scaled 8.92 mV (0.74% of 1.2 V) limit 24.0 mV PASS
   IR scan VSS worst 4.81 mV scaled 6.02 mV (0.50% of 1.2 V) limit 24.0 mV PASS
   IR scan binds on VDD: 8.92 mV
   IR scan binds on VSS: 6.02 mV

6. Limits of this run
---------------------

The records for the window were taken with a copy of the netlist bench that
stopped at a given time, before ``+stop_ns`` was added to the bench itself.
Only the second frame's decode was judged.
