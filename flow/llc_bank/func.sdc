# llc_bank, mode func; times in ps, loads in fF
# Port budgets, clk 941 ps, counted from the mean clock arrival at the registers:
#   inputs come from the slice's issue register at the head, across the spine: 60% outside, 565 ps max
#   outputs go to the register at the spine midpoint: 50% outside, 470 ps max
#   100 ps min both ways: the slice meets hold at the bank's pins on the spine, where there is
#   room for delay cells, and the bank's views carry the hold that each pin needs. At 30 ps
#   (one register and one repeater at FF) the bank's own hold repair put some 800 buffers on
#   port paths beside the west pins, and global route there overflowed (GRT-0232 in repair).

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow reads this file with ::flow_test_free set: repair then buffers the scan enable net,
# which is constant here, and shift paths get hold repair. test_mode stays free, so that both of
# its values are timed.
if {![info exists ::flow_test_free]} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# Derates: 5% on cells and nets, 10% on the SRAM, which has only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads of the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views leave the clock port's driver out: write_timing_model would add its delay to every arc
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "test_mode"} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max 565 $data_inputs
set_input_delay {*}$outside -min 100 $data_inputs
set_output_delay {*}$outside -max 470 [all_outputs]
set_output_delay {*}$outside -min 100 [all_outputs]

# test_mode changes only while the tester holds the clocks, so it is static to clk, as at the
# slice: one clk period from the pin to the clock gates' test enables, with no hold check. The
# clock gates sit early in the tree, so the port budget would leave their enables 120 to 175 ps
# short at SS after the tree (run of the clock-tree stage, test_mode with the 565 ps budget).
# The input delay names the clock only: a reference pin would add the tree's latency to the
# arrival, which -ignore_clock_latency leaves out of the required time.
set_input_delay -clock clk 0 [get_ports test_mode]
set_max_delay 941 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
