# Silvereye-SNN cluster top: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 24000                  # twice the top's own estimate of 12,000 cells, tiles excluded

[limits]
ir_drop_pct = 1.0              # the top's share of the 2.5% rail budget; each tile holds 1.5%

[routing]
top_layer        = "TopMetal1" # top signals up to TopMetal1
top_supply_layer = "TopMetal2" # top grid on TopMetal1 and TopMetal2

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.5           # 117.6 MHz core clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0          # 25 MHz register ring, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0          # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name      = ["ev_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]         # event link from the router next door
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["sp_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]         # spike link to the router next door
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]        # register ring, 18 ns each way against ring_clk
output_ns = [0.0, 18.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_syn_per_cycle_per_tile"
min    = 1.2                   # sustained random workload, synaptic events per cycle per tile

[[goal]]
figure = "die_area_um2"
max    = 8475200               # bounding box of the L outline at RTL freeze, 3,570.24 x 2,373.84 um

[[goal]]
figure = "period_ns"
max    = 7.5                   # 133.3 MHz speed grade; the 8.5 ns clk limit above stays

[[goal]]
figure = "power_mw"
max    = 173.3                 # 10% below release 3.0's 192.58 mW, typical corner, workload traffic window at 7.5 ns
