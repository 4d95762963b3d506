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

The latency of each part of the release run's tree, against the plan's
1.0 ns of trunk, 0.3 ns of clock gate and 1.0 ns of branch, is given in the
following table (slow corner, sign-off's SPEF, the 163 clock gates of
clk_core; measured with a short OpenSTA script that is not kept in the
repository).

====================== ========== ================
Part                   Plan       Release run
====================== ========== ================
Port to gate ``CLK``   1.0 ns     1.363 to 1.905 ns
Gate ``CLK`` to        0.3 ns     0.171 to 0.282 ns
``GCLK``
Gate ``GCLK`` to       1.0 ns     0.251 to 0.496 ns
register
Port to register       2.3 ns     1.938 to 2.419 ns
====================== ========== ================

The trunk takes about 0.9 ns more than planned, since the tree builder
hangs each clock gate on a leaf of an H-tree over the whole core, and the
branches below the gates, cloned to at most 48 registers, take less than
half of their share. The trunk keeps no non-default rule: the ECO stage
routes its four nets again with the default rule (section ECO stage).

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

Bench and mutants
=================

The configuration latency was settled at five ``clk_core`` cycles from the
cycle that holds the packet's last beat (the specification, section 8), as
the RTL does it, and the model was changed from its former 30 cycles after
the packet's start. Three cases were added inside existing runs, since all
twelve runs are in use: ``cfgedge`` (in ``config``) makes a set pending in
the cycle of an SFD and one cycle after another, so a latency of four or
six cycles changes the output; ``fade`` (in ``acq``) drives symbols near
zero after estimate updates; ``capstall`` (in ``backpressure``) overflows
the buffer in capture mode before the frame length is decoded. Every
earlier case gave identical expected files.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 97.2%, branches 95.7%
   PASS  mutants      2 of 2 items passed      29 of 30, control 19 of 20
           note: survivor 23 (all): rtl/vit_fifo.sv:73: u_vit.u_fifo.rd_ptr[0] stuck at 0
           note: survivor 94 (control): rtl/vit_fifo.sv:87: u_vit.u_bmu.next_first stuck at 0

Mutants 102 (``last_neg`` stuck at 1) and 109 (capture-mode overflow
length) are now caught, by ``fade`` and ``capstall``. Two survive:

* 94 is taken as equivalent. ``next_first`` matters only when the FIFO's
  head is not a frame's last symbol while the next entry is a new frame's
  first. ``rx_ctrl`` marks a frame's last symbol before the next frame's
  first can arrive, and moves the mark onto the newest entry when that
  symbol is dropped on a full FIFO, so the entry ahead of a first symbol
  is always marked last. This rests on reading the RTL of both modules; it
  was not proved.
* 23 matters only when a one-symbol pop leaves entries behind it, that is
  with two frames in the FIFO at once. That needs a second frame's first
  symbol within one decoder pad (at most 254 cycles) of the previous
  frame's end, with a carrier loss between, which a 512-symbol preamble
  does not allow. No case was written, and the model does not simulate
  FIFO overflow.

Results
=======

``make signoff`` of the release run took 3,740 s, with the own checks
beside the sign-off run. Its output, with long lines cut:

.. code-block:: text

   signoff 1.6d: bbrx (block, ihp-sg13g2); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  crossings    8 of 8 items passed, 51 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] nam...
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 71 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 197 s
   PASS  placement    3 of 3 items passed, 202 s
   PASS  antenna      1 of 1 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 260 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 261 s
   PASS  corners      12 of 12 items passed, 261 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  bench        16 of 16 items passed, 296 s
   PASS  lvs          11 of 11 items passed, 571 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_b...
   PASS  routing      6 of 6 items passed, 644 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  power        4 of 4 items passed, 1318 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       11 of 11 items passed, 1323 s
   PASS  coverage     3 of 3 items passed, 1486 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 97.2% by the design's own bench alone, which is what binds at a release
           note: branches: 95.7% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1668 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 58 of 21531 compare points rest on 20000 random cycles (u_fe.u_nco.phase[18...
   PASS  clocks       16 of 16 items passed, 2236 s
   PASS  constrained  19 of 19 items passed, 2236 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_mac_n
   PASS  sdc          23 of 23 items passed, 2236 s
   PASS  exceptions   3 of 3 items passed, 2236 s
   PASS  ir           2 of 2 items passed, 2462 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 192 points of...
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  mutants      2 of 2 items passed, 2795 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/vit_fifo.sv:73: u_vit.u_fifo.rd_ptr[0] stuck at 0 (Yosys's $aldff, pin...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): rtl/vit_fifo.sv:87: u_vit.u_bmu.next_first stuck at 0
   PASS  drc          3 of 3 items passed, 3729 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_b...
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbols_per_kcycle=1000 bench_decoded_bits_per_kcycle=500 synth_cells=1.0377e+05 die_area_um...
   SIGNOFF PASS bbrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_tree   PASS  CLOCK TREE PASS: insertion delay 2.419 ns, skew 0.481 ns over 6229 sinks
   gating       PASS  GATING PASS: 92.67 % of flops are gated
   scan_shift   PASS  SCAN PASS: 8 chains shift exactly their lengths (231 to 889 flops, 6454 in all)
   power        FAIL  POWER FAIL: sf16 is 72.53% of full load, over 55%, C + K is 55.38% of full load, over 40%
   tm2          PASS  TM2 PASS: no TopMetal2 in the block
   reset_x      PASS  RESET_X PASS
   OWN CHECKS FAIL: power (logs in /var/cache/bbrx/release/main/build/checks)
   make: *** [Makefile:135: signoff] Error 1
   MAKE SIGNOFF EXIT 2 after 3740 s

Sign-off passes every check, and the ``record`` check finds all 18 figures
within 2% of ``runs/signoff.csv``, which the full run of s10c wrote. The
lock check has nothing to compare in a checkout without the shared lock
folder; the full run of s10c in the working tree passed it. ``make
signoff`` exits non-zero because the own power check fails.

The figures before and after this run are listed in the following table.

=============================== ============================ ============================
Figure                          Trial-6 (s9n)                Release run
=============================== ============================ ============================
clk_core setup, slow            −0.057 ns, 1 endpoint        +0.050 ns
Hold, slow / typical / fast     −0.125 / −0.096 / −0.093 ns  +0.130 / +0.071 / +0.019 ns
Slew pins over                  2                            0
Capacitance pins over           5                            0
Routing check of the ECO        8,664 minimum-area shapes    pass
Insertion delay, skew (own)     2.811 ns, 0.918 ns           2.419 ns, 0.481 ns
Full load, typical              61.90 mW                     61.76 mW
Idle / full load                13.08%                       13.20%
SF 16 / full load               72.47%                       72.53% (open)
C + K / full load               55.35%                       55.38% (open)
Mutants, all / control          29 of 30 / 17 of 20          29 of 30 / 19 of 20
=============================== ============================ ============================

Not checked
===========

The SRAMs are black boxes in DRC and LVS, and density was not checked. The
netlist proof against the RTL leaves 58 of 21,531 compare points (the
NCO's top phase bits among them) to 20,000 random cycles, and both proofs
compare only with ``scan_en`` and ``test_mode`` low. Power comes from a
simulation without cell delays, so glitch power is left out. The views
were read back, but no chip top was built with them. The clock-tree
attempts were judged on global routes, which read the s9n tree's skew
0.23 ns lower than its extraction, so their figures rank the attempts but
are not sign-off figures.
