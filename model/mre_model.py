"""Moundbuilder-MRE reference model"""

import argparse
import json
import sys
from dataclasses import dataclass, field as dataclass_field

# Engine sizes
SLICES = 4
ACTIVE_LISTS = 4
GROUP_ENTRIES = 256
WINDOW_ENTRIES = 256
NODE_ENTRIES = 1024
TEMPLATE_ENTRIES = 256
WINDOW_BITS = 64
SEQUENCE_MASK = (1 << 64) - 1

# Packet descriptor fields (lsb, width)
DESC_GROUP = (0, 10)
DESC_SLOT = (10, 8)
DESC_SEQUENCE = (18, 64)
DESC_HANDLE = (82, 32)
DESC_LENGTH = (114, 16)

# Slice descriptor fields
SDESC_INDEX = (0, 8)
SDESC_SLOT = (8, 8)
SDESC_SEQUENCE = (16, 64)
SDESC_HANDLE = (80, 32)
SDESC_LENGTH = (112, 16)

# Copy descriptor fields
COPY_HEADER = (0, 192)
COPY_PAYLOAD_LENGTH = (144, 16)
COPY_HANDLE = (192, 32)
COPY_TAG = (224, 16)
COPY_NEXT_HOP = (240, 15)
COPY_LAST = (255, 1)

# Table entry fields
GROUP_HEAD = (0, 10)
GROUP_COUNT = (10, 12)
GROUP_ENABLE = (22, 1)
WINDOW_HIGH = (0, 64)
WINDOW_BITMAP = (64, 64)
NODE_RX0_TEMPLATE = (0, 8)
NODE_RX0_TAG = (8, 16)
NODE_RX1_TEMPLATE = (24, 8)
NODE_RX1_TAG = (32, 16)
NODE_NEXT = (48, 10)
TEMPLATE_HEADER = (0, 192)
TEMPLATE_NEXT_HOP = (192, 15)

# Slice address map (cfg_addr)
TEMPLATE_BASE = 0x0000
NODE_BASE = 0x0800
WINDOW_BASE = 0x1000
GROUP_BASE = 0x1400
SLICE_REGISTER_BASE = 0x2000

SLICE_STATUS = 0x2000
SLICE_DRAIN = 0x2001
SLICE_QUOTA = 0x2002
SLICE_ACCEPTED = 0x2003
SLICE_REPLAYED = 0x2004
SLICE_STALE = 0x2005
SLICE_DISABLED = 0x2006
SLICE_COPIES = 0x2007
SLICE_CONFIG = 0x2008

SPINE_STATUS = 0x3000
SPINE_SENSOR_CONTROL = 0x3001
SPINE_SENSOR_STATUS = 0x3002
SPINE_ALARM_CLEAR = 0x3003
SPINE_INGRESS_COUNT = 0x3004
SPINE_EGRESS_COUNT = 0x3005

COUNTER_NAMES = {
    SLICE_ACCEPTED: "accepted",
    SLICE_REPLAYED: "replayed",
    SLICE_STALE: "stale",
    SLICE_DISABLED: "disabled",
    SLICE_COPIES: "copies",
}

FRESH = "fresh"
REPLAYED = "replayed"
STALE = "stale"
DISABLED = "disabled"

WORD_MASK = 0xFFFF_FFFF


def get_field(value, position):
    lsb, width = position
    return (value >> lsb) & ((1 << width) - 1)


def set_field(value, position, content):
    lsb, width = position
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((content << lsb) & mask)


def slice_of(group):
    return (group ^ (group >> 2) ^ (group >> 4) ^ (group >> 6) ^ (group >> 8)) & 3


def index_of(group):
    return (group >> 2) & 0xFF


def group_of(slice_number, index):
    """Return the group that lands at this slice and table index."""
    upper = index << 2
    low = slice_number ^ slice_of(upper)
    return upper | low


@dataclass
class Descriptor:
    group: int
    slot: int
    sequence: int
    handle: int = 0
    length: int = 0

    def bits(self):
        value = 0
        value = set_field(value, DESC_GROUP, self.group)
        value = set_field(value, DESC_SLOT, self.slot)
        value = set_field(value, DESC_SEQUENCE, self.sequence)
        value = set_field(value, DESC_HANDLE, self.handle)
        value = set_field(value, DESC_LENGTH, self.length)
        return value

    def slice_bits(self):
        value = 0
        value = set_field(value, SDESC_INDEX, index_of(self.group))
        value = set_field(value, SDESC_SLOT, self.slot)
        value = set_field(value, SDESC_SEQUENCE, self.sequence)
        value = set_field(value, SDESC_HANDLE, self.handle)
        value = set_field(value, SDESC_LENGTH, self.length)
        return value

    @classmethod
    def from_bits(cls, value):
        return cls(
            group=get_field(value, DESC_GROUP),
            slot=get_field(value, DESC_SLOT),
            sequence=get_field(value, DESC_SEQUENCE),
            handle=get_field(value, DESC_HANDLE),
            length=get_field(value, DESC_LENGTH),
        )


# Entry packing

def pack_group(head, count, enable, reserved=0):
    value = set_field(0, GROUP_HEAD, head)
    value = set_field(value, GROUP_COUNT, count)
    value = set_field(value, GROUP_ENABLE, 1 if enable else 0)
    return value | ((reserved & 0x1FF) << 23)


def pack_window(high, bitmap):
    return set_field(set_field(0, WINDOW_HIGH, high), WINDOW_BITMAP, bitmap)


def pack_node(rx0_template, rx0_tag, rx1_template, rx1_tag, next_node, reserved=0):
    value = set_field(0, NODE_RX0_TEMPLATE, rx0_template)
    value = set_field(value, NODE_RX0_TAG, rx0_tag)
    value = set_field(value, NODE_RX1_TEMPLATE, rx1_template)
    value = set_field(value, NODE_RX1_TAG, rx1_tag)
    value = set_field(value, NODE_NEXT, next_node)
    return value | ((reserved & 0x3F) << 58)


def pack_template(header, next_hop, reserved=0):
    value = set_field(0, TEMPLATE_HEADER, header)
    value = set_field(value, TEMPLATE_NEXT_HOP, next_hop)
    return value | ((reserved & ((1 << 49) - 1)) << 207)


def ipv6_header(version=6, traffic_class=0, flow_label=0, payload_length=0,
                next_header=50, hop_limit=64, destination=0):
    """Pack an outer IPv6 header less its source address into 192 bits."""
    value = destination & ((1 << 128) - 1)
    value |= (hop_limit & 0xFF) << 128
    value |= (next_header & 0xFF) << 136
    value |= (payload_length & 0xFFFF) << 144
    value |= (flow_label & 0xFFFFF) << 160
    value |= (traffic_class & 0xFF) << 180
    value |= (version & 0xF) << 188
    return value


# Anti-replay window

def check_window(entry, sequence):
    """Return the verdict and the new window entry for one sequence number."""
    high = get_field(entry, WINDOW_HIGH)
    bitmap = get_field(entry, WINDOW_BITMAP)
    sequence &= SEQUENCE_MASK

    if sequence > high:
        shift = sequence - high
        if shift >= WINDOW_BITS:
            bitmap = 1
        else:
            bitmap = ((bitmap << shift) | 1) & ((1 << WINDOW_BITS) - 1)
        return FRESH, pack_window(sequence, bitmap)

    distance = high - sequence
    if distance >= WINDOW_BITS:
        return STALE, entry
    if (bitmap >> distance) & 1:
        return REPLAYED, entry
    return FRESH, pack_window(high, bitmap | (1 << distance))


# Copy construction

def build_copy(template, length, handle, tag, last):
    header = get_field(template, TEMPLATE_HEADER)
    payload = (get_field(header, COPY_PAYLOAD_LENGTH) + length) & 0xFFFF
    copy = set_field(header, COPY_PAYLOAD_LENGTH, payload)
    copy = set_field(copy, COPY_HANDLE, handle)
    copy = set_field(copy, COPY_TAG, tag)
    copy = set_field(copy, COPY_NEXT_HOP, get_field(template, TEMPLATE_NEXT_HOP))
    copy = set_field(copy, COPY_LAST, 1 if last else 0)
    return copy


@dataclass
class Copy:
    slice_number: int
    group: int
    template_index: int
    tag: int
    bits: int

    @property
    def receiver(self):
        return (self.slice_number, self.template_index, self.tag)


@dataclass
class Result:
    descriptor: Descriptor
    slice_number: int
    verdict: str
    copies: list = dataclass_field(default_factory=list)


class Slice:
    def __init__(self, number):
        self.number = number
        self.groups = [0] * GROUP_ENTRIES
        self.windows = [0] * WINDOW_ENTRIES
        self.nodes = [0] * NODE_ENTRIES
        self.templates = [0] * TEMPLATE_ENTRIES
        self.staging = [0] * 8
        self.reset()

    def reset(self):
        """Core reset: counters and registers return to reset values, tables keep contents."""
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.quota = 8
        self.drain = 0

    # Register port

    def _entry(self, cfg_addr):
        """Return the table, entry index, word and last word of a table address."""
        if TEMPLATE_BASE <= cfg_addr < NODE_BASE:
            return self.templates, (cfg_addr >> 3) & 0xFF, cfg_addr & 7, 7
        if NODE_BASE <= cfg_addr < WINDOW_BASE:
            return self.nodes, (cfg_addr >> 1) & 0x3FF, cfg_addr & 1, 1
        if WINDOW_BASE <= cfg_addr < GROUP_BASE:
            return self.windows, (cfg_addr >> 2) & 0xFF, cfg_addr & 3, 3
        if GROUP_BASE <= cfg_addr < GROUP_BASE + 0x100:
            return self.groups, cfg_addr & 0xFF, 0, 0
        return None

    def write(self, cfg_addr, data):
        data &= WORD_MASK
        entry = self._entry(cfg_addr)
        if entry is not None:
            table, index, word, last = entry

            # Stage every word but the last, then commit in one write
            if word != last:
                self.staging[word] = data
                return
            value = data << (32 * last)
            for staged in range(last):
                value |= self.staging[staged] << (32 * staged)
            table[index] = value
            return

        if cfg_addr == SLICE_DRAIN:
            self.drain = 0
        elif cfg_addr == SLICE_QUOTA:
            self.quota = data & 0xFF
        elif cfg_addr in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[cfg_addr]] = data

    def read(self, cfg_addr):
        entry = self._entry(cfg_addr)
        if entry is not None:
            table, index, word, _ = entry
            return (table[index] >> (32 * word)) & WORD_MASK
        if cfg_addr == SLICE_STATUS:
            return 0
        if cfg_addr == SLICE_DRAIN:
            return self.drain
        if cfg_addr == SLICE_QUOTA:
            return self.quota
        if cfg_addr in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[cfg_addr]]
        if cfg_addr == SLICE_CONFIG:
            return ACTIVE_LISTS & 7
        return 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    # Traffic

    def walk(self, head, count):
        """Yield (template index, tag) for count receivers from head."""
        node = head
        for position in range(count):
            entry = self.nodes[node]
            if position % 2 == 0:
                yield get_field(entry, NODE_RX0_TEMPLATE), get_field(entry, NODE_RX0_TAG)
            else:
                yield get_field(entry, NODE_RX1_TEMPLATE), get_field(entry, NODE_RX1_TAG)
                node = get_field(entry, NODE_NEXT)

    def process(self, descriptor):
        index = index_of(descriptor.group)
        group_entry = self.groups[index]
        result = Result(descriptor, self.number, DISABLED)

        # Drop for a disabled group before the window
        if not get_field(group_entry, GROUP_ENABLE):
            self.count("disabled")
            return result

        verdict, new_window = check_window(self.windows[descriptor.slot], descriptor.sequence)
        result.verdict = verdict
        if verdict == REPLAYED:
            self.count("replayed")
            return result
        if verdict == STALE:
            self.count("stale")
            return result
        self.windows[descriptor.slot] = new_window
        self.count("accepted")

        # Replicate down the list
        count = get_field(group_entry, GROUP_COUNT)
        head = get_field(group_entry, GROUP_HEAD)
        for position, (template_index, tag) in enumerate(self.walk(head, count)):
            bits = build_copy(self.templates[template_index], descriptor.length,
                              descriptor.handle, tag, position == count - 1)
            result.copies.append(Copy(self.number, descriptor.group, template_index, tag, bits))
        self.count("copies", len(result.copies))
        return result


class Engine:
    def __init__(self):
        self.slices = [Slice(number) for number in range(SLICES)]
        self.ingress_count = 0
        self.egress_count = 0
        self.results = []

    def reset(self):
        for item in self.slices:
            item.reset()
        self.ingress_count = 0
        self.egress_count = 0

    @staticmethod
    def decode(reg_addr):
        """Return ('slice', number, cfg_addr), ('spine', reg_addr) or ('unmapped',)."""
        reg_addr &= 0xFFFF
        if (reg_addr >> 12) & 3 != 3:
            return ("slice", reg_addr >> 14, reg_addr & 0x3FFF)
        if reg_addr >> 12 == 0x3:
            return ("spine", reg_addr)
        return ("unmapped",)

    def write(self, reg_addr, data):
        place = self.decode(reg_addr)
        if place[0] == "slice":
            self.slices[place[1]].write(place[2], data)
        elif place[0] == "spine":
            if place[1] == SPINE_INGRESS_COUNT:
                self.ingress_count = data & WORD_MASK
            elif place[1] == SPINE_EGRESS_COUNT:
                self.egress_count = data & WORD_MASK

    def read(self, reg_addr):
        place = self.decode(reg_addr)
        if place[0] == "slice":
            return self.slices[place[1]].read(place[2])
        if place[0] == "spine":
            if place[1] == SPINE_INGRESS_COUNT:
                return self.ingress_count
            if place[1] == SPINE_EGRESS_COUNT:
                return self.egress_count
        return 0

    def accept(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.from_bits(descriptor)
        self.ingress_count = (self.ingress_count + 1) & WORD_MASK
        result = self.slices[slice_of(descriptor.group)].process(descriptor)
        self.egress_count = (self.egress_count + len(result.copies)) & WORD_MASK
        self.results.append(result)
        return result

    # Table writes through the register port, as software does them

    def write_entry(self, slice_number, base, words_per_entry, index, value):
        for word in range(words_per_entry):
            cfg_addr = base + index * words_per_entry + word
            self.write((slice_number << 14) | cfg_addr, (value >> (32 * word)) & WORD_MASK)

    def write_group(self, group, head, count, enable=True):
        self.write_entry(slice_of(group), GROUP_BASE, 1, index_of(group),
                         pack_group(head, count, enable))

    def write_window(self, slice_number, slot, high, bitmap):
        self.write_entry(slice_number, WINDOW_BASE, 4, slot, pack_window(high, bitmap))

    def write_node(self, slice_number, node, value):
        self.write_entry(slice_number, NODE_BASE, 2, node, value)

    def write_template(self, slice_number, index, value):
        self.write_entry(slice_number, TEMPLATE_BASE, 8, index, value)


# Order rules

class OrderError(Exception):
    pass


def check_trace(results, trace):
    """Check an egress trace against the model's results.

    results holds the model's Result list in acceptance order. trace holds
    (cycle, port, bits) for every copy transferred on either egress port.
    Copies transferred in one cycle may be taken in either port order.
    Returns the number of copies matched and raises OrderError on a fault.
    """
    pending = [list(result.copies) for result in results]
    cycles = {}
    for cycle, port, bits in trace:
        cycles.setdefault(cycle, []).append((port, bits))

    def take(bits, state):
        # Take the oldest descriptor whose next copy matches
        for number, copies in enumerate(state):
            if copies and copies[0].bits == bits:
                receiver = copies[0].receiver
                group = results[number].descriptor.group
                for earlier in range(number):
                    if results[earlier].descriptor.group != group:
                        continue
                    if any(copy.receiver == receiver for copy in state[earlier]):
                        raise OrderError(
                            f"copy for receiver {receiver} of descriptor {number} "
                            f"overtook descriptor {earlier} of group {group}")
                copies.pop(0)
                return
        for number, copies in enumerate(state):
            if any(copy.bits == bits for copy in copies):
                raise OrderError(f"copy {bits:064x} of descriptor {number} out of list order")
        raise OrderError(f"unexpected copy {bits:064x}")

    matched = 0
    for cycle in sorted(cycles):
        transfers = sorted(cycles[cycle])
        if len(transfers) > 2 or len({port for port, _ in transfers}) != len(transfers):
            raise OrderError(f"more than one copy on a port in cycle {cycle}")
        orders = [transfers] if len(transfers) == 1 else [transfers, transfers[::-1]]
        error = None
        for order in orders:
            state = [list(copies) for copies in pending]
            try:
                for _, bits in order:
                    take(bits, state)
            except OrderError as fault:
                error = error or fault
                continue
            pending = state
            error = None
            break
        if error:
            raise error
        matched += len(transfers)

    missing = sum(len(copies) for copies in pending)
    if missing:
        raise OrderError(f"{missing} copies missing from the trace")
    return matched


# Case files

def number(value):
    return int(str(value), 0)


def make_descriptor(item):
    return Descriptor(group=item["group"], slot=item["slot"], sequence=number(item["sequence"]),
                      handle=number(item.get("handle", 0)), length=item.get("length", 0))


def apply_step(engine, step):
    """Apply one table write, register write or descriptor, and return a Result or None."""
    if "template" in step:
        item = step["template"]
        header = ipv6_header(
            traffic_class=number(item.get("traffic_class", 0)),
            flow_label=number(item.get("flow_label", 0)),
            payload_length=number(item.get("payload_length", 0)),
            next_header=number(item.get("next_header", 50)),
            hop_limit=number(item.get("hop_limit", 64)),
            destination=number(item.get("destination", 0)),
        )
        engine.write_template(item["slice"], item["index"],
                              pack_template(header, number(item.get("next_hop", 0))))
    elif "node" in step:
        item = step["node"]
        engine.write_node(item["slice"], item["node"], pack_node(
            item["rx0"][0], number(item["rx0"][1]), item["rx1"][0], number(item["rx1"][1]),
            item["next"]))
    elif "window" in step:
        item = step["window"]
        engine.write_window(item["slice"], item["slot"], number(item["high"]), number(item["bitmap"]))
    elif "group" in step:
        item = step["group"]
        engine.write_group(item["group"], item["head"], item["count"], item.get("enable", True))
    elif "register" in step:
        address, data = step["register"]
        engine.write(number(address), number(data))
    elif "descriptor" in step:
        return engine.accept(make_descriptor(step["descriptor"]))
    else:
        raise ValueError(f"unknown step {step}")
    return None


def run_case(case):
    engine = Engine()
    results = []
    for step in case["steps"]:
        result = apply_step(engine, step)
        if result is not None:
            results.append(result)
    return engine, results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the copies that the engine must emit for a case.")
    parser.add_argument("case", help="case file (JSON)")
    arguments = parser.parse_args(argv)

    with open(arguments.case) as handle:
        case = json.load(handle)
    engine, results = run_case(case)

    for number, result in enumerate(results):
        descriptor = result.descriptor
        print(f"descriptor {number} group {descriptor.group} slice {result.slice_number} "
              f"slot {descriptor.slot} sequence {descriptor.sequence}: {result.verdict}, "
              f"{len(result.copies)} copies")
        for copy in result.copies:
            print(f"  {copy.bits:064x}")
    for item in engine.slices:
        counters = " ".join(f"{name} {value}" for name, value in item.counters.items())
        print(f"slice {item.number}: {counters}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
