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
hard block in IHP SG13G2, clocked at 115 MHz, with about 31,000 standard cells
and 12 single-port SRAMs in an L-shaped outline.

The design has two halves that share the clock and the registers. The
estimator runs once per start command. At each transmit field sync it
captures received samples, correlates them against the 704-symbol field-sync
pattern and accumulates a lag profile over several fields. A window search
over the profile then gives the bulk delay and the seed taps. The canceller
runs continuously. Twelve FIR lanes of ten complex taps filter the delayed
transmit symbols, the sum is subtracted from each received sample, and an LMS
engine adapts one tap per cycle with the residual as its error.

The ports, the registers and all behaviour seen at them are defined in the
Hawkmoth-EC interface specification, which this plan does not repeat. The
parameter ``LANES`` (planned 12, accepted 10 to 14) sets the tap count
W = 10 x ``LANES``. Figures below are for 12 lanes unless stated.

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
Size parameter                 ``LANES``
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
``ec_rx_in``            canceller  Port register of received samples. Feeds
                                   the subtractor, and capture with the top
                                   8 bits.
``ec_tx_in``            canceller  Port register of transmit symbols. Packs
                                   eight 3-bit codes into a delay-line word.
``ec_delay_line``       canceller  512x32 ring of 4,096 symbols, read at the
                                   bulk delay.
``ec_symbol_window``    canceller  W + 2 delayed symbols, one step a sample.
``ec_fir_lane``         canceller  One of ``LANES``. Ten working taps in flops
                                   (24-bit I and Q), a clock gate per tap,
                                   one product a cycle, one sum a sample.
``ec_sum_tree``         canceller  Two-stage adder tree of the lane sums and
                                   a two-entry estimate queue.
``ec_subtract``         canceller  Subtract-and-saturate register.
``ec_lms``              canceller  One tap update a cycle. Reads the tap
                                   through a ``LANES``:1 mux and writes it
                                   back over the broadcast tap-write bus.
``ec_tap_master``       canceller  256x48 tap store. Seeds, loads, snapshots
                                   and register access.
``ec_capture``          estimator  4,096 samples in four 512x32 banks from
                                   the sample paired with each field's sync.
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
set is loaded. Capture starts at the sample paired with each field's sync
symbol, and the symbol window steps one symbol per sample from the paired
index minus the bulk delay. Arrival order within a cycle therefore has no
effect on either half.

A received sample passes four registers from pin to pin: the port register
beside the notch, a transit register, the subtract-and-saturate register and
the output register beside the west edge. The estimate reaches the
subtractor from the queue and is not on this path.

3 Sample-slot schedule
======================

Samples arrive at least 10 cycles apart. Each accepted sample n opens a slot
of ten cycles that starts when its residual is registered. In slot n each
lane selects its taps 0 to 9 in turn and accumulates the estimate of sample
n + 2, while the LMS reads the same selected taps of lane lambda(n) through
the ``LANES``:1 mux and writes the updates back over the tap-write bus. The
following table gives the cycles relative to the cycle in which
``rx_valid`` of sample n is presented.

========== ================================== =================================
Cycle      Sample path                        Slot n
========== ================================== =================================
0          ``rx_valid`` presented
1          Port register
2          Transit register, est(n) popped
3          Residual n registered              Tap 0 selected
4          ``out_valid`` presented            Tap 1 selected
3 + k                                         Tap k selected (k = 0 to 9)
about 15                                      Last LMS write of residual n
about 16                                      est(n + 2) pushed into the queue
20 or more Sample n + 2 presented
22 or more est(n + 2) popped
========== ================================== =================================

The schedule gives the following figures.

* Latency. Counted from the cycle in which ``rx_valid`` is presented to the
  cycle in which ``out_valid`` is presented, four registers give 4 cycles,
  the limit in the interface specification, section 5.2. The register count
  is fixed, so long wires on this path are split only by the transit
  register.

* LMS delay. Tap 9 is selected in cycle 12, and the update pipeline behind
  the select (mux, multiply and saturating add, broadcast write) takes about
  three cycles, so the last write lands in about cycle 15. That is about 11
  cycles after ``out_valid``, against the limit of 20. The pipeline depth is
  an estimate until the RTL exists, and an assertion in the RTL checks the
  limit in each bench run.

* Any gap. A slot lasts 10 cycles and samples come at least 10 cycles apart,
  so slots do not overlap and do not wait for the next sample. The LMS
  delay is therefore the same at any legal gap.

* Estimate in time. est(n + 2) is pushed in about cycle 16 and is needed
  no earlier than cycle 22, a margin of about 6 cycles at the full sample
  rate.

* Queue depth. After a long gap, est(n + 1) and est(n + 2) both wait when
  sample n + 1 arrives, so the queue holds two entries. Each ``rx_valid``
  pops the entry of its sample.

* Tap age. Slot n reads each tap before residual n updates it, so est(n + 2)
  uses the taps after the residuals up to n - 1. This is the rule of the
  interface specification, section 5.1 (residuals up to m - 3).

* Window length. In slot n the LMS uses the symbols aligned with sample n
  while the lanes form sample n + 2, so the window holds W + 2 = 122
  symbols.

* Bulk-delay floor. The window cannot use a symbol before its delay-line
  word is written, which can be up to 7 symbols after it arrives. The
  estimate runs 2 samples ahead, and the canceller tolerates a symbol stream
  that lags by 4. These add to 13 symbols, and the floor of 16 leaves 3 for
  the window's read pipeline.

* Load. A load reads W = 120 tap words from the tap master and refills the
  window with ceil(122 / 8) = 16 delay-line words, 136 cycles in all (158 for
  14 lanes). The first new estimate, for sample r0 + 24, is formed in the slot
  of sample r0 + 22, so the load has at least 220 cycles. The LMS is held and
  the estimate is zero until then.

4 Estimator budget and scaling
==============================

4.1 Cycle budget
----------------

A field lasts 313 segments of 832 symbols. At the fastest sample rate of one
sample every 10 cycles this is 313 x 832 x 10 = 2,604,160 cycles, the time in
which each field's processing must complete. The following table gives the
work for the largest lag count (L = 3,072).

======================= ============== =======================================
Step                    Cycles         Basis
======================= ============== =======================================
Capture                 40,960         4,096 samples, 10 cycles each
Correlation             276,480        L / 8 = 384 passes of about 720 cycles
                                       (711 samples and the pass pipeline)
Search and seeds        about 6,500    5,994 profile reads, 120 seed writes
                                       and the pipeline
Last field, total       about 323,940
======================= ============== =======================================

The window search makes two profile reads per step, because the lag that
leaves the window often shares a bank with the lag that enters it. It steps d
from 16 to L - W (2,937 steps) after reading the first W lags, which gives
2 x 2,937 + 120 = 5,994 reads. Each earlier field needs only capture and
correlation, 317,440 cycles. The last field takes 12.4% of the field time, a
margin of 8.0 times. The measured figure is the ``estimate_cycles`` figure of
the workload run, given in the runs record.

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
Capture       ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 4     One write per sample while capturing.
                                                        One read a cycle while a correlation
                                                        pass streams.
Lag profile   ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 6     A read and a write per lag while
                                                        accumulating. Two reads per step
                                                        while searching.
Delay line    ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 1     One write per eight symbols, one read
                                                        per eight samples, 16 reads in a row
                                                        during a load.
Tap master    ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 1     Bursts of W for seeds, loads and
                                                        snapshots.
============= =================================== ===== ======================================

The access budgets follow from the data rates.

* Capture holds 4,096 samples of 8-bit I and Q, two samples a word, in
  2,048 words. While capturing, a bank is written at most once every 10
  cycles. A correlation pass reads one sample a cycle for 711 cycles and
  leaves the banks free while its accumulators drain.

* The lag profile holds one 32-bit word per lag, 3,072 lags in six banks
  (bank = lag / 512). Accumulation costs 16 accesses per pass of about 720
  cycles. The search reads on most cycles for about 6,000 cycles.

* The delay line holds 4,096 symbols of 3 bits, eight to a word. The largest
  span in use is the bulk delay of 3,072 plus 122 window symbols, 7 symbols
  in the packing register and 4 of stream lag, 3,205 symbols in all, which
  leaves 891 spare.

* The tap master holds W = 120 taps of 48 bits (140 for 14 lanes) in 256
  words.

Register accesses to a memory are served in the cycles that its unit leaves
free. An access to capture waits at most one pass, about 720 cycles. In the
search, when the leaving and entering lags share a bank, that bank is read on
each cycle for up to 512 - W = 392 steps, or 784 cycles (824 for 10 lanes).
Both keep the bound of 1,000 cycles in the interface specification, section
6.3. A load or a snapshot holds the tap
master for about W cycles.

The following rules apply to all macros.

* Read data is registered at the macro's pin edge with no logic in between,
  and inputs are launched from registers beside the macro (section 12.2).

* Registers that drive ``A_MEN`` or ``A_WEN`` have no asynchronous reset, so
  a reset cannot move an enable inside the macro's setup and hold window.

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
integrated clock gate (``sg13g2_slgcp_1`` through ``ec_clock_gate``), 120
gates in all. The enable is the tap's write enable on the tap-write bus, and
the test enable is ``scan_en``. A gate drives 48 flops, and the fanout
limit of 8 in the kit gives each gated net a subtree of 48 / 8 = 6 buffers. The
subtrees are built in the tree step and balanced against the ungated
branches.

The macro clock pins are driven about 1 ns ahead of the registers around
them. The clock is taken from an earlier point of the tree after the tree is
built, and the offset is sized from the tap master (section 12.2).

7 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer. The following table lists the reset paths.

=================== ============ =================== ===========================
Source              Clock        Synchronizer        Clears
=================== ============ =================== ===========================
``rst_n``           ``clk``      ``ec_reset_sync``   Canceller, estimator,
                                                     core registers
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

The held request fields and the registers that drive macro enables have no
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
the same way, behind two ``reg_clk`` stages. Both are bounded by
``set_max_delay -ignore_clock_latency`` of one core period, with no hold
check.

If the synchronized request falls while the core is busy on a memory, the
core completes the memory access, raises no acknowledge and takes the next
rising request as a new access. The outcome at the ports is given in the
interface specification, section 7.

9 Scan
======

Scan is inserted after synthesis and the chains are stitched after placement.
The three modes are ``func``, ``capture`` and ``shift``, and ``scan_mode`` is
1 in the last two. The following table lists the chains.

=========== =========== ================================================
Chains      Clock       Content
=========== =========== ================================================
0 to 6      ``clk``     Core registers, working taps included
7           ``reg_clk`` Register port logic
=========== =========== ================================================

Each chain holds registers of one clock only, so no chain needs a lockup
latch. No chain ends on the first stage of a synchronizer, and each chain
ends near its ``scan_out`` pin on the north edge. With about 8,300 scan flops
(5,760 of them working taps, an estimate from section 13), a core chain
holds about 1,170 flops, and a load takes about 47 us at 25 MHz. The SRAM
arrays are not in the chains and are reached through the register window.

10 Floorplan and pins
=====================

10.1 Outline
------------

The outline is an L. Its bounding box is 1.6 times as wide as tall, and the
north-east notch for the front end's ADC interface and AGC takes 30% of the
width and 40% of the height. The L therefore holds 1 - 0.3 x 0.4 = 88% of
the box.

Cells and macros fill 51% of the L. The cells take about 0.80 mm2 after the
tree and repair (an estimate until the first synthesis), and the macros take
11 x 416.64 x 191.34 + 596.48 x 118.78 um2 = 0.948 mm2, 1.748 mm2 in all.
The sizes follow.

   L   = 1.748 / 0.51 = 3.427 mm2
   box = 3.427 / 0.88 = 3.894 mm2
   h   = sqrt(3.894 / 1.6) = 1,560 um
   w   = 1.6 x h = 2,496 um

The notch is 0.3 w by 0.4 h, 749 by 624 um. Its south wall lies at y = 936
um and its west wall at x = 1,747 um. Over the L the cells take 23% and the
macros 28%. The box is set again from the first synthesis by the floorplan
script, and the positions below follow it.

10.2 Second outline
-------------------

The second outline gives up a full-height strip on the west side, from the
same scan-inserted netlist. The strip raises utilization from 51% to 55.5%,
so it takes 1 - 51 / 55.5 = 8.1% of the L.

   strip area  = 0.081 x 3.427 = 0.278 mm2
   strip width = 0.278 / 1.560 = 178 um (0.114 h)

The second box is 2,318 by 1,560 um, and the notch keeps its size and its
place at the east edge. The base plan keeps the strip free of macros and of
north pins, and places all macros at x = 200 um or more, 22 um clear of the
new west edge.

10.3 Macros
-----------

Every macro is placed unrotated, in R0 with its pins south or in MX with its
pins north. Its signal pins are on one long edge (Metal2), and its supply
pins are Metal4 stripes across the short side, which only horizontal Metal5
straps can cross (section 11). Macros in a row stand 40 um apart. A macro
whose pins face another macro or the die edge has a channel of 110 um or more
in front of them for its registers. The following table gives the placement
in the estimated box, with x from the west edge and y from the south edge.

========================= ========================= ================ ======= =========
Macros                    Place                     x (um)           y (um)  Pins face
========================= ========================= ================ ======= =========
Profile 0 to 2, capture 0 South row                 200 to 1,987     10      North
Capture 1, 2, 3           East column of the        2,063 to 2,480   10,     North
                          south-east leg                             320,
                                                                     630
Profile 3, 4, 5           North row of the west leg 200, 657, 1,194  1,359   South
Delay line                West of the notch wall,   1,323 to 1,740   960     South
                          above its inner corner
Tap master                Under the north row's     200 to 796       1,100   South
                          west end
========================= ========================= ================ ======= =========

The rows and channels are checked against the LEF sizes (512x32: 416.64 by
191.34 um, 256x48: 596.48 by 118.78 um) as follows.

* South row. Four macros and three gaps take 4 x 416.64 + 3 x 40 = 1,787 um,
  from x = 200 to 1,987, which leaves 76 um before the east column.

* East column. The macros span y = 10 to 201, 320 to 511 and 630 to 821. The
  channels in front of their pins are 119, 119 and 115 um, the last one up to
  the notch's south wall at 936. The column ends 16 um inside the east edge.

* North row. The macros end at x = 617, 1,074 and 1,611. The gap of 40 um
  after profile 3 is a plain row gap, the 120 um between profile 4 and
  profile 5 is the north pin zone, and 137 um remain before the notch's west
  wall. Placed 10 um below the north edge, the row spans y = 1,359 to 1,550.

* Channels of the north row. The top of the tap master is at 1,219, which leaves
  a channel of 140 um in front of profile 3 and 4. The top of the delay line is at
  1,151, which leaves 207 um in front of profile 5.

* Delay line and tap master. Their pins face south into open core. The delay
  line ends 7 um west of the notch wall. The tap master ends 22 um inside the
  second outline's west edge, away from the output pins at mid-height.

The floorplan script places the macros by query, scales the positions to the
final box and checks each row, channel and orientation.

10.4 Pins
---------

Pins are grouped by interface, each on the edge next to the logic that
serves it. North and notch pins are on Metal4, east and west pins on Metal3.
The following table lists the pin groups.

================= ===== ===================== =================================
Interface         Pins  Edge                  Position
================= ===== ===================== =================================
Received samples  21    Notch south wall      x about 1,800 to 2,000
Transmit symbols  6     East                  y about 840 to 920, top channel
Cancelled samples 21    West                  Mid-height, clear of the tap
                                              master in both outlines
Register port     75    North                 Pin zone, x 1,074 to 1,194
Clocks, resets    4     North                 Pin zone
Scan              18    North                 Pin zone
================= ===== ===================== =================================

The north zone holds 97 pins in 120 um, 1.24 um a pin, or about 2.6 Metal4
tracks at the pitch of 0.48 um. Both inputs arrive at the north-east corner
of the south-east leg, where the port registers and the capture control sit.
In the second outline the north, east and notch pins keep their positions,
and the west pins move in with the edge and keep their order and layer.

10.5 Logic placement
--------------------

The logic follows the data flow. The south-east leg holds the port registers
of both inputs, capture control and the correlator beside the capture banks.
The middle of the west leg holds the lanes, with the adder tree, subtractor
and LMS on their west side. The output registers sit in the west strip beside
their pins and move in with the edge in the second outline. The register
port logic and the core registers sit below the north pin zone. Global
routing is checked at the mouths of the channels before any detailed route.

11 Power grid
=============

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps are the
block's supply pins (``VDD`` and ``VSS``), and TopMetal2 is left to the chip.

Each macro has Metal4 supply stripes across its short side. ``VSS!`` runs the
full height, ``VDD!`` covers the 38.8 um next to the pin edge and
``VDDARRAY!`` the 145.9 um at the far edge. Rotated by 90 degrees, a macro
would turn these stripes parallel to the Metal5 straps, which could then not
reach them. The macro grid therefore places Metal5 straps by query over each
of the three bands, and does not rely on a strap pitch, which at over 36 um
could miss the ``VDD!`` band. ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

The static drop limit is 3% per rail. At the typical supply of 1.20 V that is
36 mV on ``VDD`` and 36 mV on ``VSS``, counted from the TopMetal1 pins. The
drop of the chip grid above those pins adds to it and is budgeted by the
chip. The measured drop is given in the runs record.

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
margin of 0.1 ns. That margin is reported for each macro input at the slow
and fast corners.

12.3 Crossings and long wires
-----------------------------

The register crossing and the reset inputs are bounded by one core period
(section 8). The long wires are register to register: the received sample
from the notch to the subtractor, the symbol window and the tap-write bus
that fan out to all lanes, the lane sums that converge on the tree, and the
profile traffic from the south-east leg to the north row. Each gets a
pipeline register where placement shows that it needs one, within the
schedule of section 3. The sample path has only the transit register for
this.

13 Sizes
========

Cells are counted at the first synthesis. The planned split is given in the
following table so that a unit that runs far over is seen early. All figures
are estimates.

============================================== ==========
Unit group                                     Cells
============================================== ==========
Lanes (12 x about 1,300, 480 tap flops each)   15,600
LMS, symbol window, tree, subtractor, ports    3,800
Correlator, pattern, capture, profile, search  6,500
Delay line, tap master control, sequencer      1,800
Registers, register port and crossing          2,000
Total                                          29,700
============================================== ==========

Buffers are counted apart, because the fanout limit of 8 binds three wide
nets. A fanout-8 tree over N sinks needs about N / 8 + N / 64 + ... = N / 7
buffers. The following table gives the estimate.

=========================== =========== =======================================
Net                         Buffers     Basis
=========================== =========== =======================================
Gated clock subtrees        720         120 gates x 48 flops / 8
Tap-write bus               860         48 data bits, each to 120 taps, with
                                        15 + 2 + 1 buffers a bit
``scan_en``                 1,200       About 8,300 scan flops and 120 gates,
                                        divided by 7
Hold buffers, macro inputs  about 200   The rest of the allowance
Total                       about 3,000
=========================== =========== =======================================

The block then holds about 32,700 cells, 5% above the planned 31,000, and the
buffers take 15 to 20% of the cell area, which the 0.80 mm2 of section 10.1
includes. The measured counts after synthesis and after the tree are given
in the runs record.
