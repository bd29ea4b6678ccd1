=====================================
074 Sign-off from a clean checkout
=====================================

Run 074 ran ``make signoff`` from a fresh clone with an empty build
folder, after a run of commit ``bfa2f09`` from a clean checkout had failed
on the slices' testbench. The cause was in the Makefile's sign-off recipe,
not in the design, and the layouts that the fresh clone built give the
figures that runs 072 and 073 recorded.

1. Cause and fix
================

Since release 1.5 the sign-off configurations of the slices and of the
fabric read the testbench from ``build/bench_src``, the copy that ``make
bench-sources`` makes with ``eco/05_bench_mends.patch``,
``eco/06_bench_credit_pair.patch`` and ``eco/07_bench_survivors.patch``
applied. No layout target needs that copy, and the sign-off recipe did not
make it. CI makes it in a step of its own, and runs 070 to 073 ran in a
working build that still held a copy, so only an empty build folder showed
the miss. On a clone of ``bfa2f09`` with nothing built, ``signoff run
signoff/lcf_slice_1ghz.toml --only lock,design,bench`` gave the failure at
once:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/bench_src/tb/lcf_slice_tb.sv
   ERROR design       9 of 10 items passed, 5 s
           error bench: the design's bench: there is no file build/bench_src/tb/lcf_slice_tb.sv

The failing run from a clean checkout listed every item of lcf_slice and
lcf_slice_1ghz_spare that runs the bench (bench, coverage, gate-level
simulation, power, IR drop, and the design check's bench item). The
recipe now makes ``bench-sources`` first,
with ``rev2-sources`` and ``rev3-sources``, whose copies the other
configurations read, before it builds any layout. Of the paths under
``build/`` that the sign-off configurations and design files name, only
those in ``build/bench_src`` and the two revisions' added testbench and
RTL files are new since release 1.4, whose release run from a fresh clone
passed (run 069).

2. Run
======

The run was made on a fresh clone of ``46bf61d`` (the fix), beside the
locked limits, with ``build/`` linked to an empty cache folder. It ended
with exit status 0 after 5 h 10 min (01:53 to 07:03). The testbench copy
and the patched sources were made first, and the nine layouts took 33
minutes. The sign-off runs then went in the recipe's four sets: the slices
in 29 minutes, the fabric with revision 2 in 103, the compact derivative
with the grade's top in 59, and the base with revision 3 in 68. The own
checks of the six fabric layouts followed in 18 minutes, and all passed. The verdicts are
listed below, from each run's last line.

.. code-block:: text

   SIGNOFF PASS lcf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_slice_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lcf_fabric: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_rev2: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_compact: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz_spare: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 32 passed; not applicable: antenna, rebuilt
   own checks: PASS   (six times, one for each fabric layout)

Each slice run passed its bench (15 of 15 items), coverage, gate-level
simulation (24 of 24), power and IR drop, and its mutants (30 of 30, 18 of
20 control, the two known distributor survivors left). The tops now pass
``record`` as well, which compares their figures with
``runs/signoff.csv``. Every top keeps one mutant survivor, 29 of 30 over
all modules and 20 of 20 in control logic, above the bar of 26 of 30:

.. code-block:: text

   note: survivor 19 (all): rtl/entry_reserve.sv:64: 'grant_valid & grant_covered & reserve_open' stuck at 1, in the logic of u_slice_3.u_reserve.reserve_held

It is now listed in the verification document (section 4, item 11). The
fabric's runs without credit keep engines of slices 1 and 2 only, so no
run holds a port of slice 3 without credit room.

3. Figures against runs 072 and 073
===================================

Every figure that ``runs/signoff.csv`` holds for the nine configurations
was compared with the new reports. All are equal to the recorded value,
apart from rounding in the table (the slice's power 37.9082 against
37.908244 mW, for example). The main figures are listed below.

=====================  =========  ========  =======  ========  ========  ========
Configuration          Setup      Hold      Cells    Area um2  Power mW  Rerouted
=====================  =========  ========  =======  ========  ========  ========
lcf_slice              +65.2 ps   +4.4 ps   30,709   5,186.2   37.91     -
lcf_slice_1ghz         +117.8 ps  +5.8 ps   30,462   5,151.0   40.68     -
lcf_slice_1ghz_spare   +46.2 ps   +5.3 ps   29,931   5,130.6   40.69     -
lcf_fabric             +50.4 ps   +0.9 ps   35,892   4,754.4   307.80    -
lcf_fabric_rev2        +49.9 ps   +0.5 ps   35,912   4,756.8   307.80    222
lcf_fabric_compact     +53.8 ps   +5.9 ps   36,296   4,804.9   307.84    -
lcf_fabric_1ghz        +21.0 ps   +4.5 ps   35,138   4,731.1   330.54    -
lcf_fabric_1ghz_spare  +10.0 ps   +7.8 ps   36,427   4,809.2   330.64    -
lcf_fabric_1ghz_rev3   +10.0 ps   +7.8 ps   36,427   4,809.2   330.64    25
=====================  =========  ========  =======  ========  ========  ========

The own checks of the fabric give a skew of 59.1 ps over 67,372 registers,
a summed IR drop of 1.90% (VDD) and 1.89% (VSS), and 136 scan chains
shifted. Before the recipe reached them, the own checks of the fabric,
revision 2, the compact derivative and the grade were also run once
outside it, in the same clone, while later sets ran, and passed.

4. Not run
==========

``make handoff`` and ``make release`` were not run, and no picture was
drawn, since no layout changed. CI (``.ci/run`` with an empty home) ran on
a fresh clone of ``9f760e1``, the commit of this record's first version,
and passed 36 of 36 steps in 20 min 35 s.
