# ============================================================================
# spare_cells.tcl
# Fixed spare-cell groups for metal-only changes
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_stage $::env(STAGE_INPUT)

# The stage may be sourced inside a procedure, and the procedures below
# share these.
global keepouts occupied rows anchors row_cap

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Kind, master and count of one group. The mix follows the netlist's own
# cell use (specification, section 9.1).
set group_mix {
  inv1  INVx1_ASAP7_75t_R    2
  inv2  INVx2_ASAP7_75t_R    1
  buf2  BUFx2_ASAP7_75t_R    1
  buf4  BUFx4_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  2
  oai21 OAI21x1_ASAP7_75t_R  2
  xor2  XOR2x1_ASAP7_75t_R   1
  xnor2 XNOR2x1_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R   1
  dff   SDFHx1_ASAP7_75t_L   2
  icg   ICGx1_ASAP7_75t_L    1
}
set tie_low_count  2
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_hi_master  TIEHIx1_ASAP7_75t_R

set pitch   [expr {round($::env(SPARE_PITCH) * $units)}]
set reach   [expr {round($::env(SPARE_REACH) * $units)}]
set row_cap [expr {round($::env(SPARE_ROW_LENGTH) * $units)}]

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

set core [$block getCoreArea]

# Macros with their halos, and every cell already placed (taps)
# A macro without a halo of its own keeps the flow's MACRO_HALO.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [lrepeat 4 [expr {round($::env(MACRO_HALO) * $units)}]]
    if {$halo ne "NULL"} {
      set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keepouts [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
                           [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Occupied spans by row origin
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Rows that lie clear of every macro
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![in_keepout [$box xMin] [$box yMin]] || ![in_keepout [expr {[$box xMax] - 1}] [$box yMin]]} {
    lappend rows $row
  }
}

proc span_free {row_y x0 x1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $row_y >= $by0 && $row_y < $by1} {
      return 0
    }
  }
  if {[dict exists $::occupied $row_y]} {
    foreach span [dict get $::occupied $row_y] {
      lassign $span s0 s1
      if {$x1 > $s0 && $x0 < $s1} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# A regular grid over the core, with points under macros dropped. Every free
# row site is then sampled, and a site farther than the reach from every
# group becomes a group of its own, so the channels between macros and the
# strips beside them are covered too.
set columns  [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines    [expr {int(ceil(double([$core dy]) / $pitch))}]
set anchors  {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    if {![in_keepout $x $y]} {
      lappend anchors [list $x $y]
    }
  }
}
set regular [llength $anchors]

proc nearest_anchor {x y} {
  set best -1
  foreach anchor $::anchors {
    lassign $anchor ax ay
    set distance [expr {hypot($x - $ax, $y - $ay)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set step  [expr {2 * $units}]
set limit [expr {$reach - 4 * $units}]
foreach row $rows {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % (8 * [$box dy]) != 0} {
    continue
  }
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    if {[in_keepout $x [$box yMin]]} {
      continue
    }
    if {[nearest_anchor $x [$box yMin]] > $limit} {
      lappend anchors [list $x [$box yMin]]
    }
  }
}
puts [format "spare groups: %d on the grid, %d added for uncovered sites" $regular [expr {[llength $anchors] - $regular}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Rows nearest the anchor first, alternating above and below
proc rows_near {y} {
  set keyed {}
  foreach row $::rows {
    lappend keyed [list [expr {abs([[$row getBBox] yMin] - $y)}] [[$row getBBox] yMin] $row]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Next free site span of the given width in the row, from x onwards
proc free_site {row x width limit} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x    [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  while {$x + $width <= min([$box xMax], $limit)} {
    if {[span_free [$box yMin] $x [expr {$x + $width}]]} {
      return $x
    }
    incr x $site
  }
  return -1
}

proc place_group {index anchor cells} {
  lassign $anchor ax ay
  set start [expr {$ax - $::row_cap / 2}]
  set queue $cells
  foreach row [rows_near $ay] {
    set x $start
    while {[llength $queue]} {
      set inst  [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set found [free_site $row $x $width [expr {$start + $::row_cap}]]
      if {$found < 0} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $found [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::occupied [[$row getBBox] yMin] [list $found [expr {$found + $width}]]
      set x [expr {$found + $width}]
      set queue [lrange $queue 1 end]
    }
    if {![llength $queue]} {
      return
    }
  }
  error "spare group $index found no room"
}

proc create_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  return $inst
}

set spare_cells {}
set spare_nets  {}
set index 0
foreach anchor [lsort -integer -index 0 [lsort -integer -index 1 $anchors]] {
  set group [format "spare_g%02d" $index]
  set cells {}

  set ties {}
  for {set tie 0} {$tie < $tie_low_count} {incr tie} {
    set cell [create_cell ${group}_tielo_$tie $tie_low_master]
    set net  [odb::dbNet_create $block ${group}_low_$tie]
    $net setSigType SIGNAL
    [$cell findITerm L] connect $net
    lappend ties $net
    lappend cells $cell
  }
  lappend cells [create_cell ${group}_tiehi $tie_hi_master]

  set inputs {}
  foreach {kind master count} $group_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set cell [create_cell ${group}_${kind}_$copy $master]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend cells $cell
    }
  }

  # Inputs share the ties equally
  set load 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$load * $tie_low_count / [llength $inputs]}]]
    incr load
  }

  place_group $index $anchor $cells
  lappend spare_cells {*}$cells
  lappend spare_nets {*}$ties
  incr index
}

# global_connect skips dont_touch cells, so the supplies are joined first.
# dont_touch then keeps the groups out of every later repair, swap and
# removal.
global_connect
foreach cell $spare_cells {
  $cell setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

puts [format "spare cells: %d in %d groups" [llength $spare_cells] $index]
write_stage $::env(STAGE_OUTPUT)
