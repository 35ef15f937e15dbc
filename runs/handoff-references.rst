Reference registers of the hand-off constraints on sign-off's extraction
========================================================================

The committed constraints count each port budget from the register that the sign-off procedures
find nearest the mean clock arrival of the port's clock. The hand-off constraints give the same
budgets as numbers: ``flow/common/handoff_sdc.tcl`` finds the register on the hand-off's own
parasitics (the flow's extraction), adds its arrival to input budgets and takes it from output
budgets, and names the register and its arrival in a note ahead of the port delays. Sign-off
extracts its own parasitics, so its procedures can find another register with another arrival.
Until this record the two had not been compared on the final layouts (integration notes,
section Open items, in release 1.2 as first written).

Check
-----

Commit 1175ccb extends ``make handoff-check`` (``checks/handoff_check.sh`` and
``checks/handoff_timing.tcl``). For each level, mode and corner it now runs four timer sessions
side by side on the hand-off's netlist and Liberty: the committed constraints (with the
procedures) and the stand-alone hand-off constraints, each once on the hand-off's SPEF and once
on the SPEF that the level's whole sign-off run extracted at that corner
(``SIGNOFF_OUT/LEVEL/parasitics/CORNER.spef``). Each session of the committed constraints reports,
for every clock that port delays count from, the register that ``at_mean_arrival`` picks and its
early and late arrival; each session of the hand-off constraints reports the register and
arrivals that its note states.

* On the hand-off's parasitics, the two arrivals must agree within 1 ps, early and late, beside
  the checks that were there before (worst slacks within 1 ps, the same constraints as written
  back by the timer).
* On sign-off's parasitics the hand-off constraints must be met: no negative worst slack over all
  paths, the paths from inputs and the paths to outputs, setup and hold. The arrival differences
  and the committed constraints' slacks are reported beside them, not judged. The constraints as
  written back by the timer must again be the same apart from the port delay values.

The check reads only the parasitics of sign-off's run, not its reports or its constraints.

Run
---

The check of commit 1175ccb ran on a copy of the hand-off and on the sign-off folder of a clean
``make signoff`` of commit 11ce589 (run release-5 in the run table), with::

   make handoff-check HANDOFF=<copy of the hand-off> SIGNOFF_OUT=<sign-off folder of that run>

It ended with ``hand-off check: 0 failed`` (252 passed items, exit 0). On the hand-off's own
parasitics every register was the same pin with the same arrival to 0.001 ps, at both levels, in
both modes and at all three corners.

On sign-off's parasitics the procedures picked another register than the hand-off for 27 of the
30 clock, mode and corner cases. Each pick is the register nearest the clock's mean among many
with nearly the same arrival, so the pin changes with small changes of the wires; what reaches a
budget is the arrival. The hand-off's arrival minus the procedures' arrival on sign-off's
parasitics, in ps, early and late:

=============  =====  ========  ==============  ==============  ==============
Level          Mode   Clock     SS              TT              FF
=============  =====  ========  ==============  ==============  ==============
emi_port       func   clk_core  +1.66, +1.51    -1.03, +2.70    +1.07, -0.13
emi_port       func   clk_tm    +2.40, +2.82    +0.96, +2.17    +0.85, +1.25
emi_port       shift  clk_core  +1.12, +1.47    +0.92, +0.24    +0.25, +0.24
emi_port       shift  clk_tm    +2.75, +1.61    +1.11, +1.23    +0.65, +0.67
sausalito_emi  func   clk_cfg   +1.44, +1.49    +0.71, +0.67    +0.28, +0.34
sausalito_emi  func   clk_core  +2.55, +7.06    +1.93, +1.41    +0.17, -0.61
sausalito_emi  func   clk_tm    -4.95, -6.67    -6.37, -7.98    -6.49, -7.75
sausalito_emi  shift  clk_cfg   +1.44, +1.49    +0.71, +0.67    +0.28, +0.34
sausalito_emi  shift  clk_core  +3.02, +6.67    +1.40, +1.90    +0.05, -0.44
sausalito_emi  shift  clk_tm    -4.95, -6.67    -6.37, -7.98    -6.49, -7.75
=============  =====  ========  ==============  ==============  ==============

The partition's budgets count from arrivals within 2.8 ps of those that the procedures find on
sign-off's parasitics. The flow's extraction gives more capacitance than sign-off's (run record
Extraction of the top against sign-off's), so most of its arrivals are later. At the top the
differences reach 8.0 ps. A later arrival in the hand-off makes its input delays (budget plus
arrival) larger and its output delays (budget minus arrival) smaller: tighter for the level and
looser for the chip at the inputs, the other way round at the outputs. On clk_core at SS the
hand-off's register arrives 7.1 ps later (late arrival) than the procedures' on sign-off's
parasitics. On clk_tm the top's reference registers are the few output registers of tm_credit
and tm_link_up, and the hand-off's arrives 5.0 to 8.0 ps earlier: its clk_tm input delays are
up to 8.0 ps smaller and its output delays up to 8.0 ps larger than the procedures would make
them on sign-off's parasitics.

Slack of the hand-off constraints on sign-off's parasitics against the committed constraints on
the same parasitics, worst over the paths named, in ps:

=============  =================  =================  =================  =================
Level          Setup at SS, all   Setup at SS, to    Hold at FF, all    Hold at FF, from
               (committed)        outputs            (committed)        inputs
=============  =================  =================  =================  =================
emi_port       +18.1 (+19.6)      +92.2 (+90.7)      +6.6 (+6.6)        +14.3 (+13.3)
sausalito_emi  +20.2 (+19.9)      +112.5 (+105.5)    +12.3 (+12.3)      +14.7 (+14.5)
=============  =================  =================  =================  =================

Every worst slack of the hand-off constraints on sign-off's parasitics is positive, in both modes
and at all three corners; the smallest is the partition's internal hold at FF, +6.6 ps, which
the port delays do not change. The check's sessions time the hand-off netlist with the hand-off
Liberty of the partition, so their figures at the top are not sign-off's own (+6.7 ps setup at
SS in its whole run, which takes clock reconvergence credit on the outputs; integration notes,
section Open items).

The release run of commit ea0e39d (run record Release run of release 1.2) ran the same check
in ``make signoff`` on its own hand-off and sign-off folder and printed the same notes, line for
line, and ``hand-off check: 0 failed``.

Bad inputs
----------

Each of these runs used a copy of the partition's hand-off, the func mode at SS only, and the
check of commit 1175ccb:

* the note of the clk_core register with its late arrival set to 380.000 ps instead of
  371.979 ps: ``FAIL  emi_port.func.SS flow clk_core reference: the same pin; early 313.540 and
  313.540 ps (+0.000), late 371.979 and 380.000 ps (+8.021)``;
* one clk_core output delay (``-max``) set to 2000 ps: ``FAIL  emi_port.func.SS signoff setup:
  hand-off -1617.965 ps (committed 19.638 ps)``, with the same on the paths to outputs and the
  differences on the hand-off's parasitics;
* a sign-off folder that does not exist: both sessions on sign-off's extraction failed
  (``exit 1``), with no figures and no reference registers, 10 failed items;
* a note written with a comma instead of ``and``: ``FAIL  handoff run  note on a reference pin
  not understood``, and every figure of that session missing.

Each also failed ``SHA256SUMS matches every file``, since the edited file no longer matched its
sum. Each run ended with exit 1.

Observation
-----------

A first version of the check also read the reference registers named in the constraints that
sign-off's run writes back (``timing/MODE/CORNER/effective.sdc`` in its folder). In the
partition's shift mode they name the same registers as in its func mode, and in the check's
session of the shift mode the clk_tm one, ``u_fifo.u_write.g_entry[11].word[55]$_DFF_P_/CLK``,
has a falling clk_tm arrival only, so the check could not compare with it. That part was dropped
and the check reads only sign-off's parasitics. The cause is the kit's clock gate model, which
loses its rising arc in the shift mode, and which sign-off reads without that condition (run
record Registers behind clock gates in the shift mode). For the same reason the hand-off's shift
constraints count from registers found among the ungated ones only. On sign-off's parasitics
the partition's shift-mode port paths leave at least 896 ps of setup slack and 42 ps of hold
slack at SS with the hand-off constraints.
