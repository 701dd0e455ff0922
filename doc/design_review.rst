Island-CWB design review
========================

The plan was reviewed before any design work by working concrete cases
through it, and the later changes to the architecture (rows 16 to 21) were
reviewed the same way. Rows 22 to 27 were found by that review in the first
version of the fixes for rows 19 to 21, and rows 28 to 33 by a second review
of the second version, before either was built into the layout. A third review
of the version that was built found rows 34 to 37. Rows 34 to 36 needed no
change of the RTL, and the plan's text was corrected. Row 37 is closed by
ECO 1, a change of the eviction rule applied as a functional ECO to the
layout of release 1.1. Rows 38 onward were found by a review of ECO 1's
specification, made by working concrete cases through the requirements and
the changed specification. Each was then checked against the patched RTL,
and all eight are faults of the text. The RTL already behaved in a way that
the corrected text states, so the specification and interface were corrected
and the RTL of ECO 1 is unchanged. Rows 46 to 48 were found by a review of
the power plan of release 1.3, made with the requirements, the plan and the
power breakdown of release 1.2 against the clock, hold and crossing budgets.
Every row is a fault that was shown with a
failing case. The fixes are part of the specification, and each row names the model,
testbench run or flow run that covers it. Testbench runs are named by their
``+test`` plusarg, models by their file under ``model/``, and flow runs by
their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - No entry is free and update U to a new line L is accepted at edge 10
       and stalls in resolve. A lookup of L accepted at 20 compares only with
       the update accepted at 19, misses, and the scheduler reads DRAM without
       U's bytes. A stall on a CLOSED line returns older bytes the same way.
     - serious
     - An accepted update never stalls. ``n_update_ready`` needs three free
       entries, and an update to a closed line allocates a new entry.
     - ``model/update_lookup_pipeline.m``, ``full_buffer``, ``review``
   * - 2
     - Update B hits CLOSED entry 7 (line N) at 12 and is held behind a
       stall. Entry 7 is freed at 20 and taken for line L at 21. B resolves at
       22 on its old hit and writes N's word into L's entry.
     - serious
     - No stalls after acceptance (row 1), and a hit counts at resolve only
       if the entry is still OPEN or FETCH.
     - ``model/update_lookup_pipeline.m``, ``review``
   * - 3
     - Updates A (L, word 0) and B (L, word 1) are accepted at *t - 2* and
       *t - 1*, lookup Q (L, word 0) at *t*. In *t + 2* the mask row of L's
       entry is read and written at one edge, the macro model returns
       unknown, and forwarding covered only the same word, so Q's mask is
       unknown. Two partial updates of one word back to back fail the same
       way on the data SRAM.
     - serious
     - We assume only that unwritten bits keep their value on a same-edge
       read and write. Our macro model returns unknown for written bits, and
       every bit written at the lookup's read edge is forwarded (the whole
       mask row for an allocating write).
     - ``model/update_lookup_pipeline.m``, ``collisions`` (every word pair,
       allocating and not), ``review``, and the same runs on the netlist with
       our macro model
   * - 4
     - The scheduler offers a lookup in every cycle during a sequential
       stream. No line read is ever issued, every entry ends up waiting to
       leave, and updates stop for as long as the lookups go on.
     - serious
     - A close needs an edge without an accepted lookup, and after a close
       has waited eight cycles ``n_lookup_ready`` is low for one cycle.
     - ``model/entry_lifecycle.m`` and ``model/update_lookup_pipeline.m``
       (no deadlock with lookups in every cycle), ``lookup_stream`` (update
       rate measured), ``review``
   * - 5
     - Entry 5 (line L) goes to FETCH with id 5, fills up and leaves before
       its fill returns. Entry 5 is reused for line M and fetched with id 5.
       L's fill returns and is merged into M. A core reset in mid-fetch gives
       the same case.
     - serious
     - An entry whose fetch is on ``s_fetch`` stays in FETCH until its fill
       arrives, even when full. After
       a core reset no fetch is issued for 272 cycles, and a fill with no
       entry waiting is dropped.
     - ``model/entry_lifecycle.m`` (stale fill after a reset and after a full
       line), ``resets``, ``review``
   * - 6
     - FETCH entries counted against the watermark, so once the count reached
       it every OPEN partial line was fetched, each new line of a sequential
       stream included, and the stream issued check-line reads.
     - serious
     - The watermark counts OPEN entries only, with one victim at a time,
       oldest idle stamp first.
     - ``watermark_stream`` (fetches of the sequential stream counted),
       ``review``
   * - 7
     - The reset synchronizer can release on either of two ``clk_core``
       edges, so the first ``clk_half`` edge falls on an even or an odd edge.
       In the wrong case the partner is 938 ps off and every South transfer
       misses.
     - serious
     - The ``half_phase`` output gives the phase at the boundary, with the
       North budget.
     - every testbench run checks ``half_phase`` at every edge, ``review``
       resets from both phases
   * - 8
     - A phase register held by the synchronous reset either closed the gate,
       so the ``clk_half`` registers never saw their reset, or opened it, so
       ``clk_half`` ran at 1,066 MHz in reset and its first cycle after it was
       938 ps long.
     - serious
     - The phase register is forced only in the first cycle of a core reset
       and toggles otherwise. The minimum reset length holds the ``clk_half``
       registers in reset for two of their edges.
     - the four-state simulation, ``review`` and ``reset_offsets`` (resets
       at the minimum length from both phases)
   * - 9
     - About 1,100 ``clk_half`` registers below a gate at ``clk_core`` sink
       level need three more buffer levels, which puts ``clk_half`` about
       150 ps after ``clk_core`` (limit 80 ps) and near 450 ps of insertion
       delay (limit 420 ps).
     - serious
     - The gate sits at the root beside the ``clk_core`` mux, ``clk_half``
       has a sibling tree, and a clock script adds root delay to the earlier
       tree to match the two at the crossing registers.
     - the crossing-skew script at all three corners in
       ``runs/second_full_pass.rst`` (-4.9 ps at SS, -7.2 ps at FF, clk_half
       insertion 281 ps at SS), and sign-off hold in func at every corner
   * - 10
     - An update to a closing line waited until the line's South write was
       accepted, which held up updates to every other line for six cycles or
       more.
     - moderate
     - A closed line goes to a two-slot write buffer, the entry is freed at
       the line read, and later updates allocate a new entry, which lookups
       overlay on the write buffer.
     - ``model/update_lookup_pipeline.m``, ``rewrite``, ``review``
   * - 11
     - M7 is vertical, so over the macro row only M6 runs East-West, with
       437 tracks for 544 pass-through nets.
     - moderate
     - The bus is routed on M6 and M4 with its pins spread over the whole
       West and East edges, so about a quarter crosses over the row, and M6
       straps are kept out of the row.
     - ``runs/trial_placement.rst`` (114 nets on M6 over the row, no
       overflow)
   * - 12
     - At about 250 instances per entry, 80 entries give about 39,000
       instances, short of 48,000.
     - moderate
     - None in the plan, since no logic is added to reach a size. The first
       synthesis counts cells, and the planned size is corrected if 80
       entries still fall short.
     - ``runs/trial_synthesis.rst`` (64 entries kept, routed count
       projected at 45,600 to 47,100)
   * - 13
     - A watermark above ``ENTRIES`` and a long timeout fill the buffer with
       partial lines. The next new line stalls and a flush packet waits behind
       it.
     - moderate
     - No stalls after acceptance, the watermark is clamped to
       ``ENTRIES - 4``, and fewer than four free entries start eviction by
       themselves.
     - ``config``, ``review``
   * - 14
     - The core-to-half budget row used 28 ps of uncertainty, but
       ``clk_half``'s 3% is 56 ps.
     - minor
     - The budget uses 56 ps for core-to-half paths.
     - sign-off setup timing in ``func``
   * - 15
     - Reset assertion was called asynchronous, but every register resets
       synchronously, so transfers accepted in the two or three cycles after
       a reset port falls are lost without notice.
     - minor
     - The specification states the assertion latency and the interface
       gives it edge by edge.
     - ``reset_offsets``, ``review``
   * - 16
     - Full line L closes and waits in the write buffer while
       ``s_write_ready`` is low. An update to L opens a new partial entry,
       which is chosen and fetched. The fetch is served before L's write, so
       the fill is DRAM's old copy of L. The merged line carries those old
       bytes wherever the new entry has none, and its write overwrites L's
       newer bytes there.
     - serious
     - A fetch of a line is held while the write buffer holds or has reserved
       that line. ``cwb_south`` presents no fetch of a line whose write it has
       taken and not yet handed over, and the South partner serves a fetch
       after every earlier write of its line.
     - ``model/entry_lifecycle.m`` and ``model/update_lookup_pipeline.m``
       (both fail without the fetch hold), ``review``
   * - 17
     - With ``half_phase`` high in the cycle that begins on a ``clk_half``
       edge, a partner on ``clk_core`` that uses it as a clock enable acts at
       the edge that ends that cycle, which is not a ``clk_half`` edge. It
       samples and drives the South ports one ``clk_core`` cycle out of phase.
     - serious
     - ``half_phase`` is high in the cycle that ends on a ``clk_half`` rising
       edge, which is the gate's own enable, and the partner follows it in
       every cycle.
     - every testbench run checks that South outputs change only at edges
       that end a cycle with ``half_phase`` high, ``review`` uses it as the
       partner's enable across a stretched cycle
   * - 18
     - Lookup Q of line L is accepted at edge *t* and finds L's entry OPEN.
       L closes at *t + 1* and reserves a write-buffer slot. In *t + 3* Q
       matched that slot by its line address, though the line read had not
       loaded it yet, and overlaid the entry's bytes on the slot's previous
       line with mask ``8'hFF``.
     - serious
     - The lookup matches the write-buffer slots in *t + 1* together with the
       tag search and carries its choice to *t + 3*.
     - ``model/update_lookup_pipeline.m``, ``review``
   * - 19
     - The scheduler offers a lookup at every edge of a sequential stream of
       full words. A line fills every eight cycles, but each close waits
       eight cycles for an edge without a lookup and goes at the ninth, so
       one line leaves every nine cycles. The backlog grows by one entry in
       72 cycles, and after about 4,300 cycles ``n_update_ready`` falls.
     - serious
     - Lookups in a row are counted, and a waiting close or check drops
       ``n_lookup_ready`` for one cycle after three of them (row 28), so one
       edge in four is free.
     - ``lookup_stream`` (1,024 lines with a lookup at every edge: 942.3
       updates per 1,000 cycles and 62 lines held before the fix, 1000.0
       and 3 after)
   * - 20
     - ``s_write_ready`` is low for 300 cycles in mid-stream at a WATERMARK
       of 32. The write buffer is full, so the stream's full lines stay OPEN
       and pass the watermark. The stream pauses for a few cycles in
       mid-line, the line being written is then the only partial OPEN entry,
       and it is fetched. With an update at every edge the stream passed,
       since an entry written in the last three cycles is never chosen.
     - serious
     - The watermark counts partial OPEN entries only, and while a full
       OPEN line waits to close fewer than four free entries start no
       fetch. The full lines free their entries without one.
     - ``watermark_stream`` (stall cases at WATERMARK 48 and 32, with and
       without a 12-edge pause: 1 fetch of a stream line before the fix,
       0 after)
   * - 21
     - A sequential stream writes every word in two updates, masks
       ``8'h0F`` and ``8'hF0``. All 64 mask bits of each line are set, but
       no single update set a word's eight enables, so no full flag is set.
       The lines stay partial, go to FETCH at the watermark and read DRAM,
       and the merge uses none of the returned bytes.
     - serious
     - A line is full when all 64 byte-valid bits are set. Partial updates
       of one word in a row are ORed into its full flag. Any other partial
       update sets the entry's check request, and the mask row is read in a
       read cycle of its own once the entry has nine updates or more and has
       been idle for four cycles, or before it is fetched as a victim. The
       check sets the flags of the words that it finds full.
     - ``watermark_stream`` (partial-word cases, halves and two to four
       random masks a word: 211 fetches before the fix, 0 after)
   * - 22
     - A flush marks line H, which takes a partial update every six edges.
       Each update voided H's check, which was asked for again four idle
       cycles later and voided again, so H never went to FETCH, the flush
       never ended and no other partial line was fetched.
     - serious
     - A check reads the row as it is at its read edge, takes the bits of an
       update written at that edge from the update, and is cancelled only
       by a close of the entry. A victim stays chosen through its check.
     - ``review`` (``case_flush_under_updates``, every six and every seven
       edges: not fetched within 200 edges in the first version, fetched
       now)
   * - 23
     - With a lookup at every edge, checks and closes share one read in five.
       A stream that writes word 0 in two halves needs a check and a close
       every nine edges, and a whole-word stream with one partial update in
       20 to a new line spends a check on every such line. Both build a
       backlog until ``n_update_ready`` falls.
     - moderate
     - Partial updates of one word in a row are ORed into its full flag,
       and only an entry with nine updates or more asks for a check, since a
       line with a partial word has at least nine.
     - ``lookup_stream`` (halves and mixed phases: 833.3 and 814.1 updates
       per 1,000 cycles in the first version, 1000.0 and 1000.0 now)
   * - 24
     - The plan named no order between a close, the victim's check and other
       checks at a free edge, and the timeout window did not allow for a
       victim's check.
     - moderate
     - A waiting close takes the free edge first. The interface gives the
       check's wait and the timeout and watermark windows for a line that
       needs no check.
     - the interface's timing windows, checked in every testbench run
   * - 25
     - Counting evictions waited for any full line, including a FETCH entry
       that became full, which waits for its fill for up to 256 edges.
       Blocking the watermark behind waiting full lines also held up the
       fetches of mixed traffic (955.6 updates per 1,000 cycles in the mixed
       phase of ``lookup_stream``).
     - minor
     - Only a full OPEN line counts as waiting, and it is left out of the
       watermark count rather than blocking it.
     - ``lookup_stream`` (mixed phase), ``watermark_stream`` (stall cases)
   * - 26
     - The plan gave no edge at which a check request is set or cleared. If
       a clear wins over a partial update at the same edge, a line can be
       full without a request. If a check's result lands after its entry
       was freed and taken again, the new line inherits full flags.
     - minor
     - A partial update's request wins over a clear at the same edge, flags
       and requests are cleared while an entry is FREE, and a close of the
       entry cancels its check.
     - no directed run; the RTL follows the rule, and the random runs
       (``random``, ``full_buffer``) write partial updates around checks
   * - 27
     - The flip-flop table gave 41 bits per entry, too few for the tag,
       state, flags, request, update count and idle stamp.
     - minor
     - The table gives 52 bits per entry.
     - the cell count of the fourth full pass
   * - 28
     - A stream whose lines each need a check and a close (word 0 low half
       first, words 1 to 7 whole, word 0 high half last) needs two
       lookup-free edges in nine under lookups at every edge, more than the
       one in five of a four-cycle wait.
     - moderate
     - Lookups in a row are counted whether or not a read waits, and a
       waiting close or check drops ``n_lookup_ready`` after three.
     - ``lookup_stream`` (split phase: 833.3 updates per 1,000 cycles with
       the four-cycle wait, 1000.0 now)
   * - 29
     - The plan let a run of one word go on across the release and
       reallocation of its entry, so a new line's first partial update of
       that word could complete the old line's run and flag the word full.
     - serious
     - A run ends at an allocating update, and the release of its entry or
       a core reset clears it. The RTL already did both.
     - ``review`` (``case_run_after_reuse``; with both ends of a run removed
       by hand, the new line is written without a fetch)
   * - 30
     - The plan did not say what follows when a victim's check is cancelled
       by a close of the victim, which can become full during its check.
     - serious
     - The next victim is chosen. A victim goes to FETCH after its check
       only if it is still a partial OPEN entry.
     - no directed run; the RTL follows the rule
   * - 31
     - The plan gave no edges for the check's read and clear, so a request
       set by an update written after the read could be cleared and a full
       line lose its check.
     - moderate
     - The read is two edges after the check's edge and the clear three,
       and an update's request wins over the clear at the same edge.
     - no directed run; the RTL follows the rule
   * - 32
     - With checks taken lowest entry first, a busy low entry could keep a
       chosen victim's check waiting, and a flush would not end.
     - moderate
     - When the check logic is free, the victim's check goes first.
     - no directed run; the RTL follows the rule
   * - 33
     - A victim whose check could not find it full (fewer than nine
       updates) still waited for one, which could push another line past
       its timeout window.
     - minor
     - Only a victim with nine updates or more is checked, and the timeout
       and watermark windows leave out lines behind a victim's check.
     - the interface's timing windows, checked in every testbench run
   * - 34
     - The plan did not say that an entry taken again starts without its
       previous owner's full flags, so a new line could close as full and
       carry the old line's bytes to DRAM.
     - moderate
     - An entry is FREE for at least one cycle before it is taken again,
       and its flags, request, count, stamp and mark are cleared there. The
       RTL already did this.
     - ``review`` (``case_run_after_reuse``), and every run that reuses
       entries
   * - 35
     - A close blocked by a stalled South write port, counted as waiting,
       would drop ``n_lookup_ready`` every fourth edge for the whole stall
       and take every free edge ahead of the victim's check.
     - moderate
     - A close waits only while a write-buffer slot is free, and a check
       only once the check logic has taken it. The RTL already did this.
     - ``review`` (``case_check_stalled``: no drop under lookups at every
       edge with the write port stalled)
   * - 36
     - The timeout window counted only from the line's own last update, so
       a burst of lines that go idle together could not all be fetched in
       it, since fetches go one at a time.
     - moderate
     - The window allows two more edges for every line that timed out
       earlier and is not yet fetched.
     - the interface's timing windows
   * - 37
     - The free-entry term counts FETCH entries as taken. With fills slow
       and random partial traffic, once three or fewer entries are free it
       fetches every partial line before any fill returns, where the
       pending fills would have freed enough entries. A sequential stream
       stalled by ``n_update_ready`` is exposed once the other partial
       lines have gone.
     - moderate
     - Closed by ECO 1, which removes the term from the fixes of rows 13
       and 20. A partial line goes to FETCH only on the timeout, on the
       watermark or by a flush. The watermark's clamp to
       ``ENTRIES - 4`` clears row 13's case alone, since a lasting stall with
       fewer partial lines than that holds at least three FETCH, full or
       closed entries, which leave once their fills arrive and ``s_write``
       frees slots.
     - ``review`` (``case_scarce_fetch``; ``case_scarce_traffic``, 33
       fetches on release 1.1 and none after ECO 1; ``case_scarce_stream``,
       1 fetch of a stream line before and none after;
       ``review_config_stall`` for row 13 with the term gone),
       ``model/eviction_progress.m``
   * - 38
     - With ``ENTRIES`` 64, ``WATERMARK`` 100 and ``TIMEOUT`` 0, a stream
       writes words 0 to 3 of line S and pauses, and 59 single-byte updates
       to new lines follow. The clamp at 60 is reached and S, the oldest
       partial line, is fetched, but the interface promised no fetch with
       fewer partial OPEN entries than ``WATERMARK``, here and in the
       stream's third condition. It said nothing of ``WATERMARK`` 0.
     - moderate
     - The interface defines the watermark *W* once, as the smaller of
       ``WATERMARK`` and ``ENTRIES - 4``, and uses *W* wherever the count is
       compared. At 0 every partial line is fetched, oldest first.
     - ``review`` (``case_clamped_stream``: S fetched 11 edges after the
       update that reached 60, once), ``config`` (``WATERMARK`` 0 and 127)
   * - 39
     - The watermark window gave 24 edges with no conditions. After a core
       reset the watermark can be reached at *j + 52*, but the guard holds
       the fetch to *j + 277*. A held fetch port or the fetch ordering rule
       also holds it. With a new partial line at every edge past the
       watermark, each update reaches it again while fetches go four edges
       apart, so the 33rd fetch came 109 edges after its update.
     - moderate
     - The window holds with ``s_fetch_ready`` high and grows by six edges
       for every fetch that an earlier reach still owes. It counts from
       *j + 272* if that is later, and from the ``s_write`` transfer of the
       victim's line if the fetch ordering rule holds the fetch. Reaching the
       watermark is defined for an update and for a ``WATERMARK`` write.
     - ``review`` (``case_fetch_queue``: 33 reaches one edge apart at
       ``WATERMARK`` 8, and the watermark reached during the guard with the
       fetch at *j + 277*; both fail with 24 edges alone), the fetch ordering
       part with no directed run
   * - 40
     - At ``WATERMARK`` 48 the oldest partial line X, filled in halves, is
       chosen with a check request while 48 partial lines are held. Its
       check finds it full and 47 remain. The text said that the next victim
       is chosen, although the rule of ECO 1 fetches only on a trigger.
     - minor
     - The next victim is chosen only if a timeout, the watermark or a flush
       still calls for one, which is what the RTL does.
     - ``review`` (``case_full_victim``: no fetch in the 150 edges after
       the ``WATERMARK`` write that chose X, and the oldest line fetched 11 edges after a 48th partial line
       came)
   * - 41
     - With 62 partial lines held and ``s_fetch_ready`` low for good,
       ``n_update_ready`` stays low for good, although the interface said
       that updates resume as long as the partner returns fills and accepts
       writes.
     - minor
     - The condition names fetches too, and the South partner must accept
       every fetch that the block offers after a wait that ends.
     - no directed run; the partner's obligation
   * - 42
     - Admission was given three ways, as three free entries, as enough for
       every update in flight, and as three after the edge with a fourth
       while an update resolves. None said at which edge the entries are
       counted, so a testbench could not predict ``n_update_ready``.
     - minor
     - The interface gives one rule. ``n_update_ready`` at edge *n* needs
       three entries FREE after edge *n - 1*, or four if an update with a
       byte enable accepted at *n - 3* joined an entry that its line already
       held. The specification refers to it.
     - no directed run; the RTL follows the rule, and the rule matched
       ``n_update_ready`` at every edge of the twelve runs when compared with
       the entry states
   * - 43
     - The specification said that the ``clk_half`` registers take their
       first reset edge at *k + 5* when ``clk_half`` rose at *k + 2*. Then a
       South transfer could be accepted at *k + 5*, in the core reset,
       against the interface's reset row.
     - moderate
     - The ``clk_half`` registers are reset from the synchronizer output as
       well, at every ``clk_half`` edge from *k + 2*, so their two edges in
       reset are *k + 2* or *k + 3* and then *k + 5*. The specification says
       so, and its reset-length table needs three edges for them. The fetch
       guard keeps its 21 edges of margin. The RTL already did this.
     - ``reset_offsets`` (case -4, where ``clk_half`` rose at *k + 2*),
       every run's check of the South outputs at every ``clk_half`` edge of
       a reset; with these registers reset from the reset register alone,
       case -4 has a transfer inside the reset and the run fails
   * - 44
     - Slots hold X and Y, E1's fill is in the fill buffer and a full line F
       waits. ``s_write`` accepts X once and then holds ready low. Only one
       of E1 and F can close, but the close window counted from the last
       transfer that freed a slot required both within 20 edges. The order
       between them was not given.
     - minor
     - A line whose fill has arrived closes first and full lines go lowest
       entry first, as in the RTL. The window counts from the ``s_write``
       transfer that freed the slot that the line takes. A full line can
       wait as long as fills keep taking the freed slots.
     - every testbench run (the reference's close windows count from that
       transfer)
   * - 45
     - A flush of 40 lines is followed by line T, which times out at
       ``TIMEOUT`` 2. Flush victims go first, so T was fetched 168 edges
       after its last update, beyond the 72 edges allowed. Fetches go four to
       six edges apart, so the two edges per earlier timeout of row 36 were
       also too few. Of 30 lines that time out one edge apart, the last was
       fetched 164 edges after its update, 12 beyond the 152 allowed.
     - minor
     - The timeout window grows by six edges for every line ahead that is
       not yet fetched, flush victims included.
     - ``review`` (``case_fetch_queue``: both cases, which fail with the
       old bounds)
   * - 46
     - In release 1.2 each SRAM was clocked by a ``BUFx24_ASAP7_75t_SL``
       driving both clock pins (51 fF) in 36.5, 28.7 and 23.9 ps at SS, TT
       and FF (rising edge, 30 ps input slew). The ``ICGx2_ASAP7_75t_SL``
       that takes its place (every ``ICGx1_ASAP7_75t_R`` is swapped to it)
       drives one 25 fF pin in 70.6, 49.0 and 36.5 ps, with a 133 ps edge at
       SS. The macro pins are then 34.1, 20.3 and 12.6 ps later than the
       register depth that the plan claims. At FF the 5% late derate makes it
       13.2 ps of hold at the macro inputs. Release 1.2's worst were
       ``wdata_in[35]`` of word 3 at 10.5 ps and ``wen_in`` of word 0 at
       11.0 ps, the same in ``func`` and ``shift``, so 9 pins go negative
       (7 ``wdata_in``, 1 ``wmask_in``, 1 ``wen_in``) and 89 fall inside the
       10 ps repair margin. At SS every read launches 35.8 ps later, so the
       worst read path (mask ``rdata_out[50]`` to
       ``lookup_pipe.response_data[20]``) drops from 78.0 to 42.2 ps. The
       SRAM read row of Timing budgets (635 ps) leaves this out, and Known
       risks still says that the macro clock pins are early.
     - moderate
     - The SRAM port gates are swapped to ``ICGx4_ASAP7_75t_SL`` (47.7,
       34.4 and 26.5 ps, which is 11.2, 5.7 and 2.6 ps after the old buffer,
       0.31 um\ :sup:`2` each) and the register-bank gates stay ``ICGx2``.
       The read row becomes 938 - 240 - 28 - 35 - 12 = 623 ps, and Known
       risks says that the macro pins are clocked a few ps late and that
       hold at the macro inputs is repaired after the tree.
     - release 1.3's sign-off run (runs/release_1_3.rst): hold at FF in both
       modes +5.0 ps, the worst macro input +9.6 ps, the worst path through an
       SRAM output +30.3 ps at SS
   * - 47
     - The plan puts the enable's setup at the port gate about 20 ps ahead
       of the macro's own. At SS the macro's ``ren_in`` needs 50 ps before a
       pin that the old buffer reached 34.7 ps after the feed net (early
       derate), while the gate's ``ENA`` needs 43 ps (42.6 to 43.9 ps for ``ICGx2`` or ``ICGx4`` and
       30 to 60 ps edges) before the feed net itself. That is 27.3 to 28.6 ps
       earlier, not 20. Release 1.2's worst ``ren_in`` setup was 27.9 ps
       at SS (word 4, from ``lookup_pipe.found_match[62]``), so the read
       gate's enable starts at +0.6 to -0.7 ps, below the 3 ps margin that
       the flow mends setup to.
     - moderate
     - The plan states 28 ps. The enable paths are left to the setup repair
       after the tree and the threshold-voltage ECO, which treat a gate's
       ``ENA`` like any other endpoint. A read gate fed from registers one
       cycle ahead, as a superset of the read, is the fallback if a miss
       remains.
     - release 1.3's sign-off run (runs/release_1_3.rst): setup at SS
       +3.0 ps, the worst read gate ``ENA`` +57.8 ps, so the fallback was not
       needed
   * - 48
     - The plan expects about 1 mW from the South fill enables in a workload
       without fills. In release 1.2's workload the 16 fill hold and skid
       gates had their enables high in every cycle and no fill arrived. The
       1,036 flops behind them took 0.695 mW and the 253 cells of their
       subtrees (144 ``BUFx24`` and 109 load inverters) 1.656 mW, so the
       saving is about 2.3 mW.
     - minor
     - The plan says about 2.3 mW, with the subtree buffers included.
     - release 1.3's sign-off run and its power breakdown
       (runs/power_breakdown_release_1_3.rst): fill gates at enable duty 0,
       South flops from 0.92 to 0.23 mW
