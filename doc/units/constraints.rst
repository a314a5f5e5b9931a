12. Constraints and Layout Checks
=================================

12.1 Design
-----------

The chip is timed in three modes, each with its own SDC in ``constraints/``:
``func.sdc``, ``bist.sdc`` and ``shift.sdc``. The functional modes share
``interfaces.sdc`` (clocks, port budgets and exceptions), and every mode reads
``environment.sdc`` (on-chip variation, board drivers and loads). Every port
is at a pad, so each port budget counts from its clock at the pin, and the
clock pad and clock tree stand inside the budget. The slow corner is 1.08 V
and 125 C, and hold is also judged at the fast corner.

On-chip variation is 5% early and late on cells and nets. Every input is
driven by ``sg13g2_buf_4`` and every output drives 10 pF. The output pads'
Liberty limits (2.1 pF, 1.2 ns) lie below that board load, although their
delay tables reach 15 pF, so each output is held to 10.5 pF and 4 ns instead.
A ``sg13g2_IOPadOut16mA`` into 10 pF has a rising transition of 3.75 ns at the
slow corner.

12.2 Clocks
-----------

The clocks of each mode are listed in the following table. Setup uncertainty
is 0.26 ns and hold uncertainty 0.05 ns on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 34 17 17 18

   * - Clock
     - Source
     - ``func``, ``bist``
     - ``shift``
     - Sinks
   * - ``clk``
     - Port ``clk``
     - 8.68 ns
     - 40 ns
     - Every register and SRAM, and the SPI registers in ``shift``
   * - ``pix_clk``
     - Generated on port ``pix_clk``, ``clk`` divided by 4
     - 34.72 ns
     - Not defined
     - None, forwarded to the sensor
   * - ``spi_sck``
     - Port ``spi_sck``
     - 100 ns
     - Not defined
     - SPI registers through the clock mux

``pix_clk`` is defined on its output port, so its latency holds the clock
pad, the tree, the divider register in ``clk_rst`` and the output pad. Pixel
data therefore counts from the forwarded edge at the pin, as the sensor sees
it. Before the clock tree is built the clocks are ideal, and the divider
register and output pad (5.1 ns at the slow corner) stand in as the source
latency of ``pix_clk``. Once the tree exists (``::clock_tree_built`` set), that
latency is measured instead. In ``shift`` the tester times every pin against
``clk``, so ``pix_clk`` is plain data there, and ``spi_sck`` reaches no
register.

12.3 Port budgets
-----------------

The budgets of the functional modes are listed in the following table and
derived below it. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Ports
     - Delay
     - Against
     - Path
   * - ``pix_d[7:0]``, ``pix_fval``, ``pix_lval`` (in)
     - 22.5 ns
     - ``pix_clk`` rising
     - 4 core cycles (hold 3)
   * - ``pix_exp``, ``pix_led``, ``pix_rst_n``, ``pix_stby`` (out)
     - 22.5 ns
     - ``pix_clk`` rising
     - From the phase-1 edge
   * - ``spi_cs_n``, ``spi_mosi`` (in)
     - 45 ns
     - ``spi_sck`` falling
     - Half an SCK period
   * - ``spi_miso`` (out)
     - 45 ns
     - ``spi_sck`` rising
     - One SCK period
   * - ``rst_n`` (in)
     - 3.47 ns
     - ``clk`` rising
     - One core period, no removal check
   * - ``irq`` (out)
     - 3.47 ns
     - ``clk`` rising
     - 4 core cycles (hold 3)

**Pixel inputs.** The sensor launches data on the rising ``pix_clk`` at the
chip's pin, and the front end samples it on the phase-0 core edge that raises
``pix_clk`` next, one pixel period (34.72 ns) later. The 22.5 ns input delay
(65% of the period) leaves 12.22 ns for the input pad and wire, plus the
difference between the core clock at the sampling register and the forwarded
edge. The forwarded edge trails the core clock by the divider register and the
output pad (about 5.1 ns at the slow corner), which the input path gains.

**Pixel outputs.** The sensor captures on the next rising ``pix_clk``, so an
output must reach its pin within 34.72 - 22.5 = 12.22 ns of the forwarded
edge. Launched on phase 1, 8.68 ns after that edge, through the same kind of
register and pad as the forwarded clock, it arrives about 8.9 ns after the
edge, which leaves about 3.3 ns. The hold margin is one core cycle, because no
output changes on the edge that raises ``pix_clk``.

**SPI.** ``spi_mosi`` and ``spi_cs_n`` change on the falling SCK edge and are
sampled on the rising edge, so 45 ns (45% of 100 ns) leave 5 ns plus the SCK
insertion delay for the input pad and wire. ``spi_miso`` is launched on the
rising edge on which the host samples the previous bit, so it has a full
100 ns period against its 45 ns output delay. Launched on the falling edge, it
would have 5 ns against about 6.3 ns of pad, tree, register and 10 pF pad.

**Interrupt.** The ``irq`` register loads only on phase-0 edges, so its output
has 4 x 8.68 - 3.47 - 0.26 = 30.99 ns. In one cycle it would have
8.68 - 3.47 - 0.26 = 4.95 ns, against 4.76 ns for the register and the pad into
10 pF alone, before the clock pad and tree.

**Reset.** ``rst_n`` has 3.47 ns (40% of the core period) of input delay
against ``clk``. It is asynchronous, and its release is resynchronized by
``sync_2ff``, so it is bounded to one core period from the board's edge at
the synchronizer's clear pins, its input delay included, and its removal
check is cut. Test mode bypasses the synchronizer through a mux cell, which
the case analysis of ``test_mode`` closes in the functional modes. Up to
release 1.1 the bound ran from ``rst_n`` to any pin. It then also covered
every path through the flops' clear pins, on which synthesis puts no
register clock gate, so it now names the synchronizer's clear pins (Power,
section 13.3).

**Chip select.** ``spi_cs_n`` also reaches the core through ``sync_2ff``
(``u_cs_sync``), which arms the SPI reset after a core reset. That path is
bounded to half an SCK period (50 ns) from the falling edge that the port is
timed against, its 45 ns input delay included.

**Insertion delay.** The core clock insertion delay from the ``clk`` pad is at
most 3.5 ns. It stands inside the ``irq`` and ``rst_n`` budgets and on both
sides of the pixel paths, where it cancels to the skew between the divider
register and the pixel registers.

The worst slack of each port group in ``func`` is listed in the following
table, from the sign-off timing of the first routed layout at two lanes (run
layout_full_trial_signoff). The ``rst_n`` and ``spi_cs_n`` rows hold their recovery
checks and maximum delays as well.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Pixel inputs
     - 4.17
     - not reported
     - not reported
   * - Pixel outputs
     - 3.27
     - 3.20
     - 7.81
   * - ``spi_mosi``, ``spi_cs_n``
     - 3.26
     - 4.14
     - 49.68
   * - ``spi_miso``
     - 47.39
     - 51.70
     - 2.29
   * - ``rst_n``
     - 3.11
     - 4.35
     - cut
   * - ``irq``
     - 23.29
     - 27.74
     - 2.50

The run's report lists only the worst path of each endpoint, and at the pixel
sampling registers that is an internal path for hold and, at the fast corner,
for setup, so the pixel inputs' own figures there were not read.

**Shift.** The tester drives every input and strobes every output against
``clk`` at its pin, with a 40 ns period. Inputs settle between 4 ns (10%) and
16 ns (40%) after the rising edge, and outputs are strobed 16 ns (40%) before
the next one. A scan output then has 40 - 16 - 0.26 = 23.74 ns for the clock
pad and tree, the last register and the 10 pF pad. ``test_mode`` is held at 1
by case analysis and needs no delay.

12.4 Exceptions
---------------

Each exception stands in the SDC with its reason, and rests on the check named
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Modes
     - Evidence
   * - Pixel inputs to ``clk``: multicycle 4, hold 3
     - ``func``, ``bist``
     - RTL assertion ``sampled_on_phase0`` in ``pix_capture``
   * - ``clk`` to pixel outputs: multicycle 3 from the start, hold 3
     - ``func``, ``bist``
     - RTL assertion ``outputs_on_phase1`` in ``pix_strobe``, and the
       testbench's pin monitor
   * - ``clk`` to ``irq``: multicycle 4, hold 3
     - ``func``, ``bist``
     - RTL assertion ``irq_on_phase0`` in ``host_regs``, and the testbench's
       pin monitor
   * - SPI registers to ``clk`` and ``clk`` to ``spi_sck``: 8.68 ns maximum
       delay without clock latency, no hold check
     - ``func``, ``bist``
     - Held words qualified by ``sync_2ff`` (``crossings`` check of the
       sign-off configuration)
   * - ``rst_n`` to the clear pins of ``u_rst_sync``: 8.68 ns maximum delay
       without clock latency; no hold (removal) check from ``rst_n``
     - ``func``, ``bist``
     - The release passes through ``sync_2ff`` (``crossings``)
   * - ``spi_cs_n`` to ``clk``: 50 ns maximum delay without clock latency, no
       hold check
     - ``func``, ``bist``
     - The path ends in ``sync_2ff`` (``crossings``)
   * - SPI clock mux: ``clk`` arc disabled
     - ``func``, ``bist``
     - Case analysis of ``test_mode`` selects ``spi_sck``

The multicycle paths were seen in the timer's reports to take the intended
edges. A pixel output is launched 26.04 ns before the capturing ``pix_clk``
edge for setup and 8.68 ns after the preceding one for hold. A pixel input is
captured 34.72 ns after its launch for setup and on its launch edge for hold,
as is ``irq``.

12.5 Modes
----------

The modes differ in the case analysis and clocks listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Case analysis
     - Difference
   * - ``func``
     - ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` at 0
     - All functional clocks and budgets
   * - ``bist``
     - ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` at 0
     - As ``func``
   * - ``shift``
     - ``test_mode`` 1, ``spi_sck`` 0
     - ``clk`` at 40 ns, tester budgets, ``scan_en`` free

``bist`` differs from ``func`` only in the collars' enable registers, which
the host sets over SPI. The SRAMs' Liberty times the functional and BIST ports
apart, with no arc that depends on ``BIST_EN``, so a constant on those
registers would remove no path. The mode therefore keeps the functional
constraints. ``shift`` leaves ``scan_en`` free, so that both the shift paths
and the capture paths (``scan_en`` low, ``test_mode`` high) are timed. In a
capture the SPI registers and the core registers share ``clk``, and the paths
between them are timed for setup and hold like any other.

In ``func`` and ``bist`` the test pins also carry an input delay of 0 against
``clk``. The case analysis makes them constants, so the delay times nothing
in the layout. Synthesis ignores case analysis, and without the delay it
takes every register cleared through the reset's test bypass as untimed and
gives it no clock gate.

12.6 Layout checks
------------------

The checks that the sign-off command does not make are scripts in
``scripts/``, run by ``make check-floorplan`` on the placed DEF. Each prints
one line per rule and fails the run on any miss. The rules are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Pass condition
   * - ``utilization``
     - Cells (without fill and decap) and SRAMs cover 53% of the core, within
       one point, at placement. On the routed layout the figure is printed
       and not judged
   * - ``outline_die``, ``outline_core``
     - The die and the core equal the frozen outline of section 9.1
   * - ``pad_order_EDGE``, ``pad_count``, ``pad_cells``
     - The 50 pads lie on their edges in the plan's order, inputs are
       ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and each supply pad
       is of its kind on the edge that its name gives
   * - ``orientation_*``, ``place_*``, ``place_acc_west``, ``place_tables``
     - Each SRAM has the plan's orientation (R0 or MX) and touches the plan's
       core edges, the accumulator lies west of the core's centre, and the
       position tables stand one above the other at the east edge, at most two
       rows apart and away from its ends
   * - ``pin_side_*``
     - The signal pins of each SRAM lie on the side that faces its logic
   * - ``macro_legal``, ``supplies``
     - Each SRAM is fixed inside the core, on the 5 nm grid, and overlaps no
       other, and every supply pin is on a supply net of its kind
   * - ``keep_outs``
     - No standard cell lies within 40 um of an SRAM
   * - ``scan_chains``, ``scan_balance``, ``scan_chain_ends``, ``scan_enable``
     - Four chains run from ``scan_in[i]`` to ``scan_out[i]`` through every
       scan flop once (the spare groups' tied flops aside), without
       inversion, their lengths lie within 2% of each other, none ends on a
       synchronizer's first stage, and every scan enable hangs on the
       ``scan_en`` tree. Buffers, hold delay cells, inverters and the
       test-mode gate before each ``scan_out`` pad are followed
   * - ``signal_layers``, ``grid_layers``
     - Every signal layer setting of the flow is Metal2 to Metal5, and the
       supply wires use TopMetal1 and TopMetal2, with Metal1 follow-pins and
       Metal5 only within 40 um of an SRAM

A known miss stands in ``signoff/pending`` under the check's name
(``check-floorplan/RULE``, ``check-scan`` or ``check-four-state``) with its
figure. It is then printed as open and the run passes, and a listed check that
passes fails the run until its row is removed.

Two netlist simulations of the placed design run in four states with the
kit's cell and SRAM models and no timing (``make check-scan`` and ``make
check-four-state``):

- **Scan shift.** With ``test_mode`` and ``scan_en`` high at 40 ns, every
  flop is reset, zeros are shifted through, and then at least 512 random bits
  more than the longest chain. Each chain's output must equal its input
  delayed by exactly the length that the layout's chain report gives.
- **Four states.** From an unknown start, ``rst_n`` is held low for 16 core
  cycles. From the eighth cycle after its release, no output pin may be
  unknown at any falling ``clk`` (``spi_miso`` while ``spi_cs_n`` is low),
  while the host reads ID, writes CTRL to 0xE and reads it back. ID must read
  0x44504431, CTRL its written value, and ``pix_rst_n`` and ``pix_stby`` must
  then be high.

Each rule was seen to fail on a bad input, a copy of a placed DEF changed by a
short OpenROAD script, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Bad input
   * - ``utilization``
     - A floorplan sized for 40%
   * - ``outline_die``
     - The placed DEF with its die one site (0.48 um) wider
   * - ``pad_order_west``
     - ``pix_d7`` and ``pix_d6`` swapped
   * - ``pad_cells``, ``pad_order_north``
     - A VDD pad swapped with a VSS pad, and the east VDD pad with the north
       IOVDD pad
   * - ``pad_count``
     - One south VSS pad removed
   * - ``orientation_*``, ``pin_side_*``
     - ``u_dots_ram1`` turned from MX to R0
   * - ``place_*``, ``place_acc_west``, ``macro_legal``
     - ``u_acc_ram`` moved 700 um east, onto the position tables
   * - ``place_tables``, ``macro_legal``
     - ``u_ytab_ram`` moved 150 um north and off the 5 nm grid
   * - ``supplies``
     - One cell's VDD pin disconnected (the scan-out gates of the first
       trial layout had both supply pins open as well)
   * - ``keep_outs``
     - A buffer moved onto ``u_acc_ram``
   * - ``scan_chains``
     - One scan flop's SCD disconnected
   * - ``scan_balance``
     - 30 flops of chain 1 moved to the head of chain 0
   * - ``scan_chain_ends``
     - The last flop of chain 0 named as a synchronizer's first stage. The
       first version of the rule missed the synthesized name
       (``meta$_DFF_PN0_``) and passed, and was corrected
   * - ``scan_enable``
     - One scan flop's SCE disconnected
   * - ``signal_layers``
     - One stage of the flow set to Metal2 to TopMetal1
   * - ``grid_layers``
     - A Metal5 supply stripe added in the middle of the core
   * - Scan shift
     - One scan flop's SCD tied low, which stopped chain 3. The pads of
       ``scan_out0`` and ``scan_out1`` swapped, which failed chains 0 and 1. On the first
       trial layout the check also stopped chain 3 at a flop clocked by
       ``spi_cs_n``, which the RTL then moved onto ``clk``
   * - Four states
     - The input of the ``pix_led`` pad left open, which gave ``z`` in every
       sample. The host model's clock left open stalled the run, which its
       watchdog failed after 1 ms. Two weaker changes passed, because only pins are judged: the
       ``irq`` register without reset (it loads 0 within four cycles) and the
       standby register without reset (masked before its pin)

12.7 Continuous integration
---------------------------

CI runs ``bash .ci/run`` in a fresh clone. It installs ``numpy`` for the
reference model where it is missing and runs ``make -k -j 4
--output-sync=target ci``, so that every step runs, all misses show, and the
flow, the unit testbenches and the checks of the placed design run beside
the sign-off run of the sources. That run takes every core but six for its
own jobs (nine on a machine of 15 cores). The steps are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Content
   * - ``ci-cases``
     - Test cases against the reference model
   * - ``ci-sources``
     - The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
       ``mutants``
   * - ``ci-units``
     - Every unit testbench, each ending with ``N passed, 0 failed``
   * - ``ci-flow``, ``place``
     - Synthesis, floorplan, power grid, global placement with the scan
       stitch, equivalence of that netlist with the RTL, legal placement
   * - ``early``
     - ``signoff run --early`` on the placed DEF: ``sdc``, ``constrained``
       and ``exceptions`` in every mode
   * - ``check-floorplan``, ``check-scan``, ``check-four-state``
     - The layout checks of section 12.6 on the placed design
   * - ``verify-four-state-rtl``
     - The four-state run of the chip RTL (section 11.1). The placed
       netlist's run is ``check-four-state``, with the same bench

Most of the time of a CI run goes to the mutant check, which ends after
about ten minutes while the other steps are done within three. Its draws over all
modules and over control logic caught 26 of 30 and 19 of 20 mutants in run
signoff_clean_rebuild, and the pending list holds no row for them.
