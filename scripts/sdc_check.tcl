#------------------------------------------------------------------------------
# sdc_check.tcl
# Hand-off constraints read alone on the hand-off netlist
#------------------------------------------------------------------------------

set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc judge {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

#==============================================================================
# Netlist
#==============================================================================
# The flow's run-time copy first, then the platform's, then the kit's
proc view_file {kind name} {
  foreach folder [list $::env(FLOW_VIEWS) $::platform/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  set folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return $::kit/$folder/$kind/$name
}

set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
read_liberty [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
  read_lef [view_file lef $cell.lef]
  read_liberty [view_file lib ${cell}_slow_1p08V_125C.lib]
}
read_verilog $netlist
link_design plrx

#==============================================================================
# Text
#==============================================================================
# The chip's owner has no sign-off installation, so the file may source
# nothing and may not call its procedures
set source [open $sdc]
set text   [read $source]
close $source
set outside {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $line]
      || [regexp {\[\s*(at_mean_arrival|mean_clock_arrival)\M|/opt/} $line]} {
    lappend outside [string trim $line]
  }
}
judge [expr {[llength $outside] == 0}] standalone:[file tail $sdc] \
  [expr {[llength $outside] ? "reaches outside: [lindex $outside 0]" : "sources nothing"}]

#==============================================================================
# Read back
#==============================================================================
# Every message of the reader counts: an unknown port or pin is only a
# warning to the timer, but leaves its constraint out.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
set complaints {}
foreach line [split $said "\n"] {
  if {[regexp {WARNING|ERROR|Error} $line]} {
    lappend complaints [string trim $line]
  }
}
if {$status} {
  lappend complaints "Error: $message"
}
foreach complaint $complaints {
  puts "  $complaint"
}
judge [expr {[llength $complaints] == 0}] read:[file tail $sdc] \
  "[llength $complaints] errors and warnings on the hand-off netlist"

#==============================================================================
# Mode
#==============================================================================
# Clocks and held ports of each sign-off mode, the mode named by the file.
# scan_en must stay free in capture, where its paths are timed.
set modes {
  func    {clocks {afe_clk clk_core hclk} held {scan_en=0 test_mode=0}}
  shift   {clocks {scan_clk}              held {scan_en=1 test_mode=1}}
  capture {clocks {scan_clk}              held {afe_rst_n=1 hresetn=1 rst_core_n=1 test_mode=1}}
}
set mode ""
regexp {_([a-z]+)\.sdc$} [file tail $sdc] -> mode
if {![dict exists $modes $mode]} {
  judge 0 mode:[file tail $sdc] "names none of the modes [join [dict keys $modes] {, }]"
  set modes [dict create $mode {clocks {} held {}}]
}
set expected [dict get $modes $mode]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set referenced [regexp -all -- {-reference_pin} $text]
judge [expr {[llength $clocks] > 0 && $clocks eq [dict get $expected clocks]}] clocks:[file tail $sdc] \
  "clocks [join $clocks {, }] (expected [join [dict get $expected clocks] {, }]),\
   $referenced port delays with a reference pin"

set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [get_name $port]=$value
  }
}
set held [lsort $held]
judge [expr {$held eq [dict get $expected held]}] held:[file tail $sdc] \
  "held [join $held {, }] (expected [join [dict get $expected held] {, }])"

puts "sdc_check: $failures failures in [file tail $sdc]"
if {$failures} {
  exit 1
}
