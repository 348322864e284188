# Oneonta-XCE cross-guest copy engine

`xce` is the copy engine of a virtualized server CPU. It copies a range of one
guest's virtual memory into another guest's for the hypervisor, translating
both sides through two-dimensional guest and nested page walks, reading over
one AXI4 manager with 512-bit data, rotating and merging each source line into
destination alignment, and writing with byte strobes on the head and tail
lines. A fault on either side stops the copy precisely and is reported with a
checkpoint that software resumes from. The block is SystemVerilog, implemented
flat in ASAP7 at 850 MHz with 18 SRAM macros.

![Routed layout of xce](runs/xce_routed.png)

The routed layout of run 21 (`make image`), signal and supply wiring by
layer: M7 straps upright in red, M6 across in blue, M2 to M5 below. The ten
256x128 translator macros stand along the south edge and the eight
line-buffer slices under the AXI data pins on the north edge, where only
the upper layers cross them.

## Targets and results

The table gives each target against its measured figure and the run that
produced it. Figures come from commit `8aa58dc` (RTL and bench) and from
run 23 (`runs/14_release_run.rst`), the run of release 1.0: a clean checkout
of commit `a4266eb` with an empty build folder, built and signed off by
`make signoff NUM_CORES=12` in one sitting (312 minutes, sign-off on 10
jobs), then `make views check-views`. Its figures equal run 21's at commit
`bf987ad` (record 13) in every place where both were read. Paths and power
that touch the SRAMs rest on their typical-only views and are estimates.
Nothing is signed off: sign-off's verdict was SIGNOFF OPEN for both
revisions, every miss standing in `signoff/pending`. The ECO revision
`xce_eco` is given after the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lines per cycle on TLB hits (`bench_lines_per_cycle`) | >= 0.993 | 0.9991 | `test=workload`, latency 16 = depth |
| Hit latency, sequencer to AR (`bench_hit_latency_cycles`) | <= 5 | 5 | `test=workload` |
| Walk step, PTE to next PTE read (`bench_walk_step_cycles`) | <= 6 | 5 | `test=walks` |
| Read tracker depths 32 and 48 at latency = depth | >= 0.993 | 0.9991 at both | `make depths`, run 23 |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.3% of branches | sign-off, run 23 |
| Mutants | 26/30 and 14/20 | 30/30 and 19/20 | sign-off, run 23 |
| Setup slack, every mode and corner | >= 0 | -25.5 ps at SS in func and capture (3 endpoints, TNS -28.8 ps, addresses of `u_xlate_src.u_walk_cache.u_ram`); +213.8 ps at TT, +253.3 ps at FF | sign-off, run 23 (open) |
| Hold slack, every mode and corner | >= 0 | +0.5 ps at FF, +1.9 ps at SS, +3.5 ps at TT | sign-off, run 23 |
| Clock-pin slew at TT | <= 60 ps | within the limit at every clock pin | sign-off `clocks`, run 23 |
| Port registers against the mean clock arrival | 5% of the period (58.8 ps) | -35.8 to +54.9 ps at SS | sign-off and `scripts/port_clock.tcl`, run 23 |
| SRAM clock advance (R8) | 45 to 100 ps | 5 of 26 pins outside: 102.8 to 104.4 ps at SS (slice 6, `u_xlate_dst` way 3), 41.3 to 41.4 ps at FF (slice 4) | `scripts/sram_clock_advance.tcl`, run 23 (open) |
| Interface slack, base budgets (AXI in, out; command; completion) | >= 0 | +134.6, +188.5; +163.4; +175.3 ps | `scripts/port_slack.tcl`, run 23 |
| Interface slack, ECO budgets | >= 0 | +16.6, +70.5; +43.4; +55.3 ps | `scripts/port_slack.tcl`, run 23 |
| Global route overflow | 0 | 0 (20.9% of the tracks used) | run 23 |
| Detailed routing | no violation | router: 0 after the ECO stage's seventh pass; its own checker: 1,975 markers; sign-off's routing check: 1,075 markers | run 23 (open) |
| DRC | no class beyond a stock block's | 61 M2 and 240 M3 corner-to-corner, 20 M4 spacing errors | sign-off, run 23 (open) |
| LVS | clean | 1 short between two rotator entry clock nets | sign-off, run 23 (open) |
| Antennas | clean | clean (the kit has no antenna rules) | sign-off, run 23 |
| Electrical (slew, capacitance) | Liberty and SDC limits | slew up to 0.379 ns at 8 pins (limit 0.32), at inputs of cells that setup repair cloned | sign-off, run 23 (open) |
| Netlist structure | no multiple drivers | none | sign-off, run 23 |
| Power, workload | reported | not run: the command refuses the locked `macro_mw`; 100.7 mW on the IR basis by `make ir-drop` (standard cells 32.9, macros 67.8; estimate) | run 23 |
| Static IR drop | <= 2% | not run by the command; 1.46% VDD (9.21 mV at 237.7, 167.7 um), 1.44% VSS by `make ir-drop` (estimate) | run 23 |
| Utilization (cells, taps and macros over the core) | 52% +- 2 | 51.9% | `scripts/cell_mix.tcl`, run 23 |
| Outline | 340.2 x 170.1 um | 340.2 x 170.1 um (57,868 um2) | goal, run 23 |
| Standard cells | about 67,000 after synthesis (ceiling 100,000) | 67,228 after synthesis, 82,770 placed | sign-off and `scripts/cell_mix.tcl`, run 23 |
| Hold cells | reported | 9,350 (8,722 from global route, 628 from the ECO stage) | ECO stage report, run 23 |
| SLVT share | <= 32% | 0% | `scripts/cell_mix.tcl`, run 23 |
| Scan chains | 16, balanced | 15 x 1,154 to 1,155 on `clk`, 200 on `apb_pclk`; all 16 shift through | `scripts/scan_shift.sh`, run 23 |
| Netlist checks (gatesim, equiv, rtl, crossings) | pass | pass | sign-off, run 23 |

Run 21's sign-off at commit `058d39c`, before the ECO stage's margins and
route check (record 13), read setup -25.8 ps at SS, hold -2.8 ps at FF, one
port register 0.1 ps over its 58.8 ps, 43 deck errors, 167 routing markers,
and no electrical, LVS or structure miss. The margins cleared hold and the
port register, but the setup repair's clones broke the slew limit at 8
pins, the four times larger reroute drew more corner-spacing errors against
the held wires, and setup at SS did not move.

The ECO revision `xce_eco` (command and completion links on the south
edge, ECO budgets), built and signed off inside run 23's `make signoff` on
its routed base:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, resized or moved | <= 3% of the base's instances | 365 (3 added, 12 resized, 350 moved), 0.44% | `scripts/check_eco_changes.tcl`, run 23 |
| Clock tree, SRAMs, registers, outline | unchanged | unchanged (`frozen` 7 of 7) | sign-off, run 23 |
| Equivalence to the frozen RTL | equivalent | pass | sign-off `equiv`, run 23 |
| Link pins on the south edge, pin order | as `eco/pin_order.txt` | pass: every one of 1,589 pins on its side, the links on the south edge | `scripts/check_floorplan.tcl`, run 23 |
| Ports on the ECO budgets (765 and 590 ps, APB 2.0 ns) | every AXI, command and completion port in every mode | pass: 1,466 ports in each of 9 mode and corner constraint sets | `scripts/check_eco_budgets.py`, run 23 |
| Link-port paths after routing | >= 0 | setup >= +29.7 ps, hold >= +1.8 ps (flow's extraction) | ECO report, run 23 |
| Setup slack, every mode and corner | >= 0 | -25.3 ps at SS in func and capture (3 endpoints, the base's walk-cache path); +96.2 ps at TT, +135.6 ps at FF | sign-off, run 23 (open) |
| Hold slack | >= 0 | +0.5 ps at FF, +1.9 ps at SS, +3.5 ps at TT | sign-off, run 23 |
| Lines per cycle on TLB hits | >= 0.993 | 0.9991 | sign-off `bench`, run 23 |
| Routing, DRC, LVS | clean | router: 0 violations; sign-off's routing check: 1,192 markers; DRC 69 M2 and 265 M3 corner-to-corner, 20 M4 spacing (the base's and 33 more at the ECO's new wires); LVS: the base's one short | sign-off, run 23 (open) |
| Electrical | limits | the base's 8 slew pins | sign-off, run 23 (open) |
| Clocks | limits | pass, 24 of 24 items (clock-pin slew and port-register skew among them) | sign-off, run 23 |

The ECO took 26 minutes on 12 threads, and its sign-off 42 more: the
base's extraction, the pin move and port-logic re-placement (12 resized, 350 moved, 3 added), a held route
of 829 nets (router 0 violations after its sixth pass, 13 GB), the route
check (2,078 markers, the base's among them) and its repair, which stopped
on the same DRT-1231 as the base's, fill and GDS.

The standard cell count is about 34% over the first 50,000 estimate after
synthesis, and the tree and hold cells add about 14,000 more. Most of
the logic lies in the 64-step rotator queue, the 512-bit data registers and
the descriptor queue. The read tracker depth moves the size by about 1%, and
16 was chosen as nearest the estimate (specification, section 10).

The global-route congestion map of run 21 (`make image`; macro areas read
full because their obstructions count as use; no tile over capacity):

![Global-route congestion of run 21](runs/xce_congestion.png)

## Status

Closed:
- Specification (`doc/spec.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), verification plan (`doc/verification.rst`) and
  integration notes.
- Protocol models (`make model`), both passing, with six broken variants that
  fail as they must.
- Full RTL at size, with its own SRAM models.
- Self-checking top-level testbench written from the specification, twelve
  runs, all passing from zero, all-ones and random start states; coverage and
  mutants pass their bars. Unit benches, the four-state reset simulation and
  the reference model's self-test pass.
- Constraints for `func`, `shift` and `capture`, with `[[crossing]]` entries
  for every crossing and reasons for the fixed AXI fields and unused bus bits.
- The flow's own stages from synthesis to GDS, each saved as a database and
  redone only when its inputs' content changes: scan chains stitched by
  location, clock gates split and balanced, SRAM clock taps, global routing
  without overflow, detailed routing, fill and the GDS.
- Release 1.0: `make signoff` from a clean checkout in one sitting (run 23,
  commit `a4266eb`, 312 minutes on 12 threads), the whole sign-off of both
  revisions with `--record` (`runs/signoff.csv`), every own check, and the
  hand-off views of both revisions (`make views check-views`). Sign-off's
  verdict is SIGNOFF OPEN for both: every miss stands on the pending list.
  Setup at TT and FF, hold in every mode and corner, clock-pin slew,
  port-register skew, structure, the netlist checks (equiv, rtl, gatesim,
  crossings), placement, grid, macros, constraints and antennas pass; all 16
  scan chains shift through; the own IR check reads 1.46% (estimate).
- The routed-database ECO stage routes only the nets that it changed, with
  the others held (`flow/held_route.tcl`), in minutes instead of a whole-die
  route; the I/O ECO routes the same way.
- The I/O ECO revision `xce_eco`: its own checks (change count 0.44%, pin
  sides, ECO budgets) and their fault cases pass, and sign-off's `frozen`
  (7 of 7), `equiv`, `bench`, `clocks` and hold pass.

Since release 1.0 (not yet in a `make signoff` run):
- Threshold swaps on the routed database (`flow/threshold_swap.tcl`, the
  base's last stage): SRAM clock buffers outside their window, the last
  setup misses and slew drivers take their threshold twins, which change no
  wire. On run 21's final database (the same as run 23's) two SRAM clock
  buffers and four cells on the walk-cache path were swapped, and
  sign-off's `slack` passed every setup and hold item in every mode and
  corner (+9.4 ps at SS in func and capture, hold +0.5 ps at FF), `clocks`
  passed, DRC and LVS found nothing new, and 2 of 26 SRAM pins stayed
  outside their window (was 5) (`runs/15_threshold_swaps.rst`).
- The routed-database ECO stage no longer repairs setup: its resizer timed
  the nets that it changed without wires, and its clones caused the 8 slew
  pins.

Open (each in `signoff/pending` with its figure and reason, from run 23):
- Routing, DRC and one LVS short: the held route's router does not check
  its new wires against held ones for corner spacing, end-of-line and
  spacing rules, and the route check's repair stops on DRT-1231 at a
  rotator scan-enable pin (records 13 and 14).
- Setup at SS into the source walk cache's address (-25.5 ps). The flow's
  timer on sign-off's parasitics reads the same -25.53 ps; the ECO stage's
  resizer read +15.4 ps after its setup repair because it timed the nets
  that it changed without wires (EST-0027).
- Slew at 8 inputs of gates that the ECO stage's setup repair cloned.
- SRAM clock advance: 5 of 26 pins outside the window after the ECO stage's
  tap moves.
- Power and IR drop: the command refuses the locked `macro_mw` entry of
  0.0 mW for the 64x64 slices (signoff 1.6d, tried again on run 21's
  database), so neither runs; `make ir-drop` (`scripts/ir_drop.tcl`) stands
  in on the limits' basis and is an estimate. Before its refusal the
  command wrote its per-instance power for run 19: each 256x128 at 2.417 to
  2.421 mW of Liberty power (3.017 to 3.021 mW on the IR basis, none under
  3.0 mW), each 64x64 at 4.71 to 4.79 mW, 76.4 mW in all at SS for the
  workload.
- The ECO revision `xce_eco` carries the base's misses (setup at SS, slew,
  the LVS short) and 33 more deck errors and 117 more routing markers at
  its new wires against held ones.

The RTL and the testbench's checks of it are frozen at commit `641f4a4`
(specification, section 1); a later RTL change names its reason in its
commit message and in the specification. None has been made. The planned
size is about 67,000 cells after synthesis (specification, section 10).

## Use

The project needs the tools of its machine: `signoff` (the sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit benches, the reference model's self-test and the four-state reset simulation |
| `make model` | builds and checks the Murphi protocol models (outside CI) |
| `make depths` | the workload at read tracker depths 32 and 48 |
| `make synth floorplan pdn scan place clock_tree global_route route gds` | the flow by stage, each stage saved as a database in `build/xce/` |
| `make ci-flow` | synthesis through placement, the early sign-off and the floorplan check |
| `make signoff` | every stage to GDS, the whole sign-off run with `--record` and the project's own checks on the routed database, then the ECO revision: its build, sign-off and own checks; prints its run time. Run 23 (release 1.0, 12 threads, clean checkout): 312 minutes in all; synthesis to placement 6, the tree 11, global route 45 (most of it one-thread hold repair), detailed route 110 (37.7 GB at peak), the routed-database ECO stage 24 (about 34 GB), route check, repair and fill 6, the base's sign-off with the own checks 39 (10 jobs), the ECO revision 26 to its GDS and 42 of sign-off. Stages that need over 30 GB each must not run side by side on a 48 GB machine |
| `make image` | the placed, routed and congestion pictures in `runs/` |
| `make hold-cells` | hold-repair cells of the final database by the kind of endpoint that they serve |
| `make ir-drop`, `make ir-drop-fault` | the project's static IR drop and power at the feed points, standing in for sign-off's power and ir checks (about 7 minutes) |
| `make views`, `make check-views`, `make check-views-fault` | the hand-off views of both revisions in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode), and their read-back check |
| `make eco`, `make check-eco`, `make check-eco-fault` | the I/O ECO revision `xce_eco` on the base's routed database, in `build/xce_eco/`, and its own checks (change count, pin sides, ECO budgets) |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `tests/` | unit benches, the reset simulation, test inputs in `tests/cases/` |
| `model/` | the reference model and the Murphi protocol models |
| `constraints/` | SDC by clock and interface, for the three modes |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `eco/` | the I/O ECO script and the south-edge pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, verification, integration notes |
| `runs/` | the table of runs, run records and the layout picture |
