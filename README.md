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

![Release 1.4](runs/release_1_4.png)

The layout of release 1.4: SRAM row (red), North logic (blue), South
registers (green), pass-through columns (orange) and M6 straps (purple).

## Release 1.4 (RTL faults)

Release 1.4 mends three faults of release 1.3's RTL and the clock script's
crossing figure, and re-implements the block from synthesis. Its layout is
the third full pass of runs/release_1_4.rst, built by the flow of commit
909693c at 8 threads, from the second pass's clock-tree database, which the
same flow builds. `signoff run
signoff/island_cwb.toml --record` of that layout printed `SIGNOFF PASS
island_cwb: 29 passed`, with `goals` 9 of 9 and `electrical` 13 of 13.
`signoff run signoff/island_cwb.toml --release` of commit 624145b, which holds
that layout's views and record, printed `SIGNOFF PASS island_cwb: 30 passed`
with nothing open (`lock` 2 of 2, `rebuilt` 18 of 18, `record` 33 of 33,
`goals` 9 of 9). `make signoff NUM_CORES=8` from a clean clone of commit
624145b, with the lock beside it as `../shared` and nothing moved into the
clone while it ran, passed all 13 of its steps in 8337 s and rebuilt the layout
exactly (the same ECO and leakage swap lists and a final netlist equal to the
release layout's). Release 1.4 is commit 624145b.

What changed, each with its test. The three RTL tests fail on release 1.3's
RTL and pass on this release's:

| fault | mend | test |
|---|---|---|
| A line made full after its eviction choice was still fetched and merged, when its fetch waited for the fetch port, the fetch guard, a write-buffer hold or the tag read port. | The fetch register of `cwb_evict` and the South skid register each keep a flag that a write to the entry of their fetch sets. The register drops its fetch and returns the entry to OPEN, so a full line leaves without a fetch. | `review` run: four cases, and a monitor on every run for a fetch presented more than 8 edges after the update that completed its line; `full_buffer` run: every entry taken back through both registers |
| A fill offered at the first `clk_half` edge of a core reset was transferred at the edge that reset the fill registers, and vanished. | The fill hold and skid registers take their reset only where `s_fill_ready` is low, so such a fill is taken in and dropped with the rest of the buffer. | `tests/reset_fill/run.sh` (Icarus, looks inside the design, so outside the bench) |
| Lines that each need a mask-row check left one per 10 edges under a lookup at every edge, and the buffer filled up. | A check that finds its line full loads the close candidate itself and counts as a waiting close in the lookup hold. | `lookup_stream` run: 800 checked lines (1000.0 updates per 1,000 cycles, 969.8 before) and 31 lines whose checks wait at once (last write 230 edges after the last update, bound 265, 292 before) |
| The crossing figure was a difference of means, which no pair could fail. | `crossing_pairs` measures every launch and capture register pair of the crossing paths, and the worst is judged against 80 ps. | a doctored report at +96.0 ps, which must fail and does |

| target | specification | release 1.4, SS / TT / FF | release 1.3, SS / TT / FF |
|---|---|---|---|
| setup (sign-off, func) | 0 or better | +3.0 / +167.6 / +252.6 ps | +3.0 / +177.7 / +256.1 ps |
| hold (sign-off, func and shift) | 0 or better | +22.6 / +14.9 / +5.0 ps | +16.1 / +9.0 / +5.0 ps |
| slew (sign-off, Liberty) | 0.32 ns | 0.302 / 0.292 / 0.298 ns | 0.303 / 0.267 / 0.267 ns |
| clock slew at register pins (sign-off, TT) | 60 ps | 35.4 ps | 35.2 ps |
| static IR drop (sign-off) | at most 3% per rail | 1.37% on VDD, 1.41% on VSS | 1.37% on VDD, 1.53% on VSS |
| insertion delay, clk_core / clk_half / clk_nbr | 350 / 420 / 350 ps | 285.4, 281.0, 196.8 / 225.2, 217.9, 158.7 / 195.0, 186.0, 140.1 ps | 304.4, 287.8, 194.6 / 235.9, 222.1, 154.8 / 201.8, 189.3, 135.4 ps |
| skew, clk_core / clk_half / clk_nbr | 80 ps | 51.5, 29.8, 29.7 / 47.4, 28.2, 29.5 / 46.2, 28.3, 30.1 ps | 54.4, 24.0, 28.7 / 47.4, 23.2, 26.6 / 44.9, 23.6, 26.4 ps |
| clk_half against clk_core at the crossings | 80 ps | worst of 6,945 register pairs -32.0 / -30.8 / -31.1 ps | difference of means -2.2 / -4.1 / -5.1 ps |
| hold-buffer area, SLVT share | 8%, 32% | 6.25%, 4.3% | 5.73%, 4.7% |
| cells, cell area | about 48,000 instances | 51,983 placed (275 of them spares), 7,720.5 um2 | 51,415, 7,656.0 um2 |
| utilization, die | 52%, 19,950 to 20,300 um2 | 52.42% (floorplan check, 15 of 15), 20,117 um2 | 52.08%, 20,117 um2 |
| updates per 1,000 cycles, also with a lookup at every edge | 999 | 1000, 1000 (checked lines 1000) | 1000, 1000 |
| sequential fetches, full lines fetched, lookup latency | 0, 0, 5 cycles | 0, 0, 4 | 0, not measured, 4 |
| row 37: fetches in `case_scarce_traffic`, `case_scarce_stream` | 0, 0 | 0, 0 | 0, 0 |
| line and branch coverage | 90% | 99.5%, 99.4% | 99.5%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| scan shift through every chain | no mismatch | 16 chains, both broken copies fail | 16 chains, both broken copies fail |

Setup, hold, slew, the clock slew, the drop and power are sign-off's figures
from the `--record` run; insertion, skew, the crossing pair and the shares
come from `make corners` and `tests/check_block_figures.py`, utilization from
`tests/check_floorplan.py`, all on the same layout. Release 1.3's are from its
own section below, except its crossing figure, which is the difference of
means, since its layout was not built again to measure pairs.

Sign-off's power on the workload run at TT is 38.85 mW (release 1.3 38.80 mW,
goal at most 77.0 mW): SRAMs 21.85, clock 6.44, sequential 6.22,
combinational 4.34 and leakage 1.31 mW within them. By mode and corner
(`tests/power_corners.sh`, runs/power_corners_release_1_4.rst), with every
SRAM figure an estimate as in release 1.3:

| mode, corner | release | total | clock | sequential | combinational | leakage | SRAMs (Liberty + fixed) |
|---|---|---|---|---|---|---|---|
| func, SS | 1.3 | 37.16 | 6.68 | 5.30 | 3.34 | 2.26 | 11.05 + 10.80 |
| func, SS | 1.4 | 37.19 | 6.71 | 5.30 | 3.34 | 2.25 | 11.05 + 10.80 |
| func, TT | 1.3 | 38.80 | 6.74 | 6.22 | 4.00 | 1.31 | 11.05 + 10.80 |
| func, TT | 1.4 | 38.85 | 6.76 | 6.22 | 4.02 | 1.31 | 11.05 + 10.80 |
| func, FF | 1.3 | 44.36 | 9.42 | 8.01 | 5.08 | 1.25 | 11.05 + 10.80 |
| func, FF | 1.4 | 44.42 | 9.43 | 8.02 | 5.11 | 1.25 | 11.05 + 10.80 |
| shift, TT | 1.3 | 22.58 | 2.06 | 2.04 | 1.60 | 1.26 | 6.08 + 10.80 |
| shift, TT | 1.4 | 22.60 | 2.08 | 2.03 | 1.60 | 1.26 | 6.09 + 10.80 |

The spare cells are as in release 1.3 (25 sets, 250 spares and 25 ties,
32.8 um2), placed by `flow/spare_cells.tcl`.

Open and known weaknesses of this release:

- Setup at SS has 3.0 ps of margin, and hold at FF 5.0 ps in both modes. The
  worst setup paths at SS run from the fetch start index to the entry state
  registers, through the new cancel decoders.
- Utilization is 52.42%, 0.08 points under the top of the window. The
  fetch-cancel logic and more hold buffers than in release 1.3 (6.25% of the
  cell area against 5.73%) took it from 52.08%.
- The worst crossing pair is 32.0 ps at SS, from the write-buffer head slot to
  the South write data registers. Release 1.3's layout was not measured by
  pairs.
- The func timing model reads up to 16.0 ps pessimistic on `scan_out` at SS,
  and the model check now allows 20 ps.
- One mutant survives: the SRAM's `wen_in` stuck at 1 behind its write gate,
  which changes nothing, since the macro then sees no edge.
- No test checks the close order among full lines, which the interface
  states under Line life cycle.
- The reset-fill test looks inside the design, so it runs in Icarus beside
  the bench and not in the sign-off command's bench, gate-level or mutant
  runs.
- The clk_core skew (51.5 ps at SS), the `BUFx24` tree buffers that are not
  sized, the workload without fills and the SRAM power estimates are as in
  release 1.3.

## Release 1.3 (power)

Release 1.3 re-implements the block from synthesis on release 1.2's function,
with ECO 1 now part of the RTL, and takes the power of the sign-off run down
at its causes. It also carries spare cells for the next functional change.
Its layout is the second full pass of runs/release_1_3.rst, built by the flow
of commit 584bf3c from a clean build folder at 8 threads. `signoff run
signoff/island_cwb.toml --record` of that layout printed `SIGNOFF PASS
island_cwb: 29 passed`, with `goals` 9 of 9 (the power goal, both row 37
figures and the die window among them). `signoff run signoff/island_cwb.toml
--release` of the tree of commit 38ec0c7, whose sign-off inputs commit 7a49af3
keeps unchanged (it adds only documents), printed `SIGNOFF PASS island_cwb: 30
passed` with nothing open (`lock` 3 of 3, `rebuilt` 18 of 18, `record` 30 of
30, `goals` 9 of 9). `make signoff NUM_CORES=8` from a clean clone of commit 7a49af3, with the
lock beside it as `../shared`, rebuilt the layout in 5,977 s with the same ECO
and leakage swap lists and a final netlist equal to the release layout's, and
passed its block-figure, floorplan, scan shift and four-state steps, but it
was stopped in its views step when the session ended, so its views, sign-off
and power steps did not finish. Until that run passes, release 1.3 is a candidate, commit
7a49af3.

Sign-off's power on the testbench's workload run at TT fell from 85.84 mW to
38.80 mW, against the goal of 77.0 mW. The kit's SRAM Liberty charges every
edge of `wclk` and `rclk`, enabled or not, and release 1.2 clocked all 18
ports in every cycle while the data SRAMs were written in 12% of the cycles
and read in 14%. Each port now has a clock gate that its enable opens. The
breakdown of both releases is in runs/power_breakdown_release_1_2.rst and
runs/power_breakdown_release_1_3.rst (`make power-breakdown`).

| change | files | effect at TT in sign-off's run |
|---|---|---|
| a clock gate on each SRAM port, `ICGx4` beside the macro pin in place of release 1.2's `BUFx24` | `rtl/cwb_sram.sv`, `flow/clock_tree.tcl` | SRAMs from 53.53 to 11.05 mW (Liberty part) |
| South fill hold and skid registers load only a fill that they keep | `rtl/cwb_south.sv` | their 1,036 flops and the tree below their 16 gates no longer clocked in a workload without fills |
| leaf buffers sized by load (335 of them `BUFx12f`) | `flow/clock_tree.tcl` | clock network from 9.67 to 6.43 mW, with the fill gates' subtrees |
| leakage recovery after the last timing ECO (6,687 cells one threshold voltage up) | `flow/leakage_recovery.tcl` | leakage of the cells outside the SRAMs at SS from 1.20 to 1.06 mW |

| sign-off power at TT, func | release 1.2 | release 1.3 |
|---|---|---|
| total (`power_mw`) | 85.84 mW | 38.80 mW |
| SRAMs, Liberty and the specification's fixed 1.2 mW each | 64.33 mW | 21.85 mW |
| clock | 9.67 mW | 6.43 mW |
| sequential | 7.04 mW | 6.22 mW |
| combinational | 4.79 mW | 4.31 mW |
| leakage (in the parts above) | 1.35 mW | 1.31 mW |

Power by mode and corner, from `tests/power_corners.sh` on each release's
layout with sign-off's parasitics (the functional activity is sign-off's
workload run, the shift activity 500 shifts of a scan shift simulation at
100 MHz). Its groups follow OpenSTA's clock network with `func.sdc`, so its
clock and combinational columns group about 0.7 mW differently from sign-off's
figures above; the totals agree. Every SRAM figure is an estimate, since the
macro has a typical view only and its fixed part is the specification's.

| mode, corner | release | total | clock | sequential | combinational | leakage | SRAMs (Liberty + fixed) |
|---|---|---|---|---|---|---|---|
| func, SS | 1.2 | 84.41 | 10.54 | 5.97 | 3.59 | 2.52 | 53.51 + 10.80 |
| func, SS | 1.3 | 37.16 | 6.68 | 5.30 | 3.34 | 2.26 | 11.05 + 10.80 |
| func, TT | 1.2 | 85.84 | 10.39 | 7.04 | 4.08 | 1.35 | 53.53 + 10.80 |
| func, TT | 1.3 | 38.80 | 6.74 | 6.22 | 4.00 | 1.31 | 11.05 + 10.80 |
| func, FF | 1.2 | 93.11 | 14.49 | 9.10 | 5.18 | 1.28 | 53.55 + 10.80 |
| func, FF | 1.3 | 44.36 | 9.42 | 8.01 | 5.08 | 1.25 | 11.05 + 10.80 |
| shift, TT | 1.2 | 22.93 | 2.37 | 2.04 | 1.62 | 1.29 | 6.09 + 10.80 |
| shift, TT | 1.3 | 22.58 | 2.06 | 2.04 | 1.60 | 1.26 | 6.08 + 10.80 |

All figures are in mW, and leakage is part of the other columns. In shift,
`scan_en` opens every clock gate, the SRAM port gates too, so shift power
hardly changes.

| target | specification | release 1.3, SS / TT / FF | release 1.2, SS / TT / FF |
|---|---|---|---|
| setup (sign-off, func) | 0 or better | +3.0 / +177.7 / +256.1 ps | +2.4 / +159.4 / +231.2 ps |
| hold (sign-off, func and shift) | 0 or better | +16.1 / +9.0 / +5.0 ps | +24.7 / +12.7 / +5.0 ps |
| slew (sign-off, Liberty) | 0.32 ns | 0.303 / 0.267 / 0.267 ns | 0.294 / 0.255 / 0.262 ns |
| clock slew at register pins (sign-off, TT) | 60 ps | 35.2 ps | 53.0 ps |
| static IR drop (sign-off) | at most 3% per rail | 1.37% on VDD, 1.53% on VSS | 2.08% on VDD, 1.46% on VSS |
| insertion delay, clk_core / clk_half / clk_nbr | 350 / 420 / 350 ps | 304.4, 287.8, 194.6 / 235.9, 222.1, 154.8 / 201.8, 189.3, 135.4 ps | 289.0, 277.5, 214.2 / 226.2, 216.4, 174.4 / 194.7, 185.5, 154.5 ps |
| skew, clk_core / clk_half / clk_nbr | 80 ps | 54.4, 24.0, 28.7 / 47.4, 23.2, 26.6 / 44.9, 23.6, 26.4 ps | 35.2, 26.0, 38.5 / 31.2, 26.0, 37.5 / 30.3, 26.8, 37.3 ps |
| clk_half against clk_core at the crossings | 80 ps | -2.2 / -4.1 / -5.1 ps | -1.2 / -3.5 / -4.8 ps |
| hold-buffer area, SLVT share | 8%, 32% | 5.73%, 4.7% | 5.76%, 9.5% |
| cells, cell area | about 48,000 instances | 51,415 placed (275 of them spares), 7,656.0 um2 | 50,580, 7,628.2 um2 |
| utilization, die | 52%, 19,950 to 20,300 um2 | 52.08% (floorplan check, 15 of 15), 20,117 um2 | 51.94%, 20,117 um2 |
| updates per 1,000 cycles, also with a lookup at every edge | 999 | 1000, 1000 | 1000, 1000 |
| sequential fetches, lookup latency | 0, 5 cycles | 0, 4 | 0, 4 |
| row 37: fetches in `case_scarce_traffic`, `case_scarce_stream` | 0, 0 | 0, 0 | 0, 0 (ECO bench) |
| line and branch coverage | 90% | 99.5%, 99.4% | 99.5%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| scan shift through every chain | no mismatch | 16 chains, both broken copies fail | 16 chains, both broken copies fail |

Setup, hold, slew, the clock slew and the drop are sign-off's figures from
the `--record` run; insertion, skew, the crossing figure and the shares come
from `make corners` and `tests/check_block_figures.py`, utilization from
`tests/check_floorplan.py`, all on the same layout. Release 1.2's are from its
own section below. The crossing row of both releases is the difference of the
two clocks' mean arrivals at the crossing registers. The crossing figure that
`make corners` reports, and that `tests/check_block_figures.py` holds to
80 ps, is the worst launch and capture register pair of the crossing paths,
as the clock arrival at the capture register less that at the launch register.

The spare cells are 25 sets placed right after global placement by
`flow/spare_cells.tcl`, on a grid of five columns over the North logic (three
rows) and the South registers (two rows), none in the SRAM row or the
pass-through columns. Each set has two `INVx2`, a `BUFx2`, `NAND2x1`,
`NOR2x1`, `AOI21x1`, `OAI21x1`, `AO22x1`, `XOR2x1` and `SDFHx1`, all RVT, and a
`TIELOx1` whose net `spare_low_N` ties every input low. That is 250 spares and
25 ties, 32.8 um2, counted in the utilization. The gates are dont_touch, and
the flops hang on clk_core, off the scan chains. A metal-only change clears
dont_touch on the spares it uses, moves their inputs from the tie net to the
new nets and connects their outputs, and reroutes only those nets
(integration notes, Spare cells).

Open and known weaknesses of this release:

- `make signoff` from a clean clone of commit 7a49af3 has not run to its
  end (it was stopped in its views step, after the flow, figure, floorplan,
  scan shift and four-state steps had passed).
- Setup at SS has 3.0 ps of margin, and hold at FF 5.0 ps in both modes.
- The clk_core skew rose from 35.2 to 54.4 ps at SS, within the 80 ps
  target. The earliest register clock pins are the tag registers behind the
  entries' tag gates and the latest the eviction tree's keys, with 50 ps
  between the first and the 99th percentile; both trials at the tree had it
  before the leaves were sized, and nothing in the flow corrects it.
- One mutant survives: the SRAM's `wen_in` stuck at 1 behind its write gate,
  which changes nothing, since the macro then sees no edge. The testbench is
  locked, and no test can see it.
- Only leaves that drive registers alone are sized, so about 600 tree buffers
  stay `BUFx24`. Leakage recovery leaves registers and clock cells as they
  are, and the SRAMs keep 1.16 mW of the 1.31 mW of leakage at TT.
- The workload has no fills. With fill traffic the South fill gates open and
  add back part of their 2.3 mW.
- The SRAM's power is Liberty's clock-pin energy and the specification's
  fixed figure, so every power figure that contains it is an estimate.

## Release 1.2 (ECO 1)

Release 1.2 builds from its own commit, dee129a: its patches (`eco/`), ECO
scripts, `make eco1` and its sign-off configuration `signoff/island_cwb_eco1.toml`
are in that commit and left main when ECO 1 was merged into the RTL for
release 1.3.

Release 1.2 is commit dee129a: functional ECO 1 on the routed layout of
release 1.1, with the hand-off views and the sign-off record of the layout
that it builds. `signoff run signoff/island_cwb_eco1.toml --release` of that
commit printed `SIGNOFF PASS island_cwb_eco1: 31 passed` with nothing open
(`lock` 3 of 3, `rebuilt` 19 of 19, `frozen` 12 of 12, `record` 30 of 30,
`goals` 8 of 8), and `signoff run signoff/island_cwb.toml --release` printed
`SIGNOFF PASS island_cwb: 30 passed` (`rebuilt` 18 of 18, `record` 28 of 28).

`make signoff NUM_CORES=8` from a clean clone of the first candidate,
24f6623, with the lock beside it as `../shared` and nothing moved into the
clone while it ran, took 2 h 48 min and passed 17 of its 18 steps. Both
flows rebuilt the layouts exactly (release 1.1's with the same 162 swaps,
ECO 1's with the same 33 and +2.4 ps at SS), and `island_cwb` printed
`SIGNOFF PASS island_cwb: 30 passed`. `island_cwb_eco1` printed `SIGNOFF FAIL
... failed: rebuilt`: `views/eco1/manifest.rst` gave the SPEF's byte count with
its `*DATE` line, which read Saturday in the clone and Friday in the run that
wrote the manifest (2 bytes). Commit dee129a counts the SPEF's bytes without
that line, as its checksum already was; no other view file changed. With dee129a checked
out in that clone after the run, the manifests written again from its own
hand-off folders passed `signoff run --only rebuilt` at both levels (19 of 19
and 18 of 18).

`make signoff NUM_CORES=8` from a clean clone of the release commit dee129a,
with the lock beside it as `../shared` and nothing moved into the clone while
it ran, took 10,088 s (2 h 48 min) and passed all 18 steps. `island_cwb`
printed `SIGNOFF PASS island_cwb: 30 passed` (`rebuilt` 18 of 18), and
`island_cwb_eco1` printed `SIGNOFF PASS island_cwb_eco1: 31 passed; not
applicable: antenna, levels, faults` (`rebuilt` 19 of 19, `frozen` 12 of 12,
`record` 30 of 30, `goals` 8 of 8). The ECO's route repeated its violation
counts (18,585 to 0 in seven iterations), and the threshold-voltage ECO the
same 33 swaps (an identical swap list) with +2.4 ps at SS (runs/eco1.rst, Clean clone).

ECO 1 removes the free-entry term from the fetch decision (specification,
ECO 1; design review row 37): a partial line is now fetched only on its
timeout, on the watermark or by a flush, never because entries are short. Nothing changes
at the ports, and the abstract is the same file. Release 1.1's RTL, testbench
and flow stay as they are; the change is `eco/rtl.patch` and `eco/tb.patch` on
a copy, and `make eco1` applies it to the routed database that the frozen flow
rebuilds (runs/eco1.rst).

| row 37 case (testbench, `review` run) | release 1.1 | ECO 1 |
|---|---|---|
| `case_scarce_traffic`: fetches of 59 partial lines while two fills are held, 3 entries free | 33 | 0 |
| `case_scarce_stream`: fetches of a sequential stream's lines in that traffic | 1 | 0 |

In the layout the two registers of the term leave their scan chains, one gate
left with a smaller function becomes an `AND2x2` in its place, and two more
gates go. One electrical edit comes with it: a `BUFx4f` takes the 24 far loads
of `net7536`, release 1.1's one net near the slew limit at FF, which the first
route of the ECO had taken to 0.323 ns against 0.32 ns. Every signal net is
routed again from the kept global routes, because routing only the changed
nets stopped at DRT-1231 on pins of untouched nets, and the threshold-voltage
ECO then makes 33 swaps. `[frozen]` keeps ports, netlist, pins, pin order,
outline, placement, clock tree and V7 to M9, with every changed cell listed by
name: 2 cells added, 5 removed, 33 resized, 0 moved, 25,463 nets rerouted.

`signoff run signoff/island_cwb_eco1.toml --record` of the layout that `make
eco1` built at 8 threads with the scripts of commit 24f6623 (the same in dee129a) printed
`SIGNOFF PASS island_cwb_eco1: 30 passed; not applicable: antenna, levels,
faults, record`, and `signoff run signoff/island_cwb.toml` of release 1.1 still
prints `SIGNOFF PASS island_cwb: 30 passed`.

| target, ECO 1's layout | specification | measured, SS / TT / FF | release 1.1, SS / TT / FF |
|---|---|---|---|
| setup (sign-off, func) | 0 or better | +2.4 / +159.4 / +231.2 ps | +3.1 / +160.7 / +232.4 ps |
| hold (sign-off, func and shift) | 0 or better | +24.7 / +12.7 / +5.0 ps | +24.2 / +12.2 / +5.2 ps |
| slew (sign-off, Liberty) | 0.32 ns | 0.294 / 0.255 / 0.262 ns | 0.297 / 0.287 / 0.292 ns |
| insertion delay, clk_core / clk_half / clk_nbr | 350 / 420 / 350 ps | 289.0, 277.5, 214.2 / 226.2, 216.4, 174.4 / 194.7, 185.5, 154.5 ps | 287.6, 275.1, 213.6 / 225.0, 214.3, 174.0 / 193.6, 183.5, 154.1 ps |
| skew, clk_core / clk_half / clk_nbr | 80 ps | 35.2, 26.0, 38.5 / 31.2, 26.0, 37.5 / 30.3, 26.8, 37.3 ps | 35.6, 24.5, 38.3 / 31.1, 24.5, 37.4 / 30.1, 25.3, 37.1 ps |
| clk_half against clk_core at the crossings | 80 ps | -1.2 / -3.5 / -4.8 ps | -0.6 / -3.0 / -4.3 ps |
| hold-buffer area, SLVT share | 8%, 32% | 5.76%, 9.5% | 5.76%, 9.5% |
| cells, cell area | about 48,000 instances | 50,580, 7,628.2 um2 | 50,583, 7,629 um2 |
| utilization | 52% | 51.94% (floorplan check, 15 of 15) | 51.94% |
| updates per 1,000 cycles, sequential fetches, lookup latency | 999, 0, 5 | 1000, 0, 4 (ECO bench) | 1000, 0, 4 |

Setup, hold and slew are sign-off's figures from that run; insertion, skew,
the crossing figure and the shares come from our own scripts (`make corners`,
`tests/check_floorplan.py`) on the same layout, and release 1.1's from the
fifth full pass. Scan shift passes through all 16 chains (8,905 flops) and
both broken copies fail. The ECO's views are in `views/eco1/` of that commit.

Open: why the router cannot route only the
changed nets on this database (so none of release 1.1's signal wiring is
kept). A later probe, `eco/probe_changed_route.sh` (commit f8a0c34), routed only the changed
nets once the wires of four more nets were destroyed too, each named by an
earlier attempt's DRT-1231 (36 min at 8 threads, 0 violations); that layout
was not timed or signed off (runs/eco1.rst). Also open: setup at SS, whose margin is 2.4 ps against release 1.1's 3.1 ps.
Release 1.1's own commit (1ca6cd6) keeps the old byte count in
`views/manifest.rst`, so by the same reasoning its `rebuilt` fails on a day
whose SPEF date line has another length than that of the run that wrote it.
The four-state step of the release commit reads `FLOW_HOME` without a
default, so `make signoff` and CI need it set there (a CI run with `env -i`
and no `FLOW_HOME` failed `four_state` and `eco1_four_state`); commit cd17e6d
gives it the Makefile's default.

## Release 1.1

Release 1.1 is commit 1ca6cd6: the RTL and bench of release 1.0 on an
outline derived again from release 1.0's final area at the specified 52%
utilization (specification, "Outline at release 1.1"), with the hand-off
views and the sign-off record of the layout that it builds. That layout (the
fifth full pass) was built by the flow of commit 9fa35c8, whose flow inputs
the release commit keeps unchanged. `signoff run signoff/island_cwb.toml
--record` of it printed `SIGNOFF PASS island_cwb: 29 passed`
(runs/fifth_full_pass.rst), and `signoff run signoff/island_cwb.toml
--release` of commit ca8a47a, which adds only notes to the release commit,
printed `SIGNOFF PASS island_cwb: 30 passed` with nothing open (`lock` 3 of
3, `rebuilt` 18 of 18, `record` 28 of 28, `goals` 6 of 6 with the die area
at 20,117 um2). The figures below are those runs' and our own scripts' on
the same layout.

`make signoff NUM_CORES=8` from a clean clone of the release commit 1ca6cd6,
with the lock beside it as `../shared` and no commit moved into the clone
while it ran, passed all 10 steps in 2 h 01 min on an otherwise quiet
machine: flow 6,123 s (detailed route 62 min) with the same 162 ECO swaps and
a final netlist equal to the fifth pass's, block figures and their doctored
copy, floorplan on the final layout with release 1.0's share failing as it
must, scan shift through 16 chains with both broken copies failing,
four-state, `make views` (297 s) and sign-off (677 s), which printed
`SIGNOFF PASS island_cwb: 30 passed` with `lock` 3 of 3, `rebuilt` 18 of
18, `record` 28 of 28 and `goals` 6 of 6.

| target | specification | measured, SS / TT / FF | run, commit |
|---|---|---|---|
| setup (sign-off, func) | 0 or better | +3.1 / +160.7 / +232.4 ps | fifth full pass, 9fa35c8 |
| hold (sign-off, func) | 0 or better | +24.2 / +12.2 / +5.2 ps | fifth full pass, 9fa35c8 |
| hold (sign-off, shift) | 0 or better | +24.2 / +12.2 / +5.2 ps | fifth full pass, 9fa35c8 |
| slew (sign-off, Liberty) | 0.32 ns | 0.297 / 0.287 / 0.292 ns | fifth full pass, 9fa35c8 |
| static IR drop (sign-off) | at most 3% per rail | 2.08% on VDD, 1.46% on VSS | fifth full pass, 9fa35c8 |
| DRC, LVS, routing (sign-off) | clean | pass | fifth full pass, 9fa35c8 |
| insertion delay, clk_core | 350 ps | 287.6 / 225.0 / 193.6 ps | fifth full pass, 9fa35c8 |
| insertion delay, clk_half | 420 ps | 275.1 / 214.3 / 183.5 ps | fifth full pass, 9fa35c8 |
| insertion delay, clk_nbr | 350 ps | 213.6 / 174.0 / 154.1 ps | fifth full pass, 9fa35c8 |
| skew, clk_core / clk_half / clk_nbr | 80 ps | 35.6, 24.5, 38.3 / 31.1, 24.5, 37.4 / 30.1, 25.3, 37.1 ps | fifth full pass, 9fa35c8 |
| clk_half against clk_core at the crossing registers | 80 ps | -0.6 / -3.0 / -4.3 ps | fifth full pass, 9fa35c8 |
| hold-buffer area | at most 8% of cell area | 5.76% / 5.76% / 5.76% (one netlist) | fifth full pass, 9fa35c8 |
| SLVT share | at most 32% of cells | 9.5% | fifth full pass, 9fa35c8 |
| updates per 1,000 clk_core cycles | at least 999 | 1000, and 1000 with a lookup at every edge | sign-off bench, fifth full pass |
| check-line reads by a sequential stream | 0 | 0 in every run that counts them | sign-off bench, fifth full pass |
| lookup latency | at most 5 cycles | 4 | sign-off bench, fifth full pass |
| size | about 48,000 instances | 50,583 routed (43,289 synthesized) | fifth full pass, 9fa35c8 |
| utilization | 52% | 51.94% with taps (floorplan check, 51.5% to 52.5%) | fifth full pass, 9fa35c8 |
| outline | 1.3:1, die 19,950 to 20,300 um2 | 161.622 x 124.470 um, 1.298:1, 20,117 um2 | fifth full pass, 9fa35c8 |
| line and branch coverage | 90% | 99.5% and 99.4% | fifth full pass `--record` run |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | fifth full pass `--record` run |
| scan shift through every chain | no mismatch | 16 chains, 0 mismatches, both broken copies fail | `tests/scan_shift` on the fifth pass |

Insertion, skew, the crossing difference and the hold-buffer share are read
by the flow's own scripts (`make corners`, `tests/check_block_figures.py`),
one corner a session, since the specification names no corner.

### What changed from release 1.0

- The outline: die 159.732 x 122.850 um to 161.622 x 124.470 um, core 155.628
  x 118.530 um to 157.518 x 120.150 um, so that the final layout fills
  51.94% of the core instead of 53.36%. Only the flow settings held the old
  outline; the macro row, pins, pass-through columns, power straps, taps and
  clock roots follow it by query.
- The floorplan check judges a final layout against 51.5% to 52.5% and a
  placed one against 45.8% to 48.7%, and has a third bad input, a database
  that fills release 1.0's share of its core.
- Three floorplan trials at global route (runs/fifth_full_pass.rst): a lower
  SRAM row and a denser placement did not shorten the tag array's worst
  paths, so the row and density of release 1.0 stay.
- A setup session at SS ends the repairs after the tree, with the hold
  buffers held: the shift hold session, which sees no func setup, had put a
  104 ps delay cell on `n_update_valid` in every trial (-97.8 ps at global
  route on trial A, -29.6 ps with the session).
- Setup at SS after detailed routing, before the ECO, is -30.5 ps on 76
  endpoints (release 1.0: -40.0 ps on 83); the ECO closed it to +3.1 ps with
  162 swaps (122). Hold at FF is +5.2 ps in both modes (+5.3). The
  hold-buffer share fell from 5.83% to 5.76%, SLVT stayed at 9.5%, and the
  static drop fell to 2.08% and 1.46% (2.44% and 1.55%).
- `make views` and `make corners` run their one-corner sessions side by
  side, and `make congestion` draws a routing-demand map from the global
  router's guides.

### Open and known weaknesses

- Setup at SS has only 3.1 ps of margin, on the watermark's count of full
  entries and the entry states behind the tag array's muxes, and hold at FF
  5.2 ps in both modes.
- clk_nbr's insertion at SS rose from 193.6 to 213.6 ps and its skew from
  27.2 to 38.3 ps against release 1.0, within the limits: the leaf of its
  reset synchronizer, placed at the North edge beside `rst_nbr_n`, has
  82.7 ps of delay (46.1 ps in release 1.0). Nothing in the flow keeps that
  leaf short.
- The free-entry term counts FETCH entries as taken, so with slow fills and
  random partial traffic it fetches partial lines early (design review
  row 37). Release 1.1 keeps it; ECO 1 removes it, and from release 1.3 on
  the RTL has no such term.
- The SRAM has a typical view only, so every corner's timing of it is a
  typical figure with a 10% derate, and the models carry no OCV derate.
- The kit has one set of extraction rules, so one SPEF serves every corner.
- In shift, plain OpenSTA times no South path with `scan_en` held at 1, so
  the views' flat check compares no South interface in shift, and the shift
  model may be up to 30 ps pessimistic.
- The sign-off DRC ran on 45 of the die's 221 windows, as it chooses.
- The routing-demand map counts overlapping guides more than once, so it
  shows where demand gathers, not how near a bin is to overflow.

## Release 1.0

Release 1.0 is commit 5fcd899, on the outline fixed at RTL freeze
(159.732 x 122.850 um). Its final layout (the fourth full pass) filled 53.36%
of the core, over the specified 52%, and met every other target:
runs/fourth_full_pass.rst has its figures and runs/release_1_0_signoff.csv
its sign-off record. `signoff run --release` of commit c2fa87b printed
`SIGNOFF PASS island_cwb: 30 passed` with nothing open.

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command on the lock, design.json,
the bench, coverage and mutants; a four-state Icarus run in which no control
output may be unknown after the resets; an Icarus run that offers a fill at
every `clk_half` edge through core resets in both phases and fails if a
transferred fill is not held (`tests/reset_fill/run.sh`); the flow through placement, whose own
checks stop on an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply; the early sign-off on the placed
database; and the floorplan check with its three bad inputs. The locked goals
include the die area, which only a whole run measures, so `make signoff`
judges them, and the bench itself fails below the specified update rate,
above the lookup latency or on a fetch of a sequential line. On a clean clone
of commit 909693c with an empty HOME and no `FLOW_HOME`, `.ci/run` passed 9 of
9 in 943 s, beside a flow run.

`make signoff` rebuilds the block from a clean checkout to GDS (`place cts
grt route eco final`, where `eco` ends with the leakage recovery), reads the clock, hold-buffer and SLVT figures at
every corner (`tests/check_block_figures.py`, with a doctored copy that must
fail), checks utilization and the floorplan targets on the final layout
(with a copy that fills release 1.0's share of the core, which must fail),
runs the scan shift simulation, the four-state run and the reset-fill run, writes and checks the
hand-off views (`make views`), runs `signoff` in full, which compares the
views with `views/`, and reads power by mode and corner on the final layout
(`tests/power_corners.sh`, with a run without the workload's activity that
must fail). It fails unless all of them pass and the verdict is SIGNOFF PASS.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command, which judges everything that the project
  builds
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), at
  `$FLOW_HOME`, and the ASAP7 kit in it
- Verilator, for the bench that `signoff` builds, and Icarus Verilog for the
  four-state run, the reset-fill run and the scan shift simulation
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
| `views/` | hand-off abstract, timing models, constraints and manifest of the current layout, written by `make views` |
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
| `congestion CONGESTION_STAGE=5_1_grt` | the routing-demand map of a globally routed stage in `runs/` |
| `clock-picture STAGE=6_final` | the clock network of a stage in `runs/` |
| `power-quick QUICK_STAGE=4_1_cts` | a quick power estimate of a stage at TT with a sign-off run's workload activity |
| `power-breakdown SIGNOFF_RUN=build/signoff/island_cwb` | a sign-off run's power by unit, cell class, clock gate and SRAM port |
| `signoff` | the whole build, our own checks and the full sign-off run |
| `ci` | the landing checks |
