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
run 26 (`runs/16_patches_and_hold_swaps.rst`): `make signoff
NUM_CORES=12` at commit `c8ad3b6` in the build folder of run 23, the clean
run of release 1.0 (record 14), whose databases from synthesis to detailed
routing have the content keys of this flow and were reused; the ECO stage,
route check and repair, threshold swaps, GDS, the base's sign-off and every
own check ran. Run 26 was stopped by hand at the I/O ECO after the base's
verdict, so the ECO revision's figures below are still run 23's. No clean
`make signoff` has run since release 1.0. Paths and power that touch the
SRAMs rest on their typical-only views and are estimates. Nothing is
signed off: sign-off's verdict for `xce` was SIGNOFF OPEN, every miss
standing in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lines per cycle on TLB hits (`bench_lines_per_cycle`) | >= 0.993 | 0.9991 | `test=workload`, latency 16 = depth |
| Hit latency, sequencer to AR (`bench_hit_latency_cycles`) | <= 5 | 5 | `test=workload` |
| Walk step, PTE to next PTE read (`bench_walk_step_cycles`) | <= 6 | 5 | `test=walks` |
| Read tracker depths 32 and 48 at latency = depth | >= 0.993 | 0.9991 at both | `make depths`, run 26 |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.3% of branches | sign-off, run 26 |
| Mutants | 26/30 and 14/20 | 30/30 and 19/20 | sign-off, run 26 |
| Setup slack, every mode and corner | >= 0 | +5.2 ps at SS in func and capture (after four threshold swaps on the walk-cache address path); +215.7 ps at TT, +254.6 ps at FF; shift +525.2 ps at SS | sign-off, run 26 |
| Hold slack, every mode and corner | >= 0 | +2.4 ps at FF, +3.6 ps at SS, +4.4 ps at TT, in every mode | sign-off, run 26 |
| Clock-pin slew at TT | <= 60 ps | within the limit at every clock pin | sign-off `clocks`, run 26 |
| Port registers against the mean clock arrival | 5% of the period (58.8 ps) | -29.7 to +58.0 ps at SS, -18.2 to +52.2 ps at FF | sign-off and `scripts/port_clock.tcl`, run 26 |
| SRAM clock advance (R8) | 45 to 100 ps | 2 of 26 pins outside: 42.6 and 42.7 ps at FF (slice 4); 55.1 to 97.0 ps at SS over all 26 | `scripts/sram_clock_advance.tcl`, run 26 (open) |
| Interface slack, base budgets (AXI in, out; command; completion) | >= 0 | +115.7, +186.5; +163.5; +175.3 ps | `scripts/port_slack.tcl`, run 26 |
| Interface slack, ECO budgets | >= 0 for the ECO | -2.3, +68.5; +43.5; +55.3 ps (AXI in: `m_axi_wready` through a hold cell of the ECO stage) | `scripts/port_slack.tcl`, run 26 (open for the ECO) |
| Global route overflow | 0 | 0 (20.9% of the tracks used) | run 23, reused by run 26 |
| Detailed routing | no violation | router: 18 after the ECO stage's eleventh pass (14 end-of-line keep-out, 4 spacing); its own checker: 1,681 markers; sign-off's routing check: 795 markers (785 corner spacing) | run 26 (open) |
| DRC | no class beyond a stock block's | 89 M2 and 208 M3 corner-to-corner errors (M2.S.6, M3.S.6), which stock blocks do not have | sign-off, run 26 (open) |
| LVS | clean | clean | sign-off, run 26 |
| Antennas | clean | clean (the kit has no antenna rules) | sign-off, run 26 |
| Electrical (slew, capacitance) | Liberty and SDC limits | pass | sign-off, run 26 |
| Netlist structure | no multiple drivers | none | sign-off, run 26 |
| Power, workload | reported | not run: the command refuses the locked `macro_mw`; 100.7 mW on the IR basis by `make ir-drop` (standard cells 32.9, macros 67.8; estimate) | run 26 |
| Static IR drop | <= 2% | not run by the command; 1.46% VDD (9.21 mV at 237.7, 167.7 um), 1.44% VSS by `make ir-drop` (estimate) | run 26 |
| Utilization (cells, taps and macros over the core) | 52% +- 2 | 51.9% | `scripts/cell_mix.tcl`, run 26 |
| Outline | 340.2 x 170.1 um | 340.2 x 170.1 um (57,868 um2) | goal, run 26 |
| Standard cells | about 67,000 after synthesis (ceiling 100,000) | 67,228 after synthesis, 82,766 in the final database | sign-off and `scripts/cell_mix.tcl`, run 26 |
| Hold cells | reported | 9,348 (8,722 from global route, 626 from the ECO stage); 4 registers took their regular-threshold twin for hold | ECO stage and threshold-swap reports, run 26 |
| SLVT share | <= 32% | 0% | `scripts/cell_mix.tcl`, run 26 |
| Scan chains | 16, balanced | 15 x 1,154 to 1,155 on `clk`, 200 on `apb_pclk`; all 16 shift through | `scripts/scan_shift.sh`, run 26 |
| Netlist checks (gatesim, equiv, rtl, crossings) | pass | pass | sign-off, run 26 |

Against run 23 (release 1.0) on the same routed database, run 26 turned
setup at SS from -25.5 to +5.2 ps and hold at FF from +0.5 to +2.4 ps by
threshold swaps after routing, cleared the 8 slew pins by dropping the ECO
stage's setup repair, and lost the LVS short and the 20 M4 spacing
errors once the held wires kept the router's patches; 297 deck errors
(was 321) and 795 routing markers (was 1,075) remain, nearly all corner
spacing. Of the 832 corner-spacing markers of the router's own checker
on run 26's ECO stage, 728 lie between a net that the stage routed and a
held one, 629 of them at a patch that the stage's router drew.

The ECO revision `xce_eco` (command and completion links on the south
edge, ECO budgets), built and signed off inside run 23's `make signoff` on
release 1.0's routed base; it has not been built on run 26's base:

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
- Setup and hold in every mode and corner, electrical limits and LVS, by
  run 26 (record 16): threshold swaps after routing
  (`flow/threshold_swap.tcl`, the base's last stage, which changes no
  wire) close setup at SS (+5.2 ps), move two SRAM clock buffers into
  their window and raise hold at FF to +2.4 ps by swapping four launching
  registers to their regular-threshold twins; the ECO stage no longer
  repairs setup (its clones had broken the slew limit); the held wires of
  the ECO stage keep the router's patches (`flow/held_route.tcl`), which
  the wire path iterator had hidden from the router, and the LVS short and
  the M4 spacing errors went with them. Clocks, structure, the netlist
  checks (equiv, rtl, gatesim, crossings), placement, grid, macros,
  constraints and antennas pass; all 16 scan chains shift through; the own
  IR check reads 1.46% (estimate).
- The routed-database ECO stage routes only the nets that it changed, with
  the others held, in minutes instead of a whole-die route; the I/O ECO
  routes the same way.
- The I/O ECO revision `xce_eco` on release 1.0's base: its own checks
  (change count 0.44%, pin sides, ECO budgets) and their fault cases pass,
  and sign-off's `frozen` (7 of 7), `equiv`, `bench`, `clocks` and hold
  pass (run 23).

Open (each in `signoff/pending` with its figure and reason, from run 26):
- Routing and DRC: 89 M2 and 208 M3 corner-to-corner errors and 795
  routing markers, nearly all corner spacing between the ECO stage's new
  wires or patches and held wires, which its router does not check for
  that rule; the route check's repair stops on DRT-1231 at a register pin
  that the router finds no access point for. Run 27 tried the
  stage's hold margin at 0 ps with the hold swaps after routing: 350 nets
  routed instead of 3,901, the repair route ran to its end, LVS stayed
  clean and the deck's errors fell from 297 to 6 (M3.S.6), but four paths
  from AXI data inputs missed hold by up to 2.5 ps at FF, which no swap
  reaches (their cells are regular-threshold already). The margin stays
  at 10 ps in the flow until a value between the two has run.
- SRAM clock advance: slice 4 at 42.6 and 42.7 ps at FF (2 of 26 pins),
  left early by the ECO stage's tap move of slice 5 onto the buffer above
  slice 4's tap; its buffer is low-threshold already, so no swap reaches it.
- Power and IR drop: the command refuses the locked `macro_mw` entry of
  0.0 mW for the 64x64 slices (signoff 1.6d, tried again in run 26), so
  neither runs; `make ir-drop` (`scripts/ir_drop.tcl`) stands in on the
  limits' basis and is an estimate. Before its refusal the command wrote its
  per-instance power for run 19: each 256x128 at 2.417 to 2.421 mW of
  Liberty power (3.017 to 3.021 mW on the IR basis, none under 3.0 mW),
  each 64x64 at 4.71 to 4.79 mW, 76.4 mW in all at SS for the workload.
- The ECO revision has not been built on the current flow. On run 26's base
  the AXI inputs read -2.3 ps against the ECO budgets at SS
  (`m_axi_wready` through a hold cell of the ECO stage), so it would miss
  setup there; its pending rows for routing, DRC, power and IR follow the
  base's.
- No clean `make signoff` has run since release 1.0: run 25, a clean
  checkout of commit `1089275`, was stopped in detailed routing to give
  the machine to the patch trial (record 16).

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
