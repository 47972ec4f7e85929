# Scan flops in place of the plain ones, before placement
source flow/tile_settings.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

read_db $build/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# The scan twin has two more pins, so the flop is made anew under its old name with the same
# nets on D, CLK and QN. Until the chains are stitched after global placement, SI reads the
# flop's own output, so that no scan input is left open or untimed.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach {plain scan} $scan_swap {
        if {![regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)\$" [$master getName] -> vt]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$vt] $name]
        if {![dict exists $nets QN]} { dict set nets QN [odb::dbNet_create $block ${name}_scan] }
        dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
}
puts "scan flops: $swapped"

# Test enable of the clock gates that synthesis put in
# Synthesis ties their SE pin low, which would stop the clock of their flops in shift. The
# RTL's own gates take scan_en, and these take it too.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}
puts "clock gates given scan_en: $opened"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Plain flops left over
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flops have no scan twin" }

write_db $build/scan_swap.odb
