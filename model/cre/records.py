import zlib
from dataclasses import dataclass

# record kinds
KIND_PAD = 0
KIND_LOG = 1
KIND_SNAPSHOT = 2
KIND_LOSS = 3

# header flags
FLAG_KEY = 1 << 8
FLAG_LOG_LOSS = 1 << 9
FLAG_SNAPSHOT_LOSS = 1 << 10

# vector and end tags
VECTOR_TAG = 0xA5
END_TAG = 0xE0

# field and record sizes
BEATS = 16
LANES = 16
FIELDS_PER_WORD = 8
HEADER_FIELDS = 4
MAX_VECTORS = 8
LOSS_FIELDS = 8
FULL_MASK = 0xFFFF
STAMP_BITS = 40
STAMP_MASK = (1 << STAMP_BITS) - 1
SNAP_LENGTHS = (64, 128, 192, 256)

# crc parameters
CRC_POLY_REFLECTED = 0xEDB88320
CRC_INIT = 0xFFFFFFFF

# crc verdicts
CRC_GOOD = "good"
CRC_INVERTED = "inverted"
CRC_BAD = "bad"


class RecordError(ValueError):
    pass


class Truncated(RecordError):
    pass


# crc helpers

def field_bytes(fields):
    return b"".join((field & 0xFFFF).to_bytes(2, "little") for field in fields)


def crc32(fields):
    return zlib.crc32(field_bytes(fields))


def crc_step(state, field):
    # one 16-bit field into the raw register, low byte first, as the packer absorbs it
    state ^= field & 0xFFFF
    for _ in range(16):
        state = (state >> 1) ^ (CRC_POLY_REFLECTED if state & 1 else 0)
    return state


def crc32_bitwise(fields):
    state = CRC_INIT
    for field in fields:
        state = crc_step(state, field)
    return state ^ CRC_INIT


def split32(value):
    return [value & 0xFFFF, (value >> 16) & 0xFFFF]


def join32(fields):
    return fields[0] | (fields[1] << 16)


# crc check result
def crc_status(stored, computed):
    if stored == computed:
        return CRC_GOOD
    if stored == computed ^ 0xFFFFFFFF:
        return CRC_INVERTED
    return CRC_BAD


# record header

@dataclass(frozen=True)
class Header:
    kind: int
    flags: int = 0
    stamp: int = 0
    length: int = 0

    def fields(self):
        value = self.kind | self.flags | ((self.stamp & STAMP_MASK) << 16) | (self.length << 56)
        return [(value >> (16 * index)) & 0xFFFF for index in range(HEADER_FIELDS)]


# header decode
def parse_header(fields):
    value = 0
    for index, field in enumerate(fields[:HEADER_FIELDS]):
        value |= field << (16 * index)
    if value & 0xF0:
        raise RecordError(f"header bits 7:4 are {(value >> 4) & 0xF:#x}, not 0")
    return Header(kind=value & 0xF, flags=value & 0xFF00, stamp=(value >> 16) & STAMP_MASK, length=value >> 56)


# record types

@dataclass(frozen=True)
class LogVector:
    stamp: int
    mask: int
    beats: tuple

    def fields(self):
        if len(self.beats) != bin(self.mask).count("1"):
            raise RecordError(f"mask {self.mask:#06x} does not match {len(self.beats)} beats")
        return [(VECTOR_TAG << 8) | (self.stamp & 0xFF), self.mask, *self.beats]


@dataclass(frozen=True)
class LogRecord:
    stamp: int
    vectors: tuple
    key: bool = False
    crc: str = CRC_GOOD

    def fields(self):
        if not 1 <= len(self.vectors) <= MAX_VECTORS:
            raise RecordError(f"a log record holds 1 to {MAX_VECTORS} vectors, not {len(self.vectors)}")
        header = Header(KIND_LOG, FLAG_KEY if self.key else 0, self.stamp)
        body = header.fields()
        for vector in self.vectors:
            body += vector.fields()
        body.append((END_TAG << 8) | len(self.vectors))
        return body + split32(crc32(body))


@dataclass(frozen=True)
class SnapshotRecord:
    stamp: int
    length: int
    lanes: tuple
    crc: str = CRC_GOOD

    @property
    def aborted(self):
        return self.crc == CRC_INVERTED

    @property
    def usable(self):
        return self.crc == CRC_GOOD

    def fields(self):
        if self.length not in SNAP_LENGTHS:
            raise RecordError(f"SNAP_LEN {self.length} is not one of {SNAP_LENGTHS}")
        if len(self.lanes) != LANES or any(lane >> self.length for lane in self.lanes):
            raise RecordError(f"a snapshot needs {LANES} lanes of {self.length} bits")
        body = Header(KIND_SNAPSHOT, 0, self.stamp, self.length // 64).fields()
        for row in range(self.length // 64):
            for lane in self.lanes:
                word = (lane >> (64 * row)) & ((1 << 64) - 1)
                body += [(word >> (16 * index)) & 0xFFFF for index in range(4)]
        crc = crc32(body)
        if self.crc == CRC_INVERTED:
            crc ^= 0xFFFFFFFF
        return body + split32(crc)


@dataclass(frozen=True)
class LossRecord:
    stamp: int
    count: int
    flags: int = FLAG_LOG_LOSS
    crc: str = CRC_GOOD

    def fields(self):
        body = Header(KIND_LOSS, self.flags, self.stamp).fields() + split32(self.count)
        return body + split32(crc32(body))


@dataclass(frozen=True)
class Pad:
    count: int


def pad_fields(position):
    return [0] * (-position % FIELDS_PER_WORD)


def snapshot_words(snap_len):
    return -(-(64 + 16 * snap_len + 32) // 128)


# record decode

# checked field slice
def _take(fields, position, count):
    if position + count > len(fields):
        raise Truncated(f"record at field {position} runs past the end of the stream")
    return fields[position:position + count]


# record at a position
def decode_record(fields, position):
    first = _take(fields, position, 1)[0]
    if first & 0xF == KIND_PAD:
        end = position + (-position % FIELDS_PER_WORD or FIELDS_PER_WORD)
        if any(fields[position:end]):
            raise RecordError(f"padding at field {position} is not zero")
        return Pad(end - position), end

    # by header kind
    header = parse_header(_take(fields, position, HEADER_FIELDS))
    if header.kind == KIND_LOG:
        return _decode_log(fields, position, header)
    if header.kind == KIND_SNAPSHOT:
        return _decode_snapshot(fields, position, header)
    if header.kind == KIND_LOSS:
        return _decode_loss(fields, position, header)
    raise RecordError(f"unknown record kind {header.kind} at field {position}")


def _decode_log(fields, start, header):
    if header.length or header.flags & ~FLAG_KEY:
        raise RecordError(f"log header at field {start} has length {header.length}, flags {header.flags:#x}")
    position = start + HEADER_FIELDS
    vectors = []
    while True:
        field = _take(fields, position, 1)[0]
        if field >> 8 == VECTOR_TAG:
            if len(vectors) == MAX_VECTORS:
                raise RecordError(f"log record at field {start} has more than {MAX_VECTORS} vectors")
            stamp = (header.stamp + len(vectors)) & STAMP_MASK
            if field & 0xFF != stamp & 0xFF:
                raise RecordError(f"vector tag {field:#06x} at field {position} does not match stamp {stamp}")
            mask = _take(fields, position + 1, 1)[0]
            changed = bin(mask).count("1")
            beats = tuple(_take(fields, position + 2, changed))
            vectors.append(LogVector(stamp, mask, beats))
            position += 2 + changed
        elif field >> 8 == END_TAG:
            count = field & 0xFF
            if count != len(vectors) or not vectors:
                raise RecordError(f"end tag {field:#06x} at field {position} after {len(vectors)} vectors")
            position += 1
            break
        else:
            raise RecordError(f"field {field:#06x} at field {position} is neither a vector tag nor an end tag")
    # stored and computed crc
    stored = join32(_take(fields, position, 2))
    status = crc_status(stored, crc32(fields[start:position]))
    record = LogRecord(header.stamp, tuple(vectors), bool(header.flags & FLAG_KEY), status)
    return record, position + 2


def _decode_snapshot(fields, start, header):
    if header.flags or not 1 <= header.length <= 4:
        raise RecordError(f"snapshot header at field {start} has length {header.length}, flags {header.flags:#x}")
    length = 64 * header.length
    body = _take(fields, start + HEADER_FIELDS, length)
    lanes = [0] * LANES
    for row in range(header.length):
        for lane in range(LANES):
            offset = 4 * (row * LANES + lane)
            word = sum(body[offset + index] << (16 * index) for index in range(4))
            lanes[lane] |= word << (64 * row)
    position = start + HEADER_FIELDS + length
    stored = join32(_take(fields, position, 2))
    status = crc_status(stored, crc32(fields[start:position]))
    return SnapshotRecord(header.stamp, length, tuple(lanes), status), position + 2


def _decode_loss(fields, start, header):
    if header.length or not header.flags or header.flags & ~(FLAG_LOG_LOSS | FLAG_SNAPSHOT_LOSS):
        raise RecordError(f"loss header at field {start} has length {header.length}, flags {header.flags:#x}")
    count = join32(_take(fields, start + HEADER_FIELDS, 2))
    position = start + HEADER_FIELDS + 2
    stored = join32(_take(fields, position, 2))
    status = crc_status(stored, crc32(fields[start:position]))
    return LossRecord(header.stamp, count, header.flags, status), position + 2


# word packing

def words_from_fields(fields):
    if len(fields) % FIELDS_PER_WORD:
        raise RecordError(f"{len(fields)} fields do not fill whole words")
    words = []
    for start in range(0, len(fields), FIELDS_PER_WORD):
        words.append(sum(field << (16 * index) for index, field in enumerate(fields[start:start + FIELDS_PER_WORD])))
    return words


def fields_from_words(words):
    return [(word >> (16 * index)) & 0xFFFF for word in words for index in range(FIELDS_PER_WORD)]
