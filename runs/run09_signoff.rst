============================================
Run 9: frozen outline and whole sign-off run
============================================

Run 9 took the frozen RTL (commit 35000c3, 80 shadow entries) through the
whole flow on the frozen outline (core 306.18 x 153.09 um, die 310.50 x
157.41 um): floorplan 20 s, placement 2.2 min, clock tree 2.3 min, routing
4.8 min and GDS 1.7 min on 4 threads. Global routing ended with no overflow,
and detailed routing with no violation.

The flow's own figures were as follows.

================= ======== ===================
Figure            Placed   Routed, extracted
================= ======== ===================
Setup WNS, SS     +38.9 ps +17.1 ps
Setup TNS         0        0
Hold WNS, FF      (ideal)  +6.3 ps
Cells             n/a      91,538 (2,798 taps)
Utilisation       64.9%    65.75%
SLVT share        11.3%    12.9%
Hold cells        n/a      2,128, none on the loop's address and enable nets
================= ======== ===================

1. Sign-off
===========

The whole sign-off command was then run on the layout (DEF and GDS of run 9,
with the synthesized netlist), from a clean clone of commit d0c751f, in both
modes (func and shift) at SS, TT and FF. The verdict of each check is given
below. The lock check found no locked folder beside that clone and is run by
CI instead, and the mutant check of this run used the bench of that commit
(the bench of commit 998effd was measured by a run of its own, see
section 2).

=========== ======= =====================================================
Check       Result  Figure or finding
=========== ======= =====================================================
design      pass
bench       pass    12 runs; FIGUREs 1.000, 1.000 and 5
coverage    pass    lines and branches over 90%
gatesim     pass    24 of 24 items, synthesized and final netlists
size        pass    72,832 of 164,000 planned cells
equiv       pass
rtl         pass
structure   pass
crossings   pass    register-port synchroniser and qualified data
placement   pass
macros      pass
grid        pass
routing     pass    no router marker, open or short
power       pass
ir          pass
lvs         pass
parasitics  pass
corners     pass
slack       pass    setup +14.6 ps (func, SS), hold +6.2 ps (FF)
clocks      pass    clock-pin slew and port-register skew
electrical  pass    13 of 13 items
sdc         pass
constrained pass
exceptions  pass
drc         fail    M7.W.2 (14) and V6.S.1-2-3 (11,358)
=========== ======= =====================================================

The two DRC report lines:

.. code-block:: text

   fail rule/M7.W.2: 14 of 'Max. horizontal width of M7 : 640nm' at (155.25, 94.47) in tcf,
        (155.25, 100.26) in tcf, (155.25, 121.86) in tcf and 11 more; stock blocks have none
   fail rule/V6.S.1-2-3: 11358 of 'Min. spacing between V6 : 45nm' at (218.36, 94.51) in tcf,
        (221.58, 94.43) in tcf, (220.29, 94.43) in tcf and 11355 more; stock blocks have none

The deck ran on 103 of the die's 512 windows of 10 um. The M7 markers stand
in one column at x = 155.25 um, above the exit-table macros, where the clock
net of the lower macros runs on M7 with the wide-wire rule that keeps its
slew low. That rule is wider than M7's maximum of 640 nm. The V6 markers lie
in the via arrays that join the M6 straps to M7 under the M8 straps: their
cuts stand closer than 45 nm. The first fix is a wide-wire rule of at most
640 nm on M7, and the second a wider cut pitch for the M6 to M7 connection
of the grid. Neither was tried in this session. Both stand in the pending
list with their counts.

2. Mutants
==========

The mutant check was run on its own for each state of the bench.

================== ================ ================ =========
Bench              All modules      Control logic    Run
================== ================ ================ =========
tree of 06:34      21 of 30 (70%)   11 of 20 (55%)   mutants1
commit fb059e7     23 of 30 (77%)   12 of 20 (60%)   mutants2
commit 998effd     27 of 30 (90%)   18 of 20 (90%)   mutants3
================== ================ ================ =========

The bars are 85% and 70%, so the bench of commit 998effd meets both. The
five survivors are listed in the specification's sign-off section.

3. What was not run
===================

The sign-off run of this record did not include the lock check, which CI
runs, and was not repeated after the bench of commit 998effd, whose bench,
coverage and mutant checks CI repeats. No ECO was run.
