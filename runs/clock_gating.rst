=====================================================
Run clock_gating: register clock gates from synthesis
=====================================================

1. Cause
========

Run power_breakdown_1_1 put 54% of release 1.1's power in a steady frame
period into the registers, nearly all of it at the clock pins of registers
that hold their value through a multiplexer. The power plan (Chitinar-DPD
Specification, section 13.2) takes register clock gating in synthesis. This
run records the trials that brought synthesis to put gates in, the trial
layout on release 1.1's outline, and the changes that the plan's review and
the trial asked for. Each trial ran in a copy of the working tree at 8
threads. The release's own figures come from the ordinary sign-off run that
followed.

2. No gate at first
===================

Synthesis with register clock gating asked for from four bits up, with the
``sg13g2_slgcp_1`` gate and the functional constraints, put in no gate at
all. Its report counted no gate, 13 enables that it took as late or untimed,
and no set under four bits, so it had not taken the other enables as
candidates at all. The tool's own message is kept with the tools' notes.

The host registers alone, synthesized with their ports timed, took 162 gates
for 944 bits, so the cause lay in the chip's context. Synthesis keeps the
multiplexer of an enable that lies on a path under a timing exception, or
behind a clear pin whose logic is untimed. The constraints were varied one
part at a time, with gating asked for the host registers, the front end, the
sequence decoder and the symbol reader. The results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Constraints
     - Gates
   * - Clocks ``clk`` and ``spi_sck``, every input timed to ``clk``, case
       analysis of ``test_mode``
     - 286 for 1,551 bits
   * - The same, each of the environment, ``pix_clk``, the SPI exceptions,
       the pixel multicycles or the scan case analysis added alone
     - 286 for 1,551 bits
   * - The same, with ``set_max_delay -from [get_ports rst_n]`` added
     - none, "no enable can be taken"
   * - Functional constraints without that maximum delay, test pins without
       input delay
     - none
   * - Functional constraints without that maximum delay, test pins with an
       input delay of 0
     - 286 for 1,551 bits

An exception from ``rst_n`` covers every path through the flops' clear pins,
so every enable behind a reset register lay under it. The test pins had no
input delay, so the reset's test bypass, a mux whose select is ``test_mode``,
left every clear pin behind untimed logic. With both changed, synthesis of
the whole chip gated 3,844 bits with 759 gates and kept the multiplexers of
486 bits in sets under four.

3. Trial on release 1.1's outline
=================================

The trial netlist was laid out on release 1.1's outline and judged by
sign-off's timing and power checks alone (``--only power,timing``). The
figures are given in the following table against release 1.1 (run
release_1_1 and run power_breakdown_1_1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Trial
   * - Synthesized cells (units report)
     - 39,224
     - 32,362
   * - Register clock gates, bits behind them
     - 0
     - 759, 3,844
   * - Placed utilization
     - 53.42%
     - 51.74%, outside 53% +- 1
   * - Setup slack, slow corner
     - +1.069 ns
     - +0.787 ns
   * - Hold slack, fast corner
     - +0.133 ns
     - +0.111 ns
   * - Workload power, typical corner
     - 30.47 mW
     - 18.54 mW
   * - Registers' power
     - 16.05 mW
     - 5.53 mW
   * - Clock network with gates
     - 7.89 mW
     - 6.60 mW

Sign-off's constraint check failed on the changed reset constraint::

   FAIL  constrained  25 of 26 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with
           hold cut (give an asynchronous one a set_max_delay): rst_n

4. Changes after the review and the trial
=========================================

The review of the plan (Design Review Findings, section 4) and the trial
led to the following changes.

- The maximum delay of ``rst_n`` ends at the reset synchronizer's clear pins
  (CG-1). Synthesis keeps the synchronizer as a module, finds no such pin and
  drops the line, so it still gates (857 gates). Sign-off's constraint check
  passed on the trial layout with the new line (26 of 26).
- Each register clock gate takes ``scan_en`` as its test enable, and the unit
  gates keep ``test_mode`` (CG-2). The floorplan check's new item
  ``gate_test_enable`` was seen to fail on a copy of the placed design with
  one gate moved to ``test_mode``::

     PASS scan_enable: 6177 of 6177 scan enables on the scan_en tree, 0 inverted
     FAIL gate_test_enable: 1 clock gates misplaced, first {u_core.clockgate$_1 not on scan_en alone}
     FLOORPLAN CHECK FAIL: 1 failed

  and to pass on the real one::

     PASS gate_test_enable: 857 register clock gates on scan_en, 5 unit gates on test_mode

- The equivalence checks hold ``scan_en`` alone again (CG-3). The check of
  the stitched netlist passed with ``scan_en`` held at 0 and the clock gates
  taken as enables.
- Synthesis, the equivalence check, the netlist bench and the IR-drop check
  read the platform's cell Liberty, which sign-off reads. With it synthesis
  put in 857 gates for 3,832 bits and gave 32,326 cells.
- The die was derived again from the gated netlist at 52.2%: 656,493 um2 of
  cells after the scan swap and 518,032 um2 of SRAM give a core of 3,126
  sites by 397 rows and a 2,212 um die. It placed at 53.71%.

5. Clock tree
=============

The tree builder balances the registers behind each gate through the gate,
and puts a buffer behind most gates. In the trial it built 2,201 tree
buffers against release 1.1's 1,266, with 251.9 ps of skew at the build
against 56 ps, and the spread over all clock pins of the routed layout rose
from 0.111 ns to 0.390 ns. The port registers stayed within 0.061 ns of
their mean and the latest insertion was 2.466 ns. The layout on the new
outline built 2,463 buffers with 266 ps of skew. The sign-off run of the
release measures the tree again (section 10.3 of the specification).

6. Not checked
==============

The trial on release 1.1's outline ran no bench, netlist, equivalence, IR,
DRC or LVS check of sign-off. The variants of section 2 were synthesized
only. The power of the trial is sign-off's whole-run figure; its windows
were not measured.
