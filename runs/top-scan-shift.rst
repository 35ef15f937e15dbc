Scan shift of the top through every chain
=========================================

The top has 53 scan chains at its die pins: bits 0 to 47 run through the eight partitions (bits
6p to 6p+5 for partition p) and bits 48 to 52 are the top's own. Until this change the top's
scan shift read the top's placed netlist with the partitions as empty black boxes, so it shifted
the top's own five chains alone (1,280 bits), and neither the routed top, with its clock tree
and hold buffers, nor the 48 chains through the partitions was shifted from the die pins.

Change
------

``make scan-shift-sausalito_emi`` now reads the top's routed netlist with the partition's routed
netlist in all eight instances. The bench writer (``checks/scan_bench.tcl``, called by
``make scan-bench-LEVEL``) takes the top's chains 48 to 52 from the top's chain report and bit b
of the others from chain b mod 6 of the partition's report, and it fails on a report line that it
cannot read, a chain listed twice, a scan_in bit on no chain, or a chain count other than the
package's. The bench shifts 256 random bits through every chain at once, 64 edges more than the
longest chain needs, finds each chain's length as the shortest delay at which all 256 bits come
out as they went in (inverted for an odd length), and fails on a wrong bit, a length other than
the report's, or a count of compared bits other than 256 a chain. The partition's own shift is
run the same way on the partition's routed netlist.

Results
-------

On the build of the release run of release 1.3 (commit f2163cf, final.def SHA-256 433e9ff0 and
ba50738a), with the scripts of this change, on 2026-12-22::

   scan_bench: 53 chains of 1133, 1135, 1433, 1425, 1441, 1425, ... 1044, 1081, 1049, 86, 16 flops
   chains 53, longest 1441 flops, 13568 of 13568 bits compared, 0 wrong, length wrong in 0
   SCAN PASS
   chains 6, longest 1441 flops, 1536 of 1536 bits compared, 0 wrong, length wrong in 0

=====================  ==================  =================  ========  ===========
Shift                  Netlists            Chains             Bits      Wrong
=====================  ==================  =================  ========  ===========
top, before            top placed, black   5 (48 to 52)       1,280     0
                       boxes
top, after             top and partition   53                 13,568    0, no length
                       routed                                           wrong
partition              partition routed    6                  1,536     0
=====================  ==================  =================  ========  ===========

The simulation of the top (240,963 placed cells and 24 register files, with the fill and tap
cells that the netlists also hold) took under 2 s on four threads. Every partition chain measured exactly the
length in the partition's report, and a trace of the top's netlist found only buffers and hold
buffers (one to five cells) between each die scan pin and its partition pin, with no flip-flop
or inverter.

Bad inputs
----------

Each of these failed (exit 2 from make):

* the top's netlist with partition 3's first two scan_in nets swapped
  (``tests/cases/scan_swap.sh``): ``ERROR chain 22 (clk_core, 1441 flops): 137 of 256 bits
  wrong, no length up to 1506 flops matches``, the same for chain 23, ``SCAN FAIL``;
* scan_out[31] tied low in the top's netlist: chain 31 fails, ``SCAN FAIL``;
* one flop's scan input tied low inside the partition's netlist: chains 2, 8, 14 and so on to
  44 fail, ``length wrong in 8``, which shows that all eight instances run the partition's
  netlist;
* the partition's report with chain 0 one flop short: chains 0, 6 to 42 fail with ``1133 flops
  found``;
* a report with a line removed, a line with three fields, a chain listed twice, no partition
  netlist, or a missing file: the bench writer stops with a message naming it.

Not checked
-----------

The shift runs without delays from a state of unknowns with the resets held off, so it checks
the chains' connections and lengths, not their timing, which the shift mode's sign-off and flat
timing judge. The compared-bit count could not be made short from an input, because the bench
writer stops first on a short chain list; it was seen to fail on a hand-edited bench with one
chain removed.
