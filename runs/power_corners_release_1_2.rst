.. Written by tests/power_corners.sh on release 1.2 (commit dee129a), with the scripts of this release

Power by mode and corner
========================

Layout build/flow/results/asap7/island_cwb/eco1/6_final.odb, with sign-off's extracted parasitics from build/signoff/island_cwb_eco1/parasitics.
Figures are in mW from OpenSTA's report_power, one session for each mode and corner.

=====  ======  =============  ========  =========  =======  =============  ======  ==========  =============  ======  =====  ==========  ======
Mode   Corner  Annotated (%)  Internal  Switching  Leakage  Liberty total  Clock   Sequential  Combinational  Macro   Pad    Macro part  Total
=====  ======  =============  ========  =========  =======  =============  ======  ==========  =============  ======  =====  ==========  ======
 func      SS         100.00    65.381      5.707    2.518         73.607  10.538       5.966          3.587  53.514  0.000      10.800  84.407
 func      TT         100.00    66.594      7.091    1.350         75.035  10.388       7.042          4.079  53.528  0.000      10.800  85.835
 func      FF         100.00    72.216      8.817    1.276         82.309  14.488       9.097          5.175  53.548  0.000      10.800  93.109
shift      TT         100.00     8.772      2.061    1.293         12.126   2.373       2.042          1.624   6.087  0.000      10.800  22.926
=====  ======  =============  ========  =========  =======  =============  ======  ==========  =============  ======  =====  ==========  ======

Annotated is the share of signal pins whose activity comes from the activity file.
Functional activity is that of sign-off's workload run (build/signoff/island_cwb_eco1/activity/activity.tcl).
Shift activity is the last 500 of 1182 shifts of random data through the 16 chains with scan_en and test_mode at 1 and scan_clk at 10 ns (100 MHz), from tests/scan_shift/scan_shift.py.
Internal, switching, leakage, Liberty total and the five groups are Liberty's figures alone.
Each SRAM is read from a run-time copy of its Liberty view whose clock-to-output arcs are combinational,
because OpenSTA carries no activity across a clock-to-output arc and would leave the read data
and all it drives without the annotated activity. The SRAM has only a typical view, so the Macro column
hardly changes with the corner.
Macro part is sign-off's fixed macro power from signoff/island_cwb.limits.toml ([power] macro_mw: 1.2 mW for each fakeregfile_64x64),
added on top of Liberty's figure, so Total is Liberty total plus Macro part.
Both activities come from simulations without cell delays, so glitch power is left out.
