# Procedures shared by the Minyar-CE check scripts

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_cells {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

proc require_tools {names} {
  foreach name $names {
    if {[auto_execok $name] eq ""} {
      error "$name is not installed or not on PATH"
    }
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# tool run with a time limit and a log
proc run_logged {log seconds args} {
  set status [catch {exec timeout $seconds {*}$args >& $log} message options]
  if {$status == 0} {
    return
  }
  set code [dict get $options -errorcode]
  set tail [exec tail -n 12 $log]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
    error "[file tail [lindex $args 0]] timed out after $seconds s (log $log)\n$tail"
  }
  error "[file tail [lindex $args 0]] failed (log $log): $message\n$tail"
}

# Liberty files of one corner
proc corner_libraries {corner} {
  global kit_lib_dir macro_cells
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $kit_lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macro_cells {
    lappend files $kit_lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "Liberty file $file is missing"
    }
  }
  return $files
}

# Gate-level simulation models

# The kit has behavioural models of its RVT cells only, so the LVT and SLVT cells get renamed copies.
# Flops and latches get 10 ps from clock to output: with zero delay, a flop behind more clock buffers
# than its neighbour takes the neighbour's new value on the same edge.
proc build_cell_models {folder} {
  set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources {
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
    empty.v
  }
  file mkdir $folder
  set target [file join $folder asap7_cells.v]
  set output [open $target w]
  set delayed 0
  foreach name $sources {
    set path [file join $kit $name]
    if {![file readable $path]} {
      error "cell models: $path is missing"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    incr delayed [regsub -all -line {^(\s*buf) \((QN?), (int_fwire_IQN?)\);} $text {\1 #0.01 (\2, \3);} text]
    foreach vt {R L SL} {
      regsub -all -line {^(module \w+_ASAP7_75t_)R\M} $text "\\1$vt" copy
      puts $output $copy
    }
  }
  close $output
  if {$delayed == 0} {
    error "cell models: no flop output found to delay in $kit"
  }
  return $target
}

# Timing sessions

# One corner's Liberty, the database, its parasitics and one mode's constraints with the tree built.
# The SPEF is read again after the constraints because their port loads come later.
proc load_corner {corner database spef {mode func}} {
  # The kit's SIMPLE libraries give thousands of STA-1212 warnings about timing groups on output ports.
  suppress_msg 1212
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  if {![file readable $database]} {
    error "database $database is missing"
  }
  read_db $database
  if {$spef ne ""} {
    read_spef $spef
  } else {
    # Clock wires on M5, as the tree was built: the platform's clock wire estimate read 453 ps of
    # insertion on run 009's tree, which routed at 359 ps, and M5 read 373 ps.
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc constraints/minyar_ce_$mode.sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set_cmd_units -time ps
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# A flop clock pin still on a clock port's net means that no tree has been built.
proc require_clock_tree {} {
  set untreed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        incr untreed
      }
    }
  }
  if {$untreed > 0} {
    error "no clock tree: $untreed flop clock pins are on a clock port's net"
  }
}

# rising-edge clock arrival, midway, early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# worst slack of a path search
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# One openroad session a corner. The lines a session marks with "figure" are returned by corner, and
# a session that does not end with "figure done" has failed.
proc run_corner_sessions {script corners work seconds} {
  set figures [dict create]
  foreach corner $corners {
    set log [file join $work session_$corner.log]
    set ::env(CHECK_CORNER) $corner
    run_logged $log $seconds openroad -threads 2 -no_init -exit $script
    unset ::env(CHECK_CORNER)
    set handle [open $log]
    set lines {}
    set done 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^figure (.*)$} $line -> text]} {
        if {$text eq "done"} {
          set done 1
        } else {
          lappend lines $text
        }
      }
    }
    close $handle
    if {!$done} {
      error "the $corner session ended early (log $log)"
    }
    dict set figures $corner $lines
  }
  return $figures
}
