"""Transaction model of pusch_drm at its ports.

`Block` takes descriptor pushes, input beats and resets in the order in which the core sees them, and records the
output codeblocks (tag and (low, high) bound words) and the events in the core's order. Only the order within one
event kind is fixed at the ports; the fabric domain may report different kinds in another order. The model's queue
counts descriptors that are neither bound nor discarded, so it can be emptier than the hardware's while beats wait in
the input FIFO. `run` feeds a list of pushes and a list of codeblock beat groups, pushing each descriptor only when a
first beat needs one, so that no push is refused for a full queue unless more than eight are left at the end.
"""

from collections import deque
from dataclasses import dataclass

from .drm import (
    Descriptor,
    beat_count,
    expected_words,
    llrs_from_beats,
    refusal,
)

QUEUE_DEPTH = 8
TAG_MODULUS = 256

EVENT_BITS = {
    "CB_DONE": 0,
    "DESC_REFUSED": 1,
    "CB_DROPPED": 2,
    "DESC_DROPPED": 3,
    "CB_SHORT": 4,
    "FLUSHED": 5,
    "CB_LONG": 6,
}
EVENT_MASK = 0x7F

# Register offsets
DESC_TAG_QM = 0x00
DESC_E = 0x04
DESC_K0 = 0x08
DESC_NCB = 0x0C
DESC_FILLER = 0x10
DESC_ZC = 0x14
PUSH = 0x18
STATUS = 0x20
EVENTS = 0x24
IRQ_ENABLE = 0x28
ERROR_TAG = 0x2C
CB_COUNT = 0x30


@dataclass(frozen=True)
class Beat:
    data: int
    first: bool = False
    tag: int = 0


@dataclass(frozen=True)
class Event:
    kind: str
    tag: int | None


@dataclass(frozen=True)
class Output:
    tag: int
    words: tuple
    short: bool = False


def tag_distance(beat_tag: int, desc_tag: int) -> int:
    return (beat_tag - desc_tag) % TAG_MODULUS


def register_writes(desc: Descriptor) -> list[tuple[int, int]]:
    """Staging register writes that load desc, ahead of a write to PUSH."""
    return [
        (DESC_TAG_QM, desc.tag | desc.qm << 8),
        (DESC_E, desc.e),
        (DESC_K0, desc.k0),
        (DESC_NCB, desc.ncb),
        (DESC_FILLER, desc.filler_start | desc.filler_len << 16),
        (DESC_ZC, desc.zc),
    ]


class _Codeblock:
    def __init__(self, desc: Descriptor):
        self.desc = desc
        self.beats: list[int] = []

    @property
    def complete(self) -> bool:
        return len(self.beats) >= beat_count(self.desc)


class Block:
    def __init__(self):
        self.queue: deque[Descriptor] = deque()
        self.pending: deque[Beat] = deque()
        self.waiting: Beat | None = None
        self.current: _Codeblock | None = None
        self.long_tag: int | None = None
        self.core_ready = True
        self.outputs: list[Output] = []
        self.events: list[Event] = []

        # Register view
        self.staged = {offset: 0 for offset in (DESC_TAG_QM, DESC_E, DESC_K0, DESC_NCB, DESC_FILLER, DESC_ZC)}
        self.event_bits = 0
        self.irq_enable = 0
        self.error_tag = 0
        self.cb_count = 0

    # Descriptor side

    def push(self, desc: Descriptor) -> str | None:
        """Push desc; returns None when accepted, else the reason for the ERROR response."""
        if not self.core_ready:
            reason = "core in reset or sweep"
        elif len(self.queue) >= QUEUE_DEPTH:
            reason = "queue full"
        else:
            reason = refusal(desc)
        if reason is not None:
            self._event("DESC_REFUSED", desc.tag)
            return reason
        self.queue.append(desc)
        self._feed()
        return None

    # Beat side

    def beat(self, data: int, first: bool = False, tag: int = 0) -> None:
        self.pending.append(Beat(data, first, tag))
        self._feed()

    def codeblock(self, tag: int, beat_values: list[int], first: bool = True) -> None:
        """Beats of one codeblock, the first marked with llr_in_first when first is set."""
        for index, value in enumerate(beat_values):
            self.beat(value, first and index == 0, tag)

    # Resets

    def core_reset(self, hold: bool = False) -> None:
        """Core reset: the queue, the FIFO and the codeblock in progress are lost, beats are discarded until a first
        beat. With hold set, pushes are refused until core_release (the reset and the sweep still running)."""
        self.queue.clear()
        self.pending.clear()
        self.waiting = None
        self.current = None
        self.long_tag = None
        self.cb_count = 0
        self._event("FLUSHED", None)
        self.core_ready = not hold

    def core_release(self) -> None:
        self.core_ready = True

    def fabric_reset(self) -> None:
        """Fabric reset: registers back to zero except FLUSHED; the queue and the core keep their state."""
        for offset in self.staged:
            self.staged[offset] = 0
        self.event_bits &= 1 << EVENT_BITS["FLUSHED"]
        self.irq_enable = 0
        self.error_tag = 0
        self.cb_count = 0

    # Registers

    def staged_descriptor(self) -> Descriptor:
        tag_qm = self.staged[DESC_TAG_QM]
        filler = self.staged[DESC_FILLER]
        return Descriptor(
            tag=tag_qm & 0xFF,
            e=self.staged[DESC_E],
            qm=(tag_qm >> 8) & 0xF,
            k0=self.staged[DESC_K0],
            ncb=self.staged[DESC_NCB],
            filler_start=filler & 0x3FFF,
            filler_len=(filler >> 16) & 0x3FFF,
            zc=self.staged[DESC_ZC],
        )

    def write(self, offset: int, value: int, size: int = 2) -> str:
        """AHB write; returns "OKAY" or "ERROR"."""
        if size != 2:
            return "ERROR"
        masks = {
            DESC_TAG_QM: 0xFFF,
            DESC_E: 0x1FFFF,
            DESC_K0: 0x3FFF,
            DESC_NCB: 0x3FFF,
            DESC_FILLER: 0x3FFF3FFF,
            DESC_ZC: 0x1FF,
        }
        if offset in masks:
            self.staged[offset] = value & masks[offset]
        elif offset == PUSH:
            if self.push(self.staged_descriptor()) is not None:
                return "ERROR"
        elif offset == EVENTS:
            self.event_bits &= ~value & EVENT_MASK
        elif offset == IRQ_ENABLE:
            self.irq_enable = value & EVENT_MASK
        return "OKAY"

    def read(self, offset: int, size: int = 2) -> tuple[str, int]:
        """AHB read; STATUS gives the settled value once the core has taken every waiting beat."""
        if size != 2:
            return "ERROR", 0
        if offset in self.staged:
            return "OKAY", self.staged[offset]
        if offset == STATUS:
            level = len(self.queue)
            value = level | (level == QUEUE_DEPTH) << 4 | self.core_ready << 5 | self.busy << 6
            return "OKAY", value
        if offset == EVENTS:
            return "OKAY", self.event_bits
        if offset == IRQ_ENABLE:
            return "OKAY", self.irq_enable
        if offset == ERROR_TAG:
            return "OKAY", self.error_tag
        if offset == CB_COUNT:
            return "OKAY", self.cb_count
        return "OKAY", 0

    @property
    def busy(self) -> bool:
        return bool(self.queue) or self.current is not None

    @property
    def irq(self) -> bool:
        return bool(self.event_bits & self.irq_enable)

    # Core order of work

    def _event(self, kind: str, tag: int | None) -> None:
        self.events.append(Event(kind, tag))
        self.event_bits |= 1 << EVENT_BITS[kind]
        if kind in ("CB_DROPPED", "CB_SHORT", "CB_LONG"):
            self.error_tag = (self.error_tag & 0xFF00) | tag
        elif kind == "DESC_DROPPED":
            self.error_tag = (self.error_tag & 0x00FF) | tag << 8
        elif kind == "CB_DONE":
            self.cb_count = (self.cb_count + 1) & 0xFFFF

    def _feed(self) -> None:
        while True:
            if self.waiting is not None:
                if not self._bind(self.waiting):
                    return
                self.waiting = None
                continue
            if not self.pending:
                return
            beat = self.pending.popleft()
            if beat.first:
                self.long_tag = None
                self._close_short()
                if not self._bind(beat):
                    self.waiting = beat
                    return
            else:
                self._accumulate(beat)

    def _bind(self, beat: Beat) -> bool:
        """Tag rule for a first beat; False while the queue is empty and the beat must wait."""
        while self.queue:
            head = self.queue[0]
            distance = tag_distance(beat.tag, head.tag)
            if distance == 0:
                self.queue.popleft()
                self.current = _Codeblock(head)
                self._accumulate(beat)
                return True
            if distance < TAG_MODULUS // 2:
                self.queue.popleft()
                self._event("DESC_DROPPED", head.tag)
                continue
            self._event("CB_DROPPED", beat.tag)
            return True
        return False

    def _accumulate(self, beat: Beat) -> None:
        # Beats with no open codeblock (after a drop, a reset or a complete codeblock) are discarded, and the first
        # of them after a complete codeblock reports it long
        if self.current is None or self.current.complete:
            if self.long_tag is not None:
                self._event("CB_LONG", self.long_tag)
                self.long_tag = None
            return
        self.current.beats.append(beat.data)
        if self.current.complete:
            self._finish(short=False)

    def _close_short(self) -> None:
        if self.current is not None and not self.current.complete:
            self._event("CB_SHORT", self.current.desc.tag)
            self._finish(short=True)
        self.current = None

    def _finish(self, short: bool) -> None:
        desc = self.current.desc
        llrs = llrs_from_beats(desc, self.current.beats)
        self.outputs.append(Output(desc.tag, tuple(expected_words(desc, llrs)), short))
        self._event("CB_DONE", desc.tag)
        self.current = None
        if not short:
            self.long_tag = desc.tag


@dataclass
class Result:
    outputs: list
    events: list
    refusals: list


def run(pushes: list[Descriptor], groups: list[tuple[int, bool, list[int]]]) -> Result:
    """Feed pushes and codeblock beat groups (tag, first flag, beat values) and return outputs, events and the
    refusal reason of every push (None when accepted)."""
    block = Block()
    refusals: list[str | None] = []
    remaining = deque(pushes)

    def supply():
        while block.waiting is not None and remaining:
            refusals.append(block.push(remaining.popleft()))

    for tag, first, beat_values in groups:
        for index, value in enumerate(beat_values):
            block.beat(value, first and index == 0, tag)
            supply()
    while remaining:
        refusals.append(block.push(remaining.popleft()))
    return Result(block.outputs, block.events, refusals)
