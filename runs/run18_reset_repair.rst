=====================================================
Run 18: release 2.1, the register-port reset repair
=====================================================

Run 18 builds release 2.1, the function of revision 1.1 with the repair of
the register-port reset (specification, section 22), as a functional ECO on
the routed database of release 2.0, which ``make compact`` rebuilds from the
released files bit for bit (sha256 00f0d8e0...a1e9). One ECO run was made,
and it is the layout of the release.

1. The fault
============

The core half of the register handshake took its reset from a synchroniser
of ``reg_rst_n`` on ``clk`` alone, and left reset two ``clk`` edges after the
pin rose. The ``reg_clk`` half clears its captured request only while its own
reset acts, from the third ``reg_clk`` edge after the pin falls. A request
captured on the edge just after the fall therefore stood until that third
edge. After a pulse over two ``reg_clk`` edges that rose less than about
1.2 ns after the second, the core half left reset first, synchronised the
stale request and performed it, while the register port was still in reset
and while the held words were being cleared.

The testbench of 2.1 shows it. Its reg_port run cuts a ``REGION`` write of
0x118, made while ``REGION`` holds 0x5A5, by a reset that falls 2.10, 2.37,
2.63 and 2.90 ns before the capturing edge and rises 0.2 to 4.7 ns after
the second edge, 40 cases in all. On the 1.1 RTL, which releases 1.0, 1.1 and
2.0 share in this part, 8 of them fail, in the simulator and in Verilator:

.. code-block:: text

   BENCH FAIL: edge 5415: REGION write cut by reg_rst_n (fall 2.10 ns before the capturing edge,
     rise 0.20 ns after the second edge): fetch_addr region 118 from edge 5325, REGION reads 118, expected 5a5
   BENCH FAIL: edge 5588: REGION write cut by reg_rst_n (fall 2.10 ns before the capturing edge,
     rise 0.70 ns after the second edge): fetch_addr region 118 from edge 5499, REGION reads 118, expected 5a5
   ...
   BENCH FAIL: 8 errors

The failing cases are those that rise 0.2 and 0.7 ns after the second edge,
at every fall point. The new region shows on ``fetch_addr`` four to five
``clk`` edges before the register port leaves reset.

2. The repair
=============

The core half now takes the OR of two synchronised resets: the pin's, as
before, which starts its reset, and a second two-stage synchroniser on
``clk`` of the ``reg_clk`` domain's own reset (``u_reg_reset_core_sync``),
which holds it until two ``clk`` edges after that domain has left reset, by
when the request is cleared. The new crossing has a max delay of one core
period in both modes and a synchroniser entry in configuration
tcf_compact_eco1. With the repair all 40 cases and all 12 runs pass.

Synthesis of the 2.1 RTL gave 73,694 cells with the macros and 18,181
registers, against 73,953 and 18,179 for 1.1. The cone step found the two
registers of the new synchroniser and took the three handshake registers
whose reset changes (``u_regs.u_request_sync``, ``u_regs.acknowledge``) as
changed. Their cones hold 11 cells and 13 nets. Synthesis gave another
structure to 7,271 other registers' cones, which the ECO leaves alone and the
equivalence proof settles.

The cells of the database changed as follows:

================================= ======= ==================================================
Cells                             Count   Kind
================================= ======= ==================================================
added, patch                      13      2 scan flip-flops
                                          (``u_reg_reset_core_sync``), 11 cone cells
                                          ``eco21_0`` to ``eco21_10``
added, repair                     0
removed                           3       gates of the old reset terms of the three
                                          handshake registers
resized, 2.0 cells                0
moved, 2.0 cells                  0
================================= ======= ==================================================

Two of the cone cells, a BUFx24 and a BUFx2, copy the buffering of the core
reset that the 2.1 netlist puts in front of the acknowledge's term, since
the cone step copies buffers as it finds them. The two flip-flops take leaf
``clknet_leaf_304_clk`` beside ``u_regs.read_data[11]`` and
``u_regs.read_data[6]``, 2.0 and 0.9 um away, and join scan chain 1 after
``u_regs.read_data[4]``, which grows from 1,208 to 1,210 flip-flops. The
detailed router left 53 violations after its first pass and none after the
second. The frozen check counts 66 nets rerouted, and ``make
compact-eco-nets`` takes them apart: 3 removed with the dead gates, 24 whose
pins the ECO changed (13 of them new), and 39 that the router moved, all
within 29.5 um of a new cell, none of them a clock net.

The ECO repeated from the same inputs at 8 threads gave the same database
byte for byte (sha256 dc8f0f05...8e97).

3. Checks
=========

The own scripts on the 2.1 layout all passed (``make
compact-eco-own-checks``), with the results below.

======================== ==============================================================
Script                   Result
======================== ==============================================================
cell-list audit          no removed cell in the 2.1 netlist, ECO netlist or DEFs
scan shift               16 chains, 18,181 flip-flops, longest 1,210, 3,694 cycles
four-state reset check   no control output unknown after reset
SLVT share               16.22% of instances
floorplan and scan check all targets met, on the 2.0 floorplan settings
pin table                equal to the 2.0 pin table
timing models            2,056 figures at SS and at FF within tolerance
wrap run of CHAINED      passes, and fails on a counter that stops at its top
equivalence              the ECO netlist equals the 2.1 RTL (37 s)
timed runs, reg_port     PASS at TT, FF and SS (``make compact-eco-timed-sim
                         TIMED_RUNS=reg_port``); after both resets the only
                         timing-check misses are on synchroniser first stages
======================== ==============================================================

The hand-off LEF equals ``lef/2.0/tcf.lef`` byte for byte. The Liberty models
are committed under ``lib/2.1``.

The two flip-flops and nine of the cone cells lie at the register port in
the lower left corner. The BUFx2 and BUFx24 that copy the core reset's
buffering lie on the way from the core reset register, at (101.6, 111.8)
um, to the acknowledge's gate, at (85.3, 91.8) and (18.1, 55.9) um
(``runs/layout_compact_eco.png``, the routed layout with the ECO's cells
framed, made by ``make compact-eco-picture``).

4. Sign-off
===========

``signoff run signoff/tcf_compact_eco1.toml --record`` on the layout of run
18, in the working folder at commit 904e0d6 with the figures recorded at
7d54264, gave SIGNOFF PASS with 31 checks passed in 93 min (record, antenna
and levels not applicable; record wrote 17 figures to ``runs/signoff.csv``).
Some lines of its report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 581 s
   PASS  crossings    7 of 7 items passed, 693 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  slack        36 of 36 items passed, 1272 s
   PASS  faults       6 of 6 items passed, 454 s
     reset_repair_reverted: caught by bench:run/test=reg_port,seed=9: BENCH FAIL: edge 5415:
     REGION write cut by reg_rst_n (fall 2.10 ns before the capturing edge, rise 0.20 ns after
     the second edge): fetch_addr region 118 from edge 5325, REGION reads 118, expected 5a5
   figures: ... setup_slack_ns=0.023926 hold_slack_ns=0.00879 ... power_mw=124.64 ...
   SIGNOFF PASS tcf_compact_eco1: 31 passed; not applicable: antenna, levels, record

The figures against those of 2.0:

======================== =============== ===============
Figure                   2.0, run 16d    2.1, run 18
======================== =============== ===============
setup, func, SS          +24.6 ps        +23.9 ps
setup, shift, SS         +257.7 ps       +256.8 ps
hold, FF                 +8.8 ps         +8.8 ps
power, workload run, SS  124.6 mW        124.6 mW
IR drop, VDD and VSS     1.784%, 1.762%  1.784%, 1.762%
placed cells             91,326          91,336
wire length              1,069,389 um    1,069,641 um
mutants, all and control 96.7%, 95.0%    96.7%, 95.0%
lines and branches       99.5%, 98.7%    99.5%, 98.7%
DRC, LVS                 0 (90 of 450    0 (90 of 450
                         windows), pass  windows), pass
======================== =============== ===============

The worst setup path runs from a bank 1 directory to ``u_lookup.d0``, which
no cell of the ECO is on. It is 0.7 ps below 2.0's worst path. Of the
ECO's nets, the router moved 39 nets beside its new cells, and none of
them was traced to this path. The surviving mutants are 26 and 99, as in
2.0. The DRC deck ran on 90 of the die's 450 windows, as sign-off draws
them, and another draw was not run on 2.1.

5. Not run or open
==================

- The other bench runs were not run with SDF delays on 2.1, only reg_port.
- The whole sign-off runs of tcf, tcf_eco1 and tcf_compact were not run
  again. Their configurations, sources and constraints did not change, and
  their databases rebuilt to the sums of their release records (the 1.1
  ECO ran again with the changed ``flow/eco.tcl``).
