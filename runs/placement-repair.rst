Repair at placement of the top
==============================

The first placements of the top met timing only after repair had buffered the spine's buses,
and they came out with far more cells than the top's own logic (10,700 cells at synthesis).
Three settings of the placement stage decided the count. Every run was timed with the
functional constraints at SS, ideal clocks, 5% derates and 30 ps of uncertainty. The runs
followed one another while the top's RTL was still changing, so slacks between rows also move
for other reasons, and the buffer counts are what decided.

Repair inside the timing-driven placer added 160% to the placed area, nearly all of it
buffers for slew and load on long nets. With the placer told to leave the netlist alone
(``-keep_resize_below_overflow 0``) and slew repair run after it, 21,000 buffers did the same
work, and the worst slack rose from +52 ps to +78 ps.

Timing repair then chose SLVT repeaters for the spine, which took SLVT to 37.8% of the top's
cells against the limit of 32%. SLVT buffers and inverters are now barred in the layout steps.
The slower repeaters left the longest spine nets short, and timing repair added 15,100 buffers
on 564 failing endpoints. A bound of 150 um on slew repair buffers those nets in its own pass,
after which timing repair had almost nothing to do.

=========================================  =========  ===========  ======
Top, placed                                Buffers    Worst slack  SLVT
=========================================  =========  ===========  ======
repair in the placer                       32,006     +52 ps       13.6%
repair after the placer                    21,075     +78 ps       37.8%
as above, SLVT repeaters barred            35,182     +56 ps       1.8%
as above, with the 150 um bound            20,857     +53 ps       5.6%
as above, with a buffer at every port      27,588     +57 ps       2.7%
=========================================  =========  ===========  ======

Sign-off asks for a buffer at every port that switches, and the partition's outputs need one to
drive the spine. At the top the 2,071 port buffers brought timing repair back to the paths that
cross the spine, for 5,300 more buffers. The top's placed count is 38,700 cells, over the
ceiling of 34,000 in its limits, and its repeaters are most of it.

The partition showed none of this: its repairs add under 1,000 buffers in every case.

Not checked here: whether the spine's buses route with these repeaters, which is the
business of the first global route of the top.
