========================================
066 Spare cells, trial and first layouts
========================================

Run 066 put the spare stage (``make slice-spare-stage``, ``make
fabric-spare-stage``) on the 1 GHz grade's placed databases of both levels
and carried the base through its own stages (``make slice-spare-abstract
slice-spare-gds``, then ``make fabric-spare-gds fabric-spare-views``), in
build folders of its own. The trial read cell area against the goals, the
flow's setup and hold at SS and FF against run 064, the top's hold on the
AXI4-Lite and scan inputs with sign-off's ``--only slack,electrical``, and
the own spare check on each level. Each finding below was mended before the
next layout, and the figures in the last table are those that run 067
signed off.

1. Sites from placed cells alone
================================

The first sites had to reach only the placed cells, within the reach less
2 um: 22 groups in the slice (220 cells, 21.81 um2) and 37 at the top (370
cells, 36.68 um2). The top's final layout passed the spare check (worst
cell 37.94 um from a group against 40 um), but the slice's failed:

.. code-block:: text

   worst hold3008, centre (111.19, 23.90) um, 26.41 um from g09
   reach 20 um: 78 cells beyond, FAIL

All 78 cells lay at x 108 to 111 um just above the line buffer memory
``g_pair[1].g_bank[1]``, 77 hold cells and one clock buffer that the tree
and the hold repair put where the placement had no cell. The sites now
reach every row site as well as every placed cell, which gives 29 groups
in the slice (290 cells, 28.75 um2) and 56 at the top (560 cells,
55.52 um2). Both final layouts of run 067 pass (worst cells 18.46 um and
37.81 um from their groups).

2. The slice's clock tree
=========================

With the row-site groups in place, the slice's tree took 748 buffers
against the grade's 235, with 589 leaves against 219, and the cell area
after the tree rose from 5,042.6 to 5,339.6 um2 (final 5,438.7 um2, over
the 5,172 um2 goal):

.. code-block:: text

   grade:  Created 235 clock buffers.  Leaf buffers 219  Latency 202.4 - 214.7 ps, skew 12.2 ps
   base:   Created 748 clock buffers.  Leaf buffers 589  Latency 206.1 - 218.7 ps, skew 12.6 ps

The sinks (7,812) and the skew were the same; the builder's own choice of
leaf size swung with the few cells that legalization had moved. The base
now fixes the leaf size at the grade's, 36 sinks
(``-sink_clustering_size``), which gave 243 buffers and 5,074.2 um2 after
the tree.

3. One slew at the slice's sign-off
===================================

The slice's first full sign-off failed one pin by 0.5 ps, which the flow
had read under its limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold2940/Y 0.3205 ns (at most 0.32)

The base's routed repair now holds slews to 310 ps. That turns on the
repair of limits, which added 440 ``BUFx2`` cells and 32 um2; the slice
closed at 5,159.7 um2, 12 um2 under its goal.

4. Hold at the top
==================

The hold reserve of 8 ps at the AXI4-Lite and scan inputs (section 15.4 of
the specification) took the shift SS hold on ``axi_awaddr`` from +1.6 to
+27.9 ps, and the scan inputs left the worst paths. The first top then read
+4.8 ps at FF on a coprocessor input, under the 6 ps goal:

.. code-block:: text

   0.0048   Startpoint: cop_rsp_data[399] (input port clocked by core_clk)
            Endpoint: u_response_xbar.g_skid[3].u_skid.out_data[15]$_DFF_P_

The FF hold stage had read +4.5 ps there and its repair round had been
taken back, since it gained less than it cost. With the coprocessor and
AXI4-Lite inputs held further at FF the repair ran, but it repaired well
past its margin and its area depended on the margin alone, as the table
below lists.

=====================  =================  =================  ===============
Extra hold at FF       Hold cells added   Top cell area      Goal 4,873 um2
=====================  =================  =================  ===============
8 ps                   1,341              4,892.5 um2        missed
3 ps                   1,056              4,875.7 um2        missed
1.5 ps                 953                4,869.8 um2        met
=====================  =================  =================  ===============

The base keeps 1.5 ps, and sign-off then read +10.5 ps at FF in both
modes.

5. Figures against run 064
==========================

The flow's worst slack after the timing ECO and FF hold stages, and the
cell area, are listed in the table below (ps and um2). The top's base
figures count the hold reserve, so its AXI4-Lite and scan inputs read 8 ps
less than they are.

=======================  ==============  ==============  ==============  ==============
Figure                   Slice, grade    Slice, base     Top, grade      Top, base
=======================  ==============  ==============  ==============  ==============
func SS setup / hold     +124.8 / +25.2  +127.2 / +25.6  +56.7 / +26.6   +41.9 / +28.4
func FF setup / hold     +295.7 / +8.8   +320.9 / +9.6   +226.4 / +6.5   +211.3 / +11.6
shift SS hold            +25.2           +25.6           +6.6            +17.4
shift FF hold            +8.8            +9.6            +6.4            +11.6
Spare groups / cells     none            29 / 290        none            56 / 560
Spare area               none            28.75           none            55.52
Cell area                5,114.8         5,159.7         4,814.5         4,869.8
=======================  ==============  ==============  ==============  ==============

Not checked in this run: the own checks other than the spare check, which
run 067 ran on the signed-off base.
