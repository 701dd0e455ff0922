Fifth full pass
===============

The fifth pass builds release 1.1: the RTL and bench of release 1.0 on an
outline derived again from release 1.0's final area at the specified 52%
(specification, "Outline at release 1.1"): a 161.622 x 124.470 um die around
a 157.518 x 120.150 um core. Its synthesis, placement and first three
repair sessions after the tree are those of trial A below (commit 53b81ae,
``make place cts grt NUM_CORES=8``); the setup session that commit 9fa35c8
added to the end of ``make cts`` was then run on that database by the same
command that ``make cts`` issues, the global route was made again, and
``make route eco final NUM_CORES=8`` followed on commit 9fa35c8, whose flow
inputs are those of the release commit 1ca6cd6. ``make views`` wrote the
views of its layout, and ``signoff run signoff/island_cwb.toml --record``
printed ``SIGNOFF PASS island_cwb: 29 passed``. The figures below come from
that run (``runs/signoff.csv``) and from the flow's own reports, and
``fifth_full_pass_paths.txt`` lists the five worst paths of every mode,
corner and check.

.. image:: fifth_full_pass.png

The routing-demand map of its global route (``make congestion``), drawn from
the router's guides, is ``fifth_full_pass_congestion.png``. Red bins hold
guides for 80% or more of the tracks across them. The map counts a net's
overlapping guides more than once, so it overstates the demand: the router
itself reported 25.70% of the resources used and no overflow on any layer.
The loaded bins are the tag array in the middle of the North half and the
band just below the SRAM row, where the line words run from the SRAMs'
channels to the South logic.

.. image:: fifth_full_pass_congestion.png

Floorplan trials
----------------

Three builds of the new outline ran to global routing side by side from
commit 53b81ae, B and C with the row's height factor in ``flow/macros.tcl``
and ``PLACE_DENSITY`` changed in their own copies, each judged at placement and at global routing: utilization,
the picture, the router's congestion report, the guide map (``make
congestion``) and setup at SS against the fourth pass's -22.2 ps. The worst
paths of the fourth pass run from one entry's state, full flag or the evict
registers through the tag array's 64-way candidate and checked-victim muxes
and back into every entry's state. In all of these builds the tag array's
registers spread over about 93 x 48 um of the North half (10% to 90% of
their positions), and the muxes' cells sit near its middle, so the worst
paths cross half of that width twice.

.. list-table::
   :header-rows: 1

   * - trial
     - A: outline only
     - B: SRAM row lower
     - C: row lower, denser
   * - SRAM row centre, placement density
     - 45% of the core height, 0.60
     - 40%, 0.60
     - 40%, 0.68
   * - threads
     - 8
     - 4
     - 3
   * - tag array registers, 10% to 90% of x and y
     - 30.8-123.8, 65.1-113.4 um
     - 29.8-125.4, 69.9-113.7 um
     - 33.2-118.5, 71.5-114.2 um
   * - evict registers, centre
     - 75.3, 64.1 um
     - 78.5, 70.0 um
     - 79.1, 71.8 um
   * - utilization after placement, at global route
     - 47.20%, 51.94%
     - 47.20%, 51.79%
     - 47.18%, 51.97%
   * - router usage, overflow
     - 25.70%, 0
     - 25.34%, 0
     - 25.08%, 0
   * - guide map, bins at 80% or more of 2,508
     - 415
     - 372
     - 495
   * - worst setup at SS, global route
     - -97.8 ps, n_update_valid to evict.idle
     - -43.1 ps, the same path
     - -66.0 ps, the same path
   * - worst tag array path at SS, global route
     - -27.6 ps, full_count[5]
     - -35.0 ps, entry[10].state[2]
     - -30.5 ps, full_count[5]
   * - pins over the slew limit at SS, global route
     - 0
     - 31 (scan enable of entries 20 to 23, up to 370 ps)
     - 0

Neither change served the tag array's paths: lowering the row gave the North
half 6 um more height but the placer kept the tag array as wide as before
(B), and a density of 0.68 narrowed it by 8 um but left its worst path
3 ps worse and a fifth more of the map's bins at 80% or more (C). The
outline's added rows and sites are therefore left to the placer at the
fourth pass's density and row position, where they fall around the North
logic and the channels. Not tried: a placement region (fence) that keeps the
tag array and the evict logic together. The flow has none, and the
placer's legalisation moves repair and clock buffers out of a fence, so it
would need trials of its own.

All three trials had one new worst path, the same in each: the shift-mode
hold session after the tree put a 104 ps delay cell (HB4xp67) on the input
n_update_valid, which feeds evict.idle through a 64-input OR tree. That
session loads only the shift mode, where scan_clk has 10 ns, so it sees no
func setup: the slow func session before it had left +5.4 ps. The flow now
ends the tree's repairs with a setup session at SS in func that holds every
hold buffer (``REPAIR_MODE=setup`` in flow/hold_repair.tcl). On trial A's
database it resized 11 cells and swapped the pins of 2, and the worst setup
at global route went from -97.8 to -29.6 ps, on tag_array.full_count[5]; the
input path left the 60 worst.

Release 1.0's layout against the new check
-------------------------------------------

The floorplan check (``tests/check_floorplan.py``) now judges a final layout
against 51.5% to 52.5% and a placed one against 45.8% to 48.7%, the final
window divided by the fourth pass's growth of 10.06% from placement, widened
by a point on each side. On release 1.0's final layout (the fourth pass,
159.732 x 122.850 um) it fails as it must::

   FAIL  utilization        53.36% of the core in cells, taps and macros (target 52%, 51.5% to 52.5% on the final layout)
   FLOORPLAN FAIL: 14 passed, failed utilization

That layout is not rebuilt by CI or ``make signoff``, so a copy of the
database under test that fills release 1.0's share of its core with unplaced
buffers (``tests/cases/release_1_0_utilization.py``) is checked as a third
bad input in both, and must fail utilization alone. On this pass's final
layout the copy read 53.36% and failed utilization only.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - worst setup slack, sign-off, func
     - +3.1 ps
     - +160.7 ps
     - +232.4 ps
   * - worst hold slack, sign-off, func
     - +24.2 ps
     - +12.2 ps
     - +5.2 ps
   * - worst hold slack, sign-off, shift
     - +24.2 ps
     - +12.2 ps
     - +5.2 ps
   * - worst slew, sign-off (limit 320 ps)
     - 297.2 ps
     - 286.7 ps
     - 291.5 ps
   * - clk_core insertion max, skew
     - 287.6 ps, 35.6 ps
     - 225.0 ps, 31.1 ps
     - 193.6 ps, 30.1 ps
   * - clk_half insertion max, skew
     - 275.1 ps, 24.5 ps
     - 214.3 ps, 24.5 ps
     - 183.5 ps, 25.3 ps
   * - clk_nbr insertion max, skew
     - 213.6 ps, 38.3 ps
     - 174.0 ps, 37.4 ps
     - 154.1 ps, 37.1 ps
   * - clk_half minus clk_core at the crossing registers
     - -0.6 ps
     - -3.0 ps
     - -4.3 ps
   * - hold buffers (the same netlist at every corner)
     - 5.76%
     - 5.76%
     - 5.76%

Insertion, skew and crossing are the flow's figures on its own extraction,
one corner a session (``make corners``), and ``tests/check_block_figures.py``
passed them.

.. list-table::
   :header-rows: 1

   * - item
     - fourth full pass (release 1.0)
     - fifth full pass (release 1.1)
   * - die, core
     - 159.732 x 122.850 um, 155.628 x 118.530 um
     - 161.622 x 124.470 um, 157.518 x 120.150 um
   * - utilization with taps (floorplan check)
     - 48.48% placed, 53.36% final
     - 47.23% placed, 51.94% final
   * - setup at SS, global route
     - -22.2 ps
     - -29.6 ps, tag_array.full_count[5]
   * - setup at SS after detailed routing, before the ECO
     - -40.0 ps on 83 endpoints
     - -30.5 ps on 76 endpoints
   * - setup at SS after the ECO, sign-off
     - +3.1 ps, entry full flag to entry state
     - +3.1 ps, evict.close_index[3] to tag_array.full_count[5]
   * - ECO swaps
     - 122 (3 hold FF func, 1 hold FF shift, 118 setup SS)
     - 162 (24 hold FF func, 2 hold FF shift, 136 setup SS)
   * - hold at FF, func and shift
     - +5.3 ps, +5.3 ps
     - +5.2 ps, +5.2 ps
   * - cells (fill, tap and decap apart)
     - 50,718
     - 50,583
   * - cell area
     - 7,643 um2
     - 7,629 um2
   * - hold buffers
     - 4,365, 445.5 um2, 5.83% of cell area
     - 4,302, 439.1 um2, 5.76% of cell area
   * - SLVT share
     - 9.5% of cells
     - 9.5% of cells (4,802)
   * - detailed route
     - 0 violations, 74 min
     - 0 violations, 73.5 min
   * - static drop, sign-off
     - 2.44% on VDD, 1.55% on VSS
     - 2.08% on VDD, 1.46% on VSS
   * - bench coverage, lines and branches
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

The hold-buffer share fell from 5.83% to 5.76% and the SLVT share stayed at
9.5%: neither rose. The setup session after the shift hold repair held every
hold buffer and only resized 11 cells and swapped the pins of 2, so the
cell count stayed at 50,583; the ECO made 136 setup swaps where release 1.0
made 118. Setup at SS closes at the ECO's 3 ps margin on the same
kind of path as release 1.0: the watermark's count of full entries and the
entry states behind the tag array's muxes. The slack after detailed routing
and before the ECO is 9.5 ps better than release 1.0's.

clk_nbr's insertion at SS rose from 193.6 to 213.6 ps and its skew from 27.2
to 38.3 ps, both within the specification's 350 and 80 ps. A probe of both
final databases at SS (one corner, the sign-off SPEF) found the latest
clk_nbr register to be ``clocks.nbr_reset_sync.sync_stage1``, the first
stage of clk_nbr's reset synchronizer. The placer put it at the North edge
beside ``rst_nbr_n`` (79.4, 121.2 um; release 1.0 had it at 76.3, 100.7
um), far from the pass-through columns, and its leaf buffer
``clkbuf_leaf_27_clocks.nbr_clock`` drives its four registers with 82.7 ps
of delay, against 46.1 ps in release 1.0. The rest of the tree differs by a
few ps a level.

``signoff run signoff/island_cwb.toml --release`` of commit ca8a47a, which
adds only notes to the release commit, then printed ``SIGNOFF PASS
island_cwb: 30 passed`` with nothing open: ``lock`` 3 of 3, ``rebuilt`` 18
of 18, ``record`` 28 of 28, ``goals`` 6 of 6 (die 20,117 um\ :sup:`2`,
within 19,950 to 20,300), 30 of 30 mutants and 20 of 20 in control logic,
and line and branch coverage of 99.5% and 99.4%.

``make signoff NUM_CORES=8`` from a clean clone of the release commit
1ca6cd6, with the lock beside it as ``../shared`` and no commit moved into
the clone while it ran, passed all 10 steps in 2 h 01 min with no other run
beside it for most of that time: flow 6,123 s (detailed route 61.7 min, 0
violations) with the same slacks before and after the ECO and the same 162
swaps, and a final netlist equal byte for byte to this pass's; block figures
and their doctored copy; floorplan on the final layout and the copy at
release 1.0's share, which failed utilization as it must; scan shift through
16 chains with both broken copies failing; four-state; ``make views`` (297 s)
and sign-off (677 s), which printed ``SIGNOFF PASS island_cwb: 30 passed``
with ``lock`` 3 of 3, ``rebuilt`` 18 of 18, ``record`` 28 of 28 and
``goals`` 6 of 6.

Not checked here: the sign-off DRC ran on 45 of the die's 221 windows, as it
chooses, and antennas, levels and faults were not applicable.
