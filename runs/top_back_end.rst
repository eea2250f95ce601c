vole_fxm timing views, leaf clock gates and clock tree
======================================================

Runs: T4 is ``make vole_fxm-placed-timing`` on the committed flow in a clean build folder, with
the partition's routed views (run P4) and the leaf clock gates. T5 is the back end of the top from
the T3 placement (before the leaf gates), run with ``-o build/vole_fxm/scan/scan.odb`` so that the
placement was kept: clock tree, repair and routing.

Partition views
---------------

The placement-stage abstract of the partition gave its ``clk`` pin a ``max_clock_tree_path`` of
4,850 ps at SS, because it was written from a database whose gated clock net drove 1,647 flops
with no tree. Every partition output then arrived about 4.7 ns early at the top, so T3's slack at
the partition boundary meant nothing. Views written from the partition's tree give 185 to 242 ps
and the routed views (P4) 192 to 253 ps. The top now reads the routed views.

Leaf clock gates
----------------

``make power-ratio`` on T3 gave the top 19.49% of full-load standard-cell power at idle, against
15%. About 1,720 of its 4,427 flops sat on free clocks; 539 of them in ``fxm_deinterleave``, 410
in ``fxm_reg_bridge``, about 151 in each overhead store and 157 in ``fxm_align``. Their clock pins
alone drew about 2.3 mW at idle. Synthesis of the top now replaces the enable of every register
group of eight or more by an ICG (Yosys ``clockgate``), with its test enable on ``scan_en`` so that
the chains still shift. That gave 25 gates over 1,157 flops, leaving 564 on free clocks.

=======================================  ======  ======
figure                                   T3      T4
=======================================  ======  ======
top cells at synthesis                   18,225  17,016
flops on free clocks                     1,721   564
placed setup WNS at SS (ps)              +165.3  +169.2
placed hold WNS at SS (ps)               +9.9    +9.9
SLVT share, placed                       10.8%   4.5%
cell area (um2)                          2,964   2,846
=======================================  ======  ======

T4 interface slack at SS, ideal clock, ps::

    interface          setup_ps    hold_ps
    phy_inputs            358.9        9.9
    partition_in          490.8      190.1
    partition_csr         466.7      104.9
    partition_oh          489.8      139.6
    partition_ack         278.9      249.8
    framer_outputs        265.3      140.7

Clock tree (T5)
---------------

The partitions' clock pins and the SRAM clock pins are taken off the net before the stock tree
is built, so that the builder balances only the top's registers. The partitions get a trunk of
their own north through the west strip, and 153 delay buffers, placed as high in the tree as
they can be shared, bring the top's registers to the partition pin latency plus the partition's
internal latency. At placement estimates and SS the top registers arrive at 438 to 488 ps, the
SRAM pins at 456 to 470 ps, the partition pins at 221 to 239 ps and the partition registers at
413 to 492 ps: a spread of 79 ps across both levels and a largest insertion of 492 ps. Hold
repair then added about 2,330 buffers, most of them on the PHY inputs, whose registers sit some
450 ps down the tree.

Routing (T5)
------------

Global route gave 0 overflow. The first detailed routes stopped with ``DRT-0255`` and
``DRT-0206``: the 72.9 um copy pitch is not a multiple of the 48 nm M4 track pitch, so three
copies had their clock pins off the tracks, and two overhead SRAMs had pin walls on an M5 track.
The tree stage now moves the copies by -12, 0, +12 and -24 nm and those SRAMs by half a track.
The copy pitch therefore is not exactly uniform in the tree database, and the floorplan rule
should be changed to a pitch that is also a multiple of the track pitch. The third detailed route
stopped in its second iteration with 3,515 violations left, and no routed top exists.

Not done in this session: a routed top on the committed flow (T5 routes the netlist from before
the leaf gates), flat timing, the clock report across both levels and the top's whole sign-off
run.

Power ratio after the leaf gates (T4)
-------------------------------------

``scripts/power_ratio.py`` on the T4 placement and the P4 partition gave the partition 11.19%
again, but no valid figure for the top::

    standard cells of vole_fxm_power_tb/u_bench/dut/u_part1: full 173.6073 mW, idle 0.2087 mW
    standard cells of vole_fxm_power_tb/u_bench/dut/u_part3: full -2.4954 mW, idle 0.2076 mW
    FAIL full vole_fxm_power_tb/u_bench/dut: 93.8% of pins annotated

A negative power and a partition at 174 mW cannot be right, so the 0.59% ratio it printed is not
taken. The cause was found later and is given in the record "vole_fxm routing, ECO and
sign-off", section "Power ratio". The top's own idle power fell from 2.44 mW (T3) to
1.05 mW, which is the effect the leaf gates were added for; that figure is from the same run
and carries the same doubt.

The placed top of T4 is drawn in runs/vole_fxm_placed.png (``make vole_fxm-picture-placed``, from
the DEF and LEF views, since the placed top has no GDS).
