=========================================
Project checks on the placed trial layout
=========================================

1. Run
======

The test-mode and power checks were first run on a trial layout placed at
``LANES`` = 4 from the RTL of commit 8b13918 (61,837 placed instances, four
chains of 1,905 and 1,906 scan flops, 54% utilization). The layout had its
power grid but no clock tree, so each gated clock is still one net driven by
its clock gate. The runs used ``VERIFY_NETLIST`` and ``VERIFY_DEF`` pointed at
that layout's ``4_place.v`` and ``4_place.def``.

2. Results
==========

The results are listed in the following table. Drops are given at 1.25 times
the load.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Result
     - Figures
   * - Four-state, netlist
     - Pass
     - 7,826 samples, all outputs known from 4.34 ns
   * - Four-state, RTL
     - Fail, then pass
     - Failed first on unguarded assertions in the front end and the blob
       extractor at the first ``clk`` edge. Passed after commit fd9c594
   * - BIST on the netlist
     - Pass
     - 244,312 cycles, 8.6 s in Verilator
   * - Workload on the netlist
     - Pass
     - 371,940 cycles, ``decode_cycles`` 15,293, ``frame_cycles`` 86,016
   * - IR drop, functional
     - Pass
     - 17.2 mW, ``VDD`` 3.74 mV, ``VSS`` 3.22 mV
   * - IR drop, scan
     - Pass
     - 45.3 mW, ``VDD`` 7.81 mV, ``VSS`` 7.71 mV

The scan load binds on both rails. Its power is 2.6 times the functional
load's, because every scan flop switches in half of the shift cycles and the
clock gates are open, while in the workload most units are clock-gated for
most of each frame. These lines of the power reports show the split:

.. code-block:: text

   functional  Sequential  1.30e-02  Combinational 8.50e-04  Macro 1.83e-03  Total 1.72e-02
   scan        Sequential  1.65e-02  Combinational 2.23e-02  Macro 5.86e-03  Total 4.53e-02

   IR functional VDD worst 2.99 mV scaled 3.74 mV (0.31% of 1.2 V) limit 24.0 mV PASS
   IR scan       VDD worst 6.25 mV scaled 7.81 mV (0.65% of 1.2 V) limit 24.0 mV PASS

3. Limits of this run
=====================

Without a clock tree, the switching power of each gated clock net is drawn at
its clock gate, so the functional load's worst node lies at
``u_core.u_clkrst.u_gf_gate.u_cell`` and the clock's share is spread wrongly.
Wire loads are estimated from placement. The functional activity covers the
whole workload run, reset and table build included, as the sign-off power
check takes it. The workload's peak window, the back end's decode of each
frame, was not judged alone.
