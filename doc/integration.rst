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

The latency per corner, with a table per partition and per SRAM macro, comes from
``make clock-report`` on the routed flat design. That report has not been run, because the top
is not routed yet, so the alignment delay cannot be given here. The part inside each partition
is measured (``make fxm_part-report``): from the partition's ``clk`` pin its flops see 220.9 to
277.0 ps at SS (mean 258.2 ps) and its SRAM clock pins 254.7 to 260.5 ps. The top's trunk to each
partition comes on top of that.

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

================================  ================================  =======================
view                              fxm_part                          vole_fxm
================================  ================================  =======================
GDS                               ``fxm_part.gds``                  not built yet
LEF abstract                      ``fxm_part.lef``                  not built yet
Liberty, SS, TT and FF            ``fxm_part_slow.lib``,            not built yet
                                  ``fxm_part_typical.lib``,
                                  ``fxm_part_fast.lib``
gate-level netlist                ``fxm_part.v``                    not built yet
SDC                               ``fxm_part.sdc``                  not built yet
SPEF, SS, TT and FF               ``fxm_part_slow.spef``,           not built yet
                                  ``fxm_part_typical.spef``,
                                  ``fxm_part_fast.spef``
clock latency table               not built yet (flat design)       not built yet
================================  ================================  =======================

``make fxm_part-views`` writes the partition's views into build/fxm_part/views from the routed
database. Note these points about them:

- The fakeram macros have no layout in the kit, so they are empty cells in the GDS, and a
  layout check sees only their LEF pins.
- The three SPEF files come from one set of RC rules, so they carry the same parasitics.
- The views in build/fxm_part/views are those of run P4, whose whole sign-off run gave SIGNOFF
  PASS ("Vole-FXM specification", section "Sign-off").

The top has no view target yet. Its GDS, LEF, Liberty, netlist, SDC and SPEF, and the clock
latency table of the flat design, are not built.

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
from their typical-only Liberty, so this figure is an estimate. The top's power has not been
measured yet.

The block takes 3% static IR drop from its bumps to its cells, 2.5% in the top and 0.5% in the
partitions. The routed partition drops 0.48% on VDD and 0.36% on VSS (same run, an estimate on
the same SRAM power), and the top's drop has not been measured yet. The block expects its
bumps as signoff/vole_fxm.toml lists them in ``[power]``:

- 72 bumps of 16 um, 36 per rail, in nine rows 36.45 um apart. One row is over the south band's
  SRAMs, and each partition has one over its SRAM row and one half a copy pitch below it.
- Along a row the rails alternate every 20 um, so each rail is fed on a grid of about 40 um.
- Each bump feeds the two M9 straps of its rail under its pad, at points 2 um apart.
