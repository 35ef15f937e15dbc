Routing of the partition
========================

The first detailed route stopped at once with DRT-0073: 404 pins of the two register files had
no access point. The floorplan had stood the macros flush with the north edge of the core, at
y = 31.860 um, which put their M4 pins 12 nm off the M4 tracks (pitch 48 nm, offset 12 nm). The
floorplan now steps each macro down by rows until its first M4 signal pin lies on a track, which
puts both at y = 30.240 um. All signal pins of the macro share that offset.

On global-route wires the read clocks had also moved from their targets, to -125 and -134 ps
from the mean of the flops, because their taps reach them over long wires that the placement
estimate prices differently. The route stage now sizes the tap buffers again on the global
route. It brought the read clocks to -3 ps of their targets and the low write clock to +1 ps.
The high write clock stayed 16 ps late at global route, since its tap buffer was already the
strongest that helps.

==============================  =============  ==============  =============
SS setup, FF hold               global route   after repair    extracted,
                                                               final
==============================  =============  ==============  =============
setup WNS                       +12 ps         +71 ps          +78 ps
hold WNS at FF                  +0.4 ps        +8.0 ps         +5.5 ps
overflow (adjusted capacity)    11 edges       1 edge          0
clk_core mean, spread at SS     361, 18 ps     361, 18 ps      347, 10 ps
hold buffers                    3.1%           3.7%            3.7%
router markers                                                 267
==============================  =============  ==============  =============

All overflow was against the 25% that the layer adjustment holds back, and every edge had free
tracks. The router ran in 29 s and stopped after four optimization passes with 267 markers, all
of them within 4 um of the macros' pin edges: M4 spacing (170), shorts, end-of-line keep-out to
the macros' own M4 supply pins, and V3 and V4 cut spacing. The macro pins stand 48 nm apart
between supply pins, so a wire can reach each only straight along its track. The pin
access record gives the cause and the fix.

Not checked: DRC and LVS of the GDS, and sign-off timing of the final DEF.
