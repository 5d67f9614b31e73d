include = "signoff/daqing_prs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[allow]]
what = "constant_output"
names = ["cry_exception[3]", "cls_exception[3]"]
reason = "exception codes run from 0 to 6, so the top bit of the 4-bit code is always 0"

[[allow]]
what = "constant_output"
names = ["cls_l3_offset[0]", "cls_l3_offset[5]", "cls_l4_offset[0]"]
reason = "inner L3 offsets are 0, 14, 18 or 22 and L4 offsets are even, so these bits of the 6-bit offsets never rise"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# every port, as the interface document states
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports in functional operation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# hand-off views, as make handoff builds them from the final database
[[rebuilt]]
committed = "views/approved_cells.txt"
built = "build/handoff/approved_cells.txt"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/handoff/pin_order.txt"

[[rebuilt]]
committed = "views/daqing_prs.lef"
built = "build/handoff/daqing_prs.lef"

[[rebuilt]]
committed = "views/daqing_prs_*.lib"
built = "build/handoff/daqing_prs_*.lib"
