=====================================================
 Runs 39 to 41: the detailed route at its cause
=====================================================

Runs 26 to 38 kept one structure: a full detailed route cut after its
fourth pass, then a routed-database ECO stage and repair rounds that drew
wires beside neighbours held as special wiring. This record measures that
structure's starting point first, then changes it: the placement is
changed so that the full route converges on its own, hold repair moves
ahead of detailed routing with margins that follow the measured estimate
gap, and the base's flow ends at the detailed route, with only threshold
swaps after it.

1 What run 31's detailed route left
===================================

1.1 Sign-off on the detailed-route database
-------------------------------------------

Record 19 concluded that the router neither reports nor repairs corner
spacing, from its per-pass violation table and from a bare
``drt::check_drc`` on run 31's detailed-route database (39 corner-spacing
markers between two nets). Sign-off's ``routing`` and ``drc`` were not
run on that database then. They ran here (signoff 1.6d, ``--only
routing,drc``, ``-D stage=routed_fill``, their own ``--out``) on run 31's
``routed.odb`` with fill added (``filler_placement``, which draws no
wire) and its GDS streamed as the flow streams the final one:

==============================  =============================================
Check                           Run 31's detailed route (cut after pass 4)
==============================  =============================================
``routing``, rule markers       15: 12 M3 metal spacing (each between a
                                signal net and ``VDD`` or ``VSS``), 3 shorts
                                (M2 between two signal nets, M3 and M4
                                with ``VDD``), 1 V5 cut spacing on a clock
                                net
``routing``, corner spacing     none
``routing``, opens              0 of 84,614 signal nets
``drc``                         2 M4.AUX.3 ("M4 may not bend") at
                                (191.6, 102.9) um, the M4 short's place;
                                126 of 630 windows
``router_violations`` figure    16
==============================  =============================================

So the 39 corner-spacing markers of the bare check were not seen by
sign-off's check of the same wires, which leaves out a bare check's false
markers at its tiles' edges (``signoff help layout``, routing). The
router's own table of its first pass lists corner spacing too (one on M3,
table below). Record 19's statement is withdrawn: every corner-spacing
marker that sign-off found in runs 31 and 37 lies on wires that the
routed-database ECO stage or its repair rounds drew. The markers that
sign-off finds in the full route are the router's last 57 violations
(18 M3 metal spacing, 3 shorts, 1 cut spacing among them) and nothing
else.

1.2 Per pass of the full route
------------------------------

Run 31's route log (12 threads; threads in use is processor time over
elapsed time):

======  ========  =======  ===========  ===========  ==============================
Pass    Minutes   Threads  Violations   Peak memory  Largest kinds (layer)
======  ========  =======  ===========  ===========  ==============================
0       37.9      9.7      27,692       34.6 GB      eolKeepOut 5,568 (M2), recheck
                                                     5,213 (M2) and 3,125 (M3),
                                                     short 1,756 (M2), metal
                                                     spacing 1,644 (M3) and
                                                     1,411 (M4)
1       44.3      11.1     3,375        38.2 GB
2       27.2      11.0     2,037        38.2 GB
3       14.3      10.6     57           38.2 GB      metal spacing 18 (M3),
                                                     recheck 14 (M2), 10 (M3)
======  ========  =======  ===========  ===========  ==============================

The first pass ran again here on run 31's global-route database with
its markers written (12 threads, 30.4 minutes, 33.2 GB peak) and gave
the same 27,692 violations. ``scripts/marker_density.py`` sets them
against the standard-cell density of 10 um bins (cell area over the
bin's area outside the macros, on the same database):

===============  =====  ==========  =======  ================
Density          Bins   Free um2    Markers  Per 100 um2
===============  =====  ==========  =======  ================
under 0.2        179    13,647      1,727    12.7
0.2 to 0.3       84     6,769       3,312    48.9
0.3 to 0.4       58     4,642       3,222    69.4
0.4 to 0.5       55     5,049       3,927    77.8
0.5 to 0.6       78     7,800       8,626    110.6
0.6 to 0.7       34     3,400       6,169    181.4
0.7 and over     2      200         540      270.0
===============  =====  ==========  =======  ================

The markers per area rise with density, fourteen times from the emptiest
bins to the 0.6 to 0.7 ones. The fifteen bins with the most markers
(211 to 387 each) all lie in the band y = 100 to 120 um between x = 90
and 310 um, at densities of 0.59 to 0.70, just south of the rotator
queue's density screen (y = 117.9 to 137.9 um), while 36% of the free
area (179 bins) holds cells at under 0.2.

Cells with poor pin access: of the 11,561 first-pass markers on M1, V1
and M2 that lie inside a cell, 4,549 lie in scan registers (``SDFHx1``,
0.26 a cell), 1,533 of them at the height of the scan-enable pin's M2
shape (0.036 to 0.054 um above the cell's lower edge), the pin of run
21's DRT-1231 stops. By rate, ``AO221x1`` (2.63 markers a cell),
``AO33x2``, ``AO32x1``, ``AO222x2`` (1.1 to 1.4), ``OA22x2`` and
``OA211x2`` (0.45) lead, against 0.13 over all cells.

2 Hold margins by endpoint kind
===============================

``scripts/hold_hops.tcl`` routes a database globally as the global-route
stage does and reads each endpoint's hold slack (the worse of the two
corners) on the estimate and, with a SPEF, on the extraction.

On run 31's tree database, before the global-route stage's repair:

=======  ======  ======  ======  ======  =======  =======
Kind     < 0     0-2     2-5     5-10    >= 10    All
=======  ======  ======  ======  ======  =======  =======
scan     167     249     1,033   3,196   12,876   17,521
data     109     52      138     300     36,815   37,414
port     0       0       0       0       794      794
=======  ======  ======  ======  ======  =======  =======

4,645 scan inputs lie between 0 and 10 ps, and the stage's repair at
the 10 ps margin added 4,653 hold cells on scan inputs (3,579 hold cells
after the tree, 8,722 after global route, 6,828 of them on scan inputs):
the margin bought them. The gap, estimate minus extraction, on run 31's
routed database and its extraction:

=======  ==========  =======  =======  =======  =======  =======
Kind     Endpoints   Mean     Median   95%      99%      Most
=======  ==========  =======  =======  =======  =======  =======
scan     17,521      +0.8     +0.7     +4.7     +9.1     +24.6
data     37,414      +12.1    +10.4    +39.6    +52.1    +63.4
port     794         +3.2     +2.7     +9.8     +14.9    +43.3
=======  ==========  =======  =======  =======  =======  =======

(ps; a positive gap is an estimate more hopeful than the extraction.)
Scan hops are short, and their gap is small; the 10 ps margin is meant
for the long nets of the other kinds. Scan inputs now take
``SCAN_HOLD_MARGIN`` = 5 ps, the 95th percentile of their gap, and the
other endpoints keep ``HOLD_MARGIN`` = 10 ps: the repair runs at 5 ps on
every endpoint, then, with the scan inputs' hold checks set aside by a
flow-only exception that is removed after it, at 10 ps on the rest.
Hops whose gap exceeds the margin are left to the threshold swaps.

3 Placement trials
==================

Three trials start from the same synthesis (run 31's netlist, whose key
still holds) and build floorplan to global route on 6 threads (trial C
on 4), side by side; their times are not the flow's. Each stage key
names the trial's settings. Trial D is run 31's own tree database with
the new global-route stage (scan margin 5 ps, no padding).

=================================  ============  ============  ============  ====================  ============
Figure                             Run 31        Run 39 (A)    Run 40 (B)    Run 41 (C)            Run 42 (D)
=================================  ============  ============  ============  ====================  ============
Target density                     0.60          0.50          0.60          0.50                  0.60
Padding in legalization (sites)    none          1             1             1; 2 on 11 families   none
Scan / other hold margin (ps)      10 / 10       5 / 10        10 / 10       5 / 10                5 / 10
Bins of 10 um over 0.6             36            1             n/m           n/m                   36
Setup, tree stage (ps)             +1.4          -3.4          -19.4         -5.0                  +1.4
Setup, end of global route (ps)    -3.2          -29.6         -24.4         -8.8                  -3.1
Hold, end of global route (ps)     -11.2         -16.7         -1.1          -34.2                 -13.7
Global-route wire length (um)      933,108       1,001,175     945,448       1,003,705             n/m
Hold cells after the tree          3,579         3,591         4,360         n/m                   3,579
Hold cells after global route      8,722         5,766         9,451         n/m                   n/m
... of them on scan inputs         6,828         4,083         7,461         n/m                   n/m
First detailed pass, violations    27,692        28,985        not run       not run               not run
First pass, minutes / peak GB      37.9 / 34.6   28.4 / 35.5
=================================  ============  ============  ============  ====================  ============

(n/m: not measured; run 42 keeps run 31's placement and tree. Timing figures are the stage's own, on the
global-route estimate at the slow and fast corners.)

The spread placement did what it was meant to: trial A's bins over 0.6
fell from 36 to one, and 119 bins now sit at 0.4 to 0.5. Its first
detailed pass did not gain from it: 28,985 violations against 27,692,
with more M4 metal spacing (1,819 against 1,411) on 7% more wire. The
markers of run 31's first pass crowd where the cells crowd, but the
count follows the cells and pins, not the density: spreading them moves
the markers with them. Padding every cell in legalization cost setup at
global route (trial B, -24.4 ps against -3.2 ps, with nothing else
changed) and added 729 hold cells. The scan hold margin did what the
measurement promised: trial A's global-route stage added 1,574 hold
cells on scan inputs where run 31's added 4,653 (2,956 fewer hold cells
in all), and its hold repair at the stage took a fraction of the time.

4 Run 39: the full route to zero, no wire change after it
=========================================================

Trial A's global-route database was routed by the new route stage
(commit ``1fcd22b``, 12 threads, nothing else heavy on the machine):
no pass cap, a 240-minute time-out and any violation left failing the
stage. It ended with no violation after 49 passes (numbered up to 60;
the router skips numbers), in 170 minutes at a 39.9 GB peak:

======  ===============  ===========  ========  =======
Pass    Kind             Violations   Minutes   Threads
======  ===============  ===========  ========  =======
0       optimization     28,985       28.4      11.0
1       optimization     3,199        42.9      11.0
2       optimization     1,602        27.4      10.4
3       optimization     45           14.3      10.0
4       guides tiles     12           9.3       1.9
5       guides tiles     12           3.7       1.5
6       stubborn tiles   1            16.3      11.7
7-59    all three        1 to 3       25.2      1 to 11
60      stubborn tiles   0            2.1       11.1
======  ===============  ===========  ========  =======

Passes 1 to 3 left fewer violations than run 31's (3,199, 1,602 and 45
against 3,375, 2,037 and 57), and the four optimization passes took
113 minutes against 124. The last 45 violations took 57 minutes: the
guides-tiles passes run on one or two threads, and one or two M2 metal
spacing violations stood from pass 6 to pass 59 while the router cycled
through its strategies. Run 14's fifth pass (the first in guide tiles),
which had not ended after 34 minutes, was the reason for the cap; here
the same pass took 9 minutes.

The threshold-swap stage then read the routed database with its
extraction (7 minutes, 3.3 GB), with fill placed by the route stage:

=========================================  ==========================
Figure (extracted, func, base budgets)     Run 39
=========================================  ==========================
Setup at SS before / after the swaps       +2.5 / +17.9 ps (11 swaps)
AXI inputs at the ECO budgets              -14.6 to +5.1 ps (10 swaps)
Slew misses                                0
Hold at FF before / after the swaps        -13.9 / -19.2 ps (56 swaps)
Hold endpoints left under 0                about 20, all on
                                           ``u_axi_rd`` (R data and
                                           ``pte_err``), no low-threshold
                                           cell on their paths
SRAM clock advance                         3 of 26 pins under 45 ps at
                                           FF (42.0, 42.1, 44.4 ps);
                                           two swaps taken back for hold
=========================================  ==========================

The AXI read-data input paths are the endpoints that the global-route
stage's hold repair could not mend (-17.3 ps on its estimate, "unable to
repair all hold checks within margin"): at the ECO's budgets their setup
at SS leaves no room for a delay cell, which costs about three times at
SS what it buys at FF. In run 31 the routed-database ECO stage mended
them on the extraction; with that stage gone, nothing does yet. The three
SRAM taps were likewise moved by that stage before.

5 Sign-off of run 39's base
===========================

``signoff run signoff/xce.toml --only
routing,drc,slack,lvs,electrical,clocks,antenna,placement,macros,grid``
(signoff 1.6d, ``-j 8``, its own ``--out``) on run 39's final database
and GDS:

==============  ======  =====================================================
Check           Result  Figure
==============  ======  =====================================================
``routing``     pass    0 markers, 0 opens, 0 shorts; 840,787 um of wire,
                        867,203 vias (it failed only on the pending row
                        that asked for markers)
``drc``         pass    no class beyond a stock block's in the 126 of 630
                        windows that the deck ran (failed only on the
                        pending row)
``lvs``         pass    7 of 7
``electrical``  pass    19 of 19
``slack``       fail    setup func and capture SS / TT / FF +17.9 / +230.2
                        / +274.7 ps, shift +333.2 / +609.7 / +759.9 ps;
                        hold SS +3.4, TT +4.0, FF -19.0 ps in every mode
                        (30 of 37,051 endpoints, -132 ps in all, from
                        ``m_axi_rresp[1]`` to ``u_axi_rd.pte_err`` and the
                        read-data registers)
``clocks``      fail    clock-pin slew 76.4 ps at TT on 3 of 17,525 pins
                        (``u_line_seq.stage_strb_last[3][5]`` and two
                        beside it; limit 60); port skew 49.4 ps at SS
                        (limit 58.8); skew 123.9 ps
placement,      pass    4, 11 and 7 items
macros, grid
==============  ======  =====================================================

The own checks on the same database: utilization 51.4%, 79,631
standard cells, SLVT 0 (``scripts/cell_mix.tcl``); port registers -43.4
to +42.0 ps from the mean at SS (``scripts/port_clock.tcl``); interface
slack at the base budgets AXI in +123.1 and out +182.3 ps, at the ECO
budgets +5.1 and +64.3 ps (``scripts/port_slack.tcl``); floorplan,
pins, keep-outs and 16 scan chains pass (``scripts/check_floorplan.tcl``);
SRAM clock advance fails on 3 of 26 pins, ``g_buffer[3]`` wclk and rclk
at 42.0 and 42.1 ps and ``u_xlate_dst.g_way[3]`` at 44.4 ps at FF
(``scripts/sram_clock_advance.tcl``). Hold cells: 5,766 (4,083 on scan
inputs, 164 on other register inputs, 1,519 on other cells), against
8,785 (6,858 on scan inputs) in run 31. Power, IR, scan shift, the reset
simulation and the bench were not run on this database.

So the structure this record set out to change does what it should for
routing: the full route converges on its own, and with no wire drawn
after it the routing and DRC checks are clean. What the removed ECO
stage did for timing has to move ahead of the route, as the next step:
the AXI read-data inputs' hold (a repair that may trade setup at the ECO
budgets against hold, or a path of its own for those inputs), the SRAM
taps of ``g_buffer[3]`` and ``g_way[3]`` (the tree stage aims at its
estimate; 45 ps at FF is the bound they miss), and the three slow clock
pins, whose leaf the spread placement lengthened.

6 The ECO revision in the router's incremental mode
===================================================

``eco/xce_eco.tcl`` now leaves every unchanged net with its wires and
calls the router once, without held nets or repair rounds: the nets
without wires (the moved port nets, the changed cells' nets and the 252
nets over their pins) are routed in the first pass, and later passes
repair with every net an ordinary one. Its first build on run 39's final
database (commit ``5dd5dea``, 12 threads) was started beside run 39's
sign-off, reached 20% of its first pass with no violation after 5.4
minutes, and was ended by the kernel's out-of-memory killer at 36.7 GB
(it had been given the first place in that queue, so that the sign-off
went on). The change count of that run was 18 resized, 341 moved and 4
added cells. A second build started once the sign-off had ended, alone on the
machine but for a CI run. Its first pass routed the nets without wires
and re-read the whole die: 5,670 violations in 29.1 minutes at a 39.5
GB peak (M2 metal spacing 2,181, M1 metal spacing 1,116, M3 shorts 460,
M2 shorts 379), about what run 21's incremental route left (5,605). Its
second pass was running when this record was written, so the ECO
revision has no verdict on the current flow.

7 Time
======

Run 39's detailed route took 170 minutes on 12 threads, 46 minutes more
than run 31's cut route, and 57 of them went to the last 45 violations.
With run 31's times for the other stages (synthesis to placement 9,
clock tree 15, global route 66, swaps 7) the base alone reaches GDS in
about 4.5 hours, before any sign-off: the flow does not yet meet the
5-hour bound to both verdicts. The global-route stage on 6 threads
beside other trials took 33 minutes in run 39 (its hold repair shorter
with the scan margin); its time on 12 threads alone was not measured.
