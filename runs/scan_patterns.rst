Scan patterns
=============

1. Protocol and review
----------------------

The scan test protocol was written into the specification (section 7.1) and
the integration notes (section 7) before the generator, and reviewed with the
plan of the generator. The review found three serious faults and four minor
ones (Chitinar-DPD Design Review Findings, section 5). The serious ones were
fixed in the protocol (ST-1, a tester cycle that ends with its own clock edge,
and ST-2, the exit through a reset) and in the layout (ST-3, the SRAM
observation stage below).

2. First set, release 1.2 (run atpg_1_2)
----------------------------------------

The generator (commit 18b91ad) ran on release 1.2's routed netlist at eight
threads. The fault classes and coverage of its report are given in the
following table. They rest on the generator's fault simulation, which an
error of the pattern file's unload data (below) did not touch.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Uncollapsed
     - Collapsed
   * - Faults
     - 303,480
     - 218,654
   * - DT, DI
     - 206,576, 71,886
     - 140,828, 60,087
   * - UT, UU, redundancy candidates
     - 5,062, 6,413, 729
     - 4,846, 6,413, 671
   * - UB (behind an SRAM), UC (held pin), AB
     - 12,579, 226, 9
     - 5,692, 108, 9
   * - Test coverage, candidates proved
     - 95.60%
     - 97.19%

UB held coverage under the 98% target. By unit it lay in the SRAM wrappers:
``u_acc_ram`` 4,736, ``u_dots_ram0`` 2,045, ``u_dots_ram1`` 2,006,
``u_raw_ram`` 1,418, ``u_bkg_ram`` 1,402, ``u_xtab_ram`` 522 and
``u_ytab_ram`` 448. Of these, 11,461 faults lay in logic and hold cells that
feed nothing but SRAM inputs, and 960 on the read-data registers, which
captured the SRAMs' unknown read data.

3. Observation in the RTL, tried and dropped
--------------------------------------------

The first DFT change put a test-mode mux in front of the SRAM wrappers'
read-data registers in the RTL, with the write data, address and controls
folded in by XOR. On all seven wrappers synthesis gave 33,148 cells, over
the 33,000 that a DFT change may reach, because the extra loads on the write
data added 392 buffers. On the three wrappers whose input logic is not seen
elsewhere (``u_acc_ram``, ``u_dots_ram0`` and ``u_dots_ram1``) it gave
32,711 cells, and a trial layout routed clean, but the sign-off's mutant
check caught 24 of 30 mutants against the 26 required. Two of the new
mutants sat in the test-mode logic, which no functional test can reach
(``rtl/test_mux.sv`` and the macro enable of ``u_dots_ram0``), and the
locked bench cannot be changed for them. The hold cells that the clock tree
stage puts in front of the SRAM pins would also have stayed unobserved,
because the RTL's taps lie ahead of them. The change was dropped.

4. Observation by the layout (run layout_1_3)
---------------------------------------------

The layout's SRAM observation stage (commit 1fa1203, Chitinar-DPD
Specification, section 10.4) inserts the muxes and XOR gates after the clock
tree, with the taps on the SRAM pins behind the hold cells, and leaves the RTL
and its mutants unchanged. It added 232 XOR gates and 320 muxes. After the
ECO stage the worst setup slack at the slow corner read +0.985 ns and hold at
the fast corner +0.109 ns in the flow's own timing. The first run named each
new net after its gate, which sign-off's netlist reader refused, and the
nets were renamed (commit 1a23042).

5. Sets of the new layout (run patterns_1_3)
--------------------------------------------

The generator with the corrected unload data (commit 2282955) ran on the
final netlists of the chip and the ECO at four threads, with both fills, and
every redundancy candidate went to the SAT prover, whose LRAT proof
``lrat-check`` verified. The following table gives the results.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Chip, adjacent
     - Chip, random
     - ECO, adjacent
     - ECO, random
   * - Faults, uncollapsed / collapsed
     - 309,692 / 222,882
     - 309,692 / 222,882
     - 309,692 / 222,880
     - 309,692 / 222,880
   * - UR proved, of candidates (collapsed)
     - 677 of 677
     - 677 of 677
     - 677 of 677
     - 677 of 677
   * - UB, UC, AB (uncollapsed)
     - 2,338, 1,323, 8
     - 2,338, 1,323, 8
     - 2,338, 1,323, 9
     - 2,338, 1,323, 9
   * - Test coverage, uncollapsed / collapsed
     - 98.77% / 98.84%
     - 98.77% / 98.84%
     - 98.77% / 98.84%
     - 98.77% / 98.84%
   * - Fault coverage, uncollapsed / collapsed
     - 94.85% / 93.53%
     - 94.85% / 93.53%
     - 94.85% / 93.53%
     - 94.85% / 93.53%
   * - Patterns
     - 1,804
     - 1,777
     - 1,794
     - 1,767
   * - Generator run time
     - 388 s
     - 365 s
     - 383 s
     - 370 s

The adjacent fill costs no coverage and 1.5% more patterns, so it is
delivered. A run of the ECO's adjacent set by ``make`` in another folder gave
the same fault list and the same STIL data, with only the header's file
names differing. The remaining UB faults are 618 on tie cells of unused SRAM
inputs, about 1,080 on hold cells that the routing stage added in front of
SRAM inputs after the observation taps, and 320 on the read-data inputs of
the observation muxes. UC holds the enable logic of the five unit clock gates
and the sides of the test-mode muxes that test mode never selects.

The first pattern files of the generator (commit 18b91ad) failed the STIL
bench in 6.8 million of 13.8 million strobes on release 1.2's netlist, in
two and four states, because the file wrote each flop's expected unload
value against another flop: next-state nets were kept in cell order while
flops are numbered in chain order. Commit 2282955 fixed the order and added a
three-valued evaluator of every expected bit to the generator's unit tests,
which reports ten misses on the engine before the fix.

6. STIL bench (run stil_bench_1_3)
----------------------------------

The STIL files of the adjacent sets were read back into vectors and applied
to the final netlists in the four-state simulator, with every unmasked strobe
compared. The following table gives the results.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Result
     - STIL PASS
     - STIL PASS
   * - Strobes compared
     - 11,163,140
     - 11,101,260
   * - Tester cycles, test time at 25 MHz
     - 2,790,549, 111.6 ms
     - 2,775,089, 111.0 ms
   * - Simulation time
     - 8.8 min
     - 9.1 min
   * - SHA-256 of the STIL file
     - 9740bf21...2ba61f
     - 95e9cd65...9b7203

Every pattern of both sets passed, with the exit sequence's strobe of the
outputs at their reset values (commit 21c1359). The same sets without that
strobe had passed before, with 10 strobes fewer.

The checksums are those of files written by the same commands run by hand
in a folder of their own, whose header line names the pattern file by a
shorter path than ``make patterns`` writes. Every other line is the same, as
a make run of the ECO's set showed, so a file built by make has another
checksum, which the make rule writes beside it.

The bench was seen to fail: the chip's file with the fifth unload strobe of
``scan_out[2]`` in the chain test flipped stopped with ``STIL FAIL 1
mismatches in 1 failing patterns of 2`` (cell 1538 of chain 2). The front end
refused the chip's netlist with one link of chain 2 skipped
(``ERROR chain 2: 1542 flops traced, the report lists 1544``).

7. Planted-fault cross-check (run cross_check_1_3)
--------------------------------------------------

A sample by seed 1 of the chip's adjacent set was planted one fault at a
time in copies of the final netlist, and the four-state STIL bench ran on
each copy until its first mismatch, six at a time (about 55 minutes). The
netlist without a fault passed first. The set holds only eight aborted faults
and no undetected one, so all eight were taken. The following table gives the
results.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Class
     - Faults
     - Bench
   * - DT
     - 70
     - every one failed, at the pattern that the generator names
   * - DI
     - 30
     - every one failed, at the chain test
   * - AB
     - 8
     - every one passed
   * - UT, UB
     - 8, 2
     - every one passed
   * - UU
     - 10
     - five passed; five, stuck outputs of spare cells that the netlist
       leaves unconnected, could not be planted

The script's verdict was ``CROSS-CHECK FAIL: 5 defects and 0 unchecked of
128 faults``, because the fault planter refused an output pin with no
connection. Such a fault changes no net, so its copy is the netlist itself,
which passed, and the planter now writes that copy (commit e613af5). The
run used the files of commit 9f28cdb and the STIL file without the exit's
reset strobe. The cross-check was not run again, and the ECO's set has no
cross-check. The sample held no UR and no UC fault.


8. Test power (run test_power_1_3)
----------------------------------

The activity figures of each set come from ``dft/test_power.py`` on its
pattern file. Weighted transitions follow "Power-Aware Testing for Low-Power
VLSI Circuits", section "Power Analysis for Power-Aware Test": each
transition in a chain's shift stream counts the number of shift cycles that
remain. The following table gives them for the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, chip
     - Adjacent, mean
     - Adjacent, peak
     - Random, mean
     - Random, peak
   * - Load weighted transitions
     - 36,425
     - 2,382,392
     - 2,366,184
     - 2,497,761
   * - Unload weighted transitions
     - 551,433
     - 2,381,620
     - 2,223,558
     - 2,403,228
   * - Flop toggles of a shift window
     - 590,763
     - 2,387,797
     - 4,592,579
     - 4,856,049
   * - Flop toggles of a capture
     - 786
     - 5,857
     - 1,367
     - 5,857

The adjacent set's worst shift window is the chain test's 0011 unload beside
the reset capture's load of ones, at 1,545.5 flop toggles a cycle and 3,088
in its busiest cycle. The scan IR case assumes half of the 6,419 registers
toggling in every cycle, 3,209.5, so no delivered pattern loads the grid
more than that case. The random set's worst window averages 3,143.1 toggles
a cycle and its busiest cycle 3,234, above the case, but that set is not
delivered.

Each worst window was then recorded by the four-state STIL bench on the final
netlist, on an excerpt of its set (the chain test, the reset capture and the
worst patterns), because the simulator records at about 17 cycles a second
from time 0. The excerpt's first 3,093 cycles equal the delivered file's,
and the bench passed every strobe up to each window's end. The timer gave
the power of each window by group at the typical corner, and the IR script
the static drop at 1.25 times it, as the following table gives (mW and mV).
The core power leaves out the pads, whose drive current the I/O supply
carries.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 8 9 9

   * - Window
     - Registers
     - Logic
     - Clock
     - SRAMs
     - Pads
     - Core
     - VDD
     - VSS
   * - Scan IR case of the new layout, chip
     - 13.62
     - 15.56
     - 3.23
     - 5.87
     - 6.96
     - 38.27
     - 10.72
     - 4.69
   * - Chip, adjacent, shift (load 1, unload 0)
     - 10.13
     - 2.23
     - 4.78
     - 8.91
     - 4.23
     - 26.05
     - 3.53
     - 2.78
   * - Chip, adjacent, capture (pattern 63)
     - 14.53
     - 4.23
     - 4.94
     - 6.51
     - 1.55
     - 30.21
     - 4.06
     - 3.25
   * - Chip, reset capture (pattern 1)
     - 9.12
     - 6.04
     - 0.95
     - 1.41
     - 17.01
     - 17.51
     - 2.42
     - 1.95
   * - Chip, random, shift (load 1401, unload 1400)
     - 13.34
     - 3.61
     - 4.86
     - 5.86
     - 8.56
     - 27.68
     - 3.79
     - 2.99
   * - Chip, random, capture (pattern 44)
     - 14.35
     - 4.14
     - 4.70
     - 2.14
     - 10.84
     - 25.32
     - 3.65
     - 2.77
   * - ECO, adjacent, shift (load 1, unload 0)
     - 10.14
     - 2.25
     - 4.84
     - 8.91
     - 4.23
     - 26.14
     - 3.53
     - 2.78
   * - ECO, adjacent, capture (pattern 241)
     - 14.18
     - 4.36
     - 4.83
     - 8.20
     - 12.37
     - 31.58
     - 4.34
     - 3.41

Every window stays within the 24 mV limit on both rails. On the new layout
the scan IR case reads 10.72 mV on ``VDD`` and 4.69 mV on ``VSS``, against
9.29 mV and 4.77 mV on release 1.2's layout, for a scan shift power of
45.23 mW against 44.77 mW. Its logic power is far above the windows',
because the case propagates half an activity through every gate, while the
zero-delay record counts no glitch. Every IR figure is static, on a window's
average power.

The windows were recorded and timed by hand with the commands that the make
rules of ``patterns-power`` hold. Those rules have not run under make yet.
The simulator's record holds the nets alone, so ``dft/saif_cells.py`` copies
each net's record onto the pins on it (155,464 pins annotated), and it was
seen to fail on a record without the reset's change and on a record with one
net deleted. The ECO's windows read its routed SPEF, for want of a sign-off
typical SPEF of the ECO.

9. Sign-off of the new layout (run signoff_1_3)
-----------------------------------------------

A whole sign-off run of ``dpd_chip`` on the layout with the SRAM observation
stage (commit 1a23042, views of commit db5ab75) ran at three jobs beside the
pattern runs, with ``--record``. Every check whose result was read passed, as
the following table gives, and ``equiv`` and ``rtl`` compared the netlist
with the observation muxes' selects held low (``compared only with scan_en =
0, observe_*/S = 0``). The run went on to its end and wrote its figures into
``runs/signoff.csv``: setup +1.105 ns, hold +0.110 ns, workload power
18.85 mW (18.80 mW on release 1.2), cell area 786,116 um2 and wire length
2.337 m (2.288 m). Its verdict line and report were lost before they were
read, because a second whole run, started in the same folder by mistake as
the first ended, emptied the report folder and the log, and was stopped at
once. So the verdict of the mutant, levels, goals, faults and record checks
of this run is not known, and the layout is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Checks read as passed
     - Figures
   * - rebuilt, lock, design, size, structure, placement, equiv, antenna,
       crossings, routing, grid, coverage, lvs, power, rtl, parasitics,
       electrical, slack, corners, bench, drc, ir, macros, exceptions,
       clocks, constrained, sdc, gatesim
     - setup +1.105 ns (slow corner, func), +14.800 ns (shift); hold
       +0.110 ns (fast), +0.328 ns (slow); slack check 63 of 63 items; LVS
       26 of 26 items; DRC 3 of 3 items; gate-level bench 20 of 20 items
   * - Not read
     - mutants, levels, goals, faults, record, and the verdict

The project's checks of the routed chip all passed on the same layout:
clock insertion 2.496 ns at the latest pin (limit 3.5 ns), spare distance
121.6 um, the four-state runs of the RTL and the netlist, the scan shift of
every chain, memory BIST over SPI on the netlist, the IR drop of both loads
(functional 0.20%, scan 10.72 mV on ``VDD``), the view check, the floorplan
checks of the placement and of the routed chip, and the pinout check. The
LED ECO's whole sign-off, its layer check and BIST on its netlist were not
run on the new layout.
