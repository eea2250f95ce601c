# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs, and each
partition holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.
The block is 164.544 x 329.13 um and the partition 130.896 x 62.640 um, as
`doc/specification.rst` derives.

![vole_fxm, routed (run T16)](runs/vole_fxm_overview.png)

The figures below come from the clean run `make signoff THREADS=8 RUN=T16 SIGNOFF_ARGS=--record`
of commit fc23668: run P13 for the partition and run T16 for the top with its four partition
copies, built without a stop from an empty build folder in a fresh clone in 4 h 52 min. The
sign-off command gives SIGNOFF PASS for `fxm_part` with 28 checks passed and for `vole_fxm` with
29, and `runs/signoff.csv` holds that run's figures. Two of the project's own checks fail:
skew across both levels is 103.4 ps at SS against 100 ps, and flat timing in shift mode reads
-12.5 ps of setup at SS. The design at this commit is therefore not signed off, and both misses
stand in `signoff/pending`. The last clean run in which every check passed is P11 and T14, of
commit e8825fc, whose top flow had no partition pin buffers and repaired hold with a 5 ps
margin ("Clean run T16 and the incremental route in sessions of its own (E10)" in
`runs/closure.rst`). Commits after fc23668 add the incremental ECO target, which the flow does
not use, run integration-timing after the other project checks whatever they give, move the
ECO's closing steps into a file shared with that target, and change text; the ECO stage's
default path runs the same commands as in T16.
`runs/runs.rst` lists every run, and `runs/history.rst` the figures of the earlier runs.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks, setup +1.8 ps (func, SS), hold +4.0 ps (FF) | P13, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | PASS, 29 checks, setup +17.6 ps (func, SS) and +1.9 ps (shift, SS), hold +5.8 ps (FF), 0 slew pins over, DRC and LVS clean | T16, `signoff run signoff/vole_fxm.toml` |
| flat setup and hold, both levels, SS and FF | close | FAIL: setup +17.6 ps (func) and -12.5 ps (shift) at SS, hold +3.7 ps (FF, both modes), 0 unannotated drivers | T16, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 554.9 ps at SS | T16, `make clock-report` |
| skew across both levels | at most 100 ps | FAIL: 103.4 ps at SS, 94.4 ps at FF | T16, `make clock-report` |
| hold buffers | under 10% of cell area | 7.22% of both levels | T16, `make clock-report` |
| idle to full standard-cell power | at most 15% | partition 10.40%, top with partitions 11.31%, clock trees included | P13, T16, `make power-ratio` |
| SLVT share | at most 35% | 6.0% partition, 4.3% top (routed, by cell count) | P13, T16 |
| IR drop, partition and top | 0.5% and 2.5% (estimates) | partition 0.499% VDD, 0.359% VSS, top 1.16% VDD, 0.90% VSS (estimates) | P13, T16 |
| partition utilization at the start | 54% | 53.97% (cells and macros over core), free-row density 39.4% | P13 floorplan |
| die area | at most 8,200 and 54,160 um2 | 8,199.3 and 54,156.4 um2 | P13, T16 |
| size, placed cells of both levels | 112,000 estimated | 75,036 (4 x 12,907 + 23,408), routed | P13, T16 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | T16, sign-off bench |
| mutants caught | 85% of 30, 70% of 20 control | partition 28 of 30, 19 of 20 control, top 29 of 30, 16 of 20 control | T16, sign-off mutants |
| coverage | 90% of lines and branches | partition lines 99.5%, branches 99.6%, top lines 99.4%, branches 97.6% | T16, sign-off coverage |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top, the partition netlist in every copy | T16, `make scan-shift` |
| no unknown control output after reset | none | no unknown control output in 400 cycles | T16, `make xprop` |
| chip-level timing of the edges, hand-off Liberty | no negative slack | PASS in both modes at SS and FF, worst setup +139.9 ps (func SS), worst hold +23.7 ps (FF); the latency moved by 100 ps fails | T16, `make integration-timing` run after the clean run |
| hand-off views | every view, SDC replayed alike | 31 files, every mode and corner replayed alike | T16, `make handoff` |

## Closed and open

Closed on T16: sign-off of the partition and of the top, insertion delay, hold buffers, SLVT
share, IR drop, partition utilization at the start, die area, workload throughput, mutants,
coverage, scan shift, idle-to-full power, the four-state run and the hand-off views. Open: skew
across both levels and flat setup in shift mode, which passed in T14. `make latency-table` and
`make partition-budgets` were not made in T16, because they depend on the two failed checks, so
`doc/clock_latency.rst` and `doc/partition_budgets.rst` still hold T14's tables. The
specification's sign-off figures and the integration notes also describe T14, the last run that
passed every check, and its hand-off views.

Open items stand in `signoff/pending`:

- `clock_skew`: the ECO routes every signal net again from the route stage's guides, and in T16
  that moved the partition pins' clock arrivals later by 7.6 to 10.3 ps after the trunk had
  been balanced, so skew grew from T14's 94.1 ps to 103.4 ps.
- `flat_setup_shift`: the one-cycle bound from `core_rst_n` to
  `u_reg_bridge.align_expect[29]_reg` misses by 12.5 ps in flat timing, while sign-off reads
  +1.9 ps on the same bound. The path's delays are equal in both; the input delay is set at a
  register near the mean core_clk arrival, which is 14.4 ps later in the flat session, whose
  mean includes the partitions' registers.
- `eco_incremental`: the incremental ECO route now runs each try in a session of its own
  (`make vole_fxm-eco-incremental`). On E8's routed database (trial E10) the first try stopped on
  a kept net's pin without an access point, and the second, with that net taken out, routed
  clean in 2 h 19 min at four threads, with the partition pins' clock arrivals 2.5 to 6.1 ps
  earlier. The flow does not use it yet, and no database of it has been through sign-off.

Known weaknesses, from the run records in `runs/`:

- The SRAM views of the kit are typical only. Timing at the SRAM pins, the SRAMs' power and the
  IR drop are therefore estimates, and the views' flat 50 ps hold check at every corner costs
  hold buffers on the SRAM inputs ("Hold buffers and long nets").
- The fakeram macros have no layout, so they are empty cells in the GDS, and DRC and LVS see only
  their LEF pins.
- The kit has one set of extraction rules, so the SPEF of every corner carries the same
  parasitics.
- The top's ECO routes every signal net again after its repair (73 minutes in T16), from the
  route stage's guides. That moves the partition pins' clock arrivals after the trunk was
  balanced (by up to 16 ps in T14 and 10.3 ps in T16), which is the cause of the skew miss.
- Hold at FF is thin: +5.8 ps in the top's sign-off, +4.0 ps in the partition's (a scan input)
  and +3.7 ps in flat timing (a partition `in_` input of `u_part0`), so the aim of +5 ps is met
  only in the top's own sign-off. The partition's flow is unchanged.
- The worst data slew at the top is 278.2 ps at SS (`_25986_/SE`, a scan enable), over the aim
  of 250 ps; in T14, before the buffers beside the partition pins, it was 291.6 ps. Inside the
  partition, sign-off reads 287.9 ps at `place785/A`: an SDFHx1 scan flop drives a 53 um net of
  four loads (21.3 fF), which the partition's repair at 20% slew margin on estimated parasitics
  left alone.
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
The clean run T16, of a later flow, has not been released (two project checks fail).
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
                                # each (the partition's beside the top's layout), then flat timing, clock
                                # report, scan shift, power ratio, four-state run, hand-off, chip-level edge
                                # timing, latency and budget tables, hold buffers, three at a time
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
