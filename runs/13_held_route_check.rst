===========================================================
 Run 21 continued: held routing, route check and sign-off
===========================================================

Run 21 is the clean checkout of record 12 (``runs/12_strips_and_slice_grid.rst``).
Its stages from synthesis to detailed routing were not run again: at every
commit of this record their content keys equal those of the databases in
run 21's build folder, which therefore stand for this flow (synthesis to
placement on 4 threads, the tree to detailed routing on 12). The stages
from the routed database on were run at the commits named below, on 8
threads.

1 Causes
========

* ECO stage routing the whole die. With every unchanged net's wires in
  place, the ECO stage's router rebuilt every tile of the die in each pass
  (about 35 GB, about 30 minutes a pass on 12 threads) and stopped on pins
  of untouched nets without an access point (DRT-1231, twice in run 21).
* Held wires and the router's checks. With the unchanged nets held as
  special wiring (as the I/O ECO routes), the router reported no violation,
  but the kit's deck found 38 M3 and 3 M2 corner-to-corner and 2 M4 spacing
  errors and sign-off's routing check 167 markers (corner spacing,
  end-of-line keep-out and spacing on M2 to M4). Comparing the wires of the
  routed and the final database around each of the 43 deck markers, 42
  touch a shape that the ECO's router drew; the router does not check every
  rule between its new wires and held ones.
* SRAM clock taps. The ECO stage moved four macros' clock taps to other
  tree buffers. Each move also changes the arrivals of the other loads of
  both tree buffers, which the stage's prediction leaves out: on run 21's
  extraction, 2 pins lay outside the 45 to 100 ps window before the stage
  (44.5 and 44.4 ps at FF) and 5 after it (104.6 and 105.7 ps at SS, 42.5
  to 42.6 ps at FF), none of them on a moved macro.
* Margins. The ECO stage repaired hold to 5 ps and setup to 0 ps on the
  flow's extraction; sign-off then read hold -2.8 ps at FF (4 scan-path
  endpoints in the rotator) and setup -25.8 ps at SS (2 address pins of
  ``u_xlate_src.u_walk_cache.u_ram``, which the flow had read at -13.2 ps
  before repair).

2 Changes
=========

==============================  ============================================
Change                          Where
==============================  ============================================
Unchanged nets held while the   ``flow/held_route.tcl`` (shared with the I/O
ECO stage routes                ECO), ``flow/route_eco.tcl``: every routed
                                net outside the ECO's own becomes special
                                wiring without guides while the router runs,
                                and gets its wires and guides back after;
                                the nets whose low wires cross the pins of
                                changed cells are routed again too
Setup, then hold, with margins  ``flow/route_eco.tcl``, ``flow/settings.mk``:
                                setup repaired to 15 ps
                                (``ECO_SETUP_MARGIN``), then hold to 10 ps
                                (``ECO_HOLD_MARGIN``, was 5) on the flow's
                                extraction
SRAM clock buffer resized       ``flow/route_eco.tcl``: each macro at the
before a tap moves              window's edges first gets the clock-buffer
                                size that brings it furthest in, read
                                exactly on the extracted wires; a tap moves
                                only if no size reaches 46.5 to 97 ps
Route check and repair          ``flow/route_repair.tcl``, ``Makefile``,
                                ``flow/eco.mk``: the router's own checker on
                                the whole routed database in a session of
                                its own, then the nets of its markers
                                between two nets, and the ECO's nets under a
                                marker of their own, routed again as
                                ordinary nets with the rest held; fill and
                                DEF after it
==============================  ============================================

3 Runs
======

All from run 21's routed database (router: 57 violations after its fourth
pass), on 8 threads.

Held route, commit ``058d39c``. The stage moved four SRAM taps, repaired 58
slew misses and added 60 hold cells (51 by repair, 9 by the mend), and
routed 389 changed and leftover nets and 261 nets over the pins of the 176
changed cells with 83,583 nets held. The router went from 1,733 violations
after its first pass to 126, 59, 8, 8 and 0 after its sixth; the stage took
24 minutes with the extraction, at 30 GB. Its sign-off (commit
``058d39c``, 50 minutes on 10 jobs) is the first column below.

A first repair session took every routed net with a shape within 100 nm of
a new wire on the same layer: 15,654 nets besides the ECO's 654. Its first
pass had reached 20% after 5 minutes, and it stopped on DRT-1231 at
``u_cmd_queue.g_entry[0].delta_q[1]/SE``; it was stopped, and the checker
took the place of the distance rule.

Margins and checker, commits ``c1f5200`` and ``bf987ad``. Setup repair
took the flow's worst setup from -13.2 to +15.4 ps, hold repair then added
628 hold cells (none left under the 10 ps margin), and no SRAM clock buffer
size reached the window's inner margins, so the same four taps moved. The
stage routed 2,486 changed and leftover nets and 1,544 nets over the pins
of 1,160 changed cells, 4,034 nets in all, with 80,768 held: 7,993
violations after the first pass, then 969, 475, 32, 5, 5 and 0. It took 32
minutes with the extraction, at 33.7 GB.

The checker found 1,975 markers on the routed database (990 corner
spacing, 734 end-of-line keep-out, 152 spacing, 77 end-of-line spacing, 20
minimum width, 2 shorts): 1,085 between two nets, at least one of them the ECO's;
51 between two nets of the base's route; 117 on one ECO net; 722 on one net
of the base's route. The repair route of the 1,605 nets of the first three
kinds stopped on DRT-1231 at the scan-enable pin
``u_datapath.u_rotator.g_queue[2].entry_word[81]/SE``, and once more with
that pin's net held, so the stage now keeps the ECO's wires when that
happens (none had lost its wires) and only adds the fill. The checker's
markers therefore stand in this database.

Sign-off of run 21 (``signoff run signoff/xce.toml --record -j 10``), at
each commit, and the project's own checks on the same database:

============================  ========================  ========================
Figure                        ``058d39c``               ``bf987ad``
============================  ========================  ========================
Setup, SS (func, capture)     -25.8 ps, 2 endpoints     -25.5 ps, 3 endpoints
Setup, TT and FF              +216.1, +254.7 ps         +213.8, +253.3 ps
Hold, SS, TT, FF              +0.9, +1.8, -2.8 ps       +1.9, +3.5, +0.5 ps
Hold misses                   4 at FF, every mode       none
Clock-pin slew at TT          within 60 ps              within 60 ps
Port registers, worst         +58.9 ps (limit 58.8)     +54.9 ps
Electrical                    pass                      8 slew pins, 0.379 ns
Structure (scan outputs)      pass                      pass
LVS                           clean                     1 short (clock leaves)
DRC, judged errors            43                        321
Routing markers               167                       1,075
SRAM pins outside window      5 of 26                   5 of 26
Scan shift, all 16 chains     pass                      pass
Hold cells                    8,782                     9,350
Standard cells                82,201                    82,770
Utilization                   51.8%                     51.9%
Sign-off run time             50 min                    41 min
============================  ========================  ========================

The setup miss at SS is the same path in both: ``rid[0]`` of the AXI read
channel through about fifteen cells to an address pin of the source
walk cache. The flow's extraction read it at -13.2 ps before the ECO stage
and at +15.4 ps after the 15 ps setup repair, sign-off at -25.5 ps, so the
flow's timing of this SRAM path is about 40 ps more hopeful than
sign-off's; the cause (extraction, the macro's derated check, or the
estimated wires of the repaired nets) is not yet found. The electrical
misses are inputs of gates that the setup repair cloned after the stage's
slew repair had run. The larger reroute of ``bf987ad`` (4,034 nets, against
654) drew more corner-spacing errors against held wires, and one short
between two clock leaves.

In both runs the own checks ``reset_sim``, ``scan_shift``,
``scan_shift_fault``, ``run_depths``, ``floorplan``, ``sram_clock_fault``,
``cell_mix``, ``port_clock_fault``, ``port_slack`` and
``port_slack_fault`` passed, ``sram_clock`` failed, and ``port_clock``
failed at ``058d39c`` (one register 0.1 ps over) and passed at ``bf987ad``.
At ``bf987ad`` the IR check and its fault case were stopped for memory
inside ``make signoff`` and run again afterwards (``make ir-drop``,
``make ir-drop-fault``): 9.21 mV (1.46%) on VDD at (237.7, 167.7) um and
9.05 mV (1.44%) on VSS, on 100.7 mW of IR basis (standard cells 32.9 mW,
macros 67.8 mW), an estimate; the fault case passes.

4 ECO revision on run 21's base
===============================

The I/O ECO (``eco/xce_eco.tcl``, commit ``bf987ad``) ran on run 21's base
of ``bf987ad`` in 24 minutes on 8 threads: 198 link pins on the south edge
from 2.00 to 62.16 um, 359 port cells re-placed (12 resized, 350 moved, 3
added), 829 nets routed with 83,976 held (1,012 violations after the first
pass, then 80, 28, 4, 4 and 0; 13 GB), the route check (2,078 markers, the
base's among them) and its repair, which stopped on DRT-1231 at the same
rotator scan-enable pin as the base's. On the flow's extraction the link
paths read setup >= +29.7 ps and hold >= +1.8 ps against the ECO budgets.

Sign-off of ``xce_eco`` (40 minutes on 10 jobs) passed ``lock``, ``size``,
``design``, ``bench``, ``equiv``, ``crossings``, ``coverage``, ``frozen``
(7 of 7), ``placement``, ``grid``, ``gatesim``, ``macros``, ``parasitics``,
``corners``, ``mutants``, ``rtl``, ``exceptions``, ``constrained``,
``clocks`` and ``sdc``. Hold passes (+0.5 ps at FF, +1.9 ps at SS, +3.5 ps
at TT); setup misses by -25.3 ps at SS on the base's walk-cache path (3
endpoints), and reads +96.2 ps at TT and +135.6 ps at FF on the ECO
budgets. It carries the base's 8 slew pins and its LVS short, and 69 M2
and 265 M3 corner-to-corner and 20 M4 spacing errors (33 more than the
base) and 1,192 routing markers (117 more), from the same held-route blind
spot. Power and ir stand on the same tool rows as the base's.
``structure`` failed only on its stale pending row. ``make check-eco``
passed: 365 instances changed (3 added, 12 resized, 350 moved), 0.44% of
the base against 3%; the 3,589 clock cells, 18 SRAMs and 17,525 registers
unchanged; every pin on its side with the links on the south edge; and
every AXI, command and completion port on the ECO budget in all 9 mode and
corner constraint sets. Its fault cases failed as they must.

``make signoff`` took 108 minutes from the final database: the GDS, the
base's sign-off with the own checks, then the ECO and its sign-off and
checks. A first ECO build started beside the base's sign-off to save time
was stopped by the kernel's memory limit in its route check (about 33 GB
beside sign-off), and ``make signoff`` then built the ECO after the base's
sign-off, as it is written to. The hand-off views of both revisions
(``make views``) took 8 minutes each, and ``make check-views`` read all
22 files back (pass).

5 Open
======

* The held route's blind spot: new wires against held ones break corner
  spacing, end-of-line and spacing rules that the router does not check
  there, and the repair route stops on DRT-1231. Routing the checker's
  nets with the pins that lost access left out, or holding only the nets
  beyond a marker's reach, is the next step.
* The setup path into the source walk cache at SS, where the flow and
  sign-off disagree by about 40 ps.
* Slew at the setup repair's clones: the stage's slew repair should run
  again after setup repair.
* The SRAM clock taps: a move changes the arrivals of the other loads of
  both tree buffers; the prediction should count them, or the stage should
  move no tap whose old or new buffer drives another macro.
* The power and IR checks of the command refuse the locked ``macro_mw``
  entry of the 64x64 slices (tool rows).
