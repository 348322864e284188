.. ==============================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ==============================================================================

=========================================
Oneonta-XCE Copy Engine: Design Review
=========================================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below is a failing case that was worked through the plan,
with its severity, the fix that the specification now carries, and the
testbench run (``test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Tracker depth 32 at fabric latency 32, with the ARID naming the buffer slot from grant to the rotator's read, gave at most 0.89 lines per cycle.
     - high
     - A tracker entry is taken when the AR register loads and freed when its R beat is registered. Line-buffer slots are the rotator queue positions, released by the rotator.
     - ``test=workload`` (depth 16); ``scripts/run_depths.sh`` (depths 32 and 48, latency at and above the depth)
   * - R2
     - 16 KB copy with source offset 8 and destination offset 0 needs 257 source reads for 256 lines, so the figure was undefined.
     - medium
     - The figure is defined over back-to-back unaligned 64 KB descriptors (bound 0.999, limit 0.993). Source lines are ceil((offset + length) / 64).
     - ``test=workload``, ``test=basic`` (head-only copy reads one source line)
   * - R3
     - The kit's fakeram model ORs writes into the old word and drives X when not enabled, so a refill merged two tags and an invalidation cleared nothing.
     - high
     - Own models of both macros with plain writes, X when not enabled.
     - ``test=walks`` (refill over a valid entry), ``test=invalidation``
   * - R4
     - ``m_axi_wready`` low for one cycle at full rate lost line k+1 with a one-deep W register.
     - medium
     - W and AW outputs two entries deep, upstream stalls on registered state, W control pins at the middle of the W data span.
     - ``test=stalls``
   * - R5
     - A guest walk step with a walk cache hit took 7 cycles.
     - medium
     - Walk cache indexed from the lane multiplexer at edge 2, walker requests first at the arbiter.
     - ``test=walks`` prints ``walk_step_cycles``
   * - R6
     - A walk for guest 7 in flight across an invalidation of guest 7 filled the TLB from entries read before the unmap, and later lines were written to the old frame.
     - high
     - The invalidation pauses the sequencer and waits until every walk has ended and every translated line has its B response, then sweeps. A fill from before the invalidation is therefore swept with the rest.
     - ``test=invalidation``
   * - R7
     - ``rst_n`` alone in mid-copy left TLB valid bits in the SRAMs, so a reused guest ID hit the old frames.
     - medium
     - Sweep of all ten 256x128 macros after each core reset, ``cmd_ready`` low until it ends.
     - ``test=resets``; four-state reset simulation
   * - R8
     - SRAM clock advance of 40 ps at SS shrinks to 22 ps at FF, against a derated 55 ps hold.
     - medium
     - Advance at least 45 ps at FF and at most 100 ps at SS.
     - ``scripts/sram_clock_advance.tcl`` in ``make signoff``: 71.9 to 102.2 ps at SS and 47.2 to 67.3 ps at FF on run 15's routed layout, one pin 2.2 ps over the bound at SS (open); macro input hold at FF in sign-off
   * - L1
     - A write error returns after later lines are written.
     - low
     - Write errors are reported as imprecise.
     - ``test=errors``
   * - L2
     - Gated banks take a synchronous reset only if the gate opens.
     - low
     - The reset is ORed into the gate enable.
     - ``test=resets``
   * - L3
     - One guest ID with two root pairs shares TLB entries.
     - low
     - A guest ID names one pair of roots, and software invalidates it before reuse.
     - interface specification, section 3
   * - L4
     - The mesh stop may hold AWREADY until WVALID.
     - low
     - AW and W are issued independently.
     - ``test=stalls``
   * - L5
     - 1,268 AXI pins on 299 um leave little corner clearance on one layer.
     - low
     - North pins use M5 and M7.
     - floorplan check
   * - L6
     - The chip grid's drop adds to the block's.
     - low
     - The 2% limit is the block's share from the M8-to-M7 feed points.
     - sign-off's IR-drop check, fed at the M8 crossings of the integration notes
   * - L7
     - A core reset alone assumes that the far side of the links resets with it.
     - low
     - Stated as AMBA reset practice, and the testbench resets its models with ``rst_n``.
     - ``test=resets``

2 Cases from the second review
==============================

Two more cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Destination lines 10 to 40 hit while the source read of line 10 returns SLVERR. AWs issued ahead of their data could never get their W beats, and after a resume new W beats paired with the old AWs.
     - high
     - A line's AW and W are queued only once its source data has arrived without error and both translations are good. After that the channels hand over independently.
     - ``test=errors``, message model
   * - S2
     - Descriptor 2 copies B to C while descriptor 1 copies A to B, so C may get B's old contents.
     - medium
     - Queued descriptors are not ordered against each other. The final record leaves only after the descriptor's last B response, so software can wait for it.
     - ``test=basic``

3 Cases found by the protocol models
====================================

The protocol models (``make model``) found the cases below while the RTL was
being written. Each became a rule of the unit contract and a testbench case.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A walk that ended in a fault kept its result across a halt. After software mapped the page and aborted, the next descriptor got NOT_PRESENT for a present page.
     - high
     - A flush and an invalidation drop the held fault, and the sequencer flushes both translators when it restarts after RESUME or ABORT.
     - ``pipe_keep_held`` model variant, ``test=faults``
   * - M2
     - A flush that spared the lookup presented in its own cycle let a younger miss replace the replay, and the older step was lost.
     - high
     - A flush also cancels the lookup presented in its own cycle.
     - ``pipe_late_flush`` model variant, ``test=walks``
   * - M3
     - An invalidation that waits for the engine to leave the halted state deadlocks software that fixes a mapping, invalidates and then resumes.
     - medium
     - An invalidation completes while the engine is halted.
     - ``pipe_inv_halted`` model variant, ``test=faults``
