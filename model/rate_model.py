# ============================================================================
# rate_model.py
# Rate-model engine, cycle model of arrivals and drains
# ============================================================================

import math
import random
from dataclasses import dataclass

CORE_PERIOD_NS   = 8.695
EVENT_LATENCY_NS = 40.0
ENTRIES          = 256
CLEAR_ENTRY      = 0xFFFF << 16

PHASE_DELAY      = 0
PHASE_ACTIVE     = 1
PHASE_BLANK      = 2


@dataclass
class StreamParams:
    chunk_words: int = 1
    columns: int = 1
    drain_interval: int = 0
    line_cycles: int = 0
    active_lines: int = 1
    blank_lines: int = 1
    start_delay: int = 0
    buffer_words: int = 0xFFFF

    def register_words(self):
        """The eight RM_STREAM words."""
        return [self.chunk_words & 0xFFF, self.columns & 0x3F, self.drain_interval & 0xFFFF,
                self.line_cycles & 0xFFFFF, (self.active_lines & 0xFFF) | ((self.blank_lines & 0xFFF) << 16),
                self.start_delay & 0xFFFFF, self.buffer_words & 0xFFFF, 0]

    def drain_end_cycles(self):
        """Cycles from a picture start to the end of its last active line."""
        return self.start_delay + self.active_lines * self.line_cycles


@dataclass
class Restart:
    """Drain state that a picture start of a running stream meets."""
    stream: int
    picture: int
    pending: int
    drain_word: int
    drain_column: int
    drain_chunk: int
    drain_columns: int
    line_done: bool


def arrival_cycles(times_ns, latency_ns=EVENT_LATENCY_NS, period_ns=CORE_PERIOD_NS):
    return [math.ceil((time + latency_ns) / period_ns) for time in times_ns]


class _Stream:
    def __init__(self):
        self.running = False
        self.phase = PHASE_DELAY
        self.timer = 0
        self.lines_left = 0
        self.interval_left = 0
        self.shadow = StreamParams(chunk_words=0, columns=0, buffer_words=0)
        self.arrival_word = 0
        self.arrival_column = 0
        self.pending = 0
        self.drain_word = 0
        self.drain_column = 0
        self.line_done = False
        self.drain_chunk = 0
        self.drain_columns = 0


class RateModelEngine:
    """One update a cycle: arrivals first, then drains in turn; entries updated in that order.

    params holds one StreamParams per stream, or a list of them that picture starts take in
    turn, the last one repeating."""

    def __init__(self, params, stream_count):
        self.params = params
        self.stream_count = stream_count
        self.streams = [_Stream() for _ in range(stream_count)]
        self.entries = [CLEAR_ENTRY] * ENTRIES
        self.touched = set()
        self.underflow_flags = 0
        self.overflow_flags = 0
        self.drain_pointer = 0
        self.pictures = [0] * stream_count
        self.restarts = []

    def picture_params(self, stream):
        """Parameters that the stream's next picture start copies."""
        choice = self.params[stream]
        if isinstance(choice, StreamParams):
            return choice
        return choice[min(self.pictures[stream], len(choice) - 1)]

    # ------------------------------------------------------------------------
    # Entry updates
    # ------------------------------------------------------------------------

    def _arrival(self, address, limit):
        value = self.entries[address]
        fullness = value & 0xFFFF
        high = (value >> 32) & 0xFFFF
        if fullness >= limit:
            value |= 1 << 49
            self.overflow_flags |= 1 << (address >> 5)
        else:
            fullness += 1
            value = (value & ~0xFFFF) | fullness
            if fullness > high:
                value = (value & ~(0xFFFF << 32)) | (fullness << 32)
        self.entries[address] = value
        self.touched.add(address)

    def _drain(self, address, amount):
        value = self.entries[address]
        fullness = value & 0xFFFF
        low = (value >> 16) & 0xFFFF
        if fullness < amount:
            fullness = 0
            value |= 1 << 48
            self.underflow_flags |= 1 << (address >> 5)
        else:
            fullness -= amount
        value = (value & ~0xFFFF) | fullness
        if fullness < low:
            value = (value & ~(0xFFFF << 16)) | (fullness << 16)
        self.entries[address] = value
        self.touched.add(address)

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def cycle(self, arrival):
        """arrival: None or (stream, picture_start) taken from the event FIFO this cycle."""
        count = self.stream_count
        restart = [False] * count
        arrival_stream = -1
        if arrival is not None:
            stream, picture_start = arrival
            state = self.streams[stream]
            if picture_start or state.running:
                arrival_stream = stream
                restart[stream] = bool(picture_start)

        # Drain selection, round robin, only in a cycle without an arrival
        drain_stream = -1
        if arrival_stream < 0:
            for step in range(count):
                candidate = (self.drain_pointer + step) % count
                state = self.streams[candidate]
                if state.running and state.pending:
                    drain_stream = candidate
                    break

        # Arrival update
        if arrival_stream >= 0:
            state = self.streams[arrival_stream]
            if restart[arrival_stream]:
                self._arrival(arrival_stream << 5, self.picture_params(arrival_stream).buffer_words)
            else:
                word_next, column_next = self._arrival_next(state)
                self._arrival(arrival_stream << 5 | column_next, state.shadow.buffer_words)

        # Drain update, all pending drains of one column at once
        drain_amount = 0
        drain_line_end = False
        drain_word_next = 0
        drain_column_next = 0
        if drain_stream >= 0:
            state = self.streams[drain_stream]
            remaining = (state.drain_chunk - state.drain_word) & 0xFFF
            chunk_end = remaining != 0 and remaining < 256 and remaining <= state.pending
            drain_amount = remaining if chunk_end else state.pending
            drain_word_next = 0 if chunk_end else (state.drain_word + state.pending) & 0xFFF
            wrap = ((state.drain_column + 1) & 0x3F) == state.drain_columns
            drain_line_end = chunk_end and wrap
            drain_column_next = state.drain_column
            if chunk_end:
                drain_column_next = 0 if wrap else (state.drain_column + 1) & 0x1F
            self._drain(drain_stream << 5 | state.drain_column, drain_amount)
            self.drain_pointer = (drain_stream + 1) % count

        # Stream timers and positions
        for index in range(count):
            state = self.streams[index]
            shadow = state.shadow
            timer_last = state.timer <= 1
            lines_last = state.lines_left <= 1
            tick = (state.running and state.phase == PHASE_ACTIVE and state.interval_left == 1
                    and shadow.drain_interval != 0)
            line_start = (state.running and not restart[index] and timer_last
                          and (state.phase == PHASE_DELAY
                               or (state.phase == PHASE_ACTIVE and not lines_last)
                               or (state.phase == PHASE_BLANK and lines_last)))
            issue = index == drain_stream
            tick_counted = tick and not state.line_done and not (issue and drain_line_end)
            if issue:
                pending_base = 0 if drain_line_end else state.pending - drain_amount
            else:
                pending_base = state.pending

            was_running = state.running
            if restart[index] and not was_running:
                state.pending = 0
                state.drain_word = 0
                state.drain_column = 0
                state.line_done = False
            else:
                state.pending = pending_base + 1 if tick_counted and pending_base != 0xFF else pending_base
                if line_start:
                    state.drain_word = 0
                    state.drain_column = 0
                    state.line_done = False
                    # Sizes of the line, kept across a picture start
                    state.drain_chunk = shadow.chunk_words & 0xFFF
                    state.drain_columns = shadow.columns & 0x3F
                elif issue:
                    state.drain_word = drain_word_next
                    state.drain_column = drain_column_next
                    state.line_done = drain_line_end

            if index == arrival_stream:
                if restart[index]:
                    state.arrival_word = 0
                    state.arrival_column = 0
                else:
                    state.arrival_word, state.arrival_column = self._arrival_next(state)

            if restart[index]:
                if was_running:
                    self.restarts.append(Restart(index, self.pictures[index], state.pending, state.drain_word,
                                                 state.drain_column, state.drain_chunk, state.drain_columns,
                                                 state.line_done))
                state.running = True
                state.phase = PHASE_DELAY
                state.shadow = self.picture_params(index)
                state.timer = state.shadow.start_delay
                self.pictures[index] += 1
            elif was_running:
                if timer_last:
                    state.timer = shadow.line_cycles
                    state.interval_left = shadow.drain_interval
                    if state.phase == PHASE_DELAY:
                        state.phase = PHASE_ACTIVE
                        state.lines_left = shadow.active_lines
                    elif lines_last:
                        state.phase = PHASE_BLANK if state.phase == PHASE_ACTIVE else PHASE_ACTIVE
                        state.lines_left = shadow.blank_lines if state.phase == PHASE_BLANK else shadow.active_lines
                    else:
                        state.lines_left -= 1
                else:
                    state.timer -= 1
                    state.interval_left = shadow.drain_interval if tick else (state.interval_left - 1) & 0xFFFF

    def _arrival_next(self, state):
        shadow = state.shadow
        chunk_end = ((state.arrival_word + 1) & 0xFFF) == shadow.chunk_words
        word_next = 0 if chunk_end else (state.arrival_word + 1) & 0xFFF
        column_next = state.arrival_column
        if chunk_end:
            column_next = 0 if state.arrival_column + 1 == shadow.columns else (state.arrival_column + 1) & 0x1F
        return word_next, column_next

    def quiet_cycles(self, limit):
        """Cycles, up to limit, in which no stream ticks, ends a line or has a drain to issue."""
        span = limit
        for state in self.streams:
            if not state.running:
                continue
            if state.pending:
                return 0
            span = min(span, state.timer - 1)
            if state.phase == PHASE_ACTIVE and state.shadow.drain_interval:
                span = min(span, state.interval_left - 1)
        return max(span, 0)

    def skip(self, count):
        """Advance quiet cycles, as cycle() would with no arrival."""
        for state in self.streams:
            if state.running:
                state.timer -= count
                state.interval_left = (state.interval_left - count) & 0xFFFF


def run_engine(params, stream_count, events, end_cycle):
    """events: (core cycle, stream, picture start) in FIFO order. Returns the engine at end_cycle."""
    engine = RateModelEngine(params, stream_count)
    position = 0
    cycle = min((event[0] for event in events), default=0)
    while cycle < end_cycle:
        arrival = None
        if position < len(events) and events[position][0] <= cycle:
            arrival = (events[position][1], events[position][2])
            position += 1
        else:
            next_event = events[position][0] if position < len(events) else end_cycle
            quiet = engine.quiet_cycles(min(next_event, end_cycle) - cycle)
            if quiet > 1:
                engine.skip(quiet)
                cycle += quiet
                continue
        engine.cycle(arrival)
        cycle += 1
    if position < len(events):
        raise ValueError("events left after the end cycle")
    return engine


def expected_entries(engine):
    """(address, value) of every entry that an event reached, by address."""
    return [(address, engine.entries[address]) for address in sorted(engine.touched)]


def flags_word(engine):
    return (engine.underflow_flags & 0xFF) | ((engine.overflow_flags & 0xFF) << 8)


def masked_entries(engine, mask):
    return [(address, value & mask) for address, value in expected_entries(engine)]


def phase_independent(params, stream_count, events, end_cycle, jitter, trials, seed, entries=True):
    """Result of run_engine, checked to be the same with every event moved by up to jitter cycles.

    Event order is kept, since the events cross in one FIFO. The check covers the flags, and
    the entries unless entries is false. An integer for entries limits the check to those
    entry bits. Raises ValueError naming what changes."""
    mask = (1 << 64) - 1 if entries is True else int(entries)
    nominal = run_engine(params, stream_count, events, end_cycle)
    reference = (masked_entries(nominal, mask) if mask else [], flags_word(nominal))
    rng = random.Random(seed)
    for _ in range(trials):
        moved = []
        previous = None
        for cycle, stream, picture_start in events:
            shifted = cycle + rng.randint(-jitter, jitter)
            if previous is not None:
                shifted = max(shifted, previous)
            moved.append((shifted, stream, picture_start))
            previous = shifted
        engine = run_engine(params, stream_count, moved, end_cycle + jitter)
        result = (masked_entries(engine, mask) if mask else [], flags_word(engine))
        if result != reference:
            changed = [address for (address, value), (_, other) in zip(reference[0], result[0]) if value != other]
            raise ValueError("rate-model result depends on event timing, flags 0x%04x against 0x%04x, entries %s"
                             % (result[1], reference[1], changed))
    return nominal
