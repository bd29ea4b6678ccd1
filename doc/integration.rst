=================
Chip integration
=================

The fabric ``lcf_fabric`` is a hard block of 562.68 x 281.34 um on ASAP7,
signed off at 900 MHz as release 1.0 (run 050) and, laid out again from
the mended RTL with the same outline and pins, as release 1.5 (run 071)
and release 1.6 (run 072). Its figures below are release 1.6's (run 072)
unless a run is named. A chip carries four of them. This document states
what the chip must provide at the block's boundary and what it must check
there. Port functions and protocols are those of the Holme-LCF interface
specification, and reset sequencing is that of the Holme-LCF
specification, section 6. Figures that rest on the SRAMs' typical-only
views, which are used at every corner with a 10% cell-delay derate, are
estimates.

1. Pins
=======

Signal pins lie on the die edges, supply pins on M9 over the whole die.
The edges are listed in the table below, with the positions of the final
DEF of run 072, which keeps release 1.0's pins (origin at the southwest
corner).

======  ===============================================  =====  =========  ==========================
Edge    Pins                                             Count  Layer      Span (um)
======  ===============================================  =====  =========  ==========================
North   Engines 0 to 15, 133 pins each                   2,128  M5         x = 26.17 to 538.14
South   Engines 16 to 31, 133 pins each                  2,128  M5         x = 26.17 to 538.14
East    Coprocessor ports 0 to 3, 180 pins each          720    M4, M6     y = 116.05 to 167.12
West    AXI4-Lite 106, scan 274, resets 2,               383    M4, M6     y = 101.44 to 179.92
        ``cfg_phase`` 1
West    ``core_clk``                                     1      M6         y = 5.20
Top     ``VDD``, ``VSS`` straps                          2      M9         whole die height
======  ===============================================  =====  =========  ==========================

Engine e belongs to slice e/4, port e%4. Slices 0 to 3 form the north row
and 4 to 7 the south row, west to east in both, and within a slice the
ports run from port 0 in the west to port 3 in the east. Every engine pin
lies at exactly the x of its slice pin, 0.5 um long, with its centre 0.25 um
inside the die edge. The slice columns are listed in the table below.

======  ==============  ==============  ===================
Column  North engines   South engines   Engine pins, x (um)
======  ==============  ==============  ===================
0       0 to 3          16 to 19        26.17 to 124.57
1       4 to 7          20 to 23        164.03 to 262.43
2       8 to 11         24 to 27        301.88 to 400.28
3       12 to 15        28 to 31        439.74 to 538.14
======  ==============  ==============  ===================

The east and west pins are spread by the pin placer over the band between
the slice rows (y = 101.40 to 179.94 um). Their order along the edge is not
grouped by interface, so the chip takes each pin's position from the
fabric's GDS. No top wire crosses a slice between a pin and its logic.

2. Clock
========

``core_clk`` enters on the west edge at y = 5.20 um, beside the southwest
corner, on an M6 pin one track (0.032 um) wide. The fabric builds its own
tree from that pin to the eight slices and the top's registers. On the
layouts of release 1.6, the registers of both levels arrive 461.7 to
520.8 ps after the pin at SS (limit 595 ps), with 59.1 ps of skew at SS and
67.4 ps at FF (``make own-checks``, run 072).

Every port delay of the constraints counts from the fabric's mean clock
arrival at its registers, measured from the ``core_clk`` pin. The chip must
clock the port registers of the engines, the coprocessors and the AXI4-Lite
master at that latency after the fabric's pin, within 50 ps. The latencies
that sign-off measured in run 072 are listed in the table below (ps).

==============  =====  ======  ======  ======  ==========
Clock           Mode   SS      TT      FF      Tolerance
==============  =====  ======  ======  ======  ==========
``core_clk``    func   449.3   353.3   300.5   +/- 50
``cfg_clk``     func   451.2   336.2   272.0   +/- 50
``core_clk``    shift  450.3   353.7   300.6   +/- 50
==============  =====  ======  ======  ======  ==========

The engines and coprocessors use the ``core_clk`` row, and the AXI4-Lite
master the ``cfg_clk`` row. A register clocked off the mean takes the
difference out of its own port budget (section 5).

3. Configuration clock
======================

``cfg_clk`` runs at 2.222 ns and is made inside the fabric from the
chip-wide ``cfg_phase`` input. ``cfg_phase`` must toggle on every
``core_clk`` cycle from power-on and through both resets. The fabric
samples it in a port register on every ``core_clk`` edge, and its divide
flop loads the inverse of that register.

The AXI4-Lite master must derive its clock from the same ``cfg_phase`` by
the same two flops, a register on ``core_clk`` that samples it and a flop
that loads the register's inverse. Its rising edges then fall on the same
``core_clk`` edges as the fabric's for any sequence on ``cfg_phase``. A
single flop loading ``cfg_phase`` gives the same clock only while
``cfg_phase`` toggles every cycle. The fabric never resets its two flops,
and the master must not reset its own, because a reset could part its
edges from the fabric's. ``cfg_phase`` has the engine budget of 445 ps
(section 5).

4. Resets
=========

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer on its own clock, and the fabric's ports close before
its logic enters reset and open after it leaves. The requirements are
listed in the table below.

==============  ============  ========================  ===================================
Reset           Clock         Minimum low               Must also reset
==============  ============  ========================  ===================================
``core_rst_n``  ``core_clk``  8 core cycles (8.9 ns)    The engines' lookup interfaces and
                                                        the coprocessors
``cfg_rst_n``   ``cfg_clk``   8 cfg cycles (17.8 ns)    The AXI4-Lite master
==============  ============  ========================  ===================================

The minimum holds while the reset's own clock runs, so ``core_clk`` must
run and ``cfg_phase`` must toggle from power-on, before either reset is
released. Each reset may be applied alone or with the other. A cfg reset
alone drops any AXI4-Lite transaction the slave had taken, without a
response, so the master must be reset with it.

On a core reset every engine must drop the results it holds, return its
credit count to 8, cancel its waiting lookups, and send no credit pulse and
no request until ``eng_req_ready`` rises again. Every engine and coprocessor
must complete its own reset within the 8 core cycles. The constraints bound
each reset's wire inside the fabric to one ``core_clk`` period and give it
no hold check.

5. Port budgets
===============

A port budget is the outside part of the cycle, counted from the clock
edge at the fabric's mean register arrival (section 2). For an input it
holds the outside register's clock-to-output and the wire to the pin. For
an output it holds the wire from the pin and the outside register's setup.
The minimum delay of 0 means that data at an input may not change before
that edge, and that an outside register capturing an output may ask for no
hold time after it. The budgets of the specification, as the constraints apply them,
are listed in the table below (ps).

========================  ==========  ==========  ======  ======  ===
Interface                 Clock       Period      Input   Output  Min
========================  ==========  ==========  ======  ======  ===
Engine (``eng_*``)        core_clk    1,111       445     445     0
``cfg_phase``             core_clk    1,111       445             0
Coprocessor (``cop_*``)   core_clk    1,111       555     555     0
AXI4-Lite (``axi_*``)     cfg_clk     2,222       1,000   1,000   0
Scan data, func mode      core_clk    1,111       100     100     0
Every port, shift mode    core_clk    10,000      2,000   2,000   0
========================  ==========  ==========  ======  ======  ===

The fabric's part of a path is the rest of the period, less 33 ps of setup
uncertainty, under derates of 5% on cells and nets. Every input is driven
by ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. At these
budgets run 072 left +50.4 ps of setup at SS at the worst input
(``eng_req_valid[11]``) and +0.9 ps of hold at FF (``scan_in[14]``, a
slice's scan input); no output path is among sign-off's worst. An outside register clocked
50 ps late leaves 395 ps for an engine input, so the chip must time every
interface path with its own clock latencies.

6. Power
========

``VDD`` and ``VSS`` are the die's M9 straps, 1.6 um wide, the two rails
alternating every 4 um (8.0 um pitch per rail), over M8 straps of the same
width and pitch. M7 straps (0.544 um, 10.8 um pitch per rail) join the
slices' M6 supply straps. Each rail's bumps are 40 um apart, and the other
rail's are 20 um off in both directions, so every bump lands on a crossing
of its own rail's M8 and M9 straps. Sign-off (run 072) fed each rail at 98
such points, each a 1.6 um square on M9. The table below gives their
positions (um).

=====  ================================  ===============================  ======
Rail   x                                 y                                Points
=====  ================================  ===============================  ======
VDD    31.08 to 551.08, every 40 (14)    31.08 to 271.08, every 40 (7)    98
VSS    11.08 to 531.08, every 40 (14)    11.08 to 251.08, every 40 (7)    98
=====  ================================  ===============================  ======

The project's own stand-in analysis (``make own-ir``) uses 16 um pads at
the same 40 um pitch. Bumps placed elsewhere need the top's drop analysed
again.

The static IR drop limit of 3% per rail counts from the bumps and is
shared between the levels as listed in the table below. Both sign-offs
analyse it at TT (0.70 V), where 1% is 7.0 mV. The drop ahead of the bumps
belongs to the chip.

=====  ======  =======  ===========  ===========  =====================
Level  Share   At TT    VDD          VSS          Run
=====  ======  =======  ===========  ===========  =====================
Slice  1.0%    7.0 mV   0.59%        0.64%        072
Top    2.0%    14.0 mV  1.31%        1.25%        072
Sum    3.0%    21.0 mV  1.90%        1.89%        072, ``make own-ir``
=====  ======  =======  ===========  ===========  =====================

Power on the fabric's workload is 307.8 mW at TT (run 072), of which
303.3 mW is the eight slices at 37.91 mW each. Each rail therefore
carries 440 mA at 0.70 V, 54.2 mA of it for each slice and 4.5 mA for each
bump on average. These are estimates, because every SRAM is taken at
1.5 mW. No other corner was analysed.

7. Scan
=======

The scan ports are listed in the table below.

=================  ===  =====  ==========================================
Port               Dir  Width  Use
=================  ===  =====  ==========================================
``scan_mode``      in   1      1 = shift mode, cfg_clk bypassed to
                               core_clk. Static
``scan_en``        in   1      1 = shift. Static
``scan_in``        in   136    Chain inputs
``scan_out``       out  136    Chain outputs
=================  ===  =====  ==========================================

The fabric holds 136 chains of 67,373 flops in all. Chains 0 to 7 are the
top's own, of 605 or 606 flops. Chain 8 + 16s + c is chain c of slice s,
of 488 flops for even c and 489 for odd c. The scan flop drives QN only,
so the 67 chains of odd length invert (chains 0, 2 and 5, and the odd
chains of every slice); the own scan check's chain report
(``build/own_checks/scan_fabric/chains.rpt``) gives each chain's length and
polarity. Every flop shifts on ``core_clk`` at 10 ns (100 MHz), so one load
of the longest chain takes 606 cycles (6.06 us). The own scan check
(``make own-checks``, run 072) traced all 136 chains and shifted 49,859
bits through them in 862 cycles without a mismatch. Shift mode met setup
by 7,220 ps at SS and hold by 1.1 ps at FF (run 072). In functional mode
``scan_en`` must be held at 0 and ``scan_mode`` at 0. Capture
(``scan_mode`` at 1, ``scan_en`` at 0) is timed at the shift clock by the
project's flat timing check alone, with +4.5 ps of hold at FF (run 072).
Capture at the functional clock is not timed.

8. Hand-off views
=================

``make handoff`` writes the views of both levels to ``build/handoff``. The
slice's LEF, Liberty and GDS are the very files that the fabric's sign-off
read. Each SDC stands alone. It is written from the final database with
every port reference resolved, and it states the outside clock latency at
its corner that its port delays assume (section 2). The views are listed
in the table below.

=====================  =====  ======  ===============================  =========================================
View                   Slice  Fabric  Corners                          File
=====================  =====  ======  ===============================  =========================================
Abstract LEF           yes    no                                       ``lcf_slice.lef``
Liberty                yes    no      SS (0.63 V, 100 C), TT (0.70 V,  ``lcf_slice.SS.lib``, ``.TT.lib``,
                                      25 C), FF (0.77 V, 0 C)          ``.FF.lib``
GDS                    yes    yes                                      ``LEVEL.gds``
Final netlist          yes    yes                                      ``LEVEL.v``
SPEF                   yes    yes     one extraction for SS, TT, FF    ``LEVEL.spef``
SDC, func and shift    yes    yes     one file per corner              ``LEVEL.MODE.CORNER.sdc``
=====================  =====  ======  ===============================  =========================================

The fabric's GDS holds the slice's layout merged, as the cell ``lcf_slice``
placed eight times, so it stands alone apart from the SRAMs. The slice's
Liberty views rest on the SRAMs' typical views and are estimates. Sign-off
extracts each level once with one set of RC rules and times all three
corners with that SPEF, and the hand-off does the same. The
fabric's SPEF holds the top's nets only. The kit has no layout for its
SRAM macros, so they are empty cells in both GDS files, and the chip must
merge the memories' own layouts. The set holds no abstract or timing view
of the fabric itself. The fabric is timed at the chip from its netlist and
SPEF with the slice's Liberty, or flat with the slice's netlist and SPEF on
each of ``u_slice_0`` to ``u_slice_7``.

The stand-alone SDC gives each port's outside latency as a number, so the
timer can no longer credit the clock path that the port register and the
fabric's register share. Output paths therefore read 4 to 46 ps less setup
slack at the fabric (SS, func) than under the project's own constraints,
and input paths read the same. Reading each SDC back with its netlist,
SPEF and Liberty gave no warning about a missing object in any of the
files of the nine configurations (``make handoff``, runs 072 and 073, on
the layouts of release 1.6).

Revision 2 of the fabric is handed off beside revision 1 under the name
``lcf_fabric_rev2`` (GDS, final netlist, SPEF, and the SDC of both modes at
each corner, written with the fabric's constraints). Its ports, pins and
outline are those of revision 1, so the slice's views and the chip's
placement serve both. The module in its netlist is still ``lcf_fabric``, so
a chip takes one revision or the other.

9. Checks at the chip
=====================

The items that only the chip can check are listed in the table below.

============================================  ===================================
Item                                          Requirement
============================================  ===================================
Port register clocks                          Section 2 latency, within 50 ps
Interface paths                               Inside the budgets of section 5
                                              at the chip's own latencies
``cfg_phase``                                 Toggles every cycle from power-on
AXI4-Lite master's clock                      Two flops from ``cfg_phase``
Reset lengths and partners                    Section 4
Bumps                                         On the points of section 6
Drop ahead of the bumps                       Outside the fabric's 3%
SRAM layouts                                  Merged into both GDS levels
============================================  ===================================

10. Compact derivative
======================

The compact derivative ``lcf_fabric_compact`` is a hard block of 535.68 x
267.84 um (143,477 um2, 9.4% less than the fabric) with the function of
revision 2, the same top module ``lcf_fabric`` and the same ports, slice,
clocks, modes and scan chains. It was signed off in run 060 and is
released as release 1.2. Everything in sections 1 to 9 holds for it except
what this section gives, and the figures here are the derivative's (run
072).

10.1 Outline and pins
---------------------

The slices keep their rows, orientation and order, with 6.0 um channels
(5.93 to 6.12 um placed) and 6.12 to 6.14 um row ends, and the band between
the rows is 65.04 um high. The pins by edge are listed in the table below,
with the positions of the final DEF of run 072.

======  ===============================================  =====  =========  ==========================
Edge    Pins                                             Count  Layer      Span (um)
======  ===============================================  =====  =========  ==========================
North   Engines 0 to 15, 133 pins each                   2,128  M5         x = 20.99 to 516.44
South   Engines 16 to 31, 133 pins each                  2,128  M5         x = 20.99 to 516.44
East    Coprocessor ports 0 to 3, 180 pins each          720    M4, M6     y = 108.35 to 160.28
West    AXI4-Lite 106, scan 274, resets 2,               383    M4, M6     y = 101.44 to 166.43
        ``cfg_phase`` 1
West    ``core_clk``                                     1      M6         y = 5.20
Top     ``VDD``, ``VSS`` straps                          2      M9         whole die height
======  ===============================================  =====  =========  ==========================

The engine pins lie at their slice pins' x as in section 1. The slice
columns are listed in the table below.

======  ==============  ==============  ===================
Column  North engines   South engines   Engine pins, x (um)
======  ==============  ==============  ===================
0       0 to 3          16 to 19        20.99 to 119.39
1       4 to 7          20 to 23        153.28 to 251.68
2       8 to 11         24 to 27        285.76 to 384.16
3       12 to 15        28 to 31        418.04 to 516.44
======  ==============  ==============  ===================

The hand-off's abstract LEF of the derivative (``lcf_fabric_compact.lef``)
gives the outline, every pin's shape and the layers that the block uses,
so chip integration can place it without its GDS.

10.2 Clock
----------

The trunk and H-tree are 33 um shorter than the fabric's, so the derivative
clocks its registers earlier. In release 1.6 its registers of both levels
arrive 452.6 to 500.2 ps after the ``core_clk`` pin at SS, with 47.6 ps of
skew at SS and 64.1 ps at FF (``make own-checks-compact``, run 072). The
mean latencies that its port budgets count from are listed in the table
below (ps, run 072). They replace those of section 2 for the derivative.

==============  =====  ======  ======  ======  ==========
Clock           Mode   SS      TT      FF      Tolerance
==============  =====  ======  ======  ======  ==========
``core_clk``    func   438.6   346.1   295.2   +/- 50
``cfg_clk``     func   443.1   330.9   268.2   +/- 50
``core_clk``    shift  438.9   346.0   295.0   +/- 50
==============  =====  ======  ======  ======  ==========

10.3 Power
----------

The grid is that of section 6. Sign-off fed each rail at the bump points
listed in the table below, on the same 40 um rule.

=====  ================================  ===============================  ======
Rail   x                                 y                                Points
=====  ================================  ===============================  ======
VDD    31.08 to 511.08, every 40 (13)    31.08 to 231.08, every 40 (6)    78
VSS    11.08 to 531.08, every 40 (14)    11.08 to 251.08, every 40 (7)    98
=====  ================================  ===============================  ======

The east VSS column stands 4.60 um from the die's east edge, and the last
VDD row 36.76 um from the north edge. Sign-off takes each bump as a 1.6 um
point on its M9 strap; the pad size and the bumps' keep-out from the die
edge are the chip's. The drops are listed in the table below (% of 0.70 V
at TT).

=====  ======  ===========  ===========  =====================
Level  Share   VDD          VSS          Run
=====  ======  ===========  ===========  =====================
Slice  1.0%    0.59%        0.64%        072
Top    2.0%    1.40%        1.31%        072
Sum    3.0%    1.99%        1.95%        072, own checks
=====  ======  ===========  ===========  =====================

Power on the fabric's workload is 307.84 mW at TT (run 072, an estimate),
of which 303.27 mW is the eight slices.

10.4 Hand-off views
-------------------

``make handoff`` writes the derivative's views beside the fabric's under
the name ``lcf_fabric_compact``: GDS with the slice's layout merged, final
netlist, SPEF, the SDC of both modes at each corner (written with the
fabric's constraints), and the abstract LEF of its top. The slice's views
are those of section 8, since the slice is the released one. The module in
the derivative's netlist is ``lcf_fabric``, so a chip takes the fabric or
the derivative, not both.


11. Speed grade of 1 GHz
========================

The 1 GHz grade is a faster bin of the compact derivative. Its slice
(``lcf_slice_1ghz``) and top (``lcf_fabric_1ghz``) are laid out again for a
1000 ps ``core_clk``, with the function of revision 2, and keep the module
names ``lcf_slice`` and ``lcf_fabric``. The slice keeps the released
slice's outline, pins, macro places and grid, and the top keeps the
derivative's outline, pins, bumps and band, so a chip swaps the grade's
views in without a change to its floorplan. Everything in section 10 holds
for the grade except what this section gives. Its figures are those of run
072 (release 1.6).

11.1 Clocks
-----------

``core_clk`` runs at 1000 ps and ``cfg_clk``, divided by two at the root, at
2000 ps. Scan shift stays at 10 ns. The port budgets of section 5 are
unchanged in ps, so each port leaves 111 ps less inside the fabric. The
registers of both levels arrive 458.8 to 504.7 ps after the ``core_clk``
pin at SS, with 45.9 ps of skew at SS and 61.4 ps at FF. The mean
latencies that the grade's port budgets count from are listed in the table
below (ps, sign-off's figures of run 072).

==============  =====  ======  ======  ======  ==========
Clock           Mode   SS      TT      FF      Tolerance
==============  =====  ======  ======  ======  ==========
``core_clk``    func   439.9   345.9   294.1   +/- 50
``cfg_clk``     func   463.3   345.6   279.7   +/- 50
``core_clk``    shift  440.7   346.3   294.2   +/- 50
==============  =====  ======  ======  ======  ==========

Inside the grade, the top's mean register arrival stays between 30 ps ahead
of and 10 ps behind each slice's mean at SS and FF, since the slice repairs
the engine inputs' hold only for a 30 ps lead. Run 064 measured -11.4 to
+1.6 ps at SS and -20.2 to -7.7 ps at FF, and run 072 -22.9 to -2.1 ps
over both corners. A chip that uses the grade's top
uses its slice too: the released slice holds those inputs for the release's
100 ps window, and the grade's slice for 30 ps.

11.2 Power
----------

The bumps are those of section 10.3. The drops are listed in the table
below (% of 0.70 V at TT).

=====  ======  ===========  ===========  =====================
Level  Share   VDD          VSS          Run
=====  ======  ===========  ===========  =====================
Slice  1.0%    0.63%        0.68%        072
Top    2.0%    1.50%        1.41%        072
Sum    3.0%    2.13%        2.09%        072, own checks
=====  ======  ===========  ===========  =====================

Power on the fabric's workload at 1000 ps is 330.54 mW at TT (run 072, an
estimate).

11.3 Hand-off views
-------------------

``make handoff`` writes the grade's views under its own names: for the
slice ``lcf_slice_1ghz.lef`` (abstract), ``lcf_slice_1ghz.SS.lib``, ``.TT.lib``
and ``.FF.lib``, GDS, final netlist, SPEF and the SDC of both modes at each
corner; for the top ``lcf_fabric_1ghz.gds`` with the grade's slice merged,
final netlist, SPEF, the SDC of both modes at each corner and an abstract
LEF. The SDC files are written from the grade's own constraints. The cell
names inside are ``lcf_slice`` and ``lcf_fabric``, as in the releases, so a
chip takes one grade at a time.

12. Spare cells and revision 3
==============================

Release 1.4 adds the 1 GHz grade's base with spare cells and its revision 3.
Both keep the grade's module, clock, mode and port names, outlines, pins and
constraints, so a chip takes the base or revision 3 in place of the grade
without touching its floorplan or its SDC. On release 1.4's base, revision
3 needed eight new masks, M2 to M5 and V1 to V4 (Holme-LCF revision 3
metal-only ECO, section 4), and on release 1.6's base the same eight (run
072).

12.1 Spare cells
----------------

Every standard cell of the base lies within 20 um of a spare group in the
slice and within 40 um at the top, straight between centres. A group holds
one inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2, scan flop, tie-high
and tie-low, with every input on the group's tie-low net and every output
open. The slice holds 28 groups and the top 53 (run 072). A chip ECO
takes a spare by freeing its inputs from the tie net; the spare flop's
clock must then join a clock net, which changes the clock tree, so a
metal-only change should keep to the gates. Revision 3 uses 11 of the
top's spares in release 1.6: 10 gates and one buffer.

``make handoff`` writes one spare list for each level, with every spare's
instance, kind, master, centre and orientation and whether revision 3 uses
it: ``lcf_slice_1ghz_spare.spares.txt``, ``lcf_fabric_1ghz_spare.spares.txt``
and ``lcf_fabric_1ghz_rev3.spares.txt``. The slice's spares sit inside its
abstract and are reached only by a change of the slice itself.

12.2 Hand-off views
-------------------

``make handoff`` writes the base's views as the grade's (section 11.3),
under the names ``lcf_slice_1ghz_spare.*`` and ``lcf_fabric_1ghz_spare.*``,
and revision 3's top under ``lcf_fabric_1ghz_rev3.*``, which reads the base
slice. Both tops get an abstract LEF.

12.3 Hold reserve
-----------------

The base's top keeps at least +6 ps of hold at sign-off in both modes at SS
and FF (+7.8 ps at FF in run 072), so that a small
edit in the west block needs no repair. The reserve is spent by the
change: revision 3's own timing report reads the constraints as they stand.
