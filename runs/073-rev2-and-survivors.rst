======================================
073 Revision 2 routed clean, survivors
======================================

Run 073 laid out revision 2 again on release 1.6's fabric, after the
placement of its new gates was found to cause the shorts that had held its
routing, and signed it off. It also added the slice checks for the four
mutant survivors of run 072 and for the reserved entry's exception, and
signed the three slices off again with them. No other layout changed. All
runs were made in one working build; no release run from a fresh clone was
made.

1. Verdicts
===========

The verdicts are listed below, from each run's last line.

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric_rev2: 31 passed; not applicable: antenna, rebuilt, record

The slices' layouts are those of run 072; their runs differ from run 072's
in the bench and its mutants. The six other tops keep their verdicts of run
072, whose layouts and benches did not change. Revision 2's first run
failed only its goals, on the pending row that the figure no longer
needed:

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row lcf_fabric_rev2:goals:nets_rerouted: remove the row

The row was removed and the run made again on the same layout. Its
frozen check and its figures are listed below. The own checks passed on
revision 2's layout (``make own-checks-rev2``): flat timing +49.4 ps of
setup and +4.5 ps of hold, skew 58.2 ps at SS and 68.1 ps at FF, summed
IR drop 1.90% (VDD) and 1.89% (VSS), and all 136 scan chains shifted.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 6 changes
           note: logic: frozen.except allows 7 changes
   nets_rerouted 222, cells_added 26, cells_removed 6, cells_resized 0, cells_moved 0
   setup_slack_func_SS_ns 0.04993, hold_slack_func_FF_ns 0.000524, hold_slack_shift_FF_ns 0.000903

``make handoff`` wrote the views of the three slices and of revision 2
again and read every SDC file back without a warning. ``make ci`` passed in
the working build, 36 of 36 steps in 1,741 s with revision 2's sign-off
running beside it, and again in 1,101 s after the record's first commit.

2. Revision 2's shorts
======================

In run 072 revision 2's routing left shorts between free nets at x = 44 to
46.7 um in the west block, and they ended only after seventeen rounds that
freed 830 held nets, which took the rerouted nets to 819 against the goal
of 400. The first route of run 073, with the same placement, stalled for
twenty rounds at four shorts in the same place:

.. code-block:: text

   violation type: Short  srcs: net:net1652 net:net9363  bbox = (45.9250, 132.9920) - (46.7390, 133.0240) on Layer M6
   violation type: Short  srcs: net:_12091_ net:net391   bbox = (46.0690, 140.3520) - (46.1870, 140.3840) on Layer M6
   violation type: Short  srcs: net:_12859_ net:net8407  bbox = (46.2130, 135.4560) - (46.4330, 135.4800) on Layer M4
   violation type: Short  srcs: net:_02657_ net:net6621  bbox = (46.3270, 133.7940) - (46.4270, 133.8120) on Layer M2

A query of the layout there found the pair of M5 straps of the band's grid
at x = 46.22 to 46.53 um, with a via stack from the M1 and M2 rails to M5 at
every rail, 1.2 um east of the west block's region, where its registers
stand densest. The M3 and M4 pads of the stacks leave few horizontal tracks
across the straps. The new gates had started at the centre of the pins
they connect to, which weighs a net by its pin count, so a gate on one long
released net (``_11120_``, whose other pins stand at x = 55 to 79 um) was drawn east of the
straps with the gates that share its nets. Six of the 22 new gates stood
at x = 50 to 51 um, and 14 of the 73 touched nets crossed the straps.

Each new gate now moves, four times over all new gates, to the median of
the ends of its nets' spans, which gives its nets the shortest
half-perimeter (``flow/lcf_fabric/rev2_eco.tcl``). The figures before and
after are listed below.

.. code-block:: text

   figure                                   run 072    run 073
   touched nets across the straps           14         8
   half-perimeter of the touched nets       2,073 um   1,689 um
   violations after the first round         22         1
   routing rounds                           17         5
   held nets freed                          830        160
   nets rerouted, change report             795        196
   nets rerouted, sign-off                  819        222
   cells added by the timing ECO            1          2

The timing ECO's two hold buffers stand before the new ``write_error``
register (shift mode at SS), as the one buffer of run 072 did.

A pass that gave each rerouted released net its released wire back was
tried first and dropped. It kept a copy of every released wire near the
change, each on a net of its own, since a detached copy goes with the net
that it was made on. With the copies present the router's work changed:
on the old placement the first round left 23 violations and freed 83 nets
(22 and 76 without), and on the new one the routing took nine rounds and
changed 1,184 nets, 969 of them centred beyond x = 150 um, far from the
change. The pass gave 41 of 193 rerouted released nets their wires back.
Without the copies the new placement routed in five rounds with 159 nets
rerouted by the routing stage.

3. Slice checks of the survivors
================================

The bench patch ``eco/07_bench_survivors.patch`` adds checks for the four
survivors of run 072 and for the reserved entry's exception to existing
runs (verification section 2.2). Its first version caught all four on
copies of the RTL that changed every group of the free-entry count and
every port of the join hold. The slice's sign-off then still let two
through:

.. code-block:: text

   note: survivor 8 (all): rtl/merge_cam.sv:283: bit 1 of a constant inverted in '((3'(open_count) + 3'(group_free[g])) > 3'd3) ? 2'd3 : open_count + group_free[g]', in the logic of u_cam.open_count (Yosys's $mux, pin B, bit 1 of 2)
   note: survivor 11 (all): rtl/entry_reserve.sv:63: u_cam.reserve_join stuck at 0 in 'reserve_join & (lookup_owner == 2'(p))', in the logic of u_reserve.reserve_held

The mutated design that the run writes showed the first in the count's
third step only (entries 12 to 17) and the second at port 1 only. The
checks were widened to a table with entries 0 to 17 free and 18 to 34 held,
and to the join at each port. The sign-off runs of the three slices then
caught 30 of 30 mutants (18 of 20 in control), the two left being the
distributor's survivors of verification section 4.

.. code-block:: text

   figure                                run 072     run 073
   lcf_slice mutants caught              26 of 30    30 of 30
   lcf_slice control mutants caught      18 of 20    18 of 20

4. Thread counts
================

Run 072 laid the tops out at four threads (the compact derivative at six)
from make's command line, against make's default of eight, so a plain make
would not repeat them. ``tools/threads.mk`` now keeps each top at its
count. Revision 2 was laid out at four threads in run 073.

5. Not checked
==============

* No release run from a fresh clone was made, and no layout was compared
  with a second build.
* The six other tops were not signed off again. Their layouts and benches
  are those of run 072, whose runs read the slice's sign-off report of run
  072.
