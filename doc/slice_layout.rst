============
Slice layout
============

The slice ``lcf_slice`` is hardened once and placed eight times in the
fabric. Its outline, macros, pins and power grid are set by the scripts in
``flow/lcf_slice``, which find every macro and pin by query.

1. Outline
==========

The outline is 2340 sites by 360 rows, 126.36 x 97.20 um (aspect 1.30), with
the core on the die edge. It was sized at RTL freeze for the specification's
53% utilization (cells, taps and macros over the core) from the slice at 36
merge entries (run 017), and it is frozen.

Utilization is judged on the placed slice. Placement is the last stage that
CI builds, and it is the last stage at which the outline and the density
target still decide where cells go. The clock tree, hold repair and the
timing ECO add buffers into the free space after that, so the placed figure
must lie within 3 points of the target, and the later figures are reported
beside it. The table below gives the figures of the signed-off slice
(run 072), with standard cells counted without taps and fill.

===============  ==========  ============  =====================
Stage            Cells       Cell area     Utilization
                             (um2)
===============  ==========  ============  =====================
Placed           27,126      4,862         54.5%
Clock tree       29,431      5,109         56.5%
Routed, final    30,709      5,186         57.2%
===============  ==========  ============  =====================

Macros take 1,796 um2 and the 1,383 taps about 40 um2 of the 12,282 um2
core at every stage. The 2.6 points between placement and routing are the
clock tree (444 buffers, and 618 of the 637 clock gates sized up to x2)
and 3,287 hold buffers. The hold repair answers the -100 ps minimum input
delay of the engine inputs, which the slice repairs on the fabric's behalf,
and the SRAM inputs' hold at FF.

The routed slice shows no cost of the 57.2%. Global routing left one gcell
edge one track over its adjusted capacity (vertical tracks, at x = 70.68 to
71.25 um, y = 55.86 to 56.43 um, between the two bank pairs), detailed
routing fell from 2,293 violations in its first pass to none in its
sixth, and the final checks report no routing violation, no antenna
violation and no slew, capacitance or fanout violation (run 072, final
stage reports). Setup at SS holds 65.2 ps and hold at FF 4.4 ps at
sign-off. No report calls for a larger outline.

2. Macros
=========

The kit's memories have all their signal pins on one edge, on M4. The macros
are placed as listed in the table below, each with its pins toward the logic
it serves.

=====================  ======  =====================================  ===========
Instances              Master  Place                                  Pins face
=====================  ======  =====================================  ===========
Banks 2 and 0          128x64  south edge, west of centre (outer,     east
                               inner)
Banks 1 and 3          128x64  south edge, east of centre (inner,     west
                               outer)
Waiter lists 0 and 1   64x28   west edge, north half (0 above 1)      east
Waiter lists 2 and 3   64x28   east edge, north half (3 above 2)      west
=====================  ======  =====================================  ===========

Banks 0 and 2 hold the low half of every beat and banks 1 and 3 the high
half, so each half stays on its own side from the fill pins to the lane
registers. A 6 um channel between the two banks of a side takes the outer
bank's pins. The waiter lists of ports 0 and 3 lie 19.44 um below the north
edge and those of ports 1 and 2 38.88 um below it.

Rows stop 4 um from the pin side of every macro and 2 um from its ends, which
cuts the rows of the bank channels away whole. Their short rows would get no
tap.

3. Pins
=======

Signal pins are on M5. The engine ports take the north edge, port 0 to
port 3 from west to east, each in a quarter of the edge with its request and
response pins together. No pin may lie over a macro, so the south pins share
the stretch between the inner banks as listed below, in order from west to
east and in proportion to their counts.

=======================================================  =======  ==========
Group                                                    Pins     Side
=======================================================  =======  ==========
``scan_en``, ``scan_in``                                 17       west
``miss_*``                                               36       west
``fill_data[63:0]``, ``fill_valid``, ``fill_entry``,     73       west
``fill_beat``
``core_clk``                                             1        centre
``fill_data[127:64]``                                    64       east
``stat_*``, ``ctl_*``, ``core_rst_n``                    11       east
``scan_out``                                             16       east
=======================================================  =======  ==========

``core_clk`` sits on the south edge at x = 63.18 um, the same
point in every copy of the slice.

4. Power grid
=============

The grid runs from M1 to M6 as listed below. The M6 straps are the block's
supply pins, which the fabric joins from M7. The memories' supply pins are M4
bars across their width, joined by the M5 straps that cross them.

=====  ============  ==========  ========  ===================
Layer  Direction     Width (um)  Pitch     Use
=====  ============  ==========  ========  ===================
M1     horizontal    0.018       0.54      rails
M2     horizontal    0.018       0.54      rails
M5     vertical      0.120       5.40      straps
M6     horizontal    0.288       5.40      straps, block pins
=====  ============  ==========  ========  ===================

5. Scan and placement
=====================

Synthesis maps every register to a DFFHQN flop. After the floorplan each one
is replaced by ``SDFHx1`` under the same name, with SE on ``scan_en``. A
first placement gives the flops their places, and they are cut into 16
chains of equal length, four columns by x and four rows by y, each ordered
along bands of 2 um. ``SDFHx1`` has only QN, so every chain inverts at each
stage. A chain is never allowed to end on a synchronizer's first stage.

Placement is then timing-driven at a target density of 0.70, and electrical
repair runs with a fanout limit of 24, which builds the buffer tree of
``scan_en`` among others. Signals are limited to M2 to M6 and the clock to
M4 to M6.
