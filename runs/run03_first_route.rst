===================================
Run 3: first route of the full flow
===================================

Run 3 took the netlist of 05:15 (64 shadow entries) through the clock tree
and detailed routing for the first time. Detailed routing ended with no
violation in 3.4 minutes, on M2 to M7 only.

The table below compares placement with the extracted result at the slow
corner.

================= ============ ==============
Figure            Placed       Routed, SS/FF
================= ============ ==============
Setup WNS         -29.4 ps     -72.0 ps
Setup TNS         -2,138 ps    -4,564 ps
Hold WNS          (ideal)      -8.8 ps
Cells             n/a          79,940
Utilisation       64.5%        65.9%
SLVT share        11.3%        14.7%
================= ============ ==============

The worst routed paths ran from the read data of exit-table macro 1 into the
enables of the return stack's clock gates (-72 ps), and from the same macro
to the address of the bank-1 directory macro 7 (-55.8 ps). A clock gate's
clock arrives 150 to 200 ps before that of the registers it feeds, and the
gate needs about 125 ps of setup, so same-cycle logic from SRAM read data
into a gate enable has little room. At placement the worst path was from
the shadow map's write key to an entry's clock-gate enable (-71 ps).

The flow gained a post-route timing repair, and run 4 met setup at the slow
corner with the same RTL structure. No hold cell was placed on the nets
between the bank multiplexers and the macro pins.
