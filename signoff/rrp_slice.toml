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
