=========================================
Kaleidoscope-TCF design review record
=========================================

This record keeps the faults found in the architecture plan before design
work and the fix taken for each. Findings R1 to R15 come from the first
review of the plan, in which every case was worked through the plan step by
step. Findings S1 to S6 come from a second reading of the plan and concern
miss handling, prediction checks, training, commit and reset. Each row gives
the failing case, its severity, the fix, and the test or run that covers it.

1. Severity and status
======================

A finding is serious when the failing case gives wrong fetch, corrupts the
table, hangs the block or misses a sign-off target. It is moderate when the
case loses a transfer at a reset, leaves an unknown value, costs throughput or
makes a plan figure unreachable without an error in function. A row is open
until its test or run exists and passes, and closed after that. A test named
as planned does not exist yet. The testbench statuses come from a run of all
twelve testbench runs, with their listed seeds, on the current RTL. Every
closed row is run again with each change of the RTL.

2. Findings
===========

The table below lists every finding with its current status.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - After a flush the redirect block reused sequence number 11, so
       an old resolution of block 11 still in flight was taken for
       the new block's and redirected fetch down the wrong path. A
       wrong-path resolution one cycle behind a mispredict was also
       accepted, because the flush had not yet reached D3.
     - Sequence numbers carry a three-bit epoch in bits 7:5, and a
       resolution of another epoch is dropped. A flush also kills
       every younger resolution in the skid buffer and in D0 to D3.
     - Testbench runs epochs (old-epoch resolutions 1 to 15 cycles
       after a redirect, and a resolution one cycle behind a
       mispredict with a different, equal or missing target) and
       random (back-to-back mispredicts against the reference model).
       Cases model_r1_epoch and model_r1_kill of run cases.
     - closed
   * - R2
     - serious
     - A link write-back rewrote the whole data word from whatever
       word the pipeline held last. After a miss and its fill, the
       first resolution of the filled block wrote a stale word over
       it, and its host address was lost. A fill that replaced the
       held entry before the write-back did the same.
     - A held source word register with pointer and valid bit, loaded
       from accepted hits and from the answering fill, updated by
       every write to its pointer and invalidated when a fill
       replaces the entry.
     - Testbench runs fills (held word, confidence 3 after three
       resolutions of a one-block loop, victim on the held block) and
       cases (model_r2, the first resolution of a filled block and
       its relookup, and bank_r2_loop).
     - closed
   * - R3
     - serious
     - The chain followed a call into its callee, but nothing it read
       held the return point, so every return mispredicted and
       redirected.
     - A return link in the data word, trained when the call resolves
       by a lookup of the return address in a spare bank slot. The
       chain pushes it on a call and pops it on a return. The link of
       a return exit keeps its first pointer and counts every return
       as a repeat, so a block with several callers no longer writes
       back a new pointer at each return and takes the chain's data
       macro for it.
     - Testbench run calls: a two-block leaf with three callers, no
       return redirect after the first pass, and at least 0.995
       chained blocks a cycle net of the cycles that lookups of the
       chain's bank take. It measures 0.833, 0.830 and 0.833 blocks a
       cycle, 1.000 net, in its three windows (0.937, 0.975 and 0.938
       net before the return-exit rule).
     - closed
   * - R4
     - serious
     - Nothing used the shadow map's result, so 44% of the instances
       changed no fetch, and its payload held no block length.
     - The payload is host offset and length. An indirect resolution
       redirects from a shadow hit in D3. A table miss with a shadow
       hit fetches from the shadow map and refills. Insert, update
       and invalidate rules are stated.
     - Testbench run shadow: dispatch to 20 handlers, five in one
       set, shadow latency one cycle below the table's, fetch_length
       against the model.
     - closed
   * - R5
     - serious
     - With the core reset alone, credits were lost when the
       translator left reset a cycle later than the block, and fill
       tags from before the reset matched new misses.
     - The translator's end of the link is reset with the core and
       released no later. A fill answers a miss only on equal tag,
       guest address and context. A record without a credit
       outstanding is dropped and flagged.
     - Testbench run core_reset: core reset alone in mid-traffic with
       a miss and credits in flight, translator released 0 to 5
       cycles apart. Case model_r5 of run cases.
     - closed
   * - R6
     - serious
     - After a core reset no resolution belonged to an open window,
       so none could start fetch, and the block and the back end
       waited on each other for ever.
     - The res_restart bit. After a core reset every resolution is
       dropped until a restart arrives, which redirects fetch.
     - Testbench run core_reset: power-on and mid-traffic reset, each
       with a restart in the first cycle that res_ready is high. Case
       model_r6 of run cases.
     - closed
   * - R7
     - serious
     - Mirroring the macros top to bottom put every clock, address
       and enable pin about 83 um below the logic. Clock-pin slew
       came near the 60 ps limit, and the skew used the chain loop's
       whole allowance.
     - Macros are placed R0 or MY only, and the loop fields sit in
       data bits 127:96.
     - Sign-off timing with clock-pin slew at the 20 macros, and the
       floorplan check of macro orientation (make floorplan-check).
     - closed: the clocks check of the whole sign-off run on flow run
       9 passes (clock-pin slew is judged at TT, 27 to 55 ps there; 67
       ps at SS)
   * - R8
     - serious
     - Hold buffers inserted at the channel mouths landed on the nets
       from the bank multiplexers to the macro pins, which are part
       of the chain loop, and two of them used the loop's remaining
       margin.
     - Hold delay goes only ahead of the bank multiplexers. The
       multiplexer-to-macro nets carry no hold cells.
     - Flow run 9 after hold repair: worst setup slack +17.1 ps at
       the slow corner over all paths, the chain loop included, worst
       hold slack +6.3 ps at the fast corner, none of its 2,128 hold
       cells on the loop's address and enable nets, and the sign-off
       slack checks (36 of 36) passing on it.
     - closed, flow run 9
   * - R9
     - serious
     - A miss flushed and stopped the chain, so fetch stood still for
       the whole translator round trip, although fetch must continue
       down the predicted chain.
     - A miss does not stop fetch. Younger resolutions are looked up
       and may miss (four requests at most) without training or
       redirect. The answering fill flushes and redirects.
     - Testbench run miss: fetch rate between miss_valid and the
       fill, and a second miss request while the first is
       outstanding. Case model_r9 of run cases.
     - closed, with B2
   * - R10
     - moderate
     - A resolution or a miss request could transfer on the edge
       where reset took effect and be lost. A register read across a
       core reset returned an acknowledge with read data 0 and then a
       second acknowledge.
     - The handshake outputs are gated by the reset synchroniser's
       last stage. The core half of the register handshake is reset
       by the register-port reset.
     - Assertion a_reset_quiet of the testbench's port checks, and
       testbench runs core_reset and reg_port (core reset at every
       cycle from the rise of reg_ack to the fall of reg_req).
     - closed
   * - R11
     - moderate
     - Entries behind clock gates got no clock during the synchronous
       reset, so their valid bits stayed unknown, and an indirect
       resolution in the first cycle gave an unknown fetch_addr.
     - Every clock gate's enable is forced on during reset.
     - Four-state simulation (make xcheck) from unknown flip-flops
       with a restart in the first res_ready cycle, and xcheck-
       selftest, which fails on an RTL copy without the fetch valid
       reset. The testbench's assertions a_known_outputs,
       a_known_fetch and a_known_miss hold the same rule in every
       run.
     - closed
   * - R12
     - moderate
     - A full fetch queue stopped the chain until a resolution
       restarted it. Every long fetch stall then cost the back end's
       latency, and the block hung when the next prediction was
       already recorded.
     - Full queues pause the chain, which resumes from its held
       pointer.
     - Testbench run stalls: random fetch_ready stalls, one longer
       than the queue.
     - closed
   * - R13
     - moderate
     - Sixteen chains within 10% could not be built from about 15,700
       clk flip-flops and fewer than 100 on reg_clk, because a chain
       never mixes the clocks.
     - Fifteen balanced clk chains, and the reg_clk chain on its own.
     - Chain lengths in the floorplan and scan check (make floorplan-
       check), and the scan shift simulation (make scan-shift)
       through all 16 chains of flow run 6: 15 clk chains of 1,082 or
       1,083 and a reg_clk chain of 63, no error. make scan-shift-
       selftest fails on a swapped and on a cut chain.
     - closed, flow run 6
   * - R14
     - moderate
     - The outline arithmetic gave 63% utilisation instead of 66%,
       and the channel fallback, a directory column at the right
       edge, could not fit.
     - Core of 43,118 um2 at the estimate. The channel width is
       derived from the frozen outline and is at least 6 um, and the
       fallback narrows the left column.
     - Floorplan check (make floorplan-check) on the routed design of
       flow run 9 at the frozen outline: band inside the core,
       channels of 8.40 um, routed utilisation 65.75%.
     - closed, flow run 9
   * - R15
     - moderate
     - NAND5xp2 and NOR5xp2 (drive 0.2) are below half drive, but a
       rule that named only xp25 and xp33 let them through.
     - The list removes every cell below half drive, xp2 included.
     - Cell-list audit (make audit) of the first synthesized netlist,
       and make audit-selftest, which fails on the netlist in
       tests/cases/audit_bad.v.
     - closed
   * - S1
     - serious
     - Block 5's target T misses, and on the wrong path block 6's
       target U misses too. T's fill redirects fetch correctly, but
       U's miss is then the oldest and holds back every later
       redirect, and its fill finally redirects fetch to U, which the
       program never reached. A restart during a miss leaves the same
       stale redirect behind.
     - Every flush and every restart makes the other outstanding
       misses insert-only. Their fills write the table and neither
       redirect nor hold back resolutions. A new miss on the same
       address from a restart, or from a resolution that is not held
       back by a redirecting miss, makes it redirecting again.
     - Testbench run cases: the two-miss case with a fill and with a
       restart, and model_case1.
     - closed
   * - S2
     - serious
     - Block A links to pointer P, which holds X at host address H1,
       and the chain fetches X from H1. The translator then
       invalidates X and inserts it again at H2, and the insert takes
       the freed way P. A's exit resolves to X, the lookup hits at P,
       the pointers agree, and the back end runs the old code at H1
       without a redirect. A different block Y filled into P gives
       the same result.
     - A fill or invalidate write of P sets the stale bit of every
       prediction of P, including a chain read in the same cycle. A
       stale prediction never confirms, so the resolution redirects.
     - Testbench run cases: the invalidate and reinsert case,
       model_case2 and model_case2_timed (fill 0 to 2 cycles after
       the chain read).
     - closed
   * - S3
     - serious
     - The held word is X's at pointer P, and X's write-back to P
       waits behind two inserts to the same bank. The first insert
       lets the held register move on to Q, the second replaces P
       with Y, and the waiting write-back no longer matches the held
       register. It then writes X's host address under Y's directory
       entry, and every later hit on Y runs X's code.
     - Every fill write to P cancels the waiting write-backs to P and
       marks the words of P in D2, D3 and the held register unfit for
       training.
     - Testbench run cases: two records for the bank while the held
       word's write-back waits, and model_case3.
     - closed
   * - S4
     - serious
     - When a prediction was right the back end heard nothing, and
       when the target missed it heard nothing either, while fetch
       went on down the wrong path until the translator answered. The
       back end could therefore neither commit a correct block safely
       nor tell that it must wait.
     - A registered res_confirm pulse with res_confirm_seq for every
       confirmed resolution. The back end commits only a redirect
       block, or a block whose predecessor's resolution was confirmed
       in the same epoch.
     - Testbench run cases: the back end commits only on res_confirm,
       a block after a miss is never confirmed, and model_case4.
     - closed
   * - S5
     - serious
     - A mispredicting resolution is followed one cycle later by a
       restart to an interrupt handler. The mispredict flushes every
       younger resolution in D0 to D3, the restart with them, and
       fetch goes to the old target while the back end waits for the
       handler. A restart during an outstanding miss was lost the
       same way.
     - A restart is exempt from the epoch check, from the discard by
       an older flush and from the outstanding-miss rule. It makes
       every other miss insert-only and flushes in D3, after any
       older flush. Finding N1 remains for the back end.
     - Testbench run cases: a restart one to three cycles behind a
       mispredict, model_case5 and model_case5_miss.
     - closed, with N1
   * - S6
     - serious
     - The directory valid bits are in SRAM, which reset does not
       clear. An invalidate waiting in the fill buffer at a core
       reset is lost with the buffer, its translation stays valid,
       and a restart to that address fetches the invalidated code. At
       power-up the valid bits are undefined, which a simulation with
       zeroed memories does not show.
     - After every core reset all 256 rows of the eight directory
       macros, and of the data and exit-table macros too, are written
       with zero in parallel. res_ready stays low and fill records
       wait in the buffer for those 256 cycles.
     - Testbench run cases: an invalidate lost in the fill buffer at
       a core reset, a restart to its address that must miss, and
       model_case6.
     - closed

3. Later findings
=================

The findings below came after the plan was fixed. The model checking of the
protocol found M1, the testbench found B1 to B3, and writing the
specification against the RTL found N1, which follows from the fix of S5. B1
and B2 changed the plan's bank arbitration, so they are recorded here with
the same care as the review's findings. N1 is closed by the testbench run
restart and the message model's case protocol_case7.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - M1
     - serious
     - A resolution decided in the same cycle as an older resolution's miss
       allocation saw no outstanding miss, so it confirmed or redirected a
       block of the wrong path while the older miss was still to redirect.
       The message model found it with the plan's flush and miss allocation
       in D4.
     - A redirecting miss allocated in a cycle holds back the resolution
       decided in that cycle. The design allocates misses in D3, so the next
       resolution reaches D3 a cycle later and sees the miss, and a D3
       redirecting miss cancels a younger shadow redirect.
     - Testbench run cases, model_m1_gap1 to model_m1_gap3 (second
       resolution one to three cycles behind).
     - closed
   * - B1
     - serious
     - A trained 64-block loop whose blocks alternate banks ran at 0.786
       chained blocks and lookups a cycle, against 0.995. With the demand
       lookup first on a whole bank, each chain cycle lost to a lookup is a
       fetch bubble, which comes back one loop later as a missing
       resolution and costs a chain cycle again, so the bubbles never die
       out.
     - Data macros are arbitrated one by one and the chain reads only its
       own way's macro. A lookup reads the bank's data macros in D1 when
       they are free, else its hit way in D2, so neither side loses a cycle
       to the other in the common case.
     - Testbench run workload: 1.000 lookups and 1.000 chained blocks a
       cycle, demand-hit latency 5 cycles.
     - closed
   * - B2
     - moderate
     - While a redirecting miss was outstanding, res_ready fell two cycles
       in six and fetch slowed to 0.65 to 0.81 of its rate, because every
       lookup in flight reserved a miss slot and lookups lost their bank to
       a chain held at the 32-block limit.
     - A lookup that already hit in D2 reserves no miss slot, and the
       per-macro arbitration of B1 lets lookups and the chain share a bank.
       A lookup behind a redirecting miss uses no data word and reads no
       hit way in D2, so the wrong-path lookups during a miss neither take
       the chain's macro nor hold the next lookup in D0.
     - Testbench run miss at eight programs (seeds 3 to 10), which requires
       95% of the rate before the miss (R9) at each of its 32 places: 0.975
       to 1.000 blocks a cycle between miss and fill, 1.000 before (0.924
       to 1.000, with 11 places below 95%, before the lookups behind a miss
       left out their D2 read).
     - closed
   * - B3
     - serious
     - After an invalidate all, an indirect resolution was redirected from
       a shadow-map entry of a removed translation. A lookup that read a row
       before the 256-cycle walk reached it inserted the old translation
       into the shadow map after the shadow map had been cleared at the
       start of the operation.
     - The fill unit notifies the shadow map in the last cycle of each
       operation, so an earlier insert is cleared by it and an overlapping
       lookup is stale and inserts nothing.
     - Testbench runs random (seeds 1 to 80) and shadow, which repeats
       invalidate all and invalidate context six times each under dispatch
       traffic.
     - closed
   * - N1
     - serious
     - The back end sends the resolution of block 9, which mispredicts, and
       one cycle later a restart to an interrupt handler. Block 9's flush is
       decided first, and its redirect block reaches the empty fetch output
       register, where the restart's flush cannot remove it. The back end
       then receives two redirect blocks after its restart, block 9's target
       first and the handler second, and no port tells them apart, because
       the back end sees only host addresses. The fill of a redirecting miss
       written just after the restart's transfer gives the same result. A
       back end that takes the first redirect block for the handler's runs
       and commits the old path.
     - A restart overrides every older redirect from its transfer edge, as
       the message model assumes. While a restart waits in the input queue
       or D1, no older resolution, shadow redirect or fill flushes or
       redirects, the fetch queue is kept empty and takes no block, and a
       block loaded into the output register on the transfer edge is not
       offered. The interface states that the next block after the one held
       in the output register is the restart's redirect block.
     - Testbench run restart (seed 11): 55 cases of a restart one to
       three cycles behind a mispredict, a shadow redirect, a redirecting
       miss, its fill or another restart, with the fetch queue empty or
       full, judged by a back-end model that sees only the ports. All 55
       pass, and 52 of the 55 fail on the RTL before the fix. Message model
       case protocol_case7 (override removed) and its variants
       protocol_case7_cancel and protocol_case7_misses fail with a
       restart's block taken from the older path or with the ownership
       property, and the message model as specified passes with the
       back-end check of the restart in 8,080,615 states.
     - closed

4. Changes to the ports
=======================

The fix of S4 adds two outputs to the resolution port, ``res_confirm`` and
``res_confirm_seq``, which the plan's port list did not have. No other
finding changes a port.

5. Revision 1.1
===============

Revision 1.1 adds the ``CHAINED`` counter and sets ``ID`` to 0x54430101 by a
functional ECO on the routed 1.0 database (specification, section 20). Its
work order was read against the requirements, the plan and the released
repository before the ECO was written, and findings E1 to E5 changed it as
the table below states.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - E1
     - serious
     - A bound of the touched nets alone on ``nets_rerouted`` fails on the
       first ECO, because the router also moves neighbouring wires and
       clock trunks, and the frozen check counts every net whose shapes
       differ.
     - ``nets_rerouted`` is recorded with the bound that the first ECO run
       gives, and the cause of the nets beyond the touched ones is written
       down.
     - Frozen figures of the ECO run record (run 13) and the goal on
       ``nets_rerouted`` in the tcf_eco1 sign-off runs. First ECO run
       (13a) 955 nets, final run (13c) 946, of which 126 moved by the
       router with unchanged pins, all within 10.9 um of a new cell and
       none a clock net; goal ``nets_rerouted`` at most 946 passes.
     - closed
   * - E2
     - serious
     - Timing repair after the ECO resizes an existing driver (the
       ``fetch_ready`` buffer, a read-data flip-flop, a clock leaf), which
       then moves, so that the frozen placement and clock-tree checks and
       ``cells_moved`` 0 fail.
     - Only new cells are placed. Every 1.0 cell, and every 1.0 net that the
       patch leaves alone, is dont_touch during repair, which mends with new
       buffers and the sizes of new cells. A threshold-voltage swap of an
       existing cell is the one change allowed there, and is listed.
     - Frozen check of tcf_eco1: placement and clock tree kept,
       ``cells_moved`` and ``cells_resized`` 0. It passes with the listed
       exceptions, and no threshold-voltage swap was needed.
     - closed
   * - E3
     - serious
     - The release gate of 1.1, that the 1.0 views rebuild to their recorded
       checksums, can never pass for the GDS, whose checksum includes its
       write time, and the fix of the timestamp gives a third checksum.
     - The gate holds the views that repeat. The GDS is written without
       timestamps, and the 1.0 release record gets the new checksum, its
       commit and the comparison that shows the same layout.
     - Manifest comparison in the 1.1 release record and the GDS
       comparison in the 1.0 release record. 1.0 GDS of commit 075c6ed
       equal in layout to the old writer's, checksum in the 1.0 release
       record.
     - closed
   * - E4
     - serious
     - 1.1 Liberty committed as ``lib/tcf_eco1_*.lib`` matches the 1.0
       configuration's rebuilt pattern ``lib/tcf_*.lib``, so the 1.0 run
       finds six committed files for three built ones and fails.
     - The 1.1 views are built and committed in folders of their own
       (``build/eco1/handoff``, ``lib/1.1``).
     - Whole runs of tcf and tcf_eco1 in ``make signoff``, the rebuilt
       check passing in both. Rebuilt 4 of 4 in the tcf and in the
       tcf_eco1 run.
     - closed
   * - E5
     - moderate
     - Filling with the flow's decap cells after the ECO's detailed route
       breaks spacing to the new wires, and synthesis cannot run from an
       OpenROAD script.
     - Filler and decap go back before detailed routing. Synthesis of the
       patched RTL is a make step of its own, through the synthesis make
       include.
     - DRC of tcf_eco1, and the ECO's make steps (``make eco``). DRC of
       tcf_eco1 passes; ``make eco`` builds 1.1.
     - closed

6. Timed gate-level runs
========================

The testbench of revision 1.1 was run on the routed 1.1 netlist with the
delays of an SDF at SS, TT and FF (specification, section 20.6). Those runs
gave the findings below. Both revisions share the RTL and the testbench
code concerned, so T1 and T2 hold for 1.0 as well, whose released testbench
keeps its short power-up pulse and its monitor.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - T1
     - moderate
     - At power-up the testbench held ``reg_rst_n`` low over one rising
       edge of ``reg_clk``. The register-port request flip-flop was then
       reset only at the third edge, 13.8 ns, after the core half of the
       handshake and the core had left reset, so that the core served an
       unknown request and wrote unknown values into ``CONTROL`` and the
       other registers. The RTL hides this, since an unknown condition
       there takes the else branch. In silicon a request flip-flop that
       powers up set would be served with unknown address and data.
     - The integration notes (section 2.1) and the interface specification
       (section 2.2) require a power-up pulse over at least four rising
       edges of ``reg_clk``. The 1.1 testbench powers up that way.
     - Timed runs at SS from unknown flip-flops: 11 of 12 runs failed with
       the one-edge pulse, and every run passes with the four-edge pulse
       (runs record of run 15).
     - closed
   * - T2
     - moderate
     - The bank-conflict monitor of the calls run samples the fetch outputs
       at the falling edge of ``clk``, 476 ps after the rising edge, where
       the constraints allow an output to settle until about 820 ps. At TT,
       ``fetch_seq`` and ``fetch_addr`` settle before that edge and
       ``fetch_valid`` after it, so the monitor pairs values of two cycles
       and the calls run fails.
     - The monitor takes the outputs at the rising edge that ends each
       cycle, as the back end does, under the cycle's number as it stood at
       the falling edge.
     - Timed run calls at TT failed before the change and passes after it
       (runs record of run 15). On the RTL every run reports the same
       throughput figures as before the change.
     - closed

7. Compact derivative (release 2.0)
===================================

The plan of the compact derivative (specification, section 14.7) was read
against the requirements, the plan, the kit's macro and technology abstracts
and the released floorplan's figures before its first placement. Findings C1
to C6 changed the plan and the work order as the table below states.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 20 6

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - C1
     - serious
     - The plan kept every other limit of the block, the 66% utilisation
       among them. At the planned die the cells and macros stand at about
       76%, so the floorplan check fails, or the requirement reads as
       relaxed.
     - The 66% rule stays with 1.0 and 1.1. The derivative's outline is set
       by its die goal, and its utilisation (74.4% at the routed area of
       1.1) is its own figure, derived in the specification and held by its
       own floorplan check, whose settings carry a goal of 74% and a die of
       at most 43,000 um2.
     - ``make compact-floorplan-check`` passes on run 16d (die 42,989.0
       um2, 2.0000:1, placed 73.12%). Its self-test
       (``make compact-floorplan-check-selftest``) feeds it 1.0's die,
       which is 2:1 but 48,205.1 um2, and passes only on the failure
       "die area 48205.1 um2 is over 43000.0 um2".
     - closed
   * - C2
     - serious
     - Moving the fill, miss and register logic up beside the shadow map
       and bank 0's demand pipeline puts the upper left at about 95% while
       the average reads 67%.
     - The regions are budgeted unit by unit from the synthesized unit
       areas, none planned above about 75%. The fill, miss and register
       logic keeps a left column of 20.13 um, and the shadow map may
       extend past the middle towards the exit-table column.
     - Region table of the specification, section 14.7: planned 75.5%,
       67.9% and 69.6%, placed in run 16d at 72.2%, 66.7% and 65.6%.
       Density and congestion pictures of the first placement in the runs
       record of run 16. The units by region (runs record of run 17,
       section 2): the left column of run 16d holds the register logic and
       596.9 um2 of the shadow map's named cells, but only 13.8% of the
       fill unit's named area and 0.2% of the miss unit's; the rest of both
       lies in the upper region, as in 1.0. The placer has no region
       constraint.
     - closed for the densities; the left column does not hold the fill
       and miss logic as the fix planned (listed in the README)
   * - C3
     - serious
     - The plan put only outline, macro placement and density in the
       derivative's settings. A halo, padding, strap pitch or pin spacing
       changed in a shared step moves 1.0's cells, so 1.0's database
       checksum fails, and 1.1's frozen pins and placement with it.
     - One settings file of the derivative (``flow/compact_settings.tcl``)
       holds every value that differs from 1.0. The shared scripts take
       each value by name with 1.0's as the default, and the derivative's
       make targets alone name the file. ``make release-check`` holds the
       1.0 and 1.1 databases to the sums of their release records in CI
       and in ``make signoff``, and its self-test sees it fail on a copy of
       the 1.0 database with one byte appended.
     - With the shared scripts changed, ``make route`` rebuilt the 1.0
       database to 89fd410f...aa43 and ``make eco`` the 1.1 database to
       895ba2fa...1ac6 (runs record of run 16). ``make release-check`` and
       ``make release-check-selftest`` pass.
     - closed
   * - C4
     - moderate
     - A 6 um channel gives 0.41 vertical M5 and M7 tracks a pin (534 pins
       a data pair, 556 a directory pair), against 0.57 in 1.0's routed
       8.40 um channels. No width that the plan allows matches 1.0's ratio.
     - The escape over the macros on M5 to M7 is sized for each width, and
       the channel width is set from a global route of the whole placed
       band with no channel overflow, together with the left column that
       the fill, miss and register logic need.
     - Channel table of the specification, section 14.7: runs 16a to 16c
       at 7.344, 6.72 and 6.0 um left no overflowing gcell edge. The
       channel is 7.344 um (0.50 tracks a pin), and run 16d routed with no
       router violation.
     - closed
   * - C5
     - moderate
     - "About 285.5 x 142.6 um (528 rows)" is not a whole number of rows or
       sites, and rounding up gives 529 rows and a die over the cap.
     - The outline is stated exactly, rows rounded down under the cap: 535
       rows, core 288.90 x 144.45 um, die 293.22 x 146.61 um. The die is
       42,989.0 um2, where the plan states 42,989.6 um2.
     - Die figures of the floorplan check and of the tcf_compact sign-off
       run.
     - closed
   * - C6
     - minor
     - Run 12's 66.25% gives 12,795 um2 of standard cells by the
       definition of section 8 of the plan, while run 13's record gives
       12,712.9 um2 for 1.0.
     - The specification says which cells each figure counts: the layout's
       reports and the utilisation count tap cells (12,794.5 um2 in run
       12), and the sign-off command's cell area leaves the 2,798 taps
       (81.6 um2) out. The region budgets use the first.
     - Outline derivation of 2.0 in the specification, section 14.7.
     - closed
