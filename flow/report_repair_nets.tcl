# Repair cells of a routed top by the nets they drive, traced to their drivers and final loads

set out_dir $::env(REPAIR_NETS_OUT)
set spef $::env(REPAIR_NETS_SPEF)
file mkdir $out_dir

# Groups, each by its driver side, load side and fan-out
# The sides are glob patterns on the classes at either end of a chain, as end_classes
# writes them. A net is wide from 32 final loads on. Every chain must match exactly one group.
set fanout_limit 32
set group_rules {
    {xrsp, tile to link register}               {tile xrsp}                  {register u_spine}           narrow
    {xrsp, link register to tile}               {register u_spine}           {*tile xrsp*}                narrow
    {xreq and xcredit, tile to link register}   {tile xreq}                  {register u_spine}           narrow
    {xreq and xcredit, tile to link register}   {tile xcredit}               {register u_spine}           narrow
    {xreq and xcredit, link register to tile}   {register u_spine}           {*tile xreq*}                narrow
    {xreq and xcredit, link register to tile}   {register u_spine}           {*tile xcredit*}             narrow
    {response selects}                          {register u_spine}           *                            wide
    {configuration to tiles}                    {register u_axi_regs}        {*tile configuration*}       narrow
    {watermark registers to tiles}              {register u_watermark_regs}  {*tile watermark*}           narrow
    {watermark ports to registers}              {port watermark}             {register u_watermark_regs}  narrow
    {tile status to registers}                  {tile status}                {register u_axi_regs}        narrow
    {AXI register file, internal}               {*axi*}                      {register u_axi_regs}        narrow
    {AXI register file to ports}                {register u_axi_regs}        {*port axi*}                 narrow
    {AXI register file, wide}                   {*axi*}                      *                            wide
    {resets and test mode}                      reset                        *                            any
    {scan enable}                               {scan enable}                *                            wide
    {scan links}                                {register *}                 scan                         narrow
    {router tie-offs to tiles}                  tie                          {tile *}                     narrow
}

# Names of the synthesis netlist
set synthesized [dict create]
set file [open $::env(REPAIR_NETS_SYNTH)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*[A-Za-z]\w*\s+(\\\S+|[\w$]+)\s*\($} $line -> name]} {
        dict set synthesized [string trimleft $name \\] 1
    }
}
close $file

# Setup timing at SS, only where extracted parasitics are given
if {$spef ne ""} {
    set_thread_count $::env(REPAIR_NETS_THREADS)
    foreach lib $::env(REPAIR_NETS_LIBS) { read_liberty $lib }
    read_liberty $::env(TILE_VIEWS)/stitch_tile_SS.lib
}
read_db $::env(REPAIR_NETS_DB)
if {$spef ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(REPAIR_NETS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain {name} { string map {\\ {}} $name }

# Repair cells as the cell class report counts them: repair names, and tie cells the router added
proc is_repair {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^(rebuffer|remap|load_slew|max_length|max_cap|split|wire|fanout|clone)[0-9]+$} $name]} { return 1 }
    expr {[string match TIE* [[$inst getMaster] getName]] && ![dict exists $::synthesized $name]}
}

# Hold buffers pass a chain on like repair cells but are not counted here.
proc passes {inst} {
    expr {[is_repair $inst] || [regexp {^hold[0-9]+$} [plain [$inst getName]]]}
}

proc is_port_buffer {inst} {
    regexp {^(input|output|port_input|scan_en_input|scan_en_port|test_mode_port)[0-9]*$|^scan_(in|out)_[0-9]+_buffer$} [plain [$inst getName]]
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} [[$inst getMaster] getName]
}

proc is_clock_cell {inst} {
    regexp {^(clkbuf_|clkload|clk_trunk_|clk_tap_|clk_plain_|clk_gates_|clk_gate_.*_delay|axi_clk_delay|eco_clk_)} [plain [$inst getName]]
}

# Port groups as the constraints name them. The spine's tile pins, which no port carries,
# are split into requests, responses and credits.
proc pin_group {name} {
    regsub {\[.*} $name {} name
    foreach {pattern group} {
        fetch_* fetch  seg_* seg  store_* store  xreq_* xreq  xrsp_* xrsp  xcredit_* xcredit
        wm_* watermark  cfg_* configuration  status_* status  rst_n reset  axi_rst_n reset
        test_mode reset  axi_clk clock  axi_* axi  scan_en {scan enable}  scan_* scan  clk clock
    } {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

# The reset synchronisers, their bypass and the reset copies count as one class with the reset ports.
proc register_class {inst} {
    set unit [plain [$inst getName]]
    regsub {\..*} $unit {} unit
    regsub {\[.*} $unit {} unit
    if {$unit in {u_core_reset u_axi_reset u_axi_bypass u_regs_copy g_core_reset g_link_reset}} { return reset }
    if {[string match eco_* $unit]} { return "register eco" }
    return "register $unit"
}

proc port_class {bterm} {
    set group [pin_group [$bterm getName]]
    expr {$group in {reset {scan enable} clock} ? $group : "port $group"}
}

proc tile_class {iterm} {
    return "tile [pin_group [[$iterm getMTerm] getName]]"
}

# A register's scan input and scan enable are test connections, whatever unit it is in.
proc register_load_class {iterm} {
    switch [[$iterm getMTerm] getName] {
        SI { return scan }
        SE { return {scan enable} }
    }
    register_class [$iterm getInst]
}

proc input_ports {net} { lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? $port : [continue]} } }
proc output_ports {net} { lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? [continue] : $port} } }
proc input_pins {inst} { lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} } }
proc output_pins {inst} { lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} } }

# Start points behind a gate, or end points ahead of it, through combinational cells and port buffers
proc cone {inst direction} {
    set found {}
    set seen [dict create $inst 1]
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        set pins [expr {$direction eq "back" ? [input_pins $inst] : [output_pins $inst]}]
        foreach pin $pins {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            set ports [expr {$direction eq "back" ? [input_ports $net] : [output_ports $net]}]
            foreach port $ports { lappend found [port_class $port] }
            if {$direction eq "back"} {
                set driver [$net getFirstOutput]
                set next [expr {$driver eq "NULL" ? {} : [list $driver]}]
            } else {
                set next [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            }
            foreach next_pin $next {
                set next_inst [$next_pin getInst]
                if {[dict exists $seen $next_inst]} continue
                dict set seen $next_inst 1
                if {[[$next_inst getMaster] isBlock]} {
                    lappend found [tile_class $next_pin]
                } elseif {[is_register $next_inst]} {
                    lappend found [expr {$direction eq "back" ? [register_class $next_inst] : [register_load_class $next_pin]}]
                } elseif {[is_clock_cell $next_inst]} {
                    lappend found clock
                } elseif {[string match TIE* [[$next_inst getMaster] getName]]} {
                    lappend found tie
                } else {
                    lappend pending $next_inst
                }
            }
        }
    }
    return $found
}

# Class of one end of a chain. A gate stands for the registers, pins and ports behind or
# ahead of it. Resets and scan inputs are dropped where a data end remains.
proc end_classes {ends} {
    set ends [lsort -unique $ends]
    set data [lmap end $ends { expr {$end in {reset scan} ? [continue] : $end} }]
    join [expr {[llength $data] ? $data : $ends}] ", "
}

proc driver_class {root} {
    lassign $root kind object
    switch $kind {
        tie { return tie }
        port { return [port_class $object] }
    }
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} { return [tile_class $object] }
    if {[is_register $inst]} { return [register_class $inst] }
    if {[is_clock_cell $inst]} { return clock }
    if {[is_port_buffer $inst]} {
        foreach pin [input_pins $inst] { foreach port [input_ports [$pin getNet]] { return [port_class $port] } }
    }
    end_classes [cone $inst back]
}

proc load_class {load} {
    if {[string match *dbBTerm* $load]} { return [list [port_class $load]] }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} { return [list [tile_class $load]] }
    if {[is_register $inst]} { return [list [register_load_class $load]] }
    if {[is_clock_cell $inst]} { return clock }
    cone $inst ahead
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list $x $y
}

# Root of each chain: the first driver, back through repair cells and hold buffers, that is
# neither. A tie cell is a root of its own.
set chains [dict create]
set repair_total 0
set by_prefix [dict create]
foreach inst [$block getInsts] {
    if {![is_repair $inst]} continue
    incr repair_total
    regexp {^[a-z_]+[a-z]} [plain [$inst getName]] prefix
    if {[string match TIE* [[$inst getMaster] getName]]} { set prefix tie }
    dict incr by_prefix $prefix
    set cell $inst
    while 1 {
        set pins [input_pins $cell]
        if {![llength $pins]} { set root [list tie $cell]; break }
        set net [[lindex $pins 0] getNet]
        set ports [input_ports $net]
        if {[llength $ports]} { set root [list port [lindex $ports 0] $net]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set root [list undriven $net $net]; break }
        if {![passes [$driver getInst]]} { set root [list pin $driver $net]; break }
        set cell [$driver getInst]
    }
    dict lappend chains $root $inst
}

# Final loads of a chain: every load past its repair cells and hold buffers
proc final_loads {cells} {
    set loads {}
    foreach cell $cells {
        foreach pin [output_pins $cell] {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            lappend loads {*}[output_ports $net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[is_repair $load_inst]} continue
                if {[passes $load_inst]} {
                    lappend loads {*}[final_loads [list $load_inst]]
                } else {
                    lappend loads $load
                }
            }
        }
    }
    return $loads
}

proc matching_groups {from to wide} {
    set found {}
    foreach {group from_pattern to_pattern fanout} $::group_rules {
        if {$fanout eq "narrow" && $wide} continue
        if {$fanout eq "wide" && !$wide} continue
        if {[string match $from_pattern $from] && [string match $to_pattern $to]} { lappend found $group }
    }
    lsort -unique $found
}

proc slack_of {root} {
    lassign $root kind object
    if {$kind eq "port"} {
        set pin [get_ports -quiet [$object getName]]
    } elseif {$kind eq "pin"} {
        set pin [get_pins -quiet "[[$object getInst] getName]/[[$object getMTerm] getName]"]
    } else {
        return ""
    }
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}
}

# One record a chain
set nets {}
set no_group {}
set two_groups {}
set stray_cells 0
dict for {root cells} $chains {
    lassign $root kind object net
    set loads [final_loads $cells]
    set wide [expr {[llength $loads] >= $fanout_limit}]
    switch $kind {
        tie {
            set driver [plain [$object getName]]
            set master [[$object getMaster] getName]
            set net [[lindex [output_pins $object] 0] getNet]
            set origin [location [lindex [output_pins $object] 0]]
            set from tie
        }
        port {
            set driver [$object getName]
            set master port
            set origin [location $object]
            set from [driver_class $root]
        }
        pin {
            set inst [$object getInst]
            set driver "[plain [$inst getName]]/[[$object getMTerm] getName]"
            set master [[$inst getMaster] getName]
            set origin [location $object]
            set from [driver_class $root]
        }
        default {
            set driver "(undriven)"
            set master none
            set origin {0 0}
            set from none
        }
    }
    set ends {}
    set reach -1
    set farthest $origin
    foreach load $loads {
        lappend ends {*}[load_class $load]
        set place [location $load]
        set length [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
        if {$length > $reach} {
            set reach $length
            set farthest $place
        }
    }
    set to [end_classes $ends]
    set groups [matching_groups $from $to $wide]
    set net_name [plain [$net getName]]
    set detail "$net_name from $driver ($from -> $to, [llength $loads] loads)"
    if {[llength $groups] == 0} {
        lappend no_group "[llength $cells] cells on $detail"
        set group "(none)"
        incr stray_cells [llength $cells]
    } elseif {[llength $groups] > 1} {
        lappend two_groups "[llength $cells] cells on $detail: [join $groups {; }]"
        set group "(several)"
        incr stray_cells [llength $cells]
    } else {
        set group [lindex $groups 0]
    }
    set slack [expr {$spef eq "" ? "" : [slack_of $root]}]
    lappend nets [dict create net $net_name driver $driver master $master group $group cells $cells from $from to $to \
        loads [llength $loads] distance [expr {double(max($reach, 0)) / $dbu}] slack $slack \
        points [lmap value [concat $origin $farthest] { format %.1f [expr {double($value) / $dbu}] }]]
}

# By group, in the order of the rules
set groups {}
foreach {group _ _ _} $group_rules { if {$group ni $groups} { lappend groups $group } }
foreach net $nets {
    set group [dict get $net group]
    if {$group ni $groups} { lappend groups $group }
    dict lappend members $group $net
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return 0 }
    expr {$count % 2 ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# Names by count, the eight most common by name and the rest summed where they are more than one
proc by_count {names} {
    set counts [dict create]
    foreach name $names { dict incr counts $name }
    set sorted [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]]
    if {[llength $sorted] <= 18} { return [lmap {name count} $sorted { expr {"$name $count"} }] }
    set text [lmap {name count} [lrange $sorted 0 15] { expr {"$name $count"} }]
    set rest 0
    foreach {name count} [lrange $sorted 16 end] { incr rest $count }
    lappend text "[expr {[llength $sorted] / 2 - 8}] other masters $rest"
}

set text "[file tail $::env(REPAIR_NETS_DB)]: $repair_total repair cells on [llength $nets] nets"
append text " ([join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $by_prefix]] { expr {"$prefix $count"} }] {, }])\n"
append text "distance: driver to farthest final load, Manhattan, from placement\n"
append text [expr {$spef eq "" ? "no timing read\n" : "slack: worst setup slack through the driver pin, SS, [file tail $spef]\n"}]
append text \n
append text [format "%-40s %6s %5s %8s %8s %8s %8s\n" group cells nets "med um" "max um" "/100 um" "slack ps"]
foreach group $groups {
    if {![dict exists $members $group]} {
        append text [format "%-40s %6d %5d\n" $group 0 0]
        continue
    }
    set group_nets [dict get $members $group]
    set cells 0
    set span 0.0
    set distances {}
    set slacks {}
    foreach net $group_nets {
        incr cells [llength [dict get $net cells]]
        set span [expr {$span + [dict get $net distance]}]
        lappend distances [dict get $net distance]
        if {[dict get $net slack] ne ""} { lappend slacks [dict get $net slack] }
    }
    set worst [expr {[llength $slacks] ? [format %.0f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    append text [format "%-40s %6d %5d %8.1f %8.1f %8.2f %8s\n" $group $cells [llength $group_nets] \
        [median $distances] [tcl::mathfunc::max {*}$distances] [expr {$span > 0 ? 100.0 * $cells / $span : 0}] $worst]
}
append text [format "%-40s %6d %5d\n" total $repair_total [llength $nets]]

append text "\nrepair masters by group\n"
foreach group $groups {
    if {![dict exists $members $group]} continue
    set masters {}
    foreach net [dict get $members $group] {
        foreach cell [dict get $net cells] { lappend masters [[$cell getMaster] getName] }
    }
    append text "  $group: [join [by_count $masters] {, }]\n"
}

append text "\ndriver masters by group, one a net\n"
foreach group $groups {
    if {![dict exists $members $group]} continue
    append text "  $group: [join [by_count [lmap net [dict get $members $group] { dict get $net master }]] {, }]\n"
}

append text "\nnets with the most repair cells\n"
append text [format "%-22s %-56s %-34s %5s %5s %7s %8s\n" net driver group cells loads "dist um" "slack ps"]
set ranked [lsort -command {apply {{a b} { expr {[llength [dict get $b cells]] - [llength [dict get $a cells]]} }}} $nets]
foreach net [lrange $ranked 0 19] {
    set slack [dict get $net slack]
    append text [format "%-22s %-56s %-34s %5d %5d %7.1f %8s\n" [dict get $net net] [dict get $net driver] \
        [dict get $net group] [llength [dict get $net cells]] [dict get $net loads] [dict get $net distance] \
        [expr {$slack eq "" ? "-" : [format %.0f $slack]}]]
}

set out [open $out_dir/repair_nets.txt w]
puts -nonewline $out $text
close $out
puts -nonewline $text

# Every net, for sorting elsewhere
set out [open $out_dir/repair_nets.csv w]
puts $out "net,driver,driver_master,group,driver_side,load_side,repair_cells,loads,distance_um,slack_ps,driver_x,driver_y,load_x,load_y"
foreach net $ranked {
    puts $out [join [list [dict get $net net] [dict get $net driver] [dict get $net master] \"[dict get $net group]\" \
        \"[dict get $net from]\" \"[dict get $net to]\" \
        [llength [dict get $net cells]] [dict get $net loads] [format %.1f [dict get $net distance]] [dict get $net slack] {*}[dict get $net points]] ,]
}
close $out

if {[llength $no_group] || [llength $two_groups]} {
    foreach line [lrange $no_group 0 19] { puts "no group: $line" }
    foreach line [lrange $two_groups 0 19] { puts "two groups: $line" }
    puts "FAIL  [llength $no_group] nets in no group and [llength $two_groups] in several: $stray_cells of $repair_total repair cells"
    exit 1
}
puts "pass  every one of $repair_total repair cells in exactly one group"
