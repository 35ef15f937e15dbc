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

![Routed top: eight partitions in two rows around the spine, telemetry macros at the spine's ends](doc/images/sausalito_emi_routed.png)

The picture is generated from the routed top of commit e94e1aa by
`make picture-sausalito_emi STAGE=final WIDTH=900 PICTURE=doc/images/sausalito_emi_routed.png`
(`flow/common/picture.tcl`).

## Targets and results

Each figure names the run that made it; the run table is `runs/runs.csv`, the sign-off record is
`runs/signoff.csv`, and the records are in `runs/`. Partition figures come from its fourth whole
sign-off run (layout of commit 8ec0e7c, testbench and settings of commit 513dbcb,
`runs/partition-signoff.rst`); the figures check and the scan shift ran on the same layout. Top
figures come from the routed top of commit e94e1aa, streamed to GDS at commit 9edf941: the
flow's figures from its final stage and
the figures check (`runs/top-routing.rst`), sign-off's from the top's whole run
(`runs/top-signoff.rst`), and flat timing from `make flat-timing` on the same layout
(`runs/flat-timing.rst`). Figures that rest on the register file's typical-only model are
estimates.

| Target | Specification | Partition (`emi_port`) | Top (`sausalito_emi`) |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | no negative slack | +82.9 ps (sign-off) | +15.5 ps (sign-off; shift mode +117.1 ps) |
| Hold at FF, 8 ps | no negative slack | +5.9 ps (sign-off) | +8.7 ps (sign-off) |
| Flat timing across the hierarchy | every path across the partition edge within its split | | every pin group within its split; whole design -0.4 ps setup at SS and -3.7 ps hold at FF: **misses** |
| Throughput, all ports loaded | 1000 regions per 1000 cycles | 1000.0 (testbench, test=workload) | |
| One port alone | STAGE_DEPTH regions in 4 cycles | 4 in 4 at depth 5 (test=single), 950 per 1000 with tag reuse (test=single_port) | |
| Cells | planned 26,000 / 17,000 (ceilings 52,000 / 34,000) | 20,064 at synthesis | 10,609 at synthesis; 35,979 routed |
| Outline | partition 2:1 at 56% | 133.38 x 66.69 um, 55.9% at floorplan | 568.40 x 207.63 um, spine 61.29 um |
| Channels | at most 10 um | | 8.75 um |
| clk_core insertion | 350 ps; 595 ps across | 347.0 ps (figures check) | top flops 606.2 ps, partition flops 604.5 to 615.4 ps: **misses** by up to 20 ps (figures check) |
| clk_core spread | 80 ps; 100 ps across | 10.7 ps | 76.4 ps across the hierarchy |
| Skew schedule | offsets within 120 ps, each within 15 ps of target | read clocks -101.0 and -97.2 ps for -100 | read clocks -54.6 to -66.3 ps for -60, write clocks -0.6 to +14.1 ps for 0 |
| Hold buffers | under 8% / 10% of cell area | 3.69% | 7.46% |
| SLVT cells | at most 32% | 0.34% | 2.31% |
| Static IR drop | 1.0% / 2.0% | 0.34% (sign-off) | 1.84% (sign-off, partitions fed at their supply pins) |
| Spine demand beside the macros | under 70% of free tracks | | 69% at a 61.29 um spine (global route) |
| Router markers, DRC, LVS | none | 0, pass, pass (sign-off) | 0, pass, pass (sign-off) |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | 28 of 30, 17 of 20 (sign-off) |
| Gate-level runs | every run from three random starts and all ones | 24 of 24 | 24 of 24 (sign-off) |
| Coverage | 90% of lines and branches | 288 of 288 lines, 118 of 118 branches | 100% of lines and branches (sign-off) |
| Scan shift | every chain, pattern checked at the far end | 6 chains (sign-off layout) | the top's 5 chains, 1,280 bits, 0 wrong (placed netlist) |
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS**, 28 checks (run 4) | **SIGNOFF PASS**, 29 checks (run 4, `runs/top-signoff.rst`) |

## Status

The partition `emi_port` is signed off (SIGNOFF PASS, fourth whole run). The top
`sausalito_emi` is signed off too: its fourth whole run (layout of commit
e94e1aa, GDS of commit 9edf941) gave SIGNOFF PASS with 29 checks, after the partition's own run
had passed on the same partition GDS and RTL. The project's own checks still show the misses
listed below.

Closed: the specification, interface and review table (R1 to R43); both protocol models; the RTL
of both levels at full size, frozen; the testbench with its reference model and the partition's
link bench (passing in both simulators, at gate level and against mutants at both levels, with
coverage at 100% of the lines and branches at both levels); constraints for
both levels in both modes; both levels through scan, clock trees, routing, GDS, views and whole
sign-off; the skew schedule of the register files at both levels; flat timing across the
hierarchy; hand-off views from the Makefile; CI (`make test`, 13 of 13 steps passing on a clean
clone at commit f039a87, in 27 minutes).

Open (each with its figure in `signoff/pending` where a check of the project's own measures it):

- clk_core insertion at the top: the top's flops at 607.6 ps and the partitions' flops at 608.6
  to 617.1 ps at SS, for 595 ps within 10 ps (figures check and flat timing). The spine H-tree
  reaches the partition pins at 262 to 270 ps for 245 ps, and the routed tuning moves only whole
  pads. The spread across the hierarchy, 84.4 ps, is within its 100 ps.
- The write clocks of the top's register files 4 to 7 stand +18.4 to +21.0 ps from the
  registers' mean, for 0 within 15 ps (figures check).
- Flat timing: -0.4 ps of setup at SS on one deparser output, whose budget counts from the mean
  of both levels' flops, and -3.7 ps of hold at FF on tm_credit[6], because the top's clk_tm
  output registers lead the partitions' clk_tm registers by about 38 ps at FF (review row R38:
  the routed tuning does not yet cover clk_tm). Sign-off, which times the partitions by their
  views, passes both.
- The scan budgets of the partitions' chains do not add up across the levels (review row R39):
  both levels give 500 ps at their own edge. The paths meet today on the partition's spare
  margin; a split needs the partition laid out again.
- The top's setup margin on the flow's extraction is +0.6 ps after routed repair (sign-off's
  own timing passes).
- Surviving mutants of the top's draw (passing the bar, without a test that kills them yet): a
  scoreboard's link_fall stuck at 1, one crossbar source bit stuck at 0, the register access's
  take stuck at 1 for the taken address, and two partitions' occupancy-threshold write enables
  stuck at 1. The partition's own draw leaves one, the scoreboard's link_up_q reset value.
- The partition's last whole run predates the bench check of descriptor fates at a link fall
  (commit de95ea1). The partition's bench check passed with it in a run of that check alone;
  the partition's mutants, coverage and whole run were not repeated.
- `make signoff` has not been run from a clean checkout as one command; its steps (both levels'
  flows, whole sign-off runs, figures checks, scan shifts, flat timing, four-state run and
  hand-off views) ran one by one in the same build.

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
levels. It ends with the count of passed and failed steps.

`make signoff` builds every level from the checkout to GDS and runs, in turn and to the end: the
partition's whole sign-off, its figures check, abstract check and scan shift; the top's whole
sign-off, figures check and scan shift; flat timing across the hierarchy; the four-state run;
and the hand-off views. Each whole sign-off records its figures in `runs/signoff.csv`.
`make handoff` collects, for each level, the GDS, the abstract LEF, Liberty at SS, TT and FF
(each written in a session of its own from constraints without driving cells), the netlist, the
extracted SPEF and the SDC of both modes in `build/handoff/LEVEL/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make views`, `make gds` (both levels, or per level as `route-emi_port`),
`make global-route-sausalito_emi`, `make model` (the protocol models, outside CI),
`make check-LEVEL`, `make equiv-LEVEL`, `make early-LEVEL`, `make coverage-LEVEL`,
`make figures-LEVEL` (insertion, spread, schedule, hold-buffer and SLVT shares, outline),
`make scan-shift-LEVEL`, `make flat-timing`, `make signoff-LEVEL`.

## Tools

The project needs the installed sign-off command `signoff`, whose configuration is in `signoff/`;
only its SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and the
equivalence check run on the tools that `tools/README.rst` lists with their versions and steps;
every command line of theirs stands in `tools/`. OpenROAD draws the pictures and reads DEF for the
floorplan check, Verilator runs the testbench for the sign-off command, KLayout streams GDS, and
rumur (Debian package `rumur`) checks the protocol models.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of both levels, one module per file, and the wrappers for SRAMs, clock gates and synchronizers |
| `macros/` | the project's own model of the register-file macro |
| `tb/` | testbenches (the design's and the partition's link bench), reference model and the four-state check |
| `protocol/` | protocol models and their runner |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | flow scripts, shared stages and one folder per level |
| `checks/` | the floorplan and scan check, the figures check, the scan bench, flat timing and the abstract check |
| `signoff/` | sign-off settings, the specification's locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool command lines, the synthesis script, hooks and the tool versions |
