# ==============================================================================
# platform.tcl : ASAP7 kit files and cell choices
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------
# Flops, clock buffers and ties come from the first flavour.
set vt_flavours {L R SL}
set vt_names    {L LVT R RVT SL SLVT}

# ------------------------------------------------------------------------------
# Liberty per corner
# ------------------------------------------------------------------------------
proc corner_libs {corner} {
    global lib_dir vt_flavours vt_names
    set libs {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        }
    }
    return $libs
}

set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_libs    {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, the latches and set-reset flops are not wanted, and
# the half-size cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_cell   BUFx2_ASAP7_75t_L
set tap_cell      TAPCELL_ASAP7_75t_L
set plain_flop    DFFHQNx1_ASAP7_75t_L
set scan_flop     SDFHx1_ASAP7_75t_L
set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.27
