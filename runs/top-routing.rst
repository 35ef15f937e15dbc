The top through detailed routing
================================

Four runs took the top from synthesis to its final database with make, on 8 threads, after the
clk_tm output registers of `Budgets of the clk_tm ports` went into the RTL. Each run rebuilt
the stages whose inputs had changed. Setup is at SS and hold at FF, with the 5% derates and the
SDC's uncertainty. The hold share is of the top's cell area.

=====  ======================================================  ============================
Run    Change                                                  Stage reached
=====  ======================================================  ============================
1      clk_tm output registers, their tree behind pads         detailed route stopped at once
2      register files stepped onto M4 tracks, V3/V4 keep-out   detailed route, 9,912 markers
3      partition pin windows as wide as a wide shape's space   final, 0 markers
4      estimates that foretell extraction, routed repair       final, 0 markers
=====  ======================================================  ============================

clk_tm registers
----------------

The tree of the sixteen output registers hangs behind pads beside the clk_tm port, and the
pads stop once the registers reach the partitions' pin arrival plus 198 ps, the latency of the
partition's own clk_tm registers behind its pin::

   cts: clk_tm partition pins at 287.3 ps, from 285.6 to 288.3 ps
   cts: clk_tm registers from 481.5 to 490.9 ps, mean 484.3 ps, with 5 pads, for 485.3 ps

The clk_tm port budgets now count from those registers. The descriptor inputs need no hold
repair, and the hold share of run 1 at global route before repair was 4.5%, against 21% after
repair before the change. No clk_tm path is among the failing ones of any later stage.

Detailed routing
----------------

Run 1 stopped before routing on the register files' pins::

   [ERROR DRT-0073] No access point for u_telemetry.g_unit\[0\].u_unit.u_sram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 1680 pins have none ... 1680 pins of blocks lie on no track of their layer

The top placed the macros at a row of its own choosing, with their M4 pins off the M4 tracks.
The floorplan now steps them down by rows until the first M4 pin lies on a track and puts the
V3 and V4 keep-out over the pin columns, as the partition's floorplan does.

Run 2 routed but stopped after four rounds with 9,912 markers, all at the partitions' pin
edges (y = 70.79 um and 132.42 um)::

   Violations left: 5672 Metal Spacing on M5, 3825 Short on M6, 181 Short on M7, 127 Cut Spacing on V6
     24 at ( 275.03 70.79 ) - ( 276.48 71.15 ): pins or wires hemmed in by obstructions or supply wires

The partition's abstract blocks each layer over the whole die and opens a window round each
pin, which was a spacing (24 nm on M5) wide beside the pin. The rest of the blockage counts as
wide metal, which needs 72 nm on M5, so every wire into an M5 pin broke spacing, and the router
then climbed to M6 inside the blockage. The windows are now as wide as a wide shape's spacing
on their layer. Run 3 routed with 0 markers after the fourth round, and run 4 as well.

Estimates and extraction
------------------------

At global route the estimates put the east end of the register tree late: in run 1 the
registers beyond x = 450 um stood 130 ps later than at placement, where the rest stood 40 ps
later, and the spread of the top's registers was 170 ps. Extraction of run 3's routed top
found 544 to 623 ps, a spread of 79 ps. Decisions taken on the global-route figures were
therefore wrong in both directions: the stage took two pads off the register chain, and hold
repair put delay on paths that had hundreds of ps of hold slack once extracted. In run 3 the
chains into the deparser register carried five hold buffers each, and the worst of them
missed setup by 78 ps with 389 ps of hold slack at FF.

Run 4 sets the extraction rules before the tree's repair, so that the estimates foretell
extraction, and ends the detailed route with repair on extracted wires (the router's own
command, named in Tools, section Hooks). The global-route estimates of the clock stayed pessimistic
(spread 124 ps against 77 ps extracted), so the tree and hold decisions at global route are
still open. The routed repair took setup from -17.0 ps to -8.1 ps in three rounds, with hold at
+14.2 ps::

   [INFO RCX-0910] Routed: setup slack -17.021, total -44.030, hold slack 7.449, pins at or over limits 2322.
   [INFO RCX-0911] Round 3 kept: setup slack -8.054, total -8.054, hold slack 14.212, pins at or over limits 2.

=========================  ==========  ===========  ========  ======  =======  ======  =====
Stage, run                 WNS (SS)    TNS (SS)     Hold FF   Spread  Cells    Hold    SLVT
=========================  ==========  ===========  ========  ======  =======  ======  =====
tree, run 1                +12.5 ps    0            +8.2 ps   71 ps
global route, run 1        -116.1 ps   -3.69 ns     +5.9 ps   199 ps           4.5%
global route, run 2        -57.7 ps    -0.26 ns     +12.0 ps  116 ps           7.6%
global route, run 3        -55.2 ps    -1.49 ns     +6.1 ps   142 ps           11.3%
final, run 3               -79.3 ps    -5.38 ns     +9.7 ps   79 ps   39,327   11.3%   2.4%
global route, run 4        -100.1 ps   -0.55 ns     +6.1 ps   125 ps           8.0%
final, run 4               -8.0 ps     -8.0 ps      +14.2 ps  77 ps   37,763   8.5%    3.4%
=========================  ==========  ===========  ========  ======  =======  ======  =====

The hold share of run 1 at global route is from before its repair; the share after it was not
recorded.

The spread is that of the top's own clk_core registers. Global-route figures are estimates,
final figures are on extracted wires with the partitions' routed views.

Open after run 4
----------------

- Setup misses by 8.0 ps on one path at the flow's extraction.
- The figures check fails the insertion (the top's registers at 582.0 ps and the partitions'
  flops at 568 to 576 ps against 595 ps within 10 ps) and the register-file schedule (read
  clocks 47 to 118 ps early for 60, write clocks up to 34 ps late for 0). The schedule was set
  at placement estimates and is not tuned again after routing.
- The pads of the register chain and hold repair are still judged on global-route estimates of
  the clock, which run 4 showed to be pessimistic by up to 90 ps at the tree's east end.

Later runs
----------

Five more runs followed, each through make from the stage that had changed.

- Run 5 counted the clock pads on estimates that foretell extraction and left them alone at
  global route. Setup closed (+5.5 ps), but the top's registers came out at 632 ps and the
  partitions' flops at about 610 ps, since the estimates still missed the routed tree.
- Runs 6 to 8 added a stage between detailed route and routed repair that extracts the routed
  top, takes pads off the spine and the register chain while their flops stand more than half a
  pad late, and moves the register-file taps to within half a pad of their offsets, routing the
  changed nets again. Run 8 (commit df55445) gave every schedule line of the figures check a
  pass (read clocks -47 to -61 ps for -60, write clocks +1 to +13 ps for 0), setup +10.3 ps and
  hold +12.2 ps; its first whole sign-off is in `Sign-off of the top`.
- Run 9 (commit f5bace8) named the hand-made nets apart from their instances, after sign-off
  had read the SPEF of the clock H-trees without their wires (1,001 STA-1652 warnings), and put
  the M8 and M9 straps at 12.6 um.
- Run 10 (commit e94e1aa) kept the register-file taps off nets behind clock gates. Setup
  +0.6 ps, hold +13.1 ps at FF, hold buffers 5.85%, spread 85 ps among the top's flops on the
  flow's extraction (84 ps across the hierarchy). The figures check fails the insertion (the top's flops at 607.6 ps, the
  partitions' at 608.6 to 617.1 ps, for 595 ps within 10 ps) and the write clocks of register
  files 4 to 7 (+18.4 to +21.0 ps for 0 within 15 ps): those taps had no pad to take off.

=========================  ==========  ===========  ========  ======  =======  ======  =====
Stage, run                 WNS (SS)    TNS (SS)     Hold FF   Spread  Cells    Hold    SLVT
=========================  ==========  ===========  ========  ======  =======  ======  =====
final, run 5               +5.5 ps     0            +12.2 ps  71 ps
final, run 8               +10.3 ps    0            +12.2 ps  81 ps   35,599   6.44%   1.6%
final, run 9               +6.7 ps     0            +12.4 ps  76 ps   35,979   7.46%   2.3%
final, run 10              +0.6 ps     0            +13.1 ps  85 ps   34,863   5.85%   2.2%
=========================  ==========  ===========  ========  ======  =======  ======  =====
