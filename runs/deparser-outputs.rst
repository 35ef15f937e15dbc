Deparser outputs at global route
================================

The deparser output register (396 flops of u_deparser_output) drives the dps pins on the east
edge. Its outputs have a budget of 500 ps after the mean register clock, which leaves 470 ps
from that clock to the pin once the setup uncertainty is taken off. The private runs ended at
-16.9 ps on 13 of these outputs after repair at global route, and the first run through make
at -100.5 ps on 20 or more.

Cause
-----

The register stood in the 30.24 um region in the middle of the spine, with the gates that join
the west and east OR chains. The placer pushed it to the east edge of the region (x = 292 to
300 um), 268 to 276 um from the dps pins. The scan flop's clock-to-output delay and that wire
took 420 to 430 ps at SS, of the 470 ps. The derates on the unshared part of the two clock
paths take about 30 ps more, so the path met its budget only where the register's clock stood
no later than the reference register's. In the private run it stood 91 ps later in the report
(late against early clock)::

   650.8  u_deparser_output.dps_data[170]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1078.1  dps_data[170] (out)
  1559.9  clock network delay of u_parser_input.g_entry[0].data[102]
   -16.9  slack (VIOLATED)

In the first run through make, the worst register's clock (dps_data[19]) arrived at 795.9 ps
with a slew of 134 ps, against a reference at 576.5 ps, which gave -100.5 ps.

The paths into the register had slack to spare, timed on a fresh global route of that run: 129 ps
from the west column (u_port0 and u_port4) and 63 ps from the east column (u_port3 and
u_port7). The register therefore stood too far west for its outputs, and nothing in the
layout pulled it further east than the region allowed.

Fix
---

The deparser output register and the OR2 gates that join its chains (reduction_rout_*_middle)
now have a region of their own, 21.6 um wide and centred 49.68 um east of the spine centre
(x = 323.08 to 344.68 um). The telemetry update register and the register port's read register
stay in the middle region, since they serve both ends of the spine and the south pins. The
registers are placed at x = 339 to 341 um, about 45 um nearer the pins.

============================================  ==============  ==============
Global route after repair                     Middle region   East region
============================================  ==============  ==============
worst dps output                              -100.5 ps       -19.3 ps
dps outputs under -15 ps                      20 or more      1
chains into the register, on saved guides     +50.6 ps        +1.0 ps
deparser register clock at SS                 640 to 759 ps   620 to 629 ps
top registers at SS, mean                     650 ps          651 ps
============================================  ==============  ==============

The remaining miss, -19.3 ps on dps_data[96], has a register clock 30 ps ahead of the mean.
The path is buffered with BUFx2 cells at slews of up to 108 ps::

   667.9  u_deparser_output.dps_data[96]$_DFF_P_/CLK
   771.8  .../QN (SDFHx1_ASAP7_75t_R)
   832.0  load_slew147211/Y (BUFx2_ASAP7_75t_L)
   907.5  load_slew147213/Y (BUFx2_ASAP7_75t_L)
  1157.3  dps_data[96] (out)
   -18.3  slack (VIOLATED), timed on the saved guides

Setup repair at global route left these cells small. Its closing steps are skipped while the
worst miss exceeds 4% of the period (RSZ-9962), and the clk_tm ports miss by 344 ps on the
committed constraints. The chains into the register now carry two hold buffers (161 ps) at
each D pin, which hold repair put there for the short paths from the east partitions. The
balance between the two sides is therefore nearly exact, and the register should not move
further east.

Open
----

The deparser outputs are not closed (-19.3 ps). They are expected to close once repair can
finish, that is, once the clk_tm budgets are settled (`Budgets of the clk_tm ports`), or with
the hold delay placed on the east chains ahead of the joining gate instead of at the
register. Neither was tried. Detailed routing was not run.
