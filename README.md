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
run 29 (`runs/17_hold_margin_and_clean_run.rst`): `make signoff
NUM_CORES=12` from a clean checkout of commit `924c072` with an empty
build folder, in one sitting, with the pending list of `ef57133` merged
into the checkout before its sign-off (the list is read by no stage).
Run 29 was stopped by hand at 12:20, 354 minutes in, while sign-off's
`clocks` check was in its last mode and corner, to land within its working
session: every other check and every own check had ended, but sign-off wrote
no verdict and no `--record`, so the `xce` rows of `runs/signoff.csv` are
still run 26's, the clock figures below are run 28's on a byte-identical
final database, and the ECO revision's figures are still run 23's. Paths and power that touch the SRAMs rest on their typical-only
views and are estimates. Nothing is signed off: sign-off's verdict for
`xce` in run 28 (slack, electrical, LVS, DRC, routing, clocks, structure
on the same database) and run 29 (all but `clocks`) has every miss on a
pending row: routing, DRC, clocks (port skew), power and IR, and the own
checks `sram_clock` and `port_clock`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lines per cycle on TLB hits (`bench_lines_per_cycle`) | >= 0.993 | 0.9991 | `test=workload`, latency 16 = depth |
| Hit latency, sequencer to AR (`bench_hit_latency_cycles`) | <= 5 | 5 | `test=workload` |
| Walk step, PTE to next PTE read (`bench_walk_step_cycles`) | <= 6 | 5 | `test=walks` |
| Read tracker depths 32 and 48 at latency = depth | >= 0.993 | 0.9991 at both | `make depths`, run 29 |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.3% of branches | sign-off, run 29 |
| Mutants | 26/30 and 14/20 | 30/30 and 19/20 | sign-off, run 29 |
| Setup slack, every mode and corner | >= 0 | +5.7 ps at SS in func and capture (after three threshold swaps on the walk-cache address path); +216.6 ps at TT, +254.9 ps at FF; shift +523.0 ps at SS | sign-off, run 29 |
| Hold slack, every mode and corner | >= 0 | +1.8 ps at FF, +6.0 ps at TT, +10.6 ps at SS, in every mode | sign-off, run 29 |
| Clock-pin slew at TT | <= 60 ps | within the limit at every clock pin | sign-off `clocks`, run 28 (same database bytes as run 29) |
| Port registers against the mean clock arrival | 5% of the period (58.8 ps) | -29.6 to +58.9 ps at SS (one register over: `u_datapath.u_axi_rd.buffer_wdata[147]`), -18.2 to +52.7 ps at FF | sign-off `clocks`, run 28, and `scripts/port_clock.tcl`, run 29 (open) |
| SRAM clock advance (R8) | 45 to 100 ps | 2 of 26 pins outside: 42.4 and 42.3 ps at FF (slice 4); 54.8 to 97.1 ps at SS over all 26 | `scripts/sram_clock_advance.tcl`, run 29 (open) |
| Interface slack, base budgets (AXI in, out; command in, out; completion in, out) | >= 0 | +121.1, +185.4; +164.3, +491.0; +174.6, +423.0 ps | `scripts/port_slack.tcl`, run 29 |
| Interface slack, ECO budgets | >= 0 for the ECO | +3.1, +67.4; +44.3, +371.0; +54.6, +303.0 ps | `scripts/port_slack.tcl`, run 29 |
| Global route overflow | 0 | 0 (20.9% of the tracks used) | run 29 |
| Detailed routing | no violation | router: 0 after the ECO stage's sixth pass, 4 after the repair route; its own checker: 1,010 markers; sign-off's routing check: 32 corner-spacing markers (8 M2, 24 M3) | run 29 (open) |
| DRC | no class beyond a stock block's | 8 M3 corner-to-corner errors (M3.S.6), which stock blocks do not have | sign-off, run 29 (open) |
| LVS | clean | clean | sign-off, run 29 |
| Antennas | clean | clean (the kit has no antenna rules) | sign-off, run 29 |
| Electrical (slew, capacitance) | Liberty and SDC limits | pass | sign-off, run 29 |
| Netlist structure | no multiple drivers | none | sign-off, run 29 |
| Power, workload | reported | not run: the command refuses the locked `macro_mw`; 100.6 mW on the IR basis by `make ir-drop` (standard cells 32.8, macros 67.8; estimate) | run 29 |
| Static IR drop | <= 2% | not run by the command; 1.46% VDD (9.20 mV at 237.7, 167.7 um), 1.43% VSS by `make ir-drop` (estimate) | run 29 |
| Utilization (cells, taps and macros over the core) | 52% +- 2 | 51.8% | `scripts/cell_mix.tcl`, run 29 |
| Outline | 340.2 x 170.1 um | 340.2 x 170.1 um (57,868 um2) | goal, run 29 |
| Standard cells | about 67,000 after synthesis (ceiling 100,000) | 67,228 after synthesis, 82,200 in the final database | sign-off and `scripts/cell_mix.tcl`, run 29 |
| Hold cells | reported | 8,782 (8,722 from global route, 60 from the ECO stage); 14 registers took their regular-threshold twin for hold | ECO stage and threshold-swap reports, run 29 |
| SLVT share | <= 32% | 0% | `scripts/cell_mix.tcl`, run 29 |
| Scan chains | 16, balanced | 15 x 1,154 to 1,155 on `clk`, 200 on `apb_pclk`; all 16 shift through | `scripts/scan_shift.sh`, run 29 |
| Netlist checks (gatesim, equiv, rtl, crossings) | pass | pass | sign-off, run 29 |

Against run 26 (the ECO stage's hold margin at 10 ps, record 16), run 29
routes 614 nets again after the ECO stage instead of 3,901, its repair
route runs to its end, and the deck's errors fall from 297 to 8 and the
routing markers from 795 to 32, each between a wire that the ECO stage or
its repair route drew and a held wire, which the router of the held route
does not check for corner spacing. The stage's own mend gives nine AXI
read data inputs a hold cell, so hold is met (+1.8 ps at FF) with 60 hold
cells from the stage instead of 626, and the AXI inputs now meet the ECO
budgets (+3.1 ps, was -2.3). One check that passed in run 26 misses: one
AXI read data register lies 58.9 ps after the mean clock arrival at SS,
0.1 ps over the limit, as the mean moved 2.4 ps earlier.

The ECO revision `xce_eco` (command and completion links on the south
edge, ECO budgets), built and signed off inside run 23's `make signoff` on
release 1.0's routed base; it has not been built on the current flow
(run 28's build of it is in record 17):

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
  revisions with `--record`, every own check, and the hand-off views of both
  revisions (`make views check-views`); SIGNOFF OPEN for both, every miss
  on the pending list (record 14).
- A clean `make signoff` of the current flow (run 29, commit `924c072`,
  record 17): every stage from synthesis to GDS in one sitting (282
  minutes on 12 threads), every own check and every sign-off check but
  `clocks`, which was stopped in its last mode and corner (see above); no
  verdict was written.
- Setup and hold in every mode and corner, electrical limits and LVS
  (run 29: setup +5.7 ps at SS, hold +1.8 ps at FF): threshold swaps after
  routing (`flow/threshold_swap.tcl`, the base's last stage, which changes
  no wire) close setup on the walk-cache address path, move two SRAM clock
  buffers into their window and raise hold by swapping launching registers
  to their regular-threshold twins (14 in run 29); the ECO stage repairs
  hold at a 5 ps margin and no setup (its clones had broken the slew
  limit); its held wires keep the router's patches (`flow/held_route.tcl`),
  which the wire path iterator had hidden from the router. Clock-pin slew,
  structure, the netlist checks (equiv, rtl, gatesim, crossings),
  placement, grid, macros, constraints and antennas pass; all 16 scan
  chains shift through; the own IR check reads 1.46% (estimate).
- The routed-database ECO stage routes only the nets that it changed, with
  the others held, in minutes instead of a whole-die route; the I/O ECO
  routes the same way.
- The I/O ECO revision `xce_eco` on release 1.0's base: its own checks
  (change count 0.44%, pin sides, ECO budgets) and their fault cases pass,
  and sign-off's `frozen` (7 of 7), `equiv`, `bench`, `clocks` and hold
  pass (run 23).

Open (each in `signoff/pending` with its figure and reason, from run 29):
- Routing and DRC: 8 M3 corner-to-corner errors (M3.S.6) and 32
  corner-spacing routing markers (8 on M2, 24 on M3), each between a wire
  that the ECO stage or its repair route drew and a wire that they held as
  special wiring, which the router of the held route does not check for
  corner spacing. Three runs have narrowed it (held patches in run 26,
  hold margin 0 ps in run 27 and 5 ps in run 29: 297 errors to 8); the
  held route itself has not been changed.
- Port-register skew: `u_datapath.u_axi_rd.buffer_wdata[147]`, the latest
  register of the design, lies 58.9 ps after the mean at SS against 58.8
  ps (sign-off's `clocks` and `scripts/port_clock.tcl`); it was 58.0 ps in
  run 26. The tree's port-leaf pass delays early port leaves but has no
  step for late ones, and no stage after routing checks the skew. No fix
  has run yet.
- SRAM clock advance: slice 4 at 42.4 and 42.3 ps at FF (2 of 26 pins),
  under the window since the ECO stage's tap move of slice 5 onto the
  buffer above slice 4's tap, whose added load the stage's prediction
  leaves out; slice 4's buffer is low-threshold already, so no swap
  reaches it.
- Power and IR drop: the command refuses the locked `macro_mw` entry of
  0.0 mW for the 64x64 slices (signoff 1.6d, tried again before run 29),
  so neither runs; `make ir-drop` (`scripts/ir_drop.tcl`) stands in on the
  limits' basis and is an estimate. Before its refusal the command wrote its
  per-instance power for run 19: each 256x128 at 2.417 to 2.421 mW of
  Liberty power (3.017 to 3.021 mW on the IR basis, none under 3.0 mW),
  each 64x64 at 4.71 to 4.79 mW, 76.4 mW in all at SS for the workload.
- The ECO revision has not been built and signed off on the current flow:
  run 29 was stopped before the I/O ECO, and run 28's build of it
  was stopped by the kernel's memory limit in its route check. Its
  pending rows (routing, DRC, clocks, power, IR) are expectations from
  the base's.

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
| `make signoff` | every stage to GDS, the whole sign-off run with `--record` and the project's own checks on the routed database, then the ECO revision: its build, sign-off and own checks; prints its run time. Run 29 (12 threads, clean checkout, beside trials and a CI run for its first four hours): synthesis to placement 10 minutes, the tree 15, global route 68 (most of it one-thread hold repair), detailed route 140 (run 23 alone: 110, 37.7 GB at peak), the routed-database ECO stage 22 (30 GB), route check and repair 21, threshold swaps 6, the base's sign-off with the own checks over 71 (10 jobs; stopped in `clocks`, which alone took 53 minutes in run 28); run 23 (release 1.0) took 26 more minutes for the ECO revision and 42 for its sign-off. Stages that need over 30 GB each must not run side by side on a 48 GB machine |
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
