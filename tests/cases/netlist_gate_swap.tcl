# ============================================================================
# netlist_gate_swap.tcl           Netlist copy with one gate changed
# ============================================================================

# tclsh netlist_gate_swap.tcl NETLIST COPY REGISTER
# The gate that drives the data pin of REGISTER's flop takes the dual cell
# of the same drive (AND for OR, XOR for XNOR), so the copy computes
# another function with the same pins and nets.
lassign $argv source copy register

set file [open $source]
set text [read $file]
close $file

set duals {AND OR OR AND XOR XNOR XNOR XOR}

# Flop of the register
set flop_pattern {^\s*(S?DF\w+)\s+\\?(\S+)\s*\((.*)$}
set data_net ""
foreach statement [split $text ";"] {
  if {![regexp $flop_pattern $statement -> cell instance pins]} {
    continue
  }
  if {$instance eq $register || [string first "$register\$" $instance] == 0} {
    regexp {\.D\(\s*([^()\s]+)\s*\)} $pins -> data_net
    break
  }
}
if {$data_net eq ""} {
  error "no flop of $register with a data pin in $source"
}

# Driver of its data pin
set gate_pattern {^(\s*)((AND|OR|XOR|XNOR)(\d+x\w+_ASAP7_75t_\w+))(\s+\S+\s*\(.*\.Y\(\s*)(\S+?)(\s*\).*)$}
set offset 0
set found 0
foreach statement [split $text ";"] {
  set length [string length $statement]
  if {[regexp $gate_pattern $statement -> lead cell family rest middle net tail] && $net eq $data_net} {
    set dual [dict get $duals $family]$rest
    set changed "$lead$dual$middle$net$tail"
    set text [string replace $text $offset [expr {$offset + $length - 1}] $changed]
    set found 1
    break
  }
  incr offset [expr {$length + 1}]
}
if {!$found} {
  error "the driver of $data_net is no AND, OR, XOR or XNOR gate"
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "$cell driving $data_net of $register changed to $dual in $copy"
