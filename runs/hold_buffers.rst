Hold buffers and long nets
==========================

Runs read: the partition's final database of run P4 and the top's final database of run T10,
each with its own extracted SPEF at the fast corner and its SDC in functional mode for the hold
buffers, and the top's SPEF at the slow corner for the long nets. Nothing was rebuilt or
changed in the layout. The files read were T10's ``final.odb`` and SPEF of 15:49 and 15:03 and
P4's ``final.odb`` and SPEF of 05:08 and 02:31 on the day of the runs, so a later rebuild of
either level needs these runs again. Hold buffers are 9.07% of the cell area of both levels in T10's clock
report, under the 10% limit of "Vole-FXM specification", section "Clock distribution". This
record finds what each buffer is for and how much of that area the routed design still needs.

Commands, one session a level, written under ``build/h4``::

    LEVEL_CONFIG=flow/fxm_part/config.tcl MACROS=fakeram7_256x34 \
      INPUT=build/fxm_part/final/final.odb SPEF=build/fxm_part/views/fxm_part_fast.spef \
      SDC_FILE=constraints/fxm_part.sdc MODE=func HOLD_PREFIX=hold HOLD_MARGINS="-10 0 5 15" \
      DELAY_CELL=HB4xp67_ASAP7_75t_R:41.4 REPORT_DIR=build/h4/fxm_part_func \
      openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl
    LEVEL_CONFIG=flow/vole_fxm/config.tcl MACROS=fakeram_256x64 PART_VIEWS=build/fxm_part/views \
      INPUT=build/vole_fxm/final/final.odb SPEF=build/vole_fxm/views/vole_fxm_fast.spef \
      SDC_FILE=constraints/vole_fxm.sdc MODE=func HOLD_PREFIX=hold HOLD_MARGINS="-20 -10 0 5" \
      REPORT_DIR=build/h4/vole_fxm_func openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl
    LEVEL_CONFIG=flow/vole_fxm/config.tcl MACROS=fakeram_256x64 PART_VIEWS=build/fxm_part/views \
      INPUT=build/vole_fxm/final/final.odb SPEF=build/vole_fxm/views/vole_fxm_slow.spef \
      SDC_FILE=constraints/vole_fxm.sdc MODE=func SLEW_FLOOR=200 REPORT_DIR=build/h4/long_nets \
      openroad -no_init -no_splash -exit -threads 1 scripts/long_nets.tcl

How a buffer is classified
--------------------------

``repair_timing -hold`` names every cell it inserts ``hold`` and a number. The partition's
repair may only use plain buffers (BUFx2 RVT, one BUFx3), and the top's repair frees the kit's
delay cells (HB4xp67 RVT, with BUFx2 where a short delay is enough). At FF a BUFx2 adds 15.9 ps
and an HB4xp67 41.4 ps on the paths they serve.

scripts/hold_buffers.tcl walks each buffer's chain back through buffers and inverters to the
cell or port that drives it and forward to the pins that take it, and reads the worst hold path
through the buffer's output. The classes are tried in this order:

=============================  ==============================================================
class                          rule
=============================  ==============================================================
test                           driven from ``scan_en`` or ``test_mode``
reset                          driven from a reset port, a reset synchronizer, the partition's
                               ``rst_n`` register, its data-path reset or the top's per-copy
                               reset registers
SRAM input                     worst path ends on an SRAM pin
partition edge                 worst path starts or ends at a port of the level or a partition
                               pin, or the chain is driven from one
scan stitch                    worst path runs from a register's QN, with nothing but buffers,
                               to the SI of the next register of the chain
functional                     worst path runs from a register or SRAM to a register's D or a
                               clock gate's enable inside the level
=============================  ==============================================================

A stitch is in one leaf group when the same clock cell drives both registers' clock pins, on
one branch when the two leaf cells share their parent, and across subtrees otherwise. A buffer
on a clock net, a buffer that drives nothing, or one that no rule covers fails the run with its
name, drivers, sinks and path.

Results
-------

=============================  ==================  ===================  =================
class                          fxm_part (P4)       vole_fxm own (T10)   all placed cells
                               cells, um2          cells, um2           um2
=============================  ==================  ===================  =================
scan stitch, same leaf         200, 14.58          0, 0.00              58.32
scan stitch, same branch       388, 28.29          45, 4.27             117.43
scan stitch, across subtrees   357, 26.03          1,279, 127.71        231.83
functional                     15, 1.09            42, 3.82             8.18
partition edge                 406, 29.60          1,288, 126.44        244.84
SRAM input                     729, 53.14          316, 28.96           241.52
reset                          7, 0.51             1, 0.07              2.11
test                           9, 0.67             0, 0.00              2.68
total                          2,111, 153.91       2,971, 291.27        906.91
share of the level's cells     9.22% of 1,669.5    8.78% of 3,318.4     9.07% of 9,996.4
=============================  ==================  ===================  =================

The last column counts the partition four times. Every buffer of both levels fell in a class.
The large classes are the top's scan stitches and edge, and the partition's SRAM inputs. At the
top, 1,052 of the 1,288 edge buffers (107.37 um2) sit on ``phy_block`` and 105 on paths into the
partitions' ``in_block`` pins. In the partition, 395 of its 406 edge buffers are on ``in_block``,
so the same boundary is padded on both sides of the pin.

Scan stitches
~~~~~~~~~~~~~

Clock arrival of the capturing register less that of the launching register at FF, the mean of
early and late arrival, ps:

=============================  ==========================  ==========================
class                          fxm_part: stitches, min,    vole_fxm: stitches, min,
                               median, max                 median, max
=============================  ==========================  ==========================
same leaf                      200, -0.6, 0.0, 0.4         0
same branch                    385, -3.7, 0.1, 20.3        45, -2.1, 0.7, 3.9
across subtrees                304, -21.3, 0.8, 21.6       1,260, -33.3, 0.9, 33.4
=============================  ==========================  ==========================

=================  =====================  =====================
skew bin (ps)      fxm_part stitches      vole_fxm stitches
=================  =====================  =====================
below -20          4                      11
-20 to -10         12                     60
-10 to 0           336                    419
0 to 10            513                    644
10 to 20           21                     151
20 to 30           3                      18
30 to 40           0                      2
=================  =====================  =====================

The median skew is under 1 ps at both levels, so nominal skew is not what costs the buffers.
Hold is checked with late capture and early launch, and the 5% derate on the clock paths that
the two registers do not share reaches 70.8 ps at the top (43.9 ps in the partition). The top's
stitches cross trees that part up to 16 levels above the registers: 232 of them meet only at
the ``core_clk`` pin, where the register tree and the gated pipeline tree part. The path that
sets the top's +0.9 ps hold in T10 is such a stitch. The top's chains were stitched by placed
location before the tree was built, and none of its 1,305 stitches stays in one of its 426 leaf
groups. The partition has 159 leaf groups for 1,794 registers and four chains.

What the routed design needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every endpoint the script takes the worst paths through the buffers, subtracts the hold
cells' delay from their slack, and counts the cells that would bring the worst of them back to
a margin, with one cell kind at the endpoint. A margin of 0 is sign-off at FF, which already
carries 10 ps of hold uncertainty and the 5% derate. Negative margins stand for a hold
requirement made smaller by that much. Area in um2:

==============================  =====  ======  =========  ===========  =========  =========  ==========
fxm_part, BUFx2                 ends   now     least      at -10 ps    at 0 ps    at 5 ps    at 15 ps
                                               slack w/o
==============================  =====  ======  =========  ===========  =========  =========  ==========
scan stitch, same leaf          200    14.58   +9.8       0.00         0.00       0.00       14.51
scan stitch, same branch        385    28.29   -10.8      0.07         0.07       1.31       27.85
scan stitch, across subtrees    304    26.03   -26.9      0.87         4.16       11.08      25.66
functional                      15     1.09    -1.7       0.00         0.15       0.44       0.87
partition edge                  138    29.60   -23.4      8.75         11.66      17.42      21.29
SRAM input                      276    53.14   -23.4      7.87         18.52      24.20      36.96
reset                           3      0.51    -23.3      0.15         0.22       0.36       0.44
test                            5      0.67    -29.4      0.36         0.44       0.66       0.80
==============================  =====  ======  =========  ===========  =========  =========  ==========

==============================  =====  ======  =========  ===========  ===========  =========  =========
vole_fxm, HB4xp67               ends   now     least      at -20 ps    at -10 ps    at 0 ps    at 5 ps
                                               slack w/o
==============================  =====  ======  =========  ===========  ===========  =========  =========
scan stitch, same branch        45     4.27    +5.9       0.00         0.00         0.00       0.00
scan stitch, across subtrees    1,260  127.71  -44.5      16.43        32.15        55.72      77.06
functional                      40     3.82    -12.0      0.00         0.20         0.20       0.41
partition edge                  707    126.44  -38.4      52.15        57.15        61.24      61.64
SRAM input                      194    28.96   -47.5      9.29         11.94        17.45      21.33
reset                           1      0.07    +12.4      0.00         0.00         0.00       0.00
==============================  =====  ======  =========  ===========  ===========  =========  =========

Two things stand out. Every same-leaf stitch of the partition meets hold at FF without its
buffer (at least +9.8 ps) and got one only because the partition repairs every path to 15 ps
before routing. That margin covers the flat-against-view difference, which matters on paths
across the edge, and the change that routing brings. At the top, the repair of the tree stage ran on
placement estimates with a 10 ps margin and the ECO only adds cells, so after the reroute 50.65
um2 of stitch cells and 64.80 um2 of edge cells are more than a 5 ps margin needs. With an
HB4xp67 in place of the partition's buffer chains, the partition would need more area, not
less (14.49 against 11.08 um2 for its cross-tree stitches at 5 ps), since one BUFx2 covers most
of its shortfalls.

SRAM inputs
-----------

Both fakeram views are typical only and give every input a hold check of 50 ps, a flat table
with no slew dependence. The flow reads that view at every corner. The SDC's SRAM derate,
0.90 early and 1.10 late, is a ``-cell_delay`` derate, so it reaches the macros' clock to output
arcs and not their checks: at FF the check stays 50 ps, as in this partition path to
``g_bank[1].u_bank.u_sram_low.u_macro/wd_in[17]``::

     5.7  151.6 ^ g_bank[1].u_bank.u_sram_low.u_macro/clk (fakeram7_256x34)
    10.0  161.6   clock uncertainty
    -9.8  151.8   clock reconvergence pessimism
    50.0  201.8   library hold time
          201.8   data required time
         -241.0   data arrival time
          39.2   slack (MET)

The path carries four hold buffers (64.6 ps), so without them it would miss by 25.4 ps, which two
BUFx2 cover. The SRAM clocks are not late: the SRAM clock less the launching register's clock
is -16.2 to +9.1 ps (median +1.1) over the partition's 276 SRAM pins with hold buffers and -26.5
to +10.5 ps (median -3.6) over the top's 194. The need therefore comes from the 50 ps check.
A flop's check at FF, from its per-corner view, is 5.3 ps (``u_oh_lock.block_q[131]_reg``).

Cells that the SRAM inputs would need if the check were smaller, at each level's repair margin:

==================  =====================  =====================
check smaller by    fxm_part, 15 ps        vole_fxm, 5 ps
==================  =====================  =====================
0 ps                507 cells, 36.96 um2   209 cells, 21.33 um2
10 ps               332, 24.20             137, 13.98
20 ps               186, 13.56             100, 10.21
30 ps               30, 2.19               77, 7.86
40 ps               0, 0.00                50, 5.10
==================  =====================  =====================

The partition's repair put 729 cells (53.14 um2) on its SRAM inputs, 16.18 um2 more than the
15 ps margin needs on the routed design. The 50 ps figure comes from the SRAM view and is not
ours to reduce: an FF view of the macro, or a hold figure at FF from the memory's supplier, is
the fix at the cause. The first 10 ps that it takes off the check saves 12.76 um2 per partition
copy and 7.35 um2 at the top (table). Until then timing at the SRAM pins stays an estimate.

Long nets at SS
---------------

scripts/long_nets.tcl lists every data net of the top whose worst pin slew at SS exceeds 200 ps,
with its driver, fanout, routed length and the partition pins it serves. T10 has 252 such nets.
The 178 that stay inside the top peak at 307.5 ps on ``place4794/A``, which is T10's sign-off
figure. The 74 that reach partition pins are worse, and 42 of them exceed the 320 ps limit at
the pins of the upper copies:

=============  =====  ========  =========  =======  ==========  ==========================
nets to        nets   over      worst      fanout   wire (um)   partition pins served
                      320 ps    slew (ps)
=============  =====  ========  =========  =======  ==========  ==========================
``csr_``       42     35        568.7      1 to 4   147 to 274  ``csr_addr``, ``csr_wdata``,
                                                                ``csr_req``, ``csr_write``
``scan_in``    13     5         441.1      1 to 40  97 to 260   ``u_part1`` to ``u_part3``
``test_mode``  1      1         392.5      5        356         all four copies
``rst_n``      1      1         390.4      3        235         ``u_part1`` to ``u_part3``
``in_``        17     0         314.9      1 to 4   58 to 251   ``in_block``, ``in_restart``,
                                                                ``in_valid``, ``in_aligned``
=============  =====  ========  =========  =======  ==========  ==========================

The worst of them:

===============  ============================  ======  ========  =========  ======================
net              driver                        fanout  wire um   slew ps    worst pin
===============  ============================  ======  ========  =========  ======================
csr_wdata[31]    _13413_ (INVx4, RVT)          4       256.2     568.7      u_part3/csr_wdata[31]
net4482          place4482 (BUFx3, LVT)        3       236.4     543.6      u_part3/csr_addr[4]
net4494          place4494 (BUFx3, RVT)        4       247.3     527.6      u_part3/csr_wdata[24]
net4189          place4189 (BUFx3, LVT)        3       263.6     468.3      u_part3/csr_wdata[0]
net4179          place4179 (BUFx3, LVT)        4       230.8     453.0      u_part3/csr_addr[0]
net4181          place4181 (BUFx3, LVT)        4       251.2     450.6      u_part3/csr_addr[3]
net4491          place4491 (BUFx3, RVT)        4       244.5     447.8      u_part3/csr_wdata[27]
net4182          place4182 (BUFx3, LVT)        4       255.5     441.8      u_part3/csr_addr[2]
net5034          place5034 (BUFx3, LVT)        1       253.0     441.1      u_part3/scan_in[0]
net4480          place4480 (BUFx3, LVT)        3       235.6     439.3      u_part3/csr_addr[6]
net7929          wire7929 (BUFx16f, RVT)       5       356.1     392.5      u_part3/test_mode
net8139          wire8139 (BUFx2, SLVT)        3       235.2     390.4      u_part3/rst_n
===============  ============================  ======  ========  =========  ======================

The register bus leaves the south band as one net per bit, and one BUFx3 drives 200 to 270 um of
wire up the stack to three or four copies. The partition view gives its input pins no
``max_transition``, so the top's repair has no limit to meet at these pins, and the slew lands
on the partition's input buffers, whose limit is 320 ps. The partition's own timing drives its
ports from a BUFx4 and never sees these slews either. The list is in
``build/h4/long_nets/long_nets.rpt``.

Fixes at the cause
------------------

Each figure is the difference between "now" and the need in the tables above, per partition
copy or at the top. None of these was run.

- Partition hold repair after routing, with the margin by path kind. Inside the partition,
  repair on the routed design at 5 ps as the top's ECO does, and keep 15 ps on the ports by extra
  hold uncertainty on the port registers, since the flat-against-view difference lies there.
  Stitches need 12.39 instead of 68.90 um2, functional 0.44 instead of 1.09 and SRAM inputs
  24.20 instead of 53.14, with edge, reset and test at 15 ps (22.53 instead of 30.78): 59.56
  instead of 153.91 um2, 94.35 um2 less per copy and 377.4 um2 over four copies.
- Top scan chains reordered by clock leaf after the tree. Within a leaf group a stitch needs no
  cell, as the partition's same-leaf stitches show (at least +9.8 ps without one). The 426 groups and five own chains leave at least 421 stitches between groups. If each
  still needed today's mean across-subtree need at 5 ps (77.06 / 1,260 = 0.061 um2), they would
  take 25.7 um2 against 131.98 now (stitch classes), 106.2 um2 less. If they go to a sibling leaf,
  whose stitches need nothing at 5 ps, the saving is the whole 131.98 um2.
- Partition scan chains reordered by clock leaf. After the margin change above the stitches
  need 12.39 um2. The 159 groups and four chains leave at least 155 stitches between groups, at
  most 155 x 11.08 / 304 = 5.65 um2 if they stay as costly as today's cross-tree stitches and
  155 x 1.31 / 385 = 0.53 um2 if they go to a sibling leaf, so the reorder saves 6.7 to 11.9 um2
  more per copy.
- Top hold repair after the route. The tree stage's repair ran on placement estimates and the
  ECO only adds, so 130.83 um2 of the top's cells are over what a 5 ps margin needs on the
  routed design (sum of "now" less "at 5 ps" over the classes). Repairing hold only in the ECO,
  with the tree stage limited to the edge, would keep that area, minus what a routed repair
  overshoots by its cell size.
- One delay cell per cross-subtree stitch. The top already has 1.01 cells per stitch. In the
  partition, HB4xp67 cells would need 14.49 um2 against 11.08 um2 of BUFx2 at 5 ps, so we do not
  propose it.
- PHY and ``in_`` minimum input delays. Both are 0 at the mean clock arrival, and the budget
  takes the register nearest the mean as its reference. Hold then sees that register's early
  arrival against the capturing register's late arrival with no common path to credit, for
  example on ``phy_block[262]``::

       0.0  265.5 ^ input external delay
      33.4  299.6 ^ hold5314/Y (HB4xp67_ASAP7_75t_R)
      10.9  310.5 ^ input182/Y (BUFx2_ASAP7_75t_L)
      33.5  344.0 ^ hold5315/Y (HB4xp67_ASAP7_75t_R)
       1.8  306.1 ^ u_phy_rx.block[262]_reg/CLK (SDFHx1_ASAP7_75t_L)
      10.0  316.1   clock uncertainty
       0.0  316.1   clock reconvergence pessimism
      -4.9  311.2   library hold time
            32.8   slack (MET)

  The two clocks are about 12 ps apart nominally, and the derate adds about 29 ps, so each bit
  falls 34 ps short without its two HB4xp67 (27.5 ps on average over the buffered
  ``phy_block`` bits). A minimum input delay from the launching side's clock to output relieves
  the edge class by as many ps.
  For the PHY it must be agreed with chip integration: 20 ps takes the top's edge need at 5 ps
  from 61.64 to between 52.15 and 57.15 um2 (the -15 ps column lies between the -10 and -20 ps
  columns), little because most inputs still need one 41 ps cell. On ``in_``, 15 ps takes the
  partition's edge need from 21.29 to 11.66 um2 at its 15 ps margin. The top's own 105 cells on
  ``in_block`` must be counted again in flat timing before either side gives up its share.
- SRAM hold at FF: see above, 12.76 um2 per copy and 7.35 um2 at the top for the first 10 ps.
- Long nets. A ``max_transition`` of 320 ps on the partition view's input pins lets the top's
  repair buffer the 42 nets, most of them the ``csr_`` bus, where it crosses the stack.

Checks of the script
--------------------

The script fails on an input that it cannot classify. With ``PLANT_CLOCK_BUFFER=1`` it puts,
in memory only, one buffer named like a hold buffer between a leaf clock buffer and a register's
clock pin of P4's database, and the run fails with exactly that buffer::

    planted hold999999 between clknet_4_5_0_clk_regs and aligned_status_reg/CLK
    FAIL unclassified hold999999 (BUFx2_ASAP7_75t_R): driven from 'port:clk', sinks 'aligned_status_reg/CLK', worst path '' to ''
    FAIL

With a prefix that no cell carries (``HOLD_PREFIX=repair_hold``) it stops with ``Error: no cell
matches ^repair_hold[0-9]+$``. Both runs exit with 1. The Makefile has no target for these
scripts yet, so neither the runs above nor the failing case run under ``make``.

Not checked
-----------

- Shift mode was not run. In functional mode the top's SDC holds ``scan_en`` and ``test_mode``,
  so the top shows no test buffers. The partition's flow SDC leaves them free (9 test buffers).
- The needs assume that a removed buffer leaves the rest of the path as it is and that the
  cells sit at the endpoint. Shared chains, new wire and the placement of new cells are not
  modelled, so the savings are estimates on the routed T10 and P4 databases, not results of a
  run.
- The long nets were read at SS in functional mode only, and their slew inside the partitions
  (at the input buffers, in flat timing) was not measured.
- Timing at the SRAM pins rests on the typical-only view and is an estimate.
