Frozen outline and its floorplan check
======================================

1. Change
---------

Up to commit 3c9ab2a the floorplan sized the core from the scanned netlist at
52.2% on every run. After the RTL freeze the outline is an input: since commit
dc0101a ``flow/floorplan.tcl`` sets the die to 2,295 um square and the core to
3,298 sites by 419 rows (1,583.04 x 1,583.82 um) with its lower left corner at
355.20 um and 355.32 um, the figures that the clean rebuild of commit 55d8043
derived. The floorplan check gained two items, ``outline_die`` and
``outline_core``, which compare the layout's die and core with the frozen
figures written out in the check itself, so that a changed floorplan script
shows as a failure. The utilization item already held the placed design to
53% +- 1 point.

2. Results
----------

The floorplan stage of the changed script wrote a DEF byte for byte equal to
the one of the earlier script (both 1d4678561dae16e5d79432955f87a7d9). The
check was run on the placed design of the working build and on a copy whose
die was one site (0.48 um) wider, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Input
     - Verdict
     - Outline items
   * - ``build/flow/4_place.def``
     - pass
     - die and core equal to the frozen outline, utilization 53.42%
   * - The same DEF, die 2,295.48 um wide
     - fail (exit 1)
     - ``outline_die`` failed, ``outline_core`` passed

The failing run printed the following lines.

.. code-block:: text

   FAIL outline_die: die (0.000 0.000) to (2295.480 2295.000) um, frozen (0.000 0.000) to (2295.000 2295.000) um
   PASS outline_core: core (355.200 355.320) to (1938.240 1939.140) um, frozen (355.200 355.320) to (1938.240 1939.140) um
   FLOORPLAN CHECK FAIL: 1 failed

The widened DEF was made with ``sed`` from the placed DEF and is not kept.
No core with a changed row or site count was tried.
