=========================================================================
 Run 21 again: the setup gap, threshold swaps, and trials not kept
=========================================================================

Work on run 21's databases (record 13), whose figures run 23 (record 14)
repeated. None of it was in run 23, which built commit ``a4266eb``; the
threshold-swap stage and the ECO stage without setup repair have not run
through ``make signoff`` yet. These trials ran on the same machine while
run 23 built, in their own folders, on 1 to 8 threads, at the lowest
priority for the kernel's memory limit; run 23's stage times include that
sharing.

1 Sign-off figures used here
============================

Every sign-off figure below comes from ``signoff run signoff/xce.toml -D
stage=swapped --only ...`` on run 21's final database after the swaps, with
run 21's GDS beside it (``slack``, ``electrical`` and ``clocks`` on 1 job;
``drc`` and ``lvs`` on 1 job with a GDS written from the swapped database).

2 The setup gap at the walk-cache SRAM
======================================

Run 21's one setup miss, ``u_datapath.u_axi_rd.rid[0]`` to
``u_xlate_src.u_walk_cache.u_ram/addr_in[2]`` at SS, read -13.2 ps on the
flow's extraction of the routed database, +15.4 ps after the ECO stage's
setup repair, and -25.5 ps at sign-off. Read with the flow's own libraries
and constraints (func, base budgets, scan enable held) on sign-off's
``parasitics/SS.spef`` of run 21, the flow's timer gives the same path at
-25.53 ps, cell for cell; sign-off extracts with the platform's rules and
per-cut via resistances equal to the flow's (``scripts/extraction.tcl``).
The two timers agree, and the gap lies in the ECO stage:

* The path's cells are the same in the routed and the final database
  (same instances, sizes and thresholds): the setup repair did not touch
  the path. Its gain came from nets beside it, such as the 11-load net of
  ``wire19027``, whose loads it moved or cloned. The resizer had no wire
  estimate (EST-0027, "no estimated parasitics, using wire load models"),
  so each net that it changed lost its extracted wires and was timed
  without any; the router then drew them back.
* A tap move put ``sram_clock_15`` on ``clkbuf_1_0_0_clk_regs``, a
  first-level buffer of the register tree (fanout 2 to 3), which made the
  launch clock at ``rid[0]`` 9.4 ps later at SS (499.7 to 509.1 ps).
* Between the two databases the data arrival at the pin grew by 16.7 ps
  and the capture clock by 4.4 ps.

Three ways to give the ECO stage's resizer wires were tried on run 21's
routed database and not kept: ``estimate_parasitics -placement`` before the
SPEF (the resizer then stops with EST-0104, "inconsistent parasitics
state", because the tap moves edit nets after the estimate); the estimate
after the tap moves (``repair_design`` then ran, and ``repair_timing``
stopped with GRT-0703, since reading a SPEF makes the estimator take the
changed nets from incremental global routes, which a routed database read
back does not hold).

3 Threshold swaps after routing
===============================

The new last stage of the base (``flow/threshold_swap.tcl``, stage
``final`` after the route repair, whose database is now ``repaired.odb``)
changes no wire. It reads the repaired database with its own extraction,
written in a session of its own, and swaps cells to their threshold twins,
which in the kit's LEFs differ only in the threshold layer of their
obstruction:

1. the clock buffer of each SRAM outside 46.5 to 97 ps of clock advance,
   if the twin brings every pin that it drives inside and hold stays at or
   above the lower of its value before and the hold margin;
2. regular-threshold cells on the worst setup path at SS, slowest stage
   first, to their low-threshold twins, until setup clears 5 ps
   (``SWAP_SETUP_MARGIN``); a swap that brings hold at FF under 5 ps
   (``SWAP_HOLD_MARGIN``) on a path through the cell is taken back;
3. the regular-threshold driver of each net over its slew limit.

On run 21's final database it took 3 minutes (extraction and swaps, 4
threads):

======================  ==========================  ==========================
Cell                    Swap                        Effect
======================  ==========================  ==========================
``sram_clock_6``        BUFx4 L to R                slice 6: 102.9 / 65.4 ps
                                                    to 76.8 / 56.8 ps (SS / FF)
``sram_clock_11``       BUFx4 L to R                ``u_xlate_dst`` way 3:
                                                    104.4 / 63.1 to
                                                    86.8 / 56.8 ps
``sram_clock_4``        BUFx4 L to R, taken back    slice 4: 41.3 to 33.1 ps
                                                    at FF, hold -3.7 ps
``_095954_``            AO21x2 R to L               setup -25.5 to -2.4 ps
``_086394_``            OA211x2 R to L              -2.4 to -2.3 ps
``place12748``          BUFx6f R to L               -2.3 to -1.7 ps
``_097712_``            OA211x2 R to L              -1.7 to +9.4 ps
======================  ==========================  ==========================

Sign-off of the swapped database: ``slack`` passed every setup and hold
item in every mode and corner (its one failure was the pending row with no
miss left under it), ``clocks`` passed its 24 items, ``lvs`` found run 21's
one short and nothing else, and ``drc`` found run 21's 61 M2.S.6, 240 M3.S.6
and 20 M4.S.2 errors and no other (126 of 630 windows):

========  ===============  ===============  ===============
Mode      SS setup / hold  TT setup / hold  FF setup / hold
========  ===============  ===============  ===============
func      +9.4 / +1.9      +213.8 / +3.5    +253.5 / +0.5
capture   +9.4 / +1.9      +213.8 / +3.5    +253.5 / +0.5
shift     +525.5 / +1.9    +723.9 / +3.5    +823.4 / +0.5
========  ===============  ===============  ===============

(ps). The project's ``scripts/sram_clock_advance.tcl`` on the swapped
database: 2 of 26 pins outside the window (slice 4 at 41.3 and 41.4 ps at
FF), against 5 before. Its clock buffer is low-threshold already, so only a
larger buffer or another tap, both of which move wires, would bring it in.

``electrical`` still found run 21's 8 slew pins (0.379 ns at FF on
``clone24393/A``). All 8 sit on one net, driven by ``wire15297`` (BUFx16f,
low-threshold already), whose loads the ECO stage's setup repair had
cloned; a swap cannot reach them. Repairing setup to a 15 ps margin rather
than to 0 ps bought 0.3 ps at sign-off (-25.8 ps at ``058d39c``, -25.5 ps at
``bf987ad``) and cost these pins, and the repair's gains do not survive
routing (section 2), so the ECO stage no longer repairs setup and leaves it
to the swaps. The whole flow with both changes has not run yet.

4 Trials not kept
=================

All on run 21's databases, with changes to ``flow/route_eco.tcl`` and
``flow/route_repair.tcl`` that were not committed.

* Repair route after DRT-1231. On each stop the repair session made the
  stopping pin's nets ordinary ones and routed again (run 21's
  ``route_eco.odb`` and route check, 8 threads, about 4 minutes a try). The
  pin is the scan-enable pin of ``u_datapath.u_rotator.g_queue[2].entry_word[81]``
  (SDFHx1, whose SE pin has an M2 shape; the flop's own clock wire ends on
  the same M2 track 85 nm from it). Freeing the signal nets of the cell and
  of every cell within a micron, and the nets whose low wires run over
  their pins (81 nets), then also the cell's clock net: the router stopped
  on the same pin each time, once in its first optimization pass. Freeing
  every net there, clock nets included (104 nets), stopped the router on
  DRT-0218 ("guide is not connected to design") for a neighbouring gate
  copy's clock net, whose guides lie on M4 and above. The cause of the
  missing access point is not found; the stage keeps the ECO's wires as
  before.
* SRAM tap candidates. Leaf buffers only: the predicted advances fell to
  -25.6 to 44.8 ps at SS, since a leaf's arrival is close to the registers'.
  Buffers with no register below them: none, since the macro tree's
  buffers also drive 562 clock gates. A cost of 0.01 for each register or
  clock gate below the candidate chose ``clkbuf_4_7__f_clk`` and
  ``clkbuf_4_10__f_clk`` instead of ``clkbuf_1_0_0_clk_regs`` and
  ``clkbuf_1_1_0_clk_regs``; that trial stopped in the resizer (section 3)
  and was not routed.
* Wire estimates for the ECO stage's resizer: see section 3.
