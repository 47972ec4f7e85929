# Flat timing of the routed top with each tile's own netlist and parasitics, one corner a session

set corner $::env(FLAT_CORNER)
set views $::env(TILE_VIEWS)
set top_build $::env(TOP_BUILD)
set out $::env(FLAT_OUT)
set_thread_count $::env(TOP_THREADS)

foreach lib $::env(FLAT_LIBS_$corner) { read_liberty $lib }
read_verilog $views/stitch_tile.v
read_verilog $top_build/final.v
link_design stitch_top

# Parasitics of the top, then of every tile under its instance, both from the sign-off runs'
# own extraction, which reads hold paths up to 20 ps apart from the router's
read_spef $::env(FLAT_TOP_SPEFS)/$corner.spef
for {set k 0} {$k < 8} {incr k} {
    if {[get_cells -quiet u_tile_$k] eq ""} { error "no instance u_tile_$k" }
    read_spef -path u_tile_$k $::env(FLAT_TILE_SPEFS)/$corner.spef
}

# The top's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst slack at this corner (ns)
set summary [open $out/$corner.txt w]
foreach delay {max min} name {setup hold} {
    puts $summary "$name [format %.4f [expr {[sta::worst_slack_cmd $delay] * 1e9}]]"
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${corner}_hold.rpt
report_tns -digits 1 >> $out/${corner}_setup.rpt
