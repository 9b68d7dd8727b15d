# ==============================================================================
# chains_bad.tcl : chain 5 short by twelve flops
# ==============================================================================

set block [ord::get_db_block]

# Flops 20 and 32 of chain 5, from the stitch's record
set stream [open [file join $flow(results) scan_chains.tsv]]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] chain position name
    if {$chain == 5 && $position in {20 32}} {
        set case_flop($position) [get_cells $name]
    }
}
close $stream

# Flop 32 shifts from the net that fed flop 20, whose input loops back to its
# own output, so flops 20 to 31 hang loose
set bypass [$block findITerm "[get_full_name $case_flop(20)]/SCD"]
set input  [$block findITerm "[get_full_name $case_flop(32)]/SCD"]
set feed   [$bypass getNet]
$bypass disconnect
$bypass connect [[$block findITerm "[get_full_name $case_flop(20)]/Q"] getNet]
$input disconnect
$input connect $feed
