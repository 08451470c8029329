#!/usr/bin/env python3
"""Checks of the reference model against the interface specification's own examples."""

import os
import random
import struct
import sys
from fractions import Fraction
from math import ceil, floor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bru_model import (BruModel, ModelError, ArrivalTiming, compute_node, exponent_code,
                       sanitize, value, box_data, header_data, split_box, ERR_SLOT, SLOT_LIMIT,
                       STATUS, CTRL, NODES, ERR_CLOSED, ERR_CHILD, ERR_REF, LOST_INTERNAL, LOST_READ, LOST_LANE_WAIT)
import gen_cases as sweeps

failures = []


def check(condition, what):
    if not condition:
        failures.append(what)


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def node(children, eight=False):
    count = 8 if eight else 6
    full = {k: (children[k % len(children)], 0x1000 + k) for k in range(count)}
    return compute_node(eight, full)


# plane table
check(sanitize(0x00000000, False) == 0, "+0")
check(sanitize(0x80000000, True) == 0, "-0 becomes +0")
check(sanitize(0x00000001, False) == 0, "subnormal becomes +0")
check(sanitize(0x807FFFFF, True) == 0, "negative subnormal becomes +0")
check(sanitize(0x7F800000, False) == 0x7F7FFFFF, "+inf")
check(sanitize(0xFF800000, True) == 0xFF7FFFFF, "-inf")
check(sanitize(0x7FC00000, False) == 0xFF7FFFFF, "NaN in a min plane")
check(sanitize(0xFFC00001, True) == 0x7F7FFFFF, "NaN in a max plane")
check(sanitize(0x3F800000, False) == 0x3F800000, "normal kept")

# exponent codes
check(exponent_code(Fraction(0)) == 0, "zero extent")
check(exponent_code(Fraction(-5)) == 0, "negative extent")
check(exponent_code(Fraction(255)) == 133, "extent 255")
check(exponent_code(Fraction(255) + Fraction(1, 2 ** 20)) == 134, "extent just above 255")
check(exponent_code(Fraction(1, 2 ** 126)) == 0, "extent 2^-126")
check(exponent_code(Fraction(255, 2 ** 133)) == 0, "extent 255 x 2^-133")
check(exponent_code(Fraction(255, 2 ** 133) + Fraction(1, 2 ** 200)) == 1, "just above code 0")
check(exponent_code(2 * (2 - Fraction(1, 2 ** 23)) * Fraction(2) ** 127) == 255, "largest extent")

# the specification's example
image, union, error = node([[f32(-2.0 ** -20), 0, 0, f32(1.0), f32(1.0), f32(1.0)],
                            [0, 0, 0, f32(255.0), f32(1.0), f32(1.0)]])
check(image[12] == 134, "example: code 134")
check(image[32 + 6 + 3] == 128, "example: qhi of the child at 255 is 128")
check(image[32 + 0] == 0, "example: qlo of the child at -2^-20 is 0")
check(image[15] == 0x3F, "six children: valid mask 0x3F")
check(image[32 + 36:32 + 48] == bytes([0xFF, 0xFF, 0xFF, 0, 0, 0] * 2), "absent children")
check(not error, "example: references inside the window")
check(union[0] == f32(-2.0 ** -20) and union[3] == f32(255.0), "example: union planes")

# +-3e38 and the largest extent
image, _, _ = node([[f32(-3e38), 0, 0, f32(3e38), 0, 0]])
check(image[12] == 254, "+-3e38: code 254")
image, _, _ = node([[0xFF7FFFFF, 0, 0, 0x7F7FFFFF, 0, 0]], eight=True)
check(image[12] == 255 and image[15] == 0xFF, "largest extent: code 255, eight children")
image, _, _ = node([[0xFF800000, 0x7FC00000, 0, 0x7F800000, 0xFFC00000, 0]])
check(image[12:15] == bytes([255, 255, 0]), "infinities and NaN widen the box")

# reference window
children = {k: ([0, 0, 0, 0, 0, 0], 0x123_4567_8000 + 16 * k) for k in range(6)}
children[5] = (children[5][0], 0x123_4567_8000 + 2047)
image, _, error = compute_node(False, children)
metadata = int.from_bytes(image[16:32], "little")
check(not error, "reference at base + 2047 is inside")
check(metadata & ((1 << 40) - 1) == 0x23_4567_8000, "base is child 0's reference")
check((metadata >> (40 + 11 * 5)) & 0x7FF == 2047, "offset 2047")
check((metadata >> (40 + 11 * 6)) == 0, "absent children have offset 0")
children[5] = (children[5][0], 0x123_4567_8000 + 2048)
_, _, error = compute_node(False, children)
check(error, "reference at base + 2048 is outside")
children[5] = (children[5][0], 0x123_4567_8000 - 1)
image, _, error = compute_node(False, children)
check(error, "reference below the base is outside")
check((int.from_bytes(image[16:32], "little") >> (40 + 55)) & 0x7FF == 0x7FF,
      "offset is taken modulo 2^11")
children[5] = (children[5][0], (0xABCDEF << 40) | ((0x123_4567_8000 + 9) & ((1 << 40) - 1)))
_, _, error = compute_node(False, children)
check(not error, "reference bits above 39 are ignored")

# quantized boxes hold their children, and the code is the smallest that fits
rng = random.Random(7)
for _ in range(300):
    count = rng.choice((6, 8))
    boxes = {}
    for k in range(count):
        planes = []
        for _axis in range(3):
            low = rng.uniform(-1, 1) * 2.0 ** rng.randrange(-40, 40)
            planes.append((low, low + abs(rng.uniform(0, 1) * 2.0 ** rng.randrange(-40, 40))))
        boxes[k] = ([f32(p[0]) for p in planes] + [f32(p[1]) for p in planes], k)
    image, union, _ = compute_node(count == 8, boxes)
    for axis in range(3):
        low, high = value(union[axis]), value(union[axis + 3])
        code = image[12 + axis]
        scale = Fraction(2) ** (code - 133)
        check(high - low <= 255 * scale, "extent fits its code")
        check(code == 0 or high - low > 255 * scale / 2, "code is the smallest")
        for k in range(count):
            planes = boxes[k][0]
            qlo = image[32 + 6 * k + axis]
            qhi = image[32 + 6 * k + 3 + axis]
            check(low + qlo * scale <= value(planes[axis]), "qlo below the child")
            check(low + qhi * scale >= value(planes[axis + 3]), "qhi above the child")
            check(qlo == floor((value(planes[axis]) - low) / scale), "qlo is the floor")
            check(qhi == ceil((value(planes[axis + 3]) - low) / scale), "qhi is the ceiling")

# arrival checks and their order
model = BruModel()
box = box_data([0] * 6, 0)
model.box(5, 7, box)
check(model.err_closed == 1 and model.err_child == 0, "a box to a closed slot is ERR_CLOSED")
model.header(5, header_data(0x100, eight=False))
model.box(5, 6, box)
check(model.err_child == 1, "child 6 of a six-child node is ERR_CHILD")
model.write(SLOT_LIMIT, 10)
model.idle()
check(model.limit_in_force == 128, "a lowered limit waits while a slot is open")
for k in range(6):
    model.box(5, k, box)
model.idle()
check(model.limit_in_force == 10, "a lowered limit takes effect when idle")
model.header(10, header_data(0x200))
check(model.err_slot == 1, "a header at the limit is ERR_SLOT")
check(model.read(STATUS)[0] == 10 << 17 | 1 << 25,
      "STATUS shows the limit in force, and errors (ERR_SLOT is 1)")
check(model.read(0x020) == (0, True), "unlisted address is refused")
check(model.write(STATUS, 1), "STATUS is read-only")
model.err_slot = 0xFFFF
model.header(11, header_data(0x300))
check(model.err_slot == 0xFFFF, "error counters saturate")
model.write(ERR_SLOT, 1234)
check(model.err_slot == 0, "a write clears a counter")

# ERR_SLOT's slot field and STATUS[25] (release 1.3, ECO 1)
model = BruModel()
check(model.read(ERR_SLOT) == (0, False), "ERR_SLOT reads 0 after reset")
check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] reads 0 after reset")
model.write(SLOT_LIMIT, 100)
model.idle()
model.header(100, header_data(0x100))
check(model.read(ERR_SLOT)[0] == 1 | 100 << 16, "a drop sets the count and the slot field")
check((model.read(STATUS)[0] >> 25) & 1 == 1, "STATUS[25] follows ERR_SLOT")
check(model.read(STATUS)[0] >> 26 == 0, "STATUS[31:26] read 0 without back-pressure")
model.header(127, header_data(0x200))
model.header(101, header_data(0x300))
check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "the slot field holds the most recent drop")
model.header(5, header_data(0x400))
check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "a header that opens its slot leaves ERR_SLOT")
model.box(5, 0, box_data([0] * 6, 0))
check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "other errors leave ERR_SLOT")
model = BruModel()
model.write(SLOT_LIMIT, 1)
model.idle()
for k in range(0x10001):
    model.header(1 + k % 127, header_data(0x100))
check(model.err_slot == 0xFFFF and model.err_slot_last == 1 + 0x10000 % 127,
      "the slot field follows every drop up to saturation")
for slot in (0x55, 0x2A, 127, 1):
    model.header(slot, header_data(0x100))
    check(model.read(ERR_SLOT)[0] == 0xFFFF | slot << 16,
          "the slot field follows a drop once the count has saturated (slot %d)" % slot)
check(model.write(ERR_SLOT, 0) is False, "ERR_SLOT is writable")
check(model.read(ERR_SLOT)[0] == 0, "a write to ERR_SLOT clears count and slot together")
check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] falls with ERR_SLOT cleared")
model.header(64, header_data(0x100))
model.write(ERR_SLOT, 0xFFFFFFFF)
check(model.read(ERR_SLOT)[0] == 0, "any written value clears ERR_SLOT")
model.header(64, header_data(0x100))
model.apb_reset()
check(model.read(ERR_SLOT)[0] == 1 | 64 << 16 and (model.read(STATUS)[0] >> 25) & 1,
      "an APB reset leaves ERR_SLOT and STATUS[25]")
model.reset()
check(model.read(ERR_SLOT)[0] == 0 and model.read(STATUS)[0] >> 25 == 0,
      "a core reset clears ERR_SLOT and STATUS[25]")

# STATUS[25] is the OR of the four error registers, whichever is left
def set_error(model, address):
    if address == ERR_SLOT:
        model.err_slot, model.err_slot_last = 1, 99
    elif address == ERR_CLOSED:
        model.box(3, 0, box_data([0] * 6, 0))
    elif address == ERR_CHILD:
        model.header(4, header_data(0x500, eight=False))
        model.box(4, 7, box_data([0] * 6, 0))
        for k in range(6):
            model.box(4, k, box_data([0] * 6, 0x10 * k))
    else:
        model.header(6, header_data(0x600, eight=False))
        for k in range(6):
            model.box(6, k, box_data([0] * 6, 0x1000 + 4096 * k))


registers = [ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF]
for last in registers:
    model = BruModel()
    model.write(NODES, 0)
    for address in registers:
        set_error(model, address)
    check(all(model.read(a)[0] for a in registers), "every error register set")
    order = [a for a in registers if a != last] + [last]
    for address in order:
        check((model.read(STATUS)[0] >> 25) & 1 == 1,
              "STATUS[25] holds while %03x is set" % address)
        model.write(address, 0)
    check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] falls after the last clear (%03x)" % last)
model = BruModel()
set_error(model, ERR_CHILD)
check(model.write(STATUS, 0) is True and (model.read(STATUS)[0] >> 25) & 1,
      "STATUS[25] is read-only")
model.write(NODES, 0)
model.write(CTRL, 1)
check((model.read(STATUS)[0] >> 25) & 1, "writes to other registers leave STATUS[25]")
model = BruModel()
model.err_slot_last = 0x7F
check((model.read(STATUS)[0] >> 25) & 1, "STATUS[25] sees the slot field alone")
check(model.read(ERR_SLOT)[0] == 0x7F << 16, "ERR_SLOT[31:23] read 0")

# back-pressure flags (release 2.2, ECO 2): STATUS[26] L1, STATUS[27] ingress full
L1_SEEN = 1 << 26
FULL_SEEN = 1 << 27


def flags(model):
    return model.read(STATUS)[0] & (L1_SEEN | FULL_SEEN)


model = BruModel()
check(flags(model) == 0 and model.flags_mask() == 0xFFFFFFFF, "both flags 0 and known after reset")
model.backpressure(l1=True)
check(flags(model) == L1_SEEN, "an L1 stall sets STATUS[26] alone")
model.backpressure(full=True)
check(flags(model) == L1_SEEN | FULL_SEEN, "an ingress full sets STATUS[27]")
model.write(CTRL, 0)
model.write(SLOT_LIMIT, 50)
model.write(ERR_REF, 0)
check(flags(model) == L1_SEEN | FULL_SEEN, "the flags are sticky over other writes")
for data in (0, 0xFFFFFFFF, 0x0C000000):
    check(model.write(STATUS, data) is True and flags(model) == L1_SEEN | FULL_SEEN,
          "a write to STATUS is refused and keeps both flags (%08x)" % data)
model.apb_reset()
check(flags(model) == L1_SEEN | FULL_SEEN, "an APB reset keeps both flags")
check(model.write(NODES, 0x1234) is False and flags(model) == 0 and model.nodes_counter == 0,
      "a write to NODES clears both flags with the count")
check(model.write(STATUS, 0xFFFFFFFF) is True and flags(model) == 0,
      "a refused write to STATUS sets no flag")
model.backpressure(full=True)
check(flags(model) == FULL_SEEN, "STATUS[27] is set again alone after a clear")
model.reset()
check(flags(model) == 0, "a core reset clears both flags")
model.backpressure(l1=True, full=True, certain=False)
check(model.l1_seen is None and model.full_seen is None
      and model.flags_mask() == 0xFFFFFFFF & ~(L1_SEEN | FULL_SEEN),
      "an uncertain event leaves both flags unknown and out of the mask")
model.backpressure(l1=True)
model.backpressure(l1=True, certain=False)
check(model.l1_seen == 1 and model.flags_mask() == 0xFFFFFFFF & ~FULL_SEEN,
      "a set flag stays known after an uncertain event")
model.write(NODES, 0)
check(model.flags_mask() == 0xFFFFFFFF and flags(model) == 0, "a write to NODES makes both known")
model.backpressure(l1=True, full=True)
check(model.read(STATUS)[0] >> 28 == 0, "STATUS[31:28] read 0 with both flags set")
model.backpressure(l1=True, full=True, certain=False)
model.reset()
check(model.flags_mask() == 0xFFFFFFFF, "a core reset makes both known")

# the generator follows the flags: spaced transfers keep them known, others make
# STATUS[27] unknown, and an L1 stall is ruled out only after its cycles have passed
run = sweeps.Run("flag rules")
run.send_all(run.tree(sweeps.single()))
check(run.model.full_seen is None and run.model.l1_seen == 0,
      "transfers back to back leave STATUS[27] unknown")
run.drain()
run.apb_write(NODES, 0)
check(run.model.flags_mask() == 0xFFFFFFFF, "a write to NODES on a quiet core makes both known")
run.l1(sweeps.L1_STALL, cycles=40)
check(run.model.l1_seen == 0, "a stall on a quiet core sets nothing")
sweeps.gapped(run, run.tree(sweeps.single()))
check(run.model.full_seen == 0 and run.model.l1_seen is None,
      "spaced transfers under a stall leave STATUS[26] unknown alone")
run.drain()
run.apb_write(NODES, 0)
sweeps.stall_out(run)
sweeps.gapped(run, run.tree(sweeps.single()))
check(run.model.flags_mask() == 0xFFFFFFFF, "spaced transfers after the stall keep both known")
run.l1(sweeps.L1_RANDOM, 100)
check(not run.l1_risk(), "random l1_ready at 100% is no stall")
run.apb_read(STATUS, blocking=False)
check(((run.commands[-1] >> 352) & (L1_SEEN | FULL_SEEN)) == 0,
      "a queued read of STATUS leaves the flags out unless steady")
run.apb_read(STATUS, blocking=False, steady=True)
check(((run.commands[-1] >> 352) & (L1_SEEN | FULL_SEEN)) == L1_SEEN | FULL_SEEN,
      "a steady queued read of STATUS compares both flags")

# internal arrival
model = BruModel()
model.header(1, header_data(0x500, eight=True))
model.header(2, header_data(0xAB_CDEF_0123, parent_slot=1, child_index=3, root=False))
for k in range(6):
    done = model.box(2, k, box_data([f32(k), 0, 0, f32(k + 1), 1, 1], 0x40 + k))
check(len(done) == 1 and done[0].address == 0xAB_CDEF_0123, "child node completes")
stored = model.slots[1].children.get(3)
check(stored is not None and stored[1] == 0xAB_CDEF_0123, "internal arrival reference")
check(stored is not None and stored[0][0] == 0 and stored[0][3] == f32(6.0),
      "internal arrival carries the union")
check(split_box(box_data([1, 2, 3, 4, 5, 6], 7)) == ([1, 2, 3, 4, 5, 6], 7), "box fields")

# number functions of the arithmetic sweeps
for bits in (0x00800000, 0x3F800000, 0xBF800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x12345678, 0):
    check(sweeps.encode(sweeps.fixed(bits)) == bits, "sweep values round-trip %08x" % bits)
check(sweeps.encode(sweeps.fixed(0x3F800000) + 1) is None, "a value off the grid has no pattern")
check(sweeps.trailing_zeros(0x3F800000) == 23 and sweeps.trailing_zeros(0x3F800001) == 0,
      "trailing zeros of the significand")
one = sweeps.fixed(0x3F800000)
below = sweeps.plane_near(one + sweeps.ulp(127) * 5, 127, "below", zeros=1)
check(below is not None and sweeps.fixed(below) == one + sweeps.ulp(127) * 2,
      "nearest plane below with one trailing zero")

# the coverage check fails on sweeps that fall short
rng = random.Random(7)
axes = [sweeps.alignment_axis(rng, "same_sign_origin_small", 9, 5, 0, 3, 0) for _ in range(3)]
short = [[axes[a][0][k] for a in range(3)] + [axes[a][1][k] for a in range(3)] for k in range(8)]
try:
    sweeps.check_sweep_coverage([short])
    check(False, "sweep coverage check passes a single node")
except ModelError:
    pass

# arrival timing against the specification's pipeline and child store tables
def staged(count, gaps):
    """Roots 1 to count with five of six boxes in, then their last boxes with the given
    idle cycles between them."""
    items = []
    for slot in range(1, count + 1):
        items.append(("xfer", 0, slot, 0, header_data(0x100 * slot), 100 * slot))
        items += [("xfer", 1, slot, k, 0, 100 * slot + 1 + k) for k in range(5)]
    for slot in range(1, count + 1):
        if slot > 1 and gaps[slot - 2]:
            items.append(("idle", gaps[slot - 2]))
        items.append(("xfer", 1, slot, 5, 0, 100 * slot + 6))
    return items


def relative(timing):
    first = timing.completions[0].cycle
    return ([c.cycle - first for c in timing.completions],
            [c.admission - first for c in timing.completions],
            [c.entry for c in timing.completions],
            [c.lane_wait for c in timing.completions],
            [c.s0 - first for c in timing.completions],
            [c.release - first for c in timing.completions])


for lanes, latency in ((4, 13), (2, 15)):
    model = ArrivalTiming(lanes)
    check(model.spacing == (3 if lanes == 4 else 4), "%d lanes: S0 spacing" % lanes)
    check(model.entry_hold == (5 if lanes == 4 else 7),
          "%d lanes: entry released at the end of S%d" % (lanes, 5 if lanes == 4 else 7))
    timing = model.run(staged(1, []))
    done = timing.completions[0]
    check(done.admission == done.cycle + 1 and done.lane_wait == 0
          and done.s0 == done.cycle + 5, "%d lanes: admission in A+1, S0 in A+5" % lanes)
    check(done.cycle == timing.accepted[done.tag] + 1
          and done.beat0 - timing.accepted[done.tag] == latency and not done.contended,
          "%d lanes: latency %d on an idle core" % (lanes, latency))

    # the second completing transfer accepted in the first node's read 0 cycle, so that
    # the arrival stage takes it in read 1: two lanes hold it one cycle for S0 (16)
    timing = ArrivalTiming(lanes).run(staged(2, [2]))
    first, second = timing.completions
    check(second.cycle == first.admission + 2
          and second.cycle == timing.accepted[second.tag] + 1,
          "%d lanes: second taken in read 1, the cycle after its acceptance" % lanes)
    check(second.lane_wait == 0 and second.admission == second.cycle + 1,
          "%d lanes: no lane wait in the read 1 case" % lanes)
    check(second.s0_wait == (1 if lanes == 2 else 0)
          and second.beat0 - timing.accepted[second.tag] == (16 if lanes == 2 else 13)
          and not second.contended,
          "%d lanes: S0 wait and latency in the read 1 case" % lanes)
    timing = ArrivalTiming(lanes).run(staged(2, [3]))
    check(timing.completions[1].s0_wait == 0, "%d lanes: no S0 wait one cycle later" % lanes)

    # a third in the second's read 1 cycle waits behind a node that waits for S0
    timing = ArrivalTiming(lanes).run(staged(3, [2, 2]))
    third = timing.completions[2]
    check(third.contended == (lanes == 2)
          and third.beat0 - timing.accepted[third.tag] == (17 if lanes == 2 else 13),
          "%d lanes: a third completion in read 1 is contention with two lanes" % lanes)

    # completions as close as the arrival stage allows lose only their read cycles
    # with four lanes, and no node waits for S0
    timing = ArrivalTiming(lanes).run(staged(8, [0] * 7))
    cycles, admissions, entries, waits, s0, releases = relative(timing)
    if lanes == 4:
        check(cycles == [3 * k for k in range(8)]
              and admissions == [3 * k + 1 for k in range(8)]
              and waits == [0] * 8 and s0 == [3 * k + 5 for k in range(8)]
              and releases == [3 * k + 10 for k in range(8)]
              and all(c.s0_wait == 0 for c in timing.completions),
              "4 lanes: back-to-back completions %s" % ((cycles, admissions, s0),))
        # the fourth admission takes the first node's entry in the cycle of its release
        check(admissions[3] == releases[0] and entries[3] == entries[0],
              "4 lanes: fourth admission in the cycle of the first release")

# the child store table of the specification: six completions with two lanes
timing = ArrivalTiming(2).run(staged(6, [0] * 5))
cycles, admissions, entries, waits, s0, releases = relative(timing)
check(cycles == [0, 3, 6, 9, 14, 18], "2 lanes: completing arrivals %s" % cycles)
check(admissions == [1, 4, 7, 12, 16, 20], "2 lanes: admissions %s" % admissions)
check(entries == [0, 1, 2, 0, 1, 2], "2 lanes: entries %s" % entries)
check(waits == [0, 0, 0, 2, 1, 1], "2 lanes: lane waits %s" % waits)
check(s0 == [5, 9, 13, 17, 21, 25], "2 lanes: S0 %s" % s0)
check(releases == [12, 16, 20, 24, 28, 32], "2 lanes: releases %s" % releases)

# the arrival stage loses A+1 to the cycle after admission, lane waits first
first = timing.completions[0].cycle
lost = {c - first: what for c, what in timing.lost.items() if first < c <= first + 21}
check(lost == {1: LOST_READ, 2: LOST_READ, 4: LOST_READ, 5: LOST_READ, 7: LOST_READ,
               8: LOST_READ, 10: LOST_LANE_WAIT, 11: LOST_LANE_WAIT, 12: LOST_READ,
               13: LOST_READ, 15: LOST_LANE_WAIT, 16: LOST_READ, 17: LOST_READ,
               19: LOST_LANE_WAIT, 20: LOST_READ, 21: LOST_READ},
      "2 lanes: lost cycles of the child store table %s" % lost)

# an internal arrival is taken in the cycle after S3, ahead of external transfers
timing = ArrivalTiming(2).run(
    [("xfer", 0, 1, 0, header_data(0x100, eight=True), 1),
     ("xfer", 0, 2, 0, header_data(0x200, parent_slot=1, child_index=7, root=False), 2)]
    + [("xfer", 1, 1, k, 0, 20 + k) for k in range(7)]
    + [("xfer", 1, 2, k, 0, 10 + k) for k in range(6)]
    + [("xfer", 1, 3, 0, 0, 30 + k) for k in range(12)])
child, parent = timing.completions
check(parent.tag is None and parent.cycle == child.s0 + 4 and parent.lane_wait == 0
      and timing.lost[parent.cycle] == LOST_INTERNAL,
      "internal arrival completes its parent in S3 + 1")

# the generator refuses a window in which a header waits for its slot
import gen_cases
run = gen_cases.Run("refused")
run.measure_start()
tree = run.tree(gen_cases.chain_shape(3), shuffle=False)
run.send_all(tree)
run.send_all(run.tree(gen_cases.single(), root_slot=tree[0][1]))
gen_cases.tail(run, 2)
run.measure_end()
try:
    run.drain()
    check(False, "a window with a waiting header passes the throughput rule")
except ModelError:
    pass

if failures:
    for what in failures[:20]:
        print("model check failed: %s" % what)
    print("%d model checks failed" % len(failures))
    sys.exit(1)
print("model checks passed")
