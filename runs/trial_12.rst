.. ============================================================================
.. trial_12.rst : layout of the receiver repair
.. ============================================================================

===========================================
Run trial-12: Layout of the Receiver Repair
===========================================

Starting point
==============

The repaired RTL of trial-11 (677adf4, with dab8afa's ECO stage) had no
closed layout. Its build placed the decision loop of the combiner over
400 to 500 µm, with 1.3 ns of placement buffers in the loop's worst path
at clock-tree synthesis, and its global routing stopped with GRT-0116
after a repair that had started from -0.67 ns over 232 endpoints. The RTL
is unchanged in this run; the flow changes twice (caaa2ab).

Global routing
==============

The stock stage repairs on the first global route and routes each
repair's nets incrementally, around the others. A first change repairs
on a full route of the unrepaired block and then routes the repaired
block afresh. It was tried on 677adf4's clock-tree database (run 12a):

.. code-block:: text

   repair_design   [INFO RSZ-0038] Inserted 130 buffers in 85 nets.
   repair_timing   final | ... | -0.232 | -13.9 | -2.1 | 17 | u_rake.u_combiner.held_im\[29\]
   fresh route     Total  1442185  438495  30.40%  0 / 0 / 0
   report          worst slack max -0.48, tns max -6.11

The fresh route had no overflow where the incremental one had failed, but
it read 0.25 ns worse than the repair's own estimate, because the repaired
nets took other routes than those that the repair was judged on. The
stage therefore keeps the stock repair after the fresh route, which then
has little left to do and routes incrementally (``pre_global_route.tcl``).

Combiner fence
==============

The loop's registers and their fan-in, 337 flops and 9,374 other cells
(116,307 µm², the combiner's trees and the fingers' estimate selects),
now sit in an inclusive fence of 65% utilization, east-aligned with the
ACS fence and midway between its north edge and the core's, from
(583.20, 703.08) to (1006.08, 1122.66) µm. Like the other fences it is
released after global placement.

.. code-block:: text

   [INFO FLW-0909] combiner fence: 337 flops and 9374 other cells, 116307 um2, box (583.20 703.08) to (1006.08 1122.66)

Two other changes were tried and dropped:

* ``-timing_driven_net_weight_max 5`` in place of the stock 1.9 gave a
  global placement identical to the stock one (same HPWL and log, with
  and without the fence), so the setting had no effect here.
* A fence that also held the fingers' estimate registers stopped global
  placement in its timing-driven buffering:

  .. code-block:: text

     [CRITICAL RSZ-2008] buffering pin _169553_/X: wire step options empty

The build with the fence (run 12b) against the build of trial-11:

============================================== ================ ================
Figure                                         trial-11 build   run 12b
============================================== ================ ================
Legalized HPWL                                 2.768 m          2.430 m
CTS, before repair: WNS / TNS                  -0.72 / -8.25 ns -1.97 / -42.9 ns
CTS, after repair: WNS                         -0.12 ns         -0.02 ns
GRT, first repair: start (endpoints)           -0.67 ns (232)   -0.595 ns (94)
GRT, first repair: end (endpoints)             -0.312 ns (17)   -0.070 ns (1)
GRT, fresh route: usage, overflow              not reached      27.11%, 0
GRT, stock repair: start (endpoints)           not reached      -0.291 ns (36)
GRT, stock repair: end (endpoints)             not reached      -0.060 ns (1)
GRT stage report: WNS / TNS                    stopped          -0.07 / -0.15 ns
============================================== ================ ================

Before the tree's repair the worst path runs from the combiner's
``last_neg_out`` copies to the fingers' estimate registers outside the
fence (-1.97 ns over a few endpoints); the repair at clock-tree
synthesis takes it to -0.02 ns in 30 iterations. Release 1.2's build read
-0.33 ns before and -0.05 ns after that repair, and -0.022 ns at the end
of global routing.

Routing and ECO
===============

Detailed routing of run 12b took 806 seconds and ended with no violation
and 2.849 m of wire. Its first ECO round stopped in legalization with
DPL-0036 on 100 fillers: the ECO stage sources ``pre_global_route.tcl``
for its layer adjustments and margins, and that file now also ran the
stage's repair on the filled block. The ECO stage now sets ``bbrx_eco``,
and the file returns after its settings (7b01303). The ECO stage was then
run again on the same routed block, with the stamps of global and detailed
routing written by hand, because neither stage reads the new lines (a
shortcut of this preview only; the release run builds every stage). Its
rounds, on sign-off's extraction (setup and hold in ns, TNS in ns, pins
over a slew or capacitance limit):

.. code-block:: text

   5_3_fillcell.odb     -0.1145 -0.0322 -0.3245 14
   6_0_eco1.odb         0.0227 -0.0092 0.0000 3
   6_0_eco2.odb         0.1756 0.0305 0.0000 0
   round 3: 6_0_eco2.odb is at the target, kept

The finishing steps and ``make views`` then passed. The views read back
within tolerance, and the timing model's arc of ``cfg_tready`` now lies
within 1 ps of the block's earliest path at both corners (0.469 ns in
the preview of b86b54d):

.. code-block:: text

   cfg_tready  min  clk_mac  flat 1.936895  model 1.936480   (slow)
   cfg_tready  min  clk_mac  flat 0.683465  model 0.683248   (fast)
   views_readback: every view read back and within tolerance

``signoff run --only bench,size,placement,routing,power,slack,constrained,
exceptions,goals --record`` on this build read SIGNOFF PARTIAL with the 9
checks passed, and wrote ``runs/signoff.csv`` (6a10b7b).
``flow/scripts/report_loops.tcl`` with sign-off's slow SPEF:

.. code-block:: text

   LOOP decision registers    4  worst setup slack 0.1923 ns  endpoint u_rake.u_combiner.sym_neg$_DFF_PN0_/D
   LOOP estimate registers  240  worst setup slack 0.2231 ns  endpoint u_rake.g_finger[1].u_finger.est_neg_i[6]$_DFF_PN0_/D

Build of 7b01303
================

One ``make signoff`` of 7b01303 in a clean checkout with an empty
``build/``, with only ``PATH`` and an empty ``HOME`` set and the locked
files present, built every stage anew. Its databases are bit-identical
to run 12b's from synthesis to the final one (``6_final.odb`` SHA-1
982034b7cc91...), so the hand-written stamps of the preview changed
nothing. Sign-off failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 553 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_mac_regs/X 32 (at most 8)

The tree builder had given ``clk_mac_regs`` (165 sinks) a one-level
H-tree: the sinks lie within 690 × 186 µm, so no segment reached the
400 µm buffer distance, and the root drove all 32 leaf buffers. Release
1.2's sinks spread over 985 × 423 µm, and its tree had a level more.
``record`` failed too, against the file of 7b01303, which still held
release 1.2's figures (wire 2.848 against 3.070 m, power 59.21 against
60.48 mW, excepted endpoints 11,842 against 11,822); the file of 6a10b7b
holds this block's figures, written from run 12b. The other 28 checks
passed, DRC and LVS among them (the SRAMs as the kit's black boxes, density
not checked), and ``make signoff`` took 185 minutes with the machine shared.
The project's own checks read:

.. code-block:: text

   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.224 ns, skew 0.477 ns over 6096 sinks
   gating       PASS  GATING PASS: 92.12 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (233 to 870 flops, 6323 in all)
   power        FAIL  POWER FAIL: sf16 is 61.59% of full load in the window, over 55%, C + K is 51.50% of full load in the window, over 40%
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS

Over the windows, full load is 70.07 mW, SF 16 43.16 mW (61.59%) and
idle 6.28 mW (8.97%); C + K is 51.50%.

Clock fanout in the ECO stage (run 12d)
=======================================

The ECO stage now splits the loads of a clock driver over the fanout
limit, sorted by x, into groups of at most eight, each behind a buffer of
the driver's size at the group's centre (ae23708). It was run on the
routed block of the build of 7b01303 (a copy of its checkout and build,
at 8f44311). The first round's incremental routing failed on a net that
the round had not touched:

.. code-block:: text

   [INFO FLW-0963] clknet_0_clk_mac_regs: 32 loads split over 4 buffers (sg13g2_buf_8)
   Error: _078378_ 1 pin not visited #guides = 3
   [ERROR DRT-0206] checkConnectivity error.

The stage now repeats such a round with every signal net routed again
(8f44311). In this run the first round was started with full routing at
once, by a local change of ``eco.sh``, to save the failing attempt; the
committed stage reaches it only after the incremental attempt fails.
Full routing ended with no violation and 2.850 m of wire. The rounds on
sign-off's extraction:

.. code-block:: text

   5_3_fillcell.odb     -0.1145 -0.0322 -0.3245 15
   6_0_eco1.odb         0.0294 -0.0314 0.0000 2
   6_0_eco2.odb         0.1146 0.0140 0.0000 0
   round 3: 6_0_eco2.odb is at the target, kept

``make views`` passed. The ``clk_mac`` insertion delay at the slow corner
is 0.623 to 0.794 ns, against 0.628 to 0.793 ns with the one-level tree,
since the split took the root's load of 32 buffers.

``signoff run --only`` on run 12d's block, with 15 checks (electrical,
slack, record, routing, antenna, placement, size, clocks, corners,
parasitics, power, bench, constrained, exceptions and goals), passed all
but ``record``. No pin is over a fanout, slew or capacitance limit:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        39 of 39 items passed, 118 s
   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 11846, recorded as 11842 (within 0.02)

Setup is +0.1146 ns and hold +0.0140 ns on sign-off's extraction, power
59.26 mW, cell area 939,999 µm² and wire 2.850 m. ``runs/signoff.csv``
was then written again from this block with the nine checks of run 12b
and ``--record``. ``flow/scripts/report_loops.tcl`` reads the decision
loop at +0.1146 ns and the estimate loop at +0.2049 ns. The final
database's SHA-1 is 17f3a69a4c07, and its layout is in
``runs/images/bbrx_route_trial_12d.png`` (``flow/scripts/layout_image.py``
on its final DEF).

Release run
===========

The release run was one ``make signoff`` of afd95ab in a clean checkout
with an empty ``build/``, with only ``PATH`` and an empty ``HOME`` set and
the locked files present. The flow took 98 minutes to the views and
sign-off 57 minutes more, 156 minutes in all, with the machine shared.
The stage times:

.. code-block:: text

   netlist: done in 545 s      place: done in 425 s      route: done in 770 s
   synth:   done in 5 s        cts:   done in 375 s      eco:   done in 2069 s
   floorplan: done in 57 s     grt:   done in 1336 s     final: done in 194 s
   views:   done in 114 s

The ECO stage's first round failed in incremental routing on the same
untouched net as in run 12d, this time after six minutes, and was
repeated with every net routed again, as the stage of 8f44311 does:

.. code-block:: text

   [ERROR DRT-0206] checkConnectivity error.
   Error: eco_repair.tcl, 183 DRT-0206
   eco.sh: repair of 5_3_fillcell.odb failed with incremental routing; every net is routed again
   5_3_fillcell.odb     -0.1145 -0.0322 -0.3245 15
   6_0_eco1.odb         0.0294 -0.0314 0.0000 2
   6_0_eco2.odb         0.1146 0.0140 0.0000 0
   round 3: 6_0_eco2.odb is at the target, kept

Every database from synthesis to detailed routing but the global routing
one (``5_1_grt.odb``) is bit-identical to that of the build of 7b01303.
The global routing log matches line for line apart from paths and times,
and the detailed route that follows is bit-identical again. The ECO rounds and the final
database are bit-identical to run 12d's (``6_final.odb`` SHA-1
17f3a69a4c07...), so the committed path through a failed incremental
round gives run 12d's block, and ``runs/signoff.csv`` holds its figures.
``make views`` passed. Sign-off read, with DRC and LVS on the SRAMs as
the kit's black boxes and density not checked:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 732 s
   PASS  electrical   19 of 19 items passed, 1076 s
   PASS  slack        39 of 39 items passed, 1077 s
   PASS  ir           2 of 2 items passed, 2474 s
   PASS  mutants      2 of 2 items passed, 2878 s
   PASS  drc          3 of 3 items passed, 3439 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks read:

.. code-block:: text

   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.211 ns, skew 0.471 ns over 6096 sinks
   gating       PASS  GATING PASS: 92.12 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (233 to 870 flops, 6323 in all)
   power        FAIL  POWER FAIL: sf16 is 61.61% of full load in the window, over 55%, C + K is 51.53% of full load in the window, over 40%
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS

Over the windows, full load is 70.12 mW, SF 16 43.20 mW (61.61%) and idle
6.33 mW (9.02%); C + K is 51.53%. ``flow/scripts/report_loops.tcl`` with
sign-off's slow SPEF:

.. code-block:: text

   LOOP decision registers    4  worst setup slack 0.1146 ns  endpoint u_rake.u_combiner.sym_neg$_DFF_PN0_/D
   LOOP estimate registers  240  worst setup slack 0.2049 ns  endpoint u_rake.g_finger[1].u_finger.est_neg_i[6]$_DFF_PN0_/D

Setup is +0.1146 ns (slow), hold +0.014 ns (fast), +0.097 ns (typical)
and +0.116 ns (slow); ``clk_mac`` setup is +1.076 ns. Sign-off's power is
59.26 mW, its static drop 0.113% on VDD and 0.0998% on VSS, coverage 97.2%
of lines and 95.5% of branches, and 29 of 30 and 19 of 20 mutants are
caught (survivors 23 and 94). The views' read-back (``views_compare`` in
``make views``) puts every model arc within 2 ps of the flat extracted
block, ``cfg_tready``'s early arc among them. The layout is in ``runs/images/bbrx_route_release_1_3.png``
(``flow/scripts/layout_image.py`` on the final DEF), the same picture as
run 12d's.

The release block is compared with the build of 7b01303, whose ECO stage
had no clock split, in the following table.

============================== ================ ================
Figure                         Build of 7b01303 Release run
============================== ================ ================
Setup, slow corner             +0.1756 ns       +0.1146 ns
Hold, fast corner              +0.0305 ns       +0.0140 ns
Decision loop                  +0.1923 ns       +0.1146 ns
Estimate loop                  +0.2231 ns       +0.2049 ns
Clock driver fanout            32 (over 8)      8 at most
Insertion delay / skew         2.224 / 0.477 ns 2.211 / 0.471 ns
Full load, windows             70.07 mW         70.12 mW
SF 16 / full load              61.59%           61.61%
Sign-off                       28 pass, 2 fail  30 pass
============================== ================ ================

What failed or went unchecked
=============================

* The incremental routing of the ECO stage's first round broke a net that
  the round had not changed (DRT-0206 on ``_078378_``), in run 12d's
  first attempt and in the release run. Its cause was not looked into;
  the stage routes such a round again in full.
* The global routing database of the release run differs from that of
  the build of 7b01303, with the same log apart from paths and times; the
  difference was not looked into, since the detailed route that follows
  it is bit-identical.
* Run 12b's global and detailed routing stamps were written by hand; the
  build of 7b01303 then reproduced its databases bit for bit.
* The combiner fence's place was chosen from the floorplan, not compared
  with another place.
* The SF 16 power ratio (61.61%) and the plan's C + K share (51.53%) stay
  above their limits (``signoff/pending``).
