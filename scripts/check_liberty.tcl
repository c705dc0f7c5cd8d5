# Hand-off Liberty model of one corner against the final netlist and the clock check
# Run: CHECK_LIBERTY=minyar_ce_SS.lib CHECK_CORNER=SS CHECK_NETLIST=minyar_ce.v CHECK_PHYSICAL_NETLIST=minyar_ce_physical.v
#      CHECK_FIGURES=clock_tree_SS.txt CHECK_CLOCKS=check_clocks.txt sta -no_init -no_splash -exit scripts/check_liberty.tcl

source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set cell_name minyar_ce
set clock_tolerance 5.0
set figure_tolerance 0.01
set listed_failures 20

proc read_text {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Ports and timing groups of the model, as {header text library name types {name {width from to}}
# ports {name {kind direction bus_type}} arcs {pin {{type related values}}} clock_pins {names}
# pg_pins {name pg_type}}.
# The values of an arc are {edge value} of its scalar tables. Any line outside this form stops the check.
proc read_model {path} {
  set text [read_text $path]
  set header ""
  set start [string first "/*" $text]
  if {$start >= 0 && [string trim [string range $text 0 $start-1]] eq ""} {
    set header [string range $text $start+2 [string first "*/" $text]-1]
  }
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text " " text
  set library ""
  set cell ""
  set types {}
  set ports {}
  set arcs {}
  set clock_pins {}
  set pg_pins {}
  set stack {}
  set arc {}
  set table ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set parent [lindex $stack end]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch -- $group {
        library {
          set library $name
        }
        cell {
          set cell $name
        }
        bus {
          dict set ports $name [dict create kind bus direction "" bus_type ""]
        }
        pin {
          if {[lindex $parent 0] eq "cell"} {
            dict set ports $name [dict create kind pin direction "" bus_type ""]
          }
        }
        pg_pin {
          if {[lindex $parent 0] eq "cell"} {
            dict set pg_pins $name ""
          }
        }
        timing {
          set arc [dict create type "" related "" values {}]
        }
        default {
          set table $group
        }
      }
    } elseif {$line eq "\}"} {
      if {[llength $stack] == 0} {
        error "[file tail $path] line $number closes a group that was never opened"
      }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        dict lappend arcs [lindex $stack end 1] $arc
      }
      set table ""
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
      lassign $parent group name
      if {$group eq "type" && $attribute in {bit_width bit_from bit_to}} {
        dict set types $name $attribute $value
      } elseif {$group in {bus pin} && $attribute in {direction bus_type} && [dict exists $ports $name]} {
        dict set ports $name $attribute $value
      } elseif {$group eq "pg_pin" && $attribute eq "pg_type" && [dict exists $pg_pins $name]} {
        dict set pg_pins $name $value
      } elseif {$group eq "pin" && $attribute eq "clock" && $value eq "true"} {
        lappend clock_pins $name
      } elseif {$group eq "timing" && $attribute eq "timing_type"} {
        dict set arc type $value
      } elseif {$group eq "timing" && $attribute eq "related_pin"} {
        dict set arc related $value
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
      if {$attribute eq "values" && [lindex $stack end-1 0] eq "timing"} {
        dict lappend arc values $table [string trim $value {"}]
      }
    } else {
      error "[file tail $path] line $number not understood: $line"
    }
  }
  if {[llength $stack] != 0} {
    error "[file tail $path] ends inside a group"
  }
  return [dict create header $header library $library cell $cell types $types ports $ports arcs $arcs \
    clock_pins $clock_pins pg_pins $pg_pins]
}

# Top ports of the netlist as {name {direction width from to}}, from the declarations that follow
# the module's port list
proc netlist_ports {path module} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set handle [open $path]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module \\(" $line]
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction range from to name]} {
      if {$range eq ""} {
        dict set ports $name [list $direction 1 "" ""]
      } else {
        dict set ports $name [list $direction [expr {abs($from - $to) + 1}] $from $to]
      }
    } elseif {[dict size $ports] > 0 || [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $handle
  if {[dict size $ports] == 0} {
    error "[file tail $path] declares no ports in module $module"
  }
  return $ports
}

proc bits {name width from to} {
  if {$width == 1 && $from eq ""} {
    return [list $name]
  }
  set step [expr {$from > $to ? -1 : 1}]
  set names {}
  for {set index $from} {$index != $to + $step} {incr index $step} {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc run_check {} {
  global cell_name clock_tolerance figure_tolerance listed_failures
  foreach name {CHECK_LIBERTY CHECK_CORNER CHECK_NETLIST CHECK_PHYSICAL_NETLIST CHECK_FIGURES CHECK_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set path $::env(CHECK_LIBERTY)
  set corner $::env(CHECK_CORNER)
  set failures {}

  # the netlist on the corner's cells, then the model as OpenSTA reads it
  if {![file readable $path]} {
    error "$path is missing"
  }
  suppress_msg 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $cell_name
  if {[catch {read_liberty $path} message]} {
    return [list "read_liberty fails on [file tail $path]: $message"]
  }
  set model [read_model $path]
  set library [dict get $model library]
  if {$library ne "${cell_name}_$corner" || [dict get $model cell] ne $cell_name} {
    lappend failures "[file tail $path] holds $library/[dict get $model cell], expected ${cell_name}_$corner/$cell_name"
  }
  if {[llength [get_lib_cells -quiet $library/$cell_name]] != 1} {
    error "OpenSTA finds no cell $library/$cell_name"
  }
  set header [dict get $model header]
  if {![regexp -nocase {typical view} $header] || ![regexp {estimate} $header]} {
    lappend failures "the header comment does not say that the SRAM figures are estimates from a typical view"
  }
  if {![regexp {BUFx4} $header] || ![regexp {driving cell} $header]} {
    lappend failures "the header comment does not say that the clock tree paths include the BUFx4 driving cell"
  }
  set served [expr {$corner eq "FF" ? "earliest arrival, for hold" : "latest arrival, for setup"}]
  if {![regexp {derates} $header] || [string first $served [regsub -all {\s*\n\s*\*\s*} $header " "]] < 0} {
    lappend failures "the header comment does not say that the arcs are derated and that the clock to output arcs\
      hold the $served"
  }

  # ports against the netlist: name, direction and bus width
  set netlist [netlist_ports $::env(CHECK_NETLIST) $cell_name]
  set model_ports {}
  dict for {name port} [dict get $model ports] {
    set direction [dict get $port direction]
    if {[dict get $port kind] eq "pin"} {
      dict set model_ports $name [list $direction 1 "" ""]
    } else {
      set type [dict get $port bus_type]
      if {![dict exists $model types $type bit_width]} {
        lappend failures "bus $name has no type $type"
        continue
      }
      set width [dict get $model types $type bit_width]
      set from [dict get $model types $type bit_from]
      set to [dict get $model types $type bit_to]
      dict set model_ports $name [list $direction $width $from $to]
    }
  }
  dict for {name port} $netlist {
    if {![dict exists $model_ports $name]} {
      lappend failures "port $name ([lindex $port 0], width [lindex $port 1]) is missing from the model"
    } elseif {[dict get $model_ports $name] ne $port} {
      lappend failures "port $name is {[dict get $model_ports $name]} in the model, {$port} in the netlist"
    }
  }
  dict for {name port} $model_ports {
    if {![dict exists $netlist $name]} {
      lappend failures "the model has a port $name that the netlist lacks"
    }
  }

  # supply pins: the ports that only the netlist with supplies has
  set supplies {}
  foreach name [dict keys [netlist_ports $::env(CHECK_PHYSICAL_NETLIST) $cell_name]] {
    if {![dict exists $netlist $name]} {
      lappend supplies $name
    }
  }
  set supplies [lsort $supplies]
  set pg_pins [dict get $model pg_pins]
  if {[lsort [dict keys $pg_pins]] ne $supplies} {
    lappend failures "the model's supply pins are {[lsort [dict keys $pg_pins]]}, the netlist's {$supplies}"
  }
  dict for {name type} $pg_pins {
    if {$type ni {primary_power primary_ground}} {
      lappend failures "supply pin $name has pg_type '$type'"
    }
  }

  # arcs: setup and hold at every input, clock to output at every output, clock tree paths at the clocks
  set clock_pins [lsort [dict get $model clock_pins]]
  if {$clock_pins ne {clk_core clk_half}} {
    lappend failures "the model's clock pins are {$clock_pins}, expected clk_core and clk_half"
  }
  set arcs [dict get $model arcs]
  set counts {input 0 output 0}
  set missing 0
  set unconnected {}
  set tied {}
  dict for {name port} $netlist {
    lassign $port direction width from to
    if {$name in $clock_pins} {
      continue
    }
    foreach bit [bits $name $width $from $to] {
      set types [lmap arc [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : {}}] {dict get $arc type}]
      set needed [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
      set absent {}
      foreach type $needed {
        if {$type ni $types} {
          lappend absent $type
        }
      }
      # An input that reaches no pin, or an output driven by a tie cell, has no arc to give.
      set net [get_nets -quiet $bit]
      set loads {}
      set drivers {}
      if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      }
      if {[llength $absent] > 0 && $direction eq "input" && [llength $loads] == 0} {
        lappend unconnected $bit
      } elseif {[llength $absent] > 0 && $direction eq "output" && [llength $drivers] == 1
          && [regexp {^TIE} [get_property [get_cells -of_objects $drivers] ref_name]]} {
        lappend tied $bit
      } elseif {[llength $absent] > 0} {
        incr missing
        if {$missing <= $listed_failures} {
          lappend failures "$direction $bit has no [join $absent { or }] arc"
        }
      } else {
        dict incr counts $direction
      }
    }
  }
  if {$missing > $listed_failures} {
    lappend failures "[expr {$missing - $listed_failures}] more ports lack arcs, $missing in all"
  }

  # Clock tree paths against the session's figures with the clock ports' BUFx4, and those against the
  # clock check at the corners that it measures
  set figures {}
  foreach line [split [string trim [read_text $::env(CHECK_FIGURES)]] \n] {
    if {![regexp {^(\S+) ideal (\S+) (\S+) (\S+) (\S+) driven (\S+) (\S+) (\S+) (\S+)$} $line -> clock \
        ideal_min_rise ideal_max_rise ideal_min_fall ideal_max_fall min_rise max_rise min_fall max_fall]} {
      error "[file tail $::env(CHECK_FIGURES)] line not understood: $line"
    }
    dict set figures $clock [dict create min_rise $min_rise max_rise $max_rise min_fall $min_fall \
      max_fall $max_fall ideal [list $ideal_min_rise $ideal_max_rise]]
  }
  set clock_check [read_text $::env(CHECK_CLOCKS)]
  if {[regexp -line {^FAIL clock check could not run.*$} $clock_check message]} {
    error "the clock check did not run: $message"
  }
  set measured {}
  foreach {line row_corner clock flops earliest latest} [regexp -all -inline -line \
      {^(SS|TT|FF)\s+(\S+)\s+([0-9]+)\s+([-0-9.]+)\s+([-0-9.]+)$} $clock_check] {
    dict set measured $row_corner $clock [list $earliest $latest]
  }
  if {[dict size $measured] == 0} {
    error "the clock check output gives no insertion figures"
  }
  foreach clock {clk_core clk_half} {
    if {![dict exists $figures $clock]} {
      error "no clock tree figures for $clock"
    }
    set liberty {}
    foreach arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {
      if {[regexp {^(min|max)_clock_tree_path$} [dict get $arc type] -> side]} {
        foreach {table value} [dict get $arc values] {
          if {[regexp {^cell_(rise|fall)$} $table -> edge]} {
            dict set liberty ${side}_$edge $value
          }
        }
      }
    }
    foreach key {min_rise max_rise min_fall max_fall} {
      if {![dict exists $liberty $key]} {
        lappend failures "$clock has no [string map {_ " clock tree path, cell_"} $key] value"
      } elseif {abs([dict get $liberty $key] - [dict get $figures $clock $key]) > $figure_tolerance} {
        lappend failures "$clock $key is [dict get $liberty $key] ps in the model, [dict get $figures $clock $key] ps\
          measured with the BUFx4 on the clock port"
      }
    }
    if {[dict size $liberty] != 4} {
      continue
    }
    set model_min [dict get $liberty min_rise]
    set model_max [dict get $liberty max_rise]
    lassign [dict get $figures $clock ideal] ideal_min ideal_max
    set line [format "%s %s: model %.1f / %.1f ps (rise, with the BUFx4 on the clock port, which adds %.1f / %.1f ps)" \
      $corner $clock $model_min $model_max [expr {$model_min - $ideal_min}] [expr {$model_max - $ideal_max}]]
    if {[dict exists $measured $corner $clock]} {
      lassign [dict get $measured $corner $clock] earliest latest
      append line [format ", clock check %.1f / %.1f ps (model %+.1f / %+.1f)" $earliest $latest \
        [expr {$model_min - $earliest}] [expr {$model_max - $latest}]]
      if {abs($model_min - $earliest) > $clock_tolerance || abs($model_max - $latest) > $clock_tolerance} {
        lappend failures "$clock insertion in the model differs from the clock check by more than $clock_tolerance ps\
          at $corner"
      }
    } elseif {$corner in {SS FF}} {
      lappend failures "the clock check gives no insertion of $clock at $corner"
    } else {
      append line ", no clock check figure at $corner"
    }
    puts $line
  }

  puts "model [file tail $path]: $library/[dict get $model cell], [dict size $model_ports] ports and buses\
    against [dict size $netlist] in the netlist"
  puts "arcs: [dict get $counts input] input bits with setup and hold, [dict get $counts output] output bits\
    with clock to output, clock tree paths on [join $clock_pins { and }], supply pins [join [dict keys $pg_pins]]"
  puts "without arcs: [llength $unconnected] unconnected inputs ([join $unconnected]), [llength $tied] tied\
    outputs ([join $tied])"
  return $failures
}

if {[catch {run_check} failures]} {
  puts "FAIL Liberty check could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL Liberty: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Liberty $::env(CHECK_CORNER): pass"
