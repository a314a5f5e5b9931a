13. Power
=========

The core runs from one 1.2 V supply and the pads' drivers from the I/O
supply. Power is estimated at the typical corner from the chip bench's
activity on the final netlist and layout (``make power-windows``), with the
SRAMs' typical Liberty alone, so every figure here is an estimate.

13.1 Where the power goes
-------------------------

The power of release 1.1 in each window of the bench's activity is given in
the following table (run power_breakdown_1_1). The whole run is the
workload that sign-off judges (30.47 mW in sign-off). The decode window
holds the back end's work on one frame while the next is captured, the
frame window one steady frame period at full rate, and the idle window a
stretch with every frame decoded and the host quiet.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group (mW)
     - Whole
     - Decode
     - Frame
     - Idle
     - Scan shift
   * - Clock network and unit gates
     - 7.99
     - 12.04
     - 8.36
     - 4.54
     - 2.94
   * - Registers
     - 16.25
     - 27.61
     - 18.16
     - 9.49
     - 15.52
   * - Other logic
     - 1.03
     - 3.24
     - 1.10
     - 0.02
     - 16.89
   * - SRAM macros
     - 1.88
     - 3.82
     - 2.11
     - 0.26
     - 5.88
   * - Pads
     - 3.59
     - 3.58
     - 3.60
     - 3.58
     - 6.96
   * - Total
     - 30.74
     - 50.29
     - 33.32
     - 17.89
     - 48.19

Registers draw more than half of the power in every functional window, and
nearly all of it at their clock pins. Of the 6,177 registers, 4,290 hold
their value through a multiplexer or a gate pair that reads their own
output, and these draw 13.8 of the 18.2 mW of register power in the frame
window while the hold cells themselves draw 0.04 mW. The host registers
(4.9 mW) and the front end (2.4 mW) are clocked in every cycle, also when
idle, and the clock tree draws 4.5 mW idle.

At the specification's 500 frames/s a frame period is 230,400 core cycles,
of which one frame takes 85,996 at full rate. The pen's battery sees the
busy share at the frame window's core power and the rest at idle core power:

.. math::

   P_{500} = \frac{85{,}996 \times 29.73 + (230{,}400 - 85{,}996) \times 14.30}{230{,}400} = 20.06\ \mathrm{mW}

13.2 Recovery plan
------------------

The candidates are weighed in the following table against release 1.1's
breakdown. Only register clock gating is taken into release 1.2, because it
acts on the registers and the clock tree, which hold about 80% of the power, and
alone is expected to meet the 20% saving. The others stay as later steps if
it falls short.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Change
     - Expected saving
     - Cost
     - Decision
   * - Register clock gating inferred in synthesis: every enable shared by
       at least four register bits drives a latch clock gate
       (``sg13g2_slgcp_1``) in place of the bits' hold multiplexers
     - Registers' clock power while their bank holds, in every window, most
       in idle (host registers, front end) and in the decode (the fitter's
       coefficient and lane registers). The leaf buffers that drive the
       gated banks switch less, and the root tree has fewer sinks
     - One gate per 3 to 6 bits, fewer hold cells. Enable paths end at the
       gates' latches. One gate delay on each gated branch
     - Taken (section 13.3)
   * - SRAM enables held low in cycles without an access
     - Little. The macros draw 0.26 mW idle against 2.1 mW in a frame
       period, so their enables are already low where nothing is accessed
     - None
     - Not needed
   * - Read-data registers of the SRAM wrappers loaded only after a read
     - 320 registers clocked in every cycle (1.4 mW whole run), which
       synthesis cannot gate because they have no enable
     - RTL change in the wrappers and a read-valid flop per port
     - Later step
   * - Operand isolation of the lanes, the FPU and the feature multipliers
     - At most part of 1.0 mW (whole run) and 3.2 mW (decode) of other
       logic
     - An AND gate per operand bit on the critical paths
     - Not taken
   * - Tighter unit gate enables
     - The fitter and decoder already draw under 0.01 mW idle behind their
       gates. The front end's gate stays open while capture is enabled
     - RTL change in the wake logic
     - Covered by register gating of the front end
   * - Clock tree buffering
     - Follows from register gating. The tree builder gives each gated bank
       a leaf buffer of its own, so the tree grows (finding CG-5), but those
       leaves switch only while their gate is open
     - None
     - No separate change

13.3 Register clock gating
--------------------------

Synthesis turns each enable that at least four register bits share into a
latch clock gate and drops the bits' hold multiplexers. In release 1.2 it
puts in 857 gates for 3,832 of the 6,177 registers: 255 in the grid fitter,
248 in the blob extractor, 193 in the host registers, 100 in the front end,
37 in the sequence decoder, 16 in the SPI slave's core side, 6 at the core
level and 2 in the BIST controller. Every one gates ``clk``; the registers on
``spi_clk`` keep their multiplexers. A gate drives
three to six bits, as far as one gate cell can drive. The
five unit gates of section 5 stay as instantiated, and the inferred gates
lie behind them where their registers do. Registers without an enable, and
enables shared by fewer than four bits, keep their clock.

Each gate's test enable (``SCE``) is tied low by synthesis and taken to
``scan_en`` by the layout's scan step, so every gate is open while the
chains shift and follows its enable in a capture, where scan patterns test
the enable logic. The unit gates keep ``test_mode``. Every register stays on
its chain. In ``func`` and ``bist`` the gates work as the enables of the
RTL.

Synthesis puts a gate only where the enable is timed to the register's
clock and no timing exception covers it. Two constraints change for that
(sections 12.3 and 12.5). The maximum delay from ``rst_n``, which also
covered every path through the flops' clear pins, now ends at the reset
synchronizer's clear pins, and the test pins get an input delay in ``func``
and ``bist``.

The costs are judged as follows:

- Enable timing. The gate's latch closes on the rising edge at the gate,
  which lies above the buffers that drive its bank, so an enable loses that
  part of the insertion delay. The timer checks each gate's setup and hold
  from the Liberty's clock-gating arcs, at the slow and fast corners.
- Clock insertion and skew. A gated branch holds one more cell than an
  ungated one. The insertion check holds the latest register to 3.5 ns, and
  the clock tree report gives the skew, the number of gates and the number
  of tree buffers against release 1.1.
- Area. The gates replace hold cells, so the synthesized chip shrinks. A
  new square die is derived from the netlist at 53% (section 9.1) if the
  starting utilization leaves 53% +- 1.
- Scan shift power. Every gate is open in shift, so the gates' own clock
  pins add power, while the hold cells that random fill toggles go.

13.4 Verification
-----------------

The change is verified by the checks of the following table. None of them
is new, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it shows
   * - Equivalence of the stitched netlist and the RTL
     - The gates stand for the RTL's enables (clock gates taken as
       enables), with ``scan_en`` held at 0 and ``test_mode`` free
   * - Sign-off's RTL and netlist comparison, bench and gate-level runs
     - Every run of the locked chip bench passes on the synthesized and
       final netlists
   * - Scan shift simulation
     - Random bits pass through each of the four chains with every gate
       open by ``scan_en``
   * - Floorplan and scan check
     - Every register clock gate's test enable hangs on ``scan_en`` and
       every unit gate's on ``test_mode``
   * - Four-state simulation
     - No control output is unknown after reset, gates included
   * - Memory BIST over SPI on both final netlists
     - The BIST controller and collars work behind their gates
   * - Sign-off timing and the insertion check
     - Clock-gating checks of every gate, setup, hold, insertion and skew
   * - ``make power-windows`` on the new layout
     - Each window and the average at 500 frames/s against release 1.1

13.5 Results
------------

The power of release 1.2's layout in each window is given in the following
table against release 1.1 (runs power_breakdown_1_2 and power_breakdown_1_1,
sign-off's typical extraction). The same target, run in the clone of
release 1.2's release run (release_1_2) on its layout, printed the same
summary line for line.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group (mW), 1.2 against 1.1
     - Whole
     - Decode
     - Frame
     - Idle
     - Scan shift
   * - Clock network and gates
     - 6.96 (7.99)
     - 10.56 (12.04)
     - 7.28 (8.36)
     - 3.87 (4.54)
     - 3.22 (2.94)
   * - Registers
     - 5.59 (16.25)
     - 12.38 (27.61)
     - 6.08 (18.16)
     - 2.15 (9.49)
     - 13.52 (15.52)
   * - Other logic
     - 0.87 (1.03)
     - 2.95 (3.24)
     - 0.93 (1.10)
     - 0.01 (0.02)
     - 15.21 (16.89)
   * - SRAM macros
     - 1.88 (1.88)
     - 3.82 (3.82)
     - 2.11 (2.11)
     - 0.26 (0.26)
     - 5.87 (5.88)
   * - Pads
     - 3.59 (3.59)
     - 3.58 (3.58)
     - 3.60 (3.60)
     - 3.58 (3.58)
     - 6.96 (6.96)
   * - Total
     - 18.89 (30.74)
     - 33.29 (50.29)
     - 20.00 (33.32)
     - 9.87 (17.89)
     - 44.77 (48.19)

Every window draws less than in release 1.1. The registers' power falls to
a third in the whole run and the frame period, to less than half in the
decode, where the lanes load in most cycles, and to less than a quarter idle, where
the host registers and the front end now hold behind closed gates. In scan
shift every gate is open, so the clock group rises by 0.28 mW with the gates'
own clock pins, while the hold cells that random fill toggled are gone. The
SRAMs and pads are unchanged. The registers that keep their clock are those
without an enable, such as the SRAM wrappers' read-data registers, and those
in sets under four bits, such as the symbol reader's 2-bit symbols. At
500 frames/s the core averages

.. math::

   P_{500} = \frac{85{,}996 \times 16.40 + (230{,}400 - 85{,}996) \times 6.28}{230{,}400} = 10.06\ \mathrm{mW}

against 20.06 mW for release 1.1. The static drop of the decode window at
1.25 times its load is 4.97 mV on ``VDD`` and 3.50 mV on ``VSS``
(``make power-window-ir``).
