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

# the banks' memories, for the top's bench
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[timing.port]]
name = ["read_set*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["request*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["available*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.359]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "constant_output"
names = ["write_subbank[0]", "write_subbank[1]", "write_subbank[4]", "write_subbank[5]",
  "write_subbank[8]", "write_subbank[9]", "write_subbank[12]", "write_subbank[13]"]
reason = "lane l writes only the sub-banks s with s mod 4 = l, so the low two bits of each lane's 4-bit write sub-bank are the lane's index"
