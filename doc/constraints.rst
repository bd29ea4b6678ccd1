===========
Constraints
===========

The constraints live in ``constraints/``, one file for each level and mode.
The fabric also has a capture file, read only by the project's flat timing
check.
All times are in ps and all capacitances in fF, the units of the ASAP7
Liberty files.

1. Clocks and modes
===================

The slice has one clock, ``core_clk``, at the middle of its south edge. The
top divides it by two for ``cfg_clk`` at the bypass mux of ``clock_root``.
The clocks of each mode are listed in the table below.

=====  ==========================  ===========================  ==========================
Mode   ``core_clk``                ``cfg_clk``                  Case analysis
=====  ==========================  ===========================  ==========================
func   1111                        2222, generated at the mux   ``scan_mode`` = 0 (top), ``scan_en`` = 0
shift  10000                       none, bypassed to core_clk   ``scan_mode`` = 1, ``scan_en`` = 1
=====  ==========================  ===========================  ==========================

Scan capture (``lcf_fabric.capture.sdc``) is shift mode with ``scan_en``
held at 0, so a capture pulse is timed at the shift clock. Sign-off does not
run it, and the flat timing check times it at SS and FF.

In func mode ``scan_en`` is held at 0, as sign-off holds it. The flow sets
``SCAN_EN_FREE``, which leaves ``scan_en`` free with no outside budget, so
that hold repair also covers the shift paths (run 028). Every mode
carries 33 ps of setup and 8 ps of hold uncertainty, and derates of 5% early
and late on cells and nets. The SRAM macros have a typical view only, so
their cell delays are derated by 10% in the slice. At the top the SRAMs lie
inside the slice's timing views, which have their own slow and fast corners.

2. Port budgets of the top
==========================

Every port delay counts from the mean clock arrival at the registers, by
``at_mean_arrival`` of the sign-off helper. The top's budgets are the
specification's, as listed in the table below.

=========================  ==========  =========  =========  =========
Interface                  Clock       Input      Output     Min
=========================  ==========  =========  =========  =========
Engine (``eng_*``)         core_clk    445        445        0
``cfg_phase``              core_clk    445                   0
Coprocessor (``cop_*``)    core_clk    555        555        0
AXI4-Lite (``axi_*``)      cfg_clk     1000       1000       0
Scan (func mode)           core_clk    100        100        0
All ports (shift mode)     core_clk    2000       2000       0
=========================  ==========  =========  =========  =========

The resets ``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. They
enter two-flop synchronizers, so they keep a bound of one clock period on
their wires (``set_max_delay -ignore_clock_latency``) and no hold check.

3. Port budgets of the slice
============================

The slice budgets follow from the top's plan. An engine port runs from the
fabric's pin to the slice pin through the top's port buffer and a few microns
of wire, since the slices' engine edges lie 4.2 um inside the die edge. The
slice takes the top's 445 ps plus 30 ps for that buffer and wire, of which
run 044 used 18.9 ps.

The engine's data changes at the mean arrival of the top's registers, not
the slice's, so the engine budgets also depend on where the top's mean
lies against the slice's. The top's tree delays its register taps by whole
20 ps buffers up to the slices' insertion at SS and never delays the slice
pins, so the top's mean lands at most half a step (10 ps) after the
slice's, and at faster corners earlier (about 40 ps at FF in run 036). The
budgets therefore allow the top's mean from 100 ps ahead of the slice's,
the whole skew window, to 10 ps behind it:

* Input hold: a minimum input delay of -100 ps on ``eng_req_*`` and
  ``eng_rsp_credit``, so the slice repairs their hold itself. Run 035 had
  0 ps there, and the fabric missed hold at 1,596 engine inputs by up to
  34.5 ps at FF.
* Input setup and output hold: the 10 ps lag is covered by the 11 ps left
  of the 30 ps for the port buffer and wire, and by the port buffer's own
  delay on the outputs, whose minimum delay stays 0.
* Output setup: the outside register captures at the top's mean, so a top
  mean ahead of the slice's takes that lead from the slice's output time.
  The engine outputs leave the slice straight from registers, and the
  fabric's sign-off times them with the lead as built.

The own clock check (``make own-clock-tree``) holds every slice copy to
this window at SS and FF. A symmetric window of 50 ps each way was built
and discarded: it moved the slice's worst setup in the flow from +39.7 to
+70.0 ps but added 249 um2 of cell area to each slice (5,420.8 against
5,171.8 um2), which the utilization of 57.1% could not spare.

The ``miss_``, ``fill_``, ``stat_`` and ``ctl_`` ports, and the reset, are
registered on both sides. A path from a top register to a slice register has
1078 ps (the period less the setup uncertainty). The top's part of it is its
register's clock-to-output of about 60 ps, up to 100 um of buffered wire
across the band (about 80 ps at SS) and the setup of its own register. The
slice's part is the input register at its boundary, or the output register
and its wire to the pin, and the ready logic of the miss queue. The split
below gives the top 400 ps, about twice its need, and the slice the rest.

=================================  =========  =====  ==================  ====================
Ports                              Direction  Delay  Slice's share       Top's share
=================================  =========  =====  ==================  ====================
``eng_req_*``, ``eng_rsp_credit``  in         475    603                 445 outside, 30 wire
``eng_req_ready``, ``eng_rsp_*``   out        475    603                 445 outside, 30 wire
``miss_ready``, ``fill_*``         in         400    678                 400
``ctl_*``, ``core_rst_n``          in         400    678                 400
``miss_valid``, ``miss_line``,     out        400    678                 400
``miss_entry``, ``stat_*``
``scan_in`` (func)                 in         400    678                 400
``scan_out`` (func)                out        400    678                 400
=================================  =========  =====  ==================  ====================

The slice's share is the period less the delay and the setup uncertainty.
The scan data ports carry no data in func mode. They keep the slice's
400 ps budget there, and 100 ps at the top, where the wire from the far
slices to the west edge takes the rest of the cycle. Shift mode times them
against 10 ns with a 2 ns budget.
Every other minimum delay is 0, which leaves the whole hold margin to the
slice.

4. Drivers and loads
====================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. Timing views for the top are written with ``LCF_VIEW`` set in the
environment, which leaves the driving cell out, because the view would
otherwise count it into every arc.

5. Exceptions
=============

The slice constraints hold no exception beyond the case analysis of shift
mode. The top's exceptions are the case analysis on ``scan_mode`` and
``scan_en``, the generated ``cfg_clk`` on the mux output, and the bound on
the two asynchronous resets. Each has its reason in the file, right above it.

6. Speed grade of 1 GHz
=======================

The speed grade of 1 GHz (Holme-LCF specification, section 14) is timed
with files of its own, so that no constraint read by releases 1.0 to 1.2
changes. Its clocks, uncertainties, derates, drivers, loads and outside
port delays are those of sections 1 to 4 in absolute terms. Only the period
and the engine inputs' hold window differ, and the budgets below follow from
them.

6.1 Clocks
----------

The grade's clocks are listed in the table below. ``cfg_clk`` still comes
from the divide-by-two at the bypass mux, so it runs at 500 MHz.

=====  ==========================  ===========================  ==========================
Mode   ``core_clk``                ``cfg_clk``                  Case analysis
=====  ==========================  ===========================  ==========================
func   1000                        2000, generated at the mux   as section 1
shift  10000                       none, bypassed to core_clk   as section 1
=====  ==========================  ===========================  ==========================

Shift and capture are unchanged at 10 ns. A path between ``core_clk`` and
``cfg_clk`` registers has 967 ps (the core period less the setup
uncertainty), and a path between two ``cfg_clk`` registers 1967 ps.

6.2 Clock window and engine hold
--------------------------------

The top's tree aims its register taps at the slices' insertion in whole
20 ps buffers and never delays the slice pins, as in section 3. The grade
holds the top's mean register arrival between 30 ps ahead of each slice's
mean and 10 ps behind it, at SS and FF, and the own clock check enforces
this window on both corners. The argument of section 3 then reads as
follows, with 30 ps in place of 100 ps:

* Input hold: a minimum input delay of -30 ps on ``eng_req_*`` and
  ``eng_rsp_credit``, so the slice repairs their hold against data at most
  30 ps ahead of its mean.
* Input setup and output hold: the 10 ps lag is still covered by the 30 ps
  for the port buffer and wire, of which run 044 used 18.9 ps, and by the
  port buffer's own delay on the outputs, whose minimum delay stays 0.
* Output setup: the outside register captures at the top's mean, so a lead
  of up to 30 ps is taken from the 492 ps that the slice's own budget gives
  its engine outputs. These outputs come straight from registers, and the
  fabric's sign-off times them with the lead as built.

The engine ports keep their 475 ps of maximum delay, the top's 445 ps plus
30 ps for the buffer and wire. The smaller hold window frees hold delay on
the engine inputs, and the setup time it returns is what their closure at
1000 ps rests on (Holme-LCF specification, section 14.3).

6.3 Port budgets of the slice
-----------------------------

A path from a top register to a slice register across a registered
boundary has 967 ps at 1000 ps. The top keeps 400 ps of it, as in the
release. Its need is unchanged: a clock-to-output of about 60 ps, up to
100 um of buffered wire across the band (about 80 ps at SS) and its own
register's setup, so 400 ps is still about twice that need. The slice
takes the rest. The slice's budgets are listed in the table below.

=============================================  =========  =====  ====  =============  ====================
Ports                                          Direction  Delay  Min   Slice's share  Top's share
=============================================  =========  =====  ====  =============  ====================
``eng_req_*``, ``eng_rsp_credit``              in         475    -30   492            445 outside, 30 wire
``eng_req_ready``, ``eng_rsp_*``               out        475    0     492            445 outside, 30 wire
``miss_ready``, ``fill_*``                     in         400    0     567            400
``ctl_*``, ``core_rst_n``                      in         400    0     567            400
``miss_valid``, ``miss_line``, ``miss_entry``  out        400    0     567            400
``stat_*``                                     out        400    0     567            400
``scan_in`` (func)                             in         400    0     567            100 outside, the wire
``scan_out`` (func)                            out        400    0     567            100 outside, the wire
=============================================  =========  =====  ====  =============  ====================

The slice's share is 1000 ps less the delay and the 33 ps of setup
uncertainty. The scan data ports carry no data in func mode. As in section
3, the top gives them 100 ps outside and leaves the rest of the cycle to the
wire from the far slices to the west edge, which the fabric's sign-off
times as built.

6.4 Port budgets of the top
---------------------------

The top's port delays are those of section 2. The AXI4-Lite ports keep
1000 ps outside on ``cfg_clk``, which leaves 967 ps of the 2000 ps period
inside the fabric. The bound on the two asynchronous resets stays one core
period and so becomes 1000 ps (``set_max_delay -ignore_clock_latency``),
with no hold check.

6.5 Files
---------

The grade's files lie in ``constraints/`` beside the released ones and are
listed in the table below by level and mode. Shift runs at 10 ns in every
grade, so each grade's shift file reads the released one unchanged, and the
capture file reads the grade's shift file. Every exception keeps its written
reason of section 5, right above it in the file.

===============  =======  ===============================  ====================================
Level            Mode     File                             Against the release
===============  =======  ===============================  ====================================
lcf_slice_1ghz   func     ``lcf_slice_1ghz.func.sdc``      period 1000, engine minimum input
                                                           delay -30
lcf_slice_1ghz   shift    ``lcf_slice_1ghz.shift.sdc``     reads the released file
lcf_fabric_1ghz  func     ``lcf_fabric_1ghz.func.sdc``     period 1000, reset bound 1000
lcf_fabric_1ghz  shift    ``lcf_fabric_1ghz.shift.sdc``    reads the released file
lcf_fabric_1ghz  capture  ``lcf_fabric_1ghz.capture.sdc``  reads the grade's shift file
===============  =======  ===============================  ====================================
