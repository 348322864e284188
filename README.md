# Oneonta-XCE cross-guest copy engine

`xce` is the copy engine of a virtualized server CPU. It copies a range of one
guest's virtual memory into another guest's for the hypervisor, translating
both sides through two-dimensional guest and nested page walks, reading over
one AXI4 manager with 512-bit data, rotating and merging each source line into
destination alignment, and writing with byte strobes on the head and tail
lines. A fault on either side stops the copy precisely and is reported with a
checkpoint that software resumes from. The block is SystemVerilog, implemented
flat in ASAP7 at 850 MHz with 18 SRAM macros. `xce_eco` is its second
revision, an I/O ECO that moves the command and completion links to the south
edge on the routed base.

![Placed layout of xce](runs/xce_placed.png)

The placed layout of runs 47 and 48 (`make image`; both runs give this
picture byte for byte): the ten 256x128 translator macros along the south
edge, the eight 64x64 line-buffer slices under the AXI data pins on the
north edge, and the logic between them, spread to a target density of
0.50.

## Status

The design is not signed off, and no layout of the current RTL has been
routed to the end yet.

The RTL is frozen at commit `954656c`: walker reads have a grant register
of their own, so a walk step no longer waits behind data reads for a free
read-tracker entry. The bench's `walks` run measures walk steps on an idle
engine and with the tracker full; on the RTL before the mend it fails (25
cycles at depth 16, 8 at depth 48), on the frozen RTL it gives 5 (record
22). The bench figures below come from `make test` on a clean checkout of
commit `2782a4c`.

The base was laid out again from the frozen RTL (run 48, commit
`0cb0351`'s flow, 12 threads). It reached global route in 105 minutes
with setup at -31.1 ps and hold at +1.5 ps on the estimate (the same
figures as run 47, whose databases were lost with the machine). On this
machine the detailed route's first pass takes 98 minutes (27,600
violations; run 39's took 28.4): run 48's, and run 49's on the same
database with the machine to itself, which gave the same markers at the
same time (record 23). At that rate the whole route would take 9 to 10
hours, longer than a sitting and beyond the route stage's 240-minute
time-out. Run 48 was stopped in its second pass, run 49 in its third
(its second took 132 minutes against run 39's 43). The layout figures below
therefore still come from run 39 and run 31, built from the RTL before
the mend (commit `8aa58dc`). Two misses of run 39 stand in
`signoff/pending`, keyed to their items (`slack:hold/*/FF` and
`clocks:slew/TT`), and its SRAM clock advance was 42.0 to 44.4 ps on three
pins at FF (own check, limit 45).

The I/O ECO keeps the base's clock tree with its wires: the router runs in
its incremental mode on the nets that the ECO changed, with every clock
net held as fixed wiring (`eco/clock_hold.tcl`), and the change check
compares every clock wire with the base's. `make check-eco` also runs the
SRAM clock-advance and port-clock checks on the ECO's own database, and
`make check-clock-hold` tries the hold and release on the routed base
alone. This ECO has not yet run on the project's base: it was tried on
the flow's example design (record 22). The `xce_eco` column below is run
31's ECO build on an earlier flow that routed every net again.

Figures come from run 39 (commit `1fcd22b`'s flow, record 20; sign-off
`--only` of its final database, signoff 1.6d) for `xce`, from run 31
(commit `5a38792`'s flow, record 18) where run 39 did not measure, and
from the bench at commit `2782a4c`, each marked. Paths and power that
touch the SRAMs rest on their typical-only views and are estimates.

Closed: the RTL (walk step with data reads in flight), testbench,
constraints and flow to GDS; routing and DRC of run 39's base with no wire
change after the full route; setup in every mode and corner, LVS,
electrical, port budgets, utilization and Vt mix (run 39); the ECO's
change count, pin sides and frozen items (run 31's build). Open: a routed
and signed-off base of the frozen RTL; base hold at FF on the AXI
read-data inputs, base clock-pin slew and three SRAM clock advances at
FF (run 39; the clock-trunk split of record 21 is meant to mend the
first two and is not yet measured after a route); the ECO revision on
the current flow; the flow's time on this machine (the base's route
alone needs 9 to 10 hours, record 23); a clean `make
signoff`.

## Targets

Each figure is sign-off's (signoff 1.6d) unless a script is named.

| Target | Limit | `xce` (run 39 unless named) | `xce_eco` (run 31's ECO build unless named) |
|---|---|---|---|
| Lines per cycle on TLB hits | >= 0.993 | 0.9991 (bench, `2782a4c`) | 0.9991 |
| Hit latency, sequencer to AR | <= 5 cycles | 5 (bench, `2782a4c`) | 5 |
| Walk step, PTE to next PTE read, idle and with the read tracker full | <= 6 cycles | 5 and 5 (bench, `2782a4c`) | 5 and 5 (same RTL) |
| Coverage, lines and branches | >= 90% | 100%, 99.1% (bench, `2782a4c`) | same RTL |
| Mutants | 26/30 and 14/20 | 30/30 and 19/20 (bench, `2782a4c`; the survivor is listed in the verification plan) | same RTL |
| Setup slack, SS / TT / FF (func and capture) | >= 0 | +17.9 / +230.2 / +274.7 ps | +6.4 / +95.3 / +134.1 ps |
| Setup slack, shift SS / TT / FF | >= 0 | +333.2 / +609.7 / +759.9 ps | +523.0 / +722.4 / +822.7 ps |
| Hold slack, SS / TT / FF (every mode) | >= 0 | +3.4 / +4.0 / open: -19.0 ps (30 endpoints) | +6.2 / +7.2 / +0.1 ps |
| Clock-pin slew at TT | <= 60 ps | open: 76.4 ps on 3 pins | 51.6 ps |
| Port registers against the mean clock arrival | <= 58.8 ps | 49.4 ps at worst; -43.4 to +42.0 at SS (`scripts/port_clock.tcl`) | 43.6 ps at SS at worst |
| SRAM clock advance | 45 to 100 ps | open: 23 of 26 pins in; 42.0, 42.1 and 44.4 ps at FF (`scripts/sram_clock_advance.tcl`) | not measured: run 31's ECO routed the clock nets again, and `make check-eco` measures it only since commit `1872e02` |
| Interface slack, base budgets: AXI in, out; command in, out; completion in, out | >= 0 | +123.1, +182.3; +158.4, +535.8; +143.3, +438.6 ps (`scripts/port_slack.tcl`) | not applicable |
| Interface slack, ECO budgets, same order | >= 0 | +5.1, +64.3; +38.4, +415.8; +23.3, +318.6 ps (`scripts/port_slack.tcl`) | every port on the ECO budgets in 9 constraint sets (`scripts/check_eco_budgets.py`) |
| Routing | no marker | pass: 0 markers, 840,787 um, 867,203 vias | open: 15 corner-spacing markers (2 M2, 13 M3) |
| DRC | no class beyond a stock block's | pass (126 of 630 windows) | open: 7 M3.S.6 |
| LVS, electrical | clean | pass | pass |
| Power at SS on the workload | each 256x128 >= 3.0 mW | 82.6 mW (run 31): cells 14.4, macros 68.2; each 256x128 3.017 to 3.020 mW | 82.6 mW, the same split |
| Static IR drop, VDD / VSS | <= 2% | 0.87% / 0.81% (run 31) | 0.87% / 0.81% |
| Utilization | 52% +- 2 | 51.4% (`scripts/cell_mix.tcl`) | base's |
| Cells, final | ceiling 100,000 | 79,631 standard cells with 5,766 hold cells (`scripts/cell_mix.tcl`, `scripts/hold_cells.tcl`) | 82,206 |
| SLVT share | <= 32% | 0% (`scripts/cell_mix.tcl`) | 0% |
| ECO changes | <= 3% of the instances | not applicable | 364 (12 resized, 349 moved, 3 added), 0.44% (`scripts/check_eco_changes.tcl`) |
| Frozen clock tree, SRAMs, registers, outline | unchanged | not applicable | pass, 7 of 7 for cells and places; clock wires not compared in that build (rule `clock_wires` since commit `1872e02`) |
| Scan chains | 16, each shifts through | 16 (run 31, `scripts/scan_shift.sh`); run 39's floorplan check finds 16 chains | base's |

## Use

The project needs the tools of its machine: `signoff` (the sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit benches, the reference model's self-test and the four-state reset simulation |
| `make signoff` | every stage to GDS, the whole sign-off with `--record` and the own checks, then the ECO revision's build, sign-off and own checks |
| `make synth floorplan pdn scan place clock_tree global_route route gds` | the flow by stage, each saved as a database in `build/xce/` |
| `make fresh`, `make fresh-STAGE` | fails when a stage's database is missing or was built from other inputs; builds nothing |
| `make ci-flow` | synthesis through placement, the early sign-off and the floorplan check |
| `make eco`, `make check-eco`, `make check-eco-fault`, `make check-clock-hold` | the ECO revision in `build/xce_eco/` and its own checks; the clock nets' hold and release on the base alone |
| `make views`, `make check-views` | hand-off views of both revisions in `build/views/` |
| `make model`, `make depths`, `make image`, `make hold-cells` | protocol models, the tracker depth runs, the pictures in `runs/`, hold cells by endpoint kind |
| `scripts/hold_hops.tcl`, `scripts/marker_density.py` | hold slack by endpoint kind on the global-route estimate and the extraction; router markers against placement density |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes. Stage times of run 48 on this machine, 12 threads,
with other work beside the front stages: synthesis to placement 16
minutes, clock tree 33, global route 56, the detailed route's first pass
98 (36.0 GB); run 49's first pass, alone on the machine, also 98 (record
23). Stage times of run 39 on 12 threads: detailed route
170 minutes (39.9 GB), threshold swaps 7; its floorplan to global route ran
on 6 threads beside other trials (record 20). Run 31 on 12 threads:
synthesis to placement 9 minutes, clock tree 15, global route 66, sign-off
of the base 45. Stages that need over 30 GB (detailed route, the ECO's
route) must not run side by side on 48 GB.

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
| `runs/` | the table of runs, run records and the layout pictures |
