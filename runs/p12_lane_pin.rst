.. ===========================================================================
.. p12_lane_pin.rst
.. Partition runs P12 and P13: lane inputs timed against the pin
.. ===========================================================================

=======================================================
Runs P12 and P13: Partition Lane Inputs Against the Pin
=======================================================

1 Cause
=======

The top has no register on a lane clock. Each lane clock and its data run
from the top's pins straight to the partition's pins, so lane data can
change as soon as the clock edge reaches the partition's clock pin. The
partition's lane budgets counted from the mean clock arrival at its own
registers, about 190 ps after the pin at SS, so its hold repair assumed that
the data changed that much later. At the top the lane data and valid pins
then missed hold by 81 to 91 ps at FF (run R2, ``t_r2_cts.rst``).

2 Fix
=====

The lane data and valid inputs are now timed from the lane clock's edge at
the pin (``set_input_delay -clock`` without a reference pin), and the lane
port entry of ``signoff/ttb_pair.toml`` says ``against = "pin"``. The
specification's section 4.10 gives the reason. The partition was rebuilt
from synthesis. Its hold repair after the tree now covers the lane clock's
insertion delay inside the partition::

    [INFO RSZ-0046] Found 452 endpoints with hold violations.
          480 |  1 |  59 |  0 |  +2.6% | -47.882 | -4446.875 | em_receiver.input_word[16]$_DFF_P_/D
        final |  1 | 261 |  0 |  +3.5% |  10.005 |     0.000 | had_buffer.g_entry[4].stored[4]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 261 hold buffers.

Run P13 repeated P12 from the committed files after the scan hooks moved
to ``flow/common``. Synthesis, floorplan and global placement came out
identical. The stitch did not: the shared hook sorts the flops of a clock
by x before it walks them, also where the clock has only one chain, so
equal positions in the lane chains' strips fall in another order, and 42
scan inputs are linked differently. Everything after the stitch differs by
that much. P13 is the partition of record, and the top reads its views.

3 Result
========

The figures from ``signoff run signoff/ttb_pair.toml`` on runs P12 and P13
are listed below, beside those of run P11. The project's own checks ran
on both.

=================================  =================  =================  =================
Figure                             P11                P12                P13
=================================  =================  =================  =================
Verdict                            SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
Setup, func, SS                    +47.7 ps           +46.5 ps           +43.3 ps
Hold, func, FF                     +8.5 ps            +5.7 ps            +7.7 ps
Cell area                          2,486 um2          2,526 um2          2,528 um2
Wire length                        68,196 um          69,218 um          69,313 um
Power on the workload, TT          3.72 mW            3.72 mW            3.72 mW
Utilization, ``make targets``      58.3%              59.2%              59.3%
Gray buses, SS, ``make gray-bus``  121.5 ps, 55.0 ps  121.4 ps, 55.4 ps  122.5 ps, 57.1 ps
Gray buses, FF                     62.6 ps, 30.7 ps   62.5 ps, 30.9 ps   62.6 ps, 29.8 ps
Scan shift, ``make scan-check``    pass               pass               pass
=================================  =================  =================  =================

The lane port registers sit 188.6 ps (EM) and 190.2 ps (hadronic) after the
clock pins on average at SS, and 113.7 and 113.8 ps at FF, with at most 13
ps of spread (P12). The partition's view now puts that delay ahead of its lane
hold checks, so the top sees lane hold met at the pin.
