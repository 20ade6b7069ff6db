include = "signoff/lze_engine.limits.toml"
design = "design.json"

# the late kit's ECO on the frozen routed layout; synthesis is the frozen design's
[files]
synth = "build/lze_engine/synth/lze_engine.v"
def = "build/lze_engine_eco/results/final.def"
gds = "build/lze_engine_eco/results/final.gds"

[frozen]
start = "build/lze_engine/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the late kit lands on the frozen layout, which keeps its ports, pin shapes and pin order, its outline and the supply mesh on M8 and M9 with its vias from M7; standard cells are re-mapped, repaired and moved, and macro places and the supply shapes on M1 to M7 are held by the project's frozen-layout check"

# the late kit's extraction rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/rcx_patterns.rules"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# register-file macros, with models that have the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "pt_rst_n", "reg_rst_n"]
reason = "each reset input is asynchronous and enters a two-flop synchronizer in its own clock domain"

# mailbox handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.mbox_req*"]
to = ["u_mailbox_engine.u_req_sync.first*"]
reason = "mailbox request from the register side, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox_engine.mbox_ack*"]
to = ["u_reg_port.u_ack_sync.first*"]
reason = "mailbox acknowledge from the engine, taken through a two-flop synchronizer on reg_clk"

# mailbox held data
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.mbox_hold*"]
reason = "the control value is held while the request is high and is loaded only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox_engine.snap_*"]
reason = "the snapshot is held while the acknowledge is high and is loaded only when the synchronized acknowledge is seen"

# register write data above CTRL's one bit
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CTRL holds one writable bit and the other registers are read-only, so the register port reads only bit 0 of the 32-bit write data that the interface fixes"
