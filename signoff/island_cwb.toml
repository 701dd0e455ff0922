# Island-CWB sign-off configuration
include = "signoff/island_cwb.limits.toml"
design = "design.json"

# We expect a flat block of about 48,000 cells to need more than the stock time-outs in equivalence and gate-level simulation
patience = 3

# The flow variant whose results are judged (make FLOW_VARIANT=... and signoff run -D variant=...)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/island_cwb/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/island_cwb/$variant/6_final.odb"
gds = "build/flow/results/asap7/island_cwb/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets that the constraints choose: the scan ports in both modes, and every functional port in shift at its
# functional budget, because the neighbours shift through the same flops and wires
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.420]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "n_*"
modes = ["shift"]
input_ns = [0.020, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "half_phase"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the 16 chains after global placement, so the synthesized netlist has scan_in unread and scan_out tied low"

# Shift moves only the scan chains and is not searched for crossings, so the reset needs no entry there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_nbr_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters a two-stage synchronizer on its own clock"

# Hand-off views, kept under views/ for the chip team, against the ones that make views has just built
[[rebuilt]]
committed = "views/island_cwb.lef"
built = "build/handoff/island_cwb.lef"

[[rebuilt]]
committed = "views/island_cwb_*.lib"
built = "build/handoff/island_cwb_*.lib"

[[rebuilt]]
committed = "views/island_cwb_*.sdc"
built = "build/handoff/island_cwb_*.sdc"

[[rebuilt]]
committed = "views/manifest.rst"
built = "build/handoff/manifest.rst"

# Partial lines are fetched only on their timeout, the watermark or a flush, never because entries
# are short (specification, "Eviction and merge"; design review row 37)
[[goal]]
figure = "bench_scarce_fetches"
max = 0

[[goal]]
figure = "bench_scarce_stream_fetches"
max = 0

# Release 1.3: 10% below release 1.2's 85.84 mW on the same workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 77.0
