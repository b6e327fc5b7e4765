source $::env(RAKE_ROOT)/flow/common/load.tcl
source flow/rake_top/settings.tcl

# The partition's strips for the top, read in an interpreter of their own so that no setting of the
# top is overwritten.
set settings [interp create]
$settings eval [list source flow/rake_part/settings.tcl]
set strip_layer [$settings eval {set top_strip_layer}]
set strips [$settings eval {set top_strips}]
interp delete $settings

read_db $part_database
set block [ord::get_db_block]

# The strips' routing obstructions bar the partition's own signals. They are taken out of this
# session's copy before the abstract is written, so that only real shapes are left in the strips.
# A placed partition has no signal wire and no obstruction yet.
set kept 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $strip_layer} {
    odb::dbObstruction_destroy $obstruction
    incr kept
  }
}
if {$kept != [llength $strips] && !($kept == 0 && ![design_is_routed])} {
  error "part_abstract: $part_database has $kept obstructions on $strip_layer, expected [llength $strips]"
}

set lef $part_views/rake_part.lef
write_abstract_lef $lef

set channel [open $lef]
set text [read $channel]
close $channel
if {![regexp {  OBS\n(.*?)  END\n} $text -> written]} {
  error "part_abstract: $lef has no OBS section"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set outline [format "%g %g %g %g" $x0 $y0 $x1 $y1]

# SHAPES IN THE STRIPS
# The writer merges the grid's via pads into bars across each strip, so the shapes in the strips are
# taken from the database: every supply wire and every via layer on the strip layer, clipped to each
# strip that it touches. The strips bar the partition's signals, so only the grid stands there.
proc strip_clip {x0 y0 x1 y1} {
  upvar strips strips strip_shapes strip_shapes
  foreach strip $strips {
    lassign $strip bottom top
    if {$y1 > $bottom && $y0 < $top} {
      lappend strip_shapes [format "%g %g %g %g" $x0 [expr {max($y0, $bottom)}] $x1 [expr {min($y1, $top)}]]
    }
  }
}
set strip_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq $strip_layer} {
          strip_clip [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
            [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $strip_layer} {
          strip_clip [expr {($vx + [$box xMin]) / double($dbu)}] [expr {($vy + [$box yMin]) / double($dbu)}] \
            [expr {($vx + [$box xMax]) / double($dbu)}] [expr {($vy + [$box yMax]) / double($dbu)}]
        }
      }
    }
  }
}

# OBSTRUCTIONS
# Metal1 to Metal4 are closed over the whole outline. The strip layer is closed outside the strips,
# and inside them over the shapes found above. TopMetal1 keeps only the supply pins.
set obstructions "  OBS\n"
foreach obstructed $part_obstructed_layers {
  if {$obstructed ne $strip_layer} {
    append obstructions "    LAYER $obstructed ;\n      RECT $outline ;\n"
    continue
  }
  append obstructions "    LAYER $obstructed ;\n"
  set last $y0
  foreach strip [lsort -real -index 0 $strips] {
    lassign $strip bottom top
    append obstructions [format "      RECT %g %g %g %g ;\n" $x0 $last $x1 $bottom]
    set last $top
  }
  append obstructions [format "      RECT %g %g %g %g ;\n" $x0 $last $x1 $y1]
  foreach shape $strip_shapes {
    append obstructions "      RECT $shape ;\n"
  }
}
append obstructions "  END\n"

regsub {  OBS\n.*?  END\n} $text $obstructions text

# ANTENNA VALUES
# The writer gives the pins no antenna values, so check_antennas at the top would count no gate
# behind them. Each input gets a gate area of 0.06 um2, below the smallest input gate of the cell
# library (0.0975 um2), and no diffusion: the top protects its own wires to the pin.
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] in {SIGNAL CLOCK}} {
    incr inputs
  }
}
set marked [regsub -all {(\n  PIN \S+\n    DIRECTION INPUT ;\n    USE (SIGNAL|CLOCK) ;\n)} $text "\\1    ANTENNAGATEAREA 0.06 ;\n" text]
if {$marked != $inputs} {
  error "part_abstract: antenna values on $marked input pins, the partition has $inputs"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "part_abstract: $lef, obstructions on [join $part_obstructed_layers {, }] over $outline,"
puts "part_abstract: [llength $strips] strips open on $strip_layer with [llength $strip_shapes] shapes of the partition in them"
puts "part_abstract: $marked input pins with a gate area"
