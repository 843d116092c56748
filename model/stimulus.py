# RATES (num, den)
NOMINAL = (18432, 53125)
FAST = (184338432, 531250000)
SLOW = (184301568, 531250000)

# BLOCK FORMAT
DATA_HEADER = 0b10
CONTROL_HEADER = 0b01
START_TYPE = 0x78
FILLER_TYPE = 0x1E
HYPERFRAME_BLOCKS = 24576
PAYLOAD_MASK = (1 << 64) - 1

# SCRAMBLER
SCRAMBLER_BITS = 58
SCRAMBLER_TAP = 39
STATE_MASK = (1 << SCRAMBLER_BITS) - 1
LOW_MASK = (1 << SCRAMBLER_TAP) - 1


def valid_pattern(num, den, acc0, v0, cycles):
    """Return one bool per cycle from cycle 0: the lane has a block in that cycle."""
    pattern = [False] * cycles
    acc = acc0
    for cycle in range(v0, cycles):
        acc += num
        if acc >= den:
            acc -= den
            pattern[cycle] = True
    return pattern


def block_content(lane, index, preamble, filler_gap):
    """Descrambled content of block `index` of a lane, as (header, payload)."""
    data = (0x5A5A5A << 40) | ((lane & 0xFF) << 32) | (index & 0xFFFFFFFF)
    if index < preamble:
        return DATA_HEADER, data

    offset = index - preamble
    if offset % HYPERFRAME_BLOCKS == 0:
        return CONTROL_HEADER, ((index & 0xFFFFFFFF) << 32) | START_TYPE
    if offset % filler_gap == filler_gap - 1:
        return CONTROL_HEADER, ((index & 0xFFFFFFFF) << 32) | FILLER_TYPE
    return DATA_HEADER, data


def history(state, scrambled):
    """Append 64 scrambled bits to the 58-bit line history."""
    return ((state | (scrambled << SCRAMBLER_BITS)) >> 64) & STATE_MASK


def scramble(state, payload):
    """Scramble one payload in line order (bit 0 first), returning (scrambled, new state).

    Bit i of `state` is the scrambled bit sent 58 - i bits before the payload's bit 0.
    The first 39 output bits depend only on the state, so the payload is done in two
    word-wide steps instead of bit by bit.
    """
    low = (payload ^ state ^ (state >> (SCRAMBLER_BITS - SCRAMBLER_TAP))) & LOW_MASK
    line = state | (low << SCRAMBLER_BITS)
    high = (payload ^ line ^ (line >> (SCRAMBLER_BITS - SCRAMBLER_TAP))) & PAYLOAD_MASK & ~LOW_MASK
    scrambled = low | high
    return scrambled, history(state, scrambled)


def descramble(state, scrambled):
    """Descramble one payload with y(n) = x(n) ^ x(n-39) ^ x(n-58), returning (payload, new state)."""
    line = state | (scrambled << SCRAMBLER_BITS)
    payload = ((line >> SCRAMBLER_BITS) ^ (line >> (SCRAMBLER_BITS - SCRAMBLER_TAP)) ^ line) & PAYLOAD_MASK
    return payload, history(state, scrambled)


class LaneStimulus:
    """Blocks of one lane, cycle by cycle, as they are driven on lane_rx_block and lane_rx_valid."""

    def __init__(self, lane, rate, acc0, v0, preamble, filler_gap, cycles):
        self.lane = lane
        self.preamble = preamble
        self.filler_gap = filler_gap
        self.valid = valid_pattern(rate[0], rate[1], acc0, v0, cycles)
        self.index = 0
        self.state = STATE_MASK

    def block(self, cycle):
        """Return the 66-bit block of this cycle, or None when the lane has none."""
        if not self.valid[cycle]:
            return None

        header, payload = block_content(self.lane, self.index, self.preamble, self.filler_gap)
        scrambled, self.state = scramble(self.state, payload)
        self.index += 1
        return (scrambled << 2) | header
