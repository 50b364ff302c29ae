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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole 32-bit words, and the widest writable field (a threshold) has 11 bits, so the byte offset, the upper byte strobes and write data bits 11 to 31 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "board resets, asynchronous at the pins, each behind a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["u_alloc.write_subbank"]
reason = "the low two bits of each lane's sub-bank number are the lane's own number (lane l writes only sub-banks s with s mod 4 = l), tied to constants inside the allocator, so its timing view gives those eight bits no arc from clk"

[[macro]]
name = "corsica_bank"
lef = "build/corsica_pb/abstracts/corsica_bank.lef"
gds = "build/corsica_bank/6_final.gds"
lib = { slow = "build/corsica_pb/abstracts/final/corsica_bank_SS.lib", typical = "build/corsica_pb/abstracts/final/corsica_bank_TT.lib", fast = "build/corsica_pb/abstracts/final/corsica_bank_FF.lib" }

[[macro]]
name = "corsica_alloc"
lef = "build/corsica_pb/abstracts/corsica_alloc.lef"
gds = "build/corsica_alloc/6_final.gds"
lib = { slow = "build/corsica_pb/abstracts/final/corsica_alloc_SS.lib", typical = "build/corsica_pb/abstracts/final/corsica_alloc_TT.lib", fast = "build/corsica_pb/abstracts/final/corsica_alloc_FF.lib" }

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
