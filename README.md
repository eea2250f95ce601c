# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs, and each
partition holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.
The block is 164.112 x 328.32 um and the partition 131.328 x 62.37 um, as
`doc/specification.rst` derives them from the synthesized area.

![vole_fxm, routed (run T22, not signed off)](runs/vole_fxm_overview.png)

The RTL on this commit is not signed off. The alignment, overhead lock, PHY input gate and
register bridge were mended after the last signed-off run, and the top's hand-off views are
written without a port driving cell. The latest layout of this RTL is run T22: `make signoff
THREADS=8 RUN=T22 SIGNOFF_ARGS=--record` of commit aad15d4 in a fresh clone with an empty build
folder, without a stop (partition P27, top T22). The partition passes sign-off with 28 checks.
The top fails `slack` alone, by 9.4 ps of hold at FF on one scan stitch and 11.0 ps of setup in
shift mode at SS on the reset bypass path, both into `u_deinterleave.part_valid[7]_reg`. Its
other 28 checks pass, among them the clock slew that failed in T20 (now 48.0 ps at TT) and
`levels`. Of the project checks, flat timing fails with the same two misses and the clock
report fails on skew across both levels (103.0 ps at SS, limit 100 ps), because the routed
trunk brings the partitions' clock pins about 65 ps earlier than in T20. Every other project
check passes. The table below gives the figures of T22.

Trial E16 put a delay cell at the failing scan input and a stronger driver on the failing
register's D wire of T22's routed database, routing only the touched nets (0 violations). The
flow then read both paths as met (+37.3 ps of hold, +17.6 ps of setup), with two smaller misses
left (-6.2 ps of hold on another stitch, -1.8 ps of setup on the reset bypass paths into the
register bridge). E16 is outside the flow and had no sign-off run; its scripts are in
`runs/trials/E16` and run at commit 06d808c on a copy of T22's build. Records: "Clean run T22: the
alignment mend laid out with both levels" in `runs/closure.rst`, excerpts in
`runs/T22_signoff.txt`. `runs/signoff.csv` holds T22's sign-off figures.

The last run that signed off is T17, of the RTL before the mends: `make fxm_part-views
fxm_part-report fxm_part-picture THREADS=8` of commit bb5c8dd in a fresh clone with an empty
build folder, then, in the same build at commit 9a0f28b, `make signoff THREADS=8 RUN=T17
SIGNOFF_ARGS=--record` (runs P14 and T17). It gave SIGNOFF PASS for `fxm_part` with 28 checks
passed and for `vole_fxm` with 29 ("Clean run T17: the trunk allowance at its routed figure, and
flat timing's port references" in `runs/closure.rst`).
`runs/runs.rst` lists every run, and `runs/history.rst` the figures of the earlier runs.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks passed; setup +2.9 ps (SS), hold +3.5 ps (FF), clock slew 58.3 ps (TT) | P27, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | FAIL, 28 checks passed, `slack` failed: hold -9.4 ps at FF on `u_deinterleave.part_block[45]_reg/QN` to `u_deinterleave.part_valid[7]_reg/SI` (2 endpoints) and setup -11.0 ps in shift mode at SS on `core_rst_n` to `u_deinterleave.part_valid[7]_reg/D` (12 endpoints); setup +41.0 ps (func, SS), clock slew 48.0 ps (TT), DRC and LVS clean | T22, `signoff run signoff/vole_fxm.toml` |
| the top's two worst misses, targeted ECO | required | both met in the flow's reading (+37.3 ps hold, +17.6 ps setup), 0 route violations; -6.2 ps of hold and -1.8 ps of shift setup left elsewhere; no sign-off run | E16, outside make |
| flat setup and hold, both levels, SS and FF | close | FAIL: setup +41.0 ps (func) and -11.0 ps (shift) at SS, hold -9.4 ps at FF in both modes, 0 pins over the transition limit | T22, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 556.5 ps at SS | T22, `make clock-report` |
| skew across both levels | at most 100 ps | FAIL: 103.0 ps at SS, 63.1 ps at FF | T22, `make clock-report` |
| hold buffers | under 10% of cell area | 6.93% of both levels | T22, `make clock-report` |
| idle to full standard-cell power | at most 15% | partition 10.78%, top with partitions 11.52%, clock trees included | P27, T22, `make power-ratio` |
| SLVT share | at most 35% | partition 7.5% (944 of 12,661 standard cells), top 3.5% (835 of 23,742) | P27, T22, `make vt-share` |
| IR drop, partition and top | 0.5% and 2.5% (estimates) | partition 0.365% VDD, 0.365% VSS, top 1.15% VDD, 1.05% VSS (estimates) | P27, T22 |
| partition utilization at the start | 54% | 53.8% (cells and macros over core), free-row density 38.7% | P27 floorplan |
| die area | at most 8,200 and 54,160 um2 | 8,190.9 and 53,881 um2 | P27, T22, sign-off goals |
| size, placed cells of both levels | 112,000 estimated | 74,386 standard cells (4 x 12,661 + 23,742), routed | P27, T22 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | T22, sign-off bench |
| mutants caught | 85% of 30, 70% of 20 control | partition 29 of 30, 19 of 20 control, top 29 of 30, 17 of 20 control | T22, sign-off mutants |
| coverage | 90% of lines and branches | partition lines 99.5%, branches 99.6%, top lines 99.5%, branches 98.6% | T22, sign-off coverage |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top, the partition netlist in every copy; the moved-SI case fails on its chain | T22, `make scan-shift` |
| no unknown control output after reset | none | no unknown control output in 400 cycles | T22, `make xprop` |
| chip-level timing of the edges, hand-off Liberty | no negative slack | PASS in both modes at SS and FF, worst setup +175.9 ps (`scan_out`, func SS), worst hold +15.5 ps (`scan_out`, FF); the latency moved by 100 ps fails | T22, `make integration-timing` |
| hand-off views | every view, SDC replayed alike | 31 files, every mode and corner replayed alike | T22, `make handoff` |

## Closed and open

Closed on T17, for the RTL before the mends: sign-off of the partition and of the top, and every
project check.

Closed in T22, for this RTL: sign-off of the partition (P27), every sign-off check of the top but
`slack`, and every project check but flat timing and the clock report's skew. In T20 the clock
report and flat timing had passed on the layout before the last alignment mend.

On this commit:

- The RTL mends of the alignment (the rotation rule and which reports count), the overhead lock
  (only markers are sent at block 0, and a lane-1 marker behind a fall to HUNT starts the count),
  the PHY input gate (a 4,200-cycle drain window after the last clear) and the register bridge
  (`reg_ack` low from the assertion of `reg_rst_n`), each with a test in the project's
  testbenches that fails on the RTL before the mend. The top bench also keeps a partition
  provisioned while its instance's markers stop, and provisions two partitions at a time, with
  one report without an offset (which rotates) and with two known offsets that fit two numberings
  (which do not). Both benches pass with coverage and mutants in the sign-off command's function
  checks of P27 and T22 and in CI.
- The top's timing views and hand-off are written without a port driving cell, and the
  port-register latency stated to the chip team counts from the same ideal edge at each clock
  pin (`doc/integration.rst`). The hand-off refuses a view or hand-off SDC that sets a driving
  cell.
- `make signoff` runs the SLVT share check on each level's final database (`make vt-share`).
- The partition flow has an ECO stage on the routed database. It groups the scan enable's loads
  in clusters of at most 24 and, since dd965d0, reads the SDC again after the routed parasitics.
- Both trees move a leaf buffer beside its registers (the partition only where they lie within
  15 um), the partition gives each SRAM clock pin its own buffer beside the channel's supply
  stack, and the top moves stray registers to a nearer leaf of their own tree.

Open: a layout of this RTL that passes sign-off at both levels and every project check, from one
whole `make signoff` of one commit from an empty build folder. T22's misses are not mended in the
flow; trial E16 shows that a targeted ECO meets the two worst paths, and the skew needs the trunk
allowance to follow the routed trunk.

Open items stand in `signoff/pending`:

- `vole_fxm:slack`: T22's hold miss at FF (-9.4 ps, 2 endpoints) and setup miss in shift mode at
  SS (-11.0 ps, 12 endpoints), with the paths named above.
- `clock_skew`: the clock report's skew across both levels in T22, 103.0 ps at SS against
  100 ps; flat timing fails in the same run with the `slack` misses.
- `eco_incremental`: the flow's ECO stage routes every signal net again from the route stage's
  guides. The incremental route runs as a target of its own (`make vole_fxm-eco-incremental`)
  and routed clean in trial E10, but the flow does not use it. What moved the partition pins'
  clock arrivals across the ECO (+7.6 to +10.3 ps in T16, -0.3 to -1.9 ps in T17) is the
  coupling of the trunk nets to the signal wires routed beside them: their wires stay, and their
  coupling capacitance changes with each route. A double-spacing rule on the trunk nets (trial
  E12) cut that coupling to 20 to 48% of T17's and brought the pins 45 to 60 ps earlier, within
  5.3 ps of one another; it is not yet in the flow, and with it the trunk allowance of 60 ps
  would be too large.

Known weaknesses, from the run records in `runs/`:

- The SRAM views of the kit are typical only. Timing at the SRAM pins, the SRAMs' power and the
  IR drop are therefore estimates, and the views' flat 50 ps hold check at every corner costs
  hold buffers on the SRAM inputs ("Hold buffers and long nets").
- The fakeram macros have no layout, so they are empty cells in the GDS, and DRC and LVS see only
  their LEF pins.
- The kit has one set of extraction rules, so the SPEF of every corner carries the same
  parasitics.
- The top's ECO routes every signal net again after its repair (about 70 minutes in T16 and
  T17), from the route stage's guides. The trunk nets keep their wires but not their coupling,
  so the partition pins' clock arrivals move after the trunk was balanced (by up to 16 ps in
  T14, 10.3 ps in T16 and 1.9 ps in T17). The four pins arrive 24.6 ps apart in T22 (222.8 to
  247.4 ps at SS after the ECO, 15.8 ps apart before it).
- Hold at FF: +3.5 ps in P27, -9.4 ps at the top in T22 (+7.6 ps in T20). Every flow session but
  the partition ECO reads the SDC before the routed parasitics, so it counts the port budgets
  from another register than sign-off (the partition's views and final report, and the top's
  ECO, whose margins allow for it).
- The partition's clock slew is 58.3 ps at TT in P27, against a limit of 60 ps.
- The worst data slew at the top is 270.6 ps at SS (`_20499_/B2`, T22), over the aim of 250 ps.
  Inside the partition sign-off reads 283.9 ps at FF (P27).
- Top setup at SS is +41.0 ps in functional mode (`u_compact.start_out_reg` to
  `u_deinterleave.part_block[315]_reg`) in T22.
- The chip-level timing of the edges reads under flat timing on the outputs: in T20 by 66 ps of
  setup and 27 ps of hold at SS (T18: about 45 ps of both), and by 58 ps of setup at FF. In a
  session on T18's hand-off, 24.3 ps of it at SS (15.0 ps at FF) was the on-chip derate that the
  chip-level session puts on the stated latency of the outside clock buffers, which flat timing
  does not put on a common clock path. The rest comes from the block's model arcs and was not
  analysed further.
- Hold repair at both levels places more cells than the routed design needs. The fixes at the
  cause listed in "Hold buffers and long nets" (repair by path kind after routing, a minimum
  input delay on the PHY and `in_` ports, an FF view of the SRAMs) were not run.
- The minimum input delay of the PHY inputs is 0 at the mean clock arrival, which the chip team
  must confirm ("Hold buffers and long nets").
- Seven of the eight mutant survivors are proved by k-induction to change no output, four of
  them under the buffer's access rules, a hand-written deinterleaver register, or the clock
  ratio and the register port's request rule, which are assumed there. One survivor in the
  register bridge stays open, because the specification fixes neither the count nor the cycle
  of a transfer after a core reset ("Testbench and model findings").
- No proof shows the justification step's restructured form equal to `acc + 2C - nP`
  ("Vole-FXM design review").
- The alignment's promise holds with three or more partitions provisioned when the present
  instances' numbers follow `ALIGN_EXPECT` in all but one place, and with one or two provisioned
  only under a further condition on the number at that place ("Vole-FXM interface", section
  "Alignment at the top").

## Release 1.0

Release 1.0 is the commit that adds this section. It is signed off by the clean run P10 and
T13: `signoff run --release` on that run's databases, with the figures of `runs/signoff.csv`,
gives `SIGNOFF PASS fxm_part: 29 passed` and `SIGNOFF PASS vole_fxm: 30 passed`. The hand-off
folder of `make handoff` and the chip-level timing of its edges come from the same run. One item
is not closed in it: the top's ECO stage routes every net again instead of only the touched
ones (`signoff/pending`, `eco_incremental`); the design that it produced is the one signed off.
The clean runs T16 and T17, of later flows, have not been released (T16: two project checks
fail; T17: the clock report failed on its own script, mended after the run).
The clean run P11 and T14 at e8825fc built the same design again: the final DEF and netlists of
both levels, their fast and slow views and every sign-off figure but the bench's run time equal
those of P10 and T13.

Release 1.0's RTL is that of commit dc2aa16 with one change, to the holding register's assertion
in `fxm_bank`, which sign-off's gate-level runs of the routed top fired before the first reset;
the synthesized netlist is unchanged by it. The RTL on main has been mended since, as the first
section says, and is not part of the release.

## Building

The project needs the installed tools and kit: the `signoff` command, which is the project's
sign-off, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, sby with Z3,
KLayout, Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

    make ci THREADS=4 VOLE_PART_VIEWS=build/fxm_part/abstract
                                # the test command: benches, coverage and mutants, proofs, mutant proofs, model, four-state
                                # run, both levels to scan-stitched placement (the top on the partition's
                                # placement-stage abstract), early checks, floorplan checks
    make signoff THREADS=8 RUN=<run>
                                # both levels from the checkout to GDS and views, the sign-off command on
                                # each (the partition's beside the top's layout), then flat timing, clock
                                # report, scan shift, power ratio, four-state run, hand-off, chip-level edge
                                # timing, latency and budget tables, hold buffers, SLVT share, three at a time
    make vole_fxm-eco-incremental THREADS=4
                                # trial: the top's ECO with only the changed nets routed again, each try
                                # of the route in a session of its own; the flow does not use it yet
    make handoff RUN=<run>      # the hand-off folder build/handoff from the built views, with its manifest

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets, size and sign-off
- `doc/interface.rst`: ports, registers, formats, resets and the outcome of requests that meet
- `doc/integration.rst`: notes for placing Vole-FXM on the chip, and the hand-off views
- `doc/clock_latency.rst`: clock arrivals per partition and SRAM (generated by `make latency-table`)
- `doc/partition_budgets.rst`: partition port budgets and slack per copy (generated by `make partition-budgets`)
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs, the run records and the run history
