# Read planner reference model

from collections import deque
from dataclasses import dataclass, field, replace
from typing import Dict, List, Optional, Tuple

STREAMS = 32
SLOTS = 64
DIES = 64
DIES_PER_GROUP = 16
DIES_PER_CHANNEL = 8
TAGS_PER_STREAM = 16
POOL_ENTRIES = 32
DIE_CREDITS = 32
DEFAULT_WEIGHT = 16
WINDOW = 4
QUANTUM = 64
LOOKAHEAD_DEPTH = 4
TIE_LIMIT = 4

# revisions
BASE = "base"
FINAL = "final"

KIND_READ = 0
KIND_LAYOUT = 1
KIND_WEIGHT = 2
KIND_RESERVED = 3

STATUS_OK = 0
STATUS_MEDIA = 1
STATUS_UNMAPPED = 2
STATUS_MALFORMED = 3

# command word
CMD_KIND_LSB = 0
CMD_STREAM_LSB = 8
CMD_CID_LSB = 16
CMD_PAGE_LSB = 32
CMD_FIRST_LSB = 48
CMD_COUNT_LSB = 56
CMD_CLASS_BIT = 63
CMD_SLOT_LSB = 48
CMD_ENTRY_LSB = 64
CMD_WEIGHT_LSB = 64

# layout entry
ENTRY_VALID_BIT = 0
ENTRY_DIE_LSB = 1
ENTRY_PLANE_LSB = 7
ENTRY_BLOCK_LSB = 9

# die read word
RD_TAG_LSB = 0
RD_DIE_LSB = 9
RD_MASK_LSB = 13
RD_BLOCK_LSB = 17
RD_PAGE_LSB = 29
RD_COUNT_LSB = 45
RD_CLASS_BIT = 52

# completion word
CPL_TAG_LSB = 0
CPL_DIE_LSB = 9
CPL_DONE_LSB = 12
CPL_STATUS_LSB = 15
CPL_COUNT_LSB = 17
CPL_CLASS_BIT = 24

# release word
REL_CID_LSB = 0
REL_STREAM_LSB = 16
REL_TAG_LSB = 21
REL_DONE_LSB = 30
REL_STATUS_LSB = 37
REL_CLASS_BIT = 39


def bits(word: int, lsb: int, width: int) -> int:
    return (word >> lsb) & ((1 << width) - 1)


def place(value: int, lsb: int, width: int) -> int:
    if value < 0 or value >= 1 << width:
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


def make_tag(stream: int, sequence: int) -> int:
    return stream << 4 | sequence


def tag_stream(tag: int) -> int:
    return tag >> 4


class PortBusy(Exception):
    pass


# Descriptors

@dataclass(frozen=True)
class LayoutEntry:
    valid: bool = False
    die: int = 0
    plane: int = 0
    block: int = 0

    @classmethod
    def decode(cls, word: int) -> "LayoutEntry":
        return cls(
            valid=bool(bits(word, ENTRY_VALID_BIT, 1)),
            die=bits(word, ENTRY_DIE_LSB, 6),
            plane=bits(word, ENTRY_PLANE_LSB, 2),
            block=bits(word, ENTRY_BLOCK_LSB, 12),
        )

    def encode(self) -> int:
        return (
            place(int(self.valid), ENTRY_VALID_BIT, 1)
            | place(self.die, ENTRY_DIE_LSB, 6)
            | place(self.plane, ENTRY_PLANE_LSB, 2)
            | place(self.block, ENTRY_BLOCK_LSB, 12)
        )


@dataclass(frozen=True)
class Read:
    stream: int
    cid: int
    page: int
    first_slot: int
    slot_count: int
    critical: bool = False

    @property
    def malformed(self) -> bool:
        return (
            self.slot_count == 0
            or self.slot_count > SLOTS
            or self.first_slot + self.slot_count - 1 >= SLOTS
        )

    def encode(self) -> int:
        return (
            place(KIND_READ, CMD_KIND_LSB, 2)
            | place(self.stream, CMD_STREAM_LSB, 5)
            | place(self.cid, CMD_CID_LSB, 16)
            | place(self.page, CMD_PAGE_LSB, 16)
            | place(self.first_slot, CMD_FIRST_LSB, 6)
            | place(self.slot_count, CMD_COUNT_LSB, 7)
            | place(int(self.critical), CMD_CLASS_BIT, 1)
        )


@dataclass(frozen=True)
class LayoutWrite:
    stream: int
    slot: int
    entry: LayoutEntry

    def encode(self) -> int:
        return (
            place(KIND_LAYOUT, CMD_KIND_LSB, 2)
            | place(self.stream, CMD_STREAM_LSB, 5)
            | place(self.slot, CMD_SLOT_LSB, 6)
            | place(self.entry.encode(), CMD_ENTRY_LSB, 32)
        )


@dataclass(frozen=True)
class WeightWrite:
    stream: int
    weight: int
    critical: bool = False

    def encode(self) -> int:
        return (
            place(KIND_WEIGHT, CMD_KIND_LSB, 2)
            | place(self.stream, CMD_STREAM_LSB, 5)
            | place(int(self.critical), CMD_CLASS_BIT, 1)
            | place(self.weight, CMD_WEIGHT_LSB, 8)
        )


@dataclass(frozen=True)
class Reserved:
    word: int

    def encode(self) -> int:
        return self.word


def decode_packet(word: int):
    kind = bits(word, CMD_KIND_LSB, 2)
    stream = bits(word, CMD_STREAM_LSB, 5)
    if kind == KIND_READ:
        return Read(
            stream=stream,
            cid=bits(word, CMD_CID_LSB, 16),
            page=bits(word, CMD_PAGE_LSB, 16),
            first_slot=bits(word, CMD_FIRST_LSB, 6),
            slot_count=bits(word, CMD_COUNT_LSB, 7),
            critical=bool(bits(word, CMD_CLASS_BIT, 1)),
        )
    if kind == KIND_LAYOUT:
        return LayoutWrite(
            stream=stream,
            slot=bits(word, CMD_SLOT_LSB, 6),
            entry=LayoutEntry.decode(bits(word, CMD_ENTRY_LSB, 32)),
        )
    if kind == KIND_WEIGHT:
        return WeightWrite(
            stream=stream,
            weight=bits(word, CMD_WEIGHT_LSB, 8),
            critical=bool(bits(word, CMD_CLASS_BIT, 1)),
        )
    return Reserved(word)


@dataclass(frozen=True)
class DieRead:
    tag: int
    die: int
    plane_mask: int
    block: int
    page: int
    slot_count: int
    critical: bool = False

    @property
    def slots(self) -> int:
        return bin(self.plane_mask).count("1")

    @property
    def channel(self) -> int:
        return self.die // DIES_PER_CHANNEL

    @property
    def group(self) -> int:
        return self.die // DIES_PER_GROUP

    def encode(self) -> int:
        return (
            place(self.tag, RD_TAG_LSB, 9)
            | place(self.die % DIES_PER_GROUP, RD_DIE_LSB, 4)
            | place(self.plane_mask, RD_MASK_LSB, 4)
            | place(self.block, RD_BLOCK_LSB, 12)
            | place(self.page, RD_PAGE_LSB, 16)
            | place(self.slot_count, RD_COUNT_LSB, 7)
            | place(int(self.critical), RD_CLASS_BIT, 1)
        )

    def completion(self, status: int = STATUS_OK) -> "Completion":
        return Completion(
            tag=self.tag,
            die=self.die % DIES_PER_CHANNEL,
            slots_done=self.slots,
            status=status,
            slot_count=self.slot_count,
            critical=self.critical,
        )


@dataclass(frozen=True)
class Completion:
    tag: int
    die: int
    slots_done: int
    status: int
    slot_count: int
    critical: bool = False

    def encode(self) -> int:
        return (
            place(self.tag, CPL_TAG_LSB, 9)
            | place(self.die, CPL_DIE_LSB, 3)
            | place(self.slots_done, CPL_DONE_LSB, 3)
            | place(self.status, CPL_STATUS_LSB, 2)
            | place(self.slot_count, CPL_COUNT_LSB, 7)
            | place(int(self.critical), CPL_CLASS_BIT, 1)
        )

    @classmethod
    def decode(cls, word: int) -> "Completion":
        return cls(
            tag=bits(word, CPL_TAG_LSB, 9),
            die=bits(word, CPL_DIE_LSB, 3),
            slots_done=bits(word, CPL_DONE_LSB, 3),
            status=bits(word, CPL_STATUS_LSB, 2),
            slot_count=bits(word, CPL_COUNT_LSB, 7),
            critical=bool(bits(word, CPL_CLASS_BIT, 1)),
        )


@dataclass(frozen=True)
class Release:
    cid: int
    stream: int
    tag: int
    slots_done: int
    status: int
    critical: bool = False

    def encode(self) -> int:
        return (
            place(self.cid, REL_CID_LSB, 16)
            | place(self.stream, REL_STREAM_LSB, 5)
            | place(self.tag, REL_TAG_LSB, 9)
            | place(self.slots_done, REL_DONE_LSB, 7)
            | place(self.status, REL_STATUS_LSB, 2)
            | place(int(self.critical), REL_CLASS_BIT, 1)
        )

    @classmethod
    def decode(cls, word: int) -> "Release":
        return cls(
            cid=bits(word, REL_CID_LSB, 16),
            stream=bits(word, REL_STREAM_LSB, 5),
            tag=bits(word, REL_TAG_LSB, 9),
            slots_done=bits(word, REL_DONE_LSB, 7),
            status=bits(word, REL_STATUS_LSB, 2),
            critical=bool(bits(word, REL_CLASS_BIT, 1)),
        )


# Slots and groups

@dataclass(frozen=True)
class Group:
    first_slot: int
    slots: int
    mapped: bool
    die: Optional[int] = None
    plane_mask: Optional[int] = None
    block: Optional[int] = None


def form_groups(layout: List[LayoutEntry], first_slot: int, slot_count: int) -> List[Group]:
    groups = []
    last = first_slot + slot_count
    for window in range(first_slot, last, WINDOW):
        window_end = min(window + WINDOW, last)
        slot = window
        while slot < window_end:
            entry = layout[slot]
            end = slot + 1

            # Extend a run of unmapped slots
            if not entry.valid:
                while end < window_end and not layout[end].valid:
                    end += 1
                groups.append(Group(first_slot=slot, slots=end - slot, mapped=False))
                slot = end
                continue

            # Extend a run on one die and block with new planes
            planes = {entry.plane}
            while end < window_end:
                following = layout[end]
                if not following.valid:
                    break
                if following.die != entry.die or following.block != entry.block:
                    break
                if following.plane in planes:
                    break
                planes.add(following.plane)
                end += 1
            mask = sum(1 << plane for plane in planes)
            groups.append(Group(
                first_slot=slot,
                slots=end - slot,
                mapped=True,
                die=entry.die,
                plane_mask=mask,
                block=entry.block,
            ))
            slot = end
    return groups


# Commands

@dataclass
class Command:
    read: Read
    tag: int
    groups: List[Group]
    next_group: int = 0
    charged: bool = False
    slots_done: int = 0
    status: int = STATUS_OK

    @property
    def stream(self) -> int:
        return self.read.stream

    @property
    def malformed(self) -> bool:
        return self.read.malformed

    @property
    def done(self) -> bool:
        return self.slots_done == self.completion_slot_count

    @property
    def completion_slot_count(self) -> int:
        return 0 if self.malformed else self.read.slot_count

    def die_read(self, group: Group) -> DieRead:
        return DieRead(
            tag=self.tag,
            die=group.die,
            plane_mask=group.plane_mask,
            block=group.block,
            page=self.read.page,
            slot_count=self.read.slot_count,
            critical=self.read.critical,
        )

    def local_completion(self, group: Group) -> Completion:
        return Completion(
            tag=self.tag,
            die=0,
            slots_done=group.slots,
            status=STATUS_UNMAPPED,
            slot_count=self.read.slot_count,
            critical=self.read.critical,
        )

    def malformed_completion(self) -> Completion:
        return Completion(
            tag=self.tag,
            die=0,
            slots_done=0,
            status=STATUS_MALFORMED,
            slot_count=0,
            critical=self.read.critical,
        )

    def die_reads(self) -> List[DieRead]:
        return [self.die_read(group) for group in self.groups if group.mapped]

    def local_completions(self) -> List[Completion]:
        return [self.local_completion(group) for group in self.groups if not group.mapped]

    def expected_release(self, media_errors=()) -> Release:
        """Release when the die reads at the given group indices report media errors."""
        if self.malformed:
            slots_done = 0
            status = STATUS_MALFORMED
        else:
            slots_done = self.read.slot_count
            status = STATUS_OK
            for index, group in enumerate(self.groups):
                if not group.mapped:
                    status = max(status, STATUS_UNMAPPED)
                elif index in media_errors:
                    status = max(status, STATUS_MEDIA)
        return Release(
            cid=self.read.cid,
            stream=self.stream,
            tag=self.tag,
            slots_done=slots_done,
            status=status,
            critical=self.read.critical,
        )


@dataclass(frozen=True)
class RefillGrant:
    stream: int
    critical: bool
    charge: int
    command: Command


@dataclass
class Grant:
    stream: int
    tag: int
    charged: int
    refilled: bool
    die_reads: List[DieRead] = field(default_factory=list)
    local_completions: List[Completion] = field(default_factory=list)
    waiting_die: Optional[int] = None
    finished: bool = False
    critical: bool = False


# Planner

class ReadPlanner:
    def __init__(self, revision: str = BASE):
        if revision not in (BASE, FINAL):
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.layout = [[LayoutEntry() for _ in range(SLOTS)] for _ in range(STREAMS)]
        self.weights = [DEFAULT_WEIGHT] * STREAMS
        self.critical_weights = [DEFAULT_WEIGHT] * STREAMS
        self.deficits = [0] * STREAMS
        self.critical_deficits = [0] * STREAMS
        self.critical_topped_up = [False] * STREAMS
        self.refill_due: Optional[RefillGrant] = None
        self.kept_credit: Dict[int, Tuple[int, int]] = {}
        self.last_granted = STREAMS - 1
        self.next_sequence = [0] * STREAMS
        self.pool = [deque() for _ in range(STREAMS)]
        self.waiting = [None] * STREAMS
        self.credits = [DIE_CREDITS] * DIES
        self.unreleased = [deque() for _ in range(STREAMS)]
        self.last_released = STREAMS - 1

    # Intake

    def pool_size(self) -> int:
        return sum(len(reads) for reads in self.pool)

    def can_accept(self, packet) -> bool:
        if isinstance(packet, int):
            packet = decode_packet(packet)
        if isinstance(packet, Read):
            if self.pool_size() >= POOL_ENTRIES:
                return False
            return len(self.unreleased[packet.stream]) < TAGS_PER_STREAM
        if isinstance(packet, LayoutWrite):
            return not self.pool[packet.stream]
        return True

    def accept(self, packet) -> Optional[Command]:
        if isinstance(packet, int):
            packet = decode_packet(packet)
        if not self.can_accept(packet):
            raise PortBusy(packet)
        if isinstance(packet, LayoutWrite):
            self.layout[packet.stream][packet.slot] = packet.entry
            return None
        if isinstance(packet, WeightWrite):
            if packet.critical:
                self.critical_weights[packet.stream] = packet.weight
            else:
                self.weights[packet.stream] = packet.weight
            return None
        if isinstance(packet, Reserved):
            return None
        return self.accept_read(packet)

    def accept_read(self, read: Read) -> Command:
        stream = read.stream
        tag = make_tag(stream, self.next_sequence[stream])
        self.next_sequence[stream] = (self.next_sequence[stream] + 1) % TAGS_PER_STREAM

        # Take the layout in force now
        groups = [] if read.malformed else form_groups(self.layout[stream], read.first_slot, read.slot_count)
        command = Command(read=read, tag=tag, groups=groups)
        self.unreleased[stream].append(command)
        if read.malformed:
            self.count(command, command.malformed_completion())
        else:
            self.pool[stream].append(command)
            self.keep_normal_credit(command)
        return command

    # Stream scheduler and walker

    def weight(self, stream: int, critical: bool = False) -> int:
        weights = self.critical_weights if critical else self.weights
        return max(weights[stream], 1)

    def eligible(self, stream: int) -> bool:
        if not self.pool[stream]:
            return False
        die = self.waiting[stream]
        return die is None or self.credits[die] > 0

    def charges_critical(self, command: Command) -> bool:
        return self.revision == FINAL and command.read.critical

    def class_deficits(self, critical: bool) -> List[int]:
        return self.critical_deficits if critical else self.deficits

    def competes_critical(self, stream: int) -> bool:
        return self.charges_critical(self.pool[stream][0])

    def holds_class(self, stream: int, critical: bool) -> bool:
        return any(self.charges_critical(command) == critical for command in self.pool[stream])

    def add_quantum(self, stream: int, critical: bool):
        self.class_deficits(critical)[stream] += QUANTUM * self.weight(stream, critical)
        if critical:
            self.critical_topped_up[stream] = True

    def top_up_critical(self):
        # Give each stream that competes as critical and has spent its
        # critical deficit one quantum a round, waiting or not
        for stream in range(STREAMS):
            if not self.pool[stream] or not self.competes_critical(stream):
                continue
            if self.critical_deficits[stream] <= 0 and not self.critical_topped_up[stream]:
                self.add_quantum(stream, True)

    def clear_normal_credit(self, command: Command, grants: int):
        # Drop the normal credit left when a stream's last normal read starts.
        # A parked read is back in the pool but is the one that started, so it
        # does not count.
        stream = command.stream
        others = any(not self.charges_critical(other) for other in self.pool[stream] if other is not command)
        if self.deficits[stream] > 0 and not others:
            self.kept_credit[stream] = (self.deficits[stream], grants)
            self.deficits[stream] = 0

    def keep_normal_credit(self, command: Command):
        # Give the credit back to a normal read that arrives by the end of the
        # start cycle, which cancels the clear
        stream = command.stream
        if self.revision == FINAL and not command.read.critical and stream in self.kept_credit:
            self.deficits[stream] = self.kept_credit.pop(stream)[0]

    def refill(self):
        # The refill grant has left the pool, so count it in its class and
        # charge it together with the refill
        due = self.refill_due
        self.refill_due = None
        for stream in range(STREAMS):
            counted = {critical: self.holds_class(stream, critical)
                       or (stream, critical) == (due.stream, due.critical)
                       for critical in (False, True)}
            for critical in (False, True):
                if counted[critical] and self.class_deficits(critical)[stream] <= 0:
                    self.add_quantum(stream, critical)
            if not counted[True] and self.critical_deficits[stream] > 0:
                self.critical_deficits[stream] = 0

            # A stream that starts the round with critical credit gets no top-up in it
            self.critical_topped_up[stream] = counted[True]

        # Charge the refill grant, then clear what the refill leaves
        self.class_deficits(due.critical)[due.stream] -= due.charge
        if not due.critical:
            self.clear_normal_credit(due.command, grants=1)

    def grant(self) -> Optional[Grant]:
        # Close the windows in which a read can still cancel a clear, and make the refill that is due
        if self.revision == FINAL:
            self.kept_credit = {stream: (deficit, grants - 1)
                                for stream, (deficit, grants) in self.kept_credit.items() if grants > 1}
            if self.refill_due is not None:
                self.refill()
            self.top_up_critical()
        eligible = [stream for stream in range(STREAMS) if self.eligible(stream)]
        if not eligible:
            return None
        if self.revision == FINAL:
            chosen, refilled = self.select_two_class(eligible)
        else:
            chosen, refilled = self.select(eligible)

        # Charge the class of the read, once. A refill grant of the final
        # revision is charged in its refill cycle.
        command = self.pool[chosen][0]
        critical = self.charges_critical(command)
        charged = 0
        if not command.charged:
            charged = command.read.slot_count
            command.charged = True
        if refilled and self.revision == FINAL:
            self.refill_due = RefillGrant(stream=chosen, critical=critical, charge=charged, command=command)
        else:
            self.class_deficits(critical)[chosen] -= charged
        self.last_granted = chosen
        self.waiting[chosen] = None

        grant = Grant(stream=chosen, tag=command.tag, charged=charged, refilled=refilled,
                      critical=command.read.critical)
        self.walk(command, grant)

        # Clear on the charged deficit. The read starts in the next cycle, so
        # reads accepted before either of the next two grants can still cancel it.
        if self.revision == FINAL and not critical and not refilled:
            self.clear_normal_credit(command, grants=2)
        return grant

    def after_last(self, streams: List[int]) -> Optional[int]:
        for step in range(1, STREAMS + 1):
            stream = (self.last_granted + step) % STREAMS
            if stream in streams:
                return stream
        return None

    def select(self, eligible: List[int]):
        # Keep serving from the last stream while deficits are positive
        for step in range(STREAMS):
            stream = (self.last_granted + step) % STREAMS
            if stream in eligible and self.deficits[stream] > 0:
                return stream, False

        # Refill every eligible stream and move past the last one
        for stream in eligible:
            self.deficits[stream] += QUANTUM * self.weight(stream)
        return self.after_last(eligible), True

    def select_two_class(self, eligible: List[int]):
        # Search the critical streams, then the normal ones, each on its own deficit
        for critical in (True, False):
            deficits = self.class_deficits(critical)
            for step in range(STREAMS):
                stream = (self.last_granted + step) % STREAMS
                if stream in eligible and self.competes_critical(stream) == critical and deficits[stream] > 0:
                    return stream, False

        # Move past the last stream, critical streams first, and refill in the next cycle
        for critical in (True, False):
            chosen = self.after_last([stream for stream in eligible
                                      if self.competes_critical(stream) == critical])
            if chosen is not None:
                return chosen, True
        raise AssertionError("no eligible stream for the refill grant")

    def walk(self, command: Command, grant: Grant):
        while command.next_group < len(command.groups):
            group = command.groups[command.next_group]
            if group.mapped:
                if self.credits[group.die] == 0:
                    # Leave the read in the pool at this group
                    self.waiting[command.stream] = group.die
                    grant.waiting_die = group.die
                    return
                self.credits[group.die] -= 1
                grant.die_reads.append(command.die_read(group))
            else:
                completion = command.local_completion(group)
                grant.local_completions.append(completion)
                self.count(command, completion)
            command.next_group += 1

        # Retire the read. The base revision drops the credit of an emptied stream here.
        grant.finished = True
        stream = command.stream
        self.pool[stream].popleft()
        if self.revision == BASE and self.deficits[stream] > 0 and not self.pool[stream]:
            self.deficits[stream] = 0

    def return_credits(self, die: int, count: int = 1):
        if self.credits[die] + count > DIE_CREDITS:
            raise ValueError(f"die {die} would hold more than {DIE_CREDITS} credits")
        self.credits[die] += count

    # Release

    def find(self, tag: int) -> Optional[Command]:
        for command in self.unreleased[tag_stream(tag)]:
            if command.tag == tag:
                return command
        return None

    def count(self, command: Command, completion: Completion):
        if command.done and not command.malformed:
            raise ValueError(f"completion for tag {command.tag:#x}, which is already done")
        command.slots_done += completion.slots_done
        command.status = max(command.status, completion.status)
        if command.slots_done > command.completion_slot_count:
            raise ValueError(f"tag {command.tag:#x} has more slots done than its slot count")

    def complete(self, completion: Completion):
        command = self.find(completion.tag)
        if command is None:
            raise ValueError(f"completion for tag {completion.tag:#x}, which is not given")
        self.count(command, completion)

    def release(self) -> Optional[Release]:
        for step in range(1, STREAMS + 1):
            stream = (self.last_released + step) % STREAMS
            commands = self.unreleased[stream]
            if commands and commands[0].done:
                command = commands.popleft()
                self.last_released = stream
                return Release(
                    cid=command.read.cid,
                    stream=stream,
                    tag=command.tag,
                    slots_done=command.slots_done,
                    status=command.status,
                    critical=command.read.critical,
                )
        return None


# Channel of a partition

class Channel:
    def __init__(self, revision: str = BASE, depth: int = LOOKAHEAD_DEPTH):
        if revision not in (BASE, FINAL):
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.depth = depth
        self.lookahead = [[] for _ in range(DIES_PER_CHANNEL)]
        self.queue = [deque() for _ in range(DIES_PER_CHANNEL)]
        self.busy: List[Optional[DieRead]] = [None] * DIES_PER_CHANNEL
        self.last_picked = {False: DIES_PER_CHANNEL - 1, True: DIES_PER_CHANNEL - 1}
        self.ties = 0
        self.passes = [0] * DIES_PER_CHANNEL

    def insert(self, die_read: DieRead):
        die = die_read.die % DIES_PER_CHANNEL
        if self.queue[die] or len(self.lookahead[die]) >= self.depth:
            self.queue[die].append(die_read)
        else:
            self.enter(die, die_read)

    def enter(self, die: int, die_read: DieRead):
        # Merge into the first entry of the same command, block and page with
        # other planes, while the die is busy
        entries = self.lookahead[die]
        if self.busy[die] is not None:
            for index, entry in enumerate(entries):
                same = (entry.tag, entry.block, entry.page) == (die_read.tag, die_read.block, die_read.page)
                if same and not entry.plane_mask & die_read.plane_mask:
                    entries[index] = replace(entry, plane_mask=entry.plane_mask | die_read.plane_mask)
                    return
        entries.append(die_read)

    def ranks_critical(self, die: int) -> bool:
        return self.revision == FINAL and any(entry.critical for entry in self.lookahead[die])

    def idle_ready(self) -> List[int]:
        return [die for die in range(DIES_PER_CHANNEL) if self.busy[die] is None and self.lookahead[die]]

    def pick(self) -> Optional[DieRead]:
        ready = self.idle_ready()
        if not ready:
            return None
        critical = [die for die in ready if self.ranks_critical(die)]
        normal = [die for die in ready if die not in critical]

        # Critical dies win, until they have won TIE_LIMIT ties in a row.
        # Each rank keeps its own round-robin pointer.
        rank = bool(critical) and not (normal and self.ties >= TIE_LIMIT)
        winners = critical if rank else normal
        for step in range(1, DIES_PER_CHANNEL + 1):
            die = (self.last_picked[rank] + step) % DIES_PER_CHANNEL
            if die in winners:
                break
        self.last_picked[rank] = die
        self.ties = self.ties + 1 if rank and normal else 0

        # Send the oldest critical read of a critical die, else the oldest
        # read. A die sends its oldest read once TIE_LIMIT critical reads in
        # a row have passed an older normal one.
        entries = self.lookahead[die]
        index = 0
        if die in critical and self.passes[die] < TIE_LIMIT:
            index = next(position for position, entry in enumerate(entries) if entry.critical)
        self.passes[die] = self.passes[die] + 1 if index > 0 else 0
        die_read = entries.pop(index)
        self.busy[die] = die_read

        # Refill from the die queue in order
        while self.queue[die] and len(entries) < self.depth:
            self.enter(die, self.queue[die].popleft())
        return die_read

    def complete(self, completion: Completion) -> bool:
        die_read = self.busy[completion.die]
        if die_read is None or die_read.tag != completion.tag:
            return False
        self.busy[completion.die] = None
        return True
