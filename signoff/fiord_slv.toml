include = ["signoff/fiord_slv.limits.toml", "signoff/fiord_slv.power.toml"]
design = "designs/fiord_slv.json"
# The top's GDS holds the eight routed partitions, so the decks and the layout tools read about nine
# times the partition's layout: every tool gets four times its time-out.
patience = 4

# The partition's views: those of its routed layout, or those of its placement for early runs
[vars]
subnet_views = "views"

[files]
synth = "build/fiord_slv/synth/1_synth.v"
odb = "build/fiord_slv/final/6_final.odb"
gds = "build/fiord_slv/final/6_final.gds"

# The power run: the workload test with pclk at its signed-off 10 ns throughout (the bench
# otherwise runs it at twice the core period for bulk inverse loads), over the steps alone, from
# the end of the configuration to the last step's end
[power]
workload = "test=workload +bulk_pclk=0"
from_ns = "steps_from_ns"
to_ns = "steps_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/fiord_slv.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiord_slv.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# The APB slave's own scan chain runs on pclk, so it takes the APB budget
[[timing.port]]
name = ["scan_in[359]", "scan_out[359]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The other scan pins are idle in func and take the stream budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# The hardened partition, by the abstract, timing views and GDS of its routed layout
[[macro]]
name = "fiord_subnet"
lef = "build/fiord_subnet/$subnet_views/fiord_subnet.lef"
gds = "build/fiord_subnet/final/6_final.gds"
lib = { slow = "build/fiord_subnet/$subnet_views/fiord_subnet_slow.lib", typical = "build/fiord_subnet/$subnet_views/fiord_subnet_typical.lib", fast = "build/fiord_subnet/$subnet_views/fiord_subnet_fast.lib" }

# Fiord-SLV interface, APB registers: every register is 32 bits wide and the two low address bits
# are ignored, so the slave reads apb_paddr[15:2] only
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32 bits wide and apb_paddr[1:0] is ignored (interface description, APB registers)"

# The register crossing between pclk and clk (Fiord-SLV specification, Clocks, resets and modes):
# request and acknowledge each pass a two-stage synchronizer, the acknowledge with its tag, and the
# four-phase handshake holds the address, data and request tag stable while the other side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cross_apb.req", "u_cross_core.ack", "u_cross_core.ack_tag"]
reason = "request and acknowledge of the four-phase register handshake, each into a two-stage synchronizer of the other clock; the acknowledge's tag beside it, since the core reset clears both while the APB half may still see an acknowledge synchronized before it"

[[crossing]]
scheme = "qualified"
from = ["u_cross_apb.req_tag", "u_cross_apb.req_write", "u_cross_apb.req_wdata", "u_cross_apb.req_address"]
reason = "held by the APB half from before the request rises until the acknowledge falls; the core half takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cross_core.ack_rdata", "u_cross_core.ack_error"]
reason = "held by the core half from before the acknowledge rises until its next access ends, with no reset, so a core reset leaves them as they were; the APB half takes them only on its synchronized acknowledge with a matching synchronized tag"

# Asynchronous resets: each is released through a two-stage reset synchronizer of its own domain, and
# the APB half reads the core reset as data through a two-stage synchronizer on pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset: asserted at once and released through a two-stage reset synchronizer on clk; the APB half reads it only through bit 1 of its two-stage synchronizer on pclk (u_cross_apb.u_sync), so that its state machine and apb_pslverr see the assertion on one pclk edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset: released through a reset synchronizer on pclk"

# Registers that top synthesis recodes, read from the rtl check's unpartnered lists of run T26: each
# port FIFO's unpacked entry arrays become one flat vector a field (entry_data_q[e][b] is
# entry_data_q[64e+b]) and lose their constant bits, with the FIFO's counters alongside; the
# collector's and register file's state machines are re-encoded; the eight equal partition reset
# registers are merged. What they feed rests on the check's random runs; equiv proves the netlist
# against the synthesized one.
[[retimed]]
registers = ["g_port*.u_port.entry_data_q", "g_port*.u_port.entry_index_q", "g_port*.u_port.entry_kind_q",
             "g_port*.u_port.count_q", "g_port*.u_port.read_q", "g_port*.u_port.write_q", "subnet_rst_n",
             "u_collector.step_word_q", "u_collector.subnet_q", "u_collector.word_q", "u_regfile.state_q"]
reason = "top synthesis flattens the port FIFOs' entry arrays, re-encodes two state machines and merges the equal partition reset registers"
