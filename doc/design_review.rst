Vole-FXM design review
======================

The plan was reviewed twice, each time given with the requirements alone to reviewers who had no
part in it and who worked concrete cases through it by reading and arithmetic, with nothing run
at review time. Findings R1 to R8 come from the design review of the plan and C1 to C4 from the
second review. Each fix is now part of "Vole-FXM specification" or "Vole-FXM interface".

The last column names the bench runs by their ``+test=`` names (designs/fxm_part.json for
``fxm_part_tb``, design.json for ``vole_fxm_tb``), the proofs and the runs that cover each
finding. Every bench run named here is in those lists, so ``make bench`` and sign-off's bench
check run it. Layout figures come from the final run (P11 and T14, the same design as P10 and T13). Where nothing covers a case,
the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - key
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``core_rst_n`` is released when the first kept block belongs to instance 2, so ``u_part0``
       receives instance 2, locks to its overhead, and nothing corrects it. The same happens after
       one pad block that fails the match, and when the top's gate reopens with a stale phase.
     - high
     - ``fxm_align`` compares each partition's reported instance number with ``ALIGN_EXPECT``,
       changes the rotation in ``fxm_deinterleave`` and pulses ``in_restart``. The phase clears
       when the top's gate opens.
     - ``vole_fxm_tb +test=align``: the PHY stream started at each of the four interleave
       offsets, after provisioning and running through reset release, and the input gate closed
       and reopened. ``+test=slip`` and ``+test=slip +seed=3``: a pad block that fails the match
       in mid-traffic. Each checks that ``u_partI`` carries instance I within the realignment
       time. ``+test=reports``: a block of instance 3 lost while partition 3 is unprovisioned,
       and while it stays provisioned and its instance sends no markers. Partitions 0 to 2 carry
       their own instances again after one rotation, and partition 3 stays unconfirmed.
   * - R2
     - The provisioned bits reset to 0 close each root gate, so the gated flops never see
       ``core_rst_n`` and ``odu_valid`` and ``oh_valid`` keep their power-up values.
       Unprovisioning at full load freezes ``odu_valid``, and reprovisioning replays about 512 old
       blocks.
     - high
     - Every gate is open while its reset is asserted. A provisioning change or ``in_restart``
       opens the gate and holds a local data-path reset. Registers and ``csr_`` stay ungated.
     - ``make xprop``: four-state Icarus run from reset with nothing provisioned, no control
       output unknown in 400 cycles. ``fxm_part_tb +test=unprovision +seed=3``: unprovisioning in
       mid-frame at full load, both valids at 0 after the frame, reprovisioning in the stop window,
       and the first block after reprovisioning received after the write. ``+test=idle``:
       register accesses to an unprovisioned partition acknowledged. ``vole_fxm_tb
       +test=traffic``: the same at the top, with an access to the idle partition.
   * - R3
     - With ``P = 2320`` and ``C = 1825`` at a fill of 512, the PHY stops at frame cycle 100 and
       the buffer is empty near cycle 433, while 735 payload cycles still owe about 1156 blocks.
       A large gain drives ``C`` negative, and an unsigned clamp turns it into ``P``.
     - high
     - A slot without a readable block carries the replacement block (flag code 3) and the read
       pointer holds. ``C`` is clamped to 0 to ``P``. Overflow drops incoming blocks. Both raise
       sticky alarms and re-centre the fill at 512.
     - ``fxm_part_tb +test=underflow +seed=4``: a start from an empty buffer, and ``in_valid``
       low for three frames in mid-traffic. ``+test=overflow +seed=11``: a full buffer at each
       read offset. Each frame delivers its ``odu_block_count``, no block is sent twice or out of
       order, and the fill returns to its band. ``vole_fxm_tb +test=traffic``: the PHY pauses and
       every partition underflows and re-centres.
   * - R4
     - 152 mW of SRAM and at least 30 mW of cells on 185 x 370 um is 2.66 W/mm2, and 7.7 W/mm2
       over a partition's SRAM row. The top cannot meet a 2.0% share with bumps 50 um apart,
       while a partition needs far less than its 1.0%.
     - high
     - The split becomes 0.5% in the partition and 2.5% in the top. Bumps of about 40 um pitch
       per rail with pad-sized feed regions, a bump row over each SRAM row, and M8 and M9 straps
       of at least 1.6 um.
     - Sign-off ir check of each level's routed final run, with the bump plan as ``[power]``
       sources in signoff/vole_fxm.toml: partition 0.499% VDD and 0.359% VSS,
       top 1.10% VDD and 0.90% VSS, both estimates
       on the SRAMs' typical-only power. The check on the top floorplan before the partitions
       were routed, which the finding proposed, was not run.
   * - R5
     - With 14-bit values, adding, comparing against ``P`` and ``2P``, and subtracting ``nP`` puts
       two or three carry chains in series, 1230 to 1760 ps with register overhead at about 38 ps
       a bit in LVT at SS. A read pointer written as ``ptr + n`` adds another chain.
     - high
     - The three sums are formed in parallel, ``n`` comes from two sign bits and selects the next
       ``acc`` and the precomputed pointer, so the stage has one carry chain.
     - Placed timing of ``fxm_part`` at SS (run P2, +10.4 ps over all paths) and sign-off
       slack of the final partition (+1.8 ps in ``func`` at SS).
       Every ``fxm_part_tb`` run predicts ``n`` from the bench's own accumulator in each payload
       cycle and checks exactly ``C`` blocks per frame. No proof shows the restructured form
       equal to ``acc + 2C - nP``; only simulation checks it.
   * - R6
     - ``FRAME_CYCLES`` goes from 1168 to 584 at frame cycle 700. An equality end test never fires
       until the counter wraps, and ``P`` falls below the announced ``C``.
     - medium
     - Frame registers are copied to working registers at frame start, the frame ends on greater
       or equal, ``C`` is clamped to the ``P`` in force, and the overhead spacing is taken only at
       a new hunt.
     - ``fxm_part_tb +test=frameregs +seed=5``: random writes of ``FRAME_CYCLES`` and
       ``OH_CYCLES`` during traffic, down to the register floor. Each frame lasts the value in
       force at its start and delivers its ``odu_block_count``. ``vole_fxm_tb +test=traffic``:
       frame registers written during frames.
   * - R7
     - A register read and an overhead write meet on the single-port 256x64 SRAM with no rule. At
       an overhead spacing of 8 an entry is rewritten every 1311 cycles, so about 3% of two-half
       reads return halves of two multiframes.
     - medium
     - The overhead write goes first and the read a cycle later. Reading the low half fetches the
       whole entry and holds the high half.
     - ``vole_fxm_tb +test=ohstore``: spacing 8 with content that changes every multiframe,
       every entry of every store read in both halves and each word checked against one
       multiframe. Reads aimed at the cycles around an overhead write, on the same and on
       another entry.
   * - R8
     - The top's ``odu`` window is ``1000 - 500 - 30 = 470`` ps. A 45% partition share (output
       delay 550 ps) leaves 20 ps for 25 ps of launch OCV and a 25 to 30 ps port buffer, about
       -35 ps.
     - medium
     - On ports that reach a top port the outside delay comes out first, giving ``odu_`` an output
       delay of 0.75 ns. Inner interfaces keep a 50 ps skew reserve and OCV before the split.
     - ``make flat-timing`` at SS over both levels on the final run, with the ``odu_`` slack of
       each copy in "Vole-FXM partition port budgets"
       (+242.7 ps on ``u_part0``).
       ``make integration-timing`` times the top's ``oduI_`` ports against the framer's 500 ps
       at chip level (+170.5 ps, ``odu0_block_count``).
   * - C1
     - All four partitions are locked and aligned. One bit error makes an overhead block of
       instance 2 read as instance 3, and acting on any mismatch rotates and restarts all four
       instances for at least one overhead frame (``8 x 20461`` blocks, 105 us). A far end that
       numbers one instance wrongly for good restarts them forever.
     - high
     - The rotation rule of "Vole-FXM interface", section "Alignment at the top". A candidate's
       last two reports share one non-zero offset, and among the partitions that have reported
       within its latest overhead frame at most one disagrees. Any other mismatch sets that
       partition's bit in ``ALIGN_ALARM`` alone.
     - ``vole_fxm_tb +test=slip``: one marker with a wrong instance number in mid-traffic, a
       marker whose upper bits disagree, and single reports at each offset. No ``in_restart``,
       the alarm bit set, and the other instances' blocks uninterrupted.
       ``vole_fxm_tb +test=reports``: one instance numbered wrongly for good (0x83, and a
       duplicated number), one rotation, the three healthy partitions confirmed and the faulty
       one's alarm bit set. With two partitions provisioned, one report without an offset still
       lets the other's offset rotate, and two known offsets that fit two numberings rotate
       nothing.
   * - C2
     - After reset three starts in four are misaligned. With an offset of one, ``u_part0`` locks
       to instance 1, its fill reaches 512 in about 330 cycles, and ``odu0`` carries instance 1
       as payload for up to 105 us, until ``fxm_align`` sees a marker.
     - high
     - The ``in_aligned`` input. Until it rises the lock runs, received blocks are discarded and
       the partition sends replacement blocks.
     - ``vole_fxm_tb +test=align``: each start offset. The framer sees only replacement blocks
       on an instance until its confirmation and only that instance's blocks after it.
       ``fxm_part_tb +test=aligned +seed=10``: blocks discarded while ``in_aligned`` is low.
   * - C3
     - The ``odu_`` output delay of 0.75 ns leaves data due 220 ps after the edge at the
       partition's ``clk`` pin, while the output register is clocked 250 to 270 ps after it. At
       the top, data is due 470 ps after the core_clk pin and arrives near 985 ps. PHY inputs may
       change at 0 ps while their capture clock arrives about 500 ps later, a large hold miss.
     - high
     - Port delays at both levels count from the mean clock arrival at the port registers. The
       PHY and framer must see a clock aligned to that arrival, whose latency per corner
       "Vole-FXM integration notes" gives once the tree is built.
     - Sign-off timing at both levels on the final run (port budgets, and skew at the port
       registers in the clocks check: 35.7 ps at FF, limit 50 ps).
       ``make flat-timing`` over both levels, "Vole-FXM clock latency" from ``make
       latency-table``, and ``make integration-timing``, which fails when the stated latency
       moves by 100 ps either way.
   * - C4
     - Instance 0 announces ``C = 1825`` for a 1168-cycle frame, and ``in_restart`` pulses after
       about 780 blocks. Clearing the frame counter, ``C`` and ``acc`` sends 780 of the 1825
       blocks and moves the next frame start off the grid, on all four instances at once.
       Unprovisioning in mid-frame does the same.
     - medium
     - The frame grid, ``C`` and ``acc`` run on through ``in_restart``, and replacement blocks
       fill the slots. Unprovisioning finishes the frame before the local reset.
     - ``fxm_part_tb +test=restart +seed=9``: ``in_restart`` at random frame cycles, in the
       overhead cycles and while re-centring. ``+test=unprovision +seed=3``: ``CTRL.ENABLE``
       cleared at random frame cycles. Every frame delivers its announced count and every frame
       start stays on the grid.

The first review also worked through and found sound the bank argument, exactly ``C`` blocks per
frame, the read latency of four cycles, at most two blocks per instance per cycle for any pad
pattern, the outline and partition utilization, the pin pitches, the bank channel routing, the
hold-buffer and SLVT shares and the idle power ratio. The bank argument is now proved
(``make formal``, k-induction) and asserted in every simulation, with ``fxm_part_tb +test=banks``
near two writes and two reads per cycle (1.94 blocks a cycle in, 2,263 blocks in a 1168-cycle
frame out) in two seeds.

Several of the review's estimates differ from what was measured in run T23:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - estimate
     - measured in run T23
   * - partition cells
     - 24,000
     - 10,578 standard cells and eight SRAMs (``make fxm_part-synth``)
   * - hold buffers
     - about 6%
     - 6.94% of both levels (``make clock-report``)
   * - idle power ratio
     - 3 to 5%
     - partition 10.78%, top with partitions 11.55% (``make power-ratio``)
   * - partition clock latency at SS
     - 270 ps
     - 233.0 to 287.3 ps from a copy's ``clk`` pin to its own clock pins, routed flat design
       (``make latency-table``)
   * - SLVT share, partition
     - under 35%
     - 7.5% (944 of 12,661 cells, routed; ``make vt-share``)

The smaller partition changed the outline ("Vole-FXM specification", section "Floorplan") but
not the architecture. The top's idle ratio, 19.49% before the leaf clock gates (run T3), was
answered with leaf clock gates, a level that the plan already had.
