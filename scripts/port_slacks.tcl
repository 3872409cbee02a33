# ============================================================================
# port_slacks.tcl                 Worst slack at each bank port group
# ============================================================================

# Run by the router on its own, with NETLIST and SPEF (the routed bank's),
# LIBS (one corner's libraries) and SIDE (max or min) in the environment,
# and DESIGN_NAME where the bank's module is not sched_bank.
# Prints the worst slack of the paths from each group's inputs and to its
# outputs, in the functional mode.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "sched_bank"}]
set ::env(SIGNOFF_MODE) func
set ::env(BANK_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/sched_bank.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set groups {
  disp_*          {disp_ready}                     {disp_valid disp_data[*]}
  append_*        {append_valid append_word[*]}    {append_credit}
  bcast_*         {bcast_valid[*] bcast_tag[*]}    {}
  core_reset      {core_reset}                     {}
  link_open       {link_open}                      {}
  dequeue_*       {}                               {dequeue_valid dequeue_queue[*]}
  scan_*          {scan_in[*]}                     {scan_out[*]}
}

proc worst {direction ports} {
  if {![llength $ports]} {
    return "--"
  }
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $::env(SIDE) \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "unconstrained"
  }
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  format %.1f $slack
}

puts [format "%-12s %12s %12s" group inputs outputs]
foreach {group inputs outputs} $groups {
  puts [format "PORTS %-12s %12s %12s" $group [worst from $inputs] [worst to $outputs]]
}
