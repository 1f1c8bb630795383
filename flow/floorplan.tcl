# ============================================================================
# floorplan.tcl
# Outline, macro band, transposer macros and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# opt_hier disconnects an output bit that the parent never reads, but the
# module keeps the port, and insbuf gives it a buffer of its own. In the
# flat database those buffers drive nothing, so they are removed here, and
# the scan swap then removes the ties that fed them.
eliminate_dead_logic

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin      $::env(CORE_MARGIN)
set core_top    [expr {$margin + $core_height}]
set core_right  [expr {$margin + $core_width}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sum-store band
# ----------------------------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Macros sort by the indices in their instance paths, so region 0's four
# come first and each region's macros follow their tile slots.
proc index_key {inst} {
  join [lmap number [regexp -all -inline {\d+} [$inst getName]] {format %06d $number}] .
}

proc by_index {insts} {
  lsort -command {apply {{a b} {string compare [index_key $a] [index_key $b]}}} $insts
}

set sums [by_index [macros_of fakeram_256x128]]
if {[llength $sums] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $sums]"
}

set sum_master  [[lindex $sums 0] getMaster]
set sum_width   [expr {double([$sum_master getWidth]) / $units}]
set sum_height  [expr {double([$sum_master getHeight]) / $units}]
set channel     $::env(CHANNEL_WIDTH)
set pair_width  [expr {2 * $sum_width + $channel}]
set band_width  [expr {4 * $pair_width}]

# The band is flush with the north and east core edges, so no short row is
# left above or beside it. The pins sit on M4 tracks (0.048 um pitch), so the
# band's bottom edge is taken down to the track grid.
set band_left   [expr {$core_right - $band_width}]
set band_bottom [expr {floor(($core_top - $sum_height) / 0.048) * 0.048}]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$band_left + $pair * $pair_width}]
  place_macro -macro_name [[lindex $sums [expr {2 * $pair}]] getName] \
    -location [list $pair_left $band_bottom] -orientation MY
  place_macro -macro_name [[lindex $sums [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$pair_left + $sum_width + $channel}] $band_bottom] -orientation R0
}

# The placer packs the channels unless told otherwise. Soft blockages keep
# global placement out and still let the repair buffers for the macro pins in.
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_left [expr {$band_left + $pair * $pair_width + $sum_width}]
  create_blockage -soft -region [list $channel_left $band_bottom \
    [expr {$channel_left + $channel}] $core_top]
}

# ----------------------------------------------------------------------------
# Transposer macros
# ----------------------------------------------------------------------------

# The pair stands back to back in the logic row, a third of the way from the
# west edge between the row DFT and the column DFT. The west macro faces the
# row DFT and the east one the column DFT.
set banks [by_index [macros_of fakeregfile_64x64]]
if {[llength $banks] != 2} {
  error "expected 2 fakeregfile_64x64 instances, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $units}]
set bank_height [expr {double([$bank_master getHeight]) / $units}]
set bank_left   [expr {$margin + round($core_width / 3.0)}]
set bank_bottom [expr {floor(($margin + ($band_bottom - $margin - $bank_height) / 2) / 0.048) * 0.048}]

place_macro -macro_name [[lindex $banks 0] getName] \
  -location [list $bank_left $bank_bottom] -orientation R0
place_macro -macro_name [[lindex $banks 1] getName] \
  -location [list [expr {$bank_left + $bank_width}] $bank_bottom] -orientation MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# core_clk stands at the centre of the south edge, on an M5 track and at its
# width. The kit allows no M5 shape an even multiple of 24 nm wide.
set centre [expr {0.012 + round(($core_right + $margin) / 2 / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.2} -force_to_die_boundary

set band_floor [expr {$band_bottom - 2.0}]

set_io_pin_constraint -region left:* -pin_names [get_ports $::env(PORTS_WEST)]
set_io_pin_constraint -region right:0-$band_floor -pin_names [get_ports $::env(PORTS_EAST)]
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports [lsearch -all -inline -not -exact $::env(PORTS_SOUTH) core_clk]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2.0

write_stage $::env(STAGE_OUTPUT)
