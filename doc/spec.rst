Island-CWB specification
========================

Island-CWB is the check-bit write-coalescing buffer of our LPDDR4 controller
with inline ECC. Inline ECC keeps one check byte for every eight data bytes in
a reserved part of DRAM, so one 64-byte check line covers eight 64-byte data
lines. The encoder produces a check-bit update for every data write, and
writing those bytes to DRAM one update at a time would cost a read-modify-write
each. We collect the updates into whole check lines instead. A line that fills
up goes to DRAM as one full write, and only a line that is still partial when
it has to leave is read from DRAM first and merged.

The block also answers the scheduler's lookups for check bytes that are still
buffered, because the scheduler decides each check fetch on that answer. It
also carries the neighbouring controller's DFI buses across to that
controller's PHY.

What is seen at the ports and registers is specified in *Island-CWB
interface*, and we refer to its sections rather than repeat them. Figures
marked (plan) are our estimates. They are replaced by measured figures in the
run records as the flow reaches each stage.

Operation
---------

The encoder sends one update per data write on the North update port. An
update carries a 24-bit line address, a word index, 64 check bits and a byte
mask. Configuration packets use the same port and act in order with updates.
A tag array of ``ENTRIES`` entries (64 planned) has two search ports, one for
updates and one for lookups. Eight two-port 64x64 SRAMs hold the line data,
one per 64-bit word, so an update is a single masked write. A ninth SRAM holds
the byte-valid masks, and each tag has eight full flags beside it, one per
word.

A line is full when all 64 of its byte-valid bits are set, however the updates
set them, and a full line leaves without a DRAM read. A partial line
that is evicted on timeout, on the watermark or by a flush is fetched first,
and the returned line fills the bytes that the buffer does not hold. Whole
lines go to DRAM on the South write port, which runs on ``clk_half``.

The block takes one update per ``clk_core`` cycle. Lookups and line reads
share the one SRAM read per cycle, with lookups first. A lookup answers four
cycles after it is accepted, inside the five cycles that the scheduler allows.
A sequential write stream fills each line before it moves on, so its lines
leave with no check-line read, whether it writes whole words or parts of them.

Two rates set the headroom. A stream of one update per cycle fills a line
every eight cycles, so line reads take one read cycle in eight. The South
write port moves at most one line every two ``clk_half`` cycles, which is four
``clk_core`` cycles, so that stream uses half of it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``cwb_ingress``
     - update input register, admission, configuration decode and registers
       (watermark, timeout, flush)
   * - ``cwb_tag_array``
     - tags with state (FREE, OPEN, FETCH, CLOSED), eight full flags, a
       check request and an idle stamp per entry, the update and lookup
       search ports, next free entry
   * - ``cwb_update_pipe``
     - resolve, allocate, SRAM writes
   * - ``cwb_lookup_pipe``
     - lookup search, read, forwarding, write-buffer overlay, response
   * - ``cwb_evict``
     - victim choice, fetch issue, close, line read, read-port arbiter
       (lookups first)
   * - ``cwb_line_store``
     - the nine SRAM wrappers
   * - ``cwb_merge``
     - fill buffer, merge under the inverted mask, two-slot write buffer
   * - ``cwb_south``
     - ``clk_half`` registers of the fetch, fill and write ports and their
       ``clk_core`` handshakes
   * - ``cwb_passthru``
     - two ``clk_nbr`` stages in each direction
   * - ``cwb_clocking``
     - clock muxes, the ``clk_half`` gate and phase register, reset
       synchronizers

Every kit-specific cell sits in a wrapper: ``cwb_sram`` (the macro),
``cwb_clock_gate`` (ICG), ``cwb_clock_mux`` and ``cwb_sync``.
``cwb_clock_gate_bank`` puts one ``cwb_clock_gate`` on each 64-bit word of a
line register, all with the same enable.

Update path
-----------

Cycle *n* ends at edge *n*, so an update accepted at edge *a* spends the next
cycle, *a + 1*, in the tag search.

In cycle *a + 1* the update searches the tags on the update port and is also
compared with the update that resolves in that cycle, the one accepted at
*a - 1*. In *a + 2* it resolves. A hit counts only if the entry is still OPEN
or FETCH. Anything else is a miss, which takes the next free entry and writes
its tag, state OPEN, at the end of *a + 2*. An entry is FREE for at least one
cycle between its line read and its next allocation, and in that cycle its
full flags, check request, update count, idle stamp and flush mark are
cleared, so a new line starts with none of its previous owner's state. The compare with the resolving
update is the allocation bypass. It lets the second of two back-to-back
updates to a new line join the entry that the first one is allocating.

In *a + 3* the update writes. Data SRAM ``word`` gets a masked write of the 64
bits under the byte mask, and the mask SRAM gets the byte mask in that word's
eight bits. An allocating update writes all 64 mask bits, zero outside its own
word, so a new entry never shows its previous owner's bytes. The word's full
flag is set when all eight byte enables of one update are set, or when
updates of that word in a row set all eight between them. The write stage
keeps the OR of the masks of such a run. A run ends at an update of another
entry or word and at an allocating update, and a core reset or the release
of its entry clears it, so a run never carries over to a new line. A partial update that leaves its word incomplete in the run
cannot tell whether earlier updates filled the rest, so it sets the entry's
check request, and the mask row is checked later (see Eviction and merge).
A run that completes its word puts the request back as it was before the
run.

An accepted update never stalls. ``n_update_ready`` admits a packet only
while every update in flight can still take an entry, by the rule given in the
interface under Update port. The pipeline therefore
runs in lock step, and the one bypass and the one forward cover every update
in flight. Configuration packets
take the same path and act at the same stage as updates, so order is kept.

Lookup path
-----------

A lookup accepted at edge *t* searches the tags on the lookup port in *t + 1*
and is compared there with the update resolving in *t + 1*, which was accepted
at *t - 1*. In the same cycle it compares its line with both write-buffer
slots, loaded or only reserved, and keeps the youngest match. That choice is
carried to *t + 3*. We decided this after the first plan, because matching
the slots only in *t + 3* could pick a slot reserved after the search, before
its line was loaded. (It is row 18 of *Island-CWB design review*, and the row
numbers quoted below are that table's.) A slot reserved by a close at edge
*t - 1* or earlier holds its line by *t + 3*, because its line read is two
edges after the close and the merged line is loaded into the slot at the edge
after the line read.

In *t + 2* the lookup drives the read address of data SRAM ``word`` and of the
mask SRAM. The update accepted at *t - 1* writes at the same edge. We assume
of the macro only that bits not being written read their stored value when a
row is read and written at one edge (see Memories). So every bit that this
update writes in the lookup's entry is forwarded from the pipeline. For an
allocating write this covers the whole mask row, so the other words of a new
entry read as empty.

A lookup that finds an OPEN or FETCH entry overlays its bytes on the chosen
write-buffer slot, if any. A lookup that finds the line only CLOSED, or only in
the write buffer, takes the slot's line. In *t + 3* the merged word and mask
are registered, and the response is on the ports in *t + 4*. Because every
update is one masked write at one edge and forwarding takes all of its bits or
none, a lookup never returns part of an update. The outcome of each case is
tabled in the interface under Lookup port and Requests that meet on one line.

Eviction and merge
------------------

A line leaves through a close and a line read. The close is made at an edge at
which no lookup is accepted. It reserves a write-buffer slot and records the
line address there, and updates that resolve after the close allocate a new
entry. The line read (all nine SRAMs at one entry) follows two edges later,
on the read cycle that the missing lookup leaves free. It sees every update
that resolved before the close, since such an update writes the SRAMs one edge
after resolving. The entry is FREE after the line read.

A line that waits for an edge without a lookup is given one after a bounded
wait. Lookups accepted in a row are counted, and when a close or a mask-row
check waits after three of them, ``n_lookup_ready`` is low for one cycle
(interface, Lookup port). A close waits only while a write-buffer slot is
free, and a check only once the check logic has taken it, so a stalled South
write port takes no edges from lookups. These reads are the one exception to
lookups first.
With a lookup at every edge one edge in four is then free. A stream of whole
words fills a line every eight cycles and needs one close for it, and a
stream whose lines each need a check and a close needs two edges in nine.
A line that its check finds full waits to close from the check result, three
edges after the check, so its close takes the fourth edge and the pair fits
in eight. Neither stream builds a backlog. With the eight-cycle wait of the first plan one
line left every nine cycles, and a backlog of one entry per 72 cycles filled
the buffer (review row 19).

A mask-row check reads an entry's mask row in a read cycle of its own, which
it takes like a close, at an edge without an accepted lookup. At such an edge
a waiting close goes first. One check is made at a time, and when the check
logic is free the victim's check goes before the others. The check sets the full flag of every word whose
eight mask bits are all set, and clears the entry's check request, which a
later partial update sets again. A line with a partial word needs nine
updates or more to be full, so only such an entry asks for a check. An OPEN
entry asks once it has had no update for four cycles, lowest entry first, and
a victim with a check request is checked before it is fetched.

The check takes its read cycle at edge *c*, reads the row at *c + 2* and
clears the request at *c + 3*. The mask bits of a live entry only ever get
set, so an update written after the read edge leaves the result true. Such
an update is written at *c + 3* or later, and its request wins over the
clear at the same edge. An
update written at the read edge reads unknown in the bits that it writes
(see Memories), and those bits are taken from the update. A close of the entry
cancels its check, because the entry may be free and taken again before the
result. A line that is filled by partial updates out of order therefore
becomes full at its check, a few cycles after its last update, and leaves as
a full line (review row 21).

Full lines (all eight flags set) are closed without a fetch. A partial line
goes to FETCH only on a flush mark, when its idle stamp passes the timeout, or
when the number of partial OPEN entries reaches the watermark, and never
because entries are short (review row 37). The victim is the partial OPEN
entry with the oldest idle stamp, one at a time. A victim with a check request
(and nine updates or more) stays chosen through its check and goes to FETCH at
the edge after the result if it is still a partial OPEN entry. If the check
found it full, or a close cancelled the check, the next victim is chosen if a
timeout, the watermark or a flush still calls for one. The watermark counts
neither FETCH entries waiting for their fills nor full lines waiting to close,
and it is clamped to ``ENTRIES - 4`` (the interface's *W*). A fetch start
holds off the next choice until that fetch has been taken by ``cwb_south``, so
fetches go four to six edges apart.

When fewer than three entries are free, ``n_update_ready`` holds back every
packet, flushes and other configuration writes included, until lines leave.
A FETCH entry can close once its fill has arrived and a full line at any time,
but each close needs a free write-buffer slot, and only ``s_write`` transfers
free the slots. Partial OPEN entries at the watermark are fetched as usual and
then leave the same way. The clamp keeps the buffer from stalling with
partial lines alone (review row 13).

A sequential stream's newest line is rarely the oldest partial line, and a
line that has an update accepted at least every second edge is never chosen.
When the South write port stalls, though, the stream's full lines wait in OPEN
entries. Counted at the watermark, they passed it while the line being
written was the only partial one, and that line was fetched. A full line
waiting to close frees its entry without a fetch, so the watermark leaves it
out (review row 20). If the stall lasts, such lines take the free entries
until ``n_update_ready`` holds the stream in mid-line. No fetch follows from
the shortage itself, and the timeout fetches the line being written only if
the stall outlasts it. The conditions under which a stream issues no fetch
are given in the interface under Timing that the order leaves free.

A FETCH entry sends a fetch with its index as id and keeps taking updates and
answering lookups. The fetch can wait after the choice, in the fetch register
of ``cwb_evict`` for the tag read port, the fetch guard or the write-buffer
compare, and in the skid register of ``cwb_south`` for ``s_fetch_ready`` or a
taken write of its line. Each of the two registers keeps a flag that a write to
the entry of its fetch sets. A register whose flag is set drops its fetch and
returns the entry to OPEN, ``cwb_south`` at its next ``clk_half`` edge. A full
line then leaves without a fetch, and the next choice waits three edges so that
the watermark term sees the entry counted again. An update accepted at edge *u*
that is written after the entry turned FETCH sets the flag at edge *u + 3*, so
a fetch presented at *u + 6* or later has been dropped for it. That keeps the
interface's 8-edge race bound with two edges to spare. A victim with a check
request turns FETCH at *c + 4* of its check, so an update written at *c + 3* or
*c + 4* can leave it chosen, as the interface's race row allows. Once the fetch
is on ``s_fetch``, the entry stays in FETCH until its fill arrives, even if it
becomes full. An entry index is therefore never in use for two fetches at once.
The entry is closed once its fill is in the fill buffer, and at the line read
the merge takes each byte from the buffer where its mask bit is set and from
the fill otherwise. The merged line waits in its write-buffer slot until the
South write port accepts it. Lines leave in the order in which they closed.
When a slot frees and several lines wait, the line whose fill is in the fill
buffer closes first, and full lines go lowest entry first, except that a line
that its mask-row check finds full can close one edge ahead of a lower entry
made full at that edge.

A fetch of a line is held while the write buffer holds or has reserved a slot
for that line. ``cwb_south`` in turn never presents a fetch of a line while a
write of that line, taken from the core, is not yet accepted on ``s_write``,
and the South partner serves each fetch after every write of its line that it
accepted earlier. Together these make every fill contain every earlier write
of its line. This too was decided after the first plan (review row 16).

South ports
-----------

``cwb_south`` holds the ``clk_half`` registers that drive or capture every
South port, and their handshakes with the ``clk_core`` logic. The fetch and
fill directions each have a port register and a skid register, so they keep
up one transfer per ``clk_half`` cycle although every ready is a register.
The write direction has only its port register, and the next line is offered
once the slot of the previous one is released. With lines waiting and
``s_write_ready`` high, write transfers are therefore exactly four
``clk_core`` edges apart. The 512-bit write line goes from a write-buffer slot
(``clk_core``) into the ``clk_half`` write register, and a fill goes from the
``clk_half`` fill registers into the fill buffer (``clk_core``). Both are
ordinary single-cycle paths between the two clocks (see Clocks).

``half_phase`` is the phase register. It is high in each ``clk_core`` cycle
that ends on a ``clk_half`` rising edge, so a partner on ``clk_core`` can use
it directly as its clock enable. A core reset can stretch one ``clk_half``
cycle, so the partner must follow ``half_phase`` in every cycle rather than
count cycles. (The first plan had ``half_phase``
high in the cycle that begins on a ``clk_half`` edge, which put a partner using
it as an enable one cycle out of phase. That was review row 17.)

Pass-through
------------

``cwb_passthru`` carries ``w_dfi_in`` to ``e_dfi_out`` and ``e_dfi_in`` to
``w_dfi_out`` through two ``clk_nbr`` registers each, with no logic between
them. The first stage sits at the entry edge and the second at the exit edge,
so the only long wire is the one between the stages, which has a whole
``clk_nbr`` period. ``rst_nbr_n`` resets both stages and nothing else.

Model checking
--------------

Before the tag array and the pipelines were written, two Murphi models were
checked at the smallest size at which requests collide. One is the entry life
cycle as messages between the core, ``cwb_south`` and the South partner
(``model/entry_lifecycle.m``), the other the update and lookup pipelines cycle
by cycle (``model/update_lookup_pipeline.m``). Each has broken variants that
must fail. The model-checking document gives what they check, what they leave
out and what had to be decided to write them. A third model counts entries at
the full size of 64 to check that, with the fetch rule above, a stalled update
port can always open again (``model/eviction_progress.m``). It was written in
release 1.2, when a shortage of entries stopped starting fetches.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source and tree
   * - ``clk_core``
     - 938 ps
     - port from the DDR PLL, through the ``clk_core`` test mux at the root
   * - ``clk_half``
     - 1876 ps
     - ICG on the mux output at the root, its own tree beside the
       ``clk_core`` tree
   * - ``clk_nbr``
     - 1876 ps
     - port, the other controller's DFI clock from the same PLL, through its
       own test mux
   * - ``scan_clk``
     - 10 ns
     - port, shift only, selected by both test muxes

``clk_half`` is made at the root of the clock network by an integrated clock
gate on ``clk_core``, right beside the ``clk_core`` test mux. The gate's
enable is the phase register, which toggles on every ``clk_core`` edge, so
``clk_half`` rises on every other ``clk_core`` rising edge and is high for one
``clk_core`` high phase. The SDC defines it as a generated clock on the gate
output with edges 1, 2 and 5 of ``clk_core`` (rise at 0, fall at 469 ps, next
rise at 1876 ps).

A gate deep in the ``clk_core`` tree would have put about 1,100 ``clk_half``
registers three buffer levels below ``clk_core`` sink level (review row 9).
With the gate at the root, ``clk_half`` gets a sibling tree of its own. After
both trees are built, a clock script measures the mean arrival of each clock
at the crossing registers and adds delay at the root of the earlier tree, so
that ``clk_half`` lies within 80 ps of ``clk_core`` there (we aim at 30 ps) at
every corner. The crossings are then ordinary single-cycle paths of 938 ps
with no multicycle exception. The figure held to 80 ps is that of the worst
launch and capture register pair of the crossing paths, in either direction,
where each pair gives the clock arrival at the capture register less that at
the launch register. The flow's clock figures report it at all three corners,
with the two registers and the number of pairs.

The phase register is never held by reset. In the first cycle of a core reset
it is set to the value that closes the gate, and it toggles in every other
cycle, so ``clk_half`` keeps running, divided, through reset and at most one
``clk_half`` cycle is stretched to three ``clk_core`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - mode
     - case analysis
     - clocks
     - checked
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``clk_half``, ``clk_nbr``
     - setup at SS, hold at SS, TT and FF
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` on every tree
     - setup at SS, hold at SS, TT and FF

In ``shift`` both muxes select ``scan_clk`` and every ICG, the ``clk_half``
gate included, is held open by its test enable. The 16 chains never cross
between the ``clk_core`` and ``clk_nbr`` trees. Chains 0 to 13 hold the
``clk_core`` and ``clk_half`` registers, whose trees are balanced together,
and chains 14 and 15 the ``clk_nbr`` registers, so no lockup latch is needed
between the core and neighbour trees. Scan flops are ASAP7 SDFH cells, which
have no reset, so every register that needs a reset uses a synchronous one.

Two groups of clock gates exist for power alone (see Power). Each SRAM port's
clock passes a gate that the port's enable opens (``cwb_sram``), so a port is
clocked only in the cycles that use it. In the workload this took the SRAMs'
Liberty power from 53.5 to 11.0 mW at TT, and the sign-off power from 85.8 to
38.8 mW together with the other changes. The South fill hold and skid gates
(``cwb_south``) open only for a fill that the register will keep, which in the
workload, which has no fills, leaves their 1,036 flops and the tree below
their 16 gates unclocked (South flops 0.92 to 0.23 mW). Both take ``scan_en``
as their test enable, like every other gate, so in shift they are open.

Resets
------

Each reset port passes two synchronizer stages on its own clock and one more
register, which is then replicated. The domain's registers take their reset
values at as many consecutive edges as the port was sampled low, starting at
the third edge after it was first sampled low (interface, Resets). The minimum
length of a reset is what the domain must see in reset, plus an allowance for
the synchronizer.

We add the three edges of synchronizer latency to the length instead of
relying on a pulse passing the synchronizer at full length. The reset ports
are not timed to our clocks, and a fall just before an edge can be sampled one
edge late, so one of the three edges is needed and two are margin. The rule
the integrator checks is then simply the time the port is low.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - what must be cleared
     - ``clk_core`` edges
     - ``clk_nbr`` edges
   * - two ``clk_half`` edges in reset, one ``clk_half`` cycle possibly
       stretched
     - 3
     -
   * - deepest pipeline (lookup, acceptance to response)
     - 4
     -
   * - both pass-through stages
     -
     - 1
   * - held in reset, the largest of the above
     - 4
     - 1
   * - synchronizer and reset register
     - 3
     - 3
   * - minimum length of the reset port low
     - 8
     - 4

The ``clk_core`` minimum of 8 edges keeps one edge more than these need.

The ``clk_half`` registers need two of their own edges in reset. The first
loads their reset values. The second loads every ``clk_half`` register that is
fed by another ``clk_half`` register, or by the ``clk_core`` side of a
crossing, from a register that is already in reset. These registers take
their reset from the synchronizer output as well as from the reset register,
so they are in reset one edge earlier than the rest, at every ``clk_half``
edge from *k + 2* through *j + 2*. Their first edge in reset is *k + 2* or
*k + 3*, depending on the phase. The phase register is forced at *k + 3*, and
when ``clk_half`` rose at *k + 2* the stretched cycle follows, so the second
edge is *k + 5* in both phases, the third ``clk_core`` edge in reset. The
South outputs therefore hold their reset values at every ``clk_half`` edge from
*k + 4*, and the last South transfer is made at the first edge in reset,
*k + 2* or *k + 3*.

At that first edge ``s_fill_ready`` can still be high, because it was loaded
one ``clk_half`` edge earlier, before the synchronized reset was known. It
loads its own reset value there. The fill hold and skid registers take their
reset only at the edges from *k + 2* through *j + 2* at which
``s_fill_ready`` is low, so a fill transferred at the first edge is taken in
normally and dropped at the next edge with the rest of the buffer. A write
transferred there is a complete line, which the partner keeps.

The deepest pipeline is the lookup, four edges from acceptance to response.
Every register that needs a reset (valid bits, tag states, slot, fill and
fetch flags) takes it at every edge in reset, so the pipelines are empty after
the first. A register with no reset, such as a pipeline data register, holds a
value loaded from reset state after at most four edges, which the four-state
simulation checks. Four edges in reset cover both demands.

The two pass-through stages both reset at the same edge, so one edge in reset
clears them. Note that 8 ``clk_core`` cycles and 4 ``clk_nbr`` cycles are both
7.5 ns.

A core reset drops every fetch that is waiting for its fill, but the fill can
still arrive. The South partner offers a fill within 128 ``clk_half`` cycles of
its fetch's acceptance (interface, South ports), which is 256 ``clk_core``
cycles, and the block takes it once ``s_fill_ready`` is high (interface,
Resets) and drops it. Take edges *k* and *j* as in the interface. The last
fetch from before the reset is accepted at edge *k + 3* at the latest, so its
fill is offered, taken and dropped by *k + 259*. At the minimum length *j* is
*k + 8*, which puts that edge at *j + 251*, so a guard of 251 cycles after the
reset would just do. We use 272 cycles, 17 ticks of the 16-cycle timeout
counter, so the guard can be counted on that tick and keeps 21 cycles of
margin. During the guard the block issues no fetch, so
no id from before the reset can meet a new fetch.

Memories
--------

Nine ``fakeregfile_64x64`` macros (8.36 x 28 um, pins on the left edge on M4,
blockage on M1 to M4) hold the eight data words and the masks. Both ports of
every macro are clocked by ``clk_core``, each through a clock gate that its
own enable opens. Above 64 entries they become
``fakeregfile_128x64`` (8.36 x 33.6 um). The kit gives one typical Liberty
view for them, so their delays carry a 10% derate and every figure that
depends on them is an estimate.

The kit's Verilog model has the wrong ports, so we write our own behind
``cwb_sram``. We assume of the macro only this. When a row is read and written
at one edge, the bits not being written read their stored value and the
written bits read as unknown. Our model returns unknown for the written bits,
so any logic that used them would fail in simulation. The lookup therefore
forwards every bit that is written at its read edge (see Lookup path), and the
first plan's reliance on a same-edge read of the mask row was review row 3.

Size
----

``ENTRIES`` sets the size. 64 are planned, and 40 to 80 are accepted after the
first synthesis, with 128-row macros above 64. The planned size is about
48,000 instances, counted as cells of the routed netlist without fill, tap and
decap cells.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - unit
     - flip-flops (plan)
     - what they hold
   * - tag array and flags
     - 3,350
     - about 52 bits per entry (tag, state, full flags, check request,
       update count, idle stamp, flush mark)
   * - pass-through
     - 1,088
     - two stages of 288 and 256 bits
   * - South, fill buffer and write buffer
     - 3,700
     - the ``clk_half`` port and skid registers (about 2,200 bits), one fill
       line, two write-buffer lines with addresses
   * - pipelines, ingress and eviction
     - 800
     - stage registers of the update and lookup pipelines, configuration
   * - total
     - 8,950
     -

With about 30,000 other cells after repair, we expect 35,000 to 40,000 cells
(plan), short of the planned size. At the first synthesis the count is taken,
projected to a routed count, and ``ENTRIES`` is set within 40 to 80 to come
nearest 48,000. If 80 entries still fall short, the planned size is corrected.
No logic is added to reach a size.

The projection starts from the synthesized cell count. To it we add the
buffers and resized cells that repair adds at the trial placement, one clock
buffer for about every 20 clock sinks, and hold buffers up to the 8% area
bound (about 480 um\ :sup:`2`, or 6,500 ``BUFx2`` cells, an upper bound).
Once a routed run exists, its ratio of routed to synthesized cells replaces
these allowances.

Floorplan
---------

The outline is 1.3:1 wide and sized for 52% utilization, which counts standard
cells and macros over the core area and is measured on the final layout by our
own script. The width has a second bound, from the macro row and the two
pass-through columns beside it. The trial outline comes from the first
synthesis, and the outline is fixed from measured area at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - quantity
     - value
     - derivation
   * - standard cells after repair
     - 6,000 um\ :sup:`2` (plan)
     - 8,200 SDFHx1 at 0.36 um\ :sup:`2` and about 30,000 cells at about
       0.1 um\ :sup:`2`
   * - macros
     - 2,107 um\ :sup:`2`
     - 9 x 8.36 x 28 um
   * - core from area
     - 15,600 um\ :sup:`2`, 142 x 110 um (plan)
     - (6,000 + 2,107) / 0.52, at 1.3:1
   * - macro row
     - 146.5 x 28 um
     - nine macros (75.2 um), five 12.96 um pin channels, three 2.16 um gaps
       between macro backs
   * - core width from the row
     - at least 162.5 um
     - the row and two 8 um pass-through columns
   * - core from the row
     - at least 20,300 um\ :sup:`2`
     - 162.5 x 125 um at 1.3:1, which is 52% once cells reach
       8,450 um\ :sup:`2`
   * - trial core
     - 168.3 x 129.1 um
     - first synthesis, with allowances for the scan swap, repair, hold
       buffers, clock trees and taps
   * - M6 tracks over the row
     - 437
     - 28 um at the 64 nm M6 pitch

At the planned cell area the row would not fit, so the outline is set by
whichever bound is larger. If the measured area at RTL freeze gives an outline
narrower than 162.5 um, the row is split into two rows of five and four macros,
83 and 62 um wide.

Outline at release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the specified 52% utilization of the core by
standard cells, taps and SRAMs; the area fixes the outline, not the reverse.
It is derived from the final layout of release 1.0 (the fourth full pass),
which has 7,642.5 um\ :sup:`2` of standard cells, 93.7 um\ :sup:`2` of taps
and 2,106.7 um\ :sup:`2` of SRAM, 9,842.9 um\ :sup:`2` in all:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - core area at 52%
     - 9,842.9 / 0.52 = 18,929 um\ :sup:`2`
   * - rows
     - 445 rows of 0.27 um, 120.15 um; the core's 1.3:1 then asks for a width
       of about 157.5 um
   * - sites
     - 18,929 / 120.15 = 157.54 um, so 2,917 sites of 0.054 um, 157.518 um
   * - core
     - 157.518 x 120.150 um, 18,925.8 um\ :sup:`2`, 52.01% at release 1.0's
       area
   * - pin margin
     - 38 sites (2.052 um) on the West and East sides and 8 rows (2.16 um) on
       the South and North sides, as before, for the pins and the ring of
       taps
   * - die
     - 161.622 x 124.470 um, 20,117 um\ :sup:`2`, 1.298:1

The die area must lie from 19,950 to 20,300 um\ :sup:`2`, which is 52.45% to
51.5% at release 1.0's area. The floorplan check judges a final layout's
utilization against 52% within half a point (51.5% to 52.5%).

Release 1.0 kept the outline fixed at RTL freeze from the third full pass
(7,339 um\ :sup:`2` of cells, a 159.732 x 122.850 um die), and the mask-row
checks of review rows 19 to 33 then added about 300 um\ :sup:`2` of cells, so
its final layout filled 53.4% of the core. Release 1.1 changes no RTL; only
the outline and what follows from it moved.

Everything else follows the outline by query in the flow: the macro row and
its channels, the pins of the four interfaces, the pass-through columns, the
power straps and their pitch, the tap grid and the clock tree roots.

The nine macros stand upright in one row a little south of the core centre
(its centre at 45% of the core height), from West to East w0 w1, w2 w3, mask,
w4 w5, w6 w7. Each pair faces across a shared pin channel, the West macro
mirrored (MY) and the East one in R0, and the mask macro has a channel of its
own on its pin side. A channel carries the 416 signal pins of its pair out on
M3 and M5, which have about 360 and 270 tracks across it, and its rows, about
10 um between the halos, take the macros' input buffers. Channel rows are
shorter than the tap distance, so they get tap cells of their own. The mask
macro is in the middle because every update, lookup and line read uses it
together with one data word.

The North band, above the row, holds the ingress, the tag array with both
search ports, the update and lookup pipelines and the eviction control. It
carries the larger part of the logic, which is why the row sits south of the
centre. The South band holds the merge, the fill and write buffers and the
South registers along the South edge. The West and East columns hold the
pass-through stages. Each column has 544 flip-flops, about 200 um\ :sup:`2`,
which at 50% would need about 3 um over the whole height, and we keep 8 um so
that the bus buffers fit beside them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - pins
     - layers
     - placement
   * - North
     - 246
     - M5, M7
     - clock, reset and test pins (scan included) at the middle, the update
       port to the West of them, the lookup port, ``n_idle`` and
       ``half_phase`` to the East
   * - South
     - 1,090
     - M5, M7
     - fill and write data bits side by side from West to East, so that each
       word's pins lie under its macro, and the control pins of the three
       ports in the middle under the mask macro
   * - West
     - 544
     - M4, M6
     - spread over the whole height
   * - East
     - 544
     - M4, M6
     - spread over the whole height, each bit at the height of its West pin

The South count is for ``ENTRIES`` of 64 and grows by two with 7-bit ids. On
the trial outline the South pins are about 155 nm apart, 310 nm on each layer.

M7 is vertical, so the 544 pass-through nets cross the die on M6, and on M4 in
the logic bands. Over the macro row M1 to M4 are blocked and M6 is the only
free horizontal layer, with 437 tracks. With the West and East pins spread over
the whole height and every bit's two pins at one height, the nets run straight
across, and about 120 of them (plan) cross over the row. That leaves more than
two thirds of its M6 tracks free. M6 power straps are kept out of the row to
keep those tracks.

Power grid
----------

The followpins are on M1 and M2. Straps run on M5, also over the macros to
reach their M4 supply rails, and sparsely on M6, kept out of the macro row.
M7 serves only as a via landing between M6 and M8, and the main mesh is on M8
and M9, where the block's supply pins are. Signals use M1 to M7 only.

The static IR drop limit is 3% of the supply per rail, 21 mV at the typical
0.7 V, with 1.2 mW per macro. That is 1.7 mA per macro and 15.4 mA for the
nine, drawn through the M5 straps over the row into each macro's M4 rails. The
3% is the block's share, counted from its M9 pins, since the chip grid's own
drop adds to it.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - ``clk_core``
     - ``clk_half``
     - ``clk_nbr``
   * - insertion delay, at most
     - 350 ps
     - 420 ps
     - 350 ps
   * - skew within the domain, at most
     - 80 ps
     - 80 ps
     - 80 ps
   * - ``clk_half`` against ``clk_core`` at the crossing registers
     - 80 ps (aim 30 ps)
     -
     -

The ``clk_core`` tree carries the flip-flops, the ICGs and the 18 macro clock
pins. Clock gates sit on wide registers with a shared enable (write-buffer and
fill slots, South and crossing registers, pipeline data registers, tag
entries). The tree builder balances gated branches only coarsely, so skew is
measured on the first tree, and gates are grouped where it exceeds the target.
The six line registers of 512 bits or more (the fill buffer, both slot data
registers, the South write, fill and fill skid registers) have one gate for
each 64-bit word. On the first full pass each of them had a single gate,
which needed four buffer levels below it and set the insertion delay at
431 ps at SS. The flow builds the muxes and gates in SLVT. Each SRAM port
has a clock gate of its own (see Power), placed beside the macro pins once the
tree is built and fed from the net above the nearest leaf buffer, so the
macro is clocked close to the depth of the registers and its 50 fF of clock
pins stay off the leaf nets. After the tree, each leaf buffer is sized by its
load (see Power).
The ``clk_nbr`` tree is a balanced trunk from the middle of the North edge to
the two edge columns. Clock wires are estimated at M5 resistance.

Power
-----

Release 1.2 reads 85.84 mW at TT in functional mode on the testbench's
workload run, the sign-off figure. Three quarters of it is the SRAMs, and
almost all of that is their clock pins. The kit's Liberty charges 1.345 pJ at
each edge of ``wclk`` and ``rclk`` whether or not the port is enabled, and
the specification's limits add a fixed 1.2 mW for each macro. The breakdown
by unit and cell class is in the run record of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part, release 1.2 at TT
     - mW
     - what sets it
   * - SRAMs, Liberty
     - 53.5
     - 51.7 of it at the clock pins, both ports of all nine macros clocked
       in every cycle
   * - SRAMs, fixed part
     - 10.8
     - 1.2 mW a macro, the specification's figure
   * - clock network
     - 9.7
     - 929 tree buffers, all ``BUFx24``, 9.2 of it
   * - flops (8,905)
     - 7.0
     - their clock pins; 4,764 flops sit behind a clock gate
   * - combinational, repair, hold and port cells
     - 4.8
     - data switching; the 4,302 hold buffers take 0.24
   * - total
     - 85.8
     - leakage 1.35, of which the SRAMs take 1.16

The data SRAMs are written in 12% of the cycles and read in 14%, and the
mask SRAM is read in 27%. Each port now gets its own clock gate in
``cwb_sram``, whose enable is the port's enable, so a port is clocked only in
the cycles that use it. A port with its enable low leaves the array as it was
and makes the next read data unknown, so nothing that the design uses
changes. This should remove about 42 mW. The mask SRAM's write port is
enabled in 99% of the cycles and gains nothing, but keeps the same wrapper.
The gates take the place of the SRAM clock buffers of release 1.2, beside the
macro pins and fed from the net above the nearest leaf buffer. They are
``ICGx4``, because an ``ICGx2`` drove its pin 34 ps later than the old
buffer at SS (review row 46).

The South fill hold and fill skid registers (1,036 flops on ``clk_half``)
were loaded whenever they had room, so their gates never closed. They now
load only a fill that they will keep. In a workload without fills that saves
the 0.7 mW of their flops and the 1.7 mW of the tree below their 16 gates
(review row 48).

The tree builder uses one buffer for every level. After the tree is built,
each leaf buffer takes the smallest of ``BUFx12f``, ``BUFx16f`` and
``BUFx24`` whose register clock pins stay within 42 ps at SS with placement
parasitics (release 1.2's worst pin read 49.7 ps there and 53.9 ps at TT on
the routed layout, against the 60 ps limit). ``BUFx16f`` and ``BUFx12f``
take about 35% and 55% less internal power than ``BUFx24``, which should save
1 to 2 mW, and about 0.1 to 0.2 um\ :sup:`2` a leaf.

After the last timing ECO, a leakage recovery stage moves cells with setup
slack at SS one threshold voltage up (SLVT to LVT, LVT to RVT). Every path
through a moved cell and through the drivers of its inputs keeps 30 ps of
setup slack at SS, well above the few ps by which the flow's extraction and
sign-off's have differed. Clock cells and registers stay as they are, because
a register's clock pin load changes by about 3% a step and would move the
clock arrival of its whole leaf. Later sessions undo any swap that takes a
path below its margin at FF (hold, both modes) or at SS (setup, both modes).
Leakage is small at TT, so this matters mostly at SS, where the standard
cells' leakage outside the clock network falls by about a fifth.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - risk and where it is checked
   * - SRAM port gates
     - The enables now meet the gate's setup one tree level above the macro
       pins, about 28 ps earlier than the macro's own setup, and release
       1.2's worst ``ren_in`` had 27.9 ps at SS (review row 47). The gate
       clocks the macro pins about 11 ps later than the old buffer at SS and
       3 ps at FF, which the SRAM read paths and the hold of the macro inputs
       at FF (50 ps needed) lose. Setup at SS and hold at FF in both modes,
       at sign-off.
   * - South fill enables
     - The enables now depend on ``s_fill_valid``, a South input with an
       880 ps budget inside the block. Gating setup at SS.
   * - leaf sizing
     - Slower leaves add delay below some leaves and not others, which moves
       skew, insertion, the ``clk_half`` crossing figure and the port skew of
       the port registers. Clock slew at TT must stay within 60 ps. The
       crossing balance and hold repair run after it. The cell area drops,
       which lowers utilization toward the 51.5% floor of the floorplan check.
   * - leakage recovery
     - Setup at SS loses the margin that the stage keeps. Hold only gains.

Timing budgets
--------------

Setup uncertainty is 3% of each period (28 ps on ``clk_core``, 56 ps on
``clk_half`` and ``clk_nbr``), hold uncertainty 8 ps, and derates 5% early and
late. All port budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - budget inside the block
   * - North input to first register
     - 938 - 420 - 28 = 490 ps, less OCV
   * - register to North output, ``half_phase``
     - 938 - 420 - 28 = 490 ps, less OCV
   * - South input and output
     - 1876 - 940 - 56 = 880 ps
   * - West and East input and output
     - 1876 - 1030 - 56 = 790 ps
   * - pass-through stage to stage
     - 1876 - 56 = 1820 ps, across the die
   * - ``clk_core`` to ``clk_half``
     - 938 - 56 - crossing skew, register to register
   * - ``clk_half`` to ``clk_core``
     - 938 - 28 - crossing skew, register to register
   * - SRAM read to register
     - 938 - 240 - 28 - 35 - 12 = 623 ps, less OCV

A ``clk_core`` launch can be one ``clk_core`` period before the next
``clk_half`` edge, and a ``clk_half`` launch one period before the next
``clk_core`` edge, so both crossings get 938 ps. The core-to-half row carries
``clk_half``'s 56 ps uncertainty, not 28 ps (review row 14). The SRAM row takes
the macro's 218 ps clock-to-output with the 10% derate (240 ps) and the
capture scan flop's setup of about 35 ps at SS, and the port gate in front of
each macro clock pin clocks it about 12 ps after the registers' depth (review
row 46). That leaves about 620 ps for wire, mux and merge before their own 5%
derate. The trial placement aims at a
worst setup slack at SS no worse than 5% of the period, with scan flops, clock
gates, OCV and uncertainty in.

ECO 1 (release 1.2)
-------------------

ECO 1 removed the free-entry term from the fetch decision. It was first
applied in release 1.2, as a functional ECO on the routed layout of release
1.1, whose RTL it left unchanged, and from release 1.3 on it is part of the
RTL. It adds
no port and changes no timing window of the interface. The only change seen at
the ports is that a partial line is no longer fetched because entries are
short.

In release 1.1 a partial line was also fetched when fewer than four entries
were free and no full OPEN line waited to close. That free-entry term counted
FETCH entries as taken. With slow fills and random partial traffic, once three
or fewer entries were free it fetched every partial line, one after the other,
before any fill returned, although the pending fills would have freed enough
entries. A sequential stream held in mid-line by ``n_update_ready`` in that
traffic then had its own line fetched, which the requirement that a sequential
stream issues no check-line reads forbids (review row 37). Counting FETCH
entries as free would leave the term nothing to do below the clamped
watermark, so ECO 1 removed it. Since then ``cwb_evict`` starts a fetch only
on a flush mark, the timeout or the watermark, and the free count no longer
leaves the tag array.

The term was first added for review row 13. There the watermark is set above
``ENTRIES``, the timeout is long and the buffer fills with partial lines, so
the next update stalls and a flush packet waits behind it. The clamped
watermark alone clears this case. A stall holds every packet, not only updates
to new lines. Once it has lasted three edges no update is in flight, so it
lasts only while at most two entries are free (interface, Update port). At 64 entries that is 62 entries in use or more.
If 60 or more of them are partial OPEN entries, the watermark, which the clamp
holds at 60 or below, moves them to FETCH one at a time. Otherwise at least
three are FETCH entries, full OPEN lines or CLOSED entries. A CLOSED entry is
free at its line read, and the other two close into a write-buffer slot, a
FETCH entry once its fill has arrived. The South partner must return every
fill within 128 ``clk_half`` cycles, and each ``s_write`` transfer frees a
slot. So as long as writes are accepted these entries leave, the free count
climbs back to three, and updates flow again without a flush or a timeout.
While the South write port is stalled, the write buffer fills and then
nothing leaves, so the port stays closed with or without the term, which could
only add FETCH entries that need a slot too.

The clamp leaves two entries of margin. With only partial lines in the buffer
and no fetch under way, a stall that lasts needs ``ENTRIES - 2`` partial lines,
so any clamp up to ``ENTRIES - 2`` clears it, and ``ENTRIES - 1`` would stall
the port for good. The entry-count model checks this at 64 entries, with the
write buffer, the fill buffer and the fetch hold, and its broken variants
show the stall for an unclamped watermark and for ``ENTRIES - 1`` (*Protocol
models*, Entry-count model).

Known risks
-----------

* The 512-bit South crossings run both ways between ``clk_core`` and the
  later, divided ``clk_half``. Core-to-half paths fail hold at FF while
  half-to-core paths are setup-critical at SS, and padding a thousand bits for
  hold eats the 8% hold-buffer budget. The root-delay matching is what keeps
  both in range, so the crossing difference is measured at all three corners
  after the first tree.
* Hold at FF also binds at the macro inputs (50 ps). The port gates clock the
  macro pins a few ps after the registers' depth, so hold there is repaired
  after the tree like any other.
* In ``shift``, ``scan_clk`` runs through all three trees, so every chain link
  between registers on different trees is a hold check at FF against the full
  difference between the trees. The ``clk_nbr`` chains are kept apart for
  this reason, and the ``clk_core`` and ``clk_half`` trees are balanced
  together.
* The pass-through crosses over the macro row on M6 only. About 120 of 437
  tracks are planned, which holds only while the West and East pins stay
  spread over the whole height and no M6 strap enters the row.
* The macro row and the pass-through columns set a width of at least
  162.5 um. An outline fixed narrower than that at RTL freeze splits the row,
  which moves the pass-through crossing and the merge wiring.
* SRAM timing rests on a typical-only view, so every SRAM figure is an
  estimate.
