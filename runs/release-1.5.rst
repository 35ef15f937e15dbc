Release run of release 1.5
==========================

Release 1.5 takes into the top's flow the telemetry access word selected at each end of the
spine after placement, with the routed tuning and repair changes that the fourth attempt of the
run record Spine demand at global route needed. Each release run was one ``make signoff`` from a
clean checkout beside the specification's locked limits, into an empty build folder, at 8
threads, on the 15-core machine (47 GB) of the earlier release runs. The RTL, the constraints
and the partition's flow are those of release 1.4.

First run, commit eb3fdc2
-------------------------

From 03:09 to 04:55 UTC on 2026-12-23. It was stopped after ``sim-xcheck``, once the top's
sign-off had failed, so the hand-off, its check, the shift coverage and the pictures did not
run. The summary lines::

   PASS equiv-emi_port (16 s)
   PASS signoff-emi_port (648 s)
       SIGNOFF PASS emi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS figures-emi_port (2 s)
   PASS abstract-emi_port (68 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (388 s)
   PASS equiv-sausalito_emi (3 s)
   FAIL signoff-sausalito_emi (1083 s)
       SIGNOFF FAIL sausalito_emi (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, record; not applicable: frozen, antenna, rebuilt, faults
   PASS figures-sausalito_emi (14 s)
   PASS check-sausalito_emi (18 s)
   PASS spine-demand (2 s)
   PASS scan-shift-sausalito_emi (9 s)
   PASS flat-timing (217 s)
   PASS schedule (22 s)
   PASS hold-share (1 s)
   PASS clock-latency (20 s)
   PASS sim-xcheck (0 s)

The partition's final DEF was that of releases 1.1 to 1.4 (SHA-256 ba50738a), and the top's
was the one of the scratch run that the fourth attempt ended with (06b25172). The spine demand
check gave 61.0% at the worst cut and 0 of 11 cuts failed, and flat timing passed 47, 24, 8 and
7 items with none failed.

Three faults failed the top's sign-off:

* Seven checks could not read the routed netlist:
  ``final.v:118823: ERROR: Cannot add cell `\selection_access_word_0_ends' because a signal with
  the same name was already created``. Each cell that the rebuild adds had the name of its
  output net. The router writes such a netlist without complaint, and the project's
  equivalence target, which reads the placed database, passed. With the same cause, 238 nets of
  the rebuild had no parasitics in sign-off's extraction.
* Setup at SS missed by 1.9 ps: ``tm_desc_data[689] to u_port5/tm_desc_data[49]; 1 of 12020
  endpoints miss``. The flow's own timing met the path by 13.3 ps. The data path (276.3 and
  277.8 ps) and the capture clock at the partition pin (244.9 and 245.2 ps) agree within
  1.5 ps between the two timers, but the clk_tm input budgets count from one of the top's 16
  clk_tm output registers, and sign-off counted them from ``u_link_outputs.tm_link_up[2]``,
  whose clock it puts at 504.6 ps with the late derate, where the flow counted from one at
  487.5 ps. A session on sign-off's parasitics puts that register at 474.7 ps midway between
  early and late, and the flow's extraction at 464.3 ps, so about 10 ps come from the
  extraction and the rest from the choice of register. The path's two delay cells have 148 ps
  of hold slack at FF.
* The record check failed, since the figures recorded were those of the layout of release 1.4
  (cell area 4,503.5 against 4,785 um2, wire length 1.103e6 against 1.181e6 um).

The cells of the rebuild now take the suffix ``_cell`` (commit 8d441b7). The routed repair counts
the clk_tm input budgets 17 ps tighter, and sign-off and the reports keep them as written
(commit 3d53888). The same commit 8d441b7 lowers a clock's input hold budgets only where the
top leads the partitions by more than the repair's 10 ps hold margin, so clk_tm's 6.3 ps lead no
longer lowers them; that changed 2 of 5,519 hold buffers and did not touch the missing path. A
scratch rebuild of the top with both fixes, at 4 threads, met the path at +37.7 ps in the flow
and passed sign-off's slack check with 42 of 42 items. Its sign-off run with ``--record`` wrote
the top's figures into ``runs/signoff.csv``.

Release run, commit f5f212c
---------------------------

Commit 3d53888 brought both fixes and f5f212c the recorded figures. A second run on commit
3d53888 was stopped after its first step, once it was clear that its record check would
compare against the figures of release 1.4. The release run of commit f5f212c went from 05:26
to 06:37 UTC on 2026-12-23 (1 h 11 min), with scratch sessions of the top at 4 threads beside it
for the documents. The summary lines::

   checks/ci_steps.sh equiv-emi_port signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port bumps-check equiv-sausalito_emi signoff-sausalito_emi figures-sausalito_emi check-sausalito_emi spine-demand scan-shift-sausalito_emi flat-timing schedule hold-share clock-latency sim-xcheck handoff handoff-check shift-coverage pictures
   PASS equiv-emi_port (21 s)
   PASS signoff-emi_port (734 s)
       SIGNOFF PASS emi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS figures-emi_port (3 s)
   PASS abstract-emi_port (81 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (479 s)
   PASS equiv-sausalito_emi (3 s)
   PASS signoff-sausalito_emi (1197 s)
       SIGNOFF PASS sausalito_emi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS figures-sausalito_emi (14 s)
   PASS check-sausalito_emi (14 s)
   PASS spine-demand (1 s)
   PASS scan-shift-sausalito_emi (2 s)
   PASS flat-timing (189 s)
   PASS schedule (21 s)
   PASS hold-share (1 s)
   PASS clock-latency (22 s)
   PASS sim-xcheck (0 s)
   PASS handoff (679 s)
   PASS handoff-check (651 s)
   PASS shift-coverage (116 s)
   PASS pictures (32 s)
   21 passed, 0 failed

Both sign-off runs passed their lock check (``0 of 2 locked files are missing or changed``),
their die area goals (8,895.1 um2 for at most 8,900, 118,017.7 um2 for at most 118,100) and
their record check against ``runs/signoff.csv``. The top's sign-off judged the partition's GDS
by the partition's own run (``build/signoff/emi_port/report.json says PASS``).

The partition's final DEF is that of releases 1.1 to 1.4 (SHA-256 ba50738a), and the top's
(6c812d05) that of the scratch rebuild of commit 3d53888 at 4 threads, byte for byte. What the
steps gave on the top:

* Sign-off: setup +12.4 ps at SS (``u_parser_input.rin_data[171]`` to ``u_port7/rin_data[171]``),
  +107.2 ps in shift; hold +9.9 ps at FF and +29.4 ps at SS; the worst clk_tm input path,
  ``tm_desc_data[689]``, at +21.8 ps; static IR drop 1.59% on VDD and 1.66% on VSS; 252.3 mW at
  TT; 0 router violations, 0 shorts and 0 open nets of 42,159.
* Spine demand: 61.0% at the worst cut, beside the first east macro, and 0 of 11 cuts failed.
* Figures: the top's flops at 602.3 ps at SS (342.0 ps at FF) for 595 ps within 10 ps, the
  partition pins at 250.9 to 259.9 ps for their share of 252.3 ps, hold buffers 8.19% of the
  cell area, SLVT cells 1.87%.
* Flat timing: ``func_SS: 47 passed``, ``func_FF: 24 passed``, ``shift_SS: 8 passed``,
  ``shift_FF: 7 passed``, none failed; setup +9.5 ps at SS (``mac_credit[7]``), hold +6.6 ps at
  FF inside a partition; clk_core spread 51.8 ps at SS and 64.1 ps at FF. At 4,836 pin edges at
  SS one side takes more than its split, each covered by the other side.
* Schedule: every register-file clock within 4.5 ps of its target, the write clocks of units 2
  and 3 at -12.9 ps for 0 within 15 ps.
* Scan shift of the top: ``chains 53, longest 1441 flops, 13568 of 13568 bits compared, 0
  wrong, length wrong in 0``.
* Hand-off: the hand-off check ``0 failed`` (252 items passed), and the shift coverage check
  ``shift coverage: 0 failed``. The partition's hand-off files are those of release 1.4 except
  the comments of its shift constraints, changed since, the GDS header dates and the skew
  schedule, which carries the top's. On sign-off's parasitics the procedures pick reference
  registers up to 2.8 ps (partition) and 5.0 ps (top) from those of the hand-off.

Not checked in this run: ``make test`` was not run beside it. It ran afterwards on a clean clone
of commit 5b1696d, which records this run, with an empty HOME: 13 of 13 steps from 06:48 to
07:05 UTC (run table row ci-14), with the lock check not applicable in that clone. The protocol models, which stand outside the
release run and whose inputs did not change, were not run again.

Run of the tagged commit, commit 7b88f02
----------------------------------------

The tag ``v1.5`` stands on commit 7b88f02, which adds to commit f5f212c documents, records and
one comment of the top's route script. One ``make signoff`` from a clean checkout of the tag,
beside the locked limits, into an empty build folder at 8 threads, went from 07:30 to 08:28 UTC
on 2026-12-23 (58 min), with nothing else running. The summary lines::

   PASS equiv-emi_port (22 s)
   PASS signoff-emi_port (634 s)
       SIGNOFF PASS emi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS figures-emi_port (3 s)
   PASS abstract-emi_port (66 s)
   PASS scan-shift-emi_port (1 s)
   PASS bumps-check (389 s)
   PASS equiv-sausalito_emi (2 s)
   PASS signoff-sausalito_emi (962 s)
       SIGNOFF PASS sausalito_emi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS figures-sausalito_emi (12 s)
   PASS check-sausalito_emi (11 s)
   PASS spine-demand (1 s)
   PASS scan-shift-sausalito_emi (2 s)
   PASS flat-timing (154 s)
   PASS schedule (19 s)
   PASS hold-share (0 s)
   PASS clock-latency (18 s)
   PASS sim-xcheck (0 s)
   PASS handoff (566 s)
   PASS handoff-check (506 s)
   PASS shift-coverage (95 s)
   PASS pictures (25 s)
   21 passed, 0 failed

Both final DEFs equal those of the run of commit f5f212c byte for byte (ba50738a and
6c812d05). Every figure of both sign-off reports is the same, apart from the simulation time,
and the logs of the project's own steps differ only in their times and paths. The order of the
checks in each sign-off log differs, since they run side by side.
