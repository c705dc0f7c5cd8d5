# Hand-off LEF abstract against the final database: pins, blocked layers and the open M7 tracks
# Run: CHECK_DB=6_final.odb CHECK_LEF=minyar_ce.lef openroad -threads 4 -no_init -exit scripts/check_abstract.tcl

source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set reserved_pitch_um 0.192
set blocked_layers {M1 M2 M3 M4 M5 M6}
set listed_failures 20

# The abstract as {size {x y} pins {name {direction use shapes {layer rects}}} obs {layer rects}
# rule_widths {layer {DESIGNRULEWIDTH or none, a LAYER statement each}}}, coordinates in database units.
# Any line outside this form stops the check.
proc read_abstract {path dbu} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set name ""
  set size {}
  set pins {}
  set shapes {}
  set obs {}
  set rule_widths {}
  set section ""
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|ORIGIN|FOREIGN|SYMMETRY)\M} $line]
        || [regexp {^(UNITS|END UNITS|END LIBRARY|DATABASE MICRONS [0-9]+ ;)$} $line]} {
      continue
    }
    if {$section eq "" && $name eq "" && [regexp {^MACRO (\S+)$} $line -> name]} {
    } elseif {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> x y]} {
      set size [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } elseif {$section eq "" && [regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set pins $pin [dict create direction "" use "" shapes {}]
    } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
      dict set pins $pin direction $value
    } elseif {$section eq "pin" && [regexp {^USE (\S+) ;$} $line -> value]} {
      dict set pins $pin use $value
    } elseif {$section eq "pin" && $line eq "PORT"} {
      set section port
    } elseif {$section eq "port" && $line eq "END"} {
      set section pin
      set layer ""
    } elseif {$section eq "pin" && $line eq "END $pin"} {
      set section ""
    } elseif {$section eq "" && $line eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $line eq "END"} {
      set section ""
      set layer ""
    } elseif {$section in {port obs} && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
      if {$section eq "obs"} {
        dict lappend rule_widths $layer none
      }
    } elseif {$section eq "obs" && [regexp {^LAYER (\S+) DESIGNRULEWIDTH ([0-9.]+) ;$} $line -> layer width]} {
      dict lappend rule_widths $layer [expr {round($width * $dbu)}]
    } elseif {$section in {port obs} && $layer ne ""
        && [regexp {^RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;$} $line -> x1 y1 x2 y2]} {
      set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      if {$section eq "port"} {
        dict lappend shapes $pin [list $layer {*}$rect]
      } else {
        dict lappend obs $layer $rect
      }
    } elseif {$section eq "" && $name ne "" && $line eq "END $name"} {
      set section done
    } else {
      error "[file tail $path] line $number not understood: $line"
    }
  }
  if {$section ne "done"} {
    error "[file tail $path] ends inside a section"
  }
  dict for {pin list} $shapes {
    dict set pins $pin shapes $list
  }
  return [dict create name $name size $size pins $pins obs $obs rule_widths $rule_widths]
}

# Boxes of a via on one layer, placed at the via's origin
proc via_layer_boxes {via layer x y} {
  global via_cache
  set key "$via $layer"
  if {![info exists via_cache($key)]} {
    set via_cache($key) {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend via_cache($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lmap box $via_cache($key) {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }]
}

# Every shape of the block on the given layers, from signal wires, special wires, vias and ports,
# as {kind layer net x1 y1 x2 y2}
proc block_shapes {layers} {
  set block [ord::get_db_block]
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach layer $layers {
              foreach box [via_layer_boxes $via $layer $x $y] {
                lappend shapes [list "signal via" $layer $name {*}$box]
              }
            }
          } elseif {[[$shape getTechLayer] getName] in $layers} {
            lappend shapes [list "signal wire" [[$shape getTechLayer] getName] $name \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach layer $layers {
            foreach via_box [via_layer_boxes $via $layer $x $y] {
              lappend shapes [list "special via" $layer $name {*}$via_box]
            }
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          lappend shapes [list "special wire" [[$box getTechLayer] getName] $name \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          lappend shapes [list port [[$box getTechLayer] getName] [$term getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc inside {rect rects} {
  lassign $rect x1 y1 x2 y2
  foreach other $rects {
    lassign $other left bottom right top
    if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
      return 1
    }
  }
  return 0
}

proc run_check {} {
  global reserved_pitch_um blocked_layers listed_failures
  foreach name {CHECK_DB CHECK_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name is not set or not readable"
    }
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set abstract [read_abstract $::env(CHECK_LEF) $dbu]
  set failures {}

  # the abstract as OpenROAD reads it
  read_lef -library $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster [dict get $abstract name]]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "OpenROAD finds no block [dict get $abstract name] in the abstract"
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend failures "OpenROAD reads [llength [$master getMTerms]] pins from the abstract, the block has\
      [llength [$block getBTerms]]"
  }

  # outline
  if {[dict get $abstract size] ne [list [$die dx] [$die dy]]} {
    lappend failures "abstract size [dict get $abstract size] differs from the die [$die dx] [$die dy]"
  }

  # pins: signal pins as placed and on the die edge, supply pins on their M9 straps
  set layer_shapes {}
  foreach shape [block_shapes {M7 M8 M9}] {
    dict lappend layer_shapes [lindex $shape 1] $shape
  }
  set supply_shapes {}
  foreach shape [expr {[dict exists $layer_shapes M9] ? [dict get $layer_shapes M9] : {}}] {
    lassign $shape kind layer net x1 y1 x2 y2
    dict lappend supply_shapes $net [list $x1 $y1 $x2 $y2]
  }
  set signal_pins 0
  set supply_pins 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![dict exists $abstract pins $name]} {
      lappend failures "port $name has no pin in the abstract"
      continue
    }
    set pin [dict get $abstract pins $name]
    if {[dict get $pin direction] ne [$term getIoType] || [dict get $pin use] ne [$term getSigType]} {
      lappend failures "pin $name is [dict get $pin direction] [dict get $pin use] in the abstract,\
        [$term getIoType] [$term getSigType] in the block"
    }
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    set placed {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {!$supply || $layer eq "M9"} {
          lappend placed [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set shapes [dict get $pin shapes]
    if {[lsort -unique $shapes] ne [lsort -unique $placed]} {
      lappend failures "pin $name: the abstract's shapes [lrange [lsort $shapes] 0 3] differ from the\
        block's [lrange [lsort $placed] 0 3]"
    }
    if {$supply} {
      incr supply_pins
      set rects [lmap shape $shapes {lrange $shape 1 end}]
      if {[lsort -unique [lmap shape $shapes {lindex $shape 0}]] ne "M9"} {
        lappend failures "supply pin $name has shapes off M9"
      }
      foreach rect [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : {}}] {
        if {![inside $rect $rects]} {
          lappend failures "M9 shape $rect of $name lies outside its pins"
        }
      }
    } else {
      incr signal_pins
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 != [$die xMin] && $y1 != [$die yMin] && $x2 != [$die xMax] && $y2 != [$die yMax]} {
          lappend failures "pin $name: $layer shape $x1 $y1 $x2 $y2 is off the die edge"
        }
      }
    }
  }
  foreach name [dict keys [dict get $abstract pins]] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend failures "the abstract has a pin $name that the block lacks"
    }
  }
  if {[dict exists $abstract obs M9]} {
    lappend failures "the abstract blocks M9, which carries only the supply pins"
  }

  # M1 to M6 blocked over the die
  foreach layer $blocked_layers {
    if {![dict exists $abstract obs $layer] || ![inside $die_rect [dict get $abstract obs $layer]]} {
      lappend failures "$layer is not blocked over the whole block"
    }
  }

  # Open M7 tracks
  # The abstract must leave open exactly the reserved tracks, one in three from the first M7 track at
  # 0.192 um, each over its width and one spacing on either side.
  set m7 [$tech findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set reserved_pitch [expr {round($reserved_pitch_um * $dbu)}]
  set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set expected {}
  set reserved {}
  for {set x [lindex $tracks 0]} {$x <= [lindex $tracks end]} {incr x $reserved_pitch} {
    lappend reserved $x
    lappend expected [list [expr {max($x - $keep, [$die xMin])}] [expr {min($x + $keep, [$die xMax])}]]
  }
  set bands {}
  foreach rect [expr {[dict exists $abstract obs M7] ? [dict get $abstract obs M7] : {}}] {
    lassign $rect x1 y1 x2 y2
    if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
      lappend failures "M7 obstruction $rect does not span the block's height"
    }
    lappend bands [list $x1 $x2]
  }
  set open {}
  set low [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band x1 x2
    if {$x1 > $low} {
      lappend open [list $low $x1]
    }
    set low [expr {max($low, $x2)}]
  }
  if {$low < [$die xMax]} {
    lappend open [list $low [$die xMax]]
  }
  set mismatched 0
  foreach interval $open {
    if {[lsearch -exact $expected $interval] < 0} {
      incr mismatched
      if {$mismatched <= $listed_failures} {
        lappend failures "M7 is open from [ord::dbu_to_microns [lindex $interval 0]] to\
          [ord::dbu_to_microns [lindex $interval 1]] um, which is no reserved track"
      }
    }
  }
  foreach interval $expected {
    if {[lsearch -exact $open $interval] < 0} {
      incr mismatched
      if {$mismatched <= $listed_failures} {
        lappend failures "reserved M7 track at [ord::dbu_to_microns [expr {([lindex $interval 0] +\
          [lindex $interval 1]) / 2}]] um is not open over [ord::dbu_to_microns [expr {2 * $keep}]] um"
      }
    }
  }
  if {$mismatched > $listed_failures} {
    lappend failures "[expr {$mismatched - $listed_failures}] more M7 openings differ from the reserved tracks"
  }

  # block M7 shapes against the open tracks
  set lows [lmap interval $open {lindex $interval 0}]
  set counts {}
  set overlaps 0
  foreach shape [dict get $layer_shapes M7] {
    lassign $shape kind layer net x1 y1 x2 y2
    dict incr counts $kind
    set index [lsearch -bisect -integer $lows [expr {$x2 - 1}]]
    if {$index >= 0 && [lindex $open $index 1] > $x1} {
      incr overlaps
      if {$overlaps <= $listed_failures} {
        lappend failures [format "%s of %s on M7 at %.3f %.3f %.3f %.3f um overlaps the open track at %.3f um" \
          $kind $net {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] \
          [ord::dbu_to_microns [expr {([lindex $open $index 0] + [lindex $open $index 1]) / 2}]]]
      }
    }
  }
  if {$overlaps > $listed_failures} {
    lappend failures "[expr {$overlaps - $listed_failures}] more M7 shapes overlap an open track, $overlaps in all"
  }
  set compared [tcl::mathop::+ {*}[dict values $counts]]

  # Design rule width of the M7 obstruction
  # A top router spaces its wires from the obstruction as from metal of the DESIGNRULEWIDTH given, so
  # that must be the minimum width. A block shape wider than that must then keep, by itself, the
  # spacing that its width asks from a top wire on the nearest reserved tracks.
  set min_width [$m7 getWidth]
  set declared [expr {[dict exists $abstract rule_widths M7] ? [dict get $abstract rule_widths M7] : {}}]
  set declared_um [lmap width [lsort -unique $declared] {
    expr {$width eq "none" ? "none" : [ord::dbu_to_microns $width]}
  }]
  if {[llength $declared] == 0 || [lsort -unique $declared] ne $min_width} {
    lappend failures "the M7 obstruction has DESIGNRULEWIDTH [join $declared_um /], expected\
      [ord::dbu_to_microns $min_width] um on each M7 statement, or a top router applies the wide-metal\
      spacing to the strips and closes the reserved tracks"
  }
  set half_width [expr {$min_width / 2}]
  set widest 0
  set crowded 0
  foreach shape [dict get $layer_shapes M7] {
    lassign $shape kind layer net x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set widest [expr {max($widest, $width)}]
    set needed [$m7 findV55Spacing $width [expr {$y2 - $y1}]]
    set index [lsearch -bisect -integer $reserved $x1]
    foreach track [lrange $reserved [expr {max($index, 0)}] [expr {$index + 1}]] {
      set gap [expr {max($track - $half_width - $x2, $x1 - $track - $half_width)}]
      if {$gap >= 0 && $gap < $needed} {
        incr crowded
        if {$crowded <= $listed_failures} {
          lappend failures [format "%s of %s on M7 at %.3f %.3f %.3f %.3f um is %.3f um wide and %.3f um from a\
            wire on the reserved track at %.3f um, which needs %.3f um" $kind $net \
            {*}[lmap value [list $x1 $y1 $x2 $y2 $width $gap $track $needed] {ord::dbu_to_microns $value}]]
        }
      }
    }
  }
  if {$crowded > $listed_failures} {
    lappend failures "[expr {$crowded - $listed_failures}] more wide M7 shapes stand too close to a reserved track,\
      $crowded in all"
  }

  # M8 shapes inside the blocked straps
  set m8_rects [expr {[dict exists $abstract obs M8] ? [dict get $abstract obs M8] : {}}]
  set m8_count 0
  set m8_outside 0
  foreach shape [dict get $layer_shapes M8] {
    lassign $shape kind layer net x1 y1 x2 y2
    incr m8_count
    if {![inside [list $x1 $y1 $x2 $y2] $m8_rects]} {
      incr m8_outside
      if {$m8_outside <= $listed_failures} {
        lappend failures "$kind of $net on M8 at $x1 $y1 $x2 $y2 is not blocked in the abstract"
      }
    }
  }

  puts "abstract: [dict get $abstract name], $signal_pins signal pins on the die edge, $supply_pins supply pins on M9"
  puts [format "M7: %d open tracks in the abstract, %d expected at %.3f um from the first M7 track (%.3f um),\
    each %.3f um wide" [llength $open] [llength $expected] $reserved_pitch_um \
    [ord::dbu_to_microns [lindex $tracks 0]] [ord::dbu_to_microns [expr {2 * $keep}]]]
  puts "M7: $compared block shapes compared ([join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]),\
    $overlaps overlap an open track"
  puts [format "M7: obstruction DESIGNRULEWIDTH %s um, widest block shape %.3f um, %d shapes closer to a\
    reserved track than their width allows" [join $declared_um /] [ord::dbu_to_microns $widest] $crowded]
  puts "M8: $m8_count block shapes, $m8_outside outside the [llength $m8_rects] blocked straps"
  return $failures
}

if {[catch {run_check} failures]} {
  puts "FAIL abstract check could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL abstract: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "abstract: pass"
