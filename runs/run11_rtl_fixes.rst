=====================================
Run 11: RTL of findings N1, R3 and B2
=====================================

Run 11 took the RTL of commit 9483840, which fixes review findings N1, R3
and B2, through the flow of run 10 (2:1 die, M7 grid straps, scan-in port
buffers kept) on 8 threads. Synthesis gave 74,230 cells (18,146 registers),
1,027 more than the frozen RTL, and met its estimate of 952 ps with 3 ps to
spare. Run 11 was rebuilt a second time from a clean clone of commit
f0d73e0 on 4 threads, and gave the same routed netlist, SPEF, SDC, LEF and
scan views (equal sha256 in the hand-off manifest).

1. Flow and sign-off subsets
============================

The flow's own figures are below, with the sign-off checks that were run on
the layout on their own (``--only``).

======================== ========================================
Figure                   Run 11
======================== ========================================
Setup WNS, placed        +37.8 ps
Setup WNS, routed        +37.8 ps (flow), +47.8 ps (sign-off, SS)
Hold WNS, routed         +10.2 ps (flow), +9.8 ps (sign-off, FF)
Cells, routed            93,505 (2,798 taps)
Utilisation, routed      66.15%
SLVT share               15.82%
Wire length              1,012,055 um, 1,088,951 vias
======================== ========================================

The checks slack (36 of 36), electrical (13 of 13), clocks (16 of 16),
placement, macros, grid, routing and faults (4 of 4) passed. The die goals
passed (48,205.1 um2, aspect 2.000). The record check failed because
runs/signoff.csv had no row yet, and the bench goals had no figure, since
the bench was not part of that run.

2. Timing models
================

The hand-off views of run 11 were checked port by port against flat timing
(``make timing-model-check``). It failed on three causes.

- ``rst_n`` and ``reg_rst_n``: the models' recovery arcs counted clock
  latency, which the SDC's latency-free bound of 952 ps leaves out, and were
  up to 334 ps optimistic at SS. The models now carry no arc on the resets,
  and the check holds the bound in flat timing instead (437 ps and 470 ps of
  slack at SS).
- ``scan_in`` holds of the layout of commit 3adb593: chains reordered after
  the clock tree had bypassed the scan-in port buffers. Run 11 keeps them,
  and its hold figures lie within 0.3 ps of flat timing.
- ``fill_valid`` setup, rise: 51.6 ps in the SS model against 58.1 ps flat
  (2.6 ps allowed), and 11.8 against 14.3 ps at FF. The latest flat path
  runs through the arc from the CON output to the SN output of a full adder
  (FAx1), which the model writer leaves out, and the model's figure equals
  the next latest path within 0.01 ps.

The last is fixed at its cause in run 12: synthesis no longer uses cells
with an arc from one output to another (FAx1 and HAxp5, found from the
Liberty by the cell-list script). Run 11 had 41 FAx1 cells and no HAxp5.

3. What was not run
===================

Run 11 had no whole sign-off run. DRC, LVS, power and IR drop, gate-level
simulation, equivalence and the function checks were left to run 12.
