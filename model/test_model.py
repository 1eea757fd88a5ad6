#!/usr/bin/env python3
# ============================================================================
# test_model.py : tests of the reference model and its checks
# ============================================================================
import os
import random
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsu_model as model
from tsu_model import T8, T16, T32, CHB


def word_data(line_words, index):
    return line_words[index] & ((1 << 64) - 1)


def tile_smem(src_tile, byte_of):
    smem = model.SharedMemory()
    data = [byte_of(row, column) for row in range(64) for column in range(32)]
    smem.write_bytes(2048 * src_tile, data)
    return smem


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------
def test_smem_code_figures():
    assert model.smem_encode(0x00000001) == (0x07 << 32) | 0x00000001
    assert model.smem_encode(0x00000003) == (0x0C << 32) | 0x00000003
    assert model.smem_encode(0x80000000) == (0x62 << 32) | 0x80000000
    assert model.smem_encode(0) == 0


def test_smem_decode():
    word = model.smem_encode(0x12345678)
    assert model.smem_decode(word) == (0x12345678, "ok")
    assert model.smem_decode(word ^ (1 << 9)) == (0x12345678, "corrected")
    assert model.smem_decode(word ^ (1 << 35)) == (0x12345678, "corrected")
    data, status = model.smem_decode(word ^ 0x3)
    assert status == "uncorrectable"
    assert data == 0x12345678 ^ 0x3


def test_fabric_code_figures():
    assert model.fabric_encode(1) == (0x07 << 64) | 1
    assert model.fabric_encode(1 << 55) == (0xE0 << 64) | (1 << 55)
    assert model.fabric_encode(1 << 56) == (0x1F << 64) | (1 << 56)
    assert model.fabric_encode(1 << 63) == (0x57 << 64) | (1 << 63)
    assert model.fabric_encode(1, poisoned=True) == (0xF8 << 64) | 1
    assert model.fabric_syndrome(model.fabric_encode(0xDEADBEEF, True)) == 0xFF
    assert model.fabric_syndrome(model.fabric_encode(0xDEADBEEF)) == 0


# ----------------------------------------------------------------------------
# Descriptors and conversion
# ----------------------------------------------------------------------------
def test_descriptor_fields():
    value = (2 | (0x5A << 8) | (0x41 << 16) | (0x123456789 << 32)
             | (0x0003 << 80))
    descriptor = model.Descriptor(value)
    assert descriptor.mode == T32
    assert descriptor.tag == 0x5A
    assert descriptor.src_tile == 0x41
    assert descriptor.dst_line == 0x123456789
    assert descriptor.dst_pitch == 3
    assert not descriptor.malformed
    assert descriptor.line_address(15) == 0x123456789 + 45
    wrap = model.Descriptor.build(T8, 0, 0, 0x1FFFFFFFFF0, 0x10)
    assert wrap.line_address(1) == 0
    for bit in (2, 7, 23, 31, 73, 79, 96, 127):
        assert model.Descriptor(value | (1 << bit)).malformed, bit


def test_t8_rows():
    smem = tile_smem(3, lambda row, column: row)
    unit = model.Unit(smem)
    value = model.Descriptor.build(T8, 0x11, 3, 0x1000, 2).value
    transfers, done = unit.run(value)
    assert done == (0x11, False)
    assert [address for address, _ in transfers] == [0x1000 + 2 * line
                                                     for line in range(16)]
    lines, _, _ = model.convert_tile(T8, 3, smem)
    assert word_data(lines[0], 0) == 0x0706050403020100
    assert word_data(lines[0], 7) == 0x3F3E3D3C3B3A3938
    assert word_data(lines[0], 8) == 0x0706050403020100
    assert word_data(lines[9], 15) == 0x3F3E3D3C3B3A3938
    assert lines[0][0] >> 64 == model._check_bits(0x0706050403020100,
                                                  model.FABRIC_COLUMNS)


def test_t8_spot_bytes():
    smem = tile_smem(0, lambda row, column: (7 * row + 3 * column) & 0xFF)
    lines, _, _ = model.convert_tile(T8, 0, smem)
    line_bytes = [(word_data(lines[2], index // 8) >> (8 * (index % 8)))
                  & 0xFF for index in range(128)]
    assert line_bytes[64 + 3] == 0x24
    assert line_bytes[0] == 0x0C
    assert line_bytes[127] == 0xC8


def test_t16_t32_columns():
    smem = tile_smem(1, lambda row, column: column)
    lines, _, _ = model.convert_tile(T16, 1, smem)
    assert word_data(lines[3], 0) == 0x0706070607060706
    assert word_data(lines[3], 15) == 0x0706070607060706
    lines, _, _ = model.convert_tile(T32, 1, smem)
    assert word_data(lines[2], 0) == 0x0706050407060504
    assert word_data(lines[15], 9) == 0x1F1E1D1C1F1E1D1C


def test_chb_rows():
    smem = tile_smem(127, lambda row, column: row)
    lines, _, _ = model.convert_tile(CHB, 127, smem)
    assert word_data(lines[0], 5) == 0x0505050505050505
    assert word_data(lines[4], 5) == 0x0505050505050505
    assert word_data(lines[15], 15) == 0x3F3F3F3F3F3F3F3F
    smem = tile_smem(127, lambda row, column: column)
    lines, _, _ = model.convert_tile(CHB, 127, smem)
    assert word_data(lines[8], 3) == 0x1716151413121110


def test_uncorrectable_poisons_its_words():
    smem = tile_smem(5, lambda row, column: row ^ column)
    smem.flip(0, 16 * 5, (4, 20))
    unit = model.Unit(smem)
    transfers, done = unit.run(model.Descriptor.build(T8, 9, 5, 0, 1).value)
    assert done == (9, True)
    poisoned = []
    for line, (_, data) in enumerate(transfers):
        for index in range(16):
            word = (data >> (72 * index)) & ((1 << 72) - 1)
            if model.fabric_syndrome(word) == 0xFF:
                poisoned.append((line, index))
            else:
                assert model.fabric_syndrome(word) == 0
    assert poisoned == [(0, 0), (0, 8), (1, 0), (1, 8)]
    assert unit.counters["ECC_UNCORRECTABLE"] == 1


def test_corrected_word():
    smem = tile_smem(2, lambda row, column: 0xA5)
    smem.flip(13, 32 + 1, (17,))
    unit = model.Unit(smem)
    transfers, done = unit.run(model.Descriptor.build(CHB, 1, 2, 0, 1).value)
    assert done == (1, False)
    for _, data in transfers:
        for index in range(16):
            word = (data >> (72 * index)) & ((1 << 72) - 1)
            assert word & ((1 << 64) - 1) == 0xA5A5A5A5A5A5A5A5
    assert unit.counters["ECC_CORRECTED"] == 1
    assert unit.counters["ECC_UNCORRECTABLE"] == 0


def test_malformed_descriptor():
    unit = model.Unit(model.SharedMemory())
    value = model.Descriptor.build(T8, 0x77, 0, 0, 1).value | (1 << 100)
    transfers, done = unit.run(value)
    assert transfers == []
    assert done == (0x77, True)
    assert unit.counters["MALFORMED_COUNT"] == 1
    assert unit.counters["DONE_COUNT"] == 1


def test_command_line():
    folder = tempfile.mkdtemp()
    image = os.path.join(folder, "smem.hex")
    descriptors = os.path.join(folder, "desc.hex")
    output = os.path.join(folder, "lines.txt")
    with open(image, "w") as handle:
        handle.write("# bank address word\n0 10 %x\n"
                     % model.smem_encode(0x04030201))
    with open(descriptors, "w") as handle:
        handle.write("%032x\n%032x\n"
                     % (model.Descriptor.build(T8, 2, 1, 0x40, 1).value,
                        model.Descriptor.build(T8, 3, 1, 0, 1).value
                        | (1 << 5)))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                          "tsu_model.py")
    subprocess.run([sys.executable, script, "convert", "--smem", image,
                    "--desc", descriptors, "--out", output], check=True)
    with open(output) as handle:
        fields = [text.split() for text in handle]
    assert [entry[0] for entry in fields].count("line") == 16
    assert fields[0][1] == "00000000040"
    assert int(fields[0][2], 16) & 0xFF == 0x01
    assert (int(fields[0][2], 16) >> (72 * 8)) & 0xFF == 0x02
    assert int(fields[1][2], 16) & 0xFF == 0x03
    assert ["done", "02", "0"] in fields
    assert ["done", "03", "1"] in fields
    assert ["count", "MALFORMED_COUNT", "1"] in fields


# ----------------------------------------------------------------------------
# Staging maps
# ----------------------------------------------------------------------------
class ChbReadByBank(model.StagingMap):
    def read_quad(self, mode, rotation, bank):
        return (rotation + bank) % 16


class BankQPlusK(model.StagingMap):
    def location(self, mode, word):
        if mode == T8:
            q, k, x = word
            return (q + k) % 8, 2 * q + k // 4
        return super().location(mode, word)


class T32AddressWithoutPair(model.StagingMap):
    def location(self, mode, word):
        if mode == T32:
            q, k, x = word
            return (q + 2 * k + 2 * x) % 8, 4 * (q // 2) + x + k // 4
        return super().location(mode, word)


class T32BankSingleX(model.StagingMap):
    def location(self, mode, word):
        if mode == T32:
            q, k, x = word
            return (q + 2 * k + x) % 8, 4 * (q // 2) + 2 * x + k // 4
        return super().location(mode, word)


class T8GatherByteOrder(model.StagingMap):
    def gather(self, mode, sector):
        picks = super().gather(mode, sector)
        if mode != T8:
            return picks
        column = sector // 2
        return [(word, 2 * (i % 4) + column % 2)
                for i, (word, _) in enumerate(picks)]


def every_mode(check, staging):
    failures = []
    for mode in range(4):
        failures.extend(check(staging, mode))
    return failures


def test_rotation_reads():
    assert every_mode(model.check_rotation_reads, model.REAL_MAP) == []
    assert model.check_rotation_reads(ChbReadByBank(), CHB)


def test_rotation_banks():
    assert every_mode(model.check_rotation_banks, model.REAL_MAP) == []
    assert model.check_rotation_banks(BankQPlusK(), T8)


def test_half_cover():
    assert every_mode(model.check_half_cover, model.REAL_MAP) == []
    assert model.check_half_cover(T32AddressWithoutPair(), T32)


def test_sector_banks():
    assert every_mode(model.check_sector_banks, model.REAL_MAP) == []
    bad = T32BankSingleX()
    assert model.check_sector_banks(bad, T32)
    assert model.check_rotation_banks(bad, T32) == []
    assert model.check_half_cover(bad, T32) == []


def test_gather_matches_conversion():
    assert every_mode(model.check_gather, model.REAL_MAP) == []
    bad = T8GatherByteOrder()
    assert model.check_gather(bad, T8)
    assert model.check_sector_banks(bad, T8) == []


def test_all_map_checks():
    assert model.check_maps() == []


# ----------------------------------------------------------------------------
# Slice schedule
# ----------------------------------------------------------------------------
def test_schedule_back_to_back():
    for mode in range(4):
        for phase in range(4):
            result = model.SliceSchedule([mode] * 6, slot_phase=phase).run()
            assert result.failures == [], (mode, phase, result.failures)
            periods = [later - earlier for earlier, later
                       in zip(result.tile_starts, result.tile_starts[1:])]
            assert periods[2:] == [64] * 3, (mode, phase, periods)
            last_write = 60 + 3 + model.WRITE_LATENCY + 1
            assert 1 <= result.gather_starts[0] - last_write <= 4


def test_schedule_pause_every_cycle():
    for mode in range(4):
        for phase in range(4):
            failures, lines = model.pause_sweep([mode] * 3, slot_phase=phase,
                                                lengths=(1, 6, 40))
            assert failures == [], (mode, phase, failures[:3])
            assert lines <= model.UNSTARTED_LINES


def test_schedule_mixed_modes():
    for first in range(4):
        for refill in range(4):
            modes = [first, (first + 1) % 4, refill]
            failures, _ = model.pause_sweep(modes, slot_phase=3,
                                            lengths=(6, 40))
            assert failures == [], (modes, failures[:3])


def test_schedule_pause_rule_that_stops():
    for mode in range(4):
        failures, _ = model.pause_sweep([mode] * 3, lengths=(1, 6, 40),
                                        pause_rule="stop", first_failure=True)
        assert any("overwrites" in text for text in failures), mode


def test_schedule_start_rule_one_line_more():
    failures, _ = model.pause_sweep([T8] * 3, lengths=(1, 6, 40),
                                    unstarted_lines=4, first_failure=True)
    assert any("overwrites" in text for text in failures)


def test_schedule_bank_ports():
    result = model.SliceSchedule([T8] * 3, staging=BankQPlusK()).run()
    assert any("written twice" in text or "words in one slot" in text
               for text in result.failures)
    result = model.SliceSchedule([T32] * 3, staging=T32BankSingleX()).run()
    assert any("read at two addresses" in text for text in result.failures)


def test_schedule_gather_after_writes():
    result = model.SliceSchedule([T8] * 3).run()
    assert result.failures == []
    result = model.SliceSchedule([T8] * 3, gather_lead=2).run()
    assert any("before its write" in text for text in result.failures)


def test_schedule_write_latency_window():
    for latency in (11, 14):
        for phase in range(4):
            failures, _ = model.pause_sweep([T8] * 3, slot_phase=phase,
                                            lengths=(1, 6, 40),
                                            write_latency=latency)
            assert failures == [], (latency, phase, failures[:3])
        assert model.start_periods([T8] * 8, write_latency=latency)[3:] \
            == [64] * 4
    failures, _ = model.pause_sweep([T8] * 3, slot_phase=0,
                                    lengths=(1, 6, 40), write_latency=10,
                                    first_failure=True)
    assert failures
    assert max(model.start_periods([T8] * 8, write_latency=15)[3:]) > 64


# ----------------------------------------------------------------------------
# Retries under periodic refusals
# ----------------------------------------------------------------------------
RETRY_JOBS   = 3
OLD_FAILURES = [37, 62, 74, 93, 111, 124, 148, 155]


def test_retry_sequences():
    # 2^31 - 1 is prime, so a return to all ones after it is maximal length
    ones = model.SEQUENCE_ONES
    for taps in (model.STEP_TAPS, model.HOLD_TAPS):
        assert model.lfsr_jump(ones, taps, model.SEQUENCE_LENGTH) == ones
        state = ones
        for _ in range(1000):
            state = model.lfsr_step(state, taps)
        assert model.lfsr_jump(ones, taps, 1000) == state

    # Step points from release, q all ones in release cycle 2
    schedule = model.RetrySchedule(64, 64, 20000)
    state = ones
    points = []
    for cycle in range(2, 64 + 4 * 20000):
        if cycle >= 60 and state & 0x1F == 0x10:
            points.append(cycle - 64 + 4)
        state = model.lfsr_step(state, model.STEP_TAPS)
    assert schedule.steps[:len(points)] == points

    # Spacing and density of step points and hold slots
    gaps = [b - a for a, b in zip(schedule.steps, schedule.steps[1:])]
    assert min(gaps) >= 5
    assert 2300 < len(schedule.steps) < 2700
    holds = sorted(schedule.holds)
    assert min(b - a for a, b in zip(holds, holds[1:])) >= 5
    assert 500 < len(holds) < 750


def test_retry_walk():
    # 12 cycles apart, 16 across a held slot, 20 behind a held repair
    schedule = model.RetrySchedule(64, 64, 4000, steps=False)
    requests = model.retry_walk(schedule, 1)
    assert requests[:3] == [1, 17, 29]
    gaps = {b - a for a, b in zip(requests, requests[1:])}
    assert gaps == {12, 16}
    for a, b in zip(requests, requests[1:]):
        assert (b - a == 16) == ((a // 4 + 3) in schedule.holds)
    requests = model.retry_walk(schedule, 1, repairs=True)
    gaps = {b - a for a, b in zip(requests, requests[1:])}
    assert {12, 16} <= gaps <= {12, 16, 20}

    # A step moves the request one cycle earlier, or from the first cycle
    # to the last, and a step inside a repair rotation can skip the group
    schedule = model.RetrySchedule(64, 64, 4000, holds=False)
    requests = model.retry_walk(schedule, 1)
    assert None in requests
    gaps = {b - a for a, b in zip(requests, requests[1:])
            if a is not None and b is not None}
    assert {11, 12, 15} <= gaps <= {10, 11, 12, 14, 15}


# Adaptive game, new schedule. Its adversary picks, slot by slot, whether
# other rotations leave repairs and whether a free step point steps, which
# is stronger than any refusal pattern with a fixed period. From 4 starts
# and 20,000 slots it holds every period of 2 to 23 and 25 to 28, and is
# defeated at 24 and at every period of 29 to 60. The defeat is a limit of
# this argument, not a hang, and the pattern walk below covers the periods.
RETRY_HELD     = 23
RETRY_DEFEATED = 29
RETRY_SAMPLED  = 60


def test_retry_periods():
    periods = list(range(2, RETRY_SAMPLED + 1))
    summary, _ = model.retry_failures(periods, model.retry_starts(4),
                                      model.RETRY_HORIZON, jobs=RETRY_JOBS)
    failing = [period for period in periods if summary[period][1]]
    assert failing == [24] + list(range(RETRY_DEFEATED, RETRY_SAMPLED + 1)), \
        failing
    assert min(failing) == RETRY_HELD + 1


def test_retry_old_schedule():
    summary, _ = model.retry_failures(list(range(2, 31)),
                                      model.retry_starts(16), 5000, old=True)
    assert all(not summary[period][1] for period in range(2, 31))
    assert max(summary[period][0] for period in range(2, 31)) <= 5000
    summary, _ = model.retry_failures(list(range(32, 161)),
                                      model.retry_starts(4), 30000, old=True,
                                      jobs=RETRY_JOBS)
    assert [period for period in range(32, 161)
            if summary[period][1]] == OLD_FAILURES


def test_retry_period_of_the_window():
    summary, _ = model.retry_failures([model.OFFSET_WINDOW],
                                      model.retry_starts(4), 10000, old=True)
    failures = summary[model.OFFSET_WINDOW][1]
    assert len(failures) == 4 and all(repeated for _, _, repeated in failures)


def test_retry_period_of_the_hold():
    summary, _ = model.retry_failures([model.REPAIR_HOLD],
                                      model.retry_starts(4), 10000, old=True)
    failures = summary[model.REPAIR_HOLD][1]
    assert len(failures) == 4 and all(repeated for _, _, repeated in failures)


def test_retry_without_hold():
    schedule = model.RetrySchedule(64, 64, 5000, holds=False)
    results, _ = model._retry_game([3, 12], schedule)
    assert not results[3][1] and results[12][1]


def test_retry_without_offset_step():
    schedule = model.RetrySchedule(64, 64, 5000, steps=False)
    results, _ = model._retry_game([3, 4], schedule)
    assert not results[3][1] and results[4][1]


# ----------------------------------------------------------------------------
# Pattern walk
# ----------------------------------------------------------------------------
# Bank 30 is granted only in cycles of one residue, or refused in a set of
# residues, and each slice is given one tile (two for the named periods, so
# that a refill waits for its half). Wait bounds are the longest waits seen
# in these runs, rounded up. Longer sweeps go to the retry command.
WALK_SWEPT  = 150
WALK_NAMED  = [31, 37, 62, 74, 93, 111, 124, 148]
WALK_SPARSE = [257, 400, 600]


def walk_failures(patterns, starts, tiles=1, old=False):
    summary, _ = model.walk_sweep(patterns, starts, tiles, old=old,
                                  jobs=RETRY_JOBS)
    failing = [(pattern.describe(), failures[0][:2])
               for pattern, _, _, failures in summary if failures]
    return failing, max(longest for _, longest, _, _ in summary), summary


def single_residues(periods, count=None, seed=1):
    generator = random.Random(seed)
    patterns = []
    for period in periods:
        residues = range(period)
        if count and period > count:
            residues = sorted(generator.sample(range(period), count))
        patterns.extend(model.RefusalPattern(period, [residue])
                        for residue in residues)
    return patterns


def test_walk_schedule():
    # Step points and hold slots agree with the register stepped one shift
    # at a time
    schedule = model.RetrySchedule(64, 64, 20000)
    points = model.walk_step_points(64, 4 * 20000)
    assert [point + 4 for point in points if point >= -4][:2000] == \
        schedule.steps[:2000]
    assert model.walk_hold_slots(64, 20000) == schedule.holds
    old = model.RetrySchedule(64, 64, 2000, old=True)
    assert model.walk_hold_slots(64, 2000, old=True) == old.holds
    assert [point + 4 for point in model.walk_step_points(64, 8000, old=True)
            if point >= -4][:100] == old.steps[:100]


def test_walk_requests():
    # Nothing granted: three words a slice stay missing, no two slices ask
    # for the bank in one cycle, and it is asked for in nearly every cycle
    start = model.walk_starts(1)[0]
    result = model.pattern_walk(model.RefusalPattern(7, []), start,
                                limit=20000, trace=True)
    assert result.outstanding == 64 and result.granted == 0
    assert len(result.ungranted) == 12 and result.queue == 3
    requests = [cycle for word in result.ungranted for cycle in word[4]]
    assert len(set(requests)) == len(requests) > 18000
    gaps = set()
    for word in result.ungranted:
        gaps |= {b - a for a, b in zip(word[4], word[4][1:])}
    assert {11, 12, 15, 16} <= gaps and min(gaps) >= 9
    assert result.steps > 500 and result.holds > 100


def test_walk_periods():
    patterns = single_residues(range(2, WALK_SWEPT + 1))
    failing, longest, _ = walk_failures(patterns, model.walk_starts(2))
    assert failing == [], failing[:4]
    assert longest <= 23000, longest


def test_walk_named_periods():
    patterns = single_residues(WALK_NAMED)
    failing, longest, _ = walk_failures(patterns, model.walk_starts(2),
                                        tiles=2)
    assert failing == [], failing[:4]
    assert longest <= 20000, longest
    patterns = single_residues(WALK_SPARSE, 64)
    failing, longest, _ = walk_failures(patterns, model.walk_starts(2))
    assert failing == [], failing[:4]
    assert longest <= 65000, longest


def test_walk_large_periods():
    patterns = single_residues([4096], 6) + single_residues([65536], 3)
    failing, _, summary = walk_failures(patterns, model.walk_starts(1))
    assert failing == [], failing
    longest = {}
    for pattern, wait, _, _ in summary:
        longest[pattern.period] = max(longest.get(pattern.period, 0), wait)
    assert longest[4096] <= 440000 and longest[65536] <= 4300000, longest


def test_walk_window_patterns():
    patterns = [model.window_pattern(remainder) for remainder in range(4)]
    assert [len(pattern.granted) for pattern in patterns] == [23, 23, 23, 24]
    failing, longest, _ = walk_failures(patterns, model.walk_starts(4))
    assert failing == [] and longest <= 110, (failing, longest)
    _, _, summary = walk_failures(patterns, model.walk_starts(4), old=True)
    assert [len(failures) for _, _, _, failures in summary] == [4, 4, 0, 0]


def test_walk_old_schedule():
    patterns = single_residues([model.OFFSET_WINDOW, model.REPAIR_HOLD])
    _, _, summary = walk_failures(patterns, model.walk_starts(2), old=True)
    failing = {}
    for pattern, _, _, failures in summary:
        failing[pattern.period] = failing.get(pattern.period, 0) \
            + len(failures)
    assert failing == {31: 62, 37: 65}, failing


# ----------------------------------------------------------------------------
# Repair rotations
# ----------------------------------------------------------------------------
REFUSAL_CASES = (
    [(0, 15, 0, 3)],
    [(0, 15, 3, 7), (0, 15, 1, 0)],
    [(1, 7, 2, 5), (1, 7, 2, 5)],
    [(2, 0, group, bank) for group in range(4) for bank in range(8)],
    [(0, rotation, group, bank) for rotation in range(16)
     for group in range(4) for bank in range(8)
     if (rotation + group + bank) % 5 == 0],
)


def repair_run(mode, refusals, seed, bad=None, **options):
    generator = random.Random(seed)
    data = [model.random_tile(generator, bad_words=3) for _ in range(4)]
    if bad is not None:
        data[0] = (data[0][0], bad)
    schedule = model.SliceSchedule([mode] * 4, refusals=refusals,
                                   tiles_data=data, **options)
    result = schedule.run()
    return result, result.failures + model.check_schedule_data(schedule,
                                                               result)


def test_repair_rotation():
    for mode in range(4):
        for case, refusals in enumerate(REFUSAL_CASES):
            result, failures = repair_run(mode, refusals, case)
            assert failures == [], (mode, case, failures[:3])
            for _, _, _, _, per_bank in result.slot_writes:
                assert max(per_bank.values(), default=0) <= 2
            repairs = [entry for entry in result.slot_writes if entry[3]]
            assert repairs, (mode, case)


def test_repair_with_pauses():
    for refusals in REFUSAL_CASES[:2]:
        failures, _ = model.pause_sweep([T8] * 3, refusals=refusals,
                                        lengths=(6, 40))
        assert failures == [], failures[:3]


def test_repair_without_masking():
    _, failures = repair_run(T8, [(0, 5, 1, 3)], 7, repair_masking=False)
    assert any("wrong bytes" in text for text in failures)


def test_poison_bulk_clear():
    late_lines = {(5, 7)}
    _, failures = repair_run(T16, [], 11, bad=late_lines)
    assert failures == []
    _, failures = repair_run(T16, [], 11, bad=late_lines, poison_clear="bulk")
    assert any("poison" in text for text in failures)


def test_poison_fully_refused_word():
    refusals = [(2, 0, group, 0) for group in range(4)]
    stale = {(0, 0)}
    _, failures = repair_run(T8, refusals, 3, bad=stale)
    assert failures == []
    _, failures = repair_run(T8, refusals, 3, bad=stale,
                             poison_clear="written_only")
    assert any("poison" in text for text in failures)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        begin = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %-40s %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %-40s %5.1f s" % (name, time.time() - begin))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
