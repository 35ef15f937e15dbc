Internal wires inside the partition abstract's pin windows
===========================================================

The clean ``make signoff`` of release 1.0 (commit 8c32a7b) failed the partition's abstract
check on the partition laid out again on the scan budget split::

   abstract 133.38 x 66.69 um, 1093 signal pins, 1093 on the south edge, 1107 obstructions, 9 exposed shapes
   fail: net7342: M5 shape (57.888, 0.18, 57.912, 0.193) lies outside every obstruction
   fail: net7394: M5 shape (58.944, 0.26, 58.968, 5.4479999999999995) lies outside every obstruction
   abstract: FAIL (5)

The abstract opens a window round each pin, as wide as a wide shape's spacing on either side.
Two slew buffers' nets of the new layout run on M5 down to the south edge on the track beside a
pin, inside that pin's window, where the top's router could put a wire beside them. The earlier
layout had no internal metal there.

Fix
---

The view script now walks every signal net's wires and vias, and each shape on a pin layer that
reaches into a window gets an obstruction of its own. A pin's own net is left open where it
meets the pin's width. On the partition of commit 1c06888 this covered 15 shapes on M5 and 95
on M3 (most of them via landings already under the obstructions between windows), and the
check passed::

   abstract 133.38 x 66.69 um, 1093 signal pins, 1093 on the south edge, 1217 obstructions, 0 exposed shapes
   abstract: PASS

A first version that left a pin's own net open only where its shapes lay within the pin's width
covered the pin's own via landings too, and the check failed it on 419 pins whose obstruction
covered the pin.

Clean run of the branch
-----------------------

The Liberty views came out byte for byte as before. A ``make signoff`` from a clean checkout of
the branch (commit 46432e9) then gave::

   PASS signoff-emi_port (1245 s)
       SIGNOFF PASS emi_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS figures-emi_port (5 s)
   PASS abstract-emi_port (160 s)
   PASS scan-shift-emi_port (1 s)

The top, laid out again on the new abstract, missed in the flow's own final report:

==================================  =======================  =======================
Figure                              Release 1.0              On the new abstract
==================================  =======================  =======================
setup at SS, hold at FF             +19.2 ps, +10.4 ps       +3.6 ps, +10.6 ps
top flops, mean at SS               603.9 ps                 647.4 ps
spread of the top's flops at SS     53.4 ps                  153.1 ps
hold-buffer share                   6.64%                    10.65%
==================================  =======================  =======================

The routed tuning took one whole pad off the register chain in its first round and then fitted
the last pad to BUFx12f, the fastest of its list, which still left the registers at 634.5 ps
for 597.2 ps::

   tune: clk_core_registers_pad2 off, 69.0 ps
   tune: registers 12.6 ps from the target after whole pads
   tune: clk_core_registers_pad1 from BUFx4_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, 634.5 ps for 597.2 ps

The first round's figure for the registers comes from the wires before its changes were routed
again, and it missed by some 37 ps, so no second pad came off. The top's sign-off on this
layout was stopped before it ended. The tuning needs a round that takes a whole pad off or puts
one on when the last pad's fit misses by more than half a pad, before this abstract can be
released.
