# ==============================================================================
# liberty_tables.tcl : timing arcs and tables of a block model
# ==============================================================================

# Reads the cell of a Liberty model written by the layout tool and returns a
# dict with its templates, its pins and its arcs. Each arc holds the pin, the
# related pin, the timing type, whether it is the early group (the writer
# marks those with an sdf_cond) and its tables. A line or a table that does
# not read as expected raises an error, so that no arc is silently lost.
proc read_liberty_tables {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    # Comments and continued lines are joined into their statement, and a
    # mark for each line break that they held keeps the line count.
    set text [string map [list "\\\n" "\x01"] $text]
    while {[regexp -indices {/\*.*?\*/} $text range]} {
        lassign $range first last
        set breaks [regexp -all {[\n\x01]} [string range $text $first $last]]
        set text [string replace $text $first $last [string repeat "\x01" $breaks]]
    }

    set templates [dict create]
    set pins [dict create]
    set arcs {}
    set stack {}
    set number 0
    foreach line [split $text "\n"] {
        set first [incr number]
        incr number [regexp -all {\x01} $line]
        set line [string trim [string map {"\x01" ""} $line]]
        if {$line eq ""} {
            continue
        }

        # Group opened, closed, simple attribute, complex attribute
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack [list $group $name]
            switch -- $group {
                lu_table_template {
                    set template [dict create]
                }
                pin {
                    set pin $name
                    dict set pins $pin [dict create]
                }
                timing {
                    set arc [dict create pin $pin related "" type "" early 0 tables {}]
                }
                default {
                    if {[lindex $stack end-1 0] eq "timing"} {
                        set table [dict create template $name values {}]
                        set table_line $first
                    }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            if {[llength $stack] == 0} {
                error "[file tail $path] line $first: brace closes no group"
            }
            lassign [lindex $stack end] group name
            set parent [lindex $stack end-1 0]
            set stack [lrange $stack 0 end-1]
            if {$group eq "lu_table_template"} {
                dict set templates $name $template
            } elseif {$group eq "timing"} {
                lappend arcs $arc
            } elseif {$parent eq "timing"} {
                set where "[file tail $path] line $table_line: $pin [dict get $arc type] $group"
                dict set arc tables $group [checked_table $templates $table $where]
            }
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            set group [lindex $stack end 0]
            if {$group eq "lu_table_template"} {
                dict set template $key $value
            } elseif {$group eq "timing"} {
                switch -- $key {
                    related_pin { dict set arc related $value }
                    timing_type { dict set arc type $value }
                    sdf_cond    { dict set arc early 1 }
                }
            } elseif {$group eq "pin"} {
                dict set pins $pin $key $value
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            set group [lindex $stack end 0]
            set numbers {}
            foreach row [regexp -all -inline {"[^"]*"} $value] {
                lappend numbers [split [string map {"\"" "" " " ""} $row] ","]
            }
            if {$group eq "lu_table_template" && [regexp {^index_[12]$} $key]} {
                dict set template $key [lindex $numbers 0]
            } elseif {[lindex $stack end-1 0] eq "timing" && $key eq "values"} {
                dict set table values $numbers
            }
            continue
        }
        error "[file tail $path] line $first: unparsed: [string range $line 0 60]"
    }
    if {[llength $stack] > 0} {
        error "[file tail $path]: [llength $stack] groups left open"
    }

    return [dict create templates $templates pins $pins arcs $arcs]
}

# A table must match its template in size and hold numbers alone. One-axis
# tables are stored as a column.
proc checked_table {templates table where} {
    set template [dict get $table template]
    set values [dict get $table values]
    if {$template eq "scalar"} {
        set rows 1
        set columns 1
    } elseif {[dict exists $templates $template index_1]} {
        set layout [dict get $templates $template]
        set rows [llength [dict get $layout index_1]]
        set columns 1
        if {[dict exists $layout index_2]} {
            set columns [llength [dict get $layout index_2]]
        } elseif {[llength $values] == 1} {
            set values [lmap value [lindex $values 0] {list $value}]
        }
    } else {
        error "$where: no template $template"
    }
    if {[llength $values] != $rows} {
        error "$where: [llength $values] rows, template $template has $rows"
    }
    foreach row $values {
        if {[llength $row] != $columns} {
            error "$where: a row of [llength $row] values, template $template has $columns"
        }
        foreach value $row {
            if {![string is double -strict $value]} {
                error "$where: value '$value' is no number"
            }
        }
    }
    dict set table values $values
    return $table
}

# Value of a table at the named conditions, linear between index points as
# Liberty readers take it. Conditions lie inside the index range, so nothing
# is extrapolated.
proc table_value {model table conditions} {
    set template [dict get $table template]
    set values [dict get $table values]
    if {$template eq "scalar"} {
        return [lindex $values 0 0]
    }
    set layout [dict get $model templates $template]
    set axes {}
    foreach axis {1 2} {
        if {![dict exists $layout variable_$axis]} {
            lappend axes {0 1.0}
            continue
        }
        set variable [dict get $layout variable_$axis]
        if {![dict exists $conditions $variable]} {
            error "template $template: no condition for $variable"
        }
        lappend axes [table_position [dict get $layout index_$axis] [dict get $conditions $variable]]
    }
    lassign $axes rows columns
    set value 0.0
    foreach {row row_weight} $rows {
        foreach {column column_weight} $columns {
            set value [expr {$value + $row_weight * $column_weight * [lindex $values $row $column]}]
        }
    }
    return $value
}

# Neighbouring index points of a value and their weights
proc table_position {index value} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return {0 1.0}
    }
    set low 0
    while {$low < $last - 1 && [lindex $index [expr {$low + 1}]] < $value} {
        incr low
    }
    set left [lindex $index $low]
    set right [lindex $index [expr {$low + 1}]]
    set weight [expr {($value - $left) / ($right - $left)}]
    if {$weight < -1e-6 || $weight > 1 + 1e-6} {
        error "condition $value lies outside the index $left to [lindex $index end]"
    }
    return [list $low [expr {1.0 - $weight}] [expr {$low + 1}] $weight]
}

# Index point nearest to a value
proc nearest_point {index value} {
    set best [lindex $index 0]
    foreach point $index {
        if {abs($point - $value) < abs($best - $value)} {
            set best $point
        }
    }
    return $best
}
