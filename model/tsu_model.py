#!/usr/bin/env python3
# ============================================================================
# tsu_model.py : reference model, staging maps and slice schedule
# ============================================================================
import argparse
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
# period, followed from its own rotation through its repairs. Cycles count
# from the first cycle of slot 0, the offset steps in cycles that are
# multiples of the window, and the slots with hold count 36 are the multiples
# of the hold. Starting the word in every slot covers every phase of both.
# meet is the beat in which the slice meets the word's group, and each step
# moves it one beat earlier.
#
# Other words and slices are refused as an adversary chooses. A hold then
# delays a repair due one or two slots after a held slot or not, and a window
# without a refusal of this word steps the offset or not. The word fails if
# some choices keep its requests off the residue for ever.
OFFSET_WINDOW = 31
REPAIR_HOLD = 37
STEP_DELAY = 8
REPAIR_DISTANCE = 3
HOLD_REACH = 3


def _retry_cycles(branches, begin, end, window, rotation):
    """Branches (meet, seen, later, request) after cycles begin to end - 1.
    seen and later mark a refusal of the word in the window that decides the
    next step, and in the one after."""
    for cycle in range(begin, end):
        if window and cycle % window == 0:
            stepped = set()
            for meet, seen, later, request in branches:
                stepped.add(((meet - 1) % 4, later, False, request))
                if not seen:
                    stepped.add((meet, later, False, request))
            branches = stepped
        if rotation:
            asked = set()
            for meet, seen, later, request in branches:
                if request is None and meet == cycle - begin:
                    request = cycle
                    # Requests in the last cycles before a step count for
                    # the next window
                    if window and cycle + STEP_DELAY > (cycle // window + 1) * window:
                        later = True
                    else:
                        seen = True
                asked.add((meet, seen, later, request))
            branches = asked
    return branches


@functools.lru_cache(maxsize=None)
def retry_walk(slot, meet, seen, later, window=OFFSET_WINDOW, hold=REPAIR_HOLD,
               own=False):
    """Every way from a repair due in slot, or from the word's own rotation
    there, to the next repair due in a held slot or the two after it: the
    request cycles counted from the slot's first cycle, the delay chosen in
    the slot, the slots passed and the state at the end."""
    ways = set()
    pending = [(slot, 4 * slot, (meet, seen, later), (), None)]
    while pending:
        due, cycle, state, requests, chosen = pending.pop()
        if own and due == slot:
            delays = (0,)
        elif hold and due % hold == 0:
            delays = (1,)
        elif hold and due % hold < HOLD_REACH:
            delays = (0, 1)
        else:
            delays = (0,)
        for delay in delays:
            begin = 4 * (due + delay)
            branches = _retry_cycles({state + (None,)}, cycle, begin, window, False)
            branches = _retry_cycles(branches, begin, begin + 4, window, True)
            following = due + delay + REPAIR_DISTANCE
            for meet, seen, later, request in branches:
                asked = requests
                if request is not None:
                    asked = requests + (request - 4 * slot,)
                first = delay if chosen is None else chosen
                if hold and following % hold >= HOLD_REACH:
                    pending.append((following, begin + 4, (meet, seen, later), asked, first))
                    continue
                ends = _retry_cycles({(meet, seen, later, None)}, begin + 4,
                                     4 * following, window, False)
                for end_meet, end_seen, end_later, _ in ends:
                    ways.add((asked, first, following - slot,
                              (end_meet, end_seen, end_later)))
    return tuple(sorted(ways))


# A node is a due repair in a held slot or one of the two after it, the only
# slots where a delay is chosen. Chains move 3 slots at a time, or 4 across
# a hold, so they land there once every hold. The walks between nodes do not
# depend on the period and are shared. A node's slot is taken modulo the
# hold, the window in slots (31, as 4 is prime to 31) and the period in
# slots (period / gcd(period, 4)), after which every phase repeats. Moving
# every start by phases slots keeps the hold and window phases and moves the
# granted residue by 4 * phases cycles, so only residues below
# gcd(4 * phases, period) are checked.
def _retry_game(period, residue, phases, slots, window, hold):
    """Failing start with its path, or the longest wait from the first cycle
    of the word's own rotation to its granted request."""
    tables = {}

    def options(slot, meet, seen, later, own=False):
        key = (slot % phases, meet, seen, later, own)
        if key not in tables:
            found = []
            for asked, delay, passed, tail in retry_walk(*key[:4], window=window,
                                                         hold=hold, own=own):
                table = {}
                for offset in asked:
                    table.setdefault(offset % period, offset)
                first = asked[0] if asked and asked[0] < 4 else None
                found.append((table, delay, passed, tail, first))
            tables[key] = found
        return tables[key]

    waits = {}

    def solve(root):
        stack = [[root, options(*root), 0, 0]]
        depth = {root: 0}
        while stack:
            frame = stack[-1]
            node, choices, index, _ = frame
            if index == len(choices):
                waits[node] = frame[3]
                del depth[node]
                stack.pop()
                if stack:
                    parent = stack[-1]
                    passed = parent[1][parent[2]][2]
                    parent[3] = max(parent[3], 4 * passed + frame[3])
                    parent[2] += 1
                continue
            table, _, passed, tail, _ = choices[index]
            hit = table.get((residue - 4 * node[0]) % period)
            if hit is not None:
                frame[3] = max(frame[3], hit)
                frame[2] += 1
                continue
            child = ((node[0] + passed) % slots,) + tail
            if child in waits:
                frame[3] = max(frame[3], 4 * passed + waits[child])
                frame[2] += 1
            elif child in depth:
                path = [(entry[0][0], entry[0][1], entry[1][entry[2]][1])
                        for entry in stack]
                return None, (path[:depth[child]], path[depth[child]:])
            else:
                depth[child] = len(stack)
                stack.append([child, options(*child), 0, 0])
        return waits[root], None

    longest = 0
    for slot in range(slots):
        for meet in range(4):
            for table, _, passed, tail, first in options(slot, meet, False, False,
                                                         own=True):
                hit = table.get((residue - 4 * slot) % period)
                if hit is not None:
                    if hit != first:
                        longest = max(longest, hit)
                    continue
                node = ((slot + passed) % slots,) + tail
                wait = waits.get(node)
                if wait is None:
                    wait, loop = solve(node)
                    if loop:
                        return (slot, meet, loop), longest
                longest = max(longest, 4 * passed + wait)
    return None, longest


def retry_failures(period, window=OFFSET_WINDOW, hold=REPAIR_HOLD):
    """Failing cases (residue, own slot, meet, path to a loop and the loop,
    each node as due slot, meet and delay), and the longest wait."""
    phases = math.lcm(hold or 1, window // math.gcd(window, 4) if window else 1)
    slots = math.lcm(phases, period // math.gcd(period, 4))
    failures = []
    longest = 0
    for residue in range(math.gcd(4 * phases, period)):
        failure, wait = _retry_game(period, residue, phases, slots, window, hold)
        if failure:
            failures.append((residue,) + failure)
        longest = max(longest, wait)
    return failures, longest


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
    arguments = parser.parse_args(argv)
    if arguments.command == "convert":
        return command_convert(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
