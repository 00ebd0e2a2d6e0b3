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

The block works on one record at a time. An insert takes three cycles of
table access, an invalidate address two or three, an invalidate context 256
to 512 cycles and an invalidate all 256, and the credit returns in the cycle
after the last write. Records behind a walk wait for it, and lookups wait
while a walk holds the directories, so long invalidate walks are best sent
when fetch is quiet.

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
restart is decided.

The back end discards every block that it receives after sending a restart
until the restart's redirect block arrives. One redirect block of an older
mispredicting resolution, or of the fill of a redirecting miss, can still be
offered before it, and the ports do not yet tell the two apart. This is
open (design review record, finding N1), and the chip team should not rely
on the first redirect block after a restart until it is settled.

4.3 Commit rule
---------------

A block may be committed only when it is a redirect block
(``fetch_redirect`` set), or when ``res_confirm`` has been seen with
``res_confirm_seq`` equal to the sequence number of the block sent just before
it in the same epoch. A block fetched behind a miss is never confirmed, and
the path continues from the redirect block that the answering fill causes.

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

7. Floorplan
============

7.1 Outline
-----------

The outline is a 2:1 rectangle at 66% utilisation, with a margin of 2.16 um
between core and die on every side. It is frozen from the routed area of the
first full pass: the core is 306.18 x 153.09 um (46,873.1 um2) and the die
310.50 x 157.41 um (48,875.8 um2). The Kaleidoscope-TCF specification,
section 14.1, gives the arithmetic. All 20 macros lie in a band 84 um high
along the bottom edge, to the right of a logic column of 30.02 um.

7.2 Pins by edge
----------------

The signal pins are placed by edge as below, following the neighbours of the
block.

====== ============================================================= =====
Edge   Pins                                                          Count
====== ============================================================= =====
top    resolution port, left half (107), fetch port, right half (66)  173
left   translator fill port (194) and miss port (82)                  276
bottom register port (79), ``clk``, ``rst_n``, ``reg_clk``,           116
       ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, all in
       the logic column left of the macro band
====== ============================================================= =====

Pins on the left edge are on M4, and pins on the top and bottom edges on M5.
The power pins are M9 mesh straps, 1.6 um wide at a pitch of 21.6 um, over
the whole block. Signals use M1 to M7, and M8 and M9 carry power only.

7.3 Power
---------

The static IR-drop limit of 3% per rail is measured from the block's M9
pins. The drop in the chip's grid down to those pins adds to it, so it must
be held within the chip's own share. The macros draw an estimated 48.8 mW at
the slow corner (2.0 mW per directory, 3.5 mW per data and 1.2 mW per
exit-table macro), and the standard cells follow the activity of the
testbench's workload run.

8. Hand-off views
=================

The hand-off holds the views below, which the Makefile builds from the
routed database. None has been handed off yet.

======================= ====================================================
View                    Contents
======================= ====================================================
GDS                     layout merged with the kit's cells and macros
LEF                     abstract with pins, obstructions and power pins
Liberty                 timing model at the slow and fast corners
netlist                 routed Verilog netlist with scan
SPEF                    extracted parasitics of the routed block
SDC                     constraints of modes ``func`` and ``shift``
cell-list audit         every netlist and database checked against the
                        approved cell list
======================= ====================================================

The macros have typical-only timing views with a 10% derate, so every timing
figure of the block, and its Liberty model, is an estimate where it rests on
them.
