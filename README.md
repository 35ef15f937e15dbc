# Sausalito-EMI

Sausalito-EMI is the egress metadata and queue-telemetry inserter of one egress pipe of a 12.8 Tb/s
switch. It serves eight 100GbE ports. For each port it joins the packet heads that the parser
delivers (384-bit regions of twelve 32-bit containers) with the dequeue descriptors that the traffic
manager sends over a credit link, computes the sojourn time and a congestion mark against sixteen
threshold profiles, places metadata words into containers by a programmable map, holds each region
until the egress arbiter grants it a MAC credit, and writes the departure time into it as it leaves.
The top keeps occupancy and sojourn watermarks and a mark count for 1,024 queues.

The design is built in ASAP7 for clk_core at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It has
two levels: the port partition `emi_port`, hardened once and placed eight times, and the top
`sausalito_emi`, which holds the partitions, the shared logic and the spine that joins them. There
are 24 SRAMs (two per partition, eight at the top).

![Floorplan of the routed top: eight partitions in two rows beside the spine, the register files in the spine, and the clock trees](doc/images/sausalito_emi_floorplan.png)

The picture is drawn by `make pictures` (`flow/common/floorplan_picture.py`) from the final DEF
of the routed top in the release run of commit f5f212c. The partition's picture is
`doc/images/emi_port_floorplan.png`.

## Targets and results

Every figure below comes from the release run: one `make signoff` from a clean checkout of
commit f5f212c with an empty build folder (05:26 to 06:37 UTC on 2026-12-23, run record Release run of release 1.5 in
`runs/`). Later commits change documents, records, one comment of the top's route script and one
of the link's protocol model, and the testbench, and none changes the RTL, the constraints or the
layout. With the testbench's check of the arbiter's order, one `make signoff` from a clean
checkout of commit 8b8de7c with an empty build folder (08:49 to 10:12 UTC on 2026-12-24, run
record Order of grants between ports) passed all 21 steps with the same final DEFs and the same
sign-off figures, the mutants among them.
A second `make signoff` from a clean checkout of the tagged commit 7b88f02 (07:30 to 08:28 UTC
on 2026-12-23, same record) passed all 21 steps and wrote the same final DEFs byte for byte and the
same sign-off figures. The partition's layout is that of
releases 1.1 to 1.4, its final DEF the same byte for byte, and the top's is new. Sign-off's
figures are from its whole run of each level, the flow's from the final stage, the others from
the project's checks named in brackets. Figures that rest on the register file's typical-only
model are estimates.

| Target | Specification | Partition (`emi_port`) | Top (`sausalito_emi`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | no negative slack | +22.9 ps (shift +203.0 ps) | +12.4 ps (shift +107.2 ps) |
| Hold at SS and FF, 8 ps | no negative slack | +6.6 ps at FF, +27.9 ps at SS | +9.9 ps at FF, +29.4 ps at SS |
| Flat timing across the hierarchy | every path across the partition edge met and reported against its split (review row R9) | | setup +9.5 ps at SS, hold +6.6 ps at FF; at 4,836 pin edges at SS one side takes more than its split, covered by the other side's slack (flat timing; review rows R53 to R55, open) |
| Throughput, all ports loaded | 1000 regions per 1000 cycles | 1000 (bench) | 1000 (bench) |
| Outline | partition 2:1 at 56%; die area goals 8,900 and 118,100 um2 | 133.38 x 66.69 um, 8,895.1 um2, 55.9% at the floorplan | 568.40 x 207.63 um, 118,017.7 um2, channels 8.75 um (floorplan check) |
| Cells | about 225,000 placed; planned 26,000 / 17,000 | 20,064 at synthesis, 25,473 placed | 10,801 at synthesis, 36,173 placed; 239,957 placed over both levels |
| clk_core insertion | 350 ps in a partition, 595 ps from the top's root, within 10 ps | 342.7 ps mean (figures check) | top flops 602.3 ps; partition pins 250.9 to 259.9 ps for their share of 252.3 ps (figures check); partition flops 594.8 to 604.0 ps (flat timing) |
| clk_core spread | 80 ps; 100 ps across | 13.0 ps | 51.8 ps across the hierarchy at SS, 64.1 ps at FF (flat timing) |
| Skew schedule | offsets within 120 ps, each within 15 ps of its target at SS | read clocks -102.6 and -101.0 ps for -100 | read clocks -55.5 to -62.4 ps for -60, write clocks -12.9 to +6.2 ps for 0 (schedule) |
| Hold buffers | under 8% / 10% of cell area | 3.82% (hold share) | 8.19% (hold share) |
| SLVT cells | at most 32% | 0.13% | 1.87% |
| Static IR drop | 1.0% / 2.0% of the 3% per rail, the top fed from 44 bumps a rail on a 50 um grid, each a 12 um pad | 0.34% (over its M6 pins) | 1.59% on VDD, 1.66% on VSS; 1.93% and 2.00% with the partition's |
| Power at TT | | 22.4 mW, of which 14.0 mW in the two register files | 252.3 mW, of which 235.1 mW in the partitions and register files |
| Router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass |
| Spine demand at global route | under 70% of the free tracks beside the spine's macros (review row R4) | | 61.0% in the worst gcell column beside the first east macro, 0 of 11 cuts over (spine demand) |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 (29 and 18 by the design's own bench alone, which binds at a release) | 30 of 30, 19 of 20 |
| Gate-level runs | every run from random starts | 24 of 24 | 24 of 24 |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Scan shift | every chain, pattern checked at the far end | 6 chains, 1,536 bits, 0 wrong (scan shift) | all 53 chains from the die pins, through the partitions' routed netlists, 13,568 bits, 0 wrong (scan shift) |
| Partition abstract | no layout metal outside the obstructions on a pin layer | passes (abstract check) | |
| Hand-off | every view of both levels, constraints standing alone | every view, 6 stand-alone SDCs, hand-off check passed | every view, 6 stand-alone SDCs, hand-off check passed |

Sign-off counts each register file at the power that its typical view gives it in the workload
(5.5 mW) plus the 1.5 mW that the limits add, about 7.0 mW, so the power and IR figures rest on
more than the specification's 1.5 mW a macro. Its DRC runs the kit's deck on a sample of each
die's windows (36 of 98 in the partition, 240 of 1,197 at the top) and does not judge the
markers of 13 and 16 rules that stock blocks also break. The kit has no LVS deck, so LVS traces
the GDS's metal and vias to the cells' pins without extracting devices, and the top's LVS
traces the partitions to their pins. The register files have no layout and stand in the GDS
as their LEF pins, and the kit has no antenna rules.

## Status

The block is **signed off**. In the release run both levels gave SIGNOFF PASS (29 checks in
the partition, 30 at the top, the locked limits, the record of their figures and the die
area goals among them), and every one of the 21 steps of `make signoff` passed. `signoff/pending`
is empty.

Release 1.5 (tag `v1.5`, release note Sausalito-EMI release 1.5 in `doc/`) is this state, with
the testbench's check of the arbiter's order added since and signed off again on commit 8b8de7c
(above). It
closes the spine demand of review row R4, which release 1.4 missed at 71.0%: the top's placement
now selects the telemetry access word among the four units of each end of the spine, so that
one word per end runs along it, and the worst gcell column beside the first east macro carries
61.0% of its free tracks. Three earlier attempts had each lost a target elsewhere. The fourth
kept the third one's rebuild, gave the routed clock tuning finer steps, and gave the routed
repair the reference that flat timing counts the top's inputs and crossings from (run record
Spine demand at global route). The first release run on it failed the top's sign-off on a
netlist name clash and a 1.9 ps setup miss that sign-off found on a clk_tm input,
and both were fixed before this run (run record Release run of release 1.5; review rows R57 and
R58). The top's static IR drop holds only with the chip's bumps on pads as the specification
states them (integration notes, section Power): with one 2 um point a bump the layout of release 1.4 read 2.11% on
VDD against 2.0%.

Closed:

- the specification, interface and review table (R1 to R60, every row with its fix, its record
  or its reason for none, with R53 to R55 open below); the reset handshake of the
  descriptor FIFO given at the ports, with the short rise of tm_link_up up to seven clk_tm
  cycles and the restart row of the table of delays at 24 and 25 cycles, and the rule on
  rst_core_n and rst_tm_n low together (interface, section Resets), which puts the chase of
  review row R60 outside the allowed input (run record Reset handshake of the descriptor FIFO
  at the ports);
- the spine demand of review row R4, 61.0% at the worst cut (run record Spine demand at global
  route);
- the RTL of both levels at full size, frozen at commit 2a9ab0d; the testbench, its reference
  model and the partition's link bench, passing in both simulators, at gate level and against
  the mutants of both levels; the two surviving mutants change no output of their level (run
  record Tests for the surviving mutants); the arbiter's order between ports, predicted from the
  pins and checked at every edge of every run, with a step of the run single that makes all
  eight ports eligible at once (run record Order of grants between ports); a reset with all
  sixteen descriptor FIFO entries live and the link's return after short resets (run record Full descriptor FIFO at a reset, and the
  link's return after short resets);
- the protocol models, run with their figures (run record Protocol models);
- the constraints of both levels in both modes, with the scan budgets split between the levels;
- both levels through scan, clock trees, routing, GDS, views and whole sign-off, with the
  insertion delay, the skew schedule and the clk_tm balance judged on routed wires (run records
  Insertion delay, scheduled sinks and clk_tm balance of the top, and Top clock tuning on the
  partition's new abstract);
- the floorplan and scan check of both levels, the top's in `make signoff`;
- the scan shift of the top through all 53 chains on the routed netlists (run record Scan shift
  of the top through every chain);
- the partition's abstract, with every internal wire inside a pin window covered;
- flat timing across the hierarchy in both modes at SS and FF, with every path across the
  partition edge met as a whole and every pin edge within the period when each side is counted
  from its own level's mean clock;
- the skew schedule, hold-buffer shares and clock latencies, stand-alone hand-off constraints
  and their check, the floorplan pictures and the integration notes;
- the top's static IR drop from the chip's bump pads;
- the shift mode timed at every register in the project's own sessions (run record Clock gate
  model for the shift-mode sessions);
- the layout scripts and checks kept to OpenROAD's commands, with the router's own options in
  the hooks of `tools/`;
- CI (`make test`, 13 of 13 steps in 17 minutes on a clean clone of commit 5b1696d, with an
  empty HOME; 13 of 13 in 21 minutes on commit 8b8de7c in the project's checkout, beside a
  release run at 8 threads).

Open:

- Each side's share of the split of a path across the partition edge is not met on its own. On
  the chained outputs, the descriptor inputs, the broadcasts and the partitions' clk_core scan
  outputs the top takes up to 271 ps more than its share (the rin broadcast, 721.4 of 450 ps),
  and the paths meet only because the partition reaches its pins well inside its own (review
  rows R53 to R55). A partition laid out
  again to its own budgets would need flat timing across the hierarchy again, and its own
  sign-off would not show the miss.
- The committed constraints count output budgets from the register nearest the mean clock
  arrival. At the top that register shares most of the register tree with the launching flops,
  so the top's own timing and its sign-off take up to 80 ps of clock reconvergence credit on the
  deparser and scan outputs. The flow repairs those outputs without it, and flat timing, which
  gives none, passes.
- The register file has a typical view only. Its timing carries a 10% derate, and its power and
  the IR drop rest on its typical power and the limits' 1.5 mW.
- The hand-off constraints count their port budgets from reference registers found on the
  hand-off's own SPEF. On the SPEF of sign-off's run the procedures find registers whose
  arrivals differ by up to 2.8 ps in the partition and 5.0 ps at the top. The hand-off
  constraints are met on that SPEF.
- The hand-off's shift constraints time the registers behind clock gates only with a clock gate
  model like the project's. A chip team that reads them in OpenSTA with the kit's Liberty as it
  is leaves those registers untimed. Each shift file and each level's hand-off README say so.
- The top's clk_core spread is 51.8 ps at SS and 64.1 ps at FF across the hierarchy, within the
  100 ps allowed. Its latest flops are the telemetry registers at the east end of the spine,
  later than every partition flop. At FF the top's flops stand 14.5 ps after the mean of both
  levels, because its register tree and the partitions' clock paths scale differently between
  the corners; the routed repair meets the top's input hold from both means.
- The routed repair counts the clk_tm input budgets 17 ps tighter, because sign-off's timing
  counted them on one layout from a register 17 ps later than the flow's, about 10 ps of it from
  its extraction of the same branch and the rest from its choice among the top's 16 clk_tm
  registers (review row R58). The figure was measured once and is not derived.
- The top's static IR drop holds only with the chip's bumps on pads as the specification states
  them (above).

RTL freeze: the RTL (`rtl/`, `macros/`) is frozen at commit 2a9ab0d, the last RTL change (the
top's clk_tm output registers). An RTL change after it needs a reason from a report, a review or
a failing test, given in its commit and in `runs/`.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make test

It runs, in turn and to the end whatever fails: the documents' parse; the sign-off command's lock,
design and testbench checks at both levels; its coverage check at both levels (90% of lines and
branches); the mutants of both levels; the flow through global placement of the partition with its
gate (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected
supplies); the floorplan and scan check; a scan shift through every chain of the placed
partition; the equivalence of the placed partition with its RTL; and the early sign-off of both
levels. The top's early sign-off reads its synthesized netlist, whose synthesis takes the
partition's timing views, so CI also builds the partition through routing to its views. It
ends with the count of passed and failed steps.

`make signoff` builds every level from the checkout to GDS and runs, in turn and to the end: the
equivalence of the placed partition with its RTL, the partition's whole sign-off, its figures check, abstract check and scan shift; the check that the
top's committed feed points are those of its layout (`make bumps-check`); the equivalence of
the placed top, whose placement selects the telemetry access word again, with its RTL; the
top's whole sign-off, figures check, floorplan and scan check, spine demand and scan shift through all its
chains; flat timing across the hierarchy; the skew schedule, the hold-buffer shares and the
clock latencies; the four-state run; the hand-off and its check; the shift coverage check; and
the floorplan pictures. Each whole sign-off compares its main figures with `runs/signoff.csv`,
which `make record-LEVEL` writes after a change that moves them. The sign-off compares the
locked limits only where the checkout has them beside it, so a clone outside the project's own
folder shows the lock check as not applicable. At 8 threads `make signoff` took 1 h 36 min alone
(release 1.0) on the first machine, and 1 h 1 min to 1 h 11 min on the 15-core machine of the
release runs of releases 1.2 to 1.5 (1 h 11 min and 58 min for the two passing runs of release 1.5),
and 1 h 3 min and 1 h 23 min for the runs of commits 15c19b0 and 8b8de7c, the second with `make
test` and testbench builds beside it.

`make handoff` writes, for each level in `build/handoff/LEVEL/`: the GDS, the abstract LEF,
Liberty at SS, TT and FF (each written in a session of its own from constraints without driving
cells), the netlist without fill and tap cells, the extracted SPEF, constraints for each mode
and corner that stand alone, the skew schedule, the hold-buffer share, the clock latency behind
each clock pin at SS and FF, a README and SHA256SUMS. `make handoff-check` reads every hand-off
SDC in a fresh timer session on the hand-off's files and fails on any warning or unmatched name,
and times it against the committed SDC, on the hand-off's SPEF and again on the SPEF of the
level's whole sign-off run (integration notes, section Constraints).

Every shift-mode timing session (flat timing, the hand-off's shift constraints, their check and
the shift coverage check) reads a copy of the kit's sequential libraries that
`flow/common/shift_liberty.py` writes into `build/models/shift` (`make shift-model`): with
scan_en held at 1, the kit's clock gate model otherwise lets a timer that honours its arcs'
conditions drop the gates' rising edge. The func mode and the flow read the kit's files.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make views`, `make gds` (both levels, or per level as `route-emi_port`),
`make global-route-sausalito_emi`,
`make check-LEVEL`, `make equiv-LEVEL`, `make early-LEVEL`, `make coverage-LEVEL`,
`make figures-LEVEL` (insertion, spread, hold-buffer and SLVT shares, outline),
`make abstract-LEVEL`, `make scan-shift-LEVEL`, `make flat-timing`, `make schedule`,
`make hold-share`, `make clock-latency`, `make shift-model`, `make shift-coverage`, `make pictures`, `make bumps` (writes the top's feed
points from its final DEF), `make bumps-check`, `make spine-demand`, `make scan-bench-LEVEL`,
`make signoff-LEVEL`, `make record-LEVEL`, and `make model` (the protocol models, outside CI,
with rumur installed from the Debian package `rumur`).

`tests/cases/` holds the bad inputs that the project's checks were seen to fail on: each script
writes its input from the build, runs the check and passes only when the check fails on it as
it must.

## Tools

The project needs the installed sign-off command `signoff`, whose configuration is in `signoff/`;
only its SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and the
equivalence check run on the tools that the tool notes in `tools/` list with the versions of the release
run and the step that each runs; every command line of theirs stands in `tools/`. OpenSTA writes
and checks the hand-off constraints, KLayout streams GDS and draws the floorplan pictures,
OpenROAD reads DEF for the floorplan check, Verilator runs the testbench for the sign-off command,
and rumur (Debian package `rumur`) checks the protocol models.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of both levels, one module per file, and the wrappers for SRAMs, clock gates and synchronizers |
| `macros/` | the project's own model of the register-file macro |
| `tb/` | testbenches (the design's and the partition's link bench), reference model and the four-state check |
| `protocol/` | protocol models and their runner |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | flow scripts, shared stages, the hand-off writers, the shift-mode library writer and one folder per level |
| `checks/` | the floorplan and scan check, the figures check, the scan bench, flat timing, the abstract check, the skew schedule, hold-share and latency sessions, the hand-off check, the shift coverage check and the spine demand check |
| `tests/cases/` | bad inputs of the project's checks, each written from the build by a script |
| `signoff/` | sign-off settings, the specification's locked limits, the top's IR feed points and the pending list |
| `doc/` | specification, interface, review table, integration notes, skew schedule, release note |
| `runs/` | run table and records |
| `tools/` | tool command lines, the synthesis script, hooks and the tool versions |
