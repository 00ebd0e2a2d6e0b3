================================================
Run 14: exact and wrap reads of CHAINED (1.1)
================================================

Run 14 changes only the testbench of revision 1.1 (``eco/bench.patch``) and
adds the wrap run, at commit bf7031e. The RTL, the netlists and the layout of revision 1.1 are
those of run 13c, and nothing was rebuilt but the patched sources.

1. Cause
========

The bench of release 1.1 read ``CHAINED`` only while blocks were moving.
Each read was held to the window that the interface allows, between the
model's counts at the request and at the acknowledge, which is up to about
26 transfers wide in the workload run. Even the read at the end of the
workload run fell inside traffic, with a window of 26 transfers, since the
fetch port still moved after the bench stopped sending resolutions. A
counter off by a few could pass, and no run came near the wrap at 2^32
transfers.

2. Change
=========

* Every run ends, and the workload run follows its throughput window, with a
  read of ``CHAINED`` while ``fetch_ready`` is held low, so that no transfer
  falls inside the read and the value must equal the model's count. The run
  fails if no such read was made.
* ``make eco-wrap`` builds the workload run with ``TCF_CHAINED_WRAP``, which
  loads ``u_regs.chained_count`` with 0xFFFFFFF0 through the hierarchy eight
  cycles after the first core reset, before any chained transfer. The model
  counts on from the same value, every ``CHAINED`` check is taken modulo
  2^32 from it, and the run fails if the count never wrapped.
* ``make eco-wrap-selftest`` runs the same on a copy of the RTL whose counter
  stops at 0xFFFFFFFF, and passes only when that run fails with a wrong
  ``CHAINED`` read. Both targets are in the ECO's own checks and in CI.

The first self-test held bit 31 of the counter at zero instead. That copy
failed only at the reads before the 16th transfer, because 0x7FFFFFF0 and
0xFFFFFFF0 wrap onto the same low 31 bits, so the stalled reads at the end
matched. The counter that stops at its top fails every later read, and was
kept as the self-test's input.

3. Results
==========

The wrap run on the patched RTL (``build/eco1/checks/chained_wrap/run.log``)::

  INFO CHAINED loaded with fffffff0 at edge 19
  INFO CHAINED read 0000224f with the fetch port stalled at edge 10110, model count 8799
  INFO CHAINED read 00002a9a with the fetch port stalled at edge 12399, model count 10922
  BENCH PASS

Its self-test (``build/eco1/checks/chained_wrap_selftest/run.log``)::

  BENCH FAIL: edge 1322: CHAINED reads 15, expected 86 to 101 (request at edge 1296)

The sign-off checks of the bench ran on configuration tcf_eco1 with the new
bench (``signoff run signoff/tcf_eco1.toml --only
lock,design,bench,coverage,mutants,gatesim,faults``, 4 jobs, 19 min 38 s).
The figures are those of the release run.

=============================== ============================= =====================
Check                           Run 14                        Release 1.1
=============================== ============================= =====================
bench                           16 of 16 items                pass
coverage, lines and branches    99.7%, 98.9%                  99.7%, 98.9%
mutants                         29 of 30, 19 of 20 control    29 of 30, 19 of 20
gatesim                         24 of 24 items (830 s)        pass
faults                          4 of 4                        4 of 4
verdict                         SIGNOFF PARTIAL, 7 passed     SIGNOFF PASS
=============================== ============================= =====================

The power check takes its activity from the workload run, which now stalls
the fetch port for two reads, so power and IR drop were run again
(``--only power,ir``, 10 min 47 s): 124.03 mW, VDD 1.734% and VSS 1.419%,
against 124.1 mW, 1.734% and 1.419% in the release run.

4. Faults planted in scratch copies
===================================

The faults below were planted in scratch copies of the patched RTL, one at
a time, and run through the 12 bench runs and the wrap run with the
simulator, first with the bench of release 1.1 and then with the bench of
this run. They are not part of the project's checks. The runs are listed in
the order of ``design.json`` (workload, epochs, miss, fills, shadow, calls,
stalls, core_reset, reg_port, cases, random, restart), with F for a failing
run.

====================================== =========================== =========================== =====
Fault                                  Release 1.1 bench           Bench of run 14             Wrap
====================================== =========================== =========================== =====
none                                   all pass                    all pass                    pass
count starts at 1 after reset          F.....FFF.F.                FFFFFFFFFFFF                fail
two counted at a count of 100          ......F...F.                FFFFFFF.FFFF                fail
transfer lost at a count of 100        ....F.....F.                F...F.....F.                pass
``fetch_ready`` left out               ......F...FF                FFFF.FF.FFFF                fail
``fetch_source`` 2 counted too         ....F....FF.                ....F....FFF                pass
bit 31 held at 0                       all pass                    all pass                    fail
stops at 0xFFFFFFFF                    all pass                    all pass                    fail
====================================== =========================== =========================== =====

The lost transfer is lost only where the count stands at 100 in a cycle with
no transfer behind it, and ``fetch_source`` 2 occurs only in runs that take
blocks from the shadow map, so few runs catch either. The two faults of the
top bit can be seen only through the wrap run.

5. Not run
==========

* The reads during traffic keep the window of the interface. Only the
  stalled reads are exact.
* The wrap run forces an RTL register by name, so it runs on the RTL alone,
  not on the netlists, and it is not a bench run of sign-off.
* The planted faults above ran outside the project's checks, and none of
  them was added as a ``[[fault]]`` of tcf_eco1, since the release bench
  already failed on each of those that a bench run can see.
