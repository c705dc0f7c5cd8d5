# Reset runs of the Minyar-CE testbench from random register values, on ten Verilator seeds
# Run from the repository root: tclsh scripts/reset_random.tcl [-rtl DIR | -files LIST] [-work DIR] [-threads N]

package require json
source [file join [file dirname [file normalize [info script]]] check_procs.tcl]

set rtl_dir ""
set file_list ""
set work build/reset_random
set threads 4
set seeds {1 2 3 4 5 6 7 8 9 10}
set build_seconds 3600
set run_seconds 300
foreach {option value} $argv {
  switch -- $option {
    -rtl {set rtl_dir $value}
    -files {set file_list $value}
    -work {set work $value}
    -threads {set threads $value}
    -seeds {set seeds $value}
    default {
      puts "FAIL reset-random: unknown option $option"
      exit 1
    }
  }
}

# The reset tests and the cases they read. The resets run is repeated with each start reset alone at its
# minimum length.
set tests {resets registers}
set extra_runs {{resets +start_reset=core} {resets +start_reset=half}}
set cases {channels_r1 workload}

proc run_check {} {
  global rtl_dir file_list work threads seeds build_seconds run_seconds tests extra_runs cases

  require_tools {verilator timeout make}
  if {![file readable design.json]} {
    error "design.json is missing (run from the repository root)"
  }
  set handle [open design.json]
  set design [json::json2dict [read $handle]]
  close $handle
  set bench [dict get $design bench]

  # RTL as design.json lists it, or from another folder or list
  set rtl [dict get $design files]
  if {$file_list ne ""} {
    set handle [open $file_list]
    set rtl [split [string trim [read $handle]] "\n"]
    close $handle
  } elseif {$rtl_dir ne ""} {
    set moved {}
    foreach path $rtl {
      lappend moved [file join $rtl_dir [file tail $path]]
    }
    set rtl $moved
  }
  set sources {}
  foreach path [concat $rtl [dict get $bench files]] {
    if {![file readable $path]} {
      error "source $path is missing"
    }
    lappend sources [file normalize $path]
  }
  set macro_models [lsort [glob -nocomplain tb/macros/*.v]]
  if {[llength $macro_models] == 0} {
    error "no macro models in tb/macros"
  }
  foreach name $cases {
    foreach part {config seq pairs coef fit} {
      if {![file readable tests/cases/$name/$part.hex]} {
        error "case file tests/cases/$name/$part.hex is missing"
      }
    }
  }

  # runs of design.json that test resets
  set runs {}
  foreach test $tests {
    set found ""
    foreach entry [dict get $bench plusargs] {
      if {[lsearch -exact $entry +test=$test] >= 0} {
        set found $entry
      }
    }
    if {$found eq ""} {
      error "design.json has no run +test=$test"
    }
    lappend runs $found
    foreach extra $extra_runs {
      if {[lindex $extra 0] eq $test} {
        lappend runs [concat $found [lrange $extra 1 end]]
      }
    }
  }
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]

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
      || ![regexp {module ICGx1_ASAP7_75t_R \(.*?endmodule} $text gate]} {
    error "no ICGx1_ASAP7_75t_R model in $kit"
  }
  set cells [file join $work cells.v]
  set handle [open $cells w]
  puts $handle "$latch\n\n$gate"
  close $handle

  # one build
  set defines {}
  set includes {}
  foreach source [list $design $bench] {
    if {[dict exists $source defines] && [dict get $source defines] ne "null"} {
      foreach define [dict get $source defines] {
        lappend defines -D$define
      }
    }
    foreach folder [dict get $source inc] {
      lappend includes -I[file normalize $folder]
    }
  }
  set timescale 1ns/1ps
  if {[dict exists $bench timescale]} {
    set timescale [dict get $bench timescale]
  }
  # The bench's main process becomes one C++ function of about 200,000 lines, which gcc takes a quarter
  # of an hour to compile at -O1 and a minute at -O0, so the per-cycle code is built at -O0.
  file delete -force [file join $work obj]
  set started [clock seconds]
  run_logged [file join $work build.log] $build_seconds \
    verilator --binary --timing --assert --timescale $timescale -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j $threads --output-groups $threads --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir [file join $work obj] --top-module [dict get $bench top] \
    -o bench {*}$defines {*}$includes $cells {*}$macro_models {*}$sources
  set image [file join $work obj bench]
  if {![file executable $image]} {
    error "the build left no bench (log [file join $work build.log])"
  }
  puts "reset-random: bench built in [expr {[clock seconds] - $started}] s, [llength $runs] runs a seed"

  # each seed, every reset run
  set failed {}
  set started [clock seconds]
  foreach seed $seeds {
    set results {}
    set problems {}
    foreach run $runs {
      set name [regsub -all {\+test=|\+seed=\d+|\+} $run ""]
      set name [join $name " "]
      set log [file join $work seed$seed.[string map {" " . = _} $name].log]
      set begun [clock milliseconds]
      set status [catch {exec timeout $run_seconds $image +verilator+rand+reset+2 +verilator+seed+$seed {*}$run \
        +period_ns=$period >& $log} message options]
      set seconds [format %.1f [expr {([clock milliseconds] - $begun) / 1000.0}]]
      set handle [open $log]
      set lines [split [string trim [read $handle]] "\n"]
      close $handle

      # The bench's last line must be BENCH PASS, with no failure or assertion message before it.
      set last ""
      set first_error ""
      foreach line $lines {
        if {[regexp {^- } $line] || [string trim $line] eq ""} {
          continue
        }
        set last $line
        if {$first_error eq "" && [regexp {BENCH FAIL|%Error|%Fatal|Assertion failed|\$error} $line]} {
          set first_error $line
        }
      }
      if {$status != 0} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
          set problem "timed out after $run_seconds s"
        } elseif {$first_error ne ""} {
          set problem $first_error
        } else {
          set problem "crashed: $message"
        }
      } elseif {$first_error ne ""} {
        set problem $first_error
      } elseif {$last ne "BENCH PASS"} {
        set problem "ended without BENCH PASS: $last"
      } else {
        set problem ""
      }
      if {$problem ne ""} {
        lappend problems "$name: $problem (log $log)"
      }
      lappend results "$name [expr {$problem eq "" ? "pass" : "FAIL"}] $seconds s"
    }
    if {[llength $problems] == 0} {
      puts "seed $seed: pass ([join $results {, }])"
    } else {
      lappend failed $seed
      puts "seed $seed: FAIL ([join $results {, }])"
      foreach problem $problems {
        puts "  $problem"
      }
    }
  }
  set elapsed [expr {[clock seconds] - $started}]
  if {[llength $failed] > 0} {
    return "FAIL reset-random: [llength $failed] of [llength $seeds] seeds failed (seeds [join $failed {, }]), runs took $elapsed s"
  }
  return "reset-random: pass, [llength $seeds] seeds of [llength $runs] runs from random register values in $elapsed s"
}

if {[catch {run_check} summary]} {
  puts "FAIL reset-random could not run: $summary"
  exit 1
}
puts $summary
if {[string match FAIL* $summary]} {
  exit 1
}
