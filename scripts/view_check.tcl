#------------------------------------------------------------------------------
# view_check.tcl
# Flat figures of the arcs that the views are checked on
#------------------------------------------------------------------------------
# Each arc is timed flat, on the layout and parasitics of load_corner.tcl,
# under the constraints that its view was written from. Figures follow the
# timing view's own definitions: a clock-to-output delay counts from the
# clock port's edge, and a setup or hold figure is the data delay from the
# port measured against the capture clock's latency and check.
source scripts/load_corner.tcl

set mode [required_env REPORT_MODE]
set out  [required_env REPORT_FIGURES]

# The shift views are written with scan_en and test_mode free. The shift
# constraints give neither port an input delay, since sign-off holds both,
# so here they get one on scan_clk to be timed as the view times them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay 0.0 -clock scan_clk [get_ports {scan_en test_mode}]
}

set arcs [dict get {
  func {
    {dec_data[0]  clk_core rising_edge}
    {dec_ready    clk_core setup_rising}
    {hrdata[0]    hclk     rising_edge}
    {hwdata[0]    hclk     setup_rising}
    {afe_data[0]  afe_clk  setup_rising}  {afe_data[0]  afe_clk  setup_falling}
    {afe_data[0]  afe_clk  hold_rising}   {afe_data[0]  afe_clk  hold_falling}
    {afe_data[1]  afe_clk  setup_rising}  {afe_data[1]  afe_clk  setup_falling}
    {afe_data[1]  afe_clk  hold_rising}   {afe_data[1]  afe_clk  hold_falling}
    {afe_data[2]  afe_clk  setup_rising}  {afe_data[2]  afe_clk  setup_falling}
    {afe_data[2]  afe_clk  hold_rising}   {afe_data[2]  afe_clk  hold_falling}
    {afe_frame    afe_clk  setup_rising}  {afe_frame    afe_clk  setup_falling}
    {afe_frame    afe_clk  hold_rising}   {afe_frame    afe_clk  hold_falling}
  }
  shift {
    {scan_out[0]  scan_clk rising_edge}
    {scan_in[0]   scan_clk setup_rising}
    {scan_in[0]   scan_clk hold_rising}
    {scan_en      scan_clk setup_rising}
  }
  capture {
    {scan_out[0]  scan_clk rising_edge}
    {dec_data[0]  scan_clk rising_edge}
    {hrdata[0]    scan_clk rising_edge}
    {scan_in[0]   scan_clk setup_rising}
    {scan_in[0]   scan_clk hold_rising}
    {scan_en      scan_clk setup_rising}  {scan_en      scan_clk setup_falling}
    {scan_en      scan_clk hold_rising}   {scan_en      scan_clk hold_falling}
    {dec_ready    scan_clk setup_rising}
    {hwdata[0]    scan_clk setup_rising}
    {afe_data[0]  scan_clk setup_rising}  {afe_data[0]  scan_clk setup_falling}
    {afe_data[0]  scan_clk hold_rising}   {afe_data[0]  scan_clk hold_falling}
    {afe_data[1]  scan_clk setup_rising}  {afe_data[1]  scan_clk setup_falling}
    {afe_data[1]  scan_clk hold_rising}   {afe_data[1]  scan_clk hold_falling}
    {afe_data[2]  scan_clk setup_rising}  {afe_data[2]  scan_clk setup_falling}
    {afe_data[2]  scan_clk hold_rising}   {afe_data[2]  scan_clk hold_falling}
    {afe_frame    scan_clk setup_rising}  {afe_frame    scan_clk setup_falling}
    {afe_frame    scan_clk hold_rising}   {afe_frame    scan_clk hold_falling}
  }
} $mode]

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

#==============================================================================
# Figures
#==============================================================================
# Clock-to-output, late and early, for each transition at the port
proc output_figures {port clock} {
  set found {}
  foreach side {late early} delay {max min} {
    foreach transition {rise fall} {
      set paths [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] \
        -path_delay $delay -group_path_count 1]
      if {![llength $paths]} continue
      dict set found cell_$transition,$side [ns [[lindex $paths 0] data_arrival_time]]
    }
  }
  return $found
}

# Setup or hold against one capture edge, the worst over the port's flops,
# for each transition at the port. A figure is the library check with the
# data delay from the port and the capture clock's latency, as in a timing
# view: uncertainty and the reference pin's common path are left out. The
# search is held to the capture edge, because the few falling-edge flops
# behind scan_en fall outside its worst 256 paths.
proc input_figures {port clock type} {
  lassign [split $type _] check edge
  set want [expr {$edge eq "rising" ? "^" : "v"}]
  set edge_to [expr {$edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set found {}
  foreach transition {rise fall} {
    set paths [find_timing_paths -${transition}_from [get_ports $port] $edge_to [get_clocks $clock] \
      -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 256 -endpoint_path_count 8]
    foreach path $paths {
      if {![$path is_check] || [[$path target_clk_edge] transition] ne $want} continue
      if {[get_name [$path target_clk]] ne $clock} continue
      # The path's own arrival is taken, since the end's arrival carries a
      # period's offset where a hold check pairs a rising launch with the
      # falling edge before it (the scan_clk inputs of the lane flops)
      set data  [expr {[[$path path] arrival] - [[[$path path] start_path] arrival]}]
      set clock_delay [$path target_clk_delay]
      set figure [ns [expr {$check eq "setup" ? $data - $clock_delay + [$path margin]
                                              : $clock_delay + [$path margin] - $data}]]
      set key ${transition}_constraint,late
      if {![dict exists $found $key] || $figure > [dict get $found $key]} {
        dict set found $key $figure
      }
    }
  }
  return $found
}

proc write_figures {sink derates} {
  set missing 0
  foreach arc $::arcs {
    lassign $arc port clock type
    if {$type eq "rising_edge"} {
      set figures [output_figures $port $clock]
      set tables {cell_rise,late cell_fall,late cell_rise,early cell_fall,early}
    } else {
      set figures [input_figures $port $clock $type]
      set tables {rise_constraint,late fall_constraint,late}
    }
    foreach table $tables {
      lassign [split $table ,] name side
      set arc_name "$::corner $::mode $port $clock $type $name $side $derates"
      if {[dict exists $figures $table]} {
        puts $sink [format "figure %s %.5f" $arc_name [dict get $figures $table]]
      } else {
        puts $sink "missing $arc_name"
        puts "FAIL flat:$port $type $name $side $derates has no path"
        incr missing
      }
    }
  }
  return $missing
}

# Clocks and held ports of the session, against which every arc of the
# view is checked
proc write_mode {sink} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [get_name $port]=$value
    }
  }
  puts $sink "clocks $::corner $::mode [join $clocks]"
  puts $sink [string trimright "held $::corner $::mode [join [lsort $held]]"]
}

# Once under the constraints as they stand, once without their derates
set sink [open $out w]
write_mode $sink
set missing [write_figures $sink derated]
unset_timing_derate
incr missing [write_figures $sink nominal]
close $sink

puts "view_check: [llength $arcs] arcs timed flat at $corner in $mode, $missing without a path"
if {$missing} {
  exit 1
}
