include = "signoff/vsu_top.limits.toml"
design = "designs/vsu_top.json"
patience = 3

[vars]
views = "build/partition/views"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# POWER
# The grid is fed over its M9 straps, which are its supply pins, so the
# default feed points serve. Each partition counts with its own run's power.

[[mode]]
name = "func"
sdc = ["constraints/vsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu_top.shift.sdc"]

[[macro]]
name = "vsu_partition"
lef = "$views/vsu_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "$views/vsu_partition_slow.lib", typical = "$views/vsu_partition_typical.lib", fast = "$views/vsu_partition_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN PORT BUDGETS IN FUNC
# The constraints give the chain ports their shift budget in both modes, since
# the pins and wires are the same, and set their paths false in func. Chains 0
# to 7 now enter each partition's scan_in pin straight from scan_in[k], and
# sign-off then asks for the func budget of those ports too.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine chains are stitched by location after the first global placement, and scan_en holds every scan flop and clock gate in functional mode at 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "in_data[162]", "in_data[163]", "in_data[164]", "in_data[165]", "in_data[166]", "in_data[167]",
  "in_data[168]", "in_data[169]", "in_data[170]", "in_data[171]", "in_data[172]", "in_data[173]",
  "in_data[174]", "in_data[175]", "in_data[176]", "in_data[177]", "in_data[178]", "in_data[179]",
  "in_data[180]", "in_data[181]", "in_data[182]", "in_data[183]", "in_data[184]", "in_data[185]",
  "in_data[186]", "in_data[187]", "in_data[188]", "in_data[189]", "in_data[190]", "in_data[191]",
  "in_data[354]", "in_data[355]", "in_data[356]", "in_data[357]", "in_data[358]", "in_data[359]",
  "in_data[360]", "in_data[361]", "in_data[362]", "in_data[363]", "in_data[364]", "in_data[365]",
  "in_data[366]", "in_data[367]", "in_data[368]", "in_data[369]", "in_data[370]", "in_data[371]",
  "in_data[372]", "in_data[373]", "in_data[374]", "in_data[375]", "in_data[376]", "in_data[377]",
  "in_data[378]", "in_data[379]", "in_data[380]", "in_data[381]", "in_data[382]", "in_data[383]"
]
reason = "bits 191:162 of each triangle slot are reserved and ignored, as the interface specification's slot table states"

[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]",
  "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"
]
reason = "APB address bits 1:0 are ignored, and every register holds 16 bits or fewer of the write data, so pwdata[31:16] is never stored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only the clear pins of two-stage reset synchronizers, rst_n in both domains; the synchronizers' outputs, which fall without a clock edge, reach the gates of in_ready, out_valid and pready, the main domain's region reset registers, and pclk flops only through a further two-flop synchronizer in the APB slave"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the synchronizers' outputs are forced inactive by scan_en, so the reset pins reach no register that shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "the APB request level of the four-phase handshake, into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "the acknowledge level of the four-phase handshake, back into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_data"]
reason = "held by the APB side while request is high, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held by the register side while acknowledge is high, and read only after the synchronized acknowledge"
