# ============================================================================
# clock_tree_figures.tcl
# core_clk insertion delay and skew at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set clock_name      core_clk
set insertion_limit 350.0
set skew_limit      80.0
set worst_count     5

proc fail_run {message} {
  puts stderr "clock_tree_figures: $message"
  exit 2
}

foreach name {CLOCK_CORNER CLOCK_ODB CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}

# One corner is loaded to a run, because OpenSTA mixes the latencies of
# several corners in one session. CLOCK_SPEF reads parasitics in place of
# the extraction, and CLOCK_ESTIMATE=1 allows placement estimates on an
# unrouted database, which only the fault case uses.
set corner   $::env(CLOCK_CORNER)
set odb_file $::env(CLOCK_ODB)
set report   $::env(CLOCK_REPORT)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"}]

if {$corner ni {SS TT FF}} {
  fail_run "CLOCK_CORNER must be SS, TT or FF, not '$corner'"
}
if {![file readable $odb_file]} {
  fail_run "cannot read $odb_file"
}
file delete $report

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The dates follow the platform's config.mk. SIMPLE_RVT_FF also comes in a
# 250407 release, which the flow does not use.
set platform build/platform/asap7_7m
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

suppress_message STA 1212

set liberty_files {}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} $groups {
    set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
      fail_run "expected one file for $pattern, found [llength $found]"
    }
    lappend liberty_files {*}$found
  }
}

# The macro views are typical only and serve every corner. The SDC derates
# them by 10%.
set macro_files [lsort [glob -nocomplain build/platform/macros/*.lib]]
if {[llength $macro_files] < 2} {
  fail_run "macro Liberty missing under build/platform/macros"
}
lappend liberty_files {*}$macro_files

foreach file $liberty_files {
  read_liberty $file
}

read_db $odb_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# The rules hold one process corner, so every library corner shares one
# extraction.
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail_run "cannot read $spef"
  }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed_nets > 0} {
  # The timer crashed on a pin property with the extraction held in memory
  # (signal 11), and not with the same parasitics read back from SPEF.
  set extracted [file rootname $report].spef
  file mkdir [file dirname $extracted]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted by OpenRCX from $routed_nets routed nets"
} elseif {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates (unrouted database)"
} else {
  fail_run "$odb_file has no routed net; give CLOCK_SPEF, or CLOCK_ESTIMATE=1 for estimates"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets in the SDC follow the built tree, as after clock tree
# synthesis in the flow. The SDC comes after the parasitics, which its
# set_load on the outputs leaves stale only on nets that carry no clock.
set ::clock_tree_built 1
read_sdc constraints/stresa_mfnr_func.sdc
set_propagated_clock [all_clocks]

# Every driver in the clock network must carry parasitics, because OpenSTA
# times an unannotated net as pin loads alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_drivers 0
set bare_clock_drivers {}
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count]} {
    incr bare_drivers $count
    set reading 1
    continue
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail_run "unparsed line in the annotation report: $line"
  }
  if {[get_property $pin is_clock]} {
    lappend bare_clock_drivers $name
  }
}

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  fail_run "the SDC defines no clock $clock_name"
}
set edge_time [$clock time rise]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins come from the timer. A macro pin counts as a clock pin
# when a setup or hold check hangs from it, because fakeregfile_64x64/wclk
# launches nothing and all_registers leaves it out.
# A spare register whose clock is tied to its group's tie cell is no sink.
proc tied_spare {pin} {
  if {![string match spare_* [get_full_name [$pin instance]]]} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sinks [dict create]
set tied_spares 0
foreach pin [all_registers -clock_pins] {
  if {[tied_spare $pin]} {
    incr tied_spares
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
set register_pins [dict size $sinks]

set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} {
      continue
    }
    set checked 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold}} {
        set checked 1
      }
    }
    $edges finish
    if {$checked && ![dict exists $sinks [get_full_name $pin]]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_pins
    }
  }
}
if {[dict size $sinks] == 0} {
  fail_run "no register or macro clock pin found"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max

# The late arrival of the rising clock edge as a rise at the pin, in ps
# after the edge, per clock; an empty dict where no clock arrives.
proc rise_arrivals {pin edge_time} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \^max (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> name mark mode]} {
      fail_run "unparsed tag at [get_full_name $pin]: $tag"
    }
    if {$mode ne "prop"} {
      fail_run "$name is ideal at [get_full_name $pin]"
    }
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge_time]}]
    set key $name,$mark
    if {![dict exists $found $key] || $time > [dict get $found $key]} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

set port_arrivals [rise_arrivals [sta::get_port_pin_error port [get_ports $clock_name]] $edge_time]
if {![dict exists $port_arrivals $clock_name,^]} {
  fail_run "no rising $clock_name arrival at its port"
}
set port_time [dict get $port_arrivals $clock_name,^]

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so the registers behind it land in missing.
set latencies {}
set missing {}
set inverted {}
set other_domain 0
dict for {name pin} $sinks {
  set arrivals [rise_arrivals $pin $edge_time]
  if {[dict exists $arrivals $clock_name,^]} {
    lappend latencies [list [expr {[dict get $arrivals $clock_name,^] - $port_time}] $name]
  } elseif {[dict exists $arrivals $clock_name,v]} {
    lappend inverted $name
  } elseif {[dict size $arrivals] > 0} {
    incr other_domain
  } else {
    lappend missing $name
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set failures {}
set sink_count [llength $latencies]
set expected [expr {$sink_count + [llength $missing] + [llength $inverted]}]
if {$sink_count == 0} {
  lappend failures "no $clock_name sink has a rising arrival"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock pins receive no clock"
}
if {[llength $bare_clock_drivers]} {
  lappend failures "[llength $bare_clock_drivers] clock net drivers have no parasitics"
}
if {[llength $inverted]} {
  lappend failures "[llength $inverted] $clock_name sinks see the clock inverted"
}

set lines {}
lappend lines [format "%-20s %s" "clock" $clock_name]
lappend lines [format "%-20s %s" "corner" $corner]
lappend lines [format "%-20s %s" "database" $odb_file]
lappend lines [format "%-20s %s" "parasitics" $parasitics]
lappend lines [format "%-20s %d, %d of them in the clock network" "drivers without RC" \
                 $bare_drivers [llength $bare_clock_drivers]]
lappend lines [format "%-20s %s" "arrivals" "late, rising edge, from the $clock_name port"]
lappend lines [format "%-20s %d (%d register, %d more on macros)" \
                 "clock pins" [expr {$register_pins + $macro_pins}] $register_pins $macro_pins]
lappend lines [format "%-20s %d" "tied spare registers" $tied_spares]
lappend lines [format "%-20s %d" "on other clocks" $other_domain]
lappend lines [format "%-20s %d of %d" "$clock_name sinks" $sink_count $expected]
lappend lines [format "%-20s %.1f ps" "port arrival" $port_time]

if {$sink_count > 0} {
  set ordered [lsort -real -index 0 $latencies]
  set minimum [lindex $ordered 0 0]
  set maximum [lindex $ordered end 0]
  set skew    [expr {$maximum - $minimum}]
  lappend lines [format "%-20s %9.1f ps" "insertion min" $minimum]
  lappend lines [format "%-20s %9.1f ps   limit %.0f" "insertion max" $maximum $insertion_limit]
  lappend lines [format "%-20s %9.1f ps   limit %.0f" "skew" $skew $skew_limit]
  if {$maximum > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f ps" $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }

  lappend lines "" "latest sinks"
  foreach entry [lrange [lreverse $ordered] 0 [expr {$worst_count - 1}]] {
    lappend lines [format "  %9.1f ps  %s" {*}$entry]
  }
  lappend lines "" "earliest sinks"
  foreach entry [lrange $ordered 0 [expr {$worst_count - 1}]] {
    lappend lines [format "  %9.1f ps  %s" {*}$entry]
  }
}

foreach {label names} [list "no clock at" $missing "inverted clock at" $inverted \
                          "no parasitics on clock nets from" $bare_clock_drivers] {
  if {[llength $names]} {
    lappend lines "" "$label ([llength $names], first 20)"
    foreach name [lrange [lsort $names] 0 19] {
      lappend lines "  $name"
    }
  }
}

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines "result FAIL"
} else {
  lappend lines "result PASS"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {[llength $failures] ? 1 : 0}]
