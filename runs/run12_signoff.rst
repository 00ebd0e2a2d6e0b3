==================================
Run 12: make signoff, SIGNOFF PASS
==================================

Run 12 is the design of commit d9d4a3b built by ``make signoff`` from a
clean clone: the RTL of findings N1, R3 and B2 (commit 9483840), synthesis
without cells that have an arc from one output to another (commit 6246034),
the 2:1 die and the M7 grid straps of run 10. The build folder was empty at
the start.

1. The run
==========

``make signoff THREADS=8`` was first started with ``--record --release``.
It built everything to GDS, wrote the hand-off views and passed every own
script in 23 minutes (synthesis 0.5 min, floorplan to GDS 5.5 min, hand-off
7 min), and then the sign-off command refused the two flags together (they
must be run apart). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then
found the layout and views up to date, ran the own scripts again and the
whole sign-off run, in 3,736 s. Its last lines:

.. code-block:: text

   signoff: own steps failed: none
   signoff: SIGNOFF PASS tcf: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff exit 2 after 3736 s

The exit status of 2 came from the target itself, which compared the whole
verdict line with ``SIGNOFF PASS`` and so failed on a passing run. It now
matches the line's start (commit b86942e). The release run that followed is
recorded in runs/release_1.0.rst.

2. Sign-off checks
==================

Every check of the whole run, as report.json gives it, both modes (func and
shift) at SS, TT and FF:

=========== ======= ===============================================================
Check       Verdict Figure or reason
=========== ======= ===============================================================
lock        pass    2 of 2
design      pass    14 of 14, 12 bench runs
bench       pass    16 of 16; lookups 1.000 and chained blocks 1.000 a cycle, hit
                    to fetch 5 cycles
coverage    pass    lines 99.7%, branches 98.9%
mutants     pass    29 of 30 (96.7%), 19 of 20 control (95.0%); survivors 26, 99
gatesim     pass    24 of 24, synthesized and final netlists
size        pass    73,331 logic cells of 164,000 planned
equiv       pass    6 of 6, with scan_en = 0
rtl         pass    6 of 6, with scan_en = 0
structure   pass    7 of 7, 46 listed unread inputs
crossings   pass    6 of 6, 705 crossings
frozen      N/A     the configuration freezes nothing
placement   pass    utilisation 66.25%, taps within 30 um
macros      pass    15 of 15
grid        pass    7 of 7
routing     pass    0 opens, 0 shorts, 0 rule violations, nothing above M7
antenna     N/A     the kit has no antenna rules
power       pass    124.0 mW at SS on the workload run
ir          pass    VDD 1.734% (10.9 mV), VSS 1.419% (8.94 mV), limit 3%
drc         pass    no marker beyond the stock rules (63,161 stock markers not
                    judged), 103 of 512 windows
lvs         pass    7 of 7
corners     pass    11 of 11
parasitics  pass    3 of 3
slack       pass    36 of 36; setup +40.7 ps (func, SS), hold +9.7 ps (FF)
clocks      pass    16 of 16; clock-pin slew 34.3 ps, port-register skew 19.6 ps
electrical  pass    13 of 13
sdc         pass    21 of 21
constrained pass    19 of 19
exceptions  pass    3 of 3, 14 exceptions
rebuilt     pass    4 of 4, LEF and three Liberty models
levels      N/A     no macro is a hardened block with a gds and no netlist
goals       pass    6 of 6; die 48,205 um2, aspect 2.000
faults      pass    4 of 4
record      N/A     17 figures were written to runs/signoff.csv, not compared
=========== ======= ===============================================================

The own scripts of the same run all passed: the cell-list audit (no removed
cell in the synthesized netlist, the three layout netlists and the five
DEFs), the scan shift simulation (16 chains, 18,146 flops, 3,682 shift
cycles), the four-state reset check, the SLVT share (16.78% of 90,257 cells,
limit 32%), the floorplan and scan check (die 310.50 x 155.25 um, aspect
2.0000) and the timing-model check (2,056 figures at SS and FF, none
outside, resets within their bound).

3. Worst paths
==============

The three worst setup paths of mode func at SS, from the sign-off report:

======== ========================================== =========================================== =============================================
Slack    Start                                      End                                         Dominant part
======== ========================================== =========================================== =============================================
+40.7 ps ``u_exit_table.g_macro[3]`` read           ``u_return_stack.g_entry[8]`` clock gate    macro access 240 ps from a clock at 423 ps,
                                                    enable                                      and the clock gate's setup of 114 ps
+45.6 ps ``g_table[1].u_dir`` read                  ``u_lookup.d0[18]``                         macro access 240 ps, then 24 cells of
                                                                                                logic
+46.5 ps ``u_exit_table.g_macro[3]`` read           ``u_return_stack.g_entry[6]`` clock gate    as the first path
                                                    enable
======== ========================================== =========================================== =============================================

The three worst hold paths at FF are shift paths from one register's output
to the next register's scan input, each between two branches behind
different clock gates:

======== ============================================= =============================================== =====================================
Slack    Start                                         End                                             Dominant part
======== ============================================= =============================================== =====================================
+9.7 ps  ``u_shadow.g_entry[7].key[36]``               ``u_shadow.g_entry[18].key[38]``, scan input    capture clock 33 ps later than launch
+10.2 ps ``u_pred_queue.g_entry[7].checkpoint_q[3]``   ``u_fetch_out.queue[2][4]``, scan input         capture clock 30 ps later than launch
+11.1 ps ``u_pred_queue.g_entry[1].checkpoint_q[23]``  ``u_pred_queue.g_entry[10].checkpoint_q[20]``,  capture clock 32 ps later than launch
                                                       scan input
======== ============================================= =============================================== =====================================

4. Figures
==========

================================= ====================================================
Figure                            Run 12
================================= ====================================================
Power at SS, workload run         124.0 mW: macros 108.3 mW, clock 3.1 mW, leakage
                                  4.0 mW
Current a rail at SS              197 mA (124.0 mW at 0.63 V)
IR drop                           VDD 1.734%, VSS 1.419%
Clock insertion at SS, flops      331.3 ps earliest; port registers 358.2 ps on
                                  average, within 19.6 ps of it
Clock insertion at SS, macros     371.2 ps to 405.0 ps (spread 33.8 ps)
Clock skew at SS                  73.7 ps over flops and macros; 38.5 ps at the
                                  registers (sign-off)
Clock-pin slew at TT              34.3 ps (limit 60 ps)
Wire length                       1,007,134 um, 1,080,100 vias
Utilisation, routed               66.25%
Cells, routed                     90,257 logic and 91,187 physical
================================= ====================================================

The macro figures and the earliest flop come from OpenSTA on the hand-off
netlist and SPEF of run 12 at SS without the 5% derate, the others from the
sign-off report. The macros have typical timing views only, so their
insertion and every path through them are estimates, and the macros' power
is the Liberty's and the customer's estimates, as sign-off notes.

5. What was not run
===================

The DRC deck ran on 103 of the 512 windows of 10 um that sign-off drew. No
ECO stage was needed, as no check failed.
