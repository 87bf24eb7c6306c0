# ------------------------------------------------------------------
# btb_model.py  transaction-level reference model of btb
# ------------------------------------------------------------------

import copy
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------

WORD_BITS = 46
WORD_MASK = (1 << WORD_BITS) - 1
TARGET_MASK = (1 << 24) - 1
BANKS = 2
SETS = 256
WAYS = 4
RAS_DEPTH = 32
ID_COUNT = 32
QUEUE_DEPTH = 4

EMPTY = 0
CONDITIONAL = 1
JUMP = 2
CALL = 3
RETURN = 4
TAIL_CALL = 5

ACTION_NONE = 0
ACTION_PUSH = 1
ACTION_POP = 2
ACTION_POP_PUSH = 3

CONFIG_BTB = 1
CONFIG_STACK = 2
CONFIG_WALK = 4

KIND_ACTION = {CALL: ACTION_PUSH, RETURN: ACTION_POP, TAIL_CALL: ACTION_POP_PUSH}


class CaseError(Exception):
    pass


# ------------------------------------------------------------------
# Address fields
# ------------------------------------------------------------------

def bank_of(address):
    return (address >> 3) & 1


def set_of(address):
    return (address >> 4) & 0xFF


def tag_of(address):
    fold = ((address >> 38) & 0xF) ^ ((address >> 42) & 0xF)
    return (fold << 26) | ((address >> 12) & ((1 << 26) - 1))


def region_of(address):
    return address >> 24


def sequential_of(address):
    return (((address >> 3) + 1) << 3) & WORD_MASK


def return_address(start, end):
    return (((start >> 3) << 3 | end) + 1) & WORD_MASK


def action_of(kind):
    return KIND_ACTION.get(kind, ACTION_NONE)


# ------------------------------------------------------------------
# Tag and slot rows
# ------------------------------------------------------------------

@dataclass
class Slot:
    offset: int = 0
    kind: int = EMPTY
    target: int = 0
    counter: int = 0

    def used(self):
        return CONDITIONAL <= self.kind <= TAIL_CALL

    def word(self):
        return (self.offset << 29) | (self.kind << 26) | (self.target << 2) | self.counter


@dataclass
class Way:
    valid: bool = False
    nru: bool = False
    tag: int = 0
    slots: list = field(default_factory=lambda: [Slot(), Slot()])

    def tag_word(self):
        return (int(self.valid) << 31) | (int(self.nru) << 30) | self.tag

    def slot_word(self):
        return (self.slots[1].word() << 32) | self.slots[0].word()


@dataclass
class Prediction:
    start: int
    end: int
    taken: bool
    kind: int
    next: int
    hit: bool
    way: int
    id: int = 0
    epoch: int = 0

    def fields(self):
        return (self.id, self.start, self.end, int(self.taken), self.kind,
                self.next, int(self.hit), self.way)


# ------------------------------------------------------------------
# Branch table
# ------------------------------------------------------------------

class BranchTable:
    """The ways of both banks.

    insert_counter and touch_unchanged select between readings that the
    update rule leaves open: the counter of a conditional inserted into a
    way that already holds the block, and whether a not-taken update that
    finds the way but no slot marks the way as used.
    """

    def __init__(self, insert_counter=2, touch_unchanged=False):
        self.insert_counter = insert_counter
        self.touch_unchanged = touch_unchanged
        self.rows = [[[Way() for _ in range(WAYS)] for _ in range(SETS)]
                     for _ in range(BANKS)]

    def row(self, address):
        return self.rows[bank_of(address)][set_of(address)]

    def find(self, address):
        tag = tag_of(address)
        for index, way in enumerate(self.row(address)):
            if way.valid and way.tag == tag:
                return index
        return None

    def walk(self):
        for bank in self.rows:
            for row in bank:
                for way in row:
                    way.valid = False
                    way.nru = False
                    way.tag = 0

    def predict(self, start, enabled=True, walking=False, stack_top=None):
        offset = start & 7
        sequential = sequential_of(start)
        hit_way = None if (not enabled or walking) else self.find(start)
        if hit_way is None:
            return Prediction(start, 7, False, EMPTY, sequential, False, 0)
        for slot in self.row(start)[hit_way].slots:
            if not slot.used() or slot.offset < offset:
                continue
            if slot.kind == CONDITIONAL and slot.counter < 2:
                continue
            if slot.kind in (RETURN, TAIL_CALL) and stack_top is not None:
                target = stack_top
            else:
                target = (start & ~TARGET_MASK & WORD_MASK) | slot.target
            return Prediction(start, slot.offset, True, slot.kind, target, True, hit_way)
        return Prediction(start, 7, False, EMPTY, sequential, True, hit_way)

    def touch(self, row, written):
        row[written].nru = False
        if not any(way.valid and way.nru for way in row):
            for index, way in enumerate(row):
                if index != written:
                    way.nru = True

    def victim(self, row):
        for index, way in enumerate(row):
            if not way.valid:
                return index
        for index, way in enumerate(row):
            if way.nru:
                return index
        return 0

    def update(self, pc, kind, target, taken, hit, way):
        """Apply one branch update and return a short label of what it did."""
        if kind > TAIL_CALL:
            return "dropped reserved"
        if kind in (CONDITIONAL, JUMP, CALL) and region_of(target) != region_of(pc):
            return "dropped far"
        row = self.row(pc)
        offset = pc & 7
        tag = tag_of(pc)
        if hit:
            if not (row[way].valid and row[way].tag == tag):
                return "dropped replaced"
            found = way
        else:
            found = self.find(pc)

        if found is not None:
            slots = row[found].slots
            match = [index for index, slot in enumerate(slots)
                     if slot.used() and slot.offset == offset]
            if match:
                slot = slots[match[0]]
                if kind == EMPTY:
                    if match[0] == 0:
                        slots[0] = slots[1]
                    slots[1] = Slot()
                    self.touch(row, found)
                    return "slot removed"
                slot.kind = kind
                if taken:
                    slot.target = target & TARGET_MASK
                if kind == CONDITIONAL:
                    slot.counter = min(slot.counter + 1, 3) if taken else max(slot.counter - 1, 0)
                else:
                    slot.counter = 3
                self.touch(row, found)
                return "slot updated"
            if not taken or kind == EMPTY:
                if self.touch_unchanged:
                    self.touch(row, found)
                return "not inserted"
            counter = self.insert_counter if kind == CONDITIONAL else 3
            new = Slot(offset, kind, target & TARGET_MASK, counter)
            if slots[0].used():
                pair = sorted([slots[0], new], key=lambda slot: slot.offset)
            else:
                pair = [new, Slot()]
            row[found].slots = pair
            self.touch(row, found)
            return "slot inserted"

        if not taken or kind == EMPTY:
            return "no way"
        chosen = self.victim(row)
        counter = 2 if kind == CONDITIONAL else 3
        row[chosen] = Way(True, False, tag, [Slot(offset, kind, target & TARGET_MASK, counter), Slot()])
        self.touch(row, chosen)
        return "victim %d" % chosen


# ------------------------------------------------------------------
# Return stack
# ------------------------------------------------------------------

class ReturnStack:
    def __init__(self, depth=RAS_DEPTH):
        self.depth = depth
        self.entries = [0] * depth
        self.pointer = 0
        self.occupancy = 0

    def push(self, value):
        self.entries[self.pointer] = value & WORD_MASK
        self.pointer = (self.pointer + 1) % self.depth
        self.occupancy = min(self.occupancy + 1, self.depth)

    def pop(self):
        if self.occupancy > 0:
            self.pointer = (self.pointer - 1) % self.depth
            self.occupancy -= 1

    def top(self):
        if self.occupancy == 0:
            return None
        return self.entries[(self.pointer - 1) % self.depth]

    def apply(self, action, value):
        if action in (ACTION_POP, ACTION_POP_PUSH):
            self.pop()
        if action in (ACTION_PUSH, ACTION_POP_PUSH):
            self.push(value)

    def live_positions(self):
        return {(self.pointer - 1 - index) % self.depth for index in range(self.occupancy)}

    def copy(self):
        return copy.deepcopy(self)


# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------

class Btb:
    """The block as seen at its ports, one transfer at a time."""

    def __init__(self, depth=RAS_DEPTH, insert_counter=2, touch_unchanged=False):
        self.depth = depth
        self.table = BranchTable(insert_counter, touch_unchanged)
        self.reset()

    def reset(self):
        self.btb_enable = True
        self.stack_enable = True
        self.walking = True
        self.table.walk()
        self.speculative = ReturnStack(self.depth)
        self.retired = ReturnStack(self.depth)
        self.checkpoints = [None] * ID_COUNT
        self.in_flight = []
        self.next_id = 0
        self.epoch = 0
        self.fetch_address = None

    def end_walk(self):
        self.walking = False

    # configuration and updates
    def config(self, value):
        self.btb_enable = bool(value & CONFIG_BTB)
        self.stack_enable = bool(value & CONFIG_STACK)
        if value & CONFIG_WALK:
            self.table.walk()
            self.walking = True

    def update(self, pc, kind, target, taken=True, hit=False, way=0):
        return self.table.update(pc, kind, target, taken, hit, way)

    # lookups
    def can_predict(self):
        return self.fetch_address is not None and len(self.in_flight) < ID_COUNT

    def predict(self):
        if not self.can_predict():
            return None
        top = self.speculative.top() if self.stack_enable else None
        prediction = self.table.predict(self.fetch_address, self.btb_enable, self.walking, top)
        prediction.id = self.next_id
        prediction.epoch = self.epoch
        self.checkpoints[prediction.id] = (self.speculative.pointer, self.speculative.occupancy)
        if self.stack_enable and prediction.taken:
            self.speculative.apply(action_of(prediction.kind),
                                   return_address(prediction.start, prediction.end))
        self.in_flight.append(prediction.id)
        self.next_id = (prediction.id + 1) % ID_COUNT
        self.fetch_address = prediction.next
        return prediction

    def lookahead(self, count):
        """Stack positions that up to count further predictions may write."""
        stack = self.speculative.copy()
        address = self.fetch_address
        written = set()
        if address is None:
            return written
        for _ in range(count):
            top = stack.top() if self.stack_enable else None
            prediction = self.table.predict(address, self.btb_enable, self.walking, top)
            action = action_of(prediction.kind) if prediction.taken and self.stack_enable else ACTION_NONE
            if action in (ACTION_POP, ACTION_POP_PUSH):
                stack.pop()
            if action in (ACTION_PUSH, ACTION_POP_PUSH):
                written.add(stack.pointer)
                stack.push(return_address(prediction.start, prediction.end))
            address = prediction.next
        return written

    # retire and redirect
    def retire(self, action, value):
        block = self.in_flight.pop(0) if self.in_flight else None
        self.retired.apply(action, value)
        return block

    def redirect(self, block, target, action, value, keep, retire=None, unseen=QUEUE_DEPTH + 2):
        """Apply a redirect; retire is (action, value) of a retire at the same edge."""
        written = self.lookahead(unseen)
        named_before = block in self.in_flight
        if self.in_flight and not named_before:
            raise CaseError("redirect names block %d, which is not in flight" % block)
        position = self.in_flight.index(block) if named_before else 0
        retired_block = None
        if retire is not None:
            retired_block = self.retire(*retire)
            if named_before:
                position -= 1
        if position > 0:
            pointer, occupancy = self.checkpoints[block]
            self.speculative.pointer = pointer
            self.speculative.occupancy = occupancy
            if written & self.speculative.live_positions():
                raise CaseError("wrong-path pushes may overwrite a live stack entry")
            full = False
        else:
            self.speculative = self.retired.copy()
            full = True
        if keep and retired_block != block:
            self.speculative.apply(action, value)
        if named_before:
            self.in_flight = self.in_flight[:max(position + 1, 0)] if keep else self.in_flight[:position]
            self.next_id = (block + 1) % ID_COUNT if keep else block
        self.epoch ^= 1
        self.fetch_address = target & WORD_MASK
        return full
