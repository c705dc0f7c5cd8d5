# Faulty copies of a synthesized netlist, which the four-state simulation must reject
# Run: FAULT_NETLIST=1_2_yosys.v FAULT_DIR=/tmp/faults tclsh tests/cases/checks/four_state_faults.tcl

file mkdir $::env(FAULT_DIR)
set handle [open $::env(FAULT_NETLIST)]
set netlist [read $handle]
close $handle

# the set pins of the core reset synchronizer tied high, so the core never sees its reset
set count [regsub -all {(\\u_core_reset_sync\.\S+ +\([^;]*?\.SETN\()[^)]*\)} $netlist {\11'b1)} broken]
if {$count != 2} {
  error "core reset synchronizer not found"
}
set handle [open $::env(FAULT_DIR)/no_core_reset.v w]
puts -nonewline $handle $broken
close $handle
puts "fault: no_core_reset.v, SETN of both u_core_reset_sync flops tied high"

# the coef_valid register fed from its own output, so it holds X and no longer depends on the reset
set pattern {(\\u_coef_stream\.coef_valid\$_\S+ +\(\s*\.CLK\(clk_core\),\s*)\.D\([^)]*\)(,\s*\.QN\(([^)]*)\))}
if {![regexp $pattern $netlist -> head tail output]} {
  error "coef_valid register not found"
}
regsub $pattern $netlist "\\1.D($output)\\2" broken
set handle [open $::env(FAULT_DIR)/coef_valid_no_reset.v w]
puts -nonewline $handle $broken
close $handle
puts "fault: coef_valid_no_reset.v, D of u_coef_stream.coef_valid fed from its own QN"

# every clock gate with its test enable tied low, so gated registers get no clock during reset
set count [regsub -all {(ICGx[0-9]+_ASAP7_75t_[RLS]+ [^;]*?\.SE\()[^)]*\)} $netlist {\11'b0)} broken]
if {$count == 0} {
  error "no clock gate found"
}
set handle [open $::env(FAULT_DIR)/closed_gates.v w]
puts -nonewline $handle $broken
close $handle
puts "fault: closed_gates.v, SE of $count clock gates tied low"
