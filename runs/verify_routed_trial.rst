=========================================
Project checks on the routed trial layout
=========================================

1. Run
======

The netlist and grid checks were repeated on the first routed trial layout of
the back-end stages, at ``LANES`` = 2, with its clock tree, spare groups,
fill and ``final.v`` and ``final.def``. The runs used ``VERIFY_NETLIST`` and
``VERIFY_DEF`` pointed at that layout. It came before the first full build of
the flow from the committed files, so the figures must be taken again on the
hand-over layout.

2. Results
==========

The results are listed in the following table. Drops are given at 1.25 times
the load, against 24 mV.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Check
     - Result
     - Figures
   * - BIST on the netlist
     - Pass
     - The bench's ``bist`` run, all seven SRAMs
   * - Workload on the netlist
     - Pass
     - 380,188 cycles, ``decode_cycles`` 23,543, ``lanes`` 2,
       ``frame_cycles`` 86,016
   * - IR drop, functional
     - Pass
     - 25.8 mW, ``VDD`` 3.89 mV, ``VSS`` 3.10 mV
   * - IR drop, scan
     - Pass
     - 40.8 mW, ``VDD`` 7.81 mV, ``VSS`` 4.73 mV

The scan load binds on both rails, with about a third of the limit used. The
clock tree raised the functional load from 17.2 mW on the placed trial to
25.8 mW, of which the tree itself draws 6.3 mW. These lines come from the
power and drop reports:

.. code-block:: text

   functional  Sequential 1.68e-02  Combinational 9.17e-04  Clock 6.26e-03  Macro 1.82e-03  Total 2.58e-02
   scan        Sequential 1.53e-02  Combinational 1.73e-02  Clock 2.47e-03  Macro 5.84e-03  Total 4.08e-02

   IR functional VDD worst 3.11 mV scaled 3.89 mV (0.32% of 1.2 V) limit 24.0 mV PASS
   IR scan       VDD worst 6.25 mV scaled 7.81 mV (0.65% of 1.2 V) limit 24.0 mV PASS

The following table compares the two trial layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Placed trial
     - Routed trial
   * - Functional power
     - 17.2 mW
     - 25.8 mW
   * - Scan power
     - 45.3 mW
     - 40.8 mW
   * - Worst drop, functional, at 1.25 times
     - 3.74 mV
     - 3.89 mV
   * - Worst drop, scan, at 1.25 times
     - 7.81 mV
     - 7.81 mV

3. Limits of this run
=====================

Wire loads are still estimated from placement, not extracted from the routed
wires. The read of the workload activity annotated 204,268 pins of the routed
netlist, and the power analysis listed no pin without activity. The functional
activity covers the whole workload run, reset and table build included, so the
decode window alone was not judged.
