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

![cells of the final layout by unit, release 1.0 (run route-7)](runs/route-7.png)

**The design is not signed off.** Release 1.0 (`doc/release-1.0.rst`) is
the layout of run route-7 (`runs/route-7.rst`), built by one `make signoff`
from a clean checkout at ee85a6e, ECO included, and judged by `signoff`
with every group: SIGNOFF OPEN. Function, logic equivalence, crossings,
placement, routing, DRC, LVS, power, IR drop and constraints pass, and the
clock insertion to the port registers meets its limit (346.3 ps against
350). Setup (-128.7 ps at SS), hold (-39.5 ps at FF, -24.0 ps at TT), data
slew (9 pins at SS, 324.9 ps), clock pin slew at TT (102.7 ps) and the
wake-up goal fail and stand in `signoff/pending`. The ECO stage repairs on
extracted parasitics and routes the whole block again in detail; on
route-7 it converged to 0 markers and took setup from -155.1 to -128.7 ps
and hold from -70.1 to -39.5 ps. The RTL is complete at full size and
passes its testbench, coverage and mutant checks. The hand-off views build
from the release database (`make handoff`). The picture shows the cells of
the release layout by unit.

A second closing run, route-8 (`runs/route-8.rst`), built the RTL of
42aa813 (wake-up attempt 2) by one `make signoff` from a clean checkout at
46e2368 with eco-9's ECO: SIGNOFF OPEN, 23 passed, open slack, clocks,
electrical and goals. Its resized clock gates took the TT clock pin slew
from 745 pins over to 38, but setup read -188.5 ps, hold -55.5 ps at FF,
and insertion 355.7 ps failed the project's check, so route-7 stays the
release layout. Its global route lost 70 ps against route-7's; the data
wires of the worst paths were routed up to 2.9 times their half perimeter
through M5 to M7, and the global router now assigns layers with their
resistance in view, which took route-8's tree-stage database from -204.8
to -74.3 ps after the global route's repair (`runs/grt-9.rst`). Taken on
from there through detailed route, ECO and sign-off (route-9,
`runs/route-9.rst`, not a closing run), that database read setup -105.2 ps
and hold -35.5 ps at FF, the best of any layout, with 26 pins over the data
slew limit at SS and insertion 360.5 ps, which fails the project's check.

Route-10 (`runs/route-10.rst`) is the layout of the present RTL, which
mends the register port so that it accepts no access and raises no
request to another domain while `reg_rst_n` holds it, and takes the
`PLL_CTRL` write data at the edge that accepts the access (4260f77). It was
built by one `make signoff` from a clean checkout at 4260f77, ECO
included: SIGNOFF OPEN, 23 passed, open slack, clocks, electrical and
goals, with setup -166.8 ps at SS, hold -42.9 ps at SS and -33.5 ps at FF,
TT clock pin slew 109.2 ps at 68 pins, data slew 12 pins at SS and
insertion 358.7 ps (project check failed). Release 1.0 (route-7) does not
have the mend. Every figure below that names no run other than route-7
is route-7's.

## RTL freeze

RTL freeze was declared at commit b3029c2. Two changes have been made
since, each with its reason from the review table and failing bench cases.
The wake-up pipeline lost its fifth stage (E5) and the link FIFOs gained a
fifth place (d96219c), so that five tasks woken by one completion, and the
starvation case R17, leave within 9 cycles (`doc/design_review.rst`, R13,
R17 and R27). The selection in E1 then took wake order, an urgent bound of
13 passes after the starvation bound of 8, and a stale completion that
cancels a selection only through its own column (42aa813,
`runs/wakeup-2.rst`), so that five woken tasks behind one or two starved
tasks, an older task woken a cycle later (R28) and a stale completion
beside a valid one (R30) leave within 9 cycles. A third attempt
(9444ab1 to adeabbd, `runs/wakeup-3.rst`) answered the review of attempt 2
(R39 to R42) and of itself (R46 to R51), but placed at -146.4 ps and was
not kept. Every layout in `runs/`,
release 1.0 included, is of the RTL of d96219c; the RTL of 42aa813 has
been laid out once, by route-8 (`runs/wakeup-2.rst`, `runs/route-8.rst`),
and with the register port mended (4260f77) by route-10, which is what `make signoff` at this commit builds. A transfer register on the completion path, tried before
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
| Wake-up, completion to dispatch | at most 9 cycles | 5 for one task; 9 for five woken at once of any types, R17, five woken behind a starved task, R28 and R30; **11** for an urgent task with an older starved task ahead of five woken (R40), **10** in five other listed cases (open); attempt 3, not kept, gave 10 in these and 23 for a task displaced twice | bench `+test=wakeup`, 42aa813, `runs/wakeup-2.rst`, `runs/wakeup-3.rst`, `runs/wakeup-e4.rst` |
| Dependency row written in the admitting cycle | assertion | holds in every run with assertions compiled in | RTL assertion in `depcheck`, d96219c |
| Setup at SS, 0.63 V, 100 C | no negative slack | **-128.7 ps** at sign-off of route-7, the release run (1,643 endpoints, -59.1 ns; worst from `disp_ready[3]` into a dispatcher link FIFO), +15.8 ps at TT; -155.1 ps before the ECO (route-6); -80.0 ps placed with ideal clocks (bound -51 ps); route-8 (RTL of 42aa813): -188.5 ps (1,912 endpoints, -96.8 ns), -35.5 ps placed; route-9 (route-8's tree, resistance-aware global route): **-105.2 ps** (1,427 endpoints, -43.2 ns); route-10 (present RTL): -166.8 ps (2,190 endpoints, -130.4 ns), -115.1 ps placed | `runs/route-7`, ee85a6e; `runs/route-8`, 46e2368; `runs/route-9`, 6d289e0; `runs/route-10`, 4260f77; `runs/route-6`, `runs/synth-timing-1` |
| Hold at SS and FF | no negative slack | +2.1 ps at SS; **-24.0 ps** at TT and **-39.5 ps** at FF at sign-off of route-7, in both modes, on scan inputs inside `u_depcheck` (194 endpoints at FF, against 1,375 before the ECO); -7.6, -14.6 and -33.8 ps at SS, TT and FF in the ECO run eco-9 on route-7's database, whose parasitics reach every corner; route-8: -15.0, -31.2 and -55.5 ps; route-9: -1.2, -20.6 and -35.5 ps (284 endpoints at FF, SI pins in `u_depcheck`); route-10: -42.9, -34.7 and -33.5 ps (163 endpoints at FF, SI pins in `u_pe_table`) | `runs/route-7`, `runs/cts-7`, `runs/route-8`, `runs/route-9` |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDCs of both modes | `constraints/` |
| Port budgets | north 460/410 ps, east 660 ps, south 3.5 ns | in the SDCs; early sign-off passes | `signoff --early` in CI |
| SLVT share | at most 35% of cells | 8.4% in the final layout | `scripts/check_vt.py`, `runs/route-7` |
| Insertion, PLL output to port registers | at most 350 ps | 346.3 ps at SS, 228.5 ps at FF on extracted parasitics of route-7, with the trunk, hub and spine nets on M6-M7; **355.7 ps** at SS in route-8 (346.1 ps on the tree stage's estimate), **360.5 ps** in route-9 on the same tree; **358.7 ps** in route-10 | `scripts/check_clock.tcl`, `runs/route-7`, `runs/route-8`, `runs/cts-6`, attempts `runs/cts-2` to `cts-6` |
| Clock pin slew at TT | at most 60 ps at every register | **102.7 ps**, 745 of 14,941 pins over, on clock-gate copies of up to 22 registers; copies bounded to 20 registers and 35 um read 55.0 ps on a global route of the tree but cost 68.8 ps of setup at the global route of a closing run (attempt 1, stopped there); with gates on one net bounded as well, 36.1 ps (attempt 2, TT slew not measured); in an ECO on route-7's database, split gates 78.3 ps at 41 pins (eco-8, timing worse) and gates resized to ICGx8DC 87.6 ps at 51 pins (eco-9, setup -136.8 ps); in the closing run route-8, **149.5 ps at 38 pins**; route-9 149.8 ps at 26 pins; route-10 109.2 ps at 68 pins | `signoff` clocks, `runs/route-7`, `runs/cts-7`, `runs/eco-8`, `runs/eco-9` |
| Data slew | at most 320 ps | **9 pins over at SS** (324.9 ps), none at FF; 119 and 17 before the ECO; route-8: 17 at SS (329.2 ps), 9 at FF; route-9: 26 at SS (338.0 ps), none at FF; route-10: 12 at SS (341.8 ps), none at FF | `signoff` electrical, `runs/route-7` |
| Power at the bench's workload | reported | 88.2 mW at TT, of which SRAMs and PLL 69.6 mW | `signoff` power, `runs/route-7` |
| Port registers on one edge | sign-off's band, 50.9 ps | 21.9 ps at SS, 18.9 ps at FF | `signoff` clocks, `runs/route-7` |
| Utilization | 52% | core sized for 52% from the synthesized area | `scripts/check_floorplan.py` in CI |
| Static IR drop | at most 2% on each supply | 1.15% (8.04 mV) on VSS, the worst supply, at 88.2 mW | `signoff` ir, `runs/route-7` |
| PLL keep-out, ref_clk within 20 um | halo 6 um, no M1 to M7 wires | no cell or foreign wire in the keep-out, ref_clk 11.3 um from REFCLK in the final layout | `scripts/check_floorplan.py`, `runs/route-7` |
| Scan | eight chains, full scan | eight chains of 1,864 flops shift with no wrong bit on the final netlist of route-7, by the script of e9ca57f; the run's own check failed on its eight-buffer tracing bound | `scripts/scan_shift.sh`, `runs/route-7` |
| Routing, DRC, LVS | clean | 0 router violations in the route stage and again in the ECO's route (56 and 53 min at 12 threads), 0 DRC violations on sign-off's windows, LVS clean (metal and vias traced, no device deck in the kit) | `signoff`, `runs/route-7` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 7 and 93 have no port effect (reasons under open items) | `signoff --only mutants` in CI |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | `signoff --only coverage` in CI |
| Cells | about 50,000 planned | 85,226 at synthesis of 42aa813 (84,417 for d96219c, the RTL of every layout); the window stays at 32 for throughput | `runs/wakeup-2`, `runs/wakeup-e4` |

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
bad input. A clean clone at f6b6f9c passed it in 10 minutes with
`NUM_CORES=3` on the machine of route-6; the earlier machine took about
35, mostly synthesis and global placement of 84,000 cells beside the
mutant runs.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow/results/asap7/tsu/base` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | stages after placement, each from the database before it |
| `make cts-repair` | timing repair against the built tree alone, on the tree stage's database |
| `make eco` | repair on extracted parasitics of the routed database, then a detailed route of every net (`flow/eco.tcl`); `ECO_ROUNDS=2` adds a round that routes only the nets it changes, which has not yet run to its end (`runs/eco-10.rst`) |
| `make regrid` | the present power grid rebuilt on a later stage's database (`REGRID_ODB`, `REGRID_SDC`) |
| `make tree-clock-check` | the clock check on a global route of the tree stage's database (`scripts/tree_grt.tcl`) |
| `make signoff` | the block from a clean checkout to GDS with the ECO stage, then `signoff run signoff/tsu.toml --record`, the layout checks and the scan shift: 3 h 38 min at 12 threads for route-7, of which 1 h 36 min to the routed database, 1 h 42 min for the ECO (its detailed route 53 min, 42.9 GB at its peak) and 13 min for the sign-off run; 5 h 2 min for route-8, of which 2 h 1 min for the ECO (its detailed route 45 GB at its peak); 5 h 6 min for route-10 |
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
- `doc/release-1.0.rst`: release notes of release 1.0
- `runs/index.rst`: the run table and a record of each run that decided something

## Open items

- Timing: route-7, the release run, misses setup by 128.7 ps at SS (1,643
  endpoints, in the dependency matrix's wake-up logic and on the east
  inputs into the dispatcher's link FIFOs, one of them through a hold
  buffer of the ECO) and hold by 24.0 ps at TT and 39.5 ps at FF on scan
  inputs inside `u_depcheck` (`runs/route-7.rst`). No synthesis variant
  reaches the placement bound of -51 ps (`runs/synth-timing-1.rst`). On
  route-7 every failing register-to-register path captures earlier than it
  launches, by 43 ps on average, across 18 to 28 cells; useful skew in the
  ECO gained 12 ps of the worst slack on an estimate and was not run
  through a layout (`runs/eco-8.rst`). The rest needs fewer logic levels
  between the completion and the ready bits.
- ECO: `flow/eco.tcl` converges on this block now that it routes every net
  again on its guides. It read its extracted parasitics into the slow
  corner alone, so its hold repair at FF worked on the global route's
  estimate (route-7's worst scan link read -3.0 ps there against -39.5 ps
  at sign-off); it now reads them for every corner, and pads each scan
  input once, at its worst slack, ahead of hold repair (`runs/eco-8.rst`).
  Splitting the slow clock gates in the ECO (run eco-8) cut the TT clock
  pin slew to 41 pins but needed a global route from scratch, whose clock
  nets came out slower, and eco-8's timing was worse than route-7's; the
  ECO resizes those gates in place instead (run eco-9). None of this has
  been through a closing run.
- Clock: insertion meets its limit (346.3 ps at SS). Clock pin slew at TT
  reaches 102.7 ps against 60 ps at 745 register clock pins, on clock-gate
  copies of up to 22 registers spread over up to 99 um. Bounding the copies
  to 20 registers and 35 um read 55.0 ps on a global route of the tree, but
  a closing run with it read 68.8 ps worse setup at its global route, with
  up to 105 gates raised onto one region net (`runs/cts-7.rst`). Bounding
  the gates on one net as well (`CLOCK_GATE_NET_GATES=24`, off by default)
  won back half of that (-170.6 against -134.5 ps after the global route's
  repair); its TT slew was not measured (attempt 2).
- Data slew: 9 pins over 320 ps at SS, worst 324.9 ps, after the ECO's
  design repair.
- Wake-up (three attempts made, `runs/wakeup-2.rst`, `runs/wakeup-3.rst`):
  attempt 3 answered R39 to R42 and the review that followed it, but its
  RTL placed at -146.4 ps against -35.5 ps for attempt 2 and a task
  displaced twice behind later bursts left in 23 cycles, so it was not
  kept. Under attempt 2, the RTL here, an urgent task takes the
  older starved tasks with it ahead of a burst (11 cycles, R40); a task
  woken long before that waits for a PE goes ahead of a new burst (R39), a
  stale completion costs the selection of its cycle when the task that E1
  would select, with every tag of that cycle taken as a completion, is
  ready only through a stale tag (R41), and a task admitted in its
  producer's completion cycle is not woken (R42), each 10 cycles; six
  woken at once and bursts back to back against a ready task also take
  10. Six of one type woken at once are bound by the one link a type; for mixed types the review of attempt 3
  showed that one selection a cycle in E1, kept for timing, sets the bound,
  not the macros (R49), and the specification now says so.
- Mutants: two survivors have no test, because neither changes the ports.
  7 (bit 6 of the free-mask write data stuck at 1) leaves a slot marked
  free in a row that is read again only after the PE's completion has set
  its pending-free flag, and that read is replaced by an all-free row by
  the bypass or preceded by an all-free write (`doc/pipeline.rst`, slot
  placement). 93 (intake `stage_load` equal to the arrival) loads the
  staging register also when the arrival drains directly, while the stage
  stays empty and unread; the two differ only on an overrun of the staging
  register, which the intake's ready logic rules out and the RTL assertion
  on overrun checks in every bench run. Neither argument is a proof that
  the repository runs. Mutant 19 (free-mask read clock tied off) is caught
  by the `loop` test since the macro model's read register powers up
  undefined (random in a two-state simulator), as a macro's output does;
  with the former all-ones start it equalled a free row. Mutant 90
  (`pe_enable` reload) is caught by the `fence` test since the interface
  gives the latency from a `PE_ENABLE` write to the new mask.
- With every flop started at random (Verilator's `+verilator+rand+reset+2`),
  every bench test stops on the retire assertion "task sent to a PE that
  is still running one" at the first core edge, where `rst` is still 0
  because `logic_rst` and `core_run_late` have no reset. The ports are held
  by `port_rst` and the logic resets at the next edge, so the ports are not
  affected, but the assertions judge random state on that edge. Sign-off's
  bench starts from zeros and from all ones only, which does not show it.
  The mutant runs also start the memories at all ones, equal to a swept
  free mask, so a fault in the sweep would be hidden there.
- eco-9's layout, judged later with every group, has one DRC marker
  (V1.S.2, corner spacing of two V1 vias with M2 end-caps) in sign-off's
  89 windows, which the detailed router does not check; route-7, the
  release, passed the same windows (`runs/eco-9.rst`).
- Every other open item is a row of `signoff/pending`.
