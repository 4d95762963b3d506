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

![Routed block of run trial-6](runs/images/bbrx_route.png)

**Status: not signed off.** The block is routed with GDS (run trial-6,
variant s9n: the RTL of commit 1a611d9 through the flow of 6131d0d, with 0
router violations and DRC, LVS, antenna and routing checks clean). The
channel-estimate loop was rebuilt
with one real-part tree for each previous decision, which took clk_core
setup from −0.635 ns to −0.057 ns on one endpoint, and the lighter clock
tree brought idle power within its limit. The misses stand in
`signoff/pending` with those of the project's own checks: setup on that
endpoint, hold (−0.125 ns at the slow corner on 4 scan-data pins, −0.093 ns
on 26 endpoints at the fast corner), slew on 2 SRAM pins and capacitance
on 5 pins, the clk_core insertion delay and skew (2.811 ns and 0.918 ns), and the
SF 16 power ratio (72.47%) with C + K at 55.35%. An ECO stage met setup on
the same block but its routing lacked minimum-area patches, so it is not
kept (`runs/trial_6.rst`).

**RTL freeze** is declared at commit 1a611d9 with the die at 1,848.00 ×
1,319.22 µm (core 1,813.44 × 1,281.42 µm), which gives 53.8% utilization at
the start of placement (run trial-6). The SF 16 power ratio is the known
reason for a later RTL change to the chip-rate units.

## Targets

The targets of the specification against the measured results are listed
below, each with the commit and run it comes from.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Despread symbols per 1,000 cycles at SF 4 | ≥ 1,000 | 1,000 | 1a611d9, bench `workload` |
| Decoded bits per 1,000 cycles at SF 4 | ≥ 500 | 500 (66.5 Mb/s) | 1a611d9, bench `workload` |
| Bench runs | 12 pass | 12 pass | 1a611d9, trial-6 sign-off `bench` |
| RTL line and branch coverage | ≥ 90% | 97.0% lines, 95.6% branches | 1a611d9, trial-6 (s9n) sign-off `coverage` |
| Mutants caught, all modules / control | ≥ 26 of 30 / ≥ 14 of 20 | 29 of 30 / 17 of 20 | 1a611d9, trial-6 (s9n) sign-off `mutants` |
| Cells | about 32,000 | 52,180 logic cells, `NUM_FINGERS` = 3 (open) | 1a611d9, trial-6 |
| clk_core setup at 7.52 ns, slow corner | WNS ≥ 0 | −0.057 ns, 1 endpoint (open) | 1a611d9, trial-6 (s9n) |
| clk_mac setup at 10.0 ns, slow corner | WNS ≥ 0 | +1.255 ns | 1a611d9, trial-6 (s9n) |
| Hold, every corner | WNS ≥ 0 | −0.125 ns slow, −0.093 ns fast, 26 endpoints (open) | 1a611d9, trial-6 (s9n) |
| Slew and capacitance | Liberty limits | 2 slew and 5 capacitance pins over (open) | 1a611d9, trial-6 (s9n) |
| clk_core insertion delay | ≤ 2.7 ns | 2.811 ns (open) | 1a611d9, trial-6 (s9n), own check |
| clk_core skew | ≤ 0.6 ns | 0.918 ns (open) | 1a611d9, trial-6 (s9n), own check |
| Flops behind clock gates | ≥ 85% | 92.67% | 1a611d9, trial-6 (s9n), own check |
| Idle power / full load | ≤ 15% | 13.08% (8.10 of 61.90 mW) | 1a611d9, trial-6 (s9n), own check |
| SF 16 power / full load | ≤ 55% | 72.47% (44.86 of 61.90 mW, open) | 1a611d9, trial-6 (s9n), own check |
| C + K of full load (plan) | ≤ 40% | 55.35% (C 25.21%, K 30.14%, open) | 1a611d9, trial-6 (s9n), own check |
| Static IR drop per rail | ≤ 3% | 0.11% VDD, 0.10% VSS | 1a611d9, trial-6 (s9n) sign-off `ir` |
| DRC and LVS | clean | clean (SRAMs as black boxes) | 1a611d9, trial-6 (s9n) |
| Outline | 1.4:1, 54% start | 1,848.00 × 1,319.22 µm, 53.8% start | 1a611d9, trial-6 |
| Scan | 8 chains, 0 to 6 balanced | 889 flops in each of chains 0 to 6 and 231 in chain 7; shift simulation passes | 1a611d9, trial-6 |
| No TopMetal2 in the block | none | none | 1a611d9, trial-6, own check |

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
`scripts/power_ratio.py --split` also gives C, K and S and the power of
each unit in each run. The next work is a second ECO round for the last
hold, slew and capacitance pins, a clock tree that keeps the trial-6 power
with the insertion and skew of trial-5, and lower chip-rate power for SF 16.
