include = "signoff/iag.limits.toml"
design = "design.json"
patience = 3

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/iag/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iag/eco/$stage.odb"
gds = "build/flow/results/asap7/iag/eco/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/iag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iag.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_bridge.ack_toggle"]
gated_by = ["u_bridge.u_hclk_reset_sync.sync_q", "u_ahb.u_core_reset_sync.sync_q"]
reason = "request and acknowledge toggles of the register bridge, each followed by two delay flops that the other side's reset status clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.reset_status", "u_reset_sync.sync_q"]
reason = "each side's reset status, which clears the other side's handshake flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.meta_q"]
modes = ["func"]
reason = "core reset port, asynchronous, synchronized before it acts"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.held_write_data"]
to = ["u_bridge.access_addr", "u_bridge.access_write", "u_bridge.access_write_data"]
reason = "held on hclk before the request toggle flips, loaded on core_clk only when the delayed request changes"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_data", "u_bridge.answer_error"]
to = ["u_ahb.read_data_q", "u_ahb.answer_error_q"]
reason = "held on core_clk before the acknowledge toggle flips, loaded on hclk only when the delayed acknowledge changes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served beat by beat and protection is not used; SEQ and NONSEQ are served alike"

# PIN ORDER
# The committed pin order of each edge, against the files make pin-order writes from this layout.
[[rebuilt]]
committed = "doc/pins/iag_*.txt"
built = "build/flow/pins/iag_*.txt"

# BUMPS
# The feed points under the bump pads, as scripts/power_grid.tcl writes them (make power-grid).
[power]
sources.VDD = [
  ["M9", 40.764, 12.240],
  ["M9", 40.764, 6.240],
  ["M9", 34.764, 12.240],
  ["M9", 34.764, 6.240],
  ["M9", 28.764, 12.240],
  ["M9", 28.764, 6.240],
  ["M9", 40.764, 61.920],
  ["M9", 40.764, 56.520],
  ["M9", 40.764, 51.120],
  ["M9", 34.764, 61.920],
  ["M9", 34.764, 56.520],
  ["M9", 34.764, 51.120],
  ["M9", 28.764, 61.920],
  ["M9", 28.764, 56.520],
  ["M9", 28.764, 51.120],
  ["M9", 40.764, 112.688],
  ["M9", 40.764, 105.120],
  ["M9", 40.764, 99.720],
  ["M9", 34.764, 112.688],
  ["M9", 34.764, 105.120],
  ["M9", 34.764, 99.720],
  ["M9", 28.764, 112.688],
  ["M9", 28.764, 105.120],
  ["M9", 28.764, 99.720],
  ["M9", 90.364, 12.240],
  ["M9", 90.364, 6.240],
  ["M9", 84.964, 12.240],
  ["M9", 84.964, 6.240],
  ["M9", 79.564, 12.240],
  ["M9", 79.564, 6.240],
  ["M9", 90.364, 61.920],
  ["M9", 90.364, 56.520],
  ["M9", 90.364, 51.120],
  ["M9", 84.964, 61.920],
  ["M9", 84.964, 56.520],
  ["M9", 84.964, 51.120],
  ["M9", 79.564, 61.920],
  ["M9", 79.564, 56.520],
  ["M9", 79.564, 51.120],
  ["M9", 90.364, 112.688],
  ["M9", 90.364, 105.120],
  ["M9", 90.364, 99.720],
  ["M9", 84.964, 112.688],
  ["M9", 84.964, 105.120],
  ["M9", 84.964, 99.720],
  ["M9", 79.564, 112.688],
  ["M9", 79.564, 105.120],
  ["M9", 79.564, 99.720],
]
sources.VSS = [
  ["M9", 14.040, 37.720],
  ["M9", 14.040, 32.320],
  ["M9", 8.640, 37.720],
  ["M9", 8.640, 32.320],
  ["M9", 3.240, 37.720],
  ["M9", 3.240, 32.320],
  ["M9", 14.040, 86.320],
  ["M9", 14.040, 80.920],
  ["M9", 14.040, 75.520],
  ["M9", 8.640, 86.320],
  ["M9", 8.640, 80.920],
  ["M9", 8.640, 75.520],
  ["M9", 3.240, 86.320],
  ["M9", 3.240, 80.920],
  ["M9", 3.240, 75.520],
  ["M9", 14.040, 127.688],
  ["M9", 8.640, 127.688],
  ["M9", 3.240, 127.688],
  ["M9", 67.764, 37.720],
  ["M9", 67.764, 32.320],
  ["M9", 61.764, 37.720],
  ["M9", 61.764, 32.320],
  ["M9", 55.764, 37.720],
  ["M9", 55.764, 32.320],
  ["M9", 67.764, 86.320],
  ["M9", 67.764, 80.920],
  ["M9", 67.764, 75.520],
  ["M9", 61.764, 86.320],
  ["M9", 61.764, 80.920],
  ["M9", 61.764, 75.520],
  ["M9", 55.764, 86.320],
  ["M9", 55.764, 80.920],
  ["M9", 55.764, 75.520],
  ["M9", 67.764, 127.688],
  ["M9", 61.764, 127.688],
  ["M9", 55.764, 127.688],
]
