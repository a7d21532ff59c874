"""Self-test of the reference model against hand-worked figures."""

import json
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import iqc_model as iqc  # noqa: E402
from iqc_model import Sample, Slot  # noqa: E402


def window(ref_i, ref_q, dac_i, dac_q, slots):
    """Window of zeros with the given samples placed at their positions."""
    samples = []
    for n in range(iqc.WINDOW_SAMPLES):
        samples.append(Sample(ref_i.get(n, 0), ref_q.get(n, 0), dac_i.get(n, 0), dac_q.get(n, 0)))
    slots = list(slots) + [Slot(False)] * (iqc.SLOTS - len(slots))
    return samples, slots


def snapshot(control, mu_id=8, mu_pc=8):
    return iqc.Snapshot.from_registers(control, (mu_pc << 8) | mu_id, iqc.CAPTURE_RESET)


class Rounding(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(iqc.rnd(5, 1), 3)
        self.assertEqual(iqc.rnd(-5, 1), -3)
        self.assertEqual(iqc.rnd(2, 2), 1)
        self.assertEqual(iqc.rnd(-2, 2), -1)
        self.assertEqual(iqc.rnd(6144, 12), 2)
        self.assertEqual(iqc.rnd(-6144, 12), -2)

    def test_nearest(self):
        self.assertEqual(iqc.rnd(1, 2), 0)
        self.assertEqual(iqc.rnd(-1, 2), 0)
        self.assertEqual(iqc.rnd(3, 2), 1)
        self.assertEqual(iqc.rnd(-3, 2), -1)
        self.assertEqual(iqc.rnd(6143, 12), 1)
        self.assertEqual(iqc.rnd(-6143, 12), -1)

    def test_step_is_floor(self):
        self.assertEqual(iqc.step_scale(5, 6), 20)
        self.assertEqual(iqc.step_scale(5, 8), 5)
        self.assertEqual(iqc.step_scale(3, 9), 1)
        self.assertEqual(iqc.step_scale(-1, 9), -1)
        self.assertEqual(iqc.step_scale(-1, 15), -1)
        self.assertEqual(iqc.step_scale(-100, 12), -7)
        self.assertEqual(iqc.step_scale(100, 12), 6)
        self.assertEqual(iqc.step_scale(-3, 0), -768)


class Saturation(unittest.TestCase):

    def test_limits(self):
        self.assertEqual(iqc.sat(2048, 12), 2047)
        self.assertEqual(iqc.sat(-2049, 12), -2048)
        self.assertEqual(iqc.sat(-2048, 12), -2048)
        self.assertEqual(iqc.sat(1 << 23, 24), (1 << 23) - 1)
        self.assertEqual(iqc.sat(-(1 << 24), 24), -(1 << 23))

    def test_taps(self):
        self.assertEqual(iqc.tap_from_acc(1 << 22), 1024)
        self.assertEqual(iqc.tap_from_acc((1 << 23) - 1), 2047)
        self.assertEqual(iqc.tap_from_acc(-(1 << 23)), -2048)
        self.assertEqual(iqc.tap_from_acc(2047), 0)
        self.assertEqual(iqc.tap_from_acc(2048), 1)
        self.assertEqual(iqc.tap_from_acc(-2048), -1)

    def test_error_saturates(self):
        # Saturated model taps and full-scale DAC samples give a prediction far past 12 bits
        model = iqc.IqcModel()
        model.acc_h = [-(1 << 23)] * iqc.TAPS
        samples, slots = window({8: 2047}, {8: 2047}, {n: 127 for n in range(4, 13)},
                                {n: 127 for n in range(4, 13)}, [Slot(True, 8, 127, 127)])
        result = model.run_window(snapshot(0), samples, slots)
        self.assertEqual(result.errpow_id, 2 * 2047 ** 2)
        # (2047 + 16 * 128) / 2 rounds to 2048 and saturates
        samples, slots = window({8: 2047}, {8: 2047}, {}, {}, [Slot(True, 8, -128, -128)])
        result = model.run_window(snapshot(0), samples, slots)
        self.assertEqual(result.errpow_pc, 2 * 2047 ** 2)


class HandWorkedWindow(unittest.TestCase):

    def test_one_slot_through_identity_model(self):
        # Model tap h_II[0] = 1024, loopback slot 0 at position 8
        model = iqc.IqcModel()
        model.acc_h[iqc.model_index(0, 0, 0)] = 1 << 22
        ref_i = {6: 10, 7: 20, 8: 100, 9: -30, 10: 40}
        ref_q = {6: 0, 7: 5, 8: -7, 9: 9, 10: -11}
        dac_i = {6: 1, 7: 2, 8: 3, 9: 4, 10: 5}
        dac_q = {6: -1, 7: -2, 8: -3, 9: -4, 10: -5}
        samples, slots = window(ref_i, ref_q, dac_i, dac_q, [Slot(True, 8, 5, -5)])
        result = model.run_window(snapshot(3, mu_id=8, mu_pc=10), samples, slots)

        # e_id = (8, -20), e_pc = (10, 37)
        self.assertEqual(result.used, 1)
        self.assertEqual(result.errpow_id, 464)
        self.assertEqual(result.errpow_pc, 1469)

        expected_h = [40, 32, 24, 16, 8, -40, -32, -24, -16, -8,
                      -100, -80, -60, -40, -20, 100, 80, 60, 40, 20]
        expected_h[iqc.model_index(0, 0, 0)] += 1 << 22
        self.assertEqual(model.acc_h, expected_h)

        # g_00[k] = 10 * s_I[8 - k] and g_01[k] = 10 * s_Q[8 - k], floored over 4
        expected_w = [100, -75, 250, 50, 25, -28, 22, -18, 12, 0] + [0] * 10
        expected_w[iqc.precomp_index(0, 0, 0)] += 1 << 22
        expected_w[iqc.precomp_index(1, 1, 0)] += 1 << 22
        self.assertEqual(model.acc_w, expected_w)

        self.assertTrue(result.strobe)
        self.assertEqual(result.taps[2], 1024)
        self.assertEqual(result.taps[17], 1024)
        self.assertEqual(model.readback()[40:], [464, 1469, 1])

    def test_delayed_prediction(self):
        # Five slots, x_I = 100 everywhere, z_I = 100, mu_id = 8
        model = iqc.IqcModel()
        samples, slots = window({}, {}, {n: 100 for n in range(iqc.WINDOW_SAMPLES)}, {},
                                [Slot(True, 8, 100, 0)] * 5)
        result = model.run_window(snapshot(1), samples, slots)

        # Errors 400, 400, 400, then 380 and 361 from the taps after slots 0 and 1
        self.assertEqual(result.errpow_id, 3 * 400 ** 2 + 380 ** 2 + 361 ** 2)
        self.assertEqual(result.errpow_pc, 5 * 800 ** 2)
        for j in range(-2, 3):
            self.assertEqual(model.acc_h[iqc.model_index(0, 0, j)], 194100)
        self.assertEqual(model.model_taps()[:5], [47] * 5)
        self.assertFalse(result.strobe)
        self.assertEqual(model.windows, 1)

    def test_unused_positions(self):
        model = iqc.IqcModel()
        slots = [Slot(True, 3)] + [Slot(True, 0)] * 62 + [Slot(True, 12)]
        samples, slots = window({}, {}, {}, {}, slots)
        self.assertEqual(model.run_window(snapshot(0), samples, slots).used, 62)
        slots = [Slot(True, 4)] + [Slot(True, 0)] * 62 + [Slot(True, 11)]
        samples, slots = window({}, {}, {}, {}, slots)
        self.assertEqual(model.run_window(snapshot(0), samples, slots).used, 64)


class TapStore(unittest.TestCase):

    def test_words(self):
        self.assertEqual(iqc.header_word(5), 0xA005FFA)
        self.assertEqual(iqc.data_word(5, -1), 0x5FFFFFF)
        self.assertEqual(iqc.data_word(0x12, 1 << 22), 0x2400000)

    def test_tag_order(self):
        self.assertTrue(iqc.tag_is_newer(2, 1))
        self.assertTrue(iqc.tag_is_newer(0, 4095))
        self.assertFalse(iqc.tag_is_newer(4095, 0))
        self.assertTrue(iqc.tag_is_newer(2048, 1))
        self.assertFalse(iqc.tag_is_newer(1, 2048))
        self.assertFalse(iqc.tag_is_newer(7, 7))

    def store_with(self, tags):
        store = [0] * iqc.STORE_WORDS
        for slot, tag in enumerate(tags):
            if tag is None:
                continue
            base = iqc.SLOT_WORDS * slot
            store[base] = iqc.header_word(tag)
            for t in range(iqc.TAPS):
                store[base + 1 + t] = iqc.data_word(tag, 4096 * (slot + 1) + t)
        return store

    def test_startup_across_tag_wrap(self):
        model = iqc.IqcModel(self.store_with([4095, 0, 4094]))
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (1, 2, 1))
        self.assertEqual(model.precomp_taps()[0], 2)
        self.assertEqual(model.status(), 0x40)

    def test_startup_with_unordered_tags(self):
        model = iqc.IqcModel(self.store_with([0, 1365, 2730]))
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (2, 0, 2731))
        model = iqc.IqcModel(self.store_with([5, 2053, None]))
        self.assertEqual((model.newest_slot, model.next_tag), (0, 6))

    def test_startup_with_empty_store(self):
        model = iqc.IqcModel()
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (None, 0, 1))
        self.assertEqual(model.precomp_taps(), [0, 0, 1024] + [0] * 14 + [1024, 0, 0])
        self.assertEqual(model.restore(), (False, [0] * iqc.TAPS))
        self.assertEqual(model.status(), 0x20)

    def test_torn_slot_is_skipped(self):
        store = self.store_with([7, 9, 8])
        store[iqc.SLOT_WORDS * 1 + 5] ^= 1 << 24
        model = iqc.IqcModel(store)
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (2, 0, 9))
        self.assertEqual(model.status(), 8 << 16 | 0x40)

    def test_cut_commit(self):
        model = iqc.IqcModel(self.store_with([1, 2, None]))
        self.assertEqual((model.newest_slot, model.next_tag), (1, 3))
        samples, slots = window({}, {}, {}, {}, [])
        result = model.run_window(snapshot(2), samples, slots, cut_cycles=15)
        self.assertTrue(result.cut)
        self.assertFalse(result.strobe)
        self.assertEqual(result.store_writes[0], (42, 0))
        self.assertEqual(len(result.store_writes), 7)
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (1, 2, 3))
        self.assertEqual(model.control, iqc.CONTROL_RESET)

    def test_commit_and_restore(self):
        model = iqc.IqcModel()
        samples, slots = window({}, {}, {}, {}, [])
        result = model.run_window(snapshot(2), samples, slots)
        self.assertEqual(result.store_writes[0], (0, 0))
        self.assertEqual(result.store_writes[-1], (0, 0xA001FFE))
        self.assertEqual(result.store_writes[3], (3, 0x1400000))
        self.assertEqual(model.status(), 1 << 16 | 0x40)
        model.acc_w = [0] * iqc.TAPS
        strobe, taps = model.restore()
        self.assertTrue(strobe)
        self.assertEqual(taps[2], 1024)
        self.assertEqual((model.next_slot, model.next_tag), (1, 2))

    def trained_window(self):
        """Store slot 0 with tag 1 holding taps of 1100, then a window that moves both loops."""
        model = iqc.IqcModel()
        model.acc_h[iqc.model_index(0, 0, 0)] = 1 << 22
        model.acc_w = [1100 << 12] * iqc.TAPS
        model.commit()
        ref_i = {6: 10, 7: 20, 8: 100, 9: -30, 10: 40}
        dac_i = {6: 1, 7: 2, 8: 3, 9: 4, 10: 5}
        samples, slots = window(ref_i, {}, dac_i, {}, [Slot(True, 8, 5, -5)])
        return model, samples, slots

    def test_restore_in_pass(self):
        plain, samples, slots = self.trained_window()
        plain.run_window(snapshot(3), samples, slots)
        model, samples, slots = self.trained_window()
        store = list(model.store)
        result = model.run_window(snapshot(3), samples, slots, restore_at="pass")
        self.assertTrue(result.restored)
        self.assertTrue(result.strobe)
        self.assertEqual(result.taps, [1100] * iqc.TAPS)
        self.assertEqual(result.store_writes, [])
        self.assertEqual(model.store, store)
        self.assertEqual(model.acc_w, [1100 << 12] * iqc.TAPS)
        self.assertNotEqual(plain.acc_w, model.acc_w)
        self.assertEqual(model.acc_h, plain.acc_h)
        self.assertEqual(model.readback()[40:], plain.readback()[40:])
        self.assertEqual((model.windows, model.next_slot, model.next_tag), (1, 1, 2))

    def test_restore_after_pass(self):
        plain, samples, slots = self.trained_window()
        plain.run_window(snapshot(3), samples, slots)
        model, samples, slots = self.trained_window()
        result = model.run_window(snapshot(3), samples, slots, restore_at="commit")
        self.assertTrue(result.strobe)
        self.assertTrue(result.restored)
        self.assertTrue(result.restore_strobe)
        self.assertEqual(len(result.store_writes), 22)
        self.assertEqual(result.store_writes[-1], (21, iqc.header_word(2)))
        self.assertEqual(model.acc_w, plain.acc_w)
        self.assertEqual(model.store, plain.store)
        self.assertEqual(result.taps, plain.precomp_taps())
        self.assertNotEqual(model.acc_w, [1100 << 12] * iqc.TAPS)
        self.assertEqual((model.next_slot, model.next_tag, model.status()), (2, 3, 2 << 16 | 0x40))
        model, samples, slots = self.trained_window()
        with self.assertRaises(ValueError):
            model.run_window(snapshot(1), samples, slots, restore_at="commit")

    def test_cancel_window(self):
        model, samples, slots = self.trained_window()
        acc_h = list(model.acc_h)
        model.acc_w = [0] * iqc.TAPS
        result = model.run_window(snapshot(3), samples, slots, restore_at="capture")
        self.assertTrue(result.restored)
        self.assertTrue(result.strobe)
        self.assertEqual(result.taps, [1100] * iqc.TAPS)
        self.assertEqual(model.acc_h, acc_h)
        self.assertEqual((model.windows, model.used, model.errpow_id, model.errpow_pc), (0, 0, 0, 0))
        with self.assertRaises(ValueError):
            model.run_window(snapshot(3), samples, slots, cut_cycles=10, restore_at="pass")


class Upsets(unittest.TestCase):

    def commit_identity(self, model, count):
        for _ in range(count):
            model.commit()

    def test_parse(self):
        upset = iqc.StoreUpset.parse("50:25:2")
        self.assertEqual((upset.word, upset.bit, upset.writes, upset.fired), (50, 25, 2, False))
        for text in ("64:0:1", "3:28:1", "3:0:0", "3:0"):
            with self.assertRaises(ValueError):
                iqc.StoreUpset.parse(text)

    def test_tag_zero_is_told_from_an_empty_store(self):
        empty = iqc.IqcModel()
        self.assertEqual(empty.read(iqc.ADDR_STATUS), (iqc.STATUS_OK, 0))
        model = iqc.IqcModel()
        model.next_tag = 0
        model.commit()
        self.assertEqual(model.last_tag(), 0)
        self.assertEqual(model.read(iqc.ADDR_STATUS), (iqc.STATUS_OK, 0x40))

    def test_upset_in_newest_slot(self):
        # Tags 1 and 2 in slots 0 and 1, then a tag nibble bit of slot 1's data word 6
        model = iqc.IqcModel(upset=iqc.StoreUpset(28, 25, 1))
        model.commit()
        model.acc_w[0] = 5 << 12
        model.commit()
        self.assertTrue(model.upset.fired)
        self.assertEqual(model.store[28] >> 24, 0)
        self.assertIsNone(iqc.slot_tag(model.store, 1))

        # The restore fails and loads nothing; the tap unit keeps slot 1 and tag 2
        model.acc_w[0] = 7 << 12
        self.assertEqual(model.restore(), (False, [0] * iqc.TAPS))
        self.assertEqual(model.precomp_taps()[0], 7)
        self.assertEqual(model.status(), 2 << 16 | 0x40 | 0x20)
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (1, 2, 3))

        # Start-up falls back to slot 0 and points the next commit at slot 1 again
        model.core_reset()
        self.assertEqual(model.status(), 1 << 16 | 0x40)
        self.assertEqual(model.precomp_taps()[0], 0)
        self.assertEqual((model.newest_slot, model.next_slot, model.next_tag), (0, 1, 2))
        self.assertEqual(model.restore()[0], True)
        model.commit()
        self.assertEqual(iqc.slot_tag(model.store, 1), 2)

    def test_upset_counts_its_own_word(self):
        # Slot 1's header is written twice by each commit into slot 1, tags 2 and 5
        model = iqc.IqcModel(upset=iqc.StoreUpset(21, 0, 4))
        for _ in range(4):
            model.commit()
        self.assertEqual(model.upset.seen, 2)
        self.assertFalse(model.upset.fired)
        model.commit()
        self.assertTrue(model.upset.fired)
        self.assertEqual(model.store[21], iqc.header_word(5) ^ 1)

    def test_cut_near_the_upset_word(self):
        samples, slots = window({}, {}, {}, {}, [])
        model = iqc.IqcModel(upset=iqc.StoreUpset(3, 25, 1))
        with self.assertRaises(ValueError):
            model.run_window(snapshot(2), samples, slots, cut_cycles=21)
        model = iqc.IqcModel(upset=iqc.StoreUpset(6, 25, 1))
        model.run_window(snapshot(2), samples, slots, cut_cycles=21)
        self.assertFalse(model.upset.fired)


class Registers(unittest.TestCase):

    def test_reset_values(self):
        model = iqc.IqcModel()
        self.assertEqual(model.read(0x000), (iqc.STATUS_OK, 0x49514301))
        self.assertEqual(model.read(0x002), (iqc.STATUS_OK, 0xC08))
        self.assertEqual(model.read(0x003), (iqc.STATUS_OK, 0x400000))
        self.assertEqual(model.read(0x032), (iqc.STATUS_OK, 1024))

    def test_masks_and_errors(self):
        model = iqc.IqcModel()
        self.assertEqual(model.write(0x003, 0xFFFFFFFF), iqc.STATUS_OK)
        self.assertEqual(model.read(0x003), (iqc.STATUS_OK, 0xFF0F0F))
        self.assertEqual(model.write(0x000, 0), iqc.STATUS_ERROR)
        self.assertEqual(model.write(0x010, 0), iqc.STATUS_ERROR)
        self.assertEqual(model.read(0x009), (iqc.STATUS_ERROR, 0))
        self.assertEqual(model.read(0x044), (iqc.STATUS_ERROR, 0))

    def test_negative_tap_readback(self):
        model = iqc.IqcModel()
        model.acc_h[19] = -6144
        self.assertEqual(model.read(0x023), (iqc.STATUS_OK, 0xFFFFFFFE))


def read_vectors(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def run_plusargs(case):
    """The plusargs of the bench run in design.json that executes a case, as a dict."""
    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    found = []
    for run in runs:
        pairs = dict(token[1:].split("=", 1) for token in run.split())
        if pairs.get("case") == case:
            found.append(pairs)
    assert len(found) == 1, f"{len(found)} bench runs execute case {case}"
    return found[0]


def replay(words, store=None, upset=None):
    """Run a vector file through a model started with store and compare every expected word."""
    assert words[0] == 0x49514356, "magic"
    assert words[1] in (3, 4, 5), "interval"
    assert len(words) <= 120000, "file too long"
    assert store is None or len(store) == iqc.STORE_WORDS, "store image size"
    model = iqc.IqcModel(store, upset)
    position = 3
    pending = False
    for number in range(words[2]):
        opcode = words[position] >> 24
        argument = words[position] & 0xFFFFFF
        where = f"operation {number} at word {position}"
        position += 1
        assert not pending or (opcode == 0x03 and argument & 4), f"{where}: held trigger not followed"

        if opcode in (0x01, 0x02):
            address = argument & 0xFFFF
            error = bool(argument & (1 << 23))
            if opcode == 0x01:
                status = model.write(address, words[position])
                assert (status == iqc.STATUS_ERROR) == error, f"{where}: write status"
            else:
                status, data = model.read(address)
                assert (status == iqc.STATUS_ERROR) == error, f"{where}: read status"
                assert data == words[position], f"{where}: read {address:#x}"
            position += 1

        elif opcode in (0x03, 0x08):
            first = words[position:position + 1024]
            second = words[position + 1024:position + 2048]
            samples = [Sample(iqc.to_signed(w1, 12), iqc.to_signed(w1 >> 12, 12), iqc.to_signed(w1 >> 24, 8),
                              iqc.to_signed(w2, 8)) for w1, w2 in zip(first, second)]
            slots = [Slot(bool(w >> 20 & 1), w >> 16 & 0xF, iqc.to_signed(w, 8), iqc.to_signed(w >> 8, 8))
                     for w in words[position + 2048:position + 2112]]
            control = words[position + 2112]
            taps = words[position + 2113:position + 2133]
            position += 2133

            snapshot = model.snapshot()
            assert control & 1 == int(snapshot.precomp_enable), f"{where}: strobe bit"
            assert (control >> 4 & 0xF, control >> 8 & 0xF, control >> 16 & 0xFF) == (
                snapshot.grid_phase, snapshot.lb_skip, snapshot.lb_timeout), f"{where}: capture fields"
            assert not control & 2 or not all(slot.present for slot in slots), f"{where}: late without time-out"
            absence = control >> 2 & 3
            assert absence != 3, f"{where}: reserved absence code"
            assert not absence or not all(slot.present for slot in slots), f"{where}: lost or early arrival without an absent slot"
            assert absence != 2 or not control & 2, f"{where}: late sample after an early arrival"
            cut = argument if opcode == 0x08 else None
            restore_at = None
            if opcode == 0x03 and argument & (1 << 4):
                restore_at = "capture"
            for bit, place in ((5, "pass"), (7, "pass"), (8, "commit")):
                if opcode == 0x03 and argument & (1 << bit):
                    assert restore_at is None, f"{where}: two restores"
                    restore_at = place
            if opcode == 0x03 and argument & (1 << 6):
                assert restore_at == "pass", f"{where}: loop switched off without a restore in the pass"
                model.write(iqc.ADDR_CONTROL, model.control & ~2)
            result = model.run_window(snapshot, samples, slots, cut_cycles=cut, restore_at=restore_at)
            assert bool(control >> 12 & 1) == result.restore_strobe, f"{where}: restore strobe bit"
            if snapshot.precomp_enable or result.restored:
                assert taps == [iqc.to_unsigned(tap) for tap in result.taps], f"{where}: strobe taps"
            pending = opcode == 0x03 and bool(argument & 2)
            if pending:
                model.dropped += 1

        elif opcode == 0x04:
            assert argument & 0xFFFF >= 4, f"{where}: reset too short"
            assert argument & ~(1 << 23) < 1 << 16, f"{where}: reset argument"
            model.core_reset()
            assert bool(argument >> 23 & 1) == (model.newest_slot is not None), f"{where}: start-up load flag"
        elif opcode == 0x05:
            assert argument < 4, f"{where}: restore argument"
            assert bool(argument >> 1 & 1) == (model.newest_slot is None), f"{where}: no-slot flag"
            strobe, taps = model.restore()
            assert words[position] == int(strobe), f"{where}: restore strobe"
            if strobe:
                assert words[position + 1:position + 21] == [iqc.to_unsigned(t) for t in taps], f"{where}: restore taps"
            position += 21
        elif opcode == 0x06:
            assert argument >= 4, f"{where}: reset too short"
        elif opcode == 0x07:
            assert words[position:position + 43] == model.readback(), f"{where}: readback"
            position += 43
        elif opcode == 0x00:
            assert number == words[2] - 1, f"{where}: END before the last operation"
        else:
            raise AssertionError(f"{where}: opcode {opcode:#x}")
    assert position == len(words), "words after the last operation"
    assert words[position - 1] == 0, "no END"
    assert upset is None or upset.fired, "the store upset never struck"


def vector_files(pattern):
    """Vector files of gen_cases.py, leaving out those of the 1.3 tap store."""
    return sorted(path for path in CASES.glob(pattern) if not path.stem.endswith("_1_3"))


class CommittedVectors(unittest.TestCase):

    def test_every_file_replays(self):
        paths = vector_files("*.hex")
        self.assertGreaterEqual(len(paths), 9)
        for path in paths:
            with self.subTest(case=path.stem):
                self.assertTrue(path.read_text().startswith("// generated by tests/cases/gen_cases.py"))
                plusargs = run_plusargs(path.stem)
                image = path.with_suffix(".store")
                store = None
                if image.exists():
                    self.assertEqual(plusargs.get("tap_store_image"), f"tests/cases/{image.name}")
                    store = read_vectors(image)
                else:
                    self.assertNotIn("tap_store_image", plusargs)
                upset = plusargs.get("tap_store_upset")
                replay(read_vectors(path), store, None if upset is None else iqc.StoreUpset.parse(upset))

    def test_store_images(self):
        images = vector_files("*.store")
        self.assertGreaterEqual(len(images), 2)
        for image in images:
            with self.subTest(image=image.name):
                self.assertTrue(image.read_text().startswith("// generated by tests/cases/gen_cases.py"))
                self.assertTrue(image.with_suffix(".hex").exists())
                store = read_vectors(image)
                self.assertEqual(len(store), iqc.STORE_WORDS)
                self.assertTrue(all(word < 1 << 28 for word in store))

    def test_forged_store_is_needed(self):
        words = read_vectors(CASES / "tap_store.hex")
        with self.assertRaises(AssertionError):
            replay(words)

    def test_upset_is_needed(self):
        words = read_vectors(CASES / "restore.hex")
        store = read_vectors(CASES / "restore.store")
        with self.assertRaises(AssertionError):
            replay(words, store)
        # An accumulator bit instead of a tag bit passes the intact test
        upset = iqc.StoreUpset.parse(run_plusargs("restore")["tap_store_upset"])
        upset.bit = 3
        with self.assertRaises(AssertionError):
            replay(words, store, upset)

    def test_corrupt_file_is_caught(self):
        words = read_vectors(CASES / "workload.hex")
        # The last tap of the first window
        words[3 + 3 * 2 + 2133] ^= 1
        with self.assertRaises(AssertionError):
            replay(words)


if __name__ == "__main__":
    unittest.main()
