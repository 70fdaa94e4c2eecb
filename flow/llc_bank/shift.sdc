# llc_bank, mode shift; times in ps, loads in fF
# Scan shift at 100 MHz; port budgets as in func, in shares of the 10 ns period: 60% outside on inputs, 50% on outputs

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift: every scan flop takes SI, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift: test_mode low; the clock gates open through scan_en
set_case_analysis 0 [get_ports test_mode]

# Derates: 5% on cells and nets, 10% on the SRAM, which has only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads of the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
# 100 ps minimum both ways, as in func: the slice meets hold at the bank's pins (at 0 ps shift
# hold missed on 420 input paths at SS, sign-off of the routed bank)
set_input_delay {*}$outside -min 100 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 100 [all_outputs]
