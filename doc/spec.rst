=======================
Holme-LCF specification
=======================

1. Design
=========

Holme-LCF is the lookup coalescing fabric of one router quadrant. It takes
lookups from 32 packet engines, merges lookups of one 512-bit line, reads each
missing line once from four coprocessors and returns one 64-bit word to every
waiting engine thread. A chip carries four fabrics. The fabric is built on
ASAP7 for a 900 MHz core clock (``core_clk``, 1.111 ns) and is closed at SS
(0.63 V, 100 C, 5% OCV) for setup and hold and at FF for hold.

The fabric (``lcf_fabric``) holds eight copies of one hardened slice
(``lcf_slice``, instances ``u_slice_0`` to ``u_slice_7``) and a top with
logic of its own. Slice s serves engines 4s to 4s+3 on its engine ports 0
to 3. A slice has 28,487 cells after the clock tree and hold repair (run
017) and eight SRAMs. The placed top has 26,032 cells of its own (run 028)
against the planned 16,000, most of the difference being repair buffers on
the band's long buses. The fabric therefore holds about 254,000 placed
cells and 64 SRAM macros. Every port, register and handshake is specified
in the Holme-LCF interface specification.

A lookup names a line (28 bits), the word of the line (3 bits) and the
engine's tag (17 bits). The slice compares the line with its outstanding
entries. A hit joins the entry, a miss allocates a new entry and sends a line
request to the top, which routes it to coprocessor ``line[1:0]``. The
coprocessor returns the line as four 128-bit beats, in any order, and the
slice sends each waiting thread its word as soon as the beat that carries it
is in, whatever the state of the other beats.

2. Slice
========

2.1 Units
---------

A lookup passes the units in the order of the table below. Each unit is one
module.

===================  =========================================================
Unit                 Function
===================  =========================================================
``eng_ingress``      Two-entry skid buffer per engine port, registered ready
``ingress_arbiter``  Round robin over the ports that hold a lookup and have a
                     free, unreserved node; at most one grant per cycle,
                     outright or tentative (section 2.2)
``entry_reserve``    Credit room of each port and its hold on the reserved
                     entry
``merge_cam``        36 entries (state, line, beat mask). Compare and
                     allocate in one cycle
``miss_queue``       FIFO of allocated entries, whose output register
                     drives the line request
``waiter_list``      One per engine port: a 64x28 SRAM of waiter nodes, a
                     64-node pool and the reservation count
``line_buffer``      64 slots of 512 bits in four 128x64 banks
``distributor``      Four independent lanes, one per engine port
``slice_events``     Registered one-cycle event pulses for the top's counters
===================  =========================================================

The table holds 36 entries (accepted range 32 to 64), its only sizing
parameter. It is set so that the placed slice comes nearest the planned
28,000 cells. At 36 entries run 017 counts 28,487 cells after the clock tree
and hold repair, and 48 entries gave 34,025 (run 016). Entries 0 to 34
(``ENTRIES``, 35) are open to every lookup, and entry 35 is the reserved
entry of section 2.2. An entry is FREE, PENDING or ARRIVING. The entry index
is also the line buffer slot and the entry field of the coprocessor id.

2.2 Merge and allocation
------------------------

A granted lookup enters the lookup register, which is replicated so that each
copy drives at most 16 entries (three copies at 36 entries). In the next
cycle it is compared with every PENDING entry. The outcomes are listed in
the table below. Every compared lookup that completes produces exactly one
append command, valid in the cycle after the compare.

==========================  =================================================
Compare result              Action in the compare cycle
==========================  =================================================
Hit on a PENDING entry      The lookup joins the entry
Miss, next-free entry held  The next-free entry is written (line, PENDING),
                            pushed into the miss queue, and the lookup joins
                            it
Miss, no free entry         The lookup register holds until an entry is free
Tentative lookup that does  The lookup leaves the lookup register and stays
not complete (below)        in its skid buffer
==========================  =================================================

The state and line are written at the end of the compare cycle, so a lookup
of the same line in the next cycle hits (back-to-back merge). The next-free
entry is a registered one-hot, and its index is encoded beside the compare.
When a miss uses it, it is reloaded from the FREE entries with the used one
masked out, so two misses in a row never take one entry. It is also
reloaded in every cycle in which no entry is free, and in every cycle in
which it holds the reserved entry while an open entry is free. The lowest
free entry is taken, so the reserved entry is the next-free entry only
while no open entry is free. At most one entry per line is PENDING at any
time.

While no entry is free, a lookup that is not tentative is granted only into
an empty lookup register, which keeps the compare off the grant path, so
each waits every other cycle. A hit completes in its compare cycle and the
next grant follows a cycle later. A miss holds the lookup register until an
entry is free. A tentative lookup never holds it, so the next grant may
follow in the cycle of its compare.

The miss queue sends one line request every other cycle at most. Because
``miss_ready`` reaches only the ``miss_valid`` flop, the output register
reloads in the cycle after a transfer, which leaves one idle cycle between
two requests of one slice. A push into an empty queue loads the output
register directly.

A beat is accepted when its entry is PENDING or ARRIVING and does not yet
hold that beat. Acceptance sets the beat in the mask and makes the entry
ARRIVING, so later lookups of the line no longer match and allocate a new
entry. A lookup compared in the same cycle as its entry's first beat is
accepted still sees the entry PENDING, joins it and is served from its beats.
Any other beat is dropped and counted as stale. An ARRIVING entry with all
four beats becomes FREE once all its lists are empty, no lane holds work of
it and no append of it is in flight.

An engine may keep its credits for as long as it likes (interface, section
4.1), and its waiters then keep their entries. Entry 35 is therefore kept
for ports that can be served without a further credit. A port has credit
room while its lane holds a credit for each of its waiters (in a list, in
its lane or reserved at a grant) and for two grants more, since the flag is
registered. Room is judged at the grant and goes with the lookup to its
compare. The rules are listed in the table below.

==========================  ======================================================
Lookup granted              May join or take
==========================  ======================================================
With credit room            Any entry
Without credit room         Open entries only. The port is not granted while it has
                            a waiter in the reserved entry (in a list, in its lane
                            or in an append), a lookup with room whose compare joins
                            it, or a grant with room that may reach it
==========================  ======================================================

A lane serves its port's waiters in any order, so the hold keeps a credit
for every waiter of the port, wherever it waits, for as long as one of them
is in the reserved entry. Every waiter there therefore gets its result, so
that entry always frees, and a port with credit room finds it within one
line's round trip. A grant may reach the reserved entry when the entry is not FREE, is
the next-free entry, or may become it at the next reload (fewer than two
open entries free).

A lookup without credit room is granted outright only while an open entry
is sure to be free at its compare (every lookup in the lookup register in
the next cycle may take one) and the reserved entry is out of its reach in
the sense above. Otherwise it is granted tentatively. It stays in its skid
buffer and leaves it only if its compare completes, which is a hit on an
open entry or a miss with a free open entry as the next-free entry. A
tentative lookup that does not complete leaves the lookup register without
holding it, returns its node reservation and produces no append and no
event. It is granted again later, in its turn of the round robin. Its port
is not granted while it is in the lookup register.

A port without credit therefore keeps at most the 35 open entries and never
holds the lookup register. The other ports' lookups are granted, allocated,
requested and answered whatever number of ports keeps its credits. A lookup
without credit room never joins the reserved entry. If that entry holds its
line, the lookup is granted again until the entry's first beat is accepted,
and then allocates an open entry and requests the line once more, so it
does not merge with the reserved entry's lookups. A lookup that waits for
credit room, for an open entry or for the reserved entry is outside the
latency budgets of section 2.5.

2.3 Waiter lists
----------------

Each engine port has its own 64x28 SRAM of waiter nodes. The node layout is
listed in the table below.

=======  ======  ===========================================
Bits     Field   Meaning
=======  ======  ===========================================
[16:0]   tag     Engine tag of the waiter
[19:17]  word    Word of the line
[25:20]  next    Next node of the list
[26]     last    1 = end of list, next is unused
[27]     spare   0
=======  ======  ===========================================

There is one list per (entry, port, beat), held as a 6-bit head and a valid
bit. Lists are last-in first-out. An append is one SRAM write of the new node
with the old head as its next pointer, and the head takes the new node in the
same cycle. The macro has no write mask, and no node is ever rewritten.

The arbiter reserves a node of the port when it grants a lookup and skips a
port whose free nodes are all reserved, so every append finds a free node.
The node is taken from the pool at the append and returned when a lane has
read it. An append and a lane read of the same SRAM in one cycle conflict.
The append wins and the lane reads in the first cycle without an append, so
the ingress never stalls on the SRAM. A port granted in consecutive cycles
holds its own lane back until its grants stop, at most until its node pool
is used up.

2.4 Distributor
---------------

Each lane serves one engine port on its own. An idle lane picks any (entry,
beat) whose list on its port is not empty and whose beat is in the line
buffer, detaches the whole list in one cycle and loads the beat into its
128-bit beat register. It then walks the detached list one node per cycle and
sends one result per node while it holds a credit. The result is the beat
register half ``word[0]`` with the node's tag. A lane never waits for another
lane or another entry. An append to a list in the cycle a lane would detach
it wins, and the pick waits a cycle. A lane detaches its next list and reads
the head node even without a credit, and holds it on the macro's output
until a credit comes, so a port can hold one waiter more than its 64 nodes.
No node is read twice.

Each lane has 8 credits after reset. A result costs one, and every cycle with
``eng_rsp_credit`` high returns one, counted from the registered input. The
order of results, within one entry and across entries, is free.

2.5 Pipeline and latency
------------------------

The table below gives the path of a lookup that misses, without contention.
Cycle 0 is the cycle in which the engine handshake completes, and each row
names the work of the cycle and the register loaded at its end.

=====  ==================================  ===================================
Cycle  Work                                Register loaded
=====  ==================================  ===================================
0      Engine handshake                    Skid buffer head
1      Round-robin grant                   Lookup register
2      Compare and allocate                Entry state and line, append
                                           command, miss push
3      Push into the empty miss queue      Miss output register
4      ``miss_valid`` at the slice pin     Top's request skid buffer
5      Port arbiter                        ``cop_req`` head register
6      ``cop_req_valid`` at the fabric
       pin
=====  ==================================  ===================================

The slice's part, from the handshake to ``miss_valid``, is 4 cycles (worst
of 16 checks in ``slice test=latency``). The fabric's worst request latency
is 6 cycles against the limit of 8 (``fabric test=latency``). The result
path is listed in the next table, with cycle 0 the cycle of the ``cop_rsp``
handshake.

=====  ==================================  ===================================
Cycle  Work                                Register loaded
=====  ==================================  ===================================
0      ``cop_rsp`` handshake               Port skid buffer head
1      Slice's 4:1 mux beside the slice    Fill register (``fill_valid``)
2      ``fill_valid`` at the slice pin     ``fill_q``, slice input register
3      Beat check against the entry        Line buffer bank write, beat mask
4      Lane pick of a ready list           Lane entry and beat
5      Detach, head-node and bank reads    Waiter SRAM and bank pair (read)
       issued
6      SRAM read, one 2:1 select           Lane beat register
7      Credit check, half select by        Result register
       ``word[0]``
8      ``eng_rsp_valid`` at the fabric
       pin
=====  ==================================  ===================================

The slice's part, from ``fill_valid`` at its input to ``eng_rsp_valid``, is
6 cycles without contention. ``slice test=latency`` measures 7 cycles at
worst, in a case where a fill write takes the lane's bank pair in cycle 5
and the read follows a cycle later. The fabric's result latency is 8 cycles
where no fill write meets the lane's read (``fabric test=latency``), for
every waiter of that beat that is first in its lane, however the beats of
its line and of other lines are ordered and interleaved. Where another beat
of the slice for the same bank pair arrives two cycles later, its fill write
takes the lane's bank pair in the read cycle, as in the slice's 7-cycle
case, and the result comes 9 cycles after its beat, the limit, which is the
fabric's worst. A waiter behind others in its list follows at one per cycle
while credits last, and a lane's first result of another list comes 3
cycles after its last result of the one before, at the earliest.

2.6 Throughput
--------------

The benches print the figures of the table below, measured over a fixed
window of their workload run in which the stated condition holds. The
measured values are those of ``slice test=workload`` at sign-off (run
072).

=============================  ===========  ========  ========================
Figure                         Goal         Measured  Condition
=============================  ===========  ========  ========================
``FIGURE lookup_rate``         1.0          1.000     Four ports offer
                                                      lookups on shared
                                                      lines, no entry or
                                                      node pool is
                                                      exhausted
``FIGURE lone_lookup_rate``    at most 0.5  0.424     One engine port alone
``FIGURE beat_rate``           0.5          0.500     Beats offered to one
                                                      slice every cycle
``FIGURE burst_result_rate``   4.0          4.000     Four lanes each hold a
                                                      loaded beat with at
                                                      least two waiters
=============================  ===========  ========  ========================

A lone engine port averages at most one lookup every other cycle, because
each waiter costs one write and one read of its port's single-port SRAM.
This is a bound on the average, set by the SRAM, and not a limit on grants
(section 2.3). Two ports offering at once reach less than one per cycle,
0.90 to 0.92 for every pair of ports in the probe of run 070 (two lines,
coprocessors answering after 30 to 40 cycles, every result consumed at
once), where three and four ports took 1.000. At 0.5 each, both SRAMs are
busy in every cycle, so every cycle that a lane loses between lists
(section 2.5) lowers the rate, and both node pools fill while the lines are
outstanding. Fewer lines and shorter coprocessor
latencies lower it further, because each new list costs its lane a turn.
One lookup per cycle is the figure of the workload in the table, in which
four ports offer lookups.

3. Top
======

The top's units are listed in the table below.

====================  ==========================================================
Unit                  Function
====================  ==========================================================
``clock_root``        Divide flop, cfg_clk bypass mux, reset synchronizers and
                      port-closing sequencers
``request_xbar``      Per slice a two-entry skid buffer. Per coprocessor port
                      a round-robin arbiter over the slices and a two-entry
                      output buffer whose head drives ``cop_req_*``
``response_xbar``     Per coprocessor port a two-entry skid buffer with
                      registered ``cop_rsp_ready``. Per slice a 4:1
                      round-robin mux and register that passes at most one
                      beat every other cycle
``axi_regs``          AXI4-Lite slave and CTRL on cfg_clk
``event_counters``    Per-slice counters and sticky status on core_clk
====================  ==========================================================

A line request from slice s for entry e carries the id {s, e} and goes to
coprocessor port ``line[1:0]``. The beats come back on that port with their
beat index and are routed to slice ``id[8:6]``.

A port's arbiter grants whenever the spare entry of its output buffer is
empty, so ``cop_req_ready`` reaches only the buffer's valid flops and clock
gate enables, a few gates from the pin. A port still takes one request per
cycle while ``cop_req_ready`` is high.

4. Memories and the rebank
==========================

The withdrawn 256x64 macro is removed from the kit's macro list by the flow's
setup, so any instance of it fails the link. The slice's memories are listed
in the table below. Each sits behind a wrapper module.

=============  ===================  =====  ==============  ===========
Memory         Macro                Count  Size (um)       IR power
=============  ===================  =====  ==============  ===========
Waiter lists   ``fakeram7_64x28``   4      14.63 x 6.00    1.5 mW each
Line buffer    ``fakeram7_128x64``  4      16.72 x 21.60   1.5 mW each
=============  ===================  =====  ==============  ===========

The line buffer keeps the planned 32,768 bits. Word w of slot s lies in bank
``w[1:0]`` at address ``{s, w[2]}``. Beat k carries words 2k and 2k+1, so it
writes banks 0 and 1 (k even) or banks 2 and 3 (k odd) at address
``{s, k[1]}``, with no write-data mux. A lane reads one beat from the same
bank pair and address. Each half of the lane beat register loads through one
2:1 select, bank 0 or 2 for the low half and bank 1 or 3 for the high half,
chosen by the lane's registered beat index. The select sits inside the SRAM
read cycle, which holds the SRAM access, the select, the wire to the lane
and the register setup. Slot s is entry s, so at 36 entries slots 36 to 63
are never addressed.

A fill write takes its bank pair for the cycle and reads of the other pair go
on. Lanes that want the same (slot, beat) share one read. Lanes that want
different slots of one bank pair are served one per cycle, in any order.
Beats arrive at most every other cycle, so reads are never held for more
than one cycle by fills. The macros have a typical view only, so their delays
are derated by 10% and every figure that rests on them is an estimate.

5. Clocks and modes
===================

``core_clk`` enters at the southwest corner. ``clock_root`` makes cfg_clk
(2.222 ns) from the chip-wide ``cfg_phase`` input. A port register on the
core tree samples ``cfg_phase`` on every ``core_clk`` edge, and the divide
flop loads the inverse of that register. The divide flop takes its clock
from an early tap of the trunk (section 8), so it cannot be a port register
itself. ``cfg_phase`` toggles every core cycle, so the divide flop holds
after each edge the value that ``cfg_phase`` had before it, as a flop loading
the port directly would. The chip derives the AXI4-Lite master's clock from
the same signal by that rule, so the fabric's cfg_clk and the master's clock
are in phase from the second cycle. Neither flop is reset. In shift mode the bypass mux clocks the cfg_clk
registers from ``core_clk`` so that every flop shifts at 10 ns. cfg_clk
clocks only the AXI4-Lite slave and CTRL. The modes are listed in the table
below.

=====  ============  =====================  ===========  =========
Mode   core_clk      cfg_clk                scan_mode    scan_en
=====  ============  =====================  ===========  =========
func   1.111 ns      2.222 ns, divided      0            0
shift  10 ns         bypassed to core_clk   1            1
=====  ============  =====================  ===========  =========

Paths between core_clk and cfg_clk registers are synchronous and are timed at
1.111 ns. Functional mode holds ``scan_en`` at 0 by case analysis, as
sign-off does, and the scan data ports carry no outside budget there. The
scan ports are timed in shift mode against 10 ns, with 2,000 ps outside
each register.

6. Resets
=========

6.1 Sequence
------------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each is sampled by a two-flop synchronizer on its own clock, so assertion and
release are both synchronous and every flop has a synchronous reset. A
sequencer behind the synchronizer delays the domain's logic reset by three
cycles and drives the domain's ``open`` signal, which is low whenever the
synchronizer output or the logic reset is asserted. The top's port
registers take their next state gated by ``open``. The slices register
``open`` at their ``ctl_open`` input and gate their port registers from that
copy, so their ports follow one cycle later. While a port is closed its
readies and valids are low.

The events of one reset are listed in the table below, in cycles after the
edge at which the synchronizer output changes.

===============================  =========  =========
Event                            Assertion  Release
===============================  =========  =========
``open`` changes                 1          4
Top's ports close or open        2          5
Logic reset changes              3          3
Slices' ports close or open      3          6
===============================  =========  =========

The top's ports close one cycle before the logic reset reaches them. The
slices' ports close in the first cycle of reset, one cycle before the first
edge at which a slice clears. Every port opens after the logic behind it has
left reset, the slices' ports two cycles after ``ctl_open`` rises. An idle
port's ready is high from the cycle it opens.

6.2 What each reset does
------------------------

The effect of each reset alone is listed in the table below.

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``core_rst_n``      Clears the slices, both crossbars, the counters and the
                    sticky status. CTRL keeps its value. The engines' lookup
                    interfaces and the coprocessors are reset with the same
                    pin (interface specification, section Resets)
``cfg_rst_n``       Returns CTRL and the AXI4-Lite slave to their defaults.
                    Traffic goes on with all slices enabled
Both                Both of the above. cfg_clk runs throughout
==================  ==========================================================

6.3 Minimum length
------------------

Each reset pin must stay low for at least 8 cycles of its own clock: 8 core
cycles (8.9 ns) for ``core_rst_n`` and 8 cfg cycles (17.8 ns) for
``cfg_rst_n``. A low pin of n cycles gives n cycles of synchronized reset
(one less if the first edge falls inside the aperture). The fabric itself
clears on one edge of its logic reset, which the synchronizer (2 cycles) and
sequencer (3 cycles) deliver 5 cycles after the pin falls. The rest of the
minimum is set by the logic that must clear on the same pin: the engines'
lookup interfaces and the coprocessors synchronize ``core_rst_n`` themselves
and must complete their own reset inside 8 core cycles, and with 8 cfg cycles
the cfg domain is closed for at least 10 cfg cycles, which covers every
AXI4-Lite handshake the slave had open. The benches apply each reset at
exactly this length.

7. Floorplan
============

7.1 Slice
---------

The slice outline is 126.36 x 97.20 um (2340 sites by 360 rows, aspect
1.30). It is sized for 53% utilization, counted as cells, taps and macros
over the core, as listed in the table below. The cell figure is the slice
floorplan's at 36 entries, with scan flops swapped in and taps placed.

=================================  ===========
Item                               Area (um2)
=================================  ===========
Cells and taps at the floorplan    4,677
Macros (8)                         1,796
Total                              6,473
Core (126.36 x 97.20)              12,282
Utilization                        52.7%
=================================  ===========

The clock tree and hold repair add about two points. Run 017 counts
4,987.7 um2 of cells after the tree at this outline (28,487 cells).

The engine pins lie on the north edge, port 0 to port 3 from west to east,
each port's 133 pins in its quarter (31.59 um, 0.238 um per pin). The
``miss_``, ``fill_``, ``stat_``, ``ctl_``, scan, reset and clock pins (218) lie
on the south edge between the inner line-buffer banks (46.48 um, 0.213 um per
pin), with ``core_clk`` at its middle (x = 63.18 um), the same point in every
copy. The four banks sit flush with the south edge, two each side of the
centre, pins facing the centre where the fill input and the lanes lie. The
waiter SRAMs sit on the west (ports 0 and 1) and east (ports 2 and 3) edges
in the north half, pins facing inward. Signals and supplies stop at M6, and
the supply pins are M6 straps.

7.2 Top
-------

The die follows from the slice outline. The sizes are derived in the table
below. Slices are placed on the 0.192 um grid of the M5 and M7 tracks, which
moves the channels and row ends by a few hundredths of a micron, and the
last column gives the placed values of run 024.

=======================  ==================================  ==========  ======
Item                     Derivation                          Value (um)  Placed
=======================  ==================================  ==========  ======
Row width, minimum       4 x 126.36 + 3 x 11.52 + 2 x 11.0   562.00
Die height               562.00 / 2, rounded up to 0.54      281.34      281.34
Die width                2 x 281.34                          562.68      562.68
Channel between slices   set                                 11.52       11.50
Row-end gap              (562.68 - 505.44 - 34.56) / 2       11.34       11.33,
                                                                         11.42
Slice to die edge        1.08 + 4 x 0.27 + 2.00, rounded up  4.20        4.22,
                                                                         4.24
Band height              281.34 - 2 x (97.20 + 4.20)         78.54       78.48
=======================  ==================================  ==========  ======

Channels and row-end gaps are both at most 12 um. Slices 0 to 3 form the
north row (R0) with their engine edge on the die's north edge, and slices 4
to 7 form the south row, mirrored about the x axis (MX), with their engine
edge on the south edge. The band between the rows holds ``clock_root`` and
``axi_regs`` at the west end, each slice's response mux and request register
beside its slice, and the arbiters and coprocessor registers at the east
end.

Every switching port of the top meets a port buffer. An engine port's
buffer sits in the four rows between the die edge and its slice, so the
port is two short nets, from the pin to the buffer and from the buffer to
the slice pin. The row ends beside the slices carry soft placement
blockages, which keep logic in the band, because wires from cells placed
there reach the band only round the slices' corners. The clock trunk's
buffers from the southwest pin still stand in the west row end.

The pin counts of each edge, and the pitch they need, are listed in the table
below. Top pins are on M5 (north, south) and on M4 and M6 (east, west). An
engine pin lies at the x of its slice pin, so the north and south edges keep
the slice's pitch.

======  ================================  =====  ======================  =========
Edge    Pins                              Count  Span (um)               Pitch
======  ================================  =====  ======================  =========
North   Engines 0 to 15 (133 each)        2,128  over slices 0 to 3      0.238
South   Engines 16 to 31                  2,128  over slices 4 to 7      0.238
East    Coprocessor ports (180 each)      720    band, 78.54, 2 layers   0.218
West    AXI4-Lite 106, scan 274, resets   383    band, 78.54, 2 layers   0.410
        2, ``cfg_phase`` 1
Corner  ``core_clk``                      1      southwest, M6
======  ================================  =====  ======================  =========

Keeping the coprocessor and west pins inside the band's height means no top
wire between a pin and its logic crosses a slice. The top routes signals to
M7. M8 and M9 carry power over the whole die from bumps at 40 um pitch for
each rail.

8. Clock plan
=============

The ``core_clk`` trunk runs from the pin along the band to the die centre,
then as a buffered H-tree on M7 and M6 to the eight slice clock pins. The
pins all lie on the band edges at the same point of each slice, so every
branch has the same length. The top's own registers and the cfg_clk registers
are balanced on the trunk against a slice's internal insertion. The budgets
are listed in the table below.

=================================  ======================  ======
Item                               Budget                  Limit
=================================  ======================  ======
Trunk and H-tree to a slice pin    250 ps
Inside a slice                     280 ps
core_clk insertion, pin to flop    530 ps                  595 ps
cfg_clk insertion, pin to flop     inside the core window  714 ps
Skew across the hierarchy          100 ps                  100 ps
=================================  ======================  ======

The divide flop and the bypass mux take ``core_clk`` from a tap of their own,
delayed so that the cfg_clk registers land inside the core_clk registers'
skew window. Core_clk and cfg_clk sinks are balanced and checked as one skew
group, because paths between them are timed at 1.111 ns.

On the layouts of run 045 the registers of both levels arrive at 456.6 to
504.0 ps at SS, inside the 595 ps limit, with 47.3 ps of skew at SS and
66.9 ps at FF. The cfg_clk registers arrive at 469.4 to 504.0 ps, inside
the core_clk registers' window.

The built split of the insertion is listed in the table below, at SS on
the final layouts of run 048 with the flow's extraction (the fabric's and
the slice's final-stage reports). The trunk and H-tree take 268 to 283 ps,
18 to 33 ps over their 250 ps share, because the trunk alone runs 145 ps
from the southwest pin to the die centre. The slices take at most 215.8 ps
of their 280 ps share, so the total stays 96.6 ps inside the limit.

=================================  ================  ===========
Segment                            Built (ps)        Budget (ps)
=================================  ================  ===========
Pin to die centre (trunk)          144.9
Centre to branch points            44.0 to 44.4
Branch points to column buffers    42.2 to 53.3
Column buffers to slice pins       36.4 to 40.2
Pin to slice pin                   267.9 to 282.6    250
Slice pin to flop                  166.7 to 215.8    280
Pin to flop, both levels           434.6 to 498.4    530 (595)
=================================  ================  ===========

Every port delay counts from registers outside the fabric clocked at the
fabric's mean register insertion delay. The chip must clock those registers
within 50 ps of that mean (half the skew window), and the constraints state
the port delays from it (``at_mean_arrival``).

9. Power grid and IR drop
=========================

The static IR-drop limit of 3% per rail is shared out because the drops of
the two levels add. A slice may drop 1.0% (7.0 mV at the 0.70 V of TT,
where sign-off analyses the drop) from its M6 straps, and the top's grid
2.0% (14.0 mV) from the bumps to the slice straps and the band rails. The analysis takes 1.5 mW for each of the 64 macros, all
active, and a script adds the two levels for the flat figure.

The top's grid is listed in the table below. M8 and M9 carry no signals, so
they are filled with straps. Each rail's bumps lie 40 um apart and the other
rail's 20 um off, so at an 8 um strap pitch per rail every bump lands on a
crossing of its own rail's M8 and M9 straps. With straps only under the
bumps (40 um pitch), run 036 dropped 2.70% on VDD, most of it along the M7
straps and the 1.6 um M8 and M9 straps between bumps.

=====  =========================  ===========  =====================
Layer  Use                        Width (um)   Pitch per rail (um)
=====  =========================  ===========  =====================
M1/M2  Band rows, followpins      0.018        row pair
M5     Band straps                0.12         10.8
M6     Band straps                0.288        5.4
M7     Die straps, over slices    0.544        10.8
M8     Die straps                 1.6          8.0
M9     Die straps, bump landing   1.6          8.0
=====  =========================  ===========  =====================

10. Scan and clock gating
=========================

Full scan uses ``SDFHx1`` flops swapped in after the floorplan and stitched by
location after the first global placement, in 16 balanced chains per slice
and 8 in the top. Chain 8 + 16s + c of the fabric is chain c of slice s, and
chains 0 to 7 are the top's own. ``scan_in`` and ``scan_out`` are 136 bits.
Register groups with an enable are clocked through ``ICGx1`` gates whose test
enable is ``scan_en``. SLVT is limited to 28% of cells.

11. Reference model and protocol models
=======================================

The benches check every result against a reference model that keeps, for each
engine thread, the line and word it asked for and the line data the
coprocessor model returned. It checks that every lookup gets exactly one
result with the right tag and word, that no result goes out without a credit,
that no entry is requested twice while outstanding, that each line is
requested at most once while an entry of it is PENDING, and the latency
limits of section 2.5.

The protocol rules of the slice are checked with two Murphi models
(``make model``). The decisions they needed are part of this specification:

* A lane reads a node without a credit only as the head of a list that it
  has just detached, and holds it until a credit comes (section 2.4). The
  models read a node only with a credit.
* An append to a list wins over a lane detaching the same list in that cycle.
* Lanes that want different slots of one bank pair are served one per cycle.
* While no entry is free the next-free register reloads every cycle.
* A line may be outstanding at the coprocessor under several ids at once:
  every ARRIVING entry of the line and at most one PENDING entry in each
  slice.
* A core reset resets the engines' lookup interfaces with the fabric.

What the models cover is described in the Holme-LCF protocol models document.

12. Revisions
=============

Three revisions of the fabric exist. They differ only in the AXI4-Lite
registers, as listed in the table below. The slice is the same in all three.

==========  ==============  ===================================================
Revision    ID              Responses
==========  ==============  ===================================================
1           ``0x4C434601``  Every access answers OKAY. Unmapped reads return 0
                            and unmapped writes are ignored
2           ``0x4C434602``  An access to an unmapped word address answers
                            SLVERR. Unmapped reads still return 0 and unmapped
                            writes are still ignored
3           ``0x4C434603``  As revision 2, and a write to a read-only register
                            (ID or any COUNT word) answers SLVERR and is still
                            ignored
==========  ==============  ===================================================

The map and the response rules are given in the Holme-LCF interface, sections
5.1 and 5.2. Revision 2 adds two registers to ``axi_regs`` on cfg_clk, one
holding the read response code while ``axi_rvalid`` is high and one holding
the write response code while ``axi_bvalid`` is high. Both are cleared by a
cfg reset and are scan flops in one of the top's own chains.
Revision 2 is built as a functional ECO on the routed database of revision 1,
as the Holme-LCF revision 2 functional ECO document describes.

Revision 3 adds no register. Its write response register loads SLVERR for
every write outside CTRL, STATUS and COUNT_CLEAR, where revision 2's loaded
it only for unmapped words.

13. Compact derivative
======================

The compact derivative (level ``lcf_fabric_compact``) packs the fabric into a
smaller 2:1 die so that four fabrics use less of the chip. It has the
function of revision 2, the released slice without change, and a top laid
out again for the new outline. The top module (``lcf_fabric``), its ports,
clocks, modes, resets and port prefixes are the fabric's. Releases 1.0 and
1.1 are unchanged and are still built from the same sources.

Every limit of the fabric holds for the derivative unchanged. Only the
outline, the band's register regions, the clock trunk's inset and the supply
bumps differ, and they are derived below.

13.1 Outline
------------

The die follows from the slice as in section 7.2, with 6.0 um channels and
row ends, as derived in the table below.

=======================  ==================================  ==========
Item                     Derivation                          Value (um)
=======================  ==================================  ==========
Row width, minimum       4 x 126.36 + 3 x 6.0 + 2 x 6.0      535.44
Die height               535.44 / 2, rounded up to 0.54      267.84
Die width                2 x 267.84                          535.68
Channel between slices   set                                 6.0
Row-end gap              (535.68 - 505.44 - 18.0) / 2        6.12
Slice to die edge        as in section 7.2                   4.20
Band height              267.84 - 2 x (97.20 + 4.20)         65.04
Die area                 535.68 x 267.84                     143,477 um2
=======================  ==================================  ==========

The channels and row ends, not the band, bound the shrink. A row end holds
the core margin (1.08 um), rows, and the slice's halo (2.0 um). The first
clock trunk buffer (``BUFx16f``, 1.188 um) and an end cap at each end of the
row segment (0.108 um each) must fit in its rows, so the row end must be at
least 1.08 + 1.404 + 2.0 = 4.48 um, before the 0.192 um snap of the slice. A 6.0 um row end keeps about 3.0 um
of rows and a 4.0 um one about 0.9 um, which cannot hold the buffer. The
engine edges stay 4.2 um inside the die edge, which keeps the four rows of
engine port buffers (four rows of 0.27 um between the core margin and the
halo).

The outline is fixed from a trial placement and global route of the band at
6.0 um, and it is accepted only with no global-route overflow in the band's
west 140 um. A narrower outline may replace it where it routes and keeps the
margins of section 13.6.

13.2 Band floorplan
-------------------

The band is 65.04 um high, and 61.04 um remain for rows between the slices'
halos. Its register regions are listed in the table below against release
1.0. The derivative's regions were set by the trial routes of run 059.

=======================  =====================  ===========================
Region                   Release 1.0 (um)       Derivative (um)
=======================  =====================  ===========================
West block               45.0 x 74.5            24.0 x 61.0, clock root and
                                                AXI4-Lite registers
Event counters           in the west block      x = 24 to 130, between the
                                                strips, with their logic
East block               45.0 x 74.5            45.0 x 61.0
Slice strip, inner       126.4 x 14.0           126.4 x 7.0
Slice strip, end         92.6 x 14.0            108.5 (west) and 87.5
                                                (east) x 7.0
=======================  =====================  ===========================

A slice strip holds that slice's response mux and request skid registers
(214 registers, about 78 um2 of scan flops, or 9% of an inner 7.0 um strip).
The end slices' strips are cut short by the west and east blocks. Halving
the strips keeps the middle of the band as high as in release 1.0.

A region holds registers only, and the placer keeps other cells out of it.
In the release the 1,536 counter registers stand in the west block with
their adders and the read mux east of it, so every counter bit crosses the
block's east edge, and at 61 um of band those wires overflowed the tracks
there. The derivative therefore gives the counters a region of their own
in the band's middle, and every gate reached from a counter's output
through gates alone, up to the next register, port or slice, joins it
(about 6,000 gates). Nets of more than 64 pins are not followed, so resets,
enables and their trees stay out. The counters stay on the west block's
clock tap, as in the release, which also keeps the cfg_clk bypass mux deep
in that tap's tree.

The row ends keep their soft placement blockages. The channels (2.0 um of
rows between two halos) hold taps only.

13.3 Pins
---------

The pins by edge are listed in the table below. The engine pins keep the
slice pin's x, so the north and south edges keep the slice's pitch. The band
pins stay inside the band's height on M4 and M6, at two tracks apart at
least.

======  ================================  =====  ======================  =========
Edge    Pins                              Count  Span (um)               Pitch
======  ================================  =====  ======================  =========
North   Engines 0 to 15 (133 each)        2,128  over slices 0 to 3      0.238
South   Engines 16 to 31                  2,128  over slices 4 to 7      0.238
East    Coprocessor ports (180 each)      720    band, 65.04, 2 layers   0.181
West    AXI4-Lite, scan, resets,          383    band, 65.04, 2 layers   0.340
        ``cfg_phase``
Corner  ``core_clk``                      1      southwest, M6
======  ================================  =====  ======================  =========

Two tracks on M4 (0.096 um) and on M6 (0.128 um) give 677 and 508 places
over 65.04 um, so the east edge uses about 61% of them.

13.4 Clock
----------

The trunk runs as in section 8, from the pin at the southwest corner up the
west row end to the middle of the band, along the band to the die centre,
then through the H-tree to the slice pins. Its lengths are listed in the
table below at the planned outline.

===========================  ============  ==========  ==========
Segment                      Release 1.0   Derivative  Change
===========================  ============  ==========  ==========
Pin to the band's middle     135.5 um      128.7 um    -6.8 um
Along the band to centre     277.1 um      266.1 um    -11.0 um
Centre to branch point       137.9 um      132.4 um    -5.5 um
Branch point to column       68.9 um       66.2 um     -2.7 um
Column buffer to slice pin   39.3 um       32.5 um     -6.8 um
===========================  ============  ==========  ==========

The slice pins therefore see about 33 um less M7 wire, about 14 ps at SS.
The top's register taps and the divide flop's tap are balanced again by the
clock-tree stage against the new slice pin arrival plus the slice's own
insertion from its view, as for the fabric.

The trunk's inset from the pin falls from 4.0 to 1.5 um. At 4.0 um the
first trunk buffer would stand at x = 4.25 um, inside slice 4's halo (4.14
to 6.14 um); at 1.5 um it stands at 1.75 to 2.94 um, in the row end's rows.

The extremes of the register skew at FF were expected at the cfg_clk
registers behind the divide flop's tap and at the top's own core_clk
registers, not at the slices (86 ps against 100 ps in revision 2), so they
are named in each record of the derivative.

The derivative repairs hold once more after the timing ECO, at FF alone,
with the minimum input delays of the coprocessor and AXI4-Lite inputs
lowered by 20 ps for that repair. Sign-off's extraction reads the clock
trunk a few ps slower per stage than the flow's, which left one
coprocessor input 24 ps worse at sign-off than in the flow.

13.5 Supply bumps and IR drop
-----------------------------

The bumps keep the rule of section 9: each rail's bumps 40 um apart, the
VDD bumps at (31.08 + 40i, 31.08 + 40j) um and the VSS bumps at
(11.08 + 40i, 11.08 + 40j) um, every one inside the die. The derivative has
78 VDD bumps (13 x 6) and 98 VSS bumps (14 x 7), against 98 of each on the
release die. Each still lands on a crossing of its own rail's M8 and M9
straps, since the grid keeps its origin at the core margin.

The IR-drop shares are those of section 9 (1.0% in a slice, 2.0% in the
top). The top's drop is expected between 1.6% and 1.8%, up from 1.3%,
because each VDD bump feeds a larger area.

13.6 Goals
----------

The derivative's goals are set before its first sign-off and are listed in
the table below. They come on top of every limit of the fabric.

=======================  ==============  =======================================
Figure                   Goal            Reason
=======================  ==============  =======================================
Die area                 143,500 um2     the 6.0 um outline of section 13.1
Top cell area            4,891 um2       release 1.1's top, at most
Power (TT, workload)     308.7 mW        release 1.1, at most
Setup and hold margins   as the fabric   the fabric's limits, unchanged
=======================  ==============  =======================================

14. Speed grade of 1 GHz
========================

The speed grade (release 1.3) lays out the slice and the compact
derivative's top again for a 1000 ps core clock, with revision 2's RTL
unchanged. The slice keeps its released outline, pins, macro places and
power grid, and the top the compact derivative's outline, pins, bumps and
band, so chip integration swaps the views without touching its floorplan.

The grade is signed off at two levels, ``lcf_slice_1ghz`` and
``lcf_fabric_1ghz``. The modules stay ``lcf_slice`` and ``lcf_fabric``, and
the clocks, modes and port prefixes are unchanged. The grade has its own
SDC files (Holme-LCF constraints document, section 6), build folders and
hand-off view names (``lcf_slice_1ghz.*``, ``lcf_fabric_1ghz.*``), and no
file that releases 1.0 to 1.2 read is changed.

14.1 Clocks and limits
----------------------

``core_clk`` runs at 1000 ps (1 GHz) and ``cfg_clk`` at 2000 ps (500 MHz),
still divided by two at the root. Scan shift stays at 100 MHz.

The other limits hold in absolute terms, as listed in the table below.

===========================  =============================================
Limit                        Value
===========================  =============================================
Clock uncertainty            33 ps setup, 8 ps hold
OCV derate                   5%
Corners                      SS for setup, SS and FF for hold
Port delays                  445 ps engine, 555 ps coprocessor, 1,000 ps
                             AXI4-Lite
Insertion delay              at most 595 ps (714 ps for cfg_clk)
Skew across the hierarchy    within 100 ps
SLVT share                   at most 28% of cells at each level
IR drop                      1.0% slice and 2.0% top, within 3%
Routing layers               as released
Latency                      in cycles, as section 2.5
Die area                     at most 143,500 um2
===========================  =============================================

14.2 Time per path class
------------------------

Every class timed against the core period loses the whole 111 ps, because
no port budget scales with the period. Only the band buses keep their
time, since the top's share of a registered boundary is fixed and the
slice's share pays the 111 ps. The table below gives each class's time at
both periods, as a slack where a run measured one.

==============================  ========================  ================  ======================
Path class                      At 900 MHz                At 1 GHz          Lever
==============================  ========================  ================  ======================
Engine inputs, pin to register  fabric +14.2 ps (run      fabric -97 ps     narrower clock window,
                                060), slice +42.7 ps      before the lever  fewer hold delay cells
Registered slice boundaries     678 ps                    567 ps            none expected
Slice inside                    at least +212 ps before   about +101 ps     none expected
                                the engine hold cells
                                (run 042)
Band buses                      400 ps top share          400 ps            repeaters as released
Coprocessor ports               523 ps                    412 ps            east block registers
                                                                            at the edge, SLVT
core_clk to cfg_clk             1,078 ps                  967 ps            SLVT
AXI4-Lite, cfg_clk to cfg_clk   1,189 and 2,189 ps        967 and 1,967 ps  SLVT
==============================  ========================  ================  ======================

The engine inputs decide the grade. They are budgeted at the fabric, whose
sign-off reads them 28.5 ps worse than the slice's own sign-off, because the
top removes no clock pessimism there (run 045). The AXI4-Lite and cfg_clk
classes lose 222 ps, since their period is two core periods. Two classes
have no row of their own: the engine outputs, which leave the slice from
registers, and the clock gates' enables, which are timed with the top's
core_clk registers. Both are reported by the trial and at sign-off.

14.3 Clock window
-----------------

The engine budgets rest on a clock window, the top's mean register clock
arrival against each slice's mean. The grade plans it from -30 ps (the top
leads) to +10 ps (the top lags) at SS and FF. The release budgets allow
-100 to +10 ps (Holme-LCF constraints document, section 3).

The clock-tree stage aims the top's register taps and the divide flop's
tap at the mean slice pin arrival plus the slice's insertion from its SS
view, in whole 20 ps delay buffers, and never delays the slice pins. At SS
the top's mean thus lands within half a step (10 ps) of the slices' mean.
Each slice differs from that mean by its place on the H-tree (slices 3 and
7 are about 15 ps late), and at FF the top's buffers speed up more than the
slices' trees, so the top leads. The window is therefore not held by
construction alone: it is the H-tree's spread, half a tap step and the
shift from SS to FF, about 15 + 10 + 10 ps, and the own clock check holds
every slice to it. The window measured on the compact derivative by the own
clock check in run 061 is listed in the table below.

======  ====================================  ===============
Corner  Top's mean against each slice's       Planned window
======  ====================================  ===============
SS      -15.0 ps (slices 3 and 7) to +6.0 ps  -30 to +10 ps
FF      -22.9 to -4.7 ps                      -30 to +10 ps
======  ====================================  ===============

The own clock check enforces the window on the grade at SS and FF. The
slice then repairs hold against data at most 30 ps ahead of its mean, and
the grade's slice constraints give the engine inputs a minimum input delay
of -30 ps (-100 ps in the release). The maximum input and output delays of
the engine ports stay 475 ps, the 445 ps outside plus 30 ps for the top's
port buffer and wire.

Hold then needs about 70 ps less delay at FF. Run 043 measured 105 ps of
FF hold delay costing at least 170 ps of SS setup, a ratio of 1.6, so the
saving was planned at about 110 ps at SS against the 97 ps needed. The
trial (run 062) measured the ratio on each engine input's worst paths of
the released slice: 321 ps of hold cells on the SS setup path for every
120 ps on the FF hold path, a ratio of 2.7, because one chain of hold cells
serves several inputs and lies on the setup path of each. If the engine
inputs still missed, the next lever would be a lag held to +5 ps by finer
tap steps. The slice must close its engine inputs with at least +30 ps of
its own sign-off, to cover the fabric's reading of the same paths.

The lead at FF (up to 22.9 ps measured) leaves 7 ps of the 30 ps hold
window, and the slice's hold margin of 5 ps comes on top. The top keeps its
engine nets as placed and adds no hold delay to them, so a lead past the
window is corrected in the top's tree, by finer tap steps, and the own clock
check fails any layout that shows it.

14.4 Threshold voltages and area
--------------------------------

The released slice has 0.5% SLVT cells (run 050) and the compact top 9.1%
(run 061). Synthesis and repair at 1 GHz draw on LVT and SLVT together. The
share is read from the placed netlist, and SLVT is kept to the cones that
miss, inside 28% at each level.

The slice's cell area stays at most the released 5,171.8 um2 (run 043),
which routed is 57.1% of the outline against the 53% it was sized for. A
growth of 249 um2 was discarded for that reason (Holme-LCF constraints
document, section 3). Any sizing is paid from the hold cells that the
narrower window frees, about 60 um2. The top's cell area is at most
4,873 um2, 5% above the compact derivative's 4,641 um2 (run 060).

14.5 Parasitic correlation
--------------------------

Closure at 1 GHz leaves little margin. Before closure the flow's extraction
is therefore compared with sign-off's on the compact derivative's routed
layout, on the clock trunk stages and a sample of signal nets by layer. Run
060 read each trunk stage 2 to 4 ps faster in the flow than in sign-off.
The grade's flow runs with the correlated values.

Per-port hold margins stay only where the correlated flow still misses
sign-off. The compact derivative's 20 ps margin (section 13.4) stays in
release 1.2 as released. The measured result is recorded in run 063.

14.6 Power and IR drop
----------------------

Logic power scales with the clock, and the 64 SRAMs are taken at a fixed
1.5 mW each (96 mW). The workload's 308.5 mW at TT (run 060) becomes about
212 x 1.11 + 96 = 332 mW, 7.6% more. The drop analysis also holds the SRAMs
fixed, so the logic current rises by 11%, and more where repair adds SLVT
cells. Scaled from the compact derivative's measured drops (run 061: 1.40%
in the top, 1.99% summed), the grade's are expected near 1.56% in the top
and 2.2% summed, inside the shares of section 9.

14.7 Goals
----------

The grade's goals are listed in the table below. They come on top of the
limits of section 14.1.

=======================  ==============  =======================================
Figure                   Goal            Reason
=======================  ==============  =======================================
Slice cell area          5,172 um2       the released slice's 5,171.8 um2
Top cell area            4,873 um2       5% above the compact top, at most
Power (TT, workload)     345 mW          332 mW expected, at most
Die area                 143,500 um2     the compact outline, a limit
=======================  ==============  =======================================

Each level has a planted fault of its own. The grade's slice built with the
released 900 MHz SDC must fail sign-off's constraint check. The top's clock
tree with one register tap moved out of the window must fail the own clock
check.

Each reset keeps its minimum of 8 cycles of its own clock (section 6.3),
which is 8.0 ns for ``core_rst_n`` and 16.0 ns for ``cfg_rst_n`` at the
grade's clocks. The testbench is unchanged and runs at its default period
of 1.111 ns, so its reset lengths are the release's.

14.8 Order
----------

The grade starts with a trial. Both levels are synthesized and placed at
1 GHz with LVT and SLVT, and the top is globally routed. The trial counts
the failing endpoints by the classes of section 14.2, with the worst slack
of each and the SLVT share of each level, and measures the ratio of the
hold cells' SS setup delay to their FF hold delay on the engine inputs.

The correlation of section 14.5 follows, then the full flow of both levels.
If three different, well-founded attempts miss 1 GHz, the best period
reached is listed with its limiting path.

15. Spare cells and revision 3
==============================

Release 1.4 puts spare cells into the base layers of the 1 GHz grade at
both levels, so that a later fix can be made in metal alone. The grade with
spares is called the base (``lcf_slice_1ghz_spare``, ``lcf_fabric_1ghz_spare``).
Revision 3 (``lcf_fabric_1ghz_rev3``) is a metal-only change of the base's
routed top that proves the spares in use. Modules, clocks, modes, port
prefixes, outlines and pins are the grade's, the base reads the grade's
constraint files, and releases 1.0 to 1.3 are unchanged.

15.1 Spare groups
-----------------

A spare group holds one cell of each kind that a small fix needs, in LVT,
as listed in the table below. Widths are the kit's LEF values at the row
height of 0.27 um.

=========  ========================  ==========  =====================================
Kind       Cell                      Width (um)  Inputs tied to
=========  ========================  ==========  =====================================
inv        ``INVx1_ASAP7_75t_L``     0.162       the group's tie-low
buf        ``BUFx2_ASAP7_75t_L``     0.270       the group's tie-low
nand2      ``NAND2xp5_ASAP7_75t_L``  0.216       the group's tie-low
nor2       ``NOR2xp33_ASAP7_75t_L``  0.216       the group's tie-low
aoi22      ``AOI22xp5_ASAP7_75t_L``  0.324       the group's tie-low
oai22      ``OAI22xp5_ASAP7_75t_L``  0.324       the group's tie-low
xor2       ``XOR2xp5_ASAP7_75t_L``   0.486       the group's tie-low
flop       ``SDFHx1_ASAP7_75t_L``    1.350       the group's tie-low (CLK, D, SE, SI)
tiehi      ``TIEHIx1_ASAP7_75t_L``   0.162       none, output open
tielo      ``TIELOx1_ASAP7_75t_L``   0.162       drives the group's inputs
=========  ========================  ==========  =====================================

A group is 3.672 um of row and 0.991 um2. Every output but the tie-low's is
open. The instances are named ``spare_gNN_KIND`` and the tie net
``spare_gNN_low``. Gates, ties and tie nets are kept from optimization. The
flop is not, because the tree builder stops on a flop that it may not
touch, and with its clock tied low the flop is no sink of any tree. The
project's own checks count scan flops and clock sinks without the prefix
``spare_``, and the spare check holds those cells instead.

15.2 Reach and count
--------------------

The number of groups follows from reach. Every standard cell of a level
must lie within 20 um of a group in the slice and within 40 um at the top,
measured straight between the cell's centre and the group's centre (the
mean of its cells' centres). The sites are chosen on the grade's placed
database. Every placed cell and every row site must be reached within the
limit less 2 um, which is kept for legalization, and sites are taken
greedily, each time the one that reaches most of what is left. Row sites
are counted because the tree and the hold repair later put cells where the
placement had none, such as above a memory's edge.

The resulting counts and areas are listed in the table below, against the
room that the grade's cell-area goals leave.

=====  ======  =====  =============  ========================================
Level  Groups  Cells  Area (um2)     Room under the goal in run 064 (um2)
=====  ======  =====  =============  ========================================
Slice  28      280    27.76          57.2 (5,172 against 5,114.8)
Top    53      530    52.55          58.5 (4,873 against 4,814.5)
=====  ======  =====  =============  ========================================

The counts follow each build's placement. They are those of release 1.6
(run 072), on the grade's placements of that release. Release 1.4's
placements (run 064) gave 29 groups in the slice (28.75 um2) and 56 at the
top (55.52 um2), and release 1.5's 26 and 54.

15.3 Order of stages
--------------------

The spare stage reads the grade's placed and stitched database of each
level, so the base shares the grade's synthesis, scan chains and global
placement and the stitcher never sees a spare. The base's clock tree,
routing, timing ECO, fill and GDS follow in build folders of its own. The
base's top reads the base slice's views.

15.4 Hold reserve
-----------------

The base's top keeps at least +6 ps of hold at sign-off in both modes at SS
and FF, so that a small edit in the west block leaves hold positive without
a repair. In the grade, sign-off read +1.6 ps on an AXI4-Lite input in shift
at SS and +3.0 ps on a scan input at FF, where the routed repair had read 3
to 5 ps more (run 064). The base's routed stages therefore hold the AXI4-Lite
and scan inputs 8 ps further than their constraints, and the stage at FF
holds the AXI4-Lite and coprocessor inputs 1.5 ps further. Only the repair
sees these margins, and the constraint files are unchanged.

15.5 Revision 3
---------------

The function of revision 3 is given in section 12. The change is a script
on the base's routed top and is rebuilt by make.

* The gate change is copied from a second synthesis of revision 3's RTL that
  may use only the gate kinds of a spare group. A changed register input
  whose new values are its released values joined with one routed net (or
  the AND of two) takes one OR gate, made of spares, in place of a copied
  cone. A net whose values are the complement of a routed net's is taken
  behind one inverter.
* Each gate takes the free spare that adds the least wire, counted from the
  placed pins of its nets. An AOI22 may stand in for a NOR2 (inputs joined
  in pairs) or a NAND2, an OAI22 for a NAND2 (the other inputs tied low),
  and a NAND2 or NOR2 with joined inputs for an inverter. A net of the change whose loads lie more than 50 um from
  its driver gets a spare buffer half way.
* No cell is added, removed, moved or resized, and fill stays. Every other
  net is held while the router runs, apart from signal nets with M1 to M3
  wires over a used spare. The change's nets are routed on M2 to M5, so no
  wire reaches the trunk's layers M6 and M7.
* The timing stage runs as a report. It fails wherever the timing ECO stage
  would add or resize a cell, at its margins of 10 ps setup and 5 ps hold in
  both modes at both corners, or on any slew, capacitance or fanout limit.

15.6 Goals
----------

The goals of the three new configurations are listed in the table below.
They were set before the first sign-off and come on top of the grade's
limits.

============================  ==================  =============================================
Figure                        Goal                Reason
============================  ==================  =============================================
Base slice cell area          5,172 um2           the grade's slice goal
Base top cell area            4,873 um2           the grade's top goal
Base top power (TT)           345 mW              the grade's bound
Base top hold slack           at least 6 ps       room for the metal-only change
Revision 3 cells changed      0 added, removed,   a metal-only change
                              resized or moved
Revision 3 nets rerouted      80                  about 60 from the patch, with room
Revision 3 power (TT)         345 mW              the grade's bound
============================  ==================  =============================================

Each configuration has a planted fault of its own. The base at each level
with the spare groups of one region taken out must fail the own spare
check, and revision 3 with one new cell in place of a spare must fail
sign-off's frozen check.
