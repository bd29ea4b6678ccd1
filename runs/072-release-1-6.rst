======================
072 Release 1.6
======================

Run 072 replaced release 1.5's per-port entry bound, which covered one
engine port without credit, by a reserved entry and tentative grants that
cover any number, restored three goals that release 1.5 had raised, and
laid out all nine configurations again in one working build. No release
run from a fresh clone was made.

1. Verdicts
===========

The verdicts are listed below, from each run's last line.

.. code-block:: text

   SIGNOFF PASS lcf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lcf_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lcf_slice_1ghz_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lcf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_1ghz: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_1ghz_spare: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS lcf_fabric_1ghz_rev3: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF OPEN lcf_fabric_rev2 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

The first runs of the base and of revision 3 were stopped by the kernel
when the machine's 47 GB ran out (exit 137): three top runs had overlapped
for a minute while a queue script counted the running ones wrongly, and
later two tops, a slice's planted faults and two layouts together. Both ran
again. The own checks passed on all six fabric layouts (``make own-checks``, and
``make own-checks-rev2``, ``-compact``, ``-1ghz``, ``-spare`` and
``-rev3``), ``make rev3-masks`` passed on the revision 3 that
signed off, and ``make handoff`` built every view, its 108 SDC files read
back without a warning.

2. The two-port stall
=====================

Release 1.5 granted a port only while the smaller of its entries and its
waiters beyond its credits was at most 33, so one port without credit kept
at most 35 of the 36 entries. Two such ports, each under the bound, could
keep all 36 between them, and the next miss then held the lookup register
with no port granted. The new bench runs show it on the RTL of release 1.5:

.. code-block:: text

   credit_pair: ports 2 and 3 handed over 29 and 28 of 35 and 29 lookups by cycle 817, got 8 and 8 results, 21 and 20 wait with no credit
   BENCH FAIL bench cycle 2317: credit_pair: ports 0 and 1 got 0 and 0 of their 6 results in 1500 cycles while ports 2 and 3 kept 21 and 20 lookups without credit
   BENCH FAIL bench cycle 4837: credit_three: port 0 got 0 of its 6 results in 1500 cycles while ports 1, 2 and 3 kept 14, 14 and 15 lookups without credit
   BENCH FAIL cycle 2300: credit_pair: engines 8 and 9 got 0 and 0 of their 6 results in 1500 cycles while engines 10 and 11 kept 27 and 21 lookups without credit

With free delivery order no bound counted per port can cover two ports
while ``fabric test=shared_stale`` passes, because that run leaves every
port waiting in every entry beyond its credits. The mend therefore keeps
one entry out of their reach instead (specification section 2.2):

* Entry 35 takes only lookups granted with credit room, while the port's
  lane holds a credit for each waiter and two grants more. Every waiter
  there has its credit, so the entry always frees.
* A port without room is not granted while it has a waiter in entry 35, or
  a lookup with room that may reach it.
* A lookup without room is granted outright only while an open entry is
  sure to be free at its compare and entry 35 is out of reach. Otherwise it
  is tentative: it leaves its skid buffer only if its compare completes,
  and otherwise leaves the lookup register and is granted again later.

The designs tried on the way, each in the simulator on all bench runs:

* A table of 36 open entries and a 37th reserved one, with ports without
  room not granted while no open entry was sure to be free. The slice's
  entries run failed (139 failures): a port with one credit could no longer
  place its two hits while the table was full. Tentative grants mended
  that, and all runs passed, but the extra entry cost 80 um2 at synthesis
  (5,891.2 against 5,810.9 um2 with the bound).
* The same with 35 open entries and the reserved one, 36 in all: every run
  passed, at 5,799.1 um2. The benches take ``ENTRIES`` from the package, so
  their full-table runs fill the 35 open entries. This is the design.
* The review of the rule (design review section 10) found that a lookup
  without room granted outright could still hold the lookup register on a
  hit of entry 35. Such lookups are now tentative whenever entry 35 is
  within reach, and an assertion holds that an outright one never meets it.

The runs ``slice test=credit_pair`` (two, then three ports keeping their
credits) and ``fabric test=credit_pair`` come in through
``eco/06_bench_credit_pair.patch``. On the mended RTL the asking ports got
their 12 results in 345 cycles (three keeping: 6 in 172 cycles) and
engines 8 and 9 in 341 cycles. All 48 runs of the four benches passed in
the simulator, and 57 more seeds of the random, reset, entries,
credit_hold and credit_pair runs. The entry release bench now also takes
entry 35 through its release (``make survivor``, cases 25, 0, 34 and 35).

3. Clock gates of the slice
===========================

With the bound gone the slice's cell area still came out at 5,548.6 um2
(900 MHz) and 5,429.3 um2 (grade), against 5,171.7 and 5,114.8 um2 in
releases 1.0 and 1.3. The tree builder upsized 632 of the 637 clock gates
(to ICGx2p67DC up to ICGx8DC), 347 um2 of gates against 202 um2 in run
071's base slice. Trial layouts of the 900 MHz slice, each with sign-off's
power check alone:

.. code-block:: text

   clock gates allowed          cell area    power (TT)   insertion (SS)
   all (builder's own choice)   5,548.6 um2  39.68 mW     205.4 to 254.7 ps
   up to x2.67                  5,215.9 um2  38.14 mW     185.4 to 235.5 ps
   up to x2                     5,186.2 um2  37.91 mW     184.2 to 231.3 ps
   up to x2, skew limit 25 ps   5,203.2 um2  37.83 mW
   up to x2.67, skew 25 ps      5,229.5 um2  37.81 mW

The slice's tree now builds with gates up to x2 and the released skew
limit of 15 ps (``flow/lcf_slice/cts.tcl``). The insertion falls by about
20 ps, which the tops' taps follow from the slice views.

4. Goals
========

The goals raised in release 1.5 are restored: 5,172 um2 of cell area for
``lcf_slice_1ghz`` and ``lcf_slice_1ghz_spare``, and 308.7 mW at TT for
``lcf_fabric_compact``.

.. code-block:: text

   lcf_slice_1ghz        cell_area_um2  5,151.0 um2  against 5,172   (5,148.6 in run 071)
   lcf_slice_1ghz_spare  cell_area_um2  5,130.6 um2  against 5,172   (5,191.2 in run 071)
   lcf_fabric_compact    power_mw       307.84 mW    against 308.7   (321.29 in run 071)

5. Layouts
==========

Every level kept its released outline, pins, bumps and floorplan. The
slices were laid out with the default eight threads, the tops with four
(the compact derivative with six); the slice's DEFs came out identical at
four and eight threads in a trial, and the tops' were not compared. The
flow's figures of the final stage are listed below (setup at SS, hold at
FF, top cell area).

.. code-block:: text

   level                   setup      hold      cell area
   lcf_fabric              +59.0 ps   +10.2 ps  4,754.4 um2
   lcf_fabric_rev2         +58.8 ps   +10.0 ps  4,756.7 um2
   lcf_fabric_compact      +45.4 ps   +11.1 ps  4,804.9 um2
   lcf_fabric_1ghz         +23.9 ps   +10.6 ps  4,731.1 um2
   lcf_fabric_1ghz_spare   +17.3 ps   +11.0 ps  4,809.2 um2
   lcf_fabric_1ghz_rev3    as the base

The base's spare stage placed 28 groups in the slice (27.76 um2) and 53 at
the top (52.55 um2). Revision 3's metal-only change on the new base changed
no cell, added 11 nets and rerouted 14 (13 with changed pins) by its change
report, and ``make rev3-masks`` passed: M2 to M5 and V1 to V4 changed, M6
and above unchanged.

Revision 3's first sign-off failed ``parasitics`` on one net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 740 s
           fail SS: 1 of 41437 loaded nets have no or partial parasitics (unrouted or open?): _11447_

The net gains the spare input ``spare_g22_aoi22/A2`` through a branch, and
the branch's paths had been appended as the router wrote them, the first
starting at the spare's pin. The extraction reads a wire path by path, so
the pieces before the junction stood apart: in its SPEF 10 of the net's 20
nodes were reached from the driver, and the spare's pin was not. The join
now orders the branch's paths from the junction outwards, walking a path
backwards where only its end meets the wire. The open extractor, run alone
on each layout with the kit's RC rules, left the spare's pin unreached on
the old layout and reached every node of all five branch nets on the new
one. The change was routed again with the same result otherwise, and its
sign-off ran again.

Revision 2's edit on the new fabric added 24 cells and removed 6 (a hold
buffer, four gates and a tie cell), and its routing did not end clean with
release 1.5's rule:

.. code-block:: text

   rule of the held nets' release                 rounds   violations left
   release 1.5 (0.5 um for a violation that stays)   8      3 (M2 shorts near x = 46 um)
   0.5 um more each round it stays, within 2 um      14      1
   1 um more each round after a stall, up to 5 um    17      0

The third rule is the flow's now. It rerouted 819 nets by sign-off's count
(795 by the change report) against the ECO's goal of 400, which is listed
as pending. The timing ECO's legalization had also moved a tie cell and its
buffer nearer to their port; the edit now keeps the released cells locked
until the refill. The edit's frozen table names the six removed cells and
the scan register after the new ones (``u_axi_regs.aw_held``), and
sign-off's frozen check passed on it alone.

``make ci`` passed in the working build after the last commit of the
layouts: 36 of 36 steps in 22 min 12 s.

6. Not checked
==============

* No release run from a fresh clone was made, and no layout was compared
  with a second build. The tops were laid out at four threads (the compact
  derivative at six), the make default being eight; only the slice was seen
  to come out identical at four and eight threads.
* The four new mutant survivors of the slice got no run (verification
  section 3.1).
* The case in which a lookup without credit room meets its line in the
  reserved entry and requests it again has no run.
