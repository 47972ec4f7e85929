# What a level's LVT cells cost at TT: the routed level's power with the sign-off's activity and
# parasitics (at the top, each tile by its TT view, as the top's sign-off counts it), then again after each group of LVT cells is made its RVT twin, in turn and
# cumulatively (clock tree and gates, registers, hold cells, port buffers, the rest). The
# ASAP7 twins share their footprint and pins, so the parasitics stand; the timing that the
# swaps would cost is not computed here. Nothing is written back to the database.

set out_file $::env(REPORT_OUT)

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

foreach path [list $::env(REPORT_DB) $::env(REPORT_SPEF) $::env(REPORT_PORTS) $::env(REPORT_ACTIVITY) \
    {*}$::env(REPORT_LIBS)] {
    if {![file isfile $path] || [file size $path] == 0} { fail "no input $path" }
}

set_thread_count $::env(THREADS)
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
set level tile
if {[info exists ::env(REPORT_TILE_LIB)] && $::env(REPORT_TILE_LIB) ne ""} {
    if {![file isfile $::env(REPORT_TILE_LIB)]} { fail "no input $::env(REPORT_TILE_LIB)" }
    read_liberty $::env(REPORT_TILE_LIB)
    set level top
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(REPORT_PORTS)

# The activity file's two setters, in transitions per second (as in report_power_classes.tcl)
namespace eval ::so {}
set annotated 0
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr ::annotated
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr ::annotated
}
source $::env(REPORT_ACTIVITY)
if {$annotated == 0} { fail "no pin took an activity from $::env(REPORT_ACTIVITY)" }

proc total_mw {} {
    set power [sta::design_power [sta::cmd_corner]]
    set total [lindex $power 3]
    if {![string is double -strict $total] || $total <= 0} { fail "no total power" }
    return [expr {$total * 1e3}]
}

# Group of an LVT cell, by the names and masters that the cell class report uses
proc group_of {name master} {
    if {[string match ICG* $master] || [regexp {^(clkbuf_|clkload|clk_)} $name]} { return "clock tree and gates" }
    if {[string match SDFH* $master] || [string match DFF* $master]} { return "registers" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold cells" }
    if {[regexp {^(input|output|scan_en_input)[0-9]*$} $name]} { return "port buffers" }
    return "other cells"
}

set block [ord::get_db_block]
set db [ord::get_db]
set groups {"clock tree and gates" "registers" "hold cells" "port buffers" "other cells"}
set members [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} { fail "no RVT twin of $master ([$inst getName])" }
    dict lappend members [group_of [$inst getName] $master] [list $inst $twin]
}
if {$cells == 0} { fail "no LVT cell in the database" }

set out [open $out_file w]
set base [total_mw]
puts $out [format "%s at TT with all its LVT cells: %.4f mW, %d LVT cells" $level $base $cells]
puts $out [format "%-24s %7s %10s %12s %12s" group cells "alone mW" "cumulative" "total mW"]
set last $base
foreach group $groups {
    set list [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
    foreach item $list { [lindex $item 0] swapMaster [lindex $item 1] }
    set now [total_mw]
    puts $out [format "%-24s %7d %10.4f %12.4f %12.4f" $group [llength $list] [expr {$now - $last}] [expr {$now - $base}] $now]
    set last $now
}
close $out
puts [read [open $out_file]]
