#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Tests of the reference model and the generated cases
# ============================================================================

import filecmp
import math
import os
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc
import gen_cases
import link
import pictures
import raster
import rate_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ============================================================================
# Helpers
# ============================================================================

def expect_raise(error, action):
    try:
        action()
    except error:
        return
    raise AssertionError("expected %s" % error.__name__)


def psnr(first, second):
    total = 0
    count = 0
    for row_a, row_b in zip(first, second):
        for pixel_a, pixel_b in zip(row_a, row_b):
            for value_a, value_b in zip(pixel_a, pixel_b):
                total += (value_a - value_b) ** 2
                count += 1
    return float("inf") if total == 0 else 10 * math.log10(255 * 255 * count / total)


def coding_tools(params, rows):
    """Encode with the group coder watched; returns the picture bytes, recon and tool counts."""
    counts = Counter()
    original = dsc._SliceCoder.vlc_group

    def watched(coder):
        original(coder)
        counts["groups"] += 1
        counts["ich"] += coder.ich_selected
        counts["ich above"] += int(coder.ich_selected and coder.v_pos > 0
                                   and any(entry >= dsc.ICH_SIZE - dsc.ICH_PIXELS_ABOVE for entry in coder.ich_lookup))
        counts["midpoint"] += sum(coder.midpoint_selected)
        counts["forced midpoint"] += coder.force_mpp
        counts["flat"] += coder.orig_is_flat
        counts["bit save"] += int(coder.bit_save_mode != 0)

    dsc._SliceCoder.vlc_group = watched
    try:
        data, recon = dsc.encode_picture(params, rows)
    finally:
        dsc._SliceCoder.vlc_group = original
    return data, recon, counts


# ============================================================================
# CRC-16
# ============================================================================

def test_crc_check_value():
    assert link.crc16_bytes(b"123456789") == 0x29B1


def test_crc_frame_examples():
    frame = [link.make_word(link.FLAG_FS, 0)] + [0] * 63
    assert link.frame_crc(frame) == 0x16E1
    frame[0] = link.make_word(link.FLAG_FS | link.FLAG_TV, 0)
    assert link.frame_crc(frame) == 0x08BC


def test_crc_word_order():
    words = [link.make_word(index % 16, (0x0123456789ABCDEF * (index + 1)) & ((1 << 64) - 1)) for index in range(64)]
    crc = link.CRC_INIT
    for word in words:
        crc = link.crc16_bits(crc, word, 68)
    assert link.frame_crc(words) == crc
    words[9] ^= 1 << 66
    assert link.frame_crc(words) != crc


# ============================================================================
# PPS
# ============================================================================

def test_pps_round_trip():
    params = dsc.profile_params(144, 16, 8)
    data = dsc.build_pps(params)
    assert len(data) == 128
    assert dsc.params_equal(dsc.parse_pps(data), params)


def test_pps_layout():
    params = dsc.profile_params(1920, 720, 8)
    data = dsc.build_pps(params)
    assert data[0] == 0x12
    assert data[3] == 0x89
    assert (data[4], data[5]) == (0x10, 0x80)
    assert int.from_bytes(data[6:8], "big") == 720
    assert int.from_bytes(data[8:10], "big") == 1920
    assert int.from_bytes(data[14:16], "big") == 1920
    assert int.from_bytes(data[38:40], "big") == 8192
    assert data[43] == 0x33
    assert data[44] == 896 >> 6 and data[57] == 8064 >> 6

    # Range 14: min QP 12, max QP 13, offset -12 in six bits
    assert int.from_bytes(data[86:88], "big") == (12 << 11) | (13 << 6) | (64 - 12)
    words = dsc.pps_words(params)
    assert words[0] == 0x12000089 and len(words) == 32


def test_pps_rejects_other_profiles():
    params = dsc.profile_params(144, 16, 8)
    data = bytearray(dsc.build_pps(params))
    data[4] |= 1 << 5
    expect_raise(dsc.DscError, lambda: dsc.check_profile(dsc.parse_pps(bytes(data))))
    expect_raise(dsc.DscError, lambda: dsc.parse_pps(bytes(127)))

    # A 48-pixel line in 4-line slices needs a slice_bpg_offset of 73,216
    narrow = dsc.profile_params(48, 8, 4)
    expect_raise(dsc.DscError, lambda: dsc.check_profile(narrow))
    expect_raise(dsc.DscError, lambda: dsc.build_pps(narrow))


def test_rate_control_derivation():
    # A 540x101 slice: 180 groups a line, rbs_min = 2048 + 4096 + 180 x 12 = 8304 bits
    params = dsc.profile_params(540, 101, 101)
    assert params.chunk_size == 540
    assert params.initial_dec_delay == 8304 * 16 // 128 - 512
    assert params.nfl_bpg_offset == -(-(12 << 11) // 100)
    assert params.initial_scale_value == 32 and params.scale_decrement_interval == 180 // 24
    assert params.final_offset == 8192 - 4096 + 240


# ============================================================================
# DSC encoder and decoder
# ============================================================================

def test_color_transform_round_trip():
    for red in range(0, 256, 15):
        for green in range(0, 256, 17):
            for blue in range(0, 256, 51):
                assert dsc.ycocg_to_rgb(*dsc.rgb_to_ycocg(red, green, blue)) == (red, green, blue)


def test_residual_size():
    assert [dsc.residual_size(value) for value in (0, -1, 1, -2, 2, 3, -4, 4, 127, -128, 128)] == \
        [0, 1, 2, 2, 3, 3, 3, 4, 8, 8, 9]


def test_decoder_matches_encoder():
    shapes = [(144, 16, 8), (96, 16, 8), (48, 16, 16), (98, 12, 12)]
    for width, height, slice_height in shapes:
        params = dsc.profile_params(width, height, slice_height)
        for kind in pictures.KINDS:
            rows = pictures.make_picture(kind, width, height, width + height)
            data, recon = dsc.encode_picture(params, rows)
            assert len(data) == params.picture_bytes
            assert dsc.decode_picture(params, data) == recon, (width, height, kind)

    # Line storage rounded to eight bits
    params = dsc.profile_params(96, 16, 8)
    params.linebuf_depth = 8
    rows = pictures.make_picture("mixed", 96, 16, 4)
    data, recon = dsc.encode_picture(params, rows)
    assert dsc.decode_picture(params, data) == recon
    assert data != dsc.encode_picture(dsc.profile_params(96, 16, 8), rows)[0]

    # Depths past 9 store every component whole, as 9 does
    for depth in (10, 12, 15):
        params.linebuf_depth = depth
        assert dsc.encode_picture(params, rows)[0] == dsc.encode_picture(dsc.profile_params(96, 16, 8), rows)[0]


def test_coding_tools_in_use():
    params = dsc.profile_params(144, 16, 8)
    total = Counter()
    for kind, least_psnr in (("flat", 99), ("text", 50), ("edges", 99), ("gradient", 35), ("noise", 15),
                             ("mixed", 25)):
        rows = pictures.make_picture(kind, 144, 16, 5)
        data, recon, counts = coding_tools(params, rows)
        assert dsc.decode_picture(params, data) == recon
        assert psnr(rows, recon) >= least_psnr, kind
        total.update(counts)
    for tool in ("ich", "ich above", "midpoint", "forced midpoint", "flat", "bit save"):
        assert total[tool] > 0, tool


def test_decoder_sees_damage():
    params = dsc.profile_params(96, 16, 8)
    rows = pictures.make_picture("mixed", 96, 16, 9)
    data, recon = dsc.encode_picture(params, rows)
    damaged = bytearray(data)
    damaged[40] ^= 0x10
    try:
        assert dsc.decode_picture(params, bytes(damaged)) != recon
    except dsc.DscError:
        pass


def test_core_interfaces():
    params, words, groups = dsc.compress(48, 16, 16, pictures.make_picture("bars", 48, 16, 2))
    assert len(words) == params.picture_bytes // 8
    data, recon = dsc.encode_picture(params, pictures.make_picture("bars", 48, 16, 2))
    assert words[0] >> 56 == data[0] and words[0] & 0xFF == data[7]
    assert len(groups) == 16 * 16
    red, green, blue = recon[0][0]
    assert groups[0] >> 48 == (red << 16) | (green << 8) | blue


# ============================================================================
# Link
# ============================================================================

def _tables():
    in_table = [link.CODE_UNUSED] * 64
    out_table = [link.CODE_UNUSED] * 64
    for slot in range(0, 8):
        in_table[slot] = link.CODE_OWN
    for slot in range(8, 14):
        in_table[slot] = 0
    for slot in range(20, 24):
        out_table[slot] = 0
    return in_table, out_table


def test_parse_and_forward():
    in_table, out_table = _tables()
    source = link.LinkSource()
    serial = 0
    for number in range(6):
        contents = [None] * 64
        contents[0] = (0x1000 + number, 1 if number == 0 else 0)
        for slot in range(8, 14):
            contents[slot] = (serial, 1 if serial == 0 else 0)
            serial += 1
        source.idle(number % 3)
        if number == 3:
            first = source.partial_frame(0, contents, 20)
        else:
            first = source.frame(0, contents)
        if number == 2:
            source.corrupt_data_bit(first, 9, 3)
    frames, own, downstream = link.parse_link(source.words, [in_table, in_table], 8)
    assert [(frame.complete, frame.good) for frame in frames] == \
        [(True, True), (True, True), (True, False), (False, False), (True, True), (True, True)]
    assert [data for _, data, _ in own] == [0x1000, 0x1001, 0x1004, 0x1005]

    # Six incoming words a frame leave by four outgoing slots. The first frame after reset, the
    # failed frame and the cut frame carry none and drop the words still waiting.
    assert len(downstream) == 24
    outgoing, sent, left = link.forward(frames, downstream, [out_table, out_table], 8)
    assert len(outgoing) == 6 and left == 4
    assert [word.data for word in sent] == [6, 7, 8, 9, 24, 25, 26, 27, 28, 29, 30, 31]
    for index, frame in enumerate(outgoing):
        plain = link.frame_crc(frame[:64])
        assert frame[64] == (plain if index in (1, 4, 5) else plain ^ 0xFFFF)


def test_table_words():
    entries = list(range(16)) * 4
    words = link.table_words(entries)
    assert words[0] == 0x76543210 and words[1] == 0xFEDCBA98


# ============================================================================
# Rate model
# ============================================================================

def _params(**settings):
    values = dict(chunk_words=4, columns=2, drain_interval=0, line_cycles=400, active_lines=1,
                  blank_lines=4095, start_delay=10, buffer_words=100)
    values.update(settings)
    return [rate_model.StreamParams(**values)]


def _fields(value):
    return (value & 0xFFFF, (value >> 16) & 0xFFFF, (value >> 32) & 0xFFFF, (value >> 48) & 1, (value >> 49) & 1)


def test_arrivals_back_to_back():
    events = [(100 + index, 0, 1 if index == 0 else 0) for index in range(20)]
    engine = rate_model.run_engine(_params(), 1, events, 400)
    assert _fields(engine.entries[0]) == (12, 0xFFFF, 12, 0, 0)
    assert _fields(engine.entries[1]) == (8, 0xFFFF, 8, 0, 0)


def test_overflow_and_discarded_events():
    events = [(50, 0, 0)] + [(100 + 3 * index, 0, 1 if index == 0 else 0) for index in range(12)]
    engine = rate_model.run_engine(_params(columns=1, buffer_words=5), 1, events, 400)
    assert _fields(engine.entries[0]) == (5, 0xFFFF, 5, 0, 1)
    assert rate_model.flags_word(engine) == 0x0100


def test_drains_and_underflow():
    # Eight drains a line from two columns of four, five words in
    events = [(100 + 2 * index, 0, 1 if index == 0 else 0) for index in range(5)]
    engine = rate_model.run_engine(_params(drain_interval=20, start_delay=100), 1, events, 1000)
    assert _fields(engine.entries[0]) == (0, 0, 4, 0, 0)
    assert _fields(engine.entries[1]) == (0, 0, 1, 1, 0)
    assert rate_model.flags_word(engine) == 0x0001


def _restart_events(tail):
    # Two columns of one word a line. One drain leaves column 0, then arrivals hold the
    # drains back until a picture start lowers COLUMNS to 1.
    events = [(100, 0, 1)] + [(cycle, 0, 0) for cycle in range(101, 109)]
    events += [(cycle, 0, 0) for cycle in range(113, 131)] + [(131, 0, 1)]
    return events + [(cycle, 0, 0) for cycle in range(132, 132 + tail)]


def test_pending_drains_finish_the_old_line():
    first = _params(chunk_words=1, drain_interval=1, line_cycles=200)[0]
    second = _params(chunk_words=1, columns=1, line_cycles=200, start_delay=50)[0]
    engine = rate_model.run_engine([[first, second]], 1, _restart_events(0), 400)
    assert _fields(engine.entries[0]) == (14, 4, 14, 0, 0)
    assert _fields(engine.entries[1]) == (12, 12, 13, 0, 0)
    assert sorted(engine.touched) == [0, 1]
    assert [(item.pending, item.drain_column, item.line_done) for item in engine.restarts] == [(20, 1, False)]


def test_pending_drains_at_first_line_start():
    # The new picture's first line starts before the arrivals let a drain through
    first = _params(chunk_words=1, drain_interval=1, line_cycles=200)[0]
    second = _params(chunk_words=1, columns=1, line_cycles=200, start_delay=1)[0]
    engine = rate_model.run_engine([[first, second]], 1, _restart_events(9), 400)
    assert _fields(engine.entries[0]) == (22, 4, 23, 0, 0)
    assert _fields(engine.entries[1]) == (13, 0xFFFF, 13, 0, 0)
    assert rate_model.flags_word(engine) == 0


def test_timing_sensitivity_detected():
    # An arrival two cycles from the drain that empties the entry
    events = [(100, 0, 1), (129, 0, 0)]
    params = _params(columns=1, chunk_words=8, drain_interval=30, start_delay=1, line_cycles=400)
    expect_raise(ValueError, lambda: rate_model.phase_independent(params, 1, events, 600, 4, 8, 1))
    events = [(100, 0, 1), (110, 0, 0)]
    rate_model.phase_independent(params, 1, events, 600, 4, 8, 1)


# ============================================================================
# Raster
# ============================================================================

def _flow(arrival_ns, words=24, groups=48):
    times = [arrival_ns + 10.0 * index for index in range(words)]
    needs = [min(words, 1 + index // 2) for index in range(groups)]
    return raster.OwnPicture(times, [time + 30.0 for time in times], needs)


def test_raster_holds_and_keeps_up():
    timing = raster.PanelTiming(48, 4, 4, 4, 3, 1, 1, 1)
    assert timing.frame_ns(10.0) == 6 * 60 * 10.0
    pictures_in = [_flow(0.0), _flow(5000.0), _flow(10000.0)]
    result = raster.simulate(timing, 10.0, pictures_in, 0.0)
    assert result.underrun_margin_ns > 0
    assert min(result.hold_lines[1:]) >= 1
    assert result.rate_buffer_peak <= 24


def test_raster_underrun_seen():
    timing = raster.PanelTiming(48, 4, 4, 4, 3, 1, 1, 1)
    slow = raster.OwnPicture([2000.0 * index for index in range(24)], [2000.0 * index + 30 for index in range(24)],
                             [min(24, 1 + index // 2) for index in range(48)])
    result = raster.simulate(timing, 10.0, [slow], 0.0)
    assert result.underrun_margin_ns < 0


# ============================================================================
# Generated cases
# ============================================================================

def test_cases_up_to_date():
    committed = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        for name in sorted(gen_cases.CASES):
            for file_name in ("meta.hex", "regs.hex", "link_in.hex", "pixels.hex", "forward.hex", "rm.hex", "writes.hex"):
                fresh = os.path.join(scratch, name, file_name)
                kept = os.path.join(committed, name, file_name)
                if file_name == "writes.hex" and not os.path.exists(fresh):
                    assert not os.path.exists(kept), kept + " is not generated"
                    continue
                assert os.path.exists(kept), kept + " is missing"
                assert filecmp.cmp(fresh, kept, shallow=False), kept + " differs from the generator"


def scale_trace(params, data, wrap):
    """Decoded rows and the peak scale, with the decoder's scale taken modulo wrap."""
    offset = dsc._SliceCoder.fullness_offset
    peak = [0]

    def traced(coder, v_pos, group_count):
        scale, bpg_offset = offset(coder, v_pos, group_count)
        if coder.encoder:
            return scale, bpg_offset
        peak[0] = max(peak[0], scale)
        return (scale % wrap if wrap else scale), bpg_offset

    dsc._SliceCoder.fullness_offset = traced
    try:
        rows = dsc.decode_picture(params, data)
    except dsc.DscError:
        rows = None
    finally:
        dsc._SliceCoder.fullness_offset = offset
    return rows, peak[0]


def test_scale_cases_pass_63():
    # A decoder whose scale wraps at 64, or at 128 where the peak reaches it, must get every
    # picture wrong or stop
    for name in gen_cases.SCALE_CASES:
        spec = gen_cases.CASES[name](4)
        params = gen_cases.case_params(spec)
        for rows in spec.pictures:
            data, recon = dsc.encode_picture(params, rows)
            decoded, peak = scale_trace(params, data, 0)
            assert decoded == recon and peak >= 64, (name, peak)
            for wrap in (64, 128):
                if peak >= wrap:
                    assert scale_trace(params, data, wrap)[0] != recon, (name, wrap)


# ============================================================================
# Runner without pytest
# ============================================================================

def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS " + name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
