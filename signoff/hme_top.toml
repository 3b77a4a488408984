include = ["signoff/hme_top.limits.toml", "signoff/hme_top.feed.toml"]
design = "designs/hme_top.json"
patience = 4

[files]
synth = "build/hme_top/synth.v"
odb = "build/hme_top/final.odb"
gds = "build/hme_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hme_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hme_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hme_top.sdc"]

[[macro]]
name = "hme_slice"
lef = "build/hme_slice/views/hme_slice.lef"
gds = "build/hme_slice/final.gds"
lib = { slow = "build/hme_slice/views/hme_slice_SS.lib", typical = "build/hme_slice/views/hme_slice_TT.lib", fast = "build/hme_slice/views/hme_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/hme_fault_plusarg.sv", "tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through the two-stage synchronizer"
