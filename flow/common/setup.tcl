# ============================================================================
# setup.tcl: kit views, corners and wire models for every stage
# ============================================================================
# A stage may set extra_libs (a dict of corner to Liberty files) before
# sourcing this file.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    $::env(BUILD_DIR)

# ----------------------------------------------------------------- corners
# LVT is named first, so it gives the flops and the clock buffers.
set vt_flavours  {LVT SLVT}
set corner_files {slow SS typical TT fast FF}
set corners      [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]

# Each ASAP7 library repeats a timing group on an output pin (STA-1212).
suppress_message STA 1212

define_corners {*}$corners
foreach corner $corners {
    set process [dict get $corner_files $corner]
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
    }
    if {[info exists extra_libs] && [dict exists $extra_libs $corner]} {
        foreach lib [dict get $extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

set kit_lefs [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ------------------------------------------------------- design settings
# Run once a netlist is linked or a database read.
proc design_ready {} {
    global platform_dir
    # DFFHQx4 has no scan twin. ICGx1 stays as instantiated.
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]

    source $platform_dir/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, and M5 has 19.
    set_wire_rc -clock -layer M5
}

# The tree builder stops on a flop that is not to be touched (ODB-0370), so
# the spare flops are held only once the tree is built.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

proc open_database {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
    design_ready
}

# The flow times shift and capture paths together. The listed test ports
# lose their case analysis, so that shift paths get hold repair, and a
# false path from them keeps their static, widely spread nets out of setup
# repair. Sign-off holds them by case analysis in each mode instead.
proc read_flow_constraints {sdc test_ports} {
    read_sdc $sdc
    foreach port $test_ports {
        unset_case_analysis [get_ports $port]
        set_false_path -from [get_ports $port]
    }
}
