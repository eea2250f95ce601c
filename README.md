# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs; each partition
holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.

**Status: both levels give SIGNOFF PASS.** The partition `fxm_part` passes on run P6 (29 checks,
on the database of P4) and the top level `vole_fxm` with its four partition copies on run T10
(29 checks). The project's own measurements on the routed flat design pass as well: flat setup
and hold at SS and FF, insertion delay, skew across both levels and hold-buffer share. The
thinnest margin is hold at FF, +0.9 ps on one scan path of the top. The table says what has been
measured and by which run; `runs/runs.rst` lists the runs and `signoff/pending` the open items.

![vole_fxm, routed (run T10)](runs/vole_fxm_layout.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 29 checks, setup +1.9 ps at SS, hold +5.2 ps at FF | P6, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | PASS, 29 checks, setup +41.7 ps (shift, SS), hold +0.9 ps (FF), 0 slew pins over, DRC and LVS clean | T10, `signoff run signoff/vole_fxm.toml` |
| flat setup and hold, both levels, SS and FF | close | setup +65.2 ps (SS), hold +0.9 ps (FF), 0 unannotated drivers | T10, `make flat-timing` |
| insertion delay, core_clk pin to every flop and SRAM | at most 600 ps | 533.8 ps at SS | T10, `make clock-report` |
| skew across both levels | at most 100 ps | 67.8 ps at SS, 77.3 ps at FF | T10, `make clock-report` |
| hold buffers | under 10% of cell area | 9.07% of both levels | T10, `make clock-report` |
| partition cells | 24,000 planned | 10,863 | P4 synthesis |
| top's own cells | 16,000 planned | 17,016 at synthesis, 22,659 placed with tree, repair and hold buffers | T10 |
| SLVT share | at most 35% | 5.9% partition, 4.4% top (routed) | P4, T10 |
| partition utilization | 54% at start | 54% start, 59.2% routed | P4 |
| IR drop, top and partition | 2.5% and 0.5% | top 1.10% (T10), partition 0.47% (estimates on the SRAMs' stated power) | T10, P4 |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | `make bench` |
| mutants, partition | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | P4 |
| mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | `make bench` |
| idle to full standard-cell power | at most 15% | partition 10.42% (P4 final database), top with partitions 11.19% (T10 final database); clock trees included | `make power-ratio` |
| no unknown control output after reset | none | none in 400 cycles | `make xprop` |
| scan shift through every chain | all chains | 4 of 4 partition, 21 of 21 top (partition chains through a one-flop stand-in at the top) | `make scan-shift` on placed databases |

Open items with their figures stand in `signoff/pending`.

The RTL is frozen at the commit that adds this line: from here an RTL change needs a reason
from a report, a review or a failing test. One change has been made since, to the holding
register's assertion in `fxm_bank`, which sign-off's gate-level runs of the routed top fired
before the first reset; the synthesized netlist is unchanged. The partition outline is 130.896 x
62.640 um (54% of the synthesized cell and macro area at the start) and the top outline 164.544 x
329.13 um, set by the partition stack, the pin edges and the track grid; `doc/specification.rst`
derives both.

## Building

The project needs the installed tools and kit: the `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, sby with Z3, KLayout, Python 3.11 and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

    make ci VOLE_PART_VIEWS=build/fxm_part/abstract
                                # the test command: benches, coverage and mutants, proof, model, four-state
                                # run, both levels to scan-stitched placement (the top on the partition's
                                # placement-stage abstract), early checks, floorplan checks
    make fxm_part-placed-timing # partition: synthesis, floorplan, grid, placement, scan, placed timing
    make vole_fxm-placed-timing # top, on the partition's abstract
    make scan-shift             # scan shift simulation through every chain of both levels
    make signoff THREADS=8      # both levels to GDS and hand-off views, the sign-off command on each,
                                # then flat timing, clock report, scan shift, power ratio, four-state run
    make vole_fxm-views         # top: tree, route, ECO, final database, GDS, SPEF, LEF, Liberty per corner
    make flat-timing clock-report power-ratio
                                # the project's own measurements on the routed flat design

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats, resets and the outcome of requests that meet
- `doc/integration.rst`: notes for placing Vole-FXM on the chip
- `doc/design_review.rst`: the review findings and what covers each
