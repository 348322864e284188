==========================================================
 Runs 43 to 46: clock trunks, and the ECO's route again
==========================================================

Run 39 (record 20) routed to zero violations and passed sign-off's
``routing`` and ``drc``, but missed hold at FF on 30 AXI read-data inputs
(-19.0 ps), clock-pin slew at TT on 3 pins (76.4 ps) and, in the own
check, the SRAM clock advance at FF on 3 pins (42.0 to 44.4 ps against
45). This record finds one cause under the first two, tries three fixes
ahead of the route (runs 43 to 45), routes the one that holds (run 45),
and measures the I/O ECO in the router's incremental mode on run 39's
base (run 46).

1 What the misses lie on
========================

1.1 Hold at FF on the AXI read-data inputs
------------------------------------------

The worst path (``m_axi_rresp[1]`` to ``u_axi_rd.pte_err``) was read
here on run 39's final database with the flow's extraction
(``routed.spef``) and the flow's constraints (ECO budgets):

* Its capture clock arrives 85 ps after the input delay's reference
  register at FF (377.1 against 292.2 ps, with the 5% derates) and 90 ps
  after it at SS. The reference is the register nearest the mean
  arrival (sign-off's ``at_mean_arrival``).
* The capture register's leaf, ``clkbuf_leaf_30_clk_regs`` at
  (73, 157) um, hangs on the level-3 trunk ``clknet_3_6_0_clk_regs``,
  whose ``BUFx12`` stands at (179, 166) um. The trunk has 12 loads from
  x = 73 to 180 um and 232 um of routed wire (121 um on M4, 108 um on
  M5); the leaf's input arrives 83 ps after the trunk buffer's output at
  SS. All AXI R registers of that leaf lie 43 to 54 ps after the mean on
  the global-route estimate.
* The tree stage judged its tree on the placement estimate, which put
  the same registers at -13.7 / +3.1 ps from the mean (SS / FF); global
  routing put them at +42.9 / +53.5 ps. The placement estimate is the
  one that the tree builder, the leaf split, the port-leaf and
  clock-gate balancing and the SRAM taps all read.
* At global route the hold repair could not mend them (RSZ-0064, -17.3
  ps left at ``buffer_wdata[84]``): setup at SS on these paths had 64 to
  104 ps, and the delay cells take about three times their FF delay at
  SS (``HB4xp67``: 34 ps at FF, 104 ps at SS).

Of run 39's tree, 64 trunks (clock nets driven by a buffer whose loads
include buffers or gates) reach farther than 60 um from their buffer;
the register tree's level-3 trunks reach 72 to 159 um, with their
buffers in the die's centre column.

1.2 Clock-pin slew
------------------

The pin over the limit, ``u_line_seq.stage_strb_last[3][5]``, is clocked
directly from the level-3 trunk ``clknet_3_5_0_clk_regs`` (8 buffers and
this one register, 240 um of routed wire over a reach of 154 um). The
leaf split (``flow/clock_leaves.tcl``) looks only at nets whose loads
are all registers, so it never saw this one; it is the only such net in
run 39's tree.

1.3 SRAM clock advance
----------------------

Run 39's three short pins are tapped from long trunks too
(``g_buffer[3]`` from ``clkbuf_3_6_0_clk``, reach 117 um). Their advance
from the global-route estimate to the extraction fell by 1 to 9 ps at FF
(mean 5) and by 3 to 26 ps at SS, over all 18 macros (own script on run
39's global-route and final databases).

2 Trials ahead of the route
===========================

Each trial started from run 39's databases and ran to the end of global
route beside run 46 (3 threads). Slack figures are worst slack on the
global-route estimate of the stage's database (flow constraints, ECO
budgets, read in a session of their own); "port clock" is
``scripts/port_clock.tcl`` on the same estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold at FF, end of stage
     - Setup at SS, end of stage
     - Port clock, AXI R at SS / FF (ps from the mean)
   * - 39
     - (record 20)
     - -16.7 ps (AXI R inputs; the repair stopped at -17.3, RSZ-0064)
     - -29.6 ps
     - +42.9 / +53.5 at the late leaf
   * - 43
     - run 39's tree; at global route, registers on trunks get a leaf
       buffer and late port leaves (over 30 ps at FF) are fed from copies
       of their trunk buffer (10 leaves on 3 copies)
     - -17.0 ps (other AXI R registers)
     - -11.7 ps
     - up to +55.7 at FF; AXI AW rose to +52.0
   * - 44
     - tree builder with ``-distance_between_buffers 50``, then as 43
     - -18.8 ps
     - -91.3 ps
     - 93 port registers over 58.8 ps at SS (up to +65.3)
   * - 45
     - run 39's placement; in the tree stage, trunks that reach over
       60 um are split by location (far half to a copy of the buffer at
       its centre, 3 passes, 41 splits); then as 43 (1 late leaf, no
       register left on a trunk)
     - +1.8 ps (the repair's two rounds ended at +5.0 and +6.7 ps)
     - -27.7 ps
     - -35.0 to +42.9 / -33.5 to +28.5; every group within 58.8

In run 43 the copies hung on the level-2 net and made their siblings
later, so the late registers only moved; in run 44 the tree builder's
option shortened the level-3 trunks only to 99 to 116 um. Run 45
removes the cause: with no trunk reaching far, the placement estimate
that every tree step reads is close to the routed one, and the hold
repair at global route closes. Its cost: register latency rose by about
100 ps (mean 667 against 562 ps at SS on the global-route estimate),
design area from 28,608 to 28,740 um2, hold cells from 5,766 to 6,552
after global route (scan 4,503, other 1,776, functional 273;
``scripts/hold_cells.tcl``). On its global-route estimate four SRAM pins
read 100.7 to 108.7 ps at SS (over the 100 ps limit) and every FF
advance is 51.9 ps or more; the threshold swaps take SS advance back
(record 15), and the extraction lowers SS by 3 to 26 ps (section 1.3).

The flow (commit ``f22cbb5``) keeps run 45's changes:
``CLOCK_TRUNK_REACH`` = 60 um and ``CLOCK_TRUNK_PASSES`` = 3 in the tree
stage, and the two corrections at global route, which run in a session
of their own (``GRT_STEP=clock``) because the repairs refuse an
estimate that netlist edits left behind (EST-0104). The tree builder's
option stays available as ``CTS_BUF_DISTANCE``, empty by default.

3 Run 45's route
================

Run 45's detailed route started from its global-route database on 12
threads, with the flow's 240-minute time-out:

========  ===========  ============================  ==============
Pass      Violations   Minutes                       Peak memory
========  ===========  ============================  ==============
0         29,013       28.9                          35.2 GB
1         3,085        slowed by a CI run beside it
2         1,744        28.6                          39.1 GB
3         80           17.0
========  ===========  ============================  ==============

The first four passes follow run 39's (28,985, 3,199, 1,602, 45). The
end of the sitting stopped the route in its later passes, and the
machine that held its databases was replaced before the next sitting,
so run 45 has no final database, no sign-off and no own checks. Its
flow is built again from scratch in run 47 (record 22).

4 The ECO in the router's incremental mode (run 46)
===================================================

Commit ``5dd5dea``'s ECO on run 39's final database, alone on the
machine but for the trials above, 12 threads, its time-out raised to 300
minutes for the measurement:

========  =============  =========  ==========  ===============
Pass      Violations     Minutes    Threads     Peak memory
========  =============  =========  ==========  ===============
0         5,670          28.9       11.4        39.4 GB
1         3,318          29.0       11.5        40.6 GB
2         3,299 at 90%   15.8       stopped
========  =============  =========  ==========  ===============

Pass 0 gave the same count as the previous sitting's attempt (5,670), so
the route is deterministic. In pass 2 the router stopped with DRT-1231
on the scan-enable pins of two unchanged flops,
``u_rotator.previous_line[93]`` and ``u_arb.g_fifo[2].entry_word[68]``.
What was checked:

* Neither flop nor its neighbours in the row changed; the ECO moved
  none of them (its placement written and read here).
* Pin access found one access point for each of these pins, the same
  one that the base's route used: over every routed pin of the design,
  no preferred access point differs between the base's database and a
  fresh pin access on the ECO's placement.
* In the router's source, a worker keeps only the access points that
  lie inside its own window and stops with DRT-1231 when a pin of a net
  that it tears up has none left. A pin with a single access point, as
  these scan-enable pins have, fails when a later pass's window takes in
  the pin's old wire but not its point. Why the base's windows never met
  this was not traced; run 39's route from scratch met no DRT-1231 in 49
  passes.

A pass of the incremental mode costs what a pass of the full route costs
(29 minutes against 28.4 for run 39's first), and three passes left more
than half of the first pass's violations. The ECO (commit ``a2d4fcc``)
therefore routes the whole block again: once its pins, placement and
repair are done, every signal and clock net loses its wires, the block is
routed globally with the base's layer adjustments, and the router runs
from scratch until no violation is left (time-out 240 minutes). Its
steps ahead of the route ran on run 39's base in 4 minutes at 3.7 GB
(81,105 nets cleared, no overflow); the route itself was not run in
this sitting.

5 Time
======

Run 45's tree and global route took 39.5 minutes on 3 threads beside
the ECO (peak 3.4 GB). The ECO's route in the incremental mode needs
about 29 minutes a pass, and a full route of the block 170 minutes
(run 39). With a full route in each revision, the flow to both verdicts
would take about 8 hours on 12 threads, since two routes of 35 to 41 GB
cannot share the machine's 48 GB and the sign-offs cannot run beside
them; the 5-hour bound is not met by this flow.
