#------------------------------------------------------------------------------
# setup.tcl
# Block settings and libraries for plrx
#------------------------------------------------------------------------------

#==============================================================================
# Block
#==============================================================================
set top        plrx
set sdc_func   constraints/plrx_func.sdc

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

set macro_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

#==============================================================================
# Views
#==============================================================================
# A run-time copy made by the flow comes first. Otherwise the platform's copy
# of a view is taken where it has one, as sign-off does, and the kit's last.
proc view_file {kind name} {
  if {[info exists ::env(FLOW_VIEWS)] && [file exists $::env(FLOW_VIEWS)/$name]} {
    return $::env(FLOW_VIEWS)/$name
  }
  set local $::platform/$kind/$name
  if {[file exists $local]} {
    return $local
  }
  set folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  return $::kit/$folder/$kind/$name
}

define_corners slow fast

read_liberty -corner slow [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [view_file lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  read_liberty -corner slow [view_file lib ${cell}_slow_1p08V_125C.lib]
  read_liberty -corner fast [view_file lib ${cell}_fast_1p32V_m55C.lib]
}

set lef_files [list [view_file lef sg13g2_tech.lef] [view_file lef sg13g2_stdcell.lef]]
foreach cell $macro_cells {
  lappend lef_files [view_file lef $cell.lef]
}

#==============================================================================
# Cell use
#==============================================================================
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
}
set tie_low  {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

#==============================================================================
# Floorplan
#==============================================================================
# The outline was fixed at RTL freeze from the 56% starting utilization of
# run full3, so a later fix moves utilization and not the die.
set die_box         {0.0 0.0 2501.76 1795.50}
set core_box        {10.08 11.34 2491.68 1784.16}
set utilization     0.56
set macro_spacing   20.0
set pin_side_halo   40.0
set east_channel    130.0
set ahb_opening     140.0
set capture_reach   100.0
set back_gap        20.0

# Units of each band
set band_units {
  B1 {u_afe_capture u_sample_fifo0 u_sample_fifo1 u_sample_fifo2 u_decimator u_fft u_equalizer
      u_demapper u_ahb_slave u_ahb_bridge u_registers u_mbist}
  B2 {u_deinterleaver u_viterbi u_rs_decoder u_stream_out}
}

#==============================================================================
# Spare cells
#==============================================================================
# Every spare cell is named spare_<cluster>_<kind>_<index>, and later scripts
# find the spares by that prefix alone.
set spare_prefix  spare
set spare_pitch   200.0
set spare_cluster {
  nand2 sg13g2_nand2_1   4
  nor2  sg13g2_nor2_1    3
  inv   sg13g2_inv_2     2
  buf   sg13g2_buf_2     2
  a21o  sg13g2_a21o_1    2
  o21ai sg13g2_o21ai_1   2
  mux2  sg13g2_mux2_1    2
  xor2  sg13g2_xor2_1    1
  flop  sg13g2_sdfrbpq_1 1
}

#==============================================================================
# Layers
#==============================================================================
set signal_layers   Metal1-Metal5
set pin_layer_hor   Metal3
set pin_layer_ver   Metal2

#==============================================================================
# Placement and repair
#==============================================================================
set place_density   0.70
set setup_margin    0.0

#==============================================================================
# Helpers
#==============================================================================
# Parasitics estimates from the platform's fitted layer values
proc load_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Tool-specific additions kept outside the flow
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Shift mode beside the functional mode, both corners each
proc load_modes {} {
  read_sdc -mode func $::sdc_func
  set_mode shift
  foreach corner {slow fast} {
    set libraries {}
    foreach library [get_libs *] {
      if {[string match "*_${corner}_*" [get_name $library]]} {
        lappend libraries [get_name $library]
      }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_sdc -mode shift constraints/plrx_shift.sdc
  set_mode func
}

proc stage_out {} {
  return $::env(FLOW_OUT)
}

proc write_stage {} {
  write_db  [stage_out].odb
  write_def [stage_out].def
}
