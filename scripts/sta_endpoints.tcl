# ============================================================================
# sta_endpoints.tcl               Every failing endpoint with its path's stages
# ============================================================================

# Times a routed layout by static timing alone and writes one line for each
# endpoint whose slack is below STA_SLACK_MAX (ps, default 0), with its
# start, slack and the instances along its worst path, for
# scripts/endpoint_classes.py to sort by cause. The environment names the
# level (STA_LEVEL: bank, top or flat), the check (STA_CHECK: setup or
# hold), the mode and corner as flat_design.tcl takes them, and the output
# file (STA_OUT). The level's module (DESIGN_NAME) and the bank's
# (BANK_NAME) are those of the layout settings.
#
# flat: both levels linked flat (scripts/flat_design.tcl).
# bank: the bank's netlist and extraction with its own constraints.
# top:  the top's netlist and extraction, the banks by their timing views.
# placed: a placed database in a session of the flow, with placement wires
# and ideal clocks, in the flow's own constraints.

set level  $::env(STA_LEVEL)
set check  $::env(STA_CHECK)
set side   [expr {$check eq "hold" ? "min" : "max"}]
set limit  [expr {[info exists ::env(STA_SLACK_MAX)] ? $::env(STA_SLACK_MAX) : 0}]
set corner [string toupper $::env(FLAT_CORNER)]
set kit    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc read_cells {corner kit} {
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $kit/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  read_liberty $kit/fakeram_256x64.lib
}

switch $level {
  flat {
    source scripts/flat_design.tcl
  }
  bank {
    read_cells $corner $kit
    read_verilog $::env(BANK_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(BANK_SPEF)
    set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/sched_bank.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(BANK_SPEF)
  }
  top {
    read_cells $corner $kit
    read_liberty views/sram_1r1w_128x64_[string tolower $corner].lib
    read_liberty views/cluster_pll_[string tolower $corner].lib
    read_liberty $::env(BANK_VIEWS)/$::env(BANK_NAME)_[string tolower $corner].lib
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(TOP_SPEF)
    set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/kinsale_tsu.sdc"}]
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
  }
  placed {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 3_place.odb 3_place.sdc
    estimate_parasitics -placement

    # The flow's constraints leave the scan controls free
    if {$::env(FLAT_MODE) eq "func"} {
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
  }
  default {
    puts "STA unknown level $level"
    exit 1
  }
}

set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set out [open $::env(STA_OUT) w]
puts $out "# level $level, $check, mode $::env(FLAT_MODE), corner $corner, slack below $limit ps"
set count 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set stages {}
  foreach point [get_property $path points] {
    # The path points' own methods: their properties fail to read after a
    # thousand paths or so in this timer.
    if {[catch {list [get_full_name [$point pin]] [$point arrival]} pair]} {
      puts "STA unreadable point on the path to $end: $pair"
      exit 1
    }
    lassign $pair name arrival
    lappend stages "$name@[format %.1f [sta::time_sta_ui $arrival]]"
  }
  puts $out [format "%.1f %s %s %s" $slack $start $end [join $stages ,]]
  incr count
}
close $out
puts "STA $level $check $::env(FLAT_MODE) $corner: $count endpoints below $limit ps"
if {$count == 0} {
  puts "STA worst slack [format %.1f [worst_slack -$side]] ps"
}
