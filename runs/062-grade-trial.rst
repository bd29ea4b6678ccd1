======================================
062 1 GHz grade, trial of both levels
======================================

The 1 GHz grade (specification section 14) was tried before any closure
work, with the grade's own constraints and no other change: the slice by
``make slice-1ghz-cts`` and ``make slice-1ghz-classes``, the top by
``make fabric-1ghz-place``, ``make fabric-1ghz-trial`` and
``make fabric-1ghz-classes``. Both levels were synthesized and placed with
LVT and SLVT together, as the releases are. The top read the grade's own
slice views, so the slice was routed and its views written in the same run
(its routed timing is listed in section 4). The hold cells on the engine
inputs were measured with ``make hold-cell-delay`` on the released slice
and on the grade's slice.

1. Synthesis and placement
==========================

The synthesis and placement figures are listed in the table below. Slack
is the flow's, at SS for setup and FF for hold, on placement estimates.

============================  =====================  =====================  =====================
Figure                        Release slice, 1111    Grade slice, 1000      Grade top, 1000
============================  =====================  =====================  =====================
Synthesized cells             24,495                 24,410                 18,594
Placed cells                  \-                     28,140                 30,413 (top's own)
Setup after placement         \-                     +50.2 (ideal clock)    +13.6 (ideal clocks,
                                                                            global route)
Cells after the clock tree    30,481                 29,856                 43,475
Setup / hold after the tree   +5.7 / +5.0            +35.0 / +5.5           +0.5 / +6.4
Cell area after the tree      5,091.6 um2            5,018.3 um2            4,353.3 um2
SLVT share, placed            \-                     1.8%                   8.5%
============================  =====================  =====================  =====================

Synthesis estimated the slice's clock as met with 3 ps to spare and the
top's with 25 ps. The top's worst path after its tree runs from
``cop_req_ready[2]`` to the enable of a request port's clock gate, whose
clock arrives ahead of the registers'.

2. Path classes
===============

The failing endpoints and worst setup slack by class are listed in the
table below. The slice was timed after its tree on placement estimates with
propagated clocks, and the top after placement and an overflow-allowed
global route, with ideal clocks. No endpoint failed at either level.

==========================  =======  ==========  ==========================  =======  ==========
Slice class                 Failing  Worst (ps)  Top class                   Failing  Worst (ps)
==========================  =======  ==========  ==========================  =======  ==========
Engine inputs               0        +94.4       Engine inputs               0        +148.5
Engine outputs              0        +245.5      Engine outputs              0        +270.0
Registered inputs           0        +97.6       Top to slice                0        +122.8
Registered outputs          0        +296.7      Slice to top                0        +453.4
Slice inside                0        +35.0       Coprocessor inputs          0        +89.7
                                                 Coprocessor outputs         0        +126.7
                                                 core_clk to cfg_clk         0        +501.0
                                                 cfg_clk to core_clk         0        +47.1
                                                 AXI4-Lite inputs            0        +412.5
                                                 AXI4-Lite outputs           0        +712.5
                                                 cfg_clk to cfg_clk          0        +412.5
                                                 Top core_clk registers      0        +13.6
==========================  =======  ==========  ==========================  =======  ==========

The top's band routed as the compact derivative's did in run 059 (trial 3):
no gcell edge over the adjusted capacity in the band's west 140 um, 1,579
in the rest of the band (1,583 in run 059), and the router's summary reads
``3757 gcell edges exceed the adjusted capacity by 4850 tracks; all have
free tracks``.

3. Hold cells on the engine inputs
==================================

For each of the 200 engine input pins, the delay of the hold cells
(``hold*``) on its worst setup path at SS and on its worst hold path at FF
was summed. The ratio of the two is the setup that each picosecond of FF
hold delay costs. The results are listed in the table below.

=========================================  ==============  ==============  =====  ===================
Slice                                      SS setup path   FF hold path    Ratio  Worst engine setup
=========================================  ==============  ==============  =====  ===================
Release, routed, sign-off's parasitics     321.2 ps a pin  119.9 ps a pin  2.68   +42.5 ps at 1111 ps
Grade, after the tree, estimates           140.5 ps a pin  52.7 ps a pin   2.66   +94.4 ps at 1000 ps
=========================================  ==============  ==============  =====  ===================

The plan had taken a ratio of 1.6 from run 043. The measured ratio is 2.7
because one chain of hold cells on a shared input net serves several
endpoints, so it lies on the setup path of each while each hold path needs
only part of it. The narrower window (-30 ps against -100 ps at the slice)
removed 181 ps a pin of hold delay from the SS setup paths. At sign-off the
engine inputs read +115.2 ps at 1000 ps (section 4) against +42.5 ps at
1111 ps in the release, so the window returned more than the 111 ps that
the period took.

4. The grade's slice, routed
============================

The grade's slice was taken through routing, the timing ECO and its views
(``make slice-1ghz-abstract``), so that the top could read its views. The
flow read +114.1 ps setup and +7.7 ps hold at the end, with a cell area of
5,117.7 um2. A sign-off run of the slack, electrical, clock and constraint
checks on it (``--only slack,electrical,clocks,sdc``) passed all four:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  clocks       10 of 10 items passed, 358 s
   PASS  sdc          20 of 20 items passed, 359 s
   figures: period_ns=1 setup_slack_ns=0.11521 hold_slack_ns=0.007459

The worst setup path is the engine input ``eng_req_valid[1]`` (+115.2 ps),
so the slice closes its engine inputs with 85 ps more than the +30 ps that
the plan asks of it. Inside the slice the worst is +138.8 ps.

5. Decision
===========

No class failed, so no fix was justified by the trial. The SLVT shares
(1.8% and 8.5%) stay far inside 28%, and SLVT was not restricted further.
The next step is the correlation of the flow's parasitics with sign-off's
(run 063), then the whole flow of both levels.

6. Not checked here
===================

The top's classes were read with ideal clocks, so the clock window and the
engine inputs at the fabric with the built trees come from run 063. The
hold cell ratio of the grade's slice rests on placement estimates.
