# ----------------------------------------------------------------
# metal_views.tcl : database and parasitics of a patched DEF
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
set metal_dir $::env(METAL_DIR)

# The layers' resistance goes into the database for the drop estimate
# of the finish stage.
read_def $metal_dir/patched.def
source $platform_dir/setRC.tcl
write_db $metal_dir/metal.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal_dir/metal.spef
