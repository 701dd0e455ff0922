First full pass
===============

Commit 8955dcb, the trial placement taken through ``make cts route final``
with ``FLOW_VARIANT=full`` and ``NUM_CORES=8``. The placement was copied from
the trial run, so the stages before the tree were not run again.

.. image:: first_full_pass.png

Diagnosis and fix
-----------------

The first tree repair saw hold at -152 ps and stopped with RSZ-0060 after
9,483 buffers. With both corners loaded in one session, OpenSTA gave
``clk_half`` the fast corner's latency up to its gate while the launch took
the slow one, so most misses were false. Read one corner at a time, the same
tree missed hold by 63 ps at FF and 92 ps at SS. Hold is now repaired in
single-corner sessions, FF first and then SS, with the HB delay cells allowed,
and the repair after global routing is left out for the same reason. That
took 4,997 buffers where BUFx2 alone had taken 9,483.

Results
-------

Figures are from one corner per session, on the final database with the
flow's extracted parasitics. Sign-off was not run on this layout.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - worst setup slack
     - +33.8 ps
     - +179.2 ps
     - +257.5 ps
   * - worst hold slack
     - -0.9 ps
     - +1.8 ps
     - -9.5 ps (TNS -29.6 ps)
   * - clk_core insertion max, skew
     - 431 ps, 66.4 ps
     - 322 ps
     - 262 ps
   * - clk_half insertion max, skew
     - 423 ps, 37.1 ps
     - 306 ps
     - 242 ps
   * - clk_nbr insertion max, skew
     - 252 ps, 36.5 ps
     -
     -
   * - clk_half minus clk_core at the crossing registers
     - +21.9 ps
     - +11.9 ps
     - +6.8 ps

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells (fill, tap and decap apart)
     - 49,182
   * - cell area, utilization
     - 7,348 um2, 51.3%
   * - hold buffers
     - 4,997, 510 um2, 6.94% of cell area (limit 8%)
   * - SLVT share
     - 12.4% of cells (limit 32%)
   * - global-route overflow
     - 0 on every layer
   * - detailed route
     - 19,134, then 2,193, then 0 violations; 0 antenna violations; 66 min
   * - static drop (flow's own analysis)
     - 9.7 mV on VDD (1.5%), 7.0 mV on VSS

Open
----

Insertion delay misses at SS, by 81 ps on clk_core and 3 ps on clk_half. The
root mux (AO22x2 into a BUFx24) takes 83 to 100 ps, and the tree builder adds
about 75 ps of delay buffers to balance the register tree against the branch
of the 70 clock gates. A side run with a BUFx12 tree (not in the flow) had
clk_half at 414.5 ps and hold met at global route, with clk_core still at
437 ps. Hold misses by 9.5 ps at FF and 0.9 ps at SS after routing, with no
ECO yet. Port registers later than the mean clock arrival fail the 20 ps
North input hold until buffered. The SRAM clock pins hang on the nearest
leaf without an early offset. The scan shift simulation and the full
sign-off run were not made.
