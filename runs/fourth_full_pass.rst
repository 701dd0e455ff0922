Fourth full pass
================

The fourth pass builds the RTL with the fixes of review rows 19 to 33 (the
mask-row checks, the three-lookup hold and the partial-entry watermark) and
two flow changes. The flow (``make place cts grt route eco final
NUM_CORES=8``) ran in ``build/`` on commit d690707, and the full
``signoff run --record`` of the layout, with the hand-off views that
``make views`` wrote from it, printed ``SIGNOFF PASS island_cwb: 29 passed``.
The sign-off figures below come from that run (``runs/signoff.csv``), and
``fourth_full_pass_paths.txt`` lists the five worst paths of every mode,
corner and check.

.. image:: fourth_full_pass.png

Cause and fix
-------------

At global route of the first build with the checks, all 40 worst clk_core
endpoints were entry state flops, at up to -60.5 ps at SS on one corner::

   evict.level[3].index[0]/QN -> (64-way candidate and request muxes)
     -> victim or checked victim -> index decode -> tag_array.entry[19].state[0]/D
   -60.5   slack (VIOLATED)

The check request now comes through the victim tree with the victim, and the
tag array decodes the victim's start and the checked victim's start side by
side (commit 7946e6f). At global route that read -22.2 ps, still on the
checked victim's path (entry state, candidate mux, decode). After detailed
routing the ECO read -40.0 ps on 83 endpoints at SS. Its setup session
swapped 99 cells and left three endpoints at -0.1 ps, because a swap changes
the input capacitance that other failing paths drive::

   [INFO FLW-1040] after the ECO slow func: setup -0.1 ps (3 endpoints failing)

The setup session now mends to a 3 ps margin in up to three rounds (commit
d690707). It swapped 118 cells::

   [INFO FLW-1040] after the ECO slow func: setup 3.1 ps (0 endpoints failing)

and sign-off read +3.1 ps at SS on tag_array.entry[17].state[2]. A build on
the entry's own test for the checked victim, tried beside it, read -32.4 ps at
global route and was stopped, so that RTL change was not taken into main.

The ECO had read the mode's SDC before its parasitics, so ``at_mean_arrival``
chose another reference register than sign-off does. On the third pass that
made the worst shift input path read 13.24 ps in the ECO and 4.58 ps at
sign-off; with the SPEF read first it read 4.58 ps in both, and the extraction
itself agreed (commit f86ffa1). That was the 6 ps gap between the ECO and
sign-off on shift input paths. On this pass the ECO and sign-off both read
+5.3 ps of hold at FF in shift.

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
     - +161.6 ps
     - +233.2 ps
   * - worst hold slack, sign-off, func
     - +20.1 ps
     - +14.0 ps
     - +5.3 ps
   * - worst hold slack, sign-off, shift
     - +27.2 ps
     - +14.0 ps
     - +5.3 ps
   * - worst slew, sign-off (limit 320 ps)
     - 280.4 ps
     - 271.8 ps
     - 276.5 ps
   * - clk_core insertion max, skew
     - 290.8 ps, 34.6 ps
     - 228.5 ps, 31.8 ps
     - 196.9 ps, 30.8 ps
   * - clk_half insertion max, skew
     - 276.6 ps, 18.6 ps
     - 214.5 ps, 19.1 ps
     - 183.0 ps, 19.9 ps
   * - clk_nbr insertion max, skew
     - 193.6 ps, 27.2 ps
     - 156.2 ps, 26.9 ps
     - 137.8 ps, 27.3 ps
   * - clk_half minus clk_core at the crossing registers
     - -7.4 ps
     - -8.8 ps
     - -9.7 ps
   * - hold buffers (the same netlist at every corner)
     - 5.83%
     - 5.83%
     - 5.83%

Insertion, skew and crossing are the flow's figures on its own extraction,
one corner a session, and ``tests/check_block_figures.py`` passed them.

.. list-table::
   :header-rows: 1

   * - item
     - third full pass
     - fourth full pass
   * - setup at SS, worst path
     - +10.4 ps, lookup overlay to response data
     - +3.1 ps, entry full flag to entry state
   * - hold at FF, func
     - +5.1 ps
     - +5.3 ps
   * - hold at FF, shift
     - +4.6 ps, s_fill_data[0] to fill_skid_data[0]
     - +5.3 ps, entry update count to update count
   * - cells (fill, tap and decap apart)
     - 48,246
     - 50,718
   * - cell area, utilization with taps
     - 7,339 um2, 51.7%
     - 7,643 um2, 53.4%
   * - hold buffers
     - 4,204, 5.85% of cell area
     - 4,365, 445.5 um2, 5.83% of cell area
   * - SLVT share
     - 13.1% of cells
     - 9.5% of cells
   * - detailed route
     - 0 violations, 71 min
     - 0 violations, 74 min
   * - ECO swaps
     - 4
     - 122 (3 for hold at FF in func, 1 in shift, 118 for setup at SS)
   * - static drop, sign-off
     - 2.17% on VDD, 1.63% on VSS
     - 2.44% on VDD, 1.55% on VSS
   * - bench coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.4%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20

Setup at SS lost 7.3 ps: the checks put a 64-way mux and a decode in front of
every entry's state, and the ECO recovered the rest with SLVT swaps. Hold
margins held at FF. The three mutant survivors of this run (the request of
entry 27 dropped in the tree, the checked victim's start of entry 38 and the
run test of entry 35) got directed cases afterwards in commit d7b633a, and
each fails when applied by hand. The outline was kept (see the
specification, "Outline at RTL freeze"), so utilization rose to 53.4%.

``signoff run signoff/island_cwb.toml --release`` of commit c2fa87b, which
adds the README to that record, then printed ``SIGNOFF PASS island_cwb: 30
passed`` with nothing open. Its bench caught 30 of 30 mutants and 20 of 20 in
control logic, with the new cases, and the record check passed against
``runs/signoff.csv``.

``make signoff NUM_CORES=8`` from a clean clone of commit d690707, moved on
to commit 5fcd899 during its flow step (which changes no flow input), passed
all 9 steps in 2 h 30 min beside other runs: flow 7,047 s with the same 122
ECO swaps, block figures and their doctored copy, floorplan, scan shift
through 16 chains with both broken copies failing, four-state, ``make
views`` (682 s) and sign-off, which printed ``SIGNOFF PASS island_cwb: 29
passed`` with ``rebuilt`` 18 of 18 and ``record`` 28 of 28. ``lock`` was not
applicable in that clone.

Not checked here: the sign-off DRC ran on 42 of the die's 208 windows, as it
chooses, and antennas, levels and faults were not applicable.
