.. ===========================================================================
.. 001-first-synthesis.rst : cell count at the first synthesis
.. ===========================================================================

Run 001: first synthesis at 12 lanes
====================================

The whole RTL was synthesized for the first time, from the working tree
just before its first commit (3d1305d and a4c4724), with
``LANES`` = 12, at the slow corner with the registers kept as written. The
netlist held 43,112 cells and 10,469 registers (0.83 mm2 of cells, 1.77
mm2 with the macros) with a
worst slack of -0.96 ns by ideal clocks and fan-out wires, on the adder that
gathers the lane products in the sum tree.

The count by unit, taken from a hierarchical synthesis of the same RTL, is
given below. It counts the per-unit copies that the flat netlist shares, so
its total is higher than the netlist's.

==================================================== ================================== ======= ===========
Plan group                                           Unit                                 Cells    Area um2
==================================================== ================================== ======= ===========
Lanes                                                ec_fir_lane x 12                     28236      554011
LMS, symbol window, tree, subtractor, ports          ec_lms                                2411       29962
LMS, symbol window, tree, subtractor, ports          ec_symbol_window                       841       25613
LMS, symbol window, tree, subtractor, ports          ec_sum_tree                           3980       49051
LMS, symbol window, tree, subtractor, ports          ec_subtract                            389        5517
LMS, symbol window, tree, subtractor, ports          ec_rx_in                                89        3143
LMS, symbol window, tree, subtractor, ports          ec_tx_in                               110        2537
Correlator, pattern, capture, profile, window search ec_correlator, ec_sync_pattern        3507       51050
Correlator, pattern, capture, profile, window search ec_capture                            1479       30734
Correlator, pattern, capture, profile, window search ec_profile                            1983       43409
Correlator, pattern, capture, profile, window search ec_window_search                      4130       67059
Delay line, tap master control, sequencer            ec_delay_line                          170        3972
Delay line, tap master control, sequencer            ec_tap_master                          573       12698
Delay line, tap master control, sequencer            ec_control                             584        9283
Registers, register port and crossing                ec_csr                                1736       28504
Registers, register port and crossing                ec_reg_port                            257        5393
Unit tops                                            ec_canceller (own logic)               856        5619
Unit tops                                            ec_estimator (own logic)                35         325
Unit tops                                            hawkmoth_ec (reset synchronizer)       200        1632
==================================================== ================================== ======= ===========

The same count against the planned split follows.

==================================================== ======== ======== ======
Plan group                                            Planned  Counted  Ratio
==================================================== ======== ======== ======
Lanes                                                   15600    28236   1.81
LMS, symbol window, tree, subtractor, ports              3800     7820   2.06
Correlator, pattern, capture, profile, window search     6500    11099   1.71
Delay line, tap master control, sequencer                1800     1327   0.74
Registers, register port and crossing                    2000     1993   1.00
Unit tops                                                         1091       
Total                                                   29700    51566   1.74
==================================================== ======== ======== ======

Every group but the control and the registers is 1.7 to 2.1 times its
estimate. A lane costs about 2,350 cells where 1,300 were planned: its ten
48-bit taps take 480 scan flops and ten clock gates, the tap select is a
10:1 multiplexer of 48 bits, and the two 24x4 products take several hundred
cells more. The count does not say which of the two lane forms that were
tried at the time it read (a lane accumulator each, or the lane products
added in the tree every cycle, which is committed).

Decision: ``LANES`` was set to 10, the smallest accepted count, which comes
nearest the planned 31,000 cells (commit "Set LANES to 10").

At 10 lanes, from commit 7326b2d, the synthesized netlist holds 38,637
cells and 9,339 registers (0.74 mm2 of cells, 1.69 mm2 with the macros), and the count by unit is as follows.

==================================================== ======== ======== ======
Plan group                                            Planned  Counted  Ratio
==================================================== ======== ======== ======
Lanes                                                   13000    19060   1.47
LMS, symbol window, tree, subtractor, ports              3800     6704   1.76
Correlator, pattern, capture, profile, window search     6500     9179   1.41
Delay line, tap master control, sequencer                1800     1512   0.84
Registers, register port and crossing                    2000     1974   0.99
Unit tops                                                          961
Total                                                   27100    39390   1.45
==================================================== ======== ======== ======

The design stays 1.25 times the planned 31,000 cells. The specification's
locked size limit is met, but the plan's estimate is not, and the README
lists it as open.
