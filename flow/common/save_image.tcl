# ============================================================================
# save_image.tcl                  Picture of a layout from its DEF
# ============================================================================

# openroad -exit save_image.tcl, with DEF and IMAGE in the environment, and
# WIRES for a routed layout. The supply grid stays hidden, since it would
# cover the placement.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef $kit/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# A routed layout keeps its signal wires on view, at a smaller width.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
               -display_option {Instances/Physical/* false}]
if {[info exists ::env(WIRES)]} {
  set width 640
} else {
  set width 1000
  lappend options -display_option {Layers/* false}
}

# The spare cells are drawn in blue (highlight group 7), and a white cross
# marks the middle of each group, since a group is only a few pixels wide.
# Highlights and labels reach the picture only when it is drawn inside the
# GUI.
gui::show {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outlines [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      continue
    }
    gui::highlight_inst [$inst getName] 7
    set box [$inst getBBox]
    if {![dict exists $outlines $group]} {
      dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $outlines $group] x1 y1 x2 y2
    dict set outlines $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                   [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict for {group outline} $outlines {
    lassign $outline x1 y1 x2 y2
    gui::add_label [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] + center white 20
  }

  save_image -width $width {*}$options $::env(IMAGE)
} false
