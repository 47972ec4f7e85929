# Tile: hold delay taken back or added on the late west inputs (flow/trim_window.tcl)
# TRIM_MODE measure: one corner (TRIM_CORNER) on the sign-off's extraction of stage TRIM_FROM;
# TRIM_MODE check: the candidates in TRIM_CANDIDATES timed with both corners on that extraction;
# TRIM_MODE apply: the picks in TRIM_EDITS, placed and routed, as stage TRIM_TO.
source flow/tile_settings.tcl
source flow/tile_back_settings.tcl
source flow/trim_window.tcl
set build $::env(TILE_BUILD)
set reports $::env(TILE_REPORTS)
set_thread_count $::env(THREADS)
set from $::env(TRIM_FROM)
set to $::env(TRIM_TO)

if {$::env(TRIM_MODE) eq "measure"} {
    set corner $::env(TRIM_CORNER)
    foreach lib [expr {$corner eq "SS" ? $::env(TILE_LIBS) : $::env(TILE_LIBS_FF)}] { read_liberty $lib }
    read_db $build/$from.odb
    read_spef $build/${from}_signoff_rc.spef
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC)
    set_propagated_clock [all_clocks]
    trim_measure $trim_inputs [expr {$corner eq "SS" ? "max" : "min"}] $build/${to}_$corner.txt
    exit
}

define_corners SS FF
foreach lib $::env(TILE_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(TILE_LIBS_FF) { read_liberty -corner FF $lib }
read_db $build/$from.odb

if {$::env(TRIM_MODE) eq "check"} {
    foreach corner {SS FF} { read_spef -corner $corner $build/${from}_signoff_rc.spef }
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC)
    set_propagated_clock [all_clocks]
    trim_check $::env(TRIM_CANDIDATES) $build/${to}_checked.txt
    exit
}

source $platform/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

global_route -start_incremental
lassign [trim_apply $::env(TRIM_EDITS)] removed resized
puts "trim: $removed cells removed, $resized resized"
detailed_placement
check_placement
global_connect
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/${to}_route_drc.rpt \
    -verbose 1
write_db $build/$to.odb
write_def $build/$to.def
