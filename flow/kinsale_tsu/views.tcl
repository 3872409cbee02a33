# ============================================================================
# views.tcl                       Top-level abstract and timing views
# ============================================================================

# Run by the router on its own, once for each corner, with that corner's
# libraries alone loaded. VIEW_CORNER names the corner (ss, tt, ff),
# VIEW_LIBS its libraries, VIEW_ODB the final database, VIEW_SDC the
# constraints and VIEW_DIR the folder written.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set work   $out/$corner
set rules  $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $work

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# Every view is named after the database's own block, the configuration's
# top module.
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners differ in their
# cells alone.
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_$corner.spef
read_spef -name extracted $out/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model would count the driving cell of the clock ports into every arc,
# so the constraints are read from a copy without it.
set source [open $::env(VIEW_SDC)]
set lines  [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set sdc    $work/constraints.sdc
set copy   [open $sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1

proc read_mode {mode sdc} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(VIEW_LIBS) -spef extracted
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    set worst [worst_slack -$side -scene $mode]
    puts [format "worst slack %s %s %s %.2f" $::corner $mode $side $worst]
  }
}

# ----------------------------------------------------------------------------
# Functional model
# ----------------------------------------------------------------------------

# clk_core starts inside, at the PLL, so the model holds the arcs of
# clk_ref alone. Those of the clk_core ports are measured below.
read_mode func $sdc
write_timing_model -scene func -library_name ${design}_$corner -cell_name $design \
  $work/func.lib

# ----------------------------------------------------------------------------
# Arcs of the clk_core ports against clk_core_out
# ----------------------------------------------------------------------------

# Each clk_core port gets a delay of 0 against clk_core_out, whose edge at
# the port clocks the outside link registers. Setup is then the period less
# the late slack, hold the early slack negated, and the clock-to-output
# delays the period less the late slack and the early slack itself. This is
# done before the shift mode is read, because the slack of a port spans
# every mode. The tables run over the slew of the inputs and the load of the
# outputs, with the 4 fF of the constraints on clk_core_out.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk_core_out] period]

set inputs  {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set domains [lmap clock [get_property $port clock_domains] {get_name $clock}]
  if {$domains ne "clk_core"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set_input_delay  0 -clock clk_core_out $inputs
set_output_delay 0 -clock clk_core_out $outputs

set slews {5 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08}
set slacks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set output_slews {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}

set measured {}
foreach slew $slews load $loads {
  set_input_transition $slew $inputs
  set_load $load $outputs
  foreach port $inputs {
    foreach key $slacks {
      dict lappend measured [list [get_full_name $port] $key] [get_property $port $key]
    }
  }
  foreach port $outputs {
    foreach key [concat $slacks $output_slews] {
      dict lappend measured [list [get_full_name $port] $key] [get_property $port $key]
    }
  }
}

# One table of a timing group from the measured values of a port, each
# taken as scale * value + offset, or nothing where no path is timed.
proc table {kind template port key {scale 1} {offset 0}} {
  set values [dict get $::measured [list $port $key]]
  if {[lsearch -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
    return ""
  }
  set numbers [join [lmap value $values {format %.2f [expr {$scale * $value + $offset}]}] ,]
  return "        $kind\($template\) \{\n          values(\"$numbers\");\n        \}\n"
}

proc timing_group {type marker tables} {
  if {$tables eq ""} {
    return {}
  }
  set head "        related_pin : \"clk_core_out\";\n        timing_type : $type;\n"
  append head "        when : \"!test_mode\";\n$marker"
  return [list "      timing() \{\n$head$tables      \}\n"]
}

set forwarded {}
foreach port $inputs {
  set name [get_full_name $port]
  set setup [string cat \
    [table rise_constraint forwarded_slew $name slack_max_rise -1 $period] \
    [table fall_constraint forwarded_slew $name slack_max_fall -1 $period]]
  set hold [string cat \
    [table rise_constraint forwarded_slew $name slack_min_rise -1] \
    [table fall_constraint forwarded_slew $name slack_min_fall -1]]
  dict set forwarded $name [concat [timing_group setup_rising "" $setup] \
                                   [timing_group hold_rising "" $hold]]
}

# Late and early delays go into two groups, the early one marked by its
# sdf_cond as in the rest of the model.
foreach port $outputs {
  set name [get_full_name $port]
  set late [string cat \
    [table cell_rise forwarded_load $name slack_max_rise -1 $period] \
    [table rise_transition forwarded_load $name slew_max_rise] \
    [table cell_fall forwarded_load $name slack_max_fall -1 $period] \
    [table fall_transition forwarded_load $name slew_max_fall]]
  set early [string cat \
    [table cell_rise forwarded_load $name slack_min_rise] \
    [table rise_transition forwarded_load $name slew_min_rise] \
    [table cell_fall forwarded_load $name slack_min_fall] \
    [table fall_transition forwarded_load $name slew_min_fall]]
  dict set forwarded $name [concat [timing_group rising_edge "" $late] \
    [timing_group rising_edge "        sdf_cond : \"1'b1\";\n" $early]]
}
puts "arcs against clk_core_out: [llength $inputs] inputs, [llength $outputs] outputs"

# ----------------------------------------------------------------------------
# Shift model
# ----------------------------------------------------------------------------

read_mode shift $sdc
write_timing_model -scene shift -library_name ${design}_$corner -cell_name $design \
  $work/shift.lib

# ----------------------------------------------------------------------------
# One model of both modes
# ----------------------------------------------------------------------------

# The functional arcs hold while test_mode is low and the shift arcs, all
# against clk_test, while it is high. The shift model's tables are renamed
# so that they keep their own indices.
set data_arc {timing_type : (setup|hold|rising_edge|falling_edge|combinational|recovery|removal)}

set templates ""
foreach {template variable indices} [list forwarded_slew constrained_pin_transition $slews \
                                          forwarded_load total_output_net_capacitance $loads] {
  append templates "  lu_table_template($template) {\n    variable_1 : $variable;\n"
  append templates "    index_1(\"[join $indices ,]\");\n  }\n"
}

set shift  {}
set group  ""
set depth  0
set source [open $work/shift.lib]
while {[gets $source line] >= 0} {
  regsub -all {template_([0-9]+)} $line {shift_template_\1} line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$group eq "" && [regexp {^\s*(timing\(\)|lu_table_template\()} $line]} {
    set group_depth $depth
  }
  if {[info exists group_depth]} {
    append group "$line\n"
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[info exists group_depth] && $depth == $group_depth} {
    if {[string match "*lu_table_template*" $group]} {
      append templates $group
    } else {
      regsub "(\[ \]*)($data_arc\[a-z_\]*;\n)" $group "\\1\\2\\1when : \"test_mode\";\n" group
      dict lappend shift $pin $group
    }
    set group ""
    unset group_depth
  }
}
close $source

set model  [open $out/${design}_$corner.lib w]
set source [open $work/func.lib]
set depth  0
set pin    ""
while {[gets $source line] >= 0} {
  if {[regexp {^  cell \(} $line]} {
    puts -nonewline $model $templates
  }
  if {[regexp {^  comment :} $line]} {
    set line "  comment : \"Functional arcs (test_mode 0) against clk_core_out, on which\
      the integration creates clk_core; shift arcs (test_mode 1) against clk_test.\";"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_depth $depth
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin ne "" && $depth == $pin_depth} {
    foreach extras [list $forwarded $shift] {
      if {[dict exists $extras $pin]} {
        puts -nonewline $model [join [dict get $extras $pin] ""]
      }
    }
    set pin ""
  }
  puts $model $line
  if {[regexp "^(\\s*)$data_arc" $line -> indent]} {
    puts $model "${indent}when : \"!test_mode\";"
  }
}
close $source
close $model

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
