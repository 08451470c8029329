"""Reference model of the BRU: arrival control, node computation and registers.

The model works at the level of transfers, not cycles. A completed node sends
its internal arrival at once, which gives the same nodes and counters as the
hardware for any traffic whose outcome does not depend on timing. The case
generator only builds such traffic. ArrivalTiming follows chosen parts of that
traffic cycle by cycle, for the throughput and latency figures.
"""

from fractions import Fraction
from math import floor, ceil

MASK40 = (1 << 40) - 1
FLT_MAX_POS = 0x7F7FFFFF
FLT_MAX_NEG = 0xFF7FFFFF
CODE_BIAS = 133

# register addresses
CTRL = 0x000
SLOT_LIMIT = 0x004
STATUS = 0x008
NODES = 0x00C
ERR_SLOT = 0x010
ERR_CLOSED = 0x014
ERR_CHILD = 0x018
ERR_REF = 0x01C


class ModelError(Exception):
    """Traffic whose outcome would depend on timing, or that breaks a rule."""


# FP32 planes

def sanitize(bits, is_max):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        if fraction == 0:
            return FLT_MAX_NEG if bits >> 31 else FLT_MAX_POS
        return FLT_MAX_POS if is_max else FLT_MAX_NEG
    return bits


def value(bits):
    """Exact value of a finite, normal or zero FP32 pattern."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    assert exponent != 0xFF
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if bits >> 31 else magnitude


def sanitize_box(planes):
    return [sanitize(planes[p], p >= 3) for p in range(6)]


def exponent_code(extent):
    """Smallest e with extent <= 255 * 2^e, as max(0, e + 133)."""
    if extent <= 0:
        return 0
    numerator, denominator = extent.numerator, extent.denominator
    e = numerator.bit_length() - denominator.bit_length() - 8
    while not _fits(numerator, denominator, e):
        e += 1
    while _fits(numerator, denominator, e - 1):
        e -= 1
    code = max(0, e + CODE_BIAS)
    assert code <= 255, extent
    return code


def _fits(numerator, denominator, e):
    if e >= 0:
        return numerator <= 255 * denominator * (1 << e)
    return numerator * (1 << -e) <= 255 * denominator


def clamp(q):
    return min(255, max(0, q))


# node computation

def compute_node(eight, children):
    """children: dict child index -> (six raw plane patterns, 64-bit reference).

    Returns (80 node bytes, union planes after sanitizing, reference error)."""
    count = 8 if eight else 6
    present = [k for k in range(count) if k in children]
    assert len(present) == count
    boxes = {k: sanitize_box(children[k][0]) for k in present}

    union = []
    for p in range(6):
        values = [(value(boxes[k][p]), boxes[k][p]) for k in present]
        chosen = max(values, key=lambda v: v[0]) if p >= 3 else min(values, key=lambda v: v[0])
        union.append(chosen[1])

    origin = union[0:3]
    codes = []
    for axis in range(3):
        extent = value(union[axis + 3]) - value(union[axis])
        codes.append(exponent_code(extent))

    node = bytearray(80)
    for axis in range(3):
        node[4 * axis:4 * axis + 4] = origin[axis].to_bytes(4, "little")
    node[12:15] = bytes(codes)
    node[15] = 0xFF if eight else 0x3F

    for k in range(8):
        entry = 32 + 6 * k
        if k not in boxes:
            node[entry:entry + 6] = bytes([0xFF, 0xFF, 0xFF, 0, 0, 0])
            continue
        for axis in range(3):
            scale = Fraction(2) ** (codes[axis] - CODE_BIAS)
            low = (value(boxes[k][axis]) - value(origin[axis])) / scale
            high = (value(boxes[k][axis + 3]) - value(origin[axis])) / scale
            node[entry + axis] = clamp(floor(low))
            node[entry + 3 + axis] = clamp(ceil(high))

    base = children[0][1] & MASK40
    metadata = base
    reference_error = False
    for k in present:
        reference = children[k][1] & MASK40
        if not base <= reference <= base + 2047:
            reference_error = True
        offset = (reference - base) % 2048
        metadata |= offset << (11 * k + 40)
    node[16:32] = metadata.to_bytes(16, "little")
    return bytes(node), union, reference_error


# transfers

def header_data(address, parent_slot=0, child_index=0, eight=False, root=True, junk=0):
    data = junk & ~((1 << 52) - 1) & ((1 << 256) - 1)
    data |= address & MASK40
    data |= (parent_slot & 0x7F) << 40
    data |= (child_index & 0x7) << 47
    data |= int(bool(eight)) << 50
    data |= int(bool(root)) << 51
    return data


def box_data(planes, reference):
    data = 0
    for p in range(6):
        data |= (planes[p] & 0xFFFFFFFF) << (32 * p)
    return data | ((reference & ((1 << 64) - 1)) << 192)


def split_box(data):
    planes = [(data >> (32 * p)) & 0xFFFFFFFF for p in range(6)]
    return planes, (data >> 192) & ((1 << 64) - 1)


class Node:
    def __init__(self, slot, data):
        self.slot = slot
        self.address = data & MASK40
        self.parent_slot = (data >> 40) & 0x7F
        self.child_index = (data >> 47) & 0x7
        self.eight = bool((data >> 50) & 1)
        self.root = bool((data >> 51) & 1)
        self.children = {}
        self.count = 0
        self.internal_children = 0
        self.image = None
        self.union = None
        self.parent = None
        self.external_completion = False
        self.optional = False
        self.number = None


class BruModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [None] * 128
        self.enable = 1
        self.limit_requested = 128
        self.limit_in_force = 128
        self.nodes_counter = 0
        self.err_slot = 0
        # ERR_SLOT[22:16] (release 1.3): slot of the most recent header dropped for a slot at
        # or above the limit in force, 0 when there was none since the reset or the last write
        self.err_slot_last = 0
        self.err_closed = 0
        self.err_child = 0
        self.err_ref = 0
        self.idle_since_lowered = False
        self.internal_arrivals = 0
        self.completions = 0
        # STATUS[26] L1 back-pressure seen and STATUS[27] ingress full seen (release 2.2):
        # 0, 1, or None while they depend on cycles that the model does not follow
        self.l1_seen = 0
        self.full_seen = 0

    # arrival stage

    def header(self, slot, data):
        if self.slots[slot] is not None:
            raise ModelError("header to open slot %d" % slot)
        if slot >= self.limit_in_force:
            self.err_slot = min(0xFFFF, self.err_slot + 1)
            # every such drop, also once the count has saturated
            self.err_slot_last = slot
            return None
        if slot >= self.limit_requested and self.idle_since_lowered:
            raise ModelError("slot %d meets a lowered limit that may be in force" % slot)
        node = Node(slot, data)
        self.slots[slot] = node
        return node

    def box(self, slot, child, data, internal=False):
        """Returns the list of nodes that complete, in order."""
        if internal:
            self.internal_arrivals += 1
        node = self.slots[slot]
        if node is None:
            self.err_closed = min(0xFFFF, self.err_closed + 1)
            return []
        if child >= (8 if node.eight else 6):
            self.err_child = min(0xFFFF, self.err_child + 1)
            return []
        node.children[child] = split_box(data)
        node.count += 1
        node.internal_children += int(internal)
        if node.count < (8 if node.eight else 6):
            return []
        return self._complete(node, internal)

    def _complete(self, node, internal):
        self.slots[node.slot] = None
        self.completions += 1
        # Only a node without internal children completes at a known point of the stream.
        node.external_completion = not internal and node.internal_children == 0
        node.image, node.union, reference_error = compute_node(node.eight, node.children)
        if reference_error:
            self.err_ref = min(0xFFFF, self.err_ref + 1)
        self.nodes_counter = (self.nodes_counter + 1) & 0xFFFFFFFF
        done = [node]
        if not self._busy() and self.limit_requested < self.limit_in_force:
            self.idle_since_lowered = True
        if not node.root:
            parent = self.slots[node.parent_slot]
            if parent is not None:
                node.parent = parent
            done += self.box(node.parent_slot, node.child_index,
                             box_data(node.union, node.address), internal=True)
        return done

    def _busy(self):
        return any(s is not None for s in self.slots)

    # registers

    def open_slots(self):
        return sum(s is not None for s in self.slots)

    def idle(self):
        """Called when the testbench has drained the core."""
        if not self._busy():
            self.limit_in_force = self.limit_requested
            self.idle_since_lowered = False

    def write(self, address, data):
        """Returns True when the write is refused with an error response."""
        if address == CTRL:
            self.enable = data & 1
        elif address == SLOT_LIMIT:
            if not 1 <= data <= 128:
                return True
            self.limit_requested = data
            if data >= self.limit_in_force:
                self.limit_in_force = data
                self.idle_since_lowered = False
            elif not self._busy():
                self.idle_since_lowered = True
        elif address == NODES:
            # the write also starts a new back-pressure window
            self.nodes_counter = 0
            self.l1_seen = 0
            self.full_seen = 0
        elif address == ERR_SLOT:
            # count and slot together
            self.err_slot = 0
            self.err_slot_last = 0
        elif address == ERR_CLOSED:
            self.err_closed = 0
        elif address == ERR_CHILD:
            self.err_child = 0
        elif address == ERR_REF:
            self.err_ref = 0
        else:
            return True
        return False

    def read(self, address):
        """Returns (value, error); STATUS is given for an idle pipeline."""
        values = {
            CTRL: self.enable,
            SLOT_LIMIT: self.limit_requested,
            STATUS: self.status(),
            NODES: self.nodes_counter,
            ERR_SLOT: self.err_slot_word(),
            ERR_CLOSED: self.err_closed,
            ERR_CHILD: self.err_child,
            ERR_REF: self.err_ref,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def apb_reset(self):
        """An APB reset alone: the core registers, counters and back-pressure flags included,
        keep their values."""

    # back-pressure flags (release 2.2)

    def backpressure(self, l1=False, full=False, certain=True):
        """An L1 stall (l1_valid = 1, l1_ready = 0) or an ingress full while enabled. An
        uncertain one leaves a flag unknown, unless it is set already."""
        for name, hit in (("l1_seen", l1), ("full_seen", full)):
            if not hit:
                continue
            if certain:
                setattr(self, name, 1)
            elif getattr(self, name) != 1:
                setattr(self, name, None)

    def flags_mask(self):
        """The STATUS bits that the model knows: every bit but an unknown flag."""
        mask = 0xFFFFFFFF
        if self.l1_seen is None:
            mask &= ~(1 << 26)
        if self.full_seen is None:
            mask &= ~(1 << 27)
        return mask

    def err_slot_word(self):
        """ERR_SLOT as read: [15:0] the count, [22:16] the slot of the most recent drop."""
        return self.err_slot | (self.err_slot_last << 16)

    def errors(self):
        """STATUS[25] (release 1.3): any bit of ERR_SLOT, ERR_CLOSED, ERR_CHILD or ERR_REF."""
        return int(bool(self.err_slot_word() or self.err_closed or self.err_child
                        or self.err_ref))

    def status(self, waiting_slot=None):
        word = int(self._busy() or waiting_slot is not None)
        if waiting_slot is not None:
            word |= 2 | (waiting_slot << 2)
        word |= self.open_slots() << 9
        word |= self.limit_in_force << 17
        word |= self.errors() << 25
        word |= (self.l1_seen or 0) << 26
        word |= (self.full_seen or 0) << 27
        return word


# cycle timing of the arrival stage

# what the arrival stage does in a cycle in which it takes no external transfer
LOST_INTERNAL = "internal arrival"
LOST_READ = "completion read"
LOST_LANE_WAIT = "lane wait"
LOST_HEADER_WAIT = "header wait"
LOST_EMPTY = "nothing buffered"


class Completion:
    def __init__(self, slot, cycle, admission, entry, s0, release, tag, root, passes):
        self.slot = slot
        self.cycle = cycle
        self.admission = admission
        self.entry = entry
        self.lane_wait = admission - (cycle + 1)
        self.s0 = s0
        self.s0_wait = s0 - (admission + 4)
        self.release = release
        self.beat0 = s0 + 5 + passes
        self.tag = tag
        self.root = root
        self.contended = False

    def waits(self):
        """Cycles in which this node waits for admission or for S0."""
        return list(range(self.cycle + 1, self.admission)) + \
            list(range(self.admission + 4, self.s0))


class ArrivalTiming:
    """Cycle model of the ingress port, the arrival stage, admission and S0 for traffic
    without L1 back-pressure, after the pipeline table of the specification.

    The stream starts on a quiet core: nothing buffered, no node in the pipeline and
    every child store entry free. Cycle 0 is the first cycle in which the testbench can
    offer a transfer. Items are ("xfer", kind, slot, child, data, tag) and ("idle",
    cycles); the testbench offers each transfer from the cycle after the previous one
    was accepted, plus any idle cycles between them.
    """

    ENTRIES = 3
    BUFFER = 2

    def __init__(self, lanes, open_slots=(), limit=128):
        if lanes not in (2, 4):
            raise ModelError("lane count %r" % lanes)
        self.lanes = lanes
        self.passes = 8 // lanes
        self.spacing = max(3, self.passes)
        # S0 to the last stage that reads the entry, the later of S5 and S3+P
        self.entry_hold = max(5, 3 + self.passes)
        self.limit = limit
        self.slots = {}
        for node in open_slots:
            self.slots[node.slot] = [node.count, 8 if node.eight else 6, node.parent_slot,
                                     node.child_index, node.root]

    def run(self, items, cycle_limit=1000000):
        self.accepted = {}
        self.completions = []
        self.low = []
        self.gap = []
        self.lost = {}

        pending = list(items)
        position = 0
        offer_from = 0
        buffer = []
        internal = []
        stall_until = -1
        last_s0 = -(10 ** 9)
        # An entry is released at the end of this cycle, and an admission in it may take it.
        entry_release = [-(10 ** 9)] * self.ENTRIES
        entry_next = 0
        t = 0

        while True:
            while position < len(pending) and pending[position][0] == "idle":
                offer_from += pending[position][1]
                position += 1
            if position == len(pending) and not buffer and not internal and t > stall_until:
                break
            if t > cycle_limit:
                raise ModelError("arrival timing does not settle")

            # port
            in_ready = len(buffer) < self.BUFFER
            in_valid = position < len(pending) and t >= offer_from
            if in_valid and not in_ready:
                self.low.append(t)
            elif not in_valid:
                self.gap.append(t)

            # arrival stage, from what was buffered before this cycle
            arrival = None
            if t > stall_until:
                if internal and internal[0][0] <= t:
                    _, slot, child = internal.pop(0)
                    arrival = (1, slot, child, 0, None)
                    self.lost[t] = LOST_INTERNAL
                elif buffer and buffer[0][1] < t:
                    kind, slot, child, data, tag = buffer[0][0]
                    if kind == 0 and slot in self.slots:
                        self.lost[t] = LOST_HEADER_WAIT
                    else:
                        buffer.pop(0)
                        arrival = (kind, slot, child, data, tag)
                else:
                    self.lost[t] = LOST_EMPTY

            if arrival is not None:
                kind, slot, child, data, tag = arrival
                if kind == 0:
                    if slot < self.limit:
                        node = Node(slot, data)
                        self.slots[slot] = [0, 8 if node.eight else 6, node.parent_slot,
                                            node.child_index, node.root]
                else:
                    done = self._box(slot, child)
                    if done is not None:
                        parent_slot, child_index, root = done
                        admission = max(t + 1, entry_release[entry_next])
                        s0 = max(admission + 4, last_s0 + self.spacing)
                        release = s0 + self.entry_hold
                        self.completions.append(Completion(slot, t, admission, entry_next, s0,
                                                           release, tag, root, self.passes))
                        for c in range(t + 1, admission):
                            self.lost[c] = LOST_LANE_WAIT
                        self.lost[admission] = self.lost[admission + 1] = LOST_READ
                        entry_release[entry_next] = release
                        entry_next = (entry_next + 1) % self.ENTRIES
                        last_s0 = s0
                        stall_until = admission + 1
                        # the union is pushed as the node leaves S3 and taken from S4 on
                        if not root:
                            internal.append((s0 + 4, parent_slot, child_index))

            if in_valid and in_ready:
                kind, slot, child, data, tag = pending[position][1:]
                buffer.append(((kind, slot, child, data, tag), t))
                self.accepted[tag] = t
                position += 1
                offer_from = t + 1
            t += 1

        # contention: another node waits for admission or for S0 while this one is on its way
        waiting = {}
        for number, completion in enumerate(self.completions):
            for c in completion.waits():
                waiting.setdefault(c, set()).add(number)
        for number, completion in enumerate(self.completions):
            others = set()
            for c in range(completion.cycle, completion.s0):
                others |= waiting.get(c, set()) - {number}
            accepted = self.accepted.get(completion.tag)
            completion.contended = bool(others) or (
                accepted is not None and completion.cycle > accepted + 1)
        return self

    def _box(self, slot, child):
        state = self.slots.get(slot)
        if state is None or child >= state[1]:
            return None
        state[0] += 1
        if state[0] < state[1]:
            return None
        del self.slots[slot]
        return state[2], state[3], state[4]

    def window(self, first, last):
        """The cycles with in_ready low between the cycles in which the transfers tagged
        first and last are accepted, as offsets from the first, each with what the
        arrival stage did in the cycle before (it took no external transfer there)."""
        start, end = self.accepted[first], self.accepted[last]
        lost = [(c - start, self.lost.get(c - 1, "external transfer"))
                for c in self.low if start <= c <= end]
        return {
            "start": start,
            "cycles": end - start + 1,
            "transfers": sum(1 for c in self.accepted.values() if start <= c <= end),
            "gap": sum(1 for c in self.gap if start <= c <= end),
            "lost": lost,
        }
