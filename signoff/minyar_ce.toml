# Minyar-CE sign-off configuration, following the implementation
include = "signoff/minyar_ce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/minyar_ce/base/1_2_yosys_named.v"
odb = "build/flow/results/asap7/minyar_ce/base/6_final.odb"
gds = "build/flow/results/asap7/minyar_ce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/minyar_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minyar_ce_shift.sdc"]

# Macros: the kit's views with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Both resets are asynchronous pins, each taken through a two-flop synchronizer with an asynchronous set
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n"]
modes = ["func"]
reason = "reset pins from the chip's reset controller. rst_core_n sets both flops of u_core_reset_sync (clk_core) when it falls, and rst_half_n both flops of u_half_reset_sync (clk_half); each releases synchronously on the second edge of its own clock after the pin rises. The clk_core domain reads reset_core directly. The register domain reads the core reset only through the two clk_half flops of u_core_half_reset_sample, and the sequence access path in the core through the two clk_core flops of u_sequence_reset_sample, so both see its assertion and release on their own clock edges. The core side of the register port (regs_core) also reads reset_half directly in clk_core flops, only to clear its counters and held events and to drop requests, all of which the register-domain reset discards, so flops that take its assertion one edge apart leave no lasting difference"

# Register port: responses are OKAY (00) or SLVERR (10), and word addresses ignore bits 1:0
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "bit 0 of an AXI response is 0 in both responses the port gives, OKAY and SLVERR"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so bits 1:0 of an address are ignored"
