.. ===========================================================================
.. 011-low-power-netlist.rst : low-power netlist of revision 2, release 1.3
.. ===========================================================================

Run 011: low-power netlist of revision 2
========================================

The next stepping of the chip takes a new netlist, so revision 2 is
synthesized again with clock gates and a power patch, and laid out in
both outlines of release 1.1 as two new levels, ``hawkmoth_ec_lp`` and
``hawkmoth_ec_narrow_lp`` (plan, section 15). The goal is at most
40.9 mW on the workload at the typical corner, 10% under release 1.2's
45.5 mW, with every other target as before. This record gives the
breakdown that chose the levers, the netlist and its layouts, the trials
that changed them, and the sign-off runs.

Breakdown of release 1.2
------------------------

The workload power of release 1.2's base fix (``hawkmoth_ec_eco1``) was
split by group and unit with ``scripts/power_breakdown.py`` from the
instance power, activity and figures that sign-off's power check left in
the release runs of release 1.2. The groups add up to the reported
45.468 mW to the last digit. The split by group is as follows.

================================= ======== ======
Group                             mW       Share
================================= ======== ======
Clock tree buffers, clock nets     9.250   20.3%
Clock gates (101, from the RTL)    0.176    0.4%
Registers                         27.694   60.9%
Combinational logic                4.686   10.3%
SRAMs                              3.570    7.9%
Leakage                            0.092    0.2%
Total                             45.468
================================= ======== ======

The registers' internal power, 27.19 mW, takes an estimated 11.03 mW at
the clock pins with the data held (Liberty clock-pin energy at each pin's
slew and clock rate) and 16.16 mW with the data. The lanes' 4,800 tap
flops are clocked at 0.08 MHz each and still take 5.74 mW, because their
data pins share the tap-write bus, which toggled each of them at about
21 MHz. The other 3,224 flops without an enable take an estimated 7.98 mW
at their clock pins. The split by unit is in the plan (section 15.1).

The netlist holds 1,255 flops whose data input is a hold form with a load
enable, all of them and-or forms (none is a plain ``mux2``). Their mean
enable duty on the workload is 0.087. The clock-pin power that gates in
front of them would save, less each gate's own clock energy, is
estimated in the following table by the fewest bits that share a gate.

=========== ====== ====== ==================
Fewest bits Gates  Bits   Saving (estimate)
=========== ====== ====== ==================
1           102    1,255  2.52 mW
2           67     1,220  2.52 mW
4           62     1,209  2.50 mW
8           45     1,120  2.32 mW
16          27       906  1.91 mW
=========== ====== ====== ==================

Gating alone was estimated short of the 4.6 mW that the goal needs, so
the tap-write bus became the second lever: a power patch that loads it
only in the cycle that writes a tap (plan, section 15.4). The clock tree
and downsizing were left as levers in reserve.

Netlist
-------

The first synthesis with gating inferred 9 gates for 41 bits and left
the rest alone: synthesis reported only 128 enable bits at all, and 62 of
them with a late or untimed enable. A reduced case of one enable
register, a bypassed reset synchronizer and sixteen gated flops showed
the cause. Synthesis keeps the multiplexer of an enable that lies on a
path with a timing exception, and it reads the ``scan_mode`` bypass of
the reset synchronizers as logic, so the reset inputs' one-period maximum
delay and ``scan_mode``'s arrival from ``reg_clk`` covered every enable
that a reset-cleared register drives. Without those three lines in its
copy of the constraints, synthesis inferred 186 gates for 1,304 bits
(1,230 of the first netlist's enable bits and the 74 that the power
patch adds), with no multiplexer kept. Layout and sign-off read the whole
file.

The cells by unit at synthesis are given below, from runs that keep the
module borders (``make lp-counts``), for release 1.2's netlist and the
low-power one. The flat netlists hold 38,713 and 36,549 cells.

======================== ============= =========
Unit                     Release 1.2   Low power
======================== ============= =========
``ec_fir_lane`` x 10     19,450        19,340
``ec_lms``               2,006         1,950
``ec_symbol_window``     779           664
``ec_sum_tree``          3,523         3,351
``ec_subtract``          181           114
``ec_rx_in``             89            88
``ec_tx_in``             106           62
``ec_correlator``        2,887         2,665
``ec_capture``           1,105         939
``ec_profile``           1,402         1,316
``ec_window_search``     3,804         3,187
``ec_delay_line``        169           171
``ec_tap_master``        745           587
``ec_control``           600           461
``ec_csr``               1,737         1,432
``ec_reg_port``          258           256
Unit tops                1,200         1,178
Total                    40,041        37,761
======================== ============= =========

The equivalence proof of the placed netlist against the patched copy,
with the synthesis hints that read each inferred gate as the enable of
its flops, passed in 97 s (``make LEVEL=hawkmoth_ec_lp equiv``).

Layout trials
-------------

The base level's first global route left one gcell edge one track over
near (1,325, 1,188) um. Two trials of the route stage on the same tree
database routed clean, one with Metal2 keeping back 0.55 of its tracks
(setup +0.694 ns after routing) and one with Metal4 at 0.05 (+0.260 ns),
and the level keeps the first.

The narrow level's first global route left three edges one track over at
the tap master's pins, where the lane taps of lane 5 gather. Five layer
adjustments left one to seven edges over. A placement density of 0.50
instead of 0.55 spread the cells, and the first global route had no
overflow with the outline's own adjustments.

After the first sign-off trial, the narrow level's own floorplan check
failed on one repair buffer, ``rebuffer3569``, which stood 366 um from
any spare group, in the 20 um gap between two north-row macros above
their bodies, where two rows are open but no group fits. The floorplan
closes the ends of each narrow gap out to the macro halos in both
low-power levels (``close_gap_ends``); the released levels keep their
floorplans. With that, both levels routed with no overflow, the worst
spare distance was 215 um in the base and 218 um in the narrow level, and
the base's worst path after routing rose from +0.694 to +0.999 ns in the
flow's own timing.

Power recovery (``repair_timing`` with ``-recover_power`` and a setup
margin of 0.85 ns) was tried at the tree stage of the base level. The
ordinary repair had left the worst slow-corner path at +0.430 ns there,
below the margin, and the recovery took back every move, so no level
downsizes for power.

Power after
-----------

The first trial of the base level, with sign-off's power check alone,
read 33.99 mW, and a trial of the same flow on the revision-2 copy without
the power patch (gating only) read 40.44 mW, which splits the saving
between the two levers. The groups of the three netlists are given in
the following table in mW (``scripts/power_breakdown.py`` on each power
run; the low-power column is the record run's).

================================= =========== ============ =============
Group                             Release 1.2 Gating only  Low power
================================= =========== ============ =============
Clock tree buffers, clock nets     9.250       8.712        8.660
Clock gates                        0.176       0.544        0.563
Registers                         27.694      22.829        17.454
Combinational logic                4.686       4.691        3.464
SRAMs                              3.570       3.570        3.570
Leakage                            0.092       0.092        0.092
Total                             45.468      40.437        33.803
================================= =========== ============ =============

Gating took 5.03 mW, twice its estimate: the registers gave 4.87 mW of
it and the clock tree 0.54 mW, less the new gates' 0.37 mW. The estimate
counted only the gated flops' clock pins with the data held, and the rest
of the difference was not analysed. Most of the saving is in the
window search (4.16 to 2.04 mW), the register file (2.20 to 1.62 mW), the
correlator, the sum tree and the tap master. The power patch took a
further 6.45 mW, of which 5.98 mW in the lanes (13.57 to 7.59 mW in the
trial), where the tap flops' data pins now move only with a tap write,
and 0.61 mW in the LMS. The clock tree and downsizing took nothing, as
planned. The split by unit of the record run is in the tables that
``make power-breakdown LEVEL=hawkmoth_ec_lp`` writes.

Findings of release 1.2 closed here
-----------------------------------

The spare list of release 1.2 was corrected. In each ECO level the fix
holds ``ID`` bit 0's address term low on a spare group's tie low
(``spare_034_tie_lo0`` in the base outline, ``spare_025_tie_lo0`` in the
narrow one, to ``_30546_/C1``), and the tie high of each fix multiplexer
feeds it, yet the list showed these ties as free. The ECO stage now
follows the net of every spare tie in the layout and lists the tie as
used once the net reaches a pin of the logic or of a used gate, naming
that pin (``revision 2, tie of _30546_/C1``). The floorplan check fails
on a spare listed as free whose net reaches the logic, and the bad input
``tests/cases/spares_tie_listed_free.tcl``, which leaves the tie low off
the list, was seen to fail on both ECO levels. Only the lists changed:
each ECO level's final DEF and netlist, rebuilt, are byte-identical to
those before the correction, and the views' spare lists follow.

The survivors 6 and 106 (105 in revision 2's draw) got no answer from
the whole-design proof in 1,800 s, so each mutated unit was proved
against the same unit unmutated, alone (``make mutant-unit-proof-6``,
``-106`` and ``-105``; ``ec_profile`` is the same in both copies). None is
equal. ``ec_profile`` with mutant 6 differs at ``word[0]`` after 4 s: its
``update_lag`` leaves reset holding a lag taken during reset, which picks
another bank on the first clock. ``ec_csr`` with mutant 106, and with 105
on the revision-2 copy, differs at ``mem_addr[7]`` after 5 s, since the
mutated register follows ``window_word`` in every cycle without an
issue. Each unit differs at its own outputs, so the second direction was
not run, and the three mutants stay survivors: whether the block's
outputs show these differences is still open, since the whole-design
proofs gave no answer. The commands and verdicts are in
``tools/mutant_proofs.txt``.

Record run
----------

One ``make signoff SIGNOFF_LEVELS="hawkmoth_ec_lp hawkmoth_ec_narrow_lp"
SIGNOFF_ARGS=--record`` built and signed off the two new levels from a
clean checkout of commit 13fd82b with an empty build folder: the released
netlists' check, the patched copy with the power patch and its gated
synthesis, both layouts, their views, sign-off and the project's checks,
then the final layouts of release 1.1's two outlines and the pin
comparison of each new level with its outline. It ended with exit status
0 after 6,836 s (114 minutes), both levels in SIGNOFF PASS (28 checks
passed in the base level, 29 in the narrow one with its frozen relation to
the base's scan netlist), and wrote the figures that commit 48c97fe holds
in ``runs/signoff.csv``. On each layout the floorplan check (clock gates'
test enables included), the abstract check, the reset X check with
revision 2's ``ID`` and scan shift through all eight chains passed, and
both pin comparisons passed. The released levels' synthesized netlists
were byte for byte those of release 1.2, before and after. Nothing ran
beside the run. The verdict lines were these::

    SIGNOFF PASS hawkmoth_ec_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hawkmoth_ec_narrow_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PIN COMPARE PASS
    PIN COMPARE PASS
    record run rc 0 after 6836 s

The lock check had no locked copy to compare with in a checkout outside
the project's own folder, and reports N/A there; ``signoff lock`` passes
in the working tree.

The figures of the two levels are given in the following table, from the
record run.

================================== ============== ===================== ==========================
Figure                             Goal or limit  ``hawkmoth_ec_lp``    ``hawkmoth_ec_narrow_lp``
================================== ============== ===================== ==========================
Power, workload, typical corner    40.9 mW        33.80 mW              34.33 mW
Setup slack, slow corner           0 ns           +0.953 ns             +0.776 ns
Hold slack, fast corner            0 ns           +0.080 ns             +0.077 ns
Worst gate enable slack, setup     0 ns           +3.455 ns             +3.109 ns
Worst gate enable slack, hold      0 ns           +0.286 ns             +0.254 ns
Static IR drop, worst rail         3%             0.054%                0.061%
Die area (um2)                     outline's goal 4,309,922             4,002,680
Utilization over the L, routed     reported       50.99%                55.61%
Cells at synthesis                 none           36,537                the same
Decap                              3,500 pF       3,500 pF              3,452 pF
Spare groups, worst distance       220 um         52, worst 215 um      48, worst 218 um
Scan chains shifted                every chain    8 of 8                8 of 8
================================== ============== ===================== ==========================

The worst enable slack of the 287 clock gates (186 inferred, 101 from
the RTL) was read from each level's sign-off folder by ``make
gate-slack``, with the extracted parasitics of each corner in a session of
its own. Sign-off times every gate's enable pin as a setup and hold check
of the gate cell, within its slack check at every corner, so these are
part of the passing slack check. The worst setup slack of each level is on
the lanes' product paths, which no gate touches: +0.953 ns in the base
and +0.776 ns in the narrow outline, both at or above the 0.77 ns from
which the spare reach was derived (release 1.2: +0.875 and +0.697 ns).
No cell was downsized for power.

The decap is not reduced. The base holds 3,500 pF; the narrow level fills
every free row with 3,452 pF, 1.4% under 3,500 pF (``decap_narrow_lp``
in ``signoff/pending``). The heaviest cycle of a sample period is
estimated at 0.35 to 0.40 nC in the base (a dip of 88 to 103 mV against
the 84 mV allowed) and 0.35 to 0.41 nC in the narrow level (91 to 106
mV), and release 1.2's at 0.35 nC, 90 mV (plan, section 15.6, from the
record run's power runs; ``decap_heavy_cycle`` in ``signoff/pending``).

Release runs
------------

The release runs were made from a clean checkout of commit 48c97fe, which
holds this run's figures in ``runs/signoff.csv``, with an empty build
folder, on another machine of 15 cores, whose build folders started empty.
One ``make signoff SIGNOFF_ARGS=--release``, with the default six levels,
checked the released levels' synthesized netlists against release 1.2's,
rebuilt the two outlines of release 1.1 from the frozen RTL, the patched
copy of revision 2 and its synthesis, the ECO stage on each outline, the
low-power copy and its gated synthesis and both low-power levels, wrote
the views of every level, and ran ``signoff run --release`` on the six
levels, two at a time with six jobs each, then the project's own checks on
each layout, the four pin comparisons and the released netlists' check
again. Nothing was paused or rerun by hand, and nothing ran beside it. It
ended with exit status 0 after 5,392 s (90 minutes). The verdict lines
were these, condensed: a line with a note in parentheses stands for the
same line of each level or pair that the note names::

    SIGNOFF PASS hawkmoth_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s        (each level)
    PASS  frozen       14 of 14 items passed             (each ECO level)
    PASS  frozen       3 of 3 items passed               (each narrow level)
    PASS  goals        9 of 9 items passed, 0 s          (each ECO level)
    PASS  goals        5 of 5 items passed, 0 s          (each low-power level)
    FLOORPLAN CHECK PASS, ABSTRACT CHECK PASS, xcheck: PASS, scan: passed  (each level)
    test: spares_used_short failed as it must          (each ECO level)
    test: spares_tie_listed_free failed as it must     (each ECO level)
    test: equiv_unpatched failed as it must            (each ECO level)
    equiv: layout netlist equal to the RTL with scan_en 0  (each ECO level)
    PIN COMPARE PASS                                   (all four pairs)
    build/hawkmoth_ec/synth/hawkmoth_ec.v: OK          (before and after)
    build/eco1/synth/hawkmoth_ec.v: OK                 (before and after)
    rc 0 elapsed 5392 s

The record check compared each level's figures with ``runs/signoff.csv``
and passed; its 16 figures a level, at the six significant digits that the
file keeps, equal those of the six reports. The setup and hold slack,
power and static drop read from the reports equal those that the records
of run 010 and of this run's record run give, to the last digit given:
setup +0.874611, +0.868939, +0.87461, +0.696925, +0.953372 and +0.77573 ns
(base, narrow, base fix, narrow fix, base LP, narrow LP), hold +0.097954,
+0.084583, +0.097954, +0.084589, +0.080098 and +0.077443 ns, power 45.47,
45.48, 45.47, 45.49, 33.80 and 34.33 mW. The record runs' own reports were
on a machine that has since been replaced, so their other figures were not
compared. ``make gate-slack`` on the release build gave the record run's
worst enable slack again: +3.4555 and +3.1090 ns for setup, +0.2863 and
+0.2544 ns for hold. The views of each ECO level list the ties that the
fix uses as used (``spare_034_tie_lo0`` and ``spare_025_tie_lo0``,
"revision 2, tie of ``_30546_/C1``"), so the views whose spare lists were
corrected are rebuilt. At this size the release bars leave out the kit's
extra DRC rules (sign-off's note: "the kit's extra rules were not run:
this is a release of over 10,000 cells"); the record runs ran them on
layouts with the same figures, and they passed. No run checked the kit's
density rules (note: "density was not checked"). The RTL check left 19,
20, 21, 18, 17 and 17 of 30,587 compare points to random cycles.
``signoff/pending`` held the project's rows ``decap_narrow``,
``decap_narrow_lp`` and ``decap_heavy_cycle`` at that commit; they name no
check of sign-off, so nothing was open under the release bars, and each
level passed. As with the record run, the lock check reports N/A in a
checkout outside the project's own folder.

Failed or unchecked
-------------------

* The first synthesis with gating gated 41 bits; the constraints copy
  mended it (above).
* Both levels' first global routes overflowed by a few tracks, and the
  narrow level's first floorplan check failed on a repair buffer out of
  spare reach; the settings in plan section 15.5 mended them.
* The first sign-off trial of both levels, on the layouts of commit
  a79d785, failed only ``record``, as a run without ``--record`` must; the own
  checks then found the spare fault above, and the layouts changed, so
  that trial's figures are not those of the record run.
* Power recovery made no move and was dropped.
* The heaviest cycle's charge and its dip are estimates; no dynamic drop
  analysis is made, and the dip is over the 84 mV allowed in both
  releases.
