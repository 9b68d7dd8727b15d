# ==============================================================================
# constraints_bad.tcl : written constraints with wrong clocks
# ==============================================================================

# Written as spoiled copies of good hand-off constraints and the netlist
# that they name: tclsh constraints_bad.tcl DESIGN IN_FOLDER OUT_FOLDER
lassign $argv design source target

proc spoil {source target pattern replacement} {
    set stream [open $source]
    set text [read $stream]
    close $stream
    if {[regsub -line $pattern $text $replacement text] != 1} {
        puts "constraints_bad: '$pattern' is not in [file tail $source]"
        exit 1
    }
    set stream [open $target w]
    puts -nonewline $stream $text
    close $stream
}

# Core clock at 125 MHz, a period of neither grade
spoil [file join $source ${design}_func.sdc] [file join $target ${design}_func.sdc] \
    {^(create_clock -name core_clk -period )\S+} {\18.0000}

# Group 2 shifting with group 1, so the stagger is lost
spoil [file join $source ${design}_shift.sdc] [file join $target ${design}_shift.sdc] \
    {^(create_clock -name scan_clk_2 -period \S+ -waveform )\{[^\}]*\}} {\1{5.0000 15.0000}}

file copy -force [file join $source ${design}_capture.sdc] [file join $target ${design}_capture.sdc]
file link -symbolic [file join $target $design.v] [file normalize [file join $source $design.v]]
