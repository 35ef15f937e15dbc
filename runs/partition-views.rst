Views of the routed partition
=============================

The views are written from the final database with ``make views``. Each timing
model comes from a session that loads one corner alone, on extracted wires, and
from a copy of the functional constraints without the set_driving_cell lines.
The abstract is written in the slow session.

=====================================  ============================================
View                                   File
=====================================  ============================================
timing model, SS 0.63 V 100 C          build/flow/emi_port/views/emi_port_SS.lib
timing model, FF                       build/flow/emi_port/views/emi_port_FF.lib
timing model, TT                       build/flow/emi_port/views/emi_port_TT.lib
abstract                               build/flow/emi_port/views/emi_port.lef
layout                                 build/flow/emi_port/final.gds
=====================================  ============================================

Timing models
-------------

Each model has the 1,093 signal pins and the two supply pins. The arcs differ by
corner as they should, which shows that no corner took another's library:

=====================================  =======  =======  =======
First table entry                      SS       TT       FF
=====================================  =======  =======  =======
rout_valid, clock to output rise       507 ps   348 ps   259 ps
rin_valid, hold against clk_core       252 ps   179 ps   138 ps
=====================================  =======  =======  =======

Abstract
--------

The abstract writer blocks each layer in use over the whole die, and the pins
with it. The first abstract therefore had a single obstruction over the die on
every layer from M1 to M6, which covered all 1,093 signal pins on M3 and M5.
The top's router could reach none of them without a short to the obstruction.

The view script now opens a window round each pin on its own layer. A window
is one spacing wider than the pin on either side (18 nm on M3, 24 nm on M5) and
one pitch deeper, to 0.252 um on M3 and 0.264 um on M5. The obstruction on
those layers is the die less the windows, so the partition's own wires near
the edge stay covered between the pins. The other layers stay blocked over the
whole die, and the supply pins on M6 stay under the M6 obstruction.

``make abstract-emi_port`` holds the abstract to the final DEF. It compares the
size with the die and every signal pin's layer and rectangle with the layout,
and looks for pins under an obstruction on their own layer and for layout
shapes on a pin layer that no obstruction covers, other than a pin's own wire.

::

   abstract 133.38 x 66.69 um, 1093 signal pins, 1093 on the south edge, 1107 obstructions, 0 exposed shapes
   abstract: PASS

======================================  ==========  ==========
Abstract against final.def              first       windows
======================================  ==========  ==========
size (133.38 x 66.69 um)                equal       equal
signal pins equal to the layout's       1,093       1,093
pins under an obstruction               1,093       0
obstruction rectangles                  12          1,107
uncovered shapes of other nets          0           0
======================================  ==========  ==========

An abstract opened along the whole edge strip instead left 916 wire and via
shapes of the pins' nets uncovered on M3 between the pins, which is why the
openings are held to windows.

Not checked: a route of the top to this abstract. The top's floorplan still
reads the floorplan-stage abstract (build/flow/emi_port/emi_port.lef), which
covers every pin.
