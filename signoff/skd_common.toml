# Settings that every sign-off configuration shares: the layout's files, the
# SRAM model, crossings, allowances, scan, ports and coverage. Each
# configuration includes its locked limits, this file, its design
# description, its frozen table, its goals and its modes.
[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# line buffer memory
# The platform's model ORs each write into the stored word and starts as X, so
# the project's own model stands for the macro.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_flag*", "u_axis_in.status_flag*", "u_ring_reset_sync.registered.held_n*", "u_core_reset_sync.registered.held_n*"]
reason = "each flag toggles once for each word and passes two stages, and each side's synchronized reset reaches the other side through a plain two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding*", "u_axis_in.status_word*"]
reason = "the status word changes only at the clk edge that toggles its flag, and the holding register only at ring_clk edges, 10 ns apart, while the core captures it three to four clk cycles after the edge that toggled its flag; so each word stays still while its flag passes the synchronizer, and is captured only when the flag has changed"

# unused pixel bits
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the interface specification ignores bits 15:12 of the 16-bit input TDATA"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "the interface specification drives bits 15:12 of the 16-bit output TDATA at 0"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first global placement"

# scan ports in functional use
# The specification gives them no budget, since they carry no data in that
# mode; they keep the 370 ps of the pixel output side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

# port drivers and loads
[[timing.port]]
name = ["clk", "rst_n", "s_axis_*", "m_axis_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_*", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# unreachable clamps
[[coverage.exclude]]
module = "skd_normalize"
text = ["rounded > 14'd4095"]
reason = "num weights 12-bit pixels by the weights that den sums, so it is at most 4095 den, floor(2 num / den) is at most 8190 and the rounded quotient never exceeds 4095"

[[coverage.exclude]]
module = "skd_steer"
text = ["cos_shifted > 13'sd1024", "sin_shifted > 13'sd1024"]
reason = "D = floor(sqrt(Dx^2 + Dy^2)) is at least |Dx| and |Dy|, and for every D below 2^17 the product (D * 2^e * rD) >> 20 is at most 1024, so cos2t and sin2t never reach the upper clamp"
