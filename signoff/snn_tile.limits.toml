# Silvereye-SNN neuron tile: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 32000                  # twice the tile's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.5              # the tile's share of the 2.5% rail budget; the cluster holds 1.0%

[routing]
top_layer        = "Metal5"    # tile signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # tile grid on Metal5 and TopMetal1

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

[[goal]]
figure = "bench_syn_per_cycle_per_tile"
min    = 1.2                   # sustained random workload, synaptic events per cycle per tile

[[goal]]
figure = "die_area_um2"
max    = 1371300               # tile outline at RTL freeze, 1,170.24 x 1,171.80 um, sized for 52% starting utilization

[[goal]]
figure = "period_ns"
max    = 7.5                   # 133.3 MHz speed grade; the 8.5 ns clk limit above stays

[[goal]]
figure = "power_mw"
max    = 41.9                  # 10% below release 3.0's 46.56 mW, typical corner, workload traffic window at 7.5 ns
