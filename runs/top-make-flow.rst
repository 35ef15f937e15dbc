The top through make
====================

The top was built with make from synthesis to global route (``make synth-sausalito_emi``
through ``make global-route-sausalito_emi``) on the committed constraints and the routed
partition's views: the abstract and the SS model for synthesis and placement, and the SS and
FF models, each at its own corner, for the clock tree and global route. Earlier top runs had
used a private script with run-time copies of the views and of the constraints. The whole
chain from synthesis to the repaired global route took about 5 minutes on 8 threads.

Two runs are recorded. In the first the deparser output register stood in the middle region of
the spine. The second is the same but for the deparser region of
`Deparser outputs at global route`.

Stages
------

Setup is at SS and hold at FF, with the 5% derates and the SDC's uncertainty. Placement times
ideal clocks. The share of hold buffers is of the top's cell area, and the SLVT share is of its
cells.

=========================  ==========  ===========  ========  ==============  ======  =======  =====  =====
Stage, run                 WNS (SS)    TNS (SS)     Hold FF   Over capacity   Cells   Buffers  Hold   SLVT
=========================  ==========  ===========  ========  ==============  ======  =======  =====  =====
synthesis (estimate)       +1 ps       0                                      10,590  4        0      1.7%
placement, middle          +52.4 ps    0            -5.9 ps                   37,562  25,019   0      1.6%
tree, middle               -345.4 ps   -11.5 ns     +6.0 ps                   40,043  27,498   14.3%  1.1%
global route, middle       -348.1 ps   -26.6 ns     -41.1 ps  1,756 / 2,294   40,043  27,498   14.3%  1.1%
repaired, middle           -343.0 ps   -14.3 ns     -1.0 ps   6,121 / 7,890   54,674  42,129   27.1%  2.7%
placement, east            +41.8 ps    0            -4.4 ps                   29,328  16,794   0      3.2%
tree, east                 -350.0 ps   -10.5 ns     -55.1 ps                  37,532  24,997   14.8%  1.5%
global route, east         -345.9 ps   -22.1 ns     -56.5 ps  474 / 484       37,532  24,997   14.8%  1.5%
repaired, east             -344.1 ps   -12.1 ns     +10.0 ps  495 / 506       42,816  30,281   21.2%  1.3%
=========================  ==========  ===========  ========  ==============  ======  =======  =====  =====

Over capacity gives the gcell edges over the adjusted capacity and the tracks by which they
exceed it. Every such edge still had free tracks.

Every worst path after the tree belongs to clk_tm: the scan outputs of the partitions' clk_tm
chains (-344 ps) and tm_credit and tm_link_up (-314 ps). On the committed constraints these
budgets count from the clock edge, because the top has no clk_tm register, while the
partitions' clk_tm registers stand about 510 ps (SS) behind the port. The descriptor inputs
miss hold by the same amount, and hold repair took most of its buffers for them: 17,896 of
21,647 in the first run and 6,736 of 12,188 in the second, where repair stopped at its buffer
limit after the tree. The hold share is therefore 21% to 27% against the limit of 10%.
`Budgets of the clk_tm ports` gives the figures. The repair also ends early, because its last
steps are left out while the worst miss exceeds 4% of the period (RSZ-9962), and that affects
the clk_core paths as well.

Worst clk_core paths after repair. The deparser outputs are from the flow's report, and the
other rows were timed again on the saved global-route guides.

==============================================  ==============  ==============
Path                                            Middle          East
==============================================  ==============  ==============
deparser register to dps pins                   -100.5 ps       -19.3 ps
rout chains into the deparser register          +50.6 ps        +1.0 ps
prs_valid to the parser input clock gates       +1.7 ps         -115.1 ps
parser input read pointer to rin_data           above -39.7     -45.4 ps
telemetry pending queue to access_word          above -39.7     -45.4 ps
==============================================  ==============  ==============

The clock gates of the parser input take their enable from prs_valid, 450 ps after the mean
register clock, and stand about 260 ps ahead of it at the top of their gated trees. In the
second run, hold repair put three buffers (115 ps) on prs_valid, which left the check 118 ps
short. It is not caused by the deparser region. The same path had 1.7 ps in the first run.

Equivalence
-----------

``make equiv-sausalito_emi`` proves the placed netlist of the second run, with the rebuilt
OR chains, equal to the RTL with the partitions and the register files as black boxes compared
at their pins. The scan outputs are taken off both sides and scan_en is held at 0.

::

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 16;
   instances dropped: 0 in the golden, 3856 in the candidate

The proof took 7 s (exit 0). The 3,856 instances dropped from the netlist are the cells that
only drive the scan chains, which are dead with scan_en at 0. The script now passes the
libraries to the checker by full path, since the partition's views are given relative to the
checkout and the checker runs in its own folder.

Not checked
-----------

Detailed routing was not run. The register files are timed by their typical view, so every
figure is an estimate. The clock tree came out differently in the two runs (registers at a
mean of 615 ps and 661 ps after the tree), so the comparison of the two runs mixes the
deparser region with that change.
