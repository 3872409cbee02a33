# ============================================================================
# lock_lost_route.tcl             New wires of LOCK_LOST in a scratch copy
# ============================================================================

# Run in a session of the flow on ECO_OUT/pruned.def, the edited base with
# its tie vias cut. The router moves the wires of neighbours and reaches a
# base net wherever its wire is nearest, on any layer. So in this scratch
# copy every other wire of the region is held as a special wire, and each
# new pin of a base net is reached through a tap net of its own, which
# ends on a terminal placed on that net's nearest wire of ECO_LAYERS. The
# new wires are routed on ECO_LAYERS, and eco/def_routes.py copies them
# into the edited base.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set out $::env(ECO_OUT)
read_def $out/pruned.def
source $::env(ECO_TOOLS)/eco_layout.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

lassign [split $::env(ECO_LAYERS) -] low_layer high_layer
set tap_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $low_layer} {
    set inside 1
  }
  if {$inside} {
    lappend tap_layers [$layer getName]
  }
  if {[$layer getName] eq $high_layer} {
    set inside 0
  }
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list wire [$shape getTechLayer] 0 0 [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The new pins of base nets and the new nets
set created {}
set gained {}
set table [open $out/gained.tsv]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name instance pin
  set net [$block findNet $name]
  if {$instance eq "-"} {
    dict set created $name $net
  } else {
    dict lappend gained $name [[$block findInst $instance] findITerm $pin]
  }
}
close $table

# ----------------------------------------------------------------------------
# Scratch copy: held wires
# ----------------------------------------------------------------------------

global_route -start_incremental

# The region is the box of every pin that the edit touched, with a margin
# of ECO_MARGIN microns.
set margin [expr {round($::env(ECO_MARGIN) * $dbu)}]
set region {}
foreach net [concat [dict values $created] [lmap name [dict keys $gained] {$block findNet $name}]] {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
lassign $region x1 y1 x2 y2
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# A held net keeps its shapes as special wires of its own, so that the
# router neither moves nor joins them, but those listed in skip.
proc hold {net {skip {}}} {
  set shapes [wire_shapes $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {$shape in $skip} {
      continue
    }
    lassign $shape kind object x y x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $special $object $x $y NONE
    } else {
      odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
  return $shapes
}

# Nets outside the region lose their wires here and are made special, so
# that the router, which keeps to ECO_LAYERS, does not route them anew.
set held 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $created [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box eq "NULL" || ![overlaps $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbWire_destroy $wire
    $net setSpecial
    incr dropped
    continue
  }
  if {[dict exists $gained [$net getName]]} {
    dict set base_shapes [$net getName] [wire_shapes $net]
  } else {
    hold $net
  }
  incr held
}
utl::info FLW 996 "ECO: $held nets of the region held as special wires, $dropped outside it set aside."

# ----------------------------------------------------------------------------
# Scratch copy: a net to each new pin of a base net
# ----------------------------------------------------------------------------

# Each new pin leaves its base net for a tap net, which ends on a terminal
# placed on the base net's nearest wire of ECO_LAYERS that is at least
# ECO_TAP_LENGTH microns long, over that stretch, so that tracks of both
# directions cross it.
set taps [open $out/taps.tsv w]
puts $taps "# scratch net\tnet (written by eco/lock_lost_route.tcl)"
dict for {name net} $created {
  puts $taps "$name\t$name"
}
set routed [dict keys $created]
set count 0
dict for {name iterms} $gained {
  set net [$block findNet $name]

  # A net with no wire left on ECO_LAYERS after its cuts, where the new pin
  # could end, is routed anew as a whole, if all its wire lay there.
  set reachable 0
  set layers {}
  if {![dict exists $base_shapes $name]} {
    dict set base_shapes $name [wire_shapes $net]
  }
  foreach shape [dict get $base_shapes $name] {
    lassign $shape kind object
    if {$kind eq "wire"} {
      dict set layers [$object getName] 1
      if {[$object getName] in $tap_layers} {
        set reachable 1
      }
    } else {
      dict set layers [[$object getTopLayer] getName] 1
    }
  }
  if {!$reachable} {
    foreach layer [dict keys $layers] {
      if {$layer ni $tap_layers} {
        utl::error FLW 997 "ECO: $name has no wire on $::env(ECO_LAYERS) to reach, and wire on $layer."
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
    puts $taps "$name\t$name"
    continue
  }

  # Each tap's piece of wire leaves the held net for the tap net, whose
  # terminal lies on it, so that no other net covers the terminal.
  set pieces {}

  foreach iterm $iterms {
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach shape [dict get $base_shapes $name] {
      lassign $shape kind object x y x1 y1 x2 y2
      if {$kind ne "wire" || [$object getName] ni $tap_layers || $shape in $pieces
          || max($x2 - $x1, $y2 - $y1) < round($::env(ECO_TAP_LENGTH) * $dbu)} {
        continue
      }
      set cx [expr {min(max($px, $x1), $x2)}]
      set cy [expr {min(max($py, $y1), $y2)}]
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $object $cx $cy $x1 $y1 $x2 $y2 $shape]
      }
    }
    if {$best eq ""} {
      utl::error FLW 997 "ECO: $name has no wire on $::env(ECO_LAYERS) to reach."
    }
    lassign $best distance layer cx cy x1 y1 x2 y2 piece
    lappend pieces $piece
    set half [expr {round($::env(ECO_TAP_LENGTH) * $dbu / 2)}]
    if {$x2 - $x1 >= $y2 - $y1} {
      set box [list [expr {max($x1, $cx - $half)}] $y1 [expr {min($x2, $cx + $half)}] $y2]
    } else {
      set box [list $x1 [expr {max($y1, $cy - $half)}] $x2 [expr {min($y2, $cy + $half)}]]
    }

    set tap_name "eco_tap_[incr count]"
    set tap [odb::dbNet_create $block $tap_name]
    reconnect $iterm $tap
    set terminal [odb::dbBTerm_create $tap $tap_name]
    $terminal setIoType INPUT
    set terminal_pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $terminal_pin $layer {*}$box
    $terminal_pin setPlacementStatus FIRM
    set special [odb::dbSWire_create $tap ROUTED]
    odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    lappend routed $tap_name
    puts $taps "$tap_name\t$name"
  }
  hold $net $pieces
}
close $taps

# ----------------------------------------------------------------------------
# Scratch copy: routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(ECO_LAYERS)
eco_route_layers $::env(ECO_LAYERS) $routed
global_route -end_incremental
detailed_route -bottom_routing_layer $low_layer -top_routing_layer $high_layer \
  -output_drc $out/scratch_drc.rpt -verbose 1
write_def $out/scratch.def
