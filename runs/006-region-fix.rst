.. ===========================================================================
.. 006-region-fix.rst : rebuilt block after the region fix
.. ===========================================================================

Run 006: rebuilt block after the region fix
===========================================

The block was rebuilt from the frozen RTL with the flow of commit 42170dc,
whose transmit port guide no longer overlaps the read-register band of the
top capture bank, and whose placement and final stages stop on a region
fault. The rebuild (``make final gds``) took about 3 minutes. The checks
that the change can move were run on it with ``signoff run --only
placement,routing,antenna,slack,electrical,clocks,macros,grid`` (13
minutes on 10 cores), and ``make final-checks`` ran the project's own
checks on the routed block.

The figures before and after are compared in the following table.

================================== ============= =============
Figure                             Run 005       Run 006
================================== ============= =============
Placement legality                 8 faults      clean
Setup slack at sign-off (ns)       +0.651        +0.880
Hold slack at sign-off (ns)        +0.083        +0.075
Clock skew (ns)                    0.209         0.187
Router markers                     0             0
Capacitance violations             0             0
Cell area (mm2)                    0.970         0.969
Utilization over the L             49.0%         49.7%
================================== ============= =============

Every item of the eight checks passed; the placement check failed only on
the open-items row that still named it, which was then removed. The
floorplan check, the reset X check and the scan shift check of all eight
chains passed on the routed block:

::

    check: utilization 49.7% placed, 49.7% after 0% growth (second outline 54.1%); 2626 um wide fits 51%
    FLOORPLAN CHECK PASS
    xcheck: PASS (12 outputs, 4096 shift cycles)
    scan: PASS

The other checks of the whole sign-off (DRC, LVS, equivalence, gate-level
simulation, power and IR drop among them) were not run on this block; a
whole run on it is the next step.
