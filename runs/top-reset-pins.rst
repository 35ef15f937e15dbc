Unconstrained reset pins at the top
===================================

The gate check of the placed top failed on 16 unconstrained endpoints, the rst_core_n and
rst_tm_n pins of the eight partitions.

::

   gate: unconstrained endpoints: Warning: There are 16 unconstrained endpoints.
     u_port0/rst_core_n
     u_port0/rst_tm_n
     ...

Inside the partition each reset goes straight to the asynchronous reset pins of its reset
synchronizer, which have recovery and removal checks. The partition's timing view turns these
into a plain setup check against clk_core or clk_tm at the partition pin (setup_rising, with
no hold). At the top the reset ports have no clocked input delay, only the bound of 1,000 ps
from the port with hold left out, because they are asynchronous. The bound does apply to the
partition pins (report_checks shows 434 ps of slack to u_port0/rst_core_n), but check_setup
counts a pin with a setup check and no clocked arrival as unconstrained. It passes over pins
that have only recovery and removal checks, which is why the top's own synchronizers, fed
from the same port, are not listed.

The scan_in pins of the partitions were listed in an earlier view, written while the
partition's constraints left its scan ports untimed. The present view has setup and hold
checks on every scan_in pin against the chain's clock, and they pass.

Remedy
------

The view is at fault, not the constraints. The two reset pins of the partition's views should
carry recovery_rising and removal_rising checks, which is what the pins are. With a copy of
the present view changed only in those two pins, check_setup at the top finds no unconstrained
endpoint, and the path to u_port3/rst_tm_n is reported as a recovery check under the same
1,000 ps bound (685 ps of slack). The constraints of the top need no change: a clocked input
delay on the reset ports would make them synchronous inputs, which keep a hold check that the
asynchronous reset does not have.

The change belongs where the partition's views are written, after the timing model and for
each corner.
