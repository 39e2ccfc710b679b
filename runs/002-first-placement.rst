.. ===========================================================================
.. 002-first-placement.rst : first placement on the L floorplan
.. ===========================================================================

Run 002: first placement on the L floorplan
===========================================

The 10-lane netlist of commit 7326b2d was placed with ``make place`` and
judged with ``make congestion``, ``make check-floorplan`` and ``make early``.

The outline is a polygon die of 2,660 x 1,662.5 um with a notch of 798 x 665
um, sized by the floorplan script from the synthesized area. The floorplan
check reads the following from the placed DEF.

::

    check: cells 927735 um2, macros 947769 um2, L core 3853994 um2
    check: utilization 48.7% placed, 51.1% after 10% growth (second outline 55.6%)
    check: macros: 12 checked for orientation, outline, strip, channels of 110.0 um and keep-outs
    check: grid: 36 macro supply pins reached, supply wires on Metal1 Metal5 TopMetal1
    check: scan: 8 chains of 1322, 1323, 1323, 1323, 1323, 1323, 1323, 79 flops, 9339 of 9339 scan flops
    FLOORPLAN CHECK PASS

Timing at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and 0.26 ns of uncertainty: WNS +0.101 ns and TNS 0 after
placement, and WNS +0.467 ns after a trial global route, which had no
overflow (19.2% usage, at most 90% in one gcell, beside the delay line).
Hold into the macros is -0.50 ns with ideal clocks, the gap that the early
macro clock of the clock-tree stage is built to close.

Three changes were needed before the trial route had no overflow. Guiding
the core registers to the north pin zone put 185 tracks of overflow in
front of the north row's pins, so only the register port logic is guided
there. The 10 um gap east of the delay line jammed and was widened to
40 um. Every macro got a 10 um hard keep-out and a 30 um soft keep-out in
front of its pin edge, and the placement density was set to 0.55.

The tightest paths, all met, are the lane products fed by the LMS tap
select (+0.10 ns, 2.3 ns of it in buffering the select out to every lane),
the capture and profile read data (+0.58 and +0.69 ns) and the sum tree
(+0.75 ns). The early sign-off run on the placed DEF ended SIGNOFF PARTIAL
with lock, sdc (33 items), constrained (26) and exceptions (3) passing.
The equivalence proof of the placed netlist against the RTL passed in 17 s
once both resets were named in its job; without them it gave no answer in
11 minutes.
