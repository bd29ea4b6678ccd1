=========================
071 Release 1.5 sign-off
=========================

Run 071 took release 1.5 from run 070's state to sign-off in one working
build: revision 2's frozen table was written again for the rebuilt fabric,
revision 3 keeps the upper wires of a net that loses a pin, and the 1 GHz
grade's slice gained a slew ECO, which moved the grade's top and the base,
on which revision 3 was routed again. Every configuration that changed, or
that had no verdict in run 070, ran through sign-off again, and all
passed. No release run from a fresh clone was made.

Revision 3's last lines, as an excerpt of its report:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 378 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: (first figures left out) cell_area_um2=4727.1 power_mw=330.64 period_ns=1 setup_slack_ns=0.011704
            hold_slack_ns=0.007845 timed_endpoints=31238 exceptions=8 excepted_endpoints=8
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 31 passed; not applicable: antenna, rebuilt, record

1. Verdicts
===========

The verdicts are listed below, from each run's last line. ``lcf_slice`` and
``lcf_slice_1ghz_spare`` were not run again: run 071 left their layouts
byte-equal to run 070's.

.. code-block:: text

   SIGNOFF PASS lcf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (run 070)
   SIGNOFF PASS lcf_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz_spare: 30 passed; not applicable: antenna, rebuilt, levels, record   (run 070)
   SIGNOFF PASS lcf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_rev2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_compact: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 31 passed; not applicable: antenna, rebuilt, record

2. Revision 2's frozen table
============================

Run 070 had written revision 2 on the rebuilt fabric, but its frozen
exceptions still named the cells of release 1.0's layout that the edit
removes, and the scan register that follows the new ones there
(``u_axi_regs.axi_wready``). On release 1.5's fabric the edit removes
``_24708_``, ``_24709_``, ``_24710_``, ``_24785_``, ``_24787_``, the tie
cell ``_32274__14585`` and the hold buffer ``hold17853``, and the scan
register after the new ones is ``u_event_counters.stale_status[6]``. With
those named, the frozen check alone passed (``signoff run --only frozen``,
351 s), and the three pending rows of revision 2 were removed.

3. Revision 3's upper wires
===========================

On the base of run 070, the net ``_18614_`` from ``_32165_`` into
``write_error``'s D input ran through M6 and M7 (two VIA56, four VIA67). The
change moves that input to a spare buffer, so the net lost a pin, and its
wires were destroyed and routed again below M6, which the frozen layers
forbid. Such a net now keeps its wire: the edit reads it path by path, takes
away, a leaf at a time, the paths that lead only to the lost pin, and keeps
every path on M6 or above, every path that touches one and every path that
touches a remaining pin. On ``_18614_`` seven paths went (the M4, M3 and M2
wires and their vias down to the D pin), and the M5 stub under the VIA56
stayed. Its new pins then joined it by a branch, 79.6 um from the tap,
through a spare buffer. The router's check listed 18 dead ends on that net,
the ends of the wires that no longer lead to a pin, which go to a report of
their own; routing had no other violation, the timing stage read +12.1 ps
setup at SS and +11.9 ps hold at FF, and the frozen check passed.

4. The grade's slice
====================

Sign-off read ``hold3009/Y`` at 320.3 ps against the 320 ps limit (run
070), where the flow's extraction read 317.9 ps. A slew ECO of the grade's
own now follows the slice's timing ECO: the limit is lowered to 310 ps and
only the pins over it are repaired (``flow/lcf_slice/slew.tcl``). Six pins
were over it, all hold buffers on SRAM data inputs; nine hold buffers were
resized from ``HB1xp67`` to ``BUFx2`` (SLVT) and ten cells moved by a site,
with the slack unchanged (+107.3 ps setup at SS, +5.6 ps hold at FF in the
flow). Sign-off's worst slew is now 301.4 ps, at ``hold2965/Y``.

The slice's views changed only in their area attribute (6,825.523 to
6,825.654 um2) and one FF table entry by 0.01 ps. Synthesis of the grade's
top nevertheless gave another netlist from the new view (126,726 against
126,741 lines; each view gives the same netlist on a second run), so the
grade's top, and the base, which starts from the grade's placement, were
laid out again. The base's slice is unchanged.

On the new base, revision 3's netlist patch took spares 5 to 38 um from
their anchors. Routing first found no way into the only tap of ``_18655_``,
a net of one 0.16 um M2 wire between two neighbouring cells. A gaining net
with no wire on M6 or above and under 2 um of wire on M2 to M4 is now
routed whole, as a net that lost a pin; three nets are (``_17144_``,
``_17145_``, ``_18655_``). Routing then left one junction overlap and no
other violation, and the timing stage read +15.6 ps setup at SS and +9.3 ps
hold at FF. No net of this base's change has wires on M6 or above, so no
wire was cut back.

Pictures: ``runs/071-grade-slice-final.png`` (the grade's final slice),
``runs/071-base-top-spares.png`` (the base's top with its spare groups) and
``runs/071-rev3-edit-window.png`` (revision 3's change: used spares red, new
wires by layer).

5. Figures
==========

The main figures of the configurations that changed or had no verdict are
listed below, run 070 against run 071. Timing is sign-off's at SS for setup
and at the worst corner and mode for hold.

.. code-block:: text

                                 run 070             run 071
   grade slice worst slew        320.3 ps (fail)     301.4 ps
   grade slice setup, hold       +112.9, +5.4 ps     +112.9, +5.4 ps
   grade slice cell area         5,148.6 um2         5,148.7 um2
   grade top setup, hold         +9.8, +6.8 ps       +35.2, +2.4 ps
   grade top cell area, power    4,725.9 um2, 332.53 mW   4,860.5 um2, 332.70 mW
   base top setup, hold          +5.8, +11.7 ps      +11.7, +7.8 ps
   base top cell area, power     4,839.1 um2, 330.66 mW   4,727.1 um2, 330.64 mW
   base top spare groups         52 (51.55 um2)      54 (53.54 um2)
   revision 3 setup, hold        not run             +11.7, +7.8 ps
   revision 3 nets rerouted      16 (change report)  32 (sign-off), 17 (change report)
   fabric setup, hold            no verdict          +15.9, +3.2 ps
   fabric top cell area, power   no verdict          4,821.1 um2, 321.49 mW
   revision 2 setup, hold        no verdict          +15.5, +2.5 ps
   revision 2 cell area, power   no verdict          4,823.3 um2, 321.50 mW
   compact setup, hold, power    +23.1, +9.5 ps, 321.29 mW (layout unchanged; verdict in run 071)

The own checks passed on the fabric, the compact derivative, the grade,
the base and revision 3 (``make own-checks``, ``own-checks-compact``,
``own-checks-1ghz``, ``own-checks-spare``, ``own-checks-rev3``), and on revision 2 (``own-checks-rev2``).
``make rev3-masks`` passed (eight masks changed, M2 to M5 and V1 to V4;
206 subcells identical), and ``make handoff`` built every view and read
each of the 108 stand-alone SDC files back with no warning; it copied
revision 2's SPEF from that configuration's second run while the run was
still going, after its ``parasitics`` check had passed.

6. Memory
=========

Three top runs started within two minutes of each other took the machine
to 46.2 GB of 47 GB, and the kernel stopped the grade top's run (20:49).
Three top runs later in their checks, one of them running its planted
faults (each a run of its own on a copy of the design), reached 46.5 GB,
and the kernel stopped revision 2's run after 88 minutes, with 25 checks
passed and ``lvs``, ``routing``, ``drc``, ``levels``, ``goals``,
``faults`` and ``record`` not ended. Both ran again from the start, the
grade's top once the fabric's run was in its last checks, and revision 2
once the grade's top and the base had ended. A peak of 44.8 GB was read
with three runs side by side again.

7. Not checked
==============

* No release run from a fresh clone was made, and no layout was compared
  with a second build.
* ``lcf_slice`` and ``lcf_slice_1ghz_spare`` were not signed off again;
  their run 070 verdicts stand on layouts that run 071 left byte-equal.
* Revision 3's cut-back of a net under upper wires ran on run 070's base
  only; the base of run 071 has no such net, so the signed-off revision 3
  does not use it.
