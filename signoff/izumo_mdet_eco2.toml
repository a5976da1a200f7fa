include = "signoff/izumo_mdet.limits.toml"
design = "build/eco2/tree/design.json"

[files]
synth = "build/eco2/synth/izumo_mdet.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# FROZEN LAYOUT
# ECO 2 is made in metal on release 2.0's final database: every cell keeps its master and place, the
# fill stays, and the wires above M5, which the ECO's routes do not use, stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]
except = ["spare_26_flop0", "spare_30_flop0"]
reason = "the two spare flops that become the COUNT_WRAP synchronizer leave their clk leaves for hclk leaves"

# MODES
# The specification's grade: the layout implemented at 1.25 GHz, timed at 941 ps.
[[mode]]
name = "func"
sdc = ["constraints/grade_1g0625.sdc", "constraints/func_scan_off.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g0625.sdc", "constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/tree/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/tree/sim/fakeram7_256x32.sv"]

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
scheme = "synchroniser"
from = ["spare_31_flop0"]
reason = "COUNT_WRAP, held in a spare flop, crosses through two spare flops on hclk like the other core flags"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_snapshot.snapshot"]
to = ["u_regs.u_snapshot.held_data"]
reason = "the counter snapshot stays still until the fabric side loads it under the synchronized acknowledge"

# TARGETS OF ECO 2
# Slack and power within 2 ps and 0.1 mW of release 2.0's at this grade (setup +176.5 ps at
# SS, hold +5.0 ps at FF, 67.25 mW), and a change in metal alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.1745

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 67.35

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# FAULTS
# The equivalence check of ECO 2 against release 2.0 fails when a changed register is left out, and
# the wrap run fails when the RTL patch never reads the flag.
[[fault]]
name = "eco2_register_left_out"
patch = "tests/faults/eco2_register_left_out.patch"
command = "make eco2-equiv"
says = "eco2-equiv FAIL"
needs = ["build/flow/final.v", "build/eco2/final.v"]

[[fault]]
name = "eco2_wrap_not_read"
patch = "tests/faults/eco2_wrap_not_read.patch"
command = "make eco2-wrap"
says = "FAIL, see"
