include = "signoff/wear_evm.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; another run is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wear_evm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wear_evm_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it"

# Clock-domain crossings, as the architecture's clock section plans them:
# lane and ring clocks are asynchronous to all others, and every crossing
# goes through the two-flop synchronizer wrapper or is data held under one.
[[crossing]]
scheme = "synchroniser"
from = ["lane_slice[*].u_ingress.write_pointer_gray", "lane_slice[*].u_ingress.write_count",
        "u_release.read_pointer_gray", "u_release.read_count"]
reason = "Gray pointers of the lane buffers, one synchronizer a bit; synthesis merges the top bit of each binary count with its Gray twin"

[[crossing]]
scheme = "synchroniser"
from = ["lane_slice[*].u_ingress.locked", "lane_slice[*].u_ingress.aligned", "lane_slice[*].u_ingress.flush_ack",
        "lane_slice[*].u_ingress.overflow", "u_release.lane_flush", "u_release.lane_arm"]
reason = "level flags between the lanes and the release (block lock and alignment, flush request and acknowledge, overflow, arm), each held until the far side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_registers.acknowledge"]
reason = "request and acknowledge of the ring's register handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "lane_rst_n*"]
reason = "each reset is released through its own domain's reset synchronizer, and its far sides see it through a synchronizer too"

[[crossing]]
scheme = "qualified"
from = ["lane_slice[*].u_ingress.buffer[*].payload"]
to = ["u_release.word"]
reason = "lane buffer words, read by the core only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write", "u_ring.write_data", "u_ring.address"]
to = ["u_registers.access_write", "u_registers.access_data", "u_registers.access_address"]
reason = "held data of a ring write or read, taken by the core when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_ring.response_data"]
reason = "the core's read value, held until the ring takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["lane_slice[*].u_ingress.buffer[*].payload"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a lane chain drives its scan output, which carries data only in shift mode, where every clock root carries the shift clock"

# Synthesis removes these flops, whose value is fixed after their first load,
# so that only the RTL has them. What they feed rests on the random cycles.
[[retimed]]
registers = ["u_ring.response_kind[1]", "u_array.column_slice[0].u_column.partial_real_sum[24]",
             "u_array.column_slice[0].u_column.partial_imag_sum[24]"]
reason = "constant after the first load, so synthesis drops the flop: response_kind[1] is 1 in both response kinds, and in column 0 the top bit of either partial sum is always 1"

# Each chain that passes from one clock tree to another does so through a
# lock-up latch (DLLx1), inserted by flow/scan.tcl.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to the next"

# The specification budgets the scan ports in shift mode only. In functional
# mode scan_en is low and the chains carry nothing, but the scan flops keep
# their SI checks, so the ports take the tightest budgets of the core's own
# ports: res_ready's input and the egress outputs'.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.38]
