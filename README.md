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

![Routed block of release 1.5](runs/images/bbrx_route_release_1_5.png)

**Status: release 1.5 is not signed off: the SF 16 power ratio is 61.53%
of full load against 55% (open, `signoff/pending`).**

Release 1.5 is commit 92f2340, the latest layout and the block that the
integration notes hand off. It mends three receiver defects of release 1.4
(section "Release 1.5"). One `make signoff` of it gave SIGNOFF PASS on
all 30 `signoff` checks, the `lock` check among them (the release run of
trial-15, `runs/trial_15.rst`, "Record and sign-off"). The project's own checks pass except the SF 16 power ratio
(61.53% against 55%) and the plan's C + K share (51.54% against 40%),
which stand in `signoff/pending`, so `make signoff` exits with status 2.
Releases 1.4 (b3bca1c), 1.3 (afd95ab), 1.2 (ea5036e), 1.1 (f2e3b1b) and
1.0 (a3af8a7) stay buildable (sections "Release 1.4" to "Release 1.0").

**RTL freeze** is declared at commit 1a611d9 with the die at 1,848.00 ×
1,319.22 µm (core 1,813.44 × 1,281.42 µm), which gives 53.8% utilization at
the start of placement. The RTL of release 1.0 is that of the freeze.
Release 1.1 changes the RTL after the freeze for the first three items
of its list, each commit naming the failing test or record that shows the
miss (080e752, 621fd54). Release 1.2 changes the derotator's RTL for power
only (7f8ce39), with function bit-exact against the locked bench and
cases. Release 1.3 changes `rx_ctrl`, `dout_axis` and `cfg_rx` for the
defects of its section, release 1.4 `searcher`, `rx_ctrl`, `combiner`
and `timing_loop` for those of its own, and release 1.5 `rx_ctrl`,
`combiner` and `searcher`, each commit naming the failing case or record.

## Targets

The targets of the specification against release 1.5's release run
(trial-15, commit 92f2340). Release 1.4's figures are in section "Release
1.5" and in `runs/trial_13.rst`, release 1.3's in `runs/trial_12.rst`,
release 1.2's in `runs/trial_10.rst`, release 1.1's in `runs/trial_9.rst`,
release 1.0's in `runs/trial_7.rst`. The plan's 32,000 cells was an
estimate; the planned size is release 1.4's count (the specification,
section 14), and no cell was added or cut for size.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Despread symbols per 1,000 cycles at SF 4 | ≥ 1,000 | 1,000 | bench `workload` |
| Decoded bits per 1,000 cycles at SF 4 | ≥ 500 | 500 (66.5 Mb/s) | bench `workload` |
| Bench runs | 12 pass | 12 pass (16 of 16 items) | sign-off `bench` |
| RTL line and branch coverage | ≥ 90% | 97.1% lines, 95.5% branches (96.7% and 94.8% by the design's bench alone) | sign-off `coverage` |
| Mutants caught, all modules / control | ≥ 26 of 30 / ≥ 14 of 20 | 29 of 30 / 19 of 20 | sign-off `mutants` |
| Cells (planned size) | 53,963 logic cells with `NUM_FINGERS` = 3 | 53,687 logic cells, 6,861 flops | sign-off `size` |
| clk_core setup at 7.52 ns, slow corner | WNS ≥ 0 | +0.1258 ns | sign-off `slack` |
| clk_mac setup at 10.0 ns, slow corner | WNS ≥ 0 | +1.04 ns | sign-off's slow SPEF in OpenROAD |
| Hold, every corner and mode | WNS ≥ 0 | +0.039 ns (fast), +0.081 ns (typical), +0.079 ns (slow) | sign-off `slack` |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | sign-off `electrical` |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.2064 ns | `flow/scripts/report_loops.tcl` |
| clk_core insertion delay | ≤ 2.7 ns | 2.329 ns | own check |
| clk_core skew | ≤ 0.6 ns | 0.492 ns | own check |
| Flops behind clock gates | ≥ 85% | 92.68% | own check |
| Idle power / full load, windows | ≤ 15% | 9.27% (6.58 of 70.89 mW) | own check |
| SF 16 power / full load, windows | ≤ 55% | 61.53% (43.62 of 70.89 mW, open) | own check |
| C + K of full load, window (plan) | ≤ 40% | 51.54% (C 23.41%, K 28.13%, open) | own check |
| Static IR drop per rail | ≤ 3% | 0.121% VDD, 0.105% VSS | sign-off `ir` |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off `drc`, `lvs` |
| Outline | 1.4:1, 54% start | 1,848.00 × 1,319.22 µm, 55.6% start, 60.7% routed | floorplan check, sign-off `placement` |
| Scan | 8 chains, 0 to 6 balanced | 946 or 947 flops in chains 0 to 6, 233 in chain 7 (6,861 in all); shift simulation passes | floorplan check, own check |
| No TopMetal2 in the block | none | none | own check |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, and Python 3 with NumPy for the model. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, flow through placement, early checks and floorplan check |
| `make sim` | the twelve runs of the bench and the fifteen of the case bench (`tb/bbrx_case_tb.sv`) in Verilator; `make sim FINGERS=5` runs both with `NUM_FINGERS` = 5 on a copy of the sources and cases generated again for five fingers |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow, one database per stage in `build/results`; `eco` repairs the routed block on its extraction in up to five rounds and routes every signal net again in each round; it stops at 0.06 ns of setup or at the first round that does not improve on a block that meets setup and hold with no pin over a limit, keeps the best round's block, makes larger the driver of every pin over or within 15% of its slew limit or within 10% of its capacitance limit, and a driver within 2% of its capacitance limit, buffers such a pin whose driver has no larger size, and makes larger the late register of an output whose early and late paths lie apart; the clock trunk keeps its rule |
| `make views` | GDS, LEF, Liberty (slow, fast), netlists, SPEF (slow, fast) and SDC in `build/views`, each read back once |
| `make signoff` | the block from the sources, the full sign-off run and, beside it, the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `python3 scripts/port_window.py build/views` | the sample-bus window, the ADC launch limit and the MAC output times from the views, as the integration notes, section 4, give them |
| `scripts/power_placed.sh RESULTS DIR` | power of a placed block after clock-tree synthesis, with placement wire estimates, through `power_ratio.py` and `power_units.py`, for judging a change before routing |
| `python3 scripts/glitch_activity.py --netlist ... --odb ... --spef ...` | timed against zero-delay toggles of the logic of the interpolator, derotator and fingers, in Icarus Verilog with a typical SDF (`--help` lists the arguments) |
| `python3 scripts/settings_sweep.py [--quick] [--only codes\|gains]`, `python3 scripts/settings_trace.py SWEEP INDEX` | the model over the spreading codes, thresholds, input levels and loop gains of the interface specification, section 3, failing when a supported setting loses a frame or moves a tap off the delay line; one run of it traced search by search |
| `python3 scripts/settings_rtl.py [SWEEP:INDEX ...]` | sweep runs as bench cases on the binary of `make sim`, against the model's words |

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

* SF 16 stays above 55%: the chip-rate units do the same work at every
  spreading factor and take 27.7 mW of SF 16's 44.4 mW, no front-end rank
  can come out with the function bit-exact (case `cfgedge`) and the slow
  corner met, and the three attempts measured with the clock tree in
  (derotator sums, trunk settings, smaller branch buffers) are in
  `runs/trial_10.rst`. Release 1.5 reads 61.53%, release 1.4 63.79%,
  release 1.3 61.61% and release 1.2 62.00%. Release 1.4's rise came from
  the searcher's row-sum logic, which release 1.5 holds still outside the
  passes (section "Release 1.5").
* The ECO stage's rounds need not converge: the repair judges its pin
  swaps and resized cells on estimates of wires that routing then changes
  (`runs/trial_9.rst`, "What the repair claims"). Releases 1.3 and 1.4
  reached the target in their second round, release 1.5 in its fourth. Its hold repair reads
  SRAM input pins 0.04 to 0.2 ns more favourably than the extraction and
  inserted nothing for a −0.165 ns miss in run A of trial-10.
* Incremental routing in the ECO stage broke nets that a round had not
  changed: DRT-0206 in the first rounds of run 12d, release 1.3's release
  run and release 1.4's build, and 22 open nets without a message in the
  build of 121ca05. The cause is not known, and every round now routes
  every signal net again.
* The stage ranks its rounds by hold met, then setup met, then misses,
  then setup, so a block with less hold margin can be kept for a fraction
  of a picosecond of setup (run B of trial-10 kept +0.003 ns of hold over
  +0.033 ns).
* The despread trees of the fingers glitch most (timed toggles 1.9 to 2.5
  times the zero-delay count), and no power figure holds glitches.
* The decoder FIFO's drop and the sequencer's unpaired and close branches
  are no longer reached by any case, since the fixes of releases 1.1 and
  1.3 removed the overflows that reached them (branch coverage 95.5%).
* Mutants 23 and 94 of the decoder FIFO survive; the conditions under
  which they change nothing are checked in every run of the extra bench
  (`tb/fifo_check.sv`).
* The supported codes, thresholds, input levels and loop gains of the
  interface specification, section 3, come from a sweep of the model
  (`scripts/settings_sweep.py`, `runs/settings_sweep.rst`), which received
  all 30,882 frames of supported settings. The sweep's runs are the
  model's; the RTL ran 25 of them (`scripts/settings_rtl.py`). Noise
  between 0 and 2 LSB rms and other chip pulses than the model's were not
  run.
* At SF 8 and 16 a second path more than h* mod 4 chips after the first
  takes no finger, since finger 0 keeps four chips of room for the drift
  (specification, section 5.2). The sweep received those frames on the
  first path.
* The SFD is hunted only in the 47 symbols after a preamble window, so a
  burst that brings no frame gives a length-error word in 6 to 14% of
  bursts and, by the spread of the lengths read, a false frame in about
  one of 2,300 bursts with a coded stream. None was seen in 6,000 bursts
  of the model (`scripts/burst_runs.py`, interface specification,
  section 3).
* A frame whose last preamble window lies more than 47 symbols before the
  end of its SFD is missed. In the settings sweep this happened only at
  the unsupported gains t_kp = t_ki = 0 (`runs/settings_sweep.rst`).
  After a core reset in data that leaves less than a preamble ahead of an
  SFD, the frame is lost, as for core reset 37 of `coresweep`
  (`runs/trial_15.rst`).
* The router can leave a Metal2 space that rule M2.b (0.21 µm, measured
  Euclidean) breaks within one net's own metal, since the technology LEF
  holds Metal2 spacing between different nets only. A `make signoff` of
  6304e51 failed `drc` on one such place, which a rebuild of 6304e51
  repeated in the ECO stage's second round: two inner corners of net
  `_067750_` 0.2099 µm apart, where a jog ends 5 nm off its track beside a
  via. The release run's layout has none, and the flow was not changed
  for it (`runs/trial_15.rst`, "Metal2 spacing").

## Release 1.5

Release 1.5 is commit 92f2340. It mends three receiver defects of release
1.4 and holds the searcher's code still outside its passes. The rules are
in the specification, sections 2.2 and 5.2, the supported input in the
interface specification, section 3, the cases and runs of the first three
items in `runs/trial_14.rst`, and the SFD hunt and the layout in
`runs/trial_15.rst`.

* A track on a near-silent line was held by its noise: fifteen symbols of
  Re Z = 0 and one of Re Z > 0 made a preamble window, so the track
  outlasted the line and took the next frame at the old code phase. A
  window now needs sixteen strong symbols (Re Z outside −64 to 63) in a
  row (6fa9f70, case `quiet`).
* At SF 4 a second path 3 chips after the first, made h* by noise, left
  the first path's main phase without a finger, and the frame failed its
  CRC. Later paths now take the taps below finger 0, and at SF 4 finger 0
  takes tap 8 when h* mod 4 = 0 (121ca05, case `echo4`).
* The searcher's code bits followed the chunk counter outside the passes
  at SF 8 and 16, so its row-sum logic toggled in track and data (design
  review record, J5). The counter is held at 0 there (6fa9f70).
* An SFD was taken on any track symbol up to symbol 1,023 of the count, so
  after a burst whose SFD was missed a false SFD in its coded stream could
  read a valid length and hold the receiver in data over the next frame.
  The SFD is now hunted only after a preamble window of the track, up to
  symbol 63 of the count (8a4eaa4, case `burst`).

| Item | Result | Check |
|---|---|---|
| Runs of the locked bench and of the case bench, 3 and 5 fingers | 27 of 27 pass each (`make sim`, `make sim FINGERS=5`) | own bench |
| New cases against the RTL before each mend | `quiet` and `echo4` fail on release 1.4 with 3 and 5 fingers; `burst` fails on 6304e51 | own bench |
| Burst without a frame, noisy line, frame (60 to 120 runs each) | 0 or 1 frame lost against 6 to 22 for release 1.4, on 121ca05 | `scripts/quiet_runs.py` |
| Bursts without a frame, 0 to 5 LSB rms (6,000 runs) | no false frame; length-error words after 6.0% to 14.2% of bursts | `scripts/burst_runs.py` |
| Settings sweep of the model | 30,882 of 30,882 frames of supported settings | `scripts/settings_sweep.py` |
| Sweep runs on the RTL | 25 of 25 match the model | `scripts/settings_rtl.py` |

The flow changes after release 1.4 are in the ECO stage. Every round
routes every signal net again (be86b29), since an incremental round of the
build of 121ca05 left 22 nets open without a message from the router.
The repair makes larger the driver of every pin over or within 15% of its
slew limit (5cd764d) or within 10% of its capacitance limit (6304e51), so
that the next full route keeps it under the limit. No ECO or metal patch
was made; every stage is built from the sources.

The release run was one `make signoff` of 92f2340 in the checkout in which
`make views` had built the block from an empty `build/` at 8a4eaa4. The
commits from 8a4eaa4 to 92f2340 change no input of any stage, so every
stage up to the views was up to date by the content of its inputs. The
ECO stage kept its fourth round at +0.1258 ns of setup and +0.0392 ns of
hold with no pin over a limit. Sign-off took about an hour and passed all
30 checks, DRC and LVS among them with the SRAMs as the kit's black boxes
and density not checked. `runs/signoff.csv` was renewed with `--record` on
the same build before the run (92f2340). The routed block is in `runs/images/bbrx_route_release_1_5.png`
(`flow/scripts/layout_image.py` on its final DEF). To rebuild release 1.5,
check out 92f2340 into a folder of its own with an empty `build/` and run
`make signoff`.

| Target | Limit | Release 1.4 (b3bca1c) | Release 1.5 (92f2340) | Check |
|---|---|---|---|---|
| Full load, windows | not raised | 72.34 mW | 70.89 mW | own check |
| SF 16 / full load, windows | ≤ 55% | 63.79% (46.14 mW) | 61.53% (43.62 mW, open) | own check |
| Idle / full load, windows | ≤ 15% | 9.21% (6.66 mW) | 9.27% (6.58 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 51.66% | 51.54% (open) | own check |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.293 / 0.472 ns | 2.329 / 0.492 ns | own check |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.2632 ns | +0.2064 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.2166 ns | +0.4089 ns | `flow/scripts/report_loops.tcl` |
| clk_core setup, slow corner | WNS ≥ 0 | +0.2166 ns | +0.1258 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.030 / +0.096 / +0.123 ns | +0.039 / +0.081 / +0.079 ns | sign-off `slack` |
| Logic cells / flops | | 53,963 / 6,858 | 53,687 / 6,861 | sign-off `size` |
| Standard-cell area | | 1,028,043 µm² | 1,016,026 µm² | sign-off `placement` |
| Wire | | 3.221 m | 3.039 m | sign-off `routing` |

## Release 1.4

Release 1.4 is commit b3bca1c. It mends two receiver defects of release 1.3,
with the expected words of the locked cases generated again from the
mended model, and lays the block out again. The rules are in the
specification, sections 2.2, 2.3, 5.2 and 5.7, the supported settings in
the interface specification, section 3, the change review in the design
review record, section 6, and the cases, the searcher's versions and the
layout in `runs/trial_13.rst`.

* The searcher summed the signs of the chip parts, so a silent line ahead
  of a frame passed the threshold at every hypothesis, a band-limited pulse
  without noise could win at a far phase, and two paths were not ranked by
  strength. It now sums 4-bit levels of the parts (each row's sum kept while
  the row is in the window), compares 2·Emax / 3 with the threshold, and
  places the fingers only after a second search that also finds a path.
* A track on a silent line never timed out, because its zero decisions
  restarted the track count. A symbol with Re Z = 0 no longer does.
* At SF 4 a loop at rest at the wrap point moved the line back and forth
  in bursts and spoiled symbols. τacc now runs an eighth of a chip past
  either end of the chip before a move.

| Item | Result | Check |
|---|---|---|
| Runs of the locked bench and of the case bench, 3 and 5 fingers | 24 of 24 pass each (`make sim`, `make sim FINGERS=5`) | own bench |
| New cases against release 1.3 | `silence`, `pulse`, `twopath` (3 fingers), `wrap` fail | own bench |
| Settings sweep of the model | 30,881 of 30,882 frames of supported settings; one SF 4 two-path frame lost (open) | `scripts/settings_sweep.py` |
| Sweep runs on the RTL | 22 of 22 match the model | `scripts/settings_rtl.py` |

The flow change of release 1.4 is in the ECO stage: a round that meets
setup now ranks above one that misses it, and the rounds go on until the
best block meets setup and hold with no pin over a limit (0836dcd). The
stage had kept the unrepaired routed block, at −0.1004 ns of setup, over a
first round at +0.1330 ns with two more pins over a slew limit. No ECO or
metal patch was made for the mend; every stage is built from the sources.

The release run was one `make signoff` of b3bca1c in a checkout cloned for
the build of ae0cc22, with only `PATH` and an empty `HOME` set and the
locked files present. That build started from an empty `build/`; its ECO
stage and the stages after it were built again at 0836dcd, and the commits
from there to b3bca1c change no input of any stage, so every stage up to
the views was up to date by the content of its inputs. Sign-off took 50
minutes and passed all 30 checks, DRC and LVS among them with the SRAMs as
the kit's black boxes and density not checked. The final database has
SHA-1 c1a14846ba9a. `runs/signoff.csv` was renewed with `--record` on the
same build. The routed block is in `runs/images/bbrx_route_release_1_4.png`
(`flow/scripts/layout_image.py` on its final DEF). To rebuild release 1.4,
check out b3bca1c into a folder of its own with an empty `build/` and run
`make signoff`; that was not run from an empty `build/` at b3bca1c itself.

The figures of release 1.4 against release 1.3 are listed in the
following table.

| Target | Limit | Release 1.3 (afd95ab) | Release 1.4 (b3bca1c) | Check |
|---|---|---|---|---|
| Full load, windows | not raised | 70.12 mW | 72.34 mW | own check |
| SF 16 / full load, windows | ≤ 55% | 61.61% (43.20 mW) | 63.79% (46.14 mW, open) | own check |
| Idle / full load, windows | ≤ 15% | 9.02% (6.33 mW) | 9.21% (6.66 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 51.53% | 51.66% (open) | own check |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.211 / 0.471 ns | 2.293 / 0.472 ns | own check |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.1146 ns | +0.2632 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.2049 ns | +0.2166 ns | `flow/scripts/report_loops.tcl` |
| clk_core setup, slow corner | WNS ≥ 0 | +0.1146 ns | +0.2166 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.014 / +0.097 / +0.116 ns | +0.030 / +0.096 / +0.123 ns | sign-off `slack` |
| Start utilization | 54% within 2 points | 52.8% | 55.8% | floorplan check |
| Logic cells / flops | | 49,839 / 6,323 | 53,963 / 6,858 | sign-off `size` |
| Standard-cell area | | 939,999 µm² | 1,028,043 µm² | sign-off `placement` |
| Wire | | 2.850 m | 3.221 m | sign-off `routing` |

The SF 16 ratio rose by 2.2 points. In the SF 16 window the searcher takes
1.65 mW against 0.19 mW at full load: outside the passes its chips are
masked, but the code bits with which its row sums invert them still follow
the chunk counter, which steps at SF 8 and 16 only. Masking the code as
well would hold that logic still; the change was not made in release 1.4,
since it needs a new layout (`signoff/pending`).

## Release 1.3

Release 1.3 is commit afd95ab. It repairs three receiver defects of
release 1.2, with function otherwise bit-exact against the locked bench and
its cases, and lays the block out again. Each defect is shown by a case of
the case bench that fails on release 1.2 and passes on release 1.3:

* A preamble of more than about 1,024 symbols timed the track out, and the
  frame behind it was lost or replaced by a false frame. From the sixteenth
  track symbol on, sixteen equal decisions (the preamble in either
  polarity) now set the track count back to 16 (a00eebc; case `longpre`).
* A frame found while the decoder still flushed the previous one (after a
  carrier loss, a bad length, or a frame cut short by its transmitter)
  cleared the previous frame's status and lost its own symbols in the
  decoder FIFO. An SFD within 400 cycles of a frame end, which covers the
  flush of at most 397 cycles, is now ignored, and after it none is taken
  before the next preamble window (a00eebc, 83f0438; cases `flushend`,
  `flushcap`, `cutlag`).
* A second core reset while the first core-reset word waited sent no word.
  Each such reset now sends one, including one seen in the cycle after the
  word is taken (a00eebc, b86b54d; cases `coreword`, `coreword3`,
  `coresweep2`, `coreword_mac`). The
rules are in the specification, sections 2.2, 2.3, 6.2 and 9.2, the change
review in the design review record, section 5, the cases and the flush
measurement in `runs/trial_11.rst`, and the layout in `runs/trial_12.rst`.

| Item | Result | Check |
|---|---|---|
| Runs of the locked bench and of the case bench, 3 and 5 fingers | 20 of 20 pass each (`make sim`, `make sim FINGERS=5`) | own bench |
| Cases against release 1.2 | `longpre`, `flushend`, `flushcap`, `coreword`, `coreword3`, `coresweep2` fail; the locked bench's `reset_core` fails with `tb/flush_check.sv` bound | own bench |
| Decoder flush, frame end to status word | at most 397 cycles in every run, block 400 cycles | `tb/flush_check.sv`, monitor |

The first two layouts of the repaired RTL placed the block anew and did
not close (`runs/trial_11.rst`). The preview of b86b54d stopped in
`make views` on the timing model's arc of `cfg_tready`, and a build of
677adf4 stopped in global routing with 180 gcells of overflow beside the
survivor SRAMs (GRT-0116). The flow changes of release 1.3
(`runs/trial_12.rst`):

* The combiner's registers and their fan-in, which hold the decision loop,
  are fenced during global placement, east-aligned with the ACS fence
  (caaa2ab). Left free, the loop spread over 400 to 500 µm and the repair
  at global routing ended at -0.312 ns; with the fence it ends at
  -0.060 ns.
* Global routing repairs on a full route of the unrepaired block, routes
  the repaired block afresh, and then lets the stock repair follow with
  incremental routes (caaa2ab), so no overflow is left. The ECO stage reads
  only that script's settings (7b01303).
* `cfg_tready` comes straight from its register (677adf4), and the ECO
  stage buffers a pin over its slew or capacitance limit whose driver has
  no larger size (dab8afa).
* The ECO stage puts a level of buffers below a clock driver over the
  kit's fanout limit of 8 (ae23708). On this placement the tree builder
  gives `clk_mac_regs` a one-level tree whose root drives 32 leaf buffers,
  and sign-off's `electrical` check failed on it in the build of 7b01303.
* The ECO stage repeats a round whose incremental routing fails with every
  net routed again (8f44311).

No ECO or metal patch was made for the repair.

The release run was one `make signoff` of afd95ab in a clean checkout with
an empty `build/`, with only `PATH` and an empty `HOME` set and the locked
files present (`runs/trial_12.rst`, "Release run"). It took 156 minutes,
98 of them to the views. The ECO stage's first round failed in incremental
routing (DRT-0206 on a net that the round had not changed) and was
repeated with every net routed again, and its second round reached the
target. The final database is bit-identical to run 12d's (SHA-1
17f3a69a4c07), whose figures `runs/signoff.csv` holds. Sign-off passed all
30 checks, DRC and LVS among them with the SRAMs as the kit's black boxes
and density not checked. The routed block is in
`runs/images/bbrx_route_release_1_3.png` (`flow/scripts/layout_image.py`
on its final DEF). To rebuild release 1.3, check out afd95ab into a folder
of its own with an empty `build/` and run `make signoff`.

The figures of release 1.3 against release 1.2 are listed in the
following table.

| Target | Limit | Release 1.2 (ea5036e) | Release 1.3 (afd95ab) | Check |
|---|---|---|---|---|
| Full load, windows | not raised | 71.59 mW | 70.12 mW | own check |
| SF 16 / full load, windows | ≤ 55% | 62.00% (44.38 of 71.59 mW) | 61.61% (43.20 of 70.12 mW) | own check |
| Idle / full load, windows | ≤ 15% | 9.20% (6.59 mW) | 9.02% (6.33 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 51.82% | 51.53% (open) | own check |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.292 / 0.460 ns | 2.211 / 0.471 ns | own check |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.2442 ns | +0.1146 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.448 ns | +0.2049 ns | `flow/scripts/report_loops.tcl` |
| clk_core setup, slow corner | WNS ≥ 0 | +0.214 ns | +0.1146 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.036 / +0.080 / +0.112 ns | +0.014 / +0.097 / +0.116 ns | sign-off `slack` |
| `cfg_tready` early arc, model later by (slow) | ≤ 0.25 ns | 0.136 ns | within 1 ps | `make views` |
| Logic cells / flops | | 49,763 / 6,311 | 49,839 / 6,323 | sign-off `size` |
| Standard-cell area | | 947,670 µm² | 939,999 µm² | sign-off `placement` |
| Wire | | 3.070 m | 2.850 m | sign-off `routing` |

## Release 1.2

Release 1.2 is commit ea5036e. It lowers the block's power and keeps
function, throughput and the ports of release 1.1 bit for bit, with the
bench and its cases locked. The plan, its targets per unit and its review
are in the specification, section 10.1, and the design review record,
section 4; the inventory, every candidate, both trial runs and the release
run are in `runs/trial_10.rst`. It changes from release 1.1 how the datapath
and the clock tree are built, not what they compute:

* The derotator's first stage holds the two NCO sums, with the quarter
  turn folded into the table index, in place of four products per lane
  (7f8ce39): 152 flops fewer, 1.76 mW less at SF 4 and 1.98 mW at SF 16.
* The clock trunk clusters the gates eight at a time within 250 µm, has no
  dummy loads and shorter delay chains, and puts a `sg13g2_buf_4` above
  the ungated registers (8630409): 3.72 mW against 4.54 mW.
* The ECO stage keeps its best round (d5320a3, 569f732), makes drivers
  larger within 2% of their capacitance limit (569f732), and makes larger
  the first register of an output whose early and late paths start apart,
  so that the timing model's single arc of `cfg_tready` stays near the
  block's earliest path (a1bba67).
* `scripts/power_placed.sh` judges a change on the placed block with its
  clock tree, `scripts/power_units.py --idle` adds the idle run, and
  `scripts/glitch_activity.py` estimates glitches (698e176, 170a420).

The release run was one `make signoff` of ea5036e in a clean checkout with
an empty `build/`, started with only `PATH` and an empty `HOME` set and the
locked files present; it took 141 minutes, `signoff` read SIGNOFF PASS
with the `lock` check passing, and `make signoff` exited with status 2
from the own power check. Its databases after placement, clock-tree
synthesis and routing are bit-identical to those of run B of trial-10
(8630409), and its final database to that of the preview of a1bba67 on
run B's routed block. `runs/signoff.csv` was renewed with `signoff run
--record` on the release run's build. The routed block is in
`runs/images/bbrx_route_release_1_2.png` (`flow/scripts/layout_image.py`
on its final DEF). To rebuild release 1.2, check out ea5036e into a folder
of its own with an empty `build/` and run `make signoff`.

| Target | Limit | Release 1.1 (f2e3b1b) | Release 1.2 (ea5036e) | Check |
|---|---|---|---|---|
| Full load, windows | not raised | 74.96 mW | 71.59 mW | own check |
| SF 16 / full load, windows | ≤ 55% | 63.34% (47.48 of 74.96 mW) | 62.00% (44.38 of 71.59 mW, open) | own check |
| SF 16 / full load, whole runs | | 68.02% | 66.79% | own check |
| Idle / full load, windows | ≤ 15% | 9.78% (7.33 mW) | 9.20% (6.59 mW) | own check |
| C + K of full load, window (plan) | ≤ 40% | 52.77% | 51.82% (open) | own check |
| clk_core insertion delay / skew | ≤ 2.7 / ≤ 0.6 ns | 2.459 / 0.496 ns | 2.292 / 0.460 ns | own check |
| Flops behind clock gates | ≥ 85% | 92.46% | 92.28% | own check |
| Decision loop, routed slack | ≥ +0.0496 ns (review C4) | +0.0499 ns | +0.2442 ns | `flow/scripts/report_loops.tcl` |
| Estimate loop, routed slack | ≥ 0 | +0.600 ns | +0.448 ns | `flow/scripts/report_loops.tcl` |
| Clock trunk rule on the final database | `clock_trunk` | all four trunk nets | all four trunk nets | `flow/scripts/report_trunk.tcl` |
| clk_core setup, slow corner | WNS ≥ 0 | +0.048 ns | +0.214 ns | sign-off `slack` |
| Hold, fast / typical / slow | WNS ≥ 0 | +0.033 / +0.074 / +0.073 ns | +0.036 / +0.080 / +0.112 ns | sign-off `slack` |
| `cfg_tready` early arc, model later by (slow) | ≤ 0.25 ns | 0.18 ns | 0.136 ns | `make views` |
| Logic cells / flops | | 52,193 / 6,459 | 49,763 / 6,311 | sign-off `size` |
| Standard-cell area | | 982,706 µm² | 947,670 µm² | sign-off `placement` |
| Wire | | 3.192 m | 3.070 m | sign-off `routing` |

Each change's measured effect, the per-unit power at SF 4, SF 16 and idle
of both releases and the glitch estimate are in `runs/trial_10.rst` and
the specification, section 10.1. No rank could come out of the front end:
the case `cfgedge` fixes the cycles from the sample port to the SFD check,
and every merge of two chip-rate stages is estimated at −0.4 to −5.4 ns of
slack at the slow corner. The smaller clock branch buffers (75406e7, run
A) took the routed block to 67.28 mW at full load but raised the SF 16
ratio to 62.64%, and that run stopped in `make views` and ended its ECO
stage with −0.009 ns of hold at an SRAM pin, so they are out of the flow.
Glitches, which the zero-delay power leaves out, take back a third to two
thirds of the derotator's saving (`scripts/glitch_activity.py`).

## Release 1.1

Release 1.1 is commit f2e3b1b. Its changes from release 1.0:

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

It also adds the bench's core-reset sweep and the review cases of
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
on its final DEF). To rebuild release 1.1, check out f2e3b1b into a folder
of its own with an empty `build/` and run `make signoff`; that command was
not run again for release 1.2.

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
