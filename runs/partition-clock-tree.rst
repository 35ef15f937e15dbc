Clock tree of the partition
===========================

The partition was placed with ideal clocks at +125 ps of setup slack, the worst path being the
sojourn subtract from the scoreboard's read data. The tree was built at the slow and fast corners
together, with clock wires estimated on M5 and the macros' clock pins taken off before the tree
builder ran.

The first tree hung the four macro clock pins back on the clock port's own net. That net then
carried some 70 um of wire to the macros, and every flop came out 110 ps late (458 ps at SS), so
the pins were moved onto the tree. Tapped on the nearest leaf nets through one BUFx4, the write
clocks then arrived 45 ps after the flops. The write address and data pins of the register file
need 50 ps of hold, and hold repair added 3,596 buffers (296 um², 6.2% of the cell area).

Each macro clock pin is now tapped on the tree net that reaches it just early enough, through a
BUFx12f beside the tap, with BUFx2 cells ahead of it for whole steps and the tap buffer sized for
the last few ps. The tree alone reaches the flops at about 225 ps, and a chain of four buffers at
the clock pin brings the insertion to 350 ps. Hold repair may use the HB delay cells in RVT,
which the platform's default list bars. The inputs from the top have a hold budget of 0 ps, so
most of the 1,300 hold endpoints are input ports, and each needs a delay.

===============================  ==============  ==============  =================
At CTS, SS setup, FF hold        write clock on  taps, BUFx2     taps, HB cells,
                                 leaf nets       steps           macros on tracks
===============================  ==============  ==============  =================
clk_core insertion, mean         341 ps          351 ps          351 ps
spread at the flops              54 ps           15 ps           15 ps
write clocks from the mean       +45 ps          -2 ps           -1 and +15 ps
read clocks from the mean        -60 ps          -100 ps         -98 and -103 ps
setup WNS                        +60 ps          +71 ps          +31 ps
hold WNS at FF                   +8 ps           +8 ps           +7 ps
hold buffers                     3,596 (6.2%)    2,731 (4.0%)    (3.1%)
===============================  ==============  ==============  =================

The first two columns still have the macros a row too high (see the routing record). The SLVT
share stayed under 0.5% in every run, because SLVT buffers are barred in the layout steps.

Not checked here: the spread and offsets on routed wires, which the routing record covers.
