.. ===========================================================================
.. 015-id-path-fix.rst : the narrow fix's ID path, six levels in one run
.. ===========================================================================

Run 015: the narrow fix's ID path, six levels in one run
=========================================================

Run 014 left two misses: ``hawkmoth_ec_narrow_eco1`` missed setup at the
slow corner by 0.136 ns on the metal fix's ``ID`` path, and the six levels
were not signed off by one ``make signoff``. The RTL, the synthesized
netlists and the revision-1 and low-power layouts did not change; the
metal fix's script took a new recipe for the ``ID`` gates (commit
5354af4), and ``make signoff`` now runs three levels at a time (commit
f807b4c).

The ID path
-----------

In run 014 the path from ``u_csr.access_addr[6]`` to
``u_csr.ack_rdata[0]`` ran through four gates of drive strength 1 on long
wires, 6.0 ns from the decoder's input at sign-off:

=========================== ========== ======== ===================================
Gate                        Load       Delay    Wire
=========================== ========== ======== ===================================
``_30128_``, ``nor4_1``     85.6 fF    1.86 ns  The bits 4 to 7 decode, out to a
                                                spare buffer about 400 um away
``spare_018_buf``           222.6 fF   1.45 ns  On to the decode NAND, about
                                                1,200 um
``spare_033_nand2``         110.9 fF   1.62 ns  Not address 0, to bit 0's NAND
                                                and bit 1's multiplexer
``spare_032_nand2``         90.2 fF    1.08 ns  Bit 0, about 520 um to ``_30488_``
=========================== ========== ======== ===================================

The decoder's own repair buffer (``rebuffer3839``, ``buf_2``) drives the
term to the read logic on Metal4 and Metal5, so the fix cannot tap its
output, and the NOR's own output, 2 fF before the fix, is the only copy
wired on Metal1 to Metal3. A script outside the tree evaluated every net
of the narrow netlist that is a function of the address register alone,
from the cells' Liberty functions over the 256 addresses, and read each
net's wiring layers from the DEF: of the 51 such nets wired on Metal1 to
Metal3, no one is address 0 or its inverse, no pair of them in either
polarity gives address 0 but the NOR's output with the bits 0 to 3
decode, and no three within 400 um of the read logic give it through one
AND-OR-invert gate. A spare beside the NOR must therefore drive the long
wire. The groups near the read logic whose tie nets have a
pin under revision 1's wiring cannot give up those tie nets' gates, so
the new recipe uses the gates on each group's free tie net:

* the NOR's output is inverted beside it (``spare_026_nand2``, both
  inputs on the net, 172 um from the NOR), in place of the buffer;
* the inverse is inverted back beside the decode NAND by the same group's
  AND-OR-invert gate, every input on the net (``spare_029``); in the base
  outline an inverted copy wired on Metal1 to Metal3 exists (``_01062_``)
  and is taken;
* bit 0 takes a NAND of its inverted term, from an AND-OR-invert gate of
  its own group (``spare_033``), and not address 0; bit 1 keeps its
  multiplexer (``spare_028``).

A first trial with multiplexers for bit 0 and the decode, each with a
tie high, found no group near the read logic whose tie nets were all
reachable, and put the decode 617 um from the bits 0 to 3 decode's
``nor3_1``, which made ``ack_rdata[7]`` the worst path at the final stage
(+0.270 ns); it was not kept. The recipe kept reads as follows at the
final stage, in ns.

=========================== ============ ========== ======= ====== ========
Level                       Clamp, setup ID, setup  Hold    Gates  Nets
=========================== ============ ========== ======= ====== ========
``hawkmoth_ec_eco1``        +1.630       +1.829     +0.434  7      20
``hawkmoth_ec_narrow_eco1`` +1.207       +1.438     +0.421  9      23
=========================== ============ ========== ======= ====== ========

The flow's timing read on sign-off's extracted parasitics of run 015
(slow corner), through the fix's gates: narrow clamp +1.062, ``ID`` bit 0
+0.996, bit 1 +1.066; base clamp +1.545, bit 0 +2.258, bit 1 +1.552.
Sign-off's own slack check before the run, on the same narrow layout,
read +0.899 ns, the narrow outline's own worst path. Both fixes were
EQUIVALENT to the patched RTL, with no router or antenna violation. The
goal on ``nets_rerouted`` is now 23 (plan, section 14.2).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
f807b4c beside the project folder, so that sign-off's lock check compared
the limits, with an empty build folder. It ran three levels at a time
with four jobs each and signed off all six levels in SIGNOFF PASS, then
compared the pins of each pair of outlines and of the low-power levels
with revision 1, and checked the synthesized netlists' sha256 (exit 0,
16,383 s). The base and narrow levels took 2 hours and 3 to 12 minutes of
sign-off each; the low-power levels and the fixes, which started after
them, about 2 hours each. The machine's memory in use peaked at 45 GB of
48 GB while CI ran beside the first three levels.

The layouts of ``hawkmoth_ec``, ``hawkmoth_ec_narrow`` and
``hawkmoth_ec_lp`` are those of run 014, DEF for DEF apart from the
header's date. The figures follow.

=========================== ======= ====== ======== ====== ====== ============
Level                       Setup   Hold   Power    Drop   Size   Mutants
=========================== ======= ====== ======== ====== ====== ============
``hawkmoth_ec``             +0.949  +0.089 46.29 mW 0.070% 37,883 27/30 18/20
``hawkmoth_ec_narrow``      +0.899  +0.085 45.97 mW 0.059% 37,883 27/30 18/20
``hawkmoth_ec_eco1``        +0.949  +0.089 46.29 mW 0.070% 37,945 27/30 19/20
``hawkmoth_ec_narrow_eco1`` +0.899  +0.085 45.97 mW 0.059% 37,945 27/30 19/20
``hawkmoth_ec_lp``          +0.977  +0.071 33.84 mW 0.045% 36,090 27/30 19/20
``hawkmoth_ec_narrow_lp``   +0.965  +0.099 34.46 mW 0.060% 36,090 27/30 19/20
=========================== ======= ====== ======== ====== ====== ============

The lines of the narrow fix's report follow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       14 of 14 items passed, 681 s
    PASS  slack        57 of 57 items passed, 4485 s
    PASS  bench        16 of 16 items passed, 6078 s
    PASS  drc          3 of 3 items passed, 6695 s
    PASS  mutants      2 of 2 items passed, 7596 s
    SIGNOFF PASS hawkmoth_ec_narrow_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The fixes reroute 20 and 23 nets (sign-off's ``nets_rerouted``) and
change no cell. Coverage is 98.0% of lines and 96.1% of branches on every
level; 16 of 30,590 compare points of the RTL check rested on random
cycles. Size is sign-off's count without buffers and ties, against
46,500. The pending rows ``hawkmoth_ec_narrow_eco1:slack`` and
``single_signoff_run`` are removed. After the run, commit 2c8ba9c dropped
an argument of ``nearest_group`` that only the discarded trial used; both
fixes rebuilt with it give run 015's DEF, apart from its date, and
netlist, byte for byte.

CI
--

``make ci`` passed in 4,297 s from a clean clone of commit f807b4c with an
empty home folder, at the lowest priority beside the first three sign-off
runs of this run. The lock check reads N/A in a clone outside the project
folder.

Not run or not mended
---------------------

* The decap rows of ``signoff/pending`` stand; the heavy-cycle estimates
  of run 011 were not made again.
* The block-level proofs of mutants and of the power patch (run 012) were
  not made again on the mended RTL.
* The places found by a probe of the capture unit or by reading the RTL
  and listed in the README were not mended.
