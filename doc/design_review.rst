.. ===========================================================================
.. design_review.rst : failing cases of the plan and their fixes
.. ===========================================================================

===========================
Hawkmoth-EC design review
===========================

1 Cases
=======

Before design work began, the plan of Hawkmoth-EC was worked through concrete
cases: area and pins against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the hazards of the
design itself. The budgets were computed again from the requirements. Each
row of the first table is a case in which the first plan failed. A serious
case breaks the function or a target, and a minor one a margin, a count or a
later step. No target was relaxed by any fix.

References in the tables are to sections of the Hawkmoth-EC interface
specification (Interface) and of the Hawkmoth-EC design plan (Plan). A run
named test=NAME is a run of the top-level testbench with that test selected.
The flow checks are Makefile targets: ``check-floorplan`` reads the placed
DEF, ``test-checks`` feeds each flow and floorplan check a bad input that it
must reject, ``congestion`` is the trial global route and ``early`` the
early sign-off run. Run numbers refer to the runs record. The cases of the
review and their coverage are listed in the following table.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R1   Samples and symbols arrive 10 or 11 cycles   serious  Samples and symbols paired by count    test=pairing
     apart in either order. Reading the delay              from an offset latched at the first
     line at the write pointer minus the delay on          sync (Interface 3.2). The window
     each sample is one symbol off on about 31%            steps one symbol a sample.
     of samples, and capture drifts 1 to 2
     samples between fields, which splits one
     path over two lags.

R2   One field correlates to as much as 90,112    serious  Shift of 6 before accumulation, field  test=fullscale (16
     (704 x 128) and clips the 16-bit profile. A           count at most 16, saturation counted   fields), test=errors
     path at 48 LSB and 30 degrees over 4 fields           (Plan 4.2, Interface 4.4).             (saturation count)
     is stored 9 dB low and 15 degrees off.

R3   LMS updates that wait for the next sample    serious  One slot of ten cycles per sample,     RTL assertion in every
     land 20 to 23 cycles after the output at a            anchored at its residual (Plan 3).     run, test=lms_gaps at
     gap of 11 cycles, and miss the limit of 20                                                   gaps of 10, 11, 13, 40
     at any gap of 13 or more.                                                                    and 10 to 40 at random

R4   A register reset while the core waits on a   serious  Held fields without reset. A request   test=reg_reset: register
     busy memory is followed by a new access in            that falls while the core is busy gets reset alone in mid-
     the next cycle. The old access then                   no acknowledge, and the next rising    traffic, across writes,
     acknowledges the new one, whose write is              request is a new access (Plan 8).      across reads that wait on
     lost. A reset on the sampling edge can also                                                  the estimator, each then
     mix old and cleared address bits.                                                            an access in the first
                                                                                                  cycle after it ends

R5   A core reset while the acknowledge crosses   serious  Core side of the handshake cleared by  test=core_reset: core
     to reg_clk clears the read data, and reg_ack          reg_rst_n, not rst_n. The core reset   reset alone in mid-
     still rises with data 0. A core reset near a          asserted at an edge of clk, macro      traffic, across reads and
     macro clock edge can move A_MEN or A_WEN              input registers without reset, and     memory window accesses,
     inside the setup and hold window.                     each enable register cleared by the    then a sample and an
                                                           reset as data (Plan 5, 7; R46).        access in the first cycle
                                                                                                  after it ends.
                                                                                                  test=limits: in a
                                                                                                  correlation.
                                                                                                  reset_edges (R46)

R6   The estimator reads its settings live. A     serious  Settings copied at the start, invalid  test=settings,
     larger lag count adds fields into unwritten           values clamped and flagged, step       test=limits
     lags, a smaller field count never ends the            applied at a sweep boundary and bulk
     estimate, and small lag counts or delays              delay at the next load (Interface 4.1,
     read unwritten lags or symbols not yet                5.3, 5.4).
     arrived.

R7   Macros rotated to face west or east turn     serious  Every macro in R0 or MX, and Metal5    check-floorplan (run
     their Metal4 supply stripes parallel to the           straps placed by query over each       002), test-checks
     Metal5 straps, and three macros lose their            supply band (Plan 10.3, 11).           (rotated macro,
     supply. Straps at a pitch over 36 um can                                                     unreached supply). Sign-
     miss the 38.8 um VDD! band.                                                                  off grid check not run

R8   The notch corner did not fit (a 648 um stack minor    Floorplan rebuilt with channels of 110 check-floorplan (run
     on a 624 um wall), and one profile bank               um or more in front of the pins (Plan  002)
     faced another macro across 40 um with no              10.3).
     rows.

R9   SRAM input hold is 0.92 to 1.0 ns at slow at minor    Early macro clock of about 1 ns sized  Sign-off slack at slow
     real slews (1.07 to 1.13 ns on the tap                from the tap master and built after    and fast, and the SRAM
     master), not 0.85 ns. An early clock sized            the tree, with 0.1 ns of margin (Plan  hold table of the final
     from 0.85 ns leaves the tap master 0.26 ns            12.2).                                 stage (runs 004, 005:
     short.                                                                                       0.197 ns at worst)

R10  In the second outline the tap master sat 20  minor    Tap master under the north row, output check-floorplan keeps
     um from the new west edge, across the output          pins at mid-height of the west edge    macros and north pins
     pins.                                                 (Plan 10.3, 10.4).                     out of the strip. The
                                                                                                  second outline is not
                                                                                                  built

R11  Fanout 8 binds the gated clock nets (120 at  minor    Buffers counted apart, subtrees built  Runs 001 and 002. Tree
     12 lanes), scan_en and the tap-write bus,             in the tree step (Plan 6, 13).         buffers not counted yet
     about 2,800 buffers missing from the count.

R12  A bulk-delay change leaves the window on old minor    LMS held and estimate zero during the  test=reload,
     symbols for W samples while the taps load             load, window refilled before           test=snapshot
     over one sweep, so the estimates are wrong            adaptation starts (Plan 3, Interface
     and the LMS trains on them.                           5.4).

R13  The window search needs two profile reads    minor    Budget corrected to about 7,100 cycles estimate_cycles of
     per step, not one.                                    at 10 lanes (Plan 4.1).                test=workload, not yet
                                                                                                  in the runs record

R14  Four registers from pin to pin were counted  minor    One convention, from the cycle         latency_cycles of
     as 4 cycles one way and as 3 the other.               presented at the input to the cycle    test=workload, port
                                                           presented at the output (Interface     monitor in every run
                                                           5.2).

R15  A single estimate register is overwritten    minor    Two-entry estimate queue, entry n mod  test=lms_gaps with
     when a gap exceeds the slot, and a sample             2 read by sample n (Plan 3).           irregular gaps
     takes the estimate of the next.

R16  A second estimate after the strobe order has serious  Separate offsets for the two halves,   test=pairing
     changed latches an offset that differs by             the canceller copying the estimator
     one, and shifts the pairing under the                 offset only at a load (Interface 3.2,
     running canceller.                                    5.4).

R17  A register reset asserted just before the    serious  reg_rst_n enters the core through a    test=reg_reset and
     core copies the held fields of a write can            synchronizer as a synchronous clear of test=core_reset as for R4
     load some bits and not others. rst_n could            the handshake, and the handshake is    and R5, and the sign-off
     clear the access sequencer while the                  held while the core is in reset        crossings check
     acknowledge and read-data registers stay out          (Interface 7, Plan 7).
     of reset.

R18  Seeds scaled by a fixed shift, independent   serious  Seed scale G(F) = round(305040 / F)    test=fullscale at 1 and
     of the field count, grow with the number of           (Interface 4.5, Plan 4.3).             16 fields, test=pairing
     fields.                                                                                      at 4, test=long_gains at
                                                                                                  every count from 1 to 16
==== ============================================ ======== ====================================== ==========================

2 Cases found in implementation
===============================

The RTL, the first synthesis and the first placement showed further cases in
which the plan failed. They are listed in the following table in the same
form.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R19  At 12 lanes the first synthesis counted 1.74 minor    ``LANES`` set to 10, the smallest      Run 001. The plan's
     times the planned cells, with a lane at 1.8           accepted count (Plan 1, 13).           estimate is still
     times its estimate.                                                                          exceeded 1.25 times

R20  One tap select drove the multiplexers of all minor    A copy of the select in each lane, and Every bench run for the
     lanes, and the first placement spent 2.3 ns           sum-tree stages of at most three words unchanged schedule. No
     of the worst path (+0.10 ns) buffering it.            (Plan 3, 12.3).                        placement of this RTL
     At synthesis the worst path (-0.96 ns) was                                                   yet
     the adder that took four lane products.

R21  The paired sample of a later field can       serious  Capture keeps the last four samples    test=pairing (syncs in
     arrive before its sync symbol, while capture          and writes them back when it re-arms   both strobe orders)
     is not yet armed, and is then missing from            (Plan 2, Interface 4.2).
     the field.

R22  Metal5 straps over the rows, as planned,     serious  Metal5 straps over the macros only,    check-floorplan (run
     sit on the via stacks from the Metal1 rails           rails joined to the TopMetal1 straps   002), supply check at
     to TopMetal1 and leave rails unconnected.             by via stacks (Plan 11).               floorplan and placement,
                                                                                                  test-checks

R23  The trial route of the first placement       minor    Only the register port logic guided to congestion (run 002, no
     overflowed by 185 tracks in front of the              the zone, the gap widened to 40 um,    overflow)
     north row's pins, with the core registers             hard and soft keep-outs and a density
     guided to the north zone, and the 10 um gap           of 0.55 (Plan 10.3, 10.5).
     east of the delay line jammed.
==== ============================================ ======== ====================================== ==========================

3 Cases of revision 2
=====================

The plan of revision 2, the metal-only fix (Plan 14), was worked through
cases of the same kind before its scripts were written, and the first ECO
trial showed one more (R29). They are listed in the following table in the
same form.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R24  The fix drives the adapt enable from a spare serious  The ECO writes the list of spares that check-floorplan of each
     gate, so the floorplan check of the routed            it uses; the check counts those as     ECO level, and its bad
     layout reports a spare output that drives a           logic, leaves them out of the reach    input (a used spare left
     net and spare inputs off their ties, and the          figure and keeps the tie and           off the list)
     ECO level fails its own checks.                       open-output tests for the rest.
R25  Incremental routing with Metal2 to Metal5    serious  Changed nets routed in a scratch       Sign-off frozen (layers,
     takes Metal4 or Metal5 for a 200 um net and           session from the DEF, every other net  base_layers) and slack of
     moves neighbouring wires and clock trunks;            held as special wiring, Metal3 on top, each ECO level (run 010)
     lowering the top layer on the routed                  wiring spliced into the patched DEF;
     database stops at the old guides, so the              new paths read on the extracted ECO
     global-route timing describes no real route.          route (Plan 14.2, 14.3).
R26  The usual ECO round removes fillers first:   minor    No filler removal, detailed placement  Sign-off frozen
     the 103,914 decap cells are fillers to that           or filler step in the ECO.             base_layers; decap count
     command and cannot go back after routing.                                                    in the ECO stage's summary
R27  A spare flop for the clamp never applies,    minor    No register: the inverted clamp joins  Sign-off equiv against the
     since residual and adapt enable load                  the adapt enable's input.              resynthesized patched RTL,
     together, and would give a reset that the                                                    and rtl
     residual registers lack.
R28  The ECO levels had no targets beyond the     minor    Goals on the frozen check's figures:   Sign-off goals of each ECO
     outlines' limits.                                     cells added, removed, moved and        level
                                                           resized all 0, and nets_rerouted at
                                                           most the 12 that Plan 14.2 counts.
R29  A spare pin under held Metal2 wiring cannot  minor    A group is taken only if each pin that Router violations of the
     be reached: the first trial left one short            the fix uses has a clear Metal2 track  scratch session, stopped
     at a ``mux2`` output under two Metal2 wires.          over it (Plan 14.2).                   at any
==== ============================================ ======== ====================================== ==========================

4 Cases of the low-power netlist
================================

The plan of the low-power netlist (Plan 15) was worked through cases of
the same kind before its scripts were written, and its first synthesis
and layouts showed three more (R35 to R37). They are listed in the
following table in the same form.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R30  Gating two thirds of the ungated flops at    serious  The workload power of release 1.2      Breakdown in run 011;
     one edge in ten overstated the saving:                split by group and unit first; the     sign-off power and goal
     about 2,370 flops load every cycle with no            gated bits counted from the netlist's  of both levels
     enable, and the estimator is busy for most            hold forms (2.5 mW, estimate); the
     of the workload, so gating alone gives                power patch on the tap-write bus
     about 2.5 mW of the 4.6 mW needed.                    added (Plan 15.1, 15.2, 15.4).
R31  The smaller netlist falls outside the        serious  The outline is kept and the cells are  check-floorplan of both
     floorplan check's utilization windows,                not padded; the check holds outline,   levels; pin comparison
     which also have no entry for the new                  macros, pins and grid and reports the  with release 1.1
     levels.                                               utilization (Plan 15.5).
R32  Synthesis ties the inferred gates' test      serious  The scan step joins every clock gate's Scan shift through every
     enable, so shift would miss the flops                 test enable, found by cell, to         chain of both levels;
     behind them and corrupt every chain                   ``scan_en``; the floorplan check fails check-floorplan-gate-bad
     through them.                                         on a gate whose test enable is         (one gate's test enable
                                                           elsewhere (Plan 15.3).                 tied low)
R33  Decap cut to the average charge at 40.9 mW   serious  Decap is not reduced: 3,500 pF in the  Decap of both levels in
     leaves the cycle in which the per-sample              base, every free row in the second     run 011; heaviest-cycle
     gates open short.                                     outline; the heaviest cycle's charge   estimate (Plan 15.6)
                                                           estimated from the workload's
                                                           activity (Plan 15.6).
R34  Downsizing to a small margin would remove    minor    No downsizing below 0.77 ns of slow    Sign-off slack of both
     the slack on which the spare reach rests.             setup slack; power recovery at a       levels (run 011)
                                                           0.85 ns margin made no move, so none
                                                           is done (Plan 15.5).
R35  With the whole SDC, synthesis gated 41 of    serious  Synthesis reads a copy of the SDC      Gate count in the
     some 1,300 enable bits: the reset inputs'             without those three lines; layout and  synthesis log (1,304 bits
     maximum delay and ``scan_mode``'s arrival             sign-off read the whole file (Plan     behind 186 gates);
     from ``reg_clk`` put every enable of a                15.3).                                 equivalence of the placed
     reset-cleared register on an excepted                                                        netlist
     path through the reset bypass.
R36  The gated base's first global route left     minor    Metal2 keeps back 0.55 of its tracks   First global route of
     one edge one track over.                              in this level (Plan 15.5).             ``hawkmoth_ec_lp``
R37  The gated netlist in the second outline      minor    Global placement density 0.50 in this  First global route of
     left three edges one track over at the                level (Plan 15.5).                     ``hawkmoth_ec_narrow_lp``
     tap master's pins with each of five layer
     adjustments.
==== ============================================ ======== ====================================== ==========================

5 Cases of the bench before a derivative
========================================

A derivative with other memories will run the bench of releases 1.2 and
1.3 unchanged, so the bench, its builds and the power patch's claim were
worked through before it is frozen again (run 012). The cases are listed
in the following table in the same form.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R38  "A few cycles" of the memory wait had no     minor    Interface 6.3 counts the wait at the   test=limits, test=reg_reset
     number and no count, the bench held the               register port, gives 12 cycles         and test=snapshot: worst
     delay line to it even during a load, and an           otherwise and names each bound's       wait of each case on every
     access that meets several activities was              memories; several activities in turn   level (run 012); bad input
     never driven.                                         add their bounds.                      wait_load_holds_window
R39  The plan gave a profile wait of up to 824    minor    Plan 5 gives each group's wait from    The same wait cases:
     cycles from the bank count, but the window            the RTL (711 cycles for capture, 1     capture 691 and profile 5
     search holds its reads while a register               for the profile in the search).        cycles at the port
     access is pending.
R40  The bench, scan shift, reset X and           minor    Each build takes its lists from the    Lists and command lines of
     four-state builds took a fixed list of SRAM           level's design description, with the   the six levels compared
     models and every file in ``rtl/``, so a               kit's model of each listed macro.      and runs repeated (run
     level with another memory wrapper could not                                                  012); bad input
     elaborate.                                                                                   design_macro_no_model
R41  The power patch claims that every output     minor    The claim is stated where the bus is   Equivalence of the
     keeps its value, but ``ec_lms``'s                     used, at the canceller and at the      canceller and of the LMS's
     ``write_data`` differs in every cycle                 LMS's tap writes (Plan 15.4).          tap writes (run 012); bad
     without a tap write.                                                                         input power_update_late
R42  No test reset the core while the estimator   minor    Tests of both from the specification,  test=limits, test=reg_reset;
     accumulated, or reached the profile through           judged against the model. Mutants 6    bad inputs
     the window during the search, where                   and 106 still survive them (run 012).  reset_keeps_results,
     mutants 6 and 106 survive.                            Block proofs show that 6, 106 and 105  profile_window_collides;
                                                           change no output.                      block proofs (run 012)
==== ============================================ ======== ====================================== ==========================

6 Faults of the delivered function
==================================

Seven faults of revision 1, revision 2 and the low-power levels broke the
requirements, the ATSC standard or the interface specification, and each
was mended in the RTL, after which all six levels were laid out and signed
off again: R43 to R46 in run 013, and R49 to R51 in runs 014 and 015.
They are listed in the following table in the same form, with the test of
each, which fails on the RTL before the mend, and with the cases of the
flow that the mended netlists raised.

==== ============================================ ======== ====================================== ==========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ==========================
R43  The field-sync sequences started from the    serious  The standard's start values in the     Every run: the first 16
     standard's pre-loads read in the wrong                RTL, the reference model and           bits of each sequence
     order, 13 and 12 bits late, so the profile            Interface 3.3.                         against the standard;
     peaked about 13 lags early and the seeds                                                     test=fullscale: one path
     added a second echo.                                                                         at lag 50; bad input
                                                                                                  sync_pattern_released
R44  CMD with LOAD and SNAPSHOT in one write      serious  The command register drops a SNAPSHOT  test=snapshot: LOAD with
     started the snapshot, which copied the                written with LOAD (Interface 6.2).     SNAPSHOT on an adapting
     working taps over the host's tap set, and                                                    canceller; bad input
     then loaded the copy.                                                                        load_snapshot_released
R45  A load accepted in the cycle of a sample's   minor    The stream fault is judged at the      test=errors: CMD.LOAD at
     accept made that sample r0 and also a                 transit stage, where the tap master    every cycle of a sample
     stream fault.                                         counts the load's samples              period; bad input
                                                           (Interface 3.2).                       stream_fault_r0_released
R46  A core reset between two edges cleared the   minor    The core reset is asserted through     reset_edges: a second DUT,
     registers that drive the SRAM input                   its synchronizer at an edge of clk,    SRAM inputs compared after
     registers, so a write could be made or                and each SRAM's enable register takes  a reset in each of nine
     moved inside the setup window of the next             the reset as data (Plan 5, 7,          activities; bad input
     edge.                                                 Interface 7).                          reset_async_assert
R47  The metal-only fix named gates of release    minor    The gates found again in the mended    Equivalence of each routed
     1.1's synthesis, which the mended netlist             netlist, seven spare gates and 19      fix with the patched RTL;
     renamed, and the address 0 decode and the             nets, every changed net on Metal1 to   sign-off frozen and goals
     adapt enable's set term are wired above               Metal3 (Plan 14).                      (run 013)
     Metal3 there.
R48  The incremental global route after repair    minor    The route stage routes the whole       Route stage of
     left one edge one track over in                       design again when the incremental      ``hawkmoth_ec_lp``; first
     ``hawkmoth_ec_lp``, and the first global              route overflows, and the second        global route of
     route of ``hawkmoth_ec_narrow_lp`` one at             outline keeps cells off a 30 um band   ``hawkmoth_ec_narrow_lp``
     the delay line's north-west corner.                   round that corner (Plan 15.5).         (run 013)
R49  A second CMD.LOAD while one waited behind a  serious  ec_control's load decisions, the       test=snapshot: BULK_DELAY
     snapshot set FLAGS.DELAY_CLAMP for a                  command's and the estimator's, see a   4000 and 5 behind a
     clamped BULK_DELAY, though the tap master             load running or held behind a snapshot snapshot; bad input
     dropped it, because ec_control saw only the           (Interface 5.4, 6.3).                  load_ignored_flag_released
     LOADING state.
R50  A load and an estimate's seeding that both   serious  The tap master takes no seed and       test=snapshot: load and
     waited for one snapshot started in one                serves no register access in the cycle seeding behind one
     cycle, so the load's burst read one seed              in which it accepts a load (Interface  snapshot, ABORT before the
     into the working taps.                                6.3).                                  estimate's load; bad input
                                                                                                  seed_at_load_accept_released
R51  Capture wrote back only three of the four    minor    The write-back starts with the first   make capture-check: the
     samples before the first written one when             sample written after arming, in any    unit alone, first sample
     that sample came in the first cycle of the            cycle (Interface 4.2).                 0, 1 and 3 cycles after
     wait, so a later field could correlate a                                                     arming; bad input
     stale sample at r_f.                                                                         capture_first_cycle_released
R52  The mended netlist renamed the gates of the  minor    The ECO script finds the clamp         Equivalence of each routed
     metal-only fix again, layout repair merged            inverters, the inverted step and the   fix with the patched RTL;
     a clamp inverter and left an inverter of              decode terms by query through the      sign-off frozen and goals
     the sample step carrying the step itself,             repeaters, and takes each ID gate from (run 014)
     and the nearest whole spare group stood               its own nearest group, with a spare
     1 mm from a NOR of drive strength 1.                  buffer for a weak term (Plan 14).
R53  The first global route of the mended         minor    Metal2 adjustment 0.55 in the base     Route stage of
     netlists left one Metal2 edge one track               settings for every level, and a 40 um  ``hawkmoth_ec`` and
     over near (1300, 1180) um in the base                 corner band in the narrow low-power    ``hawkmoth_ec_narrow_lp``
     outline, and one Metal3 edge at the east              level (Plan 15.5).                     (run 014)
     end of the narrow low-power level's corner
     band.
R54  The narrow outline's metal fix missed setup  serious  The decode term is inverted beside     Sign-off slack of
     at the slow corner by 0.136 ns on the ID              the NOR by a spare that serves as an   ``hawkmoth_ec_narrow_eco1``
     read path: the NOR of the bits 4 to 7                 inverter and inverted back beside the  and of
     decode and three spare gates of drive                 decode NAND; no spare buffer (Plan     ``hawkmoth_ec_eco1``
     strength 1 drove long wires, and the flow             14.1, 14.3).                           (run 015); it failed on
     read the path 0.566 ns better than                                                           run 014's recipe
     sign-off did.
R55  Capture's history of recent samples held     serious  The history shifts on every            Bench run ``regs`` opens
     still for a wait's first sample and while             accepted sample, and the write-back    with the capture cases:
     the write-back ran, so a wait that started            reads a copy taken when it starts      first waits of 1 to 4
     within four samples of the previous wait's            (Interface 4.2; 64 registers).         samples, then ABORT,
     first write wrote the earlier samples back                                                   START and one sample, and
     one position late, over the newest one.                                                      ABORT swept over a wait's
     Seen in a probe of the unit, then at the                                                     first sample; fails with 40
     ports.                                                                                       errors on
                                                                                                  ``capture_rearm_released``
==== ============================================ ======== ====================================== ==========================

7 Coverage
==========

Every serious case is covered by a bench run or a flow check. The assertion
on the residual-to-update delay is part of the RTL and is exercised by every
bench run. The bench and the test names are those of the top-level
testbench, and run 002 records the floorplan check, the trial route, the
equivalence proof and the early sign-off on the placed netlist.

The routed block of runs 004 and 005 closed the earlier gaps: the
sign-off grid, macro and crossing checks passed (R7, R17), the per-macro
hold table of the final stage and sign-off timing at both corners cover
R9, run 003 placed the RTL with the per-lane select (R20), and the
estimator's cycle count is recorded in ``runs/signoff.csv`` (R13).

One case is not covered yet.

* R10. The second outline is not built, so its floorplan check does not
  exist. The base floorplan check covers only the strip.
