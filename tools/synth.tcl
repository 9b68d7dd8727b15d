# ==============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ==============================================================================

foreach variable {FLOW_DESIGN FLOW_RESULTS MEDIAN_TAPS NUM_THREADS RTL_FILES PDK_ROOT} {
    if {![info exists env($variable)]} {
        error "synth: $variable is not set"
    }
}
set_thread_count $env(NUM_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Two-port line buffers unless the release names its macro
set macro RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists env(FLOW_MACRO)]} {
    set macro $env(FLOW_MACRO)
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef     $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef     $kit/sg13g2_sram/lef/${macro}.lef

# Scan flops come from the scan step, latches only from the clock gate wrapper,
# and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# The scan step removes the tie cell of each scan output
set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Keep every register of the text, equal ones too, such as the stall flop of
# each floorplan region, and never store a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fabric_rst_n}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $env(FLOW_DESIGN) -parameter MEDIAN_TAPS=$env(MEDIAN_TAPS) {*}$env(RTL_FILES)
link_design

# The wrappers name their kit cell u_cell. These clock gates and muxes stay as
# placed, also a gate that is always on, and the kit's bar on its clock gate is
# lifted so that the placed ones raise no warning.
set placed_cells [get_cells -hierarchical *.u_cell]
set placed_names [lmap cell $placed_cells {get_full_name $cell}]
set_dont_touch $placed_cells
unset_dont_use sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Paths between registers are built 5% longer than the constraints say, as
# room for what placement and routing lose.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set results $env(FLOW_RESULTS)
synthesize -stages $results/equivalence/stages
write_netlist $results/1_synth.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $results/reports
file mkdir $reports
report_results                > $reports/synth_results.txt
report_estimate               > $reports/synth_estimate.txt
report_cell_usage             > $reports/synth_cell_usage.txt
report_checks -path_count 20  > $reports/synth_paths.txt
report_check_types -violators > $reports/synth_limits.txt
report_self_check             > $reports/synth_self_check.txt

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

foreach class {macro flop clock_gate clock_mux tie buffer inverter logic} {
    set count($class) 0
    set area($class)  0.0
}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set class macro
    } elseif {[string match sg13g2_dfr* $reference]} {
        set class flop
    } elseif {[string match sg13g2_slgcp_* $reference]} {
        set class clock_gate
    } elseif {[lsearch -exact $placed_names [get_full_name $cell]] >= 0} {
        set class clock_mux
    } elseif {[string match sg13g2_tie* $reference]} {
        set class tie
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_inverter]} {
        set class inverter
    } else {
        set class logic
    }
    incr count($class)
    set area($class) [expr {$area($class) + [get_property $cell area]}]
}

# Placed instances: each flop becomes a scan flop, each chain gets an output
# gate, the tree buffers about one clock pin in seven at a fan-out of eight,
# and repair adds about a tenth of the cells.
set cells      0
set total_area 0.0
foreach class [array names count] {
    incr cells $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set scan_growth [expr {$count(flop) * ([get_property [get_lib_cells sg13g2_sdfrbpq_1] area] - [get_property [get_lib_cells sg13g2_dfrbpq_1] area])}]
set clock_pins  [expr {$count(flop) + $count(clock_gate) + 2 * $count(macro)}]
set tree        [expr {round($clock_pins / 7.0)}]
set repair      [expr {round(0.10 * $cells)}]
set placed      [expr {$cells + 16 + $tree + $repair}]

set stream [open $reports/synth_cells.rpt w]
puts $stream [format "%-22s %8s %14s" class cells area_um2]
foreach class {logic buffer inverter tie flop clock_gate clock_mux macro} {
    puts $stream [format "%-22s %8d %14.1f" $class $count($class) $area($class)]
}
puts $stream [format "%-22s %8d %14.1f" total $cells $total_area]
puts $stream ""
puts $stream [format "%-22s %8d" "logic cells" [expr {$cells - $count(buffer) - $count(tie)}]]
puts $stream [format "%-22s %8.0f" "scan area growth" $scan_growth]
puts $stream [format "%-22s %8d" "clock tree estimate" $tree]
puts $stream [format "%-22s %8d" "repair estimate" $repair]
puts $stream [format "%-22s %8d" "placed estimate" $placed]
puts $stream [format "%-22s %8.3f" "worst slack ideal ns" [worst_slack -max]]
close $stream
