#!/usr/bin/env python3
# ============================================================================
# tsu_model.py : reference model, staging maps and slice schedule
# ============================================================================
import argparse
import bisect
import functools
import math
import random
import sys

MODES = ("T8", "T16", "T32", "CHB")
T8, T16, T32, CHB = range(4)

ROWS = 64
ROW_BYTES = 32
TILE_BYTES = 2048
LINES = 16
LINE_BYTES = 128
SECTOR_BYTES = 32
SECTORS = 64
ROTATIONS = 16
STAGING_BANKS = 8
HALF_WORDS = 32
SMEM_BANKS = 32
SMEM_WORDS = 2048
ADDRESS_MASK = (1 << 41) - 1


# ----------------------------------------------------------------------------
# Hsiao codes
# ----------------------------------------------------------------------------
def _weight(value):
    return bin(value).count("1")


SMEM_COLUMNS = [v for v in range(128) if _weight(v) == 3][:32]
FABRIC_COLUMNS = ([v for v in range(256) if _weight(v) == 3]
                  + [v for v in range(256) if _weight(v) == 5][:8])


def _check_bits(data, columns):
    check = 0
    for bit, column in enumerate(columns):
        if (data >> bit) & 1:
            check ^= column
    return check


def smem_encode(data):
    return (_check_bits(data, SMEM_COLUMNS) << 32) | (data & 0xFFFFFFFF)


def smem_decode(word):
    data = word & 0xFFFFFFFF
    syndrome = (word >> 32) ^ _check_bits(data, SMEM_COLUMNS)
    if syndrome == 0:
        return data, "ok"
    if syndrome in SMEM_COLUMNS:
        return data ^ (1 << SMEM_COLUMNS.index(syndrome)), "corrected"
    if _weight(syndrome) == 1:
        return data, "corrected"
    return data, "uncorrectable"


def fabric_encode(data, poisoned=False):
    check = _check_bits(data, FABRIC_COLUMNS)
    if poisoned:
        check ^= 0xFF
    return (check << 64) | (data & ((1 << 64) - 1))


def fabric_syndrome(word):
    data = word & ((1 << 64) - 1)
    return (word >> 64) ^ _check_bits(data, FABRIC_COLUMNS)


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------
RESERVED_MASK = ((0x3F << 2) | (0x1FF << 23) | (0x7F << 73)
                 | (0xFFFFFFFF << 96))


class Descriptor:
    def __init__(self, value):
        self.value = value
        self.mode = value & 0x3
        self.tag = (value >> 8) & 0xFF
        self.src_tile = (value >> 16) & 0x7F
        self.dst_line = (value >> 32) & ADDRESS_MASK
        self.dst_pitch = (value >> 80) & 0xFFFF
        self.malformed = (value & RESERVED_MASK) != 0

    @staticmethod
    def build(mode, tag, src_tile, dst_line, dst_pitch):
        return Descriptor(mode | (tag << 8) | (src_tile << 16)
                          | (dst_line << 32) | (dst_pitch << 80))

    def line_address(self, line):
        return (self.dst_line + line * self.dst_pitch) & ADDRESS_MASK


# ----------------------------------------------------------------------------
# Shared memory
# ----------------------------------------------------------------------------
class SharedMemory:
    def __init__(self):
        self.words = {}

    def word(self, bank, address):
        return self.words.get((bank, address), 0)

    def set_word(self, bank, address, word):
        self.words[(bank, address)] = word & ((1 << 39) - 1)

    def write_bytes(self, byte_address, data):
        for offset, value in enumerate(data):
            location = byte_address + offset
            bank = (location // 4) % SMEM_BANKS
            address = location // 128
            lane = location % 4
            old, _ = smem_decode(self.word(bank, address))
            new = (old & ~(0xFF << (8 * lane))) | (value << (8 * lane))
            self.set_word(bank, address, smem_encode(new))

    def flip(self, bank, address, bits):
        word = self.word(bank, address)
        for bit in bits:
            word ^= 1 << bit
        self.set_word(bank, address, word)

    def load(self, path):
        with open(path) as handle:
            for text in handle:
                text = text.split("#")[0].split()
                if not text:
                    continue
                if len(text) != 3:
                    raise ValueError("bad image line: %s" % " ".join(text))
                bank, address, word = (int(field, 16) for field in text)
                if bank >= SMEM_BANKS or address >= SMEM_WORDS:
                    raise ValueError("word outside the memory: %s" % text)
                self.set_word(bank, address, word)


def tile_location(src_tile, row, column):
    return 8 * (row % 4) + column // 4, 16 * src_tile + row // 4


def read_tile(smem, src_tile):
    rows = [[0] * ROW_BYTES for _ in range(ROWS)]
    bad = set()
    counts = {"corrected": 0, "uncorrectable": 0}
    for row in range(ROWS):
        for column_word in range(8):
            bank, address = tile_location(src_tile, row, 4 * column_word)
            data, status = smem_decode(smem.word(bank, address))
            if status != "ok":
                counts[status] += 1
            if status == "uncorrectable":
                bad.add((bank, address))
            for lane in range(4):
                rows[row][4 * column_word + lane] = (data >> (8 * lane)) & 0xFF
    return rows, bad, counts


# ----------------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------------
def output_source(mode, index):
    if mode == T8:
        return index % 64, index // 64
    if mode == T16:
        element, rest = divmod(index, 128)
        return rest // 2, 2 * element + rest % 2
    if mode == T32:
        element, rest = divmod(index, 256)
        return rest // 4, 4 * element + rest % 4
    block, rest = divmod(index, 512)
    return rest // 8, 8 * block + rest % 8


def convert_bytes(mode, rows):
    output = [0] * TILE_BYTES
    for index in range(TILE_BYTES):
        row, column = output_source(mode, index)
        output[index] = rows[row][column]
    return output


def convert_tile(mode, src_tile, smem):
    rows, bad, counts = read_tile(smem, src_tile)
    output = convert_bytes(mode, rows)
    lines = []
    for line in range(LINES):
        words = []
        for word in range(16):
            base = LINE_BYTES * line + 8 * word
            data = 0
            poisoned = False
            for offset in range(8):
                data |= output[base + offset] << (8 * offset)
                row, column = output_source(mode, base + offset)
                if tile_location(src_tile, row, column) in bad:
                    poisoned = True
            words.append(fabric_encode(data, poisoned))
        lines.append(words)
    return lines, bool(bad), counts


def pack_line(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (72 * index)
    return value


class Unit:
    def __init__(self, smem):
        self.smem = smem
        self.counters = {"ECC_CORRECTED": 0, "ECC_UNCORRECTABLE": 0,
                         "DONE_COUNT": 0, "MALFORMED_COUNT": 0}

    def run(self, value):
        descriptor = Descriptor(value)
        self.counters["DONE_COUNT"] += 1
        if descriptor.malformed:
            self.counters["MALFORMED_COUNT"] += 1
            return [], (descriptor.tag, True)
        lines, error, counts = convert_tile(descriptor.mode,
                                            descriptor.src_tile, self.smem)
        self.counters["ECC_CORRECTED"] += counts["corrected"]
        self.counters["ECC_UNCORRECTABLE"] += counts["uncorrectable"]
        transfers = [(descriptor.line_address(line), pack_line(words))
                     for line, words in enumerate(lines)]
        return transfers, (descriptor.tag, error)


# ----------------------------------------------------------------------------
# Staging maps
# ----------------------------------------------------------------------------
# A word key is (q, k, x) in the transposing modes and (q, c, m) in CHB.
class StagingMap:

    def read_quad(self, mode, rotation, bank):
        if mode == CHB:
            return (rotation + bank // 2) % 16
        return (rotation + bank) % 16

    def word_bytes(self, mode, word):
        q, k, x = word
        if mode == T8:
            return [(4 * q + n % 4, 4 * k + 2 * x + n // 4) for n in range(8)]
        if mode == T16:
            return [(4 * q + n // 2, 4 * k + 2 * x + n % 2) for n in range(8)]
        if mode == T32:
            return [(4 * q + 2 * x + n // 4, 4 * k + n % 4) for n in range(8)]
        c, m = k, x
        return [(4 * q + m, 8 * c + n) for n in range(8)]

    def location(self, mode, word):
        q, k, x = word
        if mode in (T8, T16):
            return (q + 2 * k + x) % 8, 2 * q + k // 4
        if mode == T32:
            return (q + 2 * k + 2 * x) % 8, 4 * (q // 2) + 2 * x + k // 4
        c, m = k, x
        return (m + 2 * c + 2 * q) % 8, 2 * q + c % 2

    def rotation_words(self, mode, rotation):
        if mode == CHB:
            return [((rotation + c) % 16, c, m)
                    for c in range(4) for m in range(4)]
        return [((rotation + k) % 16, k, x) for k in range(8) for x in range(2)]

    def all_words(self, mode):
        words = []
        for rotation in range(ROTATIONS):
            words.extend(self.rotation_words(mode, rotation))
        return words

    def gather(self, mode, sector):
        picks = []
        for i in range(SECTOR_BYTES):
            if mode == T8:
                column, half = divmod(sector, 2)
                word = (8 * half + i // 4, column // 4, (column % 4) // 2)
                n = 4 * (column % 2) + i % 4
            elif mode == T16:
                element, part = divmod(sector, 4)
                word = (4 * part + i // 8, element // 2, element % 2)
                n = i % 8
            elif mode == T32:
                element, part = divmod(sector, 8)
                word = (2 * part + i // 16, element, (i // 8) % 2)
                n = i % 8
            else:
                block, part = divmod(sector, 16)
                word = (part, block, i // 8)
                n = i % 8
            picks.append((word, n))
        return picks


REAL_MAP = StagingMap()


# ----------------------------------------------------------------------------
# Map checks
# ----------------------------------------------------------------------------
def check_rotation_reads(staging, mode):
    failures = []
    for rotation in range(ROTATIONS):
        read = set()
        for bank in range(8):
            quad = staging.read_quad(mode, rotation, bank)
            for m in range(4):
                for lane in range(4):
                    read.add((4 * quad + m, 4 * bank + lane))
        held = []
        for word in staging.rotation_words(mode, rotation):
            held.extend(staging.word_bytes(mode, word))
        if sorted(held) != sorted(read):
            failures.append("%s rotation %d: words do not hold the bytes read"
                            % (MODES[mode], rotation))
    return failures


def check_rotation_banks(staging, mode):
    failures = []
    for rotation in range(ROTATIONS):
        count = [0] * STAGING_BANKS
        for word in staging.rotation_words(mode, rotation):
            count[staging.location(mode, word)[0]] += 1
        if count != [2] * STAGING_BANKS:
            failures.append("%s rotation %d: words per bank %s"
                            % (MODES[mode], rotation, count))
    return failures


def check_half_cover(staging, mode):
    failures = []
    seen = {}
    for word in staging.all_words(mode):
        bank, address = staging.location(mode, word)
        if not (0 <= address < HALF_WORDS):
            failures.append("%s word %s: address %d outside the half"
                            % (MODES[mode], word, address))
        if (bank, address) in seen:
            failures.append("%s words %s and %s share bank %d address %d"
                            % (MODES[mode], seen[(bank, address)], word,
                               bank, address))
        seen[(bank, address)] = word
    if len(seen) != STAGING_BANKS * HALF_WORDS:
        failures.append("%s: %d of %d staging words used"
                        % (MODES[mode], len(seen), STAGING_BANKS * HALF_WORDS))
    return failures


def check_sector_banks(staging, mode):
    failures = []
    for sector in range(SECTORS):
        used = {}
        for word, _ in staging.gather(mode, sector):
            bank, address = staging.location(mode, word)
            if used.get(bank, address) != address:
                failures.append("%s sector %d: bank %d read at %d and %d"
                                % (MODES[mode], sector, bank, used[bank],
                                   address))
                break
            used[bank] = address
    return failures


# Fill staging from a random tile through the map, then gather
def check_gather(staging, mode, seed=1):
    generator = random.Random(seed)
    rows = [[generator.randrange(256) for _ in range(ROW_BYTES)]
            for _ in range(ROWS)]
    banks = {}
    for word in staging.all_words(mode):
        banks[staging.location(mode, word)] = [
            rows[r][b] for r, b in staging.word_bytes(mode, word)]
    expected = convert_bytes(mode, rows)
    failures = []
    for sector in range(SECTORS):
        got = []
        for word, n in staging.gather(mode, sector):
            got.append(banks.get(staging.location(mode, word), [None] * 8)[n])
        if got != expected[SECTOR_BYTES * sector:SECTOR_BYTES * (sector + 1)]:
            failures.append("%s sector %d: gathered bytes differ from the "
                            "conversion" % (MODES[mode], sector))
    return failures


MAP_CHECKS = (check_rotation_reads, check_rotation_banks, check_half_cover,
              check_sector_banks, check_gather)


def check_maps(staging=REAL_MAP):
    failures = []
    for mode in range(4):
        for check in MAP_CHECKS:
            failures.extend(check(staging, mode))
    return failures


# ----------------------------------------------------------------------------
# Slice schedule
# ----------------------------------------------------------------------------
# Cycle numbers are slice cycles, and slice s owns bank group (s + t + 2) mod 4
# for a request that leaves its register in cycle t, with the group offset
# held at 0. An offset step only moves a rotation's words into its repair
# rotation, which the refusals below stand for. A rotation slot is four
# request cycles. Latencies follow the slice boundary timing and the latency
# table: for a request in cycle t the grant is in the slice's grant register
# at t+6 and the data in its input register at t+9, then syndrome t+10, deskew
# t+11, permutation t+12 and the two staging writes t+13 and t+14. So a
# rotation slot that starts in cycle S writes in S+3+WRITE_LATENCY and the
# cycle after. Within a bank the rotation's word with the lower key goes first.
#
# The gather reads the first sector of a tile no earlier than the cycle after
# the tile's last staging write, and then one sector a cycle. A line's first
# read may only fall in a cycle with cycle mod 4 equal to the slot phase, so
# that the line's fourth sector reaches the combiner in the slice's line slot.
# sec_pause is given as seen by the gather where it decides a line start. A
# paused gather starts no new line and finishes the line in progress.
#
# A refused word is known in the grant register six cycles after its request.
# The repair rotation takes the first slot boundary after the last refusal of
# its rotation is known, ahead of any further rotation, and requests only the
# refused words. The rotation's own writes skip the refused bytes.
#
# The refill of a half (tile n+2) may start once the gather of tile n has at
# most UNSTARTED_LINES lines not yet started, as seen in the cycle before.
# From the cycle after that start the gather of tile n ignores sec_pause.
# A refill write in the same cycle as the last read of that word counts as an
# overwrite. The macro model returns the old data then, but the check keeps
# the cycle as margin.
#
# A word's poison flop is written with the word's rotation, also when all its
# bytes were refused, and a repair ORs into it. The half is never cleared as
# a whole, because lines 12 to 15 of tile n are still read after its refill
# has started.
WRITE_LATENCY = 13
GRANT_LATENCY = 6
ALL_BYTES = tuple(range(8))
FULL_GRANT = frozenset((group, bank) for group in range(4)
                       for bank in range(8))
UNSTARTED_LINES = 3


class MapTables:
    def __init__(self, staging):
        self.sector_locations = {}
        self.sector_picks = {}
        self.rotation_plan = {}
        for mode in range(4):
            for sector in range(SECTORS):
                locations = []
                picks = []
                for word, n in staging.gather(mode, sector):
                    location = staging.location(mode, word)
                    if location not in locations:
                        locations.append(location)
                    picks.append((locations.index(location), n))
                self.sector_locations[(mode, sector)] = locations
                for half in range(2):
                    self.sector_locations[(mode, sector, half)] = [
                        (bank, address + HALF_WORDS * half)
                        for bank, address in locations]
                self.sector_picks[(mode, sector)] = picks
            for rotation in range(ROTATIONS):
                plan = []
                order = {}
                for word in sorted(staging.rotation_words(mode, rotation)):
                    bank, address = staging.location(mode, word)
                    position = order.get(bank, 0)
                    order[bank] = position + 1
                    plan.append((bank, address, position,
                                 staging.word_bytes(mode, word)))
                self.rotation_plan[(mode, rotation)] = plan


_TABLES = {}


def map_tables(staging):
    key = id(staging)
    if key not in _TABLES:
        _TABLES[key] = (staging, MapTables(staging))
    return _TABLES[key][1]


class ScheduleResult:
    def __init__(self):
        self.failures = []
        self.tile_starts = []
        self.gather_starts = []
        self.gather_ends = []
        self.slot_writes = []
        self.lines_in_pause = 0
        self.sectors = {}
        self.poison = {}
        self.cycles = 0


class SliceSchedule:
    def __init__(self, modes, pause=(), refusals=(), staging=REAL_MAP,
                 write_latency=WRITE_LATENCY, slot_phase=0, slice_index=0,
                 unstarted_lines=UNSTARTED_LINES, pause_rule="finish",
                 poison_clear="per_word", tiles_data=None,
                 same_cycle_read_old=False, repair_masking=True,
                 gather_lead=0, max_cycles=3000):
        self.modes = list(modes)
        self.pause = set(pause)
        self.refusals = {}
        for key in refusals:
            self.refusals[key] = self.refusals.get(key, 0) + 1
        self.refused_rotations = set(key[:2] for key in refusals)
        self.staging = staging
        self.tables = map_tables(staging)
        self.write_latency = write_latency
        self.slot_phase = slot_phase
        self.slice_index = slice_index
        self.unstarted_lines = unstarted_lines
        self.pause_rule = pause_rule
        self.poison_clear = poison_clear
        self.tiles_data = tiles_data
        self.same_cycle_read_old = same_cycle_read_old
        self.repair_masking = repair_masking
        self.gather_lead = gather_lead
        self.max_cycles = max_cycles

    def run(self):
        self.result = ScheduleResult()
        tiles = len(self.modes)
        self.tile_started = [None] * tiles
        self.last_write = [0] * tiles
        self.outstanding = [0] * tiles
        self.missing = {}
        self.pending_repairs = []
        self.write_events = {}
        self.write_cycle = {}
        self.first_write = {}
        self.last_read = {}
        self.memory = {}
        self.poison = {}
        self.lines_started = [0] * tiles
        self.gather_start = [None] * tiles
        self.gather_end = [None] * tiles

        next_tile = 0
        next_rotation = 0
        slot_end = 0
        gather_tile = 0
        gather_line = 0
        position = 0
        lines_in_pause = 0
        cycle = 0
        while cycle < self.max_cycles and gather_tile < tiles:

            # Read side
            if cycle >= slot_end:
                ready = [entry for entry in self.pending_repairs
                         if entry[0] < cycle]
                if ready:
                    entry = min(ready)
                    self.pending_repairs.remove(entry)
                    self._issue(cycle, entry[1], entry[2], True)
                    slot_end = cycle + 4
                elif next_tile < tiles and (next_rotation > 0
                                            or self._may_start(next_tile)):
                    if next_rotation == 0:
                        self._start(cycle, next_tile)
                    self._issue(cycle, next_tile, next_rotation, False)
                    next_rotation += 1
                    if next_rotation == ROTATIONS:
                        next_rotation = 0
                        next_tile += 1
                    slot_end = cycle + 4

            # Gather
            tile = gather_tile
            if position == 0:
                paused = cycle in self.pause
                refill = tile + 2
                exempt = (self.pause_rule == "finish" and refill < tiles
                          and self.tile_started[refill] is not None
                          and self.tile_started[refill] < cycle)
                ready = (tile < next_tile and self.outstanding[tile] == 0
                         and cycle + self.gather_lead > self.last_write[tile])
                if (ready and cycle % 4 == self.slot_phase
                        and (exempt or not paused)):
                    if paused:
                        lines_in_pause += 1
                        self.result.lines_in_pause = max(
                            self.result.lines_in_pause, lines_in_pause)
                    if gather_line == 0:
                        self.gather_start[tile] = cycle
                    self.lines_started[tile] += 1
                    position = 1
                elif not paused:
                    lines_in_pause = 0
            if position > 0:
                self._gather(cycle, tile, 4 * gather_line + position - 1)
                position += 1
                if position == 5:
                    position = 0
                    gather_line += 1
                    if gather_line == LINES:
                        self.gather_end[tile] = cycle
                        gather_tile += 1
                        gather_line = 0

            # Staging writes land after this cycle's reads
            self._write(cycle)
            cycle += 1

        result = self.result
        result.cycles = cycle
        if gather_tile < tiles:
            result.failures.append("schedule did not finish in %d cycles"
                                   % self.max_cycles)
        self._check_refill()
        result.gather_starts = self.gather_start
        result.gather_ends = self.gather_end
        return result

    def _may_start(self, tile):
        if tile < 2:
            return True
        return LINES - self.lines_started[tile - 2] <= self.unstarted_lines

    def _start(self, cycle, tile):
        self.tile_started[tile] = cycle
        self.result.tile_starts.append(cycle)
        if self.poison_clear == "bulk":
            for location in self.poison:
                if location[1] // HALF_WORDS == tile % 2:
                    self.poison[location] = False

    def _group(self, cycle):
        return (self.slice_index + cycle + 2) % 4

    def _issue(self, cycle, tile, rotation, repair):
        if not repair and (tile, rotation) not in self.refused_rotations:
            self._plan_writes(cycle, tile, rotation, repair, FULL_GRANT)
            return
        wanted = self.missing.get((tile, rotation)) if repair else None
        granted = set()
        refused = set()
        learned = 0
        for beat in range(4):
            group = self._group(cycle + beat)
            for bank in range(8):
                if wanted is not None and (group, bank) not in wanted:
                    continue
                key = (tile, rotation, group, bank)
                if self.refusals.get(key, 0) > 0:
                    self.refusals[key] -= 1
                    refused.add((group, bank))
                    learned = max(learned, cycle + beat + GRANT_LATENCY)
                else:
                    granted.add((group, bank))
        if repair:
            self.outstanding[tile] -= 1
            del self.missing[(tile, rotation)]
        if refused:
            self.missing[(tile, rotation)] = refused
            self.pending_repairs.append((learned, tile, rotation))
            self.outstanding[tile] += 1
        self._plan_writes(cycle, tile, rotation, repair, granted)

    def _plan_writes(self, cycle, tile, rotation, repair, granted):
        mode = self.modes[tile]
        first = cycle + 3 + self.write_latency
        offset = HALF_WORDS * (tile % 2)
        bad = self.tiles_data[tile][1] if self.tiles_data else ()
        complete = len(granted) == 32 and not bad
        per_bank = {}
        for bank, address, position, sources in \
                self.tables.rotation_plan[(mode, rotation)]:
            if complete and not repair:
                enabled = ALL_BYTES
                word_poison = False
            else:
                enabled = []
                word_poison = False
                for n, (row, column) in enumerate(sources):
                    if (row % 4, column // 4) in granted:
                        enabled.append(n)
                        word_poison = (word_poison
                                       or (row, column // 4) in bad)
                if not enabled:
                    # The poison flops of a word are written by its rotation
                    # even when every byte was refused, so that no mark of
                    # the tile before survives into the repair's OR.
                    if (not repair and self.tiles_data is not None
                            and self.poison_clear == "per_word"):
                        location = (bank, address + offset)
                        self.write_events.setdefault(
                            first + position, {})[("poison", bank)] = (
                                tile, location, sources, (), granted, False,
                                False)
                    continue
                if repair and not self.repair_masking:
                    enabled = ALL_BYTES
            per_bank[bank] = per_bank.get(bank, 0) + 1
            when = first + position
            location = (bank, address + offset)
            slot = self.write_events.setdefault(when, {})
            if bank in slot:
                self.result.failures.append("cycle %d: bank %d written twice"
                                            % (when, bank))
            slot[bank] = (tile, location, sources, enabled, granted,
                          word_poison, repair)
            self.write_cycle[(tile, location)] = when
            if (tile, location) not in self.first_write:
                self.first_write[(tile, location)] = when
            if when > self.last_write[tile]:
                self.last_write[tile] = when
        for bank, count in per_bank.items():
            if count > 2:
                self.result.failures.append(
                    "tile %d rotation %d: bank %d takes %d words in one slot"
                    % (tile, rotation, bank, count))
        self.result.slot_writes.append((cycle, tile, rotation, repair,
                                        per_bank))

    def _write(self, cycle):
        events = self.write_events.pop(cycle, None)
        if events is None or self.tiles_data is None:
            return
        for tile, location, sources, enabled, granted, word_poison, repair \
                in events.values():
            rows = self.tiles_data[tile][0]
            word = list(self.memory.get(location, [None] * 8))
            for n in enabled:
                row, column = sources[n]
                if (row % 4, column // 4) not in granted:
                    word[n] = None
                else:
                    word[n] = rows[row][column]
            self.memory[location] = word
            if repair or self.poison_clear == "bulk":
                word_poison = word_poison or self.poison.get(location, False)
            self.poison[location] = word_poison

    def _gather(self, cycle, tile, sector):
        mode = self.modes[tile]
        locations = self.tables.sector_locations[(mode, sector, tile % 2)]
        for location in locations:
            written = self.write_cycle.get((tile, location))
            if written is None or written >= cycle:
                self.result.failures.append(
                    "tile %d sector %d reads bank %d address %d before its "
                    "write" % (tile, sector, location[0], location[1]))
            self.last_read[(tile, location)] = cycle
        banks = [location[0] for location in locations]
        if len(set(banks)) != len(banks):
            self.result.failures.append("cycle %d: a bank read at two "
                                        "addresses" % cycle)
        if self.tiles_data is None:
            return
        gathered = []
        poisoned = [False] * 4
        for i, (index, n) in enumerate(self.tables.sector_picks[(mode,
                                                                  sector)]):
            location = locations[index]
            gathered.append(self.memory.get(location, [None] * 8)[n])
            poisoned[i // 8] = (poisoned[i // 8]
                                or self.poison.get(location, False))
        self.result.sectors[(tile, sector)] = gathered
        self.result.poison[(tile, sector)] = poisoned

    def _check_refill(self):
        for (tile, location), read in self.last_read.items():
            write = self.first_write.get((tile + 2, location))
            if write is None:
                continue
            if read > write or (read == write
                                and not self.same_cycle_read_old):
                self.result.failures.append(
                    "tile %d overwrites bank %d address %d in cycle %d, read "
                    "by tile %d in cycle %d" % (tile + 2, location[0],
                                                location[1], write, tile,
                                                read))


# Smallest gap from a last read to the refill's first write
def refill_margin(schedule):
    margin = None
    for (tile, location), read in schedule.last_read.items():
        write = schedule.first_write.get((tile + 2, location))
        if write is not None:
            gap = write - read
            margin = gap if margin is None else min(margin, gap)
    return margin


def tile_expectation(mode, rows, bad):
    output = convert_bytes(mode, rows)
    sectors = {}
    poison = {}
    for sector in range(SECTORS):
        base = SECTOR_BYTES * sector
        sectors[sector] = output[base:base + SECTOR_BYTES]
        marks = []
        for word in range(4):
            hit = False
            for offset in range(8):
                row, column = output_source(mode, base + 8 * word + offset)
                hit = hit or (row, column // 4) in bad
            marks.append(hit)
        poison[sector] = marks
    return sectors, poison


def check_schedule_data(schedule, result):
    failures = []
    for tile, mode in enumerate(schedule.modes):
        rows, bad = schedule.tiles_data[tile]
        sectors, poison = tile_expectation(mode, rows, bad)
        for sector in range(SECTORS):
            got = result.sectors.get((tile, sector))
            if got != sectors[sector]:
                failures.append("tile %d sector %d: wrong bytes"
                                % (tile, sector))
            elif result.poison.get((tile, sector)) != poison[sector]:
                failures.append("tile %d sector %d: poison %s, expected %s"
                                % (tile, sector,
                                   result.poison.get((tile, sector)),
                                   poison[sector]))
    return failures


def random_tile(generator, bad_words=0):
    rows = [[generator.randrange(256) for _ in range(ROW_BYTES)]
            for _ in range(ROWS)]
    bad = set()
    while len(bad) < bad_words:
        bad.add((generator.randrange(ROWS), generator.randrange(8)))
    return rows, bad


# ----------------------------------------------------------------------------
# Schedule sweeps
# ----------------------------------------------------------------------------
PAUSE_LENGTHS = (1, 3, 6, 13, 40)


# One pause from every cycle of the gather of tile 0
def pause_sweep(modes, lengths=PAUSE_LENGTHS, first_failure=False, **options):
    base = SliceSchedule(modes, **options).run()
    failures = ["no pause: " + text for text in base.failures]
    if base.gather_ends[0] is None:
        return failures, base.lines_in_pause
    worst_lines = base.lines_in_pause
    for start in range(base.gather_starts[0] - 4, base.gather_ends[0] + 1):
        for length in lengths:
            pause = range(start, start + length)
            result = SliceSchedule(modes, pause=pause, **options).run()
            worst_lines = max(worst_lines, result.lines_in_pause)
            for text in result.failures:
                failures.append("pause %d+%d: %s" % (start, length, text))
            if failures and first_failure:
                return failures, worst_lines
    return failures, worst_lines


def start_periods(modes, **options):
    starts = SliceSchedule(modes, **options).run().tile_starts
    return [later - earlier for earlier, later in zip(starts, starts[1:])]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def command_convert(arguments):
    smem = SharedMemory()
    if arguments.smem:
        smem.load(arguments.smem)
    unit = Unit(smem)
    output = open(arguments.out, "w") if arguments.out else sys.stdout
    with open(arguments.desc) as handle:
        for text in handle:
            text = text.split("#")[0].strip()
            if not text:
                continue
            transfers, (tag, error) = unit.run(int(text, 16))
            for address, data in transfers:
                output.write("line %011x %0288x\n" % (address, data))
            output.write("done %02x %d\n" % (tag, int(error)))
    for name, value in unit.counters.items():
        output.write("count %s %d\n" % (name, value))
    if output is not sys.stdout:
        output.close()
    return 0


def command_check(arguments):
    failures = check_maps()
    for text in failures:
        print("map: " + text)
    print("map checks: %d failures" % len(failures))
    total = len(failures)

    # Same mode throughout, or every order of three modes with --full
    if arguments.full:
        sequences = [[first, second, third] for first in range(4)
                     for second in range(4) for third in range(4)]
        lengths = (1, 2, 3, 5, 8, 13, 40)
    else:
        sequences = [[mode] * 3 for mode in range(4)]
        lengths = (1, 6, 13, 40)
    for modes in sequences:
        name = "-".join(MODES[mode] for mode in modes)
        for phase in range(4):
            options = dict(slot_phase=phase, write_latency=arguments.latency)
            found, lines = pause_sweep(modes, lengths=lengths, **options)
            schedule = SliceSchedule(modes, **options)
            schedule.run()
            periods = start_periods([modes[0]] * 8, **options)
            for text in found[:5]:
                print("schedule %s phase %d: %s" % (name, phase, text))
            print("schedule %s phase %d: %d failures, %d lines at most in "
                  "a pause, refill margin %s cycles, tile periods %s"
                  % (name, phase, len(found), lines,
                     refill_margin(schedule), periods[2:]))
            total += len(found)
            if max(periods[2:]) > 64:
                print("schedule %s phase %d: tiles start %d cycles apart, "
                      "below full rate" % (name, phase, max(periods[2:])))
                total += 1
    print("schedule checks: %d failures" % (total - len(failures)))
    return 1 if total else 0


# ----------------------------------------------------------------------------
# Retries under periodic refusals
# ----------------------------------------------------------------------------
# One word whose bank is granted only in cycles of one residue modulo a
# period, followed from its own rotation in slot 0 through its repairs.
# Cycles count from the first cycle of slot 0, which is cycle_position cycles
# after release in the top's count, and h has made slot_position shifts in
# slot 0. meet is the beat in which the slice meets the word's group, and
# each offset step moves it one beat earlier.
#
# Other words and slices are refused as an adversary chooses. A step point
# whose window holds no refusal of this word steps the offset or not, and a
# rotation of another word leaves a repair or not, so the word's repair can
# queue behind earlier repairs that a hold delayed. The step points and the
# hold slots are fixed by q and h, whose periods are too long to close the
# game, so each start is followed to a horizon with the branches merged.
# The adversary may choose afresh at every slot, which no refusal pattern of
# fixed period can do, so a word it keeps refused may still be granted under
# every periodic pattern. The pattern walk below follows those exactly.
STEP_TAPS       = (30, 27)
STEP_PATTERN    = (0x1F, 0x10)
STEP_RELEASE    = 2
HOLD_TAPS       = (30, 24)
HOLD_PATTERN    = (0x1F, 0x10)
SEQUENCE_ONES   = (1 << 31) - 1
SEQUENCE_LENGTH = (1 << 31) - 1
STEP_DELAY      = 8
REPAIR_DISTANCE = 3
OFFSET_WINDOW   = 31
REPAIR_HOLD     = 37
RETRY_STARTS    = 4
RETRY_HORIZON   = 20000


def lfsr_step(state, taps):
    feedback = ((state >> taps[0]) ^ (state >> taps[1])) & 1
    return ((state << 1) & SEQUENCE_ONES) | feedback


def _lfsr_apply(images, state):
    value = 0
    bit = 0
    while state:
        if state & 1:
            value ^= images[bit]
        state >>= 1
        bit += 1
    return value


def lfsr_jump(state, taps, count):
    """State after count shifts, by squaring the one-shift map"""
    images = [lfsr_step(1 << bit, taps) for bit in range(31)]
    count %= SEQUENCE_LENGTH
    while count:
        if count & 1:
            state = _lfsr_apply(images, state)
        images = [_lfsr_apply(images, image) for image in images]
        count >>= 1
    return state


class RetrySchedule:
    """Step cycles and hold slots of one start, to a horizon in slots. The
    old schedule steps after fixed 31-cycle windows and holds in every 37th
    slot."""

    def __init__(self, cycle_position, slot_position, slots, old=False,
                 steps=True, holds=True):
        self.cycle_position = cycle_position
        self.slot_position = slot_position
        self.slots = slots
        self.old = old
        cycles = 4 * slots + 4 * STEP_DELAY

        # Step cycles p + 4 of the step points p from cycle -4 on
        self.steps = []
        if old:
            for point in range(-4, cycles):
                if (cycle_position + point) % OFFSET_WINDOW == OFFSET_WINDOW - 1:
                    self.steps.append(point + 4)
        else:
            state = lfsr_jump(SEQUENCE_ONES, STEP_TAPS,
                              cycle_position - 4 - STEP_RELEASE)
            for point in range(-4, cycles):
                if state & STEP_PATTERN[0] == STEP_PATTERN[1]:
                    self.steps.append(point + 4)
                state = lfsr_step(state, STEP_TAPS)

        if not steps:
            self.steps = []

        # Slots held when a repair is due, from h in the slot before
        self.holds = set()
        if old:
            for slot in range(slots):
                if (slot_position + slot) % REPAIR_HOLD == REPAIR_HOLD - 1:
                    self.holds.add(slot)
        else:
            state = lfsr_jump(SEQUENCE_ONES, HOLD_TAPS, slot_position - 1)
            for slot in range(slots):
                if state & HOLD_PATTERN[0] == HOLD_PATTERN[1]:
                    self.holds.add(slot)
                state = lfsr_step(state, HOLD_TAPS)
        if not holds:
            self.holds = set()

        # Per slot: held, beats with a step, and for a request in each beat
        # the step it forces, counted from the slot's first cycle
        self.features = []
        index = 0
        forcing = 0
        for slot in range(slots):
            base = 4 * slot
            while index < len(self.steps) and self.steps[index] < base:
                index += 1
            beats = []
            while (index + len(beats) < len(self.steps)
                   and self.steps[index + len(beats)] < base + 4):
                beats.append(self.steps[index + len(beats)] - base)
            forced = []
            for beat in range(4):
                while (forcing < len(self.steps)
                       and self.steps[forcing] < base + beat + STEP_DELAY):
                    forcing += 1
                if forcing < len(self.steps):
                    forced.append(self.steps[forcing] - base)
                else:
                    forced.append(None)
            self.features.append((slot in self.holds, tuple(beats),
                                  tuple(forced)))

    def repeat(self, period):
        """Slots after which the old schedule and the period both repeat"""
        if not self.old:
            return None
        return math.lcm(4, OFFSET_WINDOW, 4 * REPAIR_HOLD, period) // 4


# A state is (meet, forced, ahead, behind, due, eligible) at the start of a
# slot. forced lists the steps that refusals of this word force, counted
# from the slot's first cycle. ahead and behind count the due repairs queued
# ahead of the word's own and, once that has joined the queue, behind it.
# due is the slots until the word's repair is due, -1 once it is queued, and
# None in slot 0. Bits 0 to 2 of eligible mark slots 3, 2 and 1 back that
# held a rotation of other words, which may leave a repair.
@functools.lru_cache(maxsize=1 << 20)
def _retry_slot(state, features):
    """Children over one slot: (choices, state, whether the slot holds the
    word's rotation, beat of its request or None). Choices are r or k (a
    repair left or not) and s or n (a free step point steps or not), and h
    marks a held slot."""
    meet, forced, ahead, behind, due, eligible = state
    held, step_beats, forcing = features

    # Arrival of the repair of the rotation three slots back
    if due is None:
        options = [("", 0, 0, -1)]
    elif due == 0:
        options = [("", ahead, behind, -1)]
    elif eligible & 1:
        options = [("k", ahead, behind, due)]
        if due > 0:
            options.append(("r", ahead + 1, behind, due))
        else:
            options.append(("r", ahead, behind + 1, due))
    else:
        options = [("", ahead, behind, due)]

    # Use of the slot
    fills = []
    for label, ahead, behind, due_now in options:
        waiting = ahead or due_now < 0
        if waiting and held and due is not None:
            fills.append((label + "h", False, ahead, behind, due_now, 0))
        elif ahead:
            fills.append((label, False, ahead - 1, behind, due_now, 1))
        elif waiting:
            fills.append((label, True, behind, 0, REPAIR_DISTANCE, 0))
        else:
            fills.append((label, False, 0, 0, due_now, 1))

    children = []
    for label, own, ahead, behind, due_next, rotation in fills:
        # Beats, offset steps before the request of their cycle
        partials = [(label, meet, forced, None)]
        for beat in range(4):
            if beat in step_beats:
                stepped = []
                for choices, meet_now, forced_now, request in partials:
                    if forced_now and forced_now[0] == beat:
                        stepped.append((choices, (meet_now - 1) % 4,
                                        forced_now[1:], request))
                    else:
                        stepped.append((choices + "s", (meet_now - 1) % 4,
                                        forced_now, request))
                        stepped.append((choices + "n", meet_now, forced_now,
                                        request))
                partials = stepped
            if own:
                for number, (choices, meet_now, forced_now, request) in \
                        enumerate(partials):
                    if request is None and meet_now == beat:
                        step = forcing[beat]
                        if step is not None and step not in forced_now:
                            forced_now = forced_now + (step,)
                        partials[number] = (choices, meet_now, forced_now, beat)

        if due_next > 0 and not own:
            due_next -= 1
        elif own:
            due_next = REPAIR_DISTANCE - 1
        following = (eligible >> 1) | (rotation << 2)
        for choices, meet_now, forced_now, request in partials:
            forced_now = tuple(step - 4 for step in forced_now)
            children.append((choices, (meet_now, forced_now, ahead, behind,
                                       due_next, following), own, request))
    return tuple(children)


def _retry_start(meet):
    return (meet, (), 0, 0, None, 0b110)


def retry_walk(schedule, meet, repairs=False, steps=False):
    """Request cycles of a word refused throughout, with the same choice in
    every slot: other rotations leave repairs or not, and free step points
    step or not. None stands for a repair rotation that missed the group."""
    state = _retry_start(meet)
    wanted = ("r" if repairs else "k") + ("s" if steps else "n")
    requests = []
    for slot in range(schedule.slots):
        for choices, child, own, request in _retry_slot(
                state, schedule.features[slot]):
            if all(choice in wanted for choice in choices.replace("h", "")):
                break
        if own:
            requests.append(None if request is None else 4 * slot + request)
        state = child
    return requests


def _retry_layout(periods, residues):
    """Bit fields of the periods in one mask, each (period, offset, index of
    a sampled residue or None for all of them, residues)"""
    layout = []
    offset = 0
    for period in periods:
        chosen = residues.get(period) if residues else None
        if chosen is None:
            layout.append((period, offset, None, list(range(period))))
            offset += period
        else:
            index = {residue % period: number
                     for number, residue in enumerate(chosen)}
            layout.append((period, offset, index, list(chosen)))
            offset += len(chosen)
    return layout, offset


def _retry_bits(layout, cycle):
    bits = 0
    for period, offset, index, _ in layout:
        if index is None:
            bits |= 1 << (offset + cycle % period)
        elif cycle % period in index:
            bits |= 1 << (offset + index[cycle % period])
    return bits


def _retry_game(periods, schedule, residues=None):
    """Every period at once from one start. Per period: the longest wait from
    the first cycle of the word's own rotation to a granted request, the
    residues still refused at the horizon, and whether the old schedule's
    states were seen to repeat. Also the longest repair queue."""
    layout, width = _retry_layout(periods, residues)
    offsets = [entry[1] for entry in layout]
    states = {_retry_start(meet): (1 << width) - 1 for meet in range(4)}
    repeat = None
    if schedule.old:
        repeat = math.lcm(*[schedule.repeat(period) for period in periods])
    snapshot = None
    repeated = False
    fields = [((1 << len(entry[3])) - 1) << entry[1] for entry in layout]
    found = []
    queue = 0
    for slot in range(schedule.slots):
        if repeat and slot % repeat == 0 and slot:
            if states == snapshot:
                repeated = True
                break
            snapshot = states
        features = schedule.features[slot]
        granted = {}
        following = {}
        for state, mask in states.items():
            for _, child, _, request in _retry_slot(state, features):
                alive = mask
                if request is not None:
                    cycle = 4 * slot + request
                    bits = granted.get(cycle)
                    if bits is None:
                        bits = _retry_bits(layout, cycle)
                        granted[cycle] = bits
                    if alive & bits:
                        found.append((cycle, alive & bits))
                        alive &= ~bits
                        if not alive:
                            continue
                following[child] = following.get(child, 0) | alive
                queue = max(queue, child[2] + child[3] + (child[4] == -1))
        states = following
        if not states:
            break

    # Last grant of each period, from the end
    longest = [0] * len(layout)
    covered = 0
    for cycle, hits in reversed(found):
        hits &= ~covered
        while hits:
            lowest = (hits & -hits).bit_length() - 1
            field = bisect.bisect_right(offsets, lowest) - 1
            longest[field] = max(longest[field], cycle)
            covered |= fields[field]
            hits &= ~fields[field]

    alive = 0
    for mask in states.values():
        alive |= mask
    results = {}
    for number, (period, offset, _, chosen) in enumerate(layout):
        refused = [residue for bit, residue in enumerate(chosen)
                   if alive >> (offset + bit) & 1]
        results[period] = (longest[number], refused, repeated and bool(refused))
    return results, queue


def retry_path(period, residue, schedule):
    """Request cycles of one branch that is still refused at the horizon, or
    None if the residue is granted on every branch"""
    layers = [{_retry_start(meet): None for meet in range(4)}]
    for slot in range(schedule.slots):
        following = {}
        for state in layers[-1]:
            for _, child, own, request in _retry_slot(state,
                                                      schedule.features[slot]):
                if request is not None \
                        and (4 * slot + request) % period == residue % period:
                    continue
                if child not in following:
                    following[child] = (state, own, request)
        if not following:
            return None
        layers.append(following)
    state = next(iter(layers[-1]))
    requests = []
    for slot in range(schedule.slots, 0, -1):
        state, own, request = layers[slot][state]
        if own and request is not None:
            requests.append(4 * (slot - 1) + request)
    return requests[::-1]


def retry_starts(count):
    """Start points spread over both sequences: (cycle_position,
    slot_position), each cycle_position of another residue modulo 4"""
    spacing = SEQUENCE_LENGTH // count
    return [(64 + number * spacing + number % 4,
             64 + ((5 * number + 3) % count) * spacing + 7 * number)
            for number in range(count)]


def _retry_one(periods, start, slots, old, residues):
    schedule = RetrySchedule(start[0], start[1], slots, old=old)
    return _retry_game(periods, schedule, residues)


def retry_failures(periods, starts, slots, old=False, residues=None, jobs=1):
    """Per period: the longest wait over the starts, and the failing cases
    as (start, residues still refused, proved to repeat). Also the longest
    repair queue."""
    summary = {period: [0, []] for period in periods}
    queue = 0
    tasks = [(periods, start, slots, old, residues) for start in starts]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            outcomes = pool.starmap(_retry_one, tasks)
    else:
        outcomes = [_retry_one(*task) for task in tasks]
    for start, (results, depth) in zip(starts, outcomes):
        queue = max(queue, depth)
        for period, (longest, refused, repeated) in results.items():
            summary[period][0] = max(summary[period][0], longest)
            if refused:
                summary[period][1].append((start, refused, repeated))
    return {period: tuple(entry) for period, entry in summary.items()}, queue


# ----------------------------------------------------------------------------
# Pattern walk
# ----------------------------------------------------------------------------
# One bank is refused by a fixed pattern that repeats every period cycles,
# and every other bank is always granted. The four slices run their slots
# exactly: slice s starts a slot where t mod 4 = s, and in cycle t it owns
# bank group (s + t + 2 + f) mod 4. A rotation asks for the bank once, in the
# first cycle of its slot in which it owns the bank's group, while its word
# of that bank is missing. Words of other groups are tracked per group, so a
# group skipped by an offset step leaves a repair that asks only for it.
# Refusals of all four slices count for the offset, and every slice holds
# by its own h.
#
# Cycles are the top's, of the request in the slice's register, and the
# pattern is read at that cycle. Each slice always has tiles to take, so it
# is never idle and its h never pauses. The walk leaves out pauses, credit
# stalls and the gather, except that a tile may start only REFILL_SLOTS
# slots after the slot that completed the tile two before it, as the slice
# schedule gives for a tile completed by a repair.
WALK_BANK       = 30
REFILL_SLOTS    = 17
WALK_MARGIN     = 64


def _sequence_matches(state, taps, pattern, count):
    """Shift counts n (0 to count) after which the low bits read pattern,
    from a block recurrence of the Fibonacci register"""
    mask, value = pattern
    width = mask.bit_length()
    distance = taps[0] - taps[1]
    block = taps[1] + 1
    block_mask = (1 << block) - 1
    chunks = [format(state & mask, "0%db" % width)]
    made = 0
    while made < count:
        chunks.append(format(((state >> distance) ^ state) & block_mask,
                             "0%db" % block))
        state = ((state << block) | (((state >> distance) ^ state)
                                     & block_mask)) & SEQUENCE_ONES
        made += block
    text = "".join(chunks)
    target = format(value, "0%db" % width)
    matches = []
    index = text.find(target)
    while 0 <= index <= count:
        matches.append(index)
        index = text.find(target, index + 1)
    return matches


def walk_step_points(origin, cycles, old=False):
    """Step points p, in walk cycles, from -WALK_MARGIN to cycles"""
    first = origin - WALK_MARGIN
    if old:
        return [cycle - origin for cycle in range(first, origin + cycles + 1)
                if cycle % OFFSET_WINDOW == OFFSET_WINDOW - 1]
    state = lfsr_jump(SEQUENCE_ONES, STEP_TAPS, first - STEP_RELEASE)
    return [n - WALK_MARGIN for n in _sequence_matches(
        state, STEP_TAPS, STEP_PATTERN, cycles + WALK_MARGIN)]


def walk_hold_slots(position, slots, old=False):
    """Slots that are held if a repair is due, for a slice whose h has made
    position shifts in its slot 0"""
    if old:
        return {slot for slot in range(slots)
                if (position + slot) % REPAIR_HOLD == REPAIR_HOLD - 1}
    state = lfsr_jump(SEQUENCE_ONES, HOLD_TAPS, position - 1)
    return set(_sequence_matches(state, HOLD_TAPS, HOLD_PATTERN, slots))


@functools.lru_cache(maxsize=16)
def _walk_schedule(start, cycles, old):
    origin, positions, _ = start
    return (walk_step_points(origin, cycles, old),
            [walk_hold_slots(position, cycles // 4 + 2, old)
             for position in positions])


class RefusalPattern:
    """Granted residues of one bank, modulo a period"""

    def __init__(self, period, granted, bank=WALK_BANK):
        self.period = period
        self.granted = frozenset(residue % period for residue in granted)
        self.bank = bank
        self.table = bytes(residue in self.granted
                           for residue in range(period))

    @classmethod
    def refused(cls, period, refused, bank=WALK_BANK):
        refused = {residue % period for residue in refused}
        return cls(period, [residue for residue in range(period)
                            if residue not in refused], bank)

    def describe(self):
        if len(self.granted) == 1:
            return "bank %d granted in c mod %d = %d" % (
                self.bank, self.period, next(iter(self.granted)))
        return "bank %d granted in %d of %d residues mod %d" % (
            self.bank, len(self.granted), self.period, self.period)


def window_pattern(remainder, bank=WALK_BANK):
    """Refused in cycles r with ((r - 36) mod 31) mod 4 = remainder"""
    return RefusalPattern.refused(
        OFFSET_WINDOW, [r for r in range(OFFSET_WINDOW)
                        if ((r - 36) % OFFSET_WINDOW) % 4 == remainder], bank)


def walk_starts(count):
    """Start points spread over both sequences: (origin, h positions of the
    four slices, offset), origin a multiple of 4 with its residue modulo
    31 x 37 varied"""
    spacing = SEQUENCE_LENGTH // count
    starts = []
    for number in range(count):
        origin = 4 * ((64 + number * spacing) // 4) + 4 * 97 * number
        positions = tuple(64 + ((5 * number + 3 + 7 * s) % count) * spacing
                          + 11 * number + 131 * s for s in range(4))
        starts.append((origin, positions, number % 4))
    return starts


class WalkResult:
    def __init__(self):
        self.longest = 0
        self.longest_word = None
        self.granted = 0
        self.refused = 0
        self.steps = 0
        self.holds = 0
        self.queue = 0
        self.cycles = 0
        self.outstanding = 0
        self.ungranted = []


def pattern_walk(pattern, start, tiles=1, limit=None, old=False, trace=False):
    """Words are [slice, tile, rotation, groups missing, bank missing,
    first request, requests]. tiles is the supply of each slice, and the
    walk ends when every word is granted or at limit cycles."""
    origin, positions, offset = start
    period = pattern.period
    table = pattern.table
    group = pattern.bank // 8
    if limit is None:
        limit = 64 * tiles * 4 * period + 4000
    points, holds = _walk_schedule(start, (limit // 65536 + 1) * 65536, old)
    result = WalkResult()

    # Per slice: repair queue, word in the slot, next new rotation,
    # completed rotations and completing slot of each tile
    queues = [[] for _ in range(4)]
    heads = [0] * 4
    current = [None] * 4
    next_tile = [0] * 4
    next_rotation = [0] * 4
    finished = [[0] * tiles for _ in range(4)]
    completed = [[None] * tiles for _ in range(4)]
    outstanding = 64 * tiles

    def decide(s, slot):
        queue = queues[s]
        if heads[s] < len(queue) and queue[heads[s]][0] <= slot:
            if slot in holds[s]:
                result.holds += 1
                return None
            word = queue[heads[s]][1]
            heads[s] += 1
            if heads[s] > 64:
                del queue[:heads[s]]
                heads[s] = 0
            return word
        tile = next_tile[s]
        if tile >= tiles:
            return None
        if next_rotation[s] == 0 and tile >= 2:
            done = completed[s][tile - 2]
            if done is None or slot < done + REFILL_SLOTS:
                return None
        word = [s, tile, next_rotation[s], 0xF, True, None, [] if trace
                else None]
        next_rotation[s] += 1
        if next_rotation[s] == ROTATIONS:
            next_rotation[s] = 0
            next_tile[s] += 1
        return word

    for s in range(4):
        current[s] = decide(s, 0)

    history = [offset] * 8
    point = bisect.bisect_left(points, -4)
    refusals = []
    cycle = 0
    while cycle < limit and outstanding:

        # Offset step in p + 4 after a refusal from p' - 3 to p - 4
        if point < len(points) and points[point] + 4 == cycle:
            last = points[point] - 4
            first = points[point - 1] - 3 if point else -WALK_MARGIN
            if any(first <= refused <= last for refused in refusals):
                offset = (offset + 1) & 3
                result.steps += 1
            refusals = [refused for refused in refusals if refused > last]
            point += 1
        history[cycle & 7] = offset

        # End of the slot of slice s that began in cycle - 3
        s = (cycle + 1) & 3
        begin = cycle - 3
        if begin >= 0:
            slot = begin >> 2
            word = current[s]
            if word is not None:

                # Cycle of the bank's request, and the groups owned
                request = None
                if history[begin & 7] == offset:
                    issued = 0xF
                    if word[4]:
                        request = begin + ((group - s - begin - 2 - offset)
                                           & 3)
                else:
                    issued = 0
                    for t in range(begin, cycle + 1):
                        bit = 1 << ((s + t + 2 + history[t & 7]) & 3)
                        if not issued & bit:
                            issued |= bit
                            if bit >> group == 1 and word[4]:
                                request = t
                if request is not None:
                    if word[5] is None:
                        word[5] = request
                    if trace:
                        word[6].append(request)
                    if table[(origin + request) % period]:
                        word[4] = False
                        result.granted += 1
                        wait = request - word[5]
                        if wait > result.longest:
                            result.longest = wait
                            result.longest_word = (word[0], word[1],
                                                   word[2], word[5], request)
                    else:
                        refusals.append(request)
                        result.refused += 1
                word[3] &= ~issued
                if word[4] or word[3]:
                    queues[s].append((slot + 3, word))
                    depth = len(queues[s]) - heads[s]
                    if depth > result.queue:
                        result.queue = depth
                else:
                    outstanding -= 1
                    tile = word[1]
                    finished[s][tile] += 1
                    if finished[s][tile] == ROTATIONS:
                        completed[s][tile] = slot
            current[s] = decide(s, slot + 1)
        cycle += 1

    result.cycles = cycle
    result.outstanding = outstanding
    for s in range(4):
        pending = [entry[1] for entry in queues[s][heads[s]:]]
        if current[s] is not None and current[s] not in pending:
            pending.append(current[s])
        for word in pending:
            if word[4]:
                result.ungranted.append(tuple(word[:3]) + (word[5], word[6]))
    return result


def _walk_one(period, granted, bank, start, tiles, limit, old):
    pattern = RefusalPattern(period, granted, bank)
    result = pattern_walk(pattern, start, tiles, limit, old)
    return (result.longest, result.longest_word, result.outstanding,
            result.ungranted[:4], result.cycles, result.queue)


def walk_sweep(patterns, starts, tiles=1, limit=None, old=False, jobs=1):
    """Per pattern: the longest wait over the starts and the failing starts
    as (start index, words not done, first ungranted words). Also the
    longest repair queue of any slice."""
    tasks = [(pattern.period, tuple(sorted(pattern.granted)), pattern.bank,
              start, tiles, limit, old)
             for pattern in patterns for start in starts]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(min(jobs, 3)) as pool:
            outcomes = pool.starmap(_walk_one, tasks, chunksize=8)
    else:
        outcomes = [_walk_one(*task) for task in tasks]
    summary = []
    queue = 0
    for number, pattern in enumerate(patterns):
        longest = 0
        worst = None
        failures = []
        for index in range(len(starts)):
            wait, word, outstanding, ungranted, _, depth = \
                outcomes[number * len(starts) + index]
            queue = max(queue, depth)
            if wait >= longest:
                longest = wait
                worst = (index, word)
            if outstanding:
                failures.append((index, outstanding, ungranted))
        summary.append((pattern, longest, worst, failures))
    return summary, queue


def _period_list(text):
    periods = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            periods.extend(range(int(first), int(last) + 1))
        else:
            periods.append(int(part))
    return periods


def command_walk(arguments, periods):
    starts = walk_starts(arguments.starts)
    generator = random.Random(arguments.seed)
    patterns = []
    if arguments.window is not None:
        patterns = [window_pattern(remainder, arguments.bank)
                    for remainder in arguments.window]
    for period in periods:
        residues = range(period)
        if arguments.residues and period > arguments.residues:
            residues = sorted(generator.sample(range(period),
                                               arguments.residues))
        patterns.extend(RefusalPattern(period, [residue], arguments.bank)
                        for residue in residues)
    limit = arguments.slots * 4 if arguments.slots else None
    summary, queue = walk_sweep(patterns, starts, arguments.tiles, limit,
                                old=arguments.old, jobs=arguments.jobs)

    # One line a period, or a pattern of the window shape
    lines = {}
    for pattern, longest, worst, failures in summary:
        key = pattern.describe() if len(pattern.granted) > 1 else \
            pattern.period
        entry = lines.setdefault(key, [pattern, 0, None, []])
        if longest >= entry[1]:
            entry[1] = longest
            entry[2] = (pattern, worst)
        entry[3].extend((pattern, failure) for failure in failures)
    failing = 0
    for key, (pattern, longest, worst, failures) in lines.items():
        name = key if isinstance(key, str) else "period %6d" % key
        text = "%s: longest wait %8d cycles" % (name, longest)
        if worst and worst[1][1]:
            slice_index, tile, rotation, first, grant = worst[1][1]
            text += " (%s, start %d, slice %d tile %d rotation %d, %d to %d)" \
                % (sorted(worst[0].granted)[:1], worst[1][0], slice_index,
                   tile, rotation, first, grant)
        if failures:
            failing += 1
            text += ", %d cases not done" % len(failures)
        print(text)
        if failures:
            failed, (index, outstanding, _) = failures[0]
            result = pattern_walk(failed, starts[index], arguments.tiles,
                                  limit, old=arguments.old, trace=True)
            print("  first: %s, start %d, %d words not done at cycle %d"
                  % (failed.describe(), index, outstanding, result.cycles))
            for word in result.ungranted[:3]:
                print("  slice %d tile %d rotation %d requests %s ..."
                      % (word[0], word[1], word[2], word[4][:12]))
    print("pattern walk, %s schedule, bank %d, %d starts, %d tiles a slice, "
          "%d of %d failing, repair queue at most %d"
          % ("old" if arguments.old else "new", arguments.bank, len(starts),
             arguments.tiles, failing, len(lines), queue))
    return 1 if failing else 0


def command_retry(arguments):
    if arguments.periods is None and arguments.walk and arguments.window:
        periods = []
    else:
        periods = _period_list(arguments.periods or "2-200")
    if arguments.walk:
        return command_walk(arguments, periods)
    starts = retry_starts(arguments.starts)
    residues = None
    if arguments.residues:
        generator = random.Random(arguments.seed)
        residues = {period: sorted(generator.sample(range(period),
                                                    arguments.residues))
                    for period in periods if period > arguments.residues}
    slots = arguments.slots or RETRY_HORIZON
    summary, queue = retry_failures(periods, starts, slots,
                                    old=arguments.old, residues=residues,
                                    jobs=min(arguments.jobs, 3))
    failing = 0
    for period in periods:
        longest, failures = summary[period]
        text = "period %6d: longest wait %8d cycles" % (period, longest)
        if failures:
            failing += 1
            start, refused, repeated = failures[0]
            text += (", refused at the horizon from %d of %d starts, first"
                     " (%d, %d) residues %s%s"
                     % (len(failures), len(starts), start[0], start[1],
                        refused[:6], ", states repeat" if repeated else ""))
        print(text)
    print("%s schedule, %d starts, horizon %d slots (%d cycles), %d of %d "
          "periods refused, repair queue at most %d"
          % ("old" if arguments.old else "new", len(starts), slots,
             4 * slots, failing, len(periods), queue))
    return 1 if failing else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tsu_model")
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("convert", help="expected fabric lines")
    convert.add_argument("--smem", help="image: bank address word, in hex")
    convert.add_argument("--desc", required=True,
                         help="descriptors, 32 hex digits a line")
    convert.add_argument("--out", help="output file (default stdout)")
    check = commands.add_parser("check", help="map and schedule checks")
    check.add_argument("--latency", type=int, default=WRITE_LATENCY,
                       help="last request to first staging write")
    check.add_argument("--full", action="store_true",
                       help="every order of three modes, more pause lengths")
    retry = commands.add_parser("retry", help="retry game under refusals")
    retry.add_argument("--periods", default=None,
                       help="periods, as 2-200,257,400 (default 2-200)")
    retry.add_argument("--starts", type=int, default=RETRY_STARTS)
    retry.add_argument("--slots", type=int, default=None,
                       help="horizon in slots of four cycles")
    retry.add_argument("--residues", type=int, default=0,
                       help="sample this many residues of larger periods")
    retry.add_argument("--seed", type=int, default=1)
    retry.add_argument("--old", action="store_true",
                       help="31-cycle windows and a hold every 37 slots")
    retry.add_argument("--jobs", type=int, default=1, help="at most 3")
    retry.add_argument("--walk", action="store_true",
                       help="pattern walk of four slices, one refused bank")
    retry.add_argument("--bank", type=int, default=WALK_BANK)
    retry.add_argument("--tiles", type=int, default=1,
                       help="walk: tiles supplied to each slice")
    retry.add_argument("--window", type=int, nargs="*",
                       help="walk: refuse ((r - 36) mod 31) mod 4 = these")
    arguments = parser.parse_args(argv)
    if arguments.command == "convert":
        return command_convert(arguments)
    if arguments.command == "retry":
        return command_retry(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
