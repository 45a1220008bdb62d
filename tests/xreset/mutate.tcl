if {[llength $argv] != 3} {
    puts stderr "usage: tclsh mutate.tcl NETLIST COPY NET"
    exit 2
}
lassign $argv source target net

set handle [open $source]
set text [read $handle]
close $handle

# the instance whose Q pin drives the net
set driver ".Q(\\$net )"
set found [string first $driver $text]
if {$found < 0} {
    set driver ".Q($net)"
    set found [string first $driver $text]
}
if {$found < 0} {
    puts stderr "no register output drives $net in $source"
    exit 1
}
set first [expr {[string last ";" $text $found] + 1}]
set last [string first ");" $text $found]
set cell [string range $text $first $last]
if {![regexp {\.D\(([^()]*)\)} $cell pin input]} {
    puts stderr "the driver of $net has no D pin"
    exit 1
}

# The register loads its own output, so it keeps its unknown start value.
set output [string range $driver 3 end-1]
set mutated [string map [list $pin ".D($output)"] $cell]

set handle [open $target w]
puts -nonewline $handle [string replace $text $first $last $mutated]
close $handle
regexp {^\s*\S+\s+(\S+)} $cell -> name
puts "$name: D was $input, now $output"
