# ============================================================================
# eco_common.tcl
# Held wires and spare cells for metal-only ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# These procs repeat the wire holding of eco.tcl, which keeps its own copy
# so that the 13_eco stage and its results stay as released.
#
# The router's patches are RECT entries of the wire, which the path
# iterator passes over. Each lies at the point decoded just before it, and
# its four offsets are read from the wire's own data, in the same order.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }

  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] x1 y1 x2 y2
      lappend patches [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "[[$wire getNet] getName]: [llength $offsets] patches in the wire data, [llength $patches] decoded"
  }
  return $patches
}

# A routed net is made special for the route, with a copy of its paths and
# patches as special wiring, which the router reads as fixed shapes. Its
# wire and guides are set aside and come back in release_net.
proc hold_net {net} {
  set specs {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set origin [$shape cget -point]
        lappend specs [list $via [$origin x] [$origin y]]
      } else {
        lappend specs [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend specs {*}[wire_patches [$net getWire]]

  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set ::held_guides($net) $guides
  $net clearGuides

  set ::held_wires($net) [$net getWire]
  [$net getWire] detach

  set swire [odb::dbSWire_create $net ROUTED]
  foreach spec $specs {
    if {[llength $spec] == 3} {
      odb::dbSBox_create $swire {*}$spec STRIPE
    } else {
      lassign $spec layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction $width
    }
  }
  $net setSpecial
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $::held_wires($net) attach $net
  foreach saved $::held_guides($net) {
    lassign $saved layer via_layer box congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}

# Every routed signal net outside route_nets is held. The held pins lose
# their stored access points, because writing them back after the route
# stopped the router on signal 11 (13_eco stage).
proc route_changed_nets {route_nets drc_report} {
  foreach net [dict values $route_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -end_incremental

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $route_nets [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    hold_net $net
    lappend held $net
  }
  foreach net $held {
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  puts "Held nets: [llength $held], nets to route: [dict size $route_nets]"

  file mkdir [file dirname $drc_report]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1

  foreach net $held {
    release_net $net
  }
  return [llength $held]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are named spare_gNN_<kind>_<index>, and every input of a group is
# tied to the net of one of its TIELO cells (spare_gNN_low or
# spare_gNN_low_<index>).
proc spare_kind {inst} {
  if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    return $kind
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A spare is free while every output is open and every input is on its
# group's tie net.
proc spare_free {inst} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL" || ![regexp "^${group}_low(_\\d+)?\$" [[$iterm getNet] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a kind to a point, by Manhattan distance from
# the cell's centre. Ties go to the lower name, so a run repeats.
proc spare_take {kind point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  if {![info exists ::spare_cells]} {
    set ::spare_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[spare_kind $inst] ne ""} {
        lappend ::spare_cells [list [$inst getName] $inst]
      }
    }
    set ::spare_cells [lsort -index 0 $::spare_cells]
  }
  foreach entry $::spare_cells {
    set inst [lindex $entry 1]
    if {[spare_kind $inst] ne $kind || [dict exists $::spares_taken [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare of kind $kind"
  }
  dict set ::spares_taken [$best getName] $kind
  puts [format "Spare %s (%s) taken, %.2f um from its logic" [$best getName] \
    [[$best getMaster] getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}
set spares_taken [dict create]

# Pins are moved between nets with the cell's dont_touch lifted for the
# edit, because odb refuses to connect a pin of a dont_touch instance.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set touched [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend touched $other [$other isDoNotTouch]
      dict set ::eco_nets [$other getName] $other
    }
  }
  foreach {object flag} $touched {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict lappend ::eco_added [$net getName] $iterm
  }
  foreach {object flag} $touched {
    $object setDoNotTouch $flag
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::eco_nets $name $net
  dict set ::eco_created $name 1
  return $net
}
set eco_nets [dict create]
set eco_added [dict create]
set eco_created [dict create]
