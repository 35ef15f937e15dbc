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

Figures come from the runs named in the last column, at commit 2a6c8c5 unless a row says otherwise.
The run table is `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period at SS | 1.0 ns | placed, ideal clocks: partition +126 ps, top +57 ps | first placement |
| Throughput, all ports loaded | 1000 regions per 1000 cycles | 1000.0 | testbench, test=workload |
| One port alone | STAGE_DEPTH regions in 4 cycles (3 at depth 3) | 4 of 4 cycles at depth 5 | testbench, test=single |
| Region to staging, grant to region out | at most 6 and 3 cycles | 5 and 3 | RTL as designed |
| Partition cells | planned 26,000 (ceiling 52,000) | 20,071 at synthesis | first placement |
| Top cells, own logic | planned 17,000 (ceiling 34,000 at synthesis) | 10,609 at synthesis, 38,700 placed with repeaters | first placement |
| Partition outline | 2:1 at 56% starting utilization | 133.38 x 66.69 um, 56% at floorplan, 59% placed | first placement |
| Channels between partitions | at most 10 um | 8.75 um | first placement |
| SLVT share | at most 32% at each level | partition 0.6%, top 2.7% | first placement |
| Spine routing (horizontal demand beside the macros) | under 70% of free tracks | 165%, does not route | first global route of the top |
| Clock insertion, spread, schedule | 350 ps and 80 ps in a partition, 595 ps and 100 ps across | not built yet | |
| Hold buffers | under 8% (partition), 10% (top) of cell area | not built yet | |
| Static IR drop | 1.0% partition, 2.0% top | not run yet | |
| Setup and hold with extracted parasitics, both modes, SS and FF | no negative slack | not run yet | |
| Sign-off | SIGNOFF PASS at both levels | not run whole yet | |

## Status

The design is not signed off.

Closed: the specification, interface and review table; the protocol model of the telemetry
pipeline; the RTL of both levels at full size; the testbench with its reference model (10 runs);
constraints for both levels in both modes; synthesis, floorplan, grid, scan insertion and global
placement of both levels; early sign-off of the placed partition.

Open: the protocol model of the descriptor link found a fault in the FIFO's reset handshake (a
short core reset while the read side is ready); the spine of the top does not route; clock trees,
routing, views, GDS and the whole sign-off of both levels; coverage and mutants. Every miss of the
testbench stands in `tb/pending`, and every sign-off miss in `signoff/pending`.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design and testbench checks, the flow through global
placement of the partition with its gate (no unconstrained endpoint, no constraint that matches
nothing, legal macros, connected supplies), the floorplan and scan check, the equivalence of the
placed partition with its RTL, and the early sign-off of both levels.

Other targets: `make synth`, `make floorplan`, `make place` (both levels, or per level as
`place-emi_port`), `make model` (the protocol models, outside CI), `make check-LEVEL`,
`make equiv-emi_port`, `make early-LEVEL`.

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
