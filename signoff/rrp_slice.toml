# Cloverleaf-RRP slice: implementation side of the sign-off configuration
include = "signoff/rrp_slice.limits.toml"
design = "designs/rrp_slice.json"

[files]
synth = "build/synth/rrp_slice/rrp_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_slice.shift.sdc"]

# Port budgets: the top's budget plus its own route to the slice pin, or the slice's share of a path
# that stays inside the top (constraints/rrp_slice.func.sdc gives the derivation).
[[timing.port]]
name = "mc_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "wbus_in_*"
input_ns = [0.0, 0.465]

[[timing.port]]
name = "wbus_out_*"
output_ns = [0.0, 0.440]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_port_map[16]", "cfg_port_map[17]", "cfg_port_map[18]", "cfg_port_map[19]", "cfg_port_map[20]",
    "cfg_port_map[21]", "cfg_port_map[22]", "cfg_port_map[23]", "cfg_port_map[24]", "cfg_port_map[25]",
    "cfg_port_map[26]", "cfg_port_map[27]", "cfg_port_map[28]", "cfg_port_map[29]", "cfg_port_map[30]",
    "cfg_port_map[31]"]
reason = "the port map has an entry for each of 16 logical devices, and at FLOWS = 128 the slice serves devices 0 to 7 only"

[[allow]]
what = "unread_input"
names = ["bkt_wdata[22]", "bkt_wdata[23]", "bkt_wdata[24]", "bkt_wdata[25]", "bkt_wdata[26]", "bkt_wdata[27]",
    "bkt_wdata[28]", "bkt_wdata[29]", "bkt_wdata[30]", "bkt_wdata[31]", "bkt_wdata[52]", "bkt_wdata[53]",
    "bkt_wdata[54]", "bkt_wdata[55]", "bkt_wdata[56]", "bkt_wdata[57]", "bkt_wdata[58]", "bkt_wdata[59]",
    "bkt_wdata[60]", "bkt_wdata[61]", "bkt_wdata[62]", "bkt_wdata[63]"]
reason = "reserved bits of the bucket word, which the top's registers pass on whole; the slice keeps the token count in bits 21 to 0 and the fill rate in bits 51 to 32"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates and scan muxes follow scan_en, and the reset bypass for test stands in the top's reset synchronizer, so the pin serves only the interface"
