===========================================
059 Compact derivative, trial global routes
===========================================

The compact derivative's outline (specification section 13.1) was judged
by a placement and an overflow-allowed global route of the band before any
clock tree, with ``make compact-trial``. Each trial placed the derivative
at 535.68 x 267.84 um (6.0 um channels, 6.12 um row ends, 65.04 um band)
from the same synthesis, which is byte-equal to revision 2's. The released
fabric's placement (run 058) was routed the same way for comparison. The
trial script counts the gcell edges over the router's adjusted capacity in
the band's west 140 um and in the rest of the band, and the router's own
summary line says whether any edge is short of real tracks.

1. Trials
=========

The trials are listed in the table below. Setup is the placement stage's
after repair (SS, estimated wires).

=====  ==========================================  ============  =============  =========  ========================================
No.    Band floorplan                              West 140 um   Rest of band   Setup      Router's summary
                                                   (edges,       (edges,        (ps)
                                                   tracks over)  tracks over)
=====  ==========================================  ============  =============  =========  ========================================
Rel.   Release 1.0 at 562.68 x 281.34 um, 14 um     5,100 /       110 /          +30.8      12,298 edges over adjusted capacity,
       strips, counters in the 45 um west block     16,525        142                       all with free tracks
1      As planned: 7 um strips, counters in the    7,865 /       1,015 /        +70.7      5,169 edges short of free tracks,
       45 um west block                            45,598        3,199                     up to 312% near (46.7, 205.2)
2      Counters in a region of their own,          6,654 /       2,742 /        +75.9      26,486 edges short of free tracks,
       x = 24 to 130 um between the strips,        57,024        15,379                    up to 689% near (130.0, 166.4)
       registers only; west block 24 um
3      As 2, with the counters' logic joining      4 /           1,583 /        +19.0      3,579 edges over adjusted capacity,
       their region                                4             4,424                     all with free tracks
=====  ==========================================  ============  =============  =========  ========================================

Trial 1 overflowed where release 1.0 was already crowded, at the west
block's east edge (x = 35 to 58 um over the band's whole height, picture
below, top). The block's region holds registers only, and the placer keeps
other cells out of a region, so the 1,536 counter registers stood inside
it while their adders and the read mux stood east of it. Every counter bit
crosses that edge about three times (its sum back into the register, its
value into the adder and into the read mux), some 4,600 horizontal wires
across 61 um of band. The release's 74.5 um still carried them within the
real tracks; the derivative's 61 um did not.

Trial 2 moved the counters into a larger region of their own, still
registers only. The registers packed against its east edge, drawn by the
event pulses from the slices, with their logic again outside, and the
overflow moved to x = 130 um and grew.

Trial 3 adds to the counters' group every gate reached from a counter's
output through gates alone, up to the next register, port or slice, and
follows no net of more than 64 pins (resets, enables and their trees). 5,977
gates joined the 1,665 registers. The region then filled evenly, the west
end kept 4 edges over the adjusted capacity by one track each, and the
router found no edge short of tracks anywhere. The remaining crowding is at
the east block's west edge (x = 490 um), where the request arbiters and
the response skid buffers meet their logic; it stays within the real
tracks. The east block is left as it is, since its registers' outputs feed
the slice strips' muxes, which such a group would pull east.

.. image:: 059-compact-west-congestion.png
   :width: 500

The picture shows the band's west 160 um (y = 90 to 180 um) in trial 1
(top) and trial 3 (bottom): slices grey, gcell edges over adjusted capacity
red (horizontal) and blue (vertical), brighter where further over.

2. Outline
==========

Trial 3 meets the plan's condition for fixing the outline: no overflow in
the band's west 140 um. The outline therefore stays at the 6.0 um row of
the specification (143,477 um2). The floorplan check passed on trial 3's
placement:

.. code-block:: text

   PASS  channels: row ends and channels, north / south: 6.14 5.93 6.12 5.93 6.12
         / 6.14 5.93 6.12 5.93 6.12 um (limit 12, planned 6.12 and 6.00 +/- 0.25)
   PASS  engine_rows: engine edges 4.176 to 4.224 um from the die edge, at least
         4 rows between the 1.08 um margin and the 2.00 um halo (4 needed)
   PASS  pin_sides: 2128 north, 2128 south, 720 east, 383 west, engine pins on
         their slice pins, core_clk at the southwest corner

The north engine edge keeps 4.176 um, 0.016 um above the four rows' need,
because the slices are snapped to the 0.192 um grid.

3. A narrower outline
=====================

After run 060 had signed the 6.0 um outline off, one trial of trial 3's
floorplan at 5.0 um channels and row ends was made (a settings file outside
the repository that sets ``slice_channel_um`` and ``slice_end_min_um`` to
5.0), while the release run 061 was under way. The die came out at 531.36
x 265.68 um (141,172 um2), with row gaps of 5.38, 5.16, 4.97, 4.97 and
5.45 um. It failed:

.. code-block:: text

   trial: band_west    11 gcell edges over adjusted capacity by     38 tracks
   trial: outside   12962 gcell edges over adjusted capacity by  63034 tracks
   [WARNING GRT-9012] ... 93576 gcell edges short of free tracks ...
   worst slack max -127.62   (eng_req_data[497] to u_slice_2, after repair)

The band itself stayed clean. The overflow lay along the north edge and
over the north slices: rounding the north row to the 0.192 um grid put its
engine edge 4.128 um from the die edge, below the 4.16 um that four rows of
engine port buffers need, and the buffers that did not fit spilled into
the channels and row ends. Snapping the north row down instead of to the
nearest grid point would keep the four rows; that was not tried, and the
outline stays at 6.0 um.

4. Not checked here
===================

The trials stop before the clock tree, so they say nothing of timing after
the tree or of detailed routing. Those follow in run 060.
