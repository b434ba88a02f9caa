include = "signoff/whinchat_sopt.limits.toml"
design = "design.json"

[files]
synth = "build/whinchat_sopt/synth.v"
def = "build/whinchat_sopt/final.def"
gds = "build/whinchat_sopt/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, swapped and stitched during layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-flop reset synchronizer"

# Test mode hands each reset pin straight to its domain
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around their synchronizers, so the tester drives every reset directly while both clocks stop"

# Toggle handshakes between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_interface.u_config_source.request", "u_ring_interface.u_config_sink.request_seen",
        "u_ring_interface.u_status_source.request", "u_ring_interface.u_status_sink.request_seen"]
reason = "request and acknowledge toggles of the configuration and STATUS handshakes, each into a two-flop synchronizer"

# Register words held while their toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_ring_interface.u_config_source.data_held", "u_ring_interface.u_status_source.data_held"]
reason = "the register copy and STATUS are held from capture until the far side loads them, through a clock gate enabled by the synchronized acknowledge, except that a reset of the source side loads the reset value at once, which a load that the reset meets can take mixed"

# Power
# Bumps at about 50 um on each rail, on the M9 straps, over a grid of 3 by 3.
[power]
mode = "func"
sources.VDD = [["M9", 22.48, 15.0], ["M9", 71.08, 15.0], ["M9", 119.68, 15.0],
               ["M9", 22.48, 60.0], ["M9", 71.08, 60.0], ["M9", 119.68, 60.0],
               ["M9", 22.48, 105.0], ["M9", 71.08, 105.0], ["M9", 119.68, 105.0]]
sources.VSS = [["M9", 19.28, 15.0], ["M9", 67.88, 15.0], ["M9", 116.48, 15.0],
               ["M9", 19.28, 60.0], ["M9", 67.88, 60.0], ["M9", 116.48, 60.0],
               ["M9", 19.28, 105.0], ["M9", 67.88, 105.0], ["M9", 116.48, 105.0]]

# SRAM
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# Coverage exclusions
[[coverage.exclude]]
module = "sine_table"
text = ['secant(input logic [9:0] index)', 'tangent(input logic [9:0] index)']
reason = "the shared table include also declares secant and tangent, which only kalman_tracker calls"

[[coverage.exclude]]
module = "kalman_tracker"
text = ['sine_quarter(input logic [8:0] index)', 'saturate_unsigned(input logic signed [63:0] value', 'if (value > high)', 'if (value < 0)']
reason = "the tracker takes its sine and cosine from its sine_table instance and clamps with saturate alone, so sine_quarter and saturate_unsigned of its includes are never called"

[[coverage.exclude]]
module = "gain_recursion"
text = ['saturate(input logic signed [63:0] value', 'if (value > high)', 'if (value < low)']
reason = "the recursion clamps with saturate_unsigned alone, so saturate of the fixed-point include is never called"

[[coverage.exclude]]
module = "jones_convert"
text = ["if (value > 11'sd511)", "if (value < -11'sd512)"]
reason = "each J3 sum such as c3 p - s3 v is at most (|sin| + |cos|) x 1024 = 1,449 x 1,024 over the table, so after rounding by 12 bits it stays within -363 to 362 and saturate_10 never clamps; model/tables.py asserts this bound"

[[coverage.exclude]]
module = "group_converter"
text = ["if (value > 13'sd511)", "if (value < -13'sd512)"]
reason = "the group converter forms the same J3 sums from the same tables as jones_convert, so its entries and their negations stay within -363 to 363 and saturate_10 never clamps"

[[coverage.exclude]]
module = "gain_recursion"
text = ['end else if (busy) begin', 'end else if (write_step) begin']
reason = "work_clk is enabled by busy | start | restart and hold_clk by write_step | restart, the very conditions of these branches, so the final hold arm runs only when scan_en opens the gates; the benches keep scan_en low in traffic because the netlist shifts its scan chains then"

[[coverage.exclude]]
module = "gain_recursion"
text = ['assign inverse = divisor_at_one ? LIMIT : quotient;']
reason = "S = P11p + max(r, 1.0) equals 1.0 only with P11p = 0, but P11 starts at 1.0 and P11p - RNE(K1 P11p, 20) stays at least one LSB for every P11p (all 2^20 values checked at r = 1.0 and above), so divisor_at_one never rises"
