.. ==============================================================================
.. interface.rst : ports, record formats and registers of xce
.. ==============================================================================

=====================================
Oneonta-XCE Copy Engine: Interface
=====================================

1 Overview
==========

The copy engine ``xce`` copies a range of one guest's virtual memory into a
range of another guest's virtual memory. Software places descriptors on the
command link, the engine translates both ranges through two-dimensional page
walks, reads the source over its AXI4 manager port and writes the destination
with byte strobes on the head and tail lines, and reports each descriptor on
the completion link. Control, invalidation and fault syndromes use an APB
slave on its own clock.

All clocked ports sample on the rising edge of their clock. Every valid/ready
link follows the AMBA rules: a source holds valid and its payload until the
handshake, and valid never waits for ready.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
clk            in    1     core clock, 850 MHz
rst_n          in    1     core reset, active low, asynchronous assertion
apb_pclk       in    1     APB clock, 200 MHz, asynchronous to clk
apb_presetn    in    1     APB reset, active low, asynchronous assertion
test_mode      in    1     1 in scan shift and capture, 0 in functional use
scan_en        in    1     scan shift enable
scan_in        in    16    scan chain inputs (chains 0 to 14 on clk, 15 on apb_pclk)
scan_out       out   16    scan chain outputs
============== ===== ===== ===========================================================

2.2 Command and completion links
--------------------------------

Both links are clocked by ``clk``.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
cmd_valid      in    1     descriptor beat valid
cmd_ready      out   1     descriptor beat accepted
cmd_data       in    128   descriptor beat
cmd_last       in    1     last beat of a descriptor
cpl_valid      out   1     record beat valid
cpl_ready      in    1     record beat accepted
cpl_data       out   64    record beat
cpl_last       out   1     last beat of a record
============== ===== ===== ===========================================================

2.3 AXI4 manager
----------------

The manager port is clocked by ``clk`` and carries single-beat transfers only.
Its signals are listed below with the values that the engine drives.

================= ===== ===== =========================================================
Port              Dir   Width Value or use
================= ===== ===== =========================================================
m_axi_arvalid     out   1
m_axi_arready     in    1
m_axi_arid        out   7     data read: {0, tracker entry}; walk read: {1, 00000, side}
m_axi_araddr      out   48    data read: 64-byte aligned; walk read: 8-byte aligned
m_axi_arlen       out   8     0
m_axi_arsize      out   3     6 (64 bytes) for data, 3 (8 bytes) for page-table entries
m_axi_arburst     out   2     1 (INCR)
m_axi_arcache     out   4     4'b0011
m_axi_arprot      out   3     3'b010
m_axi_rvalid      in    1
m_axi_rready      out   1     1 outside reset
m_axi_rid         in    7
m_axi_rdata       in    512
m_axi_rresp       in    2     OKAY or EXOKAY accepted, SLVERR or DECERR is an error
m_axi_rlast       in    1     ignored, every transfer is one beat
m_axi_awvalid     out   1
m_axi_awready     in    1
m_axi_awid        out   7     0
m_axi_awaddr      out   48    64-byte aligned
m_axi_awlen       out   8     0
m_axi_awsize      out   3     6
m_axi_awburst     out   2     1 (INCR)
m_axi_awcache     out   4     4'b0011
m_axi_awprot      out   3     3'b010
m_axi_wvalid      out   1
m_axi_wready      in    1
m_axi_wdata       out   512
m_axi_wstrb       out   64    byte enables of the destination line
m_axi_wlast       out   1     1
m_axi_bvalid      in    1
m_axi_bready      out   1     1 outside reset
m_axi_bid         in    7     ignored
m_axi_bresp       in    2     SLVERR or DECERR is a write error
================= ===== ===== =========================================================

Read responses can return in any order. Every write uses one AWID, so B
responses return in write order. AW and W are issued independently, and
neither waits for the other's handshake. A page-table read returns its entry
on the byte lanes of its address (bits [5:3] select the 64-bit lane).

2.4 APB slave
-------------

The APB slave is clocked by ``apb_pclk`` and follows AMBA APB4.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
apb_psel       in    1
apb_penable    in    1
apb_pwrite     in    1
apb_paddr      in    12    byte address, bits [1:0] ignored
apb_pwdata     in    32
apb_pstrb      in    4
apb_prdata     out   32
apb_pready     out   1     1 outside APB reset, so every access takes two cycles
apb_pslverr    out   1     see section 6
============== ===== ===== ===========================================================

3 Descriptor
============

A descriptor is four 128-bit beats on the command link, with ``cmd_last``
on the fourth. Reserved bits are ignored and should be written as zero.

====== ========== =============================================================
Beat   Bits       Field
====== ========== =============================================================
0      47:0       source virtual address (guest virtual, byte address)
0      95:48      destination virtual address
0      127:96     length in bytes
1      15:0       tag, returned in every record of the descriptor
1      31:16      source guest ID
1      47:32      destination guest ID
2      47:12      source guest table root (guest physical)
2      111:76     source nested table root (host physical)
3      47:12      destination guest table root (guest physical)
3      111:76     destination nested table root (host physical)
====== ========== =============================================================

Bits [11:0] of beat 2 and 3 and bits [75:64] are reserved, because roots are
4 KB aligned. A guest ID names exactly one pair of guest and nested roots.
Software must invalidate a guest ID (section 6) before it reuses the ID with
other roots.

A descriptor whose ``cmd_last`` arrives on another beat than the fourth is
malformed. It ends at the beat that carries ``cmd_last`` (beats after a
fourth beat without ``cmd_last`` are discarded up to and including the next
``cmd_last``), performs no memory access, and completes in order with status
FORMAT and bytes done 0. When the fourth beat lacks ``cmd_last``, the FORMAT
record can leave before the discarded beats arrive. Its tag is taken from
beat 1 if that beat arrived, else it is 0.

A descriptor of length 0 performs no memory access and completes with status
DONE. Addresses wrap at 2^48.

4 Records
=========

The engine sends one or two 64-bit beats for each record, with ``cpl_last``
on the last. Every descriptor ends with exactly one final record (DONE,
WRITE_ERROR, ABORTED or FORMAT), in descriptor order. A fault record comes
before the final record of its descriptor and stops the engine (section 5).

4.1 First beat
--------------

The first beat has the same layout in every record.

====== ======= ================================================================
Bits   Field   Description
====== ======= ================================================================
15:0   tag     the descriptor's tag
19:16  status  code from the table in section 4.3
20     side    0 source, 1 destination (faults only, else 0)
21     stage   0 guest table, 1 nested table (translation and walk faults,
               else 0)
23:22  level   table level of the faulting entry, 3 root to 0 last
               (translation and walk faults, else 0)
31:24  zero
63:32  done    bytes of the destination written, counted from the descriptor
               as software queued it
====== ======= ================================================================

4.2 Second beat of a fault record
---------------------------------

Fault records (status 1 to 4) have a second beat.

====== ========= ==============================================================
Bits   Field     Description
====== ========= ==============================================================
47:0   address   see section 4.3
63:48  guest ID  guest ID of the faulting side (0 for READ_ERROR)
====== ========= ==============================================================

4.3 Status codes
----------------

The status codes are listed below.

==== =========== ======= ====================================================
Code Name        Beats   Meaning, and the address reported
==== =========== ======= ====================================================
0    DONE        1       every byte copied, done equals the length
1    NOT_PRESENT 2       a table entry has V = 0, or PS = 1 at level 3.
                         At the guest stage the address is the virtual
                         address of the faulting line, bits [5:0] zero. At
                         the nested stage it is the guest physical address
                         of the guest table entry being read when a guest
                         table page fails its nested translation, or of the
                         faulting line, bits [5:0] zero, in the final
                         translation
2    PERMISSION  2       the leaf entries of a source page lack R, or of a
                         destination page lack W. Address as for NOT_PRESENT
3    READ_ERROR  2       a source line read returned SLVERR or DECERR.
                         Address: host physical address of the line
4    WALK_ERROR  2       a page-table read returned SLVERR or DECERR.
                         Address: host physical address of the entry
5    WRITE_ERROR 1       a write response was SLVERR or DECERR. The error is
                         imprecise: every line was issued, done equals length
6    ABORTED     1       software aborted the halted descriptor, done holds
                         the bytes written before the fault
7    FORMAT      1       malformed descriptor, done is 0
==== =========== ======= ====================================================

5 Copy rules
============

5.1 Lines and steps
-------------------

Let ``so`` and ``do`` be bits [5:0] of the source and destination address,
and ``L`` the length. The copy touches ``D = ceil((do + L) / 64)``
destination lines and ``S = ceil((so + L) / 64)`` source lines. The engine
works in steps, one source line read and at most one destination line
written in each step. Every destination line is written exactly once, with
``m_axi_wstrb`` set for the bytes of the range in that line (the head line
from ``do``, the tail line up to ``(do + L - 1) mod 64``).

5.2 Translation
---------------

Both sides are translated by four-level guest tables whose every table
address, and the final guest physical address, are translated by four-level
nested tables. Pages of 4 KB, 2 MB and 1 GB are supported at both stages.
The table entry format is the same at both stages.

====== ======= ================================================================
Bits   Field   Description
====== ======= ================================================================
0      V       valid
1      R       reads allowed
2      W       writes allowed
7      PS      leaf at level 2 (1 GB page) or level 1 (2 MB page)
47:12  frame   next table, or page frame (bits below the page size ignored)
====== ======= ================================================================

Other bits are ignored. Level 3 is indexed by address bits [47:39], level 2
by [38:30], level 1 by [29:21] and level 0 by [20:12]. Every valid entry at
level 0 is a leaf. An entry with V = 0 at any level, or with PS = 1 at level
3, is a NOT_PRESENT fault. R and W are checked only in leaf entries, at both
stages: a source page needs R in the guest leaf and in the nested leaf of
its final translation, a destination page needs W in both. A guest leaf
that lacks the permission faults at the guest stage, before its final
address is translated. Table pages need no permission. Accessed and dirty
bits are neither read nor written. The engine caches translations and
keeps them until software invalidates their guest ID, so an entry that
software clears must be followed by an invalidation. A faulting translation
is never cached.

Each side keeps its translations in a TLB of 256 sets of four ways, indexed
by virtual address bits [19:12], with one 4 KB translation in each entry. A
fill takes the lowest-numbered invalid way of its set, else the way that the
side's two-bit replacement counter names, and that counter is cleared by a
core reset and advances on every fill into a full set.

Each side also keeps the host frame of guest table pages in a walk cache of
256 entries, indexed by guest physical address bits [19:12] and tagged with
the guest ID, and fills it from the nested walk of each table page. A walk
whose table pages are all cached therefore reads only its guest entries and
the nested entries of its final address, which for a 4 KB page under 4 KB
nested pages is 8 reads, against 24 when no table page is cached.

5.3 Precise stop
----------------

A translation fault on either side, a page-table read error and a source
read error stop the copy precisely: every destination line before the first
line that needs the faulting translation or read is written, and none after.
When both sides fault on the same line, the source side is reported. The
fault record follows the write response of every line written before it.
The engine halts when the last beat of its fault record is presented, and
holds the descriptor and its bytes done. Until then STATUS.HALTED and
FAULT_STATUS.VALID are 0, and RESUME and ABORT have no effect. Software
fixes the cause and writes RESUME, which restarts the copy at the first line
not written, or ABORT, which ends the descriptor with an ABORTED record.
Descriptors queued behind a halted one wait.

A write error response cannot stop the copy precisely, because later lines
are already in flight when it returns. It is reported in the final record
(WRITE_ERROR) and the copy continues. ABORT ends the descriptor with
ABORTED, and a write error of an earlier line is then not reported.

5.4 Ordering
------------

The cases in which requests can meet on one address or resource are settled
as follows.

- Records leave in descriptor order, and the final record of a descriptor
  leaves only after the write response of its last line. Software that needs
  a later copy to see an earlier one's data waits for the earlier final
  record before it queues the later descriptor.
- Queued descriptors are not ordered against each other's memory accesses.
  A descriptor can read its source before an earlier descriptor has written
  it.
- Two descriptors that write one line write it in queue order, with one
  AWID, so the later descriptor's bytes remain.
- Within one descriptor, a destination that overlaps its source at a lower
  address (destination before source) receives the source as it was before
  the copy. With the destination above the source, each destination byte
  whose source byte lies in the destination range is undefined, because
  that source byte can be written before it is read.
- An invalidation waits until every line translated before it has its write
  response, then clears the entries of its guest ID in both translators,
  and is reported done only after that. Lines translated after it use the
  tables as they are then.
- An APB access during a core reset completes normally. STATUS shows the
  reset, and a COMMAND write is refused with PSLVERR.

5.5 Latencies
-------------

With the engine idle, a descriptor's first step is issued by the sequencer
two cycles after the handshake of its last command beat. On a translation
hit without contention, the step's source read appears on the AR channel
(``m_axi_arvalid`` high) five cycles after the sequencer issues it, so seven
cycles after that handshake. A walk issues each next page-table read at most
six cycles after the R handshake of the previous one. Steps are issued one
per cycle, so that with cached translations the engine writes one
destination line per cycle while the fabric's read latency, from AR
handshake to R handshake, is at most the read tracker depth
(``READ_TRACKER_DEPTH``, 16 cycles) and AW and W are accepted every cycle.
Across descriptor boundaries this rate holds for descriptors of at least 32
destination lines (2 KB) while write responses return within 8 cycles. The
descriptor queue holds four descriptors and frees an entry only at the final
record, which waits for the last write response, so it limits the rate of
shorter descriptors.

A resumed copy whose first line hits in both TLBs reads that line on the AR
channel from the 18th rising edge of ``clk`` after the ``apb_pclk`` edge that
completes the RESUME write. Command beats accepted meanwhile delay it by one
edge at most. The count assumes that the command synchronizer captures the
request at the first edge of ``clk``.

6 APB registers
===============

The registers are 32 bits wide and listed below. An access to an unlisted
offset, a write to a read-only register, and a COMMAND write that is
refused get PSLVERR and change nothing. Writes honour ``apb_pstrb``. Bits
outside the listed fields read as 0 and ignore writes.

======= ============= ====== ======== ===========================================
Offset  Name          Access Reset    Fields
======= ============= ====== ======== ===========================================
0x000   ID            RO     58434501 engine identity and version
0x004   CTRL          RW     1        [0] ENABLE: 0 holds cmd_ready low
0x008   STATUS        RO     see      [0] CORE_RESET, [1] INIT, [2] HALTED,
                                      [3] BUSY, [4] COMMAND_PENDING
0x00C   COMMAND       WO     0        [0] RESUME, [1] ABORT, [2] INVALIDATE
0x010   INVAL_GID     RW     0        [15:0] guest ID to invalidate
0x020   FAULT_STATUS  RO     0        [31] VALID, [23:0] as the first record
                                      beat bits [23:0]
0x024   FAULT_ADDR_LO RO     0        fault address [31:0]
0x028   FAULT_ADDR_HI RO     0        [15:0] fault address [47:32],
                                      [31:16] guest ID
0x02C   FAULT_DONE    RO     0        bytes done at the fault
======= ============= ====== ======== ===========================================

After a write of ENABLE = 0, ``cmd_ready`` is 0 from the third rising edge
of ``clk`` after the ``apb_pclk`` edge that completes the write, when the
synchronizer captures the new value at the first edge, and command beats can
be accepted until then.

STATUS bits: CORE_RESET is 1 while the core domain is in reset. INIT is 1
while the translation caches are cleared after a core reset. HALTED is 1
while the engine is halted (section 5.3). BUSY is 1 from the last beat of a
descriptor until its final record is presented. COMMAND_PENDING is 1 from a
COMMAND write until the core has carried it out. Status bits reach the APB
domain through synchronizers, so they trail the core by up to four
``apb_pclk`` cycles.

A COMMAND write must set exactly one bit, and is refused otherwise. A
COMMAND write with ``apb_pstrb[0]`` = 0 sets no bit and is refused. Any
COMMAND write is also refused while COMMAND_PENDING or CORE_RESET is 1.
RESUME and ABORT have no effect unless the engine is halted. INVALIDATE
uses the guest ID in INVAL_GID. Read as 0.

Measured on the design at the clock frequencies of section 2.1,
COMMAND_PENDING returns to 0 within 60 ns of a RESUME or ABORT write, or,
for an ABORT written while the last beat of the fault record waits for
``cpl_ready``, of that beat's handshake. After an INVALIDATE write it returns
to 0 within 1 us (850 cycles of ``clk``) of the latest of the write, the end
of INIT and the write response of the last line translated before it.

The FAULT registers mirror the syndrome that the core holds while it is
halted. When the engine is not halted, the FAULT registers read 0.

7 Resets
========

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. While a domain is in reset, no port of that domain
accepts a transfer. From the first clock edge after the reset is asserted,
``cmd_ready``, ``m_axi_rready``, ``m_axi_bready`` and ``apb_pready`` are 0
and no valid is driven. At power-up, when the reset is low from the start,
this holds from the second edge. Every output comes from a register, so no reset
port reaches an output port without a clock edge.

A core reset alone empties the descriptor queue, drops every transfer in
flight and clears the translation caches, and ``cmd_ready`` stays 0 until
the clearing ends. Counting the first rising edge of ``clk`` after
``rst_n`` rises as edge 1, ``m_axi_rready`` and ``m_axi_bready`` are 1 from
edge 3, and ``cmd_ready`` from edge 259 when CTRL.ENABLE is 1. The far sides
of the AXI, command and completion links are reset with it. The APB
registers keep their values, a pending command is dropped, and the fault
syndrome is cleared.

``cpl_last`` is 0 from the first edge of ``clk`` in a core reset until the
first record beat after it. While ``cpl_valid`` is 0, ``cpl_last`` keeps the
value of the last beat sent.

An APB reset alone returns the APB registers to their reset values and
abandons an APB transfer in progress. A COMMAND write that has completed is
carried out, and COMMAND_PENDING reads 1 until it has been. The copy
continues, and the fault syndrome of a halted engine reappears in the FAULT
registers after the reset. Counting the first rising edge of ``apb_pclk``
after ``apb_presetn`` rises as edge 1, ``apb_pready`` is 1 from edge 3, or
from edge 4 when the synchronizer misses edge 1.

Both resets must be asserted for at least 20 ns (17 cycles of ``clk`` and
four of ``apb_pclk``). The specification derives this length.
