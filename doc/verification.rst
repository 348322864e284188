.. ==============================================================================
.. verification.rst : testbench, reference model and test plan of xce
.. ==============================================================================

=====================================
Oneonta-XCE Copy Engine: Verification
=====================================

1 Testbench
===========

The top-level testbench ``xce_tb`` drives the block ``xce`` (instance
``dut``) through its ports only, with default parameters, and judges every
transfer against the rules of the interface specification (Oneonta-XCE Copy
Engine: Interface). It was written from that document and the design
specification (Oneonta-XCE Copy Engine: Specification), without reference
to the RTL. ``clk`` runs at the period given by ``+period_ns`` (1.176 ns)
and ``apb_pclk`` at 5.0 ns, with the test inputs held at 0. A run is chosen with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every run has a watchdog.

The bench contains the parts below.

================== =============================================================
Part               Function
================== =============================================================
AXI memory         sparse 48-bit memory of 64-byte lines, single-beat reads and
                   writes with strobes, read latency from the AR handshake to
                   R valid set per run, random return order among outstanding
                   reads (same-ID order kept), random drops of AR, R, AW, W, B
                   and the completion ready, SLVERR or DECERR on chosen source
                   lines, table entries and destination lines
Page tables        four-level guest tables at guest physical addresses,
                   translated by four-level nested tables, for many guest IDs,
                   with 4 KB, 2 MB and 1 GB pages at both stages
Reference walk     translation of a virtual line to a host line as the engine
                   must do it, with the fault, stage, level and address rules
Command driver     four-beat descriptors back to back, malformed descriptors
Record monitor     records in descriptor order with status, side, stage,
                   level, address, guest ID and bytes done
Scoreboard         each AW matched to the oldest descriptor that still owes
                   that host line, each W checked for strobes and for every
                   strobed byte against its source byte, precise stop at
                   every fault record, final record after the last B response
APB driver         APB4 accesses on ``apb_pclk``, register and STATUS checks
================== =============================================================

The far side of the AXI, command and completion links is reset with
``rst_n``. Beside the data checks the bench enforces the port rules listed
below.

- A valid stays high with a stable payload until its handshake (AR, AW, W,
  record beats).
- ``arlen``, ``arburst``, ``arcache``, ``arprot`` and the same AW fields
  have the specified values, data reads use ``arsize`` 6 and line
  addresses, walk reads ``arsize`` 3, 8-byte addresses and
  ``arid`` = {1, 00000, side}, and writes use AWID 0 and WLAST.
- No two outstanding data reads carry one ARID, and while only one side
  walks, every walk read carries that side in ``arid[0]``.
- In a reset, ``cmd_ready``, ``m_axi_rready``, ``m_axi_bready`` and
  ``apb_pready`` are 0 and no valid is driven, from the clock edge that the
  interface specification gives (section 7). Outside reset,
  ``m_axi_rready`` and ``m_axi_bready`` are 1.
- At a fault record, every line before the fault line has been written
  once and has its B response, no AW was issued for the fault line or a
  later one, and every AW has its W.
- A record is raised only after the B responses that precede it, and no
  descriptor behind a faulting one writes before the fault is reported.

2 Reference model
=================

``model/xce_model.py`` implements the copy semantics on a dictionary
memory: two-stage translation with all page sizes, present and permission
checks, walk and read errors, fault selection (the first destination line
that needs a faulting translation or read, the source side when both fault
on one line), line and strobe geometry, bytes done, resume and abort. The
SystemVerilog scoreboard applies the same rules. ``python3
model/xce_model.py --self-test`` runs the geometry checks and the cases in
``tests/cases/model_cases.json`` and prints the count passed and failed.

3 Test plan
===========

The runs are listed below with what each covers and the review findings
(Oneonta-XCE Copy Engine: Design Review, findings R1 to R8 and L1 to L7) that they close.

============== ================================================================ ==========
Run            Covers                                                           Findings
============== ================================================================ ==========
workload       eight back-to-back 64 KB descriptors, source offset 8,           R1, R2
               destination offset 0, on TLB hits after a warm pass, read
               latency ``+latency`` (16, the depth), all readies high. Prints
               ``FIGURE lines_per_cycle`` (W handshakes over the cycles from
               the first to the last of the measured pass) and
               ``FIGURE hit_latency_cycles`` (largest, over idle hits, of the
               cycles from the last command beat to the first source
               ``arvalid``, minus 2). Gives the activity for power
walks          one walk per descriptor on one side for every combination of     R3, R5
               guest and nested page size, with table pages mapped without R
               and W for a third of the guests. Six pages on one TLB set on
               each side, three rounds, so that refills replace valid
               entries. Then walks with data reads in flight: 28 KB copies
               whose pages miss on one side, data reads answered after 64 to
               127 cycles (a full read tracker) and walk reads after 1 to 3,
               16 destination and 8 source walks, and 8 destination walks
               at a data latency of 8 to 16. Prints
               ``FIGURE walk_step_cycles`` (largest from a walk read's R
               handshake to the next walk ``arvalid`` of the same side, over
               both parts)
basic          lengths 0, 1, 63, 64, 65 at five alignments, head-only copy      R2
               (source 0x...FC8, 56 bytes, one source read), page crossings,
               overlap with the destination below and above the source, two
               descriptors on one line (later bytes remain), A to B then B to
               C, malformed descriptors, address wrap at 2^48, random copies
stalls         random drops on every channel, random read return order and      R1, R4
               latency, EXOKAY, noise on idle R; latency 48 and 64 at full
               rate, where the rate must fall and the copy stay right
faults         NOT_PRESENT at every level and PERMISSION at every leaf level,   R7
               on both sides and both stages, PS at level 3, nested faults on
               guest table pages, both sides on one line, resume and abort
               with a descriptor queued behind, FAULT registers at each halt
errors         READ_ERROR (precise), WALK_ERROR on guest and nested entries,    L1
               WRITE_ERROR (imprecise, final record only), abort after a read
               error, and case (a) below
invalidation   remap and invalidation of a cached page, invalidation racing     R3, R6
               walks and lines of the same guest at six delays with a check
               that no AW reaches the old frame after the invalidation is
               reported, invalidation of a source guest during its copy
resets         core reset alone in mid-copy, then the same guest ID on new      R7, L7
               tables; APB reset alone, core reset alone and both, in each
               ``apb_pclk`` cycle of a command transfer, at the minimum
               length; a descriptor and an APB read offered in the first
               cycle after each reset; a long core reset (STATUS.CORE_RESET,
               COMMAND refused); APB and core reset while halted
apb            reset values, address bits [1:0], write strobes, PSLVERR on      \-
               unlisted offsets, read-only registers and refused commands,
               CTRL.ENABLE, STATUS.BUSY, COMMAND_PENDING, HALTED, FAULT
               registers, RESUME and ABORT while running
random         seeded mix of copies, channel drops, faults with resume or       R4, R6
               abort, and invalidations
============== ================================================================ ==========

Two ordering cases have checks of their own. Both are run.

- (a) A write address must not be issued for a line that a later source
  fault forbids. Lines 10 to 40 hit the TLB, the read latency is 32 and the
  source read of line 10 returns SLVERR. No AW may be issued for line 10 or
  later, every AW must have its W, and after RESUME every destination line
  is written exactly once (run errors).
- (b) Descriptor 1 copies A to B and descriptor 2 copies B to C. These are
  not ordered, so every byte of C must hold either the old or the new
  contents of B, and each final record must follow its own last B response
  (run basic).

4 Read tracker depths
=====================

``scripts/run_depths.sh`` copies the RTL into ``build/tb/`` with the default
of ``READ_TRACKER_DEPTH`` set to 16, 32 and 48, and builds the same
testbench for each. At depths 32 and 48 it runs the workload at a read
latency equal to the depth, where ``lines_per_cycle`` must reach 0.993, and
at 1.5 times the depth, where it must fall below. At depths 16 and 48 it
runs the walks with data reads in flight (``+test=walks_loaded``), where no
walk step may exceed 6 cycles. It prints one line for each case and the
count passed and failed, and exits non-zero on a failure.

5 Interpretations
=================

Where the interface specification leaves a case open, the bench assumes
that after an invalidation is reported done, no AW reaches a frame that
software unmapped before it wrote INVALIDATE.

6 Results
=========

The runs below were made with Verilator 5.046 (``--binary --timing``) on
the RTL as it stands, with ``+period_ns=1.176``. Times are simulation wall
times on one thread, without the build of about 70 s.

============== ======== ======== ============================================
Run            Result   Time (s) Figures
============== ======== ======== ============================================
workload       pass     0.48     ``lines_per_cycle`` 0.9991,
                                 ``hit_latency_cycles`` 5
walks          pass     0.31     ``walk_step_cycles`` 5, over 396 steps on an
                                 idle engine and 160 with data reads in flight
basic          pass     0.15
stalls         pass     0.15     0.687 lines per cycle at latency 48,
                                 0.524 at latency 64
faults         pass     0.26     34 fault records
errors         pass     0.11
invalidation   pass     0.40
resets         pass     0.49
apb            pass     0.11
random seed 1  pass     0.33
random seed 2  pass     0.34
============== ======== ======== ============================================

An earlier RTL failed two of these runs, which shows that the checks
concerned can fail. With a cached 2 MB guest page made read-only and its
guest invalidated, the next copy was written through the old translation
and its PERMISSION record carried done 12288 instead of 0 (invalidation,
random seed 1). The first APB read after ``apb_presetn`` rose completed
with PRDATA 0 instead of the CTRL reset value 1 (resets).

On the RTL of commit ``cea3cce``, before the arbiter had a grant register
for walker reads, the walks run fails: with the read tracker full, a walk
step took 25 cycles at depth 16 and 8 at depth 48.

``scripts/run_depths.sh`` gives the results below.

===== ======================= ============================= ========
Depth Run                     Figure                        Result
===== ======================= ============================= ========
16    walks with data reads   ``walk_step_cycles_loaded`` 5 pass
32    workload, latency 32    ``lines_per_cycle`` 0.9991    pass
32    workload, latency 48    ``lines_per_cycle`` 0.6859    pass
48    workload, latency 48    ``lines_per_cycle`` 0.9991    pass
48    workload, latency 72    ``lines_per_cycle`` 0.6805    pass
48    walks with data reads   ``walk_step_cycles_loaded`` 5 pass
===== ======================= ============================= ========

Sign-off's mutants check catches 30 of 30 mutants and 19 of 20 in
control logic. The survivor inverts the load condition of
``guest_write`` in the destination translator. A destination guest leaf
without W faults before its translation is filled, so ``guest_write`` is 1
at every fill and no run can tell the mutant apart. This rests on reading
the RTL and was not proved.

7 Checks on the netlist and layout
==================================

Sign-off runs the bench on the synthesised and the final netlist. The
project's own checks below cover what the sign-off command does not
measure, and ``make signoff`` runs each of them on the routed database. Each
was seen to fail on the bad input named in the table.

On a routed database, the two clock scripts extract parasitics with the
platform's per-cut via resistance, write them and read them back at each
corner (``scripts/extraction.tcl``); the extraction stops with an error
when the platform gives no via resistance, as it did once on an empty
``setRC.tcl``. Their mean register arrival then
equals sign-off's (454.2 ps at SS and 274.4 ps at FF in run 15). Before
that, they read no wire parasitics at all on a routed database, which run
15's record describes.

==================================== ================================================ ==============================================
Check                                Rule                                             Planted fault
==================================== ================================================ ==============================================
``scripts/scan_shift.sh``            every chain shifts a pattern from its scan       one scan input tied low (``--fault``)
                                     input to its scan output in Icarus, cells from
                                     Liberty
``scripts/reset_sim.sh``             no control output unknown after reset, SRAM      a reset dropped from a control register
                                     words starting unknown, four-state Icarus        (``tests/cases/reset_sim_fault.sed``)
``scripts/check_floorplan.tcl``      outline, utilization 52% +- 2 on the routed      macro orientation, a pin on the wrong edge,
                                     database, macro rows and orientation, pin        a signal layer above M7, a plain flop in a
                                     sides and layers, keep-outs, scan flops and      chain (``tests/cases/floorplan_faults.tcl``)
                                     chain balance
``scripts/sram_clock_advance.tcl``   SRAM clock advance over the register mean,       an SRAM tap moved (``CHECK_FAULT=1``)
                                     at least 45 ps at FF and at most 100 ps at SS
``scripts/cell_mix.tcl``             utilization and SLVT share of at most 32%        utilization 48.5% at placement
``scripts/port_clock.tcl``           every port register within 5% of the period of   16 buffers ahead of one port register's clock
                                     its clock's mean arrival at SS and FF, and the   (``tests/cases/port_clock_fault.tcl``)
                                     insertion delay of each clock
==================================== ================================================ ==============================================
