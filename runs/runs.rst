.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold
are at the slow corner in ns (hold at the fast corner once the tree is
built); a dash stands for a figure that the stage does not give. Area is
the standard-cell area in mm2. Each run has a record beside this file.
DRC counts the rules that fail in the run's decks: the density trial
counts its 14 failed density rules in each outline. The first trial of
the fix stopped in the router with one short (its record). The first
global routes of the low-power levels read their WNS after the tree, and
the gating-only trial, the low-power netlist without the power patch, is
in run 011's record for its power alone. The release runs of run 011
compared the figures that ``runs/signoff.csv`` keeps (area among them),
the slack, the power and the drop with the record runs; their cell counts
are those of the record runs, not read again from their reports. Run 012 built
no layout and has no row; its record gives its bench, proof and sign-off
runs. The narrow fix of run 014 was stopped after its slack check failed,
so its hold, DRC and cell figures were not read. Run 016's base level was
killed before its slack check, and its narrow fix was taken through the
slack check alone.

==== ========================== ======== ============ ======= ====== ====== ======== ===== ======= =====================
Run  Stage reached              Commit   Cells        WNS     TNS    Hold   Overflow DRC   Area    Record
==== ========================== ======== ============ ======= ====== ====== ======== ===== ======= =====================
001  Synthesis, 12 lanes        none     43,112       -0.96   -82.8  -      -        -     0.83    001-first-synthesis
001  Synthesis, 10 lanes        7326b2d  38,637       -0.98   -85.5  -      -        -     0.74    001-first-synthesis
002  Global placement           7326b2d  46,251       +0.101  0      -0.50  0        -     0.93    002-first-placement
003  Global placement           5602691  46,326       +0.599  0      -      3        -     0.94    003-select-copies
004  Routed, whole sign-off     a5f9715  49,293       +0.942  0      +0.097 0        0     0.98    004-first-route-signoff
005  Routed, whole sign-off     42170dc* 47,937       +0.651  0      +0.083 0        0     0.97    005-second-route-signoff
006  Routed, partial sign-off   42170dc  47,596       +0.880  0      +0.075 0        0     0.97    006-region-fix
007  Routed, base at 2,626 um   a9f389e  47,868       +0.908  0      +0.104 0        0     0.97    007-outlines
007  Routed, narrow outline     993a1fa  -            +0.803  0      +0.104 0        0     0.97    007-outlines
008  Base, whole sign-off       07a29a4  47,868       +0.908  0      +0.104 0        0     0.97    008-signoff-both-outlines
008  Narrow, whole sign-off     07a29a4  48,084       +0.771  0      +0.098 0        0     0.97    008-signoff-both-outlines
009  Base, spares and decap     96d0d32  48,912       +0.875  0      +0.098 0        0     0.98    009-spares-and-decap
009  Narrow, spares and decap   96d0d32  48,494       +0.869  0      +0.085 0        0     0.98    009-spares-and-decap
009  Base, release run          d200f2e  48,912       +0.875  0      +0.098 0        0     0.98    009-spares-and-decap
009  Narrow, release run        d200f2e  48,494       +0.869  0      +0.085 0        0     0.98    009-spares-and-decap
009  Density rules, trial       d200f2e  -            -       -      -      -        14    -       009-spares-and-decap
010  Base fix, first trial      none     -            -       -      -      -        -     -       010-metal-fix-1
010  Base, record run           d471f5b  48,912       +0.875  0      +0.098 0        0     0.98    010-metal-fix-1
010  Narrow, record run         d471f5b  48,494       +0.869  0      +0.085 0        0     0.98    010-metal-fix-1
010  Base fix, record run       d471f5b  48,912       +0.875  0      +0.098 0        0     0.98    010-metal-fix-1
010  Narrow fix, record run     d471f5b  48,494       +0.697  0      +0.085 0        0     0.98    010-metal-fix-1
010  Base, release run          e3bc8c5  48,912       +0.875  0      +0.098 0        0     0.98    010-metal-fix-1
010  Narrow, release run        e3bc8c5  48,494       +0.869  0      +0.085 0        0     0.98    010-metal-fix-1
010  Base fix, release run      e3bc8c5  48,912       +0.875  0      +0.098 0        0     0.98    010-metal-fix-1
010  Narrow fix, release run    e3bc8c5  48,494       +0.697  0      +0.085 0        0     0.98    010-metal-fix-1
011  Gated synthesis, trial     none     38,604       -       -      -      -        -     -       011-low-power-netlist
011  Gated synthesis            a79d785  36,549       -       -      -      -        -     -       011-low-power-netlist
011  Base LP, first route       none     -            +0.430  0      -      1        -     -       011-low-power-netlist
011  Narrow LP, first route     none     -            +1.005  0      -      3        -     -       011-low-power-netlist
011  Base LP, gating only       none     -            -       -      -      0        -     -       011-low-power-netlist
011  Base LP, sign-off trial    a79d785  46,904       +0.634  0      +0.097 0        0     0.97    011-low-power-netlist
011  Narrow LP, sign-off trial  a79d785  46,809       +0.761  0      +0.077 0        0     0.97    011-low-power-netlist
011  Base LP, record run        13fd82b  46,467       +0.953  0      +0.080 0        0     0.97    011-low-power-netlist
011  Narrow LP, record run      13fd82b  46,700       +0.776  0      +0.077 0        0     0.97    011-low-power-netlist
011  Base, release run          48c97fe  48,912       +0.875  0      +0.098 0        0     0.98    011-low-power-netlist
011  Narrow, release run        48c97fe  48,494       +0.869  0      +0.085 0        0     0.98    011-low-power-netlist
011  Base fix, release run      48c97fe  48,912       +0.875  0      +0.098 0        0     0.98    011-low-power-netlist
011  Narrow fix, release run    48c97fe  48,494       +0.697  0      +0.085 0        0     0.98    011-low-power-netlist
011  Base LP, release run       48c97fe  46,467       +0.953  0      +0.080 0        0     0.97    011-low-power-netlist
011  Narrow LP, release run     48c97fe  46,700       +0.776  0      +0.077 0        0     0.97    011-low-power-netlist
013  Base, record run           44895d2  48,726       +0.788  0      +0.094 0        0     0.98    013-mends-and-relayout
013  Narrow, record run         44895d2  -            +0.530  0      +0.100 0        0     0.98    013-mends-and-relayout
013  Narrow fix, first record   44895d2  -            -0.023  -0.023 +0.100 0        -     0.98    013-mends-and-relayout
013  Base fix, record run       2bf69f3  -            +0.057  0      +0.094 0        0     0.98    013-mends-and-relayout
013  Narrow fix, record run     2bf69f3  -            +0.170  0      +0.100 0        0     0.98    013-mends-and-relayout
013  Base LP, record run        2bf69f3  -            +0.695  0      +0.097 0        0     0.96    013-mends-and-relayout
013  Narrow LP, record run      2bf69f3  -            +0.860  0      +0.092 0        0     0.97    013-mends-and-relayout
014  Base, clean-checkout run   9bb5d19  48,560       +0.949  0      +0.089 0        0     0.98    014-load-capture-mends
014  Narrow, clean-checkout run 9bb5d19  48,848       +0.899  0      +0.085 0        0     0.98    014-load-capture-mends
014  Base fix, clean-checkout   9bb5d19  48,560       +0.949  0      +0.089 0        0     0.98    014-load-capture-mends
014  Narrow fix, clean-checkout 9bb5d19  -            -0.136  -0.136 -      0        -     0.98    014-load-capture-mends
014  Base LP, second run        9bb5d19  46,863       +0.977  0      +0.071 0        0     0.97    014-load-capture-mends
014  Narrow LP, second run      9bb5d19  47,956       +0.965  0      +0.099 0        0     0.98    014-load-capture-mends
015  Base, clean-checkout run   f807b4c  48,560       +0.949  0      +0.089 0        0     0.98    015-id-path-fix
015  Narrow, clean-checkout run f807b4c  48,848       +0.899  0      +0.085 0        0     0.98    015-id-path-fix
015  Base fix, clean-checkout   f807b4c  48,560       +0.949  0      +0.089 0        0     0.98    015-id-path-fix
015  Narrow fix, clean-checkout f807b4c  48,848       +0.899  0      +0.085 0        0     0.98    015-id-path-fix
015  Base LP, clean-checkout    f807b4c  46,863       +0.977  0      +0.071 0        0     0.97    015-id-path-fix
015  Narrow LP, clean-checkout  f807b4c  47,956       +0.965  0      +0.099 0        0     0.98    015-id-path-fix
016  Narrow, clean-checkout run 91470af  48,897       +1.098  0      +0.076 0        0     0.99    016-capture-history
016  Narrow LP, clean-checkout  91470af  47,605       +0.871  0      +0.068 0        0     0.98    016-capture-history
016  Narrow fix, slack check    92c1487  -            -0.071  -0.071 -      0        -     0.99    016-capture-history
016  Base fix, slack check      f33557d  -            +0.978  0      +0.057 0        -     0.98    016-capture-history
016  Narrow fix, slack check    f33557d  -            +1.065  0      +0.091 0        -     0.99    016-capture-history
016  Base, second clean run     cdcd894  -            +1.284  0      +0.057 0        0     0.98    016-capture-history
016  Narrow fix, second run     cdcd894  -            +1.065  0      +0.091 0        0     0.99    016-capture-history
==== ========================== ======== ============ ======= ====== ====== ======== ===== ======= =====================
