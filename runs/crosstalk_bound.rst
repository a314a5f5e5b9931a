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
``final.spef`` held none at the time, so it could not be used. Rewritten at factor 1, the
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
sign-off run's +1.015 ns setup and +0.084 ns hold on the same wires, because
that load read the kit's cell Liberty under ``libs.ref`` and sign-off reads
the copy of the kit's OpenROAD platform. Section 5 gives the bounds again
with the platform's Liberty.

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

5. Fix (run crosstalk_fix)
--------------------------

**Liberty.** ``scripts/routed_design.tcl`` now reads the platform's cell
Liberty, as the flow and sign-off do (commit 5822b76). On the release 1.0
layout and the sign-off run's wires every own report then gives sign-off's
nominal slacks, as the following table shows (run crosstalk_1_0_platform).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Source
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Sign-off, release 1.0
     - +1.0155 ns
     - +0.3491 ns
     - +3.2562 ns
     - +0.0837 ns
   * - Crosstalk report, nominal
     - +1.0155 ns
     - +0.3491 ns
     - +3.2562 ns
     - +0.0837 ns
   * - Duty-cycle report at 50%
     - +1.0155 ns
     - +0.3491 ns
     - not timed
     - not timed
   * - Port-slack report, pixel outputs
     - +3.2254 ns
     - +7.0602 ns
     - +3.2562 ns
     - +7.7344 ns

The duty-cycle report gave the same figures on its own extraction
(``insertion.spef``) and on sign-off's. With this Liberty the release's
setup bound is +0.1276 ns with no failing endpoint, so the setup failure of
section 2 came from the kit's slower delay tables. The hold bound still
fails at -0.0206 ns on 6 endpoints, all SRAM inputs (``A_DIN[17]`` of
``u_acc_ram`` worst, then ``A_DIN`` of both dot banks and ``B_ADDR[6]`` of
``u_bkg_ram``).

**Repair on the bound.** The failing paths are few and short of margin
rather than close to particular aggressors, so the flow repairs against the
bound itself instead of spacing or shielding chosen nets. A spacing rule
would have to be set before global routing on nets that are known only after
detailed routing, and would take tracks on the layers of the long signal
routes. The ECO stage (``flow/eco.tcl``) extracts its routed wires with
coupling, grounds each coupling capacitor with ``scripts/crosstalk_spef.py``
at this report's factors, and reads the result as the setup wires of the
slow scenes and the hold wires of the fast scenes, in every mode. The other
side of each corner keeps the nominal wires. The repair's setup margin was
raised from 0.02 to 0.1 ns, because the bound lost 0.027 ns between the
repair's estimate and the extraction after detailed routing in a first try
(-0.011 ns). The finishing stage still times the nominal wires alone
(commit f4aa600).

A fault was found on the way. ``extract_scenes`` defined the six scenes
again, and the timer kept the first six as well, timed without wires
(hold -0.60 ns on the release's routed database). The ECO's hold repair
worked on those too. Each scene now reads its wires with ``read_spef
-corner``. The router does not take more than eight scenes, so the bound
replaces the nominal wires on one side of each scene rather than adding
scenes of its own.

**Results.** The ECO and finishing stages were run again from the release
1.0 routed database (``6_route.odb``) with the flow's environment at four
threads, and took 2.7 minutes and 10 seconds. The stage's own bound, on the
router's extraction, went from -0.639 ns setup and -0.261 ns hold to
+0.057 ns and +0.048 ns::

    ECO bound before: func_slow   setup  -0.639 ns
    ECO bound before: func_fast   hold   -0.261 ns
    ECO bound after: func_slow   setup   0.057 ns
    ECO bound after: func_fast   hold    0.048 ns

The router's extraction puts 49% of the wire capacitance into coupling
capacitors, where sign-off's puts 28% at almost the same total (498 against
482 pF at the slow corner), so the flow's bound is the more pessimistic of
the two. This report was run on the finished layout, once on the flow's
``final_slow.spef`` and ``final_fast.spef`` and once on the parasitics of
the sign-off run below, with the results in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run and wires
     - Setup bound
     - Failing
     - Hold bound
     - Failing
   * - crosstalk_1_0, kit's Liberty
     - -0.1200 ns
     - 28
     - -0.0565 ns
     - 34
   * - crosstalk_1_0_platform, sign-off's wires
     - +0.1276 ns
     - 0
     - -0.0206 ns
     - 6
   * - crosstalk_fix, sign-off's wires
     - +0.6956 ns
     - 0
     - +0.1312 ns
     - 0
   * - crosstalk_fix, flow's wires
     - +0.1344 ns
     - 0
     - +0.0909 ns
     - 0

On sign-off's wires the worst hold under the bound is now a scan path
between two ``u_regs`` registers, not an SRAM input, and lies above its
nominal slack. The report, run in OpenROAD, reads the flow's wires 0.04 to
0.08 ns more optimistically than the ECO stage does in the router. Part of
this is the clock side, because the stage times the capturing branch on the
nominal wires. The rest was not traced.

The repair resized 145 cells for slew and setup, inserted 9 buffers for
slew and 1,343 hold buffers, and resized 230 cells for hold. The layout
holds 56,328 instances other than fill and decap, 1,221 more than release
1.0 (55,107) and 813 more than the ECO stage of run
extraction_correlation (55,515). The hold repair raised the cell area by
0.9%. The router reported no violation, ``check_wiring`` no fault and the
antenna check none. ``signoff run signoff/dpd_chip.toml --only
slack,electrical`` on the finished DEF passed 63 of 63 slack items and 28 of
28 electrical items, with the following slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Source
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Sign-off, release 1.0
     - +1.0155 ns
     - +0.3491 ns
     - +3.2562 ns
     - +0.0837 ns
   * - Sign-off, crosstalk_fix
     - +1.0166 ns
     - +0.3912 ns
     - +3.2561 ns
     - +0.1303 ns
   * - Finishing stage, crosstalk_fix
     - +1.008 ns
     - +0.394 ns
     - +3.252 ns
     - +0.130 ns

The LED ECO's script and ``flow/views.tcl`` now extract through
``flow/wires.tcl`` (commit 0910e67). On the finished layout of this run the
LED ECO gave the finishing stage's slacks before its change, and the views
wrote their three corner SPEF files (capacitance units 1.12, 1.0 and 0.88 pF)
and the typical timing model.

5a. Release 1.1 layout (run crosstalk_1_1)
==========================================

On the trial layouts of the smaller outline the ECO stage's design repair,
run on the factor-2 wires, met the slews of the long reset and SPI nets
with chains of buffers in series and cost the nominal setup 1.5 to 2.3 ns
(run floorplan_1_1). Since commit 780812e the ECO stage repairs slew and
capacitance on the nominal wires and only setup and hold on the bound. On
release 1.1's layout the stage closed its own bounds at +0.106 ns (setup)
and +0.045 ns (hold) with 703 hold buffers. The report on the sign-off run
signoff_1_1's own extraction gives the figures of the following table, in
ns, with the nominal slacks equal to the sign-off command's.

==============================  =========  =========  ===========  ========
Bound                           Nominal    Bound      Change       Failing
==============================  =========  =========  ===========  ========
Setup, slow, every net x2       +1.0689    +0.5969    -0.4720      0
Hold, fast, data x0, clock x2   +0.1326    +0.1096    -0.0229      0
==============================  =========  =========  ===========  ========

The setup bound's worst path runs in the sequence decoder::

    Crosstalk: slow  setup bound (data x2, clock x2)  setup +0.5969 ns  u_core.u_seqd.state[1]$_DFFE_PN0P_/Q to u_core.u_seqd.xtab_addr[5]$_DFFE_PN0P_/D

6. Failing inputs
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

7. Not checked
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
- Run crosstalk_fix re-ran only the ECO and finishing stages on the release
  1.0 routed database. The placement, clock tree and routing stages, the
  GDS, the whole sign-off run, the LED ECO's sign-off and CI were not run on
  the fixed flow, and the bound of a new layout is not known until its ECO
  stage has run. The views' slow and fast timing models and the LED ECO's
  routed result were not compared with the committed ones.
- The router's extraction and sign-off's differ in their coupling share (49
  against 28%), and neither was checked against a field solver.
