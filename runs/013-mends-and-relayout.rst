.. ===========================================================================
.. 013-mends-and-relayout.rst : four mends of the function, six levels again
.. ===========================================================================

Run 013: four mends of the function, all six levels laid out again
==================================================================

Four faults of the delivered function broke the requirements, the ATSC
standard or the interface specification, in revision 1, in revision 2 and
in the low-power levels alike. Each needed an RTL change, so the RTL was
changed once for all four (commit 4328b56), every level was laid out again
or, for the two metal-only fixes, fixed again in metal on its outline's new
database, and each was signed off again.

Faults and mends
----------------

The following table gives each fault, its mend and the test that covers
it. Each test was seen to fail on a copy of the RTL with the reverse of
its mend (``tests/cases``) and to pass on the mended RTL.

=================== ============================== ============================== ===========================
Fault               Cause                          Mend                           Test, bad input
=================== ============================== ============================== ===========================
Field-sync pattern  ``ec_sync_pattern`` seeded     a(0..8) = 0,0,0,0,0,0,0,1,0    Every run compares the
                    PN511 and PN63 with the        and c(0..5) = 1,1,1,0,0,1, in  first 16 bits of each
                    standard's pre-loads read in   the RTL, the model and         sequence with ATSC A/53
                    the wrong order, 13 and 12     interface specification 3.3    Part 2, section 5.3.2;
                    bits late                                                     ``fullscale``;
                                                                                  ``sync_pattern_released``
                                                                                  fails 9 of 12 runs
LOAD with SNAPSHOT  ``cmd_load`` reaches the tap   ``ec_csr`` drops a SNAPSHOT    ``snapshot``;
                    master through ``load_req`` a  written with LOAD              ``load_snapshot_released``
                    cycle after ``cmd_snapshot``,                                 (STATUS 0x420)
                    so no tie was seen
Stream fault at r0  Fault judged at ``accept``,    Fault judged at                ``errors``, 41 load
                    r0 counted at ``sample_step``  ``sample_step``, with the      delays;
                                                   state that counts r0           ``stream_fault_r0_released``
                                                                                  (4 of 41 trials)
Core reset at the   Asynchronous assertion moved   Core reset asserted through    ``reset_edges`` with a
SRAM inputs         the D inputs of the SRAM       its synchronizer; each SRAM    second DUT, nine
                    input registers between edges  enable register cleared by     activities;
                                                   the reset as data              ``reset_async_assert``
=================== ============================== ============================== ===========================

With the first bad input the new case of ``fullscale`` reads
``RESULT_ENERGY`` as 0x18c where the model gives 0x2bb, and then profile
lags unlike the model. The mended RTL gives the model's value at all 120
lags with the peak of 412 at lag 50, and the seeds then leave the residual
12.2 dB under the received power. The reset edge run
reports, for the released reset, SRAM inputs unlike the twin's after the
first edge in all nine activities, for example the delay line's enable 1
against 0 in a tap master load burst.

The mended reset takes effect at the second rising edge of ``clk`` after
``rst_n`` falls, so ``rst_n`` must last two periods (interface
specification, section 7). The bench's view of the reset follows it, two
reset placements moved two cycles earlier so that the accumulate case
still writes 4 of 8 lags, and the model no longer excuses the stream-fault
count during a load, so every run checks that count exactly.

Synthesis
---------

The mended RTL synthesizes as follows. The reset synchronizer loses its
asynchronous clears and each SRAM enable register gains a clear.

==================== ====================== ======================
Netlist              Cells before (run 011) Cells, mended RTL
==================== ====================== ======================
Revision 1           38,726                 38,686
Revision 2           38,701                 38,749
Low power            36,537                 36,640
==================== ====================== ======================

Layout
------

Every level was laid out from its new netlist with the flow of release
1.3. Three things needed a change.

``hawkmoth_ec_lp``: the incremental global route after repair left one
vertical edge one track over beside five new hold buffers, near
(1306, 1076) um, where the first route had none. The route stage now
routes the whole design again when that happens, and the second route was
clean. The router keeps its markers in the database and wrote the first
route's marker into the second report, so the stage removes them first.

``hawkmoth_ec_narrow_lp``: the first global route left one horizontal
edge one track over at (1163, 1228) um, west of the symbol delay line's
north-west corner, where the wires between the tap master and the logic
south of the north row turn round the macro. The trials are listed in the
following table.

================================= ========================================
Trial                             First global route
================================= ========================================
As release 1.3                    1 edge one track over (capacity 19)
Metal3 at 0.45 instead of 0.50    the same edge, capacity 19 unchanged
Density 0.48 instead of 0.50      4 edges one track over at that corner
Cells kept off 30 um round it     no overflow
================================= ========================================

Revision 2's metal-only fix joined named gates of release 1.1's netlist,
which the resynthesis renamed. The gates that carry the same terms were
found again (plan, section 14.1). In the new layout the address 0 decode
and every net into the adapt enable's set term are wired above Metal3, so
the recipe changed:
the enable's D is taken through a multiplexer, and address 0 is decoded
again by a spare NAND. Three trials failed on the way.

=================================================== =======================================
Trial of the fix                                    Outcome
=================================================== =======================================
Clamp into an input of the set term (four tried)    Every candidate net wired above Metal3
D through a multiplexer, first group by distance    One short on Metal2 between the group's
                                                    tie-low net and held wiring
The same, groups checked on their tie nets' pins    Routed clean, new path -0.014 ns
The same, lighter-loaded clamp inverter first       Routed clean, new path +0.140 ns; the
                                                    narrow fix +0.071 ns, but -0.023 ns at
                                                    sign-off, its group 380 um off the path
Clamp on a step by an AND-OR-invert gate, then a    Base: multiplexer in spare_029, +0.178
multiplexer, or a NOR in another, nearer group      ns; narrow: NOR in spare_025, 310 um of
                                                    path against 794, +0.503 ns
=================================================== =======================================

The fix now takes six spare gates and two ties and reroutes 18 nets on
Metal1 to Metal3 in the base outline (groups 029 and 034), and seven gates,
one tie and 19 nets in the narrow one (groups 025 and 040); the goal on
``nets_rerouted`` is 19. Both routed fixes were proved equal to the
patched RTL in the ECO stage.

The layouts' figures at the final stage follow, in ns.

=========================== ========== ========== ============== =========
Level                       Slow setup Fast hold  Decap          Spares
=========================== ========== ========== ============== =========
``hawkmoth_ec``             +0.825     +0.099     3,500 pF       52 groups
``hawkmoth_ec_narrow``      +0.688     +0.103     3,422 pF       48 groups
``hawkmoth_ec_eco1``        +0.178     +0.099     as its outline 6 used
``hawkmoth_ec_narrow_eco1`` +0.503     +0.103     as its outline 7 used
``hawkmoth_ec_lp``          +0.753     +0.105     3,500 pF       52 groups
``hawkmoth_ec_narrow_lp``   +0.897     +0.083     3,437 pF       48 groups
=========================== ========== ========== ============== =========

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from commit 44895d2 signed off
``hawkmoth_ec`` and ``hawkmoth_ec_narrow``; ``hawkmoth_ec_narrow_eco1``
then failed slack by 23 ps on the clamp path (``FAIL slack 56 of 57``), the
run was stopped, the clamp recipe changed (commit 2bf69f3), and ``make
signoff SIGNOFF_LEVELS=... SIGNOFF_ARGS=--record`` signed off the other
four levels in 88 minutes. Every level ended in SIGNOFF PASS.

=========================== ======= ====== ======== ====== ====== =========
Level                       Setup   Hold   Power    Drop   Size   Mutants
=========================== ======= ====== ======== ====== ====== =========
``hawkmoth_ec``             +0.788  +0.094 46.73 mW 0.048% 37,842 27/30 18/20
``hawkmoth_ec_narrow``      +0.530  +0.100 46.04 mW 0.057% 37,842 27/30 18/20
``hawkmoth_ec_eco1``        +0.057  +0.094 46.73 mW 0.048% 37,864 27/30 19/20
``hawkmoth_ec_narrow_eco1`` +0.170  +0.100 46.04 mW 0.057% 37,864 27/30 19/20
``hawkmoth_ec_lp``          +0.695  +0.097 33.59 mW 0.065% 36,047 27/30 19/20
``hawkmoth_ec_narrow_lp``   +0.860  +0.092 33.95 mW 0.053% 36,047 27/30 19/20
=========================== ======= ====== ======== ====== ====== =========

The lines of the base level's report follow (first record run).

::

    PASS  bench        16 of 16 items passed, 119 s
    PASS  slack        57 of 57 items passed, 787 s
    PASS  gatesim      24 of 24 items passed, 2279 s
    PASS  mutants      2 of 2 items passed, 2444 s
            note: survivor 2 (all): rtl/ec_symbol_window.sv:80: bit 0 of a constant inverted in 'fetch_margin >= 0'
            note: survivor 98 (control): rtl/ec_window_search.sv:231: u_estimator.u_capture.abort stuck at 0 in '!abort'
    PASS  drc          3 of 3 items passed, 2712 s
    SIGNOFF PASS hawkmoth_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The failed slack item of the first narrow fix read::

    FAIL  slack        56 of 57 items passed, 884 s
            fail setup/func/slow_1p08V_125C: -0.022652 ns (at least 0), u_canceller.u_rx_in.sample_count[0]$_DFFE_PP0P_/Q to u_canceller.u_lms.adapt$_DFFE_PP0P_/D

The setup figures of the fixes are sign-off's; the final stage read
+0.178 and +0.503 ns on the same paths. Size is sign-off's count without buffers and ties, against 46,500 (1.5
times the locked 31,000). Coverage is 98.0% of lines and 96.1% of
branches on every level. The record runs ran in a worktree whose build
folder earlier trials had filled; lock was not applicable there and
``signoff lock`` passes in the checkout. No release run was made.

CI
--

``make ci`` passed in 642 s from a clean checkout of commit 5cb43dd with
an empty home folder, with the early check of all six levels and the
reset edge run and its bad input.

Not run or not mended
---------------------

The block-level mutant proofs and the power patch proofs of run 012 were
not made again on the mended RTL. The heavy-cycle decap estimates were
not made again. Three mismatches between the RTL and the sentences added
to the interface specification (an ignored CMD.LOAD behind a snapshot can
set DELAY_CLAMP, two corners of capture's write-back, one seed written in
the cycle a waiting load is accepted) were found by reading the RTL and
are not mended. Sign-off does not time the reset's assertion through the
registers' clear arcs.
