Rehearsal of the release run
============================

1. Run
------

``make signoff SIGNOFF_RELEASE=--release`` ran on a fresh clone of commit
f4e38b4 with an empty build folder. It built the chip, its views and the
LED ECO from the committed files, ran the whole sign-off of ``dpd_chip`` and
of ``dpd_chip_eco`` with the release bars, the project's checks of the routed
chip, the pinout, layer and view checks and memory BIST over SPI on both
final netlists with and without the planted fault. It took 127 minutes and
ended with status 0. The commit is not the release: the floorplan check of
the placement joined ``make signoff`` afterwards (commit 57af3fd), and the
release is to run on the landed main.

A first attempt at commit 08a2206 stopped both whole runs at once, because
the sign-off command does not write the record in a release run.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every project check of that attempt had passed. Since commit f4e38b4 a
release run of ``make signoff`` leaves ``--record`` out, and its figures are
compared with those that run signoff_one_piece recorded.

2. Verdicts
-----------

Both whole runs ended with SIGNOFF PASS under the release bars, and every
project check passed. Some lines of the runs follow.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 4452 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       11 of 11 items passed, 526 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpd_chip_eco: 32 passed; not applicable: levels, faults

   PINOUT CHECK PASS: doc/pinout.rst matches the layout
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS
   VIEWS CHECK PASS
   BIST PASS: register 0x00000003, all seven SRAMs passed
   BIST PASS: register 0x00001001, u_dots_ram1 alone failed, as planted

The rebuilt check proved the committed LEF and Liberty views of each chip
equal to the ones just built, and the record check found every main figure
within 2% of ``runs/signoff.csv``. The pending list is empty, so nothing was
open.

3. Differences from an ordinary run
-----------------------------------

Under the release bars the DRC check ran 591 KLayout rules and density
instead of 863, with the note "the kit's extra rules were not run: this is
a release of over 10,000 cells". The same layout passed all 863 rules in run
signoff_one_piece. The figures of the runs equal those of that run.
