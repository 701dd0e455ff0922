Trial placement
===============

Commit 60bee47, ``make place NUM_CORES=8`` as CI runs it, from synthesis
through detailed placement in 18 minutes. Global placement took 4.5 of them
and placement repair 2.8.

.. image:: trial_placement.png

The outline is 159.73 x 122.85 um (1.30:1), with a core of 18,447 um2. It was
sized for 52% utilization on the final layout from the synthesized area, with
30% growth allowed for the scan swap, repair, hold buffers and the trees. The
nine SRAMs stand in one row at 45% of the die height in the order w0 w1, w2
w3, mask, w4 w5, w6 w7, each pair MY then R0 around a 12.05 um pin channel.
The picture shows the North band of tag array and pipelines (blue), the South
registers of merge and ``cwb_south`` along the South edge (green), and the
pass-through stages in the West and East columns (orange).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells (taps apart)
     - 43,154, with 3,215 taps and 9 SRAMs
   * - standard-cell area
     - 6,505 um2
   * - utilization (cells, taps and SRAMs over the core)
     - 47.2%
   * - worst setup slack, slow corner, ideal clocks
     - clk_core +132.05 ps, clk_half +167.40 ps, clk_nbr +583.16 ps
   * - TNS
     - 0
   * - worst hold slack, fast corner, before repair
     - -8.31 ps, 16 endpoints
   * - scan chains
     - 16, of 529 to 546 flops, none leaving its tree
   * - global route (side run, not part of the flow)
     - no overflow on any layer; at most 114 nets on M6 over the SRAM row,
       against 437 tracks

The worst setup path is inside the lookup response merge::

   Startpoint: lookup_pipe.overlay_word[0]$_DFF_P_
   Endpoint: lookup_pipe.response_data[23]$_SDFF_PN0_
   Path Group: clk_core
                                 132.05   slack (MET)

The worst hold path runs from the update pipeline into an SRAM's write data,
which needs 50 ps of hold at every corner::

   Startpoint: update_pipe.write_data[32]$_DFF_P_
   Endpoint: line_store.word_memory[2].data_sram.rows_64.macro
   Path Group: clk_core
                                 -8.31   slack (VIOLATED)

The early sign-off run on this database passed its placement (taps), sdc,
constrained and exceptions checks in both modes. The floorplan check passed
all 15 items. The trial target, worst setup slack no worse than 5% of the
period (-47 ps), is met with the clocks still ideal. Utilization is five
points under the target, as expected before the trees and hold repair.

Not run here: clock tree, hold repair, routing, and every sign-off check that
needs a routed layout.
