Sausalito-EMI design review
===========================

Before any design work, the plan was reviewed against the requirements by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it in three classes: ordinary
operation; limits, errors and mode changes; and budgets. Each finding below
comes with the case that fails, and the plan was changed for each of them
unless its row gives the reason for none.
A second review of the changed plan found R12 to R16, and a review of the plan
as changed after that found R17 to R28. Later work that changes the
architecture is reviewed in the same way, and its findings are added to this
table. R35 was found in the timing of the top's global route, not by a review.
An independent review of the change in R35 found R36 to R43. An independent
review of the change to the top's supply model, bump pads and the partition's
supply pins in pieces (Sausalito-EMI specification, section Static IR drop),
found R44 to R51. The change to the top's spine (a spine of 61.29 um, the
partitions' ORs rebuilt as column chains, the middle and deparser regions and
the traffic manager's pins above their partitions) was made during floorplanning
without a review. An independent review of it against the released layout,
made afterwards, found R52 to R56, whose figures are those of the layout of
releases 1.1 to 1.4. R57 and R58 were found in the top's sign-off in a release
run of release 1.5, not by a review. R59 and R60 were found in scratch simulations of
the descriptor FIFO's reset handshake after release 1.5, not by a review.

Testbench runs are named ``test=NAME``. Runs of the flow are recorded in the
project's table of runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A region hits with occupancy 0xFFFFF and length 0x3FFF. The plan's
       occupancy-with-length word needs 34 bits in a 32-bit container, so two
       bits are lost, and the model and the RTL can lose different ones.
     - serious
     - The metadata words are the sojourn, the mark with profile, queue and
       length (29 bits), the occupancy, and the departure time.
     - test=crossbar, each word mapped to a container and compared bit
       for bit with the model
   * - R2
     - The low half of a telemetry word is read with the sojourn watermark at
       0x00FFF. An update raises it to 0x01000 about 60 cycles later, the high
       half then returns 0x01, and software assembles 0x01FFF, which the word
       never held. A clear of one half loses the updates that fall between the
       two accesses.
     - serious
     - The low-half access reads the whole word in one slot, clears it if
       asked, and keeps it in a holding register from which the high half is
       read. The bypass follows each write, from an update or an access.
     - test=telemetry_clear, read and clear of one queue at line rate while
       that queue is updated every cycle
   * - R3
     - A region built under a map whose departure container is 11 waits in
       staging. A write swaps containers 5 and 11 before its grant, and the
       departure time overwrites payload in container 5. The 48-bit map also
       needs two 32-bit writes, and regions between them use a map that was
       never programmed.
     - serious
     - The map is written into a shadow and made active by a commit write.
       Each region takes a copy at A+1, and its staging entry keeps what
       the departure patch needs (a mask since R14).
     - test=crossbar, map rewritten and committed at line rate with regions
       in staging
   * - R4
     - A cut through a mid-spine macro row crosses about 950 signals against
       about 1,100 tracks on M4 and M6 before straps, because the macros block
       M1 to M4 over 33.6 um of the 50 um spine.
     - serious
     - Four telemetry macros at each end of the spine, where the region
       broadcast and the output OR chain do not overlap. The spine height is
       confirmed at global route.
     - top global route, horizontal demand beside the macros under 70% of the
       free tracks: ``make spine-demand``, 61.0% in the worst gcell column
       beside the first east macro since the access word is selected at each
       end of the spine (run record Spine demand at global route); the layout
       of releases 1.1 to 1.4 missed at 71.0%
   * - R5
     - Both FIFO pointers are at 10 and the core is reset alone. The read
       pointer drops to 0, four Gray bits change at once, the clk_tm side
       counts up to 31 freed entries and returns up to 31 credits for 16
       entries, and after release ten stale entries reach the scoreboard as
       valid. A tm reset alone fails in the same way in reverse.
     - serious
     - Each side's reset reaches the other side, both pointers and the credit
       counter are zero while either side is in reset, and tm_link_up rises
       only with both sides released and the pointers equal. R13 refines the
       handshake.
     - test=reset_core and test=reset_tm with the pointers at 10 and 26,
       test=core_reset and test=tm_reset of the partition link testbench with
       all sixteen entries live as the reset is asserted, and the link model.
       At the nominal clocks the read side drains the FIFO faster than it
       fills, so the link testbench runs clk_core at 40 ns while the FIFO
       fills.
   * - R6
     - After a core reset alone the credit counters are zero, but the MAC is
       not reset and sends no more credits. Four regions of port 2 fill its
       staging and are never granted, and the fifth holds the skid, so
       prs_ready stays low for all ports.
     - serious
     - The output mac_link_up is low through the reset and the sweep, and the
       MAC sends credits when it rises. R16 fixes the count.
     - test=reset_core with credits outstanding, then line rate on all ports
   * - R7
     - The region with tag 5 misses at edge e, its descriptor lands at e+1 and
       sets the tag valid. When tag 5 is reused, either the new descriptor
       raises a false overwrite error, or the new region takes the old
       packet's queue and times without a miss flag and updates the wrong
       queue.
     - serious
     - A missed bit per tag, set by a miss. A descriptor that lands on a missed
       tag is dropped and counted and clears the bit, and all missed bits
       clear when the link goes down. R12 adds expiry.
     - test=late_descriptor, a region ahead of its descriptor and then reuse
       of the tag with the descriptor first and with the region first, and the
       scoreboard model
   * - R8
     - A telemetry read waits about 72 cycles in clk_core. rst_cfg_n pulses
       meanwhile, and a write request is raised in the first cycle after the
       release. The old access acknowledges it, the master takes the old read
       data, and the write never happens.
     - serious
     - rst_cfg_n also reaches clk_core, and an access in progress then
       finishes without an acknowledge. R15 replaces the wait for a low
       request by the armed flag.
     - test=reset_cfg, checking that the write lands and that the old read
       data is never acknowledged
   * - R9
     - With clk_core defined at the partition pin and a 600 ps output delay on
       rout_*, the output register is clocked at about 368 ps and its data
       reaches the pin at about 430 ps, against a required 370 ps. Every rout,
       tel and csr_rdata bit fails by about 60 ps, and the inputs show a false
       margin of up to 350 ps.
     - serious
     - Budgets count from the mean clock arrival at the registers on their
       side, and the flip-flops of both levels sit at 595 ps from the root.
     - flat timing across the hierarchy, with each path across the partition
       edge reported against its split
   * - R10
     - A late telemetry write clock gains no setup, because the bypass register
       at balanced latency still ends the loop at the next edge, and the loop
       needs only about 516 ps. Each 10 ps of late write clock needs hold
       padding on 576 write pins, about 1% of the top's area, and 120 ps would
       take the whole 10% share.
     - serious
     - Write clocks at balanced latency and read clocks early, which costs no
       hold.
     - the skew schedule, with setup gained and hold left for each sink, and
       the top's hold-buffer share
   * - R11
     - One scan_in and one scan_out at the top cannot carry about 45 chains of
       1,000 to 1,500 flip-flops, and chains do not cross levels.
     - minor
     - scan_in and scan_out buses at the top, sized from the chain count.
     - scan shift simulation through every chain at the top
   * - R12
     - A core or tm reset alone drops the descriptor of tag 9 from the FIFO.
       Its region misses and sets the missed bit, and the link stays up, so the
       bit never clears. Each later descriptor on tag 9 is dropped as late and
       its region misses again, until the link next falls.
     - serious
     - Missed bits expire. They are kept in two generations of a 256-cycle
       epoch and live 256 to 512 cycles. The traffic manager delivers a
       descriptor no more than 256 cycles after its region, and reuses a tag no
       sooner than 512 cycles after its last region.
     - test=late_descriptor, a reset in mid-traffic that loses descriptors,
       then reuse of their tags, and descriptors 19 to 107 cycles late, across
       the 33 to 64 cycles that a missed bit lives since R17, and the
       scoreboard model
   * - R13
     - rst_tm_n is asserted into clk_core through its asynchronous
       synchronizer 20 ps before an edge at which the FIFO read pointer steps.
       Some pointer flip-flops take the reset and others the step, so the
       clk_tm side samples a pointer that neither side held. The same timing
       can leave a scoreboard write half done or the register port's state
       machine in an illegal state after a cfg reset.
     - serious
     - A foreign reset is sampled through a plain two-flop synchronizer, so
       its assertion is synchronous too. A FIFO side holds its pointer until
       the other side acknowledges that it stopped using it.
     - test=reset_phase, each reset asserted at swept phases of the other
       clocks in mid-traffic, the clock-domain crossing check, and the link
       model
   * - R14
     - A map that selects the departure time in no container, or in
       containers 3 and 7, cannot be described by one departure-container
       index, so a payload container is overwritten or a container goes
       without the time. A missed region was also patched at the index and
       lost part of its unchanged payload.
     - serious
     - Each staged region keeps a 12-bit patch mask. A missed region has a
       zero mask and leaves unchanged.
     - test=crossbar, maps that select the departure time never, once and
       twice, with hits and misses
   * - R15
     - A telemetry read is in progress in clk_core when rst_cfg_n pulses for
       two clk_cfg cycles, and the master raises a write at once. The old
       access completes after the new request is already high, and the core
       side waits for a low request that it never sees, so the port deadlocks.
     - serious
     - An armed flag records that the request was seen low, or a cfg reset
       arrived, since the access began. The next access is taken only when
       armed.
     - test=reset_cfg, the write performed once and acknowledged with
       its own data
   * - R16
     - A core reset alone occurs while three regions of port 1 occupy MAC
       slots. On the rise of mac_link_up the MAC resends its full count of
       sixteen, and three more when the occupied slots free, so the counter
       reaches nineteen for sixteen slots and the MAC's buffer overflows.
     - serious
     - When mac_link_up rises the MAC sends one credit per slot free at that
       moment, and later one per slot freed. No credit is sent or counted while
       mac_link_up is low.
     - test=reset_core with MAC slots occupied at the reset, grants never
       exceeding the free slots of the MAC model
   * - R17
     - A single port is driven at one region per cycle with its tags in turn,
       which its reservations allow. Tag 0 comes round after 128 cycles, but
       the rule that a tag is reused no sooner than 512 cycles after its last
       region holds the port to 128 regions in 512 cycles, a quarter of the
       required rate.
     - serious
     - The missed-bit epoch is 32 cycles, so missed bits live 33 to 64
       cycles. A descriptor arrives no later than 32 cycles after its region,
       and a tag is reused more than 64 cycles after its last region.
     - test=single_port
   * - R18
     - An update from a partition of the east column names a queue in a macro
       at the west end of the spine. The read address leaves the tel_* pins
       after the partition's 600 ps, and the top's remaining 400 ps must cover
       the OR of eight buses and more than 400 um of spine to the macro's
       address pins, ahead of the macro's setup. No split of the cycle leaves
       room for that.
     - serious
     - The merged update bus is registered once on the spine at A+4, and the
       macros read at A+5.
     - placed timing of the top
   * - R19
     - The rout buses of the west column leave their partitions at A+5 and
       are combined by an OR chain that ends at a deparser register at the
       east edge. The path crosses about 500 um of spine in the 400 ps that
       the split leaves the top, and it misses.
     - serious
     - The OR root and the deparser output register are placed near the spine
       centre, which halves the longest path. As built the deparser register
       stands about 50 um east of the centre (R52).
     - placed timing of the top and flat timing across the hierarchy
   * - R20
     - A read and clear of queue 5 is still running in clk_core when rst_cfg_n
       pulses. The master raises a request for queue 9 at once, the clk_cfg
       pin registers load its address, and the old access completes with that
       address and clears queue 9.
     - serious
     - The core side copies write, address and write data when it takes a
       request.
     - test=reset_cfg
   * - R21
     - An access is acknowledged, and rst_core_n is asserted in the next cycle,
       before the master lowers cfg_req. The reset clears the acknowledge and
       leaves the core side armed, so the core side sees the request still
       high after the reset and takes it again, and the master gets a second
       acknowledge or one for a request it has not raised.
     - serious
     - The acknowledge and the armed flag are kept through a core reset. The
       flag is set during the reset only while the acknowledge is low, so an
       access cut off before its acknowledge is performed again, which the
       interface states.
     - test=reset_core
   * - R22
     - After a core reset the MAC has credited every free slot before the
       reset. MAC2 asked it to send one credit per free slot when
       mac_link_up rises, and also never to resend credits for slots already
       credited, which contradict each other.
     - minor
     - MAC2 states that credits sent before the rise are void, that the MAC
       sends one credit per slot free at the rise and later one per slot
       freed.
     - text
   * - R23
     - tm_credit rises with tm_link_up, so the first credit is sampled at the
       first edge after the rise. TM1 counted only credits sampled before the
       edge and so forbade a descriptor at that edge, which the FIFO accepts.
     - minor
     - TM1 counts the credits sampled at or before the edge.
     - text
   * - R24
     - rst_core_n is asserted while the traffic manager sends. The interface
       said that tm_link_up is low while either side is in reset, but the
       clk_tm side sees the core reset through a synchronizer, so tm_link_up
       stays high for up to three more clk_tm edges. After rst_tm_n, up to
       three entries are still read into the scoreboard.
     - minor
     - The interface gives both windows, and a region whose descriptor was in
       the FIFO at a tm reset may hit or miss.
     - text, and every run of the partition link testbench, which fails when
       tm_link_up is still high four clk_tm edges after rst_core_n is
       asserted
   * - R25
     - rst_tm_n is asserted with DESC_DROPPED at 0x00FF. The Gray count
       returns to zero, many bits change at once, and a clk_core sample that
       takes some old and some new bits shows a value that the count never
       held.
     - minor
     - The clk_core side takes a value only when two consecutive samples
       agree, and the count is cleared by a tm reset only.
     - test=reset_tm
   * - R26
     - The read pointer is launched on clk_core, whose period is 1.0 ns. With
       a 1.0 ns bound on the crossing paths, two bits of one step can arrive
       up to a period apart, and a clk_tm edge can sample bits of two
       different steps.
     - minor
     - The paths between clk_tm and clk_core are bounded to 600 ps, which
       keeps the bits of a Gray pointer or link phase within one step of the
       source.
     - sign-off timing
   * - R27
     - A core reset alone holds the read pointer until the clk_tm side
       returns its stopped flag. The clk_tm side is not in reset, so the rule
       that holds a pointer until the peer has stopped does not apply to its
       own write pointer, which is never cleared, and after the release the
       two pointers disagree.
     - minor
     - A link-phase handshake in which both sides stop, clear their pointers
       and restart in order, whichever side was reset.
     - test=reset_core and test=reset_tm, and the link model
   * - R28
     - The specification put all clocks on the south edge, while the
       integration notes and the top clock tree bring clk_tm in at the north
       edge.
     - minor
     - clk_tm and rst_tm_n are pins of the north edge.
     - text, and the floorplan and scan check of the top, which judges the
       edge of every pin group

   * - R29
     - The link model of the descriptor FIFO as built: the read side waits in
       READY after a reset, a two-edge core reset arrives, and READY holds
       through it. The write side misses the pulse and keeps tm_link_up high,
       the reset clears a missed bit, and a descriptor written before the
       reset lands as valid on that tag.
     - serious
     - A restart flag, set by the side's own reset in READY and kept until the
       phase reaches STOPPED, holds the side down and drives it through a
       teardown that the peer acknowledges.
     - test=restart of the partition link testbench, where the traffic
       manager sees the partition's own tm_link_up and reaches the read side
       in READY, test=link_restart and the link model
   * - R30
     - The link model with a traffic manager that keeps a descriptor while
       tm_link_up is low: the region of that packet misses, a reset clears
       its missed bit, and the held descriptor is sent after the link returns
       and lands as valid.
     - serious
     - Interface rule TM2: descriptors held across a link fall are discarded.
     - test=link_restart and the link model

   * - R31
     - The two resets at power-up are not required to overlap, so neither side
       of the descriptor FIFO counts sixteen cycles of both resets, and a
       pointer left over from power-up could be taken as live.
     - serious
     - The clear acts at every edge whose next phase is CLEARED or READY, so a
       pointer is zero throughout those phases, and the interface requires
       both resets together for at least 24 clk_tm cycles at power-up.
     - the link model (any start state) and the four-state run
   * - R32
     - A reset that ends while a side waits in READY with restart set takes
       ten more phase steps before the link is up, beyond the table's
       8 cycles.
     - minor
     - A row of its own in the delay table, derived from the phase steps.
     - text
   * - R33
     - After a core reset caught the read side in READY, tm_link_up can rise
       for a few clk_tm cycles with a credit in each and fall, which the
       interface said could not happen.
     - minor
     - The interface states the short rise, its length and that no descriptor
       accepted in it reaches the scoreboard.
     - test=link_restart
   * - R34
     - tm_link_up can fall at the fourth clk_tm edge after rst_core_n is
       asserted, not the third, when the reset lands just before an edge.
     - minor
     - Four edges in the interface and the delay table.
     - text, and every run of the partition link testbench (as for R24)

   * - R35
     - At the top's global route every clk_tm register was inside a
       partition, so the top's clk_tm budgets (descriptors in, tm_credit and
       tm_link_up out, the partitions' clk_tm scan chains) counted from the
       clock edge at the port, while the partitions' clk_tm registers sit
       about 511 ps (SS) and 295 ps (FF) behind it. The outputs missed setup
       by 314 ps, the clk_tm scan outputs by 344 ps, and hold repair on the
       1,032 descriptor inputs took the top's hold-buffer share to 21%
       against 10%.
     - serious
     - The top registers tm_credit and tm_link_up on clk_tm before its pins,
       in registers whose clock is balanced to the partitions' clk_tm
       registers, so the clk_tm budgets count from that latency. The traffic
       manager sees credits and the link one clk_tm cycle later, and a
       descriptor sampled at the edge at which the pin's link falls is dropped
       and counted. The descriptor inputs and the partition are unchanged. The
       registers take a clk_tm scan chain of their own (bit 52).
     - test=reset_core (DESC_DROPPED rises by exactly two at a link fall),
       test=reset_tm, test=reset_phase and test=link_restart (outputs low from
       the second edge of a tm reset, drops counted at every fall), the
       partition link testbench for the partition's own pins, which the
       register hides from the top-level testbench (test=restart, and
       test=core_reset with exactly one drop counted at a fall), and run:
       top sign-off timing in both modes

   * - R36
     - Behind the registers of R35 the traffic manager sees tm_link_up one
       clk_tm cycle after the partition. A traffic manager that keeps TM1
       can then no longer put a descriptor into the FIFO while the read side
       still waits in READY, so the short core reset of R29 is never reached
       through the top's pins. The restart flag stuck at 0 survived the
       top-level testbench.
     - serious
     - The partition link testbench drives the partition's own pins, where a
       traffic manager reaches the read side in READY (commit 513dbcb).
     - test=restart, test=core_reset, test=tm_reset and test=both_resets of
       the partition link testbench, partition mutants 30 of 30
   * - R37
     - The interface said that a descriptor sampled at edge e is accepted when
       tm_link_up is high in cycle e, against its own table of the link's
       fall. With F the edge at which the pin's tm_link_up falls, the
       descriptors sampled at F-2 and F-1 see the link high in their cycle
       and are lost without a count, because the partition's own link fell
       at F-1.
     - minor
     - The interface gives the outcome from tm_link_up in cycles e and e+2
       and the FIFO's fill, with the rise and the short rise after a restart.
     - test=reset_core, one descriptor per port on consecutive edges across a
       core reset's link fall at four phases, counted when sampled at F or
       F+1 and not counted from F-3 to F-1. The core reset drops the FIFO's
       entries, so a write at F-3 is not seen at the top's pins.
   * - R38
     - The top's sixteen clk_tm registers are balanced at SS only, with pads
       counted against a fixed 198 ps for the partition's clk_tm latency
       behind its pin. On the routed top they lead the partitions' clk_tm
       registers by about 22 ps at SS and 38 ps at FF. Hold repair then
       buffers 431 descriptor inputs (11% of the top's hold-buffer area), and
       the flat timing of the tm_credit outputs misses hold at FF by 12.8 ps.
     - minor
     - Each column's four clk_tm registers hang on the H-tree leaf net that
       clocks the column's partitions, behind pads that stand in for the
       partition's own tree, and the last pad is fitted on the routed wires
       to the partitions' registers of that column. On the released top they
       trail the means of the partitions' clk_tm registers by 10 to 16 ps at
       SS and 6 to 12 ps at FF (flat timing of the release run), and the
       partition's clk_tm latency is read from its final report.
     - flat timing across the hierarchy at SS and FF, and the top's
       hold-buffer share
   * - R39
     - The partition's settings and the top's both give a partition's scan
       chains 500 ps (2,000 ps in shift) at their own edge, from the same
       mean arrival, which leaves the top 0 ps for its wire from the
       partition pin to the die pin. The split table had no scan row.
     - minor
     - The cycle of a partition's chain is split three ways: 500 ps outside
       the die pin, 200 ps for the top's wire and 300 ps (clk_core) or
       352.6 ps (clk_tm) inside the partition, and in shift 2,000, 2,000 and
       6,000 ps. The partition's settings take the first two as the delay
       outside its pin (700 ps, 4,000 ps in shift), and the partition is laid
       out again on them. The split table has the two scan rows.
     - flat timing across the hierarchy, scan paths against their split
   * - R40
     - The interface gave tm_credit and tm_link_up a reset value of 0 at the
       top's pins. In the first cycle of a tm reset the pins still show the
       partition's last values, which can be a credit with the link up, and
       at power-up they settle only from the third clk_tm edge.
     - minor
     - The interface states both, and that a credit seen in the first cycle
       of a tm reset belongs to the old session and is void under TM2.
     - text, and the testbench judges both pins from the second edge of a tm
       reset and from the third at power-up
   * - R41
     - TM1 said that the traffic manager sends only while tm_link_up is high,
       without the edges at which it samples the link and drives a
       descriptor, so the count at a fall did not follow from it. The
       testbench's rise of exactly two holds for a traffic manager that sends
       at the last edge at which it saw the link high, in the next cycle.
     - minor
     - TM1 names the edge of the decision and the delay d to the edge at which
       the top samples the descriptor, and the interface gives d+1 counted
       drops at a fall.
     - test=reset_core (d = 1, DESC_DROPPED rises by exactly two)
   * - R42
     - STATUS bit [8+p] was described as one clk_tm cycle ahead of the pin.
       It reads the partition's tm_link_up through a two-stage synchronizer,
       so it changes at the second or third clk_core edge after the
       partition's output, mostly after the pin, and the short rise during a
       restart can show for more or fewer clk_core cycles than it lasts, or
       not at all.
     - minor
     - The interface gives that bound.
     - text
   * - R43
     - The top's sign-off settings listed none of its clock-domain crossings,
       the STATUS synchronizer ``u_register_access.u_link_sync`` among them,
       so the crossing check at the top did not know the design's own
       synchronizers.
     - minor
     - The top's crossings are listed in its sign-off settings (commit
       f5bace8).
     - run: the crossing check of the top

   * - R44
     - A 12 um pad drawn on M9 over straps that alternate between VDD and VSS
       every 3.15 um always covers one or two straps of the other rail, so a
       pad drawn there would short the rails.
     - major
     - The pad stands for the chip's pad on its layer above M9, is not drawn in
       the block, and joins only its own rail's straps under it.
     - text; sign-off's IR runs take the pad as points on its own rail's straps
       alone (``make bumps-check``)
   * - R45
     - The bump sites hold for one placement of the pipe. 568.40 um and
       207.63 um are not multiples of 50 um, so a pipe placed at its own pitch
       sees the chip's bumps at another phase, and a pipe mirrored east to west
       puts its VDD sites under the chip's VSS bumps.
     - major
     - The integration notes give the sites in the block's own coordinates and
       require the chip's bumps there for each placement, without an east to
       west mirror.
     - text (integration notes, section Power)
   * - R46
     - A pad meets one or two straps of its rail, by where the 6.3 um strap
       pitch falls against the 50 um grid, so bumps of one rail differ in
       contact by 2 to 1. "Wholly under" cannot hold for a strap that runs the
       die's height.
     - minor
     - The wording is a strap whose full width lies under the pad, and the
       specification states one or two straps. The pitch stays at 6.3 um, and
       the sign-off figure is taken with the contacts as they fall.
     - text; the top's IR check in sign-off
   * - R47
     - The pieces of a partition supply pin overlap by 0.8 um, so in the
       solver's model the pin conducts twice over in the overlaps (15% of its
       length).
     - minor
     - Kept, because the overlap keeps the top's vias whole. The total current
       is the partition's power, whatever the pieces. Pieces that only abut,
       2.7 um long, read the same drop on the same layout to 0.01%.
     - run record Static IR drop of the top with its bump pads
   * - R48
     - The bump count was derived from an outline of 552 um by 183 um, not the
       die of 568.40 um by 207.63 um.
     - minor
     - Derived from the die, with each pad at least 15 um inside it.
     - text
   * - R49
     - The drop is judged at 0.70 V. At the slow corner's 0.63 V the 3% would
       be 18.9 mV, not 21 mV.
     - minor
     - The specification gives the reason, which is that sign-off judges the
       drop at the typical corner at the workload's power. The limit is the
       specification's.
     - text
   * - R50
     - The plan does not give the cell power behind the current, so the current
       of a bump cannot be recomputed from it.
     - minor
     - None in the plan, because the power is measured on the workload run of
       each layout. The integration notes give it with the run that measured it.
     - the power check of each level's sign-off
   * - R51
     - The plan did not say where the two levels' figures are taken, so it did
       not show that they add.
     - minor
     - The top's figure runs from the bumps to the partitions' M6 pins and its
       own cells, and the partition's from its M6 pins, held ideal, to its
       cells. The plan also states that nothing is left for the package.
     - text

   * - R52
     - The plan put the deparser output register at the spine centre, and R19
       gave that as the reason the rout paths fit. The flow puts it with the
       393 joining gates in a region of its own at x = 323.08 to 344.68 um,
       39 to 60 um east of the centre, because from the centre the dps outputs
       missed by 100.5 ps (run make-1). The west chain now runs about 269 um to
       the register and the dps bus about 227 um.
     - minor
     - The specification gives the region and its reason, and R19 says where
       the register stands.
     - text; the floorplan check does not hold the region's position
   * - R53
     - In flat timing at SS the top takes up to 755.7 ps of its 600 ps on rout
       (u_port0/rout_data[0]), 766.8 ps on tel and 763.1 ps on csr_rdata, at
       411, 157 and 93 pin edges. The paths meet only because the partition
       reaches its pins at about 210 ps of its 400 ps. A partition laid out
       again to its own budget would fail at the top by about 160 ps, and its
       own sign-off would not show it. Of the 477 chain-fed registers, 335
       carry 536 hold buffers on their shortest path, which cost up to
       146.6 ps at SS on the long chains, while FF hold without them stays at
       +27.3 ps or more.
     - serious
     - None in this release. Every path across the partition edge meets as a
       whole in flat timing, and a new split needs both levels laid out
       again. The specification states that flat timing judges the whole path
       and counts the pin edges over their share, and the integration notes
       list the split as open.
     - flat timing across the hierarchy (whole paths, pin edges over the
       split counted)
   * - R54
     - In flat timing at SS the top takes up to 795.4 ps of its 600 ps on the
       descriptor inputs (u_port6/tm_desc_data[1]), at 1,960 of 2,064 pin
       edges. The worst path runs 290 ps from the die pin to the partition pin
       through 11 buffers, six stacked in the north margin and four at the top
       of the spine, and 56 um of M3 down the channel between u_port1 and
       u_port2, because column 2's pin group was moved east to clear clk_tm.
       It is the top's worst path in sign-off (+6.7 ps).
     - serious
     - None in this release, for the reason of R53. Placing clk_tm and
       rst_tm_n inside column 2's group and removing the stacked buffers is
       the proposed fix.
     - flat timing across the hierarchy, and the top's sign-off timing
   * - R55
     - The top also takes more than its share on tod (655.6 of 450 ps), grant
       (508.6 of 300 ps), csr_wdata (699.2 of 450 ps), rin_data (688.0 of
       450 ps) and the partitions' clk_core scan outputs (760.3 of 700 ps, at
       58 pin edges). From the floorplan, a broadcast register at the west end of the
       spine is about 490 um from u_port7's pin, which no 450 ps share covers.
       rin_tag, for which the 450 ps was set, holds at 429.4 ps.
     - minor
     - The specification states that flat timing passes a path when the whole
       path meets and counts the pin edges over their share. A split by signal
       class is left open.
     - flat timing across the hierarchy
   * - R56
     - The specification's derivations of the top's outline, its pin spans and
       its clock path still used the 50 um spine, the 126.90 um partition, a
       92 um trunk and 43.5 um pin groups, while the die as built is derived
       nowhere.
     - minor
     - The specification adds the outline, pin spans and clock path as built.
     - text
   * - R57
     - The cells that the flow adds when it selects the access word at each
       end of the spine took their output nets' names. The router writes such
       a netlist, and the equivalence target, which reads the placed
       database, passed, but sign-off's netlist reader rejects a cell and a
       net of one name, so seven of its checks could not run and 238 nets had
       no parasitics.
     - serious
     - The added cells take the suffix ``_cell``.
     - the top's sign-off in the release run (run record Release run of
       release 1.5)
   * - R58
     - The clk_tm input budgets count from one of the top's 16 clk_tm output
       registers. Sign-off counted them from a register whose clock it puts
       17 ps later than the one that the flow counted from (504.6 against
       487.5 ps with the late derate), about 10 ps of it from its extraction
       of the same branch (474.7 against 464.3 ps) and the rest from its
       choice of register. An input path that the flow met by 13.3 ps missed
       by 1.9 ps in sign-off, while the data path and the capture clock
       agreed within 1.5 ps.
     - serious
     - The routed repair counts the clk_tm input budgets 17 ps tighter.
       Sign-off keeps the constraints as written.
     - the top's sign-off timing in the release run
   * - R59
     - After a core reset caught the read side in READY, tm_link_up rose for
       up to five clk_tm cycles with the RTL's synchronizers and seven with a
       model that takes a change one edge late, where the documents said one.
       The last row of the table of delays, derived at 20 clk_tm and
       22 clk_core cycles, was exceeded with that model (24.996 clk_core and
       23.987 clk_tm).
     - minor
     - The specification derives both bounds (seven clk_tm cycles, 24 and
       25 cycles for the row) and the interface gives the short rise's window
       at the pins. The design is unchanged.
     - run record Reset handshake of the descriptor FIFO at the ports
   * - R60
     - Both resets held together for about 15 to 19 ns, asserted while the
       link is coming up with one side waiting in READY with restart set,
       let that side's 16-cycle initialize take it back from READY to CLEARED
       as the resets end. The sides then chase each other round the phases:
       up to four more rises of tm_link_up and a final rise 33 clk_tm cycles
       after the release with the RTL's synchronizers, and up to 19 more
       rises, 112 cycles and descriptors from a fallen rise reaching the read
       side with slower synchronizer models.
     - serious
     - The interface's rule on two resets that are low together (section
       Resets) puts the case outside the allowed input, and the
       specification gives the reason for the rule and for its exception.
       The design is unchanged.
     - run record Reset handshake of the descriptor FIFO at the ports

Each run named here is part of the testbench's regression or of the flow's
recorded runs. A counterexample from the protocol models is added as a run of
its own and named in the row of the finding that it concerns.
