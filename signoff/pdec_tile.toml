include = ["signoff/pdec_tile.limits.toml", "signoff/pdec_tile.sources.toml"]
design = "designs/pdec_tile.json"

[files]
synth = "build/synth/pdec_tile/synth.v"
def = "build/layout/pdec_tile/final.def"
gds = "build/layout/pdec_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_tile.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pdec_tile.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

[power]
workload = "test=full"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# PORT BUDGETS
[[timing.port]]
name = ["rst_n", "job_valid", "job_patch*", "job_round*", "job_held*", "job_slot*", "res_tready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["mem_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["mem_req", "mem_we", "mem_addr*", "mem_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["job_ready", "job_done", "res_tvalid", "res_tdata*", "res_tlast", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test logic of its own; the pin is kept so that every level takes the same test signals"
