# Smallest case of the frozen clock_tree item: release 1.1's routed block
# with one spare register added, its clock and every input on a TIELO cell
# (eco/spares/one_spare_case.tcl). Run with --only frozen; not a release.
include = "signoff/timewarp.limits.toml"
design = "build/spares/src/design.json"

[files]
synth = "build/spares/synth/1_synth.v"
odb = "build/spares/case/one_spare.odb"
gds = "build/spares/flow/final.gds"

# Start of the ECO
# The routed database of release 1.1 before fill. Spare clusters and the
# revision cells go into free sites, and only the tie nets, the revision
# nets and the nets that gain a revision pin are routed, so every port, pin,
# the outline, the clock tree and the placement of every start cell stay.
# The spare registers are off the clock tree, with their clock pins tied.
[frozen]
start = "build/eco/flow/11_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]

# Bounds from the ECO plan (doc/release_1.2.rst): no start cell moved,
# resized or removed; 40 clusters of 29 cells and 29 revision cells; 80 tie
# nets, 42 revision nets, the 178 start nets whose M2 wiring spare registers
# displace, and up to 40 start nets beside the new cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1189

[[goal]]
figure = "nets_rerouted"
max = 340

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners
# Cells are LVT and SLVT, and the port drivers RVT. The flavours are taken
# from the netlist, and the bank macro has its typical view at every corner.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Bank memory
[[macro]]
name = "fakeram7_128x64"
model = ["build/spares/src/sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are added after synthesis, and scan_en is low in functional mode"

# Fixed and unused pixel bits
[[allow]]
what = "constant_output"
names = ["m_warp_tdata[31]", "m_warp_tdata[63]"]
reason = "bit 31 of each warped pixel word is zero by the interface specification (warped pixel format)"

[[allow]]
what = "unread_input"
names = ["s_pix_tdata[54]", "s_pix_tdata[55]", "s_pix_tdata[56]", "s_pix_tdata[57]", "s_pix_tdata[58]",
  "s_pix_tdata[59]", "s_pix_tdata[60]", "s_pix_tdata[61]", "s_pix_tdata[62]", "s_pix_tdata[63]",
  "s_pix_tdata[118]", "s_pix_tdata[119]", "s_pix_tdata[120]", "s_pix_tdata[121]", "s_pix_tdata[122]",
  "s_pix_tdata[123]", "s_pix_tdata[124]", "s_pix_tdata[125]", "s_pix_tdata[126]", "s_pix_tdata[127]"]
reason = "bits 63 to 54 of each rendered pixel word are ignored by the interface specification (rendered pixel format)"

# Activity for power
# Every run of the copy reads the copy's cases, and sign-off names the run
# by its plusargs with the folder shortened.
[power]
workload = "test=workload,cases=cases"

# Reset pins
# Shift has no entry of its own. Every flop of the final netlist is a scan
# flop, so sign-off does not search the shift mode, and an entry for it would
# match nothing. A mode with a reset bypass or muxed scan would need one.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is sampled only by the two-flop pin synchronizer of its own domain in reset_ctrl"

# Synchronized control, ring to core
[[crossing]]
scheme = "synchroniser"
from = [
  "*u_desc_fifo*write_*",
  "*u_frame_sync*commit_request",
  "*u_frame_sync*restart_toggle",
  "*u_frame_sync*status_toggle",
  "*u_rst_ring*flush_request",
  "*u_rst_ring*flush_acknowledge",
]
reason = "Gray write pointer (its top bit merged with the binary count by synthesis), commit, restart and status request toggles, and the reset flush handshake, each from a flop into a sync_cell"

# Synchronized control, core to ring
[[crossing]]
scheme = "synchroniser"
from = [
  "*u_desc_fifo*read_*",
  "*u_frame_sync*commit_acknowledge",
  "*u_frame_sync*status_acknowledge",
  "*u_rst_core*flush_request",
  "*u_rst_core*flush_acknowledge",
]
reason = "Gray read pointer (its top bit merged with the binary count by synthesis), commit and status acknowledge toggles, and the reset flush handshake, each from a flop into a sync_cell"

# Held data words
[[crossing]]
scheme = "qualified"
from = ["*u_desc_fifo*entry*"]
reason = "a queue entry is written before the write pointer that publishes it, and the head register loads only entries that the synchronized pointer shows"

[[crossing]]
scheme = "qualified"
from = ["*u_frame_sync*frame_weight*", "*u_frame_sync*frame_tolerance*"]
reason = "the committed set changes only while request and acknowledge agree, and tile control copies it only while the synchronized request shows it pending"

[[crossing]]
scheme = "qualified"
from = ["*u_frame_sync*snapshot_*"]
reason = "the status snapshot is taken before the acknowledge toggles, and the ring loads it into the response only after the synchronized acknowledge"
