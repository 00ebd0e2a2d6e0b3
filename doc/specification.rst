==============================================
Kaleidoscope-TCF specification
==============================================

Kaleidoscope-TCF is the translation-cache fetch unit of one core of a
binary-translation CPU. It finds the host translation of a resolved guest exit
target, follows the predicted links between translations ahead of the back
end, and sends the host instruction cache one block address a cycle. It is
built as one flat level, ``tcf``, on ASAP7 at 1.05 GHz (952 ps) under the
yield-approved cell list, with about 82,000 standard-cell instances and 20
SRAM macros. The application processor holds eight of them, so the block's
area counts eight times.

This document refines the architecture plan into the design's specification.
What is seen at the ports and registers is given in the Kaleidoscope-TCF
interface specification and is not repeated here. Figures that come from a
run name that run. Figures without a run are estimates from the plan or are
derived by the arithmetic shown. The RTL is frozen for the first full pass at
commit 35000c3, with ``SHADOW_ENTRIES`` at 80 and 73,203 synthesized
instances. A later change of the RTL needs a reason from a report, a review
or a failing test, stated with the change.

1. Overview
===========

1.1 Function
------------

The back end sends one resolution for each block that it runs, in fetch
order. The block looks up the resolved target in a table of 2,048
translations (512 sets of four ways in two banks), compares the entry found
with the one it predicted for the next block, and either confirms the
prediction or flushes and redirects fetch. Between resolutions the chain
follower walks the links stored with each translation and sends one block a
cycle, so fetch runs ahead of the back end by up to 32 blocks. Targets that
are not in the table go to the translator as miss requests, and the
translator's records come back on a credit-based fill port.

1.2 Data flow
-------------

A resolution enters the input queue and the demand pipeline
(``tcf_lookup``). The pipeline hashes target and context to a set, searches
the shadow map (``tcf_shadow``) for indirect exits, and asks the macro
arbiter (``tcf_bank_arb``) for the directories of the target's bank. Each bank holds one
directory macro and one data macro for each of its four ways. The tag compare
gives the hit way and its data word, which the prediction check compares with
the prediction queue (``tcf_pred_queue``).

The chain follower (``tcf_chain``) reads one data macro and one exit-table
macro every cycle. It chooses an exit, and the chosen link's pointer goes
straight back to the macros' address pins. Every block that it
reads is written to the fetch output queue (``tcf_fetch_out``) and to the
prediction queue. Call exits push onto the return stack
(``tcf_return_stack``), return exits pop it, and the exit table
(``tcf_exit_table``) decides between two links of low confidence.

Misses leave through the miss unit (``tcf_miss``). Translator records enter
the fill unit (``tcf_fill``), which chooses a way with the replacement state
(``tcf_replace``) and writes directory and data. The register file
(``tcf_regs``) sits in the core domain behind the request capture
(``tcf_reg_port``) on ``reg_clk``.

Two arrangements are taken from a known core design: separate directory and
data arrays (A20 Core notes, Instruction cache unit), and a small fully
associative shadow in front of the main table, replaced in least recently
used order (A20 Core notes, about ERATS).

1.3 Targets
-----------

The design targets are the customer's figures below. The sign-off command
checks those that the sign-off limits hold, and the testbench and the
project's scripts check the rest.

================================== ==========================================
Target                             Value
================================== ==========================================
Core clock ``clk``                 1.05 GHz (952 ps), mode ``func``
Register clock ``reg_clk``         200 MHz, asynchronous to ``clk``
Scan shift                         100 MHz on both clocks, mode ``shift``
Corners                            SS 0.63 V 100 C, and FF for hold too
Setup uncertainty                  30 ps on ``clk``, 150 ps on ``reg_clk``
Hold uncertainty                   8 ps
Demand lookups a cycle             at least 0.995 (workload run)
Chained blocks a cycle             at least 0.995 (workload run)
Demand hit to fetch address        at most 6 cycles without contention
Shadow search with payload         one cycle
Outline                            rectangle 2:1, 66% utilisation
Routing layers                     signals M1 to M7, power M8 and M9
Static IR drop                     3% per rail
SLVT share                         at most 32% of instances
================================== ==========================================

2. Units
========

2.1 Unit list
-------------

The design is one module a file. The table below gives each unit's job and
its share of the plan's estimate of 82,000 instances.

======================== ===================================================== ========
Unit                     Job                                                   Estimate
======================== ===================================================== ========
``tcf_lookup``           input queue, demand pipeline D0 to D5, hash, tag      8,000
                         compare, prediction check, held source word, flush
                         and redirect, training and write-back buffer
``tcf_chain``            chain follower loop, exit choice, stack push and      5,000
                         pop, fetch requests
``tcf_shadow``           shadow map, ``SHADOW_ENTRIES`` entries of 72-bit key  36,000
                         and 40-bit payload, tree pseudo-LRU
``tcf_pred_queue``       32 predictions in fetch order with checkpoints        5,000
``tcf_return_stack``     12 pairs of guest return address and host pointer     4,000
``tcf_exit_table``       exit-table index hash, path history, training queue   2,500
                         and the four exit-table macros
``tcf_bank_arb``         macro slot arbitration and macro pin multiplexers     1,500
``tcf_replace``          tree pseudo-LRU state of the 512 sets                 6,000
``tcf_fill``             credits, four-record fill buffer, way choice, table   4,000
                         clear, directory and data writes
``tcf_miss``             four miss slots, duplicate suppression, miss output   2,500
``tcf_fetch_out``        four-entry fetch queue with registered outputs        2,000
``tcf_regs``             register file and counters in the core domain,        3,500
                         estimate with ``tcf_reg_port``
``tcf_reg_port``         request capture and acknowledge on ``reg_clk``        included
wrappers                 the six wrappers below                                2,000
======================== ===================================================== ========

The top level ``tcf`` holds the port list, the reset synchronisers, the 16
directory and data macros and the other units. Every macro, clock gate and
synchroniser sits behind one of the wrappers below.

==================== ========================================================
Wrapper              Contents
==================== ========================================================
``tcf_sram_dir``     one ``fakeram_256x64`` directory macro
``tcf_sram_data``    one ``fakeram_256x128`` data macro
``tcf_sram_exit``    one ``fakeram7_256x32`` exit-table macro
``tcf_clock_gate``   the kit's RVT integrated clock gate
``tcf_sync``         two-stage synchroniser, one chain a bit
``tcf_reset_sync``   two-stage reset synchroniser with a synchronous output
==================== ========================================================

2.2 Size parameter
------------------

The shadow map's entry count is the parameter ``SHADOW_ENTRIES`` of ``tcf``
(64 planned, 16 to 80 accepted). Only the shadow map scales with it, and the
throughput does not depend on it, since the shadow map serves indirect exits
only. Synthesis of the complete RTL gave the counts below, each including the
20 macros.

============== =========== ==========
Entries        Instances   Registers
============== =========== ==========
16             44,694      10,828
64             66,125      16,302
80             72,450      18,127
============== =========== ==========

Each entry costs about 434 instances, and the rest of the design about
37,800. The estimate of 82,000 instances would need about 102 entries, which
is beyond the accepted range, so the design takes the nearest accepted
value, 80, as the default of ``SHADOW_ENTRIES``. Synthesis at 80 entries
gives 73,203 instances (73,183 cells and 20 macros), 18,141 registers, 160
clock gates and 9,873 um2 of cells. At 16 entries the block has 32% fewer instances than at 64, about
the third that the requirements expect. Buffers, clock tree, hold and scan
cells are added by layout. The layout figures in section 18 up to flow run
7 were taken at 64 entries.

3. Demand pipeline
==================

3.1 Stages
----------

A resolution is transferred at clock edge E0. The table below gives the work
of each stage and the edges that bound it.

===== ========= ==============================================================
Stage Edges     Work
===== ========= ==============================================================
D0    at E0     head of the input queue, a register at the pins
D1    E0 to E1  shadow map search (result registered at E1), directory
                request, data request when the bank's data macros are free,
                macro addresses captured at E1
D2    E1 to E2  read of the bank's four directories (and data macros), tag
                compare, word select or hit-way data read at E2, read of the
                prediction entries of the resolved block and the next one,
                shadow redirect enqueued at E2, all registered at E2
D3    E2 to E3  start and epoch checks, prediction check, miss request,
                confirm, flush and redirect, redirect block enqueued at E3,
                training word built
===== ========= ==============================================================

The input queue is a ring of three places, D0 and two skid places. The set
index is computed as a resolution enters the ring. ``res_ready`` is a
register, high while fewer than three places will be taken after the edge
and no table clear is running. Stages after D1 never stall,
so a resolution that leaves D1 is decided in D3 two cycles later. The
training write passes a stage register after D3 on its way to the write-back
buffer.

The redirect block of a demand hit enters the empty fetch output register at
E3, so ``fetch_valid`` is high from E3 and the block can be taken at E4, four
cycles after the resolution's transfer. A shadow redirect is one cycle
earlier. The plan's stages D4 (flush) and D5 (fetch output register) are
thereby merged into D3 and the output register. A lookup that waits in D0
for its directory slot (section 5) adds its wait. The testbench counts from
the transfer on the resolution port to the offer on the fetch port and has
measured four to five cycles (``demand_hit_latency_cycles``), against the
limit of six.

3.2 Outcome of a resolution
---------------------------

A hit is fresh when no fill or invalidate has written its entry between the
directory read and D3. The outcome is decided in D3 in the order below, and
the first rule that applies is taken.

1. Restart. ``res_restart`` is set. The resolution flushes and redirects
   fetch to its target whatever the epoch, an older redirect still in
   progress or an outstanding miss (section 3.4).
2. Drop. No restart has been seen since the core reset, or the epoch field of
   ``res_seq`` differs from the current epoch. The resolution is counted in
   ``DROPPED`` and has no other effect. A resolution that is sure to be
   dropped already in D0 takes no macro slot.
3. Look up only. A redirecting miss is outstanding (section 9.2). The target
   is looked up, and a miss sends an insert-only request. Nothing is
   confirmed, trained or redirected.
4. Confirm. The target has a fresh hit, a block with the next index of the
   current epoch has been read, its pointer equals the hit pointer and it is
   not stale. ``res_confirm`` pulses with ``res_confirm_seq`` equal to
   ``res_seq``.
5. Redirect. The target hits otherwise. Fetch is flushed and redirected to
   the hit block. A hit that is not fresh redirects from the word it read,
   inserts nothing into the shadow map and leaves the chain stopped, so the
   next resolution finds no next block and redirects from the table again.
   No link is trained.
6. Miss. A redirecting miss request is sent, fetch goes on down the chain,
   and no link is trained.

The prediction entries of the resolved block and of the next block are read
in D2. A block that the chain reads in the D2 or D3 cycle counts as read for
rule 4, and a fill write in those cycles marks it stale. Rules 4 and 5 train
a link of the resolved block (section 8) when the hit is fresh and the held
source word is that block. Training of the exit table follows section 7.3.

An indirect resolution that hits in the shadow map redirects from the shadow
payload in D2 with ``fetch_source`` 2, one stage before a table hit could. A
flush or a redirecting miss of an older resolution in D3, or a fill flush, in
the same cycle cancels it, and so does a restart on hold (section 3.4). When
its table lookup then hits freshly in D3, the chain restarts at the table
pointer. When the table misses, the lookup sends an insert-only request
marked to restart the chain, and the chain stays stopped until that fill is
written.

3.3 Flush
---------

A flush has one of the sources below. At most one acts in a cycle.

========================== ==================================================
Source                     Where the flush acts
========================== ==================================================
demand redirect (rule 5)   D3, enqueue at E3
restart (rule 1)           D3, enqueue at E3 when the target hits
shadow redirect            D2, enqueue at E2
fill of a redirecting miss its table write cycle
========================== ==================================================

A restart in D3 overrides the fill flush of the same cycle, and a D3 flush,
a D3 redirecting miss or a fill flush cancels a younger shadow redirect in
D2. While a restart is on hold (section 3.4), no source other than that
restart flushes. A flush does the following in one cycle.

* The epoch increments modulo 8.
* The prediction queue empties and the fetch queue discards every block not
  yet in its output register.
* Every outstanding miss other than the one being answered becomes
  insert-only. A miss allocated on the same edge keeps its own flags.
* The return stack and the path history return to the checkpoint of the
  resolved block, and the resolved exit's own push or pop is applied. The
  fill of a redirecting miss restores the checkpoint saved with that miss. A
  restart empties the stack and clears the history.
* The redirect block is enqueued by the lookup pipeline with
  ``fetch_redirect`` set, source demand (or shadow) and sequence number
  {epoch, 0}. The fill of a redirecting miss builds it from the fill record.
* The chain restarts at the redirect block's pointer. Its restart read is
  launched in the flush cycle when the bank is free, or held until it is. The
  restart read writes prediction entry 0 and is not fetched again, and the
  blocks after it take indexes 1, 2 and so on.

A fill flush discards the D3 decision of a resolution that is not a restart
in the same cycle. Younger resolutions further back carry the old epoch and
are dropped by the epoch check when they reach D3. A discarded or dropped
resolution sends no confirm and no miss request and trains nothing.
``DROPPED`` therefore counts every resolution other than a restart that is
not processed.

3.4 Restart
-----------

A restart is exempt from the epoch check, from the discard by an older flush
and from the outstanding-miss rule. It flushes in D3 and makes every other
miss insert-only. A restart that hits redirects fetch to the hit block with
source demand. A restart that misses has no redirect block, stops the chain
and sends a redirecting miss request. A restart sets ``STATUS`` bit 3, and
after a core reset every resolution before the first restart is dropped.

A restart overrides every older redirect from its transfer on. The lookup
pipeline counts the restarts in the input queue and in D1, and while that
count is not zero a restart is on hold. On hold, the decision in D3 keeps its
confirm, lookup and miss request, but neither flushes nor redirects, and its
miss request is insert-only. A shadow redirect and the fill of a redirecting
miss do not flush either. An earlier restart that reaches D3 with a later one
on hold is overridden in the same way: it sets ``STATUS`` bit 3 and sends an
insert-only request when it misses. A hit decided on hold loads the held
source word as invalid, so no later resolution trains from it.

The fetch queue is kept empty while a restart is on hold (section 4.4), so no
block of the older path reaches the output register after the transfer edge.
A decision made in the cycle that ends with the transfer edge still flushes,
but its redirect block either enters the output register on that edge, whose
valid bit the transfer clears, or enters the queue, which the hold empties. A
block that is in the output register on the transfer edge stays on offer
until it is taken. The hold ends in the cycle in which the restart is in D3,
where it flushes and enqueues its own redirect block, or stops the chain and
sends its redirecting miss. The restart's redirect block is therefore the
next block offered after the held one, and the restart's own latency is
unchanged.

3.5 Stalls and demand rate
--------------------------

A resolution waits in D0 for its directory slot (section 5) and for free
miss slots. It leaves D0 only while the free miss slots are at least the lookups in D1 that
are not sure to be dropped, plus the lookups in D2 that missed, plus one. A
miss in D3 therefore always finds a slot. With hits, two free slots keep one
lookup a cycle, one free slot halves the rate, and with none the lookups
stop until a fill frees a slot.

When D0 waits, the skid places fill and ``res_ready`` falls, so no
resolution is lost. While the table is cleared after a core reset,
``res_ready`` is low.

4. Chain follower
=================

4.1 Loop
--------

The chain follower is one loop a cycle with no flip-flop inside it. The
pointer (bank, set, way) held in the input register of its own data macro
reads that one macro, and the exit-table index held in an exit-table macro
reads that macro. After the 218 ps access, the loop does the following in the
same cycle.

1. A multiplexer steered by the registered pointer selects the read data of
   the pointer's macro among the eight.
2. The exit choice (section 4.2) selects link 0, link 1 or the top of the
   return stack.
3. The next pointer selects, through the last multiplexer before the pins,
   the address and enable of the one data macro that it names.
4. The exit-table index of the next pointer and the path history selects one
   exit-table macro and its row.

The block read in a cycle is the block fetched from that cycle, so the chain
sends one block a cycle. Each block goes to the fetch queue and to the
prediction queue, with ``fetch_source`` 0 for a link and 3 for a return-stack
pop. Only the link, kind and confidence fields take part in the loop. They
sit in data bits 127:96, whose macro pins lie nearest the chain logic
(section 14.2). Reading one macro instead of a bank's four leaves the other
data macros free for lookups and write-backs in the same cycle.

4.2 Exit choice
---------------

The weight of a link is {valid, confidence}, and the chain takes exit 1 when
its weight is greater than exit 0's, else exit 0. When both links are below
the threshold in ``CONTROL`` bits 1:0 (an invalid link counts as below), the
exit table is enabled and its entry for the block matches, the most
significant bit of the entry's counter chooses instead. A block reached from
a block whose links were both below the threshold carries
``fetch_low_confidence``. A block reached through the return stack never
does.

A chosen exit of kind call pushes the block's return link. A chosen exit of
kind return takes the pointer at the top of the return stack in place of a
link.

4.3 Pause and stop
------------------

The chain pauses on a full prediction queue, on a lost macro slot and on a
full fetch queue, and a queue held empty for a restart counts as full. It
checks fetch-queue space in the cycle of its enqueue and reads the same block
again when there is none. A pause keeps the next pointer in a held pointer
register, and the chain resumes from it. A prediction entry freed in a cycle
can take a new block in the next.

The chain stops on an indirect exit, on a return exit with an empty stack or
an invalid top link, and on a direct or call exit with an invalid link. A
stopped chain waits for the next flush, or for the fill of a miss marked to
restart it.

4.4 Fetch output queue
----------------------

The fetch queue holds four blocks. Its outputs are registers, and a block in
the output register stays there until it is taken, also across a flush. A
redirect block enqueued in the cycle of its flush reaches ``fetch_valid`` in
the next cycle when the queue is empty and the output register is free.
``fetch_addr`` is ``REGION`` above the block's 32-bit host offset.

While a restart is on hold (section 3.4), the queue discards its blocks,
takes no new block and reports no space, so the output register loads no
block either. A block that would be loaded into the output register on the
edge that transfers a restart is loaded with its valid bit clear. Only that
valid bit sees the port's late ``res_valid``.

5. Banks and arbitration
========================

Each bank's four directory macros serve one access a cycle together, and each
data macro serves one access a cycle on its own. The two tables below give
the order of priority for each.

======== ============================================================
Priority Directory macros of a bank
======== ============================================================
1        fill, invalidate or table clear (read or write)
2        demand lookup in D1
3        return-address lookup
======== ============================================================

======== ============================================================
Priority Data macro
======== ============================================================
1        fill, invalidate or table clear (write)
2        D2 read of a lookup's hit way
3        link write-back
4        chain read
5        D1 read of a lookup's four ways
======== ============================================================

A demand lookup reads the four directories of its bank in D1. It reads the
bank's four data macros in the same cycle only when none of them is taken,
where a chain read of the same set counts as free because it serves the
lookup too. Otherwise the lookup reads just its hit way's data macro at the
end of D2, which no other request can take, and has the word in D3. A lookup
therefore never waits for the chain, and the chain waits only for a fill, a
D2 read or a write-back of its own macro.

A lookup behind a redirecting miss (rule 3 of section 3.2) uses no data word,
so it makes no D2 read, and the macro stays with the chain. This is judged in
D2 from the outstanding miss. While a restart is on hold the lookup reads its
hit way all the same, because the fill can then end the miss without a flush
and the lookup would decide in D3 with authority.

A lookup waits in D0 while the fill holds the directories of its bank, and
while the lookup ahead of it reads a hit way of the same bank in D2. The
second wait keeps D2 reads from following one another on a bank. In the
common case the chain reads the other bank in the cycle after it met a
lookup, so the first D2 read costs it nothing, but a second one would fall
in a cycle where the chain is back on that bank. The wait is lifted while
the chain waits for a prediction entry, which only lookups free, except when
a fill writes data on the bank in the next cycle. A lookup issued in that
cycle reads all four ways in D1, ahead of write-back and chain, because a D2
read would meet the fill's write. The table clear, a context walk and an
invalidate all hold the directories of both banks, and lookups wait in D0
meanwhile. The fill unit announces its directory use, its data writes of the
next cycle and its write enables from registers, and a write-back gives way
on a bank where the lookup in D2 may read its hit way, judged from
registered state, so that the grants and the macro pins start from
flip-flops. The return-address lookup reads directories only, after the
demand lookup. The chain claims its macro whenever it has a candidate block,
whether or not it then launches the read, so that the late launch stays off
the grant logic, and a macro is then read needlessly in a cycle where the
chain stops.

The plan put the demand lookup first on a whole bank. Each chain cycle lost
to a lookup is then a fetch bubble that comes back one loop later as a
missing resolution and costs a chain cycle again, so the bubbles never die
out, and the workload run measured 0.786 chained blocks a cycle. With the
slots per data macro it measures 1.000 chained blocks and 1.000 lookups a
cycle. A fill or a write-back is never delayed by a chain read, so the plan's
bound of 16 cycles on that delay holds without an age counter.

While a redirecting miss is outstanding, the back end resolves the wrong
path, whose targets lie in either bank, so about half of the lookups meet the
chain's bank in D1. When these lookups still read their hit way in D2, the
wait in D0 slowed the lookups, the prediction queue filled, and once the
chain waited for entries the D2 reads followed one another onto its macro
(design review record, finding B2). Before such lookups left out their D2
read, the testbench run miss with eight programs measured 0.924 to 1.000
chained blocks a cycle between a miss and its fill at its 32 places. It now
measures 0.975 to 1.000, and 1.000 at 28 places.

The chain's address and enable multiplexers are the last gates before the
data macro pins. The nets from the multiplexers to the macro pins belong to
the chain loop and carry no other logic and no hold cells (section 14.5).

6. Memories
===========

6.1 Macros
----------

Every memory is a kit macro behind a wrapper. The macros are single-ported
and have a 218 ps read access and a typical-only timing view, so every timing
figure that rests on them is an estimate. The table below lists them.

=========== ===================== ===== ========== =============== ==========
Array       Macro                 Count Size (um)  Organisation    Word
=========== ===================== ===== ========== =============== ==========
directory   ``fakeram_256x64``    8     16.72 x 42 bank x way      64 bits
data        ``fakeram_256x128``   8     16.72 x 84 bank x way      128 bits
exit table  ``fakeram7_256x32``   4     8.36 x 42  index bits 9:8  32 bits
=========== ===================== ===== ========== =============== ==========

Writes are whole words. Link and confidence updates are therefore
read-modify-write of a word that the lookup pipeline already holds (section
8). Each macro has a behavioural model of its own, because the kit's model
ORs a write into the old word. At a clock edge with enable and write enable
high, the model writes the whole word and holds its read data. With write
enable low, the read data shows the addressed word from that edge on. With
enable low, the read data holds. The design uses read data only in the cycle
after a read.

6.2 Set index and tag
---------------------

The set index is the XOR of the eight nine-bit chunks of the 72-bit value
{context, target}. Chunk k holds bits 9k+8 to 9k of that value, so chunk 0 is
``target[8:0]`` and chunk 7 is {context, ``target[63]``}. Bit 8 of the index
selects the bank, and bits 7:0 the set within the bank. The tag is
``target[63:9]``. The index bits of the address follow from the set, the tag
and the context, because ``target[8:0]`` equals the index XOR chunks 1 to 7.
The tag with the context and the set therefore identifies the address
exactly.

6.3 Directory word
------------------

The directory word has the layout below.

===== ============ =========================================================
Bits  Field        Meaning
===== ============ =========================================================
63    valid        entry holds a translation
62:55 context      guest context
54:0  tag          guest address bits 63:9
===== ============ =========================================================

6.4 Data word
-------------

The data word has the layout below. Bit 95 is even parity over the other 127
bits, so the XOR of all 128 bits of a correct word is 0. Parity is checked
in D3 on every demand hit word that was read, and an error sets ``STATUS``
bit 1 and has no other effect. A lookup behind a redirecting miss may read
no word (section 5).

======== ============ ========================================================
Bits     Field        Meaning
======== ============ ========================================================
127:126  kind1        kind of exit 1 (0 direct, 1 indirect, 2 call, 3 return)
125:124  kind0        kind of exit 0
123:110  link1        link of exit 1
109:96   link0        link of exit 0
95       parity       even parity
94:52    spare        unused (bits 94:64 and 63:52)
51:40    return link  return point of a call exit
39:32    length       block length in 16-byte units
31:0     host         host block offset
======== ============ ========================================================

A link has the layout below. Its pointer is bank, set and way, from the most
significant bit down.

===== ============ =========================================================
Bits  Field        Meaning
===== ============ =========================================================
13    bank         bank of the target entry
12:5  set          set within the bank
4:3   way          way within the set
2:1   confidence   link confidence, 0 to 3
0     valid        link present
===== ============ =========================================================

A return link has the layout below.

===== ============ =========================================================
Bits  Field        Meaning
===== ============ =========================================================
11    bank         bank of the return entry
10:3  set          set within the bank
2:1   way          way within the set
0     valid        return link present
===== ============ =========================================================

In the data word, link 0's pointer is bits 109:99, its confidence 98:97 and
its valid bit 96. Link 1's pointer is bits 123:113, its confidence 112:111 and
its valid bit 110. The return link's pointer is bits 51:41 and its valid bit
40. The fill port's ``fill_link0``, ``fill_link1`` and ``fill_return_link``
use the same layouts.

The return link lies in bits 51:40 and not in 127:96. It takes no part in the
next-pointer path, because a call pushes it into a stack register and the
loop follows the call's own link.

6.5 Exit-table word
-------------------

The exit table holds 1,024 words of 32 bits, each with two entries, so 2,048
entries in all. An entry is found by an 11-bit index, whose bits 9:8 choose
the macro, bits 7:0 the row and bit 10 the entry within the word. A word has
the layout below.

===== ============ =========================================================
Bits  Field        Meaning
===== ============ =========================================================
31    valid        entry 1 valid
30:18 partial tag  entry 1 partial tag, 13 bits
17:16 counter      entry 1 exit counter, 2 bits
15    valid        entry 0 valid
14:2  partial tag  entry 0 partial tag, 13 bits
1:0   counter      entry 0 exit counter, 2 bits
===== ============ =========================================================

7. Prediction state
===================

7.1 Prediction queue
--------------------

The prediction queue holds 32 entries, one for each fetch index. An entry
holds the block's pointer, a stale bit, a checkpoint and the exit-table use
of the block, as below.

===================== ===== ==================================================
Field                 Bits  Contents
===================== ===== ==================================================
pointer               11    bank, set and way of the block
stale                 1     entry written by a fill or invalidate since read
history               13    path history before the block's own exit
stack top             4     return-stack top index
stack count           4     return-stack entries in use
stack link            12    return link of the top entry
exit-table use        25    used flag, 11-bit index, 13-bit partial tag
===================== ===== ==================================================

An entry is written when the chain reads a block or a redirect sends one,
and is freed when that block's resolution is processed. With 32 entries
outstanding the chain pauses.

Every fill or invalidate write of pointer P sets the stale bit of every valid
entry with pointer P. A write report names one set and one bit for each of
the eight macros, so a table walk marks every pointer that it writes. A block
that the chain reads in the cycle of the write is entered with its stale bit
set. A stale entry never confirms, so the resolution of the block before it
redirects (section 9.5).

7.2 Return stack
----------------

The return stack holds 12 pairs of guest return address and host pointer, in
a circular buffer. A call exit chosen by the chain pushes the block's return
link, and a push onto a full stack overwrites the oldest entry. A return exit
chosen by the chain pops the top pointer, and a pop of an empty stack is
ignored. The guest return address of an entry is written when its call
resolution confirms or misses, as the calling block's guest address plus
``res_return_offset``. A redirect writes it through the restore push of
section 3.3.

A flush restores the top index, the count and the top entry's link from the
checkpoint, and then applies the resolved exit's own push (the held word's
return link, with the guest return address) or pop.

7.3 Exit table and path history
-------------------------------

The path history holds 13 bits. It shifts left by one bit and takes in the
chosen exit of every block that the chain reads, the restart read included, and a flush restores
it to {checkpoint history, resolved exit}. The exit-table index of a block is
its pointer XOR history bits 10:0, and its partial tag is {history bits
12:11, pointer}.

Every resolution of rules 4, 5 and 6 of section 3.2, stale hits included, and
the table lookup of a shadow redirect train the exit table toward ``res_exit``
when the resolved block had both links below the threshold with the table
enabled. A restart and a resolution of rule 3 do not train it. With a matching
tag the counter moves one step toward ``res_exit``, saturating at 0 and 3.
Otherwise a new entry is written, with counter 2 for exit 1 and 1 for exit 0.
Training requests wait in a queue of two, and a request that finds it full is
dropped. The queue reads, modifies and writes a word in cycles where the chain
does not read that macro.

7.4 Shadow map
--------------

The shadow map holds ``SHADOW_ENTRIES`` entries in flip-flops, each a 72-bit
key {context, target}, a 40-bit payload {length, host} and a valid bit. Every
indirect resolution searches it in D1 from the D0 registers, and the hit and
payload are registered at E1. The search and the payload select form one
cycle. A search hit and a lookup's insert each touch their entry in a tree
pseudo-LRU, and the insert is the one taken when both come in one cycle. A
fill's update or invalidate touches nothing. For a count that is not a power
of two, tree nodes whose right subtree holds no entry always point left.

An indirect resolution that has a fresh hit in the main table inserts its
target, or updates the entry that holds it. The fill unit notifies the shadow
map in the last cycle of each fill operation, which is its last table write
or the compare of an invalidate address that finds nothing. An insert
updates a present entry of the same target and context, and the invalidate
operations clear the matching entries (address and context, context, or
all). A lookup that read a row before the operation wrote it inserts before
the notification and is cleared by it, and one whose read overlaps the write
is stale and inserts nothing, so no shadow entry outlives its invalidate.

The write port takes one operation a cycle. An operation presented in cycle t
is written at edge t+2, and a search whose key register loads at t+2 or later
sees it. Fill operations go before a waiting insert, an invalidate wins over
an update in the same cycle, and a fill operation that covers the insert's
key cancels the insert, because the fill carries the newer state. An insert
chooses the entry that already holds the key, else the lowest invalid entry,
else the pseudo-LRU victim. With ``CONTROL`` bit 3 clear the search never
hits. Each entry sits behind its own clock gate.

7.5 Replacement state
---------------------

Each of the 512 sets has a three-bit tree pseudo-LRU in flip-flops: a root
bit and one bit for each pair of ways. A bit of 1 points the victim to the
right, to ways 2 and 3 for the root and to the odd way for a pair bit, so the
victim is way {root, pair bit of that half}. A touch of way w sets the root
to the inverse of bit 1 of w and the pair bit of w's half to the inverse of
bit 0 of w, so that both point away from w. Reset clears every bit, and the
first victim of a set is way 0. The sets stand in 32 groups of 16, each
behind its own clock gate.

Every fresh hit touches its way, whether the resolution confirms, redirects,
looks up only or restarts, and so does the table result of a shadow
redirect. A fill insert touches the written way and takes the update port
first. The victim is read one cycle ahead of the insert's compare.

8. Training
===========

8.1 Held source word
--------------------

Link training needs the whole data word of the block whose exit resolves,
because the macros have no write mask. The held source word register holds
that word (128 bits) with its pointer, guest address, context, sequence
number and a valid bit. It is loaded from each accepted hit's data word in
D3, or from the fill record that answers a redirecting miss. Its sequence
number is ``res_seq`` plus one after a confirm, {new epoch, 0} after a
demand or fill flush, and {epoch, 0} when the table result of a shadow
redirect loads the word. A resolution trains a link only when its ``res_seq``
equals the held sequence number and its hit is fresh.

Every register that holds a table word (the D2 hit word, the held source word
and the return-link word) takes the newest pending write to its pointer, from
the write-back buffer or from the write made in that cycle, so a write-back
never undoes an earlier one. A fill write to its pointer invalidates it, and
the training is dropped.

8.2 Links and confidence
------------------------

Training updates link ``res_exit``, and the exit's kind takes ``res_kind``.
The link is a repeat when it is valid and either points to the hit entry or,
for a return exit, is already of kind return. A repeat keeps its pointer and
raises the confidence by one, saturating at 3. Any other training sets the hit
pointer with confidence 1. A write-back is requested only when the link or the
kind changes, and the new word is also the held word for the next resolution
of the same block. A one-block loop at one resolution a cycle therefore
reaches confidence 3 after three correct resolutions.

A return exit can repeat whatever block it returns to, because the chain takes
its target from the return stack and never follows its link (section 4.2).
Once the link of a return exit is valid and of kind return, it serves only the
exit choice, its confidence rises to 3, and the word is written back at most
three times. A block that returns to several callers would otherwise write
back a new pointer at every return, and each write-back takes a data macro
from the chain (design review record, finding R3).

8.3 Return links
----------------

A call resolution whose held word is the calling block starts a
return-address lookup of the held block's guest address plus
``res_return_offset``. One such lookup runs at a time, in a directory slot
of its bank below demand, and a call that finds it busy trains no return
link. A hit writes the found pointer into the calling
block's return link, in a cycle without other training. It also writes the
pointer into the stack entry pushed for the call, when that entry's guest
return address equals the looked-up address.

8.4 Write-back buffer
---------------------

Write-backs wait for a macro slot in a first-in first-out buffer of two
entries. A new write to a pointer already in the buffer merges into its
entry, and a write that finds the buffer full is dropped, since training
only improves prediction. A write-back uses only the data macro of its way.
Every fill write to pointer P cancels the waiting write-backs to P and marks
the words of pointer P in D2, in D3 and in the held register as unfit for
training. A fill that replaces a block therefore never meets an older
whole-word write of that block's previous contents.

9. Misses and fills
===================

9.1 Miss slots
--------------

The miss unit has four slots, each with target, context, tag, a redirecting
flag, a chain-restart flag, an outstanding flag and a request-pending flag. A
slot that is not redirecting is insert-only. A miss takes the lowest free slot, and pending requests
go out lowest slot first through a registered output. The tag is
{generation (6 bits), slot (2 bits)}, and a slot's generation increments at
each allocation and is cleared by the core reset. A miss on a target and
context that a slot already holds sends no new request, unless that slot is
answered in the same cycle. At most one slot is redirecting. A request is
loaded only into an empty output register, so back-to-back requests are one
cycle apart.

9.2 Insert-only misses
----------------------

Every flush and every restart makes each outstanding miss other than the one
being answered insert-only. The fill of an insert-only miss is written to the
table but neither redirects fetch nor holds back later resolutions. A
duplicate miss from a restart or from a resolution of rule 6 makes the slot
redirecting again. A miss sent while a redirecting miss is outstanding is
insert-only from the start.

The fill that answers the redirecting miss flushes and redirects fetch to the
filled block with ``fetch_source`` 1, unless a restart is on hold (section
3.4). Its redirect block and the held source word come from the fill record.
The fill of a miss marked to restart the chain (section 3.2) restarts the
chain at the filled pointer, without a redirect block, when no flush came in
between.

9.3 Fill buffer and credits
---------------------------

The fill buffer holds four records. The block returns their four credits with
one pulse in each of the first four cycles out of the core reset, the first in
the first cycle, and one credit in the cycle after each operation's last table
access. It counts the credits that the translator holds, and a record that
arrives while that count is 0 is dropped and sets ``STATUS`` bit 0. A fill
answers a miss only when its operation is insert, its tag, guest address and
context all equal the slot's, and the slot's request has been offered on the
miss port.

9.4 Fill operations
-------------------

The fill unit takes one record at a time from its buffer. The table below
gives each operation's table accesses.

===================== =======================================================
Operation             Table accesses
===================== =======================================================
insert                read the set's four directory words, compare, write
                      directory and data of the chosen way (three cycles)
invalidate address    read the set, compare, write the matching way's
                      directory word (or none)
invalidate context    read row 0 of both banks, then for each of the 256 rows
                      compare and write the invalid word to matching ways
                      (one cycle for a row without a match and three for a
                      row with one, the next row's read included)
invalidate all        write the invalid word to every row of both banks
                      (256 cycles)
===================== =======================================================

An insert chooses the way with the same tag and context, else the lowest
invalid way, else the pseudo-LRU victim. The data word is built from the
record with its parity. Every write of pointer P is reported to the lookup
pipeline (held word and write-back cancel), to the prediction queue (stale
bits) and to the replacement state (update on insert). The write report
leaves the fill unit through a register. The shadow map is notified in the
operation's last cycle (section 7.4). Records behind a walk wait for it.
The resulting operation times are given in the interface specification,
section 3.5.

9.5 Stale marking
-----------------

A prediction is a pointer, and the pointer compare cannot see that an entry
was rewritten after the block was read from it. The stale bit of section 7.1
covers that case. A resolution whose next prediction is stale redirects, even
when the pointers are equal, so the back end never commits a translation
that was replaced after it was fetched.

9.6 Confirm output and commit rule
----------------------------------

``res_confirm`` is a registered one-cycle pulse for each resolution of rule
4, with ``res_confirm_seq`` equal to its ``res_seq``. The back end may commit
a block only when it is a redirect block, or when the resolution of the block
sent just before it in the same epoch has been confirmed. A miss never
confirms, so a block fetched behind a miss is never committed, and the path
continues from the redirect block of the answering fill.

9.7 Table clear after reset
---------------------------

The macros are not reset, and their contents are undefined at power-up.
After every core reset the fill unit writes zero to all 256 rows of all 20
macros in parallel, which takes 256 cycles. Valid bits, links and exit-table
counters then start at 0, and no word is unknown in a four-state simulation.
During the clear ``res_ready`` is low, ``STATUS`` bit 2 is set, and fill
records are accepted into the buffer but wait. An invalidate that was waiting
in the buffer when the reset came is lost with the buffer, and the clear
removes the translation that it named.

10. Registers
=============

The register map, access types and reset values are given in the interface
specification, section 3.6. The fields drive the units as follows.

===================== ======================================================
Field                 Used by
===================== ======================================================
``CONTROL`` bits 1:0  chain exit choice, threshold
``CONTROL`` bit 2     chain exit choice, exit table enable
``CONTROL`` bit 3     shadow map search enable
``REGION``            fetch output, bits 43:32 of ``fetch_addr``
``STATUS``            fill unit (overrun, clear busy), lookup (parity,
                      started)
counters              lookup (dropped, redirects, shadow), miss unit, fetch
                      port (chained, revision 1.1)
===================== ======================================================

A write to ``CONTROL`` or ``REGION`` takes effect for blocks sent after its
acknowledge. The counters are 32 bits and wrap.

Revision 1.1 adds ``CHAINED`` at 0x020 and sets ``ID`` to 0x54430101 (section
20). The transfer condition is taken at the ports (``fetch_valid``,
``fetch_ready`` and ``fetch_source`` 0 or 3) and registered once before the
count, because ``fetch_ready`` arrives 380 ps into the cycle. A read is
served at least three ``clk`` edges after the request's edge on ``reg_clk``
(two synchroniser stages and the serve), so the extra stage never hides a
transfer made before the request. No register has a writable
bit above bit 11, so only ``reg_wdata`` bits 11:0 cross into the core.

The input bits below are not read by the design, for the reasons given.

======================== ===================================================
Input bits               Reason
======================== ===================================================
``fill_reserved[25:0]``  reserved for the translator, to fill the 192-bit
                         record
``reg_wdata[31:12]``     no register holds a writable bit there
``scan_in[15:0]``        connected when the scan chains are stitched
======================== ===================================================

11. Clocks, resets and crossings
================================

11.1 Clocks and modes
---------------------

``clk`` drives all logic but the register-port capture, which runs on
``reg_clk``. The two clocks are asynchronous. In mode ``func``, ``clk`` has a
952 ps period and ``reg_clk`` 5.0 ns. In mode ``shift``, ``scan_en`` is held
at 1 and both clocks run at 10 ns. The block has no divided or generated
clock.

11.2 Register-port crossing
---------------------------

``tcf_reg_port`` captures a request on ``reg_clk`` and holds its write flag,
address and write data bits 11:0. The request level crosses into ``clk``
through a two-stage synchroniser inside ``tcf_regs``, and the held words cross
as data qualified by it. The core's acknowledge level crosses back through a
two-stage synchroniser on ``reg_clk``. The read data is stable in the core
from the rise of its acknowledge and is registered on ``reg_clk`` when the
synchronised acknowledge arrives. ``reg_ack`` falls only after the core has
dropped its own acknowledge, so the next request never meets an old one. The
held data paths are bounded by a maximum delay in the constraints, not cut.

11.3 Core reset alone
---------------------

``rst_n`` enters only ``tcf_reset_sync``, two flip-flops on ``clk`` without a
reset pin, whose inverted last stage is the active-high synchronous reset of
the core. Reset takes effect two edges after ``rst_n`` falls and ends two
edges after it rises. ``res_ready``, ``fetch_valid``, ``miss_valid``,
``fill_credit`` and ``res_confirm`` are gated by the synchroniser's last
stage, so no transfer completes on the edge where reset takes effect. The
core logic takes its reset from one more register behind the synchroniser,
one cycle later at both ends, which keeps the large reset tree off the port
paths. Every flip-flop uses the reset synchronously, because ASAP7 has no
scan flip-flop with an asynchronous reset. Every
clock gate's enable is forced on during reset, so that gated state is cleared
too.

A core reset clears the fetch, miss, prediction, return stack, exit-table
control, shadow map, replacement and fill-buffer state, the epoch, the
counters and the core-domain registers. The table clear of section 9.7
follows it. The core-side half of the register handshake is reset by the
register-port reset, not by the core reset, so a core reset never cuts a
register transfer in half. A register request raised during a core reset
waits unacknowledged until the core leaves reset.

The translator's end of the fill link must be reset with the core and
released no later than the block's own release. The four credits then return
in the first four cycles, of which the reset values of the credit logic
cover the first two, and a record may follow each credit pulse, also during
the table clear.

11.4 Register-port reset alone
------------------------------

``reg_rst_n`` enters a reset synchroniser on ``reg_clk`` and a second one on
``clk``. It resets the request capture and the core-side half of the
handshake. ``reg_ack`` is low from the edge on which the register-port reset
takes effect. While the register domain alone is in reset, requests are
ignored, and the core keeps running with its register contents unchanged.
The first request after the release is served normally.

The core-side half enters reset from the synchroniser of the pin on
``clk``, two edges after ``reg_rst_n`` falls. A request captured on a
``reg_clk`` edge after the fall, before the ``reg_clk`` synchroniser
asserts, stays in the capture register until that domain's reset clears it
one or two ``reg_clk`` edges later. In release 2.1 the core-side half is
therefore held in reset by a second two-stage synchroniser on ``clk``
(``u_reg_reset_core_sync``), which takes the ``reg_clk`` domain's reset and
releases the core-side half two ``clk`` edges after that domain has left
reset. The reset of the core-side half is the OR of the two. A request that
is not acknowledged when the reset takes effect is then performed before the
reset or not at all. In revisions 1.0, 1.1 and 2.0 the core-side half takes
its reset from the pin's synchroniser alone, and can leave reset while the
captured request still stands (interface specification, section 2.2).

11.5 Both resets
----------------

The two resets are independent. When both are asserted, each domain behaves
as under its own reset, and the release order is free. No port takes a
transfer while the logic behind it is in reset. A fill record that arrives
while the core is in reset is not taken, and ``fetch_ready`` and
``miss_ready`` have no effect while the matching valid outputs are held low.

11.6 Clock gates
----------------

Clock gates are placed through ``tcf_clock_gate`` on the shadow map entries,
the prediction queue entries, the return stack, the fill buffer and the
replacement state groups. The wrapper holds the kit's RVT integrated clock
gate, with its test enable on ``scan_en``. No gate is placed in the chain
loop. Synthesis at 80 entries holds 160 clock gates.

12. Scan
========

Every flip-flop is a muxed-scan cell, swapped in after the floorplan and
stitched by location after the first global placement. The ``clk``
flip-flops form chains 0 to 14, whose lengths differ by at most 10%, and the
``reg_clk`` flip-flops form chain 15 on their own, from ``scan_in[15]`` to
``scan_out[15]``. A chain never mixes the two clocks and never ends on a
synchroniser's first stage. The scan flip-flop of the kit inverts from scan
input to output, so a chain of N cells inverts N times. The scan ports are
declared in the RTL with ``scan_out`` tied low and are listed as inserted in
the sign-off configuration. Flow run 6, at 64 shadow entries, stitched 15
``clk`` chains of 1,082 or 1,083 cells and a ``reg_clk`` chain of 63, so one
full shift takes about 10.8 us at 10 ns. The chains are ordered again by
clock leaf after the clock tree, which cut the hold buffers on scan inputs
from 4,429 to about 600.

13. Cell list and threshold voltage
===================================

The approved cell list is derived by a script from the installed Liberty at
build time. It removes the cells below.

* Every cell below half drive, which is the xp2, xp25 and xp33 cells.
* Every AOI and OAI cell with two or more three-input terms, and the AO and
  OA cells built on them (for example AOI33, AOI333, OA331 and AO332).
* Every SLVT sequential cell, clock gates included.

The script removes 180 cells by these rules. The don't-use list also holds
the six flip-flops that have no scan twin, so that every flip-flop can be
swapped, and synthesis alone also avoids the 16 scan flip-flops, which the
layout uses. The list is applied in synthesis, scan insertion, clock tree,
repair and ECO. An audit of every netlist and database against it is a
hand-off view.

Flip-flops and clock gates are LVT or RVT. SLVT combinational cells are used
on the chain loop and the shadow search only. Their share must stay at most
32% of instances, with a working target of 28% (22,960 of 82,000).
Synthesis at 80 entries uses SLVT for 0.8% of its instances, and the routed
design of flow run 9 for 12.9%.

14. Floorplan
=============

14.1 Outline and utilisation
----------------------------

Utilisation is the standard-cell area of the routed database (tap, tree and
repair cells included, filler and decap excluded) plus the macro area, over
the core area. The macro area follows from the macro sizes.

============= ===== =============== ============
Macro         Count Area each (um2) Total (um2)
============= ===== =============== ============
directory     8     702.24          5,617.92
data          8     1,404.48        11,235.84
exit table    4     351.12          1,404.48
all           20                    18,258.24
============= ===== =============== ============

With the plan's estimate of 10,200 um2 of mapped cells, the core at 66% is
(10,200 + 18,258) / 0.66 = 43,118 um2. A 2:1 rectangle of that area is
293.66 x 146.83 um. Synthesis at 80 entries maps 9,873 um2 of cells, before
scan, tree and repair cells.

Until the outline is fixed, the floorplan script sizes it from the netlist.
It counts every flip-flop at the size of its scan twin, adds 13% for tap,
port buffer, tree and repair cells, divides by 0.66 and rounds the core
height up to a whole number of 0.27 um rows. The 13% is the growth from the
scan netlist to the routed design in flow run 5, from 9,805 um2 to 11,089
um2. Flow run 6 had reserved 8% and reached 67.1%. The core is twice as wide as it
is high. Flow run 1, on a netlist of 62,900 cells, gave a core of 298.08 x
149.04 um, a left column of 30.3 um and channels of 7.2 um.

At RTL freeze the outline is fixed from the routed area of the first full
pass, flow run 8, and it overrides the netlist estimate from then on. The
derivation is shown below.

======================================= ===================================
Step                                    Value
======================================= ===================================
routed standard-cell area, flow run 8   12,626.0 um2 (taps, tree and repair
                                        cells included)
plus the macros                         12,626.0 + 18,258 = 30,884 um2
core at 66%                             30,884 / 0.66 = 46,794 um2
height of a 2:1 core                    sqrt(46,794 / 2) = 152.96 um
height on whole rows                    567 x 0.27 = 153.09 um
core                                    306.18 x 153.09 um = 46,873.1 um2
utilisation at flow run 8's area        30,884 / 46,873.1 = 65.89%
die, margins 2.16 um at the sides       310.50 x 155.25 um = 48,205.1 um2
and 1.08 um at the top and bottom
channel                                 (306.18 - 30 - 217.36) / 7 = 8.40
                                        um, 175 M5 tracks
left column                             306.18 - 217.36 - 7 x 8.40 = 30.02
                                        um
======================================= ===================================

The frozen core equals flow run 8's own. The die, which chip integration
reserves and the abstract carries, is the 2:1 rectangle around it. Its width
over height must lie within 1.995 to 2.005 and its area must not exceed
49,556 um2. Two margins give 2:1 exactly:

- 4.32 um at the sides and 2.16 um at the top and bottom, a die of
  314.82 x 157.41 um (49,555.8 um2);
- 2.16 um at the sides and 1.08 um at the top and bottom, a die of
  310.50 x 155.25 um (48,205.1 um2).

The second is used. It is 1,350.7 um2 smaller, which a chip pays eight
times, and it has enough room for the pins. They are 0.084 um long on M4 and
M5, and the supply straps above M6 end at the core's edge. A margin of 1.08
um (four rows) keeps the core's lower edge on the M2 track grid and the row
grid. It is not a multiple of the 0.048 um M4 track pitch, so the macro band
starts 0.024 um above the core's lower edge, at 1.104 um, where the macros'
M4 pins lie on tracks. The 0.024 um strip lies inside the macros' halo. The
earlier die of 310.50 x 157.41 um (1.973:1) had a 2:1 core but not a 2:1
die.

14.2 Macro band
---------------

All 20 macros sit in one band along the bottom edge, 84 um high, 0.024 um
above the core edge (section 14.1), to the right of a logic column of 30 um on the left. From left
to right the band holds bank 0's directories (two columns of two), bank 0's
four data macros, the exit table (two columns of two), bank 1's four data
macros and bank 1's directories (two columns of two). That is 14 columns, and
their width is 12 x 16.72 + 2 x 8.36 = 217.36 um. The band is 84 um high
because one data macro and two stacked directory or exit-table macros are
each 84 um high.

The columns stand in seven pairs. The left column of a pair is placed MY and
the right one R0, so their pin edges face a common channel, and the pinless
edges of neighbouring pairs abut. The channel width follows as::

   channel = (core width - left column - 217.36) / 7

It must be at least 6 um. The floorplan script rounds it down to the M5
pitch of 0.048 um, and the left column takes the remainder. At the estimate
the channel is (293.66 - 30 - 217.36) / 7 = 6.61 um. The channels hold at
least 6 um while the core is at least 30 + 217.36 + 42 = 289.36 um wide,
which at 2:1 and 66% means at least 9,372 um2 of standard cells. A smaller
design narrows the left column, down to 14 um at the least, and the fill,
miss and register logic then move above the band at the left edge. The table
below gives the channel for other cell areas, from the same formula.

=================== ============ ============
Cell area (um2)     Core (um)    Channel (um)
=================== ============ ============
9,372               289.36       6.00
10,200 (estimate)   293.66       6.61
12,000              302.80       7.92
14,000              312.65       9.33
=================== ============ ============

At the frozen outline, with a left column of 30.02 um and channels of 8.40
um, the pairs lie at the x positions below, measured from the core's left
edge.

==== ============================== ================= =================
Pair Columns                        x (um)            Channel (um)
==== ============================== ================= =================
1    bank 0 directories             30.02 to 71.86    46.74 to 55.14
2    bank 0 data, ways 0 and 1      71.86 to 113.70   88.58 to 96.98
3    bank 0 data, ways 2 and 3      113.70 to 155.54  130.42 to 138.82
4    exit table                     155.54 to 180.66  163.90 to 172.30
5    bank 1 data, ways 0 and 1      180.66 to 222.50  197.38 to 205.78
6    bank 1 data, ways 2 and 3      222.50 to 264.34  239.22 to 247.62
7    bank 1 directories             264.34 to 306.18  281.06 to 289.46
==== ============================== ================= =================

The macros keep the vertical order of their pins (R0 and MY only). Every pin
is on the macro's side edge on M4. In a data macro the address, enable, write
enable and clock pins lie 78.4 to 83.6 um above the band's bottom, within
5.6 um of its top edge, and read data bits 127:96 lie 27.7 to 36.6 um above
the bottom. In the upper directory macros the control pins lie within 3.8 um
of the top edge, and in the upper exit-table macros within 6.6 um. The lower
directory and exit-table macros have them 42.3 to 48.6 um below the top
edge. The macros keep a halo of 2 um.

14.3 Placement of the units
---------------------------

The chain follower sits above the exit table, in the middle of the band, so
the two banks' data macros are at equal distance. The farthest data channel
(pairs 2 and 6) is 75.3 um from the exit-table channel at the frozen outline.
A loop path from the farthest read-data pin up to the chain logic and back to
the address pins runs about 75 + 50 um out and 75 + 5 um back, about 205 um
of wire. The
demand pipeline of each bank sits above that bank's macros. The shadow map
sits below the resolution pins in the left half of the top edge, and the
fetch output queue below the fetch pins in the right half. The register
logic sits in the left column. The fill and miss logic were planned there
as well, but the placer, which has no region constraint, put most of them
in the upper left, and shadow-map cells took the left column instead
(23.6% of the shadow map's named cell area). Of their named cells, the
fill unit has 19.5% of its area in the left column of 1.0 and the miss
unit 0.2% (runs record of run 17, section 2).

All seven channels are narrower than the 14 um that tapped rows beside a
macro need, so each carries a placement blockage and serves routing only.
Tap cells stand every 25 um in the rows. The area left for standard cells is
the core less the band, 46,873 - 276.16 x 84 = 23,676 um2 at the frozen
outline, so the 12,626 um2 of flow run 8 fill about 53% of it while
utilisation is 65.89%.

14.4 Pins
---------

The pins are placed by edge as below, on M4 on the left edge and on M5 on the
top and bottom edges. The counts follow from the port list.

====== ====================================================== =====
Edge   Ports                                                  Pins
====== ====================================================== =====
top    resolution (107) left half, fetch (66) right half      173
left   translator fill (194), miss request (82)               276
bottom register port (79), ``clk``, ``rst_n``, ``reg_clk``,   116
       ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
====== ====================================================== =====

On the left edge the 276 pins need a pitch of 0.55 um over 153.09 um. On the
bottom edge the band covers everything right of the left column, so the 116
pins stand within its 30.02 um less the 2 um macro halo, a pitch of 0.24 um,
or five M5 tracks.

14.5 Hold rule at the macros
----------------------------

Hold delay for macro inputs goes only on the flip-flop-launched inputs of each
bank's address, enable and write-data multiplexers. The nets from those
multiplexers to the macro pins are part of the chain loop and carry no hold
cells.

14.6 Power grid and IR drop
---------------------------

The grid uses the layers below, with the block's power pins on M9.

===== ========================================== ==========================
Layer Shape                                      Pitch
===== ========================================== ==========================
M1    rails under the cell rows, 0.018 um        row pitch, 0.27 um
M2    rails over the M1 rails, 0.018 um          row pitch, 0.27 um
M5    straps, 0.12 um                            5.4 um
M6    straps, 0.288 um                           5.4 um
M7    straps, 0.288 um                           10.752 um
M8    mesh, 1.6 um                               21.6 um
M9    mesh and pins, 1.6 um                      21.6 um
===== ========================================== ==========================

M6 and M8 both run horizontally, and each M8 strap is centred on an M6 strap
of its own net. They are joined through the M7 straps where these cross
them. Stacked vias along the whole overlap of M6 and M8 would need M7 drawn
horizontally for its whole length, and M7 may be at most 640 nm wide across
(rule M7.W.2 of the ASAP7 deck). The M7 straps are as wide as the V6 bar cut
(0.288 um), lie on M7 tracks every 168 tracks and take about 7% of M7's
tracks. The vias above M6 keep cut pitches of 0.078 um (V6, V7) and 0.114
um (V8), which hold the deck's 45 nm cut spacing. The macros' supply
pins are M4 bars across the macro, on which the M5 straps land. Signals route
on M1 to M7.

The static IR drop limit is 3% of 0.63 V, 18.9 mV on each rail, measured from
the M9 pins. The macros' power for the analysis is 8 x 2.0 + 8 x 3.5 + 4 x 1.2
= 48.8 mW (customer estimates), and the standard cells take the activity of
the workload run.

14.7 Compact derivative (release 2.0)
-------------------------------------

Release 2.0 is the function of revision 1.1 (section 20) on a smaller
outline, for chips that can take a new abstract. Its layout starts again
from the 1.1 netlist with the block's scripts. Every value in which it
differs from 1.0 stands in one settings file, ``flow/compact_settings.tcl``,
which ``make compact`` hands to the layout scripts, and every other value is
1.0's. Release 1.0 and revision 1.1 keep their own outline and the 66%
utilisation rule of section 14.1.

**Outline.** The die goal of the derivative is at most 43,000 um2 at 2:1.
With 1.0's margins (2.16 um at the sides, 1.08 um at the top and bottom) the
core height is a whole number of 0.27 um rows and the core width twice that,
so the die follows from the row count as below.

===== ================ ================= ============
Rows  Core (um)        Die (um)          Die (um2)
===== ================ ================= ============
535   288.90 x 144.45  293.22 x 146.61   42,989.0
536   289.44 x 144.72  293.76 x 146.88   43,147.5
===== ================ ================= ============

535 rows is the most under the goal. The core holds 5,350 sites of 0.054 um
a row and measures 41,731.6 um2. The die is 10.8% smaller than 1.0's
48,205.1 um2, and eight blocks take 41,729 um2 less. The plan states this die as
42,989.6 um2, a rounding slip of 0.6 um2.

**Which cells each area counts.** Two counts of standard-cell area appear in
the records. The layout's stage reports and the utilisation of section 14.1
count every cell of the routed database but filler and decap, taps
included: 12,794.5 um2 for run 12, which with the macros gives its 66.25%.
The sign-off command's ``cell_area_um2`` leaves the tap cells out: 12,712.9
um2 for run 12 and 12,741.0 um2 for run 13c, against 2,798 taps of 0.029 um2
each (81.6 um2). The region budgets below use the first count, and the
synthesized unit areas count every flip-flop at the size of its scan twin.

**Utilisation.** At the routed area of revision 1.1 (12,741.0 um2 without
taps, and 66 um2 for the 2,273 taps of this core) the derivative stands at
(12,807 + 18,258) / 41,731.6 = 74.4%. That figure is the derivative's own.
Its floorplan check holds the placed design between 62% and 76% against a
goal of 74%, and its die to at most 43,000 um2.

**Regions.** The band keeps its height of 84.216 um and its 2 um halo, so the
logic above it is 288.90 um wide and 144.45 - 84.216 - 2 = 58.23 um high,
16,824 um2. The left column beside the band, less the halo, holds
(left column - 2) x 86.22 um. The synthesized area of each unit comes from
the 1.1 netlist (``scripts/unit_areas.py``): a register belongs to the unit
in its name, and a gate to the units of the registers, macros and outputs
that it feeds, in equal shares. From the scan netlist to the routed layout
the cell area grew by 13% in 1.0 and 1.1 (taps, port buffers, tree and
repair), so each region is planned at 1.13 times its units' area. The fill,
miss and register logic keeps the left column, which must then be at least
20 um wide to hold it near 75%.

======================== ========= ============================ =========
Unit                     Area      Region                       Share
                         (um2)
======================== ========= ============================ =========
``tcf_shadow``           5,520.1   upper left, and past the     49.0%
                                   middle towards the exit
                                   table
``tcf_lookup``           1,508.1   above each bank's macros     13.4%
``tcf_replace``          972.0     upper right                  8.6%
``tcf_pred_queue``       926.4     upper right                  8.2%
``tcf_return_stack``     672.2     above the exit table         6.0%
``tcf_fill``             623.4     left column                  5.5%
``tcf_miss``             254.0     left column                  2.3%
``tcf_fetch_out``        216.1     below the fetch pins         1.9%
bank multiplexers        193.3     above the channels           1.7%
``tcf_regs``             131.6     left column                  1.2%
``tcf_exit_table``       108.7     above the exit table         1.0%
``tcf_chain``            107.7     above the exit table         1.0%
others                   42.5      left column and pins         0.4%
all                      11,276.1                               100%
======================== ========= ============================ =========

The regions are planned as below, with the shadow map split 4,300 um2 in the
left half of the upper region and 1,220 um2 past the middle. The last column
is the density of the placement of run 16d (placed cells with taps),
measured by ``scripts/region_density.py``.

=============== =============== ========= ========== ======== =========
Region          Box (um, die)   Free      Planned    Planned  Placed,
                                (um2)     (um2)      density  run 16d
=============== =============== ========= ========== ======== =========
left column     2.16 to 20.29,  1,563     1,180      75.5%    72.2%
                1.08 to 87.30
upper left      2.16 to 146.61, 8,412     5,711      67.9%    66.7%
                87.30 to 145.53
upper right     146.61 to       8,412     5,851      69.6%    65.6%
                291.06, 87.30
                to 145.53
all             18,387          18,387    12,742     69.3%    66.7%
=============== =============== ========= ========== ======== =========

1.0 placed the same regions of its own outline at 53.9%, 57.9% and 48.5%
(run 12). No region is planned above about 75%, and the upper left, beside
bank 0's demand pipeline, stays near the average.

The densities follow the plan, but the units in them follow it only in
part. The placer has no region constraint: in run 16d the left column holds
the register logic and 596.9 um2 of the shadow map's named cells, while the
fill unit has 13.8% of its named area there and the miss unit 0.2%; the
rest of both lies in the upper region, the fill unit's split between its
halves (runs record of run 17, section 2). The shadow map took the place
that the plan gave to fill and miss, and 9.7% of its named area lies past
the middle of the top edge.

**Macro band and channels.** The 20 macros keep 1.0's order, pairs,
orientations and stacking, flush with the core's lower edge at 1.104 um
(section 14.2). The channels and the left column share 288.90 - 217.36 =
71.54 um, so the left column is 71.54 - 7 x channel. A data pair brings 534
M4 pins into its channel and a directory pair 556. The vertical tracks of a
channel are its M5 tracks at 0.048 um and its M7 tracks at 0.064 um, and the
pins that they cannot carry escape over the macros, where M1 to M4 are
blocked and M5 to M7 are free but for the supply straps. The table below
gives the tracks a pin of a data pair's channel, and the global route of
the first placement of each channel width (runs 16a to 16c, the whole band
placed and routed globally with all its nets).

======== ========== ========== ============= ============ ==============
Channel  Left       Tracks a   Escape over   Global-route Placed setup,
(um)     column     pin, data  the macros,   overflow     SS, ideal
         (um)       pair       data pair                  clocks
======== ========== ========== ============= ============ ==============
8.400    12.74      0.57       228 pins      (left column under 14 um)
7.344    20.13      0.50       267 pins      0            +56.3 ps
6.720    24.50      0.46       289 pins      0            -1.2 ps
6.000    29.54      0.41       316 pins      0            +39.6 ps
======== ========== ========== ============= ============ ==============

A data pair is 33.44 um wide, so 696 M5 and 522 M7 tracks run over it, of
which the supply straps take about 6% on M5 and 7% on M7. The escape over
the macros therefore needs well under half of those tracks at every width
in the table, and the global route confirms it: none of the three widths
left an overflowing gcell edge after placement, in the channels or
elsewhere. The channel is then set by the left column, which must hold the
fill, miss and register logic at about 75%, so 7.344 um (153 M5 tracks),
the widest channel that leaves the column at least 20 um. The placed setup
figures differ by placement noise, not by any trend with the channel: their
worst paths run from the directories into the D2 word and from the
resolution pins into D0. The x positions of the pairs follow from the
channel, measured from the core's left edge.

==== ============================== ================= =================
Pair Columns                        x (um)            Channel (um)
==== ============================== ================= =================
1    bank 0 directories             20.13 to 60.92    36.85 to 44.20
2    bank 0 data, ways 0 and 1      60.92 to 101.70   77.64 to 84.98
3    bank 0 data, ways 2 and 3      101.70 to 142.48  118.42 to 125.76
4    exit table                     142.48 to 166.55  150.84 to 158.19
5    bank 1 data, ways 0 and 1      166.55 to 207.33  183.27 to 190.61
6    bank 1 data, ways 2 and 3      207.33 to 248.12  224.05 to 231.40
7    bank 1 directories             248.12 to 288.90  264.84 to 272.18
==== ============================== ================= =================

The farthest data channel (pairs 2 and 6) lies 73.2 um from the exit-table
channel, against 75.3 um in 1.0, so the chain loop's wire is about 4 um
shorter.

**Pins.** The pins keep 1.0's edges, layers and order. Each port group keeps
the place that 1.0's pin table gives it along its region, scaled to the
same region of the new die (``flow/pins.tcl``): the resolution and fetch
pins by 146.61 / 155.25 along their halves of the top edge, the translator
pins by 146.61 / 155.25 along the left edge, and the bottom pins by
20.29 / 30.18 under the left column. Each pin snaps to a track of its layer,
and crowded pins are pushed apart to 0.096 um (two tracks) in 1.0's order.
Every edge holds its pins with room to spare, as below, so the chip's
escape keeps at least one free track between neighbouring pins, as in 1.0.

====== ===== ===== ==================== ================ ===========
Edge   Layer Pins  Region (um)          Needed at        Share of the
                                        0.096 um (um)    region
====== ===== ===== ==================== ================ ===========
top    M5    107   0 to 146.61 (res)    10.3             7%
top    M5    66    146.61 to 293.22     6.3              4%
left   M4    276   0 to 146.61          26.5             18%
bottom M5    116   0 to 20.29           11.1             55%
====== ===== ===== ==================== ================ ===========

The 2.0 pin table is generated from the routed 2.0 layout into
``doc/tcf_pins_2.0.rst`` and ``doc/tcf_pins_2.0.csv``.

**Power grid.** The grid keeps 1.0's layers, widths and pitches (section
14.6) and its pins on M9, and the macro straps of the M5 layer land on the
macros' M4 bars as in 1.0. The die is 5.6% narrower and 5.6% lower, so the
M9 mesh holds 14 ``VDD`` and 13 ``VSS`` straps where 1.0 holds 14 of each,
while the current is that of 1.1 on a core 11% smaller. The static drop of 2.0 is measured by the
sign-off run of configuration tcf_compact (section 21.3).

**Placement settings from the first placement.** The first placement of the
derivative (run 16a) kept 1.0's placement settings, a target density of
0.70, no cell padding and the 2 um macro halo with a hard blockage in each
channel, and was read before any other value was chosen. Its worst setup
slack was +56.3 ps with ideal clocks, against +57.8 ps for 1.0, and the
global route had no overflow. The congestion map peaks at 119% of what
detailed routing can fill just above the exit table's columns, where the
address buses of both banks meet the chain logic, and 8.6% of the die stands
above 100% (3.9% in 1.0). The density map shows the placer already thinning
the cells there. The settings stay as they are, for the reasons below.

============= ============== ======================================================
Setting       Value          Reason
============= ============== ======================================================
density       0.70           The free area outside the band is 18,387 um2, so the
                             placed cells stand at 66.7% on average. A higher
                             target packs the hot spot above the exit table, and a
                             lower one is under the average and cannot be met.
cell padding  none           The hot spot is wire demand from the band's buses, not
                             pin density: the first detailed route of the layout
                             (run 16a) ended with no violation.
macro halo    2 um           The halo keeps cells off the band's edges, where the
                             channel wires turn up into the logic, and the first
                             route ended clean with it. The channel blockages stay,
                             since the channels are too narrow for tapped rows.
============= ============== ======================================================

15. Timing budgets
==================

The budgets below are at the slow corner with 5% OCV and 30 ps setup
uncertainty, and with a 10% derate on the typical-only macro views (access
218 ps to 240 ps, setup 50 ps to 55 ps).

================================ ================================== ======= ========
Path                             Arithmetic (ps)                    Budget  Planned
================================ ================================== ======= ========
chain loop, macro output to      952 - 30 - 240 - 55 - 20 (macro    607     450
macro address                    clock skew)
shadow search, key register to   952 - 30 - 110 (scan flip-flop     812     550
payload register                 clock to output and setup)
macro output to D2 register      952 - 30 - 240, less setup         682
``res_*`` inputs and outputs     952 - 475 - 30                     447
``fetch_*`` inputs and outputs   952 - 380 - 30                     542
``fill_*`` and ``miss_*``        952 - 430 - 30                     492
register port on ``reg_clk``     5000 - 2500 - 150                  2,350
================================ ================================== ======= ========

The chain loop keeps 157 ps of margin over its planned 450 ps of logic and
wire with OCV and no hold cells, and the shadow search 262 ps. A synthesis
trial of the 64-entry shadow map reached 532 ps from register to register
input (about 460 ps of logic) when pushed with a 600 ps clock, inside the
planned 550 ps. Each port path is planned as one buffer and the port
register. Placed timing at the slow corner, with scan flip-flops, clock
gates, OCV and uncertainty in, must be within 5% of the period (48 ps)
before routing starts. The clock-pin slew at every macro must stay at or
below 60 ps.

16. Protocol models
===================

16.1 Models
-----------

The resolution, miss and fill protocol and the bank pipeline are
model-checked in Murphi at the smallest size at which requests collide.
``make model`` builds both models with the rumur model checker, compiles the
generated C with ``-O2 -mcx16`` and runs each with two threads and a limit
of 300 s, outside CI. Each model holds every rule of this specification as a
switch. The models as specified must pass with their whole state space
explored, and each variant with one rule switched off must fail with the
counterexample named for it, which shows that the check can fail. The run
ends with a line of passed and failed counts.

The message model holds two guest blocks of one context that hash to one set
of two ways, two versions of each translation, epochs modulo 2, fetch indexes
modulo 3, two predictions, one uncommitted block in the back end and one
discarded block that it may still resolve, two resolutions in D0 to D3 and
one in D4, two miss slots, two credits, one record that the translator sends
unasked, one core reset and one interrupt. A message that a state does not
expect is an assertion.

The pipeline model steps one bank cycle by cycle, one rule firing per clock
edge with that cycle's inputs, with one set of two ways, two guests, fill
contents modulo 2, a fill buffer of one, a write-back buffer of two and one
prediction plus the chain read in flight. It arbitrates each edge in the
plan's order and models the stalls that the plan states: the demand lookup
waits in D1 for its slot, the chain pauses on a lost slot or a full
prediction queue, and write-backs wait in their buffer.

16.2 Properties
---------------

The message model checks the four properties below.

* Ownership: at most one miss redirects, and it was made by a resolution of
  the committed path.
* Data: every committed block is the translation that the translator's map
  held for the resolved target when the block applied its records, as seen
  by the lookup in D3. No stale pointer is taken as a right prediction.
* Order: the back end commits a redirect block on receipt and the next block
  on ``res_confirm``, and each committed block's guest address equals the
  target of the previous committed resolution, or the restart target.
* Deadlock: credits are conserved (credits held, records in the buffer and
  credits due add up to the buffer size whenever both ends are out of reset),
  no state is stuck, and from every state a state is reachable with nothing
  in flight, no miss outstanding and every credit home.

Two covers must be hit: the chain runs while a redirecting miss is
outstanding, and two miss requests are outstanding at once.

The pipeline model checks that no write-back stores a word over an entry
that a later fill wrote, that the held source word equals the table word of
its pointer with every queued write-back applied, that a prediction whose
entry was written after its chain read is marked stale, that a lookup word
replaced by a fill never trains, and that an idle state is reachable from
every state.

16.3 Results
------------

The last run of ``make model`` gave the results below and ended with 23
passed and 0 failed. With two verifier threads the search order varies, so a
variant may fail with another named form of its counterexample and after a
different number of states.

======================== ===================== ======================== ==========
Model or variant         Rules off             Result                   States
======================== ===================== ======================== ==========
message, as specified    none                  pass, all covers hit     8,080,615
pipeline, as specified   none                  pass                     444,906
message, plan as written seven rules           confirm with no next     122
                                               block
message, S1              miss owner            ownership                6,754
message, S2              stale bits            data                     13,262
message, S3              word cancel           data                     7,813
message, S4              confirm               confirm with no next     122
                                               block
message, S5              restart first         order, or older          200
                                               redirect block taken
message, N1              both restart          older redirect block     104 to 411
                         overrides             taken, or ownership
message, N1 cancel       older redirects       older redirect block     162 to 666
                         cancelled             taken
message, N1 misses       older misses          ownership                314 to 949
                         insert-only
message, S6              table clear           data                     165
message, R1 epoch        epoch check           resolution of a block    7,804
                                               not sent
message, R1 kill         kill of younger       redirect block with no   7,778
                                               resolution outstanding
message, R2              held word             data                     4,998
message, R5              link reset            credits conserved        12
message, R6              restart bit           deadlock                 6
message, R9              miss continues        cover not hit            7,511,615
message, M1              miss bypass           order                    2,594
pipeline, plan           three rules           held word differs        612
pipeline, S3             write-back cancel     held word differs        333
pipeline, R2 loop        word bypass           held word differs        288
pipeline, S2             stale in flight       prediction not marked    7,368
======================== ===================== ======================== ==========

The specified message model took 201 s and the pipeline model 53 s. A whole
run, with two full explorations of the message model, takes about 11
minutes.

16.4 Findings
-------------

The plan as written, with the review fixes R1 to R15, fails in the message
model at once. Each of the six cases S1 to S6 is found as a counterexample
when only its own rule is removed, and so are the fixes of R1 (both halves),
R2, R5, R6 and R9. The pipeline model adds three cycle-exact forms. A fill
of a pointer at the edge where a hit of that pointer loads the held register
must cancel the load, and a write-back queued before the fill must be
cancelled too (S3). A lookup of a block whose own training write-back still
waits must take the queued word, or a one-block loop writes an old link back
(R2). A chain read followed one edge later by a fill of its pointer must be
entered stale (S2).

The model found one more case, M1. A resolution decided in the same cycle as
an older resolution's miss allocation in D4 saw no outstanding miss and
confirmed or redirected a block of the wrong path. The rule is that a
redirecting miss allocated in D4 holds back the resolution decided in D3 of
that cycle, as if the miss had been outstanding. The design decides and
allocates misses in D3 (section 3.1), so the next resolution reaches D3 one
cycle later and sees the miss, and a D3 redirecting miss cancels a younger
shadow redirect in D2. The testbench holds the case in its cases run
(``model_m1_gap1`` to ``model_m1_gap3``).

16.5 Decisions made for the models
----------------------------------

Writing the models settled the points below, which this specification takes
over.

* A translation is a guest address with a version. The reference for data is
  the translator's map as the block applied its records, and a core reset
  puts the translator's own map back in force.
* The data reference of a resolution is taken at its lookup in D3. A record
  written after that is ordered after the resolution, which the interface
  allows while the record's credit has not returned.
* A restart carries no sequence number that the block reads, and it is never
  dropped.
* A flush caused by a fill kills every resolution other than a restart in the
  pipeline, as a flush caused by a resolution does.
* The back end may still run one block that a redirect discarded and send its
  resolution, but only before the redirect block's own resolution.
* A full write-back buffer drops the training.
* The return-address lookup writes the caller's return link only while the
  held word is still the caller's.
* The back end, after sending a restart, discards every block and confirm
  until the first redirect block, which it takes as the restart's. The model
  therefore lets a restart override from its transfer edge: no older
  resolution or fill offers a redirect block after that edge, and every
  outstanding miss is insert-only from it. The RTL does not do this yet
  (section 3.4, finding N1).

16.6 What the models leave out
------------------------------

The message model leaves out contexts beyond one, invalidate context and
invalidate all, the shadow map, the return stack and calls, the exit table
and confidence (one link per entry, trained to the last hit), the fetch queue
and its stalls, the register port and its reset, the skid timing, more than
two credits, miss slots or predictions, more than one core reset, interrupt
or unasked record, and more than two versions. It was cut from epochs modulo
4, indexes modulo 4 and a back-end window of two, which reached 23.5 million
states without finishing its liveness check in five minutes.

The pipeline model leaves out the second bank and bank-parallel throughput,
the 16-cycle age bound, the fill's directory read slot, the held-word load
from the answering fill, two exits, confidence and return-link pointers, the
exit table and its training buffer, the return-address lookup's latency, the
flush of the pipeline, and starvation of demand by an unbroken stream of
fills. It was cut from three fill contents, two predictions and free
redirect inputs, which passed 3 million states in five minutes.

Both models keep the plan's stage order, with the flush in D4 and the demand
lookup before the chain read. The RTL flushes in D3 and lets the chain read
first in most cycles (section 5). The model results hold for the rules, and
the testbench's cases run checks the RTL's timing of them.

17. Verification plan
=====================

17.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the interface specification by other engineers than the RTL's, with the
reference model in ``model/`` as its scoreboard. It has at most twelve runs
that take under 40 s together, a watchdog, and ``BENCH PASS`` as its last
line. A failing case stays in and is listed as pending. Port assertions run
in every run: no handshake completes while the internal reset is asserted,
no control output is unknown out of reset, offered transfers hold until
taken, and the register handshake keeps its four-phase order.

The runs are listed below with their seeds and their result on the RTL of
commit 9483840 with the testbench of commit 42653e6, in the simulator that the
sign-off command uses. The results come from the run without a mutant that
the sign-off mutants check of section 17.3 makes first.

============ ======= ============================================================= ======
Run          Seed    Contents                                                      Result
============ ======= ============================================================= ======
workload     1       sustained demand lookups and chained blocks in different      pass
                     banks, prints the three figures and gives the activity for
                     power
epochs       2       old-epoch and wrong-path resolutions (R1), and an exit-table  pass
                     entry trained from each of prediction entries 1 to 31, which
                     the block's next visit must find
miss         3 to 10 fetch past a miss, four misses, fill matching (R9), with the  pass
                     programs of seeds 3 to 10 in one run (``+draws=8``), each
                     later program behind a core and translator reset
fills        4       held word, confidence, duplicate fills, invalidates (R2)      pass
shadow       5       indirect dispatch through the shadow map (R4)                 pass
calls        6       calls, returns and return-stack overflow (R3), the chained    pass
                     rate net of same-bank lookups, and a caller's first call
                     pushed into each stack entry but entry 1, whose return must
                     not redirect
stalls       7       fetch and back-end stalls (R12)                               pass
core_reset   8       core reset alone in mid-traffic (R5, R6, R10)                 pass
reg_port     9       register map, either reset alone (R10)                        pass
cases        10      the six cases S1 to S6 and the model counterexamples          pass
random       1, 2    random traffic with fills, invalidates and mispredicts        pass
                     against the reference model, one draw of each seed in one
                     run (``+draws=2``), the second behind a core reset and with
                     its even seed's mid-traffic core and register-port resets
restart      11      a restart one to three cycles behind a mispredict, a shadow   pass
                     redirect, a redirecting miss, its fill or another restart,
                     with the fetch queue empty or full, 55 cases judged at the
                     ports (N1)
============ ======= ============================================================= ======

The workload run prints ``FIGURE demand_lookups_per_cycle``, ``FIGURE
chained_blocks_per_cycle`` and ``FIGURE demand_hit_latency_cycles``, against
the goals of 0.995, 0.995 and 6, and measures 1.000, 1.000 and 5.

The miss run measures the blocks a cycle between a miss and its fill at four
places in its loop, with each of its eight programs, and requires 95% of the
rate before the miss at every one of the 32 places. Each place also prints
its gap cycles and a net rate, which is not judged. On the RTL of commit
9483840 the run measures 0.975 to 1.000 at all 32 places, against 1.000
before the miss.

The calls run measures three trained windows (calls and returns, twelve
frames, and after the overflow) and counts the cycles in which the chain
reads no block although it has one to read, between two chained blocks of
one epoch and with ``fetch_ready`` high for the 8 cycles before. Such a cycle
is excluded when a lookup of the bank of the chain's next block was in D1 in
the cycle before and met there a chain read of another set on that bank,
because that lookup then reads its hit way in D2 ahead of the chain (section
5). The testbench finds these cycles at the ports, from the resolutions
transferred last and from the bank and set of each fetched block. Chained
blocks divided by the cycles that are not excluded must be at least 0.995.
On the RTL of commit 9483840 the run measures 0.833, 0.830 and 0.833 blocks
a cycle in the three windows, every lost cycle is excluded, and each window
gives 1.000 net. On the RTL of commit 3adb593 it measured 0.790 blocks a
cycle, 473 of 631 lost cycles excluded and 0.937 net in the first window
(0.975 and 0.938 in the others), and so failed. The remaining cycles went to
link write-backs that the return exit of a block with three callers
requested at every return (design review record, finding R3).

Each case of the restart run checks its own set-up and fails when the
timing is not the one that the case names. A monitor at the ports then
requires the first block offered after the restart's transfer, other than
the block held in the output register on the transfer edge, to be a redirect
block of the restart target's translation. The back-end model takes its
restart block from the ports alone. Where no older decision can fall on the
transfer edge, exactly one flush (two when the restart target misses) must lie
between the last block offered before the transfer and the restart's
redirect block, which catches an older flush that the fetch-queue hold hides
from the ports. After each case, 400 cycles must give at least 100 commits
and 50 confirms. On the RTL of commit 9483840 all 55 cases pass. On the RTL
of commit 3adb593, one case to a simulation, 52 of the 55 fail, 31 of them
because the back-end model takes an older redirect block for the restart's.

The design review record names the run for each finding.

17.2 Project scripts
--------------------

Short scripts of the project cover what the sign-off command does not
measure. Each has a self-test target that must fail on a bad input. The
table below lists them with the result of the signed-off layout, flow run
12 (commit d9d4a3b, ``make signoff`` on a clean clone), whose release run at
commit b86942e gave the same results. Revision 1.1 runs the same scripts on
its own layout (section 20), and release 2.0 on its own layout with its own
floorplan targets (section 21). Since release 2.0, ``release-check`` holds
the routed databases of 1.0 and 1.1 to the sha256 of their release records,
and its self-test must fail on a copy of the 1.0 database with one byte
appended. Four report scripts serve the floorplan derivation and the
comparison of the layouts, and check nothing: ``scripts/unit_areas.py``
gives the cell area of each unit of a flat netlist,
``scripts/region_density.py`` the cell density of given regions of a DEF,
``scripts/unit_regions.py`` the cell area of each unit in those regions,
and ``scripts/wire_classes.py`` the routed wire of a DEF by net class,
layer, region and span (``make compact-unit-regions`` and ``make
compact-wire``, run 17). The three that read a DEF stop with FAIL on one
without the section that they read.

================================ ====================== ==========================
Check                            Target                 Result, run 12
================================ ====================== ==========================
cell-list audit of every netlist audit                  pass: synthesized
and database                                            netlist, three layout
                                                        netlists, five DEFs
four-state simulation, no        xcheck                 pass on the RTL
unknown control output after
reset
SLVT share of instances          slvt                   16.78% of 90,257 logic
                                                        cells
floorplan and scan check         floorplan-check        pass, die 310.50 x
                                                        155.25 um, aspect 2.0000
scan shift through every chain   scan-shift             pass, 16 chains, 18,146
                                                        flip-flops
timing models against flat       timing-model-check     pass, 2,056 figures at
timing                                                  SS and FF
equivalence of the netlist       equiv                  pass, routed netlist
================================ ====================== ==========================

The scan shift simulation of run 12 shifts 3,682 cycles through the 16
chains of the routed netlist and finds every one of its 18,146 flip-flops in
its listed place. The four-state simulation releases both resets with every
flip-flop unknown and sends a restart in the first cycle of ``res_ready``,
then a miss, a fill, a redirect, a chained block, a confirm and two register
reads. The floorplan and scan check holds the placed design to utilisation,
keep-outs, pin sides, macro orientation, channel widths, chains and routing
layers. The utilisation and the clock skew at the port registers are taken
from the sign-off command's own placement and clock checks.

17.3 Sign-off
-------------

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners, electrical rules, placement, routing, the power grid and IR drop,
and DRC and LVS. Its failing items stand with their figures in the pending
list until they pass. The runs so far are listed below.

=============================== ===============================================
Run                             Result
=============================== ===============================================
early check of the synthesized  lock, exceptions, constraints and SDC pass
netlist
layout checks on flow run 4     placement, power grid, macros, parasitics,
                                corners, routing and 36 of 36 slack checks
                                pass. Electrical fails: 17 pins above 320 ps
                                of slew and 116 ports without their own buffer
layout checks on flow run 7     placement, power grid, macros, routing and 36
                                of 36 slack checks (both modes, both corners)
                                pass. Electrical fails: 15 clock-gate test
                                enables at 334 ps of slew on the scan_en tree,
                                and three scan outputs past their port buffer
layout checks on flow run 9     electrical (13 of 13) and slack (36 of 36,
                                setup +14.6 ps, hold +6.2 ps) pass
whole run on flow run 9         every check passes but DRC, which finds 14
                                markers of M7.W.2 and 11,358 of V6.S.1-2-3;
                                setup +14.6 ps, hold +6.2 ps (runs record of
                                run 9)
mutants on the RTL, bench of     21 of 30 caught (70%, 85% needed), 11 of 20
07:14                           control mutants (55%, 70% needed)
mutants on the RTL, bench of     27 of 30 caught (90%) and 18 of 20 control
commit 998effd                  mutants (90%); both bars met
whole run on flow run 12,       SIGNOFF PASS, 30 checks passed (frozen,
``make signoff`` on a clean     antenna, levels and record not applicable);
clone of commit d9d4a3b         setup +40.7 ps (func, SS), +230.4 ps (shift),
                                hold +9.7 ps (FF); mutants 29 of 30 (96.7%)
                                and 19 of 20 control (95.0%); coverage 99.7%
                                of lines and 98.9% of branches; IR drop VDD
                                1.734%, VSS 1.419%; 124.0 mW; figures
                                recorded in runs/signoff.csv
release run of 1.0,             SIGNOFF PASS, 31 checks passed, the record
``make signoff`` with           check among them (19 of 19 figures within
``--release`` on the same       2%)
clone at commit b86942e
whole run of tcf_eco1           SIGNOFF PASS, 31 checks passed (antenna,
(revision 1.1) on run 13c,      levels and record not applicable), frozen
``--record``, commit bcb2cc9    among them; setup +40.8 ps (func, SS),
                                +171.5 ps (shift), hold +9.6 ps (FF);
                                mutants 29 of 30 and 19 of 20; coverage
                                99.7% of lines and 98.9% of branches; IR
                                drop VDD 1.734%, VSS 1.419%; 124.1 mW
release run of 1.1,             tcf: SIGNOFF PASS, 31 checks passed;
``make signoff`` on a clean     tcf_eco1 with ``--release``: SIGNOFF PASS,
clone of commit 39952ad         32 checks passed, the record check among
                                them; own scripts passed on both
=============================== ===============================================

The two mutants that the bench of commit 42653e6 leaves are listed below,
with their sign-off numbers. Both change nothing at the ports, by the
reasoning given.

============================================ ==================================
Mutant                                       Why it survives
============================================ ==================================
return-stack count resets to 4 (26)          the first restart after every
                                             reset empties the stack before
                                             the chain can use it
fill start condition stuck at 1 (99,         it reloads the same operation
control)                                     and bank from the head record,
                                             which is unchanged during an
                                             operation
============================================ ==================================

Three mutants that the bench of commit 998effd left are caught by checks
added since, as listed below. Mutant 96 had been taken to change nothing at
the ports, but a caller's first call shows it.

============================================ ==================================
Mutant                                       Caught by
============================================ ==================================
stack slot 9 keeps its old guest address     calls run, first-call check
after a flush's push (1)                     (``check_first_calls``): the
                                             return of the first call at depth
                                             8 redirects
tag bit 11 of prediction entry 15's          epochs run, exit-table check
exit-table field stuck at 1 (9)              (``check_exit_table_entries``):
                                             the next visit of the block
                                             first run at fetch index 15
                                             redirects
guest-valid bit of stack entry 6 resets to 1 calls run, first-call check
(96, control)                                (``check_first_calls``): the
                                             return of the first call at depth
                                             5 redirects
============================================ ==================================

17.4 Known weaknesses of the testbench
--------------------------------------

The testbench of commit 42653e6 has the known weaknesses below.

* The rule of section 3.4 that a restart overrides every older redirect is
  checked only in the restart run. The back-end model of the other runs
  still recognises its restart's block by the block's identity rather than
  from the ports.
* Two partial forms of the restart hold pass the restart run: a D3 miss
  redirect that the hold does not gate, and a fetch-queue push that the hold
  does not gate. Both seem to change nothing at the ports, because the hold
  and the restart's own flush cover them, but that has not been shown. They
  were tried on scratch copies of the RTL with the N1 fix, before the fixes
  of R3 and B2, outside the project's checks.
* The first-call check of the calls run pushes into every return-stack entry
  but entry 1, and the exit-table check of the epochs run trains from every
  prediction entry but entry 0 (fetch index 0). A fault confined to either
  entry is not caught.
* Random traffic at seed 18, which is not a bench run, fails on the
  testbench's expectation and not on the design. After a core reset an
  invalidate-context walk holds the directories of both banks, and the
  restart waits in D0 behind it as section 5 allows, but the testbench
  expects the started bit of ``STATUS`` within 8 cycles of the restart's
  transfer.
* The condition of the B2 fix that lets a lookup read its hit way while a
  restart is on hold (section 5) is reached by no run. With the condition
  removed the testbench still passes, so that part of the fix rests on the
  reasoning of section 5 alone.
* The test of release 2.1 that cuts a ``REGION`` write by a register-port
  reset (section 22.5) places the reset's fall and rise at fixed times in
  ns, chosen for the 952 ps period of ``clk``. At its earliest fall point
  the core half enters reset only about 200 ps before the request could
  reach it, so with a slower ``clk`` the write could be performed before
  the reset, which the interface specification allows, and the test would
  report it. The phases of ``clk`` against ``reg_clk`` are those that the
  run happens to reach, not a planned sweep, and the rise offsets are 0.5 ns
  apart. It sees ``REGION`` on ``fetch_addr`` only while ``fetch_valid`` is
  high and in one read afterwards, so a change that reverted before either
  would go unseen.

18. Measured figures
====================

The figures below come from the runs named with them. The macros' timing
views are typical-only, so every timing figure is an estimate. Flow runs 1
to 7 were taken at 64 shadow entries. Flow run 8 is the first full pass of
the frozen RTL at 80 entries, and flow run 9 the run on the frozen outline,
each a run of the whole flow by ``make`` through routing, extraction at both
corners and GDS. The figures of the signed-off layouts, run 12 of release
1.0 and run 13c of release 1.1, are given in sections 17.2, 17.3 and 20.4.

============================== ================ ==================================
Figure                         Value            Run
============================== ================ ==================================
instances                      73,203           synthesis at 80 entries, 20
                                                macros in
registers                      18,141           synthesis at 80 entries
clock gates                    160              synthesis at 80 entries
standard-cell area             9,873 um2        synthesis at 80 entries
SLVT share                     0.8%             synthesis at 80 entries
equivalence to the RTL         equivalent       synthesis at 80 entries
chain loop, macro output to    97 ps of slack   synthesis of the complete RTL,
macro address                                   ideal clocks, no wires
standard-cell area, routed     12,626.0 um2     flow run 8, sets the outline
core                           306.18 x 153.09  flow run 9, frozen outline
                               um
worst setup slack, placed      +38.9 ps         flow run 9, ideal clocks
utilisation, placed            64.9%            flow run 9
global-route overflow          0                flow run 9
worst setup slack, clock tree  +0.4 ps          flow run 9
worst hold slack, clock tree   +7.2 ps          flow run 9
detailed-route violations      0                flow run 9
worst setup slack, routed      +17.1 ps         flow run 9, extracted, SS
total negative slack, routed   0                flow run 9
worst hold slack, routed       +6.3 ps          flow run 9, extracted, FF
cells, routed                  91,538           flow run 9, 2,798 taps
standard-cell area, routed     12,561.0 um2     flow run 9
utilisation, routed            65.75%           flow run 9
SLVT share, routed             12.9%            flow run 9
hold cells                     2,128            flow run 9, none on the loop's
                                                address and enable nets
macro clock-pin slew           67 ps            flow run 9, SS, limit 60 ps
sign-off slack checks          36 of 36 pass    flow run 9, setup +14.6 ps, hold
                                                +6.2 ps
sign-off electrical checks     13 of 13 pass    flow run 9
scan chains                    15 x 1,082 or    flow run 6, scan shift simulation
                               1,083, and 63    without error
demand lookups a cycle         1.000            testbench run workload
chained blocks a cycle         1.000            testbench run workload
demand hit latency             5 cycles         testbench run workload
============================== ================ ==================================

The frozen outline of section 14.1 comes from the routed area of flow run 8.
In flow run 9, 5.1% of the die stood above the detailed router's full
demand after global routing, worst at 121% at the channel mouth of bank 0's
first data pairs. The macro clock-pin slew of flow run 9 stayed above the
60 ps of finding R7. The whole sign-off run on flow run 9 followed (section
17.3), and later runs brought both within their targets.

Earlier layout runs showed the failures that the flow now avoids. A sign-off
trial on an identical earlier pass of flow run 8 failed its electrical check
on 37 clock-gate test-enable pins above 320 ps of slew, on the ``scan_en``
tree that the layout's timing had held constant, and on 30 inputs without a
port buffer. Flow run 9 leaves ``scan_en`` free in its timing and keeps the
port buffers.

A trial of the sign-off command on the routed design of flow run 4 passed
placement, power grid, macros, parasitics, corners, routing and all 36 slack
checks in both modes at both corners. It failed the electrical checks, with
17 pins above the Liberty slew limit of 320 ps at the slow corner (worst 380
ps on two repair buffers) and 116 ports that meet logic without a buffer of
their own.

Two classes of long path showed in the layout runs. The first ran from bank
1's directories, at the right edge, to the single D2 word register near the
middle, 27 cells and 921 ps of arrival in flow run 3, of which about 215 ps
was the 140 um wire and about 455 ps the tag compare, hit way and word
select. The second runs into clock-gate enables, whose clock arrives 150 to
200 ps before that of their registers, such as the exit-table read into the
return stack's gates (-72 ps in flow run 3 before post-route repair).
Registering that push enable would remove the risk. Before its last routing
passes, flow run 4 had 52 tracks of global-route overflow, worst at the
channel mouth of bank 1's first data pair.

19. Decisions where the plan was silent
=======================================

The plan left the points below open, or is changed by them, and they are
settled as stated.

=== ============================================================================
No. Decision
=== ============================================================================
1   The resolution port gains ``res_confirm`` and ``res_confirm_seq``, and the
    back end commits by the rule of section 9.6.
2   A fill or invalidate write marks every prediction of its pointer stale,
    including a block that the chain reads in the same cycle.
3   Every fill write cancels waiting write-backs to its pointer and makes the
    lookup words of that pointer unfit for training.
4   Every flush and restart makes the other outstanding misses insert-only, and
    at most one miss redirects.
5   A restart is exempt from the epoch check, the discard by an older flush and
    the outstanding-miss rule, overrides a fill flush in the same cycle,
    empties the return stack and clears the path history.
6   All 20 macros are written with zero in 256 cycles after every core reset,
    with ``res_ready`` low and fill records held in the buffer.
7   The miss tag is {generation (6 bits), slot (2 bits)}.
8   The input queue holds three resolutions, the fetch queue four blocks, the
    write-back buffer two words and the exit-table training queue two
    requests. A full write-back or training queue drops the new request.
9   The return link sits in data bits 51:40, outside the loop field, because
    it is pushed into a register and not followed in the loop.
10  Data bit 95 holds even parity, checked on demand hits and reported in
    ``STATUS`` bit 1.
11  A repeated link keeps its pointer and its confidence rises by one,
    saturating at 3, and any other training sets the hit pointer with
    confidence 1 (section 8.2). A return exit whose link is valid and
    already of kind return counts as a repeat. A write-back is sent only when
    a link or a kind changes.
12  An insert chooses the way with the same tag and context, else the lowest
    invalid way, else the pseudo-LRU victim. The shadow map chooses its entry
    in the same order.
13  A credit returns in the cycle after its record's last table access.
14  An indirect resolution that misses in the table and hits in the shadow map
    sends an insert-only refill that restarts the chain when it is written.
15  The exit table holds 2,048 entries of valid bit, 13-bit partial tag and
    2-bit counter, two to a word, indexed by pointer XOR path history. The
    plan had 1,024 entries.
16  A lookup leaves D0 only when a miss in D3 is sure to find a slot, so stages
    after D1 never stall. A resolution sure to be dropped takes no macro slot.
17  A hit whose entry is written between its read and D3 redirects from the
    word it read, trains no link and leaves the chain stopped.
18  The exit choice breaks a tie of weights toward exit 0.
19  The return stack is circular, and a push onto a full stack overwrites the
    oldest entry.
20  The demand redirect and the restart flush in D3, and the shadow redirect in
    D2. The plan's D4 and D5 are merged into D3 and the fetch output register.
21  Data macros are arbitrated one by one, and the chain reads only its own
    way's macro. A lookup reads the bank's data macros in D1 when they are
    free, else its hit way in D2, so it never waits for the chain. The plan
    arbitrated whole banks with the demand lookup first. A lookup behind a
    redirecting miss reads no hit way in D2.
22  The chain may reuse in the next cycle a prediction entry freed in this
    cycle, and it reads a block again when the fetch queue has no space in the
    cycle of its enqueue.
23  The core logic takes its reset one register behind the synchroniser,
    whose last stage gates the handshake outputs.
24  The fill unit notifies the shadow map in the last cycle of each operation.
=== ============================================================================

20. Revision 1.1
================

20.1 Change
-----------

Revision 1.1 counts the blocks that the chain follower issues ahead of
resolution, which no 1.0 counter shows. It adds the read-only counter
``CHAINED`` at 0x020 and reads ``ID`` as 0x54430101. Ports, pins, outline,
every other register and every behaviour at the ports are those of 1.0
(interface specification, section 3.6).

The counter takes the fetch port's transfer condition with ``fetch_source``
0 or 3 into one register, ``u_regs.chained_transfer``, and adds it to the
32-bit ``u_regs.chained_count`` in the next cycle (section 10). Both are
cleared by the core reset. The read multiplexer in front of
``u_regs.read_data`` gains the new address and the new ``ID`` value, so
those 32 registers change their input logic. No other register changes.

20.2 How the revision is built
------------------------------

Release 1.0 is frozen: its RTL, testbench and scripts are those of commit
a09dbcb, and ``make route`` still rebuilds its database bit for bit.
Revision 1.1 is made as a functional ECO on that routed database, in the
steps below. Each step is a make target with a saved result.

1. ``eco-sources``: the RTL, testbench and model are copied to
   ``build/eco1/src`` and the patches of ``eco/`` applied to the copy.
2. ``eco-synth``: the patched RTL is synthesized with the block's script,
   settings and approved cell list.
3. The fan-in cones of the new registers and of the 32 read-data registers
   are taken from the patched netlist, with the registers, ports and macros
   at which they stop named as in 1.0 (``scripts/eco_cones.py``). Synthesis
   gives another structure to many unchanged cones as well. These are left
   alone, and the equivalence proofs settle them.
4. ``eco-route`` (``flow/eco.tcl``) reads the routed 1.0 database, builds the
   cones in it with new cell and net names, joins them to the 1.0 nets behind
   the named registers and port buffers, rewires the read-data registers and
   removes the old cone's gates that drive nothing any more.
5. The new cells are placed with every 1.0 cell locked. Filler and decap are
   taken out first and put back before detailed routing, as in 1.0.
6. Each new flip-flop takes the clock leaf and scan enable net of the
   nearest 1.0 flip-flop on an ungated leaf of ``clk``, at most four new
   flip-flops a leaf. No tree cell is added, sized or moved. The 33 new
   flip-flops join scan chain 2 after the 1.0 flip-flop nearest to them, in
   the order of a nearest-neighbour walk, so that the chain grows from 1,205
   to 1,238 flip-flops, 2.7% above the others.
7. Timing repair runs with every 1.0 cell and every untouched 1.0 net
   dont_touch, so that it sizes only new cells and adds buffers on new or
   touched nets. No threshold-voltage swap of a 1.0 cell was needed.
8. Global and detailed routing run incrementally. The router rewires the
   nets whose pins changed, and moves the neighbouring wires that it needs.

Sign-off configuration ``tcf_eco1`` holds the revision to the block's
limits. Its RTL, testbench and model are the patched copies, the
synthesized netlist of step 2 is its reference for the equivalence check,
and its frozen table starts from the routed 1.0 DEF and keeps ports, pins,
pin order, outline, placement and clock tree. The table's exceptions, the
33 flip-flops that join the tree and the 155 gates removed in step 4, are
generated from the ECO's change record. Its own goals bound the frozen
figures as derived in the run record of the first ECO run.

20.3 Hand-off views
-------------------

``make eco-handoff`` writes the views of revision 1.1 to
``build/eco1/handoff`` with the block's rules. Its Liberty models are
committed under ``lib/1.1``, apart from the 1.0 models, and its LEF equals
the 1.0 LEF, since ports, pins and outline are frozen. The pin table of the
integration notes holds for both revisions.

20.4 Figures
------------

The figures of revision 1.1 below come from run 13c (runs record of run 13)
and the whole sign-off run of configuration tcf_eco1 on it, beside those of
1.0 from run 12.

================================== ===================== =====================
Figure                             1.0, run 12           1.1, run 13c
================================== ===================== =====================
synthesized standard cells         73,715                73,933
(sign-off, macros out)
registers                          18,146                18,179
placed cells (sign-off)            90,257                90,489
standard-cell area                 12,712.9 um2          12,741.0 um2
utilisation, routed                66.25%                66.31%
SLVT share                         16.78%                16.77%
setup, func, SS                    +40.7 ps              +40.8 ps
setup, shift, SS                   +230.4 ps             +171.5 ps
hold, FF                           +9.7 ps               +9.6 ps
power, workload run, SS            124.0 mW              124.1 mW
IR drop, VDD and VSS               1.734%, 1.419%        1.734%, 1.419%
clock-pin slew, TT                 34.3 ps               34.8 ps
scan shift                         16 chains, 3,682      16 chains, 3,778
                                   cycles                cycles
longest chain                      1,206                 1,238 (chain 2)
cells added, removed, resized,     (none)                387, 155, 0, 0
moved
nets rerouted                      (none)                946
================================== ===================== =====================

The setup figure of mode shift is a path from the register port's address
register into the read-data registers, which the ECO rebuilt (runs record of
run 13, section 3).

20.5 Verification of the counter
--------------------------------

The testbench of revision 1.1 counts in its model every fetch transfer with
``fetch_source`` 0 or 3, clears the count at each core reset, and checks
``CHAINED`` against it in the three ways below.

==================== ==========================================================
Check                Runs and rule
==================== ==========================================================
read during traffic  workload, random, calls, core-reset and register-port
                     runs. The value must lie between the model's counts at
                     the request and at the acknowledge (interface
                     specification, section 3.6), a window of up to about 26
                     transfers in the workload run.
read with the fetch  the end of every run, and the workload run after its
port stalled         throughput window. ``fetch_ready`` is held low from four
                     cycles before the request until the acknowledge, so the
                     value must equal the model's count.
wrap                 ``make eco-wrap``, the workload run built with the macro
                     ``TCF_CHAINED_WRAP``. After the first core reset the
                     counter is loaded with 0xFFFFFFF0 through the hierarchy,
                     and the model counts on from the same value, so that the
                     reads after the 16th transfer see the wrap.
==================== ==========================================================

The wrap run forces a register of the RTL by its hierarchical name, which a
netlist does not have, so it runs on the RTL only and is not one of the bench
runs that sign-off repeats on the netlists. ``make eco-wrap-selftest`` runs
it on a copy of the RTL whose counter stops at its top, and passes only when
that run fails. The core-reset run reads ``CHAINED`` after a core reset alone
in mid-traffic, which must clear it, and after a register-port reset alone,
which must not, and every run reads ``ID`` at its end.

The faults below were planted one at a time in scratch copies of the 1.1
RTL, outside the project's checks, and run through the 12 bench runs and the
wrap run, first with the bench of release 1.1 (commit fb2e9ee) and then with
the bench that adds the stalled reads and the wrap run (runs record of run
14).

========================================= ============ ========================
Fault                                     Bench runs   Bench runs that fail
                                          that fail,   now, and the wrap run
                                          release 1.1
========================================= ============ ========================
none                                      0 of 12      0 of 12, wrap passes
counter starts at 1 after reset           5 of 12      12 of 12, wrap fails
one extra count once, at 100              2 of 12      11 of 12, wrap fails
one transfer lost once, at 100            2 of 12      3 of 12, wrap passes
counts without ``fetch_ready``            3 of 12      10 of 12, wrap fails
counts ``fetch_source`` 2 too             3 of 12      4 of 12, wrap passes
bit 31 held at 0                          0 of 12      0 of 12, wrap fails
stops at its top instead of wrapping      0 of 12      0 of 12, wrap fails
========================================= ============ ========================

A fault of ``fetch_source`` 2 shows only in runs that take blocks from the
shadow map, and the lost transfer only where the count stands at 100 in a
cycle with no transfer behind it, so those runs alone catch them. Every
fault is caught by at least one run.

20.6 Timed gate-level runs
--------------------------

``make eco-timed-sim`` runs the 1.1 testbench on the routed 1.1 netlist with
the delays and timing checks of an SDF at SS, TT and FF. Each SDF is written
by OpenSTA from the corner's Liberty, the extracted parasitics and the
functional constraints of the hand-off (``scripts/write_sdf.tcl``). The cell
models are the kit's RVT models, taken also for the LVT and SLVT cells under
their names, and the macros keep their behavioural models, timed at their
pins. The workload run is the default, and ``TIMED_RUNS=all`` runs every
bench run.

The testbench drives its inputs on the clock edge, while the clock tree
delays the flip-flops' clock by 230 to 320 ps at TT, so a wrapper delays
every input but the two clocks by 450 ps. The constraints allow an input
between the latest clock arrival at the reference register and that arrival
plus the port's max input delay, which is 283 to 624 ps at TT, 226 to 575 ps
at FF and 384 to 710 ps at SS on ``clk``. A delay of 450 ps lies inside
every window, and far inside those of ``reg_clk``.

The violations of the cells' timing checks are reported and do not make a
run fail. Before both resets are over the inputs and flip-flops start
unknown, and about 380 violations at TT and FF and 1,700 at SS occur there.
After that, the only violations are setup and hold of the first stage of the
request synchroniser ``u_regs.u_request_sync``, which samples the
asynchronous register-port request as designed.

The results of run 15 are listed below. The one-edge power-up pulse of the
release testbench showed finding T1 of the design review record at SS. Run
15a, with that fixed, showed finding T2 at TT, and run 15b has both fixes.

========= ============= =========================================================
Corner    Runs passed   Notes
========= ============= =========================================================
TT        12 of 12      11 of 12 in run 15a, where the testbench's bank-conflict
                        monitor sampled the fetch outputs at the falling edge
                        (finding T2)
FF        12 of 12
SS        12 of 12      1 of 12 with the one-edge power-up pulse of the
                        register-port reset (finding T1)
========= ============= =========================================================

The macros have typical timing only, the SDF carries none of the derates of
the constraints, and the runs use the maximum delays. The wrap run of
section 20.5 needs the RTL hierarchy and was not run on the netlist.

21. Release 2.0
===============

21.1 Change
-----------

Release 2.0 is the compact derivative of section 14.7: the RTL of revision
1.1 (``rtl/`` with ``eco/rtl.patch``), so ``ID`` reads 0x54430101 and
``CHAINED`` counts as in section 20, on a die of 293.22 x 146.61 um. Its
testbench, reference model, macro models and case files are those of 1.1,
unchanged. Releases 1.0 and 1.1 keep their outline and layout, and their
databases rebuild to the sums of their release records.

21.2 How the release is built
-----------------------------

``make compact`` takes the netlist of ``make eco-synth`` and runs the
block's layout stages in ``build/compact`` with
``flow/compact_settings.tcl``: floorplan with the derivative's outline,
band, channels and pins, the power grid and scan swap of 1.0, placement
with scan stitching, the clock tree, routing, extraction and GDS. The
settings file holds every value that differs from 1.0, and the make targets
of 1.0 and 1.1 name no settings file, so their scripts take 1.0's values.
``make compact-equiv`` proves the routed netlist equal to the 1.1 RTL with
the hints of the 1.1 synthesis, and ``make compact-handoff`` writes the
views into ``build/compact/handoff``. The LEF and Liberty files are
committed under ``lef/2.0`` and ``lib/2.0``, which no pattern of the 1.0 and
1.1 configurations matches.

Sign-off configuration ``tcf_compact`` holds the derivative to the block's
limits and to its outline goals (a die of at most 43,000 um2, 2:1). Its RTL,
testbench and model are the patched copies of ``build/eco1/src``, its
synthesized netlist is the 1.1 netlist, and its faults plant a removed cell
and a bypassed scan link in the 2.0 netlists. The block's own scripts run on
2.0 as on 1.0 and 1.1: the cell-list audit of every netlist and database,
the scan shift through every chain, the four-state reset check, the SLVT
share, the floorplan and scan check with the derivative's own targets, the
pin table against the committed one, the timing models against flat timing,
and the ``CHAINED`` wrap run with its self-test (``make
compact-own-checks``).

21.3 Figures
------------

The figures of release 2.0 below come from run 16d and its whole sign-off
run (runs record of run 16), beside those of 1.0 (run 12) and 1.1 (run 13c).
The release run of 2.0 (``make signoff`` on a clean clone, tcf_compact with
``--release``; record of release 2.0) gave the same figures.
The region densities are those of section 14.7, measured on the routed DEF
of each layout by ``scripts/region_density.py``.

================================== ================ ================ ================
Figure                             1.0, run 12      1.1, run 13c     2.0, run 16d
================================== ================ ================ ================
die                                310.50 x 155.25  310.50 x 155.25  293.22 x 146.61
                                   um, 48,205.1 um2 um, 48,205.1 um2 um, 42,989.0 um2
core                               306.18 x 153.09  306.18 x 153.09  288.90 x 144.45
                                   um, 46,873.1 um2 um, 46,873.1 um2 um, 41,731.6 um2
left column, channels              30.02, 8.400 um  30.02, 8.400 um  20.13, 7.344 um
utilisation, routed                66.25%           66.31%           74.77%
density, left column (routed)      57.0%            58.1%            77.2%
density, upper left (routed)       61.0%            61.0%            71.0%
density, upper right (routed)      50.5%            50.5%            68.5%
synthesized standard cells         73,715           73,933           73,933
placed cells (sign-off)            90,257           90,489           91,326
standard-cell area (sign-off)      12,712.9 um2     12,741.0 um2     12,879.9 um2
wire length                        1,007,134 um     1,012,265 um     1,069,389 um
setup, func, SS                    +40.7 ps         +40.8 ps         +24.6 ps
setup, shift, SS                   +230.4 ps        +171.5 ps        +257.7 ps
hold, FF, both modes               +9.7 ps          +9.6 ps          +8.8 ps
power, workload run, SS            124.0 mW         124.1 mW         124.6 mW
IR drop, VDD and VSS               1.734%, 1.419%   1.734%, 1.419%   1.784%, 1.762%
SLVT share                         16.78%           16.77%           16.23%
port-register skew, clock-pin      19.6 ps, 34.3 ps 19.5 ps, 34.8 ps 33.8 ps, 41.3 ps
slew
router violations, DRC, LVS        0, 0, pass       0, 0, pass       0, 0, pass
================================== ================ ================ ================

The die is 10.8% smaller than 1.0's, and a chip of eight blocks saves
41,729 um2. The routed wire is 5.6% longer than 1.1's, and the global route
of the placement 4.6% longer than 1.0's (1,152,724 um against 1,102,364
um). The extra wire lies in the nets that span 50 um or more and in the
clock tree (runs record of run 17, section 1): against 1.1, logic nets
spanning 50 um or more carry 41,927 um more (3,454 nets against 3,075,
their boxes 25,642 um wider in sum), shorter logic nets 542 um less, the
clock tree 13,204 um more (1,897 nets against 1,609, from 1,711 tree
buffers for ``clk`` against 1,419), and nets with a macro pin 2,540 um
more. The units are spread wider in 2.0, whose upper region is 58.23 um
high against 66.87 um, which agrees with the wider long nets; no net was
traced from unit to unit. The larger tree has smaller leaves (169 tree
buffers drive 7 pins or fewer, against 29 in 1.0) and paths up to 11
buffers deep against 9; the fuller rows, which leave less room for a leaf
buffer beside its registers, are the likely cause, not shown by a run.
The worst setup path runs from a
bank 0 directory to the D2 word, as in the placements of run 16, and its
slack is 16.2 ps below 1.1's. The drop on ``VSS`` rose most, since the
narrower die holds 13 ``VSS`` straps on M9 where 1.0 holds 14, and the worst
point lies at the exit table's macros in the middle of the band.

21.4 Hand-off views
-------------------

``make compact-handoff`` writes the views of release 2.0, with the names and
kinds of the integration notes, section 9.1, into
``build/compact/handoff``, and its manifest gives their sizes and sums. The
LEF and Liberty files are committed under ``lef/2.0`` and ``lib/2.0``, and the
pin table under ``doc/tcf_pins_2.0.rst`` and ``doc/tcf_pins_2.0.csv``. The
integration notes, section 10, give the abstract and what differs from 1.0.

21.5 Timed gate-level runs
--------------------------

``make compact-timed-sim`` runs the 1.1 testbench on the routed 2.0 netlist
with SDF delays at TT, FF and SS, in the way of section 20.6, from the 2.0
hand-off. The input delay of 450 ps is kept. The latest clock arrival at a
port register of 2.0 is 231.5 ps at FF, 292.5 ps at TT and 403.5 ps at SS
(sign-off's clock check), so every input changes after it and before that
arrival plus the smallest max input delay, 380 ps. All 12 runs pass at each corner (36 of 36, run 16d, 23 min 47
s). After both resets the only timing-check violations are setup and hold
of the first stage of the register-port request synchroniser, as on 1.1.


22. Release 2.1
===============

22.1 Change
-----------

Release 2.1 is release 2.0 with the repair of the register-port reset of
section 11.4. The core-side half of the register handshake takes its reset
from the OR of the pin's synchroniser on ``clk`` and a second two-stage
synchroniser on ``clk`` of the ``reg_clk`` domain's reset
(``u_reg_reset_core_sync``), so it leaves reset only after the request
capture has left it. Every other behaviour, the register map with ``ID``
0x54430101 among it, the ports, pins, outline and power grid are those of
2.0. Releases 1.0, 1.1 and 2.0 keep their files and layouts, and their
databases rebuild to the sums of their release records.

22.2 How the release is built
-----------------------------

Release 2.1 is made as a functional ECO on the routed 2.0 database, in the
steps of section 20.2 with the folders and names below.

1. ``compact-eco-sources``: ``rtl/``, ``tb/``, ``model/`` and
   ``constraints/`` are copied to ``build/compact_eco1/src``, and the patches
   of 1.1 (``eco/rtl.patch``, ``eco/bench.patch``) and of 2.1
   (``eco/2.1/rtl.patch``, ``eco/2.1/constraints.patch``,
   ``eco/2.1/bench.patch``) are applied to the copy.
2. ``compact-eco-synth``: the block's synthesis rule runs on the copy and
   its constraints.
3. The fan-in cones of the two new flip-flops and of the three registers
   whose reset changes (``u_regs.u_request_sync`` and ``u_regs.acknowledge``)
   are taken from the 2.1 netlist against the 1.1 netlist.
4. ``compact-eco-route`` runs ``flow/eco.tcl`` on
   ``build/compact/pnr/4_route.odb`` with ``flow/compact_settings.tcl`` and
   the chains of the 2.0 clock tree. It builds the cones, rewires the three
   registers, removes the gates that drive nothing any more, places the new
   cells with every 2.0 cell locked, puts the flip-flops on a leaf of the
   2.0 tree and into scan chain 1, repairs with every 2.0 cell and untouched
   net dont_touch, and routes incrementally.

The patched constraints bound the new crossing, from the ``reg_clk``
synchroniser's last stage to the first stage of ``u_reg_reset_core_sync``,
to one core period in both modes, as the clock pair already does. Sign-off
configuration ``tcf_compact_eco1`` holds the release to the 2.0 limits. Its
RTL, testbench, model and constraints are the patched copies, its crossing
list names the new synchroniser, and its frozen table starts from the routed
2.0 DEF and keeps ports, pins, pin order, outline, placement and clock tree,
with the two flip-flops and three removed gates as exceptions. Its goals
bound the frozen figures at those of the ECO run (runs record of run 18).
The own scripts run on 2.1 as on 2.0 (``make compact-eco-own-checks``), with
the floorplan check on the 2.0 floorplan settings and the pin check against
the 2.0 pin table.

22.3 Figures
------------

The figures of release 2.1 below come from run 18 and the whole sign-off run
of configuration tcf_compact_eco1 on it, beside those of 2.0 (run 16d).

================================== ================ ================
Figure                             2.0, run 16d     2.1, run 18
================================== ================ ================
synthesized standard cells         73,933           73,674
placed cells (sign-off)            91,326           91,336
standard-cell area (sign-off)      12,879.9 um2     12,881.5 um2
utilisation, routed                74.77%           74.78%
wire length                        1,069,389 um     1,069,641 um
setup, func, SS                    +24.6 ps         +23.9 ps
setup, shift, SS                   +257.7 ps        +256.8 ps
hold, FF, both modes               +8.8 ps          +8.8 ps
power, workload run, SS            124.6 mW         124.6 mW
IR drop, VDD and VSS               1.784%, 1.762%   1.784%, 1.762%
SLVT share                         16.23%           16.22%
port-register skew, clock-pin      33.8 ps, 41.3 ps 33.8 ps, 41.3 ps
slew
cells added, removed, resized,     (none)           13, 3, 0, 0
moved
nets rerouted                      (none)           66
router violations, DRC, LVS        0, 0, pass       0, 0, pass
================================== ================ ================

The synthesized count of 2.1 is that of the 2.1 netlist, which the
equivalence check takes as its reference. The layout holds the 2.0 cells
with the 13 of the ECO and without the 3 that it removed. The worst setup
path runs from a bank 1 directory to the D0 register of the lookup, a path
that no cell of the ECO is on. The new crossing has 753 ps of slack in its
952 ps bound at SS (the router's report).

22.4 Hand-off views
-------------------

``make compact-eco-handoff`` writes the views of release 2.1 into
``build/compact_eco1/handoff``. Its LEF equals that of 2.0 byte for byte,
so the abstract of 2.0 serves (``lef/2.0``), and the pin table of 2.0 holds.
Its Liberty models are committed under ``lib/2.1``.

22.5 Verification of the repair
-------------------------------

The reg_port run of the 2.1 testbench cuts a ``REGION`` write of 0x118, made
while ``REGION`` holds 0x5A5, by a register-port reset over two ``reg_clk``
edges. The reset falls 2.10, 2.37, 2.63 or 2.90 ns before the edge that
captures the request and rises 0.2 to 4.7 ns after the second edge, in steps
of 0.5 ns, and ``reg_req`` falls with it, 40 cases in all. ``REGION`` must
keep 0x5A5 on ``fetch_addr`` from before the fall until after the register
port has left reset, and in a read afterwards. On the 1.1 RTL the run fails
the 8 cases that rise 0.2 and 0.7 ns after the second edge. On the 2.1 RTL
every case and all 12 runs pass, and the sign-off faults undo the repair
and see the run fail. ``make compact-eco-timed-sim TIMED_RUNS=reg_port``
runs it on the routed 2.1 netlist with SDF delays, and it passes at TT, FF
and SS (run 18).
