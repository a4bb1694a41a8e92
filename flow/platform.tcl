set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBRARIES
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Logic is mapped over LVT, RVT and SLVT, and registers come from RVT alone.
set vt_list {L R SL}
set register_vt R

# Corner names follow the Liberty files (SS, TT, FF).
proc cell_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    set vt_name ${vt}VT
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cells the flow never picks: the 0.5 and 1.5 drive sizes, scan flops and clock
# gates (placed on purpose only), and DFFHQx4, the one flop with no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# OpenROAD may size the swapped-in SDFH flops, since none of them can stand in
# for a flop without scan.
set flow_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
