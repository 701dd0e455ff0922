# Island-CWB

Island-CWB is the check-bit write-coalescing buffer of an LPDDR4 controller
with inline ECC, built in ASAP7 for clk_core at 1,066 MHz (938 ps). It collects
the ECC encoder's check-bit updates into whole 64-byte check lines, held in
nine two-port SRAMs, so that DRAM gets full-line writes instead of one
read-modify-write per data write. It answers the scheduler's lookups for
buffered check bytes four cycles after each request, and it carries the
neighbouring controller's DFI buses across the block. The design is one flat
level, `island_cwb`, with 64 entries.

![Third full pass](runs/third_full_pass.png)

Third full pass, built from a clean checkout of commit ee49f3a: SRAM row
(red), North logic (blue), South registers (green) and pass-through columns
(orange).

## Status

Signed off. `make signoff NUM_CORES=8` from a clean checkout of commit
031c950 built the block to GDS, passed the project's own checks of the final
layout (clock figures, hold-buffer area, SLVT share, utilization and the
other floorplan targets, scan shift through all 16 chains, four-state run)
and ended with `SIGNOFF PASS island_cwb: 28 passed`. Its layout is the same
as that of the third full pass (runs/third_full_pass.rst), whose figures the
table below gives. The pending list is empty. Because the block is one flat
level, its own timing is the flat timing, and no separate flat analysis is
needed.

The RTL is frozen at commit 02b701c. Later RTL changes need a reason from a
report, a review or a failing test. On the second full pass the frozen RTL
has 7,312 um2 of standard cells (fill, tap and decap apart) and 2,107 um2 of
SRAM, so 52% utilization at 1.3:1 asks for a core of 153.4 x 118.0 um
(18,113 um2), against the 155.63 x 118.53 um core of the present floorplan.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, TT, FF (sign-off, func) | 0 or better | +10.4 / +225.8 / +286.6 ps | third full pass, ee49f3a |
| hold at SS, TT, FF (sign-off, func) | 0 or better | +26.5 / +13.2 / +5.1 ps | third full pass, ee49f3a |
| hold at SS, TT, FF (sign-off, shift) | 0 or better | +21.9 / +13.2 / +4.6 ps | third full pass, ee49f3a |
| slew (sign-off, Liberty) | 0.32 ns | 0.286 ns at SS | third full pass, ee49f3a |
| static IR drop (sign-off) | at most 3% per rail | 2.17% on VDD, 1.63% on VSS | third full pass, ee49f3a |
| DRC, LVS, routing (sign-off) | clean | pass | third full pass, ee49f3a |
| updates per 1,000 clk_core cycles | at least 999 | 1000 | sign-off bench `workload`, 031c950 |
| check-line reads by a sequential stream | 0 | 0 | sign-off bench `workload`, 031c950 |
| lookup latency | at most 5 cycles | 4 | sign-off, every bench run, 031c950 |
| size | about 48,000 instances | 48,246 routed (41,465 synthesized) | third full pass, ee49f3a |
| utilization | 52% | 51.2% (cells and SRAMs), 51.7% with taps | third full pass, ee49f3a |
| outline | 1.3:1 | 159.73 x 122.85 um die, 155.63 x 118.53 um core | trial placement, 60bee47 |
| SLVT share | at most 32% of cells | 13.1% | third full pass, ee49f3a |
| insertion delay at SS | 350 ps (clk_core, clk_nbr), 420 ps (clk_half) | 289.3, 215.4, 285.4 ps | third full pass, ee49f3a |
| skew at SS | 80 ps | 26.4, 43.1, 25.0 ps | third full pass, ee49f3a |
| clk_half to clk_core at crossings | 80 ps | -4.5 / -6.4 / -7.6 ps at SS / TT / FF | third full pass, ee49f3a |
| hold-buffer area | at most 8% of cell area | 5.85% | third full pass, ee49f3a |
| line and branch coverage | 90% | 100% and 100% | sign-off, 031c950 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off, 031c950 |
| scan shift through every chain | no mismatch | 16 chains, 0 mismatches | `tests/scan_shift`, third full pass, ee49f3a |

Insertion, skew and the crossing difference are read at SS, TT and FF by the
flow's own scripts, since the specification names no corner. All corners
pass.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command on the lock, design.json,
the bench, coverage, mutants and the locked goals; a four-state Icarus run
in which no control output may be unknown after the resets; the flow through
placement, whose own checks stop on an unconstrained endpoint, an SDC name
that matches nothing, an illegal macro or an unconnected supply; the early
sign-off on the placed database; and the floorplan check with its two bad
inputs. It took 16 minutes at commit e35529d on 8 cores, with coverage
(90% of lines and branches) and mutants in the first step.

`make signoff` rebuilds the block from a clean checkout to GDS (`place cts
grt route eco final`), reads the clock, hold-buffer and SLVT figures at
every corner (`tests/check_block_figures.py`, with a doctored copy that must
fail), checks utilization and the floorplan targets on the final layout,
runs the scan shift simulation and the four-state run, and runs `signoff`
in full. It fails unless all of them pass and the verdict is SIGNOFF PASS.
It took 1 h 51 min on 8 cores at commit 031c950, of which 96 min was the
flow and 11 min the sign-off run.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command, which judges everything that the project
  builds
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), at
  `$FLOW_HOME`, and the ASAP7 kit in it
- Verilator, for the bench that `signoff` builds, and Icarus Verilog for the
  four-state run and the scan shift simulation
- KLayout's Python module (`$PYTHON_EXE`), for the layout picture
- rumur, for `make model` only (Debian package `rumur`)

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `island_cwb.sv` is the top |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | self-checking testbench, reference model and DRAM model |
| `model/` | Murphi models of the entry life cycle and the pipelines (`make model`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table and records |
| `tests/` | CI and sign-off scripts, the floorplan, block-figure and scan shift checks with their bad inputs |

## Make targets

| target | does |
|---|---|
| `synth`, `floorplan`, `place` | the flow stages, in `build/flow` |
| `units` | cells by unit from a hierarchical synthesis |
| `cts`, `grt`, `route`, `eco`, `final` | the later stages; `eco` swaps threshold voltages after routing |
| `corners REPORT_STAGE=6_final` | timing and clock figures at SS, TT and FF |
| `views` | the hand-off views in `build/handoff/` |
| `model` | both Murphi models |
| `picture STAGE=3_place` | the layout picture of a stage in `runs/` |
| `signoff` | the whole build, our own checks and the full sign-off run |
| `ci` | the landing checks |
