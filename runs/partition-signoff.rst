Sign-off of the routed partition
================================

The first whole sign-off of the partition ran on the layout with the pin
keep-out of the pin access record (final.def, final.gds and synth.v of the
same build). It took 25 minutes and ended in SIGNOFF FAIL, with 22 checks
passed. Every layout and timing check passed. The failures lie in the crossing
list, the simulations and the run table.

::

   PASS  routing      6 of 6 items passed, 608 s
   PASS  drc          3 of 3 items passed, 1037 s
   FAIL  crossings    1 of 2 items passed, 297 s
           fail unlisted/func: 2084 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 24 items passed, 1046 s
           fail synth/test=workload,seed=1: fails from seed1, ones: BENCH FAIL, after: ERROR cycle 0: port 1 tag 67: region out with none expected
   SIGNOFF FAIL emi_port (not signed off): 22 passed; failed: coverage, mutants, gatesim, crossings, record; open: bench

Results
-------

============  =======  ===============================================================
Check         Result   Figure
============  =======  ===============================================================
slack         pass     setup +82.9 ps at SS, hold +5.9 ps at FF (+24.0 at SS), both modes
clocks        pass     clk_core latency 345 ps at SS, skew 13.6 ps, port skew 9.9 ps, clock slew 27 ps
electrical    pass     13 of 13
sdc           pass     21 of 21
constrained   pass     19 of 19
exceptions    pass     14 exceptions over 656 endpoints
corners       pass     11 of 11
parasitics    pass     30.8 pF of wire
placement     pass     24,988 cells, 4,649.5 um² of cells, 62.0% of the core
grid          pass     7 of 7
macros        pass     7 of 7
routing       pass     0 router markers, 183,733 um of wire, 295,721 vias
drc           pass     0 judged markers (29,219 in rules that stock blocks break too)
lvs           pass     7 of 7, the register files as black boxes
power         pass     22.1 mW, of which 14.0 mW in the two register files
ir            pass     0.34% (2.4 mV) against the partition's 1.0%
equiv         pass     6 of 6
rtl           pass     6 of 6
design        pass     14 of 14
structure     pass     6 of 6
bench         open     15 of 16, link_restart seed 12 already pending
coverage      error    stopped by the failing link_restart run
mutants       error    stopped by the same run
gatesim       fail     0 of 24
crossings     fail     2,084 crossings unlisted
record        error    runs/signoff.csv has no row for emi_port
============  =======  ===============================================================

The power and the IR drop are estimates, because the register files count at
the 1.5 mW each that the limits give them and their timing views are typical
only.

Crossings
---------

The configuration listed no crossing. It now lists them as the specification's
crossing table gives them: the two raw resets into their own synchronizers, the
Gray pointers, drop count and link phases through ``emi_sync``, each side's
synchronized reset sampled by the other, and the FIFO entries as data qualified
by the synchronized write pointer. A run of the crossing check alone then
passed 7 of 7 items. The whole run has not been repeated.

Gate-level simulation
---------------------

All twelve runs fail on both netlists from the first random start and from all
ones, and pass from the other random starts except link_restart. A region
leaves port 1 at cycle 0, and dps_valid or prs_ready is high at cycle 1 while
rst_core_n is low. The outputs show the start state until the synchronous reset
has acted, and the bench judges them from cycle 0. This lies in the bench or
the RTL, not in the layout, and is listed in signoff/pending with coverage,
mutants and the missing record row.

Confirming run
--------------

A third whole run on the committed testbench and settings, with no pending row, passed every
check (testbench and settings of commit 1336901, layout of commit 8ec0e7c). Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  macros       7 of 7 items passed, 74 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  crossings    7 of 7 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 477 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  electrical   13 of 13 items passed, 514 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  slack        42 of 42 items passed, 518 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  rtl          6 of 6 items passed, 835 s
   PASS  gatesim      24 of 24 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  constrained  19 of 19 items passed, 1530 s
   PASS  exceptions   3 of 3 items passed, 1530 s
   PASS  clocks       16 of 16 items passed, 1530 s
   PASS  sdc          21 of 21 items passed, 1531 s
   PASS  power        4 of 4 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_regions_per_kcycle=1000 synth_cells=20064 die_area_um2=8895.1 core_area_um2=8467.6 cell_area_um2=4649.5 wire_length_um=1.8373e+05 power_mw=22.129 period_ns=1 setup_slack_ns=0.082928 hold_slack_ns=0.005851 timed_endpoints=33386 exceptions=14 excepted_endpoints=656 max_delays_ns=1.6
   SIGNOFF PASS emi_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth run
----------

The partition was run whole again on the same layout (its final DEF and GDS hash as in the third
run) after the top's link registers (review row R35), the partition link bench (an extra bench
of the sign-off settings) and the larger scan bus of the top changed its inputs. Testbench and
settings of commit 513dbcb. It passed every check, with the same figures, in 25 minutes::

   PASS  mutants      2 of 2 items passed, 1094 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  slack        42 of 42 items passed, 442 s
   PASS  ir           2 of 2 items passed, 1499 s
   SIGNOFF PASS emi_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

With the link bench the partition's mutants came to 30 of 30 and 19 of 20 in control logic (the
top's bench alone gives 29 of 30 and 18 of 20, which is what binds at a release); the survivor
is the scoreboard's link_up_q reset value stuck at 1, which changes nothing that any output shows
from reset (it only clears missed bits that are already zero), and which the mutant prover did
not settle in its time.
