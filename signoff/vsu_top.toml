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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine chains are stitched by location after the first global placement, and scan_en holds every scan flop and clock gate in functional mode at 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and each reaches only the clear pins of a two-stage reset synchronizer, rst_n in both domains"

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
