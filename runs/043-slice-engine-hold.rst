==============================================
043 Slice engine inputs held against the top
==============================================

The fabric's whole sign-off run 036 missed hold at 1,596 slice engine
inputs, by up to 34.5 ps at FF, 24.3 ps at TT and 11.9 ps at SS. This run
moves the repair into the slice, rebuilds it to GDS and views on the RTL
of commit 0299ddc, and signs it off again with ``--record``.

1. Cause
========

At the top an engine input runs from the pin straight to the slice pin.
Its data changes at the mean arrival of the top's own registers, which
the fabric's tree balances to the slice's registers at SS. At FF the top's
registers landed about 40 ps ahead of the slices' registers, and the
slice's FF view asked for 78 ps of hold after its clock pin, while the
slice's own constraints had given those inputs 0 ps of outside hold:

.. code-block:: text

   0.2707 v eng_req_data[1447] (in)                    [top mean, FF]
   0.2201 ^ u_slice_7/core_clk (lcf_slice)
   0.0778   library hold time
   -0.0345  slack (VIOLATED)

2. Fix
======

The skew window across the hierarchy (100 ps) bounds how far the top's
registers may land ahead of the slice's, so the slice's functional
constraints now give ``eng_req_*`` and ``eng_rsp_credit`` a minimum input
delay of -100 ps against the slice's own mean, and the slice's hold
repair adds the delay. The RTL of the same rebuild starts every check
block at the first reset and registers ``cfg_phase`` ahead of the divide
flop (commit 0299ddc, for the fabric's gatesim and port skew misses).

3. Results
==========

The table below compares the slice's sign-off figures before and after
(".." where the earlier run did not report the figure).

=================================  ============  ============
Figure                             Run 042       Run 043
=================================  ============  ============
Engine-pin hold in FF view (ps)    +77.8         -27.5
Engine-pin setup time, SS view     ..            361 (largest)
Setup, SS (ps)                     +212.0        +41.5
Hold, FF (ps)                      +8.1          +7.2
Placed cells                       29,532        30,315
Cell area (um2)                    5,075.2       5,171.8
Utilization (%)                    ..            57.1
IR drop VDD / VSS (%)              0.59 / 0.64   0.59 / 0.64
Verdict                            PASS          PASS
=================================  ============  ============

The worst setup path now runs from ``eng_req_valid[1]`` through its hold
delay cells into the ingress ready register, 41.5 ps inside the slice's
475 ps input budget at SS. The placed cell count rose by 783. The sign-off took 9 minutes at ``-j 7`` and wrote the
slice's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lcf_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup_slack_ns=0.041454 hold_slack_ns=0.007231 power_mw=37.997

4. Not checked here
===================

The top's view of the new slice is judged only by the fabric's run that
follows. The utilization (57.1%) is above the 53% at which the outline
was fixed, and the extra cells are the engine inputs' delay cells.
