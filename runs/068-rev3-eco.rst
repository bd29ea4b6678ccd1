==============================
068 Revision 3, metal-only ECO
==============================

Run 068 built revision 3 on the base's routed top of run 067 (``make
rev3-gds rev3-synth rev3-report``) and signed it off with ``--record``
(``build/signoff_fabric_1ghz_rev3_full``); the masks that changed came from
``make rev3-masks``, the picture from ``make rev3-picture`` and the own
checks from ``make own-checks-rev3``. The patch and the routing took several
tries, each mended before the next, as below.

1. Netlist patch
================

The first derivation from the synthesis onto spare kinds copied 64 gates,
most of them the read multiplexer of ``axi_rdata[0]``, which the restricted
synthesis had built otherwise than the base's netlist, so no net matched
inside it. A changed input whose new values are its released values joined
by OR with one routed net, or the AND of two, now takes that one OR; with
complements taken behind an inverter, the patch came to 11 gates:

.. code-block:: text

   merged u_axi_regs.axi_rdata[0]$_DFF_P_ D: OR with the AND of _03823_ and _11389_
   merged u_axi_regs.write_error$_SDFFE_PP0P_ D: OR with rev3_n2
   eco_patch: 2 changed endpoints, 11 cells added (0 registers), 0 removed

2. Spares and timing
====================

Each gate first took the nearest spare of its own kind. The cone then
spread over six groups 50 to 130 um apart, and the weak spare gates drove
wires of 14 to 22 fF:

.. code-block:: text

   Endpoint: u_axi_regs.write_error$_SDFFE_PP0P_ (cfg_clk)
   slow setup -996.6 ps under the 10 ps margin; 9 slew, capacitance or fanout violations

A spare's cost became the wire that it adds, counted from the placed pins
of each of its gate's nets, and AOI22 and OAI22 spares stand in for NAND2
and NOR2 (-93.5 ps, then 2 slew misses). The cone's inputs lie near the
die's south edge and its registers near y = 130 um, so a spare buffer now
drives every net of the change whose loads lie over 50 um from its driver.
The timing report then passed with no cell to add:

.. code-block:: text

   scene        setup_worst  setup_tns hold_worst   hold_tns
   slow               36.8        0.0       31.5        0.0
   fast              207.7        0.0       11.6        0.0
   shift_slow       7300.7        0.0       31.5        0.0
   shift_fast       7562.6        0.0       11.6        0.0
   slew 0, capacitance 0, fanout 0 violations
   timing report: PASS, no repair needed

3. Routing
==========

The routing needed four changes before it kept every wire on M6 and above.

* The patch read ``axi_bresp[1]``, the output port's net, whose pin lies
  on M6, so its new wire reached M6. The patch now reads no output port's
  net.
* A net that the change reads, ``aw_addr[4]``'s scan net, ran on M6 and M7
  in the base, and the router gave it new wires there. With the top layer
  at M5 and neighbours left free the router found 19,625 faults in their M6
  and M7 wires, so every net but the change's is now held.
* Sign-off's first run on this layout failed ``frozen``: three nets that the
  change only read (``_07983_``, ``_07984_``, ``_17030_``) had lost their
  vias to M6 and M7, because incremental global routing drops the wires of
  a net whose pins change and the router routes it anew. Copying a kept
  net's old wires in as fixed shapes of its own made the router route it
  anew beside them (454 same-net overlaps).
* A net that only gains pins now keeps its wires, and its new pins route on
  a branch net to a tap drawn on its M2 to M4 wire, which then joins it. The
  router finds no way into some taps on M4 (DRT-0073), so taps on M2 and M3
  come first and the branches move on to the next tap on that error.

.. code-block:: text

   rev3: 41224 nets held, 8 freed over used spares
   rev3: routing round 1, 14 violations          (branches against their kept nets)
   rev3: 3 point overlaps at branch junctions, 0 other violations

4. Sign-off
===========

The sign-off run of this layout's first form, with two fabric runs, the own
checks and the mask comparison beside it, was stopped by the kernel for
memory. Its next run failed three checks:

.. code-block:: text

   FAIL  levels       fail lcf_slice: build/signoff_slice_1ghz_spare_full/report.json says FAIL
   FAIL  goals        fail cells_added: 2 (at most 0)
   FAIL  faults       fail new_cell_for_spare: no item of frozen went from pass to fail

The slice's report had been overwritten by a stray run and was made again
(run 067). ``cells_added`` counted the two tie-high spares that revision 3
had wired as stand-in inputs: they had no connection in the base, and
sign-off counts such a cell as added although ``base_layers`` found no
change. Revision 3 now leaves the tie-high unused (AOI22 stand-ins take
joined inputs). The planted fault had renamed a used spare in place, which
keeps the base layers; it now places a new cell beside the spare and moves
the spare's pins to it.

The run of the mended layout passed every check:

.. code-block:: text

   PASS  frozen       9 of 9 items passed      (base_layers, clock_tree, ports, pins,
                                                pin_order, outline, layer/M6, V6, M7: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  faults       1 of 1 items passed      (new_cell_for_spare caught by
                                                frozen:base_layers: rev3_new_nor2 new at 2.592 1.08)
   goals: cells added, removed, resized, moved 0 (at most 0); nets_rerouted 26 (at most 80);
          power_mw 330.11 (at most 345)
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 31 passed; not applicable: antenna, rebuilt, record

5. Masks and figures
====================

The own checks passed on revision 3 (``make own-checks-rev3``): scan shift
through all 136 chains, flat timing, the clock window, SLVT share, the
summed IR drop and the spare check with revision 3's list of 12 used
spares.

``make rev3-masks`` compared the base's and revision 3's GDS flat, layer by
layer, in 393 s: eight masks changed, and every other layer and all 195
subcells are unchanged.

.. code-block:: text

   changed masks: M2 drawing (20/0) V1 drawing (21/0) V2 drawing (25/0) M3 drawing (30/0)
                  V3 drawing (35/0) M4 drawing (40/0) V4 drawing (45/0) M5 drawing (50/0)
   subcells: 195 identical
   result: PASS

The changed shapes per mask are listed in the Holme-LCF revision 3
metal-only ECO, section 4. Sign-off's figures of revision 3 against the
base (run 067) are listed in the table below. The picture
``runs/068-rev3-edit-window.png`` shows the edit window, 62 by 145 um at
the west end of the die, with the used spares red, the other spares
outlined blue and the change's wires coloured by layer.

=======================================  =========================  =========================
Figure                                   Base (run 067)             Revision 3 (run 068)
=======================================  =========================  =========================
func SS setup / hold                     +34.9 / +32.2 ps           +33.7 / +32.2 ps
func FF setup / hold                     +208.6 / +10.5 ps          +208.7 / +10.5 ps
shift SS setup / hold                    +7327 / +30.4 ps           +7327 / +30.4 ps
shift FF setup / hold                    +7594 / +10.5 ps           +7594 / +10.5 ps
Cells added, removed, resized, moved     none                       0, 0, 0, 0
Spares used                              none                       12 of 560 (11 gates in 3
                                                                    groups, one buffer in a
                                                                    fourth)
Nets rerouted (sign-off)                 none                       26 (goal 80)
Masks changed                            none                       8 (M2 to M5, V1 to V4)
Wire length                              689,047 um                 689,680 um
IR drop, top (worst rail)                1.50%                      1.50%
IR drop, summed (VDD / VSS)              2.13 / 2.09%               2.13 / 2.09%
Flat timing, func SS setup / FF hold     +32.7 / +9.2 ps            +32.3 / +9.2 ps
Clock window, SS / FF                    -12.5 to +3.9 /            -12.5 to +3.9 /
                                         -22.7 to -8.5 ps           -22.8 to -8.6 ps
Skew across the hierarchy, SS / FF       48.4 / 60.7 ps             48.0 / 60.8 ps
Power at TT                              330.11 mW                  330.11 mW
=======================================  =========================  =========================

The change took 1.2 ps of setup at SS on the fabric's worst path, which
does not run through it, and left hold where it was: the reserve of run 067
was not needed at its full size.

6. CI
=====

CI ran on a fresh clone of ``4f5424a`` with nothing else on the machine:
33 of 33 steps passed in 30 min 20 s, against 21 min 13 s in run 065. The
new steps took 650 s: revision 3's lock, design, bench and mutant checks
472 s, the base's early runs 50 and 119 s, and the spare check and its
cases 7 s. The early runs read the spare stage's DEF, as planned, but the
aim of about 20 minutes is missed by the mutant run of revision 3.

7. Released layouts
===================

The session's changes to shared scripts (the slice's tree and ECO stages,
the top's ECO and FF hold stages, the netlist patch, the make files) act
only under settings that the releases leave unset. In the working build,
``make slice-final fabric-final rev2-eco compact-final slice-1ghz-final
fabric-1ghz-final`` then redid every stage whose inputs had changed: the
fabric of release 1.0 from its floorplan, revision 2's edit, and the
slices', the derivative's and the grade's stages from the tree on. The final
DEFs and netlists of releases 1.0 to 1.2 came out byte-equal to run 061 and
the grade's to run 064; where a stage's output was unchanged, the content
stamps left the later stages as they were. This is no release run: it
reused the working build's synthesis and earlier stages.

8. Hand-off views
=================

The new levels' hand-off views were built in the working build (``make``
of their SDC load checks, abstract LEFs and spare lists under
``build/handoff``): the 18 SDC files of the base's slice and top and of
revision 3 read with 0 warnings, both tops' abstract LEFs were written, and
the spare lists hold 290, 560 and 560 spares, 12 of them marked used in
revision 3's. The full ``make handoff`` of every release was not run.

9. Not checked here
===================

Revision 3 was not built from a fresh clone; release 1.4's run would do
so. Three point overlaps at the branch junctions are judged by sign-off's
DRC and LVS alone, both of which passed. One branch runs 133 um to an M2
wire where an M4 wire lay nearer, since M2 and M3 taps come first.
