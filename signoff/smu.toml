# BAGPIPE-SMU sign-off configuration
include = "signoff/smu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by location after global placement"

# KoalaBear elements are below 2^31, so the top bit of every 32-bit lane of a digest is 0
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]", "m_axis_tdata[63]", "m_axis_tdata[95]", "m_axis_tdata[127]",
  "m_axis_tdata[159]", "m_axis_tdata[191]", "m_axis_tdata[223]", "m_axis_tdata[255]"]
reason = "every lane carries a canonical KoalaBear element, whose bit 31 is zero"

[[allow]]
what = "unread_input"
names = ["htrans"]
reason = "only htrans[1] separates NONSEQ and SEQ from IDLE and BUSY, and both active kinds are served alike"

# Crossings between hclk and core_clk, all inside ahb_config
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_q", "u_config.acknowledge", "u_config.control[0]", "u_config.sticky", "u_config.stopped"]
reason = "request and acknowledge of the table handshake, CTRL.ENABLE, and the sticky and stopped status levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first"]
modes = ["func"]
reason = "core_rst_n is asserted and released through the two flops of reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses reset_sync, so core_rst_n reaches the core registers directly; the shift constraints time it as an input on core_clk, and the tester holds it inactive through shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_config.core_reset_flag", "u_config.fabric_reset_q"]
reason = "each domain's reset state is passed to the other through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.request_kind", "u_config.request_row", "u_config.request_word", "u_config.request_mask", "u_config.staging"]
reason = "the fabric side holds the request and the staged row from the request edge until the acknowledge returns, and the core side reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.refused_q"]
reason = "the core side holds the response and its refusal from the acknowledge edge until it serves the next request, and neither reset changes them, so they stay valid while the fabric side reads them after the synchronised acknowledge, also when a core reset has just cleared the acknowledge"

# Supply feed points on the M9 straps, as a bump array of about 49 um for each rail
[power]
sources.VDD = [
  ["M9", 9.68, 20.0], ["M9", 52.88, 20.0], ["M9", 96.08, 20.0], ["M9", 139.28, 20.0], ["M9", 182.48, 20.0], ["M9", 225.68, 20.0],
  ["M9", 9.68, 72.0], ["M9", 52.88, 72.0], ["M9", 96.08, 72.0], ["M9", 139.28, 72.0], ["M9", 182.48, 72.0], ["M9", 225.68, 72.0],
  ["M9", 9.68, 124.0], ["M9", 52.88, 124.0], ["M9", 96.08, 124.0], ["M9", 139.28, 124.0], ["M9", 182.48, 124.0], ["M9", 225.68, 124.0]]
sources.VSS = [
  ["M9", 28.08, 46.0], ["M9", 71.28, 46.0], ["M9", 114.48, 46.0], ["M9", 157.68, 46.0], ["M9", 200.88, 46.0], ["M9", 244.08, 46.0],
  ["M9", 28.08, 98.0], ["M9", 71.28, 98.0], ["M9", 114.48, 98.0], ["M9", 157.68, 98.0], ["M9", 200.88, 98.0], ["M9", 244.08, 98.0],
  ["M9", 28.08, 150.0], ["M9", 71.28, 150.0], ["M9", 114.48, 150.0], ["M9", 157.68, 150.0], ["M9", 200.88, 150.0], ["M9", 244.08, 150.0]]

# Outline fixed at RTL freeze, from 53% starting utilization
[[goal]]
figure = "core_width_um"
min = 257.42
max = 257.52

[[goal]]
figure = "core_height_um"
min = 160.87
max = 160.97

[[goal]]
figure = "die_width_um"
min = 259.58
max = 259.68

[[goal]]
figure = "die_height_um"
min = 163.03
max = 163.13
