.. ===========================================================================
.. 014-load-capture-mends.rst : three mends, six levels from a clean checkout
.. ===========================================================================

Run 014: three mends of loads and capture, six levels from a clean checkout
===========================================================================

Three places where the RTL broke the interface specification were listed
open after run 013: an ignored ``CMD.LOAD`` that set a flag, a seed that a
load could read, and a write-back that missed a sample. Each needed an
RTL change, so the RTL changed once for all three (commit a66bf24), and
every level was laid out again from it. The sign-off was to be one ``make
signoff`` from a clean checkout with the lock check, where run 013's
record runs had run in a worktree with a reused build folder and without
the lock check. Five levels passed; the narrow outline's metal fix missed
setup by 0.136 ns, and the low-power levels needed a second run.

Faults and mends
----------------

The following table gives each fault, its mend and its test. Each test
was seen to fail on a copy of the RTL with the reverse of its mend
(``tests/cases``) and to pass on the mended RTL.

=================== ============================== ============================== ===========================
Fault               Cause                          Mend                           Test, bad input
=================== ============================== ============================== ===========================
Ignored load sets   ``command_load`` judged         ``ec_control`` sees            ``snapshot``, BULK_DELAY
DELAY_CLAMP         against ``busy_load`` alone,   ``busy_load || load_held``     4000 and 5;
                    not the load held behind a     for the command's and the      ``load_ignored_flag_released``
                    snapshot                       estimator's loads              (FLAGS 0x04)
Seed read by a      ``seed_ready`` high in the     No seed and no register        ``snapshot``, load and
load                cycle of ``load_accept``,      access in the cycle of         seeding behind one
                    before ``burst_read``          ``load_accept``                snapshot;
                                                                                  ``seed_at_load_accept_released``
                                                                                  (tap 0 reads -3576 1187)
Write-back misses   ``backfill_pending`` set one   The write-back starts with     ``make capture-check``;
a sample            cycle after ``arm`` rose       the first sample written       ``capture_first_cycle_released``
                                                   after arming, in any cycle     (position 100 keeps its
                                                                                  old word)
=================== ============================== ============================== ===========================

The capture case is checked on the unit alone: the first cycle of a wait
cannot be seen at the ports, and a case there needs two or three more
fields than the bench's 40 s allow. The reference model shared none of
the faults. The interface specification's section 3.2 now gives the
largest lead for any lane count. A run kept outside the bench, with the
model's ``LANES`` and the DUT's parameter set to 10 to 14 and 32 loads at
D = 3072 over every load phase, found the last lead cancelled exactly at
4096 - D - W (924, 914, 904, 894 and 884 symbols), 9 symbols over the
stated 4087 - D - W.

Synthesis and layout
--------------------

The mended RTL synthesizes to 38,748, 38,743 and 36,682 cells (revision
1, revision 2, low power). Two settings changed, each from a first global
route:

* Metal2 at 0.60 left one vertical edge one track over near (1303, 1177)
  um in ``hawkmoth_ec``, as it had near (1325, 1188) um in the low-power
  level of run 011, so every level now keeps back 0.55 of Metal2.
* ``hawkmoth_ec_narrow_lp`` left one Metal3 edge one track over at
  (1181 to 1188, 1210 to 1217) um, 26 to 33 um east of the symbol delay
  line's west edge, at the east end of the 30 um corner band; the band is
  now 40 um.

The resynthesis restructured the netlist, so the gates of revision 2's
fix were found again by simulating the new netlist against run 013's with
the same register values, biased so that the residual clamps both ways,
and by the residual registers that each gate feeds. The trials of the fix
follow.

=================================================== =======================================
Trial of the fix                                    Outcome
=================================================== =======================================
Run 013's recipe with the new names                 ``_51285_`` gone: repair merged it
Clamp inverters by query on the OR gates            Base: NOT-EQUIVALENT at ``out_i[0]``;
                                                    repair's inverter pairs left ``_29800_``
                                                    carrying the step, not its inverse
Inverted step by query through the repeaters        Base equivalent, +1.529 ns; narrow:
                                                    step wired above Metal3, then with a
                                                    copy found, -2.207 ns on ``ID``: a
                                                    ``nor4_1`` of the decode drove 1 mm of
                                                    new wire (3.45 ns)
NAND beside the farther decoder gate                Narrow -1.686 ns: the other decoder
                                                    gate, a ``nor3_1``, drove the wire
Each ID gate from its own nearest group, a spare    Base +1.630 ns, 7 gates, 22 nets;
buffer for a term that a weak gate drives from      narrow +0.430 ns, 9 gates, 25 nets;
beyond the spare reach                              both EQUIVALENT to the patched RTL
=================================================== =======================================

The goal on ``nets_rerouted`` is now 25 (plan, section 14.2).

The layouts' figures at the final stage of the clean run follow, in ns.

=========================== ========== ========== ============== =========
Level                       Slow setup Fast hold  Decap          Spares
=========================== ========== ========== ============== =========
``hawkmoth_ec``             +1.033     +0.102     3,500 pF       52 groups
``hawkmoth_ec_narrow``      +0.919     +0.096     3,427 pF       48 groups
``hawkmoth_ec_eco1``        +1.033     +0.102     as its outline 7 used
``hawkmoth_ec_narrow_eco1`` +0.430     +0.096     as its outline 9 used
``hawkmoth_ec_lp``          +1.067     +0.096     3,500 pF       52 groups
``hawkmoth_ec_narrow_lp``   +1.066     +0.110     3,392 pF       48 groups
=========================== ========== ========== ============== =========

The narrow fix's path reads +0.430 ns here; sign-off's extraction gave
the spare gates' long wires more load (222 fF on the buffer of the bits 4
to 7 decode) and read -0.136 ns on the same path. A trial after the run,
with the decode NAND beside the farther decoder gate, read -0.095 ns at
the final stage, since that NAND then drove 231 fF back to the read
logic; it was not kept.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9bb5d19 beside the project folder, so that sign-off's lock check compared
the limits, with an empty build folder. It built every level and signed
off ``hawkmoth_ec``, ``hawkmoth_ec_narrow`` and ``hawkmoth_ec_eco1`` in
SIGNOFF PASS. ``hawkmoth_ec_narrow_eco1`` failed slack on the fix's ``ID``
path::

    FAIL  slack        56 of 57 items passed, 785 s
            fail setup/func/slow_1p08V_125C: -0.13588 ns (at least 0), u_csr.access_addr[6]$_DFFE_PP_/Q to u_csr.ack_rdata[0]$_DFFE_PP_/D; 1 of 19879 endpoints miss, by 0.1359 ns in all

The path runs through ``_30128_`` (a ``nor4_1`` of address bits 4 to 7,
85.6 fF, 1.86 ns), ``spare_018_buf`` (222.6 fF, 1.45 ns), the decode NAND
``spare_033_nand2`` (110.9 fF, 1.62 ns) and bit 0's ``spare_032_nand2``
(90.2 fF, 1.08 ns). Every other check of that level that finished passed
(25 of them, lvs, ir and power among them); its sign-off was stopped while
gatesim, mutants and drc ran. The first run's scheduler was then stopped
from starting the low-power levels, and a second ``make signoff
SIGNOFF_LEVELS="hawkmoth_ec_lp hawkmoth_ec_narrow_lp"
SIGNOFF_ARGS=--record`` in the same checkout and build folder signed them
off in SIGNOFF PASS, with their pin comparisons and the synthesized
netlists' sha256 check passing (exit 0, 6,728 s). The first run had taken
11,909 s when it was stopped. The figures follow.

=========================== ======= ====== ======== ====== ====== =========
Level                       Setup   Hold   Power    Drop   Size   Mutants
=========================== ======= ====== ======== ====== ====== =========
``hawkmoth_ec``             +0.949  +0.089 46.29 mW 0.070% 37,883 27/30 18/20
``hawkmoth_ec_narrow``      +0.899  +0.085 45.97 mW 0.059% 37,883 27/30 18/20
``hawkmoth_ec_eco1``        +0.949  +0.089 46.29 mW 0.070% 37,945 27/30 19/20
``hawkmoth_ec_narrow_eco1`` -0.136  -      -        -      -      -
``hawkmoth_ec_lp``          +0.977  +0.071 33.84 mW 0.045% 36,090 27/30 19/20
``hawkmoth_ec_narrow_lp``   +0.965  +0.099 34.46 mW 0.060% 36,090 27/30 19/20
=========================== ======= ====== ======== ====== ====== =========

The lines of the base level's report follow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  slack        57 of 57 items passed, 3020 s
    PASS  mutants      2 of 2 items passed, 4950 s
    PASS  drc          3 of 3 items passed, 5773 s
    SIGNOFF PASS hawkmoth_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 98.0% of lines and 96.1% of branches on every level that
finished; 16 of 30,590 compare points of the RTL check rested on random
cycles. The fix of the base outline reroutes 22 nets (sign-off's
``nets_rerouted``) and changes no cell. Size is sign-off's count without
buffers and ties, against 46,500.

CI
--

``make ci`` passed in 1,618 s from a clean clone of commit 12546e3 with an
empty home folder, run at the lowest priority beside the sign-off runs;
the later commits change documents, pending rows and run records only.
The capture check passed and failed as it must on its bad input, and the
25 bad inputs of CI failed as they must. The lock check reads N/A in a
clone outside the project folder.

Not run or not mended
---------------------

* The decap rows of ``signoff/pending`` stand, with the narrow figures
  of this run; the heavy-cycle estimates of run 011 were not made again.
* The block-level proofs of mutants and of the power patch (run 012) were
  not made again on the mended RTL.
* Places found by a probe of the capture unit or by reading the RTL and
  not mended are listed in the README: a capture re-armed within four
  samples of its first write, a wait soon after a core reset, the moment
  at which a held load takes its offset, and ABORT against a waiting
  ``CMD.LOAD``.
