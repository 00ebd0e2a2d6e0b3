=====================================
Run 8: first full pass at RTL freeze
=====================================

Run 8 took the frozen RTL (commit 35000c3, 80 shadow entries) from a fresh
synthesis to GDS. Synthesis gave 73,203 instances (73,183 cells and 20
macros), 18,141 registers and 160 clock gates.

The table below gives the flow's own figures at the slow corner for setup
and the fast corner for hold.

================= ======== ===================
Figure            Placed   Routed, extracted
================= ======== ===================
Setup WNS         +64.9 ps +47.9 ps
Setup TNS         0        0
Hold WNS          (ideal)  +6.0 ps
Cells             87,742   91,543 (2,798 taps)
Utilisation       65.1%    65.89%
SLVT share        14.2%    12.1%
Router violations n/a      0
================= ======== ===================

The outline was then frozen from this run, as the specification requires.
The routed standard cells with taps, tree and repair cells cover
12,626.0 um2 and the macros 18,258 um2. At 66% the core needs 46,794 um2,
and a 2:1 rectangle on whole rows of 0.27 um gives 567 rows:

================ ========================== ============
Outline          Size                       Area
================ ========================== ============
Core             306.18 x 153.09 um         46,873.1 um2
Die              310.50 x 157.41 um         48,875.8 um2
================ ========================== ============

The core sits 2.16 um inside the die on every side. The outline equals the
one that run 8 derived from its netlist, so run 9 used the same size as a
fixed setting.

A sign-off subset on the same layout before the outline was fixed failed
electrical on 37 clock-gate SE pins (slew over 320 ps on the scan_en tree,
whose case analysis hid it from the repairs) and 30 inputs without a port
buffer. Run 9 has both fixes.
