11. Project Checks
==================

The sign-off command does not trace scan chains, judge unknown values at the
pins, run BIST on the netlist or hold the grid to the scan load. The project's
own checks cover these items, each as a make target that prints one verdict
line and fails the run on a miss. The floorplan rules and the scan shift
simulation of the placed netlist are described in the constraints document
(Timing Constraints and Project Checks, section 6). The checks of this
section are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Target
     - Run
     - Pass condition
   * - ``verify-four-state-rtl``
     - Four-state simulation of the chip RTL
     - No control output unknown from the first ``clk`` edge on, and no
       failed assertion
   * - ``verify-four-state-netlist``
     - The same bench on the netlist, with the kit's cell models
     - As above
   * - ``verify-scan``
     - The scan shift simulation on the routed netlist, with the layout's
       chain report
     - Every chain shifts through exactly its listed length
   * - ``verify-bist-netlist``
     - The chip bench's ``bist`` run on the netlist
     - ``BENCH PASS``
   * - ``verify-ir``
     - Static drop per core rail on the functional and the scan load
     - Each rail within 2% of 1.2 V at 1.25 times each load

``make verify`` runs all five on the routed layout (``final.v``,
``final.def``), and ``make verify VERIFY_STAGE=4_place`` on the placed one. A
known miss stands in ``signoff/pending`` under its target's name, as for the
other project checks.

11.1 Four-state simulation
--------------------------

The bench ``four_state_tb`` drives ``dpd_chip`` at its pins in the
simulator's four-state mode, with every register and memory unknown at the
start. ``rst_n`` falls from unknown to 0 at time 0, so the asynchronous resets
act before the first clock edge, and it is released after 16 core cycles.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. The host then reads
ID, writes CTRL to 0xE and back to 0, and reads CTRL and STATUS, so that the
sensor control outputs change both ways.

From the first rising edge of ``clk`` on (4.34 ns, in reset), the outputs
listed in the following table are sampled at both edges of ``clk`` and at each
rising SCK edge. One unknown or high-impedance bit in any sample fails the
run, as does a failed assertion in the RTL, a wrong ID or CTRL value, or fewer
than 1,000 samples.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Condition
   * - ``irq``, ``pix_clk``, ``pix_exp``, ``pix_led``
     - Known in every sample
   * - ``pix_rst_n``, ``pix_stby``
     - Known in every sample, high after CTRL = 0xE, low after CTRL = 0
   * - ``spi_miso``
     - Known in every sample, with ``spi_cs_n`` high as well as low
   * - ``scan_out[3:0]``
     - Known in every sample

11.2 Scan shift on the routed netlist
-------------------------------------

The scan shift bench of the constraints document also runs on the routed
netlist, where every clock reaches the flops through the clock tree. With
``test_mode`` and ``scan_en`` at 1 and ``clk`` at 40 ns, zeros and then
random bits are shifted in, at least 512 more than the longest chain, and
each ``scan_out[i]`` must repeat ``scan_in[i]`` delayed by exactly the length
that the layout's chain report gives. In run release_1_2 the four chains of
1,544 to 1,545 flops passed, so no bit was lost or doubled behind the tree.

11.3 Memory BIST on the netlist
-------------------------------

The chip bench (the test plan's ``bist`` run) runs unchanged on the netlist in
the simulator's four-state mode, with the kit's cell, pad and SRAM models,
``FUNCTIONAL`` defined and timing checks off, from an unknown start. The run
refuses BIST during the table build, with capture enabled, during a streaming
frame and while the back end decodes, then runs March C- on all seven SRAMs,
checks the BIST register's pass bits, and decodes a frame before and after
BIST against the model. On the first routed layout it passed in 259,600 core
cycles (run record "Project checks on the first routed layout of the flow").

For the workload's activity (section 11.4) the same bench runs on the netlist
in Verilator, which writes SAIF. Its cell models are made from the kit's
typical Liberty by Yosys, and the clock gate, which that leaves out, has a
model of its own: a latch that is open while ``CLK`` is low, followed by an
AND with ``CLK``. The BIST run also passes there.

11.4 IR drop
------------

The grid is judged at 1.25 times each of two loads, against 2% of 1.2 V
(24 mV) per rail. Both loads are taken at the typical corner, because the
limit is stated against the typical supply. The grid is fed only at the pins
that the power grid stage places on the ten core supply pads, where the bond
pads land. The drop is solved by the power grid analysis of OpenROAD for
``VDD`` and ``VSS`` in turn, at 1.0 times the load, and the worst node drop
is then scaled by 1.25. That is exact, because the grid is a resistive network
driven by fixed currents. Output pads draw their drive current from the I/O
supply, so their own power is left out. A routed layout is read with its
extracted parasitics, and a placed one with wire loads estimated from
placement with the technology LEF's values.

**Functional load.** The chip bench's ``workload`` run (dense frames decoded
back to back, each result read and acknowledged) runs on the netlist in
Verilator and records the switching activity of every net as SAIF. The power
analysis reads it with the functional constraints (``clk`` at 8.68 ns).

**Scan load.** Random-fill patterns are shifted at 25 MHz (``clk`` at 40 ns,
the shift constraints, ``scan_en`` at 1). The toggle rate follows the global
shift power analysis of "Power-Aware Testing for Low-Power VLSI Circuits"
(section "Power Analysis for Power-Aware Test"), which weighs each transition
in a scan vector by the number of flops that it passes on its way into the
chain. For a chain of L flops with random fill, two adjacent bits differ with
a probability of 1/2, so a vector holds about (L - 1)/2 transitions. A
transition at position p passes L - p flops, so loading one vector makes

.. math::

   \sum_{p=1}^{L-1} \frac{1}{2}(L - p) \approx \frac{L^2}{4}

flop transitions. The response that leaves the chain during the same L shift
cycles adds about as many again, for a response as random as the fill. That
is L/2 transitions a shift cycle, so each scan flop's output toggles in half
of the shift cycles. The analysis is therefore given an activity of 0.5 per
clock period on every flop output and on ``scan_in[3:0]``, none on the other
inputs, which the tester holds, and it propagates the activity through the
logic behind the flops. Every clock gate is open in test mode, so the whole
clock tree switches at 25 MHz.

The grid was also seen to be fed from the pad pins alone. With four of the
five ``VDD`` pins taken out of a copy of the placed trial layout, the ``VDD``
drop on the scan load rose while the ``VSS`` drop stayed as it was.

The results on the first routed layout of the flow (``LANES`` = 2, run record
"Project checks on the first routed layout of the flow") are given in the
following table, at 1.25 times each load. The scan load binds on both rails.
The run records of the two trial layouts give the same order.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 22 24

   * - Load
     - Rail
     - Power (mW)
     - Drop (mV)
     - Drop (% of 1.2 V)
   * - Functional
     - ``VDD``
     - 27.7
     - 4.26
     - 0.35
   * - Functional
     - ``VSS``
     - 27.7
     - 3.42
     - 0.28
   * - Scan
     - ``VDD``
     - 44.0
     - 8.86
     - 0.74
   * - Scan
     - ``VSS``
     - 44.0
     - 6.02
     - 0.50

Over the whole run the functional load is drawn mostly by the clock tree and
the flops' clock pins, because most units are clock-gated for most of each
frame. The busiest window of the workload, the back end's decode of one frame
while the front end takes the next, was also judged alone. Its activity is
the difference of two records of the same run that stop at the window's
edges (the netlist bench's ``+stop_ns`` and ``scripts/saif_window.py``),
with the window found from the interrupt times that the bench prints. The
windows are compared in the following table, at 1.25 times each load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Power (mW)
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - Whole workload run (379,484 cycles)
     - 27.7
     - 4.26
     - 3.42
   * - One frame period, second to third interrupt
     - 30.5
     - 4.69
     - 3.74
   * - Decode of the second frame (21,958 cycles)
     - 50.0
     - 7.14
     - 5.26
   * - Scan shift
     - 44.0
     - 8.86
     - 6.02

The decode window draws more power than the scan load, but its worst drop is
lower on both rails, so the scan load binds. The decode window's worst node
lies at a leaf clock buffer, and the scan load's in the grid fitter's feature
logic. SRAM power comes from the kit's typical Liberty views.

In run signoff_clean_rebuild, on the frozen layout, the scan load gave
7.59 mV on ``VDD`` and 5.36 mV on ``VSS`` and the functional load 4.29 and
3.40 mV, all at 1.25 times the load, so the scan load still binds.

11.5 Bad inputs
---------------

Each check was seen to fail on a bad input, as listed in the following table.
The scan shift bench must catch a swapped pair of chains as well as the
broken chain of the constraints document.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Bad input and result
   * - Four-state, RTL
     - A copy of ``clk_rst`` whose phase counter has no reset value. The
       counter stays unknown, so ``pix_clk`` and the sensor outputs are
       unknown in almost every sample, and CTRL = 0xE never reaches
       ``pix_rst_n``. The first runs also failed on the front end's and the
       blob extractor's assertions, which fired while the core reset was still
       unknown. Those assertions now wait for a known reset.
   * - Four-state, netlist
     - A copy of the placed netlist whose ``spi_miso`` register has its reset
       pin tied high. The register stays unknown with ``spi_cs_n`` high until
       the first SCK edge, and the samples before that edge fail. A rule that judged
       ``spi_miso`` only during a transfer would pass this netlist.
   * - BIST on the netlist
     - A copy of the kit's single-port SRAM model whose read data bit 0 is
       stuck at 0, in both simulators. The BIST register reads done without
       pass, with the five single-port SRAMs failed and both two-port SRAMs
       passed, and the frames before and after BIST decode wrongly, so the
       run fails.
   * - IR drop
     - The scan load with ``clk`` at 8.68 ns in place of 40 ns (a copy of the
       shift constraints), which is shifting at the functional rate. The drop
       rises above 24 mV at 1.25 times, and both rails fail. A grid copy
       without its TopMetal stripes stops the analysis on unconnected rails
       (PSM-0069), which also fails the check.
   * - Scan shift
     - A copy of the placed netlist with the ``scan_out0`` and ``scan_out1``
       pads swapped. Chains 0 and 1 find no delay at which their output
       follows their input, and the run fails on both. Chains 2 and 3 pass.

11.6 Limits
-----------

The netlist simulations have no delays, so BIST at speed rests on the timing
of the ``bist`` mode, not on these runs. The four-state run covers the
functional mode (``test_mode`` at 0) and one register sequence. ``make
verify`` judges the functional load over the whole workload run, reset and
table build included, as the sign-off power check takes it. The decode window
is judged by hand, as described in section 11.4. The decode window was
judged on the first routed layout alone and must be taken again on each later
one.
