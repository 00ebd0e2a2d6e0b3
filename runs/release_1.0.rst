===============================
Release 1.0 of Kaleidoscope-TCF
===============================

Release 1.0 is the design of run 12. Its layout was built by ``make signoff``
from a clean clone of commit d9d4a3b, and the release run was made by
``make signoff`` on the same clone at commit b86942e, whose changes since
d9d4a3b are the sign-off record (runs/signoff.csv) and the target's verdict
match. Neither change reaches the RTL, the constraints or the layout, so
the release run found the layout and the hand-off views up to date and ran
the own scripts and the whole sign-off run again. Release 1.0 is commit
a09dbcb, which adds this record (a clone of the repository carries no tag,
so the commit names the release).

1. Runs
=======

The two runs, their verdicts and their run times are given below.

============================================ ================== ============================== ========
Run                                          Flags              Verdict                        Time
============================================ ================== ============================== ========
``make signoff``, clean clone of d9d4a3b     (build) and        SIGNOFF PASS, 30 passed; own   23 min
                                             ``--record``       scripts passed                 and
                                                                                               3,736 s
``make signoff``, same clone at b86942e      ``--release``      SIGNOFF PASS, 31 passed; own   3,399 s
                                                                scripts passed; make exits 0
============================================ ================== ============================== ========

The release run applies the release bars, under which an open item fails.
Its report.json gives release true and no check left out. Its last lines:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcf: 31 passed; not applicable: frozen, antenna, levels
   signoff: SIGNOFF PASS tcf: 31 passed; not applicable: frozen, antenna, levels
   make signoff exit 0 after 3399 s

The record check held the release run's figures within 2% of those of the
recording run. The frozen check had nothing to judge (no ECO), antenna has
no rules in the kit, and levels had no hardened block.

2. Targets
==========

Every target of the specification against its figure in run 12 is given
below. Timing and power figures that involve the macros rest on their
typical-only views and estimated power, and are estimates there.

==================================== ================================= ===============================================
Target                               Specification                     Run 12
==================================== ================================= ===============================================
Core clock, setup at SS, 5% OCV      952 ps, slack at least 0          +40.7 ps (func), +230.4 ps (shift)
Hold at FF, 8 ps uncertainty         slack at least 0                  +9.7 ps
Register port                        5.0 ns, 2.5 ns budget             met in both modes
Demand lookups a cycle               at least 0.995                    1.000
Chained blocks a cycle               at least 0.995                    1.000
Demand hit to fetch address          at most 6 cycles                  5 cycles
Shadow search with payload           one cycle                         one cycle, met at SS
Outline                              2:1, 66%                          die 310.50 x 155.25 um (2.000:1), 66.25%
Die area                             at most 49,556 um2                48,205.1 um2
Routing layers                       signals M1 to M7                  nothing above M7
Static IR drop                       at most 3% a rail                 VDD 1.73%, VSS 1.42%
SLVT share                           at most 32% of instances          16.78%
Removed cells                        none                              none in any netlist or database
DRC                                  no class beyond a stock block's   none
LVS                                  clean                             passes
Mutants                              85% and 70%                       96.7% and 95.0%
Coverage                             90% lines and branches            99.7% and 98.9%
==================================== ================================= ===============================================

3. Hand-off views
=================

The views of run 12, from ``build/handoff/manifest.txt`` of the clean
clone (database sha256 89fd410f...aa43), are listed below. The GDS carries
the time it was written, so its checksum changes with every build; the
others repeat exactly.

========================== =========== ==================================================================
File                       Bytes       sha256
========================== =========== ==================================================================
gds/tcf.gds                140,849,206 4901dd80a6317a6d62e9df2214d775bfee719df6a821bf3096fdb4c42d7b328d
netlist/tcf.v              11,732,412  e68ec25cefbef13e1e269fd0b51a5283b0579f06a96f449e9360fea5113639a1
netlist/tcf_physical.v     20,429,365  1bc0fcf3d4328eee1bc2af57fedaf880a620ed459dec48a63a4b8f2059d1b3d6
spef/tcf_SS.spef           154,910,754 c4769dcc767b4811333f5c8691f8edbd3c7de3db3cd9cc635bf54a6a758121b0
spef/tcf_TT.spef           154,910,754 c4769dcc767b4811333f5c8691f8edbd3c7de3db3cd9cc635bf54a6a758121b0
spef/tcf_FF.spef           154,910,754 c4769dcc767b4811333f5c8691f8edbd3c7de3db3cd9cc635bf54a6a758121b0
sdc/tcf_func.sdc           270,416     1be040f395c81c23bbe16ed580001b028261fa530e3c9bf211712a584ed8321a
sdc/tcf_shift.sdc          269,491     356d6259dcfd589eb56fe6f844acaf98af56b05be2034f6e0991d85a733ac632
lib/tcf_SS.lib             1,391,460   3b653c244a0bc00fe007b8be689c22108bb93a2e002c8543cea700d388bca3ea
lib/tcf_TT.lib             1,411,266   e296c9c9d49a065ec150742ef85d9d7c6cccc75a3f8939ac1db2a274ab511af8
lib/tcf_FF.lib             1,408,903   d932fd2ba8f0dd3ba2ede21178edd5dfd0deb681098a78eea6b4992f76661106
lef/tcf.lef                89,937      94395ceeee511d0d894beaf076fd1e9f6b5cc13becc8c23c77230e9c894a0e8e
scan/tcf_scan.txt          902,408     8d6365a15ed64096598147ad9591803c3b1f32238095df8fcc486e3f07097466
audit/audit.txt            957         9241cb3f1af01d0d435ca3e9fc68a48b3248f02d9bea829a031a1fd3d8868224
========================== =========== ==================================================================

The three SPEF files are equal because the kit has one set of extraction
rules, which sign-off also uses for the slow and the fast corner. The LEF
and the three Liberty files are committed under ``lef/`` and ``lib/``, and
sign-off's rebuilt check found them equal to these.

4. GDS without timestamps
=========================

The GDS writer stamped the file with its write time, so that its checksum
changed with every build and could not be checked against the record
above. From commit 075c6ed the GDS is written without timestamps, which
changes only the header records of the file and no shape. The 1.0 GDS was
rebuilt once with it, from the same routed database (sha256
89fd410f...aa43, rebuilt by ``make route`` from commit a09dbcb):

========================== =========== ==================================================================
File                       Bytes       sha256
========================== =========== ==================================================================
gds/tcf.gds (commit        140,849,206 bb5fc0546c421269f46aad17b674d6e414e275f1e8932aae9944c96255a01bb5
075c6ed on)
========================== =========== ==================================================================

The two writers' files were shown to hold the same layout in two ways. A
GDS of the old writer, built from the same database in the same session
(4e0e2fba...d782, the size of the recorded one), and the GDS of the new
writer were compared with KLayout's ``strmcmp``, which found no difference
in cells, shapes, texts or instances (exit 0). Read record by record, the
two files hold the same 15,984,519 records, and only the 315 records that
carry timestamps differ: the library header (BGNLIB) and the 314 cell
headers (BGNSTR). Two builds with the new writer gave the same checksum.
Every other view of ``make handoff`` built again from that database equals
the table above byte for byte.

5. Open
=======

Two mutants survive (26 and 99, specification, section 17.3), and the
bench's known weaknesses are listed in section 17.4. The DRC deck ran on a
draw of 103 of the die's 512 windows of 10 um in each run. A drc check on
its own with another draw (``--seed 2``) on the same layout also passed. The macros have
typical-only timing views and estimated power.
