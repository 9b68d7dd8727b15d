# ==============================================================================
# scan_netlist_bad.tcl : layout netlist spoiled for the scan simulation
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tests/cases/scan_netlist_bad.tcl NETLIST CHAINS_TSV BAD_NETLIST"
    exit 2
}
lassign $argv netlist_path tsv_path bad_path

set handle [open $netlist_path]
set text [read $handle]
close $handle

proc statement_of {instance} {
    set key [expr {[regexp {^\w+$} $instance] ? " $instance (" : " \\$instance "}]
    set start [string first $key $::text]
    if {$start < 0} {
        error "scan_netlist_bad: no instance $instance"
    }
    return [list $start [string first ";" $::text $start]]
}

proc pin_net {instance pin} {
    lassign [statement_of $instance] start end
    if {![regexp -start $start "\\.$pin\\((\[^()\]*)\\)" [string range $::text 0 $end] -> net]} {
        error "scan_netlist_bad: $instance has no pin $pin"
    }
    return [string trim $net]
}

proc connect {instance pin net} {
    lassign [statement_of $instance] start end
    set statement [string range $::text $start $end]
    set replacement [string map {\\ \\\\ & \\&} ".$pin\($net \)"]
    if {[regsub "\\.$pin\\(\[^()\]*\\)" $statement $replacement statement] != 1} {
        error "scan_netlist_bad: $instance has no pin $pin"
    }
    set ::text [string replace $::text $start $end $statement]
}

set handle [open $tsv_path]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign [split $line "\t"] chain position instance
    set flop($chain,$position) $instance
}
close $handle

# Two neighbours of chain 5 swapped
set before $flop(5,99)
set first  $flop(5,100)
set second $flop(5,101)
set after  $flop(5,102)
connect $second SCD [pin_net $before Q]
connect $first  SCD [pin_net $second Q]
connect $after  SCD [pin_net $first Q]

# Scan enable of one flop on chain 2 tied low
connect $flop(2,120) SCE 1'b0

# Shift clock muxes switched by scan_mode instead of scan_en
foreach group {1 2 3} {
    connect "u_clocks.g_test\[$group\].u_shift.u_cell" S scan_mode
}

set handle [open $bad_path w]
puts -nonewline $handle $text
close $handle
puts "scan_netlist_bad: $bad_path written"
