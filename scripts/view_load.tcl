# ----------------------------------------------------------------
# view_load.tcl : final layout or netlist at chosen corners
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [concat $vt_tags R] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# ================================================================
# Corners
# ================================================================

# A view session loads one corner only: with both loaded, the fast model
# takes the slow clock-to-output arcs.
set view_corners $::env(VIEW_CORNERS)
define_corners {*}$view_corners
set nldm $platform_dir/lib/NLDM
foreach corner $view_corners {
    set suffix [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $suffix]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $nldm/$master.lib
    }
}

# A check session links the handed-over netlist instead of the database.
if {[info exists ::env(VIEW_NETLIST)]} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $design_top
} else {
    read_db $::env(FINAL_DB)
}

# ================================================================
# Parasitics
# ================================================================

# The kit has one set of extraction rules, so both corners take the
# same SPEF.
if {[info exists ::env(VIEW_SPEF)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
    foreach corner $view_corners {
        read_spef -corner $corner $::env(VIEW_SPEF)
    }
}
