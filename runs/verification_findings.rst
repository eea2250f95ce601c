Testbench and model findings
============================

The partition and top benches were written from the interface note, and the model from the same
note, apart from the RTL. Their first runs on the RTL found the faults below. Each was fixed in
the RTL or settled in the interface note, and the run that showed it stays in the bench.

===================================  ==========================================  ==========================================
run                                  what failed                                 fix
===================================  ==========================================  ==========================================
``fxm_part_tb +test=unprovision``    ``STATUS.in_aligned`` read 0 while          ``STATUS`` reads an ungated register of
                                     unprovisioned with ``in_aligned`` high      the port
``fxm_part_tb +test=reset``          no ``csr_ack`` for a request in the first   the request register has no reset; a
                                     cycle after ``rst_n`` rises                 request taken during reset is still
                                                                                 cleared one stage later
``vole_fxm_tb +test=transfer``       a core reset during a register transfer     the reg_clk side waits three cycles on the
                                     lost the write or returned 0 for a read     raw core reset before ``reg_ack``; the
                                                                                 interface note states the remaining
                                                                                 window
model replay, three cases            first ``odu_frame_start`` 3 cycles later    frame, fill and restart timing settled in
                                     than the model, counts off by one           the interface note; the model follows it
model replay, spacing probe          ``OH_SPACING`` taken at the first marker,   the hunt spacing is taken when the hunt
                                     not when the hunt starts                    starts
===================================  ==========================================  ==========================================

Transfer window, ``vole_fxm_tb +test=transfer``:

=======================================  ======  =====
figure                                   before  after
=======================================  ======  =====
failing reset steps (core_rst_n)         13      0
steps inside the stated 3-cycle window   --      6
=======================================  ======  =====

Mutants of the partition bench (``signoff run signoff/fxm_part.toml --only mutants``), before
and after the bench gained the tests for the survivors:

================  ===========  ===========
draw              before       after
================  ===========  ===========
all modules       24 of 30     28 of 30
control logic     18 of 20     19 of 20
================  ===========  ===========

Surviving mutants
-----------------

With the bench above, the mutant check leaves three survivors at the partition and five at the
top. Each is answered with a proof of the mutated module against the frozen one, or listed with
its reason. ``make mutant-proofs`` runs every proof with ``tests/mutants/prove.sh``: the patch
under ``tests/mutants/`` is applied to a copy of ``rtl/``, and the mutated module and the frozen
one are compared in a miter by k-induction (SBY, smtbmc z3), every flip-flop starting at zero.
Each proof that must pass is followed by a patch that does change an output, and that run must
fail in its base case, so that every miter is seen to fail once on a real difference.

Four miters constrain their inputs, and the proofs hold only under those rules:

- ``bank_miter.sv`` and ``wr_ctrl_bank_miter.sv`` use the buffer's access rules. No bank is read
  or written in two cycles in a row, and an entry is read once after each write, three or more
  cycles after its write request. This is the earliest read that the interface note allows (a
  block received in cycle ``t`` is written to its bank in cycle ``t + 3`` and read by the decision
  of cycle ``t + 5``, which reaches the bank in ``t + 6``). The rules are assumed here, not proved
  on the partition. The write half is checked in every bench run by the bank's
  ``hold_free_at_write`` assertion.
- ``wr_ctrl_restart_miter.sv`` feeds the write control from the frozen ``fxm_align`` and
  ``fxm_oh_lock``, with the deinterleaver's restart register written out as in
  ``fxm_deinterleave``. The alignment clears ``in_aligned`` in the cycle before ``in_restart``
  reaches the partitions, so at the top no block is written in the cycle after a restart. The
  partition reset and the overhead link are left free.
- ``bridge_miter.sv`` runs core_clk and reg_clk as free inputs of one global clock (SBY
  ``multiclock on``, the sixth argument of ``prove.sh``), so each step is an edge of either
  clock, both or neither. The specification's periods of 1.0 ns and 5.0 ns, asynchronous, put
  at least four core_clk edges between two reg_clk edges. The miter assumes only two, and an
  edge of both clocks in one step counts for neither interval. The requester is held to the
  port's rule for ``reg_req`` and ``reg_addr`` alone: from the sample that shows ``reg_req``
  high, both hold until ``reg_ack`` is high. ``reg_write``, ``reg_wdata``, both resets,
  ``core_pin_rst_n``, ``core_ready`` and every core-side input are free, and ``rst_n`` is not
  tied to ``core_pin_rst_n``.

======  =====  ====================================================  ===================================================
level   no.    mutant                                                answer and result
======  =====  ====================================================  ===================================================
part    3      ``fxm_bank.sv:30``, bank 3 read term stuck at 0 in    proved, ``bank_write_on_read.patch`` on
               the SRAM write enable                                 ``bank_miter.sv``: ``DONE (PASS, rc=0)``
part    31     ``fxm_justify.sv:195``, accumulator bit 5 stuck at 0  proved, ``justify_hold_bit5.patch`` on
               on the hold path                                      ``justify_miter.sv``: ``DONE (PASS, rc=0)``
part    96     ``fxm_wr_ctrl.sv:117``, ``bank_write[1]`` inverted    proved, ``wr_ctrl_bank_write_inverted.patch`` on
                                                                     ``wr_ctrl_bank_miter.sv``: ``DONE (PASS, rc=0)``
top     1      ``fxm_wr_ctrl.sv:69``, reset value of ``centred``     proved with free inputs,
               stuck at 0                                            ``wr_ctrl_centred_reset.patch`` on
                                                                     ``wr_ctrl_miter.sv``: ``DONE (PASS, rc=0)``
top     106    ``fxm_oh_lock.sv:143``, ``PRESYNC`` case match        proved with free inputs,
               stuck at 0 for ``miss_next``                          ``oh_lock_presync_miss.patch`` on
                                                                     ``oh_lock_miter.sv``: ``DONE (PASS, rc=0)``
top     108    ``fxm_wr_ctrl.sv:127``, ``write_bank[1]`` inverted    proved, ``wr_ctrl_address_enable.patch`` on
               as the enable of the bank 1 write address             ``wr_ctrl_restart_miter.sv``: ``DONE (PASS, rc=0)``
top     96     ``fxm_reg_bridge.sv:169``, ``core_ready_sync`` stuck  survivor, see below
               at 1 in the retry condition
               (``bridge_retry_ready.patch``)
top     100    ``fxm_reg_bridge.sv:122``, ``port_addr`` loaded in    proved under the clock ratio,
               every state                                           ``bridge_port_addr.patch`` on
                                                                     ``bridge_miter.sv``: ``DONE (PASS, rc=0)``
======  =====  ====================================================  ===================================================

The failing partners, in the order of the table, are ``bank_hold_address_lost``,
``justify_payload_bit5``, ``wr_ctrl_address_enable`` (on ``wr_ctrl_bank_miter.sv``),
``wr_ctrl_dropping_reset``, ``oh_lock_hunt_lane0``, ``wr_ctrl_address_unwrapped`` and
``bridge_addr_before_request``. Each ends in ``returned FAIL for basecase`` and ``DONE (FAIL,
rc=2)``.

Notes on the proofs:

- Mutant 96 of the partition writes each bank 1 block a cycle late and repeats the last bank 1
  write in every other cycle. The repeats can chain through the bank's holding register, so the
  miter allows a write to the tracked entry to be still held when a read of it first becomes
  allowed, as long as the bank was read in the cycle before. A strengthening without that case
  failed its base case at step 6.
- Mutant 108 of the top does change the partition on its own. A partition that receives blocks
  with ``in_aligned`` high in the cycle after ``in_restart`` writes the second one to a stale row.
  The partition bench catches the same change in ``+test=restart +seed=9`` (``block 16430
  delivered after block 17231``). The same miter with ``in_aligned`` free fails at step 9, so the
  top's proof rests on the alignment.
- Mutant 100 of the top lets ``port_addr`` follow ``reg_addr`` after ``reg_ack`` has risen. The
  core side takes the command only in ``CORE_IDLE`` with the synchronized request high, and
  ``cross_request`` falls three reg_clk cycles before ``reg_ack`` rises. An earlier two-clock
  miter, with at least three core_clk edges between reg_clk edges, passed its base case for 12
  steps, but its induction step did not close, and it was not kept. In ``bridge_miter.sv`` every
  state the induction can start from is held by assertions, so the proof closes at depth 4
  (about 7 s). Both copies agree in every register but ``port_addr``. The frozen copy's
  ``reg_ack`` is high exactly in ``PORT_ACK`` and ``cross_request`` exactly in ``PORT_REQUEST``.
  In ``PORT_REQUEST``, ``PORT_CONFIRM`` and ``PORT_RETRY`` the last sample of ``reg_req`` is high
  and ``port_addr`` equals the last sample of ``reg_addr``. Both stages of the request
  synchronizer are 0 from the first confirm cycle's second core_clk edge until ``reg_ack`` falls.
  The two ``port_addr`` copies may differ only in ``PORT_IDLE`` or ``PORT_ACK``, with
  ``cross_request`` and both stages at 0. The clock ratio is used once, for the two core_clk
  edges of the first confirm cycle. Without it, a core reset after the command is taken could
  let the core take it again after ``reg_ack`` has risen. That is our reading of the RTL, not a
  run.
- The partner ``bridge_addr_before_request`` takes ``port_addr`` in ``PORT_IDLE`` only while
  ``reg_req`` is low, so a request raised with a new address carries the address of the cycle
  before. Its base case fails at step 17 on ``csr_addr`` and ``store_entry``.
- A cover run of the same miter with the strengthening in place (not part of ``make
  mutant-proofs``) reached a high ``reg_ack`` at step 40 and different ``port_addr`` copies at
  step 44, so the assumptions allow whole transfers and the mutant does diverge inside. Its third
  cover, a new command taken after the copies differed, was not reached within 25 minutes.

The survivor that remains is in the register bridge:

- Mutant 96 lets a transfer that met a core reset be raised again before ``core_ready`` has
  crossed to reg_clk. The core side still waits for ``core_ready``, but the transfer can then be
  performed twice, and ``reg_ack`` can rise a cycle or two earlier or later. The specification
  states neither count nor cycle. A repeated write only rewrites registers that have just been
  reset, and no alarm can be set so soon after a core reset, so no test from the specification
  can tell. An equivalence proof cannot pass either, because ``reg_ack`` moves.

The mended RTL gives the mutant check another draw, in which a mutant can carry another number
and, where the RTL moved, another line. In sign-off of runs T23 and T24 it leaves two survivors at
the partition and four at the top, each the same change as a row of the table above:

======  =====  ==============================================  ========================================
level   no.    mutant, as sign-off of T23 and T24 prints it    row above
======  =====  ==============================================  ========================================
part    3      ``fxm_bank.sv:30``                              part 3, proved
part    96     ``fxm_wr_ctrl.sv:117``                          part 96, proved
top     1      ``fxm_wr_ctrl.sv:69``                           top 1, proved
top     101    ``fxm_reg_bridge.sv:124``                       top 100, proved under the clock ratio
top     108    ``fxm_wr_ctrl.sv:127``                          top 108, proved
top     97     ``fxm_reg_bridge.sv:171``                       top 96, the survivor that stays open
======  =====  ==============================================  ========================================

The patches of ``make mutant-proofs`` apply to the mended RTL at those lines, and the target
passes in CI. Its proofs of part 31 and top 106 answer mutants of the earlier draw that this draw
does not leave. The scores of T23 and T24 are 29 of 30 and 19 of 20 at the partition and 29 of 30
and 17 of 20 at the top.

Mutant scores, from ``signoff run signoff/fxm_part.toml --only mutants -j 4 --out
build/signoff/fxm_part.mut`` and the same for ``signoff/vole_fxm.toml``, before these answers and
from the final ``--only lock,design,bench,coverage,mutants`` runs after the first six. The proof
of mutant 100 changed no RTL and no bench, and the check was not run again after it:

=====================  =============  =============
draw                   before         after
=====================  =============  =============
partition, all         28 of 30       28 of 30
partition, control     19 of 20       19 of 20
top, all               29 of 30       29 of 30
top, control           16 of 20       16 of 20
survivors answered     0 of 8         7 of 8
=====================  =============  =============

The scores do not move, because the check counts only its own proofs. Those compare the whole
design with free inputs, no access rules and its SRAMs cut out. At the partition they found a
difference or reached no decision, and at the top they left no result.
