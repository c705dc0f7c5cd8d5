# Clock balance below the branch points: early groups of flops get delay cells at their root

set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc late_arrival {inst} {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 961 "No clock arrival at [$inst getName]/CLK."
  }
  return $arrival
}

# The root of a flop's group is the input of the first cell below its gate, or for an ungated flop
# below its region root. Delay cells there leave the gates and the branch points as placed.
proc group_root {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 962 "Clock net [$net getName] has no driver."
    }
    set cell [$driver getInst]
    if {[regexp {^clk_(core|half)_branch(_[0-9]+_(west|east)(_[0-9]+|_free)?)?$} [$cell getName]]} {
      return $iterm
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $iterm
    }
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      utl::error FLW 963 "Unexpected cell [$cell getName] in the clock tree."
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set groups [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict lappend groups [group_root $inst] $inst
  }
}

# Window: every group within 60 ps under the latest flop, which leaves 20 ps of the skew limit to
# routing. A group is never raised above the latest flop.
set window 60.0
set delay_cell BUFx4_ASAP7_75t_L
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set latest 0.0
  set spans [dict create]
  dict for {root flops} $groups {
    set arrivals [lmap inst $flops {late_arrival $inst}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set spans $root [list $low $high]
    set latest [expr {max($latest, $high)}]
  }
  set count 0
  dict for {root span} $spans {
    lassign $span low high
    if {$low >= $latest - $window || $high + 15.0 > $latest} {
      continue
    }
    set inst [$root getInst]
    set location [$inst getLocation]
    set name clock_balance_${round}_$count
    insert_buffer -load_pins [list [get_pins [$inst getName]/[[$root getMTerm] getName]]] \
      -buffer_cell $delay_cell -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr count
  }
  utl::report [format "Clock balance: round %d, latest flop %.1f ps, %d groups, %d delay cells" \
    $round $latest [dict size $groups] $count]
  if {$count == 0} {
    break
  }
  incr inserted $count
  estimate_parasitics -placement
}

set arrivals {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend arrivals [late_arrival $inst]
  }
}
utl::report [format "Clock balance: %d delay cells, flops at SS from %.1f to %.1f ps" \
  $inserted [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
