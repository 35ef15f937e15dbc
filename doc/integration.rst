Sausalito-EMI integration notes
===============================

Sausalito-EMI is the egress metadata and queue-telemetry inserter of one egress
pipe, and the chip places sixteen of them. Each is delivered as a hardened top,
``sausalito_emi``, of 568.40 um by 207.63 um, which contains eight copies of
the hardened port partition ``emi_port`` of 133.38 um by 66.69 um. The top
routes its signals on M1 to M7 and keeps M8 and M9 for its power mesh. Its
function, floorplan and budgets are given in the Sausalito-EMI specification,
and its ports and registers in the Sausalito-EMI interface.

The figures in these notes come from the final layouts of both levels in the
release run of release 1.5, one ``make signoff`` from a clean checkout of commit
f5f212c (run record Release run of release 1.5): the partition laid out on the
scan budget split of commit 1c06888, which every release run since release 1.2
has rebuilt exactly, and the top with the telemetry access word selected at
each end of the spine. The figures that only sign-off gives (static IR drop,
power and sign-off's own clock arrivals) come from that run's sign-off. Each
table names the run or session that made it, and a table that names an
earlier run gives a partition figure that the release run rebuilt.

Floorplan and pins
------------------

.. figure:: images/sausalito_emi_floorplan.png
   :width: 100%

   The top with its partitions, register files, spine regions and clock nets.
   The nets driven by the clock pins and by the flow's own clock buffers are
   drawn bold, with those buffers as squares, and the tree builder's nets thin.
   Drawn by ``make pictures`` from the final DEF of the routed top in the
   release run of commit f5f212c.

The north row of partitions is placed at R0 and the south row at MX, so that
the pins of every partition face the spine. The register files stand four at
each end of the spine. Of the two regions at its centre, the western one holds
the telemetry update register, the register port's read register and the gates
that join the two halves of the output OR chains, and the eastern one the
deparser output register.

The top's signal pins are 0.216 um deep. Pins on M4 and M5 are 24 nm wide, and
pins on M6 and M7 are 32 nm wide. Positions are given from the die's south-west
corner, along the edge named.

.. list-table:: Signal pins of the top, from its final DEF
   :header-rows: 1
   :widths: 15 25 7 23 10 7 13

   * - Neighbour
     - Ports
     - Edge
     - Position (um)
     - Layers
     - Pins
     - Pitch (um)
   * - traffic manager
     - tm_desc_valid, tm_desc_data, tm_credit, tm_link_up
     - north
     - above each partition column, 4.4 to 62.4, 127.5 to 185.4, 286.3 to
       344.3 and 411.7 to 469.7
     - M5, M7
     - 1,048
     - 0.22, about 0.44 on each layer
   * - traffic manager
     - rst_tm_n, clk_tm
     - north
     - 283.2 and 284.2
     - M7
     - 2
     -
   * - parser
     - prs_valid, prs_ready, prs_data, prs_tag, prs_port
     - west
     - 72.1 to 131.2
     - M4, M6
     - 396
     - 0.128 on M6 alone beside the register files (84.2 to 117.8), 0.384
       on each layer elsewhere
   * - deparser
     - dps_valid, dps_data, dps_port, dps_tag, dps_miss
     - east
     - 72.1 to 131.2
     - M4, M6
     - 396
     - as the parser
   * - MAC
     - mac_credit, mac_link_up
     - south
     - 259.0 to 263.8
     - M5, M7
     - 9
     - 0.6, and 1.2 on each layer
   * - time-sync unit
     - tod_gray
     - south
     - 264.4 to 283.0
     - M5, M7
     - 32
     - 0.6
   * - chip clock and reset
     - rst_core_n, clk_core
     - south
     - 283.6 and 284.2
     - M7, M5
     - 2
     -
   * - management
     - clk_cfg, rst_cfg_n, cfg_req, cfg_write, cfg_addr, cfg_wdata,
       cfg_ack, cfg_rdata
     - south
     - 284.8 to 335.2
     - M5, M7
     - 85
     - 0.6
   * - tester
     - scan_en, scan_in, scan_out
     - south
     - under the east end of each column, 112.2 to 135.2, 229.6 to 252.6,
       396.4 to 419.5 and 538.6 to 561.6, the top's own chains at 255.4 to
       258.4 (with scan_en) and 335.8 to 338.2
     - M5, M7
     - 107
     - 1.0, and 2.0 on each layer

.. figure:: images/emi_port_floorplan.png
   :width: 100%

   The partition at R0 with its two register files, its pins along the south
   edge, and the clk_core and clk_tm trees. Drawn by ``make pictures`` from
   the final DEF of the routed partition in the release run of commit
   f5f212c.

All signal pins of the partition lie on its south edge at R0, which faces the
spine in both rows. They alternate between M3 (18 nm wide) and M5 (24 nm wide),
0.216 um deep, at 0.117 um on average, which is every 0.216 um to 0.252 um on
M3 and every 0.24 um on M5. clk_core stands at 66.68 um and clk_tm at 2.06 um
from the west corner.

.. list-table:: Signal pins of the partition, from its abstract
   :header-rows: 1
   :widths: 44 12 28 16

   * - Ports
     - Pins
     - Position from the west corner (um)
     - Layers
   * - clk_tm, rst_tm_n, tm_desc_valid, tm_desc_data, tm_credit, tm_link_up
     - 133
     - 2.1 to 17.7
     - M3, M5
   * - rin_*
     - 392
     - 17.8 to 64.0
     - M3, M5
   * - grant, tod, with rst_core_n and clk_core at 66.6 and 66.7
     - 35
     - 64.1 to 68.4
     - M3, M5
   * - rout_*
     - 393
     - 68.4 to 114.8
     - M3, M5
   * - tel_*
     - 52
     - 114.9 to 120.9
     - M3, M5
   * - csr_*
     - 75
     - 121.0 to 129.8
     - M3, M5
   * - scan_en, scan_in, scan_out
     - 13
     - 129.9 to 131.3
     - M3, M5

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Frequency
     - Source
     - Pin
   * - clk_core
     - 1.0 GHz
     - chip PLL
     - south edge, 284.2 um, M5
   * - clk_tm
     - 950 MHz
     - traffic-manager PLL
     - north edge, 284.2 um, M7
   * - clk_cfg
     - 100 MHz
     - management clock
     - south edge, 284.8 um, M7
   * - clk_ptp
     - 312.5 MHz
     - time-sync unit
     - none, launches tod_gray only

The clocks are asynchronous to each other, and the block synchronizes each
crossing itself. In scan shift all clock pins carry the 100 MHz shift clock.

The latency of each clock behind its pin was measured by ``make clock-latency``,
one timer session for each level and corner, on the final databases and
extracted parasitics of the release run of release 1.5 (commit f5f212c), whose
partition is the one laid out at commit 1c06888. A latency is the rising-edge arrival midway between early and late.
Clock gates are not counted as sinks.
Each clock pin is driven by a BUFx4_ASAP7_75t_R in these sessions and in
sign-off, so the figures hold for a clock edge of that cell's slew.

.. list-table:: Clock latency behind the pins, in ps
   :header-rows: 1
   :widths: 12 11 27 10 20 20

   * - Level
     - Clock
     - Sinks
     - Count
     - SS, min mean max
     - FF, min mean max
   * - top
     - clk_core
     - top's flip-flops
     - 3,176
     - 584.3 602.3 636.1
     - 327.3 342.0 379.1
   * - top
     - clk_core
     - partition pins
     - 8
     - 250.9 256.8 259.9
     - 140.6 146.7 150.2
   * - top
     - clk_core
     - register-file clock pins
     - 16
     - 539.9 571.9 608.5
     - 297.0 321.4 355.3
   * - top
     - clk_tm
     - output registers of tm_credit and tm_link_up
     - 16
     - 452.2 460.5 468.5
     - 255.7 258.7 262.4
   * - top
     - clk_tm
     - partition pins
     - 8
     - 261.5 263.3 266.5
     - 150.1 152.0 154.8
   * - top
     - clk_cfg
     - flip-flops
     - 88
     - 120.0 121.2 122.2
     - 60.4 62.2 64.7
   * - partition
     - clk_core
     - flip-flops
     - 5,726
     - 337.8 342.7 350.8
     - 173.6 178.7 186.5
   * - partition
     - clk_core
     - register-file clock pins
     - 4
     - 240.1 292.1 344.2
     - 121.4 154.7 189.6
   * - partition
     - clk_tm
     - flip-flops
     - 2,270
     - 189.2 196.2 201.0
     - 99.0 102.6 109.2

A partition's flip-flops stand at its pin's arrival plus its own latency. In
flat timing of both levels (``make flat-timing`` in the same release run) the
mean over each partition's clk_core flip-flops lies between 594.8 ps and
604.0 ps at SS and between 320.1 ps and 330.0 ps at FF. The spine's H-tree
reaches the eight partition pins within 9.0 ps of each other at SS, inside the
20 ps that the specification allows them, at 250.9 ps to 259.9 ps for their
share of 252.3 ps (595 ps less the partition's own 342.7 ps). The register files' read clocks are early by design
(the skew schedule), and they are not counted into the means.

The port budgets count from the mean clock arrival at the block's registers of
the clock (`Port budgets`_), so the chip's registers on each interface must be
clocked at that arrival. The chip's tree must therefore reach each clock pin
earlier than the chip's registers that face the block, by the top's mean at
each corner:

.. list-table:: Clock arrival at the chip's facing registers, counted from the block's pin
   :header-rows: 1
   :widths: 16 40 22 22

   * - Clock pin
     - Chip registers on the interface
     - SS
     - FF
   * - clk_core
     - parser, deparser, MAC
     - 602.3 ps
     - 342.0 ps
   * - clk_tm
     - traffic manager
     - 460.5 ps
     - 258.7 ps
   * - clk_cfg
     - register master
     - 121.2 ps
     - 62.2 ps

A difference at a corner is taken from the budgets. Chip registers that stand
later than this arrival shorten the input budgets by the difference, and they
need that much hold beyond the zero minimum delay of the block's outputs.
Chip registers that stand earlier shorten the output budgets, and the inputs
then need that much hold. The top's Liberty views give each clock pin its
earliest and latest sink as min_clock_tree_path and max_clock_tree_path, which
a tree builder can take as the pin's insertion delay. The block meets the
specification's 595 ps for clk_core within 10 ps at SS, with the top's
flip-flops at 602.3 ps and the partitions' at 594.8 ps to 604.0 ps, but the
chip's tree must take the measured figures above, not 595 ps. At FF the top's
flip-flops stand 14.5 ps after the mean of both levels' flip-flops
(327.5 ps), because the top's register tree and the partitions' clock paths
scale differently between the corners. The top's input hold is met from both
means, so a chip register clocked at either one, or between them, meets it
(run record Spine demand at global route).

Inside the block the clk_core spread over the flip-flops of both levels is
51.8 ps at SS and 64.1 ps at FF (flat timing in the same release run), within
the specification's 100 ps. At SS the partitions' flip-flops fall between the top's
earliest and latest; the top's latest are the telemetry registers at the east
end of the spine. On clk_tm the spread over both levels is 27.6 ps at SS and
16.3 ps at FF. The spread of the chip's registers on an interface comes on top of it.

Port budgets
------------

The times count from the mean clock arrival at the block's registers of the
port's clock, given in `Clocks`_, and not from the clock pin. The constraints
take that arrival from the register nearest the mean (`Constraints`_). In the
top's whole sign-off in the release run the constraints counted from the
registers that its effective constraints name; a timer session on the release run's
final database with sign-off's own parasitics puts their clocks at 599.6 ps at
SS and 344.9 ps at FF for clk_core, and at 474.7 ps at SS and 269.8 ps at FF
for clk_tm. On clk_tm the registers are the top's output registers of
tm_credit and tm_link_up. They hang on the leaf nets of the clk_tm H-tree, and in flat
timing in the release run they trail the means of the partitions' clk_tm
registers by 7 to 13 ps at SS (460.0 ps against 447.4 ps to 453.1 ps) and by 4
to 9 ps at FF (258.2 ps against 249.0 ps to 254.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Ports
     - Clock
     - Timing at the block's pin
   * - prs_valid, prs_data, prs_tag, prs_port
     - clk_core
     - valid from 450 ps after the edge
   * - mac_credit
     - clk_core
     - valid from 550 ps, because the credits cross the die
   * - dps_*, prs_ready, mac_link_up
     - clk_core
     - valid 500 ps after the edge
   * - tm_desc_valid, tm_desc_data
     - clk_tm
     - valid from 480 ps after the edge
   * - tm_credit, tm_link_up
     - clk_tm
     - valid 500 ps after the edge
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - clk_cfg
     - valid from 4 ns after the edge
   * - cfg_ack, cfg_rdata
     - clk_cfg
     - valid 4 ns after the edge
   * - scan_in and scan_out of the clk_core and clk_tm chains
     - own chain's clock
     - 500 ps in func, 2 ns in shift
   * - scan_in[51], scan_out[51]
     - clk_cfg
     - 4 ns in func, 2 ns in shift
   * - tod_gray
     - none
     - bits change within 600 ps of each other, at most once per 3.2 ns

Inputs may change from the clock edge itself, and outputs may change from the
clock edge, so the chip's registers on these paths must need no hold beyond
the common mean arrival. The deparser takes all regions offered, because the
block has no back-pressure from it. Back-pressure comes through the MAC credits.
In shift the functional ports are held by the tester, with 2 ns in and out, and
the register port with 4 ns.

Resets and bring-up
-------------------

rst_core_n, rst_tm_n and rst_cfg_n may be asserted and released at any time,
asynchronously and independently of each other, within the rule on rst_core_n
and rst_tm_n below. Each enters a synchronizer in its own domain and is
released after two edges of its clock. All clocks must run during and after any
reset, because the block resets synchronously and each domain follows the
others' resets by sampling them. At power-up the block is brought up in this
order:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action and response
   * - 1
     - Start clk_core, clk_tm and clk_cfg with all three resets asserted.
       Hold rst_core_n and rst_tm_n asserted together for at least 24 clk_tm
       cycles, so that both sides of each descriptor FIFO take a known phase,
       and rst_cfg_n for at least two clk_cfg cycles. The clk_core outputs
       take their reset values from the first clk_core edge with rst_core_n
       low, dps_data from the second, cfg_ack from the first clk_cfg edge
       with rst_cfg_n low, and tm_credit and tm_link_up from the third clk_tm
       edge with rst_tm_n low.
   * - 2
     - Release the resets in any order.
   * - 3
     - After rst_core_n is released the block clears its telemetry memories in
       128 cycles. prs_ready and mac_link_up then rise together, no later than
       136 clk_core cycles after the release.
   * - 4
     - At the rise of mac_link_up the MAC sends one credit for each free slot
       (rule MAC2), and the parser may offer regions from the first edge with
       prs_ready high.
   * - 5
     - Each port's tm_link_up rises once both sides of its FIFO are out of
       reset and cleared, no later than 10 clk_tm cycles after the later of
       rst_core_n and rst_tm_n is released. Sixteen credits follow on
       consecutive cycles, and the traffic manager may send (rule TM1).
   * - 6
     - The register port takes a request once clk_cfg and clk_core are both
       out of reset. A telemetry access waits for the end of the sweep and sees
       zero words.

A reset of one domain alone is a normal event, and the block recovers from it
without software. A core reset clears the pipeline and all registers but
DESC_DROPPED, and it sweeps the telemetry memories again before prs_ready and
mac_link_up rise. A tm reset
takes all eight descriptor links down, and a cfg reset clears only the clk_cfg
side of the register port. The full effect of each, and the first access after
each, are given in the Sausalito-EMI interface, section Resets, and the delays
of the link's handshake in the Sausalito-EMI specification, section Descriptor
FIFO.

The chip must keep the rule on two resets that are low together, given in the
Sausalito-EMI interface, section Resets. A reset controller that holds
rst_core_n and rst_tm_n low together for at least 24 clk_tm cycles whenever
both are low keeps it without watching tm_link_up.

Traffic manager
---------------

The traffic manager keeps the rules TM1 to TM6 of the Sausalito-EMI interface,
section Rules on the traffic manager and the MAC. These follow for the chip:

* Each port's link returns sixteen credits when tm_link_up rises, and one per
  descriptor that the block reads. The traffic manager's credit count is void
  whenever tm_link_up falls, and descriptors it sent before the fall are lost.
* tm_credit and tm_link_up leave registers at the block's edge and lag the
  partitions by one clk_tm cycle. A descriptor presented in the last cycle in
  which tm_link_up is high is dropped and counted in DESC_DROPPED, because the
  partition's link has already fallen.
* Tags are per port. A descriptor must reach the block's scoreboard no more
  than 32 clk_core cycles after its packet head, and a tag must not be used
  again within 64 cycles. A port takes at most one head per cycle, so a port
  whose 128 tags are used in turn keeps the second rule at any rate. The
  traffic manager normally sends the descriptor at dequeue, well before the
  head returns from the buffer.
* A descriptor sent after its head has missed is counted as late and dropped.
  One sent more than 64 cycles late is stored and corrupts the next use of the
  tag, which shows as an overwrite error in the partition's STATUS register.

MAC
---

The MAC keeps the rules MAC1 to MAC3 of the Sausalito-EMI interface. It sends
one credit pulse per free slot of a port on mac_credit, and none while
mac_link_up is low. Credits sent before mac_link_up rose are void. When
mac_link_up rises after a core reset, the MAC sends one credit for each slot
free at that moment, not its full count, because regions delivered before the
reset may still hold slots. A port without credits holds
its regions in staging, and once its staging is full the parser is stopped for
every port.

Register port
-------------

The register port is a four-phase request and acknowledge on clk_cfg, with
16-bit word addresses and 32-bit data. The master holds cfg_write, cfg_addr and
cfg_wdata stable from the rise of cfg_req until it sees cfg_ack high, lowers
cfg_req, and waits for cfg_ack to fall before the next request. Writes to
read-only addresses are acknowledged and ignored, and unmapped reads return
zero. The register map is given in the Sausalito-EMI interface, section
Register map.

Software reads a telemetry word as its low half and then its high half, with no
other low-half telemetry access in between. The pair comes from one read of the
word, and a read and clear clears the word in that same read. An access to
telemetry waits for a free slot, and when none comes the block stops the parser
for one cycle (Sausalito-EMI interface, section Telemetry). After a cfg reset,
an access that was in progress may or may not have been performed, and software
repeats what it needs. An access cut off by a core reset before its acknowledge
is performed again after the reset, so a write or a read and clear can take
effect twice.

Power
-----

Each level takes its supply on straps of its top layer, VDD and VSS in turn.
The partitions' M6 straps are joined to the top's M7 straps inside the top.
The top is judged fed from the specification's bump pads (below). For every
placement of the block, the chip's supply bumps must stand at those sites in
the block's own coordinates, each on a pad of at least 12 um square that joins
every M9 strap of its own rail under it. The block must not be mirrored east to
west, which would put its VDD sites under the chip's VSS bumps.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 8 8 8 12 12 40

   * - Level
     - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Extent
   * - top
     - VDD
     - M9
     - 89
     - 2.0 um
     - 6.3 um
     - full height (1.07 to 206.56 um), the first centred at x = 7.23 um
   * - top
     - VSS
     - M9
     - 90
     - 2.0 um
     - 6.3 um
     - full height, the first centred at x = 4.08 um
   * - partition
     - VDD
     - M6
     - 12
     - 0.288 um
     - 5.4 um
     - 1.08 to 132.30 um along x, the first at y = 1.83 um (R0); the
       abstract gives each strap as pieces 6.2 um long every 5.4 um
   * - partition
     - VSS
     - M6
     - 12
     - 0.288 um
     - 5.4 um
     - as VDD, the first at y = 1.45 um

The static IR drop of 3% per rail is shared between the levels, because the
top's grid feeds the partitions' pins and their drops add. It is judged at the
typical corner (0.70 V), with each register file counted at the power of its
typical view under the workload (5.5 mW) plus the specification's 1.5 mW, about
7.0 mW, and the
cells at the activity of the testbench's workload run. Sign-off feeds the
top from the bump pads of the Sausalito-EMI specification, section Static IR
drop: 44 pads a rail, eleven columns by four rows at a pitch of 50 um, the VDD
pads at x = 21.7 to 521.7 um and the VSS pads at x = 46.7 to 546.7 um, both at
y = 28.8 to 178.8 um, each 12 um square. A pad is taken as points 2 um apart
along each M9 strap of its rail whose full width lies under it (384 points on
VDD, 480 on VSS). The points stand in ``signoff/sausalito_emi.power.toml``,
written from the final DEF by ``make bumps``. The partition is fed over its M6
supply pins, the whole length of each strap, as the specification says, and
the top draws the partition's current along those pins, by the pieces of the
abstract. The drop in the package and in the chip's own layers above M9 is not
included.

The figures come from the whole sign-off runs of both levels in the release
run.

.. list-table:: Static IR drop in sign-off
   :header-rows: 1
   :widths: 16 20 16 24 24

   * - Level
     - Share of the 3%
     - Limit
     - VDD
     - VSS
   * - partition
     - 1.0%
     - 7 mV
     - 0.34% (2.4 mV)
     - 0.34% (2.4 mV)
   * - top
     - 2.0%
     - 14 mV
     - 1.59% (11.1 mV), at register file u_telemetry.g_unit[7]
     - 1.66% (11.6 mV), at register file u_telemetry.g_unit[0]
   * - both
     - 3%
     - 21 mV
     - 1.93% (13.5 mV)
     - 2.00% (14.0 mV)

The worst drops of the top are at the register files at the two ends of the
spine, 27 um beyond the last column of bumps. Judged with one 2 um point a bump
on the nearest strap instead of a pad, the layout of release 1.4 read 2.11% on VDD and
1.88% on VSS (run record Static IR drop of the top with its bump pads), so the
chip's pads must be as large as stated above. In the release run the top drew
252.3 mW at TT in the workload, with each partition counted at the 22.4 mW that
the partition drew in the same workload in its own run.

Scan
----

The top has 53 scan chains on scan_in[52:0] and scan_out[52:0], as the ports
of its routed netlist show. Each chain lies within one clock domain and one
level. A partition's chains run from the die pins straight to the partition's
pins, with no register at the top. The chain lengths below were read from the
flow's stitching reports of the top of run s4-A6 and the partition of commit
1c06888, which the release run of release 1.5 gave unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 10 34

   * - Bits
     - Level
     - Clock
     - Chains
     - Flip-flops per chain
   * - [6p+1:6p]
     - partition p
     - clk_tm
     - 2
     - 1,133 and 1,135
   * - [6p+5:6p+2]
     - partition p
     - clk_core
     - 4
     - 1,425 to 1,441
   * - [50:48]
     - top
     - clk_core
     - 3
     - 1,044 to 1,081
   * - 51
     - top
     - clk_cfg
     - 1
     - 86
   * - 52
     - top
     - clk_tm
     - 1
     - 16, the output registers of tm_credit and tm_link_up

In shift, scan_en is 1 and every clock pin carries the 100 MHz shift clock. The
longest chain of 1,441 flip-flops loads in 14.4 us. The reset synchronizers are
not scanned, so the three resets must be held released during shift, and no
chain ends at the first stage of a synchronizer. In functional mode scan_en
must be held at 0.

The cycle of a partition's chain is split three ways between the die, the top's
wire and the partition: 500 ps, 200 ps and the rest of the period in func, and
2,000 ps, 2,000 ps and 6,000 ps in shift (the Sausalito-EMI specification,
section Cross-boundary split). The chip sees the die's share only.

Hand-off views
--------------

The Makefile builds the hand-off views of both levels from a clean checkout
with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - layout of each level, the top with its partitions merged; the kit's
       register file has no layout, so its cells are empty and only its LEF
       pins stand for it in sign-off's DRC and LVS
   * - LEF
     - abstract of each level, pins and obstructions
   * - Liberty
     - timing model of each level, one file per corner
   * - netlist
     - Verilog netlist of each level after routing, without fill and tap cells
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level for the func and shift modes at each corner
       (`Constraints`_)

The skew schedule, with each offset sink's target, achieved latency at SS and
FF, setup gained and hold left, and the hold-buffer share of each level, are
delivered with the views.

Estimated figures
-----------------

The kit's register-file macro ``fakeregfile_128x64`` has a typical view only.
The constraints of both levels therefore derate its cells by 10%, early and
late, at every corner, and each figure that rests on them is an estimate:

* setup and hold slack on paths that start or end at a register file, among
  them the scoreboard read into the sojourn arithmetic and the telemetry
  read-modify-write loop,
* the latencies of the register files' clock pins above, the offsets of the
  early read clocks in the skew schedule and the setup that they gain,
* hold at the register files' pins at FF,
* the register files' share of the power and of the static IR drop, taken at
  the power of their typical view plus 1.5 mW, about 7.0 mW each.

The kit's model of the macro does not match its LEF, so the block uses a model
of its own with the LEF's pins. A slow and a fast view of the macro, when the
chip has one, replaces the derate, and the margins above must then be checked
again.

Open items
----------

In the release run both levels' sign-off gave SIGNOFF PASS, and all 21 steps of
``make signoff`` passed. Those steps are the equivalence of both placed
levels with their RTL, the two sign-off runs, the hand-off, the pictures and
the project's own checks: the figures checks, the abstract check, the
feed-point check, the top's floorplan and scan check, the spine demand check,
the scan shifts (the top's through all 53 chains), the four flat timing
sessions across both levels, the skew schedule, the hold-buffer shares, the
clock latencies, the four-state run, the hand-off check and the shift
coverage check. The two mutants that survive change no output of their level
(run record Tests for the surviving mutants). These items remain:

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Figure
     - Effect at the chip
   * - the split across the partition edge
     - on the chained outputs, the descriptor inputs, the broadcasts and the
       partitions' clk_core scan outputs the top takes up to 271 ps more than
       its share (the rin broadcast, 721.4 of 450 ps), and 4,836 pin edges at
       SS meet only as a whole path (review rows R53 to R55)
     - none while both levels are used as delivered; a partition laid out again
       to its own budgets must be timed flat with the top again
   * - clock credit in the top's output budgets
     - the committed constraints count each output's budget from the register
       nearest the mean clock arrival, which at the top shares most of the
       register tree with the launching flops; the top's own timing and its
       sign-off then take up to 80 ps of clock reconvergence credit on the
       deparser and scan outputs. The flow repairs those outputs without the
       credit, and flat timing, which gives none, passes (run record Output
       budgets of the top in flat timing).
     - none through the hand-off, whose constraints give the budgets as
       numbers counted from the late arrival; a chip flow that sources the
       committed constraints with their procedures gets the credit
   * - typical-only model of the register file
     - every figure of `Estimated figures`_ rests on a typical view with a 10%
       derate
     - the margins at the register files must be checked again with a slow
       and a fast view of the chip's macro
   * - reference registers of the hand-off constraints
     - the hand-off counts each budget from a register found on the flow's
       extraction; on sign-off's parasitics the procedures find registers
       that arrive up to 2.8 ps apart in the partition and 5.0 ps at the top
       (`Constraints`_), and the hand-off's constraints are met there
     - a budget in the hand-off differs from the committed one on sign-off's
       parasitics by that much; the top's clk_tm input delays are up to
       5.0 ps smaller
   * - shift constraints in OpenSTA with the kit's Liberty
     - the hand-off's shift constraints time the registers behind clock gates
       only with a clock gate model without the condition that drops their
       rising arc (`Constraints`_)
     - a chip team that reads them with the kit's Liberty as it is leaves
       those registers untimed in OpenSTA
   * - clk_core spread
     - 51.8 ps at SS and 64.1 ps at FF across the hierarchy, within 100 ps;
       the top's latest flops are the telemetry registers at the east end of
       the spine, later than every partition flop, and at FF the top's flops
       stand 14.5 ps after the mean of both levels
     - the chip's spread on an interface comes on top of it
   * - reference register of the clk_tm input budgets
     - sign-off counted the budgets on one layout from a register 17 ps
       later than the flow's, about 10 ps of it from its extraction of the
       same clk_tm branch and the rest from its choice among the top's 16
       clk_tm registers; the routed repair counts them that much tighter
       (review row R58)
     - a chip extraction of the top that differs as much moves the clk_tm
       input budgets by as much; sign-off's worst clk_tm input path keeps
       +21.8 ps
   * - bump pads
     - the static IR drop holds with the bumps on pads as the specification
       states them; with one 2 um point a bump the top of release 1.4 read 2.11% on VDD
       against 2.0% (`Power`_)
     - the chip's bumps and package must feed the top as the pads do

The testbench steps added for the surviving mutants ran at gate level and in
the whole sign-off of both levels in the release run.

Constraints
-----------

The hand-off of each level carries its constraints for both modes at each
corner, and each file stands alone. The committed constraints count the port
budgets from the routed clock tree through the SDC procedures of the sign-off
command, which chip integration does not have. In the hand-off those delays are
numbers, written from the committed constraints and the level's routed netlist
and parasitics. The procedures count from the clock arrival at one register
clock pin, the one nearest the mean arrival of its clock at that corner. That
arrival is added to the budget of an input and taken from the budget of an
output, the early arrival for ``-min`` and the late one for ``-max``, and the
clocks are propagated. A comment at the head of the port delays names the pin
and its arrival. Every other line is kept as committed, with the case analysis,
exceptions, derates, loads and driving cells.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.func.CORNER.sdc``
     - functional mode with scan_en held at 0, at SS, TT or FF
   * - ``LEVEL.shift.CORNER.sdc``
     - scan shift at 100 MHz on every clock port with scan_en held at 1
   * - ``README.txt``
     - list of the files in the level's hand-off
   * - ``SHA256SUMS``
     - SHA-256 of every other file in the level's hand-off

A file is read with the Liberty of its own corner, and the top's files also
with ``emi_port_CORNER.lib`` from the partition's hand-off. The constraints
name a level only by its ports, clocks and library cells. The top's loads,
driving cells and budgets therefore reach the partitions only through the
top's own ports. The numbers hold for the layout that was handed off, and the
hand-off must be made again whenever a level is routed again. Because sign-off
extracts its own parasitics, its procedures can count from another register
than the hand-off does. On the layouts of release 1.2 the hand-off's arrivals
lay within 2.8 ps of those that the procedures find on sign-off's parasitics
in the partition, and within 8.0 ps at the top (run record Reference registers
of the hand-off constraints on sign-off's extraction). On those of release 1.5
the hand-off check gives 2.8 ps in the partition and 5.0 ps at the top, where
the clk_tm ones are 2.7 to 5.0 ps earlier, and the hand-off's constraints are
met on sign-off's parasitics in both modes at all three corners.

The shift files hold scan_en at 1. A timer that honours the conditions of the
kit's clock gate cells (ICG*), as OpenSTA 3.1.0 does, then takes their falling
CLK to GCLK arc under the condition ``(ENA) + (!ENA * SE)`` in place of the arc
without a condition, which alone carries the rising edge, and every register
behind a clock gate is left without a clock. The block's own shift-mode
sessions, the hand-off's among them, read a copy of the kit's sequential
Liberty without that condition, written at run time by
``flow/common/shift_liberty.py``; time the shift files with such a copy (run
record Clock gate model for the shift-mode sessions). Each shift file says so
in its head.

``make handoff-check`` reads each standalone file in a fresh timer session on
the hand-off's files alone. It fails on a missing file, a warning, a name that
matches nothing, a file missing from ``SHA256SUMS`` or a changed file. A second
session reads the committed constraints with those procedures on the same
files. The two must give the same worst setup and hold slack, over all paths
and over the paths from inputs and to outputs, within 1 ps. They must also give
the same constraints as the timer writes them back, apart from the port delay
values, and the register that each clock's port delays count from must arrive
within 1 ps of the one that the hand-off's note names. Two more sessions read
the same constraints on the parasitics that the level's whole sign-off
extracted at that corner. There the hand-off's constraints must be met, with no
negative worst slack over all paths, from inputs or to outputs, and the
difference of their reference arrivals from those that the procedures find is
reported. The committed constraints themselves are not in the hand-off.
