from dataclasses import dataclass
from typing import Callable, Optional

from . import records as rec

# stream and drain kinds
STREAM_SNAPSHOT = 1
STREAM_LOG = 2

DRAIN_SNAPSHOT = 1
DRAIN_LOG = 0

# error register bits
ERR_CHAIN_FIRST_MID = 1 << 0
ERR_CHAIN_UNEXPECTED = 1 << 1
ERR_BEAT_FRAMING = 1 << 2
ERR_SNAP_UNREQUESTED = 1 << 3

# saturating counter limit
COUNTER_MAX = (1 << 32) - 1


# one word on a stream
@dataclass(frozen=True)
class Word:
    data: int
    kind: int
    epoch: int
    eos: bool
    full_epoch: int

    @property
    def drain_kind(self):
        return DRAIN_SNAPSHOT if self.kind == STREAM_SNAPSHOT else DRAIN_LOG


# quadrant events

@dataclass(frozen=True)
class Vector:
    beats: tuple
    snap: bool = False


@dataclass(frozen=True)
class Chain:
    lanes: tuple
    abort_at: Optional[int] = None


@dataclass(frozen=True)
class Flush:
    pass


@dataclass(frozen=True)
class Idle:
    pass


@dataclass(frozen=True)
class Config:
    snap_len: Optional[int] = None
    snap_interval: Optional[int] = None
    snap_en: Optional[bool] = None


@dataclass
class _Snapshot:
    stamp: int
    length: int
    epoch: int


# word assembly per stream
class _Stream:
    def __init__(self, kind, sent):
        self.kind = kind
        self.sent = sent
        self.residue = []
        self.words = []

    def put(self, fields, epoch):
        for field in fields:
            self.residue.append(field)
            if len(self.residue) == rec.FIELDS_PER_WORD:
                self._emit(epoch, False)

    def pad(self, epoch, eos=False):
        if self.residue:
            self.residue += rec.pad_fields(len(self.residue))
            self._emit(epoch, eos)

    def _emit(self, epoch, eos):
        data = rec.words_from_fields(self.residue)[0]
        word = Word(data, self.kind, epoch % 4, eos, epoch)
        self.words.append(word)
        self.sent.append(word)
        self.residue = []


class Channel:
    """One channel from reset, driven by events in quadrant order.

    log_room(stamp, written) returns the free words of the log queue when the
    vector of that stamp (or the close before it) is considered, after
    `written` log words have been handed on. snap_room(stamp, snap_len)
    returns whether the snapshot queue has room for a whole record. None
    means always room.
    """

    def __init__(self, snap_len=256, snap_interval=16, snap_en=True,
                 log_room: Optional[Callable[[int, int], int]] = None,
                 snap_room: Optional[Callable[[int, int], bool]] = None):
        # settings and room models
        self.snap_len = snap_len
        self.snap_interval = snap_interval
        self.snap_en = snap_en
        self.log_room = log_room
        self.snap_room = snap_room

        # channel state
        self.stamp = 0
        self.epoch = 0
        self.last_snap_stamp = 0
        self.request = None
        self.deferred = False
        self.pending = None
        self.previous = None
        self.record = None
        self.loss = None

        # status counters
        self.snap_count = 0
        self.snap_defer = 0
        self.vec_drop = 0
        self.refused = 0
        self.err = 0

        # word streams
        self.sent = []
        self.snap_stream = _Stream(STREAM_SNAPSHOT, self.sent)
        self.log_stream = _Stream(STREAM_LOG, self.sent)

    @property
    def snapshot_words(self):
        return self.snap_stream.words

    @property
    def log_words(self):
        return self.log_stream.words

    @property
    def snap_req(self):
        return self.request is not None

    # event loop
    def run(self, events):
        for event in events:
            self.apply(event)
        return self

    def apply(self, event):
        if isinstance(event, Vector):
            self._vector(event)
        elif isinstance(event, Chain):
            self._chain(event)
        elif isinstance(event, (Flush, Idle)):
            self._close_log()
        elif isinstance(event, Config):
            self._config(event)
        else:
            raise TypeError(f"unknown event {event!r}")
        self._update_request()

    # register writes

    def _config(self, event):
        if event.snap_len is not None:
            if event.snap_len in rec.SNAP_LENGTHS:
                self.snap_len = event.snap_len
            else:
                self.refused += 1
        if event.snap_interval is not None:
            if 16 <= event.snap_interval <= 0xFFFF:
                self.snap_interval = event.snap_interval
            else:
                self.refused += 1
        if event.snap_en is not None:
            self.snap_en = bool(event.snap_en)

    # snapshot request

    def _update_request(self):
        if self.request is not None or not self.snap_en:
            return
        if self.stamp - self.last_snap_stamp < self.snap_interval:
            return
        room = self.snap_room is None or self.snap_room(self.stamp, self.snap_len)
        if self.pending is None and room:
            self.request = self.snap_len
            self.deferred = False
        elif not self.deferred:
            self.deferred = True
            self.snap_defer = min(self.snap_defer + 1, COUNTER_MAX)

    # vector logging

    def _vector(self, event):
        beats = tuple(event.beats)
        if len(beats) != rec.BEATS or any(not 0 <= beat <= 0xFFFF for beat in beats):
            raise ValueError("a vector is 16 beats of 16 bits")

        # snapshot acceptance
        key = False
        if event.snap:
            if self.request is None:
                self.err |= ERR_SNAP_UNREQUESTED
            else:
                self._close_log()
                self.epoch += 1
                self.snap_count = min(self.snap_count + 1, COUNTER_MAX)
                self.pending = _Snapshot(self.stamp, self.request, self.epoch)
                self.last_snap_stamp = self.stamp
                self.request = None
                key = True

        self._log_vector(beats, key)
        self.stamp += 1

    def _log_vector(self, beats, key):
        if key or self.previous is None:
            mask = rec.FULL_MASK
        else:
            mask = sum(1 << group for group in range(rec.BEATS) if beats[group] != self.previous[group])
        changed = tuple(beats[group] for group in range(rec.BEATS) if mask >> group & 1)
        self.previous = beats

        # loss first, then the vector
        self._write_loss()
        entry = rec.LogVector(self.stamp, mask, changed).fields()
        header = [] if self.record else rec.Header(rec.KIND_LOG, rec.FLAG_KEY if key else 0, self.stamp).fields()
        need = self._words_needed(len(header) + len(entry) + 3)
        if self.loss is None and self._has_room(need):
            if self.record is None:
                self.record = {"fields": [], "count": 0}
                self._put_log(header)
            self._put_log(entry)
            self.record["count"] += 1
            if self.record["count"] == rec.MAX_VECTORS:
                self._close_record()
            return

        # dropped vector
        self.vec_drop = min(self.vec_drop + 1, COUNTER_MAX)
        self._close_record()
        if self.loss is None:
            self.loss = [self.stamp, 0]
        self.loss[1] += 1

    # log stream

    def _words_needed(self, fields):
        return -(-(len(self.log_stream.residue) + fields) // rec.FIELDS_PER_WORD)

    def _has_room(self, words):
        if self.log_room is None:
            return True
        return words <= self.log_room(self.stamp, len(self.log_stream.words))

    def _put_log(self, fields):
        if self.record is not None:
            self.record["fields"] += fields
        self.log_stream.put(fields, self.epoch)

    def _write_loss(self):
        if self.loss is None or not self._has_room(self._words_needed(rec.LOSS_FIELDS)):
            return
        first, count = self.loss
        self.log_stream.put(rec.LossRecord(first, count).fields(), self.epoch)
        self.loss = None

    def _close_record(self):
        if self.record is None:
            return
        self._put_log([(rec.END_TAG << 8) | self.record["count"]])
        crc = rec.crc32(self.record["fields"])
        self.record = None
        self.log_stream.put(rec.split32(crc), self.epoch)

    def _close_log(self):
        self._write_loss()
        self._close_record()
        self.log_stream.pad(self.epoch)

    # snapshot records

    def _chain(self, event):
        if self.pending is None:
            self.err |= ERR_CHAIN_UNEXPECTED
            return

        # lanes and abort
        snapshot = self.pending
        lanes = tuple(event.lanes)
        if len(lanes) != rec.LANES or any(lane >> snapshot.length for lane in lanes):
            raise ValueError(f"a shift is {rec.LANES} lanes of {snapshot.length} bits")
        crc = rec.CRC_GOOD
        if event.abort_at is not None:
            if not 0 < event.abort_at < snapshot.length:
                raise ValueError(f"a misplaced chain_first must fall inside the {snapshot.length}-bit shift")
            lanes = tuple(lane & ((1 << event.abort_at) - 1) for lane in lanes)
            crc = rec.CRC_INVERTED
            self.err |= ERR_CHAIN_FIRST_MID

        record = rec.SnapshotRecord(snapshot.stamp, snapshot.length, lanes, crc)
        # a snapshot record always ends six fields into a word, so the padded word holds the CRC
        self.snap_stream.put(record.fields(), snapshot.epoch)
        self.snap_stream.pad(snapshot.epoch, eos=True)
        self.pending = None
