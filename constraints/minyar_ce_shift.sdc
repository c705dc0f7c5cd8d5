# Minyar-CE scan shift mode, both clocks at 100 MHz
set minyar_mode shift
source constraints/minyar_ce_common.tcl

# Both resets are held high in shift, so the synchronizers' asynchronous set is no timing path while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_half_n}]
