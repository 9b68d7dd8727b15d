# ==============================================================================
# read_spares.tcl : spare list as the checks read it
# ==============================================================================

# Returns {name {island ISLAND master MASTER x X y Y orient ORIENT pins {PIN NET ...}}}
# for every cell row of the list, an empty dict where the file is absent.
# Rows of the design's own unloaded cells are no spares and are passed over.
# Any other row that does not read as the island step writes it is an error,
# so that a damaged list never passes as a short one.
proc spare_list_read {path} {
    if {![file exists $path]} {
        return [dict create]
    }
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream

    set cells  [dict create]
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] in {kind unloaded}} {
            continue
        }
        if {[llength $fields] < 8} {
            error "$path line $number: [llength $fields] columns, 8 expected"
        }
        lassign $fields kind island name master x y orient
        set connections [lrange $fields 7 end]
        if {![string is double -strict $x] || ![string is double -strict $y]} {
            error "$path line $number: no place in '$x $y'"
        }
        switch -- $kind {
            island {
                continue
            }
            cell {
            }
            default {
                error "$path line $number: unknown kind '$kind'"
            }
        }
        if {![string match spare_* $name]} {
            error "$path line $number: $name is no spare name"
        }
        if {[dict exists $cells $name]} {
            error "$path line $number: $name is listed twice"
        }
        set pins {}
        if {$connections eq "-"} {
            set connections {}
        }
        foreach connection $connections {
            if {![regexp {^(\w+)=(\S+)$} $connection -> pin net]} {
                error "$path line $number: unreadable connection '$connection'"
            }
            lappend pins $pin $net
        }
        dict set cells $name [dict create island $island master $master x $x y $y orient $orient pins $pins]
    }
    return $cells
}

# Spare flops are the listed cells with a clock pin
proc spare_list_flops {cells} {
    set flops {}
    dict for {name cell} $cells {
        if {[dict exists [dict get $cell pins] CLK]} {
            lappend flops $name
        }
    }
    return $flops
}
