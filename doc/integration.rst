Vole-FXM integration notes
==========================

Vole-FXM is one hard block of 164.112 x 328.32 um, placed four times on the chip, once per
400GBASE-R PHY. It takes the PHY's eight-lane block bus on its west edge and drives four ODU4
payload streams to the ODU framer on its east edge. Its ports, registers and resets are given in
"Vole-FXM interface" and its structure, outline and budgets in "Vole-FXM specification".

The views handed over come from the final run, P28 for the partition ``fxm_part`` and T23 for
the top ``vole_fxm`` with its four partition copies, of the RTL with the alignment, overhead
lock, input gate and register bridge mends. Its sign-off verdict is SIGNOFF PASS with 29 checks
passed for the top and SIGNOFF PASS with 28 checks passed for the partition ("Vole-FXM
specification", section "Sign-off").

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
the M9 straps, fed from bumps (section "Power and bumps").

Clocks
------

=============  =========  ========  ==========================================
clock          func       shift     relation
=============  =========  ========  ==========================================
``core_clk``   1.0 GHz    100 MHz   PHY, framer and all data-path registers
``reg_clk``    200 MHz    100 MHz   asynchronous to core_clk
=============  =========  ========  ==========================================

Every port delay counts from the mean clock arrival at the block's registers, not from the clock
pin ("Vole-FXM specification", section "Port budgets"). The PHY must therefore launch on a clock
that arrives at its registers this much after the ``core_clk`` pin of the block, and the framer
must capture on a clock aligned to the same arrival. The register port counts from the mean
``reg_clk`` arrival in the same way. These arrivals count from an ideal edge at the clock pin,
with no driving cell, as the hand-off views do. The table gives the means over the top's
registers of the signed-off run T23, as its hand-off states them (``clock_arrival.tsv`` of
``make handoff``, the stated latency of ``make integration-timing``):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - corner
     - ``core_clk``
     - ``reg_clk``
   * - SS
     - 482.9 ps
     - 106.5 ps
   * - TT
     - 365.9 ps
     - 79.9 ps
   * - FF
     - 298.8 ps
     - 65.0 ps

The arrivals at every partition, register group and SRAM, early and late at SS and FF, are in
"Vole-FXM clock latency", which ``make latency-table`` writes from the routed flat design, now
from run T23. In T23 the largest insertion delay is 567.7 ps at SS, and the skew across both
levels 76.1 ps at SS and 73.6 ps at FF (limits in "Vole-FXM specification", section "Clock
distribution").

Port budgets
------------

============================  =========================  ==========
port                          budget outside the block   clock
============================  =========================  ==========
``phy_block``, ``phy_valid``  0.45 ns input delay        core_clk
``oduI_`` (all)               0.50 ns output delay       core_clk
register port                 2.0 ns each way            reg_clk
scan ports (``func``)         0.2 ns each way            chain's clock
scan ports (``shift``)        2.0 ns each way            chain's clock
============================  =========================  ==========

Minimum delays are 0 at every port. Both resets are asynchronous at the pins and have no hold
relation to a clock edge. The budgets inside the block, between the top and its partition
copies, are in "Vole-FXM partition port budgets", which ``make partition-budgets`` writes with
each copy's flat slack.

Chip-level timing of the edges
------------------------------

``make integration-timing`` (scripts/integration_timing.tcl) checks that the block can be placed
between the PHY and the framer with no timing change at either edge. A chip netlist
(tests/integration/chip_netlist.py) puts the block, read from its hand-off Liberty, between
outside registers on every PHY, framer, register-port and scan port. The outside clocks pass
through one buffer that takes the stated latency of the table above, derated like any clock
path, and each outside wire takes exactly the budget of section "Port budgets" at ``-max`` and 0
at ``-min``. Each mode is timed at SS and FF against a flat session of both levels on their
extracted parasitics, and every port group must have a setup and a hold path with no negative
slack. The stated latency must agree within 0.5 ps with the mean that the hand-off SDC counts
from, and moved by 100 ps either way it must fail.

=========  ======  ==============================================================================================
mode       corner  worst edge slack, setup / hold
=========  ======  ==============================================================================================
``func``   SS      +149.5 ps (``odu2_block_count``) / +68.7 ps (``phy_valid``)
``func``   FF      +264.5 ps (``odu2_block_count``) / +31.0 ps (``phy_block``)
``shift``  SS      +7,383.0 ps (``scan_out``) / +68.7 ps (``phy_valid``)
``shift``  FF      +7,566.7 ps (``scan_out``) / +31.0 ps (``phy_block``)
=========  ======  ==============================================================================================

The chip-level slack of each group against the flat slack is listed in the same reports, and the
two cases with the latency moved by 100 ps are in build/integration/moved.

Resets
------

The block synchronizes both resets.

- ``core_rst_n`` must be held for at least 16 core_clk cycles with core_clk running.
- ``reg_rst_n`` must be held for at least 8 reg_clk cycles with reg_clk running.
- The two may be asserted and released in either order, alone or together.
- After ``core_rst_n`` rises, the PHY input and the register bus stay closed for 10 core_clk
  cycles. A register request raised during either reset waits until both sides are out of
  reset.

After ``core_rst_n`` every instance is unprovisioned and the framer outputs are idle, and PHY
blocks are discarded until an instance is provisioned. Software then programs each partition
and sets ``CTRL.ENABLE``. Until the top confirms an instance's number, its stream carries
replacement blocks, and confirmation takes at most ``64 x OH_SPACING`` of that instance's blocks
plus 64 cycles. This holds with three or more partitions provisioned when the instances' numbers
follow ``ALIGN_EXPECT`` in all but one place, and with one or two provisioned under a further
condition on the number at that place. The details, and the form of ``ALIGN_EXPECT`` that the
rotation needs, are in "Vole-FXM interface", sections "Resets" and "Alignment at the top".

Power and bumps
---------------

The static IR drop from the bumps to the cells is shared between the top and its partitions as
"Vole-FXM specification", section "IR budget", derives, and the same section gives the SRAM
power that the analysis assumes. The block expects its bumps as signoff/vole_fxm.toml lists them
in ``[power]``:

- 72 bumps of 16 um, 36 per rail, in nine rows. One row is over the south band's SRAMs, and each
  partition has one over its SRAM row and one half a copy pitch (35.64 um) below it.
- Along a row the rails alternate every 20 um, so each rail is fed on a grid of about 40 um.
- Each bump feeds the two M9 straps of its rail under its pad, at points 2 um apart.

On the final run the block draws 296.19 mW
at TT on the workload run and drops 1.11% VDD and 0.90% VSS
in the top and 0.499% VDD and 0.359% VSS in a
partition. These are estimates, because the SRAM power comes from the macros' typical-only
Liberty. Idle power is 11.34%
of full load for the standard cells.

Hand-off views
--------------

``make handoff RUN=<run>`` (scripts/handoff.py) collects the views of both levels from the build
folder into build/handoff. It never rebuilds a view, so it cannot start a layout stage, and it
stops when an input is missing.

=====================  ==========================================  ==========================================
view                   fxm_part                                    vole_fxm
=====================  ==========================================  ==========================================
GDS                    ``fxm_part.gds``                            ``vole_fxm.gds``
LEF abstract           ``fxm_part.lef``                            ``vole_fxm.lef``
Liberty, SS, TT, FF    ``fxm_part_slow.lib``,                      ``vole_fxm_slow.lib``,
                       ``fxm_part_typical.lib``,                   ``vole_fxm_typical.lib``,
                       ``fxm_part_fast.lib``                       ``vole_fxm_fast.lib``
gate-level netlist     ``fxm_part.v``                              ``vole_fxm.v``
SPEF, SS, TT, FF       ``fxm_part_slow.spef``,                     ``vole_fxm_slow.spef``,
                       ``fxm_part_typical.spef``,                  ``vole_fxm_typical.spef``,
                       ``fxm_part_fast.spef``                      ``vole_fxm_fast.spef``
SDC, per mode and      ``fxm_part_func_slow.sdc`` and the other    ``vole_fxm_func_slow.sdc`` and the other
corner                 five                                        five
clock arrivals         ``clock_arrival.tsv``, both levels
manifest               ``manifest.tsv``, both levels
=====================  ==========================================  ==========================================

Note these points about them:

- Each Liberty model, the top's as well as the partition's, is written in a session of its own,
  one corner each, from the level's SDC without a driving cell on the ports, which the model would
  otherwise count into every arc. The port-register latency of section "Clocks" counts from the
  same reference, a clock port without a driving cell.
- The netlist leaves out taps, fill and decap cells.
- The kit has one set of extraction rules, so the three SPEF files of a level carry the same
  parasitics. The top's SPEF ends at each partition pin, and each copy takes the partition's SPEF
  at its instance path.
- Each SDC is written from the level's SDC on its final database and SPEF, for one mode and
  corner. The port delays, which the project's SDC refers to the register nearest the mean
  arrival, are resolved into plain delays from the clock pin (the budget plus or less that
  register's arrival), so the hand-off SDC names only ports, clocks and library cells. A second
  session reads it back and must time every port group within 0.05 ps of the first.
- ``clock_arrival.tsv`` gives, for each level, mode, corner and clock, the mean arrival, the
  reference register and its early and late arrival.
- ``manifest.tsv`` lists every file with its kind, level, corner, mode, size, SHA-256, the commit
  and whether the checkout was clean, and the run. On the final run it lists
  31 files from commit a65603b for run T23, marked as not clean: the run had written its
  figures to runs/signoff.csv and its pictures into the checkout before the hand-off.
- The fakeram macros have no layout in the kit, so they are empty cells in the GDS, and a layout
  check sees only their LEF pins. The top's GDS holds the partition's GDS four times.
- The SRAM timing views are typical only, so timing at the SRAM pins is an estimate at every
  corner.

The clock latency table per partition and SRAM ("Vole-FXM clock latency") and the partition port
budgets ("Vole-FXM partition port budgets") are committed with the repository.
