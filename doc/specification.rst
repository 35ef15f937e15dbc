Sausalito-EMI specification
===========================

Design
------

Sausalito-EMI inserts egress metadata into packet heads and keeps queue
telemetry for one egress pipe of a 12.8 Tb/s switch. A pipe serves eight
100GbE ports, and sixteen pipes are placed on the die. The design is built in
ASAP7 for clk_core at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

For each port the traffic manager sends a 128-bit dequeue descriptor over a
credit link. The packet heads return from the buffer out of order, and the
parser delivers each head as a 384-bit metadata region of twelve 32-bit
containers with its reorder tag and port. The design joins each region to
its descriptor by tag, computes the sojourn time and a congestion mark, places
metadata words into containers by a programmable map, holds the region until
the arbiter grants it a MAC credit, and writes the departure time into it as it
leaves. It also keeps an occupancy watermark, a sojourn watermark and a mark
count for each of 1,024 queues.

The design has two levels. The port partition ``emi_port`` serves one port. It
is hardened once and placed eight times (``u_port0`` to ``u_port7``). The top
``sausalito_emi`` contains the partitions, the logic that the ports share and
the spine that joins them.

.. list-table::
   :header-rows: 1
   :widths: 20 11 13 8 48

   * - Level
     - Planned cells
     - First synthesis
     - SRAMs
     - Contents
   * - emi_port
     - 26,000
     - 19,780
     - 2
     - descriptor FIFO, reorder scoreboard, sojourn and marking, container
       crossbar, staging buffer, registers
   * - sausalito_emi, own logic
     - 17,000
     - 10,600
     - 8
     - parser input stage, arbiter and MAC credits, time of day, register
       port, telemetry, deparser output stage
   * - whole pipe
     - 225,000
     - 169,000
     - 24
     -

The planned counts are estimates. The design is not padded to reach them, and
the sizes that follow from the first synthesis are derived in `Sizes and
margins`_.

All SRAMs are the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one read
port and one write port with separate clocks), instantiated through the
wrapper ``emi_sram_128x64``. The kit ships a typical view only, so paths through
the macro carry a 10% derate and figures that rest on it are estimates. The
project keeps a model of the macro with the LEF's pins, because the kit's model
does not match its LEF. A read and a write of one word at one edge return the
old word, and the read data changes only after an edge with the read enable
high.

The sizing parameter is the staging depth ``STAGE_DEPTH``, which is 5. It was
planned at 4 with 3 to 5 accepted, and it was set after the first synthesis to
the depth at which the partition comes nearest 26,000 cells (`Sizes from the
first synthesis`_).

Pipeline
--------

Edges are rising edges of clk_core. Edge A is the one at which the top writes a
region into its broadcast register, which is where the region is accepted into
the pipe.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Level
     - Register written
   * - A-1
     - top
     - parser input register, behind a two-entry skid so that prs_ready is a
       register
   * - A
     - top
     - broadcast register to all partitions (rin_*), and the port's
       reservation is taken
   * - A+1
     - port
     - scoreboard read address (taken by the macro straight from rin_tag),
       region input register, the region's copy of the active map
   * - A+2
     - port
     - sojourn (read data, write bypass, 32-bit subtract), crossbar stage 1
   * - A+3
     - port
     - mark decision, crossbar stage 2, telemetry output register (tel_*)
   * - A+3
     - top
     - earliest grant for the region, which is eligible in the arbiter from
       cycle A+2
   * - A+4
     - port
     - metadata words placed in their containers, staging write, grant input
       register
   * - A+4
     - top
     - telemetry update register on the spine, holding the OR of the eight
       tel_* buses
   * - A+5
     - port
     - staging head read, departure time patched, output register (rout_*)
   * - A+5
     - top
     - telemetry macro read
   * - A+6
     - top
     - OR of the eight rout buses, deparser output register (dps_*) near the
       spine centre, telemetry macro write

A region reaches staging 5 cycles after A (the limit is 6), and it leaves 3
cycles after its grant (the limit is 3). Each port has a reservation counter
that starts at ``STAGE_DEPTH``, falls when a region of the port is accepted and
rises when the port is granted. A grant returns the reservation in the cycle in
which it is given, so the loop from one acceptance to the next on the same
reservation is 4 cycles, and one port sustains ``STAGE_DEPTH`` regions in 4
cycles. That is three regions in four cycles at depth 3, and one per cycle at
depth 4 and above. At the chosen depth of 5 a port has one reservation to
spare at the full rate.

The pipeline ahead of staging never stalls, so at most one telemetry update
leaves the partitions in any cycle. The head of the skid waits while its port
holds no reservation, and it then stops the regions of all ports behind it.
This head-of-line blocking follows from the parser's single stream.

An 80-byte frame with its 20 bytes of preamble and gap takes 8 ns on a 100GbE
link, so eight ports need one region per 1 ns cycle. The pipe takes one region
per cycle, which is line rate for frames of 80 bytes and longer. The workload
run prints ``FIGURE regions_per_kcycle N``, the regions delivered at the
deparser per 1,000 clk_core cycles over a window of at least 10,000 cycles
with all eight ports loaded in turn and MAC credits never short. The goal is
1,000.

Units
-----

Descriptor FIFO
~~~~~~~~~~~~~~~

Sixteen entries of 128 bits are kept in flip-flops. The descriptor is
registered at the pin on clk_tm and written into its entry one cycle later. The
write and read pointers are 5-bit Gray counts, and each is synchronized into the
other domain by ``emi_sync``. The clk_core side reads one entry per cycle while
the write pointer it sees is ahead of its read pointer.

The link to the traffic manager runs on credits. tm_credit rises together with
tm_link_up, and a credit is issued at each clk_tm edge while the link is up and
fewer than sixteen credits are outstanding, counting as outstanding those
issued and not yet returned by a read. The traffic manager therefore receives
sixteen credits on consecutive cycles after the link comes up and one more for
each entry read. The credit count restarts from zero at each rise of
tm_link_up. A descriptor that arrives while tm_link_up is low, or with the FIFO
full, is dropped and counted in a 16-bit Gray counter on clk_tm. The clk_core
side samples the counter through ``emi_sync`` and takes a new value only when
two consecutive samples agree, because the counter's return to zero at a tm
reset changes many bits at once.

Link phases
^^^^^^^^^^^

Each side keeps a 2-bit link phase, which the other side samples through
``emi_sync``. The phases follow a Gray sequence, so one bit changes at each
step and a sample is always a phase that the side held. A side is blocked while
its own reset or the sampled reset of the other side is asserted. The write
side's peer is the read side and the reverse.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 36 26

   * - Phase
     - Code
     - Next
     - Condition
     - Effect at the step
   * - RUN
     - 00
     - STOPPED
     - blocked, peer seen STOPPED or CLEARED, or restart set
     - the side stops moving data and issuing credits
   * - STOPPED
     - 01
     - CLEARED
     - peer seen STOPPED or CLEARED
     - the side's pointer is set to zero
   * - CLEARED
     - 11
     - READY
     - not blocked, and peer seen CLEARED or READY
     - none, the pointer stays zero
   * - READY
     - 10
     - RUN
     - peer seen READY or RUN, and either not blocked or restart set
     - data may move unless restart is set
   * - READY
     - 10
     - RUN
     - peer seen STOPPED
     - none, and the side steps to STOPPED at the next edge
   * - any
     -
     - CLEARED
     - both resets seen together for 16 consecutive cycles
     - the pointer is set to zero, restart is cleared

A side also keeps a restart flag. It is set at an edge where the phase is READY
and the side's own reset is asserted, and it is kept while the next phase is
RUN or READY, so it lasts until the phase reaches STOPPED. Without it a short
core reset taken in READY would leave no trace in the phase, a write side that
missed the pulse would keep the link up, and a descriptor written before the
reset would land as valid on a tag whose missed bit the reset had cleared. The
protocol model of the link found this case.

A side is up when its phase is RUN or READY, it is not blocked, it sees the
peer in READY or RUN and restart is clear. Data moves and credits are issued only while the side is
up. The write side's up is registered as tm_link_up. The read side's up is
registered as the partition's view of the link (STATUS bit 0), whose fall also
clears the missed bits of the scoreboard. A pointer is cleared only after the peer has been
seen stopped, so neither side ever samples a pointer that jumps. The clear acts
at every edge whose next phase is CLEARED or READY, so a side's pointer is zero
for as long as it stays in those phases, whatever it held at power-up. The last
row sets a known phase at power-up, when both sides have been in reset long
enough that neither can be using its pointer. At power-up rst_core_n and
rst_tm_n must therefore be asserted together, with both clocks running, and
the rule on two resets that are low together (Sausalito-EMI interface, section
Resets) holds them together for at least 24 clk_tm cycles.

A reset of either side takes both through the whole sequence:

* Core reset alone. At the first clk_core edge in reset the read side stops and
  the partition's view of the link falls. The write side sees the reset or the
  STOPPED phase within four clk_tm edges, and tm_link_up and tm_credit fall.
  The write side clears its pointer one clk_tm edge later, and the read side
  clears its pointer two or three clk_core edges after that. Unread entries are
  dropped without a count. Descriptors presented while tm_link_up is low are
  counted.
* tm reset alone. At the first clk_tm edge in reset tm_link_up and tm_credit
  fall, and the pin register and the drop counter are cleared. The read side
  sees the reset within three clk_core edges and stops. Up to three entries
  written before the reset can still be read in that time and reach the
  scoreboard.
* Both resets. The sides stop, clear and come up by the same steps, and after
  16 cycles together in reset they are set to CLEARED.
* A core reset taken while the read side is in READY. The restart flag drives
  the read side through one cycle of RUN to STOPPED, so the link always goes
  down. The read side leaves READY only when it sees the write side in READY or
  RUN, and the restart flag does not show in its phase. The write side is
  therefore up from the edge at which it is in READY, out of reset and sees the
  read side in READY, until it sees STOPPED. From that edge the read side takes
  up to four clk_core edges to see the write side's READY and step to RUN, and
  one more to step to STOPPED, and the write side takes up to three clk_tm
  edges to see STOPPED. tm_link_up can therefore rise for up to seven clk_tm
  cycles, the most that fit in 5 ns and three clk_tm cycles, with a credit in
  each, and fall again for the teardown. The count takes a real synchronizer's
  extra edge on each side, as the table below does, and the RTL's synchronizers
  give at most five cycles. The read side reads no entry while restart is set,
  so no descriptor written in the short rise reaches the scoreboard, and the
  entries are dropped without a count when the pointers are cleared. A tm reset
  taken while the write side is in READY raises the partition's view of the
  link (STATUS bit 0) in the same way, for up to eight clk_core cycles (six
  with the RTL's synchronizers). The window at the ports in which the short
  rise can follow a core reset is given in the Sausalito-EMI interface, section
  Reset handshake of the descriptor FIFO.
* Two resets low together for less than 24 clk_tm cycles. The record of sixteen
  cycles is read one edge after its last sample, so a common reset that ends as
  the record completes can take a side waiting in READY with restart set back
  to CLEARED at the first edge after the release, while the other side, already
  released, still sees READY and comes up. This is the reason for the
  interface's rule on two resets that are low together. A common reset of 24
  clk_tm cycles completes the record at least five edges of each side's clock
  before its last sample, while both sides are still held, as at power-up. A
  side steps to READY only while it is not blocked, so during a common reset it
  can be in READY only if its own reset found it there. A link that has been
  high at the top's pins for two clk_core cycles has both sides past READY (the
  window of the short rise, given in the Sausalito-EMI interface, section Reset
  handshake of the descriptor FIFO), and neither side can pass through STOPPED
  and CLEARED back to READY before it sees the first reset, which is still low
  when the second goes low and blocks it until then. Two resets of which the
  first went low on such a link therefore need no common length, which is the
  rule's exception (run record Reset handshake of the descriptor FIFO at the
  ports).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Delay
     - clk_tm side
     - clk_core side
   * - link down after the other side's reset is asserted
     - 4 clk_tm edges
     - 4 clk_core edges
   * - link up after the later reset is released, teardown complete
     - 9 clk_tm cycles
     - 10 clk_core cycles
   * - link up after a reset so short that it ends during the teardown
     - 18 clk_tm cycles
     - 19 clk_core cycles
   * - link up after a reset that ends while a side is in READY with restart
       set
     - 24 clk_tm cycles
     - 25 clk_core cycles

The delays are upper bounds counted at the reset ports of the partition. They
include the two edges of the reset synchronizers, and at every other
synchronizer they count one edge more than the RTL's, which take a change at
the first edge after it, because a real synchronizer can take it one edge
later. A reset synchronizer that releases one edge late adds one cycle on each
side to the rows of a complete teardown and of a restart. At the top's pins
tm_link_up and tm_credit follow one clk_tm cycle later (`Traffic-manager
outputs`_).

A reset taken while the link is up ends after the teardown, so that the row of
a complete teardown applies, when it is held at the top's pins for at least six
clk_core cycles (rst_core_n alone), six clk_tm cycles (rst_tm_n alone) or
3.2 ns (both asserted and released together). A shorter reset takes the row of
a reset that ends during the teardown.

With the RTL's synchronizers the partition link testbench brings tm_link_up up
within 8 clk_tm cycles of a long reset, and it holds every run to that figure.
In a scratch run with a model that takes a change one edge late the link came
up 8.97 clk_tm cycles after the release. For the short reset the same
testbench measured at most 8.3 clk_tm cycles and 11.3 clk_core cycles over
seeds 1 to 8 (the clk_core figure read from STATUS, which is read every third
cycle, so it is an upper bound within two cycles), each seed with 32 resets of
each side from a steady link, 2.2 ns to 23 ns long, and it holds every run to
the table's 18 and 19 cycles. Those two figures are not measured bounds.

The last row is derived from the restart sequence. Its worst case is a reset
that catches one side in READY while the other side waits in CLEARED, blocked
by the same reset. After the release the waiting side steps to READY, the
caught side passes through RUN to STOPPED, the waiting side passes through RUN
and STOPPED to CLEARED, the caught side steps to CLEARED and READY, and the
waiting side steps to READY, after which the link comes up. A step that answers
the other side follows it by up to four edges of its own clock, three in the
synchronizer and one for the step. The two clocks differ by only 5%, so these
delays cannot all reach their maximum in one sequence, and the largest total
over all clock phases is 25 clk_core cycles for a core reset that catches the
read side and 24 clk_tm cycles for a tm reset that catches the write side. With
the RTL's synchronizers the totals are 19 and 18 cycles. Scratch runs with
releases placed on a grid of phases against both clocks reached 24.996 clk_core
and 23.987 clk_tm cycles with the late model (run record Reset handshake of the
descriptor FIFO at the ports).

Traffic-manager outputs
~~~~~~~~~~~~~~~~~~~~~~~

The top registers each partition's tm_credit and tm_link_up once more on
clk_tm, in ``emi_top_link_outputs``, and its ports tm_credit[7:0] and
tm_link_up[7:0] are driven by these sixteen flip-flops. The traffic manager
therefore sees the credits and the link one clk_tm cycle after the partition
issues them. The descriptor inputs are not registered at the top. They go
straight to the partition, whose pin register takes them, so a descriptor that
the traffic manager presents in the cycle after the partition's link fell, while
the pin still shows the link up, is sampled with the link low. It is dropped
and counted like any descriptor that arrives while the link is down. The
resulting rule at the top's pins is given in the Sausalito-EMI interface,
section Descriptor link.

The registers exist to give the clk_tm port budgets a register at the top to
count from. Without them every clk_tm register was inside a partition, so the
budgets of tm_desc_*, tm_credit, tm_link_up and the partitions' clk_tm scan
chains counted from the clock edge at the port, while the partitions' clk_tm
registers sit about 511 ps (SS) and 295 ps (FF) behind that edge. At the top's
global route the outputs then missed setup by 314 ps, the clk_tm scan outputs by
344 ps, and hold repair on the 1,032 descriptor inputs took the top's
hold-buffer share to 21% (run record Budgets of the clk_tm ports). The clock of
the output registers is balanced to the partitions' clk_tm registers (`Top
tree`_), so the clk_tm budgets count from that latency, as every other budget
counts from the registers on its side (`Budgets`_). The partition is unchanged.

The registers have no reset. A partition drives tm_credit and tm_link_up low
from the first clk_tm edge of a tm reset until the link comes up again, so the
ports are low from the second edge. At power-up the partition's reset
synchronizer catches the reset only at its first clk_tm edge, and the ports are
low from the third. The registers are scanned, on a clk_tm chain of their own
(`Test`_).

The top's STATUS register reads the partitions' own tm_link_up through its
synchronizer, not the output registers. The synchronizer takes two or three
clk_core edges in any case, so the cycle by which the partition leads the pin
makes no difference to software, and the output registers keep the ports as
their only loads, on the path that the output budget covers.

Reorder scoreboard
~~~~~~~~~~~~~~~~~~

The scoreboard holds 128 tags of 128 bits in two macros, with bits [63:0] in
macro 0 and bits [127:64] in macro 1, both at word = tag. The FIFO read side
writes one descriptor per cycle at its tag and sets the tag's valid flip-flop.
A region reads its tag at A+1 and clears the valid flag, and a write to the tag
being read at the same edge is forwarded by a bypass.

A region whose tag is not valid misses. It leaves unchanged with rout_miss set
and no telemetry update, and it sets the tag's missed bit. A descriptor that
lands on a missed tag arrived after its region, so it is dropped, counted, and
clears the bit. A descriptor that lands on a valid tag replaces the entry and
sets a sticky overwrite error.

Missed bits expire, because a descriptor lost in a reset would otherwise leave
its tag missed until the link next fell, and each later descriptor on that tag
would be dropped as late. A free-running epoch counter marks a boundary every
32 cycles, the first at the 32nd edge after the partition's core reset is
released. Missed bits are kept in two generations, current and previous. At
each boundary the previous generation takes the current one and the current
generation is cleared. A tag is missed when either generation holds it, and a
descriptor that lands on it clears both. A descriptor that lands at a boundary
edge is judged on the generations as they were before that edge. A tag
therefore stays missed up to and including the second boundary after the edge
at which its region read it, which is between 33 and 64 cycles later. All
missed bits also clear when the partition's view of the link falls. The expiry
requires two rules of the traffic manager, which are given in the Sausalito-EMI
interface, section Rules on the traffic manager and the MAC.

Sojourn and marking
~~~~~~~~~~~~~~~~~~~

Sojourn is the dequeue time minus the enqueue time, modulo 2^32, in ticks of the
time of day. Sixteen threshold profiles each hold a sojourn threshold and an
occupancy threshold, and the region is marked when either value is strictly
greater than its threshold. The telemetry update carries the sojourn saturated
to 20 bits.

Container crossbar
~~~~~~~~~~~~~~~~~~

Each of the twelve output containers selects one of sixteen sources: the twelve
input containers and four metadata words. The metadata words are the sojourn,
a word holding the mark, profile, queue and length, the occupancy, and the
departure time. The map of twelve 4-bit entries is written into a shadow
register and copied into the active map at one edge by a commit write. Each
region takes a copy of the active map at A+1, so a region is always
built under one programmed map.

Staging buffer
~~~~~~~~~~~~~~

Staging holds ``STAGE_DEPTH`` entries per port. An entry holds the region, its
tag, the miss flag and a 12-bit patch mask, with bit i set when container i
selects the departure time. The mask is taken from the region's copy of the
map. Staging is a FIFO, and a grant takes the oldest entry. At the head read
the time of day is written into each container whose mask bit is set. A mask
can select the departure time in no container or in several. A missed region
has a zero mask and leaves with its input containers in place.

Arbiter and MAC credits
~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one port per cycle, round robin over the ports that hold an
eligible region and a MAC credit. Each port has an 8-bit credit counter that
rises by one for each credit pulse on mac_credit and falls by one for each
grant. The mac_credit pins are registered and gated with mac_link_up, so a
credit counts only when mac_link_up was already high in the cycle in which the
MAC sent it. mac_link_up is low while clk_core is in reset and until the
telemetry sweep ends. Credits that the MAC sent before it rose are void. When
it rises, each MAC sends one credit for each slot that is free at that moment,
and after that one credit for each slot freed. This keeps the counters right
across a core reset, when slots that were occupied before the reset are still
occupied.

Time of day
~~~~~~~~~~~

tod_gray[31:0] is a Gray count of clk_ptp cycles (3.2 ns) from the time-sync
unit. Each bit enters a two-stage synchronizer on clk_core. The bits arrive
within 600 ps of each other, and the constraints keep each path to the first
stage within 1.0 ns, so a sample is always the old or the new count, because
consecutive steps are 3.2 ns apart. The binary value is the time of day, and it
is broadcast to the partitions on tod[31:0].

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on clk_cfg. The top
registers cfg_* at the pins on clk_cfg, synchronizes the request into clk_core,
performs the access and returns the acknowledge through a synchronizer on
clk_cfg. The clk_cfg pin registers load write, address and write data while
cfg_req is sampled high and no request is open, which is never at the edge
where the master drives them. The core side copies them when it takes the
request. An access that is still running after a cfg reset therefore completes
with its own address and data.

The core side keeps an armed flag, set when it sees the request low or a cfg
reset and cleared when it takes an access. It takes a new request only while
armed, so an access that finishes after a short cfg reset cannot consume the
request that follows the reset. The acknowledge and the armed flag are not
cleared by a core reset. During a core reset the flag is set if the
acknowledge is low. An access acknowledged just before a core reset is
therefore not taken again, and one cut off before its acknowledge is taken
again after the reset. Partition registers are reached over a pipelined
clk_core bus (csr_*).

Telemetry
~~~~~~~~~

Each queue has one 64-bit word in the top: occupancy watermark, sojourn
watermark and mark count. Queue q lives in macro q[2:0] at word q[9:3]. The
eight partitions' tel_* buses are combined by OR and registered once on the
spine at A+4, and the macros read at A+5. Each of the eight macros has a
read-modify-write unit beside it. The unit reads at one edge, passes the word
through a bypass mux, two 20-bit compares, a 24-bit increment and a select, and
writes at the next edge. A bypass register holds the last written word and its
address and serves the next operation on the same word, whether an update or a
register access wrote it.

A register access to telemetry enters the same pipeline in a cycle in which no
update names its macro. If no such cycle comes within 64 cycles, the top holds
prs_ready low for one cycle and leaves the broadcast empty in that cycle to
make one. An access to the low half reads the whole word in one slot, clears it
for a read and clear, returns bits [31:0] and keeps bits [63:32] in a holding
register. An access to the high half returns the holding register without
entering the pipeline, so a word is never torn. After a core
reset a sweep of 128 cycles writes zero to all words of the eight macros in
parallel.

Resets
------

rst_core_n, rst_tm_n and rst_cfg_n each enter a reset synchronizer
(``emi_reset_sync``) in their own domain. The synchronizer asserts
asynchronously and releases after two edges of its clock. Its flip-flops are
the only ones with an asynchronous reset, and they are not scanned. All other
flip-flops are reset synchronously from the synchronizer's output, because the
kit's scan flip-flops have no reset pin. A partition receives the raw rst_core_n
and rst_tm_n and synchronizes them itself. The top has no reset on clk_tm,
because its only clk_tm flip-flops are the output registers of
`Traffic-manager outputs`_, which follow the partitions.

A domain that must follow another domain's reset samples that domain's
synchronized reset through a plain two-flop synchronizer (``emi_sync``). The
foreign reset is therefore both asserted and released synchronously in the
sampling domain. An asynchronous assertion there could corrupt a FIFO pointer,
a scoreboard write or the register port's state machine in mid-cycle. The
sampled resets are the tm reset in clk_core, the core reset in clk_tm and the
cfg reset in clk_core.

The effect of each reset alone, and the first access after each, are given in
the Sausalito-EMI interface, section Resets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Period
     - Source
     - Sinks
   * - clk_core
     - 1.000 ns
     - port, chip PLL
     - both levels
   * - clk_tm
     - 1.0526 ns
     - port, traffic-manager PLL
     - descriptor FIFO write side of each partition, the top's output
       registers of tm_credit and tm_link_up
   * - clk_cfg
     - 10 ns
     - port, management clock
     - register port, top
   * - clk_ptp
     - 3.2 ns
     - virtual, no port
     - launches tod_gray outside the design

The clocks are asynchronous to each other. The modes are ``func`` and
``shift``. In shift, scan_en is 1 and all clock ports carry the 100 MHz shift
clock. Uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% early
and late on cells and nets, and 10% on the SRAM. Setup is checked at SS with
OCV, and hold at SS and FF.

Register banks written under an enable (FIFO entries, staging entries,
configuration tables) are clocked through the wrapper ``emi_clock_gate`` (an
ICG cell whose test enable is tied to scan_en).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Paths between two clocks have no hold check and are bounded without clock
latency. Between clk_tm and clk_core the bound is 600 ps, so that the bits of a
Gray pointer or link phase arrive within less than one period of the source
clock of each other. Other crossings are bounded to one clk_core period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Crossing
     - Direction
     - Scheme
     - Condition
   * - FIFO write pointer (5 bits)
     - clk_tm to clk_core
     - Gray pointer
     - ``emi_sync`` in each partition
   * - FIFO read pointer (5 bits)
     - clk_core to clk_tm
     - Gray pointer
     - ``emi_sync``, also the source of tm_credit
   * - FIFO entries (128 bits)
     - clk_tm to clk_core
     - qualified data
     - an entry is read only after the write pointer that covers it has
       passed the synchronizer, and is not written again until its read has
       been returned
   * - descriptor drop count (16 bits)
     - clk_tm to clk_core
     - Gray count
     - ``emi_sync``, read as DESC_DROPPED
   * - tm reset
     - clk_tm to clk_core
     - reset
     - synchronized rst_tm_n sampled by ``emi_sync``
   * - core reset
     - clk_core to clk_tm
     - reset
     - synchronized rst_core_n sampled by ``emi_sync``
   * - FIFO link phases (2 bits)
     - both ways
     - Gray sequence
     - ``emi_sync`` in each partition
   * - tm_link_up
     - clk_tm to clk_core
     - synchronizer
     - in the top (STATUS), from the partition's output
   * - cfg_req
     - clk_cfg to clk_core
     - synchronizer
     - after the pin register
   * - acknowledge
     - clk_core to clk_cfg
     - synchronizer
     - drives cfg_ack
   * - cfg_write, cfg_addr, cfg_wdata
     - clk_cfg to clk_core
     - qualified data
     - the pin registers load while cfg_req is sampled high and no request
       is open, and the core side copies them when it takes the request
   * - read data
     - clk_core to clk_cfg
     - qualified data
     - loaded into the clk_cfg read-data register as the synchronized
       acknowledge rises
   * - cfg reset
     - clk_cfg to clk_core
     - reset
     - synchronized rst_cfg_n sampled by ``emi_sync``
   * - tod_gray (32 bits)
     - clk_ptp to clk_core
     - Gray count
     - two-stage synchronizer per bit, path to the first stage within 1.0 ns
   * - rst_core_n, rst_tm_n, rst_cfg_n
     - asynchronous to own domain
     - reset
     - ``emi_reset_sync``

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle at 56% starting utilization, about 127 um by
63 um from the first synthesis (`Partition area and outline`_). All pins lie on the long edge that
faces the spine, which is the south edge at R0, on M3 and M5. The pins are
grouped by interface from west to east: tm_* with clk_tm beside them, rin_*,
grant and tod, rout_*, tel_*, csr_* and scan_*. clk_core is at the middle of the
edge. The FIFO is placed behind the tm_* pins. The two scoreboard macros sit
side by side in the back half with their pins facing the sojourn logic. Routing
uses M1 to M6. The power grid has rails on M1 and M2 and straps on M5 and M6,
with the supply pins on M6.

Top
~~~

The top is 568.40 um by 207.63 um (`Top outline and spine`_). The north row of
four partitions is placed at R0 and the south row at MX, so that both rows face
a spine 61.29 um tall, set by the routing demand measured at global route. Channels between
partitions are at most 10 um. The parser input stage stands at the west end of
the spine. The arbiter, register port, time of day and the telemetry update
register stand in the middle. The deparser output register and the gates that
join the west and east rout chains stand in a region of their own, 21.6 um wide
and about 50 um east of the middle (x = 323.08 to 344.68 um), so that no rout
bus has to cross the whole spine within the cycle. From the middle, the dps bus
to the east edge used up its output budget while the chains into the register
had time to spare (run record Deparser outputs at global route). The eight telemetry macros stand with their read-modify-write
logic at the two ends of the spine, four at each end, because the macros block
M1 to M4 and the buses are fewest there (`Top outline and spine`_).

The traffic manager, with clk_tm and rst_tm_n, is on the north edge, the
parser on the west edge and the deparser on the east edge. MAC credits, time of
day, the register port, clk_core, rst_core_n, clk_cfg, rst_cfg_n and scan are
on the south edge. Top routing uses M1 to M7, and signals
that cross a partition do so on M7. The grid continues the partition straps and
adds a mesh on M7, M8 and M9. Static IR drop is judged with the top fed from
bump pads on M9, on a 50 um grid for each rail, which stand for the chip's
bumps.

Clock trees
-----------

Partition tree
~~~~~~~~~~~~~~

The clk_core pin is at the middle of the spine edge. The tree reaches the
partition's flip-flops at 350 ps at SS, with a spread of at most 80 ps.

Top tree
~~~~~~~~

The clk_core port is at the middle of the south edge. A trunk runs north to the
centre of the spine, and an H-tree along the spine reaches the eight partition
pins at 595 ps less the partition's own mean latency (252.3 ps for the routed
partition's 342.7 ps), so that partition flip-flops sit at 595 ps from the root.
The top's own flip-flops are balanced to the partitions' flip-flops. The spread
across the hierarchy is at most 100 ps. The pad at the H-tree's root, the last
pad ahead of the top's register tree and each register file's tap take their
cells from a list whose delays differ by a few ps, fitted after routing. clk_tm
enters at the middle of the north edge and reaches the eight partition pins.
The top's sixteen clk_tm output registers hang, four to a column, on the leaf
nets of that H-tree behind pads that stand in for the partition's own tree.
They are balanced to the partitions' clk_tm registers at both corners, at the
clock's arrival at the partition pins plus the partition's own clk_tm latency
behind its pin, so that the clk_tm budgets of both sides count from nearly one
latency. Flat timing across the hierarchy reports how far they stand from the
partitions' registers at SS and FF, and judges every clk_tm crossing. clk_cfg enters on the south edge.

Skew schedule
~~~~~~~~~~~~~

A scheduled sink is a clock pin given an offset from balanced latency on
purpose. The rules are these:

* The read clocks of the two scoreboard macros in each partition and of the
  eight telemetry macros are early. This gives the sojourn path and the
  read-modify-write loop their time. An early read clock costs no hold, because
  the paths that it launches start with the macro's access time.
* The write clocks stay at balanced latency. The bypass register closes the
  telemetry loop at balanced latency anyway, and a late write clock would need
  hold padding on 576 write pins (`Hold-buffer shares`_).
* Further offset sinks, flip-flops among them, are chosen from placed timing.
  Registers on ports of either level are not offset, because the port budgets
  count from the mean clock arrival.
* Offsets are at most 120 ps from balanced latency, and each achieved
  latency lands within 15 ps of its target, at SS. The FF latency of each sink
  is reported with the hold that it leaves.
* The schedule holds with the 5% derate applied to the clock paths beyond the
  common point of launch and capture.
* An offset that delays a capture takes hold margin from the paths into it at
  FF. Hold buffers restore it within the shares of `Budgets`_.

The schedule is delivered as a table giving, for each offset sink, its target,
its achieved latency at SS and at FF, the setup gained and the hold left. It is
built from the routed design.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - descriptors in
     - 480 ps (clk_tm)
   * - regions in
     - 450 ps
   * - MAC credits in
     - 550 ps
   * - regions out
     - 500 ps
   * - register port
     - 4 ns in and out (clk_cfg)
   * - prs_ready, mac_link_up, tm_credit, tm_link_up out
     - 500 ps
   * - clk_core insertion delay
     - 350 ps in a partition, 595 ps from the top root, each within 10 ps at
       SS
   * - spread at flip-flops
     - 80 ps in a partition, 100 ps across the hierarchy
   * - scheduled offsets
     - within 120 ps of balanced latency, each within 15 ps of target at SS
   * - static IR drop
     - 1.0% partition, 2.0% top, 3% in all, each SRAM at 1.5 mW
   * - hold buffers
     - under 8% of cell area in a partition, 10% at the top
   * - SLVT cells
     - at most 32% at each level

The 500 ps for prs_ready, mac_link_up, tm_credit and tm_link_up, the 10 ps
tolerance on insertion delay and the corner SS for the schedule's 15 ps are the
project's choices, and the other figures are the design's targets. The offsets
buy setup at SS, and at FF each sink's latency and the hold that it leaves are
reported.

Budgets, at the die edge and at the partition edge, count from the mean clock
arrival at the registers on their side, not from the clock pin.
Partition and top flip-flops both sit at 595 ps from the root, so the two sides
of a split add up to one period. On clk_tm the registers on the top's side are
the output registers of `Traffic-manager outputs`_, which are balanced to the
partitions' clk_tm registers. Paths across the partition edge are budgeted
by the project and kept in the partition's sign-off settings. Flat timing
across the hierarchy times every path across the partition edge whole, and
reports each side's share of it against the split (`Cross-boundary split`_).

Test
----

Scan chains lie within one clock domain and one level, with about 1,000 to 1,500
flip-flops each, and they are stitched by placement. A partition has six chains,
two on clk_tm and four on clk_core. The top brings each partition chain to its
bits of the scan_in and scan_out buses (bits [6p+5:6p] for partition p) and adds
five chains for its own logic: three on clk_core (bits [50:48]), one on clk_cfg
(bit 51) and one on clk_tm (bit 52). The top therefore has 53 chains. The clk_tm
chain holds only the sixteen output registers of `Traffic-manager outputs`_,
because a chain does not leave its clock domain. The first synthesis confirmed
the other counts (`Scan chains`_). No chain ends at the first stage of a
synchronizer, and the reset synchronizers are not scanned. At the 100 MHz shift
clock a chain of 1,500 flip-flops loads in 15 us.

Protocol models
---------------

Two Murphi models are checked by ``make model`` (rumur), outside continuous
integration. Each must finish within five minutes on four threads. The models
were not written ahead of the RTL. The partition's first RTL, the descriptor
FIFO included, was committed before either model, and the link model was
written against the FIFO as built. Its first finding (R29 of the design review)
changed the FIFO's link phases, and the reference model of the testbench was
written after the first RTL as well.

The link model (``protocol/link.m``) follows the descriptor FIFO as built: each
side's link phase and restart flag with their step rules, the pointers held and
cleared by phase, data and credits moving only while a side is up, the pin
register and its drops, and the scoreboard's valid flag, two missed-bit
generations, same-edge forward and next-edge miss forward, with the epoch as an
abstract tick. Synchronizers have any delay, and the bits of one Gray sample
can each be old or new. The traffic manager is the environment and keeps the
rules TM1 to TM6 of the Sausalito-EMI interface specification. The model checks
that credits never exceed the free entries, that no descriptor from before a
reset reaches the scoreboard, that a region receives its own packet's
descriptor or misses, that a late descriptor never lands on a later use of its
tag, and that after every reset the link returns and a region hits. It uses a
FIFO of two entries, one tag with two generations of packets, and the reset
sequences of both sides at any phase. It leaves out the drop counter, ordering
between tags, a full FIFO of live entries and any bound on synchronizer delay,
and it checks recovery by a fixed schedule from every state in which a reset is
asserted, not by a full liveness proof. It explores 2.3 million states in 47
seconds (run record Protocol models).

The telemetry model (``protocol/telemetry.m``) follows one macro with two words
cycle by cycle: its bypass of the word written at the same edge, the macro's old
data on a read of the word being written, updates on consecutive cycles, reads
and read-and-clears in free slots, the bubble request after the blocked window,
and the holding register. It checks that no update is lost, that every value
read was held by the word, that cleared counts add up to the marks sent, and
that every access completes. It uses watermarks of one bit, a count modulo 3, a
blocked window of 3 cycles in place of 64, and 3 edges from acceptance to the
macro read in place of 5, and it leaves out the sweep, the register port's clock
crossing and the skid. It explores 6.2 million states in 67 seconds (run record
Protocol models).

The models found these cases, each now a testbench run or a rule of the
interface:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Finding
     - Outcome
   * - short core reset while the read side is in READY
     - the phase kept no trace of the reset, the link stayed up, and a
       descriptor written before the reset landed as valid
     - restart flag in the link phase; test=restart of the partition link
       testbench and test=link_restart
   * - traffic manager that keeps a descriptor across a link fall
     - the descriptor lands as valid after the reset cleared the missed bit
     - rule TM2; test=link_restart
   * - shortest link-down
     - an old credit could be spent after the link returned
     - rules TM1 and TM2; test=link_restart
   * - second core reset during a link restart
     - a reset arriving while a side was coming back up could be answered by
       the previous teardown
     - handshake as built; test=link_restart

Sizes and margins
-----------------

The main sizes follow from a few inputs. Each derivation below names its
inputs, so that a later figure can replace one and the result can be
recomputed. The cell counts are those of the first synthesis (`Sizes from the
first synthesis`_), and every result that depends on them is marked as
such.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Symbol
     - Input
     - Figure
     - Basis
   * - N\ :sub:`p`
     - cells in a partition
     - 19,780
     - first synthesis, planned 26,000
   * - F\ :sub:`p`
     - flip-flops in a partition
     - 7,500
     - first synthesis, about 5,250 on clk_core and 2,250 on clk_tm
   * - N\ :sub:`t`
     - cells of the top's own logic
     - 10,600
     - first synthesis, planned 17,000
   * - a
     - mean cell area after scan insertion
     - 0.199 um²
     - F\ :sub:`p` scan flip-flops (SDFHx1, 0.36 um²) and the other
       N\ :sub:`p` − F\ :sub:`p` cells near 0.10 um², planned 0.17 um²
   * - A\ :sub:`m`
     - area of one SRAM macro
     - 280.9 um²
     - 8.36 um by 33.6 um, from the macro's LEF
   * - u
     - starting utilization, macros included
     - 56%
     - target
   * - P
     - signal pins of a partition
     - 1,093
     - the Sausalito-EMI interface, section Partition ports

Partition area and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Derivation
     - Result
   * - cell area
     - N\ :sub:`p` · a
     - 3,928 um²
   * - macro area
     - 2 · A\ :sub:`m`
     - 562 um²
   * - core area
     - (cell area + macro area) / u
     - 8,017 um²
   * - height at 2:1
     - √(core area / 2), rounded up to 0.27 um rows
     - 63.45 um (235 rows)
   * - width
     - 2 · height
     - 126.90 um (2,350 sites)
   * - utilization of that outline
     - (cell area + macro area) / (126.90 · 63.45)
     - 55.8%

These results are from the first synthesis. The planned figures gave an outline
of 133.92 um by 66.96 um. The partition as built is 133.38 um by 66.69 um
(247 rows, 2,470 sites), the 2:1 outline of the die area goal of 8,900 um² for
the frozen RTL, and it stood at 55.9% at its floorplan.

Partition pins
~~~~~~~~~~~~~~

The 1,093 signal pins stand on the 126.90 um south edge on the vertical layers
M3 (36 nm pitch) and M5 (48 nm pitch). With a pin on every fourth track the edge
offers 881 slots on M3 and 660 on M5, together 12.15 pins per micron. The built
edge of 133.38 um offers 926 and 694.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Pins
     - Edge length
     - From west
   * - clk_tm, rst_tm_n, tm_*
     - 133
     - 10.9 um
     - 1
   * - rin_*
     - 392
     - 32.3 um
     - 2
   * - grant, tod
     - 33
     - 2.7 um
     - 3
   * - rout_*
     - 393
     - 32.3 um
     - 4
   * - tel_*
     - 52
     - 4.3 um
     - 5
   * - csr_*
     - 75
     - 6.2 um
     - 6
   * - scan_en, scan_in, scan_out
     - 13
     - 1.1 um
     - 7
   * - clk_core, rst_core_n
     - 2
     - 0.2 um
     - middle
   * - total
     - 1,093
     - 90.0 um
     -

The pins fill 71% of the slots and 90 um of the 127 um edge, which leaves
37 um for the gaps between groups and the corners.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Derivation
     - Result
   * - width of a row
     - 4 · 126.90 + 3 · 10 (channels)
     - 537.6 um
   * - height of the rows and spine
     - 2 · 63.45 + 50
     - 176.9 um
   * - outline
     - with about 7 um at the west and east edges for the parser and
       deparser stages, and 3 um at the north and south edges
     - about 552 um by 183 um
   * - top's own cell area
     - N\ :sub:`t` · a
     - 2,105 um²
   * - telemetry macro area
     - 8 · A\ :sub:`m`
     - 2,247 um²
   * - spine area
     - 537.6 · 50
     - 26,880 um²
   * - spine utilization
     - (2,105 + 2,247) / 26,880
     - 16%

These results are from the first synthesis. The top's own flip-flops were not
counted separately, so the partition's mean cell area is used for the top as
well.

The spine is set by its routing and by the 33.6 um height of the macros, not
by its cells. A cut across the middle of the spine crosses about 950 signals:
the region broadcast (395), the rout buses on their way to the OR root or the
deparser bus leaving it (393 or 396), the csr bus (76), the telemetry update
(52) and the time of day (32). Beside a macro, M1 to M4 are
blocked over 33.6 um of the 50 um height, which leaves these horizontal tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Layer
     - Free height and pitch
     - Tracks
   * - M4
     - 16.4 um at 48 nm
     - 341
   * - M6
     - 50 um at 64 nm
     - 781
   * - total, before straps
     -
     - about 1,120

The 950 signals of the middle would need 85% of these tracks before the M6
straps take their share. Beside the west macros the region broadcast passes,
and the west column's rout buses only from their pins onwards, which puts the
demand near 555 signals, or 50%. The telemetry macros are therefore placed at
the ends. Because the deparser register stands in the middle, the deparser bus
runs from there to the east edge, and beside the east macros it meets the east
column's rout buses over the length between their pins and the macros. Where
the two overlap, the demand approaches that of the middle. The spine height and
the position of the east macros are confirmed at global route, where the
horizontal demand beside the macros must stay under 70% of the free tracks.

The first global route of the top, at a 50.22 um spine, found 19% of the die
over capacity. Synthesis had built each OR of the partitions' rout, tel and
csr_rdata outputs as one gate pair in one place, so that a cut of the spine
crossed 3,036 nets. The flow now rebuilds those 478 ORs as chains in column
order, holds the telemetry-update and register-read registers in a region at
the spine centre, and the deparser register in a region east of it (`Top`_). A cut beside the east macros then crosses 1,408
nets. Free tracks beside a macro come to 1,388 at 50.22 um and rise by 56.4 for
each micron of spine, so 70% of them needs a spine of 61.29 um (227 rows),
where the cut uses 69% (M2 75%, M4 69%, M6 65%). The die is therefore 568.40 um
by 207.63 um, with partitions of 133.38 um by 66.69 um, channels of 8.75 um and
a north margin of 8.64 um for the traffic manager's input buffers. Synthesis
also selects each bit of the telemetry access word among all eight units in
one tree, which sent the read words of the four east units along the spine
and brought the worst gcell column beside the first east macro to 71.0% on the
routed top. After placement the flow therefore rebuilds each bit as one
selection among the four units of each end, beside them, and one gate at the
register that joins the two ends, with every other cell left in place. That
column then carries 61.0%. The runs are recorded in the run record Spine
demand at global route.

As built, the width is a 4.32 um margin, four partitions of 133.38 um with three
channels of 8.75 um, and 4.32 um at the east edge (568.40 um). The height is the
south margin of 4.32 um, two partitions of 66.69 um, the spine of 61.29 um and
the north margin of 8.64 um (207.63 um). The first synthesis's table above is
kept as the derivation that set the plan.

The parser's 396 pins on the west edge and the deparser's 396 pins on the east
edge stand on M4 and M6 at every fourth track, 9.1 pins per micron, and need
43.5 um each. They fit at the ends of the spine. The traffic manager's 1,050
pins on the north edge take 115 um of M5 and M7 at the same density, spread over
the four columns. As built, the parser and deparser pins beside the end macros
stand on M6 alone at every second track (0.128 um), so that each group spans
59.1 um of its edge, and each column's traffic-manager pins stand above its
partitions' descriptor pins at 4.5 pins per micron. The 524 descriptor-link signals of the south row cross the
north row on M7, where each partition gives them 1,980 tracks less the mesh.

Cross-boundary split
~~~~~~~~~~~~~~~~~~~~

Both levels' flip-flops sit at 595 ps from the root, and each budget counts from
the mean clock arrival at the registers of its side. The two parts of a split therefore
add up to one period, and uncertainty and setup come out of the capturing side.
On clk_tm the top's output registers are balanced to the partitions' clk_tm
registers, and the period is 1,052.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path
     - Launching side
     - Capturing side
   * - top broadcast register to partition register (rin_*, tod,
       csr_valid, csr_write, csr_addr, csr_wdata)
     - top, 450 ps to the partition pin
     - partition, 550 ps from its pin
   * - partition output register to top register (rout_*, tel_*,
       csr_rdata, csr_rvalid)
     - partition, 400 ps to its pin
     - top, 600 ps from the partition pin
   * - arbiter to grant input register
     - top, 300 ps to the partition pin
     - partition, 700 ps from its pin
   * - traffic manager to descriptor pin register (clk_tm)
     - outside 480 ps, top wire 120 ps, arrival 600 ps at the partition pin
     - partition, 452.6 ps from its pin
   * - partition to the top's output register (tm_credit, tm_link_up,
       clk_tm)
     - partition, 452.6 ps to its pin
     - top, 600 ps from the partition pin
   * - top's output register to the traffic manager (clk_tm)
     - top, 552.6 ps to the port
     - outside 500 ps
   * - tester to a partition's scan chain (scan_in, clk_core and clk_tm)
     - outside 500 ps, top wire 200 ps, arrival 700 ps at the partition pin
       (2,000, 2,000 and 4,000 ps in shift)
     - partition, 300 ps (clk_core) or 352.6 ps (clk_tm) from its pin
       (6,000 ps in shift)
   * - a partition's scan chain to the tester (scan_out, clk_core and clk_tm)
     - partition, 300 ps (clk_core) or 352.6 ps (clk_tm) to its pin
       (6,000 ps in shift)
     - top wire 200 ps and outside 500 ps, 700 ps from the partition pin
       (2,000, 2,000 and 4,000 ps in shift)

A partition's scan chain runs from the die pin straight to the partition pin,
with no register at the top, so its cycle is split three ways. Outside the
die pin the chain has the 500 ps that the top's settings give (2,000 ps in
shift), the top's wire between the two pins gets 200 ps (2,000 ps in shift),
and the partition keeps the rest of the period. The partition's settings give the
first two together as the delay outside its pin, 700 ps in func and 4,000 ps
in shift.

A side may take more than its share of a path where the other side leaves
enough of the period. Flat timing passes such a path when the whole path
meets, and it counts the pin edges at which a side is over its share, so that
the split can be read as a contract for the partition only together with
that count.

The scoreboard read address is taken by the macro straight from rin_tag, so an
early scoreboard read clock is paid for on that path. With the 450 ps of the top,
a 120 ps offset, 30 ps of uncertainty and the macro's derated setup of 55 ps,
345 ps are left from the partition pin to the macro's address pins. The offset
of the scoreboard read clock is chosen within that limit from placed timing.

Critical loops
~~~~~~~~~~~~~~

The telemetry read-modify-write loop and the sojourn path both start at a
macro's read clock. The macro's access time is 218 ps in the typical view, or
240 ps with the 10% derate, and its write setup is 55 ps with the derate. After
30 ps of uncertainty, 675 ps remain for the wire, the bypass mux, the compares
or the subtract, and the select, before any offset. The telemetry loop needs
about 516 ps without an offset. Because the kit has no slow view of the macro,
these margins are estimates, and the early read clocks keep up to 120 ps in
reserve for the slow corner.

Clock latency and spread
~~~~~~~~~~~~~~~~~~~~~~~~

With the outline from the first synthesis, the partition pins are at 68 um and
205 um east and west of the spine centre. The path from the south-edge port
through the trunk (about 92 um) and the H-tree to an outer partition pin is
about 300 um, and the top tree is balanced to 245 ps at the outer pins. As built
the trunk is 101.7 um and the outer partition pins stand 213.2 um from the
centre. Adding
the partition's 350 ps gives 595 ps. The inner pins are padded to the same
arrival, and the top's flip-flops, which lie close to the trunk, are delayed to
595 ps.

All eight partitions have the same internal tree, with a spread of up to
80 ps. Within the 100 ps allowed across the hierarchy, the eight partition pins
must therefore arrive within 20 ps of each other, and the top's flip-flops must
keep the spread over both levels within 100 ps, which they do most easily
inside the partitions' window.

Hold-buffer shares
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Derivation
     - Result
   * - partition share
     - 8% of N\ :sub:`p` · a
     - 314 um²
   * - top share
     - 10% of N\ :sub:`t` · a
     - 210 um²
   * - cost of 10 ps of late telemetry write clock
     - one HB1xp67 (0.058 um²) on each of 8 · (64 + 7 + 1) = 576 write pins
     - 34 um², 1.6% of the top
   * - cost of a 120 ps late write clock
     - 12 · 34 um²
     - 403 um², beyond the top share

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, because the top grid feeds the partition's M6
supply pins and the partition grid feeds its cells. The 3% per rail is shared as
1.0% for the partition and 2.0% for the top. The partition is small and fed over
its whole area from the M6 pins, whereas the top grid carries the current of all
eight partitions from the chip's bumps. The drop is judged as a share of the
supply at the typical corner (0.70 V), where sign-off judges it, which makes
7 mV in a partition and 14 mV at the top. The top's figure is the drop from the
bumps to its cells and to the partitions' M6 pins, and the partition's is the
drop from its M6 pins, held ideal, to its cells, so the two add. Nothing is
left for the drop in the package and the chip's layers above M9.

The top is fed from 44 bumps a rail, eleven columns by four rows at a pitch of
50 um, centred on the die (x = 34.20 to 534.20 um, y = 28.82 to 178.82 um).
Along a row the rails take turns every 25 um, the VDD bumps 12.5 um west and
the VSS bumps 12.5 um east of each site. Each bump stands for a square pad of
12 um on the chip's layer above M9, which joins every M9 strap of its own rail
whose full width lies under it, one or two straps at the 6.3 um pitch. The pad
is not drawn in the block, and it joins no strap of the other rail. The pad is
under half of the 25 um between neighbouring bumps. The partition's current is
drawn over the length of its M6 supply pins, as its cells draw it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Derivation
     - Result
   * - current of one SRAM
     - 1.5 mW / 0.70 V
     - 2.1 mA
   * - SRAM power of a partition
     - 2 · 1.5 mW
     - 3.0 mW
   * - SRAM power of the top's own macros
     - 8 · 1.5 mW
     - 12 mW
   * - SRAM power of the pipe
     - 24 · 1.5 mW
     - 36 mW
   * - bumps per rail
     - 568.40 um by 207.63 um at a 50 um grid, each pad at least 15 um inside
       the die
     - 11 by 4, 44
   * - pad of a bump
     - under half of the 25 um between the rails' bumps
     - 12 um square

The cell power comes from the workload run's activity. Sign-off adds each
SRAM's 1.5 mW to the power that the macro's typical view gives it under that
activity (5.5 mW a macro in the release run), so the power and IR figures count
about 7.0 mW a macro, more than the 1.5 mW above.

Scan chains
~~~~~~~~~~~

A chain holds 1,000 to 1,500 flip-flops, and the chains of a domain are the
domain's scanned flip-flops divided by that size, rounded up. After the first
synthesis a partition holds about 2,250 flip-flops on clk_tm, mostly the FIFO's
2,048 entry flip-flops and the 129 of the pin register, which makes two chains
of about 1,120. It holds about 5,250 on clk_core, which makes four chains of
about 1,300. The top's clk_cfg domain holds well under 1,000 flip-flops and
takes one chain. Its clk_tm domain holds the sixteen output registers of
`Traffic-manager outputs`_ and also takes one chain, which was added after the
first synthesis.

Sizes from the first synthesis
------------------------------

Both levels were synthesized at SS with RVT cells, before scan insertion. The
partition came to 18,892 cells at a staging depth of 4 and 19,780 at 5, against
the planned 26,000. Depth 5 comes nearest and lies within the accepted range,
so ``STAGE_DEPTH`` is 5. The top's own logic came to about 6,200 cells, with
about 4,400 more for the telemetry store, against the planned 17,000. The
counts of the statement of work are estimates, and the design is not padded to
reach them. The derivations in `Sizes and margins`_ use these figures.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Planned
     - First synthesis
   * - cells in a partition (N\ :sub:`p`)
     - 26,000
     - 19,780
   * - cells of the top's own logic (N\ :sub:`t`)
     - 17,000
     - 10,600 (6,200 and 4,400 in the telemetry store)
   * - mean cell area after scan insertion (a)
     - 0.17 um²
     - 0.199 um², from the flip-flop share
   * - flip-flops of a partition on clk_tm and on clk_core
     - about 2,240 and 4,000 to 6,000
     - about 2,250 and 5,250
   * - flip-flops of the top on clk_core and on clk_cfg
     - 3,000 to 4,500 and under 1,000
     - not counted separately
   * - scan chains of a partition
     - 6
     - 6, two of about 1,120 on clk_tm and four of about 1,300 on clk_core
   * - scan chains of the top
     - 53
     - 53, counted in the routed netlist, because the top's clk_tm chain came
       after the first synthesis
   * - partition outline
     - 133.92 um by 66.96 um
     - 126.90 um by 63.45 um
   * - top outline
     - about 580 um by 190 um
     - about 552 um by 183 um
   * - ``STAGE_DEPTH``
     - 4
     - 5
