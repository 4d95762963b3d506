# ============================================================================
# bbrx.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/bbrx.limits.toml"
design  = "design.json"

[files]
synth = "build/results/ihp-sg13g2/bbrx/base/1_2_yosys.v"
odb   = "build/results/ihp-sg13g2/bbrx/base/6_final.odb"
gds   = "build/results/ihp-sg13g2/bbrx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/bbrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/bbrx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets outside their own mode
# ----------------------------------------------------------------------------

# The limits budget the scan pins in shift and the stream and sample pins in
# func only. The other mode times them too, with the same share of its own
# clock: scan pins in func take 2.25 ns, 30% of the core period, and the
# functional pins keep their budgets in shift, where the period is 40 ns.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.25]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 2.7]

[[timing.port]]
name      = "dout_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.cfg_ack", "u_cfg_rx.cfg_req", "u_out.u_dout_axis.rd_gray", "u_out.u_out_buffer.wr_gray"]
reason = "configuration handshake toggles and Gray-coded buffer pointers, three flops deep"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.stage"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_mac_n"]
to     = ["u_rst_mac.stage"]
reason = "MAC reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.stage[1]", "u_rst_mac.stage[1]"]
reason = "each domain's reset synchronized into the other domain on both edges"

[[crossing]]
scheme = "qualified"
from   = ["u_out.u_out_buffer.g_marker[*].flags"]
to     = ["u_out.u_out_buffer.rd_status"]
reason = "status flag of a buffer word, read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_rx.stage"]
reason = "staged configuration, held until the core has copied it after the synchronized request toggle"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# The hold checkers of the ACS array and the rake, the decoder FIFO's checks
# and the flush check reach inside the design, so they are bound only into
# this copy of the bench. It takes every run of the main bench, which covers
# SF 4, 8 (acq, config) and 16.
[[extra_bench]]
top      = "bbrx_tb"
files    = ["tb/axis_check.sv", "tb/frame_tally.sv", "tb/bbrx_tb.sv",
            "tb/acs_hold_check.sv", "tb/rake_hold_check.sv", "tb/fifo_check.sv",
            "tb/flush_check.sv"]
plusargs = ["+test=workload", "+test=sf16", "+test=idle", "+test=acq",
            "+test=drift_pos", "+test=drift_neg", "+test=b2b", "+test=errors",
            "+test=config", "+test=backpressure", "+test=reset_mac", "+test=reset_core"]

# Cases that the main bench has no runs for. make sim reads this entry for
# the bench's files and runs.
[[extra_bench]]
top      = "bbrx_case_tb"
files    = ["tb/axis_check.sv", "tb/frame_tally.sv", "tb/bbrx_case_tb.sv", "tb/flush_check.sv"]
plusargs = ["+test=longpre", "+test=flushend", "+test=flushcap", "+test=cutlag", "+test=coreword",
            "+test=coreword3", "+test=coresweep2", "+test=coreword_mac", "+test=silence", "+test=pulse",
            "+test=twopath", "+test=wrap", "+test=quiet",
            "+test=echo4", "+test=burst"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
# Feed points, written by scripts/power_sources.py
sources.VDD = [
  ["TopMetal1", 68.68, 50.00],
  ["TopMetal1", 68.68, 200.00],
  ["TopMetal1", 68.68, 350.00],
  ["TopMetal1", 68.68, 500.00],
  ["TopMetal1", 68.68, 650.00],
  ["TopMetal1", 68.68, 800.00],
  ["TopMetal1", 68.68, 950.00],
  ["TopMetal1", 68.68, 1100.00],
  ["TopMetal1", 68.68, 1250.00],
  ["TopMetal1", 144.28, 50.00],
  ["TopMetal1", 144.28, 200.00],
  ["TopMetal1", 144.28, 350.00],
  ["TopMetal1", 144.28, 500.00],
  ["TopMetal1", 144.28, 650.00],
  ["TopMetal1", 144.28, 800.00],
  ["TopMetal1", 144.28, 950.00],
  ["TopMetal1", 144.28, 1100.00],
  ["TopMetal1", 144.28, 1250.00],
  ["TopMetal1", 219.88, 50.00],
  ["TopMetal1", 219.88, 200.00],
  ["TopMetal1", 219.88, 350.00],
  ["TopMetal1", 219.88, 500.00],
  ["TopMetal1", 219.88, 650.00],
  ["TopMetal1", 219.88, 800.00],
  ["TopMetal1", 219.88, 950.00],
  ["TopMetal1", 219.88, 1100.00],
  ["TopMetal1", 219.88, 1250.00],
  ["TopMetal1", 295.48, 50.00],
  ["TopMetal1", 295.48, 200.00],
  ["TopMetal1", 295.48, 350.00],
  ["TopMetal1", 295.48, 500.00],
  ["TopMetal1", 295.48, 650.00],
  ["TopMetal1", 295.48, 800.00],
  ["TopMetal1", 295.48, 950.00],
  ["TopMetal1", 295.48, 1100.00],
  ["TopMetal1", 295.48, 1250.00],
  ["TopMetal1", 371.08, 50.00],
  ["TopMetal1", 371.08, 200.00],
  ["TopMetal1", 371.08, 350.00],
  ["TopMetal1", 371.08, 500.00],
  ["TopMetal1", 371.08, 650.00],
  ["TopMetal1", 371.08, 800.00],
  ["TopMetal1", 371.08, 950.00],
  ["TopMetal1", 371.08, 1100.00],
  ["TopMetal1", 371.08, 1250.00],
  ["TopMetal1", 446.68, 50.00],
  ["TopMetal1", 446.68, 200.00],
  ["TopMetal1", 446.68, 350.00],
  ["TopMetal1", 446.68, 500.00],
  ["TopMetal1", 446.68, 650.00],
  ["TopMetal1", 446.68, 800.00],
  ["TopMetal1", 446.68, 950.00],
  ["TopMetal1", 446.68, 1100.00],
  ["TopMetal1", 446.68, 1250.00],
  ["TopMetal1", 522.28, 50.00],
  ["TopMetal1", 522.28, 200.00],
  ["TopMetal1", 522.28, 350.00],
  ["TopMetal1", 522.28, 500.00],
  ["TopMetal1", 522.28, 650.00],
  ["TopMetal1", 522.28, 800.00],
  ["TopMetal1", 522.28, 950.00],
  ["TopMetal1", 522.28, 1100.00],
  ["TopMetal1", 522.28, 1250.00],
  ["TopMetal1", 597.88, 50.00],
  ["TopMetal1", 597.88, 200.00],
  ["TopMetal1", 597.88, 350.00],
  ["TopMetal1", 597.88, 500.00],
  ["TopMetal1", 597.88, 650.00],
  ["TopMetal1", 597.88, 800.00],
  ["TopMetal1", 597.88, 950.00],
  ["TopMetal1", 597.88, 1100.00],
  ["TopMetal1", 597.88, 1250.00],
  ["TopMetal1", 673.48, 50.00],
  ["TopMetal1", 673.48, 200.00],
  ["TopMetal1", 673.48, 350.00],
  ["TopMetal1", 673.48, 500.00],
  ["TopMetal1", 673.48, 650.00],
  ["TopMetal1", 673.48, 800.00],
  ["TopMetal1", 673.48, 950.00],
  ["TopMetal1", 673.48, 1100.00],
  ["TopMetal1", 673.48, 1250.00],
  ["TopMetal1", 749.08, 50.00],
  ["TopMetal1", 749.08, 200.00],
  ["TopMetal1", 749.08, 350.00],
  ["TopMetal1", 749.08, 500.00],
  ["TopMetal1", 749.08, 650.00],
  ["TopMetal1", 749.08, 800.00],
  ["TopMetal1", 749.08, 950.00],
  ["TopMetal1", 749.08, 1100.00],
  ["TopMetal1", 749.08, 1250.00],
  ["TopMetal1", 824.68, 50.00],
  ["TopMetal1", 824.68, 200.00],
  ["TopMetal1", 824.68, 350.00],
  ["TopMetal1", 824.68, 500.00],
  ["TopMetal1", 824.68, 650.00],
  ["TopMetal1", 824.68, 800.00],
  ["TopMetal1", 824.68, 950.00],
  ["TopMetal1", 824.68, 1100.00],
  ["TopMetal1", 824.68, 1250.00],
  ["TopMetal1", 900.28, 50.00],
  ["TopMetal1", 900.28, 200.00],
  ["TopMetal1", 900.28, 350.00],
  ["TopMetal1", 900.28, 500.00],
  ["TopMetal1", 900.28, 650.00],
  ["TopMetal1", 900.28, 800.00],
  ["TopMetal1", 900.28, 950.00],
  ["TopMetal1", 900.28, 1100.00],
  ["TopMetal1", 900.28, 1250.00],
  ["TopMetal1", 975.88, 50.00],
  ["TopMetal1", 975.88, 200.00],
  ["TopMetal1", 975.88, 350.00],
  ["TopMetal1", 975.88, 500.00],
  ["TopMetal1", 975.88, 650.00],
  ["TopMetal1", 975.88, 800.00],
  ["TopMetal1", 975.88, 950.00],
  ["TopMetal1", 975.88, 1100.00],
  ["TopMetal1", 975.88, 1250.00],
  ["TopMetal1", 1051.48, 50.00],
  ["TopMetal1", 1051.48, 200.00],
  ["TopMetal1", 1051.48, 350.00],
  ["TopMetal1", 1051.48, 500.00],
  ["TopMetal1", 1051.48, 650.00],
  ["TopMetal1", 1051.48, 800.00],
  ["TopMetal1", 1051.48, 950.00],
  ["TopMetal1", 1051.48, 1100.00],
  ["TopMetal1", 1051.48, 1250.00],
  ["TopMetal1", 1127.08, 50.00],
  ["TopMetal1", 1127.08, 200.00],
  ["TopMetal1", 1127.08, 350.00],
  ["TopMetal1", 1127.08, 500.00],
  ["TopMetal1", 1127.08, 650.00],
  ["TopMetal1", 1127.08, 800.00],
  ["TopMetal1", 1127.08, 950.00],
  ["TopMetal1", 1127.08, 1100.00],
  ["TopMetal1", 1127.08, 1250.00],
  ["TopMetal1", 1202.68, 50.00],
  ["TopMetal1", 1202.68, 200.00],
  ["TopMetal1", 1202.68, 350.00],
  ["TopMetal1", 1202.68, 500.00],
  ["TopMetal1", 1202.68, 650.00],
  ["TopMetal1", 1202.68, 800.00],
  ["TopMetal1", 1202.68, 950.00],
  ["TopMetal1", 1202.68, 1100.00],
  ["TopMetal1", 1202.68, 1250.00],
  ["TopMetal1", 1278.28, 50.00],
  ["TopMetal1", 1278.28, 200.00],
  ["TopMetal1", 1278.28, 350.00],
  ["TopMetal1", 1278.28, 500.00],
  ["TopMetal1", 1278.28, 650.00],
  ["TopMetal1", 1278.28, 800.00],
  ["TopMetal1", 1278.28, 950.00],
  ["TopMetal1", 1278.28, 1100.00],
  ["TopMetal1", 1278.28, 1250.00],
  ["TopMetal1", 1353.88, 50.00],
  ["TopMetal1", 1353.88, 200.00],
  ["TopMetal1", 1353.88, 350.00],
  ["TopMetal1", 1353.88, 500.00],
  ["TopMetal1", 1353.88, 650.00],
  ["TopMetal1", 1353.88, 800.00],
  ["TopMetal1", 1353.88, 950.00],
  ["TopMetal1", 1353.88, 1100.00],
  ["TopMetal1", 1353.88, 1250.00],
  ["TopMetal1", 1429.48, 50.00],
  ["TopMetal1", 1429.48, 200.00],
  ["TopMetal1", 1429.48, 350.00],
  ["TopMetal1", 1429.48, 500.00],
  ["TopMetal1", 1429.48, 650.00],
  ["TopMetal1", 1429.48, 800.00],
  ["TopMetal1", 1429.48, 950.00],
  ["TopMetal1", 1429.48, 1100.00],
  ["TopMetal1", 1429.48, 1250.00],
  ["TopMetal1", 1505.08, 50.00],
  ["TopMetal1", 1505.08, 200.00],
  ["TopMetal1", 1505.08, 350.00],
  ["TopMetal1", 1505.08, 500.00],
  ["TopMetal1", 1505.08, 650.00],
  ["TopMetal1", 1505.08, 800.00],
  ["TopMetal1", 1505.08, 950.00],
  ["TopMetal1", 1505.08, 1100.00],
  ["TopMetal1", 1505.08, 1250.00],
  ["TopMetal1", 1580.68, 50.00],
  ["TopMetal1", 1580.68, 200.00],
  ["TopMetal1", 1580.68, 350.00],
  ["TopMetal1", 1580.68, 500.00],
  ["TopMetal1", 1580.68, 650.00],
  ["TopMetal1", 1580.68, 800.00],
  ["TopMetal1", 1580.68, 950.00],
  ["TopMetal1", 1580.68, 1100.00],
  ["TopMetal1", 1580.68, 1250.00],
  ["TopMetal1", 1656.28, 50.00],
  ["TopMetal1", 1656.28, 200.00],
  ["TopMetal1", 1656.28, 350.00],
  ["TopMetal1", 1656.28, 500.00],
  ["TopMetal1", 1656.28, 650.00],
  ["TopMetal1", 1656.28, 800.00],
  ["TopMetal1", 1656.28, 950.00],
  ["TopMetal1", 1656.28, 1100.00],
  ["TopMetal1", 1656.28, 1250.00],
  ["TopMetal1", 1731.88, 50.00],
  ["TopMetal1", 1731.88, 200.00],
  ["TopMetal1", 1731.88, 350.00],
  ["TopMetal1", 1731.88, 500.00],
  ["TopMetal1", 1731.88, 650.00],
  ["TopMetal1", 1731.88, 800.00],
  ["TopMetal1", 1731.88, 950.00],
  ["TopMetal1", 1731.88, 1100.00],
  ["TopMetal1", 1731.88, 1250.00],
  ["TopMetal1", 1807.48, 50.00],
  ["TopMetal1", 1807.48, 200.00],
  ["TopMetal1", 1807.48, 350.00],
  ["TopMetal1", 1807.48, 500.00],
  ["TopMetal1", 1807.48, 650.00],
  ["TopMetal1", 1807.48, 800.00],
  ["TopMetal1", 1807.48, 950.00],
  ["TopMetal1", 1807.48, 1100.00],
  ["TopMetal1", 1807.48, 1250.00],
]
sources.VSS = [
  ["TopMetal1", 30.88, 125.00],
  ["TopMetal1", 30.88, 275.00],
  ["TopMetal1", 30.88, 425.00],
  ["TopMetal1", 30.88, 575.00],
  ["TopMetal1", 30.88, 725.00],
  ["TopMetal1", 30.88, 875.00],
  ["TopMetal1", 30.88, 1025.00],
  ["TopMetal1", 30.88, 1175.00],
  ["TopMetal1", 106.48, 125.00],
  ["TopMetal1", 106.48, 275.00],
  ["TopMetal1", 106.48, 425.00],
  ["TopMetal1", 106.48, 575.00],
  ["TopMetal1", 106.48, 725.00],
  ["TopMetal1", 106.48, 875.00],
  ["TopMetal1", 106.48, 1025.00],
  ["TopMetal1", 106.48, 1175.00],
  ["TopMetal1", 182.08, 125.00],
  ["TopMetal1", 182.08, 275.00],
  ["TopMetal1", 182.08, 425.00],
  ["TopMetal1", 182.08, 575.00],
  ["TopMetal1", 182.08, 725.00],
  ["TopMetal1", 182.08, 875.00],
  ["TopMetal1", 182.08, 1025.00],
  ["TopMetal1", 182.08, 1175.00],
  ["TopMetal1", 257.68, 125.00],
  ["TopMetal1", 257.68, 275.00],
  ["TopMetal1", 257.68, 425.00],
  ["TopMetal1", 257.68, 575.00],
  ["TopMetal1", 257.68, 725.00],
  ["TopMetal1", 257.68, 875.00],
  ["TopMetal1", 257.68, 1025.00],
  ["TopMetal1", 257.68, 1175.00],
  ["TopMetal1", 333.28, 125.00],
  ["TopMetal1", 333.28, 275.00],
  ["TopMetal1", 333.28, 425.00],
  ["TopMetal1", 333.28, 575.00],
  ["TopMetal1", 333.28, 725.00],
  ["TopMetal1", 333.28, 875.00],
  ["TopMetal1", 333.28, 1025.00],
  ["TopMetal1", 333.28, 1175.00],
  ["TopMetal1", 408.88, 125.00],
  ["TopMetal1", 408.88, 275.00],
  ["TopMetal1", 408.88, 425.00],
  ["TopMetal1", 408.88, 575.00],
  ["TopMetal1", 408.88, 725.00],
  ["TopMetal1", 408.88, 875.00],
  ["TopMetal1", 408.88, 1025.00],
  ["TopMetal1", 408.88, 1175.00],
  ["TopMetal1", 484.48, 125.00],
  ["TopMetal1", 484.48, 275.00],
  ["TopMetal1", 484.48, 425.00],
  ["TopMetal1", 484.48, 575.00],
  ["TopMetal1", 484.48, 725.00],
  ["TopMetal1", 484.48, 875.00],
  ["TopMetal1", 484.48, 1025.00],
  ["TopMetal1", 484.48, 1175.00],
  ["TopMetal1", 560.08, 125.00],
  ["TopMetal1", 560.08, 275.00],
  ["TopMetal1", 560.08, 425.00],
  ["TopMetal1", 560.08, 575.00],
  ["TopMetal1", 560.08, 725.00],
  ["TopMetal1", 560.08, 875.00],
  ["TopMetal1", 560.08, 1025.00],
  ["TopMetal1", 560.08, 1175.00],
  ["TopMetal1", 635.68, 125.00],
  ["TopMetal1", 635.68, 275.00],
  ["TopMetal1", 635.68, 425.00],
  ["TopMetal1", 635.68, 575.00],
  ["TopMetal1", 635.68, 725.00],
  ["TopMetal1", 635.68, 875.00],
  ["TopMetal1", 635.68, 1025.00],
  ["TopMetal1", 635.68, 1175.00],
  ["TopMetal1", 711.28, 125.00],
  ["TopMetal1", 711.28, 275.00],
  ["TopMetal1", 711.28, 425.00],
  ["TopMetal1", 711.28, 575.00],
  ["TopMetal1", 711.28, 725.00],
  ["TopMetal1", 711.28, 875.00],
  ["TopMetal1", 711.28, 1025.00],
  ["TopMetal1", 711.28, 1175.00],
  ["TopMetal1", 786.88, 125.00],
  ["TopMetal1", 786.88, 275.00],
  ["TopMetal1", 786.88, 425.00],
  ["TopMetal1", 786.88, 575.00],
  ["TopMetal1", 786.88, 725.00],
  ["TopMetal1", 786.88, 875.00],
  ["TopMetal1", 786.88, 1025.00],
  ["TopMetal1", 786.88, 1175.00],
  ["TopMetal1", 862.48, 125.00],
  ["TopMetal1", 862.48, 275.00],
  ["TopMetal1", 862.48, 425.00],
  ["TopMetal1", 862.48, 575.00],
  ["TopMetal1", 862.48, 725.00],
  ["TopMetal1", 862.48, 875.00],
  ["TopMetal1", 862.48, 1025.00],
  ["TopMetal1", 862.48, 1175.00],
  ["TopMetal1", 938.08, 125.00],
  ["TopMetal1", 938.08, 275.00],
  ["TopMetal1", 938.08, 425.00],
  ["TopMetal1", 938.08, 575.00],
  ["TopMetal1", 938.08, 725.00],
  ["TopMetal1", 938.08, 875.00],
  ["TopMetal1", 938.08, 1025.00],
  ["TopMetal1", 938.08, 1175.00],
  ["TopMetal1", 1013.68, 125.00],
  ["TopMetal1", 1013.68, 275.00],
  ["TopMetal1", 1013.68, 425.00],
  ["TopMetal1", 1013.68, 575.00],
  ["TopMetal1", 1013.68, 725.00],
  ["TopMetal1", 1013.68, 875.00],
  ["TopMetal1", 1013.68, 1025.00],
  ["TopMetal1", 1013.68, 1175.00],
  ["TopMetal1", 1089.28, 125.00],
  ["TopMetal1", 1089.28, 275.00],
  ["TopMetal1", 1089.28, 425.00],
  ["TopMetal1", 1089.28, 575.00],
  ["TopMetal1", 1089.28, 725.00],
  ["TopMetal1", 1089.28, 875.00],
  ["TopMetal1", 1089.28, 1025.00],
  ["TopMetal1", 1089.28, 1175.00],
  ["TopMetal1", 1164.88, 125.00],
  ["TopMetal1", 1164.88, 275.00],
  ["TopMetal1", 1164.88, 425.00],
  ["TopMetal1", 1164.88, 575.00],
  ["TopMetal1", 1164.88, 725.00],
  ["TopMetal1", 1164.88, 875.00],
  ["TopMetal1", 1164.88, 1025.00],
  ["TopMetal1", 1164.88, 1175.00],
  ["TopMetal1", 1240.48, 125.00],
  ["TopMetal1", 1240.48, 275.00],
  ["TopMetal1", 1240.48, 425.00],
  ["TopMetal1", 1240.48, 575.00],
  ["TopMetal1", 1240.48, 725.00],
  ["TopMetal1", 1240.48, 875.00],
  ["TopMetal1", 1240.48, 1025.00],
  ["TopMetal1", 1240.48, 1175.00],
  ["TopMetal1", 1316.08, 125.00],
  ["TopMetal1", 1316.08, 275.00],
  ["TopMetal1", 1316.08, 425.00],
  ["TopMetal1", 1316.08, 575.00],
  ["TopMetal1", 1316.08, 725.00],
  ["TopMetal1", 1316.08, 875.00],
  ["TopMetal1", 1316.08, 1025.00],
  ["TopMetal1", 1316.08, 1175.00],
  ["TopMetal1", 1391.68, 125.00],
  ["TopMetal1", 1391.68, 275.00],
  ["TopMetal1", 1391.68, 425.00],
  ["TopMetal1", 1391.68, 575.00],
  ["TopMetal1", 1391.68, 725.00],
  ["TopMetal1", 1391.68, 875.00],
  ["TopMetal1", 1391.68, 1025.00],
  ["TopMetal1", 1391.68, 1175.00],
  ["TopMetal1", 1467.28, 125.00],
  ["TopMetal1", 1467.28, 275.00],
  ["TopMetal1", 1467.28, 425.00],
  ["TopMetal1", 1467.28, 575.00],
  ["TopMetal1", 1467.28, 725.00],
  ["TopMetal1", 1467.28, 875.00],
  ["TopMetal1", 1467.28, 1025.00],
  ["TopMetal1", 1467.28, 1175.00],
  ["TopMetal1", 1542.88, 125.00],
  ["TopMetal1", 1542.88, 275.00],
  ["TopMetal1", 1542.88, 425.00],
  ["TopMetal1", 1542.88, 575.00],
  ["TopMetal1", 1542.88, 725.00],
  ["TopMetal1", 1542.88, 875.00],
  ["TopMetal1", 1542.88, 1025.00],
  ["TopMetal1", 1542.88, 1175.00],
  ["TopMetal1", 1618.48, 125.00],
  ["TopMetal1", 1618.48, 275.00],
  ["TopMetal1", 1618.48, 425.00],
  ["TopMetal1", 1618.48, 575.00],
  ["TopMetal1", 1618.48, 725.00],
  ["TopMetal1", 1618.48, 875.00],
  ["TopMetal1", 1618.48, 1025.00],
  ["TopMetal1", 1618.48, 1175.00],
  ["TopMetal1", 1694.08, 125.00],
  ["TopMetal1", 1694.08, 275.00],
  ["TopMetal1", 1694.08, 425.00],
  ["TopMetal1", 1694.08, 575.00],
  ["TopMetal1", 1694.08, 725.00],
  ["TopMetal1", 1694.08, 875.00],
  ["TopMetal1", 1694.08, 1025.00],
  ["TopMetal1", 1694.08, 1175.00],
  ["TopMetal1", 1769.68, 125.00],
  ["TopMetal1", 1769.68, 275.00],
  ["TopMetal1", 1769.68, 425.00],
  ["TopMetal1", 1769.68, 575.00],
  ["TopMetal1", 1769.68, 725.00],
  ["TopMetal1", 1769.68, 875.00],
  ["TopMetal1", 1769.68, 1025.00],
  ["TopMetal1", 1769.68, 1175.00],
]
# End of feed points
