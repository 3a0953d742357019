#------------------------------------------------------------------------------
# load_corner.tcl
# Layout, views and parasitics of one corner
#------------------------------------------------------------------------------
# Each report runs one corner a session, because with several corners loaded
# a clock's latency can mix them.

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

#==============================================================================
# Corner
#==============================================================================
set corner [required_env REPORT_CORNER]
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The flow's run-time copy first, then the platform's, then the kit's
proc view_file {kind name} {
  if {[info exists ::env(FLOW_VIEWS)] && [file exists $::env(FLOW_VIEWS)/$name]} {
    return $::env(FLOW_VIEWS)/$name
  }
  if {[file exists $::platform/$kind/$name]} {
    return $::platform/$kind/$name
  }
  set folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return [required_file $::kit/$folder/$kind/$name]
}

#==============================================================================
# Views
#==============================================================================
read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach cell $macro_cells {
  read_lef [view_file lef $cell.lef]
}

read_liberty [view_file lib sg13g2_stdcell_${cell_corner}.lib]
foreach cell $macro_cells {
  read_liberty [view_file lib ${cell}_${macro_corner}.lib]
}

#==============================================================================
# Layout
#==============================================================================
set layout [required_file [required_env REPORT_LAYOUT]]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# Arrivals are read on the real clock network, whether a tree is built or not
set ::clock_tree_built 1
set sdc constraints/plrx_func.sdc
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  set sdc $::env(REPORT_SDC)
}
read_sdc [required_file $sdc]

#==============================================================================
# Parasitics
#==============================================================================
# Loads of a driver pin or input port, -1 where it is not found
proc driver_loads {name} {
  set block [ord::get_db_block]
  set net "NULL"
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    return -1
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $loads
}

# Extracted parasitics are read as SPEF_DIR/CORNER.spef. A layout without
# them is estimated from its placement.
if {[info exists ::env(REPORT_SPEF_DIR)] && $::env(REPORT_SPEF_DIR) ne ""} {
  set spef [required_file $::env(REPORT_SPEF_DIR)/$corner.spef]
  read_spef $spef
  set parasitics "extracted ($spef)"

  # A SPEF of another layout leaves nets bare with only warnings, so every
  # driver that has a load must be annotated in full
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind ne "unannotated" || [driver_loads $name] != 0} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "$spef leaves [llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 2]"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "corner:      $corner"
puts "layout:      $layout"
puts "constraints: $sdc"
puts "parasitics:  $parasitics"

#==============================================================================
# Report parts
#==============================================================================
# Each session writes its corner's part, then joins the parts written so far
# under the report's title, slow corner first.
proc write_report_part {name title text} {
  set folder build/reports
  if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set folder $::env(REPORT_DIR)
  }
  file mkdir $folder

  set part [open $folder/${name}_$::corner.rst w]
  puts -nonewline $part $text
  close $part

  set rule [string repeat = [string length $title]]
  set whole [open $folder/$name.rst w]
  puts $whole "$rule\n$title\n$rule\n"
  foreach corner [dict keys $::corner_views] {
    if {[file exists $folder/${name}_$corner.rst]} {
      set part [open $folder/${name}_$corner.rst]
      puts -nonewline $whole [read $part]
      close $part
    }
  }
  close $whole
  puts "report: $folder/$name.rst"
}
