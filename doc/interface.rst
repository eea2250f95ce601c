Vole-FXM interface
==================

Vole-FXM takes the eight-lane 66b block stream of one 400GBASE-R PCS, which carries four
interleaved 100G FlexE instances, and delivers each instance as a stream of 66b blocks on the
ODU4 payload grid to the ODU framer. This note gives what is seen at the ports and registers of
the top level ``vole_fxm`` and of its partition ``fxm_part``, fully enough to verify from.

All times are in core_clk cycles (1.0 ns) unless a reg_clk cycle (5.0 ns) is named.

Block formats
-------------

A block is 66 bits, ``blk[65:0]``, with ``blk[0]`` the first bit on the line. The values below are
those of the vector as written in Verilog.

=====================  =========================================================================
field                  bits
=====================  =========================================================================
sync header            ``blk[1:0]``: ``2'b10`` data block, ``2'b01`` control block
block type             ``blk[9:2]`` of a control block
ordered set data       ``blk[33:10]`` (D1 to D3) of a block of type ``8'h4B``
O code                 ``blk[37:34]`` of a block of type ``8'h4B``
=====================  =========================================================================

Overhead blocks
~~~~~~~~~~~~~~~

Each FlexE instance carries one overhead block every ``OH_SPACING`` of its blocks (20461 in
service). Eight overhead blocks form an overhead frame and 32 frames a multiframe. Only the first
block of each overhead frame, the marker, is recognised by content:

==================  ========================================================================
marker field        value
==================  ========================================================================
``blk[1:0]``        ``2'b01``
``blk[9:2]``        ``8'h4B``
``blk[37:34]``      ``4'h5``
``blk[17:10]``      FlexE instance number
``blk[18]``         OMF: 0 in frames 0 to 15 of the multiframe, 1 in frames 16 to 31
==================  ========================================================================

The other seven overhead blocks of a frame are found by position alone. Every overhead block
stays in the instance's stream and is delivered to the framer like any other block; it is also
copied to the overhead store.

Pad blocks
~~~~~~~~~~

A block is a pad block when ``(blk ^ PAD_PATTERN) & PAD_MASK`` is zero. The defaults match a
control block of type ``8'h4B`` with O code ``4'h6``:

=================  ============================
register           default
=================  ============================
``PAD_PATTERN``    ``66'h0_0000_0018_0000_012D``
``PAD_MASK``       ``66'h0_0000_003C_0000_03FF``
=================  ============================

Replacement block
~~~~~~~~~~~~~~~~~

A payload slot for which the buffer has no readable block carries the replacement block, a
control block of type ``8'h1E`` with eight /E/ characters (``7'h1E``) in bits 65:10:
``66'h0_F1E3_C78F_1E3C_7879``.

Block flags
~~~~~~~~~~~

Every block on ``odu`` carries a two-bit flag code, ``oduI_flag[2l+1:2l]`` for lane ``l``:

====  ===============================================
code  block
====  ===============================================
0     payload block of the instance
1     overhead block other than the marker
2     block at a block-0 position, the overhead marker
3     replacement block
====  ===============================================

Codes 1 and 2 are given only while the partition's overhead lock is in ``SYNC``; before that
every stored block has code 0.

Top level ports
---------------

==========================  =====  ====  ============================================================
port                        dir    edge  function
==========================  =====  ====  ============================================================
``core_clk``                in     S     1.0 GHz core clock
``reg_clk``                 in     S     200 MHz register clock, asynchronous to core_clk
``core_rst_n``              in     S     core reset, asynchronous, active low
``reg_rst_n``               in     S     register port reset, asynchronous, active low
``phy_block[527:0]``        in     W     eight blocks, lane k in bits ``66k+65:66k``, lane 0 oldest
``phy_valid[7:0]``          in     W     one valid per lane; no backpressure
``oduI_block[131:0]``       out    E     instance I, two lanes, lane 0 first (I = 0 to 3)
``oduI_valid[1:0]``         out    E     lane valids, only ``2'b00``, ``2'b01`` or ``2'b11``
``oduI_flag[3:0]``          out    E     two flag bits per lane
``oduI_frame_start``        out    E     first cycle of an ODU frame
``oduI_block_count[12:0]``  out    E     blocks announced for the frame that starts
``reg_req``                 in     S     register request, reg_clk
``reg_write``               in     S     1 for a write
``reg_addr[15:0]``          in     S     word address
``reg_wdata[31:0]``         in     S     write data
``reg_ack``                 out    S     acknowledge, reg_clk
``reg_rdata[31:0]``         out    S     read data, valid while ``reg_ack`` is high
``scan_en``                 in     S     scan shift enable
``test_mode``               in     S     test mode: reset synchronizers bypassed
``scan_in[20:0]``           in     S     scan chain inputs
``scan_out[20:0]``          out    S     scan chain outputs
==========================  =====  ====  ============================================================

Scan chains 0 to 15 are the partitions' (chain ``4I + c`` is chain ``c`` of ``u_partI``), chains
16 to 19 hold the top's core_clk registers and chain 20 its reg_clk registers. ``scan_out`` is
0 in the RTL and is driven once the chains are stitched.

PHY input
~~~~~~~~~

The PHY delivers up to eight blocks a cycle. Blocks whose valid is low and pad blocks are
discarded. The kept blocks of a cycle, in lane order, continue the stream: kept block number
``n`` (counted from the latest phase clear) belongs to FlexE instance ``(n + ROTATION) mod 4``,
where the rotation is set by the alignment described below.

The top's input gate admits PHY blocks while any partition is provisioned and, after the clear
that leaves none provisioned, for a drain window. The window covers the longest drain, a frame of
4095 cycles whose ``odu_frame_start`` is in cycle ``A + 8`` of that clear, so the last partition
receives its blocks up to cycle ``Z + 1`` (section "Provisioning"). The window is 4,200 cycles, so
the last blocks admitted are those at the PHY pins in cycle ``A + 4201``, ``A`` being the
acknowledge of that clear. A set during the window keeps the gate open and clears nothing. While
the gate is closed, PHY blocks are discarded.

When the gate opens, the phase clears and every report and confirmation of section "Alignment at
the top" is forgotten, while ``ROTATION`` and the restart count are kept. The first kept blocks
after the first provisioning are those at the PHY pins in cycle ``A + 3``, ``A`` being the
acknowledge of the first ``ENABLE`` write, with cycles numbered as in section "Provisioning".

Framer output
~~~~~~~~~~~~~

Each instance I has its own set of ``oduI_`` ports, driven by the output registers of partition
``u_partI`` through buffers only, so they carry exactly the partition's ``odu_`` outputs. ``oduI_valid`` is ``2'b01`` for one block and
``2'b11`` for two. ``oduI_frame_start`` is high for one cycle at the first cycle of each ODU frame,
and ``oduI_block_count`` gives the number of blocks that frame carries; it is valid in that cycle
and holds until the next frame start. Exactly that many blocks leave in the frame, counting
replacement blocks. While the instance is not provisioned all its valids and frame starts are 0.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on reg_clk. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. It then
drops ``reg_req``, and ``reg_ack`` falls after it. ``reg_rdata`` is valid while ``reg_ack`` is high.
A new request may start once ``reg_ack`` is low. Every address is acknowledged; an unused address
reads 0 and ignores writes. A round trip, from ``reg_req`` rising to ``reg_ack`` rising, takes at
most 12 reg_clk cycles, and a store read that an overhead write delays takes at most 13.

Register map
------------

Addresses are word addresses on ``reg_addr``. Top registers are in the core_clk domain.

===============  =================  ======  ===========================================================
address          name               access  content
===============  =================  ======  ===========================================================
``0x0000``       ``ID``             ro      ``32'h5646_4D01``
``0x0001``       ``PAD_PATTERN0``   rw      ``PAD_PATTERN[31:0]``
``0x0002``       ``PAD_PATTERN1``   rw      ``PAD_PATTERN[63:32]``
``0x0003``       ``PAD_PATTERN2``   rw      ``PAD_PATTERN[65:64]`` in bits 1:0
``0x0004``       ``PAD_MASK0``      rw      ``PAD_MASK[31:0]``
``0x0005``       ``PAD_MASK1``      rw      ``PAD_MASK[63:32]``
``0x0006``       ``PAD_MASK2``      rw      ``PAD_MASK[65:64]`` in bits 1:0
``0x0008``       ``ALIGN_EXPECT``   rw      expected instance number of partition I in bits ``8I+7:8I``,
                                            default ``32'h0302_0100``
``0x0009``       ``ALIGN_STATUS``   ro      bits 3:0 instance I confirmed, bits 5:4 ``ROTATION``,
                                            bits 15:8 number of restarts (wraps)
``0x000A``       ``ALIGN_ALARM``    w1c     bit I: partition I reported an instance number that did not
                                            match (section "Alignment at the top")
``0x000B``       ``PROVISIONED``    ro      bit I: the enable bit of partition I, as last written
``0x000C``       ``SCRATCH``        rw      no function, default 0
``0x1000 +``     partition I        --      ``0x1000 + 0x100 I + a``: register ``a`` of ``u_partI``
``0x2000 +``     overhead store I   ro      ``0x2000 + 0x200 I + 2 e + h``: entry ``e`` (0 to 255),
                                            half ``h`` (0 low, 1 high)
===============  =================  ======  ===========================================================

The values of ``PAD_PATTERN`` and ``PAD_MASK`` take effect at the next cycle's blocks. Bits of a
register that the table does not name read 0. Writing 1 to a bit of a w1c register (``ALIGN_ALARM``
and the partitions' ``ALARM``) clears it, and an event in the cycle of the clear keeps its bit
set.

Partition registers
~~~~~~~~~~~~~~~~~~~

Register ``a`` of a partition, at ``csr_addr = a``:

====  ==================  ======  =======  ==============================================================
a     name                access  default  content
====  ==================  ======  =======  ==============================================================
0x00  ``CTRL``            rw      0        bit 0 ``ENABLE``: the instance is provisioned
0x01  ``OH_SPACING``      rw      20461    bits 14:0, blocks from one overhead block to the next;
                                           values below 8 act as 8 and read back as written; taken
                                           when the lock starts a hunt
0x02  ``FRAME_CYCLES``    rw      1168     bits 11:0, cycles per ODU frame; values below 16 act as 16
                                           and read back as written
0x03  ``OH_CYCLES``       rw      8        bits 11:0, cycles without payload at the start of a frame
0x04  ``NOMINAL_COUNT``   rw      1825     bits 12:0, blocks per frame at a fill of 512
0x05  ``GAIN``            rw      4        bits 3:0, shift ``g`` of the fill correction
0x06  ``STATUS``          ro      --       bits 1:0 lock state (0 HUNT, 1 PRESYNC, 2 SYNC), bit 2
                                           ``in_aligned``, bit 3 re-centring (reads 1 while the data
                                           path is closed), bits 26:16 buffer fill
0x07  ``ALARM``           w1c     0        bit 0 underflow, bit 1 overflow, bit 2 lock lost
====  ==================  ======  =======  ==============================================================

``FRAME_CYCLES``, ``OH_CYCLES``, ``NOMINAL_COUNT`` and ``GAIN`` are copied to working registers
at each frame start, so a write takes effect at the next frame. Other addresses read 0, and bits
that the table does not name read 0.

Overhead store
~~~~~~~~~~~~~~

Each overhead block that partition I sends on its ``oh_`` link is written to entry
``{frame[4:0], block[2:0]}`` of store I, replacing the entry's old content. The entry holds the
block's bits 65:2; half 0 reads bits 33:2 and half 1 bits 65:34. Reading half 0 of an entry
fetches the whole entry and holds its upper half; a read of half 1 of the same entry that follows
directly returns the held half, so the two halves always come from one overhead block. A read of
half 1 that does not follow a read of half 0 of the same entry reads the store again.

Partition ports
---------------

Every partition port is registered inside the partition at its edge.

===========================  =====  ====  ============================================================
port                         dir    edge  function
===========================  =====  ====  ============================================================
``clk``                      in     W     core_clk at the partition, mid-height of the west edge
``rst_n``                    in     W     synchronous reset, active low
``in_block[131:0]``          in     W     two blocks of the partition's instance, lane 0 first
``in_valid[1:0]``            in     W     lane valids, ``2'b00``, ``2'b01`` or ``2'b11``
``in_restart``               in     W     one-cycle pulse: the stream is restarted
``in_aligned``               in     W     the instance number has been confirmed for this partition
``oh_valid``                 out    W     one overhead block on ``oh_data``
``oh_data[71:0]``            out    W     bits 63:0 block bits 65:2, bits 66:64 block number,
                                          bits 71:67 overhead frame number
``csr_req``                  in     W     one-cycle request
``csr_write``                in     W     1 for a write
``csr_addr[7:0]``            in     W     register address
``csr_wdata[31:0]``          in     W     write data
``csr_ack``                  out    W     one-cycle acknowledge
``csr_rdata[31:0]``          out    W     read data, valid with ``csr_ack``
``odu_block[131:0]``         out    E     two blocks, lane 0 first
``odu_valid[1:0]``           out    E     lane valids
``odu_flag[3:0]``            out    E     flag code per lane
``odu_frame_start``          out    E     first cycle of an ODU frame
``odu_block_count[12:0]``    out    E     blocks in the frame that starts
``scan_en``                  in     W     scan shift enable
``test_mode``                in     W     test mode
``scan_in[3:0]``             in     W     scan chain inputs
``scan_out[3:0]``            out    W     scan chain outputs, 0 until the chains are stitched
===========================  =====  ====  ============================================================

Register bus
~~~~~~~~~~~~

``csr_req`` is high for one cycle per request, with ``csr_write``, ``csr_addr`` and ``csr_wdata``
valid in that cycle. The partition answers with one ``csr_ack`` pulse exactly three cycles later
(``csr_req`` at edge ``t``, ``csr_ack`` seen at edge ``t + 3``), ``csr_rdata`` valid with it and 0
otherwise. A write takes effect in the cycle of its acknowledge. The top keeps at most one request
outstanding. Registers and the register bus work whether or not the instance is provisioned.

Overhead link
~~~~~~~~~~~~~

While the overhead lock is in ``SYNC``, each overhead block of the instance is sent once on the
``oh_`` link, with ``oh_valid`` high for one cycle, in the order received. Only markers are sent
at block-0 positions. A block there that is not a marker (section "Overhead blocks") is not sent,
so it is no report and is not written to the overhead store. It still counts as a miss for the
lock and keeps the position's code 2 at the framer. Overhead blocks are at least four cycles
apart, because the spacing is at least 8 blocks and at most two blocks arrive per cycle.

Partition function
------------------

Provisioning
~~~~~~~~~~~~

Cycles in this section are numbered as on the register bus: an input is in cycle ``t`` when edge
``t`` samples it, and an output is in cycle ``t`` when the top samples it at edge ``t``, so a
request in cycle ``t`` is acknowledged in cycle ``t + 3``.

``CTRL.ENABLE`` provisions the instance. When a write sets it, with its acknowledge in cycle
``A``, the data path clock opens and the data path is held in reset in cycles ``A + 1`` to
``A + 8``. The frame grid starts in cycle ``A + 9`` and the first ``odu_frame_start`` is in cycle
``A + 16``. Blocks received up to cycle ``A + 8`` are discarded, and ``odu_block_count`` is 0
until the first frame start. A write that leaves ``ENABLE`` at its value has no effect.

When a write clears ``ENABLE``, with its acknowledge in cycle ``A``, every frame whose
``odu_frame_start`` is in cycle ``A + 8`` or earlier is sent in full, with replacement blocks where
the buffer runs out, and no later frame starts. After a set from the unprovisioned state, a
clear acknowledged before that set's grid has started (cycle ``A + 9`` of the set) acts as if
acknowledged in the grid's first cycle. Let ``Z`` be the last cycle of the last frame at
``odu_``. The lock still takes the blocks received up to cycle ``Z + 1`` and the buffer those up
to cycle ``Z``, so ``oh_`` can carry words up to cycle ``Z + 3``. The data path is held in reset
in cycles ``Z + 3`` to ``Z + 10``. From cycle ``Z + 4`` on ``odu_valid``, ``odu_frame_start``,
``odu_block_count`` and ``oh_valid`` are 0. ``ENABLE`` is taken as it stands in cycle
``Z + 10``. If it is set in that cycle, the reset is still made, the grid starts in cycle ``Z + 11``
and the first ``odu_frame_start`` is in cycle ``Z + 18``. Otherwise the data path clock closes,
so a set that is cleared again by cycle ``Z + 10`` has no effect.

No block received before a provisioning write is sent after the frames that the write lets
finish.

Overhead lock
~~~~~~~~~~~~~

The lock counts the instance's blocks. Its states are:

- ``HUNT``: the working spacing is the ``OH_SPACING`` in force when the hunt started. The first
  marker found starts the count: it is overhead block 0 and the next overhead block is
  ``spacing`` blocks later. The state becomes ``PRESYNC``.
- ``PRESYNC``: every ``spacing`` blocks is an overhead block, numbered 0 to 7 in turn. A marker at
  the next block-0 position gives ``SYNC``, and that marker is the first block in ``SYNC`` (code 2,
  sent on ``oh_``). Anything else gives ``HUNT``.
- ``SYNC``: the lock holds while markers arrive at block-0 positions. Three block-0 positions in a
  row without a marker give ``HUNT``. The block at the third missed position is already in
  ``HUNT`` (code 0, not sent on ``oh_``), and ``ALARM.lock lost`` is set in cycle ``t + 3``, ``t``
  being the cycle in which that block is received.

The blocks of a cycle are counted in lane order. When ``PRESYNC`` or ``SYNC`` falls to ``HUNT`` at
a lane-0 position and lane 1 of the same cycle holds a marker, that marker starts the count
(``PRESYNC``, overhead block 0 at that marker) as a marker found in ``HUNT`` would. A fall from
``SYNC`` still sets ``ALARM.lock lost``.

The overhead frame number counts block-0 positions modulo 32. It is set to 0 at a marker whose
OMF is 0 when the lock's previous marker (the one that started the lock included) had OMF 1, so
frame 0 is the first frame with OMF 0. A block-0 position without a marker advances the number
and changes nothing else. Until such a marker is seen the number counts from 0 at the marker that
started the lock.

``in_restart`` returns the lock to ``HUNT`` and empties the buffer.

Buffer
~~~~~~

While the instance is provisioned and ``in_aligned`` is high, every received block is written to
the buffer, which holds 1024 blocks. This includes the blocks received after ``ENABLE`` is
cleared, up to cycle ``Z`` of section "Provisioning". While ``in_aligned`` is low, received
blocks are discarded and the lock still runs. ``in_aligned`` is taken in the same cycle as the
blocks it admits.

A block received in cycle ``t`` can be read by the justification decision of cycle ``t + 5`` or
later. The fill is the number of blocks written and not yet read. For ``STATUS``, the count and
re-centring, the fill in cycle ``c`` is the number of blocks readable in cycle ``c - 1`` and not
read by an earlier decision. A block received in cycle ``t`` therefore counts into it from cycle
``t + 6``, and a block read by the decision of cycle ``d`` leaves it in cycle ``d + 2``. A read of
``STATUS`` returns the fill of the cycle before its acknowledge.

The overflow test is made when a block is received. A block received in cycle ``t`` is dropped
when the blocks written before it, less the blocks read by the decisions of cycle ``t`` and
earlier, already number 1024. After a drop, all later blocks are dropped up to the first cycle
``t`` in which the blocks written, less those read by the decisions of cycle ``t - 1`` and
earlier, number 512 or less. The blocks of that cycle are written again, subject to the same
test. Only the drop that starts the dropping sets ``ALARM.overflow``, in cycle ``t + 4`` for a
block received in cycle ``t``.

When ``in_restart`` is received in cycle ``t``, the blocks of cycle ``t`` are discarded. The
decisions up to cycle ``t + 2`` still read the buffer, and their blocks are sent. The buffer is
then emptied, so the decision of cycle ``t + 3`` finds it empty, the fill in cycle ``t + 3`` is 0
and a drop in progress ends. In cycles ``t + 1`` and ``t + 2`` the fill is free. Blocks received
from cycle ``t + 1`` on are written to the emptied buffer.

Justification
~~~~~~~~~~~~~

A frame lasts ``F`` cycles (working ``FRAME_CYCLES``). Its first ``H`` cycles (working
``OH_CYCLES``) carry no payload; the others are payload cycles, so the frame has
``P = 2 max(F - H, 0)`` payload positions. The grid of a frame starts in cycle ``G``, 7 cycles
before its ``odu_frame_start``. The working values are those in force in cycle ``G - 1``, so a
register write takes effect at the first frame whose ``odu_frame_start`` is at least 8 cycles
after its acknowledge. At each frame start the count

``C = min(max(NOMINAL_COUNT + floor((fill - 512) / 2^g), 0), P)``

is announced, the fill being that of cycle ``G``, and the accumulator is cleared. In every
payload cycle ``n`` blocks are sent, where ``n = 2`` if ``acc + 2C >= 2P``, else 1 if
``acc + 2C >= P``, else 0; then ``acc`` becomes ``acc + 2C - nP``. Exactly ``C`` blocks are sent in
the frame.

The decision for cycle ``i`` of the frame (``i`` from 0) is made in cycle ``G + 3 + i``. Each of
its ``n`` slots takes the next readable block from the buffer. A slot for which no block is
readable carries the replacement block, sets ``ALARM.underflow`` 2 cycles after the decision and
starts re-centring. While re-centring, every slot carries the replacement block and sets no
alarm. Re-centring ends
for the decision of cycle ``d`` when the fill of cycle ``d - 1`` is 512 or more. After
provisioning and after ``in_restart`` the partition is re-centring. The frame grid, the count and
the accumulator run on through ``in_restart``.

The blocks of the decision of cycle ``d`` leave on ``odu_block`` in cycle ``d + 4``, lane 0 first
when there are two. So cycle ``i`` of a frame at ``odu_`` is cycle ``G + 7 + i``, and it carries
the blocks decided for cycle ``i`` of the frame. ``odu_frame_start`` and ``odu_block_count`` are
in the frame's first cycle at ``odu_``, together with the blocks of its first decision.

Alignment at the top
--------------------

Partition I expects instance ``ALIGN_EXPECT[8I+7:8I]``. Only a marker at a block-0 position on
a partition's ``oh_`` link is a report, of the instance it carries (``oh_data[15:8]``). A report
is judged when it is made, against the ``ALIGN_EXPECT`` then in force. A report equal to the
expected number confirms the partition: ``in_aligned`` rises and stays high until the next
restart. A report whose upper six bits agree with the expected number's has the offset
``d = (reported - expected) mod 4``, which is 0 for an equal report. Any other report has no
offset. A partition that is unprovisioned or has lost its lock sends no reports.

A partition is a candidate when its last two reports since the latest restart both have the same
offset ``d`` different from 0. The partitions that count for it are the candidate itself and
every partition that has reported since the candidate's report before its last one, that is
within the candidate's latest overhead frame. The top rotates by ``d`` when, among the counted
partitions, at most one has its last report at something other than ``d`` (no offset or another
offset), and, if that one has an offset, at least two have theirs at ``d``. A report without an
offset never comes from a rightly numbered instance at the right rotation, so it leaves the
rotation by ``d`` as the only numbering with one wrong place. So with four counted, three at
``d`` and one other rotate, and two and two do not. With two counted, the candidate rotates when
the other is at ``d`` or has no offset, and not when the other has another offset (0 included),
because two numberings with one wrong place then fit. One wrong report rotates nothing, because
a candidate needs two reports at ``d``. A partition that has stopped reporting stops counting
once the candidate has made two reports after its last one.

On a rotation ``ROTATION`` becomes ``(ROTATION + d) mod 4``, ``in_restart`` pulses to all four
partitions, every ``in_aligned`` falls and the reports are forgotten. A report that does not
match sets that partition's bit in ``ALIGN_ALARM``, and the other instances are not disturbed.
Only the report on which the top rotates sets no bit, so the reports that led up to a rotation
leave their bits set.

From the first kept block, and again from a restart, every partition whose instance is present
is confirmed within 8 overhead frames of its instance, that is ``64 x OH_SPACING`` of its blocks,
plus 64 cycles. This holds with three or more partitions provisioned when the present instances'
numbers follow ``ALIGN_EXPECT`` in interleave order in all but one place. With two provisioned it
also needs the instance at that place, if a provisioned partition receives it at that first kept
block or restart, to carry a number whose upper six bits differ from that partition's expected
number, and with one provisioned, a number that differs from it in the lower two bits alone. In
every case the four numbers of ``ALIGN_EXPECT`` must share their upper six bits, and their lower
two bits must count up by one from partition to partition, modulo 4, as the default's do. The
partition whose instance is the one at that place is never confirmed, since no instance carries
its expected number. If it is provisioned, then once it receives its instance, a wrong number
there sets its ``ALIGN_ALARM`` bit, and an instance without markers sets nothing, since the
partition then makes no reports.

Resets
------

==============  ========================  ==========================================================
reset           minimum length            effect of this reset alone
==============  ========================  ==========================================================
``core_rst_n``  16 core_clk cycles, with  every core_clk register of both levels that has a reset
                core_clk running          takes its reset value; partitions are unprovisioned, the
                                          alignment is cleared and the overhead stores' contents
                                          are undefined
``reg_rst_n``   8 reg_clk cycles, with    ``reg_ack`` is low from the assertion of ``reg_rst_n``,
                reg_clk running           and the reg_clk side of the register port returns to
                                          idle; core_clk registers keep their values
==============  ========================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. The PHY input and the
register bus stay closed for 10 core_clk cycles after ``core_rst_n`` rises (two synchronizer
stages and an 8-cycle count), so the partitions are out of reset before a transfer reaches
them. PHY blocks are discarded during ``core_rst_n`` and until an instance is provisioned after
it. A register request raised during either reset, or in the first cycle after it ends, is held
by the requester as usual and is performed once both sides are out of reset. ``reg_ack`` stays
low until then.

Requests that meet
------------------

============================================  ===================================================
case                                          outcome
============================================  ===================================================
buffer read and held write on one bank        the read goes first; the write waits one cycle in
                                              the bank's holding register, which is always empty
                                              when the next write to the bank arrives
overhead write and register read of the       the write goes first and the read a cycle later;
overhead store in one cycle                   a read of the entry being written returns the new
                                              content
register write to a frame register during a   the frame in progress keeps its working values; the
frame                                         write takes effect at the next frame start
``in_restart`` during a frame                 the frame finishes with its announced count,
                                              replacement blocks filling the slots
``CTRL.ENABLE`` cleared during a frame        the frame finishes with its announced count
``core_rst_n`` during a register transfer     the transfer is completed after the reset; a write
                                              is applied to the reset values; an acknowledge that
                                              had already risen may fall early. A reset that
                                              begins less than 3 reg_clk cycles before
                                              ``reg_ack`` rises cannot be seen in time, so the
                                              acknowledged write may instead be undone by it
``reg_rst_n`` during a register transfer      the transfer is abandoned on the reg_clk side; a
                                              write whose request had reached the core_clk side
                                              takes effect, and whether a later one does is free
request during either reset                   waits, as above
============================================  ===================================================
