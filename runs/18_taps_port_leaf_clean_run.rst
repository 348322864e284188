==================================================================
 Runs 30 and 31: SRAM taps resized, a late port leaf, a clean run
==================================================================

Run 30 is commit ``e002c78``'s flow from run 23's routed database (whose
placement, clock tree, global route and detailed route databases have the
same bytes as a clean checkout's at 12 threads, records 16 and 17), in a
build folder of its own, on 12 threads, beside run 31's first stages.
Run 31 is ``make signoff NUM_CORES=12`` from a clean checkout with an
empty build folder, started at 12:50 on commit ``88d51f3`` (record 17's
flow).

1 What changed in the ECO stage (``flow/route_eco.tcl``)
========================================================

Three changes, each read from run 29's reports:

- **SRAM tap sizes on live timing.** The stage first tries every size of an
  SRAM's own clock buffer and moves the buffer to another tree buffer only
  when no size brings the macro into its window. Its arrivals are read
  from the last timing update, and a ``swapMaster`` does not bring one: in
  every run before run 30 each size was judged at the old size's arrival,
  no size ever won, and the stage always moved the tap. A slack query now
  updates the timing before each reading (a probe on run 28's final
  database: ``u_datapath.u_axi_rd.buffer_wdata[147]`` read 537.6 ps at SS
  for every size of its leaf buffer without it, and 521.4 to 549.4 ps
  with it).
- **No tap move above another macro.** In run 29, ``sram_clock_5`` moved
  onto ``delaybuf_43_clk``, a delay buffer with one load that lies above
  ``clkbuf_3_4_0_clk`` and so above slice 4's clock buffer; its added load
  made everything below it later, and slice 4 fell from inside the window
  to 42.3 ps of advance at FF. A move now takes no tree buffer that lies
  above another macro's clock buffer.
- **Late port leaves.** Run 29's late port register,
  ``u_datapath.u_axi_rd.buffer_wdata[147]``, hangs on
  ``clock_leaf_split_24`` (BUFx8, 15 loads), whose input wire from
  ``clkbuf_3_4_0_clk_regs`` runs about 90 um (110.8 ps from that buffer's
  output to the leaf's at SS); the register itself lies 36 um from the
  leaf, apart from the leaf's other 14 registers. It read +52.2 ps from the
  mean on the routed database and +58.9 ps after the ECO stage and the
  route repair. The stage now resizes the leaf buffer of any port register
  more than 48.8 ps (the 58.8 ps limit less a 10 ps margin, the drift seen
  in run 29) from the mean to the size that brings the leaf's port
  registers nearest it, on the extracted wires, before its hold repair.

The threshold-swap stage (``flow/threshold_swap.tcl``) gained one step,
read from run 30's own interface report: its final database had an AXI
read data input at -1.7 ps under the ECO's AXI budget of 765 ps
(``m_axi_rdata[60]`` to ``u_datapath.u_axi_rd.buffer_wdata[60]``, through
two regular-threshold ``HB4xp67`` hold cells and an input buffer), where
run 29 read +3.1 ps; the ECO stage, which repairs hold against the ECO's
budgets, times the nets that it changes on estimated wires. The I/O ECO may change at most 3% of the
instances and add no latency, and the AXI pins and their registers stay
where they are, so the base must meet those budgets as routed
(requirements, section 5). After its setup swaps, the
stage now reads the constraints again with the ECO's budgets and swaps
the regular-threshold data cells of the worst AXI port path under the
same rule as for setup (slowest stage first, kept only while hold
through the cell stays at the 5 ps hold margin), until the AXI ports
clear the 5 ps setup margin or no candidate is left.

2 Run 30: the trial
===================

Run 30 ran the ECO stage, route check and repair, and the threshold swaps
of ``e002c78`` from run 23's routed database (57 minutes to GDS); the
threshold swaps of ``6f34971`` then ran again on its repaired database
(run 30b, 5 minutes), since that step was written from run 30's own
report.

==================================  ===========================================
Step                                Figures
==================================  ===========================================
ECO stage (28 minutes with the      routed: setup -13.2 ps, hold -2.7 ps on the
extraction)                         flow's extraction, 8,722 hold cells; SRAM
                                    taps: 4 resized (``sram_clock_5`` and
                                    ``sram_clock_15`` to BUFx4f,
                                    ``sram_clock_12`` to BUFx2,
                                    ``sram_clock_16`` to BUFx6f), none moved
                                    (run 28: the same four moved); port leaf:
                                    ``clock_leaf_split_24`` BUFx8 to BUFx6f,
                                    its two port registers from +52.2 to
                                    +40.8 ps of the mean; 63 hold cells (13
                                    by the stage's own mend, on AXI read data
                                    inputs); 348 nets changed or moved, 26
                                    with router violations, 258 over changed
                                    pins; router 1,569 violations after its
                                    first pass, then 109, 47, 10, 10 and 0
                                    after its sixth
Route check and repair (24          the router's checker: 1,019 markers (627
minutes)                            end-of-line keep-out, 168 corner spacing,
                                    142 spacing, 60 end-of-line spacing, 21
                                    minimum width, 1 short; run 28: 1,010);
                                    317 nets routed again with the rest held:
                                    316 violations after the first three
                                    passes, then 16, 9, 9 and 4 at its end
Threshold swaps (run 30, 6          before: setup -6.0 ps at SS, hold -0.3 ps
minutes with the extraction)        at FF; no SRAM clock buffer outside its
                                    window; 1 setup swap (-6.0 to +14.5 ps);
                                    no slew pin; 2 hold swaps (to +2.6 ps at
                                    FF)
Threshold swaps (run 30b,           the same, and 6 ``HB4xp67`` hold cells on
``6f34971``)                        AXI read data inputs to their
                                    low-threshold twin (hold through each 51.1
                                    to 55.7 ps at FF): AXI ports at the ECO's
                                    budgets from -1.7 to +5.5 ps at SS
==================================  ===========================================

Sign-off of run 30's final database: ``signoff run signoff/xce.toml
--only slack,electrical,lvs,drc,routing,clocks,structure -j 6`` beside
run 31's detailed routing, with the pending list of ``88d51f3``:

==========================  ================================================
Check                       Run 30
==========================  ================================================
slack                       63 of 63 items: setup / hold func and capture
                            SS +14.5 / +6.2, TT +213.8 / +7.2, FF +253.0 /
                            +2.8 ps; shift SS +523.0 / +6.2, TT +722.4 /
                            +7.2, FF +822.7 / +2.8 ps
electrical, lvs, structure  pass (19, 7 and 7 items)
clocks                      every item passes (port skew 43.7 ps at SS at
                            ``buffer_wdata[113]``, 42.7 ps at FF; clock-pin
                            slew 51.6 ps at TT); the check fails only
                            because the pending row ``xce:clocks`` had
                            nothing under it
drc                         10 M3.S.6 (run 28: 8)
routing                     not counted: one of its tile runs was stopped
                            by the kernel's memory limit beside run 31's
                            detailed routing (37 GB)
==========================  ================================================

Own checks on run 30's final database: ``sram_clock`` pass (26 pins, 67.0
to 95.9 ps at SS, 49.7 to 59.3 ps at FF; slice 4 at 67.0 / 49.7 ps, was
54.9 / 42.4); ``port_clock`` pass (2,646 port registers, -28.5 to +43.7
ps at SS, -17.3 to +42.6 ps at FF); ``cell_mix`` pass (51.8%, 82,203
cells, SLVT 0); ``port_slack`` pass on the base budgets, with AXI inputs
at -1.7 ps on the ECO's, and +5.5 ps on run 30b's database.

3 Run 31: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=12`` started at 12:50:13 in a clean clone of
``88d51f3`` with an empty build folder (a link to a new cache folder). Its
checkout was moved forward by fast-forward merges while its detailed
routing ran and before its ECO stage began: to ``e002c78`` at 14:22:49
(detailed routing had begun at 14:19:56), to ``6f34971`` at 15:19, to
``5a38792`` at 15:21. Between
``88d51f3`` and ``5a38792`` only ``Makefile``, ``flow/route_eco.tcl``,
``flow/threshold_swap.tcl``, ``signoff/pending`` and the documents
change. No stage before the ECO stage reads any of them, and make read
its ``Makefile`` once, at the start (the one change there adds
``flow/port_leaves.tcl`` to the ECO stage's content key). The run is
therefore what a clean run of ``5a38792`` would be, stage for stage;
its placement, clock-tree and global-route databases have the same bytes
as run 29's (MD5 ``36e082db...`` for the tree, ``134d9118...`` for global
route), and its routed, ECO-stage, repaired and final databases have the same bytes
as run 23's routed database (``397da057...``) and run 30's ECO-stage and
repaired databases (``3528f5c8...``, ``5ed18cc0...``) and run 30b's final
one (``58b70826...``), so the trial's reports above are run 31's too.

==================================  ==========================================
Stage (12 threads)                  Minutes (ended at)
==================================  ==========================================
Synthesis                           1.6 (12:51:51)
Floorplan, grid, scan               1.7 (12:53:34)
Placement                           5.3 (12:58:53)
Clock tree                          15.2 (13:14:02)
Global route                        65.9 (14:19:54), most of it one-thread
                                    hold repair
Detailed route                      128.0 (16:27:51), 38.2 GB at peak
ECO stage with its extraction       17.5 (16:45:23)
Route check and repair              15.0 (17:00:24)
Threshold swaps with extraction     4.9 (17:05:18)
GDS                                 0.3 (17:05:34); 255 minutes from start
Base sign-off and own checks        45 (17:50)
==================================  ==========================================

The first five hours shared the machine with run 30, its sign-off checks,
a retry of the power check and a CI run (``.ci/run`` on a clean clone of
``6f34971``, passed in 1,143 s at the lowest priority).

Sign-off of run 31 (``signoff run signoff/xce.toml --record -j 10``, 45
minutes from 17:05, beside the own checks): **SIGNOFF OPEN xce**, 24
checks passed; routing, DRC, power and IR open, each on a pending row;
frozen, antenna, rebuilt, levels, faults and record not applicable. Its
``--record`` wrote the ``xce`` rows of ``runs/signoff.csv`` (setup
0.014529 ns, hold 0.002833 ns, cell area 12,684.4 um2, wire 784,972 um).

==========================  ================================================
Check                       Run 31
==========================  ================================================
slack (63 items)            setup / hold, func and capture: SS +14.5 /
                            +6.2, TT +213.8 / +7.2, FF +253.0 / +2.8 ps;
                            shift: SS +523.0 / +6.2, TT +722.4 / +7.2, FF
                            +822.7 / +2.8 ps; no endpoint misses (TNS 0)
clocks (24 items)           pass: port skew 43.7 ps at SS
                            (``u_datapath.u_axi_rd.buffer_wdata[113]``),
                            42.3 at TT, 42.7 at FF against 58.8; clock-pin
                            slew 51.6 ps at TT at worst against 60
routing (7 items, 38 min)   open: 33 corner-spacing markers, 7 on M2 and 26
                            on M3 (run 29: 8 and 24)
drc                         open: 10 M3.S.6 (run 29: 8)
lvs, electrical,            pass
structure, equiv, rtl,
gatesim, crossings, grid,
macros, placement,
parasitics, corners, sdc,
constrained, exceptions,
size, goals
bench, coverage, mutants    pass: 0.9991 lines a cycle; 100% of lines,
                            99.3% of branches; mutants 30/30 and 19/20
power, ir                   open (tool): the locked ``macro_mw`` entry of
                            0.0 mW is refused
==========================  ================================================

Own checks of ``make signoff`` on the same final database: reset_sim,
scan_shift (16 chains: 11 x 1,155, 4 x 1,154 on ``clk``, 200 on
``apb_pclk``) and its fault case, run_depths (0.9991 at depths 32 and
48), floorplan, sram_clock (26 pins, 67.0 to 95.9 ps at SS, 49.7 to 59.3
ps at FF) and its fault case, cell_mix (51.8%, 82,203 cells, SLVT 0),
port_clock (-28.5 to +43.7 ps at SS) and its fault case, port_slack (base
budgets: AXI in +123.5, out +190.8, command in +162.4, out +496.1,
completion in +175.7, out +428.6, APB in +1,097.8, out +2,748.3 ps; ECO
budgets: AXI in +5.5, out +72.8, command in +42.4, out +376.1,
completion in +55.7, out +308.6 ps) and its fault case pass. ir_drop and
ir_drop_fault failed without measuring, as told below.

The move of the checkout had one effect that the record must state. Make
read its ``Makefile`` once, but ``make signoff`` calls make again for the
own IR checks (``make ir-drop`` and ``make ir-drop-fault``), and those
calls read the moved checkout's ``Makefile``, whose ECO-stage content key
also lists ``flow/port_leaves.tcl``. The key's content changed, so each of
those calls began to build the ECO stage again in the same build folder,
beside sign-off: the first was stopped by the kernel's memory limit in
its router, the second by hand after three minutes, and both IR checks
failed without measuring. Neither wrote a database (the stage writes its
output only at its end; the MD5 of ``route_eco.odb``, ``final.odb`` and
``final.gds`` are unchanged), but they rewrote ``routed.spef`` (read only
by the ECO stage) and the ECO stage's reports and logs, so the ECO stage's
figures in this record are read from run 30's, whose database has the same
bytes. ``route_eco.odb`` was then given a new date, so that make takes it
as current under the new key (``flow/port_leaves.tcl`` itself did not
change), and both IR checks were run again by hand on the same final
database: ``make ir-drop`` passed (VDD 1.46%, 9.20 mV at 237.7, 167.7 um, ``output2207``; VSS 1.43%, 9.03 mV; 100.6 mW on the IR basis: standard cells 32.8, macros 67.8, of which 61.8 mW is the macros' Liberty power) and ``make ir-drop-fault`` passed (with VDD fed at 62 of its 248 points the check reads 18.77% and fails, as it must).

4 Before and after
==================

==============================  ======================  ======================
Figure                          Run 29 (``924c072``)    Run 31 (``5a38792``)
==============================  ======================  ======================
Setup, SS (func, capture)       +5.7 ps                 +14.5 ps
Hold, FF (every mode)           +1.8 ps                 +2.8 ps
SRAM taps, ECO stage            4 moved                 4 resized
Slice 4 advance, FF             42.4 ps (out)           49.7 ps (in)
SRAM advance, all 26            2 pins out              all 26 in
Latest port register, SS        +58.9 ps (limit 58.8)   +43.7 ps
AXI inputs, ECO budget          +3.1 ps                 +5.5 ps
Hold cells                      8,782                   8,785
Checker markers after ECO       1,010                   1,019
DRC (judged)                    8 M3.S.6                10 M3.S.6
Routing markers                 32                      33 (7 M2, 26 M3)
Cells, final                    82,200                  82,203
==============================  ======================  ======================

5 What is open
==============

- Routing and DRC: corner spacing between the ECO stage's or the repair
  route's new wires and held wires, which the held route's router does not
  check. Three runs have narrowed it (records 16 and 17); the held route
  itself has not been changed. A next attempt would route the two nets of
  each checker marker as regular nets in the repair, or end with one
  whole-die router pass in which every net is regular.
- Power and IR: the command's refusal of the locked ``macro_mw`` entry
  (tool rows); ``make ir-drop`` stands in.
- The I/O ECO revision on this flow: run 31 went on to build it after the
  base's verdict (17:45 to 18:09; 12 cells resized, 349 moved and 3 added,
  0.44% of the instances; the router's checker 1,029 markers, 378 nets
  routed again); its sign-off was still running when this record was
  written.
- The port-leaf margin (10 ps) and the ECO stage's choice among tap sizes
  rest on the extracted wires before the stage; the route repair moved the
  late port register by 6.7 ps in run 29, so a leaf that lands within the
  margin after the repair is not caught by any later stage.
