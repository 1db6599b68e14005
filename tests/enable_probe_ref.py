# ============================================================================
# enable_probe_ref.py : model weight set from dumped R and h
# ============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import solve  # noqa: E402

COV_ENTRIES = 250
CHANNEL_ENTRIES = 64
CARRIERS = 2


def part(value):
    value &= (1 << 24) - 1
    return value - (1 << 24) if value & (1 << 23) else value


def bank_value(word):
    return complex(part(word >> 24), part(word))


def weight_word(w):
    return ((int(w.real) & 0xFFFF) << 16) | (int(w.imag) & 0xFFFF)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: enable_probe_ref.py DUMP SET")
    words = [int(line, 16) for line in Path(sys.argv[1]).read_text().split()]
    per_carrier = COV_ENTRIES + CHANNEL_ENTRIES
    if len(words) != CARRIERS * per_carrier:
        sys.exit(f"{sys.argv[1]}: {len(words)} words, expected {CARRIERS * per_carrier}")

    # Set words by carrier, tap and antenna, then the two shifts
    lines = []
    shifts = []
    for carrier in range(CARRIERS):
        block = words[carrier * per_carrier:(carrier + 1) * per_carrier]
        R = [bank_value(w) for w in block[:COV_ENTRIES]]
        h = [bank_value(w) for w in block[COV_ENTRIES:]]
        weights, shift = solve.solve_slot(R, h)
        for tap in weights:
            for w in tap:
                lines.append(f"{weight_word(w):08x}")
        shifts.append(shift)
    lines += [f"{s:08x}" for s in shifts]
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
