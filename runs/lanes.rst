================================
Run lanes_trial: choice of LANES
================================

1. Run
======

The first synthesis of the whole chip was made at ``LANES`` = 2, 4 and 6 from
the working tree as the grid fitter was committed (f62e593), with the functional
constraints and registers kept by name. ``LANES`` was set in a copy of
``dpd_core`` for each run. The netlist at 2 lanes was then taken through the
floorplan, power grid, scan stitching, global placement, repair and legal
placement.

2. Results
==========

The following table gives the synthesized cells by unit, without pads and
macros, from ``build/syn/units.rpt`` of each run.

======================  ========  ========  ========
Unit                    LANES=2   LANES=4   LANES=6
======================  ========  ========  ========
u_gfit                  26,928    35,651    44,193
u_blob                  7,200     7,262     7,315
u_regs                  3,860     3,829     3,860
u_fe                    2,153     2,149     2,159
u_seqd                  2,207     2,188     2,247
u_sym                   1,719     1,713     1,726
u_spi                   662       664       662
SRAM wrappers and BIST  1,851     1,894     1,870
Core level and clocks   771       749       751
Total                   47,351    56,099    64,783
======================  ========  ========  ========

Each lane adds about 4,360 cells (3,600 in ``mac_lane`` and the rest in the
sequencer's lane selects). The grid fitter's own level is 13,500 cells, against
3,000 estimated in the Chitinar-DPD Specification, section 2, and every
``LANES`` value is far above the 31,000 cells estimated for the chip. The
placement at 2 lanes held 52,660 cells after design repair::

    Placement: 52660 placed cells, 842725 um2
    Placement: register paths worst slack -0.520, total negative -1.494

3. Decision
===========

``LANES`` = 2 comes nearest 31,000, and it is the smallest value that the
specification allows, so it was set as the default of ``dpd_core`` and
``grid_fit``. At 4 lanes the placed design would pass the specification's limit
of 62,000 cells. The throughput at 2 lanes is measured by the testbench's
workload run (decode cycles times lanes at most 48,000). The worst path of this
run is treated in the record of run setup_repair.

4. Run lanes_1_1
================

After the grid fitter's area recovery (commit 47bd920) the chip was
synthesized and placed on release 1.1's outline at ``LANES`` = 2 and 4, in
copies whose only change was the default of ``LANES`` in ``dpd_core``, and
the testbench's workload ran at each value. The results are given in the
following table, from ``build/syn/units.rpt``, the placement log and
``FIGURE`` lines of ``+test=workload``.

======  ===========  =======  ======  ======  ============  ============
LANES   Synthesized  u_gfit   Placed  Core    Decode        Decode x
                                      fill    cycles        lanes
======  ===========  =======  ======  ======  ============  ============
2       39,224       18,817   43,378  53.4%   23,209        46,418
4       46,832       26,294   51,391  58.0%   14,763        59,052
======  ===========  =======  ======  ======  ============  ============

Each lane adds about 3,740 synthesized cells. Only 2 lanes meets the budget
of 48,000, and 2 lanes is also nearer the 31,000 cells of the estimate, so
``LANES`` stays 2. The frame takes 85,996 cycles at 2 lanes and 85,992 at 4,
about 1,340 frames/s, because the front end sets the frame period. The
4-lane copy was placed only; its clock tree, routing and sign-off were not
run, and it fails the floorplan check's utilization rule (58.03%).
