# BBRX baseband receiver

BBRX is the DSSS π/2-BPSK baseband receiver of a 4.48 GHz touch-transfer
transceiver, built as a hard macro on IHP SG13G2 at 133 MHz. It takes eight
6-bit complex samples per cycle from the ADC (532 Mcps, two samples per chip),
interpolates and derotates them, despreads them in a rake with a preamble
searcher and four fingers, decodes the rate-1/2 K=7 code with a 64-state
Viterbi decoder over four survivor SRAMs, checks CRC-32 and hands the payload
to the MAC over AXI4-Stream through two two-port SRAMs on its own clock. The
specification is in `doc/spec.rst`, the ports and packets in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

![Placement of run trial-3](runs/images/bbrx_place.png)

**Status: not signed off.** The RTL passes the bench, coverage and mutation
checks at full size. The layout has reached placement (run trial-3) with
clk_core setup 4.41 ns short at the slow corner; the clock tree, routing and
the full sign-off run of the current RTL are still open (see below).

## Targets

The targets of the specification against the measured results are listed
below, each with the commit and run it comes from.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Despread symbols per 1,000 cycles at SF 4 | ≥ 1,000 | 1,000 | d61599b, bench `workload` |
| Decoded bits per 1,000 cycles at SF 4 | ≥ 500 | 500 (66.5 Mb/s) | d61599b, bench `workload` |
| Bench runs | 12 pass | 12 pass, 9 s | d61599b, `signoff --only bench` |
| RTL line and branch coverage | ≥ 90% | pass | d61599b, `signoff --only coverage` |
| Mutants caught, all modules | ≥ 26 of 30 | 28 of 30 | d61599b, `signoff --only mutants` |
| Mutants caught, control | ≥ 14 of 20 | 19 of 20 | d61599b, `signoff --only mutants` |
| Cells | about 32,000 | about 55,300 logic cells (open) | 7b0e34a, trial-2 |
| clk_core setup at 7.52 ns, slow corner | WNS ≥ 0 | −4.41 ns placed (open) | 5042bd9, trial-3 |
| clk_mac setup at 10.0 ns, slow corner | WNS ≥ 0 | +1.21 ns placed | 5042bd9, trial-3 |
| Hold at the fast corner | WNS ≥ 0 | −0.016 ns after CTS of trial-1 (open) | trial-1 |
| clk_core insertion delay | ≤ 2.7 ns | not measured | |
| clk_core skew | ≤ 0.6 ns | not measured | |
| Flops behind clock gates | ≥ 85% | not measured on the layout | |
| Idle power / full load | ≤ 15% | not measured | |
| SF 16 power / full load | ≤ 55% | not measured | |
| Static IR drop per rail | ≤ 3% | not measured | |
| Outline | 1.4:1, 54% start | 1,847.52 × 1,319.22 µm, 54.0% start | 5042bd9, trial-3 |
| Scan | 8 chains, 0 to 6 balanced | 824/824/823/823/823/823/823 and 231 flops | 7b0e34a, trial-2 |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, and Python 3 with NumPy for the model. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, flow through placement, early checks, floorplan check |
| `make sim` | the twelve bench runs in Verilator |
| `make place`, `make cts`, `make route`, `make final` | the flow, one database per stage in `build/results` |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in `build/views` |
| `make signoff` | the full sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Open items

Open items stand in `signoff/pending`. The project's own checks that stand
beside `signoff` are `flow/scripts/check_floorplan.py` (floorplan and scan
targets, in CI), `scripts/reset_x_sim.sh` (four-state reset simulation) and
`scripts/own_checks.sh` (clock tree insertion and skew, clock-gating share,
power ratios, TopMetal2, scan shift), which run on the routed block. The clock
tree, routing, the GDS, the hand-off views and the full sign-off run have not
been made on the current RTL, and `make signoff` has not been run. The
placed timing of the trial netlist is not met; run trial-2 gives the paths.
