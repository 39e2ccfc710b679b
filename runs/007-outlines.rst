.. ===========================================================================
.. 007-outlines.rst : base box at 51% and the narrow outline
.. ===========================================================================

Run 007: base box at 51% and the narrow outline
===============================================

The base box was narrowed from 2,660 to 2,626 um, sized from the routed
cell area of runs 004 to 006, and the growth allowance after placement
went from 10% to 4%. The narrow outline was built beside it from the
base's scan netlist. Both were taken from placement to the final database
several times in this run, each rebuild about 3 minutes, and then judged
by a whole sign-off on the base (commit a9f389e, the flow of the layout
below) and on a first narrow layout.

Floorplan check
---------------

The floorplan check now holds the routed block to 51.0% +- 0.5. On the
routed block of run 006 (2,660 um box) it fails as it must:

::

    check: utilization 49.72% placed, 49.72% after 0% growth, against 51.0% +- 0.5
    floorplan fault: utilization after growth 49.7% lies outside 51.0% +- 0.5
    FLOORPLAN CHECK FAIL: 1 faults

At placement the base projected 51.24% (50.24% placed) and the narrow
outline 55.80% (54.71% placed). Both kept every 110 um pin channel, the
north pin zone of 120 um and the delay line's corner keep-out. The worst
setup slack at placement was +0.543 ns (base) and +0.821 ns (narrow), on
reset recovery of lane taps; no data path came near.

Causes and fixes
----------------

* TopMetal1 straps. At 2,626 um the router's check on the final database
  found 16 spacing markers, one at the south end of each TopMetal1 strap
  of the south-east leg: the grid builder had run the straps up to 1.32 um
  from the notch floor, where the layer needs 1.64 um. At 2,660 um the gap
  had been 1.64 um by chance. The grid is now built with guards along the
  notch floor and wall, so the straps stop 3.28 um short, and the markers
  are gone.

* Channel east of the symbol delay line. The narrow outline's first global
  route overflowed on four to six gcell edges, each by one Metal2 track,
  all in the 40 um channel between the delay line and the notch wall and
  at its ends. The wires between the north part of the west leg and the
  south leg pass the macro there, and the narrow leg sends them through
  less width. A lower Metal2 reserve (0.55 in place of 0.60) made it worse
  and was dropped. The channel is now 80 um in both outlines and holds no
  cells; both outlines route with no overflow, and the tightest area of
  the narrow outline is 97% of what detailed routing can fill, west of the
  delay line.

* Frozen logic. The first whole sign-off of the narrow outline failed its
  frozen check against the base's scan netlist on 622 registers: timing
  repair after the clock tree had rebuilt 158 cones of logic
  (``remap*`` cells). The narrow outline now repairs with -skip_pin_swap,
  which keeps logic and pin order; rebuilt in a scratch folder it passed
  the frozen check (logic and ports). The base never rebuilt a cone.

The figures of the two layouts are compared in the following table. The
narrow column is the layout after the frozen-logic fix.

================================== ============= ============= =============
Figure                             Run 006       Base          Narrow
================================== ============= ============= =============
Box (um)                           2,660         2,626         2,438.8
Die area, bounding box (um2)       4,422,250     4,309,922     4,002,693
Utilization over the L (routed)    49.7%         51.08%        55.68%
Setup slack, slow (flow, ns)       +0.925        +0.997        +0.803
Hold slack, fast (flow, ns)        +0.098        +0.104        +0.104
Router markers                     0             0             0
================================== ============= ============= =============

Whole sign-off of the development layouts
-----------------------------------------

The whole sign-off of the base (``signoff run`` in ``build/signoff``, four
jobs, while the narrow one ran beside it) passed every check that had
finished when run 008 was started, power included (45.2 mW, of which the
SRAMs take 3.58 mW by their Liberty). The narrow run on the first layout
failed only its frozen check, as above, and was stopped once the fix was
made. Both runs read a testbench that was being extended at the time, so
their function checks are not counted; run 008 repeats everything from a
clean checkout.

Not run here: the narrow layout after the fix was judged only by the
frozen check and by the project's own checks, until run 008.
