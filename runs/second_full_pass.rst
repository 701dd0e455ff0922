Second full pass
================

The RTL of commit 02b701c (the freeze) taken through ``make place cts grt
route eco final`` with ``FLOW_VARIANT=base`` and ``NUM_CORES=8``, with the flow
of commit 97668e9, and judged by ``signoff run signoff/island_cwb.toml`` in
full. The sign-off figures below are that run's (``runs/signoff.csv``). The
stages were run one by one in a working tree, with restarts from the tree
and from global routing as the fixes below came in, not as one ``make
signoff`` from a clean checkout.

.. image:: second_full_pass.png

Diagnosis and fix
-----------------

The first full pass missed clk_core's insertion delay by 81 ps at SS. Its
longest clock path showed where the time went::

   ^ clocks.core_clock_mux.mux_gate/Y (AO22x2_ASAP7_75t_R)      92.1  121.1
   ^ delaybuf_22_clk_core/Y (BUFx24_ASAP7_75t_L)                49.7  170.8
   ^ delaybuf_23_clk_core/Y (BUFx24_ASAP7_75t_L)                27.4  198.2
   ^ delaybuf_24_clk_core/Y (BUFx24_ASAP7_75t_L)                25.6  223.8
   ...
   ^ clkbuf_leaf_60_clocks.core_clock_regs/Y (BUFx24_ASAP7_75t_L) 41.2  427.0

The three delay buffers balance the register tree against the branches of
the clock gates, and the slowest of those were the six gates in front of 512
or more flops each, with four buffer levels below the gate. Each of these
registers now has one gate for each 64-bit word (``cwb_clock_gate_bank``), the
muxes and gates are SLVT and the tree is BUFx24 in SLVT. clk_core's insertion
fell to 311 ps at placement.

The next global route showed 17 register clock pins over sign-off's 60 ps of
slew at TT, up to 80 ps. Each leaf net that had an SRAM's two clock pins
(25 fF each) hung on it was slow at its far registers. Each SRAM now has a
clock buffer of its own, fed from above the nearest leaf buffer. The worst
clock pin slew fell to 52 ps.

The first sign-off run found the SRAMs' drop at 3.15% (limit 3%) and 125
M6.W.2 markers, where the M5 to M8 via stacks had M6 pads as tall as the
1.6 um M8 straps. Each SRAM now has M5 pairs at 1.62 um joined to its rails
and to M8, and the stacks are held to four via rows.

After routing, a threshold-voltage ECO moves no cell and no wire. Its first
version wrote the database after extracting parasitics, which drops the
router's patches, and sign-off then found 14,491 M2 minimum-area markers and
11 shapes of the database missing from the GDS. It now applies its list of
swaps to the routed database without extracting.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - worst setup slack, sign-off, func
     - +3.7 ps
     - +209.3 ps
     - +258.2 ps
   * - worst hold slack, sign-off, func
     - +15.6 ps
     - +12.1 ps
     - +5.0 ps
   * - worst hold slack, sign-off, shift
     - +11.2 ps
     - +4.1 ps
     - -4.2 ps (16 endpoints, 16.1 ps in all)
   * - clk_core insertion max, skew
     - 299.7 ps, 51.9 ps
     - 235.2 ps, 46.3 ps
     - 202.5 ps, 44.3 ps
   * - clk_half insertion max, skew
     - 281.4 ps, 24.6 ps
     - 218.5 ps, 23.8 ps
     - 186.4 ps, 24.1 ps
   * - clk_nbr insertion max, skew
     - 194.4 ps, 21.1 ps
     - 155.8 ps, 21.1 ps
     - 137.3 ps, 21.6 ps
   * - clk_half minus clk_core at the crossing registers
     - -4.9 ps
     - -6.4 ps
     - -7.2 ps
   * - worst register clock pin slew
     - 43.2 ps
     - 40.8 ps
     - 40.9 ps

Insertion, skew, crossing and clock pin slew are the flow's figures on its
own extraction, one corner a session (``make corners REPORT_STAGE=6_final``),
and ``tests/check_block_figures.py`` passes them.

.. list-table::
   :header-rows: 1

   * - item
     - first full pass
     - second full pass
   * - cells (fill, tap and decap apart)
     - 49,182
     - 47,918
   * - cell area, utilization
     - 7,348 um2, 51.3%
     - 7,312 um2, 51.1% (51.6% with taps, by the floorplan check)
   * - hold buffers
     - 4,997, 6.94%
     - 3,930, 401 um2, 5.49% of cell area
   * - SLVT share
     - 12.4%
     - 13.1% of cells
   * - detailed route
     - 0 violations, 66 min
     - 18,425, then 2,192, 1,636, 37, 4 and 0 violations, 0 antenna, 57 min
   * - ECO swaps
     - none
     - 53 (34 for hold at FF in func, 16 in shift, 3 for setup at SS)
   * - static drop, sign-off
     - 3.15% on VDD
     - under 3% on both rails
   * - scan shift (``tests/scan_shift``)
     - not run
     - 16 chains of 529 to 546 flops, 0 mismatches, 165 s

Worst paths in each mode and corner are in ``second_full_pass_paths.txt``.

Open
----

The full sign-off run passed 26 checks and printed ``SIGNOFF FAIL`` for
slack and electrical. Both items are now on the pending list, and
``signoff run --only slack,electrical`` prints ``OPEN`` for them. Slew is over Liberty's
0.32 ns at 19 to 31 inputs on one net, a BUFx10 driving 113 loads, up to
0.341 ns at FF. Placement repair saw it under 0.29 ns on its estimate, and
the ECO could not swap the driver without breaking hold. Hold in shift misses
by 4.2 ps at FF on 16 paths from South inputs into clk_half registers. The
tree repair reads only the flow's SDC, and a shift-mode repair session that
was tried stopped in its figure report and was taken out again. The ECO's own
shift timing read these paths 6.5 ps better than sign-off did.
