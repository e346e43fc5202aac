# ============================================================================
# snn_tile.toml : neuron tile sign-off configuration
# ============================================================================
include = "signoff/snn_tile.limits.toml"
design  = "designs/snn_tile.json"

[vars]
layout = "build/pnr/snn_tile/results/ihp-sg13g2/snn_tile/base"

[files]
synth = "build/synth/snn_tile/netlist.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/snn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snn_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name      = ["tev_*", "tsp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 3.0]          # top register, 1.5 mm of channel, tile register
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 22.0]         # tile to tile with no register between
output_ns = [0.0, 22.0]

# Chains 0 and 1 shift on clk, chain 2 on ring_clk
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes     = ["func"]
input_ns  = [0.0, 3.0]          # as the event and spike links
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_in[2]", "scan_out[2]"]
modes     = ["func"]
input_ns  = [0.0, 22.0]         # as the ring ports
output_ns = [0.0, 22.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 14.0]         # the cluster's 10 ns tester share and its wires
output_ns = [0.0, 14.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power of the workload's traffic alone, from the clk edge that takes the
# first event to the end bound of the throughput figure 40,734 cycles later.
# The ring loads and reads at the slow clock stay outside the window.
[power]
from_ns = 1479435.0
to_ns   = 1784940.0

# The analysis takes a port's enable pins as independent, while each SRAM
# wrapper drives them from one enable, so a port enabled on a fraction p of
# the edges is charged p squared of its access energy. The rest, from the
# kit's typical tables and the accesses counted in the window (integration
# notes, section 4.1), is added to each instance. make sram-power-update
# writes these values from the counts, and make sram-power checks them.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.159   # SYN
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.251   # RB0 and RB1, their mean
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.942   # NS
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.877   # PT

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # SYN

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"   # RB0, RB1

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # NS

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"   # PT

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "ring request and core acknowledge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_wdata", "u_ring.core_error", "u_ring.core_rdata"]
reason = "held stable while the request or the acknowledge is up, and loaded only behind its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets released through the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "the synchronized core reset clears the ring side's core-up synchronizer at once and is released through it"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
