=======================================
Run 4: first routed design at sign-off
=======================================

Run 4 (netlist of 05:26, 64 shadow entries) was the first run of the whole
flow by make: floorplan, placement, scan, clock tree, routing, post-route
repair. The flow's own figures were a setup WNS of +0.7 ps and a hold WNS of
+10.0 ps after extraction, 78,171 cells, 65.6% utilisation, 14.3% SLVT and no
router violation.

The sign-off command was then run on its DEF with every layout, timing and
logic check that needs no GDS (run folder signoff-trial1). Its verdict lines
were as follows.

=========== ======= ================================================
Check       Result  Finding
=========== ======= ================================================
placement   pass
grid        pass
macros      pass
routing     pass
parasitics  pass
corners     pass
slack       pass    setup +9.3 ps, hold +9.8 ps, func and shift, SS/FF
clocks      pass
sdc         pass
constrained pass
exceptions  pass
structure   fail    unread reg_wdata[31:12] not listed
crossings   fail    register-port crossings not listed
electrical  fail    17 slew pins, 116 ports without a buffer
=========== ======= ================================================

Two report lines show the electrical faults:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst rebuffer138/A 0.3804 ns (at most 0.32)
   fail port_buffers: 116 ports meet logic with no buffer or pad between

The slew came from repair buffers that the post-route repair left with a
long wire, and the ports from the flow leaving port buffers out. The flow
now buffers every port and repairs slew after the last timing repair, and
the sign-off configuration lists the register-port crossings (synchroniser
for the request and acknowledge levels, qualified for the held address,
write data and read data) and the reserved input bits.
