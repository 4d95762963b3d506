# ============================================================================
# post_cts.tcl : tree buffer sizes, trunk rule, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# only known now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(BBRX_FLOW_SDC)

# ----------------------------------------------------------------------------
# Clock buffer sizes
# ----------------------------------------------------------------------------

# The builder uses its root buffer, buf_8, for the last level above the
# ungated registers and for every delay buffer. Such a buffer drives at
# most eight loads over a few tens of microns, so above registers that no
# gate serves it is resized to buf_4.
set block [ord::get_db_block]
set small [[ord::get_db] findMaster sg13g2_buf_4]

proc loads {inst} {
  set found {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Buffers below the gates
set branch {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set level [list [$inst findITerm GCLK]]
  while {[llength $level] > 0} {
    set next {}
    foreach output $level {
      if {[$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          dict set branch [$buffer getName] 1
          lappend next [$buffer findITerm X]
        }
      }
    }
    set level $next
  }
}

set resize {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || ![string match clkbuf_* [$inst getName]]
      || [dict exists $branch [$inst getName]]} {
    continue
  }
  set sinks [loads $inst]
  set registers [lsearch -all [lmap sink $sinks {string match sg13g2_*df* [[$sink getMaster] getName]}] 1]
  if {[llength $sinks] > 0 && [llength $registers] == [llength $sinks]} {
    lappend resize $inst
  }
}
set resize [lsort -unique $resize]
foreach inst $resize {
  $inst swapMaster $small
}
utl::info FLW 931 "clock buffers: [llength $resize] register-level buffers of the trunk resized to buf_4"

# Registers on inner tree nets

# The builder leaves a register that forms a cluster of its own on the net
# above the leaf buffers, where it is clocked one level early. Each such
# register gets a buffer of its own.
set leaf [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks [loads $inst]
  set buffers [lsearch -all [lmap sink $sinks {string match sg13g2_buf_* [[$sink getMaster] getName]}] 1]
  if {[llength $buffers] == 0} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  foreach sink $sinks {
    if {![string match sg13g2_*df* [[$sink getMaster] getName]]} {
      continue
    }
    set clock [$sink findITerm CLK]
    set buffer [odb::dbInst_create $block $leaf "clkbuf_single_${added}_[$net getName]"]
    set output [odb::dbNet_create $block "clknet_single_${added}_[$net getName]"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $clock disconnect
    $clock connect $output
    set box [$sink getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 934 "clock tree: $added registers on inner nets given a buffer of their own"

# Delay chains

# The members of a delay chain ahead of its last buffer drive just the
# next one and become buf_4. A buf_4 stage is slower, so the chain is then
# shortened one buffer at a time while its end arrives more than 0.095 ns
# (half a stage) later than before.
estimate_parasitics -placement

# Arrivals exist only once the graph is timed
report_checks -path_delay max -format end > /dev/null
set removed 0
set chains 0
foreach last [$block getInsts] {
  if {![string match delaybuf_* [$last getName]]} {
    continue
  }
  set sinks [loads $last]
  if {[llength $sinks] == 1 && [string match delaybuf_* [[lindex $sinks 0] getName]]} {
    continue
  }
  set chain {}
  set inst $last
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [loads $inst]] != 1} {
      break
    }
    set chain [linsert $chain 0 $inst]
  }
  if {[llength $chain] == 0} {
    continue
  }
  incr chains
  set end [sta::find_pin "[$last getName]/X"]
  set before [get_property $end arrival_max_rise]
  foreach inst $chain {
    $inst swapMaster $small
  }
  estimate_parasitics -placement
  set after [get_property $end arrival_max_rise]
  while {[llength $chain] > 0} {
    set member [lindex $chain 0]
    set input  [[$member findITerm A] getNet]
    set output [[$member findITerm X] getNet]
    if {$after - $before < 0.095} {
      break
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $member
    odb::dbNet_destroy $output
    set chain [lrange $chain 1 end]
    incr removed
    estimate_parasitics -placement
    set after [get_property $end arrival_max_rise]
  }
  utl::info FLW 932 [format "delay chain to %s: %.3f ns before, %.3f ns after, %d members left" [$last getName] $before $after [expr {[llength $chain] + 1}]]
}
utl::info FLW 933 "delay chains: $chains chains, $removed buffers removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk: the clk_core nets of the top three
# levels of the tree, from the port down through the first buffers.
create_ndr -name clock_trunk -spacing {*2} -width {*2}

set level [list [[$block findBTerm clk_core] getNet]]
set trunk {}
for {set depth 0} {$depth < 3 && [llength $level] > 0} {incr depth} {
  set next {}
  foreach net $level {
    lappend trunk [$net getName]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set output [[$buffer findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set level $next
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 930 "clock trunk rule on [llength $trunk] nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, both loaded
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
