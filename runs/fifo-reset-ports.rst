Reset handshake of the descriptor FIFO at the ports
===================================================

The specification and the interface gave the short rise of tm_link_up after a
core reset as one clk_tm cycle with one credit, and the short rise of the
partition's view of the link after a tm reset as one or two clk_core cycles.
Both are longer. The table of delays gave too little for a restart with a
synchronizer that takes a change one edge late, several timings at the ports
were given only in internal terms or not at all, and a reset of both sides for
about 15 to 19 ns while the link comes up was found to make the link rise and
fall several times. That case was then put outside the allowed input by a rule
on the resets in the Sausalito-EMI interface, section Resets, which a later
bench checked (Rule on two resets low together). The design is unchanged. Only
the documents changed, and the figures below come from scratch benches that
are not kept in the repository, because they reach inside the partition's
FIFO.

Benches
-------

Each scratch bench instantiates ``emi_port_fifo`` with the partition's two
reset synchronizers and, for tm_link_up at the top's pins, one more clk_tm
register. clk_core runs at 1.0 ns and clk_tm at 1.0526 ns with a start offset
of 0.05, 0.31, 0.62 or 0.91 ns. Every run was made twice: with the RTL's
synchronizers, and with a model of ``emi_sync`` that takes each change at the
RTL's edge or one edge later, chosen at random per change and bit (the late
model). A pulse of tm_link_up counts as a short rise when the read side's link
(``link_up_core``) did not rise during it, and the reverse for the partition's
view of the link. Other pulses are an ordinary rise ended by a reset.

Short rise
----------

Sequences, repeated from a steady link with a random offset of up to 1 ns:

* A. rst_core_n low for 40 ns, released, low again 0 to 8 ns later for 2.1 to
  6.1 ns.
* B. rst_core_n low for 8 ns, released, both resets low 2 to 5 ns later for
  10 to 15 ns.
* C. as A with rst_tm_n.

========  ========  ==========================  ==========================
Sequence  Trials    tm_link_up short rise       STATUS bit 0 short rise
                    (clk_tm cycles)             (clk_core cycles)
                    RTL / late model            RTL / late model
========  ========  ==========================  ==========================
A         12,436    5 / 7                       none
B         15,308    5 / 7                       none
C         12,412    1 / 1                       5 / 8
========  ========  ==========================  ==========================

The derivation in the specification (Descriptor FIFO) gives 5 and 7 clk_tm
cycles and 6 and 8 clk_core cycles, so the late model reached both bounds.
tm_credit was high in every cycle of each short rise. In A the longest pulse
of any kind with the RTL's synchronizers was 6 cycles, an ordinary rise that
the second reset ended about 2.3 ns after the pin rose.

The core reset that led to a short rise was asserted 2.004 to 7.999 ns after the
release of the first reset (late model, A and B), and at most 0.714 ns after
tm_link_up rose at the pins. The interface's window, more than two clk_core
cycles after the release and before tm_link_up has been high for two clk_core
cycles, holds every case.

A second pass of A and B drove a descriptor at every clk_tm edge, stamped with
the edge count, and compared each descriptor read on the clk_core side with
the edge at which the pins' tm_link_up last rose. In 41,608 trials (both
models, four offsets) the oldest descriptor read was the one sampled at the
edge of the final rise, which the interface gives as written. None sampled in
a short rise reached the read side.

Table of delays
---------------

A sweep of reset lengths from a steady link, 2 to 40 cycles of the reset's own
clock, 3,000 to 9,000 runs a length, found the lengths from which the row of a
complete teardown (9 clk_tm and 10 clk_core cycles) holds with the late model:

===================  ==========  ==================================
Reset                RTL         late model
===================  ==========  ==================================
rst_core_n alone     2 cycles    6 clk_core cycles
rst_tm_n alone       2 cycles    6 clk_tm cycles
both together        2 cycles    4 clk_core or 3 clk_tm cycles
===================  ==========  ==================================

The last row, a reset that ends while a side is in READY with restart set,
gave 20 clk_tm and 22 clk_core cycles from a count of ten phase steps of two to
three periods each. A step that answers the other side takes up to four edges
with the late model. Releases placed on a grid of 20 by 40 phases against the
two clocks, 800 a case, and about 360,000 random trials gave:

==========================================  ================  ================
Case                                        RTL               late model
==========================================  ================  ================
core reset catches the read side in READY   18.996 clk_core   24.996 clk_core
tm reset catches the write side in READY    17.987 clk_tm     23.987 clk_tm
==========================================  ================  ================

The row is now 24 clk_tm and 25 clk_core cycles, the edge-by-edge maximum over
all clock phases. With a reset synchronizer that releases one edge late the
rows of a complete teardown and of a restart grew by one cycle on each side
(10/11 and 25/26), and the other two rows did not change. The row of a reset
that ends during the teardown held at 15.99 clk_tm and 16.98 clk_core cycles
against 18 and 19, and the row of a complete teardown at exactly 9.000 and
10.000.

Both resets held for 15 to 19 ns
--------------------------------

A reset of one side for 40 ns, released, and 0 to 8 ns later both resets for
14 to 19 ns, gave repeated rises of the link. A second bench recorded the entry,
write pointer, session and pulse of every write and checked each read against
them, with four synchronizer models: the RTL's, the late model, and two that
give each change a random path delay of 0 to 680 ps or 0 to 1,000 ps while
keeping the order of changes. Each model ran about 180,000 trials with a
descriptor at every clk_tm edge and 132,000 with a traffic manager that keeps
rule TM1 (d = 0, 1 and 2).

A trace with the RTL's synchronizers (tm reset alone, gap 2.94 ns, both resets
for 17.16 ns): the write side reaches READY at 42.75 ns while the read side is
in CLEARED, and the both-reset at 42.94 ns sets its restart flag. At 62.735 ns,
after its own reset has ended, its sixteenth cycle with both resets seen takes
it from READY back to CLEARED. The read side leaves reset at 63.695 ns, still
sees READY, comes up at 64.695 ns and sees CLEARED one edge later. The pins'
tm_link_up then rose at 66.94, 72.20, 77.46 and 82.72 ns, and for good at
95.35 ns.

===========  ===========  ================  ==================================
Model        More rises   final rise at     descriptors of a fallen rise read
                          the pins (clk_tm  (every cycle / TM1 d = 0 / d >= 1)
                          cycles)
===========  ===========  ================  ==================================
RTL          4            33.9              0 / 0 / 0
late         8            58.7              310 / 16 / 0
680 ps       19           113               218 / 0 / 0
1,000 ps     11           75.3              267 / 9 / 0
===========  ===========  ================  ==================================

No model read an entry that was never written, read one twice, overwrote an
unread entry or drew a full drop under TM1. With the RTL's synchronizers the
case needs a tm reset alone before the both-reset and a both-reset of 16.20 to
17.80 ns starting 2.19 to 4.05 ns after its release, and about 0.6% of such
trials chased. With the other models the both-reset lengths were 15.10 to
18.90 ns. From a steady link (17,500 trials a model, 2 to 40 ns) and for
both-resets of 19.0 ns or more, no run chased. The design is unchanged. The
case is now outside the allowed input (next section, review row R60).

Rule on two resets low together
-------------------------------

The interface now requires that whenever rst_core_n and rst_tm_n are both
low, both stay low until they have been low together for at least 24 clk_tm
cycles, unless the first of them went low after tm_link_up had been high at
the top's pins for two clk_core cycles. The specification derives both parts.
A new scratch bench on commit a4413d2, built as the benches above with the
RTL's synchronizers and the late model, ran each sequence below from a steady
link at the four start offsets. Each trial passed when, counting from seven
clk_tm cycles after the first reset of the pair went low (so that a rise
already under way as the reset is sampled, which the interface allows, is
left out), the pins' tm_link_up and the read side's link each rose exactly
once, both were high 300 ns after the later release, and the pins' rise came
no later than 26 clk_tm cycles after it. A descriptor was driven at every
clk_tm edge, stamped with that edge.

* S, allowed by the exception: a reset of one side for 2.5 to 40 ns, released;
  after the pins' tm_link_up rose, the pair's first reset 2.0 to 32 ns after
  the rise (half the trials within 3.2 ns), core or tm at random or both at
  once in one trial of four, the second 0 to 12 ns later while the first was
  low, the two low together for 0.3 to 40 ns (half the trials 12 to 26 ns),
  the later release 0 to 10 ns after the earlier one, each reset at least
  2.3 ns long.
* R, allowed by the exception: rst_core_n low for 40 ns, released, and low
  again 2 to 8 ns later for 2.1 to 6.1 ns, which can give the short rise; the
  pair as in S, its first reset 2.0 to 5.0 ns after the next rise of the pins.
  Trials in which the pins were low again by then were not counted.
* L, allowed by the common length: a reset of one side for 2.5 to 40 ns,
  released; 0 to 10 ns later both low for 24 clk_tm cycles and 0 to 6 ns more,
  the assertions up to 1 ns apart and the releases up to 1 ns apart.
* E, outside the exception, so allowed only for trials low together for 24
  clk_tm cycles: as S with the pair's first reset 0 to 2.0 ns after the rise.
* B, outside the exception in the same way: as S with the pair's first reset 0
  to 14 ns after the release of the reset of one side, before the link is up.
* F, outside the rule, the case of review row R60: a reset of one side for
  2.5 to 40 ns, released; 2.4 to 3.5 ns later both low, the assertions up to
  0.73 ns apart, together for 15 to 19 ns, the releases up to 0.9 ns apart.

========  ===============  ===============  ==============  ==================
Sequence  Trials a model   Failed           More rises      Latest final rise
          (RTL / late)     (RTL / late)     at most         (clk_tm cycles,
                                            (RTL / late)    RTL / late)
========  ===============  ===============  ==============  ==================
S         80,000 / 80,000  0 / 0            0 / 0           8.00 / 10.15
R         76,610 / 71,265  0 / 0            0 / 0           8.00 / 10.49
L         80,000 / 80,000  0 / 0            0 / 0           8.00 / 9.99
E         20,000 / 20,000  0 / 0            0 / 0           8.00 / 10.38
B         20,000 / 20,000  542 / 725        1 / 9           18.98 / 58.74
F         20,000 / 20,000  2,307 / 4,928    4 / 10          33.76 / 67.93
========  ===============  ===============  ==============  ==================

In R, 12 pairs (RTL) and 102 (late model) began during a short rise, and 3,390
and 8,735 trials were not counted. In B, 227 and 380 trials chased with more
rises; in F, 556 and 2,270, so the bench's check fails on the input it is meant
to catch. E found no failure with the pair's first reset closer to the rise
than the exception allows, so in these runs its two clk_core cycles have
margin. No descriptor sampled before the latest rise of the pins was read in
any trial. That check compares each read with the latest rise only, so it
misses a descriptor of a rise that fell if it is read before the next rise, and
this bench says little about descriptors; the figures for them in the section
above stand. A probe of that check, which took descriptors sampled up to three
edges after the rise as stale, flagged 1,032 in 200 trials of S.

Register port and telemetry
---------------------------

A scratch bench of the whole top measured, at 12 phase pairs of clk_tm and
clk_cfg:

* DESC_DROPPED. With the link held down so that every descriptor is counted,
  the read's cfg_req edge was swept from 12.5 ns to 4 ns before the clk_tm edge
  of the last drop, in 1,296 trials a model. With the RTL each run turned exact
  where derived, 7.84 ns plus 0.09 to 0.98 ns (the phase of the first clk_core
  edge after the request) before that edge. With a synchronizer that resolves a
  change within 1 ns of an edge at random, the latest stale read was 7.456 ns
  before the edge, earlier than the 6.8 ns that the interface now gives. During a burst of drops at every clk_tm
  cycle the copy was refreshed once every 20 clk_core cycles at 950 MHz, every
  100 at 990 MHz and never at 1,000 MHz, so the lag has no bound.
* cfg_ack. At the fourth clk_cfg edge in every RTL trial. With the random
  synchronizer it was at the fourth in 970 trials and at the fifth in 326.
* Telemetry stall. With 192 hit regions on one macro, prs_ready was low in the
  cycle that starts at X+80 in every RTL run (X the first clk_core edge after
  the clk_cfg edge of the request) and at X+80 in 8 and X+81 in 16 runs with
  the random synchronizer. One region for another macro at X+10 or X+73 took
  the stall away, and one at X+9 or X+74 did not.

Not checked
-----------

* The late models are behavioural. They take no account of metastability that
  lasts a whole cycle, and no run was made at gate level.
* A phase that steps on two consecutive edges (READY to RUN to STOPPED in a
  restart) changes both bits within two edges. The late model, which picks its
  edge per bit, can then show CLEARED, which the side never held. The
  crossing's 600 ps maximum delay keeps the arrival of the two changes more
  than 0.4 ns apart, so a real synchronizer cannot take bit 0's change without
  bit 1's. This was reasoned, not simulated.
* The end of the chase of the both-reset case, now outside the allowed input,
  is not proved, and its bounds are measured, not derived. Its effect on the
  scoreboard (a hit on a descriptor that rule TM2 treats as lost) is inferred
  from the reads and was not run through the partition.
* The bench of the rule ran two resets at a time. Three or more resets in one
  sequence, such as a third reset while the pair is low, were not run; the
  rule applies to each interval in which both are low, as the specification
  derives it. No gate-level or full-partition run was made of the rule.
* A reset shorter than 0.75 ns, below the interface's two cycles, made
  tm_link_up fall at the fifth clk_tm edge in 15 of about 4,000 pulses with the
  random model.
