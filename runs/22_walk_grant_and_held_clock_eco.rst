=====================================================================
 Runs 47 and 48: a grant register for walks, an ECO that keeps clocks
=====================================================================

A walk step could wait behind data reads for a free read-tracker entry,
which broke the requirement that each walk step issue its next PTE read
at most 6 cycles after the previous PTE arrives (requirements, section 4;
interface specification, section 5.5). This record gives the cause, the
mend (commit ``954656c``), the test that shows it, and the base laid out
again from the mended RTL. It also changes the I/O ECO so that it keeps
the base's clock tree with its wires.

1 The walk step behind a full read tracker
==========================================

1.1 Cause
---------

The arbiter had one grant register for walker and data reads. A data
read was loaded into it whenever it was free, whether or not a tracker
entry was free, and then held until one was. While it waited, the
register was not free, and the walker's priority (specification, section
3.2, edge 5) applied only to an empty register. With fabric read
latencies above the tracker depth, every walk step that started while
the tracker was full waited for the next R beat that freed an entry.

1.2 Mend
--------

``rtl/xce_arb.sv`` has two grant registers: one for walker reads, which
moves to the AR buffer whenever there is space, and one for data reads,
which moves only with a free tracker entry and never ahead of a waiting
walker read. A data read is loaded whenever its register is free, as
before, so a freed entry reaches AR in the next cycle and the rate at a
read latency equal to the depth stays where it was.

1.3 Test
--------

The bench's ``walks`` run now has two parts, with no reset between: the
idle part (single 64-byte copies, as before) and a loaded part: a 32 KB
copy warms the source TLB, then 28 KB copies whose destination pages
miss, with data reads answered 64 to 127 cycles after their AR handshake
(so the tracker is full) and walk reads after 1 to 3; then the same with
data reads at 8 to 16 cycles. ``walk_step_cycles`` is the largest walk
step over both parts. ``+test=walks_loaded`` runs the loaded part alone,
and ``make depths`` runs it at depths 16 and 48.

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - RTL before the mend
     - RTL after the mend
   * - ``walks``, depth 16
     - FAIL: 25 cycles (destination), 21 (source)
     - 5 cycles (396 idle steps, 160 loaded)
   * - ``walks_loaded``, depth 16
     - FAIL: 25 cycles
     - 5 cycles
   * - ``walks_loaded``, depth 48
     - FAIL: 8 cycles
     - 5 cycles
   * - Lines per cycle at latency = depth, depths 16, 32, 48
     - 0.9991
     - 0.9991
   * - Hit latency
     - 5
     - 5

"Before the mend" is commit ``cea3cce``'s arbiter with the new bench and
``scripts/run_depths.sh``, in a work tree of its own; there ``make
depths`` passes its four rate runs and fails both ``walks_loaded`` runs,
and ``walks`` at depth 48 fails too (walk step 6, and 3 walks started
with the tracker full where the run needs at least 4). After the mend, ``make bench`` passes (bench
16 of 16, coverage, mutants 30 of 30 and 19 of 20; the survivor, the
destination translator's ``guest_write`` load condition inverted, is
listed as equivalent by reading, not proved) and ``make depths`` passes
6 of 6. At 1.5 times the depth the rate is 0.6859 (depth 16) and 0.6805
(depth 48), as the interface allows.

2 An ECO that keeps the clock wires
===================================

The ECO of commit ``a2d4fcc`` destroyed every signal and clock wire of
the base and routed the whole block again, so the clock tree kept its
cells but not its wires, and no check compared them. The ECO now:

* routes in the router's incremental mode, so only the nets that it
  changed (the moved pins' nets and those of the changed cells) lose their
  wires;
* holds every clock net as special wiring while the router runs, shape for
  shape with the router's patches, and gives each its own wire and guides
  back after (``eco/clock_hold.tcl``); the router treats special wiring
  as fixed shapes and routes no special net;
* retries a route that stops on DRT-1231 (a pin whose only access point
  lies outside a worker's window, run 46) after clearing that pin's net,
  up to three attempts.

``scripts/check_eco_changes.tcl`` has a new rule, ``clock_wires``: every
clock net of the base keeps every wire shape, via and patch.
``make check-eco`` runs it with the SRAM clock-advance and port-clock
checks on the ECO's own database, and ``make check-clock-hold`` holds and
releases every clock net of the routed base with no route between and
requires ``clock_wires`` to pass on the result and to fail on it with one
clock wire destroyed (``tests/cases/eco_change_faults.tcl``).

None of these has run on a routed database of the project yet (section 3).

The mechanism was first tried on the flow's own ASAP7 example design
(gcd, built in a scratch folder, nothing of it kept): the round trip kept
the 6 clock nets' 267 shapes; with one clock wire destroyed the rule
failed ("clock net clk has 19 of its 19 shapes changed or removed"); and
a detailed route with the clocks held, after three logic cells were
moved by two sites and their nets cleared, ended with 0 violations,
every signal net wired, and every clock shape kept.

3 The base from the frozen RTL (runs 47 and 48)
===============================================

Run 47 laid the base out from commit ``954656c`` with that commit's flow
on 12 threads. Its detailed route was still in its first pass (16,460
violations at 90%, 52 minutes, with a CI run beside it) when the sitting
ended, and the machine that held its databases was replaced before the
next one.

Run 48 built it again from scratch (commit ``0cb0351``'s flow, whose
stages up to the route are those of ``954656c``; ``make gds NUM_CORES=12``
in a work tree of its own). Every figure up to global route equals run
47's, and the placed picture (``runs/xce_placed.png``) is the same byte
for byte.

======================  =========  ==========================================
Stage                   Minutes    End of stage
======================  =========  ==========================================
Synthesis               2.8        67,609 cells, 25,068 um2
Floorplan, grid, scan   2.7
Global placement        9.2        a CI run beside it
Detailed placement      1.2
Clock tree              33.2       trunks split 21, 13, 13 in three passes;
                                   641 clock buffers; register latency
                                   655.1 ps at SS, 382.1 at FF; SRAM advance
                                   on the placement estimate 74.2 to 95.3 ps
                                   at SS, 48.6 to 64.9 at FF; the bench's
                                   depth runs and a CI run beside it
Global route            55.7       setup -31.1 ps (TNS -98.0 ps), hold +1.5
                                   ps on the estimate; no overflow; 28,661
                                   um2, 51%; a CI run beside it
Detailed route          stopped    first pass 97.7 minutes, 27,600 violations
======================  =========  ==========================================

The detailed route (12 threads, alone on the machine) ran its first pass
in 97.7 minutes at 10.8 threads, 17.5 hours of processor time and a
36.0 GB peak, and ended it with 27,600 violations (M2 eolKeepOut 5,232,
M2 recheck 4,879, M3 recheck 2,699, M2 short 1,816, M4 and M3 metal
spacing 1,760 and 1,631; 834,868 um of wire, 883,156 vias). Its last
10% took 24 minutes on a single worker thread. Run 39's first pass,
from its own placement of the RTL before the mend, gave about as many
violations (28,985) in 28.4 minutes at 9.7 threads, about 4.6 hours of
processor time; run 45's, on run 39's placement, took 28.9 minutes.

The route was stopped early in its second pass, 111 minutes in, to leave
the machine to the checks before the end of the sitting. The front
stages above also ran slower than run 31's on its machine (clock tree
33 against 15 minutes, with other work beside it). If the later passes
scale as the first did (3.4 times run 39's elapsed time), the whole
route would take about 9.5 hours on this machine, beyond the route
stage's 240-minute time-out and any sitting. Whether the placement of
the frozen RTL or the machine accounts for the processor time per
pass was not separated: no pass of run 39's placement was run on this
machine.

The congestion picture (``runs/xce_congestion.png``, ``make image``) is
now run 48's global route: 596 by 298 tiles, none over capacity; the
fullest tiles lie in the band between the line-buffer slices and the
translator macros and in a patch east of the last translator column.

Run 48 therefore has no routed database: no sign-off, no own checks, no
routed picture, and the ECO of section 2 has not run on it.

4 Pending rows keyed to their items
===================================

``signoff/pending`` now keys each row of the base to the items that
failed: ``xce:slack:hold/*/FF`` (run 39's hold at FF, every mode) and
``xce:clocks:slew/TT`` (run 39's clock-pin slew), so that any other item
of those checks fails the run. The figures are still run 39's, on the
RTL before the mend. The ECO revision's rows (routing and drc) stay
keyed to their checks: their items on the current flow are not known
until it is built.
