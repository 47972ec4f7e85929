# Cut layers in ohms for extraction
#
# The platform's RC settings give each cut layer its resistance in kilohms for the timer's
# estimates, and in a session that reads those settings after the database, that value stays
# on the layer, where extraction reads ohms. The tile's final extraction then held half the
# resistance of the sign-off's. The cut layers get the same values in ohms before each
# extraction.
proc vias_for_extraction {} {
    set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    close $file
    if {!$count} { error "no via resistance found in the platform's RC settings" }
}
