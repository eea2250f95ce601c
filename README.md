# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs, and each
partition holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.
The block is 164.544 x 329.13 um and the partition 130.896 x 62.640 um, as
`doc/specification.rst` derives.

![vole_fxm, routed (run T18, not signed off)](runs/vole_fxm_overview.png)

The RTL on this commit is not signed off. The alignment, overhead lock, PHY input gate and
register bridge were mended after the last signed-off run (commit 53a8989 and earlier), and the
top's hand-off views are now written without a port driving cell. The first layout of the
mended RTL is P18 for the partition and T18 for the top, from `make signoff THREADS=8 RUN=T18
SIGNOFF_ARGS=--record` of commit 3b25e18 after the partition's stages in the same build. P18 meets
setup (+6.6 ps) and hold (+6.4 ps) at sign-off, and fails three checks: static IR drop 0.615% at
VDD (limit 0.5%), clock slew 82.2 ps at TT on 19 register clock pins (limit 60 ps), and the scan
enable's slew, 322.8 ps at FF on 11 SE pins (limit 320 ps). T18 passes every check of the top's
own (setup +40.3 ps func and +17.5 ps shift at SS, hold +4.1 ps at FF, IR 1.10%) and fails only
`levels`, on the partition's verdict. Of the project checks, flat timing fails on the partitions'
SE slew and the clock report on skew (113.1 ps at SS, limit 100 ps); the others pass. A trial
partition P20 with a finer clock tree (committed in 7ccd3a9) passes the clock slew check and still
fails the drop and the scan enable's slew. Records: "Repair run T18: functional mends, the
partition's routed ECO and the hand-off reference" in `runs/closure.rst`, excerpts in
`runs/T18_signoff.txt`.

The table gives the last run that signed off, T17 of the RTL before the mends: `make
fxm_part-views fxm_part-report fxm_part-picture THREADS=8` of commit bb5c8dd in a fresh clone with
an empty build folder, then, in the same build at commit 9a0f28b, `make signoff THREADS=8
RUN=T17 SIGNOFF_ARGS=--record` (runs P14 and T17, 4 h 55 min). The sign-off command gave SIGNOFF
PASS for `fxm_part` with 28 checks passed and for `vole_fxm` with 29. Every project check passed
in it but the clock report, which failed on a fault in its own script, mended in 5f6382e and run
again on T17's build. Its figures describe that RTL, not this commit's. `runs/signoff.csv` holds
T17's sign-off figures.
`runs/runs.rst` lists every run, and `runs/history.rst` the figures of the earlier runs.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks, setup +1.8 ps (func, SS), hold +4.0 ps (FF) | P14, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | PASS, 29 checks, setup +6.0 ps (func, SS) and +35.1 ps (shift, SS), hold +7.2 ps (FF), 0 slew pins over, DRC and LVS clean | T17, `signoff run signoff/vole_fxm.toml` |
| flat setup and hold, both levels, SS and FF | close | PASS: setup +6.0 ps (func) and +35.1 ps (shift) at SS, hold +7.2 ps (FF, both modes), 0 unannotated drivers | T17, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 560.1 ps at SS | T17, `make clock-report` (mended script, run again on T17's build) |
| skew across both levels | at most 100 ps | 80.5 ps at SS, 84.8 ps at FF | T17, `make clock-report` (mended script, run again on T17's build) |
| hold buffers | under 10% of cell area | 7.27% of both levels | T17, `make clock-report` |
| idle to full standard-cell power | at most 15% | partition 10.40%, top with partitions 11.34%, clock trees included | P14, T17, `make power-ratio` |
| SLVT share | at most 35% | partition 7.3% (932 of 12,685 standard cells), top 3.6% (841 of 23,600), on the mended RTL's layout (T17's flow report: partition 6.0%, top 4.2%) | P18, T18, `make vt-share` |
| IR drop, partition and top | 0.5% and 2.5% (estimates) | partition 0.499% VDD, 0.359% VSS, top 1.11% VDD, 0.90% VSS (estimates) | P14, T17 |
| partition utilization at the start | 54% | 53.97% (cells and macros over core), free-row density 39.4% | P14 floorplan |
| die area | at most 8,200 and 54,160 um2 | 8,199.3 and 54,156.4 um2 | P14, T17 |
| size, placed cells of both levels | 112,000 estimated | 75,071 (4 x 12,907 + 23,443), routed | P14, T17 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | T17, sign-off bench |
| mutants caught | 85% of 30, 70% of 20 control | partition 28 of 30, 19 of 20 control, top 29 of 30, 16 of 20 control | T17, sign-off mutants |
| coverage | 90% of lines and branches | partition lines 99.5%, branches 99.6%, top lines 99.4%, branches 97.6% | T17, sign-off coverage |
| scan shift through every chain, final netlists | all chains | 4 of 4 partition, 21 of 21 top, the partition netlist in every copy | T17, `make scan-shift` |
| no unknown control output after reset | none | no unknown control output in 400 cycles | T17, `make xprop` |
| chip-level timing of the edges, hand-off Liberty | no negative slack | PASS in both modes at SS and FF, worst setup +149.5 ps (func SS), worst hold +31.0 ps (FF); the latency moved by 100 ps fails | T17, `make integration-timing` |
| hand-off views | every view, SDC replayed alike | 31 files, every mode and corner replayed alike | T17, `make handoff` |

## Closed and open

Closed on T17, for the RTL before the mends: sign-off of the partition and of the top, flat
timing in both modes, insertion delay, skew, hold buffers, SLVT share, IR drop, partition
utilization at the start, die area, workload throughput, mutants, coverage, scan shift,
idle-to-full power, the four-state run, the hand-off views and the chip-level timing of the
edges.

On this commit:

- The RTL mends of the alignment (the rotation rule and which reports count), the overhead lock
  (only markers are sent at block 0, and a lane-1 marker behind a fall to HUNT starts the count),
  the PHY input gate (a 4,200-cycle drain window after the last clear) and the register bridge
  (`reg_ack` low from the assertion of `reg_rst_n`), each with a test in the project's
  testbenches that fails on the RTL before the mend. Both benches pass with coverage and mutants
  (partition 29 of 30 and 19 of 20 control, top 29 of 30 and 17 of 20 control), in the sign-off
  command's function checks of P18 and in CI.
- The top's timing views and hand-off are written without a port driving cell, and the
  port-register latency stated to the chip team counts from the same ideal edge at each clock
  pin (`doc/integration.rst`). The hand-off refuses a view or hand-off SDC that sets a driving
  cell.
- `make signoff` runs the SLVT share check on each level's final database (`make vt-share`).
- The partition flow has an ECO stage on the routed database.

Open: a layout of this RTL that passes sign-off at both levels, and one whole `make signoff` of
one commit from an empty build folder with no check failing. The partition's static drop
(0.615%) and scan enable slew stand as rows in `signoff/pending`. The skew across both levels on
the mended RTL (113.1 ps in T18) is not met. In T18's run the clock report's ideal-edge sessions
followed its driven ones and did not run after their failure, so `integration-timing` had no
stated latency; run by hand on T18's build it passed, with the stated latency equal to the
hand-off SDC's count. Since dc3908f each corner runs both sessions.

Open items stand in `signoff/pending`:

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
  T14, 10.3 ps in T16 and 1.9 ps in T17). The four pins arrive 19.4 ps apart in T17 (270.5 to
  290.0 ps at SS after the ECO).
- Hold at FF in T17: +7.2 ps in the top's sign-off and in flat timing (an overhead SRAM's data
  input), +4.0 ps in P14's sign-off (a scan input). P18, with the partition's new ECO stage,
  reads +6.4 ps. The ECO's session reads port paths about 8 ps apart from sign-off, because
  sign-off takes the reference register of the port budgets at each corner alone; the ECO's
  margins allow for that, and its leftover-hold buffers rely on it.
- The worst data slew at the top is 269.2 ps at SS (`u_deinterleave.part_block[260]_reg/SI`),
  over the aim of 250 ps. Inside the partition, sign-off reads 287.9 ps at `place785/A`: an
  SDFHx1 scan flop drives a 53 um net of four loads (21.3 fF), which the partition's repair at
  20% slew margin on estimated parasitics left alone.
- Top setup at SS in functional mode is +6.0 ps (sign-off and flat, `u_align.rotation[0]_reg`
  to `u_deinterleave.part_block[118]_reg`), against +17.6 ps in T16: the top's registers now
  aim 25 ps later, and the repairs closed to their margins.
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
- The alignment's promise holds when the present instances' numbers follow `ALIGN_EXPECT` in
  all but one place.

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
