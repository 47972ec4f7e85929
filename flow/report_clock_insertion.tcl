# Clock insertion of a routed level at one corner, for the integration notes: one session per
# level and corner, the level's final database, the sign-off run's extraction of that corner,
# the functional constraints and propagated clocks. Prints report_clock_latency with the
# internal latency of the tiles' views (so with the derates), and at the top the earliest and
# latest arrival at each tile's clock pin.
set level $::env(LAT_LEVEL)
set corner $::env(LAT_CORNER)
set signoff $::env(LAT_SIGNOFF)
foreach path [list $::env(LAT_DB) $signoff/parasitics/$corner.spef $::env(LAT_SDC) {*}$::env(LAT_LIBS)] {
    if {![file isfile $path] || [file size $path] == 0} { puts "FAIL  no input $path"; exit 1 }
}
foreach lib $::env(LAT_LIBS) { read_liberty $lib }
if {$level eq "top"} { read_liberty $::env(LAT_TILE_VIEWS)/stitch_tile_$corner.lib }
read_db $::env(LAT_DB)
read_spef $signoff/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(LAT_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 1
if {$level eq "top"} {
    set pins 0
    foreach inst [get_cells -filter "ref_name == stitch_tile" u_tile_*] {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        foreach mm {min max} {
            set arrival_path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $mm]
            puts [format "tile pin %s %s %s %.1f" $corner [get_full_name $inst] $mm [expr {[$arrival_path arrival] * 1e12}]]
            incr pins
        }
    }
    if {$pins != 16} { puts "FAIL  $pins tile pin arrivals, not 16"; exit 1 }
}
