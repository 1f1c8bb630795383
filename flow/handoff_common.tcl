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
