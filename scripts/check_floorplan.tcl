# Holds a placed Minyar-CE database and the flow settings to the floorplan and scan targets.
# Run: CHECK_DB=placed.odb CHECK_SYNTH=1_synth.odb CHECK_SETTINGS=flow/config.mk openroad -exit scripts/check_floorplan.tcl

set die_area_limit 43100.0
set utilization_target 0.52
set utilization_tolerance 0.005
set aspect_target 1.3
set aspect_tolerance 0.01
set halo 2.0
set pin_channel 3.0
set chain_count 16
set async_ports {rst_core_n rst_half_n}
set reserved_pitch 0.192

set failures {}
set passes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc pass {message} {
  global passes
  lappend passes $message
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer_or_inverter {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Walks back from a net through buffers and inverters (and clock gates, for clocks) to a port or a cell pin.
proc trace_back {net through_gates} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$through_gates && [string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst [[$driver getMTerm] getName]]
    }
  }
  return {}
}

# The reset port that sets a synchronizer flop, or nothing. The set must come from the pin with its own
# polarity and the clear must be tied off, or the flop is treated as a plain flop.
proc reset_synchronizer_port {inst ports} {
  set net [[$inst findITerm SETN] getNet]
  set inverted 0
  set port ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getInst] getMaster]]} {
      break
    }
    if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$port ni $ports || $inverted} {
    return ""
  }
  set clear [trace_back [[$inst findITerm RESETN] getNet] 0]
  if {[lindex $clear 0] ne "cell" || ![string match TIEHI* [[[lindex $clear 1] getMaster] getName]]} {
    return ""
  }
  return $port
}

proc read_settings {path} {
  set settings [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    # A make variable may continue on the next line after a backslash.
    while {[string index $text end] eq "\\"} {
      if {[gets $handle more] < 0} {
        close $handle
        error "$path:$number: continuation at the end of the file"
      }
      incr number
      set text "[string trimright [string range $text 0 end-1]] [string trim $more]"
    }
    if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$} $text -> name operator value]} {
      close $handle
      error "$path:$number: cannot parse '$text'"
    }
    dict set settings $name [string trim $value]
  }
  close $handle
  return $settings
}

proc check_all {} {
  global utilization_target utilization_tolerance aspect_target aspect_tolerance halo pin_channel die_area_limit
  global chain_count async_ports reserved_pitch

  foreach variable {CHECK_DB CHECK_SYNTH CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable is not set to a readable file"
    }
  }

  # flow settings
  set settings [read_settings $::env(CHECK_SETTINGS)]
  foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name]} {
      fail "settings: $name is not set"
    } elseif {[dict get $settings $name] ne $expected} {
      fail "settings: $name is [dict get $settings $name], not $expected"
    } else {
      pass "settings: $name = $expected"
    }
  }
  foreach name {DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT_RATIO} {
    if {[dict exists $settings $name]} {
      fail "settings: $name is typed in, but the outline is fixed in the floorplan script"
    }
  }
  foreach {name least} [list MACRO_ROWS_HALO_X $pin_channel MACRO_ROWS_HALO_Y $halo] {
    if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
      fail "settings: $name is not a number"
    } elseif {[dict get $settings $name] < $least} {
      fail "settings: $name is [dict get $settings $name], below $least um"
    } else {
      pass "settings: $name = [dict get $settings $name] um"
    }
  }

  read_db $::env(CHECK_DB)

  # synthesized area
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(CHECK_SYNTH)
  set synth_block [[$synth_db getChip] getBlock]
  set start_area 0.0
  foreach inst [$synth_block getInsts] {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]

  # outline
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set text "die [format %.1f $die_area] um2 (at most $die_area_limit)"
  if {$die_area > $die_area_limit} {
    fail "outline: $text"
  } else {
    pass "outline: $text"
  }
  set utilization [expr {$start_area / ($core_width * $core_height)}]
  set text "starting utilization [format %.2f [expr {100 * $utilization}]]% (target 52 +- 0.5)"
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail "outline: $text"
  } else {
    pass "outline: $text"
  }
  set aspect [expr {$core_height / $core_width}]
  set text "core [format %.2f $core_width] x [format %.2f $core_height] um, north-south/east-west [format %.3f $aspect]"
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail "outline: $text"
  } else {
    pass "outline: $text"
  }

  # macros: count, pin edge facing the logic
  set facing {
    u_capture_mem_0 east u_capture_mem_1 east
    u_fft_bank_a_0 east u_fft_bank_a_1 east u_fft_bank_a_2 east u_fft_bank_a_3 east
    u_fft_bank_b_0 west u_fft_bank_b_1 west u_fft_bank_b_2 west u_fft_bank_b_3 west
    u_seq_mem east
    u_average_mem_0 west u_average_mem_1 west u_average_mem_2 west u_average_mem_3 west u_average_mem_4 west
    u_coef_mem_0 west u_coef_mem_1 west u_repeat_mem west
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 19} {
    fail "macros: [llength $macros] found, 19 expected"
  }
  set pin_sides [dict create]
  foreach inst $macros {
    if {![regexp {^([^./]+)[./]u_macro$} [$inst getName] -> wrapper] || ![dict exists $facing $wrapper]} {
      fail "macros: [$inst getName] is not one of the planned instances"
      continue
    }
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        incr west
      } else {
        incr east
      }
    }
    set side [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "both")}]
    dict set pin_sides [$inst getName] $side
    if {$side ne [dict get $facing $wrapper]} {
      fail "macros: [$inst getName] has its pins $side, the plan faces them [dict get $facing $wrapper]"
    }
  }
  pass "macros: [llength $macros] placed, pin edges checked against the plan"

  # keep-outs: 2 um around every macro and a 3 um channel in front of every pin edge. No row may enter
  # them; cells are held to them too once they are legalized (before that they report only).
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    set reach_west [ord::microns_to_dbu $halo]
    set reach_east [ord::microns_to_dbu $halo]
    if {[dict get $pin_sides [$inst getName]] eq "west"} {
      set reach_west [ord::microns_to_dbu $pin_channel]
    } else {
      set reach_east [ord::microns_to_dbu $pin_channel]
    }
    set reach_y [ord::microns_to_dbu $halo]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $reach_west}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_east}] [expr {[$box yMax] + $reach_y}]]
  }
  set row_hits {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x_low y_low x_high y_high
      if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
        lappend row_hits "[$row getName] at $macro"
      }
    }
  }
  set cells {}
  set legal 1
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_origins [dict create]
  foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match CORE* [$master getType]]} {
      set box [$inst getBBox]
      lappend cells [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getType]]
      if {![dict exists $row_origins [$box yMin]] || ([$box xMin] - [dict get $row_origins [$box yMin]]) % $site_width != 0} {
        set legal 0
      }
    }
  }
  set cell_hits {}
  foreach keepout $keepouts {
    lassign $keepout macro x_low y_low x_high y_high
    foreach cell $cells {
      lassign $cell cell_inst cx_low cy_low cx_high cy_high
      if {$cx_low < $x_high && $cx_high > $x_low && $cy_low < $y_high && $cy_high > $y_low} {
        lappend cell_hits "[$cell_inst getName] near $macro"
      }
    }
  }
  if {[llength $row_hits] > 0} {
    fail "keep-outs: [llength $row_hits] rows enter a halo or pin channel, e.g. [lrange $row_hits 0 2]"
  } elseif {$legal && [llength $cell_hits] > 0} {
    fail "keep-outs: [llength $cell_hits] legalized cells inside a halo or pin channel, e.g. [lrange $cell_hits 0 2]"
  } elseif {$legal} {
    pass "keep-outs: no row or cell within $halo um of a macro or $pin_channel um of a pin edge"
  } else {
    pass "keep-outs: no row within $halo um of a macro or $pin_channel um of a pin edge"
    puts "INFO keep-outs: placement not legalized yet, [llength $cell_hits] cells overlap a keep-out for now"
  }

  # density in front of each pin channel (the soft blockages)
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set covered 0.0
    foreach cell $cells {
      lassign $cell cell_inst cx_low cy_low cx_high cy_high type
      if {$type ne "CORE"} {
        continue
      }
      set dx [expr {min($cx_high, [$box xMax]) - max($cx_low, [$box xMin])}]
      set dy [expr {min($cy_high, [$box yMax]) - max($cy_low, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + [um $dx] * [um $dy]}]
      }
    }
    set box_area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    set density [expr {100.0 * $covered / $box_area}]
    puts [format "INFO channel mouth at x %.1f-%.1f, y %.1f-%.1f um: cell density %.1f%%" \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $density]
  }

  # pin sides
  set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    switch -glob $name {
      sample_* { set expected west }
      coef_* { set expected east }
      default { set expected north }
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side inside
    }
    if {$side ne $expected} {
      lappend wrong "$name ($side)"
    } elseif {[regexp {^(clk|rst)_} $name] && abs(([$box xMin] + [$box xMax]) / 2 - $center_x) > [$die dx] / 10} {
      lappend wrong "$name (north, away from the middle)"
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      lappend wrong "$name (on [$layer getName])"
    }
    incr pins
  }
  if {[llength $wrong] > 0} {
    fail "pins: [llength $wrong] off their edge or layer, e.g. [lrange $wrong 0 4]"
  } else {
    pass "pins: $pins on their edges, clocks and resets mid-north, all on M2 to M7"
  }

  # M7 reservation
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set step [ord::microns_to_dbu $reserved_pitch]
  set half_width [expr {[$m7 getWidth] / 2}]
  set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set obstructed [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]
    }
  }
  set reserved {}
  for {set x [lindex $tracks 0]} {$x <= [lindex $tracks end]} {incr x $step} {
    lappend reserved $x
  }
  set open_tracks 0
  foreach x $reserved {
    if {![dict exists $obstructed $x] || [dict get $obstructed $x] < 2 * $half_width} {
      incr open_tracks
    }
  }
  set intruders 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set via_x [lindex [$box getViaXY] 0]
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $m7} {
              lappend shapes [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box xMax]]
        }
        foreach shape $shapes {
          lassign $shape x_low x_high
          set index [expr {int(floor(double($x_low - [lindex $tracks 0] + $keep) / $step))}]
          foreach candidate [list $index [expr {$index + 1}]] {
            set x [expr {[lindex $tracks 0] + $candidate * $step}]
            if {$x_low < $x + $keep && $x_high > $x - $keep} {
              incr intruders
              break
            }
          }
        }
      }
    }
  }
  if {$open_tracks > 0 || $intruders > 0} {
    fail "M7: $open_tracks of [llength $reserved] reserved tracks without an obstruction, $intruders supply shapes on or beside them"
  } else {
    pass "M7: [llength $reserved] reserved tracks obstructed, no supply shape within a spacing of them"
  }

  # scan chains
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set plain_flops {}
  set synchronizers [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
      continue
    }
    set port [expr {[string match DFFASRHQN* $master] ? [reset_synchronizer_port $inst $async_ports] : ""}]
    if {$port ne ""} {
      dict lappend synchronizers $port [$inst getName]
    } else {
      lappend plain_flops "[$inst getName] ($master)"
    }
  }
  if {[llength $plain_flops] > 0} {
    fail "scan: [llength $plain_flops] flops or latches are not scan flops, e.g. [lrange $plain_flops 0 2]"
  }
  set counts {}
  foreach port $async_ports {
    lappend counts "$port [expr {[dict exists $synchronizers $port] ? [llength [dict get $synchronizers $port]] : 0}]"
  }
  set synchronizer_count [llength [concat {*}[dict values $synchronizers]]]
  pass "scan: $synchronizer_count reset synchronizer flops outside the chains ([join $counts {, }])"
  set on_chain [dict create]
  set rows {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
      fail "scan: chain $chain has no scan_in or scan_out port"
      continue
    }
    set found [trace_back [$out getNet] 0]
    set length 0
    set domains {}
    set last ""
    set first ""
    while {[lindex $found 0] eq "cell"} {
      set flop [lindex $found 1]
      if {![string match SDFH* [[$flop getMaster] getName]] || [lindex $found 2] ne "QN"} {
        break
      }
      if {$last eq ""} {
        set last $flop
      }
      set first $flop
      dict incr on_chain [$flop getName]
      incr length
      set clock [trace_back [[$flop findITerm CLK] getNet] 1]
      if {[lindex $clock 0] eq "port" && [lindex $clock 1] ni $domains} {
        lappend domains [lindex $clock 1]
      } elseif {[lindex $clock 0] ne "port"} {
        lappend domains "unclocked"
      }
      set found [trace_back [[$flop findITerm SI] getNet] 0]
    }
    if {$found ne [list port "scan_in\[$chain\]"]} {
      set where [expr {$first eq "" ? "scan_out\[$chain\]" : "the SI of [$first getName]"}]
      fail "scan: chain $chain does not reach scan_in\[$chain\], it stops at $where"
      continue
    }
    if {$length == 0} {
      fail "scan: chain $chain is empty"
      continue
    }
    if {[llength $domains] != 1} {
      fail "scan: chain $chain mixes clock domains ($domains)"
    }
    set source [trace_back [[$last findITerm D] getNet] 0]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $async_ports} {
      fail "scan: chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend rows [format "INFO chain %2d  %-9s %6d flops  first %s  last %s" $chain [lindex $domains 0] $length \
      [$first getName] [$last getName]]
  }
  foreach row $rows {
    puts $row
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  set twice [dict size [dict filter $on_chain script {name count} {expr {$count > 1}}]]
  if {$missing != 0 || $twice != 0} {
    fail "scan: $missing scan flops on no chain, $twice on more than one"
  } else {
    pass "scan: $chain_count chains cover all [llength $scan_flops] scan flops, one clock domain each"
  }
  set se_open 0
  foreach flop $scan_flops {
    if {[trace_back [[$flop findITerm SE] getNet] 0] ne {port scan_enable}} {
      incr se_open
    }
  }
  if {$se_open > 0} {
    fail "scan: $se_open scan enables not driven from scan_enable"
  } else {
    pass "scan: every SE pin is driven from scan_enable"
  }
}

if {[catch {check_all} message]} {
  puts "FAIL check could not run: $message"
  puts [join [lrange [split $::errorInfo "\n"] 0 6] "\n"]
  exit 1
}
foreach message $passes {
  puts "PASS $message"
}
foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: all [llength $passes] checks pass"
