#!/usr/bin/env python3
import random
import unittest

from fxm_model import (ALARM_LOCK_LOST, ALARM_OVERFLOW, ALARM_UNDERFLOW, BLOCK_MASK,
                       CSR_CTRL, CSR_FRAME_CYCLES, CSR_GAIN, CSR_NOMINAL_COUNT, CSR_OH_CYCLES,
                       CSR_OH_SPACING, FLAG_MARKER, FLAG_OVERHEAD, FLAG_PAYLOAD, FLAG_REPLACEMENT,
                       HUNT, PAD_MASK_DEFAULT, PAD_PATTERN_DEFAULT, PRESYNC, REPLACEMENT, SYNC,
                       Alignment, Deinterleaver, FxmPart, FxmTop, OverheadLock, OverheadStore,
                       PartInputs, compact, frame_count, is_pad, justify_step,
                       is_marker, justify_step_parallel, make_marker)
from make_cases import InstanceStream, marker_lookalike, rate_pattern


# PARTITION DRIVER

class PartBench:
    def __init__(self, settings, spacing=8, start=0, instance=0):
        self.part = FxmPart()
        self.stream = InstanceStream(instance, spacing, start)
        self.cycle = 0
        self.sent = []
        self.delivered = []
        self.frames = []
        self.step(PartInputs(rst_n=0))
        for address, value in settings:
            self.write(address, value)

    def step(self, inputs):
        outputs = self.part.step(inputs)
        self.cycle += 1
        if outputs.odu_frame_start:
            self.frames.append([outputs.odu_block_count, 0])
        lanes = {0: 0, 1: 1, 3: 2}[outputs.odu_valid]
        for lane in range(lanes):
            block = (outputs.odu_block >> (66 * lane)) & BLOCK_MASK
            flag = (outputs.odu_flag >> (2 * lane)) & 3
            self.delivered.append((block, flag))
            self.frames[-1][1] += 1
        return outputs

    def write(self, address, value):
        self.step(PartInputs(csr_req=1, csr_write=1, csr_addr=address, csr_wdata=value,
                             in_aligned=1))
        for _ in range(3):
            self.step(PartInputs(in_aligned=1))

    def run(self, counts, aligned=1):
        for count in counts:
            inputs = PartInputs(in_aligned=aligned)
            if count:
                inputs.in_block = self.stream.next()
                inputs.in_valid = 1
                self.sent.append(inputs.in_block)
            if count == 2:
                second = self.stream.next()
                inputs.in_block |= second << 66
                inputs.in_valid = 3
                self.sent.append(second)
            self.step(inputs)


SHORT = [(CSR_OH_SPACING, 8), (CSR_FRAME_CYCLES, 64), (CSR_OH_CYCLES, 4),
         (CSR_NOMINAL_COUNT, 100)]


def unique_data(delivered):
    return [block for block, flag in delivered
            if flag != FLAG_REPLACEMENT and not is_marker(block)]


def is_subsequence(items, sequence):
    position = 0
    for item in items:
        while position < len(sequence) and sequence[position] != item:
            position += 1
        if position == len(sequence):
            return False
        position += 1
    return True


# JUSTIFICATION

class JustificationTest(unittest.TestCase):
    def test_exactly_count_blocks_per_frame(self):
        rng = random.Random(1)
        for _ in range(3000):
            positions = 2 * rng.randint(1, 4095)
            count = rng.randint(0, positions)
            acc = 0
            total = 0
            for _ in range(positions // 2):
                sent, acc = justify_step(acc, count, positions)
                self.assertIn(sent, (0, 1, 2))
                self.assertTrue(0 <= acc < positions)
                total += sent
            self.assertEqual(total, count)

    def test_parallel_form_exhaustive(self):
        for positions in range(1, 97):
            for count in range(positions + 1):
                for acc in range(positions):
                    self.assertEqual(justify_step_parallel(acc, count, positions),
                                     justify_step(acc, count, positions))

    def test_parallel_form_random(self):
        rng = random.Random(2)
        for _ in range(200000):
            positions = rng.randint(1, 8190)
            count = rng.randint(0, positions)
            acc = rng.randrange(positions)
            self.assertEqual(justify_step_parallel(acc, count, positions),
                             justify_step(acc, count, positions))

    def test_count_clamped(self):
        self.assertEqual(frame_count(0, 10, 0, 100), 0)
        self.assertEqual(frame_count(1024, 100, 0, 120), 120)
        self.assertEqual(frame_count(511, 100, 4, 120), 99)
        self.assertEqual(frame_count(512, 100, 4, 120), 100)
        self.assertEqual(frame_count(0, 1825, 4, 2320), 1793)

    def test_partition_frames_carry_their_count(self):
        rng = random.Random(3)
        for trial in range(6):
            frame_cycles = rng.randint(16, 90)
            oh_cycles = rng.randint(0, frame_cycles + 3)
            settings = [(CSR_OH_SPACING, 8), (CSR_FRAME_CYCLES, frame_cycles),
                        (CSR_OH_CYCLES, oh_cycles), (CSR_NOMINAL_COUNT, rng.randint(0, 200)),
                        (CSR_GAIN, rng.randint(0, 6)), (CSR_CTRL, 1)]
            bench = PartBench(settings, start=rng.randrange(4096))
            counts = [rng.choice((0, 1, 2, 2)) for _ in range(3000)]
            bench.run(counts)
            positions = 2 * max(frame_cycles - oh_cycles, 0)
            for announced, sent in bench.frames[:-1]:
                self.assertLessEqual(announced, positions)
                self.assertEqual(announced, sent)

    def test_frame_registers_take_effect_at_next_frame(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run([2] * 500)
        bench.write(CSR_FRAME_CYCLES, 40)
        bench.write(CSR_OH_CYCLES, 30)
        bench.run([2] * 500)
        for announced, sent in bench.frames[:-1]:
            self.assertEqual(announced, sent)
        self.assertLessEqual(bench.frames[-2][0], 20)


# BUFFER AND ORDER

class BufferTest(unittest.TestCase):
    def test_blocks_in_order(self):
        rng = random.Random(4)
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        counts = []
        for _ in range(40):
            burst = rng.choice(((25, 16), (2, 1), (0, 1), (1, 1)))
            counts += rate_pattern(rng.randint(20, 300), *burst, rng, jitter=0.2)
        bench.run(counts)
        data = unique_data(bench.delivered)
        self.assertEqual(len(data), len(set(data)))
        self.assertTrue(is_subsequence(data, bench.sent))
        for block, flag in bench.delivered:
            if flag == FLAG_REPLACEMENT:
                self.assertEqual(block, REPLACEMENT)

    def test_no_loss_at_nominal_rate(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run(rate_pattern(4000, 25, 16))
        data = unique_data(bench.delivered)
        sent = [block for block in bench.sent if not is_marker(block)]
        start = sent.index(data[0])
        self.assertEqual(data, sent[start:start + len(data)])
        self.assertEqual(bench.part.alarm, 0)

    def test_underflow_and_recentring(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run(rate_pattern(1200, 25, 16))
        self.assertFalse(bench.part.recentring)
        bench.run([0] * 800)
        self.assertTrue(bench.part.alarm & ALARM_UNDERFLOW)
        self.assertTrue(bench.part.recentring)
        before = len(bench.delivered)
        bench.run(rate_pattern(200, 25, 16))
        self.assertTrue(all(flag == FLAG_REPLACEMENT for _, flag in bench.delivered[before:]))
        bench.run(rate_pattern(600, 25, 16))
        self.assertFalse(bench.part.recentring)
        self.assertGreaterEqual(bench.part.fill(), 500)

    def test_overflow_drops_until_half(self):
        bench = PartBench(SHORT + [(CSR_GAIN, 15), (CSR_CTRL, 1)])
        bench.run([2] * 2500)
        self.assertTrue(bench.part.alarm & ALARM_OVERFLOW)
        fills = []
        for _ in range(3000):
            bench.run([2])
            fills.append(bench.part.fill())
        self.assertLessEqual(max(fills), 1024)
        self.assertLessEqual(min(fills), 514)

    def test_aligned_low_discards(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run([2] * 600, aligned=0)
        self.assertEqual(bench.part.fill(), 0)
        self.assertEqual(bench.part.lock.state, SYNC)


# OVERHEAD LOCK

class LockTest(unittest.TestCase):
    def feed(self, lock, stream, blocks):
        results = []
        for _ in range(blocks):
            results.append(lock.receive(stream.next(), 8))
        return results

    def test_hunt_presync_sync(self):
        lock = OverheadLock(8)
        stream = InstanceStream(2, 8, start=5)
        self.feed(lock, stream, 59)
        self.assertEqual(lock.state, HUNT)
        self.feed(lock, stream, 1)
        self.assertEqual(lock.state, PRESYNC)
        self.feed(lock, stream, 63)
        self.assertEqual(lock.state, PRESYNC)
        flag, word, _ = self.feed(lock, stream, 1)[0]
        self.assertEqual(lock.state, SYNC)
        self.assertEqual(flag, FLAG_MARKER)
        self.assertEqual((word >> 8) & 0xFF, 2)
        results = self.feed(lock, stream, 64)
        flags = [flag for flag, _, _ in results]
        self.assertEqual(flags.count(FLAG_OVERHEAD), 7)
        self.assertEqual(flags.count(FLAG_MARKER), 1)

    def test_frame_number_follows_omf(self):
        lock = OverheadLock(8)
        stream = InstanceStream(0, 8, start=64 * 29)
        frames = []
        for flag, word, _ in self.feed(lock, stream, 64 * 40):
            if flag == FLAG_MARKER:
                frames.append(word >> 67)
        self.assertEqual(frames[:4], [1, 2, 0, 1])
        self.assertEqual(frames[-1], (frames[2] + len(frames) - 3) % 32)

    def test_lock_lost_after_three_misses(self):
        part_lock = OverheadLock(8)
        stream = InstanceStream(0, 8)
        stream.corrupt.update({64 * 5, 64 * 6})
        self.feed(part_lock, stream, 64 * 8)
        self.assertEqual(part_lock.state, SYNC)
        stream.corrupt.update({64 * 9, 64 * 10, 64 * 11})
        lost = [lost for _, _, lost in self.feed(part_lock, stream, 64 * 4)]
        self.assertEqual(lost.count(True), 1)
        self.assertEqual(part_lock.state, HUNT)

    def test_non_marker_at_block_zero_not_sent(self):
        lock = OverheadLock(8)
        stream = InstanceStream(0, 8)
        self.feed(lock, stream, 64 * 2)
        self.assertEqual(lock.state, SYNC)
        for frame in range(3):
            stream.replaced[64 * (2 + frame)] = marker_lookalike(frame)
        results = self.feed(lock, stream, 64 * 3)
        self.assertEqual(results[0][:2], (FLAG_MARKER, None))
        self.assertEqual(results[64][:2], (FLAG_MARKER, None))
        self.assertEqual(results[128], (FLAG_PAYLOAD, None, True))
        self.assertTrue(all(word is None or (word >> 64) & 0x7 != 0 for _, word, _ in results))
        self.assertEqual(lock.state, HUNT)

    def test_marker_behind_a_fall_starts_the_count(self):
        for state, missed, lost in ((SYNC, [64 * 3, 64 * 4, 64 * 5], True), (PRESYNC, [64], False)):
            lock = OverheadLock(8)
            stream = InstanceStream(0, 8)
            stream.corrupt.update(missed)
            self.feed(lock, stream, missed[-1])
            self.assertEqual(lock.state, state)
            self.assertEqual(self.feed(lock, stream, 1)[0][2], lost)
            self.assertEqual(lock.state, HUNT)
            stream.index = missed[-1] + 64
            self.feed(lock, stream, 1)
            self.assertEqual(lock.state, PRESYNC)
            flags = [flag for flag, _, _ in self.feed(lock, stream, 128)]
            self.assertEqual(lock.state, SYNC)
            self.assertEqual(flags[63], FLAG_MARKER)
            self.assertEqual(flags[71:120:8], [FLAG_OVERHEAD] * 7)
            self.assertEqual(flags[127], FLAG_MARKER)

    def test_lock_lost_alarm_in_partition(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.stream.corrupt.update({64 * 20, 64 * 21, 64 * 22})
        bench.run(rate_pattern(1200, 25, 16))
        self.assertTrue(bench.part.alarm & ALARM_LOCK_LOST)
        self.assertEqual(bench.part.lock.state, SYNC)


# PROVISIONING AND RESTART

class ProvisioningTest(unittest.TestCase):
    def test_first_frame_after_enable(self):
        bench = PartBench(SHORT)
        outputs = [bench.part.step(PartInputs(csr_req=1, csr_write=1, csr_addr=CSR_CTRL,
                                              csr_wdata=1))]
        for _ in range(30):
            outputs.append(bench.part.step(PartInputs()))
        self.assertEqual(outputs[2].csr_ack, 1)
        starts = [index for index, value in enumerate(outputs) if value.odu_frame_start]
        self.assertEqual(starts[0], 2 + 16)

    def test_disable_finishes_frame(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run(rate_pattern(1000, 25, 16))
        bench.write(CSR_CTRL, 0)
        bench.run(rate_pattern(200, 25, 16))
        for announced, sent in bench.frames:
            self.assertEqual(announced, sent)
        quiet = [bench.part.step(PartInputs()) for _ in range(50)]
        self.assertTrue(all(value.odu_valid == 0 and value.oh_valid == 0 for value in quiet))

    def test_no_old_block_after_reprovisioning(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run(rate_pattern(1000, 25, 16))
        bench.write(CSR_CTRL, 0)
        bench.run([0] * 100)
        old = set(bench.sent)
        mark = len(bench.delivered)
        bench.write(CSR_CTRL, 1)
        bench.run(rate_pattern(1500, 25, 16))
        later = unique_data(bench.delivered[mark:])
        self.assertTrue(later)
        self.assertFalse(old & set(later))

    def test_restart_keeps_grid(self):
        bench = PartBench(SHORT + [(CSR_CTRL, 1)])
        bench.run(rate_pattern(1000, 25, 16))
        starts_before = len(bench.frames)
        restart = PartInputs(in_restart=1, in_aligned=1)
        bench.step(restart)
        bench.step(PartInputs(in_aligned=1))
        self.assertEqual(bench.part.lock.state, HUNT)
        bench.step(PartInputs(in_aligned=1))
        self.assertEqual(bench.part.fill(), 0)
        bench.run(rate_pattern(640 - 3, 25, 16))
        self.assertEqual(len(bench.frames) - starts_before, 10)
        for announced, sent in bench.frames[:-1]:
            self.assertEqual(announced, sent)


# TOP

class TopTest(unittest.TestCase):
    def test_pad_default_matches_control_ocode_six(self):
        pad = 0x1 | (0x4B << 2) | (0x6 << 34) | (0x123456 << 10)
        self.assertTrue(is_pad(pad))
        self.assertFalse(is_pad(make_marker(1, 0)))
        self.assertFalse(is_pad(REPLACEMENT))
        self.assertFalse(is_pad(pad ^ 0x3))

    def test_two_blocks_per_instance_any_pattern(self):
        deinterleaver = Deinterleaver()
        pad = PAD_PATTERN_DEFAULT
        data = 0x2
        for rotation in range(4):
            for phase in range(4):
                for valids in range(256):
                    for pads in (0, 0x55, 0xF0, 0x81):
                        deinterleaver.phase = phase
                        deinterleaver.rotation = rotation
                        blocks = [pad if (pads >> lane) & 1 else data for lane in range(8)]
                        lanes = deinterleaver.distribute(compact(blocks, valids))
                        self.assertTrue(all(len(lane) <= 2 for lane in lanes))

    def test_compaction_keeps_order(self):
        rng = random.Random(5)
        top = FxmTop()
        top.provision(0xF)
        received = [[] for _ in range(4)]
        kept = []
        for cycle in range(2000):
            blocks = []
            for lane in range(8):
                if rng.random() < 0.2:
                    blocks.append(PAD_PATTERN_DEFAULT | (rng.getrandbits(24) << 10))
                else:
                    blocks.append(((cycle * 8 + lane) << 2) | 0x2)
            valids = rng.getrandbits(8)
            kept += compact(blocks, valids)
            for partition, lane in enumerate(top.cycle(blocks, valids)):
                self.assertLessEqual(len(lane), 2)
                received[partition] += lane
        for partition in range(4):
            self.assertEqual(received[partition], kept[partition::4])

    def test_pad_mask_register(self):
        top = FxmTop()
        top.write_register(0x0006, 0x3)
        self.assertEqual(top.pad_mask, PAD_MASK_DEFAULT | (0x3 << 64))
        self.assertEqual(top.read_register(0x0006), 0x3)
        self.assertEqual(top.read_register(0x0000), 0x5646_4D01)


class AlignmentTest(unittest.TestCase):
    def test_one_wrong_report_does_not_rotate(self):
        alignment = Alignment()
        self.assertFalse(alignment.report(0, 1))
        self.assertEqual(alignment.rotation, 0)
        self.assertEqual(alignment.alarm, 0x1)

    def test_common_offset_in_two_reports_rotates(self):
        alignment = Alignment()
        self.assertFalse(alignment.report(2, 3))
        self.assertTrue(alignment.report(2, 3))
        self.assertEqual(alignment.rotation, 1)
        self.assertEqual(alignment.restarts, 1)
        self.assertEqual(alignment.status() & 0xF, 0)
        self.assertFalse(alignment.report(2, 2))
        self.assertEqual(alignment.status() & 0xF, 0x4)

    def test_reports_of_two_partitions_do_not_rotate(self):
        alignment = Alignment()
        alignment.report(0, 1)
        self.assertFalse(alignment.report(1, 2))
        self.assertEqual(alignment.rotation, 0)
        self.assertEqual(alignment.alarm, 0x3)

    def frame(self, alignment, numbers):
        """One marker of every instance in partition order, up to a rotation."""
        for partition, number in enumerate(numbers):
            if number is not None and alignment.report(partition, number):
                return True
        return False

    def test_one_partition_elsewhere_of_four_rotates(self):
        # Instances numbered 0, 1, 2, 0x83 and 0, 1, 3, 3, every partition one instance ahead
        for numbers, faulty in (([0, 1, 2, 0x83], 3), ([0, 1, 3, 3], 2)):
            alignment = Alignment()
            ahead = numbers[1:] + numbers[:1]
            self.assertFalse(self.frame(alignment, ahead))
            self.assertTrue(self.frame(alignment, ahead))
            self.assertEqual(alignment.rotation, 1)
            for _ in range(8):
                self.assertFalse(self.frame(alignment, numbers))
            confirmed = [partition != faulty for partition in range(4)]
            self.assertEqual(alignment.confirmed, confirmed)
            self.assertEqual(alignment.alarm & (1 << faulty), 1 << faulty)
            self.assertEqual(alignment.rotation, 1)

    def test_two_against_two_does_not_rotate(self):
        alignment = Alignment()
        for _ in range(4):
            self.assertFalse(self.frame(alignment, [1, 2, 0, 1]))
        self.assertEqual(alignment.rotation, 0)
        self.assertEqual(alignment.alarm, 0xF)

    def test_one_against_one_does_not_rotate(self):
        alignment = Alignment()
        for _ in range(4):
            self.assertFalse(self.frame(alignment, [1, 3, None, None]))
        self.assertEqual(alignment.rotation, 0)

    def test_two_of_two_rotate(self):
        alignment = Alignment()
        self.assertFalse(self.frame(alignment, [2, 3, None, None]))
        self.assertTrue(self.frame(alignment, [2, 3, None, None]))
        self.assertEqual(alignment.rotation, 2)

    def test_silent_partition_stops_counting(self):
        alignment = Alignment()
        for _ in range(2):
            self.frame(alignment, [0, 1, 2, 3])
        self.assertEqual(alignment.confirmed, [True] * 4)
        # Partition 3 falls silent, then a slip of one reaches the other three.
        self.assertFalse(self.frame(alignment, [1, 2, 3, None]))
        self.assertTrue(self.frame(alignment, [1, 2, 3, None]))
        self.assertEqual(alignment.rotation, 1)

    def test_silent_partition_counts_within_the_frame(self):
        alignment = Alignment()
        alignment.report(0, 1)
        alignment.report(1, 1)
        self.assertFalse(alignment.report(0, 1))
        self.assertEqual(alignment.rotation, 0)
        self.assertTrue(alignment.confirmed[1])
        # Once partition 0 has reported twice more without it, partition 1 no longer counts.
        self.assertTrue(alignment.report(0, 1))
        self.assertEqual(alignment.rotation, 1)

    def test_other_group_gives_no_offset(self):
        alignment = Alignment()
        alignment.report(0, 5)
        self.assertFalse(alignment.report(0, 5))
        self.assertEqual(alignment.rotation, 0)

    def test_every_start_offset_aligns(self):
        spacing = 8
        for start in range(4):
            top = FxmTop()
            top.provision(0xF)
            streams = [InstanceStream(instance, spacing, 300) for instance in range(4)]
            phy = self.interleaved(streams, start)
            locks = [OverheadLock(spacing) for _ in range(4)]
            cycles = 0
            while not all(top.aligned(partition) for partition in range(4)):
                blocks = [next(phy) for _ in range(8)]
                lanes = top.cycle(blocks, 0xFF)
                cycles += 1
                self.assertLessEqual(cycles, 64 * spacing // 2 + 64)
                for partition, lane in enumerate(lanes):
                    for block in lane:
                        _, word, _ = locks[partition].receive(block, spacing)
                        if word is not None and top.overhead(partition, word):
                            locks = [OverheadLock(spacing) for _ in range(4)]
                            break
            self.assertEqual(top.alignment.rotation, start)
            self.assertEqual(top.alignment.alarm != 0, start != 0)

    def test_input_window_after_last_clear(self):
        top = FxmTop()
        top.provision(0x1)
        blocks = [(lane << 2) | 0x2 for lane in range(8)]
        top.cycle(blocks, 0xFF)
        top.provision(0x0)
        for _ in range(4201):
            self.assertEqual(sum(len(lane) for lane in top.cycle(blocks, 0xFF)), 8)
        self.assertEqual(sum(len(lane) for lane in top.cycle(blocks, 0xFF)), 0)

    def test_set_in_window_keeps_phase(self):
        top = FxmTop()
        top.provision(0x1)
        blocks = [(lane << 2) | 0x2 for lane in range(3)]
        top.cycle(blocks, 0x7)
        top.alignment.report(1, 2)
        top.provision(0x0)
        top.cycle(blocks, 0x7)
        top.provision(0x2)
        self.assertEqual(top.deinterleaver.phase, 2)
        self.assertEqual(len(top.alignment.history[1]), 1)

    def test_reopening_clears_phase_and_reports(self):
        top = FxmTop()
        top.provision(0x1)
        top.cycle([(lane << 2) | 0x2 for lane in range(3)], 0x7)
        top.alignment.report(0, 0)
        top.alignment.report(2, 3)
        top.alignment.report(2, 3)
        self.assertEqual(top.alignment.rotation, 1)
        top.alignment.report(1, 1)
        top.provision(0x0)
        while top.input_open():
            top.cycle([0] * 8, 0)
        top.provision(0x1)
        self.assertEqual(top.deinterleaver.phase, 0)
        self.assertEqual(top.alignment.confirmed, [False] * 4)
        self.assertEqual(top.alignment.history, [[] for _ in range(4)])
        self.assertEqual(top.alignment.rotation, 1)
        self.assertEqual(top.alignment.restarts, 1)

    @staticmethod
    def interleaved(streams, start):
        index = start
        while True:
            yield streams[index % 4].next()
            index += 1


class OverheadStoreTest(unittest.TestCase):
    def word(self, frame, number, value):
        return (frame << 67) | (number << 64) | value

    def test_halves_come_from_one_block(self):
        store = OverheadStore()
        store.write(self.word(3, 5, 0x1111_2222_3333_4444))
        entry = (3 << 3) | 5
        self.assertEqual(store.read(entry, 0), 0x3333_4444)
        store.write(self.word(3, 5, 0x5555_6666_7777_8888))
        self.assertEqual(store.read(entry, 1), 0x1111_2222)
        self.assertEqual(store.read(entry, 1), 0x5555_6666)

    def test_half_one_after_other_entry_reads_again(self):
        store = OverheadStore()
        store.write(self.word(0, 1, 0xAAAA_0000_0000_0001))
        store.write(self.word(0, 2, 0xBBBB_0000_0000_0002))
        store.read(1, 0)
        store.write(self.word(0, 1, 0xCCCC_0000_0000_0003))
        self.assertEqual(store.read(2, 1), 0xBBBB_0000)
        self.assertEqual(store.read(1, 1), 0xCCCC_0000)


if __name__ == '__main__':
    unittest.main()
