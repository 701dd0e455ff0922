Trial synthesis
===============

The first synthesis of the whole RTL at ``ENTRIES = 64``, commit 60bee47,
``make synth`` and ``make units`` with ``NUM_CORES=8``. It maps at the slow
corner for 938 ps with LVT, RVT and SLVT cells, no ABC area pass and the stock
adder map left out, and with DFFHQx4 barred so that every flop has a scan twin.

Flat synthesis gives 41,977 cells, nine of them SRAMs, and 5,768 um2 of
standard cells. There are 8,510 flip-flops, all DFFHQNx1 before the scan swap,
and SLVT cells are 20% of the cells. The hierarchical run that counts cells by
unit comes to 42,123, because flattening lets Yosys share a little logic
across units.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``cwb_tag_array``
     - 17,579
     - 3,088
     - 2,400
   * - ``cwb_evict``
     - 7,165
     - 463
     - 844
   * - ``cwb_merge``
     - 5,224
     - 1,602
     - 744
   * - ``cwb_south``
     - 4,206
     - 1,641
     - 661
   * - ``cwb_lookup_pipe``
     - 3,925
     - 253
     - 402
   * - ``cwb_passthru``
     - 2,842
     - 1,088
     - 462
   * - ``cwb_update_pipe``
     - 583
     - 250
     - 99
   * - ``cwb_ingress``
     - 297
     - 117
     - 46
   * - ``cwb_line_store`` (SRAMs apart)
     - 179
     - 0
     - 18
   * - ``cwb_clocking``
     - 11
     - 8
     - 2

The plan's estimate of 8,200 flip-flops held within 4%. The tag array is about
275 cells an entry and the victim search in ``cwb_evict`` about 110.

Entry count
-----------

The specification plans 48,000 instances in the routed netlist, without fill,
tap and decap cells. We project the count from the placed design, which has
43,154 cells after scan swap, stitching and placement repair (see the trial
placement). The clock trees add about one buffer for every 20 of the 8,510
sinks, roughly 450 cells. Hold repair at the fast corner adds the most: the
scan chains link flops directly and cross nothing but their own tree, and the
1,000-bit South crossings between ``clk_core`` and ``clk_half`` need padding.
Our allowance is 2,000 to 3,500 hold buffers, which stays inside the 8% area
limit at about 0.07 um2 each. That gives 45,600 to 47,100 routed instances at
64 entries.

We keep ``ENTRIES = 64``. The projection is within 5% of the plan, which is
inside its own uncertainty. The next step up that the specification allows
needs 128-row SRAMs, whose upper half would stay unused, and four more
entries add only about 1,600 cells. The count is taken again from the routed
netlist.
