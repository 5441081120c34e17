# Block abstract and outline

source flow/settings.tcl

set views $::env(FLOW_VIEWS)
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
proc microns {value origin} {
  global dbu
  return [format %.3f [expr {($value - $origin) / double($dbu)}]]
}

# Collect the pins
# The supplies keep their M7 straps alone, which is where the chip's grid joins them.
set pins {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $max_routing_layer} {
        continue
      }
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $shapes]} {
    error "views: pin $name has no shape to write"
  }
  dict set pins $name [list $bterm $shapes]
}

# Read the end-of-line rules of the technology LEF
# The database keeps no end-of-line rule that a script can read, so they come from the file.
set end_of_line {}
set layer_name ""
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
  regsub {#.*} $line {} line
  regexp {^LAYER\s+(\S+)} $line -> layer_name
  if {[regexp {SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)} $line -> space eol_width]} {
    dict lappend end_of_line $layer_name [list [expr {round($space * $dbu)}] [expr {round($eol_width * $dbu)}]]
  }
}
close $handle

# Derive each pin layer's clearance
# Every cut layer and the metal above and below a pin stay blocked, so a chip's router reaches a
# pin only with a wire of the pin's width that continues it out of the L on its own layer. The
# obstruction is wide metal to that router, so the wire and the pin keep the layer's spacing to
# wide metal along the pin's run, or the end-of-line spacing at the pin's inner end if larger.
set wide [expr {max([$die dx], [$die dy])}]
set clearances {}
dict for {name entry} $pins {
  dict for {layer_name rects} [lindex $entry 1] {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      lassign $rect left bottom right top
      set width [expr {min($right - $left, $top - $bottom)}]
      set run [expr {max($right - $left, $top - $bottom)}]
      set clearance [$layer getSpacing $wide $run]
      if {[dict exists $end_of_line $layer_name]} {
        foreach rule [dict get $end_of_line $layer_name] {
          lassign $rule space eol_width
          if {$width < $eol_width} {
            set clearance [expr {max($clearance, $space)}]
          }
        }
      }
      if {![dict exists $clearances $layer_name] || $clearance > [dict get $clearances $layer_name]} {
        dict set clearances $layer_name $clearance
      }
    }
  }
}

# Cut the L into rectangles on each layer, less the pins' clearances
set outline [odb::newSetFromRect 0 0 0 0]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend corners $point
}
set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
      lappend crossings $xa
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set outline [odb::orSet $outline [odb::newSetFromRect $left $bottom $right $top]]
  }
}

set top_layer [$tech findLayer $max_routing_layer]
set obstructions {}
set openings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {[$layer getNumber] > [$top_layer getNumber]} {
    break
  }
  set name [$layer getName]
  set blocked $outline
  set count 0
  dict for {pin entry} $pins {
    set shapes [lindex $entry 1]
    if {![dict exists $shapes $name]} {
      continue
    }
    set clearance [dict get $clearances $name]
    foreach rect [dict get $shapes $name] {
      lassign $rect left bottom right top
      set hole [odb::newSetFromRect [expr {$left - $clearance}] [expr {$bottom - $clearance}] \
        [expr {$right + $clearance}] [expr {$top + $clearance}]]
      set blocked [odb::subtractSet $blocked $hole]
      incr count
    }
  }
  dict set obstructions $name [odb::getRectangles $blocked]
  if {$count} {
    dict set openings $name $count
    puts "views: $name opens around $count pin shapes by [format %.3f [expr {[dict get $clearances $name] / double($dbu)}]] um"
  }
}

# Write the LEF abstract
# The macro's size is the bounding box of the L. Every layer up to the top routing layer is
# blocked over the L, so the notch stays free on every layer for the reference cache.
set lef [open $views/ime.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO ime"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN ime 0 0 ;"
puts $lef "  SIZE [microns [$die xMax] $x0] BY [microns [$die yMax] $y0] ;"
dict for {name entry} $pins {
  lassign $entry bterm shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  dict for {layer rects} $shapes {
    puts $lef "      LAYER $layer ;"
    foreach rect $rects {
      lassign $rect left bottom right top
      puts $lef "        RECT [microns $left $x0] [microns $bottom $y0] [microns $right $x0] [microns $top $y0] ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
dict for {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      RECT [microns [$rect xMin] $x0] [microns [$rect yMin] $y0] [microns [$rect xMax] $x0] [microns [$rect yMax] $y0] ;"
  }
}
puts $lef "  END"
puts $lef "END ime\n\nEND LIBRARY"
close $lef
puts "views: wrote $views/ime.lef with [dict size $pins] pins, obstructions on [dict size $obstructions] layers"

# Write the outline as DEF
# A chip tool that reads a macro by its rectangle sees the notch as part of the block. The DEF
# gives the L as a polygonal die area, with the same pins, for tools that read a partition's outline.
set def [open $views/ime_outline.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN ime ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA [join [lmap point $corners { format "( %d %d )" [expr {[lindex $point 0] - $x0}] [expr {[lindex $point 1] - $y0}] }]] ;"
set count 0
dict for {name entry} $pins {
  incr count [llength [concat {*}[dict values [lindex $entry 1]]]]
}
puts $def "PINS $count ;"
dict for {name entry} $pins {
  lassign $entry bterm shapes
  set index 0
  dict for {layer rects} $shapes {
    foreach rect $rects {
      lassign $rect left bottom right top
      set pin [expr {$index ? "$name.extra$index" : $name}]
      set special [expr {[$bterm getSigType] in {POWER GROUND} ? " + SPECIAL" : ""}]
      puts $def "    - $pin + NET $name$special + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
      puts $def "      + PORT + LAYER $layer ( 0 0 ) ( [expr {$right - $left}] [expr {$top - $bottom}] )\
        + FIXED ( [expr {$left - $x0}] [expr {$bottom - $y0}] ) N ;"
      incr index
    }
  }
}
puts $def "END PINS"
puts $def "END DESIGN"
close $def
puts "views: wrote $views/ime_outline.def with the L and $count pin shapes"
