Runs
====

One row per flow run that decided something. Slack is at the slow corner with 5% derates on
cells and nets, 10% on typical-only macros and 30 ps setup and 10 ps hold uncertainty; placed
runs use an ideal clock. Area is standard-cell area without taps.

=====  ========  =====================================  ========  ========  =========  ========  =======  ==========
run    level     stage reached                          WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      area (um2)
=====  ========  =====================================  ========  ========  =========  ========  =======  ==========
P1     fxm_part  scan-stitched placement                +9.2      0         +10.5      0 [1]_    --       1,486
P2     fxm_part  scan-stitched placement                +10.4     0         +9.9       --        --       1,473
P3     fxm_part  routed, GDS, sign-off FAIL [4]_        -27.3     -4,180    -22.9      0         0        1,668
P4     fxm_part  routed, GDS, SIGNOFF PASS [4]_         +1.9      0         +5.2       0         0        1,669
T1     vole_fxm  scan-stitched placement [2]_           +72.1     0         +9.8       --        --       2,963
T2     vole_fxm  placement gate failed                  --        --        --         --        --       --
T3     vole_fxm  scan-stitched placement [3]_           +165.3    0         +9.9       --        --       2,964
T4     vole_fxm  scan-stitched placement [5]_           +169.2    0         +9.9       --        --       2,846
T5     vole_fxm  clock tree, global route [6]_          +5.3      0         +8.8       0         --       --
P5     fxm_part  sign-off of P4's database [7]_         +1.9      0         +5.2       0         0        1,669
T6     vole_fxm  routed, GDS, sign-off FAIL [4]_        -76.1     -3,211    -6.6       0         0        3,279
T7     vole_fxm  routed, ECO, GDS, sign-off FAIL [8]_   -5.3      -5.3      +1.4       0         14,453   3,310
T8     vole_fxm  ECO again, GDS, sign-off FAIL [9]_     +50.5     0         +1.4       0         0        3,310
P6     fxm_part  sign-off of P4's database [10]_        +1.9      0         +5.2       0         0        1,669
T9     vole_fxm  binary trunk, routed, ECO [11]_        +65.2     0         -6.0       0         --       3,318
T10    vole_fxm  GDS, SIGNOFF PASS [12]_                +41.7     0         +0.9       0         0        3,318
P7     fxm_part  scan reorder, routed, sign-off [13]_   +1.8      0         +4.0       0         0        1,648
P8     fxm_part  clean run, routed [14]_                --        --        --         --        --       --
T11    vole_fxm  clean run, stopped in ECO [14]_        --        --        --         --        --       --
P9     fxm_part  clean run, routed [14]_                --        --        --         --        --       --
T12    vole_fxm  clean run, stopped in route [14]_      --        --        --         --        --       --
P10    fxm_part  clean run, GDS, SIGNOFF PASS           +1.8      0         +4.0       0         0        1,648
T13    vole_fxm  clean run, GDS, SIGNOFF PASS           +11.1     0         +4.3       0         0        3,198
E4     vole_fxm  ECO route trial, stopped [15]_         --        --        --         --        --       --
E5     vole_fxm  kept-guide ECO, SIGNOFF PASS [16]_     +18.1     0         +3.7       --        0        3,198
E6     vole_fxm  E5 again from make [18]_               --        --        --         --        --       --
P11    fxm_part  clean run, GDS, SIGNOFF PASS [17]_     +1.8      0         +4.0       0         0        1,648
T14    vole_fxm  clean run, GDS, SIGNOFF PASS [17]_     +11.1     0         +4.3       0         0        3,198
E7     vole_fxm  ECO route trial, stopped [19]_         --        --        --         --        --       --
P12    fxm_part  clean run, views [20]_                 --        --        --         --        --       --
T15    vole_fxm  clean run, stopped in route [20]_      --        --        --         --        --       --
E8     vole_fxm  pin buffers, route, ECO [21]_          +3.7      --        -1.8       0         614      --
E9     vole_fxm  ECO route with retry [22]_             +2.0      --        +5.8       --        --       --
P13    fxm_part  clean run, GDS, SIGNOFF PASS [23]_     +1.8      0         +4.0       0         0        1,648
T16    vole_fxm  clean run, 2 checks fail [23]_         +1.9      0         +5.8       0         0        3,338
E10    vole_fxm  incremental ECO, two sessions [24]_    +1.3      --        +6.0       --        0        --
P14    fxm_part  clean run, GDS, SIGNOFF PASS [25]_     +1.8      0         +4.0       0         0        1,648
T17    vole_fxm  clean run, SIGNOFF PASS [25]_          +6.0      0         +7.2       0         0        3,344
E11    vole_fxm  trunk allowance, global route [26]_    +65.6     0         +3.0       0         --       --
E12    vole_fxm  trunk spacing rule, route [27]_        +24.1     --        -0.3       0         0        --
P15    fxm_part  repaired RTL, sign-off FAIL [28]_      -4.9      --        -5.8       0         0        --
P16    fxm_part  routed ECO, HB1 at SI pins [29]_       -26.3     --        +6.6       --        0        --
P17    fxm_part  routed ECO, BUFx2 at SI pins [29]_     -20.2     --        +5.7       --        0        --
P18    fxm_part  routed ECO, sign-off FAIL [30]_        +6.6      0         +6.4       0         0        1,638
T18    vole_fxm  on P18, sign-off FAIL (levels) [31]_   +17.5     0         +4.1       0         0        3,376
P19    fxm_part  ECO with clock twins, trial [32]_      -7.1      --        -14.6      --        0        --
P20    fxm_part  15 um tree clusters, sign-off [33]_    +3.6      0         +3.8       0         0        1,639
P21    fxm_part  three mends, trial, stopped [34]_      --        --        --         --        --       --
E13    vole_fxm  stray register, tree stage [35]_       --        --        --         --        --       --
P22    fxm_part  clean run, sign-off FAIL [36]_         +1.6      0         +2.9       0         0        1,647
T19    vole_fxm  clean run, stopped in route [36]_      --        --        --         --        --       --
E14    fxm_part  leaf moves, tree stage [37]_           --        --        --         --        --       --
P23    fxm_part  clean run, sign-off FAIL [38]_         +2.1      0         -3.1       0         0        1,640
T20    vole_fxm  clean run on P23, FAIL (clocks) [38]_  +13.7     0         +7.6       0         0        3,409
P24    fxm_part  ECO readings one corner each [39]_     --        --        --         --        --       --
P25    fxm_part  ECO with the SDC after SPEF [40]_      +2.9      0         +3.5       --        0        1,642
E15    vole_fxm  far-leaf strays, tree stage [41]_      --        --        --         --        --       --
P26    fxm_part  clean run, SIGNOFF PASS [42]_          +2.9      0         +3.5       0         0        1,642
T21    vole_fxm  clean run, stopped [42]_               --        --        --         --        --       --
P27    fxm_part  clean run, SIGNOFF PASS [43]_          +2.9      0         +3.5       0         0        1,642
T22    vole_fxm  clean run on P27, FAIL (slack) [43]_   -11.0     -25.7     -9.4       0         0        3,393
E16    vole_fxm  targeted ECO of T22's misses [44]_     --        --        --         --        --       --
E17    vole_fxm  clock trim, fix stage, on T22 [45]_    +14.4     0         +5.8       --        0        3,394
P28    fxm_part  clean run, SIGNOFF PASS [46]_          +2.9      0         +3.5       0         0        1,642
T23    vole_fxm  clean run on P28, SIGNOFF PASS [46]_   +14.4     0         +5.8       0         0        3,394
P29    fxm_part  release rebuild, SIGNOFF PASS [47]_    +2.9      0         +3.5       0         0        1,642
T24    vole_fxm  release rebuild, SIGNOFF PASS [47]_    +14.4     0         +5.8       0         0        3,394
P30    fxm_part  c134259 at 4 threads, PASS [48]_       +2.9      0         +3.5       0         0        1,642
T25    vole_fxm  c134259, checks fail [48]_             +14.4     0         +5.8       0         0        3,394
P31    fxm_part  make signoff of 4052f56, PASS [49]_    +2.9      0         +3.5       0         0        1,642
T26    vole_fxm  make signoff of 4052f56, PASS [49]_    +14.4     0         +5.8       0         0        3,394
P32    fxm_part  sign-off of P31 at b91babd [50]_       +2.9      0         +3.5       0         0        1,642
T27    vole_fxm  sign-off of T26 at b91babd [50]_       +14.4     0         +5.8       0         0        3,394
P33    fxm_part  make signoff of fbd764a, PASS [51]_    +2.9      0         +3.5       0         0        1,642
T28    vole_fxm  make signoff of fbd764a, PASS [51]_    +14.4     0         +5.8       0         0        3,394
=====  ========  =====================================  ========  ========  =========  ========  =======  ==========

.. [1] a trial global route of P1 outside the flow, signal nets only
.. [2] timed with a hand-edited copy of the partition views; not rebuilt by make
.. [5] leaf clock gates, timed with the partition's routed views
.. [6] from the T3 placement, before the leaf gates; slack after repair at global route with both
   corners in one session; detailed routing stopped in its second iteration with 3,515
   violations left
.. [7] whole sign-off run after the assertion change in fxm_bank; SIGNOFF PASS, 29 checks
.. [8] the ECO stages wrote their databases after an extraction, which dropped the router's
   patches; the DRC markers and 4 shapes missing from the GDS come from that
.. [9] the committed ECO stages from T7's routed database; whole sign-off run: DRC, LVS and
   routing rules clean, 2 slew pins over the limit; its levels item failed because the
   partition's sign-off folder had been emptied (P6 reran it), which also left the partitions'
   power out of its power figure
.. [10] whole sign-off run again on P4's database, after its report folder had been emptied by
   a stray run; SIGNOFF PASS, 29 checks, the same figures as P5
.. [11] from T4's scan placement: a binary clock trunk to the partition pins, the slew repairs
   with margins; slack and hold from flat timing (``make flat-timing``), skew 67.8 ps at SS;
   its sign-off run was stopped once hold at FF (-6.0 ps, one scan path) had failed
.. [12] T9's ECO database through the threshold-voltage swap stage again, which now also mends
   a hold miss at the clock leaves (3 flavour changes); whole sign-off run: SIGNOFF PASS,
   29 checks; slack is sign-off's worst over both modes and all corners
.. [13] scan chains reordered by clock leaf after the tree; whole sign-off run: 28 checks passed,
   ``record`` failed (wire length 2.6% under P4's); hold cells 1,829 against P4's 2,111
.. [14] clean ``make signoff`` runs stopped by the machine's shutdown, build folders lost; P8
   rebuilt P4's netlist exactly and P9 P7's (runs/closure.rst)
.. [15] T13's routed database: the ECO repair with every guide kept by an incremental global
   route and 2,170 nets routed again; the router's first iteration reached 501,005 violations and
   was stopped
.. [16] T13's routed database: the ECO repair routed again from the kept guides, then the swap
   and final stages; sign-off's worst over modes; ``make flat-timing`` fails on one pin at
   329.7 ps (runs/closure.rst)
.. [17] one ``make signoff THREADS=8 RUN=T14 SIGNOFF_ARGS=--record`` without a stop, from an empty
   build folder in a fresh clone at e8825fc; the same final DEF, netlists and views as P10 and
   T13, and the same sign-off figures
.. [18] ``make vole_fxm-eco-guides THREADS=8`` on T13's routed database, the ECO stage only: the
   same flow reports as E5 and an extracted SPEF equal to E5's but for its header; the target was
   removed at d566494, whose ECO stage falls back to E5's route
.. [19] T14's routed database: E4's ECO with the SPEF from a session of its own; 10,458 and 738
   violations after two iterations, then a stop on a pin without access point (DRT-1231)
.. [20] ``make signoff THREADS=8 RUN=T15 SIGNOFF_ARGS=--record`` of d566494, stopped in the
   top's detailed route; P12's netlist, views and LEF equal P11's byte for byte
.. [21] the top stages of d566494 from placement on P11's partition; slack and hold are the ECO's
   reading before its repair; its route stopped (DRT-1231) and fell back, in the same session, to
   the route from the kept guides, which ended after 64 iterations with 614 violations
   (runs/closure.rst); its final GDS is pictured in runs/vole_fxm_layout_E8.png, made by
   flow/common/layout_png.py
.. [22] E8's routed database: the ECO stage that takes out the stopping pin's net and routes
   again, that net taken out before the first route; routed with 0 violations; slack and hold
   are the ECO session's reading after its route (runs/closure.rst)
.. [23] ``make signoff THREADS=8 RUN=T16 SIGNOFF_ARGS=--record`` of fc23668 in a clean clone with
   an empty build folder; P13's netlist, views and LEF equal P11's byte for byte; T16's sign-off
   passed, and the project's clock report (skew 103.4 ps at SS) and flat timing (shift, SS,
   setup -12.5 ps) failed, so latency-table, partition-budgets and integration-timing were not
   made in the run (runs/closure.rst)
.. [24] ``make vole_fxm-eco-incremental THREADS=4`` on a copy of E8's routed database: the first
   route session stopped on DRT-1231, the second, with that pin's net taken out, routed clean;
   slack and hold are the stage's reading after its route (runs/closure.rst)
.. [25] ``make fxm_part-views fxm_part-report fxm_part-picture THREADS=8`` of bb5c8dd in a clean
   clone with an empty build folder, then ``make signoff THREADS=8 RUN=T17 SIGNOFF_ARGS=--record``
   of 9a0f28b in the same build (no partition input differs; make kept the partition's stages);
   P14's netlist, views, LEF and DEF equal P13's byte for byte; both sign-off runs passed, and the
   clock report failed on its own script's fault, mended in 5f6382e and run again with
   latency-table on T17's build (runs/closure.rst)
.. [26] the tree, its repair and the global route of 9a0f28b's trunk allowance on a copy of T16's
   placed database at four threads, outside make; slack and hold are the global route stage's
   reading after its repair (runs/closure.rst)
.. [27] E11's tree with a double-spacing rule on the trunk nets, global and detailed route at four
   threads, outside make; slack and hold are read on the extracted routed database before any ECO
   (runs/closure.rst)
.. [28] ``make fxm_part-views fxm_part-report fxm_part-picture THREADS=8`` of 4a328f6 (the
   overhead-lock mends) in a clean clone with an empty build folder; slack and hold are
   sign-off's, read in the first minutes of the ``make signoff`` that was then stopped; the
   flow's report read +2.9 and -1.6 ps (runs/closure.rst)
.. [29] the partition's new ECO stage on P15's routed database, in the same build; P16 is the
   flow's report after the route (not signed off), P17's slack is sign-off's timing check alone,
   its hold the flow's report; both were replaced (runs/closure.rst)
.. [30] the ECO stage of 3b25e18 on P15's routed database, then ``make signoff THREADS=8
   RUN=T18 SIGNOFF_ARGS=--record`` of 3b25e18 in the same build; sign-off meets setup and hold
   and fails the drop (0.615%), the clock slew (82.2 ps at TT) and the scan enable's slew
   (322.8 ps at FF) (runs/closure.rst)
.. [31] the top of that ``make signoff``, on P18's views; its own checks all pass, ``levels``
   fails on the partition's verdict; flat timing (transition), the clock report (skew 113.1 ps)
   and integration-timing failed in the run, the last passing when run by hand afterwards
   (runs/closure.rst)
.. [32] P18's ECO with a twin buffer for each slow clock leaf, outside make at four threads;
   slack and hold are sign-off's timing check; not committed (runs/closure.rst)
.. [33] the tree of 7ccd3a9 with the ECO of 3b25e18, ``make fxm_part-views fxm_part-report
   THREADS=4`` in a clone of its own, then the whole sign-off command: clock slew passes, drop
   and scan enable slew fail (runs/closure.rst)
.. [34] the partition flow of 3e1972a from P20's scan database in a trial clone at eight threads;
   stopped in its detailed route once P22, of the same inputs, was under way
.. [35] the top's tree stage of 3e1972a on T18's scan database, outside make: the one register
   that T18 clocked last is moved to a leaf 2.0 um away (runs/closure.rst)
.. [36] ``make signoff THREADS=8 RUN=T19 SIGNOFF_ARGS=--record`` of 3e1972a in a clean clone with
   an empty build folder; P22's sign-off fails the VSS drop (0.507%) and the clock slew (69.0 ps
   at TT); T19 was stopped in the top's detailed route once T20 had started (runs/closure.rst)
.. [37] the partition's tree stage of c94d8ef on P22's scan database, outside make: 6 leaf
   buffers moved, worst estimated clock slew at TT 24.7 ps against P22's 32.2 ps
.. [38] ``make signoff THREADS=8 RUN=T20 SIGNOFF_ARGS=--record`` of c94d8ef in a clean clone with
   an empty build folder, pinned to eleven cores; P23's sign-off fails hold at FF by 3.1 ps on one
   scan input path (runs/closure.rst)
.. [39] P23's databases read by the ECO's leftover-hold step in sessions of one corner each, in
   a trial clone: on the repaired database before the route, then on the routed ECO database;
   both stopped after the readings, which equalled the session with both corners; not committed
   (runs/closure.rst)
.. [40] P23's routed database through the partition ECO that reads the SDC again after the
   routed parasitics, then the final stages and the whole sign-off command, in a trial clone at
   eight threads on four cores (runs/closure.rst)
.. [41] the top's tree stage of c691ac3 on T20's and on T18's scan databases, outside make: two
   registers of T20 and the one of T18 move to a nearer leaf (runs/closure.rst)
.. [42] ``make signoff THREADS=8 RUN=T21 SIGNOFF_ARGS=--record`` of f4df0c8 in a clean clone with
   an empty build folder, pinned to eleven cores; stopped after the partition's sign-off, since
   the alignment's RTL changed (40ed2b1) before the top was built (runs/closure.rst)
.. [43] ``make signoff THREADS=8 RUN=T22 SIGNOFF_ARGS=--record`` of aad15d4 in a clean clone with
   an empty build folder; the partition's databases equal P26's byte for byte; the top's
   sign-off fails ``slack`` alone (runs/closure.rst)
.. [44] a delay cell at the failing SI pin and a stronger driver on the failing D pin's wire,
   placed on T22's final ECO database with every other cell locked and only the touched nets
   routed again, outside make (runs/closure.rst)
.. [45] ``make clock-report flat-timing THREADS=8 RUN=E17`` of a65603b on a copy of T22's build,
   from the routed database on (the ECO with the partition clock trim, the flavour swaps, the fix
   stage, the final stages and both project checks); flat timing's figures. E17a ran the fix stage
   alone on T22's flavour-swapped database at three threads (runs/closure.rst)
.. [46] ``make signoff THREADS=8 RUN=T23 SIGNOFF_ARGS=--record`` of a65603b in a clean clone with
   an empty build folder; P28's final DEF equals P27's byte for byte; the run's own sign-off of
   the top failed ``slack`` only on the stale pending row ``vole_fxm:slack``, and ``signoff run``
   at aadffeb, which removes it, passes on T23's databases (runs/closure.rst)
.. [47] ``make signoff THREADS=8 RUN=T24 SIGNOFF_ARGS=--release`` of 0dfeefd in a clean clone
   with an empty build folder; the final DEFs of both levels equal P28's and T23's byte for byte,
   and the run's own sign-off with the release bars passes at both levels (runs/closure.rst)
.. [48] ``make signoff`` of c134259, without arguments, so at 4 threads and with no run name, in
   a clean clone with an empty build folder; both levels pass the sign-off command, the hand-off
   stops for want of a run name, and the checks that read it do not run (runs/closure.rst)
.. [49] ``make signoff`` of 4052f56, without arguments, so at 8 threads and run 4052f56a6901, in a
   clean clone with an empty build folder, beside P30 and T25; the final DEFs of both levels equal
   P30's and T25's byte for byte, the record check finds the sign-off figures of runs/signoff.csv,
   every check passes and the make exits 0 (runs/closure.rst)
.. [50] ``make signoff THREADS=4`` of b91babd in another clone on P31's and T26's build folder,
   whose layout stages were all up to date: the sign-off command on both levels and the project's
   checks again; every step passes, and the make prints no line that names FAIL (runs/closure.rst)
.. [51] ``make signoff`` of fbd764a, without arguments, so at 8 threads and run fbd764aa7744, in a
   clean clone with an empty build folder after the machine's restart; both levels pass the sign-off
   command with the figures of runs/signoff.csv, every check passes and the make exits 0 after
   6 h 1 min (runs/closure.rst)
.. [4] sign-off's extracted timing, worst over modes and corners; DRC is sign-off's count
.. [3] timed with the partition's placement-stage abstract, whose clock tree path of 4.85 ns
   makes slack at the partition boundary meaningless; the top's own paths are valid

Runs P10 (``fxm_part``) and T13 (``vole_fxm``) are the first clean run of ``make signoff
THREADS=8``, with the layout built at 30d88d8 and the top's GDS and everything after it made again
at df3b2f4. P11 and T14 are the second, made without a stop at e8825fc, and they are the final
run ("Closure runs: scan order, slew at the partition pins, ECO route and the clean run"). E4 to
E6     vole_fxm  E5 again from make [18]_               --        --        --         --        --       --

Records: "fxm_part trial placement" (P1, P2), "fxm_part back end" (P3, P4), "Placement gate" (T2,
T3), "vole_fxm timing views, leaf clock gates and clock tree" (T3 to T5), "vole_fxm routing, ECO and
sign-off" (P5, T6 to T10, P6), "Closure runs: scan order, slew at the partition pins, ECO route and
the clean run" (P7 to P13, T11 to T16, E4 to E10), "Clean run T17: the trunk allowance at its routed
figure, and flat timing's port references" (P14, T17, E11, E12), "Repair run T18: functional mends,
the partition's routed ECO and the hand-off reference" (P15 to P19, T18), "Clean run T20: supply
stacks in the SRAM channels, the scan enable's clusters and stray clock sinks" (P20 to P25, T19,
T20, E13 to E15), "Clean run T22: the alignment mend laid out with both levels" (P26, P27, T21, T22,
E16), "Clean run T23: the partition clock trim on the routed trunk, and the fix stage" (E17, P28,
T23), "Release rebuild T24" (P29, T24), "make signoff without arguments" (P30 to P33, T25 to T28),
"Hold buffers and long nets" (P4, T10), "Testbench and model findings", and "Vole-FXM run history"
(P1 to T10, and the changes before P10 and T13).
