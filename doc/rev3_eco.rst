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
run 069, on the base as the repository builds it, unless a run is named.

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
                            ``_11389_``), the read of word 0: one
                            AOI22 and an inverter
``write_error`` D           released value OR the refused writes to     9
                            ID and the COUNT words, a cone of seven
                            NAND2, NOR2 and inverters, and a NOR2 and
                            an inverter for the OR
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
rev3_0     AOI22                     ``spare_g35_aoi22``  13.4       49.5
rev3_1     inverter                  ``spare_g35_inv``    6.2        49.2
rev3_2     NOR2                      ``spare_g32_nor2``   15.8       55.8
rev3_3     NAND2                     ``spare_g35_oai22``  99.6       49.3
rev3_4     NAND2                     ``spare_g35_nand2``  12.9       49.3
rev3_5     NOR2                      ``spare_g01_aoi22``  46.0       88.7
rev3_6     inverter                  ``spare_g01_inv``    21.2       88.6
rev3_7     NOR2                      ``spare_g01_nor2``   18.2       88.8
rev3_8     NOR2                      ``spare_g35_nor2``   18.8       49.4
rev3_9     NOR2                      ``spare_g32_aoi22``  16.6       55.9
rev3_10    inverter                  ``spare_g32_inv``    15.7       55.5
rev3_r0    buffer on ``rev3_n5``     ``spare_g16_buf``    18.6       -
rev3_r1    buffer on ``_17029_``     ``spare_g00_buf``    9.3        -
=========  ========================  ===================  =========  ==========

For the two buffers, the distance is from the point half way along the
repeated net and from the tap. Three groups give the eleven gates and two
more the buffers. The cone reads decode nets near the
west block's lower end (group g01, at the die's south edge) and ends at the
registers near y = 130 um (groups g32 and g35), 138 um apart, which the
spare buffer of group g16 bridges. The NAND2 of ``rev3_3`` stands on
group g35 and reads ``_17029_``, whose nearest wire runs 133 um away by the
south edge. Its branch alone gave the OAI22's input 321.8 ps of slew
against the 320 ps limit on the base that a fresh clone builds (run 069),
so the spare buffer of group g00, 9.3 um from that wire, now drives it. A first mapping that took each gate's
nearest spare of its own kind spread the cone over six groups and read
-996 ps of setup at ``write_error``; the cost by added wire and the
stand-ins brought it to -93.5 ps, and the repeater to a pass.

3. Layout
=========

3.1 Netlist edit
----------------

``flow/lcf_fabric/rev3_eco.tcl`` reads the base's final database, applies
the patch onto the spares and starts incremental global routing. A net that
lost a pin (the two changed register inputs, the spares' tie nets and the
repeated net) has its wires destroyed. A net that only gained the pins of
used spares keeps its wires, on M6 and M7 too, and its new pins move to a
branch net, which ends on a tap: a pin drawn on one of the kept net's M2 or
M3 wires, the nearest first, else on M4. Where that tap lies more than 50
um from the new pins, the free spare buffer nearest the tap takes the new
pins on a net of its own, and the branch ends on the buffer's input, so
that the kept net's driver sees a short branch. The touched nets get new
guides on M2 to M5 (``5_1_edit.odb``). Eight nets keep their wires this way
in run 069, one of them through a buffer. The stage fails if any cell was
added, removed, resized or moved.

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
wire back.

The router's check must then be clean but for the point overlaps where a
branch meets its kept net, which it lists as overlaps of zero area on that
net alone. They are written to ``rev3_route_junctions.rpt`` (four in run
069) and judged by sign-off's DRC and LVS. The stage also fails if any
touched, freed or kept net has different wires on M6 or above than in the
base. In run 069, 40,402 nets were held and 9 freed over the used spares.
The first routing left a cut spacing on V3 between the branch of
``_17030_`` and its kept net's via beside the tap, which the join would
have kept, so that branch moved from its M3 tap to an M2 tap of the same
distance (18.3 um) and was routed again. The routing then had no violation
but the 14 between branches and their kept nets.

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
below; every other layer and all 194 subcells are unchanged, and the check
fails on any change outside M1 to M5 and V0 to V4. M1 holds 13 more shapes,
each drawn over an existing one, so its mask does not change.

=========  ============  =================  ========================
Mask       GDS layer     Changed polygons   Changed area (um2)
=========  ============  =================  ========================
M2         20/0          58                 0.639
V1         21/0          79                 0.026
V2         25/0          74                 0.024
M3         30/0          67                 2.779
V3         35/0          60                 0.026
M4         40/0          48                 6.954
V4         45/0          38                 0.022
M5         50/0          19                 4.414
=========  ============  =================  ========================

A chip built on the base would need eight new masks, M2 to M5 and V1 to V4.

5. Timing
=========

Sign-off's worst slacks of the base and of revision 3, both from run 069,
are listed in the table below (ps). The change's paths start and end in
the AXI4-Lite registers on cfg_clk, at half the core clock's frequency,
and the hold reserve of the base stays whole.

=======================  ==============  ==============
Mode and corner          Base            Revision 3
=======================  ==============  ==============
func SS setup / hold     +47.6 / +28.4   +49.4 / +28.4
func FF setup / hold     +207.0 / +10.9  +207.0 / +10.9
shift SS hold            +25.0           +26.5
shift FF hold            +10.9           +10.9
Flat timing, func SS     +47.8           +46.1
setup (own check)
=======================  ==============  ==============

The worst setup path of both lies outside the change, from the
coprocessor input ``cop_rsp_id[11]`` into the response crossbar's skid
buffer of port 1. It reads 1.8 ps more in revision 3, for a reason that
was not traced. The timing report stage read no slew, capacitance or
fanout miss on revision 3 once the far tap of ``_17029_`` was buffered.
