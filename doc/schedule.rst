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

The figures below come from ``make schedule`` in the release run of release 1.5 (commit
f5f212c, run record Release run of release 1.5). The partition's final database is the one laid
out on the scan budget split of commit 1c06888, which every release run since release 1.2 has
rebuilt exactly. The top's is the layout with the access word selected at each end of the
spine (run record Spine demand at global route). Every path in them passes through a register
file, whose view is typical only, so they are estimates. Times are in ps. In the partition the balanced latency is 342.7 ps at SS and
178.7 ps at FF, over 5,726 flip-flops.

================  ======  ======  ======  ======  ======  ======  ========  ======  =======
Partition sink    Target  SS      Offset  FF      Offset  Setup   Balanced  Gained  Hold FF
================  ======  ======  ======  ======  ======  ======  ========  ======  =======
u_sram_high rclk  -100.0  240.1   -102.6  121.4   -57.3   +141.6  +26.2     +115.5  +34.4
u_sram_high wclk  0.0     342.5   -0.3    189.6   +10.9   +491.2  +487.6    +3.5    +22.0
u_sram_low rclk   -100.0  241.8   -101.0  128.0   -50.7   +117.7  +3.2      +114.5  +26.3
u_sram_low wclk   0.0     344.2   +1.5    179.8   +1.1    +567.6  +561.2    +6.4    +12.0
================  ======  ======  ======  ======  ======  ======  ========  ======  =======

At the top the balanced latency is 602.3 ps at SS and 342.0 ps at FF, over 3,176 flip-flops.
Unit N is the register file ``u_telemetry.g_unit[N].u_unit.u_sram.u_macro``.

===========  ======  ======  ======  ======  ======  ======  ========  ======  =======
Top sink     Target  SS      Offset  FF      Offset  Setup   Balanced  Gained  Hold FF
===========  ======  ======  ======  ======  ======  ======  ========  ======  =======
unit 0 rclk  -60.0   543.3   -59.0   302.6   -39.5   +56.1   -10.1     +66.2   +128.3
unit 0 wclk  0.0     601.2   -1.2    331.8   -10.3   +26.4   +23.6     +2.7    +17.3
unit 1 rclk  -60.0   541.9   -60.5   297.0   -45.1   +53.6   -14.7     +68.3   +132.6
unit 1 wclk  0.0     601.7   -0.6    334.4   -7.7    +46.2   +43.9     +2.3    +26.0
unit 2 rclk  -60.0   541.1   -61.2   303.6   -38.4   +83.8   +15.2     +68.6   +122.5
unit 2 wclk  0.0     589.4   -12.9   324.9   -17.1   +49.8   +58.4     -8.5    +21.5
unit 3 rclk  -60.0   544.8   -57.5   304.8   -37.2   +19.2   -45.6     +64.8   +118.4
unit 3 wclk  0.0     589.5   -12.9   325.1   -17.0   +19.2   +27.6     -8.4    +25.5
unit 4 rclk  -60.0   542.2   -60.1   298.8   -43.2   +33.1   -35.6     +68.8   +89.9
unit 4 wclk  0.0     608.5   +6.2    355.3   +13.3   +25.3   +16.9     +8.4    +27.5
unit 5 rclk  -60.0   546.8   -55.5   301.8   -40.3   +23.2   -40.6     +63.8   +89.2
unit 5 wclk  0.0     608.5   +6.2    354.2   +12.1   +23.2   +15.2     +8.0    +27.6
unit 6 rclk  -60.0   539.9   -62.4   300.2   -41.8   +58.6   -11.2     +69.7   +86.8
unit 6 wclk  0.0     604.2   +1.9    353.7   +11.6   +58.6   +54.4     +4.2    +27.0
unit 7 rclk  -60.0   541.5   -60.8   300.9   -41.2   +50.5   -16.7     +67.2   +88.8
unit 7 wclk  0.0     606.3   +4.0    353.2   +11.2   +50.5   +44.5     +6.0    +27.2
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
unit 0 rclk  +56.1     56.2    +132.0   56.2    +128.3   16.5
unit 0 wclk  +26.4     42.8    +89.1    42.8    +17.3    23.9
unit 1 rclk  +53.6     53.6    +136.0   53.6    +132.6   31.4
unit 1 wclk  +46.2     42.8    +102.9   42.8    +26.0    36.7
unit 2 rclk  +83.8     42.8    +128.7   42.8    +122.5   16.5
unit 2 wclk  +49.8     42.8    +95.8    66.6    +21.5    23.9
unit 3 rclk  +19.2     42.8    +149.9   53.6    +118.4   16.5
unit 3 wclk  +19.2     42.8    +99.4    60.5    +25.5    34.9
unit 4 rclk  +33.1     12.5    +85.8    12.5    +89.9    6.6
unit 4 wclk  +25.3     55.7    +96.9    12.5    +27.5    31.5
unit 5 rclk  +23.2     12.5    +87.4    12.5    +89.2    6.6
unit 5 wclk  +23.2     12.5    +87.4    12.5    +27.6    31.5
unit 6 rclk  +58.6     12.5    +67.8    12.5    +86.8    6.6
unit 6 wclk  +58.6     12.5    +79.3    12.5    +27.0    31.5
unit 7 rclk  +50.5     12.5    +81.0    12.5    +88.8    6.6
unit 7 wclk  +50.5     12.5    +81.0    12.5    +27.2    31.5
===========  ========  ======  =======  ======  =======  ======

Both levels meet their schedule, and ``make schedule`` passed on these layouts. The read clocks
stand 101.0 and 102.6 ps ahead of balanced latency in the partition and 55.5 to 62.4 ps ahead at
the top, each within 4.5 ps of its target at SS. The top's write clocks lie within 6.2 ps of
balanced latency at SS except those of units 2 and 3, which stand 12.9 ps ahead, within the
15 ps allowed. At FF the top's write clocks stand from 17.1 ps ahead to 13.3 ps behind it. At
balanced latency the read clocks of seven units would miss setup by 10.1 to 45.6 ps (unit 2
would keep 15.2 ps), while those of the partition would keep 26.2 and 3.2 ps.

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
sausalito_emi  5,518         369.1 um²  4,505.3 um²  8.19%  under 10%  591, 0.78%
=============  ============  =========  ===========  =====  =========  =================

In the partition the hold buffers are 1,906 HB1xp67, 354 HB3xp67, 197 HB4xp67, 195 HB2xp67 and
25 buffers. At the top they are 3,410 HB1xp67, 996 HB2xp67, 769 HB3xp67, 174 HB4xp67 and 169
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
sausalito_emi  clk_core  flip-flops           3,176   584.3, 602.3, 636.1    327.3, 342.0, 379.1
sausalito_emi  clk_core  register-file pins   16      539.9, 571.9, 608.5    297.0, 321.4, 355.3
sausalito_emi  clk_core  partition pins       8       250.9, 256.8, 259.9    140.6, 146.7, 150.2
sausalito_emi  clk_core  through partitions   8       472.9 to 637.7         252.2 to 351.6
sausalito_emi  clk_tm    flip-flops           16      452.2, 460.5, 468.5    255.7, 258.7, 262.4
sausalito_emi  clk_tm    partition pins       8       261.5, 263.3, 266.5    150.1, 152.0, 154.8
sausalito_emi  clk_tm    through partitions   8       417.6 to 484.7         232.1 to 274.1
sausalito_emi  clk_cfg   flip-flops           88      120.0, 121.2, 122.2    60.4, 62.2, 64.7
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
