# ------------------------------------------------------------------
# cases.py  writes the directed cases into tests/cases
# ------------------------------------------------------------------
#
# Usage: python3 -m model.cases [--check]
#
# Each case starts from a reset and the end of the walk that follows it.
# The testbench reads one operation a line, all numbers in hexadecimal:
#
#   case NAME                                 reset, then wait for the walk
#   U pc type target taken hit way            branch update
#   C value                                   configuration packet
#   W cycles                                  idle, fetch_ready low
#   Q mask                                    fetch_ready pattern for P lines
#   R id target action return keep            redirect
#   B id target action return keep            redirect and retire of the
#                                             oldest block at one edge
#   T id action return                        retire (with no block in
#                                             flight, only right after an
#                                             R or B line, and taken at the
#                                             edge after its redirect)
#   P id start end taken type next hit way    next prediction of the epoch
#   S count                                   predictions that depend on the
#                                             stack depth, checked by the
#                                             testbench model alone; the
#                                             oldest blocks retire meanwhile

import argparse
import pathlib
import sys

from model.btb_model import (
    ACTION_NONE, ACTION_POP, ACTION_PUSH, CALL, CONDITIONAL, CONFIG_BTB,
    CONFIG_STACK, CONFIG_WALK, EMPTY, JUMP, RETURN, TAIL_CALL, Btb, CaseError,
    action_of, return_address,
)

DRAIN_CYCLES = 0x40
DEPTH_FLOOR = 24
DEPTH_LIMIT = 40
WALK_CYCLES = 0x190
ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

BASE = 0x0A5_0000
FAR = BASE + (1 << 24)
PATTERN_ONE = 0x1555_5555_4000
PATTERN_TWO = 0x2AAA_AAAA_8000


def block(number, offset=0):
    return BASE + number * 8 + offset


def alias(number, copy, offset=0):
    """Same bank and set as block(number), with another tag."""
    return block(number, offset) + copy * 0x1000


# ------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------

class CaseWriter:
    def __init__(self, **readings):
        self.readings = readings
        self.lines = []
        self.model = None
        self.state = "clean"
        self.resolved = {}
        self.names = []

    def case(self, name):
        self.names.append(name)
        self.lines.append("case %s" % name)
        self.model = Btb(**self.readings)
        self.model.end_walk()
        self.state = "clean"
        self.resolved = {}

    def emit(self, *words):
        self.lines.append(" ".join([words[0]] + ["%x" % int(word) for word in words[1:]]))

    # requests
    def update(self, pc, kind, target, taken=True, hit=False, way=0):
        self.emit("U", pc, kind, target, taken, hit, way)
        self.model.update(pc, kind, target, taken, hit, way)
        self.state = "pending"

    def config(self, value):
        self.emit("C", value)
        self.model.config(value)
        self.state = "pending"

    def wait(self, cycles):
        self.emit("W", cycles)
        if cycles >= DRAIN_CYCLES and self.state == "pending":
            self.state = "drained"

    def end_walk(self):
        self.wait(WALK_CYCLES)
        self.model.end_walk()

    def pattern(self, mask):
        self.emit("Q", mask)

    def redirect(self, block_id, target, action=ACTION_NONE, value=0, keep=True, retire=False,
                 unseen=None):
        same = None
        if retire:
            oldest = self.model.in_flight[0]
            same = self.resolved.pop(oldest)
            self.emit("B", block_id, target, action, value, keep)
        else:
            self.emit("R", block_id, target, action, value, keep)
        if unseen is None:
            self.model.redirect(block_id, target, action, value, keep, retire=same)
        else:
            self.model.redirect(block_id, target, action, value, keep, retire=same, unseen=unseen)
        if keep and block_id in self.resolved:
            self.resolved[block_id] = (action, value)
        if self.state == "drained":
            self.state = "clean"

    def redirect_to(self, target):
        """Redirect that names the youngest block, or none, with no action."""
        named = self.model.in_flight[-1] if self.model.in_flight else 0
        action, value = self.resolved.get(named, (ACTION_NONE, 0))
        self.redirect(named, target, action, value)

    def retire(self):
        block_id = self.model.in_flight[0]
        action, value = self.resolved.pop(block_id)
        self.emit("T", block_id, action, value)
        self.model.retire(action, value)

    def retire_free(self, action, value):
        """Retire with no block in flight, before the first redirect or right
        after a redirect that leaves none. The testbench takes it at the edge
        after that redirect, before the first block of the epoch is given an
        ID, and the model applies it after the redirect's restore."""
        if self.model.in_flight:
            raise CaseError("retire_free with blocks in flight")
        if self.model.fetch_address is not None and self.lines[-1].split()[0] not in ("R", "B"):
            raise CaseError("retire_free after lookups started, other than right after a redirect")
        self.emit("T", 0, action, value)
        self.model.retire(action, value)

    def retire_older(self):
        """Retire all but the youngest block, which a later redirect can name."""
        while len(self.model.in_flight) > 1:
            self.retire()

    def expect(self, count=1, during_walk=False):
        taken = []
        for _ in range(count):
            if self.state != "clean" and not during_walk:
                raise CaseError("prediction checked before the updates have drained")
            prediction = self.model.predict()
            if prediction is None:
                raise CaseError("no prediction possible")
            action = action_of(prediction.kind) if prediction.taken else ACTION_NONE
            self.resolved[prediction.id] = (action, return_address(prediction.start, prediction.end))
            self.emit("P", *prediction.fields())
            taken.append(prediction)
        return taken

    def depth_dependent(self, count):
        """Ends a case with predictions whose outcome depends on RAS_DEPTH."""
        self.emit("S", count)
        self.model = None

    def text(self):
        header = ["# Generated by model/cases.py from the reference model; do not edit.",
                  "# Cases: %s" % " ".join(self.names)]
        return "\n".join(header + self.lines) + "\n"


# ------------------------------------------------------------------
# Cases of the update rule, configuration and fetch link
# ------------------------------------------------------------------

def conditional_counter(w):
    w.case("conditional_counter")
    w.update(block(2, 3), CONDITIONAL, block(9), taken=False)
    w.update(block(4, 3), CONDITIONAL, block(9))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    w.expect(2)
    for taken in (False, False, False, True, True, True, True, False, False, False, False, True):
        w.update(block(4, 3), CONDITIONAL, block(9), taken)
        w.wait(DRAIN_CYCLES)
        w.redirect_to(block(4))
        w.expect(2)
        w.retire_older()


def far_target_drop(w):
    w.case("far_target_drop")
    w.update(block(2, 1), JUMP, FAR + 0x80)
    w.update(block(3, 2), CALL, FAR + 0x100)
    w.update(block(5, 4), CONDITIONAL, FAR + 0x40)
    w.update(block(6, 5), RETURN, FAR + 0x20)
    w.update(block(7, 6), 6, block(20))
    w.update(block(8, 7), 7, block(20))
    w.update(block(10, 1), JUMP, block(40))
    w.update(block(11, 2), CONDITIONAL, block(41))
    w.update(block(11, 5), CALL, block(42))
    w.update(block(10, 1), 7, block(43))
    w.update(block(11, 2), 6, block(44), taken=False)
    w.update(block(11, 5), 7, block(45), hit=True, way=0)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    w.expect(9)
    w.retire_older()
    w.redirect_to(block(7))
    w.expect(2)
    w.retire_older()
    w.redirect_to(block(10))
    w.expect(2)
    w.retire_older()
    w.redirect_to(block(11))
    w.expect(1)
    w.redirect_to(block(11, 3))
    w.expect(1)


def update_hit_rule(w):
    w.case("update_hit_rule")
    w.update(block(6, 2), JUMP, block(30))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(6))
    first = w.expect(1)[0]
    w.expect(1)
    w.update(block(6, 5), JUMP, block(31), hit=True, way=first.way + 1)
    w.update(block(6, 2), JUMP, block(32), hit=True, way=first.way)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(6, 3))
    w.expect(1)
    w.redirect_to(block(6))
    w.expect(1)
    w.retire_older()
    for copy in range(1, 5):
        w.update(alias(6, copy, 1), JUMP, alias(6, copy) + 0x200)
    w.update(block(6, 2), JUMP, block(33), hit=True, way=first.way)
    w.update(alias(6, 2, 4), JUMP, block(34), hit=False)
    w.update(alias(6, 3, 4), JUMP, block(35), hit=True, way=3)
    w.wait(DRAIN_CYCLES)
    for copy in range(0, 5):
        w.redirect_to(alias(6, copy))
        w.expect(1)
        w.retire_older()
    w.redirect_to(alias(6, 2, 2))
    w.expect(1)
    w.redirect_to(alias(6, 3, 2))
    w.expect(1)


def slot_insert_remove(w):
    w.case("slot_insert_remove")
    target = {offset: block(50 + offset) for offset in range(8)}

    def probe(*starts):
        w.wait(DRAIN_CYCLES)
        for start in starts:
            w.redirect_to(block(12, start))
            w.expect(1)
        w.retire_older()

    w.update(block(12, 5), JUMP, target[5])
    probe(0, 5, 6)
    w.update(block(12, 2), CALL, target[2])
    probe(0, 3, 6)
    w.update(block(12, 7), JUMP, target[7])
    probe(0, 3, 6)
    w.update(block(12, 4), JUMP, target[4], taken=False)
    w.update(block(12, 2), EMPTY, 0, taken=False)
    probe(0, 3)
    w.update(block(12, 7), EMPTY, 0, taken=False)
    probe(0, 7)
    w.update(block(12, 3), CONDITIONAL, target[3])
    w.update(block(12, 1), JUMP, target[1])
    w.update(block(12, 3), CONDITIONAL, target[3])
    probe(0, 2, 3)
    w.update(block(12, 3), CONDITIONAL, target[3], taken=False)
    w.update(block(12, 3), CONDITIONAL, target[3], taken=False)
    probe(0, 2, 3)
    w.update(block(12, 1), JUMP, target[6])
    w.update(block(12, 3), JUMP, target[3], taken=False)
    probe(0, 2)


def slot_select_ways(w):
    """Every way of both banks, with a not-taken conditional in slot 0 and
    slot 1 first empty, then a jump, probed from offsets before, between
    and after the two slots."""
    w.case("slot_select_ways")
    for number in (18, 19):
        for copy in range(4):
            w.update(alias(number, copy, copy), CONDITIONAL, alias(number, copy) + 0x200)
            w.update(alias(number, copy, copy), CONDITIONAL, alias(number, copy) + 0x200, taken=False)
    w.wait(DRAIN_CYCLES)

    def probe(*starts):
        for number in (18, 19):
            for copy in range(4):
                for start in starts:
                    w.redirect_to(alias(number, copy, start(copy)))
                    w.expect(1)
                w.retire_older()

    probe(lambda copy: 0)
    for number in (18, 19):
        for copy in range(4):
            w.update(alias(number, copy, copy + 2), JUMP, alias(number, copy) + 0x280)
    w.wait(DRAIN_CYCLES)
    probe(lambda copy: 0, lambda copy: copy + 1, lambda copy: copy + 3)
    for number in (18, 19):
        for copy in range(4):
            w.update(alias(number, copy, copy), CONDITIONAL, alias(number, copy) + 0x200)
    w.wait(DRAIN_CYCLES)
    probe(lambda copy: 0, lambda copy: copy + 1)


def victim_choice(w):
    w.case("victim_choice")
    for copy in range(4):
        w.update(alias(14, copy, 3), JUMP, alias(14, copy) + 0x300)
    w.update(alias(14, 4, 3), JUMP, alias(14, 4) + 0x300)
    w.update(alias(14, 2, 3), JUMP, alias(14, 2) + 0x308)
    w.update(alias(14, 5, 3), JUMP, alias(14, 5) + 0x300)
    w.update(alias(14, 6, 3), CONDITIONAL, alias(14, 6) + 0x300, taken=False)
    w.update(alias(14, 7, 3), JUMP, alias(14, 7) + 0x300)
    w.update(alias(14, 3, 3), CALL, alias(14, 3) + 0x318)
    w.update(alias(14, 8, 3), JUMP, alias(14, 8) + 0x300)
    w.wait(DRAIN_CYCLES)
    for copy in range(9):
        w.redirect_to(alias(14, copy))
        w.expect(1)
        w.retire_older()


def victim_rotation(w):
    """A fixed pseudo-random run of allocations and slot updates over twelve
    blocks of one set, probed every few steps, so that the not-recently-used
    bits of every way are set and cleared in each way of the update rule."""
    w.case("victim_rotation")
    copies = 12
    state = 14
    for step in range(48):
        state = (state * 1103515245 + 12345) % (1 << 31)
        copy = (state >> 16) % copies
        offset = (state >> 8) % 4
        w.update(alias(14, copy, 3), JUMP, alias(14, copy) + 0x300 + 8 * offset)
        if step % 4 == 3:
            w.wait(DRAIN_CYCLES)
            for probe in range(copies):
                w.redirect_to(alias(14, probe))
                w.expect(1)
            w.retire_older()


def btb_enable(w):
    w.case("btb_enable")
    w.update(block(20, 4), JUMP, block(40))
    w.update(block(40, 1), CALL, block(60))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(20))
    w.expect(3)
    w.retire_older()
    w.config(CONFIG_STACK)
    w.update(block(41, 0), JUMP, block(70))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(20))
    w.expect(3)
    w.retire_older()
    w.config(CONFIG_STACK | CONFIG_BTB)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(20))
    w.expect(4)
    w.retire_older()
    w.redirect_to(block(41))
    w.expect(2)


def stack_enable(w):
    w.case("stack_enable")
    w.update(block(22, 1), CALL, block(80))
    w.update(block(80, 6), RETURN, block(90))
    w.update(block(90, 0), JUMP, block(22, 2))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(22))
    w.expect(3)
    w.retire_older()
    w.config(CONFIG_BTB)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(22))
    w.expect(5)
    w.retire_older()
    w.config(CONFIG_BTB | CONFIG_STACK)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(22))
    w.expect(3)


def stack_disabled_nonempty(w):
    """Returns and tail calls with the stack disabled while it holds an entry
    use their slot targets, and the entry is still there once it is enabled."""
    w.case("stack_disabled_nonempty")
    w.update(block(4, 1), CALL, block(30))
    w.update(block(30, 2), RETURN, block(50))
    w.update(block(30, 5), TAIL_CALL, block(52))
    w.update(block(56, 3), CALL, block(60))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(4))
    w.expect(1)
    w.retire()
    w.config(CONFIG_BTB)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(30))
    w.expect(2)
    w.redirect_to(block(30, 3))
    w.expect(2)
    w.redirect_to(block(56))
    w.expect(2)
    w.retire_older()
    w.config(CONFIG_BTB | CONFIG_STACK)
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(30))
    w.expect(2)
    w.redirect_to(block(30, 3))
    w.expect(2)


def invalidation_walk(w):
    w.case("invalidation_walk")
    w.update(block(24, 2), JUMP, block(44))
    w.update(block(44, 6), JUMP, block(24))
    w.update(block(255, 7), JUMP, block(24))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(24))
    w.expect(4)
    w.retire_older()
    w.config(CONFIG_BTB | CONFIG_STACK | CONFIG_WALK)
    w.update(block(255, 3), JUMP, block(44))
    w.wait(0x20)
    w.redirect_to(block(24))
    w.expect(3, during_walk=True)
    w.retire_older()
    w.end_walk()
    w.redirect_to(block(24))
    w.expect(3)
    w.retire_older()
    w.redirect_to(block(255))
    w.expect(2)


def fetch_ready_patterns(w):
    w.case("fetch_ready_patterns")
    loop = [block(30 + 2 * index) for index in range(6)]
    for index, start in enumerate(loop):
        w.update(start + (index % 8), JUMP, loop[(index + 1) % len(loop)])
    w.update(block(60, 5), CONDITIONAL, block(30))
    w.wait(DRAIN_CYCLES)
    for mask in (0xFF, 0x55, 0xEE, 0x33, 0xDB, 0x81, 0x0F):
        w.pattern(mask)
        w.redirect_to(loop[mask % len(loop)])
        w.expect(8)
        w.retire_older()
    w.pattern(0xFF)
    w.redirect_to(loop[0])
    w.expect(3)
    w.wait(0x14)
    w.expect(6)
    w.wait(0x14)
    w.redirect_to(block(60))
    w.expect(4)
    w.retire_older()


# ------------------------------------------------------------------
# Cases of the return stacks
# ------------------------------------------------------------------

def call_return(w):
    w.case("call_return")
    w.update(block(2, 2), CALL, block(16))
    w.update(block(16, 5), RETURN, block(99))
    w.update(block(2, 6), JUMP, block(4))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    w.expect(5)
    w.retire_older()


def tail_call_jump(w):
    w.case("tail_call_jump")
    w.update(block(2, 1), CALL, block(16))
    w.update(block(16, 3), JUMP, block(18))
    w.update(block(18, 6), RETURN, block(99))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    w.expect(5)


def call_through_link(w):
    w.case("call_through_link")
    w.update(block(2, 1), CALL, block(16))
    w.update(block(16, 2), TAIL_CALL, block(98))
    w.update(block(2, 4), RETURN, block(97))
    w.update(block(16, 5), RETURN, block(96))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    w.expect(6)


def overflow_underflow(w):
    w.case("overflow_underflow")
    calls = DEPTH_LIMIT + 1
    for level in range(calls):
        w.update(block(2 * level, 7), CALL, block(2 * level + 2))
        w.update(block(2 * level + 1, 0), RETURN, block(200))
    w.update(block(2 * calls, 0), RETURN, block(201))
    w.update(block(200, 2), JUMP, block(202))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(0))
    for _ in range(calls):
        w.expect(1)
        if len(w.model.in_flight) > 8:
            w.retire()
    w.depth_dependent(calls + 4)


def redirect_inside_callee(w):
    w.case("redirect_inside_callee")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(20, 4), RETURN, block(99))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    blocks = w.expect(4)
    w.redirect(blocks[2].id, block(20), ACTION_NONE, 0, keep=True)
    w.expect(3)
    w.retire_older()


def retire_redirect_same_edge(w):
    w.case("retire_redirect_same_edge")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 1), JUMP, block(18))
    w.update(block(18, 0), RETURN, block(99))
    w.update(block(3, 0), RETURN, block(97))
    w.update(block(40, 2), RETURN, block(98))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    blocks = w.expect(2)
    w.redirect(blocks[0].id, block(16), ACTION_PUSH, return_address(block(2), 3), retire=True)
    w.expect(5)
    w.retire_older()
    w.redirect_to(block(2))
    blocks = w.expect(3)
    w.redirect(blocks[1].id, block(40), ACTION_NONE, 0, retire=True)
    w.expect(2)


def redirect_exception(w):
    w.case("redirect_exception")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 2), CALL, block(30))
    w.update(block(30, 5), RETURN, block(99))
    w.update(block(50, 1), RETURN, block(98))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    blocks = w.expect(3)
    w.redirect(blocks[1].id, block(50), ACTION_PUSH, return_address(block(16), 2), keep=False)
    w.expect(3)
    w.retire_older()


def full_restore_oldest(w):
    w.case("full_restore_oldest")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 2), CALL, block(30))
    w.update(block(40, 6), RETURN, block(99))
    w.update(block(42, 1), RETURN, block(98))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(2))
    blocks = w.expect(3)
    w.redirect(blocks[0].id, block(40), ACTION_POP, 0)
    w.expect(2)
    w.retire_older()
    w.redirect_to(block(2))
    w.expect(4)


def checkpoint_every_id(w):
    w.case("checkpoint_every_id")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 2), CALL, block(30))
    w.update(block(16, 5), RETURN, block(97))
    w.update(block(30, 1), CALL, block(44))
    w.update(block(60, 0), RETURN, block(98))
    w.wait(DRAIN_CYCLES)
    named = set()
    for iteration in range(40):
        w.redirect_to(block(2))
        blocks = w.expect(4 + iteration % 5)
        named.add(blocks[1].id)
        w.redirect(blocks[1].id, block(60), ACTION_PUSH, return_address(block(16), 2))
        w.expect(3)
        w.retire_older()
    if len(named) != 32:
        raise CaseError("checkpoint_every_id names %d of 32 IDs" % len(named))


def redirect_back_to_back(w):
    """A second redirect three cycles after the first, while the first one's
    second lookup is in the last stage. That lookup is discarded, so its
    call, return or tail call must not touch the entry that becomes the top
    when the second redirect restores the checkpoint of a return."""
    w.case("redirect_back_to_back")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 2), CALL, block(30))
    w.update(block(30, 1), RETURN, block(99))
    w.update(block(60, 0), RETURN, block(98))
    w.update(block(41, 1), CALL, block(50))
    w.update(block(43, 1), RETURN, block(51))
    w.update(block(45, 1), TAIL_CALL, block(52))
    w.wait(DRAIN_CYCLES)
    for start in (40, 42, 44):
        for keep in (True, False):
            w.redirect_to(block(2))
            blocks = w.expect(4)
            w.redirect(blocks[3].id, block(start), ACTION_NONE, 0, keep=False)
            # Only the first lookup of the previous epoch, which has no
            # branch, can have left the pipeline three cycles later.
            w.redirect(blocks[2].id, block(60), ACTION_NONE, 0, keep, unseen=1)
            w.expect(3)
            w.retire_older()


def checkpoint_named_twice(w):
    """A block kept by one redirect is named again by a second one, whose
    restore must still use the pointer saved when the block was predicted."""
    w.case("checkpoint_named_twice")
    w.update(block(2, 3), CALL, block(16))
    w.update(block(16, 2), CALL, block(30))
    w.update(block(16, 5), RETURN, block(97))
    w.update(block(30, 1), CALL, block(44))
    w.update(block(60, 0), RETURN, block(98))
    w.update(block(70, 0), CALL, block(80))
    w.update(block(80, 4), CALL, block(90))
    w.wait(DRAIN_CYCLES)
    named = set()
    for iteration in range(36):
        w.redirect_to(block(2))
        blocks = w.expect(4 + iteration % 5)
        kept = blocks[1]
        named.add(kept.id)
        value = return_address(block(16), 2)
        w.redirect(kept.id, block(70), ACTION_PUSH, value)
        w.expect(2 + iteration % 3)
        w.redirect(kept.id, block(60), ACTION_PUSH, value)
        w.expect(3)
        w.retire_older()
    if len(named) != 32:
        raise CaseError("checkpoint_named_twice names %d of 32 IDs" % len(named))


def retire_stack_bits(w, name, swap):
    """Fills the retire-side stack before the first redirect with words of
    alternating bit patterns, then pops them all through a full restore."""
    w.case(name)
    patterns = (PATTERN_ONE, PATTERN_TWO)
    values = [patterns[(index + swap) % 2] + index * 8 for index in range(DEPTH_LIMIT)]
    for value in values:
        w.update(value + 1, RETURN, value + 0x400)
    w.update(block(2, 0), RETURN, block(99))
    w.wait(DRAIN_CYCLES)
    for value in values:
        w.retire_free(ACTION_PUSH, value)
    w.redirect_to(block(2))
    w.expect(DEPTH_FLOOR)
    w.depth_dependent(DEPTH_LIMIT - DEPTH_FLOOR + 4)


def full_restore_every_entry(w):
    """The retire-side stack grows by one call per step, 1 to 41 entries, and
    a full restore after each step is followed by a return, which must
    predict the restored top. The top is thus read back from every entry
    position of the ring. The calls stand eight blocks apart, so the blocks
    fetched behind a discarded return reach no call."""
    w.case("full_restore_every_entry")
    steps = DEPTH_LIMIT + 1
    ret = block(500)
    for step in range(steps):
        w.update(block(8 * step + 1, 3), CALL, block(8 * step + 4))
    w.update(ret, RETURN, block(502))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(1))
    for step in range(steps):
        if step > 0:
            discarded = w.model.in_flight[-1]
            w.redirect(discarded, block(8 * step + 1), ACTION_NONE, 0, keep=False)
        w.expect(2)
        w.retire_older()
        w.redirect_to(ret)
        w.expect(1)


def retire_after_full_restore(w):
    """Each step pushes one entry on the retire side with a retire taken at
    the edge after a redirect that leaves no block in flight, and then
    replaces that entry by the retire of a tail call taken at the edge after
    the next such redirect. Both retires come after the full restore of
    their redirect, so the return that follows must predict the entry
    before the tail call replaced it. Over 1 to 41 entries, the replaced
    entry takes every position of the ring."""
    w.case("retire_after_full_restore")
    steps = DEPTH_LIMIT + 1
    ret = block(500)
    w.update(ret, RETURN, block(502))
    w.wait(DRAIN_CYCLES)
    for step in range(steps):
        for kind, value in ((CALL, PATTERN_ONE + step * 8), (TAIL_CALL, PATTERN_TWO + step * 8)):
            if w.model.in_flight:
                w.redirect(w.model.in_flight[0], ret, keep=False)
            else:
                w.redirect_to(ret)
            w.retire_free(action_of(kind), value)
            w.expect(1)


def return_empty_stack(w):
    w.case("return_empty_stack")
    w.update(block(8, 4), RETURN, block(26))
    w.update(block(26, 0), TAIL_CALL, block(8, 6))
    w.wait(DRAIN_CYCLES)
    w.redirect_to(block(8))
    w.expect(4)


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

GROUPS = {
    "directed": [conditional_counter, far_target_drop, update_hit_rule, slot_insert_remove,
                 slot_select_ways, victim_choice, victim_rotation, btb_enable, stack_enable, stack_disabled_nonempty,
                 invalidation_walk,
                 fetch_ready_patterns],
    "stack": [call_return, tail_call_jump, call_through_link, overflow_underflow,
              redirect_inside_callee, retire_redirect_same_edge, redirect_exception,
              full_restore_oldest, full_restore_every_entry, return_empty_stack, checkpoint_every_id,
              checkpoint_named_twice, redirect_back_to_back, retire_after_full_restore,
              lambda w: retire_stack_bits(w, "retire_stack_bits", 0),
              lambda w: retire_stack_bits(w, "retire_stack_bits_swapped", 1)],
}


READINGS = [dict(insert_counter=counter, touch_unchanged=touch, depth=depth)
            for counter in (2, 3) for touch in (False, True) for depth in (24, 32, 40)]


def generate():
    """Write every group under each open reading; the texts must agree."""
    texts = {}
    for group, cases in GROUPS.items():
        variants = set()
        for reading in READINGS:
            writer = CaseWriter(**reading)
            for case in cases:
                case(writer)
            variants.add(writer.text())
        if len(variants) != 1:
            raise CaseError("group %s depends on a reading the rule leaves open or on RAS_DEPTH" % group)
        texts[CASE_DIR / ("%s.txt" % group)] = variants.pop()
    return texts


def main():
    parser = argparse.ArgumentParser(description="Write or check the directed cases.")
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed case file differs from the model")
    arguments = parser.parse_args()
    stale = []
    for path, text in generate().items():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
            print("wrote %s (%d lines)" % (path.relative_to(ROOT), text.count("\n")))
    if stale:
        print("stale case files: %s" % " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
