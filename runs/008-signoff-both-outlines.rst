.. ===========================================================================
.. 008-signoff-both-outlines.rst : whole sign-off of both outlines
.. ===========================================================================

Run 008: whole sign-off of both outlines
========================================

Both outlines were built from a clean checkout of commit 07a29a4, with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--record``. The target
synthesizes, places the base, then builds and signs off the two outlines
side by side (six jobs each) and runs the project's own checks on each
final layout. The base finished in 103 minutes, with SIGNOFF PASS and its
own checks passing, and wrote its figures to ``runs/signoff.csv``.

The narrow outline's sign-off was killed by the kernel, out of memory, 58
minutes in, after 27 checks had passed: two ``--release`` runs had been
started beside the two ``make signoff`` runs, and four sign-off runs at
once need more than the machine's 47 GB. Its sign-off was started again on
the same build (``signoff run signoff/hawkmoth_ec_narrow.toml --record``,
four jobs), and its own checks and the pin comparison were then run with
``make final-checks LEVEL=hawkmoth_ec_narrow`` and
``make compare-pins PINS_STAGE=final``. Two sign-off runs side by side, as
``make signoff`` starts them, stayed within memory in this run and in run
007.

Verdicts
--------

::

    base outline, hawkmoth_ec
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  placement    3 of 3 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  crossings    11 of 11 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  macros       11 of 11 items passed, 1200 s
    PASS  parasitics   3 of 3 items passed, 1536 s
    PASS  electrical   28 of 28 items passed, 1537 s
    PASS  corners      15 of 15 items passed, 1540 s
    PASS  slack        57 of 57 items passed, 1541 s
    PASS  lvs          11 of 11 items passed, 1677 s
    PASS  power        4 of 4 items passed, 2105 s
    PASS  exceptions   3 of 3 items passed, 2322 s
    PASS  clocks       24 of 24 items passed, 2324 s
    PASS  constrained  26 of 26 items passed, 2324 s
    PASS  sdc          33 of 33 items passed, 2324 s
    PASS  ir           2 of 2 items passed, 2659 s
    PASS  gatesim      24 of 24 items passed, 3242 s
    PASS  rtl          7 of 7 items passed, 4830 s
    PASS  mutants      2 of 2 items passed, 4915 s
    PASS  drc          3 of 3 items passed, 5917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    narrow outline, hawkmoth_ec_narrow (run again after the kill)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  frozen       2 of 2 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  crossings    11 of 11 items passed, 256 s
    PASS  grid         7 of 7 items passed, 481 s
    PASS  placement    3 of 3 items passed, 519 s
    PASS  bench        16 of 16 items passed, 537 s
    PASS  antenna      1 of 1 items passed, 1029 s
    PASS  power        4 of 4 items passed, 1420 s
    PASS  lvs          11 of 11 items passed, 1570 s
    PASS  coverage     3 of 3 items passed, 1631 s
    PASS  macros       11 of 11 items passed, 1631 s
    PASS  ir           2 of 2 items passed, 3997 s
    PASS  electrical   28 of 28 items passed, 4118 s
    PASS  parasitics   3 of 3 items passed, 4121 s
    PASS  slack        57 of 57 items passed, 4128 s
    PASS  corners      15 of 15 items passed, 4128 s
    PASS  routing      6 of 6 items passed, 4382 s
    PASS  exceptions   3 of 3 items passed, 5440 s
    PASS  constrained  26 of 26 items passed, 5441 s
    PASS  clocks       24 of 24 items passed, 5441 s
    PASS  sdc          33 of 33 items passed, 5441 s
    PASS  drc          3 of 3 items passed, 6051 s
    PASS  gatesim      24 of 24 items passed, 6185 s
    PASS  rtl          7 of 7 items passed, 6477 s
    PASS  mutants      2 of 2 items passed, 6624 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec_narrow: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Each outline passed every check of the sign-off. The lock line is left
out above: the lock check had nothing to compare in the clean checkout,
which holds no copy of the locked limits beside it; the limits files of ``signoff/`` were compared
with the locked ones in the working checkout (``signoff lock``: LOCK
PASS). The project's own checks passed on the same layouts:

::

    base outline, make final-checks
    check: utilization 51.08% placed, 51.08% after 0% growth, against 51.0% +- 0.5
    FLOORPLAN CHECK PASS
    ABSTRACT CHECK PASS: the notch and TopMetal2 are free
    xcheck: PASS (12 outputs, 4096 shift cycles)
    scan: 8 chains, longest 1355, 8146 shift cycles
    scan: PASS

    narrow outline, make final-checks LEVEL=hawkmoth_ec_narrow
    check: utilization 55.68% placed, 55.68% after 0% growth, against 55.5% +- 0.5
    FLOORPLAN CHECK PASS
    ABSTRACT CHECK PASS: the notch and TopMetal2 are free
    xcheck: PASS (12 outputs, 4096 shift cycles)
    scan: 8 chains, longest 1355, 8146 shift cycles
    scan: PASS

    make compare-pins PINS_STAGE=final
    pins: cut 187.200 um, 97 north, 6 east, 21 notch and 21 west pins compared
    PIN COMPARE PASS

Figures
-------

The figures are compared with run 005, the last whole sign-off before
this one, in the following table.

================================== ============= ============= =============
Figure                             Run 005       Base          Narrow
================================== ============= ============= =============
Setup slack, slow corner (ns)      +0.651        +0.908        +0.771
Hold slack, fast corner (ns)       +0.083        +0.104        +0.098
Clock skew (ns)                    0.209         0.148         0.135
Cells after layout                 47,937        47,868        48,084
Cell area (mm2)                    0.970         0.971         0.973
Die area, bounding box (um2)       4,422,250     4,309,922     4,002,680
Utilization over the L             49.0%         51.08%        55.68%
Wire length (m)                    3.48          3.51          3.60
Power, workload (mW)               44.9          45.2          45.5
SRAMs' power (mW)                  -             3.57          3.57
Static drop, worst rail            0.046%        0.048%        0.055%
Lines / branches covered (%)       97.9 / 95.7   98.1 / 95.9   98.1 / 95.9
Mutants caught, of 30 / 20         26 / 18       27 / 18       27 / 18
DRC markers, router markers        0, 0          0, 0          0, 0
================================== ============= ============= =============

Worst paths
-----------

The ten worst setup paths of the base at the slow corner in the
functional mode, as sign-off reports them, with the flops' type suffixes
left out (its report holds the worst paths of each group, so reset
recovery paths come next after the five worst data paths):

::

    +0.908  clk   u_canceller.g_lane[4].u_lane.tap_select[1] -> g_lane[4].u_lane.product_q[26]
    +0.927  clk   u_canceller.g_lane[5].u_lane.tap_select[2] -> g_lane[5].u_lane.product_i[26]
    +0.971  clk   u_canceller.g_lane[1].u_lane.tap_select[1] -> g_lane[1].u_lane.product_i[26]
    +0.977  clk   u_canceller.g_lane[4].u_lane.tap_select[1] -> g_lane[4].u_lane.product_i[26]
    +0.978  clk   u_canceller.g_lane[8].u_lane.tap_select[2] -> g_lane[8].u_lane.product_i[26]
    +1.743  async u_core_reset.stage2 -> u_canceller.g_lane[8].u_lane.g_tap[1].tap[2] (recovery)
    +1.754  async u_core_reset.stage2 -> u_canceller.g_lane[8].u_lane.g_tap[2].tap[0] (recovery)
    +1.754  async u_core_reset.stage2 -> u_canceller.g_lane[8].u_lane.g_tap[2].tap[3] (recovery)
    +1.756  async u_core_reset.stage2 -> u_canceller.g_lane[8].u_lane.g_tap[2].tap[6] (recovery)
    +1.828  async u_core_reset.stage2 -> u_canceller.g_lane[8].u_lane.g_tap[3].tap[0] (recovery)

The five worst hold paths of the base at the fast corner:

::

    +0.104  clk   u_canceller.g_lane[6].u_lane.g_tap[5].tap[43] -> g_lane[6].u_lane.g_tap[7].tap[24]
    +0.105  clk   u_canceller.g_lane[3].u_lane.tap_select[3] -> g_lane[3].u_lane.g_tap[7].tap[38]
    +0.108  clk   u_canceller.u_sum_tree.group_i[0][4] -> u_sum_tree.sum_i[4]
    +0.108  clk   u_canceller.g_lane[4].u_lane.g_tap[2].tap[1] -> g_lane[4].u_lane.g_tap[4].tap[27]
    +0.109  clk   u_canceller.g_lane[6].u_lane.g_tap[8].tap[33] -> g_lane[6].u_lane.g_tap[7].tap[38]

The narrow outline's worst paths (names shortened the same way):

::

    setup, slow corner
    +0.771  clk   u_canceller.u_sum_tree.triple_i[2][0] -> u_sum_tree.group_i[1][28]
    +0.799  clk   u_canceller.u_sum_tree.triple_i[2][0] -> u_sum_tree.group_i[1][29]
    +0.930  clk   u_canceller.g_lane[1].u_lane.tap_select[0] -> g_lane[1].u_lane.product_i[26]
    +0.958  clk   u_canceller.g_lane[5].u_lane.tap_select[0] -> g_lane[5].u_lane.product_q[26]
    +0.973  clk   u_canceller.u_sum_tree.triple_i[2][0] -> u_sum_tree.group_i[1][27]
    +1.815  async u_core_reset.stage2 -> u_estimator.u_capture.read_word[27] (recovery)
    hold, fast corner
    +0.098  clk   u_canceller.g_lane[0].u_lane.g_tap[6].tap[46] -> u_symbol_window.window[24]
    +0.102  clk   u_canceller.g_lane[4].u_lane.g_tap[9].tap[45] -> g_lane[4].u_lane.g_tap[7].tap[25]
    +0.104  clk   scan_in[5] -> u_estimator.u_profile.bank_data[5][22]
    +0.105  clk   rx_valid -> u_canceller.u_rx_in.port_valid
    +0.107  clk   rx_q[1] -> u_canceller.u_rx_in.port_q[1]

The narrow outline's worst setup path lies in the sum tree's second stage
(+0.771 ns), where the base's lies on a lane product (+0.908 ns).

Power and supplies
------------------

Each supply is fed over its TopMetal1 pins, the straps that the chip's
TopMetal2 crosses; no other feed point is given. The SRAMs' power comes
from their Liberty, whose clock pin carries the energy of each read and
write at the workload's access rates, so no estimate under ``[power]`` was
needed.

Power on the workload at the typical corner was 45.2 mW for the base and
45.5 mW for the narrow outline; the SRAMs take 3.57 and
3.57 mW of it. The worst static drop was 0.58 mV
(0.048%) and 0.66 mV (0.055%), against 3%.

Release runs
------------

``signoff run --release`` was run on both configurations in the same clean
checkout of commit 07a29a4 and its build, four jobs each, beside the runs
above. The release bars compare the figures with ``runs/signoff.csv``, so
the narrow release run was paused twice (its controlling process stopped,
the tools it had started left to finish) until the narrow sign-off had
written its figures. Both end in SIGNOFF PASS with nothing open:

::

    SIGNOFF PASS hawkmoth_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults

Their record check passed 18 of 18 figures within 2% of the file. The
lock check is not applicable in a clean checkout, which holds no copy of
the locked limits beside it; in the working checkout ``signoff lock``
gives LOCK PASS for both limits files.

Not judged or weak
------------------

* Mutants 2, 6, 23 and 106 survive. Each was read and is believed to
  change no output that the specification allows to be observed (a fetch
  margin that still leaves 4 to 6 cycles, a register reloaded at the reset
  edge, a read enable held on during write-through, an address enable
  whose bus nobody reads after service), but none is proven so. Mutant 98
  (ABORT in the last cycles of the window search) is caught only by the
  long run ``long_abort``, which sign-off does not run.
* The long runs (``make -f tb/bench.mk bench-long``) passed at commit
  0a1410f: ``long_abort`` 16.6 s, ``long_gains`` 81.3 s and
  ``long_counters`` 113.4 s.
* Static drop only; current density is not judged.
* After the tag, commit b3abc50 holds a memory wait that meets several
  running units to 1,000 cycles; before, such a wait was neither judged
  nor counted. No access of the present runs meets several units, so the
  new bound has not been exercised. The twelve runs then passed in 36.2 s
  (``make -f tb/bench.mk bench``), and sign-off's lock, design and bench
  checks passed.
