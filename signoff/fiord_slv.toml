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
