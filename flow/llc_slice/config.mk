# llc_slice synthesis in ORFS; llc_bank stands in by its abstract
SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM = asap7

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(SLICE_ROOT)/flow/llc_slice/func.sdc

# The bank's LEF and SS Liberty: slang blackboxes every cell of ADDITIONAL_LIBS,
# so the bank's RTL among the sources is ignored. The SRAMs stay inside the bank.
export ADDITIONAL_LEFS = $(SLICE_BANK_LEF)
export ADDITIONAL_LIBS = $(SLICE_BANK_LIB)
# The bank's layout, merged into the slice's GDS
export ADDITIONAL_GDS = $(SLICE_BANK_GDS)

# Map at the slow corner, where the targets stand; RVT first gives the flops and
# the clock buffers, LVT serves the paths that RVT misses.
export CORNER = WC
export ASAP7_USE_VT = $(SLICE_VT)

# No adder map: the top has no wide arithmetic, and extract_fa takes the cipher's XOR
# network for half adders (HAxp5, a weak cell). Alone at SS, the cipher's worst stage
# gained 50 ps without it (-2 to +47 ps, ideal wires).
export ADDER_MAP_FILE =

# Clock gates (ICGx1_ASAP7_75t_R) by the project's Yosys script, only on wide enable
# groups (line and beat registers, queues): every gated branch is one more for the
# tree builder to balance across the die, and narrow groups save little clock power.
export SYNTH_SCRIPT = $(SLICE_ROOT)/flow/yosys/synth.tcl
export CLOCKGATE_MIN_FLOPS = 32
# The RTL's own gates on the response, write-back and memory-request registers open on
# registers alone; the channel's ready only selects their D input, which stays a multiplexer
export CLOCKGATE_MUX_GATES = u_egress.u_rsp_gate.u_cell u_memport.u_wb_gate.u_cell u_inflight.u_req_gate.u_cell

# Same netlist from the same RTL
export SYNTH_REPEATABLE_BUILD = 1
