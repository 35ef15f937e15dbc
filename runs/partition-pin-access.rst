Pin access at the register files
================================

The routed partition of the routing record ended with router markers at one
register file only. Its fourth pass left 267, and 94 stood in the final report:

::

   violation type: Lef58EolKeepOut
           srcs: net:VSS net:net7955
           bbox = (73.3800, 44.1600) - (73.4160, 44.1600) on Layer M4
   violation type: Lef58SpacingEndOfLine
           srcs: net:_08061_ inst:u_scoreboard.u_sram_high.u_macro
           bbox = (73.4160, 30.2480) - (73.4320, 30.3520) on Layer M4

==========================  ======
Final markers               Count
==========================  ======
M4 metal spacing            46
M4 end-of-line spacing      29
M4 shorts                   12
M4 end-of-line keep-out     5
V4 cut spacing              1
M5 short                    1
==========================  ======

Every marker lay between x = 73.29 and 73.43 um, along the west edge of
u_sram_high (R0), where its pins are. The mirrored u_sram_low, whose pins face
east across the same channel, had none.

Cause
-----

The register file's signal pins are M4 stubs 24 nm long at the macro edge. Each
ends 24 nm short of the macro's own M4 supply pins, which run the full width of
the macro, and the macro's M4 obstruction begins 100 nm from the edge. In the
routed layout most nets reached the high macro's pins from M6 down an M5 track
at x = 73.356 um, which lies on the pins' inner end, and dropped a V4 cut there.
The M4 enclosure of that via, and the patch that the router adds for it, reached
to x = 73.416 um, into the gap in front of the supply pins and against the
obstruction. At the low macro an M5 track passes 2 nm from the centre of the
pins, and the router entered those pins along M4 from the channel instead.

Moving the high macro so that an M5 track passes through the centre of its pins
made it worse (table below). The router then dropped vias for neighbouring pins
onto the same M5 track, which shorted them to each other, and the via
enclosures still reached the supply pins. Pin alignment is therefore not the
remedy. These pins can only be entered straight along their M4 track, with the
via to another layer placed out in the channel.

Trials
------

Each trial re-ran only the detailed route of the same global route.

====================================================  =======
Detailed route from the same global route              Markers
====================================================  =======
as built                                               122
high macro 0.108 um east (M5 track on pin centre)      307
high macro 0.036 um west (M5 track on pin centre)      312
no V3 or V4 cut within 0.08 um of the pin column       0
no M3 or M5 metal within 0.08 um of the pin column     0
====================================================  =======

The cut keep-out was chosen, because it leaves M3 and M5 free to pass over the
pin column. It extends 80 nm on either side of the pins: on the inner side it
covers the gap up to the macro's obstruction, and on the outer side it keeps
the M4 enclosure of the nearest allowed via at least 69 nm clear of the pin.

Fix
---

The floorplan puts a V3 and a V4 routing obstruction over each macro's pin
column, over the full height of the macro (macro_pin_via_keepout = 0.08 um in
the partition's settings). Placement does not see it, so the netlist, the
placement and the tree came out as before.

========================  ==============  ==============
Partition, SS and FF      before          keep-out
========================  ==============  ==============
router markers            94 (267)        0
router passes             4               8
detailed route, wall      29 s            10 s
setup WNS at SS           +77.5 ps        +78.4 ps
hold WNS at FF            +5.5 ps         +5.5 ps
hold buffers              3.69%           3.69%
SLVT share                0.3%            0.3%
========================  ==============  ==============

The sign-off routing check then passed with no marker (see the partition
sign-off record).
