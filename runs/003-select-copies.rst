.. ===========================================================================
.. 003-select-copies.rst : placement after the lane select copies
.. ===========================================================================

Run 003: placement after the lane select copies
===============================================

Run 002 left 0.10 ns on the path from the LMS tap select to every lane's
product registers, 2.3 ns of which was buffering the select across the
lanes, and the sum tree added four lane products in its first stage.
Commit 5602691 gave each lane its own copy of the next tap select and
limited every tree stage to three words. ``make ci-flow`` then rebuilt the
block from synthesis to the floorplan check in 2 min 32 s on 8 threads.

The figures before and after are compared in the following table.

============================== ============= =============
Figure                         Run 002       Run 003
============================== ============= =============
Cells at synthesis             38,637        38,738
Registers                      9,339         9,559
WNS after placement (ns)       +0.101        +0.599
TNS after placement (ns)       0             0
Utilization over the L         48.7%         49.0%
Trial global route overflow    0             3 tracks
============================== ============= =============

The placed netlist was proved equal to the RTL with ``scan_en`` at 0, and
the early sign-off run and the floorplan check passed. The trial global
route now overflows by 3 vertical tracks in one spot west of the symbol
delay line's lower corner (94% of capacity at worst), where register-bus
nets from the register block run south past the macro:

::

    [INFO GRT-9011] Tightest area (1339.2, 993.6) (1368.0, 1022.4) um: 94% of what detailed routing can fill
    Total          2332097        462346           19.83%             0 /  2 /  3

This is left for the clock-tree and routing stages to judge, where the
real global route is run after the tree.
