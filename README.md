# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs, and each
partition holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.
The block is 164.544 x 329.13 um and the partition 130.896 x 62.640 um, as
`doc/specification.rst` derives.

![vole_fxm, routed (run T14)](runs/vole_fxm_overview.png)

The figures below come from the clean run `make signoff THREADS=8 RUN=T14 SIGNOFF_ARGS=--record`:
run P11 for the partition and run T14 for the top with its four partition copies. It ran without
a stop from an empty build folder in a fresh clone at commit e8825fc, and every project script
after the sign-off runs passed. The sign-off command gives SIGNOFF PASS for `fxm_part` with 28
checks passed and for `vole_fxm` with 29. Every sign-off figure equals that of the earlier clean
run P10 and T13 except the bench's run time, and `runs/signoff.csv` was written again unchanged
("Closure runs: scan order, slew at the partition pins, ECO route and the clean run").
`runs/runs.rst` lists every run, and `runs/history.rst` the figures of the runs before this one.

The top's flow at this commit is not the one that T14 ran, and it has not been through a whole
`make signoff` yet; every figure below is T14's. Since e8825fc the top places a buffer beside
each of the 1,788 partition signal pins, its ECO extracts in a session of its own and routes
every signal net again from the route stage's guides (run E5's method), and the ECO's hold
margin is 8 ps. The clean run T15 of these changes was stopped in the top's detailed route because it could not end
within its working session; its partition (P12) equalled P11 byte for byte. Runs E7 to E9 give
what is known of the new stages ("Cause of the failed incremental routes (E7)" and "Partition
pin buffers and the incremental ECO (T15, E8, E9)" in `runs/closure.rst`). E9's sign-off run
failed its gate-level build, because the pin buffers and their nets shared names; the names are
fixed since, and no run has gone through sign-off with the fix.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks, setup +1.8 ps (func, SS), hold +4.0 ps (FF) | P11, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | PASS, 29 checks, setup +11.1 ps (func, SS), hold +4.3 ps (FF), 0 slew pins over, DRC and LVS clean | T14, `signoff run signoff/vole_fxm.toml` |
| flat setup and hold, both levels, SS and FF | close | setup +11.1 ps (func) and +11.4 ps (shift) at SS, hold +0.4 ps (FF, both modes), 0 unannotated drivers | T14, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 547.0 ps at SS | T14, `make clock-report` |
| skew across both levels | at most 100 ps | 94.1 ps at SS, 86.1 ps at FF | T14, `make clock-report` |
| hold buffers | under 10% of cell area | 7.24% of both levels | T14, `make clock-report` |
| idle to full standard-cell power | at most 15% | partition 10.40%, top with partitions 11.30%, clock trees included | P11, T14, `make power-ratio` |
| SLVT share | at most 35% | 6.0% partition, 4.6% top (routed) | P11, T14 |
| IR drop, partition and top | 0.5% and 2.5% (estimates) | partition 0.499% VDD, 0.359% VSS, top 1.10% VDD, 0.90% VSS (estimates) | P11, T14 |
| partition utilization at the start | 54% | 53.97% (cells and macros over core), free-row density 39.4% | P11 floorplan |
| die area | at most 8,200 and 54,160 um2 | 8,199.3 and 54,156.4 um2 | P11, T14 |
| size, placed cells of both levels | 112,000 estimated | 73,172 (4 x 12,907 + 21,544), routed | P11, T14 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | T14, sign-off bench |
| mutants caught | 85% of 30, 70% of 20 control | partition 28 of 30, 19 of 20 control, top 29 of 30, 16 of 20 control | T14, sign-off mutants |
| coverage | 90% of lines and branches | partition lines 99.5%, branches 99.6%, top lines 99.4%, branches 97.6% | T14, sign-off coverage |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top, the partition netlist in every copy | T14, `make scan-shift` |
| no unknown control output after reset | none | no unknown control output in 400 cycles | T14, `make xprop` |
| chip-level timing of the edges, hand-off Liberty | no negative slack | PASS in both modes at SS and FF, worst setup +170.5 ps (func SS), worst hold +23.8 ps (FF); the latency moved by 100 ps fails | T14, `make integration-timing` |
| hand-off views | every view, SDC replayed alike | 31 files, every mode and corner replayed alike | T14, `make handoff` |

## Closed and open

Closed on the final run: sign-off of the partition and of the top, flat setup and hold,
insertion delay, skew, hold buffers, SLVT share, IR drop, partition utilization at the start,
die area, workload throughput, mutants, coverage, scan shift, idle-to-full power, the four-state
run, the hand-off views and the chip-level timing of the edges.

Open items stand in `signoff/pending`. One row is open: `eco_incremental`. Every ECO that
signed off so far routed every signal net again. The cause of the four failed
incremental routes was found (an extraction in the same session rewrote the kept wires); with
it fixed, the router comes within 800 violations and then can stop on a kept net's pin without
an access point. Run E9 routed E8's database incrementally to 0 violations with that net taken
out beforehand, but a second detailed route in the same session after such a stop ended with
614 violations (E8), so the flow routes every signal net from the kept guides until a retry in
a session of its own is built. The aims of the closure issue that were not reached are listed
below with their figures: hold of at least +5 ps at FF, data slew under 250 ps at SS.

Known weaknesses, from the run records in `runs/`:

- The SRAM views of the kit are typical only. Timing at the SRAM pins, the SRAMs' power and the
  IR drop are therefore estimates, and the views' flat 50 ps hold check at every corner costs
  hold buffers on the SRAM inputs ("Hold buffers and long nets").
- The fakeram macros have no layout, so they are empty cells in the GDS, and DRC and LVS see only
  their LEF pins.
- The kit has one set of extraction rules, so the SPEF of every corner carries the same
  parasitics.
- In T14 the top's ECO routed every signal net again after its repair (72 minutes). That moved
  the partition pins' clock arrivals by up to 16 ps after the trunk was balanced, so skew across
  both levels is 94.1 ps at SS against the limit of 100 ps, and the top's setup margin fell from
  +18.1 ps before the ECO to +11.1 ps. Routing again from the route stage's guides (run E5)
  moved the arrivals by at most 3 ps and is now the ECO's route; the incremental route is the
  pending row `eco_incremental`.
- Hold at FF is thin: +4.3 ps in the top's sign-off (an overhead store's SRAM data input),
  +4.0 ps in the partition's (a scan input) and +0.4 ps in flat timing (a partition `in_`
  input of `u_part1`). The aim of +5 ps was missed at every level. The top's ECO now repairs
  hold with an 8 ps margin (5 ps in T14); no run has measured the result yet. The partition's
  flow is unchanged.
- The worst data slew at the top is 291.6 ps at SS, over the aim of 250 ps; flat timing reads
  304.3 ps at the far end of `csr_rdata[127]`, a net that a partition port buffer drives across
  the stack. The flow now places a top buffer beside every partition signal pin so that the
  top's repairs see those nets; no run has reached sign-off with them yet. Inside the
  partition, flat timing reads up to 287.9 ps (`u_part*/place785/A`), which the partition's own
  flow would have to take.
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
- No proof shows the justification step's restructured form equal to `acc + 2C - nP`, and no run
  keeps one instance numbered wrongly for good ("Vole-FXM design review").

## Release 1.0

Release 1.0 is the commit that adds this section. It is signed off by the clean run P10 and
T13: `signoff run --release` on that run's databases, with the figures of `runs/signoff.csv`,
gives `SIGNOFF PASS fxm_part: 29 passed` and `SIGNOFF PASS vole_fxm: 30 passed`. The hand-off
folder of `make handoff` and the chip-level timing of its edges come from the same run. One item
is not closed in it: the top's ECO stage routes every net again instead of only the touched
ones (`signoff/pending`, `eco_incremental`); the design that it produced is the one signed off.
The clean run P11 and T14 at e8825fc built the same design again: the final DEF and netlists of
both levels, their fast and slow views and every sign-off figure but the bench's run time equal
those of P10 and T13.

The RTL was frozen at commit dc2aa16. One change has been made since, to the holding register's
assertion in `fxm_bank`, which sign-off's gate-level runs of the routed top fired before the
first reset; the synthesized netlist is unchanged.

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
                                # each, then flat timing, clock report, scan shift, power ratio, four-state
                                # run, hand-off, chip-level edge timing, latency and budget tables, hold buffers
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
