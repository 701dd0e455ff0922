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

``make views`` writes the views of the routed block into ``build/handoff/``
from the results of ``make final``, and never runs the flow itself. A
manifest there (``manifest.rst``) lists every file with its mode, corner,
flow variant and commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``island_cwb.gds``
     - the routed layout merged with the kit's cell and macro layouts
   * - ``island_cwb.lef``
     - abstract with the outline, signal pins on M4 to M7, supply pins on M9,
       an obstruction over the whole block on M1 to M7 and one along each
       supply strap on M8
   * - ``island_cwb_func_slow.lib`` and the five others
     - one timing model for each mode (``func``, ``shift``) at each corner
       (``slow``, ``typical``, ``fast``)
   * - ``island_cwb_slow.spef`` and the two others
     - parasitics of the routed layout, one file for each corner
   * - ``island_cwb.v``
     - the routed netlist with its scan chains, without fill, tap and decap
       cells
   * - ``sdc/``
     - ``func.sdc`` and ``shift.sdc`` with the files they source, with a
       written reason beside every exception

Every timing model is written in an OpenROAD session of its own with only
its corner's libraries loaded, because a session with several corners gives
the fast model the slow corner's clock-to-output. The models are written
with the clocks propagated, without OCV derates and with no driver on the
clock ports, so the chip adds its own derate and clock drivers. Our SDC, in
contrast, assumes a ``BUFx4`` on each clock port. ``clk_half`` is made on the
block and has no port, so the South ports' arcs refer to ``clk_core``. At
chip level each South transfer spans two ``clk_core`` cycles.

``make views`` also checks the models in OpenSTA. Each must load, every port
that its mode times must have an arc, every clock-to-output and insertion arc
must fall from slow through typical to fast, and each input's setup and hold
window must be narrower at fast than at slow. The setup and hold arcs alone
can move either way between corners, because the short input paths are
mostly wire and speed up less than the clock tree.

The views have these limits:

* The SRAM has only a typical Liberty view in the kit, so every corner's
  model uses it and the SRAM paths in the slow and fast models are
  estimates.
* ASAP7 has one set of extraction rules, so the three SPEF files come from
  one extraction and are identical.
* The abstract is taken from the final database, so it has to be written
  again after every change to the layout.
* The constraints source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
  the port budgets, which is not part of the views.

Sign-off status is given in the README.
