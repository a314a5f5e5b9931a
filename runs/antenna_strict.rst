===========================================================
Runs antenna_strict_1_1 and 1_2: strict antennas on the GDS
===========================================================

1. Check
========

The sign-off antenna check reads the routed design with the LEF abstracts,
and the pads' LEF gives their inputs no gate area, so it cannot judge a
wire into an output pad. The kit's KLayout antenna deck reads the GDS, but
it sets one diode flag per gate from the whole net, so a diode that only a
higher metal joins also clears the lower layers, which are etched before it
is joined.

``make antenna-report`` copies the kit's deck to a temporary folder at run
time and edits it in three places:

- The ratio of each layer is set to 0 only where the net, joined up to that
  layer, already holds more than 0.16 um2 of source or drain diffusion.
- The diode flag is held at 0, so every gate is judged by the rules without
  diode.
- The deck's own folder is named, so that it still finds the kit's rule
  values.

Each edit is searched for in the copy, and the target fails where one did
not take. KLayout runs the copy at 4 threads under ``nice`` on
``ANTENNA_GDS`` (by default ``build/flow/final.gds``), and
``make antenna-report-eco`` runs it on ``build/eco/final.gds``. The limits
that the edited deck applies are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Rules
     - Ratio to the connected gate area
     - Limit
   * - Ant.a
     - GatPoly on field oxide
     - 200
   * - Ant.c
     - Cont
     - 20
   * - Ant.b, Metal1 to TopMetal2
     - Cumulative metal, from Metal1 up to the layer
     - 200
   * - Ant.d, Via1 to TopVia2
     - Cumulative via, from Via1 up to the layer
     - 20
   * - Ant.g, Ant.h, Ant.i
     - Diode size and wells
     - as in the kit

Ant.e and Ant.f, the rules with diode, stay in the report but cannot
report an item, because the flag is 0. ``scripts/antenna_report.py``
judges the report. It fails where the report is missing, cannot be parsed,
names another top cell or lacks any of the 31 rule categories, and on every
item. The one exception is an Ant.b item whose ratio, which the report
gives with the item, lies above 200 and at most 220. Such an item may
stand, so it is listed and passes. Items of every other rule fail, with or
without a ratio. The target also fails where KLayout exits
with a status other than 0 or writes an error into its log.

2. Self-test
============

``make antenna-report-selftest`` writes three GDS files into
``build/antenna_test``. Each places the kit's ``sg13g2_inv_1``, read from
the kit's cell GDS, and joins its input pin through Via1, a 5 um Metal2 run
and Via2 to a 0.2 um Metal3 wire, with no diode on the net. The wire length
is set from the inverter's gate area (0.2418 um2) for a planned cumulative
Metal3 ratio. The three cases are given in the following table, and the
whole target took 16 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Case
     - Metal3 wire
     - Planned ratio
     - Reported ratio
     - Items
     - Verdict
   * - long
     - 1197.3 um
     - 1000
     - 1000.0
     - 10
     - FAIL, as expected
   * - short
     - 36.6 um
     - 40
     - none
     - 0
     - PASS, as expected
   * - margin
     - 242.2 um
     - 210
     - 210.0
     - 10
     - PASS, 10 standing

The long and margin cases report the inverter's two gate polygons under
Ant.b for each layer from Metal3 to TopMetal2. The long case ended as
follows, with the first and last of its ten items:

.. code-block:: text

   Antenna: Ant.b_Metal3 in antenna_test at (0.650,0.590;0.780,1.330) um, ratio 1000.0, limit 200, fails
   Antenna: Ant.b_TopMetal2 in antenna_test at (0.650,2.075;0.780,3.195) um, ratio 1000.0, limit 200, fails
   Antenna: 31 rule categories, 10 items, 0 standing (ratio 200 to 220), 10 failing
   ANTENNA REPORT FAIL: 10 items in build/antenna_test/long/antenna.lyrdb
   Antenna test: long gave fail as expected

The judge was also seen to fail on a truncated report, on a report without
its item list or its rule categories, on one with a rule category renamed
and on a wrong top cell. The target was seen to fail on a copy of the kit's
deck in which one edit could not take.

The first try of the self-test passed a relative report path. KLayout took
it from the GDS's folder, could not write the report, logged ``ERROR:
RuntimeError: Unable to open file`` and still exited with status 0. The
judge failed on the missing report. The target now gives KLayout absolute
paths and fails on any error in its log.

3. Runs
=======

Both runs read the GDS files of the release run of commit 89d7254, which
was made on a fresh clone of that commit. Each file was copied to a scratch
folder after it had stood unchanged for ten minutes and the ECO's sign-off
run had started, and the copy was compared byte for byte with the
original. The target ran in a clone of this branch at commit 047c3a4, and
both reports were judged again by the judge of commit c053277, with the
same verdicts. The runs were made by the following commands:

.. code-block:: text

   make antenna-report ANTENNA_GDS=<scratch>/dpd_chip.gds
   make antenna-report-eco ANTENNA_ECO_GDS=<scratch>/dpd_chip_eco.gds

The two runs overlapped by a quarter of an hour, beside the release run. The results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 12 22

   * - Run
     - GDS
     - Polygons
     - KLayout
     - Verdict
   * - antenna_strict_1_1
     - chip, SHA-256 7ea69af6...
     - 26,665,435
     - 2,660 s
     - PASS, 0 items
   * - antenna_strict_1_1_eco
     - LED ECO, SHA-256 1da50245...
     - 26,665,429
     - 2,644 s
     - PASS, 0 items

The cumulative ratios took about 40 minutes of each run. Both ended as
follows:

.. code-block:: text

   Antenna: KLayout status 0 after 2660 s on <scratch>/dpd_chip.gds
   Antenna: 31 rule categories, 0 items, 0 standing (ratio 200 to 220), 0 failing
   ANTENNA REPORT PASS: build/flow/checks/antenna/antenna.lyrdb
   Antenna: KLayout status 0 after 2644 s on <scratch>/dpd_chip_eco.gds
   Antenna: 31 rule categories, 0 items, 0 standing (ratio 200 to 220), 0 failing
   ANTENNA REPORT PASS: build/eco/checks/antenna/antenna.lyrdb

An earlier run of the same edited deck, written by hand on the same chip
GDS at 15 threads, took 43 minutes, ended with status 0 and wrote a report
equal to that of antenna_strict_1_1 but for its generator line.

3a. Release 1.2
===============

Runs antenna_strict_1_2 and antenna_strict_1_2_eco read the final GDS files
of the chip and of the LED ECO built in run signoff_1_2 (commit bb219ed),
linked into a scratch folder. Both ran one after the other at 4 threads in
the working copy of commit 3afa587, beside release 1.2's release run, by the
following commands:

.. code-block:: text

   make antenna-report ANTENNA_GDS=<scratch>/dpd_chip.gds ANTENNA_DIR=<scratch>/chip
   make antenna-report ANTENNA_GDS=<scratch>/dpd_chip_eco.gds ANTENNA_DIR=<scratch>/eco

The release run of commit 3afa587 (run release_1_2) rebuilt the layout on a
fresh clone while these ran. Its final DEF files have the same MD5 sums as
those of run signoff_1_2 (026e0fa6... for the chip, 3f8db2b1... for the
ECO), and a comparison of the GDS files record by record found them equal
but for the dates in the library and structure headers (718 of 9,393,535
records in the chip, 718 of 9,393,525 in the ECO). The reports therefore
hold for the released GDS too. The results are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 12 22

   * - Run
     - GDS
     - Polygons
     - KLayout
     - Verdict
   * - antenna_strict_1_2
     - chip, SHA-256 7d225d6c...
     - 26,019,905
     - 2,593 s
     - PASS, 0 items
   * - antenna_strict_1_2_eco
     - LED ECO, SHA-256 04481056...
     - 26,019,905
     - 2,659 s
     - PASS, 0 items

Both ended as follows:

.. code-block:: text

   Antenna: KLayout status 0 after 2593 s on <scratch>/dpd_chip.gds
   Antenna: 31 rule categories, 0 items, 0 standing (ratio 200 to 220), 0 failing
   ANTENNA REPORT PASS: <scratch>/chip/antenna.lyrdb
   Antenna: KLayout status 0 after 2659 s on <scratch>/dpd_chip_eco.gds
   Antenna: 31 rule categories, 0 items, 0 standing (ratio 200 to 220), 0 failing
   ANTENNA REPORT PASS: <scratch>/eco/antenna.lyrdb

The limits of section 4 hold for these runs as for release 1.1's.

4. Limits
=========

The check has the following limits:

- Any source or drain diffusion above 0.16 um2 on a net counts as a diode,
  as in the kit's deck, whatever its kind. The input net of
  ``sg13g2_IOPadOut16mA`` holds 3.66 um2 of gate and 4.5 um2 of diffusion
  inside the pad cell. A GDS that joined a 4 by 2000 um Metal3 strip to
  ``c2p`` of one pad, a ratio of about 2,190 without that diffusion, gave no
  item. A wire into an output pad's input therefore cannot fail this check.
  That probe was run by hand and is not kept as a test.
- The deck does not tell thick-oxide gates from core gates, and judges both
  by the same limits.
- Ant.a and Ant.c items carry no ratio, so the 220 allowance is applied to
  Ant.b alone. Every other item fails.
- The target runs neither in CI nor in ``make signoff``, and takes about 45
  minutes on each chip. Its verdict is the project's own and is not part of
  the sign-off.
- Neither release run, of 1.1 or of 1.2, had ended when its antenna runs
  were made, so its own verdicts were not read at the time.
