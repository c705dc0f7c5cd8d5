# Faulty copies of a hand-off folder, which the hand-off check must reject
# Run: tclsh tests/cases/handoff_top/faults.tcl <hand-off folder> <fault folder>

lassign $argv source_dir fault_dir

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# every file of the hand-off folder linked into a fault folder, except the one replaced
proc fault_folder {name replaced} {
  global source_dir fault_dir
  set folder [file join $fault_dir $name]
  file delete -force $folder
  file mkdir $folder
  foreach path [glob -directory $source_dir *] {
    if {[file tail $path] ne $replaced} {
      file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
    }
  }
  return $folder
}

# LEF: the whole outline blocked on M7, reserved tracks included
set folder [fault_folder m7_blocked minyar_ce.lef]
set text [read_text [file join $source_dir minyar_ce.lef]]
if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
  error "no SIZE in the LEF"
}
set count [regsub {(\n\s*LAYER M7[^;]*;\n)(\s*RECT[^\n]*\n)+} $text "\\1     RECT  0 0 $width $height ;\n" text]
if {$count != 1} {
  error "expected one M7 obstruction in the LEF, found $count"
}
write_text [file join $folder minyar_ce.lef] $text
puts "fault: [file join $folder minyar_ce.lef] blocks all of M7"

# Liberty: one pin of the slow view left out
set folder [fault_folder missing_pin minyar_ce_SS.lib]
set text [read_text [file join $source_dir minyar_ce_SS.lib]]
set start [string first {pin("axil_araddr[5]")} $text]
if {$start < 0} {
  error "pin axil_araddr\[5\] not found in the Liberty"
}
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  set character [string index $text $index]
  if {$character eq "\{"} {
    incr depth
  } elseif {$character eq "\}" && [incr depth -1] == 0} {
    break
  }
}
set text [string replace $text [string last "\n" $text $start] $index]
write_text [file join $folder minyar_ce_SS.lib] $text
puts "fault: [file join $folder minyar_ce_SS.lib] has no pin axil_araddr\[5\]"
