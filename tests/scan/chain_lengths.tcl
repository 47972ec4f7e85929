# Scan chain lengths from the stitching logs of the tile and the top, as plusargs of the scan benches

proc read_lengths {path pattern first} {
    set file [open $path]
    set lengths {}
    foreach line [split [read $file] \n] {
        if {[regexp $pattern $line -> chain flops]} {
            # The tile's chains are ordered twice, by clock gate and then by leaf, and give the
            # same lengths each time
            if {[dict exists $lengths $chain] && [dict get $lengths $chain] != $flops} {
                error "$path gives chain $chain as [dict get $lengths $chain] and as $flops flops"
            }
            dict set lengths $chain $flops
        }
    }
    close $file
    if {![dict size $lengths]} { error "$path gives no chain lengths" }
    for {set chain $first} {$chain < $first + [dict size $lengths]} {incr chain} {
        if {![dict exists $lengths $chain]} { error "$path gives no length for chain $chain" }
    }
    return $lengths
}

lassign $argv tile_log top_log
set tile [read_lengths $tile_log {^chain (\d+): (\d+) flops$} 0]
set per_tile [dict size $tile]
set plusargs {}

if {$top_log eq ""} {
    dict for {chain flops} $tile { lappend plusargs "+length_$chain=$flops" }
} else {
    # Tile c's chain k is the top's chain 4c + k
    for {set c 0} {$c < 8} {incr c} {
        dict for {chain flops} $tile { lappend plusargs "+length_[expr {$per_tile * $c + $chain}]=$flops" }
    }
    set top [read_lengths $top_log {^scan: chain (\d+), (\d+) flops$} [expr {8 * $per_tile}]]
    dict for {chain flops} $top { lappend plusargs "+length_$chain=$flops" }
}
puts [join $plusargs " "]
