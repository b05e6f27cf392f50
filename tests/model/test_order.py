import random

import pytest

from cre.decoder import ChannelDecoder
from cre.order import (Drained, EpochResolver, OrderError, check_order, drain_sequence,
                       resolve_epochs, tag_ahead)
from cre.packer import DRAIN_LOG, DRAIN_SNAPSHOT, STREAM_LOG, STREAM_SNAPSHOT
from test_decoder import capture


def test_resolution_of_a_jump_from_2_to_28():
    for last_words in (27, 28):
        resolver = EpochResolver()
        for snapshot in (1, 2):
            assert resolver.resolve(STREAM_SNAPSHOT, snapshot % 4, True) == snapshot
        assert resolver.resolve(STREAM_LOG, 2, False) == 2
        for snapshot in range(3, last_words + 1):
            assert resolver.resolve(STREAM_SNAPSHOT, snapshot % 4, False) == snapshot
            assert resolver.resolve(STREAM_SNAPSHOT, snapshot % 4, True) == snapshot
        assert resolver.resolve(STREAM_LOG, 28 % 4, False) == 28


def jump_channel():
    # every vector from epoch 3 to the key vector of epoch 28 is dropped
    def room(stamp, written):
        return 0 if 48 <= stamp <= 448 else 64

    return capture(30, 480, log_room=room)[0]


def test_jump_from_2_to_28_in_the_packer():
    channel = jump_channel()
    log_epochs = sorted({word.full_epoch for word in channel.log_words})
    assert log_epochs == [0, 1, 2, 28, 29]
    assert resolve_epochs(channel.sent) == [word.full_epoch for word in channel.sent]
    decoder = ChannelDecoder([(word.drain_kind, word.data) for word in channel.sent])
    assert decoder.lost == [(48, 401)]
    for seed in range(4):
        check_order(drain_sequence({0: channel.sent}, random.Random(seed)))


def test_resolver_rejects_a_word_outside_its_window():
    resolver = EpochResolver()
    assert resolver.resolve(STREAM_LOG, 0, False) == 0
    assert resolver.resolve(STREAM_LOG, 1, False) == 1
    with pytest.raises(OrderError):
        resolver.resolve(STREAM_LOG, 2, False)
    with pytest.raises(OrderError):
        resolver.resolve(STREAM_SNAPSHOT, 2, True)


def two_channels():
    return {channel: capture(40 + channel, 200, log_room=None)[0].sent for channel in (0, 2)}


def test_drain_orders_keep_the_rule():
    sent = two_channels()
    for seed in range(6):
        drained = drain_sequence(sent, random.Random(seed))
        finished = check_order(drained)
        assert finished == {0: 12, 2: 12}
        for channel in sent:
            words = [(word.kind, word.data) for word in drained if word.channel == channel]
            decoder = ChannelDecoder(words)
            assert not decoder.errors
            assert len(decoder.replay(199).vectors) == 200 - 192


def test_log_word_released_early_is_rejected():
    drained = drain_sequence(two_channels(), random.Random(7))
    check_order(drained)

    # epoch 3 on channel 2
    log_index = next(index for index, word in enumerate(drained)
                     if word.kind == DRAIN_LOG and word.epoch == 3 and word.channel == 2)
    eos_index = next(index for index, word in enumerate(drained)
                     if word.kind == DRAIN_SNAPSHOT and word.eos and word.epoch == 3 and word.channel == 2)
    assert eos_index < log_index
    # one log word moved early
    early = list(drained)
    early.insert(eos_index, early.pop(log_index))
    with pytest.raises(OrderError, match="log word of epoch 3 left after only 2"):
        check_order(early)


def test_checker_rejects_reordered_streams():
    words = [Drained(1, DRAIN_SNAPSHOT, 1, True), Drained(1, DRAIN_LOG, 1), Drained(1, DRAIN_LOG, 0)]
    with pytest.raises(OrderError, match="after one of epoch 1"):
        check_order(words)
    with pytest.raises(OrderError, match="snapshot word of epoch 2"):
        check_order([Drained(1, DRAIN_SNAPSHOT, 2, True)])
    assert check_order([Drained(1, DRAIN_LOG, 0), Drained(1, DRAIN_SNAPSHOT, 1, True)]) == {1: 1}


def test_two_bit_tags_release_early():
    sent = {0: jump_channel().sent}
    failures = 0
    for seed in range(10):
        drained = drain_sequence(sent, random.Random(seed), tag_bits=2)
        try:
            check_order(drained)
        except OrderError:
            failures += 1
    assert failures


def test_tag_compare():
    assert not tag_ahead(5, 5)
    assert tag_ahead(6, 5)
    assert tag_ahead(33, 5)
    assert not tag_ahead(4, 5)
    assert tag_ahead(1, 62)
    assert not tag_ahead(62, 1)
