# Clock-tree touch-up of the ECO on the routed tree, judged on the extracted parasitics at the slow corner
# Sourced by flow/eco.tcl after the constraints and parasitics are read, before data repair.
#
# The tree builder leaves outliers of three kinds, seen on the routed database of run 005:
#  - registers hung on a branch net above the leaves, one or two buffer levels early (the earliest,
#    u_capture.mem_wdata[84], 67 ps before the mean at SS), which set the skew and the port skew;
#  - registers 80 to 100 um from their leaf buffer, whose clock slew reached 82 ps at TT (84 ps at SS
#    as read here: the edge is given a buffer where it is over 50 ps at SS);
#  - registers 35 to 40 ps after the mean, behind branch buffers that drive a dozen leaf buffers over
#    long wires, which set the insertion delay.
# Early registers get buffers of their own, a stage a round until none is more than 35 ps before the mean
# (at most three rounds), and far registers a buffer beside them, at their centroid. Run 008 put that
# buffer halfway along the wire instead: insertion stayed at 375.1 ps at SS, and three registers behind
# it had 71.3 ps of clock slew at TT, over the limit of 60. Beside the registers (run 007) none was over.
# Where the new buffer leaves a group more than 20 ps after the mean, it takes the place of the leaf
# buffer and is fed from the net above it. On the routed database of run 007, in an ECO session of our
# own, that read the two u_normalize.u_out groups at 317.5 and 315.6 ps instead of 370.8 and 372.9 ps,
# and three u_cmul.u_operand groups at 299.3 to 303.3 ps instead of 345.9 to 351.1 ps, against a mean
# of 317.6 ps (without the parent's new wire, see below). The latest flop was then
# u_control.seq_wdata[31] at 359.1 ps, behind no far-flop buffer. Data repair follows, with hold
# repair for the registers moved. The latest registers are left as they are: the next size up of their
# branch buffers moved them by less than 1 ps in a trial on the run 005 database.

namespace eval eco_clock {
  variable early_gap 35.0
  variable early_rounds 3
  variable leaf_slew_limit 50.0
  variable far_fraction 1.0
  variable late_gap 20.0
  variable small_stage_cell BUFx2_ASAP7_75t_R
  variable stage_cell BUFx4f_ASAP7_75t_R
  variable leaf_cell BUFx12f_ASAP7_75t_SL
  variable lead_low 38.0
  variable lead_high 55.0
  variable lead_stage_cell BUFx12f_ASAP7_75t_R
  variable lead_stages 3
  variable count 0
}

proc eco_clock::is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc eco_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_clock::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# arrival and slew of every flop clock pin at the slow corner, in ps
proc eco_clock::flop_pins {} {
  set result {}
  foreach clock {clk_core clk_half} {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![is_flop $inst]} {
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
      set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
      if {abs($arrival) > 1e6} {
        utl::error FLW 971 "No clock arrival at [get_full_name $pin]."
      }
      lappend result [list $inst $arrival $slew]
    }
  }
  if {[llength $result] == 0} {
    utl::error FLW 972 "No flop clock pin found."
  }
  return $result
}

proc eco_clock::centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $insts]
  return [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
}

# A point on the way from a net's driver to the centroid of some of its flops
proc eco_clock::toward {net insts fraction} {
  lassign [centroid $insts] x y
  set box [[[driver $net] getInst] getBBox]
  set driver_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set driver_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]]
}

# One buffer between a clock net and some of its flops, at the given place; returns the new net.
proc eco_clock::buffer_loads {net insts cell location} {
  variable count
  set pins {}
  foreach inst $insts {
    lappend pins [sta_pin [$inst findITerm CLK]]
  }
  set name eco_clock_[incr count]
  set first [lindex $insts 0]
  set old_net [[$first findITerm CLK] getNet]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location $location -buffer_name $name -net_name ${name}_net
  # With one load the tool ignores the names: find the buffer as the new driver of the first load.
  set new_net [[$first findITerm CLK] getNet]
  set output [driver $new_net]
  if {$new_net eq $old_net || $output eq "NULL" || [[[$output getInst] getMaster] getName] ne $cell} {
    utl::error FLW 973 "No $cell was inserted ahead of [$first getName]."
  }
  if {[$new_net getName] ne "${name}_net"} {
    $new_net rename ${name}_net
    [$output getInst] rename $name
  }
  return $new_net
}

proc eco_clock::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 974 "[$inst getName] has no input net."
}

proc eco_clock::group_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    lappend arrivals [expr {[get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise] * 1.0}]
  }
  return [lsort -real $arrivals]
}

proc eco_clock::group_latest {insts} {
  return [lindex [group_arrivals $insts] end]
}

proc eco_clock::group_earliest {insts} {
  return [lindex [group_arrivals $insts] 0]
}

proc eco_clock::mean_arrival {pins} {
  set total 0.0
  foreach row $pins {
    set total [expr {$total + [lindex $row 1]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc eco_clock::report {pins label} {
  set sorted [lsort -real -index 1 $pins]
  puts [format "eco clock: %s: %d flops, arrival at SS %.1f to %.1f ps, mean %.1f" $label [llength $pins] \
    [lindex $sorted 0 1] [lindex $sorted end 1] [mean_arrival $pins]]
}

# Clock pins of a macro, as STA pins
proc eco_clock::macro_clock_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the flops that start a path into a macro's inputs or end a path from its outputs
proc eco_clock::macro_neighbour_pins {name clock_pins} {
  set cell [get_cells $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$pin ni $clock_pins} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set result [dict create]
  foreach other [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
      [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
    if {[regexp {^(DFF|SDF)} [get_property $other ref_name]]} {
      dict set result [get_full_name $other]/CLK [get_pins [get_full_name $other]/CLK]
    }
  }
  return [dict values $result]
}

proc eco_clock::early_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# How far a macro's clock leads its neighbouring registers at the fast corner, midway between early
# and late arrival as doc/macro_clocks.rst reads it. This session holds two corners, so only the early
# arrival is the fast corner's; every clock delay carries the derates of the constraints (0.95 early,
# 1.05 late), so the midway lead is the early lead times (1 + 1.05 / 0.95) / 2.
proc eco_clock::macro_lead {name clock_pins neighbours} {
  return [expr {([early_mean $neighbours] - [early_mean $clock_pins]) * (1.0 + 1.05 / 0.95) / 2.0}]
}

# The worst lead among the macros whose lead moved from the one recorded, and the given lead
proc eco_clock::moved_worst {macros leads lead} {
  set worst $lead
  dict for {other data} $macros {
    set other_lead [macro_lead $other {*}$data]
    if {abs($other_lead - [dict get $leads $other]) > 0.5} {
      set worst [expr {max($worst, $other_lead)}]
    }
  }
  return $worst
}

# Macro clock lead: the branch built after the tree aims at 50 ps at FF, but the route and the clock
# step move it. In run 008 seven of the 19 macros led by 36.4 to 82.2 ps, outside 40 to 60 ps. A macro
# that leads by too much gets a stage between its branch and its clock pins, up to three. One that
# leads by too little gets its branch buffers in SLVT, up to the first net that clocks a register, if
# no macro that this moves then leads by too much. Changes of connection are
# avoided here: a net whose pins change loses its extracted parasitics in this session, and readings
# after it are not to be trusted (a trial fed a branch from the net above its tap and back, and the
# next reading was 35 ps off). On the run 007 route, in an ECO session of our own, the step read 17 of
# the 19 macros in the window; u_average_mem_4 and u_capture_mem_0 rose from 34.3 and 34.6 ps to
# 38.0 and 37.4 ps in SLVT; a BUFx24 in place of their branch buffer did not pass the rule above.
# This session reads the lead short of scripts/macro_table.tcl on the final database: in run 009 by 2.1
# to 4.8 ps on 17 of the 19 macros (u_fft_bank_a_2 by 7.1 ps), so three macros that read 53.1 to 59.8 ps
# here led by 60.2 to 62.6 ps there. The step therefore acts below 38 ps and above 55 ps as read here.
# SLVT gained only about 2 ps a buffer on run 011's route, and a macro clocked straight from its tap
# has no buffer in RVT or LVT left to swap, so u_coef_mem_1 stayed at 36.0 ps there. A short macro
# behind stages after its tap therefore first loses them (see remove_stage).
proc eco_clock::macro_leads {} {
  variable lead_low
  variable lead_high
  variable lead_stage_cell
  variable lead_stages
  variable count
  set block [ord::get_db_block]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      set clock_pins [macro_clock_pins $name]
      set neighbours [macro_neighbour_pins $name $clock_pins]
      if {[llength $clock_pins] == 0 || [llength $neighbours] == 0} {
        utl::error FLW 975 "Macro $name has no clock pin or no neighbouring register."
      }
      dict set macros $name [list $clock_pins $neighbours]
    }
  }
  foreach name [lsort [dict keys $macros]] {
    lassign [dict get $macros $name] clock_pins neighbours
    set lead [macro_lead $name $clock_pins $neighbours]
    set before $lead
    set action "kept"
    set stages 0
    while {$lead > $lead_high && $stages < $lead_stages} {
      set by_net [dict create]
      foreach pin $clock_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net_name pins} $by_net {
        set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
        set x [expr {[ord::dbu_to_microns [$box xMin]] - 4.0}]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set buffer_name eco_macro_clock_[incr count]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell $lead_stage_cell \
          -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
      }
      incr stages
      set lead [macro_lead $name $clock_pins $neighbours]
      set action "$stages stages"
    }
    set removed {}
    while {$lead < $lead_low} {
      set step [remove_stage $name $clock_pins $lead]
      if {$step eq ""} {
        break
      }
      lassign $step lead stage_action
      lappend removed $stage_action
    }
    if {[llength $removed] > 0} {
      set action "[join $removed {, }], lead predicted"
    }
    if {$lead < $lead_low && [llength $removed] == 0} {
      set leads [dict create]
      dict for {other data} $macros {
        dict set leads $other [macro_lead $other {*}$data]
      }
      set macro_inst [$block findInst $name]
      set swapped {}
      set net [sta::sta_to_db_net [get_nets -of_objects [lindex $clock_pins 0]]]
      set from $macro_inst
      while {$net ne "NULL"} {
        # only nets whose loads are macros or the buffer just swapped belong to the branch
        set foreign 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [$iterm getInst] ne $from} {
            incr foreign
          }
        }
        set driver [driver $net]
        if {$foreign > 0 || $driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF\S+_ASAP7_75t_)(R|L)$} $master -> stem]} {
          break
        }
        lappend swapped [list $inst $master]
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
        set from $inst
        set net [[$inst findITerm A] getNet]
      }
      if {[llength $swapped] > 0} {
        set faster [macro_lead $name $clock_pins $neighbours]
        set worst [moved_worst $macros $leads $faster]
        if {$faster > $lead && $worst <= $lead_high} {
          set lead $faster
          set action "[llength $swapped] branch buffers in SLVT"
        } else {
          foreach entry $swapped {
            lassign $entry inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
          }
          set action "buffers kept (in SLVT: [format %.1f $faster] ps, worst macro [format %.1f $worst] ps)"
        }
      }
    }
    puts [format "eco clock: macro %s leads %.1f ps at FF, %.1f ps before, %s" $name $lead $before $action]
  }
}

# A macro that leads by too little, clocked through stages after its tap, loses the stage nearest the
# tap, and then the next while the lead stays short. The stage's loads move onto its input net and the
# stage goes. That net keeps the parasitics of its routed part only, so the new lead is predicted, not
# read: the stage's delay comes off, less 5 ps for the driver above, which now takes the heavier load
# (on run 011's route a tap took 20 to 23 ps at FF driving its macro directly, and 17 ps driving a
# buffer). Returns the predicted lead and the action, or nothing where no stage may go.
proc eco_clock::remove_stage {name clock_pins lead} {
  variable lead_high
  set block [ord::get_db_block]
  set stages {}
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $clock_pins 0]]]
  while {1} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^macro_clock_(buffer|driver)_} [$inst getName]]} {
      break
    }
    set stages [linsert $stages 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  if {[llength $stages] == 0} {
    return ""
  }

  # only a stage that clocks this macro alone
  set stage [lindex $stages 0]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $name && [$iterm getInst] ni $stages} {
      return ""
    }
  }
  set stage_delay [expr {[get_property [get_pins [$stage getName]/Y] arrival_min_rise] -
    [get_property [get_pins [$stage getName]/A] arrival_min_rise]}]
  set predicted [expr {$lead + ($stage_delay - 5.0) * (1.0 + 1.05 / 0.95) / 2.0}]
  if {$predicted > $lead_high} {
    return ""
  }

  set input [[$stage findITerm A] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set stage_name [$stage getName]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  return [list $predicted "$stage_name removed ([format %.1f $stage_delay] ps)"]
}

proc eco_clock::run {} {
  variable early_gap
  variable early_rounds
  variable leaf_slew_limit
  variable far_fraction
  variable late_gap
  variable small_stage_cell
  variable stage_cell
  variable leaf_cell
  set block [ord::get_db_block]

  # flops with a slow clock edge: a buffer beside them
  set pins [flop_pins]
  report $pins "before"
  set slow [dict create]
  foreach row $pins {
    lassign $row inst arrival slew
    if {$slew > $leaf_slew_limit} {
      dict lappend slow [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set mean [mean_arrival $pins]
  set split 0
  set lifted 0
  dict for {net_name insts} $slow {
    set net [$block findNet $net_name]
    set new_net [buffer_loads $net $insts $leaf_cell [toward $net $insts $far_fraction]]
    incr split [llength $insts]

    # A group that the buffer makes late is fed from the net above its leaf buffer instead, unless
    # that makes it early or leaves the leaf buffer without loads. The parent net's SPEF has no node
    # for the new pin, so the lifted arrival is read without the parent's extra wire, a few ps early.
    set late [group_latest $insts]
    if {$late - $mean <= $late_gap} {
      continue
    }
    set input [[[driver $new_net] getInst] findITerm A]
    set parent [input_net [[driver $net] getInst]]
    $input disconnect
    $input connect $parent
    set lifted_late [group_latest $insts]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 || $mean - [group_earliest $insts] > $early_gap} {
      $input disconnect
      $input connect $net
      continue
    }
    puts [format "eco clock: %d flops of %s fed from %s, latest %.1f ps, %.1f ps with the leaf buffer" \
      [llength $insts] $net_name [$parent getName] $lifted_late $late]
    incr lifted [llength $insts]
  }
  puts "eco clock: [llength [dict keys $slow]] nets, $split flops with a slow clock edge given a buffer of their own, $lifted of them fed from the net above"

  # early flops: a stage a round. New nets carry placement estimates, not extracted parasitics, so a
  # round may read its stages a little early, and the next round may add one more.
  for {set round 1} {$round <= $early_rounds} {incr round} {
    set pins [flop_pins]
    set mean [mean_arrival $pins]
    set early [dict create]
    foreach row $pins {
      lassign $row inst arrival slew
      if {$mean - $arrival > $early_gap} {
        dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    set moved 0
    dict for {net_name insts} $early {
      set cell [expr {[llength $insts] <= 4 ? $small_stage_cell : $stage_cell}]
      buffer_loads [$block findNet $net_name] $insts $cell [centroid $insts]
      incr moved [llength $insts]
    }
    puts "eco clock: round $round: [dict size $early] nets, $moved flops more than $early_gap ps early given a stage"
  }
  report [flop_pins] "after"
  macro_leads
}
