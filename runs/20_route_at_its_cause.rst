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
