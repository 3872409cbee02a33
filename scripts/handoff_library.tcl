# ============================================================================
# handoff_library.tcl             Hand-offs' LEF and Liberty in one library
# ============================================================================

# HANDOFF_DIRS="DIR ..." TECH_LEF=LEF openroad -no_splash -exit handoff_library.tcl
# A name that more than one hand-off defines must have the same content in
# each, as a macro that they share does.

proc fail {message} {
  puts "LIBRARY FAIL: $message"
  exit 1
}

proc box_text {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" || $layer eq "" ? "via" : [$layer getName]}]
  return "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc master_content {master} {
  set content [list [$master getType] [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [box_text $box]
      }
    }
    lappend content [list [$term getName] [$term getIoType] [$term getSigType] [lsort $shapes]]
  }
  set shapes {}
  foreach box [$master getObstructions] {
    lappend shapes [box_text $box]
  }
  lappend content [lsort $shapes]
  return [lsort $content]
}

proc cell_content {cell} {
  set content [list [get_name [get_property $cell library]] [get_property $cell area] \
    [llength [$cell timing_arc_sets]]]
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend content [list [get_name $pin] [get_property $pin direction] [get_property $pin capacitance]]
  }
  return [lsort $content]
}

# ----------------------------------------------------------------------------
# Views of every hand-off
# ----------------------------------------------------------------------------

if {![info exists ::env(HANDOFF_DIRS)] || ![info exists ::env(TECH_LEF)]} {
  fail "HANDOFF_DIRS and TECH_LEF must be given"
}
read_lef $::env(TECH_LEF)

set handoffs {}
foreach dir $::env(HANDOFF_DIRS) {
  set dir [file normalize $dir]
  if {[glob -nocomplain $dir/*/*.lef] eq {} || [glob -nocomplain $dir/*/*.lib] eq {}} {
    fail "no LEF or no Liberty in $dir"
  }
  lappend handoffs $dir
}

# read_lef names a library after its file and refuses a second library of
# that name, which a shared macro's LEF would be. Each library is therefore
# named after its hand-off as well.
foreach dir $handoffs {
  foreach lef [lsort [glob $dir/*/*.lef]] {
    set library [file tail $dir]/[file rootname [file tail $lef]]
    ord::read_lef_cmd $lef $library "" 0 1
    if {[[ord::get_db] findLib $library] eq "NULL"} {
      fail "$lef was not read"
    }
    foreach master [[[ord::get_db] findLib $library] getMasters] {
      lappend lef_content([$master getName]) $dir [master_content $master]
    }
  }
}

# Liberty marks the clock pins of the LEF masters that it finds first, so
# the masters are read out ahead of it.
foreach dir $handoffs {
  foreach lib [lsort [glob $dir/*/*.lib]] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Definitions by name
# ----------------------------------------------------------------------------

foreach cell [get_lib_cells */*] {
  set file [file normalize [get_property [get_property $cell library] filename]]
  foreach dir $handoffs {
    if {[string first $dir/ $file] == 0} {
      lappend lib_content([get_name $cell]) $dir [cell_content $cell]
    }
  }
}

# ----------------------------------------------------------------------------
# Masters and clashes
# ----------------------------------------------------------------------------

foreach dir $handoffs {
  set lef_names {}
  set lib_names {}
  foreach name [lsort [array names lef_content]] {
    if {[dict exists $lef_content($name) $dir]} {
      lappend lef_names $name
    }
  }
  foreach name [lsort [array names lib_content]] {
    if {[dict exists $lib_content($name) $dir]} {
      lappend lib_names $name
    }
  }
  puts "LEF masters of [file tail $dir]:   $lef_names"
  puts "Liberty cells of [file tail $dir]: $lib_names"
}

# A name shared by two hand-offs must give the same LEF macro, and the same
# Liberty cell in each library of the same name.
set shared {}
set clashes {}
foreach kind {lef lib} {
  foreach name [lsort [array names ${kind}_content]] {
    set by_handoff {}
    foreach {dir content} [set ${kind}_content($name)] {
      dict lappend by_handoff $dir $content
    }
    if {[dict size $by_handoff] < 2} {
      continue
    }
    set forms [lsort -unique [lmap {dir contents} $by_handoff {lsort $contents}]]
    if {[llength $forms] == 1} {
      lappend shared $name
    } else {
      lappend clashes "[expr {$kind eq "lef" ? "LEF macro" : "Liberty cell"}] $name"
    }
  }
}
set shared [lsort -unique $shared]

foreach clash $clashes {
  puts "  clash: $clash differs between [join [lmap dir $handoffs {file tail $dir}] { and }]"
}
set counts "[array size lef_content] LEF masters, [array size lib_content] Liberty cell names"
if {$clashes ne {}} {
  fail "[llength $clashes] names defined differently ($counts)"
}
puts "LIBRARY PASS: $counts, shared and equal: [join $shared {, }]"
