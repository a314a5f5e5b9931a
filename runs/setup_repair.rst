============================================
Run setup_repair: timing repair at placement
============================================

1. Cause
========

The placement of run lanes_trial missed setup on register paths by 0.52 ns at
the slow corner with ideal clocks. The worst path ran from the grid fitter's
step counter through the lane operand select into a lane's operand register.
Its cells were small for their loads: an ``sg13g2_a22oi_1`` drove 53 fF with a
0.72 ns slew and the ``sg13g2_nand4_1`` behind it took 0.94 ns::

    0.613    3.128 ^ u_core.u_gfit._13653_/Y (sg13g2_a22oi_1)
    0.939    4.067 v u_core.u_gfit._13657_/Y (sg13g2_nand4_1)
    ...
                                    -0.520   slack (VIOLATED)

The path is long in logic, but its excess was in sizing, which the flow
controls, so the RTL was left unchanged.

2. Fix
======

Setup repair (``repair_timing -setup``) now runs after design repair and legal
placement, followed by a second legal placement. On the same netlist it
resized 4,770 cells and replaced 1,448 buffers by 1,274.

3. Results
==========

The following table compares the placement before and after the fix.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Register-path WNS (ns)         -0.520      +1.008
Register-path TNS (ns)         -1.494      0.000
Placed cells                   52,660      52,500
Utilization (%)                54.45       54.49
=============================  ==========  ==========

Hold reads -0.56 ns in both, against ideal clocks. It is repaired after the
clock tree, which this run does not reach. Routing and DRC were not run.
