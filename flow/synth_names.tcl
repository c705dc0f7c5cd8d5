# The synthesized netlist with the CORDIC register names of flow/register_names.tcl, for the sign-off
# comparison of the final netlist with the synthesized one
#
# Run: tclsh flow/synth_names.tcl 1_2_yosys.v 1_2_yosys_named.v
#
# flow/register_names.tcl gives the packed tag and z flops of the routed database the RTL's names, which
# the sign-off comparison with the RTL needs. The comparison of the final netlist with the synthesized
# one pairs registers by name, and in run 015 it found 713 registers differing once the 256 z flops had
# new names in the final netlist only. This file renames the same flop instances of the synthesized
# netlist by the same rule; nets and everything else are left as synthesis wrote them.

lassign $argv input output
if {$input eq "" || $output eq ""} {
  puts stderr "usage: tclsh flow/synth_names.tcl SYNTH.v NAMED.v"
  exit 2
}

set file [open $input]
set text [read $file]
close $file

# the instances of one array: entry, bit and the rest of the name, by declared name
proc array_instances {text array} {
  set found [dict create]
  set pattern "\n\\s+\\S+ (\\\\u_cordic_fit\\.u_cordic\\.${array}\\\[(\\d+)\\\]\\\[(\\d+)\\\](\\\$\\S*)) +\\("
  foreach {match name entry bit suffix} [regexp -all -inline $pattern $text] {
    dict set found $name [list $entry $bit $suffix]
  }
  return $found
}

proc packed {instances width} {
  dict for {name place} $instances {
    if {[lindex $place 1] >= $width} {
      return 1
    }
  }
  return 0
}

set map {}
set tags [array_instances $text tag]
if {[packed $tags 3]} {
  if {[dict size $tags] != 51} {
    puts stderr "synth_names: expected 51 packed tag flops, found [dict size $tags]"
    exit 1
  }
  dict for {name place} $tags {
    lassign $place entry bit suffix
    lappend map "$name " "\\u_cordic_fit.u_cordic.tag\[[expr {$bit / 3}]\]\[[expr {$bit % 3}]\]$suffix "
  }
}
set angles [array_instances $text z]
if {[packed $angles 16]} {
  if {[dict size $angles] != 272} {
    puts stderr "synth_names: expected 272 packed z flops, found [dict size $angles]"
    exit 1
  }
  dict for {name place} $angles {
    lassign $place entry bit suffix
    lappend map "$name " "\\u_cordic_fit.u_cordic.z\[[expr {2 * $entry + $bit / 16}]\]\[[expr {$bit % 16}]\]$suffix "
  }
}

# Escaped names end at a space, and string map replaces every name in one pass, so a new name that is
# another flop's old one is not renamed twice.
set renamed 0
foreach {old new} $map {
  if {$old ne $new} {
    incr renamed
  }
}
set file [open $output w]
puts -nonewline $file [string map $map $text]
close $file
puts "synth_names: [dict size $tags] tag and [dict size $angles] z flops, $renamed renamed"
