Vole-FXM run history
====================

This record follows the design from its first synthesis to the clean run that gives the final
figures (P10 for the partition, T13 for the top). Each run's own record holds its logs,
diagnosis and fix, and the table of runs is in "Runs". Here we keep the figures that the
specification, the integration notes and the README gave while the design was on its way, each
with the run that measured it. None of them describes the final layout.

Partition
---------

- The first synthesis (P1) gave 10,870 standard cells against the planned 24,000. The
  register-bus change after the first placed run brought it to 10,863, and P2 placed it with
  +10.4 ps of setup slack at SS over all paths, the justification loop included (record
  "fxm_part trial placement").
- The first routed partition (P3) failed its first whole sign-off run. P4 rebuilt it from the
  floorplan with the constraint and repair changes and gave SIGNOFF PASS with 28 checks. P5 and
  P6 repeated the run on P4's database, after the assertion change in ``fxm_bank`` and after a
  stray run had emptied the report folder, and passed with 29 checks (records "fxm_part back
  end" and "vole_fxm routing, ECO and sign-off").

Sign-off of P3 and P4 (``make fxm_part-signoff``, report build/signoff/fxm_part/report.json):

=================================================  ========================================  ==================
check                                              P3                                        P4
=================================================  ========================================  ==================
bench, coverage, mutants, gate-level simulation    pass, lines 99.5%, branches 99.6%         pass
equivalence, crossings                             pass                                      pass
placement, macros, grid, routing                   pass, 0 router violations                 pass
power                                              61.85 mW at TT on ``+test=workload``,     pass
                                                   55.05 mW of it SRAMs (estimate)
IR drop (estimate)                                 0.48% VDD, 0.36% VSS                      0.47%
DRC                                                0 violations in the judged rules          0
LVS                                                0 shorts, 0 opens of 13,617 nets          pass
setup and hold                                     fail: setup -27.3 ps at SS in ``func``,   +1.9 ps at SS,
                                                   hold -22.9 ps at FF on ``csr_`` inputs    +5.2 ps at FF
slew                                               fail: 6 pins over 320 ps at SS            0 pins over
structure                                          fail: unused ``csr_`` bits not listed     pass
record                                             error: no row in runs/signoff.csv         pass
=================================================  ========================================  ==================

The 55.05 mW that the macros' typical-only Liberty gives the eight SRAMs on the workload run is
well above the 32 mW that the IR budget assumes for them.

P4's routed partition had 13,186 standard cells without fill, decap and taps (``make
fxm_part-report``), of which 2,096 were hold buffers of 152.8 um2, 9.2% of its 1,667.5 um2 of
standard cells. Its SLVT share was 773 cells, 5.9%. Utilization rose from 54% at the start to
59.2% routed. Its clock latencies from the ``clk`` pin on its extracted parasitics were:

======  ===========================  ===========================  ==================
corner  flops, min / mean / max      SRAMs, min / mean / max      worst clock slew
======  ===========================  ===========================  ==================
SS      220.9 / 258.2 / 277.0 ps     254.7 / 258.0 / 260.5 ps     58.8 ps
TT      166.4 / 193.5 / 211.8 ps     189.7 / 192.8 / 196.0 ps     51.7 ps
FF      135.8 / 156.9 / 175.1 ps     152.8 / 156.1 / 160.0 ps     51.1 ps
======  ===========================  ===========================  ==================

The partition's tree took up to 277 ps, 27 ps over its 250 ps share, so the top's segment to
``u_part3`` had to stay under 323 ps. The partition alone spread 56 ps at SS.

Top
---

- T1 to T4 placed the top. T3 measured an idle-to-full power ratio of 19.49% (``make
  power-ratio``, placement parasitics), against 15%, and the top synthesized to 18,225 cells.
  The leaf clock gates brought the top to 17,016 cells (T4) and the flops on free clocks from
  1,721 to 564 (record "vole_fxm timing views, leaf clock gates and clock tree").
- T5 built the first tree and stopped in detailed routing. T6 routed the top on the track-grid
  floorplan and failed sign-off on hold at FF, reset paths in shift mode, slew and clock-pin slew
  (record "vole_fxm routing, ECO and sign-off").
- T7 added the ECO and the flavour-swap stages. Its router patches were lost in the ECO stages,
  and its trunk, a chain with one repeater a copy, reached ``u_part0`` 30 to 46 ps before the
  other copies once routed, so the skew across both levels was 112.0 ps at SS against 100 ps.
  The long trunk wires also read about 35 ps faster at placement estimates than routed, which
  is the offset by which the tree stage now aims its taps.
- T8 kept the router's patches and left two slew pins over the limit. T9 built the binary trunk
  and missed hold at FF by 6.0 ps on one scan stitch. T10 mended that path in the swap stage
  and gave SIGNOFF PASS with 29 checks, the partition's run P6 judging its GDS.

Sign-off of T10 (``signoff run signoff/vole_fxm.toml``, figures in runs/signoff.csv):

=================================================  ===========================================
check                                              T10
=================================================  ===========================================
bench, coverage, mutants, gate-level simulation    pass, lines 99.4%, branches 97.6%, mutants
                                                   29 of 30, 16 of 20 control
equivalence, crossings, clocks, IR drop, power     pass, IR 1.10% (7.7 mV), 296.2 mW at TT
                                                   (estimates), clock slew 31.1 ps at TT
setup and hold                                     +41.7 ps at SS in ``shift``, +65.2 ps in
                                                   ``func``, hold +0.9 ps at FF on one scan path
slew                                               0 pins over, worst 307.5 ps at SS
routing, DRC, LVS                                  0 violations, 0 shapes missing from the GDS,
                                                   0 opens, 0 shorts
=================================================  ===========================================

The project's scripts on T10's final databases:

- ``make flat-timing``: setup +65.2 ps at SS, hold +0.9 ps at FF, 0 unannotated drivers.
- ``make clock-report``: largest insertion 533.8 ps at SS, skew 67.8 ps at SS and 77.3 ps at
  FF, hold buffers 9.07% of the cell area of both levels (T9 gave the same figures). The
  partition pins arrived at 256 to 264 ps at SS, the partitions' late arrivals started within
  8.4 ps of each other (468.7 to 477.1 ps at SS), the top's own sinks spanned 466.0 to 531.4 ps
  and its four SRAMs saw 419.7 to 486.8 ps at SS and 263.3 to 307.5 ps at FF.
- The mean ``core_clk`` arrival at the top's registers was 464.1 ps at SS and 283.7 ps at FF, and
  that of ``reg_clk`` at the register port registers 133.1 and 78.5 ps. Run T6 had given a mean
  core_clk arrival at the port registers of 427.8 ps at SS, 322.1 ps at TT and 262.1 ps at FF.
- ``make power-ratio``: 10.42% for the partition (P4's final database) and 11.19% for the top
  with its partitions (T7 had given 10.97%).
- ``make scan-shift``: 4 of 4 partition chains and 21 of 21 top chains, the partition chains
  then passing through a one-flop stand-in of each copy.
- SLVT share 4.4% at the top (987 cells). ``make check-floorplan`` gave 0 misses on the placed
  top.

T10's top had 22,659 placed standard cells without taps and fill (3,318.4 um2), so both levels
placed 4 x 13,186 + 22,659 = 75,403 standard cells against the 112,000 of the estimate. T6
had drawn 296 mW at TT on the workload, 283 mW of it in the macros, the partitions counted with
their own run.

After T10
---------

Three changes followed T10, and none of them was run through sign-off before the clean run:

- The scan chains of both levels are reordered by clock leaf after the tree. On the same trees
  the stitches across leaf buffers went from 1,081 to 213 in the partition and from 3,069 to 516
  at the top, and the hold buffers from the repair after the tree from 1,810 to 1,548 and from
  2,569 to 1,668, at placement estimates (record "Hold buffers and long nets" gives the cause).
- The top's SDC sets the kit's 320 ps transition limit on the whole design, since the partition
  views give their input pins none. On T10's final database that limit showed 88 partition pins
  over 320 ps at SS (worst ``u_part3/csr_wdata[31]`` at 568.7 ps), which neither the repair nor
  sign-off had seen.
- ``make signoff`` also runs flat timing by mode, the scan shift on the final netlists with the
  partition's netlist in every copy, the hand-off folder, the chip-level timing of the edges,
  the latency and budget tables and the hold-buffer classes.

Runs P10 and T13 rebuild both levels with these changes from a clean checkout. Their figures are
in "Vole-FXM specification", section "Sign-off".
