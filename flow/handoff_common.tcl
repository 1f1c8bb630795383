# ============================================================================
# handoff_common.tcl
# Library loading for the hand-off sessions
# ============================================================================

set platform build/platform/asap7_7m
set handoff  $::env(HANDOFF_DIR)

# The sequential libraries come from the run-time copies under the hand-off
# folder, whose clock gates pass an edge with ENA or SE held at 1.
proc read_corner_libraries {corner} {
  global platform handoff

  # The kit's SIMPLE libraries warn on every timing group from an output
  # port (STA-1212). OpenROAD and OpenSTA name the suppression differently.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $dates {
      set folder [expr {$group eq "SEQ" ? "$handoff/liberty" : "$platform/lib/NLDM"}]
      set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "no single $group $vt library at $corner in $folder"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach lib [lsort [glob build/platform/macros/*.lib]] {
    read_liberty $lib
  }
}

# The SPEF names hold the hierarchy's slashes, so they are read with the
# SPEF's own divider.
proc read_block_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Port context
# ----------------------------------------------------------------------------

# The commands of a resolved SDC, continuation lines joined
proc sdc_commands {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  return [split [string map [list "\\\n" " "] $text] \n]
}

# The clock and direction of every port that has a port delay
proc port_clocks {commands} {
  set found {}
  foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
           $command -> direction clock port]} {
      dict set found $port [list $direction $clock]
    }
  }
  return $found
}

# The block's constraints that a model also takes at the chip: clocks,
# mode, drivers, loads, derates and the bounds that name ports alone. Port
# delays are left out, since they name the block's own reference pins.
proc context_commands {commands} {
  set found {}
  foreach command $commands {
    if {[regexp {^(set_units|create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate) } $command]} {
      lappend found $command
    } elseif {[regexp {^(set_max_delay|set_false_path) } $command] && ![regexp {get_(cells|pins|clocks)} $command]} {
      lappend found $command
    }
  }
  return $found
}

# Top pins by name
proc top_pins {} {
  set found {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    dict set found [sta::get_full_name $pin] $pin
  }
  $pins finish
  return $found
}

# Earliest or latest arrival at a pin in ps, empty where none arrives
proc pin_arrival {pin edge side} {
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
}

proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Earliest and latest clock arrival at the sinks of every clock, as
# report_clock_latency gives them, by clock, edge at the source, edge at
# the sinks and side
proc clock_latencies {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set clock ""
  set edges ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges [list $from $to]
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
      if {$clock eq "" || $edges eq ""} {
        error "unread clock latency report:\n$text"
      }
      dict set found $clock {*}$edges min $early
      dict set found $clock {*}$edges max $late
      set edges ""
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $found [get_name $clock]]} {
      error "no latency of [get_name $clock] in the clock latency report:\n$text"
    }
  }
  return $found
}
