.. ==============================================================================
.. integration.rst : notes for chip integration of xce
.. ==============================================================================

=============================================
Oneonta-XCE Copy Engine: Integration Notes
=============================================

1 Block
=======

The engine is delivered as one hard block, ``xce``, with a die of 340.2 x
170.1 um in ASAP7. Its ports are given in the interface specification, and
its pins lie on the north edge (AXI) and the west edge (APB, command,
completion, clocks, resets and test) in the base revision. The ECO revision
moves the command and completion pins to the south edge (section 5). Signal
routing uses M2 to M7, and the block's supply straps end on M7. M8 and M9
above the block belong to the chip grid.

2 Power
=======

The chip's M8 straps must cross the block's M7 straps. The block's IR-drop
figure assumes one feed point at each crossing of an M7 strap with an M8
strap of the same net, with the M8 straps at a pitch of 21.6 um for each net,
so every second M7 strap of a net is fed on every M8 strap of that net. A
coarser chip grid raises the block's drop and must be checked at the top
level, where the chip grid's own drop is budgeted.

With that feed, sign-off's static drop (its ``ir`` check, signoff 1.6d, on
run 31's final database) from the feed points to the cells is 5.45 mV
(0.87% of 0.63 V) on VDD, worst at line-buffer slice 3 at (152.2, 153.8)
um, and 5.13 mV (0.81%) on VSS, worst at slice 5 at (224.4, 153.8) um, for
82.6 mW at SS on the workload (its ``power`` check: standard cells 14.4
mW, macros 68.2 mW, each 256x128 at its Liberty power plus 0.6 mW, each
64x64 at its Liberty power). These are estimates, since the SRAM views are
typical only. Both drops lie within the specification's 2% limit (section
8), which is the block's share from the feed points down.

3 Clocks and resets
===================

``clk`` (850 MHz) and ``apb_pclk`` (200 MHz) are asynchronous to each other.
``rst_n`` and ``apb_presetn`` are asserted asynchronously and must stay low
for at least 20 ns. The far sides of the AXI, command and completion links
must be reset with ``rst_n``, as AMBA reset practice has it. The block's own
clock tree starts at the ``clk`` and ``apb_pclk`` pins, and the port budgets
count from the mean arrival at the port registers.

4 Port budgets
==============

The external delays that the block was closed against are given in the
specification, section 6. The mesh stop's ready and response returns are
unregistered, so the block registers every AXI input at its pin.

5 Revisions and pin order
=========================

Both revisions of the block ship. The ECO revision, ``xce_eco``, is the
base's routed database with the command and completion pins moved to the
south edge, where the queue manager sits, and only their port buffers placed
and buffered again. Only the nets of the moved pins and of the changed cells
are routed again, among the base's wires; while the router runs, every clock
net is held as fixed wiring and gets its own wires back after, so that the
clock tree is to keep its cells, places and wires. SRAMs, registers, outline
and all other pins are to be those of the base. ``make check-eco`` compares
each of these with the base, the clock wires among them, and measures the
SRAM clock advance and the port registers' clock arrivals on the ECO's own
database. The README says which revisions have been built from the current
RTL and flow, which of these checks each has passed, and what each
measured. The
revisions are closed against the external delays below, counted from the
mean clock arrival at the port registers.

=============================== ============= =============
Interface                       Base          ECO
=============================== ============= =============
AXI4, inputs and outputs        647 ps        765 ps
Command and completion          470 ps        590 ps
APB                             2000 ps       2000 ps
=============================== ============= =============

Along each edge the pins alternate between two layers, and the first pin
in the order of a table lies on the first layer named. Positions are pin
centres in um, x along the north and south edges and y along the west
edge, as ``scripts/pin_order.tcl`` prints them from run 15's routed
database and from its ECO. No pin lies on the east edge.

5.1 Base revision
-----------------

The north edge carries the 1,268 AXI4 pins on M5 and M7 at a pitch of
0.2651 um, in the groups below from west to east.

========= ========= ================ ==========================================
From      To        Group            Pins
========= ========= ================ ==========================================
2.124     22.284    AR               ``m_axi_arvalid``, ``m_axi_arready``,
                                     ``m_axi_arid[0:6]``, ``m_axi_araddr[0:47]``,
                                     ``m_axi_arlen[0:7]``, ``m_axi_arsize[0:2]``,
                                     ``m_axi_arburst[0:1]``, ``m_axi_arcache[0:3]``,
                                     ``m_axi_arprot[0:2]``
22.544    25.452    R control        ``m_axi_rvalid``, ``m_axi_rready``,
                                     ``m_axi_rid[0:6]``, ``m_axi_rresp[0:1]``,
                                     ``m_axi_rlast``
25.744    169.692   Lanes 0 to 31    lane k as ``m_axi_rdata[8k:8k+7]``,
                                     ``m_axi_wdata[8k:8k+7]``, ``m_axi_wstrb[k]``
169.936   170.512   W control        ``m_axi_wvalid``, ``m_axi_wready``,
                                     ``m_axi_wlast``
170.748   314.704   Lanes 32 to 63   as lanes 0 to 31
314.988   335.148   AW               as AR, with the prefix ``m_axi_aw``
335.440   338.064   B                ``m_axi_bvalid``, ``m_axi_bready``,
                                     ``m_axi_bid[0:6]``, ``m_axi_bresp[0:1]``
========= ========= ================ ==========================================

The west edge carries the other 321 pins on M4 and M6 at a pitch of
0.5174 um, in the groups below from north to south.

========= ========= ================ ==========================================
From      To        Group            Pins
========= ========= ================ ==========================================
167.820   123.324   APB              ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
                                     ``apb_penable``, ``apb_pwrite``,
                                     ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                                     ``apb_pstrb[0:3]``, ``apb_prdata[0:31]``,
                                     ``apb_pready``, ``apb_pslverr``
122.832   105.756   Test             ``test_mode``, ``scan_en``, ``scan_in[0:15]``,
                                     ``scan_out[0:15]``
105.232   104.700   Clock, reset     ``clk``, ``rst_n``
104.208   36.944    Command          ``cmd_valid``, ``cmd_ready``,
                                     ``cmd_data[0:127]``, ``cmd_last``
36.396    2.268     Completion       ``cpl_valid``, ``cpl_ready``,
                                     ``cpl_data[0:63]``, ``cpl_last``
========= ========= ================ ==========================================

5.2 ECO revision
----------------

The north edge is unchanged, and the west edge keeps its first 123 pins,
APB to ``rst_n``, at the same places. The 198 command and completion pins
lie on the south edge on M5 and M7 at a pitch of 0.304 um, between 2.0 and
62.16 um under the macro-free south-west corner, in the queue manager's
order below from west to east. The completion link takes the west end, over
the completion unit, and each link has its handshake pins in the middle of
its data, so that they reach every data register of the link within half
its span. ``eco/pin_order.txt`` holds the same order one pin a line, and
the ECO script places the pins from it.

========= ========= ================ ==========================================
From      To        Group            Pins
========= ========= ================ ==========================================
2.172     11.600    Completion data  ``cpl_data[0:31]``
11.868    12.492    Completion       ``cpl_valid``, ``cpl_last``, ``cpl_ready``
12.816    22.188    Completion data  ``cpl_data[32:63]``
22.480    41.628    Command data     ``cmd_data[0:63]``
41.936    42.576    Command          ``cmd_valid``, ``cmd_last``, ``cmd_ready``
42.876    62.032    Command data     ``cmd_data[64:127]``
========= ========= ================ ==========================================

6 Hand-off views
================

Each revision is handed over as one folder of views, built by ``make views``
from its routed database: ``build/views/xce`` for the base and
``build/views/xce_eco`` for the ECO. ``make check-views`` reads every view
back against the folder's netlist. The files of a folder are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``xce.gds``
     - layout, a copy of the revision's streamed GDS, with the SRAMs as black boxes
   * - ``xce.lef``
     - abstract with every signal pin, ``VDD`` and ``VSS`` on their M7 straps, and M1 to M7 obstructed over the occupied area
   * - ``xce.v``
     - gate-level netlist without supply connections, with filler, decap and tap cells left out
   * - ``xce_SS.lib``, ``xce_TT.lib``, ``xce_FF.lib``
     - timing models of the ``func`` mode, one corner each
   * - ``xce_SS.spef``, ``xce_TT.spef``, ``xce_FF.spef``
     - parasitics extracted from the routed layout
   * - ``xce_func.sdc``, ``xce_shift.sdc``, ``xce_capture.sdc``
     - constraints of each mode with the revision's port budgets

Each timing model is written in a session with its own corner alone, from the
``func`` constraints without the ports' driving cell, so that its arcs start
at the block's pins. The models list ``VDD`` and ``VSS`` as pins without
timing, and their area is the sum of the cells, while the outline is the
LEF's. Paths through the SRAMs rest on their typical-only views and are
estimates. The platform has one set of extraction rules, so the three SPEF
files hold the same parasitics and the corners differ in cell timing only.
The SDC files are written at SS, and their port delays count from a register
clock pin near the mean clock arrival (``-reference_pin``), a pin of
``xce.v`` that takes the block's instance path at the top level. Shift and
capture timing at the top level needs the netlist, the SPEF and the mode's
SDC, because the models cover ``func`` only.
