.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=====================================
Hawkmoth-EC integration notes
=====================================

1 Block
=======

Hawkmoth-EC is the echo canceller of the repeater's receive path. It takes
received samples from the front end and transmit symbols from the
remodulator, and delivers cancelled samples to the demodulator. It is one
flat hard block in IHP SG13G2 with 12 SRAM macros inside, built with 10 lanes
(W = 100 taps). The function, ports and registers are defined in the
Hawkmoth-EC interface specification, and the floorplan and budgets are
derived in the Hawkmoth-EC design plan, sections 10 to 12.

The block comes in two outlines of one netlist, listed in the following
table. The second is the base less a full-height strip on the west side,
laid out again from the base's scan-inserted netlist. Each is an L, a
six-corner die polygon, whose north-east notch holds the front end's ADC
interface and AGC. The block has no rows, supply grid or wires in the
notch. Coordinates are in um, from the south-west corner of each
outline's box.

====================== ==================== ==================== ==============
Outline                Box (um)             Notch floor, wall    Origin in chip
====================== ==================== ==================== ==============
``hawkmoth_ec``        2,626 x 1,641.25     y 984.75, x 1,838.2  x0
``hawkmoth_ec_narrow`` 2,438.8 x 1,641.25   y 984.75, x 1,651.0  x0 + 187.2
====================== ==================== ==================== ==============

The strip is 187.2 um, 390 sites, so every place east of it keeps its chip
position: a point at x in the narrow outline lies at x + 187.2 in the base.
The east edge, the notch, the macros, the supply straps and the north,
east and notch pins therefore stand at the same chip positions in both.
Both outlines are the module ``hawkmoth_ec`` and use the same netlist,
timing constraints and port budgets.

2 Pins
======

Each signal pin is on the edge next to the logic that serves it, and each
port is registered next to its pin. Signal pins are 0.3 by 1.0 um. The
following table lists the pins as placed, by interface, with positions in
the base outline. In the narrow outline every x is 187.2 um smaller, and
the west pins stay on the west edge (x = 0) at the same heights.

================= ============================== ====== ========================== ========= =======
Interface         Ports                          Count  Edge and position (um)     Layer     Clock
================= ============================== ====== ========================== ========= =======
Received samples  rx_valid, rx_i[9:0], rx_q[9:0] 21     Notch floor, x 1,888.3 to  Metal2,   clk
                                                        2,088.0                    Metal4
Transmit symbols  tx_valid, tx_level[2:0],       6      East, y 872.8 to 969.8     Metal3    clk
                  tx_sync, tx_parity
Cancelled samples out_valid, out_i[9:0],         21     West, y 720.7 to 920.6     Metal3    clk
                  out_q[9:0]
Register port     reg_req, reg_write,            75     North, x 1,096.8 to        Metal2,   reg_clk
                  reg_addr[7:0],                        1,167.8                    Metal4
                  reg_wdata[31:0], reg_ack,
                  reg_rdata[31:0]
Clocks and resets reg_clk, reg_rst_n, clk, rst_n 4      North, x 1,094.9, 1,095.8, Metal2,   none
                                                        1,168.8 and 1,169.8        Metal4
Scan              scan_mode, scan_en,            18     North, x 1,170.7 to        Metal2,   both
                  scan_in[7:0], scan_out[7:0]           1,187.0                    Metal4
Supplies          VDD, VSS                       straps Vertical straps over the   TopMetal1 none
                                                        L (section 3)
================= ============================== ====== ========================== ========= =======

Pins on the north edge and the notch floor alternate between Metal2 and
Metal4. The north pins stand 0.96 um apart in the gap of the north SRAM row
(x = 1,080.9 to 1,200.9 in the base), in the order reg_clk, reg_rst_n,
reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, clk, rst_n,
scan_mode, scan_en, scan_in and scan_out, each bus lowest bit first. The
received and cancelled sample pins stand about 10 um apart and the transmit
pins about 19.4 um. The notch floor pins end 0.21 um below the floor, the
spacing of their layers. ``make compare-pins`` compares the two outlines'
pins (chip positions of the north, east and notch pins, order and layers of
the west pins).

3 Supplies and grid
===================

The block has one supply, ``VDD`` at 1.20 V nominal (1.08 to 1.32 V over the
corners), and ground ``VSS``. Inside, the grid has Metal1 rails along the
rows, joined by via stacks to vertical TopMetal1 straps. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and ``VSS``
through horizontal Metal5 straps that stand over the macros only.

The TopMetal1 straps are the supply pins. They are 2.2 um wide, and the
straps of each net stand 50.4 um apart, with ``VSS`` at chip x = 18.9 +
50.4 k and ``VDD`` at 44.1 + 50.4 k in the base's frame, so the nets
alternate every 25.2 um. The narrow outline keeps the same chip positions
(its first core straps are ``VSS`` at x = 33.3 and ``VDD`` at x = 58.5 of its
own frame). The straps run over the L only, and stop 3.3 um short of the
notch floor and wall, so the chip may place other layout in the notch.
Short TopMetal1 pieces over the macros join their Metal5 straps.

The chip connects the block with horizontal TopMetal2 straps that cross the
TopMetal1 pins, with TopVia2 at the crossings. TopMetal2 carries nothing of
the block and is the chip's layer over it. Signals of the block use Metal2
to Metal5 only.

The static drop limit is 3% per rail (36 mV at 1.20 V) for the chip's grid
down to the TopMetal1 pins and the block's grid below them together, since
their drops add. The block takes a share of 0.1% per rail (1.2 mV), counted
from the TopMetal1 pins, which covers the drop of 0.045% to 0.070% that
run 015 measured on the six levels (sections 11 and 13).
The chip's grid takes the remaining 2.9% (34.8 mV).

4 Clocks and resets
===================

The block takes two clocks and two resets, listed in the following table.

============= ========= ====================================================
Port          Rate      Notes
============= ========= ====================================================
``clk``       115 MHz   Core clock, 8.695 ns, timed at the slow corner
``reg_clk``   25 MHz    Register port clock, asynchronous to ``clk``
``rst_n``     async     Core reset, active low, asserted for at least two
                        ``clk`` periods (17.4 ns)
``reg_rst_n`` async     Register port reset, active low, asserted for at
                        least one ``reg_clk`` period (40 ns)
============= ========= ====================================================

Both resets pass a two-stage synchronizer inside the block, so the chip may
assert and release them at any time. ``rst_n`` is synchronized on both
edges and takes effect at the second rising edge of ``clk`` after it falls,
so that a reset never moves an SRAM input between clock edges. ``reg_rst_n``
is asserted asynchronously and released through its synchronizer. Either
reset can be applied alone, and the outcome of each is defined in the
interface specification, section 7. ``reg_rst_n`` is also sampled by the
core clock, which is why its assertion must last one ``reg_clk`` period.
Both clocks must run while the resets are asserted, at power-up too.

The register port crosses into the core by a four-phase handshake inside the
block. The host holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` with
``reg_req`` until ``reg_ack`` rises (interface specification, section 6.1).
An access takes about 6 ``reg_clk`` cycles, and up to 1,000 core cycles more
when it reaches a memory that the estimator is using.

5 Scan
======

In the test modes ``scan_mode`` is 1, both clocks come from their ports at
25 MHz and both resets come straight from their ports, bypassing their
synchronizers. ``scan_en`` selects shift and is also the test enable of the
clock gates. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``,
so the chip must run both clocks while shifting. Each chain runs from
``scan_in[n]`` to ``scan_out[n]``. The core chains hold 1,354 or 1,355 flops
and chain 7 holds 79, so a load takes about 54 us. Both outlines have the
same chains, stitched once in the base.
In operation ``scan_mode`` and ``scan_en`` must be 0. The SRAM arrays are not
in the chains, and their BIST ports are tied off inside the block. They are
tested through the memory window of the registers (interface specification,
section 6.4).

6 Timing at the boundary
========================

Port budgets count from the mean clock arrival at the block's registers. The
chip must meet the following external delays, with inputs driven by a cell
no weaker than ``sg13g2_buf_4`` and outputs loaded by at most 20 fF.

=================== ======================== ===============================
Interface           Clock                    External delay, at most
=================== ======================== ===============================
Received samples    ``clk``                  3.5 ns, input
Transmit symbols    ``clk``                  3.9 ns, input
Cancelled samples   ``clk``                  4.3 ns, output
Register port       ``reg_clk``              22 ns, input and output
Scan                ``clk``, ``reg_clk``     20 ns of 40 ns, input and output
=================== ======================== ===============================

Inputs must not change before the clock edge at the block (a minimum input
delay of 0 ns). Setup is timed at the slow corner (1.08 V, 125 C) with 260 ps
of setup uncertainty, and hold with 50 ps, with derates of 5%.

7 Hand-off views
================

``make views`` builds the hand-off set of the base outline in
``build/hawkmoth_ec/views``, and ``make views LEVEL=hawkmoth_ec_narrow`` that
of the narrow one in ``build/hawkmoth_ec_narrow/views``. Each set holds the
files in the following table.

======== ============================================ ==========================
View     Content                                      Corners or modes
======== ============================================ ==========================
GDS      Layout, with the kit's cells and SRAMs       One
         merged in
Netlist  Verilog netlist, scan included, no fill      One
LEF      Abstract: outline, pins, obstructions        One
Liberty  Timing model of the ports                    slow_1p08V_125C,
                                                      typ_1p20V_25C,
                                                      fast_1p32V_m40C
SPEF     Extracted parasitics, wire capacitance       slow (x 1.12), typ,
         scaled as the sign-off's RC corners          fast (x 0.88)
SDC      Constraints as read, one file a mode         func, capture, shift
Spares   Spare cells: instance, cell, place and       One
         orientation (``hawkmoth_ec_spares.rpt``)
======== ============================================ ==========================

The abstract describes the L. Its obstructions are the L polygon on Metal1
to TopMetal1 and on their cuts, TopMetal2 and TopVia2 are free, and an
OVERLAP polygon gives the outline to the chip's placer. ``make views`` checks
that no obstruction or pin of the abstract lies in the notch and that
TopMetal2 is free, and the check is seen to fail on obstructions over the
whole box (``make abstract-bad``).

Each Liberty view is written in a session with its corner alone, from an
SDC without the port drivers, so that its clock-to-output is that corner's.
The models cover the port paths. Final chip timing should read the netlist
and the SPEF of the block flat, because the models cannot show the register
crossing or the early SRAM clock inside the block. The source constraints
are ``flow/constraints/hawkmoth_ec.sdc``, which selects its mode from the
variable ``MODE``.

Both outlines hold spare gate groups for a metal-only fix and decap cells
in their free rows (plan, sections 10.6 and 11.1). The netlist view leaves
out decap and fill cells, as it leaves out the physical-only cells of the
kit, and lists the spare cells, whose outputs are open. The spare flops
load ``clk`` and are timed with it.

8 What the chip provides
========================

The chip must provide the following.

* TopMetal2 supply straps across the TopMetal1 pins, on a grid whose static
  drop down to those pins stays within 2.9% per rail (34.8 mV at 1.20 V), so
  that with the block's share of 0.1% the drop stays within 3% (section 3).
* No routing over the block below TopMetal2.
* ``clk`` at 115 MHz and ``reg_clk`` at 25 MHz, both running while the resets
  are asserted, and both at 25 MHz in the test modes.
* Port timing, drive and load as in section 6.
* Received samples at most once every 10 core cycles, and a register host
  that follows the four-phase handshake.
* ``scan_mode`` and ``scan_en`` held at 0 in operation.

9 Revision 2
============

Revision 2 (plan, section 14) is a change of metal on the revision-1 layout
of each outline, ``hawkmoth_ec`` and ``hawkmoth_ec_narrow``. The chip
receives, for each outline, the final DEF and GDS of its ECO level
(``build/hawkmoth_ec_eco1/final`` and
``build/hawkmoth_ec_narrow_eco1/final``) and the hand-off views: ``make
views LEVEL=hawkmoth_ec_eco1`` in ``build/hawkmoth_ec_eco1/views``, and
``LEVEL=hawkmoth_ec_narrow_eco1`` for the narrow one. They hold the same
files as section 7. In the spares list the gates that the fix uses are
marked ``revision 2``, and so is every tie whose net reaches the logic or a
used gate, with the pin that it holds (for example ``revision 2, tie of
spare_033_mux2/A0``); the rest are ``free``. ``spares_left.rpt`` beside the
final database counts the free gates by ninth of the core for the next fix.

Only five masks differ from revision 1: Metal1, Via1, Metal2, Via2 and
Metal3. Every base layer, the cells, fill and decap, and the wires and vias
from Via3 upward are those of the revision-1 level of the same outline, so
the LEF abstract, the pins and the outline are unchanged. The netlist
differs from revision 1 in connections alone, and the Liberty views in the
timing of the changed paths. A host tells the revisions apart by the low
byte of ``ID``: 0x01 for revision 1 and 0x02 for revision 2.

10 Second outline
=================

The second outline (``hawkmoth_ec_narrow``) gives up a full-height strip of
187.2 um on the west side, which raises utilization over the L core from
51% to 55.5%. It reads the base's netlist as its scan chains were stitched,
and its timing repair sizes and buffers but does not rebuild logic, so that
its netlist is the base's in logic and ports. Its macros, north, east and
notch pins and supply straps keep their chip positions, and its origin
lies 187.2 um east of the base's. Its west pins move in with the edge and
keep their order and layers. Its port budgets, clocks, resets and scan are
those of the base.

11 Power and drop
=================

The following table gives each outline's power on the bench's workload at
the typical corner, with its parasitics, and its static drop, both from
sign-off run 015. Revision 2's metal fix leaves each outline's figures
as they are, within 0.01 mW. Each supply is fed over its TopMetal1 pins,
where the chip's TopMetal2 straps reach them, so the drop is the block's own, which
stays within its share of 0.1% per rail (section 3).

========================== ================== ======================
Figure                     ``hawkmoth_ec``    ``hawkmoth_ec_narrow``
========================== ================== ======================
Power (mW)                 46.29              45.97
SRAMs' share (mW)          3.57               3.57
Static drop, worst rail    0.070% (0.83 mV)   0.059% (0.71 mV)
========================== ================== ======================

The SRAMs' power comes from their Liberty, whose clock pin carries the
energy of each read and write, at the access rates of the workload.

12 Known limitations
====================

The block has the following limitations.

* Four mutants of the RTL survive the bench. The equivalence check finds 2
  and 23 unequal at SRAM pins, in timing and read data that the
  specification leaves open, and gives no answer on 6 and 106, which a
  reading of the RTL finds unobservable (run 010). Mutant 98 is caught by
  revision 2's bench, and in release 1.1 only by a long run.
* The block holds 38,748 cells at synthesis, against the first estimate of
  about 31,000. The plan is corrected to the synthesized count, and 10 lanes
  is the smallest value that the specification accepts.
* After each tap load, 24 samples pass uncancelled, and samples also pass
  uncancelled while no tap set is loaded or while bypass is set.
* A symbol stream that lags its paired samples by more than four symbols
  gives unspecified estimates. Such samples are counted as stream faults.
* A change of ``CTRL.ADAPT`` or ``CTRL.BYPASS`` applies at a sample boundary
  within the register access, not at a given sample.
* The SRAMs have no BIST and are not covered by scan.
* The kit characterizes the SRAM fast Liberty at -55 C and the cells at
  -40 C, and the fast corner times the macros with that view as it is.
* Only static drop is checked. Current density is not judged, and the dip
  at a clock edge is an estimate. The layouts of the capture mend hold the
  plan's 3,500 pF of decap in both revision-1 outlines, and 3,485 pF in
  the narrow low-power level (final stage of commit 9263f9a's layouts).
  Revision 2 keeps its outline's decap, because a metal-only fix adds no
  cells.
* The GDS holds no metal or active fill: its rows end in the kit's filler
  and decap cells, and the layers above them only hold the block's own
  wires and grid. The chip's fill step must cover the block's area, after
  any metal-only fix. Sign-off leaves the kit's density rules out for a
  block. Run on release 1.1's layouts as a trial (below), they fail on
  their minimums alone; no maximum is broken.

  ========== ============== ============== ==================
  Layer      hawkmoth_ec    narrow         Kit's global limit
  ========== ============== ============== ==================
  Activ      32.11%         32.28%         35 to 55%
  GatPoly    22.43%         21.37%         15% at least
  Metal1     32.54%         33.91%         35 to 60%
  Metal2     12.52%         13.53%         35 to 60%
  Metal3     14.99%         16.16%         35 to 60%
  Metal4     14.07%         15.32%         35 to 60%
  Metal5      6.55%          7.06%         35 to 60%
  TopMetal1   7.68%          7.55%         25 to 70%
  TopMetal2   0.00%          0.00%         25 to 70%
  ========== ============== ============== ==================

  The 800 um window rules (AFil.g2, M1Fil.h to M5Fil.h) fail in the same
  layers. The trial was sign-off's drc check alone on each outline, from
  a configuration that includes the outline's own and adds
  ``[decks] density = true`` and ``extra_rules = false``.

13 Low-power netlist
====================

The low-power netlist of revision 2 (plan, section 15) is for the chip's
next stepping, which is made on every layer. For each outline the chip
receives a drop-in layout with the same outline, pins, pin layers and
order, macro places and supply grid as the revision-1 level of the same
outline, so its abstract of the block and its pin plan stay as they are: ``build/hawkmoth_ec_lp`` for
the base outline and ``build/hawkmoth_ec_narrow_lp`` for the second, with
their hand-off views (``make views LEVEL=hawkmoth_ec_lp``, and
``LEVEL=hawkmoth_ec_narrow_lp``). The views hold the same files as section
7. The function, the registers and ``ID`` (0x02 in the low byte) are
those of revision 2, and the port budgets, clocks, resets and scan are
those of sections 4 to 6.

The netlist holds 287 clock gates (``sg13g2_slgcp_1``): 186 inferred by
synthesis and 101 of the RTL. Every gate's test enable is on ``scan_en``,
so shift clocks every flop through the same eight chains, and a gate's
enable comes from registers of its own clock. The port registers, the
synchronizers and both sides of the register crossing are not gated, so
the port budgets rest on the same clock arrival as before.

The two levels are laid out from the mended RTL and signed off by run
015. Their power figures on the workload are given in the following
table, at the typical corner with their parasitics, from run 015.

========================== ====================== ==========================
Figure                     ``hawkmoth_ec_lp``     ``hawkmoth_ec_narrow_lp``
========================== ====================== ==========================
Power (mW)                 33.84                  34.46
SRAMs' share (mW)          3.57                   3.57
Static drop, worst rail    0.045% (0.54 mV)       0.060% (0.72 mV)
Decap                      3,500 pF               3,392 pF
========================== ====================== ==========================

These figures are run 015's, on the RTL before the capture mend. The
mend's layouts hold 3,500 pF and 3,485 pF of decap at the final stage and
were not all signed off in one run (run 016).

The figure rests on the activity of the bench's workload (test
``workload``): a received stream and its transmit symbols over two fields,
with the estimator capturing and correlating for most of it and the LMS
adapting. A workload with less idle time in the estimator, or more tap
writes, draws more. The charge of the heaviest cycle of a sample period is
estimated at 0.35 to 0.40 nC, against 0.25 nC on average, which the
chip's supply network should allow for (plan, section 15.6).
