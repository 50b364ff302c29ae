include = "signoff/corsica_alloc.limits.toml"
design = "designs/corsica_alloc.json"
patience = 2

[files]
synth = "build/corsica_alloc/1_synth.v"
odb = "build/corsica_alloc/6_final.odb"
gds = "build/corsica_alloc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corsica_alloc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corsica_alloc.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
