# Island-CWB

Island-CWB is the check-bit write-coalescing buffer of an LPDDR4 controller
with inline ECC, built in ASAP7 for clk_core at 1,066 MHz (938 ps). It collects
the ECC encoder's check-bit updates into whole 64-byte check lines, held in
nine two-port SRAMs, so that DRAM gets full-line writes instead of one
read-modify-write per data write. It answers the scheduler's lookups for
buffered check bytes four cycles after each request, and it carries the
neighbouring controller's DFI buses across the block. The design is one flat
level, `island_cwb`, with 64 entries.

![First full pass](runs/first_full_pass.png)

First full pass at commit 8955dcb: SRAM row (red), North logic (blue), South
registers (green) and pass-through columns (orange).

## Status

Not signed off. The design is placed on its floorplan, and a first full pass
has taken it through clock trees, hold repair and detailed routing to GDS
with no router violation (runs/first_full_pass.rst). Hold misses by 9.5 ps at
FF and clk_core's insertion delay by 81 ps at SS there, and the full
`signoff` run, the scan shift simulation and a post-route ECO have not been
made. Because the block is one
flat level, its own timing is the flat timing, and no separate flat analysis
is needed.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | no worse than -47 ps at the trial | +132 ps (clk_half +167, clk_nbr +583) | trial placement, 60bee47 |
| setup and hold at SS, TT, FF (flow, func) | 0 or better | setup +33.8 / +179.2 / +257.5 ps; hold -0.9 / +1.8 / -9.5 ps; shift not yet timed | first full pass, 8955dcb |
| updates per 1,000 clk_core cycles | at least 999 | 1000 | bench `workload`, 60bee47 |
| check-line reads by a sequential stream | 0 | 0 | bench `workload`, 60bee47 |
| lookup latency | at most 5 cycles | 4 | every bench run, 60bee47 |
| size | about 48,000 instances | 49,182 routed (41,977 synthesized) | first full pass, 8955dcb |
| utilization | 52% | 51.3% routed | first full pass, 8955dcb |
| outline | 1.3:1 | 159.73 x 122.85 um, 1.30:1 | trial placement, 60bee47 |
| SLVT share | at most 32% of cells | 12.4% | first full pass, 8955dcb |
| insertion delay at SS | 350 ps (clk_core, clk_nbr), 420 ps (clk_half) | 431, 252, 423 ps: missed | first full pass, 8955dcb |
| skew at SS | 80 ps | 66.4, 36.5, 37.1 ps | first full pass, 8955dcb |
| clk_half to clk_core at crossings | 80 ps | +21.9 / +11.9 / +6.8 ps at SS / TT / FF | first full pass, 8955dcb |
| hold-buffer area | at most 8% of cell area | 6.94% | first full pass, 8955dcb |
| static IR drop | at most 3% per rail | 1.5% (flow's own analysis, not sign-off) | first full pass, 8955dcb |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, f7d8038 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, f7d8038 |

The bench, coverage and mutant figures come from `signoff run
signoff/island_cwb.toml --only lock,design,bench,coverage,mutants,goals`.
The commits after 60bee47 up to f7d8038 changed only the testbench, the
documents and the landing checks, so the flow figures of 60bee47 stand for
them too.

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
inputs. It took 17.5 minutes at commit f7d8038 on 6 cores.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command, which judges everything that the project
  builds
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), at
  `$FLOW_HOME`, and the ASAP7 kit in it
- Verilator, for the bench that `signoff` builds, and Icarus Verilog for the
  four-state run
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
| `tests/` | CI script and the floorplan check with its bad inputs |

## Make targets

| target | does |
|---|---|
| `synth`, `floorplan`, `place` | the flow stages, in `build/flow` |
| `units` | cells by unit from a hierarchical synthesis |
| `cts`, `route`, `final`, `views` | the later stages and the hand-off views |
| `model` | both Murphi models |
| `picture STAGE=3_place` | the layout picture of a stage in `runs/` |
| `signoff` | the final layout and the full sign-off run |
| `ci` | the landing checks |
