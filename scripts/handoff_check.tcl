# Hand-off check of the Minyar-CE views under a small top of our own: ports, placement and route over
# the block, boundary timing of the Liberty models against flat timing, and the GDS merge
# Run: PYTHON_EXE=python3 HANDOFF_DIR=handoff HANDOFF_RTL="rtl/a.sv rtl/b.sv ..." [HANDOFF_WORK=folder] tclsh scripts/handoff_check.tcl

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir check_procs.tcl]

set timing_tolerance 10.0
set clock_pins {clk_core clk_half}

set failures 0
proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "handoff $name PASS $text"
  } else {
    puts "handoff $name FAIL $text"
    incr failures
  }
}

proc read_text {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Port tables
# Each reader returns a dict from bit name (sample_data[3], or irq for a scalar port) to direction.

proc add_port {bits_name name direction msb lsb} {
  upvar $bits_name bits
  if {$msb eq ""} {
    dict set bits $name $direction
    return
  }
  for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
    dict set bits "$name\[$index\]" $direction
  }
}

# The macros and the clock-gate cell come from their Liberty files, as in synthesis. yosys portlist
# cannot tell a one-bit vector from a scalar, and the RTL has no one-bit vector ports.
proc rtl_ports {files work} {
  global kit_lib_dir macro_cells
  set libraries [lmap macro $macro_cells {file join $kit_lib_dir $macro.lib}]
  lappend libraries [file join $kit_lib_dir asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
  set listing [file join $work rtl_ports.txt]
  file delete $listing
  run_logged [file join $work yosys.log] 300 yosys -q -p \
    "read_liberty -lib $libraries; read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top minyar_ce $files; tee -q -o $listing portlist minyar_ce"
  set bits [dict create]
  set seen_module 0
  foreach line [split [string trim [read_text $listing]] \n] {
    if {$line eq "module minyar_ce"} {
      set seen_module 1
    } elseif {$seen_module && [regexp {^(input|output|inout) \[(\d+):(\d+)\] (\w+)$} $line -> direction msb lsb name]} {
      if {$msb == 0 && $lsb == 0} {
        add_port bits $name $direction "" ""
      } else {
        add_port bits $name $direction $msb $lsb
      }
    } else {
      error "unparsed yosys port line: $line"
    }
  }
  return $bits
}

proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp -indices {(?:^|\n)module minyar_ce\s*\(([^;]*)\);} $text header names]} {
    error "no module minyar_ce in $path"
  }
  set header_ports [regexp -all -inline {[\w$]+} [string range $text {*}$names]]
  set bits [dict create]
  set declared {}
  foreach line [split [string range $text [expr {[lindex $header 1] + 1}] end] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+(?:\s*,\s*[\w$]+)*)\s*;\s*$} $line -> direction msb lsb list]} {
      error "unparsed netlist port line: $line"
    }
    foreach name [split [string map {" " ""} $list] ,] {
      add_port bits $name $direction $msb $lsb
      lappend declared $name
    }
  }
  if {[lsort $declared] ne [lsort $header_ports]} {
    error "the netlist header names [llength $header_ports] ports and declares [llength $declared]"
  }
  return $bits
}

# LEF pins: signal bits, and supply pins with their use
proc lef_ports {path} {
  set bits [dict create]
  set supplies [dict create]
  set in_macro 0
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      if {$name ne "minyar_ce"} {
        error "the LEF holds macro $name"
      }
      set in_macro 1
    } elseif {!$in_macro} {
      continue
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set direction ""
      set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      if {$direction eq ""} {
        error "LEF pin $pin has no direction"
      }
      if {$use in {POWER GROUND}} {
        dict set supplies $pin $use
      } else {
        dict set bits $pin [string tolower $direction]
      }
      set pin ""
    } elseif {[regexp {^\s*END\s+minyar_ce\s*$} $line]} {
      set in_macro 0
    }
  }
  if {[dict size $bits] == 0} {
    error "no pins of minyar_ce in $path"
  }
  return [list $bits $supplies]
}

# Liberty pins of cell minyar_ce: scalar pins, the bit pins that each bus lists, and pg_pin groups
proc liberty_ports {path} {
  set bits [dict create]
  set supplies {}
  set stack {}
  set in_cell 0
  foreach line [split [read_text $path] \n] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^\s*(cell|bus|pin|pg_pin|bundle)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      if {$group eq "cell"} {
        set in_cell [expr {$name eq "minyar_ce"}]
      }
      lappend stack [list $group $name ""]
      incr opens -1
    } elseif {[regexp {^\s*\w+\s*\([^)]*\)\s*\{} $line]} {
      lappend stack [list other "" ""]
      incr opens -1
    }
    if {[llength $stack] > 0 && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> value]} {
      lset stack end 2 [list direction $value]
    }
    if {$opens != 0 || $closes > 1} {
      error "unparsed Liberty line: $line"
    }
    if {$closes == 1} {
      lassign [lindex $stack end] group name attributes
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$in_cell && $group eq "pg_pin"} {
        lappend supplies $name
      } elseif {$in_cell && $group eq "pin" && $parent in {cell bus bundle}} {
        if {![dict exists $attributes direction]} {
          set outer [lindex $stack end 2]
          if {![dict exists $outer direction]} {
            error "Liberty pin $name has no direction"
          }
          dict set attributes direction [dict get $outer direction]
        }
        dict set bits $name [dict get $attributes direction]
      } elseif {$group eq "cell"} {
        set in_cell 0
      }
    }
  }
  if {[llength $stack] != 0} {
    error "unbalanced groups in $path"
  }
  if {[dict size $bits] == 0} {
    error "no pins of minyar_ce in $path"
  }
  return [list $bits $supplies]
}

# differences of one table against the RTL's, at most a few named
proc port_differences {label reference bits} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $reference {
    if {![dict exists $bits $name]} {
      lappend missing $name
    } elseif {[dict get $bits $name] ne $direction} {
      lappend turned "$name [dict get $bits $name]"
    }
  }
  foreach name [dict keys $bits] {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  set notes {}
  foreach {kind names} [list lacks $missing "adds" $extra "turns" $turned] {
    if {[llength $names] > 0} {
      lappend notes "$label $kind [llength $names] ([join [lrange $names 0 3] {, }])"
    }
  }
  return $notes
}

proc check_ports {views rtl_files work} {
  set reference [rtl_ports $rtl_files $work]
  set notes [port_differences netlist $reference [netlist_ports [file join $views minyar_ce.v]]]
  lassign [lef_ports [file join $views minyar_ce.lef]] lef_bits lef_supplies
  lappend notes {*}[port_differences LEF $reference $lef_bits]
  set plain_supplies {}
  foreach corner {SS TT FF} {
    lassign [liberty_ports [file join $views minyar_ce_$corner.lib]] bits supplies
    # The model lists the supplies of the LEF as plain input pins, which a top leaves open.
    foreach name [dict keys $lef_supplies] {
      if {[dict exists $bits $name]} {
        dict unset bits $name
        lappend supplies $name
        lappend plain_supplies $name
      }
    }
    lappend notes {*}[port_differences "Liberty $corner" $reference $bits]
    foreach name [lsort -unique $supplies] {
      if {![dict exists $lef_supplies $name]} {
        lappend notes "Liberty $corner has supply $name, which the LEF lacks"
      }
    }
  }
  set ports [lsort -unique [lmap name [dict keys $reference] {regsub {\[\d+\]$} $name ""}]]
  set text "[llength $ports] ports, [dict size $reference] bits in RTL, netlist, LEF and Liberty SS TT FF"
  append text "; supplies [lsort [dict keys $lef_supplies]] in the LEF"
  if {[llength $plain_supplies] > 0} {
    append text " (plain input pins in the Liberty)"
  }
  if {[llength $notes] > 0} {
    verdict ports 0 [join $notes "; "]
  } else {
    verdict ports 1 $text
  }
}

# Tool sessions
# A session marks its results with "figure", and one that does not end with "figure done" has failed.

proc session_figures {log} {
  set figures {}
  set done 0
  foreach line [split [read_text $log] \n] {
    if {[regexp {^figure (.*)$} $line -> text]} {
      if {$text eq "done"} {
        set done 1
      } else {
        lappend figures $text
      }
    }
  }
  if {!$done} {
    error "session ended early (log $log)"
  }
  return $figures
}

# Sessions that may run side by side, each {log seconds command...}. A status file records each exit.
proc run_side_by_side {jobs} {
  foreach job $jobs {
    lassign $job log seconds
    file delete $log.status
    exec sh -c {log=$1; seconds=$2; shift 2; timeout "$seconds" "$@" > "$log" 2>&1; echo $? > "$log.status"} \
      sh $log $seconds {*}[lrange $job 2 end] &
  }
  set pending [llength $jobs]
  while {$pending > 0} {
    after 2000
    set pending 0
    foreach job $jobs {
      if {![file exists [lindex $job 0].status]} {
        incr pending
      }
    }
  }
  set errors {}
  foreach job $jobs {
    set log [lindex $job 0]
    set status [string trim [read_text $log.status]]
    if {$status == 124} {
      lappend errors "[file tail $log] timed out after [lindex $job 1] s"
    } elseif {$status != 0} {
      lappend errors "[file tail $log] exited with $status"
    }
  }
  return $errors
}

proc check_layout {views work} {
  global script_dir
  set log [file join $work layout.log]
  set ::env(HANDOFF_LEF) [file join $views minyar_ce.lef]
  set ::env(HANDOFF_WORK) $work
  set errors [run_side_by_side [list [list $log 1800 openroad -threads 4 -no_init -exit \
    [file join $script_dir handoff_layout.tcl]]]]
  if {[llength $errors] > 0} {
    error [join $errors "; "]
  }
  set placement {}
  set route {}
  set buses {}
  foreach figure [session_figures $log] {
    switch -regexp -matchvar match -- $figure {
      {^placement (pass|fail) (.*)$} {
        lappend placement [lrange $match 1 2]
      }
      {^route violations (\d+) unrouted (\d+)(.*)$} {
        lassign $match -> violations unrouted names
        set route [list $violations $unrouted [string trim $names]]
      }
      {^bus (\S+) (pass|fail) (.*)$} {
        lappend buses [lrange $match 1 3]
      }
      default {
        error "unparsed layout figure: $figure"
      }
    }
  }
  if {[llength $placement] == 0 || [llength $route] == 0 || [llength $buses] == 0} {
    error "the layout session gave no placement, route or bus figures"
  }
  set failed [lsearch -all -inline -index 0 $placement fail]
  if {[llength $failed] > 0} {
    verdict placement 0 [join [lmap entry $failed {lindex $entry 1}] "; "]
  } else {
    verdict placement 1 "block at R0 on the top's grid, [lindex $placement 0 1] top cells legal"
  }
  lassign $route violations unrouted names
  set detours [lsearch -all -inline -index 1 $buses fail]
  set text "$violations violations, $unrouted nets unrouted, [expr {[llength $buses] - [llength $detours]}] of\
    [llength $buses] buses straight on reserved M7 tracks over the block"
  if {[llength $detours] > 0} {
    append text "; [join [lmap entry $detours {concat [lindex $entry 0] [lindex $entry 2]}] {; }]"
  }
  if {$unrouted > 0} {
    append text "; unrouted $names"
  }
  verdict route [expr {$violations == 0 && $unrouted == 0 && [llength $detours] == 0}] $text
}

# Timing: each wired block pin's worst slack with the Liberty model and flat, compared pin by pin
proc port_group {name direction} {
  if {$name eq "irq"} {
    return "axil output"
  }
  return "[lindex [split $name _] 0] $direction"
}

proc check_timing {views work} {
  global script_dir timing_tolerance clock_pins
  set pin_list [read_text [file join $work handoff_top_pins.txt]]
  set jobs {}
  foreach corner {SS FF} {
    foreach view {liberty flat} {
      lappend jobs [list [file join $work timing_${corner}_$view.log] 1200 env HANDOFF_DIR=$views \
        HANDOFF_WORK=$work HANDOFF_CORNER=$corner HANDOFF_VIEW=$view sta -no_init -exit \
        [file join $script_dir handoff_timing.tcl]]
    }
  }
  set errors [run_side_by_side $jobs]
  if {[llength $errors] > 0} {
    error [join $errors "; "]
  }

  set table [open [file join $work handoff_timing.rpt] w]
  foreach {corner check} {SS setup FF hold} {
    set slacks [dict create]
    foreach view {liberty flat} {
      foreach figure [session_figures [file join $work timing_${corner}_$view.log]] {
        if {[regexp {^pin (\S+) (input|output) (-?[\d.]+) (\S+) (\S+)$} $figure -> name direction slack]} {
          dict set slacks $name $view $slack
        } elseif {[regexp {^pin (\S+) (input|output) (none|unconstrained)$} $figure -> name direction slack]} {
          dict set slacks $name $view $slack
        } else {
          error "unparsed timing figure: $figure"
        }
      }
    }
    set problems {}
    set groups [dict create]
    set worst_difference 0.0
    foreach line [split [string trim $pin_list] \n] {
      lassign $line name direction
      if {$name in $clock_pins} {
        continue
      }
      foreach view {liberty flat} {
        if {![dict exists $slacks $name $view]} {
          error "the $corner $view session gave no figure for $name"
        }
      }
      set liberty [dict get $slacks $name liberty]
      set flat [dict get $slacks $name flat]
      set group [port_group $name $direction]
      if {$check eq "hold" && [string match rst_* $name] && $liberty eq "none" && $flat eq "none"} {
        continue
      }
      if {![string is double -strict $liberty] || ![string is double -strict $flat]} {
        lappend problems "$name unconstrained (Liberty $liberty, flat $flat)"
        continue
      }
      set difference [expr {$liberty - $flat}]
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
      }
      if {abs($difference) > $timing_tolerance} {
        lappend problems [format "%s %+.1f ps" $name $difference]
      }
      if {![dict exists $groups $group]} {
        dict set groups $group [list $liberty $flat $difference 0]
      }
      lassign [dict get $groups $group] group_liberty group_flat group_difference count
      dict set groups $group [list [expr {min($group_liberty, $liberty)}] [expr {min($group_flat, $flat)}] \
        [expr {abs($difference) > abs($group_difference) ? $difference : $group_difference}] [incr count]]
    }
    puts $table [format "%s %s, worst slack per port group (ps)" $corner $check]
    puts $table [format "  %-16s %5s %9s %9s %9s" group pins Liberty flat "worst diff"]
    dict for {group entry} $groups {
      lassign $entry group_liberty group_flat group_difference count
      puts $table [format "  %-16s %5d %9.1f %9.1f %+9.1f" $group $count $group_liberty $group_flat $group_difference]
    }
    set text [format "%d pins, worst Liberty minus flat %+.1f ps" [llength [dict keys $slacks]] $worst_difference]
    if {[llength $problems] > 0} {
      append text ", over ${timing_tolerance} ps or unconstrained: [join [lrange $problems 0 5] {, }]"
      if {[llength $problems] > 6} {
        append text " and [expr {[llength $problems] - 6}] more"
      }
    }
    verdict "timing $corner $check" [expr {[llength $problems] == 0}] $text
  }
  close $table
}

proc check_gds {views work} {
  global script_dir
  if {![info exists ::env(PYTHON_EXE)] || $::env(PYTHON_EXE) eq ""} {
    error "PYTHON_EXE is not set"
  }
  set log [file join $work gds.log]
  set errors [run_side_by_side [list [list $log 900 $::env(PYTHON_EXE) [file join $script_dir handoff_gds.py] \
    [file join $work handoff_top.def] [file join $views minyar_ce.lef] [file join $views minyar_ce.gds] \
    [file join $views minyar_ce_empty_cells.txt] [file join $work handoff_top.gds]]]]
  if {[llength $errors] > 0} {
    error [join $errors "; "]
  }
  set counts [dict create]
  foreach figure [session_figures $log] {
    if {![regexp {^(cells|duplicates|empty|missing|orphans) (\d+)\s*(.*)$} $figure -> key count names]} {
      error "unparsed GDS figure: $figure"
    }
    dict set counts $key [list $count $names]
  }
  foreach key {cells duplicates empty missing orphans} {
    if {![dict exists $counts $key]} {
      error "the GDS session gave no $key figure"
    }
  }
  set text "[lindex [dict get $counts cells] 0] cells, [lindex [dict get $counts duplicates] 0] duplicate names,\
    [lindex [dict get $counts empty] 0] empty (listed SRAM cells)"
  foreach key {duplicates missing orphans} {
    lassign [dict get $counts $key] count names
    if {$count > 0} {
      append text "; $key: $names"
    }
  }
  verdict gds [expr {[lindex [dict get $counts duplicates] 0] == 0 && [lindex [dict get $counts missing] 0] == 0 &&
    [lindex [dict get $counts orphans] 0] == 0}] $text
}

# checks
if {![info exists ::env(HANDOFF_DIR)] || ![info exists ::env(HANDOFF_RTL)]} {
  puts "handoff setup FAIL HANDOFF_DIR and HANDOFF_RTL must be set"
  puts "HANDOFF FAIL"
  exit 1
}
set views [file normalize $::env(HANDOFF_DIR)]
set rtl_files [lmap path $::env(HANDOFF_RTL) {file normalize $path}]
set work [file normalize [setting HANDOFF_WORK [file join $views check]]]
file mkdir $work
set started [clock seconds]

foreach tool {yosys openroad sta timeout} {
  if {[auto_execok $tool] eq ""} {
    verdict setup 0 "$tool is not on PATH"
  }
}
if {![info exists ::env(PYTHON_EXE)] || $::env(PYTHON_EXE) eq ""} {
  verdict setup 0 "PYTHON_EXE is not set: the GDS merge needs a Python with KLayout's module (klayout.db)"
} elseif {[catch {exec $::env(PYTHON_EXE) -c "import klayout.db" 2>@1} message]} {
  verdict setup 0 "PYTHON_EXE ($::env(PYTHON_EXE)) cannot import klayout.db: [lindex [split [string trim $message] \n] end]"
}
foreach name {minyar_ce.lef minyar_ce_SS.lib minyar_ce_TT.lib minyar_ce_FF.lib minyar_ce.v minyar_ce.gds
    minyar_ce_empty_cells.txt} {
  if {![file readable [file join $views $name]]} {
    verdict setup 0 "[file join $views $name] is missing"
  }
}
foreach corner {SS FF} {
  if {![file readable [file join $views minyar_ce_$corner.spef]] && ![file readable [file join $views minyar_ce.spef]]} {
    verdict setup 0 "neither minyar_ce_$corner.spef nor minyar_ce.spef is in $views"
  }
}

if {[catch {check_ports $views $rtl_files $work} message]} {
  verdict ports 0 $message
}
if {[catch {check_layout $views $work} message]} {
  verdict placement 0 $message
  verdict route 0 "not judged"
}
if {[catch {check_timing $views $work} message]} {
  verdict timing 0 $message
}
if {[catch {check_gds $views $work} message]} {
  verdict gds 0 $message
}

puts "handoff time [expr {[clock seconds] - $started}] s, work folder $work"
if {$failures == 0} {
  puts "HANDOFF PASS"
} else {
  puts "HANDOFF FAIL"
  exit 1
}
