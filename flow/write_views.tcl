# Hand-off views of the routed block, one view a session

set view $::env(MINYAR_VIEW)
set output $::env(MINYAR_OUTPUT)
set macros {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

proc corner_libraries {corner} {
  global macros
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
        INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "Liberty file $file is missing"
    }
  }
  return $files
}

# Earliest early and latest late arrival of each clock edge at the flop clock pins, as the clock
# check measures insertion, in ps from the edge at the clock port
proc flop_insertion {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set early [expr {$early - $edge_time}]
      set late [expr {$late - $edge_time}]
      if {![dict exists $found $edge]} {
        dict set found $edge [list $early $late]
      } else {
        lassign [dict get $found $edge] least most
        dict set found $edge [list [expr {min($least, $early)}] [expr {max($most, $late)}]]
      }
    }
  }
  if {[dict size $found] == 0} {
    error "$clock reaches no flop"
  }
  return $found
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Boundary figures measured as write_timing_model does, from an arrival at 0 on each input, in ps
# Setup and hold margins of each input: {bit clock edge setup|hold rise|fall} -> the largest over the
# endpoints, where setup is data arrival less capture clock latency plus the check, and hold is
# capture clock latency less data arrival plus the check.
proc input_margins {inputs} {
  set margins {}
  foreach port $inputs {
    set bit [get_full_name $port]
    foreach rf {rise fall} {
      foreach {delay check} {max setup min hold} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          set data [sta::time_sta_ui [[$end path] arrival]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          set key [list $bit [get_name [$edge clock]] [$edge transition] $check $rf]
          if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
            dict set margins $key $value
          }
        }
      }
    }
  }
  return $margins
}

# Latest and earliest arrival at each output from each clock: {bit clock rise|fall max|min} -> ps
proc output_arrivals {outputs clocks} {
  set arrivals {}
  foreach port $outputs {
    set bit [get_full_name $port]
    foreach clock $clocks {
      foreach rf {rise fall} {
        foreach delay {max min} {
          foreach end [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $delay \
              -unconstrained -group_path_count 1 -endpoint_path_count 1] {
            dict set arrivals [list $bit $clock $rf $delay] [sta::time_sta_ui [[$end path] arrival]]
          }
        }
      }
    }
  }
  return $arrivals
}

# Value of a one-dimensional table at x, linear between its points and beyond its ends
proc table_value {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $x > [lindex $index $at+1]} {incr at} {}
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

switch -- $view {
  lef {
    read_db $::env(MINYAR_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set dbu [$tech getDbUnitsPerMicron]
    proc rect {x_low y_low x_high y_high} {
      global die dbu
      format "        RECT  %.4f %.4f %.4f %.4f ;" [expr {double($x_low - [$die xMin]) / $dbu}] \
        [expr {double($y_low - [$die yMin]) / $dbu}] [expr {double($x_high - [$die xMin]) / $dbu}] \
        [expr {double($y_high - [$die yMin]) / $dbu}]
    }
    set die_rect [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" \
      "  DATABASE MICRONS $dbu ;" "END UNITS" "" "MACRO [$block getName]" "  CLASS BLOCK ;" \
      "  ORIGIN 0 0 ;" "  FOREIGN [$block getName] 0 0 ;" \
      [format "  SIZE %.4f BY %.4f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]

    # pins as placed
    # pdngen also gives the supply pins the ends of the M5 and M6 straps at the die edge. Those lie
    # under the blocked layers, so the supply pins are the M9 straps alone.
    foreach name [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
      set term [$block findBTerm $name]
      set use [$term getSigType]
      set shapes {}
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$use in {POWER GROUND} && $layer ne "M9"} {
            continue
          }
          dict lappend shapes $layer [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[dict size $shapes] == 0} {
        error "port $name has no pin shape"
      }
      lappend lines "  PIN $name" "    DIRECTION [$term getIoType] ;" "    USE $use ;" "    PORT"
      dict for {layer rects} $shapes {
        lappend lines "      LAYER $layer ;" {*}[lsort -unique -dictionary $rects]
      }
      lappend lines "    END" "  END $name"
    }

    lappend lines "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6} {
      lappend lines "    LAYER $layer ;" $die_rect
    }

    # M7: blocked but for the reserved tracks (one in three from the first M7 track), each open over
    # its width and one spacing on either side, so that a wire of the top on it keeps its spacing to
    # the block's wires on the neighbouring tracks.
    # The strips between the tracks are 0.096 um wide, and the kit asks 0.072 um of any metal wider
    # than 0.032 um, which would close the track to a top router. They get DESIGNRULEWIDTH of the
    # minimum width, as the wires under them are; check_abstract.tcl holds the block's M7 to that.
    set m7 [$tech findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set reserved_pitch [expr {3 * $pitch}]
    if {$reserved_pitch != [ord::microns_to_dbu 0.192]} {
      error "M7 track pitch is [ord::dbu_to_microns $pitch] um, expected 0.064 um"
    }
    set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    lappend lines [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;" [ord::dbu_to_microns [$m7 getWidth]]]
    set low [$die xMin]
    set open 0
    for {set x [lindex $tracks 0]} {$x <= [lindex $tracks end]} {incr x $reserved_pitch} {
      if {$x - $keep > $low} {
        lappend lines [rect $low [$die yMin] [expr {$x - $keep}] [$die yMax]]
      }
      set low [expr {$x + $keep}]
      incr open
    }
    if {$low < [$die xMax]} {
      lappend lines [rect $low [$die yMin] [$die xMax] [$die yMax]]
    }

    # M8: the straps of the supply mesh
    lappend lines "    LAYER M8 ;"
    set straps 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            lappend lines [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr straps
          }
        }
      }
    }
    if {$straps == 0} {
      error "no M8 straps found"
    }
    lappend lines "  END" "END [$block getName]" "" "END LIBRARY"
    write_text $output "[join $lines \n]\n"
    utl::report "LEF abstract: [llength [$block getBTerms]] pins, M7 open on $open reserved tracks, $straps M8 straps"
  }

  netlist {
    # Cells without a signal pin (fill, decap, tap) are physical only. The tie cells drive nets and stay.
    read_db $::env(MINYAR_DB)
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
          }
        }
        if {!$signal} {
          lappend physical [$master getName]
        }
      }
    }
    utl::report "physical-only cells: [lsort $physical]"
    write_verilog -remove_cells $physical $output
    write_verilog -include_pwr_gnd $::env(MINYAR_PHYSICAL_OUTPUT)
  }

  sdc {
    # All three corners are loaded, so that at_mean_arrival picks reference pins near the mean at
    # each of them.
    set corners {SS TT FF}
    define_corners {*}$corners
    suppress_msg 1212
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
    read_db $::env(MINYAR_DB)
    foreach corner $corners {
      read_spef -corner $corner $::env(MINYAR_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc constraints/minyar_ce_$::env(MINYAR_MODE).sdc
    write_sdc -no_timestamp $output
  }

  model_sdc {
    # Constraints for the timing model, from the hand-off functional SDC. The port drivers go, because
    # write_timing_model counts a clock port's driver into every arc. scan_enable is left free and
    # the reset ports lose their exceptions, so that every input gets setup and hold arcs; the top
    # applies those from the hand-off SDC. Port delays and loads go too, as write_timing_model sets
    # them aside and the derated figures are measured without them.
    set handle [open $::env(MINYAR_SDC)]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set kept {}
    set dropped {}
    foreach line [split $text \n] {
      if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_load) } $line -> command]} {
        dict incr dropped $command
      } elseif {[regexp {^set_case_analysis .*\[get_ports \{scan_enable\}\]} $line]} {
        dict incr dropped set_case_analysis
      } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) .*-from +(\[list +)?\[get_ports } \
          $line -> command]} {
        dict incr dropped $command
      } else {
        lappend kept $line
      }
    }
    foreach command {set_driving_cell set_input_delay set_output_delay} {
      if {![dict exists $dropped $command]} {
        error "$::env(MINYAR_SDC) has no $command"
      }
    }
    write_text $output [join $kept \n]
    puts "model constraints: left out $dropped"
  }

  lib {
    set corner $::env(MINYAR_CORNER)
    suppress_msg 1212
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    read_db $::env(MINYAR_DB)
    read_spef $::env(MINYAR_SPEF)
    read_sdc $::env(MINYAR_SDC)
    set_cmd_units -time ps
    set draft $output.draft
    write_timing_model -library_name minyar_ce_$corner -cell_name minyar_ce $draft

    # write_timing_model gives the supply ports as plain input pins. They become pg_pin groups on
    # the corner's nominal voltage, as in the kit's cell libraries.
    set supplies {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[$term getSigType] eq "POWER"} {
        dict set supplies [$term getName] primary_power
      } elseif {[$term getSigType] eq "GROUND"} {
        dict set supplies [$term getName] primary_ground
      }
    }

    # Derated boundary figures
    # write_timing_model sets the derates aside, so every arc is measured again with them and takes that
    # figure, and the top derates only its own cells. A pass without them must match the draft first.
    set clocks {clk_core clk_half}

    # A clock to output arc holds one value: the latest arrival at SS and TT (setup), the earliest at
    # FF (hold).
    set analysis [expr {$corner eq "FF" ? "min" : "max"}]
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni [concat $clocks [dict keys $supplies]]} {
        lappend inputs $port
      }
    }
    set outputs [all_outputs]
    set_input_delay 0 -clock clk_core $inputs
    set handle [open $::env(MINYAR_SDC)]
    set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^set_timing_derate }]
    close $handle
    if {[llength $derates] == 0} {
      error "$::env(MINYAR_SDC) sets no timing derates"
    }
    unset_timing_derate
    set plain_margins [input_margins $inputs]
    set plain_arrivals [output_arrivals $outputs $clocks]
    foreach line $derates {
      eval $line
    }
    set margins [input_margins $inputs]
    set arrivals [output_arrivals $outputs $clocks]

    # Clock tree paths
    # write_timing_model gives the arrival at every sink, macros included, without the derates. The
    # model gets the figures of the clock check instead: the earliest early and latest late arrival at
    # the flop clock pins, derated, with the constraints' BUFx4 driving each clock port. The figures
    # from an ideal edge at the clock pin, as the other arcs count, are kept beside them.
    foreach clock $clocks {
      set ideal($clock) [flop_insertion $clock]
    }
    set handle [open $::env(MINYAR_PORT_SDC)]
    set drivers 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_driving_cell .*-lib_cell BUFx4_ASAP7_75t_R .*\[get_ports \{(clk_core|clk_half)\}\]$} $line]} {
        eval $line
        incr drivers
      }
    }
    close $handle
    if {$drivers != [llength $clocks]} {
      error "$::env(MINYAR_PORT_SDC) puts a BUFx4 on $drivers clock ports, expected [llength $clocks]"
    }
    set figures {}
    set driver_delays {}
    foreach clock $clocks {
      set driven($clock) [flop_insertion $clock]
      lappend figures [format "%s ideal %.3f %.3f %.3f %.3f driven %.3f %.3f %.3f %.3f" $clock \
        {*}[dict get $ideal($clock) rise] {*}[dict get $ideal($clock) fall] \
        {*}[dict get $driven($clock) rise] {*}[dict get $driven($clock) fall]]
      set added {}
      foreach edge {rise fall} {
        foreach early_late {0 1} {
          lappend added [expr {[lindex [dict get $driven($clock) $edge] $early_late] -
            [lindex [dict get $ideal($clock) $edge] $early_late]}]
        }
      }
      set added [lsort -real $added]
      lappend driver_delays [format "%.1f to %.1f ps on %s" [lindex $added 0] [lindex $added end] $clock]
    }

    set handle [open $draft]
    set lines [split [read $handle] \n]
    close $handle
    set result {}
    set supply ""
    set depth 0
    set pin ""
    set capacitance 0
    set related ""
    set type ""
    set table ""
    set index {}
    set counts {clock_tree 0 check 0 output 0}
    set worst_check 0.0
    set worst_output 0.0
    foreach line $lines {
      if {$supply ne ""} {
        incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length [string map {"\{" ""} $line]]}]
        if {$depth == 0} {
          lappend result "${indent}  voltage_name : $supply;" \
            "${indent}  pg_type : [dict get $supplies $supply];" $line
          set supply ""
        }
        continue
      }
      if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name] && [dict exists $supplies $name]} {
        lappend result "${indent}pg_pin(\"$name\") \{"
        set supply $name
        set depth 1
        continue
      }
      if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
        lappend result $line
        dict for {name type} $supplies {
          lappend result "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);"
        }
        continue
      }
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
      } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        if {$related ni $clocks} {
          error "the draft model has an arc from $related to $pin, which is no clock"
        }
      } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        if {$type ni {min_clock_tree_path max_clock_tree_path setup_rising hold_rising rising_edge}} {
          error "the draft model has a $type arc on $pin, which the derated figures do not cover"
        }
      } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        set index {}
      } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
        set index [lmap value [split $text ,] {string trim $value}]
      } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text]} {
        set values [lmap value [split $text ,] {string trim $value}]
        if {$type in {min_clock_tree_path max_clock_tree_path} && $pin in $clocks
            && [regexp {^cell_(rise|fall)$} $table -> edge]} {
          set value [lindex [dict get $driven($pin) $edge] [expr {$type eq "min_clock_tree_path" ? 0 : 1}]]
          set line [format {%svalues("%.5f");} $indent $value]
          dict incr counts clock_tree
        } elseif {$type in {setup_rising hold_rising} && [regexp {^(rise|fall)_constraint$} $table -> rf]} {
          set key [list $pin $related ^ [lindex [split $type _] 0] $rf]
          if {![dict exists $margins $key] || ![dict exists $plain_margins $key]} {
            error "no measured [lindex $key 3] margin for $pin $rf against $related"
          }
          set deviation [expr {[dict get $plain_margins $key] - [lindex $values 0]}]
          set worst_check [expr {abs($deviation) > abs($worst_check) ? $deviation : $worst_check}]
          set line [format {%svalues("%.5f");} $indent [dict get $margins $key]]
          dict incr counts check
        } elseif {$type eq "rising_edge" && [regexp {^cell_(rise|fall)$} $table -> rf]} {
          set plain_key [list $pin $related $rf max]
          set key [list $pin $related $rf $analysis]
          if {![dict exists $arrivals $key] || ![dict exists $plain_arrivals $plain_key]} {
            error "no measured arrival at $pin ($rf) from $related"
          }
          # The table holds the latest underated arrival at the pin's own load.
          set deviation [expr {[dict get $plain_arrivals $plain_key] - [table_value $index $values $capacitance]}]
          set worst_output [expr {abs($deviation) > abs($worst_output) ? $deviation : $worst_output}]
          set shift [expr {[dict get $arrivals $key] - [dict get $plain_arrivals $plain_key]}]
          set line [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
          dict incr counts output
        } elseif {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
          error "values outside a known arc on $pin: [string trim $line]"
        }
      }
      lappend result $line
    }
    if {[dict get $counts clock_tree] != 8} {
      error "expected 8 clock tree path values in the model, found [dict get $counts clock_tree]"
    }
    if {[dict get $counts check] != [dict size $margins]} {
      error "the draft model has [dict get $counts check] setup and hold values, [dict size $margins] were measured"
    }
    if {abs($worst_check) > 0.05 || abs($worst_output) > 1.0} {
      error [format "the measurement without derates misses the draft model by %.3f ps (setup and hold) and\
        %.3f ps (clock to output)" $worst_check $worst_output]
    }

    if {$analysis eq "max"} {
      set served [list "latest arrival, for setup at the top, so its hold figures at the outputs" "are pessimistic."]
    } else {
      set served [list "earliest arrival, for hold at the top, so its setup figures at the outputs" "are optimistic."]
    }
    set header [list "/*" \
      " * minyar_ce at the $corner corner: timing model of the routed block with its extracted parasitics," \
      " * written by write_timing_model from the functional constraints without the port drivers." \
      " * scan_enable is left free and the reset ports keep no exceptions, so every input has setup" \
      " * and hold arcs, and the top applies the exceptions of minyar_ce_func.sdc." \
      " * Every arc carries the derates of the block's constraints (late data and early clock for setup," \
      " * early data and late clock for hold), so a top must not derate this cell again." \
      " * Each clock to output arc holds the [lindex $served 0]" " * [lindex $served 1]" \
      " * The SRAM macros have only a typical view, so at SS and FF every arc that passes through a" \
      " * macro is an estimate (the constraints derate the macros by 10%)." \
      " * min_clock_tree_path and max_clock_tree_path are the earliest early and latest late arrival" \
      " * at the flop clock pins, macros left out, derated, as the clock check measures them. They" \
      " * include the BUFx4 that the constraints put on each clock port as its driving cell, which" \
      " * adds [join $driver_delays { and }] here. The other arcs count from an ideal edge" \
      " * at the clock pin." \
      " */"]
    write_text $output "[join [concat $header $result] \n]"
    write_text $::env(MINYAR_FIGURES) "[join $figures \n]\n"
    file delete $draft
    utl::report [format "derated model: %d setup and hold values, %d clock to output tables (%s), without derates\
      within %.3f and %.3f ps of the draft" [dict get $counts check] [dict get $counts output] $analysis \
      $worst_check $worst_output]
    utl::report "clock tree paths: [join $figures {; }]"
  }

  default {
    error "unknown view $view"
  }
}
