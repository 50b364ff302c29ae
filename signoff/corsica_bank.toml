include = "signoff/corsica_bank.limits.toml"
design = "designs/corsica_bank.json"
patience = 2

[files]
synth = "build/corsica_bank/1_synth.v"
odb = "build/corsica_bank/6_final.odb"
gds = "build/corsica_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corsica_bank.sdc", "constraints/corsica_bank_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corsica_bank.sdc", "constraints/corsica_bank_budgets.sdc"]

[[macro]]
name = "fakeram_256x128"

# the allocator's free lists, for the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# input budgets by interface (constraints/corsica_bank_budgets.sdc)
[[timing.port]]
name = ["write_data*", "write_address*", "read_subbank*", "read_address*"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 62.0]

[[timing.port]]
name = ["read_enable*"]
input_pct = [0.0, 57.0]

[[timing.port]]
name = ["write_enable*"]
input_pct = [0.0, 52.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
