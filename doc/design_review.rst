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
row of the table below is a case in which the first plan failed. A serious
case breaks the function or a target, and a minor one a margin, a count or a
later step. No target was relaxed by any fix.

References in the table are to sections of the Hawkmoth-EC interface
specification (Interface) and of the Hawkmoth-EC design plan (Plan). A run
named test=NAME is a run of the top-level testbench with that test selected.
The cases and their coverage are listed in the following table.

==== ============================================ ======== ====================================== ========================
Case Failing case                                 Severity Fix                                    Covered by
==== ============================================ ======== ====================================== ========================
R1   Samples and symbols arrive 10 or 11 cycles   serious  Samples and symbols paired by count    test=pairing
     apart in either order. Reading the delay              from an offset latched at the first
     line at the write pointer minus the delay on          sync (Interface 3.2). Capture starts
     each sample is one symbol off on about 31%            at the paired sample, and the window
     of samples, and capture drifts 1 to 2                 steps one symbol a sample.
     samples between fields, which splits one
     path over two lags.

R2   One field correlates to as much as 90,112    serious  Shift of 6 before accumulation, field  test=fullscale
     (704 x 128) and clips the 16-bit profile. A           count at most 16, saturation counted
     path at 48 LSB and 30 degrees over 4 fields           (Plan 4.2, Interface 4.4).
     is stored 9 dB low and 15 degrees off.

R3   LMS updates that wait for the next sample    serious  One slot of ten cycles per sample,     RTL assertion in every
     land 20 to 23 cycles after the output at a            anchored at its residual (Plan 3).     run, test=lms_gaps at
     gap of 11 cycles, and miss the limit of 20                                                   gaps of 10, 11, 13 and
     at any gap of 13 or more.                                                                    40

R4   A register reset while the core waits on a   serious  Held fields without reset. A request   test=reg_reset
     busy memory is followed by a new access in            that falls while the core is busy gets
     the next cycle. The old access then                   no acknowledge, and the next rising
     acknowledges the new one, whose write is              request is a new access (Plan 8).
     lost. A reset on the sampling edge can also
     mix old and cleared address bits.

R5   A core reset while the acknowledge crosses   serious  Core side of the handshake cleared by  test=core_reset
     to reg_clk clears the read data, and reg_ack          reg_rst_n, not rst_n. Macro enable
     still rises with data 0. A core reset near a          registers without reset (Plan 5, 7).
     macro clock edge can move A_MEN or A_WEN
     inside the setup and hold window.

R6   The estimator reads its settings live. A     serious  Settings copied at the start, invalid  test=settings
     larger lag count adds fields into unwritten           values clamped and flagged, step
     lags, a smaller field count never ends the            applied at a sweep boundary and bulk
     estimate, and small lag counts or delays              delay at the next load (Interface 4.1,
     read unwritten lags or symbols not yet                5.3, 5.4).
     arrived.

R7   Macros rotated to face west or east turn     serious  Every macro in R0 or MX, and Metal5    scripts/check_floorplan
     their Metal4 supply stripes parallel to the           straps placed by query over each       in CI, the CI flow to
     Metal5 straps, and three macros lose their            supply band (Plan 10.3, 11).           global placement, sign-
     supply. Straps at a pitch over 36 um can                                                     off grid and macros
     miss the 38.8 um VDD! band.                                                                  checks

R8   The notch corner did not fit (a 648 um stack minor    Floorplan rebuilt with channels of 110 scripts/check_floorplan
     on a 624 um wall), and one profile bank               um or more in front of the pins (Plan  in CI
     faced another macro across 40 um with no              10.3).
     rows.

R9   SRAM input hold is 0.92 to 1.0 ns at slow at minor    Early macro clock of about 1 ns sized  Sign-off timing at slow
     real slews (1.07 to 1.13 ns on the tap                from the tap master and built after    and fast, per-macro hold
     master), not 0.85 ns. An early clock sized            the tree, with 0.1 ns of margin (Plan  report
     from 0.85 ns leaves the tap master 0.26 ns            12.2).
     short.

R10  In the second outline the tap master sat 20  minor    Tap master under the north row, output Floorplan check of the
     um from the new west edge, across the output          pins at mid-height of the west edge    second outline, not
     pins.                                                 (Plan 10.3, 10.4).                     built yet

R11  Fanout 8 binds the 120 gated clock nets,     minor    Buffers counted apart, subtrees built  Cell counts in the runs
     scan_en and the tap-write bus, about 2,800            in the tree step (Plan 6, 13).         record
     buffers missing from the count.

R12  A bulk-delay change leaves the window on old minor    LMS held and estimate zero during the  test=reload
     symbols for 120 samples while the taps load           load, window refilled before
     over 12, so the estimates are wrong and the           adaptation starts (Plan 3, Interface
     LMS trains on them.                                   5.4).

R13  The window search needs two profile reads    minor    Budget corrected to about 6,500 cycles estimate_cycles figure
     per step, not one.                                    (Plan 4.1).                            of test=workload

R14  Four registers from pin to pin were counted  minor    One convention, from the cycle         latency_cycles figure of
     as 4 cycles one way and as 3 the other.               presented at the input to the cycle    test=workload
                                                           presented at the output (Interface
                                                           5.2).

R15  A single estimate register is overwritten    minor    Two-entry estimate queue, popped by    test=lms_gaps with
     when a gap exceeds the slot, and a sample             each rx_valid (Plan 3).                irregular gaps
     takes the estimate of the next.

R16  A second estimate after the strobe order has serious  Separate offsets for the two halves,   test=pairing
     changed latches an offset that differs by             the canceller copying the estimator
     one, and shifts the pairing under the                 offset only at a load (Interface 3.2,
     running canceller.                                    5.4).

R17  A register reset asserted just before the    serious  reg_rst_n enters the core through a    test=reg_reset,
     core copies the held fields of a write can            synchronizer as a synchronous clear of test=core_reset, sign-
     load some bits and not others. rst_n could            the handshake, and the handshake is    off crossings check
     clear the access sequencer while the                  held while the core is in reset
     acknowledge and read-data registers stay out          (Interface 7, Plan 7).
     of reset.

R18  Seeds scaled by a fixed shift, independent   serious  Seed scale G(F) = round(305040 / F)    test=fullscale at field
     of the field count, grow with the number of           (Interface 4.5, Plan 4.3).             counts of 1, 4 and 16
     fields.
==== ============================================ ======== ====================================== ========================

2 Coverage
==========

Every serious case is covered by a bench run, a script or a flow run. The
assertion on the residual-to-update delay is part of the RTL and is
exercised by every bench run. The floorplan check of the second outline
(R10) does not exist yet, because that outline is built only after the base
closes. The figures that R11, R13 and R14 rely on are measured in the runs
record.
