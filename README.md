# Kaleidoscope-TCF

Kaleidoscope-TCF is the translation-cache fetch unit of one core of a
binary-translation CPU. It maps the resolved guest exit target of each block
to the host address of its translation, follows predicted links between
translations one block a cycle ahead of the back end, and sends the host
instruction cache one fetch address a cycle. It is hardened flat on ASAP7 at
1.05 GHz under the yield-approved cell list, with 80 shadow-map entries,
about 73,000 synthesized instances and 20 SRAM macros. The specification is
in [doc/specification.rst](doc/specification.rst), the behaviour at the ports
and registers in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review record in
[doc/design_review.rst](doc/design_review.rst).

![Placed layout, run 9](runs/layout.png)

The picture shows run 9 after placement: the macro band along the bottom edge
(bank 0's directories and data, the exit table, bank 1's data and
directories), the logic above it, resolution and fetch pins on the top edge
and translator pins on the left.

## Targets and results

Figures come from run 9 (frozen RTL of commit 35000c3 on the frozen outline,
flow of commit 108566b) and its sign-off run, recorded in
[runs/run09_signoff.rst](runs/run09_signoff.rst), unless the row names
another run. Timing figures rest on the macros' typical-only views and are
estimates there.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | +14.6 ps (func), +299.5 ps (shift) | run 9 sign-off |
| hold at FF, 8 ps uncertainty | slack >= 0 | +6.2 ps | run 9 sign-off |
| register port | 5.0 ns, 2.5 ns budget | met (slack, clocks, constrained pass) | run 9 sign-off |
| placed slack at SS with scan and clock gates | no worse than -48 ps | +38.9 ps | run 9 flow |
| demand lookups per cycle | >= 0.995 | 1.000 | bench, workload run |
| chained blocks per cycle | >= 0.995 | 1.000 | bench, workload run |
| demand hit to fetch address | <= 6 cycles | 5 | bench, workload run |
| shadow search with payload | one cycle | one cycle (RTL), met at SS | run 9 sign-off |
| instances | about 82,000 (estimate) | 73,203 synthesized at 80 shadow entries | synthesis of 35000c3 |
| outline | 2:1, 66% at RTL freeze | core 306.18 x 153.09 um, die 310.50 x 157.41 um, 65.75% routed | runs 8 and 9 |
| SLVT share | <= 32% of instances | 12.9% | run 9, `make slvt` |
| signal layers | M1 to M7, M8 and M9 for power | routing check passes | run 9 sign-off |
| static IR drop | <= 3% per rail | ir check passes | run 9 sign-off |
| removed cells | none in any netlist or database | none | `make audit` |
| DRC | no class beyond a stock block's | 2 rules fail (M7.W.2: 14, V6.S.1-2-3: 11,358) | run 9 sign-off |
| LVS | clean | passes | run 9 sign-off |
| mutants | 85% and 70% | 90% and 90% | mutants3, bench of 998effd |
| coverage | 90% lines and branches | passes | run 9 sign-off |

## Status

The design is **not signed off**. The whole sign-off run of run 9 passes every
check but DRC (lock was left to CI, and mutants were measured on their own on
the final bench). Closed: the RTL at full size with all 20 macros, its
testbench and reference model, mutants and coverage in CI, the Murphi models,
constraints by mode, the cell list and its audit, the flow from synthesis to
GDS, scan with 15 balanced clk chains and the reg_clk chain, timing at every
corner in both modes, the power grid and IR drop, LVS, and equivalence of the
routed netlist with the RTL.

RTL freeze was declared at commit 35000c3. Later RTL changes need a reason
from a report, a review or a failing test, stated in the commit. The outline
was frozen from run 8 as the specification states.

Open, each listed with its figure:

- DRC: 14 markers of M7.W.2 on a macro clock net's wide M7 wire and 11,358 of
  V6.S.1-2-3 in the grid's M6 to M7 via arrays (`signoff/pending`).
- Finding N1 of the review record: after a restart, an older redirect block
  can still be offered before the restart's own. The interface states a
  back-end restriction until the RTL is changed.
- Finding B2: fetch runs at 0.90 to 0.95 of its earlier rate during a miss at
  some seeds outside the listed runs, where wrong-path lookups meet the chain
  on one data macro.
- Finding R3 is met for return prediction, but the calls run gives 0.79
  blocks a cycle against 1.00 without calls.
- Two surviving mutants are weaknesses of the bench (specification, section
  17.3).

## Building and testing

The flow runs on the installed tools (synthesis, place and route, simulation
and equivalence tools, OpenROAD, KLayout, Verilator) and the `signoff`
command, which is a required tool and the project's only sign-off.
[tools/README.rst](tools/README.rst) lists the tools, their versions and the
step that each one runs. The test command is `make test`.

| command | what it does |
|---|---|
| `make test` | `signoff` lock, design, bench, mutants and coverage, and the self-tests of the cell audit and the floorplan check |
| `make synth` | synthesis of the RTL with the approved cell list |
| `make route` | floorplan, placement, scan, clock tree, routing and GDS |
| `make early` | `signoff --early` on the placed DEF |
| `make floorplan-check` | the placed or routed design against the floorplan and scan targets |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT share |
| `make audit` | every netlist and database against the approved cell list |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make model` | the Murphi models of the resolution protocol and the bank pipeline (outside CI) |

CI (`.ci/run`) runs these in that order from a clean clone. `build/` holds
every result and is never committed. Run records are in [runs/](runs/).
