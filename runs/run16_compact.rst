================================================
Run 16: the compact derivative on a 2:1 die
================================================

Run 16 lays out the 1.1 netlist (73,933 standard cells and 20 macros, the
synthesis of revision 1.1) on the outline of the compact derivative:
core 288.90 x 144.45 um, die 293.22 x 146.61 um (42,989.0 um2), derived in
the specification, section 14.7. The layout runs the block's scripts with
the settings of ``flow/compact_settings.tcl`` through ``make compact`` in
``build/compact``. Four runs decided something, all on the first outline
tried, which met the die goal.

1. Runs
=======

The table below lists the runs in order, each with what it showed and the
change that followed. The slack figures of the layout stages are the
flow's own at SS (ideal clocks at placement), and those of run 16d's
sign-off are the sign-off command's.

====== ======================================================= ================================================
Run    Result                                                  Change that followed
====== ======================================================= ================================================
16a    channel 7.344 um, left column 20.132 um, pins in        pins placed by port group within 1.0's regions
       1.0's order along each whole edge. Placed +56.3 ps,     rather than along each whole edge
       no global-route overflow; routed +26.2 ps and +9.2 ps
       hold, no router violation. The floorplan check failed:
       ``res_confirm_seq[0]``, pushed along by crowded
       neighbours, crossed the middle of the top edge into
       the fetch half
16b    trial of the band with channels of 6.72 um (left        none: the channel stays 7.344 um (section 3)
       column 24.50 um), floorplan and placement only. Placed
       -1.2 ps, no global-route overflow
16c    trial with channels of 6.0 um (left column 29.54 um).   none
       Placed +39.6 ps, no global-route overflow
16d    run 16a with the pins placed by group. Placed +48.7     the layout of release 2.0
       ps, clock tree +5.2 ps, routed +15.8 ps and +9.0 ps
       hold (flow), no router violation; floorplan check
       passes. Sign-off: +24.6 ps setup, +8.8 ps hold
====== ======================================================= ================================================

The worst setup path at each stage of the runs, at SS (flow timing, ideal
clocks at placement, sign-off timing for run 16d's last row):

====== ========================== ========== ===================================================
Run    Stage                      Slack      Path
====== ========================== ========== ===================================================
16a    placement                  +56.3 ps   ``g_table[3].u_dir`` (bank 0) to
                                             ``u_lookup.d2_read_word[52]``
16a    routing                    +26.2 ps   ``g_table[1].u_dir`` (bank 0) to
                                             ``u_lookup.d2_read_word[113]``
16b    placement                  -1.2 ps    ``g_table[6].u_dir`` (bank 1) to
                                             ``u_lookup.d2_read_word[13]``
16c    placement                  +39.6 ps   ``g_table[4].u_dir`` (bank 1) to
                                             ``u_lookup.d2_read_word[20]``
16d    placement                  +48.7 ps   ``g_table[3].u_dir`` (bank 0) to
                                             ``u_lookup.d2_read_word[110]``
16d    clock tree                 +5.2 ps    ``g_table[1].u_dir`` (bank 0) to ``u_lookup.d0[59]``
16d    routing (flow)             +15.8 ps   ``fetch_ready`` to ``u_fetch_out.out_block[41]``
16d    sign-off, func             +24.6 ps   ``g_table[2].u_dir`` (bank 0) to
                                             ``u_lookup.d2_read_word[86]``
====== ========================== ========== ===================================================

2. Shared scripts and the released databases
============================================

The layout scripts take every value that 2.0 changes by name, with 1.0's
value as the default (``setting NAME DEFAULT`` in ``flow/setup.tcl``), and
only the derivative's make targets name a settings file. After the change,
``make route`` rebuilt the 1.0 database and ``make eco`` the 1.1 database
to the sums of their release records:

.. code-block:: text

   89fd410f4ae7297e25c7641f765e58f815623f73d810886ed0155bd0b258aa43  build/pnr/4_route.odb
   895ba2fae7af50162a25c873b93c811a5c973eefd805ea65b2a9992e8fed1ac6  build/eco1/pnr/5_eco.odb

``make release-check`` compares both with ``runs/release_databases.sha256``
in CI and in ``make signoff``. Its self-test appends one byte to a copy of
the 1.0 database and passes only when the comparison fails there.

3. Channel width
================

Runs 16a to 16c placed the whole design with channels of 7.344, 6.72 and
6.0 um and routed it globally, so that the band's macro pins compete
with the logic for the tracks above the band. None left an overflowing
gcell edge. The global router's report of run 16a:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
   (extra iterations)
   Total          6301568       1668517           26.48%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (164.2, 95.8) (166.4, 98.0) um: 119% of what detailed routing can fill; 8.6% of the die is above 100%.

With no overflow at any of the three widths, the channel is set by the left
column, which holds the fill, miss and register logic of the plan at about
75% only when it is at least 20 um wide (the placer then put most of the
fill and miss logic in the upper region and shadow-map cells in the
column; runs record of run 17, section 2). The widest channel that leaves it so is
7.344 um, 0.50 vertical M5 and M7 tracks a pin of a data pair against 0.57
in 1.0. The placed slack of the three runs varies without a trend. Each
worst path runs from a directory into the D2 word.

4. First placement
==================

The first placement (run 16a) kept 1.0's placement settings. Its worst
setup paths at SS with ideal clocks were the bank 0 directory read into the
D2 word and a resolution input into D0:

.. code-block:: text

   Startpoint: g_table[3].u_dir.u_macro
   Endpoint: u_lookup.d2_read_word[52]$_DFF_P_
      239.8  239.8 ^ g_table[3].u_dir.u_macro/rd_out[2] (fakeram_256x64)
      ...  21 cells, the first four of them repeaters
      815.1   data arrival time
      56.3   slack (MET)
   Startpoint: res_target[31] (input port clocked by clk)
   Endpoint: u_lookup.d0_index[4]$_DFF_P_
      56.6   slack (MET)

1.0's watch list, the exit table's read into the return stack's clock-gate
enables and bank 1's directory read into the D0 word, did not show among
the 20 worst paths of the placement, nor among the 15 worst of the sign-off
run of run 16d. Both worst paths of 2.0 start at a bank 0 directory, whose
read data travel from the band's left part to the D2 and D0 words in the
middle, as in 1.0.

The congestion map of the placement (``layout_compact_congestion.png``)
shows the demand above the middle of the band, where both banks' address
and link buses meet the chain logic, and the density map
(``layout_compact_density.png``) shows the placer thinning the cells there.
In run 16d the tightest gcell moved to the mouth of bank 0's second data
channel (127.7 to 130.0 um, 29.6 to 31.9 um), at the pins of read-data bits
127:96, at 121% of what detailed routing can fill, with 10.0% of the die
above 100% and no overflow after the global router's extra passes. The
detailed router finished both routes with no violation, so the placement
settings stayed (specification, section 14.7).

5. Density by region
====================

Cell density of the regions of section 14.7 of the specification, placed
and routed, measured by ``scripts/region_density.py`` (cells with taps,
filler and decap out), beside the same regions of 1.0's outline:

=============== =========== =========== =========== ===========
Region          16d placed  16d routed  1.0 placed  1.1 routed
                                        (run 12)    (run 13c)
=============== =========== =========== =========== ===========
left column     72.2%       77.2%       53.9%       58.1%
upper left      66.7%       71.0%       57.9%       61.0%
upper right     65.6%       68.5%       48.5%       50.5%
=============== =========== =========== =========== ===========

The left column ends 1.7 points above its plan of 75.5%, because the tree,
the port buffers of the 276 translator pins and the repair grew there by
more than the 13% allowed. It routed with no violation.

6. Routed layout and sign-off
=============================

The layout of run 16d, 91,326 placed cells with 2,273 taps, routed with no
violation of the router and no antenna violation. ``make compact-handoff``
wrote its views, and every own script of the derivative passed on it: the
audit of every netlist and database, the scan shift through all 16 chains,
the four-state reset check, the SLVT share (16.23%), the floorplan and scan
check and its self-tests, the pin table against the committed one, the
timing models against flat timing (2,056 figures at SS and at FF, none
outside tolerance) and the equivalence proof of the routed netlist against
the 1.1 RTL (22 s).

``signoff run signoff/tcf_compact.toml --record`` then ran every check in
64 minutes on four jobs and wrote the figures of ``tcf_compact`` into
``runs/signoff.csv``. Its last line:

.. code-block:: text

   SIGNOFF PASS tcf_compact: 30 passed; not applicable: frozen, antenna, levels, record

The table below gives every check's figure, both modes at SS, TT and FF.

=========== ======= ===============================================================
Check       Verdict Figure or reason
=========== ======= ===============================================================
lock        pass    3 of 3
design      pass    14 of 14, the 1.1 sources
bench       pass    16 of 16; lookups 1.000 and chained blocks 1.000 a cycle, hit
                    to fetch 5 cycles
coverage    pass    lines 99.5%, branches 98.7%
mutants     pass    29 of 30 (96.7%), 19 of 20 control (95.0%); survivors 26, 99
gatesim     pass    24 of 24, synthesized and final netlists
size        pass    73,410 logic cells of 164,000 planned
equiv       pass    6 of 6, with scan_en = 0
rtl         pass    6 of 6, with scan_en = 0
structure   pass    7 of 7, 46 listed unread inputs
crossings   pass    6 of 6
frozen      N/A     the configuration freezes nothing
placement   pass    utilisation 74.77%, taps within 12.4 um
macros      pass    15 of 15
grid        pass    7 of 7, VDD over 14 and VSS over 13 M9 pins
routing     pass    0 opens, 0 shorts, 0 rule violations, nothing above M7
antenna     N/A     the kit has no antenna rules
power       pass    124.64 mW at SS on the workload run (macros 108.34 mW,
                    clock 3.21 mW, leakage 4.04 mW)
ir          pass    VDD 1.784% (11.2 mV), VSS 1.762% (11.1 mV), both at the exit
                    table's macros
drc         pass    258 rules, no violation
lvs         pass    0 shorts, 0 of 93,351 nets open, 567 ports labelled
corners     pass    11 of 11
parasitics  pass    3 of 3
slack       pass    36 of 36; setup +24.6 ps (func, SS), +257.7 ps (shift, SS);
                    hold +8.8 ps (FF, both modes)
clocks      pass    16 of 16; skew 60.0 ps, port-register skew 33.8 ps,
                    clock-pin slew 41.3 ps
electrical  pass    13 of 13
sdc         pass    21 of 21
constrained pass    19 of 19
exceptions  pass    3 of 3
rebuilt     pass    4 of 4: ``lef/2.0/tcf.lef``, ``lib/2.0/tcf_*.lib``
levels      N/A     no hardened block
goals       pass    6 of 6: die 42,989.0 um2 (at most 43,000), aspect 2.000
faults      pass    5 of 5
record      N/A     17 figures written to runs/signoff.csv
=========== ======= ===============================================================

The worst setup paths of the sign-off run, func at SS:

.. code-block:: text

   +24.6 ps  g_table[2].u_dir.u_macro -> u_lookup.d2_read_word[86]$_DFF_P_
   +24.7 ps  g_table[1].u_dir.u_macro -> u_lookup.d0[23]$_DFF_P_

and the worst hold path, FF in both modes, ``scan_in[15]`` into
``u_reg_port.reg_rdata[29]`` at +8.8 ps. Against 1.1 the worst setup slack
fell by 16.2 ps. Both worst paths run from bank 0's directories, in the
band's left part, to the D2 and D0 words above the middle, through the
denser rows of the upper left (71.0% routed against 61.0%).

The DRC deck runs on a draw of 90 of the die's 450 windows. A second draw
(``signoff run signoff/tcf_compact.toml --only drc --seed 2``) passed as
well, with the 64,994 markers of the 14 rules that stock blocks also break
left unjudged, as the command does.

The layout repeats: the clean clone of commit d227f0e that ran ``.ci/run``
built a 2.0 database equal to this one byte for byte (sha256 00f0d8e0...).

7. Timed gate-level runs
========================

``make compact-timed-sim TIMED_RUNS=all`` ran the 12 runs of the 1.1
testbench on the routed 2.0 netlist with SDF delays at TT, FF and SS:

.. code-block:: text

   TT workload: PASS in 75 s; timing checks: 564 violation(s), after 100000 ps: ...u_request_sync.first_stage$_DFF_P_ $setup x4
   FF workload: PASS in 80 s; timing checks: 333 violation(s), after 100000 ps: ...u_request_sync.first_stage$_DFF_P_ $setup x2
   SS workload: PASS in 76 s; timing checks: 1806 violation(s), after 100000 ps: ...u_request_sync.first_stage$_DFF_P_ $setup x5
   ...
   eco-timed-sim: 36 of 36 runs passed

The violations before 100 ns fall before both resets are over, as on 1.1,
and those after it are all at the first stage of the register-port request
synchroniser, which samples the asynchronous request as designed.

8. Not run
==========

The detailed route of runs 16b and 16c was not run, since their channel
widths were not taken. No second outline was tried, since the first met the
die goal with positive slack.

9. Release run
==============

The release run of 2.0 (run 16r), ``make signoff`` on a clean clone of
commit 042a877 with ``--release`` for tcf_compact, rebuilt run 16d's
database byte for byte and gave every figure above again; its record is
that of release 2.0 in this folder.
