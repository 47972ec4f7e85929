# Top: hold delay taken back or added on the late inputs into the tiles (flow/trim_window.tcl)
# TRIM_MODE measure: one corner (TRIM_CORNER) on the sign-off's extraction of stage TRIM_FROM;
# TRIM_MODE check: the candidates in TRIM_CANDIDATES timed with both corners on that extraction;
# TRIM_MODE apply: the picks in TRIM_EDITS, placed and routed, as stage TRIM_TO.
if {$::env(TRIM_MODE) eq "measure"} { set ::env(TOP_CORNERS) $::env(TRIM_CORNER) }
source flow/top_back_setup.tcl
source flow/trim_window.tcl
set from $::env(TRIM_FROM)
set to $::env(TRIM_TO)
load_stage $from

if {$::env(TRIM_MODE) eq "measure"} {
    set corner $::env(TRIM_CORNER)
    read_spef $top_build/${from}_signoff_rc.spef
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    trim_measure $trim_inputs [expr {$corner eq "SS" ? "max" : "min"}] $top_build/${to}_$corner.txt
    exit
}
if {$::env(TRIM_MODE) eq "check"} {
    foreach corner {SS FF} { read_spef -corner $corner $top_build/${from}_signoff_rc.spef }
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    trim_check $::env(TRIM_CANDIDATES) $top_build/${to}_checked.txt
    exit
}

source $::env(TOP_ROUTED_REPAIR)
global_route -start_incremental
lassign [trim_apply $::env(TRIM_EDITS)] removed resized
puts "trim: $removed cells removed, $resized resized"
detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}[routed_route_args] -verbose 0
global_connect
save_stage $to
