include = "signoff/hme_slice.limits.toml"
design = "designs/hme_slice.json"

[files]
synth = "build/hme_slice/synth.v"
odb = "build/hme_slice/final.odb"
gds = "build/hme_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hme_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hme_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hme_slice.sdc"]

# budgets of the level boundary, the slice's own; the top's boundary
# registers sit within 60 um of the pins
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeram_256x64.v"]

# the bench runs the whole engine, whose line buffers stand outside the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL ties scan_out low"
