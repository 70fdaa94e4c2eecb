# Registers behind the RTL's own clock gates whose D input a late port selects (CLOCKGATE_MUX_GATES,
# the gates' cell instances): their enable stays a multiplexer in front of the register, since a
# gate inferred for it would take the port to a gate that sees the clock ahead of its registers.
# The registers are found through the gate's output, whatever name the flattened net takes.
if {[info exists ::env(CLOCKGATE_MUX_GATES)]} {
  foreach gate $::env(CLOCKGATE_MUX_GATES) {
    log -stdout "Registers behind $gate keep their enable as a multiplexer"
    dffunmap -ce-only n:$gate %co1 %co1 t:\$_DFFE_PP_ %i
  }
}

# ICGx1 for each group of flops that share a clock and an enable; SE tied low until the layout's scan stage
# takes it to the test enable of the RTL's own clock gates (scan_en | test_mode)
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCKGATE_MIN_FLOPS)
