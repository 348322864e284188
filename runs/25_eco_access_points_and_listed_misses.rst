=======================================================================
 Run 51: the ECO's stop on a pin without access, and listed own misses
=======================================================================

``make signoff`` of commit ``7182837`` from a clean checkout was reported
to exit with 2 on two machines; this sitting did not run it again. By
that report's output the base's sign-off was not among the failures, and
the target failed on:

* ``sram_clock``: 5 of 26 SRAM clock pins outside their window;
* ``port_clock``: 30 of 2,646 port registers further than 58.8 ps (clk)
  from the mean;
* ``eco``: the ECO's route stopped with ``[ERROR DRT-1231] Pin
  u_cmd_queue.advance_src_va\[11\]$_DFF_P_/SE does not have access
  point``;
* and, since the ECO had no database, ``signoff_eco`` (sign-off ran on no
  ECO database and failed nearly every check), ``check_eco``,
  ``check_eco_fault`` and ``fresh_eco_after``.

This record gives the cause of the ECO's stop, what was changed, what
was run to test it, and run 51, the base laid out again on this
sitting's machine.

1 The retry that never ran
==========================

Commit ``0cb0351`` had given the ECO's route a retry after DRT-1231: it
read the pin from the error and cleared its net. It never ran. In
OpenROAD the Tcl error that a command raises after a logged error holds
only the message's code: a one-line session on this machine,
``catch {utl::error DRT 1231 "Pin a/SE does not have access point"} m``,
leaves ``m`` at ``DRT-1231``. The retry's pattern, ``No access point for
INST/PIN``, is moreover the text of another message (DRT-0073, pin
access). The error went through unchanged and ended the ECO.

``eco/access_retry.tcl`` now runs the route under ``tee -variable``,
reads the last ``[ERROR DRT-1231] Pin INST/PIN does not have access
point`` line of the router's own output, clears that pin's net and routes
again, up to ``ECO_ACCESS_ATTEMPTS`` (8) runs; the same pin twice, any
other error or a line that cannot be read fails the stage. A cleared net
must have global-route guides: on the flow's example design the router
left a net without guides and without wires unrouted, and said nothing.
``make access-retry-test`` (in ``make test``) runs the reader on seven
router outputs, among them the line from the failed ECO, and the retry
on seven stand-in route runs (no stop, one stop, two pins, the same pin
twice, another error, an unreadable line, too many stops); a planted
wrong case must fail it, and does.

The first run on the real router failed: given as separate words, the
route command's flags were read by ``tee`` as its own (STA-0562). ``tee``
now gets the command as one argument. On the example design's routed
database (``gcd``, built here by the flow scripts), with its 6 clock
nets held, the wrapped route then ran twice in one session, each time
routing a cleared net to no violation.

2 Why the pin had no access point
=================================

OpenROAD's detailed router raises DRT-1231 in its worker's set-up of a
net's pins (``FlexDRWorker::initNet_term_helper``): a pin of a net in the
worker whose access points all lie outside the worker's route box. In
the incremental mode, the pins of a net that keeps its wires are those
that its wires touch inside the box, so the error needs a wire that ends
on a pin at a point that is no longer one of that pin's access points.

The ECO holds every clock net as special wiring while the router runs,
so that the clock tree keeps its wires (record 22), and the base's access
points were destroyed first, so that the router found its own. The
router's access search checks each candidate point against the fixed
shapes around it, and special wiring is fixed. On the example design's
routed database, ``pin_access`` found 2,332 standard-cell access points
with the clock nets free and 2,270 with the same 6 clock nets held; the
fixed shapes counted by the router grew on every layer (M2 from 241 to
423). A base wire that ends on one of the points lost this way, on a pin
whose other points fall outside the worker's box, stops the router. The
scan-enable pin of the kit's scan register (``SDFHx1``, low-threshold
LEF) is an M1 shape across almost the whole cell, from 0.211 to 1.229 um,
so a wire can touch it inside one worker's box while its access points
lie in another's.

The ECO therefore finds the access points before any net is held, as the
base's route did, and the router reads them instead of searching again:

* the ECO step (``eco/xce_eco.tcl``, ``ECO_STEP=eco``) ends after the
  global route with ``pin_access`` on the whole block and writes the
  placed database and the base's cells by name;
* the route step (``ECO_STEP=route``, ``eco/xce_eco_route.tcl``), in a
  session of its own, holds the clock nets keeping the access points,
  runs ``detailed_route -no_pin_access`` under the retry, releases the
  clock nets, checks antennas, fills and writes the database, the DEF and
  the extracted link-port report.

A session that runs ``pin_access`` and then ``detailed_route`` keeps the
router's first view of the design, so the hold must come in a new
session. On the example design this sequence (access points found with
the clocks free, 2,075 in the database; clocks held in the route
session; route with ``-no_pin_access``) ran without an access search of
its own, routed the cleared net to no violation and left no net
unrouted. It has not run on the project's base, and the retry stays as
the fallback for a pin that still stops the router.

3 The own checks' listed misses
===============================

The SRAM clock advance (``scripts/sram_clock_advance.tcl``) and port
clock (``scripts/port_clock.tcl``) checks print every failing item with
its figures. ``scripts/listed_misses.py`` reads that output and judges it
against the project's own rows in ``signoff/pending``, keyed
``own:CHECK:ITEM``: OPEN when every failing item stands under a row, as
sign-off's own SIGNOFF OPEN; FAIL for an item under no row, a row under
which nothing fails, a log with no single verdict, or an item count other
than the verdict's. The checks and their limits are unchanged. ``make
signoff`` and ``make check-eco`` use it for ``sram_clock``,
``port_clock``, ``eco_sram_clock`` and ``eco_port_clock``, and print the
open checks at the end; ``make listed-misses-test`` (in ``make test``)
runs it on 14 cases. The rows carry run 50's figures: SRAM pins of
line-buffer slices 2 and 3 and of the destination translator's ways 0
and 1, 40.4 to 44.3 ps at FF against 45; the AXI read-data registers, up
to 63.6 ps after the mean at SS against 58.8. The ECO's rows are
expected from the base's tree and not measured.

The first clean-clone ``.ci/run`` after this change failed: the test's
logs ended in ``.log``, which the repository ignores, so they were not
committed. They end in ``.txt`` now.

When the ECO does not build, ``make signoff`` now reports its sign-off
and checks as not run and failed, instead of running sign-off on no
database.

4 Run 51
========

Run 51 is ``make route NUM_CORES=12`` in this sitting's checkout of
commit ``7182837``, with an empty build folder, on a machine slower than
run 50's. The commits since change no base stage, and ``make fresh-STAGE``
passes for every stage up to global route at this record's commit.

======================  =========  ==========================================
Stage                   Minutes    End of stage
======================  =========  ==========================================
Synthesis               3.0        run 50: 1.2
Floorplan, grid, scan   3.0        run 50: 1.2
Global placement        10.6       run 50: 3.2
Detailed placement      1.1        run 50: 0.4
Clock tree              29.3       run 50: 13.5 (a clean-clone ``.ci/run``
                                   ran beside it)
Global route            55.5       setup -31.14 ps (TNS -98.03 ps), hold
                                   +1.48 ps, as runs 47, 48 and 50
Detailed route          13         stopped at 30% of its first pass (7,161
                                   violations; run 50: 35.1 minutes for the
                                   whole pass)
======================  =========  ==========================================

The route was stopped by hand: at run 50's 210 minutes and this
machine's pace it could not have ended, with the threshold swaps,
sign-off and the ECO after it, within the sitting.

Its databases served three tests instead:

* The own checks on the tree database, as a test of their output and of
  the judge (placement estimate, before global route's clock corrections,
  so not the base's figures): the SRAM check failed 21 of 26 pins, read
  whole by the judge, which failed the check for the 17 pins under no
  row. The port-clock check failed 410 of 2,646 registers, and the judge
  read 33 of them: the table, written as one string through the tool's
  standard output, came out with fragments repeated at two places, while
  its report file was whole. The check now prints its table a line at a
  time; run again, the log's table equals the report and all 410 items
  are read (35 outside the AXI read unit, so the judge fails it).
* The ECO step on the global-route database, with the base's SPEF left
  unread (a global-route database has no extraction): pins, port-cell
  placement and repair ran (10 resized, 362 moved, 19 added on these
  estimates), then ``pin_access`` on the whole block (462 unique
  instances, 15,233 access points) and the written database, in 5.9
  minutes at 2.9 GB. Its setup repair stopped with ``ODB-0373 Attempt to
  connect iterm to dont_touch net`` on these estimates, 99 ps short on
  ``u_cmd_queue.cmd_ready``; the run passed over that error to reach the
  steps after it. With the base's extraction, make signoff of ``7182837``
  passed the repair and reached the route.
* The route step on that database: the router found no access points of
  its own, started its first pass and stood at 7,293 violations at 30%
  (run 51's own route, with its own access search: 7,161), at 27 GB after
  13 minutes, when it was stopped. With no wires in a global-route
  database this is a full route, not the ECO's, and no clock net was held.

5 Open
======

* The ECO revision has not been built on the current flow: neither the
  access points found before the hold nor the retry has met the
  project's base, and the incremental route's convergence on it is not
  known (run 46 on run 39's base: 5,670 and 3,318 violations after its
  first two passes, 3,299 at 90% of the third).
* The base's misses of run 50 stand, each under its row: hold at FF,
  clock-pin slew at TT, port skew at SS, two clock-trunk input slews at
  SS, and the two own checks above. None is repaired on the routed
  database.
* What the tree stage's reports say of the two own misses (run 51's
  reports, whose stages give run 50's figures; nothing was changed for
  them):

  - SRAM clock advance. The tree stage aims at 48 ps at FF on the
    placement estimate (``SRAM_ADVANCE_MIN_FAST``). Its report puts the
    five pins that miss after routing at 48.6 to 51.5 ps (line-buffer
    slices 2 and 3 on ``clkbuf_3_2_0_clk``, destination ways 0 and 1 on
    ``delaybuf_30_clk``), the lowest of the 26 but for slice 4 (50.0 ps,
    which stays inside), and the extraction puts them at 40.4 to 44.3
    ps: routing takes up to 7 ps or more from these pins, which the aim
    does not cover. Their advance at SS on the same estimate is 77.8 to
    85.8 ps, under the window's 100 ps.
  - Port clock. Routed, the 30 AXI read-data registers lie up to 63.6 ps
    after the mean at SS, while at FF every port register stays within
    +30.6 ps. The global-route stage feeds a late leaf from a copy of its
    trunk buffer only when it is over 30 ps late at FF
    (``PORT_LEAF_LATE``, ``flow/port_leaves.tcl``), and its report finds
    no such leaf, so no leaf is judged at the corner where the miss is.
* Two trials on run 51's databases, in a scratch checkout, not kept:

  - ``SRAM_ADVANCE_MIN_FAST`` 56 instead of 48 (tree stage from run 51's
    placement, stopped once its SRAM report was written, 22 minutes in):
    the tap search no longer settled (8 to 10
    macros moved in each of its last passes, against 2 in run 50's) and
    ended with five macros outside the window on its own estimate, among
    them the destination translator's ways 2 and 3 at 22.3 and 22.1 ps
    at SS and 44.0 and 43.9 at FF, and line-buffer slice 6 at 105.9 ps
    at SS. On this tree's taps a higher aim at FF does not fit under the
    SS bound; the miss needs a finer step than a choice of tap.
  - Late port leaves judged at SS as well as at FF (more than 35 ps late
    at SS, the global-route stage's clock step from run 51's tree
    database): the step found five such leaves, the worst
    ``clkbuf_leaf_36_clk_regs`` at +58.1 ps at SS and +20.0 at FF (the
    other four under one gated AXI write-data clock, +39.9 to +42.0 ps),
    and fed none of them, since each is the only load of its trunk
    buffer or all of that trunk's loads are late, where a copy of the
    trunk buffer gains nothing. The run was stopped after that step, as
    the rest of the stage would have repeated run 51's.

