# Sign-off configuration of release 1.2: the writable counters as a functional
# ECO on the database of release 1.1. It runs at commit 3fef33b, the release
# 1.2 commit, where the paths below and the make targets that build them are;
# eco/release-1.2/ keeps 1.2's patches, gate-level patch, stage runner and
# design file. Release 2.0 is signed off with signoff/iag.toml.
include = "signoff/iag.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/iag/counters/1_2_yosys.v"
odb = "build/flow/results/asap7/iag/counters/$stage.odb"
gds = "build/flow/results/asap7/iag/counters/6_final.gds"

# FROZEN
# The change is made on the signed-off database of release 1.1.
[frozen]
start = "build/flow/results/asap7/iag/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_ahb.held_write_data[6]$_DFF_P_",
  "u_ahb.held_write_data[7]$_DFF_P_",
  "u_ahb.held_write_data[10]$_DFF_P_",
  "u_ahb.held_write_data[11]$_DFF_P_",
  "u_ahb.held_write_data[12]$_DFF_P_",
  "u_ahb.held_write_data[13]$_DFF_P_",
  "u_ahb.held_write_data[14]$_DFF_P_",
  "u_ahb.held_write_data[15]$_DFF_P_",
  "u_ahb.held_write_data[16]$_DFF_P_",
  "u_ahb.held_write_data[17]$_DFF_P_",
  "u_ahb.held_write_data[18]$_DFF_P_",
  "u_ahb.held_write_data[19]$_DFF_P_",
  "u_ahb.held_write_data[20]$_DFF_P_",
  "u_ahb.held_write_data[21]$_DFF_P_",
  "u_ahb.held_write_data[22]$_DFF_P_",
  "u_ahb.held_write_data[23]$_DFF_P_",
  "u_ahb.held_write_data[24]$_DFF_P_",
  "u_ahb.held_write_data[25]$_DFF_P_",
  "u_ahb.held_write_data[26]$_DFF_P_",
  "u_ahb.held_write_data[27]$_DFF_P_",
  "u_ahb.held_write_data[28]$_DFF_P_",
  "u_ahb.held_write_data[29]$_DFF_P_",
  "u_ahb.held_write_data[30]$_DFF_P_",
  "u_ahb.held_write_data[31]$_DFF_P_",
  "u_bridge.access_write_data[6]$_DFF_P_",
  "u_bridge.access_write_data[7]$_DFF_P_",
  "u_bridge.access_write_data[10]$_DFF_P_",
  "u_bridge.access_write_data[11]$_DFF_P_",
  "u_bridge.access_write_data[12]$_DFF_P_",
  "u_bridge.access_write_data[13]$_DFF_P_",
  "u_bridge.access_write_data[14]$_DFF_P_",
  "u_bridge.access_write_data[15]$_DFF_P_",
  "u_bridge.access_write_data[16]$_DFF_P_",
  "u_bridge.access_write_data[17]$_DFF_P_",
  "u_bridge.access_write_data[18]$_DFF_P_",
  "u_bridge.access_write_data[19]$_DFF_P_",
  "u_bridge.access_write_data[20]$_DFF_P_",
  "u_bridge.access_write_data[21]$_DFF_P_",
  "u_bridge.access_write_data[22]$_DFF_P_",
  "u_bridge.access_write_data[23]$_DFF_P_",
  "u_bridge.access_write_data[24]$_DFF_P_",
  "u_bridge.access_write_data[25]$_DFF_P_",
  "u_bridge.access_write_data[26]$_DFF_P_",
  "u_bridge.access_write_data[27]$_DFF_P_",
  "u_bridge.access_write_data[28]$_DFF_P_",
  "u_bridge.access_write_data[29]$_DFF_P_",
  "u_bridge.access_write_data[30]$_DFF_P_",
  "u_bridge.access_write_data[31]$_DFF_P_",
]
reason = "the held and captured write data grow from 10 to 32 bits, so 24 flops join the hclk tree and 24 the core_clk tree as sinks of their registers' clock leaves; no start cell is moved or removed"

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
built = "build/flow/pins_counters/iag_*.txt"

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

# ECO GOALS
# Set from the patch before its run. The gate-level patch adds 426 cells
# (48 scan flops, 24 input buffers, 56 inverters of the held and captured
# data, the write decode, 160 next-state gates, the saturation and error
# terms and 21 buffers on long scan hops) and changes the pins of 769 nets. Repair of the touched paths may add
# up to a fifth more cells, about one hold buffer for each new port register,
# and the router may move the wires of some neighbours of the nets that it
# routes again.
[[goal]]
figure = "cells_added"
max = 490

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
