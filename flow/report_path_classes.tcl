# Setup paths of a signed-off layout, by endpoint, for the path-class tables
#
# Reads a sign-off run's own inputs (its layout database, its slow-corner extraction and the
# Liberty list of its timing step), sources the committed SDC of the functional mode, and
# writes one line per endpoint that fails (or every endpoint with PC_ALL=1), with the cells of
# its worst path, plus the full report of the worst path from each port group.
# flow/path_classes.py groups the lines by class and writes the tables.
#
# PC_SIGNOFF  sign-off output folder of the level (layout/, parasitics/, timing/func/SS/)
# PC_SDC      functional-mode SDC
# PC_OUT      output folder
# PC_PORTS    port groups to detail, as "name pattern ..." pairs separated by ";"

set so [expr {[info exists ::env(PC_SIGNOFF)] ? $::env(PC_SIGNOFF) : ""}]
set out_dir $::env(PC_OUT)
set corner [expr {[info exists ::env(PC_CORNER)] ? $::env(PC_CORNER) : "SS"}]
file mkdir $out_dir

# The Liberty list of the sign-off's own timing run at this corner, or the flow's
if {[info exists ::env(PC_DEF)]} {
    set libs $::env(PC_LIBS)
} else {
    set sta_tcl [open $so/timing/func/$corner/sta.tcl]
    set libs {}
    foreach line [split [read $sta_tcl] \n] {
        if {[regexp {^set ::so::libs (\[list .*\])$} $line -> list_cmd]} {
            set libs [eval [string range $list_cmd 1 end-1]]
            break
        }
    }
    close $sta_tcl
}
if {![llength $libs]} { puts "ERROR: no Liberty list"; exit 1 }

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }

# A flow's routed DEF with its sign-off-style extraction, or the sign-off's own layout
if {[info exists ::env(PC_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach lef [expr {[info exists ::env(PC_LEFS)] ? $::env(PC_LEFS) : ""}] { read_lef $lef }
    read_def $::env(PC_DEF)
    set spef $::env(PC_SPEF)
} else {
    read_db $so/layout/final.odb
    set spef $so/parasitics/$corner.spef
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
source $::env(PC_SDC)

set block [ord::get_db_block]

proc vt_of {master_name} {
    foreach vt {SL L R} { if {[string match *_ASAP7_75t_$vt $master_name]} { return [string map {SL SLVT L LVT R RVT} $vt] } }
    return other
}

# Cells of the whole level by threshold voltage (physical-only cells aside)
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict incr counts block; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts [vt_of [$master getName]]
}
set vt_file [open $out_dir/vt_share.tsv w]
dict for {vt count} $counts { puts $vt_file "$vt\t$count" }
close $vt_file

# One line per endpoint: endpoint, startpoint, slack (ps), launch and capture clocks, kind,
# and the instances and masters of the worst path's cells
set slack_max [expr {[info exists ::env(PC_ALL)] && $::env(PC_ALL) ? 1e30 : 0}]
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
set tsv [open $out_dir/endpoints.tsv w]
puts $tsv "endpoint\tstartpoint\tslack_ps\tlaunch\tcapture\tkind\tcells"
foreach end $ends {
    set path [$end path]
    set end_pin [sta::get_full_name [$end pin]]
    set start_pin [sta::get_full_name [sta::get_property $end startpoint]]
    set pins [lreverse [$path pins]]
    set first [lsearch -exact [lmap pin $pins { sta::get_full_name $pin }] $start_pin]
    set pins [lrange $pins [expr {max($first, 0)}] end]
    set launch [sta::get_property $end startpoint_clock]
    set launch [expr {$launch eq "NULL" || $launch eq "" ? "" : [sta::get_full_name $launch]}]
    set target [$end target_clk]
    set capture [expr {$target eq "NULL" || $target eq "" ? "" : [sta::get_full_name $target]}]
    set kind check
    if {[$end is_output_delay]} { set kind output }
    if {[$end is_gated_clock]} { set kind gating }
    if {[$end is_path_delay]} { set kind max_delay }
    set cells {}
    set seen {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set name [sta::get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend cells "$name=[sta::get_full_name [$inst liberty_cell]]"
    }
    puts $tsv [join [list $end_pin $start_pin [format %.1f [expr {[$end slack] * 1e12}]] \
        $launch $capture $kind [join $cells " "]] \t]
}
close $tsv
puts "endpoints: [llength $ends] written"

# Worst path of each port group, in full with nets and clock paths
if {[info exists ::env(PC_PORTS)]} {
    set rpt $out_dir/port_paths.rpt
    file delete $rpt
    foreach group [split $::env(PC_PORTS) ";"] {
        set group [string trim $group]
        if {$group eq ""} continue
        set name [lindex $group 0]
        set direction [lindex $group 1]
        set patterns [lrange $group 2 end]
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { puts "ERROR: port group $name matches no port"; exit 1 }
        set where [expr {$direction eq "in" ? "-from" : "-to"}]
        set fd [open $rpt a]
        puts $fd "=== group $name ($direction)"
        close $fd
        report_checks -path_delay max $where $ports -format full_clock_expanded \
            -fields {net fanout cap slew input_pins} -digits 1 >> $rpt
    }
}
puts "path classes: done"
