ECO 1 on the routed layout of release 1.1
=========================================

ECO 1 removes the free-entry term from the fetch decision (specification, ECO 1;
design review row 37). Release 1.1's RTL, testbench and flow stay as they are, and
``make eco1`` applies the change to the routed database that the frozen flow rebuilds
(``6_final.odb`` of flow variant ``base``). The result is flow variant ``eco1``.
Its layout, built by the scripts of commit 24f6623, is release 1.2 (commit dee129a,
which changes only the views' manifest).

The patch
---------

``make eco-src`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of
``rtl/`` and ``tb/``, and ``make eco1-synth`` synthesizes the patched RTL with
release 1.1's settings. The new netlist has the same 8,905 registers as the routed
one, less ``evict.entries_scarce`` and ``evict.full_waiting``.

We first copied the changed registers' fan-in cones from the new netlist. Random
simulation of both netlists, with the same values on every port and register,
shows only 22 of 10,247 endpoints differing, because the term acts only when
fewer than four entries are free. So the whole fan-out of the two registers up to
the next registers (210 endpoints: the 192 entry-state bits, the fetch and check
registers) took the new netlist's cones, cut where a net of the routed netlist has
the same values. That patch added 810 cells and removed 667. Routed, it missed
setup at SS by 927.5 ps on 282 endpoints, and the threshold-voltage ECO left
-435.3 ps after 979 swaps. The worst path ran through
``tag_array.entry[57].state[1]``: the copied cone put ten gates behind a net of
the routed netlist that already arrived at 1,160 ps, because ABC had built the new
cone for its own arrival times and not for the placed ones.

The change is the old RTL with ``entries_scarce`` held at 0, so the patch that we
kept (``eco/netlist_patch.py``) finds that constant by simulation and propagates it
through the routed logic. With both registers at 0, 0 of 10,247 endpoints differ
from the new netlist, and with ``entries_scarce`` at 1, 63 differ. The propagation
found one gate, an ``OA211x2`` whose OR term the constant fills, which becomes an
``AND2x2`` in its place, one inverter that becomes constant, and the
``free_count < 4`` gate left without a load. The two registers leave their scan
chains, their scan inputs feeding what their outputs fed. The patched netlist was
simulated again and matches the new one at every endpoint. Sign-off's ``equiv``
proves it against the new netlist.

From ``build/flow/reports/asap7/island_cwb/eco1/6_0_eco_patch.rpt``::

  with evict.entries_scarce$_DFF_P_ and evict.full_waiting$_DFF_P_ at 0 and 0: 0 of 10247 endpoints differ
  with evict.entries_scarce$_DFF_P_ and evict.full_waiting$_DFF_P_ at 1 and 0: 63 of 10247 endpoints differ
  _39766_ (INVx1_ASAP7_75t_R) is constant 0
  _39767_ (OA211x2_ASAP7_75t_R) becomes eco1_cell_1 (AND2x2_ASAP7_75t_R)
  evict.entries_scarce$_DFF_P_ leaves its chain: evict.close_index\[5\]$_DFF_P_/SI now reads _01345_
  evict.full_waiting$_DFF_P_ leaves its chain: hold11947/A now reads net11424
  _66213_ (AND5x1_ASAP7_75t_R) has no load left
  after the patch: 0 of 10247 endpoints differ

Placement and routing
---------------------

The new cell starts at the place of the gate that it replaces, and
``detailed_placement`` legalizes it with every other cell locked. Fillers fill the
sites of the removed cells. Global routing runs incrementally around the edits.

The same script then makes one electrical edit. ``net7536`` (driver ``place7537``)
has 48 OR3 loads in two groups, 25 to 31 um and 38 to 50 um from its driver. It
was release 1.1's one net within 40 ps of the 0.32 ns slew limit at FF (0.292 ns;
the next net read 0.275 ns), and on the first route of the ECO (commit 3c4b745) it
reached 0.323 ns at 10 pins of the far group, so ``electrical`` failed there. Its
slew comes from the wire: 0.02 to 0.04 ns at the driver's pin. On that route a
``BUFx10`` in the driver's place would have read 0.309 ns, and a ``BUFx12f``
0.307 ns. So a ``BUFx4f`` (``eco1_cell_2``) takes the 24 loads beyond 35 um, at
their middle; the fill cells within 5 um of that place go first, and
``filler_placement`` fills again after legalization, which moved the buffer
0.4 um. ``build/flow/reports/asap7/island_cwb/eco1/6_0_eco_split.rpt`` lists the
moved loads. On the final layout the net's worst pin reads 0.128 ns at FF and
0.143 ns at SS, and setup through the buffer has 127.7 ps at SS (129.1 ps before
the split).

Routing only the changed nets failed four times with DRT-1231, a pin of an
untouched net without an access point, each time after the router's repair
iterations had ripped up nets far from the patch:

.. list-table::
   :header-rows: 1

   * - patch
     - nets whose wires were destroyed first
     - stopped at
   * - cone copy
     - the 1,703 changed nets (a second attempt in the same session)
     - ``tag_array.entry[55].tag[9]/SE``, iteration 0, 6 min
   * - cone copy
     - also that pin's net
     - ``merge.slot_data[279]/D``, iteration 2, about 25 min
   * - cone copy
     - also that pin's net
     - ``tag_array.entry[12].tag[4]/SE``, iteration 2, about 25 min
   * - constant (six cells)
     - the 13 changed nets
     - ``tag_array.entry[55].tag[9]/SE``, iteration 0, 4 min

So ``eco/functional_route.tcl`` destroys the wires of every signal net and routes
them again from the kept global routes. With the cone copy that took 52 min at 8
threads (18,882, 2,734, 1,949 and 85 violations after the first four iterations,
none after the eighth). With the kept patch alone it took 56 min (18,367, 2,585,
1,850, 91, 14, 14 and 0 violations), and with the split buffer 50 min (18,585,
2,393, 1,840, 62, 4, 4 and 0; peak 21 GB). ``[frozen]`` therefore holds the layers
from V7 up, and not the signal wiring.

Timing repair
-------------

The frozen flow's threshold-voltage ECO then runs as in release 1.1 (``flow/eco.tcl``,
six sessions).

Setup at SS after the reroute was -6.1 ps on 8 endpoints, against -30.5 ps on 76
before release 1.1's own threshold-voltage ECO. The sessions' lines, from
``6_1_eco_*.log`` of the run of ``make eco1`` at 8 threads with this commit's
scripts::

  before the ECO slow func: setup -6.1 ps (8 endpoints failing), hold 24.3 ps (0 endpoints failing)
  before the ECO fast func: setup 231.2 ps (0 endpoints failing), hold 4.3 ps (0 endpoints failing)
  after the ECO fast func: setup 231.2 ps (0 endpoints failing), hold 5.0 ps (0 endpoints failing)
  before the ECO fast shift: setup 913.2 ps (0 endpoints failing), hold 5.0 ps (0 endpoints failing)
  after the ECO fast shift: setup 913.2 ps (0 endpoints failing), hold 5.0 ps (0 endpoints failing)
  before the ECO slow shift: setup 891.7 ps (0 endpoints failing), hold 24.7 ps (0 endpoints failing)
  after the ECO slow shift: setup 891.7 ps (0 endpoints failing), hold 24.7 ps (0 endpoints failing)
  before the ECO slow func: setup -6.1 ps (8 endpoints failing), hold 24.7 ps (0 endpoints failing)
  after the ECO slow func: setup 2.4 ps (0 endpoints failing), hold 24.7 ps (0 endpoints failing)
  33 swaps applied.

The first route of the ECO, without the split buffer (commit 3c4b745), read -4.9 ps
on 16 endpoints before the swaps and +3.0 ps after 48, with hold at FF 2.7 ps
before and 5.2 ps after in func. One of its swaps had sped up ``place7537``, whose
net still read 0.323 ns at FF.

Results
-------

Our own scripts (``make corners``, ``tests/check_floorplan.py``,
``tests/scan_shift``) on the ECO's final database, against release 1.1's fifth
full pass. Slack is at SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - release 1.1
   * - setup (func)
     - +2.4 / +157.8 / +230.0 ps
     - +3.1 / +160.7 / +232.4 ps
   * - hold (func)
     - +21.7 / +12.7 / +5.0 ps
     - +24.2 / +12.2 / +5.2 ps
   * - Liberty slew, worst slack at 0.32 ns
     - +26.2 / +64.9 / +58.3 ps
     - +22.8 / +33.3 / +28.5 ps
   * - insertion, clk_core / clk_half / clk_nbr
     - 289.0, 277.5, 214.2 / 226.2, 216.4, 174.4 / 194.7, 185.5, 154.5 ps
     - 287.6, 275.1, 213.6 / 225.0, 214.3, 174.0 / 193.6, 183.5, 154.1 ps
   * - skew, clk_core / clk_half / clk_nbr
     - 35.2, 26.0, 38.5 / 31.2, 26.0, 37.5 / 30.3, 26.8, 37.3 ps
     - 35.6, 24.5, 38.3 / 31.1, 24.5, 37.4 / 30.1, 25.3, 37.1 ps
   * - clk_half against clk_core at the crossings
     - -1.2 / -3.5 / -4.8 ps
     - -0.6 / -3.0 / -4.3 ps
   * - cells, cell area
     - 50,580, 7,628.2 um2
     - 50,583, 7,629 um2
   * - utilization (floorplan check)
     - 51.94%
     - 51.94%
   * - hold buffers, SLVT
     - 4,302 (5.76%), 4,816 SLVT (9.5%)
     - 4,302 (5.76%), 9.5%
   * - scan flops and chains
     - 8,905 in 16 chains, 0 mismatches, both broken copies fail
     - 8,907 in 16 chains
   * - ``[frozen]``
     - 2 cells added, 5 removed, 33 resized, 27 reconnected, 0 moved
     - 

The abstract (``views/eco1/island_cwb.lef``) is the same file as release 1.1's,
since no pin, obstruction or outline moved.

Sign-off
--------

``signoff run signoff/island_cwb_eco1.toml --record`` of the layout that
``make eco1`` built at 8 threads with the scripts of commit 24f6623 (release 1.2)
printed::

  PASS  electrical   13 of 13 items passed, 97 s
  PASS  frozen       12 of 12 items passed, 128 s
          note: netlist: frozen.except allows 67 changes
          note: placement: frozen.except allows 5 changes
          note: clock_tree: frozen.except allows 2 changes
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS island_cwb_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every check passed, among them ``equiv`` (the final netlist against the
resynthesized one), ``frozen`` (2 cells added, 5 removed, 33 resized, 0 moved,
25,463 nets rerouted), ``electrical`` (worst slew 0.294 / 0.255 / 0.262 ns at
SS / TT / FF), ``drc``, ``lvs``, ``rebuilt`` (19 of 19 against ``views/eco1/``),
``mutants`` and ``coverage`` on the patched RTL, and ``goals`` (8 of 8, with
``bench_scarce_fetches`` and ``bench_scarce_stream_fetches`` at 0). Sign-off's
slack is +2.4 / +159.4 / +231.2 ps for setup and +24.7 / +12.7 / +5.0 ps for hold,
the same in both modes. ``signoff run signoff/island_cwb.toml`` of release 1.1
printed ``SIGNOFF PASS island_cwb: 30 passed`` in the same session.

``signoff run signoff/island_cwb_eco1.toml --release`` of commit 24f6623 then
printed ``SIGNOFF PASS island_cwb_eco1: 31 passed; not applicable: antenna, levels,
faults``, with ``record`` 30 of 30 against ``runs/signoff.csv``, and so did that of
commit dee129a, beside ``SIGNOFF PASS island_cwb: 30 passed`` for release 1.1.

Clean clone
-----------

``make signoff NUM_CORES=8`` from a clean clone of 24f6623, with the lock beside it
as ``../shared``, ran 10,052 s (2 h 48 min) and ended ``17 passed, 1 failed``::

  === flow passed in 5033 s
  === signoff passed in 730 s
  === eco1 passed in 2798 s
  === eco1_views passed in 257 s
  === eco1_signoff FAILED in 656 s
  FAIL  rebuilt      18 of 19 items passed, 33 s
          fail views/eco1/manifest.rst: differs from build/handoff_eco1/manifest.rst
  SIGNOFF FAIL island_cwb_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

The ECO's route repeated its violation counts (18,585 to 0 in seven iterations),
the threshold-voltage ECO its 33 swaps and +2.4 ps, and every view but the
manifest matched ``views/eco1/``. The manifest differed in one figure: the SPEF's
byte count, 85,992,641 against 85,992,639, since the SPEF's ``*DATE`` line
(``"00:45:33 Saturday December 26, 2026"`` against ``"21:43:14 Friday December 25,
2026"``) was counted, while the checksum left it out. Commit dee129a counts the
SPEF's bytes without that line (``flow/views_checksum.py`` prints both figures),
and both manifests were written again; no other line changed. In the same clone,
after the run, with dee129a checked out, the manifests written again from the
clone's own hand-off folders passed ``signoff run --only rebuilt``: 19 of 19 for
``island_cwb_eco1`` and 18 of 18 for ``island_cwb``.

``make signoff NUM_CORES=8`` from a clean clone of the release commit dee129a, with
the lock beside it as ``../shared`` and nothing moved into the clone while it ran,
took 10,088 s (2 h 48 min) and ended ``18 passed, 0 failed``::

  === flow passed in 4889 s
  PASS  rebuilt      18 of 18 items passed, 36 s
  SIGNOFF PASS island_cwb: 30 passed; not applicable: frozen, antenna, levels, faults
  === signoff passed in 777 s
  === eco1 passed in 2895 s
  === eco1_views passed in 277 s
  PASS  rebuilt      19 of 19 items passed, 43 s
  PASS  frozen       12 of 12 items passed, 133 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS island_cwb_eco1: 31 passed; not applicable: antenna, levels, faults
  === eco1_signoff passed in 660 s
  18 passed, 0 failed

The ECO's route repeated its violation counts (18,585, 2,393, 1,840, 62, 4, 4, 0),
and the threshold-voltage ECO wrote a swap list identical to that of the recorded
run (33 swaps, +2.4 ps at SS). The clone's
work tree was unchanged afterwards (``git status`` empty).

The first route of the ECO (commit 3c4b745, without the split buffer) printed
``SIGNOFF OPEN island_cwb_eco1 (not signed off): 29 passed; open: electrical``,
with 10 pins of ``net7536`` at 0.323 ns at FF in both modes.

What failed or went unchecked
-----------------------------

- Routing only the changed nets did not work on this database (DRT-1231 on pins of
  untouched nets), so every signal wire of the ECO's layout differs from release
  1.1's. We have not found why those pins lose their access points. Without
  fillers during routing it stopped at the same pin.
- A probe after release 1.2, ``eco/probe_changed_route.sh`` (not part of ``make eco1``
  or ``make signoff``), routed only the changed nets of ``make eco1``'s placed
  database and, after each attempt that stopped at DRT-1231, destroyed the wires of
  the failing pin's net too. Four attempts at 4 threads each stopped at one new pin
  (a fifth was ended by the kernel for memory while a sign-off ran beside it): the
  SE pins of ``tag_array.entry[55].tag[9]``, ``tag_array.entry[12].tag[4]`` and
  ``south.s_write_data[402]`` and the D pin of ``merge.slot_data[279]``, all
  ``SDFHx1`` scan flops. One lies inside the bounding box of a changed net
  (``net7536``); the others lie 37 to 87 um from the nearest changed net. Each
  attempt took 21 to 65 min, beside the clean-clone run, and ran from a copy of the
  probe's scripts outside the repository with the same Tcl and make call. With those four nets' wires destroyed as well (19 nets
  without wires), an attempt at 8 threads routed the design in 36 min, with 877,
  717, 711, 26, 3, 3 and 0 violations, against 50 min for the full reroute. That
  database was not taken further: neither its timing, nor the number of nets that
  the router changed beyond those 19, nor ``[frozen]`` was read, and the pins that
  an attempt at 8 threads alone would name were not found. The flow keeps the full
  reroute.
- The split buffer is chosen by hand for one named net, from the slew figures of
  both layouts; no script looks for other nets near the limit. On this layout no
  other input pin reads over 0.27 ns at FF.
- Setup at SS has 2.4 ps of margin, 0.7 ps less than release 1.1's.
- The clean-clone run of the first candidate, 24f6623, failed ``rebuilt`` on the
  manifest's SPEF byte count, as above; that of the release commit dee129a passed.
- The four-state step of the release commit reads ``FLOW_HOME`` without a default.
  A CI run of 0d5f9d6 with ``env -i`` and no ``FLOW_HOME`` failed ``four_state`` and
  ``eco1_four_state`` (the standard cells' models were not found); commit cd17e6d
  gives the variable the Makefile's default. The clean-clone runs above had it set.
