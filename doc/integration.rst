==========================================
Kaleidoscope-TCF integration notes
==========================================

Kaleidoscope-TCF is the translation-cache fetch unit of one core. It sits
between the back end's branch resolution, the host instruction cache and the
translator, and it is delivered as one flat hard block, ``tcf``, on ASAP7.
These notes state what the chip around it must provide and what it gets. The
port-level behaviour is specified in the Kaleidoscope-TCF interface
specification, and the design itself in the Kaleidoscope-TCF specification.

1. Clocks
=========

The block has two clocks and no generated or divided clock. Both must run
during reset, because every flip-flop is reset synchronously. The table below
gives their figures in each mode.

============= ============= ============= ====================================
Clock         Mode func     Mode shift    Notes
============= ============= ============= ====================================
``clk``       952 ps        10 ns         core clock, all logic but the
                                          register-port capture
``reg_clk``   5.0 ns        10 ns         register port, asynchronous to
                                          ``clk``
============= ============= ============= ====================================

The constraints use 30 ps of setup uncertainty on ``clk``, 150 ps on
``reg_clk`` and 8 ps of hold uncertainty on both. In mode ``shift``,
``scan_en`` is held at 1, and in mode ``func`` at 0. The only crossing
between the two clocks is the register handshake inside the block.

Each clock pin drives the root buffer of the block's own tree, which the
chip's tree must treat as a sink with the insertion delay below. The figures
are the minimum and maximum clock tree paths of the committed 1.0 timing
models (``lib/``, the hand-off of section 9.1) for a rising edge of 0 ps on
the pin, and the pin capacitance is that of the SS model. A slower edge adds
to them, at SS about 20 ps for ``clk`` at 80 ps. Release 1.1 keeps these
within 1.5 ps; release 2.0 has its own, in section 10.4.

=========== ======= ============== ============== ==============
Clock       Pin cap SS (ps)        TT (ps)        FF (ps)
=========== ======= ============== ============== ==============
``clk``     1.81 fF 294.9 to 368.0 221.2 to 278.9 178.8 to 228.2
``reg_clk`` 1.66 fF 50.0 to 53.4   37.6 to 40.1   30.6 to 32.5
=========== ======= ============== ============== ==============

The port budgets of section 7 count from the mean clock arrival at the
block's registers, not from the clock pin, so the chip balances its own
registers against that arrival.

2. Resets
=========

2.1 The two resets
------------------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Both
are active low and may be asserted at any time, without reference to a
clock. Each enters a two-stage synchroniser inside the block, so reset takes
effect two clock edges after the pin falls and ends two edges after it
rises. A reset pulse must cover at least two rising edges of its clock to
be seen with certainty, since the first edge may find the synchroniser's
first stage in the middle of a transition.

At power-up ``reg_rst_n`` must cover at least four rising edges of
``reg_clk`` (20 ns). The register-port flip-flops hold no known value until
the reset acts on them, at the third edge after the pin falls, or the fourth
when the first edge is missed, while the core half of the register handshake
leaves its own reset two ``clk`` edges after the pin rises. After a shorter
pulse, a request flip-flop that powers up set can be served by the core,
once the core is out of reset, with the unknown address, write bit and data
of the other capture flip-flops. This was seen in the timed gate-level runs
at SS (specification, section 20.6).

A register-port reset alone follows the same rule of four ``reg_clk`` edges
on releases 1.0, 1.1 and 2.0. There the core half of the handshake leaves
reset two ``clk`` edges after the pin rises, and after a pulse of two edges
it can perform a request captured just before the reset acted
(Kaleidoscope-TCF interface specification, section 2.2). Release 2.1 holds
the core half in reset until the register-port domain has left reset, so a
pulse of two edges is enough there once the block is running. The four
edges at power-up apply to every release.

While the core is in reset, ``res_ready``, ``fetch_valid``, ``miss_valid``,
``fill_credit`` and ``res_confirm`` are low, already in the cycle in which
reset takes effect. No port therefore completes a transfer while the logic
behind it is in reset. After the core reset ends, the block writes zero to
every row of its 20 macros, which takes 256 cycles, with ``res_ready`` low
and ``STATUS`` bit 2 set.

2.2 Order
---------

The two resets are independent, and their release order is free. A core
reset alone leaves the register port working, and a register request raised
during it waits unacknowledged until the core is out of reset. A
register-port reset alone leaves the core running with its register
contents unchanged, and ``reg_ack`` stays low until its release.

At power-up both resets are asserted with both clocks running. The
translator's end of the fill link is reset with the core (section 3.1). The
back end waits for ``res_ready`` and then starts fetch with a restart
(section 4.2).

2.3 Hookup
----------

``rst_n`` and ``reg_rst_n`` are raw asynchronous inputs, and each reaches
only the first stage of its synchroniser. The chip drives them from its reset
controller without reference to either clock. The constraints place each
reset on ``clk`` at the block's mean clock arrival and bound it with a max
delay of one core period, 952 ps, from the pin to the first stage without
clock latency at the synchroniser. The block meets this bound itself, with
the slack given in section 7. The timing models have no arc on the two reset
pins (section 9.2), so a chip timer finds no check there.

3. Translator link
==================

3.1 Reset rule
--------------

The translator's end of the fill link, with its credit count and its record
of outstanding misses, must be reset whenever the block's core is reset, and
released no later than the block's own release. Driving it from the same
``rst_n`` through an equal synchroniser meets this rule. After the release
the translator holds no credit and no outstanding miss.

3.2 Credits and records
-----------------------

The fill port is credit based. The block returns the four credits of its fill
buffer with one ``fill_credit`` pulse in each of its first four cycles out of
reset, the first in the first cycle, and one pulse later for each record
whose operation is complete. The translator may send a record, with
``fill_valid`` high for one cycle, in the cycle after a credit pulse at the
earliest and only while it holds a credit. Records may be sent during the
table clear and wait in the buffer. A record sent without a credit is
dropped and sets ``STATUS`` bit 0, which marks a protocol error of the
translator.

The block works on one record at a time. An insert takes three cycles of table
access and an invalidate address two or three. The times of invalidate context
and invalidate all are given in the Kaleidoscope-TCF interface specification,
section 3.5. The credit returns in the cycle after the last table access.
Records behind a walk wait for it, and lookups wait while a walk holds the
directories, so long invalidate walks are best sent when fetch is quiet.

3.3 Misses
----------

The block keeps up to four misses outstanding and offers each once on the
miss port, with at least one cycle between two requests. The translator must answer every request with an insert record
that carries the request's ``miss_tag``, guest address and context. A record
answers a miss only when all three match. Until the fill of the redirecting
miss is written, fetch follows a path that the back end will not commit, so
an unanswered request holds the core until the back end restarts. A miss slot
stays taken until its fill is written, and with fewer than two free slots
the block accepts fewer than one resolution a cycle (Kaleidoscope-TCF
specification, section 3.5). Code changes are sent as an invalidate followed
by an insert, and the block then redirects every prediction that it read
from the old entry.

4. Back end
===========

4.1 Resolutions
---------------

The back end sends one resolution for each block that it runs, in fetch
order, with ``res_seq`` equal to the block's ``fetch_seq``. It may run blocks
of an old epoch, and their resolutions are dropped. Resolutions that a flush
kills are not sent again. A call resolution carries the return address less
the calling block's guest address in ``res_return_offset``.

4.2 Restart
-----------

After every core reset, and after each of its own redirects (an interrupt or
an exception), the back end sends a resolution with ``res_restart`` set and
the new guest address as target. Until the first restart after a core reset
every resolution is dropped. A restart is never dropped or flushed by an
older resolution, and every outstanding miss becomes insert-only when the
restart is decided. Which block the back end takes as the restart's redirect
block, and which blocks it discards before it, is stated in the
Kaleidoscope-TCF interface specification, section 3.3 (Resolution) and
section 3.4 (Commit rule).

4.3 Commit rule
---------------

A block may be committed only when it is a redirect block
(``fetch_redirect`` set), or when ``res_confirm`` has been seen with
``res_confirm_seq`` equal to the sequence number of the block sent just before
it in the same epoch. A block fetched behind a miss is never confirmed, and
the path continues from the redirect block that the answering fill causes.
The rule after a restart is that of the interface specification, section 3.4
(Commit rule).

5. Host instruction cache
=========================

The fetch port is a valid and ready handshake with registered outputs. A
block on offer stays unchanged until it is taken, also across a flush, so the
cache may receive blocks of an old epoch after a redirect. ``fetch_addr`` is
the host byte address bits 47:4, made of the 12-bit region base in
``REGION`` above the block's 32-bit offset.

6. Register port
================

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
holds them until ``reg_ack`` rises, and then lowers ``reg_req``. Read data is
valid while ``reg_ack`` is high, and ``reg_ack`` falls after ``reg_req``
falls. Every register port pin has a budget of 2.5 ns of the 5 ns period
outside the block.

The request is captured on ``reg_clk``, and its level passes a two-stage
synchroniser into ``clk``. The acknowledge level passes a two-stage
synchroniser back into ``reg_clk``, where ``reg_ack`` and ``reg_rdata`` are
registers. From the synchroniser count, ``reg_ack`` rises about three to four
``reg_clk`` cycles after ``reg_req``, and a whole transfer takes about eight.
These are estimates, and the register-port run of the testbench measures
them. Only ``reg_wdata`` bits 11:0 reach a register, and the upper bits are
ignored.

7. Port budgets
===============

The block was closed against the neighbours' shares of each period below.
Every input delay and output delay counts from the mean clock arrival at the
block's registers, which the hand-off SDC fixes as a reference pin (section
9.2). The minimum of every port is 0 ps, so a neighbour must hold its data
until that arrival. Every input was timed behind a driver of
``BUFx4_ASAP7_75t_R`` and every output into 10 fF.

=========================================== =========== ============= ============== ============
Ports                                       Clock       Outside, func Outside, shift Inside, func
=========================================== =========== ============= ============== ============
``res_*``                                   ``clk``     475 ps        475 ps         447 ps
``fetch_*``                                 ``clk``     380 ps        380 ps         542 ps
``fill_*``, ``miss_*``                      ``clk``     430 ps        430 ps         492 ps
``scan_in[14:0]``, ``scan_out[14:0]``       ``clk``     380 ps        2,000 ps       542 ps
``reg_*`` of the register port              ``reg_clk`` 2,500 ps      2,500 ps       2,350 ps
``scan_in[15]``, ``scan_out[15]``           ``reg_clk`` 380 ps        2,000 ps       4,470 ps
``rst_n``, ``reg_rst_n``                    async       952 ps bound  952 ps bound   section 2.3
=========================================== =========== ============= ============== ============

The inside share is the period less the outside share and the setup
uncertainty. In mode ``shift`` both clocks run at 10 ns, and the data ports
keep their functional budgets.

The two resets have no arc in the timing models and are not part of the
chip's timing of the block. The block meets their bound of 952 ps from the
pin to the first synchroniser stage itself. The table below gives the flat
timing of the routed netlist with its SPEF under the hand-off SDC, from the
hand-off of run 12 (``make timing-model-check``). The slack counts the input
from the mean clock arrival, as the SDC places it.

============= ======== ========
Reset         Slack SS Slack FF
============= ======== ========
``rst_n``     392.8 ps 650.4 ps
``reg_rst_n`` 476.3 ps 683.5 ps
============= ======== ========

8. Floorplan
============

8.1 Outline and area
--------------------

The outline is a 2:1 rectangle. The core, at 66% utilisation, is frozen
from the routed area of the first full pass at 306.18 x 153.09 um
(46,873.1 um2). The die adds margins of 2.16 um at the sides and 1.08 um at
the top and bottom, which makes it 310.50 x 155.25 um (48,205.1 um2), 2:1
exactly. The Kaleidoscope-TCF specification, section 14.1, gives the
arithmetic and the choice of margins. All 20 macros lie in a band 84 um high
along the bottom edge, to the right of a logic column of 30.02 um.

A chip holds eight cores and so eight blocks. The dies alone take
8 x 48,205.1 = 385,641 um2 (0.386 mm2), and with the halo of section 8.3 on
three sides 8 x 312.50 x 159.25 = 398,125 um2. The ``area`` of the timing
models, 30,600 um2 in run 12, is the area of the block's cells and macros,
not of its outline.

8.2 Pins
--------

The signal pins are placed by edge as below, following the neighbours of the
block. Pins on the left edge are on M4, and pins on the top and bottom edges
on M5. Signals use M1 to M7, and M8 and M9 carry power only.

====== ============================================================= =====
Edge   Pins                                                          Count
====== ============================================================= =====
top    resolution port (107) left of the fetch port (66)              173
left   translator fill port (194) and miss port (82)                  276
bottom register port (79), ``clk``, ``rst_n``, ``reg_clk``,           116
       ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, all in
       the logic column left of the macro band
====== ============================================================= =====

The tables below are generated from the routed DEF by
``scripts/pin_table.py`` (``make pin-table``), which also writes the centre
of every pin to ``doc/tcf_pins.csv``. The pin placer interleaves the bits of
neighbouring ports, so each port is given by the stretch of its edge that it
occupies, measured along the edge from the die's lower left corner.

.. include:: tcf_pins.rst

8.3 Halo and keep-outs
----------------------

The abstract blocks every layer from M1 to M8 over the whole die, so the chip
places no cell and routes no signal over the block, and it reaches each pin
from outside the die on the pin's own layer. M9 is open for the supply
straps only (section 8.4). The chip keeps a placement halo of 2 um along the
left, top and bottom edges, as the block keeps around its own macros, to
leave room for the escape of the 565 pins and for its own repeaters near
them. The right edge has no pin and may abut. The block is placed R0 at a
multiple of 2.16 um, which keeps its rows on the 0.27 um row grid and its
pins on the 0.048 um tracks of M4 and M5.

8.4 Power
---------

The supply pins are the block's M9 straps, listed in section 8.2: 14 for
``VDD`` and 14 for ``VSS``, 1.6 um wide, upright, at a pitch of 21.6 um, with
``VDD`` at x = 7.16 um and ``VSS`` at x = 16.76 um for the first pair, from
1.071 um to 154.179 um in y. M9 holds nothing else, so the abstract leaves it
open apart from these pins. The chip joins every strap, either by running its
own M9 strap of the same net along it (the block placed at a multiple of
21.6 um in x on a chip mesh of that pitch and offset) or from the pad layer
above. Below them the block's M8 straps run across the core, 1.6 um wide at
a pitch of 21.6 um, ``VDD`` centred at y = 6.993 um and ``VSS`` at
y = 12.777 um for the first pair, and are joined to M9 at every crossing. M8
is no pin and stays blocked.

The static IR-drop limit of 3% per rail is measured from the block's M9
pins. The drop in the chip's grid down to those pins adds to it, so it must
be held within the chip's own share. The macros draw an estimated 48.8 mW at
the slow corner (2.0 mW per directory, 3.5 mW per data and 1.2 mW per
exit-table macro), and the standard cells follow the activity of the
testbench's workload run. The current of each rail is given below.

==== ===================================================================
Rail Average current at SS, workload run (run 12)
==== ===================================================================
VDD  197 mA (124.0 mW at 0.63 V; sign-off puts 108.3 mW of it in the macros,
     from their Liberty power and the stated estimates)
VSS  197 mA
==== ===================================================================

The static drop in the block at that current is 1.73% on ``VDD`` and 1.42%
on ``VSS`` (run 12), which leaves the chip 1.27% and 1.58% of its rails.

9. Hand-off views
=================

9.1 Views
---------

The views are built by ``make handoff`` from the routed database
(``4_route.odb``), its GDS and its scan chain list, into ``build/handoff``.
Each view is written in a session of its own, by ``flow/handoff.tcl`` in the
router, except the SDC, which OpenSTA writes by ``flow/handoff_sdc.tcl``
(section 9.2). The LEF and the three Liberty files are committed under
``lef/`` and ``lib/`` (``make handoff-commit-views`` copies them there), and
the others are built only. The figures of these notes come from the hand-off of run 12 unless
they name another run. Two hand-offs of one database, on four threads and on
two, gave files equal byte for byte, and two builds of run 11 from commit
f0d73e0 gave equal netlists, SPEF, SDC, LEF and scan lists. From commit
075c6ed the GDS is written without timestamps and repeats as well.

Revision 1.1 has the views of the same names and kinds in
``build/eco1/handoff``, built by ``make handoff`` from the ECO's database
(``build/eco1/pnr/5_eco.odb``). Its LEF equals the 1.0 LEF, and its pins,
clocks, resets, budgets and floorplan are those of these notes. Its Liberty
files are committed under ``lib/1.1``. A chip that takes 1.1 replaces the
netlist, GDS, SPEF, SDC, Liberty and scan list, and keeps the LEF.

============ ================================ ============================================
View         File in ``build/handoff``        Contents
============ ================================ ============================================
GDS          ``gds/tcf.gds``                  copy of the merged layout that sign-off reads
netlist      ``netlist/tcf.v``                routed netlist without taps, filler and
                                              decap, for simulation and timing
netlist      ``netlist/tcf_physical.v``       the same with every physical cell and the
                                              supply connections, for LVS
SPEF         ``spef/tcf_SS.spef``, ``_TT``,   parasitics of the routed wires, one file a
             ``_FF``                          corner
SDC          ``sdc/tcf_func.sdc``,            constraints of each mode, with the port
             ``sdc/tcf_shift.sdc``            delays resolved against the built tree
LEF          ``lef/tcf.lef``                  abstract: die, pins on their layers and
                                              edges, M1 to M8 blocked, M9 supply pins
Liberty      ``lib/tcf_SS.lib``, ``_TT``,     timing model of mode ``func``, one a corner
             ``_FF``
scan         ``scan/tcf_scan.txt``            ports, clock, length, inversions and order
                                              of each chain
audit        ``audit/audit.txt``              cell-list audit of every netlist and
                                              database from synthesis to routing
============ ================================ ============================================

The scan view takes the chain list of the clock tree stage and traces each
chain in the routed netlist, from its ``scan_in`` port through the repair
buffers and inverters to its ``scan_out`` port, and the hand-off fails where
the two differ. Chains 0 to 14 shift on ``clk`` and chain 15 on ``reg_clk``.
The inversion count of a chain includes the inverters that repair put between
its registers, which came in pairs in this hand-off.

The kit's extraction rules hold one model, so one extraction serves every
corner, and the three SPEF files are equal. Each corner still has a file of
its own name, so that a later set of rules by corner changes no flow.

9.2 Timing models and constraints by mode
-----------------------------------------

The chip times the block by its models in mode ``func`` and by its netlist in
mode ``shift``, as below.

============= ========================================= ============================================
Use           Mode ``func``                             Mode ``shift``
============= ========================================= ============================================
chip timing   ``lib/tcf_SS.lib`` for setup,             netlist, SPEF of the corner and
              ``lib/tcf_FF.lib`` for hold,              ``tcf_shift.sdc``, flat
              ``lib/tcf_TT.lib`` at typical
block timing  netlist, SPEF of the corner and           netlist, SPEF of the corner and
              ``tcf_func.sdc``                          ``tcf_shift.sdc``
============= ========================================= ============================================

Each model was written in a session with only its own corner loaded, from the
functional SDC of the hand-off with no driving cell on the clock pins, since
a model counts that cell into every arc. The models hold ``scan_en`` at 0,
so they have no shift paths. Their setup and hold checks already carry the
block's derates, 5% on cells and wires and 10% on the macros, but their clock
to output arcs are written without derate. The chip therefore gives the
block's instances its own derate of 5%, early and late, as for any cell, and
no further derate on the checks. Their port checks and arcs carry no clock
uncertainty, which the chip applies itself. The models have no arc on
``rst_n`` and ``reg_rst_n``, because their bound is a max delay without
clock latency, which Liberty cannot hold. They are written with a false path
from the two pins, and the block meets the bound itself (section 7). Each
clock to output arc is written twice, the shorter one in the group that has
an ``sdf_cond``, and a timer takes the shorter one for hold and the longer
one for setup.

The hand-off SDC is the project's SDC as OpenSTA reads it behind the built
tree, on the hand-off netlist and SPEF at SS, TT and FF at once. Each port
delay counts from one register clock pin, the one nearest the mean arrival at
every corner, which ``write_sdc`` names, so the file needs no helper. It holds
only with the block's own netlist. The router passes the clock through a
clock gate whose test enable is held at 1. Read there, the SDC of mode
``shift`` named a register behind such a gate as its reference, which
OpenSTA leaves without a clock, so every port of that mode went untimed in
OpenSTA. Even so, OpenSTA leaves all registers behind the clock gates without
a clock in mode ``shift``, so 184 of the 565 ports have no check in that mode
there, where the sign-off command times them. A chip that times mode
``shift`` in OpenSTA must allow for that.

9.3 Timing models against flat timing
-------------------------------------

``make timing-model-check`` compares each model at SS and FF with flat timing
of the routed netlist and its SPEF in OpenSTA. Both sides take the
functional SDC of the hand-off with every port delay set to 0 ps on its own
clock, no clock uncertainty and no driving cell on the clock pins. For every
port and edge it takes the setup and hold requirement of an input against
the clock edge at the pin, and the longest and shortest clock to output of an
output, and it fails on a figure outside the tolerance below or missing on
either side. The two resets are checked apart from the other ports. The
check fails if a model has a timing group on either reset pin or a figure
for it, or if the max delay slack of either reset is negative at SS or FF in
flat timing under the hand-off SDC as it stands.
``make timing-model-check-selftest`` gives the check the FF model in place of
the SS one, and passes only if the check fails on more than half of the SS
figures.

The tolerance depends on the direction of the gap. A model that promises more
than the block gives (a smaller setup or hold requirement, a shorter longest
or a longer shortest clock to output) can hide a violation at the chip. It is
held to 2 ps plus 1% of the figure. The two sides differ only in how the
model stands for the block. Its tables are interpolated between slews 20 ps
to 40 ps apart, and their slope changes by less than 0.1 ps per ps across
one such interval, so linear interpolation errs by at most an eighth of
40 ps x 0.1, or 0.5 ps. A pin buffered at the edge lumps a port wire of a
few micrometres into its pin capacitance, which moves the driver by well
under 1 ps. The 1% is the share by which the sign-off command lets two builds
of one Liberty figure differ, and the fixed 2 ps is a quarter of the 8 ps
hold uncertainty that the chip keeps for its own clocks. A model that
asks for more than the block needs only costs the neighbour budget. It is
held to 2% of the port's clock period (19 ps on ``clk``, 100 ps on
``reg_clk``), the share by which the sign-off record lets a slack move.

The hand-off of run 12 gave the figures below, without the two resets.

====== ======= ======= ============================== ============================
Corner Figures Outside Most optimistic (ps)           Most pessimistic (ps)
====== ======= ======= ============================== ============================
SS     2,056   0       +0.5 ``fill_tag[6]`` setup     -10.3 ``fetch_ready`` hold
FF     2,056   0       +0.3 ``fill_guest[25]`` setup  -5.9 ``fetch_ready`` hold
====== ======= ======= ============================== ============================

Clock to output is within 0.9 ps at both corners, and 47 ports have no check
in either view (``fill_reserved``, ``reg_wdata[31:12]`` and ``scan_en``). The
scan inputs are buffered at the pin. The models have no arc on the resets,
which meet their bound as in section 7. The check passes.

The hand-off of run 11 failed on ``fill_valid``, whose setup for a rising
input read 51.6 ps in the SS model against 58.1 ps in flat timing. Its
latest path ran from the carry output ``CON`` of a full adder (``FAx1``) to
its sum output ``SN``, an arc from one output pin to another that the model
writer leaves out. Synthesis no longer uses cells with such arcs (``FAx1``
and ``HAxp5``), so no path of the block takes one.

10. Release 2.0 abstract
========================

Release 2.0 is the function of revision 1.1 on a smaller outline
(specification, section 14.7). Its ports, registers, clocks, resets, port
budgets and every rule of sections 1 to 7 are those of 1.0 and 1.1. A chip
that takes 2.0 replaces every view, the LEF among them, since outline, pins,
supply straps and the clock tree are new. The views are built by ``make
compact-handoff`` into ``build/compact/handoff``, with the names and kinds
of section 9.1, and the LEF and Liberty files are committed under
``lef/2.0`` and ``lib/2.0``. The figures below come from run 16d and its
hand-off.

10.1 Outline
------------

The die is 293.22 x 146.61 um (42,989.0 um2), 2:1, with the core of
288.90 x 144.45 um at (2.16, 1.08) um, the margins of 1.0. Eight blocks take
8 x 42,989.0 = 343,912 um2 (0.344 mm2), 41,729 um2 less than 1.0, and with
the halo of section 8.3 on three sides 8 x 295.22 x 150.61 = 355,709 um2. The
macro band keeps its order and height, to the right of a logic column of
20.13 um, with channels of 7.344 um.

10.2 Pins
---------

Every pin keeps its edge, layer and place in the order of 1.0 along its
edge. The resolution and fetch pins keep their halves of the top edge, and
the bottom pins stand under the logic column, now between 0.73 um and
20.27 um. Each group is spread over its stretch of the new edge in
proportion to 1.0's places, at 0.096 um or more. The table below is
generated from the routed 2.0 DEF (``make compact-pin-table``), which also
writes ``doc/tcf_pins_2.0.csv``.

.. include:: tcf_pins_2.0.rst

10.3 Halo, keep-outs and power
------------------------------

The abstract blocks M1 to M8 over the whole die and leaves M9 to the supply
straps, as in section 8.3, and the chip keeps the same 2 um halo on the left,
top and bottom edges. The M9 supply pins keep 1.0's width, pitch and offset:
14 ``VDD`` straps from x = 7.16 um to 287.96 um and 13 ``VSS`` straps from
16.76 um to 275.96 um, 1.6 um wide at a pitch of 21.6 um, from 1.071 um to
145.539 um in y. A chip mesh of 21.6 um pitch that served 1.0 at a given
offset serves 2.0 at the same offset. The block's static drop and the
current of each rail are given by its sign-off run (specification, section
21.3).

10.4 Clock insertion
--------------------

The clock tree is built again for 2.0. The table below gives the minimum
and maximum clock tree paths of the models at the smallest input slew of
their tables, rising edge, for 2.0 and for 1.1 from the committed models.
The chip's tree must take the 2.0 figures when it takes the 2.0 views.

=========== ======= ======================== ======================== ========================
Clock       Pin cap SS (ps), 2.0 (1.1)       TT (ps), 2.0 (1.1)       FF (ps), 2.0 (1.1)
=========== ======= ======================== ======================== ========================
``clk``     1.39 fF 297.5 to 374.6           224.2 to 278.5           180.0 to 225.4
                    (295.2 to 369.3)         (221.4 to 279.7)         (178.9 to 228.8)
``reg_clk`` 1.52 fF 49.1 to 52.8             36.9 to 39.6             30.0 to 32.2
                    (50.1 to 53.5)           (37.7 to 40.2)           (30.6 to 32.5)
=========== ======= ======================== ======================== ========================

10.5 What differs from 1.0
--------------------------

The list below is what a chip that moves from 1.0 or 1.1 to 2.0 must change.

- The block's outline is 17.28 um narrower and 8.64 um lower, and its LEF,
  GDS, netlist, SPEF, SDC, Liberty and scan list are new.
- Every pin moves along its edge. The order is kept, so the chip's escape
  keeps its order and shrinks with the edge.
- The M9 straps keep their pitch and offset, and the die holds one ``VSS``
  strap fewer.
- The clock insertion delays and the models' port figures are those of
  the 2.0 hand-off.
- ``ID`` reads 0x54430101 and ``CHAINED`` exists, as in 1.1.

11. Release 2.1
===============

Release 2.1 is release 2.0 with the repair of the register-port reset
(section 2.1). It keeps the outline, pins, power straps and clock tree of
2.0, so a chip built for 2.0 takes it with the views below.

- The abstract is that of 2.0 (``lef/2.0/tcf.lef``), which the 2.1 hand-off
  rebuilds byte for byte, and the pin table of 2.0 holds.
- The timing models are those of ``lib/2.1``. The GDS, netlist, SPEF, SDC
  and scan list are those of the 2.1 hand-off, whose chain 1 holds two
  flip-flops more.
- The SDC of 2.1 bounds one more crossing, from the register-port reset
  into the core's new synchroniser, to one core period.
- ``ID`` reads 0x54430101, as in 1.1 and 2.0, so software can't tell 2.1
  from them by the register map.
