=====================================================================
 Runs 52 to 54: the base's three clock misses mended at their causes
=====================================================================

Run 50's sign-off and own checks (record 24) left three clock figures of
the base outside their limits, each met by run 39, the last layout before
the clock-trunk split:

* input slew at SS on ``clock_leaf_split_trunk_45/A`` and
  ``clock_leaf_split_trunk_19/A``, 382.2 and 367.9 ps against the
  library's 320 (sign-off's ``electrical``);
* 30 AXI read-data registers of ``clk`` up to 63.6 ps after the mean
  arrival at SS against 58.8 (sign-off's ``clocks``,
  ``scripts/port_clock.tcl``);
* 5 of 26 SRAM clock pins under 45 ps of advance at FF, 40.4 to 44.3 ps
  (``scripts/sram_clock_advance.tcl``).

This record gives what the databases of runs 51 and 53 show of each
cause and what the flow now does; run 53, the frozen RTL (commit
``954656c``) laid out with the mended flow from run 51's placement to
global route; run 54, the global route of the flow at HEAD on run 53's
tree; and run 52, the base's detailed route on the flow before the
mends, stopped. No database of this sitting was routed to the end, so
none of the three mends has been judged by extraction or sign-off.

1 Clock-trunk input slew
========================

On run 51's tree database (the same tree as run 50's), timed on the
placement estimate, both buffers hang on the ``clk`` port's own net,
beside ``wire15812``, the first buffer of the tree builder's root wire:
the net reads 487 and 472 ps of input slew at SS at the two copies,
which stand some 140 and 210 um from the port. The trunk split had
split ``net15810``, a root-wire net of 2 loads reaching 149.5 um, and
then its copy: each copy's input joins the net that feeds the split
buffer, here the port's net, whose only driver is the constraints'
driving cell (``BUFx2_ASAP7_75t_R``). No later step times that net.

The split (``clock_leaves::split_trunks``) now leaves a trunk alone
whose buffer a port feeds, and after each pass times every net that fed
one of the pass's splits on the placement estimate; the pass's splits on
a net over ``CLOCK_TRUNK_SLEW`` (150 ps at SS) are taken back. Other clock
nets read up to 110 ps on that estimate, and ``apb_pclk``'s port net,
which sign-off passes, 177 ps.

On run 53's tree the split left ``net15810`` unsplit in each of its three
passes (20, 13 and 12 splits) and took back one copy in the third
(273.0 ps at SS on ``net15810``). The worst clock input slews at SS on
its placement estimate are then 177.5 ps (``clkbuf_0_apb_pclk``), 128.3
ps (``clock_leaf_split_trunk_18``) and 109.7 ps (``wire15811``), against
487.1 and 471.8 ps on run 51's.

2 Port-register skew
====================

On run 51's tree, routed globally, the 30 AXI read-data registers of
``clkbuf_leaf_36_clk_regs`` read +58.1 ps at SS and +20.0 at FF from the
mean (+63.6 at SS once routed and extracted, run 50). The global-route
stage's clock step fed a late leaf from a copy of its trunk buffer only
when it was over ``PORT_LEAF_LATE`` (30 ps) late at FF, so it never saw
this leaf; and the leaf is the only load of its trunk buffer
``clkbuf_3_6_0_clk_regs``, where a copy gains nothing. That buffer stands
at the leaf's end of a 78 um wire, after two split copies that zigzag
across the register tree (``clock_leaf_split_trunk_40`` at (217, 142) and
``clkbuf_2_3_0_clk_regs`` at (186, 135) um between ``clkbuf_0_clk_regs``
at (156, 89) and the leaf at (139, 166)), and it drives 37.9 ps of
delay at SS, 19.7 at FF.

The clock step (``flow/port_late.tcl``) now calls a leaf late when a
port register on it is over ``PORT_LEAF_LATE`` at FF or over
``PORT_LEAF_LATE_SLOW`` (45 ps) at SS. The late leaves of a trunk buffer
that has other loads move to a copy of it, as before. Where every load of
the trunk buffer is late, the buffer is taken out and its loads join the
net that feeds it, one buffer stage earlier, if a buffer drives that net
and no port register on them would then lead the mean by more than
``PORT_LEAF_EARLY`` (30 ps) at either corner. The step runs in up to
``CLOCK_CORRECTION_PASSES`` (4) passes; each pass's edits are legalized
and routed again incrementally (``global_route -start_incremental`` /
``-end_incremental``), and the next pass measures them.

On run 51's tree database the step took out ``clkbuf_3_6_0_clk_regs`` in
its first pass and found no late leaf in its second; the port registers
then lay within -39.0 to +42.1 ps of the mean at SS (-39.1 to +58.1
before) and -48.8 to +29.6 ps at FF.

3 SRAM clock advance
====================

The tree stage aimed the macros' taps at 88 ps at SS, within 8, and at
least 48 ps at FF, on the placement estimate. Run 50's extraction read
every macro's advance 7 to 12 ps below that estimate at both corners:
65.1 to 88.0 ps at SS against 74.2 to 95.3, and 40.4 to 44.3 ps at FF on
the four macros estimated at 48.6 to 51.5. The global-routing estimate of
run 51's tree (``sram_advance.rpt``, now written by the global-route
stage) reads no less than the placement estimate: 78.4 to 100.3 ps at SS
and 48.0 to 75.2 at FF, the four at 48.0 to 51.5. A macro leads by 0.55
to 0.85 times as much at FF as at SS on these estimates, so with the aim
at 88 the routed macros lie near 70 to 86 ps at SS and 40 to 55 ps at FF.

``SRAM_ADVANCE_SLOW`` is now 96 (within 8) and ``SRAM_ADVANCE_MIN_FAST``
52. On run 53's tree the tap search ran its 8 passes (18, 9, 4, 2, 4, 3,
1 and 1 macros moved) and ended on the best taps measured: 80.6 to
106.3 ps at SS and 52.2 to 66.5 at FF on the placement estimate.

Two trials at the global-route stage's clock step, on run 51's tree
database, were not kept:

* Taps chosen again on the global-routing estimate for the macros
  outside a window shifted by the route's loss (55 ps at FF, 106 at SS).
  The search hung three macros' buffers on the register tree's trunks
  (``clkbuf_1_0_0_clk_regs``, ``clkbuf_0_clk_regs``), whose loads and
  wires then moved the port registers to -75.6 / +50.6 ps at SS, and
  left one macro at 17.1 ps at SS.
* A macro's clock buffer moved halfway towards its tap, to split the
  long tap wire, for the 10 macros under 55 ps at FF. It lowered the
  advance at FF of 8 of them (destination way 1 from 48.1 to 40.2 ps),
  since the small buffer then drives the long wire in place of the tree
  buffer; those 8 were put back.

4 Run 53
========

Commit ``0fa1190``'s flow (commits ``32a0b00``, ``d0e3f38`` and
``0fa1190`` on ``7bab32c``), from run 51's placement database, whose
stage keys it shares; the tree and global-route stages ran at 3 threads
beside other work.

======================  =========  ==========================================
Stage                   Minutes    End of stage
======================  =========  ==========================================
Clock tree              34.8       SRAM advance on the placement estimate
                                   80.6 to 106.3 ps at SS, 52.2 to 66.5 at
                                   FF; setup -16.1 ps (TNS -41.8), hold
                                   +0.5 ps
Global route, clock     10.1       late port leaves: 10 in the first pass
step                               (4 trunk buffers taken out), 7 in the
                                   second (3 fed from a copy of their trunk
                                   buffer; one trunk kept, see below), none
                                   in the third; port registers -45.5 to
                                   +34.2 ps from the mean at SS and -26.9
                                   to +19.9 at FF, against -46.3 to +64.9
                                   and -27.5 to +57.7 before
Global route            61.8       setup -11.05 ps (TNS -62.29 ps), hold
                                   -6.33 ps on the estimate; no overflow;
                                   28,717 um2, 52%
======================  =========  ==========================================

Run 51's global route, from the same placement, gave setup -31.14 ps
(TNS -98.03 ps) and hold +1.48 ps. Run 53's worst hold endpoint is an AXI
read-data input at FF (``m_axi_rdata[163]`` to
``u_datapath.u_axi_rd.buffer_wdata[163]``), the class of run 50's hold
miss. The one trunk buffer kept, ``clkbuf_2_3_0_clk_regs`` (every load
late), delays 50.7 ps at SS and 28.0 at FF, and without it a port register
would lead the mean by 33.7 ps at SS, beyond ``PORT_LEAF_EARLY``.

On the clock step's estimate after the corrections (``sram_advance.rpt``)
17 of the 18 macros lie within 53.6 to 66.8 ps at FF and 83.3 to 108.5
at SS. Line-buffer slice 6, on tap ``clock_leaf_split_trunk_19`` 85 um
from its clock buffer, reads 84.5 ps at SS and 38.1 at FF, against 106.3
and 57.9 on the tree stage's placement estimate: its tap wire loses about
20 ps at FF to global routing, where the other macros' advance at FF
moves by -3.2 to +9.1 ps. Commit
``0fa1190``'s flow has nothing after the tree stage that moves a macro's
clock; the flow at HEAD adds the retapping at global route (section 3).

The retapping that the flow at HEAD adds was run as the clock step alone
on run 53's tree database (2 threads, beside run 53's detailed route):
after the same port corrections, its first pass moved slice 6 to
``clkbuf_2_3_0_clk`` (99.2 / 61.1 ps at SS / FF predicted, 107.6 / 65.9
measured) and the source translator's way 0, at 108.5 ps at SS, to
``clkbuf_4_4__f_clk`` (99.2 / 65.0 predicted, 88.5 / 57.1 measured); the
port registers' bounds stayed within 3 ps, so nothing was taken back,
and the second pass moved nothing. Every macro then lies within 83.0 to
107.6 ps at SS and 53.4 to 65.9 at FF on that estimate, and the port
registers within -45.2 to +34.5 ps at SS and -26.7 to +20.1 at FF. This
database was not routed further.

Run 53's detailed route (``make route NUM_CORES=12``, with run 54's
global route at 3 threads beside it) took 93 minutes for its first pass,
which left 27,975 violations (run 50: 35.1 minutes and 27,600, alone on
another machine). It was stopped at 30% of its second pass (20,704
violations), since at that pace the route could not have ended within the
sitting. Run 53 therefore has no routed database, and its figures above
are estimates.

5 Run 54
========

Run 54 is ``make global_route NUM_CORES=3`` at commit ``d97f570`` (the
flow at HEAD) on run 53's tree database, whose stage key the flow at HEAD
shares; it took 12.7 minutes for the clock step and 60.7 for the stage,
beside run 53's detailed route. Its clock step gave the figures of
section 4's last paragraph: the same port corrections, slice 6 and the
source translator's way 0 moved to other taps, every macro within 83.0
to 107.6 ps at SS and 53.4 to 65.9 at FF, the port registers within
-45.2 to +34.5 ps at SS and -26.7 to +20.1 at FF, all on the clock
step's estimate. The stage ended at setup -3.60 ps (TNS -4.55 ps) and
hold -12.77 ps, with no overflow, 28,710 um2, 52%. The worst hold
endpoint is again an AXI read-data input at FF (``m_axi_rdata[176]`` to
``u_datapath.u_axi_rd.buffer_wdata[176]``, its register clocked 74 ps
after the input's reference register at FF on this estimate). Run 54's
database is the one from which the base's detailed route starts at HEAD;
it was not routed.

6 Run 52
========

Run 52 is ``make route NUM_CORES=12`` on run 51's global-route database
(commit ``7bab32c``, whose base stages are those of ``7182837``), started
so that the ECO could be built on a routed base. With the trials of
sections 1 to 3 beside it (3 to 5 threads), its first pass had reached
90% with 16,460 violations after 86 minutes (run 50: the whole pass in
35.1 minutes, 27,600 violations, alone on another machine). It was
stopped there: at that pace the route could not have ended within the
sitting, and the ECO on it still less. Its databases were not used
further.

7 What stays open
=================

* No base of the frozen RTL has been routed with any of the three
  mends, so none is judged by extraction, the own checks or sign-off;
  the rows of ``signoff/pending`` keep run 50's figures. What the
  estimates leave: the port registers' latest at SS is +34.5 ps on the
  clock step's estimate, where run 50's leaf gained 5.5 ps from that
  estimate to extraction and others up to 19 ps; the SRAM macros' least
  advance at FF is 53.4 ps on that estimate, against 7 to 12 ps that
  extraction took from run 50's.
* The retapping's take-back (a pass that moves the port registers by
  more than 3 ps) has not run on any database: no pass has moved them
  that far.
* Hold at FF on the AXI read-data inputs: -6.33 ps (run 53) and -12.77
  ps (run 54) on the global-routing estimate, the class of run 50's
  -4.1 ps miss; nothing here addresses it. Nor the clock-pin slew at TT
  (run 50, 65.1 ps on 11 pins).
* The ECO revision: not built on a routed base; its access-point step,
  route session and retry have not met one (record 25).
* The detailed route on this machine: the first pass took 93 minutes
  with 3 threads of other work beside it, and run 51's alone reached 40%
  in 17 minutes; the whole route here would take several hours more than
  a sitting allows.
