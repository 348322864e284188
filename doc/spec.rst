.. ==============================================================================
.. spec.rst : specification of the cross-guest copy engine
.. ==============================================================================

==========================================
Oneonta-XCE Copy Engine: Specification
==========================================

1 Design
========

The engine ``xce`` copies data from one guest's memory to another's for the
hypervisor. The die carries 32 of them, one per core cluster. A descriptor
names a source and a destination guest virtual range and each side's guest
and nested table roots. Each side is translated by its own operand
translator, which holds a TLB and a nested walk cache and walks the guest and
nested tables in two dimensions on a miss. Source lines are read over one
AXI4 manager with 512-bit data, rotated and merged into destination
alignment, and written back with byte strobes on the head and tail lines. A
fault on either side stops the copy precisely and is reported with a
checkpoint from which software resumes.

The block is implemented flat as one level in ASAP7. Its ports, record
formats, copy rules and registers are given in the interface specification
(Oneonta-XCE Copy Engine: Interface), which this document does not repeat.
The main figures are listed below.

========================================== =====================================
Item                                       Value
========================================== =====================================
Core clock ``clk``                         850 MHz, 1176 ps in the constraints
APB clock ``apb_pclk``                     200 MHz, asynchronous to ``clk``
Scan shift                                 100 MHz on both clocks
Throughput on TLB hits                     one 64-byte line per cycle, 54.4 GB/s
Read tracker depth ``READ_TRACKER_DEPTH``  16 (16 to 48 accepted)
SRAM macros                                18
Standard cells                             about 67,000 after synthesis
Addresses                                  48-bit virtual, guest and host physical
========================================== =====================================

The RTL is frozen at commit ``954656c``, with the outline of section 7,
and the testbench's checks of it at commit ``01776da``. A later RTL change names its reason
(a report, a review finding or a failing test) in its commit message and in
this section. None has been made.

2 Units
=======

The block contains the units below, each a module of its own under ``xce``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module (instance)
     - Contents
   * - Descriptor queue
     - ``xce_cmd_queue``
     - four descriptors in flops, beat assembly, resume advance, in-order retirement
   * - Line sequencer
     - ``xce_line_seq``
     - step generation, lookup issue, replay on a miss, fault marker, credits toward the arbiter
   * - Operand translators
     - ``xce_xlate`` (``u_xlate_src``, ``u_xlate_dst``)
     - 4-way 1,024-entry TLB in four 256x128 SRAMs, 256x128 nested walk cache, two-dimensional walker
   * - Walk/copy arbiter
     - ``xce_arb``
     - op FIFO, read-address grant, walker priority
   * - AXI read side
     - ``xce_axi_rd``
     - AR output buffer, read tracker, R register, PTE lane multiplexer
   * - AXI write side
     - ``xce_axi_wr``
     - AW and W output buffers, write responses
   * - Output buffer
     - ``xce_port_buffer``
     - two-entry output register of the AR, AW and W channels
   * - Data path
     - ``xce_datapath``, ``xce_rotator``
     - 64-line buffer in eight 64x64 register files, rotator queue, rotate-and-merge, write strobes
   * - Fault and checkpoint unit
     - ``xce_fault``
     - first-fault selection in line order, bytes done, halt, resume, abort and invalidation sequencing
   * - Completion unit
     - ``xce_cpl``
     - record serializer, outstanding write counts
   * - APB slave and crossings
     - ``xce_apb``
     - registers, synchronizers, command handshake
   * - Wrappers
     - ``xce_sram_256x128``, ``xce_rf_64x64``, ``xce_clock_gate``, ``xce_sync``, ``xce_reset_sync``
     - the only places where kit cells and macros are instantiated

2.1 Steps
---------

The sequencer turns a descriptor into steps, one per cycle. With the source
and destination offsets ``so`` and ``do`` (address bits [5:0]) and length
``L``, the descriptor reads ``S = ceil((so + L) / 64)`` source lines and
writes ``D = ceil((do + L) / 64)`` destination lines. The rotate amount is
``delta = (so - do) mod 64``. When ``so > do`` every destination line needs
the next source line as well, so destination line ``j`` is produced in step
``j + k`` with ``k = 1``, else ``k = 0``. Step ``t`` reads source line ``t``
when ``t < S`` and writes destination line ``t - k`` when
``k <= t < D + k``. A descriptor therefore takes ``max(S, D + k)`` steps.

Step ``t`` merges the rotated source line ``t`` with the rotated source line
``t - 1`` that the data path keeps. With ``rot(x)[b] = x[(b + delta) mod 64]``
and ``m = (64 - delta) mod 64``, destination byte ``b`` is ``rot(prev)[b]``
for ``b < m`` and ``rot(cur)[b]`` otherwise. The write strobes cover bytes
``do`` to 63 of the head line and bytes 0 to ``(do + L - 1) mod 64`` of the
tail line. This is the byte-lane shift and write-enable mask scheme of the
reference "RISC-V CPU & Custom GPU on an FPGA, Part 6: Block RAM, Program
Counter and Instruction Fetch" (section "Instantiating the block RAM"),
widened from a 32-bit word to a 64-byte line.

The back-to-back unaligned 64 KB workload (``so = 8``, ``do = 0``) has
``S = 1025``, ``D = 1024`` and ``k = 1``, so each descriptor takes 1,025
steps and the throughput bound is 1024/1025 = 0.999 lines per cycle, 54.3
GB/s. The limit is 0.993 lines per cycle (54.0 GB/s).

2.2 Translation caches
----------------------

The TLB is indexed by VA[19:12] and holds one 4 KB translation in each entry,
so a 2 MB or 1 GB page is filled one 4 KB slice at a time. The entry format
is listed below.

========= ======== =================================================
Bits      Field    Description
========= ======== =================================================
0         valid
16:1      gid      guest ID
44:17     tag      VA[47:20]
80:45     frame    host physical frame, HPA[47:12]
81        R        reads allowed at both stages
82        W        writes allowed at both stages
84:83     size     smaller page size of the two stages (0 4 KB, 1 2 MB, 2 1 GB)
127:85    zero
========= ======== =================================================

A fill takes an invalid way of the set if there is one, else the way that a
two-bit counter names. The counter advances on every fill into a full set,
so evictions follow a fixed order that a test can predict. The walk cache holds guest physical to
host physical translations of guest table pages, keyed by guest ID and
indexed by GPA[19:12], one way. The final guest physical address of a walk
is translated by a nested walk and is not cached in the walk cache.

3 Pipeline and latencies
========================

3.1 Hit path
------------

A cycle boundary is a rising edge of ``clk``, and edge 0 loads the
sequencer's lookup registers. The hit path of one line is listed below.

==== ========================================================================
Edge Register loaded
==== ========================================================================
0    lookup registers of both translators, in the sequencer
1    TLB way and walk cache SRAMs take the set index VA[19:12]
2    four way tags compared on the SRAM outputs, hit vector and frames
3    host physical line address, permission and fault decision
4    arbiter grant (the op FIFO is bypassed when it is empty)
5    AR output register, ``m_axi_arvalid`` high from this edge
==== ========================================================================

The sequencer combines the two translators' edge-3 registers with a few
gates and presents the step to the arbiter in the same cycle. A miss on
either side flushes the younger steps of both translators, rewinds the
sequencer to the missing step and replays it once the walk has filled the
TLB. A fault turns the step into a fault marker that travels in order with
the other steps, and the sequencer stops.

3.2 Walk step
-------------

A walk step is counted from the edge that captures the page-table entry at
the port.

==== ========================================================================
Edge Register loaded
==== ========================================================================
1    R register (no load enable)
2    lane-selected entry in the walker; the walk cache takes its index from
     the lane multiplexer at the same edge
3    entry check and walk cache compare
4    next request address in the walker
5    walker grant register
6    AR output register
==== ========================================================================

Walker reads and data reads have a grant register each. A data read waits
in its register until a read tracker entry is free, and a walker read, which
needs no entry, loads the AR register ahead of it. A walk step therefore
never waits for data reads in flight.

3.3 Read data and rotator
-------------------------

Read data is captured every cycle by the R register, beside registered
``rvalid``, ``rid`` and ``rresp``. The read tracker entry named by
``rid[5:0]`` gives the line-buffer slot, and the beat is written into the
slot at the next edge, straight from the R register. Only a 64-bit
page-table lane, selected after the R register, goes to the walkers. No input
port reaches an output port, and no port input reaches more than one register
stage.

The rotator queue has 64 positions, and the position of a step is also its
line-buffer slot. Slots are therefore taken and released in step order. A
read tracker entry is taken when the AR register loads and freed when its R
beat is registered. The rotator reads the slot of the oldest step once its
data has arrived, rotates it, merges it with the previous line and loads the
W and AW output buffers.

3.4 Write output
----------------

The AW and W output buffers are two entries deep, so every stage upstream of
them stalls on registered state and ``m_axi_wready`` and ``m_axi_awready``
drive only the load enables of their own channel's output register. A step's
AW and W are queued together, and only after its source data has arrived
without error and both of its translations are good. From then on the two
channels hand over independently.

4 Memories
==========

All 18 macros are ASAP7 fakeram views.

=================== ======================== ===== ============== ==========================
Use                 Macro                    Count Size (um)      Ports
=================== ======================== ===== ============== ==========================
TLB ways            ``fakeram_256x128``      8     16.72 x 84.0   one read/write port
Nested walk caches  ``fakeram_256x128``      2     16.72 x 84.0   one read/write port
Line buffer slices  ``fakeregfile_64x64``    8     8.36 x 28.0    one read, one masked write
=================== ======================== ===== ============== ==========================

Their Liberty is typical only, at 218 ps clock-to-output, 50 ps setup and 50
ps hold. With the 10% derate for a typical-only view the read output arrives
240 ps after the clock and the hold requirement is 55 ps. Every timing figure
that rests on this model is an estimate. All pins lie on the macro's left
edge in M4, so the macros stay in N or FN orientation.

The kit's simulation models cannot be used. The fakeram model ORs each write
into the old word and drives X while ``ce_in`` is low, and the fakeregfile
model has the wrong ports. The project's own models write plainly and drive
X while not enabled, so that the testbench shows that the RTL never uses an
output that the macro does not hold. The contents of every macro are
arbitrary after power-up, so the valid bits of all ten 256x128 macros are
cleared by a sweep of their 256 sets after every core reset.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The SDC clocks are ``clk`` and ``apb_pclk``, on the ports of those names.
They are asynchronous in every mode. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in every mode. The three modes are listed below.

========== ============= =========== ========== ============
Mode       ``test_mode`` ``scan_en`` ``clk``    ``apb_pclk``
========== ============= =========== ========== ============
func       0             0           1176 ps    5000 ps
shift      1             1           10 ns      10 ns
capture    1             0           1176 ps    5000 ps
========== ============= =========== ========== ============

Every register in the ``clk`` domain is clocked from one tree. The SRAM
clock pins are taken off the tree before clock tree synthesis and driven
from an earlier tap, so that they are clocked 40 to 80 ps ahead of the
register leaves (at least 45 ps at FF and at most 100 ps at SS). Register
banks with a load enable of 32 bits or more are clocked through
``xce_clock_gate`` instances of the kit's ICG cell, with the test enable on
``scan_en``. A bank with a synchronous reset has the reset ORed into its gate
enable. Before the tree is built, the flow splits every gate that serves
more than 32 registers into copies placed among groups of its registers,
each with the same clock, enable and test enable, so that the gate is
clocked close to its registers and its enable keeps most of the period.
A gate whose registers lie along a band, such as each of the 64 rotator
queue entries, is cut into strips along the band, and each gate's cuts are
shifted by a fraction of a strip of its own, so that the copies of
different gates do not share centres. An end strip under half a strip
joins its neighbour, so a copy serves at most 48 registers.
After the tree, buffers ahead of each gate's clock pin bring the gated
registers to the free registers' mean latency.

5.2 Resets
----------

Each reset is asynchronous at the port and released through
``xce_reset_sync`` in its own domain. Every other register has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one, and data
registers have none. In test mode the synchronizer is bypassed by the port.
A reset of one domain alone resets only that domain (interface
specification, section 7).

The minimum length of each reset follows from what it must clear. The reset
synchronizer of each domain needs one edge of its own clock while the reset
is low, and the synchronous resets behind it clear every pipeline stage and
handshake in one cycle of the released reset. The APB domain also samples
the core reset state through a two-flop synchronizer, which needs the level
for three ``apb_pclk`` cycles to see it whatever the phase, so a core reset
needs 15 ns. Nothing in the core domain samples ``apb_presetn``, so an APB
reset needs only the one ``apb_pclk`` edge of its own synchronizer. Both
resets are specified at 20 ns or more, which is 17 cycles of ``clk`` and
four of ``apb_pclk``. This gives the core reset one ``apb_pclk`` cycle of
margin over the APB domain's synchronizer, and the APB reset three cycles
over its own.

5.3 Crossings
-------------

The crossings are listed below. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period.

============================= =========== ===========================================
Signal                        Direction   Scheme
============================= =========== ===========================================
CTRL.ENABLE                   APB to core two-flop synchronizer
Command request               APB to core four-phase request and acknowledge, with the
                                          command and guest ID held
Command acknowledge           core to APB two-flop synchronizer of the acknowledge level
Status and fault syndrome     core to APB held data qualified by a synchronized flag
Core reset state              core to APB two-flop synchronizer
============================= =========== ===========================================

6 Timing budgets
================

The port budgets count from the mean clock arrival at the registers, at SS,
0.63 V, 100 C with 5% OCV. The internal budget is what remains of the period
after the external delay and the setup uncertainty.

==================== ================ =============== =============== ==============
Interface            External, base   Internal, base  External, ECO   Internal, ECO
==================== ================ =============== =============== ==============
AXI4, in and out     647 ps (55%)     494 ps          765 ps (65%)    376 ps
Command, completion  470 ps (40%)     671 ps          590 ps (50%)    551 ps
APB                  2000 ps          2965 ps         2000 ps         2965 ps
==================== ================ =============== =============== ==============

Each input port is driven by ``BUFx2_ASAP7_75t_R`` and each output port
drives 4 fF. Minimum input and output delays are 0. Because the internal
AXI budget after the ECO is 376 ps, every AXI port register is placed within
40 um of its pin, and a ready input reaches its channel's load enables
through a short buffered spine from a pin at the middle of that channel's
span. The flow optimizes against the ECO's budgets, while sign-off of the
base uses its own.

The Vt mix is LVT and RVT, with SLVT on at most 32% of cells.

7 Floorplan
===========

The outline is a 2:1 rectangle, wider than tall, sized for 52% utilization
(standard cells, taps and macros over the core) from the cell area measured
after the clock tree and hold repair of the first full pass. The first
outline, 330.0 x 165.0 um, was sized from synthesis and reached 55.4% at the
clock tree stage, because the tree and about 12,000 hold cells were not in
that estimate. The measured areas are listed below.

========================================================= ======== ===========
Item                                                      Cells    Area (um2)
========================================================= ======== ===========
10 x ``fakeram_256x128`` and 8 x ``fakeregfile_64x64``    18       15,917
Scan flops                                                17,524   6,388
Logic, port buffers and repair buffers                    51,019   4,532
Hold buffers and delay cells                              12,090   1,234
Clock tree buffers                                        2,393    544
Clock gates                                               566      157
Taps and end caps                                         7,683    224
Total at the clock tree stage                                      28,996
Core at 52%, with 0.1% for repair at global route                  55,790
========================================================= ======== ===========

With a die of width 2H and height H and a core margin of 2.16 um (eight
rows) on each side, the core is (2H - 4.32) x (H - 4.32) um, which gives H =
170.26 um, rounded to whole rows. The die is 340.2 x 170.1 um (57,868 um2)
and the core 335.88 x 165.78 um (55,682 um2, 614 rows). The outline is frozen
with the RTL.

The floorplan follows the data flow. The ten 256x128 macros stand in one
row on the south core edge. Each translator runs from its walk cache at the
outer end through two facing pairs of ways (FN then N) around 12 um compare
channels, and the destination translator is the mirror image of the source.
A 60 um span of the south-west corner holds no macro, so that the queue,
sequencer, fault and completion logic lie near both the base's west pins and
the ECO's south pins. The eight line-buffer slices stand on the north core
edge, each centred under the R and W data pins of its own 64-bit lane group,
and a 20 um band under them is held to 50% cell density during global
placement, because the rotator is the main congestion risk. Each macro has a
2 um keep-out.

The 1,268 AXI pins are spread along the north edge at a pitch of 0.2651 um,
alternating M5 and M7, in the order AR, R control, 64 byte lanes of read
data interleaved with write data and strobes (W control after lane 31, at
the middle of the W data span), AW and B. The 321 west pins (pitch
0.5174 um, alternating M4 and M6) run from north to south as APB, test,
``clk``, ``rst_n``, command and completion.

8 Power grid
============

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch)
and M6 straps (0.288 um, 5.4 um pitch), and M7 straps (0.544 um, 10.8 um
pitch) as its top supply layer, where the chip's M8 grid lands. The macros'
M4 supply pins are joined to the M5 straps by macro grids. The vias between
M6 and M7 use a cut pitch of 78 nm, because the default array places cuts 34
nm apart against a 45 nm spacing rule. M8 and M9 belong to the chip grid, so
signal routing stops at M7.

A line-buffer slice is only 8.36 um wide, so the core's M5 pairs cross it
once or twice and its whole current would rise through those few cuts. Each
slice therefore has a macro grid of its own with M5 pairs at a 1.08 um pitch
over its M4 pins, joined to M6. The rows end 2 um short of each slice, at
its placement halo, so one more core M5 pair stands just outside the halo
on each side, and the M6 pairs over the slice row are doubled (2.7 um
apart), because the slices' current rises to M7 there. The 256x128 macros,
twice as wide and with 110 pin stripes, are joined to the core's M5 straps
only.

Static IR drop is computed with feed points where the chip's M8 straps cross
the block's M7 straps (integration notes, section 2). The IR basis is 3 mW
for each 256x128 macro and 1.5 mW for each 64x64 macro at full activity. The
platform's Liberty already gives each macro its clock-pin energy (2.42 mW
for a 256x128 and 4.75 mW for a 64x64 at 850 MHz), so the sign-off limits
add 0.6 mW to each 256x128 and nothing to each 64x64, which is then counted
at 4.75 mW, above its basis. The 2% limit is the block's share from those
feed points down, and the chip grid's own drop is budgeted at the top
level.

9 Scan and test
===============

Every register except the reset synchronizers is a mux-D scan flop (SDFH).
The flops are swapped after synthesis by the project's own odb script, and
are stitched by location into 16 chains: ``scan_in[0]`` to ``scan_in[14]``
in the ``clk`` domain and ``scan_in[15]`` in the ``apb_pclk`` domain, so no
chain changes clock. Once the clock tree is built, each chain keeps its
registers and both of its ends, and inside windows of 32 registers along its
band the registers are put in order of falling clock arrival. A shift hop
then runs from a later to an earlier clock, and holds by the register's
clock-to-output time, except where one window ends and the next begins. The scan ports stand in the RTL with ``scan_out`` tied
low, and are listed to sign-off as inserted. In test mode the reset
synchronizers are bypassed by the reset ports, and every clock gate is
opened by ``scan_en``. ASAP7's SDFH flop has only an inverted output, so the
chains invert between flops.

10 Read tracker depth
=====================

The read tracker has ``READ_TRACKER_DEPTH + 3`` entries. An entry taken when
the AR output buffer loads at edge a is handed over at a+1, its R beat is
registered at a+1+L for a fabric latency L, it returns to the free list at
a+2+L, and the next AR load can reuse it at a+3+L. With three entries fewer
the rate falls to 0.971 at depth 32. At full rate the line buffer holds L +
6 lines, 54 at the largest accepted depth.

The depth was chosen from the first synthesis of the full RTL, to come
nearest the planned 50,000 cells. The generic synthesis gave 54,325 cells at
depth 16 and 54,927 at depth 32, and the mapped netlist about 68,000 and
68,500. The depth moves the size by about 1%, because most of the area lies
in the 64-step rotator queue, the 512-bit data registers and the descriptor
queue. Depth 16 is used, so full rate holds for a fabric read latency of up
to 16 cycles. Depths 32 and 48 are tested by ``make depths``.

The planned size is therefore about 67,000 cells after synthesis at depth
16, where the first estimate of 50,000 did not hold. Nothing is padded or
cut to meet either figure.
