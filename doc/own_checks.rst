==========
Own checks
==========

The fabric is signed off one level at a time, so the sign-off command sees
the slice alone and the top with each slice as a timing view. Five checks
of the project's own cover what falls between the levels or outside the
command: insertion delay and skew across the hierarchy, flat timing, the
SLVT share, the summed IR drop and a scan shift through every chain.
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

On the routed top (``build/lcf_fabric/6_final``, parasitics estimated
from its database, as it has no extraction yet) with the slice of run 029
and that run's extracted parasitics, every sink meets its limit. Neither
SDC sets a clock-path slew limit, so the slew was not checked. The results
are given below.

======  ===================  ==================  ==================  ==================
Corner  Top ``core_clk``     Top ``cfg_clk``     Slice registers     Skew, 67,275 regs
======  ===================  ==================  ==================  ==================
SS      501.5 to 538.8       474.0 to 552.5      512.7 to 540.4      78.5
FF      313.5 to 374.0       287.0 to 331.1      357.6 to 382.0      95.0
======  ===================  ==================  ==================  ==================

The SRAM clock pins lie within the slice registers' range at both corners
(515.1 to 537.0 ps at SS). Note that skew at FF is 5 ps inside its limit,
with slices 3 and 7, the far end of each row, the latest.

3. Flat timing
==============

``make own-flat-timing`` reads the same linked design as the clock check
and reports the worst setup and hold slack over the flat fabric in each
mode, setup at SS and hold at SS and FF. The top SDC of each mode is read
as it stands. The slice SDC's extra derate on its SRAMs (10% early and
late) is repeated in the session, because the top SDC has no SRAM of its
own. Any negative slack fails. The results on the same databases as in
section 2 are given below.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +66.1        -7.7
func   FF      not judged   -27.0
shift  SS      +7101.0      -37.9
shift  FF      not judged   -25.9
=====  ======  ===========  ==========

The check fails on hold. The worst func paths run from the engine inputs
(``eng_req_data``) through two hold buffers into the ingress registers of
slices 3 and 7, whose clock arrives about 63 ps after the mean arrival
that sets the port budgets. The worst shift path runs from ``axi_wdata``
into ``u_axi_regs``. The top's figures rest on estimated parasitics and
will change with its extraction.

4. SLVT share
=============

``make own-slvt`` counts the cells of each netlist by threshold voltage,
from the suffix of the cell name, and counts the flat fabric as the top's
cells plus eight times the slice's. Fill, tap and decap cells and the SRAMs
are left out. A cell of no known flavour fails the check. SLVT may be at
most 28% of the cells at each level and over the whole fabric. The shares
of the final netlists of run 029 (slice) and of the routed top are given
below.

================  =======  ======  =======
Level             Cells    SLVT    Share
================  =======  ======  =======
``lcf_slice``     29,341   371     1.3%
``lcf_fabric``    30,668   3,257   10.6%
Flat fabric       265,396  6,225   2.3%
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
VDD     1.353        3.920        5.273
VSS     1.384        3.600        4.984
======  ===========  ===========  =========

The slice's figures are those of run 029's sign-off, at 38.0 mW. The top
has no sign-off run yet, so its figures come from the stand-in on the
routed top and are estimates. The check fails on all three limits on both
rails.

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

On the final netlists of run 029 (slice) and of the routed top, all 136
chains pass. The top chains hold 605 or 606 flops and invert on the even
chains. The slice chains hold 487 or 488 flops, and 49,956 bits were
checked in 862 cycles.

7. Broken inputs
================

``make test-own-checks`` runs each check on a copy of one input, broken at
test time by ``tests/cases/own_checks/break_copy.py``, or on a missing
file, and requires the check's own failure message. The cases are listed
below, and every one failed as it must.

===================  ===================  ========================================
Case                 Check                Broken input
===================  ===================  ========================================
late_clock           clock tree           200 ps of source latency on core_clk
clock_slew_limit     clock tree           10 ps clock-path slew limit in the SDC
short_period         flat timing          core_clk period of 400 ps
missing_spef         flat timing          slice parasitics file missing
slvt_logic           SLVT share           every slice logic cell moved to SLVT
missing_netlist      SLVT share           slice netlist missing
ir_tripled           IR sum               slice stand-in drops tripled
scan_enable_low      scan shift           one slice scan flop with SE tied to 0
===================  ===================  ========================================
