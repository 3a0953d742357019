#------------------------------------------------------------------------------
# synth.tcl
# Synthesis of plrx with gatesyn
#------------------------------------------------------------------------------
# gatesyn tools/synth.tcl NETLIST TOP SDC FILES..

lassign $argv netlist top sdc
set out_dir [file dirname $netlist]
set rtl_files [lrange $argv 3 end]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

#==============================================================================
# Libraries at the slow corner
#==============================================================================
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The platform's copy of a view where it has one, as in layout and sign-off
proc view_file {kind folder name} {
  set local $::platform/$kind/$name
  if {[file exists $local]} {
    return $local
  }
  return $::kit/$folder/$kind/$name
}

# Standard cells first, so that they set the units
read_liberty [view_file lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [view_file lib sg13g2_sram ${macro}_slow_1p08V_125C.lib]
}

# Wire estimates from the layers, not the library's wire load model
read_lef [view_file lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef [view_file lef sg13g2_sram $macro.lef]
}

# Scan flops are swapped in after the floorplan, and the clock gate and
# multiplexer cells only come through their wrappers.
set_dont_use {
  sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

#==============================================================================
# Design
#==============================================================================
# Registers keep their names and polarity, so that sign-off can pair them with
# the source and the equivalence check can name stored values.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units keep their borders and their paths in cell names, so that the
# floorplan can place each unit in its band by name.
set_keep_hierarchy -in_place {
  plrx_afe_capture plrx_sample_fifo plrx_decimator plrx_fft plrx_equalizer
  plrx_demapper plrx_deinterleaver plrx_viterbi plrx_rs_decoder plrx_stream_out
  plrx_ahb_slave plrx_ahb_bridge plrx_registers plrx_mbist
}

read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

#==============================================================================
# Build and write
#==============================================================================
# Placement and wires cost about 0.6 to 0.75 ns more than the synthesis
# estimate on arithmetic paths here, so paths are built for 85% of the period.
set_layout_estimate -figures {aim 0.85}
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $netlist

report_cell_usage -flat                > $out_dir/cells.rpt
report_design_area                     > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns                             > $out_dir/wns.rpt
report_check_types -violators          > $out_dir/checks.rpt
