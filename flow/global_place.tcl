# ============================================================================
# global_place.tcl
# Sum-store select logic, then timing-driven global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_stage $::env(STAGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sum-store select logic
# ----------------------------------------------------------------------------

# Each sum-store macro takes its address, chip enable and write enable on the
# top of its channel side, 80 um into a channel that global placement keeps
# out of. Left free, the placer drew each macro's select logic to the drain
# and lane registers west of the band, up to 250 um from its pins. The cells
# that serve one macro alone are placed here in the channel rows beside its
# pins and held FIRM, so the placer works around them. Detailed placement
# releases them for legalisation.

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A cell belongs to the macro when it is combinational and every load of its
# output is the macro or a cell that already belongs to it.
proc select_logic {macro pins} {
  set owned [dict create $macro 1]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp $pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach net $nets {
      set inst [net_driver $net]
      if {$inst eq "NULL" || [dict exists $owned $inst] || [[$inst getMaster] isSequential]
          || [llength [$net getBTerms]] > 0} {
        continue
      }
      set exclusive 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $owned [$iterm getInst]]} {
          set exclusive 0
        }
      }
      if {!$exclusive} {
        continue
      }
      dict set owned $inst 1
      set grown 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  dict unset owned $macro
  dict keys $owned
}

proc pin_centre {macro pins} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$macro getITerms] {
    if {[regexp $pins [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Channel row segments on the macro's pin side, nearest the pins first
proc channel_rows {macro pin_x pin_y} {
  set box     [$macro getBBox]
  set channel [expr {round($::env(CHANNEL_WIDTH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set east    [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
  set found   {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$east} {
      set inside [expr {[$row_box xMin] >= [$box xMax] && [$row_box xMax] <= [$box xMax] + $channel}]
    } else {
      set inside [expr {[$row_box xMax] <= [$box xMin] && [$row_box xMin] >= [$box xMin] - $channel}]
    }
    if {$inside} {
      lappend found [list [expr {abs([$row_box yMin] - $pin_y)}] $row]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set macro_pins {^(addr_in|ce_in|we_in)}
set tap_width  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_width [[$inst getMaster] getWidth]
    break
  }
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lassign [pin_centre $macro $macro_pins] pin_x pin_y
  set cells [select_logic $macro $macro_pins]
  set rows  [channel_rows $macro $pin_x $pin_y]

  # The pair's two macros share the channel, so each fills the half on its
  # own side, from its pin edge inwards.
  set east      [expr {abs($pin_x - [[$macro getBBox] xMax]) < abs($pin_x - [[$macro getBBox] xMin])}]
  set row_index -1
  set cursor    0
  set half      0
  foreach name [lsort [lmap cell $cells {$cell getName}]] {
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$row_index < 0 || $cursor + $width > $half} {
      incr row_index
      set row     [lindex $rows $row_index]
      set row_box [$row getBBox]
      set site    [[$row getSite] getWidth]
      set half    [expr {[$row_box dx] / 2 - $tap_width}]
      set cursor  0
    }
    if {$east} {
      set x [expr {[$row_box xMin] + $tap_width + $cursor}]
    } else {
      set x [expr {[$row_box xMax] - $tap_width - $cursor - $width}]
    }
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + ($width + $site - 1) / $site * $site}]
  }
  puts [format "select logic: %-45s %3d cells in %d rows beside the pins at (%.1f, %.1f)" \
    [$macro getName] [llength $cells] [expr {$row_index + 1}] \
    [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A grade may set the overflows at which the timing-driven passes weight the
# nets again. At 0.833 ns the placer's own second pass, at 19% overflow, left
# it too few iterations, and its wire length grew by 88% before it converged.
set timing_options {}
if {[info exists ::env(GPL_REWEIGHT_OVERFLOW)]} {
  lappend timing_options -timing_driven_net_reweight_overflow $::env(GPL_REWEIGHT_OVERFLOW)
}

global_placement \
  -timing_driven \
  -routability_driven \
  {*}$timing_options \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

# The timing-driven passes add buffers, which join the supply nets here.
global_connect

report_design_area

write_stage $::env(STAGE_OUTPUT)
