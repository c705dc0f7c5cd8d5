# ECO on the routed database: slew, setup and hold repair on extracted parasitics, then incremental routing
# Run: MINYAR_DB=5_route.odb MINYAR_SDC=constraints/minyar_ce_func.sdc MINYAR_SPEF=6_final.spef MINYAR_OUTPUT=eco.odb
#      MINYAR_ECO_CLOCK=1
#      openroad -threads 8 -no_init -exit flow/eco.tcl

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. scripts check_procs.tcl]
source [file join $flow_dir eco_clock.tcl]

# both repair corners, with the routed parasitics of each
suppress_msg 1212
define_corners slow fast
foreach file [corner_libraries SS] {
  read_liberty -corner slow $file
}
foreach file [corner_libraries FF] {
  read_liberty -corner fast $file
}
read_db $::env(MINYAR_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A net that shares an instance's name can't stand in the Verilog netlist.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Fillers go before the parasitics are estimated: removed after, they left the estimator in a state
# that repair_design refused (EST-0104) in the second ECO round of run 008.
remove_fillers

set ::clock_tree_built 1
read_sdc $::env(MINYAR_SDC)
set_propagated_clock [all_clocks]

# Every net first gets a placement estimate, and the routed nets then their extracted parasitics. The
# resizer estimates each net that it adds or changes, so new nets are never timed without wire: in run
# 007 they were, and a hold buffer on a 20 fF wire reached 386 ps of slew.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $::env(MINYAR_SPEF)
read_spef -corner fast $::env(MINYAR_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed, with their masters
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# first round only
if {$::env(MINYAR_ECO_CLOCK)} {
  eco_clock::run
}

# Margins from run 006: sign-off read setup 3.5 ps and hold 9.5 ps worse than this repair did, and
# three scan-enable pins 0.4 ps over the slew limit; the second slew pass takes the hold buffers' load.
# A hold margin of 15 ps gave 3,983 hold buffers in run 007, and the route stopped on a pin beside them.
# The second slew pass can split a net behind a hold fix: in run 007 it left a scan input on the fast
# half of divider_handoff's net, 14 ps short of hold at FF. Hold repair therefore runs once more.
# repair_design skips nets under case analysis, which left the scan-enable net of u_cordic at 320.4 ps
# of slew at FF in run 007, so it runs with the enable free. Timing repair keeps it held: free, the
# enable's paths at the functional clock miss setup by 100 ps, and sign-off times them only in shift.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin 20 -verbose
  set_case_analysis 0 [get_ports scan_enable]
}

repair_slew
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
repair_slew
repair_timing -hold -hold_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators

# Only new and resized cells move: an untouched cell moved under its routed wires left a pin with no
# access point in run 007 (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO placement: [llength $locked] untouched cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# An ECO that changes more than 200 cells (run 014's first round: 1,371) destroys every data wire and
# routes the data nets from their guides, as the main route does; a smaller one routes incrementally.
# Clock nets keep their wires in both, so the tree's timing stays as the clock step left it.
set full_route_cells 200

proc signal_nets_of {insts {skip {POWER GROUND}}} {
  set nets [dict create]
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni $skip} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# every net but supplies and clocks
proc data_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# A net whose wire ends on one of its own pin shapes exactly on a gcell grid line, short of the pin's
# access point, stops the router (DRT-1231 "does not have access point") when it rips the net up in a
# worker whose edge is that line: the end of the wire puts the pin in the worker, the access point
# lies outside. All four pins that stopped run 014's ECO routes were of this kind, among 58 such nets
# on its routed database, none of them a clock net. Their wires are destroyed before every ECO route,
# and the router routes them from their guides.
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
      lappend points $layer $last
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set last [lrange [$decoder getPoint] 0 1]
      lappend points $layer $last
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend points $bottom $last $top $last
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $points
}

# pin shapes of a cell pin in design coordinates, as layer and rectangle pairs
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 977 "[$inst getName] has orientation $orient, which the boundary search does not handle."
  }
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {-$x1}] [expr {-$x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1
      }
      lappend rects [$layer getName] [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $rects
}

proc boundary_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 978 "The database has no gcell grid."
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set points [wire_points $wire]
    set hit 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend access [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
      }
      foreach {layer rect} [pin_rects $iterm] {
        lassign $rect x0 y0 x1 y1
        foreach {point_layer point} $points {
          lassign $point x y
          if {$point_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
              && $point ni $access && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Neighbours: cells in the same row whose outline comes within 0.2 um of a given cell, binned by 2 um
# columns
set bin_width [expr {2 * [$block getDbUnitsPerMicron]}]
set halo [expr {[$block getDbUnitsPerMicron] / 5}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set column [expr {([$box xMin] - $halo) / $bin_width}]} \
      {$column <= ([$box xMax] + $halo) / $bin_width} {incr column} {
    dict lappend bins $column $inst
  }
}

proc neighbours_of {insts} {
  global bins bin_width halo
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $bin_width}]} {$column <= $x1 / $bin_width} {incr column} {
      if {![dict exists $bins $column]} {
        continue
      }
      foreach other [dict get $bins $column] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] > $y0
            && [$other_box yMin] < $y1} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set boundary [boundary_nets]
utl::report "ECO route: [llength $boundary] nets end on their own pin at a gcell line:\
  [join [lmap net [lrange $boundary 0 9] {$net getName}] {, }]"
destroy_wires $boundary
set full_route [expr {[llength $changed] > $full_route_cells}]
if {$full_route} {
  set cleared [destroy_wires [data_nets]]
  utl::report "ECO route: [llength $changed] new or resized cells, wires of every data net ($cleared) destroyed"
} else {
  utl::report "ECO route: [llength $changed] new or resized cells, incremental"
}

# the placed database, from which the route can be tried again
write_db [file rootname $::env(MINYAR_OUTPUT)]_placed.odb

# Should an incremental route stop on a pin without an access point, every data wire is destroyed and
# the route runs again from the guides. Should a route from the guides stop, the wires of every net on
# that pin's cell and its neighbours, clock nets included, are destroyed and it runs once more. The
# log file lags, so the messages are read from a copy.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(MINYAR_OUTPUT).drc.rpt} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set matches [regexp -all -inline {Pin (\S+) does not have access point} "$output\n$message"]
  set pins [lsort -unique [lmap {match pin} $matches {set pin}]]
  if {[llength $pins] == 0 || $attempt >= 3 || ($full_route && [info exists full_stop])} {
    utl::error FLW 975 "Detailed route failed after $attempt attempts: $message"
  }
  if {!$full_route} {
    set full_route 1
    utl::report "Route attempt $attempt stopped at [join $pins {, }]: wires of [destroy_wires [data_nets]]\
      data nets destroyed"
    continue
  }
  set full_stop $attempt
  set insts {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 976 "No net at $pin, reported without an access point."
    }
    lappend insts [$iterm getInst]
  }
  set count [destroy_wires [signal_nets_of [neighbours_of $insts]]]
  utl::report "Route attempt $attempt stopped at [join $pins {, }]: wires of $count nets destroyed"
}

# Rows of each threshold voltage need fillers of their own (DPL-0050).
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(MINYAR_OUTPUT)
