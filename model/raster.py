# ============================================================================
# raster.py
# Panel timing with the back porch hold, own-stream flow
# ============================================================================

from dataclasses import dataclass

CORE_PERIOD_NS     = 8.695
FIFO_ALMOST_FULL   = 12
HOLD_GROUPS        = 12
PREFETCH_BYTES     = 26
COMMIT_LATENCY_NS  = 4 * CORE_PERIOD_NS
DECODE_LATENCY_NS  = 12 * CORE_PERIOD_NS


@dataclass
class PanelTiming:
    h_active: int
    h_front: int
    h_sync: int
    h_back: int
    v_active: int
    v_front: int
    v_sync: int
    v_back: int
    hs_high: int = 1
    vs_high: int = 1

    @property
    def line_clocks(self):
        return self.h_active + self.h_front + self.h_sync + self.h_back

    @property
    def frame_lines(self):
        return self.v_active + self.v_front + self.v_sync + self.v_back

    def frame_ns(self, pix_period_ns):
        """Picture period of the raster without hold lines."""
        return self.frame_lines * self.line_clocks * pix_period_ns

    def register_writes(self):
        """(address, value) of the panel timing registers."""
        values = [self.h_active, self.h_front, self.h_sync, self.h_back,
                  self.v_active, self.v_front, self.v_sync, self.v_back]
        writes = [(0x080 + 4 * index, value) for index, value in enumerate(values)]
        writes.append((0x0A0, self.hs_high | (self.vs_high << 1)))
        return writes


@dataclass
class OwnPicture:
    """One own-stream picture as it reaches the rate buffer."""
    word_times_ns: list
    commit_times_ns: list
    group_words: list


@dataclass
class FlowResult:
    display_starts_ns: list
    hold_lines: list
    underrun_margin_ns: float
    tightest_group: tuple
    rate_buffer_peak: int
    decode_times_ns: list


def group_words_needed(byte_needs, total_words):
    """Rate buffer words the decoder front end holds when it parses each group."""
    return [min(total_words, -(-(need + PREFETCH_BYTES) // 8)) for need in byte_needs]


def simulate(timing, pix_period_ns, pictures, line_phase_ns):
    """Decoder, pixel FIFO and raster for a run of own pictures.

    The raster is taken to hold at the end of its back porch from time 0, with its line
    boundaries at line_phase_ns modulo the line period. The decoder writes one group a core
    cycle once its words have arrived and the FIFO has room."""
    line_ns = timing.line_clocks * pix_period_ns
    groups_per_line = -(-timing.h_active // 3)
    crossing_ns = 3 * pix_period_ns
    blank_lines = timing.v_front + timing.v_sync + timing.v_back

    read_times = []
    decode_times = []
    display_starts = []
    hold_lines = []
    margin = float("inf")
    tightest = (0, 0)
    check_time = line_phase_ns
    for picture in pictures:
        group_count = len(picture.group_words)
        first = len(decode_times)

        def decode(group):
            index = first + group
            earliest = picture.commit_times_ns[picture.group_words[group] - 1] + DECODE_LATENCY_NS
            if decode_times:
                earliest = max(earliest, decode_times[-1] + CORE_PERIOD_NS)
            if index >= FIFO_ALMOST_FULL:
                earliest = max(earliest, read_times[index - FIFO_ALMOST_FULL] + crossing_ns)
            decode_times.append(earliest)

        # Groups decoded before the picture is on the panel
        held = min(HOLD_GROUPS, group_count)
        for group in range(held):
            decode(group)

        # Back porch hold, in whole lines
        holds = 0
        while check_time < decode_times[first + held - 1] + crossing_ns:
            check_time += line_ns
            holds += 1
        display_start = check_time
        display_starts.append(display_start)
        hold_lines.append(holds)

        # Active lines
        for group in range(group_count):
            if group >= held:
                decode(group)
            line = group // groups_per_line
            column = group % groups_per_line
            needed = display_start + line * line_ns + 3 * column * pix_period_ns
            # The hold itself waits for the first groups
            slack = needed - (decode_times[first + group] + crossing_ns)
            if group >= held and slack < margin:
                margin = slack
                tightest = (len(display_starts) - 1, group)
            read_times.append(needed + 2 * pix_period_ns)

        check_time = display_start + (timing.v_active + blank_lines) * line_ns

    peak = _rate_buffer_peak(pictures, decode_times)
    return FlowResult(display_starts, hold_lines, margin, tightest, peak, decode_times)


def _rate_buffer_peak(pictures, decode_times):
    """Largest count of words written and not yet read by the decoder."""
    changes = []
    offset = 0
    for picture in pictures:
        group_count = len(picture.group_words)
        times = decode_times[offset:offset + group_count]
        offset += group_count
        freed = [None] * len(picture.word_times_ns)
        group = 0
        for word in range(len(picture.word_times_ns)):
            while group < group_count and picture.group_words[group] < word + 1:
                group += 1
            if group < group_count:
                freed[word] = times[group]
            else:
                freed[word] = max(picture.commit_times_ns[word], times[-1])
        for word, time in enumerate(picture.word_times_ns):
            changes.append((time, 1))
            changes.append((freed[word], -1))
    changes.sort()
    level = 0
    peak = 0
    for _, step in changes:
        level += step
        peak = max(peak, level)
    return peak


def worst_case(timing, pix_period_ns, pictures, phases=8):
    """Flow results over several line phases: the least underrun margin, the highest
    rate buffer level and the fewest hold lines of any picture after the first."""
    line_ns = timing.line_clocks * pix_period_ns
    results = [simulate(timing, pix_period_ns, pictures, line_ns * step / phases) for step in range(phases)]
    margin = min(result.underrun_margin_ns for result in results)
    peak = max(result.rate_buffer_peak for result in results)
    holds = min(min(result.hold_lines[1:], default=0) for result in results)
    return margin, peak, holds
