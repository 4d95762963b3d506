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
