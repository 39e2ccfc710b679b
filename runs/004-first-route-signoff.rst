.. ===========================================================================
.. 004-first-route-signoff.rst : first routed block and whole sign-off
.. ===========================================================================

Run 004: first routed block and whole sign-off
==============================================

The placement of run 002 (RTL of commit 7326b2d) was taken through the
clock tree, routing, fill and the GDS merge with the back-end scripts of
commit a5f9715 (``make cts route final gds``, about 3 minutes on 4
threads), and one whole ``signoff run`` was made on it (5,842 s on 4
cores). The RTL had moved on to commit 5602691 while the run went, so the
run compared a layout with a newer RTL.

The stage figures are given in the following table (ns; setup and hold
worst slack, TNS 0 wherever the slack is positive).

============================= =========== ========== =========== ==========
Stage                         Slow setup  Slow hold  Fast setup  Fast hold
============================= =========== ========== =========== ==========
Clock tree and repair         +0.815      +0.302     +3.161      +0.100
First global route            +0.870      +0.201     +3.457      +0.043
Repaired at global route      +1.097      +0.304     +3.457      +0.100
Routed and extracted          +1.116      +0.307     +3.500      +0.097
Sign-off                      +0.942      +0.296     +3.543      +0.097
============================= =========== ========== =========== ==========

The SRAM clock pins were taken off the register trees and given their own
branch from the clock port, and four buffer stages ahead of the register
trees put the registers 1.33 ns after the latest SRAM at the slow corner
and 0.47 ns at the fast one. The worst hold slack at an SRAM input was
0.178 ns. Sign-off read a clock skew of 0.166 ns, a port skew of 0.068 ns
and a clock slew of 66.6 ps at the typical corner. The first global route
had no overflow. The routed block held 49,293 cells (0.977 mm2) and 21
router markers, all zero-area overlaps of the rx pins with the notch wall,
which sign-off's routing check did not count.

The verdict was SIGNOFF FAIL. Twenty-five checks passed, drc (0 markers),
lvs, equiv, slack, clocks, ir (0.049% at 44.4 mW, fed at the TopMetal1
pins), power, crossings and goals among them. The failing lines follow.

::

    FAIL  electrical   19 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 11 pins over; worst
            u_canceller.u_tap_master.u_sram.u_macro/A_DOUT[14] 91.85 fF (at most 64)
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: ... ERROR scan_out is not 0
    FAIL  rtl          5 of 6 items passed
            fail registers: 186 of 9319 registers' next states differ from the RTL:
            u_canceller.u_sum_tree.running, ...
    ERROR mutants      with no mutant on, run test=core_reset ... does not pass
    ERROR record       (runs/signoff.csv has no row)

Diagnosis and the fixes that followed:

* electrical: the flow platform's copy of the tap master's Liberty gives
  its outputs a limit that no load meets, so repair left those nets alone,
  while sign-off reads the kit's view. The flow now reads the SRAM Liberty
  from the kit at every stage.
* gatesim: the bench expected ``scan_out`` low, which holds only for the
  RTL; the stitched chains drive it. The check was taken out of the bench
  (commit b8f1bdb). The synthesized netlist passed every run.
* rtl: the layout came from the RTL before commit 5602691, which added a
  tree stage; a layout rebuilt from the frozen RTL removes it.
* mutants: a reset race in the bench, mended in commit 279ec1e.
* record: the next whole run is made with ``--record``.
