===================
Line-buffer rebank
===================

The line buffer of every slice holds 64 slots of 512 bits (32,768 bits) in
four ``fakeram7_128x64`` macros. The plan had placed the same bits in two
``fakeram_256x64`` macros per line buffer. That macro is withdrawn from the
kit's usable set, and the flow refuses any design that instantiates it.
Figures here come from the slice of release 1.0 (run 050). Every timing figure
that rests on the SRAMs' typical-only view is an estimate, because that
view is used at every corner with a 10% cell-delay derate.

1. Macros
=========

The two shapes are compared in the table below. Sizes are those of the
kit's LEF views, and the timing values those of its typical Liberty views.

=======================  ====================  ====================
Item                     Withdrawn             Used
=======================  ====================  ====================
Macro                    ``fakeram_256x64``    ``fakeram7_128x64``
Words x bits             256 x 64              128 x 64
Count per line buffer    2                     4
Size (um)                16.72 x 42.00         16.72 x 21.60
Macro area per slice     1,404.5 um2           1,444.6 um2
Clock to ``rd_out``      218 ps                218 ps
Setup and hold, inputs   50 ps, 50 ps          50 ps, 50 ps
=======================  ====================  ====================

Both are single-port macros with their signal pins on one edge, on M4, and
no write mask. The four banks cost 40 um2 more than the two withdrawn
macros in each slice.

2. Placement
============

The banks sit flush with the slice's south edge, two each side of the
centre, with their pins facing the centre where the fill input and the
lanes lie. A 6.0 um channel between the two banks of a side takes the outer
bank's pins. The positions in the final DEF of run 050 are listed in the
table below (slice outline 126.36 x 97.20 um, origin at its southwest
corner).

====  ====================================================  ===============  ======  =========
Bank  Instance (``u_line_buffer.``)                         Origin (um)      Orient  Pins face
====  ====================================================  ===============  ======  =========
2     ``g_pair[1].g_bank[0].u_bank.u_macro``                0.00, 0.00       MY      east
0     ``g_pair[0].g_bank[0].u_bank.u_macro``                22.72, 0.00      MY      east
1     ``g_pair[0].g_bank[1].u_bank.u_macro``                86.92, 0.00      R0      west
3     ``g_pair[1].g_bank[1].u_bank.u_macro``                109.64, 0.00     R0      west
====  ====================================================  ===============  ======  =========

The stretch between the inner banks (39.44 to 86.92 um) carries the south
edge's pins, with ``core_clk`` at x = 63.18 um. Banks 0 and 2 hold the low
half of every beat and banks 1 and 3 the high half, so each half stays on
its own side from the fill pins to the lane registers. The floorplan places
the banks by query and stops if it finds other than four of them.

3. Bank map
===========

Word w of slot s lies in bank ``w[1:0]`` at address ``{s, w[2]}``. Beat k
carries words 2k (bits 63:0) and 2k+1 (bits 127:64), so a beat is one
write of a bank pair, pair 0 (banks 0 and 1) for even beats and pair 1
(banks 2 and 3) for odd beats, at address ``{s, k[1]}``. The map is listed
in the table below.

====  ====  ===========  ====  =============  =========================
Word  Beat  Beat bits    Bank  Address        Instance
====  ====  ===========  ====  =============  =========================
0     0     63:0         0     ``{s, 0}``     ``g_pair[0].g_bank[0]``
1     0     127:64       1     ``{s, 0}``     ``g_pair[0].g_bank[1]``
2     1     63:0         2     ``{s, 0}``     ``g_pair[1].g_bank[0]``
3     1     127:64       3     ``{s, 0}``     ``g_pair[1].g_bank[1]``
4     2     63:0         0     ``{s, 1}``     ``g_pair[0].g_bank[0]``
5     2     127:64       1     ``{s, 1}``     ``g_pair[0].g_bank[1]``
6     3     63:0         2     ``{s, 1}``     ``g_pair[1].g_bank[0]``
7     3     127:64       3     ``{s, 1}``     ``g_pair[1].g_bank[1]``
====  ====  ===========  ====  =============  =========================

The write data needs no mux, because the low half of the fill register is
wired to banks 0 and 2 and the high half to banks 1 and 3.

4. Read cycle
=============

A read takes two cycles. In the issue cycle each bank pair chooses its
access. A fill held in the slice's input register claims the pair, and its
write is enabled only once the beat is accepted. Otherwise a round robin
over the lanes that want the pair picks one, starting above the last
winner, and every lane that wants the same slot and beat shares the read.
The winner's address is selected onto ``addr_in``. This bank selection lies
ahead of the macro and ends at its clock edge.

In the read cycle the macro drives ``rd_out`` 218 ps after its clock
(239.8 ps with the derate). Each half of the lane's 128-bit beat register
loads through one 2:1 select, bank 0 or 2 for the low half and bank 1 or 3
for the high half, driven by the lane's registered beat index. That select
is the only logic between the macro and the register.

The worst setup slack from and into each bank at SS is listed in the table
below. It was timed by ``make report-macro-slack`` (script
``scripts/macro_slack.tcl``) on the slice database of run 050 with that
run's SS parasitics and the slice's functional constraints, which apply 5%
derates to cells and nets and 10% to the SRAMs. The slice of run 043 gave
the same figures. All four banks are estimates.

====  ==================  ==================
Bank  From the bank (ps)  Into the bank (ps)
====  ==================  ==================
0     +705.0              +306.5
1     +742.8              +306.6
2     +706.0              +311.8
3     +735.8              +311.9
====  ==================  ==================

The path out of bank 0 ends at ``beat_data[14]`` of lane 2. The macro's
clock arrives at 205.4 ps, its output takes 239.8 ps, the select 66.4 ps
and the wire 5.2 ps, against a register setup of 35.8 ps. The path into
bank 0 runs from lane 3's ``lane_beat[0]`` through the pair's round robin
and address select to ``addr_in[1]``, arriving at 907.6 ps against a
required time of 1,214.1 ps (the macro's 50 ps setup is not derated). The
slice's worst setup path of run 050 (+42.7 ps) lies at an engine input, so
the memories are not critical.

5. Capacity
===========

The line buffer keeps all 64 slots, 128 words in each bank. With a table
of 36 entries only slots 0 to 35 are addressed (addresses 0 to 71 of each
bank), and addresses 72 to 127 are never read or written. A beat whose
entry is 36 to 63 matches no entry and is dropped as stale without a write.
The full capacity lets the table take any size in its accepted range (32 to
64 entries) with the same macros and floorplan.

6. Withdrawal of the 256x64
===========================

The 256x64 macro is kept out of the design at every step listed in the
table below.

====================  =====================================================
Step                  Rule
====================  =====================================================
Synthesis             The kit include names ``fakeram_256x64`` as withdrawn
                      and leaves its LEF and Liberty off the macro lists.
                      Synthesis reads only those lists, so an instance of it
                      is an unknown module and synthesis stops
Layout                The shared layout setup (``flow/common/setup.tcl``)
                      skips the withdrawn macro when it reads the kit's
                      views, so the link fails on any instance of it
Floorplan check       ``scripts/check_floorplan.py`` fails on any instance
                      of it in a DEF, at both levels
====================  =====================================================

``make test-withdrawn-macro`` links ``tests/cases/withdrawn/old_bank.v``, a
bank built on the withdrawn macro, once in synthesis and once in the layout
setup, and fails if either of them succeeds. It runs in ``make ci``. On
2026-12-24 both links failed as they must. The floorplan check's bad cases
``slice_withdrawn`` and ``fabric_withdrawn`` place one such instance in a
slice and in the top, and CI requires the check to fail on both.
