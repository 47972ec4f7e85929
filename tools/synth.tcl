# Synthesis for either level; tools.mk and flow/*.mk set its SYNTH_* variables

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set_thread_count [setting SYNTH_THREADS 1]

# Libraries
# The kit's come first, since the first Liberty file sets the units. Views of hardened blocks follow.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_EXTRA_LIBS none]] {
    if {$lib ne "none"} { read_liberty $lib }
}
set_dont_use [setting SYNTH_DONT_USE]

# Sources
set sources {}
set list [open [setting SYNTH_FILELIST]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list

set read_options [list -top [setting SYNTH_TOP]]
foreach assignment [setting SYNTH_PARAMS none] {
    if {$assignment ne "none"} { lappend read_options -parameter $assignment }
}
foreach box [setting SYNTH_BLACKBOX none] {
    if {$box ne "none"} { lappend read_options -blackbox $box }
}
read_rtl {*}$read_options {*}$sources
set_reset_inputs [setting SYNTH_RESET rst_n]

# Registers as written
# Registers keep their RTL names and stay even where constant or equal to another, because the
# sign-off comparison with the RTL pairs them by name. Registers never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock gates on register enables, with the library gate that the RTL's own gates use
set gating [setting SYNTH_CLOCK_GATING none]
if {$gating ne "none"} {
    unset_dont_use $gating
    set_clock_gating -cells $gating -min_bits [setting SYNTH_CLOCK_GATING_BITS 8]
}

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

# Results
set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.txt
write_netlist [setting SYNTH_OUT]
