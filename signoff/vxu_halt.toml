include = "signoff/vxu_halt.limits.toml"
design = "designs/vxu_halt.json"

# A full layout of the halt-on-overflow RTL with the base's constraints and outline (make halt_route
# halt_gds).
[files]
synth = "build/vxu_halt/synth/vxu.v"
def = "build/vxu_halt/final/vxu.def"
gds = "build/vxu_halt/final/vxu.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# activity from the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# scan ports in functional mode, where scan_en holds them out of every path
# but the first flop's scan input; given the stream budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings, all inside the ring's crossing unit
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cdc.core_side_ready", "u_ring.u_cdc.status_request", "u_ring.u_cdc.u_status_request_sync.stage2", "u_ring.u_cdc.u_write_request_sync.stage2", "u_ring.u_cdc.write_request"]
gated_by = ["core_reset_n", "u_ring.ring_reset_n"]
reason = "four-phase request and acknowledge of both transfers and the core-ready flag, each through a two-flop synchronizer cleared by its own domain's registered reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.hold_program", "u_ring.u_cdc.hold_data", "u_ring.u_cdc.hold_address"]
to = ["u_ring.u_cdc.write_program", "u_ring.u_cdc.write_data", "u_ring.u_cdc.write_address"]
reason = "a program or configuration word held on the ring side while its request is up, taken on clk only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.snapshot_status", "u_ring.u_cdc.snapshot_segments", "u_ring.u_cdc.snapshot_program", "u_ring.u_cdc.snapshot_cycles"]
to = ["u_ring.u_cdc.copy_status", "u_ring.u_cdc.copy_segments", "u_ring.u_cdc.copy_program", "u_ring.u_cdc.copy_cycles"]
reason = "the status snapshot, held on the core side while its request is up and copied on ring_clk only when the synchronized request arrives"
