======================================================================
Run extraction_correlation: routed timing of the flow against sign-off
======================================================================

1. Cause
========

The flow's extraction of the release 1.0 layout gave the clock trunk of
``clk`` 30 to 87% less resistance than the insertion check's extraction of
the same DEF, and the data nets about 84% less (median). Both read the same
rules, and the insertion check's wires are equal to those of the sign-off
run, net by net. The difference is in the vias. The flow's estimates set
2 ohm on Via1 to Via4 (0.4 and 0.22 ohm on the top vias), a tenth of the
kit's cut resistance, and these values are kept in the database, where the
router's extractor read them. The driver pin of ``clknet_0_u_core__1540_``
shows it, first in the flow's file and then in the insertion check's::

    1 *106134:X *51044:1 5.98692
    1 *142666:X *72:6 40

Two further differences hid behind the first. The flow timed both corners
on nominal capacitance, where sign-off scales it by 1.12 at the slow corner
and by 0.88 at the fast one. The flow also read the kit's cell Liberty under
``libs.ref``, while sign-off reads the copy of the kit's OpenROAD platform,
whose delay tables differ. On sign-off's own parasitics the kit's copy read
the slow corner's setup slack 0.12 ns lower (0.899 against 1.015 ns, in
OpenROAD), and the platform's copy gave sign-off's figures exactly. The low
via resistance and the slower tables had cancelled in part, so the release's
figures lay within 78 ps of sign-off.

2. Fix
======

Every extraction of the ECO and finishing stages (``extract_scenes`` in
``flow/scenes.tcl``) now restores the cut resistance of the kit's technology
LEF, writes the nominal wires without the port nets, and times each slow
scene on a copy with capacitance times 1.12 and each fast scene on one times
0.88. Setup and scenes read the platform's cell Liberty. The router's own
extractor option moved to ``tools/tools.mk``, so that the flow keeps to
OpenROAD commands (commits fbfea51 and 2257f22).

A port net holds no routed wire, only its pad's pin shape, which the
router's extractor prices at about 21 fF and sign-off's leaves out. With it
the scan output path to ``pix_clk`` read 41 ps below sign-off, 27 ps of it
at the ``clk`` input (load in pF for the flow, in fF for sign-off)::

    flow      0.2672    0.4340    0.3239    0.3239 ^ clk (in)
    sign-off  244.0250  0.3980    0.2974    0.2974 ^ clk (in)

3. Results
==========

The finishing stage was run again at commit 2257f22 on the release's ECO
database, so the layout is that of release 1.0 (final DEF MD5
1f3057d15cc4c839cec3dcaeb5301b89). The trunk nets' wires are given in the
following table, resistance in ohms and nominal capacitance in fF. The
insertion check's values equal sign-off's, and both files carry 1.12 times
the capacitance shown. The flow's nominal capacitance did not change.

==========================  ========  ========  ========  ========  ======  =======
Net                         Length    R flow    R flow    R check   C flow  C check
                            (um)      before    after
==========================  ========  ========  ========  ========  ======  =======
``_009_``                   42.9      30.8      138.8     139.1     3.6     3.3
``clknet_0__009_``          1,485.7   685.4     973.4     974.8     186.4   188.8
``clknet_leaf_0__009_``     1,676.1   822.2     1,596.2   1,601.4   203.0   202.5
``clknet_5_1_0__009_``      2,020.4   936.5     1,368.5   1,370.5   233.0   234.0
``clknet_0_u_core__1538_``  2,169.6   1,039.7   1,813.7   1,817.5   248.0   250.4
``clknet_7_20_0__009_``     821.2     432.6     1,080.6   1,083.8   83.1    81.0
``clknet_8_2__f__009_``     100.0     75.8      363.8     364.5     13.8    12.7
==========================  ========  ========  ========  ========  ======  =======

Over all nets the flow's wires compare with the insertion check's as in the
following table (ratio of flow to check, nominal capacitance).

=============================  ================  ================  ================
Nets                           R before          R after           C, both
                               (min/median/max)  (min/median/max)  (min/median/max)
=============================  ================  ================  ================
219 trunk nets of ``clk``      0.13/0.22/0.70    0.99/1.00/1.08    0.97/1.06/1.21
2,000 data nets, random        0.11/0.16/0.67    0.98/1.00/1.05    0.95/1.08/1.93
200 data nets of largest C     0.35/0.54/0.81    0.99/1.00/1.05    0.94/0.98/1.02
=============================  ================  ================  ================

The worst slacks in ns of each source on the same layout follow. The flow's
figures are its finishing stage's, and sign-off's are those of the release
run. The middle rows time the release layout in the router on sign-off's
SPEF files, which separates the extraction from the Liberty.

======================================  ========  ========  ========  ========
Source                                  Setup     Hold      Setup     Hold
                                        slow      slow      fast      fast
======================================  ========  ========  ========  ========
Sign-off, release 1.0                   +1.015    +0.349    +3.256    +0.084
Flow before (release 1.0)               +0.946    +0.327    +3.178    +0.114
Sign-off's SPEF, kit's Liberty          +0.898    +0.315    +3.217    +0.052
Sign-off's SPEF, platform's Liberty     +1.002    +0.350    +3.256    +0.082
Flow's fixed wires, kit's Liberty       +0.775    +0.332    +3.213    +0.050
Flow after                              +1.007    +0.368    +3.252    +0.080
======================================  ========  ========  ========  ========

The flow now reads at most 19 ps from sign-off (slow hold), against 78 ps
before. The scan mode's worst setup, the path to ``pix_clk``, reads
+15.764 ns at the slow corner against sign-off's +15.774 ns (+15.936 ns
before). The remaining difference in capacitance is the router's extractor's
own. Against sign-off's extraction it puts about 0.07 fF more on each
resistor of a net and about 2.6% less on long wires, so short nets read up
to 1.9 times the capacitance and the whole chip 3.4% more (445 against
430 pF).

With the fix the ECO stage, run again from the release's routed database,
found fast hold at -0.043 ns before repair (+0.030 ns before the fix) and
inserted 538 hold buffers in place of 131, which left 55,515 instances
other than fill and decap in the DEF against 55,107. The router reported no violation,
``check_wiring`` no fault and the antenna check none. ``signoff run
signoff/dpd_chip.toml --only slack`` on that DEF (run so_slack) passed 63 of
63 items, as given in the following table.

=========================  ========  ========  ========  ========
Source                     Setup     Hold      Setup     Hold
                           slow      slow      fast      fast
=========================  ========  ========  ========  ========
Sign-off, slack only       +1.015    +0.352    +3.256    +0.112
Flow (finishing stage)     +1.006    +0.354    +3.252    +0.116
=========================  ========  ========  ========  ========

3a. Release 1.1 layout
======================

On release 1.1's layout (commit 8c5b792, sign-off run signoff_1_1) the
flow's finishing stage and the sign-off command read the worst slacks of
the following table, in ns.

=====================  ==========  ==========  ==========
Figure                 Flow        Sign-off    Difference
=====================  ==========  ==========  ==========
Setup, slow            +0.985      +1.069      -0.084
Hold, fast             +0.131      +0.133      -0.002
=====================  ==========  ==========  ==========

The worst setup path is the same in both, from ``u_feature.slot_y[1]`` to
``u_lane[1].u_mac.candidate_distance[8]``. Timed in OpenROAD on each file,
its data arrives at 9.121 ns on the flow's wires and at 9.025 ns on
sign-off's, with the capture clock 13 ps apart. The path runs through a
chain of about 34 cells of the lane's distance logic on short nets, on which
the router's extractor gives more capacitance than sign-off's (up to 1.9
times on short data nets, section 3), so the 30 ps target is met at the fast
corner's hold and missed by 54 ps at the slow corner's setup, on the safe
side. The flow's extraction was not changed again. Over the 1,267 clock nets
of the layout the flow's wire resistance lies within 0.978 to 1.014 times
the insertion check's (median 0.996).

4. Not checked
==============

Only the ECO and finishing stages were run, and only the slack check of
sign-off on the new ECO layout. Every layout stage reads ``flow/setup.tcl``,
so the next build places and routes with the platform's Liberty from the
floorplan on, which was not run here. The typical corner is not timed by the
flow. Synthesis, the own checks that load ``scripts/routed_design.tcl`` and
``flow/views.tcl`` still read the kit's cell Liberty. ``flow/views.tcl`` and
the LED ECO's script still extract with the router's own option, and the
ECO's script gets the estimates' via values from ``flow/setup.tcl``. The
views read the kit's cut resistance from the final database now, so the
committed timing models must be written again with the next layout. The
insertion check, the clock report and CI were not run on the new layout.
