# The chain of the halt-on-overflow block: two patched stages under the chip's grid. Its floorplan and
# grid follow from the stage's outline and pins, which are the base's, so its bumps are those of the
# base's chain (make halt_chain compares them).
include = ["signoff/vxu_halt_chain.limits.toml", "signoff/vxu_chain_bumps.toml"]
design = "designs/vxu_halt_chain.json"

[files]
synth = "build/vxu_halt_chain/synth/vxu_chain.v"
def = "build/vxu_halt_chain/final/vxu_chain.def"
gds = "build/vxu_halt_chain/final/vxu_chain.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vxu_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_chain_shift.sdc"]

# hardened stage, the patched block, judged by the whole run of vxu_halt
[[macro]]
name = "vxu"
lef = "build/vxu_halt/views/vxu.lef"
gds = "build/vxu_halt/final/vxu.gds"
lib = { slow = "build/vxu_halt/views/vxu_ss.lib", typical = "build/vxu_halt/views/vxu_tt.lib", fast = "build/vxu_halt/views/vxu_ff.lib" }
report = "build/signoff/vxu_halt/report.json"

# memories inside the stage
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# activity from the chain's workload run
[power]
workload = "test=workload"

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
