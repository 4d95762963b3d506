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

![Routed block of run trial-5](runs/images/bbrx_route.png)

**Status: not signed off.** The block is routed with GDS (run trial-5,
commit c2e3581, 0 router violations, DRC, LVS and antenna clean). The full
`signoff run` passes 26 checks; its misses (setup and electrical) stand in
`signoff/pending` with those of the project's own checks.
The largest misses are clk_core setup (−0.63 ns on the channel-estimate
loop), the power ratios (idle 17.86% and SF 16 73.40% of full load),
slew and capacitance on 42 pins, and the clk_core insertion delay
(2.743 ns against 2.7 ns). RTL freeze is not declared, because the setup
miss calls for an RTL change.

## Targets

The targets of the specification against the measured results are listed
below, each with the commit and run it comes from.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Despread symbols per 1,000 cycles at SF 4 | ≥ 1,000 | 1,000 | c2e3581, bench `workload` |
| Decoded bits per 1,000 cycles at SF 4 | ≥ 500 | 500 (66.5 Mb/s) | c2e3581, bench `workload` |
| Bench runs | 12 pass | 12 pass | c2e3581, trial-5 sign-off `bench` |
| RTL line and branch coverage | ≥ 90% | 96.9% lines, 95.5% branches | c2e3581, trial-5 sign-off `coverage` |
| Mutants caught, all modules / control | ≥ 26 of 30 / ≥ 14 of 20 | 29 of 30 / 18 of 20 | c2e3581, `signoff --only mutants` |
| Cells | about 32,000 | 48,886 logic cells, `NUM_FINGERS` = 3 (open) | c2e3581, trial-4 |
| clk_core setup at 7.52 ns, slow corner | WNS ≥ 0 | −0.63 ns, 36 endpoints (open) | c2e3581, trial-5 |
| clk_mac setup at 10.0 ns, slow corner | WNS ≥ 0 | +0.89 ns | c2e3581, trial-5 |
| Hold at the fast corner | WNS ≥ 0 | +0.009 ns | c2e3581, trial-5 |
| Slew and capacitance | Liberty limits | 39 slew and 3 capacitance pins over (open) | c2e3581, trial-5 |
| clk_core insertion delay | ≤ 2.7 ns | 2.743 ns (open) | c2e3581, trial-5, own check |
| clk_core skew | ≤ 0.6 ns | 0.501 ns | c2e3581, trial-5, own check |
| Flops behind clock gates | ≥ 85% | 92.4% | c2e3581, trial-5, own check |
| Idle power / full load | ≤ 15% | 17.86% (12.92 of 72.34 mW, open) | c2e3581, trial-5, own check |
| SF 16 power / full load | ≤ 55% | 73.40% (53.10 of 72.34 mW, open) | c2e3581, trial-5, own check |
| Static IR drop per rail | ≤ 3% | 0.16% VDD, 0.15% VSS | c2e3581, trial-5 sign-off `ir` |
| DRC and LVS | clean | clean (SRAMs as black boxes) | c2e3581, trial-5 |
| Outline | 1.4:1, 54% start | 1,810.08 × 1,292.76 µm, 54.0% start | c2e3581, trial-4 |
| Scan | 8 chains, 0 to 6 balanced | 853/853/852/852/852/852/852 and 231 flops; shift simulation passes | c2e3581, trial-5 |
| No TopMetal2 in the block | none | none | c2e3581, trial-5, own check |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, and Python 3 with NumPy for the model. The IHP
SG13G2 kit is read from `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, flow through placement, early checks, floorplan check |
| `make sim` | the twelve bench runs in Verilator |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow, one database per stage in `build/results`; `eco` repairs the routed block on its extraction and routes it again |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in `build/views` |
| `make signoff` | the block from the sources, the full sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Open items

Open items stand in `signoff/pending`, with each figure and cause. The
project's own checks, which stand beside `signoff` for what it does not
measure, are `flow/scripts/check_floorplan.py` (floorplan and scan targets,
in CI) and `scripts/own_checks.sh` (clock-tree insertion and skew,
clock-gating share, power ratios, TopMetal2, scan shift through every chain,
four-state reset simulation), which `make signoff` runs on the routed block.
The power shares C and K of the plan were not measured on the netlist. The
first work is the channel-estimate loop (one carry-save tree for each
possible decision, so that the decision only selects the sign), then an ECO
for the slew and capacitance pins, and a faster trunk to the survivor
bands for the insertion delay.
