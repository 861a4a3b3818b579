# ============================================================================
# drop_ports.tcl : copy a netlist, turning named outputs into wires
# ============================================================================

set netlist [lindex $argv 0]
set copy    [lindex $argv 1]
set ports   [lrange $argv 2 end]

set handle [open $netlist]
set text [read $handle]
close $handle

foreach port $ports {
    # Declaration
    set pattern "output\\s*(\\\[\[^\\\]\]+\\\])?\\s*${port}\\s*;"
    if {![regsub $pattern $text "wire \\1 ${port};" text]} {
        puts stderr "drop_ports: no output $port in $netlist"
        exit 1
    }

    # Module header
    if {![regexp -indices {module\s+[^\s(]+\s*\(([^)]*)\)\s*;} $text -> header]} {
        puts stderr "drop_ports: no module header in $netlist"
        exit 1
    }
    lassign $header first last
    set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
    set kept [lsearch -all -inline -exact -not $names $port]
    set text [string replace $text $first $last [join $kept ", "]]
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
