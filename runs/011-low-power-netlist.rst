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

Power recovery (``repair_timing`` with ``-recover_power`` and a setup
margin of 0.85 ns) was tried at the tree stage of the base level. The
ordinary repair had left the worst slow-corner path at +0.430 ns there,
below the margin, and the recovery took back every move, so no level
downsizes for power.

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
