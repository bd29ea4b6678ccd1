=========================
Holme-LCF protocol models
=========================

1. Models
=========

The merge, waiter-list and distributor rules of the slice, and its rule for
ports that keep their credits, are checked with three Murphi models. All
three are in ``model/murphi`` and run with ``make model``, which calls
``model/run_models.sh``. ``make model MODELS=lcf_credits`` runs one model
and its broken variants alone. The script
translates each model with Rumur, compiles the verifier with
``gcc -O2 -mcx16``, runs it on two threads with a limit of 300 s, and exits
non-zero on any error, on a model that cannot be built, and on a run that
reaches the limit. It then runs each broken variant in ``tests/cases/models``
(a sed edit of a model) and fails if that variant passes. The run is outside
CI.

The first two models are at the smallest size at which requests collide.
``lcf_credits.m`` is at the smallest size at which ports that keep their
credits can hold every open entry while another port must still be served.
The sizes are listed in the table below.

=====================  =====================  =====================================  ===========================
Item                   ``lcf_messages.m``     ``lcf_pipeline.m``                     ``lcf_credits.m``
=====================  =====================  =====================================  ===========================
Engine ports           2                      2                                      3
Threads (tags)         2 on port 0, 1 on 1    2 per port                             2 on port 0, 1 on 1 and 2
Entries                2                      2                                      1 open, 1 reserved
Lines                  2                      2                                      2
Beats per line         2 (one word each)      2 (one word each, one bank pair each)  2 (one word each)
Nodes                  not modelled           1 on port 0, 2 on port 1               not modelled
Credits                1 per port             1 per port                             1 per port
Coprocessors           1                      1                                      1
Skid buffer            not modelled           1 entry per port                       1 entry per port
Words asked for        any                    port 0 word 0 only, port 1 any         word 0 only
Ports keeping credits  none                   none                                   every set of at most 2
=====================  =====================  =====================================  ===========================

Idle fields (a free entry's line, an empty list's head, a free node, an idle
lane, an idle thread's request, an empty lookup register) are undefined, so
states that differ only in them are one state.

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

2.3 Credits
-----------

``lcf_credits.m`` checks the reserved entry and the tentative grant at the
level of messages, as ``lcf_messages.m`` does. Entry 0 is the open entry and
entry 1 the reserved entry. A port has credit room when its credits exceed
its waiters in the entries, so with one credit a port has room only while
its credit is back in the lane and none of its threads waits in an entry.
Port 0 has two threads, so that it can wait beyond its credit and can hold
a lookup behind a waiter in the reserved entry.

The arbiter may grant any port with a lookup in its skid buffer, except a
port without room that has a waiter in the reserved entry. A lookup with
room may join or take either entry, and a miss with room holds the lookup
register while no entry is free. A lookup without room is granted outright
while the open and the reserved entry are both FREE, and tentatively
otherwise. It may join or take the open entry only. A tentative lookup that
does not complete leaves the register and stays in its skid buffer. A free
entry is taken lowest first, so the reserved entry is taken only while the
open entry is in use. The coprocessor sends the beats of every allocated
entry in any order, a result costs a credit and reaches its engine at once,
and an engine returns each credit it holds unless it has stopped.

Each set of ports that may keep their credits is a start state of its own.
Such a port returns credits like the others until it stops, at any point at
which it holds its credit, and it returns none after that. The set of all
three ports is left out because no port would then have to be served, and
so are the sets that differ from a checked one only by swapping ports 1
and 2.

2.4 Properties
--------------

The models check the properties listed in the table below. A property
marked with a model is checked in that model alone.

===============================  ============================================================
Property                         Check
===============================  ============================================================
No waiter lost or served twice   Every waiting thread is held in exactly one place (skid,
                                 lookup register, append command, a node of a list or lane,
                                 result register), and an idle thread in none. A tentative
                                 lookup is held by its skid buffer, which must still hold it
Right data                       Every result carries the thread's tag, its line and its word
Node pools                       Every taken node is in exactly one list or lane, and
                                 reservations never exceed free nodes (pipeline)
Credits                          Credits in the slice, in flight and held by the engine add up
                                 to the reset count
One PENDING entry per line       Back-to-back lookups of one line merge
Reserved entry (credits)         A port with a waiter in the reserved entry holds a credit for
                                 each of its waiters, in any entry or in the lookup register
Next-free entry                  The registered next-free entry is FREE (pipeline)
Progress (messages)              From every reachable state a state with no waiting thread can
                                 be reached (Rumur ``liveness``), which excludes deadlock and
                                 livelock
Progress (pipeline)              From every reachable state a result, or a state with no
                                 waiting thread, can be reached. This excludes a deadlock of the
                                 whole slice, at a far lower cost than the per-thread form
Progress (credits)               From every reachable state a state can be reached in which no
                                 port outside the set that may keep its credits has a waiting
                                 thread (Rumur ``liveness``)
===============================  ============================================================

The credit model checks the line of every result, and its lookups all ask
for word 0. The specification states no order of results, so no model
checks one.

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
  not show that no list starves under continuous load. The credit model's
  arbiter picks any port that may be granted, so it does not show that the
  round robin lets other ports in while a tentative lookup is granted again
  and again.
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
* In the credit model a grant and its compare are one step, and only a lookup
  that holds stays in the lookup register. The registered next-free entry, a
  grant made while the lookup ahead is compared, and the margin of two
  grants in the registered room flag are not modelled. The clauses of the
  specification for a lookup ahead in the register (a lookup with room whose
  compare joins the reserved entry, or a grant with room that may reach it)
  therefore never apply.
* The credit model has no node pools, lanes or result registers. A lane that
  has read a waiter and waits for a credit is not modelled. With one credit
  per port, a port waits beyond its credit only in the open entry and never
  waits in both entries at once. No run of the credit model has three ports
  keeping their credits.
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

The credit model needed the following decisions of its own:

* The ports that may keep their credits are chosen at reset, and only the
  other ports must be served. Had any port been free to stop, stopping every
  port with a waiter would meet the progress property without serving
  anyone. Letting a port stop only while none of its threads waits is not
  enough either, because the port can then always return its credit. With
  that form, a model without the grant rule that
  ``lcf_credits.grant_while_reserved`` removes still meets progress, and in
  the form above it fails.
* A port stops only while it holds its credit. A stop while the credit is in
  the lane takes effect at the next result, which leads to the same states.
* Room is counted without the margin of two grants, because no grant comes
  between a grant and its compare.
* With one open entry, the specification's rule that a grant may reach the
  reserved entry while fewer than two open entries are free makes every
  grant without room tentative. The rule exists for the reload of the
  registered next-free entry, which the model does not have. The model
  therefore grants outright while the open and the reserved entry are both
  FREE, and it is an error if such a lookup then does not complete.

5. Results
==========

The runs of ``make model`` are listed in the table below.

=================  ============  =============  ========  ========
Model              States        Rules fired    Time (s)  Result
=================  ============  =============  ========  ========
``lcf_messages``   3,849,346     21,162,065     149       No error
``lcf_pipeline``   2,565,116     3,994,556      245       No error
``lcf_credits``    628,669       3,604,255      29        No error
=================  ============  =============  ========  ========

The times are the verifiers' own, on two threads, in one run of
``make model``, which took 9 min 52 s in all. The machine was shared with
other jobs (load average about 26 on 15 cores), and the run before the
credit model was added took 125 s and 214 s for the first two models. The
pipeline model is the one nearest the limit of 300 s.

The broken variants show that the checks can fail. The first lets a lane
detach a list in the cycle an append lands on it, and the second keeps the
engines' lookup interfaces across a core reset. The credit model's variants
grant a port without room while it waits in the reserved entry, let a
lookup without room take the reserved entry, and let a tentative miss hold
the lookup register. The second of these also removes the invariant on the
reserved entry, so that the progress property must find the fault alone.
The two progress failures take 48 s and 53 s, since the whole state space is
explored before the liveness check.

========================================  ====================================  ==========
Variant                                   Property that failed                  Trace
========================================  ====================================  ==========
``lcf_messages.no_engine_reset``          every waiter held exactly once        2 rules
``lcf_pipeline.detach_over_append``       node pools consistent                 9 cycles
``lcf_credits.grant_while_reserved``      reserved entry waits only on          6 rules
                                          credited ports
``lcf_credits.reserved_without_room``     ports that return credits are served  21 rules
``lcf_credits.tentative_holds``           ports that return credits are served  17 rules
========================================  ====================================  ==========

6. Counterexamples
==================

No model found an error in the rules of the specification. The errors
met while they were built were faults of the models themselves (a property
that read a node of a smaller pool). The first two traces below, from the
broken variants, are kept as bench tests.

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

In the ``lcf_credits.reserved_without_room`` trace only port 0 may keep its
credits, and its two threads are enough to hold both entries. Its first
thread is served from the open entry and the port stops, holding the
credit. Once the entry is free, the port's next lookup takes it outright
without room, and its second thread, also without room, takes the reserved
entry. A miss of port 1 with room then holds the lookup register, because
neither entry can become free again. With ports 1 and 2 keeping their
credits the variant fails in the same way, each of them holding one entry
while port 0 waits.

In the ``lcf_credits.tentative_holds`` trace port 1 keeps its credit and
waits in the open entry. Port 0, whose credit covers its first thread, sends
a second lookup without room. It is granted tentatively, misses on a line
whose entry is ARRIVING, and holds the register, so that neither port 0 nor
port 2 is granted again.

The ``lcf_credits.grant_while_reserved`` trace has port 1 take the open
entry and port 0's first thread take the reserved entry with room. Port 0's
second thread, without room, is then granted and joins the open entry, so
port 0 waits in the reserved entry with two waiters and one credit. The lane
may serve the open entry's waiter first, and the reserved entry then keeps a
waiter that no credit will serve. The slice bench covers ports that keep
their credits at full size in ``slice test=credit_hold`` (one port) and
``slice test=credit_pair`` (two, then three ports).
