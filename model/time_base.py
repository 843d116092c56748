PACE_BLOCKS = 18432
PACE_CYCLES = 53125
COUNT_MASK = (1 << 32) - 1
FRAME_NUMBERS = 4096
DEFAULT_FRAME_LENGTH = 10625000

# Stations from the time base to a lane: south station, row station, partition port register.
LANE_STATIONS = 3


def pace_tick(position):
    """Tick of the pace grid at a frame position, before the adjacent-tick rule."""
    return (position * PACE_BLOCKS) % PACE_CYCLES < PACE_BLOCKS


class TimeBase:
    """State of ccb_time_base in the current cycle; step() moves it to the next cycle."""

    def __init__(self, frame_length=DEFAULT_FRAME_LENGTH, free_run=False):
        self.frame_length = frame_length or (1 << 24)
        self.started = False
        self.time_count = 0
        self.position = 0
        self.frame_number = 0
        self.tick = False
        self.sync_errors = 0
        self.sync_error = False
        self.sync_port = None       # frame number sampled with frame_sync, or None
        self.dropped_ticks = 0
        self.capture_frame = 0      # CAPTURE_FRAME
        self.capture_position = 0   # CAPTURE_POSITION
        if free_run:
            self.align(0)

    def align(self, frame_number):
        self.started = True
        self.time_count = 0
        self.position = 0
        self.frame_number = frame_number
        self.dropped_ticks += self.tick
        self.tick = not self.tick

    def read_time_count(self):
        """A TIME_COUNT read sampled in this cycle: the count it returns, with the capture registers loaded."""
        self.capture_frame = self.frame_number
        self.capture_position = self.position
        return self.time_count

    def step(self, frame_sync, frame_number=0):
        """Sample the frame_sync port in this cycle and advance to the next cycle."""
        sync = self.sync_port
        self.sync_port = frame_number if frame_sync else None

        next_position = (self.position + 1) % self.frame_length
        if sync is not None and not self.started:
            self.align(sync)
            return
        if sync is not None and next_position != 0:
            self.sync_errors = (self.sync_errors + 1) & 0xFFFF
            self.sync_error = True
            self.align(sync)
            return
        if not self.started:
            return

        self.time_count = (self.time_count + 1) & COUNT_MASK
        self.position = next_position
        if next_position == 0:
            self.frame_number = (self.frame_number + 1) % FRAME_NUMBERS
        grid_tick = pace_tick(next_position)
        self.dropped_ticks += grid_tick and self.tick
        self.tick = grid_tick and not self.tick


def time_trace(frame_length, syncs, cycles, stations=0):
    """Run the time base over cycles 0 to cycles-1 and return (time_count list, tick list, time base).

    The lists are as seen `stations` cycles downstream. `syncs` lists the frame_sync
    cycles, each pulse carrying its list index as frame_number.
    """
    time_base = TimeBase(frame_length)
    numbers = {cycle: index for index, cycle in enumerate(syncs)}
    counts = [0] * stations
    ticks = [False] * stations
    for cycle in range(cycles - stations):
        counts.append(time_base.time_count)
        ticks.append(time_base.tick)
        time_base.step(cycle in numbers, numbers.get(cycle, 0))
    return counts[:cycles], ticks[:cycles], time_base
