===========================================
Run 13: revision 1.1 as an ECO on run 12
===========================================

Run 13 builds revision 1.1 (the ``CHAINED`` counter and ``ID`` 0x54430101,
specification, section 20) as a functional ECO on the routed database of
run 12, which ``make route`` rebuilds from commit a09dbcb bit for bit
(sha256 89fd410f...aa43). Three ECO runs decided something. The figures
below are those of run 13c unless a row names another run.

1. Runs
=======

The table below lists the ECO runs in order, each with what it showed and
the change that followed.

====== =============================================== ===================================================
Run    Result                                          Change that followed
====== =============================================== ===================================================
13a    first complete ECO: 385 cells added, 155        timing reports of the patched registers before
       removed, none resized or moved; frozen check    and after; the frozen table's exceptions generated
       passes but for the 155 removed gates, which it  from the change record
       lists; 955 nets rerouted
13b    387 cells added and 946 nets rerouted; the      the new flip-flops named with escaped brackets,
       script differs from 13a only by an extraction   as every register read from a netlist is, so that
       before the patch, for the first timing report,  the scan view finds them
       and a few new cells were placed and sized
       otherwise; the hand-off scan view stops on
       chain 2, whose list names
       ``u_regs.chained_count[24]`` while the 1.0
       registers are named ``u_regs.dropped_count\[3\]``
13c    same layout as 13b; every own check, the        none
       hand-off views and the frozen check pass
====== =============================================== ===================================================

Run 13b, repeated from the same inputs, gave the same DEF and netlist byte
for byte, so the layout of the ECO repeats at the fixed thread count.

2. The change
=============

Synthesis of the patched RTL, with the block's script and settings, gave
73,953 cells with the 20 macros (73,933 standard cells, the sign-off
command's ``synth_cells``) and 18,179 registers, against 73,735 with the
macros (73,715 standard cells) and 18,146 for 1.0. The
cone step found 33 registers added and took the 32 read-data registers as
changed. Their cones hold 325 cells and 358 nets. Synthesis gave another
structure to 7,072 other registers' cones and three outputs, which the ECO
leaves alone and the equivalence proofs settle.

The cells of the database changed as follows:

================================= ======= ==================================================
Cells                             Count   Kind
================================= ======= ==================================================
added, patch                      358     33 scan flip-flops (``u_regs.chained_count``,
                                          ``u_regs.chained_transfer``), 325 cone cells
                                          ``eco1_0`` to ``eco1_324``
added, repair                     29      15 rebuffers, 12 slew buffers, 2 hold buffers
removed                           155     gates of the old read-data cone that drive
                                          nothing once it is rebuilt
resized, 1.0 cells                0       no threshold-voltage swap was needed
moved, 1.0 cells                  0
================================= ======= ==================================================

The goals of configuration tcf_eco1 take these counts as bounds:
``cells_added`` at most 387 (358 from the patch and 29 from the repair),
``cells_removed`` at most 155, ``cells_resized`` and ``cells_moved`` 0.

The new flip-flops take their clocks from nine leaves of the 1.0 tree
(``clknet_leaf_60_clk`` to ``clknet_leaf_69_clk``, four each and one on the
last), beside the 1.0 register nearest to each, 1.8 to 21.2 um away. They
join scan chain 2 after ``u_lookup.event_redirect``, which grows from 1,205
to 1,238 flip-flops. The legaliser moved 149 new cells over 12 rows, at most
48.3 um, because the rows round the register file in the lower left corner
are full. Timing after routing shows no cost from it (section 3).

The frozen check counts 946 nets rerouted. ``make eco-nets`` takes them
apart from the two DEFs:

=============================================== =======
Nets                                            Count
=============================================== =======
removed with the dead gates                     155
new, driven by a new cell                       387
1.0 nets whose pins the ECO changed             278
1.0 nets that the router moved, pins unchanged  126
total                                           946
=============================================== =======

The 278 nets with changed pins come from the ECO's own steps: 203 outputs
of 1.0 registers and of the ``fetch_ready`` port buffer that feed the new
cones, the nine clock leaves and the scan enable nets of the new
flip-flops, the scan link of chain 2 that now passes through them, the
nets that lost a reader to a removed gate, and the nets that the repair
buffered. Of the 126
nets that the router moved, 123 lie within 2 um of a new cell and all
within 10.9 um, and none is a clock net. They are the neighbours that the
router pushed aside to reach the new pins. The goal on ``nets_rerouted`` is
the 946 of this run.

3. Timing
=========

The sign-off runs of both configurations on this build give the worst
slack below, in both modes at SS and FF with 5% OCV. The 1.0 figures come
from its run beside 1.1's and equal run 12's, and the release run on a clean
clone (runs/release_1.1.rst) gave the same figures for both.

============================ ============ ============
Slack                        1.0          1.1
============================ ============ ============
setup, func, SS              +40.7 ps     +40.8 ps
setup, shift, SS             +230.4 ps    +171.5 ps
hold, func and shift, FF     +9.7 ps      +9.6 ps
============================ ============ ============

The worst setup paths of mode func at SS are those of 1.0, from the exit
table's macro into the return stack's clock-gate enables and from bank 1's
directory into the D0 word. The three worst of each revision are among
these four:

=========== =========== ======================================== ===========================================
1.0         1.1         Start                                    End
=========== =========== ======================================== ===========================================
+40.7 ps    +40.8 ps    ``u_exit_table.g_macro[3]`` read         ``u_return_stack.g_entry[8]`` clock gate
+45.6 ps    +44.4 ps    ``g_table[1].u_dir`` read                ``u_lookup.d0[18]``
+46.5 ps    +46.5 ps    ``u_exit_table.g_macro[3]`` read         ``u_return_stack.g_entry[6]`` clock gate
+46.7 ps    +45.5 ps    ``g_table[1].u_dir`` read                ``u_lookup.d0[24]``
=========== =========== ======================================== ===========================================

The directory paths lost 1.2 ps. No cell on them changed, so the loss is in
their wires, loads or coupling. Which change of section 2 causes it was not
traced.

The three worst hold paths at FF are the same shift paths in both, each
between two branches behind different clock gates:

=========== =========== ================================================ ================================================
1.0         1.1         Start                                            End
=========== =========== ================================================ ================================================
+9.7 ps     +9.6 ps     ``u_shadow.g_entry[7].key[36]``                  ``u_shadow.g_entry[18].key[38]``, scan input
+9.7 ps     +9.7 ps     ``scan_in[15]``                                  ``u_reg_port.reg_rdata[16]``, scan input
+10.2 ps    +10.2 ps    ``u_pred_queue.g_entry[7].checkpoint_q[3]``      ``u_fetch_out.queue[2][4]``, scan input
=========== =========== ================================================ ================================================

On the registers that the ECO added or rewired, the worst setup is +171.5 ps
from ``u_reg_port.address[9]`` to ``u_regs.read_data[30]`` (the same kind of
path read +230.4 ps to ``read_data[26]`` in 1.0), the worst hold +10.4 ps on
the new shift link from ``u_regs.chained_count[3]`` to
``chained_count[23]``. The ECO stage's own extraction read the new
endpoints at +149.6 ps setup and +22.6 ps hold before sign-off. The new
counter's paths start at ``u_regs.chained_transfer``, whose input from the
``fetch_ready`` port buffer had +175.1 ps there.

4. Power and IR drop
====================

Power and IR drop of the workload run at SS, from the same two sign-off
runs:

============================ ================== ==================
Figure                       1.0                1.1
============================ ================== ==================
power, workload run, SS      124.0 mW           124.1 mW
IR drop, VDD                 1.7337% (10.9 mV)  1.7337% (10.9 mV)
IR drop, VSS                 1.4192% (8.94 mV)  1.4192% (8.94 mV)
clock-pin slew, TT           34.3 ps            34.8 ps, on a new
                                                flip-flop
port-register skew, SS       19.6 ps            19.5 ps
wire length                  1,007,134 um       1,012,270 um
standard-cell area           12,712.9 um2       12,741.0 um2
============================ ================== ==================

The 0.1 mW of the new counter does not move the drop at the worst points,
which lie at macros on the bottom edge. The worst clock-pin slew is now
that of ``u_regs.chained_count[8]``, on a leaf that took four new
flip-flops, well inside the 60 ps limit.

5. Steps and times
==================

The ECO's steps, their make targets and their times in the release run on
a clean clone (runs/release_1.1.rst), from the times of the files that each
step wrote:

=================================== ====================== ==============
Step                                Target                 Time
=================================== ====================== ==============
patched copy of the sources         ``eco-sources``        1 s
synthesis of the patched RTL        ``eco-synth``          18 s
cones of the patch                  ``eco-route``          8 s
ECO on the routed database          ``eco-route``          39 s
GDS                                 ``eco-route``          64 s
hand-off views                      ``eco-handoff``        394 s
own checks                          ``eco-own-checks``     331 s
equivalence with the patched RTL    ``eco-equiv``          23 s proof
=================================== ====================== ==============

Inside the ECO stage, detailed routing took 7.7 s and the repairs 8 s. Most
of the rest goes to reading the Liberty files and the database.

6. Picture
==========

``runs/layout_eco.png`` is the routed layout of 1.1, from ``make
eco-picture``, with each added cell framed in yellow. The register file's
new logic sits in the lower left corner, where the register port enters,
and the transfer condition's cone near the fetch output queue under the
top edge.

7. Failed or not run
====================

Failed along the way, each fixed as section 1 states: the hand-off scan
view of run 13b; the first equivalence proof of the 1.1 netlist, which took
the hints of the 1.0 synthesis, found no relation between the registers and
ended undecided after 576 s, and passes in 23 s with the hints of the
patched RTL's synthesis; and the faults check of the 1.0 configuration in
the run beside 1.1's. With the ECO's build the build folder passed 3 GB, so
the copies that the faults check makes left out the routed netlists, and
two of the four 1.0 faults could not run. Each fault now names the netlists
that its check reads, and the faults check of 1.0 passes again (4 of 4, run
alone on the same build).

A second draw of DRC windows on the 1.1 layout (``--only drc --seed 2``)
passed. Not run: a comparison that holds the untouched wiring (the nets
that the router moved are recorded instead, as above), and a gate-level run
of the new counter with delays. The bench's checks of ``CHAINED`` accept any value between the
counts at the request and at the acknowledge, so a count off by a few
transfers would pass them, and no run reaches the counter's wrap.
