Third full pass
===============

``make signoff NUM_CORES=8`` from a clean clone of commit ee49f3a, the frozen
RTL with the flow fixes below. The flow (``place cts grt route eco final``)
took 7,181 s, and the project's own checks passed. The sign-off step printed
``SIGNOFF FAIL``, but only because the two pending rows had nothing left to
fail under them (``nothing fails under the pending row ... remove the row``).
Commit 031c950 removes them and commit e35529d adds a bench case. We ran the
full ``signoff run --record`` of commit 031c950 on this layout, and it printed
``SIGNOFF PASS island_cwb: 27 passed``. The sign-off figures below come from
that run (``runs/signoff.csv``).

``make signoff NUM_CORES=8`` from a clean clone of commit 031c950 then gave
the same layout (the same figures at every corner, the same 4 ECO swaps).
All 8 of its steps passed in 6,651 s, 5,770 s of them in the flow, and its
sign-off step printed ``SIGNOFF PASS island_cwb: 28 passed``.

A clean clone of commit 709a079, built with the second pass's flow, gave the
same layout as the second pass. Its flow took 6,622 s, its ECO made the same
53 swaps with the same slacks, and its sign-off printed ``SIGNOFF OPEN`` on
the two pending items.

.. image:: third_full_pass.png

Diagnosis and fix
-----------------

Shift hold missed at FF by 4.2 ps on the second pass::

   0.1853   input external delay (reference south.fill_skid_data[133]/CLK)
   0.2254   data arrival at south.fill_hold_valid/D
   0.2177   clock at south.fill_hold_valid/CLK, behind delaybuf_0..3_clk_half
  -0.0042   slack (VIOLATED)

In shift mode, every port counts from scan_clk at the register nearest its
mean arrival. The clk_half registers sit behind the four delay buffers that
balance the crossing, so they clock about 30 ps after that register, and a
South input has only 40 ps of logic. The flow's SDC carries the shift port
budgets too, so the tree's repair did time these paths. On its placement
estimate, though, fill_hold_valid read +3.7 ps, against -4.2 ps at
sign-off. The record of the second pass put the cause down to the flow's SDC
lacking these budgets, which was wrong.

We added a session after the func repairs that loads the shift mode at the
fast corner and repairs hold twice. First every path is repaired to
HOLD_SLACK_MARGIN (10 ps). Then only the paths from the inputs are repaired,
to 8 ps more. A trial with 18 ps on every path took 3,287 buffers (9.5% of
cell area), since thousands of scan-chain hops lie just above 10 ps. Here
the session added 132 and then 44 buffers. The ECO's shift sessions keep
the same extra margin on input paths.

Slew on the second pass was over 0.32 ns at the 113 loads of one BUFx10
(net6701), up to 0.341 ns. Its wire capacitance was 13.4 fF on the
estimate and 14.2 fF extracted. Its slew, however, was 110 ps on the
estimate and 309 ps routed, both at FF. No repair margin covers an error of
that size, so the flow's SDC now limits fanout to 64. Placement repair met
95 fanout violations, the largest net now has 64 loads, and the worst slew
at sign-off is 0.286 ns.

The mutant check had one survivor, ``evict.touched[0]`` stuck at 0. It lets
a line be fetched although it was updated in the cycle before its choice.
The ``full_buffer`` run now ends with a case in which WATERMARK 0 starts
eviction from 4 edges before to 4 edges after an update of the older of two
lines, in both clk_half phases. With the mutant applied by hand, the run
fails at 9 and 10 edges. On the real RTL the race reaches 8 edges at
``s_fetch``, not 4, so the window in the interface specification
(Island-CWB interface, "Timing that the order leaves free") was corrected to 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - worst setup slack, sign-off, func
     - +10.4 ps
     - +225.8 ps
     - +286.6 ps
   * - worst hold slack, sign-off, func
     - +26.5 ps
     - +13.2 ps
     - +5.1 ps
   * - worst hold slack, sign-off, shift
     - +21.9 ps
     - +13.2 ps
     - +4.6 ps
   * - worst slew, sign-off (limit 320 ps)
     - 286.3 ps
     - 252.7 ps
     - 259.9 ps
   * - clk_core insertion max, skew
     - 289.3 ps, 26.4 ps
     - 225.9 ps, 24.0 ps
     - 194.8 ps, 24.5 ps
   * - clk_half insertion max, skew
     - 285.4 ps, 25.0 ps
     - 221.5 ps, 25.0 ps
     - 189.2 ps, 25.9 ps
   * - clk_nbr insertion max, skew
     - 215.4 ps, 43.1 ps
     - 176.3 ps, 41.1 ps
     - 156.6 ps, 39.9 ps
   * - clk_half minus clk_core at the crossing registers
     - -4.5 ps
     - -6.4 ps
     - -7.6 ps
   * - worst register clock pin slew
     - 37.4 ps
     - 34.7 ps
     - 34.5 ps

Insertion, skew, crossing and clock pin slew are the flow's figures on its
own extraction, one corner a session, and ``tests/check_block_figures.py``
passed them in the ``make signoff`` run.

.. list-table::
   :header-rows: 1

   * - item
     - second full pass
     - third full pass
   * - cells (fill, tap and decap apart)
     - 47,918
     - 48,246
   * - cell area, utilization
     - 7,312 um2, 51.1%
     - 7,339 um2, 51.2% (51.7% with taps, by the floorplan check)
   * - hold buffers
     - 3,930, 5.49% of cell area
     - 4,204, 429 um2, 5.85% of cell area
   * - SLVT share
     - 13.1% of cells
     - 13.1% of cells
   * - global route
     - no overflow
     - no overflow
   * - detailed route
     - 0 violations, 57 min
     - 18,211, then 2,231, 1,556, 32, 2, 2 and 0 violations, 71 min
   * - ECO swaps
     - 53
     - 4 (3 for hold at FF in func, 1 in shift)
   * - static drop, sign-off
     - under 3% on both rails
     - 2.17% on VDD, 1.63% on VSS
   * - scan shift (``tests/scan_shift``)
     - 16 chains, 0 mismatches
     - 16 chains of 529 to 546 flops, 0 mismatches, 142 s
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The detailed route ran beside another full build on the same 15 cores, so
its time is longer than it would be alone. Worst paths in each mode and
corner are in ``third_full_pass_paths.txt``.

Open
----

The sign-off verdict comes from the layout of commit ee49f3a, judged with the
files of commit 031c950. Between the two, only the bench, the interface
document and the pending list changed, none of which the flow reads.
``make views`` of commit 031c950 wrote the hand-off views of this layout, and
its OpenSTA checks of the models passed in both modes. As the manifest says,
the models carry no OCV derate, and the SRAM has only a typical view.
Shift hold at FF has 4.6 ps and func hold at FF 5.1 ps. The ECO's own
extraction still reads input paths in shift about 6 ps better than sign-off.
