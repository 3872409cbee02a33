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
save_image -width $width {*}$options $::env(IMAGE)
