.. ===========================================================================
.. 012-bench-before-derivative.rst : bench, builds and proofs before a derivative
.. ===========================================================================

Run 012: bench, builds and proofs before a derivative
=====================================================

A derivative with other memories will run the bench of releases 1.2 and
1.3 unchanged, so the bench was first made to catch what it let through.
Two tests were written for the surviving mutants 6 and 106, the memory
waits of the interface specification (section 6.3) were given a count and
a number and driven at their worst, the simulation builds were made to take
a level's sources and SRAM models from its design description, and the
power patch was proved. No design file, patch of the RTL, floorplan or
layout changed, and the mutant draw is sign-off's own.

New tests
---------

The tests are part of the ordinary runs, so every level runs them. They are
listed in the following table with the bad inputs in ``tests/cases`` that
they were seen to fail on (each applied to a copy of the RTL). The bench
before this run passed on two of the four.

============= ============================================== ============================
Run           Test                                           Bad input that fails it
============= ============================================== ============================
``limits``    Core reset among the profile writes of a pass  ``reset_keeps_results``,
              (4 of the last pass's 8 lags written), placed  ``capture_armed_idle``
              from the acknowledges of capture reads. Every
              register at reset, the memories unchanged, a
              complete estimate after it against the model.
``reg_reset`` Profile words read, written and read back      ``profile_window_collides``
              through the window with auto-increment and
              ``MEM_ADDR`` rewrites, inside the search
              (between two STATUS reads that show it), then
              the search's results and seeds.
``snapshot``  Tap master and delay line in a load, a         ``wait_load_holds_window``
              snapshot and a snapshot with a load queued
              behind it, with the LMS idle and adapting.
``limits``    Capture through a correlation, tap master in   none kept
              the seeding and the estimate's load.
============= ============================================== ============================

Neither mutant is caught. Each was applied to a copy of revision 1
(``scripts/eco_copy.py`` with the mutant's patch) and its bench run through
the revision-2 configuration with ``-D eco_src`` on that copy: every run
passed on mutant 6 and on mutant 106. The RTL shows why. Mutant 6's
``update_lag`` loads the correlator's lag, which a reset clears, in every
cycle of the synchronized reset, and the register is read only by an
update. Mutant 106's ``mem_addr`` equals the word of the issue while a unit
serves the access, because the window address changes only when the access
ends, and differs only at the address pins of idle macros. The proofs
below test that reading.

Memory waits
------------

A wait is counted as the specification now gives it: from the first
``clk`` edge after the ``reg_clk`` edge that samples ``reg_req`` to the
``reg_clk`` edge that samples ``reg_ack``, less the least count of an idle
access to the same memory. Each bound covers the memories that its
activity uses, and an access that meets several activities in turn is held
to the sum of their bounds. The bench samples the activities, from the
model and its own commands, in every cycle of an access and fails over a
bound. It uses memory numbers and words alone, so it does not depend on
banking. The worst waits of the base level are given in the following
table. Revision 2 and the low-power levels gave the same figures, apart
from 13 cycles for the snapshot with the LMS idle.

=================================================== ========== ====== ======
Case                                                Memory     Worst  Bound
=================================================== ========== ====== ======
Capture in a correlation, reads back to back        capture    691    1,000
Profile in the window search                        profile    5      1,000
Tap master in a load, LMS idle and adapting         tap master 69     120
Delay line in a load's window refill                delay line 1      120
Tap master in a snapshot, LMS idle                  tap master 18     110
Tap master in a snapshot, adapting                  tap master 18     110
Tap master in a snapshot with a load behind it      tap master 97     230
Tap master in the seeding and the estimate's load   tap master 51     1,120
Any memory with no activity                         all        6      12
=================================================== ========== ====== ======

Every bound holds. The RTL's own figures, and the correction of the
plan's 824-cycle profile wait, are in the plan (section 5). A register
access reaches the core about 30 cycles after the command that starts a
load or a snapshot, so the load and snapshot cases land that far into the
unit's run of accesses, and the window refill is over by then. The
bench cannot see where seeding starts, so from the last field on it
counts the tap master as used by seeding and by the estimate's load.

The run walltimes of the bench on the base level went from 21.9 s to
23.1 s of simulation in sign-off's bench check (3.235 to 3.386 million
cycles). Only ``limits`` grew much, from 136,032 to 267,628 cycles. The
workload run is unchanged: 724,063 cycles, 10 cycles a sample, 4 cycles of
latency and 330,414 cycles an estimate.

A weakness is left as it was. ``limits`` solves the correlator's passes
from six probe acknowledges before this run's test, and that solution
becomes ambiguous at other phases of the register clock (7.1 and 33.7 ns
tried). The new test's solution from 13 acknowledges held at the four
phases tried.

Builds from the design description
----------------------------------

The bench build for the long runs, the scan shift and reset X builds and
the four-state runs now take the level's RTL, bench and macros from its
design description (``tb/design.mk``). A macro's model is the kit's file of
its name, with the behavioural core that it instantiates. For all six
released levels the resolved lists and the simulator command lines were
compared with those of a clean checkout of 41b94e3, with the revision-2 and
low-power copies given by hand where the old builds took ``rtl/``: the
files and their order are the same. The following runs gave the same
verdicts and byte-identical simulator logs before and after: the reset X
check of the base, revision 2 and the low-power copy, its bad input, the
reset X check and scan shift through all 8 chains of the placed base
netlist, the scan bad input, the bench's ``core_reset`` and long runs, the
revision-2 bench through ``tb/bench.mk`` and the four-state runs of the
base and revision 2. A description that lists a macro without a model
(``tests/cases/design_macro_no_model.json``) stops each build with a
message naming it. No routed netlist was simulated for this comparison.

Proof of the power patch
------------------------

The power patch's header says that every output keeps its value in every
cycle. The equivalence tool compared revision 2's copy with the copy that
also holds the power patch, unit by unit, cycle for cycle from reset, in
both directions (``make power-patch-proof``). The verdicts are in the
following table.

=============================== ================================== =========
Unit                            Verdict                            Time
=============================== ================================== =========
``ec_lms``                      not equal, ``write_data[0]`` in    4 s
                                the first cycle after reset
``ec_lms``, bus where a tap     equal, both directions             23 s
loads it
``ec_canceller``                equal, both directions (1,482 s    2,579 s
                                and 1,085 s)
=============================== ================================== =========

The LMS's own output differs in every cycle without a tap write, where the
patched bus holds and revision 2's is computed anew, so the header claims
too much. The claim holds where the bus is used: at the canceller's
outputs, and at the LMS with its bus compared only in cycles in which
``write_lane`` selects a lane (``tests/proof/ec_lms_tap_writes.sv``). The
bad input ``tests/cases/power_update_late.patch``, a copy whose bus loads
one cycle late, gives not equal at ``tap_write_data[14]`` in the second
proof (``make power-patch-proof-bad``, part of CI). In the canceller's
proof it gave no answer within the budget of 1,800 s, because its first
wrong tap write lies some 250 cycles after reset. The patch is released as
it stands, and the plan (section 15.4) states the claim as proved.

Proofs of mutants 6 and 106
---------------------------

No test at the ports shows either mutant, so the block itself must be
proved to hide them. The equivalence tool gave no answer on the whole
block within 1,800 s (run 010), and the units alone differ at their own
outputs (run 011), so the proof is made with open tools
(``make mutant-block-proof-N``, ``scripts/mutant_block_proof.sh``).

Both sides are the whole block, read from the same file list, one of them
with the mutant's patch. Every macro is cut out: its read data is an input
shared by both sides, and its pins, gated by ``A_MEN`` (and the data and
mask also by ``A_WEN``), are compared outputs. Both sides start from all
zeros with every input free but ``scan_en``, held at 0 as sign-off holds
it, and every output is compared in every cycle. Each step is one rising
edge of ``clk``, and ``reg_clk`` may rise once in a step, which covers
every order of the two clocks' edges at their periods of 8.695 and 40 ns
but not a ``reg_clk`` faster than ``clk``. The 101 clock gates of the RTL
become load enables, and there is no other latch. Registers are paired
by name, random traces drop the pairs that differ, and each register of
the mutant side that is still paired reads its partner. A pair whose next
states are then the same logic holds by induction, and every other pair
and every output is an obligation for property-directed reachability in
ABC. A counterexample is replayed on the two sides: a differing output is
the verdict, and otherwise the registers that differ are unpaired and the
loop repeats. Equality is reported only when one run proves every
obligation of one reduced miter. The results are given in the following
table.

=============================== ============= ============ =====================
Mutant                          Copy          Time         Verdict
=============================== ============= ============ =====================
6                               revision 1    584 s        equal, 84 obligations
106                             revision 1    111 s        equal, 119
105                             revision 2    231 s        equal, 119
Bad input (``out_valid`` one    revision 1    69 s         different at
cycle early)                                               ``out_valid``, cycle 6
=============================== ============= ============ =====================

Neither mutant can change an output of the block, so they are not
weaknesses of the bench. Sign-off's own proof does not finish on a design
of this size, so its mutant check still counts them as survivors, and the
figures above are those of its runs. The per-obligation time limits make
repeated runs unpair different registers: one run of 105 on an earlier
form of the loop ended without an answer after 1,809 s, and mutant 98
gave none in 1,815 s, because its difference needs a deep register
programming that neither the traces nor the solver reached. The script was
read for the soundness of the reduction. Its bad input
(``tests/cases/mutant_block_observable.patch``) runs as
``make mutant-block-proof-bad``, outside CI for its time.

Sign-off runs
-------------

Each released level ran ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 5`` from commit 2973da0, two at a
time, on a machine shared with equivalence runs. Every level passed all
five checks. The lines of the base level's report follow.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 361 s
            note: survivor 6 (all): rtl/ec_profile.sv:48: u_estimator.u_profile.update_lag is never reset
            note: survivor 106 (control): rtl/ec_csr.sv:512: u_csr.issue inverted as the condition of 'if (issue) begin', in the logic of u_csr.mem_addr
    figures: bench_cycles_per_sample=10 bench_latency_cycles=4 bench_estimate_cycles=3.3041e+05
    SIGNOFF PARTIAL hawkmoth_ec (not signed off): 5 passed; not run: gatesim, ...

The figures of every level are given in the following table. The bench
figures that ``runs/signoff.csv`` keeps are unchanged, so no check was
recorded again. Branch coverage rose from 95.9% to 96.2% (96.3% on the
low-power levels), and the mutant counts are those of runs 010 and 011.

=========================== ====== ====== ======== ========= ============= ==============
Level                       Cycles Lines  Branches Mutants   Survivors     Simulation
=========================== ====== ====== ======== ========= ============= ==============
``hawkmoth_ec``             10, 4  98.1%  96.2%    27/30,    2, 6, 23, 98, 23.1 s
                                                   18/20     106
``hawkmoth_ec_narrow``      10, 4  98.1%  96.2%    27/30,    the same      20.5 s
                                                   18/20
``hawkmoth_ec_eco1``        10, 4  98.1%  96.2%    27/30,    2, 6, 23, 105 23.7 s
                                                   19/20
``hawkmoth_ec_narrow_eco1`` 10, 4  98.1%  96.2%    27/30,    the same      20.0 s
                                                   19/20
``hawkmoth_ec_lp``          10, 4  98.1%  96.3%    27/30,    2, 6, 23, 107 19.5 s
                                                   19/20
``hawkmoth_ec_narrow_lp``   10, 4  98.1%  96.3%    27/30,    the same      19.9 s
                                                   19/20
=========================== ====== ====== ======== ========= ============= ==============

Cycles are cycles a sample and latency; every level gave 330,414 cycles an
estimate. Mutant 107 of the low-power draw is mutant 106's change, as 105
is in revision 2's. The bench checks took 42 to 61 s in these runs, at a
load average of up to 12, against 32 s alone before this run.

CI
--

``make ci`` passed in 593 s from a clean checkout of commit bf04b20 with an
empty home folder, beside two single-threaded proof runs. Its function
check took 22 s for the bench and 188 s for the mutants at 12 jobs, and the
revision-2 and low-power benches 17 to 19 s each, so the bench keeps the
20-minute aim with its mutants.

Not run
-------

No layout was built or signed off, since none changed. Sign-off's
gatesim check, which runs the bench on the netlists, was not run. The long
runs were run on the base level alone, and the four-state runs on the base
and revision 2.
