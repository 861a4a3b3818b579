# ============================================================================
# cell_mix.tcl : cell counts and threshold mix of a netlist
# ============================================================================

lassign $argv netlist top

set handle [open $netlist]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Instances of the top module
# ----------------------------------------------------------------------------

set inside 0
set cells {}
foreach line [split $text \n] {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
        set inside [expr {$name eq $top}]
        continue
    }
    if {!$inside} continue
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> cell]} {
        if {$cell in {module input output inout wire assign}} continue
        lappend cells $cell
    }
}
if {![llength $cells]} {
    puts stderr "cell_mix: no instance found in module $top of $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set count [dict create total 0 standard 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 logic 0]
set flavour [dict create L 0 R 0 SL 0 SRAM 0]
foreach cell $cells {
    dict incr count total
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> vt]} {
        dict incr count macros
        continue
    }
    dict incr count standard
    dict incr flavour $vt
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
        dict incr count flops
    } elseif {[regexp {^ICG} $cell]} {
        dict incr count clock_gates
    } elseif {[regexp {^(BUF|HB)} $cell]} {
        dict incr count buffers
    } elseif {[regexp {^TIE} $cell]} {
        dict incr count ties
    } else {
        dict incr count logic
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set standard [dict get $count standard]
puts [format "%-22s %s" netlist $netlist]
foreach key {total standard flops clock_gates logic buffers ties macros} {
    puts [format "%-22s %8d" $key [dict get $count $key]]
}
foreach {vt label} {L lvt R rvt SL slvt} {
    set share [expr {$standard ? 100.0 * [dict get $flavour $vt] / $standard : 0.0}]
    puts [format "%-22s %8d %6.1f%%" ${label}_cells [dict get $flavour $vt] $share]
}
