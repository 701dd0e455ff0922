# Island-CWB

Island-CWB is the check-bit write-coalescing buffer of an LPDDR4 controller
with inline ECC, built in ASAP7 for clk_core at 1,066 MHz (938 ps). It collects
the ECC encoder's check-bit updates into whole 64-byte check lines, held in
nine two-port SRAMs, so that DRAM gets full-line writes instead of one
read-modify-write per data write. A line is full, and leaves without a DRAM
read, once all 64 of its byte-valid bits are set, however the updates set
them. It answers the scheduler's lookups for buffered check bytes four cycles
after each request, and it carries the neighbouring controller's DFI buses
across the block. The design is one flat level, `island_cwb`, with 64 entries.

![Fourth full pass](runs/fourth_full_pass.png)

Fourth full pass, the released layout: SRAM row (red), North logic (blue),
South registers (green) and pass-through columns (orange).

## Release 1.0

Release 1.0 is commit 5fcd899: the RTL and flow of commit d690707 with the
hand-off views, the sign-off record and the notes of the layout that they
build. `signoff run signoff/island_cwb.toml --record` of that layout printed
`SIGNOFF PASS island_cwb: 29 passed`, and `signoff run
signoff/island_cwb.toml --release` of commit c2fa87b, which adds only this
README, printed `SIGNOFF PASS island_cwb: 30 passed` with nothing open
(runs/fourth_full_pass.rst). The figures below are those runs' and our own
scripts' on the same layout.

| target | specification | measured, SS / TT / FF | run, commit |
|---|---|---|---|
| setup (sign-off, func) | 0 or better | +3.1 / +161.6 / +233.2 ps | fourth full pass, d690707 |
| hold (sign-off, func) | 0 or better | +20.1 / +14.0 / +5.3 ps | fourth full pass, d690707 |
| hold (sign-off, shift) | 0 or better | +27.2 / +14.0 / +5.3 ps | fourth full pass, d690707 |
| slew (sign-off, Liberty) | 0.32 ns | 0.280 / 0.272 / 0.277 ns | fourth full pass, d690707 |
| static IR drop (sign-off) | at most 3% per rail | 2.44% on VDD, 1.55% on VSS | fourth full pass, d690707 |
| DRC, LVS, routing (sign-off) | clean | pass | fourth full pass, d690707 |
| insertion delay, clk_core | 350 ps | 290.8 / 228.5 / 196.9 ps | fourth full pass, d690707 |
| insertion delay, clk_half | 420 ps | 276.6 / 214.5 / 183.0 ps | fourth full pass, d690707 |
| insertion delay, clk_nbr | 350 ps | 193.6 / 156.2 / 137.8 ps | fourth full pass, d690707 |
| skew, clk_core / clk_half / clk_nbr | 80 ps | 34.6, 18.6, 27.2 / 31.8, 19.1, 26.9 / 30.8, 19.9, 27.3 ps | fourth full pass, d690707 |
| clk_half against clk_core at the crossing registers | 80 ps | -7.4 / -8.8 / -9.7 ps | fourth full pass, d690707 |
| hold-buffer area | at most 8% of cell area | 5.83% / 5.83% / 5.83% (one netlist) | fourth full pass, d690707 |
| SLVT share | at most 32% of cells | 9.5% | fourth full pass, d690707 |
| updates per 1,000 clk_core cycles | at least 999 | 1000, and 1000 with a lookup at every edge | sign-off bench, 5fcd899 |
| check-line reads by a sequential stream | 0 | 0 in every run that counts them | sign-off bench, 5fcd899 |
| lookup latency | at most 5 cycles | 4 | sign-off bench, 5fcd899 |
| size | about 48,000 instances | 50,718 routed (43,289 synthesized) | fourth full pass, d690707 |
| utilization | 52% | 53.4% with taps (floorplan check) | fourth full pass, d690707 |
| outline | 1.3:1, die at most 19,700 um2 | 159.732 x 122.850 um, 1.30:1, 19,623 um2 | fourth full pass, d690707 |
| line and branch coverage | 90% | 99.5% and 99.4% | `--release` run, c2fa87b |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `--release` run, c2fa87b |
| scan shift through every chain | no mismatch | 16 chains, 0 mismatches, both broken copies fail | `tests/scan_shift`, clean checkout below |

Insertion, skew, the crossing difference and the hold-buffer share are read
by the flow's own scripts (`make corners`, `tests/check_block_figures.py`),
one corner a session, since the specification names no corner.

`make signoff NUM_CORES=8` from a clean clone of commit d690707, moved on to
commit 5fcd899 during its flow step (that commit changes no input of the
flow, only the committed views, the record, the notes and the bench), passed
all 9 steps in 2 h 30 min beside other runs, 7,047 s of them in the flow. It
gave the same layout (the same 122 ECO swaps and slacks), its `make views`
passed in 682 s, and its sign-off step printed `SIGNOFF PASS island_cwb: 29
passed`, with `rebuilt` comparing its views with `views/` (18 of 18) and
`record` its figures with runs/signoff.csv (28 of 28). `lock` was not
applicable in that clone, which has no copy of the lead's lock beside it.
No run of `make signoff` started and ended on commit 5fcd899 alone.

### Closed

- Review cases 4, 5 and 6 of the second review of the plan, each with a
  directed run that failed on the earlier RTL (rows 19 to 21 of the design
  review), and the 16 findings of the three reviews of their fixes (rows 22
  to 37), 15 of them closed.
- Setup and hold in both modes at every corner, slew, capacitance, IR drop,
  DRC, LVS and routing at sign-off, and every target of the table above.
- Hand-off views under `views/` (abstract, late and early timing models of
  both modes at three corners, stand-alone constraints, manifest), which
  sign-off compares with the rebuilt ones, and their checks in `make views`.

### Open and known weaknesses

- Setup at SS has only 3.1 ps of margin, on the checked victim's path into
  every entry's state, and hold at FF 5.3 ps in both modes.
- The free-entry term counts FETCH entries as taken, so with slow fills and
  random partial traffic it fetches partial lines early (design review
  row 37). It is listed, not changed.
- Utilization is 53.4%, over the specified 52%, because the outline was kept
  within the locked die area after the checks added cells (specification,
  "Outline at RTL freeze").
- The SRAM has a typical view only, so every corner's timing of it is a
  typical figure with a 10% derate, and the models carry no OCV derate.
- The kit has one set of extraction rules, so one SPEF serves every corner.
- In shift, plain OpenSTA times no South path with `scan_en` held at 1, so
  the views' flat check compares no South interface in shift, and the shift
  model may be up to 30 ps pessimistic.
- The sign-off DRC ran on 42 of the die's 208 windows, as it chooses.
- The RTL freeze was reopened for the review cases; the RTL is frozen again
  at commit d690707.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command on the lock, design.json,
the bench, coverage and mutants; a four-state Icarus run in which no control
output may be unknown after the resets; the flow through placement, whose own
checks stop on an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply; the early sign-off on the placed
database; and the floorplan check with its two bad inputs. The locked goals
include the die area, which only a whole run measures, so `make signoff`
judges them, and the bench itself fails below the specified update rate,
above the lookup latency or on a fetch of a sequential line. It took 20
minutes at commit c2436c6 on 8 cores, beside a flow run.

`make signoff` rebuilds the block from a clean checkout to GDS (`place cts
grt route eco final`), reads the clock, hold-buffer and SLVT figures at
every corner (`tests/check_block_figures.py`, with a doctored copy that must
fail), checks utilization and the floorplan targets on the final layout,
runs the scan shift simulation and the four-state run, writes and checks the
hand-off views (`make views`), and runs `signoff` in full, which compares the
views with `views/`. It fails unless all of them pass and the verdict is
SIGNOFF PASS.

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
| `views/` | hand-off abstract, timing models, constraints and manifest of the released layout, written by `make views` |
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
