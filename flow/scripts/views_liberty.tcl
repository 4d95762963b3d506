# ============================================================================
# views_liberty.tcl : port timing of the flat block or its model
# ============================================================================

set views  $::env(BBRX_VIEWS)
set check  $::env(BBRX_CHECK)
set corner $::env(BBRX_CORNER)
set design $::env(BBRX_DESIGN)
set label  [expr {[info exists ::env(BBRX_SUFFIX)] ? $::env(BBRX_SUFFIX) : $design}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2

switch -- $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$design eq "model"} {
  read_liberty $views/bbrx_$corner.lib

  # A top with the block's own ports, so that the constraints apply unchanged
  set netlist [open $views/bbrx.v]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  set top [open $check/bbrx_top_$corner.v w]
  puts $top "module bbrx_top ([join $ports {, }]);"
  puts $top [join $declarations \n]
  puts $top "  bbrx u_block ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
  puts $top "endmodule"
  close $top

  read_verilog $check/bbrx_top_$corner.v
  link_design bbrx_top
} else {
  read_verilog $views/bbrx.v
  link_design bbrx
  read_spef $views/bbrx_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every port delay is set to zero at its clock, so that a port's slack gives
# its setup, hold or clock-to-output time against the clock pin. The model
# leaves the derates out, so it is judged against the flat block without
# them, and the derated flat block shows the margin left out.
rename set_input_delay  views_set_input_delay
rename set_output_delay views_set_output_delay
proc at_clock_pin {command arguments} {
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
    } elseif {$word eq "-clock"} {
      lappend kept $word [lindex $arguments [incr index]]
    } elseif {[string is double -strict $word]} {
      lappend kept 0.0
    } else {
      lappend kept $word
    }
  }
  $command {*}$kept
}
proc set_input_delay  {args} { at_clock_pin views_set_input_delay  $args }
proc set_output_delay {args} { at_clock_pin views_set_output_delay $args }
if {[info exists ::env(BBRX_NO_DERATE)]} {
  proc set_timing_derate {args} {}
}

source $views/bbrx_model.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

set out [open $check/ports_${label}_$corner.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    if {[llength [get_clocks -quiet $name]]} continue
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts $out [join [list $name $side [get_full_name [get_property $end endpoint_clock]] [get_property $end slack]] \t]
      }
    }
  } else {
    foreach side {max min} {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts $out [join [list $name $side [get_full_name [get_property $end endpoint_clock]] [get_property $end slack]] \t]
      }
    }
  }
}

close $out

# Insertion delay at the clock pins
report_clock_latency -clock [all_clocks] > $check/latency_${label}_$corner.txt
