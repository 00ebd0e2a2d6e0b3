==========================================
Kaleidoscope-TCF interface specification
==========================================

Kaleidoscope-TCF maps the resolved guest exit target of a block to the host
address of its translation, follows predicted links between translations and
issues one host fetch address a cycle. This document states what is seen at
every port and register, with enough detail to verify the block from its pins.
Times are in cycles of ``clk`` unless another clock is named.

1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The block has two clocks and one reset for each clock.

============== ===== ===== ==================================================
Port           Dir   Width Meaning
============== ===== ===== ==================================================
``clk``        in    1     core clock, 1.05 GHz (952 ps)
``rst_n``      in    1     core reset, active low, asynchronous assertion
``reg_clk``    in    1     register-port clock, 200 MHz, asynchronous to clk
``reg_rst_n``  in    1     register-port reset, active low
``scan_en``    in    1     scan shift enable, 0 in functional mode
``scan_in``    in    16    scan chain inputs
``scan_out``   out   16    scan chain outputs, 0 in the RTL
============== ===== ===== ==================================================

1.2 Exit resolution
-------------------

A resolution is transferred on a rising edge of ``clk`` where ``res_valid``
and ``res_ready`` are both high.

====================== ===== ===== ==========================================
Port                   Dir   Width Meaning
====================== ===== ===== ==========================================
``res_valid``          in    1     resolution offered
``res_ready``          out   1     resolution accepted on this edge
``res_target``         in    64    guest exit target address
``res_context``        in    8     guest context of the target
``res_seq``            in    8     ``fetch_seq`` of the block whose exit resolved
``res_exit``           in    1     exit taken, 0 or 1
``res_kind``           in    2     0 direct, 1 indirect, 2 call, 3 return
``res_restart``        in    1     start fetch at ``res_target`` unconditionally
``res_return_offset``  in    12    for a call, return address less block address
``res_confirm``        out   1     one-cycle pulse, see section 3.4
``res_confirm_seq``    out   8     ``res_seq`` of the confirmed resolution
====================== ===== ===== ==========================================

1.3 Host fetch
--------------

A block is transferred on a rising edge where ``fetch_valid`` and
``fetch_ready`` are both high. Once ``fetch_valid`` is high, the block and
``fetch_valid`` stay unchanged until the transfer, also across a flush.

========================= ===== ===== =======================================
Port                      Dir   Width Meaning
========================= ===== ===== =======================================
``fetch_valid``           out   1     block offered
``fetch_ready``           in    1     block accepted on this edge
``fetch_addr``            out   44    host byte address bits 47:4
``fetch_length``          out   8     block length in 16-byte units
``fetch_seq``             out   8     epoch in bits 7:5, index in bits 4:0
``fetch_redirect``        out   1     first block of a new epoch
``fetch_source``          out   2     0 chain, 1 demand, 2 shadow map, 3 return stack
``fetch_low_confidence``  out   1     the link followed was below the threshold
========================= ===== ===== =======================================

``fetch_addr`` is the region base (register ``REGION``, bits 11:0) above the
32-bit host block offset of the translation.

1.4 Translator fill
-------------------

The fill port is credit based. The translator may send a record, with
``fill_valid`` high for one cycle, only while it holds a credit. The block
returns a credit with a one-cycle pulse on ``fill_credit``.

==================== ===== ===== ============================================
Port                 Dir   Width Meaning
==================== ===== ===== ============================================
``fill_valid``       in    1     one record in this cycle
``fill_credit``      out   1     one credit returned in this cycle
``fill_guest``       in    64    guest block address
``fill_context``     in    8     guest context
``fill_host``        in    32    host block offset
``fill_length``      in    8     block length in 16-byte units
``fill_kinds``       in    4     exit kinds: bits 1:0 exit 0, bits 3:2 exit 1
``fill_link0``       in    14    initial link of exit 0 (section 3.7)
``fill_link1``       in    14    initial link of exit 1
``fill_return_link`` in    12    initial return link
``fill_tag``         in    8     ``miss_tag`` of the request that it answers
``fill_op``          in    2     0 insert, 1 invalidate address,
                                 2 invalidate context, 3 invalidate all
``fill_reserved``    in    26    reserved for the translator, ignored
==================== ===== ===== ============================================

A record answers a request only when it is an insert and its ``fill_tag``,
guest address and context equal the request's. Such an insert answers an
outstanding request that it matches (section 3.5). A record that answers no
request may carry any ``fill_tag``.

The 26 reserved bits complete the 192-bit record that the translator link
carries. The block reads none of them, so a later revision can assign them
without a change of the link.

1.5 Miss request
----------------

A request is transferred on a rising edge where ``miss_valid`` and
``miss_ready`` are both high. A request stays unchanged until it is taken,
and it is outstanding from its transfer until a record answers it.

================ ===== ===== ================================================
Port             Dir   Width Meaning
================ ===== ===== ================================================
``miss_valid``   out   1     request offered
``miss_ready``   in    1     request accepted on this edge
``miss_target``  out   64    guest address to translate
``miss_context`` out   8     guest context
``miss_tag``     out   8     tag that the answering fill returns
================ ===== ===== ================================================

1.6 Register port
-----------------

The register port runs on ``reg_clk`` with a four-phase handshake.

============= ===== ===== ==================================================
Port          Dir   Width Meaning
============= ===== ===== ==================================================
``reg_req``   in    1     request, held high until ``reg_ack`` rises
``reg_write`` in    1     1 write, 0 read; stable while ``reg_req`` is high
``reg_addr``  in    12    byte address, stable while ``reg_req`` is high
``reg_wdata`` in    32    write data, stable while ``reg_req`` is high;
                          bits 31:12 are ignored, since no register field
                          is wider than 12 bits
``reg_ack``   out   1     acknowledge
``reg_rdata`` out   32    read data, valid while ``reg_ack`` is high
============= ===== ===== ==================================================

2. Reset
========

2.1 Core reset
--------------

``rst_n`` enters a two-stage synchroniser on ``clk``. The core is in reset
from the second ``clk`` edge after ``rst_n`` falls until the second edge
after it rises. While the core is in reset, ``res_ready``, ``fetch_valid``,
``miss_valid``, ``fill_credit`` and ``res_confirm`` are low, and they are
already low in the cycle in which reset takes effect, so that no transfer
completes on that edge.

A core reset clears the fetch, miss, prediction, return-stack, shadow-map and
fill-buffer state, the epoch (to 0), the counters and the registers in the
core domain. The table memories have no reset. Instead, the block writes zero,
which is an invalid directory word, to every row of all 20 macros in parallel
after each core reset. This table clear takes 256 cycles, during which ``res_ready`` stays low
and fill records are held in the fill buffer.

The translator's end of the fill link must be reset with the core. The
translator must release it no later than the block's own release, and then
holds no credit and no outstanding miss. The block returns the four credits
of its fill buffer with one ``fill_credit`` pulse in each of its first four
cycles out of reset. A record may be sent in the cycle after its credit
pulse, also during the directory clear.

After a core reset every resolution is dropped and counted in ``DROPPED``
until a resolution with ``res_restart`` set is transferred.

2.2 Register-port reset
-----------------------

``reg_rst_n`` enters a two-stage synchroniser on ``reg_clk`` and a second one
on ``clk``. It resets the request capture in the ``reg_clk`` domain and the
core-side half of the handshake. The request capture is reset from the third
``reg_clk`` edge after ``reg_rst_n`` falls until the second edge after it
rises. The core-side half enters reset two ``clk`` edges after ``reg_rst_n``
falls. In revision 2.1 it leaves reset two ``clk`` edges after the request
capture has left reset, and in revisions 1.0, 1.1 and 2.0 two ``clk`` edges
after ``reg_rst_n`` rises. At power-up the pulse must cover at least four
rising edges of ``reg_clk``, so that the request capture is reset before the
core-side half leaves reset. While the register domain alone is in reset,
``reg_ack`` is low, requests are ignored and the core keeps running. The
first request after the release is served normally.

In revision 2.1, a request that is not yet acknowledged when the
register-port reset takes effect is performed before the reset or not at
all, because the core-side half leaves reset only after the request capture
has cleared the request. A request captured on a ``reg_clk`` edge just after
``reg_rst_n`` falls, before the ``reg_clk`` synchroniser asserts, is
performed only when it reaches the core before the core-side half enters
reset, and whether it does is free.

Revisions 1.0, 1.1 and 2.0 do not meet this rule. After a pulse that covers
two ``reg_clk`` edges and rises less than about 1.2 ns after the second, a
request captured on the first of them can be performed once the core-side
half has left reset, while the register port is still in reset and without
``reg_ack``. The core then samples the held address, write bit and write
data while they are cleared, so a write can reach ``CONTROL`` or ``REGION``
with a mixture of old and cleared bits. On these revisions a register-port
reset alone must cover at least four ``reg_clk`` edges, as at power-up.

2.3 One reset alone
-------------------

A core reset alone never cuts a register transfer in half. A request raised
while the core is in reset waits without acknowledge until the core leaves
reset, then completes. A request that was acknowledged before the core reset
keeps ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls. A write whose
acknowledge rose before the core reset took effect has been performed, and
the reset then sets the register to its reset value. A write whose request
rose before the core reset took effect and whose ``reg_ack`` rose after it is
performed either before the reset, which then sets the register to its reset
value, or after it.

3. Operation
============

3.1 Tables
----------

The block holds a table of up to 2,048 translations (512 sets of four ways)
and a fully associative shadow map of ``SHADOW_ENTRIES`` translations for
indirect exits. A translation is found by its guest address and context. The
set is the XOR of the nine-bit chunks of the 72-bit value {context, address},
and bit 8 of the set selects one of two banks.

3.2 Fetch
---------

After a redirect, the block follows the links stored with each translation
and issues one block a cycle, in the order in which the guest would run them
if each exit went the predicted way. Each block carries ``fetch_seq``. The
index increments by one for each block issued, modulo 32. The epoch is the
number of flushes modulo 8, and the first block after a flush, the redirect
block, has ``fetch_redirect`` set and index 0.

For each block the chain chooses the exit with the higher link confidence, and
exit 0 on a tie. An invalid link counts below every valid one. If both links
are below the threshold (``CONTROL``), the exit table is enabled and its entry
for the block's pointer and path history is present, the exit table chooses.
``fetch_low_confidence`` is set when the link followed is below the threshold.
A block reached through the return stack never has it set. A call exit pushes the block's
return link on a 12-entry return stack. A return exit follows the top of the
stack in place of a link (``fetch_source`` 3). An indirect exit, an invalid
link or an empty stack stops the chain until the next redirect. A full fetch
queue or prediction queue only pauses it.

At most 32 blocks are outstanding, counted from the oldest block whose
resolution has not yet been processed.

3.3 Resolution
--------------

Resolutions must be sent in fetch order, one for each block that the back end
runs, with ``res_seq`` equal to that block's ``fetch_seq``. The back end may
run blocks of an old epoch. Their resolutions are dropped and counted, and
have no other effect.

Each resolution that is not dropped looks up ``res_target`` and
``res_context``. The outcome is one of the following, decided in this order.

1. ``res_restart`` is set. Fetch is flushed and redirected to the target, as
   for a mismatch below, whatever the epoch, an older redirect still in
   progress or an outstanding miss. A restart is never dropped or flushed
   by an older resolution. A restart whose target misses sends a redirecting
   miss request and stops the chain, and its fill gives the redirect block.
2. Before the first restart after a core reset, or ``res_seq`` holds an epoch
   other than the current one: the resolution is dropped.
3. A miss is outstanding that will redirect (section 3.5): the target is
   looked up, and a miss sends an insert-only request. Nothing is confirmed,
   trained or redirected.
4. The target hits, and the block issued after the resolved one, with the
   next index of the same epoch, came from the same table entry, which has
   not been written since: the prediction was right. ``res_confirm`` pulses
   with ``res_confirm_seq`` equal to ``res_seq``. An indirect resolution that
   hits in the shadow map redirects from it (rule 5), even when the
   prediction was right.
5. The target hits otherwise (wrong block, no block issued yet, or the entry
   written after the block was read): fetch is flushed and redirected to
   the hit block, with ``fetch_source`` 1. An indirect resolution that hits
   in the shadow map redirects from the shadow map instead (``fetch_source``
   2), one cycle earlier.
6. The target misses: a miss request is sent. An indirect resolution whose
   target misses in the table but hits in the shadow map redirects from the
   shadow map and sends the request as insert-only.

A flush discards every block not yet offered on the fetch port, every
prediction and every resolution transferred after the flushing one that has
not yet been processed, other than a restart. The back end must send those
resolutions again only for blocks it receives after the redirect block.

A demand hit that redirects (case 5) offers its redirect block on the fetch
port at most 6 cycles after the resolution's transfer, when the fetch queue
is empty and no fill takes the bank.

A restart overrides every older redirect. From the edge on which a restart
is transferred, the block offers no block of an older path other than the one
held in the fetch output register on that edge (``fetch_valid`` high and not
transferred on that edge). The next block offered after that, and the first
after the restart's transfer, is the restart's redirect block, with
``fetch_redirect`` set. Resolutions transferred before the restart are still
looked up and may confirm, but no resolution or fill decided after the
restart's transfer edge flushes or redirects fetch until the restart itself
does. A later restart overrides an earlier one in the same way.

3.4 Commit rule
---------------

A block may be committed by the back end only when it is a redirect block, or
when ``res_confirm`` has been seen for the resolution of the block issued
just before it in the same epoch. A block that precedes a miss is confirmed
by the redirect that the answering fill causes.

After a restart, the back end discards the block held in the fetch output
register on the restart's transfer edge, if any, and takes the next block as
the restart's redirect block (section 3.3). A confirm that arrives between
the restart's transfer and its redirect block belongs to the older path.

3.5 Misses and fills
--------------------

The block keeps up to four outstanding misses. A miss on a target and context
that are already outstanding sends no new request. At most one outstanding
miss redirects. When the fill that answers it (section 1.4) is written, fetch
is flushed and redirected to the filled block (``fetch_source`` 1). The
translator must answer every request that it takes. Whether an insert that
arrives before its request is taken answers it is free, and an answer to a
request already answered is written as a plain insert. Every flush and every
restart makes each outstanding miss other than the one being answered
insert-only. Its fill is written to the table but neither redirects fetch nor
holds back later resolutions. A new miss on the same target and context, of
case 6, makes that entry redirect again, and so does a restart on that target.
A lookup is issued only when every lookup in flight that may still miss can
get a miss slot, so lookups slow down from three outstanding misses on and
stop at four, and ``res_ready`` falls once the input queue is full. An
invalidate context or invalidate all holds lookups back while it walks the
table.

An insert writes the translation to the way that already holds the same guest
address and context, else to the lowest invalid way, else to the way that the
set's tree pseudo-LRU state names. That state has a root bit and one bit for
each pair of ways. The victim is way {root, pair bit of that half}, and every
hit and every insert of way w sets both bits to point away from w. A core reset
clears the state, so the first victim of a full set is way 0. Two inserts of one address leave one copy, with the later
record's contents. An invalidate address clears the entry with that address
and context. An invalidate context clears every entry with that context, and
invalidate all clears every entry. Each operation also updates or clears the
matching shadow-map entries.

Invalidate all takes 256 cycles of table access. Invalidate context takes 257
cycles plus two for each row with a match, and one for a match in the last
row (row 255), which ends the operation (257 to 768). A row is one set index
in both banks, so matches in two ways of one set, or in both banks of one
row, cost the same as one match. A record's credit is returned in the cycle
after the operation is complete. When the fill unit is idle, the table access
starts in the second cycle after the edge that takes the record. From that
edge to the credit pulse, an invalidate all then takes 258 cycles and an
invalidate context without a match 259.

A resolution transferred after the credit pulse of a record sees that record's
effect. For a resolution transferred before the record's credit pulse, the
order of the two is free. An entry that a fill or invalidate writes is
no longer confirmed for blocks read from it before the write (case 5 above).

A record that arrives while the translator holds no credit is dropped, and sets
``STATUS.FILL_OVERRUN``.

3.6 Register map
----------------

Register addresses are byte addresses of 32-bit registers. Unlisted
addresses, every address that is not a multiple of four among them, read 0
and ignore writes. Register bits that the table does not list read 0 and
ignore writes. Counters wrap and are cleared by a core reset, and a
register-port reset alone leaves them. The map below is that of revision 1.1,
which releases 2.0 and 2.1 keep, ``ID`` included. Revision 1.0 reads ``ID`` as
0x54430100 and has no ``CHAINED`` register, so that 0x020 reads 0 there.

======= ============= ====== ===========================================
Address Name          Access Contents
======= ============= ====== ===========================================
0x000   ``ID``        RO     0x54430101 (revision 1.1)
0x004   ``CONTROL``   RW     bits 1:0 confidence threshold (reset 2),
                             bit 2 exit table enable (reset 1),
                             bit 3 shadow map enable (reset 1)
0x008   ``REGION``    RW     bits 11:0 host region base (reset 0)
0x00C   ``STATUS``    RW1C   bit 0 fill overrun, bit 1 data parity error,
                             bit 2 directory clear busy (RO),
                             bit 3 started (RO, restart seen)
0x010   ``DROPPED``   RO     resolutions dropped
0x014   ``REDIRECTS`` RO     redirect blocks enqueued
0x018   ``MISSES``    RO     miss requests sent
0x01C   ``SHADOW``    RO     redirect blocks from the shadow map
0x020   ``CHAINED``   RO     blocks transferred with ``fetch_source`` 0
                             or 3 (revision 1.1)
======= ============= ====== ===========================================

``REDIRECTS`` counts every redirect block that is enqueued for the fetch
port, from a restart that hits, a demand redirect, a shadow-map redirect or
the fill of a redirecting miss. A restart that misses therefore counts once,
by its fill. A redirect block that a later restart discards before it is
offered counts as well. ``SHADOW`` counts the shadow-map redirects in the same
way.

``CHAINED`` counts the blocks that the chain follower issued ahead of
resolution: every block transferred on the fetch port (``fetch_valid`` and
``fetch_ready`` high on a rising edge of ``clk``) whose ``fetch_source`` is 0
(chain) or 3 (return stack). A read of ``CHAINED`` includes every such
transfer before the rising edge of ``reg_clk`` that raised the request, and
none after the edge that raised ``reg_ack``.

A write to ``CONTROL`` or ``REGION`` takes effect for blocks issued after its
acknowledge. Bits of ``STATUS`` written with 1 are cleared, others kept.
