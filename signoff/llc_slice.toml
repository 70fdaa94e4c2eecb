include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.power.toml"]
design = "design.json"
# Time-outs times eight: the mutant check's equivalence proofs get 13 s of CPU per unit of
# patience (prlimit in mutants/proofs/*.cmd). Mutant 24's proof (the return network's merge gate
# enable stuck at 1) took 28 s of property-directed reachability on an idle machine and ran out
# of its 52 s at patience 4 in a CI run beside the other parts (runs/ci_time.rst).
patience = 8

# The bank's views; CI's early check reads the early abstract of the placed bank (-D bank=build/llc_bank/early)
[vars]
bank = "build/llc_bank"
# Where 'make handoff' writes the hand-off (views, layouts, netlists, parasitics, constraints)
handoff = "build/handoff"

[files]
synth = "build/llc_slice/1_synth.v"
odb = "build/llc_slice/6_final.odb"
gds = "build/llc_slice/6_final.gds"

[[macro]]
name = "llc_bank"
lef = "$bank/llc_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/llc_bank_SS.lib", typical = "$bank/llc_bank_TT.lib", fast = "$bank/llc_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/llc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/llc_slice/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the floorplan and placement stages"

# Inputs that the interface defines and the slice does not need (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "byte offset within the 64-byte line: every request moves or names a whole line, so the slice takes req_addr[39:6]"

[[allow]]
what = "unread_input"
names = ["req_last"]
reason = "the ingress knows each request's beats from req_op (a WRITEBACK is two beats, every other op one); an assertion (a_beat1_last) checks req_last against that in simulation"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike (each transfer is a single 32-bit register access); htrans[1] alone tells an active transfer from IDLE and BUSY"

[power]
workload = "test=workload"

# Mission mode: scan ports carry no data (scan_en low, scan_out not sampled); 100 ps outside,
# for the SoC's test wrapper registers at the slice's edge (flow/llc_slice/func.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift at 10 ns: 3 ns outside the slice on every data port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings between clk and hclk, and the asynchronous inputs (doc/plan.rst, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_reg", "u_ahb.req_reg", "u_ahb.tue_flag_reg"]
reason = "request and acknowledge toggles of the AHB transfer handshake, and the sticky tag-UE flag into ahb_irq, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["rst_n_s_reg", "u_rst_sync.meta_reg"]
reason = "clk reset synchroniser: asynchronous assertion, release through two flops"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["hrst_n_s_reg", "u_hrst_sync.meta_reg"]
reason = "hclk reset synchroniser: asynchronous assertion, release through two flops"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.u_port.busy_reg"]
reason = "the pin qualifies the AHB port's busy flag while the port's synchronised reset is low: a transfer taken in the two hclk cycles after hresetn rises is held, and none is taken while the pin is low. The pin meets busy at no edge where it matters: at its release no transfer is under way (a master starts none before the edge after it), and after its assertion the next edge clears busy while ahb_hreadyout is high from the pin"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test control, set before the clocks start and held for the whole test session"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_bank*.rst_n"]
reason = "the pin asserts each bank's reset at once (ANDed with the registered release, bank_rst_q); release is synchronous, and the reset lasts at least two cycles, so a register that misses the asserting edge takes it at the next"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write_reg", "u_ahb.req_wdata[*]_reg", "u_ahb.req_size_ok_reg", "u_ahb.req_addr[*]_reg"]
reason = "the transfer's fields, held on hclk from the request toggle until the acknowledge, captured on clk when the synchronised request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ack_err_reg", "u_ahb.ack_rdata[*]_reg"]
reason = "the answer, held on clk from the acknowledge toggle until the next request, captured on hclk when the synchronised acknowledge toggle arrives"

# The slice's views that integration reads: its LEF, and Liberty at each corner, from
# flow/llc_slice/abstract.tcl on the final database ('make handoff-slice-views', 'make
# views-slice'), committed under views/. These entries hold them equal to a fresh build (the LEF
# byte for byte, against the copy with the generator's line that 'make views' makes; Liberty by
# its figures). The committed ones come from the final database of run 18 (RTL of 4d49aaf),
# built from its detailed route without the ECO stage (runs/llc_slice_route.rst), which is not
# signed off.
[[rebuilt]]
committed = "views/llc_slice.lef"
built = "$handoff/views/llc_slice.lef"

[[rebuilt]]
committed = "views/llc_slice_*.lib"
built = "$handoff/llc_slice/llc_slice_*.lib"
