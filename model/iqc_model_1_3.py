"""Reference model of Lofoten-IQC with the tap store of revision 1.3."""

import iqc_model as base
from iqc_model import *  # noqa: F401,F403
from iqc_model import SLOT_WORDS, STORE_SLOTS, TAG_MODULUS, TAPS, header_word, tag_is_newer

# iqc_model.py has no __all__ and no private names, so the star import takes
# its whole API. Fail here rather than leave a name behind in the 1.2 module.
_missing = [name for name in vars(base) if not name.startswith("__") and name not in globals()]
if _missing:
    raise ImportError(f"names of iqc_model not taken over: {_missing}")


# Tap store words

def acc_parity(acc):
    """Bit i is the XOR of the accumulator bits j with j mod 4 == i."""
    acc &= 0xFFFFFF
    parity = 0
    while acc:
        parity ^= acc & 0xF
        acc >>= 4
    return parity


def check_nibble(tag, acc):
    return (tag & 0xF) ^ acc_parity(acc)


def data_word(tag, acc):
    return (check_nibble(tag, acc) << 24) | (acc & 0xFFFFFF)


def data_word_passes(word, tag):
    return word >> 24 == check_nibble(tag, word & 0xFFFFFF)


def slot_tag(store, slot):
    """Tag of an intact slot, or None."""
    base_word = SLOT_WORDS * slot
    header = store[base_word]
    tag = (header >> 12) & 0xFFF
    if header != header_word(tag):
        return None
    for t in range(TAPS):
        if not data_word_passes(store[base_word + 1 + t], tag):
            return None
    return tag


def newest_intact(store):
    """(slot, tag) of the newest intact slot, or None, with a tie kept by the lower index."""
    best = None
    for slot in range(STORE_SLOTS):
        tag = slot_tag(store, slot)
        if tag is None:
            continue
        if best is None or tag_is_newer(tag, best[1]):
            best = (slot, tag)
    return best


class IqcModel(base.IqcModel):
    """Core state between windows, with the 1.3 tap store."""

    def startup(self):
        newest = newest_intact(self.store)
        if newest is None:
            self.newest_slot = None
            self.newest_tag = None
            self.next_slot = 0
            self.next_tag = 1
            return
        slot, tag = newest
        self.newest_slot = slot
        self.newest_tag = tag
        self.next_slot = (slot + 1) % STORE_SLOTS
        self.next_tag = (tag + 1) % TAG_MODULUS
        self.load_slot(slot)

    def commit_writes(self):
        slot = self.next_slot
        tag = self.next_tag
        base_word = SLOT_WORDS * slot
        writes = [(base_word, 0)]
        writes += [(base_word + 1 + t, data_word(tag, self.acc_w[t])) for t in range(TAPS)]
        writes.append((base_word, header_word(tag)))
        return writes

    def restore(self):
        """(strobe, taps) of a restore served while idle."""
        tag = None if self.newest_slot is None else slot_tag(self.store, self.newest_slot)
        if tag is None:
            self.restore_failed = True
            return False, [0] * TAPS
        self.restore_failed = False
        self.load_slot(self.newest_slot)
        return True, self.precomp_taps()

