# llc_slice, mission mode; times in ps, loads in fF

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# Mission mode: the tester holds scan shift low. test_mode stays free, so that both of its
# values are timed here; shift holds it low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ahb [at_mean_arrival hclk]

set_input_delay {*}$outside -max 375 [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" req_*]
set_output_delay {*}$outside -max 375 [get_ports -filter "direction == output" req_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" req_*]

set_input_delay {*}$outside -max 425 [get_ports -filter "direction == input" rsp_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rsp_*]
set_output_delay {*}$outside -max 425 [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rsp_*]

set_input_delay {*}$outside -max 515 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$outside -max 515 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mem_*]

set_input_delay {*}$outside_ahb -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$outside_ahb -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$outside_ahb -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$outside_ahb -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan ports carry no data in this mode (scan_en is low, and nothing samples scan_out) but still
# reach the banks' pins and the ends of the top's chains: 100 ps outside, for the SoC's test
# wrapper registers at the slice's edge. Half a clk period, the first budget, left the banks'
# chains 77 ps short at placement: a bank's scan pins face the spine, its chains' slice ports sit
# on the outer edge beside its row, some 260 um away across the bank (runs/llc_slice_place.rst,
# run 6). The top's last chain holds the hclk flops of the AHB block (the stitch gives the hclk
# group the last port bit), so its two ports count from hclk.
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
set_input_delay {*}$outside -max 100 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 100 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$outside_ahb -max 100 [get_ports "scan_in\[$hclk_chain\]"]
set_input_delay {*}$outside_ahb -min 0 [get_ports "scan_in\[$hclk_chain\]"]
set_output_delay {*}$outside_ahb -max 100 [get_ports "scan_out\[$hclk_chain\]"]
set_output_delay {*}$outside_ahb -min 0 [get_ports "scan_out\[$hclk_chain\]"]

# The AHB transfer crosses by a request and acknowledge through two-flop synchronisers, and its
# payload is held until the acknowledge returns: one clk period bounds the skew between payload
# bits and the request, and hold is meaningless between asynchronous clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n and hresetn assert asynchronously into their reset synchronisers. The input delay only
# names their clock (a reference pin would add the tree's latency to the arrival, which
# -ignore_clock_latency leaves out of the required time); the bound is one period of that
# clock, with no hold check against an unrelated edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# req_ready and mem_fill_ready are their registers ANDed with the rst_n pin, so that they fall
# with it, as ahb_hreadyout rises with hresetn. A bound that ends at an output port takes off the
# port's output delay, so the pin-to-port path gets one clk period less the port's budget outside:
# 941 - 375 = 566 ps to req_ready, 941 - 515 = 426 ps to mem_fill_ready (and hresetn to
# ahb_hreadyout 2500 - 1250 = 1250 ps). The bound from rst_n above holds the same; this one names
# the two paths, so that the record of what each exception covers lists them.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready mem_fill_ready}]

# test_mode changes only while the tester holds the clocks, so it is static to clk: one clk
# period bounds its wire to the clock gates and the banks, with no hold check. The input
# delay only names the clock.
set_input_delay -clock clk 0 [get_ports test_mode]
set_max_delay 941 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
