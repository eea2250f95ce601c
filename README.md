# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs, and each
partition holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.
The block is 164.112 x 328.32 um and the partition 131.328 x 62.37 um, as
`doc/specification.rst` derives them from the synthesized area.

![vole_fxm, routed (runs T23 and T24, signed off)](runs/vole_fxm_overview.png)

The mended RTL is signed off at both levels by the clean run P29 and T24: `make signoff THREADS=8
RUN=T24 SIGNOFF_ARGS=--release` of commit 0dfeefd in a fresh clone with an empty build folder,
without a stop. Its sign-off, with the release bars and the record check against
`runs/signoff.csv`, gives `SIGNOFF PASS fxm_part: 29 passed` and `SIGNOFF PASS vole_fxm: 30
passed`, and every project check passes in the same run. T24 builds the layout of the clean run P28
and T23 (commit a65603b) again: the final DEFs of both levels are equal byte for byte, and so are
the sign-off figures (all but the bench's run time) and the project checks' reports, so the table
below, which names P28 and T23, holds for P29 and T24 too ("Release rebuild T24" in
`runs/closure.rst`). Between a65603b and 0dfeefd the flow changed only by 6c91191, which moves
repeated code of the top's flow into shared procedures and a make macro; T24 is the first layout
built with it. P33 and T28, `make signoff` without arguments of fbd764a in a fresh clone, pass
sign-off at both levels with the same figures (the record check against `runs/signoff.csv`) and
every project check ("make signoff without arguments" in `runs/closure.rst`). The commits after
0dfeefd change documents, records, the latency table's generator, the scan-shift check's
summary line and the Makefile's `signoff` target, and add the run records' excerpt script
`scripts/signoff_excerpt.py`; none changes a layout stage, a limit or a check's verdict.

T23's own sign-off of the top failed `slack` only on the pending row `vole_fxm:slack`, under
which nothing failed any more; at aadffeb, which removes the row, `signoff run
signoff/vole_fxm.toml` on T23's databases gives `SIGNOFF PASS vole_fxm: 29 passed`, and at
32d0298, with the records committed, `signoff run` without `--record` gives `SIGNOFF PASS
fxm_part: 29 passed` and `SIGNOFF PASS vole_fxm: 30 passed`.

T23 is the first run with two stages that mend T22's misses at their cause: the ECO stage trims
each partition clock pin on the routed trunk before its repair, and a fix stage after the
flavour swaps repairs what the ECO's route left, routing only the nets that it changes. Trial
E17 ran the same commit on a copy of T22's build before T23 reached its ECO. Records: "Clean run
T23: the partition clock trim on the routed trunk, and the fix stage" in `runs/closure.rst`,
excerpts in `runs/T23_signoff.txt`. `runs/signoff.csv` holds T23's sign-off figures. Scripts of
trials that the layout no longer needs stay in `runs/trials`, outside the build and CI: E16 (a
hand-placed fix of T22's two worst paths) runs at commit 06d808c on a copy of T22's build, and
E17 (the trunk reading and the fix stage on T22's database) at commit a65603b.

The RTL before the mends was last signed off by T17: `make fxm_part-views fxm_part-report
fxm_part-picture THREADS=8` of commit bb5c8dd in a fresh clone with an empty build folder, then,
in the same build at commit 9a0f28b, `make signoff THREADS=8 RUN=T17 SIGNOFF_ARGS=--record` (runs
P14 and T17; "Clean run T17: the trunk allowance at its routed figure, and flat timing's port
references" in `runs/closure.rst`).
`runs/runs.rst` lists every run, and `runs/history.rst` the figures of the earlier runs.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks passed; setup +2.9 ps (SS), hold +3.5 ps (FF), clock slew 58.3 ps (TT) | P28, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | PASS, 29 checks passed; setup +43.8 ps (func, SS) and +14.4 ps (shift, SS), hold +5.8 ps (FF), clock slew 47.2 ps (TT), DRC and LVS clean | T23, `signoff run signoff/vole_fxm.toml` at aadffeb |
| flat setup and hold, both levels, SS and FF | close | PASS in all four sessions: setup +43.8 ps (func) and +14.4 ps (shift) at SS, hold +5.8 ps at FF in both modes, 0 pins over the transition limit | T23, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 567.7 ps at SS | T23, `make clock-report` |
| skew across both levels | at most 100 ps | 76.1 ps at SS, 73.6 ps at FF | T23, `make clock-report` |
| hold buffers | under 10% of cell area | 6.94% of both levels | T23, `make clock-report` |
| idle to full standard-cell power | at most 15% | partition 10.78%, top with partitions 11.55%, clock trees included | P28, T23, `make power-ratio` |
| SLVT share | at most 35% | partition 7.5% (944 of 12,661 standard cells), top 3.5% (836 of 23,753) | P28, T23, `make vt-share` |
| IR drop, partition and top | 0.5% and 2.5% (estimates) | partition 0.365% VDD, 0.365% VSS, top 1.15% VDD, 1.05% VSS (estimates) | P28, T23 |
| partition utilization at the start | 54% | 53.8% (cells and macros over core), free-row density 38.7% | P27 floorplan (P28's final DEF equals P27's byte for byte) |
| die area | at most 8,200 and 54,160 um2 | 8,190.9 and 53,881 um2 | P28, T23, sign-off goals |
| size, placed cells of both levels | 112,000 estimated | 74,397 standard cells (4 x 12,661 + 23,753), routed | P28, T23 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | T23, sign-off bench |
| mutants caught | 85% of 30, 70% of 20 control | partition 29 of 30, 19 of 20 control, top 29 of 30, 17 of 20 control | P28, T23, sign-off mutants |
| coverage | 90% of lines and branches | partition lines 99.5%, branches 99.6%, top lines 99.5%, branches 98.6% | P28, T23, sign-off coverage |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top, the partition netlist in every copy; the moved-SI case fails on its chain | T23, `make scan-shift` |
| no unknown control output after reset | none | no unknown control output in 400 cycles | T23, `make xprop` |
| chip-level timing of the edges, hand-off Liberty | no negative slack | PASS in both modes at SS and FF, worst setup +133.2 ps (`scan_out`, func SS), worst hold +16.0 ps (`scan_out`, FF); the latency moved by 100 ps fails | T23, `make integration-timing` |
| hand-off views | every view, SDC replayed alike | 31 files, every mode and corner replayed alike | T23, `make handoff` |

## Closed and open

Closed in P28 and T23, and again with the release bars in P29 and T24, for this RTL: sign-off
of the partition and of the top, and every project check. Closed on T17, for the RTL before the
mends: the same.

On this commit:

- The RTL mends of the alignment (the rotation rule and which reports count), the overhead lock
  (only markers are sent at block 0, and a lane-1 marker behind a fall to HUNT starts the count),
  the PHY input gate (a 4,200-cycle drain window after the last clear) and the register bridge
  (`reg_ack` low from the assertion of `reg_rst_n`), each with a test in the project's
  testbenches that fails on the RTL before the mend. The top bench also keeps a partition
  provisioned while its instance's markers stop, and provisions two partitions at a time, with
  one report without an offset (which rotates) and with two known offsets that fit two numberings
  (which do not). Both benches pass with coverage and mutants in the sign-off command's function
  checks of P28 and T23 and in CI.
- The top's timing views and hand-off are written without a port driving cell, and the
  port-register latency stated to the chip team counts from the same ideal edge at each clock
  pin (`doc/integration.rst`). The hand-off refuses a view or hand-off SDC that sets a driving
  cell.
- `make signoff` runs the SLVT share check on each level's final database (`make vt-share`).
- `make signoff` without arguments runs every step: `THREADS` defaults to 8 and `RUN` to the
  checkout's commit, which the target checks before any layout stage. `integration-timing` names
  each missing input. Each planted case prints one line when it fails as it must, and the last
  line says that every step passed or names the steps that failed ("make signoff without
  arguments" in `runs/closure.rst`).
- The partition flow has an ECO stage on the routed database. It groups the scan enable's loads
  in clusters of at most 24 and, since dd965d0, reads the SDC again after the routed parasitics.
- The top's ECO stage trims each partition clock pin on the routed trunk before its repair, with
  delay buffers between the tap buffer and the pin (flow/vole_fxm/clock_trim.tcl). A fix stage
  after the flavour swaps repairs the setup and hold misses that the ECO's route left, on the
  parasitics extracted after it, and routes only the nets that it changes (`make
  vole_fxm-eco-fix`, flow/vole_fxm/eco_fix.tcl).
- Both trees move a leaf buffer beside its registers (the partition only where they lie within
  15 um), the partition gives each SRAM clock pin its own buffer beside the channel's supply
  stack, and the top moves stray registers to a nearer leaf of their own tree.

Open items stand in `signoff/pending`:

- `eco_incremental`: the flow's ECO stage routes every signal net again from the route stage's
  guides (38 minutes in T23). The fix stage after it routes only the nets that it changes, each
  try in a session of its own (92 nets in T23, 26 minutes, clean on the first try), but the ECO
  stage itself does not, and the incremental ECO target (`make vole_fxm-eco-incremental`,
  clean in trial E10) is not in the flow. What moved the partition pins' clock arrivals across
  the ECO (+7.6 to +10.3 ps in T16, -0.3 to -1.9 ps in T17) is the coupling of the trunk nets to
  the signal wires routed beside them. A double-spacing rule on the trunk nets (trial E12) cut
  that coupling; it is not in the flow.

Known weaknesses, from the run records in `runs/`:

- The SRAM views of the kit are typical only. Timing at the SRAM pins, the SRAMs' power and the
  IR drop are therefore estimates, and the views' flat 50 ps hold check at every corner costs
  hold buffers on the SRAM inputs ("Hold buffers and long nets").
- The fakeram macros have no layout, so they are empty cells in the GDS, and DRC and LVS see only
  their LEF pins.
- The kit has one set of extraction rules, so the SPEF of every corner carries the same
  parasitics.
- The top's ECO routes every signal net again after its repair, from the route stage's guides.
  The trunk nets keep their wires but not their coupling, so the partition pins' clock arrivals
  move after the trim (in T23 by -1.1 to +8.8 ps, to 277.0 to 280.9 ps at SS). The trim works in
  steps of one BUFx4 (about 26 ps at SS), so a pin lands within half a step of its target: in
  T23 the target was 272.4 ps and the trimmed pins read 270.0 to 282.0 ps.
- Hold at FF: +3.5 ps in P28, +5.8 ps at the top in T23. Every flow session but
  the partition ECO reads the SDC before the routed parasitics, so it counts the port budgets
  from another register than sign-off (the partition's views and final report, and the top's
  ECO, whose margins allow for it).
- The partition's clock slew is 58.3 ps at TT in P28, against a limit of 60 ps.
- The worst data slew at the top is 268.1 ps at SS (`place4544/A`, T23), over the aim of 250 ps.
  Inside the partition sign-off reads 283.9 ps at FF (P28).
- Top setup at SS is +43.8 ps in functional mode (`u_compact.start_out_reg` to
  `u_deinterleave.part_block[316]_reg`) and +14.4 ps in shift mode (`core_rst_n` to
  `u_deinterleave.part_valid[7]_reg/D`) in T23. That register still stands beside `u_part3`'s
  pins about 100 um north of the gate on its D input; the fix stage's setup repair (8 cells
  resized, pins swapped on 3) met the path.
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
- Of the six mutant survivors that sign-off of T23 and T24 leaves, five are proved by
  k-induction to change no output, four of them under the buffer's access rules, a
  hand-written deinterleaver register, or the clock ratio and the register port's request rule,
  which are assumed there. One survivor in the register bridge (97 in that draw) stays open,
  because the specification fixes neither the count nor the cycle of a transfer after a core
  reset ("Testbench and model findings").
- No proof shows the justification step's restructured form equal to `acc + 2C - nP`
  ("Vole-FXM design review").
- The alignment's promise holds with three or more partitions provisioned when the present
  instances' numbers follow `ALIGN_EXPECT` in all but one place, and with one or two provisioned
  only under a further condition on the number at that place ("Vole-FXM interface", section
  "Alignment at the top").

## Release 1.1

Release 1.1 is the commit that adds this section. It is signed off by the clean run P29 and T24,
`make signoff THREADS=8 RUN=T24 SIGNOFF_ARGS=--release` of commit 0dfeefd, whose own sign-off
passed with the release bars at both levels. At commit a66f135, `signoff run --release` on that
run's databases, with the figures of `runs/signoff.csv`, gives `SIGNOFF PASS fxm_part: 29
passed` and `SIGNOFF PASS vole_fxm: 30 passed`, each with its own `--out` folder; this commit
changes only `README.md` and `runs/` after a66f135. The hand-off folder of `make handoff` and
the chip-level timing of its edges come from the same run's databases. One item is not closed
in it: the top's ECO stage routes every signal net again instead of only the touched ones
(`signoff/pending`, `eco_incremental`); the design that it produced is the one signed off.
Release 1.1's RTL is the mended RTL of the first section, the RTL on main at this commit, and its
layout is that of P28 and T23, built again by T24.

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
the synthesized netlist is unchanged by it. The RTL has been mended since, as the first section
says; the mended RTL is that of Release 1.1.

## Building

The project needs the installed tools and kit: the `signoff` command, which is the project's
sign-off, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, sby with Z3,
KLayout, Python 3.11 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

    make ci THREADS=4 VOLE_PART_VIEWS=build/fxm_part/abstract
                                # the test command: benches, coverage and mutants, proofs, mutant proofs, model, four-state
                                # run, both levels to scan-stitched placement (the top on the partition's
                                # placement-stage abstract), early checks, floorplan checks
    make signoff [RUN=<run>]    # both levels from the checkout to GDS and views, the sign-off command on
                                # each (the partition's beside the top's layout), then flat timing, clock
                                # report, scan shift, power ratio, four-state run, hand-off, chip-level edge
                                # timing, latency and budget tables, hold buffers, SLVT share, three at a time
    make vole_fxm-eco-incremental THREADS=4
                                # trial: the top's ECO with only the changed nets routed again, each try
                                # of the route in a session of its own; the flow does not use it yet
    make handoff RUN=<run>      # the hand-off folder build/handoff from the built views, with its manifest

`build/` holds every result and is not committed.

`THREADS` sets the threads of placement, routing, repair and the sign-off command. It is 8 by
default, the count at which the signed-off runs were built; runs P30 and T25 at 4 threads gave final
DEFs byte-identical to those of P31 and T26 at 8, at both levels. `RUN` names the run in the
hand-off manifest and in the two generated tables, which `make signoff` writes again; without it,
the run is named by the checkout's commit. Each planted case of its checks, an input that a check
must fail on, writes its output to the build folder and prints one line when it fails as it must; a
case that does not fail so fails its target. The last line of `make signoff` says that every step
passed, or names the steps that failed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets, size and sign-off
- `doc/interface.rst`: ports, registers, formats, resets and the outcome of requests that meet
- `doc/integration.rst`: notes for placing Vole-FXM on the chip, and the hand-off views
- `doc/clock_latency.rst`: clock arrivals per partition and SRAM (generated by `make latency-table`)
- `doc/partition_budgets.rst`: partition port budgets and slack per copy (generated by `make partition-budgets`)
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs, the run records and the run history
