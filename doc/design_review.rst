=======================
Holme-LCF design review
=======================

The plan was reviewed before design work from the requirements and the plan
alone, again after a change of the distributor, and a third time after the
changes that followed the first full sign-off pass. Each finding is listed
with the case that fails, its severity, the fix or the reason for none, and
the run that covers it. Slice bench runs are named ``slice test=NAME`` and
fabric bench runs ``fabric test=NAME``, as in the benches' run lists. Run
records are named by their number in ``runs/``.

1. First review
===============

The findings of the first review are listed in the table below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
R1   Two lookups of one line on one port: the second     High      Lists are last-in first-out. A push writes the      ``slice test=merge``, ``make model``
     must set the first node's next pointer, and the                new node with the old head as next, so an append
     64x28 has no write mask, so an append needs a read             is one write and a delivery one read
     and a rewrite or the waiter is lost
R2   Two misses in consecutive cycles take the same      High      When a miss uses the next-free one-hot it is        ``slice test=entries``, ``make model``
     next-free entry, so one line overwrites the other              reloaded from the free entries with the used one
     and two requests carry one id                                  masked out
R3   With one node left, two lookups of a port granted   High      The arbiter reserves a node at grant and skips a    ``slice test=pool``, ``make model``
     in consecutive cycles both append, and the second              port whose free nodes are all reserved
     overwrites a live node
R4   A line-buffer reload of a shared staging register   High      A read loads only beats present when it was         ``slice test=entries`` (six interleaved
     overwrites a beat written straight into it at the              issued. Superseded by the per-lane beat             lines with waiters on every word, beats
     same edge                                                      registers (D1), where a beat is read only after     at the full rate, lanes taking entries
                                                                    it is written                                       partway), ``make model``
R5   A waiter waits behind another line's missing beat   High      Lists per entry, port and beat, and a lane serves   ``slice test=latency``,
     or behind a lane without credits, about 28 cycles              any list whose beat is present. With D1 each lane   ``fabric test=latency``, ``make model``
                                                                    is independent
R6   With both resets asserted the divide flop was held  High      Replaced by ``cfg_phase`` (S1). The divide flop     ``fabric test=resets``, ``make xprop``
     clear, cfg_clk stopped and no cfg flop took its                loads it every cycle and is never reset
     synchronous reset
R7   A reset falling mid-cycle lets a port complete a    High      Resets are synchronized on both edges. The top's    ``fabric test=resets``,
     handshake on the edge that clears its skid buffer,             ports close one cycle before its logic enters       ``fabric test=reset_sweep``,
     so the lookup is lost                                          reset and the slices' ports in the first cycle of   ``slice test=reset``
                                                                    theirs, and every port opens after its logic
                                                                    leaves reset
R8   A one-core-cycle stale-beat pulse on a cycle that   Medium    Every counter and sticky bit lives on core_clk and  ``fabric test=shared_stale``
     is not a cfg_clk edge never sets a cfg-domain                  is read through the AXI read mux
     sticky bit
R9   A waiter's result 13 to 18 cycles after its beat    High      As R5                                               ``slice test=latency``,
     with two waiters needing beats 3 and 0 on one                                                                      ``fabric test=latency``
     lane, or two interleaved lines
R10  cfg_clk registers fall 320 ps early or 150 ps late  Medium    The divider takes core_clk from a delayed tap of    Run 027, which leaves the cfg_clk
     against the core_clk skew window on 1.111 ns                   its own, both clocks form one skew group, and the   registers 36.5 ps ahead of the core_clk
     paths                                                          budget is split 250 ps trunk, 280 ps slice          registers. Flat timing across the
                                                                                                                        hierarchy has not been run
R11  The sizing parameter set from synthesized cells     Medium    ``ENTRIES`` and the outline are set from a placed   Runs 016 and 017 (28,487 slice cells
     misses the tree, hold and scan buffers, about                  and clocked slice with these counted, and           after the tree at 36 entries)
     280,000 cells against 240,000                                  ``ENTRIES`` is 36
R12  Four 116 um slices with 10 um channels leave 14 um  Medium    Channels and row-end gaps are both held to 12 um    ``scripts/check_floorplan.py``, run 024
     at each row end, over the 12 um channel limit                  or less                                             (channels 11.50 um, row ends 11.33 and
                                                                                                                        11.42 um)
R13  A lone engine sustains half a lookup per cycle      Medium    None. The requirements fix one single-port 64x28    ``slice test=workload``
                                                                   per engine port, and each waiter needs a write      (``FIGURE lone_lookup_rate`` 0.436)
                                                                   and a read. One per cycle is the slice's
                                                                   workload figure with four ports offering, and
                                                                   two ports reach less (specification 2.6)
===  ==================================================  ========  ==================================================  =========================================

2. Second review
================

The second review found the four faults listed in the table below, each of
which held for the plan, and reviewed the distributor change that fixes S2.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
S1   The reset-driven clear sets the phase of cfg_clk    High      A ``cfg_phase`` input loads the divide flop every   ``fabric test=axi``,
     but cannot align it with the AXI master's clock,               cycle, and the AXI master's clock is derived from   ``fabric test=resets``
     so AXI paths are timed against the wrong edge                  the same signal
S2   With one current entry at a time, entries whose     High      Each lane has its own 128-bit beat register and     ``slice test=workload``,
     waiters all sit on one port leave the other lanes              walks its own lists, independent of the others      ``slice test=random``, ``make model``
     idle: the rate settles at 0.8, and at 0.67 with
     two ports
S3   Port delays had no clock reference, so the budgets  Medium    Port delays count from outside registers clocked    Runs 027 and 028 on the fabric's own
     could not be checked at the boundary                           at the fabric's mean register insertion delay,      constraints (``at_mean_arrival``). No
                                                                    within 50 ps, a chip-level requirement              run has yet checked the insertion and
                                                                                                                        skew across the hierarchy
S4   A core reset alone leaves an engine with unread     High      ``core_rst_n`` also resets each engine's lookup     ``fabric test=resets``,
     results and restarts the fabric's credits at 8, so             interface: results dropped, credits back to 8 on    ``make model``
     the engine's result buffer overflows and waiting               both sides, waiting lookups cancelled, no credit
     threads are stranded                                           or request until the ports open
D1   The distributor change itself: a lane detaching a   High      An append to a list wins over a detach of it in     ``slice test=merge``, ``slice test=random``,
     list in the cycle an append lands on it would lose             that cycle. A lane holds at most one node that it   ``make model``
     the new node, and a lane that read a node without              read without a credit, the head of the list that
     a credit would have to hold it                                 it detached last (specification 2.4)
===  ==================================================  ========  ==================================================  =========================================


3. Third review
===============

The changes after the fabric's run 036 were reviewed from the requirements,
the plan and the changes alone: the register ahead of the divide flop, the
slice's engine-input hold budget, and the fabric's port buffers, engine
edge, strap grid and shift-hold stage. The findings are listed in the table
below. Each rested on a timing run or a worked case of the built layouts.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
T1   The -100 ps engine-input hold budget allows the     Medium    The top's tree can lag the slices by at most half   ``make own-clock-tree`` (case
     top's register mean to lead the slices' by the                a 20 ps delay step, so the budgets allow a lead of  ``late_slices``), run 045
     whole skew window, but nothing bounds a lag. With             100 ps and a lag of 10 ps. The own clock check now
     the top's mean 50 ps late, engine-input setup                 holds each slice copy to that window. A symmetric
     fails by 32.5 ps at SS and engine-output hold by              50 ps window cost 249 um2 a slice and was not
     28.0 ps at FF                                                 taken
T2   The fabric's cfg_clk now follows two samples of     Low       The interface now asks the AXI4-Lite master to      ``fabric test=axi`` (toggling cfg_phase
     cfg_phase, a master clocked by one flop only one.             derive its clock by the same two flops, which       only). No run holds cfg_phase
     If cfg_phase holds one value for two cycles, the              match for any sequence on cfg_phase
     rising edges fall one core cycle apart and a write
     response can be taken twice
T3   The slice's utilization is 57.1% after routing      Low       None. The outline is fixed at freeze from the       ``make slice-floorplan-check``, run 043
     against the 53% target, and the floorplan check               placed utilization. The README gives both figures
     reads it only at placement (54.2%)
T4   Nothing in the flow times shift mode after the      Low       None in the flow. Shift mode is timed after         ``make own-flat-timing``, run 045
     shift-hold stage, which repaired to 10.0 ps on                routing by the own flat timing check and by
     placement parasitics and measured +8.3 ps at SS               sign-off
     once routed
T5   Five statements of the documents contradicted the   Low       Corrected                                           This review
     changes (the engine edge, the minimum delays, the
     edge-gap sum, a section reference, a setup time
     given as a slack)
===  ==================================================  ========  ==================================================  =========================================

4. Closure findings
===================

Before the closing sign-off, the weaknesses that earlier runs and reviews
had listed were settled at their cause. They are listed in the table below,
with the findings that came up on the way.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
C1   T2 had no run: nothing held ``cfg_phase`` for two   Low       The bench's AXI4-Lite master is clocked by the two  ``fabric test=cfg_phase_hold``, fault
     cycles or more                                                flops of the interface. Holds of 2 to 7 cycles      ``axi_master_one_flop``, runs 048 to 050
                                                                   lengthen one cfg_clk cycle and lose or repeat no
                                                                   transfer
C2   T3: the floorplan check called the 53% target an    Low       The check and the slice layout document take the    ``make slice-floorplan-check``, run 043
     estimate, and the routed 57.1% was not judged                 target at placement, give the later stages beside
                                                                   it, and read the routed reports: no overflow past
                                                                   one track, no routing or electrical violation
C3   T4: nothing timed shift mode after routing. The     Low       A timing ECO stage of each level times both modes   ``5_2_eco`` reports, runs 048 to 050
     routed fabric held -0.9 ps of shift hold at FF                at SS and FF on the routed database and repairs
     in the flow's extraction                                      them. The fabric's took it to +11.2 ps
C4   The trunk and H-tree reach the slice pins at 268    Low       None. The slices take at most 215.8 ps of their     Specification section 8, run 048
     to 283 ps against the plan's 250 ps                           280 ps, and the total stays 96.6 ps inside the
                                                                   limit
C5   The latency checks held only the limits, so one     Medium    Lone lookups must take the pipeline's exact 6 and   Faults ``result_extra_register``,
     more register on the result path (9 cycles)                   8 cycles at the fabric and 4 and 6 in the slice.    ``slice_result_delayed``,
     passed the fabric bench                                       The limit checks are unchanged                      ``miss_queue_no_bypass``
C6   The fabric bench's beat rate of 0.453 per slice     Low       None. Only two slices stream in that run, and the   Verification section 3
     was not explained                                             crossbar's arbitration costs the rest. The slice's
                                                                   own figure is 0.500
C7   No constraint set times scan capture                Low       A capture SDC holds ``scan_en`` low in the shift    ``make own-flat-timing``, case
     (``scan_mode`` = 1, ``scan_en`` = 0)                          constraints, and the flat timing check times it at  ``capture_hold_margin``, run 051
                                                                   SS and FF. It gives shift mode's figures (+7.2 ps
                                                                   hold at FF). Capture at the functional clock is
                                                                   not timed
C8   The stand-alone hand-off SDC states each port's     Low       None. Output paths read 4 to 46 ps less setup       ``make handoff``, integration notes
     outside latency as a number, so the timer loses               slack (fabric, SS). The integration notes say so    section 8
     the clock path shared with the fabric's registers
===  ==================================================  ========  ==================================================  =========================================

5. Revision 2 review
====================

Before the ECO's layout work, the revision 2 change and its ECO plan were
reviewed from the requirements, the specification and the plan alone, with
concrete cases at each boundary of the map, accesses that meet, resets with
a response outstanding, scan and the clock tree. The review found the map
complete at every boundary it worked (0x000 to 0x00C, 0x010, 0x0FC, 0x100,
0x114 to 0x120, 0x1F4 to 0x1FC, 0x200, 0xFFC), and the AXI4-Lite output
paths about 1 ns inside their budget. Its findings, and two that revision 2
sign-off runs added, are listed in the table below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
E1   The port buffer of ``axi_bresp[1]`` has no match    High      None needed. The derivation takes an output port    ``eco_changes.rpt``, equivalence, run 054
     in the new synthesis, so the derivation could                 as an endpoint and reconnects the released port
     drive the port straight from the new register and             buffer's input. Both buffers stay, each fed by its
     delete the buffer                                             new register through an inverter
E2   Refilling every filler on the die would count       High      Released fillers are listed before removal and put  Goals and ``frozen``, runs 053 and 054
     thousands of cells against the goals, and a                   back by name unless a new cell covers them (105
     resized cell cannot move with its neighbours                  are). The comparison does not count fill. No
     locked                                                        cell was resized
E3   ``read_error`` on the gated read clock, without     Medium    ``read_error`` moved to cfg_clk with an enable and  ``fabric test=axi_map``, run 054,
     reset, leaves ``axi_rresp[1]`` unknown after                  a cfg reset, as ``write_error``. Both codes read    ``make xprop-rev2``
     reset until the first read                                    OKAY after reset (interface section 5.2)
E4   A new write accepted while a SLVERR response        Medium    None needed in the design: a write or read is       ``fabric test=axi_map`` and its hold
     waits could change ``axi_bresp`` before it is                 issued only once the previous response is           monitor in every run, run 054
     taken                                                         taken. The interface (section 4.3) now says that
                                                                   the next address is accepted and the access waits
E5   A fault that leaves the ID patch out of the         Medium    The fault builds only the ECO database without the  Fault ``id_revision_left_out``, run 054
     sources would take it out of the synthesis that               patch. The synthesis that equivalence compares
     equivalence compares with too                                 with keeps every patch
E6   A random match can stop at a wrong net, such as a   Medium    Equivalence of the edited netlist with the new      ``equiv``, ``rtl``, ``gatesim``, runs 052
     rare-valued net matched to a constant, and the                synthesis is the proof. 16,384 patterns are used.   to 054
     copy has no bound                                             The copy is 23 cells. See also E11
E7   The new registers' clock net is rerouted whole,     Medium    Each new register starts at its chain neighbour on  Own clock tree check, ``slack``, run 054
     which moves every sink on it                                  the same cfg_clk leaf net. The leaf net's route
                                                                   and sinks are measured by the own clock tree check
E8   The placement window reaches outside the die and    Low       The window is cut at the core, starts are kept      ``placement``, run 054
     the band, and no start point is given                         2 um inside it, and the stage fails on a cell
                                                                   outside it
E9   Both new registers can join one chain, which then   Low       Accepted. Both follow ``w_held``, so one top chain  Own scan shift check, run 054
     grows by two, and the scan checks must be rerun               grows by two flops. The own checks run on the
                                                                   revision 2 layout
E10  The bench planned boundary words only, missing      Medium    ``axi_map`` sweeps every word from 0x000 to 0x1FC,  ``fabric test=axi_map``, runs 053 and 054
     aliasing above the map, partial writes, low                   16 addresses above the map or with low bits set,
     address bits, accesses in one cycle and resets                paired and partial accesses, held responses, a
     with a response waiting                                       core reset and a cfg reset with both responses
                                                                   waiting
E11  The first revision 2 layout removed the drivers of  High      Released gates whose net a copied gate reads are    ``structure``, ``equiv``, run 052 (failed)
     two released nets that copied gates read: two                 kept. The patch then removes 8 gates, not 59        and run 053
     inputs were undriven and ``axi_rdata[1:0]`` failed
     equivalence and every gate-level run
E12  Routing the 73 touched nets rerouted 712 released   Medium    Released nets near the edit are held as special     Goal ``nets_rerouted``, runs 054
     neighbours (785 in all, goal 400), and the timing             nets while the router runs, except those over a     (failed), 056 and 058
     ECO with nothing to repair rerouted 44 more                   new cell. The timing ECO skips its routed repair
                                                                   when every scene meets both margins
===  ==================================================  ========  ==================================================  =========================================

6. Compact derivative review
============================

The derivative's section of the specification (section 13) was reviewed
before its first layout run from the requirements and the specification
alone, with concrete cases at the band's west end, the east edge, the row
ends and channels, the clock trunk and the bumps. Rows D1 to D5 come from
the review of the plan, and rows C1 to C7 from that review.
They are listed in the table below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
D1   With 14 um strips in a 65 um band the middle        High      Strips of 7.0 um, and the outline fixed only after  Trial global routes, run 059. Trial 1
     beside the west block falls from 46.5 to 33.0 um,             a trial global route with no overflow in the        overflowed there even with 7 um strips;
     where the counters' adders and read mux stand                 band's west 140 um                                  the counters' own region with their
                                                                                                                       logic (trial 3) routed clean
D2   A 4.0 um row end keeps about 1.1 um of rows, less   Low       The 4.0 um row is dropped and the row-end and halo  ``compact-floorplan-check`` (channels,
     than the clock pin's ``BUFx16f``, and three engine            bound stated (section 13.1)                         row ends, engine rows), run 059
     buffer rows instead of four
D3   At the release's 4.0 um inset the first trunk       Medium    The derivative's inset is 1.5 um. The buffer        Derivative's clock-tree stage,
     buffer stands at x = 4.25 um, inside slice 4's                stands at x = 1.73 to 2.92 um                       ``check_placement``, run 060
     halo (4.14 to 6.14 um)
D4   Revision 2's bump list puts 20 VDD bumps off the    Medium    The derivative's own list from the same 40 um rule  Sign-off ``ir``, run 060 (top 1.40%)
     smaller die                                                   (78 VDD, 98 VSS), written by a script
D5   The FF skew's extremes are the cfg_clk and top      Low       The divide flop's and the top's taps are named as   Own clock tree check at SS and FF,
     registers, so re-balancing the H-tree alone does              the risk, and the extremes are named in each        run 060: 64.3 ps at FF, between an
     not move the 86 ps                                            record                                              event counter and an east-block
                                                                                                                       register
C1   The VDD bumps' last row is 36.8 um from the north   Medium    None in the plan: the rule and the list stay, and   Sign-off ``ir`` and own summed IR drop,
     edge (10.3 um on the release die), so the                     the drop is judged from the derivative's own IR     run 060: 1.40% at the top, 1.99%
     one-sided north strip could reach about 2.0% of               analysis, with bumps moved only if it misses        summed
     drop, the top's whole share
C2   The row-end rows (3.06 um) and channel rows         Medium    None needed: the band grid's M5 straps come as      Floorplan stage (all shapes of VDD and
     (2.0 um) could miss one rail's straps, leaving the            VDD and VSS pairs 0.19 um apart, and the grid       VSS connected), sign-off ``grid``,
     trunk buffer without VDD                                      generator adds straps to rails that slices cut      run 060
                                                                   short. The floorplan's grid check finds every
                                                                   shape of both nets connected
C3   The row-end minimum counted one end cap, not two    Low       Corrected to 4.48 um (section 13.1). The 6.12 um    Run 059
                                                                   row end still holds the buffer
C4   The end slices' strips overlapped the west and      Low       The strips are cut at the blocks, as the flow       Placement regions, run 059
     east blocks                                                   already did. Section 13.2 gives 86.4 um
C5   "214 cells at 6% of a strip" could not hold 207     Low       Restated as 214 registers, 9% of an inner strip     Placement regions, run 059
     scan flops and the mux                                        and 13% of an end strip
C6   The release die was said to have 112 VSS bumps,     Low       Corrected to 98 of each. The bumps are sign-off's   Bump list script output, sign-off ``ir``,
                                                                                                                       run 060
     and the east VSS column is 4.6 um from the edge               point sources on the M9 straps. The chip's pad
                                                                   size and edge keep-out are chip integration's,
                                                                   and the integration notes give the list
C7   The shorter trunk moves the mean register arrival   Low       The derivative's integration notes give its own     Run 060, integration notes
     about 14 ps earlier, so a chip using the release's            mean register arrival
     figure loses 14 of its 50 ps
===  ==================================================  ========  ==================================================  =========================================

7. Speed grade review
=====================

The grade's section of the specification (section 14) was reviewed before
its first layout run from the requirements, the specification and the
constraints document alone, with concrete cases on the engine inputs at the
fabric, hold at FF with SLVT cells, the cfg_clk and AXI4-Lite paths and the
slice's area in its outline. Rows E1 to E4 come from the review of the
plan, and rows F1 to F9 from that review. They are listed in the table
below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
E1   The engine inputs were budgeted at the slice, but   High      The class is budgeted at the fabric, the window is  Trial path classes and hold cell ratio,
     the fabric reads them 28.5 ps worse, so they                  -30 to +10 ps, the trial measures the ratio first,  run 062; the grade's fabric sign-off,
     stand at -97 ps at 1000 ps before any lever                   and the slice closes them with +30 ps of its own    run 064
E2   A 5% slice area allowance reopens a growth          Medium    The slice's cell area stays at most the released    ``cell_area_um2`` goal of the grade's
     already rejected for this outline                             5,171.8 um2                                         slice sign-off, run 064
E3   The cfg_clk paths lose 222 ps with no row in the    Low       The row is added, and the trial reports the class   Trial path classes, run 062
     plan
E4   Lowering the window in place, or building the       Low       The grade has its own SDC files, build folders and  Release run, byte-equal DEFs and
     grade in the slice's folder, changes the slice                view names                                          netlists of releases 1.0 to 1.2
     views that releases 1.0 to 1.2 read
F1   The plan's ratio of 1.6 leaves the lever about      High      The trial measures the ratio on each engine         Run 062: ratio 2.7, engine inputs
     13 ps over the 97 ps it must return, and a -50 ps             input's worst paths and the slice's engine slack    +115.2 ps at the slice's sign-off
     window had returned only 30 ps of setup                       at -30 ps before any other change
F2   The FF lead (-22.9 ps measured) leaves 7 ps of the  High      The own clock check holds every slice to -30 ps at  Own clock check at SS and FF and the
     30 ps hold window, and any guard band costs setup             FF, and the fabric's sign-off times the engine      fabric's FF hold, run 064
                                                                   inputs' hold at FF as built
F3   The SS window is not held by construction: the      Medium    Section 14.3 gives the window as the H-tree's       Own clock check, run 064
     slices' own spread (15 ps), half a tap step and               spread, half a step and the SS to FF shift, and
     the SS to FF shift add to about 35 ps                         the own check enforces it on every slice
F4   SLVT on the engine inputs buys nothing at a         Medium    None needed: the engine inputs closed with the      SLVT shares, runs 062 and 064
     hold-bound path, since every ps it saves at SS                narrower window alone. Of the grade slice's 3,212
     comes back as FF hold delay                                   hold cells 2 are SLVT
F5   A fault moving one register tap shifts the top's    Medium    The planted fault delays every slice by about       Planted fault of the grade's top,
     mean by 2 ps and cannot fail the check                        50 ps on the H-tree's leaves, inside the release's  run 064
                                                                   window and outside the grade's
F6   The IR estimate scaled total power by 7.6%, but     Medium    Section 14.6 scales the measured drops of run 061   Sign-off ``ir`` and own summed IR drop,
     the analysis holds the SRAMs fixed, so the logic              by the logic current (11%)                          run 064
     current rises 11%
F7   A top mean ahead of the slice's takes time from     Low       The constraints document is corrected. The engine   The fabric's sign-off, engine outputs,
     the slice's engine outputs, the opposite of the               outputs come from registers and are timed at the    run 064
     constraints document's sentence                               fabric as built
F8   The scan ports' top share was given as 400 ps,      Low       Corrected to 100 ps outside and the wire, as in     The fabric's sign-off, run 064
     but the top gives them 100 ps and the wire from               the release
     the far slices the rest
F9   The reset minimum, the ratio's name and the area    Low       Section 14 gives the minimum in cycles and ns at    Specification section 14
     goal's rounding were unclear                                  1 GHz, names the ratio, and states the goal as the
                                                                   released area rounded to 5,172 um2
===  ==================================================  ========  ==================================================  =========================================

8. Spare cells and revision 3
=============================

Section 15 of the specification was reviewed before the base's first
layout run from the requirements, the specification and the run records of
the grade alone. Rows G1 to G5 come from that review. Rows H1 to H8 come
from the project's own review of revision 3's patch and of its first
layouts, each worked on the base's routed top. They are listed in the table
below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
G1   The grade signs off +1.6 ps of hold on an AXI4-     High      The base's top closes with at least +6 ps in both   ``hold_slack_ns`` goal of the base's
     Lite input (shift, SS) and +3.0 ps on a scan input            modes at SS and FF, and revision 3's timing stage   top, runs 067 and 069; the timing
     (FF). A 1.5 ps disturbance from an edit then                  runs as a report that fails on any cell it would    report stage and sign-off of revision
     starts a repair whose hold cells break the base               add                                                 3, runs 068 and 069
     layers
G2   Nothing bounded the ECO's routing: the router       High      Every net but the change's is held, only signal     Revision 3's ``frozen`` check with
     moves neighbours and clock trunks, and a moved                nets over a used spare are freed, the change is     ``base_layers``, ``clock_tree`` and
     trunk on M6 or M7 shifts every slice's clock                  routed on M2 to M5, and sign-off's [frozen] holds   layers M6, V6 and M7; masks-changed
                                                                   the clock tree and the M6, V6 and M7 wires          list, run 068
G3   A spare scan flop fails the own checks either way:  Medium    Spares are a stage after stitching, named           Own checks on the base, run 067; the
     before stitching it joins a chain and stops it,               ``spare_*``, every input tied; the floorplan and    floorplan cases ``fabric_scan_orphan``
     after it, it is a scan flop outside every chain               clock checks skip the prefix by a stated rule       (fails) and ``fabric_scan_spare``
     and a register with no clock                                                                                      (passes); spare case
                                                                                                                       ``spare_flop_in_chain``
G4   Spare area was understated, and the count did not   Low       Groups follow from reach, straight-line between     Trial, run 066; ``cell_area_um2``
     follow from reach                                             centres, and their area from the LEF (0.991 um2 a   goals of the base, run 067
                                                                   group)
G5   CI would grow past its 20-minute aim with two more  Medium    The base's early runs read the spare stage's DEF,   CI time: 30 min 20 s in run 068 (aim
     placements                                                    with no synthesis or placement of their own; CI's   missed), 11 min 38 s in run 069 with
                                                                   steps run in three lanes                            the lanes
H1   The first patch copied 64 gates, most of them the   Medium    A changed input that is its released net joined by  Netlist patch, run 068: 11 gates
     read multiplexer of ``axi_rdata[0]``, from the                OR with one routed net, or the AND of two, takes    and one repeater
     synthesis onto spare kinds                                    one OR of spares; a complement takes an inverter
H2   Spares taken nearest to each gate's own pins        High      A spare's cost is the wire that it adds; AOI22 and  Timing report stage, run 068
     scattered the cone over groups 50 to 130 um apart:            OAI22 stand in for NAND2 and NOR2; a net with
     -996 ps of setup on ``write_error`` at SS, and                loads over 50 um from its driver gets a spare
     slew misses                                                   buffer half way
H3   The patch read ``axi_bresp[1]``, the port's net,    Medium    The patch reads no output port's net                Revision 3's route stage, run 068
     whose pin is on M6, so its new wire reached M6
H4   A net that the change reads ran on M6 and M7 in     High      Every net but the change's is held and the router   Route stage check (no touched wire on
     the base (``u_axi_regs.aw_addr[4]``'s scan net),              is limited to M5; at M5 with free neighbours it     M6 or above) and ``frozen`` layers,
     and its new wire took M7                                      had found 19,625 violations                         run 068
H5   A group's tie net reaches the spare flop's clock    Low       The edit knows tie nets by name                     Revision 3's edit stage, run 068
     pin, which marks it a clock net, so the edit took
     it for a clock it must not touch
H6   A write to a COUNT word or ID that answers OKAY,    Medium    The bench's run ``axi_read_only`` writes every      Ten hand mutants, and sign-off's
     or a decode that drops one address bit, would                 COUNT word and gap, ID, and every one-bit flip of   mutants on revision 3; the bench on
     pass a bench that writes only some words                      the writable words' address                         revision 2's RTL fails, run 068
H7   The base's top spare stage stamped neither slice    High      Every top layout stage stamps both corners' slice   Release run 069 from a fresh clone; the
     view, so the working build kept a base placed                 views; a kept net's tap beyond 50 um feeds the      working base rebuilt equal to it
     against an older one. A fresh clone built another             spare buffer nearest it
     base, on which one 133 um branch of revision 3
     read 321.8 ps of slew against 320
H8   On that base a branch's via met its kept net's via  Medium    A branch with a violation other than a short or an  Revision 3's route stage, run 069
     beside the tap: a cut spacing that the join keeps             end-of-line keep-out against its kept net moves on
                                                                   to its next tap and is routed again
===  ==================================================  ========  ==================================================  =========================================

9. Function mends (release 1.5), one reviewer
=============================================

The entry bound and the cfg reset's drop of held accesses were reviewed
from the requirements and the specification alone. The findings are listed
in the table below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
M1   As first worded, the waiters beyond the credits     High      The specification counts every waiter until its     ``slice test=credit_hold``; the
     could be read to leave out a node between its                 result is sent (nodes taken or reserved, except     reviewer's case as a probe, run 070:
     read and its send. A port with 4 credits walking              one in the cycle that it returns to the pool, and   35 entries kept, port 0's miss takes
     a list, with one waiter in each of 34 other                   the node that the lane holds), as the RTL does      the 36th (none on the unmended RTL)
     entries, would then be granted into all 36
M2   The bound can hold all four ports while entries     Medium    The lookup-rate condition excludes a port held by   ``slice test=workload``, figures
     and nodes are free (each port waiting in 34                   the bound, and a lookup held by the bound is        unchanged, run 070
     PENDING entries with 42 waiters and 8 credits),               outside the latency budgets (specification 2.2
     which neither the lookup-rate condition nor the               and 2.6)
     latency budgets excluded
M3   "Either count at most 33" read as the smaller or    Low       The smaller count, taken from the state of the      Specification 2.2
     both, from registers or from the state                        cycle
M4   The claim that no bound covers two ports rested on  Low       The specification names the check of ``fabric       ``fabric test=shared_stale``
     an unstated check                                             test=shared_stale``: a line request for each of
                                                                   the 36 entries, every beat held
M5   An access issued at the edge at which the ports     Medium    Interface section 7 names the edge: an access       ``fabric test=cfg_reset_held``
     close (a response taken there, or data taken                  issued while the slave's open signal is high acts,
     there after its address) had no stated outcome                one not issued by then never acts
M6   CTRL loads where its response rises, which could    Medium    A write is issued only while open is high, so its   ``fabric test=cfg_reset_held`` (held
     be read against "acts" for a write whose response             response rises at the edge at which it acts and     CTRL write)
     the close suppresses                                          is dropped later
M7   The specification said 8 cfg cycles close the cfg   Low       It says 10, which still covers every open           ``fabric test=resets`` at the minimum
     domain for 11 cfg cycles. With the first edge in              handshake                                           length
     the aperture it is 10
M8   The slave's valids dropped at a cfg reset break     Low       Interface section 7 states the exception, and that  None (a rule for the master)
     the rule that a valid holds until it is taken                 the master, reset with ``cfg_rst_n``, must not
                                                                   wait for them
===  ==================================================  ========  ==================================================  =========================================


10. Reserved entry (release 1.6), one reviewer
==============================================

The reserved entry, credit room and tentative grants of specification
section 2.2 were reviewed from the requirements, the specification and the
interface specification alone, with cases of one, two and three ports
keeping their credits. The findings are listed in the table below.

===  ==================================================  ========  ==================================================  =========================================
No.  Failing case                                        Severity  Fix                                                 Covered by
===  ==================================================  ========  ==================================================  =========================================
N1   The next-free entry stays on the reserved entry     High      The next-free entry is reloaded in every cycle in   ``slice test=credit_pair``,
     after an open entry frees. A lookup without room              which it holds the reserved entry while an open     ``slice test=random``; assertion
     granted on that free entry then holds the lookup              entry is free, and an outright lookup without room  "lookup beyond its credits found no
     register for good                                             meets no reserved entry at its compare              open entry", run 072
N2   With every port beyond its credits, no lookup may   High      None that keeps both aims: every port then looks    ``fabric test=shared_stale``,
     take the reserved entry, so full-table runs reach             like one that keeps its credits. The open table is  ``slice test=entries``, run 072
     35 entries, not 36                                            35 entries (``ENTRIES``), which the testbenches
                                                                   take from the package
N3   A lookup without room of a line that the reserved   Medium    None. A waiter without a credit there could hold    ``slice test=credit_pair``, run 073
     entry holds cannot join it, so it requests the                the entry for good. The exception is stated
     line again after the entry's first beat                       in specification 2.2 and the
                                                                   interface, section 8
N4   A port could lose room between two grants while     High      The port is held from a grant with room that may    Assertion "port waits in the reserved
     its earlier lookup with room joins the reserved               reach the reserved entry (not FREE, next-free, or   entry with W waiters and C credits",
     entry, and a lookup without room then adds a                  fewer than two open entries free), from the         ``slice test=credit_pair``, run 072
     waiter beyond its credits                                     compare that joins it, and while it has a waiter
                                                                   there in a list, its lane or an append
N5   A lookup without room granted outright could hit    Low       Such a lookup is tentative whenever the reserved    Assertion "lookup beyond its credits
     the reserved entry and hold the lookup register               entry is within reach, so it never holds the        granted outright met the reserved
     for a coprocessor round trip                                  register                                            entry", run 072
N6   "Granted only into an empty lookup register" read   Low       A tentative lookup never holds the register, and    Specification 2.2
     to stop grants behind tentative lookups                       the next grant may follow in its compare cycle
N7   A tentative lookup that leaves could pulse the      Low       It produces no append and no event, since the       ``fabric test=shared_stale`` counter
     lookup and merge events each time                             pulses come from appends                            checks, run 072
N8   The specification did not say when room is judged   Low       At the grant; room goes with the lookup to its      Specification 2.2
                                                                   compare
===  ==================================================  ========  ==================================================  =========================================
