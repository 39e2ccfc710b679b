.. ===========================================================================
.. 016-capture-history.rst : capture history mend, relayout of every level
.. ===========================================================================

Run 016: the capture history mend and the relayout
==================================================

The capture unit kept its history of the last four samples still for the
sample that starts a write-back and while the write-back ran. A wait that
started within four samples of the previous wait's first write, such as a
START after an ABORT, therefore wrote the earlier samples back one
position late, over the newest one, against the interface specification,
section 4.2. The narrow low-power level also held 3,392 pF of decap in
run 015, below the 3,452 pF of run 011. Both needed a new layout of every
level.

The RTL
-------

The history now shifts on every accepted sample, and the write-back reads
a copy of it taken when the write-back starts, 64 registers more (commit
b03d4d9). The capture cases open the bench run ``regs`` (commit cec1977):
first waits of 1 to 4 samples followed by ABORT, START and one sample, and
ABORT swept across a wait's first sample from 10 cycles before to 13
after the request, with every position read back through ``MEM_DATA``
over marks written first. The run passes on the mended RTL and fails with
40 errors on the RTL before it:

::

    ERROR first wait of 1 from sample 2000: position 1997 holds 0xa0a9, sample 1997 is 0xa2e2
    ERROR first wait of 1 from sample 2000: position 2000 holds 0x2d23, sample 2000 is 0x5601

The reference model reads captured samples from its log of samples and
did not share the fault. The cases were also run at 14 lanes on a copy of
the RTL and model outside the repository, with the same verdicts.

Decap of the narrow outline
---------------------------

The decap cells are 4 and 7 sites wide, so gaps of 1 to 3, 5, 6, 9, 10,
13 and 17 sites keep free sites. In run 015's narrow low-power layout,
fill cells of 1 and 2 sites alone held about 72,000 um2. The route stage
of the narrow outline now moves each movable cell west by its gap's
remainder, at most three sites, and places the decap of each clear gap
again for the most capacitance (plan, section 11.1). The new netlist also
overflowed one edge by one track at the symbol delay line's north-west
corner in the narrow outline, which now keeps the 40 um band of its
low-power level. Three steps were taken, as the following table gives
at the final stage.

=================================================== ============== ==================
Layout                                              Narrow rev. 1  Narrow LP
=================================================== ============== ==================
Run 015                                             3,427 pF       3,392 pF
Mended netlist, 40 um band                          3,402 pF       -
Gaps closed to multiples of 4 sites                 3,472 pF       3,446 pF
Gaps closed to 4- and 7-site fills, decap placed    3,500 pF       3,485 pF
again
=================================================== ============== ==================

The metal fix
-------------

Synthesis of the mended RTL restructured the register read logic and the
clamp's saturation stage, so run 015's recipe found none of its gates.
The gates were found again by simulating the combinational logic from
register outputs over random and shaped vectors, outside the tree, and by
reading their cones. The new recipe (plan, section 14.1) ORs the clamp
into an input of the enable's OR-AND-invert gate, since that gate's D is
wired above Metal3 in the narrow outline, and puts one multiplexer on the
address decode per ``ID`` bit where needed. A first trial of that form
ORed in the inverse of the clamp and was NOT EQUIVALENT at ``out_q[2]``; the
recipe kept is EQUIVALENT in both outlines. The base fix reads +1.051 ns
at the final stage. The narrow fix reads +0.092 ns there and -0.071 ns in
sign-off's slack check, since the enable's gate stands 300 um from the
clamps in that layout: the group's inverter drives 73 fF across to it,
and the gate drives 43 fF back to the register.

Sign-off
--------

``make signoff SIGNOFF_LEVELS="hawkmoth_ec_narrow_lp hawkmoth_ec
hawkmoth_ec_narrow"`` ran from a clean clone of commit 91470af with an
empty build folder, without ``--record``, for 7,861 s, beside CI and
layout runs. The narrow levels passed every check but the design check,
which failed on 13 bench runs (at most 12; the capture cases then moved
into ``regs``), and the record comparison. The base level's sign-off was
killed when the machine's memory, 48 GB, ran out after its drop check.

=========================== ======= ====== ======== ====== ====== ============
Level                       Setup   Hold   Power    Drop   Size   Mutants
=========================== ======= ====== ======== ====== ====== ============
``hawkmoth_ec_narrow``      +1.098  +0.076 45.99 mW 0.059% 38,074 27/30 18/20
``hawkmoth_ec_narrow_lp``   +0.871  +0.068 34.73 mW 0.084% 36,203 27/30 19/20
=========================== ======= ====== ======== ====== ====== ============

After the run
-------------

CI on commit cec1977 failed the floorplan check of the placed narrow
outline: repair had put a buffer in the 20 um gap between two north-row
macros, 366 um from any spare group. The narrow outline now closes the
ends of those gaps as its low-power level does (commit 2eec821). Its new
layout holds 3,498 pF of decap and passes its floorplan check. Its fix
then found both the decode of address 0 and its inverse wired above
Metal3, so the recipe builds the inverse again from the decode's terms
(commit c3041d4). The enable's D is wired low in this layout, so the
clamp takes the multiplexer form. Sign-off's slack check then passed, but
its electrical check failed fanout at every corner: the inverted step
copy that the fix loaded drove 9 pins, one over the library's 8. The fix
now skips such nets (commit f33557d). The table gives the checks of each
fix's layout made alone.

=================================== ============== ============== ============== ============
Fix                                 Final stage    Sign-off slack Electrical     Equivalence
=================================== ============== ============== ============== ============
Narrow, layout of 91470af           +0.092 ns      -0.071 ns      pass           EQUIVALENT
Narrow, c3041d4 (multiplexer)       +1.371 ns      pass           fanout 9 of 8  EQUIVALENT
Narrow, f33557d                     +1.372 ns      +1.065 ns      pass           EQUIVALENT
Base, 92c1487 and later             +1.051 ns      +0.978 ns      pass           EQUIVALENT
=================================== ============== ============== ============== ============

Sign-off's slack figures are the worst path of each level at the slow
corner. In the narrow fix that is a path of the canceller, and the clamp
path reads +1.313 ns; in the base fix the clamp path is the worst. Hold
reads +0.091 ns and +0.057 ns at the fast corner. The clock checks of
these runs were not waited for.

A second run, ``make signoff SIGNOFF_ARGS=--record`` with three levels
from a clean checkout of commit cdcd894, signed off ``hawkmoth_ec``
(+1.284 ns, +0.057 ns, 47.13 mW) and ``hawkmoth_ec_narrow_eco1`` (+1.065
ns, +0.091 ns, 46.09 mW) in SIGNOFF PASS. ``hawkmoth_ec_lp`` had not
finished when the session ended, and the run's ``runs/signoff.csv`` was
not taken into the repository.

Not done: sign-off of ``hawkmoth_ec_lp`` and ``hawkmoth_ec_eco1`` as whole
levels, one ``make signoff`` of all six levels, and the dip estimates of
plan section 15.6 on the new layouts.
