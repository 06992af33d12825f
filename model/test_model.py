import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pmh_model import (  # noqa: E402
    ACCESSED, ASSIST, BAD_COMMAND, DIRECTORY, DIRTY, END_OF_LIST, EXECUTE, EXECUTE_DISABLE, GUEST,
    HYPERVISOR, INVALIDATE_ADDRESS, INVALIDATE_NESTED, INVALIDATE_THREAD, MEMORY_ERROR, NESTED,
    NO_CONTEXT, NOT_PRESENT, PAGE_SIZE, PERMISSION, PRESENT, RESERVED, RESTART, UPPER, USER,
    USER_BIT, WINDOW_BASE, WRITABLE, WRITE, CacheEntry, Context, Fill, Memory, PagingCaches, cache_key,
    PmhModel, Request, read_contexts, read_hex_lines, read_list, table_index)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TABLE = PRESENT | WRITABLE | USER_BIT | ACCESSED
LEAF = TABLE | DIRTY
VA = 0x0_1234_5678_9ABC_D000 & ((1 << 57) - 1)
DATA_GPA = 0x0_0123_4560_0000
HOST_DATA = 0x0_0EDC_BA00_0000


class Setup:
    """one thread with guest, hypervisor and nested tables, guest tables at gpa 0 up"""

    def __init__(self, tables_large=True, data_large=True, guest_large=False, nested_ad=True, hyp=False):
        self.memory = Memory()
        self.next_frame = WINDOW_BASE >> 12
        self.nested_root = self.page()
        self.table_pages = []
        self.nested_table = {}
        for index in range(16):
            self.table_pages.append(self.page())
        if tables_large:
            self.nested_table[0] = self.nested_map(0, WINDOW_BASE, True)
        for index, frame in enumerate(self.table_pages):
            if not tables_large:
                self.nested_table[index] = self.nested_map(self.gpa(frame), frame << 12, False)
        self.nested_data = self.nested_map(DATA_GPA, HOST_DATA, data_large)
        self.guest = self.build_path(0, VA, DATA_GPA, guest_large)
        self.context = Context(valid=True, nested_ad=nested_ad, guest_root=self.gpa(self.table_pages[0]) >> 12,
                               nested_root=self.nested_root)
        if hyp:
            self.hyp = self.build_path(6, VA, DATA_GPA + 0x1000, False)
            self.context.hyp_enable = True
            self.context.hyp_root = self.gpa(self.table_pages[6]) >> 12
            self.context.base = VA >> 12
            self.context.limit = VA >> 12

    def page(self):
        frame = self.next_frame
        self.next_frame += 1
        return frame

    @staticmethod
    def gpa(frame):
        return (frame << 12) - WINDOW_BASE

    def nested_map(self, gpa, hpa, large):
        table = self.nested_root
        entries = {}
        for level in range(5, 2 if large else 1, -1):
            address = (table << 12) + table_index(gpa, level) * 8
            entries[level] = address
            entry = self.memory.read(address)
            if entry == 0:
                entry = self.page() << 12 | TABLE
                self.memory.write(address, entry)
            table = entry >> 12 & ((1 << 40) - 1)
        leaf_level = 2 if large else 1
        entries[leaf_level] = (table << 12) + table_index(gpa, leaf_level) * 8
        self.memory.write(entries[leaf_level], hpa | LEAF | (PAGE_SIZE if large else 0))
        return entries

    def build_path(self, first, va, gpa, large):
        entries = {}
        pages = self.table_pages[first:first + 5]
        for position, level in enumerate(range(5, 1 if large else 0, -1)):
            entries[level] = (pages[position] << 12) + table_index(va, level) * 8
            if level == 2 and large:
                self.memory.write(entries[level], gpa | LEAF | PAGE_SIZE)
            elif level == 1:
                self.memory.write(entries[level], gpa | LEAF)
            else:
                self.memory.write(entries[level], self.gpa(pages[position + 1]) | TABLE)
        return entries

    def patch(self, address, set_bits=0, clear_bits=0):
        self.memory.write(address, (self.memory.read(address) | set_bits) & ~clear_bits)

    def model(self):
        return PmhModel(self.memory, [self.context])

    def fill(self, access=0, va=VA):
        return self.model().walk(0, va, access).fill

    def outcome(self, access=0, va=VA):
        fill = self.fill(access, va)
        return fill.fault, fill.level, fill.stage


class WordFormats(unittest.TestCase):
    def test_request_fields(self):
        word = Request(address=0x1_2345_6789_ABCD_EF12, thread=5, access=WRITE | USER, tag=0xA5,
                       command=INVALIDATE_THREAD).pack()
        self.assertEqual(word & ((1 << 57) - 1), 0x1_2345_6789_ABCD_EF12 & ((1 << 57) - 1))
        self.assertEqual(word >> 57 & 7, 5)
        self.assertEqual(word >> 60 & 7, 0b101)
        self.assertEqual(word >> 63 & 0xFF, 0xA5)
        self.assertEqual(word >> 71 & 7, 2)
        self.assertEqual(word >> 74, 0)
        self.assertEqual(Request.unpack(word).pack(), word)

    def test_fill_fields(self):
        self.assertEqual(Fill(tag=0xFF).pack(), 0xFF)
        self.assertEqual(Fill(thread=7).pack(), 7 << 8)
        self.assertEqual(Fill(ack=True).pack(), 1 << 11)
        self.assertEqual(Fill(fault=7, level=5, stage=1).pack(), 7 << 12 | 5 << 16 | 1 << 19)
        bits = [Fill(large=True), Fill(writable=True), Fill(user=True), Fill(xd=True), Fill(dirty=True),
                Fill(hypervisor=True)]
        self.assertEqual([fill.pack() for fill in bits], [1 << bit for bit in range(20, 26)])
        self.assertEqual(Fill(frame=(1 << 40) - 1).pack(), ((1 << 40) - 1) << 26)
        word = Fill(tag=3, thread=2, fault=4, level=3, stage=1).pack()
        self.assertEqual(Fill.unpack(word).pack(), word)

    def test_context_fields(self):
        context = Context(valid=True, hyp_enable=False, nested_ad=True, guest_root=0x12_3456_789A,
                          hyp_root=0xFF_FFFF_FFFF, nested_root=1, base=(1 << 45) - 1, limit=0x1234)
        word = context.pack()
        self.assertEqual(word >> 248, 0b101)
        self.assertEqual(word >> 208 & ((1 << 40) - 1), 0x12_3456_789A)
        self.assertEqual(word >> 168 & ((1 << 40) - 1), 0xFF_FFFF_FFFF)
        self.assertEqual(word >> 128 & ((1 << 40) - 1), 1)
        self.assertEqual(word >> 83 & ((1 << 45) - 1), (1 << 45) - 1)
        self.assertEqual(word >> 38 & ((1 << 45) - 1), 0x1234)
        self.assertEqual(word & ((1 << 38) - 1), 0)
        self.assertEqual(Context.unpack(word), context)

    def test_memory_window(self):
        memory = Memory()
        memory.write(WINDOW_BASE + 8, 5)
        self.assertEqual(memory.read(WINDOW_BASE + 8), 5)
        self.assertEqual(memory.read(WINDOW_BASE + 16), 0)
        self.assertIsNone(memory.read(WINDOW_BASE - 8))
        self.assertIsNone(memory.read(WINDOW_BASE + (1 << 20)))
        self.assertEqual(memory.hex_lines(), ["@00001", "0000000000000005"])


class Walks(unittest.TestCase):
    def test_cold_walk_4k(self):
        setup = Setup(tables_large=False, data_large=False)
        walk = setup.model().walk(0, VA | 0xABC, WRITE, tag=9)
        fill = walk.fill
        self.assertEqual((fill.fault, fill.tag, fill.thread), (0, 9, 0))
        self.assertEqual(fill.frame, HOST_DATA >> 12)
        self.assertFalse(fill.large)
        self.assertTrue(fill.writable and fill.user and fill.dirty)
        self.assertFalse(fill.xd or fill.hypervisor or fill.ack)
        self.assertEqual(len(walk.reads), 35)
        self.assertEqual([r.kind for r in walk.reads[:6]], [NESTED] * 5 + [GUEST])

    def test_cold_walk_2m_nested(self):
        walk = Setup().model().walk(0, VA, 0)
        self.assertEqual(len(walk.reads), 29)

    def test_page_sizes(self):
        offset = (VA >> 12) & 0x1FF
        for guest_large in (False, True):
            for data_large in (False, True):
                setup = Setup(guest_large=guest_large, data_large=data_large)
                if guest_large and not data_large:
                    setup.nested_map(DATA_GPA + (offset << 12), 0x77_0000_0000 << 12, False)
                fill = setup.fill()
                self.assertEqual(fill.fault, 0)
                self.assertEqual(fill.large, guest_large and data_large)
                if guest_large and data_large:
                    self.assertEqual(fill.frame, HOST_DATA >> 12)
                elif guest_large:
                    self.assertEqual(fill.frame, 0x77_0000_0000)
                elif data_large:
                    self.assertEqual(fill.frame, HOST_DATA >> 12)
                else:
                    self.assertEqual(fill.frame, HOST_DATA >> 12)

    def test_nested_2m_offset_from_gpa(self):
        setup = Setup(data_large=True)
        setup.memory.write(setup.guest[1], DATA_GPA + 0x5000 | LEAF)
        self.assertEqual(setup.fill().frame, (HOST_DATA >> 12) + 5)

    def test_no_context(self):
        setup = Setup()
        setup.context.valid = False
        walk = setup.model().walk(0, VA, WRITE, tag=4)
        self.assertEqual(walk.fill, Fill(tag=4, fault=NO_CONTEXT))
        self.assertEqual(walk.reads, [])

    def test_guest_entry_faults_each_level(self):
        for level in range(5, 0, -1):
            setup = Setup()
            setup.patch(setup.guest[level], clear_bits=PRESENT)
            self.assertEqual(setup.outcome(), (NOT_PRESENT, level, 0))
            setup = Setup()
            setup.patch(setup.guest[level], set_bits=1 << (52 + level))
            self.assertEqual(setup.outcome(), (RESERVED, level, 0))
            setup = Setup()
            setup.patch(setup.guest[level], clear_bits=ACCESSED)
            self.assertEqual(setup.outcome(), (ASSIST, level, 0))

    def test_page_size_bit(self):
        for level in (5, 4, 3):
            setup = Setup()
            setup.patch(setup.guest[level], set_bits=PAGE_SIZE)
            self.assertEqual(setup.outcome(), (RESERVED, level, 0))
        setup = Setup()
        setup.patch(setup.guest[1], set_bits=PAGE_SIZE)
        self.assertEqual(setup.outcome(), (0, 0, 0))
        setup = Setup(guest_large=True)
        setup.patch(setup.guest[2], set_bits=1 << 12)
        self.assertEqual(setup.outcome(), (RESERVED, 2, 0))

    def test_present_before_reserved(self):
        setup = Setup()
        setup.patch(setup.guest[3], clear_bits=PRESENT, set_bits=1 << 62 | PAGE_SIZE)
        self.assertEqual(setup.outcome(), (NOT_PRESENT, 3, 0))

    def test_permissions_accumulate(self):
        cases = [(4, WRITABLE, 0, WRITE), (2, USER_BIT, 0, USER), (5, 0, EXECUTE_DISABLE, EXECUTE),
                 (1, 0, EXECUTE_DISABLE, EXECUTE)]
        for level, clear, set_bits, access in cases:
            setup = Setup()
            setup.patch(setup.guest[level], clear_bits=clear, set_bits=set_bits)
            self.assertEqual(setup.outcome(access), (PERMISSION, 1, 0))
            fill = setup.fill(0)
            self.assertEqual(fill.fault, 0)
            self.assertEqual((fill.writable, fill.user, fill.xd),
                             (not clear & WRITABLE, not clear & USER_BIT, bool(set_bits)))

    def test_leaf_order(self):
        setup = Setup()
        setup.patch(setup.guest[1], clear_bits=WRITABLE | ACCESSED | DIRTY)
        self.assertEqual(setup.outcome(WRITE), (PERMISSION, 1, 0))
        self.assertEqual(setup.outcome(0), (ASSIST, 1, 0))
        setup = Setup()
        setup.patch(setup.guest[1], clear_bits=DIRTY)
        self.assertEqual(setup.outcome(WRITE), (ASSIST, 1, 0))
        fill = setup.fill(EXECUTE)
        self.assertEqual((fill.fault, fill.dirty), (0, False))

    def test_non_leaf_accessed_before_permission(self):
        setup = Setup()
        setup.patch(setup.guest[3], clear_bits=WRITABLE | ACCESSED)
        self.assertEqual(setup.outcome(WRITE), (ASSIST, 3, 0))

    def test_nested_faults_on_table_pointer(self):
        for level in range(5, 0, -1):
            setup = Setup(tables_large=False)
            setup.patch(setup.nested_table[2][level], clear_bits=PRESENT)
            walk = setup.model().walk(0, VA, 0)
            self.assertEqual((walk.fill.fault, walk.fill.level, walk.fill.stage), (NOT_PRESENT, level, 1))
            guest_reads = [r for r in walk.reads if r.kind != NESTED]
            self.assertEqual(len(guest_reads), 2 if level == 1 else 0)

    def test_nested_accessed_and_dirty(self):
        for nested_ad in (True, False):
            setup = Setup(nested_ad=nested_ad, data_large=False)
            setup.patch(setup.nested_data[3], clear_bits=ACCESSED)
            self.assertEqual(setup.outcome(), (ASSIST, 3, 1) if nested_ad else (0, 0, 0))
            setup = Setup(nested_ad=nested_ad, data_large=False)
            setup.patch(setup.nested_data[1], clear_bits=DIRTY)
            self.assertEqual(setup.outcome(WRITE), (ASSIST, 1, 1) if nested_ad else (0, 0, 0))
            fill = setup.fill(0)
            self.assertEqual(fill.dirty, not nested_ad)
            setup = Setup(nested_ad=nested_ad, tables_large=True)
            setup.patch(setup.nested_table[0][2], clear_bits=DIRTY | WRITABLE)
            self.assertEqual(setup.outcome(WRITE), (0, 0, 0))

    def test_nested_permissions(self):
        setup = Setup()
        setup.patch(setup.nested_data[2], clear_bits=WRITABLE | USER_BIT)
        self.assertEqual(setup.outcome(WRITE), (PERMISSION, 2, 1))
        fill = setup.fill(USER)
        self.assertEqual((fill.fault, fill.writable, fill.user), (0, False, True))
        setup = Setup()
        setup.patch(setup.nested_data[4], set_bits=EXECUTE_DISABLE)
        self.assertEqual(setup.outcome(EXECUTE), (PERMISSION, 2, 1))
        self.assertTrue(setup.fill(WRITE).xd)

    def test_memory_errors(self):
        setup = Setup(tables_large=False)
        setup.memory.write(setup.guest[4], 0x0_0000_7FFF_F000 | TABLE)
        setup.nested_map(0x0_0000_7FFF_F000, 0x1_0000_0000, False)
        self.assertEqual(setup.outcome(), (MEMORY_ERROR, 3, 0))
        setup = Setup()
        setup.memory.write(setup.nested_data[4], 0x2_0000_0000 | TABLE)
        self.assertEqual(setup.outcome(), (MEMORY_ERROR, 3, 1))
        setup = Setup()
        setup.context.nested_root = 0x12345
        walk = setup.model().walk(0, VA, 0)
        self.assertEqual((walk.fill.fault, walk.fill.level, walk.fill.stage), (MEMORY_ERROR, 5, 1))
        self.assertEqual(len(walk.reads), 1)

    def test_fault_clears_result_fields(self):
        setup = Setup()
        setup.patch(setup.guest[1], clear_bits=WRITABLE)
        word = setup.model().translate(0, VA, WRITE, tag=0x42)
        self.assertEqual(word, 0x42 | PERMISSION << 12 | 1 << 16)


class Hypervisor(unittest.TestCase):
    def test_hypervisor_walk(self):
        setup = Setup(hyp=True)
        fill = setup.fill()
        self.assertTrue(fill.hypervisor)
        self.assertEqual(fill.frame, (HOST_DATA >> 12) + 1)
        outside = setup.fill(va=VA + 0x1000)
        self.assertEqual(outside.fault, NOT_PRESENT)

    def test_range_bounds(self):
        setup = Setup(hyp=True)
        setup.context.base = (VA >> 12) - 1
        setup.context.limit = (VA >> 12) - 1
        self.assertFalse(setup.fill().hypervisor)
        setup.context.limit = VA >> 12
        self.assertTrue(setup.fill().hypervisor)
        setup.context.base = (VA >> 12) + 1
        self.assertFalse(setup.fill().hypervisor)
        setup.context.base = VA >> 12
        setup.context.hyp_enable = False
        self.assertFalse(setup.fill().hypervisor)

    def test_restart(self):
        setup = Setup(hyp=True)
        setup.patch(setup.hyp[1], set_bits=RESTART, clear_bits=ACCESSED | WRITABLE | DIRTY)
        walk = setup.model().walk(0, VA, WRITE)
        self.assertTrue(walk.restarted)
        self.assertEqual(walk.fill.fault, 0)
        self.assertFalse(walk.fill.hypervisor)
        self.assertEqual(walk.fill.frame, HOST_DATA >> 12)
        self.assertTrue(walk.fill.writable)

    def test_restart_checks_before(self):
        setup = Setup(hyp=True)
        setup.patch(setup.hyp[1], set_bits=RESTART | 1 << 52)
        self.assertEqual(setup.outcome(), (RESERVED, 1, 0))
        setup = Setup(hyp=True)
        setup.patch(setup.hyp[1], set_bits=RESTART, clear_bits=PRESENT)
        self.assertEqual(setup.outcome(), (NOT_PRESENT, 1, 0))

    def test_restart_only_at_leaf_and_only_hypervisor(self):
        setup = Setup(hyp=True)
        setup.patch(setup.hyp[2], set_bits=RESTART)
        self.assertTrue(setup.fill().hypervisor)
        setup = Setup()
        setup.patch(setup.guest[1], set_bits=RESTART)
        walk = setup.model().walk(0, VA, 0)
        self.assertFalse(walk.restarted)
        self.assertEqual(walk.fill.fault, 0)

    def test_restart_then_guest_fault(self):
        setup = Setup(hyp=True)
        setup.patch(setup.hyp[1], set_bits=RESTART)
        setup.patch(setup.guest[2], clear_bits=PRESENT)
        self.assertEqual(setup.outcome(), (NOT_PRESENT, 2, 0))


class Commands(unittest.TestCase):
    def test_acknowledgements(self):
        model = Setup().model()
        for command in (INVALIDATE_ADDRESS, INVALIDATE_THREAD, INVALIDATE_NESTED):
            fill = model.execute(Request(address=VA, thread=3, tag=0x11, command=command)).fill
            self.assertEqual(fill.pack(), 0x11 | 3 << 8 | 1 << 11)
        for command in range(4, 8):
            word = model.execute(Request(thread=1, tag=0x22, command=command).pack()).fill.pack()
            self.assertEqual(word, 0x22 | 1 << 8 | 1 << 11 | BAD_COMMAND << 12)

    def test_acknowledged_without_context(self):
        model = PmhModel(Memory(), [])
        fill = model.execute(Request(thread=6, tag=1, command=INVALIDATE_NESTED)).fill
        self.assertEqual((fill.ack, fill.fault), (True, 0))


class Caches(unittest.TestCase):
    def test_warm_reads(self):
        for data_large, reads in ((True, 1), (False, 2)):
            setup = Setup(data_large=data_large)
            setup.memory.write(setup.guest[1] + 8, DATA_GPA + 0x3000 | LEAF)
            if not data_large:
                setup.nested_map(DATA_GPA + 0x3000, HOST_DATA + 0x3000, False)
            model = setup.model()
            caches = PagingCaches()
            model.walk(0, VA, 0, caches=caches)
            walk = model.walk(0, VA + 0x1000, 0, caches=caches)
            self.assertEqual(walk.fill.fault, 0)
            self.assertEqual([(r.kind, r.level) for r in walk.reads][:1], [(GUEST, 1)])
            self.assertEqual(len(walk.reads), reads)

    def test_cache_entries(self):
        setup = Setup(tables_large=True, data_large=True)
        entries = setup.model().cache_entries(0, VA, 0)
        kinds = sorted((entry.cache, entry.level, entry.large) for entry in entries)
        self.assertIn((GUEST, DIRECTORY, False), kinds)
        self.assertIn((GUEST, UPPER, False), kinds)
        self.assertIn((NESTED, DIRECTORY, True), kinds)
        self.assertIn((NESTED, UPPER, False), kinds)
        guest = [entry for entry in entries if entry.cache == GUEST and entry.level == DIRECTORY][0]
        self.assertEqual(guest.key, VA >> 21)
        self.assertEqual(guest.pointer, setup.table_pages[4])

    def test_faulting_entries_not_cached(self):
        setup = Setup(data_large=True)
        setup.patch(setup.guest[2], clear_bits=ACCESSED)
        entries = setup.model().cache_entries(0, VA, 0)
        self.assertFalse([e for e in entries if e.cache == GUEST and e.level == DIRECTORY])
        self.assertTrue([e for e in entries if e.cache == GUEST and e.level == UPPER])

    def test_dirty_clear_large_nested_entry_is_a_miss_on_write(self):
        setup = Setup(data_large=True)
        setup.patch(setup.nested_data[2], clear_bits=DIRTY)
        model = setup.model()
        caches = PagingCaches()
        self.assertEqual(model.walk(0, VA, 0, caches=caches).fill.fault, 0)
        walk = model.walk(0, VA, WRITE, caches=caches)
        self.assertEqual((walk.fill.fault, walk.fill.level, walk.fill.stage), (ASSIST, 2, 1))
        self.assertEqual([(r.kind, r.level) for r in walk.reads], [(GUEST, 1), (NESTED, 2)])

    def test_invalidation_scope(self):
        def entry(cache, level, key):
            return CacheEntry(cache, level, 0, key, 1, True, True, False)
        caches = PagingCaches()
        address = VA
        for cache in (GUEST, HYPERVISOR, NESTED):
            caches.fill(entry(cache, DIRECTORY, address >> 21))
            caches.fill(entry(cache, UPPER, address >> 30))
            caches.fill(entry(cache, DIRECTORY, (address >> 21) + 1))
        caches.invalidate_address(address | 0xFFF)
        left = sorted((e.cache, e.level) for e in caches.entries.values())
        self.assertEqual(left, [(GUEST, DIRECTORY), (HYPERVISOR, DIRECTORY), (NESTED, DIRECTORY),
                                (NESTED, DIRECTORY), (NESTED, UPPER)])
        caches.invalidate_thread()
        self.assertEqual(sorted((e.cache, e.level) for e in caches.entries.values()),
                         [(NESTED, DIRECTORY), (NESTED, DIRECTORY), (NESTED, UPPER)])
        caches.invalidate_all()
        self.assertEqual(caches.entries, {})

    @staticmethod
    def tagged(cache, level, tag, set_index=5):
        bits = 8 if level == DIRECTORY else 6
        return CacheEntry(cache, level, 0, tag << bits | set_index, tag, True, True, False)

    def address(self, level, tag, set_index=5):
        shift = 21 if level == DIRECTORY else 30
        bits = 8 if level == DIRECTORY else 6
        return (tag << bits | set_index) << shift

    def test_first_free_way_then_tree_plru(self):
        caches = PagingCaches()
        for tag in range(4):
            caches.fill(self.tagged(GUEST, DIRECTORY, tag))
        self.assertEqual([e.pointer for e in caches.sets[(GUEST, DIRECTORY, 5)]], [0, 1, 2, 3])
        # touches of ways 2 and 0 point the tree at pair 1, way 3
        caches.probe(GUEST, 0, self.address(DIRECTORY, 2))
        caches.probe(GUEST, 0, self.address(DIRECTORY, 0))
        caches.fill(self.tagged(GUEST, DIRECTORY, 4))
        self.assertEqual([e.pointer for e in caches.sets[(GUEST, DIRECTORY, 5)]], [0, 1, 2, 4])
        self.assertEqual(len(caches.evictions), 1)
        # the fill of way 3 points the tree at pair 0, way 1
        caches.fill(self.tagged(GUEST, DIRECTORY, 5))
        self.assertEqual([e.pointer for e in caches.sets[(GUEST, DIRECTORY, 5)]], [0, 5, 2, 4])

    def test_upper_set_replaces_the_way_not_touched_last(self):
        caches = PagingCaches()
        for tag in (0, 1):
            caches.fill(self.tagged(NESTED, UPPER, tag))
        caches.probe(NESTED, 0, self.address(UPPER, 0))
        caches.fill(self.tagged(NESTED, UPPER, 2))
        self.assertEqual([e.pointer for e in caches.sets[(NESTED, UPPER, 5)]], [0, 2])

    def test_duplicate_fill_keeps_one_way(self):
        caches = PagingCaches()
        caches.fill(self.tagged(HYPERVISOR, DIRECTORY, 7))
        caches.fill(self.tagged(HYPERVISOR, DIRECTORY, 7))
        self.assertEqual([e is not None for e in caches.sets[(HYPERVISOR, DIRECTORY, 5)]], [True, False, False, False])

    def test_parity_flip_marks_one_fill(self):
        caches = PagingCaches()
        caches.arm_parity(GUEST)
        for level in (UPPER, DIRECTORY):
            caches.fill(CacheEntry(GUEST, level, 0, cache_key(level, VA), 1, True, True, False))
        directory, upper = caches.probe(GUEST, 0, VA)
        self.assertIsNotNone(directory)
        self.assertIsNone(upper)
        self.assertEqual(caches.parity_errors, [1, 0, 0])
        caches.probe(GUEST, 0, VA)
        self.assertEqual(caches.parity_errors, [1, 0, 0])

    def test_cleared_set_starts_from_way_zero(self):
        caches = PagingCaches()
        for tag in range(4):
            caches.fill(self.tagged(GUEST, DIRECTORY, tag))
        caches.invalidate_address(self.address(DIRECTORY, 0))
        caches.fill(self.tagged(GUEST, DIRECTORY, 9))
        self.assertEqual([e.pointer if e else None for e in caches.sets[(GUEST, DIRECTORY, 5)]], [9, None, None, None])

    def test_transparency_random(self):
        rng = random.Random(7)
        for trial in range(40):
            setup = Setup(tables_large=rng.random() < 0.5, data_large=rng.random() < 0.5,
                          guest_large=rng.random() < 0.3, nested_ad=rng.random() < 0.5, hyp=True)
            for _ in range(rng.randrange(3)):
                group = rng.choice([setup.guest, setup.hyp, setup.nested_data])
                level = rng.choice(list(group))
                setup.patch(group[level], clear_bits=rng.choice([ACCESSED, DIRTY, WRITABLE, 0]),
                            set_bits=rng.choice([0, RESTART, EXECUTE_DISABLE]))
            model = setup.model()
            caches = PagingCaches()
            for _ in range(6):
                va = VA + rng.choice([0, 0x1000, 0x200000])
                access = rng.randrange(8)
                self.assertEqual(model.walk(0, va, access, caches=caches).fill, model.walk(0, va, access).fill)


class CaseFiles(unittest.TestCase):
    def test_cases_match_model(self):
        folders = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
        names = [folder.name for folder in folders]
        for name in ("basic", "faults", "hypervisor", "workload", "workload4k", "latency", "invalidate", "caches"):
            self.assertIn(name, names)
        for folder in folders:
            with self.subTest(case=folder.name):
                self.check_case(folder)

    def check_case(self, folder):
        about = (folder / "about.txt").read_text().splitlines()
        self.assertTrue(about[0].startswith("Generated by model/gen_cases.py"))
        memory = Memory().load_hex(folder / "memory.hex")
        contexts = read_contexts(folder / "contexts.hex")
        requests = read_list(folder / "requests.hex")
        expected = read_list(folder / "expected.hex")
        blocks = read_barriers(folder / "barriers.hex")
        self.assertEqual(len(requests), len(expected))
        self.assertLessEqual(len(requests), 16384)  # the bench holds 16,384 lines
        model = PmhModel(memory, contexts)
        loads = [number for number, word in enumerate(blocks) if word >> 33 & 1]
        self.assertLessEqual(len(loads), 1)
        if loads:
            contexts2 = read_contexts(folder / "contexts2.hex")
            self.assertEqual(sum(1 for old, new in zip(contexts, contexts2) if old != new), 1)
        self.assertEqual(blocks[0] >> 33 & 0x1F, 0)
        tags = set()
        barrier = 0
        for number, (line, result) in enumerate(zip(requests, expected), 1):
            port = line >> 126
            marks = line >> 96 & 0xFFFF
            self.assertEqual(marks >> 11, 0)
            self.assertIn(marks & 0xFF, (barrier, barrier + 1))
            if marks >> 8 & 1:
                self.assertEqual(marks & 0xFF, barrier + 1)
                memory.load_hex(folder / "memory2.hex")
            if loads and marks & 0xFF == loads[0] + 1:
                model.contexts = contexts2
            barrier = marks & 0xFF
            self.assertEqual(result >> 126, port)
            self.assertEqual(result >> 96 & ((1 << 30) - 1), 0)
            request = Request.unpack(line & ((1 << 96) - 1))
            self.assertEqual(request.pack(), line & ((1 << 96) - 1))
            # a tag comes back on its port only in a later barrier
            self.assertNotIn((port, request.tag, barrier), tags)
            tags.add((port, request.tag, barrier))
            got = model.execute(request).fill.pack()
            self.assertEqual(got, result & ((1 << 96) - 1), f"{folder.name} line {number}")
        self.assertEqual(read_hex_lines(folder / "requests.hex")[-1], f"{END_OF_LIST:032x}")
        self.assertEqual(len(blocks), barrier + 1)


def read_barriers(path):
    words = [int(line, 16) for line in read_hex_lines(path)]
    if not words or words[-1] != (1 << 64) - 1:
        raise ValueError(f"{path}: no end line")
    return words[:-1]


if __name__ == "__main__":
    unittest.main(verbosity=1)
