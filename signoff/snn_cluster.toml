# ============================================================================
# snn_cluster.toml : cluster top sign-off configuration
# ============================================================================
include = "signoff/snn_cluster.limits.toml"
design  = "designs/snn_cluster.json"

[vars]
layout = "build/pnr/snn_cluster/results/ihp-sg13g2/snn_cluster/base"
tile   = "build/pnr/snn_tile/results/ihp-sg13g2/snn_tile/base"

[files]
synth = "build/synth/snn_cluster/netlist.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/snn_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snn_cluster.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The router's budgets hold in shift too, where the functional ports stay timed
[[timing.port]]
name      = ["ev_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["sp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Chains 3k, 3k+1 and 12 shift on clk, chains 3k+2 and 13 on ring_clk
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[3]", "scan_in[4]", "scan_in[6]", "scan_in[7]", "scan_in[9]", "scan_in[10]", "scan_in[12]",
             "scan_out[0]", "scan_out[1]", "scan_out[3]", "scan_out[4]", "scan_out[6]", "scan_out[7]", "scan_out[9]", "scan_out[10]", "scan_out[12]"]
modes     = ["func"]
input_ns  = [0.0, 3.4]          # as the event link
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["scan_in[2]", "scan_in[5]", "scan_in[8]", "scan_in[11]", "scan_in[13]",
             "scan_out[2]", "scan_out[5]", "scan_out[8]", "scan_out[11]", "scan_out[13]"]
modes     = ["func"]
input_ns  = [0.0, 18.0]         # as the ring ports
output_ns = [0.0, 18.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]         # the tester's share of the 40 ns shift cycle
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power of the workload's traffic alone, from the clk edge that takes the
# first event to the end bound of the throughput figure 40,734 cycles later.
# The ring loads and reads at the slow clock stay outside the window.
[power]
from_ns = 1479435.0
to_ns   = 1784940.0

# The die grid feeds the cluster only at the ends of its TopMetal2 straps,
# 2 um inside the outline, on the left edge and on the right or notch edge
sources.VDD = [
  ["TopMetal2",    2.00,   45.00], ["TopMetal2",    2.00,  105.00], ["TopMetal2",    2.00,  165.00],
  ["TopMetal2",    2.00,  225.00], ["TopMetal2",    2.00,  285.00], ["TopMetal2",    2.00,  345.00],
  ["TopMetal2",    2.00,  405.00], ["TopMetal2",    2.00,  465.00], ["TopMetal2",    2.00,  525.00],
  ["TopMetal2",    2.00,  585.00], ["TopMetal2",    2.00,  645.00], ["TopMetal2",    2.00,  705.00],
  ["TopMetal2",    2.00,  765.00], ["TopMetal2",    2.00,  825.00], ["TopMetal2",    2.00,  885.00],
  ["TopMetal2",    2.00,  945.00], ["TopMetal2",    2.00, 1005.00], ["TopMetal2",    2.00, 1065.00],
  ["TopMetal2",    2.00, 1125.00], ["TopMetal2",    2.00, 1185.00], ["TopMetal2",    2.00, 1245.00],
  ["TopMetal2",    2.00, 1305.00], ["TopMetal2",    2.00, 1365.00], ["TopMetal2",    2.00, 1425.00],
  ["TopMetal2",    2.00, 1485.00], ["TopMetal2",    2.00, 1545.00], ["TopMetal2",    2.00, 1605.00],
  ["TopMetal2",    2.00, 1665.00], ["TopMetal2",    2.00, 1725.00], ["TopMetal2",    2.00, 1785.00],
  ["TopMetal2",    2.00, 1845.00], ["TopMetal2",    2.00, 1905.00], ["TopMetal2",    2.00, 1965.00],
  ["TopMetal2",    2.00, 2025.00], ["TopMetal2",    2.00, 2085.00], ["TopMetal2",    2.00, 2145.00],
  ["TopMetal2",    2.00, 2205.00], ["TopMetal2",    2.00, 2265.00], ["TopMetal2",    2.00, 2325.00],
  ["TopMetal2", 1781.12, 1245.00], ["TopMetal2", 1781.12, 1305.00], ["TopMetal2", 1781.12, 1365.00],
  ["TopMetal2", 1781.12, 1425.00], ["TopMetal2", 1781.12, 1485.00], ["TopMetal2", 1781.12, 1545.00],
  ["TopMetal2", 1781.12, 1605.00], ["TopMetal2", 1781.12, 1665.00], ["TopMetal2", 1781.12, 1725.00],
  ["TopMetal2", 1781.12, 1785.00], ["TopMetal2", 1781.12, 1845.00], ["TopMetal2", 1781.12, 1905.00],
  ["TopMetal2", 1781.12, 1965.00], ["TopMetal2", 1781.12, 2025.00], ["TopMetal2", 1781.12, 2085.00],
  ["TopMetal2", 1781.12, 2145.00], ["TopMetal2", 1781.12, 2205.00], ["TopMetal2", 1781.12, 2265.00],
  ["TopMetal2", 1781.12, 2325.00], ["TopMetal2", 3568.24,   45.00], ["TopMetal2", 3568.24,  105.00],
  ["TopMetal2", 3568.24,  165.00], ["TopMetal2", 3568.24,  225.00], ["TopMetal2", 3568.24,  285.00],
  ["TopMetal2", 3568.24,  345.00], ["TopMetal2", 3568.24,  405.00], ["TopMetal2", 3568.24,  465.00],
  ["TopMetal2", 3568.24,  525.00], ["TopMetal2", 3568.24,  585.00], ["TopMetal2", 3568.24,  645.00],
  ["TopMetal2", 3568.24,  705.00], ["TopMetal2", 3568.24,  765.00], ["TopMetal2", 3568.24,  825.00],
  ["TopMetal2", 3568.24,  885.00], ["TopMetal2", 3568.24,  945.00], ["TopMetal2", 3568.24, 1005.00],
  ["TopMetal2", 3568.24, 1065.00], ["TopMetal2", 3568.24, 1125.00], ["TopMetal2", 3568.24, 1185.00]
]
sources.VSS = [
  ["TopMetal2",    2.00,   15.00], ["TopMetal2",    2.00,   75.00], ["TopMetal2",    2.00,  135.00],
  ["TopMetal2",    2.00,  195.00], ["TopMetal2",    2.00,  255.00], ["TopMetal2",    2.00,  315.00],
  ["TopMetal2",    2.00,  375.00], ["TopMetal2",    2.00,  435.00], ["TopMetal2",    2.00,  495.00],
  ["TopMetal2",    2.00,  555.00], ["TopMetal2",    2.00,  615.00], ["TopMetal2",    2.00,  675.00],
  ["TopMetal2",    2.00,  735.00], ["TopMetal2",    2.00,  795.00], ["TopMetal2",    2.00,  855.00],
  ["TopMetal2",    2.00,  915.00], ["TopMetal2",    2.00,  975.00], ["TopMetal2",    2.00, 1035.00],
  ["TopMetal2",    2.00, 1095.00], ["TopMetal2",    2.00, 1155.00], ["TopMetal2",    2.00, 1194.00],
  ["TopMetal2",    2.00, 1215.00], ["TopMetal2",    2.00, 1275.00], ["TopMetal2",    2.00, 1335.00],
  ["TopMetal2",    2.00, 1395.00], ["TopMetal2",    2.00, 1455.00], ["TopMetal2",    2.00, 1515.00],
  ["TopMetal2",    2.00, 1575.00], ["TopMetal2",    2.00, 1635.00], ["TopMetal2",    2.00, 1695.00],
  ["TopMetal2",    2.00, 1755.00], ["TopMetal2",    2.00, 1815.00], ["TopMetal2",    2.00, 1875.00],
  ["TopMetal2",    2.00, 1935.00], ["TopMetal2",    2.00, 1995.00], ["TopMetal2",    2.00, 2055.00],
  ["TopMetal2",    2.00, 2115.00], ["TopMetal2",    2.00, 2175.00], ["TopMetal2",    2.00, 2235.00],
  ["TopMetal2",    2.00, 2295.00], ["TopMetal2",    2.00, 2355.00], ["TopMetal2", 1781.12, 1215.00],
  ["TopMetal2", 1781.12, 1275.00], ["TopMetal2", 1781.12, 1335.00], ["TopMetal2", 1781.12, 1395.00],
  ["TopMetal2", 1781.12, 1455.00], ["TopMetal2", 1781.12, 1515.00], ["TopMetal2", 1781.12, 1575.00],
  ["TopMetal2", 1781.12, 1635.00], ["TopMetal2", 1781.12, 1695.00], ["TopMetal2", 1781.12, 1755.00],
  ["TopMetal2", 1781.12, 1815.00], ["TopMetal2", 1781.12, 1875.00], ["TopMetal2", 1781.12, 1935.00],
  ["TopMetal2", 1781.12, 1995.00], ["TopMetal2", 1781.12, 2055.00], ["TopMetal2", 1781.12, 2115.00],
  ["TopMetal2", 1781.12, 2175.00], ["TopMetal2", 1781.12, 2235.00], ["TopMetal2", 1781.12, 2295.00],
  ["TopMetal2", 1781.12, 2355.00], ["TopMetal2", 3568.24,   15.00], ["TopMetal2", 3568.24,   75.00],
  ["TopMetal2", 3568.24,  135.00], ["TopMetal2", 3568.24,  195.00], ["TopMetal2", 3568.24,  255.00],
  ["TopMetal2", 3568.24,  315.00], ["TopMetal2", 3568.24,  375.00], ["TopMetal2", 3568.24,  435.00],
  ["TopMetal2", 3568.24,  495.00], ["TopMetal2", 3568.24,  555.00], ["TopMetal2", 3568.24,  615.00],
  ["TopMetal2", 3568.24,  675.00], ["TopMetal2", 3568.24,  735.00], ["TopMetal2", 3568.24,  795.00],
  ["TopMetal2", 3568.24,  855.00], ["TopMetal2", 3568.24,  915.00], ["TopMetal2", 3568.24,  975.00],
  ["TopMetal2", 3568.24, 1035.00], ["TopMetal2", 3568.24, 1095.00], ["TopMetal2", 3568.24, 1155.00],
  ["TopMetal2", 3568.24, 1194.00]
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and would take hours over four tiles,
# whose own runs check them; the main rules run on the whole cluster
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "snn_tile"
lef  = "$tile/snn_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$tile/snn_tile_slow.lib", typical = "$tile/snn_tile_typ.lib", fast = "$tile/snn_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # SYN in each tile

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"   # RB0, RB1 in each tile

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # NS in each tile

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"   # PT in each tile

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "ring request and core acknowledge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.core_error", "u_ring.core_rdata"]
reason = "held stable while the request or the acknowledge is up, and loaded only behind its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_tile*.rst_n", "u_tile*.ring_rst_n"]
modes  = ["func"]
reason = "each tile releases both resets through synchronizers of its own, which the tile's run checks"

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
