# Four-state Icarus simulation of the register port of minyar_ce against a core reset
# Run from the repository root:
#   tclsh scripts/port_reset_sim.tcl [-checkout DIR] [-work DIR] [-cmul N] [-seconds N]
#     [-param NAME=VALUE]... [-trace 1]

package require json
source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set checkout .
set work build/port_reset
set cmul 4
set run_seconds 600
set bench tb/port_reset_tb.sv
set parameters {}
set trace 0
foreach {option value} $argv {
  switch -- $option {
    -checkout {set checkout $value}
    -work {set work $value}
    -cmul {set cmul $value}
    -seconds {set run_seconds $value}
    -param {lappend parameters $value}
    -trace {set trace $value}
    default {
      puts "FAIL port-reset: unknown option $option"
      exit 1
    }
  }
}

proc run_check {} {
  global checkout work cmul run_seconds bench parameters trace

  require_tools {yosys iverilog vvp timeout}
  if {![string is integer -strict $cmul] || $cmul < 1 || $cmul > 4} {
    error "NUM_CMUL $cmul is not 1 to 4"
  }

  # RTL of the checkout, as its design.json lists it
  set design_file [file join $checkout design.json]
  if {![file readable $design_file]} {
    error "$design_file is missing"
  }
  set handle [open $design_file]
  set design [json::json2dict [read $handle]]
  close $handle
  set top [dict get $design top]
  set sources {}
  foreach path [dict get $design files] {
    set path [file join $checkout $path]
    if {![file readable $path]} {
      error "source $path is missing"
    }
    lappend sources [file normalize $path]
  }
  set includes {}
  foreach folder [dict get $design inc] {
    lappend includes -I [file normalize [file join $checkout $folder]]
  }
  if {![file readable $bench]} {
    error "bench $bench is missing (run from the repository root)"
  }
  set macro_models [lsort [glob -nocomplain tb/macros/*.v]]
  if {[llength $macro_models] == 0} {
    error "no macro models in tb/macros"
  }
  set macro_models [lmap path $macro_models {file normalize $path}]

  # The clock gate wrapper needs the kit's ICG cell, taken from its model with the latch primitive.
  file mkdir $work
  set work [file normalize $work]
  set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if {![file readable $kit]} {
    error "kit cell model $kit is missing"
  }
  set handle [open $kit]
  set text [read $handle]
  close $handle
  if {![regexp {primitive altos_latch \(.*?endprimitive} $text latch]
      || ![regexp {module ICGx1_ASAP7_75t_R \(.*?endmodule} $text gate]
      || ![regexp {^(module ICGx1_ASAP7_75t_R \([^)]*\);\s*output[^;]*;\s*input[^;]*;)} $gate -> gate_ports]} {
    error "no ICGx1_ASAP7_75t_R model in $kit"
  }
  set cells [file join $work cells.v]
  set handle [open $cells w]
  puts $handle "$latch\n\n$gate"
  close $handle
  set stub [file join $work icg_stub.v]
  set handle [open $stub w]
  puts $handle "$gate_ports\nendmodule"
  close $handle

  # Icarus 13 rejects an enum variable assigned from a conditional without a cast, which the RTL uses,
  # so Yosys elaborates the RTL first and Icarus simulates its flat Verilog. The macros and the ICG cell
  # stay black boxes there and get their models back in Icarus.
  set converted [file join $work $top.v]
  file delete -force $converted
  set script [file join $work convert.ys]
  set handle [open $script w]
  puts $handle "read_verilog -lib $stub $macro_models"
  puts $handle "read_slang -G NUM_CMUL=$cmul --top $top $includes $sources"
  puts $handle "hierarchy -top $top"
  puts $handle "proc"
  puts $handle "bwmuxmap"
  puts $handle "demuxmap"
  puts $handle "opt_clean"
  puts $handle "write_verilog -noattr $converted"
  close $handle
  set started [clock milliseconds]
  run_logged [file join $work yosys.log] 600 yosys -q -s $script
  if {![file readable $converted]} {
    error "Yosys wrote no $converted (log [file join $work yosys.log])"
  }

  # build and run, with the bench's delays, sweeps and limits overridden by -param
  set overrides [list -Pport_reset_tb.NUM_CMUL=$cmul]
  foreach parameter $parameters {
    if {![regexp {^[A-Z_0-9]+=-?\d+$} $parameter]} {
      error "-param $parameter is not NAME=INTEGER"
    }
    lappend overrides -Pport_reset_tb.$parameter
  }
  set plusargs [expr {$trace ? "+trace" : ""}]
  set image [file join $work port_reset.vvp]
  file delete -force $image
  run_logged [file join $work iverilog.log] 600 iverilog -g2012 -o $image -s port_reset_tb \
    {*}$overrides $cells {*}$macro_models $converted [file normalize $bench]
  if {![file readable $image]} {
    error "iverilog wrote no image (log [file join $work iverilog.log])"
  }
  set built [expr {([clock milliseconds] - $started) / 1000.0}]
  set log [file join $work sim.log]
  set started [clock milliseconds]
  set status [catch {exec timeout $run_seconds vvp -n $image {*}$plusargs >& $log} message options]
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  set handle [open $log]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  # The bench prints every failing fall, a line for each case and a verdict last.
  set case_lines {}
  set detail_lines {}
  set verdict ""
  set fatal ""
  foreach line $lines {
    if {[regexp {^case \d} $line]} {
      lappend case_lines $line
    } elseif {[regexp {^(fail|trace)[ :]} $line]} {
      lappend detail_lines $line
    } elseif {[regexp {^PORT RESET (PASS|FAIL)$} $line -> verdict]} {
    } elseif {$fatal eq "" && [regexp {^fatal:|ERROR|Error|error:} $line]} {
      set fatal $line
    }
  }
  foreach line $detail_lines {
    puts "  $line"
  }
  foreach line $case_lines {
    puts "port-reset $line"
  }
  puts [format "port-reset: built in %.1f s, simulated in %.1f s (log %s)" $built $seconds $log]
  if {$status != 0} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
      return "FAIL port-reset: the simulation timed out after $run_seconds s (log $log)"
    }
    return "FAIL port-reset: the simulation crashed: $message (log $log)"
  }
  if {$fatal ne ""} {
    return "FAIL port-reset: $fatal (log $log)"
  }
  if {[llength $case_lines] != 3 || $verdict eq ""} {
    return "FAIL port-reset: the simulation ended without its three case lines and verdict (log $log)"
  }
  set failed [llength [lsearch -all -regexp $case_lines {: FAIL}]]
  if {$failed > 0} {
    return "FAIL port-reset: $failed of 3 cases failed at NUM_CMUL $cmul"
  }
  if {$verdict ne "PASS" || [llength [lsearch -all -regexp $detail_lines {^fail}]] > 0} {
    return "FAIL port-reset: every case passed, but the bench failed at NUM_CMUL $cmul (log $log)"
  }
  return "port-reset: PASS, 3 cases at NUM_CMUL $cmul"
}

if {[catch {run_check} summary]} {
  puts "FAIL port-reset could not run: $summary"
  exit 1
}
puts $summary
if {[string match FAIL* $summary]} {
  exit 1
}
