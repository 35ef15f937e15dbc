Full descriptor FIFO at a reset, and the link's return after short resets
=========================================================================

Review row R5 named a reset with the descriptor FIFO full among the cases of its tests, but
the tests preloaded 10 and 26 descriptors and nothing made or checked sixteen live entries as a
reset began. The specification also quoted, for the link's return after a short reset, figures
of a unit simulation of the FIFO that the repository does not hold. Both are now runs of the
partition link testbench (test=core_reset and test=tm_reset), and the four-state check has been
seen to fail on a bad input.

Full FIFO
---------

At the nominal clocks the FIFO never fills: the read side takes one entry a clk_core cycle once
it sees the write pointer, and clk_core at 1.0 GHz is faster than clk_tm at 950 MHz. A scratch
copy of the bench that read the pointers inside the partition saw at most 3 live entries in the
four link tests, seeds 1 to 4. That copy was not kept, since a bench must not reach inside the
design.

The bench therefore fills the FIFO from the pins with clk_core slowed. After traffic has settled
the traffic manager holds all sixteen credits, clk_core runs at 40 ns, the sixteen descriptors
are written between two of its edges, and the reset is asserted 0, 1 or 2 clk_core edges after
the last write. A write pointer passes two clk_core edges of synchronizer before an entry can be
read, so all sixteen are live as the reset begins. After a core reset none of the sixteen
regions may hit; after a tm reset at most three may, and those must be the oldest. The 40 ns
period is outside the Sausalito-EMI interface, and Testbenches, the testbench notes, say so.

Seed 1, in Verilator and in the simulator of the four-state runs::

   FIFO holds 16 of 16 entries as rst_core_n is asserted, 0 clk_core edges after the last write
   0 of the 16 reached the scoreboard
   FIFO holds 16 of 16 entries as rst_core_n is asserted, 2 clk_core edges after the last write
   0 of the 16 reached the scoreboard
   FIFO holds 16 of 16 entries as rst_tm_n is asserted, 0 clk_core edges after the last write
   0 of the 16 reached the scoreboard
   FIFO holds 16 of 16 entries as rst_tm_n is asserted, 1 clk_core edges after the last write
   1 of the 16 reached the scoreboard
   FIFO holds 16 of 16 entries as rst_tm_n is asserted, 2 clk_core edges after the last write
   2 of the 16 reached the scoreboard

All four link tests pass in both simulators at seed 1, the sign-off command's seeds (restart 1
and 2, core_reset 3, tm_reset 4, both_resets 5) pass, and seeds 1 to 8 of all four pass in
Verilator. test=core_reset and test=tm_reset also pass at gate level on the partition's
synthesized netlist of the release 1.3 build. The longest run grew from 0.05 s to 0.11 s.

Short resets
------------

test=core_reset and test=tm_reset each end with 32 resets of one side from a steady link, 2.2 ns
to 23 ns long. tm_link_up must rise within 18 clk_tm cycles of the release and STATUS bit 0
within 19 clk_core cycles. STATUS is read every third cycle, so the clk_core figure is an upper
bound within two cycles.

=================================  ===========================  ===============================
Run, seed 1                        tm_link_up (clk_tm cycles)   STATUS (clk_core cycles)
=================================  ===========================  ===============================
core_reset, Verilator              5.96                         8.52 to 10.52
tm_reset, Verilator                8.19                         6.89 to 8.89
core_reset, four-state simulator   6.43                         7.70 to 9.70
tm_reset, four-state simulator     7.05                         6.30 to 8.30
=================================  ===========================  ===============================

Over seeds 1 to 8 in Verilator the largest figures were 8.26 clk_tm and 11.30 clk_core cycles,
about half of the 16.3 and 17.4 that the specification had quoted. The RTL's synchronizers take
a change at the first edge after it. A scratch model that takes it one edge later, put in place
of the synchronizer and not kept, gave at most 9.83 clk_tm and 14.30 clk_core cycles after short
resets, and 8.97 clk_tm cycles after long resets, over the specification's 8. The specification
now quotes the measured figures, says that the 18 and 19 cycles of its table are not measured
bounds, and gives one cycle more (9 clk_tm, 10 clk_core) for the link's return after a long
reset. The testbench still holds every run to 8 clk_tm cycles there, with the RTL's
synchronizers.

Bad inputs
----------

* The read side kept reading while it saw the tm reset (a scratch patch of the FIFO):
  ``ERROR cycle 4602: entries of the full FIFO reached the scoreboard out of order`` and
  ``ERROR cycle 5133: 4 entries of the full FIFO reached the scoreboard after rst_tm_n was
  asserted, at most 3``.
* clk_core not slowed: ``ERROR cycle 5464: FIFO not known to be full as rst_core_n is
  asserted: 3 written, 4 clk_core edges since the first``.
* Six-stage synchronizers: ``tm_link_up rose 23.22 clk_tm cycles after a 2.20 ns reset was
  released, at most 18`` and ``STATUS showed the link up 20.30 clk_core cycles ... at most 19``.
* Four-state check: the partition's tm_link_up register without its reset
  (``tests/cases/xcheck_lost_reset.patch``, run by ``tests/cases/xcheck_lost_reset.sh``), which
  the top's output registers copy: ``XCHECK FAIL: 17 cycles with an unknown control output``,
  with tm_link_up unknown from 31 ns. On the RTL the check prints ``XCHECK PASS``.

Not checked
-----------

The top-level testbench was not changed, so its reset tests still reach the FIFO with 10 and 26
descriptors only. The peak of three entries at the nominal clocks, the probe that confirmed
sixteen, and the late-synchronizer figures come from scratch copies that were not kept. The
bench runs clk_core outside its specified period while the FIFO fills.
