.. ============================================================================
.. design_review.rst : findings of the plan reviews and their coverage
.. ============================================================================

=========================
BBRX Design Review Record
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding is listed in the following table with its failing
case, severity, the change made, and the test or run that covers it. The
result column names the run that last exercised the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 27 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - high
     - A MAC reset in mid-payload of a 512-byte frame clears both pointers
       while the core keeps writing, so the MAC receives a headless frame
       marked good.
     - On a MAC reset alone the core drops the rest of the frame in progress
       without a status word and counts it in the next one.
     - bench ``reset_mac``
     - pass, commit d61599b
   * - R2
     - high
     - With the MAC stalled at SF 4 the buffer fills, the overflow status
       word has no slot, and a later frame vanishes without status.
     - The writer keeps one word for the status word; a frame that finds the
       buffer full is dropped whole and counted.
     - bench ``backpressure``
     - pass, commit d61599b
   * - R3
     - high
     - At 20 ppm a whole-chip slip puts a 90° step on every finger, the null
       of the decision-directed detector, and the CRC fails.
     - The timing loop steps the quarter-turn index with every whole-chip
       move and each finger changes tap on the first chip with the new index;
       the model does the same.
     - bench ``drift_pos``, ``drift_neg``
     - pass, commit d61599b
   * - R4
     - medium
     - A core reset while the MAC stalls on a beat with two frames queued
       cleared ``dout_tvalid`` mid-beat and lost the frames silently.
     - Only ``rst_mac_n`` clears ``dout_tvalid``; the MAC side finishes the
       beat, discards unread words and sends one core-reset status word.
     - bench ``reset_core``
     - pass, commit d61599b
   * - R5
     - medium
     - A MAC reset just before the core copies a staged set clears the
       staging registers inside the copy window, and a mixed set is applied.
     - Staging data registers have no reset; the core range-checks each set.
     - bench ``reset_mac``; sign-off ``crossings``
     - pass; crossings 8 of 8 on the routed block, runs trial-5 and trial-6
   * - R6
     - high
     - At SF 16 the always-running share K was left out of the power
       budget, giving 59.5% against 55%.
     - C + K ≤ 40% by design; C and K measured on the first synthesized
       netlist.
     - power split on the synthesized netlist; routed power figures
     - open: on the routed block (trial-6) idle is 13.08% of full load
       (61.9 mW) and passes, SF 16 is 72.47% and fails. Measured on the
       routed netlist, C is 25.21% and K 30.14% (clock tree 15.7 mW), so
       C + K is 55.35% against 40%; the chip-rate units take 22.7 mW at
       both SF 4 and SF 16.
   * - R7
     - medium
     - A 16-byte frame at SF 4 ends before its length leaves the traceback,
       so the next preamble is fed to the decoder.
     - Minimum payload of 32 bytes; a length outside 32 to 512 ends the
       frame with a status word.
     - bench ``b2b``, ``errors``
     - pass, commit d61599b
   * - R8
     - medium
     - A set sent during back-to-back frames was applied only in idle, which
       never comes while ``smp_cs`` stays high.
     - A pending set is applied at the end of each frame's data.
     - bench ``config``
     - pass, commit d61599b
   * - R9
     - medium
     - The throughput limits sit on the design rate, and a window measurement
       reads 499.2 against 500.
     - The figures come from the difference of two frames of different
       length, a whole number of bank periods and clock-phase periods apart.
     - bench ``workload``
     - pass: 1,000 and 500
   * - R10
     - low
     - The plan called the ACS array busy every cycle at SF 4, against the
       requirement of empty cycles with held operands.
     - Each ACS stage loads every second cycle at SF 4 and is gated in the
       other.
     - ACS hold checker (``tb/acs_hold_check.sv``) in the extra bench of
       coverage and mutants, runs ``workload``, ``acq`` and ``sf16`` (SF 4,
       8, 16)
     - pass; seen to fail on two broken copies of the decoder. The adders
       see new path metrics once per step, in the cycle after the selection,
       which at SF 8 and 16 is an empty cycle; they then hold.
   * - R11
     - medium
     - Gating the input registers from ``smp_valid`` clocks them about 1.3 ns
       ahead of the other port registers, against the port-register rule.
     - Registers loaded from a port are ungated with load enables.
     - ``signoff run --early``; full timing run; gating-share script
     - pass: sign-off ``clocks`` 16 of 16 on the routed block, gated
       share 92.67% (trial-6)
   * - R12
     - low
     - A core of exactly 1.4:1 plus the ring margin gives a die of 1.388:1.
     - The die is 1.4:1 and the core is derived inside it.
     - floorplan check in CI
     - pass, runs trial-4 to trial-6
   * - S1
     - medium
     - After a core reset the default set is in force while continuous
       traffic uses another; the set that the MAC sends is never applied,
       since neither idle nor a frame end comes.
     - A pending set is also applied in search and track, and the search
       restarts with it.
     - bench ``config`` (``cfgsearch``, ``cfgedge`` and a core reset under
       traffic)
     - pass, commit d61599b
   * - S2
     - medium
     - Each reset cleared flops of the other domain asynchronously, so a
       copy or a beat could be cut inside its setup window.
     - A foreign reset is synchronized on both edges and used as a
       synchronous clear; pointer and toggle synchronizers are one flop
       deeper than the foreign-reset synchronizers.
     - bench ``reset_mac``, ``reset_core``; sign-off ``crossings``
     - bench pass; sign-off ``crossings`` 8 of 8 (trial-6)
   * - S3
     - medium
     - A frame that starts during a long MAC reset loses its first words and
       is still delivered with a good status.
     - Every frame whose output overlaps the MAC reset as seen on
       ``clk_core`` is dropped and counted.
     - bench ``reset_mac`` (reset across a frame boundary)
     - pass, commit d61599b
   * - S4
     - medium
     - When ``smp_valid`` and ``smp_cs`` fall right after the last chip, the
       last symbols stay in the delay line and the frame is lost.
     - The line is drained with six zero words; carrier loss is declared
       only 24 cycles after ``smp_cs`` falls.
     - bench ``errors`` (isolated frame)
     - pass, commit d61599b

2 Change reviews
================

A change to the architecture of the symbol-rate or chip-rate datapath is
reviewed before its RTL by a reviewer who has only the specification and a
one-page description of the change. The review of the first SF 16 power
attempt (operand, estimate and decision registers of the fingers and the
combiner loaded once per symbol, ``runs/power_sf16.rst``) gave the
findings in the following table. The change is part of release 1.1
(``runs/trial_8.rst``). The RTL assertions named below sit in ``rake``,
and the extra bench binds the hold checker of the fingers and the combiner
(``tb/rake_hold_check.sv``) into every run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Test that exposes it
     - Status
   * - C1
     - high
     - The combiner's digit and estimate copies of a finger that a later
       search leaves off keep the last symbol of the earlier frame and bias
       every Re Z.
     - Back-to-back frames where the second channel has fewer paths, at
       SF 4, 8 and 16, in capture mode and after a search restart.
     - closed. Every placement clears the operands, the estimates and the
       combiner's copies of each finger, on or off. Case ``fewpaths`` (run
       ``acq``: 3 then 1 finger at SF 4, 3 then 2 at SF 8 and 16, back to
       back and after 300 cycles of failed searches); assertions
       ``placement_clears``, ``copies_match_operands`` and
       ``off_finger_adds_zero``, each seen to fire on a broken copy.
   * - C2
     - high
     - At SF 4 a cycle without a sample word leaves a gap between symbols.
       If the copy multiplexer follows the spreading factor instead of
       ``mrc_valid``, the copies take a second update in the gap.
     - SF 4 frames with gaps of one and several cycles at every phase, and
       an assertion that both copies equal the chosen estimate outside an
       update.
     - closed. The copies take the finger's next estimate, selected by
       ``place`` and ``mrc_valid``. Case ``gaps`` (run ``b2b``: gaps of 1,
       2, 3, 4, 6 and 9 cycles at every phase of the delay-line row and the
       decoder pairing); assertions ``copies_hold_chosen`` and
       ``copies_hold_candidates``, which fired on a copy whose multiplexer
       follows the spreading factor.
   * - C3
     - medium
     - The change assumes that every finger that is on has ``mrc_valid`` in
       the cycle of finger 0, which whole-chip tap moves may break.
     - Assertion ``mrc_valid[f]`` implies ``mrc_valid[0]``, with 20 ppm
       drift at SF 16 on the longest frame.
     - closed. Assertion ``valid_with_finger_0`` holds in every run,
       among them ``drift_pos`` and ``drift_neg`` (512 bytes at SF 16,
       ±20 ppm, 22 and 39 tap moves).
   * - C4
     - medium
     - The estimate copies sit behind a new multiplexer on the decision
       loop, which missed setup by 0.057 ns in trial-6.
     - Routed slack on the decision and estimate loops no worse than
       trial-6.
     - closed by 0.3 ps. Routed slack at the slow corner
       (``flow/scripts/report_loops.tcl`` on sign-off's extraction, four
       decimals): decision loop +0.0499 ns in release 1.1 (f2e3b1b,
       trial-9) against release 1.0's +0.0496 ns; the estimate loop has
       +0.600 ns against +0.693 ns and meets the period. The run of
       0b5cd4c (trial-8) had left the decision loop at +0.032 ns; the ECO
       stage now goes on until 0.06 ns, in up to five rounds, and reached
       +0.048 ns for the block.
   * - C5
     - medium
     - Sections 5.4 and 10.1 of the specification describe the write-back
       that the change removes.
     - Review of the amended text.
     - closed. Section 5.4 states that the decision holds until the next
       symbol, and section 10.1 that the registers load once per symbol.
   * - C6
     - low
     - A placement cancelled by ``search_start`` in its own cycle, reset
       values of the held copies, and the saving at full load are not
       shown.
     - A set pending in the ``search_done`` cycle, a core reset in track,
       and power on the routed netlist.
     - closed for the cases. ``fewpaths`` makes a set pending in the
       ``search_done`` cycle of a placement, and ``coresweep`` resets the
       core in track at SF 4 and 16. Every copy resets to zero like its
       source. On the routed block (run of 0b5cd4c) full load is 74.97 mW
       over the window against 74.74 mW in release 1.0, and the SF 16
       ratio 63.35% against 67.86%.

3 Findings of the release 1.0 review
=====================================

The review of release 1.0 gave two functional items, which release 1.1
closes. Both were found by the bench's core-reset sweep (case
``coresweep``) and shown on release 1.0's RTL before the fix. F3 is the
requirement that release 1.0 missed, and F4 the flow item of the trunk's
rule.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 27 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - F1
     - high
     - The decoder reset into a whole pad bank and read no symbol for 128
       cycles. A frame whose SFD was found up to 112 cycles after a core
       reset's release lost symbols to the full FIFO and closed with a
       length error or carrier loss (SF 4 offsets 80 to 108, SF 8 offsets
       97 to 104).
     - The decoder resets into the pad's last step, whose restart sets the
       start metrics, and the first frame starts in bank 1.
     - bench ``reset_core`` (case ``coresweep``, 37 resets at SF 4, 8 and
       16)
     - pass, run of 0b5cd4c (trial-8) and release run of f2e3b1b
       (trial-9)
   * - F2
     - high
     - After a bad length the frame's rest stays on the air, and a false
       SFD found 90 to 135 cycles later started a frame inside the
       decoder's pad, which does not read the FIFO. Symbols were dropped.
     - The receiver waits in idle for 256 cycles after a bad length, in
       the model and the RTL (the specification, section 2.2).
     - bench ``reset_core`` and ``errors``; the FIFO checks
       (``tb/fifo_check.sv``) count dropped symbols in every run
     - pass, run of 0b5cd4c (trial-8) and release run of f2e3b1b
       (trial-9)
   * - F3
     - medium
     - Registers of the fingers and the combiner loaded two or three times
       per symbol, against the requirement that operands hold still in
       empty cycles.
     - Change 1 of the SF 16 record (section 2).
     - extra bench, hold checker of the fingers and the combiner
     - pass, run of 0b5cd4c (trial-8) and release run of f2e3b1b
       (trial-9)
   * - F4
     - medium
     - The ECO stage routed the four clock trunk nets again without their
       non-default rule, after the detailed router had left them open
       under it.
     - The detailed router breaks a wide wire that it reads back from the
       database; every ECO round and antenna repeat removes the trunk's
       wires and keeps its rule, so the trunk is routed from nothing
       under it (f2e3b1b).
     - sign-off ``routing``, ``lvs`` and ``drc``;
       ``flow/scripts/report_trunk.tcl`` on the final database; own clock
       tree check
     - pass, release run of f2e3b1b (trial-9): rule on all four trunk
       nets, insertion delay 2.459 ns, skew 0.496 ns

4 Findings of the release 1.2 plan review
=========================================

The plan of release 1.2 (the specification, section 10.1) was reviewed
against the power budget, the loop latencies and the slow-corner timing of
release 1.1, with the rank inventory of run record trial-10. Its findings
are listed in the following table. The bench and its cases are locked for
this release, so a finding that needs a new case is covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 27 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - G1
     - high
     - A front-end rank taken out moves every row one cycle earlier against
       ``rx_ctrl``, whose control comes from the ports. A delayed loop
       correction restores both loops but not the port-to-row latency: in
       ``cfgedge`` a set made pending in the SFD's cycle then waits for the
       frame instead of restarting the search, and searches started from
       the port see rows one word later.
     - No rank comes out of the front end. Ranks are narrowed instead, at
       the same cycles.
     - bench, all runs, on the merged interpolator with the timing loop's
       error delayed one cycle
     - fails as found: ``config`` (``cfgedge`` 27 words for 19),
       ``acq`` and ``reset_core``; release 1.2 keeps every rank
   * - G2
     - high
     - A merged or narrowed rank lengthens a stage. Estimated from release
       1.1's routed paths, every merge of two chip-rate stages leaves
       -0.4 to -5.4 ns of slack at the slow corner.
     - A change is taken only where its stage keeps its release 1.1
       slack at clock-tree synthesis; the interpolator's narrower stage 1
       (+0.04 and -0.01 ns against +0.84 ns) is not taken.
     - slack at clock-tree synthesis of each candidate; sign-off ``slack``
     - pass, run B of trial-10 (8630409): derotator stage 1 -0.25 ns at
       clock-tree synthesis against -0.46 ns, sign-off ``slack`` 39 of 39;
       release run of release 1.2 (ea5036e): ``slack`` 39 of 39, setup
       +0.214 ns
   * - G3
     - medium
     - The derotator's sums in stage 1 rest on S[i + 32] = -S[i] for every
       table entry and on the six low bits of each sum not reaching the
       rounded value. A table entry or a bit off changes the output row.
     - The identity was checked for all 64 entries, and the new derotator
       was compared with release 1.1's cycle by cycle over every sample,
       phase and quarter of one lane.
     - unit comparison (2^20 cases, 0 mismatches; a rounding mutant gave
       1,080,705); bench; mutants
     - pass: bench 16 of 16 in run B of trial-10 and in the release run of
       release 1.2; the ``rtl`` check leaves 61 compare points of the sums
       to random cycles
   * - G4
     - medium
     - The zero-delay activity holds no glitches. A deeper cone (a subtract
       ahead of the interpolator's product, the derotator's sums) may
       glitch more and take back what the flops saved.
     - Glitch activity of the changed cones from a timing-annotated
       gate-level simulation, before and after.
     - ``scripts/glitch_activity.py`` on the placed blocks of release 1.1
       and of the release run, 400 cycles in each window
     - found: the derotator's logic toggles 2.04 to 2.07 times its
       zero-delay count (weighted by net capacitance) against 1.63 to
       1.64 before, 0.7 to 1.2 mW more power, so a third to two thirds
       of the unit's saving is kept (run record trial-10, "Glitches")
   * - G5
     - medium
     - Smaller buffers below the gates slow the branches and move insertion
       delay, skew and hold, and the ECO's clock sizing may take them back.
     - Trunk delay chains shortened to their former arrival; the ECO sizes
       the clock to 2.6 ns and 0.5 ns as before.
     - own clock tree check on extracted wires; sign-off ``slack`` at every
       corner
     - run B (trunk settings, branches ``sg13g2_buf_8``): pass, 2.331 ns
       and 0.501 ns; views fail on ``cfg_tready``'s early arc in run A
       (0.254 ns) and in the preview of 569f732 (0.252 ns); with the
       ECO's sizing of G9 the preview of a1bba67 passes at 0.136 ns;
       release run: 2.292 ns and 0.460 ns, hold +0.036 ns (fast)
   * - G6
     - medium
     - C4's margin (0.3 ps) belongs to release 1.1's block; any change
       ahead of the ECO stage can lose it.
     - The ECO stage keeps its best round and goes on to 0.06 ns.
     - ``flow/scripts/report_loops.tcl`` on the release run
     - pass, run B of trial-10: decision loop +0.2484 ns; release run of
       release 1.2: +0.2442 ns
   * - G7
     - low
     - The ECO stage now stops at a round that does not improve and keeps
       an earlier block, whose wires must be as clean as the last round's.
     - The chosen block is the one that was extracted and listed in
       ``6_0_eco_rounds.txt``; finishing reads it.
     - sign-off ``routing``, ``drc`` and ``lvs`` on the release run; ECO
       run on release 1.1's routed block (round 3 kept at +0.0479 ns)
     - pass on release 1.1's block, in run B and in the release run of
       release 1.2 (``routing``, ``lvs``, ``drc``);
       run A kept a block with hold unmet, and the loop now goes on
       while no round has met hold (569f732)
   * - G8
     - low
     - Power of a placed block with wire estimates differs from the routed
       figure, so a candidate could be taken or dropped on the error.
     - Every candidate is compared with the same script on release 1.1's
       placed block (``scripts/power_placed.sh``).
     - release 1.1's placed block: 63.67% against 63.34% routed
     - pass
   * - G9
     - medium
     - The timing model has one clock-to-output arc for each port. The
       early and late paths of ``cfg_tready`` start at two registers, and
       the core reset's register, with seven loads on a
       ``sg13g2_sdfrbpq_1``, makes the late path 0.39 ns longer; with the
       new trunk the model's arc was 0.252 ns after the block's earliest
       path, over the read-back's 0.25 ns, and a hold check at the chip
       is that much optimistic.
     - The ECO stage makes the late path's first register larger while
       the two paths of an output lie more than 0.5 ns apart with
       derates (a1bba67). A liberty early arc with ``min_delay_flag`` was
       tried and is not read by OpenSTA.
     - ``make views`` (``flow/scripts/views_compare.py``) on the preview
       of a1bba67 and on the release run
     - preview of a1bba67: pass, 0.136 ns (slow), 0.056 ns (fast);
       release run: 0.136 ns (slow), 0.056 ns (fast). The receiver
       repair added loads to the core reset, and the preview of
       b86b54d stopped at 0.469 ns, so ``cfg_tready`` now comes straight
       from its register (677adf4); release run of release 1.3: both
       paths start at that register, and the arc lies within 1 ps of
       the block's earliest path at both corners

5 Findings of the receiver repair review
========================================

The repair of release 1.2's receiver defects changes the receiver states
and the core-reset word: the track count restarts on the preamble, no SFD
is taken within a frame's decoder flush, and each core reset sends its own
word (the specification, sections 2.2, 2.3, 6.2 and 9.2). The change was
reviewed against the specification and the reference model before the
release, with the cases worked in the model and rule C walked cycle by
cycle. The findings are listed in the following table. Cases that held
are back-to-back frames at SF 4, 8 and 16 with the 512-symbol minimum
preamble (16 cycles clear of the block at SF 4), the SFD's four leading
zeros against the restart, an inverted preamble, a phase slip in a long
preamble, a set pending during the block, and throughput at SF 4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 27 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - H1
     - high
     - SF 4: a frame cut by its transmitter, ``smp_cs`` seen low four
       cycles after its last chip, and the next frame right behind with
       a 512-symbol preamble. Its carrier loss ends the frame 24 cycles
       after ``smp_cs`` is seen low, and with a block of 512 cycles the
       next SFD fell one cycle inside it, so the frame was lost.
     - The block is the decoder's flush, 400 cycles: the last decoded bit
       comes at most 394 cycles after the frame end and the status word
       3 cycles later (specification, section 6.2), measured over 162
       frames of the bench.
     - case ``cutlag``; ``tb/flush_check.sv`` in every run
     - pass at 07d8d7c with 3 and 5 fingers; fails with the
       512-cycle block (a00eebc)
   * - H2
     - medium
     - An SFD ignored within the block leaves the receiver in track over
       that frame's coded data, where a window within two bits of the SFD
       comes with about 0.4% a symbol, so a false frame followed.
     - An SFD match that is not taken holds off the SFD until the next
       preamble window or entry to track.
     - cases ``flushend``, ``flushcap`` (ignored frames with random
       payloads)
     - pass at 07d8d7c; both fail without the skip
   * - H3
     - medium
     - A burst with a bad length and fewer than about 390 coded symbols,
       followed by a frame, lost that frame to the 512-cycle block.
     - As H1; a legal frame (at least 620 coded symbols) clears the
       400-cycle block.
     - as H1
     - as H1
   * - H4
     - medium
     - Three core resets while the first core-reset word waits: the rule
       did not say how many words follow.
     - The word after the one in hand stands for every core reset that
       began while that one was due or waiting (specification, section
       9.2).
     - case ``coreword3``
     - pass at 07d8d7c; fails on release 1.2
   * - H5
     - low
     - A MAC reset after two core resets whose words wait or are due:
       the rule did not say what becomes of them.
     - A MAC reset clears both, and the MAC side restarts.
     - case ``coreword_mac``
     - pass at 07d8d7c
   * - H6
     - low
     - A second core reset seen on ``clk_mac`` in the cycle in which the
       first word is taken, or one cycle later, when the output register
       has returned to its hold state: the second case sent no word.
     - The word that follows is loaded in the cycle of the take, and a
       core reset that begins in the hold state sends its own word.
     - case ``coresweep2``
     - pass at 07d8d7c; fails at one offset with a00eebc and at
       six with release 1.2
   * - H7
     - low
     - An endless preamble or a constant carrier keeps the receiver in
       track without a search.
     - None. A clean channel carries neither, and the frame after one is
       received.
     - review run in the model
     - not a fault

6 Findings of the receiver mend review
======================================

The mend of release 1.3's acquisition and timing defects changes the
searcher, the receiver control and the timing loop (specification, sections
2.2, 2.3, 5.2 and 5.7): the correlators sum 4-bit levels of the chip parts
in place of their signs, a search places the fingers only after a search
that also found a path, a symbol with Re Z = 0 is no preamble window, and
τacc runs an eighth of a chip past either end of the chip before a move.
The change was reviewed against the specification and the reference model
with cases worked in the model. The review first saw a version in which a
move back within 255 updates of a move was held at the wrap point; finding
J1 removed it. The findings are listed in the following table. Cases that
held are the thresholds' upper ends against a preamble of 14 LSB without
noise, half a chip from its peaks and with a second path of 0.42 (lowest
2·Emax / 3 of 149 at SF 4, 357 at SF 8 and 672 at SF 16 in the review's
model), ``smp_cs`` rising 6 to 200 cycles ahead of a frame at SF 8 and 16,
back-to-back frames at SF 4 with the 512-symbol minimum preamble, the
carry-save zero test of Re Z, and the widths of the new sums.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 27 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - J1
     - high
     - SF 4, ``t_kp`` = 1, ``t_ki`` = 0, chip amplitude 20, 5 LSB rms of
       noise: with moves back held for 255 updates, tint wound up against
       a pinned τacc and the loop swung from one hold to the other. 11 of
       48 frames were lost, none without the hold, and one run moved a
       finger off the line.
     - The hold is replaced by the margin: τacc runs up to 8,192 past
       either end of the chip, and the interpolator takes it limited to
       the chip, so the loop keeps its error feedback.
     - the review's 48 frames and its groups at (1, 0), (2, 1) and (3, 2)
       with a second path at ±20 ppm; settings sweep, gain groups; case
       ``wrap``
     - pass in the model at f638f16 (0 of 48, 0 of 360 lost); sweep in
       ``runs/settings_sweep.rst``
   * - J2
     - low
     - Noise of 5 LSB rms alone reaches the lowest SF 4 threshold, 128,
       in about 1.5 of 100,000 searches, and 200 at SF 8 in about 1 of
       100,000 (4-bit levels, vectorized copy of the searcher).
     - None in the design. A placement needs two such searches in a row,
       and a track on noise ends on symbol 1,024. The interface
       specification, section 3, gives the rate.
     - settings sweep at both ends of the thresholds with 5 LSB rms
     - see ``runs/settings_sweep.rst``
   * - J3
     - low
     - The specification, section 2.3, still let a search that found a
       path start track.
     - Section 2.3 gives the confirming search and its flag.
     - document
     - closed
   * - J4
     - low
     - The interface specification, section 3, cited a sweep of the
       sign-based searcher.
     - The sweep was run again on the mended model and its record
       rewritten.
     - ``scripts/settings_sweep.py``
     - see ``runs/settings_sweep.rst``
   * - J5
     - medium
     - SF 16 traffic: outside the passes the newest row is masked, but the
       code bits with which the row sums invert its chips follow the chunk
       counter, so the row-sum logic toggles in track and data at SF 8 and
       16 (1.65 mW of the SF 16 window against 0.19 mW at full load).
     - The chunk counter k is ANDed with ``collecting`` ahead of the code
       rotation, so the code bits and the row-sum logic hold still outside
       the passes at every SF. Row sums are loaded only in passes, so no
       word changes.
     - own check ``power`` by unit (``scripts/power_ratio.py``); ``make
       sim``
     - fixed in the sources (6fa9f70); SF 16 61.66% on the build of
       121ca05, not signed off (``runs/trial_14.rst``)
   * - J6
     - medium
     - SF 4, a second path of 0.41 at 3 chips, 5 LSB rms: the confirming
       search ranked hypotheses 0 and 3 within 2%, and the placement rule
       gives hypothesis 3 the tap d0 − 1, outside 4 to 8, so it took no
       finger and the frame failed its CRC (1 of 2,304 such frames).
     - At SF 4 the path 3 chips late also lies at the phase one chip before
       the first path, and noise made it h*. Finger 0 then sat at tap 4 with
       no tap below it, and the first path's main phase took no finger. The
       placement now reads other hypotheses as later paths first, and at
       SF 4 finger 0 takes tap 8 when h* mod 4 is 0 (specification, section
       5.2). At SF 8 and 16 a path more than h* mod 4 chips late still
       takes no finger, because finger 0 keeps its room for the drift.
     - case ``echo4``; settings sweep, SF 4 two-path group
     - pass at 121ca05 (``runs/trial_14.rst``, ``runs/settings_sweep.rst``)
