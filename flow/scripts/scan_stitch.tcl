# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains 8

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

# Driver of a net: the input port's name, or the driving instance pin
proc bbrx_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc bbrx_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [bbrx_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage takes its D straight from another clock's
# flop, from a port or from a tie cell, through buffers at most.
proc bbrx_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [bbrx_driver $net] kind driver
    if {$kind eq "port"} {
      return 1
    }
    if {$kind eq "none"} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      return [expr {[dict get $::bbrx_domain [$source getName]] ne $domain}]
    }
    set input [$source findITerm A]
    if {[llength [$source getITerms]] > 4 || $input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc bbrx_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set ::bbrx_domain [dict create]
set core_flops {}
set mac_flops  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [bbrx_clock_root [[$inst findITerm CLK] getNet]]
  dict set ::bbrx_domain [$inst getName] $root
  lassign [bbrx_location $inst] x y
  switch -- $root {
    clk_core { lappend core_flops [list $x $y $inst] }
    clk_mac  { lappend mac_flops  [list $x $y $inst] }
    default  { utl::error FLW 920 "[$inst getName] is clocked from '$root'" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain runs south down the west half of its flops and back north up
# the east half, so that both ends lie near its pins on the north edge.
proc bbrx_order {flops} {
  set flops  [lsort -integer -index 0 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west   [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$middle - 1}]]]
  set east   [lsort -integer -index 1 [lrange $flops $middle end]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# A chain must not end on a synchronizer's first stage: move such flops
# forward until a plain one closes the chain.
proc bbrx_close {chain domain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [bbrx_first_stage [lindex $chain $index] $domain]} {
    incr index -1
  }
  if {$index != $last} {
    set closing [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $closing
  }
  return $chain
}

# clk_core flops in seven slices of equal count from west to east
set core_flops [lsort -integer -index 0 $core_flops]
set core_count [llength $core_flops]
set order {}
set start 0
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set size [expr {$core_count / 7 + ($chain < $core_count % 7 ? 1 : 0)}]
  lappend order [bbrx_close [bbrx_order [lrange $core_flops $start [expr {$start + $size - 1}]]] clk_core]
  incr start $size
}
lappend order [bbrx_close [bbrx_order $mac_flops] clk_mac]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Flops take the buffered scan enable that the clock gates already use
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set scan_en_net [[$inst findITerm SCE] getNet]
    break
  }
}

proc bbrx_add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a net that no longer drives anything, with the ties and buffers
# that only fed it
proc bbrx_prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match *tie* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        bbrx_prune $input
      }
    }
  }
}

proc bbrx_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]

  # scan_in through a port buffer to the first flop
  set in_pin  [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_pin getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_pin connect $in_net
  }
  set in_box  [$in_pin getBBox]
  set pin_x   [$in_box xMin]
  set pin_y   [expr {[[$block getCoreArea] yMax] - 4 * $dbu}]
  set buffer  [bbrx_add_cell sg13g2_buf_2 "scan_in_buf_$chain" $pin_x $pin_y]
  set serial  [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $serial

  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en_net
    [$inst findITerm SCD] connect $serial
    set serial [bbrx_q_net $inst]
  }

  # The last flop reaches scan_out only while scan_en is high, so the
  # port stays low in functional mode. The port leaves the tie-off that
  # the RTL gave it.
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_pin getNet]
  if {$old_net ne "NULL"} {
    $out_pin disconnect
    bbrx_prune $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_pin connect $out_net
  set out_x   [[$out_pin getBBox] xMin]
  set gate    [bbrx_add_cell sg13g2_and2_1 "scan_out_gate_$chain" $out_x [expr {$pin_y - 8 * $dbu}]]
  set gated   [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $serial
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm X] connect $gated
  set buffer  [bbrx_add_cell sg13g2_buf_2 "scan_out_buf_$chain" $out_x $pin_y]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net

  set domain [dict get $::bbrx_domain [[lindex $flops 0] getName]]
  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 921 [format "chain %d on %s: %d flops" $chain $domain [llength $flops]]
}
close $report
