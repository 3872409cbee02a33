# ============================================================================
# image.tcl                       Picture of the placed top
# ============================================================================

# openroad -exit image.tcl, with DEF, IMAGE and LEFS (the macros' views)
# from the environment, and RESOLUTION in um per pixel if not 0.2.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

# Cells, macros, pins and bumps, without the power grid. The spare cells
# are drawn in blue (highlight group 7), and a white cross marks the middle
# of each group, since a group is only a few pixels wide. Highlights and
# labels reach the picture only when it is drawn inside the GUI.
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
    gui::add_label [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] + center white 14
  }

  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
} false
