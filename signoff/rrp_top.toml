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

# Bump feed points on the M9 straps under each pad, 50 um apart, VDD and VSS alternating, as the top's power
# grid stage writes them. The FLOWS = 128 die (591.408 x 333.720 um) has the same points as the 144 one, and
# the floorplan check holds them to the straps.
[power.sources]
VDD = [
    ["M9", 22.540, 25.000],
    ["M9", 30.540, 25.000],
    ["M9", 22.540, 125.000],
    ["M9", 30.540, 125.000],
    ["M9", 22.540, 225.000],
    ["M9", 30.540, 225.000],
    ["M9", 22.540, 325.000],
    ["M9", 30.540, 325.000],
    ["M9", 70.540, 75.000],
    ["M9", 78.540, 75.000],
    ["M9", 70.540, 175.000],
    ["M9", 78.540, 175.000],
    ["M9", 70.540, 275.000],
    ["M9", 78.540, 275.000],
    ["M9", 118.540, 25.000],
    ["M9", 126.540, 25.000],
    ["M9", 118.540, 125.000],
    ["M9", 126.540, 125.000],
    ["M9", 118.540, 225.000],
    ["M9", 126.540, 225.000],
    ["M9", 118.540, 325.000],
    ["M9", 126.540, 325.000],
    ["M9", 174.540, 75.000],
    ["M9", 182.540, 75.000],
    ["M9", 174.540, 175.000],
    ["M9", 182.540, 175.000],
    ["M9", 174.540, 275.000],
    ["M9", 182.540, 275.000],
    ["M9", 222.540, 25.000],
    ["M9", 230.540, 25.000],
    ["M9", 222.540, 125.000],
    ["M9", 230.540, 125.000],
    ["M9", 222.540, 225.000],
    ["M9", 230.540, 225.000],
    ["M9", 222.540, 325.000],
    ["M9", 230.540, 325.000],
    ["M9", 270.540, 75.000],
    ["M9", 278.540, 75.000],
    ["M9", 270.540, 175.000],
    ["M9", 278.540, 175.000],
    ["M9", 270.540, 275.000],
    ["M9", 278.540, 275.000],
    ["M9", 318.540, 25.000],
    ["M9", 326.540, 25.000],
    ["M9", 318.540, 125.000],
    ["M9", 326.540, 125.000],
    ["M9", 318.540, 225.000],
    ["M9", 326.540, 225.000],
    ["M9", 318.540, 325.000],
    ["M9", 326.540, 325.000],
    ["M9", 374.540, 75.000],
    ["M9", 382.540, 75.000],
    ["M9", 374.540, 175.000],
    ["M9", 382.540, 175.000],
    ["M9", 374.540, 275.000],
    ["M9", 382.540, 275.000],
    ["M9", 422.540, 25.000],
    ["M9", 430.540, 25.000],
    ["M9", 422.540, 125.000],
    ["M9", 430.540, 125.000],
    ["M9", 422.540, 225.000],
    ["M9", 430.540, 225.000],
    ["M9", 422.540, 325.000],
    ["M9", 430.540, 325.000],
    ["M9", 470.540, 75.000],
    ["M9", 478.540, 75.000],
    ["M9", 470.540, 175.000],
    ["M9", 478.540, 175.000],
    ["M9", 470.540, 275.000],
    ["M9", 478.540, 275.000],
    ["M9", 518.540, 25.000],
    ["M9", 526.540, 25.000],
    ["M9", 518.540, 125.000],
    ["M9", 526.540, 125.000],
    ["M9", 518.540, 225.000],
    ["M9", 526.540, 225.000],
    ["M9", 518.540, 325.000],
    ["M9", 526.540, 325.000],
    ["M9", 574.540, 75.000],
    ["M9", 582.540, 75.000],
    ["M9", 574.540, 175.000],
    ["M9", 582.540, 175.000],
    ["M9", 574.540, 275.000],
    ["M9", 582.540, 275.000]
]
VSS = [
    ["M9", 18.540, 75.000],
    ["M9", 26.540, 75.000],
    ["M9", 18.540, 175.000],
    ["M9", 26.540, 175.000],
    ["M9", 18.540, 275.000],
    ["M9", 26.540, 275.000],
    ["M9", 74.540, 25.000],
    ["M9", 82.540, 25.000],
    ["M9", 74.540, 125.000],
    ["M9", 82.540, 125.000],
    ["M9", 74.540, 225.000],
    ["M9", 82.540, 225.000],
    ["M9", 74.540, 325.000],
    ["M9", 82.540, 325.000],
    ["M9", 122.540, 75.000],
    ["M9", 130.540, 75.000],
    ["M9", 122.540, 175.000],
    ["M9", 130.540, 175.000],
    ["M9", 122.540, 275.000],
    ["M9", 130.540, 275.000],
    ["M9", 170.540, 25.000],
    ["M9", 178.540, 25.000],
    ["M9", 170.540, 125.000],
    ["M9", 178.540, 125.000],
    ["M9", 170.540, 225.000],
    ["M9", 178.540, 225.000],
    ["M9", 170.540, 325.000],
    ["M9", 178.540, 325.000],
    ["M9", 218.540, 75.000],
    ["M9", 226.540, 75.000],
    ["M9", 218.540, 175.000],
    ["M9", 226.540, 175.000],
    ["M9", 218.540, 275.000],
    ["M9", 226.540, 275.000],
    ["M9", 274.540, 25.000],
    ["M9", 282.540, 25.000],
    ["M9", 274.540, 125.000],
    ["M9", 282.540, 125.000],
    ["M9", 274.540, 225.000],
    ["M9", 282.540, 225.000],
    ["M9", 274.540, 325.000],
    ["M9", 282.540, 325.000],
    ["M9", 322.540, 75.000],
    ["M9", 330.540, 75.000],
    ["M9", 322.540, 175.000],
    ["M9", 330.540, 175.000],
    ["M9", 322.540, 275.000],
    ["M9", 330.540, 275.000],
    ["M9", 370.540, 25.000],
    ["M9", 378.540, 25.000],
    ["M9", 370.540, 125.000],
    ["M9", 378.540, 125.000],
    ["M9", 370.540, 225.000],
    ["M9", 378.540, 225.000],
    ["M9", 370.540, 325.000],
    ["M9", 378.540, 325.000],
    ["M9", 418.540, 75.000],
    ["M9", 426.540, 75.000],
    ["M9", 418.540, 175.000],
    ["M9", 426.540, 175.000],
    ["M9", 418.540, 275.000],
    ["M9", 426.540, 275.000],
    ["M9", 474.540, 25.000],
    ["M9", 482.540, 25.000],
    ["M9", 474.540, 125.000],
    ["M9", 482.540, 125.000],
    ["M9", 474.540, 225.000],
    ["M9", 482.540, 225.000],
    ["M9", 474.540, 325.000],
    ["M9", 482.540, 325.000],
    ["M9", 522.540, 75.000],
    ["M9", 530.540, 75.000],
    ["M9", 522.540, 175.000],
    ["M9", 530.540, 175.000],
    ["M9", 522.540, 275.000],
    ["M9", 530.540, 275.000],
    ["M9", 570.540, 25.000],
    ["M9", 578.540, 25.000],
    ["M9", 570.540, 125.000],
    ["M9", 578.540, 125.000],
    ["M9", 570.540, 225.000],
    ["M9", 578.540, 225.000],
    ["M9", 570.540, 325.000],
    ["M9", 578.540, 325.000]
]
