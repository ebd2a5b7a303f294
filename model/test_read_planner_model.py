# Reference model tests

import re
from collections import Counter
from pathlib import Path

import pytest

import read_planner_model as model
from read_planner_model import (
    Completion,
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
