# Hold buffers by class, and clock latency and skew at one corner, on a routed level

set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
set out_file $::env(REPORT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
if {$level eq "top"} { read_liberty $::env(TILE_VIEWS)/stitch_tile_$corner.lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Source of a chain of hold buffers: the pin or port that drives its first buffer
proc chain_source {inst} {
    while 1 {
        set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
        foreach port [$net getBTerms] { return [list port [$port getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {![is_hold_buffer $inst]} {
            if {[[$inst getMaster] isBlock]} { return [list block [$inst getName]] }
            # An input buffer of the flow stands for its port
            set input [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
            if {[string match input* [$inst getName]] && $input ne ""} {
                foreach port [[$input getNet] getBTerms] { return [list port [$port getName]] }
            }
            return [list cell [[$inst getMaster] getName]/[[$driver getMTerm] getName]]
        }
    }
}

# Loads at the far end of a chain of hold buffers
proc chain_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal]} continue
            set net [$pin getNet]
            foreach port [$net getBTerms] { lappend sinks [list port [$port getName]] }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[is_hold_buffer $load_inst]} {
                    lappend pending $load_inst
                } elseif {[[$load_inst getMaster] isBlock]} {
                    lappend sinks [list block [$load_inst getName]]
                } elseif {[string match output* [$load_inst getName]]} {
                    # A port buffer of the flow stands for its port
                    lappend sinks [list port [$load_inst getName]]
                } else {
                    lappend sinks [list pin [[$load getMTerm] getName]]
                }
            }
        }
    }
    return $sinks
}

# Port groups as the constraints name them
proc port_group {name} {
    regsub {\[.*} $name {} name
    foreach {pattern group} {
        fetch_* fetch  seg_* seg  store_* store  xreq_* spine  xrsp_* spine  xcredit_* spine
        wm_* watermark  cfg_* configuration  rst_n reset  axi_* axi  scan_* scan
    } {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

# Count
set classes [dict create]
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    lassign [chain_source $inst] source_kind source
    set sinks [chain_sinks $inst]
    set sink_kinds [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
    set sink_pins [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
    if {$sink_pins eq {SI}} {
        set class "scan link"
    } elseif {$source_kind eq "port"} {
        set class "input port"
        dict incr groups [port_group $source]
    } elseif {$source_kind eq "block" && "block" in $sink_kinds} {
        set class "tile to tile"
    } elseif {$source_kind eq "block" && "port" in $sink_kinds} {
        set class "tile to port"
    } elseif {$source_kind eq "block"} {
        set class "tile to spine"
    } elseif {"block" in $sink_kinds} {
        set class "spine to tile"
    } elseif {"port" in $sink_kinds} {
        set class "output port"
    } else {
        set class other
    }
    dict incr classes $class
}

set out [open $out_file w]
puts $out "$level, $corner"
puts $out [format "hold buffers: %d" $total]
foreach class {"scan link" "input port" "tile to port" "tile to spine" "spine to tile" "tile to tile" "output port" other} {
    if {[dict exists $classes $class]} { puts $out [format "  %-14s %6d" $class [dict get $classes $class]] }
}
puts $out "input port buffers by port group:"
dict for {group count} $groups { puts $out [format "  %-14s %6d" $group $count] }

# Clock latency and skew, extracted parasitics
close $out
# At the top, a tile's clock pin counts with the tree inside it
set inside [expr {$level eq "top" ? "-include_internal_latency" : ""}]
set text ""
foreach command [list \
    "report_clock_latency -digits 1 $inside" \
    "report_clock_skew -setup -digits 1 $inside" \
    "report_clock_skew -hold -digits 1 $inside"] {
    with_output_to_variable report $command
    append text $report \n
}
set out [open $out_file a]
puts $out $text
close $out
puts "written $out_file"
