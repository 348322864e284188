==========================================================================
 Runs 28 and 29: a 5 ps hold margin in the ECO stage, and a clean run
==========================================================================

Run 28 is commit ``924c072``'s flow (the ECO stage's hold margin at 5 ps,
was 10) from run 23's routed database, in a build folder of its own, on 12
threads, started a minute after run 29 and beside its first stages. Run 29
is ``make signoff NUM_CORES=12`` from a clean checkout of ``924c072`` with
an empty build folder. The placement and clock-tree databases of run 29
have the same bytes as run 23's (MD5 ``12d4e700...`` and ``36e082db...``),
so at a fixed thread count the stages repeat exactly and run 28 showed,
two hours ahead, what run 29's later stages would give. The pending list
of ``ef57133``, written from run 28 and read by no stage, was merged into
run 29's checkout before its sign-off began.

1 Run 28: the ECO stage at a 5 ps hold margin
=============================================

==================================  ===========================================
Step                                Figures
==================================  ===========================================
ECO stage (23 minutes with the      routed: setup -13.2 ps, hold -2.7 ps on the
extraction, 30.1 GB at peak)        flow's extraction, 8,722 hold cells; the
                                    same 4 SRAM taps moved as in run 26; 58
                                    buffers for slew; 51 hold cells from the
                                    resizer and 9 more from the stage's own
                                    mend, these on AXI read data inputs
                                    (``u_datapath.u_axi_rd.buffer_wdata[...]``,
                                    9.0 to 13.5 ps after it); 340 nets changed
                                    or moved, 26 with router violations and
                                    248 over changed pins routed with 83,614
                                    held: 1,487 router violations after the
                                    first pass, then 119, 62, 13, 13 and 0
Route check and repair (25          the router's checker: 1,010 markers (627
minutes)                            end-of-line keep-out, 159 corner spacing,
                                    142 spacing, 60 end-of-line spacing, 21
                                    minimum width, 1 short); 303 nets routed
                                    again with 83,929 held: 292 violations
                                    after each of the first three passes,
                                    then 18, 8 and 4, and the route ran to
                                    its end
Threshold swaps (6 minutes with     2 SRAM clock buffers; 3 setup swaps (-17.8
the extraction)                     to +5.7 ps at SS); no slew pin; 14
                                    registers to their regular-threshold twin
                                    for hold (-3.2 to +1.9 ps at FF), two
                                    endpoints left at 1.9 ps under the 2 ps
                                    target with no candidate
GDS                                 under a minute; 54 minutes in all
==================================  ===========================================

Sign-off of run 28: ``signoff run signoff/xce.toml --only
slack,electrical,lvs,drc,routing,clocks,structure -j 6`` beside run 29's
routing, with the pending list of run 26; the own checks ``sram_clock``,
``port_slack``, ``port_clock`` and ``cell_mix`` on the same database.

========  ==============================  ==============================
Corner    func and capture (setup/hold)   shift (setup/hold)
========  ==============================  ==============================
SS        +5.7 / +10.6 ps                 +523.0 / +10.6 ps
TT        +216.6 / +6.0 ps                +722.4 / +6.0 ps
FF        +254.9 / +1.8 ps                +822.7 / +1.8 ps
========  ==============================  ==============================

=============================  ====================  ====================
Figure                         Run 26 (10 ps)        Run 28 (5 ps)
=============================  ====================  ====================
Hold cells added by the stage  626                   60
Nets routed with others held   3,901                 614
Router after its last pass     18 violations         0 violations
Checker markers                1,681                 1,010 (159 corner
                                                     spacing)
Repair route                   stopped, DRT-1231     ran to its end, 4
                                                     violations
Sign-off setup at SS           +5.2 ps               +5.7 ps
Sign-off hold at FF            +2.4 ps               +1.8 ps
Electrical, LVS, structure     pass                  pass
DRC, judged errors             89 M2.S.6, 208        8 M3.S.6
                               M3.S.6
Routing markers                795                   32 (8 M2 and 24 M3
                                                     corner spacing)
Clocks                         pass                  22 of 24: one port
                                                     register 58.9 ps after
                                                     the mean at SS
SRAM pins outside the window   2 of 26               2 of 26 (slice 4 at
                                                     42.4, 42.3 ps at FF)
AXI inputs, base / ECO budget  +115.7 / -2.3 ps      +121.1 / +3.1 ps
Standard cells                 82,766                82,200
Utilization, SLVT              51.9%, 0%             51.8%, 0%
=============================  ====================  ====================

At 5 ps the stage's reroute is a sixth of run 26's, its router ends with
no violation, the repair route ends, and the deck's errors fall from 297 to
8; hold is met at FF (+1.8 ps), since the stage's mend gives nine AXI
read data inputs a hold cell, ``buffer_wdata[114]`` (run 27's worst) among
them. Of the 32 routing markers, one lies on a net that the ECO stage
routed, 28 on a net named in the route check's markers, which the repair
route draws again with the others held, and 3 on neither: the held
route's router still checks no corner spacing against held wires, and
fewer new wires only make fewer such places.

Two checks that passed in run 26 now miss. Sign-off's ``clocks`` finds
``u_datapath.u_axi_rd.buffer_wdata[147]``, the latest register of the
design (537.6 ps at SS), 58.9 ps after the mean against 5% of the period
(58.8 ps): the mean of the register leaves at SS moved from 481.1 to
478.7 ps and that register from 539.0 to 537.6 ps against run 26, whose
ECO stage and repair route had left other wires. The tree leaves the AXI
read data registers within 1 ps of the limit, and no stage after routing
looks at their skew. Slice 4's SRAM pins read 42.4 and 42.3 ps of advance
at FF (window 45 to 100 ps), from the same tap move of slice 5 onto
``delaybuf_43_clk``, the buffer above slice 4's tap, whose added load the
ECO stage's prediction leaves out.

The I/O ECO was started on run 28's database (``make eco``, 12 threads):
its pin move and re-placement changed the same cells as run 23's (12
resized, 349 moved, 3 added) and its held route ended with 1 violation
after the eighth pass; its route check, 33 GB, was then stopped by the
kernel's memory limit beside run 29's detailed routing, and it was not
started again, since run 29's stages needed the memory until its end.

2 Run 29: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=12`` from a clean checkout of ``924c072``
(``git clone``, an empty build folder linked as ``build/``), started at
06:26. The pending list of ``ef57133`` was merged into the checkout at
08:20, during detailed routing. Run 28, its sign-off, a CI run of
``ef57133`` and the I/O ECO's start ran beside its first four hours, so
its global and detailed routing took longer than run 23's. The global
route, detailed route and routed databases are byte for byte run 23's
and run 28's (MD5 ``134d9118...`` and ``397da057...``).

==================================  =========  ================================
Stage                               Minutes    Note
==================================  =========  ================================
Synthesis                           1.5        67,228 cells
Floorplan, grid, scan               2
Global and detailed placement       6
Clock tree                          15
Global route                        68         run 23: 45; 20.9% of the
                                               tracks, no overflow
Detailed route                      140        run 23: 110; 27,692, 3,375,
                                               2,037 and 57 violations after
                                               its four passes, as run 23
ECO stage                           22         with the extraction; the same
                                               log lines as run 28
Route check and repair              21         1,010 markers, 303 nets; 4
                                               violations at the end
Threshold swaps                     6          with the extraction; the same
                                               swaps as run 28
GDS                                 0.5        ``final.odb`` byte for byte
                                               run 28's (MD5 ``29376910...``)
Sign-off and own checks             over 71    10 jobs; stopped in
                                               ``clocks`` (see below)
``make signoff``                    354        stopped by hand
==================================  =========  ================================

Sign-off (``signoff run signoff/xce.toml --record -j 10``) was stopped by
hand at 12:20, 71 minutes in, with every check ended but ``clocks``, whose
last audit (capture mode at SS) was still running, so that the session's
work could land; it wrote no verdict and no ``--record``, and the ``xce``
rows of ``runs/signoff.csv`` stay run 26's. Of the checks that ended, 22
passed or had nothing to judge (19 and 3), and ``routing``, ``drc``, ``power`` and
``ir`` (the last two the tool rows) failed only on their pending rows.
Run 28's ``clocks`` on the byte-identical database failed only on the port
skew of its pending row. Its figures equal run 28's wherever both ran:

========  ==============================  ==============================
Corner    func and capture (setup/hold)   shift (setup/hold)
========  ==============================  ==============================
SS        +5.7 / +10.6 ps                 +523.0 / +10.6 ps
TT        +216.6 / +6.0 ps                +722.4 / +6.0 ps
FF        +254.9 / +1.8 ps                +822.7 / +1.8 ps
========  ==============================  ==============================

No endpoint misses in any mode or corner (TNS 0). The own checks
``reset_sim``, ``scan_shift`` (16 chains: 11 of 1,155, 4 of 1,154 and 200
on ``apb_pclk``) and its fault case, ``run_depths``, ``floorplan``,
``sram_clock_fault``, ``cell_mix`` (51.8%, 82,200 cells, SLVT 0%),
``port_clock_fault``, ``port_slack`` (every interface on the base budgets)
and its fault case, ``ir_drop`` and its fault case passed; ``sram_clock`` (slice 4 at 42.4
and 42.3 ps at FF) and ``port_clock`` (``buffer_wdata[147]`` at +58.9 ps
at SS) failed, each on its pending row.

=========================  =====================  ====================
Interface (SS, func)       Base budget            ECO budget
=========================  =====================  ====================
AXI in, out                +121.1, +185.4 ps      +3.1, +67.4 ps
Command in, out            +164.3, +491.0 ps      +44.3, +371.0 ps
Completion in, out         +174.6, +423.0 ps      +54.6, +303.0 ps
APB in, out                +1,097.8, +2,748.3 ps  the same
=========================  =====================  ====================

``make ir-drop`` (the own check, on the limits' basis, an estimate): 1.46%
of VDD (9.20 mV at 237.7, 167.7 um) and 1.43% of VSS (9.04 mV), worst at
``output2207`` under the north edge; 100.6 mW on the IR basis (standard
cells 32.8 mW, macros 67.8 mW: each 256x128 at its Liberty power plus 0.6
mW, each 64x64 at its Liberty power; 61.8 mW of macro Liberty power).

The ECO revision has not been built on this flow, and its pending rows
are expectations from the base's.

3 Open
======

* Routing and DRC: 32 corner-spacing markers and 8 M3.S.6 errors between
  wires that the ECO stage or its repair route drew and held wires. The
  router of the held route does not check corner spacing against held
  (special) wiring; the next step is to route the two nets of each such
  checker marker as regular nets in the repair, or to end with one pass
  of the router over the whole die with every net regular.
* Port-register skew: one register 0.1 ps over the 58.8 ps limit at SS.
  The tree should place the port registers with a margin for the stages
  after it (a tighter port-leaf target), or the swap stage should check
  their skew.
* Slice 4's SRAM clock at FF: the ECO stage's tap prediction should count
  the delay that a moved tap adds to the other taps under its new buffer.
* Power and IR: the tool rows, unchanged.
* The I/O ECO revision on this flow.
