#------------------------------------------------------------------------------
# views.tcl
# Hand-off views of one corner
#------------------------------------------------------------------------------
# Each corner is written in a session of its own. With several corners
# loaded, a timing view can take the clock-to-output of another corner.

set top        plrx
set sdc_func   constraints/plrx_func.sdc
set sdc_shift  constraints/plrx_shift.sdc
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner     $::env(HANDOFF_CORNER)
set out_dir    $::env(HANDOFF_DIR)

set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The memories are characterized at -55 C where the cells are at -40 C
set memory_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]

#==============================================================================
# Views of the corner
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

read_liberty [view_file lib sg13g2_stdcell_$corner.lib]
foreach cell $macro_cells {
  read_liberty [view_file lib ${cell}_$memory_corner.lib]
}
read_db $::env(FLOW_IN)

#==============================================================================
# Constraints without boundary drivers
#==============================================================================
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the views are written from copies of the constraints
# without set_driving_cell.
proc strip_drivers {sdc} {
  set source [open $sdc]
  set text   [read $source]
  close $source
  set copy $::out_dir/[file rootname [file tail $sdc]]_views.sdc
  set sink [open $copy w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $sink $line
    }
  }
  close $sink
  return $copy
}

set ::clock_tree_built 1
read_sdc [strip_drivers $sdc_func]

#==============================================================================
# Parasitics
#==============================================================================
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $out_dir/${top}_$corner.spef

#==============================================================================
# Views
#==============================================================================
write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib

# Corner-free views come with the slow session
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  write_verilog $out_dir/$top.v
  file copy -force $sdc_func  $out_dir/[file tail $sdc_func]
  file copy -force $sdc_shift $out_dir/[file tail $sdc_shift]
}

puts "views: $corner written to $out_dir"
