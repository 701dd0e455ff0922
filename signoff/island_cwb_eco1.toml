# Island-CWB functional ECO 1 on the routed layout of release 1.1
include = ["signoff/island_cwb_eco1.limits.toml", "signoff/island_cwb_eco1_frozen.toml"]
design = "eco/design.json"

# We expect a flat block of about 48,000 cells to need more than the stock time-outs in equivalence and gate-level simulation
patience = 3

# The ECO's results, and the release 1.1 layout that it starts from
[vars]
variant = "eco1"
start = "base"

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

# The layout of release 1.1 is the start. Only the cells of the patch and of the timing repair
# after it may differ, which the generated table lists by name: the two removed registers, the
# gates that their constant made constant, smaller or unloaded, the kit cell that replaces one
# of them, the next stage of each removed register's scan chain, and the cells that the repair
# swaps. Every signal net is routed again, so no layer up to M7 is held. The power grid above
# it stays as it is.
[frozen]
start = "build/flow/results/asap7/island_cwb/$start/6_final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 1 removes the free-entry term of the fetch decision. Its two registers leave their scan chains, the gates that only they fed go, one gate left with a smaller function becomes a kit cell of that function in its place, and the threshold-voltage ECO swaps cells on paths that then miss setup or hold."

# ECO 1's goals, from the testbench's two cases of design review row 37. Random partial traffic
# with two fills held long and three entries free stays below the clamped watermark with no
# timeout, so the new rule fetches none of its lines (release 1.1 fetched 33). A sequential
# stream stalled by n_update_ready in that traffic has none of its lines fetched (release 1.1: 1).
[[goal]]
figure = "bench_scarce_fetches"
max = 0

[[goal]]
figure = "bench_scarce_stream_fetches"
max = 0

# Hand-off views of the ECO's layout, kept under views/eco1/ for the chip team, against the ones that
# make views FLOW_VARIANT=eco1 HANDOFF=build/handoff_eco1 has just built
[[rebuilt]]
committed = "views/eco1/island_cwb.lef"
built = "build/handoff_eco1/island_cwb.lef"

[[rebuilt]]
committed = "views/eco1/island_cwb_*.lib"
built = "build/handoff_eco1/island_cwb_*.lib"

[[rebuilt]]
committed = "views/eco1/island_cwb_*.sdc"
built = "build/handoff_eco1/island_cwb_*.sdc"

[[rebuilt]]
committed = "views/eco1/manifest.rst"
built = "build/handoff_eco1/manifest.rst"

[[rebuilt]]
committed = "views/eco1/island_cwb.v"
built = "build/handoff_eco1/island_cwb.v"
