======================================
Run 10: 2:1 die and the M7 grid straps
======================================

Run 10 took the frozen RTL of commit 3adb593 (the RTL of run 9) through the
whole flow on 8 threads with two changes of the flow: the die became the 2:1
rectangle around the frozen core, and the power grid joins its M6 and M8
straps through M7 straps instead of stacked vias. It was run to clear the two
DRC rules that run 9 left open, before the RTL changes of run 11.

1. Cause of the two DRC rules
=============================

A rebuild of run 9 from commit 3adb593 repeated its flow figures exactly
(setup +17.1 ps, hold +6.3 ps after routing). The two rules were then
looked up in its GDS with the deck's own expressions for M7.W.2 and
V6.S.1-2-3, run alone in KLayout. The 14 M7.W.2 markers are 14 M7
rectangles, each 306.1 um long and 0.266 um high, one under each M8 strap:

.. code-block:: text

   M7.W.2 14
      polygon: (2.198,7.94;2.198,8.206;308.302,8.206;308.302,7.94)
      polygon: (2.198,115.94;2.198,116.206;308.302,116.206;308.302,115.94)

Sign-off reports each marker at the centre of its rectangle, which is why
all 14 stood at x = 155.25 um. The record of run 9 took them for the macro
clock's wide wire, which is 0.16 um wide and breaks no width rule of M7.
Because M6 and M8 both run horizontally, the grid joined them by stacked
vias over their whole overlap. The M7 landing of such a stack is a
horizontal bar of M7, which the deck allows to be at most 640 nm wide
across. The V6 cuts of the same stacks were 0.288 um bars placed 34 nm apart
along the strap (via ``M7_M6widePWR1p152``, 4 rows by 950 columns), against
the deck's 45 nm.

2. Fix
======

M7 straps of 0.288 um, the length of the V6 bar cut, now run vertically on
M7 tracks every 10.752 um and join M6 and M8 where they cross them. V6 has
4 bar cuts in one column at a 0.078 um pitch, V7 21 by 4 square cuts at
0.078 um. The die is 310.50 x 155.25 um (section 14.1 of the specification).

3. Results
==========

The drc check was run on its own (``--only drc``) on the routed GDS of
run 10. It found no marker of any rule beyond those that stock blocks break:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 830 s
         fail pending/rule/M7.W.2: nothing fails under the pending row tcf:drc:rule/M7.W.2: remove the row
         fail pending/rule/V6.S.1-2-3: nothing fails under the pending row tcf:drc:rule/V6.S.1-2-3: remove the row
         note: the deck ran on 103 of the die's 512 windows; --seed draws others
         note: 66244 markers lie in 13 rules that stock blocks break too, and are not judged

Both pending rows were removed. Before and after:

====================== ============================ ============================
Figure                 Run 9 (rebuilt)              Run 10
====================== ============================ ============================
Die                    310.50 x 157.41 um (1.973:1) 310.50 x 155.25 um (2.000:1)
M7.W.2 markers         14                           0
V6.S.1-2-3 markers     11,358                       0
Setup WNS after route  +17.1 ps                     +52.4 ps
Hold WNS after route   +6.3 ps                      +6.0 ps
Utilisation, routed    65.75%                       66.08%
Macro clock slew       n/a                          53.3 ps (flow report)
====================== ============================ ============================

The IR drop of run 9's grid, by sign-off's ir check on the rebuilt layout,
is 1.576% on VDD (9.93 mV at a bank 1 directory macro) and 1.255% on VSS
(7.91 mV at an exit-table macro), against 3%. The grid of run 10 was not
run through the ir check. Run 12, with the same grid and the changed RTL,
gave 1.734% on VDD and 1.419% on VSS (runs/run12_signoff.rst). The macro clock nets are unchanged by both fixes, so no
before-and-after figure of their slew and insertion is given here.

4. What was not run
===================

Run 10 was not run through the other sign-off checks, since run 11 followed
with the changed RTL on the same flow. The deck ran on 103 of the 512
windows of 10 um, as sign-off draws them.
