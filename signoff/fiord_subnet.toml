include = "signoff/fiord_subnet.limits.toml"
design = "designs/fiord_subnet.json"

[files]
synth = "build/fiord_subnet/synth/1_synth.v"
odb = "build/fiord_subnet/final/6_final.odb"
gds = "build/fiord_subnet/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fiord_subnet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiord_subnet.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
