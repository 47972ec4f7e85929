# Cells of a final database by class, from instance names and masters

set level $::env(REPORT_LEVEL)
set out_file $::env(REPORT_OUT)

# Instance names of the synthesis netlist
set synthesized [dict create]
set file [open $::env(REPORT_SYNTH)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*[A-Za-z]\w*\s+(\\\S+|[\w$]+)\s*\($} $line -> name]} {
        dict set synthesized [string trimleft $name \\] 1
    }
}
close $file

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Classes in the order of the report, the last three not counted as placed cells
set classes {synthesis clock hold port repair taps fill blocks}
set titles {
    synthesis "from synthesis"
    clock     "clock tree"
    hold      "hold repair"
    port      "port buffers"
    repair    "other repair"
    taps      "taps and end caps"
    fill      "fill and decap"
    blocks    "hardened blocks"
}

# Every class that a cell matches
# The top's clock trunk, regions and balancing delays are inserted by name in its own scripts.
# Tie cells that are not in the synthesis netlist come from the router's tie fan-out repair.
proc cell_classes {name master in_synthesis} {
    set found {}
    if {[$master isBlock]} { lappend found blocks }
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name]} { lappend found taps }
    if {[regexp {^(FILLER|DECAP)} $master_name]} { lappend found fill }
    if {$in_synthesis && ![$master isBlock]} { lappend found synthesis }
    if {$in_synthesis} { return $found }
    switch -regexp -- $name {
        {^(clkbuf_|clkload|clk_trunk_|clk_tap_|clk_plain_|clk_gates_|clk_gate_.*_delay|axi_clk_delay)} {
            lappend found clock
        }
        {^hold[0-9]+$} { lappend found hold }
        {^(input|output|port_input|scan_en_input|scan_en_port|test_mode_port)[0-9]*$} -
        {^scan_(in|out)_[0-9]+_buffer$} { lappend found port }
        {^(rebuffer|remap|load_slew|max_length|max_cap|split|wire|fanout|clone)[0-9]+$} {
            lappend found repair
        }
        default {
            if {[string match TIE* $master_name]} { lappend found repair }
        }
    }
    return $found
}

foreach class $classes { set count($class) 0 }
set unclassed {}
set ambiguous {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set present $name 1
    set found [cell_classes $name [$inst getMaster] [dict exists $synthesized $name]]
    if {[llength $found] == 0} {
        lappend unclassed "$name ([[$inst getMaster] getName])"
    } elseif {[llength $found] > 1} {
        lappend ambiguous "$name ([join $found {, }])"
    } else {
        incr count([lindex $found 0])
    }
}
set instances [llength [$block getInsts]]

# Synthesized cells that repair has since removed or replaced
set removed 0
dict for {name _} $synthesized {
    if {![dict exists $present $name]} { incr removed }
}

set placed [expr {$count(synthesis) + $count(clock) + $count(hold) + $count(port) + $count(repair)}]
set sum 0
foreach class $classes { incr sum $count($class) }

set text "$level, [file tail $::env(REPORT_DB)]\n"
foreach class $classes {
    if {$class eq "taps"} { append text [format "%-22s %7d\n" "placed cells" $placed] }
    append text [format "  %-20s %7d\n" [dict get $titles $class] $count($class)]
}
append text [format "%-22s %7d\n" "instances" $instances]
append text [format "synthesis netlist: %d cells, %d of them no longer in the layout\n" [dict size $synthesized] $removed]
set out [open $out_file w]
puts -nonewline $out $text
close $out
puts -nonewline $text

if {[llength $unclassed] || [llength $ambiguous] || $sum != $instances} {
    foreach cell [lrange $unclassed 0 19] { puts "no class: $cell" }
    foreach cell [lrange $ambiguous 0 19] { puts "two classes: $cell" }
    puts "FAIL  $level: [llength $unclassed] cells in no class, [llength $ambiguous] in two, $sum of $instances counted"
    exit 1
}
puts "pass  $level: every one of $instances instances in exactly one class"
