include = "signoff/izumo_mdet.limits.toml"
design = "build/eco1/tree/design.json"

[files]
synth = "build/eco1/synth/izumo_mdet.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the old next-state logic of the changed registers, left without load by ECO 1
  "_43971_", "_43972_", "_43973_", "_71216_", "_71218_", "_71219_", "_71220_", "_71221_",
  "_71222_", "_71223_", "_71224_", "_71225_", "_71226_", "_71227_", "_71228_", "_71232_",
  "_71233_", "_71234_", "_71426_", "_71464_", "_71465_", "_71932_", "_71933_", "_71934_",
  "rebuffer4997",
  # the new register, BUS_ERROR, on an hclk leaf of the tree
  "u_regs.bus_error$_SDFF_PP0_"
]
# The fill that the new cells replace is not named: the placement comparison leaves fill out, and a
# name here that matches no change fails.
reason = "ECO 1 removes the gates that only its changed registers read and adds one flop, the BUS_ERROR flag, on an existing hclk leaf"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_scan_off.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/tree/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/tree/sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, between scan_in and the gates that drive scan_out"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "htrans[0]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
  "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
  "hwdata[30]", "hwdata[31]"
]
reason = "every writable field of the register block lies in bits 2 to 0 of the write data, and a transfer is taken on htrans[1] alone (NONSEQ or SEQ)"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "both edges of the core reset pass through the two-flop reset synchronizer on clk, then a register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the first stage of the core reset synchronizer is a scan flop that takes its chain input, not rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.armed", "u_regs.ctrl_clear", "u_regs.ctrl_enable", "u_regs.error_flags", "u_regs.idle_registered", "u_regs.u_snapshot.acknowledge", "u_regs.u_snapshot.request_level", "u_reset_sync.reset_n_out", "u_gram_ingest.set_open", "u_mf_ingest.job_open"]
reason = "levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_snapshot.snapshot"]
to = ["u_regs.u_snapshot.held_data"]
reason = "the counter snapshot stays still until the fabric side loads it under the synchronized acknowledge"

# TARGETS OF ECO 1
# Slack and power against release 1.1's (setup +41.1 ps at SS, hold +7.2 ps at FF, 64.45 mW), and the
# size of the change. Fill is not counted among the cells added, removed or moved.
[[goal]]
figure = "setup_slack_ns"
min = 0.035

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 64.65

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# The equivalence check of ECO 1 against release 1.1 fails when a changed register is left out.
[[fault]]
name = "eco1_register_left_out"
patch = "tests/faults/eco1_register_left_out.patch"
command = "make eco1-equiv"
says = "eco1-equiv FAIL"
needs = ["build/flow/final.v", "build/eco1/final.v"]
