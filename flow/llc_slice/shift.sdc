# llc_slice, scan shift; times in ps, loads in fF

# clocks
# The tester shifts every chain at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only: 10% both ways wherever an instance of it is in the netlist.
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Shift: scan_en selects every chain; test_mode stays low, the clock gates open under scan_en.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ahb [at_mean_arrival hclk]

# Scan ports: 3 ns of the 10 ns outside the slice, both ways, for the tester's pads and wires.
# The top's last chain holds the hclk flops (the stitch gives the hclk group the last port bit),
# so its two ports count from hclk.
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$hclk_chain\]"} {
    lappend clk_scan_in $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$hclk_chain\]"} {
    lappend clk_scan_out $port
  }
}
set_input_delay {*}$outside -max 3000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 3000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$outside_ahb -max 3000 [get_ports "scan_in\[$hclk_chain\]"]
set_input_delay {*}$outside_ahb -min 0 [get_ports "scan_in\[$hclk_chain\]"]
set_output_delay {*}$outside_ahb -max 3000 [get_ports "scan_out\[$hclk_chain\]"]
set_output_delay {*}$outside_ahb -min 0 [get_ports "scan_out\[$hclk_chain\]"]

# Functional ports carry nothing while shifting; the same 3 ns keeps every path they start constrained.
set functional_inputs [get_ports -filter "direction == input" {req_* rsp_* mem_*}]
set functional_outputs [get_ports -filter "direction == output" {req_* rsp_* mem_*}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
set_input_delay {*}$outside_ahb -max 3000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$outside_ahb -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$outside_ahb -max 3000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$outside_ahb -min 0 [get_ports -filter "direction == output" ahb_*]

# clk and hclk stay asynchronous: the functional crossings keep a bound of the smaller period,
# with no hold check between unrelated edges.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n and hresetn assert asynchronously into their reset synchronisers. The input delay only
# names their clock; the bound is one shift period, with no hold check against an unrelated edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# req_ready and mem_fill_ready are their registers ANDed with the rst_n pin. A bound that ends at
# an output port takes off the port's output delay: 10000 - 3000 = 7000 ps from the pin to each.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready mem_fill_ready}]
