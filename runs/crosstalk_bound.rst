Crosstalk bound of the routed chip
==================================

1. Method
---------

The sign-off timer has no coupling analysis. It reads every coupling
capacitor of the extraction as a ground capacitor of its own value, which
is a Miller factor of 1 and assumes a quiet aggressor. ``make
crosstalk-report`` bounds the effect of switching aggressors with the
project's own timer. It is an analysis of the project, not a sign-off
check, and its verdict is not part of ``make signoff``.

``scripts/crosstalk_spef.py`` rewrites every coupling capacitor of the
extracted SPEF as a ground capacitor on the victim's node, scaled by the
victim's Miller factor (2 for an aggressor switching against the victim, 0
for one switching with it). Each coupling capacitor is listed in the
sections of both nets that it joins, so each side gets its own factor. The
timer then reads the rewritten SPEF like any other.
``scripts/crosstalk_bound.tcl`` takes the clock nets from the timer (every
net whose driver carries a clock after the clock trees are propagated, 1,183
nets of ``clk`` and ``spi_sck``), times the bound and then the SPEF as
extracted, and reports both. The two bounds are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bound
     - Corner
     - Data nets
     - Clock nets
   * - Setup
     - slow
     - 2
     - 2
   * - Hold
     - fast
     - 0
     - 2

The wires are those of the whole sign-off run, whose extraction keeps
491,728 coupling capacitors (listed twice, once in each net). The flow's
``final.spef`` holds none, so it cannot be used. Rewritten at factor 1, the
SPEF gave the same slacks as the SPEF as read (+0.8987 ns setup, +0.3147 ns
hold at the slow corner), which shows that the rewrite changes nothing but
the factor. The timer's own ``read_spef -coupling_reduction_factor 2`` left
both slacks unchanged in this build, so it is not used.

2. Run crosstalk_1_0
--------------------

Run crosstalk_1_0 read the layout of release 1.0 (``final.def`` and the
sign-off parasitics of run release_1_0) and wrote its reports outside that
build:

.. code-block:: text

   make crosstalk-report CROSSTALK_DEF=<release 1.0 build>/flow/final.def \
       CROSSTALK_PARASITICS=<release 1.0 build>/signoff/dpd_chip/parasitics \
       CROSSTALK_DIR=<scratch>/crosstalk_1_0

It ran at four threads in about 2.3 minutes and ended with status 0. Both bounds
fail, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 27

   * - Timing
     - Nominal (x1)
     - Bound
     - Change
     - Endpoints below 0 under the bound
   * - Setup, slow corner, every net x2
     - +0.8987 ns
     - -0.1200 ns
     - -1.0187 ns
     - 28
   * - Hold, fast corner, data x0, clock x2
     - +0.0540 ns
     - -0.0565 ns
     - -0.1105 ns
     - 34
   * - Hold, slow corner, every net x2
     - +0.3147 ns
     - +0.3288 ns
     - +0.0141 ns
     - none
   * - Setup, fast corner, data x0, clock x2
     - +3.2175 ns
     - +3.2250 ns
     - +0.0075 ns
     - none

The nominal figures are those of the project's own load of the routed chip
(the duty-cycle report gives the same +0.8987 ns). They lie below the
sign-off run's +1.015 ns setup and +0.084 ns hold on the same wires, and
the worst setup path differs as well. That difference was not traced, so
the changes above are measured from the project's nominal and not from the
sign-off figures.

3. Coupling share
-----------------

Coupling makes up 28% of the wire capacitance of the whole chip. The following table lists the 20 nets with the largest share of
coupling in their wire capacitance at the slow corner (coupling and wire
capacitance scaled by the corner). The slack columns give the worst setup
slack through the net's driver, nominal and under the setup bound, so they
also hold the effect of the other nets on those paths. Every one of them is
a data net. Most are short nets under 2 fF, and only
``u_core.u_gfit._07459_`` (80 fF, aggressors ``net2844`` at 41 fF and
``net8449`` at 33 fF) is long.

.. list-table::
   :header-rows: 1
   :widths: 40 9 11 13 13 14

   * - Net
     - Share
     - Coupling
     - Setup x1
     - Setup x2
     - Change
   * - ``u_core.u_gfit.u_fpu._0409_``
     - 0.854
     - 0.77 fF
     - +3.313 ns
     - +2.810 ns
     - -0.503 ns
   * - ``u_core.u_regs._1915_``
     - 0.849
     - 0.78 fF
     - +3.549 ns
     - +3.155 ns
     - -0.394 ns
   * - ``u_core.u_regs._0526_``
     - 0.848
     - 1.36 fF
     - +4.660 ns
     - +4.345 ns
     - -0.315 ns
   * - ``u_core.u_regs._1578_``
     - 0.845
     - 1.29 fF
     - +3.610 ns
     - +3.198 ns
     - -0.412 ns
   * - ``u_core.u_fe.u_capture._056_``
     - 0.843
     - 0.77 fF
     - +3.368 ns
     - +2.829 ns
     - -0.539 ns
   * - ``u_core.u_blob.u_div_y._151_``
     - 0.843
     - 1.12 fF
     - +3.180 ns
     - +2.515 ns
     - -0.666 ns
   * - ``net10449``
     - 0.839
     - 0.64 fF
     - +2.983 ns
     - +1.328 ns
     - -1.655 ns
   * - ``u_core.u_gfit._05263_``
     - 0.835
     - 0.91 fF
     - +7.295 ns
     - +7.255 ns
     - -0.039 ns
   * - ``net12634``
     - 0.833
     - 4.80 fF
     - +7.204 ns
     - +7.081 ns
     - -0.123 ns
   * - ``net2194``
     - 0.831
     - 0.76 fF
     - +5.260 ns
     - +5.060 ns
     - -0.200 ns
   * - ``u_core.u_gfit.u_lane[0].u_mac._0715_``
     - 0.828
     - 5.27 fF
     - +1.306 ns
     - +0.401 ns
     - -0.906 ns
   * - ``u_core.u_gfit._05150_``
     - 0.825
     - 0.76 fF
     - +1.573 ns
     - +0.542 ns
     - -1.031 ns
   * - ``u_core.u_blob.u_list._1004_``
     - 0.824
     - 0.99 fF
     - +2.132 ns
     - +1.522 ns
     - -0.611 ns
   * - ``u_core.u_gfit.u_lane[0].u_mac._2278_``
     - 0.824
     - 0.64 fF
     - +4.285 ns
     - +4.113 ns
     - -0.173 ns
   * - ``u_core.u_blob.u_div_x._155_``
     - 0.819
     - 2.53 fF
     - +3.701 ns
     - +3.109 ns
     - -0.592 ns
   * - ``u_core.u_gfit.u_fpu._2106_``
     - 0.818
     - 1.52 fF
     - +6.550 ns
     - +6.498 ns
     - -0.052 ns
   * - ``u_core.u_blob._2808_``
     - 0.817
     - 1.67 fF
     - +1.392 ns
     - +0.320 ns
     - -1.072 ns
   * - ``u_core.u_gfit._07459_``
     - 0.817
     - 79.99 fF
     - +2.169 ns
     - +0.511 ns
     - -1.658 ns
   * - ``u_core.u_gfit.u_lane[1].u_mac._2894_``
     - 0.816
     - 0.78 fF
     - +7.324 ns
     - +7.286 ns
     - -0.038 ns
   * - ``u_core.u_gfit._06639_``
     - 0.815
     - 1.51 fF
     - +3.903 ns
     - +3.005 ns
     - -0.897 ns

The same nets lead at the fast corner, where their hold slack through the
driver falls by 0.002 to 0.279 ns under the hold bound and stays above
+0.11 ns for all 20. The largest clock net share is 0.098, on the root net
``clknet_0__009_`` of ``clk`` (20.7 fF).

4. Causes and proposed fix
--------------------------

**Setup.** Nine of the ten worst failing endpoints are
``u_core.u_blob.queue_labels[*]`` and ``queue_count[*]``, launched from
``u_core.u_blob.u_list.head[3]``. Their paths cross
``u_core.u_blob._0768_`` (29.6 fF coupling, share 0.52, largest aggressor
``net10592`` at 8.4 fF), ``u_core.u_blob._0777_`` (17.7 fF, ``net3951`` at
6.7 fF), ``net10341`` (11.7 fF) and ``net4960`` (9.2 fF). The worst endpoint,
``u_core.u_gfit.request_kind[1]`` from ``u_core.u_gfit.column[1]``, goes from
+1.143 ns to -0.120 ns through six gfit nets of 8.6 to 16.7 fF coupling
(``u_core.u_gfit._00914_``, ``_00691_``, ``_00670_``, ``_00696_``,
``_00676_``, ``_00917_``). The bound adds 1.1 to 1.3 ns to each of these
paths, which no setup margin of the router's repair can cover. The
proposed fix is a double-spacing rule on Metal2 to Metal5 for the data nets
with more than 8 fF of coupling on paths with less than 1.3 ns of nominal
setup slack (``create_ndr`` and ``assign_ndr`` in the routing stage, before
global routing), and ``-apply_ndr root_only`` in the clock tree stage for
``clknet_0__009_``. The blob list and the gfit sequencer would then be
timed again with this report.

**Hold.** Every one of the 34 failing endpoints is a data or address pin of
an SRAM (``A_DIN`` of ``u_acc_ram``, ``u_dots_ram0`` and ``u_dots_ram1``,
``A_ADDR[0]`` of ``u_dots_ram1``, ``B_ADDR[6]`` of ``u_bkg_ram``). The worst
is ``u_core.u_acc_ram.u_macro/A_DIN[17]`` from
``u_core.u_blob.run_sums[17]``, +0.109 ns nominal and -0.057 ns under the
bound. These paths hold long nets with coupling shares of 0.3 to 0.6, such
as ``u_core._0130_`` (57.4 fF, aggressor ``u_core.u_gfit._00030_`` at
11.2 fF), ``net8736`` (45.5 fF, ``net9540`` at 19.8 fF) and
``u_core.u_dots_ram1._139_`` (37.2 fF, ``net1869`` at 14.8 fF). The data
side alone causes the failure. Two more runs with a changed copy of the
script split the factors as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Factors at the fast corner
     - Worst hold
     - Endpoints below 0
   * - data x0, clock x2 (the bound)
     - -0.0565 ns
     - 34
   * - data x0, clock x1
     - -0.0503 ns
     - 30
   * - data x1, clock x2
     - +0.0479 ns
     - 0

The proposed fix is hold margin on these paths rather than spacing,
because the failures are a few tens of SRAM input paths with small nominal
margins, and a delay cell is cheaper than a spacing rule on every long net. The worst path loses 0.166 ns, so the hold
margin of the router's repair in the routing and ECO stages (now 0.1 and
0.05 ns) should be raised to 0.2 ns. If that costs too many buffers, the
raise can be limited to the SRAM input pins with a hold uncertainty that
only the flow reads. The setup slack of these write paths at the slow
corner was not checked against the added delay.

No flow file was changed here.

5. Failing inputs
-----------------

The report was run on bad inputs. Each run failed with status 2 from make
(1 from the script) and printed the message listed in the following table.
The missing SPEF of the fast corner was met after the slow corner had been
reported, and every other failure came before any figure.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Message
   * - The flow's ``final.spef`` as the slow corner's SPEF
     - ``CROSSTALK SPEF FAIL: the SPEF holds no coupling capacitor, so it was extracted without coupling or read back with coupling grounded``
   * - The sign-off SPEF with net ``_001_`` renamed ``_001__renamed`` in its name map
     - ``CROSSTALK SPEF FAIL: 1 of 53837 SPEF nets are not in the design, e.g. _001__renamed``
   * - An empty file as the slow corner's SPEF
     - ``CROSSTALK BOUND FAIL: no SPEF, or an empty one, at .../slow_1p08V_125C.spef``
   * - A missing fast corner SPEF
     - ``CROSSTALK BOUND FAIL: no SPEF, or an empty one, at .../fast_1p32V_m40C.spef``
   * - Corner ``typical`` given to the script
     - ``CROSSTALK BOUND FAIL: unknown corner 'typical'``

A first try renamed the port net ``pix_d[0]`` instead, and that run passed.
Port nets have no wires in the extraction, so the name never reached a net
section, and only the names of nets with parasitics are checked against the
design. An unparsed line of the SPEF or of the timer's annotation report
fails the run as well, but neither was tried on a bad file.

6. Not checked
--------------

- Timing windows are not used, so every aggressor switches in the worst
  direction at the same time as the victim. The bound is therefore far
  more pessimistic than a coupled timing analysis would be.
- No noise glitch analysis was run, neither on clock nets nor on quiet
  data nets next to switching ones.
- The hold bound takes 2 on both clock branches, so the launching branch is
  slowed too, which helps hold. Its effect on the worst hold path is 0.006
  ns (section 4).
- The forwarded ``pix_clk`` path (divider register to the pad) is counted
  as data, because the timer gives it no clock network inside the chip.
- The ``shift`` and ``bist`` modes and the typical corner were not timed.
- The extraction's own accuracy was not checked, and its capacitance is the
  nominal one scaled by 1.12 (slow) and 0.88 (fast), as sign-off takes it.
- The 28 and 34 failing endpoints were counted, but only the worst ten of
  each were traced.
