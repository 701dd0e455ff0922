Release 1.3: power recovery
===========================

Release 1.3 re-implements the block from synthesis on release 1.2's function,
with ECO 1 now in the RTL, and takes the power of the sign-off run on the
testbench's workload from 85.84 mW down at its causes. Every run below is at 8
threads on the full design, in a build folder of its own.

The breakdown of release 1.2
----------------------------

``make power-breakdown`` on release 1.2's sign-off run
(``runs/power_breakdown_release_1_2.rst``, with every row in
``runs/power_breakdown_release_1_2.tsv``) put three quarters of the power in
the SRAMs, and almost all of that at their clock pins:

.. list-table::
   :header-rows: 1

   * - part, release 1.2 at TT
     - mW
   * - SRAMs, Liberty (clock pins 51.68)
     - 53.53
   * - SRAMs, the specification's fixed 1.2 mW each
     - 10.80
   * - clock network (929 ``BUFx24`` tree buffers 9.18)
     - 9.68
   * - flops (8,905)
     - 7.04
   * - combinational, repair, hold and port cells
     - 4.79
   * - total
     - 85.84

The kit's Liberty charges 1.345 pJ at each edge of ``wclk`` and ``rclk``,
enabled or not, and every port ran at 2.13 Gtoggle/s while the data SRAMs
were written in 12% of the cycles and read in 14%. Of the 8,905 flops, 4,764
sat behind a gate, but the 16 South fill hold and skid gates had their
enables high in every cycle of a workload without fills. The plan that
followed (specification, Power) was reviewed against the clock, hold and
crossing budgets, which added design review rows 46 to 48: the SRAM gates
became ``ICGx4`` instead of the flow's ``ICGx2`` (an ``ICGx2`` clocked the
macro pins 34 ps late at SS), the gate enables' setup was put at 28 ps ahead
of the macros', and the fill saving at 2.3 mW.

Trials at the tree
------------------

Each idea was judged with ``make power-quick``, which reads a stage's database
at TT with placement parasitics and release 1.2's workload activity. It read
74.2 mW on release 1.2's own routed layout against sign-off's 75.04 mW
without the fixed part. Both trials below start from the same placement
(commit 873bba4's RTL before the fill enables, without spare cells) and stop
at the tree with its setup repair.

.. list-table::
   :header-rows: 1

   * - at the tree, TT estimate
     - leaves all ``BUFx24``
     - leaves sized by load
   * - SRAMs (macro group)
     - 10.9 mW
     - 10.9 mW
   * - clock network
     - 9.46 mW
     - 7.56 mW
   * - tree buffers
     - 9.00 mW
     - 7.10 mW
   * - total without the fixed 10.8 mW
     - 31.3 mW
     - 29.4 mW
   * - cell area
     - 7,218.2 um\ :sup:`2`
     - 7,159.5 um\ :sup:`2`
   * - clk_core insertion mean and max, skew (SS)
     - 288.3, 304.5, 46.5 ps
     - 284.2, 299.4, 46.4 ps
   * - clk_nbr insertion mean and max, skew (SS)
     - 195.4, 221.4, 35.7 ps
     - 187.6, 221.5, 42.8 ps

The SRAM port gates took the macro group from 52.8 mW (release 1.2's
layout, same estimate) to 10.9 mW in both. Sizing the leaves put 335 of them
on ``BUFx12f``, each within 42 ps at SS, and saved 1.9 mW of clock power and
58.7 um\ :sup:`2`; the smaller leaf inputs also sped up the levels above
them. Both went to routing. The leaves that drive the tree builder's load
inverters as well as registers are not sized, so about 600 tree buffers stay
``BUFx24``.

First full pass
---------------

Commit 63cfe64 with the fill enables and the spare cells built to GDS in
72 minutes. Global routing had no overflow and read -50.9 ps of setup at SS
(-3,197 ps in all), against -29.6 ps for release 1.2. The worst path ran from
``update_pipe.write_index[0]``, whose output carries a 122 ps hold buffer,
to ``tag_array.entry[47].check``, which the tree clocked 60 ps before the
launch. Detailed routing ended with 0 violations. The threshold-voltage ECO
then took setup at SS from -66.9 ps on 149 endpoints to +3.0 ps with 263
swaps, and hold at FF to +5.1 ps. Utilization was 52.08% on the floorplan
check, and a quick estimate of the routed layout 41.0 mW with the fixed part.

Sign-off failed eight checks, all for one fault of ours. The spare cells' tie
nets had their tie cells' names (``spare_tielo_N``), so the routed Verilog
declared each name twice, which Yosys and Icarus refuse, and the extracted
SPEF left the 25 nets without parasitics::

  ERROR: Cannot add cell `\spare_tielo_0' because a signal with the same name was already created
  fail SS: 25 of 52534 loaded nets have no or partial parasitics (unrouted or open?): spare_tielo_1, ...

Commit 68f0025 names the nets ``spare_low_N``. The checks that could read the
layout passed: setup, hold, slew, clocks, DRC, LVS, routing, grid, rebuilt.

The leakage recovery stage (commit 584bf3c) was first run on this pass's ECO
database: 6,687 swaps, SLVT from 9.1% to 4.7% of the cells, leakage at SS
from 2.363 to 2.223 mW and at TT from 1.323 to 1.302 mW, with setup at SS
still +3.0 ps and hold at FF +5.0 ps.

The clock tree of this release has more skew in clk_core than release 1.2's
(54.4 ps at SS against 35.6 ps, within the 80 ps target). At SS the earliest
register clock pins are the tag registers behind the entries' tag gates
(250 ps) and the latest the eviction tree's keys (304 ps), and the spread is
broad, 50 ps between the first and the 99th percentile. The leaf sizing is
not the cause, since both trials at the tree had 46 ps. The tree builder
balances gated branches only coarsely, and nothing here corrects that.

Second full pass: the release layout
------------------------------------

The flow of commit 584bf3c, with the tie nets renamed and the leakage
recovery at the end of ``make eco``, built the layout again from synthesis in
a clean build folder. Up to the ECO it repeated the first pass exactly
(-50.9 ps at global route, 12,619 violations after the router's first
iteration, -66.9 ps and 263 setup swaps in the ECO). The leakage recovery
then made the same 6,687 swaps as on the first pass. ``signoff run
--record`` printed::

  SIGNOFF PASS island_cwb: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  power        5 of 5 items passed, 458 s
  PASS  goals        9 of 9 items passed, 0 s

``signoff run --release`` of the same tree then printed ``SIGNOFF PASS
island_cwb: 30 passed`` with nothing open (``record`` 30 of 30, ``rebuilt``
18 of 18).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.2
     - release 1.3
   * - ``power_mw`` (TT, workload)
     - 85.84 mW
     - 38.80 mW
   * - macro, clock, sequential, combinational
     - 64.33, 9.67, 7.04, 4.79 mW
     - 21.85, 6.43, 6.22, 4.31 mW
   * - internal, switching, leakage
     - 66.60, 7.09, 1.35 mW
     - 20.85, 5.84, 1.31 mW
   * - workload energy
     - 338.8 nJ
     - 153.2 nJ
   * - setup at SS, hold at FF
     - +2.4, +5.0 ps
     - +3.0, +5.0 ps
   * - clock slew at register pins (TT)
     - 53.0 ps
     - 35.2 ps
   * - static drop, VDD and VSS
     - 2.08%, 1.46%
     - 1.37%, 1.53%
   * - cell area, utilization
     - 7,628.2 um\ :sup:`2`, 51.94%
     - 7,656.0 um\ :sup:`2`, 52.08%

``make power-breakdown`` on this run (``runs/power_breakdown_release_1_3.rst``)
shows where it went. The 18 SRAM port clocks now toggle at the rate of their
enables (0.26 to 0.31 Gtoggle/s on the data SRAMs, against 2.13), and only the
mask SRAM's write port, enabled in 99% of the cycles, still runs at the full
rate. The South fill hold and skid gates are closed through the whole run, so
the South flops fell from 0.92 to 0.23 mW, and the tree buffers below them
and the smaller leaves took the tree from 9.18 to 6.26 mW. The SRAMs' Liberty
power (11.05 mW, 28.5%) and their fixed part (10.80 mW, 27.8%) are now the
largest parts, followed by the tree (6.26 mW, 16.1%) and the tag array's
ungated registers (2.61 mW).

Power by mode and corner (``tests/power_corners.sh``,
``runs/power_corners_release_1_3.rst`` and ``runs/power_corners_release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.2
     - release 1.3
   * - func, SS
     - 84.41 mW
     - 37.16 mW
   * - func, TT
     - 85.84 mW
     - 38.80 mW
   * - func, FF
     - 93.11 mW
     - 44.36 mW
   * - shift, TT (100 MHz)
     - 22.93 mW
     - 22.58 mW

The review's three rows were checked on this layout with the flow's own
parasitics in a session a corner: the worst SRAM read gate enable has
+57.8 ps of setup at SS (row 47 had predicted about zero before repair), the
worst macro input +9.6 ps of hold at FF (release 1.2: +10.5 ps, row 46), and
the worst path through an SRAM output +30.3 ps of setup at SS. The fill gates'
enable duty is 0 in the workload (row 48).

The worst paths of the sign-off run are in ``runs/release_1_3_paths.txt``.
Setup at SS ends at much the same places as in releases 1.1 and 1.2 (the tag
array's check and state registers, the eviction tree and the full count, from
``update_pipe.write_index[0]`` and the entries' full bits), and hold at FF on
the South crossings. The layout is ``runs/release_1_3.png`` and its clock
network ``runs/release_1_3_clock.png`` (``make clock-picture``; large tree
buffers red, sized leaves green, clock gates orange), beside release 1.2's in
``runs/release_1_2_clock.png``.

What failed or went unchecked
-----------------------------

* The first full pass failed sign-off on the spare tie nets' names (above).
* ``make signoff NUM_CORES=8`` from a clean clone of commit 7a49af3, with the
  lock beside it as ``../shared`` and an empty HOME, rebuilt the layout in
  5,977 s (beside a CI run) with the same ECO swap list (283 swaps), the same
  leakage swap list (6,687 swaps) and a final netlist byte for byte equal to
  this layout's, and passed its figures, block-figure, floorplan, scan shift
  and four-state steps. It was stopped in its views step when the session
  ended, so its views, sign-off and power steps did not finish.
* One mutant survives (29 of 30, against 30 of 30 before): the macro's
  ``wen_in`` stuck at 1 behind its write gate, which is equivalent, since the
  macro sees no edge while the gate is closed.
* The clk_core skew rose to 54.4 ps at SS and its cause in the tree builder
  was not pursued.
* Power with fill traffic was not measured, since the locked workload has no
  fills.
* Our leaf sizing, quick estimates and trial figures rest on placement
  parasitics; only the sign-off figures rest on extraction.
