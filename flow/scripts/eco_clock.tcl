# ============================================================================
# eco_clock.tcl : clk_core insertion delay and skew by buffer sizing
# ============================================================================

# The tree builder balances the branches on estimated wires. Routed,
# branches behind the SRAM rows run round the rows and can come up to
# 0.5 ns late, past the specification's insertion delay and skew limits.
# On the extraction, clock buffers on the latest path are
# made larger and those on the earliest path smaller, one step at a time,
# while the worst of the two misses falls.

set clock_targets [dict create latest $::env(BBRX_CLOCK_LATEST) skew $::env(BBRX_CLOCK_SKEW)]
set clock_sizes   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Arrivals exist only once the graph is timed
sta::worst_slack -max
set clock_origin [get_property [lindex [get_property [get_clocks clk_core] sources] 0] arrival_max_rise]
set clock_sinks {}
foreach pin [get_pins -hierarchical -filter is_register_clock] {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell eq "" || [string match sg13g2_*lgcp_* [get_name $cell]]} {
    continue
  }
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
    lappend clock_sinks $pin
  }
}

proc clock_spread {} {
  set latest -1e9
  set earliest 1e9
  foreach pin $::clock_sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] - $::clock_origin}]
    if {$arrival > $latest} {
      set latest $arrival
      set late_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set early_pin $pin
    }
  }
  return [list $latest $earliest $late_pin $early_pin]
}

proc clock_cost {spread} {
  lassign $spread latest earliest
  set over_latest [expr {max(0.0, $latest - [dict get $::clock_targets latest])}]
  set over_skew   [expr {max(0.0, $latest - $earliest - [dict get $::clock_targets skew])}]
  return [expr {max($over_latest, $over_skew)}]
}

# Clock buffers from the sink back to the port
proc clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set buffers {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers $inst
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

proc clock_resize {inst step} {
  set master [[$inst getMaster] getName]
  set index [expr {[lsearch -exact $::clock_sizes $master] + $step}]
  if {$index < 0 || $index >= [llength $::clock_sizes] || [lsearch -exact $::clock_sizes $master] < 0} {
    return ""
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex $::clock_sizes $index]] 0]
  return $master
}

proc clock_size {} {
  set spread [clock_spread]
  set cost [clock_cost $spread]
  utl::info FLW 960 [format "clock before sizing: latest %.3f ns, earliest %.3f ns" {*}[lrange $spread 0 1]]

  set resized {}
  for {set round 0} {$round < 40 && $cost > 0.0} {incr round} {
    lassign $spread latest earliest late_pin early_pin
    set candidates {}
    foreach inst [clock_path $late_pin] {
      lappend candidates [list $inst 1]
    }
    foreach inst [clock_path $early_pin] {
      lappend candidates [list $inst -1]
    }

    set best ""
    set best_cost $cost
    foreach candidate $candidates {
      lassign $candidate inst step
      set old [clock_resize $inst $step]
      if {$old eq ""} {
        continue
      }
      set trial [clock_cost [clock_spread]]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
      if {$trial < $best_cost - 0.002} {
        set best $candidate
        set best_cost $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst step
    set old [clock_resize $inst $step]
    lappend resized [$inst getName]
    set spread [clock_spread]
    set cost [clock_cost $spread]
    utl::info FLW 961 [format "clock: %s %s to %s, latest %.3f ns, earliest %.3f ns" \
      [$inst getName] $old [[$inst getMaster] getName] {*}[lrange $spread 0 1]]
  }
  utl::info FLW 962 [format "clock after sizing: latest %.3f ns, earliest %.3f ns, %d buffers resized" \
    {*}[lrange $spread 0 1] [llength [lsort -unique $resized]]]
}
