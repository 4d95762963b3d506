.. ============================================================================
.. integration.rst : BBRX integration notes for the chip top
.. ============================================================================

==================================
BBRX Baseband Receiver: Integration
==================================

1 Hand-off views
================

The block is delivered as a hard macro. ``make views`` writes the views
below into ``build/views`` from the final database.

================== ===================================== =======================================
View               File                                  Note
================== ===================================== =======================================
Layout             ``bbrx.gds``                          no TopMetal2 shape
Abstract           ``bbrx.lef``                          pins on the die edge, supply on TopMetal1
Timing, slow       ``bbrx_slow_1p08V_125C.lib``          written in its own session
Timing, fast       ``bbrx_fast_1p32V_m40C.lib``          written in its own session
Netlist            ``bbrx.v``                            after scan stitching and ECO
Parasitics         ``bbrx_slow.spef``, ``bbrx_fast.spef``
Constraints        ``bbrx_func.sdc``, ``bbrx_shift.sdc`` the block's own modes
================== ===================================== =======================================

Each timing view is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top.

2 Pins and outline
==================

The die is a 1.4:1 rectangle with its long side east-west. The sample bus
and ``clk_core`` enter on the west edge, ``clk_core`` and ``rst_core_n`` at
the south-west corner beside the ADC. The MAC streams, ``clk_mac`` and
``rst_mac_n`` leave on the east edge, and the test pins are on the north
edge. All signal pins are on Metal2 to Metal4, and no signal or supply shape
is above TopMetal1, so TopMetal2 is free for the chip over the whole block.

3 Supply
========

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS in
turn, at the pitch given in the specification, section 13. The chip's
TopMetal2 straps cross them and are joined by vias where they cross. The
chip's TopMetal2 straps over the block run east-west, 10 µm wide, with a
VDD strap every 150 µm from 50 µm above the block's south edge and a VSS
strap 75 µm above each VDD strap. The static drop of 3% per rail that the
specification gives is the block's share of the chip's budget, analysed
with feed points at those crossings (``scripts/power_sources.py`` writes
them into the sign-off settings from the grid of the floorplan). The chip's
own drop down to TopMetal2 adds to it.

Where the chip draws TopMetal2 straps wider than 5 µm side by side over the
block for more than 50 µm, they must keep 5 µm apart (the kit's rule TM2.bR).

4 Clocks and timing
===================

``clk_core`` comes from the radio synthesizer's divider at 7.52 ns. The chip
top must define it at the block's pin as the divided clock itself, so the
block's port budgets stay valid. The insertion delay from ``clk_core`` to the
block's registers and SRAM clock pins is at most 2.7 ns at the slow corner,
and their skew at most 0.6 ns, because the ADC retimes its samples off the
same divider. ``clk_mac`` is asynchronous to ``clk_core``.

The port budgets of the block are listed in the following table. They count
from the mean clock arrival at the port registers.

================ ============ ============ =======================================
Ports            Input delay  Output delay Clock
================ ============ ============ =======================================
``smp_*``        2.7 ns       -            ``clk_core``
``cfg_*``        5.0 ns       5.0 ns       ``clk_mac``
``dout_*``       5.0 ns       5.0 ns       ``clk_mac``
``scan_in*``     12.0 ns      -            both, in scan shift at 40 ns
``scan_out*``    -            12.0 ns      both, in scan shift at 40 ns
================ ============ ============ =======================================

5 Resets and test
=================

Each reset must be held low for at least 160 ns (specification, section 9.2).
The resets may be released in either order.

In scan shift ``scan_en`` and ``test_mode`` are high and both clocks run at
40 ns. Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the ``clk_mac``
flops. The chain lengths are given in the run record of the final layout.
