# Minyar-CE constraints shared by the func and shift modes (ps, fF)

source /opt/signoff/sdc.tcl

if {$minyar_mode eq "func"} {
    set core_period 1000
    set half_period 2000
} else {
    set core_period 10000
    set half_period 10000
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half
create_clock -name clk_half -period $half_period [get_ports clk_half]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays get twice the standard-cell derate.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# mode
if {$minyar_mode eq "func"} {
    # scan_enable is held low in func, which keeps the scan muxes and the clock-gate test enables off.
    set_case_analysis 0 [get_ports scan_enable]
} else {
    # scan_enable is held high in shift, so every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_enable]
}

set on_core [at_mean_arrival clk_core]
set on_half [at_mean_arrival clk_half]

# sample stream
set sample_inputs [get_ports {sample_valid sample_start sample_data[*]}]
if {$minyar_mode eq "func"} {
    set sample_budget 400
} else {
    set sample_budget 3000
}
set_input_delay {*}$on_core -max $sample_budget $sample_inputs
set_input_delay {*}$on_core -min 0 $sample_inputs

# coefficient stream
set coef_inputs [get_ports coef_ready]
set coef_outputs [get_ports {coef_valid coef_last coef_bin[*] coef_data[*]}]
if {$minyar_mode eq "func"} {
    set coef_budget 500
} else {
    set coef_budget 3000
}
set_input_delay {*}$on_core -max $coef_budget $coef_inputs
set_input_delay {*}$on_core -min 0 $coef_inputs
set_output_delay {*}$on_core -max $coef_budget $coef_outputs
set_output_delay {*}$on_core -min 0 $coef_outputs

# register port and interrupt
set register_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
if {$minyar_mode eq "func"} {
    set register_budget 1100
} else {
    set register_budget 3000
}
set_input_delay {*}$on_half -max $register_budget $register_inputs
set_input_delay {*}$on_half -min 0 $register_inputs
set_output_delay {*}$on_half -max $register_budget $register_outputs
set_output_delay {*}$on_half -min 0 $register_outputs

# scan ports
# A chain lies in one clock domain, but which domain feeds which scan_in is decided by the stitching, so
# every scan port is budgeted against both clocks at 30% of each period.
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$on_core -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay {*}$on_core -min 0 $scan_inputs
set_input_delay {*}$on_half -max [expr {0.3 * $half_period}] -add_delay $scan_inputs
set_input_delay {*}$on_half -min 0 -add_delay $scan_inputs
set_output_delay {*}$on_core -max [expr {0.3 * $core_period}] $scan_outputs
set_output_delay {*}$on_core -min 0 $scan_outputs
set_output_delay {*}$on_half -max [expr {0.3 * $half_period}] -add_delay $scan_outputs
set_output_delay {*}$on_half -min 0 -add_delay $scan_outputs

# resets
# The resets take a zero input delay only so that their paths start from a clock; the set_max_delay
# below replaces the setup check that it would give.
set_input_delay {*}$on_core 0 [get_ports rst_core_n]
set_input_delay {*}$on_half 0 [get_ports rst_half_n]

# rst_core_n is asynchronous at the pin and sets the two flops of its clk_core synchronizer directly,
# so its wires to their set pins, and on through the set arc to the samplers behind it, are bounded to
# one clk_core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# The arrival of rst_core_n has no relation to the clock, so its hold check is cut.
set_false_path -hold -from [get_ports rst_core_n]

# rst_half_n passes a two-flop synchronizer in clk_half and gets the same bound as rst_core_n.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_half_n]
# The arrival of rst_half_n has no relation to the clock, so its hold check is cut.
set_false_path -hold -from [get_ports rst_half_n]
