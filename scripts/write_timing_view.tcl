# ----------------------------------------------------------------
# write_timing_view.tcl : parasitics and timing model of one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

# The SDC copy has no set_driving_cell: the model would otherwise count
# the port driver into every arc, and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $view_corners 0]
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) -cell_name $design_top \
    $::env(VIEW_LIBERTY)
