from dataclasses import dataclass

from . import records as rec
from .packer import DRAIN_LOG, DRAIN_SNAPSHOT


class ReplayError(Exception):
    pass


@dataclass(frozen=True)
class Replay:
    snapshot: rec.SnapshotRecord
    vectors: tuple

    @property
    def first(self):
        return self.snapshot.stamp

    def beat_sequence(self):
        return [beat for vector in self.vectors for beat in vector]


class ChannelDecoder:
    """Host-side decode of the words that one channel gave on the drain port.

    words holds (drn_kind, drn_data) pairs in drain order.
    """

    def __init__(self, words):
        self.snapshots = []
        self.log_records = []
        self.losses = []
        self.errors = []
        self.vectors = {}

        # split by stream
        snapshot_words = [data for kind, data in words if kind == DRAIN_SNAPSHOT]
        log_words = [data for kind, data in words if kind == DRAIN_LOG]
        for record in self._parse(snapshot_words, "snapshot"):
            if isinstance(record, rec.SnapshotRecord):
                self.snapshots.append(record)
            elif isinstance(record, rec.LossRecord):
                self.losses.append(record)
            else:
                self.errors.append(f"snapshot stream holds a {type(record).__name__}")
        for record in self._parse(log_words, "log"):
            if isinstance(record, rec.LogRecord):
                self.log_records.append(record)
            elif isinstance(record, rec.LossRecord):
                self.losses.append(record)
            else:
                self.errors.append(f"log stream holds a {type(record).__name__}")

        # crc checks
        for snapshot in self.snapshots:
            if snapshot.crc == rec.CRC_BAD:
                self.errors.append(f"snapshot {snapshot.stamp} has a bad CRC")
        for loss in self.losses:
            if loss.crc != rec.CRC_GOOD:
                self.errors.append(f"loss record at stamp {loss.stamp} has a bad CRC")
        self._rebuild()

    def _parse(self, words, name):
        fields = rec.fields_from_words(words)
        position = 0
        while position < len(fields):
            try:
                record, position = rec.decode_record(fields, position)
            except rec.Truncated as error:
                self.errors.append(f"{name} stream: {error}")
                return
            except rec.RecordError as error:
                # skip to the next word and look for a header there
                self.errors.append(f"{name} stream: {error}")
                position += -position % rec.FIELDS_PER_WORD or rec.FIELDS_PER_WORD
                continue
            if not isinstance(record, rec.Pad):
                yield record

    def _rebuild(self):
        for record in self.log_records:
            if record.crc != rec.CRC_GOOD:
                self.errors.append(f"log record at stamp {record.stamp} has a bad CRC")
                continue
            if record.key and record.vectors[0].mask != rec.FULL_MASK:
                self.errors.append(f"key vector {record.stamp} is not logged whole")
            for vector in record.vectors:
                if vector.stamp in self.vectors:
                    self.errors.append(f"vector {vector.stamp} is logged twice")
                # fill unchanged beats
                previous = self.vectors.get(vector.stamp - 1)
                changed = iter(vector.beats)
                beats = []
                for group in range(rec.BEATS):
                    if vector.mask >> group & 1:
                        beats.append(next(changed))
                    elif previous is not None:
                        beats.append(previous[group])
                    else:
                        beats.append(None)
                self.vectors[vector.stamp] = tuple(beats)

    @property
    def lost(self):
        return [(loss.stamp, loss.count) for loss in self.losses
                if loss.crc == rec.CRC_GOOD and loss.flags & rec.FLAG_LOG_LOSS]

    def lost_stamps(self):
        return {stamp for first, count in self.lost for stamp in range(first, first + count)}

    def key_stamps(self):
        return {record.stamp for record in self.log_records if record.key and record.crc == rec.CRC_GOOD}

    def replay(self, stamp):
        usable = [snapshot for snapshot in self.snapshots if snapshot.usable and snapshot.stamp <= stamp]
        if not usable:
            raise ReplayError(f"no snapshot with a good CRC at or before stamp {stamp}")
        snapshot = max(usable, key=lambda record: record.stamp)

        # vectors from the snapshot on
        lost = self.lost_stamps()
        dropped, missing, partial = [], [], []
        vectors = []
        for current in range(snapshot.stamp, stamp + 1):
            vector = self.vectors.get(current)
            if vector is None:
                (dropped if current in lost else missing).append(current)
            elif None in vector:
                partial.append(current)
            else:
                vectors.append(vector)
        # report what is missing
        problems = []
        if dropped:
            problems.append(f"dropped {_ranges(dropped)}")
        if missing:
            problems.append(f"not in the log stream {_ranges(missing)}")
        if partial:
            problems.append(f"masked against a vector that was not logged {_ranges(partial)}")
        if problems:
            raise ReplayError(f"replay from snapshot {snapshot.stamp} to {stamp}: " + ", ".join(problems))
        return Replay(snapshot, tuple(vectors))


def _ranges(stamps):
    spans = []
    for stamp in stamps:
        if spans and spans[-1][1] == stamp - 1:
            spans[-1][1] = stamp
        else:
            spans.append([stamp, stamp])
    return ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)
