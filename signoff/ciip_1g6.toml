include = "signoff/ciip_1g6.limits.toml"
design = "grade/design.json"

[vars]
grade = "build/g6/layout/results/asap7/ciip/base"
start = "build/flow/results/asap7/ciip/base/6_final.def"

# Release 1.1's synthesized netlist, and the grade's layout: release 1.1's layout e2 with
# the paths that miss setup at 625 ps in SLVT and repaired where that is not enough
[files]
synth = "$grade/1_2_yosys.v"
def = "$grade/6_final.def"
gds = "$grade/6_final.gds"

# Drop-in for release 1.0's array position: the die, pins, pin order and the grid from M7
# up (M7 via pads, M8 and M9 straps, the vias between them) of layout r14
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ciip_1g6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciip_1g6_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0 and leaves scan_in unread"

# Reserved and ignored inputs
[[allow]]
what = "unread_input"
names = ["cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "hsize", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "reserved command bits and the AHB-Lite size, byte address and sequential flag, which the interface document says are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_ack", "u_core_config.config_needed", "u_core_config.done_ack", "u_regs.config_request", "u_regs.config_superseded", "u_regs.done_request"]
reason = "four-phase request and acknowledge levels between the register block and the core, the core's configuration-needed level and the register block's superseded-transfer level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.sync_first"]
modes = ["func"]
reason = "the asynchronous core reset enters the core only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.done_count"]
to = ["u_regs.hrdata"]
reason = "the core holds CU_DONE while its acknowledge is high, and the register block loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold_restore", "u_regs.config_hold_w_force", "u_regs.config_hold_fuse_en"]
reason = "the register block holds the configuration while its request is high, and the core loads it only after the synchronized request"

# Hand-off views of release 1.2, committed in views/1.2/, against those that make
# grade-views rebuilds
[[rebuilt]]
committed = "views/1.2/ciip_top.lef"
built = "build/g6/views/ciip_top.lef"

[[rebuilt]]
committed = "views/1.2/ciip_top_*.lib"
built = "build/g6/views/ciip_top_*.lib"

[[rebuilt]]
committed = "views/1.2/ciip_top_*_*.sdc"
built = "build/g6/views/ciip_top_*_*.sdc"

# The check of the final netlist against the RTL pairs registers by name. Synthesis keeps
# these registers and their names, but it names the bits of each unpacked array by two
# indices (slot_position[3][7]) where the check's reading of the RTL flattens the array
# to one (slot_position[43]), and it joins the SRAM wrappers' address and write-data
# registers with the output unit's equal request registers. Sign-off run s4 found the
# 3,718 registers below without a partner, bit for bit as many as on the netlist's side.
# The equivalence check (make equivalence) proves the final netlist equal to the RTL.
[[retimed]]
registers = [
  "u_engine.u_projection.slot_position",
  "u_engine.u_inter_satd.stage_a_q", "u_engine.u_inter_satd.stage_c_q", "u_engine.u_inter_satd.larger_q",
  "u_engine.u_intra_satd.stage_a_q", "u_engine.u_intra_satd.stage_c_q", "u_engine.u_intra_satd.larger_q",
  "u_engine.u_lanes.g_lane*.u_lane.coefficient_q", "u_engine.u_lanes.g_lane*.u_lane.product_q",
  "u_engine.u_lanes.g_lane*.u_lane.tap_q",
  "u_engine.u_output.g_memory*.u_reorder.addr", "u_engine.u_output.g_memory*.u_reorder.macro_write_data",
  "u_engine.group_offsets",
]
reason = "synthesis names the bits of these unpacked arrays by two indices where the check's reading of the RTL flattens them, and joins the SRAM wrappers' address and write-data registers with the output unit's equal request registers; the equivalence check proves the final netlist equal to the RTL"
