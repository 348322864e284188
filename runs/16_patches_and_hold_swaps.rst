=========================================================================
 Runs 24 to 27: threshold swaps, the held route's patches, hold by swaps
=========================================================================

Run 24 is commit ``1089275``'s flow (release 1.0 with the threshold-swap
stage and without the ECO stage's setup repair) from run 23's routed
database: the stages whose content keys changed (the ECO stage, the route
check and repair, the threshold swaps and the GDS) ran on 8 threads in run
23's build folder; synthesis to detailed routing are run 23's, whose keys
this commit leaves unchanged. Run 25 was ``make signoff NUM_CORES=12``
from a clean checkout of the same flow, stopped (section 4); run 26 is
``make signoff`` of the next flow in run 23's build folder (section 5) and
run 27 a trial of the ECO stage's hold margin (section 6). The trials of
sections 2 and 3 ran beside runs 25 and 26 in folders of their own, on 1
to 4 threads, at the lowest priority for the kernel's memory limit and
mostly at the lowest CPU priority; the stage times of runs 25 and 26
include that sharing.

1 Run 24
========

==================================  ===========================================
Step                                Figures
==================================  ===========================================
ECO stage (35 minutes, 33.2 GB)     routed: setup -13.2 ps, hold -2.7 ps on the
                                    flow's extraction, 8,722 hold cells; 4 SRAM
                                    taps moved, 626 hold cells added (hold
                                    +10.0 ps on estimated wires); 2,376 nets
                                    changed or moved and 1,495 over changed
                                    pins routed with 80,897 held: 7,951
                                    router violations after the first pass,
                                    then 965, 397, 30, 7, 7 and 0
Route check (5 minutes)             the router's checker: 1,953 markers;
                                    1,586 nets routed again with 83,212 held
Repair route (26 minutes)           688 and 681 violations after two passes,
                                    then DRT-1231 at
                                    ``u_datapath.u_rotator.g_queue[15].entry_word[77]/D``
                                    (a D pin this time); the nets keep the
                                    ECO stage's wires
Threshold swaps (4 minutes)         setup -24.4 to +5.1 ps at SS by five swaps
                                    to the low-threshold twin (``place11872``,
                                    ``_095954_``, ``_105062_``, ``place11877``,
                                    ``place12748``); hold +0.6 ps at FF; no
                                    slew pin over its limit; no SRAM clock
                                    buffer swapped (see section 3)
==================================  ===========================================

Sign-off of run 24 (``signoff run signoff/xce.toml --only
slack,electrical,lvs,clocks -j 4``, with release 1.0's pending list):

========  ==============================  ==============================
Corner    func and capture (setup/hold)   shift (setup/hold)
========  ==============================  ==============================
SS        +5.1 / +1.4 ps                  +525.5 / +1.4 ps
TT        +215.3 / +3.1 ps                +723.9 / +3.1 ps
FF        +254.7 / +0.6 ps                +823.7 / +0.6 ps
========  ==============================  ==============================

``slack`` and ``electrical`` passed every item and failed only on their
stale pending rows, which commit ``81bcf9c`` removed; ``clocks`` passed;
``lvs`` found the same short as runs 21 and 23 between
``clknet_1_0__leaf_u_datapath.u_rotator.g_queue[53].entry_clk`` and
``clknet_2_0_0_u_datapath.u_rotator.g_queue[57].entry_clk``. The own SRAM
check read 5 of 26 pins outside the window (slice 6 at 104.4 and 104.5 ps
and ``u_xlate_dst`` way 3 at 105.7 ps at SS, slice 4 at 42.7 and 42.8 ps at
FF).

2 The held route's hidden patches
=================================

The LVS short lies on M4 at (89.797 to 89.805, 102.480 to 102.504) um,
where the router's checker also marks it. The two nets' M4 wires there, in
the DEF of the routed database and of the ECO stage's:

==========================  ==========================  ==========================
Net                         routed                      after the ECO stage
==========================  ==========================  ==========================
``g_queue[53]`` leaf        wire from 89.916 um, via    wire from 89.820 um, via
                            at 89.916 um                at 89.820 um (routed
                                                        again: its low wires
                                                        cross a changed pin)
``g_queue[57]`` branch      wire to 89.724 um, via and  unchanged (held)
                            patch ``RECT ( 0 -12 81
                            12 )`` to 89.805 um
==========================  ==========================  ==========================

The ECO stage holds the unchanged nets as special wiring, built from the
wire path iterator of the database. That iterator skips the router's
patches (``RECT``: minimum-area and end-of-line fills at a point of a
wire); OpenROAD's source says so (``dbWirePathItr::getNextShape``: "order
wires doesn't understand RECTs so just hide them"). The held copy of the
``g_queue[57]`` branch therefore had no patch, the router put the new
``g_queue[53]`` wire's via 3 nm from where the patch ends, and the patch
came back with the held wires.

Patches also sit at most of the checker's markers. Of run 24's 1,953
markers on the ECO stage's database, 1,029 lie within 60 nm of a patch of
one of their own nets on the marker's layer; moved 1 um along x, the same
markers find a patch 12 times:

=======================  =======  ==================  ==================
Marker                   Count    Near a patch        Moved 1 um
=======================  =======  ==================  ==================
Corner spacing           979      822                 8
End-of-line keep-out     730      147                 3
Metal spacing            150      24                  1
End-of-line spacing      73       18                  0
Minimum width            19       18                  0
Short                    2        0                   0
=======================  =======  ==================  ==================

Sign-off's M2.S.6 and M3.S.6 errors are corner-to-corner spacing, the
largest class. Run 26 (section 5) showed which patch: with the held
patches in the router's sight, the clock-leaf short went, but most
corner-spacing markers stayed, and nearly all of them lie at a patch that
the ECO stage's router drew on a net that it routed, against a held wire.
The end-of-line keep-out markers mostly lie on one held net each and are
not explained by patches.

3 Changes after run 24
======================

None of these was in runs 24 and 25; run 26 (section 5) is the first route
with them. The first two were shown on their own as follows.

==============================  ============================================
Change                          Where and what it showed
==============================  ============================================
Held nets keep their patches    ``flow/held_route.tcl``: ``wire_patches``
                                decodes each held net's patches (the last
                                point of the wire plus the four offsets, on
                                the decoder's layer) and adds them to the
                                special wiring that the router sees; the
                                nets over changed pins count patches on M2
                                too. On run 23's routed database all 84,114
                                routed nets were held in 28 s with 1,688,462
                                boxes, the ``g_queue[57]`` branch's patch
                                among them, and released with every wire as
                                before; the nets over the pins of 600
                                sampled cells rose from 2,056 to 2,058.
SRAM clock swap tolerance       ``flow/threshold_swap.tcl``: the twin of a
                                macro's clock buffer loads the tree net a
                                little differently and moves every arrival
                                below it by hundredths of a picosecond;
                                run 24's stage refused both slow-corner
                                swaps for that (+0.6 ps before and after).
                                The worst hold may now move by 0.05 ps.
Hold by threshold swaps         ``flow/threshold_swap.tcl``,
                                ``SWAP_HOLD_TARGET`` = 2 ps: after the setup
                                and slew swaps, every endpoint under the
                                target at SS or FF, with scan enable free and
                                test mode at 0 and at 1 (sign-off's three
                                modes), gets the regular-threshold twin on
                                the low-threshold cells of its path, the
                                slowest stage first and the launching
                                register among them, while setup through
                                the cell stays at 5 ps (or its value
                                before) and hold at a swapped register's own
                                inputs stays at the target (or its value
                                before).
==============================  ============================================

The swap stage with both changes, on run 24's repaired database (2
threads): the two SRAM clock buffers took their twins (slice 6 from 104.5
to 78.4 ps and ``u_xlate_dst`` way 3 from 105.7 to 88.1 ps at SS), the
same five setup swaps took setup from -24.4 to +5.1 ps, and four
registers, each launching a path with no other low-threshold cell, took
theirs: hold from +0.6 to +2.4 ps at FF. Sign-off's ``slack`` on that
database (``-D stage=swap24 --only slack,clocks -j 2``):

========  ==============================  ==============================
Corner    func and capture (setup/hold)   shift (setup/hold)
========  ==============================  ==============================
SS        +5.1 / +3.6 ps                  +525.5 / +3.6 ps
TT        +215.3 / +4.4 ps                +723.9 / +4.4 ps
FF        +254.7 / +2.4 ps                +823.7 / +2.4 ps
========  ==============================  ==============================

On run 23's routed database, before the ECO stage (hold -2.7 ps at FF, 23
endpoints under 2 ps, 6 under 0), the hold swaps alone took 19 registers
and one scan-input buffer to their twins, each adding 4 to 12 ps to its
path, and left hold at +0.8 ps at FF with one endpoint under the target
(``u_datapath.u_axi_rd.buffer_wdata[114]/D``, no candidate left); setup
went from -13.2 to +7.9 ps by one swap. Most of those paths are scan hops
from one register's output straight to the next one's scan input, which
only a hold cell or a slower launching register can mend. So the ECO
stage's 626 hold cells, and with them about half of its reroute, could
give way to swaps; its hold margin (10 ps) is left as it is until a run
shows the patches' effect on the routing checks.

4 Run 25, stopped
=================

Run 25 was ``make signoff NUM_CORES=12`` from a clean checkout of
``1089275`` with an empty build folder, started at 00:26; the pending list
of ``81bcf9c``, which changes no file that a stage reads, was merged into
its checkout before sign-off. It was stopped by hand at 02:44, 50 minutes
into detailed routing: its floorplan to tree databases had the same size
as run 23's, so it was repeating run 23 stage for stage, and run 24 had
already shown what its later stages give, while the patches of section 2
were worth more of the machine's memory than a repeat. No clean
``make signoff`` has run since release 1.0.

5 Run 26: make signoff of this flow from run 23's routed database
=================================================================

``make signoff NUM_CORES=12`` at commit ``c8ad3b6`` (the flow of
``1efeb71``, both changes of section 3) in run 23's build folder: synthesis
to detailed routing are run 23's, whose content keys this commit leaves
unchanged, and the ECO stage, route check and repair, threshold swaps, GDS
and the base's sign-off with every own check ran. It was stopped by hand
at the I/O ECO, after the base's verdict, to free the memory for run 27.

==================================  ===========================================
Step                                Figures
==================================  ===========================================
ECO stage (30 minutes with the      the same taps, 626 hold cells and 3,901
extraction, 34.4 GB)                nets as run 24; 7,884 router violations
                                    after the first pass, then 916, 396, 35,
                                    25, 25 and 18 from the sixth to the
                                    eleventh: the patches now in sight of the
                                    router leave 18 (14 end-of-line keep-out,
                                    4 spacing)
Route check (3 minutes)             1,681 markers (832 corner spacing, 632
                                    end-of-line keep-out, 144 spacing, 53
                                    end-of-line spacing, 19 minimum width, 1
                                    short against an SRAM's obstruction); the
                                    clock-leaf short is gone
Repair route (16 minutes)           1,374 nets: 1,020 and 1,014 violations
                                    after two passes, then DRT-1231 at the
                                    same D pin as run 24's
Threshold swaps (5 minutes)         2 SRAM clock buffers, 4 setup swaps
                                    (-24.4 to +5.2 ps), no slew pin, 4
                                    registers for hold (+0.5 to +2.4 ps at FF)
Sign-off and own checks             49 minutes on 10 jobs beside run 27's
                                    first two starts
==================================  ===========================================

Sign-off's verdict: SIGNOFF OPEN for ``xce``, 24 checks passed, open:
``routing``, ``drc``, ``power`` and ``ir`` (the last two the tool rows).
Its ``--record`` wrote the ``xce`` rows of ``runs/signoff.csv``; the
``xce_eco`` rows there are still run 23's.

========  ==============================  ==============================
Corner    func and capture (setup/hold)   shift (setup/hold)
========  ==============================  ==============================
SS        +5.2 / +3.6 ps                  +525.2 / +3.6 ps
TT        +215.7 / +4.4 ps                +723.7 / +4.4 ps
FF        +254.6 / +2.4 ps                +823.6 / +2.4 ps
========  ==============================  ==============================

=============================  ====================  ====================
Figure                         Run 23                Run 26
=============================  ====================  ====================
Setup at SS (func, capture)    -25.5 ps              +5.2 ps
Hold at FF                     +0.5 ps               +2.4 ps
Electrical                     8 slew pins           pass
LVS                            1 short               clean
DRC, judged errors             61 M2.S.6, 240        89 M2.S.6, 208
                               M3.S.6, 20 M4.S.2     M3.S.6
Routing markers                1,075                 795 (785 corner
                                                     spacing, 6 end-of-line
                                                     keep-out, 1 spacing)
Clocks (slew, port registers)  pass                  pass
SRAM pins outside the window   5 of 26               2 of 26 (slice 4 at
                                                     42.6 and 42.7 ps at FF)
Standard cells                 82,770                82,766
Utilization, SLVT              51.9%, 0%             51.9%, 0%
IR drop (own check, estimate)  1.46% VDD, 1.44% VSS  1.46% VDD, 1.44% VSS
=============================  ====================  ====================

The router's checker on run 26's ECO stage, by the nets of each marker
(routed by the stage, or held) and by the net whose patch lies within 60 nm
(the same count as in section 2):

==========================  =======  ====================================
Markers                     Count    Patch within 60 nm
==========================  =======  ====================================
Corner spacing, routed and  728      629 on the routed net, 41 on the
held net                             held net, 58 none
Corner spacing, two held    101      14 on a held net
nets
Corner spacing, two routed  3        1
nets
End-of-line keep-out, one   538      50
held net
Spacing, one held net       121      14
Other                       190      mixed
==========================  =======  ====================================

The own checks ``reset_sim``, ``scan_shift`` and its fault case,
``run_depths``, ``floorplan``, ``sram_clock_fault``, ``cell_mix``,
``port_clock`` and its fault case, ``port_slack`` and its fault case,
``ir_drop`` and its fault case passed; ``sram_clock`` failed (2 of 26).
Interface slack at SS in func mode, base / ECO budgets: AXI in +115.7 /
-2.3 ps, AXI out +186.5 / +68.5, command in +163.5 / +43.5, command out
+491.6 / +371.6, completion in +175.3 / +55.3, completion out +424.1 /
+304.1 ps. The AXI input under the ECO budget is the one figure worse
than run 23's (+16.6 ps): ``m_axi_wready`` to
``u_datapath.u_axi_wr.u_data.spare_valid`` passes two hold cells, one of
them (``hold24593``, 86.6 ps) from the ECO stage's hold repair, which in
run 23 followed the setup repair. The ECO revision needs that port on its
budget, so an I/O ECO on run 26's base would miss setup by about 2.3 ps.
The slice-4 SRAM is left early at FF by the ECO stage's tap move of
slice 5 onto ``delaybuf_43_clk``, the buffer above slice 4's own tap, which the
stage's prediction leaves out.

6 Run 27: the ECO stage's hold margin at 0 ps
=============================================

With the hold swaps of section 3 in the last stage, the ECO stage's hold
cells were tried at a margin of 0 ps (``ECO_HOLD_MARGIN=0`` on make's
command line, commit ``c8ad3b6``, run 23's routed database, 10 threads,
alone on the machine; 46 minutes to the GDS). Two earlier starts beside
run 26's sign-off were stopped by the kernel's memory limit (27 GB beside
sign-off's 15 to 20).

=============================  ====================  ====================
Figure                         Run 26 (10 ps)        Run 27 (0 ps)
=============================  ====================  ====================
Hold cells added by the stage  626                   6
Nets routed with others held   3,901                 350
Router after its last pass     18 violations         1 violation
Checker markers                1,681 (832 corner     959 (112 corner
                               spacing)              spacing)
Repair route                   stopped, DRT-1231     ran to its end: 246
                                                     violations, then 14,
                                                     8 and 4
Setup before / after swaps     -24.4 / +5.2 ps       -21.2 / +5.7 ps
Hold at FF before / after      +0.5 / +2.4 ps        -7.4 / -2.9 ps
swaps (flow's extraction)      (4 swaps)             (38 swaps)
LVS                            clean                 clean
Sign-off setup at SS           +5.2 ps               +5.7 ps
Sign-off hold at FF            +2.4 ps               -2.5 ps (4 endpoints,
                                                     TNS -4.0 ps)
DRC, judged errors             89 M2.S.6, 208        6 M3.S.6
                               M3.S.6
Routing markers                795                   not read: the check
                                                     had not ended
SRAM pins outside the window   2 of 26               2 of 26 (slice 4)
AXI inputs, ECO budgets        -2.3 ps               -0.3 ps
Standard cells                 82,766                82,146
=============================  ====================  ====================

Sign-off of run 27: ``signoff run signoff/xce.toml --only
slack,electrical,lvs,drc,routing,clocks,structure -j 10``; the own checks
``sram_clock``, ``port_slack``, ``port_clock`` and ``cell_mix`` on the
same database. At 0 ps the reroute shrank elevenfold, the corner-spacing
markers of the router's checker by seven eighths and the deck's errors
from 297 to 6, and the repair route ran to its end for the first time.
But hold is not met: sign-off reads -2.5 ps at FF in every mode on four
endpoints (``m_axi_rdata[114]`` to
``u_datapath.u_axi_rd.buffer_wdata[114]`` the worst; the flow read the
same four at -2.9 to -0.7 ps), reached from AXI data inputs through
regular-threshold hold cells and an input buffer, so no swap reaches them,
and 11 more lie between 0 and 2 ps on the flow's extraction. The margin therefore
stays at 10 ps in the flow. A margin between the two, with the swaps for
register-launched paths, is the next trial; run 21 at 5 ps added 60 hold
cells and routed 654 nets (record 13).

7 Open
======

* Routing and DRC: the held route's router checks no corner spacing
  between its new wires or patches and held wires; fewer new nets (run 27)
  leave fewer such errors, and the repair route can then finish.
* The hold margin of the ECO stage against the size of its reroute, with
  the input-port paths that only hold cells mend.
* Slice 4's SRAM clock at FF (42.0 to 42.7 ps), moved by another macro's
  tap move.
* The AXI inputs against the ECO budgets (-2.3 ps in run 26).
* The I/O ECO on the current flow, a clean ``make signoff`` of it, and the
  power and IR tool rows.
