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

Not run
-------

The Liberty views came out byte for byte as before. The top was not laid out again on the new
abstract, so the top's flow, sign-off and flat timing on it have not run.
