Sausalito-EMI skew schedule and hold buffers
============================================

Scheduled sinks
---------------

The clock pins of the register files are the only sinks that the clock trees place away from
balanced latency on purpose. Balanced latency is the mean arrival of clk_core at the level's own
flip-flops, taken midway between the early and the late arrival, and the targets count from it
at SS. In each partition the read clocks (rclk) of the two scoreboard macros are early, which
gives the scoreboard read into the sojourn arithmetic its time. At the top the read clocks of the
eight telemetry macros are early, which gives the read-modify-write loop the slack that the read
address has to spare. Every write clock (wclk) stays at balanced latency.

=============  ========================================================  ========
Level          Sinks                                                     Target
=============  ========================================================  ========
emi_port       rclk of ``u_scoreboard.u_sram_high`` and ``u_sram_low``   -100 ps
emi_port       wclk of the same macros                                   0 ps
sausalito_emi  rclk of ``u_telemetry.g_unit[0]`` to ``g_unit[7]``        -60 ps
sausalito_emi  wclk of the same macros                                   0 ps
=============  ========================================================  ========

The targets are set in ``flow/emi_port/schedule.tcl`` and ``flow/sausalito_emi/schedule.tcl``,
which the clock-tree and routing steps read. The limits on the offsets are those of the
Sausalito-EMI specification, section Skew schedule.

An early read clock takes setup time from the paths into the macro's read address and enable,
which have slack to spare. The paths that it launches start with the macro's access time, so it
costs them no hold.

Measurement
-----------

``make schedule`` times each level's final database with its extracted parasitics and its
functional constraints, in one session for each level and corner (SS and FF), with
``checks/skew_schedule.tcl``. Each session takes every register-file clock pin and every clock
pin that the schedule names, and records its early and late arrival, the mean arrival at the
flip-flops of its clock, and the worst setup and hold path on each side of the sink: the paths
that it launches and those into its own macro that it captures. ``checks/skew_table.tcl`` joins
the four sessions into ``build/reports/skew_schedule.rst``, which names the databases that were
timed. The columns are these:

==========  ================================================================================
Column      Meaning
==========  ================================================================================
SS, FF      clock arrival at the sink, midway between early and late
offset      arrival less balanced latency at the same corner
Setup       worst setup slack at SS of the paths that the sink serves, as built
Balanced    the same paths with the sink at balanced latency
Gained      Setup less Balanced
Hold FF     worst hold slack at FF of the paths that the sink launches or captures
Credit      clock reconvergence pessimism removed from the worst path of that column
==========  ================================================================================

A sink that is early serves the paths that it launches, and a sink at or after balanced latency
serves the paths that it captures. The balanced figure moves the sink's early and late arrival
to the mean early and late arrival of the flip-flops, and keeps each path's reconvergence credit,
because the offset is built on the sink's own branch beyond the common clock path. The gain is
therefore the difference of the late arrivals (of the early ones for a captured path), which is
a little more than the offset.

Every slack is timed with the derates of the constraints: 5% early and late on every cell and
net, and 10% on the register file, which has a typical view only. Clock reconvergence
pessimism removal takes the derate off the part of the launch and capture clock paths that they
share, so the derate stands on the unshared part alone. The credit column gives the amount
removed, and the slack with the derate on the whole clock path is the slack less the credit.
Paths from a port show no credit.

The check fails when an offset lies more than 120 ps from balanced latency at either corner or
more than 15 ps from its target at SS, when a slack in the tables is negative, when a sink has
no target or a target names no sink, and when a session is missing, stops or writes a line that
the table does not understand. ``SCHEDULE_LEVEL`` on make's command line replaces a level's
targets. With the partition's read clocks given a wrong target of -60 ps,
``make schedule SCHEDULE_LEVELS=emi_port SCHEDULE_emi_port='*/rclk -60.0 */wclk 0.0'`` failed
as it should, with the two read clocks of the partition of commit 8ec0e7c at -101.0 and
-97.2 ps. With the database missing (``BUILD`` at an empty folder) the sessions stopped with
``no such file`` and the table failed.

Schedule of the final layouts
-----------------------------

The figures below come from ``make schedule`` on the final databases of the partition, laid out
again on the scan budget split of commit 1c06888, and of the routed top of run s4-A6 (commit
840a44a, run record Output budgets of the top in flat timing). The release run of release 1.2
rebuilt both databases exactly (run record Release run of release 1.2). Every path in them passes through a register file, whose view is typical only, so they
are estimates. Times are in ps. In the partition the balanced latency is 342.7 ps at SS and
178.7 ps at FF, over 5,726 flip-flops.

================  ======  ======  ======  ======  ======  ======  ========  ======  =======
Partition sink    Target  SS      Offset  FF      Offset  Setup   Balanced  Gained  Hold FF
================  ======  ======  ======  ======  ======  ======  ========  ======  =======
u_sram_high rclk  -100.0  240.1   -102.6  121.4   -57.3   +141.6  +26.2     +115.5  +34.4
u_sram_high wclk  0.0     342.5   -0.3    189.6   +10.9   +491.2  +487.6    +3.5    +22.0
u_sram_low rclk   -100.0  241.8   -101.0  128.0   -50.7   +117.7  +3.2      +114.5  +26.3
u_sram_low wclk   0.0     344.2   +1.5    179.8   +1.1    +567.6  +561.2    +6.4    +12.0
================  ======  ======  ======  ======  ======  ======  ========  ======  =======

At the top the balanced latency is 596.7 ps at SS and 338.8 ps at FF, over 3,176 flip-flops.
Unit N is the register file ``u_telemetry.g_unit[N].u_unit.u_sram.u_macro``.

===========  ======  ======  ======  ======  ======  ======  ========  ======  =======
Top sink     Target  SS      Offset  FF      Offset  Setup   Balanced  Gained  Hold FF
===========  ======  ======  ======  ======  ======  ======  ========  ======  =======
unit 0 rclk  -60.0   536.9   -59.8   295.4   -43.3   +31.7   -35.9     +67.5   +124.8
unit 0 wclk  0.0     596.6   -0.1    325.4   -13.4   +21.9   +17.8     +4.1    +21.7
unit 1 rclk  -60.0   536.5   -60.2   295.3   -43.5   +43.3   -24.5     +67.8   +124.4
unit 1 wclk  0.0     596.7   -0.0    324.8   -14.0   +49.4   +46.0     +3.3    +24.5
unit 2 rclk  -60.0   540.8   -55.9   299.0   -39.8   +52.0   -11.5     +63.5   +121.2
unit 2 wclk  0.0     583.3   -13.5   319.1   -19.7   +43.9   +52.4     -8.5    +22.5
unit 3 rclk  -60.0   539.1   -57.6   297.5   -41.3   +25.8   -39.4     +65.2   +116.5
unit 3 wclk  0.0     583.3   -13.4   319.3   -19.5   +25.8   +34.2     -8.4    +22.4
unit 4 rclk  -60.0   536.6   -60.1   307.0   -31.8   +22.0   -47.4     +69.4   +83.6
unit 4 wclk  0.0     595.2   -1.5    364.4   +25.6   +22.0   +23.1     -1.1    +22.7
unit 5 rclk  -60.0   535.1   -61.6   307.3   -31.5   +41.8   -28.5     +70.3   +83.1
unit 5 wclk  0.0     598.8   +2.1    365.8   +27.0   +21.2   +19.2     +2.0    +29.3
unit 6 rclk  -60.0   537.7   -59.0   308.2   -30.5   +22.9   -44.3     +67.2   +83.8
unit 6 wclk  0.0     600.9   +4.2    367.8   +29.0   +21.3   +17.4     +3.9    +31.3
unit 7 rclk  -60.0   538.7   -58.0   307.6   -31.1   +21.2   -44.8     +66.1   +85.1
unit 7 wclk  0.0     601.0   +4.2    367.9   +29.1   +21.2   +17.3     +3.9    +27.8
===========  ======  ======  ======  ======  ======  ======  ========  ======  =======

The worst slack on either side of each sink, with the derate on the unshared clock paths:

================  ========  ======  =======  ======  =======  ======
Partition sink    Setup SS  Credit  Hold SS  Credit  Hold FF  Credit
================  ========  ======  =======  ======  =======  ======
u_sram_high rclk  +104.4    0.0     +87.6    20.0    +34.4    0.0
u_sram_high wclk  +491.2    20.0    +145.8   20.0    +22.0    9.5
u_sram_low rclk   +97.8     0.0     +83.7    13.1    +26.3    0.0
u_sram_low wclk   +567.6    26.8    +81.8    26.8    +12.0    13.5
================  ========  ======  =======  ======  =======  ======

===========  ========  ======  =======  ======  =======  ======
Top sink     Setup SS  Credit  Hold SS  Credit  Hold FF  Credit
===========  ========  ======  =======  ======  =======  ======
unit 0 rclk  +31.7     57.0    +139.7   43.9    +124.8   17.7
unit 0 wclk  +21.9     43.9    +83.4    43.9    +21.7    24.1
unit 1 rclk  +43.3     33.6    +125.5   55.0    +124.4   17.7
unit 1 wclk  +49.4     55.0    +89.6    43.9    +24.5    36.0
unit 2 rclk  +52.0     43.9    +132.1   43.9    +121.2   17.7
unit 2 wclk  +43.9     43.9    +92.5    43.9    +22.5    38.0
unit 3 rclk  +25.8     43.9    +139.5   43.9    +116.5   17.7
unit 3 wclk  +25.8     43.9    +95.9    67.0    +22.4    38.0
unit 4 rclk  +22.0     14.9    +71.5    14.9    +83.6    8.6
unit 4 wclk  +22.0     14.9    +92.5    14.9    +22.7    31.6
unit 5 rclk  +41.8     14.9    +61.7    14.9    +83.1    8.6
unit 5 wclk  +21.2     54.9    +95.3    14.9    +29.3    31.6
unit 6 rclk  +22.9     14.9    +78.2    14.9    +83.8    8.6
unit 6 wclk  +21.3     54.9    +100.0   14.9    +31.3    31.6
unit 7 rclk  +21.2     14.9    +103.9   14.9    +85.1    8.6
unit 7 wclk  +21.2     14.9    +103.9   14.9    +27.8    31.6
===========  ========  ======  =======  ======  =======  ======

Both levels meet their schedule, and ``make schedule`` passed on these layouts. The read clocks
stand 101.0 and 102.6 ps ahead of balanced latency in the partition and 55.9 to 61.6 ps ahead at
the top, each within 4.1 ps of its target at SS. The top's write clocks lie within 4.2 ps of
balanced latency at SS except those of units 2 and 3, which stand 13.5 and 13.4 ps ahead, within
the 15 ps allowed. At FF the top's write clocks stand from 19.7 ps ahead to 29.1 ps behind it.
At balanced latency the read clocks of all eight units would miss setup by 11.5 to 47.4 ps,
while those of the partition would keep 26.2 and 3.2 ps.

Hold-buffer shares
------------------

Hold repair runs after the clock tree on both levels, then at global route in the partition and
in the repair on the routed wires at the top. It names each buffer that it inserts ``hold<N>``,
and no other step of the flow gives that name. A hold buffer is therefore a cell of the final
database whose instance name is ``hold`` followed by a number, whatever cell it has become by
later sizing. Delay cells (``HB*``) under other names are buffers that input, slew, length and
setup repair inserted and a later sizing turned into delay cells. They are not counted as hold
buffers, and the check shows the share they would add.

``make hold-share`` runs ``checks/hold_share.tcl`` on each level's final database. The share is
the area of the hold buffers against the level's standard-cell area, with taps, fillers,
register files and partitions left out. The check fails at or over the limit, when a cell named
like a hold buffer is not a one-input, one-output cell, and when a level has none, since that
would mean that the naming has changed. Given the placed databases, which have no hold buffers
yet, in place of the final ones, it failed at both levels with ``no cell is named hold<N>``.

The figures come from the same databases as the schedule, and the check passed at both levels.

=============  ============  =========  ===========  =====  =========  =================
Level          Hold buffers  Area       Cell area    Share  Limit      Other delay cells
=============  ============  =========  ===========  =====  =========  =================
emi_port       2,677         178.6 um²  4,674.8 um²  3.82%  under 8%   212, 0.30%
sausalito_emi  5,400         360.7 um²  4,785.0 um²  7.54%  under 10%  668, 0.82%
=============  ============  =========  ===========  =====  =========  =================

In the partition the hold buffers are 1,906 HB1xp67, 354 HB3xp67, 197 HB4xp67, 195 HB2xp67 and
25 buffers. At the top they are 3,404 HB1xp67, 733 HB2xp67, 693 HB3xp67, 171 HB4xp67 and 399
buffers.

Clock latency
-------------

``make clock-latency`` runs ``checks/clock_latency.tcl`` in one session for each level and
corner. For every clock port it gives the least, mean and greatest arrival at the flip-flops
(clock gates left out), at the register-file clock pins and, at the top, at the partition pins.
A partition's timing view gives the early and late clock tree path to its earliest and latest
sink, read at the slew at the pin, and these are added to the pin's early and late arrival. The
session compares the timer's own earliest and latest register sink, with the partitions' latency
inside, against its own figure for that sink, and fails on a difference over 0.5 ps, which checks
the reading of the views. With the early clock tree paths taken out of a copy of the partition's
SS view, the top's SS session failed with ``the view has no min clock tree path on clk_core``.

The figures come from the same databases as the schedule, and all four sessions passed. Times
are in ps, least, mean and greatest, and through the partitions the earliest and latest sink.

=============  ========  ===================  ======  =====================  =====================
Level          Clock     Sinks                Count   SS                     FF
=============  ========  ===================  ======  =====================  =====================
emi_port       clk_core  flip-flops           5,726   337.8, 342.7, 350.8    173.6, 178.7, 186.5
emi_port       clk_core  register-file pins   4       240.1, 292.1, 344.2    121.4, 154.7, 189.6
emi_port       clk_tm    flip-flops           2,270   189.2, 196.2, 201.0    99.0, 102.6, 109.2
sausalito_emi  clk_core  flip-flops           3,176   581.4, 596.7, 651.2    319.7, 338.8, 399.5
sausalito_emi  clk_core  register-file pins   16      535.1, 566.1, 601.0    295.3, 323.2, 367.9
sausalito_emi  clk_core  partition pins       8       244.7, 250.5, 253.9    142.2, 148.1, 151.6
sausalito_emi  clk_core  through partitions   8       466.0 to 631.8         253.1 to 353.4
sausalito_emi  clk_tm    flip-flops           16      458.6, 465.2, 475.0    260.1, 262.0, 266.6
sausalito_emi  clk_tm    partition pins       8       262.9, 265.7, 268.0    150.8, 153.5, 155.7
sausalito_emi  clk_tm    through partitions   8       418.9 to 486.3         232.7 to 275.1
sausalito_emi  clk_cfg   flip-flops           88      119.8, 120.7, 121.6    59.9, 61.7, 64.4
=============  ========  ===================  ======  =====================  =====================

On clk_core the earliest sink through a partition is a scoreboard read clock. Both ends carry
the early and late derates, so these ranges are wider than the spread of the flip-flops.

Reports for the hand-off
------------------------

=============================================  ======================================================
File in ``build/reports``                      Content
=============================================  ======================================================
``skew_schedule.rst``                          schedule of both levels, with its checks
``hold_share.emi_port.txt``                    hold-buffer share of the partition
``hold_share.sausalito_emi.txt``               hold-buffer share of the top
``clock_latency.LEVEL.CORNER.txt``             clock latency of a level at SS or FF
=============================================  ======================================================

The sessions' own records (``skew_schedule.LEVEL.CORNER.txt``) and logs stand beside them. The
targets read ``$(BUILD)`` as it stands and rebuild nothing, so ``BUILD`` can point at a copy of
the layouts and ``REPORTS`` at another folder.

Not covered
-----------

The figures above are those of the layouts named with them, and a new layout needs the three
targets run again. The sessions run in the router's timer, not in OpenSTA, sign-off's timer.
The two were compared once on the partition's register-file paths, on the same routed netlist
and SPEF, but no record of that comparison was kept, and it is not part of the check.
TT is not timed, because no target is set there, and the shift mode is not timed here. Sign-off
times both modes.
