"""Self-test of the 1.3 tap store format and its vectors."""

import ast
import contextlib
import io
import json
import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(CASES))

import iqc_model as iqc_1_2  # noqa: E402
import iqc_model_1_3 as iqc  # noqa: E402
import test_model  # noqa: E402
from test_model import read_vectors  # noqa: E402

DESIGN = ROOT / "eco" / "design-1.3.json"
FILES = ["restore_1_3.hex", "restore_1_3.store", "tap_store_1_3.hex", "tap_store_1_3.store"]
OVERRIDDEN = {"data_word", "slot_tag", "newest_intact", "IqcModel"}


def parity_by_bits(acc):
    parity = 0
    for j in range(iqc.ACC_WIDTH):
        parity ^= ((acc >> j) & 1) << (j % 4)
    return parity


def committed_store(seed, module=iqc):
    """Store after commits of random accumulators with tags 1 to 3, and 4 into slot 0."""
    rng = random.Random(seed)
    model = module.IqcModel()
    for _ in range(4):
        model.acc_w = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(iqc.TAPS)]
        model.commit()
    return model.store


def intact_slots(store):
    return [slot for slot in range(iqc.STORE_SLOTS) if iqc.slot_tag(store, slot) is not None]


def run_plusargs(case):
    runs = json.loads(DESIGN.read_text())["bench"]["plusargs"]
    found = []
    for run in runs:
        pairs = dict(token[1:].split("=", 1) for token in run.split())
        if pairs.get("case") == case:
            found.append(pairs)
    assert len(found) == 1, f"{len(found)} bench runs execute case {case}"
    return found[0]


@contextlib.contextmanager
def replay_model(module):
    """Point the replay of test_model at another model module."""
    saved = test_model.iqc
    test_model.iqc = module
    try:
        yield
    finally:
        test_model.iqc = saved


def replay(name, module=iqc, store=True, upset=True):
    plusargs = run_plusargs(name)
    image = read_vectors(CASES / f"{name}.store") if store else None
    struck = iqc.StoreUpset.parse(plusargs["tap_store_upset"]) if upset else None
    with replay_model(module):
        test_model.replay(read_vectors(CASES / f"{name}.hex"), image, struck)


class Revision(unittest.TestCase):

    def test_whole_api(self):
        public = [name for name in vars(iqc_1_2) if not name.startswith("_")]
        self.assertIn("StoreUpset", public)
        for name in public:
            with self.subTest(name=name):
                self.assertTrue(hasattr(iqc, name))
                if name not in OVERRIDDEN:
                    self.assertIs(getattr(iqc, name), getattr(iqc_1_2, name))
                else:
                    self.assertIsNot(getattr(iqc, name), getattr(iqc_1_2, name))
        self.assertTrue(issubclass(iqc.IqcModel, iqc_1_2.IqcModel))

    def test_every_caller_is_overridden(self):
        # Every function of iqc_model.py that reaches a 1.2 word function needs a 1.3 version
        tree = ast.parse((ROOT / "model" / "iqc_model.py").read_text())
        word_functions = {"data_word", "slot_tag", "newest_intact"}
        callers = set()

        def visit(node, prefix):
            for child in ast.iter_child_nodes(node):
                if isinstance(child, ast.ClassDef):
                    visit(child, f"{prefix}{child.name}.")
                elif isinstance(child, ast.FunctionDef):
                    names = {sub.id for sub in ast.walk(child) if isinstance(sub, ast.Name)}
                    if names & word_functions:
                        callers.add(prefix + child.name)
                elif isinstance(child, ast.Name) and child.id in word_functions:
                    callers.add("module level")

        visit(tree, "")
        self.assertEqual(callers, {"newest_intact", "IqcModel.startup", "IqcModel.commit_writes",
                                   "IqcModel.restore"})
        self.assertIsNot(iqc.newest_intact, iqc_1_2.newest_intact)
        for method in ("startup", "commit_writes", "restore"):
            self.assertIn(method, vars(iqc.IqcModel))

    def test_words(self):
        self.assertEqual(iqc.header_word(5), 0xA005FFA)
        self.assertEqual(iqc.data_word(5, -1), 0x5FFFFFF)
        self.assertEqual(iqc.data_word(0x12, 1 << 22), 0x6400000)
        self.assertEqual(iqc.data_word(0, 1), 0x1000001)
        self.assertEqual(iqc.data_word(0xA, 0x123456), 0xD123456)
        self.assertEqual(iqc.data_word(3, -2), 0x2FFFFFE)

    def test_parity(self):
        rng = random.Random(13)
        values = [1 << j for j in range(iqc.ACC_WIDTH)] + [rng.getrandbits(24) for _ in range(2000)]
        for acc in values:
            self.assertEqual(iqc.acc_parity(acc), parity_by_bits(acc))
            self.assertEqual(iqc.check_nibble(0x7B, acc), 0xB ^ parity_by_bits(acc))

    def test_commit_and_load(self):
        model = iqc.IqcModel()
        model.acc_w = [(-1) ** t * (t + 1) * 40961 for t in range(iqc.TAPS)]
        taps = model.precomp_taps()
        writes = model.commit()
        self.assertEqual(writes[0], (0, 0))
        self.assertEqual(writes[-1], (0, iqc.header_word(1)))
        for t in range(iqc.TAPS):
            self.assertEqual(writes[1 + t], (1 + t, iqc.data_word(1, model.acc_w[t])))
        model.acc_w = [0] * iqc.TAPS
        self.assertEqual(model.restore(), (True, taps))
        fresh = iqc.IqcModel(model.store)
        self.assertEqual((fresh.newest_slot, fresh.next_tag, fresh.precomp_taps()), (0, 2, taps))


class Detection(unittest.TestCase):

    def test_single_flips(self):
        store = committed_store(21)
        self.assertEqual(intact_slots(store), [0, 1, 2])
        for slot in range(iqc.STORE_SLOTS):
            base = iqc.SLOT_WORDS * slot
            for word in range(base, base + iqc.SLOT_WORDS):
                for bit in range(28):
                    damaged = list(store)
                    damaged[word] ^= 1 << bit
                    self.assertIsNone(iqc.slot_tag(damaged, slot), f"word {word} bit {bit}")

        # The same flips in 1.2 words pass in every accumulator bit
        store = committed_store(21, iqc_1_2)
        missed = 0
        for slot in range(iqc.STORE_SLOTS):
            base = iqc.SLOT_WORDS * slot
            for word in range(base, base + iqc.SLOT_WORDS):
                for bit in range(28):
                    damaged = list(store)
                    damaged[word] ^= 1 << bit
                    missed += iqc_1_2.slot_tag(damaged, slot) is not None
        self.assertEqual(missed, iqc.STORE_SLOTS * iqc.TAPS * iqc.ACC_WIDTH)

    def test_bursts(self):
        for seed in (22, 23):
            store = committed_store(seed)
            for slot in range(iqc.STORE_SLOTS):
                for t in range(iqc.TAPS):
                    word = iqc.SLOT_WORDS * slot + 1 + t
                    for length in (2, 3, 4):
                        for low in range(28 - length + 1):
                            damaged = list(store)
                            damaged[word] ^= ((1 << length) - 1) << low
                            self.assertIsNone(iqc.slot_tag(damaged, slot), f"word {word} bits {low}+{length}")

        # Bits 0 and 4 fold into the same parity bit, so a pair four apart goes unseen
        store = committed_store(22)
        store[1] ^= 0x11
        self.assertEqual(iqc.slot_tag(store, 0), 4)

    def test_one_check_value_passes(self):
        store = committed_store(24)
        for slot in range(iqc.STORE_SLOTS):
            tag = iqc.slot_tag(store, slot)
            for t in range(iqc.TAPS):
                word = store[iqc.SLOT_WORDS * slot + 1 + t]
                passing = [check for check in range(16)
                           if iqc.data_word_passes((check << 24) | (word & 0xFFFFFF), tag)]
                self.assertEqual(passing, [word >> 24])

    def test_random_words(self):
        # Each accumulator field has exactly one passing check per tag nibble, so the
        # count over every check value and any set of fields is exactly 1 in 16
        passes = 0
        for low in range(1 << 12):
            for check in range(16):
                passes += iqc.data_word_passes((check << 24) | (low << 7), 0x9)
        self.assertEqual(passes, 1 << 12)

        # A sample of random words lands near 2^-4 (within 5 sigma)
        rng = random.Random(25)
        count = 40000
        passes = sum(iqc.data_word_passes(rng.getrandbits(28), rng.randrange(iqc.TAG_MODULUS))
                     for _ in range(count))
        sigma = (count * (1 / 16) * (15 / 16)) ** 0.5
        self.assertLess(abs(passes - count / 16), 5 * sigma)

        # Random stores hold no intact slot
        for seed in range(200):
            rng = random.Random(seed)
            self.assertIsNone(iqc.newest_intact([rng.getrandbits(28) for _ in range(iqc.STORE_WORDS)]))

    def test_cut_slot_is_never_intact(self):
        # Every prefix of a commit over an older intact slot, the unsure writes after a cut included
        store = committed_store(26)
        model = iqc.IqcModel(store)
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (0, 1, 5))
        model.acc_w = [t * 5000 for t in range(iqc.TAPS)]
        writes = model.commit_writes()
        for landed in range(1, iqc.COMMIT_WRITES):
            cut = list(store)
            for address, word in writes[:landed]:
                cut[address] = word
            self.assertEqual(intact_slots(cut), [0, 2], f"{landed} writes")
            self.assertEqual(iqc.newest_intact(cut), (0, 4))

        for cycles in range(6, 22):
            model = iqc.IqcModel(store)
            samples, slots = test_model.window({}, {}, {}, {}, [])
            result = model.run_window(test_model.snapshot(2), samples, slots, cut_cycles=cycles)
            self.assertTrue(result.cut)
            self.assertEqual(intact_slots(model.store), [0, 2])
            self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (0, 1, 5))

    def test_stale_word_is_caught(self):
        rng = random.Random(27)
        for old in range(16):
            for new in range(16):
                if old == new:
                    continue
                new_tag = (rng.randrange(256) << 4) | new
                store = [0] * iqc.STORE_WORDS
                store[0] = iqc.header_word(new_tag)
                for t in range(iqc.TAPS):
                    store[1 + t] = iqc.data_word(new_tag, rng.getrandbits(24))
                self.assertEqual(iqc.slot_tag(store, 0), new_tag)
                t = rng.randrange(iqc.TAPS)
                acc = rng.getrandbits(24)
                store[1 + t] = iqc.data_word(old, acc)
                self.assertIsNone(iqc.slot_tag(store, 0), f"tag nibble {old} under {new}")
                store[1 + t] = iqc.data_word(new_tag, acc)
                self.assertEqual(iqc.slot_tag(store, 0), new_tag)

        # Tag 7 over tag 4 in slot 0 with the same accumulators, and the write of data word 9 lost
        store = committed_store(28)
        model = iqc.IqcModel(store)
        model.next_slot, model.next_tag = 0, 7
        stale = list(store)
        for address, word in model.commit_writes():
            if address != 10:
                stale[address] = word
        self.assertNotEqual(stale[10] >> 24, iqc.check_nibble(7, stale[10]))
        self.assertIsNone(iqc.slot_tag(stale, 0))


class Vectors(unittest.TestCase):

    def test_files(self):
        found = [path.name for pattern in ("*_1_3.hex", "*_1_3.store") for path in CASES.glob(pattern)]
        self.assertEqual(sorted(found), FILES)
        for name in FILES:
            with self.subTest(name=name):
                self.assertTrue((CASES / name).read_text().startswith(
                    "// generated by tests/cases/gen_cases_1_3.py; do not edit\n"))
        for name in ("restore_1_3", "tap_store_1_3"):
            self.assertEqual(run_plusargs(name)["tap_store_image"], f"tests/cases/{name}.store")

    def test_every_file_replays(self):
        for name in ("restore_1_3", "tap_store_1_3"):
            with self.subTest(case=name):
                replay(name)

    def test_store_images(self):
        random_store = read_vectors(CASES / "restore_1_3.store")
        self.assertEqual(random_store, read_vectors(CASES / "restore.store"))
        self.assertIsNone(iqc.newest_intact(random_store))
        forged = read_vectors(CASES / "tap_store_1_3.store")
        self.assertEqual(len(forged), iqc.STORE_WORDS)
        self.assertEqual(iqc.newest_intact(forged), (1, iqc.TAG_MODULUS - 1))
        self.assertEqual(iqc.header_word(0), forged[0])
        self.assertIsNone(iqc.slot_tag(forged, 0))

    def test_upsets(self):
        restore = iqc.StoreUpset.parse(run_plusargs("restore_1_3")["tap_store_upset"])
        self.assertEqual((restore.word, restore.writes), (8, 3))
        self.assertLess(restore.bit, iqc.ACC_WIDTH)
        tap_store = iqc.StoreUpset.parse(run_plusargs("tap_store_1_3")["tap_store_upset"])
        self.assertIn(tap_store.bit, range(iqc.ACC_WIDTH, 28))
        self.assertIn(tap_store.word, range(iqc.SLOT_WORDS + 1, 2 * iqc.SLOT_WORDS))

    def test_upset_is_needed(self):
        for name in ("restore_1_3", "tap_store_1_3"):
            with self.subTest(case=name), self.assertRaises(AssertionError):
                replay(name, upset=False)
        with self.assertRaises(AssertionError):
            replay("tap_store_1_3", store=False)

    def test_restore_fails_on_1_2(self):
        # The 1.2 intact test takes the damaged word, so the restore after the upset strobes
        with self.assertRaisesRegex(AssertionError, "restore strobe"):
            replay("restore_1_3", module=iqc_1_2)

    def test_corrupt_file_is_caught(self):
        words = read_vectors(CASES / "restore_1_3.hex")
        words[-2] ^= 1
        plusargs = run_plusargs("restore_1_3")
        with replay_model(iqc), self.assertRaises(AssertionError):
            test_model.replay(words, read_vectors(CASES / "restore_1_3.store"),
                              iqc.StoreUpset.parse(plusargs["tap_store_upset"]))


class Generator(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        import gen_cases_1_3
        cls.generator = gen_cases_1_3

    def test_model_swap_is_undone(self):
        import gen_cases
        self.generator.case_restore("8:20:3")
        self.assertIs(gen_cases.iqc, iqc_1_2)
        self.assertTrue(gen_cases.HEADER_LINE.startswith("// generated by tests/cases/gen_cases.py"))
        self.assertEqual(gen_cases.Case.__module__, "gen_cases")

    def test_restore_upset_moves_the_tap(self):
        self.assertEqual(self.generator.restore_upset(), run_plusargs("restore_1_3")["tap_store_upset"])
        case = self.generator.case_restore("8:20:3")
        self.assertEqual(case.tap_change, (23, 279))
        with self.assertRaisesRegex(ValueError, "does not change the rounded tap"):
            self.generator.case_restore("8:2:3")
        with self.assertRaisesRegex(ValueError, "strikes no accumulator bit"):
            self.generator.case_restore("8:25:3")

    def test_restore_bit_fallback(self):
        saved = self.generator.RESTORE_BIT
        self.generator.RESTORE_BIT = 2
        try:
            with contextlib.redirect_stdout(io.StringIO()) as out:
                upset = self.generator.restore_upset()
        finally:
            self.generator.RESTORE_BIT = saved
        self.assertEqual(upset, "8:11:3")
        self.assertIn("bit 11 taken", out.getvalue())

    def test_tap_store_upset(self):
        self.assertEqual(self.generator.tap_store_upset(), run_plusargs("tap_store_1_3")["tap_store_upset"])

        # Slot 1's data words take one write before the appended commit, so one write is too early
        with self.assertRaisesRegex(ValueError, "before the appended commit"):
            self.generator.case_tap_store("41:27:1")
        with self.assertRaisesRegex(ValueError, "not a check bit"):
            self.generator.case_tap_store("41:20:2")
        with self.assertRaisesRegex(ValueError, "misses the data words"):
            self.generator.case_tap_store("21:27:4")


if __name__ == "__main__":
    unittest.main()
