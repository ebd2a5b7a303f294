# Reference model tests

import itertools
import re
from collections import Counter
from pathlib import Path
from random import Random

import pytest

import read_planner_model as model
from read_planner_model import (
    BASE,
    FINAL,
    TIE_LIMIT,
    Channel,
    Completion,
    DieRead,
    LayoutEntry,
    LayoutWrite,
    PortBusy,
    Read,
    ReadPlanner,
    Release,
    WeightWrite,
    decode_packet,
    form_groups,
    make_tag,
)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "planner_pkg.sv"


def map_slots(planner, stream, entries):
    for slot, entry in entries.items():
        planner.accept(LayoutWrite(stream, slot, entry))


def on_die(die, plane=0, block=0):
    return LayoutEntry(valid=True, die=die, plane=plane, block=block)


def read(stream, first_slot, slot_count, cid=0, page=0x1234, critical=False):
    return Read(stream=stream, cid=cid, page=page, first_slot=first_slot,
                slot_count=slot_count, critical=critical)


def serve(planner, grant):
    # Let every die read of a grant leave and complete at once
    for die_read in grant.die_reads:
        planner.return_credits(die_read.die)
        planner.complete(die_read.completion())
    released = []
    while True:
        release = planner.release()
        if release is None:
            return released
        released.append(release)


def groups_of(layout, first_slot, slot_count):
    return [(group.first_slot, group.slots, group.mapped, group.die, group.plane_mask)
            for group in form_groups(layout, first_slot, slot_count)]


# Field positions

def test_field_positions_match_the_descriptor_package():
    text = PACKAGE.read_text()
    found = dict(re.findall(r"localparam\s+(?:int|logic\s*\[\d+:0\])\s+(\w+)\s*=\s*(?:\d+'d)?(\d+)\s*;", text))
    names = [
        "STREAMS", "SLOTS", "DIES", "TAGS_PER_STREAM", "POOL_ENTRIES", "DIE_CREDITS",
        "DEFAULT_WEIGHT", "KIND_READ", "KIND_LAYOUT", "KIND_WEIGHT",
        "STATUS_OK", "STATUS_MEDIA", "STATUS_UNMAPPED", "STATUS_MALFORMED",
        "CMD_KIND_LSB", "CMD_STREAM_LSB", "CMD_CID_LSB", "CMD_PAGE_LSB", "CMD_FIRST_LSB",
        "CMD_COUNT_LSB", "CMD_CLASS_BIT", "CMD_SLOT_LSB", "CMD_ENTRY_LSB", "CMD_WEIGHT_LSB",
        "ENTRY_VALID_BIT", "ENTRY_DIE_LSB", "ENTRY_PLANE_LSB", "ENTRY_BLOCK_LSB",
        "RD_TAG_LSB", "RD_DIE_LSB", "RD_MASK_LSB", "RD_BLOCK_LSB", "RD_PAGE_LSB",
        "RD_COUNT_LSB", "RD_CLASS_BIT",
        "CPL_TAG_LSB", "CPL_DIE_LSB", "CPL_DONE_LSB", "CPL_STATUS_LSB", "CPL_COUNT_LSB",
        "CPL_CLASS_BIT",
        "REL_CID_LSB", "REL_STREAM_LSB", "REL_TAG_LSB", "REL_DONE_LSB", "REL_STATUS_LSB",
        "REL_CLASS_BIT",
    ]
    print(f"comparing {len(names)} constants with {PACKAGE.name}")
    for name in names:
        assert name in found, f"{name} is missing from the package"
        assert int(found[name]) == getattr(model, name), name


def test_words_round_trip():
    command = read(7, 3, 12, cid=0xBEEF, page=0x4321, critical=True)
    assert decode_packet(command.encode()) == command
    layout = LayoutWrite(31, 63, on_die(63, 3, 0xFFF))
    assert decode_packet(layout.encode()) == layout
    weight = WeightWrite(5, 200)
    assert decode_packet(weight.encode()) == weight
    completion = Completion(tag=0x1FF, die=7, slots_done=4, status=1, slot_count=64, critical=True)
    assert Completion.decode(completion.encode()) == completion
    release = Release(cid=0xFFFF, stream=31, tag=0x1FF, slots_done=64, status=3, critical=True)
    assert Release.decode(release.encode()) == release
    assert release.encode() < 1 << 40


# Windows and groups

def test_four_slots_on_four_planes_of_one_die_give_one_die_read():
    planner = ReadPlanner()
    map_slots(planner, 2, {slot: on_die(9, plane=slot, block=40) for slot in range(4)})
    command = planner.accept(read(2, 0, 4, page=77))
    die_reads = command.die_reads()
    assert len(die_reads) == 1
    die_read = die_reads[0]
    assert (die_read.die, die_read.plane_mask, die_read.block, die_read.page) == (9, 0b1111, 40, 77)
    assert die_read.slots == 4
    assert command.local_completions() == []


def test_die_read_word_fields():
    planner = ReadPlanner()
    map_slots(planner, 3, {10: on_die(45, plane=2, block=0xABC)})
    command = planner.accept(read(3, 10, 1, page=0xCAFE, critical=True))
    die_read = command.die_reads()[0]
    word = die_read.encode()
    assert word & 0x1FF == make_tag(3, 0)
    assert (word >> 9) & 0xF == 45 % 16
    assert (word >> 13) & 0xF == 0b0100
    assert (word >> 17) & 0xFFF == 0xABC
    assert (word >> 29) & 0xFFFF == 0xCAFE
    assert (word >> 45) & 0x7F == 1
    assert (word >> 52) & 1 == 1
    assert word >> 53 == 0
    assert (die_read.group, die_read.channel) == (2, 5)


def test_windows_count_from_the_first_slot():
    layout = [on_die(4, plane=slot % 4, block=1) for slot in range(64)]
    # Slots 2 to 5 fill the first window although they cross a multiple of four
    assert groups_of(layout, 2, 6) == [
        (2, 4, True, 4, 0b1111),
        (6, 2, True, 4, 0b1100),
    ]


def test_window_cuts_a_run_at_the_last_slot():
    layout = [on_die(4, plane=slot % 4, block=1) for slot in range(64)]
    assert groups_of(layout, 0, 3) == [(0, 3, True, 4, 0b0111)]


def test_repeated_plane_other_block_or_other_die_start_a_new_group():
    layout = [LayoutEntry() for _ in range(64)]
    layout[0] = on_die(1, plane=0, block=5)
    layout[1] = on_die(1, plane=1, block=5)
    layout[2] = on_die(1, plane=0, block=5)
    layout[3] = on_die(1, plane=3, block=6)
    layout[4] = on_die(1, plane=0, block=5)
    layout[5] = on_die(2, plane=1, block=5)
    assert groups_of(layout, 0, 6) == [
        (0, 2, True, 1, 0b0011),
        (2, 1, True, 1, 0b0001),
        (3, 1, True, 1, 0b1000),
        (4, 1, True, 1, 0b0001),
        (5, 1, True, 2, 0b0010),
    ]


def test_runs_of_unmapped_slots_complete_locally():
    planner = ReadPlanner()
    map_slots(planner, 1, {0: on_die(3), 3: on_die(3, plane=1)})
    command = planner.accept(read(1, 0, 10, cid=55))
    assert [(group.first_slot, group.slots, group.mapped) for group in command.groups] == [
        (0, 1, True),
        (1, 2, False),
        (3, 1, True),
        (4, 4, False),
        (8, 2, False),
    ]
    locals_ = command.local_completions()
    assert [completion.slots_done for completion in locals_] == [2, 4, 2]
    assert all(completion.status == model.STATUS_UNMAPPED for completion in locals_)
    assert all(completion.slot_count == 10 for completion in locals_)
    release = command.expected_release()
    assert (release.slots_done, release.status, release.cid) == (10, model.STATUS_UNMAPPED, 55)


def test_every_valid_slot_is_read_exactly_once():
    planner = ReadPlanner()
    entries = {}
    for slot in range(64):
        if slot % 7 != 3:
            entries[slot] = on_die((slot * 5) % 64, plane=(slot * 3) % 4, block=slot % 3)
    map_slots(planner, 4, entries)
    for first_slot, slot_count in [(0, 64), (1, 63), (13, 17), (62, 2)]:
        command = planner.accept(read(4, first_slot, slot_count))
        covered = []
        for group in command.groups:
            covered.extend(range(group.first_slot, group.first_slot + group.slots))
            if group.mapped:
                assert bin(group.plane_mask).count("1") == group.slots
        assert covered == list(range(first_slot, first_slot + slot_count))
        mapped = sum(group.slots for group in command.groups if group.mapped)
        assert mapped == sum(1 for slot in covered if slot in entries)
        planner.reset()
        map_slots(planner, 4, entries)


# Malformed reads

@pytest.mark.parametrize("first_slot, slot_count", [(0, 0), (0, 65), (0, 127), (60, 5), (63, 2)])
def test_malformed_read_takes_a_tag_and_releases_at_once(first_slot, slot_count):
    planner = ReadPlanner()
    map_slots(planner, 6, {slot: on_die(1) for slot in range(64)})
    first = planner.accept(read(6, 0, 1, cid=1))
    bad = planner.accept(read(6, first_slot, slot_count, cid=2, critical=True))
    after = planner.accept(read(6, 0, 1, cid=3))
    assert bad.malformed
    assert bad.groups == []
    assert bad.tag == make_tag(6, 1)
    assert after.tag == make_tag(6, 2)
    assert planner.pool_size() == 2

    # Release in order behind the first read
    assert planner.release() is None
    releases = serve(planner, planner.grant())
    assert len(releases) == 2
    assert releases[0].cid == 1
    assert releases[1] == Release(cid=2, stream=6, tag=make_tag(6, 1), slots_done=0,
                                  status=model.STATUS_MALFORMED, critical=True)
    assert bad.malformed_completion().slot_count == 0


@pytest.mark.parametrize("first_slot, slot_count", [(0, 64), (60, 4), (63, 1)])
def test_reads_that_end_at_slot_63_are_well_formed(first_slot, slot_count):
    assert not read(0, first_slot, slot_count).malformed


# Tags

def test_sixteen_tag_ring_per_stream():
    planner = ReadPlanner()
    map_slots(planner, 3, {0: on_die(2)})
    commands = [planner.accept(read(3, 0, 1, cid=index)) for index in range(16)]
    assert [command.tag for command in commands] == [make_tag(3, index) for index in range(16)]

    # The seventeenth read waits at the port, other streams do not
    extra = read(3, 0, 1, cid=16)
    assert not planner.can_accept(extra)
    with pytest.raises(PortBusy):
        planner.accept(extra)
    assert planner.can_accept(read(4, 0, 1))

    # Release the oldest and the ring wraps to sequence 0
    serve(planner, planner.grant())
    assert len(planner.unreleased[3]) == 15
    wrapped = planner.accept(extra)
    assert wrapped.tag == make_tag(3, 0)


def test_pool_of_32_is_shared():
    planner = ReadPlanner()
    for stream in range(2):
        for index in range(16):
            planner.accept(read(stream, 0, 1))
    assert planner.pool_size() == 32
    assert not planner.can_accept(read(5, 0, 1))
    assert planner.can_accept(WeightWrite(5, 3))


# Layout writes

def test_layout_write_takes_effect_for_later_reads_only():
    planner = ReadPlanner()
    map_slots(planner, 8, {0: on_die(5)})
    earlier = planner.accept(read(8, 0, 1, cid=1))

    # The write waits while a read of its stream is in the pool
    rewrite = LayoutWrite(8, 0, on_die(2))
    assert not planner.can_accept(rewrite)
    assert planner.can_accept(LayoutWrite(9, 0, on_die(2)))
    grant = planner.grant()
    assert [die_read.die for die_read in grant.die_reads] == [5]
    planner.accept(rewrite)
    later = planner.accept(read(8, 0, 1, cid=2))
    assert [die_read.die for die_read in earlier.die_reads()] == [5]
    assert [die_read.die for die_read in later.die_reads()] == [2]


def test_cleared_layout_makes_every_slot_unmapped():
    planner = ReadPlanner()
    command = planner.accept(read(0, 0, 64))
    assert [group.slots for group in command.groups] == [4] * 16
    assert not any(group.mapped for group in command.groups)
    grant = planner.grant()
    assert grant.die_reads == [] and grant.finished
    release = planner.release()
    assert (release.slots_done, release.status) == (64, model.STATUS_UNMAPPED)


# Release

def test_release_order_and_status():
    planner = ReadPlanner()
    map_slots(planner, 0, {0: on_die(1), 1: on_die(2), 2: on_die(3)})
    first = planner.accept(read(0, 0, 3, cid=10))
    second = planner.accept(read(0, 0, 1, cid=11))
    grants = [planner.grant(), planner.grant()]
    assert [grant.tag for grant in grants] == [first.tag, second.tag]

    # The second command completes first but waits for the first
    planner.complete(grants[1].die_reads[0].completion())
    assert planner.release() is None
    reads = grants[0].die_reads
    planner.complete(reads[0].completion())
    planner.complete(reads[1].completion(model.STATUS_MEDIA))
    assert planner.release() is None
    planner.complete(reads[2].completion())
    released = [planner.release(), planner.release()]
    assert released == [first.expected_release(media_errors={1}), second.expected_release()]
    assert released[0].status == model.STATUS_MEDIA
    assert planner.release() is None


def test_completions_added_up_at_a_boundary_release_the_same():
    # Four planes of die 1 and three of die 2, so the sum just fits 3 bits
    layout = {slot: on_die(1 + slot // 4, plane=slot % 4) for slot in range(7)}
    releases = []
    for added_up in (False, True):
        planner = ReadPlanner()
        map_slots(planner, 0, layout)
        planner.accept(read(0, 0, 7, cid=21))
        grant = planner.grant()
        assert [die_read.slots for die_read in grant.die_reads] == [4, 3]
        completions = [grant.die_reads[0].completion(model.STATUS_MEDIA),
                       grant.die_reads[1].completion()]

        # Add them up as a boundary buffer does, keeping the worse status
        if added_up:
            completions = [Completion(tag=grant.tag, die=0,
                                      slots_done=sum(part.slots_done for part in completions),
                                      status=max(part.status for part in completions),
                                      slot_count=7)]
            assert Completion.decode(completions[0].encode()) == completions[0]
        for completion in completions:
            planner.complete(completion)
        releases.append(planner.release())
    assert releases[0] == releases[1]
    assert releases[0].slots_done == 7
    assert releases[0].status == model.STATUS_MEDIA


def test_completion_for_a_free_tag_is_refused():
    planner = ReadPlanner()
    with pytest.raises(ValueError):
        planner.complete(Completion(tag=make_tag(1, 0), die=0, slots_done=1, status=0, slot_count=1))


# Stream scheduling

def run_backlogged(planner, streams, grants):
    # streams maps a stream to (read, backlogged); a stream that is not
    # backlogged sends its next read only once the last one is released
    slots = Counter()
    lowest = highest = 0
    for _ in range(grants):
        for stream, (command, backlogged) in streams.items():
            if backlogged:
                while len(planner.pool[stream]) < 8 and planner.can_accept(command):
                    planner.accept(command)
            elif not planner.unreleased[stream]:
                planner.accept(command)
        grant = planner.grant()
        assert grant is not None
        slots[grant.stream] += grant.charged
        serve(planner, grant)
        lowest = min(lowest, *planner.deficits)
        highest = max(highest, *planner.deficits)
    return slots, lowest, highest


def spread_layout(planner, stream):
    map_slots(planner, stream, {slot: on_die(slot // 4, plane=slot % 4, block=stream)
                                for slot in range(64)})


def test_weights_8_and_24_share_slots_1_to_3():
    planner = ReadPlanner()
    for stream in (1, 2):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(1, 8))
    planner.accept(WeightWrite(2, 24))
    slots, lowest, highest = run_backlogged(
        planner, {1: (read(1, 0, 64), True), 2: (read(2, 0, 64), True)}, 3200)
    ratio = slots[2] / slots[1]
    print(f"slots {slots[1]} and {slots[2]}, ratio 1:{ratio:.3f}, deficits {lowest} to {highest}")
    assert ratio == pytest.approx(3.0, rel=0.02)
    assert -63 <= lowest and highest <= 64 * 24


def test_weight_1_single_reads_against_weight_16_backlog_share_1_to_16():
    planner = ReadPlanner()
    spread_layout(planner, 4)
    map_slots(planner, 5, {0: on_die(60)})
    planner.accept(WeightWrite(4, 1))
    planner.accept(WeightWrite(5, 16))
    slots, lowest, highest = run_backlogged(
        planner, {4: (read(4, 0, 64), False), 5: (read(5, 0, 1), True)}, 41000)
    ratio = slots[5] / slots[4]
    print(f"slots {slots[4]} and {slots[5]}, ratio 1:{ratio:.2f}, deficits {lowest} to {highest}")
    assert ratio == pytest.approx(16.0, rel=0.05)
    assert -63 <= lowest and highest <= 64 * 16


def test_weight_0_counts_as_1():
    planner = ReadPlanner()
    for stream in (0, 1):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(0, 0))
    planner.accept(WeightWrite(1, 1))
    slots, lowest, highest = run_backlogged(
        planner, {0: (read(0, 0, 64), True), 1: (read(1, 0, 64), True)}, 400)
    assert slots[0] == slots[1]
    assert -63 <= lowest and highest <= 64


def test_weight_write_takes_effect_at_the_next_refill():
    planner = ReadPlanner()
    map_slots(planner, 0, {0: on_die(0)})
    map_slots(planner, 1, {0: on_die(1)})
    for _ in range(4):
        planner.accept(read(0, 0, 1))
        planner.accept(read(1, 0, 1))
    first = planner.grant()
    assert first.refilled and first.stream == 0
    assert planner.deficits[:2] == [1023, 1024]
    planner.accept(WeightWrite(0, 2))
    assert planner.deficits[:2] == [1023, 1024]
    serve(planner, first)

    # Drain both deficits with more reads, then watch the refill
    while True:
        for stream in (0, 1):
            if len(planner.pool[stream]) < 4 and planner.can_accept(read(stream, 0, 1)):
                planner.accept(read(stream, 0, 1))
        grant = planner.grant()
        serve(planner, grant)
        if grant.refilled:
            break
    assert grant.stream == 0
    assert planner.deficits[:2] == [128 - 1, 1024]


def test_grants_stay_with_a_stream_while_its_deficit_is_positive():
    planner = ReadPlanner()
    for stream in (0, 1):
        map_slots(planner, stream, {0: on_die(stream)})
        for _ in range(3):
            planner.accept(read(stream, 0, 1))
    planner.accept(WeightWrite(0, 1))
    planner.accept(WeightWrite(1, 1))
    order = []
    for _ in range(6):
        grant = planner.grant()
        order.append(grant.stream)
        serve(planner, grant)
    assert order == [0, 0, 0, 1, 1, 1]


def test_emptied_stream_keeps_debt_and_drops_credit():
    planner = ReadPlanner()
    spread_layout(planner, 0)
    planner.accept(WeightWrite(0, 1))
    planner.accept(read(0, 0, 1))
    planner.accept(read(0, 0, 64))
    serve(planner, planner.grant())
    serve(planner, planner.grant())
    assert planner.deficits[0] == 64 - 1 - 64

    # An idle planner grants the next read at once, debt or not
    planner.accept(read(0, 0, 1))
    grant = planner.grant()
    assert grant.stream == 0 and grant.refilled
    serve(planner, grant)
    assert planner.deficits[0] == 0


def test_stream_waiting_for_a_credit_does_not_stop_others():
    planner = ReadPlanner()
    map_slots(planner, 0, {slot: on_die(5, plane=0, block=1) for slot in range(64)})
    map_slots(planner, 1, {0: on_die(9)})
    planner.accept(read(0, 0, 64))
    for _ in range(4):
        planner.accept(read(1, 0, 1))

    # Stream 0 uses the 32 credits of die 5 and waits
    grant = planner.grant()
    assert (grant.stream, grant.charged, len(grant.die_reads), grant.waiting_die) == (0, 64, 32, 5)
    held = list(grant.die_reads)

    # Stream 1 goes on to die 9
    for _ in range(4):
        grant = planner.grant()
        assert grant.stream == 1
        assert [die_read.die for die_read in grant.die_reads] == [9]
        serve(planner, grant)
    assert planner.grant() is None

    # One credit lets one more die read out, charged nothing
    planner.return_credits(5)
    grant = planner.grant()
    assert (grant.stream, grant.charged, len(grant.die_reads), grant.waiting_die) == (0, 0, 1, 5)
    held.extend(grant.die_reads)
    planner.return_credits(5, 32)
    grant = planner.grant()
    assert (len(grant.die_reads), grant.finished) == (31, True)
    held.extend(grant.die_reads)
    assert len(held) == 64
    for die_read in held:
        planner.complete(die_read.completion())
    release = planner.release()
    assert (release.stream, release.slots_done, release.status) == (0, 64, model.STATUS_OK)


# Final revision: two-class stream scheduling

def run_mixed(planner, patterns, grants, backlog=8):
    # Each stream in patterns repeats its list of reads, keeping up to
    # backlog of them in the pool
    upcoming = {stream: itertools.cycle(pattern) for stream, pattern in patterns.items()}
    offered = {stream: next(reads) for stream, reads in upcoming.items()}
    order = []
    lowest = highest = 0
    for _ in range(grants):
        for stream in patterns:
            while len(planner.pool[stream]) < backlog and planner.can_accept(offered[stream]):
                planner.accept(offered[stream])
                offered[stream] = next(upcoming[stream])
        grant = planner.grant()
        assert grant is not None
        order.append((grant.stream, grant.critical, grant.charged))
        serve(planner, grant)
        both = planner.deficits + planner.critical_deficits
        lowest = min(lowest, *both)
        highest = max(highest, *both)
    return order, lowest, highest


def class_slots(order):
    slots = Counter()
    for stream, critical, charged in order:
        slots[stream, critical] += charged
    return slots


def test_base_revision_schedules_critical_reads_as_normal_ones():
    orders = []
    for critical in (False, True):
        planner = ReadPlanner()
        for stream in (1, 2):
            spread_layout(planner, stream)
        planner.accept(WeightWrite(1, 8))
        planner.accept(WeightWrite(2, 24))
        planner.accept(WeightWrite(2, 200, critical=True))
        order, _, _ = run_mixed(planner, {1: [read(1, 0, 64)],
                                          2: [read(2, 0, 64, critical=critical), read(2, 0, 5)]}, 400)
        orders.append([(stream, charged) for stream, _, charged in order])
        assert planner.critical_deficits == [0] * model.STREAMS
    assert orders[0] == orders[1]


def test_final_weight_write_of_class_1_sets_the_critical_weight_from_the_next_top_up():
    planner = ReadPlanner(FINAL)
    map_slots(planner, 0, {0: on_die(0)})
    planner.accept(WeightWrite(0, 40, critical=True))
    planner.accept(WeightWrite(0, 3))
    for critical in (True, True, False, False):
        planner.accept(read(0, 0, 1, critical=critical))

    # The first critical read goes on its top-up, before any refill
    grant = planner.grant()
    assert grant.critical and not grant.refilled
    assert (planner.critical_deficits[0], planner.deficits[0]) == (64 * 40 - 1, 0)

    # A new weight waits for the next addition. The critical credit stays
    # until the refill, which comes in the cycle after the refill grant and
    # drops it since no critical read is left.
    planner.accept(WeightWrite(0, 7, critical=True))
    serve(planner, grant)
    expected = [(True, False, 64 * 40 - 2, 0), (False, True, 64 * 40 - 2, 0), (False, False, 0, 0)]
    for critical, refilled, critical_deficit, deficit in expected:
        grant = planner.grant()
        assert (grant.critical, grant.refilled) == (critical, refilled)
        assert (planner.critical_deficits[0], planner.deficits[0]) == (critical_deficit, deficit)
        serve(planner, grant)

    # The refill started a new round, so the next critical read is topped up at 7
    planner.accept(read(0, 0, 1, critical=True))
    planner.accept(read(0, 0, 1, critical=True))
    grant = planner.grant()
    assert not grant.refilled
    assert (planner.critical_deficits[0], planner.deficits[0]) == (64 * 7 - 1, 0)


def test_final_critical_streams_go_first_within_a_round():
    planner = ReadPlanner(FINAL)
    for stream in range(3):
        map_slots(planner, stream, {0: on_die(stream)})
    for _ in range(3):
        planner.accept(read(0, 0, 1))
        planner.accept(read(1, 0, 1))
        planner.accept(read(2, 0, 1, critical=True))
    order = []
    for _ in range(9):
        grant = planner.grant()
        order.append(grant.stream)
        serve(planner, grant)
    assert order == [2, 2, 2, 0, 0, 0, 1, 1, 1]


def test_final_grant_charges_the_class_of_its_read():
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(read(0, 0, 5))
    planner.accept(read(0, 0, 9, critical=True))
    planner.accept(read(0, 0, 64))
    first = planner.grant()
    assert (first.critical, first.charged, first.refilled) == (False, 5, True)
    assert (planner.deficits[0], planner.critical_deficits[0]) == (0, 0)

    # The refill cycle charges the refill grant together with its refill
    second = planner.grant()
    assert (second.critical, second.charged, second.refilled) == (True, 9, False)

    # The last critical read has left, and its credit stays until the next refill
    assert (planner.deficits[0], planner.critical_deficits[0]) == (1024 - 5, 1024 - 9)
    third = planner.grant()
    assert (third.critical, third.charged, third.refilled) == (False, 64, False)

    # The last normal read has left, so the normal credit is dropped at once
    assert (planner.deficits[0], planner.critical_deficits[0]) == (0, 1024 - 9)


def test_final_emptied_class_keeps_debt_and_drops_credit():
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(WeightWrite(0, 1, critical=True))
    planner.accept(read(0, 0, 1, critical=True))
    planner.accept(read(0, 0, 64, critical=True))
    planner.accept(read(0, 0, 64))
    for _ in range(2):
        grant = planner.grant()
        assert grant.critical
        serve(planner, grant)
    assert planner.critical_deficits[0] == 64 - 1 - 64

    # No refill yet, since the critical reads went on their top-up
    assert planner.deficits[0] == 0
    grant = planner.grant()
    assert grant.refilled and not grant.critical
    serve(planner, grant)
    assert (planner.deficits[0], planner.critical_deficits[0]) == (0, -1)


def test_final_critical_read_ahead_of_normal_reads_leaves_them_a_normal_share():
    # Start stream 0 with a one-slot critical read at critical weight 64
    planner = ReadPlanner(FINAL)
    for stream in range(4):
        spread_layout(planner, stream)
        planner.accept(WeightWrite(stream, 16))
    planner.accept(WeightWrite(0, 64, critical=True))
    planner.accept(read(0, 0, 1, critical=True))
    order, lowest, highest = run_mixed(planner, {stream: [read(stream, 0, 64)] for stream in range(4)}, 2000)
    slots = class_slots(order)
    normal = sum(slots[stream, False] for stream in range(4))
    share = slots[0, False] / normal
    print(f"stream 0: {slots[0, True]} critical slots, {slots[0, False]} of {normal} normal slots "
          f"({share:.1%}), deficits {lowest} to {highest}")
    assert slots[0, True] == 1
    assert share == pytest.approx(0.25, abs=0.01)


def test_final_critical_reads_behind_a_normal_read_follow_it_at_the_critical_weight():
    # Queue fifteen critical reads behind a 64-slot normal read of normal weight 1
    planner = ReadPlanner(FINAL)
    for stream in range(4):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(0, 1))
    for stream in (1, 2, 3):
        planner.accept(WeightWrite(stream, 16))
    planner.accept(read(0, 0, 64))
    for index in range(15):
        planner.accept(read(0, 0, 64, cid=index, critical=True))
    order, _, _ = run_mixed(planner, {stream: [read(stream, 0, 64)] for stream in (1, 2, 3)}, 64, backlog=5)
    print("first grants:", order[:18])
    assert order[0] == (0, False, 64)
    assert order[1:16] == [(0, True, 64)] * 15

    # The other streams' 3,072 slots of the round come after them
    assert sum(charged for stream, _, charged in order[16:64] if stream != 0) == 3 * 16 * 64

    # Stream 0 keeps its last 64 of critical credit until the next refill,
    # which is made in the cycle after the refill grant
    assert planner.critical_deficits[0] == 64
    grant = planner.grant()
    assert grant.refilled and grant.stream != 0
    assert (planner.critical_deficits[0], planner.critical_topped_up[0]) == (64, True)
    planner.grant()
    assert (planner.critical_deficits[0], planner.critical_topped_up[0]) == (0, False)


def test_final_critical_stream_parked_across_a_refill_gets_its_top_up():
    # Write critical weight 255 while stream 0 waits for die 5
    planner = ReadPlanner(FINAL)
    map_slots(planner, 0, {slot: on_die(5, plane=0, block=1) for slot in range(64)})
    map_slots(planner, 1, {slot: on_die(16 + slot // 4, plane=slot % 4) for slot in range(64)})
    map_slots(planner, 2, {slot: on_die(6, plane=0, block=1) for slot in range(64)})
    planner.accept(WeightWrite(0, 1, critical=True))
    planner.accept(WeightWrite(1, 1))
    planner.accept(read(0, 0, 64, critical=True))
    planner.accept(read(1, 0, 64))
    planner.accept(read(1, 0, 64))
    planner.accept(read(2, 0, 64, critical=True))

    # Streams 0 and 2 use every credit of their dies and wait
    grants = [planner.grant(), planner.grant()]
    assert [(grant.stream, grant.waiting_die) for grant in grants] == [(0, 5), (2, 6)]
    assert planner.critical_deficits[:3] == [0, 0, 1024 - 64]
    planner.accept(WeightWrite(0, 255, critical=True))
    serve(planner, planner.grant())
    assert planner.deficits[1] == 0

    # The refill tops up the waiting stream at or below zero, and not the other
    grant = planner.grant()
    assert (grant.stream, grant.refilled) == (1, True)
    serve(planner, grant)
    assert planner.critical_deficits[:3] == [64 * 255, 0, 1024 - 64]
    assert max(planner.critical_deficits) <= 16320

    # Back on its credits, stream 0 goes on uncharged and keeps its credit
    # until the next refill
    planner.return_credits(5, 32)
    grant = planner.grant()
    assert (grant.stream, grant.charged, grant.finished, len(grant.die_reads)) == (0, 0, True, 32)
    assert planner.critical_deficits[0] == 64 * 255


def test_final_deficits_stay_within_64_times_the_largest_weight():
    # Streams alternating 64-slot normal and one-slot critical reads always
    # hold a read of each class at a refill
    planner = ReadPlanner(FINAL)
    for stream in range(4):
        spread_layout(planner, stream)
    patterns = {stream: [read(stream, 0, 64), read(stream, 0, 1, critical=True)] for stream in range(4)}
    order, lowest, highest = run_mixed(planner, patterns, 3000)
    slots = class_slots(order)
    print(f"critical slots {sum(slots[stream, True] for stream in range(4))}, "
          f"normal slots {sum(slots[stream, False] for stream in range(4))}, deficits {lowest} to {highest}")
    assert -63 <= lowest and highest <= 64 * 16


def test_final_refill_adds_only_to_a_spent_deficit():
    # One stream alternating 64-slot normal and one-slot critical reads spends
    # 16 of its critical deficit in a round of its normal one
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    order, lowest, highest = run_mixed(planner, {0: [read(0, 0, 64), read(0, 0, 1, critical=True)]}, 400)
    slots = class_slots(order)
    print(f"critical slots {slots[0, True]}, normal slots {slots[0, False]}, "
          f"critical deficit {planner.critical_deficits[0]}, deficits {lowest} to {highest}")
    assert slots[0, True] == 200 and slots[0, False] == 200 * 64
    assert -63 <= lowest and highest <= 64 * 16


def test_final_deficits_fit_16_bits_with_random_weights_and_parks():
    # Random classes, lengths and weights up to 255 on four dies, so that
    # streams park on credits that return late
    random = Random(7)
    planner = ReadPlanner(FINAL)
    for stream in range(8):
        map_slots(planner, stream, {slot: on_die(random.randrange(4), plane=slot % 4, block=stream)
                                    for slot in range(64)})
        planner.accept(WeightWrite(stream, random.choice([0, 1, 16, 255])))
        planner.accept(WeightWrite(stream, random.choice([0, 1, 16, 255]), critical=True))
    held = []
    lowest = highest = 0
    parks = 0
    for _ in range(4000):
        stream = random.randrange(8)
        command = read(stream, 0, random.choice([1, 4, 64]), critical=random.random() < 0.3)
        if planner.can_accept(command):
            planner.accept(command)
        grant = planner.grant()
        if grant is not None:
            held.extend(grant.die_reads)
            parks += grant.waiting_die is not None
        random.shuffle(held)

        # Complete a few die reads, and return their credits
        for die_read in held[:3]:
            planner.return_credits(die_read.die)
            planner.complete(die_read.completion())
        del held[:3]
        while planner.release() is not None:
            pass
        both = planner.deficits + planner.critical_deficits
        lowest = min(lowest, *both)
        highest = max(highest, *both)
    print(f"{parks} parks, deficits {lowest} to {highest}")
    assert parks > 0
    assert -63 <= lowest and highest <= 64 * 255


def test_final_critical_read_is_topped_up_within_a_long_normal_round():
    # Stream 0 starts a round of 16,320 normal slots
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    map_slots(planner, 1, {0: on_die(60)})
    planner.accept(WeightWrite(0, 255))
    backlog = read(0, 0, 64)
    for _ in range(8):
        planner.accept(backlog)
    grant = planner.grant()
    assert (grant.stream, grant.refilled) == (0, True)
    serve(planner, grant)
    grant = planner.grant()
    assert grant.stream == 0 and not grant.refilled
    assert planner.deficits[0] == 64 * 255 - 128
    serve(planner, grant)

    # A lone critical read of stream 1 comes in after the refill cycle
    planner.accept(read(1, 0, 1, critical=True))
    passed = 0
    while True:
        while len(planner.pool[0]) < 8:
            planner.accept(backlog)
        grant = planner.grant()
        serve(planner, grant)
        if grant.stream == 1:
            break
        passed += 1
    print(f"stream 1 granted after {passed} grants of stream 0, "
          f"stream 0 deficit {planner.deficits[0]}")
    assert passed == 0 and not grant.refilled
    assert planner.critical_topped_up[1]
    assert planner.deficits[0] == 64 * 255 - 128


def test_final_critical_top_up_comes_once_a_round():
    # A critical backlog at critical weight 2 beside a normal one at weight 255
    planner = ReadPlanner(FINAL)
    for stream in (0, 1):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(0, 255))
    planner.accept(WeightWrite(1, 2, critical=True))
    backlog = {0: read(0, 0, 64), 1: read(1, 0, 64, critical=True)}
    rounds = [Counter()]
    for _ in range(1200):
        for stream, command in backlog.items():
            while len(planner.pool[stream]) < 8:
                planner.accept(command)
        grant = planner.grant()
        if grant.refilled:
            rounds.append(Counter())
        rounds[-1][grant.stream, grant.critical] += grant.charged
        serve(planner, grant)
    print("slots of each round:", [dict(slots) for slots in rounds])

    # Before the first refill stream 1 has its top-up alone
    assert rounds[0] == {(1, True): 128}
    assert len(rounds) >= 4
    for slots in rounds[1:-1]:
        assert slots == {(1, True): 128, (0, False): 64 * 255}


def test_final_critical_reads_sent_one_at_a_time_use_the_rounds_top_up():
    # Stream 0 starts a round of 16,320 normal slots
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    map_slots(planner, 1, {0: on_die(60)})
    planner.accept(WeightWrite(0, 255))
    backlog = read(0, 0, 64)
    for _ in range(8):
        planner.accept(backlog)
    serve(planner, planner.grant())

    # Stream 1 sends a one-slot critical read two grants after its last one was granted
    waits = []
    refills = 0
    sent_at = None
    since = 2
    for index in range(1600):
        while len(planner.pool[0]) < 8:
            planner.accept(backlog)
        if sent_at is None and since >= 2:
            planner.accept(read(1, 0, 1, critical=True))
            sent_at = index
        grant = planner.grant()
        serve(planner, grant)
        refills += grant.refilled
        if grant.stream == 1:
            waits.append(index - sent_at)
            sent_at = None
            since = 0
        else:
            since += 1
    print(f"{len(waits)} critical reads over {refills} refills, grants passed before each: "
          f"{Counter(waits).most_common()}")
    assert waits == [0] * len(waits)
    assert refills >= 4 and len(waits) >= 500


def test_final_critical_service_in_a_round_stays_within_one_top_up():
    # Stream 0 alternates 64-slot critical and normal reads at critical
    # weight 2, beside a normal backlog of stream 1
    planner = ReadPlanner(FINAL)
    for stream in (0, 1):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(0, 2, critical=True))
    upcoming = itertools.cycle([read(0, 0, 64, critical=True), read(0, 0, 64)])
    offered = next(upcoming)
    rounds = [0]
    for _ in range(400):
        while len(planner.pool[0]) < 8:
            planner.accept(offered)
            offered = next(upcoming)
        while len(planner.pool[1]) < 8:
            planner.accept(read(1, 0, 64))
        grant = planner.grant()
        if grant.refilled:
            rounds.append(0)
        if grant.stream == 0 and grant.critical:
            rounds[-1] += grant.charged
        serve(planner, grant)
    print("critical slots of stream 0 in each round:", rounds)

    # A grant needs a positive deficit, so a round's credit of 128 can be
    # overrun by 63 slots at most. The rounds after the first two take 128 each.
    assert len(rounds) >= 10
    assert max(rounds) <= 64 * 2 + 64 - 1
    assert rounds[2:-1] == [128] * (len(rounds) - 3)


def test_final_refill_grant_is_charged_with_its_refill_in_the_refill_cycle():
    # Leave stream 0 a debt of 1 at normal weight 1
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(WeightWrite(0, 1))
    planner.accept(read(0, 0, 1))
    planner.accept(read(0, 0, 64))
    serve(planner, planner.grant())
    serve(planner, planner.grant())
    assert planner.deficits[0] == -1

    # Grant a lone read by a refill at weight 3
    planner.accept(WeightWrite(0, 3))
    planner.accept(read(0, 0, 5))
    grant = planner.grant()
    assert (grant.refilled, grant.charged, grant.finished) == (True, 5, True)
    assert planner.deficits[0] == -1
    serve(planner, grant)

    # Charge, refill and clear it in the next cycle, since no normal read is left
    assert planner.grant() is None
    print(f"refill cycle: normal deficit {planner.deficits[0]}")
    assert planner.deficits[0] == 0

    # Give the credit back to a read that arrives in the refill cycle
    planner.accept(read(0, 0, 7))
    assert planner.deficits[0] == -1 - 5 + 64 * 3
    grant = planner.grant()
    assert (grant.refilled, grant.charged) == (False, 7)
    assert planner.deficits[0] == 0

    # Keep the clear for a read that comes one cycle after the refill cycle
    planner.accept(read(0, 0, 5))
    serve(planner, planner.grant())
    assert planner.grant() is None
    assert planner.deficits[0] == 0
    assert planner.grant() is None
    planner.accept(read(0, 0, 7))
    assert planner.deficits[0] == 0
    grant = planner.grant()
    assert (grant.refilled, grant.charged) == (True, 7)


def test_final_positive_normal_deficit_always_has_a_normal_read():
    # Four streams send sparse reads of both classes on four dies, so that
    # many grants are refill grants of a stream's last normal read
    random = Random(5)
    planner = ReadPlanner(FINAL)
    for stream in range(4):
        map_slots(planner, stream, {slot: on_die(random.randrange(4), plane=slot % 4, block=stream)
                                    for slot in range(64)})
        planner.accept(WeightWrite(stream, random.choice([1, 2, 16])))
    held = []
    events = Counter()
    for cycle in range(4000):
        if random.random() < 0.4:
            command = read(random.randrange(4), 0, random.choice([1, 8, 64]), critical=random.random() < 0.3)
            if planner.can_accept(command):
                planner.accept(command)
        grant = planner.grant()
        if grant is not None:
            held.extend(grant.die_reads)
            events["parks"] += grant.waiting_die is not None
            if grant.refilled and not grant.critical and not planner.holds_class(grant.stream, False):
                events["refill grants of a last normal read"] += 1
        random.shuffle(held)
        count = random.randrange(24)
        for die_read in held[:count]:
            planner.return_credits(die_read.die)
            planner.complete(die_read.completion())
        del held[:count]
        while planner.release() is not None:
            pass

        # Check every stream after each grant
        for stream in range(4):
            if planner.deficits[stream] > 0:
                assert planner.holds_class(stream, False), \
                    f"cycle {cycle}: stream {stream} holds normal credit {planner.deficits[stream]} without a normal read"
    print(dict(events))
    assert events["refill grants of a last normal read"] >= 100 and events["parks"] > 0


@pytest.mark.parametrize("late", [0, 1, 2])
def test_final_normal_read_arriving_by_the_start_cycle_keeps_the_credit(late):
    # Leave stream 0 with 1,014 of normal credit on its last normal read
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(read(0, 0, 5))
    planner.accept(read(0, 0, 5))
    serve(planner, planner.grant())
    grant = planner.grant()
    assert (grant.refilled, grant.charged) == (False, 5)
    serve(planner, grant)
    assert planner.deficits[0] == 0

    # Send the next normal read after the grant, after its start cycle or one cycle later
    for _ in range(late):
        assert planner.grant() is None
    planner.accept(read(0, 0, 5))
    kept = planner.deficits[0]
    grant = planner.grant()
    print(f"read {late} cycles after the grant: credit {kept}, refill grant {grant.refilled}")
    if late < 2:
        assert (kept, grant.refilled) == (1024 - 10, False)
    else:
        assert (kept, grant.refilled) == (0, True)


def test_final_last_normal_read_that_parks_drops_the_credit_at_its_start():
    # Stream 0 maps every slot to die 5 on one plane, so a 64-slot read
    # takes the die's 32 credits and parks
    planner = ReadPlanner(FINAL)
    map_slots(planner, 0, {slot: on_die(5, plane=0, block=1) for slot in range(64)})
    planner.accept(read(0, 0, 1))
    planner.accept(read(0, 0, 64))
    serve(planner, planner.grant())
    grant = planner.grant()
    assert (grant.refilled, grant.charged, grant.waiting_die) == (False, 64, 5)

    # The parked read is in the pool again, but the credit left at its start is gone
    assert planner.holds_class(0, False)
    assert planner.deficits[0] == 0

    # Back on its credits, the stream goes on by a refill grant, uncharged
    planner.return_credits(5, 32)
    grant = planner.grant()
    print(f"resume: refill grant {grant.refilled}, charged {grant.charged}, finished {grant.finished}")
    assert (grant.refilled, grant.charged, grant.finished) == (True, 0, True)
    assert planner.grant() is None
    assert planner.deficits[0] == 0


def test_final_read_at_an_empty_stream_with_the_refill_grant_is_refilled():
    # Stream 0 at normal weight 1 spends each refill on one 64-slot read
    planner = ReadPlanner(FINAL)
    for stream in (0, 1):
        spread_layout(planner, stream)
    planner.accept(WeightWrite(0, 1))
    for _ in range(3):
        planner.accept(read(0, 0, 64))
    grant = planner.grant()
    assert (grant.stream, grant.refilled) == (0, True)
    serve(planner, grant)

    # Stream 1 sends two reads in the cycle of the refill grant
    planner.accept(read(1, 0, 64))
    planner.accept(read(1, 0, 64))
    grant = planner.grant()
    print(f"refill cycle: grant of stream {grant.stream}, deficits {planner.deficits[:2]}")
    assert (grant.stream, grant.refilled) == (1, False)
    assert planner.deficits[:2] == [0, 1024 - 64]
    serve(planner, grant)

    # Stream 1 goes on with credit in the same round
    grant = planner.grant()
    assert (grant.stream, grant.refilled) == (1, False)


@pytest.mark.parametrize("critical", [False, True])
def test_final_weight_write_with_the_refill_grant_is_used_by_the_refill(critical):
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(WeightWrite(0, 1, critical=critical))
    for _ in range(3):
        planner.accept(read(0, 0, 64, critical=critical))
    deficits = planner.class_deficits(critical)

    # Spend the top-up of a critical stream first
    if critical:
        grant = planner.grant()
        assert not grant.refilled
        serve(planner, grant)
    assert deficits[0] == 0

    # Write weight 5 in the cycle of the refill grant
    grant = planner.grant()
    assert grant.refilled
    serve(planner, grant)
    planner.accept(WeightWrite(0, 5, critical=critical))
    grant = planner.grant()
    print(f"critical {critical}: deficit {deficits[0]} after the refill cycle's grant")
    assert (grant.stream, grant.refilled, grant.charged) == (0, False, 64)
    assert deficits[0] == -64 + 64 * 5 - 64


def test_final_refill_cycle_decides_no_second_refill():
    # Four streams send reads of both classes at random, weights 0 to 255
    random = Random(11)
    planner = ReadPlanner(FINAL)
    for stream in range(4):
        spread_layout(planner, stream)
        planner.accept(WeightWrite(stream, random.randrange(256)))
        planner.accept(WeightWrite(stream, random.randrange(256), critical=True))
    refill_cycles = alone = 0
    due = None
    for _ in range(6000):
        for stream in range(4):
            if random.random() < 0.3 and len(planner.pool[stream]) < 4:
                planner.accept(read(stream, 0, random.choice([1, 16, 64]),
                                    critical=random.random() < 0.3))
        others = [stream for stream in range(model.STREAMS) if planner.eligible(stream) and stream != due]
        grant = planner.grant()

        # Check every refill cycle with another stream eligible
        if due is not None:
            if others:
                refill_cycles += 1
                assert grant is not None and not grant.refilled
            else:
                alone += 1
        due = grant.stream if grant is not None and grant.refilled else None
        if grant is not None:
            serve(planner, grant)
    print(f"{refill_cycles} refill cycles with other streams eligible, {alone} without")
    assert refill_cycles >= 100


@pytest.mark.parametrize("critical", [False, True])
def test_final_refill_grant_alone_without_credit_after_its_refill_starts_another_round(critical):
    # One stream at weight 1 with 64-slot reads, which each refill pays for once
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 0)
    planner.accept(WeightWrite(0, 1, critical=critical))
    for _ in range(8):
        planner.accept(read(0, 0, 64, critical=critical))
    deficits = planner.class_deficits(critical)
    refills = []
    for _ in range(8):
        grant = planner.grant()
        refills.append(grant.refilled)
        serve(planner, grant)
        assert deficits[0] == 0
    assert planner.grant() is None
    print(f"critical {critical}: refill grants {refills}, deficit {deficits[0]}")
    assert refills == [not critical] + [True] * 7
    assert deficits[0] == 0 and planner.critical_topped_up[0] == critical


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_final_deficits_stay_in_range_with_weight_writes_pushes_and_parks(seed):
    # Eight streams on four dies, so that reads park on credits that return late
    random = Random(seed)
    planner = ReadPlanner(FINAL)
    for stream in range(8):
        map_slots(planner, stream, {slot: on_die(random.randrange(4), plane=slot % 4, block=stream)
                                    for slot in range(64)})
    held = []
    lowest = highest = 0
    events = Counter()
    refill_due = False
    for _ in range(8000):
        # Write weights from 0 to 255, small ones often, and push reads of both classes
        for _ in range(random.randrange(3)):
            weight = random.choice([random.randrange(256), random.randrange(3)])
            planner.accept(WeightWrite(random.randrange(8), weight, critical=random.random() < 0.5))
            events["weight writes with a refill grant"] += refill_due
        for _ in range(random.randrange(3)):
            stream = random.randrange(8)
            command = read(stream, 0, random.choice([1, 4, 13, 64]), critical=random.random() < 0.4)
            if planner.can_accept(command):
                events["reads at an empty stream with a refill grant"] += refill_due and not planner.pool[stream]
                planner.accept(command)
        grant = planner.grant()
        refill_due = grant is not None and grant.refilled
        if grant is not None:
            events["refill grants"] += grant.refilled
            events["parks"] += grant.waiting_die is not None
            held.extend(grant.die_reads)

        # Complete a few die reads in random order
        random.shuffle(held)
        count = random.randrange(24)
        for die_read in held[:count]:
            planner.return_credits(die_read.die)
            planner.complete(die_read.completion())
        del held[:count]
        while planner.release() is not None:
            pass
        both = planner.deficits + planner.critical_deficits
        lowest = min(lowest, *both)
        highest = max(highest, *both)
    print(f"{dict(events)}, deficits {lowest} to {highest}")
    assert min(events.values()) > 0 and len(events) == 4
    assert -63 <= lowest and highest <= 64 * 255


def test_final_reset_returns_the_added_state_to_its_reset_values():
    # Leave weights, a critical deficit and a top-up flag changed, then reset
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 3)
    planner.accept(WeightWrite(3, 9))
    planner.accept(WeightWrite(3, 200, critical=True))
    planner.accept(read(3, 0, 5, critical=True))
    planner.accept(read(3, 0, 64, critical=True))
    serve(planner, planner.grant())
    assert planner.critical_topped_up[3] and planner.critical_deficits[3] == 64 * 200 - 5
    planner.reset()
    fresh = ReadPlanner(FINAL)
    assert (planner.weights, planner.critical_weights) == ([16] * model.STREAMS, [16] * model.STREAMS)
    assert (planner.deficits, planner.critical_deficits) == ([0] * model.STREAMS, [0] * model.STREAMS)
    assert planner.critical_topped_up == [False] * model.STREAMS
    assert vars(planner) == vars(fresh)


def test_final_reset_drops_a_refill_that_is_due_and_the_credit_kept_for_a_late_read():
    # Reset with a refill due
    planner = ReadPlanner(FINAL)
    spread_layout(planner, 3)
    planner.accept(read(3, 0, 5))
    grant = planner.grant()
    assert grant.refilled
    serve(planner, grant)
    planner.reset()
    assert vars(planner) == vars(ReadPlanner(FINAL))

    # Reset in the refill cycle's window, then send a normal read
    spread_layout(planner, 3)
    planner.accept(read(3, 0, 5))
    serve(planner, planner.grant())
    assert planner.grant() is None
    planner.reset()
    spread_layout(planner, 3)
    planner.accept(read(3, 0, 5))
    print(f"after reset: normal deficit {planner.deficits[3]}")
    assert planner.deficits[3] == 0
    assert planner.grant().refilled


# Final revision: die arbiter

def die_read(die, tag, critical=False, plane=0, block=0, page=0x1234):
    return DieRead(tag=tag, die=die, plane_mask=1 << plane, block=block, page=page,
                   slot_count=4, critical=critical)


def test_final_critical_read_behind_a_normal_one_at_an_idle_die_goes_first():
    # Send both reads through the scheduler into channel 0
    for revision in (BASE, FINAL):
        planner = ReadPlanner(revision)
        channel = Channel(revision)
        map_slots(planner, 0, {0: on_die(3, plane=0)})
        map_slots(planner, 1, {0: on_die(3, plane=1)})
        normal = planner.accept(read(0, 0, 1))
        critical = planner.accept(read(1, 0, 1, critical=True))
        for _ in range(2):
            for sent in planner.grant().die_reads:
                channel.insert(sent)
        picked = []
        for _ in range(2):
            sent = channel.pick()
            picked.append(sent.tag)
            assert channel.pick() is None
            assert channel.complete(sent.completion())
        print(f"{revision}: tags {picked}")
        expected = [critical.tag, normal.tag] if revision == FINAL else [normal.tag, critical.tag]
        assert picked == expected


def test_final_merges_stay_within_a_command_and_order_within_a_class():
    channel = Channel(FINAL)
    channel.insert(die_read(2, tag=0x10))
    assert channel.pick().tag == 0x10

    # Queue two normal commands and a critical one in two groups behind the busy die
    channel.insert(die_read(2, tag=0x20, plane=0))
    channel.insert(die_read(2, tag=0x30, critical=True, plane=1))
    channel.insert(die_read(2, tag=0x21, plane=2))
    channel.insert(die_read(2, tag=0x30, critical=True, plane=2))
    channel.insert(die_read(2, tag=0x31, critical=True, plane=3))
    assert channel.complete(Completion(tag=0x10, die=2, slots_done=1, status=0, slot_count=4))
    picked = []
    while True:
        sent = channel.pick()
        if sent is None:
            break
        picked.append((sent.tag, sent.plane_mask, sent.critical))
        channel.complete(sent.completion())
    assert picked == [
        (0x30, 0b0110, True),
        (0x31, 0b1000, True),
        (0x20, 0b0001, False),
        (0x21, 0b0100, False),
    ]


def test_final_critical_read_beyond_the_lookahead_does_not_rank():
    channel = Channel(FINAL)
    channel.insert(die_read(4, tag=0x40))
    channel.pick()
    for index in range(model.LOOKAHEAD_DEPTH):
        channel.insert(die_read(4, tag=0x50 + index))
    channel.insert(die_read(4, tag=0x60, critical=True))
    channel.insert(die_read(5, tag=0x70))
    assert not channel.ranks_critical(4)
    channel.complete(Completion(tag=0x40, die=4, slots_done=1, status=0, slot_count=4))
    assert channel.pick().tag == 0x70

    # Die 4's oldest read leaves, and the critical read enters its lookahead
    sent = channel.pick()
    assert sent.tag == 0x50
    assert channel.ranks_critical(4)
    channel.complete(sent.completion())
    assert channel.pick().tag == 0x60


def renew_picks(channel, classes, picks, busy_picks):
    # Keep every die of classes supplied with reads of its class; a picked die
    # completes busy_picks picks later and gets a new read at once
    tags = itertools.count(1)
    for die, critical in classes.items():
        channel.insert(die_read(die, next(tags) % 512, critical))
    pending = []
    order = []
    waits = {die: 0 for die in classes}
    longest = {die: 0 for die in classes}
    for index in range(picks):
        for due, sent in list(pending):
            if due <= index:
                pending.remove((due, sent))
                channel.complete(sent.completion())
                channel.insert(die_read(sent.die, next(tags) % 512, classes[sent.die]))
        ready = channel.idle_ready()
        normal_ready = [die for die in ready if not channel.ranks_critical(die)]
        sent = channel.pick()
        order.append(sent.die)
        pending.append((index + busy_picks, sent))
        for die in normal_ready:
            waits[die] = 0 if die == sent.die else waits[die] + 1
            longest[die] = max(longest[die], waits[die])
    return order, longest


def test_final_normal_die_wins_after_four_ties():
    for revision, expected in ((BASE, [0, 1, 2] * 4), (FINAL, [1, 2, 1, 2, 0] * 2 + [1, 2])):
        order, _ = renew_picks(Channel(revision), {0: False, 1: True, 2: True}, 12, busy_picks=0)
        print(f"{revision}: dies {order}")
        assert order == expected


def test_final_idle_normal_die_is_picked_within_40_picks():
    # Four critical dies and two normal ones, every die busy for four picks
    classes = {0: True, 1: False, 2: False, 4: True, 5: True, 6: True}
    order, longest = renew_picks(Channel(FINAL), classes, 400, busy_picks=4)
    print(f"first picks {order[:20]}, longest waits of the normal dies {longest[1]} and {longest[2]}")
    assert longest[1] <= (TIE_LIMIT + 1) * model.DIES_PER_CHANNEL
    assert longest[2] <= (TIE_LIMIT + 1) * model.DIES_PER_CHANNEL


def test_final_normal_read_leaves_after_four_critical_reads_pass_it():
    # Keep die 5 busy while two normal reads queue among critical ones
    channel = Channel(FINAL)
    channel.insert(die_read(5, tag=0x100))
    first = channel.pick()
    sequence = [0x10] + [0x20 + index for index in range(6)] + [0x11] + [0x30 + index for index in range(6)]
    for tag in sequence:
        channel.insert(die_read(5, tag=tag, critical=tag >= 0x20))
    channel.complete(first.completion())
    picked = []
    while True:
        sent = channel.pick()
        if sent is None:
            break
        picked.append(sent.tag)
        channel.complete(sent.completion())
    print("tags in pick order:", [hex(tag) for tag in picked])
    assert picked == [0x20, 0x21, 0x22, 0x23, 0x10, 0x24, 0x25,
                      0x30, 0x31, 0x32, 0x33, 0x11, 0x34, 0x35]


def test_final_forced_picks_take_turns_among_the_normal_dies():
    # Dies 0 to 3 critical and always ready, normal dies 4 and 7
    classes = {0: True, 1: True, 2: True, 3: True, 4: False, 7: False}
    order, longest = renew_picks(Channel(FINAL), classes, 400, busy_picks=0)
    print(f"first picks {order[:20]}, longest waits of the normal dies {longest[4]} and {longest[7]}")
    assert order[:10] == [0, 1, 2, 3, 4, 0, 1, 2, 3, 7]
    assert longest[4] <= (TIE_LIMIT + 1) * model.DIES_PER_CHANNEL
    assert longest[7] <= (TIE_LIMIT + 1) * model.DIES_PER_CHANNEL


def test_final_channel_goes_on_when_no_normal_die_is_ready_for_the_forced_pick():
    # Dies 1 and 2 critical win four ties against a normal read of die 0
    channel = Channel(FINAL)
    tags = itertools.count(0x40)
    channel.insert(die_read(0, tag=0x10))
    for die in (1, 2):
        channel.insert(die_read(die, tag=next(tags), critical=True))

    def pick_and_renew():
        sent = channel.pick()
        assert sent is not None, "the channel stopped with dies ready"
        channel.complete(sent.completion())
        if sent.die != 0:
            channel.insert(die_read(sent.die, tag=next(tags), critical=True))
        return sent

    assert [pick_and_renew().die for _ in range(TIE_LIMIT)] == [1, 2, 1, 2]

    # A critical read makes die 0 rank critical, so no normal die is ready
    channel.insert(die_read(0, tag=0x11, critical=True))
    sent = pick_and_renew()
    assert (sent.die, sent.tag) == (0, 0x11)

    # That pick cleared the tie count, so die 0's normal read waits four ties again
    order = [(sent.die, sent.tag) for sent in (pick_and_renew() for _ in range(TIE_LIMIT + 1))]
    print("picks after the critical read of die 0:", order)
    assert [die for die, _ in order] == [1, 2, 1, 2, 0]
    assert order[-1] == (0, 0x10)


def test_final_refill_grant_keeps_the_grant_in_its_refill_cycle():
    # Stream 24 at weight 2 holds the walker with two 64-slot reads while streams 25 and 26 at weight 1
    # queue theirs. Each window of 25 and 26 is one die read, on four planes of one die.
    planner = ReadPlanner(FINAL)
    first, second, third = 24, 25, 26
    for slot in range(64):
        planner.accept(LayoutWrite(first, slot, on_die((9 * slot) % 64, 0, first * 64 + slot)))
        for stream, die in ((second, 0), (third, 2)):
            planner.accept(LayoutWrite(stream, slot, on_die(8 * (slot // 4 % 8) + die + slot // 32, slot % 4,
                                                            100 * stream + slot // 4)))
    planner.accept(WeightWrite(first, 2))
    planner.accept(WeightWrite(second, 1))
    planner.accept(WeightWrite(third, 1))

    # Lay the reads of one stream end to end from slot 0
    cursor = {second: 0, third: 0}

    def tiled(stream, counts):
        reads = []
        for count in counts:
            start = 0 if cursor[stream] + count > 64 else cursor[stream]
            cursor[stream] = (start + 4 * ((count + 3) // 4)) % 64
            reads.append(read(stream, start, count))
        return reads

    order = []

    def grant():
        granted = planner.grant()
        for die_read in granted.die_reads:
            planner.return_credits(die_read.die)
        order.append(granted.stream)

    planner.accept(read(first, 0, 64))
    planner.accept(read(first, 0, 64))
    grant()
    for queued in tiled(second, [64, 4, 4, 4, 4]) + tiled(third, [16, 16, 16, 4, 4, 4, 4, 4, 4]):
        planner.accept(queued)
    while any(planner.pool):
        grant()

    # The second refill grant of stream 25 starts in its refill cycle at 0 - 4 + 64 = 60 slots, so the
    # search from stream 25 keeps it
    assert order == [first, first, second] + [third] * 7 + [second] * 4 + [third] * 2
