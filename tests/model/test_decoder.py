import random

import pytest

from cre import records as rec
from cre.decoder import ChannelDecoder, ReplayError
from cre.packer import Chain, Channel, Flush, Idle, Vector


def capture(seed, count, snap_len=64, interval=16, log_room=None, abort=()):
    rng = random.Random(seed)
    channel = Channel(snap_len=snap_len, snap_interval=interval, log_room=log_room)
    beats = [rng.getrandbits(16) for _ in range(rec.BEATS)]
    stimulus, shifts = [], {}
    shift_at = None
    for stamp in range(count):
        for group in rng.sample(range(rec.BEATS), rng.randint(0, 5)):
            beats[group] = rng.getrandbits(16)
        stimulus.append(tuple(beats))
        snap = channel.snap_req
        channel.apply(Vector(stimulus[-1], snap=snap))
        if snap:
            shift_at = stamp + rng.randint(0, 4)
        if stamp == shift_at:
            snapshot = channel.pending
            shifted = tuple(rng.getrandbits(snapshot.length) for _ in range(rec.LANES))
            aborted = snapshot.stamp in abort
            channel.apply(Chain(shifted, abort_at=snapshot.length // 2 if aborted else None))
            shifts[snapshot.stamp] = shifted
            shift_at = None
        if stamp % 37 == 36:
            channel.apply(Idle())
    channel.apply(Flush())
    return channel, stimulus, shifts


def drained(channel):
    return [(word.drain_kind, word.data) for word in channel.sent]


def test_rebuilds_every_vector():
    channel, stimulus, _ = capture(20, 150)
    decoder = ChannelDecoder(drained(channel))
    assert not decoder.errors
    assert [decoder.vectors[stamp] for stamp in range(150)] == stimulus
    assert decoder.key_stamps() == {snapshot.stamp for snapshot in decoder.snapshots}


def test_replay_from_each_snapshot():
    for snap_len in rec.SNAP_LENGTHS:
        channel, stimulus, shifts = capture(21 + snap_len, 120, snap_len=snap_len)
        decoder = ChannelDecoder(drained(channel))
        assert not decoder.errors
        starts = sorted(shifts)
        assert starts == [16, 32, 48, 64, 80, 96, 112]
        for index, start in enumerate(starts):
            end = starts[index + 1] - 1 if index + 1 < len(starts) else 119
            for stamp in (start, end):
                replay = decoder.replay(stamp)
                assert replay.first == start
                assert replay.snapshot.lanes == shifts[start]
                assert replay.snapshot.length == snap_len
                assert list(replay.vectors) == stimulus[start:stamp + 1]
        with pytest.raises(ReplayError):
            decoder.replay(15)


def test_replay_in_drain_order():
    channel, stimulus, shifts = capture(22, 80)
    snapshot_words = [(1, word.data) for word in channel.snapshot_words]
    log_words = [(0, word.data) for word in channel.log_words]
    decoder = ChannelDecoder(snapshot_words + log_words)
    assert decoder.replay(70).vectors == tuple(stimulus[64:71])


def test_aborted_snapshot_is_skipped():
    channel, stimulus, shifts = capture(23, 80, abort={32})
    decoder = ChannelDecoder(drained(channel))
    assert not decoder.errors
    assert [snapshot.aborted for snapshot in decoder.snapshots] == [False, True, False, False]
    replay = decoder.replay(40)
    assert replay.first == 16 and list(replay.vectors) == stimulus[16:41]


def test_lost_vectors_are_reported():
    def room(stamp, written):
        return 0 if 40 <= stamp < 45 else 64

    channel, stimulus, shifts = capture(24, 80, log_room=room)
    decoder = ChannelDecoder(drained(channel))
    assert decoder.lost == [(40, 5)]
    assert decoder.lost_stamps() == set(range(40, 45))
    assert decoder.replay(39).vectors == tuple(stimulus[32:40])
    with pytest.raises(ReplayError, match="dropped 40-44"):
        decoder.replay(44)
    with pytest.raises(ReplayError, match="masked against a vector that was not logged 45"):
        decoder.replay(45)
    assert decoder.replay(60).vectors == tuple(stimulus[48:61])


def test_damaged_word_is_reported():
    channel, stimulus, shifts = capture(25, 60)
    words = drained(channel)
    log_positions = [index for index, (kind, _) in enumerate(words) if kind == 0]
    kind, data = words[log_positions[3]]
    words[log_positions[3]] = (kind, data ^ (1 << 77))
    decoder = ChannelDecoder(words)
    assert decoder.errors
    stamps = [stamp for stamp in range(60) if decoder.vectors.get(stamp) != stimulus[stamp]]
    assert stamps

    # damaged snapshot word
    first_snapshot = next(index for index, (kind, _) in enumerate(words) if kind == 1)
    kind, data = words[first_snapshot]
    words[first_snapshot] = (kind, data ^ (1 << 100))
    decoder = ChannelDecoder(words)
    assert any("snapshot 16 has a bad CRC" in error for error in decoder.errors)


def test_missing_words_are_reported():
    channel, stimulus, shifts = capture(26, 60)
    words = drained(channel)
    last_log = max(index for index, (kind, _) in enumerate(words) if kind == 0)
    decoder = ChannelDecoder(words[:last_log])
    with pytest.raises(ReplayError, match="not in the log stream"):
        decoder.replay(59)
