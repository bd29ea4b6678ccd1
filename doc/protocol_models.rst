=========================
Holme-LCF protocol models
=========================

1. Models
=========

The merge, waiter-list and distributor rules of the slice are checked with
two Murphi models. Both are in ``model/murphi``
and run with ``make model``, which calls ``model/run_models.sh``. The script
translates each model with Rumur, compiles the verifier with
``gcc -O2 -mcx16``, runs it on two threads with a limit of 300 s, and exits
non-zero on any error, on a model that cannot be built, and on a run that
reaches the limit. It then runs each broken variant in ``tests/cases/models``
(a sed edit of a model) and fails if that variant passes. The run is outside
CI.

Both models are at the smallest size at which requests collide, as listed in
the table below.

=====================  =====================  =====================================
Item                   ``lcf_messages.m``     ``lcf_pipeline.m``
=====================  =====================  =====================================
Engine ports           2                      2
Threads (tags)         2 on port 0, 1 on 1    2 per port
Entries                2                      2
Lines                  2                      2
Beats per line         2 (one word each)      2 (one word each, one bank pair each)
Nodes                  not modelled           1 on port 0, 2 on port 1
Credits                1 per port             1 per port
Coprocessors           1                      1
Skid buffer            not modelled           1 entry per port
Words asked for        any                    port 0 word 0 only, port 1 any
=====================  =====================  =====================================

Idle fields (a free entry's line, an empty list's head, a free node, an idle
lane, an idle thread's request) are undefined, so states that differ only in
them are one state.

2. What each model covers
=========================

2.1 Messages
------------

``lcf_messages.m`` has one rule for each message a unit can send or take:
lookup, line request, beat, result and credit, and a core reset at any
point. The slice joins a lookup to a PENDING entry of its line, allocates a
FREE entry otherwise, and holds the lookup while no entry is free. The
coprocessor returns the beats of every outstanding request in any order,
interleaved across lines. A message that the receiver does not expect is an
error: a beat for a FREE entry or a beat already held, a line request for an
id that is still outstanding, a result for a thread that is not waiting or
with another line's word, a result into a full engine buffer, and a credit
beyond the reset count.

2.2 Pipeline
------------

``lcf_pipeline.m`` steps the slice one clock cycle at a time, each register
taking its next value from the values at the start of the cycle. A cycle is
two rules, one for the engines' inputs and one for the coprocessor's beat and
the clock edge. The model contains the skid buffers, the round-robin
arbiter with node reservation at grant, the lookup register with
compare-and-allocate and the registered next-free entry, the miss queue, the
registered fill input and the beat masks, the line buffer, the list heads per
(entry, port, beat), the node pools, the four-stage lane (pick and detach,
node read, result register) with its credits and the registered credit
input, and the entry release. It has only the stalls and bypasses that the
specification states: the append wins the waiter SRAM and the lane reads a
cycle later, an append wins over a detach of the same list, a fill write
holds its bank pair, a miss with no free entry holds the lookup register, and
a lookup compared in the cycle its entry's first beat is accepted joins the
entry.

2.3 Properties
--------------

Both models check the properties listed in the table below.

===============================  ============================================================
Property                         Check
===============================  ============================================================
No waiter lost or served twice   Every waiting thread is held in exactly one place (skid,
                                 lookup register, append command, a node of a list or lane,
                                 result register), and an idle thread in none
Right data                       Every result carries the thread's tag, its line and its word
Node pools                       Every taken node is in exactly one list or lane, and
                                 reservations never exceed free nodes (pipeline)
Credits                          Credits in the slice, in flight and held by the engine add up
                                 to the reset count
One PENDING entry per line       Back-to-back lookups of one line merge
Next-free entry                  The registered next-free entry is FREE (pipeline)
Progress (messages)              From every reachable state a state with no waiting thread can
                                 be reached (Rumur ``liveness``), which excludes deadlock and
                                 livelock
Progress (pipeline)              From every reachable state a result, or a state with no
                                 waiting thread, can be reached. This excludes a deadlock of the
                                 whole slice, at a far lower cost than the per-thread form
===============================  ============================================================

The specification states no order of results, so neither model checks one.

3. What they leave out
======================

The models leave out the following, which the benches cover:

* The data path: one word per beat, so the half select by ``word[0]`` and the
  bit layout of the 128-bit beat are not modelled.
* Sizes: 36 entries, 64 nodes, 8 credits and four ports. The rules do not
  depend on the counts, but overflow of wide counters is not checked.
* Latency: the models check that a waiter can be served, not within how many
  cycles. The 8 and 9 cycle limits are bench checks.
* Fairness: the pick among ready lists is free in the model, so a fixed or
  round-robin pick of the RTL is one of the cases checked, but the model does
  not show that no list starves under continuous load.
* In the pipeline model a lane's pick and bank read are one step, and two
  lanes reading different slots of one bank pair are not arbitrated. The
  lane's beat register, loaded through the bank select, is not a stage of
  its own.
* While no entry is free, the pipeline model holds only a lookup that
  misses, and a hit lets the next lookup be granted in its compare cycle.
  The RTL grants only into an empty lookup register then, so every lookup
  waits every other cycle. The models do not check this pacing.
  ``slice test=entries`` holds misses against a full entry table, and no run
  measures the pacing of hits while no entry is free. The
  engines return each credit in the cycle after the result, the top always
  takes line requests, the coprocessor sends a beat whenever one may come
  (the order of beats stays free), and port 0 asks for beat 0 only, to keep
  the run within the time limit. The engines' timing stays free, so a lookup
  still meets each beat in every cycle, and port 1 still has two waiters of
  one line on different beats.
* The top, the AXI4-Lite registers and cfg_clk.

4. Decisions
============

The models needed the following decisions, each now stated in the Holme-LCF
specification:

* A lane reads a node only when it holds a credit for it. Reading first and
  waiting for the credit afterwards would hold a read result in the lane.
  The RTL differs here. Its lane detaches its next list and reads the head
  node without a credit, returns the node to the pool and holds the waiter
  on the macro's output until a credit comes, so a port can hold one waiter
  more than its 64 nodes. The models do not cover that held read.
* An append to a list wins over a lane detaching that list in the same cycle,
  and the pick waits a cycle. The detach would otherwise clear the head that
  the append has just written.
* While no entry is free the next-free register reloads every cycle, not only
  when a miss uses it, or the slice would never leave the no-free-entry
  state.
* A line can be outstanding at the coprocessor under several ids at once
  (every ARRIVING entry of the line and at most one PENDING entry in each
  slice), so the coprocessor must not match requests by line.
* The core reset also resets the engines' lookup interfaces.

5. Results
==========

The runs of ``make model`` are listed in the table below.

=================  ============  =============  ========  ========
Model              States        Rules fired    Time (s)  Result
=================  ============  =============  ========  ========
``lcf_messages``   3,849,346     21,162,065     125       No error
``lcf_pipeline``   2,565,116     3,994,556      214       No error
=================  ============  =============  ========  ========

The times are the verifiers' own, on two threads, in one run of
``make model``, which took 6 min 9 s in all.

The broken variants show that the checks can fail. The first lets a lane
detach a list in the cycle an append lands on it, and the second keeps the
engines' lookup interfaces across a core reset.

====================================  ====================================  ==========
Variant                               Property that failed                  Trace
====================================  ====================================  ==========
``lcf_messages.no_engine_reset``      every waiter held exactly once        2 rules
``lcf_pipeline.detach_over_append``   node pools consistent                 9 cycles
====================================  ====================================  ==========

6. Counterexamples
==================

Neither model found an error in the rules of the specification. The errors
met while they were built were faults of the models themselves (a property
that read a node of a smaller pool). The two traces below, from the broken
variants, are kept as bench tests.

The pipeline trace has port 0 miss on line 1 (entry 0), then port 1 miss on
line 0 (entry 1). Port 1 sends a second lookup of line 0, which is compared
in the cycle that entry 1's first beat is accepted, so it joins entry 1 and
its append lands in the first cycle that lane 1 may pick the list of
(entry 1, beat 0). Detaching in that cycle loses the appended node. The slice
bench covers it in ``slice test=merge``: two lookups of one line on one port,
timed so that the second is compared in the cycle the line's first beat is
accepted.

The message trace is one lookup followed by a core reset. Without the engine
interface reset the engine's thread keeps waiting for a lookup that the
fabric no longer holds. The fabric bench covers it in ``fabric test=reset_core``:
a core reset with lookups outstanding and results unread, after which every
engine must restart with 8 credits and an empty result buffer.
