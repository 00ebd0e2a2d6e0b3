=================================================
Run 15: timed gate-level runs of revision 1.1
=================================================

Run 15 is the first run of the 1.1 testbench on the routed 1.1 netlist with
delays (``make eco-timed-sim``, specification, section 20.6). The layout is
that of run 13c. The runs found an unknown register state after power-up,
which a longer power-up pulse of the register-port reset removes (finding
T1), and a sampling point of the testbench that a netlist with delays does
not meet (finding T2). Run 15a has the first fix (commits 3e93820 and
8fc1c6a), run 15b both (commit 58dd631).

1. Set-up
=========

An SDF was written at each corner by OpenSTA from the hand-off netlist,
parasitics and functional constraints, in about a minute. Its worst slack at
the same time, without the derates of the constraints, is listed below with
the clock latency that sets the input delay of the wrapper.

========= ============ ============ =========================
Corner    Setup slack  Hold slack   ``clk`` latency
========= ============ ============ =========================
TT        +168.9 ps    +17.5 ps     231.5 to 317.6 ps
FF        +233.3 ps    +10.1 ps     184.2 to 256.2 ps
SS        +47.6 ps     +27.9 ps     314.9 to 426.6 ps
========= ============ ============ =========================

Every cell and macro of the netlist took its delays and checks from the SDF
(90,509 instances, no entry left unread, in the scratch runs that preceded the make
target). Each run compiles and annotates in about 3 s and simulates at about
200 cycles a second on two threads.

2. Power-up of the register port (T1)
=====================================

The testbench of release 1.1 released ``reg_rst_n`` 6 ``clk`` cycles
(5.7 ns) after power-up, across one rising edge of ``reg_clk`` at 3.8 ns.
The reset synchroniser of the register port raised its reset after the
edge of 8.8 ns, and the request flip-flop took its reset value only at the
edge of 13.8 ns. The core half of the handshake had left its reset at about
7 ns and the core before 13.8 ns, so the core sampled an unknown request and
wrote unknown values into ``CONTROL`` and the other registers. In the RTL an
unknown condition takes the else branch, which hides it, and the zero-delay
netlist runs of sign-off passed as well. With that pulse the timed runs
passed at TT and FF (but calls at TT, section 3), and at SS 11 of the 12
runs failed::

  BENCH FAIL: edge 109: CONTROL reads 0000000X
  BENCH FAIL: edge 4162: watchdog: no commit for 3000 cycles

The integration notes and the interface specification now ask for a
power-up pulse over at least four rising edges of ``reg_clk``, and the 1.1
testbench powers up that way. The same 12 runs then pass at SS.

3. Sampling point of the calls run (T2)
=======================================

In run 15a the calls run fails at TT only. Its bank-conflict monitor samples
the fetch outputs at the falling edge of ``clk``. At TT ``fetch_seq`` and
``fetch_addr`` settle at 361 to 419 ps after the edge and ``fetch_valid`` at
455 to 564 ps, so the monitor pairs values of two cycles, finds no cycle
without a chained block, and measures fewer blocks a cycle::

  INFO calls: 0.834 blocks a cycle, 0 redirects, 0 cycles without a chained block, ...
  BENCH FAIL: edge 6027: calls: 0.834 chained blocks a cycle net of bank conflicts, limit 0.995

The run passes at TT with a 2.0 ns clock (``+period_ns=2.0``) and at SS and
FF, where the outputs settle on the same side of the falling edge. In run
15b the monitor takes the outputs at the rising edge that ends each cycle,
as the back end does, under the cycle's number as it stood at the falling
edge. On the RTL the 12 runs then print the same throughput lines as before,
and in the timed runs calls passes at every corner::

  INFO calls: 0.834 blocks a cycle, 0 redirects, 500 cycles without a chained block, 500 of them lost to lookups on the chain's bank, 1.000 net of them

4. Results
==========

The table below gives the result of each run at SS with the one-edge
power-up pulse of the release testbench, with the testbench of run 15a (the
four-edge pulse) and with that of run 15b (the four-edge pulse and the
monitor of section 3). The one-edge set ran on a copy of the patched sources
with the old power-up sequence (``ECO_SRC`` and ``TIMED_DIR`` pointed at the
copy, ``TIMED_CORNERS=SS``). Runs 15a and 15b took 21 min 13 s and 21 min
28 s with the corners side by side (``make eco-timed-sim TIMED_RUNS=all
TIMED_SIM_THREADS=2``). The slowest run is restart, at about 5 minutes.

============ ========== ========== ========== ========== ========== ========== ==========
Run          SS, one-    15a TT     15a FF     15a SS     15b TT     15b FF     15b SS
             edge pulse
============ ========== ========== ========== ========== ========== ========== ==========
workload     fail       pass       pass       pass       pass       pass       pass
epochs       fail       pass       pass       pass       pass       pass       pass
miss         fail       pass       pass       pass       pass       pass       pass
fills        pass       pass       pass       pass       pass       pass       pass
shadow       fail       pass       pass       pass       pass       pass       pass
calls        fail       fail       pass       pass       pass       pass       pass
stalls       fail       pass       pass       pass       pass       pass       pass
core_reset   fail       pass       pass       pass       pass       pass       pass
reg_port     fail       pass       pass       pass       pass       pass       pass
cases        fail       pass       pass       pass       pass       pass       pass
random       fail       pass       pass       pass       pass       pass       pass
restart      fail       pass       pass       pass       pass       pass       pass
passed       1 of 12    11 of 12   12 of 12   12 of 12   12 of 12   12 of 12   12 of 12
============ ========== ========== ========== ========== ========== ========== ==========

After both resets, the only timing-check violations are the setup and hold
checks of ``u_regs.u_request_sync.first_stage``, the first stage of the
synchroniser that takes the asynchronous register-port request into the
``clk`` domain, at up to six reads a run.

The sign-off checks of the bench ran again on configuration tcf_eco1 with
the testbench of run 15b (``--only
lock,design,bench,coverage,mutants,gatesim,faults``, 4 jobs, 21 min 40 s),
and power and IR drop beside them (``--only power,ir``, 10 min 8 s), since
the workload run starts later. The testbench of run 15a gave the same
figures in the same checks.

=============================== ============================= =====================
Check                           Run 15                        Release 1.1
=============================== ============================= =====================
bench                           16 of 16 items                pass
coverage, lines and branches    99.5%, 98.7%                  99.7%, 98.9%
mutants                         29 of 30, 19 of 20 control    29 of 30, 19 of 20
gatesim                         24 of 24 items (913 s)        pass
faults                          4 of 4                        4 of 4
power, workload run, SS         124.05 mW                     124.1 mW
IR drop, VDD and VSS            1.734%, 1.419%                1.734%, 1.419%
=============================== ============================= =====================

Run 15r is ``make signoff`` on a clean clone of commit 2e5ed55, which
carries the testbench of run 15b. It rebuilt both layouts, passed every own
script on each (the wrap run and its self-test among them) and gave the
verdicts below in 89 min 22 s (1,845 s of build and own scripts, 3,517 s of
the two sign-off runs side by side). No lock folder lay beside the clone,
so the lock check was not applicable.

=========== ============================================ ==================================
Config      Verdict                                      Figures
=========== ============================================ ==================================
tcf         SIGNOFF PASS, 30 passed                      setup +40.7 ps, hold +9.7 ps,
                                                         124.04 mW, record 19 of 19
tcf_eco1    SIGNOFF PASS, 31 passed, frozen among them   setup +40.8 ps, hold +9.6 ps,
                                                         124.05 mW, record 19 of 19
=========== ============================================ ==================================

5. Not run
==========

* The macros have typical timing only, and their checks act only as
  reports.
* The SDF carries the maximum delays and none of the derates of the
  constraints. The minimum delays were run once, in a scratch run, on the
  workload run at TT, which passed.
* The wrap run of ``CHAINED`` needs the RTL hierarchy and was not run on
  the netlist.
* The timed runs are not in CI. The workload run at the three corners takes
  2 min 12 s, and every run at the three corners 21 min.
