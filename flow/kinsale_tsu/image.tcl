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

# Cells, macros, pins and bumps, without the power grid.
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
