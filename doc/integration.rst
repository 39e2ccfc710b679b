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

The die is an L, a six-corner polygon inside a box of 2,660 by 1,662.5 um.
The north-east notch of 798 by 665 um holds the front end's ADC interface and
AGC. Its floor lies at y = 997.5 um and its west wall at x = 1,862 um, and
the block has no rows, supply grid or wires in it. Coordinates below are in
um, with x from the west edge and y from the south edge of the box.

2 Pins
======

Each signal pin is on the edge next to the logic that serves it, and each
port is registered next to its pin. Signal pins are 0.3 by 1.0 um. The
following table lists the pins as placed.

================= ============================== ====== ========================== ========= =======
Group             Ports                          Count  Edge and position (um)     Layer     Clock
================= ============================== ====== ========================== ========= =======
Received samples  rx_valid, rx_i[9:0], rx_q[9:0] 21     Notch floor, x 1,911.8 to  Metal2,   clk
                                                        2,112.0                    Metal4
Transmit symbols  tx_valid, tx_level[2:0],       6      East, y 880.3 to 982.4     Metal3    clk
                  tx_sync, tx_parity
Cancelled samples out_valid, out_i[9:0],         21     West, y 731.2 to 931.1     Metal3    clk
                  out_q[9:0]
Register port     reg_req, reg_write,            75     North pin zone, x 1,099.2  Metal2,   reg_clk
                  reg_addr[7:0],                        to 1,170.2                 Metal4
                  reg_wdata[31:0], reg_ack,
                  reg_rdata[31:0]
Clocks and resets reg_clk, reg_rst_n, clk, rst_n 4      North pin zone, x 1,097.3, Metal2,   none
                                                        1,098.2, 1,171.2 and       Metal4
                                                        1,172.2
Scan              scan_mode, scan_en,            18     North pin zone, x 1,173.1  Metal2,   both
                  scan_in[7:0], scan_out[7:0]           to 1,189.4                 Metal4
Supplies          VDD, VSS                       straps Vertical straps over the   TopMetal1 none
                                                        L (section 3)
================= ============================== ====== ========================== ========= =======

Pins on the north edge and the notch floor alternate between Metal2 and
Metal4. The north pins stand 0.96 um apart in the gap of the north SRAM row
(x = 1,083.3 to 1,203.3), in the order reg_clk, reg_rst_n, reg_req,
reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, clk, rst_n, scan_mode,
scan_en, scan_in and scan_out, each bus lowest bit first. The received and
cancelled sample pins stand about 10 um apart and the transmit pins about
20.5 um. No pin lies in the west 189.5 um of the north edge, which the second
outline removes (section 9).

3 Supplies and grid
===================

The block has one supply, ``VDD`` at 1.20 V nominal (1.08 to 1.32 V over the
corners), and ground ``VSS``. Inside, the grid has Metal1 rails along the
rows, joined by via stacks to vertical TopMetal1 straps. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and ``VSS``
through horizontal Metal5 straps that stand over the macros only.

The TopMetal1 straps are the supply pins. They are 2.2 um wide, and the
straps of each net stand 50.4 um apart, the first ``VSS`` strap at x = 18.9
and the first ``VDD`` strap at x = 44.1, so the nets alternate every 25.2 um.
They run over the L only and stop at the notch walls.

The chip connects the block with horizontal TopMetal2 straps that cross the
TopMetal1 pins, with vias at the crossings. TopMetal2 carries nothing of the
block and is the chip's layer over it. Signals of the block use Metal1 to
Metal5 only.

The static drop limit is 3% per rail (36 mV at 1.20 V), counted from the
TopMetal1 pins. The drop of the chip grid down to those pins adds to it, so
the chip must budget its own share separately. Power and drop are not
measured yet.

4 Clocks and resets
===================

The block takes two clocks and two resets, listed in the following table.

============= ========= ====================================================
Port          Rate      Notes
============= ========= ====================================================
``clk``       115 MHz   Core clock, 8.695 ns, timed at the slow corner
``reg_clk``   25 MHz    Register port clock, asynchronous to ``clk``
``rst_n``     async     Core reset, active low
``reg_rst_n`` async     Register port reset, active low, asserted for at
                        least one ``reg_clk`` period (40 ns)
============= ========= ====================================================

Both resets are asserted asynchronously and released through a two-stage
synchronizer inside the block, so the chip may release them at any time.
Either reset can be applied alone, and the outcome of each is defined in the
interface specification, section 7. ``reg_rst_n`` is also sampled by the
core clock, which is why its assertion must last one ``reg_clk`` period. Both
clocks must run while the resets are asserted at power-up.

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
``scan_in[n]`` to ``scan_out[n]``. At the first placement the core chains
held 1,322 or 1,323 flops and chain 7 held 79, so a load takes about 53 us.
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

The views are built from the routed database of the base outline by the
make targets in the following table. None of them comes from a signed-off
database yet, so none is delivered.

======== ============================================ ========================== ==========================
View     Content                                      Corners or modes           Built by
======== ============================================ ========================== ==========================
SDC      Constraints of the block                     func, capture, shift       ``make final``
Netlist  Verilog netlist, scan included               One                        ``make final``
DEF      Routed block with the L outline, pins and    One                        ``make final``
         supply grid
GDS      Layout of the block, with the kit's cells    One                        ``make gds``
         and SRAMs merged in
LEF      Abstract with the outline, signal pins and   One                        ``make views``
         TopMetal1 supply pins
Liberty  Timing model of the ports, one corner a      slow_1p08V_125C,           ``make views``
         session                                      typ_1p20V_25C,
                                                      fast_1p32V_m40C
SPEF     Extracted parasitics of the routed block     One                        ``make final``
======== ============================================ ========================== ==========================

The constraints are ``flow/constraints/hawkmoth_ec.sdc``, which selects its
mode from the variable ``MODE``. The Liberty views are models of the port
paths. Final chip timing should read the netlist and the SPEF of the block
flat, because the models cannot show the register crossing or the early
SRAM clock inside the block. The abstract's obstruction covers the whole
bounding box, the notch included, so the chip must not place the front end
in the notch on the strength of the LEF alone until the abstract follows
the L.

8 What the chip provides
========================

The chip must provide the following.

* TopMetal2 supply straps across the TopMetal1 pins, with its own drop budget
  above the block's 3% per rail.
* No routing over the block below TopMetal2.
* ``clk`` at 115 MHz and ``reg_clk`` at 25 MHz, both running while the resets
  are asserted, and both at 25 MHz in the test modes.
* Port timing, drive and load as in section 6.
* Received samples at most once every 10 core cycles, and a register host
  that follows the four-phase handshake.
* ``scan_mode`` and ``scan_en`` held at 0 in operation.

9 Second outline
================

The second outline (``hawkmoth_ec_narrow``) gives up a full-height strip of
189.5 um on the west side, which raises utilization from 51% to 55.5%, and
its box is 2,470.5 by 1,662.5 um. It is built from the same scan-inserted
netlist after the base outline closes, and both outlines are delivered. The
north, east and notch pins keep their positions. The west pins move in with
the edge and keep their order and layer. The second outline is not built yet.

10 Known limitations
====================

The block has the following limitations.

* The block is not signed off. The last whole sign-off run (run 005 of the
  runs record) passed 25 checks and failed placement legality, which the
  flow now mends; the rebuilt block (run 006) passed the checks that the
  fix touches, and a whole run on it is still to be made.
* The block counts about 1.25 times the planned standard cells (38,637 at
  synthesis), although 10 lanes is the smallest accepted count.
* After each tap load, 24 samples pass uncancelled, and samples also pass
  uncancelled while no tap set is loaded or while bypass is set.
* A symbol stream that lags its paired samples by more than four symbols
  gives unspecified estimates. Such samples are counted as stream faults.
* A change of ``CTRL.ADAPT`` or ``CTRL.BYPASS`` applies at a sample boundary
  within the register access, not at a given sample.
* The SRAMs have no BIST and are not covered by scan.
* The kit characterizes the SRAM fast Liberty at -55 C and the cells at
  -40 C, and the fast corner times the macros with that view as it is.
* Only static drop is checked (0.046% in run 005, fed at the TopMetal1
  pins). Current density is not judged.
