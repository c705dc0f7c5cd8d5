# Clock trunk and branch points ahead of the tree builder, with the clock gates split by region

# The flow sources hooks inside a procedure, so region_of reads these as globals.
global trunk_x core_bottom row_height row_count

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]

proc is_clock_sink {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc place_cell {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A net is never named like an instance: in a SPEF, the nodes of such a net read as pins of that
# instance, and the net loses its parasitics.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Trunk line: the middle of the butterfly channel, between the two columns of FFT banks.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend bank_boxes [$inst getBBox]
  }
}
if {[llength $bank_boxes] != 8} {
  utl::error FLW 980 "Expected eight FFT banks, found [llength $bank_boxes]."
}
set centers [lmap box $bank_boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
set middle [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2}]
set west_edge [tcl::mathfunc::max {*}[lmap box $bank_boxes {expr {[$box xMax] < $middle ? [$box xMax] : 0}}]]
set east_edge [tcl::mathfunc::min {*}[lmap box $bank_boxes {expr {[$box xMin] > $middle ? [$box xMin] : 1e12}}]]
set trunk_x [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]

# Regions: four rows from north to south, each split east and west of the trunk line. Four rows keep
# every flop within about 60 um of its branch point at a trunk of three stages.
set row_count 4
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height [expr {[ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]] / $row_count}]

proc region_of {x y} {
  set row [expr {int(($y - $::core_bottom) / $::row_height)}]
  set row [expr {min(max($row, 0), $::row_count - 1)}]
  return [list $row [expr {$x < $::trunk_x ? "west" : "east"}]]
}

# clock sinks of clk_core: the gates and the ungated flops
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set free_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[is_clock_sink $inst]} {
    dict lappend free_sinks [region_of {*}[iterm_location $iterm]] $iterm
  } else {
    utl::error FLW 981 "Unexpected clock sink [$inst getName] on clk_core."
  }
}

# Flops of one gate within one region, cut in halves across the longer side of their box until each
# part holds at most 300. A part that size needs one level less of tree below its gate.
proc split_large {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[iterm_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_large [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [split_large [lrange $sorted $middle end] $limit]]
}

# Each gate keeps its largest part, and a copy with the same enable takes each other part: the flops
# of another region, or another half of a large group. Every copy's flops hang on a tree of their own.
set gated_sinks [dict create]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_clock_sink [$iterm getInst]]} {
      utl::error FLW 982 "Unexpected sink [[$iterm getInst] getName] below [$gate getName]."
    }
    dict lappend groups [region_of {*}[iterm_location $iterm]] $iterm
  }
  set parts {}
  dict for {region sinks} $groups {
    set index 0
    foreach part [split_large $sinks 300] {
      lappend parts [list $region $part "[join $region _]_$index"]
      incr index
    }
  }
  set parts [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $parts]
  set first 1
  foreach entry $parts {
    lassign $entry region sinks suffix
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [new_net "[$gated_net getName]_$suffix"]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    dict set gated_sinks $copy [list $region $sinks]
  }
}
utl::report "Clock trunk: [llength $gates] clock gates, $copies copies for other regions and large groups"

# branch point of each region: the middle of its clock sinks
set branch_points [dict create]
for {set row 0} {$row < $row_count} {incr row} {
  foreach side {west east} {
    set xs {}
    set ys {}
    set region [list $row $side]
    set members {}
    if {[dict exists $free_sinks $region]} {
      set members [dict get $free_sinks $region]
    }
    dict for {gate entry} $gated_sinks {
      if {[lindex $entry 0] eq $region} {
        lappend members {*}[lindex $entry 1]
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    foreach iterm $members {
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    dict set branch_points $region [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# Gates sit around the branch point of their region, moved at most 15 um from it toward their flops.
# The branch point then reaches every gate over a short wire, and each gate's own tree starts there.
dict for {gate entry} $gated_sinks {
  lassign $entry region sinks
  lassign [dict get $branch_points $region] branch_x branch_y
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {min(max($branch_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($branch_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set distance [expr {hypot($x - $branch_x, $y - $branch_y)}]
  set step [expr {$distance > 15.0 ? 15.0 / $distance : 1.0}]
  place_cell $gate [expr {$branch_x + $step * ($x - $branch_x)}] [expr {$branch_y + $step * ($y - $branch_y)}]
}

# Trunk: a root buffer under each clock pin, one stage at the middle of the trunk line, and one stage for
# each half, between its two rows. Every branch point is then four cells and about the same length of
# trunk wire from its pin, so the regions need no padding to match each other.
set middle_y [expr {$core_bottom + $row_count / 2 * $row_height}]
set half_offset [expr {$row_count / 4.0 * $row_height}]

proc add_stage {name x y input_net} {
  set stage [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  place_cell $stage $x $y
  [$stage findITerm A] connect $input_net
  set output_net [new_net $name]
  [$stage findITerm Y] connect $output_net
  assign_ndr -ndr clock_trunk -net [$output_net getName]
  return $output_net
}

# Trunk nets keep twice the spacing from other wires. Twice the width as well left the detailed route
# of a trial with 27 rect-only violations on M4 and M5 after 23 iterations: every layer from M2 to M7
# is rect-only, and a wide wire meeting a via or a pin of normal width breaks the rule.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

proc pin_center {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMin]]]
}
set ::trunk_master $trunk_master

foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
lassign [pin_center clk_core] pin_x pin_y
set root_net [add_stage clk_core_root $pin_x [expr {$pin_y - 2.0}] $core_net]
set middle_net [add_stage clk_core_trunk_middle $trunk_x $middle_y $root_net]
set half_nets [list [add_stage clk_core_trunk_south $trunk_x [expr {$middle_y - $half_offset}] $middle_net] \
  [add_stage clk_core_trunk_north $trunk_x [expr {$middle_y + $half_offset}] $middle_net]]

# The macro stages hang on a mid-height stage of their own beside the trunk's, so that their long
# wires to the macro columns load neither the trunk nor a branch point. Two stages beside each half's
# stage feed the macro branches built after the tree, one for the macros west of the trunk line and one
# for those east of it.
set macro_middle_net [add_stage clk_core_trunk_middle_macro [expr {$trunk_x - 1.0}] $middle_y $root_net]
foreach half {south north} sign {-1 1} {
  foreach side {west east} offset {-1.0 1.0} {
    add_stage clk_core_trunk_${half}_macro_$side [expr {$trunk_x + $offset}] \
      [expr {$middle_y + $sign * $half_offset - 1.0}] $macro_middle_net
  }
}

# Macros whose clock pins lie more than 40 um east of the trunk line (the running-average banks and the
# east column) get a stage of their own in each half, beside the westmost of their pins. Hung on the
# east stages with the FFT banks, their taps sat 100 um and more away and saw up to 134 ps of clock slew
# at FF on run 011's route, and the banks' lead fell 12 to 21 ps short of the window.
set far_reach 40.0
set far_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $trunk_x + $far_reach} {
    dict lappend far_pins [expr {$y < $middle_y ? "south" : "north"}] [list $x $y]
  }
}
dict for {half pins} $far_pins {
  set x [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - 4.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  add_stage clk_core_trunk_${half}_macro_far $x $y $macro_middle_net
}

set tree_nets {}
for {set row 0} {$row < $row_count} {incr row} {
  set half_net [lindex $half_nets [expr {$row * 2 / $row_count}]]
  foreach side {west east} {
    set region [list $row $side]
    if {![dict exists $branch_points $region]} {
      continue
    }

    # The branch buffer of a region drives the root buffer of its ungated flops and the gate buffers.
    # The gates are shared out by direction from the branch point, at most ten to each gate buffer, so
    # no buffer drives a long net of many gates.
    lassign [dict get $branch_points $region] branch_x branch_y
    set around {}
    dict for {gate entry} $gated_sinks {
      if {[lindex $entry 0] eq $region} {
        lassign [iterm_location [$gate findITerm CLK]] x y
        lappend around [list $gate [expr {atan2($y - $branch_y, $x - $branch_x)}] $x $y]
      }
    }
    set around [lsort -real -index 1 $around]
    set buffer_count [expr {max(1, ([llength $around] + 9) / 10)}]
    set group_size [expr {([llength $around] + $buffer_count - 1) / $buffer_count}]
    set region_name clk_core_branch_${row}_$side
    set region_buffer [odb::dbInst_create $block $branch_master $region_name]
    place_cell $region_buffer $branch_x $branch_y
    [$region_buffer findITerm A] connect $half_net
    set region_net [new_net $region_name]
    [$region_buffer findITerm Y] connect $region_net
    for {set group 0} {$group < $buffer_count} {incr group} {
      set members [lrange $around [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
      set x $branch_x
      set y $branch_y
      if {[llength $members] > 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
      }
      set name clk_core_branch_${row}_${side}_$group
      set branch [odb::dbInst_create $block $branch_master $name]
      place_cell $branch $x $y
      [$branch findITerm A] connect $region_net
      set branch_net [new_net $name]
      [$branch findITerm Y] connect $branch_net
      foreach member $members {
        [[lindex $member 0] findITerm CLK] connect $branch_net
      }
    }

    # ungated flops of the region, on a root buffer of their own
    if {[dict exists $free_sinks $region]} {
      set free [odb::dbInst_create $block $branch_master clk_core_branch_${row}_${side}_free]
      place_cell $free $branch_x $branch_y
      [$free findITerm A] connect $region_net
      set free_net [new_net clk_core_branch_${row}_${side}_free]
      [$free findITerm Y] connect $free_net
      lappend tree_nets [$free_net getName]
      foreach iterm [dict get $free_sinks $region] {
        $iterm connect $free_net
      }
    }
  }
}

# clk_half reaches only the register port under the north pins. It runs beside clk_core down the same
# trunk, on the same cells, to a branch point among its flops, so both clocks stay matched.
set half_clock_net [[$block findBTerm clk_half] getNet]
set half_sinks {}
set xs {}
set ys {}
foreach iterm [$half_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend half_sinks $iterm
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
  }
}
lassign [pin_center clk_half] pin_x pin_y
set root_net [add_stage clk_half_root $pin_x [expr {$pin_y - 2.0}] $half_clock_net]
set middle_net [add_stage clk_half_trunk_middle [expr {$trunk_x + 1.0}] $middle_y $root_net]
set half_net [add_stage clk_half_trunk_north [expr {$trunk_x + 1.0}] [expr {$middle_y + $half_offset}] $middle_net]
set half_branch [odb::dbInst_create $block $branch_master clk_half_branch]
place_cell $half_branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
[$half_branch findITerm A] connect $half_net
set half_branch_net [new_net clk_half_branch]
[$half_branch findITerm Y] connect $half_branch_net
foreach iterm $half_sinks {
  $iterm connect $half_branch_net
}
lappend tree_nets [$half_branch_net getName]
utl::report [format "Clock trunk: x %.1f um, %d rows of %.1f um, %d branch points" \
  $trunk_x $row_count $row_height [dict size $branch_points]]

# The tree builder works below the branch points only: the ungated flops of each region and every
# gated net. Given no list, it would buffer the trunk again.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set arguments $::env(CTS_ARGS)
lappend arguments -clk_nets [join $tree_nets " "]
set ::env(CTS_ARGS) $arguments
