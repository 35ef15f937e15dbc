Insertion delay, scheduled sinks and clk_tm balance of the top
================================================================

The routed top of commit e94e1aa missed the clk_core insertion delay (top flops at 607.6 ps,
partition flops at 608.6 to 617.1 ps, for 595 ps within 10 ps), the write clocks of register
files 4 to 7 stood 18 to 21 ps from their targets, and flat timing failed hold at FF by 3.7 ps on
``tm_credit[6]`` (review row R38). All three came from the way the tree was finished after
routing. The routed tuning could only take off or add whole pads worth 36 to 67 ps, and the
top's clk_tm registers were padded with a chain of small buffers that did not scale with the
corner as the partitions' path does.

Where the spine's latency goes
------------------------------

A timing session on the routed database of commit e94e1aa, with the flow's extraction, traced
the clock from the ``clk_core`` pin to ``u_port0/clk_core``:

==========================================  ============  ===========  ===========
Stage                                       Wire          SS           FF
==========================================  ============  ===========  ===========
pin to the root pad (chip's BUFx4 drives)   119 um, M7    37.7 ps      21.2 ps
root pad, BUFx4                             2 um          59.5 ps      30.0 ps
spine root, BUFx16f                         285 um, M6    63.1 ps      41.2 ps
second level, BUFx16f                       148 um, M6    64.1 ps      36.9 ps
leaf, BUFx16f, to the partition pin         66 um, M7     41.5 ps      23.1 ps
total                                                     265.9 ps     152.4 ps
==========================================  ============  ===========  ===========

The H-tree already runs on M6 and M7, the two highest layers that the top routes, with one
BUFx16f a level. Without the root pad it reaches the pins at about 206 ps, some 45 ps before
their share of the insertion delay (595 ps less the partition's own mean, 342.7 ps on the
partition of this layout, so 252.3 ps). The shortfall is not in the tree but in the pad, which
could only be kept or removed.

The same session swapped the root pad's cell in place. Because the pad's input loads a
119 um wire that the chip's buffer drives, the delay does not follow the drive strength, and
the cells give steps of 1 to 6 ps:

==================  ==========  ==================  ==========
Root pad            Pin at SS   Root pad            Pin at SS
==================  ==========  ==================  ==========
BUFx4_ASAP7_75t_SL  241.2 ps    BUFx16f             254.7 ps
BUFx6f              247.7 ps    BUFx10              256.7 ps
BUFx12f             248.6 ps    BUFx2               258.2 ps
BUFx4 (LVT)         249.9 ps    BUFx5               259.2 ps
BUFx4f              250.7 ps    BUFx12              260.5 ps
BUFx3               252.6 ps    BUFx8               261.2 ps
HB1xp67             280.4 ps    BUFx4               265.9 ps
==================  ==========  ==================  ==========

Fix
---

* The spine keeps its structure, and one pad stands at its root. Its cell is fitted from a list
  of RVT buffers and delay cells, first on the estimates after the tree and again on the routed
  and extracted wires. The spine's four leaf buffers are fitted first, each to the latest
  column, which takes the columns to within a few ps of each other.
* The register chain is fitted the same way. Its last buffer is chosen on a sample of the
  registers, because its cell also sets the slew into the tree builder's tree below it. The
  routed tuning also fits the tree builder's buffers that each clock a sixteenth or more of the
  registers, from the root down, so that their registers stand at the tree's mean.
* Each register file's tap keeps its whole pads, added or removed before the nets are routed
  again, and then every pad and the tap buffer are fitted to the target on a fresh extraction.
  A fit changes no net, so the parasitics that it is judged on stay valid.
* The partition's own latency is read from the partition's final report, not from a setting,
  so the partition pins aim at 595 ps less that figure.
* The top's clk_tm registers hang on the clk_tm H-tree's leaf nets, column by column, behind a
  buffer beside the leaf buffer, the wire over the north partition and pads that stand in for
  the partition's own tree. The common path to the leaf net is that of the partitions' pins.
* Hold repair no longer runs at global route. On global-route estimates the register tree
  stood 220 ps later than once extracted, and hold repair padded 330 write-data paths of
  register files 6 and 7 that the routed clocks do not need (11.5% of the cell area in hold
  buffers). The routed repair takes hold instead, on extracted wires.

Results
-------

The figures are the flow's own, from the final stage of each run.

Each run below started from the same placement and the partition of commit 1c06888 (its own
clk_core mean 342.7 ps at SS, so a pin share of 252.3 ps). Runs t1 to t5 ran the top's stages by
hand at 4 threads, make-10 and make-11 through make at 8. The stages before detailed routing
gave the same figures at either thread count, and make-11 repeated t5 exactly.

=======  =========================================================  =============  ==========  =========  =======  =======  =====
Run      Change                                                     Pins at SS     Top flops   Sinks off  Setup    Hold FF  Hold
=======  =========================================================  =============  ==========  =========  =======  =======  =====
make-9   layout of commit e94e1aa (partition mean 347.0 ps)         261.6-270.1    607.6       +21.0      +0.6     +13.1    5.85%
t1       fitted pads, taps refitted after pads were moved           247.6-262.0    591.8       +46.2      +5.2     +13.6
make-10  tuning in rounds, fits on fresh extraction                 251.7-257.3    591.6       +24.9      +2.9     +12.7    11.69%
t2       no hold repair at global route                             256.9-261.7    604.5                  +10.9    +2.5     2.83%
t3       hold margin 10 ps                                          251.7-258.1    602.6                  -1.3     +16.0    5.85%
t4       register tree's upper buffers fitted                                      623.3                  +18.6    +10.4    7.01%
t5       cells nearest the pins fitted after the tree's buffers     251.7-258.1    603.9       3.6        +19.2    +10.4    6.64%
make-11  cells nearest the pins fitted after the tree's buffers     251.7-258.1    603.9       3.6        +19.2    +10.4    6.64%
=======  =========================================================  =============  ==========  =========  =======  =======  =====

Sinks off is the largest distance of a register file's clock from its target at SS, where the
run's schedule was measured. In t1 the tuning judged its fits on nets whose pins it had just
moved, whose parasitics were stale, and landed the read clocks of register files 4 to 7 40 to
46 ps late. In make-10 hold repair at global route put 11.7% of the cell area into hold buffers
(above). In t4 the fitted tree buffers were placed and routed again after the registers had been
fitted to them, which left the registers 29 ps late. make-11 fits the cells nearest the pins on
the wires that the tree's buffers left.

A fourth round after the routed repair was tried on make-11's database (make-12). Its timing
session read the registers' sample 150 ps early against the final extraction, and the top ended
at 668.1 ps, -15.7 ps setup and -10.2 ps hold at FF. The round was taken out, and the routed
repair now leaves the top's registers 7 ps later than the tuning set them (596.6 ps in the tuning,
603.9 ps in the final stage).

Figures check on make-11::

   insertion    pass own flops, mean 603.9 ps at SS (346.8 at FF), 595 ps within 10 ps
   spread       pass own flops 571.7 to 625.1 ps, 53.4 ps at SS (50.7 at FF), at most 100 ps
   insertion    pass u_port2 pin 251.7 ps at SS (139.3 at FF) for a share of 252.3 ps, the partition's own mean being 342.7 ps
   insertion    pass u_port1 pin 258.1 ps at SS (146.0 at FF) for a share of 252.3 ps, the partition's own mean being 342.7 ps

The skew schedule check on make-11 passed with every register file's read clock 56.6 to 63.6 ps
ahead of balanced latency and every write clock within 3.5 ps of it.

clk_tm registers of the top
---------------------------

On the layout of commit e94e1aa the top's 16 clk_tm registers sat behind three BUFx4 and one
BUFx2 pad (138 ps at SS, 67 ps at FF) and a tree of their own across the north edge. The
partitions' clk_tm registers sit behind the H-tree, whose stages are mostly wire, and the
partition's own tree. The two paths matched at SS (450.8 ps against 457.6 ps for
``tm_credit[6]``) but not at FF (225.0 ps against 255.6 ps), because cell delay falls by half
from SS to FF and wire delay does not.

Each column's four registers now hang on the leaf net that clocks the column's partitions, so
the H-tree is their common path, and the pads after it stand in for the partition's own tree,
which is cell delay as they are. The tuning of make-11 left them at:

==================  ==============  ==============  ==============  ==============
Leaf net            Top SS          Partitions SS   Top FF          Partitions FF
==================  ==============  ==============  ==============  ==============
clk_tm_spine_0_0    453.7 ps        456.7 ps        258.6 ps        254.5 ps
clk_tm_spine_0_1    448.1 ps        452.0 ps        254.1 ps        250.1 ps
clk_tm_spine_1_0    459.3 ps        453.6 ps        256.6 ps        252.0 ps
clk_tm_spine_1_1    453.6 ps        452.8 ps        253.1 ps        251.3 ps
==================  ==============  ==============  ==============  ==============

The partitions' figures are each pin's arrival plus the partition's own clk_tm mean (196.2 ps at
SS, 102.6 ps at FF). At FF the top's registers now trail the partitions' by 1.8 to 4.6 ps, where
they led by about 38 ps.

Not checked here
----------------

* Sign-off's own extraction and timing of make-11, which come from the whole run.
* Whether the 7 ps that the routed repair adds to the register tree is the same on another
  layout.
