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

![cells of the final layout by unit, run route-5](runs/route-5.png)

**The design is not signed off.** The RTL is complete at full size, passes
its testbench, coverage and mutant checks, and was frozen at b3029c2 with
one later change (below). The present RTL has been taken by the committed
flow through placement, clock tree, global route and a detailed route
without violations to GDS, and judged by `signoff` with every group
(`runs/route-5.rst`): function, logic equivalence, crossings, placement,
routing, DRC, LVS, power, IR drop and constraints pass, and the clock
insertion to the port registers meets its limit (346.7 ps against 350).
Setup (-155.1 ps), hold (-70.1 ps), data slew, clock pin slew at TT and
the wake-up goal fail and are listed in `signoff/pending`, so the run ends
SIGNOFF OPEN, not PASS. That layout was finished without repair after the
global route: its ECO stage was stopped in its detailed route, after a
repair that on its estimate reached -110.2 ps of setup and -47.3 ps of
hold. The hand-off views build from that database and pass their 42
checks (`make handoff`); `doc/integration.rst` still carries the figures
of the earlier route-4. The picture shows the cells of route-5 by unit.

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
| Setup at SS, 0.63 V, 100 C | no negative slack | **-155.1 ps** at sign-off of route-5 (2,341 endpoints, no repair after global route), +18.2 ps at TT; -110.2 ps on the estimate of its stopped ECO repair; -200.5 ps on route-4 with the clock's long nets on M4-M5; -80.0 ps placed with ideal clocks (bound -51 ps) | `runs/route-5`, `runs/route-4`, `runs/synth-timing-1` |
| Hold at SS and FF | no negative slack | **-65.8 ps** at SS and **-70.1 ps** at FF at sign-off of route-5, in both modes, on scan inputs inside `u_depcheck` (1,375 endpoints at FF); -47.3 ps on the estimate of the stopped ECO repair | `runs/route-5` |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDCs of both modes | `constraints/` |
| Port budgets | north 460/410 ps, east 660 ps, south 3.5 ns | in the SDCs; early sign-off passes | `signoff --early` in CI |
| SLVT share | at most 35% of cells | 8.3% in the final layout | `scripts/check_vt.py`, `runs/route-5` |
| Insertion, PLL output to port registers | at most 350 ps | 346.7 ps at SS, 229.9 ps at FF on extracted parasitics of route-5, with the trunk, hub and spine nets on M6-M7; 391.8 ps on route-4 with them on M4-M5 | `scripts/check_clock.tcl`, `runs/route-5`, `runs/cts-6`, attempts `runs/cts-2` to `cts-6` |
| Port registers on one edge | sign-off's band, 50.9 ps | 24.9 ps | `signoff` clocks, `runs/route-5` |
| Utilization | 52% | core sized for 52% from the synthesized area | `scripts/check_floorplan.py` in CI |
| Static IR drop | at most 2% on each supply | 1.17% (8.16 mV) on the worst supply at 88.0 mW | `signoff` ir, `runs/route-5` |
| PLL keep-out, ref_clk within 20 um | halo 6 um, no M1 to M7 wires | no cell or foreign wire in the keep-out, ref_clk 11.3 um from REFCLK in the final layout | `scripts/check_floorplan.py`, `runs/route-5` |
| Scan | eight chains, full scan | eight chains of 1,864 flops shift with no wrong bit on the final netlist | `scripts/scan_shift.sh`, `runs/route-5` |
| Routing, DRC, LVS | clean | 0 router violations after six passes (2 h 29 min at 12 threads), 0 DRC violations on sign-off's windows, LVS clean (metal and vias traced, no device deck in the kit) | `signoff`, `runs/route-5` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; survivors 7, 19 and 93 have no port effect that a test was found to show | `signoff --only mutants` in CI |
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
| `make signoff` | the block from a clean checkout to GDS with the ECO stage, then `signoff run signoff/tsu.toml`, the layout checks and the scan shift (about six hours at 12 threads, of which the detailed route takes about two; `runs/route-5.rst` ran it from a clean clone to its ECO stage, which was stopped, and finished it without that stage) |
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

- Timing: route-5 misses setup by 155.1 ps at SS (the dependency
  matrix's wake-up logic, 2,341 endpoints) and hold by 65.8 to 70.1 ps on
  scan inputs inside `u_depcheck` (`runs/route-5.rst`). It was finished
  without repair after its global route. No synthesis variant reaches the
  placement bound of -51 ps (`runs/synth-timing-1.rst`).
- ECO: on route-5, `flow/eco.tcl` took setup from -155.1 to -110.2 ps and
  hold from -93.4 to -47.3 ps on its estimate; its hold repair settled
  within 2,000 iterations but ran about 75 minutes to its pass bound, and
  the stage was stopped in its detailed route. The ECO's detailed route
  has not run on this block, and the release run waits for it.
- Clock: insertion meets its limit (346.7 ps at SS, `runs/route-5.rst`).
  Clock pin slew reaches 105.9 ps at TT against 60 ps at 744 register
  clock pins, with no attempt at its cause yet.
- Wake-up: a sixth task woken in one cycle, five woken behind a task at its
  starvation bound, two starved tasks ahead of four woken, an older task
  woken in the next cycle, and a stale completion beside a valid one each
  send the last task in cycle 10 (`doc/design_review.rst`, R13 and R28 to
  R30).
- Mutants: three survivors have no test. 7 (free-mask write data) and 93
  (intake `stage_load`) change only data that is never read before it is
  written again; 19 (free-mask read clock) shows only when the macro's read
  register starts at other than all ones, which the bench cannot set.
  Mutant 90 (`pe_enable` reload) is caught by the `fence` test since the
  interface gives the latency from a `PE_ENABLE` write to the new mask.
- Every other open item is a row of `signoff/pending`.
