#!/usr/bin/env python3
"""Log commit engine reference model

Run ``python3 lce_model.py --self-test`` to check the model against expected
values worked out by hand from the specification. ``--bad-case`` adds one case
with a deliberately wrong expectation, so that the self-test must fail.
"""

import argparse
import sys

SLOTS = 64
MAX_RECORDS = 8
BEAT_BYTES = 64
LOG_REGION = 2 * 1024 * 1024
LOG_ENTRY = 512
LOG_ENTRIES = 4096
MARKER_ENTRIES = 4096
PAGE = 4096
SETS = 256
WAYS = 4
TAG_CONSTANT = 0x9E3779B9

OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3

STATUS_COMMITTED = 0
STATUS_INGEST = 1
STATUS_LOG_WRITE = 2
STATUS_MARKER_WRITE = 3

ERROR_INGEST_CRC = 1 << 0
ERROR_INGEST_FORMAT = 1 << 1
ERROR_LOG_WRITE = 1 << 2
ERROR_MARKER_WRITE = 1 << 3
ERROR_HOME_WRITE = 1 << 4
ERROR_APPLY_CRC = 1 << 5

MASK32 = 0xFFFFFFFF


# CRC-32C, reflected
def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0x82F63B78 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    value = MASK32
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ MASK32


# key hash
def key_hash(key):
    fold = (key & MASK32) ^ (key >> 32)
    partition = (fold ^ (fold >> 8) ^ (fold >> 16) ^ (fold >> 24)) & 0x3
    index = ((fold >> 2) ^ (fold >> 11) ^ (fold >> 20)) & 0x1FF
    index ^= (fold >> 29) & 0x7
    upper = ((key >> 32) ^ key) & 0xFFFF
    lower = ((key >> 48) ^ (key >> 16)) & 0xFFFF
    tag = ((upper << 16) | lower) ^ TAG_CONSTANT
    return partition, index >> 8, index & 0xFF, tag


# record header
def pack_header(tag, first, last, length, crc, key, home):
    value = tag & 0xFFFF
    value |= int(first) << 16
    value |= int(last) << 17
    value |= (length & 0x7) << 18
    value |= (crc & MASK32) << 32
    value |= (key & ((1 << 64) - 1)) << 64
    value |= (home & ((1 << 64) - 1)) << 128
    return value.to_bytes(24, "little")


def unpack_header(beat):
    value = int.from_bytes(beat[:24], "little")
    return {
        "tag": value & 0xFFFF,
        "first": (value >> 16) & 1,
        "last": (value >> 17) & 1,
        "length": (value >> 18) & 0x7,
        "crc": (value >> 32) & MASK32,
        "key": (value >> 64) & ((1 << 64) - 1),
        "home": (value >> 128) & ((1 << 64) - 1),
    }


def record_crc(beats):
    data = bytearray(b"".join(beats))
    data[4:8] = b"\0\0\0\0"
    return crc32c(bytes(data))


def make_record(tag, key, home, beats=1, first=True, last=True, fill=0):
    """Build a record's beats with a correct CRC."""
    header = pack_header(tag, first, last, beats - 1, 0, key, home)
    first_beat = header + bytes((fill + i) & 0xFF for i in range(BEAT_BYTES - 24))
    body = [first_beat]
    for n in range(1, beats):
        body.append(bytes((fill + 7 * n + i) & 0xFF for i in range(BEAT_BYTES)))
    crc = record_crc(body)
    body[0] = pack_header(tag, first, last, beats - 1, crc, key, home) + first_beat[24:]
    return body


def make_transaction(tag, records):
    """records: list of (key, home, beats). Returns the beat stream as (data, tlast) pairs."""
    stream = []
    for number, (key, home, beats) in enumerate(records):
        body = make_record(tag, key, home, beats, first=number == 0,
                           last=number == len(records) - 1, fill=number * 16)
        stream.extend((beat, False) for beat in body)
    stream[-1] = (stream[-1][0], True)
    return stream


def home_bursts(home, beats):
    """Split a home write at 4 KB boundaries: list of (address, beats)."""
    address = home & 0x0000FFFFFFFFFFC0
    bursts = []
    while beats:
        room = (PAGE - address % PAGE) // BEAT_BYTES
        take = min(room, beats)
        bursts.append((address, take))
        address += take * BEAT_BYTES
        beats -= take
    return bursts


class Held(Exception):
    """Ingest holds: no slot is free."""


class Record:
    def __init__(self, slot, header, beats, crc_ok):
        self.slot = slot
        self.header = header
        self.beats = beats
        self.crc_ok = crc_ok
        self.key = header["key"]
        self.partition, self.bank, self.set, self.tag = key_hash(self.key)
        self.inserted = False
        self.sequence = None
        self.responded = False


class Slot:
    def __init__(self, tag):
        self.tag = tag
        self.state = "open"
        self.records = []
        self.failed = False
        self.log_error = False
        self.responses = 0
        self.done = 0
        self.status = None
        self.accepted = False


class Scoreboard:
    def __init__(self):
        self.ways = [[[None] * WAYS for _ in range(SETS)] for _ in range(2)]
        self.overflow = 0
        self.recovery = True

    def insert(self, key):
        _, bank, index, tag = key_hash(key)
        ways = self.ways[bank][index]
        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = tag
                return
        self.overflow += 1

    def release(self, key):
        _, bank, index, tag = key_hash(key)
        ways = self.ways[bank][index]
        for way in range(WAYS):
            if ways[way] == tag:
                ways[way] = None
                return
        assert self.overflow > 0, "release without a held tag"
        self.overflow -= 1

    def lookup(self, key):
        _, bank, index, tag = key_hash(key)
        if self.recovery or self.overflow:
            return True
        return tag in self.ways[bank][index]


class Engine:
    """Transaction-level behaviour of the engine at its ports."""

    def __init__(self):
        self.core_reset()

    # reset and registers
    def core_reset(self):
        self.slots = [None] * SLOTS
        self.rings = [[] for _ in range(4)]
        self.log_sequence = [0] * 4
        self.marker_number = 0
        self.log_writes = []
        self.markers = []
        self.completions = []
        self.home_writes = []
        self.home_pending = [[] for _ in range(4)]
        self.scoreboard = Scoreboard()
        self.log_base = 0
        self.marker_base = 0
        self.error = 0
        self.committed = 0
        self.aborted = 0
        self.ingest_beats = 0
        self.inject_apply_crc = False

    def write_log_base(self, address):
        self.log_base = address & 0xFFFFFFFFF000

    def write_marker_base(self, address):
        self.marker_base = address & 0xFFFFFFFFF000

    def recovery_done(self):
        self.scoreboard.recovery = False

    def clear_error(self, bits):
        self.error &= ~bits

    def status_register(self):
        value = int(self.scoreboard.recovery)
        value |= int(self.scoreboard.overflow != 0) << 1
        value |= self.open_slots() << 8
        return value

    def open_slots(self):
        return sum(slot is not None for slot in self.slots)

    def lookup(self, key):
        return self.scoreboard.lookup(key)

    # ingest
    def ingest(self, stream):
        """Take one transaction, a list of (beat, tlast) ending with tlast. Returns its slot."""
        free = [number for number, slot in enumerate(self.slots) if slot is None]
        if not free:
            raise Held()
        assert stream and stream[-1][1] and not any(t for _, t in stream[:-1])
        number = free[0]
        first_header = unpack_header(stream[0][0])
        slot = Slot(first_header["tag"])
        self.slots[number] = slot
        self.ingest_beats += len(stream)

        position = 0
        while position < len(stream):
            header = unpack_header(stream[position][0])
            count = len(slot.records)

            # check the header before any of its beats is appended
            if count == MAX_RECORDS or header["first"] != (count == 0) or header["tag"] != slot.tag:
                self._fail(slot, ERROR_INGEST_FORMAT)
                break

            # take the record's beats, cut short at tlast
            wanted = header["length"] + 1
            beats = [beat for beat, _ in stream[position:position + wanted]]
            crc_ok = len(beats) == wanted and record_crc(beats) == header["crc"]
            record = Record(number, header, beats, crc_ok)
            self._append(record)
            slot.records.append(record)
            if not crc_ok:
                self._fail(slot, ERROR_INGEST_CRC)
                break
            self.scoreboard.insert(record.key)
            record.inserted = True

            # check that tlast closes exactly the last record
            ends = position + wanted == len(stream)
            if bool(header["last"]) != ends:
                self._fail(slot, ERROR_INGEST_FORMAT)
                break
            position += wanted

        slot.state = "closed"
        self._resolve_if_ready(number)
        return number

    def _fail(self, slot, bit):
        slot.failed = True
        self.error |= bit

    def _append(self, record):
        partition = record.partition
        record.sequence = self.log_sequence[partition]
        self.log_sequence[partition] += 1
        self.rings[partition].append(record)
        address = (self.log_base + partition * LOG_REGION
                   + (record.sequence % LOG_ENTRIES) * LOG_ENTRY)
        self.log_writes.append({
            "awid": record.slot, "awaddr": address, "awlen": len(record.beats) - 1,
            "data": list(record.beats), "record": record})

    # log responses and markers
    def log_response(self, awid, bresp):
        number = awid & 0x3F
        slot = self.slots[number]
        if slot is None:
            return
        if awid & 0x40:
            self._marker_response(number, bresp)
            return
        record = next(w["record"] for w in self.log_writes
                      if w["awid"] == awid and not w["record"].responded)
        record.responded = True
        slot.responses += 1
        if bresp >= SLVERR:
            slot.log_error = True
            self.error |= ERROR_LOG_WRITE
        self._resolve_if_ready(number)

    def _resolve_if_ready(self, number):
        slot = self.slots[number]
        if slot.state != "closed" or slot.responses != len(slot.records):
            return
        if slot.failed:
            self._resolve(number, STATUS_INGEST)
        elif slot.log_error:
            self._resolve(number, STATUS_LOG_WRITE)
        else:
            slot.state = "marker"
            marker = self.marker_number
            self.marker_number += 1
            word = slot.tag | (len(slot.records) << 16) | ((marker & MASK32) << 32)
            self.markers.append({
                "awid": 0x40 | number,
                "awaddr": self.marker_base + (marker % MARKER_ENTRIES) * BEAT_BYTES,
                "awlen": 0, "data": word.to_bytes(BEAT_BYTES, "little")})

    def _marker_response(self, number, bresp):
        slot = self.slots[number]
        if slot.state != "marker":
            return
        if bresp >= SLVERR:
            self.error |= ERROR_MARKER_WRITE
            self.scoreboard.recovery = True
            self._resolve(number, STATUS_MARKER_WRITE)
        else:
            self._resolve(number, STATUS_COMMITTED)

    def _resolve(self, number, status):
        slot = self.slots[number]
        slot.state = "resolved"
        slot.status = status
        self.completions.append(number)

    # completion port
    def take_completion(self):
        """The transport accepts the oldest completion: (tag, status)."""
        number = self.completions.pop(0)
        slot = self.slots[number]
        slot.accepted = True
        if slot.status == STATUS_COMMITTED:
            self.committed = (self.committed + 1) & MASK32
        else:
            self.aborted = (self.aborted + 1) & MASK32
        result = (slot.tag, slot.status)
        self._free_if_done(number)
        return result

    def _free_if_done(self, number):
        slot = self.slots[number]
        if slot.accepted and slot.done == len(slot.records) and slot.responses == len(slot.records):
            self.slots[number] = None

    # applier
    def apply(self):
        """Take every ring head whose slot has resolved, in log order."""
        for partition in range(4):
            ring = self.rings[partition]
            while ring and self.slots[ring[0].slot].state == "resolved":
                record = ring.pop(0)
                slot = self.slots[record.slot]
                if not record.crc_ok:
                    self._finish(record)
                elif slot.status == STATUS_COMMITTED:
                    self._install(partition, record)
                elif slot.status == STATUS_MARKER_WRITE:
                    self._finish(record)
                else:
                    self.scoreboard.release(record.key)
                    self._finish(record)

    def _install(self, partition, record):
        crc = record_crc(record.beats)
        if self.inject_apply_crc:
            crc ^= 1
            self.inject_apply_crc = False
        if crc != record.header["crc"]:
            self.error |= ERROR_APPLY_CRC
            self.scoreboard.recovery = True
            self._finish(record)
            return
        bursts = home_bursts(record.header["home"], len(record.beats))
        offset = 0
        for address, beats in bursts:
            self.home_writes.append({
                "awid": partition, "awaddr": address, "awlen": beats - 1,
                "data": record.beats[offset:offset + beats]})
            offset += beats
        self.home_pending[partition].append({"record": record, "left": len(bursts), "error": False})

    def home_response(self, awid, bresp):
        pending = self.home_pending[awid][0]
        pending["left"] -= 1
        if bresp >= SLVERR:
            pending["error"] = True
        if pending["left"]:
            return
        self.home_pending[awid].pop(0)
        record = pending["record"]
        if pending["error"]:
            self.error |= ERROR_HOME_WRITE
            self.scoreboard.recovery = True
        else:
            self.scoreboard.release(record.key)
        self._finish(record)

    def _finish(self, record):
        self.slots[record.slot].done += 1
        self._free_if_done(record.slot)


# self-test
CASES = []


def case(function):
    CASES.append(function)
    return function


def ready_engine():
    engine = Engine()
    engine.write_log_base(0x1_0000_0000)
    engine.write_marker_base(0x2_0000_0000)
    engine.recovery_done()
    return engine


def respond_log(engine, bresp=OKAY, only=None):
    for write in list(engine.log_writes):
        if not write["record"].responded and (only is None or write is only):
            engine.log_response(write["awid"], bresp)


def keys_in_one_set(count):
    found = []
    _, bank, index, _ = key_hash(0)
    candidate = 0
    while len(found) < count:
        if key_hash(candidate)[1:3] == (bank, index):
            found.append(candidate)
        candidate += 1
    return found


@case
def crc_check_value(check):
    check(crc32c(b"123456789"), 0xE3069283)


@case
def hash_of_small_keys(check):
    check(key_hash(0), (0, 0, 0, 0x9E3779B9))
    check(key_hash(1), (1, 0, 0, 0x9E3679B9))
    check(key_hash(0x4)[1:3], (0, 1))
    check(key_hash(0x400)[0:3], (0, 1, 0))
    check(key_hash(1 << 32), key_hash(1))


@case
def home_split_at_4kb(check):
    check(home_bursts(0x1FC0, 4), [(0x1FC0, 1), (0x2000, 3)])
    check(home_bursts(0x1E00, 8), [(0x1E00, 8)])
    check(home_bursts(0xFFFF_0000_0000_1F3F, 2), [(0x1F00, 2)])


@case
def committed_transaction(check):
    engine = ready_engine()
    stream = make_transaction(0xBEEF, [(1, 0x8000, 2), (2, 0x9000, 1)])
    slot = engine.ingest(stream)
    check(slot, 0)
    check([(w["awid"], w["awaddr"], w["awlen"]) for w in engine.log_writes],
          [(0, 0x1_0020_0000, 1), (0, 0x1_0040_0000, 0)])
    check(engine.lookup(1), True)
    respond_log(engine)
    marker = engine.markers[0]
    check((marker["awid"], marker["awaddr"]), (0x40, 0x2_0000_0000))
    check(int.from_bytes(marker["data"], "little"), 0x0002_BEEF)
    check(engine.completions, [])
    engine.log_response(0x40, EXOKAY)
    check(engine.take_completion(), (0xBEEF, 0))
    engine.apply()
    check([(w["awid"], w["awaddr"], w["awlen"]) for w in engine.home_writes],
          [(1, 0x8000, 1), (2, 0x9000, 0)])
    check(engine.open_slots(), 1)
    engine.home_response(1, OKAY)
    check(engine.lookup(1), False)
    check(engine.lookup(2), True)
    engine.home_response(2, OKAY)
    check((engine.open_slots(), engine.committed, engine.lookup(2)), (0, 1, False))


@case
def log_and_marker_numbers_wrap(check):
    engine = ready_engine()
    engine.log_sequence[3] = 4097
    engine.marker_number = 4096 + 5
    key = next(k for k in range(100) if key_hash(k)[0] == 3)
    engine.ingest(make_transaction(7, [(key, 0, 1)]))
    check(engine.log_writes[0]["awaddr"], 0x1_0000_0000 + 3 * LOG_REGION + 512)
    respond_log(engine)
    check(engine.markers[0]["awaddr"], 0x2_0000_0000 + 5 * 64)
    check(int.from_bytes(engine.markers[0]["data"], "little") >> 32, 4101)


@case
def crc_error_aborts_with_status_1(check):
    engine = ready_engine()
    stream = make_transaction(5, [(1, 0x100, 1), (2, 0x200, 2), (3, 0x300, 1)])
    stream[2] = (bytes([stream[2][0][0] ^ 1]) + stream[2][0][1:], False)
    engine.ingest(stream)
    check(len(engine.log_writes), 2)
    check(engine.error, ERROR_INGEST_CRC)
    check((engine.lookup(1), engine.lookup(2)), (True, False))
    respond_log(engine)
    check(engine.markers, [])
    check(engine.take_completion(), (5, 1))
    engine.apply()
    check((engine.lookup(1), engine.open_slots(), engine.home_writes), (False, 0, []))


@case
def header_damage_does_not_parse_payload(check):
    engine = ready_engine()
    stream = make_transaction(9, [(1, 0x100, 2), (2, 0x200, 1)])
    beat = bytearray(stream[0][0])
    beat[2] ^= 0x08
    stream[0] = (bytes(beat), False)
    engine.ingest(stream)
    check(len(engine.log_writes), 1)
    check(engine.log_writes[0]["awlen"], 2)
    check(engine.error, ERROR_INGEST_CRC)
    respond_log(engine)
    check(engine.take_completion(), (9, 1))


@case
def format_errors(check):
    engine = ready_engine()
    stream = make_transaction(3, [(1, 0, 1), (2, 0, 1)])
    wrong = make_record(4, 2, 0, 1, first=False, last=True)
    engine.ingest(stream[:1] + [(wrong[0], True)])
    check(engine.error, ERROR_INGEST_FORMAT)
    check(len(engine.log_writes), 1)
    early = make_transaction(6, [(1, 0, 1), (2, 0, 1)])
    engine.ingest([(early[0][0], True)])
    check(len(engine.log_writes), 2)
    respond_log(engine)
    check((engine.take_completion(), engine.take_completion()), ((3, 1), (6, 1)))


@case
def cut_short_by_tlast(check):
    engine = ready_engine()
    stream = make_transaction(8, [(1, 0, 4)])
    engine.ingest(stream[:2] + [(stream[2][0], True)])
    check((len(engine.log_writes[0]["data"]), engine.log_writes[0]["awlen"]), (3, 2))
    check(engine.error, ERROR_INGEST_CRC)


@case
def log_write_error_gives_status_2(check):
    engine = ready_engine()
    engine.ingest(make_transaction(0x11, [(1, 0, 1), (2, 0, 1)]))
    respond_log(engine, SLVERR, only=engine.log_writes[0])
    respond_log(engine)
    check((engine.markers, engine.error), ([], ERROR_LOG_WRITE))
    check(engine.take_completion(), (0x11, 2))
    engine.apply()
    check((engine.lookup(1), engine.lookup(2), engine.open_slots()), (False, False, 0))


@case
def marker_error_keeps_tags(check):
    engine = ready_engine()
    engine.ingest(make_transaction(0x22, [(1, 0, 1)]))
    respond_log(engine)
    engine.log_response(0x40, DECERR)
    check(engine.take_completion(), (0x22, 3))
    check(engine.error, ERROR_MARKER_WRITE)
    engine.apply()
    check((engine.home_writes, engine.open_slots(), engine.lookup(2)), ([], 0, True))
    engine.recovery_done()
    check((engine.lookup(1), engine.lookup(2)), (True, False))


@case
def home_error_keeps_tag(check):
    engine = ready_engine()
    engine.ingest(make_transaction(0x33, [(1, 0xFC0, 2)]))
    respond_log(engine)
    engine.log_response(0x40, OKAY)
    engine.apply()
    check(len(engine.home_writes), 2)
    engine.home_response(1, SLVERR)
    check(engine.open_slots(), 1)
    engine.home_response(1, OKAY)
    check(engine.open_slots(), 1)
    engine.take_completion()
    check((engine.open_slots(), engine.error, engine.status_register() & 1), (0, ERROR_HOME_WRITE, 1))
    engine.recovery_done()
    check((engine.lookup(1), engine.lookup(2)), (True, False))


@case
def apply_crc_injection(check):
    engine = ready_engine()
    engine.inject_apply_crc = True
    engine.ingest(make_transaction(0x44, [(1, 0, 1)]))
    respond_log(engine)
    engine.log_response(0x40, OKAY)
    check(engine.take_completion(), (0x44, 0))
    engine.apply()
    check((engine.home_writes, engine.error, engine.open_slots()), ([], ERROR_APPLY_CRC, 0))
    check(engine.inject_apply_crc, False)
    engine.recovery_done()
    check(engine.lookup(1), True)


@case
def slot_freed_only_after_all_three(check):
    engine = ready_engine()
    engine.ingest(make_transaction(1, [(1, 0, 1)]))
    respond_log(engine)
    engine.log_response(0x40, OKAY)
    engine.apply()
    engine.home_response(1, OKAY)
    check(engine.open_slots(), 1)
    engine.take_completion()
    check(engine.open_slots(), 0)
    engine.ingest(make_transaction(2, [(1, 0, 1)]))
    check(engine.log_writes[-1]["awid"], 0)


@case
def ingest_holds_with_every_slot_open(check):
    engine = ready_engine()
    for tag in range(SLOTS):
        engine.ingest(make_transaction(tag, [(1, 0, 1)]))
    check(engine.status_register() >> 8, 64)
    held = False
    try:
        engine.ingest(make_transaction(99, [(1, 0, 1)]))
    except Held:
        held = True
    check(held, True)
    engine.log_response(0, OKAY)
    engine.log_response(0x40, OKAY)
    engine.apply()
    engine.home_response(1, OKAY)
    engine.take_completion()
    check(engine.ingest(make_transaction(99, [(1, 0, 1)])), 0)


@case
def overflow_blocks_every_lookup(check):
    engine = ready_engine()
    keys = keys_in_one_set(5)
    engine.ingest(make_transaction(1, [(k, 0, 1) for k in keys]))
    check(engine.scoreboard.overflow, 1)
    check((engine.lookup(0x123456789), engine.status_register() & 2), (True, 2))
    respond_log(engine)
    engine.log_response(0x40, OKAY)
    engine.apply()
    for write in engine.home_writes:
        engine.home_response(write["awid"], OKAY)
    check((engine.scoreboard.overflow, engine.lookup(0x123456789)), (0, False))


@case
def alias_blocks(check):
    engine = ready_engine()
    engine.ingest(make_transaction(1, [(0x1234, 0, 1)]))
    check(engine.lookup(0x1234 << 32), True)


@case
def core_reset_enters_recovery(check):
    engine = ready_engine()
    engine.ingest(make_transaction(1, [(1, 0, 1)]))
    engine.core_reset()
    check((engine.lookup(1), engine.status_register(), engine.log_base), (True, 1, 0))
    engine.recovery_done()
    check(engine.lookup(1), False)


@case
def completions_in_resolve_order(check):
    engine = ready_engine()
    engine.ingest(make_transaction(0xA, [(1, 0, 1)]))
    engine.ingest(make_transaction(0xB, [(2, 0, 1)]))
    engine.log_response(1, OKAY)
    engine.log_response(0x41, OKAY)
    engine.log_response(0, OKAY)
    engine.log_response(0x40, OKAY)
    check((engine.take_completion(), engine.take_completion()), ((0xB, 0), (0xA, 0)))
    check([int.from_bytes(m["data"], "little") >> 32 for m in engine.markers], [0, 1])


def bad_case(check):
    engine = ready_engine()
    engine.ingest(make_transaction(0x22, [(1, 0, 1)]))
    respond_log(engine)
    engine.log_response(0x40, SLVERR)
    check(engine.take_completion(), (0x22, 2))


def self_test(with_bad_case):
    cases = list(CASES)
    if with_bad_case:
        bad_case.__name__ = "bad_case_marker_error_as_status_2"
        cases.append(bad_case)
    passed = failed = 0
    for function in cases:
        faults = []

        def check(got, expected):
            if got != expected:
                faults.append(f"got {got!r}, expected {expected!r}")

        try:
            function(check)
        except Exception as error:
            faults.append(f"raised {type(error).__name__}: {error}")
        if faults:
            failed += 1
            print(f"FAIL {function.__name__}")
            for fault in faults:
                print(f"     {fault}")
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Log commit engine reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own cases")
    parser.add_argument("--bad-case", action="store_true",
                        help="add a case with a wrong expectation, which must fail")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(arguments.bad_case) else 1


if __name__ == "__main__":
    sys.exit(main())
