# Minyar-CE hand-off test top, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_half -period 2000 [get_ports clk_half]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y [get_ports {clk_core clk_half}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros inside the block have only a typical view and get twice the standard-cell derate,
# as in the block's own constraints. This applies to the flat block alone.
set macro_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128
  */fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
if {[llength $macro_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# The block's Liberty model already carries the block's derates in every arc, so the model cell is
# held at 1.0 and the derates above fall on the top's own cells and nets.
set model_cells [get_lib_cells -quiet */minyar_ce]
if {[llength $model_cells] > 0} {
  set_timing_derate -early -cell_delay 1.0 $model_cells
  set_timing_derate -late -cell_delay 1.0 $model_cells
}

# test mode held off
set_case_analysis 0 [get_ports scan_enable]

# resets
# The block synchronizes both resets, and its constraints cut their hold checks, so the top does too.
set_false_path -hold -through [get_pins {u_block/rst_core_n u_block/rst_half_n}]

# chip buses
# The buses only cross the block, and their timing belongs to the chip.
set_false_path -from [get_ports bus_south*] -to [get_ports bus_north*]
