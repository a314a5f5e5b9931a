============================================
Runs first_commit and core_sizing: core size
============================================

1. Cause
========

Run first_commit (d8aeb01) sized the core at 53% of the synthesized and
scanned cells and SRAMs. Repair and the scan enable's buffer tree added
36,500 um2 of cells by legal placement, so the placed design stood at 54.36%,
and the project's floorplan check measured 54.34% against 53% within one point.

2. Fix
======

The core is now sized at 52.2%. With the cell area 2.8% larger after repair,
as measured here, both the floorplan and the placed design lie within a point
of 53%.

3. Results
==========

The following table compares the two runs, both at ``LANES`` = 2 and made by
``make synth ci-flow place picture`` in a fresh clone at 4 threads.

=============================  ==============  ==============
Figure                         first_commit    core_sizing
=============================  ==============  ==============
Floorplan utilization (%)      53.1            52.2
Placed utilization (%)         54.36           53.50
Core (um)                      1,570.6         1,584.0
Die (um)                       2,281           2,295
Placed cells                   50,187          50,407
Register-path WNS (ns)         +1.100          +1.245
Global route                   clean           clean
Equivalence check              EQUIVALENT      EQUIVALENT
=============================  ==============  ==============

The run took 49 s from synthesis to the picture. Hold, routing and DRC were not
run in these stages.
