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

![Routed layout of xce](runs/xce_routed.png)

The routed layout of run 50 (`make image`): the ten 256x128 translator
macros along the south edge, the eight 64x64 line-buffer slices under the
AXI data pins on the north edge, and the logic between them, spread to a
target density of 0.50. The placed and congestion pictures in `runs/`
are run 50's too (the same bytes as runs 47 and 48).

## Status

The design is not signed off. The base is routed and signed off with
misses; the ECO revision has not been built from the current RTL.

The RTL is frozen at commit `954656c`: walker reads have a grant register
of their own, so a walk step no longer waits behind data reads for a free
read-tracker entry. The bench's `walks` run measures walk steps on an idle
engine and with the tracker full; on the RTL before the mend it fails (25
cycles at depth 16, 8 at depth 48), on the frozen RTL it gives 5 (record
22), and `make depths` passes 6 of 6 on run 50's checkout.

Run 50 laid the base out from the frozen RTL with commit `34c574a`'s
flow (12 threads) and routed it to no violation in 210 minutes, 23 passes
(record 24). `make signoff` then ran the whole sign-off with `--record`
and the own checks on its final database. Sign-off misses, each in
`signoff/pending` with its figure: hold at FF, -4.1 ps on 12 AXI
read-data registers; clock-pin slew at TT, 65.1 ps on 11 pins; the port
registers' clock skew at SS, 63.6 ps on 30 AXI read-data registers; and
input slew at SS on two buffers of the split clock trunks. Own checks
that miss, each failing item under an `own:` row of `signoff/pending`
with its figure: the SRAM clock advance, 5 of 26 pins under 45 ps at FF
(40.4 to 44.3 ps), and the port-clock check (the same 30 registers). No
ECO on the routed base mends these yet.

`make signoff` of commit `7182837` from a clean checkout was reported to
fail on two machines (not rerun here): on those two own checks, and on the ECO, whose route stopped on
DRT-1231 at a scan-enable pin, so that nothing of the ECO revision could
be judged. Since then (record 25):

- `make signoff` and `make check-eco` judge the SRAM clock-advance and
  port-clock checks against their `own:` rows (`scripts/listed_misses.py`):
  OPEN, as sign-off's SIGNOFF OPEN, when every failing item is listed;
  an unlisted item, a row with nothing failing under it or an unread log
  fails the target. The checks and their limits are unchanged.
- The ECO finds every pin's access points before it holds the clock
  nets, and its route runs in a session of its own that reads them
  (`detailed_route -no_pin_access`, `eco/xce_eco_route.tcl`): with the
  clock nets held as fixed wiring, the router's own access search counts
  their shapes as obstructions and finds fewer access points (2,270
  against 2,332 on the flow's example design); a base wire that ends on
  a lost point, on a pin with no other point in the router's window, is
  the stop's likely cause, inferred from the router's source and not yet
  seen on the project's base.
- A route that still stops on DRT-1231 clears that pin's net and routes
  again (`eco/access_retry.tcl`). The old retry never ran: the error
  that the command raises holds only its code.
- Tested on the flow's example design, by `make access-retry-test` and
  `make listed-misses-test`, and on run 51's databases: the ECO step with
  its access search on the whole block (5.9 minutes, 2.9 GB) and the
  route session's first 13 minutes on the global-route database (no
  access search of its own; 7,293 violations at 30% of the first pass
  against 7,161 with its own). No routed base existed in that sitting,
  so the ECO revision is still not built on the current flow, and
  neither the new route session nor the retry has met a routed base.

The I/O ECO keeps the base's clock tree with its wires: the router runs
in its incremental mode on the nets that the ECO changed, with every
clock net held as fixed wiring (`eco/clock_hold.tcl`), and the change
check compares every clock wire with the base's. `make check-eco` also
runs the SRAM clock-advance and port-clock checks on the ECO's own
database. This ECO has not yet run on the project's routed base: it was
tried on the flow's example design (records 22 and 25) and, up to its
route's first 13 minutes, on run 51's global-route database (record 25). The `xce_eco` column
below is therefore run 31's ECO build, of the RTL before the mend (commit
`8aa58dc`) on an earlier flow that routed every net again.

Figures come from run 50 (commit `34c574a`, record 24; `make signoff`,
signoff 1.6d) for `xce` and the bench, from run 51 (commit `7182837`'s
flow, record 25) for the tests of the ECO's new steps, and from run 31 (commit `5a38792`'s flow, record
18) for `xce_eco`, each marked.
Paths and power that touch the SRAMs rest on their typical-only views
and are estimates.

Closed: the RTL (walk step with data reads in flight), testbench,
constraints and flow to GDS; the base's route to no violation, DRC, LVS,
setup in every mode and corner, power, IR drop, port budgets,
utilization and Vt mix (run 50). Open: base hold at FF, clock-pin slew
at TT, port-register skew at SS, two clock-trunk input slews at SS and
five SRAM clock advances at FF (run 50); the ECO revision from the frozen
RTL, with its clock wires held, its own checks and its sign-off; a clean
`make signoff`. Listed own misses: SRAM clock advance and port clock
(`own:` rows of `signoff/pending`).

## Targets

Each figure is sign-off's (signoff 1.6d) unless a script is named.

| Target | Limit | `xce` (run 50 unless named) | `xce_eco` (run 31's ECO build, RTL before the mend, unless named) |
|---|---|---|---|
| Lines per cycle on TLB hits | >= 0.993 | 0.9991 (bench, run 50's sign-off) | the base's RTL |
| Hit latency, sequencer to AR | <= 5 cycles | 5 (bench, run 50's sign-off) | the base's RTL |
| Walk step, PTE to next PTE read, idle and with the read tracker full | <= 6 cycles | 5 and 5 (bench, run 50's sign-off) | the base's RTL; run 31's build is of the RTL before the mend, whose loaded walk step is 25 cycles at depth 16 |
| Coverage, lines and branches | >= 90% | 100%, 99.1% (run 50's sign-off) | the base's RTL |
| Mutants | 26/30 and 14/20 | 30/30 and 19/20 (run 50's sign-off; the survivor is listed in the verification plan) | the base's RTL |
| Setup slack, SS / TT / FF (func and capture) | >= 0 | +20.7 / +225.2 / +264.0 ps | +6.4 / +95.3 / +134.1 ps |
| Setup slack, shift SS / TT / FF | >= 0 | +406.1 / +661.1 / +785.3 ps | +523.0 / +722.4 / +822.7 ps |
| Hold slack, SS / TT / FF (every mode) | >= 0 | +6.1 / +0.9 / open: -4.1 ps (12 AXI read-data registers) | +6.2 / +7.2 / +0.1 ps |
| Clock-pin slew at TT | <= 60 ps | open: 65.1 ps on 11 pins | 51.6 ps |
| Port registers against the mean clock arrival | <= 58.8 ps | open (listed): 63.6 ps at SS on 30 AXI read-data registers; -39.5 to +63.6 at SS, -41.8 to +30.6 at FF (`scripts/port_clock.tcl` gives the same) | 43.6 ps at SS at worst |
| SRAM clock advance | 45 to 100 ps | open (listed): 21 of 26 pins in; 40.4 to 44.3 ps at FF on 5 pins, 65.1 to 88.0 at SS (`scripts/sram_clock_advance.tcl`) | not measured: run 31's ECO routed the clock nets again, and `make check-eco` measures it only since commit `1872e02` |
| Interface slack, base budgets: AXI in, out; command in, out; completion in, out | >= 0 | +137.9, +181.8; +150.8, +500.1; +148.6, +401.2 ps (`scripts/port_slack.tcl`) | not applicable |
| Interface slack, ECO budgets, same order | >= 0 | +19.9, +63.8; +30.8, +380.1; +28.6, +281.2 ps (`scripts/port_slack.tcl`) | every port on the ECO budgets in 9 constraint sets (`scripts/check_eco_budgets.py`) |
| Routing | no marker | pass: 0 markers, 832,339 um, 854,049 vias | open: 15 corner-spacing markers (2 M2, 13 M3) |
| DRC | no class beyond a stock block's | pass (126 of 630 windows) | open: 7 M3.S.6 |
| LVS, electrical | clean | LVS pass; electrical open: input slew 382.2 and 367.9 ps at SS against 320 on two split clock-trunk buffers | pass |
| Power at SS on the workload | each 256x128 >= 3.0 mW | 82.9 mW, estimate: cells 14.6, macros 68.2; goals pass | 82.6 mW, the same split |
| Static IR drop | <= 2% | 0.86% at worst | 0.87% / 0.81% |
| Utilization | 52% +- 2 | 51.5% (`scripts/cell_mix.tcl`) | base's |
| Cells, final | ceiling 100,000 | 79,967 standard cells (`scripts/cell_mix.tcl`) | 82,206 |
| SLVT share | <= 32% | 0% (`scripts/cell_mix.tcl`) | 0% |
| ECO changes | <= 3% of the instances | not applicable | 364 (12 resized, 349 moved, 3 added), 0.44% (`scripts/check_eco_changes.tcl`) |
| Frozen clock tree, SRAMs, registers, outline | unchanged | not applicable | pass, 7 of 7 for cells and places; clock wires not compared in that build (rule `clock_wires` since commit `1872e02`) |
| Scan chains | 16, each shifts through | 16 (`scripts/scan_shift.sh`, and its planted fault refused) | base's |

## Use

The project needs the tools of its machine: `signoff` (the sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the unit benches, the reference model's self-test, the four-state reset simulation, the ECO route's retry on router messages (`make access-retry-test`) and the listed-miss judge on its cases (`make listed-misses-test`) |
| `make signoff` | every stage to GDS, the whole sign-off with `--record` and the own checks, then the ECO revision's build, sign-off and own checks |
| `make synth floorplan pdn scan place clock_tree global_route route gds` | the flow by stage, each saved as a database in `build/xce/` |
| `make fresh`, `make fresh-STAGE` | fails when a stage's database is missing or was built from other inputs; builds nothing |
| `make ci-flow` | synthesis through placement, the early sign-off and the floorplan check |
| `make eco`, `make check-eco`, `make check-eco-fault`, `make check-clock-hold` | the ECO revision in `build/xce_eco/` and its own checks; the clock nets' hold and release on the base alone |
| `make views`, `make check-views` | hand-off views of both revisions in `build/views/` |
| `make model`, `make depths`, `make image`, `make hold-cells` | protocol models, the tracker depth runs, the pictures in `runs/`, hold cells by endpoint kind |
| `scripts/hold_hops.tcl`, `scripts/marker_density.py` | hold slack by endpoint kind on the global-route estimate and the extraction; router markers against placement density |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes. Stage times of run 50, 12 threads, alone on the machine (record 24):
synthesis to placement 6 minutes, clock tree 14, global route 35,
detailed route 210 (39.8 GB peak), threshold swaps 8; `make route` 273
minutes in all. Its sign-off run (`-j 10`, beside the own checks) took
50 minutes, the routing check the last 8 of them. On the machine of runs 48 and 49 the same global-route
database's first detailed pass took 98 minutes against 35 here (record
23), so route times depend on the machine. Run 51 (record 25) took 3.0,
10.6, 29.3 and 55.5 minutes for synthesis, global placement, clock tree
and global route on a slower machine, with the same figures as run 50.
Stages that need over 30 GB (detailed route, the ECO's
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
