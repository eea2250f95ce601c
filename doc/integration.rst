Vole-FXM integration notes
==========================

Vole-FXM is one hard block of 164.544 x 329.13 um, placed four times on the chip, once per
400GBASE-R PHY. It takes the PHY's eight-lane block bus on its west edge and drives four ODU4
payload streams to the ODU framer on its east edge. Its ports, registers and resets are given in
"Vole-FXM interface" and its structure in "Vole-FXM specification".

The block is not signed off. The partition ``fxm_part`` is routed and has been through one
whole sign-off run, and the top ``vole_fxm`` is placed with its scan chains. The figures below
say which run gave them, and what has not been measured yet is named as such.

Placement
---------

- West edge: ``phy_block[527:0]`` and ``phy_valid[7:0]`` on M4 at a 0.384 um pitch, centred on
  the edge's mid-height over about 206 um. Each lane's 66 bits and its valid stay together,
  lane 0 to the south. The PHY sits to the west.
- East edge: the four ``oduI_`` sets of 152 pins on M4, ``odu0_`` lowest and ``odu3_`` highest,
  each port level with the partition pin that drives it. The framer sits to the east.
- South edge: 131 pins on M5 at a 0.240 um pitch. ``core_clk`` (22.2 um from the west corner),
  ``reg_clk``, both resets, ``scan_en``, ``test_mode`` and the 21 scan chains lie under the west
  strip, and the register port east of them.
- North edge: no pins.

The block routes signals on M2 to M7. M8 and M9 carry its power mesh, and its supply pins are
the M9 straps, fed from bumps (section "Power").

Clocks
------

=============  =========  ========  ==========================================
clock          func       shift     relation
=============  =========  ========  ==========================================
``core_clk``   1.0 GHz    100 MHz   PHY, framer and all data-path registers
``reg_clk``    200 MHz    100 MHz   asynchronous to core_clk
=============  =========  ========  ==========================================

Every port delay counts from the mean clock arrival at the block's registers, not from the clock
pin. The PHY must therefore launch on a clock aligned to the mean core_clk arrival inside the
block, and the framer must capture on a clock aligned to the same mean arrival. The register
port counts from the mean reg_clk arrival in the same way. The insertion delay inside the block
is at most 600 ps by requirement, so that alignment is a delay of at most 600 ps after the
``core_clk`` pin.

The latency per corner comes from ``make clock-report`` on the routed flat design (run T10), in
build/flat/clock_latency.txt with a line for each of the 36 SRAMs. Arrivals are early and late
with the SDC's 5% derates, in ps from the ``core_clk`` pin:

=========  ==============  ==============  ==============  ==============
corner     level           clock pin       sinks           inside
=========  ==============  ==============  ==============  ==============
SS         vole_fxm        --              409.6 to 531.4  --
SS         u_part0         230.6 to 264.0  416.5 to 533.8  186.0 to 269.8
SS         u_part1         229.8 to 263.0  415.7 to 532.8  185.9 to 269.8
SS         u_part2         224.2 to 257.4  410.0 to 527.0  185.8 to 269.6
SS         u_part3         222.9 to 255.8  408.6 to 525.4  185.7 to 269.6
FF         vole_fxm        --              248.6 to 341.6  --
FF         u_part0         161.1 to 184.4  277.7 to 359.1  116.6 to 174.7
FF         u_part1         160.3 to 183.4  276.9 to 358.1  116.6 to 174.7
FF         u_part2         156.8 to 179.8  273.4 to 354.4  116.5 to 174.6
FF         u_part3         155.7 to 178.4  272.2 to 352.9  116.5 to 174.6
=========  ==============  ==============  ==============  ==============

The top's four SRAMs see 419.7 to 486.8 ps at SS and 263.3 to 307.5 ps at FF. The skew across
both levels, read from the late arrivals, is 67.8 ps at SS and 77.3 ps at FF (limit 100 ps); the
largest insertion is 533.8 ps at SS. Sign-off takes the mean core_clk arrival at the port
registers as the alignment delay that the PHY and framer clocks need; run T6 gave 427.8 ps at
SS, 322.1 ps at TT and 262.1 ps at FF, and that figure has not been read again from T10.

============================  =========================  ==========
port                          budget outside the block   clock
============================  =========================  ==========
``phy_block``, ``phy_valid``  0.45 ns input delay        core_clk
``oduI_`` (all)               0.50 ns output delay       core_clk
register port                 2.0 ns each way            reg_clk
scan ports (shift)            2.0 ns each way            chain's clock
============================  =========================  ==========

Minimum delays are 0 at every port. Both resets are asynchronous at the pins and have no hold
relation to a clock edge.

Resets
------

The block synchronizes both resets.

- ``core_rst_n`` must be held for at least 16 core_clk cycles with core_clk running.
- ``reg_rst_n`` must be held for at least 8 reg_clk cycles with reg_clk running.
- The two may be asserted and released in either order, alone or together.
- PHY blocks are discarded during ``core_rst_n`` and for 8 cycles after it rises. A register
  request raised during either reset waits until both sides are out of reset.

After ``core_rst_n`` every instance is unprovisioned and the framer outputs are idle. Software
then programs each partition and sets ``CTRL.ENABLE``. Until the top confirms an instance's
number, its stream carries replacement blocks, and confirmation takes at most
``64 x OH_SPACING`` of that instance's blocks plus 64 cycles. The details are in "Vole-FXM
interface", sections "Resets" and "Alignment at the top".

Hand-off views
--------------

The hand-off consists of these views of ``fxm_part`` and ``vole_fxm``, built by make from the
repository:

================================  ================================  ================================
view                              fxm_part                          vole_fxm
================================  ================================  ================================
GDS                               ``fxm_part.gds``                  ``vole_fxm.gds``
LEF abstract                      ``fxm_part.lef``                  ``vole_fxm.lef``
Liberty, SS, TT and FF            ``fxm_part_slow.lib``,            ``vole_fxm_slow.lib``,
                                  ``fxm_part_typical.lib``,         ``vole_fxm_typical.lib``,
                                  ``fxm_part_fast.lib``             ``vole_fxm_fast.lib``
gate-level netlist                ``fxm_part.v``                    ``vole_fxm.v``
SDC                               ``fxm_part.sdc``                  ``vole_fxm.sdc``
SPEF, SS, TT and FF               ``fxm_part_slow.spef``,           ``vole_fxm_slow.spef``,
                                  ``fxm_part_typical.spef``,        ``vole_fxm_typical.spef``,
                                  ``fxm_part_fast.spef``            ``vole_fxm_fast.spef``
clock latency table               build/flat/clock_latency.txt, both levels, ``make clock-report``
================================  ================================  ================================

``make fxm_part-views`` writes the partition's views into build/fxm_part/views and ``make
vole_fxm-views`` the top's into build/vole_fxm/views, each Liberty file in a session of its own.
Note these points about them:

- The fakeram macros have no layout in the kit, so they are empty cells in the GDS, and a
  layout check sees only their LEF pins. The top's GDS holds the partition's GDS four times.
- The three SPEF files of a level come from one set of RC rules, so they carry the same
  parasitics. The top's SPEF ends at each partition pin, and each copy takes the partition's
  SPEF at its instance path.
- The partition's views are those of run P4, whose sign-off runs P4, P5 and P6 gave SIGNOFF PASS.
  The top's views are those of run T10, which gives SIGNOFF PASS ("Vole-FXM specification",
  section "Sign-off").

Power
-----

Take these figures for the SRAMs at full load (estimates):

=================  ======  ==========  ========
macro              count   each        total
=================  ======  ==========  ========
fakeram7_256x34    32      4 mW        128 mW
fakeram_256x64     4       6 mW        24 mW
=================  ======  ==========  ========

That is 152 mW, or 217 mA at 0.7 V, before standard-cell power. One partition drew 61.85 mW at
TT on the workload run (first whole sign-off run), of which 55.05 mW is its eight SRAMs taken
from their typical-only Liberty, so this figure is an estimate. The whole block drew 296 mW on
the same run at the top (run T6), 283 mW of it in macros, the partitions counted with their own
run.

The block takes 3% static IR drop from its bumps to its cells, 2.5% in the top and 0.5% in the
partitions. The routed partition drops 0.48% on VDD and 0.36% on VSS, and the routed top 1.10%
(7.7 mV, run T6), both estimates on the same SRAM power. The block expects its bumps as
signoff/vole_fxm.toml lists them in ``[power]``:

- 72 bumps of 16 um, 36 per rail, in nine rows. One row is over the south band's SRAMs, and each
  partition has one over its SRAM row and one half a copy pitch (35.64 um) below it.
- Along a row the rails alternate every 20 um, so each rail is fed on a grid of about 40 um.
- Each bump feeds the two M9 straps of its rail under its pad, at points 2 um apart.
