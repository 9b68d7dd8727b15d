# ==============================================================================
# abstract_bad.tcl : abstract with a short outline and a lost tap strap
# ==============================================================================

# Written as a spoiled copy of a good abstract: tclsh abstract_bad.tcl IN OUT
lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# Outline one cell row short
regsub {SIZE (\S+) BY (\S+) ;} $text {SIZE \1 BY 1590.00 ;} text

# One scan output dropped
regsub {\n  PIN scan_out\[9\]\n.*?\n  END scan_out\[9\]} $text {} text

# The VDD strap under the middle taps lost as a pin
regsub -all -line {^\s+RECT\s+1224\.4 \S+ 1236\.4 \S+ ;\n} $text {} text

# An obstruction on TopMetal2, which the chip keeps for itself
regsub {\n  OBS\n} $text "\n  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n" text

set stream [open $target w]
puts -nonewline $stream $text
close $stream
