# Macro clock branch: one strong buffer for each macro group, tapped from the ungated tree ahead of the leaves

set block [ord::get_db_block]
set branch_cell BUFx16f_ASAP7_75t_L
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set group_span 30.0

# Each macro is clocked this far ahead of the mean of its neighbouring registers at the fast corner
# (early arrivals, so the window of 40 to 60 ps on midway arrivals holds with the derates).
set lead_target 50.0

if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0} {
  utl::error FLW 970 "No macro clock pins were taken off the tree before clock tree synthesis."
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc early_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 972 "No clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

# The group's pins on the tap itself (no stage), or on the branch buffer, whose input is on the tap
# directly (one stage) or through a small driver (two stages)
proc connect_branch {buffer branch pins tap stages index x y} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set driver [$block findInst macro_clock_driver_$index]
  if {$driver ne "NULL"} {
    set driver_net [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect [expr {$stages == 0 ? $tap : $branch}]
  }
  if {$stages == 2} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] macro_clock_driver_$index]
    set driver_net [odb::dbNet_create $block macro_clock_drive_$index]
    $driver_net setSigType CLOCK
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 0.405}]]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $tap
    [$driver findITerm Y] connect $driver_net
    $input connect $driver_net
  } elseif {$stages == 1} {
    $input connect $tap
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pins by macro pin edge, x within 1 um
set edges [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [iterm_center $iterm] x y
  dict lappend edges "$net_name [format %.0f $x]" [list $y $x $iterm]
}

# Along each edge the pins are cut into groups of at most two pins (50 fF) and no taller than
# $group_span, so that one buffer holds the clock slew at every pin of its group. A two-port bank is
# a group of its own, and single-port macros go in pairs.
set groups {}
dict for {key pins} $edges {
  set net_name [lindex $key 0]
  set group {}
  set first ""
  foreach pin [lsort -real -index 0 $pins] {
    set y [lindex $pin 0]
    if {$first ne "" && ($y - $first > $group_span || [llength $group] == 2)} {
      lappend groups [list $net_name $group]
      set group {}
      set first ""
    }
    if {$first eq ""} {
      set first $y
    }
    lappend group $pin
  }
  lappend groups [list $net_name $group]
}

set master [[ord::get_db] findMaster $branch_cell]
set ::macro_branch_delay [dict create 0 2.0 1 12.0 2 22.0]

# First pass: the neighbouring registers, the target arrival and the tap buffer of every group. All
# taps go in before any group's stages are chosen, because each tap loads its trunk stage and slows
# the taps already there: built one group at a time, run 011's running-average banks lost 20 to 37 ps
# of the lead that their own step had read.
set built {}
set index 0
foreach entry $groups {
  lassign $entry root group

  # buffer in the pin channel, beside the middle of the group
  set ys [lmap pin $group {lindex $pin 0}]
  set pin_x [lindex $group 0 1]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set first_inst [[lindex $group 0 2] getInst]
  set box [$first_inst getBBox]
  set macro_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x [expr {$pin_x > $macro_x ? $pin_x + 1.0 : $pin_x - 2.0}]

  # neighbouring registers: the flops that start a path into the group's macros or end one from them
  set macros [lsort -unique [lmap pin $group {[[lindex $pin 2] getInst] getName}]]
  set neighbours [dict create]
  foreach name $macros {
    set cell [get_cells $name]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach other [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
      if {[regexp {^(DFF|SDF)} [get_property $other ref_name]]} {
        dict set neighbours [get_full_name $other] [get_pins -of_objects $other -filter "lib_pin_name == CLK"]
      }
    }
  }
  if {[dict size $neighbours] == 0} {
    utl::error FLW 971 "No neighbouring registers found for [join $macros {, }]."
  }
  set neighbour_pins [dict values $neighbours]
  set target [expr {[mean [lmap pin $neighbour_pins {early_arrival $pin}]] - $lead_target}]

  # Each group's tap buffer sits beside its pins and is fed from the nearest macro stage of the trunk
  # on its side: the far stage of its half where that lies west of the group, else the stage beside
  # the trunk line. Taps on tree nets or at the branch points gave leads from 2 to 92 ps in the trial
  # trees of the trunk.
  set nearest ""
  foreach name {clk_core_trunk_north_macro_west clk_core_trunk_north_macro_east
      clk_core_trunk_north_macro_far clk_core_trunk_south_macro_west clk_core_trunk_south_macro_east
      clk_core_trunk_south_macro_far} {
    set stage [$block findInst $name]
    if {$stage eq "NULL"} {
      if {[string match *_far $name]} {
        continue
      }
      utl::error FLW 973 "Macro stage $name of the clock trunk not found."
    }
    lassign [iterm_center [$stage findITerm Y]] stage_x stage_y
    set side [expr {[string match *_west $name] ? -1 : 1}]
    set distance [expr {abs($stage_x - $x) + abs($stage_y - $y) + ($side * ($x - $stage_x) < 0 ? 1e6 : 0)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $stage $distance]
    }
  }
  set tap_buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  $tap_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 0.675}]]
  $tap_buffer setPlacementStatus PLACED
  [$tap_buffer findITerm A] connect [[[lindex $nearest 0] findITerm Y] getNet]
  set tap_net [odb::dbNet_create $block macro_clock_tap_${index}_net]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  lappend built [list $index $group $macros $neighbour_pins $target $x $y $tap_net]
  incr index
}
estimate_parasitics -placement

# Second pass: the stages after each tap whose delay meets the target, which are the tap buffer alone,
# the strong buffer beside the macros, or that behind a small one. Each branch delay is measured on the
# chosen tap and the choice made again with it until it settles. A group's choice loads only its own
# tap, so the groups don't move each other.
foreach entry $built {
  lassign $entry index group macros neighbour_pins target x y tap_net
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set branch [odb::dbNet_create $block macro_clock_$index]
  $branch setSigType CLOCK
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 0.135}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $branch
  foreach pin $group {
    [lindex $pin 2] connect $branch
  }
  set clock_pins [lmap pin $group {get_pins [[[lindex $pin 2] getInst] getName]/[[[lindex $pin 2] getMTerm] getName]}]
  set pin_iterms [lmap pin $group {lindex $pin 2}]
  set tap_arrival [early_arrival [get_pins macro_clock_tap_$index/Y]]

  set stages ""
  set settled ""
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    foreach count {0 1 2} {
      set error [expr {abs($tap_arrival + [dict get $::macro_branch_delay $count] - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $count $error]
      }
    }
    if {[lindex $best 0] eq $stages} {
      break
    }
    set stages [lindex $best 0]
    connect_branch $buffer $branch $pin_iterms $tap_net $stages $index $x $y
    estimate_parasitics -placement
    set macro_arrival [mean [lmap pin $clock_pins {early_arrival $pin}]]
    dict set ::macro_branch_delay $stages [expr {$macro_arrival - $tap_arrival}]
    set miss [expr {abs($macro_arrival - $target)}]
    if {$settled eq "" || $miss < [lindex $settled 1]} {
      set settled [list $stages $miss]
    }
  }

  # Where the choice did not settle, the nearest of the measured ones stays.
  if {[lindex $settled 0] != $stages} {
    set stages [lindex $settled 0]
    connect_branch $buffer $branch $pin_iterms $tap_net $stages $index $x $y
    estimate_parasitics -placement
  }
  if {$stages == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
}

# Every lead read again on the finished branch
foreach entry $built {
  lassign $entry index group macros neighbour_pins target x y tap_net
  set clock_pins [lmap pin $group {get_pins [[[lindex $pin 2] getInst] getName]/[[[lindex $pin 2] getMTerm] getName]}]
  set macro_arrival [mean [lmap pin $clock_pins {early_arrival $pin}]]
  set stages [expr {[$block findInst macro_clock_buffer_$index] eq "NULL" ? 0 :
    [$block findInst macro_clock_driver_$index] eq "NULL" ? 1 : 2}]
  set stage [[[$block findInst macro_clock_tap_$index] findITerm A] getNet]
  utl::report [format "Macro clock branch %d: %d stages after the tap on %s, lead %.1f ps at FF over %d registers, %s" \
    $index $stages [$stage getName] [expr {$target + $lead_target - $macro_arrival}] \
    [llength $neighbour_pins] [join $macros {, }]]
}

global_connect
