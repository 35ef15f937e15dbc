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

![Placed top: eight partitions in two rows around the spine, telemetry macros at the spine's ends](doc/images/sausalito_emi_placed.png)

The picture is generated from the placed top of the first placement by
`make picture-sausalito_emi WIDTH=800 PICTURE=doc/images/sausalito_emi_placed.png` (`flow/common/picture.tcl`).

## Targets and results

Each figure names the run that made it; the run table is `runs/runs.csv`, the sign-off record is
`runs/signoff.csv`, and the records are in `runs/`. Partition figures come from its third whole
sign-off run (layout of commit 8ec0e7c, testbench and settings of commit 1336901); the figures check and the
scan shift ran on the same layout. Top figures come from the global-route runs of the top recorded
in `runs/top-clock-tree.rst` and `runs/top-make-flow.rst` (commits bfade87 and a2d7527); the
setup and hold figures of the top are those before the clk_tm budgets were settled, so they are
estimates. Figures that rest on the register file's typical-only model are estimates.

| Target | Specification | Partition (`emi_port`) | Top (`sausalito_emi`) |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | no negative slack | +82.9 ps, extracted (sign-off) | -344 ps at global route on the clk_tm ports; clk_core -19.3 ps on the deparser outputs |
| Hold at FF, 8 ps | no negative slack | +5.9 ps, extracted (sign-off) | +10.0 ps at global route |
| Throughput, all ports loaded | 1000 regions per 1000 cycles | 1000.0 (testbench, test=workload) | |
| One port alone | STAGE_DEPTH regions in 4 cycles | 4 in 4 at depth 5 (test=single), 950 per 1000 with tag reuse (test=single_port) | |
| Cells | planned 26,000 / 17,000 (ceilings 52,000 / 34,000) | 20,064 at synthesis | 10,609 at synthesis |
| Outline | partition 2:1 at 56% | 133.38 x 66.69 um, 55.9% at floorplan | 568.40 x 207.63 um, spine 61.29 um |
| Channels | at most 10 um | | 8.75 um |
| clk_core insertion and spread | 350 ps and 80 ps; 595 ps and 100 ps across | 347.0 ps, 10.7 ps (figures check) | partition pins 262-278 ps, spread about 78 ps at global route |
| Skew schedule | offsets within 120 ps, each within 15 ps of target | read clocks -101.0 and -97.2 ps against -100 | telemetry read clocks about 60 ps early |
| Hold buffers | under 8% / 10% of cell area | 3.69% | 21.2% at global route, driven by the clk_tm budgets |
| SLVT cells | at most 32% | 0.34% | not measured |
| Static IR drop | 1.0% / 2.0% | 0.34% (sign-off) | not run |
| Spine demand beside the macros | under 70% of free tracks | | 69% at a 61.29 um spine (global route) |
| Router markers, DRC, LVS | none | 0, pass, pass (sign-off) | not routed |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 | 27 of 30, 17 of 20 |
| Gate-level runs | every run from three random starts and all ones | 24 of 24 | not run |
| Coverage | 90% of lines and branches | passes (sign-off) | not run |
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS**, 28 checks (run 3 at commit 1336901, `runs/partition-signoff.rst`) | not run |

## Status

The partition `emi_port` is signed off: its third whole sign-off run gave SIGNOFF PASS. The top
`sausalito_emi` is not, so the design is not signed off.

Closed: the specification, interface and review table; both protocol models; the RTL of both
levels at full size; the testbench with its reference model (twelve runs, passing in both
simulators, at gate level and against mutants at both levels); constraints for both levels in both
modes; the partition through routing, GDS, views and sign-off; the top's spine routing at global
route; CI (`make test`, 11 of 11 steps passing on a clean clone at commit 1336901).

Open:

- The top's clk_tm port budgets count from the clock edge, because every clk_tm register sits
  inside a partition, 511 ps after it at SS (`runs/top-clk-tm-budgets.rst`). The top misses setup
  on those ports by about 344 ps and hold repair on the descriptor inputs takes 21% of its cell
  area, against 10%. A clk_tm register stage at the top's traffic-manager pins would give the
  budgets registers to count from; it changes the architecture and needs a review first.
- The top's deparser outputs miss by 19.3 ps at global route (`runs/deparser-outputs.rst`).
- The top's detailed routing, views, GDS and whole sign-off, and flat timing across the hierarchy,
  have not been run.
- Sign-off misses stand in `signoff/pending` once a level's run shows them; the top has not run.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make test

It runs, in turn and to the end whatever fails: the documents' parse; the sign-off command's lock,
design and testbench checks at both levels; the mutants of both levels; the flow through global
placement of the partition with its gate (no unconstrained endpoint, no constraint that matches
nothing, legal macros, connected supplies); the floorplan and scan check; a scan shift through
every chain of the placed partition; the equivalence of the placed partition with its RTL; and the
early sign-off of both levels. It ends with the count of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (both levels, or per level as
`place-emi_port`), `make cts`, `make route`, `make final`, `make views`, `make gds` (the partition
today; the top through global route), `make model` (the protocol models, outside CI),
`make check-LEVEL`, `make equiv-LEVEL`, `make early-LEVEL`, `make figures-LEVEL` (insertion,
spread, schedule, hold-buffer and SLVT shares, outline), `make scan-shift-LEVEL`.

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
| `tb/` | testbench, reference model and the four-state check |
| `protocol/` | protocol models and their runner |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | flow scripts, shared stages and one folder per level |
| `checks/` | the floorplan and scan check |
| `signoff/` | sign-off settings, the specification's locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | tool command lines, the synthesis script and the tool versions |
