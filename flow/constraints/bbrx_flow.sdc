# ============================================================================
# bbrx_flow.sdc : BBRX implementation constraints, test controls free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.52 [get_ports clk_core]
create_clock -name clk_mac  -period 10.0 [get_ports clk_mac]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30  [get_clocks clk_mac]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_core clk_mac}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Sample bus (clk_core)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_ref  [at_mean_arrival clk_core]
set smp_ports [get_ports {smp_data[*] smp_valid smp_cs}]

set_input_delay {*}$core_ref -max 2.7 $smp_ports
set_input_delay {*}$core_ref -min 0.0 $smp_ports

# ----------------------------------------------------------------------------
# MAC streams (clk_mac)
# ----------------------------------------------------------------------------

set mac_ref        [at_mean_arrival clk_mac]
set stream_inputs  [get_ports {dout_tready cfg_tdata[*] cfg_tvalid cfg_tlast}]
set stream_outputs [get_ports {dout_tdata[*] dout_tvalid dout_tlast dout_tuser cfg_tready}]

set_input_delay  {*}$mac_ref -max 5.0 $stream_inputs
set_input_delay  {*}$mac_ref -min 0.0 $stream_inputs
set_output_delay {*}$mac_ref -max 5.0 $stream_outputs
set_output_delay {*}$mac_ref -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# Scan data (chains 0 to 6 on clk_core, chain 7 on clk_mac)
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free here, so that placement, the tree and
# repair see the shift paths at the functional clocks. Every scan pin takes
# the shift budget's share (12 ns of 40 ns) of the core period, 2.25 ns.

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_ref -max 2.25 $core_scan_in
set_input_delay  {*}$core_ref -min 0.0  $core_scan_in
set_output_delay {*}$core_ref -max 2.25 $core_scan_out
set_output_delay {*}$core_ref -min 0.0  $core_scan_out

set_input_delay  {*}$mac_ref  -max 2.25 [get_ports {scan_in[7]}]
set_input_delay  {*}$mac_ref  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$mac_ref  -max 2.25 [get_ports {scan_out[7]}]
set_output_delay {*}$mac_ref  -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous to both clocks. Bound the way to the
# synchronizers instead of cutting it, and drop the removal check.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Gray pointers, toggles, staging words and buffer words cross between the
# asynchronous clocks. Bound each crossing to one clk_core period so that the
# bits of a pointer arrive within a cycle of each other.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]

# Synchronizers absorb any arrival time, so no hold check applies across.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
