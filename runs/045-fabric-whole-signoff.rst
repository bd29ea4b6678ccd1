=====================================================
045 Fabric whole sign-off on the rebuilt slice and top
=====================================================

This run is the whole sign-off of the fabric of run 044, with the slice of
run 043, recorded with ``--record``. It took 81 minutes at ``-j 12``. Every
check that had failed in run 036 now passes. The verdict is still FAIL,
because each of those checks also failed its row in ``signoff/pending``,
which matched nothing any more and had to be removed. The rows were
removed after this run, and run 046 repeats the run with none.

1. Checks that changed
======================

The table below compares the items of run 036's pending list with this
run.

===========================  ==============================  ==============================
Item                         Run 036                         Run 045
===========================  ==============================  ==============================
Hold, func, FF               -34.5 ps, 1,596 engine inputs   +5.6 ps (``scan_in[22]`` to
                                                             ``u_slice_0/scan_in[14]``)
Hold, func, SS               -11.9 ps                        +27.5 ps
Hold, shift, SS              -22.8 ps                        +20.5 ps
Hold, shift, FF              -34.3 ps                        +5.9 ps
Setup, func, SS              +85.6 ps                        +16.1 ps (``eng_req_valid[5]``
                                                             to ``u_slice_1``)
Port buffers                 4,728 ports without             0
Port skew, func, core_clk    194 ps (divide flop)            16.8 ps SS, 21.8 ps FF
                                                             (limit 55.6)
IR drop VDD / VSS            2.70% / 2.43%                   1.31% / 1.26%
Gate simulation              stops at 1 ns (assertion)       16 of 16 runs from 4 starts
Placed cells (top)           30,714                          36,918
===========================  ==============================  ==============================

The lines below are the run's own:

.. code-block:: text

   FAIL  gatesim      16 of 17 items passed, 262 s
           fail pending/*: nothing fails under the pending row lcf_fabric:gatesim:*: remove the row
   FAIL  slack        36 of 38 items passed, 1376 s
           fail pending/hold/func/*: nothing fails under the pending row ...
   setup/func/SS | 0.016112 ns (at least 0), eng_req_valid[5] to u_slice_1/eng_req_valid[1]
   hold/func/FF | 0.005608 ns (at least 0), scan_in[22] to u_slice_0/scan_in[14]
   port_skew/func/SS/core_clk | 0.016796 ns (at most 0.05555) ... 0 of 1283 port registers over
   drop/VDD | 1.3143 % (at most 2), 9.2 mV at u_slice_5 (212.365, 52.737)
   drop/VSS | 1.255 % (at most 2), 8.79 mV at u_slice_1 (212.365, 228.61)
   port_buffers | 0 ports meet logic with no buffer or pad between
   SIGNOFF FAIL lcf_fabric (not signed off): 24 passed; failed: gatesim, ir,
   slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

DRC (258 rules, no violation), LVS, routing (no violation, no open, no
short), placement, crossings, equivalence, coverage, mutants, the bench
and the slice's level check (run 043 PASS) passed as well. Power on the
workload is 308.7 mW at TT, of which 304.0 mW is the eight slices at
their own run's figure.

2. Diagnosis
============

The setup margin fell from +85.6 to +16.1 ps because the worst path now
runs into the slice's engine inputs, which carry the slice's hold delay
cells (run 043). The top's part from pin to slice pin is 18.9 ps. The top
reads the reference register's late arrival and the slice pin's early
one with no pessimism removed, which the slice's own 475 ps budget does
not hold. The path stays inside its budget at every corner.

The VDD drop fell by half because the slices' current no longer crosses
20 um of M7 and a single 1.6 um M8 strap to reach a bump: the worst point
is still over slice 5, midway between bumps, at 9.2 mV.

3. Own checks on this run
=========================

``make own-checks`` on this run's parasitics and IR figures passed every
check. Its lines:

.. code-block:: text

   clock tree: skew 47.3 ps over 67276 registers, limit 100  PASS   (SS)
   clock tree: skew 66.9 ps over 67276 registers, limit 100  PASS   (FF)
   flat timing: func  SS max worst slack      16.6 ps  PASS
   flat timing: func  FF min worst slack       7.2 ps  PASS
   flat timing: shift SS min worst slack      16.0 ps  PASS
   lcf_fabric top     36918    3871   33047     0   10.5%  PASS
   VDD      0.593   1.314   1.907  PASS
   VSS      0.638   1.255   1.893  PASS
   scan shift: PASS, 136 chains, 49955 bits out over 862 cycles

The top's register mean lies between 0.9 ps behind and 12.0 ps ahead of
the slices' at SS, and 11.3 to 22.9 ps ahead at FF, inside the window of
the slice's engine budgets.

4. Not checked here
===================

Clock-path slew was not checked by the own script, since neither SDC sets
a clock-path limit; the command's own clock slew check (at most 60 ps at
TT) passed at 24.5 ps.
