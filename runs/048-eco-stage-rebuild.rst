=====================================================
048 Both levels rebuilt through the timing ECO stage
=====================================================

The repair that followed detailed routing in the slice's routing script
moved to a timing ECO stage of its own (``5_2_eco``), and the fabric got the
same stage. The stage reads the routed database, times it in both modes at
SS and FF with the router's extraction, repairs setup, hold and any broken
limit, routes the changed nets incrementally, and lists every cell that it
added, resized, moved or removed. Both levels were rebuilt from synthesis
through the new stage to GDS and views, in a checkout of commit
``74f3c65`` with build folders of their own, and judged by two whole
sign-off runs (slice 10 minutes at ``-j 8``, fabric 71 minutes at ``-j 12``).
No fault was listed yet in that checkout.

Stage reports
=============

The ECO stages reported the tables below (``5_2_eco_summary.txt``, ps).

.. code-block:: text

   lcf_slice   before repair                         after repair
   scene       setup   hold                          setup   hold
   slow         40.0    5.6                           39.9   24.7
   fast        302.6    0.7                          302.5    7.2
   shift_fast 7633.1    0.7                         7633.0    7.2
   added 573, resized 3, moved 0, removed 0

   lcf_fabric  before repair                         after repair
   slow         18.4   19.7                           18.3   31.8
   fast        273.5    9.8                          273.5   11.2
   shift_fast 7556.5   -0.9                         7556.6   11.2
   added 168, resized 9, moved 0, removed 0

The slice's stage does what its routing script did before (574 hold
buffers then, 573 now). The fabric had no repair after routing, and its
stage found a hold miss of 0.9 ps in shift mode at FF, which nothing had
timed after routing, and mended it with 168 hold cells.

A first fabric try let the repair take turns on slew and capacitance:
the repair counted 4,323 pins at or near a limit where the timer counted
none over, and spent 17 rounds of routing on them. The stage now leaves
electrical repair out where no slew, capacitance or fanout limit is broken.

Sign-off
========

The slice passed (SIGNOFF PASS, 29 checks). The fabric passed every check
but the record:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 8.8085e+05, recorded as 9.0381e+05 (within 1.81e+04)
   SIGNOFF FAIL lcf_fabric (not signed off): 29 passed; failed: record

The main figures are compared with runs 043 and 047 in the table below.

==========================  ==========  ==========  ==========  ==========
Figure                      Slice 043   Slice 048   Fabric 047  Fabric 048
==========================  ==========  ==========  ==========  ==========
Setup slack, SS (ps)        +41.5       +42.7       +16.1       +13.6
Hold slack, FF (ps)         +7.2        +7.2        +5.6        +7.7
Synthesized cells           24,487      24,487      18,724      18,652
Placed cells                30,315      30,314      36,918      36,894
Cell area (um2)             5,171.8     5,171.7     4,942.6     4,889.1
Wire length (um)            208,281     208,291     903,807     880,849
Power, TT (mW)              38.0        38.0        308.7       308.7
IR drop, VDD                0.64%       0.64%       1.31%       1.31%
==========================  ==========  ==========  ==========  ==========

Cause of the move
=================

The flow repeats exactly at a fixed thread count: a second build of the
same commit from an empty cache (run 049) gave byte-equal slice DEF and
views and a byte-equal final fabric DEF and netlist. The move
comes from the change itself. With the repair in a session of its own the
slice's hold repair placed one buffer fewer, so the slice's SS view
differs in its last digits. Synthesis of the top reads that view, and its
netlist came out 72 cells smaller. Placement and routing then followed a
different netlist, and the top's wires came out 2.5% shorter. Every other
figure stayed within 2%. The new figures are recorded by the next run.
