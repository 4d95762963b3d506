.. ============================================================================
.. integration.rst : BBRX integration notes for the chip top
.. ============================================================================

===================================
BBRX Baseband Receiver: Integration
===================================

1 Design
========

BBRX is delivered as a flat hard macro on IHP SG13G2 with six SRAMs inside.
It runs ``clk_core`` at 7.52 ns and ``clk_mac`` at 10.0 ns, takes its supply
on TopMetal1 straps and leaves TopMetal2 to the chip. These notes hand off
release 1.5 (commit 92f2340), which mends three receiver defects of release
1.4 (the README). Its figures come from its release run and from the views
that ``make views`` wrote for it (trial-15).

``make views`` writes the hand-off views below from the final routed
database into ``build/views`` and reads each of them back. None of them is
kept under version control.

================================== ===========================================================
File                               Content
================================== ===========================================================
``bbrx.gds``                       layout, top cell ``bbrx``
``bbrx.lef``                       abstract: pins, supply pins, obstructions
``bbrx.v``, ``bbrx_pg.v``          final netlist without and with supply pins
``bbrx_slow_1p08V_125C.spef``      parasitics, capacitance scaled by 1.12
``bbrx_fast_1p32V_m40C.spef``      parasitics, capacitance scaled by 0.88
``bbrx_slow_1p08V_125C.lib``       timing model at 1.08 V, 125 °C
``bbrx_fast_1p32V_m40C.lib``       timing model at 1.32 V, −40 °C
``bbrx.sdc``, ``bbrx_shift.sdc``   block constraints, functional mode and scan shift
``bbrx_model.sdc``                 constraints the models were written from
================================== ===========================================================

The parasitics come from one OpenRCX extraction with the kit's rules and
via resistances, as in sign-off. Each timing model is written in an
OpenROAD session with only its own corner loaded, because with several
corners loaded the fast model takes the slow clock-to-output and hides hold
misses at the top. The models are written without driving cells, which
would otherwise count the clock port's driver into every arc. The netlists
leave out fill cells and keep the antenna diodes.

2 Outline and pins
==================

The die is 1,848.00 × 1,319.22 µm. Signal pins are 0.20 µm wide and reach
0.72 µm into the block on Metal2 (north and south edges) or Metal3 (east
and west edges). The pin map below was generated from the abstract by
``flow/scripts/views_pins.py`` (release run).

===== ==================== ====== ===== =====================
Edge  Pins                 Layer  Count Position (µm)
===== ==================== ====== ===== =====================
west  ``smp_data[0:95]``   Metal3 96    y = 23.94 to 343.14
west  ``smp_valid``        Metal3 1     y = 346.50
west  ``smp_cs``           Metal3 1     y = 349.86
south ``clk_core``         Metal2 1     x = 37.44
south ``rst_core_n``       Metal2 1     x = 47.52
east  ``clk_mac``          Metal3 1     y = 827.82
east  ``rst_mac_n``        Metal3 1     y = 830.34
east  ``dout_tdata[0:31]`` Metal3 32    y = 832.86 to 910.56
east  ``dout_tvalid``      Metal3 1     y = 913.08
east  ``dout_tready``      Metal3 1     y = 915.60
east  ``dout_tlast``       Metal3 1     y = 918.12
east  ``dout_tuser``       Metal3 1     y = 920.64
east  ``cfg_tdata[0:31]``  Metal3 32    y = 923.16 to 1001.28
east  ``cfg_tvalid``       Metal3 1     y = 1003.80
east  ``cfg_tready``       Metal3 1     y = 1006.32
east  ``cfg_tlast``        Metal3 1     y = 1008.84
north ``scan_in[0:7]``     Metal2 8     x = 116.16 to 1008.96
north ``scan_out[0:7]``    Metal2 8     x = 126.24 to 1019.04
north ``scan_en``          Metal2 1     x = 547.68
north ``test_mode``        Metal2 1     x = 587.52
===== ==================== ====== ===== =====================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die,
so the chip routes to the pins from outside the block only. The abstract
has no antenna values, so nets across the block's edge can break the
antenna rule in the chip's GDS while the router's own check passes. Place
an ``sg13g2_antennanp`` beside each input pin of the block and beside each
gate that the block drives, before global routing of the chip.

3 Supply
========

The block's supply pins are its TopMetal1 straps, listed in the following
table. They run north-south over the full height of the core rings
(y = 3.90 to 1,315.32 µm for VDD).

======= ========== ======= ========== =============================================
Pin     Layer      Straps  Width      Position (strap centre)
======= ========== ======= ========== =============================================
VDD     TopMetal1  24      2.20 µm    x = 68.68 µm, then every 75.60 µm
VSS     TopMetal1  24      2.20 µm    x = 30.88 µm, then every 75.60 µm
VDD     TopMetal1  2       5.00 µm    ring sides, x = 4.78 and 1,838.22 µm
VSS     TopMetal1  2       5.00 µm    ring sides, x = 11.78 and 1,831.22 µm
======= ========== ======= ========== =============================================

The chip joins the block from TopMetal2 with TopVia2 where its straps cross
the block's. Its straps over the block must run east-west, 10 µm wide, with
a VDD strap at least every 150 µm starting 50 µm above the block's south
edge, and a VSS strap 75 µm above each VDD strap. The block's static drop
was analysed with feed points at exactly these crossings (216 on VDD, 192
on VSS). With the workload's activity it is 0.133% of VDD on VDD and
0.081% on VSS, against the limit of 3%. The chip's own drop down to
TopMetal2 adds to it.

TopMetal2 over the block belongs to the chip, and the block draws no shape
on it. The chip's straps there follow the kit's TopMetal2 rules, among them
the recommended rule TM2.bR: lines wider than 5.0 µm that run side by side
for more than 50 µm must be at least 5.0 µm apart (TM2.b, 2.0 µm, applies
otherwise). Straps of 10 µm at the pitch above are 65 µm apart.

4 Clocks and timing
===================

4.1 Clocks and insertion delay
------------------------------

``clk_core`` comes from the radio synthesizer's divider at 7.52 ns and
``clk_mac`` from the MAC at 10.0 ns, asynchronous to each other. The chip
top must define ``clk_core`` at the block's pin as the divided clock
itself, so that the block's port budgets stay valid. The insertion delays
from the clock pins to the registers and SRAM clock pins are listed in the
following table. Minimum and maximum are the models' clock-tree arcs,
without derating (``views_compare`` in ``make views``).

=========== ================ ======= =======
Clock       Corner           Min     Max
=========== ================ ======= =======
clk_core    slow_1p08V_125C  1.43 ns 1.90 ns
clk_core    fast_1p32V_m40C  0.61 ns 0.82 ns
clk_mac     slow_1p08V_125C  0.64 ns 0.81 ns
clk_mac     fast_1p32V_m40C  0.26 ns 0.34 ns
=========== ================ ======= =======

The project's own clock-tree check reads 2.329 ns of insertion delay at
the latest sink and 0.492 ns of skew over all sinks of ``clk_core`` at the
slow corner, against the specification's 2.7 ns and 0.6 ns.

The chip's own clock tree must allow for these delays.

4.2 Sample bus and ADC retiming
-------------------------------

The window in which ``smp_data``, ``smp_valid`` and ``smp_cs`` must be
stable at the block's pins is given in the following table, counted from
the rising edge of ``clk_core`` at the pin. It holds for every bit of the
bus and comes from the timing models, which carry no derates, so the chip
adds the margins of section 8 and its own clock uncertainty.
``scripts/port_window.py`` derives it from the views.

================ ================================ ===========================
Corner           Stable from                      Stable until
================ ================================ ===========================
slow_1p08V_125C  1.86 ns before the rising edge   1.11 ns after the edge
fast_1p32V_m40C  0.63 ns before the rising edge   0.47 ns after the edge
================ ================================ ===========================

The samples may therefore change only between 1.11 ns and 5.66 ns after
the rising edge at the slow corner, and between 0.47 ns and 6.89 ns at the
fast corner. Both intervals contain the falling edge of ``clk_core``
(3.76 ns). A launch register in the ADC clocked on the falling edge at the
block's pin meets the window at both corners with up to 1.90 ns from that
edge to the pin. A launch on the rising edge must reach the pin no earlier
than the hold time above.

The receiver is supported for a chip amplitude of 14 to 20 LSB with noise
of up to 5 LSB rms on each part (interface specification, section 3), so
the chip's gain control must hold the ADC's input in that range.

4.3 Port budgets
----------------

The port budgets of the block are listed in the following table. They count
from the mean clock arrival at the block's registers, which the delivered
constraints name as a reference register. Each input is assumed driven by
an ``sg13g2_buf_4`` and each output loaded with 20 fF.

============ =========== ============== =============== ==================================================
Group        Clock       Input delay    Output delay    Ports
============ =========== ============== =============== ==================================================
Samples      clk_core    0.0 to 2.7 ns  -               ``smp_data``, ``smp_valid``, ``smp_cs``
MAC inputs   clk_mac     0.0 to 5.0 ns  -               ``cfg_tdata``, ``cfg_tvalid``, ``cfg_tlast``,
                                                        ``dout_tready``
MAC outputs  clk_mac     -              0.0 to 5.0 ns   ``dout_tdata``, ``dout_tvalid``, ``dout_tlast``,
                                                        ``dout_tuser``, ``cfg_tready``
Scan, core   clk_core    0.0 to 2.25 ns 0.0 to 2.25 ns  ``scan_in[0:6]``, ``scan_out[0:6]``
Scan, MAC    clk_mac     0.0 to 2.25 ns 0.0 to 2.25 ns  ``scan_in[7]``, ``scan_out[7]``
============ =========== ============== =============== ==================================================

In scan shift both clocks run at 40 ns and the scan ports take 12.0 ns in
place of 2.25 ns. The clock uncertainty is 0.225 ns (``clk_core``) and
0.30 ns (``clk_mac``) for setup and 0.05 ns for hold, and the derates are
±5%. The constraints hold three groups of exceptions, each with its reason
in the file. The paths from ``rst_core_n`` and ``rst_mac_n`` to their
synchronizers are bounded to 7.52 ns without a removal check. The
crossings between the two clocks are bounded to 7.52 ns without a hold
check. ``scan_en`` and ``test_mode`` are held low in functional mode and
high in scan shift.

Seen from the MAC, the ``dout_*`` outputs change between 1.22 and 1.52 ns
after the ``clk_mac`` edge at the pin at the slow corner and between 0.50
and 0.59 ns at the fast corner, and ``cfg_tready`` between 1.44 and 1.48 ns
(slow) and 0.57 and 0.58 ns (fast) (``scripts/port_window.py``, models
without derates).

5 Resets
========

Each reset is active low, asserted asynchronously and released
synchronously in its own domain, at the second rising edge of that domain's
clock after the pin rises. Each must be held low for at least 16 cycles of
``clk_mac`` and 16 cycles of ``clk_core``, 160 ns at the nominal clocks.
The resets may be released in either order. Their outcomes are listed in
the following table (the specification, section 9.2).

====================== ==================================== =========================================
Reset                  Core side                            MAC side
====================== ==================================== =========================================
``rst_core_n`` alone   restarts in idle with the default    finishes the word in hand, discards the
                       configuration                        unread words, sends one status word with
                                                            ``core_reset``, then holds ``dout_tvalid``
                                                            and ``cfg_tready`` low until the core has
                                                            left reset
``rst_mac_n`` alone    keeps its configuration, drops and   restarts, with ``dout_tvalid`` and
                       counts the frames that overlap the   ``cfg_tready`` low in reset
                       reset, and resumes with the next
                       frame
Both                   restarts                             restarts, without a core-reset word
====================== ==================================== =========================================

A core reset that begins while an earlier core-reset word waits, or in
the cycle after that word is taken, sends one more word. ``cfg_tready``
falls at the third ``clk_mac`` edge after ``rst_core_n`` falls. Release
1.2 sent no second word and lowered ``cfg_tready`` one edge earlier.

6 Scan
======

Full scan uses eight chains, listed in the following table. Both clocks run
at 40 ns (25 MHz) during shift.

======= =========== ======== ================================
Chain   Clock       Flops    Ports
======= =========== ======== ================================
0 to 6  clk_core    946, 947 ``scan_in[0:6]``, ``scan_out[0:6]``
7       clk_mac     233      ``scan_in[7]``, ``scan_out[7]``
======= =========== ======== ================================

``test_mode`` is high for the whole test. It bypasses the reset
synchronizers, so that each reset pin acts on its domain directly.
``scan_en`` is high to shift and low to capture, and also holds every clock
gate open. In functional mode both are low and ``scan_out`` is low.

7 Power
=======

The standard-cell power of the block is listed in the following table
(SRAMs excluded). It was measured on the final netlist at the typical
corner with extracted wires and the activity of a gate-level run of the
block's testbench, over the power windows that the bench prints and over
the whole runs.

============================ ========== =============== ========== ===============
Load                         Window     Share of full   Whole run  Share of full
============================ ========== =============== ========== ===============
Full load, SF 4              70.89 mW   100%            58.45 mW   100%
SF 16                        43.62 mW   61.53%          39.81 mW   68.10%
Idle                         6.58 mW    9.27%           6.67 mW    11.42%
============================ ========== =============== ========== ===============

Sign-off gives 60.18 mW for the whole block under the workload at the
typical corner, the six SRAMs taking 2.82 mW of it. SF 16 exceeds the
specification's 55% of full load, and the item is open
(``signoff/pending``).

8 Read-back of the views
========================

Each view is read back by the tool the chip integration would use, and
``make views`` fails when one is missing or out of tolerance. The checks
are listed in the following table (views of the release run).

=========== ============================= =============================================================
View        Tool                          Check and result
=========== ============================= =============================================================
LEF         OpenROAD, fresh session       size 1,848.00 × 1,319.22 µm, 193 pins with the DEF's names,
                                          layers and shapes, supply on TopMetal1 only, obstructions on
                                          Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
GDS         KLayout                       top cell ``bbrx``, bounding box equal to the die, no
                                          TopMetal2 shape
Liberty     OpenSTA, block in a top       141 inputs and 36 outputs against the flat extracted block,
                                          every port delay at zero at its clock pin
=========== ============================= =============================================================

The scan outputs and the test controls are constant in functional mode and
have no arcs. The reset pins' arcs are reported but not judged, because the
constraints bound them with a maximum delay from the pin. The largest
differences between the models and the flat extracted block are listed in
the following table. Both sides are compared without derates, because the
models leave them out.

========================= ======= ================================ ================================
Check                     Ports   Slow, largest difference         Fast, largest difference
========================= ======= ================================ ================================
Setup at inputs           141     < 1 ps                           < 1 ps
Hold at inputs            141     < 1 ps                           < 1 ps
Clock-to-output, late     36      1 ps                             1 ps
Clock-to-output, early    36      1 ps                             1 ps
========================= ======= ================================ ================================

The models have one clock-to-output arc for the early and the late path.
For every output, ``cfg_tready`` included, that arc lies within 1 ps of
the block's early and late paths. The models carry no derates, so the chip
must add the block's on-chip variation as margin: up to 0.228 ns of setup
(``smp_valid``) and 0.128 ns of hold (``scan_in[6]``) at the slow corner,
and 0.090 and 0.054 ns at the fast corner. The read-back
allows 25 ps on inputs and outputs, and 250 ps on the early arc of
``cfg_tready``.

9 What was run and what was not
===============================

Sign-off of the release run read the layout flat with the SRAMs as the
kit's black boxes in DRC and LVS, so their insides were not checked, and
density was not checked. DRC, LVS, the antenna and routing checks are
clean, and timing passes in both modes at every corner (setup +0.126 ns at
the slow corner, hold +0.039 ns at the fast corner).

The views were read back as in section 8. No chip top was built with the
views, so routing to the pins, the TopVia2 joins, the antenna diodes at the
edge and the chip's timing with the models are not checked. No typical
timing model is written. Scan chains are not traced by sign-off, and were
flushed in simulation instead.
