include = "signoff/nae_slice.limits.toml"
design = "designs/nae_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/nae_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nae_slice_shift.sdc"]

# Every input is registered at the pins and every output comes from a register. The outside
# (the broadcast registers beside the slice and the collection registers in the spine) gets
# 60% of the functional period, and the SDC of the shift mode gives it 60% of the scan period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the all-hit window of test=workload, without the reset, tag initialization and drain around it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the kit's typical views without their power groups, since power.macro_mw gives the SRAM power
[[macro]]
name = "fakeram_256x128"
lib = "build/nae_slice/views/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/nae_slice/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# the slice alone at its own pins, where hit_way and a fill of a resident vertex show
[[extra_bench]]
top = "nae_slice_tb"
files = ["tests/nae_slice_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches two chains by location after placement"

[files]
synth = "build/nae_slice/1_synth.v"
odb = "build/nae_slice/final.odb"
gds = "build/nae_slice/final.gds"
