# ------------------------------------------------------------------
# selftest.py  checks of the reference model and case files
# ------------------------------------------------------------------
#
# Usage: python3 -m model.selftest

import sys
import unittest

from model import cases
from model.btb_model import (
    ACTION_NONE, ACTION_POP, ACTION_POP_PUSH, ACTION_PUSH, CALL, CONDITIONAL,
    CONFIG_BTB, CONFIG_STACK, CONFIG_WALK, EMPTY, JUMP, RETURN, TAIL_CALL,
    BranchTable, Btb, ReturnStack, bank_of, return_address, set_of, tag_of,
)

BASE = 0x0A5_0000


def block(number, offset=0):
    return BASE + number * 8 + offset


# ------------------------------------------------------------------
# Address fields and slot words
# ------------------------------------------------------------------

class AddressTest(unittest.TestCase):
    def test_fields(self):
        address = (0b1010 << 42) | (0b0110 << 38) | (0x155 << 12) | 0x9A
        self.assertEqual(bank_of(0x18), 1)
        self.assertEqual(set_of(0x18), 1)
        self.assertEqual(set_of(0xFF0), 0xFF)
        self.assertEqual(tag_of(0x1000), 1)
        self.assertEqual(tag_of(1 << 42), 1 << 26)
        self.assertEqual(tag_of((1 << 42) | (1 << 38)), 0)
        self.assertEqual(tag_of(address), (0b1100 << 26) | 0x155)

    def test_return_address(self):
        self.assertEqual(return_address(block(2, 5), 3), block(2, 4))
        self.assertEqual(return_address(block(2), 7), block(3))

    def test_words(self):
        table = BranchTable()
        table.update(block(4, 6), CALL, 0x123456, True, False, 0)
        way = table.row(block(4))[0]
        self.assertEqual(way.tag_word(), 0x8000_0000 | tag_of(block(4)))
        self.assertEqual(way.slot_word(), (6 << 29) | (CALL << 26) | (0x123456 << 2) | 3)


# ------------------------------------------------------------------
# Update rule
# ------------------------------------------------------------------

class UpdateTest(unittest.TestCase):
    def setUp(self):
        self.table = BranchTable()

    def offsets(self, address, way=0):
        return [(slot.offset, slot.kind) for slot in self.table.row(address)[way].slots if slot.used()]

    def test_far_and_reserved(self):
        far = BASE + (1 << 24)
        self.assertEqual(self.table.update(block(1, 2), JUMP, far, True, False, 0), "dropped far")
        self.assertEqual(self.table.update(block(1, 2), CONDITIONAL, far, False, False, 0), "dropped far")
        self.assertEqual(self.table.update(block(1, 2), 6, block(3), True, False, 0), "dropped reserved")
        self.assertEqual(self.table.update(block(1, 2), RETURN, far, True, False, 0), "victim 0")

    def test_hit_rule(self):
        self.table.update(block(1, 2), JUMP, block(9), True, False, 0)
        self.assertEqual(self.table.update(block(1, 2), JUMP, block(8), True, True, 1), "dropped replaced")
        self.assertEqual(self.table.update(block(1, 2), JUMP, block(8), True, True, 0), "slot updated")
        self.assertEqual(self.table.row(block(1))[0].slots[0].target, block(8) & 0xFFFFFF)

    def test_insert_and_remove(self):
        self.table.update(block(1, 5), JUMP, block(9), True, False, 0)
        self.table.update(block(1, 2), CALL, block(9), True, False, 0)
        self.assertEqual(self.offsets(block(1)), [(2, CALL), (5, JUMP)])
        self.table.update(block(1, 0), JUMP, block(9), True, False, 0)
        self.assertEqual(self.offsets(block(1)), [(0, JUMP), (2, CALL)])
        self.assertEqual(self.table.update(block(1, 4), JUMP, block(9), False, False, 0), "not inserted")
        self.table.update(block(1, 0), EMPTY, 0, False, False, 0)
        self.assertEqual(self.offsets(block(1)), [(2, CALL)])
        self.table.update(block(1, 2), EMPTY, 0, False, False, 0)
        self.assertEqual(self.offsets(block(1)), [])

    def test_counter(self):
        self.table.update(block(1, 3), CONDITIONAL, block(9), True, False, 0)
        slot = self.table.row(block(1))[0].slots[0]
        self.assertEqual(slot.counter, 2)
        for taken, counter in ((True, 3), (True, 3), (False, 2), (False, 1), (False, 0), (False, 0)):
            self.table.update(block(1, 3), CONDITIONAL, block(9), taken, False, 0)
            self.assertEqual(slot.counter, counter)
        self.table.update(block(1, 3), JUMP, block(9), False, False, 0)
        self.assertEqual((slot.kind, slot.counter), (JUMP, 3))

    def test_victim_and_nru(self):
        copies = [block(7, 1) + copy * 0x1000 for copy in range(6)]
        labels = [self.table.update(address, JUMP, address + 0x40, True, False, 0) for address in copies[:5]]
        self.assertEqual(labels, ["victim 0", "victim 1", "victim 2", "victim 3", "victim 0"])
        self.assertEqual([way.nru for way in self.table.row(block(7))], [False, True, True, True])
        self.table.update(copies[2], JUMP, copies[2] + 0x48, True, False, 0)
        self.assertEqual(self.table.update(copies[5], JUMP, copies[5], True, False, 0), "victim 1")
        self.assertEqual(self.table.update(copies[0], CONDITIONAL, copies[0], False, False, 0), "no way")


# ------------------------------------------------------------------
# Prediction and stacks
# ------------------------------------------------------------------

class PredictTest(unittest.TestCase):
    def test_first_taken(self):
        table = BranchTable()
        table.update(block(3, 2), CONDITIONAL, block(20), True, False, 0)
        table.update(block(3, 2), CONDITIONAL, block(20), False, False, 0)
        table.update(block(3, 6), JUMP, block(30), True, False, 0)
        prediction = table.predict(block(3))
        self.assertEqual((prediction.taken, prediction.end, prediction.next), (True, 6, block(30)))
        prediction = table.predict(block(3, 7))
        self.assertEqual((prediction.taken, prediction.end, prediction.next, prediction.hit),
                         (False, 7, block(4), True))
        self.assertFalse(table.predict(block(3), enabled=False).hit)
        self.assertFalse(table.predict(block(3), walking=True).hit)

    def test_return_target(self):
        table = BranchTable()
        table.update(block(3, 4), RETURN, block(40), True, False, 0)
        self.assertEqual(table.predict(block(3)).next, block(40))
        self.assertEqual(table.predict(block(3), stack_top=block(77, 1)).next, block(77, 1))

    def test_ring(self):
        stack = ReturnStack(4)
        for value in range(1, 6):
            stack.push(value)
        self.assertEqual((stack.occupancy, stack.top()), (4, 5))
        popped = []
        for _ in range(5):
            popped.append(stack.top())
            stack.pop()
        self.assertEqual(popped, [5, 4, 3, 2, None])
        self.assertEqual(stack.pointer, 1)
        stack.apply(ACTION_POP_PUSH, 9)
        self.assertEqual((stack.occupancy, stack.top()), (1, 9))


# ------------------------------------------------------------------
# Redirects, retires and IDs
# ------------------------------------------------------------------

class BlockTest(unittest.TestCase):
    def setUp(self):
        self.btb = Btb()
        self.btb.end_walk()
        self.btb.update(block(2, 3), CALL, block(16))
        self.btb.update(block(20, 4), RETURN, block(99))

    def test_no_lookup_before_redirect(self):
        self.assertIsNone(self.btb.predict())
        self.btb.redirect(5, block(2), ACTION_PUSH, 0x1234, True)
        self.assertEqual(self.btb.speculative.occupancy, 1)
        self.assertEqual(self.btb.predict().id, 0)

    def test_checkpoint_restore(self):
        self.btb.redirect(0, block(2), ACTION_NONE, 0, True)
        blocks = [self.btb.predict() for _ in range(3)]
        self.assertEqual([prediction.id for prediction in blocks], [0, 1, 2])
        self.assertFalse(self.btb.redirect(1, block(20), ACTION_NONE, 0, True))
        prediction = self.btb.predict()
        self.assertEqual((prediction.id, prediction.next), (2, block(2, 4)))

    def test_full_restore_and_same_edge_retire(self):
        self.btb.redirect(0, block(2), ACTION_NONE, 0, True)
        self.btb.predict()
        self.btb.predict()
        self.assertTrue(self.btb.redirect(0, block(20), ACTION_PUSH, block(2, 4), True,
                                          retire=(ACTION_PUSH, block(2, 4))))
        self.assertEqual(self.btb.speculative.occupancy, 1)
        self.assertEqual(self.btb.in_flight, [])
        self.assertEqual(self.btb.predict().id, 1)

    def test_keep_zero(self):
        self.btb.redirect(0, block(40), ACTION_NONE, 0, True)
        for _ in range(4):
            self.btb.predict()
        self.btb.redirect(2, block(2), ACTION_PUSH, 0x55, False)
        self.assertEqual(self.btb.in_flight, [0, 1])
        self.assertEqual(self.btb.speculative.occupancy, 0)
        self.assertEqual(self.btb.predict().id, 2)

    def test_ids_run_out(self):
        self.btb.redirect(0, block(40), ACTION_NONE, 0, True)
        for _ in range(32):
            self.assertIsNotNone(self.btb.predict())
        self.assertIsNone(self.btb.predict())
        self.btb.redirect(31, block(40), ACTION_NONE, 0, True)
        self.assertIsNone(self.btb.predict())
        self.assertEqual(self.btb.retire(ACTION_NONE, 0), 0)
        self.assertEqual(self.btb.predict().id, 0)

    def test_config(self):
        self.btb.config(CONFIG_STACK)
        self.btb.redirect(0, block(20), ACTION_NONE, 0, True)
        self.assertFalse(self.btb.predict().hit)
        self.btb.config(CONFIG_BTB | CONFIG_WALK)
        self.btb.end_walk()
        self.btb.redirect(0, block(2), ACTION_POP, 0, True)
        self.assertFalse(self.btb.predict().hit)
        self.assertFalse(self.btb.stack_enable)

    def test_tail_call(self):
        self.btb.update(block(16, 1), TAIL_CALL, block(98))
        self.btb.update(block(2, 4), RETURN, block(97))
        self.btb.redirect(0, block(2), ACTION_NONE, 0, True)
        nexts = [self.btb.predict().next for _ in range(4)]
        self.assertEqual(nexts, [block(16), block(2, 4), block(16, 2), block(17)])


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):
    def test_files_current(self):
        for path, text in cases.generate().items():
            self.assertTrue(path.exists(), path.name)
            self.assertEqual(path.read_text(), text, "%s is stale" % path.name)

    def test_pending_check(self):
        writer = cases.CaseWriter()
        writer.case("probe")
        writer.update(block(1), JUMP, block(5))
        writer.redirect_to(block(1))
        with self.assertRaises(cases.CaseError):
            writer.expect(1)

    def test_retire_after_redirect(self):
        writer = cases.CaseWriter()
        writer.case("probe")
        writer.update(block(20, 4), RETURN, block(99))
        writer.wait(cases.DRAIN_CYCLES)
        writer.retire_free(ACTION_PUSH, 0x55)
        writer.redirect_to(block(20))
        writer.retire_free(ACTION_POP_PUSH, 0x66)
        prediction = writer.expect(1)[0]
        self.assertEqual(prediction.next, 0x55)
        self.assertEqual(writer.model.retired.top(), 0x66)
        with self.assertRaises(cases.CaseError):
            writer.retire_free(ACTION_PUSH, 0x77)
        writer.redirect(prediction.id, block(20), keep=False)
        writer.wait(1)
        with self.assertRaises(cases.CaseError):
            writer.retire_free(ACTION_PUSH, 0x77)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
