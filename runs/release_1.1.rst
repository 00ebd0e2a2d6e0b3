===============================
Release 1.1 of Kaleidoscope-TCF
===============================

Release 1.1 is revision 1.1 of the block (the ``CHAINED`` counter at 0x020
and ``ID`` 0x54430101), built as a functional ECO on the routed database of
release 1.0 (run 12, commit a09dbcb). Its layout is that of run 13c. The
release run was made by ``make signoff`` from a clean clone of commit
39952ad, which built release 1.0 and the ECO from an empty build folder, ran
the own scripts on both, and ran the sign-off command on configuration tcf
and, with ``--release``, on configuration tcf_eco1, side by side. Release
1.1 is the commit that adds this record, which the README names.

1. Runs
=======

The runs of release 1.1, their verdicts and their times are given below.
The first two ran side by side in the working folder, the first recording
the figures of tcf_eco1. The third is the release run.

============================================ ============== ================================= =========
Run                                          Flags          Verdict                           Time
============================================ ============== ================================= =========
tcf_eco1 on run 13c, working folder at       ``--record``   SIGNOFF PASS, 31 passed; record   3,640 s
commit bcb2cc9                                              not applicable (it wrote 17
                                                            figures)
tcf beside it                                (none)         30 passed, faults 2 of 4 (see     3,640 s
                                                            below)
``make signoff`` on a clean clone of commit  tcf: (none)    tcf: SIGNOFF PASS, 31 passed;     1,856 s
39952ad, with THREADS=8                      tcf_eco1:      tcf_eco1: SIGNOFF PASS, 32        and
                                             ``--release``  passed; own scripts passed; make  3,960 s
                                                            exits 0
============================================ ============== ================================= =========

The release run built everything from an empty build folder in 1,856 s
(1.0 to GDS 337 s, the hand-off views of both revisions with the ECO 905
s, the own scripts of 1.0 282 s, those of 1.1 331 s), then ran both
sign-off configurations side by side in 3,960 s. It applies the release
bars to tcf_eco1, under which an open item fails, and its report.json gives
release true and no check left out. Its last lines:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcf_eco1: 32 passed; not applicable: antenna, levels
   signoff: own steps failed: none
   signoff: tcf SIGNOFF PASS tcf: 31 passed; not applicable: frozen, antenna, levels
   signoff: tcf_eco1 SIGNOFF PASS tcf_eco1: 32 passed; not applicable: antenna, levels
   make signoff exit 0

Every figure of both configurations in the release run equals that of its
run in the working folder. The record check held both within 2% of runs/signoff.csv (19
of 19 each). In the run beside the recording run, the faults check of tcf
could not run two of its four faults: with the ECO's build the build folder
had passed 3 GB, so the copies that the check makes lacked the routed
netlists that those faults read. Each fault of tcf now names them (commit
f1a9541); the faults check of tcf alone then passed 4 of 4, and so did the
release run. The target printed no tail of the two logs, because its
``tail`` took a count in a form that does not serve two files; the verdict
lines, which the target reads from the logs, were not affected, and the
count is given correctly from the commit of this record on.

A second draw of DRC windows (``--only drc --seed 2``) on the 1.1 layout
passed as well.

2. Targets and figures
======================

Every target of the specification against its 1.1 figure, from the
release run, with the 1.0 figure beside it:

==================================== ================================= ======================= =======================
Target                               Specification                     1.1                     1.0
==================================== ================================= ======================= =======================
Setup at SS, func, 5% OCV            slack >= 0 at 952 ps              +40.8 ps                +40.7 ps
Setup at SS, shift                   slack >= 0 at 10 ns               +171.5 ps               +230.4 ps
Hold at FF, both modes               slack >= 0                        +9.6 ps                 +9.7 ps
Register port                        5.0 ns, 2.5 ns budget             met in both modes       met in both modes
Demand lookups per cycle             >= 0.995                          1.000                   1.000
Chained blocks per cycle             >= 0.995                          1.000                   1.000
Demand hit to fetch address          <= 6 cycles                       5                       5
Instances                            about 82,000 (estimate)           73,933 synthesized      73,715 synthesized
                                                                       standard cells          standard cells
Outline                              2:1, 66%                          310.50 x 155.25 um      310.50 x 155.25 um
                                                                       (2.000:1), 66.31%       (2.000:1), 66.25%
Die area                             at most 49,556 um2                48,205.1 um2            48,205.1 um2
Routing layers                       signals M1 to M7                  nothing above M7        nothing above M7
Static IR drop                       at most 3% a rail                 VDD 1.73%, VSS 1.42%    VDD 1.73%, VSS 1.42%
SLVT share                           at most 32% of instances          16.77%                  16.78%
Removed cells                        none                              none in any netlist or  none in any netlist or
                                                                       database                database
DRC                                  no class beyond a stock block's   none                    none
LVS                                  clean                             passes                  passes
Mutants                              85% and 70%                       96.7% and 95.0%         96.7% and 95.0%
Coverage                             90% lines and branches            99.7% and 98.9%         99.7% and 98.9%
Frozen 1.0 layout                    ports, pins, pin order, outline,  kept; 387 added, 155    (none)
                                     placement, clock tree             removed, 0 resized, 0
                                                                       moved
ECO goals                            cells_moved 0, cells_resized 0,   met                     (none)
                                     added <= 387, removed <= 155,
                                     nets_rerouted <= 946
==================================== ================================= ======================= =======================

The own scripts of the release run passed on both layouts: the cell-list
audit (every netlist and DEF of each), the scan shift simulation (1.1: 16
chains, 18,179 flip-flops, 3,778 shift cycles), the four-state reset check
(1.1 on the patched RTL and testbench), the SLVT share, the floorplan and
scan check, the pin table of 1.1 against the committed one, and the
timing-model check (2,056 figures at SS and FF on each). The equivalence of
the 1.1 netlist with the patched RTL was also proved outside the release
run (``make eco-equiv``, 23 s), and the sign-off command's equiv and rtl
checks passed within it.

3. Hand-off views
=================

The views of 1.1, from ``build/eco1/handoff/manifest.txt`` of the clean
clone (database ``build/eco1/pnr/5_eco.odb``, sha256 895ba2fa...1ac6), are
listed below. A build of the same commit's layout in the working folder
gave every view and the database byte for byte equal, but the audit view.
That view holds the log of the audit's make, and in a fresh build folder
the log opens with the build of the approved cell list (6,129 bytes, as
here); where the list was already built it holds the audit lines alone (492
bytes). The audit lines are the same in both.

========================== =========== ==================================================================
File                       Bytes       sha256
========================== =========== ==================================================================
gds/tcf.gds                141,452,850 3ce633f8b053480f251043f4e9092ec4acaa749d46d5862c0aea22e59d708bc0
netlist/tcf.v              11,764,280  a472c03a942ebb5bbfe5b90eac1e7580f893741e55f44b8ca650c42652dc1d8d
netlist/tcf_physical.v     20,464,246  6ce7f3879669798ec633f25322885597113d8b246854ef8b30aa36b427a839ba
spef/tcf_SS.spef           155,615,036 1843abea7528bb094bd8c70c686b22296a75602d413b7b5f6939d8311bee86fd
spef/tcf_TT.spef           155,615,036 1843abea7528bb094bd8c70c686b22296a75602d413b7b5f6939d8311bee86fd
spef/tcf_FF.spef           155,615,036 1843abea7528bb094bd8c70c686b22296a75602d413b7b5f6939d8311bee86fd
sdc/tcf_func.sdc           275,216     89590122fa542dba5b470f976d9b274056ca3e8c422030f4962433232fb7e6bd
sdc/tcf_shift.sdc          269,491     8c932aad463ef10f7f44ba2af75bcb7ec92b2ba2db245275ec2d64d203b6c918
lib/tcf_SS.lib             1,391,265   0f2fbc123f480aea89bab84a6d84958c3551b81315238d6e76a19fcc0012245f
lib/tcf_TT.lib             1,411,556   ef28d3130210e1193534bcc2d7944ec7e811b1863efb96c3b031a283509f0dd2
lib/tcf_FF.lib             1,409,342   f0162b8caa900c14337732e1560c99b608a8e6fb157843b1dc2abbba58cfe62a
lef/tcf.lef                89,937      94395ceeee511d0d894beaf076fd1e9f6b5cc13becc8c23c77230e9c894a0e8e
scan/tcf_scan.txt          903,849     b16f51802e27926f31a423556b130aff426bcd7d6ec76fb1e4d59d64630049de
audit/audit.txt            6,129       931a2770b3bccdcba51917080f6ce2ccf129956464402abea88ba6efd17f04f4
========================== =========== ==================================================================

The LEF equals the 1.0 LEF (``lef/tcf.lef``), as the rebuilt check of
tcf_eco1 holds, and the three Liberty files equal those committed under
``lib/1.1``. The SPEF files are equal because the kit has one set of
extraction rules.

The 1.0 views of the same clean build equal the release record of 1.0 byte
for byte, the GDS to the checksum added there for the writer without
timestamps (bb5fc054...1bb5).

4. Difference from 1.0
======================

Revision 1.1 differs from 1.0 as follows. Nothing else changed.

===================================== ===============================================
Item                                  Change
===================================== ===============================================
RTL                                   ``eco/rtl.patch``: ``CHAINED`` at 0x020 and
                                      ``ID`` 0x54430101 in ``tcf_regs``, the
                                      transfer condition in ``tcf``
testbench                             ``eco/bench.patch`` and
                                      ``tests/cases/register_map_eco1.hex``: the
                                      counter checked in the workload, random,
                                      core-reset, register-port and calls runs, the
                                      new ID, 0x024 as the unmapped address
ports, pins, outline, LEF             unchanged (frozen check, rebuilt check)
cells                                 387 added (33 flip-flops, 325 cone cells,
                                      29 repair buffers), 155 removed, no 1.0 cell
                                      resized or moved
nets                                  946 rerouted (runs record of run 13)
clock tree                            unchanged but for 33 new sinks on nine leaves
scan                                  chain 2 of 1,238 flip-flops (was 1,205)
Liberty models                        ``lib/1.1``: 517 of the 565 pins carry other
                                      figures, since the mean clock arrival at the
                                      port registers moved from 358.2 to 358.6 ps
                                      at SS and the read path was rebuilt
===================================== ===============================================


5. Open
=======

Two mutants survive in both revisions (26 and 99, specification, section
17.3), and the testbench's known weaknesses are listed in section 17.4. The
checks of ``CHAINED`` accept any value between the counts at the request and
at the acknowledge, so a count off by a few transfers would pass them, and
no run reaches the counter's wrap. The DRC deck ran on draws of 103 of the
die's 512 windows. The macros have typical-only timing views and estimated
power, so the timing and power figures that involve them are estimates.
