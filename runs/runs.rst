Runs
====

One row for each run that decided something. Timing is at SS in func mode;
before the clock tree it is with ideal clocks and placement parasitics.

===  =====================================================  ==========  ========  ========  =========  ========  ===  ====================
Run  What                                                   Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cell area
===  =====================================================  ==========  ========  ========  =========  ========  ===  ====================
001  sizing, NUM_CMUL 1 to 4                                synthesis   --        --        --         --        --   10,295 to 15,926 um2
002  first full RTL                                         placement   -143.7    -4,980.8  --         0         --   13,106 um2
003  FFT and stream fixed                                   placement   -109.9    -646.1    --         0         --   12,741 um2
004  first clock trees                                      global rt.  -31.5     -884      -3.2       0         --   --
005  4-stage bin multiplier                                 placement   -30.4     -120.3    --         0         --   12,798 um2
005  tree B, routed, sign-off                               final       -34.8     -625.6    -0.2       0         0    13,605 um2
006  ECO on the routed run 005                              final       +1.6      0         -4.5       0         0    --
007  make signoff, clock ECO                                final       +6.4      0         -13.9      0         0    13,756 um2
008  ECO in two rounds                                      final       +9.4      0         +5.6       0         0    13,768 um2
009  make signoff, SIGNOFF PASS, insertion 359.3 ps missed  final       +7.0      0         +5.6       0         0    13,775 um2
010  trunk trials E1 to E9, tree stage only, best 337.5 ps  clock tree  --        --        --         --        --   --
010  trunk trial T13, insertion 328.0 ps                    global rt.  -78.1     -2,219.9  +2.7       0         --   --
010  T13 detailed route, stopped, wide trunk nets           route       --        --        --         --        27   --
011  make signoff, scripted trunk, at global route          global rt.  -35.2     -285.7    +18.9      0         --   --
011  release 1.0, SIGNOFF OPEN (record), insertion 320 ps   final       +11.9     0         +9.7       0         0    13,749 um2
012  make signoff of f7fe301, SIGNOFF PASS, as run 011      final       +11.9     0         +9.7       0         0    13,749 um2
013  macro branch T1, far stages on the trunk, 377.9 ps     global rt.  --        --        --         0         --   --
013  macro branch T2, own macro stage, 17 of 19 leads       global rt.  -35.2     -251.1    +19.0      0         --   --
014  make signoff of 0a6cb22, sampled core reset            global rt.  -55.7     -797.6    +20.9      0         --   --
014  detailed route, 0 violations, ECO route stopped        route       --        --        --         --        --   --
015  make signoff from run 014's route, SIGNOFF PASS        final       +10.2     0         +7.9       0         0    13,749 um2
016  make signoff of 0d0abaf, clean checkout, SIGNOFF PASS  final       +10.2     0         +7.9       0         0    13,749 um2
===  =====================================================  ==========  ========  ========  =========  ========  ===  ====================
