import random
import zlib

import pytest

from cre import records as rec


def fields_of(text):
    return [text[index] | (text[index + 1] << 8) for index in range(0, len(text), 2)]


def test_crc_known_values():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert rec.crc32(fields_of(b"12345678")) == 0x9AE0DAAF
    assert rec.crc32_bitwise(fields_of(b"12345678")) == 0x9AE0DAAF
    assert rec.crc32([]) == 0


def test_crc_bitwise_matches_zlib():
    rng = random.Random(1)
    for length in range(0, 40, 3):
        fields = [rng.getrandbits(16) for _ in range(length)]
        assert rec.crc32_bitwise(fields) == rec.crc32(fields)


def test_header_layout():
    header = rec.Header(rec.KIND_LOG, rec.FLAG_KEY, 0x123456789A)
    assert header.fields() == [0x0101, 0x789A, 0x3456, 0x0012]
    snapshot = rec.Header(rec.KIND_SNAPSHOT, 0, 5, 4)
    assert snapshot.fields() == [0x0002, 0x0005, 0x0000, 0x0400]
    assert rec.parse_header(header.fields()) == header
    with pytest.raises(rec.RecordError):
        rec.parse_header([0x0011, 0, 0, 0])


def test_field_placement():
    fields = list(range(1, 17))
    words = rec.words_from_fields(fields)
    assert len(words) == 2
    for index, field in enumerate(fields):
        assert (words[index // 8] >> (16 * (index % 8))) & 0xFFFF == field
    assert rec.fields_from_words(words) == fields


def random_log(rng, stamp, count, key=False):
    vectors = []
    for offset in range(count):
        mask = rec.FULL_MASK if key and offset == 0 else rng.getrandbits(16)
        beats = tuple(rng.getrandbits(16) for _ in range(bin(mask).count("1")))
        vectors.append(rec.LogVector((stamp + offset) & rec.STAMP_MASK, mask, beats))
    return rec.LogRecord(stamp, tuple(vectors), key)


def test_log_round_trip():
    rng = random.Random(2)
    for count in range(1, 9):
        record = random_log(rng, (1 << 40) - 3, count, key=count % 2 == 0)
        fields = record.fields()
        decoded, after = rec.decode_record(fields, 0)
        assert after == len(fields)
        assert decoded == record
        assert fields[-3] == 0xE000 | count


def test_log_with_empty_mask():
    record = rec.LogRecord(7, (rec.LogVector(7, 0, ()),))
    fields = record.fields()
    assert len(fields) == 4 + 2 + 1 + 2
    assert rec.decode_record(fields, 0)[0] == record


def test_snapshot_round_trip():
    rng = random.Random(3)
    for length in rec.SNAP_LENGTHS:
        lanes = tuple(rng.getrandbits(length) for _ in range(rec.LANES))
        for status in (rec.CRC_GOOD, rec.CRC_INVERTED):
            record = rec.SnapshotRecord(1000, length, lanes, status)
            fields = record.fields()
            assert len(fields) == 4 + length + 2
            decoded, after = rec.decode_record(fields, 0)
            assert after == len(fields)
            assert decoded == record
        assert fields[4:8] == [(lanes[0] >> (16 * index)) & 0xFFFF for index in range(4)]


def test_loss_round_trip():
    for flags in (rec.FLAG_LOG_LOSS, rec.FLAG_SNAPSHOT_LOSS):
        record = rec.LossRecord(123456, 70000, flags)
        fields = record.fields()
        assert len(fields) == rec.LOSS_FIELDS
        assert fields[4:6] == [70000 & 0xFFFF, 1]
        assert rec.decode_record(fields, 0) == (record, 8)


def test_pad_round_trip():
    log = rec.LogRecord(3, (rec.LogVector(3, 1, (5,)),)).fields()
    stream = log + rec.pad_fields(len(log))
    assert len(stream) == 16
    _, after = rec.decode_record(stream, 0)
    assert after == len(log)
    assert rec.decode_record(stream, after) == (rec.Pad(len(stream) - after), len(stream))
    assert rec.decode_record(stream + [0] * 8, 16) == (rec.Pad(8), 24)

    # non-zero padding
    dirty = list(stream)
    dirty[-1] = 0x0100
    with pytest.raises(rec.RecordError):
        rec.decode_record(dirty, after)


def test_corruption_is_detected():
    rng = random.Random(4)
    record = random_log(rng, 50, 5)
    fields = record.fields()
    for index in (0, 5, len(fields) - 1):
        damaged = list(fields)
        damaged[index] ^= 1 << (index % 16)
        try:
            decoded, _ = rec.decode_record(damaged, 0)
        except rec.RecordError:
            continue
        assert decoded.crc == rec.CRC_BAD

    # damaged snapshot
    lanes = tuple(rng.getrandbits(64) for _ in range(rec.LANES))
    fields = rec.SnapshotRecord(0, 64, lanes).fields()
    fields[10] ^= 0x8000
    assert rec.decode_record(fields, 0)[0].crc == rec.CRC_BAD


def test_malformed_log_is_refused():
    fields = rec.LogRecord(3, (rec.LogVector(3, 1, (5,)), rec.LogVector(4, 0, ()))).fields()
    wrong_count = list(fields)
    wrong_count[-3] = 0xE001
    with pytest.raises(rec.RecordError):
        rec.decode_record(wrong_count, 0)
    wrong_stamp = list(fields)
    wrong_stamp[7] = 0xA505
    with pytest.raises(rec.RecordError):
        rec.decode_record(wrong_stamp, 0)
    with pytest.raises(rec.Truncated):
        rec.decode_record(fields[:-1], 0)


def test_snapshot_word_counts():
    assert [rec.snapshot_words(length) for length in rec.SNAP_LENGTHS] == [9, 17, 25, 33]
