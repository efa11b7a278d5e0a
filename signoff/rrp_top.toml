# Cloverleaf-RRP top: implementation side of the sign-off configuration
include = "signoff/rrp_top.limits.toml"
design = "designs/rrp_top.json"
patience = 2

[vars]
slice = "build/slice"

[files]
synth = "build/synth/rrp_top/rrp_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_top.shift.sdc"]

# Budgets of the ports that the specification leaves open, and the drive and load of every port
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.200]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The specification's budgets hold in functional mode. In shift mode every port keeps at least the scan
# ports' 200 ps outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[macro]]
name = "rrp_slice"
lef = "$slice/views/rrp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/rrp_slice_SS.lib", typical = "$slice/views/rrp_slice_TT.lib", fast = "$slice/views/rrp_slice_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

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
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register is a 32-bit word, and the AHB block decodes word addresses from bits 15 to 2"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB block takes a transfer on NONSEQ and SEQ alike, which htrans[1] tells apart from IDLE and BUSY"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted at any time and released by rrp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes rst_n around rrp_reset_sync, and the tester holds it still while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "outside pin from the tester, taken by rrp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done_q", "bist_fail_q", "u_regs.access_req_q", "u_regs.shadow_req_q", "u_regs.u_core.access_ack_q", "u_regs.u_core.ready_q", "u_regs.u_core.shadow_ack_q"]
reason = "request, acknowledge and status levels between clk and hclk, each taken by rrp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_kind", "u_regs.access_slice", "u_regs.access_flow", "u_regs.access_field", "u_regs.access_value", "u_regs.shadow_data_a", "u_regs.shadow_data_b"]
reason = "held by the AHB side from request to acknowledge, and taken by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.rdata_q"]
reason = "held by the core from its answer until the request falls, and taken by the AHB side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is low in functional mode, so the slices take nothing from their scan inputs"

# Bump feed points on the M9 straps under each pad, every 4 um along each strap, bumps 50 um apart, VDD and
# VSS alternating, as the top's power grid stage writes them (power_sources.toml, copied here). The floorplan
# check holds them to the straps.
[power.sources]
VDD = [
    ["M9", 20.040, 19.000],
    ["M9", 20.040, 23.000],
    ["M9", 20.040, 27.000],
    ["M9", 20.040, 31.000],
    ["M9", 25.040, 19.000],
    ["M9", 25.040, 23.000],
    ["M9", 25.040, 27.000],
    ["M9", 25.040, 31.000],
    ["M9", 30.040, 19.000],
    ["M9", 30.040, 23.000],
    ["M9", 30.040, 27.000],
    ["M9", 30.040, 31.000],
    ["M9", 20.040, 119.000],
    ["M9", 20.040, 123.000],
    ["M9", 20.040, 127.000],
    ["M9", 20.040, 131.000],
    ["M9", 25.040, 119.000],
    ["M9", 25.040, 123.000],
    ["M9", 25.040, 127.000],
    ["M9", 25.040, 131.000],
    ["M9", 30.040, 119.000],
    ["M9", 30.040, 123.000],
    ["M9", 30.040, 127.000],
    ["M9", 30.040, 131.000],
    ["M9", 20.040, 219.000],
    ["M9", 20.040, 223.000],
    ["M9", 20.040, 227.000],
    ["M9", 20.040, 231.000],
    ["M9", 25.040, 219.000],
    ["M9", 25.040, 223.000],
    ["M9", 25.040, 227.000],
    ["M9", 25.040, 231.000],
    ["M9", 30.040, 219.000],
    ["M9", 30.040, 223.000],
    ["M9", 30.040, 227.000],
    ["M9", 30.040, 231.000],
    ["M9", 20.040, 319.000],
    ["M9", 20.040, 323.000],
    ["M9", 20.040, 327.000],
    ["M9", 20.040, 331.000],
    ["M9", 25.040, 319.000],
    ["M9", 25.040, 323.000],
    ["M9", 25.040, 327.000],
    ["M9", 25.040, 331.000],
    ["M9", 30.040, 319.000],
    ["M9", 30.040, 323.000],
    ["M9", 30.040, 327.000],
    ["M9", 30.040, 331.000],
    ["M9", 70.040, 69.000],
    ["M9", 70.040, 73.000],
    ["M9", 70.040, 77.000],
    ["M9", 70.040, 81.000],
    ["M9", 75.040, 69.000],
    ["M9", 75.040, 73.000],
    ["M9", 75.040, 77.000],
    ["M9", 75.040, 81.000],
    ["M9", 80.040, 69.000],
    ["M9", 80.040, 73.000],
    ["M9", 80.040, 77.000],
    ["M9", 80.040, 81.000],
    ["M9", 70.040, 169.000],
    ["M9", 70.040, 173.000],
    ["M9", 70.040, 177.000],
    ["M9", 70.040, 181.000],
    ["M9", 75.040, 169.000],
    ["M9", 75.040, 173.000],
    ["M9", 75.040, 177.000],
    ["M9", 75.040, 181.000],
    ["M9", 80.040, 169.000],
    ["M9", 80.040, 173.000],
    ["M9", 80.040, 177.000],
    ["M9", 80.040, 181.000],
    ["M9", 70.040, 269.000],
    ["M9", 70.040, 273.000],
    ["M9", 70.040, 277.000],
    ["M9", 70.040, 281.000],
    ["M9", 75.040, 269.000],
    ["M9", 75.040, 273.000],
    ["M9", 75.040, 277.000],
    ["M9", 75.040, 281.000],
    ["M9", 80.040, 269.000],
    ["M9", 80.040, 273.000],
    ["M9", 80.040, 277.000],
    ["M9", 80.040, 281.000],
    ["M9", 120.040, 19.000],
    ["M9", 120.040, 23.000],
    ["M9", 120.040, 27.000],
    ["M9", 120.040, 31.000],
    ["M9", 125.040, 19.000],
    ["M9", 125.040, 23.000],
    ["M9", 125.040, 27.000],
    ["M9", 125.040, 31.000],
    ["M9", 130.040, 19.000],
    ["M9", 130.040, 23.000],
    ["M9", 130.040, 27.000],
    ["M9", 130.040, 31.000],
    ["M9", 120.040, 119.000],
    ["M9", 120.040, 123.000],
    ["M9", 120.040, 127.000],
    ["M9", 120.040, 131.000],
    ["M9", 125.040, 119.000],
    ["M9", 125.040, 123.000],
    ["M9", 125.040, 127.000],
    ["M9", 125.040, 131.000],
    ["M9", 130.040, 119.000],
    ["M9", 130.040, 123.000],
    ["M9", 130.040, 127.000],
    ["M9", 130.040, 131.000],
    ["M9", 120.040, 219.000],
    ["M9", 120.040, 223.000],
    ["M9", 120.040, 227.000],
    ["M9", 120.040, 231.000],
    ["M9", 125.040, 219.000],
    ["M9", 125.040, 223.000],
    ["M9", 125.040, 227.000],
    ["M9", 125.040, 231.000],
    ["M9", 130.040, 219.000],
    ["M9", 130.040, 223.000],
    ["M9", 130.040, 227.000],
    ["M9", 130.040, 231.000],
    ["M9", 120.040, 319.000],
    ["M9", 120.040, 323.000],
    ["M9", 120.040, 327.000],
    ["M9", 120.040, 331.000],
    ["M9", 125.040, 319.000],
    ["M9", 125.040, 323.000],
    ["M9", 125.040, 327.000],
    ["M9", 125.040, 331.000],
    ["M9", 130.040, 319.000],
    ["M9", 130.040, 323.000],
    ["M9", 130.040, 327.000],
    ["M9", 130.040, 331.000],
    ["M9", 170.040, 69.000],
    ["M9", 170.040, 73.000],
    ["M9", 170.040, 77.000],
    ["M9", 170.040, 81.000],
    ["M9", 175.040, 69.000],
    ["M9", 175.040, 73.000],
    ["M9", 175.040, 77.000],
    ["M9", 175.040, 81.000],
    ["M9", 180.040, 69.000],
    ["M9", 180.040, 73.000],
    ["M9", 180.040, 77.000],
    ["M9", 180.040, 81.000],
    ["M9", 170.040, 169.000],
    ["M9", 170.040, 173.000],
    ["M9", 170.040, 177.000],
    ["M9", 170.040, 181.000],
    ["M9", 175.040, 169.000],
    ["M9", 175.040, 173.000],
    ["M9", 175.040, 177.000],
    ["M9", 175.040, 181.000],
    ["M9", 180.040, 169.000],
    ["M9", 180.040, 173.000],
    ["M9", 180.040, 177.000],
    ["M9", 180.040, 181.000],
    ["M9", 170.040, 269.000],
    ["M9", 170.040, 273.000],
    ["M9", 170.040, 277.000],
    ["M9", 170.040, 281.000],
    ["M9", 175.040, 269.000],
    ["M9", 175.040, 273.000],
    ["M9", 175.040, 277.000],
    ["M9", 175.040, 281.000],
    ["M9", 180.040, 269.000],
    ["M9", 180.040, 273.000],
    ["M9", 180.040, 277.000],
    ["M9", 180.040, 281.000],
    ["M9", 220.040, 19.000],
    ["M9", 220.040, 23.000],
    ["M9", 220.040, 27.000],
    ["M9", 220.040, 31.000],
    ["M9", 225.040, 19.000],
    ["M9", 225.040, 23.000],
    ["M9", 225.040, 27.000],
    ["M9", 225.040, 31.000],
    ["M9", 230.040, 19.000],
    ["M9", 230.040, 23.000],
    ["M9", 230.040, 27.000],
    ["M9", 230.040, 31.000],
    ["M9", 220.040, 119.000],
    ["M9", 220.040, 123.000],
    ["M9", 220.040, 127.000],
    ["M9", 220.040, 131.000],
    ["M9", 225.040, 119.000],
    ["M9", 225.040, 123.000],
    ["M9", 225.040, 127.000],
    ["M9", 225.040, 131.000],
    ["M9", 230.040, 119.000],
    ["M9", 230.040, 123.000],
    ["M9", 230.040, 127.000],
    ["M9", 230.040, 131.000],
    ["M9", 220.040, 219.000],
    ["M9", 220.040, 223.000],
    ["M9", 220.040, 227.000],
    ["M9", 220.040, 231.000],
    ["M9", 225.040, 219.000],
    ["M9", 225.040, 223.000],
    ["M9", 225.040, 227.000],
    ["M9", 225.040, 231.000],
    ["M9", 230.040, 219.000],
    ["M9", 230.040, 223.000],
    ["M9", 230.040, 227.000],
    ["M9", 230.040, 231.000],
    ["M9", 220.040, 319.000],
    ["M9", 220.040, 323.000],
    ["M9", 220.040, 327.000],
    ["M9", 220.040, 331.000],
    ["M9", 225.040, 319.000],
    ["M9", 225.040, 323.000],
    ["M9", 225.040, 327.000],
    ["M9", 225.040, 331.000],
    ["M9", 230.040, 319.000],
    ["M9", 230.040, 323.000],
    ["M9", 230.040, 327.000],
    ["M9", 230.040, 331.000],
    ["M9", 270.040, 69.000],
    ["M9", 270.040, 73.000],
    ["M9", 270.040, 77.000],
    ["M9", 270.040, 81.000],
    ["M9", 275.040, 69.000],
    ["M9", 275.040, 73.000],
    ["M9", 275.040, 77.000],
    ["M9", 275.040, 81.000],
    ["M9", 280.040, 69.000],
    ["M9", 280.040, 73.000],
    ["M9", 280.040, 77.000],
    ["M9", 280.040, 81.000],
    ["M9", 270.040, 169.000],
    ["M9", 270.040, 173.000],
    ["M9", 270.040, 177.000],
    ["M9", 270.040, 181.000],
    ["M9", 275.040, 169.000],
    ["M9", 275.040, 173.000],
    ["M9", 275.040, 177.000],
    ["M9", 275.040, 181.000],
    ["M9", 280.040, 169.000],
    ["M9", 280.040, 173.000],
    ["M9", 280.040, 177.000],
    ["M9", 280.040, 181.000],
    ["M9", 270.040, 269.000],
    ["M9", 270.040, 273.000],
    ["M9", 270.040, 277.000],
    ["M9", 270.040, 281.000],
    ["M9", 275.040, 269.000],
    ["M9", 275.040, 273.000],
    ["M9", 275.040, 277.000],
    ["M9", 275.040, 281.000],
    ["M9", 280.040, 269.000],
    ["M9", 280.040, 273.000],
    ["M9", 280.040, 277.000],
    ["M9", 280.040, 281.000],
    ["M9", 320.040, 19.000],
    ["M9", 320.040, 23.000],
    ["M9", 320.040, 27.000],
    ["M9", 320.040, 31.000],
    ["M9", 325.040, 19.000],
    ["M9", 325.040, 23.000],
    ["M9", 325.040, 27.000],
    ["M9", 325.040, 31.000],
    ["M9", 330.040, 19.000],
    ["M9", 330.040, 23.000],
    ["M9", 330.040, 27.000],
    ["M9", 330.040, 31.000],
    ["M9", 320.040, 119.000],
    ["M9", 320.040, 123.000],
    ["M9", 320.040, 127.000],
    ["M9", 320.040, 131.000],
    ["M9", 325.040, 119.000],
    ["M9", 325.040, 123.000],
    ["M9", 325.040, 127.000],
    ["M9", 325.040, 131.000],
    ["M9", 330.040, 119.000],
    ["M9", 330.040, 123.000],
    ["M9", 330.040, 127.000],
    ["M9", 330.040, 131.000],
    ["M9", 320.040, 219.000],
    ["M9", 320.040, 223.000],
    ["M9", 320.040, 227.000],
    ["M9", 320.040, 231.000],
    ["M9", 325.040, 219.000],
    ["M9", 325.040, 223.000],
    ["M9", 325.040, 227.000],
    ["M9", 325.040, 231.000],
    ["M9", 330.040, 219.000],
    ["M9", 330.040, 223.000],
    ["M9", 330.040, 227.000],
    ["M9", 330.040, 231.000],
    ["M9", 320.040, 319.000],
    ["M9", 320.040, 323.000],
    ["M9", 320.040, 327.000],
    ["M9", 320.040, 331.000],
    ["M9", 325.040, 319.000],
    ["M9", 325.040, 323.000],
    ["M9", 325.040, 327.000],
    ["M9", 325.040, 331.000],
    ["M9", 330.040, 319.000],
    ["M9", 330.040, 323.000],
    ["M9", 330.040, 327.000],
    ["M9", 330.040, 331.000],
    ["M9", 370.040, 69.000],
    ["M9", 370.040, 73.000],
    ["M9", 370.040, 77.000],
    ["M9", 370.040, 81.000],
    ["M9", 375.040, 69.000],
    ["M9", 375.040, 73.000],
    ["M9", 375.040, 77.000],
    ["M9", 375.040, 81.000],
    ["M9", 380.040, 69.000],
    ["M9", 380.040, 73.000],
    ["M9", 380.040, 77.000],
    ["M9", 380.040, 81.000],
    ["M9", 370.040, 169.000],
    ["M9", 370.040, 173.000],
    ["M9", 370.040, 177.000],
    ["M9", 370.040, 181.000],
    ["M9", 375.040, 169.000],
    ["M9", 375.040, 173.000],
    ["M9", 375.040, 177.000],
    ["M9", 375.040, 181.000],
    ["M9", 380.040, 169.000],
    ["M9", 380.040, 173.000],
    ["M9", 380.040, 177.000],
    ["M9", 380.040, 181.000],
    ["M9", 370.040, 269.000],
    ["M9", 370.040, 273.000],
    ["M9", 370.040, 277.000],
    ["M9", 370.040, 281.000],
    ["M9", 375.040, 269.000],
    ["M9", 375.040, 273.000],
    ["M9", 375.040, 277.000],
    ["M9", 375.040, 281.000],
    ["M9", 380.040, 269.000],
    ["M9", 380.040, 273.000],
    ["M9", 380.040, 277.000],
    ["M9", 380.040, 281.000],
    ["M9", 420.040, 19.000],
    ["M9", 420.040, 23.000],
    ["M9", 420.040, 27.000],
    ["M9", 420.040, 31.000],
    ["M9", 425.040, 19.000],
    ["M9", 425.040, 23.000],
    ["M9", 425.040, 27.000],
    ["M9", 425.040, 31.000],
    ["M9", 430.040, 19.000],
    ["M9", 430.040, 23.000],
    ["M9", 430.040, 27.000],
    ["M9", 430.040, 31.000],
    ["M9", 420.040, 119.000],
    ["M9", 420.040, 123.000],
    ["M9", 420.040, 127.000],
    ["M9", 420.040, 131.000],
    ["M9", 425.040, 119.000],
    ["M9", 425.040, 123.000],
    ["M9", 425.040, 127.000],
    ["M9", 425.040, 131.000],
    ["M9", 430.040, 119.000],
    ["M9", 430.040, 123.000],
    ["M9", 430.040, 127.000],
    ["M9", 430.040, 131.000],
    ["M9", 420.040, 219.000],
    ["M9", 420.040, 223.000],
    ["M9", 420.040, 227.000],
    ["M9", 420.040, 231.000],
    ["M9", 425.040, 219.000],
    ["M9", 425.040, 223.000],
    ["M9", 425.040, 227.000],
    ["M9", 425.040, 231.000],
    ["M9", 430.040, 219.000],
    ["M9", 430.040, 223.000],
    ["M9", 430.040, 227.000],
    ["M9", 430.040, 231.000],
    ["M9", 420.040, 319.000],
    ["M9", 420.040, 323.000],
    ["M9", 420.040, 327.000],
    ["M9", 420.040, 331.000],
    ["M9", 425.040, 319.000],
    ["M9", 425.040, 323.000],
    ["M9", 425.040, 327.000],
    ["M9", 425.040, 331.000],
    ["M9", 430.040, 319.000],
    ["M9", 430.040, 323.000],
    ["M9", 430.040, 327.000],
    ["M9", 430.040, 331.000],
    ["M9", 470.040, 69.000],
    ["M9", 470.040, 73.000],
    ["M9", 470.040, 77.000],
    ["M9", 470.040, 81.000],
    ["M9", 475.040, 69.000],
    ["M9", 475.040, 73.000],
    ["M9", 475.040, 77.000],
    ["M9", 475.040, 81.000],
    ["M9", 480.040, 69.000],
    ["M9", 480.040, 73.000],
    ["M9", 480.040, 77.000],
    ["M9", 480.040, 81.000],
    ["M9", 470.040, 169.000],
    ["M9", 470.040, 173.000],
    ["M9", 470.040, 177.000],
    ["M9", 470.040, 181.000],
    ["M9", 475.040, 169.000],
    ["M9", 475.040, 173.000],
    ["M9", 475.040, 177.000],
    ["M9", 475.040, 181.000],
    ["M9", 480.040, 169.000],
    ["M9", 480.040, 173.000],
    ["M9", 480.040, 177.000],
    ["M9", 480.040, 181.000],
    ["M9", 470.040, 269.000],
    ["M9", 470.040, 273.000],
    ["M9", 470.040, 277.000],
    ["M9", 470.040, 281.000],
    ["M9", 475.040, 269.000],
    ["M9", 475.040, 273.000],
    ["M9", 475.040, 277.000],
    ["M9", 475.040, 281.000],
    ["M9", 480.040, 269.000],
    ["M9", 480.040, 273.000],
    ["M9", 480.040, 277.000],
    ["M9", 480.040, 281.000],
    ["M9", 520.040, 19.000],
    ["M9", 520.040, 23.000],
    ["M9", 520.040, 27.000],
    ["M9", 520.040, 31.000],
    ["M9", 525.040, 19.000],
    ["M9", 525.040, 23.000],
    ["M9", 525.040, 27.000],
    ["M9", 525.040, 31.000],
    ["M9", 530.040, 19.000],
    ["M9", 530.040, 23.000],
    ["M9", 530.040, 27.000],
    ["M9", 530.040, 31.000],
    ["M9", 520.040, 119.000],
    ["M9", 520.040, 123.000],
    ["M9", 520.040, 127.000],
    ["M9", 520.040, 131.000],
    ["M9", 525.040, 119.000],
    ["M9", 525.040, 123.000],
    ["M9", 525.040, 127.000],
    ["M9", 525.040, 131.000],
    ["M9", 530.040, 119.000],
    ["M9", 530.040, 123.000],
    ["M9", 530.040, 127.000],
    ["M9", 530.040, 131.000],
    ["M9", 520.040, 219.000],
    ["M9", 520.040, 223.000],
    ["M9", 520.040, 227.000],
    ["M9", 520.040, 231.000],
    ["M9", 525.040, 219.000],
    ["M9", 525.040, 223.000],
    ["M9", 525.040, 227.000],
    ["M9", 525.040, 231.000],
    ["M9", 530.040, 219.000],
    ["M9", 530.040, 223.000],
    ["M9", 530.040, 227.000],
    ["M9", 530.040, 231.000],
    ["M9", 520.040, 319.000],
    ["M9", 520.040, 323.000],
    ["M9", 520.040, 327.000],
    ["M9", 520.040, 331.000],
    ["M9", 525.040, 319.000],
    ["M9", 525.040, 323.000],
    ["M9", 525.040, 327.000],
    ["M9", 525.040, 331.000],
    ["M9", 530.040, 319.000],
    ["M9", 530.040, 323.000],
    ["M9", 530.040, 327.000],
    ["M9", 530.040, 331.000],
    ["M9", 570.040, 69.000],
    ["M9", 570.040, 73.000],
    ["M9", 570.040, 77.000],
    ["M9", 570.040, 81.000],
    ["M9", 575.040, 69.000],
    ["M9", 575.040, 73.000],
    ["M9", 575.040, 77.000],
    ["M9", 575.040, 81.000],
    ["M9", 580.040, 69.000],
    ["M9", 580.040, 73.000],
    ["M9", 580.040, 77.000],
    ["M9", 580.040, 81.000],
    ["M9", 570.040, 169.000],
    ["M9", 570.040, 173.000],
    ["M9", 570.040, 177.000],
    ["M9", 570.040, 181.000],
    ["M9", 575.040, 169.000],
    ["M9", 575.040, 173.000],
    ["M9", 575.040, 177.000],
    ["M9", 575.040, 181.000],
    ["M9", 580.040, 169.000],
    ["M9", 580.040, 173.000],
    ["M9", 580.040, 177.000],
    ["M9", 580.040, 181.000],
    ["M9", 570.040, 269.000],
    ["M9", 570.040, 273.000],
    ["M9", 570.040, 277.000],
    ["M9", 570.040, 281.000],
    ["M9", 575.040, 269.000],
    ["M9", 575.040, 273.000],
    ["M9", 575.040, 277.000],
    ["M9", 575.040, 281.000],
    ["M9", 580.040, 269.000],
    ["M9", 580.040, 273.000],
    ["M9", 580.040, 277.000],
    ["M9", 580.040, 281.000]
]
VSS = [
    ["M9", 17.540, 69.000],
    ["M9", 17.540, 73.000],
    ["M9", 17.540, 77.000],
    ["M9", 17.540, 81.000],
    ["M9", 22.540, 69.000],
    ["M9", 22.540, 73.000],
    ["M9", 22.540, 77.000],
    ["M9", 22.540, 81.000],
    ["M9", 27.540, 69.000],
    ["M9", 27.540, 73.000],
    ["M9", 27.540, 77.000],
    ["M9", 27.540, 81.000],
    ["M9", 32.540, 69.000],
    ["M9", 32.540, 73.000],
    ["M9", 32.540, 77.000],
    ["M9", 32.540, 81.000],
    ["M9", 17.540, 169.000],
    ["M9", 17.540, 173.000],
    ["M9", 17.540, 177.000],
    ["M9", 17.540, 181.000],
    ["M9", 22.540, 169.000],
    ["M9", 22.540, 173.000],
    ["M9", 22.540, 177.000],
    ["M9", 22.540, 181.000],
    ["M9", 27.540, 169.000],
    ["M9", 27.540, 173.000],
    ["M9", 27.540, 177.000],
    ["M9", 27.540, 181.000],
    ["M9", 32.540, 169.000],
    ["M9", 32.540, 173.000],
    ["M9", 32.540, 177.000],
    ["M9", 32.540, 181.000],
    ["M9", 17.540, 269.000],
    ["M9", 17.540, 273.000],
    ["M9", 17.540, 277.000],
    ["M9", 17.540, 281.000],
    ["M9", 22.540, 269.000],
    ["M9", 22.540, 273.000],
    ["M9", 22.540, 277.000],
    ["M9", 22.540, 281.000],
    ["M9", 27.540, 269.000],
    ["M9", 27.540, 273.000],
    ["M9", 27.540, 277.000],
    ["M9", 27.540, 281.000],
    ["M9", 32.540, 269.000],
    ["M9", 32.540, 273.000],
    ["M9", 32.540, 277.000],
    ["M9", 32.540, 281.000],
    ["M9", 67.540, 19.000],
    ["M9", 67.540, 23.000],
    ["M9", 67.540, 27.000],
    ["M9", 67.540, 31.000],
    ["M9", 72.540, 19.000],
    ["M9", 72.540, 23.000],
    ["M9", 72.540, 27.000],
    ["M9", 72.540, 31.000],
    ["M9", 77.540, 19.000],
    ["M9", 77.540, 23.000],
    ["M9", 77.540, 27.000],
    ["M9", 77.540, 31.000],
    ["M9", 82.540, 19.000],
    ["M9", 82.540, 23.000],
    ["M9", 82.540, 27.000],
    ["M9", 82.540, 31.000],
    ["M9", 67.540, 119.000],
    ["M9", 67.540, 123.000],
    ["M9", 67.540, 127.000],
    ["M9", 67.540, 131.000],
    ["M9", 72.540, 119.000],
    ["M9", 72.540, 123.000],
    ["M9", 72.540, 127.000],
    ["M9", 72.540, 131.000],
    ["M9", 77.540, 119.000],
    ["M9", 77.540, 123.000],
    ["M9", 77.540, 127.000],
    ["M9", 77.540, 131.000],
    ["M9", 82.540, 119.000],
    ["M9", 82.540, 123.000],
    ["M9", 82.540, 127.000],
    ["M9", 82.540, 131.000],
    ["M9", 67.540, 219.000],
    ["M9", 67.540, 223.000],
    ["M9", 67.540, 227.000],
    ["M9", 67.540, 231.000],
    ["M9", 72.540, 219.000],
    ["M9", 72.540, 223.000],
    ["M9", 72.540, 227.000],
    ["M9", 72.540, 231.000],
    ["M9", 77.540, 219.000],
    ["M9", 77.540, 223.000],
    ["M9", 77.540, 227.000],
    ["M9", 77.540, 231.000],
    ["M9", 82.540, 219.000],
    ["M9", 82.540, 223.000],
    ["M9", 82.540, 227.000],
    ["M9", 82.540, 231.000],
    ["M9", 67.540, 319.000],
    ["M9", 67.540, 323.000],
    ["M9", 67.540, 327.000],
    ["M9", 67.540, 331.000],
    ["M9", 72.540, 319.000],
    ["M9", 72.540, 323.000],
    ["M9", 72.540, 327.000],
    ["M9", 72.540, 331.000],
    ["M9", 77.540, 319.000],
    ["M9", 77.540, 323.000],
    ["M9", 77.540, 327.000],
    ["M9", 77.540, 331.000],
    ["M9", 82.540, 319.000],
    ["M9", 82.540, 323.000],
    ["M9", 82.540, 327.000],
    ["M9", 82.540, 331.000],
    ["M9", 117.540, 69.000],
    ["M9", 117.540, 73.000],
    ["M9", 117.540, 77.000],
    ["M9", 117.540, 81.000],
    ["M9", 122.540, 69.000],
    ["M9", 122.540, 73.000],
    ["M9", 122.540, 77.000],
    ["M9", 122.540, 81.000],
    ["M9", 127.540, 69.000],
    ["M9", 127.540, 73.000],
    ["M9", 127.540, 77.000],
    ["M9", 127.540, 81.000],
    ["M9", 132.540, 69.000],
    ["M9", 132.540, 73.000],
    ["M9", 132.540, 77.000],
    ["M9", 132.540, 81.000],
    ["M9", 117.540, 169.000],
    ["M9", 117.540, 173.000],
    ["M9", 117.540, 177.000],
    ["M9", 117.540, 181.000],
    ["M9", 122.540, 169.000],
    ["M9", 122.540, 173.000],
    ["M9", 122.540, 177.000],
    ["M9", 122.540, 181.000],
    ["M9", 127.540, 169.000],
    ["M9", 127.540, 173.000],
    ["M9", 127.540, 177.000],
    ["M9", 127.540, 181.000],
    ["M9", 132.540, 169.000],
    ["M9", 132.540, 173.000],
    ["M9", 132.540, 177.000],
    ["M9", 132.540, 181.000],
    ["M9", 117.540, 269.000],
    ["M9", 117.540, 273.000],
    ["M9", 117.540, 277.000],
    ["M9", 117.540, 281.000],
    ["M9", 122.540, 269.000],
    ["M9", 122.540, 273.000],
    ["M9", 122.540, 277.000],
    ["M9", 122.540, 281.000],
    ["M9", 127.540, 269.000],
    ["M9", 127.540, 273.000],
    ["M9", 127.540, 277.000],
    ["M9", 127.540, 281.000],
    ["M9", 132.540, 269.000],
    ["M9", 132.540, 273.000],
    ["M9", 132.540, 277.000],
    ["M9", 132.540, 281.000],
    ["M9", 167.540, 19.000],
    ["M9", 167.540, 23.000],
    ["M9", 167.540, 27.000],
    ["M9", 167.540, 31.000],
    ["M9", 172.540, 19.000],
    ["M9", 172.540, 23.000],
    ["M9", 172.540, 27.000],
    ["M9", 172.540, 31.000],
    ["M9", 177.540, 19.000],
    ["M9", 177.540, 23.000],
    ["M9", 177.540, 27.000],
    ["M9", 177.540, 31.000],
    ["M9", 182.540, 19.000],
    ["M9", 182.540, 23.000],
    ["M9", 182.540, 27.000],
    ["M9", 182.540, 31.000],
    ["M9", 167.540, 119.000],
    ["M9", 167.540, 123.000],
    ["M9", 167.540, 127.000],
    ["M9", 167.540, 131.000],
    ["M9", 172.540, 119.000],
    ["M9", 172.540, 123.000],
    ["M9", 172.540, 127.000],
    ["M9", 172.540, 131.000],
    ["M9", 177.540, 119.000],
    ["M9", 177.540, 123.000],
    ["M9", 177.540, 127.000],
    ["M9", 177.540, 131.000],
    ["M9", 182.540, 119.000],
    ["M9", 182.540, 123.000],
    ["M9", 182.540, 127.000],
    ["M9", 182.540, 131.000],
    ["M9", 167.540, 219.000],
    ["M9", 167.540, 223.000],
    ["M9", 167.540, 227.000],
    ["M9", 167.540, 231.000],
    ["M9", 172.540, 219.000],
    ["M9", 172.540, 223.000],
    ["M9", 172.540, 227.000],
    ["M9", 172.540, 231.000],
    ["M9", 177.540, 219.000],
    ["M9", 177.540, 223.000],
    ["M9", 177.540, 227.000],
    ["M9", 177.540, 231.000],
    ["M9", 182.540, 219.000],
    ["M9", 182.540, 223.000],
    ["M9", 182.540, 227.000],
    ["M9", 182.540, 231.000],
    ["M9", 167.540, 319.000],
    ["M9", 167.540, 323.000],
    ["M9", 167.540, 327.000],
    ["M9", 167.540, 331.000],
    ["M9", 172.540, 319.000],
    ["M9", 172.540, 323.000],
    ["M9", 172.540, 327.000],
    ["M9", 172.540, 331.000],
    ["M9", 177.540, 319.000],
    ["M9", 177.540, 323.000],
    ["M9", 177.540, 327.000],
    ["M9", 177.540, 331.000],
    ["M9", 182.540, 319.000],
    ["M9", 182.540, 323.000],
    ["M9", 182.540, 327.000],
    ["M9", 182.540, 331.000],
    ["M9", 217.540, 69.000],
    ["M9", 217.540, 73.000],
    ["M9", 217.540, 77.000],
    ["M9", 217.540, 81.000],
    ["M9", 222.540, 69.000],
    ["M9", 222.540, 73.000],
    ["M9", 222.540, 77.000],
    ["M9", 222.540, 81.000],
    ["M9", 227.540, 69.000],
    ["M9", 227.540, 73.000],
    ["M9", 227.540, 77.000],
    ["M9", 227.540, 81.000],
    ["M9", 232.540, 69.000],
    ["M9", 232.540, 73.000],
    ["M9", 232.540, 77.000],
    ["M9", 232.540, 81.000],
    ["M9", 217.540, 169.000],
    ["M9", 217.540, 173.000],
    ["M9", 217.540, 177.000],
    ["M9", 217.540, 181.000],
    ["M9", 222.540, 169.000],
    ["M9", 222.540, 173.000],
    ["M9", 222.540, 177.000],
    ["M9", 222.540, 181.000],
    ["M9", 227.540, 169.000],
    ["M9", 227.540, 173.000],
    ["M9", 227.540, 177.000],
    ["M9", 227.540, 181.000],
    ["M9", 232.540, 169.000],
    ["M9", 232.540, 173.000],
    ["M9", 232.540, 177.000],
    ["M9", 232.540, 181.000],
    ["M9", 217.540, 269.000],
    ["M9", 217.540, 273.000],
    ["M9", 217.540, 277.000],
    ["M9", 217.540, 281.000],
    ["M9", 222.540, 269.000],
    ["M9", 222.540, 273.000],
    ["M9", 222.540, 277.000],
    ["M9", 222.540, 281.000],
    ["M9", 227.540, 269.000],
    ["M9", 227.540, 273.000],
    ["M9", 227.540, 277.000],
    ["M9", 227.540, 281.000],
    ["M9", 232.540, 269.000],
    ["M9", 232.540, 273.000],
    ["M9", 232.540, 277.000],
    ["M9", 232.540, 281.000],
    ["M9", 267.540, 19.000],
    ["M9", 267.540, 23.000],
    ["M9", 267.540, 27.000],
    ["M9", 267.540, 31.000],
    ["M9", 272.540, 19.000],
    ["M9", 272.540, 23.000],
    ["M9", 272.540, 27.000],
    ["M9", 272.540, 31.000],
    ["M9", 277.540, 19.000],
    ["M9", 277.540, 23.000],
    ["M9", 277.540, 27.000],
    ["M9", 277.540, 31.000],
    ["M9", 282.540, 19.000],
    ["M9", 282.540, 23.000],
    ["M9", 282.540, 27.000],
    ["M9", 282.540, 31.000],
    ["M9", 267.540, 119.000],
    ["M9", 267.540, 123.000],
    ["M9", 267.540, 127.000],
    ["M9", 267.540, 131.000],
    ["M9", 272.540, 119.000],
    ["M9", 272.540, 123.000],
    ["M9", 272.540, 127.000],
    ["M9", 272.540, 131.000],
    ["M9", 277.540, 119.000],
    ["M9", 277.540, 123.000],
    ["M9", 277.540, 127.000],
    ["M9", 277.540, 131.000],
    ["M9", 282.540, 119.000],
    ["M9", 282.540, 123.000],
    ["M9", 282.540, 127.000],
    ["M9", 282.540, 131.000],
    ["M9", 267.540, 219.000],
    ["M9", 267.540, 223.000],
    ["M9", 267.540, 227.000],
    ["M9", 267.540, 231.000],
    ["M9", 272.540, 219.000],
    ["M9", 272.540, 223.000],
    ["M9", 272.540, 227.000],
    ["M9", 272.540, 231.000],
    ["M9", 277.540, 219.000],
    ["M9", 277.540, 223.000],
    ["M9", 277.540, 227.000],
    ["M9", 277.540, 231.000],
    ["M9", 282.540, 219.000],
    ["M9", 282.540, 223.000],
    ["M9", 282.540, 227.000],
    ["M9", 282.540, 231.000],
    ["M9", 267.540, 319.000],
    ["M9", 267.540, 323.000],
    ["M9", 267.540, 327.000],
    ["M9", 267.540, 331.000],
    ["M9", 272.540, 319.000],
    ["M9", 272.540, 323.000],
    ["M9", 272.540, 327.000],
    ["M9", 272.540, 331.000],
    ["M9", 277.540, 319.000],
    ["M9", 277.540, 323.000],
    ["M9", 277.540, 327.000],
    ["M9", 277.540, 331.000],
    ["M9", 282.540, 319.000],
    ["M9", 282.540, 323.000],
    ["M9", 282.540, 327.000],
    ["M9", 282.540, 331.000],
    ["M9", 317.540, 69.000],
    ["M9", 317.540, 73.000],
    ["M9", 317.540, 77.000],
    ["M9", 317.540, 81.000],
    ["M9", 322.540, 69.000],
    ["M9", 322.540, 73.000],
    ["M9", 322.540, 77.000],
    ["M9", 322.540, 81.000],
    ["M9", 327.540, 69.000],
    ["M9", 327.540, 73.000],
    ["M9", 327.540, 77.000],
    ["M9", 327.540, 81.000],
    ["M9", 332.540, 69.000],
    ["M9", 332.540, 73.000],
    ["M9", 332.540, 77.000],
    ["M9", 332.540, 81.000],
    ["M9", 317.540, 169.000],
    ["M9", 317.540, 173.000],
    ["M9", 317.540, 177.000],
    ["M9", 317.540, 181.000],
    ["M9", 322.540, 169.000],
    ["M9", 322.540, 173.000],
    ["M9", 322.540, 177.000],
    ["M9", 322.540, 181.000],
    ["M9", 327.540, 169.000],
    ["M9", 327.540, 173.000],
    ["M9", 327.540, 177.000],
    ["M9", 327.540, 181.000],
    ["M9", 332.540, 169.000],
    ["M9", 332.540, 173.000],
    ["M9", 332.540, 177.000],
    ["M9", 332.540, 181.000],
    ["M9", 317.540, 269.000],
    ["M9", 317.540, 273.000],
    ["M9", 317.540, 277.000],
    ["M9", 317.540, 281.000],
    ["M9", 322.540, 269.000],
    ["M9", 322.540, 273.000],
    ["M9", 322.540, 277.000],
    ["M9", 322.540, 281.000],
    ["M9", 327.540, 269.000],
    ["M9", 327.540, 273.000],
    ["M9", 327.540, 277.000],
    ["M9", 327.540, 281.000],
    ["M9", 332.540, 269.000],
    ["M9", 332.540, 273.000],
    ["M9", 332.540, 277.000],
    ["M9", 332.540, 281.000],
    ["M9", 367.540, 19.000],
    ["M9", 367.540, 23.000],
    ["M9", 367.540, 27.000],
    ["M9", 367.540, 31.000],
    ["M9", 372.540, 19.000],
    ["M9", 372.540, 23.000],
    ["M9", 372.540, 27.000],
    ["M9", 372.540, 31.000],
    ["M9", 377.540, 19.000],
    ["M9", 377.540, 23.000],
    ["M9", 377.540, 27.000],
    ["M9", 377.540, 31.000],
    ["M9", 382.540, 19.000],
    ["M9", 382.540, 23.000],
    ["M9", 382.540, 27.000],
    ["M9", 382.540, 31.000],
    ["M9", 367.540, 119.000],
    ["M9", 367.540, 123.000],
    ["M9", 367.540, 127.000],
    ["M9", 367.540, 131.000],
    ["M9", 372.540, 119.000],
    ["M9", 372.540, 123.000],
    ["M9", 372.540, 127.000],
    ["M9", 372.540, 131.000],
    ["M9", 377.540, 119.000],
    ["M9", 377.540, 123.000],
    ["M9", 377.540, 127.000],
    ["M9", 377.540, 131.000],
    ["M9", 382.540, 119.000],
    ["M9", 382.540, 123.000],
    ["M9", 382.540, 127.000],
    ["M9", 382.540, 131.000],
    ["M9", 367.540, 219.000],
    ["M9", 367.540, 223.000],
    ["M9", 367.540, 227.000],
    ["M9", 367.540, 231.000],
    ["M9", 372.540, 219.000],
    ["M9", 372.540, 223.000],
    ["M9", 372.540, 227.000],
    ["M9", 372.540, 231.000],
    ["M9", 377.540, 219.000],
    ["M9", 377.540, 223.000],
    ["M9", 377.540, 227.000],
    ["M9", 377.540, 231.000],
    ["M9", 382.540, 219.000],
    ["M9", 382.540, 223.000],
    ["M9", 382.540, 227.000],
    ["M9", 382.540, 231.000],
    ["M9", 367.540, 319.000],
    ["M9", 367.540, 323.000],
    ["M9", 367.540, 327.000],
    ["M9", 367.540, 331.000],
    ["M9", 372.540, 319.000],
    ["M9", 372.540, 323.000],
    ["M9", 372.540, 327.000],
    ["M9", 372.540, 331.000],
    ["M9", 377.540, 319.000],
    ["M9", 377.540, 323.000],
    ["M9", 377.540, 327.000],
    ["M9", 377.540, 331.000],
    ["M9", 382.540, 319.000],
    ["M9", 382.540, 323.000],
    ["M9", 382.540, 327.000],
    ["M9", 382.540, 331.000],
    ["M9", 417.540, 69.000],
    ["M9", 417.540, 73.000],
    ["M9", 417.540, 77.000],
    ["M9", 417.540, 81.000],
    ["M9", 422.540, 69.000],
    ["M9", 422.540, 73.000],
    ["M9", 422.540, 77.000],
    ["M9", 422.540, 81.000],
    ["M9", 427.540, 69.000],
    ["M9", 427.540, 73.000],
    ["M9", 427.540, 77.000],
    ["M9", 427.540, 81.000],
    ["M9", 432.540, 69.000],
    ["M9", 432.540, 73.000],
    ["M9", 432.540, 77.000],
    ["M9", 432.540, 81.000],
    ["M9", 417.540, 169.000],
    ["M9", 417.540, 173.000],
    ["M9", 417.540, 177.000],
    ["M9", 417.540, 181.000],
    ["M9", 422.540, 169.000],
    ["M9", 422.540, 173.000],
    ["M9", 422.540, 177.000],
    ["M9", 422.540, 181.000],
    ["M9", 427.540, 169.000],
    ["M9", 427.540, 173.000],
    ["M9", 427.540, 177.000],
    ["M9", 427.540, 181.000],
    ["M9", 432.540, 169.000],
    ["M9", 432.540, 173.000],
    ["M9", 432.540, 177.000],
    ["M9", 432.540, 181.000],
    ["M9", 417.540, 269.000],
    ["M9", 417.540, 273.000],
    ["M9", 417.540, 277.000],
    ["M9", 417.540, 281.000],
    ["M9", 422.540, 269.000],
    ["M9", 422.540, 273.000],
    ["M9", 422.540, 277.000],
    ["M9", 422.540, 281.000],
    ["M9", 427.540, 269.000],
    ["M9", 427.540, 273.000],
    ["M9", 427.540, 277.000],
    ["M9", 427.540, 281.000],
    ["M9", 432.540, 269.000],
    ["M9", 432.540, 273.000],
    ["M9", 432.540, 277.000],
    ["M9", 432.540, 281.000],
    ["M9", 467.540, 19.000],
    ["M9", 467.540, 23.000],
    ["M9", 467.540, 27.000],
    ["M9", 467.540, 31.000],
    ["M9", 472.540, 19.000],
    ["M9", 472.540, 23.000],
    ["M9", 472.540, 27.000],
    ["M9", 472.540, 31.000],
    ["M9", 477.540, 19.000],
    ["M9", 477.540, 23.000],
    ["M9", 477.540, 27.000],
    ["M9", 477.540, 31.000],
    ["M9", 482.540, 19.000],
    ["M9", 482.540, 23.000],
    ["M9", 482.540, 27.000],
    ["M9", 482.540, 31.000],
    ["M9", 467.540, 119.000],
    ["M9", 467.540, 123.000],
    ["M9", 467.540, 127.000],
    ["M9", 467.540, 131.000],
    ["M9", 472.540, 119.000],
    ["M9", 472.540, 123.000],
    ["M9", 472.540, 127.000],
    ["M9", 472.540, 131.000],
    ["M9", 477.540, 119.000],
    ["M9", 477.540, 123.000],
    ["M9", 477.540, 127.000],
    ["M9", 477.540, 131.000],
    ["M9", 482.540, 119.000],
    ["M9", 482.540, 123.000],
    ["M9", 482.540, 127.000],
    ["M9", 482.540, 131.000],
    ["M9", 467.540, 219.000],
    ["M9", 467.540, 223.000],
    ["M9", 467.540, 227.000],
    ["M9", 467.540, 231.000],
    ["M9", 472.540, 219.000],
    ["M9", 472.540, 223.000],
    ["M9", 472.540, 227.000],
    ["M9", 472.540, 231.000],
    ["M9", 477.540, 219.000],
    ["M9", 477.540, 223.000],
    ["M9", 477.540, 227.000],
    ["M9", 477.540, 231.000],
    ["M9", 482.540, 219.000],
    ["M9", 482.540, 223.000],
    ["M9", 482.540, 227.000],
    ["M9", 482.540, 231.000],
    ["M9", 467.540, 319.000],
    ["M9", 467.540, 323.000],
    ["M9", 467.540, 327.000],
    ["M9", 467.540, 331.000],
    ["M9", 472.540, 319.000],
    ["M9", 472.540, 323.000],
    ["M9", 472.540, 327.000],
    ["M9", 472.540, 331.000],
    ["M9", 477.540, 319.000],
    ["M9", 477.540, 323.000],
    ["M9", 477.540, 327.000],
    ["M9", 477.540, 331.000],
    ["M9", 482.540, 319.000],
    ["M9", 482.540, 323.000],
    ["M9", 482.540, 327.000],
    ["M9", 482.540, 331.000],
    ["M9", 517.540, 69.000],
    ["M9", 517.540, 73.000],
    ["M9", 517.540, 77.000],
    ["M9", 517.540, 81.000],
    ["M9", 522.540, 69.000],
    ["M9", 522.540, 73.000],
    ["M9", 522.540, 77.000],
    ["M9", 522.540, 81.000],
    ["M9", 527.540, 69.000],
    ["M9", 527.540, 73.000],
    ["M9", 527.540, 77.000],
    ["M9", 527.540, 81.000],
    ["M9", 532.540, 69.000],
    ["M9", 532.540, 73.000],
    ["M9", 532.540, 77.000],
    ["M9", 532.540, 81.000],
    ["M9", 517.540, 169.000],
    ["M9", 517.540, 173.000],
    ["M9", 517.540, 177.000],
    ["M9", 517.540, 181.000],
    ["M9", 522.540, 169.000],
    ["M9", 522.540, 173.000],
    ["M9", 522.540, 177.000],
    ["M9", 522.540, 181.000],
    ["M9", 527.540, 169.000],
    ["M9", 527.540, 173.000],
    ["M9", 527.540, 177.000],
    ["M9", 527.540, 181.000],
    ["M9", 532.540, 169.000],
    ["M9", 532.540, 173.000],
    ["M9", 532.540, 177.000],
    ["M9", 532.540, 181.000],
    ["M9", 517.540, 269.000],
    ["M9", 517.540, 273.000],
    ["M9", 517.540, 277.000],
    ["M9", 517.540, 281.000],
    ["M9", 522.540, 269.000],
    ["M9", 522.540, 273.000],
    ["M9", 522.540, 277.000],
    ["M9", 522.540, 281.000],
    ["M9", 527.540, 269.000],
    ["M9", 527.540, 273.000],
    ["M9", 527.540, 277.000],
    ["M9", 527.540, 281.000],
    ["M9", 532.540, 269.000],
    ["M9", 532.540, 273.000],
    ["M9", 532.540, 277.000],
    ["M9", 532.540, 281.000],
    ["M9", 567.540, 19.000],
    ["M9", 567.540, 23.000],
    ["M9", 567.540, 27.000],
    ["M9", 567.540, 31.000],
    ["M9", 572.540, 19.000],
    ["M9", 572.540, 23.000],
    ["M9", 572.540, 27.000],
    ["M9", 572.540, 31.000],
    ["M9", 577.540, 19.000],
    ["M9", 577.540, 23.000],
    ["M9", 577.540, 27.000],
    ["M9", 577.540, 31.000],
    ["M9", 582.540, 19.000],
    ["M9", 582.540, 23.000],
    ["M9", 582.540, 27.000],
    ["M9", 582.540, 31.000],
    ["M9", 567.540, 119.000],
    ["M9", 567.540, 123.000],
    ["M9", 567.540, 127.000],
    ["M9", 567.540, 131.000],
    ["M9", 572.540, 119.000],
    ["M9", 572.540, 123.000],
    ["M9", 572.540, 127.000],
    ["M9", 572.540, 131.000],
    ["M9", 577.540, 119.000],
    ["M9", 577.540, 123.000],
    ["M9", 577.540, 127.000],
    ["M9", 577.540, 131.000],
    ["M9", 582.540, 119.000],
    ["M9", 582.540, 123.000],
    ["M9", 582.540, 127.000],
    ["M9", 582.540, 131.000],
    ["M9", 567.540, 219.000],
    ["M9", 567.540, 223.000],
    ["M9", 567.540, 227.000],
    ["M9", 567.540, 231.000],
    ["M9", 572.540, 219.000],
    ["M9", 572.540, 223.000],
    ["M9", 572.540, 227.000],
    ["M9", 572.540, 231.000],
    ["M9", 577.540, 219.000],
    ["M9", 577.540, 223.000],
    ["M9", 577.540, 227.000],
    ["M9", 577.540, 231.000],
    ["M9", 582.540, 219.000],
    ["M9", 582.540, 223.000],
    ["M9", 582.540, 227.000],
    ["M9", 582.540, 231.000],
    ["M9", 567.540, 319.000],
    ["M9", 567.540, 323.000],
    ["M9", 567.540, 327.000],
    ["M9", 567.540, 331.000],
    ["M9", 572.540, 319.000],
    ["M9", 572.540, 323.000],
    ["M9", 572.540, 327.000],
    ["M9", 572.540, 331.000],
    ["M9", 577.540, 319.000],
    ["M9", 577.540, 323.000],
    ["M9", 577.540, 327.000],
    ["M9", 577.540, 331.000],
    ["M9", 582.540, 319.000],
    ["M9", 582.540, 323.000],
    ["M9", 582.540, 327.000],
    ["M9", 582.540, 331.000]
]
