# Faulty copies of the hand-off views, which the abstract, Liberty and SDC checks must reject
# Run: FAULT_HANDOFF=build/flow/handoff FAULT_DIR=/tmp/faults tclsh tests/cases/checks/handoff_faults.tcl

file mkdir $::env(FAULT_DIR)

proc read_lines {name} {
  set handle [open [file join $::env(FAULT_HANDOFF) $name]]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

proc write_lines {name lines} {
  set handle [open [file join $::env(FAULT_DIR) $name] w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# LEF: one more M7 obstruction over the reserved track at 19.216 um
set lines [read_lines minyar_ce.lef]
set index [lsearch -regexp $lines {^\s*LAYER M7 DESIGNRULEWIDTH \S+ ;$}]
if {$index < 0} {
  error "minyar_ce.lef has no M7 obstruction with a DESIGNRULEWIDTH"
}
set band [lindex $lines $index+1]
if {![regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $band -> bottom top]} {
  error "minyar_ce.lef: M7 obstruction line not understood: $band"
}
write_lines minyar_ce_m7_blocked.lef [linsert $lines $index+1 \
  [format "        RECT  %.4f %s %.4f %s ;" 19.168 $bottom 19.264 $top]]
puts "fault: minyar_ce_m7_blocked.lef blocks the reserved M7 track at 19.216 um"

# LEF: every M7 obstruction moved one track (0.064 um) to the east, which opens block tracks
if {![regexp {SIZE (\S+) BY} [join $lines \n] -> width]} {
  error "minyar_ce.lef has no SIZE"
}
set shifted {}
set in_m7 0
set moved 0
foreach line $lines {
  if {[regexp {^\s*LAYER (\S+)( DESIGNRULEWIDTH \S+)? ;} $line -> layer]} {
    set in_m7 [expr {$layer eq "M7"}]
  } elseif {$in_m7 && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head left middle right tail]} {
    set line [format "%s%.4f%s%.4f%s" $head [expr {$left + 0.064}] $middle [expr {min($right + 0.064, $width)}] $tail]
    incr moved
  }
  lappend shifted $line
}
if {$moved == 0} {
  error "minyar_ce.lef: no M7 obstruction moved"
}
write_lines minyar_ce_m7_shifted.lef $shifted
puts "fault: minyar_ce_m7_shifted.lef has its M7 obstructions moved by 0.064 um"

# LEF: the M7 obstruction without its DESIGNRULEWIDTH, so a top router spaces from the strips as wide metal
write_lines minyar_ce_m7_wide.lef [lreplace $lines $index $index "    LAYER M7 ;"]
puts "fault: minyar_ce_m7_wide.lef gives the M7 obstruction no DESIGNRULEWIDTH"

# Liberty: the pin group of coef_valid removed, and the max clock tree path of clk_core 20 ps later
set lines [read_lines minyar_ce_SS.lib]
set output {}
set skip 0
set depth 0
set pin ""
set path ""
set moved 0
foreach line $lines {
  if {!$skip && [regexp {^\s*pin\("coef_valid"\)\s*\{} $line]} {
    set skip 1
    set depth 0
  }
  if {$skip} {
    incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length [string map {"\{" ""} $line]]}]
    if {$depth == 0} {
      set skip 0
    }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\S+);} $line -> path
  if {!$moved && $pin eq "clk_core" && $path eq "max_clock_tree_path"
      && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + 20.0}] $tail]
    set moved 1
  }
  lappend output $line
}
if {!$moved} {
  error "minyar_ce_SS.lib has no max clock tree path on clk_core"
}
write_lines minyar_ce_SS_faults.lib $output
puts "fault: minyar_ce_SS_faults.lib lacks coef_valid, and clk_core's max clock tree path is 20 ps later"

# SDC: the input delays of sample_valid left out, a source line and a port that does not exist
set lines [read_lines minyar_ce_func.sdc]
set output [list "source /opt/signoff/sdc.tcl" "set_input_delay 100 -clock clk_core \[get_ports {sample_ready}\]"]
set dropped 0
foreach line $lines {
  if {[regexp {^set_input_delay .*\[get_ports \{sample_valid\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend output $line
}
if {$dropped == 0} {
  error "minyar_ce_func.sdc has no input delay on sample_valid"
}
write_lines minyar_ce_func_faults.sdc $output
puts "fault: minyar_ce_func_faults.sdc sources a file, names a port sample_ready and lacks the $dropped input\
  delays of sample_valid"
