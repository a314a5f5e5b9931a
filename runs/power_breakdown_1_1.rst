===================================================================
Run power_breakdown_1_1: power of release 1.1 by window and by unit
===================================================================

1. Cause
========

Sign-off gives one power figure for the workload, 30.47 mW at the typical
corner, with no split by time or by unit. The next release is to save power
by gating register clocks, and that needs to know where the power goes
while a frame is decoded, while the chip waits, and in which units and
registers. This run splits the power of release 1.1's layout by activity
window, by the timer's groups, by unit and by the registers' hold
multiplexers, and gives the average core power at the specification's
500 frames/s. All figures rest on the SRAMs' typical Liberty alone, so they
are estimates.

2. Method
=========

2.1 Windows
-----------

``make power-windows`` runs the netlist bench (``tests/netlist/netlist_tb.sv``
around the chip bench) on the final netlist. A first run of ``workload``
and of ``irq`` without a record prints the window edges: each interrupt
rise and fall, the result frame and its ``CYCLES`` word at each fall, each
``pix_fval`` edge, each SPI select edge, the sensor's streaming, reset
release and the run's end, all with time and cycle.
``scripts/power_edges.py`` places the edges on these events, and a recorded
run stops at each edge (``+stop_ns``). Every record stops a quarter period
after the rising clock edge that closes its window, so a window holds
whole cycles. A window is the difference of the record stopped at its end
and the record stopped at its start (``scripts/saif_window.py``). A stopped
record must print the same events as the run without a record up to its
stop, which shows that the runs repeat. The windows are given in the
following table.

======  ========  =========================================  ===================  =======
Window  Run       Edges                                      Cycles               Length
======  ========  =========================================  ===================  =======
whole   workload  time 0 to the run's end                    0 to 379,856         379,856
decode  workload  interrupt of frame 2 less frame 2's        174,092 to 197,223    23,131
                  ``CYCLES``, to the interrupt of frame 2
frame   workload  interrupt of frame 2 to that of frame 3    197,223 to 283,211    85,988
idle    irq       32 cycles after the last edge of a SPI     226,615 to 228,659     2,044
                  select, pix_fval or the interrupt, to the
                  run's end
======  ========  =========================================  ===================  =======

``CYCLES`` is the back end's own count from its start to the result, and
the interrupt follows the result by 1 to 4 cycles, so the decode window
lies those cycles later than the back end's span. It starts 3,301 cycles
after ``pix_fval`` of frame 2 falls. Frame 3 starts 795 cycles later
(``pix_fval`` rises at cycle 174,887), so the window holds the decode of
frame 2 while frame 3 is captured. The frame window holds one frame period
at full rate: one capture, one decode and the host's reading of one result.

The workload has no idle stretch, because its frames run back to back. The
printed events of all ten bench runs were searched once, outside make, for
stretches with ``spi_cs_n`` high, ``pix_fval`` low, every fallen frame
already interrupted and the sensor model stopped. None is longer than 28
cycles. Every longer quiet stretch lies in the sensor's frame blanking,
where the sensor model drives random data on ``pix_d``. The idle window is therefore cut from the end of
the ``irq`` run, after the last acknowledge: every frame is decoded and
acknowledged, the host is quiet and capture is enabled, as it is between
frames at 500 frames/s. In that window ``pix_fval``, ``pix_lval``,
``spi_cs_n``, ``spi_sck``, ``spi_mosi`` and ``rst_n`` do not toggle, and
``pix_d`` toggles 2,057 times. The ``pix_d`` pads and the front end's
sampling register (``u_capture.sample_data``) take 0.052 mW there, of which
about 0.04 mW is the register's clock, which a quiet bus would also draw.
A second stretch of the same run (cycles 27,034 to 32,814, frame 2 not yet
acknowledged), cut by hand, gave 17.884 mW against the idle window's
17.886 mW.

2.2 Power
---------

``scripts/power_window.tcl`` reads the final DEF, sign-off's typical
extraction (``parasitics/typ_1p20V_25C.spef``), the platform's cell Liberty
that sign-off reads, the kit's typical I/O Liberty and the SRAMs' typical
Liberty, ``constraints/func.sdc`` and the window's SAIF (scope
``netlist_tb/bench/dut``, 173,643 pins annotated in every window). It
writes the timer's groups (``report_power``) and each instance's power
(``sta::instance_power``) with the group that the timer's rule gives it. By
that rule a cell without outputs (decap, fill, antenna diode) falls in the
clock group, which adds their 0.042 mW of leakage there. Scan shift reads
``constraints/shift.sdc`` at 25 MHz and takes the activity of the IR-drop
check's scan load: ``scan_en`` held at 1, each scan flop's output and each
scan input at an activity of 0.5, every functional input still.
The per-instance figures are in each window's ``instances.tsv`` and, with
each cell's unit and hold flop, in ``build/power/units.tsv``.

A unit is the first level of the cell's name under ``u_core``. Clock tree
buffers, pads, spares and physical cells are rows of their own, and the
core's own cells and the chip's scan output gates form the core level. The
8,039 repair cells of the layout (``rebuffer``, ``hold``, ``fanout``,
``load_slew``, ``remap``, ``max_cap``) carry no unit. Each is counted in
the unit that holds most of the cells it drives, through other repair
cells, or else in the unit of its driver, so an SRAM's input hold buffers
count in its wrapper.

2.3 Hold multiplexers
---------------------

The hold cells of a functional flop are found in the netlist by the
following rule. The logic cell that drives the flop's D (through buffers
and delay cells) and the logic cells that drive that cell are hold cells
when they read the flop's own Q, directly, through buffers or through one
inverter, and drive nothing but this D. An inverter of Q is a hold cell
when all its loads are. Exclusive-or cells are never hold cells, so that
counter bits are not taken for holds. The rule finds 8,158 hold cells on
4,290 of the 6,177 functional flops. The synthesis names 4,241 flops as
flops with enable (``$_DFFE_``), and the rule finds hold cells on 4,112 of
them. The common sets are given in the following table.

=========================  =====
Hold cells                 Flops
=========================  =====
``a22oi`` and ``inv``      2,662
``nand2`` and ``o21ai``      500
``a21o``                     203
``a22oi`` and ``o21ai``      145
``o21ai``                    129
``a21oi`` and ``nand2``       65
other sets                   586
=========================  =====

The rule misses the 129 enable flops whose hold is merged into a wider gate
more than two levels from D, or into an exclusive-or (counter bits whose
enable is folded into the carry). It also counts 178 flops without enable
(valid bits and busy flags whose next state reads their own value). Where
a hold shares a cell with the data selection (a ``nand4`` that also
selects read data), the whole cell counts as a hold cell.

3. Results
==========

3.1 Groups
----------

The timer's groups in each window are given in the following table, in mW.

======================  ======  ======  ======  ======  ======
Group                   whole   decode  frame   idle    scan
======================  ======  ======  ======  ======  ======
Clock                    7.992  12.040   8.355   4.535   2.940
Sequential (registers)  16.248  27.607  18.160   9.487  15.520
Combinational            1.028   3.243   1.103   0.024  16.894
Macro (SRAMs)            1.877   3.815   2.112   0.258   5.876
Pad                      3.594   3.581   3.595   3.582   6.962
Total                   30.737  50.285  33.323  17.886  48.192
Core (without pads)     27.143  46.704  29.728  14.304  41.230
======================  ======  ======  ======  ======  ======

The split into switching, internal and leakage power is given in the
following table, in mW.

=============  ====================  =====================  ====================  ====================  =====================
Group          whole                 decode                 frame                 idle                  scan
=============  ====================  =====================  ====================  ====================  =====================
Clock          4.109, 3.842, 0.042   6.144, 5.854, 0.042    4.298, 4.015, 0.042   2.302, 2.191, 0.042   1.475, 1.424, 0.042
Sequential     0.165, 16.078, 0.004  0.473, 27.129, 0.004   0.180, 17.976, 0.004  0.017, 9.466, 0.004   1.349, 14.166, 0.005
Combinational  0.712, 0.311, 0.005   2.205, 1.033, 0.005    0.763, 0.335, 0.005   0.015, 0.004, 0.005   10.388, 6.500, 0.005
Macro          0.000, 1.876, 0.001   0.000, 3.814, 0.001    0.000, 2.111, 0.001   0.000, 0.257, 0.001   0.000, 5.875, 0.001
Pad            3.156, 0.438, 0.000   3.144, 0.436, 0.000    3.157, 0.438, 0.000   3.145, 0.437, 0.000   6.128, 0.834, 0.000
Total          8.141, 22.543, 0.052  11.967, 38.266, 0.052  8.398, 24.873, 0.052  5.479, 12.355, 0.052  19.341, 28.800, 0.052
=============  ====================  =====================  ====================  ====================  =====================

3.2 Units
---------

The power of each unit, repair cells included, is given in the following
table in mW, ranked by the frame window. The seven SRAM wrappers hold the
macros, their capture registers and their input hold buffers.

============================  =======  =========  ======  ======  ======  ======  ======
Unit                            Cells  Registers   whole  decode   frame    idle    scan
============================  =======  =========  ======  ======  ======  ======  ======
Clock tree (``clkbuf_*``)       1,267          0   7.929  11.971   8.292   4.479   2.891
``u_blob``                      7,982      1,259   4.699   4.819   5.261   0.003   4.259
``u_regs``                      4,338        972   4.220   4.929   4.914   4.896   2.160
``u_gfit``                     20,279      2,086   3.260  13.300   3.767   0.004  20.308
Pads                               50          0   3.594   3.581   3.595   3.582   6.962
SRAMs with wrappers (7)         3,452        320   3.357   5.516   3.558   1.734   7.052
``u_fe``                        2,420        471   2.265   2.284   2.315   2.403   1.219
``u_sym``                       1,909        328   0.341   1.636   0.447   0.000   0.921
``u_spi``                         760        204   0.386   0.398   0.397   0.398   0.404
``u_seqd``                      2,322        284   0.306   1.439   0.388   0.000   1.096
Core level                        787         46   0.218   0.234   0.226   0.232   0.324
``u_clkrst``                       85         14   0.118   0.126   0.119   0.112   0.040
Spares, decap, fill, antenna   77,769          0   0.041   0.041   0.041   0.041   0.041
BIST controller and collars       960        193   0.005   0.012   0.005   0.000   0.516
Total                         124,380      6,177  30.737  50.285  33.323  17.886  48.192
============================  =======  =========  ======  ======  ======  ======  ======

The registers' own power in each unit is given in the following table, in
mW. Nearly all of it is internal power at the clock pins. The registers'
switching power is 0.180 mW in the frame window.

=======================  ======  ======  ======  ======  ======
Unit                     whole   decode  frame   idle    scan
=======================  ======  ======  ======  ======  ======
``u_blob``                4.584   4.710   5.134   0.002   2.594
``u_regs``                4.219   4.923   4.912   4.895   1.838
``u_gfit``                2.621  10.649   3.086   0.001   7.517
``u_fe``                  2.074   2.082   2.105   2.386   0.939
SRAM wrappers             1.407   1.442   1.372   1.476   0.531
``u_sym``                 0.340   1.635   0.446   0.000   0.666
``u_spi``                 0.385   0.398   0.396   0.398   0.334
``u_seqd``                0.305   1.438   0.388   0.000   0.610
=======================  ======  ======  ======  ======  ======

3.3 Hold multiplexers
---------------------

The hold cells of each unit and their power are given in the following
table, with the power of the registers that they hold, in mW. The share is
that of the unit's power.

==========  =========  ===========  ==========  ==============  ==============  ======================  ==============
Unit        Registers  With hold    Hold cells  Cells, frame    Cells, scan     Held registers, frame   Held, idle
                       cells
==========  =========  ===========  ==========  ==============  ==============  ======================  ==============
``u_blob``      1,259        1,113       2,176  0.006 (0.1%)    0.225 (5.3%)    4.466 of 5.134          0.002
``u_regs``        972          924       1,807  0.001 (0.0%)    0.169 (7.8%)    4.673 of 4.912          4.654
``u_gfit``      2,086        1,135       2,161  0.009 (0.2%)    0.288 (1.4%)    1.539 of 3.086          0.001
``u_fe``          471          435         850  0.024 (1.1%)    0.090 (7.4%)    1.906 of 2.105          2.204
``u_sym``         328          302         504  0.000 (0.0%)    0.068 (7.4%)    0.411 of 0.446          0.000
``u_seqd``        284          178         322  0.000 (0.0%)    0.032 (2.9%)    0.243 of 0.388          0.000
``u_spi``         204          141         226  0.000 (0.0%)    0.036 (9.0%)    0.374 of 0.396          0.378
Others            573           62         112  0.000           0.012           0.187 of 1.694          0.192
Total           6,177        4,290       8,158  0.040 (0.1%)    0.920 (1.9%)    13.799 of 18.161        7.431
==========  =========  ===========  ==========  ==============  ==============  ======================  ==============

In the whole run the hold cells take 0.036 mW (0.1%) and in the decode
window 0.063 mW (0.1%). They switch only when their data inputs do, which is
rare. Their cost is their area and the clock power of the registers that
they keep loading with their own value: the held registers take 13.80 of the
18.16 mW of register power in the frame window.

3.4 Average at 500 frames/s
---------------------------

At 500 frames/s a frame period is 230,400 core cycles, of which the chip is
busy for the workload's ``FIGURE frame_cycles``, 85,996 cycles, and idle
for the rest. The average core power (pads left out, since they draw from
the I/O supply) is

.. code-block:: text

   P = (N * P_busy + (230,400 - N) * P_idle) / 230,400,  N = 85,996
     = 0.3732 * 29.728 mW + 0.6268 * 14.304 mW = 20.06 mW

with the frame window's power as the busy power. With the whole run's power
instead (27.143 mW, which includes the start-up before the first frame) it
is 19.10 mW. The idle share of 62.7% of the time draws 8.97 mW of the
20.06 mW. In the idle window ``u_regs`` (4.90 mW, 972 registers on the
ungated clock), the clock tree (4.48 mW) and ``u_fe`` (2.40 mW, whose gate
stays open while capture is enabled) take most of it. The gated units
(``u_blob``, ``u_gfit``, ``u_sym``, ``u_seqd``) draw under 0.01 mW.

4. Correlation with sign-off
============================

``make power-correlation`` groups the instances of sign-off's own power run
(``power/instances.tsv``) by the groups of this run's whole window and
compares them, as in the following table (mW).

=============  ========  ========  ==========
Group          This run  Sign-off  Difference
=============  ========  ========  ==========
Sequential       16.248    16.027     +1.38%
Combinational     1.028     1.035     -0.73%
Clock             7.992     7.934     +0.72%
Macro             1.877     1.883     -0.30%
Pad               3.594     3.592     +0.03%
Total            30.737    30.472     +0.87%
=============  ========  ========  ==========

Every instance of sign-off's table is in this layout. Every group lies
within 2%, so the difference was not traced further. It lies in internal
power: the registers read 0.22 mW and the clock buffers 0.06 mW more than
in sign-off's table, while switching power agrees within 0.2%
(8.141 against 8.153 mW). The largest differences of single instances are
the SRAMs' capture registers (``u_ytab_ram.rdata[3]``, 2.5 uW less in this
run), whose inputs come from the SRAM macros. Sign-off's report
puts 0.04 mW more into its combinational group (1.077 mW) and less into its
clock group (7.893 mW) than its instances grouped by this run's rule.

5. Checks seen to fail
======================

The checks were seen to fail on bad inputs in a copy of the power folder.

* A whole-run record cut to 15 of its 29.5 MB: the timer stopped reading
  it, and make stopped::

     [ERROR STA-0169] .../windows/whole.saif line 278628,
     make: *** [scripts/power.mk:95: .../whole/instances.tsv] Error 1

* The decode window with its records swapped, so that its end preceded its
  start: ``saif_window.py`` stopped with ``DURATION falls in line 8``.

* The idle window's instance table cut at 60,000 lines: the summary failed
  with ``idle: the instances of group Sequential sum to 0.000000e+00 W, the
  timer reports 9.487239e-03 W`` and ``POWER WINDOWS FAIL: 7 problems``.

A hand-made record of a run started outside the checkout (the bench could
not read its cases) gave an empty window and power of NaN. The summary now
fails on a figure that is not a number, and the window subtraction on an
empty window. In ``make power-windows`` such a run fails first, since its
log has no ``ACTIVITY stopped at`` line.

6. Runs
=======

The scripts of commit d19ab1b were run on the layout of run release_1_1
(final DEF MD5 e479dae72f7b9361303b439907dda350) and its typical
extraction, from an empty power folder:

.. code-block:: text

   make -j6 -o <release>/build/flow/final.def FLOW_DIR=<release>/build/flow \
        SIGNOFF_DIR=<release>/build/signoff power-windows
   make -o <release>/build/flow/final.def FLOW_DIR=<release>/build/flow \
        SIGNOFF_DIR=<release>/build/signoff power-correlation

``-o`` keeps make from rebuilding the release's layout. The netlist bench
took 8 min 14 s to build at four threads. ``make power-windows`` took
7 min 31 s at six jobs of one thread each: the recorded workload run
357 s, the recorded ``irq`` run 62 s and the four stopped runs 61 to 258 s
beside it, and each timer run about 70 s. ``make power-correlation`` took 16 s.

7. Not checked
==============

* The SRAMs' power rests on their typical Liberty alone, and every figure
  here is for the typical corner only.
* The activity comes from a zero-delay simulation, so glitches are not
  counted.
* No stretch of any bench run has the sensor stopped, the host quiet and no
  frame in flight for more than 28 cycles, so the idle window includes the
  sensor's random blanking data on ``pix_d``. A chip with capture disabled
  or the sensor in standby was not measured.
* The idle window is 2,044 cycles long. Only one other stretch was compared
  with it (section 2.1).
* Scan shift uses a set activity, not a simulation of the chains.
* The hold-multiplexer rule misses and over-counts the flops named in
  section 2.3. Its split of power is exact only for the cells it finds.
* The difference to sign-off (section 4) was not traced to its cause, since
  it is below 2%.
* The timer prints the count of unannotated pins as 18446744073709550748
  (an underflow), so only the annotated count is checked.
