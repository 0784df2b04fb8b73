"""Transaction-level reference model of armavir_rte.

The model takes ingress packets and child acks in order and produces what the
block must emit: lane descriptors per lane, configuration responses in packet
order, and the retirement of every segment (one record per segment, because
the grouping of segments into cumulative acks depends on timing). Segments
wait in stream order on the context and child windows, as in the block. The
window timeout is not modelled, because it depends on cycle counts.
"""

from dataclasses import dataclass, field

CONTEXTS = 64
CHILDREN = 8
LANES = 4
BANKS = 8
TIMEOUT_RESET = 4096

OP_SEGMENT = 0x0
OP_STAGE = 0x1
OP_CTX_WRITE = 0x2
OP_CTX_READ = 0x3
OP_ENABLE = 0x4
OP_DISABLE = 0x5
OP_FLUSH = 0x6
OP_STATUS_READ = 0x7
OP_SET_TIMEOUT = 0x8

MASK16 = 0xFFFF


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# packet and ack builders
def packet(opcode, ctx, low=0):
    return (opcode << 124) | (ctx << 118) | low


def segment_packet(ctx, tag, payload):
    return packet(OP_SEGMENT, ctx, (tag << 64) | payload)


def stage_packet(ctx, pair, high, low):
    return packet(OP_STAGE, ctx, (pair << 96) | (high << 32) | low)


def ctx_write_packet(ctx, parent):
    return packet(OP_CTX_WRITE, ctx, parent & 0xFFFFFFF)


def read_packet(opcode, ctx, item):
    return packet(opcode, ctx, item << 96)


def enable_packet(ctx, load=False, first=0):
    return packet(OP_ENABLE, ctx, (int(load) << 16) | (first & MASK16))


def timeout_packet(cycles):
    return packet(OP_SET_TIMEOUT, 0, cycles & MASK16)


def ack_word(ctx, seq, child):
    return (ctx << 58) | ((seq & MASK16) << 42) | (child << 39)


def child_entry(window, route):
    return (1 << 31) | ((window - 1) << 27) | (route & 0x7FFFFFF)


def response_word(opcode, ctx, item, data):
    return (0b10 << 62) | (opcode << 58) | (ctx << 52) | (item << 48) | (data & 0xFFFFFFFF)


def retire_word(ctx, seq, aborted, tag):
    """One retired segment, laid out as a cumulative ack of length one."""
    return (0b01 << 62) | (int(aborted) << 61) | (ctx << 53) | ((seq & MASK16) << 37) | tag


def lane_word(route, parent, ctx, seq, slot, child_seq, payload):
    return ((route << 101) | (parent << 73) | (ctx << 67) | ((seq & MASK16) << 51) | (slot << 48)
            | ((child_seq & MASK16) << 32) | payload)


@dataclass
class Slot:
    seq: int
    tag: int
    done: bool = False
    aborted: bool = False
    armed: bool = False


@dataclass
class Context:
    enabled: bool = False
    next: int = 0
    oldest: int = 0
    row: list = field(default_factory=lambda: [0] * CHILDREN)
    parent: int = 0
    child_valid: list = field(default_factory=lambda: [False] * CHILDREN)
    child_seq: list = field(default_factory=lambda: [0] * CHILDREN)
    slots: dict = field(default_factory=dict)


class RteModel:
    def __init__(self, inflight=16):
        if inflight not in (8, 16):
            raise ValueError("INFLIGHT is 8 or 16")
        self.inflight = inflight
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.staging = [0] * CHILDREN
        self.timeout = TIMEOUT_RESET
        self.ack_errors = 0
        self.timeouts = 0
        self.config_errors = 0
        self.count_words = {}
        self.queue = []
        self.lanes = [[] for _ in range(LANES)]
        self.responses = []
        self.retired = []

    # mapping of a segment to its count word
    def bank(self, ctx, seq):
        return (seq + ctx) % BANKS

    def word(self, ctx, seq):
        if self.inflight == 16:
            return (ctx << 1) | ((seq >> 3) & 1)
        return ctx

    def window(self, entry):
        return min(field_of(entry, 30, 27) + 1, self.inflight)

    # inputs
    def ingress(self, word):
        self.queue.append(word)
        self.settle()

    def ack(self, word):
        ctx = field_of(word, 63, 58)
        seq = field_of(word, 57, 42)
        child = field_of(word, 41, 39)
        key = (self.bank(ctx, seq), self.word(ctx, seq))
        state = self.count_words.get(key)
        if state is None or state["seq"] != seq or not (state["outstanding"] >> child) & 1:
            self.ack_errors += 1
        else:
            # a match on the word of a flushed or retired segment still
            # updates the stale word, and counts as an error
            state["outstanding"] &= ~(1 << child)
            state["remaining"] -= 1
            slot = self.live_slot(ctx, seq)
            if slot is None:
                self.ack_errors += 1
            elif state["outstanding"] == 0:
                slot.done = True
        self.settle()

    def live_slot(self, ctx, seq):
        slot = self.contexts[ctx].slots.get(seq % self.inflight)
        if slot is None or not slot.armed or slot.seq != seq or slot.done:
            return None
        return slot

    # in-order ingress, then retire, until nothing moves
    def settle(self):
        while True:
            moved = self.retire()
            if self.queue and self.step(self.queue[0]):
                self.queue.pop(0)
                moved = True
            if not moved:
                return

    def retire(self):
        moved = False
        for ctx, context in enumerate(self.contexts):
            while True:
                slot = context.slots.get(context.oldest % self.inflight)
                if slot is None or slot.seq != context.oldest or not slot.done:
                    break
                self.retired.append(retire_word(ctx, slot.seq, slot.aborted, slot.tag))
                del context.slots[context.oldest % self.inflight]
                context.oldest = (context.oldest + 1) & MASK16
                moved = True
        return moved

    def step(self, word):
        """Carry out one packet; False when it must wait on a window."""
        opcode = field_of(word, 127, 124)
        ctx = field_of(word, 123, 118)
        item = field_of(word, 99, 96)
        context = self.contexts[ctx]
        if opcode == OP_SEGMENT:
            return self.segment(ctx, field_of(word, 95, 64), field_of(word, 31, 0))
        if opcode == OP_STAGE:
            pair = field_of(word, 97, 96)
            self.staging[2 * pair] = field_of(word, 31, 0)
            self.staging[2 * pair + 1] = field_of(word, 63, 32)
        elif opcode == OP_CTX_WRITE:
            context.row = list(self.staging)
            context.parent = field_of(word, 27, 0)
            context.child_valid = [False] * CHILDREN
        elif opcode == OP_CTX_READ:
            if item > 8:
                self.config_errors += 1
                data = 0
            else:
                data = context.parent if item == 8 else context.row[item]
            self.responses.append(response_word(opcode, ctx, item, data))
        elif opcode == OP_ENABLE:
            if field_of(word, 16, 16):
                if context.next != context.oldest:
                    self.config_errors += 1
                    return True
                context.next = context.oldest = field_of(word, 15, 0)
            context.enabled = True
        elif opcode == OP_DISABLE:
            context.enabled = False
        elif opcode == OP_FLUSH:
            if context.enabled:
                self.config_errors += 1
            else:
                for slot in context.slots.values():
                    if slot.armed and not slot.done:
                        slot.done = True
                        slot.aborted = True
        elif opcode == OP_STATUS_READ:
            if item > 5:
                self.config_errors += 1
                data = 0
            else:
                data = self.status(context, item)
            self.responses.append(response_word(opcode, ctx, item, data))
        elif opcode == OP_SET_TIMEOUT:
            self.timeout = field_of(word, 15, 0)
        else:
            self.config_errors += 1
        return True

    def status(self, context, item):
        in_flight = (context.next - context.oldest) & MASK16
        values = [
            (int(context.enabled) << 31) | (in_flight << 16) | context.next,
            context.oldest,
            min(self.ack_errors, MASK16),
            min(self.timeouts, MASK16),
            min(self.config_errors, MASK16),
            self.timeout,
        ]
        return values[item]

    def segment(self, ctx, tag, payload):
        context = self.contexts[ctx]
        seq = context.next
        if (seq - context.oldest) & MASK16 >= self.inflight:
            return False
        children = [k for k in range(CHILDREN) if context.enabled and field_of(context.row[k], 31, 31)]
        for k in children:
            if (seq - context.oldest) & MASK16 >= self.window(context.row[k]):
                return False
        context.next = (seq + 1) & MASK16

        # lanes in slot order, four at a time
        for rank, k in enumerate(children):
            child_seq = context.child_seq[k] if context.child_valid[k] else 0
            context.child_valid[k] = True
            context.child_seq[k] = (child_seq + 1) & MASK16
            route = field_of(context.row[k], 26, 0)
            self.lanes[rank % LANES].append(lane_word(route, context.parent, ctx, seq, k, child_seq, payload))

        # issue write; a segment with nothing to wait for is done when it lands
        outstanding = sum(1 << k for k in children)
        self.count_words[(self.bank(ctx, seq), self.word(ctx, seq))] = {
            "seq": seq, "outstanding": outstanding, "remaining": len(children), "tag": tag}
        slot = Slot(seq=seq, tag=tag, armed=True)
        if not context.enabled:
            slot.done = True
            slot.aborted = True
        elif not children:
            slot.done = True
        context.slots[seq % self.inflight] = slot
        return True


def run(stimulus, inflight=16):
    """Apply a stimulus list of ("in", word), ("ack", port, word) and ("wait", cycles) steps."""
    model = RteModel(inflight)
    for step in stimulus:
        if step[0] == "in":
            model.ingress(step[1])
        elif step[0] == "ack":
            model.ack(step[2])
        elif step[0] == "wait":
            model.settle()
        else:
            raise ValueError(f"unknown step {step[0]}")
    return model
