# Laager-BIE sign-off configuration
include = "signoff/laager_bie.limits.toml"
design = "design.json"
patience = 4

# the final stage by default; -D stage=5_3_finish judges the routed database
# ahead of the ECO
[vars]
stage = "6_final"

[files]
synth = "build/synth/results/asap7/laager_bie/base/1_2_yosys.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/$stage.gds"

[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# corners
# Parasitics are extracted with the seven-metal rules that the platform
# script derives from the kit's, as the flow extracts them. The kit's own
# rules, which still hold the tables for M8 and M9, gave 6.8% less
# capacitance on the same wiring of r20 and 39 ps more setup slack.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros and their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the placement scripts"

# port bits that the encodings fix or the engine never reads
[[allow]]
what = "constant_output"
names = ["acc_rsp_opcode[1]", "cxl_s2m_bisnp_opcode[2]", "cxl_s2m_bisnp_opcode[3]", "cxl_s2m_ndr_opcode[4]", "cxl_s2m_ndr_opcode[5]", "cxl_s2m_ndr_opcode[7]"]
reason = "opcode bits that are zero in every encoding that the port can send"

[[allow]]
what = "unread_input"
names = ["acc_req_last", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the engine counts an accelerator write's beats itself; AHB decodes address bits 11 to 0 only, tells NONSEQ and SEQ apart by no bit, and the settings word is 18 bits wide with the rest reserved"

# reset pins, sampled by the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["mrst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its domain's two-flop reset synchronizer"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.settings_toggle", "u_config.settings_ack", "u_config.status_toggle", "u_config.status_ack", "u_mrst_sync.stages[1]"]
gated_by = ["u_mrst_sync.rst_n_out", "u_frst_sync.rst_n_out"]
reason = "toggle handshakes between fclk and mclk, and mclk's reset level seen from fclk"

[[crossing]]
scheme = "qualified"
from = ["u_config.send_settings", "u_config.send_status"]
reason = "held stable while the toggle that announces them crosses"

# activity for power from the sustained workload's measured window
[power]
workload = "test=workload,seed=1"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
