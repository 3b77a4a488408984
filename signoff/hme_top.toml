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
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeregfile_128x64.v"]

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

# the table keeps h[27:0] of a block hash, so a query matches on those bits
[[allow]]
what = "unread_input"
names = ["qry_key[28]", "qry_key[29]", "qry_key[30]", "qry_key[31]"]
reason = "A candidate equals the query on h[27:0] and the block size; the table stores no higher key bit."

# registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Every register is a 32-bit word on a word address, so the byte offset of an AXI4-Lite address is not decoded."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register block answers OKAY or SLVERR only, both with bit 0 low."

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "FRAME, the widest writable register, holds its width in bits 11:0 and its height in bits 27:16; no register has a writable bit at 15:12 or 31:28."
