# ----------------------------------------------------------------
# load.tcl : technology, libraries and corners for every stage
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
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

define_corners slow fast
set nldm $platform_dir/lib/NLDM
foreach {corner suffix} {slow SS fast FF} {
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
