Flat timing across the hierarchy
================================

The flat timing check times the top ``sausalito_emi`` with all eight partitions
(``u_port0`` to ``u_port7``) in one design, each level on its own final netlist and its own
extracted parasitics. The top's extraction is read once, and the partition's is read once for
each instance with ``read_spef -path``. Each mode and corner is a session of its own: ``func``
and ``shift`` at SS and at FF. TT is not run, because no target is set there.

``make flat-timing`` runs ``checks/flat_timing.tcl`` in the four sessions, whatever any of them
finds, and fails if any failed. It needs both final netlists and both extractions, which
``$(BUILD)/LEVEL/final.spef`` writes from each level's final database
(``flow/common/spef.tcl``, the kit's ``rcx_patterns.rules``). The same SPEF goes out with the
partition's views. Each session writes its judged lines to ``build/flat/MODE_CORNER.txt``, the
tool's log beside it, the ten worst setup and hold paths, the unannotated drivers, the
partition's port delays as read, and one line for each pin edge at the partition boundary
(``MODE_CORNER.pins.tsv``).

Checks
------

Every judged line prints ``pass`` or ``FAIL``, and the session exits non-zero on any FAIL. A
missing input, a SPEF of another design or older than its netlist, a constraint that names
nothing in the netlist, a report line that is not understood, or a loaded driver without
parasitics also fails. Drivers whose net reaches no other pin (unread register-file outputs,
spare tie cells) are counted but not judged, because they time nothing. There are 194 of them,
23 in each partition and 10 at the top.

===============================  ============================================  ========
Check                            Limit                                         Sessions
===============================  ============================================  ========
constraints of the top           no name that matches nothing                  all
constraints of the partition     no name that matches nothing                  func
setup, whole design              WNS at least 0                                SS
hold, whole design               WNS at least 0                                SS, FF
clk_core insertion, each level   mean of its flops within 10 ps of 595 ps      func SS
clk_core and clk_tm spread       at most 100 ps over all flops of both levels  func
budget reference                 mean of all flops within 0.5 ps of the        func
                                 constraints' own mean
paths across the partition edge  rule below, setup                             func SS
paths across the partition edge  rule below, hold                              func
===============================  ============================================  ========

Setup at FF is printed, not judged. Register files are scheduled sinks and clock gates are no
sinks, so neither counts into the clock figures. Setup and hold inside the partitions are
printed beside the partition's own final figures, and the whole design's beside both levels'
figures, where the flow has made them.

Budget rule at the partition edge
---------------------------------

The partition's constraints give each pin one number, the input or output delay, counted from
the mean clock arrival at the registers of the side that it belongs to. The launching side's
budget is the input delay, or the period less the output delay, and the capturing side gets the
rest of the period. At each pin edge:

* the launching side has used the arrival at the pin, less the mean clock arrival at its own
  flops;
* the capturing side has used the period less the required time at the pin, counted from the
  mean clock arrival at its own flops, so uncertainty and setup fall to the capturing side.

The partition's side counts from that instance's flops, and the top's side from the top's own
flops. A path that starts or ends at a port of the top counts from the mean of all flops of the
clock instead, because the port's delay counts from there in the flat session, and so does a
clock of which the top has no flop (clk_tm today).

A group of pins fails when its worst whole path has negative slack, or when at one of its pins
the two uses add up to more than the period, that is when one side is over its budget by more
than the other side has left. A side that is over its budget at a pin where the other side
covers the difference passes, and is counted. Hold is judged alike against the minimum delays
(0 ps): the launching side's earliest arrival must not come before the capturing side's hold
requirement, each counted from its own mean. Pin times carry no clock reconvergence credit,
and the whole paths do. The timer gives a partition input the arrival at the first cell behind
the pin, and a partition output that of the cell driving it, so the few microns of partition
wire between pin and buffer count to the outside.

Groups are the prefixes tm_*, rin_*, grant, tod*, rout_*, tel_*, csr_* and scan_*, split by
direction and clock. Clocks, resets and scan_en carry no budget (the resets have a maximum
delay of their own, and scan_en is held by case analysis in both modes). The crossing report
is made in ``func`` only, because ``shift`` gives every port 2 ns.

Development run
---------------

The top's final database did not exist. The check ran on the partition's final database and
its extraction, and on a top netlist written from the top's global-route database, with no
extraction of the top, so every top net was timed as an ideal wire. That layout predates the
clk_tm register stage at the top, and the top's constraints as they stood in the checkout
already named ``scan_in[52]``, which that netlist lacks. Each session took about 1.5 minutes at
4 threads and at most 1.7 GB.

Every session failed, first because the top's SPEF was missing, and on the constraints'
names that the older netlist lacks::

   spef         FAIL no parasitics of sausalito_emi: build/flat/dev/sausalito_emi.spef
   constraints  FAIL constraints/sausalito_emi.func.sdc: 4 names that match nothing in the netlist
   annotation   FAIL 40499 loaded drivers without parasitics, 1093 in part, 194 drivers without a load

========  ==========  ==============  ==========  =====================  ======  ======
Session   Setup WNS   Setup TNS       Hold WNS    clk_core mean, spread  Passed  Failed
========  ==========  ==============  ==========  =====================  ======  ======
func SS   -452.0 ps   -397,787.3 ps   -82.6 ps    420.8 ps, 187.7 ps     25      22
func FF   +80.5 ps    0               -44.4 ps    221.9 ps, 103.2 ps     15      9
shift SS  +197.1 ps   0               -82.6 ps                           3       4
shift FF  +369.6 ps   0               -44.4 ps                           2       4
========  ==========  ==============  ==========  =====================  ======  ======

Inside the partitions the flat figures equal the partition's own (setup +78.4 ps at SS, hold
+24.3 ps at SS and +5.5 ps at FF), as they must with the partition's clock pins fed by ideal top
wires. With the top unannotated its own flops sit at 280.3 ps at SS against 430.5 ps in the
partitions, so the insertion, spread and hold failures below are those of the missing
extraction and not findings about the layout. The mean of all flops agreed with the
constraints' own to 0.06 ps for clk_core and exactly for clk_tm.

Paths across the partition edge in ``func`` at SS (uses and budgets in ps, slack of the worst
pin edge):

========  ===  ========  =====  ============  ============  ========  ========  =======
Group     Dir  Clock     Pins   Launch        Capture       Setup     Hold SS   Hold FF
========  ===  ========  =====  ============  ============  ========  ========  =======
csr_*     in   clk_core  336    294.1/450.0   326.5/550.0   +568.0    -42.1     -39.5
csr_*     out  clk_core  264    213.5/400.0   480.1/600.0   +194.7    +300.0    +147.6
grant     in   clk_core  8      243.5/300.0   217.6/700.0   +696.1    -12.5     -18.6
rin_*     in   clk_core  3136   360.1/450.0   438.8/550.0   +463.5    -27.1     -30.0
rout_*    out  clk_core  3144   260.3/400.0   515.1/600.0   +149.9    +271.4    +131.5
scan_*    in   clk_tm    16     1303.3/500.0  233.0/552.6   -434.2    +526.7    +249.5
scan_*    in   clk_core  32     628.0/500.0   256.7/500.0   +134.8    +46.4     +19.9
scan_*    out  clk_tm    16     256.1/552.6   608.5/500.0   +190.0    +170.3    +86.1
scan_*    out  clk_core  32     274.5/500.0   807.2/500.0   -3.6      +202.0    +99.4
tel_*     out  clk_core  416    236.1/400.0   489.7/600.0   +177.6    +318.9    +157.7
tm_*      out  clk_tm    16     164.8/452.6   661.5/600.0   +234.8    +104.5    +54.2
tm_*      in   clk_tm    1032   1298.6/600.0  254.5/452.6   -452.0    +485.5    +231.4
tod*      in   clk_core  256    285.2/450.0   294.2/550.0   +592.1    -7.3      -16.3
========  ===  ========  =====  ============  ============  ========  ========  =======

The descriptor inputs and the clk_tm scan inputs miss setup by up to 452 ps, with the top using
1.3 ns of its 600 ps. This is the known state of that layout: its hold repair counted the clk_tm
port budgets from the clock edge and padded those inputs (`Budgets of the clk_tm ports`). The
clk_core scan outputs miss by 3.6 ps with 807 ps used on the top's side. The tm_* and scan_*
outputs and the clk_core scan inputs are over their splits on the top's side but covered by the
partition, so they pass. The holds into the partitions fail because, with the top's wires ideal,
the partitions' flops are clocked 150 ps after the top's. They cannot be judged until the top is
extracted.

Failing case
------------

To show the annotation check on a file that passes the header test, the check ran twice in
``func`` at SS with a lumped stand-in extraction of the top (2 fF and 50 ohm for each pin of
every top net, written for this test only, whose timing figures mean nothing). The first run
read the partition's SPEF, the second a copy cut after 23,153 of its 25,726 nets. Both runs
exited 1 on their other failures.

====================================  ===============================  ==============================
Line                                  Partition SPEF whole             Partition SPEF cut short
====================================  ===============================  ==============================
spef, partition                       pass, design emi_port            pass, design emi_port
annotation                            pass, 0 loaded drivers without   FAIL, 20,584 loaded drivers
                                      parasitics, 0 in part            without parasitics
====================================  ===============================  ==============================

The 20,584 drivers are the 2,573 nets left out, in each of the eight instances. The same run
also showed that the top's and the partition's files join at the partition pins: no driver was
left partly annotated. Run through ``make flat-timing`` with the stand-in and the whole
partition SPEF, the sessions at FF and in ``shift`` failed only the top's constraints line
(``scan_in[52]``), which shows that each other line can pass. Their figures mean nothing.

A SPEF of the wrong design, here the partition's given for the top, fails at the header::

   spef         FAIL build/flow/emi_port/final.spef: design 'emi_port', for sausalito_emi

Not checked
-----------

* No run had the top's extraction, so no figure above judges the top's layout. Until the top's
  final database exists every session fails.
* The top's own SPEF was not read: joining it to the partition's was shown on the stand-in and
  on a small two-level netlist only.
* TT, and the crossing report in ``shift``.
* Falling-edge launches are not covered by the budgets, and the check stops if one reaches a
  partition pin. None did.

On the routed top
-----------------

``make flat-timing`` on the routed top of commit e94e1aa with its extraction and the partition's
final netlist and extraction, after commit e94e1aa added the partitions' own clk_core to clk_tm
bound (without it, the FIFO's sampled resets inside the partitions were timed as synchronous
paths and missed by up to 583 ps). The judged lines that failed::

   setup        FAIL WNS -0.4 ps, TNS -0.4 ps at SS, u_deparser_output.dps_data[326]$_DFF_P_/QN -> dps_data[326]
                (hierarchical: emi_port 78.4 ps, sausalito_emi 0.6 ps)
   insertion    FAIL clk_core top flops, mean 607.6 ps at SS, 595 ps within 10 ps
   insertion    FAIL clk_core u_port0 flops, mean 613.6 ps at SS, 595 ps within 10 ps   (and the seven others)
   flat timing func_SS: 37 passed, 10 failed
   hold         FAIL WNS -3.7 ps at FF, u_link_outputs.tm_credit[6]$_DFF_P_/QN -> tm_credit[6]
   flat timing func_FF: 23 passed, 1 failed
   flat timing shift_SS: 7 passed, 0 failed
   flat timing shift_FF: 5 passed, 1 failed   (the same tm_credit[6] hold)

Every path group across the partition edge passed at SS and in hold. A group passes when every
path across it meets as a whole; the line also counts the pin edges at which one side took more
than its split, which the other side's slack covered. The
setup miss is on a deparser output, whose budget counts here from the mean of both levels'
flops, about 5 ps later than the top's own flops from which the top's constraints count it. The
hold miss is on the clk_tm outputs: the top's output registers lead the partitions' clk_tm
registers at FF (review row R38). Both stand in the pending list. The figures check, which
judges each level's insertion from the flow's summaries, fails the insertion in the same way.
