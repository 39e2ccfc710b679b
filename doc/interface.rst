.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the block boundary
.. ===========================================================================

=========================================
Hawkmoth-EC interface specification
=========================================

1 Overview
==========

Hawkmoth-EC removes the transmit antenna's leakage from the received samples
of an ATSC 8-VSB on-channel repeater. It receives complex samples from the
front end and the regenerated transmit symbols from the remodulator, and it
delivers cancelled samples to the demodulator four cycles after each received
sample. The core runs on ``clk`` at 115 MHz. A request and acknowledge
register port runs on its own clock ``reg_clk``.

This document defines everything that is visible at the ports and registers,
so that a testbench can be written from it alone. The parameter ``LANES``
(10 in this implementation) sets the number of complex taps,
``W = 10 * LANES``.

2 Ports
=======

Every input is sampled on the rising edge of its clock. Every output is
driven from a register. The ports are listed in the following table.

============== ===== ====== ======== =============================================
Port           Dir   Width  Clock    Function
============== ===== ====== ======== =============================================
clk            in    1      none     Core clock, 115 MHz
rst_n          in    1      async    Core reset, active low
reg_clk        in    1      none     Register clock, 25 MHz, asynchronous to clk
reg_rst_n      in    1      async    Register port reset, active low
rx_valid       in    1      clk      Received sample strobe
rx_i, rx_q     in    10     clk      Received sample, two's complement
tx_valid       in    1      clk      Transmit symbol strobe
tx_level       in    3      clk      Symbol level code
tx_sync        in    1      clk      First symbol of a field-sync segment
tx_parity      in    1      clk      Field parity of the field that tx_sync starts
out_valid      out   1      clk      Cancelled sample strobe
out_i, out_q   out   10     clk      Cancelled sample, two's complement
reg_req        in    1      reg_clk  Register request
reg_write      in    1      reg_clk  1 for a write, 0 for a read
reg_addr       in    8      reg_clk  Register word address
reg_wdata      in    32     reg_clk  Write data
reg_ack        out   1      reg_clk  Register acknowledge
reg_rdata      out   32     reg_clk  Read data, valid while reg_ack is high
scan_mode      in    1      none     Test mode, 0 in operation
scan_en        in    1      none     Scan shift enable, 0 in operation
scan_in        in    8      none     Scan chain inputs
scan_out       out   8      none     Scan chain outputs
============== ===== ====== ======== =============================================

``tx_sync`` and ``tx_parity`` are read only in a cycle with ``tx_valid``
high. ``tx_level`` code c stands for the level v(c) = 2c - 7, so codes 0 to 7
are the levels -7 to +7 in steps of 2.

The scan ports are part of the netlist from synthesis on. In the RTL,
``scan_out`` is driven low and the scan inputs are unused except for
``scan_mode``, which bypasses both reset synchronizers, and ``scan_en``, which
is the test enable of every clock gate.

3 Streams
=========

3.1 Sample and symbol indices
-----------------------------

A received sample is accepted in a cycle in which ``rx_valid`` is high, the
core is out of reset and at least 10 cycles have passed since the previous
accepted sample. The first sample after a core reset is always accepted. A
sample that comes fewer than 10 cycles after the previous accepted sample is
an early sample. It is dropped without an output, it does not count as a
sample, and it increments ``EARLY_COUNT`` and sets ``FLAGS.EARLY``.

A transmit symbol is accepted in every cycle in which ``tx_valid`` is high and
the core is out of reset. There is no minimum spacing for symbols.

Accepted samples are numbered r = 0, 1, 2 and so on from the end of a core
reset, and accepted symbols t = 0, 1, 2 likewise. Indices are kept modulo
4096 inside the block, and every index sum or difference below is taken
modulo 4096. s(t) is the level v(tx_level) of symbol t.

3.2 Pairing
-----------

Samples and symbols are paired by count, never by arrival order. When a
symbol with ``tx_sync`` high is accepted in cycle c, its paired sample is
sample number N(c), where N(c) is the number of samples accepted in cycles
before c. A sample accepted in cycle c itself is therefore the paired sample.
The pairing offset of that sync is ``offset = t_sync - N(c)``.

The estimator latches its offset at the first sync of each estimate
(register ``EST_OFFSET``) and uses it for every field of that estimate. The
canceller keeps its own offset, which is copied from the estimator's only when
a tap set is loaded (section 5.4), so that a new estimate never moves the
pairing under the running canceller. Both offsets are 0 after a core reset.
Sample r pairs with symbol r + offset.

A stream fault is a sample r that is accepted while the canceller is
cancelling (``STATUS.CAN_STATE`` = 2) and fewer than r + offset + 1 symbols
have been accepted in cycles up to and including its own. The symbol stream
leads by k symbols at sample r when r + offset + 1 + k symbols have been
accepted in those cycles. The block compares the number of symbols with
r + offset + 1 as a signed 12-bit difference, so a lead of up to 2047
symbols is no fault. A stream fault increments ``STREAM_FAULT_COUNT`` and
sets ``FLAGS.STREAM``.

The canceller tolerates a symbol stream that lags its paired samples by up
to four symbols, because the bulk delay is at least 16. It holds a lead of
up to the smaller of 2047 and 4087 - D - W symbols, where D is the bulk
delay of the tap set in use or being loaded: the delay line's 4096 symbols
less D, the window of W + 2 and a packing word of 7. That is 915 symbols
at D = 3072 and W = 100. A larger lead is forbidden input.
The estimates of samples after a larger lag are not specified, nor are the
taps adapted from them, until the next load. Neither are the estimates
that use symbols from before the first symbol accepted after a core reset,
which the delay line never held.

3.3 Field-sync pattern
----------------------

The correlator matches received samples against the 704 signs p(k) of the
field-sync pattern (ATSC A/53 Part 2, field sync). Each sign is +1 for a
binary 1 and -1 for a binary 0.

=========== ========== ==================================================
k           Length     Content
=========== ========== ==================================================
0 to 3      4          Segment sync, signs +1, -1, -1, +1
4 to 514    511        PN511 bits a(0) to a(510)
515 to 577  63         PN63 bits c(0) to c(62)
578 to 640  63         PN63 bits c(0) to c(62), inverted when parity is 1
641 to 703  63         PN63 bits c(0) to c(62)
=========== ========== ==================================================

The table above uses the two sequences defined here. PN511 starts with
a(0..8) = 0, 0, 0, 0, 0, 0, 0, 1, 0 and continues with a(n) = a(n-2) xor
a(n-3) xor a(n-5) xor a(n-6) xor a(n-8) xor a(n-9), the generator
x^9 + x^7 + x^6 + x^4 + x^3 + x + 1. PN63 starts with c(0..5) = 1, 1, 1, 0,
0, 1 and continues with c(n) = c(n-5) xor c(n-6), the generator x^6 + x + 1.
PN511 then begins 0000 0001 0111 1111 1100 1010 and PN63 begins
1110 0100 1011 0111, as the standard prints them. The parity is the
``tx_parity`` of the sync symbol that starts the field.

In the transmitted field-sync segment these signs are sent at levels of +5
and -5. The seed scale of section 4.5 assumes those levels.

4 Estimator
===========

4.1 Start and settings
----------------------

A write of ``CMD.START`` while the estimator is idle starts an estimate. The
lag count L and the field count F are copied at that moment into working
registers, so later writes of ``LAG_COUNT`` and ``FIELD_COUNT`` take effect at
the next start. The offset is latched later, at the first sync of the
estimate (section 4.2). A start while the estimator is
busy is ignored. ``CMD.ABORT`` returns the estimator to idle at once. It does
not affect the canceller or a load already under way.

L is clamped as follows. A value that is not a multiple of 8 is rounded down
to one. A value below ``L_MIN`` is raised to ``L_MIN``, the smallest multiple
of 8 at or above W + 16 (120 for 10 lanes). A value above 3072 is lowered to
3072. F is clamped to 1 to 16. A value changed at the start sets ``FLAGS.LAG_CLAMP`` or
``FLAGS.FIELD_CLAMP``. The working values are readable in ``EST_SETTINGS``.

4.2 Fields and capture
----------------------

An estimate takes F fields. After the start, each accepted sync symbol while
the estimator waits for a field starts that field. The first one also
latches the estimator's offset (section 3.2). Field f then captures the 4096
samples r_f to r_f + 4095, where r_f = t_sync - offset. The capture memory
holds sample r at position r mod 4096. Capture writes each sample into that
position as it arrives, and may write positions outside the field's samples
before r_f, which are overwritten before the field completes. When it starts
to wait for a field, capture also writes the four samples accepted before
the first one that it writes. A ``CMD.ABORT`` within four cycles of that
first write can leave some of them unwritten.

The field's correlation starts once sample r_f + 4095 is captured. A sync
symbol that arrives while a field is still being captured or correlated is
skipped. It increments ``SYNC_SKIP_COUNT`` and sets ``FLAGS.SYNC_SKIP``, and
the estimator takes the next sync after the field is done. A sync while the
estimator is idle, searching or seeding is ignored and not counted. The sync
symbols are not otherwise checked. The paired sample of a later field may
have been accepted up to four samples before its sync symbol, which the
capture unit still holds. A field's parity is the ``tx_parity`` of its own
sync.

The captured value of a sample is its top 8 bits, x(r) = rx >>> 2, for I
and Q separately. Capture writes only while the estimator waits for or
captures a field, so after an estimate the capture memory holds its last
field.

4.3 Correlation
---------------

For each lag l from 0 to L - 1, field f gives the complex correlation

   C(l) = sum over k = 0..703 of p(k) * x(r_f + l + k)

with 18-bit I and Q results (the magnitude cannot exceed 704 * 128).
The lag of a path is its delay in symbols from the transmitted symbol to the
received sample, counted through the pairing.

4.4 Lag profile
---------------

The profile holds one complex value P(l) per lag, with 16-bit I and Q. The
first field of an estimate writes P(l) = C(l) >>> 6. Every later field adds
C(l) >>> 6 to P(l), saturating each component to -32768 to 32767. A lag in
which either component saturates increments ``SAT_COUNT`` and sets
``FLAGS.PROFILE_SAT``. The shift by 6 is 2 plus log2 of the largest field
count, so a full-scale path over 16 fields does not clip. Lags from L to
3071 keep their old contents.

4.5 Window search and seeds
---------------------------

After the last field, the search computes the energy
e(l) = I(l)^2 + Q(l)^2 of every profile lag, and the window sums
S(d) = e(d) + e(d+1) + ... + e(d+W-1) for d from 16 to L - W. The bulk delay
D is the d with the largest S(d), the smallest d on a tie. D is shown in
``RESULT_DELAY`` and S(D) in ``RESULT_ENERGY``. Both change when the search
ends and keep their values until the next search ends.

The seeds are the taps for the window. Tap j, from 0 to W - 1, gets for I and
Q separately

   seed(j) = sat24((P(D + j) * G(F)) >>> 8)

where G(F) = round(305040 / F) and sat24 clamps to -2^23 to 2^23 - 1. A
seed tap in which either component saturates increments ``SAT_COUNT`` once
and sets ``FLAGS.SEED_SAT``.
G(F) divides the profile by the number of fields, so the seed of a path does
not depend on F. The constant 305040 is 2^22 / (704 * 5 / 256) rounded: a
path of gain g, in received LSBs per symbol level, correlates to
C = 704 * 5 * g / 4 at its lag and stores F * C / 64, and its tap is
g * 2^14.

The seeds are written to tap master addresses 0 to W - 1. The estimator then
requests a load with the delay D and its own offset, sets ``STATUS.DONE`` and
becomes idle.

4.6 Estimator state
-------------------

The estimator's state is shown in ``STATUS.EST_STATE`` with the codes in the
following table.

==== ============ =================================================
Code State        Meaning
==== ============ =================================================
0    idle         No estimate under way
1    capture      Waiting for a sync or capturing a field
2    correlate    Correlating a field
3    accumulate   Writing the last lags of a field into the profile
4    search       Window search
5    seed         Writing seeds into the tap master
==== ============ =================================================

5 Canceller
===========

5.1 Taps and estimate
---------------------

The canceller holds W complex working taps w(j) with 24-bit I and Q. Tap j
belongs to lane j / 10 as its tap j mod 10. With the canceller's offset o and
bulk delay D, the estimate of sample m is, for I and Q separately,

   E(m) = sum over j = 0..W-1 of w(j) * s(m + o - D - j)
   est(m) = (E(m) + 2^13) >>> 14

and the cancelled sample is

   out(m) = sat10(rx(m) - est(m))

where sat10 clamps to -512 to 511 and all arithmetic is exact. The taps used
for est(m) are those after every LMS update driven by the residuals of
samples up to m - 3 (section 5.3).

While the canceller is not loaded, while a load is under way (section 5.4) or
while ``CTRL.BYPASS`` is set, est(m) = 0 and out(m) = rx(m). After a core
reset the taps are zero and the canceller is not loaded.

5.2 Latency
-----------

Latency is counted from the cycle in which ``rx_valid`` is presented to the
cycle in which ``out_valid`` is presented. Every accepted sample gives exactly
one output 4 cycles later, in order. ``out_valid`` is high for one cycle per
output, and ``out_i`` and ``out_q`` hold their value until the next output.

5.3 LMS adaptation
------------------

The residual of sample n is out(n). While the canceller is loaded, each
accepted sample n has a lane number lambda(n), which is 0 for the first
sample after a load and counts up by 1 for every sample, wrapping from
LANES - 1 to 0. When ``CTRL.ADAPT`` is set and ``CTRL.BYPASS`` is clear, the
residual of sample n updates the ten taps of lane lambda(n). For
j = 10 * lambda(n) + k, k from 0 to 9, and for I and Q separately:

   g = res(n) * s(n + o - D - j)
   w(j) = sat24(w(j) + ((g * 2^14) >>> step))

``step`` is the working step size. It is copied from ``STEP`` at each
sample with lambda(n) = 0, and that sample's updates already use it, so a
new step takes effect at the next sweep boundary. The last update of residual n completes at most 20 cycles after
out(n) is presented at the port.

``CTRL.ADAPT`` and ``CTRL.BYPASS`` apply from a sample boundary. Because
they cross from the register clock, the first sample that a change applies
to is not specified within the duration of the register access. A host that
needs sample accuracy writes them while no samples arrive.

5.4 Loading a tap set
---------------------

A load switches in a new bulk delay, a new offset and the taps held at tap
master addresses 0 to W - 1, as one step. A load is requested by the
estimator at the end of an estimate, with its result, or by ``CMD.LOAD``,
with ``BULK_DELAY`` and the estimator's offset. ``BULK_DELAY`` is clamped to
16 to 3072, and a clamped value sets ``FLAGS.DELAY_CLAMP``. A ``CMD.LOAD``
that is ignored (section 6.3) sets no flag. The outcome of a load request
that meets another load or a snapshot is given in section 6.3.

Let r0 be the first sample accepted after the request reaches the canceller.
Samples r0 to r0 + 23 pass uncancelled and drive no update. Each increments
``UNCANCELLED_COUNT``, and no other sample does. From sample r0 + 24 on, the
canceller uses the new taps, delay and offset, lambda(r0 + 24) = 0, and the
taps have had no update yet. ``LOAD_SAMPLE`` shows r0 + 24 modulo 4096 and
``ACTIVE`` shows the delay and offset in use. Both change when the load
ends. A core reset unloads the canceller.

5.5 Snapshot
------------

``CMD.SNAPSHOT`` copies the W working taps, as they are when the copy is
made, to tap master addresses 0 to W - 1. A snapshot while the canceller is
not loaded copies the taps as they are (zero after a core reset). The copy runs between LMS updates. It takes about W cycles when
the LMS is idle and up to one sweep (LANES samples) while it adapts. Each tap is copied whole, but the taps may be
copied at different sweeps, so a host that needs one consistent set clears
``CTRL.ADAPT`` first. ``STATUS.BUSY_SNAP`` is set until the copy ends. A
snapshot request during a load, a snapshot or seeding is ignored.

5.6 Canceller state
-------------------

``STATUS.CAN_STATE`` is 0 when the canceller is not loaded, 1 during a load
and 2 when it is loaded and cancelling.

6 Registers
===========

6.1 Register port protocol
--------------------------

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
of them until ``reg_ack`` is high. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers
``reg_ack``. The host may raise ``reg_req`` again in the cycle after it sees
``reg_ack`` low. An access takes about 6 register cycles plus the time the
core needs to reach a memory.

The core performs each access once. Registers have no read side effects,
except that a read of ``MEM_DATA`` performs a memory read and advances
``MEM_ADDR``.

6.2 Register map
----------------

The registers are 32 bits wide. Unlisted addresses read as 0 and ignore
writes. Bits not listed read as 0. The register map is in the following
table.

======= ===================== ==== ========= ====================================
Address Name                  Type Reset     Content
======= ===================== ==== ========= ====================================
0x00    ID                    RO   see below {16'h4845, LANES[7:0], 8'h01};
                                             8'h02 in revision 2 (section 8)
0x01    CTRL                  RW   0         [0] ADAPT, [1] BYPASS
0x02    CMD                   WO   none      [0] START, [1] LOAD, [2] SNAPSHOT,
                                             [3] ABORT; reads 0
0x03    STATUS                RO   0         [2:0] EST_STATE, [5:4] CAN_STATE,
                                             [8] DONE, [9] BUSY_LOAD,
                                             [10] BUSY_SNAP
0x04    LAG_COUNT             RW   3072      [11:0]
0x05    FIELD_COUNT           RW   4         [4:0]
0x06    STEP                  RW   12        [4:0]
0x07    BULK_DELAY            RW   16        [11:0]
0x08    FLAGS                 W1C  0         [0] LAG_CLAMP, [1] FIELD_CLAMP,
                                             [2] DELAY_CLAMP, [3] PROFILE_SAT,
                                             [4] SEED_SAT, [5] STREAM,
                                             [6] EARLY, [7] SYNC_SKIP
0x09    EARLY_COUNT           WC   0         [15:0]
0x0A    UNCANCELLED_COUNT     WC   0         [15:0]
0x0B    STREAM_FAULT_COUNT    WC   0         [15:0]
0x0C    SAT_COUNT             WC   0         [15:0]
0x0D    SYNC_SKIP_COUNT       WC   0         [15:0]
0x0E    RESULT_DELAY          RO   0         [11:0]
0x0F    RESULT_ENERGY         RO   0         S(D)[39:8]
0x10    ACTIVE                RO   0         [11:0] delay, [27:16] offset
0x11    EST_OFFSET            RO   0         [11:0]
0x12    EST_SETTINGS          RO   0         [11:0] L, [20:16] F
0x13    LOAD_SAMPLE           RO   0         [11:0]
0x20    MEM_ADDR              RW   0         [8:0] word, [15:12] memory
0x21    MEM_DATA              RW   none      Memory data, section 6.4
0x22    MEM_DATA_HI           RW   0         [23:0] tap master Q half
======= ===================== ==== ========= ====================================

The types are RO (read only), RW (read and write), WO (write only), W1C
(write 1 to clear) and WC (a counter that any write clears). WC counters
count up to 65535 and stay there, and reading them has no effect. A count
and a clear in the same cycle leave 0. In ``FLAGS`` a
write of 1 clears a bit, and a set and a clear in the same cycle leave it
set. ``STATUS.DONE`` is set when an estimate's load request is made and
cleared by the next start. ``STATUS.BUSY_LOAD`` is set from the cycle a
load is accepted until sample r0 + 23 has passed (section 5.4), and a load
requested after that is a new load. ``STATUS.BUSY_SNAP`` is set while a
snapshot runs. ``CMD`` bits may be combined.
ABORT is taken first, then START, then LOAD and SNAPSHOT, so START with
ABORT restarts an estimate. LOAD with SNAPSHOT in one write loads, and the
snapshot is ignored.

A core reset returns every register to its reset value. It does not
clear the memories, whose contents stay as they were.

6.3 Outcomes of requests that meet
----------------------------------

The following table gives the outcome wherever two requests can meet on one
resource.

=================================================== =========================================================
Case                                                Outcome
=================================================== =========================================================
``rx_valid`` and ``tx_valid`` in one cycle          Both accepted. A sync symbol in that cycle pairs with
                                                    that cycle's sample (section 3.2).
Sample fewer than 10 cycles after the last          Dropped and counted (section 3.1).
Register access to a memory that a unit is using    The unit goes first. The access is served in the first
                                                    cycle in which the unit does not use that memory. Its
                                                    wait is at most 1,000 cycles while the estimator runs,
                                                    W + 20 cycles during a load, one sweep of LANES samples
                                                    during a snapshot and 12 cycles otherwise (see below).
Register read of a memory word that a unit writes   Returns the word as it is in the cycle the read is
                                                    served, which is either side of the unit's write.
Register write of a memory word that a unit uses    The write is performed whole, and the unit sees either
                                                    the old or the new word. Writes to the capture or
                                                    profile memory during an estimate, or to the tap master
                                                    during seeding or a load, can change its result.
Seeding against a snapshot                          A snapshot requested during seeding is ignored. Seeding
                                                    that starts during a snapshot waits until it ends, so
                                                    the seeds are written last. When a load waits for the
                                                    same snapshot, the load reads the tap master first,
                                                    and the seeds are written after it.
Load against a snapshot                             A load requested during a snapshot starts when the
                                                    snapshot ends. A second ``CMD.LOAD`` while one waits
                                                    is ignored. A snapshot requested during a load is
                                                    ignored.
Load against a load                                 ``CMD.LOAD`` during a load is ignored. The estimator
                                                    holds its end-of-estimate load until the running load,
                                                    or a load waiting for a snapshot, has ended, so an
                                                    estimate is never lost.
``CMD.LOAD`` during seeding                         Ignored, so a half-written seed set is never loaded.
Write of LAG_COUNT or FIELD_COUNT while estimating  Takes effect at the next start.
Write of BULK_DELAY while cancelling                Takes effect at the next ``CMD.LOAD``.
Write of STEP while adapting                        Takes effect at the next sweep boundary (section 5.3).
START while the estimator is busy                   Ignored.
A second estimate while the canceller runs          The canceller keeps its taps, delay and offset until the
                                                    estimate's load (section 3.2).
=================================================== =========================================================

The wait of a memory access is counted in core cycles at the register port.
The count starts at the first rising edge of ``clk`` after the rising edge of
``reg_clk`` that samples ``reg_req`` high, and ends at the rising edge of
``reg_clk`` that samples ``reg_ack`` high. The wait is that count less the
least count of an access to the same memory that meets none of the
activities below. It includes the jitter of the handshake's two crossings,
up to one ``reg_clk`` period and one ``clk`` period. A sweep of LANES
samples is counted as LANES times the longest gap between samples during
the wait, and at least 10 * LANES cycles.

Each bound covers the memories that its activity uses. An estimate uses the
capture and profile memories, and the tap master while it writes seeds. A
load uses the tap master and the delay line, whose window it refills. A
snapshot uses the tap master. The delay line is also written every eighth
symbol and read every eighth sample, which the bound of 12 cycles covers. An
access that meets several activities in turn waits at most the sum of their
bounds.

6.4 Memory window
-----------------

``MEM_ADDR`` selects a memory and a word. A read of ``MEM_DATA`` reads that
word, and a write of ``MEM_DATA`` writes it. Either then advances the word
address by one, wrapping from 511 to 0. The memories are listed in the
following table.

======== ================= ====== ===========================================
Memory   Content           Words  Word layout
======== ================= ====== ===========================================
0 to 3   Capture bank 0-3  512    Position p = 1024 * bank + 2 * word + h,
                                  h = 0 in [15:0] and 1 in [31:16];
                                  I in the low byte, Q in the high byte
4 to 9   Profile bank 0-5  512    Lag l = 512 * (memory - 4) + word,
                                  I in [15:0], Q in [31:16]
10       Delay line        512    Symbol t with t mod 4096 = 8 * word + i
                                  holds its code in [3i+2:3i], [31:24] are 0
11       Tap master        256    Tap I in [23:0] of MEM_DATA,
                                  Q in MEM_DATA_HI[23:0]
======== ================= ====== ===========================================

For the tap master, a read of ``MEM_DATA`` returns the I half
sign-extended to 32 bits and loads the Q half into ``MEM_DATA_HI``. A write
of ``MEM_DATA`` writes {``MEM_DATA_HI[23:0]``, ``reg_wdata[23:0]``}, so the
host writes ``MEM_DATA_HI`` first. A read of another memory leaves
``MEM_DATA_HI`` unchanged. Bits [31:24] of a delay-line word are written as
0 whatever the write data holds. A word address of 256 or more in the tap
master, and any memory number above 11, reads 0 and ignores writes. A read
of such a tap master word sets ``MEM_DATA_HI`` to 0.

7 Resets
========

Both resets are active low. The core reset (``rst_n``) is asserted and
released through a two-stage synchronizer in ``clk``, so it takes effect at
the second rising edge of ``clk`` after ``rst_n`` falls. It must last at
least two periods of ``clk``. The register reset (``reg_rst_n``) is asserted
asynchronously and released through a two-stage synchronizer in
``reg_clk``, and must last at least one period of ``reg_clk``. Both clocks
must run while the resets are asserted, at power-up too, because the core
reset is taken at edges of ``clk`` and the core side of the register
handshake is cleared synchronously.

A core reset alone clears the canceller, the estimator and the registers.
From the edge at which it takes effect until its release has passed the
synchronizer, samples and symbols are ignored and ``out_valid`` is low. An
SRAM access that the block registered up to that edge completes whole, and
no SRAM is accessed after it until the release, so no memory word changes
otherwise. A register access that arrives then, or is in flight, is
acknowledged only after the core leaves reset and is then performed on the
registers' reset values. An acknowledge that was already crossing to the
register clock completes with its data.

A register reset alone (``reg_rst_n``) lowers ``reg_ack`` and drops the access
in flight on the port side. If the core has already started a memory access
for it, the core completes that access but raises no acknowledge, and it
takes the next rising request as a new access. The core side of the
handshake sees the register reset through a synchronizer in the core clock,
as a synchronous clear, so an access is performed whole or not at all.

After either reset the host rewrites ``MEM_ADDR`` before it uses
``MEM_DATA``, because a dropped or repeated memory access may or may not
have advanced it.

After either reset ends, the block accepts a sample, a symbol or a register
request in the first cycle after the synchronizer releases. The release
takes two to three cycles of the reset's own clock from the rising edge of
the reset.

8 Revisions
===========

The block is delivered as six levels in two revisions and two outlines,
listed in the following table. Every level behaves as this document
specifies, with the field-sync pattern of section 3.3, the stream faults
of section 3.2, the capture write-back of section 4.2, the flags and
outcomes of loads, seeding and snapshots of sections 5.4, 6.2 and 6.3,
and the core reset of section 7.

=========================== ======== ======== ===============================
Level                       Revision Outline  Netlist
=========================== ======== ======== ===============================
``hawkmoth_ec``             1        Base     Synthesized from the RTL
``hawkmoth_ec_narrow``      1        Narrow   That of ``hawkmoth_ec``
``hawkmoth_ec_eco1``        2        Base     ``hawkmoth_ec``'s, changed in
                                              metal
``hawkmoth_ec_narrow_eco1`` 2        Narrow   ``hawkmoth_ec_narrow``'s,
                                              changed in metal
``hawkmoth_ec_lp``          2        Base     Low-power synthesis
``hawkmoth_ec_narrow_lp``   2        Narrow   That of ``hawkmoth_ec_lp``
=========================== ======== ======== ===============================

Revision 2 is a change of metal on revision 1's layout, and the low-power
levels are a new synthesis of it with clock gates, of the same function.
It differs from revision 1 in the two points of the following table, and
in nothing else that this document specifies.

======== ============ ========================================================
Revision ``ID``       LMS update from a clamped residual
======== ============ ========================================================
1        0x48450A01   Made as for any residual (section 5.3)
2        0x48450A02   None: the ten taps of lane lambda(n) keep their values
======== ============ ========================================================

``ID`` reads {16'h4845, ``LANES``\ [7:0], 8'h02} in revision 2, so its low
byte tells a host which revision it drives.

In revision 2, residual n drives no tap update when sat10 clamps the I or
the Q component of out(n), that is when rx(m) - est(m) lies outside -512
to 511 for either component. A clamped residual carries the clamp's error
rather than the echo's, and during a burst of strong interference updates
from it would drive the taps away from the echo path. Such a sample still
counts in lambda, so the next sample takes the next lane. A clamped sample
with lambda(n) = 0 still copies ``STEP`` into the working step. The
cancelled output, the latency of section 5.2 and the bound of 20 cycles on
the last update are those of revision 1. Residuals that are not clamped
update the taps exactly as section 5.3 specifies, with ``CTRL.ADAPT`` and
``CTRL.BYPASS`` applied from a sample boundary as before.
