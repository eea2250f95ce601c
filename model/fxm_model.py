from collections import deque
from dataclasses import dataclass, field

# BLOCK FORMATS
BLOCK_MASK = (1 << 66) - 1
REPLACEMENT = 0x0_F1E3_C78F_1E3C_7879
PAD_PATTERN_DEFAULT = 0x0_0000_0018_0000_012D
PAD_MASK_DEFAULT = 0x0_0000_003C_0000_03FF

FLAG_PAYLOAD = 0
FLAG_OVERHEAD = 1
FLAG_MARKER = 2
FLAG_REPLACEMENT = 3

# LOCK STATES
HUNT = 0
PRESYNC = 1
SYNC = 2

# BUFFER
BUFFER_DEPTH = 1024
FILL_CENTRE = 512

# PARTITION REGISTERS
CSR_CTRL = 0x00
CSR_OH_SPACING = 0x01
CSR_FRAME_CYCLES = 0x02
CSR_OH_CYCLES = 0x03
CSR_NOMINAL_COUNT = 0x04
CSR_GAIN = 0x05
CSR_STATUS = 0x06
CSR_ALARM = 0x07

ALARM_UNDERFLOW = 1
ALARM_OVERFLOW = 2
ALARM_LOCK_LOST = 4

OH_SPACING_DEFAULT = 20461
FRAME_CYCLES_DEFAULT = 1168
OH_CYCLES_DEFAULT = 8
NOMINAL_COUNT_DEFAULT = 1825
GAIN_DEFAULT = 4

# TOP REGISTERS
ID_VALUE = 0x5646_4D01
ALIGN_EXPECT_DEFAULT = 0x0302_0100
# PHY cycles that the input still takes after the clear that leaves no instance provisioned
INPUT_WINDOW_CYCLES = 4200 + 1


def is_marker(block):
    return ((block & 0x3) == 0x1
            and ((block >> 2) & 0xFF) == 0x4B
            and ((block >> 34) & 0xF) == 0x5)


def make_marker(instance, omf):
    return 0x1 | (0x4B << 2) | ((instance & 0xFF) << 10) | ((omf & 1) << 18) | (0x5 << 34)


def marker_instance(block):
    return (block >> 10) & 0xFF


def marker_omf(block):
    return (block >> 18) & 1


def is_pad(block, pattern=PAD_PATTERN_DEFAULT, mask=PAD_MASK_DEFAULT):
    return ((block ^ pattern) & mask & BLOCK_MASK) == 0


def frame_count(fill, nominal, gain, payload_positions):
    correction = (fill - FILL_CENTRE) >> gain
    return min(max(nominal + correction, 0), payload_positions)


def justify_step(acc, count, payload_positions):
    total = acc + 2 * count
    if total >= 2 * payload_positions:
        sent = 2
    elif total >= payload_positions:
        sent = 1
    else:
        sent = 0
    return sent, total - sent * payload_positions


# SINGLE CARRY CHAIN FORM
# Each candidate is a carry-save row (acc, 2C and a constant held from frame
# start) followed by one adder, all three in parallel. Only the two sign bits
# pick the result, so the step has one carry chain.

JUSTIFY_WIDTH = 16


def carry_save(a, b, c, width):
    mask = (1 << width) - 1
    sum_row = (a ^ b ^ c) & mask
    carry_row = (((a & b) | (a & c) | (b & c)) << 1) & mask
    return sum_row, carry_row


def justify_step_parallel(acc, count, payload_positions, width=JUSTIFY_WIDTH):
    mask = (1 << width) - 1
    sign = 1 << (width - 1)
    minus_one = (-payload_positions) & mask
    minus_two = (-2 * payload_positions) & mask
    double = (2 * count) & mask

    total_zero = (acc + double) & mask
    row_one = carry_save(acc, double, minus_one, width)
    total_one = (row_one[0] + row_one[1]) & mask
    row_two = carry_save(acc, double, minus_two, width)
    total_two = (row_two[0] + row_two[1]) & mask

    if not total_two & sign:
        return 2, total_two
    if not total_one & sign:
        return 1, total_one
    return 0, total_zero


# OVERHEAD LOCK

class OverheadLock:
    def __init__(self, spacing):
        self.hunt(spacing)
        self.frame = 0
        self.last_omf = 0

    def hunt(self, spacing):
        self.state = HUNT
        self.spacing = max(spacing, 8)
        self.since = 0
        self.number = 0
        self.misses = 0

    def receive(self, block, spacing_register):
        """Returns (flag, overhead word or None, lock lost). A hunt that a
        block-0 position starts takes spacing_register, the OH_SPACING of the
        cycle before the position's."""
        if self.state == HUNT:
            if is_marker(block):
                self.state = PRESYNC
                self.since = 0
                self.number = 0
                self.frame = 0
                self.misses = 0
                self.last_omf = marker_omf(block)
            return FLAG_PAYLOAD, None, False

        self.since += 1
        if self.since < self.spacing:
            return FLAG_PAYLOAD, None, False
        self.since = 0
        self.number = (self.number + 1) % 8

        if self.number == 0:
            marker = is_marker(block)
            if self.state == PRESYNC and not marker:
                self.hunt(spacing_register)
                return FLAG_PAYLOAD, None, False
            if marker:
                omf = marker_omf(block)
                if omf == 0 and self.last_omf == 1:
                    self.frame = 0
                else:
                    self.frame = (self.frame + 1) % 32
                self.last_omf = omf
                self.misses = 0
                self.state = SYNC
            else:
                self.frame = (self.frame + 1) % 32
                self.misses += 1
                if self.misses == 3:
                    self.hunt(spacing_register)
                    return FLAG_PAYLOAD, None, True

        if self.state != SYNC:
            return FLAG_PAYLOAD, None, False
        if self.number == 0 and not marker:
            return FLAG_MARKER, None, False
        word = ((block >> 2) & ((1 << 64) - 1)) | (self.number << 64) | (self.frame << 67)
        flag = FLAG_MARKER if self.number == 0 else FLAG_OVERHEAD
        return flag, word, False


# PARTITION

PROVISION_OFF = 0
PROVISION_START = 1
PROVISION_RUN = 2
PROVISION_FINISH = 3
PROVISION_DRAIN = 4
PROVISION_STOP = 5

WINDOW_CYCLES = 8
COUNT_LATENCY = 3
READ_LATENCY = 4
READABLE_DELAY = 5
OVERFLOW_ALARM_DELAY = 2
EVENT_ALARM_DELAY = 1


@dataclass
class PartInputs:
    rst_n: int = 1
    in_valid: int = 0
    in_block: int = 0
    in_restart: int = 0
    in_aligned: int = 0
    csr_req: int = 0
    csr_write: int = 0
    csr_addr: int = 0
    csr_wdata: int = 0


@dataclass
class PartOutputs:
    odu_valid: int = 0
    odu_flag: int = 0
    odu_frame_start: int = 0
    odu_block_count: int = 0
    odu_block: int = 0
    oh_valid: int = 0
    oh_data: int = 0
    csr_ack: int = 0
    csr_rdata: int = 0


@dataclass
class GridCycle:
    start: bool = False
    payload: bool = False
    positions: int = 0
    count: int = 0


@dataclass
class Decision:
    slots: list = field(default_factory=list)
    frame_start: bool = False
    count: int = 0


class FxmPart:
    """Cycle model of fxm_part. step() is one clock edge: it returns the
    registered outputs after the edge and captures the inputs at the edge.
    The work done in step j is that of cycle j, which ends with edge j."""

    def __init__(self):
        self.inputs = PartInputs(rst_n=0)
        self.reset_all()

    # RESETS

    def reset_all(self):
        self.enable = 0
        self.oh_spacing = OH_SPACING_DEFAULT
        self.frame_cycles = FRAME_CYCLES_DEFAULT
        self.oh_cycles = OH_CYCLES_DEFAULT
        self.nominal_count = NOMINAL_COUNT_DEFAULT
        self.gain = GAIN_DEFAULT
        self.alarm = 0
        self.csr_stage = None
        self.csr_ack = 0
        self.csr_rdata = 0
        self.provision = PROVISION_OFF
        self.window = 0
        self.datapath_open = False
        self.datapath_reset = False
        self.datapath_run = False
        self.inputs_held = False
        self.reset_data_path()

    def reset_data_path(self):
        self.lock = OverheadLock(self.oh_spacing)
        self.spacing_before = self.oh_spacing

        # buffer
        self.write_pointer = 0
        self.read_pointer = 0
        self.read_pointer_before = 0
        self.written = deque([0] * (READABLE_DELAY - 1), maxlen=READABLE_DELAY - 1)
        self.storage = [(0, 0)] * BUFFER_DEPTH
        self.dropping = False
        self.restart_pending = False
        self.fill_register = 0
        self.recentring = True

        # frame grid, loaded as at a frame start
        self.grid_active = True
        self.grid_start = True
        self.load_frame()

        # justification
        self.counting = deque([GridCycle()] * COUNT_LATENCY, maxlen=COUNT_LATENCY)
        self.payload_positions = 0
        self.count = 0
        self.acc = 0

        # read pipeline and outputs
        self.pipeline = deque([Decision()] * (READ_LATENCY - 1), maxlen=READ_LATENCY - 1)
        self.out = PartOutputs()
        self.overflow_events = deque([0] * OVERFLOW_ALARM_DELAY, maxlen=OVERFLOW_ALARM_DELAY)
        self.other_events = 0

    def load_frame(self):
        self.frame_left = max(self.frame_cycles, 16)
        self.oh_left = self.oh_cycles
        self.work_frame_cycles = self.frame_left
        self.work_oh_cycles = self.oh_cycles
        self.work_nominal = self.nominal_count
        self.work_gain = self.gain

    # REGISTER BUS

    def fill(self):
        """Blocks kept and not yet read."""
        return self.write_pointer - self.read_pointer

    def status(self):
        value = self.lock.state
        value |= (self.inputs.in_aligned & 1) << 2
        value |= int(self.recentring) << 3
        value |= (self.fill_register & 0x7FF) << 16
        return value

    def read_register(self, address):
        if address == CSR_CTRL:
            return self.enable
        if address == CSR_OH_SPACING:
            return self.oh_spacing
        if address == CSR_FRAME_CYCLES:
            return self.frame_cycles
        if address == CSR_OH_CYCLES:
            return self.oh_cycles
        if address == CSR_NOMINAL_COUNT:
            return self.nominal_count
        if address == CSR_GAIN:
            return self.gain
        if address == CSR_STATUS:
            return self.status()
        if address == CSR_ALARM:
            return self.alarm
        return 0

    def write_register(self, address, data):
        if address == CSR_CTRL:
            self.enable = data & 1
        elif address == CSR_OH_SPACING:
            self.oh_spacing = data & 0x7FFF
        elif address == CSR_FRAME_CYCLES:
            self.frame_cycles = data & 0xFFF
        elif address == CSR_OH_CYCLES:
            self.oh_cycles = data & 0xFFF
        elif address == CSR_NOMINAL_COUNT:
            self.nominal_count = data & 0x1FFF
        elif address == CSR_GAIN:
            self.gain = data & 0xF
        elif address == CSR_ALARM:
            self.alarm &= ~data & 0x7

    # CLOCK EDGE

    def step(self, inputs):
        if not self.inputs.rst_n:
            self.reset_all()
        else:
            self.advance()
        self.inputs = inputs
        return self.outputs()

    def outputs(self):
        result = PartOutputs(**vars(self.out))
        result.csr_ack = self.csr_ack
        result.csr_rdata = self.csr_rdata
        return result

    def provision_next(self):
        state = self.provision
        window_done = self.window == WINDOW_CYCLES - 1
        if state == PROVISION_OFF and self.enable:
            return PROVISION_START
        if state == PROVISION_START and window_done:
            return PROVISION_RUN
        if state == PROVISION_RUN and not self.enable:
            return PROVISION_FINISH
        if state == PROVISION_FINISH and not self.grid_active:
            return PROVISION_DRAIN
        if state == PROVISION_DRAIN and window_done:
            return PROVISION_STOP
        if state == PROVISION_STOP and window_done:
            return PROVISION_RUN if self.enable else PROVISION_OFF
        return state

    def advance(self):
        inputs = self.inputs

        # register access, read before this edge's writes
        request = self.csr_stage
        write = None
        self.csr_ack = 0
        self.csr_rdata = 0
        if request is not None:
            self.csr_ack = 1
            if request.csr_write:
                write = (request.csr_addr, request.csr_wdata)
            else:
                self.csr_rdata = self.read_register(request.csr_addr)
        self.csr_stage = inputs if inputs.csr_req else None

        # provisioning, from the state before this edge
        following = self.provision_next()
        if following != self.provision:
            self.window = 0
        elif self.provision in (PROVISION_START, PROVISION_DRAIN, PROVISION_STOP):
            self.window = (self.window + 1) % WINDOW_CYCLES

        # alarm events registered in the data path
        alarm_set = self.overflow_events[-1] | self.other_events

        # data path, clocked while open
        # The input registers of the data path hold a cycle's inputs only when the edge that
        # sampled them was clocked and out of reset.
        if self.datapath_open:
            if self.datapath_reset:
                self.reset_data_path()
            else:
                self.advance_data_path(inputs if self.inputs_held else PartInputs())
        self.inputs_held = self.datapath_open and not self.datapath_reset

        self.provision = following
        self.datapath_open = following != PROVISION_OFF
        self.datapath_reset = following in (PROVISION_START, PROVISION_STOP)
        self.datapath_run = following == PROVISION_RUN

        # register writes take effect with the acknowledge
        if write is not None:
            self.write_register(*write)
        self.alarm |= alarm_set

    def advance_data_path(self, inputs):
        overflow = 0
        events = 0
        restart_now = self.restart_pending
        self.restart_pending = bool(inputs.in_restart)

        # lock and buffer acceptance of the blocks received in the last cycle
        lanes = []
        if inputs.in_valid & 1:
            lanes.append(inputs.in_block & BLOCK_MASK)
        if inputs.in_valid & 2:
            lanes.append((inputs.in_block >> 66) & BLOCK_MASK)

        accepted = []
        oh_word = None
        if restart_now:
            fill = 0
            fill_before = 0
            self.dropping = False
        else:
            fill = self.write_pointer - self.read_pointer
            fill_before = self.write_pointer - self.read_pointer_before
        if inputs.in_restart:
            self.lock.hunt(self.oh_spacing)
        else:
            if self.dropping and fill_before <= FILL_CENTRE:
                self.dropping = False
            for block in lanes:
                flag, word, lost = self.lock.receive(block, self.spacing_before)
                if word is not None:
                    oh_word = word
                if lost:
                    events |= ALARM_LOCK_LOST
                if not inputs.in_aligned or self.dropping:
                    continue
                if fill + len(accepted) + 1 > BUFFER_DEPTH:
                    overflow = ALARM_OVERFLOW
                    self.dropping = True
                    continue
                accepted.append((block, flag))
        self.spacing_before = self.oh_spacing

        # frame grid, three cycles ahead of the decisions
        grid = GridCycle(start=self.grid_start,
                         payload=self.grid_active and self.oh_left == 0)
        if grid.start:
            grid.positions = 2 * max(self.work_frame_cycles - self.work_oh_cycles, 0)
            grid.count = frame_count(self.fill_register, self.work_nominal, self.work_gain,
                                     grid.positions)
        frame_last = self.grid_active and self.frame_left == 1
        self.grid_start = frame_last and self.datapath_run
        if self.grid_start:
            self.load_frame()
        elif self.grid_active:
            self.frame_left -= 1
            self.oh_left = max(self.oh_left - 1, 0)
            if frame_last:
                self.grid_active = False

        # justification decision
        decision = Decision()
        events |= self.justify(decision, self.counting[-1])
        self.counting.appendleft(grid)

        # restart empties the buffer after this cycle's decision
        if restart_now:
            self.write_pointer = 0
            self.read_pointer = 0
            self.read_pointer_before = 0
            self.written = deque([0] * (READABLE_DELAY - 1), maxlen=READABLE_DELAY - 1)
            self.fill_register = 0
            self.recentring = True

        for block, flag in accepted:
            self.storage[self.write_pointer % BUFFER_DEPTH] = (block, flag)
            self.write_pointer += 1
        self.written.appendleft(self.write_pointer)

        # read pipeline and output registers
        leaving = self.pipeline[-1]
        self.pipeline.appendleft(decision)
        self.out.odu_valid = (1, 3)[len(leaving.slots) - 1] if leaving.slots else 0
        self.out.odu_block = 0
        self.out.odu_flag = 0
        for lane, (block, flag) in enumerate(leaving.slots):
            self.out.odu_block |= block << (66 * lane)
            self.out.odu_flag |= flag << (2 * lane)
        self.out.odu_frame_start = int(leaving.frame_start)
        if leaving.frame_start:
            self.out.odu_block_count = leaving.count
        self.out.oh_valid = int(oh_word is not None)
        self.out.oh_data = oh_word if oh_word is not None else 0

        self.overflow_events.appendleft(overflow)
        self.other_events = events

    def justify(self, decision, grid):
        if grid.start:
            self.payload_positions = grid.positions
            self.count = grid.count
            self.acc = 0
            decision.frame_start = True
            decision.count = grid.count

        sent = 0
        if grid.payload:
            sent, self.acc = justify_step(self.acc, self.count, self.payload_positions)

        readable = self.written[-1] - self.read_pointer
        self.read_pointer_before = self.read_pointer
        short = False
        for _ in range(sent):
            if not self.recentring and readable > 0:
                decision.slots.append(self.storage[self.read_pointer % BUFFER_DEPTH])
                self.read_pointer += 1
                readable -= 1
                continue
            short = short or not self.recentring
            decision.slots.append((REPLACEMENT, FLAG_REPLACEMENT))

        # re-centring ends on the fill of the cycle before
        if short:
            self.recentring = True
        elif self.fill_register >= FILL_CENTRE:
            self.recentring = False
        self.fill_register = self.written[-1] - self.read_pointer_before
        return ALARM_UNDERFLOW if short else 0


# TOP: PAD STRIP, COMPACTION AND DEINTERLEAVE

def compact(blocks, valids, pattern=PAD_PATTERN_DEFAULT, mask=PAD_MASK_DEFAULT):
    kept = []
    for lane, block in enumerate(blocks):
        if (valids >> lane) & 1 and not is_pad(block, pattern, mask):
            kept.append(block)
    return kept


class Deinterleaver:
    def __init__(self):
        self.phase = 0
        self.rotation = 0

    def clear_phase(self):
        self.phase = 0

    def distribute(self, kept):
        lanes = [[] for _ in range(4)]
        for block in kept:
            lanes[(self.phase + self.rotation) % 4].append(block)
            self.phase = (self.phase + 1) % 4
        return lanes


# TOP: ALIGNMENT

class Alignment:
    def __init__(self, expect=ALIGN_EXPECT_DEFAULT):
        self.expect = [(expect >> (8 * i)) & 0xFF for i in range(4)]
        self.rotation = 0
        self.restarts = 0
        self.alarm = 0
        self.restart()

    def restart(self):
        self.confirmed = [False] * 4
        self.history = [[] for _ in range(4)]
        self.serials = [[] for _ in range(4)]
        self.serial = 0

    def offset(self, partition, instance):
        expected = self.expect[partition]
        if instance >> 2 != expected >> 2:
            return None
        return (instance - expected) % 4

    def common_offset(self):
        """A candidate's last two reports share an offset d other than 0. Of the partitions that
        have reported since the earlier of the two, at most one may have its last report
        elsewhere, and then at least two must be at d."""
        for candidate, history in enumerate(self.history):
            if len(history) < 2 or history[-1] != history[-2]:
                continue
            offset = history[-1]
            if offset is None or offset == 0:
                continue
            since = self.serials[candidate][-2]
            counted = [other for other in range(4)
                       if self.serials[other] and self.serials[other][-1] >= since]
            at_offset = sum(1 for other in counted if self.history[other][-1] == offset)
            elsewhere = len(counted) - at_offset
            if elsewhere == 0 or (elsewhere == 1 and at_offset >= 2):
                return offset
        return None

    def report(self, partition, instance):
        """Returns True when the report rotates and restarts the stream."""
        offset = self.offset(partition, instance)
        self.history[partition] = (self.history[partition] + [offset])[-2:]
        self.serials[partition] = (self.serials[partition] + [self.serial])[-2:]
        self.serial += 1
        if instance == self.expect[partition]:
            self.confirmed[partition] = True
            return False

        common = self.common_offset()
        if common is None:
            self.alarm |= 1 << partition
            return False
        self.rotation = (self.rotation + common) % 4
        self.restarts = (self.restarts + 1) % 256
        self.restart()
        return True

    def status(self):
        value = sum(int(bit) << i for i, bit in enumerate(self.confirmed))
        return value | (self.rotation << 4) | (self.restarts << 8)


# TOP: OVERHEAD STORE

class OverheadStore:
    def __init__(self):
        self.entries = [0] * 256
        self.held_entry = None
        self.held_half = 0

    def write(self, oh_data):
        entry = (((oh_data >> 67) & 0x1F) << 3) | ((oh_data >> 64) & 0x7)
        self.entries[entry] = oh_data & ((1 << 64) - 1)

    def read(self, entry, half):
        if half == 0:
            word = self.entries[entry]
            self.held_entry = entry
            self.held_half = word >> 32
            return word & 0xFFFF_FFFF
        if self.held_entry == entry:
            self.held_entry = None
            return self.held_half
        self.held_entry = None
        return self.entries[entry] >> 32


class FxmTop:
    """Block-level model of vole_fxm around four partitions: what reaches each
    partition, how the alignment reacts to reports, and register reads."""

    def __init__(self):
        self.pad_pattern = PAD_PATTERN_DEFAULT
        self.pad_mask = PAD_MASK_DEFAULT
        self.deinterleaver = Deinterleaver()
        self.alignment = Alignment()
        self.stores = [OverheadStore() for _ in range(4)]
        self.provisioned = 0
        self.input_window = 0
        self.scratch = 0

    def input_open(self):
        return bool(self.provisioned) or self.input_window > 0

    def provision(self, mask):
        """The input opens with the first instance provisioned and closes a fixed window
        after the last is cleared. Opening again clears the phase and the reports."""
        mask &= 0xF
        if mask and not self.input_open():
            self.deinterleaver.clear_phase()
            self.alignment.restart()
        if self.provisioned and not mask:
            self.input_window = INPUT_WINDOW_CYCLES
        self.provisioned = mask

    def cycle(self, blocks, valids):
        if not self.input_open():
            return [[] for _ in range(4)]
        if not self.provisioned:
            self.input_window -= 1
        self.deinterleaver.rotation = self.alignment.rotation
        kept = compact(blocks, valids, self.pad_pattern, self.pad_mask)
        return self.deinterleaver.distribute(kept)

    def overhead(self, partition, oh_data):
        """Returns True when the report restarts the stream."""
        self.stores[partition].write(oh_data)
        block_number = (oh_data >> 64) & 0x7
        block_type = oh_data & 0xFF
        ordered_code = (oh_data >> 32) & 0xF
        if block_number != 0 or block_type != 0x4B or ordered_code != 0x5:
            return False
        return self.alignment.report(partition, (oh_data >> 8) & 0xFF)

    def aligned(self, partition):
        return self.alignment.confirmed[partition]

    def read_register(self, address):
        if address == 0x0000:
            return ID_VALUE
        if 0x0001 <= address <= 0x0003:
            return (self.pad_pattern >> (32 * (address - 0x0001))) & 0xFFFF_FFFF
        if 0x0004 <= address <= 0x0006:
            return (self.pad_mask >> (32 * (address - 0x0004))) & 0xFFFF_FFFF
        if address == 0x0008:
            return sum(value << (8 * i) for i, value in enumerate(self.alignment.expect))
        if address == 0x0009:
            return self.alignment.status()
        if address == 0x000A:
            return self.alignment.alarm
        if address == 0x000B:
            return self.provisioned
        if address == 0x000C:
            return self.scratch
        if 0x2000 <= address < 0x2800:
            offset = address - 0x2000
            return self.stores[offset >> 9].read((offset >> 1) & 0xFF, offset & 1)
        return 0

    def write_register(self, address, data):
        if 0x0001 <= address <= 0x0006:
            name = 'pad_pattern' if address <= 0x0003 else 'pad_mask'
            shift = 32 * ((address - 1) % 3)
            width = 2 if shift == 64 else 32
            value = getattr(self, name) & ~(((1 << width) - 1) << shift)
            setattr(self, name, value | ((data & ((1 << width) - 1)) << shift))
        elif address == 0x0008:
            self.alignment.expect = [(data >> (8 * i)) & 0xFF for i in range(4)]
        elif address == 0x000A:
            self.alignment.alarm &= ~data & 0xF
        elif address == 0x000C:
            self.scratch = data
