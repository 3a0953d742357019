#------------------------------------------------------------------------------
# views_setup.tcl
# Libraries and file stamps of the hand-off views
#------------------------------------------------------------------------------

set top      plrx
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir  $::env(HANDOFF_DIR)

set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The memories are characterized at -55 C where the cells are at -40 C
set memory_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

#==============================================================================
# Views of a corner
#==============================================================================
# A run-time copy made by the flow comes first, then the platform's copy,
# then the kit's.
proc view_file {kind name} {
  foreach folder [list $::env(FLOW_VIEWS) $::platform/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  set folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return $::kit/$folder/$kind/$name
}

proc read_corner_views {corner args} {
  read_liberty {*}$args [view_file lib sg13g2_stdcell_$corner.lib]
  foreach cell $::macro_cells {
    read_liberty {*}$args [view_file lib ${cell}_[dict get $::memory_corners $corner].lib]
  }
}

#==============================================================================
# Stamps
#==============================================================================
# Each view opens with the make target and run that produced it. The
# writer's own stamp line is dropped, so that a rebuild from the same layout
# gives the same file.
proc write_stamped {source target comment} {
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  while {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set output [open $target w]
  puts $output [format $comment $::env(HANDOFF_STAMP)]
  puts -nonewline $output [join $lines "\n"]
  close $output
  file delete $source
}
