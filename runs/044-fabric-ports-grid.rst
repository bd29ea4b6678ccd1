=====================================================
044 Fabric port buffers, strap grid and shift hold
=====================================================

The fabric's whole sign-off run 036 left, besides the slice's engine-input
hold (run 043), four misses that belong to the top's layout: no port
buffers at 4,728 pins, shift-mode hold of -22.8 ps at SS, and static IR
drop of 2.70% (VDD) and 2.43% (VSS) against the top's 2.0% share. This run
rebuilt the top from synthesis to GDS on the new slice views in five
attempts, of which the first four failed in routing.

1. Changes
==========

Port buffers. ``buffer_ports`` now buffers every switching input and
output (2,236 input and 2,977 output buffers, ``BUFx4``). An engine port's
buffer needs a row between the die edge and its slice, where run 036 had
none (the slice stood 2.0 um from the edge, inside the core margin and
halo). The engine edge moves to 4.2 um: 1.08 um of core margin, four rows
and the 2.0 um halo. The band shrinks from 82.94 to 78.54 um. The engine
nets on both sides of each buffer stay out of repair, as before.

Shift hold. In shift mode the bypass mux clocks the cfg_clk registers
from core_clk about 90 ps after their core_clk neighbours, while the tree
stage repairs hold only against the divided clock. A stage between the
tree and routing now reads the shift constraints and repairs hold alone:

.. code-block:: text

   shift mode, before repair
   worst slack min -21.82
   [INFO RSZ-0046] Found 87 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 200 hold buffers.
   shift mode, after repair
   worst slack min 10.02

Grid. In run 036 each rail had one M8 and one M9 strap (1.6 um) under
each 40 um row of bumps, so the current of a slice crossed up to 20 um of
M7 (0.544 um) and of those straps to reach a bump, at 0.40 ohm a square.
M8 and M9 carry no signals, so they are now filled with 1.6 um straps,
VDD and VSS alternating every 4 um. The bumps of one rail are offset by
20 um from the other's, and 20 um is an odd number of half pitches, so
every bump still lands on a crossing of its own rail.

2. Routing attempts
===================

The table below lists the attempts. Each failing one was stopped at the
stage named and diagnosed from the congestion report or the router's
violation markers before the next was started.

===  ===========================================  ========  ============================================
No.  Settings                                     Placed    Result
                                                  (ps, SS)
===  ===========================================  ========  ============================================
1    Edge 5.4 um (8 rows), band 76.14 um, west    +44.3     Global route overflow at the band's corners
     block 45 um, density 0.45                              beside slices 0 and 4: 822 nets must cross
                                                            the row end above the band, 724 tracks
2    As 1, soft blockages over the row ends,      -1.8      Global route overflow along x = 50 to 70 um
     west block 60 um                                       over the band's height (3,946 gcells,
                                                            horizontal), at the west region's edge
3    Edge 4.2 um (4 rows), band 78.54 um, west    ..        Global route clean. Detailed route stalled:
     block 45 um, soft blockages, density 0.45              8,278, 6,953, 7,853, 2,132, 1,323, 1,219,
                                                            1,108, 1,398 violations, all in the band's
                                                            west 50 um, where cells stood at 0.65 to
                                                            0.75 of the row area
4    As 3, density 0.30                           +31.6     Detailed route stalled at 114 to 148
                                                            violations, all at x = 40 to 50 um,
                                                            y = 120 to 160 um, M2 and M4 shorts and
                                                            spacing beside the M5 strap at x = 46.28 um
5    As 4, one site of padding each side of       +50.9     Routed with no violation
     every cell
===  ===========================================  ========  ============================================

The west block (clock root, AXI4-Lite registers and the 48 event
counters) holds the densest logic of the band, and its registers press
against the east edge of their region, towards the slices that feed the
counters. Attempt 4's placement had 0.35 to 0.45 of the row area there,
which the router could not finish on M2 beside the power vias. One free
site each side of each cell left room for pin access.

3. Results
==========

The flow's own figures of attempt 5 are listed in the table below against
run 034, the routed top that run 036 signed off.

=================================  ============  ============
Figure (flow, estimated RC)        Run 034       Run 044
=================================  ============  ============
Setup, SS (ps)                     +79.3         +17.5
Hold, SS (ps)                      -5.1          +22.9
Hold, FF (ps)                      -19.7         +9.9
Hold, FF, total negative (ps)      -6,004        0
Router violations                  0             0
Cell area (um2)                    4,295.6       4,942.6
=================================  ============  ============

Run 034's hold misses were those at the slices' engine inputs, which the
flow left to the slice. The clock tree's report gives the top's 4,844
registers from 482.1 to 522.1 ps and the slices' registers from 474.2 to
519.2 ps at SS. The picture (``044-fabric-ports-grid.png``) shows the
routed top. The sign-off of this layout is run 045.

4. Not checked here
===================

The shift-hold stage repairs under the shift constraints only. Its hold
buffers are timed in functional mode again by the routing stage, which
repairs setup and hold there, and by sign-off. The flow does not measure
the IR drop of the new grid; sign-off does (run 045).
