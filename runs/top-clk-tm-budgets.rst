Budgets of the clk_tm ports
===========================

Every register on clk_tm is inside the partitions, so at_mean_arrival clk_tm finds no register
at the top and the committed constraints count the descriptor, credit, link and clk_tm scan
budgets from the clock edge at the port. The partitions' clk_tm registers stand about 510 ps
(SS) and 295 ps (FF) behind that edge. The constraints were not changed. This record gives the
measured latencies and the slack of the port paths on the committed constraints, from the
second run of `The top through make`, after repair at global route.

Latency from the clk_tm port
----------------------------

The latency is the top's clock arrival at each partition's clk_tm pin, from the global route
after repair, plus the spread of the partition's own clk_tm registers behind its pin, from the
partition's final database on extracted wires.

==========================================  ======================  ======================
Arrival                                     SS                      FF
==========================================  ======================  ======================
partition clk_tm pins, from the top port    309.9 to 319.0 ps       188.8 to 195.9 ps
clk_tm registers, from the partition pin    192.7 to 202.8 ps       100.2 to 112.5 ps
clk_tm registers, from the top port         502.6 to 521.8 ps       289.0 to 308.4 ps
mean                                        511.2 ps                295.4 ps
==========================================  ======================  ======================

The two parts were measured in separate sessions, the second with the partition's own driving
cell on its clock pin, so their sum is an estimate within a few ps.

Slack on the committed constraints
----------------------------------

=====================================  =============  ===========  ===========  ===============
Ports                                  Budget         Setup (SS)   Hold (FF)    Hold repair
=====================================  =============  ===========  ===========  ===============
tm_credit, tm_link_up (out)            500 ps, 0      -313.9 ps    +358.9 ps    none
tm_desc_valid, tm_desc_data (in)       480 ps, 0      -43.1 ps     +10.8 ps     6,736 buffers
scan_out of the clk_tm chains          500 ps, 0      -343.9 ps    +20.6 ps     none
=====================================  =============  ===========  ===========  ===============

Before hold repair, after the tree, the worst hold slack of the top was -360.9 ps (first run)
and -330.1 ps (second run). The descriptor inputs account for a miss of that size: the
partition's model asks for 84 ps of hold at SS behind its clk_tm pin, which stood about 290 ps
behind the port after the tree, while the input's earliest arrival is 0 ps after the edge. The
setup misses on the descriptor inputs come from the hold buffers that repair added on the 1,032
inputs. In the first run, repair was not limited and put 17,896 buffers there, which took the
hold share to 27%.

If the budgets counted from the mean arrival at the partitions' clk_tm registers, which is what
at_mean_arrival gives where a register exists, each reference would move by the mean latency
above. The outputs would then have about +197 ps of setup slack at SS (-313.9 + 511.2), and
the hold requirement of the inputs would fall by about 295 ps at FF and 511 ps at SS, so they
would need no hold buffers. Their setup slack would fall by the same amount. That case was not
timed on these runs. Whether to count from the partitions' registers, and at which figure, is
for the integrator to decide.

Not checked: the hold and setup of these ports at TT, and these budgets in the scan shift mode.
