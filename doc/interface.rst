Sausalito-EMI interface
=======================

Sausalito-EMI has two levels. The top ``sausalito_emi`` is what the chip sees,
and the port partition ``emi_port`` is placed eight times inside it
(``u_port0`` to ``u_port7``, partition p serving port p). The function and the
pipeline are described in the Sausalito-EMI specification, sections Units and
Pipeline.

Conventions
-----------

Signals are active high, except those whose names end in ``_n``. Edges are
rising edges. A signal is sampled at an edge when its value just before the
edge is taken. A register written at edge e drives its new value in cycle e,
the period that starts at e. All outputs of both levels are driven by
registers of their clocks, apart from scan_out.

A reset value is the value that an output takes while its domain is in reset,
and the value that a register holds after the reset. Bits of a register that
are not listed read as zero, and writes to them are ignored.

Containers are numbered 0 to 11. Container i of a region is bits
[32i+31:32i] of prs_data, rin_data, rout_data and dps_data.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 17 6 8 11 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - clk_core
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - async
     -
     - core reset
   * - clk_tm
     - in
     - 1
     -
     -
     - traffic-manager clock, 950 MHz
   * - rst_tm_n
     - in
     - 1
     - async
     -
     - tm reset, common to the eight descriptor links
   * - clk_cfg
     - in
     - 1
     -
     -
     - management clock, 100 MHz
   * - rst_cfg_n
     - in
     - 1
     - async
     -
     - cfg reset
   * - scan_en
     - in
     - 1
     -
     -
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 53
     - shift
     -
     - chain inputs, [6p+5:6p] to partition p, [52:48] the top's own
   * - scan_out
     - out
     - 53
     - shift
     -
     - chain outputs, numbered as scan_in
   * - tm_desc_valid
     - in
     - 8
     - clk_tm
     -
     - bit p: a descriptor for port p
   * - tm_desc_data
     - in
     - 1024
     - clk_tm
     -
     - descriptor of port p in [128p+127:128p]
   * - tm_credit
     - out
     - 8
     - clk_tm
     - 0
     - bit p: one credit for port p in each cycle high
   * - tm_link_up
     - out
     - 8
     - clk_tm
     - 0
     - bit p: the descriptor link of port p is up
   * - prs_valid
     - in
     - 1
     - clk_core
     -
     - the parser offers a region
   * - prs_ready
     - out
     - 1
     - clk_core
     - 0
     - the top can take a region
   * - prs_data
     - in
     - 384
     - clk_core
     -
     - region, twelve containers
   * - prs_tag
     - in
     - 7
     - clk_core
     -
     - reorder tag
   * - prs_port
     - in
     - 3
     - clk_core
     -
     - egress port
   * - dps_valid
     - out
     - 1
     - clk_core
     - 0
     - a region leaves, one per cycle high
   * - dps_data
     - out
     - 384
     - clk_core
     - 0
     - region with its metadata
   * - dps_port
     - out
     - 3
     - clk_core
     - 0
     - egress port
   * - dps_tag
     - out
     - 7
     - clk_core
     - 0
     - reorder tag
   * - dps_miss
     - out
     - 1
     - clk_core
     - 0
     - the region found no descriptor and leaves unchanged
   * - mac_credit
     - in
     - 8
     - clk_core
     -
     - bit p: one credit for port p in each cycle high
   * - mac_link_up
     - out
     - 1
     - clk_core
     - 0
     - the top counts MAC credits
   * - tod_gray
     - in
     - 32
     - clk_ptp
     -
     - time of day, Gray count of 3.2 ns ticks, asynchronous
   * - cfg_req
     - in
     - 1
     - clk_cfg
     -
     - register request
   * - cfg_write
     - in
     - 1
     - clk_cfg
     -
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     -
     - 32-bit word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     -
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - 0
     - register acknowledge
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - 0
     - read data, valid while cfg_ack is high after a read

While dps_valid is low, dps_data, dps_tag and dps_miss are zero, except
dps_data in the first cycle of a core reset (`Resets`_), and dps_port carries no
meaning.

Partition ports
---------------

Every partition port except clk_tm, rst_tm_n and tm_* is on clk_core. The
partition receives the raw rst_core_n and rst_tm_n and synchronizes them
itself. rin_valid, csr_valid and grant are driven to each partition
separately, and the other inputs are broadcast to all eight.

.. list-table::
   :header-rows: 1
   :widths: 17 6 8 11 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - clk_core
     - in
     - 1
     -
     -
     - core clock
   * - rst_core_n
     - in
     - 1
     - async
     -
     - core reset
   * - clk_tm
     - in
     - 1
     -
     -
     - traffic-manager clock
   * - rst_tm_n
     - in
     - 1
     - async
     -
     - tm reset
   * - scan_en
     - in
     - 1
     -
     -
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 6
     - shift
     -
     - [1:0] clk_tm chains, [5:2] clk_core chains
   * - scan_out
     - out
     - 6
     - shift
     -
     - numbered as scan_in
   * - tm_desc_valid
     - in
     - 1
     - clk_tm
     -
     - a descriptor
   * - tm_desc_data
     - in
     - 128
     - clk_tm
     -
     - descriptor (`Descriptor layout`_)
   * - tm_credit
     - out
     - 1
     - clk_tm
     - 0
     - one credit in each cycle high
   * - tm_link_up
     - out
     - 1
     - clk_tm
     - 0
     - the descriptor link is up
   * - rin_valid
     - in
     - 1
     - clk_core
     -
     - a region for this partition, one per cycle high
   * - rin_data
     - in
     - 384
     - clk_core
     -
     - region
   * - rin_tag
     - in
     - 7
     - clk_core
     -
     - reorder tag
   * - grant
     - in
     - 1
     - clk_core
     -
     - release the oldest staged region
   * - tod
     - in
     - 32
     - clk_core
     -
     - binary time of day
   * - rout_valid
     - out
     - 1
     - clk_core
     - 0
     - a region leaves
   * - rout_data
     - out
     - 384
     - clk_core
     - 0
     - region with its metadata
   * - rout_tag
     - out
     - 7
     - clk_core
     - 0
     - reorder tag
   * - rout_miss
     - out
     - 1
     - clk_core
     - 0
     - the region missed
   * - tel_valid
     - out
     - 1
     - clk_core
     - 0
     - a telemetry update
   * - tel_queue
     - out
     - 10
     - clk_core
     - 0
     - queue
   * - tel_occupancy
     - out
     - 20
     - clk_core
     - 0
     - occupancy from the descriptor
   * - tel_sojourn
     - out
     - 20
     - clk_core
     - 0
     - sojourn saturated to 20 bits, min(sojourn, 0xFFFFF)
   * - tel_mark
     - out
     - 1
     - clk_core
     - 0
     - mark bit
   * - csr_valid
     - in
     - 1
     - clk_core
     -
     - a register access to this partition
   * - csr_write
     - in
     - 1
     - clk_core
     -
     - 1 for a write
   * - csr_addr
     - in
     - 8
     - clk_core
     -
     - register address
   * - csr_wdata
     - in
     - 32
     - clk_core
     -
     - write data
   * - csr_rdata
     - out
     - 32
     - clk_core
     - 0
     - read data, zero for a write
   * - csr_rvalid
     - out
     - 1
     - clk_core
     - 0
     - reply to an access

While rout_valid is low, rout_data, rout_tag and rout_miss are zero. While
tel_valid is low, all tel_* outputs are zero. While csr_rvalid is low,
csr_rdata is zero. The top combines the eight partitions' outputs by OR.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Reset
     - Domain
   * - clk_core
     - 1.000 ns
     - rst_core_n
     - pipeline, scoreboard, staging, arbiter, telemetry, registers, FIFO
       read side
   * - clk_tm
     - 1.0526 ns
     - rst_tm_n
     - FIFO write side, tm_credit, tm_link_up, descriptor drop count
   * - clk_cfg
     - 10 ns
     - rst_cfg_n
     - pin registers of the register port, cfg_ack, cfg_rdata
   * - clk_ptp
     - 3.2 ns
     -
     - outside, launches tod_gray

The clocks are asynchronous to each other. All clocks must run while any
reset is asserted and after it is released, because each domain resets
synchronously and follows the other domains' resets by sampling them. A reset
must stay asserted for at least two cycles of its own clock. At power-up
rst_core_n and rst_tm_n must be asserted together, with both clocks running,
and held together as `Resets`_ requires of two resets that are low together,
so that both sides of the descriptor FIFO take a known phase. The domains'
behaviour under each reset alone is given in `Resets`_.

Descriptor link
---------------

Each port has a descriptor link on clk_tm. The partition drives tm_credit and
tm_link_up, and the top registers both once more on clk_tm, so at the top's
pins they follow the partition's by exactly one clk_tm cycle. tm_desc_valid and
tm_desc_data are not registered at the top and reach the partition's pin
register directly. This section gives the link as the top's pins show it. At
the partition's own pins tm_credit and tm_link_up are one cycle earlier, so
every rule below holds there with each cycle of tm_link_up taken one cycle
earlier.

A descriptor is registered at the partition's pin at the edge at which it is
sampled and written into the FIFO one cycle later. The FIFO holds sixteen
descriptors. The outcome of a descriptor sampled at clk_tm edge e follows from
tm_link_up in cycles e and e+2, which the traffic manager samples at edges e+1
and e+3, and from the FIFO's fill in cycle e.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 42

   * - tm_link_up in cycle e
     - tm_link_up in cycle e+2
     - FIFO in cycle e
     - Outcome
   * - high
     - high
     - not full
     - Written into the FIFO at edge e+1.
   * - high
     - high
     - full
     - Dropped and counted in DESC_DROPPED.
   * - high
     - low
     -
     - Lost without a count.
   * - low
     -
     -
     - Dropped and counted in DESC_DROPPED, unless the clk_tm side is in
       reset.

A descriptor sampled while the clk_tm side is in reset (sampled at a clk_tm
edge from the first after rst_tm_n falls to the second after it rises) is lost
without a count. Under rule TM1 the FIFO is never full when a descriptor
arrives.

The traffic manager counts one credit at each clk_tm edge at which tm_credit
is high. tm_credit is first high in the cycle in which tm_link_up rises, and it
stays high until sixteen credits are outstanding, so the first sixteen come on
consecutive cycles and a descriptor sampled at the first edge after the rise is
accepted. After that the partition returns one credit for each entry that the
clk_core side reads, no later than seven clk_tm cycles after the clk_core edge
of the read. No more than sixteen credits are ever outstanding. With the FIFO
empty, a descriptor sampled at a clk_tm edge is written into the scoreboard no
more than eight clk_core cycles later.

When tm_link_up falls, all credits that the traffic manager holds are void.
With F the clk_tm edge at which tm_link_up falls, so that it is high in cycle
F-1 and low in cycle F, a descriptor sampled near the fall has this outcome.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Sampled at
     - Outcome
   * - F-3 or earlier
     - Written into the FIFO. Unread entries are dropped without a count when
       the link goes down (`Reset handshake of the descriptor FIFO`_).
   * - F-2 or F-1
     - Not written, and dropped without a count.
   * - F or later, while tm_link_up is low
     - Dropped and counted in DESC_DROPPED, unless the clk_tm side is in reset.

The descriptor sampled at F was presented in cycle F-1, while the pin still
showed the link up. The partition's own link had fallen at F-1, so the
descriptor arrives while the link is down and is dropped and counted like any
other. The traffic manager must treat the descriptors dropped at a fall, with
or without a count, as lost, and their regions will miss. Credits are counted
from zero again after the next rise.

A traffic manager that decides at edge k and whose descriptor is sampled at
edge k+d (rule TM1) last samples the link high at F. The descriptors that it
sends at edges F-d to F are sampled at F to F+d and counted, and those sent at
F-d-2 and F-d-1 are lost without a count. One that sends at each of those edges
therefore raises DESC_DROPPED by exactly d+1 at a fall outside a tm reset,
which is two for a traffic manager that drives a descriptor in the cycle after
the edge at which it decided (d = 1). At a fall caused by a tm reset nothing
is counted.

With R the clk_tm edge at which tm_link_up rises for good, so that it is low in
cycle R-1 and high from cycle R on, a descriptor sampled at R-1 or earlier is
dropped and counted, unless the clk_tm side is in reset, and one sampled at R
or later is written. The one sampled at R was presented while the pin still
showed the link low, and TM1 does not allow it. A short rise before the final
one (`Reset handshake of the descriptor FIFO`_) ends in a fall like any other.
No descriptor sampled while it is high reaches the scoreboard. Those written
into the FIFO are dropped without a count, and each has the outcome that the
table of the fall gives.

Descriptor layout
~~~~~~~~~~~~~~~~~

Times are ticks of the time of day. The design copies length, queue,
occupancy and profile without interpreting their units.

.. list-table::
   :header-rows: 1
   :widths: 25 20 10 45

   * - Field
     - Bits
     - Width
     - Use
   * - tag
     - [6:0]
     - 7
     - scoreboard address, matched with prs_tag
   * - queue
     - [16:7]
     - 10
     - telemetry queue, metadata word 13
   * - length
     - [30:17]
     - 14
     - metadata word 13
   * - enqueue time
     - [62:31]
     - 32
     - sojourn
   * - dequeue time
     - [94:63]
     - 32
     - sojourn
   * - occupancy
     - [114:95]
     - 20
     - mark, watermark, metadata word 14
   * - profile
     - [118:115]
     - 4
     - threshold profile, metadata word 13
   * - reserved
     - [127:119]
     - 9
     - ignored

Reset handshake of the descriptor FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either side takes both sides of the FIFO through a stop, clear and
restart sequence, which is given with its delays in the Sausalito-EMI
specification, section Descriptor FIFO. At the ports it has these outcomes:

* tm_link_up and tm_credit fall at the second clk_tm edge of a tm reset, one
  edge after the partition's. A descriptor sampled while the clk_tm side is in
  reset is lost without a count. After rst_core_n is asserted tm_link_up and
  tm_credit stay high for up to five more clk_tm edges, while the clk_tm side
  samples the core reset. A link that is coming up can still rise in that
  window, and it falls by the same edge. A descriptor sampled in that window is
  lost without a count, except the one sampled at the edge at which tm_link_up
  falls, which is counted (`Descriptor link`_).
* After rst_tm_n is asserted, the clk_core side goes on reading for up to three
  clk_core edges, while it samples the tm reset. Up to three descriptors that
  were written before the reset can reach the scoreboard in that window, so a
  region whose descriptor was in the FIFO at the reset either hits or misses.
  Which one is free.
* Unread entries are dropped, and no descriptor that was in the FIFO when the
  link went down reaches the scoreboard after the partition's view of the link
  (STATUS bit 0) has fallen.
* tm_link_up rises for good only when both sides are out of reset and have
  cleared their pointers. Both sides then start from empty with no credits
  issued, and sixteen credits follow.
* Before that final rise, tm_link_up can rise for up to seven clk_tm cycles,
  with a credit in each, and fall again. This short rise follows a core reset
  that catches the read side in READY. That can happen only to a core reset
  asserted more than two clk_core cycles after the release of the later reset,
  and before tm_link_up has been high at the pins for two clk_core cycles. The
  read side reaches READY no earlier than the third clk_core edge after that
  release, and it leaves READY no later than the fourth clk_core edge after the
  write side comes up, which is two clk_tm edges before the pin rises. The
  short rise begins after the core reset is released. No descriptor sampled
  while it is high reaches the scoreboard. Those written into the FIFO are
  dropped without a count, and those sampled near its fall have the outcomes of
  the table of the fall (`Descriptor link`_). After a tm reset that catches the
  write side in READY, the partition's view of the link (STATUS bit 0) can rise
  for up to eight clk_core cycles in the same way.

Regions in
----------

The parser offers a region with prs_valid, prs_data, prs_tag and prs_port. A
region is transferred at each clk_core edge at which prs_valid and prs_ready
are both high, and the parser holds an offered region unchanged until it is
transferred. prs_ready is a register. In cycle n it is low in these cases and
high otherwise:

* while clk_core is in reset and until the telemetry sweep ends,
* when the two-entry skid holds two regions after edge n, which happens when
  the region at its head is for a port that holds no staging reservation,
  whatever the ports of the regions behind it,
* for one cycle when a telemetry register access finds no free slot
  (`Telemetry`_).

A region transferred at edge T is broadcast to the partitions (rin_*) in cycle
T+1 at the earliest, and leaves on dps_* in cycle T+7 at the earliest. It reaches
that when it is accepted at once and granted at the first chance. At the
partition, rin_valid is high for one cycle in cycle A, the partition samples
the region at A+1, and tel_* carry its update in cycle A+3.

Scoreboard and tags
-------------------

A region hits when its tag holds a valid descriptor at the edge at which the
partition reads it (A+1, called E below), or when its descriptor is written at
E itself. The read clears the tag's valid flag. A region that hits is given its
metadata and a telemetry update. A region that misses leaves unchanged with
rout_miss set, no telemetry update and MISSES counted. It also marks the tag
missed, and a descriptor written at E+1 already finds it so.

A descriptor written at any edge after the edge at which its region read the
tag is late. A late descriptor that finds the tag missed is dropped, counted
in LATE_DROPPED, and clears the tag's missed state. A descriptor that finds its
tag valid replaces the entry and sets the sticky overwrite error (STATUS bit 1
of the partition).

The missed state of a tag expires. A descriptor that lands no more than 33
clk_core cycles after E is always treated as late, and one that lands 65 or
more cycles after E never is. In between, the outcome depends on the phase of
the 32-cycle epoch, which the ports do not show, so either outcome is correct:
the descriptor is dropped and counted as late, or it is written as valid. All
missed states are also cleared when the partition's view of the link (STATUS
bit 0) falls, after a core reset or a tm reset.

The counters and the error flag follow their events by a fixed delay. MISSES
counts a miss at E+2. LATE_DROPPED and the overwrite error change at W+1, where
W is the edge at which the descriptor reaches the scoreboard.

Metadata and containers
-----------------------

Each output container selects one of sixteen sources through a 4-bit map
entry. The sources are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Source
     - Content
   * - 0 to 11
     - input container of the same number
   * - 12
     - sojourn, dequeue time minus enqueue time modulo 2^32
   * - 13
     - [13:0] length, [23:14] queue, [27:24] profile, [28] mark, [31:29] zero
   * - 14
     - [19:0] occupancy, [31:20] zero
   * - 15
     - departure time, the time of day at the staging head read

The mark is set when the sojourn is strictly greater than
SOJOURN_THRESHOLD[profile] or the occupancy is strictly greater than
OCCUPANCY_THRESHOLD[profile]. With the reset thresholds no region is marked.

The map is written into MAP_SHADOW_LOW and MAP_SHADOW_HIGH, which do not
affect traffic. A write to MAP_COMMIT copies the shadow into the active map at
one edge. Each region takes a copy of the active map at A+1 and is built
entirely under it. A container whose entry is 15 receives the departure time as
the region leaves. Any number of containers can select source 15, from none to
all twelve, and each receives the same time. A source can feed several
containers, and an input container that no entry selects is lost.

A region that misses ignores the map. It leaves with its twelve input
containers in place, and no container is patched.

Departure and regions out
-------------------------

The arbiter grants one port per cycle among the ports that hold an eligible
region and a MAC credit. It takes the first such port after the last granted
one, in increasing port number, wrapping from 7 to 0. A grant takes the oldest
staged region of the port and uses one MAC credit.

The grant is driven to the partition for one cycle (cycle G). The partition
samples it at G+1, which can be the edge at which the region is written into
staging, and drives rout_* in cycle G+2. The top drives dps_* in cycle G+3.
dps_valid is high for one cycle per region, and the deparser takes all
regions offered. Regions of one port leave in the order in which the top
accepted them. The order between ports is set by the round robin, which
starts at port 0 after a core reset. A grant to a port with no staged region
cannot occur, and the partition ignores one. The departure time is the value
of tod sampled at the edge of the staging head read (G+2).

MAC credits
~~~~~~~~~~~

Each port has an 8-bit credit counter, zero after a core reset. A credit is
counted when mac_credit[p] and mac_link_up are both high at a clk_core edge,
and the counter (MAC_CREDIT[p]) rises one edge later. A credit sent while
mac_link_up is low is void. A grant uses one credit at the edge at which it is
given. A credit and a grant of one port that reach the counter at one edge
leave it unchanged. mac_link_up rises when the telemetry sweep ends after a
core reset, and falls only with a core reset. The rules on the MAC are given in `Rules on the traffic manager and the
MAC`_.

Time of day
-----------

tod_gray[31:0] is a Gray count of clk_ptp cycles (3.2 ns). Its bits must arrive
within 600 ps of each other. The top samples each bit through a two-stage
synchronizer on clk_core, converts the count to binary and broadcasts it to the
partitions on tod[31:0]. Descriptor times and the departure time use the same
count. A step of tod_gray sampled at a clk_core edge reaches tod at the
partitions no more than four clk_core cycles later.

Telemetry
---------

Each of the 1,024 queues has a 64-bit word. Queue q lives in macro q[2:0] at
word q[9:3].

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Update
   * - occupancy watermark
     - [19:0]
     - max(watermark, tel_occupancy)
   * - sojourn watermark
     - [39:20]
     - max(watermark, tel_sojourn)
   * - mark count
     - [63:40]
     - count + tel_mark, modulo 2^24

The low half of a word is bits [31:0] (the occupancy watermark and bits [11:0]
of the sojourn watermark). The high half is bits [63:32] (bits [19:12] of the
sojourn watermark and the mark count).

Each hit region sends one update, and at most one update reaches the top in
any cycle. Updates of one queue are applied in the order of their regions, and
each update sees the result of all updates before it, including the one in
the previous cycle.

An update that a partition drives on tel_* in cycle A+3 is registered on the
spine at A+4, read from its macro at A+5 and written at A+6.

A register access to telemetry takes a slot of the macro's pipeline at an edge
at which no update is read from that macro. The access sees every update read
before its slot and none read after it. If no slot comes, the top holds
prs_ready low for one cycle and accepts no region in that cycle, which frees a
slot a few cycles later. With X the first clk_core edge after the clk_cfg edge
at which cfg_req is sampled high, prs_ready is then low in the cycle that
starts at edge X+80, or X+81 when a synchronizer takes the request one edge
late. This happens only while the parser transfers, at every edge from X+11 to
X+73 at least, a region that hits and names a queue in the access's macro.

* A read of the low half (0x1000 + 2q) reads the whole word in its slot,
  returns bits [31:0] and keeps bits [63:32] in the holding register.
* A read of the low half with clear (0x1800 + 2q) does the same and writes zero
  to the word in the same slot.
* A read of a high half (0x1000 + 2q + 1 or 0x1800 + 2q + 1) returns bits
  [63:32] of the holding register, without entering the pipeline, whatever
  queue it names. It never clears.

There is one holding register for all queues, and it is zero after a core
reset. Software reads the low half first and then the high half, with no other
low-half access in between, and obtains a word as it was at one edge. A
register access to telemetry is acknowledged on cfg_ack no later than sixteen
clk_cfg cycles after cfg_req is sampled high, outside the sweep.

Register port
-------------

The register port is a four-phase handshake on clk_cfg:

#. The master drives cfg_write, cfg_addr and cfg_wdata and raises cfg_req.
#. The top performs the access and raises cfg_ack. After a read, cfg_rdata is
   valid from the cycle in which cfg_ack rises until cfg_ack falls.
#. The master lowers cfg_req after it has seen cfg_ack high.
#. The top lowers cfg_ack.
#. The master raises the next request only after it has seen cfg_ack low.

cfg_write, cfg_addr and cfg_wdata must be stable from the cycle in which cfg_req
rises until the master has seen cfg_ack high. After a write, cfg_rdata carries
no meaning. Outside resets the top performs each access once, in the order of
the requests. Writes to read-only or telemetry
addresses are acknowledged and ignored, and reads of unmapped addresses return
zero.

For an access to a top or partition register, or to an unmapped address,
cfg_ack rises at the fourth clk_cfg edge after the edge at which cfg_req is
sampled high, or at the fifth when a synchronizer on the way takes a change one
edge late. Telemetry takes longer (`Telemetry`_). cfg_ack falls at the first
clk_cfg edge after the edge at which cfg_req is sampled low. A register write
takes effect in clk_core before cfg_ack rises.

The clk_core side copies cfg_write, cfg_addr and cfg_wdata when it takes a
request, and it takes a request only while it is armed. It becomes armed when
it sees the request low or a cfg reset after taking an access. A request that
follows a cfg reset therefore waits for the interrupted access to finish, and
is then performed and acknowledged with its own data, while the interrupted
access completes with its own address and data.

A core reset does not clear the acknowledge or the armed flag. An access that
was acknowledged before the core reset is not taken again, and its cfg_ack
stays high until the master lowers cfg_req. An access that the core reset cut
off before its acknowledge is taken again when the reset ends and is
acknowledged once. Its first performance may or may not have taken effect, so
a write or a read and clear can be performed twice. The second performance
acts on the state after the reset, where the registers hold their reset values
and the telemetry words have been cleared by the sweep.

Partition register bus
~~~~~~~~~~~~~~~~~~~~~~

The top reaches partition p's registers at top address 0x0800 + 0x100·p + a,
which it drives as csr_addr = a with csr_valid to partition p for one cycle.
csr_write and csr_wdata are broadcast. The partition answers with csr_rvalid
high for one cycle exactly two cycles after csr_valid, for reads and writes
alike. csr_rdata is zero for a write. Accesses never overlap, because the
register port performs one at a time.

With csr_valid high in cycle T, the partition samples the access at T+1. A
read returns the state after edge T+1, and a write takes effect at edge T+2.
After a MAP_COMMIT write, regions with A at T+1 or earlier use the old map and
regions with A at T+2 or later use the new one. After a threshold write,
regions with A at T or earlier use the old value and regions with A at T+1 or
later use the new one.

Register map
------------

cfg_addr is a 32-bit word address. Access types are RO (read only), RW (read
and write), W1C (write 1 to clear), WO (write only, reads zero) and RC (read and
clear). All registers except DESC_DROPPED are reset by a core reset. Counters
are 16 bits and wrap.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 24 8 14 30

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x454D4901
     - identifier
   * - 0x0001
     - STATUS
     - RO
     - 0x00000000
     - [0] sweep done (as mac_link_up), [8+p] partition p's own tm_link_up
       through a synchronizer
   * - 0x0010 + p
     - MAC_CREDIT[p]
     - RO
     - 0
     - [7:0] credit counter of port p
   * - 0x0800 + 0x100·p + a
     - partition p, register a
     -
     -
     - `Partition registers`_
   * - 0x1000 + 2q
     - TELEMETRY_LOW[q]
     - RO
     - 0
     - word bits [31:0], loads the holding register
   * - 0x1000 + 2q + 1
     - TELEMETRY_HIGH[q]
     - RO
     - 0
     - holding register bits [63:32]
   * - 0x1800 + 2q
     - TELEMETRY_CLEAR_LOW[q]
     - RC
     - 0
     - word bits [31:0], loads the holding register, clears the word
   * - 0x1800 + 2q + 1
     - TELEMETRY_CLEAR_HIGH[q]
     - RO
     - 0
     - holding register bits [63:32]

Here p is 0 to 7, a is 0x00 to 0xFF and q is 0 to 1,023. Other addresses are
unmapped. The telemetry words are cleared by the sweep that follows a core
reset.

STATUS bit [8+p] samples partition p's own tm_link_up, which changes one clk_tm
cycle before the pin, through a two-stage synchronizer on clk_core. The bit
changes at the second or third clk_core edge after the partition's output
changes. It can therefore change up to two clk_core cycles after the pin, or
a few tens of picoseconds before it. The short rise of tm_link_up, up to seven
clk_tm cycles after a core reset that caught the read side in READY (`Reset
handshake of the descriptor FIFO`_), shows in the bit for up to nine clk_core
cycles, or not at all.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 14 34

   * - csr_addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - STATUS
     - RO
     - 0x00000000
     - [0] link up as seen by the FIFO's clk_core side, [1] overwrite error
   * - 0x01
     - ERROR
     - W1C
     - 0x00000000
     - [0] overwrite error, sticky
   * - 0x02
     - DESC_DROPPED
     - RO
     - 0
     - [15:0] descriptors dropped on clk_tm
   * - 0x03
     - LATE_DROPPED
     - RO
     - 0
     - [15:0] late descriptors dropped on missed tags
   * - 0x04
     - MISSES
     - RO
     - 0
     - [15:0] regions that missed
   * - 0x10 + n
     - SOJOURN_THRESHOLD[n]
     - RW
     - 0xFFFFFFFF
     - [31:0] sojourn threshold of profile n
   * - 0x20 + n
     - OCCUPANCY_THRESHOLD[n]
     - RW
     - 0x000FFFFF
     - [19:0] occupancy threshold of profile n
   * - 0x30
     - MAP_SHADOW_LOW
     - RW
     - 0x76543210
     - map entries 0 to 7, entry i in [4i+3:4i]
   * - 0x31
     - MAP_SHADOW_HIGH
     - RW
     - 0x0000BA98
     - map entries 8 to 11, entry 8+j in [4j+3:4j]
   * - 0x32
     - MAP_COMMIT
     - WO
     -
     - any write copies the shadow into the active map
   * - 0x33
     - MAP_ACTIVE_LOW
     - RO
     - 0x76543210
     - active entries 0 to 7
   * - 0x34
     - MAP_ACTIVE_HIGH
     - RO
     - 0x0000BA98
     - active entries 8 to 11

Here n is 0 to 15. The reset map is the identity (container i takes input
container i). Other addresses read zero.

DESC_DROPPED counts on clk_tm and is cleared by a tm reset only. The clk_core
side takes a new value of the count when two consecutive samples agree, so a
read always returns a value that the count held, and across a tm reset either
the old count or zero. While descriptors are dropped on consecutive clk_tm
cycles, two samples agree only when two clk_core edges fall in one clk_tm
cycle, so the lag has no bound and depends on the two clocks' frequencies and
phase. A read returns the count exactly when the clk_cfg edge at which its
cfg_req is sampled high comes no earlier than 6.8 ns (one clk_cfg cycle less
three clk_tm cycles) before the clk_tm edge at which the last dropped
descriptor was sampled. A read requested after that edge therefore always
returns it. During a core reset the clk_core side's copy is zero, and from the
first clk_core edge after the reset it follows the count as before.

Requests on one address or resource
-----------------------------------

In this table E is the edge at which a region reads its tag (A+1).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - descriptor write and region read on one tag at E, tag not missed
     - The write is forwarded. The region hits with the new descriptor, and
       the tag is left not valid and not missed.
   * - descriptor write and region read on one tag at E, tag missed
     - The descriptor is dropped and counted in LATE_DROPPED, and the region
       misses again and marks the tag missed.
   * - descriptor at E+1 after a miss at E
     - Dropped as late and counted in LATE_DROPPED. The missed state clears.
   * - descriptor at E+1 after a hit at E
     - Written as valid, with no overwrite error.
   * - late descriptor on a missed tag
     - Dropped and counted in LATE_DROPPED. The missed state clears, the tag
       stays not valid, and no error is set.
   * - late descriptor 34 to 64 cycles after E (which the traffic manager's
       rules exclude)
     - Order free. It is dropped as late, or written as valid.
   * - late descriptor 65 or more cycles after E (which the traffic
       manager's rules exclude)
     - Written as valid. The next region on the tag takes it, or the next
       descriptor on the tag replaces it and sets the overwrite error.
   * - descriptor on a valid tag
     - Replaces the entry and sets the overwrite error.
   * - two regions on one tag at consecutive edges, one descriptor
     - The first takes the descriptor, and the second misses.
   * - region on a tag that is still missed
     - Misses again, is counted in MISSES, and marks the tag missed in the
       current generation.
   * - late descriptor of an old region and a region of the reused tag at one
       edge
     - Excluded by the traffic manager's rules (reuse more than 64 cycles
       after E), and the testbench does not create it.
   * - region whose descriptor was in the FIFO at a tm reset
     - Order free. The region hits if its descriptor was among the entries
       read before the clk_core side stopped, and misses otherwise.
   * - two updates of one queue on consecutive cycles
     - The second update sees the first through the bypass, and the word holds
       both.
   * - two updates at one edge
     - Cannot occur, because the pipeline ahead of staging never stalls.
   * - register access and update on one telemetry macro
     - The access waits for a slot with no update to that macro, at most 64
       cycles, after which prs_ready is low for one cycle. The access sees all
       updates before its slot and none after. After a read and clear, later
       updates count from zero and no update is lost.
   * - register access and update on one queue in consecutive slots
     - Each sees the other's result through the bypass, in slot order.
   * - the two halves of a telemetry word
     - Both come from one read of the whole word in one slot, so the word is
       never torn. A low-half access to any queue in between replaces the
       holding register.
   * - high half read without a low half before it
     - Returns the holding register as the last low-half access left it, or
       zero after a core reset.
   * - map shadow write with regions in flight or in staging
     - No effect on any region.
   * - map commit with regions in flight or in staging
     - Regions that took their map copy before the commit keep the old map and
       patch mask. Later regions use the new map (`Partition register bus`_).
       Each region matches one programmed map.
   * - threshold write with regions in flight
     - Each region uses one value of each threshold, the old one or the new
       one as given in `Partition register bus`_.
   * - counter read and increment at one edge
     - Order free. The read returns the count before or after the increment.
   * - DESC_DROPPED read during a burst of drops or across a tm reset
     - Returns a value that the count held, possibly some cycles old, or zero
       after the tm reset.
   * - ERROR write of 1 and a new overwrite at one edge
     - The error stays set.
   * - MAC credit and grant of one port at one edge
     - The counter is unchanged.
   * - MAC credit while mac_link_up is low
     - Not counted.
   * - several ports eligible at one edge
     - One grant, by the round robin.
   * - region for a port without a reservation at the head of the skid
     - It waits, and prs_ready falls when the skid is full, for all ports.
   * - write to a read-only or telemetry address
     - Acknowledged and ignored.
   * - register access raised during a core reset
     - Performed after the reset ends, and for telemetry after the sweep ends.
   * - register access cut off by a core reset before its acknowledge
     - Performed again after the reset and acknowledged once. A write or a
       read and clear can take effect twice (`Register port`_).
   * - register access across a cfg reset
     - See `Resets`_.
   * - descriptor while tm_link_up is low
     - Dropped, and counted unless the clk_tm side is in reset.
   * - descriptor presented in the last cycle in which the pin shows
       tm_link_up high
     - Sampled at the edge at which tm_link_up falls, after the partition's
       link fell. Dropped and counted (`Descriptor link`_).
   * - descriptor sampled at either of the two edges before tm_link_up falls
     - Not written, and dropped without a count.
   * - descriptor sampled at the edge at which tm_link_up rises for good
       (which TM1 excludes)
     - Written into the FIFO (`Descriptor link`_).

Resets
------

No port accepts a transfer while the logic behind it is in reset. prs_ready and
mac_link_up are low during a core reset and the sweep after it, and the register
port takes no request while either clk_cfg or clk_core is in reset. tm_link_up
is low from the second clk_tm edge of a tm reset, and no descriptor is accepted
while the clk_tm side is in reset. A core reset reaches the clk_tm side through
a synchronizer, so tm_link_up falls no later than the fifth clk_tm edge after
rst_core_n is asserted. After both resets it rises for good when the FIFO
handshake ends, and before that it can rise for up to seven clk_tm cycles and
fall again (`Reset handshake of the descriptor FIFO`_).

Whenever rst_core_n and rst_tm_n are both low, both must stay low until they
have been low together for at least 24 clk_tm cycles, as at power-up. The one
exception is two resets of which the one that went low first, or both where
they went low together, went low while tm_link_up had been high at the top's
pins on every port for at least two clk_core cycles. Those two can be of any
length allowed in `Clocks and resets`_ and can end in either order. The
reason for the rule is given in the Sausalito-EMI specification, section
Descriptor FIFO.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Reset alone
     - Cleared
     - Kept
     - After it ends
   * - core
     - pipeline and the regions in it, staged regions (never delivered),
       scoreboard valid and missed state, reservations (to STAGE_DEPTH), MAC
       credit counters (to 0), all registers except DESC_DROPPED, the holding
       register, FIFO entries on both sides, telemetry words (by the
       128-cycle sweep)
     - clk_cfg side of the register port, the acknowledge and armed flag of
       its clk_core side, the drop count on clk_tm, and the state of the
       traffic manager and the MAC
     - prs_ready and mac_link_up rise together when the sweep ends. The first
       region offered is accepted at the first edge with prs_ready high.
       tm_link_up rises for good after the FIFO handshake, and sixteen credits
       follow. It can first rise for up to seven clk_tm cycles and fall again
       (see `Reset handshake of the descriptor FIFO`_).
       A register access that waited, or that the reset cut off before its
       acknowledge, is performed. A telemetry access waits for the sweep and
       sees zero words.
   * - tm
     - FIFO write side, unread FIFO entries, the missed state of all tags,
       DESC_DROPPED, the traffic manager's credits
     - scoreboard valid flags and entries, the pipeline, staging, telemetry,
       MAC credits, the other registers
     - tm_link_up rises on all ports once both sides are out of reset and
       empty. A descriptor sampled at the first edge after tm_link_up rises is
       accepted. Regions whose descriptors were dropped miss. Up to three
       descriptors written before the reset can still reach the scoreboard.
   * - cfg
     - clk_cfg side of the register port. cfg_ack and cfg_rdata fall to zero.
     - everything in clk_core and clk_tm
     - An access in progress in clk_core completes with its full effect (a
       write or a clear still happens), and its acknowledge is dropped. A
       request raised in the first cycle after the release is performed once,
       after the old access, and acknowledged with its own data.

A region in flight at a core reset is lost. A region already delivered to
the MAC still holds its slot there, and the MAC returns the credit when the
slot is freed. After a tm reset alone, a tag whose descriptor was lost is
marked missed by its region, and the missed state expires, so the tag's next
use is normal.

After a cfg reset alone, the master cannot tell whether an interrupted access
was performed. An access whose request had reached clk_core before the reset is
performed. One whose request had not is not performed.

All clk_core outputs are at their reset values from the first clk_core edge at
which rst_core_n is seen low, except dps_data. dps_data has no reset. It is
zero from the second clk_core edge of a core reset, and in the first cycle it
can hold the partitions' outputs of the cycle before. prs_ready and mac_link_up
rise no later than 136 clk_core cycles after rst_core_n is released. A register
access in progress when rst_core_n is asserted either is acknowledged before
the reset takes effect or is performed again after it (`Register port`_).
cfg_ack is zero from the first clk_cfg edge at which rst_cfg_n is seen low.

tm_credit and tm_link_up pass a register at the top that has no reset, and
they are at their reset values from the second clk_tm edge of a tm reset. In
the cycle that starts at the first edge the pins still show the partition's
last values, which can be a credit with the link up. That credit belongs to the
session that the reset ends and is void under TM2. At power-up the pins are at
their reset values from the third clk_tm edge with rst_tm_n low, because the
partition's reset synchronizer can catch the reset only at its first edge.

Rules on the traffic manager and the MAC
----------------------------------------

The design relies on these rules. The testbench checks that its models of the
traffic manager and the MAC keep them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - TM1
     - The traffic manager decides at a clk_tm edge k on the values of
       tm_link_up and tm_credit that it samples at k, and the descriptor that
       it then drives is sampled by the top at edge k+d, where the delay d
       (0 or more) is fixed by the traffic manager's design. It sends only at
       an edge at which it samples tm_link_up high. At each such edge k, the
       descriptors that it has sent since it first sampled tm_link_up high
       after a low sample, counting the one decided at k, must not outnumber
       the credits that it has sampled high since then, at k included.
   * - TM2
     - When tm_link_up falls, the traffic manager drops all credits it holds
       and treats the descriptors in flight as lost. A descriptor that was not
       presented before the fall, or that is held while tm_link_up is low, is
       discarded and never sent after the link returns. The link can rise for
       a few cycles and fall again after a short core reset, and each fall ends
       a session.
   * - TM3
     - A tag is outstanding from its descriptor until its region is read. The
       traffic manager keeps at most one outstanding descriptor per tag and
       port.
   * - TM4
     - A descriptor reaches the scoreboard no later than 32 clk_core cycles
       after the edge at which its region read the tag (A+1).
   * - TM5
     - A tag is reused, counting from the scoreboard write of its new
       descriptor, more than 64 clk_core cycles after the edge at which the
       region that last used it read the tag (A+1).
   * - TM6
     - The descriptor of a region carries the region's tag and comes over the
       link of the region's port.
   * - MAC1
     - The MAC sends no credit while mac_link_up is low.
   * - MAC2
     - Credits that the MAC sent before mac_link_up rose are void. When
       mac_link_up rises, the MAC sends one credit for each slot free at that
       moment, and after that one credit for each slot freed.
   * - MAC3
     - The MAC has at most 255 slots per port, so a counter cannot exceed 255.
   * - TOD1
     - The bits of tod_gray change within 600 ps of each other, at most once
       per 3.2 ns.
   * - CFG1
     - The register master follows the four-phase handshake of `Register
       port`_ and holds its address and data stable as stated there.

A port takes at most one region per cycle, so when the traffic manager uses a
port's 128 tags in turn a tag comes round no sooner than every 128 cycles, and
TM5 holds at any rate.
