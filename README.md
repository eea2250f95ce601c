# Vole-FXM

Vole-FXM is the FlexE-to-OTN instance mapper of a packet-optical transport chip. It takes the
eight-lane 66b block stream of one 400GBASE-R PCS, which carries four interleaved 100G FlexE
instances, strips pad blocks, deinterleaves the instances and delivers each one on the ODU4
payload grid to its ODU framer, with sigma-delta justification. The top level `vole_fxm` holds
four copies of the hardened partition `fxm_part` and four 256x64 overhead SRAMs; each partition
holds a 1,024-block buffer in eight 256x34 SRAMs. It is built on ASAP7 at 1.0 GHz.

**Status: not signed off.** The partition `fxm_part` is routed and gives SIGNOFF PASS (run P4).
The top level is placed with scan chains (run T4) and its clock tree was built on an earlier
placement (run T5); its routing, GDS and whole sign-off run are open, so Vole-FXM as a whole is
not signed off. The table says what has been measured and by which run; `runs/runs.rst` lists the runs.

![fxm_part, routed (run P4)](runs/fxm_part_layout.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS, partition, both modes, SS/TT/FF | required | PASS, 28 checks, setup +1.9 ps at SS, hold +5.2 ps at FF | P4, `signoff run signoff/fxm_part.toml` |
| SIGNOFF PASS, top | required | not run: the top is not routed | open |
| partition cells | 24,000 planned | 10,863 | P4 synthesis |
| top's own cells | 16,000 planned | 17,016 with leaf clock gates | T4 synthesis |
| partition placed WNS at SS | no worse than -50 ps | +10.4 ps | P2 |
| top placed WNS at SS | no worse than -50 ps | +169.2 ps, with the partition's routed views | T4 |
| SLVT share | at most 35% | 5.9% partition (routed), 4.5% top (placed) | P4, T4 |
| partition utilization | 54% at start | 54% start, 59.2% routed | P4 |
| partition clock | 600 ps insertion, 100 ps skew across both levels | 239 ps latency, 52 ps skew inside the partition | P4 |
| partition hold buffers | under 10% of cell area | 9.2% | P4 |
| partition IR drop | 0.5% | 0.47% (SRAM power from the typical Liberty, an estimate) | P4 |
| flat timing, insertion and skew across both levels | see above | not measured: needs the routed top | open |
| workload throughput | at least 1,562 blocks per kcycle | 1,562 at both levels | `make bench` |
| mutants, partition | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | P4 |
| mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | `make bench` |
| idle to full standard-cell power | at most 15% | partition 11.19% (P4 placement); top 19.49% before the leaf clock gates (T3), no valid figure since (T4 gave implausible full-load powers) | `make power-ratio` |
| no unknown control output after reset | none | none in 400 cycles | `make xprop` |
| scan shift through every chain | all chains | 4 of 4 partition, 21 of 21 top (partition chains through a one-flop stand-in at the top) | `make scan-shift` on placed databases |

Open items with their figures stand in `signoff/pending`.

The RTL is frozen at the commit that adds this line: from here an RTL change needs a reason
from a report, a review or a failing test. The partition outline is 130.896 x 62.640 um (54% of
the synthesized cell and macro area at the start) and the top outline 164.544 x 329.13 um, set by
the partition stack and the pin edges; `doc/specification.rst` derives both.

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

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats, resets and the outcome of requests that meet
- `doc/integration.rst`: notes for placing Vole-FXM on the chip
- `doc/design_review.rst`: the review findings and what covers each
