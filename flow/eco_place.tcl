# ECO placement: the new cells into free sites, every released cell locked
#
# The released top is filled, so each new cell takes the place of the fill
# nearest to where its connections draw it, and no other fill is removed.
# The gaps left beside the new cells are filled again after routing.

source flow/eco_setup.tcl
load_eco_stage eco_1_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


set new_cells [lmap inst [$block getInsts] { expr {[is_new $inst] ? $inst : [continue]} }]

# Places of the module cells, drawn to what they connect to
# Registers' inverters and repeaters stay where the netlist stage put them.
set movable [lmap inst $new_cells {
    expr {[string match eco_counter_* [$inst getName]] || [string match eco_address_* [$inst getName]]
          || [string match *u_held_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $new_cells { set place([$inst getId]) [inst_centre $inst] }
for {set round 0} {$round < 40} {incr round} {
    foreach inst $movable {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 40} continue
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[info exists place([$other_inst getId])]} {
                    lassign $place([$other_inst getId]) x y
                } else {
                    lassign [inst_centre $other_inst] x y
                }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count} { set place([$inst getId]) [list [expr {$sx / $count}] [expr {$sy / $count}]] }
    }
}

# Room in the fill
build_fill_runs

foreach inst $new_cells {
    lassign $place([$inst getId]) x y
    take_room $inst $x $y
}

# Each new cell sits on whole sites of its row, in place of fill, so the
# placement is legal as it stands. The detailed placer is not run, because
# it moved some of the cells far from their places in the filled rows.
check_placement -verbose
global_connect

# Report
set out [open $reports/eco_2_place.txt w]
puts $out "new cells placed: [llength $new_cells]"
puts $out "fill removed: [llength $removed] cells, [format %.2f $removed_area] um2"
set worst 0.0
set worst_name ""
foreach inst $new_cells {
    lassign $place([$inst getId]) x y
    lassign [inst_centre $inst] nx ny
    set moved [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$moved > $worst} { set worst $moved; set worst_name [$inst getName] }
}
puts $out "largest move from the planned place: [format %.2f $worst] um ($worst_name)"
close $out
set out [open $reports/eco_2_fill_removed.txt w]
puts $out [join $removed "\n"]
close $out
puts [exec cat $reports/eco_2_place.txt]
save_eco_stage eco_2_place
