# Clock insertion delay, skew, clk_half to clk_core hold and clock slew of a Minyar-CE database with a built clock tree
# Run: CHECK_DB=build/flow/results/asap7/minyar_ce/base/4_cts.odb [CHECK_SPEF=routed.spef] [CHECK_EXTRA_SDC=limits.sdc] tclsh scripts/check_clocks.tcl

source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set corners {SS FF}
set clocks {clk_core clk_half}
set insertion_limit 350.0
set skew_limit 80.0
set slew_corners {SS TT FF}
set modes {func shift}
set macro_slew_target 60.0
set segment_budgets {trunk 120.0 branch 40.0 gate 170.0}
set listed_failures 20

# Insertion delay is the rising-edge arrival at the flop clock pins, earliest early and latest late.
# Skew is taken on each pin's arrival midway between early and late, over the flops of both clocks,
# so the derates of the constraints do not count as skew.
proc measure_tree {corner} {
  global clocks
  set middles {}
  foreach clock $clocks {
    set count 0
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lassign [clock_arrival $pin] middle early late
      incr count
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      lappend middles [list $middle [get_full_name $pin]]
    }
    if {$count == 0} {
      error "$clock reaches no flop"
    }
    puts [format "figure insertion %s %d %.1f %.1f" $clock $count $earliest $latest]
  }
  measure_segments
  set middles [lsort -real -index 0 $middles]
  lassign [lindex $middles 0] first first_pin
  lassign [lindex $middles end] last last_pin
  puts [format "figure skew %.1f %.1f %.1f %s %s" [expr {$last - $first}] $first $last $first_pin $last_pin]

  # Register to register only: the scan and register-port inputs also carry clk_half input delays.
  if {$corner eq "FF"} {
    set paths [find_timing_paths -from [all_registers -clock clk_half -clock_pins] -to [get_clocks clk_core] \
      -path_delay min]
    if {[llength $paths] == 0} {
      error "no timing path from a clk_half register to clk_core"
    }
    set path [lindex $paths 0]
    puts [format "figure hold %.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Insertion by segment of the tree: clock pin to branch point (the input of a branch buffer), branch
# point to the clock pin of a gate or to the input of a region's ungated root buffer, and from there to
# the flop. Each segment's worst late arrival difference is reported with its pin.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc late_at {inst pin} {
  return [lindex [clock_arrival [get_pins [$inst getName]/$pin]] 2]
}

proc measure_segments {} {
  global clocks
  set block [ord::get_db_block]
  foreach clock $clocks {
    set worst [dict create trunk {0 -} branch {0 -} gate {0 -}]
    set roots [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      set root ""
      while {$root eq ""} {
        if {[llength [$net getBTerms]] > 0} {
          error "no branch point above [$inst getName]"
        }
        set driver [driver_inst $net]
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set root [list $driver CLK]
        } elseif {[regexp {^clk_(core|half)_branch(_[0-9]+_(west|east)(_[0-9]+|_free)?)?$} $name]} {
          set root [list $driver A]
        } else {
          set input [$driver findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "no branch point above [$inst getName]"
          }
          set net [$input getNet]
        }
      }
      set gate_figure [expr {[lindex [clock_arrival $pin] 2] - [late_at {*}$root]}]
      if {$gate_figure > [lindex [dict get $worst gate] 0]} {
        dict set worst gate [list $gate_figure [$inst getName]]
      }
      dict set roots [lindex $root 0] [lindex $root 1]
    }
    if {[dict size $roots] == 0} {
      error "$clock reaches no flop"
    }
    dict for {root input} $roots {
      set branch $root
      while {![regexp {^clk_(core|half)_branch(_[0-9]+_(west|east))?$} [$branch getName]]} {
        set input_pin [expr {[string match ICG* [[$branch getMaster] getName]] ? "CLK" : "A"}]
        set net [[$branch findITerm $input_pin] getNet]
        if {[llength [$net getBTerms]] > 0} {
          error "no branch point above [$root getName]"
        }
        set branch [driver_inst $net]
      }
      set branch_figure [expr {[late_at $root $input] - [late_at $branch A]}]
      if {$branch_figure > [lindex [dict get $worst branch] 0]} {
        dict set worst branch [list $branch_figure [$root getName]]
      }
      set trunk_figure [late_at $branch A]
      if {$trunk_figure > [lindex [dict get $worst trunk] 0]} {
        dict set worst trunk [list $trunk_figure [$branch getName]]
      }
    }
    dict for {segment entry} $worst {
      puts [format "figure segment %s %s %.1f %s" $clock $segment {*}$entry]
    }
  }
}

# Every pin of both trees, from the clock ports through buffers, inverters and clock gates to the
# register, clock-gate and macro clock pins, as {pin kind clocks}, and the nets on the way. The ports
# are left out because their slew is the driving cell of the constraints, not the tree.
proc clock_network_pins {} {
  global clocks
  set block [ord::get_db_block]
  set found [dict create]
  set nets [dict create]
  foreach clock $clocks {
    set term [$block findBTerm $clock]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "clock port $clock is missing or unconnected"
    }
    set queue [list [get_nets [[$term getNet] getName]]]
    set visited [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net_name [get_full_name $net]
      if {[dict exists $visited $net_name]} {
        continue
      }
      dict set visited $net_name 1
      dict set nets $net_name $net
      foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output"} {
          set kind driver
        } else {
          set port [$pin liberty_port]
          if {$port eq "NULL"} {
            error "clock pin $name has no Liberty port"
          }
          set cell [[$port cell] liberty_cell]
          set inst [get_cells -of_objects $pin]
          if {[$cell is_buffer] || [$cell is_inverter]} {
            set kind buffer
          } elseif {[get_property $port is_clock] && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            set kind macro
          } elseif {[get_property $port is_clock] && [get_property $inst is_clock_gate]} {
            set kind gate
          } elseif {[get_property $port is_register_clock]} {
            set kind register
          } else {
            error "the clock reaches $name ([$cell name]), which is no buffer, inverter, clock gate or clock pin"
          }
          if {$kind eq "buffer" || $kind eq "gate"} {
            foreach output [get_pins -of_objects $inst -filter "direction==output"] {
              if {[$output net] ne "NULL"} {
                lappend queue [$output net]
              }
            }
          }
        }
        if {[dict exists $found $name]} {
          dict with found $name {
            lappend clocks_of $clock
          }
        } else {
          dict set found $name [dict create pin $pin kind $kind clocks_of [list $clock]]
        }
      }
    }
  }

  set pins {}
  dict for {name entry} $found {
    lappend pins [list [dict get $entry pin] [dict get $entry kind] [dict get $entry clocks_of]]
  }
  return [list $pins [dict values $nets]]
}

# max_transition of every Liberty pin of a corner in ps, as {cell/pin limit}, with the library's
# default_max_transition for a pin without its own. Liberty applies that default to input pins as well,
# so the macro clock pins get it.
proc liberty_slew_limits {files} {
  set limits [dict create]
  foreach file $files {
    set text [exec zgrep -h -E {^\s*(library|cell|pin|pg_pin|bus|bundle)\s*\(|^\s*(default_max_transition|max_transition|time_unit)\s*:} $file]
    set scale ""
    set default ""
    set cell ""
    set pin ""
    set found {}
    set cells {}
    foreach line [split $text \n] {
      if {[regexp {^\s*library\s*\(} $line]} {
        continue
      } elseif {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"\s*;} $line -> unit]} {
        set scale [expr {$unit eq "ps" ? 1.0 : 1000.0}]
      } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> cell]} {
        lappend cells $cell
        set pin ""
      } elseif {[regexp {^\s*(pin|bus|bundle)\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> group pin]} {
        lappend cells $cell/$pin
      } elseif {[regexp {^\s*pg_pin\s*\(} $line]} {
        set pin ""
      } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.]+)\s*;} $line -> value]} {
        if {$cell eq "" || $pin eq ""} {
          error "[file tail $file]: max_transition outside a pin"
        }
        dict set found $cell/$pin $value
      } else {
        error "[file tail $file], line not understood: $line"
      }
    }
    if {$scale eq ""} {
      error "[file tail $file] gives no time unit"
    }
    foreach name $cells {
      if {[dict exists $found $name]} {
        dict set limits $name [expr {[dict get $found $name] * $scale}]
      } elseif {$default ne "" && ![dict exists $limits $name]} {
        dict set limits $name [expr {$default * $scale}]
      }
    }
  }
  return $limits
}

# Slew limits that the constraints set, read back from write_sdc so that every way of setting them is
# seen, as {design {rise limit fall limit} clocks {clock {rise limit fall limit}} data 0|1}. Limits on
# ports count for the ports only, which the check leaves out.
proc constraint_slew_limits {} {
  set handle [file tempfile path minyar_slew.sdc]
  close $handle
  write_sdc $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path

  set limits [dict create design {} clocks {} data 0]
  foreach line [split $text \n] {
    if {[regexp {^create_clock -name clk_core -period ([0-9.]+) } $line -> period]
        && abs($period - [get_property [get_clocks clk_core] period]) > 0.01} {
      error "write_sdc writes times in another unit than ps"
    }
    if {![string match set_max_transition* $line]} {
      continue
    }
    if {![regexp {^set_max_transition (?:-(clock_path|data_path) )?(?:-(rise|fall) )?([0-9.]+) (.+)$} $line \
        -> path edge value target]} {
      error "write_sdc line not understood: $line"
    }
    set edges [expr {$edge eq "" ? {rise fall} : $edge}]
    if {$path eq "data_path"} {
      dict set limits data 1
    } elseif {$path eq "" && $target eq {[current_design]}} {
      foreach edge $edges {
        dict set limits design $edge $value
      }
      dict set limits data 1
    } elseif {[regexp {^\[get_clocks \{(\S+)\}\]$} $target -> clock]} {
      foreach edge $edges {
        dict set limits clocks $clock $edge $value
      }
      if {$path eq ""} {
        dict set limits data 1
      }
    } elseif {$path ne "" || ![string match {\[get_ports *} $target]} {
      error "write_sdc line not understood: $line"
    }
  }
  return $limits
}

# STA's own max slew limits of the pins of the given nets, from the verbose report of each net, as
# {pin limit}. Any line of the report that is not understood stops the check.
proc reported_slew_limits {nets} {
  set limits [dict create]
  foreach net $nets {
    set net_name [get_full_name $net]
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net $net -max_count 1000000
    set text [sta::redirect_string_end]
    set pin ""
    set step ""
    foreach line [split $text \n] {
      if {$line eq "" || $line eq "max slew"} {
        continue
      }
      if {$step eq "" && [regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
        set step limit
      } elseif {$step eq "limit" && [regexp {^max slew +(-?[0-9.]+)$} $line -> limit]} {
        set step slew
      } elseif {$step eq "slew" && [regexp {^slew +(-?[0-9.]+)$} $line -> slew]} {
        set step line
      } elseif {$step eq "line" && [regexp {^-+$} $line]} {
        set step slack
      } elseif {$step eq "slack" && [regexp {^Slack +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
        if {abs($limit - $slew - $slack) > 0.02} {
          error "max slew report of $net_name does not add up at $pin"
        }
        dict set limits $pin $limit
        set step ""
      } else {
        error "max slew report of $net_name, line not understood: $line"
      }
    }
    if {$step ne ""} {
      error "max slew report of $net_name ends inside the entry of $pin"
    }
  }
  return $limits
}

# Worst late slew of every clock network pin against its limit, and the macro clock pins on their own.
# The limit is the constraints' clock-path or design limit where they set one, else the Liberty
# max_transition. OpenSTA 26Q2 has no command that returns a pin's limit, and its max slew report is
# no substitute: it applies -data_path limits to the clock network and ignores -clock_path ones, and it
# gives an input pin no library default_max_transition. So we take the limit from the Liberty files and
# the written constraints, and hold it against the report where the constraints set no limit.
proc measure_slews {libraries} {
  lassign [clock_network_pins] pins nets
  if {[llength $pins] == 0} {
    error "no clock network pins found"
  }
  set liberty [liberty_slew_limits $libraries]
  set constraints [constraint_slew_limits]
  set unconstrained [expr {[dict size [dict get $constraints design]] == 0
    && [dict size [dict get $constraints clocks]] == 0 && ![dict get $constraints data]}]
  set reported [reported_slew_limits $nets]

  set counts [dict create]
  set entries {}
  foreach entry $pins {
    lassign $entry pin kind clocks
    set name [get_full_name $pin]
    set port [$pin liberty_port]
    set lib_name [[[$port cell] liberty_cell] name]/[$port name]
    set worst ""
    set slews {}
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
        error "no $edge slew at $name"
      }
      set limit ""
      foreach clock $clocks {
        if {[dict exists $constraints clocks $clock $edge]} {
          set value [dict get $constraints clocks $clock $edge]
          if {$limit eq "" || $value < $limit} {
            set limit $value
          }
        }
      }
      if {[dict exists $constraints design $edge] && ($limit eq "" || [dict get $constraints design $edge] < $limit)} {
        set limit [dict get $constraints design $edge]
      }
      if {$limit eq ""} {
        if {![dict exists $liberty $lib_name]} {
          error "no slew limit known at $name ($lib_name)"
        }
        set limit [dict get $liberty $lib_name]
        if {$unconstrained && [dict exists $reported $name] && abs([dict get $reported $name] - $limit) > 0.01} {
          error "STA gives $name a slew limit of [dict get $reported $name] ps, the Liberty $limit ps"
        }
      }
      if {$worst eq "" || $limit - $slew < [lindex $worst 0]} {
        set worst [list [expr {$limit - $slew}] $name $slew $limit $kind]
      }
      lappend slews $slew
    }
    lappend worst [tcl::mathfunc::max {*}$slews]
    dict incr counts $kind
    lappend entries $worst
  }
  foreach kind {register macro} {
    if {![dict exists $counts $kind]} {
      error "the clock network reaches no $kind clock pin"
    }
  }

  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] slack name slew limit
  puts [format "figure slew pins %d %d %d %d %d" [llength $entries] [dict get $counts register] \
    [dict get $counts macro] [expr {[dict exists $counts gate] ? [dict get $counts gate] : 0}] [llength $nets]]
  puts [format "figure slew worst %s %.2f %.2f" $name $slew $limit]
  foreach entry $entries {
    lassign $entry slack name slew limit kind largest
    if {$slack < 0} {
      puts [format "figure slew over %s %.2f %.2f" $name $slew $limit]
    }
    if {$kind eq "macro"} {
      puts [format "figure slew macro %s %.2f" $name $largest]
    }
  }
}

# One session a corner and mode. The tree figures come first, in func at their own corners, so the
# extra constraints of CHECK_EXTRA_SDC reach the slew figures only.
# The Liberty files are listed before the constraints are read, because the constraints set a
# macro_cells of their own in the global namespace.
proc measure_session {corner mode} {
  global corners
  set libraries [corner_libraries $corner]
  load_corner $corner [file normalize $::env(CHECK_DB)] [setting CHECK_SPEF ""] $mode
  require_clock_tree
  if {$mode eq "func" && $corner in $corners} {
    measure_tree $corner
  }
  if {[setting CHECK_EXTRA_SDC ""] ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
  }
  measure_slews $libraries
  puts "figure done"
}

proc run_check {} {
  global corners clocks insertion_limit skew_limit slew_corners modes macro_slew_target listed_failures
  global segment_budgets

  if {![info exists ::env(CHECK_DB)]} {
    error "CHECK_DB is not set"
  }
  set ::env(CHECK_DB) [file normalize $::env(CHECK_DB)]
  if {![file readable $::env(CHECK_DB)]} {
    error "database $::env(CHECK_DB) is missing"
  }
  if {[setting CHECK_SPEF ""] ne ""} {
    set ::env(CHECK_SPEF) [file normalize $::env(CHECK_SPEF)]
    if {![file readable $::env(CHECK_SPEF)]} {
      error "SPEF $::env(CHECK_SPEF) is missing"
    }
  }
  if {[setting CHECK_EXTRA_SDC ""] ne ""} {
    set ::env(CHECK_EXTRA_SDC) [file normalize $::env(CHECK_EXTRA_SDC)]
    if {![file readable $::env(CHECK_EXTRA_SDC)]} {
      error "constraints $::env(CHECK_EXTRA_SDC) are missing"
    }
  }
  require_tools {openroad timeout}
  set work [file normalize [setting CHECK_WORK build/checks/clocks]]
  set figures [dict create]
  foreach mode $modes {
    file mkdir $work/$mode
    set ::env(CHECK_MODE) $mode
    dict set figures $mode [run_corner_sessions [file normalize [info script]] $slew_corners $work/$mode \
      [setting CHECK_TIMEOUT 1800]]
    unset ::env(CHECK_MODE)
  }

  set failures {}
  set rows {}
  set skews {}
  set hold ""
  set segments {}
  set slews {}
  set slew_failures {}
  foreach mode $modes {
    foreach corner $slew_corners {
      set pins ""
      set worst ""
      set overs {}
      set macros {}
      foreach line [dict get $figures $mode $corner] {
        if {[regexp {^slew pins ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $line -> count]} {
          set pins $count
        } elseif {[regexp {^slew worst (\S+) (\S+) (\S+)$} $line -> pin slew limit]} {
          set worst [list $pin $slew $limit]
        } elseif {[regexp {^slew over (\S+) (\S+) (\S+)$} $line -> pin slew limit]} {
          lappend overs [list $pin $slew $limit]
        } elseif {[regexp {^slew macro (\S+) (\S+)$} $line -> pin slew]} {
          lappend macros [list $pin $slew]
        } elseif {$mode ne "func" || $corner ni $corners} {
          error "$corner $mode session line not understood: $line"
        } elseif {[regexp {^insertion (\S+) ([0-9]+) (\S+) (\S+)$} $line -> clock count earliest latest]} {
          lappend rows [list $corner $clock $count $earliest $latest]
          if {$latest > $insertion_limit} {
            lappend failures "$clock insertion delay $latest ps at $corner, limit $insertion_limit ps"
          }
        } elseif {[regexp {^skew (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> skew first last first_pin last_pin]} {
          lappend skews [list $corner $skew $first_pin $first $last_pin $last]
          if {$skew > $skew_limit} {
            lappend failures "skew $skew ps at $corner, limit $skew_limit ps"
          }
        } elseif {[regexp {^segment (\S+) (\S+) (\S+) (\S+)$} $line -> clock segment figure pin]} {
          lappend segments [list $corner $clock $segment $figure $pin]
        } elseif {[regexp {^hold (\S+) (\S+) (\S+)$} $line -> slack start end]} {
          set hold [list $slack $start $end]
        } else {
          error "$corner session line not understood: $line"
        }
      }
      if {$pins eq "" || $worst eq "" || [llength $macros] == 0} {
        error "the $corner $mode session gave no clock slew figures"
      }
      set macros [lsort -real -decreasing -index 1 $macros]
      lappend slews [list $mode $corner $pins $worst [llength $overs] [lindex $macros 0]]

      foreach over [lrange $overs 0 [expr {$listed_failures - 1}]] {
        lassign $over pin slew limit
        lappend slew_failures "clock slew $slew ps at $pin at $corner $mode, limit $limit ps"
      }
      if {[llength $overs] > $listed_failures} {
        lappend slew_failures "[expr {[llength $overs] - $listed_failures}] more clock pins over their slew limit at\
          $corner $mode, [llength $overs] in all"
      }
      if {$mode eq "func" && $corner eq "TT"} {
        foreach macro $macros {
          lassign $macro pin slew
          if {$slew > $macro_slew_target} {
            lappend slew_failures "macro clock slew $slew ps at $pin at TT func, target $macro_slew_target ps"
          }
        }
      }
    }
  }
  lappend failures {*}$slew_failures

  puts "database: $::env(CHECK_DB)"
  puts "parasitics: [expr {[setting CHECK_SPEF {}] eq {} ? {estimated from placement} : $::env(CHECK_SPEF)}]"
  puts [format "%-6s  %-9s  %6s  %12s  %12s" corner clock flops "earliest ps" "latest ps"]
  foreach row $rows {
    puts [format "%-6s  %-9s  %6d  %12.1f  %12.1f" {*}$row]
  }
  if {[llength $segments] != 3 * [llength $clocks] * [llength $corners]} {
    error "the sessions gave [llength $segments] segment figures"
  }
  puts "Insertion by segment (worst of each, late arrivals; a figure over its budget is reported, the limit is the\
    insertion delay above):"
  puts [format "%-6s  %-9s  %-7s  %8s  %8s  %s" corner clock segment "ps" "budget" "pin"]
  foreach entry $segments {
    lassign $entry corner clock segment figure pin
    set budget [dict get $segment_budgets $segment]
    puts [format "%-6s  %-9s  %-7s  %8.1f  %8.1f  %s%s" $corner $clock $segment $figure $budget $pin \
      [expr {$figure > $budget ? "  (over budget)" : ""}]]
  }
  foreach entry $skews {
    lassign $entry corner skew first_pin first last_pin last
    puts [format "skew %s: %.1f ps over the flops of both clocks (limit %.0f), earliest %s %.1f ps, latest %s %.1f ps" \
      $corner $skew $skew_limit $first_pin $first $last_pin $last]
  }
  if {$hold ne ""} {
    puts [format "hold clk_half to clk_core at FF: worst slack %.1f ps, %s to %s" {*}$hold]
  }
  puts [format "%-5s  %-6s  %6s  %8s  %8s  %5s  %9s  %s" mode corner pins "slew ps" "limit ps" over \
    "macro ps" "worst pin"]
  foreach entry $slews {
    lassign $entry mode corner pins worst count macro
    lassign $worst pin slew limit
    puts [format "%-5s  %-6s  %6d  %8.1f  %8.1f  %5d  %9.1f  %s" $mode $corner $pins $slew $limit $count \
      [lindex $macro 1] $pin]
  }
  return $failures
}

if {[info exists ::env(CHECK_CORNER)]} {
  if {[catch {measure_session $::env(CHECK_CORNER) [setting CHECK_MODE func]} message]} {
    puts "FAIL $::env(CHECK_CORNER) [setting CHECK_MODE func] session: $message"
    exit 1
  }
  exit 0
}

if {[catch {run_check} failures]} {
  puts "FAIL clock check could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL clocks: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clocks: pass (insertion delay at most $insertion_limit ps, skew at most $skew_limit ps)"
