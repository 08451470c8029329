"""Reference model of the BRU: arrival control, node computation and registers.

The model works at the level of transfers, not cycles. A completed node sends
its internal arrival at once, which gives the same nodes and counters as the
hardware for any traffic whose outcome does not depend on timing. The case
generator only builds such traffic.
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
        self.err_closed = 0
        self.err_child = 0
        self.err_ref = 0
        self.idle_since_lowered = False
        self.internal_arrivals = 0
        self.completions = 0

    # arrival stage

    def header(self, slot, data):
        if self.slots[slot] is not None:
            raise ModelError("header to open slot %d" % slot)
        if slot >= self.limit_in_force:
            self.err_slot = min(0xFFFF, self.err_slot + 1)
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
            self.nodes_counter = 0
        elif address == ERR_SLOT:
            self.err_slot = 0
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
            ERR_SLOT: self.err_slot,
            ERR_CLOSED: self.err_closed,
            ERR_CHILD: self.err_child,
            ERR_REF: self.err_ref,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def status(self, waiting_slot=None):
        word = int(self._busy() or waiting_slot is not None)
        if waiting_slot is not None:
            word |= 2 | (waiting_slot << 2)
        word |= self.open_slots() << 9
        word |= self.limit_in_force << 17
        return word
