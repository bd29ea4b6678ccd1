=====================================
Holme-LCF revision 2 functional ECO
=====================================

Revision 2 of the fabric changes two things in the AXI4-Lite registers
(``axi_regs``) and nothing else in the function. An access to an unmapped
word address answers SLVERR, and the ID register reads ``0x4C434602``. The
register map and the response rules of both revisions are given in the
Holme-LCF interface, sections 5.1 and 5.2. The slice is not touched.

The change is made as a functional ECO on the routed and signed-off database
of release 1.0. The released RTL, testbench and scripts stay as they are, so
make still rebuilds release 1.0 byte for byte, and revision 2 is built on top
of it. Figures in this document come from the layout of run 058 (release
1.1), unless a run is named.

1. Sources
==========

The RTL and testbench changes are patches in ``eco/``, one per purpose,
each opening with a short header. Make copies the released RTL, testbench
and model into ``build/rev2_src`` and applies the patches there in order.
The patches are listed in the table below.

============================  ===============================================
Patch                         Change
============================  ===============================================
``01_decode_errors.patch``    SLVERR on unmapped reads and writes, two new
                              response registers
``02_id_revision.patch``      ID value ``0x4C434602``
``03_bench.patch``            Fabric testbench: ID value, revision 2
                              responses in every run, new run ``axi_map``
``04_xprop.patch``            Four-state check: ID value, both response codes
                              watched on every cycle, six unmapped words
============================  ===============================================

2. Gate change
==============

2.1 Registers
-------------

The patched RTL adds two registers and changes the next state of two. Both
new registers are on cfg_clk, load when their response is issued and clear
on a cfg reset, so ``axi_bresp`` and ``axi_rresp`` read OKAY after reset.
A write or a read is issued only when the previous response of its channel
is taken or is being taken, so a code holds while its valid is high.

=========================  ===========  =====================================
Register                   Clock        Next state
=========================  ===========  =====================================
``read_error``             cfg_clk      ``ar_addr`` unmapped, loaded when a
                                        read is issued, cleared by cfg reset
``write_error``            cfg_clk      ``aw_addr`` unmapped, loaded when a
                                        write is issued, cleared by cfg reset
``axi_rdata[0]``, ``[1]``  read gate    ID value bits change at word 0
=========================  ===========  =====================================

``axi_bresp[1]`` and ``axi_rresp[1]`` were tied low in release 1.0, through
the port buffers that the flow adds at every output. The new registers drive
those port buffers instead, through an inverter each, since the registers
have only an inverted output. Bit 0 of both responses stays tied low.

2.2 Derivation
--------------

The gate change is derived from a synthesis of the patched RTL, made with the
released synthesis script and settings. Synthesis does not keep the structure
of unchanged logic from one run to the next (a first structural match found
3,081 changed endpoints), so the new synthesis is matched with the released
routed netlist by function. Every net of both is simulated on one set of
16,384 random patterns at the register outputs, macro outputs and input
ports, a source having the same values in both where it has the same name.
A register, clock-gate or macro input, or an output port, whose values
differ is a changed endpoint. Its cone in the new synthesis is copied gate
by gate until it reaches a net whose values some released net has, and that
released net is used. Released gates that drive nothing afterwards are
removed, except those whose net a copied gate reads. The random match only
decides where a copy stops. The sign-off equivalence check proves the edited
netlist against the new synthesis, register by register.

``scripts/eco_patch.py`` writes the result as a list of database commands on
named instances and nets (``build/lcf_fabric_rev2/eco_netlist.tcl``). For
revision 2 it finds the four changed endpoints expected (``axi_bresp[1]``,
``axi_rresp[1]``, ``axi_rdata[0]`` and ``axi_rdata[1]``) and the two new
registers, and gives 23 cells to add and 8 released gates to remove (the
old ID cones of ``axi_rdata[1:0]`` and one tie cell).

3. Layout
=========

3.1 Netlist edit
----------------

The ECO script (``flow/lcf_fabric/rev2_eco.tcl``) reads the released final
database, lists and removes the filler cells, and applies the netlist
patch. The two new registers become ``SDFHx1`` scan flops like every other
register. Each takes the clock net of a released register on the same clock
whose name is closest to its own, so no clock buffer is added and the tree is
not rebuilt. Both take the cfg_clk leaf net of ``w_held`` and its scan
enable.

Each new register is stitched into the chain of that neighbour, directly
after it. Both follow ``w_held``, so one of the top's eight chains grows by
two flops, and ``axi_wready`` takes its scan input from ``read_error``. The
chains keep their scan-in and scan-out ports.

3.2 Placement and routing
-------------------------

Every released cell is locked, and the new cells are legalized inside a
window around the register block, the bounding box of the ``u_axi_regs``
registers grown by 10 um and cut at the core (1.08 to 52.55 um in x and
1.08 to 183.34 um in y in run 073). A new register starts at its chain
neighbour. A new gate starts at the centre of the pins it connects to and
is then moved, four times over all new gates, to the median of the ends of
its nets' spans, which gives its nets the shortest half-perimeter. The
centre alone weighs a net by its pin count. On the fabric of release 1.6 it
placed six gates east of the block, beyond the pair of M5 straps at x =
46.2 to 46.5 um, whose via stacks at every rail leave few horizontal tracks
beside the block's densest registers. 14 touched nets crossed the straps
there (half-perimeter of the touched nets 2,073 um, run 072), against 8
with the median (1,689 um, run 073). The script fails if a cell lands
outside the window.

Global routing runs incrementally in the same stage. The wires of the 73
nets whose pins changed are destroyed there, and those nets get new guides
(``5_1_edit.odb``).

Detailed routing is a stage of its own (``flow/lcf_fabric/rev2_route.tcl``).
Left to itself, the router rips up and reroutes released neighbours of the
touched nets to clear the violations of their first routes (785 nets in all
in run 054). The stage therefore holds the neighbours. Every released net
with a wire inside the bounding box of the touched nets' cells and ports,
grown by 10 um, is made a special net while the router runs, with its
shapes copied as special wires, so the router treats it as fixed metal. A
net with a shape on M1 to M3 over a new cell is left free, because fixed
metal there shuts in the new cell's pins. The router then routes the touched
nets. After each round, a held net that a violation names is freed for the
next round, and so is a held net whose wire crosses a violation between
free nets, since the router cannot move held metal. A violation that stays
from the round before also frees the held nets within 0.5 um of it. Once a
round frees no held net and leaves as many violations, the reach grows by
1 um a round, to at most 5 um, for a violation within 2 um of an earlier
one. There are up to twenty rounds. Afterwards every held net gets its own
wire back, and the stage fails on any violation left in the router's
check.

In run 058, 15,000 released nets were held and 92 left free over the new
cells, and the first round ended with no violation. The router rerouted the
51 nets with changed pins and 57 of the free ones. On the fabric of release
1.6 the gates placed at the centre of their pins (run 072) left 22
violations in the west block after the first round, 14 of them shorts, and
the seventeenth none, with 830 held nets freed and 795 nets rerouted in
all. With the median (run 073), 14,825 nets were held and 65 left free over
the new cells, the first round left one violation and the fifth none, 160
held nets were freed, and the routing stage rerouted 159 nets, 196 with the
timing ECO's.

3.3 Timing ECO, fill and GDS
----------------------------

The routed timing ECO of release 1.0 then runs on the extracted database,
in both modes at both corners, with the same margins (10 ps of setup and
5 ps of hold). On the revision 2 database every scene meets both margins
before repair (setup +18.1 ps at SS, hold +11.7 ps at FF), so nothing is
repaired and nothing is routed again. The routed repair, run with nothing to
repair, rerouted 44 nets with a non-default rule in run 056, nearly all
clock nets, whose wires near their pins it rewrites at the default width.
On the fabric of release 1.6 the new ``write_error`` register read -23.6
ps of hold in shift mode at SS before repair in run 072, and the repair
added one hold buffer. With its data gate placed nearer to it in run 073 it
read -46.1 ps, and the repair added two (+8.9 ps after repair). The released cells stay locked from the edit to the
refill, since this repair's legalization had moved a tie cell and the
buffer behind it nearer to their port.
The released fillers are put back by name where no new cell covers them
(105 are covered), the gaps are filled with new fillers, and the GDS is
merged with the slice's released GDS.

``scripts/eco_report.py`` compares the two final DEFs and lists every cell
added, removed, resized and moved and every net rerouted
(``build/lcf_fabric_rev2/reports/eco_changes.rpt``).

4. What stays frozen
====================

The revision 2 sign-off compares its final layout with the released one.
The comparison does not count filler cells. The kinds of the comparison are
listed in the table below.

=============  ======  ==========================================================
Kind           Kept    Reason or exception
=============  ======  ==========================================================
ports          yes
pins           yes
pin_order      yes
outline        yes
clock_tree     yes     Except the two new registers, new sinks on a released
                       cfg_clk leaf net
placement      yes     Except the 8 removed gates
logic          yes     Except the cones of ``read_error``, ``write_error``,
                       ``axi_rdata[1:0]`` and the two response ports, and the
                       scan input of ``axi_wready``
netlist        no      Cells and connections are added and removed
base_layers    no      New cells and their wires are on the base layers
=============  ======  ==========================================================

The slice's views that revision 2 reads are the released files.

5. Goals
========

The goals of the revision 2 sign-off were set from the netlist patch before
its first run and are not loosened. They are listed in the table below with
the figures of runs 054, 056 and 058 on release 1.0's fabric and of run 073
on release 1.6's.

==================  =====  =======  =======  =======  =======  =====================================
Figure              Bound  Run 054  Run 056  Run 058  Run 073  Basis
==================  =====  =======  =======  =======  =======  =====================================
cells_added         400    23       23       23       26       23 cells, and about 300 smaller
                                                               fillers in case the comparison
                                                               counted fill
cells_removed       200    8        8        8        6        8 gates, and about 110 fillers
cells_resized       10     0        0        0        0        Drivers that the new loads might need
cells_moved         0      0        0        0        0        Released cells are locked
nets_rerouted       400    785      173      131      222      The 282 nets that the first patch
                                                               touched, and neighbours
==================  =====  =======  =======  =======  =======  =====================================

Run 054 missed ``nets_rerouted``. The router rerouted 712 released nets
whose pins did not change, to clear the violations that the first routes of
the 73 touched nets made. Run 053 tried four other ways without reaching
the goal with no violation left. Holding every
neighbour as a special net except those over a new cell (section 3.2) took
the figure to 173 in run 056, and skipping the routed repair when there is
nothing to repair (section 3.3) to 131 in run 058. The sign-off comparison
counts about 20 nets more than the change report, which gives 763, 152 and
108 for the three runs. On release 1.6's fabric the figure was 819 in run 072 and is
222 in run 073 (196 by the change report), after the placement rule of
section 3.2.

6. Verification
===============

The revision 2 bench is the released fabric bench with the bench patch
applied, so its latency checks are unchanged. Every run checks the revision
2 response of each access, and a monitor fails a run where a response code
changes while its response waits. The run ``axi_map`` writes and reads every
word from 0x000 to 0x1FC and 16 more addresses above the map or with the low
address bits set, and checks both response codes, the read data and that an
unmapped write changes nothing. It also covers a write and a read of one
unmapped address in one cycle, partial writes, held responses with the next
address accepted meanwhile, accesses inside a core reset, and a cfg reset
with both responses waiting. Run against the revision 1 RTL it fails (205
failures, the first an unmapped write answered OKAY).

The four-state check runs on the patched RTL with the patched check
(``make xprop-rev2``). It watches ``axi_bresp`` and ``axi_rresp`` on every
cycle after reset beside the other control outputs, and writes and reads six
unmapped words (``0x118`` and ``0x11C`` of the first and the last slice,
``0x200`` and ``0xFFC``), each of which must answer SLVERR with read data 0,
while every mapped access must answer OKAY. Its bad case
(``make test-xprop-rev2``) removes the reset of ``read_error`` and must fail
on ``axi_rresp``. That register is unknown for only four checked cycles
there, until the first read loads it. A write that gets no answer fails the
run through the simulator's error status but is not counted in the check's
own summary line.

The planted fault ``id_revision_left_out`` builds the ECO database without
the ID patch, on the same released database, and equivalence must fail on
it. ``scan_link_cut`` breaks one chain link of the revision 2 netlist, and
the scan shift check must fail. The project's own checks (scan shift, flat
timing in every mode, insertion and skew, SLVT share, summed IR drop) run on
the revision 2 layout with ``make own-checks-rev2``.
