# ============================================================================
# eco_size.tcl : slew and capacitance by driver sizing and buffers
# ============================================================================

# On the extraction the resizer does not buffer (EST-0027), and buffering
# on placement estimates missed nets that run round the SRAM rows. Each
# pin over its slew or capacitance limit has its driver made larger
# instead, which leaves every net as routed.

# A full round routes every net again, which moves a pin's slew and load
# by some percent either way, and a net that the round creates is judged
# on its placement estimate. The repair therefore mends every pin whose
# slew or load lies within these shares of its limit, so that the next
# route keeps it under the limit; only pins over a limit count as misses.
set slew_margin 0.15
set load_margin 0.10

# Pins of the clock tree are mended only when over the limit, since a new
# size changes the tree's arrivals
proc clock_pin {name} {
  set iterm [sta::sta_to_db_pin [get_pins [string map {[ \[ ] \]} $name]]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
}

proc electrical_misses {} {
  set pins {}
  foreach {check margin} [list -max_slew $::slew_margin -max_capacitance $::load_margin] {
    sta::redirect_string_begin
    report_check_types $check -max_count 3000 -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack state]} {
        continue
      }
      if {$state eq "VIOLATED"} {
        dict set pins $pin 1
      } elseif {$slack < $margin * $limit && ![clock_pin $pin] && ![dict exists $pins $pin]} {
        dict set pins $pin 0
      }
    }
  }
  return $pins
}

# A delay cell has no stronger size, so it becomes a buffer, and hold is
# repaired again in the next round.
proc larger_master {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $name]} {
    return sg13g2_buf_2
  }
  if {![regexp {^(.*)_(\d+)$} $name -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${family}_*] {
    set other [get_name $cell]
    if {[regexp "^${family}_(\\d+)\$" $other -> size] && $size > $drive
        && ($best eq "" || $size < [lindex $best 1])} {
      set best [list $other $size]
    }
  }
  return [lindex $best 0]
}

# A driver over the limit that has no larger size (an sg13g2_o21ai_1 on an
# SRAM address pin, for one) gets a buffer beside it, which takes its whole
# net.
set eco_buffers 0

proc buffer_net {net inst} {
  set location [$inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  incr ::eco_buffers
  set buffer eco_slew_buf_$::eco_buffers
  insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
    -location [list $x $y] -buffer_name $buffer -net_name eco_slew_net_$::eco_buffers
  utl::info FLW 979 "[$net getName]: [$inst getName] ([[$inst getMaster] getName]) buffered by $buffer"
}

proc electrical_size {} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    set drivers [dict create]
    dict for {name over} [electrical_misses] {
      set iterm [sta::sta_to_db_pin [get_pins [string map {[ \[ ] \]} $name]]]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $drivers [$inst getName]]} {
        continue
      }
      dict set drivers [$inst getName] 1
      set master [larger_master $inst]
      if {[$inst isDoNotTouch]} {
        utl::warn FLW 971 "no larger driver for $name ([[$inst getMaster] getName])"
        continue
      }
      if {$master eq "" && !$over} {
        continue
      }
      if {$master eq ""} {
        buffer_net $net $inst
        incr changed
        incr sized
        continue
      }
      utl::info FLW 970 "$name ([expr {$over ? {over its limit} : {within the margin}}]): [$inst getName] [[$inst getMaster] getName] to $master"
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      incr changed
      incr sized
    }
    if {$changed == 0} {
      break
    }
  }
  return $sized
}

# Sign-off reads the finished block, whose fill adds coupling, so a pin
# within 2% of its capacitance limit here can be over it there. The worst
# pin's driver is made larger while it stays within that margin.
set capacitance_margin 0.02

# The report is in order of slack, and the SRAM outputs, whose limits are
# far smaller, come first, so it is read deep.
proc capacitance_near {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 3000 -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit load slack]
        && $slack < $::capacitance_margin * $limit} {
      return $pin
    }
  }
  return ""
}

proc capacitance_size {} {
  set sized 0
  for {set step 0} {$step < 50} {incr step} {
    set name [capacitance_near]
    if {$name eq ""} {
      break
    }
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \[ ] \]} $name]]]
    if {$iterm eq "NULL"} {
      break
    }
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [larger_master $inst]
    if {$master eq "" || [$inst isDoNotTouch]} {
      utl::warn FLW 973 "no larger driver for $name ([[$inst getMaster] getName]) near its capacitance limit"
      break
    }
    utl::info FLW 974 "$name near its capacitance limit: [$inst getName] [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    incr sized
  }
  return $sized
}

# The timing models have one clock-to-output arc for a port's early and
# late paths. Where the two start at different registers, the model's early
# arc is later than the block's earliest path, and the read-back allows
# 0.25 ns there (cfg_tready: ready and the synchronized core reset meet in
# one gate). The core reset's register drives seven loads, so its path is
# the longer one. The late path's first register is made larger while the
# spread with derates at the slow corner exceeds this figure.
set port_spread_limit 0.5

proc path_arrival {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# Output ports whose latest and earliest paths start at different registers
# and differ by more than the limit: a list of {port spread late_register}
proc port_spreads {} {
  set found {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    # A search frees the paths of the one before, so each is read at once
    set ends {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $port -path_delay $side -corner slow -group_path_count 1] 0]
      if {$path eq ""} {
        break
      }
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        break
      }
      lappend ends [get_full_name [get_cells -of_objects $start]] [path_arrival $path]
    }
    if {[llength $ends] != 4} {
      continue
    }
    lassign $ends late_cell late_arrival early_cell early_arrival
    set spread [expr {$late_arrival - $early_arrival}]
    if {$late_cell ne $early_cell && $spread > $::port_spread_limit} {
      lappend found [list [get_full_name $port] $spread $late_cell]
    }
  }
  return $found
}

proc port_spread_size {} {
  set block [ord::get_db_block]
  set sized 0
  for {set step 0} {$step < 4} {incr step} {
    set found [port_spreads]
    if {![llength $found]} {
      break
    }
    set changed 0
    foreach item $found {
      lassign $item port spread name
      set inst [$block findInst $name]
      set master [expr {$inst eq "NULL" ? "" : [larger_master $inst]}]
      if {$master eq "" || [$inst isDoNotTouch]} {
        utl::warn FLW 977 [format "%s: early and late paths %.3f ns apart, no larger driver for %s" $port $spread $name]
        continue
      }
      utl::info FLW 976 [format "%s: early and late paths %.3f ns apart, %s %s to %s" \
                           $port $spread $name [[$inst getMaster] getName] $master]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr changed
      incr sized
    }
    if {$changed == 0} {
      break
    }
  }
  return $sized
}

# ----------------------------------------------------------------------------
# Clock drivers over the fanout limit
# ----------------------------------------------------------------------------

# The tree builder can leave a short H-tree with one level, whose root
# drives more leaf buffers than the kit's fanout limit of 8. Such a driver gets a level of
# buffers of its own size, each taking up to eight neighbouring loads, so
# every sink of the branch gains the same stage. Antenna diodes are no
# fanout.
set clock_fanout_limit 8

proc clock_fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_fanout_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"
        && [llength [clock_fanout_loads $net]] > $::clock_fanout_limit} {
      lappend misses $net
    }
  }
  return $misses
}

proc clock_fanout_split {} {
  set count 0
  foreach net [clock_fanout_misses] {
    set master [[[$net getFirstOutput] getInst] getMaster]
    set loads {}
    foreach iterm [clock_fanout_loads $net] {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $::clock_fanout_limit - 1) / $::clock_fanout_limit}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set made   0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set x 0.0
      set y 0.0
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      foreach entry $group {
        set iterm [lindex $entry 1]
        set inst  [$iterm getInst]
        lappend pins [get_pins [string map {[ \[ ] \]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set x [expr {$x + [ord::dbu_to_microns [lindex [$inst getLocation] 0]]}]
        set y [expr {$y + [ord::dbu_to_microns [lindex [$inst getLocation] 1]]}]
      }
      incr count
      incr made
      insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins \
        -location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] \
        -buffer_name eco_clock_buf_$count -net_name eco_clock_net_$count
      [[lindex $group 0 1] getNet] setSigType CLOCK
    }
    utl::info FLW 963 "[$net getName]: [llength $loads] loads split over $made buffers ([$master getName])"
  }
  return $count
}
