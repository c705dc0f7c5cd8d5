# Boundary timing of the hand-off test top at one corner, with the block as its Liberty model or as its
# netlist and parasitics
# Run: HANDOFF_DIR=views HANDOFF_WORK=folder HANDOFF_CORNER=SS HANDOFF_VIEW=liberty sta -no_init -exit scripts/handoff_timing.tcl

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir check_procs.tcl]

set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set top_sdc [file join $script_dir .. tests cases handoff_top handoff_top.sdc]
set top_netlist [file join $work handoff_top.v]
set top_spef [file join $work handoff_top.spef]
set pin_list [file join $work handoff_top_pins.txt]
if {$corner eq "SS"} {
  set path_delay max
} elseif {$corner eq "FF"} {
  set path_delay min
} else {
  error "corner $corner is neither SS nor FF"
}

# views
# The kit's extraction rules hold one RC corner, so the views may give one SPEF for every corner.
set block_spef [file join $views minyar_ce_$corner.spef]
if {![file exists $block_spef]} {
  set block_spef [file join $views minyar_ce.spef]
}
set inputs [list $top_sdc $top_netlist $top_spef $pin_list]
if {$view eq "liberty"} {
  lappend inputs [file join $views minyar_ce_$corner.lib]
} elseif {$view eq "flat"} {
  lappend inputs [file join $views minyar_ce.v] $block_spef
} else {
  error "view $view is neither liberty nor flat"
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
suppress_msg 1212
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {$view eq "liberty"} {
  read_liberty [file join $views minyar_ce_$corner.lib]
} else {
  read_verilog [file join $views minyar_ce.v]
}
read_verilog $top_netlist
link_design handoff_top
read_sdc $top_sdc
read_spef $top_spef
if {$view eq "flat"} {
  read_spef -path u_block $block_spef
}
set_cmd_units -time ps

# one line a wired data pin: the worst slack through it, or none
set handle [open $pin_list]
set pins [split [string trim [read $handle]] \n]
close $handle
foreach entry $pins {
  lassign $entry name direction
  if {$name in {clk_core clk_half}} {
    continue
  }
  set pin [get_pins u_block/$name]
  if {$view eq "liberty" && $direction eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay $path_delay -sort_by_slack]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $path_delay -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    puts "figure pin $name $direction none"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "figure pin $name $direction unconstrained"
    continue
  }
  puts [format "figure pin %s %s %.2f %s %s" $name $direction $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "figure done"
