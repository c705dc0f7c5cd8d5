# Hand-off SDC of one mode, read alone in a fresh session on the hand-off netlist and the kit's views
# Run: CHECK_SDC=minyar_ce_func.sdc CHECK_NETLIST=minyar_ce.v [CHECK_CORNER=TT] sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set cell_name minyar_ce
set listed_failures 20

# 1 when every register at the given path ends is one whose clock pin sees no rising edge
proc all_gated {ends gated} {
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {[catch {get_full_name [get_cells -of_objects $end]} register] || ![dict exists $gated $register]} {
      return 0
    }
  }
  return 1
}

proc run_check {} {
  global cell_name listed_failures
  foreach name {CHECK_SDC CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name is not set or not readable"
    }
  }
  set sdc $::env(CHECK_SDC)
  set corner [setting CHECK_CORNER TT]
  set failures {}

  # The file must stand alone, so it may source nothing.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^\s*source\M.*$} $text] {
    lappend failures "[file tail $sdc] sources another file: $line"
  }

  suppress_msg 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $cell_name

  # Warnings of read_sdc (an object that matches nothing) count as failures.
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  if {$status} {
    lappend failures "read_sdc fails: $message"
    return $failures
  }
  foreach line [split $report \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "read_sdc: $line"
    }
  }
  set_cmd_units -time ps

  # Ports as the tool reads the constraints: each input needs an input delay or a case value, each
  # output an output delay.
  set written [file tempfile written_path handoff_check.sdc]
  close $written
  write_sdc -no_timestamp $written_path
  set handle [open $written_path]
  set written_text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  file delete $written_path
  set delayed {}
  foreach line [split $written_text \n] {
    if {[regexp {^(set_input_delay|set_output_delay|set_case_analysis)\M} $line -> command]} {
      foreach {match names} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        foreach name $names {
          dict set delayed $name $command 1
        }
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set undelayed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    if {($direction eq "input" && ![dict exists $delayed $name set_input_delay]
          && ![dict exists $delayed $name set_case_analysis])
        || ($direction eq "output" && ![dict exists $delayed $name set_output_delay])} {
      incr undelayed
      if {$undelayed <= $listed_failures} {
        lappend failures "$direction $name has no [expr {$direction eq "input" ? "input" : "output"}] delay"
      }
    }
  }
  if {$undelayed > $listed_failures} {
    lappend failures "[expr {$undelayed - $listed_failures}] more ports lack a delay, $undelayed in all"
  }

  # Registers whose clock pin sees the clock but no rising edge. The kit's ICG view passes no rising
  # edge in OpenSTA while its SE pin is held at 1, so in the shift mode every register behind a clock
  # gate is left untimed. Endpoints and ports whose paths start or end only at such registers are
  # counted, not failed.
  set gated {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      dict set gated [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set section ""
  set behind_gates 0
  set listed 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line]} {
      set section unconstrained
    } elseif {[regexp {^\S} $line]} {
      set section other
      lappend failures "check_setup: $line"
    } elseif {$section eq "other"} {
      incr listed
      if {$listed <= $listed_failures} {
        lappend failures "check_setup: $line"
      }
    } elseif {$section eq "unconstrained"} {
      set endpoint [string trim $line]
      set pin [get_pins -quiet $endpoint]
      if {[llength $pin] == 1 && ([dict exists $gated [get_full_name [get_cells -of_objects $pin]]]
          || [all_gated [get_fanin -to $pin -startpoints_only -flat] $gated])} {
        incr behind_gates
      } elseif {[llength [get_ports -quiet $endpoint]] == 1} {
        # judged with the ports below
      } else {
        incr listed
        if {$listed <= $listed_failures} {
          lappend failures "check_setup: unconstrained endpoint $endpoint"
        }
      }
    } else {
      lappend failures "check_setup: $line"
    }
  }
  if {$listed > $listed_failures} {
    lappend failures "[expr {$listed - $listed_failures}] more lines of check_setup, $listed in all"
  }

  # Every port is timed: a clock, a constant, or paths with a finite slack. An input without a load
  # has no path to judge, and a port that reaches only registers behind a held gate is counted apart.
  set counts {clock 0 constant 0 timed 0 setup_only {} unconnected {} behind_gates 0}
  set unconstrained 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      dict incr counts clock
      continue
    }
    set net [get_nets -quiet $name]
    if {$direction eq "input"
        && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0)} {
      dict lappend counts unconnected $name
      continue
    }
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr counts constant
      continue
    }

    # A hold check cut by an exception (the resets) leaves the port timed for setup.
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set setup_timed [expr {[string is double -strict $setup] && abs($setup) < 1e9}]
    set hold_timed [expr {[string is double -strict $hold] && abs($hold) < 1e9}]
    if {$setup_timed && $hold_timed} {
      dict incr counts timed
      continue
    } elseif {$setup_timed} {
      dict lappend counts setup_only $name
      continue
    }
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    if {[all_gated $ends $gated]} {
      dict incr counts behind_gates
      continue
    }
    incr unconstrained
    if {$unconstrained <= $listed_failures} {
      lappend failures "port $name is unconstrained (setup slack $setup, hold slack $hold)"
    }
  }
  if {$unconstrained > $listed_failures} {
    lappend failures "[expr {$unconstrained - $listed_failures}] more ports are unconstrained, $unconstrained in all"
  }

  sta::redirect_string_begin
  report_checks -unconstrained -path_delay min_max -format end -group_path_count 5
  set paths [sta::redirect_string_end]
  puts "SDC [file tail $sdc] at $corner: clocks\
    [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] {, }]"
  puts "ports: [dict get $counts clock] clock, [dict get $counts constant] constant, [dict get $counts timed] timed,\
    [llength [dict get $counts setup_only]] timed for setup alone ([join [dict get $counts setup_only]]),\
    [llength [dict get $counts unconnected]] inputs without load ([join [dict get $counts unconnected]]),\
    [dict get $counts behind_gates] reaching only registers behind held gates, $unconstrained unconstrained,\
    $undelayed without a delay"
  puts "registers behind held gates: [dict size $gated], with $behind_gates unconstrained endpoints"
  puts $paths
  return $failures
}

if {[catch {run_check} failures]} {
  puts "FAIL SDC check could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL SDC: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "SDC [file tail $::env(CHECK_SDC)]: pass"
