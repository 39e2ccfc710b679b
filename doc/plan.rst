.. ===========================================================================
.. plan.rst : design plan, floorplan and clocking
.. ===========================================================================

=========================
Hawkmoth-EC design plan
=========================

1 Design
========

Hawkmoth-EC is the echo canceller of an ATSC 8-VSB on-channel repeater. The
repeater retransmits on the channel it receives, and part of its transmit
signal leaks back into the receive antenna. The block estimates that leakage
path and subtracts a replica of it from every received sample. It is one flat
hard block in IHP SG13G2, clocked at 115 MHz, with 12 single-port SRAMs in an
L-shaped die. The first synthesis gave 38,637 standard cells against about
31,000 planned (section 13).

The RTL is frozen at commit 20e1295. A later change to it needs a reason
from a report, a review or a failing test, given in its commit and in the
runs record.

The design has two halves that share the clock and the registers. The
estimator runs once per start command. At each transmit field sync it
captures received samples, correlates them against the 704-symbol field-sync
pattern and accumulates a lag profile over several fields. A window search
over the profile then gives the bulk delay and the seed taps. The canceller
runs continuously. Ten FIR lanes of ten complex taps filter the delayed
transmit symbols, the sum is subtracted from each received sample, and an LMS
engine adapts one tap per cycle with the residual as its error.

The ports, the registers and all behaviour seen at them are defined in the
Hawkmoth-EC interface specification, which this plan does not repeat. The
parameter ``LANES`` sets the tap count W = 10 x ``LANES``. The RTL accepts 10
to 14 lanes and is built with 10 (W = 100), because every accepted count
exceeded the planned cells at the first synthesis and 10 comes nearest
(section 13). Figures below are for 10 lanes, and the 12 lanes of the first
plan are given where the difference matters.

The names in the following table are used unchanged by the RTL, the
constraints and the sign-off configurations.

============================== ==============================================
Item                           Name
============================== ==============================================
Top module, base outline       ``hawkmoth_ec``
Second outline                 ``hawkmoth_ec_narrow``
Core clock and reset           ``clk`` (115 MHz), ``rst_n``
Register clock and reset       ``reg_clk`` (25 MHz), ``reg_rst_n``
Modes                          ``func``, ``capture``, ``shift``
Size parameter                 ``LANES`` (10)
============================== ==============================================

2 Units and pipeline
====================

The top level holds the register port logic (``ec_reg_port``), the core
registers (``ec_csr``) and the two halves ``ec_canceller`` and
``ec_estimator``, which contain the units in the following table. Each unit
is one module in its own file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``ec_sram_512x32``,
``ec_sram_256x48``, ``ec_clock_gate``, ``ec_sync`` and ``ec_reset_sync``.

======================= ========== ===========================================
Unit                    Half       Function
======================= ========== ===========================================
``ec_rx_in``            canceller  Port register and transit register of
                                   received samples. Feeds the subtractor,
                                   and capture with the top 8 bits.
``ec_tx_in``            canceller  Port register of transmit symbols. Packs
                                   eight 3-bit codes into a delay-line word.
``ec_delay_line``       canceller  512x32 ring of 4,096 symbols, read at the
                                   bulk delay.
``ec_symbol_window``    canceller  W + 2 delayed symbols, one step a sample.
                                   Refilled one symbol a cycle at a load.
``ec_fir_lane``         canceller  One of ``LANES``. Ten working taps in flops
                                   (24-bit I and Q), a clock gate per tap,
                                   its own copy of the tap select, one
                                   product a cycle.
``ec_sum_tree``         canceller  Adds the lane products every cycle into
                                   one accumulator per component, in stages
                                   of at most three words. Two-entry
                                   estimate queue.
``ec_subtract``         canceller  Subtract-and-saturate register and output
                                   register.
``ec_lms``              canceller  Tap schedule and one tap update a cycle.
                                   Reads the tap through a ``LANES``:1 mux
                                   and writes it back over the tap-write bus.
``ec_tap_master``       canceller  256x48 tap store. Seeds, loads, snapshots
                                   and register access.
``ec_capture``          estimator  4,096 samples in four 512x32 banks, sample
                                   r at position r mod 4096. Writes back the
                                   last four samples when it re-arms.
``ec_sync_pattern``     estimator  The 704 pattern signs.
``ec_correlator``       estimator  Eight complex accumulators, eight lags a
                                   pass.
``ec_profile``          estimator  Read-modify-write of the lag profile in
                                   six 512x32 banks.
``ec_window_search``    estimator  Window energy, bulk delay and seed
                                   scaling.
``ec_control``          estimator  Estimate sequencer (interface
                                   specification, section 4.6).
======================= ========== ===========================================

Samples and symbols are paired by count as defined in the interface
specification, section 3.2. The block counts both streams from reset, and
each half keeps a pairing offset. The estimator latches its offset at
the first sync of an estimate, and the canceller copies it only when a tap
set is loaded. The symbol window steps one symbol per sample from the paired
index minus the bulk delay. Arrival order within a cycle therefore has no
effect on either half.

Capture writes every sample into position r mod 4096 while the estimator
waits for or captures a field. When it re-arms for the next field it also
writes back the four samples before the first new one, which it keeps in
flops. A field whose paired sample arrived up to four samples before its
sync symbol is therefore complete.

A received sample passes four registers from pin to pin: the port register
beside the notch, a transit register, the subtract-and-saturate register and
the output register beside the west edge. The estimate reaches the
subtractor from the queue and is not on this path.

3 Sample-slot schedule
======================

Samples arrive at least 10 cycles apart. Each accepted sample n opens a slot
of ten cycles that starts when its residual is registered. The LMS drives
the next tap select, and each lane loads it into its own select register, so
the lane multiplexers and products start from a register beside them. In
slot n every lane selects its taps 0 to 9 in turn and forms one product a
cycle for the estimate of sample n + 2. The sum tree adds the ten lane
products of each cycle into one accumulator per component. Meanwhile the LMS
reads the same selected tap of lane lambda(n) through the ``LANES``:1 mux and
writes the update back over the tap-write bus. The following table gives the
cycles relative to the cycle in which ``rx_valid`` of sample n is presented.

========== ================================== =================================
Cycle      Sample path                        Slot n
========== ================================== =================================
0          ``rx_valid`` presented
1          Port register, sample accepted
2          Transit register, est(n) read
           from the queue
3          Residual n registered              Tap 0 selected in every lane
4          ``out_valid`` presented            Tap 1 selected, product of tap 0
                                              registered
3 + k                                         Tap k selected (k = 0 to 9)
5 + k                                         Update of tap k written at the
                                              end of the cycle
7 + k                                         Product sum of tap k in the
                                              accumulator
14                                            Last LMS write of residual n
16                                            est(n + 2) written into the
                                              queue
20 or more Sample n + 2 presented
22 or more est(n + 2) read
========== ================================== =================================

The sum tree has three registered stages. The first adds the lane products
in threes, the second adds those partial sums in two groups, and the third
adds both groups to the accumulator, so no stage adds more than three words
at 10 to 14 lanes. The accumulator starts each slot at 2^13, the rounding
constant, and the queue takes the sum shifted right by 14.

The schedule gives the following figures.

* Latency. Counted from the cycle in which ``rx_valid`` is presented to the
  cycle in which ``out_valid`` is presented, four registers give 4 cycles,
  the limit in the interface specification, section 5.2. The register count
  is fixed, so long wires on this path are split only by the transit
  register.

* LMS delay. Tap 9 is selected in cycle 12. The tap read through the mux is
  registered in the next cycle, and the update with its saturating add and
  its write enable in the cycle after, so the last write is made at the end
  of cycle 14, 10 cycles after ``out_valid``, against the limit of 20. An
  assertion in the canceller checks the limit at every update in each bench
  run.

* Any gap. A slot lasts 10 cycles and samples come at least 10 cycles apart,
  so slots do not overlap and do not wait for the next sample. The LMS
  delay is therefore the same at any legal gap.

* Estimate in time. est(n + 2) is written into the queue at the end of cycle
  16 and is read no earlier than cycle 22, a margin of 5 cycles at the full
  sample rate.

* Queue depth. After a long gap, est(n + 1) and est(n + 2) both wait when
  sample n + 1 arrives, so the queue holds two entries. Sample n reads entry
  n mod 2.

* Tap age. Slot n reads tap k in cycle 3 + k, before residual n writes it at
  the end of cycle 5 + k, so est(n + 2) uses the taps after the residuals up
  to n - 1. This is the rule of the interface specification, section 5.1
  (residuals up to m - 3).

* Window length. In slot n the LMS uses the symbols aligned with sample n
  while the lanes form sample n + 2, so the window holds W + 2 = 102 symbols
  (122 for 12 lanes).

* Bulk-delay floor. The window cannot use a symbol before its delay-line
  word is written, which can be up to 7 symbols after it arrives. The
  estimate runs 2 samples ahead, and the canceller tolerates a symbol stream
  that lags by 4. These add to 13 symbols, and the floor of 16 leaves 3 for
  the window's read pipeline.

* Load. On acceptance the tap master reads W = 100 tap words in a burst and
  writes them into the lanes on consecutive cycles, about 103 cycles (143 for
  14 lanes). At sample r0 the window rewinds and refills with W + 2 = 102
  symbols from 13 or 14 delay-line words, one symbol a cycle, about 110
  cycles. The first new estimate, for sample r0 + 24, is formed in the slot
  of sample r0 + 22, so the load has at least 220 cycles. The LMS is held and
  the estimate is zero until then.

4 Estimator budget and scaling
==============================

4.1 Cycle budget
----------------

A field lasts 313 segments of 832 symbols. At the fastest sample rate of one
sample every 10 cycles this is 313 x 832 x 10 = 2,604,160 cycles, the time in
which each field's processing must complete. The following table gives the
work for the largest lag count (L = 3,072) at W = 100.

======================= ============== =======================================
Step                    Cycles         Basis
======================= ============== =======================================
Capture                 40,960         4,096 samples, 10 cycles each
Correlation             about 281,900  L / 8 = 384 passes of about 734 cycles
                                       (711 samples, the read pipeline and
                                       a drain of 19 cycles)
Search and seeds        about 7,100    6,012 profile reads, then 100 seeds of
                                       a read and an eight-step multiply
Last field, total       about 330,000
======================= ============== =======================================

The window search makes two profile reads per step, because the lag that
leaves the window often shares a bank with the lag that enters it. After
reading the first W lags it steps d from 17 to L - W (2,956 steps), which
gives 100 + 2 x 2,956 = 6,012 reads. Each earlier field needs only capture
and correlation, about 322,800 cycles. The last field takes 12.7% of the
field time, a margin of 7.9 times. The workload bench run prints the
measured figure as ``estimate_cycles``, which the runs record does not hold
yet.

4.2 Correlation width and profile shift
---------------------------------------

A captured sample is the top 8 bits of the received sample (-128 to 127). The
correlation of one field sums 704 products with signs of +1 and -1, so its
magnitude is at most 704 x 128 = 90,112. That is below 2^17 = 131,072, and
each component fits 18 bits in two's complement.

The profile holds 16 bits per component (at most 32,767). A shift of 2 brings
one field to at most 90,112 / 4 = 22,528, and the largest field count of 16
needs log2(16) = 4 more bits. The shift is therefore 2 + 4 = 6, as in the
interface specification, section 4.4. One field then adds at most 1,408 and
16 fields at most 22,528, which is 3.3 dB below the 16-bit limit. A full-scale
path cannot clip, and the saturation counter counts only profiles that the
register window has altered.

The correlation reads samples up to r_f + 3,071 + 703 = r_f + 3,774, which
leaves 321 of the 4,096 captured samples spare.

4.3 Seed scale
--------------

A path of gain g, in received LSBs per symbol level, is derived as follows.
The pattern is sent at levels of +5 and -5, and capture drops 2 bits, so each
product adds 5g / 4 and the correlation at the path's lag is

   C = 704 x 5 x g / 4 = 880 g

After F fields and the shift of 6, the profile holds F x C / 64. The canceller
forms its estimate as (sum of tap x level) / 2^14, so the tap for gain g is
g x 2^14. The seed, P x G(F) / 2^8, equals g x 2^14 when

   G(F) = 2^22 / (F x 704 x 5 / 2^8) = 305,040.29 / F

The interface specification, section 4.5, rounds this to
G(F) = round(305040 / F). The following table lists a few values.

============ ==========================
F            G(F)
============ ==========================
1            305,040
2            152,520
4            76,260
16           19,065
============ ==========================

The rounding error is at most 0.5 / 19,065, below 0.003%. Because G scales
with 1 / F, a full-scale path gives the same largest seed of 1,677,720 at
any field count (1,408 x 305,040 / 256 at F = 1, and 22,528 x 19,065 / 256
at F = 16). This is a fifth of the 24-bit limit of 8,388,607. A scale by a
fixed shift would instead grow the seed with F.

5 Memories
==========

The twelve macros are the kit's single-port SRAMs, listed in the following
table with their unit accesses.

============= =================================== ===== ======================================
Group         Macro                               Count Unit accesses
============= =================================== ===== ======================================
Capture       ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 4     One write per sample while capturing,
                                                        four write-backs at re-arming. One
                                                        read a cycle while a correlation pass
                                                        streams.
Lag profile   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 6     A read and a write per lag while
                                                        accumulating. Two reads per step
                                                        while searching.
Delay line    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1     One write per eight symbols, one read
                                                        per eight samples, 13 or 14 reads
                                                        during a window refill.
Tap master    ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 1     Bursts of W for seeds, loads and
                                                        snapshots.
============= =================================== ===== ======================================

The access budgets follow from the data rates.

* Capture holds 4,096 samples of 8-bit I and Q, two samples a word, in
  2,048 words. While capturing, a bank is written at most once every 10
  cycles. A correlation pass reads one sample a cycle for 711 cycles and
  leaves the banks free while its accumulators drain.

* The lag profile holds one 32-bit word per lag, 3,072 lags in six banks
  (bank = lag / 512). Accumulation costs 16 accesses per pass of about 734
  cycles. The search reads on most cycles for about 6,000 cycles.

* The delay line holds 4,096 symbols of 3 bits, eight to a word. The largest
  span in use is the bulk delay of 3,072 plus 102 window symbols, 7 symbols
  in the packing register and 4 of stream lag, 3,185 symbols in all, which
  leaves 911 spare.

* The tap master holds W = 100 taps of 48 bits (140 for 14 lanes) in 256
  words.

Register accesses to a memory are served in the cycles that its unit leaves
free, so each wait follows from the longest run of unit accesses. The
following table gives that run and its wait in core cycles from the RTL,
beside the worst wait that the bench measured at the register port for the
case (run 012, base level; the revision-2 and low-power levels gave the same
figures, apart from 13 for a snapshot with the LMS idle). None depends on
how many banks a group has, because capture and profile make at most one
access a cycle across all their banks.

============= ==================================== ====== ======== ====================
Group         Longest run of unit accesses         RTL    Bench    Bound (spec. 6.3)
============= ==================================== ====== ======== ====================
Capture       A correlation pass, 711 reads        711    691      1,000
Lag profile   A pass's drain, 8 lags read and      12     -        1,000
              written
Lag profile   Window search, held by ``read_hold`` 1      5        1,000
Delay line    A window refill during a load        14     1        W + 20
Delay line    A symbol write and a window read     2      -        12
Tap master    A load's burst of W reads            W      69       W + 20
Tap master    A snapshot, W writes                 W      18       one sweep
Tap master    A snapshot, then a load queued       2W     97       one sweep + W + 20
              behind it
Tap master    Seeds, then the estimate's load      2W     51       1,000 + W + 20
============= ==================================== ====== ======== ====================

The capture wait is the pass itself: the correlator reads one sample a cycle
for 711 cycles and leaves the banks free for 23 cycles while its
accumulators drain. The window search stops issuing reads while a register
access is pending (``read_hold``), so a profile access waits for the one
read already issued, where a bank shared by the leaving and entering lags
would otherwise be read for up to 824 cycles. A bench figure below the RTL's
shows how late in the run of unit accesses the access could arrive: a
register access that follows the command that starts a load or a snapshot
reaches the core about 30 cycles after it, and the refill is over by then.
The port figures include up to about six cycles of the handshake's jitter.
A dash marks a case that the bench does not drive on its own.

The following rules apply to all macros.

* Read data is registered at the macro's pin edge with no logic in between,
  and inputs are launched from registers beside the macro (section 12.2).

* The registers in front of a macro have no asynchronous reset, and the core
  reset reaches the logic that drives them only at an edge of ``clk``
  (section 7), so a reset cannot move a macro input between edges. The
  register that drives ``A_MEN`` is cleared by the core reset as data, so
  the macro is idle from the edge after the reset takes effect, while the
  reset spreads through its tree and the other input registers may take
  mixed values.

* The BIST inputs are tied off and ``A_DLY`` is tied to 1.

* Each unit works from any SRAM content, because gate-level runs start from
  random memories.

6 Clocks
========

The block has two functional clocks, listed in the following table. In the
test modes both come from their ports at 25 MHz.

=========== =========== ========== ==========================================
Clock       Frequency   Period     Drives
=========== =========== ========== ==========================================
``clk``     115 MHz     8.695 ns   Everything except the register port logic
``reg_clk`` 25 MHz      40 ns      Register port logic, asynchronous to clk
=========== =========== ========== ==========================================

Each working tap is written once per sweep of W cycles, so each has an
integrated clock gate (``sg13g2_slgcp_1`` through ``ec_clock_gate``), 100
gates at 10 lanes. One more gate clocks the symbol window, which shifts once
per sample. The enable of a tap gate is its write enable on the tap-write
bus, and the test enable of every gate is ``scan_en``. A tap gate drives 48
flops, and the fanout limit of 8 in the kit gives each gated net a subtree of
48 / 8 = 6 buffers. The subtrees are built in the tree step and balanced
against the ungated branches.

The macro clock pins are to be driven about 1 ns ahead of the registers
around them. The clock is taken from an earlier point of the tree after the
tree is built, and the offset is sized from the tap master (section 12.2).
The tree step is not part of the flow yet.

7 Resets
========

Both resets are active low and pass a two-stage synchronizer. The core reset
is asserted as well as released through its synchronizer, and the register
reset is asserted asynchronously. The following table lists the reset paths.

=================== ============ =================== ===========================
Source              Clock        Synchronizer        Clears
=================== ============ =================== ===========================
``rst_n``           ``clk``      ``ec_reset_sync``,  Canceller, estimator,
                                 both edges          core registers
``reg_rst_n``       ``reg_clk``  ``ec_reset_sync``   Port logic
``reg_rst_n``       ``clk``      ``ec_sync``         Core side of the
                                                     handshake, as a
                                                     synchronous clear
=================== ============ =================== ===========================

The core side of the handshake is the request synchronizer, the acknowledge
level, the access sequencer and the read-data register. It is cleared by
``reg_rst_n`` and not by ``rst_n``. Its synchronizer is a plain
``ec_sync``, because its output is used as a synchronous clear and must not
change between clock edges. A register reset lasts at least one ``reg_clk``
period (40 ns, 4.6 core cycles), which the two core stages always sample.
While the core is in reset the handshake is held, so a request waits and is
served after the core leaves reset.

The core reset's synchronizer takes ``rst_n`` into its first stage as data
(``ASYNC_ASSERT`` = 0), so the reset takes effect just after the second
rising edge of ``clk`` after ``rst_n`` falls, and ``rst_n`` must last two
``clk`` periods. Every register that it clears then changes only after an
edge, and so does every input of the registers in front of the macros. An
asynchronous assertion would clear the registers that drive those inputs
between two edges, inside the setup window of the next one, where a macro
could take a write that no unit made, or a write at an address mixed from
two. The reset tree then spreads the reset through the registers within
the cycle after that edge; its timing to the macro enable registers, which
take the reset as data (section 5), is an ordinary setup path, and its
recovery and removal are checked at every register.

The held request fields and the macro input registers have no asynchronous
reset. In the test modes ``scan_mode`` bypasses both ``ec_reset_sync``
instances, and the resets come straight from their ports.

8 Register crossing
===================

The register port uses a four-phase handshake. The port logic copies the
request fields into ``reg_clk`` registers without reset and raises a request
level. A two-stage ``ec_sync`` carries the level into the core, which then
copies the held fields, performs the access and holds the read data in a
core register. It raises an acknowledge level, which returns through a
two-stage synchronizer in ``reg_clk``. Both levels return to zero before the
next access.

The held fields are a qualified crossing. The core sees the request level
only after its second stage, which is at least one full core period after
the first stage could have sampled it. Fields that settle within one core
period (8.695 ns) are therefore stable when copied. The read data returns
the same way, behind two ``reg_clk`` stages. Both directions are bounded by
``set_max_delay -ignore_clock_latency`` of one core period, with no hold
check.

If the synchronized request falls while the core is busy on a memory, the
core completes the memory access, raises no acknowledge and takes the next
rising request as a new access. The outcome at the ports is given in the
interface specification, section 7.

9 Scan
======

Synthesis keeps plain flops. The floorplan step replaces each flop by its
scan flop on the same nets, and the chains are stitched by placed location
after the first global placement, before the timing-driven placement. The
three modes are ``func``, ``capture`` and ``shift``, and ``scan_mode`` is 1
in the last two. The following table lists the chains.

=========== =========== ================================================
Chains      Clock       Content
=========== =========== ================================================
0 to 6      ``clk``     Core registers, working taps included
7           ``reg_clk`` Register port logic
=========== =========== ================================================

The ``clk`` flops are split into seven vertical slabs of equal count, west
to east. Each chain runs south along one half of its slab and north along
the other, so both its ends lie at the north end, toward the scan pins.
Each chain holds registers of one clock only, so no chain needs a lockup
latch, and no chain ends on the first stage of a synchronizer. At the first
placement (run 002) the block held 9,339 scan flops, 4,800 of them working
taps, in core chains of 1,322 and 1,323 flops and a register chain of 79. A
load of a core chain takes about 53 us at 25 MHz. The SRAM arrays are not in
the chains and are reached through the register window.

10 Floorplan and pins
=====================

10.1 Outline
------------

The outline is an L. Its bounding box is 1.6 times as wide as tall, and the
north-east notch for the front end's ADC interface and AGC takes 30% of the
width and 40% of the height. The L therefore holds 1 - 0.3 x 0.4 = 88% of
the box.

Cells and macros fill 51% of the L. The plan estimated the cells at about
0.80 mm2 after the tree and repair, and the macros take
11 x 416.64 x 191.34 + 596.48 x 118.78 um2 = 0.948 mm2, 1.748 mm2 in all.
The sizes follow.

   L   = 1.748 / 0.51 = 3.427 mm2
   box = 3.427 / 0.88 = 3.894 mm2
   h   = sqrt(3.894 / 1.6) = 1,560 um
   w   = 1.6 x h = 2,496 um

The cells came out larger than estimated (section 13), so the box is sized
again from the routed blocks. Runs 004 to 006 routed 0.969 mm2 of cells
beside the 0.948 mm2 of macros, 1.917 mm2 in all. With rows 5.28 um inside
the vertical edges and 3.78 um inside the horizontal ones, a box 2,626 um
wide gives an L core of 3.756 mm2, and so 51.0%.

   h   = 2,626 / 1.6 = 1,641.25 um
   box = 2,626 x 1,641.25 um = 4.310 mm2 (at most 4.313 mm2 allowed)

The notch is 0.3 w by 0.4 h, 787.8 by 656.5 um, with its floor at
y = 984.75 um and its west wall at x = 1,838.2 um. The die is the L itself,
a six-corner polygon, so the notch holds no rows, grid or wires and its
walls are die edges that carry pins. Rows stop 5.28 um (11 sites) inside the
vertical edges and 3.78 um (one row) inside the horizontal ones.

The cells grew by about 4% from placement to routing in runs 004 to 006
(clock tree, hold buffers and timing repair), and the floorplan check
projects the placed block with that growth. It fails if the routed block
lies outside 51.0% +- 0.5, or the projection from placement outside
51.0% +- 1.5. At run 007 the placed base held 0.939 mm2 of cells and the
routed one 0.971 mm2, 51.08%.

10.2 Second outline
-------------------

The second outline, ``hawkmoth_ec_narrow``, gives up a full-height strip
on the west side and lays out the base's scan-inserted netlist again, as
its chains were stitched. The strip raises utilization from 51% to 55.5%,
so it takes 1 - 51 / 55.5 = 8.1% of the L core.

   strip width = 0.114 h = 187.1 um, cut on the site grid at 187.2 um
   second box  = 2,438.8 x 1,641.25 um = 4.003 mm2 (at most 4.007 mm2)

The cut is a whole number of sites (390), so rows, tracks, straps, macros
and the north, east and notch pins east of it keep their chip positions
exactly, and the block's origin moves 187.2 um east. The west pins keep
their order and layers and move in with the edge. The base floorplan keeps
the strip free of macros and of north pins, and places all macros at
x = 207.3 um or more, 20.1 um clear of the new west edge. Timing repair in
the second outline sizes and buffers but does not rebuild logic, so its
netlist stays the base's.

10.3 Macros
-----------

Every macro is placed unrotated, in R0 with its pins south or in MX with its
pins north. Its signal pins are on one long edge (Metal2), and its supply
pins are Metal4 stripes across the short side, which only horizontal Metal5
straps can cross (section 11). Macros in a row stand 40 um apart and about
10 um from the die edge. A macro whose pins face another macro or the die
edge has a channel of 110 um or more in front of them for its registers.
The floorplan script places the macros by group and bank on the site and
row grid, as the following table gives, with x from the west edge and y from
the south edge.

========================= ========================= ==================== ========= =========
Macros                    Place                     x (um)               y (um)    Pins face
========================= ========================= ==================== ========= =========
Profile 0, 1, 2           South row, west part      207.3, 664.3,        11.3      North
                                                    1,120.7
Capture 0                 South row, east end       1,733.2              11.3      North
Capture 1, 2, 3           East column of the        2,189.7              11.3,     North
                          south-east leg                                 336.4,
                                                                         661.5
Profile 3, 4, 5           North row of the west leg 207.3, 664.3,        1,440.2   South
                                                    1,200.9
Delay line                West of the notch wall,   1,342.0              1,009.3   South
                          above its inner corner
Tap master                Under the north row's     207.3                1,179.4   South
                          west end
========================= ========================= ==================== ========= =========

The rows and channels follow from the LEF sizes (512x32: 416.64 by 191.34
um, 256x48: 596.48 by 118.78 um). The table gives the base outline; in the
second outline every x is 187.2 um smaller.

* South row. Capture 0 stands 40 um west of the east column, so all four
  capture banks sit beside the correlator. This departs from the first
  table, which placed it against profile 2, and leaves 195.8 um of open
  rows between profile 2 and capture 0.

* East column. Three macros take 574.0 um of the 974.75 um between the edge
  margin and the notch floor, so each has a channel of 133.6 um in front of
  its pins, the last one up to the notch floor. The column ends 19.7 um
  inside the east edge.

* North row. Profile 3 and 4 stand 40 um apart. The north pin zone is the
  120 um between profile 4 and profile 5 (x = 1,080.9 to 1,200.9), and
  220.7 um remain before the notch wall.

* Channels of the north row. The top of the tap master is at 1,298.1, which
  leaves a channel of 142.1 um in front of profile 3 and 4 (140 um set). The
  top of the delay line is at 1,200.6, which leaves 239.6 um in front of
  profile 5.

* Delay line and tap master. Their pins face south into open core. The
  delay line ends 79.5 um west of the notch wall and stands 24.6 um above the
  notch floor. The gap to the wall was first 10 um, which jammed at the
  first placement, and then 40 um (run 002). At 40 um it was the most
  crowded place of the second outline's global route (run 007), since the
  wires between the west leg's north part and the south leg pass the
  macro's east side there. It is now 80 um and holds no cells. The tap
  master ends at x = 803.8, away from the output pins at mid-height.

Each macro has a hard keep-out of 10 um on every side. A gap narrower than
55 um (half a pin channel) to a neighbour or to the die edge is blocked
whole, so no cell is left in a sliver, and no rows lie under the macros and
their keep-outs. A soft keep-out of 30 um stands in front of each pin edge,
beyond the hard one. Global placement keeps cells out of it, and
legalization may use it. The placement density is 0.55. Both values came
from the first placement, where the trial route overflowed without them
(run 002).

10.4 Pins
---------

Pins are grouped by interface, each on the edge next to the logic that
serves it. Pins on the north edge and the notch floor alternate between
Metal2 and Metal4, and pins on the east and west edges use Metal3. Each pin
is 0.3 by 1.0 um and lies on the routing tracks. The following table gives
the pin groups as placed.

================= ===== ========================== ================== ============
Interface         Pins  Edge                       Span (um)          Layers
================= ===== ========================== ================== ============
Received samples  21    Notch floor, y = 997.5     x 1,911.8 to       Metal2,
                                                   2,112.0            Metal4
Transmit symbols  6     East, channel above        y 880.3 to 982.4   Metal3
                        capture 3
Cancelled samples 21    West, mid-height           y 731.2 to 931.1   Metal3
Register port     75    North pin zone             x 1,099.2 to       Metal2,
                                                   1,170.2            Metal4
Clocks, resets    4     North pin zone             x 1,097.3 and      Metal2,
                                                   1,098.2 (reg_clk,  Metal4
                                                   reg_rst_n),
                                                   1,171.2 and
                                                   1,172.2 (clk,
                                                   rst_n)
Scan              18    North pin zone             x 1,173.1 to       Metal2,
                                                   1,189.4            Metal4
================= ===== ========================== ================== ============

The north zone holds 97 pins at a pitch of 0.96 um, two tracks of 0.48 um,
in 92.2 um of its 120 um, and the flow stops if they do not fit 10 um clear
of both macros. Both inputs arrive at the north-east corner of the
south-east leg, where the port registers and the capture control sit. In
the second outline the north, east and notch pins keep their positions, and
the west pins move in with the edge and keep their order and layer.

10.5 Logic placement
--------------------

The logic follows the data flow. Region guides draw the port registers to
within 60 um of their pins: the received samples under the notch floor, the
transmit symbols into the top channel of the capture column and the output
registers into the west strip, from which they move in with the edge in the
second outline. The register port logic is guided below the north pin zone.
The core registers are left unguided, because guiding them there too put 185
tracks of overflow in front of the north row's pins (run 002). The lanes,
the sum tree and the LMS settle in the middle of the west leg, and the
correlator beside the capture banks. A trial global route after placement
checks the channels before any detailed route. At the first placement it had
no overflow, with 19.2% usage and at most 90% in one gcell beside the delay
line (run 002).

10.6 Spare cells
----------------

Spare gates let a fix found after the masks are made go in as a change of
metal and vias only. They stand in groups spread over the cell area of each
L, tied off, with open outputs, and named ``spare_NNN_KIND`` so that a query
finds them. The number of groups and their pitch follow from how far one
fix may route at the slow corner.

A fix puts a spare gate into a path. The path's driver then also drives the
wire out to the spare gate, and the spare gate drives the wire back to the
old load, each about as long as the distance d from the path to the group.
At the slow corner a ``sg13g2_nand2_1`` with a 0.174 ns input slew takes
0.0925 ns at 1 fF and 8.5 ns/pF above it, a like driver adds about
6.8 ns/pF, and the signal wire estimate is 0.173 fF/um. The fix therefore
adds about

   0.09 ns + (8.5 + 6.8) ns/pF x 0.173 fF/um x d = 0.09 ns + 2.65 ps/um x d

which reaches the worst setup slack of release 1.0 (+0.771 ns, the second
outline, run 008) at d = 257 um. With 15% kept back for the derates and the
slower slews of a long wire, a group must stand within 220 um of every
logic cell. A spare flop starts or ends new paths, which have the whole
period, so it may stand twice as far, within 440 um.

Diamonds of radius r (distances along the routing directions) round points
on alternate corners of a square grid of pitch r tile the plane, and each
group then serves 2r\ :sup:`2`. The groups stand on such a lattice of
200 um, which leaves 20 um for a group that moves off a macro, a halo or a
keep-out to the nearest free place within half the pitch. Free area that
the lattice leaves beyond 200 um gets further groups, each placed where it
covers most of what is left. Every other lattice point, a square grid of
400 um, holds a flop, and so do the further groups.

The following table gives a group. Common fixes need an inverting and a
non-inverting gate of each kind, a select, a parity and a buffer; the flop
is the design's own scan flop with reset, so that it can join a chain.

============ ==================== ===================== ================
Kind         Cell                 Inputs tied           Area (um2)
============ ==================== ===================== ================
``flop``     ``sg13g2_sdfrbpq_1`` D, SCD, SCE low;      63.50
                                  RESET_B high
``nand2``    ``sg13g2_nand2_1``   high                  7.26
``nor2``     ``sg13g2_nor2_1``    low                   7.26
``inv``      ``sg13g2_inv_1``     low                   5.44
``aoi21``    ``sg13g2_a21oi_1``   high                  9.07
``mux2``     ``sg13g2_mux2_1``    low                   18.14
``xor2``     ``sg13g2_xor2_1``    high, or low with     14.52
                                  the flop
``buf``      ``sg13g2_buf_1``     low, or low with the  7.26
                                  flop
``tie_hi``   ``sg13g2_tiehi``     (none)                7.26
``tie_lo0``  ``sg13g2_tielo``     (none)                7.26
``tie_lo1``  ``sg13g2_tielo``     (none), with the flop 7.26
============ ==================== ===================== ================

A group with its flop takes 154.3 um2 and one without 83.5 um2. Each tie
drives at most seven inputs, inside the kit's fanout limit of eight. The
tie nets are named ``spare_NNN_const_*``, since a net that shares a cell's
name cannot be read back by the sign-off tools.

The groups go in after the first placement and after the base writes the
scan netlist that the second outline reads, so neither that netlist nor the
chains hold them, and the base's chains stay as in release 1.0. They are
fixed in place and marked do-not-touch ahead of timing-driven placement, so
that placement moves the logic round them and repair, resizing and
buffering leave them alone. The spare flop hangs on ``clk``, so that the
clock tree reaches it and a fix needs no clock wire. Its output is open, so
it closes no path. The second outline places its own groups for its own
outline, and its frozen check names ``spare_*`` as the only exception.

The base holds 52 groups, 26 with a flop, and the second outline 48, 26
with a flop (run 009). At 6,180 um2 the spares take 0.63%
of the cell area, under the customary 1%, because the reach above sets
their number. Spare cells count in the utilization. The floorplan check
prints which cells it counts, and fails if a logic cell has no group
within 220 um or no flop within 440 um, if a spare input is not on its
group's ties, or if a spare output drives a net. It is seen to fail on a
layout with the groups of the south-west third taken out. The final stage
writes the list of spare cells with their masters and places
(``spares.rpt``, also among the views), for the metal-only change that
follows.

11 Power grid
=============

Signals route on Metal2 to Metal5. The grid has Metal1 rails along the rows,
vertical TopMetal1 straps over the whole L and horizontal Metal5 straps over
the macros only. The TopMetal1 straps are the block's supply pins (``VDD``
and ``VSS``), 2.2 um wide and 50.4 um apart for each net, with ``VDD`` 25.2
um east of each ``VSS`` strap. The rails reach them through via stacks.
TopMetal2 is left to the chip. The notch belongs to the chip too, so the
straps of the south-east leg stop 3.3 um short of the notch floor: built up
to it, they ended 1.32 um from it, where TopMetal1 needs 1.64 um (run 007).

Each macro has Metal4 supply stripes across its short side. ``VSS!`` runs the
full height, ``VDD!`` covers the 38.8 um next to the pin edge and
``VDDARRAY!`` the 145.9 um at the far edge. Rotated by 90 degrees, a macro
would turn these stripes parallel to the Metal5 straps, which could then not
reach them. The grid of each macro therefore places 5 um Metal5 straps by
query over the bands common to all stripes of a pin: one ``VDD`` strap in the
``VDD!`` band, one for each started 75 um of the ``VDDARRAY!`` band and a
``VSS`` strap between each pair. It does not rely on a strap pitch, which at
over 36 um could miss the ``VDD!`` band. Each strap connects down to the
stripes and up to TopMetal1, and ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

The plan had Metal5 straps over the whole block. Over the rows they would sit
on the via stacks from the rails to TopMetal1 and leave rails unconnected,
so Metal5 carries supply only over the macros. At the first placement the
floorplan check found all 36 macro supply pins reached and supply wires on
Metal1, Metal5 and TopMetal1 only (run 002).

The static drop limit is 3% per rail. At the typical supply of 1.20 V that is
36 mV on ``VDD`` and 36 mV on ``VSS``. The limit covers the chip's grid down
to the TopMetal1 pins and the block's grid below them together, since their
drops add. The block takes a share of 0.1% per rail (1.2 mV), counted from
the TopMetal1 pins, and the chip's grid takes the remaining 2.9% (34.8 mV).
The share covers the drop that the sign-off's static IR analysis measures on
the six levels that run 015 signed off, 0.045% to 0.070%, and the runs
record gives the figure of each level. Each level's sign-off configuration
limits the block's own drop to 3%, so the share is met by the measured
figures and not checked by that limit.

11.1 Decoupling
---------------

Decap cells of the kit hold the supply up at each clock edge, when the
cells draw their charge faster than the chip's supply can follow. They go
into the free rows after repair and antenna diodes and before detailed
routing, so that the router sees them, and plain fill takes what is left
after routing. Placed after routing, the kit's decap cells break its rule
M1.b.

On the workload the block draws 45.2 mW at the typical corner (run 008),
so it takes

   Q = 45.2 mW / (1.20 V x 115 MHz) = 0.328 nC

in each cycle. The cells are timed at the slow corner's 1.08 V, 10% under
nominal, and the static drop limit takes 3% of that. This plan allows the
dip at the cells' supply pins the remaining 7%, 84 mV, on the assumption
that the chip's grid keeps to its static share (section 11) and adds no dip
at the TopMetal1 straps. If the
whole charge of a cycle comes from capacitance inside the block before
the supply outside responds, the block needs

   C = Q / dV = 0.328 nC / 84 mV = 3.90 nF

The logic already gives some. Run 008 has 480 pF of wire and, from the
kit's Liberty, 440 pF of input pins at the typical corner, 920 pF of load
in all. Its switching power of 9.27 mW moves

   2 x 9.27 mW / ((1.20 V)^2 x 115 MHz) = 112 pF

a cycle, so about 12% of the load switches and 88% is idle at an edge. About half of an idle load couples the rails through the
gates that hold it, which gives 0.5 x 0.88 x 920 pF = 405 pF. This is an
estimate. The n-wells, the SRAMs' own capacitance and the grid add more,
and are left out, so the figure is low rather than high.

   decap = 3.90 nF - 0.41 nF = 3.5 nF

The kit gives no capacitance for its decap cells. Their transistors in
the kit's models (``make decap-capacitance``, an AC analysis in ngspice at
each corner) give 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4`` at the typical corner, 5% less at the slow one. The
decap step places up to 3,500 pF with these figures, about 100,000 cells
and 1.3 mm2, first where the drop map of the placed block sags most. The
cells of the ten worst setup paths of ``clk`` keep 5 um of free rows round
them, the width of a buffer, for a later fix that sizes or buffers them.
The route stage reports the logic, spare and decap share of each of those
paths' boxes, widened by 20 um, before and after the step
(``critical_density.rpt``). Decap and fill cells are physical only, and
neither the utilization nor the netlist counts them.

In the base the free rows take the full 3,500 pF. The second outline has
0.3 mm2 less of them, and placed as the base is they took 3,426 pF, 2.1%
short (run 009). In that run each outline draws 45.5 mW, 0.330 nC a
cycle, the decap cells' leakage included. The estimated dip is then
0.330 nC / (3.50 + 0.41) nF = 84.4 mV in the base, at the 84 mV allowed.

The decap cells are 4 and 7 sites wide, so a gap between two cells of 1
to 3, 5, 6, 9, 10, 13 or 17 sites keeps free sites that no decap cell
fits. In the second outline's low-power layout of run 015, fill cells of
1 and 2 sites alone held about 72,000 um2, more than the decap lacked. In
the second outline the route stage therefore moves each movable cell west
by its gap's remainder after repair, at most three sites (1.44 um), and
never into a blockage or across a region's edge, and after the decap step
it places the decap of each gap between two cells again, with as many
7-site cells as give the most capacitance, up to the target. The second
outline then takes 3,498 pF, 0.06% short, and its low-power level
3,485 pF.

12 Timing budget
================

12.1 Clocks and ports
---------------------

The core clock is timed at the slow corner (1.08 V, 125 C) with 260 ps of
setup and 50 ps of hold uncertainty and derates of 5%. Port budgets count
from the mean clock arrival at the registers, and each port is registered
next to its pin. The following table gives the budgets and what is left
inside the block.

================== ============= ========== ==========================
Interface          Outside       Period     Inside, before uncertainty
================== ============= ========== ==========================
Received samples   3.5 ns in     8.695 ns   5.195 ns
Transmit symbols   3.9 ns in     8.695 ns   4.795 ns
Cancelled samples  4.3 ns out    8.695 ns   4.395 ns
Register port      22 ns         40 ns      18 ns
================== ============= ========== ==========================

12.2 Macro paths
----------------

The slow clock-to-output of a 512-word read is 6.45 ns. Of the 8.695 ns
period this leaves 2.245 ns. The setup uncertainty takes 0.26 ns and the 5%
derate on the macro's delay 0.32 ns, which leaves about 1.66 ns for the wire
and the setup of the capturing register. The read data is therefore
registered at the pin edge. The early macro clock of about 1 ns adds its
offset to this budget and takes it from the paths into the macro, which
start from registers beside it.

Hold into the macros is 0.92 to 1.0 ns at the slow corner at real clock
slews, and 1.07 to 1.13 ns on the tap master's data. The early clock is sized
from the tap master, so with an offset of 1.0 ns the launching register's
clock-to-output and wire must add 1.13 + 0.10 - 1.0 = 0.23 ns for the hold
margin of 0.1 ns. That margin is to be reported for each macro input at the
slow and fast corners. With ideal clocks at the first placement, hold into
the macros was -0.50 ns (run 002), the gap that the early clock closes.

12.3 Crossings and long wires
-----------------------------

The register crossing and the reset inputs are bounded by one core period
(section 8). The long wires are register to register: the received sample
from the notch to the subtractor, the symbol window and the tap-write bus
that fan out to all lanes, the lane products that converge on the sum tree,
and the profile traffic from the south-east leg to the north row. The sample
path has only the transit register for this.

At the first placement (run 002, ideal clocks) the worst setup slack was
+0.101 ns, on the lane products fed by the shared LMS tap select, which spent
2.3 ns in buffering the select out to every lane. The capture and profile
read data had +0.58 and +0.69 ns and the sum tree +0.75 ns. Each lane now
loads its own copy of the select, and the sum tree adds at most three words a
stage (one stage more than placed in run 002). Runs 003 to 007 place and
route this RTL, and the runs record gives their slack.

13 Sizes
========

The first estimate was about 31,000 cells: 27,100 in the units and about
2,960 buffers on the wide nets below. The RTL at ``LANES`` = 10, the
smallest accepted value, synthesizes to 38,748 cells (flat netlist), and
the plan is corrected to that figure. The specification's size check
allows 1.5 times the planned 31,000, 46,500 cells. The following table
gives the estimate by unit beside the count of the RTL as frozen before
the mends of runs 013 and 014, from a synthesis that keeps the unit borders
(``make counts``), so its total exceeds the flat netlist.

==================================================== ======== ======== ===== ===============================
Plan group                                           Estimate Counted  Ratio Where the estimate was low
==================================================== ======== ======== ===== ===============================
Lanes                                                13,000   19,450   1.50  Tap select mux and products
LMS, symbol window, tree, subtractor, ports          3,800    6,881    1.81  Sum tree and LMS adders
Correlator, pattern, capture, profile, window search 6,500    9,226    1.42  Window search compares
Delay line, tap master control, sequencer            1,800    1,516    0.84
Registers, register port and crossing                2,000    1,982    0.99
Unit tops                                                     998
Total                                                27,100   40,053   1.48
==================================================== ======== ======== ===== ===============================

The estimate was low where the datapath is wide. A lane was estimated at
1,300 cells and counts 1,945: its ten 48-bit taps take 480 flops and ten
clock gates, its own copy of the tap select (four flops) drives a 10:1
multiplexer of 48 bits, and the two 24x4 products take several hundred
cells more. In the second group the sum tree (3,535 cells, ten words per
component in stages of at most three) and the LMS update (1,990 cells)
take most of the excess, and in the third the window search (3,819 cells).
The control units came out near or under their estimates. Twelve lanes
counted 43,112 cells at the first synthesis (run 001), so 10 lanes, the
smallest value that the specification accepts, comes nearest the
estimate.

After layout the base holds about 47,700 cells (runs 006 and 007): the
scan swap keeps the count, and design repair, port buffers, the clock
tree and hold buffers add about 9,000.

Buffers are counted apart, because the fanout limit of 8 binds three wide
nets. A fanout-8 tree over N sinks needs about N / 8 + N / 64 + ... = N / 7
buffers. The following table gives the estimate at 10 lanes.

=========================== =========== =======================================
Net                         Buffers     Basis
=========================== =========== =======================================
Gated clock subtrees        640         100 gates x 48 flops / 8, and 306
                                        window flops / 8
Tap-write bus               770         48 data bits, each to 100 taps, with
                                        13 + 2 + 1 buffers a bit
``scan_en``                 1,350       9,339 scan flops and 101 gates,
                                        divided by 7
Hold buffers, macro inputs  about 200   The rest of the allowance
Total                       about 2,960
=========================== =========== =======================================

At the first placement the design repair and the port buffers had already
added 7,614 cells, from 38,637 at synthesis to 46,251 (runs 001 and 002),
before any clock tree. The cells took 0.928 mm2, against the 0.80 mm2 that
section 10.1 first assumed after the tree.

14 Revision 2: metal-only fix 1
===============================

Revision 2 changes two points of the function (interface specification,
section 8) by a change of metal on the final databases of the revision-1
levels, in both outlines. The RTL, bench and flow build revision 1. The
change is kept as a patch of the RTL and a patch of the bench and its
reference model (``eco/``), which make applies to a copy under ``build/``.

14.1 Logic of the fix
---------------------

In the patched RTL the subtract stage gives the clamp of either component,
and the LMS joins its inverse to the input of the adapt enable, which loads
on the same sample step as the residual registers. No register is added.
The resynthesized copy, the residual registers that each gate feeds and a
simulation of the revision-1 netlist against the netlist of the RTL before
the last mends show which of its nets carry the terms that the fix needs.
Layout repair resizes, merges and rebuffers some of them, so the ECO
script takes the gates below by name and their nets by query:

* The inverted clamp of I is the output of a NOR gate (``_50240_``) of the
  saturation stage, and also an inverter of the OR gate after it
  (``_50241_``); the inverted clamp of Q is an inverter of an OR gate
  (``_50328_``). The script takes the first of these that is wired on
  Metal1 to Metal3.
* The adapt enable's D comes from an OR-AND-invert gate whose AND side
  holds the old value off a sample step, so on a step the new value is
  low when either input of its OR side is high. Where that D is wired on
  Metal1 to Metal3, either a multiplexer selects the old D or a tie low
  under the clamp on a step (from an AND-OR-invert gate of the inverted
  clamps and the inverted step), or a NOR takes the clamp on a step and
  the inverted old D. The third form leaves the D alone: a NAND of the
  inverted clamps gives either clamp, an AND-OR-invert gate with two
  inputs on it and the third on one input of the OR side gives their NOR,
  and the group's inverter, or its XOR with the other input moved to the
  tie high, gives the OR, which that input then takes. The NAND comes from
  the group nearest the clamps and the other two from the group nearest
  the enable's gate, and the form with the shortest path from the clamps
  to the enable is taken. The base outline takes the third form, one
  group and 137 um of path, and the narrow outline the multiplexer, 138 um
  of path.
* Address 0 is decoded by an inverter (``_30267_``), which drives one
  input of bit 0's NOR of read terms (``_30268_``), so bit 0 reads 1 on
  address 0. Bit 1's read data is set when its NOR of read terms
  (``_30351_``) is low. A multiplexer on the decode, or on the decode's
  inverse where the decode is wired above Metal3 (the narrow outline),
  passes one of bit 1's terms off address 0 and a tie high on address 0.
  Where both the decode and its inverse are wired above Metal3 (the
  narrow outline), the inverse is built again from the decode's terms,
  address bits 0 to 3 (the OR gate ``_30257_``), bit 4 and bits 5 to 7
  (the inputs of ``_30095_``), by a NOR of the first two and an
  AND-OR-invert gate of its output, the third and a tie low. Bit 0's NOR
  input takes a tie low where the decode may be rewired (the base
  outline); otherwise a second multiplexer passes that NOR's output off
  address 0 and a tie high on address 0.

The synthesis names stand in both outlines, since the second outline
reads the base's netlist. The fix uses the spare gates of the following
table.

==================== ===================================== ======================================
Outline              Clamp                                 ``ID``
==================== ===================================== ======================================
Base                 ``nand2``, ``aoi21``, ``xor2`` as an  ``mux2``, and the same group's tie low
                     inverter                              for bit 0
Narrow               ``aoi21``, ``mux2``                   ``nor2`` and ``aoi21`` for the decode's
                                                           inverse, two ``mux2``
==================== ===================================== ======================================

The scripts of the earlier recipe for the netlist before the capture mend
(runs 014 and 015) are kept in ``eco/retired/`` and are not built; they
run at commit d02613d as ``flow/scripts/eco.tcl`` and
``flow/scripts/eco_finish.tcl``.

The equivalence check of the routed netlist against the patched RTL runs
in the ECO stage, and sign-off proves the netlist against the patched
copy's synthesis and its RTL.

14.2 Spares and routing
-----------------------

The ECO script finds the spare gates by query: the free group nearest to
the pins that its gates join, by the sum of the distances. Of the clamp
inverters, the copies of the step and of the decode terms, and the three
inputs of the AND gate of bit 1, it takes only a net wired on Metal1 to
Metal3 alone, because every changed net is routed again from the start on
those layers, and it stops when a net that it must change is wired
higher. The spare pins were open when revision 1 was routed, so its
wiring runs over some of them. A group is taken only if each pin that the
fix uses, and each pin left on the tie nets that the used gates leave,
has a Metal2 track over it that is clear of other nets along the pin,
because the router reaches a Metal1 pin through a Via1 on such a track
and cannot move the held wiring. The tie nets are routed again once the
fix takes some of their loads.

The fix removes no filler and runs no detailed placement or filler step,
because the decap cells are fillers to those commands and cannot go back
after routing. The router moves neighbouring wires and keeps the old guides
when it routes on a routed database, so the changed nets are routed in a
scratch session from the patched DEF. Every other net is held there as
special wiring, shape by shape, with Metal3 as the top layer. Their wiring
is then spliced into the patched DEF.

The nets that the fix reroutes are counted in the following table. The
bound on ``nets_rerouted`` in each ECO configuration stays 23, above the
larger count, 21, which the narrow outline's fix takes.

===================================== ====== =========================================
Change                                Nets   Nets
===================================== ====== =========================================
Clamp, base                           8      Two inverted clamps and the enable's OR
                                             input, each with a pin more or less;
                                             three new nets; the group's tie high and
                                             the tie low that the XOR leaves
Clamp, narrow                         8      Two inverted clamps, the inverted step
                                             and the enable's old D; two new nets;
                                             the group's tie high and tie low
``ID`` bits 0 and 1, base             5      The decode and bit 1's term; one new
                                             net; the tie high and tie low of one
                                             group
``ID`` bits 0 and 1, narrow           13     The three terms of the decode, bit 0's
                                             NOR output and bit 1's term; four new
                                             nets; the tie high and tie low of two
                                             groups
Total                                 13, 21
===================================== ====== =========================================

The fix changes five masks: Metal1, Via1, Metal2, Via2 and Metal3. The
cells, fill and decap stay in their places, and the wires and vias from
Via3 upward stay as revision 1 has them.

14.3 Timing of the new paths
----------------------------

The clamp is among the latest signals of its cycle. The fix adds two or
three gates of drive strength 1 on its path, with the wires out to the
group and back, and no buffer can be added, so the path is read, not
estimated: setup at the slow corner on the extracted ECO route, and hold
at the fast corner. The first recipe of run 013, a NAND of the inverted
clamps into a multiplexer in the nearest group that the router could
reach, missed setup by 23 ps at sign-off in the narrow outline, where that
group stood 380 um off the path. The address path of ``ID`` has room
only while the decoder's gates drive short wires: with all four gates in
one group 1 mm from the bits 4 to 7 decode, that NOR of drive strength 1
took 3.45 ns and the path missed setup by 2.2 ns in the narrow outline
(run 014). Taken per gate, with a spare buffer beside that NOR, the path
still ran through four gates of drive strength 1 on long wires: the NOR
drove 86 fF out to the buffer 400 um away, the buffer 223 fF to the
decode NAND, and the NAND 111 fF on to bit 0's NAND, 6.0 ns from the NOR's
input, and it missed setup by 0.136 ns at sign-off, where the flow read
+0.430 ns (run 014). Inverting the term beside the NOR leaves the NOR a
short wire, and a spare that drives the long one, in the recipe above.
The fix of the capture mend's netlist puts at most two spare gates
between the address register and the read logic, beside their pins. In a
narrow layout of the mended netlist without the gap ends closed, the
enable's gate stood 300 um from the clamps with its D wired above Metal3,
and the third form's path missed setup by 0.071 ns at sign-off (run 016).
The flow's figures for the new paths of the layouts that are delivered
are given in the following table; sign-off's are in the runs record.

============== ======================= ======================= ================
Outline        Clamp path, setup       ``ID`` paths, setup     Hold, worst
============== ======================= ======================= ================
Base           +1.051 ns               +3.168 ns               +0.576 ns
Narrow         +1.372 ns               +1.605 ns               +0.437 ns
============== ======================= ======================= ================

14.4 Hand-off
-------------

The chip receives for each outline the final DEF, GDS and views of its ECO
level, which differ from revision 1 in the five masks of section 14.2
alone, so the chip's other masks, its abstract of the block and its pin
plan stay as they are. A host tells the revisions apart by the low byte
of ``ID``: 0x01 for revision 1 and 0x02 for revision 2.

15 Low-power netlist of revision 2
==================================

The next stepping of the chip is made on every layer, so the block can
take a new netlist. It keeps revision 2's function, registers and ``ID``
exactly, and draws at least 10% less power on the workload at the typical
corner than release 1.2 (45.5 mW), that is at most 40.9 mW in each
outline. Every other target stands. Release 1.1 and revision 2 stay as
they are, and their synthesized netlists stay identical byte for byte
(``make released-netlists``, run by ``make signoff``).

============================ =============================================== ====================================
Level                        Netlist                                         Outline, pins, grid, limits
============================ =============================================== ====================================
``hawkmoth_ec_lp``           revision 2's patched copy with the power patch  those of ``hawkmoth_ec``
                             (``power/rtl.patch``), synthesized with clock
                             gating
``hawkmoth_ec_narrow_lp``    the scan netlist of ``hawkmoth_ec_lp``          those of ``hawkmoth_ec_narrow``
============================ =============================================== ====================================

15.1 Where the power goes
-------------------------

Release 1.2's workload power in the base outline was split by group and by
unit from the sign-off power run of its release runs (instance power of
the routed netlist with the extracted parasitics and the workload's
activity at the typical corner), with ``scripts/power_breakdown.py``. The
groups are given in the following table.

================================= ======== ======
Group                             mW       Share
================================= ======== ======
Clock tree buffers, clock nets     9.25    20.3%
Clock gates (101, from the RTL)    0.18     0.4%
Registers                         27.69    60.9%
Combinational logic                4.69    10.3%
SRAMs                              3.57     7.9%
Leakage                            0.09     0.2%
Total                             45.47
================================= ======== ======

Of the registers' 27.19 mW of internal power, an estimated 11.0 mW is
taken at the clock pins with the data held, and 16.2 mW moves with the
data. The largest single item is the 4,800 tap flops of the lanes. Their
gates open a tap word at about 0.08 MHz, yet they take 5.7 mW, because
their data pins all hang on the 48-bit tap-write bus, which loaded a new
update in every cycle and toggled each pin at about 21 MHz. The units are
given in the following table (the clock column attributes each leaf
buffer to the flops that it drives, and is an estimate).

============================ ======= ========= ============= ======= ======= ======
Unit                         Clock   Registers Combinational SRAMs   Total   Flops
============================ ======= ========= ============= ======= ======= ======
Lanes (10)                   2.03    8.80      2.61          0       13.44   5,380
Capture                      0.96    2.03      0.12          3.07     6.18     444
Profile                      1.40    2.89      0.02          0.33     4.64     646
Window search                1.09    3.06      0.01          0        4.16     640
Correlator                   0.79    2.23      0.62          0        3.63     456
Sum tree                     0.90    2.56      0.12          0        3.58     505
LMS                          0.33    1.07      0.90          0        2.30     180
Registers (csr)              0.57    1.57      0.06          0        2.20     320
Tap master                   0.45    1.05      0.00          0.04     1.53     216
Others                       0.87    2.54      0.24          0.14     3.79   1,003
============================ ======= ========= ============= ======= ======= ======

15.2 Levers and the goal
------------------------

The goal needs 4.6 mW. Each lever was estimated from the breakdown before
any layout:

* Clock gating. 1,255 flops load through a hold form whose select is a
  load enable, with a mean duty of 0.087 on the workload. Gates in front
  of them would save about 2.5 mW of clock-pin power (estimate, less the
  gates' own clock energy), which is not enough alone. Groups of one to
  three bits add 0.02 mW for 40 more gates, and a minimum of eight bits
  loses 0.18 mW, so the minimum is four bits.
* A power patch of the RTL. The tap-write bus is read only in the cycle
  that writes a tap, so loading it only then takes most of the taps' 5.7
  mW of data-pin power (estimate). The LMS gains are read only by the
  update that follows them, and load only while updating.
* The clock tree, which the gates shorten behind them, and downsizing. No
  saving was counted for either, and neither is needed.

The gating and the patch together were estimated at 6 to 8 mW, so the
netlist uses both, and no cell is downsized for power (section 15.5).

15.3 Clock gating
-----------------

Synthesis infers a gate ``sg13g2_slgcp_1`` for each enable that at least
four register bits share, with at most eight bits behind one gate, which
is the fanout limit of the kit's cells, so that a gate drives its flops
without a tree. The cell stays barred in the released levels' synthesis.
The port registers next to the pins, the synchronizers and reset
synchronizers, and both sides of the register crossing
(``u_reg_port.held_*``, ``u_csr.ack_*``) are not gated. Every gate's
enable comes from registers of its own clock.

Synthesis keeps the multiplexer of an enable that lies on a path with a
timing exception, and it reads the ``scan_mode`` bypass of the reset
synchronizers as logic. The reset inputs' one-period maximum delay and
``scan_mode``'s arrival from ``reg_clk`` would place every enable that a
reset-cleared register drives on such a path, and only 41 bits got gates.
Synthesis therefore reads a copy of the constraints without those three
lines, in which the reset inputs are timed as inputs of ``clk`` with the
same one-period budget. Layout and sign-off read the whole file. The
netlist holds 186 inferred gates for 1,304 bits, beside the 101 gates of
the RTL.

Synthesis ties the inferred gates' test enable to a constant. The scan
step of the layout finds every clock gate by its cell and joins its test
enable to ``scan_en``, so that shift clocks every flop, and the floorplan
check fails on a gate whose test enable is elsewhere.

15.4 Power patch
----------------

The patch (``power/rtl.patch``) is applied after ``eco/rtl.patch`` to the
same copy and gives two registers of the LMS an enable:

* ``update_data`` loads only when ``read_write`` is set, the cycle whose
  tap write it carries on the next edge.
* ``gain_i`` and ``gain_q`` load only while ``updating``, the cycle before
  the update that reads them.

Both registers are read only in the cycle after their enable. The LMS's
own outputs do not all keep their values: ``write_data`` shows the held bus
in every cycle without a tap write, where revision 2 shows a newly computed
one, so the patch's header claims too much. No tap loads the bus in those
cycles, because a tap's enable follows ``write_lane``, which outside a load
is set only in the cycle after ``read_write``. The claim holds at the
canceller's outputs, cycle for cycle from reset, which the equivalence tool
proves in both directions (``make power-patch-proof``, run 012):

=============================== ============================ =============
Unit compared with revision 2   Verdict                      Time
=============================== ============================ =============
``ec_lms``                      not equal at ``write_data``  4 s
``ec_lms``, bus where a tap     equal, both directions       23 s
loads it
``ec_canceller``                equal, both directions       2,579 s
=============================== ============================ =============

A copy whose bus loads one cycle late is found not equal in the second
proof, and gives no answer in the canceller's within its budget of
1,800 s, since its first wrong tap write lies some 250 cycles after reset.
The bench passes on the patched copy, and the equivalence proof of
the gated netlist is made against it.

15.5 Layout
-----------

Each level is a drop-in for its revision-1 outline: the outline, macro
places, supply grid, pin places, layers and order, and the spare-group
rule are those of ``hawkmoth_ec`` and ``hawkmoth_ec_narrow``, and the pins
are compared with them. The netlist is smaller by the hold multiplexers
that the gates replace, so the utilization falls below the 51% and 55.5%
that sized these outlines. The outline is the chip's and the cells are not
padded, so the floorplan check reports the utilization of these levels
and does not hold it.

Every level, revision 1 included, keeps back 0.55 of Metal2's tracks,
since at 0.60 the first global route of each mended netlist left one edge
one track over near (1300, 1180) um. The lane taps at the tap master's
pins left three edges one track over with each of five layer adjustments,
so the second outline's low-power level places at a density of 0.50
instead of 0.55. Both levels of the second outline keep cells off a 40 um
band round the symbol delay line's north-west corner, where the wires
between the tap master and the logic south of the north row turn round
the macro. The first global route left one edge one track over there with
no band in both levels, in the low-power level also at the east end of a
30 um band. Both also close the ends of each narrow gap between macros
out to the halos, since repair placed a buffer in the 20 um gap between
two north-row macros, 366 um from any spare group.

The tree is built through the gates, each gate placed with its flops, and
timing is repaired as before, hold included. Cells are downsized only by
that repair. Power recovery with a setup margin of 0.85 ns at the tree
stage was tried, and took back every move, so no level downsizes for
power, and no path loses setup slack to it. A later metal-only fix on this
netlist keeps the reach of section 10.6 on every path whose slack is at
least 0.77 ns.

15.6 Decoupling
---------------

Gating lowers the average charge of a cycle but not the charge of the
cycle in which the per-sample gates open, and the power patch moves the
tap-write bus's switching into the cycle that writes a tap. The decap is
therefore not reduced: the base keeps 3,500 pF, and the second outline
fills every free row, which gives 3,485 pF with the gaps closed to decap
widths (section 11.1; 3,452 pF in run 011).

The heaviest cycle of a sample period was estimated from the workload's
activity in the sign-off power runs (``make heavy-cycle``). Each level's
power is split into what is spent in every cycle and what each clock gate
lets through when it opens, whose energy per opening is its power over
its opening rate. The heaviest cycle holds the first part, one cycle of
``reg_clk``, every gate that opens about once a sample or more, one tap
word (the LMS writes at most one a cycle), the tap-write bus into every
tap, and, as a bound, every rarely opening gate at once. The figures in
the following table are estimates at the typical corner, from run 011's
record run and release 1.2's release runs, with the dip taken as
Q / (C + 0.41 nF) as in section 11.1, for 3,500 pF in the base outlines
and 3,452 pF in the second low-power level.

========================== ================ ================ ================
Cycle                      Release 1.2 base Low-power base   Low-power narrow
========================== ================ ================ ================
Average                    0.330 nC, 84 mV  0.245 nC, 63 mV  0.249 nC, 64 mV
Heaviest                   0.352 nC, 90 mV  0.401 nC, 103 mV 0.410 nC, 106 mV
Heaviest, rare gates apart 0.352 nC, 90 mV  0.345 nC, 88 mV  0.350 nC, 91 mV
========================== ================ ================ ================

By the same estimate release 1.2's heaviest cycle already dipped 90 mV
against the 84 mV allowed, since section 11.1 sized the decap from the
average charge. The low-power netlist's heaviest cycle is about that of
release 1.2 once the rarely opening gates are taken apart, and 14% to 16%
above it if they all open together, which the estimate does not rule
out.
Meeting 84 mV in that cycle would take about 4.4 nF, more than the
second outline's free rows hold. The shortfall is listed as an open item,
and the dip is an estimate, since no dynamic drop analysis is made.

15.7 Checks
-----------

The bench is locked for this netlist, so the workload that gives the
activity is the one that release 1.2 was measured on. Every sign-off check
applies to both levels as to their outlines, with a goal of at most
40.9 mW on ``power_mw``, and the second level keeps its outline's frozen
relation to its base (logic and ports of the base's scan netlist). The
project's own checks run on the same layouts: the floorplan check with
the clock gates' test enables, the abstract, the reset X check on the
gated netlist with revision 2's ``ID``, and scan shift through every
chain. Sign-off's gating checks time every gate's enable at each corner.
