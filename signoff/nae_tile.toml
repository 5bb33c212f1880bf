include = "signoff/nae_tile.limits.toml"
design = "designs/nae_tile.json"
patience = 4

[vars]
slice_views = "build/nae_slice/handoff"

[files]
synth = "build/nae_tile/1_synth.v"
odb = "build/nae_tile/final.odb"
gds = "build/nae_tile/final.gds"

# budgets that the specification leaves to the project
# edge_ready and res_ready take the result stream's 500 ps, lite_phase half the core cycle, and the scan
# ports, which carry no data in this mode, 250 ps
[[timing.port]]
name = "edge_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "lite_phase"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# in shift every port has 4 ns of the scan period outside on each side, which leaves 2 ns for the
# reset feed-through to the outputs that the reset gates
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/nae_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nae_tile_shift.sdc"]

# registers clocked apart from the tree's mean on purpose; their port paths are timed at their own
# clock pins in every mode and corner
# - the lite clock divider takes its clock from a buffer at the root, ahead of the mean, so that the
#   AXI4-Lite registers behind it, the clock mux and the lite tree land at the core's mean; lite_phase
#   is timed against that early pin, and the Liberty views carry its arcs
# - the second stage of the core reset synchronizer hangs on an earlier tree net, so that the reset
#   tree behind it meets its budget; rst_n reaches it only as an asynchronous assertion
[[timing.offset]]
name = ["u_clock_divider/u_divider", "u_core_reset_sync/u_second"]
reason = "clocked ahead of the mean by design: the divider so that the lite domain behind the clock mux lands at the core's mean, and the reset synchronizer's output stage so that the reset tree behind it meets its budget; both port paths are timed at their own clock pins"

# the slice is timed by the views written from its own layout
[[macro]]
name = "nae_slice"
lef = "$slice_views/nae_slice.lef"
gds = "build/nae_slice/final.gds"
lib = { slow = "$slice_views/nae_slice_SS.lib", typical = "$slice_views/nae_slice_TT.lib", fast = "$slice_views/nae_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
lib = "build/nae_slice/views/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/nae_slice/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the tile pins, each taken by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, and the tester holds the resets inactive while it shifts"

# bumps at 50 um pitch from (25, 25) inside the die (11 columns, 7 rows), VDD where column plus row is even,
# each fed at three points on its own M9 strap under the 16 um pad (VDD 4.8 um east of the bump center,
# VSS 4.8 um west)
[power]
# the all-hit window of test=workload, without the reset, tag initialization and drain around it
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 29.8, 19.0], ["M9", 29.8, 25.0], ["M9", 29.8, 31.0], ["M9", 29.8, 119.0], ["M9", 29.8, 125.0], ["M9", 29.8, 131.0],
  ["M9", 29.8, 219.0], ["M9", 29.8, 225.0], ["M9", 29.8, 231.0], ["M9", 29.8, 319.0], ["M9", 29.8, 325.0], ["M9", 29.8, 331.0],
  ["M9", 79.8, 69.0], ["M9", 79.8, 75.0], ["M9", 79.8, 81.0], ["M9", 79.8, 169.0], ["M9", 79.8, 175.0], ["M9", 79.8, 181.0],
  ["M9", 79.8, 269.0], ["M9", 79.8, 275.0], ["M9", 79.8, 281.0], ["M9", 129.8, 19.0], ["M9", 129.8, 25.0], ["M9", 129.8, 31.0],
  ["M9", 129.8, 119.0], ["M9", 129.8, 125.0], ["M9", 129.8, 131.0], ["M9", 129.8, 219.0], ["M9", 129.8, 225.0], ["M9", 129.8, 231.0],
  ["M9", 129.8, 319.0], ["M9", 129.8, 325.0], ["M9", 129.8, 331.0], ["M9", 179.8, 69.0], ["M9", 179.8, 75.0], ["M9", 179.8, 81.0],
  ["M9", 179.8, 169.0], ["M9", 179.8, 175.0], ["M9", 179.8, 181.0], ["M9", 179.8, 269.0], ["M9", 179.8, 275.0], ["M9", 179.8, 281.0],
  ["M9", 229.8, 19.0], ["M9", 229.8, 25.0], ["M9", 229.8, 31.0], ["M9", 229.8, 119.0], ["M9", 229.8, 125.0], ["M9", 229.8, 131.0],
  ["M9", 229.8, 219.0], ["M9", 229.8, 225.0], ["M9", 229.8, 231.0], ["M9", 229.8, 319.0], ["M9", 229.8, 325.0], ["M9", 229.8, 331.0],
  ["M9", 279.8, 69.0], ["M9", 279.8, 75.0], ["M9", 279.8, 81.0], ["M9", 279.8, 169.0], ["M9", 279.8, 175.0], ["M9", 279.8, 181.0],
  ["M9", 279.8, 269.0], ["M9", 279.8, 275.0], ["M9", 279.8, 281.0], ["M9", 329.8, 19.0], ["M9", 329.8, 25.0], ["M9", 329.8, 31.0],
  ["M9", 329.8, 119.0], ["M9", 329.8, 125.0], ["M9", 329.8, 131.0], ["M9", 329.8, 219.0], ["M9", 329.8, 225.0], ["M9", 329.8, 231.0],
  ["M9", 329.8, 319.0], ["M9", 329.8, 325.0], ["M9", 329.8, 331.0], ["M9", 379.8, 69.0], ["M9", 379.8, 75.0], ["M9", 379.8, 81.0],
  ["M9", 379.8, 169.0], ["M9", 379.8, 175.0], ["M9", 379.8, 181.0], ["M9", 379.8, 269.0], ["M9", 379.8, 275.0], ["M9", 379.8, 281.0],
  ["M9", 429.8, 19.0], ["M9", 429.8, 25.0], ["M9", 429.8, 31.0], ["M9", 429.8, 119.0], ["M9", 429.8, 125.0], ["M9", 429.8, 131.0],
  ["M9", 429.8, 219.0], ["M9", 429.8, 225.0], ["M9", 429.8, 231.0], ["M9", 429.8, 319.0], ["M9", 429.8, 325.0], ["M9", 429.8, 331.0],
  ["M9", 479.8, 69.0], ["M9", 479.8, 75.0], ["M9", 479.8, 81.0], ["M9", 479.8, 169.0], ["M9", 479.8, 175.0], ["M9", 479.8, 181.0],
  ["M9", 479.8, 269.0], ["M9", 479.8, 275.0], ["M9", 479.8, 281.0], ["M9", 529.8, 19.0], ["M9", 529.8, 25.0], ["M9", 529.8, 31.0],
  ["M9", 529.8, 119.0], ["M9", 529.8, 125.0], ["M9", 529.8, 131.0], ["M9", 529.8, 219.0], ["M9", 529.8, 225.0], ["M9", 529.8, 231.0],
  ["M9", 529.8, 319.0], ["M9", 529.8, 325.0], ["M9", 529.8, 331.0],
]
sources.VSS = [
  ["M9", 20.2, 69.0], ["M9", 20.2, 75.0], ["M9", 20.2, 81.0], ["M9", 20.2, 169.0], ["M9", 20.2, 175.0], ["M9", 20.2, 181.0],
  ["M9", 20.2, 269.0], ["M9", 20.2, 275.0], ["M9", 20.2, 281.0], ["M9", 70.2, 19.0], ["M9", 70.2, 25.0], ["M9", 70.2, 31.0],
  ["M9", 70.2, 119.0], ["M9", 70.2, 125.0], ["M9", 70.2, 131.0], ["M9", 70.2, 219.0], ["M9", 70.2, 225.0], ["M9", 70.2, 231.0],
  ["M9", 70.2, 319.0], ["M9", 70.2, 325.0], ["M9", 70.2, 331.0], ["M9", 120.2, 69.0], ["M9", 120.2, 75.0], ["M9", 120.2, 81.0],
  ["M9", 120.2, 169.0], ["M9", 120.2, 175.0], ["M9", 120.2, 181.0], ["M9", 120.2, 269.0], ["M9", 120.2, 275.0], ["M9", 120.2, 281.0],
  ["M9", 170.2, 19.0], ["M9", 170.2, 25.0], ["M9", 170.2, 31.0], ["M9", 170.2, 119.0], ["M9", 170.2, 125.0], ["M9", 170.2, 131.0],
  ["M9", 170.2, 219.0], ["M9", 170.2, 225.0], ["M9", 170.2, 231.0], ["M9", 170.2, 319.0], ["M9", 170.2, 325.0], ["M9", 170.2, 331.0],
  ["M9", 220.2, 69.0], ["M9", 220.2, 75.0], ["M9", 220.2, 81.0], ["M9", 220.2, 169.0], ["M9", 220.2, 175.0], ["M9", 220.2, 181.0],
  ["M9", 220.2, 269.0], ["M9", 220.2, 275.0], ["M9", 220.2, 281.0], ["M9", 270.2, 19.0], ["M9", 270.2, 25.0], ["M9", 270.2, 31.0],
  ["M9", 270.2, 119.0], ["M9", 270.2, 125.0], ["M9", 270.2, 131.0], ["M9", 270.2, 219.0], ["M9", 270.2, 225.0], ["M9", 270.2, 231.0],
  ["M9", 270.2, 319.0], ["M9", 270.2, 325.0], ["M9", 270.2, 331.0], ["M9", 320.2, 69.0], ["M9", 320.2, 75.0], ["M9", 320.2, 81.0],
  ["M9", 320.2, 169.0], ["M9", 320.2, 175.0], ["M9", 320.2, 181.0], ["M9", 320.2, 269.0], ["M9", 320.2, 275.0], ["M9", 320.2, 281.0],
  ["M9", 370.2, 19.0], ["M9", 370.2, 25.0], ["M9", 370.2, 31.0], ["M9", 370.2, 119.0], ["M9", 370.2, 125.0], ["M9", 370.2, 131.0],
  ["M9", 370.2, 219.0], ["M9", 370.2, 225.0], ["M9", 370.2, 231.0], ["M9", 370.2, 319.0], ["M9", 370.2, 325.0], ["M9", 370.2, 331.0],
  ["M9", 420.2, 69.0], ["M9", 420.2, 75.0], ["M9", 420.2, 81.0], ["M9", 420.2, 169.0], ["M9", 420.2, 175.0], ["M9", 420.2, 181.0],
  ["M9", 420.2, 269.0], ["M9", 420.2, 275.0], ["M9", 420.2, 281.0], ["M9", 470.2, 19.0], ["M9", 470.2, 25.0], ["M9", 470.2, 31.0],
  ["M9", 470.2, 119.0], ["M9", 470.2, 125.0], ["M9", 470.2, 131.0], ["M9", 470.2, 219.0], ["M9", 470.2, 225.0], ["M9", 470.2, 231.0],
  ["M9", 470.2, 319.0], ["M9", 470.2, 325.0], ["M9", 470.2, 331.0], ["M9", 520.2, 69.0], ["M9", 520.2, 75.0], ["M9", 520.2, 81.0],
  ["M9", 520.2, 169.0], ["M9", 520.2, 175.0], ["M9", 520.2, 181.0], ["M9", 520.2, 269.0], ["M9", 520.2, 275.0], ["M9", 520.2, 281.0],
]

# outputs that the interfaces fix by design
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a vertex's 128 features are one aligned 128-byte block, so the read address's low seven bits are 0; the AXI4-Lite slave answers only OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is 0"
