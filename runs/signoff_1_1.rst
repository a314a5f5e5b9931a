=================================================
Run signoff_1_1: sign-off of release 1.1's layout
=================================================

1. Run
======

``make signoff`` ran in the working copy of commit 8c5b792, with the layout
that the flow had built from that commit (checked up to date by ``make -q``
before the run), and with the sign-off record on (``--record``). It ran the
whole sign-off of ``dpd_chip`` and beside it the project's checks of the
routed chip, the floorplan and the pinout checks, then built the LED ECO on
the new layout, ran its whole sign-off, its layer and view checks, and
memory BIST over SPI on both final netlists, with and without a planted
fault. It took 97 minutes at three jobs.

2. Verdicts
===========

Both sign-off runs passed::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

The ECO's frozen table passed 11 of 11 items with 0 changes, and its stage
reported ``ECO: 124380 cells, none added, moved or resized`` with the
inverter ``spare_8_0_inv0`` 162.6 um from the pad pin. Each run wrote its 20
figures into ``runs/signoff.csv``.

The project's checks passed, but one: clock insertion (2.117 ns at the
latest pin), spares (125.6 um), the four-state run of the netlist, scan
shift through the four chains of 1,544 to 1,545 flops, the IR scans, the
view checks of both chips, the floorplan check of the placement (53.42%)
and of the routed chip, the pinout check, the ECO's layer check, and BIST on
both netlists (0x00000003, and 0x00001001 with the planted fault, as in
release 1.0). The four-state run of the RTL failed::

    ERROR: rtl/mac_lane.sv:252: [ProcAssertFail] concurrent assertion failed
           Time: 177940  Scope: four_state_tb.u_chip.dut.u_core.u_gfit.u_lane[0].u_mac
    FAIL verify-four-state-rtl: see build/verify/four_state/rtl.log

The lane's assertion on its distance bound read the feature slots in every
cycle, and those slots no longer reset, so in four states it saw unknowns
in cycles without a streamed dot. Commit 86ebddc holds the assertion to the
cycles of a streamed dot. The synthesized netlist of that commit is equal
to the one signed off here, byte for byte, and the four-state run of the
RTL passes on it. ``make signoff`` therefore ended with status 2.

3. Figures
==========

The following table gives the figures of run signoff_1_1 against release
1.0 (run release_1_0).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - signoff_1_1
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.015 / +3.270 / +3.256
     - +1.069 / +3.182 / +3.902
   * - Hold slack, slow / typical / fast (ns)
     - +0.349 / +0.190 / +0.084
     - +0.328 / +0.218 / +0.133
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.774 / +18.759 / +20.298
     - +17.563 / +20.084 / +21.498
   * - Synthesized cells (sign-off count)
     - 45,829
     - 39,256
   * - Routed cells
     - 54,844
     - 48,385
   * - Die (um2)
     - 5,267,025
     - 5,008,644
   * - Core (um2)
     - 2,507,250
     - 2,329,530
   * - Wire length (um)
     - 2,883,400
     - 2,366,570
   * - IR drop, functional, VDD / VSS
     - 0.278 / 0.221%
     - 0.284 / 0.219%
   * - IR drop, scan shift x 1.25, VDD / VSS
     - 7.59 / 5.36 mV
     - 7.69 / 6.10 mV
   * - Clock insertion, latest pin
     - 2.384 ns
     - 2.117 ns
   * - Spare distance
     - 131.1 um
     - 125.6 um
   * - Power, workload, typical corner
     - 30.88 mW
     - 30.47 mW
   * - Decode cycles x lanes
     - 45,676
     - 46,418
   * - Frame rate
     - 1,340 frames/s
     - 1,340 frames/s
   * - DRC rules run
     - 863 (run signoff_one_piece)
     - 863
   * - Coverage, lines / branches
     - 97.8 / 97.2%
     - 98.4 / 98.0%
   * - Mutants, all / control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

Some worst paths moved. The slow corner's setup now ends in the lane's
neighbour search (``u_feature.slot_y[1]`` to
``u_lane[1].u_mac.candidate_distance[8]``), and the typical and fast
corners' in the reset input (``rst_n`` to ``u_clkrst.u_rst_mux``). Hold at
the fast corner ends at ``u_blob.s1_col[2]``.

4. Not covered
==============

This was an ordinary run, not the release run on a fresh clone with the
release bars, which release 1.1 still needs. The port-slack, duty-cycle and
clock-tree reports were not run on this layout except the clock-tree
figures of run extraction_correlation, section 3a, and the crosstalk report
(run crosstalk_1_1).
