import random

import pytest

from cre import records as rec
from cre.decoder import ChannelDecoder, ReplayError
from cre.packer import (Chain, Channel, Config, ERR_CHAIN_FIRST_MID, ERR_CHAIN_UNEXPECTED,
                        ERR_SNAP_UNREQUESTED, Flush, Idle, STREAM_LOG, STREAM_SNAPSHOT, Vector)


def vectors(rng, count, changes=3):
    beats = [rng.getrandbits(16) for _ in range(rec.BEATS)]
    result = []
    for _ in range(count):
        for group in rng.sample(range(rec.BEATS), changes):
            beats[group] = rng.getrandbits(16)
        result.append(tuple(beats))
    return result


def lanes(rng, length):
    return tuple(rng.getrandbits(length) for _ in range(rec.LANES))


def log_records(words):
    fields = rec.fields_from_words([word.data for word in words])
    records, position = [], 0
    while position < len(fields):
        record, position = rec.decode_record(fields, position)
        if not isinstance(record, rec.Pad):
            records.append(record)
    return records


def test_record_closed_after_each_count():
    rng = random.Random(10)
    for count in range(1, 9):
        channel = Channel(snap_en=False)
        channel.run([Vector(beats) for beats in vectors(rng, count)] + [Flush()])
        assert channel.log_stream.residue == []
        records = log_records(channel.log_words)
        assert [len(record.vectors) for record in records] == [count]
        assert records[0].crc == rec.CRC_GOOD
        assert records[0].vectors[0].mask == rec.FULL_MASK


def test_record_closes_after_eight_vectors():
    rng = random.Random(11)
    channel = Channel(snap_en=False)
    channel.run([Vector(beats) for beats in vectors(rng, 19)] + [Idle()])
    records = log_records(channel.log_words)
    assert [len(record.vectors) for record in records] == [8, 8, 3]
    assert [record.stamp for record in records] == [0, 8, 16]
    assert [vector.mask for vector in records[1].vectors].count(rec.FULL_MASK) == 0


def snapshot_channel(snap_len, rng, interval=16):
    channel = Channel(snap_len=snap_len, snap_interval=interval)
    channel.run([Vector(beats) for beats in vectors(rng, interval)])
    assert channel.snap_req
    channel.apply(Vector(vectors(rng, 1)[0], snap=True))
    assert not channel.snap_req
    return channel


def test_snapshot_word_counts():
    rng = random.Random(12)
    for snap_len, expected in zip(rec.SNAP_LENGTHS, (9, 17, 25, 33)):
        channel = snapshot_channel(snap_len, rng)
        shifted = lanes(rng, snap_len)
        channel.apply(Chain(shifted))
        words = channel.snapshot_words
        assert len(words) == expected
        assert [word.eos for word in words] == [False] * (expected - 1) + [True]
        assert {(word.kind, word.epoch, word.full_epoch) for word in words} == {(STREAM_SNAPSHOT, 1, 1)}
        record, _ = rec.decode_record(rec.fields_from_words([word.data for word in words]), 0)
        assert record == rec.SnapshotRecord(16, snap_len, shifted)


def test_snapshot_length_is_taken_at_request():
    rng = random.Random(13)
    channel = Channel(snap_len=256)
    channel.run([Vector(beats) for beats in vectors(rng, 16)])
    channel.run([Config(snap_len=64), Vector(vectors(rng, 1)[0], snap=True), Chain(lanes(rng, 256))])
    assert len(channel.snapshot_words) == 33
    with pytest.raises(ValueError):
        snapshot_channel(64, rng).apply(Chain(lanes(rng, 128)))


def test_snapshot_start_closes_log_and_opens_epoch():
    rng = random.Random(14)
    stimulus = vectors(rng, 40)
    channel = Channel(snap_len=64)
    channel.run([Vector(beats) for beats in stimulus[:16]])
    channel.run([Vector(stimulus[16], snap=True)] + [Vector(beats) for beats in stimulus[17:20]])
    channel.run([Chain(lanes(rng, 64))] + [Vector(beats) for beats in stimulus[20:]] + [Flush()])

    # key record at stamp 16
    records = log_records(channel.log_words)
    key = [record for record in records if record.key]
    assert len(key) == 1 and key[0].stamp == 16
    assert key[0].vectors[0].mask == rec.FULL_MASK
    assert key[0].vectors[0].beats == stimulus[16]
    assert records[records.index(key[0]) - 1].vectors[-1].stamp == 15

    # log word epochs
    fields_before = 0
    for record in records[:records.index(key[0])]:
        fields_before += len(record.fields())
    boundary = -(-fields_before // 8)
    assert [word.full_epoch for word in channel.log_words] == [0] * boundary + [1] * (len(channel.log_words) - boundary)
    assert all(word.kind == STREAM_LOG and not word.eos for word in channel.log_words)


def test_request_rules():
    rng = random.Random(15)
    channel = Channel(snap_len=64, snap_interval=16)

    # unrequested snapshot and chain
    channel.run([Vector(beats) for beats in vectors(rng, 5)] + [Vector(vectors(rng, 1)[0], snap=True)])
    assert channel.err == ERR_SNAP_UNREQUESTED and channel.epoch == 0
    channel.apply(Chain(lanes(rng, 64)))
    assert channel.err & ERR_CHAIN_UNEXPECTED
    channel.run([Vector(beats) for beats in vectors(rng, 10)])
    assert channel.snap_req and channel.stamp == 16

    # accepted, then deferred
    channel.run([Vector(vectors(rng, 1)[0], snap=True)] + [Vector(beats) for beats in vectors(rng, 20)])
    assert channel.epoch == 1 and not channel.snap_req
    assert channel.snap_defer == 1
    channel.apply(Chain(lanes(rng, 64)))
    assert channel.snap_req and channel.snap_defer == 1

    # refused settings
    channel.run([Config(snap_interval=15), Config(snap_len=100)])
    assert channel.refused == 2 and channel.snap_interval == 16 and channel.snap_len == 64


def test_aborted_snapshot():
    rng = random.Random(16)
    channel = snapshot_channel(128, rng)
    shifted = lanes(rng, 128)
    channel.apply(Chain(shifted, abort_at=70))
    assert channel.err & ERR_CHAIN_FIRST_MID
    record, _ = rec.decode_record(rec.fields_from_words([word.data for word in channel.snapshot_words]), 0)
    assert record.crc == rec.CRC_INVERTED
    assert record.lanes == tuple(lane & ((1 << 70) - 1) for lane in shifted)
    assert len(channel.snapshot_words) == 17 and channel.snapshot_words[-1].eos


def test_admission_exact_room():
    beats = tuple(range(16))
    # a first vector is 4 + 18 + 3 fields, so its record needs four words
    admitted = Channel(snap_en=False, log_room=lambda stamp, written: 4).run([Vector(beats)])
    assert admitted.vec_drop == 0
    dropped = Channel(snap_en=False, log_room=lambda stamp, written: 3).run([Vector(beats)])
    assert dropped.vec_drop == 1 and dropped.log_stream.residue == [] and dropped.log_words == []


def test_drop_closes_record_and_reports_loss():
    rng = random.Random(17)
    stimulus = vectors(rng, 30)

    def room(stamp, written):
        return 0 if 10 <= stamp < 14 else 64

    channel = Channel(snap_en=False, log_room=room)
    channel.run([Vector(beats) for beats in stimulus] + [Flush()])
    assert channel.vec_drop == 4

    # records around the loss
    records = log_records(channel.log_words)
    assert [type(record).__name__ for record in records] == ["LogRecord", "LogRecord", "LossRecord",
                                                             "LogRecord", "LogRecord"]
    assert records[1].vectors[-1].stamp == 9
    assert (records[2].stamp, records[2].count) == (10, 4)
    assert records[3].stamp == 14 and records[3].vectors[0].mask != rec.FULL_MASK

    # decoded loss
    decoder = ChannelDecoder([(word.drain_kind, word.data) for word in channel.sent])
    assert decoder.lost == [(10, 4)]
    assert not decoder.errors
    assert None in decoder.vectors[14]
    assert decoder.vectors[9] == stimulus[9]


def test_log_never_exceeds_room():
    rng = random.Random(18)
    capacity = 64
    read = [0]

    def room(stamp, written):
        read[0] = max(read[0], min(written, stamp // 2))
        return capacity - (written - read[0])

    channel = Channel(snap_len=64, log_room=room)
    for index, beats in enumerate(vectors(rng, 300, changes=16)):
        channel.apply(Vector(beats, snap=channel.snap_req))
        if channel.pending is not None and index % 7 == 0:
            channel.apply(Chain(lanes(rng, 64)))
        assert len(channel.log_words) - read[0] <= capacity
    assert channel.vec_drop > 0
    decoder = ChannelDecoder([(word.drain_kind, word.data) for word in channel.sent])
    assert sum(count for _, count in decoder.lost) <= channel.vec_drop


def test_loss_written_at_snapshot_start_keeps_old_epoch():
    rng = random.Random(19)
    stimulus = vectors(rng, 20)

    def room(stamp, written):
        return 0 if stamp == 15 else 64

    channel = Channel(snap_len=64, log_room=room)
    channel.run([Vector(beats) for beats in stimulus[:16]])
    channel.run([Vector(stimulus[16], snap=True), Flush()])

    # loss before the key record
    records = log_records(channel.log_words)
    loss = next(record for record in records if isinstance(record, rec.LossRecord))
    assert (loss.stamp, loss.count) == (15, 1)
    assert records[records.index(loss) + 1].key

    # loss word epoch
    loss_fields = sum(len(record.fields()) for record in records[:records.index(loss) + 1])
    loss_word = (loss_fields - 1) // 8
    assert channel.log_words[loss_word].full_epoch == 0
    assert channel.log_words[loss_word + 1].full_epoch == 1


def test_dropped_key_vector_leaves_epoch_unreplayable():
    rng = random.Random(20)
    stimulus = vectors(rng, 40)

    def room(stamp, written):
        return 0 if stamp == 16 else 64

    channel = Channel(snap_len=64, log_room=room)
    channel.run([Vector(beats) for beats in stimulus[:16]])
    channel.run([Vector(stimulus[16], snap=True), Chain(lanes(rng, 64))])
    channel.run([Vector(beats) for beats in stimulus[17:]] + [Flush()])

    # epoch 1 not replayable
    decoder = ChannelDecoder([(word.drain_kind, word.data) for word in channel.sent])
    assert decoder.lost == [(16, 1)] and decoder.key_stamps() == set()
    assert None in decoder.vectors[17]
    with pytest.raises(ReplayError, match="dropped 16"):
        decoder.replay(20)
