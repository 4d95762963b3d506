# BBRX baseband receiver

BBRX is the DSSS π/2-BPSK baseband receiver of a 4.48 GHz touch-transfer
transceiver, built as a hard macro on IHP SG13G2 at 133 MHz. It takes eight
6-bit complex samples per cycle from the ADC (532 Mcps, two samples per chip),
interpolates and derotates them, despreads them in a rake with a preamble
searcher and three fingers, decodes the rate-1/2 K=7 code with a 64-state
Viterbi decoder over four survivor SRAMs, checks CRC-32 and hands the payload
to the MAC over AXI4-Stream through two two-port SRAMs on its own clock. The
specification is in `doc/spec.rst`, the ports and packets in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

![Routed block of release 1.1](runs/images/bbrx_route_release_1_1.png)

**Status: release 1.1 signed off; release 1.2 not yet signed off.**
Release 1.1 is commit f2e3b1b. One `make signoff` of it, from a clean
checkout with an empty `build/` and an empty `HOME`, gave SIGNOFF PASS on
all 29 `signoff` checks in 140 minutes (the release run of trial-9,
`runs/trial_9.rst`); the project's own checks pass except the SF 16 power
ratio and the plan's C + K share, so `make signoff` exits with status 2.
Release 1.0 (a3af8a7) stays buildable (section "Release 1.0").

Main holds the candidate for release 1.2, which lowers power without
changing function (section "Release 1.2 candidate"). Its last full run
(run B of trial-10, commit 8630409) gave SIGNOFF FAIL on one pin 0.6 fF
over its capacitance limit and on the record file, which held release
1.1's figures, and passed the other 28 checks. The ECO stage now sizes
such pins (569f732) and the register that made the timing model's early
arc of `cfg_tready` 0.252 ns late (a1bba67); on run B's routed block the
views then passed at 0.136 ns against the 0.25 ns allowance
(`runs/trial_10.rst`, "Preview of a1bba67"). The record file is renewed
from that preview's block ahead of the release run.

Release 1.1 changes from release 1.0:

* After a core reset the decoder read no symbol for 128 cycles, so a frame
  found within about 112 cycles of the release lost symbols in the
  decoder FIFO (case `coresweep`, failing on release 1.0). The decoder now
  resets into a single pad step (621fd54).
* After a bad length, a false SFD in the rest of the frame could start a
  frame inside the decoder's pad and lose symbols. The receiver now waits
  in idle for 256 cycles after a bad length (the specification, section
  2.2; 621fd54).
* The finger operands, estimates and the combiner's copies and decisions
  loaded two or three times per symbol, against the requirement that
  operands hold still in empty cycles. They now load once per symbol
  (change 1 of `runs/power_sf16.rst`, 080e752), shown by a hold checker
  that fails on release 1.0 in 11 of 12 runs.
* The clock trunk keeps its non-default rule through the ECO stage, and
  the ECO rounds go on toward 0.06 ns of setup in up to five rounds; the
  release run ended at +0.048 ns after five (f2e3b1b, `runs/trial_9.rst`).
* The bench prints power windows, and the power ratios are read over them
  (the specification, section 10.1).

**RTL freeze** is declared at commit 1a611d9 with the die at 1,848.00 ×
1,319.22 µm (core 1,813.44 × 1,281.42 µm), which gives 53.8% utilization at
the start of placement. The RTL of release 1.0 is that of the freeze.
Release 1.1 changes the RTL after the freeze for the first three items
above, each commit naming the failing test or record that shows the miss
(080e752, 621fd54).


## Targets

The targets of the specification against release 1.1's release run
(trial-9, a clean checkout of commit f2e3b1b with an empty `build/`).
The figures of release 1.0 are in `runs/trial_7.rst` and, for the items
that changed, in section "Release 1.1". The plan's 32,000 cells was an
estimate; the planned size is the trial-6 count with three fingers, and no
cell was added or cut for size.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Despread symbols per 1,000 cycles at SF 4 | ≥ 1,000 | 1,000 | bench `workload` |
| Decoded bits per 1,000 cycles at SF 4 | ≥ 500 | 500 (66.5 Mb/s) | bench `workload` |
| Bench runs | 12 pass | 12 pass (16 of 16 items) | sign-off `bench` |
| RTL line and branch coverage | ≥ 90% | 97.2% lines, 95.5% branches | sign-off `coverage` |
| Mutants caught, all modules / control | ≥ 26 of 30 / ≥ 14 of 20 | 29 of 30 / 19 of 20 | sign-off `mutants` |
| Cells (planned size) | 52,180 logic cells with `NUM_FINGERS` = 3 | 52,193 logic cells, 6,459 flops | sign-off `size` |
| clk_core setup at 7.52 ns, slow corner | WNS ≥ 0 | +0.048 ns | sign-off `slack` |
| clk_mac setup at 10.0 ns, slow corner | WNS ≥ 0 | +1.183 ns | sign-off `slack` |
| Hold, every corner and mode | WNS ≥ 0 | +0.033 ns (fast), +0.074 ns (typical), +0.073 ns (slow) | sign-off `slack` |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | sign-off `electrical` |
| clk_core insertion delay | ≤ 2.7 ns | 2.459 ns | own check |
| clk_core skew | ≤ 0.6 ns | 0.496 ns | own check |
| Flops behind clock gates | ≥ 85% | 92.46% | own check |
| Idle power / full load, windows | ≤ 15% | 9.78% (7.33 of 74.96 mW) | own check |
| SF 16 power / full load, windows | ≤ 55% | 63.34% (47.48 of 74.96 mW, open) | own check |
| C + K of full load, window (plan) | ≤ 40% | 52.77% (C 24.06%, K 28.71%, open) | own check |
| Static IR drop per rail | ≤ 3% | 0.091% VDD, 0.088% VSS | sign-off `ir` |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off `drc`, `lvs` |
| Outline | 1.4:1, 54% start | 1,848.00 × 1,319.22 µm, 53.8% start, 59.3% routed | floorplan check, sign-off `placement` |
| Scan | 8 chains, 0 to 6 balanced | 890 flops in chains 0 to 4, 889 in chains 5 and 6, 231 in chain 7 (6,459 in all); shift simulation passes | floorplan check, own check |
| No TopMetal2 in the block | none | none | own check |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, and Python 3 with NumPy for the model. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, flow through placement, early checks, floorplan check |
| `make sim` | the twelve bench runs in Verilator |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow, one database per stage in `build/results`; `eco` repairs the routed block on its extraction in up to five rounds and routes again only what it changed; it stops at 0.06 ns of setup or at the first round that does not improve on a block with hold met, keeps the best round's block, makes drivers larger within 2% of their capacitance limit, and makes larger the late register of an output whose early and late paths lie apart; the clock trunk keeps its rule |
| `make views` | GDS, LEF, Liberty (slow, fast), netlists, SPEF (slow, fast) and SDC in `build/views`, each read back once |
| `make signoff` | the block from the sources, the full sign-off run and, beside it, the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `scripts/power_placed.sh RESULTS DIR` | power of a placed block after clock-tree synthesis, with placement wire estimates, through `power_ratio.py` and `power_units.py`, for judging a change before routing |
| `python3 scripts/glitch_activity.py --netlist ... --odb ... --spef ...` | timed against zero-delay toggles of the logic of the interpolator, derotator and fingers, in Icarus Verilog with a typical SDF (`--help` lists the arguments) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Open items

Open items stand in `signoff/pending`, with each figure and cause: the SF 16
power ratio and the plan's C + K share. The project's own checks, which
stand beside `signoff` for what it does not measure, are
`flow/scripts/check_floorplan.py` (floorplan and scan targets, in CI) and
`scripts/own_checks.sh` (clock-tree insertion and skew, clock-gating share,
power ratios over the power windows, TopMetal2, scan shift through every
chain, four-state reset simulation), which `make signoff` runs on the
routed block. `scripts/power_ratio.py --split` also gives C, K and S and
the power of each unit in each run, and `scripts/power_units.py` sums them
into the table of the specification, section 10.1.

Further open items:

* Release 1.2 has no release run yet. The candidate (a1bba67) passed
  `make views` on run B's routed block; its full sign-off is the release
  run.
* The ECO stage's rounds do not converge: the repair judges its pin swaps
  and resized cells on estimates of wires that routing then changes
  (`runs/trial_9.rst`, "What the repair claims"). Its hold repair reads
  SRAM input pins 0.04 to 0.2 ns more favourably than the extraction and
  inserted nothing for a −0.165 ns miss in run A of trial-10.
* The stage keeps the best round by setup first, so in run B it kept a
  block with +0.003 ns of hold over one with +0.033 ns and 0.6 ps less
  setup.
* The timing model gives `cfg_tready` one clock-to-output arc; its
  earliest path starts at another register than its latest, so the arc
  is later than the block's earliest path (0.18 ns in release 1.1,
  0.136 ns in the preview of a1bba67 after the ECO sized the late
  register), which the integration notes give the chip for its hold
  check.
* The despread trees of the fingers glitch most (timed toggles 1.9 to 2.5
  times the zero-delay count), and no power figure holds glitches.
* The decoder FIFO's drop and the sequencer's unpaired and close branches
  are no longer reached by any case, since the two fixes of release 1.1
  removed the overflows that reached them (branch coverage 95.5%).
* Mutants 23 and 94 of the decoder FIFO survive; the conditions under
  which they change nothing are checked in every run of the extra bench
  (`tb/fifo_check.sv`).

## Release 1.2 candidate

Release 1.2 lowers the block's power and keeps function, throughput and
the ports of release 1.1 bit for bit, with the bench and its cases locked.
The plan, its targets per unit and its review are in the specification,
section 10.1, and the design review record, section 4; the inventory,
every candidate and both full runs are in `runs/trial_10.rst`.

* The derotator's first stage holds the two NCO sums, with the quarter turn
  folded into the table index, in place of four products per lane: 152
  flops fewer, 1.76 mW less at SF 4 and 1.98 mW at SF 16 (7f8ce39).
* The clock trunk clusters the gates eight at a time within 250 µm, has no
  dummy loads and shorter delay chains: 3.73 mW against 4.54 mW (8630409).
* The ECO stage keeps its best round and goes on while no round has met
  hold (d5320a3, 569f732), and sizes drivers within 2% of their
  capacitance limit (569f732).
* The ECO stage makes larger the first register of an output's late path
  when its early and late paths start at different registers and lie
  more than 0.5 ns apart, so that the timing model's single arc stays
  near the early path (`cfg_tready`: 0.252 -> 0.136 ns, a1bba67).

| Target | Limit | Release 1.1 (f2e3b1b) | Run B of trial-10 (8630409) | Check |
|---|---|---|---|---|
| SF 16 / full load, windows | ≤ 55% | 63.34% (47.48 of 74.96 mW) | 62.01% (44.39 of 71.59 mW) | own check |
| SF 16 / full load, whole runs | | 68.02% | 66.79% | own check |
| Idle / full load, windows | ≤ 15% | 9.78% (7.33 mW) | 9.21% (6.60 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 52.77% | 51.82% | own check |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.459 / 0.496 ns | 2.331 / 0.501 ns | own check |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.0499 ns | +0.2484 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.600 ns | +0.448 ns | `flow/scripts/report_loops.tcl` |
| clk_core setup, slow corner | WNS ≥ 0 | +0.048 ns | +0.213 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.033 / +0.074 / +0.073 ns | +0.003 / +0.057 / +0.091 ns | sign-off `slack` |
| Capacitance, slow corner | Liberty limits | no pin over | 1 pin, 300.6 of 300 fF | sign-off `electrical` |
| Logic cells / flops | | 52,193 / 6,459 | 49,763 / 6,311 | sign-off `size` |
| Standard-cell area | | 982,706 µm² | 947,712 µm² | sign-off `record` |

No rank could come out of the front end: the case `cfgedge` fixes the
cycles from the sample port to the SFD check, and every merge of two
chip-rate stages is estimated at −0.4 to −5.4 ns of slack at the slow
corner. The smaller clock branch buffers (75406e7, run A) took the placed
block to 67.71 mW at full load, but the run stopped in `make views` on the
timing model of `cfg_tready` and ended its ECO stage with −0.009 ns of
hold at an SRAM pin, so they are out of the flow. Glitches, which the
zero-delay power leaves out, take back a third to two thirds of the
derotator's saving (`scripts/glitch_activity.py`).

## Release 1.1

Release 1.1 is commit f2e3b1b. It changes from release 1.0 what the status
above lists, adds the bench's core-reset sweep and the review cases of
change 1, binds the hold checker of the fingers and the combiner and the
decoder FIFO's checks into every run of the extra bench, reads power over
the windows that the bench prints, and exports the Makefile's defaults of
`PDK_ROOT` and `FLOW_HOME`, so that a run with only `PATH` and an empty
`HOME` set finds the kit. The ECO stage repairs the routed block with a
setup margin of 0.2 ns and stops when its extraction reads 0.06 ns of
setup or after five rounds, and routes the clock trunk under its non-default rule in
every round (`flow/scripts/report_trunk.tcl` lists the rule on the four
trunk nets of the final database).

The release run was one `make signoff` of f2e3b1b in a clean checkout with
an empty `build/`, started with only `PATH` and an empty `HOME` set; it
took 140 minutes and exited with status 2 from the own power check. Its
final database (SHA-1 fc352d62) is bit-identical to that of
trial-9a, which took the routed block of 0b5cd4c through the same ECO
stage. `runs/signoff.csv` was renewed with `signoff run --record` on the
release run's build (the same file as from trial-9a's). The routed block
is in `runs/images/bbrx_route_release_1_1.png` (`flow/scripts/layout_image.py`
on its final DEF).

| Target | Limit | Release 1.0 (a3af8a7) | Release 1.1 (f2e3b1b) | Check |
|---|---|---|---|---|
| clk_core setup, slow corner | WNS ≥ 0 | +0.050 ns | +0.048 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.019 / +0.071 / +0.130 ns | +0.033 / +0.074 / +0.073 ns | sign-off `slack` |
| Decision loop, routed slack | ≥ release 1.0 (review C4) | +0.0496 ns | +0.0499 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.693 ns | +0.600 ns | `flow/scripts/report_loops.tcl` |
| Clock trunk rule on the final database | `clock_trunk` | none (dropped in the ECO stage) | all four trunk nets | `flow/scripts/report_trunk.tcl` |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.419 / 0.481 ns | 2.459 / 0.496 ns | own check |
| Flops behind clock gates | ≥ 85% | 92.67% | 92.46% | own check |
| Idle / full load, windows | ≤ 15% | 10.03% | 9.78% (7.33 of 74.96 mW) | own check |
| SF 16 / full load, windows | ≤ 55% | 67.86% (50.72 of 74.74 mW) | 63.34% (47.48 of 74.96 mW, open) | own check |
| SF 16 / full load, whole runs | | 72.53% (44.79 of 61.76 mW) | 68.02% (42.06 of 61.83 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 53.06% | 52.77% (open) | own check |
| Hold checker of fingers and combiner | no change in a held cycle | fails in 11 of 12 runs | 0 in every run | extra bench |
| Decoder FIFO, symbols dropped | 0 | 4 to 106 per frame in `coresweep` | 0 in every run | extra bench |

Release 1.0's figures over the power windows come from its routed block
read by the new `scripts/power_ratio.py` (`runs/trial_8.rst`, "Power
windows"); its own check read the whole runs.

## Release 1.0

Release 1.0 is commit a3af8a7. `signoff` gives SIGNOFF PASS on it (29
checks pass; the lock check has nothing to compare in a checkout without
the shared lock folder). Two targets stay open, so `make signoff` exits
non-zero on the project's own power check:

* SF 16 power is 72.53% of full load against 55%.
* C + K is 55.38% of full load against the plan's 40%.

The release run was made from a clean checkout with an empty `build/`:
`make route` at commit 775377d, `make final` and `make views` at 269a68a,
and `make signoff` at a3af8a7. The commits between them change no input of
the stages already built, so every stage up to `views` was up to date at
a3af8a7 by the content of its inputs (`runs/trial_7.rst`). Its figures are
in `runs/trial_7.rst` and, for the items that release 1.1 changed, in the
table above.

To rebuild release 1.0, check out a3af8a7 into a folder of its own, with
an empty `build/`, and run `make signoff` with the kit and the flow named,
since its Makefile does not export their defaults:
`PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow make signoff`. That command
was not run again for release 1.1.
