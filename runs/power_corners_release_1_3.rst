.. Written by tests/power_corners.sh on the layout of release 1.3

Power by mode and corner
========================

Layout build/flow/results/asap7/island_cwb/base/6_final.odb, with sign-off's extracted parasitics from build/signoff/island_cwb/parasitics.
Figures are in mW from OpenSTA's report_power, one session for each mode and corner.

=====  ======  =============  ========  =========  =======  =============  =====  ==========  =============  ======  =====  ==========  ======
Mode   Corner  Annotated (%)  Internal  Switching  Leakage  Liberty total  Clock  Sequential  Combinational  Macro   Pad    Macro part  Total
=====  ======  =============  ========  =========  =======  =============  =====  ==========  =============  ======  =====  ==========  ======
 func      SS         100.00    19.485      4.615    2.260         26.360  6.682       5.295          3.337  11.045  0.000      10.800  37.160
 func      TT         100.00    20.854      5.841    1.310         28.004  6.741       6.218          3.998  11.048  0.000      10.800  38.804
 func      FF         100.00    24.944      7.364    1.250         33.559  9.416       8.014          5.078  11.051  0.000      10.800  44.359
shift      TT         100.00     8.450      2.070    1.262         11.781  2.062       2.036          1.601   6.083  0.000      10.800  22.581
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
