# ============================================================================
# remove_ports.tcl                Netlist copy without some outputs
# ============================================================================

# tclsh remove_ports.tcl NETLIST COPY PORT..
# The ports leave the header of the first module and are declared as wires
# instead, so that the proof does not compare them.
lassign $argv source copy
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
  error "no module header in $source"
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

foreach port $ports {
  set count [regsub -all "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]
  if {$count != 1} {
    error "output $port declared $count times in $source"
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
