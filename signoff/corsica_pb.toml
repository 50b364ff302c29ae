include = "signoff/corsica_pb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/corsica_pb/1_synth.v"
odb = "build/corsica_pb/6_final.odb"
gds = "build/corsica_pb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corsica_pb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corsica_pb.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and axi_clk registers, open while the launching clock is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "board resets, asynchronous at the pins, each behind a two-stage synchronizer"

[[macro]]
name = "corsica_bank"
lef = "build/corsica_pb/abstracts/corsica_bank.lef"
gds = "build/corsica_bank/6_final.gds"
lib = { slow = "build/corsica_pb/abstracts/corsica_bank_SS.lib", typical = "build/corsica_pb/abstracts/corsica_bank_TT.lib", fast = "build/corsica_pb/abstracts/corsica_bank_FF.lib" }

[[macro]]
name = "corsica_alloc"
lef = "build/corsica_pb/abstracts/corsica_alloc.lef"
gds = "build/corsica_alloc/6_final.gds"
lib = { slow = "build/corsica_pb/abstracts/corsica_alloc_SS.lib", typical = "build/corsica_pb/abstracts/corsica_alloc_TT.lib", fast = "build/corsica_pb/abstracts/corsica_alloc_FF.lib" }

[[timing.port]]
name = ["axi_clk_phase"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
