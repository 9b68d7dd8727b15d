# ==============================================================================
# abstract_bad.tcl : abstract with a short outline and a lost tap strap
# ==============================================================================

# Written as a spoiled copy of a good abstract: tclsh abstract_bad.tcl IN OUT
# TAP_X, where TAP_X is the place of the middle VDD taps in um
lassign $argv source target tap_x
if {![string is double -strict $tap_x]} {
    puts stderr "abstract_bad.tcl: no VDD tap place given"
    exit 1
}
set stream [open $source]
set text [read $stream]
close $stream

# Outline one cell row short
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} {
    puts stderr "abstract_bad.tcl: no SIZE in $source"
    exit 1
}
regsub {SIZE (\S+) BY (\S+) ;} $text [format {SIZE \1 BY %.2f ;} [expr {$height - 3.78}]] text

# One scan output dropped
regsub {\n  PIN scan_out\[9\]\n.*?\n  END scan_out\[9\]} $text {} text

# The VDD strap under the middle taps lost as a pin: every TopMetal1 shape of
# the VDD pin that spans the taps' place
set kept {}
set pin ""
set layer ""
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set layer ""
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin eq "VDD" && $layer eq "TopMetal1"
              && [regexp {^\s+RECT\s+(\S+) \S+ (\S+) \S+ ;} $line -> x0 x1]
              && $x0 <= $tap_x && $tap_x <= $x1} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    puts stderr "abstract_bad.tcl: no VDD shape on TopMetal1 spans x = $tap_x"
    exit 1
}
set text [join $kept "\n"]

# An obstruction on TopMetal2, which the chip keeps for itself
regsub {\n  OBS\n} $text "\n  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n" text

set stream [open $target w]
puts -nonewline $stream $text
close $stream
