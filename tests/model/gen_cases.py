#!/usr/bin/env python3
"""Writes the testbench's command and expected-node files to tests/cases/."""

import argparse
import contextlib
import copy
import os
import random
import struct
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bru_model import (BruModel, ModelError, ArrivalTiming, header_data, box_data,
                       exponent_code, MASK40, CODE_BIAS, CTRL, SLOT_LIMIT, STATUS, NODES,
                       ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF, LOST_INTERNAL, LOST_READ,
                       LOST_LANE_WAIT)

# command codes, shared with the testbench
OP_END = 0
OP_XFER = 1
OP_IDLE = 2
OP_DRAIN = 3
OP_APB = 4
OP_APB_WAIT = 5
OP_L1 = 6
OP_MEASURE_START = 7
OP_MEASURE_END = 8
OP_REPORT = 9
OP_CORE_RESET = 10
OP_APB_RESET = 11
OP_INREADY_CHECK = 12
OP_LATENCY = 13
OP_CONFIG = 14
OP_LOST = 15

XFER_COMPLETES = 1
APB_WRITE = 1
APB_EXPECT_ERROR = 2
APB_EITHER = 4
APB_BLOCKING = 8
APB_DELAY = 16

L1_READY = 0
L1_RANDOM = 1
L1_STALL = 2

# STATUS[26] L1 back-pressure seen, STATUS[27] ingress full seen (release 2.2)
FLAG_L1 = 1 << 26
FLAG_FULL = 1 << 27
FLAG_BITS = FLAG_L1 | FLAG_FULL

# classes of the cycles that the throughput rule allows, numbered from 1 in OP_LOST
LOST_CLASSES = (LOST_INTERNAL, LOST_READ, LOST_LANE_WAIT)

MAX_COMMANDS = 131072
MAX_NODES = 16384

# Expected figures for each lane count sit side by side in a command, four lanes first,
# and the testbench picks its own by BRU_LANES.
LANE_COUNTS = (4, 2)

GENERATOR = "tests/model/gen_cases.py"


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


class Shape:
    def __init__(self, eight, children):
        self.eight = eight
        self.children = children


def random_shape(rng, depth, internal_probability=0.35, eight_probability=0.5):
    eight = rng.random() < eight_probability
    children = []
    for _ in range(8 if eight else 6):
        if depth > 0 and rng.random() < internal_probability:
            children.append(random_shape(rng, depth - 1, internal_probability * 0.6,
                                         eight_probability))
        else:
            children.append(None)
    return Shape(eight, children)


def chain_shape(depth):
    """One internal child per level, five external ones."""
    children = [None] * 6
    if depth > 0:
        children[0] = chain_shape(depth - 1)
    return Shape(False, children)


def interleave(rng, lists):
    lists = [list(x) for x in lists if x]
    merged = []
    while lists:
        weights = [len(x) for x in lists]
        pick = rng.choices(range(len(lists)), weights)[0]
        merged.append(lists[pick].pop(0))
        if not lists[pick]:
            lists.pop(pick)
    return merged


class Run:
    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random("%s/%d" % (name, seed))
        self.model = BruModel()
        self.commands = []
        self.nodes = []
        self.ext_sequence = 0
        self.external_count = 0
        self.closed_at = [-(10 ** 9)] * 128
        self.reserved = [False] * 128
        # A slot is reused only this many boxes after the model closed it, because the
        # hardware closes a parent some cycles after the last external box of its tree.
        self.reuse_distance = 96
        self.slot_high = 128
        self.junk = True
        self.mandatory_drained = 0
        self.cursor = self.rng.randrange(1 << 32, 1 << 39) & ~0xF
        self.measure = None
        self.transfers = 0
        self.quiet = True
        self.timed = None
        self.windows = None
        self.latencies = []
        # Back-pressure that the model cannot place in cycles. A directed part that keeps
        # the ingress from filling sets ingress_free; an L1 stall lasts at least
        # stall_left more cycles, counted down by the fewest cycles that commands take.
        self.ingress_free = False
        self.l1_random = False
        self.stall_left = 0
        self.config_index = len(self.commands)
        self.command(OP_CONFIG)

    # command stream

    def command(self, op, data=0, child=0, slot=0, kind=0, flags=0, a=0, b=0, c=0):
        # one 384-bit word: a transfer's data, child, slot and kind, then op, flags, a, b, c
        word = data & ((1 << 256) - 1)
        word |= (child & 7) << 256
        word |= (slot & 0x7F) << 259
        word |= (kind & 1) << 266
        word |= (op & 0xFF) << 272
        word |= (flags & 0xFF) << 280
        word |= (a & 0xFFFFFFFF) << 288
        word |= (b & 0xFFFFFFFF) << 320
        word |= (c & 0xFFFFFFFF) << 352
        if self.timed is not None and (
                op in (OP_APB_WAIT, OP_CORE_RESET, OP_APB_RESET)
                or (op == OP_APB and flags & APB_BLOCKING)
                or (op == OP_L1 and a != L1_READY) or (op == OP_XFER and b > 1)):
            raise ModelError("command %d of %s breaks the cycle timing" % (op, self.name))
        self.commands.append(word)

    # back-pressure flags

    def l1_risk(self):
        return self.l1_random or self.stall_left > 0

    def elapse(self, cycles):
        self.stall_left = max(0, self.stall_left - cycles)

    def traffic_events(self, nodes=True):
        """Transfers offered now may meet an L1 stall or fill the ingress. A header sent
        to a quiet core makes no node for L1."""
        self.model.backpressure(l1=self.l1_risk() and nodes, full=not self.ingress_free,
                                certain=False)

    @contextlib.contextmanager
    def free_ingress(self):
        """Transfers spaced so that the ingress buffer never fills; the bench checks
        at the ports that in_ready stays high while enabled."""
        saved = self.ingress_free
        self.ingress_free = True
        try:
            yield
        finally:
            self.ingress_free = saved

    def send(self, transfer):
        kind, slot, child, data = transfer
        self.transfers += 1
        self.traffic_events(nodes=kind == 1 or not self.quiet)
        self.quiet = False
        self.elapse(1)
        if self.timed is not None:
            self.timed["items"].append(("xfer", kind, slot, child, data, len(self.commands)))
        if kind == 0:
            self.model.header(slot, data)
            self.command(OP_XFER, data, self.rng.randrange(8) if self.junk else 0, slot, 0)
            return []
        done = self.model.box(slot, child, data)
        self.external_count += 1
        flags, node_number = 0, 0
        for node in done:
            node.number = len(self.nodes)
            node.optional = False
            node.sequence = None
            if node.external_completion:
                node.sequence = self.ext_sequence
                self.ext_sequence += 1
                flags, node_number = XFER_COMPLETES, node.number
            self.nodes.append(node)
            self.closed_at[node.slot] = self.external_count
            self.reserved[node.slot] = False
        self.command(OP_XFER, data, child, slot, 1, flags, node_number)
        return done

    def repeat(self, transfer, count):
        """One transfer offered `count` times in a row; it must not complete a node."""
        kind, slot, child, data = transfer
        self.quiet = False
        self.traffic_events()
        self.elapse(count)
        for _ in range(count):
            self.transfers += 1
            if kind == 0:
                self.model.header(slot, data)
            else:
                self.external_count += 1
                assert not self.model.box(slot, child, data)
        self.command(OP_XFER, data, child, slot, kind, b=count)

    def send_all(self, transfers):
        for transfer in transfers:
            self.send(transfer)

    def header(self, slot, address, parent_slot=0, child_index=0, eight=False, root=True):
        junk = self.rng.getrandbits(256) if self.junk else 0
        if root and self.junk:
            junk |= self.rng.getrandbits(10) << 40
        data = header_data(address, parent_slot, child_index, eight, root, junk)
        if root:
            data = (data & ~(0x3FF << 40)) | ((junk >> 40) & 0x3FF) << 40
        return (0, slot, 0, data)

    def box(self, slot, child, planes, reference):
        return (1, slot, child, box_data(planes, reference))

    def idle(self, cycles):
        if cycles > 0:
            self.elapse(cycles)
            self.command(OP_IDLE, a=cycles)
            if self.timed is not None:
                self.timed["items"].append(("idle", cycles))

    def mandatory(self):
        return sum(not n.optional for n in self.nodes)

    def drain(self, extra=24):
        self.close_timing()
        self.command(OP_DRAIN, a=self.mandatory(), b=extra)
        self.elapse(extra)
        self.model.idle()
        self.mandatory_drained = len(self.nodes)
        self.quiet = True

    def apb_write(self, address, data, error=None, blocking=True, either=False):
        refused = self.model.write(address, data) if error is None else error
        if address == NODES and not self.quiet:
            # work in flight may stall again after the write
            self.traffic_events()
        flags = APB_WRITE | (APB_BLOCKING if blocking else 0)
        flags |= APB_EXPECT_ERROR if refused else 0
        flags |= APB_EITHER if either else 0
        self.command(OP_APB, flags=flags, a=address, b=data)

    def apb_read(self, address, expected=None, mask=0xFFFFFFFF, blocking=True, error=None,
                 either=False, steady=False, quiet=False):
        """steady: no back-pressure event can change a flag until the read is served, so a
        queued read of STATUS may compare the flags. quiet: no event is even possible at
        the ports since the last clear, which the bench checks."""
        if address == STATUS:
            mask &= self.flags_mask(blocking or steady)
        if expected is None:
            expected, refused = self.model.read(address)
        else:
            refused = False
        if error is not None:
            refused = error
        flags = (APB_BLOCKING if blocking else 0) | (APB_EXPECT_ERROR if refused else 0)
        flags |= APB_EITHER if either else 0
        self.command(OP_APB, int(quiet), flags=flags, a=address, b=expected, c=mask)

    def flags_mask(self, steady):
        mask = self.model.flags_mask()
        if not steady:
            mask &= ~FLAG_BITS
        return mask & 0xFFFFFFFF

    def read_all(self):
        for address in (CTRL, SLOT_LIMIT, STATUS, NODES, ERR_SLOT, ERR_CLOSED, ERR_CHILD,
                        ERR_REF):
            self.apb_read(address)

    def apb_delay(self, pclk_cycles):
        self.command(OP_APB, flags=APB_DELAY, a=pclk_cycles)

    def l1(self, mode, percent=100, cycles=0):
        self.command(OP_L1, a=mode, b=percent, c=cycles)
        if mode == L1_RANDOM:
            self.l1_random = percent < 100
        elif mode == L1_READY:
            self.l1_random = False
        else:
            self.stall_left = cycles
        if self.l1_risk() and not self.quiet:
            self.model.backpressure(l1=True, certain=False)

    def measure_start(self):
        self.timing()
        self.command(OP_MEASURE_START)
        self.measure = self.transfers
        self.timed["first"] = len(self.commands)

    def measure_end(self):
        self.command(OP_MEASURE_END)
        self.measure = self.transfers - self.measure
        self.timed["last"] = [item for item in self.timed["items"] if item[0] == "xfer"][-1][-1]

    def report(self, figure=True):
        """After a drain: each lost cycle of the window with its class, for each lane
        count, then the window's totals, which the testbench compares with its own."""
        transfers = self.measure
        totals = 0
        for shift, lanes in enumerate(LANE_COUNTS):
            window = self.windows[lanes]
            if window["transfers"] != transfers:
                raise ModelError("%s: the timed window holds %d transfers, the model sent %d"
                                 % (self.name, window["transfers"], transfers))
            counts = [0] * len(LOST_CLASSES)
            for offset, lost in window["lost"]:
                self.command(OP_LOST, flags=lanes, a=offset, b=LOST_CLASSES.index(lost) + 1)
                counts[LOST_CLASSES.index(lost)] += 1
            word = window["cycles"] | sum(n << (32 * (k + 1)) for k, n in enumerate(counts))
            totals |= word << (128 * shift)
            window["counts"] = counts
        self.command(OP_REPORT, totals, flags=int(figure), c=transfers)
        print("  %s: window of %d transfers, lost cycles (%s) %s" % (
            self.name, transfers, ", ".join(LOST_CLASSES),
            ", ".join("%s with %d lanes" % ("/".join(map(str, self.windows[lanes]["counts"])),
                                             lanes) for lanes in LANE_COUNTS)))

    # cycle timing

    def timing(self):
        """Follows the traffic cycle by cycle from here to the next drain. It must start
        on a quiet, enabled core."""
        if self.timed is not None:
            return
        if not self.quiet or not self.model.enable:
            raise ModelError("cycle timing of %s starts on a busy or disabled core" % self.name)
        open_slots = [copy.copy(node) for node in self.model.slots if node is not None]
        self.timed = {"slots": open_slots, "limit": self.model.limit_in_force, "items": [],
                      "first": None, "last": None}

    def close_timing(self):
        timed, self.timed = self.timed, None
        if timed is None:
            return
        timings = {lanes: ArrivalTiming(lanes, timed["slots"], timed["limit"]).run(timed["items"])
                   for lanes in LANE_COUNTS}

        # exact beat 0 cycle of each node that completes on an external transfer
        completing = {}
        for lanes, timing in timings.items():
            for completion in timing.completions:
                if completion.tag is not None:
                    completing.setdefault(completion.tag, {})[lanes] = completion
        for item in timed["items"]:
            if item[0] != "xfer":
                continue
            tag = item[-1]
            word = self.commands[tag]
            if not (word >> 280) & XFER_COMPLETES:
                continue
            if tag not in completing or len(completing[tag]) != len(LANE_COUNTS):
                raise ModelError("%s: command %d completes a node in the model only"
                                 % (self.name, tag))
            expected = 0
            figures = []
            for shift, lanes in enumerate(LANE_COUNTS):
                completion = completing[tag][lanes]
                latency = completion.beat0 - timings[lanes].accepted[tag]
                expected |= latency << (8 * shift) | int(completion.contended) << (16 + shift)
                figures.append((latency, completion.contended))
            self.commands[tag] = word & ~(0xFFFFFFFF << 352) | expected << 352
            self.latencies.append(figures)

        # the throughput rule over the measured window: every lost cycle has a class
        if timed["first"] is None:
            return
        self.windows = {}
        for lanes, timing in timings.items():
            window = timing.window(timed["first"], timed["last"])
            other = [lost for lost in window["lost"] if lost[1] not in LOST_CLASSES]
            if window["gap"] or other \
                    or window["transfers"] + len(window["lost"]) != window["cycles"]:
                raise ModelError("%s: the throughput rule does not hold with %d lanes: "
                                 "%d cycles, %d transfers, %d gap cycles, lost cycles of "
                                 "other classes %s" % (self.name, lanes, window["cycles"],
                                                       window["transfers"], window["gap"],
                                                       other[:8]))
            self.windows[lanes] = window

    @contextlib.contextmanager
    def own_random(self, tag):
        """Draws from a stream of its own, so that the random parts after it stay as
        they were."""
        saved = self.rng
        self.rng = random.Random("%s/%s" % (self.name, tag))
        try:
            yield self.rng
        finally:
            self.rng = saved

    def core_reset(self, hold=150, apb=True):
        if self.timed is not None:
            raise ModelError("core reset inside the cycle timing of %s" % self.name)
        offsets = (self.rng.randrange(50, 900), self.rng.randrange(50, 900))
        self.command(OP_CORE_RESET, flags=int(apb), a=hold, b=offsets[0], c=offsets[1])
        for node in self.nodes[self.mandatory_drained:]:
            node.optional = True
        self.model.reset()
        self.closed_at = [-(10 ** 9)] * 128
        self.reserved = [False] * 128
        self.quiet = True

    def apb_reset(self, hold, cut=None, after=(SLOT_LIMIT, None), steady=False,
                  mask=0xFFFFFFFF):
        """cut: None, ('setup' or 'access', address, write data or None). steady as for
        apb_read, for a read of STATUS after the reset."""
        data = 0
        flags = 0
        if cut is None:
            flags |= 2
        else:
            phase, address, write_data = cut
            flags |= 1 if phase == "setup" else 0
            flags |= 4 if write_data is not None else 0
            data |= address | ((write_data or 0) << 32)
        address, expected = after
        if expected is None:
            expected = self.model.read(address)[0]
        if address == STATUS:
            mask &= self.flags_mask(steady)
        data |= (address << 64) | (expected << 96) | (mask << 128)
        self.command(OP_APB_RESET, data, flags=flags, a=hold,
                     b=self.rng.randrange(100, 3900), c=self.rng.randrange(100, 3900))
        self.model.apb_reset()

    # resources

    def block(self):
        if self.rng.random() < 0.05:
            self.cursor = self.rng.randrange(1 << 20, (1 << 40) - (1 << 30)) & ~0xF
        address = self.cursor
        self.cursor += 2048 + 16 * self.rng.randrange(64)
        assert self.cursor < (1 << 40) - 4096
        return address

    def take_slot(self, low=0, high=None):
        high = min(self.model.limit_in_force, self.slot_high) if high is None else high
        eligible = [s for s in range(low, high)
                    if not self.reserved[s] and self.model.slots[s] is None
                    and self.closed_at[s] + self.reuse_distance <= self.external_count]
        if not eligible:
            raise ModelError("no free slot in %s" % self.name)
        slot = self.rng.choice(eligible)
        self.reserved[slot] = True
        return slot

    def free_slots(self, low=0, high=None):
        high = min(self.model.limit_in_force, self.slot_high) if high is None else high
        return sum(1 for s in range(low, high)
                   if not self.reserved[s] and self.model.slots[s] is None
                   and self.closed_at[s] + self.reuse_distance <= self.external_count)

    # values

    def leaf_box(self, scale=None):
        rng = self.rng
        exponent = rng.randrange(-12, 24) if scale is None else scale
        size = 2.0 ** exponent
        planes_min, planes_max = [], []
        for _ in range(3):
            centre = rng.uniform(-size, size)
            half = rng.uniform(0, size / 4) * rng.random()
            planes_min.append(f32(centre - half))
            planes_max.append(f32(centre + half))
        return planes_min + planes_max

    def reference(self, address):
        junk = self.rng.getrandbits(24) if self.junk else 0
        return (junk << 40) | (address & MASK40)

    # trees

    def plan(self, shape, address, parent=None, value=None, root_slot=None):
        """Returns (headers, boxes) of a tree; slots are taken, nothing is sent."""
        slot = self.take_slot() if root_slot is None else root_slot
        self.reserved[slot] = True
        if parent is None:
            headers = [self.header(slot, address, eight=shape.eight)]
        else:
            headers = [self.header(slot, address, parent[0], parent[1], shape.eight, False)]
        block = self.block()
        boxes = []
        sub_boxes = []
        next_child_node = 1
        for k, sub in enumerate(shape.children):
            if sub is None:
                offset = 0 if k == 0 else self.rng.randrange(2048)
                planes = value() if value else self.leaf_box()
                boxes.append(self.box(slot, k, planes, self.reference(block + offset)))
                continue
            if k == 0:
                child_address = block
            else:
                child_address = block + 80 * next_child_node
                next_child_node += 1
            h, b = self.plan(sub, child_address, (slot, k), value)
            headers += h
            sub_boxes += b
        return headers, boxes + sub_boxes

    def tree(self, shape, value=None, root_slot=None, shuffle=True, address=None):
        """Transfers of one tree in a legal order: headers first, then boxes."""
        address = self.block() if address is None else address
        headers, boxes = self.plan(shape, address, value=value, root_slot=root_slot)
        if shuffle:
            self.rng.shuffle(boxes)
        return headers + boxes

    def tree_below(self, shape, parent_slot, child_index, address):
        headers, boxes = self.plan(shape, address, parent=(parent_slot, child_index))
        return headers + boxes

    # files

    def finish(self):
        if self.timed is not None:
            raise ModelError("%s ends inside its cycle timing" % self.name)
        self.command(OP_END)
        cycles_limit = 60000 + 40 * len(self.commands) + 4 * self.transfers
        word = self.commands[self.config_index]
        word |= (cycles_limit & 0xFFFFFFFF) << 288
        word |= (len(self.nodes) & 0xFFFFFFFF) << 320
        self.commands[self.config_index] = word
        assert len(self.commands) <= MAX_COMMANDS, (self.name, len(self.commands))
        assert len(self.nodes) <= MAX_NODES, (self.name, len(self.nodes))

    def write(self, folder):
        self.finish()
        with open(os.path.join(folder, self.name + ".cmd.hex"), "w") as out:
            out.write("// generated by %s, do not edit: commands of run %s\n"
                      % (GENERATOR, self.name))
            for word in self.commands:
                out.write("%096x\n" % word)
        with open(os.path.join(folder, self.name + ".node.hex"), "w") as out:
            out.write("// generated by %s, do not edit: expected nodes of run %s\n"
                      % (GENERATOR, self.name))
            for node in self.nodes:
                out.write("%0192x\n" % self.node_word(node))

    def node_word(self, node):
        word = int.from_bytes(node.image, "little")
        word |= node.address << 640
        word |= int(node.optional) << 680
        parent = node.parent
        if parent is not None and parent.number is not None:
            word |= 1 << 681
            word |= parent.number << 688
        if node.sequence is not None:
            word |= 1 << 682
            word |= node.sequence << 704
        word |= int(not node.root) << 683
        word |= node.number << 736
        return word


def single(eight=False):
    return Shape(eight, [None] * (8 if eight else 6))


def count_nodes(shape):
    return 1 + sum(count_nodes(c) for c in shape.children if c is not None)


def traffic(run, transfers, depths=(1, 2, 2, 3), together=2, value=None, gaps=0.0):
    """Random trees, several interleaved, until about `transfers` are sent."""
    target = run.transfers + transfers
    while run.transfers < target:
        trees = []
        for _ in range(together):
            shape = random_shape(run.rng, run.rng.choice(depths))
            if count_nodes(shape) + 2 > run.free_slots():
                continue
            trees.append(run.tree(shape, value=value))
        if not trees:
            raise ModelError("slots exhausted in %s" % run.name)
        for transfer in interleave(run.rng, trees):
            if gaps and run.rng.random() < gaps:
                run.idle(run.rng.randrange(1, 4))
            run.send(transfer)


def tail(run, count=8):
    for _ in range(count):
        run.send_all(run.tree(single(run.rng.random() < 0.5)))


def end_window(run, count):
    """Closes a throughput window after a tail of single-level nodes, and reports
    its figures without making them the run's figure."""
    tail(run, count)
    run.measure_end()
    run.drain()
    run.report(figure=False)


# runs

def build_workload(transfers):
    run = Run("workload")
    # ignored fields stay zero here, as from a real bounds unit, so that the activity is fair
    run.junk = False
    run.read_all()
    run.measure_start()
    traffic(run, transfers)
    tail(run, 10)
    run.measure_end()
    run.drain()
    run.report()
    run.read_all()
    return run


def build_latency():
    run = Run("latency")
    run.command(OP_LATENCY, a=1)
    for i in range(16):
        transfers = run.tree(single(i % 2 == 1))
        run.send_all(transfers[:-1])
        run.drain(16)
        run.timing()
        run.send(transfers[-1])

    # children of an open parent, each completing on an external box
    parent_slot = run.take_slot()
    block = run.block()
    children = []
    for k in range(8):
        slot = run.take_slot()
        transfers = [run.header(slot, block + 80 * k, parent_slot, k, k % 2 == 0, False)]
        for c in range(8 if k % 2 == 0 else 6):
            transfers.append(run.box(slot, c, run.leaf_box(), run.reference(block + 80 * k + c)))
        children.append(transfers)
    run.send(run.header(parent_slot, run.block(), eight=True))
    for transfers in children:
        run.send_all(transfers[:-1])
        run.drain(16)
        run.timing()
        run.send(transfers[-1])
    run.drain()

    # Completions whose transfers come the given idle cycles apart. A gap of two puts
    # the next one into the previous node's read 1 cycle, where two lanes make it wait
    # one cycle for S0. Shorter gaps leave it waiting in the ingress behind the previous
    # completion, and the third of a triple with gaps of two waits behind a node that
    # still waits for S0. Both are contention and stay out of the figure.
    for gaps in ((2,), (3,), (2,), (2,), (1,), (0,), (2,), (1,), (0,), (2, 2), (2, 3), (3, 2),
                 (2, 2)):
        group = [run.tree(single(run.rng.random() < 0.5)) for _ in range(len(gaps) + 1)]
        run.send_all([t for tree in group for t in tree[:-1]])
        run.drain(16)
        run.timing()
        run.send(group[0][-1])
        for gap, tree in zip(gaps, group[1:]):
            run.idle(gap)
            run.send(tree[-1])
    run.drain()

    largest = 0
    for shift in range(len(LANE_COUNTS)):
        figure = max(f[shift][0] for f in run.latencies if not f[shift][1])
        largest |= figure << (8 * shift)
    run.command(OP_LATENCY, largest, a=0)
    run.read_all()
    return run


def back_to_back(run, count, eight=True, parents=2):
    """Nodes whose last boxes arrive one after the other, so that they complete
    three cycles apart."""
    rng = run.rng
    per_parent = count // parents
    parent_transfers = []
    groups = []
    for p in range(parents):
        parent_slot = run.take_slot()
        block = run.block()
        parent_transfers.append(run.header(parent_slot, run.block(), eight=True))
        extra = []
        for k in range(8):
            if k < per_parent:
                slot = run.take_slot()
                transfers = [run.header(slot, block + 80 * k if k else block, parent_slot, k,
                                        eight, False)]
                for c in range(8 if eight else 6):
                    transfers.append(run.box(slot, c, run.leaf_box(),
                                             run.reference(block + 80 * k + 4 * c)))
                groups.append(transfers)
            else:
                extra.append(run.box(parent_slot, k, run.leaf_box(),
                                     run.reference(block + 80 * k)))
        groups.append(None)
        parent_transfers.append(extra)
    headers = [g[0] for g in groups if g]
    first = interleave(rng, [g[1:-1] for g in groups if g])
    last = [g[-1] for g in groups if g]
    for p in range(parents):
        run.send(parent_transfers[2 * p])
    run.send_all(headers)
    run.send_all(first)
    return last, [t for p in range(parents) for t in parent_transfers[2 * p + 1]]


def build_burst():
    run = Run("burst")

    # completions three cycles apart, inside a throughput window
    run.measure_start()
    last, closing = back_to_back(run, 12, eight=True)
    run.send_all(last)
    run.send_all(closing)
    last, closing = back_to_back(run, 8, eight=False)
    run.send_all(last)
    run.send_all(closing)
    roots = [run.tree(single(True)) for _ in range(6)]
    run.send_all([t for r in roots for t in r[:-1]])
    run.send_all([r[-1] for r in roots])
    end_window(run, 6)

    # root slot reused right after the last external transfer of its tree
    for depth in (1, 2, 3):
        shape = random_shape(run.rng, depth, internal_probability=0.6)
        first = run.tree(shape, shuffle=False)
        root_slot = first[0][1]
        second = run.tree(random_shape(run.rng, 1), root_slot=root_slot)
        run.send_all(first)
        run.send_all(second)
    run.drain()

    # a header that waits behind a deep chain while STATUS is read; the two root slots
    # between them set and clear every bit of the waiting slot field
    for root_slot in (0x6B, 0x14):
        chain = run.tree(chain_shape(16), shuffle=False, root_slot=root_slot)
        follower = run.tree(single(True), root_slot=root_slot)
        run.send_all(chain)
        run.send(follower[0])
        expected = run.model.status(waiting_slot=root_slot)
        run.apb_read(STATUS, expected, mask=~(0xFF << 9) & 0xFFFFFFFF, blocking=False)
        run.send_all(follower[1:])
        run.command(OP_APB_WAIT)
        run.drain()

    traffic(run, 300, depths=(0, 1))
    run.drain()
    close_completions(run)
    run.read_all()
    return run


def staged_roots(run, count):
    """Single-level roots with every transfer but the last sent, so that their last
    boxes can follow one another; returns the last boxes."""
    trees = [run.tree(single(k % 3 != 1)) for k in range(count)]
    run.send_all(interleave(run.rng, [t[:-1] for t in trees]))
    return [t[-1] for t in trees]


def close_completions(run):
    """Completions as close as the arrival stage allows, part of the burst run."""
    rng = run.rng

    # ten completions as close as the arrival stage allows
    run.measure_start()
    run.send_all(staged_roots(run, 10))
    end_window(run, 4)

    # completions with none to three other transfers between them, and children of open
    # parents, whose internal arrivals take the cycles between completions
    run.measure_start()
    last = staged_roots(run, 12)
    filler = [run.tree(single(True)) for _ in range(2)]
    run.send_all([t[0] for t in filler])
    spare = [t for f in filler for t in f[1:-1]]
    for k, transfer in enumerate(last):
        run.send(transfer)
        for _ in range((0, 1, 0, 2, 0, 0, 3, 1)[k % 8]):
            run.send(spare.pop())
    run.send_all(spare + [f[-1] for f in filler])
    last, closing = back_to_back(run, 12, eight=rng.random() < 0.5)
    run.send_all(last)
    run.send_all(closing)
    end_window(run, 4)

    # root slots reused inside a burst, each header right behind the completion that
    # closes its slot and each new node completing among the others
    run.measure_start()
    tree_last = staged_roots(run, 10)
    run.send_all(tree_last[:2])
    for k in range(2):
        reused = run.tree(single(k == 1), root_slot=tree_last[k][1])
        run.send(reused[0])
        run.send(tree_last[2 + 2 * k])
        run.send_all(reused[1:-1])
        run.send(tree_last[3 + 2 * k])
        run.send(reused[-1])
    run.send_all(tree_last[6:])
    end_window(run, 4)

    # a tree's root slot reused while its internal arrivals still come in among the
    # completions, so the header waits (outside any window)
    for depth in (1, 2):
        tree = run.tree(random_shape(rng, depth, internal_probability=0.6), shuffle=False)
        last = staged_roots(run, 8)
        run.send_all(tree[:-1])
        run.send(last[0])
        run.send(tree[-1])
        reused = run.tree(random_shape(rng, 1), root_slot=tree[0][1])
        run.send(reused[0])
        run.send_all(last[1:])
        run.send_all(reused[1:])
        run.drain()

    # L1 stalls of many lengths, starting after a few completions of a burst
    for start, cycles in ((1, 1), (2, 2), (3, 3), (4, 5), (2, 7), (5, 12), (3, 40), (6, 300)):
        last = staged_roots(run, 9)
        run.send_all(last[:start])
        run.l1(L1_STALL, cycles=cycles)
        run.send_all(last[start:])
        run.drain()

    # random L1 back-pressure under completions and internal arrivals
    for percent in (50, 85):
        run.l1(L1_RANDOM, percent)
        last, closing = back_to_back(run, 12, eight=rng.random() < 0.5)
        run.send_all(last)
        run.send_all(closing)
        run.send_all(staged_roots(run, 9))
        run.l1(L1_READY)
        run.drain()


def build_backpressure(seed):
    run = Run("backpressure_s%d" % seed, seed)
    run.l1(L1_RANDOM, 60)
    traffic(run, 500)
    run.drain()

    # three completions three cycles apart, a stall, a fourth completion
    run.l1(L1_READY)
    last, closing = back_to_back(run, 4, eight=True, parents=1)
    run.send_all(last[:3])
    run.l1(L1_STALL, cycles=400)
    run.idle(4)
    run.send(last[3])
    run.send_all(closing)
    run.drain()

    # busy while finished nodes wait behind a stalled L1 and no slot is open
    run.l1(L1_STALL, cycles=400)
    for _ in range(3):
        run.send_all(run.tree(single(False)))
    run.apb_read(STATUS, run.model.status() | 1)
    run.drain()

    # a stall long enough to stop the ingress
    run.command(OP_INREADY_CHECK, a=0)
    run.l1(L1_STALL, cycles=700)
    for _ in range(24):
        run.send_all(run.tree(single(run.rng.random() < 0.5)))
    run.command(OP_INREADY_CHECK, a=1)
    run.drain()

    run.l1(L1_RANDOM, 30)
    traffic(run, 400, depths=(1, 2), gaps=0.05)
    run.l1(L1_RANDOM, 85)
    traffic(run, 300, depths=(2, 3))
    run.drain()
    run.read_all()
    return run


def few_errors(run):
    """Error transfers whose outcome does not depend on timing."""
    for _ in range(3):
        slot = run.take_slot()
        run.reserved[slot] = False
        run.send(run.box(slot, run.rng.randrange(8), run.leaf_box(), 0))
    for child in (6, 7):
        transfers = run.tree(single(False))
        run.send(transfers[0])
        run.send(run.box(transfers[0][1], child, run.leaf_box(), 0))
        run.send_all(transfers[1:])


# ERR_SLOT's slot field and the errors flag

STATUS_UPPER = 0xFFFE0000
ERR_SLOT_FIELD = 0x7F << 16


def drops_among_traffic(run, rounds=2):
    """Headers dropped for several slots among two open trees, with ERR_SLOT and STATUS
    read and ERR_SLOT written in mid-traffic. Each access comes two legal transfers after
    the last drop, so that the drop has left the ingress buffer by then."""
    rng = run.rng
    limit = run.model.limit_in_force
    assert limit < 128
    for _ in range(rounds):
        legal = interleave(rng, [run.tree(random_shape(rng, 1)) for _ in range(2)])
        third = len(legal) // 3
        parts = [legal[:third], legal[third:2 * third], legal[2 * third:]]
        for index, part in enumerate(parts):
            drops = [run.header(rng.randrange(limit, 128), run.block())
                     for _ in range(2 + index)]
            run.send_all(interleave(rng, [part[:-2], drops]) + part[-2:])
            if index == 2:
                break
            run.apb_read(ERR_SLOT)
            run.apb_read(STATUS, mask=STATUS_UPPER)
            if index == 0:
                run.apb_write(ERR_SLOT, rng.getrandbits(32))
                run.apb_read(ERR_SLOT)
                run.apb_read(STATUS, mask=STATUS_UPPER)
        run.drain()
        run.apb_read(ERR_SLOT)
        run.apb_read(STATUS)


def write_meets_drops(run, slot, count=300):
    """A write to ERR_SLOT posted just before a stream of headers dropped one a cycle on a
    quiet core, so that it takes effect in a cycle with a drop.

    Where the write lands is not known here. The write wins in its cycle, so afterwards
    the count is that of the drops after it, below 512, and the slot field holds the
    stream's slot. The count before is 512 or more, so that a lost write shows."""
    assert run.quiet and run.model.err_slot >= 512 and count < 512
    run.command(OP_APB, flags=APB_WRITE, a=ERR_SLOT, b=run.rng.getrandbits(32))
    run.model.write(ERR_SLOT, 0)
    run.repeat(run.header(slot, run.block()), count)
    run.command(OP_APB_WAIT)
    run.drain()
    run.apb_read(ERR_SLOT, slot << 16, mask=ERR_SLOT_FIELD | (0xFFFF & ~511))
    run.apb_read(STATUS)

    # back to a known count
    run.apb_write(ERR_SLOT, 0)
    run.apb_read(ERR_SLOT)
    run.apb_read(STATUS)


def every_error(run, drop_slot):
    """One more of each error: a dropped header, a box to a closed slot, a bad child
    index and a reference outside the metadata window."""
    assert drop_slot >= run.model.limit_in_force
    node = run.tree(single(False))
    run.send(node[0])
    run.send(run.header(drop_slot, run.block()))
    run.send(run.box(node[0][1], 7, run.leaf_box(), 0))
    run.send_all(node[1:])
    run.send(run.box(drop_slot, run.rng.randrange(8), run.leaf_box(), 0))
    base = run.rng.randrange(1 << 20, 1 << 39)
    run.send_all(reference_node(run, [base, base + 2048 + run.rng.randrange(4096)]))


def errors_flag_rounds(run):
    """Every error register set, then cleared one at a time with STATUS read after each
    write. The order turns, so that each register is the last one left in some round."""
    registers = [ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF]
    limit = run.model.limit_in_force
    for turn, drop_slot in enumerate((127, limit, 0x55 | limit, 0x2A | limit)):
        every_error(run, drop_slot)
        run.drain()
        run.apb_read(STATUS)
        for address in registers[turn:] + registers[:turn]:
            run.apb_write(address, run.rng.getrandbits(32))
            run.apb_read(STATUS)
            run.apb_read(address)
        run.read_all()


def reads_after_core_reset(run, bench_read=False):
    """ERR_SLOT and STATUS once the core is out of reset. The first transfer is accepted
    only after the release, and the reads wait 16 pclk cycles more, because an access that
    meets the end of the reset may be refused. With bench_read the rest waits for the
    bench's own read of STATUS after the release, whose flags must still be 0."""
    node = run.tree(single(False))
    run.send(node[0])
    if bench_read:
        run.command(OP_APB_WAIT)
    run.apb_delay(16)
    run.apb_read(ERR_SLOT)
    run.apb_read(STATUS, mask=STATUS_UPPER)
    run.send_all(node[1:])


def build_core_reset():
    run = Run("core_reset")
    run.read_all()
    traffic(run, 200)
    run.drain()

    run.apb_write(SLOT_LIMIT, 100)
    run.drain()
    few_errors(run)
    run.send(run.header(run.rng.randrange(100, 128), run.block()))
    run.drain()
    run.read_all()

    # reset in mid-traffic
    trees = [run.tree(random_shape(run.rng, 2)) for _ in range(2)]
    transfers = interleave(run.rng, trees)
    transfers += [t for _ in range(8) for t in run.tree(single(run.rng.random() < 0.5))]
    transfers += run.tree(random_shape(run.rng, 1))
    cut = len(transfers) - 4
    run.send_all(transfers[:cut - 10])
    run.l1(L1_STALL, cycles=400)
    run.send_all(transfers[cut - 10:cut - 8])
    run.apb_read(CTRL, blocking=False, either=True)
    run.send_all(transfers[cut - 8:cut])
    run.core_reset(hold=160)
    with run.own_random("first reset"):
        reads_after_core_reset(run, bench_read=True)
    traffic(run, 200)
    run.drain()
    run.read_all()

    # reset while disabled and with a lowered limit
    run.apb_write(SLOT_LIMIT, 64)
    run.drain()

    # APB resets alone, with the slot field set
    with run.own_random("apb resets"):
        drops_among_traffic(run, rounds=1)
        run.apb_reset(5, ("access", ERR_SLOT, None), (ERR_SLOT, None))
        run.command(OP_APB_WAIT)
        run.apb_reset(4, None, (STATUS, None))
        run.command(OP_APB_WAIT)
        run.read_all()

    run.apb_write(CTRL, 0)
    run.read_all()
    run.core_reset(hold=40, apb=False)
    with run.own_random("second reset"):
        reads_after_core_reset(run)
    traffic(run, 150)
    run.drain()
    run.read_all()

    # reset in the middle of a burst of completions, then a fresh burst in a window
    last = staged_roots(run, 10)
    run.send_all(last[:5])
    run.core_reset(hold=60, apb=False)
    run.timing()
    fresh = [run.tree(single(k % 2 == 0)) for k in range(10)]
    run.send(fresh[0][0])
    run.measure_start()
    run.send_all(interleave(run.rng, [fresh[0][1:-1]] + [t[:-1] for t in fresh[1:]]))
    run.send_all([t[-1] for t in fresh])
    end_window(run, 4)
    run.read_all()

    # Core resets shorter than a pclk cycle, each while an APB read is in progress. The APB
    # side may miss such a reset and then gives the read up after its timeout.
    with run.own_random("short resets"):
        for idle in (3, 5, 7, 9, 11, 13):
            run.apb_write(SLOT_LIMIT, 100)
            run.drain()
            run.send(run.header(run.rng.randrange(100, 128), run.block()))
            run.send_all(run.tree(single(False)))
            run.drain()
            run.apb_read(ERR_SLOT)
            run.apb_read(CTRL, blocking=False, either=True)
            run.idle(idle)
            run.core_reset(hold=0, apb=False)
            reads_after_core_reset(run)
            run.drain()
        run.read_all()
    return run


def build_apb_reset():
    run = Run("apb_reset")
    run.apb_write(SLOT_LIMIT, 120)
    run.drain()
    few_errors(run)
    for slot in (0x7A, 0x7D):
        run.send(run.header(slot, run.block()))
    run.send_all(run.tree(single(True)))
    run.drain()

    run.apb_reset(6, ("access", SLOT_LIMIT, 120), (SLOT_LIMIT, None))
    traffic(run, 250)
    few_errors(run)
    run.apb_reset(3, ("setup", STATUS, None), (CTRL, None))
    traffic(run, 250)
    run.apb_reset(9, None, (ERR_CHILD, None))
    run.command(OP_APB_WAIT)
    few_errors(run)
    traffic(run, 100)
    run.drain()
    run.read_all()

    # ERR_SLOT and STATUS on an idle core, each read first after a reset
    run.send(run.header(0x79, run.block()))
    run.send_all(run.tree(single(False)))
    run.drain()
    run.apb_reset(7, ("access", ERR_SLOT, None), (ERR_SLOT, None))
    run.command(OP_APB_WAIT)
    run.apb_reset(5, ("setup", ERR_SLOT, None), (STATUS, None))
    run.command(OP_APB_WAIT)
    run.read_all()
    return run


# back-pressure flags (release 2.2)

FLAGS_UPPER = 0xFC000000


def flag_word(l1, full):
    return (FLAG_L1 if l1 else 0) | (FLAG_FULL if full else 0)


def gapped(run, transfers, gap=3):
    """Transfers with idle cycles after each, so that the ingress never fills."""
    with run.free_ingress():
        for transfer in transfers:
            run.send(transfer)
            run.idle(gap)


def gapped_traffic(run, transfers):
    target = run.transfers + transfers
    while run.transfers < target:
        trees = [run.tree(random_shape(run.rng, run.rng.choice((0, 1)))) for _ in range(2)]
        gapped(run, interleave(run.rng, trees))


def stall_out(run):
    """Waits out the L1 stall that the generator cannot rule out."""
    run.idle(run.stall_left + 1)
    assert not run.l1_risk()


def fill_under_stall(run, cycles, trees=24):
    """An L1 stall long enough to stop the ingress with in_valid held high: both flags
    are set for certain."""
    run.l1(L1_STALL, cycles=cycles)
    for _ in range(trees):
        run.send_all(run.tree(single(run.rng.random() < 0.5)))
    run.model.backpressure(l1=True, full=True)


def flags_part(run):
    """The back-pressure flags of STATUS (release 2.2), at the end of the registers run:
    the bench allows no more runs. A NODES write first clears both flags."""
    rng = run.rng
    run.drain()
    run.apb_write(NODES, rng.getrandbits(32))
    run.read_all()

    # traffic without back-pressure, with reads in mid-traffic
    for _ in range(5):
        gapped_traffic(run, 60)
        run.apb_read(STATUS, blocking=False, mask=FLAGS_UPPER, steady=True, quiet=True)
    run.command(OP_APB_WAIT)
    run.drain()
    run.apb_read(STATUS, quiet=True)

    # l1_ready low while nothing is offered on L1
    run.l1(L1_STALL, cycles=300)
    run.apb_read(STATUS, quiet=True)
    run.idle(100)
    run.apb_read(STATUS, quiet=True)
    stall_out(run)

    # L1 back-pressure alone, kept after the stall
    run.l1(L1_STALL, cycles=250)
    gapped(run, run.tree(single(True)))
    run.model.backpressure(l1=True)
    run.drain()
    stall_out(run)
    run.apb_read(STATUS, quiet=True)
    run.apb_read(STATUS, quiet=True)

    # cleared by NODES, then the ingress full alone from completions back to back
    run.apb_write(NODES, rng.getrandbits(32))
    run.apb_read(STATUS, quiet=True)
    run.apb_read(NODES)
    run.send_all([t for k in range(3) for t in run.tree(single(k % 2 == 0))])
    run.model.backpressure(full=True)
    run.drain()
    run.apb_read(STATUS, quiet=True)
    run.apb_write(NODES, rng.getrandbits(32))
    run.apb_read(STATUS, quiet=True)

    # L1 back-pressure set again after a clear, with the ingress flag left at 0
    run.l1(L1_STALL, cycles=200)
    gapped(run, run.tree(single(False)))
    run.model.backpressure(l1=True)
    run.drain()
    stall_out(run)
    run.apb_read(STATUS, quiet=True)

    # both under a stall that stops the ingress, kept after it; STATUS writes refused
    fill_under_stall(run, 700)
    run.drain()
    stall_out(run)
    run.apb_read(STATUS)
    for data in (0xFFFFFFFF, 0, 0x0C000000):
        run.apb_write(STATUS, data)
        run.apb_read(STATUS)
    run.apb_write(NODES, rng.getrandbits(32))
    run.apb_read(STATUS, quiet=True)
    run.apb_write(STATUS, 0xFFFFFFFF)
    run.apb_read(STATUS, quiet=True)

    # Events held over the accesses: the stall keeps a beat on L1 and the ingress full
    # while NODES is written, enable is cleared, NODES written again and enable set with
    # the buffer full. Each read comes after its write, so the outcome does not depend on
    # the cycle in which the write lands.
    run.l1(L1_STALL, cycles=1600)
    run.apb_delay(120)
    held = [(NODES, None, flag_word(1, 1)), (CTRL, 0, None), (NODES, None, flag_word(1, 0)),
            (CTRL, 1, flag_word(1, 1))]
    for address, data, expected in held:
        if data is None:
            data = rng.getrandbits(32)
        run.apb_write(address, data, blocking=False)
        if expected is not None:
            run.command(OP_APB, flags=0, a=STATUS, b=expected, c=FLAGS_UPPER)
    for _ in range(24):
        run.send_all(run.tree(single(run.rng.random() < 0.5)))
    run.model.backpressure(l1=True, full=True)
    run.command(OP_APB_WAIT)
    run.drain()
    stall_out(run)
    run.apb_read(STATUS)

    # enable cleared and set with the buffer empty, alone and with a transfer held
    run.apb_write(CTRL, 0)
    run.apb_write(NODES, rng.getrandbits(32))
    run.apb_read(STATUS)
    run.idle(50)
    run.apb_read(STATUS)
    run.apb_write(CTRL, 1)
    run.apb_read(STATUS)
    for delay in (10, 40):
        run.apb_write(CTRL, 0)
        run.apb_delay(delay)
        run.apb_read(STATUS, blocking=False, steady=True)
        run.apb_write(CTRL, 1, blocking=False)
        gapped(run, run.tree(single(True)))
        run.command(OP_APB_WAIT)
        run.drain()
        run.apb_read(STATUS)

    # A stall that starts while STATUS is read. The first reads may see either value, so
    # only the bench's port bounds judge them; the read after the drain sees the flag.
    for delay in range(0, 12, 2):
        run.apb_write(NODES, rng.getrandbits(32))
        run.l1(L1_STALL, cycles=150)
        run.apb_delay(delay)
        for _ in range(3):
            run.apb_read(STATUS, blocking=False, mask=STATUS_UPPER)
        gapped(run, run.tree(single(delay % 4 == 0)), gap=1)
        run.model.backpressure(l1=True)
        run.command(OP_APB_WAIT)
        run.drain()
        stall_out(run)
        run.apb_read(STATUS)

    # APB resets in mid-traffic keep both flags set, and both clear
    fill_under_stall(run, 400)
    run.drain()
    stall_out(run)
    run.apb_read(STATUS)
    for flags_set in (True, False):
        if not flags_set:
            run.apb_write(NODES, rng.getrandbits(32))
        for hold, cut in ((5, None), (4, ("setup", STATUS, None)), (6, ("access", NODES, None))):
            gapped_traffic(run, 40)
            run.apb_reset(hold, cut, (STATUS, None), steady=True, mask=STATUS_UPPER)
        gapped_traffic(run, 40)
        run.command(OP_APB_WAIT)
        run.drain()
        run.apb_read(STATUS, quiet=True)

    # a core reset in mid-traffic clears both; the bench reads STATUS right after it
    fill_under_stall(run, 1200, trees=3)
    run.apb_read(STATUS, mask=STATUS_UPPER)
    run.send_all([t for k in range(2) for t in run.tree(single(k % 2 == 1))])
    run.core_reset(hold=120)
    fresh = run.tree(single(True))
    gapped(run, fresh[:1])
    run.command(OP_APB_WAIT)
    run.apb_read(STATUS, quiet=True)
    run.apb_read(NODES)
    stall_out(run)
    gapped(run, fresh[1:])
    run.drain()
    run.read_all()


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000001,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
]


def special_value(rng):
    r = rng.random()
    if r < 0.35:
        return rng.choice(SPECIALS)
    if r < 0.55:
        return rng.getrandbits(32)
    return f32(rng.uniform(-1, 1) * 2.0 ** rng.randrange(-126, 127))


def special_box(rng):
    planes = [special_value(rng) for _ in range(6)]
    if rng.random() < 0.7:
        for axis in range(3):
            if rng.random() < 0.5:
                planes[axis], planes[axis + 3] = planes[axis + 3], planes[axis]
    return planes


def directed_float_nodes():
    """Child boxes per node: (min x, y, z, max x, y, z) as floats or patterns."""
    def p(*values):
        return [v if isinstance(v, int) else f32(v) for v in values]
    unit = p(0.0, 0.0, 0.0, 1.0, 1.0, 1.0)
    cases = []
    cases.append([p(-2.0 ** -20, 0.0, 0.0, 1.0, 1.0, 1.0), p(0.0, 0.0, 0.0, 255.0, 1.0, 1.0)])
    cases.append([p(-3e38, -3e38, 1.0, 3e38, 1.0, 3e38), unit])
    cases.append([p(0xFF7FFFFF, 0.0, 0xFF7FFFFF, 0x7F7FFFFF, 1.0, 0x7F7FFFFF), unit])
    cases.append([p(1.5, 1.5, 1.5, 1.5, 1.5, 1.5)])
    cases.append([p(2.0 ** -126, 2.0 ** -126, -2.0 ** -125, 2.0 ** -125, 2.0 ** -125,
                    -2.0 ** -126)])
    cases.append([p(0.0, 0.0, 0.0, 2.0 ** -126, 2.0 ** -125, 3 * 2.0 ** -126)])
    cases.append([p(0xFF800000, 0.0, 0.0, 0x7F800000, 1.0, 1.0), unit])
    cases.append([p(0x7FC00000, 0xFFC00001, 0.0, 0x7F800001, 0xFFFFFFFF, 1.0), unit])
    cases.append([p(0x00000001, 0x80000000, 0x807FFFFF, 0x00400000, 0x80000001, 0x00000000)])
    cases.append([p(2.0, 3.0, 4.0, 1.0, 2.0, 3.0), p(5.0, 5.0, 5.0, -1.0, -1.0, -1.0)])
    cases.append([unit, p(1000.0, 0.5, 0.5, 0.5, 0.5, 0.25)])
    cases.append([p(0.0, 1.0, -128.0, 255.0, 256.0, 127.0)])
    cases.append([p(0.0, 1.0, -128.0, 255.00003, 256.00003, 127.00001)])
    cases.append([p(-1e30, -1e-30, -1e30, -1e29, 1e30, 1e-30), unit])
    cases.append([p(0.25, 0.5, 0.75, 0.5, 0.75, 1.0), p(0.0, 0.0, 0.0, 1.0, 1.0, 1.0),
                  p(0.125, 0.375, 0.625, 0.875, 0.9375, 0.96875)])
    cases.append([p(-2.0 ** -149 * 3, 1e-38, -1e-38, 2.0 ** -126, 1.1754942e-38, 0.0)])
    # Children 2 and 6 lie 254.99999 steps of 2^-102 above the origin in z. The
    # origin's significand ends in bit 5 and is aligned eight places down, so its
    # last set bit falls past the guard bits: the difference has a sticky, and
    # without it the floor would be 255 instead of 254.
    low, high = 0x0CBC4020, 0x10803C40
    cases.append([p(0.0, 0.0, low, 1.0, 1.0, high), p(0.0, 0.0, low, 1.0, 1.0, high),
                  p(0.0, 0.0, high, 1.0, 1.0, high), p(0.0, 0.0, low, 1.0, 1.0, high)])
    return cases


# arithmetic sweeps
#
# Values here are exact integers in units of 2^-FIXED, which holds every FP32 value
# and every scale and quotient step that the sweeps use.

FIXED = 200


def fixed(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | (bits & 0x7FFFFF)) << (exponent - 150 + FIXED)
    return -magnitude if bits >> 31 else magnitude


def binade(x):
    """Biased exponent of the binade that holds the nonzero fixed-point value x."""
    return abs(x).bit_length() - 1 - FIXED + 127


def ulp(exponent):
    return 1 << (exponent - 150 + FIXED)


def encode(x):
    """FP32 pattern of x, or None unless x is zero or exactly a normal value."""
    if x == 0:
        return 0
    exponent = binade(x)
    if not 1 <= exponent <= 254 or abs(x) % ulp(exponent):
        return None
    significand = abs(x) // ulp(exponent)
    return (int(x < 0) << 31) | (exponent << 23) | (significand - (1 << 23))


def trailing_zeros(bits):
    """Trailing zeros of the 24-bit significand; 24 for zero."""
    significand = ((1 << 23) | (bits & 0x7FFFFF)) if (bits >> 23) & 0xFF else 0
    return (significand & -significand).bit_length() - 1 if significand else 24


def log2_ceil(x):
    return (x - 1).bit_length()


def step_from(target, grid, direction, odd=False):
    """The multiple of grid nearest to target on one side of it (an odd one if asked)."""
    if direction < 0:
        m = -(-target // grid) - 1
        if odd and m % 2 == 0:
            m -= 1
    else:
        m = target // grid + 1
        if odd and m % 2 == 0:
            m += 1
    return m * grid


def plane_near(target, exponent, boundary, zeros=None):
    """A plane of the given binade at, just below or just above target. With zeros
    given, its significand has exactly that many trailing zeros."""
    grid = ulp(exponent)
    if zeros is None:
        if boundary == "exact":
            x = target
        else:
            x = step_from(target, grid, -1 if boundary == "below" else 1)
    else:
        grid <<= zeros
        if boundary == "exact":
            x = target if target % grid == 0 and (target // grid) % 2 else None
        else:
            x = step_from(target, grid, -1 if boundary == "below" else 1, odd=True)
    if not x:
        return None
    bits = encode(x)
    if bits is None or (bits >> 23) & 0xFF != exponent:
        return None
    return bits


BOUNDARIES = ("exact", "below", "above")
ALIGNMENT_KINDS = ("same_sign_origin_small", "opposite_origin_small",
                   "opposite_child_small", "same_sign_child_small")


def alignment_axis(rng, kind, distance, zeros, origin_child, top_child, side):
    """One axis of a node. Each child's planes differ from the origin by an exponent
    distance, the smaller operand's significand ends in `zeros` zero bits, and the
    difference lies on, just below or just above a multiple of the scale. Child
    origin_child's min plane is the origin and child top_child's max plane sets the
    extent. Children k and k + 4 take opposite sides, and so do a child's two planes."""
    origin_small = kind.endswith("origin_small")
    opposite = kind.startswith("opposite")
    r = rng.random()
    if r < 0.05:
        small = 1
    elif r < 0.1:
        small = 254 - distance
    else:
        small = rng.randrange(100 - distance, 150 - distance)
    big = small + distance
    child_exponent = big if origin_small else small
    child_sign = -1 if kind == "same_sign_child_small" else 1
    anchored = not origin_small and distance >= 6

    # As the smaller operand, the origin has its lowest set bit alone below the
    # child's last place. As the larger one it leaves room below it in its binade,
    # or, far above the child, it is a multiple of the scale off the middle of the
    # child's binade, because the child's binade then spans less than one scale.
    if origin_small:
        mask = ~((1 << max(distance, zeros + 1)) - 1) & (0x3FFFFF if distance == 0 else 0x7FFFFF)
        significand = (1 << 23) | (rng.getrandbits(23) & mask) | (1 << zeros)
        origin = significand * ulp(small)
    elif anchored:
        scale = ulp(big) << 16
        anchor = rng.randint(130, 250)
        middle = ((3 << 22) >> distance) * ulp(big)
        origin = anchor * scale + (-middle if opposite else middle)
    else:
        origin = ((3 << 22) | rng.getrandbits(22)) * ulp(big)
    if kind != "same_sign_origin_small":
        origin = -origin

    # differences that the child's binade can give, and the scale that fits them
    if anchored:
        j_low = j_high = anchor
        high = 255 * scale
    else:
        ends = [child_sign * (ulp(child_exponent) << 23) - origin,
                child_sign * ((1 << 24) - 1) * ulp(child_exponent) - origin]
        low, high = max(min(ends), 0), max(ends)
        scale = 1 << (max(log2_ceil(-(-high // 255)) - FIXED, -133) + FIXED)
        j_low = max(1, -(-low // scale))
        j_high = min(255, high // scale)

    def fits(bits):
        x = fixed(bits)
        if not origin <= x <= origin + high or (x < 0) != (child_sign < 0):
            return False
        return (abs(x) >= abs(origin)) == origin_small

    def design(j_range, boundary, child):
        child_zeros = None if origin_small else (zeros + child) % 24
        tries = (boundary,) * 6 + BOUNDARIES * 2
        for attempt in tries:
            j = rng.randint(*j_range) if j_range[0] <= j_range[1] else j_low
            bits = plane_near(origin + j * scale, child_exponent, attempt, child_zeros)
            if bits is not None and fits(bits):
                return bits
        # no boundary within reach: any value of the binade with the wanted significand
        for _ in range(400):
            significand = (1 << 23) | rng.getrandbits(23)
            if child_zeros is not None:
                significand = (((significand >> child_zeros) | 1) << child_zeros) | (1 << 23)
                significand &= (1 << 24) - 1
            bits = encode(child_sign * significand * ulp(child_exponent))
            if fits(bits):
                return bits
        raise ModelError("no plane for %s, distance %d, zeros %d" % (kind, distance, zeros))

    # The child that holds the origin in the other pass has only this pass for its
    # min plane, so it takes the side below, where floor differs.
    def boundary(child, plane):
        turn = child % 4 + child // 4 + plane + side
        if (zeros if origin_small else (zeros + child) % 24) + 2 < distance:
            if plane == 0 and child == (origin_child + 4) % 8:
                return "below"
            return BOUNDARIES[1 + turn % 2]
        return BOUNDARIES[turn % 3]

    top = design((max(128, j_low), max(128, j_high)), boundary(top_child, 1), top_child)
    top_j = max(j_low, min(j_high, (fixed(top) - origin) // scale))
    mins, maxs = [], []
    for k in range(8):
        if k == origin_child:
            mins.append(encode(origin))
        else:
            mins.append(design((j_low, j_high), boundary(k, 0), k))
        if k == top_child:
            maxs.append(top)
        else:
            maxs.append(design((j_low, max(j_low, top_j - 1)), boundary(k, 1), k))
    return mins, maxs


QUOTIENT_MIN = [(lead, mode) for lead in range(-2, 10)
                for mode in ("odd", "half", "below", "above")]
QUOTIENT_MAX = [(lead, mode) for lead in range(-2, 8)
                for mode in ("odd", "half", "below", "above")] + [(None, "under")] * 8


def quotient_axis(rng, step, rotation, origin_child, top_child):
    """One axis of a node whose scale is 2^step units in the origin's last place. The
    quotients have their leading one at every position from 2^-2 up, and are odd
    integers, halves, or a last place below or above an integer. Min planes beyond
    2^8 scales belong to inverted boxes and clamp."""
    exponent = rng.randrange(40, 215)
    origin = ((1 << 23) | rng.getrandbits(23)) * ulp(exponent)
    if rng.random() < 0.5:
        origin = -origin
    scale = ulp(exponent) << step if step >= 0 else ulp(exponent) >> -step

    def difference(lead, mode):
        if lead is None:
            return -rng.randint(1, 64) * scale
        if lead < 0:
            return (scale >> -lead) * (3 if mode == "half" else 2) // 2
        j = rng.randrange(1 << lead, 2 << lead)
        if mode == "odd":
            return (j | 1) * scale
        if mode == "half":
            return j * scale + scale // 2
        return j * scale

    def design(lead, mode, under_origin):
        for _ in range(12):
            target = origin + difference(lead, mode)
            if target == 0:
                continue
            boundary = mode if mode in ("below", "above") else "exact"
            bits = plane_near(target, binade(target), boundary)
            if bits is None and boundary == "exact":
                bits = plane_near(target, binade(target), "above")
            if bits is not None and (under_origin or fixed(bits) >= origin):
                return bits
        return encode(origin)

    top_target = origin + rng.randint(192, 255) * scale
    top = encode(top_target)
    if top is None:
        top = plane_near(top_target, binade(top_target), "below") or encode(origin)
    mins, maxs = [], []
    for k in range(8):
        if k == origin_child:
            mins.append(encode(origin))
        else:
            mins.append(design(*QUOTIENT_MIN[(k + rotation) % len(QUOTIENT_MIN)], False))
        if k == top_child:
            maxs.append(top)
        else:
            lead, mode = QUOTIENT_MAX[(k + rotation) % len(QUOTIENT_MAX)]
            bits = design(lead, mode, True)
            maxs.append(bits if fixed(bits) <= fixed(top) else top)
    return mins, maxs


def sweep_nodes(rng):
    """Child boxes of the arithmetic sweeps, eight children a node."""
    nodes = []

    def node_from(axes):
        return [[axes[a][0][k] for a in range(3)] + [axes[a][1][k] for a in range(3)]
                for k in range(8)]

    # Every exponent distance against every count of trailing zeros, on every axis. The
    # second pass moves the origin and the extent to the other half of the children and
    # swaps the sides, so that each child position takes both sides of every pair.
    combos = [(kind, distance, zeros) for kind in ALIGNMENT_KINDS
              for distance in range(27) for zeros in range(24)]
    third = len(combos) // 3
    for second in (0, 4):
        for n in range(len(combos)):
            axes = []
            for a in range(3):
                kind, distance, zeros = combos[(n + a * third) % len(combos)]
                axes.append(alignment_axis(rng, kind, distance, zeros, (n + a + second) % 8,
                                           (n + a + second + 3) % 8,
                                           distance + zeros + a + second // 4))
            nodes.append(node_from(axes))

    # quotients at every leading one position, for scales from 2^-7 to 2^22 last places
    combos = [(step, rotation) for step in range(-7, 23)
              for rotation in range(len(QUOTIENT_MIN))]
    third = len(combos) // 3
    for n in range(len(combos)):
        axes = []
        for a in range(3):
            step, rotation = combos[(n + a * third) % len(combos)]
            axes.append(quotient_axis(rng, step, rotation, (n + 2 * a) % 8,
                                      (n + 2 * a + 5) % 8))
        nodes.append(node_from(axes))
    return nodes


def sweep_coverage(nodes):
    """What the sweeps reach, per child and plane, from the planes alone.

    Returns the (child, plane, kind, distance, zeros) tuples with a quotient from 1 to
    255, those of them with a difference less than a quarter of the larger operand's
    last place below (min planes) or above (max planes) a multiple of the scale, and
    the (child, plane, leading one of the difference in last places, leading one of
    the quotient) tuples."""
    in_range, near, leads = set(), set(), set()
    for children in nodes:
        for axis in range(3):
            origin_bits = min((c[axis] for c in children), key=fixed)
            origin = fixed(origin_bits)
            extent = max(fixed(c[axis + 3]) for c in children) - origin
            code = exponent_code(Fraction(extent, 1 << FIXED))
            scale = 1 << (code - CODE_BIAS + FIXED)
            for k, planes in enumerate(children):
                for plane in (axis, axis + 3):
                    bits = planes[plane]
                    difference = fixed(bits) - origin
                    if difference <= 0:
                        continue
                    child_small = abs(fixed(bits)) < abs(origin)
                    opposite = (bits >> 31) != (origin_bits >> 31) and origin != 0
                    kind = ("opposite_" if opposite else "same_sign_") + \
                        ("child_small" if child_small else "origin_small")
                    exponents = ((bits >> 23) & 0xFF, (origin_bits >> 23) & 0xFF)
                    zeros = trailing_zeros(bits if child_small else origin_bits)
                    key = (k, plane, kind, abs(exponents[0] - exponents[1]), zeros)
                    if scale <= difference < 256 * scale:
                        in_range.add(key)
                        rest = difference % scale
                        quarter = ulp(max(exponents)) // 4
                        if rest and (scale - rest if plane < 3 else rest) < quarter:
                            near.add(key)
                    leading = difference.bit_length() - 1 - (max(exponents) - 150 + FIXED)
                    quotient = difference // scale
                    leads.add((k, plane, leading,
                               quotient.bit_length() - 1 if quotient else -1))
    return in_range, near, leads


def check_sweep_coverage(nodes):
    """Fails unless the sweeps reach what the testbench's description promises."""
    in_range, near, leads = sweep_coverage(nodes)
    pairs = [(k, plane, kind, distance, zeros) for k in range(8) for plane in range(6)
             for kind in ALIGNMENT_KINDS for distance in range(27) for zeros in range(24)]
    # Floor tells a difference just below a multiple of the scale from the multiple,
    # and ceil one just above. At distances 24 and 25 the smaller operand lies between
    # a quarter and one of the larger one's last places, so none comes that close.
    sided = [pair for pair in pairs if pair[4] + 2 < pair[3] and pair[3] not in (24, 25)
             and (pair[1] < 3) != pair[2].startswith("opposite")]
    # Quotients from 256 up are clamped min planes of inverted boxes.
    wanted_leads = [(k, plane, leading, quotient) for k in range(8) for plane in range(6)
                    for leading in range(22) for quotient in range(10)
                    if quotient < 8 or (plane < 3 and leading >= 2)]
    for name, wanted, reached, share in (("quotients from 1 to 255", pairs, in_range, 0.999),
                                         ("sides of a multiple", sided, near, 0.995),
                                         ("leading ones", wanted_leads, leads, 0.999)):
        count = sum(1 for w in wanted if w in reached)
        print("  sweep coverage, %s: %d of %d" % (name, count, len(wanted)))
        if count < share * len(wanted):
            raise ModelError("sweep coverage of %s is %d of %d" % (name, count, len(wanted)))


def build_float():
    run = Run("float")
    rng = run.rng
    for children in directed_float_nodes():
        for eight in (False, True):
            count = 8 if eight else 6
            slot = run.take_slot()
            address = run.block()
            block = run.block()
            run.send(run.header(slot, address, eight=eight))
            for k in range(count):
                planes = children[k % len(children)]
                run.send(run.box(slot, k, planes, run.reference(block + 8 * k)))
    run.drain()

    # arithmetic sweeps, each node's boxes in a random order
    nodes = sweep_nodes(rng)
    check_sweep_coverage(nodes)
    for children in nodes:
        slot = run.take_slot()
        block = run.block()
        boxes = [run.box(slot, k, children[k], run.reference(block + 8 * k)) for k in range(8)]
        rng.shuffle(boxes)
        run.send(run.header(slot, run.block(), eight=True))
        run.send_all(boxes)
    run.drain()

    def value():
        return special_box(rng) if rng.random() < 0.6 else run.leaf_box()
    traffic(run, 900, depths=(0, 1, 2), value=value)
    run.drain()
    run.read_all()
    return run


def build_slot_limit():
    run = Run("slot_limit")
    rng = run.rng

    # lowered while a node above the new limit is open: the old limit stays
    keep = run.tree(single(False), root_slot=100)
    run.send_all(keep[:3])
    run.command(OP_APB, flags=APB_WRITE, a=SLOT_LIMIT, b=64)
    run.model.write(SLOT_LIMIT, 64)
    traffic(run, 120, depths=(1,))
    run.command(OP_APB_WAIT)
    run.drain()
    run.apb_read(SLOT_LIMIT)
    run.apb_read(STATUS)
    above = [run.tree(single(True), root_slot=s) for s in (90, 70, 64)]
    run.send_all(interleave(rng, above))
    run.send_all(keep[3:])
    run.drain()
    run.apb_read(STATUS)

    # the lowered limit in force
    for slot in (64, 65, 100, 127):
        run.send(run.header(slot, run.block(), eight=True))
        run.send(run.box(slot, 0, run.leaf_box(), 0))
    run.send_all(run.tree(single(False), root_slot=63))
    run.drain()
    run.read_all()

    # an open node keeps its children while the limit falls, then its slot is reused
    run.apb_write(SLOT_LIMIT, 128)
    run.drain()
    first = run.tree(single(False), root_slot=100)
    run.send_all(first[:3])
    run.apb_write(SLOT_LIMIT, 64)
    run.apb_read(STATUS)
    run.send_all(first[3:])
    run.apb_write(SLOT_LIMIT, 128)
    run.send_all(run.tree(single(False), root_slot=100))
    run.drain()
    run.read_all()

    # refused values
    for bad in (0, 129, 200, 255, 0x100, 0x140, 0x180, 0x80000001, 0xFFFFFFFF):
        run.apb_write(SLOT_LIMIT, bad)
    run.apb_read(SLOT_LIMIT)

    # smallest limit, lowered while idle
    run.apb_write(SLOT_LIMIT, 1)
    run.drain()
    run.apb_read(STATUS)
    run.send(run.header(1, run.block()))
    run.repeat(run.header(127, run.block()), 65536)
    for _ in range(4):
        run.send_all(run.tree(single(rng.random() < 0.5), root_slot=0))
    run.drain()
    run.read_all()

    # the slot field goes on following drops once the count has saturated
    for slot in (0x55, 0x2A, 0x40, 0x01):
        node = run.tree(single(False), root_slot=0)
        run.send_all(node[:3])
        run.send(run.header(slot, run.block()))
        run.send_all(node[3:])
        run.drain()
        run.apb_read(ERR_SLOT)
    run.apb_read(STATUS)
    write_meets_drops(run, 0x3C)

    # raised at once while busy, in mid-traffic
    held = run.tree(single(False), root_slot=0)
    run.send_all(held[:4])
    run.apb_write(SLOT_LIMIT, 128)
    traffic(run, 200, depths=(1, 2))
    run.send_all(held[4:])
    run.drain()
    run.read_all()

    # lowered in mid-traffic while busy, restored before the core is idle
    keep = run.tree(single(True), root_slot=run.take_slot(100, 128))
    run.send_all(keep[:2])
    run.apb_write(SLOT_LIMIT, 32, blocking=False)
    run.slot_high = 32
    traffic(run, 150, depths=(1,))
    run.command(OP_APB_WAIT)
    run.apb_read(STATUS, mask=0xFFFFFFFF & ~0x1FE01)
    run.apb_write(SLOT_LIMIT, 128)
    run.slot_high = 128
    run.send_all(keep[2:])
    traffic(run, 150, depths=(1,))
    run.drain()
    run.read_all()
    return run


def reference_node(run, refs, eight=False, address=None):
    """A root whose child references are given; returns its transfers."""
    slot = run.take_slot()
    run.reserved[slot] = False
    address = run.block() if address is None else address
    transfers = [run.header(slot, address, eight=eight)]
    for k in range(8 if eight else 6):
        reference = refs[k] if k < len(refs) else refs[0] + 16 * k
        transfers.append(run.box(slot, k, run.leaf_box(), reference))
    boxes = transfers[1:]
    run.rng.shuffle(boxes)
    return transfers[:1] + boxes


def build_errors():
    run = Run("errors")
    rng = run.rng

    # boxes to slots that never open, and bad child indices, among legal traffic
    run.slot_high = 120
    for _ in range(30):
        tree = run.tree(random_shape(rng, rng.choice((0, 1))))
        extra = [run.box(rng.randrange(120, 128), rng.randrange(8), special_box(rng),
                         rng.getrandbits(64)) for _ in range(10)]
        run.send_all(interleave(rng, [tree, extra]))
        node = run.tree(single(False))
        run.send(node[0])
        for _ in range(2):
            run.send(run.box(node[0][1], rng.choice((6, 7)), run.leaf_box(), 0))
        run.send_all(node[1:])
    run.drain()
    run.read_all()

    # a box right after its node completed
    for _ in range(5):
        node = run.tree(single(rng.random() < 0.5))
        run.send_all(node)
        run.send(run.box(node[0][1], rng.randrange(8), run.leaf_box(), 0))

    # internal arrivals to a slot that never opens and to a bad child index
    for k in range(3):
        slot = run.take_slot()
        run.send(run.header(slot, run.block(), 120 + k, k, k == 1, False))
        for c in range(8 if k == 1 else 6):
            run.send(run.box(slot, c, run.leaf_box(), 64 * c))
    parent = run.take_slot()
    parent_block = run.block()
    run.send(run.header(parent, run.block(), eight=False))
    for c in range(5):
        run.send(run.box(parent, c, run.leaf_box(), parent_block + c))
    for index in (6, 7):
        run.send_all(run.tree_below(single(index == 7), parent, index, parent_block + 80 * index))
    run.drain()
    run.send(run.box(parent, 5, run.leaf_box(), parent_block + 5))
    run.drain()
    run.read_all()

    # headers at or above a lowered limit
    run.apb_write(SLOT_LIMIT, 96)
    run.drain()
    for i in range(40):
        slot = 96 + i % 32
        run.send(run.header(slot, run.block(), eight=rng.random() < 0.5))
        run.send(run.box(slot, rng.randrange(8), run.leaf_box(), 0))
        if i % 8 == 0:
            run.send_all(run.tree(single(False)))
    run.send_all(run.tree(single(True)))
    drops_among_traffic(run)
    run.repeat(run.header(0x61, run.block()), 600)
    run.drain()
    write_meets_drops(run, 0x7E)
    run.apb_write(SLOT_LIMIT, 128)
    run.slot_high = 128
    run.drain()
    run.read_all()

    # child metadata
    high = 0x12_3456_7000
    top = (1 << 40) - 2048
    cases = [
        ([high, high + 100, high + 2047, high + 5, high + 1024, high + 2000], False),
        ([high, high + 100, high + 1, high + 2048, high + 7, high + 8], False),
        ([high + 64, high + 100, high + 63, high + 70, high + 80, high + 90], False),
        ([high] + [high + 2047 - k for k in range(1, 7)] + [high + 5000], True),
        ([top, top + 2047, top + 1, top + 2046, top + 1000, top + 3, top + 4, top + 5], True),
        ([0, (1 << 40) - 1, 1, 2, 3, 4], False),
        ([0xABCD_00_0000_0000 | high, 0xFFFF_FF00_0000_0000 | high + 2047,
          (0x1234 << 40) | high + 1, high + 2, high + 3, high + 4], False),
        ([0x4_0000] * 8, True),
        ([0x1_0000 + 17 * k for k in range(8)], True),
    ]
    for refs, eight in cases:
        run.send_all(reference_node(run, refs, eight))
    for _ in range(10):
        base = rng.randrange(1 << 16, (1 << 40) - 4096)
        refs = [base + rng.randrange(-3000, 5000) for _ in range(8)]
        refs[0] = base
        run.send_all(reference_node(run, refs, rng.random() < 0.5))
    run.send_all(reference_node(run, [0x50_0000], True, address=(1 << 40) - 40))
    run.send_all(reference_node(run, [0x50_1000], False, address=(1 << 40) - 16))

    # a parent whose child nodes lie too far apart
    parent = run.take_slot()
    block = run.block()
    transfers = [run.header(parent, run.block(), eight=False)]
    for k in range(6):
        if k < 2:
            transfers += run.tree_below(single(False), parent, k, block + 4096 * k)
        else:
            transfers.append(run.box(parent, k, run.leaf_box(), block + 40 * k))
    run.send_all(transfers)
    run.drain()
    run.read_all()

    # saturation
    run.repeat(run.box(126, 3, run.leaf_box(), 0), 65540)
    node = run.tree(single(False))
    run.send(node[0])
    run.repeat(run.box(node[0][1], 7, run.leaf_box(), 0), 65537)
    run.send_all(node[1:])
    run.drain()
    run.read_all()

    # the errors flag while the error registers are cleared in turn
    run.apb_write(SLOT_LIMIT, 112)
    run.drain()
    errors_flag_rounds(run)
    run.apb_write(SLOT_LIMIT, 128)
    run.drain()

    # a write clears each counter
    for address in (NODES, ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF):
        run.apb_write(address, rng.getrandbits(32))
    run.read_all()
    for _ in range(3):
        run.send(run.box(rng.randrange(120, 128), 0, run.leaf_box(), 0))
    run.send_all(reference_node(run, [high, high + 4000], False))
    run.drain()
    run.read_all()
    return run


def build_registers():
    run = Run("registers")
    rng = run.rng
    run.read_all()

    # each register read and written
    run.apb_write(CTRL, 0xFFFFFFFF)
    run.apb_read(CTRL)
    run.apb_write(SLOT_LIMIT, 77)
    run.drain()
    run.apb_read(SLOT_LIMIT)
    run.apb_read(STATUS)
    run.apb_write(SLOT_LIMIT, 128)
    run.apb_write(STATUS, 0xFFFFFFFF)
    run.apb_read(STATUS)
    traffic(run, 150, depths=(0, 1))
    run.drain()
    run.read_all()
    run.apb_write(NODES, 0x12345678)
    run.apb_read(NODES)

    # unmapped and unaligned addresses
    for address in (0x020, 0x024, 0x03C, 0x040, 0x100, 0x800, 0xFFC, 0x001, 0x002, 0x003,
                    0x005, 0x00D, 0x00E, 0x013, 0x01F):
        run.apb_read(address)
        run.apb_write(address, 0)
    run.read_all()

    # disabled while idle
    run.apb_write(CTRL, 0xFFFFFFFE)
    run.apb_read(CTRL)
    run.command(OP_INREADY_CHECK, a=0)
    run.apb_delay(30)
    run.apb_write(CTRL, 1, blocking=False)
    run.send_all(run.tree(single(True)))
    run.command(OP_INREADY_CHECK, a=1)
    run.command(OP_APB_WAIT)

    # disabled in mid-traffic
    traffic(run, 100, depths=(1,))
    run.command(OP_INREADY_CHECK, a=0)
    run.apb_write(CTRL, 0, blocking=False)
    run.apb_delay(60)
    run.apb_read(STATUS, mask=0xFFFFFFFF & ~0x1FE01, blocking=False)
    run.apb_read(CTRL, blocking=False)
    run.apb_write(CTRL, 1, blocking=False)
    traffic(run, 150, depths=(1, 2))
    run.command(OP_INREADY_CHECK, a=1)
    run.command(OP_APB_WAIT)
    run.drain()
    run.read_all()

    # every slot open, then some closed
    headers, boxes = [], []
    for slot in rng.sample(range(128), 128):
        nodes = run.tree(single(rng.random() < 0.3), root_slot=slot)
        headers.append(nodes[0])
        boxes.append(nodes[1:])
    run.send_all(headers)
    run.drain()
    run.apb_read(STATUS)
    for group in boxes[:91]:
        run.send_all(group)
    run.drain()
    run.apb_read(STATUS)
    for group in boxes[91:]:
        run.send_all(group)
    run.drain()
    run.read_all()

    # back-to-back accesses
    for _ in range(4):
        run.apb_read(rng.choice((CTRL, SLOT_LIMIT, NODES, ERR_REF)), blocking=False)
    run.command(OP_APB_WAIT)

    flags_part(run)
    return run


def build_random(seed):
    run = Run("random_s%d" % seed, seed)
    rng = run.rng
    # Slots 124 to 127 never open, so a box to one of them is an error at any timing.
    run.slot_high = 124

    def value():
        return special_box(rng) if rng.random() < 0.15 else run.leaf_box()

    for phase in range(12):
        run.l1(L1_RANDOM, rng.choice((100, 95, 70, 40)))
        if rng.random() < 0.3:
            run.l1(L1_STALL, cycles=rng.randrange(20, 200))
        traffic(run, rng.randrange(60, 160), depths=(0, 1, 2, 3), together=rng.choice((1, 2, 3)),
                value=value, gaps=rng.choice((0, 0.05, 0.2)))
        event = rng.randrange(5)
        if event == 0:
            node = run.tree(single(False))
            run.send(node[0])
            run.send(run.box(node[0][1], rng.choice((6, 7)), value(), 0))
            run.send_all(node[1:])
        elif event == 1:
            run.send(run.box(rng.randrange(124, 128), rng.randrange(8), value(), 0))
        elif event == 2:
            refs = [rng.getrandbits(40) for _ in range(8)]
            run.send_all(reference_node(run, refs, rng.random() < 0.5))
        elif event == 3:
            first = run.tree(random_shape(rng, 2, internal_probability=0.6), shuffle=False)
            second = run.tree(random_shape(rng, 1), root_slot=first[0][1])
            run.send_all(first)
            run.send_all(second)
        if rng.random() < 0.3:
            run.drain(rng.randrange(0, 30))
            run.apb_read(rng.choice((NODES, ERR_CHILD, ERR_CLOSED, ERR_REF, STATUS)))
    run.l1(L1_READY)
    run.drain()
    run.read_all()
    return run


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(here, "..", "cases"))
    parser.add_argument("--workload", type=int, default=3000,
                        help="external transfers of the workload run")
    args = parser.parse_args()

    runs = [
        build_workload(args.workload),
        build_latency(),
        build_burst(),
        build_backpressure(1),
        build_core_reset(),
        build_apb_reset(),
        build_float(),
        build_slot_limit(),
        build_errors(),
        build_registers(),
        build_random(2),
        build_random(3),
    ]
    os.makedirs(args.out, exist_ok=True)
    for run in runs:
        run.write(args.out)
        print("%-16s %6d commands %5d nodes %6d transfers"
              % (run.name, len(run.commands), len(run.nodes), run.transfers))


if __name__ == "__main__":
    main()
