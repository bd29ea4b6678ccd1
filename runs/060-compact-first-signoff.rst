=============================================
060 Compact derivative, layout and sign-off
=============================================

The compact derivative was built through the whole flow at the outline of
run 059 (``make compact-gds``), signed off, repaired once, and signed off
again with ``--record``. Its slice views are the released files, byte-equal
to run 058's.

1. Clock tree
=============

The first clock tree put the slices' pins at 295.2 ps (309.0 ps in the
release), 13.8 ps earlier, as section 13.4 of the specification expects,
and the taps were balanced again against them. The first trunk buffer
stands at x = 1.73 to 2.92 um, in the west row end's rows and clear of
slice 4's halo (4.14 um), and ``check_placement`` passed after every
legalization.

That tree had a fault of its own. With the counters out of the west block
(run 059), the block's tap kept seven registers and the cfg_clk bypass mux,
so its tree was short, and in shift mode the bypass clocked the cfg_clk
registers 256 ps ahead of the core_clk registers:

.. code-block:: text

   Startpoint: u_axi_regs.aw_addr[1]$_DFFE_PP_  (213.8 ps, shift, SS)
   Endpoint: u_clock_root.u_core_reset.delay_2_n$_DFF_P_  (470.4 ps)
   -139.9   slack (VIOLATED)
   [INFO RSZ-0046] Found 1427 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1811 hold buffers.
   global route: setup -808.1 ps

Some of the shift stage's hold buffers went into paths that the counters'
adders share, five ``HB4xp67`` in a row on ``count_clear_request``. The
event counters now hang on the west block's tap wherever they stand, as in
the release (``flow/lcf_fabric/cts.tcl``, commit ``c663742``). The next
tree took 237 shift hold buffers (675 in the release), and global routing
read -16.5 ps before repair and -3.0 ps after it. Detailed routing ended
with no violation, and the timing ECO found nothing to repair (setup
+9.9 ps at SS, hold +9.2 ps at FF, extracted).

2. First sign-off
=================

The first sign-off (``--record``, 10 jobs) failed two checks:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.010245 ns, cop_rsp_valid[3] to
       u_response_xbar.g_skid[3].u_skid.out_valid$_SDFF_PP0_/D; 1 of 12638 endpoints miss
     fail hold/shift/FF: -0.011432 ns, same path
   ERROR faults       0 of 1 items passed
     error release_outline: fails = 'goals' is not a check that can catch a fault

The flow read +14.0 ps on the same path. Both timers start the input at
the register nearest the mean clock arrival, and there sign-off's FF
session chose ``u_request_xbar.g_skid[1].u_skid.spare_valid`` at 270.1 ps
where the flow's chose a register at 277.4 ps. The capturing register's
tap in the east block, behind eight delay buffers, reached it at 335.1 ps
in sign-off against 319.7 ps in the flow, each trunk stage 2 to 4 ps slower
in sign-off's extraction. The two add up to 24 ps. A first try repaired
hold at FF in a session of that corner alone, which changed nothing: the
flow still read +14 ps, so the gap is the extraction's and not the choice
of corners.

The fix is a stage of the derivative's own (``flow/lcf_fabric/fast_hold.tcl``,
between the timing ECO and the fill): FF alone, both modes, with the
minimum input delays of the coprocessor and AXI4-Lite inputs lowered by
20 ps for the repair, so that those paths get a 25 ps margin. It added 294
cells (279 of them ``HB1xp67``) and resized 88. The released fabric and
revision 2 do not run it and are unchanged. ``signoff run --only
slack,electrical`` then passed, with +7.9 ps of hold at FF on the failing
path and +5.5 ps worst (``cop_rsp_data[269]`` in shift mode).

The planted fault named the goals check, which cannot catch a fault. It
now builds the derivative's floorplan at the release's channels and row
ends, writes it where the floorplan check reads the placed DEF, and the
check must print ``FAIL  channels``. The check target no longer builds the
placement first, so that the fault's DEF is the one judged.

3. Second sign-off
==================

The second full run (``--record``, 12 jobs, 23 min) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 355 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcf_fabric_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make own-checks-compact`` passed on that layout with the run's
parasitics: scan shift through all 136 chains (49,953 bits in 862 cycles),
flat timing in func, shift and capture, the clock tree at SS and FF, the
SLVT share and the summed IR drop.

4. Against release 1.1
======================

The derivative's figures are compared with revision 2's (run 058) in the
table below. Sign-off figures come from each configuration's sign-off run,
and the clock, flat timing, SLVT and summed IR figures from the own checks.

========================================  =====================  =====================
Figure                                    Release 1.1 (058)      Derivative (060)
========================================  =====================  =====================
Die (um)                                  562.68 x 281.34        535.68 x 267.84
Die area (um2)                            158,304                143,477 (-9.4%)
Band height (um)                          78.54                  65.04
Channels, row ends (um, placed)           11.50, 11.33 / 11.42   5.93 to 6.12, 6.12 /
                                                                 6.14
Top placed cells                          36,909                 34,511
Top cell area (um2)                       4,891.2                4,641.0
Wire length (um)                          881,926                700,883 (-20.5%)
Setup, func, SS (ps)                      +13.4                  +14.2
Hold, func, SS / FF (ps)                  +31.2 / +7.0           +30.5 / +6.7
Setup, shift, SS (ps)                     +7,254.6               +7,255.2
Hold, shift, SS / FF (ps)                 +31.2 / +7.8           +30.5 / +5.5
Flat timing, setup SS / hold FF (ps)      +12.6 / +7.2           +18.3 / +7.2
Register insertion, SS (ps)               467.2 to 517.0         442.2 to 490.3
Skew across the hierarchy, SS / FF (ps)   49.8 / 86.0            48.1 / 64.3
Mean register arrival, func SS (ps)       453.5                  432.1
IR drop, top VDD / VSS                    1.31% / 1.26%          1.40% / 1.31%
IR drop, summed VDD / VSS                 1.91% / 1.89%          1.99% / 1.95%
Power, TT, workload (mW, estimate)        308.69                 308.51
========================================  =====================  =====================

The FF skew's extremes are both top core_clk registers: the earliest is an
event counter on the west block's tap (277.9 ps,
``u_event_counters.g_slice[0].g_counter[5].count[6]``) and the latest a
response skid register in the east block (342.2 ps,
``u_response_xbar.g_skid[2].u_skid.out_data[10]``). The cfg_clk registers
arrive at 283.8 to 290.8 ps, inside that window, so section 13.4's
expectation that they would be an extreme did not hold here. At SS the
extremes are a slice strip register of the top (442.2 ps) and slice 7's
registers (490.3 ps). The top's drop came out at 1.40%, below the 1.6 to
1.8% that the plan expected and the 2.0% of design review finding C1.

5. Correction
=============

The README's table of targets and the records of runs 054 and 058 give the
sign-off power as "at SS". The sign-off command computes power at the
typical corner unless a configuration names one, and none of the
project's does, so those figures (308.69 mW) are at TT, as the integration
notes say. The README's label is corrected; the two records are left as
they were written.

6. Not checked here
===================

The flow's extraction and sign-off's differed by up to 24 ps on one port
path at FF, and the derivative's stage repairs only the coprocessor and
AXI4-Lite inputs with the extra margin. Other paths were not compared one
by one. The SRAMs' views are typical-only, so the timing and power figures
are estimates. One narrower outline (5.0 um) was tried after this run and
failed, as run 059 records.
