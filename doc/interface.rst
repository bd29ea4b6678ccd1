===================
Holme-LCF interface
===================

1. Conventions
==============

Every transfer of the fabric and the slice is a valid/ready handshake that
completes at a rising edge of its clock where both are high, except the
engine results and credits, which are valid-only and are paced by credits. A
valid, once high, holds with its data until the transfer completes. All
outputs come straight from registers. Field layouts are listed in the table
below.

===========================  ====================================================
Field                        Layout
===========================  ====================================================
Engine request (48)          [47:31] tag, [30:28] word, [27:0] line
Coprocessor id (9)           {slice[2:0], entry[5:0]}
Beat k of a line (128)       word 2k in [63:0], word 2k+1 in [127:64]
Coprocessor port of a line   ``line[1:0]``
Engine e                     slice e/4, slice port e%4, packed at index e
===========================  ====================================================

2. Fabric ports
===============

The ports of ``lcf_fabric`` are listed in the table below. Widths are per
engine or per coprocessor port, and the buses are packed at index e or p.
Delays are the specification's budgets, counted as in section 6. The scan
data ports are timed in shift mode only, against the 10 ns shift clock.

=======================  ===  ========  ========  =======  =============================================
Port                     Dir  Width     Clock     Delay    Meaning
=======================  ===  ========  ========  =======  =============================================
``core_clk``             in   1                            Core clock, 900 MHz
``cfg_phase``            in   1         core_clk  445 ps   Chip-wide cfg_clk phase, toggles every cycle
``core_rst_n``           in   1         async              Core reset, active low
``cfg_rst_n``            in   1         async              Configuration reset, active low
``eng_req_valid``        in   32        core_clk  445 ps   Lookup valid
``eng_req_ready``        out  32        core_clk  445 ps   Lookup ready, registered
``eng_req_data``         in   32 x 48   core_clk  445 ps   Lookup
``eng_rsp_valid``        out  32        core_clk  445 ps   One result this cycle
``eng_rsp_tag``          out  32 x 17   core_clk  445 ps   Tag of the result
``eng_rsp_data``         out  32 x 64   core_clk  445 ps   Word of the result
``eng_rsp_credit``       in   32        core_clk  445 ps   One credit returned per cycle high
``cop_req_valid``        out  4         core_clk  555 ps   Line request valid
``cop_req_ready``        in   4         core_clk  555 ps   Line request ready
``cop_req_line``         out  4 x 28    core_clk  555 ps   Line
``cop_req_id``           out  4 x 9     core_clk  555 ps   Id {slice, entry}
``cop_rsp_valid``        in   4         core_clk  555 ps   Beat valid
``cop_rsp_ready``        out  4         core_clk  555 ps   Beat ready, registered
``cop_rsp_id``           in   4 x 9     core_clk  555 ps   Id of the request
``cop_rsp_beat``         in   4 x 2     core_clk  555 ps   Beat index
``cop_rsp_data``         in   4 x 128   core_clk  555 ps   Beat
``axi_aw*``              in   valid,    cfg_clk   1000 ps  Write address (``axi_awaddr[11:0]``)
                              addr
``axi_awready``          out  1         cfg_clk   1000 ps
``axi_wvalid``,          in   1, 32, 4  cfg_clk   1000 ps  Write data and strobes
``axi_wdata``,
``axi_wstrb``
``axi_wready``           out  1         cfg_clk   1000 ps
``axi_bvalid``,          out  1, 2      cfg_clk   1000 ps  Write response (section 5.2)
``axi_bresp``
``axi_bready``           in   1         cfg_clk   1000 ps
``axi_arvalid``,         in   1, 12     cfg_clk   1000 ps  Read address
``axi_araddr``
``axi_arready``          out  1         cfg_clk   1000 ps
``axi_rvalid``,          out  1, 32, 2  cfg_clk   1000 ps  Read data and response (section 5.2)
``axi_rdata``,
``axi_rresp``
``axi_rready``           in   1         cfg_clk   1000 ps
``scan_mode``            in   1         static             1 = shift mode, cfg_clk bypassed to core_clk
``scan_en``              in   1         static             Scan enable, 0 in func mode, 1 in shift mode
``scan_in``              in   136       core_clk  2000 ps  Chain 8 + 16s + c is chain c of slice s (shift)
``scan_out``             out  136       core_clk  2000 ps  Chains 0 to 7 are the top's own (shift)
=======================  ===  ========  ========  =======  =============================================

3. Slice ports
==============

The ports of ``lcf_slice`` are listed in the table below. All are on
``core_clk``. Inputs are registered at the slice boundary (the skid buffer is
that register for ``eng_req``), and outputs come from registers.

===================  ===  =======  ==============================================
Port                 Dir  Width    Meaning
===================  ===  =======  ==============================================
``core_clk``         in   1        Clock
``core_rst_n``       in   1        Synchronous reset, synchronized at the top
``ctl_open``         in   1        1 = ports may accept and present transfers
``ctl_enable``       in   1        1 = the arbiter may grant lookups (CTRL)
``eng_req_valid``    in   4        Lookup valid, per engine port
``eng_req_ready``    out  4        Lookup ready
``eng_req_data``     in   4 x 48   Lookup, port e at [48e +: 48]
``eng_rsp_valid``    out  4        One result
``eng_rsp_tag``      out  4 x 17   Tag
``eng_rsp_data``     out  4 x 64   Word
``eng_rsp_credit``   in   4        One credit per cycle high
``miss_valid``       out  1        Line request valid
``miss_ready``       in   1        From the top's registered skid buffer
``miss_line``        out  28       Line
``miss_entry``       out  6        Entry, 0 to 35
``fill_valid``       in   1        Beat valid, at most one every other cycle
``fill_entry``       in   6        Entry, 36 to 63 dropped as stale
``fill_beat``        in   2        Beat index
``fill_data``        in   128      Beat
``stat_lookup``      out  1        Pulse: a lookup completed its compare
``stat_merge``       out  1        Pulse: the lookup hit a PENDING entry
``stat_miss``        out  1        Pulse: the lookup allocated an entry
``stat_fill``        out  1        Pulse: a beat was accepted
``stat_stale``       out  1        Pulse: a beat was dropped
``stat_result``      out  3        Results sent this cycle, 0 to 4
``scan_en``          in   1        Clock-gate test enable, scan select
``scan_in``          in   16       Scan chains
``scan_out``         out  16       Scan chains
===================  ===  =======  ==============================================

The slice registers ``ctl_open`` and gates its ports from that register.
``eng_req_ready``, ``eng_rsp_valid`` and ``miss_valid`` are therefore low
from the second cycle after ``ctl_open`` falls, and may rise from the second
cycle after it rises. ``miss_valid`` drops for at least one cycle after each
transfer, so two line requests of one slice are at least two cycles apart.

4. Handshakes
=============

4.1 Engine ports
----------------

A lookup transfers only where ``eng_req_valid`` and ``eng_req_ready`` are
both high. ``eng_req_ready`` is registered, and the skid buffer's second
entry takes a lookup that comes while the first waits. A result is one cycle of
``eng_rsp_valid`` with its tag and word. It has no ready, so the engine must
take it. Each port holds 8 credits after reset. The fabric sends a result only
with a credit and spends it, and the engine returns one with each cycle of
``eng_rsp_credit`` high once it has consumed a result. An engine that returns
more credits than it was sent results breaks the protocol, and its port may
then overflow its result buffer.

Every lookup gets exactly one result, with its tag and the requested word of
its line. Results carry no order, within one line or across lines.

4.2 Coprocessor ports
---------------------

A line request transfers on ``cop_req_valid`` and ``cop_req_ready``. The
coprocessor returns the four beats of the line on the port that took the
request, each with its id and beat index, in any order and possibly
interleaved with beats of other lines. Each beat is sent exactly once. The
same line can be outstanding under several ids at once (every ARRIVING
entry of the line and at most one PENDING entry in each slice), and the
coprocessor must serve each of them.
An id is not reused by the fabric until all four of its beats have been
taken. ``cop_rsp_ready`` is registered. A port presents one request per
cycle while ``cop_req_ready`` is high.

4.3 AXI4-Lite
-------------

The slave takes one write (address and data, in either order or together)
and one read in the same cycle. Each write gets one write response and each
read one read response, coded as section 5.2 gives. The next address of a
channel is accepted while its response waits, and the access is issued when
that response is taken. Every register field lies in byte 0, so a write
takes effect only when ``axi_wstrb[0]`` is 1.
The master must hold its clock as stated in section 6.

5. Registers
============

5.1 Map
-------

The registers are 32 bits wide at byte addresses, and the two low address
bits are ignored. Bits outside a register's fields read 0, and writes to
them are ignored. The map is the same in every revision of the fabric, and
only the ID value differs. It is listed in the table below.

========================  ===========  =======  ======  ============  ==========================================
Offset                    Name         Access   Domain  Reset         Fields
========================  ===========  =======  ======  ============  ==========================================
0x000                     ID           RO       none    see below     Revision 1 0x4C434601, revision 2 0x4C434602,
                                                                      revision 3 0x4C434603
0x004                     CTRL         RW       cfg     0x000000FF    [7:0] slice_enable, bit s enables slice s
0x008                     STATUS       RO, W1C  core    0             [7:0] stale_beat, slice s dropped a beat
0x00C                     COUNT_CLEAR  WO       core    none          Writing bit 0 as 1 clears every counter
0x100 + 0x20 s + 4 k      COUNT        RO       core    0             Counter k of slice s (s 0 to 7, k 0 to 5)
========================  ===========  =======  ======  ============  ==========================================

Every other word address is unmapped: 0x010 to 0x0FC, offsets 0x18 and
0x1C of each slice's COUNT window (0x118, 0x11C, 0x138, 0x13C and so on up
to 0x1F8 and 0x1FC), and 0x200 to 0xFFC. A write to a read-only register
(ID, COUNT) is mapped and ignored, and from revision 3 it answers SLVERR. A
read of COUNT_CLEAR is mapped and returns 0.

5.2 Responses
-------------

The response of each access is listed in the table below. A response is
decided by the word address alone, so neither ``axi_wstrb``, the data, a
core reset nor the other channel changes it. The code is valid while
``axi_bvalid`` or ``axi_rvalid`` is high and holds until the response is
taken. From revision 2 both codes read OKAY after a cfg reset until the
first response of their channel.

==================================  ================  ===========================  ===========================
Access                              Revision 1        Revision 2                   Revision 3
==================================  ================  ===========================  ===========================
Read, mapped                        OKAY (``2'b00``)  OKAY (``2'b00``)             OKAY (``2'b00``)
Read, unmapped                      OKAY, data 0      SLVERR (``2'b10``), data 0   SLVERR (``2'b10``), data 0
Write, CTRL, STATUS or COUNT_CLEAR  OKAY              OKAY                         OKAY
Write, ID or COUNT                  OKAY, ignored     OKAY, ignored                SLVERR, ignored
Write, unmapped                     OKAY, ignored     SLVERR, ignored              SLVERR, ignored
==================================  ================  ===========================  ===========================

A write and a read of one unmapped address in one cycle both answer SLVERR,
each on its own channel. A cfg reset drops a response that has not been
taken (section 6), and the next response after the reset is coded by its own
address.

The counters of each slice are listed in the table below. They count the
slice's event pulses on ``core_clk``, so no one-cycle event is missed, and
wrap at 2^32.

===  ===========  =========================================
k    Counter      Counts
===  ===========  =========================================
0    lookups      Lookups compared, each once, when it hits or
                  allocates
1    merges       Lookups that hit a PENDING entry
2    misses       Lookups that allocated an entry
3    fill beats   Beats accepted
4    results      Results sent (up to 4 a cycle)
5    stale beats  Beats dropped
===  ===========  =========================================

An event in the cycle in which a clear acts is counted after it, so the
counter reads 1 and the STATUS bit stays set.

A disabled slice (``slice_enable`` bit low) grants no new lookup. Lookups
already granted, entries and results go on, and the engine port keeps its
skid buffer. A tentative lookup that leaves the lookup register is back in
its skid buffer and waits there with the others. CTRL loads at the cfg_clk edge at which its write's
``axi_bvalid`` rises, and each slice registers it at the next core edge, so
a write governs every grant from the first edge at which its response can
be taken.

6. Chip-level requirements
==========================

The port delays of section 2 count from registers outside the fabric that
are clocked at the fabric's mean register insertion delay, which the
constraints state as ``at_mean_arrival``. The chip must clock the engines',
coprocessors' and AXI4-Lite master's port registers within 50 ps of that mean
(the fabric's own skew window is 100 ps).

``cfg_phase`` toggles every core cycle and is sampled on every ``core_clk``
edge by a port register. The divide flop, whose output is cfg_clk, loads the
inverse of that register, so after each edge cfg_clk equals the value that
``cfg_phase`` had before the edge. The AXI4-Lite master must derive its
clock from the same ``cfg_phase`` by the same two flops (a register on
``core_clk`` that samples it, and a flop that loads the register's inverse),
so that its rising edges and the fabric's are the same ``core_clk`` edges
for any sequence on ``cfg_phase``. A single flop loading ``cfg_phase`` gives
the same clock only while ``cfg_phase`` toggles every cycle. ``cfg_phase``
must toggle from power-on, through both resets, and the fabric never resets
it. A cfg_clk cycle starts at each ``core_clk`` edge at which the divide
flop loads 1, that is, where the phase register held 0 before the edge.
While ``cfg_phase`` toggles, that is every edge before which ``cfg_phase``
is 1. A master clocked by these two flops stays in step with the fabric when
``cfg_phase`` is held. In the fabric testbench's run ``cfg_phase_hold``,
holds of 2 to 7 core cycles at 0 and at 1 during AXI4-Lite and engine
traffic each stretched one cfg_clk cycle to the hold plus one core cycle,
and every transfer completed once with correct data (bench run
build/bench_fabric_hold, 2026-12-24).

The AXI4-Lite master must be reset with ``cfg_rst_n``. A cfg reset alone
drops any transaction that the slave had already taken, without a response.
The engines' lookup interfaces and the coprocessors must be reset with
``core_rst_n``, as section 7 sets out.

7. Resets
=========

No port accepts or presents a transfer while the logic behind it is in
reset. The top's ports close one cycle before its logic enters reset, and
the slices' ports close in the first cycle of their reset. Every port opens
after the logic behind it has left reset. The Holme-LCF specification,
section Resets, gives the sequence in cycles and the minimum lengths (8
cycles of the reset's own clock).

The engine interface reset rule: ``core_rst_n`` also resets the lookup
interface of every engine. On a core reset each engine drops every result
it holds, returns its credit count to 8 on both sides, cancels its waiting
lookups, and sends no credit pulse and no request until ``eng_req_ready``
rises again. The coprocessors are reset with ``core_rst_n`` as well, so no
beat crosses a core reset.

A cfg reset alone returns CTRL and the slave to their defaults while traffic
goes on. A transaction that the slave had taken is dropped without a
response (section 6). A write or read issued while the slave's open
signal is high, up to the edge at which it falls (one cycle before the
ports close, Holme-LCF specification section 6.1), acts, and its response
is dropped. One not issued by then, held behind a waiting response or with
only its address or its data taken, never acts, even where its address or
data is taken at the edge at which the ports close. A valid that the slave
drops in this way is never taken. This is an exception to section 1, and
the master, which is reset with ``cfg_rst_n`` (section 6), must not wait
for it.

8. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
in the table below.

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
Back-to-back lookups of one line           The second hits the entry the first allocated and is
                                           merged. One line request is sent. The exception: a
                                           lookup without credit room never joins entry 35, and
                                           requests the line again after that entry's first beat
                                           (specification section 2.2)
Lookup compared in the cycle its entry's   The lookup joins the entry (still PENDING in that cycle)
first beat is accepted                     and is served from its beats
Lookup of a line whose entry is ARRIVING   A new entry is allocated and the line is requested again
                                           under a new id
Append and lane read on one waiter SRAM    The append wins. The lane reads in the first cycle
                                           without an append, so a port granted in consecutive
                                           cycles holds its own lane back until its grants stop,
                                           at most until its node pool is used up
Append to a list a lane would detach in    The append wins and the pick waits a cycle. The new node
the same cycle                             is in the list the lane detaches
Lookups while no entry is free             A lookup of a port with credit room is granted only into
                                           an empty lookup register, so its hits and misses wait
                                           every other cycle, and a miss holds the register until
                                           an entry is free. A lookup of any other port is
                                           tentative: a hit on an open entry joins it, and any
                                           other outcome leaves the register, the lookup staying in
                                           its skid buffer (specification section 2.2). Lookups
                                           behind wait in the skid buffers
Two misses of one slice in a row           The second line request follows one idle cycle of
                                           ``miss_valid`` after the first transfer
Empty node pool on a port                  The port is not granted while all its free nodes are
                                           reserved. Other ports go on
Zero credits on a port                     That lane stops, holding at most one waiter that it has
                                           read. The other lanes and the front go on. Ports
                                           without credit keep at most the 35 open entries and
                                           never hold the lookup register. Entry 35 takes only
                                           lookups granted with credit room (specification
                                           section 2.2), so it always frees, and the other ports'
                                           lookups are granted and answered however many ports
                                           have no credit
Two lanes reading one (slot, beat)         One read serves both
Two lanes reading different slots of one   One per cycle, order free
bank pair
Fill write and lane read on one bank pair  The fill write wins. The lane reads one cycle later
Two slices reading one line                Each slice allocates its own entry and sends its own
                                           request (different ids). Order at the coprocessor port
                                           is free (round robin over slices)
Two slices requesting one coprocessor      Round robin. Each slice's requests keep their order
port in one cycle
Beats of two ports for one slice           Round robin in the slice's mux. One beat every other
                                           cycle reaches the slice
Beat for an entry that is FREE, or a beat  Dropped. STATUS stale_beat of the slice is set and its
already held                               stale-beat counter is incremented
Beats out of order, interleaved with       Accepted in any order. Each waiter is served when its own
other lines                                beat is in
AXI write and read of one register in one  The read returns the value before the write
cycle
AXI access to a core-domain register       From the edge at which the core logic clears, 5 core
during a core reset                        cycles after the pin falls, until the slices' ports open,
                                           reads return 0 and writes are ignored. Each response is
                                           the one that section 5.2 gives for its address
Core reset with engines holding unread     The engines drop them (engine interface reset rule,
results                                    section 7). The fabric restarts with 8 credits per port
=========================================  ==========================================================
