from collections import defaultdict, deque
from dataclasses import dataclass

from .packer import DRAIN_LOG, DRAIN_SNAPSHOT, STREAM_LOG, STREAM_SNAPSHOT

TAG_BITS = 6


class OrderError(Exception):
    pass


@dataclass(frozen=True)
class Drained:
    channel: int
    kind: int
    epoch: int
    eos: bool = False
    data: int = 0


class EpochResolver:
    """Full epochs of one channel's words in the order the partition sends them."""

    def __init__(self):
        self.eos_count = 0

    def resolve(self, kind, epoch, eos):
        if kind == STREAM_SNAPSHOT:
            full = self.eos_count + 1
            if full % 4 != epoch:
                raise OrderError(f"snapshot word tagged {epoch} while snapshot {full} is open")
            if eos:
                self.eos_count += 1
            return full
        if kind != STREAM_LOG:
            raise OrderError(f"unknown word kind {kind}")

        # the partition sends a log word of epoch E after the last word of
        # snapshot E-1 and before the last word of snapshot E+1
        for full in (self.eos_count, self.eos_count + 1):
            if full % 4 == epoch:
                return full
        raise OrderError(f"log word tagged {epoch} after {self.eos_count} snapshot last words")


def resolve_epochs(words):
    resolver = EpochResolver()
    return [resolver.resolve(word.kind, word.epoch, word.eos) for word in words]


def check_order(words):
    # per-channel progress
    finished = defaultdict(int)
    log_epoch = defaultdict(int)
    for index, word in enumerate(words):
        channel = word.channel
        if word.kind == DRAIN_SNAPSHOT:
            if word.epoch != finished[channel] + 1:
                raise OrderError(f"word {index}: channel {channel} snapshot word of epoch {word.epoch} "
                                 f"while snapshot {finished[channel] + 1} is open")
            if word.eos:
                finished[channel] += 1
        elif word.kind == DRAIN_LOG:
            if word.epoch > finished[channel]:
                raise OrderError(f"word {index}: channel {channel} log word of epoch {word.epoch} left "
                                 f"after only {finished[channel]} snapshot last words")
            if word.epoch < log_epoch[channel]:
                raise OrderError(f"word {index}: channel {channel} log word of epoch {word.epoch} "
                                 f"after one of epoch {log_epoch[channel]}")
            log_epoch[channel] = word.epoch
        else:
            raise OrderError(f"word {index}: unknown drain kind {word.kind}")
    return dict(finished)


def tag_ahead(tag, count, bits=TAG_BITS):
    # modulo compare, sound while the queued epochs span less than half the tag range
    distance = (tag - count) % (1 << bits)
    return 0 < distance < 1 << (bits - 1)


def drain_sequence(sent, rng, tag_bits=TAG_BITS):
    """A random drain order the top may give, from each channel's words in send order.

    The top is reduced to one snapshot queue and one log queue per channel, log
    tags of tag_bits bits and a count of granted snapshot last words.
    """
    # arrivals, queues and grants
    arriving = {channel: deque(words) for channel, words in sent.items()}
    resolvers = {channel: EpochResolver() for channel in sent}
    snap_queue = {channel: deque() for channel in sent}
    log_queue = {channel: deque() for channel in sent}
    granted = {channel: 0 for channel in sent}
    drained = []

    while any(arriving.values()) or any(snap_queue.values()) or any(log_queue.values()):
        # possible moves
        choices = []
        for channel in sent:
            if arriving[channel]:
                choices.append(("in", channel))
            if snap_queue[channel]:
                choices.append(("snapshot", channel))
            if log_queue[channel]:
                tag = log_queue[channel][0][1] % (1 << tag_bits)
                if not tag_ahead(tag, granted[channel], tag_bits):
                    choices.append(("log", channel))
        if not choices:
            raise OrderError("no queue can drain and no word is arriving")

        # take one at random
        action, channel = rng.choice(choices)
        if action == "in":
            word = arriving[channel].popleft()
            full = resolvers[channel].resolve(word.kind, word.epoch, word.eos)
            queue = snap_queue if word.kind == STREAM_SNAPSHOT else log_queue
            queue[channel].append((word, full))
            continue

        # drain a word
        word, full = (snap_queue if action == "snapshot" else log_queue)[channel].popleft()
        if word.eos:
            granted[channel] = (granted[channel] + 1) % (1 << tag_bits)
        drained.append(Drained(channel, word.drain_kind, full, word.eos, word.data))
    return drained
