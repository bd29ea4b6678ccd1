=====================================
051 Scan capture timed on release 1.0
=====================================

Sign-off times the fabric in func and shift mode. Scan capture, one
shift-clock edge with ``scan_mode`` at 1 and ``scan_en`` at 0, was timed by
no mode (design review C7). The new ``constraints/lcf_fabric.capture.sdc``
reads the shift constraints and holds ``scan_en`` low, and the project's
flat timing check now times it at SS (setup and hold) and FF (hold). The
check ran on the released layouts of run 050 (``make own-flat-timing`` in
the same clone, the timer at 8 threads, 53 seconds for all six runs):

.. code-block:: text

   flat timing: func    SS max worst slack      13.4 ps  PASS
   flat timing: func    FF min worst slack       7.2 ps  PASS
   flat timing: shift   SS max worst slack    7227.7 ps  PASS
   flat timing: shift   FF min worst slack       7.2 ps  PASS
   flat timing: capture SS max worst slack    7227.7 ps  PASS
   flat timing: capture SS min worst slack      25.0 ps  PASS
   flat timing: capture FF min worst slack       7.2 ps  PASS

Capture gives shift mode's worst slacks, on the same paths. The worst hold
at FF is the scan path into ``g_ingress[1].u_ingress.lookup_data[29]`` of
the slices (SI pin, +7.2 ps). A probe session on the same files confirmed
that the capture file takes effect: ``scan_en`` reads 0 by case analysis
and the clock gates' SE pins read 0, against 1 in shift mode. Every one of
the 67,341 register clock pins has a clock in both modes, and the worst
clock-gate enable checks are the same in both (+52.8 ps of hold at FF,
+7425 ps of setup at SS). The timer checks the D and SI arcs of every scan
flop and the enable of every clock gate whatever ``scan_en`` holds, so
holding it low changes only the timing through logic that it controls.

``make test-own-checks`` gained the case ``capture_hold_margin``, which adds
20 ps of hold uncertainty to a copy of the capture file. The check failed
on it as it must:

.. code-block:: text

   case capture_hold_margin: failed, as it must
   flat timing: capture FF min worst slack      -4.8 ps  FAIL

The other nine cases failed as well (``make test-own-checks``, 3 minutes
54 seconds), and the whole ``make own-checks`` with the capture runs
passed in the same clone in 1 minute 43 seconds. The design and its
layouts are unchanged. Capture at the functional clock
was not timed. Through the bypass it would clock the configuration
registers at 1.111 ns against the 2.222 ns of ``cfg_clk``.
