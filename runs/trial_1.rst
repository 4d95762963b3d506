.. ============================================================================
.. trial_1.rst : first full-size synthesis, placement and clock tree
.. ============================================================================

===================================
Run trial-1: First Full-Size Layout
===================================

1 What was run
==============

The whole RTL of commit 7b0e34a with the searcher as it stood before commit 377a8ef, and
``NUM_FINGERS`` = 4, went through synthesis, floorplan, power grid, scan
replacement, placement and clock tree synthesis (``make cts``, variant
``base``). The die was 2,010.72 × 1,436.40 µm. Global routing was started and
not judged, because the setup figures below already called for an RTL change.

2 Synthesis
===========

Yosys reported 167,496 cells, of which 86,148 are buffers inserted by ABC's
delay mapping, which the flow removes again. The logic itself is about
81,300 cells with 6,240 flops and 80 clock gates, against the plan's 32,000.
Synthesis took 20 minutes, 19 of them in ABC on the flat design.

3 Timing
========

The worst paths all end in the searcher's correlator registers:

.. code-block:: text

   clk_core     max  slow  WNS  -14.906 ns  TNS   -3397.54 ns  failing endpoints 585   (placed)
   clk_core     max  slow  WNS  -13.633 ns  TNS   -3407.68 ns  failing endpoints 669   (after CTS)
   clk_core     min  fast  WNS   -0.016 ns  TNS      -0.02 ns  failing endpoints 2     (after CTS)
   Startpoint: u_cfg_regs.cfg_sf_sel[1]
   Endpoint:   u_rake.u_searcher.corr_q[56]      data arrival 21.87 ns

Each correlator summed 16 seven-bit chips with a code rotated by the
spreading factor, the hypothesis and the chunk counter, all in one cycle.
Eight correlators of two parts each also made the searcher the largest block
of the rake, whose flat synthesis alone was 40,920 cells.

4 Fix
=====

The correlators were changed to hard-limited ones (specification,
section 5.2): each chip enters by its signs, so a correlator is a count of
code and sign disagreements, and the sums shrink from 17 to 11 bits. The
model was changed first; every frame of every case is still found and
decoded, and the twelve bench runs pass. The thresholds were rescaled with
it (default 480).

5 Not checked
=============

Routing, sign-off and power were not run on this netlist.
