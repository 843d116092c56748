"""Receive lane model, one core cycle per step.

A block valid at the lane port in cycle c has its SRAM write issued in cycle c+3,
and a block sent by the read decision of cycle t is at the fabric port in cycle
t+5. time_count and time_tick are passed in as the lane sees them.

Where the specification leaves the cycle open, the model takes these choices and
records the event in `unspecified`, so that no expected case depends on them:

- the lane runs from the cycle after its first write, so a tick in the cycle of
  that write sends nothing;
- a tick counts as seen from the cycle after it;
- the block that completes the 64 good headers is not yet passed to the aligner.
"""

from dataclasses import dataclass

from stimulus import CONTROL_HEADER, DATA_HEADER, FILLER_TYPE, HYPERFRAME_BLOCKS, START_TYPE, descramble
from time_base import COUNT_MASK

# FRONT END
LOCK_HEADERS = 64
WINDOW_HEADERS = 64
WINDOW_ERRORS = 16
DEFAULT_SLIP_WAIT = 32

# BUFFER
DEPTH = 128

# FABRIC
READ_TO_FABRIC = 5
INSERTED_FILLER = FILLER_TYPE << 2 | CONTROL_HEADER


@dataclass
class Entry:
    block: int              # descrambled payload and header, as sent to the fabric
    start: bool
    filler: bool
    port_cycle: int


@dataclass
class Reading:
    entry_time: int
    exit_time: int
    delay: int
    fill: int
    count: int
    marked: bool
    exit_cycle: int

    def register(self):
        """Value of the DELAY register."""
        return (self.delay & 0xFFFF) | (self.fill & 0xFF) << 16 | (self.count & 0x7F) << 24 | int(self.marked) << 31


@dataclass
class Sent:
    cycle: int              # read decision cycle
    fabric_cycle: int
    latency: int            # None for an inserted filler
    block: int


class BlockLock:
    """Sync-header lock of IEEE 802.3 clause 49 with slip requests, and the descrambler."""

    def __init__(self, slip_wait=DEFAULT_SLIP_WAIT):
        self.slip_wait = slip_wait
        self.locked = False
        self.good = 0
        self.tested = 0
        self.errors = 0
        self.wait = 0
        self.slips = 0
        self.history = 0

    def accept(self, block):
        """Test one valid block; return its header, descrambled payload and whether it goes on."""
        header = block & 0b11
        payload, self.history = descramble(self.history, block >> 2)
        forward = self.locked
        valid_header = header in (DATA_HEADER, CONTROL_HEADER)

        if self.wait:
            self.wait -= 1
        elif not self.locked:
            self.good = self.good + 1 if valid_header else 0
            if not valid_header:
                self.slip()
            elif self.good == LOCK_HEADERS:
                self.locked = True
                self.tested = 0
                self.errors = 0
        else:
            self.tested += 1
            self.errors += not valid_header
            if self.errors == WINDOW_ERRORS:
                self.locked = False
                self.good = 0
                self.slip()
            elif self.tested == WINDOW_HEADERS:
                self.tested = 0
                self.errors = 0

        return header, payload, forward

    def slip(self):
        self.slips += 1
        self.wait = self.slip_wait


class FrameAlign:
    """Hyperframe aligner with its block, basic-frame and hyperframe counters."""

    def __init__(self):
        self.aligned = False
        self.position = 0       # block within the hyperframe, 0 to 24,575
        self.hyperframe = 0
        self.misalignments = 0

    def accept(self, header, payload):
        """Return (start, filler) for an aligned block, or None in hunt."""
        control = header == CONTROL_HEADER
        block_type = payload & 0xFF
        start = control and block_type == START_TYPE
        filler = control and block_type == FILLER_TYPE

        if self.aligned:
            self.position = (self.position + 1) % HYPERFRAME_BLOCKS
            if self.position == 0:
                self.hyperframe = (self.hyperframe + 1) % 150
            if self.position == 0 and not start:
                self.aligned = False
                self.misalignments += 1
                return None
            if self.position != 0 and start:
                self.misalignments += 1
                self.position = 0
                self.hyperframe = 0
        elif start:
            self.aligned = True
            self.position = 0
            self.hyperframe = 0
        else:
            return None

        return start, filler

    def lose_lock(self):
        self.aligned = False


class Lane:
    def __init__(self, fill_target=1, enable=True, slip_wait=DEFAULT_SLIP_WAIT):
        self.target = max(fill_target, 1)
        self.enable = enable
        self.front_end = BlockLock(slip_wait)
        self.aligner = FrameAlign()

        # pipeline registers: input port, front end, aligner
        self.port_stage = None
        self.lock_stage = None
        self.align_stage = None

        # buffer and run state
        self.entries = [None] * DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.running = False
        self.tick_seen = False

        # delay monitor
        self.pending = None     # [entry time, marked] of the start block in the buffer
        self.previous_time = 0
        self.readings = []

        # counters and traces
        self.inserts = []
        self.deletes = []
        self.overflows = 0
        self.sent = []
        self.tick_fills = []
        self.start_cycles = []
        self.unspecified = []

    def fill(self):
        return (self.write_pointer - self.read_pointer) & 0xFF

    def step(self, cycle, block, time_count, tick):
        """Run one cycle with the port block (or None) and the lane's time_count and time_tick."""
        if self.pending is not None and time_count != (self.previous_time + 1) & COUNT_MASK:
            self.pending[1] = True
        self.previous_time = time_count

        if self.running and not (self.enable and self.aligner.aligned):
            self.stop()

        read_advance = self.read_decision(cycle, time_count) if tick and self.running else 0
        written = self.write(cycle, time_count, tick)

        self.write_pointer = (self.write_pointer + written) & 0xFF
        self.read_pointer = (self.read_pointer + read_advance) & 0xFF
        self.tick_seen = self.tick_seen or tick
        self.advance_pipeline(cycle, block)

    # READ DECISION
    def read_decision(self, cycle, time_count):
        fill = self.fill()
        self.tick_fills.append(fill)
        head = self.entries[self.read_pointer % DEPTH]

        if fill == 0:
            self.inserts.append(cycle)
            self.send(cycle, None)
            return 0
        if head.filler and fill >= 2 and fill > self.target:
            self.deletes.append(cycle)
            self.send(cycle, self.entries[(self.read_pointer + 1) % DEPTH], time_count, fill)
            return 2
        if fill <= self.target - 2:
            self.inserts.append(cycle)
            self.send(cycle, None)
            return 0
        self.send(cycle, head, time_count, fill)
        return 1

    def send(self, cycle, entry, time_count=0, fill=0):
        if entry is None:
            self.sent.append(Sent(cycle, cycle + READ_TO_FABRIC, None, INSERTED_FILLER))
            return

        latency = cycle + READ_TO_FABRIC - entry.port_cycle
        self.sent.append(Sent(cycle, cycle + READ_TO_FABRIC, latency, entry.block))
        if entry.start and self.pending is not None:
            entry_time, marked = self.pending
            count = len(self.readings) + 1
            delay = (time_count - entry_time) & 0xFFFF
            self.readings.append(Reading(entry_time, time_count, delay, fill, count, marked, cycle))
            self.pending = None

    # WRITE
    def write(self, cycle, time_count, tick):
        if self.align_stage is None:
            return 0

        block, start, filler, port_cycle = self.align_stage
        starting = not self.running and start and self.enable and self.tick_seen
        if not self.running and start and self.enable and tick and not self.tick_seen:
            self.unspecified.append((cycle, "start block in the cycle of the first tick"))
        if not (self.running or starting):
            return 0

        if self.fill() == DEPTH:
            self.overflows += 1
            self.stop()
            return 0

        if starting:
            self.running = True
            self.start_cycles.append(cycle)
            if tick:
                self.unspecified.append((cycle, "tick in the cycle of the first write"))
        if start:
            self.pending = [time_count, False]

        self.entries[self.write_pointer % DEPTH] = Entry(block, start, filler, port_cycle)
        return 1

    def stop(self):
        self.running = False
        self.read_pointer = self.write_pointer
        self.pending = None

    # FRONT END AND ALIGNER
    def advance_pipeline(self, cycle, block):
        self.align_stage = None
        if self.lock_stage is not None:
            header, payload, port_cycle = self.lock_stage
            flags = self.aligner.accept(header, payload)
            if flags is not None:
                self.align_stage = (payload << 2 | header,) + flags + (port_cycle,)

        self.lock_stage = None
        if self.port_stage is not None:
            block_in, port_cycle = self.port_stage
            was_locked = self.front_end.locked
            header, payload, forward = self.front_end.accept(block_in)
            if was_locked and not self.front_end.locked:
                self.aligner.lose_lock()
            if not was_locked and self.front_end.locked and header == CONTROL_HEADER and payload & 0xFF == START_TYPE:
                self.unspecified.append((cycle, "start block completes block lock"))
            if forward:
                self.lock_stage = (header, payload, port_cycle)

        self.port_stage = None if block is None else (block, cycle)
