# Tile clock skew, insertion delay and latency by clock gate, at one corner

set corner $::env(REPORT_CORNER)
set out_file $::env(REPORT_OUT)
set spef $::env(REPORT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# Inputs
set inputs [list $::env(REPORT_DB) $::env(REPORT_SDC) {*}$::env(REPORT_LIBS)]
if {$spef ne ""} { lappend inputs $spef }
foreach file $inputs {
    if {![file isfile $file]} { error "missing input $file" }
}

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The clock tree stage prices its wires on M5, and a quick look at cts.odb does the same
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} { error "no register clock pin in $::env(REPORT_DB)" }
if {![llength [all_clocks]]} { error "no clock in $::env(REPORT_SDC)" }
foreach pin $clock_pins {
    if {![llength [get_property $pin clocks]]} { error "no clock reaches [get_full_name $pin]" }
}

# Rising-edge arrival at every register clock pin, in ps
proc arrivals {pins kind} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_${kind}_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    return $values
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock gate or port that a register's clock comes from, through the tree's buffers
proc clock_source {pin} {
    set block [ord::get_db_block]
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while 1 {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }] 0]
        if {$input eq ""} { return [$inst getName] }
        set net [$input getNet]
    }
}

# Derated spread, as the sign-off's timing reads it
set derated_late [arrivals $clock_pins max]
set derated_early [arrivals $clock_pins min]
lassign [spread $derated_late] - derated_max
lassign [spread $derated_early] derated_min

# Skew without derates. Each pin is timed on one side (late, then early), so the common trunk
# adds the same delay to every pin and cancels. Liberty's capacitance ranges still keep the two
# sides apart.
unset_timing_derate
set late [arrivals $clock_pins max]
set early [arrivals $clock_pins min]
lassign [spread $late] late_min late_max late_mean
lassign [spread $early] early_min early_max early_mean

set out [open $out_file w]
puts $out "stitch_tile clock, $corner, [file tail $::env(REPORT_DB)], parasitics: $parasitics"
puts $out [format "register clock pins            %d" [llength $clock_pins]]
puts $out ""
puts $out "Skew, no derate, common path removed (max minus min arrival, one side)"
puts $out [format "  late arrivals               %6.1f ps" [expr {$late_max - $late_min}]]
puts $out [format "  early arrivals              %6.1f ps" [expr {$early_max - $early_min}]]
puts $out "Spread with the constraints' derates (latest late minus earliest early)"
puts $out [format "  derated                     %6.1f ps  (%.1f to %.1f)" [expr {$derated_max - $derated_min}] $derated_min $derated_max]
puts $out "Insertion delay, no derate, late (early)"
puts $out [format "  min                         %6.1f ps  (%.1f)" $late_min $early_min]
puts $out [format "  mean                        %6.1f ps  (%.1f)" $late_mean $early_mean]
puts $out [format "  max                         %6.1f ps  (%.1f)" $late_max $early_max]
puts $out ""

# Latency by clock gate
set groups [dict create]
foreach pin $clock_pins value $late {
    dict lappend groups [clock_source $pin] $value
}
puts $out "Late latency by clock gate, no derate (ps)"
puts $out [format "  %-58s %5s %7s %7s %7s %6s" source registers min mean max spread]
foreach source [lsort [dict keys $groups]] {
    lassign [spread [dict get $groups $source]] low high mean
    puts $out [format "  %-58s %5d %7.1f %7.1f %7.1f %6.1f" $source [llength [dict get $groups $source]] $low $mean $high [expr {$high - $low}]]
}
puts $out ""
close $out

# Register pairs joined by a path, with CRPR and without uncertainty. A clock gate is clocked
# early on purpose, so the gates' enable checks are taken out to leave register pairs alone.
set_clock_uncertainty 0 [all_clocks]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
}
set text "report_clock_skew between registers, no derate, no uncertainty, CRPR on\n"
foreach side {-setup -hold} {
    with_output_to_variable report [list report_clock_skew $side -digits 1]
    append text $report \n
}
set out [open $out_file a]
puts $out $text
close $out
puts [format "%s: skew %.1f ps late, %.1f ps early, derated spread %.1f ps, insertion %.1f to %.1f ps" \
    $corner [expr {$late_max - $late_min}] [expr {$early_max - $early_min}] [expr {$derated_max - $derated_min}] $late_min $late_max]
puts "written $out_file"
