# ==============================================================================
# clock_to_q.tcl : clock-to-output delay of every netlist flop
# ==============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/clock_to_q.tcl NETLIST SDF"
    exit 2
}
lassign $argv netlist_path sdf_path

# The cell models have no delay, so a flop behind a clock gate or one more
# clock mux would see its neighbour's new output on the same edge. A small
# clock-to-output delay on every flop keeps each capture on the old value.
set delay 0.1

if {![file readable $netlist_path]} {
    puts "clock-to-q: no netlist at $netlist_path"
    exit 1
}
set handle [open $netlist_path]
set text [read $handle]
close $handle

set masters [lsort -unique [regexp -all -inline -line {^\s*sg13g2_s?df\w+(?=\s)} $text]]
set masters [lmap master $masters {string trim $master}]
if {[llength $masters] == 0} {
    puts "clock-to-q: no flops in $netlist_path"
    exit 1
}

set sdf [open $sdf_path w]
puts $sdf "(DELAYFILE"
puts $sdf "  (SDFVERSION \"3.0\")"
puts $sdf "  (DESIGN \"knapweed_dsr\")"
puts $sdf "  (TIMESCALE 1ns)"
foreach master $masters {
    puts $sdf "  (CELL (CELLTYPE \"$master\") (INSTANCE *)"
    puts $sdf "    (DELAY (ABSOLUTE"
    puts $sdf "      (IOPATH (posedge CLK) Q ($delay) ($delay))"
    if {[regexp {^sg13g2_s?dfrbp_} $master]} {
        puts $sdf "      (IOPATH (posedge CLK) Q_N ($delay) ($delay))"
    }
    puts $sdf "    )))"
}
puts $sdf ")"
close $sdf
puts "clock-to-q: $delay ns on [join $masters {, }]"
