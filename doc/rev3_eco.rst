===================================
Holme-LCF revision 3 metal-only ECO
===================================

Revision 3 of the fabric changes the write responses and the ID value in
the AXI4-Lite registers (``axi_regs``) and nothing else. A write to a
read-only register (ID or any mapped COUNT word) answers SLVERR and is
still ignored, so a write answers OKAY only at CTRL, STATUS and
COUNT_CLEAR, and the ID register reads ``0x4C434603``. The map and the
response rules of every revision are given in the Holme-LCF interface,
sections 5.1 and 5.2.

The change is made in metal alone, on the routed and signed-off top of the
1 GHz grade's base, whose base layers carry spare cells (Holme-LCF
specification, section 15). No cell is added, removed, moved or resized,
the fill stays, and the wires of the clock trunk and H-tree on M6 and M7
do not move. The slice is not touched. Figures in this document come from
run 072, on the base as the repository builds it, unless a run is named.

1. Sources
==========

The RTL and testbench changes are patches in ``eco/rev3/``. Make copies
revision 2's patched sources into ``build/rev3_src`` and applies them there
in order, so ``rtl/``, the locked bench and revision 2's patches stay as
they are. The patches are listed in the table below.

============================  ===================================================
Patch                         Change
============================  ===================================================
``01_write_errors.patch``     ``write_error`` loads SLVERR for every write
                              outside CTRL, STATUS and COUNT_CLEAR
``02_id_revision.patch``      ID value ``0x4C434603``
``03_bench.patch``            Fabric testbench: ID value, revision 3's write
                              responses in every run, new run ``axi_read_only``
``04_xprop.patch``            Four-state check: ID value, revision 3's write
                              responses, writes to ID and two COUNT words
============================  ===================================================

Revision 3 adds no register. ``write_error`` keeps its name, its reset and
its load when a write is issued, and only the value that it loads changes,
to the word address test ``word[9:2] == 0 && word[1:0] != 0``. The
reference model has no part that models the AXI4-Lite registers, so it
needs no patch; the bench package holds the response rule.

2. Gate change
==============

2.1 Derivation
--------------

The gate change is derived as for revision 2 (Holme-LCF revision 2
functional ECO, section 2.2), by a functional match of a new synthesis with
the base's routed netlist on 16,384 random patterns, with four differences.

* The new synthesis may use only the gate kinds that a spare group holds
  (inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2 and the ties), so that
  every copied gate has a spare to take its place. Equivalence is proved
  against the usual synthesis of revision 3.
* Spares are no source and no match, and no released gate is removed.
* Where a changed register input's new values are its released net's
  values joined by OR with those of one routed net, or with the AND of two,
  the change is that one OR, made of spares, and the released cone stays
  as it drives. Where a net's values are the complement of a routed net's,
  the copy stops there behind one inverter.
* The patch reads no output port's net, because the ports' pins lie on M6.

The two changed endpoints and their patches are listed in the table below.
The first derivation, without the joins, copied 64 gates, most of them the
read multiplexer of ``axi_rdata[0]`` rebuilt in spare kinds.

==========================  ==========================================  =====
Endpoint                    Change                                      Gates
==========================  ==========================================  =====
``axi_rdata[0]`` D          released value OR (``_03823_`` AND          2
                            ``_11447_``), the read of word 0: one
                            AOI22 and an inverter
``write_error`` D           released value OR the refused writes to     8
                            ID and the COUNT words, a cone of six
                            NAND2 and NOR2, and a NOR2 and an
                            inverter for the OR
==========================  ==========================================  =====

2.2 Spares
----------

Each gate takes the free spare that adds the least wire, counted as the sum
of its distances to the centres of the placed pins on each of its nets, the
spares already wired included. An AOI22 may stand in for a NOR2 with its
inputs joined in pairs, or for a NAND2 with one pair left tied low, an
OAI22 for a NAND2 with one input of each pair left tied low, and a NAND2 or
NOR2 with joined inputs for an inverter; a spare of the gate's own kind is
preferred by 1 um. The tie-high stays unused, because sign-off counts a
cell that had no connection in the base as added. A net of the change whose loads lie more than
50 um from its driver gets a spare buffer half way, and a kept net whose
nearest tap lies more than 50 um from its new pins feeds them through the
spare buffer nearest that tap (section 3.1). The spares used are
listed in the table below, with their distance from the centre of their
gate's placed neighbours (anchor) and from the centre of the whole change
(cone).

=========  ========================  ===================  =========  ==========
Gate       Function                  Spare                Anchor um  Cone um
=========  ========================  ===================  =========  ==========
rev3_0     AOI22                     ``spare_g22_aoi22``  15.4       6.7
rev3_1     inverter                  ``spare_g22_inv``    2.2        5.7
rev3_2     NOR2                      ``spare_g23_nor2``   17.9       24.4
rev3_3     NAND2                     ``spare_g22_oai22``  89.4       6.8
rev3_4     NAND2                     ``spare_g22_nand2``  3.9        6.2
rev3_5     NOR2                      ``spare_g17_aoi22``  16.1       69.9
rev3_6     NOR2                      ``spare_g17_nor2``   15.0       69.9
rev3_7     NOR2                      ``spare_g22_nor2``   6.8        6.4
rev3_8     NOR2                      ``spare_g23_aoi22``  10.8       24.7
rev3_9     inverter                  ``spare_g23_inv``    9.9        23.7
rev3_r0    buffer on ``rev3_n5``     ``spare_g22_buf``    35.0       -
=========  ========================  ===================  =========  ==========

For the buffer, the distance is from the point half way along the
repeated net. Three groups give the ten gates and the buffer. The
figures are those of run 072, on the base that the repository builds;
``build/lcf_fabric_1ghz_rev3/reports/rev3_spares.rpt`` lists them for any
build.

3. Layout
=========

3.1 Netlist edit
----------------

``flow/lcf_fabric/rev3_eco.tcl`` reads the base's final database, applies
the patch onto the spares and starts incremental global routing. A net that
lost a pin (the two changed register inputs, the spares' tie nets and the
repeated net) has its wires destroyed, unless it has wires on M6 or above.
Such a net keeps its wire, cut back path by path from the lost pins to the
nearest part that still joins one of its pins or its wires on M6 and above
(``cut_back_wire`` in ``rev3_procs.tcl``), and the stage fails if a kept
path still touches a lost pin. A net that only gained the pins of used
spares, or whose wire was cut back, keeps its wires, on M6 and M7 too, and
its new pins move to a branch net, which ends on a tap: a pin drawn on one
of the kept net's M2 or M3 wires, the nearest first, else on M4. Where that
tap lies more than 50 um from the new pins, the free spare buffer nearest
the tap takes the new pins on a net of its own, and the branch ends on the
buffer's input, so that the kept net's driver sees a short branch. A
gaining net with no wire on M6 or above and under 2 um of wire on M2 to M4
offers no tap that the router can enter, and is routed whole, as a net that
lost a pin. The touched nets get new guides on M2 to M5 (``5_1_edit.odb``).
In run 072 five nets keep their wires this way, none of them through a
buffer, and three short ones are routed whole. The stage fails if any cell
was added, removed, resized or moved.

3.2 Routing
-----------

``flow/lcf_fabric/rev3_route.tcl`` holds every net of the top but the
touched ones as a special net, with its shapes copied as special wires, and
frees only signal nets with M1 to M3 wires over a used spare that have no
wire on M6 or M7. Clock nets are always held. The router then routes on M2
to M5 alone. Where it finds no way into a tap, every branch moves on to its
next tap and routing starts again. Shorts and end-of-line keep-outs between
a branch and its own kept net end with the join, which makes them one net.
Any other violation between the two would stay, so that branch loses its
wire, moves on to its next tap and is routed again. Each routed branch then
joins its kept net and the pins go back, and every held net gets its own
wire back. A branch's paths are appended in an order in which each starts
at a point that the wire already holds, a path being walked backwards
where only its end does, because an extraction reads a wire path by path
and leaves a path that starts elsewhere apart from the net (sign-off found
``_11447_`` with partial parasitics in run 072 before this order).

The router's check must then be clean but for the point overlaps where a
branch meets its kept net, which it lists as overlaps of zero area on that
net alone, and the ends of a cut-back net's wires that lead to no pin,
which it lists as dead ends on that net alone. They are written to
``rev3_route_junctions.rpt`` (two in run 072) and
``rev3_route_dead_ends.rpt`` (none in run 072; 18 on the base of run 070,
where the net into ``write_error`` was cut back under its M6 and M7 wires)
and judged by sign-off's DRC and LVS. The stage also fails if any
touched, freed or kept net has different wires on M6 or above than in the
base. In run 072, 41,414 nets were held and 4 freed over the used spares.
Three times the router found no way into a tap, so every branch moved on
three times (the branch of ``_03823_`` to an M2 tap 30.6 um from its new
pin). The routing then had 8 violations, seven between branches and their
kept nets and one corner spacing between the branch of ``_11447_`` and the
net ``_13250_``, and after the joins the router's check listed the two
junction overlaps alone.

3.3 Timing, fill and GDS
------------------------

A metal-only change may add no cell, so the timing stage
(``flow/lcf_fabric/rev3_timing.tcl``) repairs nothing. It reads the routed
edit in both modes at both corners, as the timing ECO stage does, and fails
where that stage would add or resize a cell: a slack under its margins of
10 ps setup and 5 ps hold, or a slew, capacitance or fanout limit broken.
The hold reserve of the base is the change's to spend, so this stage reads
the constraints as they stand. The final stage then checks the fill, writes
the database, netlist and parasitics, and the GDS is merged with the base
slice's.

4. What stays frozen
====================

Sign-off compares revision 3's final layout with the base's. The kinds of
the comparison are listed in the table below.

=============  ======  ==========================================================
Kind           Kept    Reason
=============  ======  ==========================================================
base_layers    yes     Every cell and filler in its place: a metal-only change
clock_tree     yes     The clock network's cells, places and sinks
ports, pins    yes
pin_order      yes
outline        yes
layers         yes     M6, V6 and M7, where the trunk and H-tree run
=============  ======  ==========================================================

``make rev3-masks`` compares the two GDS files layer by layer, flat, and
every subcell by name. The masks that changed are listed in the table
below (run 072); every other layer and all 192 subcells are unchanged,
and the check fails on any change outside M1 to M5 and V0 to V4. M1 holds
10 more shapes, each drawn over an existing one, so its mask does not
change.

=========  ============  =================  ========================
Mask       GDS layer     Changed polygons   Changed area (um2)
=========  ============  =================  ========================
M2         20/0          56                 0.502
V1         21/0          60                 0.019
V2         25/0          64                 0.021
M3         30/0          47                 1.506
V3         35/0          32                 0.014
M4         40/0          21                 4.179
V4         45/0          10                 0.006
M5         50/0          5                  4.825
=========  ============  =================  ========================

A chip built on the base would need eight new masks, M2 to M5 and V1 to V4.

5. Timing
=========

Sign-off's worst slacks of the base and of revision 3, both from run 072,
are listed in the table below (ps). The change's paths start and end in
the AXI4-Lite registers on cfg_clk, at half the core clock's frequency,
and the hold reserve of the base stays whole.

=======================  ==============  ==============
Mode and corner          Base            Revision 3
=======================  ==============  ==============
func SS setup / hold     +10.0 / +31.3   +10.0 / +31.3
func FF setup / hold     +200.1 / +7.8   +200.1 / +7.8
shift SS hold            +21.6           +21.6
shift FF hold            +8.8            +8.8
Flat timing, func SS     +5.5            +5.5
setup (own check)
=======================  ==============  ==============

The worst setup path of both lies outside the change, from the
coprocessor input ``cop_rsp_id[6]`` into the response crossbar's skid
buffer of port 0. The timing report stage read no slew, capacitance or
fanout miss on revision 3 (+15.1 ps setup at SS and +9.0 ps hold at FF,
the figures of the router's extraction). Sign-off counts 25 nets rerouted,
against 14 in the change report, and no cell added, removed, resized or
moved.
