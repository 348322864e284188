=================================================
 Run 50: the frozen RTL routed on another machine
=================================================

Runs 48 and 49 (records 22 and 23) laid out the frozen RTL (commit
``954656c``) up to global route, and their detailed route's first pass
took 98 minutes, so the route could not end within a sitting. This
record lays the base out again from scratch on the machine of this
sitting, which replaced that one, and routes it to the end.

1 What ran
==========

Run 50 is ``make route NUM_CORES=12`` in a clean checkout of commit
``34c574a``, with an empty build folder. Its stages up to the route are
those of commit ``954656c``; the only change since is the route stage's
time-out (720 minutes instead of 240). Nothing else heavy ran on the
machine during the run.

======================  =========  ==========================================
Stage                   Minutes    End of stage
======================  =========  ==========================================
Synthesis               1.2        25,068 um2
Floorplan, grid, scan   1.2
Global placement        3.2
Detailed placement      0.4        69,680 cells
Clock tree              13.5       SRAM advance on the placement estimate
                                   74.2 to 95.3 ps at SS, 48.6 to 64.9 at
                                   FF; setup -13.4 ps, hold -8.5 ps
Global route            34.9       setup -31.14 ps (TNS -98.03 ps), hold
                                   +1.48 ps on the estimate; no overflow;
                                   28,661 um2, 51%
Detailed route          210.3      no violation after 23 passes; 832,339
                                   um of wire, 854,049 vias
Threshold swaps         8.2        see section 3
======================  =========  ==========================================

Every figure up to global route equals those of runs 47 and 48, and the
detailed route's first pass gives the same 27,600 violations as runs 48
and 49: the flow is deterministic at 12 threads, and run 50 routes the
same placement that runs 48 and 49 did.

2 The detailed route
====================

The route (12 threads) ran 23 passes, numbered 0 to 27 by the router,
and ended with no violation, 210 minutes after the stage began. Its
peak was 39.8 GB (the whole of ``make route``).

=======  ===============  ===========  ========  =======  ===========
Pass     Kind             Violations   Minutes   Threads  Peak memory
=======  ===============  ===========  ========  =======  ===========
0        optimization     27,600       35.1      10.9     33.9 GB
1        optimization     2,991        51.5      11.0     38.0 GB
2        optimization     1,684        31.9      10.1     38.0 GB
3        optimization     30           16.2      9.4      38.0 GB
4        guides tiles     7            6.9       1.7      38.0 GB
5        guides tiles     7            1.8       2.3      38.0 GB
6        stubborn tiles   1            23.2      11.5     38.0 GB
7-26     all three        1            37.6      1 to 11  38.0 GB
27       stubborn tiles   0            4.8       11.2     38.0 GB
=======  ===============  ===========  ========  =======  ===========

(15 passes in 7 to 26; the router skips some numbers. Threads are
processor time over elapsed time. The one violation standing from pass
6 to pass 26 is a metal-spacing marker on M2, as in run 39.)

Run 39's route (record 20) left 3,199, 1,602 and 45 violations after
passes 1 to 3 and ended after 49 passes; this one leaves 2,991, 1,684
and 30 and ends after 23.

3 Threshold swaps
=================

The threshold-swap stage (``flow/threshold_swap.tcl``) read the routed
database at setup +20.7 ps at SS and hold -12.3 ps at FF on its own
extraction. It swapped 2 SRAM clock buffers (``sram_clock_7`` and
``sram_clock_12``, whose advance at SS was 98.9 and 97.9 ps; seven
others were tried and taken back for hold), one cell for slew and 98
cells for hold, and no cell for setup. It ended at setup +20.7 ps at SS
and hold -4.7 ps at FF in the functional mode. Thirteen hold endpoints
stay under zero on its extraction, each with no low-threshold cell on its
path left to swap: twelve AXI read-data buffer registers
(``u_datapath.u_axi_rd.buffer_wdata[*]``, -4.7 to -0.5 ps) and one
scan input (``u_datapath.u_rotator.g_queue[54].entry_word[105]``, -3.2
ps). No wire changed.

4 What the time means
=====================

The same global-route database took 35.1 minutes for the first pass here
(6.4 hours of processor time at 10.9 threads) against 97.9 minutes (17.1
hours at 10.5 threads) in run 49. The second pass took 51.5 minutes
against 131.9. The 3.1 to 3.4 times longer passes of runs 48 and 49 were
therefore that machine's, not the frozen RTL's placement: on this machine
the passes take about what run 39's took on the machine before (28.4 and
42.9 minutes for its first two, on its own placement). The front stages
are faster still (synthesis to global route 54 minutes against 105 for
run 48).

ROUTE_END

5 Sign-off of the base
======================

``make signoff NUM_CORES=12`` ran in the same checkout on run 50's
databases: ``make fresh`` passed before and after, and ``signoff run
signoff/xce.toml --record -j 10`` (signoff 1.6d) took 50 minutes beside
the own checks. Its verdict is SIGNOFF FAIL: 25 checks pass, clocks and
electrical fail, slack is open, and frozen, antenna, rebuilt, levels,
faults and record have nothing to judge.

==========================  ===============================================
Check                       Run 50
==========================  ===============================================
Setup, SS / TT / FF         func and capture +20.7 / +225.2 / +264.0 ps;
                            shift +406.1 / +661.1 / +785.3 ps
Hold, SS / TT / FF          +6.1 / +0.9 / -4.1 ps in every mode; at FF 12
                            of 37,138 endpoints miss, -25.9 ps in all,
                            all AXI read-data buffer registers
                            (``m_axi_rdata[159]`` to
                            ``u_datapath.u_axi_rd.buffer_wdata[159]``
                            worst)
Clocks                      clock-pin slew 65.1 ps at TT on 11 of 17,567
                            pins (limit 60); port registers of ``clk`` up
                            to 63.6 ps from the mean arrival at SS on 30
                            of 2,597 (limit 58.8), all AXI read-data
                            registers; clock skew 103.1 ps
Electrical                  input slew 382.2 and 367.9 ps at SS (limit
                            320) on ``clock_leaf_split_trunk_45/A`` and
                            ``clock_leaf_split_trunk_19/A``, in every mode
Routing                     pass: no marker; 832,339 um, 854,049 vias
DRC                         pass in the 126 of 630 windows that the deck
                            ran
LVS, equivalence, RTL       pass
Power, IR drop              82.9 mW at SS on the workload (macros 68.2,
                            estimate), 0.86% static drop; goals pass
Bench, coverage, mutants    pass: 0.9991 lines per cycle, hit latency 5,
                            walk step 5 idle and loaded; 100% lines,
                            99.1% branches; mutants 30/30 and 19/20
==========================  ===============================================

The hold miss at FF sits on the paths that the threshold swaps left
(section 3); sign-off's figure (-4.1 ps) is close to the flow's own
(-4.7 ps). The pending rows of run 39 no longer matched: ``clocks:slew/TT``
keys no item (sign-off names them ``slew/MODE/TT``), so sign-off asked
for its removal. ``signoff/pending`` now holds run 50's misses, each keyed
to its items: ``xce:slack:hold/*/FF``, ``xce:clocks:slew/*/TT``,
``xce:clocks:port_skew/*/SS/clk`` and ``xce:electrical:slew/*/SS``.
A second run of the slack, clocks and electrical checks alone (``--only``,
its own ``--out``) with these rows gave each of the four checks' failing
items as open under its row, with the same figures, and nothing failed
outside them. The causes of the two clock-slew misses and of the port skew were not
traced in this sitting, and no ECO on the routed database was written
for any of the four.

6 Own checks of the base
========================

In the same ``make signoff``: the four-state reset simulation, scan shift
through all 16 chains and its planted fault, ``make depths`` (6 of 6,
walk step 5 at depths 16 and 48 with the tracker full), the floorplan
check, utilization and Vt mix (51.5%, 79,967 cells, no SLVT), the port
slack on both budgets and the three planted faults pass. Two fail:

* SRAM clock advance (``scripts/sram_clock_advance.tcl``): 5 of 26 pins
  under 45 ps at FF, 40.4 to 44.3 ps (line-buffer slices 2 and 3, the
  destination translator's ways 0 and 1); every pin lies within 65.1 to
  88.0 ps at SS.
* Port clock (``scripts/port_clock.tcl``): the same 30 AXI read-data
  registers as sign-off's, +63.6 ps at SS at worst.

Port slack (``scripts/port_slack.tcl``), base and ECO budgets in ps:
AXI in +137.9 / +19.9, out +181.8 / +63.8; command in +150.8 / +30.8,
out +500.1 / +380.1; completion in +148.6 / +28.6, out +401.2 / +281.2;
APB in +1,117.9, out +2,780.7.

``make check-clock-hold`` then held and released all 3,737 clock nets of
run 50's final database with no route between, and
``scripts/check_eco_changes.tcl`` found their 215,063 wire shapes kept
(rule ``clock_wires``) and refused a copy with a destroyed clock wire.
This is the first time the hold and release ran on the project's own
base rather than the flow's example design.

7 The ECO revision
==================

``make signoff`` went on to build the ECO on run 50's base. Its
extraction ended, and the ECO session had found its 198 link ports (370
port cells, 568 nets) when it was stopped, under a minute in, to free
the machine for a sign-off run of the slack, clocks and electrical
checks that tries the new pending rows' keys before the end of the
sitting. The ECO's route, which needs about 40 GB, could not have ended
in the time left. The ECO revision therefore has no database, no checks
and no sign-off from the frozen RTL.

8 What stays open
=================

* The base's four sign-off misses above and its two own-check misses,
  which need an ECO on the routed database.
* The ECO revision from the frozen RTL: its build on run 50's base, its
  ``clock_wires``, SRAM advance and port-clock checks on its own
  database, its change count, equivalence and sign-off. The README's
  ``xce_eco`` column and the two ``xce_eco`` rows of ``signoff/pending``
  are still run 31's, of the RTL before the mend.
