# ============================================================================
# clock_tree_check.tcl : clk_core insertion delay and skew, slow corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK TREE FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs and limits
# ----------------------------------------------------------------------------

set results     [setting BBRX_RESULTS [file join $root build/results/ihp-sg13g2/bbrx/base]]
set odb_file    [setting ODB [file join $results 6_final.odb]]
set sdc_file    [setting SDC_FUNC [file join $root flow/constraints/bbrx_func.sdc]]
set spef_file   [setting SPEF_SLOW [file join $root build/signoff/bbrx/parasitics/slow_1p08V_125C.spef]]
set rcx_rules   [setting RCX_RULES [file join [setting FLOW_HOME /opt/orfs/flow] platforms/ihp-sg13g2/IHP_rcx_patterns.rules]]
set kit         [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2/libs.ref]
set clock       [setting CLOCK clk_core]
set gate_cells  [setting GATE_CELLS {sg13g2_*lgcp_*}]
set max_latency [setting MAX_LATENCY_NS 2.7]
set max_skew    [setting MAX_SKEW_NS 0.6]

foreach file [list $odb_file $sdc_file] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# ----------------------------------------------------------------------------
# Design and slow-corner libraries
# ----------------------------------------------------------------------------

if {[catch {
  read_liberty [file join $kit sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  read_db $odb_file
} message]} {
  fail "cannot load the design: $message"
}

set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
  }
}
foreach macro $macros {
  set lib [file join $kit sg13g2_sram/lib ${macro}_slow_1p08V_125C.lib]
  if {![file isfile $lib]} {
    fail "no slow Liberty for macro $macro ($lib)"
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's slow SPEF is used only when it is newer than the database.
# Otherwise the layout is extracted here with the nominal rules, and the
# capacitance is scaled by 1.12 for max RC, as sign-off does for this kit.
if {![file isfile $spef_file] || [file mtime $spef_file] < [file mtime $odb_file]} {
  set spef_file [file join [setting TMPDIR /tmp] clock_tree_check_[pid].spef]
  if {![file isfile $rcx_rules]} {
    fail "missing extraction rules $rcx_rules"
  }
  if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file.raw
  } message]} {
    fail "extraction failed: $message"
  }
  if {![file isfile $spef_file.raw]} {
    fail "extraction wrote no SPEF (is $odb_file routed?)"
  }
  set channel [open $spef_file.raw]
  set text [read $channel]
  close $channel
  file delete $spef_file.raw
  if {[string first "*D_NET" $text] < 0} {
    fail "extraction found no routed net"
  }
  regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF} text
  set channel [open $spef_file w]
  puts -nonewline $channel $text
  close $channel
  unset text
  puts "parasitics          extracted, capacitance x1.12"
} else {
  puts "parasitics          $spef_file"
}

# Flat names may hold a slash, so the SPEF's own divider is used while reading
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
if {$divider eq ""} {
  fail "no *DIVIDER line in $spef_file"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A latency on a pin is meant for the tree builder. Kept, it would make the
# clock ideal from that pin on, so only latencies on clocks are applied.
rename ::sta::set_clock_latency_cmd ::sta::clock_latency_on_clock
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    ::sta::clock_latency_on_clock $clock $pin {*}$args
  }
}

set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {source $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
cd $here
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock]] != 1} {
  fail "no clock $clock in $sdc_file"
}

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------

# Arrivals exist only once the graph is timed
report_checks -path_delay max -format end > /dev/null

# Latency counts from the clock port, so a source latency in the SDC is left out
set sources [get_property [get_clocks $clock] sources]
if {[llength $sources] != 1} {
  fail "clock $clock has [llength $sources] sources"
}
set origin [get_property [lindex $sources 0] arrival_max_rise]
if {![string is double -strict $origin]} {
  fail "no arrival at the source of $clock ($origin)"
}

set sinks {}
foreach pin [get_pins -hierarchical -filter is_register_clock] {
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$lib_cell eq "" || [string match $gate_cells [get_name $lib_cell]]} {
    continue
  }
  set clocks {}
  foreach object [get_property $pin clocks] {
    lappend clocks [get_name $object]
  }
  if {[lsearch -exact $clocks $clock] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no arrival at [get_full_name $pin] ($arrival)"
  }
  lappend sinks [list [expr {$arrival - $origin}] [get_full_name $pin] [get_property $lib_cell name]]
}
if {[llength $sinks] == 0} {
  fail "no sink of $clock found"
}

set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin earliest_cell
lassign [lindex $sinks end] latest latest_pin latest_cell
set skew [expr {$latest - $earliest}]
set macro_pins [llength [lsearch -all -regexp -index 2 $sinks {^RM_}]]

puts "clock               $clock"
puts "sinks               [llength $sinks] ($macro_pins macro clock pins)"
puts [format "insertion delay     %6.3f ns   limit %.3f ns   latest   %s (%s)" $latest $max_latency $latest_pin $latest_cell]
puts [format "earliest latency    %6.3f ns                      earliest %s (%s)" $earliest $earliest_pin $earliest_cell]
puts [format "skew                %6.3f ns   limit %.3f ns" $skew $max_skew]
foreach row [lrange $sinks end-4 end] {
  puts [format "  late sink         %6.3f ns   %s" {*}[lrange $row 0 1]]
}

# For comparison only: its figure counts paths, not the arrival spread
puts "\nreport_clock_skew, for reference:"
catch {report_clock_skew -setup -digits 3}

set misses {}
if {$latest > $max_latency} {
  lappend misses [format "insertion delay %.3f ns over %.3f ns" $latest $max_latency]
}
if {$skew > $max_skew} {
  lappend misses [format "skew %.3f ns over %.3f ns" $skew $max_skew]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts [format "CLOCK TREE PASS: insertion delay %.3f ns, skew %.3f ns over %d sinks" $latest $skew [llength $sinks]]
exit 0
