# ============================================================================
# equiv_job.tcl : eqcheck job file for one netlist
# ============================================================================

lassign $argv job_file top clocks libraries hints threads wall_seconds golden

proc yaml_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set lines {}
lappend lines "input_paths:"
if {$golden eq "netlist"} {
    lappend lines "  - \['in/golden.v', 'in/boxes.v'\]"
    lappend lines "  - \['in/net.v', 'in/boxes.v'\]"
} else {
    lappend lines "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    lappend lines "  - \['in/net.v', 'in/ref.v.boxes'\]"
}
lappend lines "verilog_design1_top: '$top'"
lappend lines "verilog_design2_top: '$top'"
lappend lines "liberty_files: [yaml_list [lmap library $libraries { file normalize $library }]]"
lappend lines "clock: [yaml_list $clocks]"

# A timing ECO keeps every register and the scan chains, so against the
# frozen netlist registers are paired by name from the first cycle, scan_en
# stays free and the pulse rule stays on.
if {$golden eq "netlist"} {
    lappend lines "mode: strict"
} else {
    lappend lines "mode: replace"
    lappend lines "golden_x: free"
    lappend lines "coarse_cells: true"

    # Scan is inserted by the layout and is compared in functional mode only
    lappend lines "constants: {scan_en: 0}"

    # With two asynchronous clocks the pulse rule can't hold across the bridge,
    # so glitches and crossings are left to the crossing check and the bench.
    if {[llength $clocks] > 1} {
        lappend lines "control_rule: off"
    }
}

if {$hints ne ""} {
    lappend lines "hints: \['in/stages'\]"
}
lappend lines "threads: $threads"
lappend lines "budget_wall_s: $wall_seconds"
lappend lines "report_json: report.json"
lappend lines "log_file: eqcheck.log"

set handle [open $job_file w]
puts $handle [join $lines \n]
close $handle
