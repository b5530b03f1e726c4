include = "signoff/fiord_slv.limits.toml"
design = "designs/fiord_slv.json"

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
