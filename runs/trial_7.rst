.. ============================================================================
.. trial_7.rst : ECO rounds on the extraction, clock sizing, release run
.. ============================================================================

=================================================
Run trial-7: ECO Rounds, Clock Sizing and Release
=================================================

Starting point
==============

Trial-6 ended on s9n (RTL 1a611d9) with setup −0.057 ns on one endpoint,
hold −0.125 ns at the slow corner and −0.093 ns at the fast one, two slew
and five capacitance pins over their limits, and a clk_core tree of
2.811 ns insertion delay and 0.918 ns skew on extracted wires. Its ECO
stage met setup but failed the sign-off routing check on 8,664 Metal2
minimum-area shapes. The RTL and the flow up to routing are unchanged in
this run, so the routed block of each variant below is s9n's.

Minimum-area patches
====================

The detailed router writes each minimum-area patch as a rectangle in the
net's wire. The trial-6 ECO extracted the block, repaired it, routed it
again and extracted it once more before writing the database. A DEF of
s9n written before and after ``extract_parasitics`` in one session shows
the cause:

.. code-block:: text

   RECT entries in 6_final.def of s9n     110,470
   after extract_parasitics               196

Extraction orders the wires of every net again and drops the patches, so a
database written after it fails the routing check. The ECO stage now runs
every extraction in a session of its own (``flow/scripts/eco_extract.tcl``),
and the repair session (``flow/scripts/eco_repair.tcl``) reads the SPEF
and never extracts.

ECO stage
=========

The stage (``flow/scripts/eco.sh``) runs up to three rounds. Each round
extracts the block, repairs it on the extraction, legalizes only new and
resized cells, and routes again only the nets that it changed. A round
that finds nothing to repair ends the loop. The resizer needed several
changes before it ran on a routed block:

================================ =============================================
Seen                             Change
================================ =============================================
Signal 11 in ``SwapPinsMove``,   The resizer follows global routes on a routed
``makeBufferedNetGroute`` and    block, and the session had none. The block is
``GlobalRouter::addDirtyNet``    routed globally before the repair.
RSZ-0074 "Failed to build tree   Setup is repaired by sizing and pin swaps
from global routes"              only (``-sequence sizeup,swap``).
Stale parasitics after hold      The extraction is read once. Nets that the
buffers (STA-1651 on the         repair changes take placement estimates, and
re-read SPEF), hold −0.028 ns    the next round extracts them.
Slew at SRAM pins behind delay   Hold buffers are plain buffers (delay cells
cells (trial-6)                  are set dont-use in the ECO session).
Slew and capacitance pins that   Each driver of a pin over its limit is made
placement estimates miss         larger on the extraction
                                 (``flow/scripts/eco_size.tcl``); a delay cell
                                 becomes a buffer.
Clock trunk nets open (3) and    Trunk nets lose their non-default rule and
minimum-area shapes on them (7)  are routed again with the default rule.
after routing in the ECO
session (s10); a later round
stopped on them (s10b)
================================ =============================================

Clock tree
==========

The routed tree of s9n misses both limits on extracted wires. The sink
arrivals at the slow corner were spread as follows (``scripts/clock_tree_check.tcl``
with a dump of every sink, sign-off's SPEF):

.. code-block:: text

   arrival (ns)   1.9  2.0  2.1   2.2  2.3  2.4  2.5  2.6  2.7  2.8
   sinks          161  776 1527  2253  954  137   96   46  213   66

The late sinks hang on nets that run between the channels of the SRAM
column. A clock net cannot cross an SRAM row below Metal5, so such a net
runs round the row's west end. The tree builder estimates it by its
straight length: extracted, ``clknet_3_5_0_clk_core`` had 0.295 pF against
an estimate of 0.075 pF, and ``delaynet_43_clk_core`` 0.332 pF against
0.139 pF (nominal capacitance, placement estimates).

Five changes to the tree builder were tried on the s9n placement and
judged on global routes (``estimate_parasitics -global_routing``, slow
corner). The same judge gives 2.751 ns and 0.687 ns for the s9n tree, whose
extraction reads 2.811 ns and 0.918 ns, so it is optimistic on skew.

======= ============================================== ========= ======= ========
Variant Settings                                       Insertion Skew    Crossing
                                                                         nets
======= ============================================== ========= ======= ========
s9n     trial-6 tree                                   2.751 ns  0.687   10
ctsE    clock gates clustered by 4 within 100 µm       2.804 ns  0.798   9
ctsF    as ctsE, a buffer every 250 µm                 2.732 ns  0.699   9
ctsG    one tap buffer at the west mouth of each       3.705 ns  0.919   4
        channel, gated like a clock gate
ctsI    taps only for channels of up to 8 sinks,       3.539 ns  1.029   n/a
        gates by 4 within 150 µm
ctsJ    as ctsI, a buffer every 250 µm                 3.182 ns  0.622   n/a
======= ============================================== ========= ======= ========

Clustering the clock gates kept the leaves local, but the top of the tree
still crossed the rows. The taps removed most crossings, but the tree
builder balanced every other branch against a tap's subtree (tap, its own
tree, the clock gate and the gate's tree) with chains of up to twelve delay
buffers, and the insertion delay rose by up to 1 ns. No change to the tree
builder was kept.

The ECO stage instead sizes the clock buffers on the extraction
(``flow/scripts/eco_clock.tcl``). Each step tries one size up for every
buffer on the path of the latest sink and one size down on the path of the
earliest, keeps the change that lowers the larger of the two misses, and
stops at 2.6 ns of insertion delay and 0.5 ns of skew, 0.1 ns inside the
specification's limits. On s9n:

.. code-block:: text

   clock before sizing: latest 2.811 ns, earliest 1.892 ns
   clock: clkbuf_3_5_0_clk_core sg13g2_buf_8 to sg13g2_buf_16, latest 2.693 ns, earliest 1.892 ns
   clock: clkbuf_2_2_0_clk_core sg13g2_buf_8 to sg13g2_buf_16, latest 2.633 ns, earliest 1.904 ns
   ...
   clock after sizing: latest 2.386 ns, earliest 1.904 ns, 9 buffers resized

The buffers driving the long nets were made larger, and nothing was
balanced with delay.

Trial variants
==============

Each variant is s9n's routed block with the ECO stage of its state, at
the flow's thread count unless stated.

======= =================================== ==========================================================
Variant ECO                                 Result
======= =================================== ==========================================================
s10     first round routes every net,       setup +0.133 ns, hold −0.028 ns (5 endpoints, stale
        second round only changed nets,     SPEF), 1 slew and 2 capacitance pins over; sign-off
        eight threads                       routing: 3 trunk nets open, 7 minimum-area shapes on them,
                                            no other minimum-area shape
s10b    every round only changed nets       after round 1: setup +0.124 ns, hold +0.014 ns, 1 slew
                                            pin behind a delay cell; round 2 stopped in detailed
                                            routing on the trunk nets (checkConnectivity)
s10c    as s10b, trunk nets without their   three rounds, the third with nothing to repair; full
        rule, delay cells over a limit      sign-off run with ``--record``: SIGNOFF PASS, 29 checks
        made buffers (269a68a)              pass; ``runs/signoff.csv`` written from it
======= =================================== ==========================================================

The rounds of s10c, each read on its own extraction:

.. code-block:: text

   before the repair: setup -0.057 ns, hold -0.125 ns, 7 slew and capacitance pins over, clock 0.416 ns over
   before the repair: setup 0.124 ns, hold 0.018 ns, 0 slew and capacitance pins over, clock 0.007 ns over
   before the repair: setup 0.050 ns, hold 0.019 ns, 0 slew and capacitance pins over, clock 0.000 ns over
   [INFO FLW-0953] ECO: nothing to repair

Round 1 sized ten clock buffers and seven drivers for slew and capacitance
(three survivor read registers to ``sg13g2_sdfrbpq_2``, a delay cell to
``sg13g2_buf_2``, two inverters and a buffer), and added seven hold
buffers. Of the 87 nets that changed, 41 had wires, which were removed,
among them the four trunk nets (``clk_core``, ``net18636``,
``clknet_0_clk_core``, ``delaynet_70_clk_core``). Round 2 sized one clock
buffer and added hold buffers (11 new or resized cells, 24 nets changed,
2 of them with wires).

Release run
===========

The release run was made in a clean checkout with an empty ``build/``, as
``.ci/run`` starts, with an empty ``HOME``:

============ ======== ===================================================
Command      Commit   Result
============ ======== ===================================================
make route   775377d  every stage from synthesis; the routed database is
                      bit-identical to s9n's (same SHA-1 for
                      ``3_place.odb`` and ``5_3_fillcell.odb``)
make final   269a68a  ECO stage and finishing; the rounds repeat those
                      of s10c figure for figure
make views   269a68a  views written and read back: "every view read back
                      and within tolerance"
make signoff a3af8a7  every stage up to date; the sign-off run and the
                      own checks
============ ======== ===================================================

The commits between 775377d and a3af8a7 change the ECO scripts (before the
ECO stage ran), the Makefile's ``signoff`` and ``ci`` targets, the
records, ``runs/signoff.csv`` and ``signoff/pending``. No input of a stage
that had been built changed, and the stage script reran nothing, since it
compares the content of each input. The run was split this way to start
the long stages while the ECO stage was still being tried on s10b and
s10c. Its results follow.

Timing exceptions
=================

Each mode's constraints hold six path exceptions, and the case analysis on
``scan_en`` and ``test_mode`` brings the count to 14. The endpoints that
each exception covers, from the sign-off tool's audit at the slow corner,
are listed in the following table.

===== ============================================== ============= =========
Mode  Exception                                      Between       Endpoints
===== ============================================== ============= =========
func  ``set_max_delay 7.52`` from the reset ports    port, clocks  6
func  ``set_false_path -hold`` from the reset ports  port, clocks  6
func  ``set_max_delay 7.52`` clk_core to clk_mac     two clocks    13
func  ``set_max_delay 7.52`` clk_mac to clk_core     two clocks    64
func  ``set_false_path -hold`` clk_core to clk_mac   two clocks    13
func  ``set_false_path -hold`` clk_mac to clk_core   two clocks    64
shift ``set_max_delay 7.52`` from the reset ports    port, clocks  5,897
shift ``set_false_path -hold`` from the reset ports  port, clocks  5,897
shift ``set_max_delay 7.52`` clk_core to clk_mac     two clocks    12
shift ``set_max_delay 7.52`` clk_mac to clk_core     two clocks    63
shift ``set_false_path -hold`` clk_core to clk_mac   two clocks    12
shift ``set_false_path -hold`` clk_mac to clk_core   two clocks    63
===== ============================================== ============= =========

The sum is 166 endpoints in func and 11,944 in shift, the 12,110 of the
38,797 timed endpoints that sign-off reports. In shift mode ``test_mode``
routes the reset ports straight to every flop's reset pin, so the reset
exceptions reach 5,897 flops there and only the six synchronizer flops in
func. Every cross-clock exception starts and ends in different clocks, and
the reset exceptions start at a port. The audit's lists of paths inside
one clock that an exception changes are empty in both modes, so no
exception covers a path inside one clock.
