.. Written by tests/power_corners.sh on the layout of release 1.4

Power by mode and corner
========================

Layout build/flow/results/asap7/island_cwb/base/6_final.odb, with sign-off's extracted parasitics from build/signoff/island_cwb/parasitics.
Figures are in mW from OpenSTA's report_power, one session for each mode and corner.

=====  ======  =============  ========  =========  =======  =============  =====  ==========  =============  ======  =====  ==========  ======
Mode   Corner  Annotated (%)  Internal  Switching  Leakage  Liberty total  Clock  Sequential  Combinational  Macro   Pad    Macro part  Total
=====  ======  =============  ========  =========  =======  =============  =====  ==========  =============  ======  =====  ==========  ======
 func      SS         100.00    19.517      4.628    2.248         26.392  6.705       5.301          3.340  11.047  0.000      10.800  37.192
 func      TT         100.00    20.888      5.856    1.308         28.051  6.757       6.222          4.023  11.049  0.000      10.800  38.851
 func      FF         100.00    24.984      7.383    1.249         33.617  9.434       8.020          5.110  11.053  0.000      10.800  44.417
shift      TT         100.00     8.460      2.079    1.260         11.799  2.083       2.032          1.598   6.087  0.000      10.800  22.599
=====  ======  =============  ========  =========  =======  =============  =====  ==========  =============  ======  =====  ==========  ======

Annotated is the share of signal pins whose activity comes from the activity file.
Functional activity is that of sign-off's workload run (build/signoff/island_cwb/activity/activity.tcl).
Shift activity is the last 500 of 1182 shifts of random data through the 16 chains with scan_en and test_mode at 1 and scan_clk at 10 ns (100 MHz), from tests/scan_shift/scan_shift.py.
Internal, switching, leakage, Liberty total and the five groups are Liberty's figures alone.
Each SRAM is read from a run-time copy of its Liberty view whose clock-to-output arcs are combinational,
because OpenSTA carries no activity across a clock-to-output arc and would leave the read data
and all it drives without the annotated activity. The SRAM has only a typical view, so the Macro column
hardly changes with the corner.
Macro part is sign-off's fixed macro power from signoff/island_cwb.limits.toml ([power] macro_mw: 1.2 mW for each fakeregfile_64x64),
added on top of Liberty's figure, so Total is Liberty total plus Macro part.
Both activities come from simulations without cell delays, so glitch power is left out.
