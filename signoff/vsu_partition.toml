include = "signoff/vsu_partition.limits.toml"
design = "designs/vsu_partition.json"

[files]
synth = "build/partition/synth.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsu_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_partition.shift.sdc"]

# PORT BUDGETS
# Every port is registered at its pin on both sides, and the top's side, which
# holds the spine wires, takes 445 ps of the 741 ps period.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "tri_valid", "tri_index", "tri_end", "drn_grant", "drn_credit"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["tri_credit", "drn_request", "drn_request_end", "drn_valid", "drn_data", "drn_last", "evt_close", "evt_stall"]
modes = ["func", "shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chain is stitched by location after the first global placement, and scan_en holds every scan flop and clock gate in functional mode at 0"
