include = "signoff/hme_slice.limits.toml"
design = "designs/hme_slice.json"
# The RTL proof gives each solver call a few minutes. On a loaded machine it
# left 949 registers unpaired (r14) that pair in under three minutes alone.
patience = 3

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
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeram_256x64.v"]

# the bench runs the whole engine, whose line buffers stand outside the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/hme_fault_plusarg.sv", "tb/hme_macro_watch.sv", "tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement; the RTL ties scan_out low"

# code that the insert rule and the slot order never reach
[[coverage.exclude]]
module = "hme_insert_control"
text = [
  "if (state == SLOW_WAIT) begin",
  "for (int way = 0; way < WAYS; way++)",
  "owner_link != '0 ? ~seen_empty",
  "if (owner_link != '0)",
  "SLOW_READ: begin",
  "if (node_read_grant)",
  "SLOW_WAIT: begin",
  "if (node_result)",
  "SLOW_DECIDE: begin",
  "if (node_write_needed)",
  "SLOW_NODE_WRITE: begin",
  "if (|seen_hit)",
  "else if (|seen_match)",
  "else if (|owner_empty) begin",
  "end else if (|seen_empty)",
  "else if (replace_way[WAYS-1:0] != '0) begin",
  "state == SLOW_WAIT && node_result",
  "state == SLOW_DECIDE && node_write_needed",
  "|seen_empty ? first_node_empty",
]
reason = "Rule 2 keeps one entry of each slot in a bucket and the current slot is scrubbed before its first insertion, so an insertion finds at most three entries. A node is written only when the bank word is full, so no insertion meets a full bank word with a linked node, and the slow path's node read and decision are never entered."

[[coverage.exclude]]
module = "hme_insert_context"
text = ["else if (bank_has_empty)", "if (result_valid && result_finish)"]
reason = "A node read that finds no match leaves the insertion without an empty bank entry only in a bucket of four other entries, which rule 2 never builds. The slow path finishes an insertion only after such a read."

[[coverage.exclude]]
module = "hme_chain_store"
text = ["end else if (sweep_write_back) begin", "end else if (insert_read) begin"]
reason = "A node holds at most one entry, so a scrub either empties and frees it or leaves it unchanged and needs no write-back. Only the slow path's node read, which is never entered, reads a node for an insertion."

[[coverage.exclude]]
module = "hme_scrub_control"
text = ["else if (slot_rank[slot] > slot_rank[request_slot])"]
reason = "The top scrubs the lowest slot never used since the clear, else the oldest. The age order restarts in slot order at every clear, so the requested slot always has rank 0 and no slot ranks below it."
