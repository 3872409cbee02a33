# ============================================================================
# lock_lost_edit.tcl              LOCK_LOST connections on the routed base
# ============================================================================

# Run in a session of the flow. ECO_BASE is the base's final database,
# ECO_PLAN the connections of eco/plan.py and ECO_OUT the folder of the
# results. No cell is added, removed, moved or resized: spare inputs leave
# their tie nets for the changed cones. The edited base goes out as DEF
# with every wire as before, the new nets without wires, and the pins of
# each net that lost pins, from which eco/def_routes.py cuts the vias.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set out     $::env(ECO_OUT)
set dbu     [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 990 "ECO: no instance $name."
  }
  return $inst
}

# Spares and their tie nets stay under dont_touch, which the edit lifts for
# its own moment.
proc reconnect {iterm net} {
  set inst  [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set net_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_touch
  }
  if {$net ne "NULL"} {
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
  }
  $inst setDoNotTouch $touch
}

set created {}
set gained  {}
set lost    {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] action name pin net_name
  set inst  [find_instance $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "ECO: $name has no pin $pin."
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL"} {
    dict lappend lost [$old getName] $iterm
  }
  reconnect $iterm $net
  if {![dict exists $created $net_name]} {
    dict lappend gained $net_name $iterm
  }
}
close $plan

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  utl::error FLW 993 "ECO: cell count changed from $cells_before to $cells_after."
}
utl::info FLW 992 "ECO: [dict size $created] new nets, [dict size $gained] base nets with new\
  pins, [dict size $lost] base nets that lost pins."

write_def $out/edited.def

# Pins that left a net and pins that it keeps, shape by shape
proc write_pin {file kind name iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      puts $file "$kind\t$name\t[[$box getTechLayer] getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
    }
  }
}

set pins [open $out/pins.tsv w]
puts $pins "# kind\tnet\tlayer\tx1\ty1\tx2\ty2 (written by eco/lock_lost_edit.tcl)"
dict for {name iterms} $lost {
  foreach iterm $iterms {
    write_pin $pins lost $name $iterm
  }
  foreach iterm [[$block findNet $name] getITerms] {
    write_pin $pins kept $name $iterm
  }
}
close $pins

# New pins of base nets, for the taps of the routing session
set gained_file [open $out/gained.tsv w]
puts $gained_file "# net\tinstance\tpin (written by eco/lock_lost_edit.tcl)"
dict for {name iterms} $gained {
  foreach iterm $iterms {
    puts $gained_file "$name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
  }
}
dict for {name net} $created {
  puts $gained_file "$name\t-\t-"
}
close $gained_file

