================================================================
 Run 23: make signoff from a clean checkout (release 1.0)
================================================================

Run 23 is a clean checkout of commit ``a4266eb`` with an empty build
folder, built and signed off by one command in one sitting::

    make signoff NUM_CORES=12
    make views check-views NUM_CORES=12

on 12 threads from synthesis to the views (sign-off on 10 jobs, as the
Makefile gives it). No other process used its build folder. Its figures
equal run 21's at commit ``bf987ad`` (record 13) wherever both were read:
the flow repeats itself at a fixed thread count, and the detailed router
gave the same 57 violations after its fourth pass on 12 threads. Run 22, a
clean build started before it, was stopped at global route and
left no figures.

1 Stage times
=============

From the logs' and databases' times:

================================  =========  ==================================
Stage                             Minutes    Note
================================  =========  ==================================
Synthesis to placement            6          67,228 cells after synthesis
Clock tree                        11
Global route                      45         hold repair on one thread
Detailed route                    110        57 violations after the fourth
                                             pass, 37.7 GB at peak
Routed-database ECO stage         24         extraction, taps, repairs, held
                                             route of 4,034 nets
Route check, repair, fill         6          1,975 checker markers; repair
                                             stopped on DRT-1231
GDS                               0.5
Sign-off of ``xce``, own checks   39         10 jobs; own checks beside it
I/O ECO ``xce_eco``               26         to its GDS
Sign-off of ``xce_eco``           42
ECO checks                        3
``make signoff`` in all           312
Views of both revisions, check    22
================================  =========  ==================================

2 Sign-off of xce
=================

SIGNOFF OPEN: 21 checks passed; routing, power, ir, drc, lvs, slack and
electrical failed, each only on its pending row; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge.

========  ===============  ===============  ===============
Mode      SS setup / hold  TT setup / hold  FF setup / hold
========  ===============  ===============  ===============
func      -25.5 / +1.9     +213.8 / +3.5    +253.3 / +0.5
capture   -25.5 / +1.9     +213.8 / +3.5    +253.3 / +0.5
shift     +525.5 / +1.9    +723.9 / +3.5    +823.4 / +0.5
========  ===============  ===============  ===============

(ps). Setup TNS at SS is -28.8 ps in func and in capture (3 of 37,178 and
37,176 endpoints, the address pins of ``u_xlate_src.u_walk_cache.u_ram``);
TNS is 0 wherever WNS is not negative. Electrical: 8 slew pins, up to
0.379 ns at FF on ``clone24393/A`` (limit 0.32 ns). LVS: 1 short between two
rotator entry clock leaves. DRC: 61 M2.S.6, 240 M3.S.6 and 20 M4.S.2 judged
errors (the deck ran on 126 of 630 windows). Routing: 1,075 markers (946
corner spacing, 99 end-of-line keep-out, 23 end-of-line spacing, 6 spacing,
1 short). Clocks (24 items, clock-pin slew at TT and port-register skew
among them), structure, equiv, gatesim, crossings, placement, grid,
macros, parasitics, corners, sdc, constrained, exceptions, rtl, bench,
coverage and mutants pass. Power and ir did not run: the command refused
the locked ``macro_mw`` entry of 0.0 mW for ``fakeregfile_64x64``, as
before (signoff 1.6d).

The project's own checks in the same ``make signoff``: ``reset_sim``,
``scan_shift`` and its fault case (all 16 chains), ``run_depths``,
``floorplan``, ``sram_clock_fault``, ``cell_mix`` (51.9%, 82,770 cells,
SLVT 0), ``port_clock`` (every port register within 58.8 ps of the mean)
and its fault case, ``port_slack`` and its fault case, ``ir_drop`` (1.46%
VDD, 9.21 mV at 237.7, 167.7 um; 1.44% VSS; estimate) and its fault case
pass; ``sram_clock`` fails (5 of 26 pins outside 45 to 100 ps: slice 6 at
102.8 and 102.9 ps and ``u_xlate_dst`` way 3 at 104.4 ps at SS, slice 4 at
41.3 and 41.4 ps at FF).

Interfaces on the routed base (``scripts/port_slack.tcl``, SS, func),
against the base and the ECO budgets:

============  =========  ==========  =========
Interface     Direction  Base (ps)   ECO (ps)
============  =========  ==========  =========
AXI           in         +134.6      +16.6
AXI           out        +188.5      +70.5
command       in         +163.4      +43.4
command       out        +492.8      +372.8
completion    in         +175.3      +55.3
completion    out        +425.3      +305.3
APB           in         +1097.8     +1097.8
APB           out        +2748.3     +2748.3
============  =========  ==========  =========

3 The ECO revision
==================

``make eco`` built the I/O ECO on run 23's routed base in 26 minutes to its
GDS: 198 link pins on the south edge from 2.00 to 62.16 um, 0.304 um
apart; 359 port cells re-placed (12 resized, 350 moved, 3 added); 557 nets
cleared and 264 nets over the pins of changed cells routed again with
83,976 held; the route check found 2,078 markers (the base's among them)
and its repair stopped on the same DRT-1231 as the base's.

Sign-off of ``xce_eco`` (42 minutes on 10 jobs): SIGNOFF OPEN, 22 checks
passed (``frozen`` 7 of 7 among them: clock tree, logic and outline kept,
with 198 pin changes allowed as listed); routing, power, ir, drc, lvs,
slack and electrical failed only on their pending rows.

========  ===============  ===============  ===============
Mode      SS setup / hold  TT setup / hold  FF setup / hold
========  ===============  ===============  ===============
func      -25.3 / +1.9     +96.2 / +3.5     +135.6 / +0.5
capture   -25.3 / +1.9     +96.2 / +3.5     +135.6 / +0.5
shift     +525.5 / +1.9    +723.9 / +3.5    +823.4 / +0.5
========  ===============  ===============  ===============

(ps; ECO budgets). Setup TNS at SS is -28.6 ps (3 endpoints, the base's
walk-cache path). DRC: 69 M2.S.6, 265 M3.S.6, 20 M4.S.2 (the base's 321 and
33 more at the ECO's wires); routing: 1,192 markers (117 more than the
base's); LVS: the base's one short; electrical: the base's 8 slew pins. On
the flow's extraction the link-port paths read setup >= +29.7 ps and hold
>= +1.8 ps.

``make check-eco``: 365 instances changed (3 added, 12 resized, 350 moved),
0.44% of the base against 3%; 3,589 clock cells, 18 SRAMs and 17,525
registers unchanged, each register on its own clock net; 16 scan chains
hold all 17,521 scan flops; every pin on its side with the links on the
south edge; every AXI, command and completion port (1,466) carries the ECO
budget in all 9 mode and corner constraint sets. ``make check-eco-fault``
passed (each planted fault refused). ``bench_lines_per_cycle`` is 0.9991 in
both revisions.

``make signoff`` ended after 312 minutes with one failed own check,
``sram_clock``; both sign-off runs ended SIGNOFF OPEN (exit 0).

4 Views
=======

``make views check-views`` took 22 minutes after ``make signoff``: for
each revision the GDS, the LEF, Liberty at SS, TT and FF (each corner
written in a session of its own, from the SDC without the driving cell),
the netlist, SPEF at each corner and the SDC of each mode; the check read
all 22 files back (pass). None of them is committed.

5 What stays open
=================

Each miss stands in ``signoff/pending`` with this run's figure: routing,
DRC and the LVS short from the held route's blind spot (record 13; the
route check's repair still stops on DRT-1231), setup at SS on the
walk-cache SRAM's address, 8 slew pins at the setup repair's clones, 5 SRAM
clock pins outside their window, and power and ir, which the command
refuses to run on the locked ``macro_mw``.
