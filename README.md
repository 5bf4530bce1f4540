# Siltstone-TSU

Siltstone-TSU is the hardware task scheduler of a 5G small-cell baseband SoC.
It queues 128-bit task descriptors from four carriers, checks every admitted
task against a window of 32 tasks in flight for read-after-write,
write-after-read and write-after-write hazards on their memory ranges, and
dispatches each task whose predecessors have completed to one of 32
processing elements of four types. It reserves the task's slots in the PE's
scratchpad, prefers a PE that already holds the task's first input, and
issues a DMA command for every input that must be moved. The block `tsu` is
one flat ASAP7 level at 983.04 MHz with 15 SRAM macros and the clock PLL as
a black box whose LEF, Liberty and model are the project's own.

![cells of the global route of the closing run by unit, with the last router markers, run route-3](runs/route-3.png)

**The design is not signed off.** The RTL is complete at full size, passes
its testbench, coverage and mutant checks, and was frozen at b3029c2 with
one later change (below). The frozen RTL has been taken to GDS and through
a full `signoff` run with every group (`runs/signoff-1.rst`): the
function, logic equivalence, crossings, placement, grid, power and
constraint checks pass, while setup, hold, the unfinished detailed route,
DRC and LVS fail. The present RTL has been placed, given its clock tree
and routed globally with no overflow by the committed flow
(`runs/cts-4.rst`, `runs/route-2.rst`). Its detailed route fell to 100
markers in eleven passes, all of them on the clock spine nets, whose rule
of twice the minimum width the technology's width tables do not allow, and
was stopped (`runs/route-3.rst`); the rule is now twice the spacing at the
minimum width. No sign-off of the present RTL exists. Every open item is
listed in `signoff/pending`. The picture shows the cells of that global
route by unit and the markers left after the eleventh pass.

## RTL freeze

RTL freeze was declared at commit b3029c2. One change has been made since,
with its reason from the review table and a failing bench case: the
wake-up pipeline lost its fifth stage (E5) and the link FIFOs gained a
fifth place (d96219c), so that five tasks woken by one completion, and the
starvation case R17, leave within 9 cycles (`doc/design_review.rst`, R13,
R17 and R27). A transfer register on the completion path, tried before
the freeze, gained 14 ps at placement but made four woken tasks take 10
cycles, so it was not kept (`runs/placement-5.rst`). From the freeze on, an
RTL change needs a reason from a run report, the review table or a failing
test. The core outline is fixed at 254.448 x 157.410 um, at (2.16, 2.16)
inside a die of 258.768 x 161.730 um (`CORE_OUTLINE_UM` in
`flow/config.mk`), 41,851 um2 against the locked goal.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, 64-cycle tasks | at least 0.43 tasks a cycle | 0.451 | bench `+test=workload`, d96219c |
| Window entries | 24 to 48 | 32 | bench `+test=workload`, d96219c |
| Wake-up, completion to dispatch | at most 9 cycles | 5 for one task, 9 for five woken at once of any types and for R17; **10** for a sixth woken task and four other listed cases (open) | bench `+test=wakeup`, d96219c, `runs/wakeup-e4.rst` |
| Dependency row written in the admitting cycle | assertion | holds in every run with assertions compiled in | RTL assertion in `depcheck`, d96219c |
| Setup at SS, 0.63 V, 100 C | no negative slack | present RTL: -82.6 ps placed with ideal clocks (bound -51 ps), -127.7 ps after the tree and its repair, **-186.4 ps** at global route after repair; frozen RTL: **-194.1 ps** at sign-off (2,330 endpoints) | `runs/synth-timing-1`, `runs/cts-4`, `runs/route-2`, `runs/signoff-1` |
| Hold at SS and FF | no negative slack | present RTL: **-68.2 ps** after the tree and 3,783 hold buffers (`scan_in[7]`), **-126.3 ps** on the global route; frozen RTL: **-84.2 ps** in func, **-192.3 ps** in shift at sign-off (not repaired) | `runs/cts-4`, `runs/route-2`, `runs/signoff-1` |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDCs of both modes | `constraints/` |
| Port budgets | north 460/410 ps, east 660 ps, south 3.5 ns | in the SDCs; early sign-off passes | `signoff --early` in CI |
| SLVT share | at most 35% of cells | 4.9% in the final layout | `scripts/check_vt.py`, `runs/signoff-1` |
| Insertion, PLL output to port registers | at most 350 ps | **404.5 ps** at SS, 268.0 ps at FF on extracted parasitics of the route-1 tree (open); the closing run's tree gives **376.1 ps** at SS and 234.7 ps at FF on the placement estimate; the tree of the present flow gives 342.7 ps at SS and 223.1 ps at FF on the same estimate; on a global route the two trees read **416.2** and **390.5 ps** at SS, and the present flow's tree with its spacing-only spine rule **448.9 ps** | `scripts/check_clock.tcl`, `make tree-clock-check`, `runs/signoff-1`, `runs/cts-4`, `runs/cts-5`, `runs/route-3` |
| Port registers on one edge | sign-off's band, 50.9 ps | 34.2 ps at SS | `signoff` clocks, `runs/signoff-1` |
| Utilization | 52% | core sized for 52% from the synthesized area | `scripts/check_floorplan.py` in CI |
| Static IR drop | at most 2% on each supply | 0.57% on VDD, 0.54% on VSS, 0.02% on VDDA and 0.46% on VSSA with the present grid on the route of `signoff-1` | `signoff` ir, `runs/ir-1` |
| PLL keep-out, ref_clk within 20 um | halo 6 um, no M1 to M7 wires | no cell or foreign wire in the keep-out, ref_clk 11.3 um from REFCLK in the final layout | `scripts/check_floorplan.py`, `runs/signoff-1` |
| Scan | eight chains, full scan | eight chains of 1,861 and 1,862 flops shift with no wrong bit on the final netlist | `scripts/scan_shift.sh`, `runs/signoff-1` |
| Routing, DRC, LVS | clean | frozen RTL: **7,903** router violations after two passes, **424** shorts in LVS; present RTL: global route without overflow, 30,988 markers after the first detailed pass, 272 after the fourth and **100** after the eleventh, all on the clock spine nets, whose wide-wire rule broke the width tables (rule changed, not yet routed) | `signoff`, `runs/signoff-1`, `runs/route-2`, `runs/route-3` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` in CI, d96219c |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | `signoff --only coverage` in CI |
| Cells | about 50,000 planned | 84,417 at synthesis of d96219c; the window stays at 32 for throughput | `runs/wakeup-e4` |

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; required),
OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout
and Python 3. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections and the
floorplan rules of `scripts/check_floorplan.py`), `signoff run --early` on
the placed database, the four-state reset check, the PLL view check and the
reference model's self-test, and shows each project check failing on its
bad input. It takes about 35 minutes on this machine, over the 20-minute
aim, mostly synthesis and global placement of 84,000 cells beside the
mutant runs.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow/results/asap7/tsu/base` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | stages after placement, each from the database before it |
| `make cts-repair` | timing repair against the built tree alone, on the tree stage's database |
| `make eco` | repair on extracted parasitics of the routed database, with incremental routing (`flow/eco.tcl`) |
| `make regrid` | the present power grid rebuilt on a later stage's database (`REGRID_ODB`, `REGRID_SDC`) |
| `make tree-clock-check` | the clock check on a global route of the tree stage's database (`scripts/tree_grt.tcl`) |
| `make signoff` | the block from a clean checkout to GDS with the ECO stage, then `signoff run signoff/tsu.toml`, the layout checks and the scan shift (about five hours; `runs/signoff-1.rst` ran its stages one by one on variant `p1`) |
| `make handoff` | hand-off views of a routed variant: GDS, LEF, slow and fast Liberty, netlists, SPEF, SDC and the PLL's views as delivered, each checked against the layout (`doc/integration.rst`) |
| `make layout-checks`, `make clock-check`, `make scan-shift` | the project's own checks of SLVT share, insertion, utilization, PLL keep-out, ref_clk distance and scan chains |
| `make bench` | the testbench through `signoff` |
| `make signoff-function` | lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make xcheck-netlist` | four-state reset check on the RTL or the synthesized netlist |

`build/` is a scratch folder; nothing in it is committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, messages, registers, resets and colliding requests
- `doc/pipeline.rst`: the core pipeline
- `doc/models.rst`: the Murphi models and what they found
- `doc/design_review.rst`: review findings and their fixes
- `doc/integration.rst`: integration notes
- `runs/index.rst`: the run table and a record of each run that decided something

## Open items

- Timing: at the sign-off of the frozen RTL, setup missed by 194 ps on the
  wake-up logic and hold by 84 ps at the north input registers and 192 ps
  at shift-mode synchronizer inputs (`runs/signoff-1.rst`). No synthesis
  variant reaches the placement bound of -51 ps; the one that keeps
  register names places best (`runs/synth-timing-1.rst`). Repair after the
  tree and at global route works on the worst path for 40 iterations and
  then swaps threshold voltages, since the iteration bound holds for each
  endpoint and total-slack repair ran past 20 minutes; hold repair after
  the tree is bounded to 4% of the cells in buffers, and at global route
  only setup is repaired (`runs/cts-4.rst`). The present RTL reads
  -186.4 ps of setup and -126.3 ps of hold on its global route.
- ECO: `flow/eco.tcl` runs each round as an extraction session and a
  repair session with incremental detailed routing. It was tried on a small
  block only; the routed database of this block has not reached it.
- Clock: the present tree gives 376.1 ps on the placement estimate against
  350 ps, set by the east port registers at the end of the longest spines.
  Its clock wires are estimated as M7, which suits the spines but not the
  region trees on M4 and M5, and the slack on the global route differs from
  that estimate by up to 130 ps (`runs/cts-4.rst`). It has not been
  measured on extracted parasitics.
- Routing: the route of `signoff-1` was bounded to two router passes and
  left 7,903 violations, so DRC and LVS fail. With more of M2 to M4 held
  back and a lower placement density, the detailed route of the present
  RTL left 30,988 markers after its first pass and 4,058 after its second
  (96 minutes at 12 threads), most of them end-of-line keep-out on M2
  (`runs/route-2.rst`); the route has not converged.
- Wake-up: a sixth task woken in one cycle, five woken behind a task at its
  starvation bound, two starved tasks ahead of four woken, an older task
  woken in the next cycle, and a stale completion beside a valid one each
  send the last task in cycle 10 (`doc/design_review.rst`, R13 and R28 to
  R30).
- Every other open item is a row of `signoff/pending`.
