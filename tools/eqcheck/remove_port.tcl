# Writes a copy of a netlist whose top module honfleur_cte lacks one output port, which becomes a wire.
# Usage: tclsh remove_port.tcl NETLIST PORT > COPY

lassign $argv path port
if {$path eq "" || $port eq ""} {
  puts stderr "usage: tclsh remove_port.tcl NETLIST PORT"
  exit 2
}
set file [open $path]
set text [read $file]
close $file

# the top module
if {![regexp -indices {module\s+honfleur_cte\s*\(} $text start]} {
  puts stderr "$path: no module honfleur_cte"
  exit 1
}
set head_start [lindex $start 0]
set list_start [lindex $start 1]
set list_end [string first ")" $text $list_start]
set module_end [string first "endmodule" $text $list_end]
if {$list_end < 0 || $module_end < 0} {
  puts stderr "$path: honfleur_cte is cut off"
  exit 1
}

# port list
set names [lmap name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ","] { string trim $name }]
set kept [lsearch -all -inline -exact -not $names $port]
if {[llength $kept] != [llength $names] - 1} {
  puts stderr "$path: port $port is not in the port list of honfleur_cte once"
  exit 1
}
set head [string range $text $head_start $list_start]
append head [join $kept ",\n    "] ")"

# declaration
set body [string range $text [expr {$list_end + 1}] [expr {$module_end - 1}]]
set pattern [string map [list PORT $port] {\moutput\s*(\[[^\]]*\])?\s*PORT\s*;}]
if {[regexp -all -- $pattern $body] != 1} {
  puts stderr "$path: no single output declaration of $port"
  exit 1
}
regsub -- $pattern $body "wire \\1 $port;" body

puts -nonewline [string range $text 0 [expr {$head_start - 1}]]
puts -nonewline $head
puts -nonewline $body
puts -nonewline [string range $text $module_end end]
