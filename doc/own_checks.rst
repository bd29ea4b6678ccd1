==========
Own checks
==========

The fabric is signed off one level at a time, so the sign-off command sees
the slice alone and the top with each slice as a timing view. Five checks
of the project's own cover what falls between the levels or outside the
command: insertion delay and skew across the hierarchy, flat timing (scan capture
included), the SLVT share, the summed IR drop and a scan shift through every
chain.
``make own-checks`` runs all five and fails if any one fails, and
``make test-own-checks`` shows each of them failing on a broken input.

1. Inputs
=========

Each check takes its files from make variables, so the same targets run on
the clock-tree databases during layout and on the final files afterwards.
Where a final file exists it is used, and the clock-tree database otherwise.
The variables and their defaults are listed below.

=====================  ==================================================  =========================================
Variable               Default                                             Used by
=====================  ==================================================  =========================================
``OWN_TOP_NETLIST``    ``build/lcf_fabric/6_final.v``, else ``4_cts.v``    timing, clock tree, SLVT, scan
``OWN_SLICE_NETLIST``  ``build/lcf_slice/6_final.v``, else ``4_cts.v``     timing, clock tree, SLVT, scan
``OWN_TOP_DB``         ``build/lcf_fabric/6_final.odb``, else ``4_cts``    estimated parasitics, IR stand-in
``OWN_SLICE_DB``       ``build/lcf_slice/6_final.odb``, else ``4_cts``     estimated parasitics, IR stand-in
``OWN_*_SPEF_SS/FF``   sign-off run's ``parasitics/SS.spef`` and ``FF``    timing, clock tree
``OWN_SLICE_IR``       ``build/signoff_slice_full/report.json``            IR sum
``OWN_TOP_IR``         ``build/signoff_fabric_full/report.json``           IR sum
``OWN_SCAN_LEVEL``     ``fabric`` (``slice`` simulates the slice alone)    scan
=====================  ==================================================  =========================================

A level whose sign-off run has no parasitics yet is timed with estimates
from its database (``scripts/estimated_spef.tcl``, wires from the
placement, clock wires on M5). A level with no sign-off report gets a
stand-in IR figure from the grid analysis (``scripts/ir_standin.tcl``).
Both are redone at every call. No check names a layout file as a
prerequisite, so a check never starts a layout stage. Reports are written
to ``build/own_checks``.

2. Clock insertion and skew
===========================

``make own-clock-tree`` links the top netlist with the slice netlist on
each of ``u_slice_0`` to ``u_slice_7``, reads the top's parasitics and the
slice's on every copy, and reads the functional SDC with the clock tree
marked as built, one corner a session (SS, then FF). Insertion delay is the
late arrival of the rising edge at a clock pin, counted from the
``core_clk`` port, so that of ``cfg_clk`` includes the path through its
divider. It is reported at every register clock pin of the top and of the
eight slices and at every SRAM clock pin. Skew is taken over the
``core_clk`` and ``cfg_clk`` registers as one group. The divide flop and
the clock gates belong to the tree and are no sinks. Where the SDC holds a
``set_max_transition -clock_path`` limit, the slew at every pin of the
clock network is read as well, and the smallest limit given applies to all
of them. The check also compares the mean arrival at the top's ``core_clk``
registers with the mean at each slice copy's registers, since the slice's
engine budgets hold only while the top's mean lies between 100 ps ahead of
the slice's and 10 ps behind it (the constraints document, section 3). The
limits are given below.

=================================  ======
Limit                              ps
=================================  ======
Insertion delay, ``core_clk``      595
Insertion delay, ``cfg_clk``       714
Skew, both clocks as one group     100
Top's mean ahead of a slice's      100
Top's mean behind a slice's        10
=================================  ======

On the released layouts of both levels, with the parasitics that their
sign-off runs extracted (run 050), every sink meets its limit. Neither SDC
sets a clock-path slew limit, so the slew was not checked here. The results
are given below (ps).

======  ===================  ==================  ==================  ==========  =================
Corner  Top ``core_clk``     Top ``cfg_clk``     Slice registers     Skew        Top's mean
======  ===================  ==================  ==================  ==========  =================
SS      466.0 to 515.8       467.2 to 491.3      473.3 to 511.8      49.8        +4.8 to -14.9
FF      292.1 to 361.6       276.7 to 296.9      327.4 to 358.0      84.9        -8.1 to -25.2
======  ===================  ==================  ==================  ==========  =================

The last column gives the top's register mean against each slice copy's,
negative where the top is ahead. The SRAM clock pins lie within the slice
registers' range at both corners (476.0 to 505.5 ps at SS). Slices 3 and
7, at the far end of each row, are the latest, 12 to 20 ps after the
others.

3. Flat timing
==============

``make own-flat-timing`` reads the same linked design as the clock check
and reports the worst setup and hold slack over the flat fabric in each
mode, setup at SS and hold at SS and FF. The top SDC of each mode is read
as it stands. The slice SDC's extra derate on its SRAMs (10% early and
late) is repeated in the session, because the top SDC has no SRAM of its
own. Any negative slack fails.

Sign-off times func and shift only. Scan capture, one shift-clock edge with
``scan_mode`` at 1 and ``scan_en`` at 0, is timed here alone, from
``constraints/lcf_fabric.capture.sdc``, which reads the shift constraints
and holds ``scan_en`` low. The results on the same databases as in section
2 are given below (capture from run 051, the rest from run 050).

=======  ======  ===========  ==========
Mode     Corner  Setup (ps)   Hold (ps)
=======  ======  ===========  ==========
func     SS      +13.4        +25.0
func     FF      not judged   +7.2
shift    SS      +7227.7      +25.0
shift    FF      not judged   +7.2
capture  SS      +7227.7      +25.0
capture  FF      not judged   +7.2
=======  ======  ===========  ==========

Capture gives the same worst slacks and worst paths as shift mode. The
timer checks the D and SI arcs of every scan flop and the enable of every
clock gate whatever ``scan_en`` holds, so holding ``scan_en`` low changes
only the timing through logic that ``scan_en`` controls. Capture at the
functional clock is not timed. Through the bypass it would clock the
configuration registers at 1.111 ns, against the 2.222 ns of ``cfg_clk``.

Every figure passes. Run 036's top had failed here on hold at the engine
inputs (-27.0 ps at FF) and on the shift paths into the AXI4-Lite
registers (-37.9 ps at SS), which runs 043 and 044 repaired.

4. SLVT share
=============

``make own-slvt`` counts the cells of each netlist by threshold voltage,
from the suffix of the cell name, and counts the flat fabric as the top's
cells plus eight times the slice's. Fill, tap and decap cells and the SRAMs
are left out. A cell of no known flavour fails the check. SLVT may be at
most 28% of the cells at each level and over the whole fabric. The shares
of the final netlists of run 050 are given below.

================  =======  ======  =======
Level             Cells    SLVT    Share
================  =======  ======  =======
``lcf_slice``     30,314   164     0.5%
``lcf_fabric``    36,894   4,296   11.6%
Flat fabric       279,406  5,608   2.0%
================  =======  ======  =======

5. Summed IR drop
=================

``make own-ir`` adds the slice's static drop to the top's for each rail and
holds the slice to 1%, the top to 2% and the sum to 3% of the supply. Each
level's figure is its sign-off run's (``report.json``, check ``ir``) where
one exists. Otherwise a stand-in run of the grid analysis at SS takes its
place, with each SRAM at 1.5 mW. The slice's stand-in is fed at its M6
straps. The top's is fed from bumps at a 40 um pitch (16 um pads), and each
slice copy in it draws the slice's total power from the same source as the
slice's drop. The report names the source of each figure. The results are
given below.

======  ===========  ===========  =========
Rail    Slice (%)    Top (%)      Sum (%)
======  ===========  ===========  =========
VDD     0.593        1.314        1.907
VSS     0.638        1.255        1.893
======  ===========  ===========  =========

The slice's figures are those of run 050's slice sign-off (38.0 mW), and
the top's those of its fabric sign-off (308.7 mW with the slices). Both rest on the
SRAMs' assumed 1.5 mW and are estimates. Every limit is met on both rails.

6. Scan shift
=============

``make own-scan`` traces every chain in the netlists, from ``scan_in`` to
``scan_out`` through scan flops, buffers and inverters, and at the top
through the slice copies, with each slice chain's length and inversion
taken from the slice netlist. A chain that forks, stops or ends on another
port's bit fails the trace, as does a chain count other than 16 a slice and
136 at the top. The chain numbering that the trace requires is given below.

==========================  =====================================
Top port bit                Chain
==========================  =====================================
0 to 7                      top chains, no slice on the way
8 + 16 s + c                chain c of slice s, through ``u_slice_s``
==========================  =====================================

The simulator then runs ``tests/scan/scan_shift_tb.sv`` on the netlists
with the kit's cell models, in four states and without timing. It holds
``scan_mode`` and ``scan_en`` at 1, shifts at 10 ns, and drives a known
pattern into every chain for the longest chain's length plus 256 cycles.
Every bit that comes out within that time must equal the bit driven one
chain length earlier, inverted where the chain has an odd number of
inversions (``SDFHx1`` drives QN only). Any mismatch or unknown fails.

On the final netlists of run 050, all 136 chains pass. The top chains hold 605 or 606 flops and the slice chains 487 or
488, and 49,955 bits were checked in 862 cycles.

7. Spare cells
==============

``make own-spares`` reads the final DEF of each level of the grade's base,
or of revision 3, and the cell LEFs. It counts the spares (names
``spare_gNN_KIND``) by kind and group, and fails a group that lacks a kind
or holds one twice. Every input of a spare must be on a net with a driver.
A spare that the change did not use must have every input on its group's
tie-low net and every output open, and a spare flop whose D, SI or QN
reaches a cell that is not a spare has joined a chain or logic. The spares
that revision 3 used are named in a list, must each drive a load, and no
other spare may be in use.

Reach is held at every standard cell of the level, spares, taps, fill and
blocks left out. A cell's centre is its placement point plus half its LEF
size, a group's centre the mean of its cells' centres, and the distance is
straight. The limit is 20 um in the slice and 40 um at the top. The report
names the worst cell and its nearest group.

The CI floorplan check and the clock check of section 2 skip cells
named ``spare_*`` when they count scan flops outside chains and clock sinks
without one clock. The spare check holds those cells instead. Because the
clock check skips by name alone, ``make test-own-clock-spare`` runs it on
the base with the timing arcs of the leaf buffer that clocks
``u_axi_regs.ar_addr[0]`` disabled in a copy of the functional SDC. In run
069 the case failed as it must, with five sinks
without one clock, while the base's spare flops passed unclocked. A
constant on the register's clock pin alone left the pin's clock in place
and the check passed, so the case disables the buffer instead.

8. Broken inputs
================

``make test-own-checks`` runs each check on a copy of one input, broken at
test time by ``tests/cases/own_checks/break_copy.py``, or on a missing
file, and requires the check's own failure message. The cases are listed
below, and every one failed as it must.

===================  ===================  ========================================
Case                 Check                Broken input
===================  ===================  ========================================
late_clock           clock tree           200 ps of source latency on core_clk
late_slices          clock tree           H-tree leaf buffers set to 150 ps
clock_slew_limit     clock tree           10 ps clock-path slew limit in the SDC
short_period         flat timing          core_clk period of 400 ps
capture_hold_margin  flat timing          20 ps hold uncertainty in capture
missing_spef         flat timing          slice parasitics file missing
slvt_logic           SLVT share           every slice logic cell moved to SLVT
missing_netlist      SLVT share           slice netlist missing
ir_tripled           IR sum               slice stand-in drops tripled
scan_enable_low      scan shift           one slice scan flop with SE tied to 0
===================  ===================  ========================================

``make test-own-spares`` breaks copies of the base slice's spare stage DEF
with ``tests/cases/spares/break_spares.py`` and requires the spare check's
own failure, as listed in the table below. The clean copy must pass first.

===================  ====================================================  ==========================
Case                 Broken input                                          Failure
===================  ====================================================  ==========================
spare_remove_region  spare groups of the slice's lower left 60 um square   cells beyond reach
                     removed
spare_flop_in_chain  one scan chain routed through a spare flop            flop joined a chain
spare_free           the grade's slice, which has no spare                 no spare group
spare_missing_def    DEF file missing                                      the read fails
===================  ====================================================  ==========================
