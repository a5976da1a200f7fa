include = "signoff/izumo_mdet_1g25.limits.toml"
design = "design_1g25.json"

[files]
synth = "build/flow/synth/izumo_mdet.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
# The 1.25 GHz grade, at which the layout is implemented.
[[mode]]
name = "func"
sdc = ["constraints/grade_1g25.sdc", "constraints/func_scan_off.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g25.sdc", "constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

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
reason = "the counter snapshot loads only while the synchronized request is high, the acknowledge low and the core out of reset, so it stays still from the acknowledge until the fabric side has loaded it and dropped the request; a core reset never clears the acknowledge"

# TARGETS OF RELEASE 3.0
# Power at SS on the workload with every SRAM clock gated (release 2.1: 78.69 mW), hold at FF
# kept at release 2.0's least margin, and the port skew in both modes at most 40 ps.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "port_skew_ns"
max = 0.040
