Island-CWB integration notes
============================

Island-CWB sits between the inline-ECC encoder and the scheduler on its North
side and the DRAM-side South partner, and the neighbouring controller's DFI
buses cross it from West to East and back. Port behaviour is specified in
*Island-CWB interface*, and the design in *Island-CWB specification*. These
notes cover what a chip team needs beyond those two: clocks, resets, the South
partner, scan, pins and supply, the views that we hand over with the checks
that they pass, and the spare cells for metal-only changes. Figures that
depend on the layout are collected in the last section, and every other figure
holds for any layout of the block.

Clocks
------

``clk_core`` (938 ps) and ``clk_nbr`` (1876 ps) come from the same DDR PLL.
No functional path runs between ``clk_nbr`` and the buffer's clocks, so the
block sets no phase relation between them. ``scan_clk`` (10 ns) is used only
in shift, and a clock mux on the block selects it for every tree when
``test_mode`` is high.

``clk_half`` is made on the block by a clock gate at the root of ``clk_core``,
whose enable toggles every cycle, so it rises on every other ``clk_core``
rising edge. Every South port is timed on it. ``half_phase`` is high in each
``clk_core`` cycle that ends on a ``clk_half`` rising edge, and it is how the
chip sees the phase of ``clk_half``. ``clk_half`` and ``half_phase`` keep
running through a core reset.

``clk_core`` and ``clk_nbr`` must run while their resets are low, since every
register resets synchronously.

Port budgets
------------

The block's SDC leaves the following part of each cycle to the logic outside.
A budget counts from the mean clock arrival at our port registers, so at chip
level it counts from the clock at our clock pin plus our own insertion delay
to those registers. The layout table gives the budgets counted from the pin.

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
   * - ``scan_in``, ``scan_out`` in func
     - ``clk_core`` (chains 0 to 13), ``clk_nbr`` (14 and 15)
     - 420 ps input and output delay, 20 ps input hold
   * - every port in shift
     - ``scan_clk``
     - the functional budget, and 3,000 ps on ``scan_in`` and ``scan_out``

Every input is assumed to be driven by a ``BUFx2`` cell and every output
drives 4 fF. Our own sign-off also puts a ``BUFx4`` on each clock port.

South partner
-------------

The partner's duties are listed in the interface under South ports. At chip
level these need care.

* The partner follows ``half_phase`` in every cycle and never counts cycles on
  its own. A core reset stops ``clk_half`` for one edge, which stretches one
  ``clk_half`` cycle to three ``clk_core`` cycles, and then ``half_phase`` is
  low for two cycles in a row.
* Each accepted fetch gets exactly one fill with the fetch's id, offered
  within 128 ``clk_half`` cycles of the fetch, under the partner's worst DRAM
  traffic with refresh included. After a core reset the block issues no fetch
  for 272 ``clk_core`` cycles, so every fill still outstanding from before the
  reset arrives inside that guard and is accepted and dropped. A fill that came
  later than the guard could be merged into the wrong line.
* A fetch is served after every write of the same line that the partner
  accepted earlier, anywhere in its queues, because the block holds a fetch
  only until that write has been accepted on ``s_write``. Accepted writes are
  kept for later reads and written in the order accepted.

Through a core reset, ``s_fill_ready``, ``s_fetch_valid`` and
``s_write_valid`` are low at every ``clk_half`` edge from *k + 4* through
*j + 4*, with *k* and *j* as in the interface under Resets. A South transfer
at the first ``clk_half`` edge in reset, *k + 2* or *k + 3*, is made in full,
so the partner treats it like any other. A write made there is a complete
line, which the partner keeps, and a fill made there counts as delivered,
although the block drops it because the reset dropped its fetch.
``s_fetch_valid`` then stays low through *j + 272*. The partner need not
be reset with the block.

An update that races the eviction choice of its line can leave the line
chosen if it was accepted up to 8 ``clk_core`` edges before the line's fetch
is first presented on ``s_fetch``. An earlier issue of the interface gave 4
edges, counted to the block's own fetch request, and the South register and
the ``clk_half`` edge that samples it add the rest. The last case of the
testbench's ``full_buffer`` run, the racing update, covers this window in
both ``clk_half`` phases. A line chosen while it has a mask-row check
request stays chosen through its check, so an update accepted during that
check can also leave it chosen (interface, "Timing that the order leaves
free").

Resets
------

``rst_core_n`` resets the buffer and ``rst_nbr_n`` only the pass-through. They
are independent and need no order between them. Each is synchronized by two
registers on its own clock, so either may be driven from a source that is not
timed to that clock. Its wire on the block is bounded to one period of its
clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - in ns
   * - ``rst_core_n``
     - 8 ``clk_core`` edges
     - 7.5
   * - ``rst_nbr_n``
     - 4 ``clk_nbr`` edges
     - 7.5

A single source held low for 7.5 ns or more can therefore drive both ports.
A domain enters reset a few cycles after its port falls, and a transfer
accepted in those cycles is taken in and then dropped. Where that matters,
stop North and South traffic before asserting ``rst_core_n``.

Pass-through
------------

``w_dfi_in`` reaches ``e_dfi_out``, and ``e_dfi_in`` reaches ``w_dfi_out``,
two ``clk_nbr`` edges later through two register stages, unchanged and with no
handshake. During a pass-through reset both outputs are zero, and a core reset
does not touch them. Bit *i* of ``w_dfi_in`` and of ``e_dfi_out`` sit at the
same height, as do bit *j* of ``e_dfi_in`` and of ``w_dfi_out``, so the
neighbours' pins can line up with ours.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. With
``test_mode`` high every tree runs on ``scan_clk``, and with ``scan_en`` high
as well the chains shift. Chains 0 to 13 hold the ``clk_core`` and ``clk_half``
registers and chains 14 and 15 the ``clk_nbr`` registers. The chain lengths
are in the layout table. Both inputs are static in each mode, and in
functional mode ``test_mode`` and ``scan_en`` are held low, while the chain
ends stay wired and are timed with the North budget. Timing is signed off in
two modes, ``func`` and ``shift``.

Pins and supply
---------------

Signal pins are on M4 to M7 at the die edge. The North edge carries the
update port to the West, then the clock, reset and test pins with the scan
chain ends in the middle, then the lookup port, ``n_idle`` and ``half_phase``
to the East, on M5 and M7. The South edge carries the line data bit by bit,
fill and write side by side, over the whole width, and the South control pins
in the middle, on M5 and M7. The pass-through buses use M4 and M6 over the
whole height of the West and East edges.

``VDD`` and ``VSS`` are pins on M9, over the M8 and M9 mesh, and no signal uses
M8 or M9. Our static IR drop limit is 3% of the supply per rail, 21 mV at the
typical 0.7 V, counted from those pins, with 1.2 mW per macro. The chip grid's
drop up to our pins adds to it, so the chip's own budget must leave 3% of the
supply to the block and hold its grid's drop at our pins to the rest. On the
fifth full pass (release 1.1) the block itself used 2.08% on ``VDD`` and 1.46%
on ``VSS``, so it has 0.92 and 1.54 points of its 3% to spare.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/handoff/``
from the results of ``make final``. It never runs the flow, and it takes about
a quarter of an hour at four threads. The abstract, the timing models and the
constraints are also kept under ``views/``, where sign-off compares them with
the ones just built. The manifest there gives the checksums of the files that
stay build outputs, the check outcomes and the layout figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``island_cwb.gds``
     - the routed layout merged with the kit's cell and macro layouts
   * - ``island_cwb.lef``
     - abstract with the outline, signal pins on M4 to M7, supply pins on M9,
       an obstruction over the whole block on M1 to M7 and one along each
       supply strap on M8
   * - ``island_cwb.v``
     - the routed netlist with its scan chains, without fill, tap and decap
       cells
   * - ``island_cwb.spef``
     - parasitics of the routed layout, for every corner
   * - ``island_cwb_func_slow.lib`` and five others
     - late timing model for each mode (``func``, ``shift``) at each corner
       (``slow``, ``typical``, ``fast``)
   * - ``island_cwb_func_slow_early.lib`` and five others
     - the early model beside each late one
   * - ``island_cwb_func.sdc``, ``island_cwb_shift.sdc``
     - constraints of the routed block in each mode
   * - ``island_cwb_func_top.sdc``, ``island_cwb_shift_top.sdc``
     - constraints of a top level around each mode's model
   * - ``manifest.rst``
     - checksums, check outcomes and layout figures

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is ECO 1 applied to the routed layout of release 1.1, with the
same ports, pins, budgets and outline. Its views are built from its own
commit, dee129a, where ``make eco1`` makes the ECO's layout from that of
``make final`` and ``make views FLOW_VARIANT=eco1 HANDOFF=build/handoff_eco1``
writes them. ``views/`` holds the views of the current layout.

Constraints of the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``island_cwb_func.sdc`` and ``island_cwb_shift.sdc`` are our sign-off SDC of
each mode in one file each, with nothing sourced, for the netlist and
parasitics above. The port budgets of our SDC count from a reference register
that the sign-off tool picks on the layout. Here they are numbers, resolved on
the layout that the views come from, and they differ by corner, so set
``island_cwb_corner`` to ``slow``, ``typical`` or ``fast`` before reading a
file. A North input's ``-max`` delay, for example, is 420 ps plus the late
clock arrival at the ``clk_core`` reference register, which the layout table
gives. A delay on ``clk_half`` leaves out the arrival at the gate's output,
since timers add that to a generated clock's port delays. Read this way,
the netlist gives the same worst slack on every interface as our flat timing
with the sign-off SDC, and ``make views`` checks that to 0.5 ps.

These are the exceptions in the two files, each with its reason beside it in
the file.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - mode
     - exception
     - reason
   * - func
     - ``test_mode`` held at 0
     - selects ``clk_core`` and ``clk_nbr`` at the clock muxes
   * - func
     - ``scan_en`` held at 0
     - selects the functional input of every scan flop and leaves each clock
       gate to its enable
   * - func
     - ``clk_half``, a generated clock on the output of the root clock gate,
       edges 1, 2 and 5 of ``clk_core``
     - the gate's enable toggles every cycle, so it rises on every other
       ``clk_core`` edge
   * - shift
     - ``test_mode`` held at 1
     - selects ``scan_clk`` at both clock muxes, so it drives every tree
   * - shift
     - ``scan_en`` held at 1
     - selects the scan input of every flop and opens every clock gate
   * - both
     - ``set_max_delay -ignore_clock_latency`` of one period of its clock from
       ``rst_core_n`` and from ``rst_nbr_n``
     - each reset is asynchronous and only reaches its synchronizer, so its
       wire is bounded
   * - both
     - ``set_false_path -hold`` from each reset port
     - the synchronizer resolves any arrival

There are no clock groups and no multicycle paths.

Timing models
~~~~~~~~~~~~~

Each late model is written by OpenSTA's ``write_timing_model`` in a session of
its own, with only its corner's libraries loaded, because a session with
several corners gives the fast model the slow corner's clock-to-output. The
session reads the mode's SDC with the clocks propagated, and without a driver
on any port, so that the model's arcs start at its pins and the chip times its
own drivers to them. Each input keeps the slew that its driver gives it in our
own timing.

The late model has only the latest clock-to-output delay of each output, and
on its own it would let the chip pass hold at our outputs on delays that the
block never has. Each early model therefore lowers every clock-to-output table
so that, at our 4 fF load, it gives the earliest arrival at that output. Read
the early model as the min library and the late one as the max library, for
example with ``read_liberty -min`` and ``read_liberty -max`` in OpenSTA.

``clk_half`` is made on the block and has no port, and ``write_timing_model``
only makes arcs to clocks with a port, so the func models have no
``clk_half``. Their South arcs refer to ``clk_core``, through the root gate,
and at chip level each South transfer spans two ``clk_core`` cycles.

The models carry no OCV derate, and the chip adds it as below.

Chip-level constraints around a model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``island_cwb_func_top.sdc`` times a top level that instantiates the func
model as ``island_cwb_instance``, with ports named as ours and a ``clk_half``
port for the South partner's clock, and gives those ports our own budgets. It
is the file that ``make views`` checks. Set ``island_cwb_instance`` to the
model's instance and ``island_cwb_corner`` to the models' corner before reading
it. The parts that a chip carries over are these.

clk_half as the chip sees it
   A generated clock of ``clk_core``, divided by two with edges 1, 2 and 5,
   with the ``clk_core`` that reaches our clock pin as its source, defined where
   the partner's South registers are clocked. Its rising edges must be the
   ``clk_core`` edges that end a cycle with ``half_phase`` high. A partner that
   runs on ``clk_core`` with ``half_phase`` as its clock enable needs no such
   clock, only the multicycle paths below.

South transfers
   Our South arcs refer to ``clk_core``, and a transfer takes two ``clk_core``
   cycles. Setup therefore counts two cycles and hold goes back to the edge
   that the transfer starts from.

   ::

      set south_inputs [get_pins -filter "direction == input" $block/s_*]
      set south_outputs [get_pins -filter "direction == output" $block/s_*]
      set_multicycle_path -setup -end 2 -through $south_inputs -to [get_clocks clk_core]
      set_multicycle_path -hold -end 1 -through $south_inputs -to [get_clocks clk_core]
      set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -through $south_outputs
      set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -through $south_outputs

Resets
   Both resets are asynchronous, and the block bounds its own wire from each
   pin to its synchronizer. The model's arc from a reset pin stands for that
   bound, so the chip does not time it against a clock of its own.

Port budgets at our pins
   Counted from the clock at our clock pin, each budget is our insertion delay
   to the reference register, with our derate, plus the budget of the table
   above. The layout table gives them.

Derates
   The chip applies its own 5% derate (0.95 early and 1.05 late) to the
   models' clock-to-output arcs, as to any of its cells, and this matches our
   5% on the paths that those arcs stand for. It applies none to the setup and
   hold arcs. A check arc folds the data delay and the clock insertion into one
   number, which a derate cannot split, so the chip instead adds our derate's
   share of those two delays to the clock uncertainty at our clock pins. The
   figures in the layout table are the whole uncertainty for each pin, ours
   with that share included. On the South inputs the share goes on an
   inter-clock uncertainty from ``clk_half`` to ``clk_core`` instead, less the
   common clock path credit that our South budgets earn on the block. No arc
   of the models passes through an SRAM, so their 10% derate needs nothing at
   chip level. ``make views`` counts the outputs that an SRAM output reaches,
   and none does. Paths into an SRAM end at its own setup and hold arcs, which
   the block does not derate.

A chip with its own South partner and neighbours keeps the clocks, derates,
South and reset parts and replaces our port budgets with its real paths.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so one extraction serves every
corner, and we hand over one SPEF, ``island_cwb.spef``.

Checks in make views
~~~~~~~~~~~~~~~~~~~~

Apart from the first below, every check times one mode at one corner in a
session of its own, and ``make views`` fails if any of them fails.

* The models of each mode load, every port that the mode times has an arc,
  every clock-to-output and insertion arc falls from slow through typical to
  fast, and each input's setup and hold window is narrower at fast than at
  slow.
* Each constraints file is read in OpenSTA with the netlist and the kit's
  Liberty only, from the hand-off folder, and any warning or error while it is
  read fails it, as does any ``source`` in it. With the parasitics read, each
  interface's worst setup and hold slack must be within 0.5 ps of our flat
  timing with the sign-off SDC, which the same run measures on the same
  netlist and parasitics.
* Each mode's models are timed in the top level with the top-level
  constraints, and each interface's worst setup and hold slack is compared
  with our flat timing at the same corner. The model may be pessimistic by up
  to 20 ps in func and 30 ps in shift, because ``write_timing_model`` drives
  each output's load as one capacitance, which reads later than the routed
  net, and because the derate share on a pin is the largest of the interfaces
  that share it. On the layout of release 1.4 every output reads 13 to 16 ps
  pessimistic at SS in func, ``scan_out`` 15.9 ps. In shift a single
  ``scan_clk`` pin carries the share of the worst interface on a 10 ns clock,
  and on the fourth full pass ``east_in`` read 15.6 ps pessimistic at SS. It
  may be optimistic by 3 ps at most.
* Two doctored files must fail: a func constraints file in which
  ``half_phase`` is misspelt, and a func top level without the South
  multicycle paths.

In shift, plain OpenSTA with the sign-off SDC times no South path, because it
passes no rising edge through a clock gate whose SE pin is held at 1 and
``scan_en`` holds it there. Sign-off itself times those registers. The flat
timing in ``make views`` is plain OpenSTA, so the shift check lists South as
not compared, and the shift SDC's port delays count from a reference register
chosen among the registers that OpenSTA clocks, which can differ from the one
that sign-off chooses by a few picoseconds. The shift models hold the scan
flops' SE pins instead and do time the South ports. An integrator timing the
block flat in shift with OpenSTA should hold the SE pins in the same way.

Limits
~~~~~~

* The SRAM has only a typical Liberty view in the kit, so every corner's model
  uses it, and the SRAM's own check arcs on input paths are typical figures at
  every corner.
* The kit has one set of extraction rules, so the SPEF is the same at every
  corner.
* The models carry no OCV derate, so the chip must add it as above.
* A model's arcs are scalar in the input slew and the clock slew, taken at our
  drivers' slews.
* The derate share on a clock pin is taken from each interface's worst path.
  An input far from the worst can need a larger share, but it has more slack.
* The abstract is taken from the final database, so every view has to be
  made again after any change to the layout.

Spare cells
-----------

The flow places 25 sets of spare cells for metal-only changes.
``flow/spare_cells.tcl`` creates them right after global placement, on a grid
of five columns 28.3 um apart between the two 8 um pass-through columns, with
three rows of sets in the North band and two in the South band. None is
placed in the SRAM row, its halo or the pass-through columns. Each set spans
two placement rows and holds ten spare cells and one tie cell, all RVT.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - cell
     - per set
     - instances
   * - ``INVx2``
     - 2
     - ``spare_inv_0`` to ``spare_inv_49``
   * - ``BUFx2``
     - 1
     - ``spare_buf_0`` to ``spare_buf_24``
   * - ``NAND2x1``
     - 1
     - ``spare_nand2_0`` to ``spare_nand2_24``
   * - ``NOR2x1``
     - 1
     - ``spare_nor2_0`` to ``spare_nor2_24``
   * - ``AOI21x1``
     - 1
     - ``spare_aoi21_0`` to ``spare_aoi21_24``
   * - ``OAI21x1``
     - 1
     - ``spare_oai21_0`` to ``spare_oai21_24``
   * - ``AO22x1``
     - 1
     - ``spare_ao22_0`` to ``spare_ao22_24``
   * - ``XOR2x1``
     - 1
     - ``spare_xor2_0`` to ``spare_xor2_24``
   * - ``SDFHx1``
     - 1
     - ``spare_sdfh_0`` to ``spare_sdfh_24``
   * - ``TIELOx1``
     - 1
     - ``spare_tielo_0`` to ``spare_tielo_24``, driving the nets
       ``spare_low_0`` to ``spare_low_24``

The 250 spare cells and 25 ties take 32.8 um\ :sup:`2`, which counts in the
utilization. Every input of a gate is tied low to its set's ``spare_low``
net, and every output is left open. The kit has no 2:1 mux, so an ``AO22x1``
with one of the inverters stands in for one.

The spare flops have D, SI and SE tied low as well, but their CLK pins are on
``clk_core``, so they are sinks of the ``clk_core`` tree. A flop with a tied
clock is an unclocked register to the timer's ``check_setup``, which both the
flow and sign-off fail. The spare flops are on no scan chain. The gates and
ties are dont_touch, so repair and the threshold-voltage ECO leave them
alone. The flops are not, because the tree builder stops at a dont_touch
flop.

A metal-only change takes the nearest set that has the gates the fix needs.
It first clears dont_touch on the spares that it uses, because the database
refuses to reconnect a pin of a dont_touch cell (ODB-0370). Each input that
the fix uses is disconnected from the ``spare_low`` net and connected to its
new net, and the output is connected to its loads. Unused inputs stay tied. A
spare flop keeps its ``clk_core`` leaf, or is moved to the leaf net of
neighbours on another clock, with SE still tied low. Only the changed nets
are rerouted, on metal and vias alone, so every cell keeps its place and
master and the base layers stay those of the release. The spares stay RVT in
such a change, because a threshold-voltage swap changes the implant.

Layout figures
--------------

These figures come from the layout of release 1.4 that the README names. The
pin and stripe positions were printed by ``flow/pin_figures.py`` from release
1.1's final database; release 1.4 places them with the same scripts on the
same outline. The clock arrivals at the reference registers are in the manifest
(``views/manifest.rst``), and the clock uncertainties that carry our derate
share are in the top-level constraints (``views/island_cwb_func_top.sdc`` and
``views/island_cwb_shift_top.sdc``), so that they always match the views.
The clock figures are our own scripts' (``make corners``), on the flow's
extraction, one corner a session. The crossing figure is the worst launch and
capture register pair of the crossing paths, as the clock arrival at the
capture register less that at the launch register. The hold-buffer share is a property of the netlist and
is the same at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die
     - 161.622 x 124.470 um (20,117 um\ :sup:`2`), around a 157.518 x
       120.150 um core
   * - scan chain lengths
     - 545 to 559 flops in each of the 16 chains, 8,912 in all (the 25 spare
       flops are on no chain)
   * - North pins, M5 and M7, centres from the West edge
     - update port 51.76 to 75.98 um, ``clk_core`` 76.24, ``clk_nbr`` 76.50,
       ``scan_clk`` 76.72, ``rst_core_n`` 76.94, ``rst_nbr_n`` 77.20,
       ``test_mode`` 77.46, ``scan_en`` 77.68, ``scan_in`` 77.90 to 81.52,
       ``scan_out`` 81.74 to 85.36, lookup port 85.58 to 110.10, ``n_idle``
       110.32, ``half_phase`` 110.54
   * - South pins, centres from the West edge
     - ``s_fill_data`` on M5 and ``s_write_data`` on M7, 2.08 to 159.57 um,
       control pins on M5 and M7, 76.09 to 85.52 um
   * - West and East pins, M4 and M6, centres from the South edge
     - ``w_dfi_in`` and ``e_dfi_out`` 2.12 to 122.38 um, ``e_dfi_in`` and
       ``w_dfi_out`` 2.32 to 122.12 um
   * - supply pins on M9, vertical, 1.6 um wide, centres from the West edge
     - 15 ``VSS`` stripes 3.05 to 154.25 um and 14 ``VDD`` stripes 8.45 to
       148.85 um, 10.8 um apart
   * - static IR drop at sign-off, limit 3%
     - 1.37% on ``VDD``, 1.41% on ``VSS``
   * - insertion delay max and skew, SS / TT / FF
     - ``clk_core`` 285.4, 51.5 / 225.2, 47.4 / 195.0, 46.2 ps;
       ``clk_half`` 281.0, 29.8 / 217.9, 28.2 / 186.0, 28.3 ps;
       ``clk_nbr`` 196.8, 29.7 / 158.7, 29.5 / 140.1, 30.1 ps
   * - worst crossing pair, capture less launch, SS / TT / FF
     - -32.0 / -30.8 / -31.1 ps, from ``merge.head_slot`` to the
       ``s_write_data`` registers, of 6,945 pairs
   * - hold buffers, SS / TT / FF
     - 482.6 um\ :sup:`2`, 6.25% of cell area, at every corner
