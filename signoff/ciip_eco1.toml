include = "signoff/ciip.limits.toml"
design = "eco/design.json"

[vars]
eco = "build/eco/flow/results/asap7/ciip/base"
start = "build/flow/results/asap7/ciip/base/6_final.def"

# The patched RTL synthesized, and the layout of the functional ECO on layout r14
[files]
synth = "$eco/1_2_yosys.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Release 1.0's routed layout r14, which the change starts from
[frozen]
start = "$start"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["_112102_", "_160775_", "_160776_", "_160777_", "_160815_", "_160816_"]
reason = "the AO222, AO221, AO32 and AO332 gates that drove hrdata[0] and hrdata[16] of the register block and, with the change, drive nothing: the new cones replace them"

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
sdc = ["constraints/ciip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciip_shift.sdc"]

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

# Hand-off views of release 1.1, committed in views/1.1/, against those that make eco-views
# rebuilds
[[rebuilt]]
committed = "views/1.1/ciip_top.lef"
built = "build/eco/views/ciip_top.lef"

[[rebuilt]]
committed = "views/1.1/ciip_top_*.lib"
built = "build/eco/views/ciip_top_*.lib"

[[rebuilt]]
committed = "views/1.1/ciip_top_*_*.sdc"
built = "build/eco/views/ciip_top_*_*.sdc"

# Bounds of the change, from its edit list: the cones of hrdata[0] and hrdata[16] bring
# 33 cells with 33 nets, 52 nets of the start layout gain or lose a pin, and the six
# gates that the new cones replace go with their six output nets. The repair of the
# violations beside held wires moved 10 neighbouring nets as well.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_added"
max = 33

[[goal]]
figure = "nets_rerouted"
max = 101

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

# VERSION with a wrong minor field, planted in the copy that make eco-source wrote. No build
# step follows, because make eco-source would write the unpatched file back.
[[fault]]
patch = "eco/faults/wrong_minor.patch"
fails = "bench"
