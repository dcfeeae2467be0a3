# Release 1.2: the core-reset ECO on release 1.1's routed top, with release 1.0's tile. The same
# locked limits, sources, modes and exceptions as signoff/pdec_top.toml; the design is the RTL with
# both patches (build/eco2/rtl, from eco/idle_power.patch and eco/core_reset.patch), and the layout
# must keep release 1.1's.
include = ["signoff/pdec_top.limits.toml", "signoff/pdec_top.sources.toml"]
design = "designs/pdec_top_eco2.json"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/pdec_top/final.def"
gds = "build/eco2/pdec_top/final.gds"

# The start is release 1.1's routed top. Only new and resized cells are placed, so no start cell moves.
[frozen]
start = "build/eco/pdec_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_44579_"]
reason = "the patch replaces the gate of release 1.1 that drove the completion of the APB handshake by one that also takes the core's reset on pclk (scripts/eco_patch.py lists it in build/eco2/pdec_top/patch.json)"

# The ECO's own bounds: a small patch, no start cell moved.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[[mode]]
name = "func"
sdc = ["constraints/pdec_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pdec_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "pdec_tile"
lef = "build/layout/pdec_tile/pdec_tile.lef"
gds = "build/layout/pdec_tile/final.gds"
lib = { slow = "build/layout/pdec_tile/pdec_tile_slow.lib", typical = "build/layout/pdec_tile/pdec_tile_typical.lib", fast = "build/layout/pdec_tile/pdec_tile_fast.lib" }
report = "build/signoff/pdec_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "pdec_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, the RTL ties the top's own scan outputs low, and a segment of the top's flops leads each tile chain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "the raw resets are asynchronous at the pins and clear only two-flop reset synchronizers: rst_n the core's on clk and the APB side's copy on pclk, presetn the APB side's own"

[[crossing]]
scheme = "synchroniser"
from = ["registers.crossing.request", "registers.crossing.acknowledge"]
reason = "the APB request and the core acknowledge of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["registers.crossing.request_word", "registers.crossing.response_word"]
reason = "each word is held while its request or acknowledge is high, and is loaded only once that has passed its synchronizer"

[power]
workload = "test=full"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits select nothing; APB3 keeps them on the bus"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "each beat is one whole patch-round, so the stream has no packets to end; the port is kept for the AXI4-Stream interface"
