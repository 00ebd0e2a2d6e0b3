===========================================
Runs 6 and 7: utilisation and scan_en slew
===========================================

Run 6 (netlist of 06:07) added port buffers. It met setup (+16.0 ps) and hold
(+6.7 ps) after routing, but reached 67.1% utilisation against the 66%
target, because the netlist had grown and the 8% reserve for taps, tree and
repair cells was too small. Run 5 had measured 9,805 um2 of scan netlist
growing to 11,089 um2 routed, so the reserve became 13%. Four slew
violations came from one BUFx2 that drove the bank-1 directories' shared
write-data nets across 170 um: the rule that keeps hold cells off the
multiplexer-to-macro nets had been applied to those broadcast nets too, and
kept them unbuffered. The rule now covers only nets that reach one macro
pin.

Run 7 (netlist of 06:35) passed placement, grid, macros, routing and slack
(36 of 36 items) at sign-off, and failed electrical on two counts:

.. code-block:: text

   slew 0.334 ns > 0.32 on 15 ICG SE pins (the scan_en tree)
   port_buffers on scan_out[0], scan_out[1], scan_out[15]

The scan_en tree is held constant by case analysis, so the repairs skipped
it, and the chain reorder after the clock tree had reconnected three scan
outputs past their port buffers. The flow now repairs the case-analysis
ports after the clock tree and global route, and the reorder keeps the port
buffer.

================= ======== ========
Figure            Run 6    Run 7
================= ======== ========
Setup WNS, SS     +16.0 ps +43.8 ps
Hold WNS, FF      +6.7 ps  +7.2 ps
Utilisation       67.1%    65.8%
Cells             n/a      82,427
SLVT share        n/a      12.9%
Router violations 3        0
================= ======== ========
