.. ===========================================================================
.. 005-second-route-signoff.rst : second routed block and whole sign-off
.. ===========================================================================

Run 005: second routed block and whole sign-off
===============================================

Run 004 left three layout faults: the tap master's read data over its
64 fF limit, 21 router markers where the rx pins touched the notch, and,
on the placement of run 003, 8 tracks of global-route overflow at the
symbol delay line's south-west corner. The flow changes that answer them
are in commit 42170dc: the kit's SRAM Liberty at every stage, the read
registers of every SRAM guided to a band in front of its pins, a 50 um
keep-out for cells at the delay line's corner, and the rx pins set back
from the notch floor by their layer spacing. The block was rebuilt from
the frozen RTL (commit 20e1295) with the scripts as they stood before the
last of those changes (the transmit port guide), and one whole sign-off
run was made with ``--record`` (5,451 s on 8 cores).

The stage figures follow (ns, worst slack; TNS 0 throughout).

============================= =========== ========== =========== ==========
Stage                         Slow setup  Slow hold  Fast setup  Fast hold
============================= =========== ========== =========== ==========
Clock tree and repair         +0.662      +0.333     +3.222      +0.100
First global route            +0.733      +0.315     +3.360      +0.060
Routed and extracted          +0.832      +0.287     +3.531      +0.089
Sign-off                      +0.651      +0.289     +3.596      +0.083
============================= =========== ========== =========== ==========

The first global route had no overflow, and the detailed route left no
router marker and no antenna violation. The SRAM branch leads the
register trees by 1.23 ns at the slow corner and 0.48 ns at the fast one,
and the worst hold slack at an SRAM input was 0.197 ns after routing.
Sign-off read a clock skew of 0.209 ns, a port skew of 0.085 ns, a clock
slew of 61.8 ps, 44.9 mW at the workload and a static drop of 0.046%.

Twenty-five checks passed: lock, design, bench, coverage (97.9% of lines,
95.7% of branches), mutants, gatesim, size, equiv, rtl, structure,
crossings, macros, grid, routing, antenna, power, ir, drc (0 markers), lvs,
corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals.
The electrical, rtl, gatesim and record checks failed only because the
open-items list still held rows for them under which nothing failed, and
those rows were removed. One real fault remained:

::

    FAIL  placement    2 of 3 items passed
            fail legal: check_placement: region placement (8):
            u_estimator.u_capture.bank_read[3][24]$_DFF_P_,
            u_estimator.u_capture.bank_read[3][25]$_DFF_P_ and 6 more

While the run went, the block was rebuilt in the same folder from the
fixed flow (at 20:35, and the GDS at 20:56). Every check that reads the DEF
had finished by then, so the checks judged the first layout, but the run's
input record lists the new DEF beside the old GDS.

The guide of the transmit port registers overlapped the band of the top
capture bank's read registers. The sign-off placement check gives an
overlap to one region and faults the other's members there, which the
legalizer had allowed. The transmit guide now starts above that band, and
placement and the final stage stop on overlapping regions or a member
outside its region (``check_regions``). Run 006 judges the rebuilt block.
