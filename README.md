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

![placement of run rtl-timing-3, registers coloured by unit](runs/rtl-timing-3.png)

**The design is not signed off.** The RTL is complete at full size and passes
its testbench and mutant checks, but setup at placement still misses the
period by 493 ps after three RTL attempts, no database has been routed yet,
and so no full `signoff` run has been made. Every open item is listed in
`signoff/pending`. The picture shows the placement of run `rtl-timing-3`,
with the dependency matrix (red) far from the east completion registers.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, 64-cycle tasks | at least 0.43 tasks a cycle | 0.444 | bench `+test=workload`, 968bb5e |
| Window entries | 24 to 48 | 32 | bench `+test=workload`, 968bb5e |
| Wake-up, completion to dispatch | at most 9 cycles | 6 for one task, 9 for four woken at once, **10** for five woken at once (open) | bench `+test=wakeup`, 968bb5e |
| Dependency row written in the admitting cycle | assertion | holds in every run with assertions compiled in | RTL assertion in `depcheck`, b3029c2 |
| Setup at SS, 0.63 V, 100 C | no negative slack | **-493 ps** at placement (ideal clocks), bound for placement -51 ps | `runs/rtl-timing-3`, b3029c2 |
| Hold at SS and FF | no negative slack | not run (no routed database) | |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDCs of both modes | `constraints/` |
| Port budgets | north 460/410 ps, east 660 ps, south 3.5 ns | in the SDCs; early sign-off passes | `signoff --early`, f0b1249 |
| SLVT share | at most 35% of cells | 0% (the flow uses LVT and RVT) | `scripts/check_vt.py` on a trial tree |
| Insertion, PLL output to port registers | at most 350 ps | **392.6 ps** at SS in a trial tree (open) | `scripts/check_clock.tcl`, CI placement of 869259c |
| Utilization | 52% | 51.9% | `scripts/check_floorplan.py`, `place-1` |
| Static IR drop | at most 2% on each supply | not run by `signoff`; the flow's own analysis on a global-route trial gave 1.44% on VDD | |
| PLL keep-out, ref_clk within 20 um | halo 6 um, no M1 to M7 wires | halo and blockages in place; ref_clk 11.3 um from REFCLK | `scripts/check_floorplan.py` |
| Scan | eight chains, full scan | eight chains of 1,603 and 1,604 flops; shift simulation passes on the placed netlist | `scripts/scan_shift.sh` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants`, 968bb5e |
| Coverage | 90% of lines and branches | 99.8% and 99.6% | `signoff --only coverage`, 192222c |
| Cells | about 50,000 planned | 83,810 at synthesis; the window stays at 32 for throughput | `runs/rtl-timing-3` |

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; required),
OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout
and Python 3. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/tsu.toml --only lock,design,bench,mutants`, the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections and the
floorplan rules of `scripts/check_floorplan.py`), `signoff run --early` on
the placed database, the four-state reset check, the PLL view check and the
reference model's self-test, and shows each project check failing on its
bad input.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow/results/asap7/tsu/base` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | stages after placement, each from the database before it |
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

- Setup timing: the E1 and admission paths start at the east completion
  registers, and the wire to the matrix costs 400 to 500 ps at placement
  (`runs/rtl-timing-3`, `runs/floorplan-4`). The next step is a placement
  region for the matrix near the east ports, which needs hierarchical
  synthesis, then detailed routing and the full sign-off.
- Wake-up of five tasks woken by one completion takes 10 cycles, since E1
  selects one task a cycle (`doc/design_review.rst`, R13 and R17).
- RTL freeze has not been declared.
