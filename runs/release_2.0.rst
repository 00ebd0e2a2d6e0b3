===============================
Release 2.0 of Kaleidoscope-TCF
===============================

Release 2.0 is the compact derivative of revision 1.1: the RTL of 1.1
(``rtl/`` with ``eco/rtl.patch``, so ``ID`` reads 0x54430101), its
testbench, reference model and macro models, laid out anew on a die of
293.22 x 146.61 um (42,989.0 um2, 2:1), 10.8% less than the 48,205.1 um2 of
1.0 and 1.1 (specification, sections 14.7 and 21). Its layout is that of
run 16d (``make compact``, settings in ``flow/compact_settings.tcl``), and
its figures were recorded by the whole sign-off run of configuration
tcf_compact with ``--record`` on that layout (runs/signoff.csv, record of
run 16). The release run was made by ``make signoff`` on a clean clone of
commit 042a877, with an empty build folder and an empty HOME, which built
1.0, the 1.1 ECO and 2.0, ran the own scripts on each and the check of the
1.0 and 1.1 databases against their release records, and then ran the
sign-off command on the three configurations: tcf_compact with
``--release`` beside tcf, then tcf_eco1. Release 2.0 is the commit that
adds this record, which the README names. The commits between 042a877 and
it change documents and add the check of the 2.0 database against this
record (section 3); none reaches the RTL, the constraints or the layout
scripts.

1. Runs
=======

The runs of release 2.0, their verdicts and their times are given below.
The first is the recording run in the working folder (run 16d); the second
is the release run.

============================================ ============== ================================= =========
Run                                          Flags          Verdict                           Time
============================================ ============== ================================= =========
tcf_compact on run 16d, working folder at    ``--record``   SIGNOFF PASS, 30 passed; record   64 min
commit d227f0e                                              not applicable (it wrote 17
                                                            figures)
``make signoff`` on a clean clone of commit  tcf_compact:   tcf_compact: SIGNOFF PASS, 31     5,541 s
042a877, empty build folder and HOME,        ``--release``; passed; tcf: SIGNOFF PASS, 31     and
THREADS=4                                    tcf and        passed; tcf_eco1: SIGNOFF PASS,   12,238 s
                                             tcf_eco1:      32 passed; own scripts passed;
                                             (none)         make exits 0 after 296 min
============================================ ============== ================================= =========

The release run was started with ``SIGNOFF_GROUPS="tcf_compact,tcf
tcf_eco1"``, so that tcf_compact and tcf ran side by side and tcf_eco1
after them, which kept the runs well inside the machine's 47 GB of
memory.

The release run built everything from an empty build folder in 5,541 s:
1.0 to GDS 437 s, the hand-off views of 1.0 and of 1.1 with the ECO 1,812
s, the own scripts of 1.0 445 s, those of 1.1 495 s, the check of the 1.0
and 1.1 databases against their release records and its self-test 5 s,
2.0 to GDS 899 s, its hand-off views 877 s, and its own scripts with the
floorplan check's self-test 565 s. It then ran tcf_compact with
``--release`` beside tcf in 6,522 s, and tcf_eco1 after them in
5,701 s. The release bars apply to tcf_compact, under which an open
item fails, and its report.json gives release true and no check left out.
The last lines of the run (the figures lines shortened):

.. code-block:: text

   signoff: the sign-off runs took 12238 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_demand_lookups_per_cycle=1 ... setup_slack_ns=0.040748 hold_slack_ns=0.009656 ...
   SIGNOFF PASS tcf: 31 passed; not applicable: frozen, antenna, levels
   signoff: tcf SIGNOFF PASS tcf: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_demand_lookups_per_cycle=1 ... setup_slack_ns=0.040752 hold_slack_ns=0.009639 ...
   SIGNOFF PASS tcf_eco1: 32 passed; not applicable: antenna, levels
   signoff: tcf_eco1 SIGNOFF PASS tcf_eco1: 32 passed; not applicable: antenna, levels
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_demand_lookups_per_cycle=1 ... die_area_um2=42989 ... setup_slack_ns=0.024605 hold_slack_ns=0.008794 ...
   SIGNOFF PASS tcf_compact: 31 passed; not applicable: frozen, antenna, levels
   signoff: tcf_compact SIGNOFF PASS tcf_compact: 31 passed; not applicable: frozen, antenna, levels
   signoff: own steps failed: none

   real    296m18.969s
   make rc 0

Every figure of tcf_compact in the release run equals that of the recording
run, and the record check held the 19 recorded figures within 2%. The
recorded figures of tcf and tcf_eco1 equal those of the release records of
1.0 and 1.1 (setup +40.7 and +40.8 ps, hold +9.7 and +9.6 ps, 124.04 and 124.05
mW). The DRC deck of tcf_compact ran on 90 of the die's 450 windows and
found no violation; 64,468 markers of the 14 rules that stock blocks also
break were left unjudged, as the command does.

The same commit passed ``.ci/run`` on a second clean clone, run beside the
release run: 20 of 20 steps in 64 min, with a 2.0 database equal to the
release run's.

2. Targets and figures
======================

Every target of the specification against its 2.0 figure, from the release
run, with the figures of 1.1 and 1.0 beside it. Timing and power figures
that involve the macros rest on their typical-only views and estimated
power, and are estimates there.

==================================== ================================= ======================= ======================= =======================
Target                               Specification                     2.0                     1.1                     1.0
==================================== ================================= ======================= ======================= =======================
Setup at SS, func, 5% OCV            slack >= 0 at 952 ps              +24.6 ps                +40.8 ps                +40.7 ps
Setup at SS, shift                   slack >= 0 at 10 ns               +257.7 ps               +171.5 ps               +230.4 ps
Hold at FF, both modes               slack >= 0                        +8.8 ps                 +9.6 ps                 +9.7 ps
Register port                        5.0 ns, 2.5 ns budget             met in both modes       met in both modes       met in both modes
Demand lookups per cycle             >= 0.995                          1.000                   1.000                   1.000
Chained blocks per cycle             >= 0.995                          1.000                   1.000                   1.000
Demand hit to fetch address          <= 6 cycles                       5                       5                       5
Instances                            about 82,000 (estimate)           73,933 synthesized      73,933 synthesized      73,715 synthesized
                                                                       standard cells (the     standard cells          standard cells
                                                                       1.1 netlist); 91,326
                                                                       placed
Die area                             at most 43,000 um2 (2.0); at      42,989.0 um2            48,205.1 um2            48,205.1 um2
                                     most 49,556 um2 (1.0, 1.1)
Aspect                               2:1 (1.995 to 2.005 for 2.0)      293.22 x 146.61 um,     310.50 x 155.25 um,     310.50 x 155.25 um,
                                                                       2.000                   2.000                   2.000
Core area                            (none)                            41,731.6 um2            46,873.1 um2            46,873.1 um2
Utilisation                          66% for 1.0's outline; about      74.77%                  66.31%                  66.25%
                                     74% derived for 2.0 (section
                                     14.7)
Region density, routed (left         none planned above about 75%      77.2%, 71.0%, 68.5%     58.1%, 61.0%, 50.5%     57.0%, 61.0%, 50.5%
column, upper left, upper right)     (2.0)
Wire length                          (none)                            1,069,389 um            1,012,265 um            1,007,134 um
Power at SS, workload run            (none)                            124.64 mW               124.05 mW               124.04 mW
Routing layers                       signals M1 to M7                  nothing above M7        nothing above M7        nothing above M7
Static IR drop                       at most 3% a rail                 VDD 1.78%, VSS 1.76%    VDD 1.73%, VSS 1.42%    VDD 1.73%, VSS 1.42%
SLVT share                           at most 32% of instances          16.23%                  16.77%                  16.78%
Removed cells                        none                              none in any netlist or  none in any netlist or  none in any netlist or
                                                                       database                database                database
DRC                                  no class beyond a stock block's   none                    none                    none
LVS                                  clean                             passes                  passes                  passes
Mutants                              85% and 70%                       96.7% and 95.0%         96.7% and 95.0%         96.7% and 95.0%
Coverage                             90% lines and branches            99.5% and 98.7%         99.7% and 98.9%         99.7% and 98.9%
Port-register skew, clock-pin slew   (clocks check limits)             33.8 ps, 41.3 ps        19.5 ps, 34.8 ps        19.6 ps, 34.3 ps
Released databases                   1.0 and 1.1 rebuild bit for bit   00f0d8e0...a1e9 (new)   895ba2fa...1ac6         89fd410f...aa43
                                                                                               rebuilt                 rebuilt
==================================== ================================= ======================= ======================= =======================

The region densities are those of the specification, section 14.7, from
the routed DEF of each layout. The coverage of 2.0 is that of the 1.1
testbench of run 14, which also gives 1.1 these figures now; the 1.1
column gives those of its release run. The own scripts of the release run
passed on all three layouts: the cell-list audit (2.0: every netlist and
DEF, no removed cell), the scan shift simulation (2.0: 16 chains, 18,179
flip-flops, 3,688 shift cycles), the four-state reset check, the SLVT
share, the floorplan and scan check with each revision's own targets (2.0
with its self-test on 1.0's die), the pin table against the committed one,
the timing-model check (2,056 figures at SS and FF on each) and the wrap
run of ``CHAINED`` with its self-test (1.1 and 2.0).

3. Hand-off views
=================

The views of 2.0, from ``build/compact/handoff/manifest.txt`` of the
release run's clone (database ``build/compact/pnr/4_route.odb``, sha256
00f0d8e0...a1e9, the database of run 16d and of the CI run on a clean
clone of commit 042a877), are listed below. Every view of which run 16d's
sum had been noted (all but the audit view) equals it byte for byte, and
the LEF and the three Liberty files equal those committed under ``lef/2.0``
and ``lib/2.0``, as sign-off's rebuilt check holds. The three SPEF files are equal because the kit has one set of
extraction rules.

========================== =========== ==================================================================
File                       Bytes       sha256
========================== =========== ==================================================================
gds/tcf.gds                149,371,246 41805af8550d0d4420ccc6b183e50be583234ca54fd6f8ddc37d931c684e1703
netlist/tcf.v              11,837,424  d15b7b6c29d876f3a8cd13fd5987d4143dd11b917a9ca82bec0de06aa2f01b41
netlist/tcf_physical.v     19,412,994  66f81280a790b7a7d908959b45c325f9b4ce15e53e48c1eeeb40e5fa841c3ed5
spef/tcf_SS.spef           168,421,053 79a94edf35046bda2ec2abe380be2957cd72292eb2c7df2985396de28d9debd3
spef/tcf_TT.spef           168,421,053 79a94edf35046bda2ec2abe380be2957cd72292eb2c7df2985396de28d9debd3
spef/tcf_FF.spef           168,421,053 79a94edf35046bda2ec2abe380be2957cd72292eb2c7df2985396de28d9debd3
sdc/tcf_func.sdc           269,294     4fb5bc53ba9975c6168b66395c360f70f9fd141494e54f90659a742a2d18e246
sdc/tcf_shift.sdc          267,409     e29a8ac6b048b71af530889029a6f7ac3d57fcfd9a2eb3ff42a3f22055614747
lib/tcf_SS.lib             1,379,423   c4234c73f19a0ce5f82ee59431cebbef8fd66a7403b8fe61988cd5e289b12418
lib/tcf_TT.lib             1,379,575   18270d92f3a8ee2547518c14beac13f11149e2d7bcfe8e1fb6d502402a1f88a8
lib/tcf_FF.lib             1,384,736   cb8fc241730e7ba637b4ef993c0d7f54055d4f853b1c3bad0600a516b3519b1a
lef/tcf.lef                89,760      4a9b6c22e945cbda3faf1fa0714d0e72c7f18b5aeac869400696a24d6f49d687
scan/tcf_scan.txt          903,849     9dd7c3e622f73710980baeb6d2b79ff5bebed55a94378f35f0c98b729a4afcea
audit/audit.txt            1,018       8d873b26269dafafdc4e5a2c09634f741c9412fd14113c19f27d9e50b056ad11
========================== =========== ==================================================================

The database's sum is in ``runs/release_2.0_database.sha256``, against which
``make compact-release-check`` holds every later build of 2.0, in CI and in
``make signoff``; its self-test runs the comparison on a copy with one byte
appended and passes only if it fails there.

In the same clean build, the 1.0 database rebuilt to 89fd410f...aa43 and the
1.1 database to 895ba2fa...1ac6, the sums of their release records, and
every view of 1.0 and of 1.1 in its manifest equals its release record byte
for byte: 14 of 14 files each, the 1.0 GDS to bb5fc054...1bb5 (the writer
without timestamps).

4. Difference from 1.0 and 1.1
==============================

Release 2.0 has the function, ports, registers, clocks, resets and port
budgets of 1.1. What differs is the layout and every view that follows
from it:

===================================== =============================================================
Item                                  2.0 against 1.0 and 1.1
===================================== =============================================================
RTL, testbench, model, patches        those of 1.1, unchanged
netlist before layout                 the 1.1 netlist of ``make eco-synth`` (73,933 synthesized
                                      standard cells without the 20 macros), not a resynthesis
die                                   293.22 x 146.61 um (42,989.0 um2) against 310.50 x 155.25 um
                                      (48,205.1 um2): 17.28 um narrower, 8.64 um lower
core                                  288.90 x 144.45 um, 535 rows, against 306.18 x 153.09 um
macro band                            the same 20 macros, order, pairs and orientations, flush with
                                      the bottom edge; channels 7.344 um (8.400), logic column at
                                      the left 20.13 um (30.02)
utilisation, routed                   74.77% (66.25% and 66.31%)
pins                                  the same edges, layers and order, spread over the shorter
                                      edges (pin table ``doc/tcf_pins_2.0.rst``)
power grid                            the same layers, widths, pitch and offset; 14 ``VDD`` and 13
                                      ``VSS`` straps on M9 (14 of each on 1.0)
clock tree, scan chains, routing      built again; 16 chains as in 1.1
hand-off views                        all new: ``lef/2.0``, ``lib/2.0``, ``doc/tcf_pins_2.0.*``,
                                      and the views in ``build/compact/handoff``
configuration                         tcf_compact with the locked limits of the derivative (die at
                                      most 43,000 um2, 2:1)
===================================== =============================================================

The settings file holds every value that differs from 1.0, and only the
derivative's make targets hand it to the shared layout scripts, so that the
release run rebuilt the 1.0 and 1.1 databases to the sums of their release
records.

5. Open
=======

Two mutants survive (26 and 99, specification, section 17.3), and the
testbench's known weaknesses are listed in section 17.4; the testbench is
that of 1.1, locked for this job. The DRC deck runs on a draw of 90 of the
die's 450 windows; a second draw (``--seed 2``) on the 2.0 layout passed as
well (runs record of run 16). The macros have typical-only timing views and
estimated power. The timed gate-level runs (36 of 36 passed on the 2.0
netlist, run 16d) use maximum delays without derates and are not part of
``make signoff``.
