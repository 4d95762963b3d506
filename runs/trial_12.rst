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
