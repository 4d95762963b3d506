.. ============================================================================
.. trial_2.rst : hard-limited searcher, placement and outline
.. ============================================================================

======================================================
Run trial-2: Hard-Limited Searcher, Placement, Outline
======================================================

1 What was run
==============

The RTL of commit 7b0e34a (hard-limited searcher correlators, ``NUM_FINGERS``
= 4) went through synthesis, floorplan, power grid, scan replacement and
stitching, and placement (``make place VARIANT=v2``) on the die of trial-1,
2,010.72 × 1,436.40 µm. Timing was read at the slow corner with placement
parasitics (``flow/scripts/report_placed_timing.tcl``).

2 Results
=========

The figures before and after the searcher change are listed in the following
table.

============================== ================ ================
Figure                         trial-1          trial-2
============================== ================ ================
Cells after synthesis          167,496          109,860
of which ABC buffers           86,148           54,569
Logic cells                    about 81,300     about 55,300
Flops after scan replacement   6,240            5,994
Start utilization              -                45.4%
clk_core setup WNS (placed)    −14.91 ns        −4.40 ns
clk_core setup TNS (placed)    −3,397.5 ns      −588.5 ns
Failing endpoints              585              332
============================== ================ ================

The failing ``clk_core`` endpoints after placement, by unit:

.. code-block:: text

   endpoints  worst slack  group
       163      -4.40 ns   u_rake fingers (102 of them the channel estimates)
        35      -3.96 ns   u_rake.u_combiner
        21      -2.53 ns   u_vit ACS array
        30      -2.05 ns   u_rake.u_early_late
         8      -1.64 ns   u_rake.u_phase_det
        11      -0.48 ns   u_cfg_regs
         4      -0.36 ns   u_fe.u_nco
        55      -0.31 ns   u_rake.u_searcher
         4      -0.19 ns   u_fe.u_derot

The worst path is the channel-estimate recursion of section 5.4 of the
specification: at SF 4 each symbol's decision feeds the next symbol's MRC
product, so the multiply, the sum over the fingers, the sign and the estimate
update close in one cycle. The clk_mac domain meets timing with 1.44 ns to
spare, and the floorplan check passes except for the start utilization.

3 Fixes that followed
=====================

* The die was resized from this netlist to 1,847.52 × 1,319.22 µm for 54%
  (specification, section 13.1).
* The channel-estimate recursion needs either a faster arithmetic form (a
  Booth-coded product summed in carry-save form ahead of one carry-propagate
  add) or a specification change that lets the estimate lag by one more
  symbol, with the model changed first. Neither has landed.
* The ACS paths and the early-late and combiner pipelines need their own
  stages or restructuring; the placed timing target of the trial netlist
  (WNS no worse than −0.38 ns) is not met.

4 Not checked
=============

Clock tree, routing, sign-off and power were not run on this netlist.
