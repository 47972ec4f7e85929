# Tile global placement with the scan flops in
source flow/tile_settings.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

foreach lib $::env(TILE_LIBS) { read_liberty $lib }
read_db $build/scan_swap.odb
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Gaps in the constraints stop the flow
set reports $::env(TILE_REPORTS)
file mkdir $reports
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} { error "constraint gaps, see $reports/check_setup.txt" }

# Port registers at their pins
# A west input's first register and a west output's last one stand in a strip along the west
# edge, where the placer keeps them in their pins' lane bands. At 833 ps the store responses
# had 153 ps inside the tile, and their registers sat 20 to 60 um in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set west 0
    foreach pattern $west_ports { if {[string match $pattern $name]} { set west 1 } }
    if {!$west || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [$iterm getSigType] eq "SIGNAL" && \
                [[$iterm getMTerm] getName] in {D Q QN}} {
            lappend port_registers $inst
        }
    }
}
set port_strip [odb::dbRegion_create $block west_port_registers]
odb::dbBox_create $port_strip [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($port_strip_width * $dbu)}] [$core yMax]
foreach inst [lsort -unique $port_registers] { $port_strip addInst $inst }
puts "port registers in the west strip: [llength [lsort -unique $port_registers]]"

# Placement
# The target density sits just above the tile's utilisation, so that cells spread over the
# whole core. At 0.64 the middle was packed and the corners left empty.
# The placer's timing-driven repair passes are not kept (as at the top): at 833 ps they left
# 2,152 buffers in the tile, and the repairs after placement, which buffer only the paths that
# still fail, gave the tile +8.3 ps of sign-off setup and +3.5 ps of hold against +3.7 and +1.2
# (record Speed grade closure, section The window, fourth pass).
global_placement -timing_driven -keep_resize_below_overflow 0 -density [expr {$utilisation + 0.02}]

# Electrical repair
estimate_parasitics -placement
repair_design

# Supplies of the new buffers
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "$open_supplies supply pins left open" }

report_design_area
report_worst_slack -max
write_db $build/global_place.odb
write_verilog $build/global_place.v
