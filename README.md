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

The design is not signed off, and neither revision has passed sign-off
from the current RTL and flow.

The RTL is frozen at commit `954656c`: walker reads have a grant register
of their own, so a walk step no longer waits behind data reads for a free
read-tracker entry. The bench's `walks` run measures walk steps on an idle
engine and with the tracker full; on the RTL before the mend it fails (25
cycles at depth 16, 8 at depth 48), on the frozen RTL it gives 5 (record
22), and `make depths` passes 6 of 6 on run 50's checkout.

The last routed base is run 50 (record 24): the frozen RTL with commit
`34c574a`'s flow, routed to no violation and signed off with misses, each
in `signoff/pending` with its figure. Sign-off misses: hold at FF, -4.1
ps on 12 AXI read-data registers; clock-pin slew at TT, 65.1 ps on 11
pins; the port registers' clock skew at SS, 63.6 ps on 30 AXI read-data
registers; input slew at SS, 382.2 and 367.9 ps on two buffers of the
split clock trunks. Own checks that miss, each failing item under an
`own:` row: the SRAM clock advance, 5 of 26 pins under 45 ps at FF (40.4
to 44.3 ps), and the port-clock check (the same 30 registers). `make
signoff` and `make check-eco` judge these two own checks against their
rows (`scripts/listed_misses.py`): OPEN when every failing item is
listed; an unlisted item, a row with nothing failing under it or an
unread log fails the target.

The flow at HEAD changes the clock tree and the global-route stage's
clock corrections at the causes of three of those misses (record 26):

- The trunk split no longer splits a trunk whose buffer a port feeds
  (run 50's two slews are on the `clk` port's own net, driven by the
  constraints' driving cell), and takes back the splits of a pass on a
  net that then reads over 150 ps at SS (`CLOCK_TRUNK_SLEW`).
- Late port leaves are judged at SS as well as at FF; where every load of
  a late leaf's trunk buffer is late, that buffer is taken out
  (`flow/port_late.tcl`).
- The SRAM clock taps are aimed at 96 ps at SS (was 88) and 52 at FF,
  since extraction reads 7 to 12 ps less advance than the tree's
  estimate; at global route, macros outside their window move to other
  taps, pass by pass, with any pass taken back that moves the port
  registers (`flow/sram_advance.tcl`).

Run 53 laid the frozen RTL out with commit `0fa1190`'s flow, which has
the first two changes and the new aim but not the retapping at global
route, from run 51's placement. On its tree's placement estimate the
worst clock input slew at SS is 177.5 ps, on the `apb_pclk` port's net
(the trunk copies on `clk`'s port net read 487 and 472 ps on run 51's).
On the global-routing estimate of the clock step, the port registers lie
within -45.5 to +34.2 ps of the mean at SS and -26.9 to +19.9 at FF (the
bound is 58.8 at SS); 17 of the 18
macros lead by 83.3 to 108.5 ps at SS and 53.6 to 66.8 at FF, and
line-buffer slice 6 by 84.5 and 38.1, which the retapping at HEAD moves
to 107.6 and 65.9 on the same estimate. These are estimates, before
detailed routing. Run 53's detailed route was stopped in its second
pass, as it could not end within the sitting on this machine (first
pass 93 minutes, 27,975 violations). Run 54 ran the global route of the
flow at HEAD on run 53's tree (setup -3.60 ps, hold -12.77 ps on an AXI
read-data input at FF, no overflow); it is not routed.

The ECO revision has not been built on a routed base of the current RTL
and flow. The ECO finds every pin's access points before it holds the
clock nets, routes in a session of its own on those points
(`eco/xce_eco_route.tcl`), and clears and routes again the net of a pin
that still stops the router (`eco/access_retry.tcl`); these steps have
run on the flow's example design and on run 51's global-route database
only (record 25), not on a routed base. While the router runs, every
clock net is held as fixed wiring (`eco/clock_hold.tcl`), and `make
check-eco` compares every clock wire with the base's and runs the SRAM
clock-advance and port-clock checks on the ECO's own database; no ECO
database has yet been through these. The `xce_eco` column below is run
31's ECO build, of the RTL before the mend (commit `8aa58dc`) on an
earlier flow that routed every net again.

Figures come from run 50 (commit `34c574a`, record 24; `make signoff`,
signoff 1.6d) for `xce` and the bench, from runs 51, 53 and 54 (records
25 and 26) for the estimates named, and from run 31 (commit `5a38792`'s
flow, record 18) for `xce_eco`, each marked. Paths and power that touch
the SRAMs rest on their typical-only views and are estimates.

Closed: the RTL (walk step with data reads in flight), testbench,
constraints and flow to GDS; run 50's route to no violation, DRC, LVS,
setup in every mode and corner, power, IR drop, port budgets,
utilization and Vt mix. Open: the base's hold at FF and clock-pin slew at
TT (run 50, not addressed at HEAD); the port-register skew, the two
clock-trunk input slews and the SRAM clock advance, mended in the flow
at HEAD but not yet laid out to a routed and signed-off base; the ECO
revision from the frozen RTL, with its clock wires held, its own checks
and its sign-off; a clean `make signoff`.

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
50 minutes, the routing check the last 8 of them. Route times depend on
the machine and on what else runs: on the machine of runs 48 and 49 the
same global-route database's first detailed pass took 98 minutes
against 35 (record 23), and run 52's first pass had reached 90% after 86
minutes with 3 to 5 threads of other work beside it (record 26). Run 51
(record 25) took 3.0, 10.6, 29.3 and 55.5 minutes for synthesis, global
placement, clock tree and global route on a slower machine; run 53 took
34.8 for the tree and 71.9 for global route at 3 threads. Stages that
need over 30 GB (detailed route, the ECO's route) must not run side by
side on 48 GB.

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
