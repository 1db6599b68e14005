# ============================================================================
# ceq_model.py : bit-exact model of the equalizer block
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import est
except ImportError:
    est = None

try:
    import solve
except ImportError:
    solve = None

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TAPS           = 32
ANTENNAS       = 2
CARRIERS       = 2
DECISION_DELAY = 8
SLOT_CHIPS     = 2560
RADIO_CHIPS    = 38400
MIN_WORD_GAP   = 20
HISTORY_CHIPS  = 64
COV_HISTORY    = 15
SMP_W          = 12
WGT_W          = 16
DROP_MAX       = 0xFFFF

# STATUS sticky bits
SOLVE_LATE    = 1 << 8
SOF_REALIGN   = 1 << 9
FIFO0_OVF     = 1 << 10
FIFO1_OVF     = 1 << 11
SOLVE_DROPPED = 1 << 12


def solver_available():
    """True when the estimator and solver models give the agreed functions."""
    if est is None or solve is None:
        return False
    for name in ("scrambling_code", "slot_covariance", "slot_channel"):
        if not hasattr(est, name):
            return False
    return hasattr(solve, "solve_slot")


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack_pair(pair, bits):
    mask = (1 << bits) - 1
    return ((pair[0] & mask) << bits) | (pair[1] & mask)


def unpack_pair(field, bits):
    return (signed(field >> bits, bits), signed(field, bits))


def pack_word(samples):
    """96-bit sample word from samples[carrier][antenna] = (I, Q)."""
    word = 0
    for carrier in range(CARRIERS):
        for antenna in range(ANTENNAS):
            word = (word << 24) | pack_pair(samples[carrier][antenna], SMP_W)
    return word


def unpack_word(word):
    samples = [[None, None], [None, None]]
    for carrier in range(CARRIERS):
        for antenna in range(ANTENNAS):
            position = 72 - 48 * carrier - 24 * antenna
            samples[carrier][antenna] = unpack_pair(word >> position, SMP_W)
    return samples


def round_saturate(value, shift):
    """Add half, shift right arithmetically, saturate to 12 bits."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value, SMP_W)


# ----------------------------------------------------------------------------
# Output chip record
# ----------------------------------------------------------------------------

class Chip:
    def __init__(self, carrier, word_index, number, sof, value):
        self.carrier = carrier
        self.word_index = word_index
        self.number = number
        self.sof = sof
        self.value = value
        self.optional = False
        self.segment = False

    @property
    def data(self):
        return pack_pair(self.value, SMP_W)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Block:
    """Word-level model of the block: one call per valid word on smp_data."""

    def __init__(self, use_solver=True):
        self.use_solver = use_solver and solver_available()
        self.code_cache = {}
        self.enable = False
        self.solve_en = False
        self.sw_own = False
        self.commit_pending = False
        self.commit_shift = [0, 0]
        self._scram = [1, 1]
        self._wshift = [0, 0]
        self.bus_reset()
        self.hclk_fresh = False
        self.core_reset()
        self.core_ready = True
        self.word_index = 0

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def bus_reset(self):
        """hresetn: the hclk registers only; clk keeps its last configuration."""
        self.smp_drop = 0
        self.sticky = 0
        self.hclk_fresh = True

    # A write of SCRAMn or WSHIFT carries the whole hclk register set to clk.
    # After hresetn that includes CTRL at its reset value, which unaligns.
    @property
    def scram(self):
        return self._scram

    @scram.setter
    def scram(self, value):
        if self.hclk_fresh:
            self.write_ctrl(False, False, sw_own=False)
        self._scram = list(value)

    @property
    def wshift(self):
        return self._wshift

    @wshift.setter
    def wshift(self, value):
        if self.hclk_fresh:
            self.write_ctrl(False, False, sw_own=False)
        self._wshift = list(value)

    def core_reset(self):
        """rst_n or BIST: clk state, every bank cleared to zero."""
        self.bank = {}
        self.coef = [[[[(0, 0), (0, 0)] for _ in range(TAPS)] for _ in range(CARRIERS)]
                     for _ in range(2)]
        self.shift = [[0, 0], [0, 0]]
        self.set_valid = False
        self.active_set = 0
        self.aligned = False
        self.chip = 0
        self.phase = 0
        self.serial = 0
        self.last_cycle = None
        self.history = {}
        self.pending = {}

    def begin_core_clear(self):
        self.core_reset()
        self.core_ready = False

    def end_core_clear(self):
        self.core_ready = True

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def write_ctrl(self, enable, solve_en, sw_own, commit=False):
        # The first write after hresetn carries every hclk register, reset values included
        if self.hclk_fresh:
            self._scram = [1, 1]
            self._wshift = [0, 0]
            self.hclk_fresh = False
        if not enable:
            self.aligned = False
        self.enable = enable
        self.solve_en = solve_en
        self.sw_own = sw_own
        if sw_own:
            self.drop_pending_solve()
        # The commit keeps the shifts of its own transfer, whatever WSHIFT holds later
        if commit and not self.commit_pending:
            self.commit_pending = True
            self.commit_shift = list(self._wshift)

    def window_write(self, weight_set, carrier, tap, antenna, value):
        """True for OKAY, False for ERROR."""
        if not self.core_ready or not self.sw_own:
            return False
        if weight_set == self.active_set:
            return False
        self.coef[weight_set][carrier][tap][antenna] = value
        return True

    @property
    def next_set(self):
        return 1 - self.active_set

    # ------------------------------------------------------------------
    # Sample words
    # ------------------------------------------------------------------

    def word(self, cycle, sof, data):
        """Take one valid word; returns the chips that its frame produces."""
        index = self.word_index
        self.word_index += 1
        if not self.enable:
            return []
        if not self.core_ready:
            self.count_drop()
            return []
        spaced = self.last_cycle is None or cycle - self.last_cycle >= MIN_WORD_GAP
        if not self.aligned:
            if not (sof and spaced):
                return []
            self.start_epoch(realign=False)
            return self.accept(index, cycle, data)
        if not spaced:
            self.count_drop()
            return []
        if sof and not (self.chip == 0 and self.phase == 0):
            self.sticky |= SOF_REALIGN
            self.start_epoch(realign=True)
        return self.accept(index, cycle, data)

    def count_drop(self):
        self.smp_drop = min(self.smp_drop + 1, DROP_MAX)

    def start_epoch(self, realign):
        """Counters restart at chip 0; older bank words stay as history."""
        self.aligned = True
        self.chip = 0
        self.phase = 0
        self.serial = 0
        snapshot = {}
        for back in range(1, COV_HISTORY + 1):
            for carrier in range(CARRIERS):
                for phase in range(2):
                    pair = self.bank.get((carrier, -back % HISTORY_CHIPS, phase),
                                         [(0, 0), (0, 0)])
                    snapshot[(carrier, -back, phase)] = pair
        self.history = snapshot
        if realign:
            self.pending = {}

    def accept(self, index, cycle, data):
        self.last_cycle = cycle
        samples = unpack_word(data)
        address = self.chip % HISTORY_CHIPS
        for carrier in range(CARRIERS):
            self.bank[(carrier, address, self.phase)] = samples[carrier]
            self.history[(carrier, self.serial, self.phase)] = samples[carrier]

        if self.phase == 0 and self.chip % SLOT_CHIPS == 0:
            self.slot_boundary()

        chips = []
        if self.phase == 1:
            if self.set_valid:
                for carrier in range(CARRIERS):
                    chips.append(self.filter_chip(carrier, index))
            if self.chip % SLOT_CHIPS == SLOT_CHIPS - 1:
                self.slot_end()
            self.chip = (self.chip + 1) % RADIO_CHIPS
            self.serial += 1
        self.phase ^= 1
        return chips

    # ------------------------------------------------------------------
    # Filter of one carrier for the current chip
    # ------------------------------------------------------------------

    def filter_chip(self, carrier, index):
        weights = self.coef[self.active_set][carrier]
        total_re = 0
        total_im = 0
        for tap in range(TAPS):
            back, odd_tap = divmod(tap, 2)
            phase = 0 if odd_tap else 1
            pair = self.bank.get((carrier, (self.chip - back) % HISTORY_CHIPS, phase))
            if pair is None:
                continue
            for antenna in range(ANTENNAS):
                w_re, w_im = weights[tap][antenna]
                s_re, s_im = pair[antenna]
                total_re += w_re * s_re - w_im * s_im
                total_im += w_re * s_im + w_im * s_re
        shift = self.shift[self.active_set][carrier]
        value = (round_saturate(total_re, shift), round_saturate(total_im, shift))
        sof = self.chip == DECISION_DELAY
        return Chip(carrier, index, self.chip, sof, value)

    # ------------------------------------------------------------------
    # Weight sets at slot boundaries
    # ------------------------------------------------------------------

    def slot_boundary(self):
        slot = self.serial // SLOT_CHIPS
        result = self.pending.pop(slot, None)
        if self.commit_pending:
            weight_set = self.next_set
            self.shift[weight_set] = list(self.commit_shift)
            self.activate(weight_set)
            self.commit_pending = False
            self.sw_own = False
        elif result is not None and not result["dropped"]:
            self.activate_solver_set(result)

        # The solve that runs in the new slot sees the ownership left after a commit
        if self.sw_own:
            self.drop_pending_solve()

    def activate_solver_set(self, result):
        weight_set = self.next_set
        for carrier in range(CARRIERS):
            weights, shift = result["carriers"][carrier]
            for tap in range(TAPS):
                for antenna in range(ANTENNAS):
                    w = weights[tap][antenna]
                    self.coef[weight_set][carrier][tap][antenna] = (int(w.real), int(w.imag))
            self.shift[weight_set][carrier] = shift
        self.activate(weight_set)

    def activate(self, weight_set):
        self.active_set = weight_set
        self.set_valid = True

    def drop_pending_solve(self):
        for result in self.pending.values():
            if not result["dropped"]:
                result["dropped"] = True
                self.sticky |= SOLVE_DROPPED

    # ------------------------------------------------------------------
    # Estimator and solver, once per complete slot
    # ------------------------------------------------------------------

    def scrambling(self, carrier):
        x0 = self.scram[carrier]
        if x0 not in self.code_cache:
            self.code_cache[x0] = est.scrambling_code(x0, RADIO_CHIPS)
        return self.code_cache[x0]

    def slot_end(self):
        if not (self.use_solver and self.solve_en):
            return
        slot = self.serial // SLOT_CHIPS
        first_serial = slot * SLOT_CHIPS
        first_chip = self.chip - (SLOT_CHIPS - 1)
        carriers = []
        for carrier in range(CARRIERS):
            streams = [dict() for _ in range(4)]
            for offset in range(-COV_HISTORY, SLOT_CHIPS):
                for phase in range(2):
                    pair = self.history[(carrier, first_serial + offset, phase)]
                    for antenna in range(ANTENNAS):
                        streams[2 * phase + antenna][first_chip + offset] = complex(*pair[antenna])
            R = est.slot_covariance(streams, first_chip)
            h = est.slot_channel(streams, self.scrambling(carrier), first_chip)
            carriers.append(solve.solve_slot(R, h))
        self.pending[slot + 2] = {"carriers": carriers, "dropped": False}
        for key in [k for k in self.history if k[1] < first_serial + SLOT_CHIPS - COV_HISTORY]:
            del self.history[key]
