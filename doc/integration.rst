Island-CWB integration notes
============================

Island-CWB sits between the inline-ECC encoder and the scheduler on its North
side and the DRAM-side South partner, and the neighbouring controller's DFI
buses cross it from West to East and back. Port behaviour is specified in
*Island-CWB interface*, and the design in *Island-CWB specification*.

Clocks
------

``clk_core`` (938 ps) and ``clk_nbr`` (1876 ps) come from the same DDR PLL.
No functional path runs between ``clk_nbr`` and the buffer's clocks, so the
block sets no phase relation between them. ``scan_clk`` (10 ns) is used only
in shift.

``clk_half`` is made on the block by a clock gate at the root of ``clk_core``
and rises on every other ``clk_core`` rising edge. The South ports are timed on
it, and ``half_phase`` gives its phase at the boundary. A partner on
``clk_core`` uses ``half_phase`` as the clock enable of its South registers,
so that they act at the ``clk_core`` edges that are also ``clk_half`` edges.
In chip-level timing, ``clk_half`` is defined as in our SDC, a generated clock
on the gate output with edges 1, 2 and 5 of ``clk_core``.

``clk_core`` and ``clk_nbr`` must run while their resets are low, since every
register resets synchronously.

The block's SDC leaves the following part of each cycle to the logic outside.
Port delays count from the mean clock arrival at our port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - ports
     - clock
     - outside the block
   * - ``n_*``
     - ``clk_core``
     - 420 ps input and output delay, 20 ps input hold
   * - ``half_phase``
     - ``clk_core``
     - 420 ps output delay
   * - ``s_*``
     - ``clk_half``
     - 940 ps input and output delay
   * - ``w_*``, ``e_*``
     - ``clk_nbr``
     - 1,030 ps input and output delay

Clock inputs are assumed to be driven by a ``BUFx4`` cell and every other input
by a ``BUFx2``, and every output drives 4 fF.

South partner
-------------

The partner's duties are listed in the interface under South ports. At chip
level three of them need care.

* The fill latency bound of 128 ``clk_half`` cycles must hold under the
  partner's worst DRAM traffic, refresh included. The block's guard after a
  core reset relies on it, and a fill that came later than the guard could be
  merged into the wrong line.
* A fetch must never overtake an earlier accepted write of the same line
  anywhere in the partner's queues, because the block holds a fetch only until
  the write has been accepted on ``s_write``.
* The partner follows ``half_phase`` in every cycle and never counts cycles on
  its own, since a core reset can stretch one ``clk_half`` cycle.

The partner need not be reset with the block. Fills for fetches from before a
core reset are accepted and dropped.

Resets
------

``rst_core_n`` resets the buffer and ``rst_nbr_n`` only the pass-through. They
are independent and need no order between them. Each is synchronized on the
block, so either may be driven from a source that is not timed to its clock.
The minimum lengths are in the interface under Resets, 8 ``clk_core`` edges
and 4 ``clk_nbr`` edges. Both are 7.5 ns, so a single source held low for
7.5 ns or more can drive both ports.

A domain enters reset a few cycles after its port falls, and a transfer
accepted in those cycles is taken and then dropped. Where that matters, stop
North and South traffic before asserting ``rst_core_n``. After a core reset
the block issues no fetch for 272 ``clk_core`` cycles, and ``clk_half`` and
``half_phase`` keep running throughout.

Pass-through
------------

``w_dfi_in`` reaches ``e_dfi_out``, and ``e_dfi_in`` reaches ``w_dfi_out``,
two ``clk_nbr`` edges later through two register stages, unchanged and with no
handshake. The first stage sits at the entry edge and the second at the exit
edge. During a pass-through reset both outputs are zero, and a core reset does
not touch them. The bus pins are spread over the whole height of the West and
East edges on M4 and M6, and the neighbours' pins should line up with them.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. With
``test_mode`` high every tree runs on ``scan_clk``, and with ``scan_en`` high
as well the chains shift. Chains 0 to 13 hold the ``clk_core`` and ``clk_half``
registers and chains 14 and 15 the ``clk_nbr`` registers. Both inputs are
static in each mode, and in functional mode ``test_mode`` and ``scan_en`` are
held low. Timing is signed off in two modes, ``func`` and ``shift``.

Supply
------

``VDD`` and ``VSS`` are block pins on M9, over the M8 and M9 mesh, and no
signal uses M8 or M9. Our static IR drop limit is 3% of the supply per rail,
counted from those pins, at 1.2 mW per macro. The chip grid's drop up to the
pins adds to ours, so the chip needs its own share on top of the block's 3%.

Hand-off views
--------------

``make views`` builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed layout merged with the kit's cell and macro layouts
   * - abstract LEF
     - outline, signal pins on M4 to M7, supply pins on M9, routing
       obstruction on M1 to M7
   * - Liberty
     - one timing model for each mode (``func``, ``shift``) at each corner
       (SS, TT, FF)
   * - SDC
     - one file for each mode, with a written reason beside every exception
   * - netlist
     - the routed Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the routed layout

Every timing view is written in a session of its own, one corner at a time,
because a session with several corners loaded gives the fast view the slow
corner's clock-to-output. The SRAMs have only a typical view in the kit, so
the SRAM paths in every Liberty view are estimates.

Sign-off status is given in the README.
