=======================
Holme-LCF verification
=======================

1. Testbenches
==============

The slice and the fabric are each verified by a self-checking testbench that
drives and reads the ports alone. Both check every result against the slice
reference model (``model/lcf_model_pkg.sv``), which keeps each engine
thread's line and word and the data the coprocessor model returned. A run
passes when its last line is ``BENCH PASS``. Each bench has a watchdog, uses
no DPI, writes no file and overrides no parameter. The runs are listed in
``designs/lcf_slice.json`` and ``designs/lcf_fabric.json``, and the sign-off
command runs them with ``+period_ns=1.111``. The testbench files are locked.
The runs ``credit_hold`` and ``cfg_reset_held`` are added by the patch
``eco/05_bench_mends.patch``, the runs ``credit_pair`` by
``eco/06_bench_credit_pair.patch``, and the slice's checks of section 2.2
by ``eco/07_bench_survivors.patch``. The build applies them, in order, to a
copy of the testbench for both levels (``build/bench_src``, ``make
bench-sources``) and to revision 2's and revision 3's sources after their
own bench patches. The second patch also builds every reference model with
the whole entry table of 36 entries, since the model refuses a request for
an entry beyond its size. Sign-off's design check allows a bench 12 runs,
so revision 2 runs ``credit_hold`` and revision 3 ``cfg_reset_held`` alone
of the added fabric runs, because their slice is the slice's. The design is
built with ``ENTRIES`` at 35 open entries and one reserved entry, 64 nodes
per port and 8 credits per lane. The testbenches take ``ENTRIES`` from the
package, so their full-table runs fill the 35 open entries.

1.1 Slice runs
--------------

The slice testbench is ``tb/lcf_slice_tb.sv`` with its test sequences in
``tb/slice/lcf_slice_runs.svh``, and the patch adds
``tb/slice/lcf_slice_mend_runs.svh`` and
``tb/slice/lcf_slice_pair_runs.svh``. Its twelve runs are listed in the
table below.

==================  ==========================================================
Run                 Covers
==================  ==========================================================
workload, seed 1    Lookup, beat, burst result and lone-port rate figures, and
                    the rate with every port on lines of its own
latency, seed 1     Request and result latency without contention, beats out
                    of order and interleaved, a lane with no credit. The 16
                    lone lookups must take exactly 4 and 6 cycles
merge, seed 1       Back-to-back merges, a lookup around its entry's first
                    beat
entries, seed 1     Open entries full to the last, one entry freed at a time,
                    every entry held by a lane with one credit and two
                    waiters, waiters on every word of interleaved lines
pool, seed 1        A lone port until its node pool is empty, other ports
                    going on
random, seeds 1-3   ``ctl_enable`` low, random traffic with stops on every
                    side, stale beats, table and pools filled
reset, seeds 1-2    Resets in mid-traffic and at each cycle around a handshake
credit_hold,        Port 1 returns no credit and presents 44 lookups of
seed 1              distinct lines. It must have exactly its 8 results after
                    600 cycles, and ports 0, 2 and 3 then get all 18 results
                    of 6 new lookups each within 1,500 cycles
credit_pair,        Ports 2 and 3 return no credit and present 28 to 36
seed 1              lookups of lines of their own each. Each must have
                    exactly its 8 results after 800 cycles, and ports 0 and
                    1 then get all 12 results of 6 new lookups each within
                    1,500 cycles. The same follows with ports 1, 2 and 3
                    keeping their credits (24 to 32 lookups each) and port
                    0 alone asking
==================  ==========================================================

1.2 Fabric runs
---------------

The fabric testbench is ``tb/lcf_fabric_tb.sv`` with its register map in
``tb/fabric/fabric_tb_pkg.sv``. It keeps one slice model per slice, and its
AXI4-Lite master runs on a clock derived from ``cfg_phase`` as the interface
specification requires: a register on ``core_clk`` samples ``cfg_phase``
and a flop loads the register's inverse. The patch adds
``tb/fabric/fabric_mend_runs.svh`` and ``tb/fabric/fabric_pair_runs.svh``.
Its twelve runs are listed in the table below.

==================  ==========================================================
Run                 Covers
==================  ==========================================================
workload            Lookup, beat, burst result and lone-engine figures
latency             Request and result latency against the limits of 8 and 9
                    cycles, interleaved lines, a starved lane. The 32 lone
                    lookups must take exactly 6 and 8 cycles
shared_stale        Two and eight slices on one line, stale and duplicate
                    beats, STATUS write one to clear, every slice's open
                    entries held full twice, slice 5's beat mux with two
                    ports loaded
axi                 Register map, paired write and read, slice enable,
                    COUNT_CLEAR, stale beats swept across a COUNT read and
                    across COUNT_CLEAR at both ``cfg_phase`` values
resets              Core reset, cfg reset and both, AXI access to the
                    core domain during a core reset
reset_sweep         Resets at each cycle of an engine handshake and of an AXI
                    transfer
random, seeds 1-2   Random traffic, backpressure, credit starvation, slice
                    enable changes
cfg_phase_hold      ``cfg_phase`` held at 0 and at 1 for 2 to 7 core cycles
                    during register and engine traffic
credit_hold         The slice run's case on engines 4 to 7: engine 5 without
                    credit, 44 lines, then 18 results for engines 4, 6 and 7
                    within 1,500 cycles, and slice 1's counters after the
                    drain
credit_pair         The slice run's first case on slice 2: engines 10 and 11
                    without credit, then 12 results for engines 8 and 9
                    within 1,500 cycles, and slice 2's counters after the
                    drain
cfg_reset_held      A cfg reset with writes held behind an unanswered
                    response: COUNT_CLEAR (the lookups counter must still
                    read 4), STATUS write one to clear (the bit must stay
                    set), CTRL (0x00 held behind 0x7F, with lone lookups on
                    slices 0 to 6 at exactly 6 cycles across the reset and
                    CTRL 0xFF after it), and a read held behind an unanswered
                    read. No response may follow the reset
==================  ==========================================================

1.3 Exact latency
-----------------

The latency runs keep the limits of 8 and 9 cycles (6 and 7 for the slice's
part) for every case, and add an exact check for the lone lookups, which
meet no contention. Each must take the cycles of the pipeline tables of the
Holme-LCF specification, section Pipeline and latency, listed below.

=======  ==========================================  =====  =====  =====
Level    Path                                        Cases  Limit  Exact
=======  ==========================================  =====  =====  =====
Fabric   Engine handshake to ``cop_req_valid``       32     8      6
Fabric   ``cop_rsp`` handshake to ``eng_rsp_valid``  32     9      8
Slice    Engine handshake to ``miss_valid``          16     6      4
Slice    ``fill_valid`` to ``eng_rsp_valid``         16     7      6
=======  ==========================================  =====  =====  =====

Cases with two waiters, interleaved lines or a starved lane keep the limit
alone. Each run fails if fewer exact checks ran than planned.

1.4 Held cfg_phase
------------------

The interface specification asks that ``cfg_phase`` toggle every core cycle,
and that the chip clock its AXI4-Lite master from it by the fabric's two
flops. The cfg_phase_hold run shows what a hold does with the master so
clocked. Twenty holds, ten at each value and two of each length (2, 3, 4, 5
and 7 core cycles), start at random points of continuous register traffic
(each CTRL write read back, and a CTRL write paired with a read of ID) while
every engine offers random lookups. The run fails if any of the following
is seen:

- a slave output (ready, response valid, data or response code) that
  changes at a core edge where the master's clock did not rise
- a hold of n cycles whose longest cfg_clk cycle is not n + 1 core cycles
- a write or read whose handshake count on any channel differs from the
  transfers presented, or a read that returns wrong data
- no hold at either value that falls inside an open transfer

The run passed in the bench run build/bench_fabric_hold of 2026-12-24
(``--only bench``, every fabric run). Each hold of n core cycles gave one
cfg_clk cycle of n + 1 core cycles at both values, and every one of the 20
writes and 30 reads was taken and answered once with the expected data.

2. Checks added for the mutant survivors
========================================

Each check below was added for a mutant that the benches had let through.
Every one fails with that mutant switched on and passes without it, as the
mutant runs of section 3.1 recorded (``mutants/runs/NUMBER.log`` of each
run).

2.1 Slice
---------

An entry must not free while a lane still holds one of its waiters. In the
entries run, port 0 is starved down to one credit and the table is filled.
Each entry in turn gets two port-0 waiters on one beat, then its four beats.
The lane sends one result and stops with the second waiter detached, and a
new line is looked up on another port. The check is that no miss request
comes until one credit is returned and the lane sends the second result.
With ``distributor.sv:97`` (``lane_holds == '0`` stuck at 1) the run fails
as below.

.. code-block:: text

   BENCH FAIL bench cycle 2990: entries: entry 22 freed while lane 0 held one of its waiters with no credit (1 waiting)

2.2 Slice checks of release 1.6's survivors
-------------------------------------------

Four mutants of the slice's sign-off in run 072 survived, on lines that the
reserved entry had changed or moved. The bench patch
``eco/07_bench_survivors.patch`` adds a check for each to an existing run,
and one for the reserved entry's exception of specification section 2.2,
so the bench keeps its twelve runs. The checks are listed in the table
below with the mutant that each catches.

==============================================  ============  ===================================================
Mutant                                          Run           Check
==============================================  ============  ===================================================
``waiter_list.sv:172``, node 41 of port 3       pool          Every port fills its node pool twice, and every
never released                                                lookup gets exactly one result
``distributor.sv:98``, ``list_waiting[3]`` of   entries       Each port keeps one waiter listed in every open
entry 22 stuck at 0                                           entry, its lane without credit, while every beat
                                                              arrives; none of those entries is requested again
``merge_cam.sv:283``, the saturated count of    pool          A port beyond its credits takes one lookup a cycle
group 2 read as 1                                             while open entries are free, from an empty table
                                                              and with entries 0 to 17 free and 18 to 34 held
``entry_reserve.sv:63``, ``reserve_join``       credit_hold   Each port in turn keeps its credits and joins
stuck at 0 for port 1                                         entry 35 with the 7th or the 8th lookup of a burst;
                                                              its waiter there gets its result
Reserved entry's exception                      credit_pair   A port without credit room asks for entry 35's
                                                              line while it is PENDING; the line is requested
                                                              again from an open entry after entry 35's first
                                                              beat, and each waiter gets its own fetch's data
==============================================  ============  ===================================================

Each check fails on its mutant, made as a copy of the RTL, and the twelve
runs pass on the RTL, in the simulator with seed 1 and in a Verilator build
without the design's assertions, whose runs took 0.89 s at most. The first
failures are quoted below in the order of the table. The last line is from
a copy in which a lookup without room may join the reserved entry
(``merge_cam.sv:212``, ``hit_reserved`` taken as 0 in ``complete``).

.. code-block:: text

   BENCH FAIL bench cycle 4053: pool fill of port 3: port 3 sent 66 results for 65 lookups answered, a node of its pool given to two waiters
   BENCH FAIL bench cycle 7492: entries listed on port 3: entry 22 requested again while port 3 still had a waiter in its lists (35 waiters, lane without credit)
   BENCH FAIL bench cycle 4762: pool low entries of port 2: port 2 beyond its credits took 12 misses in 21 cycles with entries 0 to 17 free and 18 to 34 held, one a cycle expected
   BENCH FAIL bench cycle 3256: credit_hold reserved entry at lookup 8: port 1 kept its credits and its waiter in reserved entry 35 (line 0x42ccbfa) got no result, 8 results and 2 waiters left
   BENCH FAIL bench cycle 2720: credit_pair reserved line: port 3 asked line 0xd31fce9 without credit room and the line was requested 1 times, twice expected (reserved entry 35, then an open entry)

The first copies of the count and the join mutants changed every group of
the count and every port. Sign-off's mutants change one group (entries 12
to 17) and one port (port 1). Its run in run 073 let both through the first
checks, which filled the table from empty and joined from port 0 only, so
the checks were widened to the cases above. A join at the 7th lookup of the
burst passes on both copies, since the grant in the same cycle keeps the
hold, and only the 8th reaches them.

2.3 Fabric
----------

The checks added to the fabric bench are listed in the table below with the
survivor each one catches.

========================================  ============  ============================================
Survivor                                  Run           Check
========================================  ============  ============================================
``distributor.sv:93``, ``lane_holds[0]``  shared_stale  Every slice's table held full twice, the
inverted, slice 6                                       first round's beats in port order
``merge_cam.sv:134``, ``fill_hit[8]``     shared_stale  Every slice's table held full
stuck at 1, slice 0
``waiter_list.sv:66``, head enable        shared_stale  Waiters on every port of every entry
inverted, slice 1
``round_robin.sv:30``, ``last`` never     shared_stale  Slice 5's beats from ports 0 and 1 taken in
loaded, slice 5's beat mux                              turn, 3 apart at most
``clock_mux.sv:22``, ``select`` stuck at  axi           Stale beat swept across a COUNT read
1 at pin B2
``event_counters.sv:71``,                 axi           Stale beat swept across COUNT_CLEAR
``count_clear_seen`` inverted
========================================  ============  ============================================

The first failure that each survivor gave in build/vplus/fabric_mutants is
quoted below, in the order of the table (for the head enable, the second
line, after the drain timeout).

.. code-block:: text

   BENCH FAIL cycle 3979: round 1: slice 6 sent 35 line requests over 35 entry ids with its table held full, 36 expected
   BENCH FAIL cycle 2547: round 0: slice 0 sent 35 line requests over 35 entry ids with its table held full, 36 expected
   BENCH FAIL slice 1 model cycle 4489: entry tables, round 0: lookup on port 0 tag 4029 (line 0x8200070 word 1, issued cycle 1116) never served
   BENCH FAIL cycle 1343: round 0: slice 5 took 72 beats from port 0 and 2 from port 1, 70 apart at worst, with both ports holding its beats
   BENCH FAIL cycle 4495: COUNT read at edge 4480, stale beat taken at edge 4477 (cfg_phase 1): read 7, expected 8
   BENCH FAIL cycle 4756: COUNT_CLEAR written at edge 4734, stale beat taken at edge 4732 (cfg_phase 0): count 0, expected 1

The two sweeps send one stale beat per step at a varying offset from the
AXI handshake, so that both ``cfg_phase`` values fall on each side of the
boundary. A beat taken at core edge h must be in a COUNT read whose address
is taken at edge h + 3 or later, and must survive a COUNT_CLEAR whose write
is taken at edge h + 2 or earlier. Each sweep also fails if no step lands
on one side of its boundary, or if no beat is taken at one of the phases.

2.4 Entry release bench
-----------------------

The slice's locked testbench lets the append compare of one entry through
when it is inverted (``append_entry == e`` in ``append_here`` of
``distributor.sv``), so a bench of its own
(``tests/survivors/lcf_slice_release_tb.sv``) holds the release. Each case
fills the 35 open entries from port 3, one waiter on beat 3 in each, frees
one entry and then completes the entry under test while ports 0 to 2 stream
hits onto three other PENDING entries, so that a lookup is compared in
every cycle. Two misses follow back to back, 1, 4, 7 or 10 cycles after the
last result of the entry under test. An entry is released in the cycle its
last result is on ``eng_rsp_valid`` and can be allocated from the next
cycle. The first miss therefore takes the free entry and the second the
released one without a hold, and their line requests must leave exactly
two cycles apart. A case also fails if the ``stat_lookup`` pulses leave a
gap between the last result and the first request, because the rule is
then not under test.

The case runs once for each of the 35 open entries and once for the
reserved entry 35. Port 3 has no credit room once the open entries are
full, so in the reserved case a miss of port 2 takes entry 35, whose beats
are then held back in the same way. Port 2 keeps its credit room with
that waiter and its stream hits. The second miss, of port 1 with six
waiters, has room as well, and takes entry 35 again because the first miss
has taken the only free open entry.

``make survivor`` runs the bench on the RTL and ``make test-survivor`` on
copies with the compare inverted at entries 25, 0, 34 and 35, which include
the last open entry and the reserved one. In run 072 the RTL passed all 36
cases and each copy failed on its own entry alone. A copy inverted at an
open entry fails because the second miss takes entry 35 in place of the
released entry, with its request still two cycles behind the first. The
copy inverted at entry 35 fails because the second miss holds until the
late release, as below.

.. code-block:: text

   survivor: PASS 36 entries (35 open, 1 reserved), second miss 2 cycles behind the first in each, cycle 5080
   survivor: FAIL entries 35, first entry 35: last result in cycle 5066, requests of entries 1 and 35 in cycles 5078 and 5082, 4 apart where 2 is expected

That copy also sets off the design's own assertion on waiters in the
reserved entry (``entry_reserve.sv``) from the first fill on, since every
append of port 3 to another entry then counts as a port-3 waiter in entry
35. In the same run a sweep of the inverted compare over all 36 entries
failed on each entry alone. The reserved case, run once with each of the
four gaps, passed on the RTL and failed on that copy with each. The mutant
stuck at 1 of item 1 in section 4 passes this bench.

3. Results
==========

3.1 Mutants
-----------

The mutant results before and after the checks of section 2 are listed in
the table below. The bars are 26 of 30 over all modules and 14 of 20 in
control logic.

======  ========================  ====================  ========  ==========================
Level   Run                       All                   Control   Survivors
======  ========================  ====================  ========  ==========================
Slice   before, build/vplus/      30 of 30              17 of 20  ``distributor.sv:96`` (2),
        slice_mutants_base                                        ``distributor.sv:97``
Slice   after, build/vplus/       30 of 30              18 of 20  ``distributor.sv:96`` (2)
        slice_mutants
Fabric  before, build/            26 of 30 (1 proved    18 of 20  the six of section 2.3
        signoff_fabric_mutants    equivalent)
Fabric  after, build/vplus/       30 of 30 (1 proved    20 of 20  none
        fabric_mutants            equivalent)
Slice   run 072, build/           26 of 30              18 of 20  ``waiter_list.sv:172``,
        signoff_slice_full                                        ``distributor.sv:98``,
                                                                  ``merge_cam.sv:283``,
                                                                  ``entry_reserve.sv:63``,
                                                                  ``distributor.sv:104`` (2)
Slice   run 073, build/           30 of 30              18 of 20  ``distributor.sv:104`` (2)
        signoff_slice_full
======  ========================  ====================  ========  ==========================

The rows of runs 072 and 073 are the slice's sign-off of release 1.6,
before and after the checks of section 2.2. Four survivors of run 072 were
new draws on lines that the reserved entry had changed or moved, and the
checks catch all four in run 073. The two that are left are items 1 and 2
of section 4 (``distributor.sv:104`` is the line that section 4 and the
table's earlier rows name as ``distributor.sv:96``, moved by the reserved
entry's changes).

3.2 Coverage
------------

Line and branch coverage over all runs is listed in the table below. The bar
is 90% of each. No exclusion is needed at either level.

======  ==============================  ===================  ===================
Level   Run                             Lines                Branches
======  ==============================  ===================  ===================
Slice   before, build/vplus/            100% (310 of 310)    100% (113 of 113)
        slice_coverage_base
Slice   after, build/vplus/             100% (310 of 310)    100% (113 of 113)
        slice_coverage
Slice   run 072, build/                 100% (363 of 363)    100% (134 of 134)
        signoff_slice_full
Fabric  before, build/vplus/            100% (535 of 535)    100% (181 of 181)
        fabric_coverage_base
Fabric  after, build/vplus/             100% (535 of 535)    100% (181 of 181)
        fabric_coverage
======  ==============================  ===================  ===================

3.3 Run time
------------

The simulation time of all runs of each level, as the sign-off command
reported it (``rtl_simulation_s``), is listed in the table below. The limit
is 40 s for all runs of a level together.

======  ==========================================  =========
Level   Run                                         Time (s)
======  ==========================================  =========
Slice   before, build/signoff_slice_bench           1.1
Slice   after, build/vplus/slice_mutants            1.4
Fabric  before, build/signoff_fabric_bench          26.6
Fabric  after, build/vplus/fabric_mutants           27.7
Slice   exact latency, build/faults_bench_slice     1.6
Fabric  cfg_phase_hold, build/bench_fabric_hold     31.5
======  ==========================================  =========

The fabric's entry tables and beat mux check take the shared_stale run from
1,008 to 4,258 core cycles, and the counter sweeps take the axi run from
4,296 to 5,382.

3.4 Planted faults
------------------

The faults of the table below are planted by the sign-off command in a copy
of the project (``[[fault]]`` in each level's configuration), and each must
turn a passing item into a failing one. The patches and the netlist script
are in ``tests/cases/faults``. Every item that they rely on passed on the
clean tree in the bench runs build/faults_bench_slice and
build/bench_fabric_hold and in ``make own-scan`` (build/faults_scan_clean),
all of 2026-12-24.

=========================  ======  ========================================  ===================================
Fault                      Level   Plants                                    Caught by
=========================  ======  ========================================  ===================================
cam_no_loop_back           Slice   A lookup cannot match the entry           Every run but pool: the merge
                                   allocated in the cycle before, so         CAM's one-match assertion, and the
                                   back-to-back lookups of one line do not   bench's second request of a
                                   merge                                     pending line (random seed 1)
line_buffer_banks_swapped  Slice   Fill writes exchange banks 0 and 1, and   workload: wrong data on port 0
                                   2 and 3
miss_queue_no_bypass       Slice   A push into the empty miss queue waits a  latency: lone request took 5
                                   cycle in the queue                        cycles, exactly 4 expected
slice_result_delayed       Slice   One more register at the slice's          latency: a result event counted
                                   ``eng_rsp`` outputs                       ahead of its result, then lone
                                                                             result took 7 cycles, exactly 6
                                                                             expected
result_extra_register      Fabric  One more register between the response    latency: lone result took 9
                                   crossbar's fill register and the slice    cycles, exactly 8 expected (the
                                   pins                                      limit of 9 still holds), and axi:
                                                                             a COUNT read one beat short
axi_master_one_flop        Fabric  The bench's AXI master clocked by one     cfg_phase_hold: slave outputs
                                   flop loading ``cfg_phase``                change between master edges
scan_in_swapped            Fabric  Top ``scan_in`` bits 0 and 1 exchanged    ``make own-scan``: the chain trace
                                   in the final netlist of the fault run's   (chain from scan_in[0] ends at
                                   copy                                      scan_out[1])
scan_link_cut              Fabric  The clock pin of the first top scan flop  ``make own-scan``: the shift
                                   tied low in the final netlist of the      simulation (1 of 136 chains fails)
                                   fault run's copy
=========================  ======  ========================================  ===================================

The tries are the ``--only faults`` runs build/faults_try_slice2 and
build/faults_try_fabric2 of 2026-12-24, which caught every fault. Each also
runs the items on a clean copy first. The slice's four faults took 119 s (2
minutes with the copy) and the fabric's four took 537 s (9 minutes with the
copy), with 4 cores each and one level after the other, while a whole fabric
sign-off run shared the machine. A chain's broken wiring fails the trace
before the simulation starts, so the cut clock stands for a chain that the
trace accepts and that still does not shift.

3.5 Throughput
--------------

The slice bench's beat rate of 0.500 per cycle (run 043) is the slice's own
figure, and equals its fill input's bound of one beat every other cycle.
The fabric bench's workload gives 0.453 per slice (run 047). The four
coprocessor ports deliver at most four beats a cycle to the eight slices,
that is at most 0.5 per slice, and the response crossbar's arbitration
costs the rest. In that measurement only slices 0 and 5 stream, so the
ports themselves are not full. A beat at the head of a port's skid buffer
for a slice that took a beat in the cycle before holds back the beats
behind it for the other slice. That share is read from the design and is
not measured on its own.

4. Misses and weaknesses
========================

The survivors of the locked testbenches, and the limits of the checks that
were added, are listed below.

1. ``distributor.sv:96``, ``append_valid`` stuck at 1 in ``append_here`` of
   entry 3, survives and is not reachable from the ports. The append entry
   is reloaded every cycle with the entry that the compared lookup hit,
   which is PENDING, or with the next-free entry, which is FREE. It never
   names an entry that is ARRIVING with all four beats, so the valid bit
   never decides a release.

2. ``distributor.sv:96``, ``append_entry == e`` inverted in ``append_here``
   of entry 25, survives the locked testbench and is caught by the entry
   release bench of section 2.4. Its early release (an append of the entry
   itself in flight) cannot happen, because an append is valid one cycle
   after its compare and beats come at most every other cycle. What remains
   is a release held back in every cycle in which another entry takes an
   append. While no entry is free, the arbiter grants at most every other
   cycle and stops while a miss holds, so the bench keeps one entry free
   during the release. The bench holds the RTL's request spacing of exactly
   two cycles, which the specification does not state, and gives each entry
   one waiter on port 3. A release with waiters on several ports or lists,
   and one that comes while a miss already holds, are not exercised.

3. The COUNT read and COUNT_CLEAR lags of the axi run (3 and -2 core edges
   from the beat's ``cop_rsp`` handshake) are not stated in the
   specification. They were read from the design and are held to one core
   cycle. A design that moves either one, even within the specification,
   fails the axi run.

4. The fabric's entry-table checks reach entry 8 of slice 0, entry 12 of
   slice 6 and list 112 of slice 1 because entries are allocated in index
   order after a drain. That order is not specified, and a different
   next-free policy could leave those entries unexercised in the fabric.
   The slice bench reaches them in its own runs.

5. The fairness check holds slice 5 alone, with beats on ports 0 and 1.
   The other slices' muxes and ports 2 and 3 are not checked for order.

6. The counter sweeps rely on cfg_clk rising after the divide flop has
   loaded, one step behind core_clk, as it does in the RTL. A netlist that
   orders the two clocks differently in a zero-delay run could move the
   lags of item 3 by one core cycle. The gate-level runs (``gatesim``) of
   run 045 passed all eight fabric runs on the synthesized and the final
   netlists from four start states, so the netlists of that run keep the
   order.

7. The cfg_phase_hold run reads the ports alone, so the fabric's cfg_clk is
   not seen. Its edges are inferred from the slave's outputs, which change
   only after a cfg_clk edge, and a slave that answered nothing for a while
   would let a misplaced edge pass unseen for that while. Holds are 2 to 7
   core cycles long, and none falls inside a reset.

8. With a single-flop master every fabric run but cfg_phase_hold still
   passes, as the try of axi_master_one_flop showed, because the two
   clocks agree while ``cfg_phase`` toggles.

9. The fabric's runs took 31.5 s together in build/bench_fabric_hold,
   against the limit of 40 s, and the cfg_phase_hold run took 1.5 s of it.
   The times vary with the machine's load, so the margin of 8.5 s is not
   fixed.

10. The cfg_phase_hold run, the exact-latency checks and the two-flop
    master clock ran at gate level in runs 048 to 050, whose ``gatesim``
    checks passed every fabric run on the synthesized and final netlists.

11. ``entry_reserve.sv:64``, the term ``grant_valid & grant_covered &
    reserve_open`` of ``reserve_held`` stuck at 1 in ``u_slice_3``,
    survives the bench of every top (29 of 30, 20 of 20 in control logic,
    run 074). ``reserve_held`` stops only ports without credit room, and
    the fabric's runs without credit room keep engines of slices 1 and 2
    only, so no port of slice 3 is held by it. The fabric bench has no run
    for it.

5. Revision 2
=============

The revision 2 bench is the fabric bench with the bench patch of ``eco/``
applied, in ``build/rev2_src``. Every run checks each AXI4-Lite response
against the revision 2 rule (OKAY for a mapped word, SLVERR and read data 0
for an unmapped one), and a monitor fails any run in which ``axi_bresp`` or
``axi_rresp`` changes while its response waits. The ID value is
``0x4C434602``. The latency checks are those of revision 1. The run that the
patch adds is listed in the table below.

==================  ==========================================================
Run                 Covers
==================  ==========================================================
axi_map             Write and read of every word from 0x000 to 0x1FC and of
                    0x200, 0x204, 0x3FC, 0x404, 0x7FC, 0x804, 0x904, 0xA08,
                    0xFF8, 0xFFC, 0x003, 0x00F, 0x013, 0x117, 0x11B and
                    0x1FF, with both codes, read data and the registers that
                    a stray write would change. A write and a read of one
                    unmapped address in one cycle, partial writes, writes to
                    read-only registers, responses held for 6 cycles while
                    the next address is taken, accesses inside a core reset,
                    and a cfg reset with both responses waiting followed by
                    an access in the first cycle after it
==================  ==========================================================

Against the revision 1 RTL the run fails with 205 failures, the first
``AXI write of 0x010 (wstrb 1111) answered OKAY, expected SLVERR``. Scratch
copies of the RTL with one planted bug each (a code taken from the current
address or loaded at address acceptance, a sticky SLVERR, a decode that
ignores address bit 11, a counter window that takes offset 0x18, swapped
codes, a code that depends on the strobes, an unmapped write landing on
CTRL or STATUS, unmapped reads with data) each failed it.

In the revision 2 sign-off of run 054 the bench passed 13 of 13 items, gate
simulation 20 of 20, coverage 3 of 3 and mutants 2 of 2. The runs took 42 s
in all on a loaded machine, against the 40 s that the sign-off command
advises, and 35.1 s alone (``axi_map`` 4.0 s). A cfg reset that fails to
clear ``axi_bvalid`` or ``axi_rvalid`` is not seen by ``axi_map``, because
the port closes before the reset and the change cannot reach the ports.
Addresses above 0x200 are sampled, not swept. Run 058 gave the same item
counts in the release 1.1 sign-off (13, 20, 3 and 2, with 37.1 s of RTL
simulation).

The four-state check runs on revision 2 as well (``make xprop-rev2``, with
``eco/04_xprop.patch``), and it passed in CI on commit ``6a6a69e``. It reads
58 words, six of them unmapped, and found no unknown control output and no
wrong response code. Its bad case, without
the reset of ``read_error``, fails on ``axi_rresp`` in four checked cycles.

6. Compact derivative
=====================

The compact derivative has revision 2's RTL and bench, so its sign-off
runs the revision 2 bench, built from the patched copy, on its own
synthesis and final netlist. The testbench, its run file, the SRAM models,
the reference model and the bench patch are locked for the derivative: the
sign-off command's lock check compares them with the locked copies, and no
check that judges the derivative was changed for it.

What runs on the derivative is listed in the table below.

===============================  ==========================================================
Check                            Runs on
===============================  ==========================================================
Bench, coverage, mutants         The revision 2 RTL, in the derivative's sign-off
Gate-level bench (``gatesim``)   The derivative's synthesized and final netlists
Equivalence, RTL match           The final netlist against its synthesis and the RTL
Four-state start-up              The revision 2 RTL (``make xprop-rev2``), which the
                                 derivative shares
Scan shift                       All 136 chains of the derivative's final netlist with the
                                 released slice (``make own-checks-compact``)
Flat timing, clock tree, SLVT,   The derivative's layout with its sign-off run's parasitics
summed IR drop                   (``make own-checks-compact``)
Floorplan                        The derivative's placement (``make
                                 compact-floorplan-check``, in CI)
Planted fault                    ``release_outline``: the derivative's floorplan at the
                                 release's channels and row ends must fail the floorplan
                                 check on its channels
===============================  ==========================================================

The four-state check was not run on a netlist of the derivative, because
it runs on RTL, which is revision 2's.

7. Speed grade of 1 GHz
=======================

The grade's slice has the released slice's RTL and bench, and its top
revision 2's, so its sign-off runs those benches on the grade's own
synthesis and final netlists. The benches stay locked: they run at their
default period of 1.111 ns, except the workload run that gives the power
activity, which sign-off runs at 1.0 ns (``power.workload``). No check that
judges the grade was changed for it.

What runs on the grade is listed in the table below.

===============================  ==========================================================
Check                            Runs on
===============================  ==========================================================
Bench, coverage, mutants         The slice's RTL and revision 2's RTL, in the grade's two
                                 sign-off runs
Gate-level bench (``gatesim``)   The grade's synthesized and final netlists of both levels
Equivalence, RTL match           Each final netlist against its synthesis and the RTL
Frozen                           Ports, pins, pin order and outline against the released
                                 slice and the compact derivative's top
Scan shift                       All 136 chains of the grade's final netlists
                                 (``make own-checks-1ghz``)
Flat timing, clock tree with     The grade's layout with its sign-off runs' parasitics
the 30 ps window, SLVT, summed   (``make own-checks-1ghz``)
IR drop
Planted faults                   ``released_clock``: the grade's slice with the released
                                 1111 ps clock and -100 ps engine window must fail the
                                 constraint check. ``slices_behind_window``: every slice
                                 clocked 40 to 60 ps late must fail the own clock check's
                                 30 ps window
===============================  ==========================================================

Both faults were caught in run 064. The clock check's window was also seen
to fail on a correct layout timed with placement estimates in place of
extracted parasitics (the top led two slices by 35.5 ps at FF), which is why
the top's fault is judged on the flow's final extraction.

8. Spare cells and revision 3
=============================

The base has the grade's RTL and benches and its own layout, so its two
sign-off runs judge the grade's function on the base's netlists. Revision 3
has a bench of its own, revision 2's with the patch ``eco/rev3/03_bench.patch``
applied in ``build/rev3_src``. Every run checks revision 3's write
responses (OKAY only at CTRL, STATUS and COUNT_CLEAR) and revision 2's read
responses, and the ID value ``0x4C434603``. The run that the patch adds is
listed in the table below.

==================  ==========================================================
Run                 Covers
==================  ==========================================================
axi_read_only       Writes of a pattern that would show if taken to ID, every
                    COUNT word and both gaps of all eight slices, 30 unmapped
                    words (every one-bit flip of address bits 4 to 11 from
                    the writable words, and words below, between and above
                    the map), each followed by reads of the written word,
                    CTRL, STATUS and the slice's counters; writes to the
                    writable words that change nothing, at unaligned
                    addresses and with partial strobes; a write and a read of
                    ID in one cycle; held OKAY and SLVERR responses; accesses
                    inside a core reset
==================  ==========================================================

Against revision 2's RTL the revision 3 bench fails in six runs, among them
``axi_read_only`` with 66 failures (the ID value, and OKAY where SLVERR was
expected). Ten scratch copies of revision 3's ``axi_regs`` with one planted
bug each (one COUNT word answering OKAY, address bit 4 or 11 dropped from
the write test, ID writes answering OKAY, CTRL, STATUS or COUNT_CLEAR
decoded from too few address bits, the response loaded every cycle, the old
ID, revision 2 with only the ID patch) each failed ``axi_read_only``. A
STATUS decode from nine address bits first survived a draft of the run,
which since writes every one-bit flip of the writable words' address. A lost
reset of the write response register is not seen by this bench, which reads
the code only at handshakes; the four-state check covers it.

The four-state check runs on revision 3 (``make xprop-rev3``), with writes
to ID and two COUNT words that must answer SLVERR. Its bad case
(``make test-xprop-rev3``) removes the reset of ``write_error`` and must fail
on ``axi_bresp``.

What runs on the base and revision 3 is listed in the table below.

===============================  ==========================================================
Check                            Runs on
===============================  ==========================================================
Bench, coverage, mutants         The slice's and revision 2's RTL in the base's runs,
                                 revision 3's RTL in its own
Gate-level bench (``gatesim``)   Each configuration's synthesized and final netlists
Equivalence                      The base's final netlists against the grade's synthesis,
                                 and revision 3's edited netlist against the synthesis of
                                 its RTL
Frozen                           The base against the released slice and the compact top
                                 (ports, pins, pin order, outline); revision 3 against the
                                 base (base layers, clock tree, ports, pins, pin order,
                                 outline, and the M6, V6 and M7 wires)
Goals                            Cell area at both levels, the top's power and its hold
                                 reserve of 6 ps; revision 3's unchanged cells, nets
                                 rerouted and power
Scan shift, flat timing, clock   The base's and revision 3's layouts
tree, SLVT, summed IR drop,      (``make own-checks-spare``, ``make own-checks-rev3``)
spare check
Planted faults                   ``spares_removed_in_region`` (slice) and
                                 ``spares_removed_in_west_block`` (top): the base's final
                                 DEF with the spare groups of one region taken out must
                                 fail the own spare check. ``new_cell_for_spare``:
                                 revision 3 with one new cell in place of a used spare
                                 must fail ``frozen``
===============================  ==========================================================
