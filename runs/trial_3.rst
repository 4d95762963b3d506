.. ============================================================================
.. trial_3.rst : placement on the resized die, as run by CI
.. ============================================================================

=====================================
Run trial-3: Placement on the New Die
=====================================

The test command of the README (``bash .ci/run``, which runs ``make ci``) was
run on a clean clone of commit 5042bd9 with an empty home folder. It passed:
the function checks (lock aside, since the clone had no lock beside it),
synthesis, floorplan and placement on the 1,847.52 × 1,319.22 µm die, the
early constraint checks with the three pending ``sdc`` items, and the
floorplan check with no miss.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed          (early, placed database)
   OPEN  sdc          20 of 23 items passed          (pending rows)
   PASS  exceptions   3 of 3 items passed
   ok    die 1847.52 x 1319.22 um, ratio 1.4005 (1.4 within 1%)
   ok    start utilization 54.0% (target 54% within 2 points)
   ok    clk_core chains balanced within one flop (824 824 823 823 823 823 823)
   Design area 1369507 um^2 59% utilization.        (after placement and repair)

Timing at the slow corner with placement parasitics is as in trial-2: the
die change moved nothing that matters.

.. code-block:: text

   wns max -4.41
   tns max -590.92
   u_rake.g_finger[3].u_finger.est_i[8]/D   required 6.94  actual 11.35  slack -4.41
   u_cfg_rx.stage[18]/D (clk_mac)           required 9.35  actual  8.13  slack  1.21

The cause and the open fixes are those of trial-2. The clock tree, routing
and sign-off were not run.

Global routing
==============

The same netlist and die were taken through the clock tree (9.5 minutes;
clk_core WNS −2.66 ns with propagated clocks on the flow's constraints, hold
−0.001 ns) and into global routing, which was stopped after about 30 minutes
with an overflow of about 5,400 that was not falling. The flow changes tried
there (band interiors cut from the rows, clock gates cloned by placement)
are not committed. The SRAMs block Metal1 to Metal4, so the back-to-back
pairs form walls with no vertical routing. About 60% of the overflow lies
over the wall between survivor pairs, and the rest in the west logic and the
band mouths. 191 nets run between bands V0 and V1 and 71 between V1 and O,
each around the west mouths. The column plan needs a vertical channel, or
band regions that hold only each pair's own logic, before routing can start.
