# Kaleidoscope-TCF

Kaleidoscope-TCF is the translation-cache fetch unit of one core of a
binary-translation CPU. It maps the resolved guest exit target of each block
to the host address of its translation, follows predicted links between
translations one block a cycle ahead of the back end, and sends the host
instruction cache one fetch address a cycle. It is hardened flat on ASAP7 at
1.05 GHz under the yield-approved cell list, with 80 shadow-map entries,
about 74,000 synthesized instances and 20 SRAM macros, on a die of
310.50 x 155.25 um that a chip pays eight times. The specification is in
[doc/specification.rst](doc/specification.rst), the behaviour at the ports
and registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review record in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/layout_routed.png" alt="Routed layout, run 12" width="640">

Run 12 after routing: the macro band along the bottom edge (bank 0's
directories and data, the exit table, bank 1's data and directories), the
logic above it, resolution and fetch pins on the top edge, translator pins on
the left and the register port at the bottom left. The placed layout is in
[runs/layout.png](runs/layout.png).

## Targets and results

Figures come from run 12, the design of commit d9d4a3b (RTL of commit
9483840) built from a clean clone by `make signoff`, and its whole sign-off
run, recorded in [runs/run12_signoff.rst](runs/run12_signoff.rst), unless the
row names another source. Timing and power figures that involve the macros
rest on their typical-only views and on estimates, and are estimates there.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | +40.7 ps (func), +230.4 ps (shift) | run 12 sign-off |
| hold at FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (both modes) | run 12 sign-off |
| register port | 5.0 ns, 2.5 ns budget | met in both modes (slack, clocks, constrained pass) | run 12 sign-off |
| demand lookups per cycle | >= 0.995 | 1.000 | run 12 sign-off, workload run |
| chained blocks per cycle | >= 0.995 | 1.000 (workload); 1.000 net of same-bank lookups (calls) | run 12 sign-off, bench |
| demand hit to fetch address | <= 6 cycles | 5 | run 12 sign-off, workload run |
| shadow search with payload | one cycle | one cycle (RTL), met at SS | run 12 sign-off |
| instances | about 82,000 (estimate) | 73,715 synthesized at 80 shadow entries | run 12 synthesis |
| outline | 2:1, 66% at RTL freeze | core 306.18 x 153.09 um, die 310.50 x 155.25 um (48,205.1 um2, 2.000:1), 66.25% routed | run 12 sign-off |
| SLVT share | <= 32% of instances | 16.78% | run 12, `make slvt` |
| signal layers | M1 to M7, M8 and M9 for power | nothing above M7 | run 12 sign-off |
| static IR drop | <= 3% per rail | VDD 1.73%, VSS 1.42% | run 12 sign-off |
| power at SS, workload run | (none) | 124.0 mW: macros 108.3, clock 3.1, leakage 4.0 | run 12 sign-off |
| clock | (none) | insertion at SS 331 to 405 ps (macros 371 to 405 ps), port-register skew 19.6 ps, clock-pin slew 34.3 ps | run 12 |
| wire length | (none) | 1,007,134 um | run 12 sign-off |
| removed cells | none in any netlist or database | none | run 12, `make audit` |
| DRC | no class beyond a stock block's | none | run 12 sign-off |
| LVS | clean | passes | run 12 sign-off |
| mutants | 85% and 70% | 96.7% and 95.0% | run 12 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | run 12 sign-off |
| timing model | (hand-off) | 2,056 figures at SS and FF within tolerance | run 12, `make timing-model-check` |

## Status

The design is **signed off** and released as 1.0 (tag `v1.0`). `make signoff`
on a clean clone of commit d9d4a3b (run 12) gave **SIGNOFF PASS** (30 checks
passed; frozen, antenna, levels and record not applicable) with every own
script passing: the cell-list audit, the scan shift simulation, the
four-state reset check, the SLVT share, the floorplan and scan check and the
timing-model check. That run also wrote runs/signoff.csv. The target itself
exited with an error on that passing run, because it compared the whole
verdict line; the comparison was fixed in commit b86942e. The release run,
`make signoff` with `--release` on the same clone at b86942e, gave SIGNOFF
PASS with 31 checks passed, the record check among them, and `make` exited
0 after 3,399 s ([runs/release_1.0.rst](runs/release_1.0.rst)).
`signoff/pending` is empty.

Closed: the RTL at full size with its testbench, reference model and Murphi
models; review findings N1 (a restart now overrides every older redirect),
R3 (calls run) and B2 (miss run at eight programs); the 2:1 die; the two DRC
rules of run 9, which came from the power grid's stacked M6-to-M8 vias (run
10); the flow from synthesis to GDS with scan; timing in both modes at every
corner; power, IR drop, DRC and LVS; equivalence; the hand-off views with
their checks; and sign-off's faults check on four planted faults.

RTL freeze was declared at commit 35000c3. The RTL has changed since only
for findings N1, R3 and B2, as the commits state. The outline was frozen
from run 8; the die's margins were set to 2:1 in run 10.

Open or not run:

- Two mutants survive (26, 99; specification, section 17.3), and the
  bench's known weaknesses are listed in section 17.4.
- The DRC deck ran on 103 of the die's 512 windows, as sign-off draws them;
  a second draw (`--seed 2`) on the same layout passed too.
- The macros have typical-only timing views and estimated power.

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
| `make handoff` | the hand-off views below, from the routed database |
| `make signoff` | `make route` and `make handoff`, the own scripts, then the whole `signoff` run in both modes at every corner; passes only on SIGNOFF PASS with every own script passing |
| `make early` | `signoff --early` on the placed DEF |
| `make floorplan-check` | the placed design against the die, floorplan and scan targets |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT share |
| `make audit` | every netlist and database against the approved cell list |
| `make timing-model-check` | each port of the Liberty models against flat timing at SS and FF |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make model` | the Murphi models of the resolution protocol and the bank pipeline (outside CI) |

CI (`.ci/run`) runs the test command, the flow through GDS, `make early`, the
floorplan check, the own checks and their self-tests, the audit and the
equivalence proof, from a clean clone. `build/` holds every result and is
never committed. Run records are in [runs/](runs/).

## Hand-off

`make handoff` writes the views below to `build/handoff/`, with their sizes
and checksums in `build/handoff/manifest.txt`. The abstract and the timing
models are committed as well, and sign-off's rebuilt check holds them equal
to the ones built from the signed-off layout.

| view | file | committed |
|---|---|---|
| GDS | `build/handoff/gds/tcf.gds` | no |
| netlist, with and without physical cells | `build/handoff/netlist/tcf_physical.v`, `tcf.v` | no |
| SPEF, SS, TT and FF | `build/handoff/spef/tcf_{SS,TT,FF}.spef` | no |
| SDC, func and shift | `build/handoff/sdc/tcf_{func,shift}.sdc` | no |
| LEF abstract | [lef/tcf.lef](lef/tcf.lef) | yes |
| Liberty, SS, TT and FF, functional mode | [lib/](lib/) `tcf_{SS,TT,FF}.lib` | yes |
| scan chains | `build/handoff/scan/tcf_scan.txt` | no |
| cell-list audit | `build/handoff/audit/audit.txt` | no |
| pin table | [doc/tcf_pins.rst](doc/tcf_pins.rst) | yes |
