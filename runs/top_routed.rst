vole_fxm routing, ECO and sign-off
==================================

Runs: T6 is ``make vole_fxm-route vole_fxm-views vole_fxm-report`` on the committed flow, from
a new synthesis, with the partition's routed views (run P4), followed by a whole ``signoff run
signoff/vole_fxm.toml``. T7 is the same flow from the clock tree on, after the leaf-buffer change
below, with the ECO stage between detailed routing and the final database. P5 is a whole sign-off
run of the partition on the same database as P4, after the assertion change below.

Floorplan on the track grid (T6)
--------------------------------

T5's detailed route failed because three partition copies and all four overhead SRAMs had their
pins off the routing tracks. The copy pitch of 72.9 um was a multiple of the row and the M8 strap
pitch but not of the 48 nm M4 pitch, and the SRAM row stood on the core edge at 1.08 um, which is
22.5 M4 pitches from the die origin. ``make check-floorplan`` now checks every macro pin against
its layer's tracks. On the T4 floorplan it fails::

    FAIL copy pitch [72.9] um a multiple of 6.48 um
    FAIL u_part* pins on their layer's tracks (1341 not: ['u_part0/csr_ack', ...])
    FAIL *u_oh_store* pins on their layer's tracks (552 not: [...rd_out[0]', ...])
    FAIL *u_oh_store* pins clear of M5 tracks (276 crossed: [...])

The macros are now placed on a 0.432 x 2.16 um grid from the die origin, the copy pitch is
71.28 um (11 M8 strap pitches of 6.48 um, 8.64 um channels), and the SRAM row stands 1.08 um
above the core edge. The outline became 164.544 x 329.13 um. All floorplan targets pass on T6.

=====================================  ================  ===========================
figure                                 T4                T6
=====================================  ================  ===========================
outline (um)                           166.32 x 332.64   164.544 x 329.13
copy pitch, channel (um)               72.9, 10.26       71.28, 8.64
partition pins off track               1,341             0
SRAM pins off track                    552               0
placed setup WNS at SS (ps)            +169.2            +166.1
global route overflow                  0 (T5)            0
detailed route violations              3,515 (T5)        0 after 7 iterations, 32 min
=====================================  ================  ===========================

Sign-off of T6
--------------

The whole sign-off run of T6 passed DRC (0 violations on 113 windows), LVS, IR drop (1.10%,
7.7 mV), power (296 mW with the partitions' own runs), equivalence, routing and the bench. It
failed on these items, apart from pending rows that no longer had a failure under them::

    slack hold/func/FF -0.006642 ns, u_oh_store1.link_data[18]_reg/QN to u_oh_store1.u_sram.u_macro/wd_in[18]; 3 endpoints
    slack setup/shift/SS -0.076095 ns, core_rst_n to u_compact.prefix_count[2]_reg/D; 84 endpoints
    electrical slew/func/SS 89 pins over; worst place4499/Y 0.3957 ns (at most 0.32)
    electrical slew/func/TT 10 pins over; worst u_pipeline_gate.u_icg/SE 0.3269 ns (at most 0.32)
    clocks slew/func/TT 127.48 ps (at most 60), u_oh_store1.link_data[68]_reg/CLK; 71 of 4427 pins over
    gatesim final/test=workload: Assertion failed in ...u_u_part3.g_bank[2].u_bank.hold_free_at_write
    crossings unlisted/func: 111 crossings with no [[crossing]] entry

- The flow repairs in functional mode, where ``scan_en`` and ``test_mode`` are held low. It
  therefore never saw the slew of those nets, nor the path from the reset pins around the
  bypassed synchronizers, which shift mode times against the same 1 ns bound. The post-route
  repair of the slow corner also missed 89 slews that the extracted parasitics show.
- The SRAM hold miss is an SRAM clocked 50 ps after the registers that feed it, at FF.
- The 71 clock pins sat on five nets whose driving buffer stood 40 to 75 um away, left there by
  the tree builder's upper levels and by the long-wire repair, which put repeaters in the
  channels.
- The assertion fired at 2 ns in every gate-level run of the final netlist, before the reset had
  reached the partition through the top's and the partition's synchronizers. It now judges
  nothing before the first reset. The synthesized netlist is the same, and the bank proof still
  passes.
- The crossings are those of the register bridge and the reset pins, now listed with their
  schemes.

Flat timing of T6 (``make flat-timing``) passed at SS (setup +16.0 ps, hold +10.9 ps) and failed
at FF (hold -6.6 ps, the same SRAM path). Paths into ``u_part2`` and ``u_part3`` from the top's
deinterleave registers missed hold by up to 3.5 ps, while the top's timing against the
partition's view passed them. That is the margin which the partition's view hides.

Leaf clock buffers and ECO (T7)
-------------------------------

The tree stage now moves every clock buffer that drives registers to the centre of its
registers when it stands more than 15 um away (37 buffers in T7). At placement estimates the
largest clock-pin slew at TT fell from 127 ps to 48.2 ps, with the same spread of 76 ps across
both levels at SS.

An ECO stage (flow/vole_fxm/eco.tcl) runs on the routed database. It extracts the parasitics,
repairs slew and setup with ``scan_en`` and ``test_mode`` free, and then hold in functional mode
with 15 ps more hold uncertainty on the partition clock pins, for the margin that flat timing
showed. Only new and resized cells move, every net that touches them is routed again, and the
database is filled again.

An incremental route that kept the untouched nets' wires ran for 26 minutes and then stopped::

    Error: checkConnectivity break, net scan_in[19]
    make: *** [...eco.odb] Segmentation fault

The ECO stage therefore routes every signal net again after the repair (33 minutes). That
reroute moved the timing by more than the repair margins: before the ECO, T7 read setup +13.2 ps
and hold -8.3 ps at the routed parasitics, and after repair and reroute -2.8 ps and -5.5 ps, with
18 slew misses. The clock nets were routed again too, which moved the clock arrivals by up to
45 ps at the partition pins. A second stage (flow/vole_fxm/eco_vt.tcl) then changes only the
threshold voltage flavour of cells, which keeps every wire. It made 24 cells on setup and slew
misses one flavour faster and four cells on hold misses, the launching registers included, one
flavour slower. Its choices are made from the timing before any swap, because slacks read in the
same session after a master swap were wrong (-922 ps where a new session reads +63.5 ps).

========================================  ==========  ==========  ==========
flow report on extracted parasitics       before ECO  after ECO   after swaps
========================================  ==========  ==========  ==========
setup WNS, func, SS (ps)                  +13.2       -2.8        +72.5
hold WNS, func, FF (ps)                   -8.3        -5.5        +1.4
setup WNS, shift, SS (ps)                 -76 (T6)    --          +4.2
slew misses at SS                         54          18          2
hold buffers in the top                   2,737       3,127       3,127
========================================  ==========  ==========  ==========

The two slew misses left are place4794/A (364 ps at SS) and place4482/Y (335 ps), over the
320 ps limit. A faster flavour of their drivers was not enough, and a larger driver needs a new
route.

Flat timing and clock distribution (T7)
---------------------------------------

``make flat-timing`` reads the top's and the partition's final netlists and SPEF in OpenSTA,
each partition's SPEF at its instance path, one session a corner.

=====================================  ==========  ==========
figure                                 SS          FF
=====================================  ==========  ==========
setup WNS, whole design (ps)           +72.5       +325.1
hold WNS, whole design (ps)            +11.1       +1.4
worst hold across a partition edge     +68.9       +18.3
unannotated drivers with loads         0           0
=====================================  ==========  ==========

``make clock-report`` measures from the ``core_clk`` pin to all 11,508 flops and 36 SRAMs on the
same flat design, early and late arrivals with the SDC's derates.

=====================================  ==========  ==========  =========
figure                                 SS          FF          limit
=====================================  ==========  ==========  =========
largest insertion delay (ps)           531.9       357.7       600
skew across both levels (ps)           112.0       93.9        100
hold buffers, share of cell area       9.20%       9.20%       under 10%
=====================================  ==========  ==========  =========

The skew misses at SS. The partition clock pins were balanced within 16 ps at placement
estimates but arrive at 188 to 263 ps once routed, ``u_part0`` about 30 ps before the others,
and the top's registers span 368 to 496 ps. A rebalance of the trunk against routed parasitics
is open. The latency table per partition and SRAM is build/flat/clock_latency.txt, and
"Vole-FXM integration notes" gives it.

Power ratio
-----------

The T4 re-measurement of the top (negative and 174 mW partition powers, 93.8% of pins
annotated) had two causes in scripts/power_ratio.py, both fixed:

- Verilator ignores the scope of ``$dumpvars``, so the testbench's ``real`` variables reached the
  VCD, and OpenSTA read one real value as a time stamp (``#6``) that reset the time line. Duties
  above 1 and below 0 followed. Only the bench's design is now traced (tests/power/trace.vlt), and
  the script fails on a VCD that declares a real or string variable, or on any pin whose duty
  lies outside 0 to 1.
- OpenSTA spreads activity only from registers and clock gates, so the logic behind an SRAM's or
  a partition view's clocked outputs got none. The power session now reads copies of the macro
  views without their clock-to-output arcs (tests/power/macro_views.tcl), and those outputs take
  their activity from the VCD.

Both failures were seen on bad inputs: the old VCD fails on its real variable, and a partition
VCD with a ``#6`` inserted fails with 9,845 pins outside 0 to 1. The target now runs on the
final databases, clock trees included:

====================================  ==========  ==========  ========
standard cells, TT, mW                full load   idle        ratio
====================================  ==========  ==========  ========
fxm_part alone (P4 final)             6.4602      0.6729      10.42%
vole_fxm with its partitions (T7)     36.9504     4.0518      10.97%
vole_fxm with its partitions (T10)    36.9784     4.1378      11.19%
====================================  ==========  ==========  ========

Every pin took its activity from the simulation at both levels. Switching on top-level nets that
partition outputs drive is booked to the partition view, which gives it no power (about
0.03 mW), and the SRAM models drive unknown read data while disabled, which Verilator turns into
toggles; both make the full-load figure slightly larger.

Sign-off of T7
--------------

The whole run (``signoff run signoff/vole_fxm.toml --record``) passed the bench, coverage,
mutants, gate-level simulation (the assertion change took effect), equivalence, crossings,
clocks (slew 31.1 ps, port skew 26.2 ps), IR drop (1.10%) and power. It failed on these items,
besides pending rows with no failure left under them::

    slack setup/shift/SS -0.005322 ns, core_rst_n to u_deinterleave.part_valid[4]_reg/D; 1 endpoint
    electrical slew/func/SS 2 pins over; worst place4794/A 0.3639 ns (at most 0.32)
    drc rule/V1.M2.EN.2: 13443 of 'enclosure of V1 by M2 on one side : 5nm'
    lvs gds/wires: 4 wires, vias or pins of the database are missing from the GDS (on M2)
    routing rules/Min_Area/M2: 12512

The layout misses have one cause. Both ECO stages of T7 wrote their database after an
extraction in the same session, and extraction drops the router's patches: T6's DEF holds
31,093 patch rectangles and T7's none. The committed ECO stage writes its database before the
closing extraction, and the swap stage reads that stage's SPEF instead of extracting. Run T8
is that flow from T7's routed database. Its detailed route ended with 0 violations, its DEF holds
31,404 patch rectangles again, and the swap stage, now with shift mode's reset paths in its
setup search, made 31 cells faster and 4 slower. The flow's final report reads setup +72.5 ps
(func) and +59.9 ps (shift) at SS, hold +1.4 ps at FF, and the same two slew pins over the
limit. T8 was not run through sign-off, flat timing or the clock report, so the T7 figures above
stand as the recorded ones.

Sign-off of T8 and P6
---------------------

The whole run on T8 (``signoff run signoff/vole_fxm.toml --record``) found DRC, LVS and the
routing rules clean: the four pending rows of T7's layout misses and the shift-mode setup row
failed only as "nothing fails under the pending row". Setup is +50.5 ps and hold +1.4 ps over
both modes and all corners. Two misses were left::

    electrical slew/func/SS: 2 pins over; worst place4794/A 0.3639 ns (at most 0.32), place4482/Y 0.3352 ns
    levels fxm_part: no run of its own has judged this GDS

The second had a cause of our own: a dry run of ``make -n signoff`` executes its recipe, since the
recipe calls ``$(MAKE)``, and so started a partition sign-off run that emptied the partition's
report folder before it was stopped. The same absence took the partitions out of T8's power
figure (48.7 mW, against 296.2 mW in T7 with the partitions' 61.9 mW each), so that figure is not
taken. Run P6 is the partition's whole sign-off run again on P4's database: SIGNOFF PASS,
29 checks, setup +1.9 ps at SS, hold +5.2 ps at FF, as in P5.

The slew pins drive partition inputs across the stack: place4482 (BUFx2) drives ``csr_addr[4]``
of three partitions, and place4795 drives a 1-fanout net into place4794. In T8's ECO log the
extracted routes before the ECO had 54 slew misses, which the repair mended; the full reroute
then left other nets of the same kind 35 to 70 ps over the limit (place4482/Y at 390.5 ps in the
ECO's own extraction). The repairs now carry margins: 20% at global route, with the scan and
test enables free so that their nets are seen, and 30% in the ECO ahead of the reroute.

Clock trunk (T9)
----------------

T7 and T8 clocked the partitions from a chain with one repeater a copy. At placement estimates
it reached the pins at 110, 153, 196 and 231 ps, and delay buffers at the lower three taps
balanced them to 215 to 231 ps. Routed, the late arrivals at the pins were 216.8, 252.0, 252.5
and 262.6 ps at SS: u_part0, behind one trunk wire, arrived 2 ps later than estimated and
u_part3, behind four, 35 ps later. With the partitions' internal late spread of 56.7 ps and the
top's own sinks at 420.0 to 496.4 ps, the skew across both levels was 112.0 ps.

The tree stage now builds a binary trunk (see "Vole-FXM specification", section "Clock
distribution"): feed, centre, branch and tap buffers, with the same cells and wire lengths to
each pin. It aims the taps 35 ps below the latency at which the partitions are balanced against
the top's registers, and reads the partition view's internal latency with the SDC's late derate.
Its log (tree.log)::

    Round 0: partition pins 221.7 221.7 221.7 221.7 ps, target 256.7, taps aim at 221.7; leaves 355.8 to 466.6 ps, target 491.4
    Round 3: partition pins 217.7 217.7 217.7 217.7 ps, target 256.7, taps aim at 221.7; leaves 472.2 to 502.0 ps, target 491.4

Run T9 is that tree from T4's scan placement, with the slew margins above: global route 0
overflow, setup +33.4 ps there; detailed route 0 violations in 46 minutes at 8 threads; ECO
with the full reroute. The stage log of the post-tree repair (cts.log) was overwritten by a
stray rebuild that was stopped; tree.log and every later log are kept. Routed, the partition pins
arrive at 255.6 to 263.8 ps at SS (``make vole_fxm-report``), within 1 ps of the aim. Flat
timing and the clock report on T9's final database:

====================  =============  =============
T9, flat              SS             FF
====================  =============  =============
setup WNS             +65.2 ps       +330.1 ps
hold WNS              +23.5 ps       -6.0 ps
insertion delay       533.8 ps       359.1 ps
skew                  67.8 ps        77.3 ps
hold buffers          9.07%          9.07%
====================  =============  =============

T9's sign-off run was stopped before drc, mutants and levels had run. Of the checks that ran,
electrical (no slew pin over), clocks, crossings, IR, power, gate-level simulation, equivalence,
bench and coverage passed; lvs, routing and electrical failed only on the pending rows that
T8 had left with nothing under them (since removed); and slack failed hold at FF in both modes on
one endpoint::

    fail hold/func/FF: -0.006002 ns (at least 0), u_reg_bridge.pad_pattern[36]_reg/QN to u_phy_rx.block[3]_reg/SI; 1 of 9838 endpoints miss

The path is a scan stitch with 0.6 ps of wire. Its launching register is already RVT, so the
swap stage could not slow it. The launch clock (core_clk_regs tree, 263.8 ps at FF) is 38 ps
ahead of the capture clock (gated pipeline tree, 301.7 ps). Trials on a copy of the final netlist
in flat timing at FF: the capturing register one flavour slower gave -4.0 ps; the launching
register's leaf buffer one flavour slower as well, -1.2 ps; the capturing register's leaf buffer
one flavour faster as well, +0.9 ps, with setup at SS unchanged (+65.2 ps).

Sign-off of T10
---------------

The swap stage now holds those three changes as a rule: for a hold miss whose path has no cell
left to slow, the launching register's leaf buffer goes one flavour slower, the capturing
register's leaf buffer one faster and the capturing register one slower. Run T10 is T9's ECO
database through that stage again (the log lists the one path and its two leaf buffers; the
other three hold paths in its search were left to the data-path swaps), then final, GDS and
views. The whole run (``signoff run signoff/vole_fxm.toml -j 8 --record``) gave SIGNOFF PASS
vole_fxm with 29 checks, the partition's run P6 judging its GDS. Its figures are in
runs/signoff.csv:

=================================  =================================================================
item                               T10
=================================  =================================================================
setup, worst                       +41.7 ps at SS in shift mode (core_rst_n to a register bridge
                                   register); +65.2 ps at SS in functional mode
hold, worst                        +0.9 ps at FF, the scan path above; +25.8 ps at SS
slew                               0 pins over; worst place4794/A 307.5 ps at SS (limit 320)
clocks                             clock slew 31.1 ps at TT (limit 60), core_clk port skew
                                   23.1 ps at SS (limit 50)
DRC, LVS, routing                  0 violations in the judged rules, 0 shapes missing from the
                                   GDS, 0 opens and 0 shorts of 24,434 signal nets
IR drop                            1.10% VDD, 0.90% VSS (estimate)
power                              296.2 mW at TT on the workload (the partitions' share from P6)
mutants, coverage                  29 of 30 and 16 of 20 control; lines 99.4%, branches 97.6%
cells, area                        22,659 placed standard cells without taps and fill, 3,318.4 um2;
                                   SLVT 987 cells, 4.4%
=================================  =================================================================

Flat timing on T10 (``make flat-timing``): setup +65.2 ps at SS, hold +0.9 ps at FF, boundary
hold at least +15.5 ps at FF. Clock report (``make clock-report``): insertion 533.8 ps at SS,
skew 67.8 ps at SS and 77.3 ps at FF, hold buffers 9.07% of the cell area of both levels.

The power ratio on T10's final database (``make power-ratio``) is 11.19% for the top with its
partitions, against 10.97% on T7; the top's own cells idle at 2.33 of 13.19 mW, and the longer
common clock path of the binary trunk's balance is the likely share of the rise (not measured
apart).

Left thin: hold at FF is +0.9 ps on one scan path in both levels' sign-off and in flat timing;
the partition's own margin stays +5.2 ps. The ECO still routes every signal net again.
