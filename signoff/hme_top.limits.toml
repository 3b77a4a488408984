# hme_top, the Massif-HME engine around its four slices, from the Massif-HME requirements
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own logic

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axil_clk", "axil_clk_out"]   # divided from the core root, forwarded on s_axil_aclk
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_pix_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["qry_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cand_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
against = "pin"                    # the forwarded clock at s_axil_aclk is the reference
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% limit; a slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 0.8

[[goal]]
figure = "insert_cycles_1080p"     # 30 full-height stripes make a 1920x1080 reference
value = "bench_stripe_cycles * 30"
max = 1200000

[[goal]]
figure = "bench_query_latency"
max = 10

[[goal]]
figure = "bench_mbist_cycles"
max = 20000
