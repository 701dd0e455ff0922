Island-CWB interface
====================

This document gives what can be seen at the ports of ``island_cwb`` and in its
configuration registers, cycle by cycle, so that a testbench or a neighbouring
block can be checked against it. The block collects check-bit updates into
64-byte check lines, answers lookups for buffered check bytes, and carries the
neighbouring controller's DFI buses across.

Cycles and edges
----------------

Edge *n* is a rising edge of ``clk_core``. A transfer on a valid/ready port is
*accepted at edge n* when valid and ready are both high at that edge. A signal
"at edge n" is its value sampled at that edge. South ports are sampled only at
``clk_half`` rising edges, which are every other ``clk_core`` edge. The
pass-through ports use ``clk_nbr`` edges.

``ENTRIES`` is the number of buffer entries (64 unless the top is built with
another value, 40 to 80 allowed). ``ID_BITS`` is ``$clog2(ENTRIES)``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - buffer clock, 938 ps
   * - ``clk_nbr``
     - in
     - 1
     -
     - neighbour DFI clock, 1876 ps, from the same PLL as ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - buffer reset, active low, synchronized on the block
   * - ``rst_nbr_n``
     - in
     - 1
     - clk_nbr
     - pass-through reset, active low, synchronized on the block
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` on every clock tree; static
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; static in each mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - one bit per scan chain
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - one bit per scan chain
   * - ``n_update_valid``
     - in
     - 1
     - clk_core
     - update or configuration packet offered
   * - ``n_update_ready``
     - out
     - 1
     - clk_core
     - packet can be accepted
   * - ``n_update_config``
     - in
     - 1
     - clk_core
     - 1: the packet is a configuration write
   * - ``n_update_line``
     - in
     - 24
     - clk_core
     - check-line address
   * - ``n_update_word``
     - in
     - 3
     - clk_core
     - 64-bit word of the line; register address for a configuration write
   * - ``n_update_data``
     - in
     - 64
     - clk_core
     - check bits; byte *b* is bits ``8b+7:8b``; register value for a
       configuration write
   * - ``n_update_mask``
     - in
     - 8
     - clk_core
     - byte enables of ``n_update_data``
   * - ``n_lookup_valid``
     - in
     - 1
     - clk_core
     - lookup offered
   * - ``n_lookup_ready``
     - out
     - 1
     - clk_core
     - lookup can be accepted
   * - ``n_lookup_line``
     - in
     - 24
     - clk_core
     - check-line address
   * - ``n_lookup_word``
     - in
     - 3
     - clk_core
     - word of the line
   * - ``n_response_valid``
     - out
     - 1
     - clk_core
     - lookup response, four edges after the lookup was accepted
   * - ``n_response_hit``
     - out
     - 1
     - clk_core
     - the line is held in the buffer
   * - ``n_response_data``
     - out
     - 64
     - clk_core
     - buffered bytes of the word, zero where the mask is 0
   * - ``n_response_mask``
     - out
     - 8
     - clk_core
     - 1 for each byte that the buffer holds
   * - ``n_idle``
     - out
     - 1
     - clk_core
     - nothing buffered and nothing outstanding
   * - ``half_phase``
     - out
     - 1
     - clk_core
     - high in each ``clk_core`` cycle that ends on a ``clk_half`` rising edge
   * - ``s_fetch_valid``
     - out
     - 1
     - clk_half
     - check-line read request
   * - ``s_fetch_ready``
     - in
     - 1
     - clk_half
     -
   * - ``s_fetch_line``
     - out
     - 24
     - clk_half
     - line to read
   * - ``s_fetch_id``
     - out
     - ID_BITS
     - clk_half
     - tag to return with the fill
   * - ``s_fill_valid``
     - in
     - 1
     - clk_half
     - returned check line
   * - ``s_fill_ready``
     - out
     - 1
     - clk_half
     -
   * - ``s_fill_id``
     - in
     - ID_BITS
     - clk_half
     - ``s_fetch_id`` of the request
   * - ``s_fill_data``
     - in
     - 512
     - clk_half
     - the line as DRAM holds it; byte *b* is bits ``8b+7:8b``
   * - ``s_write_valid``
     - out
     - 1
     - clk_half
     - full check line to DRAM
   * - ``s_write_ready``
     - in
     - 1
     - clk_half
     -
   * - ``s_write_line``
     - out
     - 24
     - clk_half
     -
   * - ``s_write_data``
     - out
     - 512
     - clk_half
     - all 64 bytes of the line
   * - ``w_dfi_in``
     - in
     - 288
     - clk_nbr
     - eastward DFI bus from the West neighbour
   * - ``e_dfi_out``
     - out
     - 288
     - clk_nbr
     - eastward DFI bus to the East neighbour
   * - ``e_dfi_in``
     - in
     - 256
     - clk_nbr
     - westward DFI bus from the East neighbour
   * - ``w_dfi_out``
     - out
     - 256
     - clk_nbr
     - westward DFI bus to the West neighbour

Byte *b* of word *w* is byte ``8w + b`` of the 64-byte line, and bits
``64w+8b+7:64w+8b`` of ``s_fill_data`` and ``s_write_data``.

Update port
-----------

A packet is accepted at an edge where ``n_update_valid`` and ``n_update_ready``
are both high. The block accepts one packet per edge and takes nothing from
the port at other edges, so an offer that is not accepted may be withdrawn or
changed. ``n_update_ready`` is high at edge *n* when the buffer is out of
reset and at least three entries are FREE after edge *n - 1*, or at least
four if an update with a byte enable accepted at edge *n - 3* joined an entry
that its line already held. The
three entries are for the updates accepted at *n - 2*, *n - 1* and *n*, each
of which may take one, so an accepted update is never held back and never
lost. With free entries it stays high, which gives one update per cycle.

An update with ``n_update_config`` low writes the bytes of ``n_update_data``
whose enables are set into word ``n_update_word`` of line ``n_update_line``.
An update with no enable set is accepted and dropped at the input register.
It takes no entry, ends no run of parts and is no update of its line. A line
is *full* when all 64 of its byte-valid bits are set, however the updates set
them, and a full line is sent to DRAM without a fetch. A word written in
parts by updates in a row counts as soon as the parts cover it. A line whose
last bytes came otherwise is found full by a check of its mask row, made once
the line has had nine updates or more and no update for four cycles, or when
it is chosen for a fetch.

Configuration registers
-----------------------

A packet with ``n_update_config`` high writes register ``n_update_word`` with
the low bits of ``n_update_data``. Line and mask are ignored. Packets act in
the order in which they are accepted, so an update accepted after a
configuration write is handled under the new value, and one accepted before it
under the old one. Registers cannot be read. A write to an unused address is
accepted and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - address
     - name
     - bits
     - reset
     - function
   * - 0
     - ``WATERMARK``
     - 6:0
     - 48
     - the watermark *W* is the smaller of this value and ``ENTRIES - 4``;
       a partial line is fetched when the number of partial OPEN entries,
       not counting full lines that wait to close, is *W* or more, so at 0
       every partial line is fetched, oldest first; a line whose last bytes
       came from updates not in a row counts as partial until its mask-row
       check
   * - 1
     - ``TIMEOUT``
     - 7:0
     - 64
     - a partial line is fetched when it has had no update for more than
       ``TIMEOUT`` ticks of 16 ``clk_core`` cycles; 0 disables the timeout
   * - 2
     - ``FLUSH``
     -
     -
     - any write starts a flush: every line that holds an update accepted
       before the flush packet leaves the buffer, and a partial line that
       has an update accepted at least every second edge leaves only once
       its updates pause
   * - 3 to 7
     -
     -
     -
     - unused

Eviction picks one partial line at a time, the OPEN line with the oldest last
update. Lines idle for 4,095 cycles or more count as equally old, and among
them the lowest entry goes first. During a flush, the lines that hold updates
accepted before the flush packet go ahead of the others. Fetches go one at a
time, and while a next victim is due and ``s_fetch_ready`` is high, each is
accepted four to six edges after the one before it. A timeout is detected
within one tick, so a line with no update for ``16 * TIMEOUT + 32`` cycles
has been chosen unless the fetch port or the fetch ordering rule below holds
it, or lines ahead of it are still being fetched. A victim that needs a
mask-row check is checked first. If the check finds it full, it leaves as a
full line, and the next victim is chosen only if a timeout, the watermark or
a flush still calls for one. No line is chosen because entries are short.
With ``TIMEOUT`` at 0, no flush, and fewer partial OPEN entries than *W* at
every edge, no line is fetched at all, however few entries are free.

Lookup port
-----------

A lookup is accepted at an edge where ``n_lookup_valid`` and
``n_lookup_ready`` are both high. Its response is on the ports at the fourth
edge after it: a lookup accepted at edge *t* gives ``n_response_valid`` high at
edge *t + 4*. One lookup can be accepted at every edge, and the responses
come in the same order. As on the update port, an offer that is not
accepted may be withdrawn or changed.

For each byte of the word, the response shows the last update accepted before
the lookup, that is at edge *t - 1* or earlier. Where the line is held, in an
entry or in the write buffer, is taken as it stands between edges *t* and
*t + 1*, so a lookup accepted one edge before its line closes answers from the
entry, with the entry's mask. Updates accepted at edge *t*
or later are not seen. An update is seen as a whole or not at all, never in
part.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - line found
     - hit
     - mask and data
   * - nowhere in the buffer
     - 0
     - mask 0, data 0
   * - in an entry being filled (OPEN or FETCH), not in the write buffer
     - 1
     - the bytes written since the line entered the buffer; other bytes 0
   * - in an entry being filled and in the write buffer
     - 1
     - mask ``8'hFF``; the entry's bytes over the youngest write-buffer copy
   * - only closed, or only in the write buffer
     - 1
     - mask ``8'hFF``; the youngest write-buffer copy

A line in the write buffer is always complete, because a partial line is
merged with its fill before it gets there. When ``n_response_valid`` is low,
``n_response_hit``, ``n_response_mask`` and ``n_response_data`` are zero.

``n_lookup_ready`` is high while the buffer is out of reset, with one
exception. A line that is ready to leave waits for an edge at which no lookup
is accepted. A mask-row check waits in the same way. When either waits and three lookups
in a row have been accepted, ``n_lookup_ready`` is low for one cycle, so that
it can go, and a waiting close takes that cycle first. A line that a check
finds full is ready to leave three edges after the check, so it can close at
the fourth. Lookups therefore never wait more than one cycle, and a line read
never waits more than four. A check waits four cycles for each close ahead of
it and for each check ahead that finds its line full, and six for each check
ahead that does not.

Line life cycle
---------------

A line enters the buffer with its first update, which takes a FREE entry
(OPEN). Updates to an OPEN or FETCH entry of the same line join it.
Back-to-back updates to a new line share one entry, because the tag written
by the first is visible to the next update at once.

A full line is *closed*, at an edge at which no lookup is accepted. The close
reserves one of the two write-buffer slots and records the line there. Two
edges later the line is read from the SRAMs, its entry becomes FREE, and the
line is loaded into the slot. An update accepted after the close allocates a
new entry for the same line, which leaves later.

A partial line chosen for eviction, on the timeout, on the watermark or by a
flush, goes to FETCH and sends ``s_fetch_line`` with ``s_fetch_id`` equal to
its entry index. It goes on taking updates and answering lookups. Until the
fetch is presented on ``s_fetch``, an update written to the entry returns it to
OPEN and withdraws the fetch inside the block, so the line leaves as a full
line if that update completed it, and is chosen again by age otherwise. A line
chosen with a check request goes to FETCH at the edge after its check result,
and an update accepted during its check can leave it chosen (Timing that the
order leaves free). Once its fetch is presented, the entry stays in FETCH until
its fill has arrived, even if it becomes full meanwhile, so an entry index is
never in use for two fetches at once. It is closed once its fill has arrived,
and at the line read each byte is taken from the buffer where its mask bit is
set and from the fill otherwise.

Lines leave through ``s_write`` in the order in which they were closed. A line
closed at edge *c* is on ``s_write`` from the first ``clk_half`` edge at or
after *c + 6*, or from the fourth edge after the ``s_write`` transfer of the
line ahead of it if that is later. When more lines wait to close than
write-buffer slots are free, a line whose fill has arrived closes first, and
full lines close lowest entry first, except that a line that its mask-row check
finds full can close one edge ahead of a lower entry made full at that edge. A
full line can therefore wait for as long as fills keep taking the slots that
``s_write`` frees.

While too few entries are free (Update port), ``n_update_ready`` stays low for
every packet, configuration writes and flushes included, until lines leave and
free their entries. The block starts no fetch to make room. A FETCH entry can leave
once its fill has arrived and a full line at any time, but each close takes a
write-buffer slot, and only an ``s_write`` transfer frees one. The stall
therefore ends through fills and ``s_write`` transfers. If the partial OPEN
entries are at the watermark, its fetches go on as usual and their lines
leave the same way. *W* is ``ENTRIES - 4`` at most, and a lasting stall with
only partial lines in the buffer needs ``ENTRIES - 2`` of them, so such a
stall always reaches the watermark. Updates therefore resume without a flush
or a timeout as long as the South partner accepts fetches, returns its fills
and accepts writes. Once both slots are taken, the stall lasts as long as
``s_write_ready`` stays low.

Requests that meet on one line
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - update and lookup of one word accepted at the same edge
     - the lookup does not see the update
   * - update accepted one edge before a lookup of the same word
     - the lookup sees all of the update's bytes
   * - lookup accepted one edge before an update of the same word
     - the lookup does not see the update
   * - two updates of one word at consecutive edges
     - both apply, the later one wins where both enable a byte
   * - back-to-back updates to a line not in the buffer
     - the first allocates an entry, the second joins it
   * - update to a line that is being closed at edge *c*
     - an update accepted at edge *c - 2* or earlier is in the line that
       leaves; one accepted at *c - 1* or later, which resolves after the
       close, starts a new entry for the line
   * - lookup of a FETCH line
     - the entry's bytes, as for an OPEN line
   * - lookup of a CLOSED line, or of a line only in the write buffer
     - the complete line from the write buffer, mask ``8'hFF``
   * - one line in both write-buffer slots
     - lookups see the younger copy; South writes the older one first
   * - fetch of a line that the write buffer holds or has reserved
     - the fetch is held until that write has been accepted on ``s_write``
   * - a fill whose id has no entry in FETCH
     - accepted and dropped
   * - a fill that returns after a core reset
     - accepted and dropped, because no entry is in FETCH for it
   * - update and configuration write in the same stream
     - acted on in the order accepted
   * - flush with updates still arriving
     - lines holding updates accepted before the flush packet leave; later
       updates may stay buffered

``n_idle`` is high when the buffer is out of reset, every entry is FREE, both
write-buffer slots are empty, no fetch accepted since the last core reset is
waiting for its fill, the fill buffer is empty and no update is in the
pipeline. After a flush with no further updates, ``n_idle`` rises once the
last line has been accepted on ``s_write``, within the window given under
Timing that the order leaves free. ``n_idle`` is low during a core reset.

Timing that the order leaves free
---------------------------------

Some events inside the block are seen at the ports only within a window. The
testbench accepts any outcome inside these windows, and the data bytes are
always exact.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - window
   * - close of a line that is full, or whose fill has arrived
     - within 20 edges of the later of that event, the ``s_write`` transfer
       that freed the slot that the line takes, and the previous close, where
       every word
       of the line was written whole by one update; a line that needs a
       mask-row check closes after it, and the check has no bound of its own
       while other entries wait for theirs
   * - lookup near the ``s_write`` transfer of its line
     - a lookup accepted from 2 edges before to 3 edges after the transfer
       may return the write-buffer copy or miss; both are right, because
       DRAM holds the line from the transfer on
   * - ``n_lookup_ready`` low
     - only at an edge that follows three edges in a row with an accepted
       lookup, and never at two edges in a row
   * - ``n_idle``
     - low at edge *n* while an update with a byte enable accepted at
       *n - 3* or earlier has not left on ``s_write``, or a fetch accepted
       since the last core reset, at *n - 3* or earlier, has no fill; high by
       the fourth edge after the last ``s_write`` transfer, once nothing else
       is held and no packet or fill has been accepted for 10 edges
   * - timeout fetch, with ``s_fetch_ready`` high
     - accepted on ``s_fetch`` between ``16 * TIMEOUT - 2`` and
       ``16 * TIMEOUT + 40`` edges after the line's last update, plus six
       edges for every line ahead of it, flush victims and lines whose
       timeout came earlier, that is not yet fetched when its own timeout
       comes, where neither the line nor a victim chosen before it needs a
       mask-row check
   * - watermark fetch, with ``s_fetch_ready`` high
     - accepted within 24 edges of the update or configuration write that
       reaches the watermark, plus six edges for every fetch that an earlier
       reach still owes, where neither the victim nor one chosen before it
       needs a mask-row check; the 24 edges count from edge *j + 272* instead
       if that is later, and from the ``s_write`` transfer of the victim's
       line if the fetch ordering rule holds the fetch; an update reaches the
       watermark when it brings the partial OPEN entries from *W - 1* to *W*,
       and a ``WATERMARK`` write when it sets *W* at or below their number
   * - fetch guard after a core reset
     - ``s_fetch_valid`` low at every ``clk_half`` edge through *j + 272*
   * - update with no byte enable
     - none, because it is dropped at its input register, takes no entry,
       ends no run of parts and is no update of its line (Update port)
   * - update that races the eviction choice of its line
     - an update accepted up to 8 edges before the line's fetch is first
       presented on ``s_fetch`` may leave the line chosen; for a line chosen
       with a check request, so may any update accepted during its check

A sequential stream fills consecutive lines one after the other, in whole
words or in parts of words. A shortage of entries or a stalled South write
port never fetches its lines by itself. The stream issues no fetch, also while
``n_update_ready`` holds it back, as long as all of these hold:

* no flush packet is accepted while the stream has a partial line in the
  buffer;
* ``TIMEOUT`` is 0, or the updates of each of its lines are accepted fewer
  than ``16 * TIMEOUT - 10`` edges apart, edges with ``n_update_ready`` low
  included, which keeps the line clear of the timeout window and of the race
  in the table above;
* fewer than *W* partial OPEN entries are held at every edge, the stream's
  own included.

The stream holds one partial line at a time, the one being written. If other
updates come between the parts of one of its words, a finished line counts as
partial too until its mask-row check (Update port). How long ``n_update_ready`` holds
the stream back depends on the other traffic. For example, when the stall
waits only for fills of fetches already accepted, with the South ports ready,
it lasts about as long as the partner's fill latency of up to 256 edges, so a
``TIMEOUT`` of 20 (320 edges) leaves room for it.

South ports
-----------

Every South port is timed on ``clk_half``, the divide-by-2 of ``clk_core``
made on the block, whose rising edges coincide with every other ``clk_core``
rising edge. A transfer happens at a ``clk_half`` rising edge at which valid
and ready are both high. Valid stays high, with its payload unchanged, until
the transfer. The block accepts fills whenever ``s_fill_ready`` is high and
takes at most one fill per ``clk_half`` cycle.

``half_phase`` is high in each ``clk_core`` cycle that ends on a ``clk_half``
rising edge. A partner that runs on ``clk_core`` samples the South ports at
the ``clk_core`` edges that end a cycle with ``half_phase`` high, or uses
``half_phase`` as its clock enable. It must follow ``half_phase`` in every
cycle, because a core reset can stretch one ``clk_half`` cycle to three
``clk_core`` cycles, and then ``half_phase`` is low for two cycles in a row.

The South partner must:

* accept every fetch that the block offers, after a wait that ends, because
  a buffer held by ``n_update_ready`` with partial lines at the watermark
  frees entries only through fetches (Line life cycle);
* return exactly one fill for each accepted fetch, with the fetch's id, in any
  order, offered within 128 ``clk_half`` cycles of the fetch's acceptance, or,
  behind a fill that ``s_fill_ready`` holds back, at the latest at the
  ``clk_half`` edge after the fill ahead of it is taken;
* serve each fetch after every write to the same line that it accepted
  earlier, so that the fill contains those writes, and hold every accepted
  write for later reads, because the block forgets a line once its write is
  accepted;
* write each line on ``s_write`` in the order accepted.

Resets
------

The two resets are independent. Each is synchronized by two registers on its
own clock and then registered once more. Let edge *k* be the first edge of
the domain's clock at which the reset port is sampled low, and edge *j* the
first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - ``n_update_ready``, ``n_lookup_ready``, ``n_response_valid``
     - low at every ``clk_core`` edge from *k + 3* through *j + 3*; ``n_idle``
       is low there too
   * - ``s_fill_ready``, ``s_fetch_valid``, ``s_write_valid``
     - low at every ``clk_half`` edge from *k + 4* through *j + 4*, and
       ``s_fill_ready`` is high again at the first ``clk_half`` edge after
       *j + 4*. A transfer at the first ``clk_half`` edge in reset (*k + 2*
       or *k + 3*) is made in full. A write made there is a complete line,
       which the partner keeps. A fill made there counts as delivered and is
       dropped in the block, because the reset dropped its fetch.
   * - first acceptance on the North ports
     - at edge *j + 4*, at which the buffer is out of reset and
       ``n_update_ready`` and ``n_lookup_ready`` are high
   * - ``e_dfi_out``, ``w_dfi_out``
     - zero at every ``clk_nbr`` edge from *k + 4* through *j + 4*
   * - minimum length of ``rst_core_n`` low
     - 8 ``clk_core`` edges
   * - minimum length of ``rst_nbr_n`` low
     - 4 ``clk_nbr`` edges

The domain's registers take their reset values at every edge from *k + 3*
through *j + 2*. A core reset drops every buffered update, every lookup whose
response is not yet on the ports, and every South transfer not yet made. An
update or lookup accepted at edge *k + 2* or earlier is taken in normally and
then dropped with the rest. After the reset the buffer is empty and the
configuration registers hold their reset values. The block issues no fetch
for 272 ``clk_core`` cycles after the reset ends, which is longer than the
partner's fill latency of 128 ``clk_half`` cycles, so every fill still
outstanding from before the reset arrives first and is dropped. Fills held
back by the reset also arrive within the guard, because from the first
``clk_half`` edge after *j + 4* the block takes a fill at every ``clk_half``
edge.

``half_phase`` and ``clk_half`` keep running through a core reset. In the
first cycle of the reset the phase register is set to the value that stops
``clk_half`` for the next edge, so at most one ``clk_half`` cycle is
stretched.

A pass-through reset clears both stages of each direction. It has no effect on the buffer, and a core reset has none on the
pass-through.

Pass-through
------------

``w_dfi_in`` sampled at ``clk_nbr`` edge *n* is on ``e_dfi_out`` at edge
*n + 2*, and ``e_dfi_in`` at edge *n* is on ``w_dfi_out`` at edge *n + 2*.
The buses are carried unchanged, with no handshake.

Scan
----

With ``test_mode`` high, ``scan_clk`` clocks every register, and with
``scan_en`` high as well each of the 16 chains shifts from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 13 hold the ``clk_core`` and ``clk_half``
registers and chains 14 and 15 the ``clk_nbr`` registers. In functional mode
both inputs are held low and ``scan_out`` carries no function.
