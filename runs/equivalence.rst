=========================================
Equivalence check of the stitched netlist
=========================================

1. Cause
========

The first check of the stitched netlist at 2 lanes ended after its 1,200 s
budget with no answer (exit 2)::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1050 s; no-proof no relation between the registers
    was found

Two faults were found. The reference had been written from a later state of
the working tree than the netlist, because the grid fitter changed between the
two steps, so the designs truly differed. The job also named no reset, and
the reference reads some arrays past their end, which it writes as x.

2. Fix
======

``make`` writes the reference and the netlist from one checkout. The job holds
``rst_n`` low for two cycles and takes an x of the reference as any value
(``golden_x: dont_care``). The synthesis stages that guide the search read the
pads as logic. The budget is 600 s.

3. Results
==========

The following table gives the runs of the check.

==================================  ==============  ===============
Netlist                             Verdict         Time
==================================  ==============  ===============
Stitched, 4523ecf                   EQUIVALENT      about 10 s
Same, one NAND2 made a NOR2         INCONCLUSIVE    1,200 s (exit 2)
Another NAND2 made a NOR2 (note)    INCONCLUSIVE    600 s (exit 2)
==================================  ==============  ===============

The changed netlists fail the check, as they must, but only when the budget
runs out, with the changed gate named as the suspect. The second was run with
the settling ticks counted on both clocks (``settle_on: two_clocks``, one reset
cycle), which brought no counterexample either, so the job keeps two reset
cycles. The check does not look for glitches on clocks and resets
(``control_rule: off``, two clocks), and it compares with ``scan_en`` held at 0
and the scan outputs removed, so the scan path itself is left to the scan
shift simulation.
