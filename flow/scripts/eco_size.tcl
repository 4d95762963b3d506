# ============================================================================
# eco_size.tcl : slew and capacitance by driver sizing
# ============================================================================

# On the extraction the resizer does not buffer (EST-0027), and buffering
# on placement estimates missed nets that run round the SRAM rows. Each
# pin over its slew or capacitance limit has its driver made larger
# instead, which leaves every net as routed.

proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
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

proc electrical_size {} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach name [electrical_misses] {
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
      set master [larger_master $inst]
      if {$master eq "" || [$inst isDoNotTouch]} {
        utl::warn FLW 971 "no larger driver for $name ([[$inst getMaster] getName])"
        continue
      }
      utl::info FLW 970 "$name: [$inst getName] [[$inst getMaster] getName] to $master"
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
# within 2% of its capacitance limit here can be over it there (trial-10:
# 300.6 fF against 300 fF on a pin that the extraction had below the
# limit). The worst pin is made larger while it stays within that margin.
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
