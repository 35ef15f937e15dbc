Sausalito-EMI integration notes
===============================

Sausalito-EMI is the egress metadata and queue-telemetry inserter of one egress
pipe, and the chip places sixteen of them. Each is delivered as a hardened top,
``sausalito_emi``, of 568.40 um by 207.63 um, which contains eight copies of
the hardened port partition ``emi_port``. The block routes up to M7 and leaves
M8 and M9 to its own power mesh. Its function, floorplan and budgets are given
in the Sausalito-EMI specification, and its ports and registers in the
Sausalito-EMI interface.

Both levels have been through a first synthesis at the slow corner with RVT
cells, before scan insertion. The partition came to 19,780 cells with a staging
depth of 5, and the top's own logic to about 10,600 cells, of which about 4,400
are the telemetry store. The outline in these notes follows from those figures.
They are recorded, with the sizes derived from them, in the Sausalito-EMI
specification, section Sizes from the first synthesis.

Edges of the block
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Neighbour
     - Ports
   * - north
     - traffic manager
     - clk_tm, rst_tm_n, tm_desc_valid, tm_desc_data, tm_credit, tm_link_up
   * - west
     - parser
     - prs_valid, prs_ready, prs_data, prs_tag, prs_port
   * - east
     - deparser
     - dps_valid, dps_data, dps_port, dps_tag, dps_miss
   * - south
     - MAC, time-sync unit, management, clock and test
     - mac_credit, mac_link_up, tod_gray, clk_cfg, rst_cfg_n, cfg_*, clk_core,
       rst_core_n, scan_en, scan_in, scan_out

The parser and deparser pins stand at the ends of the spine, in the middle
of the west and east edges. The descriptor pins of each port stand above its
partition column. Pins on the west and east edges are on M4 and M6, and pins on
the north and south edges on M5 and M7.

The block expects the following at its edges. The times count from the mean
clock arrival at the block's registers, which lie 595 ps after the clk_core
port (`Clocks`_). On clk_tm they are the registers that drive tm_credit and
tm_link_up, which are balanced to the partitions' own clk_tm registers.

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
   * - tod_gray
     - none
     - bits change within 600 ps of each other, at most once per 3.2 ns

Inputs may change from the clock edge itself, and outputs may change from the
clock edge, so the chip's registers on these paths must need no hold beyond
the common mean arrival. The deparser takes all regions offered, because the
block has no back-pressure from it. Back-pressure comes through the MAC credits.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 46

   * - Clock
     - Frequency
     - Source
     - Entry
   * - clk_core
     - 1.0 GHz
     - chip PLL
     - middle of the south edge
   * - clk_tm
     - 950 MHz
     - traffic-manager PLL
     - middle of the north edge
   * - clk_cfg
     - 100 MHz
     - management clock
     - south edge
   * - clk_ptp
     - 312.5 MHz
     - time-sync unit
     - no port, launches tod_gray only

The clocks are asynchronous to each other, and the block synchronizes each
crossing itself. clk_core reaches the block's registers 595 ps after its port
at SS, with a spread of at most 100 ps. The chip must balance the registers of
the parser, deparser and MAC logic that face the block to the same arrival, or
take the difference out of the budgets above.

In scan shift all clock ports carry the 100 MHz shift clock and scan_en is
1. In functional mode scan_en must be held at 0.

Resets
------

rst_core_n, rst_tm_n and rst_cfg_n may be asserted and released at any time,
asynchronously and independently of each other. Each must stay asserted for at
least two cycles of its own clock, and all clocks must run during and after
any reset, because the block resets synchronously and each domain follows the
others' resets by sampling them. A reset of one domain alone is a normal event,
and the block recovers from it without software.

A core reset clears the pipeline and all registers, and the block sweeps its
telemetry memories for 128 cycles before prs_ready and mac_link_up rise. A tm
reset takes all eight descriptor links down, and a cfg reset clears only the
clk_cfg side of the register port. The full effect of each, and the first
access after each, are given in the Sausalito-EMI interface, section Resets.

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
other low-half telemetry access in between. The pair comes from one read of
the word, and a read and clear clears the word in that same read. An access to
telemetry can wait up to 64 cycles for a free slot, after which the block
stops the parser for one cycle. After a cfg reset, an access that was in
progress may or may not have been performed, and software repeats what it
needs. An access cut off by a core reset before its acknowledge is performed
again after the reset, so a write or a read and clear can take effect twice.

Scan
----

The top has 53 scan chains on scan_in[52:0] and scan_out[52:0]. Bits
[6p+5:6p] belong to partition p, with its two clk_tm chains on the lower two
bits and its four clk_core chains above them. Bits [50:48] are the top's
clk_core chains, bit 51 its clk_cfg chain and bit 52 its clk_tm chain. Each
chain lies within one clock domain and one level. The chains hold 1,000 to
1,500 flip-flops, apart from the top's clk_tm chain, which holds only the
sixteen output registers of tm_credit and tm_link_up. The reset synchronizers
are not scanned, so the three resets must be held released during shift.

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
     - layout of each level, the top with its partitions merged
   * - LEF
     - abstract of each level, pins and obstructions
   * - Liberty
     - timing model of each level, one file per corner
   * - netlist
     - Verilog netlist of each level after routing
   * - SPEF
     - parasitics of each level, one file per corner
   * - SDC
     - constraints of each level for the func and shift modes

The skew schedule, with each offset sink's target, achieved latency at SS and
FF, setup gained and hold left, and the hold-buffer share of each level, are
delivered with the views. The block's static IR drop stays within 3% of the
supply per rail, of which the partitions take 1.0% and the top 2.0%, with feed
points on M9 at a 50 um grid standing for the chip's bumps. The drop in the
chip's grid above M9 is not included.

Estimated figures
-----------------

The kit's register-file macro ``fakeregfile_128x64`` has a typical view only.
Paths through the 24 macros therefore carry a 10% derate, and each figure that
rests on them is an estimate:

* setup slack of the scoreboard read into the sojourn arithmetic, and of the
  telemetry read-modify-write loop,
* the offsets of the early read clocks in the skew schedule, and the setup
  that they gain,
* hold at the macros' pins at FF,
* the macros' share of the static IR drop, taken at 1.5 mW each, and the
  block's power.

The kit's model of the macro does not match its LEF, so the block uses a model
of its own with the LEF's pins. A slow and a fast view of the macro, when the
chip has one, replaces the derate, and the margins above must then be checked
again.
