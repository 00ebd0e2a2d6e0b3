# Kaleidoscope-TCF

Kaleidoscope-TCF is the translation-cache fetch unit of one core of a
binary-translation CPU. It maps the resolved guest exit target of each block
to the host address of its translation, follows predicted links between
translations one block a cycle ahead of the back end, and sends the host
instruction cache one fetch address a cycle. It is hardened flat on ASAP7 at
1.05 GHz under the yield-approved cell list, with 80 shadow-map entries,
about 74,000 synthesized instances and 20 SRAM macros, on a die that a chip
pays eight times: 310.50 x 155.25 um for releases 1.0 and 1.1, and
293.22 x 146.61 um for the compact derivative 2.0 and its repaired revision
2.1. The specification is in
[doc/specification.rst](doc/specification.rst), the behaviour at the ports
and registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review record in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/layout_compact_routed.png" alt="Routed layout of 2.0, run 16d" width="640">

Run 16d after routing, the layout of the compact derivative 2.0, with the
signal wiring drawn faint: the macro band along the bottom edge (bank 0's
directories and data, the exit table, bank 1's data and directories) with
its seven channels, the logic above it and in the column at its left,
resolution and fetch pins on the top edge, translator pins on the left and
the register port at the bottom left. The layouts of 1.0 are in
[runs/layout.png](runs/layout.png) (placed) and
[runs/layout_routed.png](runs/layout_routed.png) (routed), that of 1.1 with
its ECO's cells marked in [runs/layout_eco.png](runs/layout_eco.png), and the
placement, congestion and density pictures of 2.0 in
[runs/layout_compact.png](runs/layout_compact.png),
[runs/layout_compact_congestion.png](runs/layout_compact_congestion.png) and
[runs/layout_compact_density.png](runs/layout_compact_density.png). That of
2.1, with the cells of its ECO framed at the register port in the lower
left corner, is [runs/layout_compact_eco.png](runs/layout_compact_eco.png).

## Revisions

Four revisions exist. Each released one is named by the commit that released
it (the commit that adds its release record); a clone carries no tags.

| revision | what it is | layout | commit | status |
|---|---|---|---|---|
| 1.0 | the block as specified; `ID` reads 0x54430100 | run 12, `make route` | a09dbcb | signed off and released ([runs/release_1.0.rst](runs/release_1.0.rst)) |
| 1.1 | 1.0 with the counter `CHAINED` at 0x020 (blocks transferred with `fetch_source` 0 or 3) and `ID` 0x54430101, made as a functional ECO on the routed 1.0 database | run 13c, `make eco` | fb2e9ee | signed off and released ([runs/release_1.1.rst](runs/release_1.1.rst)) |
| 2.0 | the function of 1.1 on a die of 293.22 x 146.61 um (42,989.0 um2, 10.8% less than 1.0), a new layout of the 1.1 netlist | run 16d, `make compact` | 7a796a0 | signed off and released ([runs/release_2.0.rst](runs/release_2.0.rst)) |
| 2.1 | 2.0 with the repair of the register-port reset: the core half of the register handshake stays in reset until the `reg_clk` half has left it; made as a functional ECO on the routed 2.0 database | run 18, `make compact-eco` | the commit that adds [runs/release_2.1.rst](runs/release_2.1.rst) | signed off and released ([runs/release_2.1.rst](runs/release_2.1.rst)) |

Releases 1.0, 1.1 and 2.0 have a fault at the register port that 2.1
repairs. After a register-port reset over two `reg_clk` edges that falls
about 2 ns before the edge capturing a request and rises less than about
1.2 ns after the second edge, the core performs the stale request after the
release, while the register port is still in reset, and can write `CONTROL`
or `REGION` with a mixture of old and cleared bits (interface
specification, section 2.2). On those releases a register-port reset alone
must cover four `reg_clk` edges, as at power-up (integration notes, section
2.1). Their released files stay as they are.

Revision 1.1 changes nothing else: ports, pins, outline, the LEF abstract,
every other register and every behaviour at the ports are those of 1.0. Its
RTL, testbench and model changes are patches in [eco/](eco/) that `make`
applies to a copy under `build/eco1/src`, so that the released files stay as
they were and `make route` and `make signoff` still rebuild release 1.0. The
ECO ([flow/eco.tcl](flow/eco.tcl)) adds 358 cells from the patch and 29
repair buffers, removes 155 dead gates, and moves or resizes no cell of 1.0
(specification, section 20; run record
[runs/run13_eco.rst](runs/run13_eco.rst)).

Release 2.0 keeps the function, testbench and port budgets of 1.1 and
changes outline, pins, power straps, clock tree and every hand-off view, so
a chip takes its own abstract ([lef/2.0](lef/2.0), [lib/2.0](lib/2.0),
integration notes, section 10). Every value of its layout that differs from
1.0 stands in [flow/compact_settings.tcl](flow/compact_settings.tcl), which
only the derivative's make targets hand to the shared layout scripts, so
that 1.0 and 1.1 rebuild to the databases of their release records
(specification, sections 14.7 and 21; run record
[runs/run16_compact.rst](runs/run16_compact.rst)).

Revision 2.1 holds the core half of the register handshake in reset through
a second synchroniser on `clk` of the `reg_clk` domain's reset, ORed with
the pin's. Its RTL, constraint and testbench changes are patches in
[eco/2.1/](eco/2.1/), which `make` applies after those of 1.1 to a copy under
`build/compact_eco1/src`. The ECO (`flow/eco.tcl` on `build/compact/pnr/4_route.odb`,
[flow/compact_eco.mk](flow/compact_eco.mk)) adds the synchroniser's two
flip-flops and 11 cone cells, removes 3 dead gates, needs no repair buffer
and moves or resizes no cell of 2.0, so that 2.1 keeps the 2.0 abstract,
pins and pin table and takes the timing models of [lib/2.1](lib/2.1)
(specification, section 22; integration notes, section 11).

## Targets and results

The 1.0 figures come from run 12, the design of commit d9d4a3b (RTL of
commit 9483840) built from a clean clone by `make signoff`, and its whole
sign-off run ([runs/run12_signoff.rst](runs/run12_signoff.rst)). The 1.1
figures come from run 13c, the ECO on that database, and the release run of
configuration tcf_eco1 on a clean clone of commit 39952ad
([runs/run13_eco.rst](runs/run13_eco.rst),
[runs/release_1.1.rst](runs/release_1.1.rst)), whose figures equal those of
the recording run. The 2.0 figures come from run 16d, the layout of commit
d227f0e, and the whole sign-off run of configuration tcf_compact on it with
`--record` ([runs/run16_compact.rst](runs/run16_compact.rst)), whose
figures the release run on a clean clone of commit 042a877 gave again
([runs/release_2.0.rst](runs/release_2.0.rst)). The 2.1 figures come from
run 18, the ECO of commit 1e5aef9 on the 2.0 database, and the whole
sign-off run of configuration tcf_compact_eco1 on it with `--record`, in the
working folder at commit 904e0d6 (recorded at 7d54264;
[runs/run18_reset_repair.rst](runs/run18_reset_repair.rst)). A row names
another source where it has one. Timing and power figures that involve the
macros rest on their typical-only views and on estimates, and are estimates
there.

| target | specification | 1.0 (run 12) | 1.1 (run 13c) | 2.0 (run 16d) | 2.1 (run 18) |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | +40.7 ps (func), +230.4 ps (shift) | +40.8 ps (func), +171.5 ps (shift) | +24.6 ps (func), +257.7 ps (shift) | +23.9 ps (func), +256.8 ps (shift) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (both modes) | +9.6 ps (both modes) | +8.8 ps (both modes) | +8.8 ps (both modes) |
| register port | 5.0 ns, 2.5 ns budget | met in both modes | met in both modes | met in both modes | met in both modes |
| demand lookups per cycle | >= 0.995 | 1.000 | 1.000 | 1.000 | 1.000 |
| chained blocks per cycle | >= 0.995 | 1.000 (workload); 1.000 net of same-bank lookups (calls) | 1.000 (workload) | 1.000 (workload) | 1.000 (workload) |
| demand hit to fetch address | <= 6 cycles | 5 | 5 | 5 | 5 |
| shadow search with payload | one cycle | one cycle (RTL), met at SS | unchanged | unchanged | unchanged |
| instances | about 82,000 (estimate) | 73,715 synthesized standard cells (73,735 with the macros) at 80 shadow entries | 73,933 synthesized standard cells (73,953 with the macros); 90,489 placed | the 1.1 netlist; 91,326 placed | 73,674 synthesized standard cells (2.1 netlist); 91,336 placed |
| outline | 2:1; 66% at RTL freeze (1.0, 1.1); die at most 43,000 um2 (2.0) | core 306.18 x 153.09 um, die 310.50 x 155.25 um (48,205.1 um2, 2.000:1), 66.25% routed | the same outline, 66.31% routed | core 288.90 x 144.45 um, die 293.22 x 146.61 um (42,989.0 um2, 2.000:1), 74.77% routed | the 2.0 outline, 74.78% routed |
| cell density by region, routed (left column, upper left, upper right) | (none) | 57.0%, 61.0%, 50.5% | 58.1%, 61.0%, 50.5% | 77.2%, 71.0%, 68.5% | (not measured; 13 cells added at the register port) |
| SLVT share | <= 32% of instances | 16.78% (`make slvt`) | 16.77% (`make eco-slvt`) | 16.23% (`make compact-slvt`) | 16.22% (`make compact-eco-slvt`) |
| signal layers | M1 to M7, M8 and M9 for power | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 |
| static IR drop | <= 3% per rail | VDD 1.73%, VSS 1.42% | VDD 1.73%, VSS 1.42% | VDD 1.78%, VSS 1.76% | VDD 1.78%, VSS 1.76% |
| power at SS, workload run | (none) | 124.0 mW: macros 108.3, clock 3.1, leakage 4.0 | 124.1 mW: macros 108.3, clock 3.1, leakage 4.0 | 124.6 mW: macros 108.3, clock 3.2, leakage 4.0 | 124.6 mW: macros 108.3, clock 3.2, leakage 4.0 |
| clock | (none) | port-register skew 19.6 ps, clock-pin slew 34.3 ps | port-register skew 19.5 ps, clock-pin slew 34.8 ps | port-register skew 33.8 ps, clock-pin slew 41.3 ps | port-register skew 33.8 ps, clock-pin slew 41.3 ps |
| wire length | (none) | 1,007,134 um | 1,012,265 um | 1,069,389 um | 1,069,641 um |
| removed cells | none in any netlist or database | none (`make audit`) | none (`make eco-audit`) | none (`make compact-audit`) | none (`make compact-eco-audit`) |
| DRC | no class beyond a stock block's | none | none | none | none |
| LVS | clean | passes | passes | passes | passes |
| mutants | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | 99.7% lines, 98.9% branches | 99.5% lines, 98.7% branches (the bench of run 14) | 99.5% lines, 98.7% branches (the bench of 2.1) |
| timing model | (hand-off) | 2,056 figures at SS and FF within tolerance | 2,056 figures at SS and FF within tolerance | 2,056 figures at SS and FF within tolerance | 2,056 figures at SS and FF within tolerance |
| frozen 1.0 layout (1.1 only) | ports, pins, pin order, outline, placement, clock tree kept | (none) | kept; 387 cells added, 155 removed, 0 resized, 0 moved, 946 nets rerouted | (none: a new layout) | (none) |
| frozen 2.0 layout (2.1 only) | ports, pins, pin order, outline, placement, clock tree kept | (none) | (none) | (none) | kept; 13 cells added, 3 removed, 0 resized, 0 moved, 66 nets rerouted |
| released databases | each release rebuilds bit for bit | 89fd410f...aa43 rebuilt (`make release-check`) | 895ba2fa...1ac6 rebuilt | 00f0d8e0...a1e9 rebuilt (`make compact-release-check`) | dc8f0f05...8e97 rebuilt (`make compact-eco-release-check`) |

The die of 2.0 and 2.1 is 10.8% smaller than that of 1.0, so a chip of
eight blocks takes 41,729 um2 less.

## Status

Release 1.0 (commit a09dbcb) is **signed off**: `make signoff` on a clean
clone of commit d9d4a3b (run 12) gave SIGNOFF PASS with every own script
passing, and the release run at b86942e gave SIGNOFF PASS with 31 checks
passed ([runs/release_1.0.rst](runs/release_1.0.rst)). Its database still
rebuilds bit for bit from the released files, and every hand-off view but
the GDS equals its release record. The GDS is now written without
timestamps (commit 075c6ed), and the 1.0 release record holds its new
checksum and the comparison that shows the same layout.

Release 1.1 (commit fb2e9ee) is **signed off**. `make signoff` on a clean
clone of commit 39952ad rebuilt 1.0 and the ECO from an empty build folder,
passed every own script on both layouts, and gave SIGNOFF PASS for
configuration tcf (31 checks passed) and, with `--release`, for tcf_eco1
(32 checks passed, frozen and record among them), and `make` exited 0
([runs/release_1.1.rst](runs/release_1.1.rst)). The figures of tcf_eco1 were
recorded in runs/signoff.csv from the run before it. `signoff/pending` is
empty.

Since release 1.1 its testbench has changed, and its RTL and layout have
not. Every run now ends with an exact read of `CHAINED` with the fetch port
stalled, `make eco-wrap` runs the counter through its wrap (run 14), and the
register port is held in reset over four `reg_clk` edges at power-up, which
the integration notes now require (finding T1, run 15). The sign-off checks
of the bench (bench, coverage, mutants, gatesim and faults) and power and IR
drop passed on tcf_eco1 with the new testbench in partial runs (run 15b),
with figures within 0.2% of the release run's. `make signoff` on a clean
clone of commit 2e5ed55 then gave SIGNOFF PASS for tcf (30 checks passed)
and tcf_eco1 (31 passed, frozen and record among them), with every own
script passing, the wrap run and its self-test among them, and `make`
exiting 0 after 89 min (run 15r; lock not applicable without a lock folder
beside the clone). The first timed gate-level runs of the 1.1 netlist
(`make eco-timed-sim`, run 15) found T1 and a sampling point of the
testbench that a netlist with delays does not meet (finding T2, fixed in
the 1.1 testbench). All 12 runs now pass at SS, TT and FF (run 15b).

Release 2.0 (commit 7a796a0) is **signed off**. Its
layout (run 16d) met the die goal with the first outline tried: 293.22 x
146.61 um, 42,989.0 um2, 2:1, 535 rows, 10.8% less than 1.0. Its figures
were recorded by `signoff run signoff/tcf_compact.toml --record` on that
layout (SIGNOFF PASS, 30 checks passed). `make signoff` on a clean clone of
commit 042a877, with an empty build folder and an empty HOME, then built
1.0, the 1.1 ECO and 2.0, passed every own script on all three layouts,
rebuilt the 1.0 and 1.1 databases to the sums of their release records and
2.0 to that of run 16d, and gave SIGNOFF PASS for tcf_compact with
`--release` (31 checks passed, record among them; report.json: release true,
no check left out), for tcf (31 passed) and for tcf_eco1 (32 passed), with
`make` exiting 0 after 296 min
([runs/release_2.0.rst](runs/release_2.0.rst)). Every view of 1.0 and 1.1 in
that build equals its release record byte for byte. CI now holds the 2.0
database to its recorded sum as well (`make compact-release-check`).
`.ci/run` on another clean clone of commit 042a877, beside the release run,
passed its 20 steps in 64 min; the check of the 2.0 database was added after
that commit and was run on that clone's build (`make compact-release-check
compact-release-check-selftest`). `.ci/run` on a clean clone of commit
9374048 (run 17's scripts and records), with an empty HOME, passed all 21
steps, the 2.0 database check among them, in 63 min, and `make compact-wire
compact-unit-regions` on its build gave run 17's tables unchanged.
`signoff/pending` is empty: no locked
limit misstates the requirements, and the area goal is met.

Release 2.1 is **signed off**.
`signoff run signoff/tcf_compact_eco1.toml --record` on the layout of run 18
gave SIGNOFF PASS with 31 checks passed (frozen, crossings, equivalence,
timing in both modes at every corner and the faults among them, the repair
undone caught by the bench) and recorded its figures in runs/signoff.csv.
Every own script passed on the 2.1 layout (`make compact-eco-own-checks`),
and the reg_port run passed on the routed 2.1 netlist with SDF delays at
TT, FF and SS. The new test fails 8 of its 40 cases on the 1.1 RTL, which
1.0 and 2.0 share in this part. `.ci/run` on a clean clone of commit a947b34
with an empty HOME passed its 26 steps in 76 min, which rebuilt the 1.0,
1.1, 2.0 and 2.1 databases to their sums. The release run, `make signoff`
for tcf_compact_eco1 with `--release` on a clean clone of commit 7d54264,
gave SIGNOFF PASS (31 passed, record 19 of 19, release true) with every own
script passing and the 2.0 and 2.1 databases rebuilt to their sums, in 128
min ([runs/release_2.1.rst](runs/release_2.1.rst)). The whole
sign-off runs of tcf, tcf_eco1 and tcf_compact were not run again: their
configurations, sources and constraints did not change, and their databases
rebuilt to the sums of their release records.

Closed: the RTL at full size with its testbench, reference model and Murphi
models; every review finding (R1 to R15, S1 to S6, M1, B1 to B3, N1, E1 to
E5, T1, T2); the 2:1 die; the flow from synthesis to GDS with scan; timing
in both modes at every corner; power, IR drop, DRC and LVS; equivalence; the
hand-off views with their checks; revision 1.1 as an ECO with its frozen
layout, own checks and equivalence proof; the 2.0 layout on its 42,989.0
um2 die with its settings file, own checks, hand-off views, equivalence
proof and release run, and findings C1 to C6 (C2 for the region
densities; see the open items); revision 2.1 with the register-port reset
repair as an ECO on 2.0, its test, frozen layout, own checks, equivalence
proof and whole sign-off run. The clock insertion delays of
section 1 of the integration notes are now read from the committed 1.0
timing models; the figures given before matched none of them. The pin table
of the integration notes had been written from run 11's layout; it was
written again from the released layout of run 12, which 1.1 keeps.

RTL freeze was declared at commit 35000c3. The 1.0 RTL has changed since
only for findings N1, R3 and B2. The 1.1 RTL is the 1.0 RTL and the patch
[eco/rtl.patch](eco/rtl.patch).

Open or not run:

- Two mutants survive in all three revisions (26, 99; specification, section
  17.3), and the bench's known weaknesses are listed in section 17.4. The
  reads of `CHAINED` during traffic accept the window between the counts at
  the request and at the acknowledge. Only the stalled reads are exact, and
  the wrap run works on the RTL alone (specification, section 20.5).
- The timed runs use maximum delays without derates and the macros'
  typical timing, and are not part of CI or `make signoff`. On 2.0
  (`make compact-timed-sim TIMED_RUNS=all`, run 16d) all 36 runs pass.
- The 1.0 testbench, which is released, keeps its one-edge power-up pulse of
  the register-port reset and its falling-edge monitor (findings T1, T2).
- The DRC deck ran on 103 of the die's 512 windows (1.0, 1.1) and 90 of
  450 (2.0), as sign-off draws them; a second draw (`--seed 2`) passed on
  each revision's layout.
- The macros have typical-only timing views and estimated power.
- Releases 1.0, 1.1 and 2.0 keep the register-port reset fault that 2.1
  repairs (interface specification, section 2.2).
- On release 2.1 the DRC deck ran
  on 90 of its 450 windows, and no second draw was run on it. Only its
  reg_port run was simulated with SDF delays. The known weaknesses of its
  new test are listed in the specification, section 17.4.
- The left column does not hold the fill and miss logic as the plan of the
  specification, section 14.3, and finding C2's fix placed them. The placer has no region
  constraint, and in all three layouts the left column holds the register
  logic and shadow-map cells, while the fill unit has 13.8% (2.0) and
  19.5% (1.0) of its named cell area there and the miss unit 0.2%. The
  region densities are within the plan all the same (run 17,
  [runs/run17_layout_compare.rst](runs/run17_layout_compare.rst)).
- 2.0's wire is 5.6% longer than 1.1's. Run 17 puts the extra wire in
  logic nets that span 50 um or more (+41,927 um) and in the clock tree
  (+13,204 um, 1,897 nets against 1,609). The units are spread wider over
  2.0's logic region, which is 58.23 um high against 66.87 um, and this
  agrees with the wider long nets. No net was
  traced from unit to unit. The larger tree has smaller leaves (169 tree
  buffers drive 7 pins or fewer, against 29 in 1.0); the fuller rows are
  the likely cause, which no run has shown.

## Building and testing

The flow runs on the installed tools (synthesis, place and route, simulation
and equivalence tools, OpenROAD, OpenSTA, KLayout, Verilator) and the
`signoff` command, which is a required tool and the project's only sign-off.
[tools/README.rst](tools/README.rst) lists the tools, their versions and the
step that each one runs. The test command is `make test`.

| command | what it does |
|---|---|
| `make test` | `signoff` lock, design, bench, mutants and coverage, and the self-tests of the cell audit and the floorplan check |
| `make synth` | synthesis of the RTL with the approved cell list |
| `make route` | floorplan, placement, scan, clock tree, routing and GDS |
| `make handoff` | the hand-off views below, of 1.0 and of 1.1, each from its routed database |
| `make signoff` | `make route`, `make eco`, `make compact` and `make compact-eco` with the hand-off views of each, the own scripts on each and the release-database checks, then the whole `signoff` run of each configuration (`signoff/tcf.toml`, `signoff/tcf_eco1.toml`, `signoff/tcf_compact.toml`, `signoff/tcf_compact_eco1.toml`), as many side by side as `SIGNOFF_GROUPS` says; passes only on SIGNOFF PASS for all four with every own script passing |
| `make eco` | revision 1.1: the patched sources, their synthesis, and the ECO on the routed 1.0 database to GDS |
| `make eco-test` | `signoff` lock, design and bench of revision 1.1 |
| `make eco-own-checks` | the own scripts on the 1.1 layout: audit, scan shift, four-state reset check, SLVT share, floorplan and scan check, pin table, timing models, and the wrap run of `CHAINED` with its self-test |
| `make eco-wrap` | the 1.1 workload run with `CHAINED` loaded 16 below its top, read through its wrap (RTL only) |
| `make compact` | release 2.0: the 1.1 netlist laid out on the compact outline to GDS, in `build/compact`, with `flow/compact_settings.tcl` |
| `make compact-handoff` | the hand-off views of 2.0 in `build/compact/handoff` |
| `make compact-own-checks` | the own scripts on the 2.0 layout: audit, scan shift, four-state reset check, SLVT share, floorplan and scan check, pin table, timing models and the wrap run |
| `make compact-eco` | revision 2.1: the 2.1 sources, their synthesis, and the ECO on the routed 2.0 database to GDS, in `build/compact_eco1` |
| `make compact-eco-test`, `make compact-eco-own-checks`, `make compact-eco-equiv` | `signoff` lock, design and bench of 2.1; the own scripts on its layout; the equivalence proof of its netlist against the 2.1 RTL |
| `make compact-eco-handoff`, `make compact-eco-timed-sim` | the hand-off views of 2.1 in `build/compact_eco1/handoff`; the 2.1 bench on its routed netlist with SDF delays (outside CI) |
| `make compact-early`, `make compact-equiv` | `signoff --early` on the placed 2.0 DEF, and the equivalence proof of the routed 2.0 netlist against the 1.1 RTL |
| `make compact-picture` | the placed, congestion, density and routed pictures of 2.0 |
| `make compact-wire`, `make compact-unit-regions` | the routed wire of 1.0, 1.1 and 2.0 by net class, layer, region and span, and the cell area of each unit by region, into `build/compact/compare` (run 17) |
| `make release-check` | the rebuilt 1.0 and 1.1 databases against the sums of their release records, with `release-check-selftest` |
| `make compact-release-check` | the rebuilt 2.0 database against the sum of its release record, with `compact-release-check-selftest` |
| `make compact-eco-release-check` | the rebuilt 2.1 database against its recorded sum, with `compact-eco-release-check-selftest` |
| `make eco-timed-sim` | the 1.1 testbench on the routed 1.1 netlist with SDF delays at SS, TT and FF: the workload run, or every run with `TIMED_RUNS=all` (outside CI) |
| `make eco-equiv` | equivalence of the 1.1 netlist with the patched RTL |
| `make eco-nets` | the nets whose wiring the ECO changed, by cause |
| `make early` | `signoff --early` on the placed DEF |
| `make floorplan-check` | the placed design against the die, floorplan and scan targets |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT share |
| `make audit` | every netlist and database against the approved cell list |
| `make timing-model-check` | each port of the Liberty models against flat timing at SS and FF |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make model` | the Murphi models of the resolution protocol and the bank pipeline (outside CI) |

CI (`.ci/run`) runs the test command, the flow through GDS, `make early`, the
floorplan check, the own checks and their self-tests, the audit and the
equivalence proof, then `make eco`, the 1.1 bench (`make eco-test`), the own
checks on the 1.1 layout, the wrap run of `CHAINED` with its self-test and
the 1.1 equivalence proof, the check of the 1.0 and 1.1 databases against
their release records with its self-test, then `make compact` through GDS,
`make compact-early`, the 2.0 floorplan check and its self-test, the 2.0
audit and SLVT share, the 2.0 equivalence proof and the check of the 2.0
database against its release record with its self-test, then `make
compact-eco`, the 2.1 bench, audit, scan shift, four-state reset check,
SLVT share, floorplan and pin checks, the 2.1 equivalence proof and the
check of the 2.1 database against its sum with its self-test, from a clean
clone.
`build/` holds every result
and is never committed. Run records are in [runs/](runs/).

## Hand-off

`make handoff` writes the views of 1.0 below to `build/handoff/`, and those
of 1.1 with the same names to `build/eco1/handoff/`; `make compact-handoff`
writes those of 2.0 to `build/compact/handoff/`, and `make
compact-eco-handoff` those of 2.1 to `build/compact_eco1/handoff/`. Each folder lists the sizes
and checksums of its views in `manifest.txt`. The abstract and the timing
models are committed as well, and sign-off's rebuilt check holds them equal
to the ones built from each layout. The 1.1 abstract is the 1.0 one, since
ports, pins and outline are frozen, and its timing models are in
[lib/1.1/](lib/1.1/). 2.0 has an abstract, timing models and a pin table of
its own. 2.1 keeps the 2.0 abstract and pin table, and its timing models are
in [lib/2.1/](lib/2.1/).

| view | file | committed |
|---|---|---|
| GDS | `build/handoff/gds/tcf.gds` | no |
| netlist, with and without physical cells | `build/handoff/netlist/tcf_physical.v`, `tcf.v` | no |
| SPEF, SS, TT and FF | `build/handoff/spef/tcf_{SS,TT,FF}.spef` | no |
| SDC, func and shift | `build/handoff/sdc/tcf_{func,shift}.sdc` | no |
| LEF abstract | [lef/tcf.lef](lef/tcf.lef) (1.0 and 1.1), [lef/2.0/tcf.lef](lef/2.0/tcf.lef) (2.0 and 2.1) | yes |
| Liberty, SS, TT and FF, functional mode | [lib/](lib/) `tcf_{SS,TT,FF}.lib`, [lib/1.1/](lib/1.1/) for 1.1, [lib/2.0/](lib/2.0/) for 2.0, [lib/2.1/](lib/2.1/) for 2.1 | yes |
| scan chains | `build/handoff/scan/tcf_scan.txt` | no |
| cell-list audit | `build/handoff/audit/audit.txt` | no |
| pin table | [doc/tcf_pins.rst](doc/tcf_pins.rst) (1.0 and 1.1), [doc/tcf_pins_2.0.rst](doc/tcf_pins_2.0.rst) (2.0 and 2.1) | yes |
