# Hand-off test top: floorplan, placement and route of the block's LEF under a small top of our own
# Run: HANDOFF_LEF=minyar_ce.lef HANDOFF_WORK=folder openroad -threads 4 -no_init -exit scripts/handoff_layout.tcl

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set work $::env(HANDOFF_WORK)
set top_verilog [file join [file dirname [file normalize [info script]]] .. tests cases handoff_top handoff_top.v]
foreach file [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $::env(HANDOFF_LEF) $top_verilog] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
read_verilog $top_verilog
link_design handoff_top

set db [ord::get_db]
set block [ord::get_db_block]
set macro [$db findMaster minyar_ce]
if {$macro eq "NULL" || ![$macro isBlock]} {
  error "the LEF has no block macro minyar_ce"
}

# floorplan
# The block origin sits on a multiple of 1.728 um in x and 8.64 um in y, where the placement site,
# the row pattern and every routing track of the kit (M7 at 0.064 um included) repeat, so the
# block's own tracks and its reserved M7 tracks fall on the top's.
set grid_x 1.728
set grid_y 8.64
set margin 30.0
set width [ord::dbu_to_microns [$macro getWidth]]
set height [ord::dbu_to_microns [$macro getHeight]]
set origin_x [expr {ceil($margin / $grid_x) * $grid_x}]
set origin_y [expr {ceil($margin / $grid_y) * $grid_y}]
set die_x [expr {ceil(($origin_x + $width + $margin) / $grid_x) * $grid_x}]
set die_y [expr {ceil(($origin_y + $height + $margin) / $grid_y) * $grid_y}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $grid_x 1.08 [expr {$die_x - $grid_x}] [expr {$die_y - 1.08}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
utl::report [format "die %.3f x %.3f um, block at %.3f %.3f" $die_x $die_y $origin_x $origin_y]

# block
set block_inst [$block findInst u_block]
place_inst -name u_block -origin [list $origin_x $origin_y] -orientation R0 -status FIRM
set outline [$block_inst getBBox]

# chip buses on the reserved M7 tracks, one in three from the first M7 track of the block
set m7 [[$db getTech] findLayer M7]
set first_track [lsearch -inline -integer -sorted -bisect [[$block findTrackGrid $m7] getGridX] [$outline xMin]]
if {$first_track < [$outline xMin]} {
  set first_track [expr {$first_track + [ord::microns_to_dbu 0.064]}]
}
set first_track [ord::dbu_to_microns $first_track]
set bus_nets {}
for {set index 0} {$index < 4} {incr index} {
  set step [expr {round(($origin_x + $width * ($index + 1) / 5.0 - $first_track) / 0.192)}]
  set x [expr {$first_track + 0.192 * $step}]
  place_pin -pin_name "bus_south\[$index\]" -layer M7 -location [list $x 0.2] -pin_size {0.032 0.4}
  place_pin -pin_name "bus_north\[$index\]" -layer M7 -location [list $x [expr {$die_y - 0.2}]] \
    -pin_size {0.032 0.4}
  lappend bus_nets [list [[[$block findBTerm "bus_south\[$index\]"] getNet] getName] [ord::microns_to_dbu $x]]
}

# clock and test ports above the block's clock pins
foreach {port pin} {clk_core clk_core clk_half clk_half scan_enable scan_enable} {
  set box [[$block_inst findITerm $pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_y - 0.12}]] -pin_size {0.024 0.24}
}

# cells
# A cell on a block pin's net goes just outside that pin, and any other cell amid the cells it drives.
proc block_pin_targets {inst} {
  global block_inst outline
  set targets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $block_inst} {
        continue
      }
      set box [$other getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gap [ord::microns_to_dbu 4]
      if {[$box xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - 2 * $gap}]
      } elseif {[$box xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $gap}]
      } elseif {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + $gap}]
      } else {
        set y [expr {[$outline yMin] - 2 * $gap}]
      }
      lappend targets [list $x $y]
    }
  }
  return $targets
}

set placed [dict create]
set waiting {}
foreach inst [$block getInsts] {
  if {$inst eq $block_inst} {
    continue
  }
  set targets [block_pin_targets $inst]
  if {[llength $targets] == 0} {
    lappend waiting $inst
    continue
  }
  dict set placed [$inst getName] [lindex $targets 0]
}
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {![dict exists $placed $name]} {
          continue
        }
        lassign [dict get $placed $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      lappend left $inst
    } else {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "no placed load for [lmap inst $left {$inst getName}]"
  }
  set waiting $left
}
dict for {name location} $placed {
  lassign $location x y
  place_inst -name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -status PLACED
}

# legal placement
detailed_placement
set placement_report [file join $work check_placement.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts "figure placement fail $message"
} else {
  puts "figure placement pass [llength [dict keys $placed]]"
}
if {[$block_inst getPlacementStatus] ne "FIRM" || [$block_inst getOrient] ne "R0"} {
  puts "figure placement fail block moved to [$block_inst getOrient] [$block_inst getPlacementStatus]"
}
set moved [$block_inst getLocation]
if {[lindex $moved 0] != [ord::microns_to_dbu $origin_x] || [lindex $moved 1] != [ord::microns_to_dbu $origin_y]} {
  puts "figure placement fail block moved to $moved"
}

# block pins wired to the top's cells, for the timing sessions
set handle [open [file join $work handoff_top_pins.txt] w]
foreach iterm [$block_inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    puts $handle "[[$iterm getMTerm] getName] [string tolower [$iterm getIoType]]"
  }
}
close $handle

# route
set_routing_layers -signal M2-M7
global_route -verbose

# The global router fills every GCell over the block with the M7 blockage bands and leaves no
# capacity on the reserved tracks, so each bus is drawn as one straight M7 wire from pin to pin, with
# a guide around it, and the detailed router judges it against the abstract like any other wire.
foreach entry $bus_nets {
  lassign $entry net_name track
  set net [$block findNet $net_name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set half [ord::microns_to_dbu 0.27]
  set box [odb::new_Rect [expr {$track - $half}] 0 [expr {$track + $half}] [ord::microns_to_dbu $die_y]]
  set guide [odb::dbGuide_create $net $m7 $m7 $box 0]
  $guide setIsConnectedToTerm 1
  set pin_ends {}
  foreach term [$net getBTerms] {
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    lappend pin_ends [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $track [tcl::mathfunc::min {*}$pin_ends]
  $encoder addPoint $track [tcl::mathfunc::max {*}$pin_ends]
  $encoder end
}

# The top routes clean in the first pass. On an abstract that closes the bus tracks, the fourth pass
# takes over 7 GB and ends by removing the bus wires, so the router stops after the third.
set drc_report [file join $work route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1
if {![file exists $drc_report]} {
  error "the detailed router wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "figure route violations $violations unrouted [llength $unrouted] [lrange $unrouted 0 4]"

write_def [file join $work handoff_top.def]
write_verilog [file join $work handoff_top.v]

# Bus wires over the block: every wire, via or patch of a bus net that reaches into the outline must be
# on M7 and on its reserved track, and one M7 wire must cross the outline from edge to edge.
set def_file [file join $work handoff_top.def]
set handle [open $def_file]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
  error "no UNITS line in $def_file"
}
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  error "no NETS section in $def_file"
}
set nets_text [string range $text $nets_start $nets_end]

proc inside_outline {x0 y0 x1 y1} {
  global outline
  return [expr {max($x0, $x1) > [$outline xMin] && min($x0, $x1) < [$outline xMax] &&
    max($y0, $y1) > [$outline yMin] && min($y0, $y1) < [$outline yMax]}]
}

proc via_layers {name} {
  global block
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach entry $bus_nets {
  lassign $entry net_name track
  set start [string first "\n    - $net_name " $nets_text]
  set routed [string first "+ ROUTED " $nets_text $start]
  set end [string first ";" $nets_text $start]
  if {$start < 0 || $routed < 0 || $routed > $end} {
    puts "figure bus $net_name fail no routing in the DEF"
    continue
  }
  set crossing 0
  set stray {}
  set layer ""
  set previous {}
  set skip ""
  set unparsed {}
  foreach token [regexp -all -inline {\([^)]*\)|[^\s()]+} [string range $nets_text [expr {$routed + 9}] [expr {$end - 1}]]] {
    if {$skip eq "layer"} {
      set layer $token
      set previous {}
      set skip ""
    } elseif {$skip eq "rect"} {
      lassign $previous x y
      if {[inside_outline $x $y $x $y] && ($layer ne "M7" || $x != $track)} {
        lappend stray "$layer patch ($x $y)"
      }
      set skip ""
    } elseif {$skip eq "value"} {
      set skip ""
    } elseif {$token eq "NEW"} {
      set skip layer
    } elseif {$token eq "RECT"} {
      set skip rect
    } elseif {$token in {MASK STYLE TAPERRULE}} {
      set skip value
    } elseif {$token eq "VIRTUAL"} {
      set previous {}
    } elseif {$token eq "TAPER"} {
    } elseif {[regexp {^\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)$} $token -> x y]} {
      if {$x eq "*"} {
        set x [lindex $previous 0]
      } else {
        set x [expr {$x * 1000 / $def_units}]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      } else {
        set y [expr {$y * 1000 / $def_units}]
      }
      if {[llength $previous] == 2} {
        lassign $previous x0 y0
        if {$layer eq "M7" && $x0 == $track && $x == $track} {
          if {min($y0, $y) <= [$outline yMin] && max($y0, $y) >= [$outline yMax]} {
            set crossing 1
          }
        } elseif {[inside_outline $x0 $y0 $x $y]} {
          lappend stray "$layer ($x0 $y0)-($x $y)"
        }
      } elseif {[inside_outline $x $y $x $y] && ($layer ne "M7" || $x != $track)} {
        lappend stray "$layer ($x $y)"
      }
      set previous [list $x $y]
    } elseif {$layer eq ""} {
      set layer $token
    } elseif {[llength $previous] == 2 && [set via [via_layers $token]] ne ""} {
      lassign $previous x y
      if {[inside_outline $x $y $x $y]} {
        lappend stray "via $token ($x $y)"
      }
      set layer [lindex [lsearch -all -inline -not -exact $via $layer] 0]
    } else {
      lappend unparsed $token
    }
  }
  if {[llength $unparsed] > 0} {
    puts "figure bus $net_name fail unparsed routing [lrange $unparsed 0 4]"
  } elseif {$crossing && [llength $stray] == 0} {
    puts "figure bus $net_name pass M7 at [ord::dbu_to_microns $track]"
  } else {
    set faults {}
    if {!$crossing} {
      lappend faults "no M7 wire across the block on its track"
    }
    if {[llength $stray] > 0} {
      lappend faults "[llength $stray] shapes over the block off its track: [join [lrange $stray 0 2] {, }]"
    }
    puts "figure bus $net_name fail [join $faults {; }]"
  }
}

# parasitics of the top's own nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file join $work handoff_top.spef]
puts "figure done"
