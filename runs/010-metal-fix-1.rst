.. ===========================================================================
.. 010-metal-fix-1.rst : metal-only fix 1, revision 2, release 1.2
.. ===========================================================================

Run 010: metal-only fix 1 (revision 2) on both outlines
=======================================================

Revision 2 changes two points of the function (interface specification,
section 8): a residual that sat10 clamps drives no tap update, and ``ID``
reads 8'h02 in its low byte. It is made as a change of metal on the final
databases of release 1.1, in both outlines, as two new levels
(``hawkmoth_ec_eco1`` and ``hawkmoth_ec_narrow_eco1``). One ``make signoff
SIGNOFF_ARGS=--record`` built all four levels from a clean checkout of
commit d471f5b, with an empty build folder: the two outlines of release
1.1 from the frozen RTL, the patched copy of revision 2 and its synthesis,
and the ECO stage on each outline's final database. It ended with exit
status 0 after 14,254 s (238 minutes), all four levels in SIGNOFF PASS,
and wrote the figures that commit e3bc8c5 holds in ``runs/signoff.csv``.
The project's own checks passed on each final layout, and so did the pin
comparisons of the two outlines and of the two ECO levels. The two
outlines of release 1.1 gave run 009's figures again. The run was not
alone on the machine: the equivalence proofs of the surviving mutants
ran beside its first 80 minutes, and one CI run beside 15 of them. The
release runs of the four levels followed from commit e3bc8c5 (below),
which is tag ``v1.2``.

Cause and method
----------------

A clamped residual carries the clamp's error rather than the echo's, so
during a burst of strong interference its updates drive the taps away from
the echo path. The RTL patch (``eco/rtl.patch``) gives the subtract stage
the clamp of either component and joins its inverse to the input of the
LMS adapt enable, which loads on the same sample step as the residual
registers; no register is added. The ``ID`` constant changes in its low
byte.

The patched copy was synthesized, and its cones of the adapt enable and
of ``ID`` bits 0 and 1 were read against the release 1.1 netlist (plan,
section 14.1). The clamps already stand as nets there, at the outputs of
the saturation stage's two OR gates, and address 0 is decoded once. The
ECO script writes the fix as connection steps onto spare gates that it
finds by query: a ``nor2`` and a ``mux2`` of one group put the clamp into
one OR input of the enable's OR-AND gate, a ``mux2`` of another puts
address 0 into the NOR of ``ID`` bit 1, and bit 0's address term goes to
that group's tie low. The equivalence check in the ECO stage proves the
routed netlist equal to the patched RTL, and fails, as it must, on the
unpatched netlist of release 1.1.

The changed nets are routed in a scratch session from the patched DEF,
with every other net held as special wiring and Metal3 as the top layer,
and their wiring is spliced into the patched DEF. Nothing is placed,
removed or filled.

On the first trial the router stopped with one short, between the new
``ID`` net and a held Metal2 wire, at the output of ``spare_030_mux2``:
two Metal2 wires of release 1.1 run over that pin, on both tracks that
cross it, because the pin was open when they were routed. The group query
now takes a group only if every pin that the fix uses has a Metal2 track
over it that is clear of other nets along the pin. In the base outline it
finds 11 such pins in eight groups, and it took ``spare_034`` instead of
``spare_030``; the router then finished with no violation in both
outlines. A check of the wiring layers also turned the first choice of
bit 1's NOR input from its C pin, whose net runs on Metal4, to its A pin.

Spares and nets
---------------

The fix uses three spare gates in two groups in each outline and changes
the 12 nets that the plan counts (section 14.2). The following table gives
the groups that the query took.

==================== ================== ====================== ===========================
Change               Gates              ``hawkmoth_ec_eco1``   ``hawkmoth_ec_narrow_eco1``
==================== ================== ====================== ===========================
Clamp into the       ``nor2``, ``mux2`` ``spare_026`` at       ``spare_022`` at
adapt enable                            (1,205, 809) um        (1,009, 1,013) um
``ID`` bits 0 and 1  ``mux2``, tie low  ``spare_034`` at       ``spare_025`` at
                                        (1,611, 809) um        (1,211, 809) um
==================== ================== ====================== ===========================

The connection steps of each outline are in ``final/steps.rpt``, the used
spares in ``final/spares_used.txt`` and ``final/spares.rpt`` (marked
``revision 2``), and the free gates by ninth of the core in
``final/spares_left.rpt``. The base keeps 387 free spare gates and the
narrow outline 359; the north-east ninth lies in the notch and holds none.

Masks
-----

Five masks change: Metal1, Via1, Metal2, Via2 and Metal3. Sign-off's
frozen check compared each ECO level with its release 1.1 final DEF and
passed: ports, base layers (every cell, decap and fill cell in its place),
pins and their order, outline and clock tree are unchanged, and so are the
wires and vias of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2. Its figures, with the goals of each ECO
configuration, are 0 cells added, 0 removed, 0 moved and 0 resized, and
12 nets rerouted in the base (0 cells and 12 nets in the narrow
outline), against a bound of 12.

Timing of the changed paths
---------------------------

The following table gives the slack through the three gates whose inputs
the fix rewires, as setup at the slow corner / hold at the fast corner in
ns, from the ECO stage's reports on release 1.1's extracted wires
(``timing_before.rpt``) and on the extracted ECO route
(``timing_after.rpt``).

========================= =============== =============== =============== ===============
Gate, endpoint            Base before     Base after      Narrow before   Narrow after
========================= =============== =============== =============== ===============
``_58457_``, adapt enable 4.812 / 0.286   1.142 / 0.286   5.015 / 0.260   0.765 / 0.260
``_30546_``, ``ID`` bit 0 3.867 / 0.536   3.869 / 0.546   4.508 / 0.482   4.508 / 0.496
``_30634_``, ``ID`` bit 1 3.388 / 0.409   2.551 / 0.409   3.742 / 0.415   2.521 / 0.417
========================= =============== =============== =============== ===============

The clamp path is the one that the fix slows. In the base the groups stand
near the subtract stage and the path keeps 1.14 ns. In the narrow outline
the nearest group with clear pins, ``spare_022``, stands 160 um north of
the I clamp's gate, and the path is down to 0.77 ns: its OR gate drives
the wire out to the group in 0.44 ns where it took 0.20 ns, and the
``mux2`` drives 250 um back in 0.55 ns. It becomes the worst setup path of
the narrow outline, at +0.697 ns in sign-off against the +0.869 ns of
release 1.1's worst path. Hold through the rewired gates moves by 10 ps at
most. The sign-off figures of each level are below.

Bench
-----

The bench patch (``eco/bench.patch``) gives the reference model revision
2's clamp rule and ``ID``, and adds the cases of the revision-2 text to
the twelve runs: a burst of strong interference in ``lms_gaps``, with
single and consecutive clamps, clamps on lambda = 0 samples, residuals at
and one past each limit and ``ADAPT`` written while clamps occur, checked
sample by sample and with every tap read back; and ``ID`` reads after each
register and core reset, in the first cycle after the release too. The
runs took 36.7 s of simulation together.

Run on the frozen RTL (``make eco-bench-frozen``), the revision-2 bench
fails in all twelve runs, among them the following lines:

::

    [98775] clamp burst: 388 errors, 288 of 358 outputs differ from the model
    [65415] ERROR sample 3760: out (184, 444), model (105, 453)
    [1465] ERROR ID in the first cycle after a register reset: register 0x00
           reads 0x48450a01, expected 0x48450a02
    [57063] ID reads around the release of a core reset: 16 of 16 wrong

Mutants of release 1.1
----------------------

Release 1.1 left five mutants of sign-off's draw: 2, 6, 23 and 106 survive
its runs, and 98 was caught only by the long run ``long_abort``. Each was
written as a patch of the RTL (``tests/cases/mutant_N.patch``), run
against the revision-2 bench, and, where no case killed it, given to the
equivalence check against the frozen RTL (``make mutant-proof-N``, both
directions, with the SRAM pins gated by their enables on both sides, 4
threads and 1,800 s). The verdict lines are in ``tools/mutant_proofs.txt``.

=========== ============================================ =========================================
Mutant      Change                                       Outcome
=========== ============================================ =========================================
98          The capture's abort lost at the window       Caught: ``limits`` now ends with an
            search's ``square_valid``                    ABORT 11,037 cycles after the field, when
                                                         the search's last window sum is in
                                                         flight; it fails on the mutant (below)
2           ``fetch_margin >= 0`` read as ``>= 1``       Survives. Not equal: the delay line
                                                         SRAM's ``A_ADDR[0]`` differs. A memory
                                                         read of the window is served a cycle
                                                         later, which the specification leaves
                                                         open
23          The tap master SRAM's read enable held high, Survives. Not equal: ``A_REN`` differs.
            in a write too                               ``reg_rdata`` differs only while a
                                                         ``MEM_DATA`` write is acknowledged, where
                                                         the specification defines no read data
6           ``update_lag`` of the profile never reset    Survives. No answer after 1,430 s
106         ``mem_addr`` loaded when no access is issued Survives. No answer after 1,443 s
=========== ============================================ =========================================

A reading of the RTL finds no port that 6 or 106 changes: the synchronized
core reset always holds for a clock edge, which loads ``update_lag`` with
0, and ``mem_addr`` differs only while no register access is pending. That
reading is not a proof, and the two stay listed as survivors. With the
mutant in, the ``limits`` run fails on 98 with

::

    [188246] ERROR ABORT 11037 cycles after the capture left RESULT_DELAY 16
             and RESULT_ENERGY 0xffffffff, neither the old pair (16, 0x0000008b)
             nor the new (19, 0x00000084)

The case aims at one fixed cycle, read off the RTL's timing: an ABORT
that lands too early after a change of the search's timing would pass
silently. A sign-off mutant run of the frozen RTL with this case (lock,
design, bench, coverage and mutants, four jobs) caught 27 of 30 and 19 of
20, with 2, 6, 23 and 106 surviving, the same draw as release 1.1. The ECO
levels draw from the patched RTL, in which the same ``mem_addr`` mutant is
number 105 (its line moved down by one); their mutant check in run 010
left 2, 6, 23 and 105.

Verdicts
--------

::

    base outline, hawkmoth_ec
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  placement    3 of 3 items passed, 96 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  crossings    11 of 11 items passed, 195 s
    PASS  grid         7 of 7 items passed, 250 s
    PASS  antenna      1 of 1 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  lvs          11 of 11 items passed, 1569 s
    PASS  routing      6 of 6 items passed, 3418 s
    PASS  macros       11 of 11 items passed, 3425 s
    PASS  electrical   28 of 28 items passed, 3575 s
    PASS  parasitics   3 of 3 items passed, 3575 s
    PASS  slack        57 of 57 items passed, 3583 s
    PASS  corners      15 of 15 items passed, 3585 s
    PASS  equiv        6 of 6 items passed, 3871 s
    PASS  power        4 of 4 items passed, 3872 s
    PASS  ir           2 of 2 items passed, 4800 s
    PASS  exceptions   3 of 3 items passed, 5010 s
    PASS  constrained  26 of 26 items passed, 5011 s
    PASS  clocks       24 of 24 items passed, 5011 s
    PASS  sdc          33 of 33 items passed, 5012 s
    PASS  gatesim      24 of 24 items passed, 5431 s
    PASS  rtl          7 of 7 items passed, 5750 s
    PASS  mutants      2 of 2 items passed, 5978 s
    PASS  drc          3 of 3 items passed, 7554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

::

    narrow outline, hawkmoth_ec_narrow
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  placement    3 of 3 items passed, 134 s
    PASS  frozen       3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  crossings    11 of 11 items passed, 199 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  electrical   28 of 28 items passed, 898 s
    PASS  parasitics   3 of 3 items passed, 901 s
    PASS  slack        57 of 57 items passed, 906 s
    PASS  corners      15 of 15 items passed, 906 s
    PASS  bench        16 of 16 items passed, 1305 s
    PASS  routing      6 of 6 items passed, 2927 s
    PASS  coverage     3 of 3 items passed, 2986 s
    PASS  exceptions   3 of 3 items passed, 3546 s
    PASS  constrained  26 of 26 items passed, 3548 s
    PASS  clocks       24 of 24 items passed, 3548 s
    PASS  sdc          33 of 33 items passed, 3549 s
    PASS  power        4 of 4 items passed, 3616 s
    PASS  lvs          11 of 11 items passed, 3721 s
    PASS  ir           2 of 2 items passed, 4899 s
    PASS  macros       11 of 11 items passed, 4960 s
    PASS  gatesim      24 of 24 items passed, 5452 s
    PASS  rtl          7 of 7 items passed, 5762 s
    PASS  mutants      2 of 2 items passed, 5830 s
    PASS  drc          3 of 3 items passed, 6641 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec_narrow: 29 passed; not applicable: lock, rebuilt, levels, faults, record

::

    fix on the base outline, hawkmoth_ec_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  placement    3 of 3 items passed, 205 s
    PASS  crossings    11 of 11 items passed, 228 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  frozen       14 of 14 items passed, 605 s
    PASS  macros       11 of 11 items passed, 810 s
    PASS  parasitics   3 of 3 items passed, 1715 s
    PASS  electrical   28 of 28 items passed, 1716 s
    PASS  corners      15 of 15 items passed, 1720 s
    PASS  slack        57 of 57 items passed, 1720 s
    PASS  lvs          11 of 11 items passed, 1776 s
    PASS  power        4 of 4 items passed, 2060 s
    PASS  routing      6 of 6 items passed, 3264 s
    PASS  exceptions   3 of 3 items passed, 3550 s
    PASS  constrained  26 of 26 items passed, 3551 s
    PASS  clocks       24 of 24 items passed, 3551 s
    PASS  sdc          33 of 33 items passed, 3552 s
    PASS  ir           2 of 2 items passed, 3787 s
    PASS  gatesim      24 of 24 items passed, 4748 s
    PASS  rtl          7 of 7 items passed, 5077 s
    PASS  mutants      2 of 2 items passed, 5277 s
    PASS  drc          3 of 3 items passed, 6307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

::

    fix on the narrow outline, hawkmoth_ec_narrow_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  placement    3 of 3 items passed, 93 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  crossings    11 of 11 items passed, 256 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 406 s
    PASS  frozen       14 of 14 items passed, 544 s
    PASS  macros       11 of 11 items passed, 837 s
    PASS  parasitics   3 of 3 items passed, 936 s
    PASS  electrical   28 of 28 items passed, 937 s
    PASS  corners      15 of 15 items passed, 941 s
    PASS  slack        57 of 57 items passed, 942 s
    PASS  routing      6 of 6 items passed, 2836 s
    PASS  power        4 of 4 items passed, 3224 s
    PASS  lvs          11 of 11 items passed, 3800 s
    PASS  exceptions   3 of 3 items passed, 3887 s
    PASS  clocks       24 of 24 items passed, 3888 s
    PASS  constrained  26 of 26 items passed, 3888 s
    PASS  sdc          33 of 33 items passed, 3889 s
    PASS  ir           2 of 2 items passed, 4310 s
    PASS  gatesim      24 of 24 items passed, 4636 s
    PASS  rtl          7 of 7 items passed, 5051 s
    PASS  mutants      2 of 2 items passed, 5149 s
    PASS  drc          3 of 3 items passed, 6193 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hawkmoth_ec_narrow_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Release runs
------------

The release runs were made from a clean checkout of commit e3bc8c5,
which holds this run's figures in ``runs/signoff.csv``, with an empty
build folder. One ``make signoff SIGNOFF_ARGS=--release`` rebuilt the two
outlines of release 1.1 from the frozen RTL, the patched copy and its
synthesis, and the ECO stage on each outline, and ran ``signoff run
--release`` on the four levels, two at a time with six jobs each, then
the project's own checks on each layout and both pin comparisons. Nothing
was paused or rerun by hand. It ended with exit status 0 after 7,673 s
(128 minutes). Beside its first 15 minutes ran the single-thread
simulations of the random-start look (below) and two builds of their
bench. ``signoff/pending`` held the project's row ``decap_narrow`` at
that commit; the release bars took it, as a row that names no check.

::

    SIGNOFF PASS hawkmoth_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkmoth_ec_narrow_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s        (each level)
    PASS  frozen       14 of 14 items passed             (each ECO level)
    PASS  goals        9 of 9 items passed, 0 s          (each ECO level)
    FLOORPLAN CHECK PASS, ABSTRACT CHECK PASS, xcheck: PASS, scan: passed  (each level)
    test: spares_used_short failed as it must          (each ECO level)
    test: equiv_unpatched failed as it must            (each ECO level)
    equiv: layout netlist equal to the RTL with scan_en 0  (each ECO level)
    PIN COMPARE PASS                                   (both pairs)

Every figure of the four reports equals this run's, to the last digit,
but the bench's simulation time: setup +0.874611, +0.868939, +0.87461
and +0.696925 ns (base, narrow, base fix, narrow fix), hold +0.097954,
+0.084583, +0.097954 and +0.084589 ns, power, static drop, cells, wire
length, coverage, the mutant figures and the frozen figures. At this size the
release bars leave out the kit's extra DRC rules (sign-off's note: "the
kit's extra rules were not run: this is a release of over 10,000
cells"); the record run above ran them on layouts with the same figures,
and they passed. Neither run checked the kit's density rules (note:
"density was not checked"). The RTL check left 17, 19, 17 and 19 of
30,603 compare points to random cycles.

What failed or went unchecked
-----------------------------

* The first ECO trial failed in the router (above). A first partial
  sign-off of the base ECO level, on the working build, passed every check
  that needs no bench, DRC with the kit's extra rules and LVS among them;
  its frozen check counted 12 nets rerouted.
* The first record run was stopped after two minutes, before any
  sign-off: an ECO level's sign-off needed the patched copy and its
  synthesis, which only its final checks built, after the run. Commit
  d471f5b builds them first, once, and run 010 is its record.
* The reset X check read ``ID`` against revision 1 and failed on the
  narrow ECO netlist; it now takes the revision as a plusarg.
* Mutants 2, 6, 23 and 106 survive, as above, and the catch of 98 rests on
  one fixed cycle.
* Revision 2's bench keeps within sign-off's 40 s by dropping the
  one-field estimate of ``fullscale`` and shortening steady stretches of
  six runs, so the comparison of seeds at 1 and 16 fields is no longer
  made in revision 2. The clamp burst runs at the regular gap of 10 cycles
  only, reads the taps back once at its end, and cannot see the sample at
  which an ``ADAPT`` write takes effect, which the specification leaves
  open. In ``pairing`` and after ``STEP`` 5 in ``settings`` little
  adaptation is left, because adaptation that clamps stops for good.
* With ``+verilator+rand+reset+2`` (random start values) the two
  update-bound assertions of ``ec_canceller`` fire at the first clock
  edge in some starts. A look after this run found the cause in the
  simulation's start, not in the design. The bench writes ``rst_n`` low
  at time zero; where the simulator's random start value of the pin is
  already low, no falling edge reaches the asynchronous reset of the core
  reset synchronizer, so its output keeps its random start value until
  the first clock edge. Where that value is high, the first edge clocks
  the canceller from random register values, which the assertions read.
  In silicon an asynchronous reset acts on its level. A trace in a
  scratch copy of the RTL showed, at the first edge (4.348 ns), the pin
  low, the synchronizer's output high and the bound counter at a random
  value. With ``+verilator+seed+4`` and ``+verilator+seed+8`` all twelve
  runs of the release 1.1 bench stop so (24 of 24), and ``lms_gaps`` of
  revision 2's bench does too; with seeds 1, 2, 3, 5, 6, 7, 9, 10 and 11
  all twelve runs of the release 1.1 bench pass (108 of 108). The bench
  of release 1.1 is kept as it is; sign-off's runs do not use random
  start values.
* The reach of the spares is judged by the floorplan check's distance
  rule; the narrow outline's clamp path shows what that reach costs at
  one of the latest signals of its cycle.
* Drop is judged static only, and current density is not judged. The GDS
  of each ECO level holds no fill, as in release 1.1.
* The spare list (``final/spares.rpt`` and the views' copy) marks the
  three gates that the fix uses, but lists the tie cells of
  ``spare_034`` (base) and ``spare_025`` (narrow) as free, though the net
  of each group's first tie low (``spare_034_const_lo0``,
  ``spare_025_const_lo0``) now also holds ``ID`` bit 0's address term
  low (``_30546_/C1``), as ``final/steps.rpt`` shows. A later fix that
  rewires that tie's net would change ``ID``; read in the release runs'
  reports, not yet mended.
