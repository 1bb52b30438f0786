"""Engine constants"""

VARIANT_LABEL = 0
VARIANT_OVERLAY = 1
VARIANT_NAMES = {"label": VARIANT_LABEL, "overlay": VARIANT_OVERLAY}

# Link frame codes
CODE_IDLE = 0x1
CODE_SOF = 0x2
CODE_DATA = 0x3
CODE_HOLD = 0x4
CODE_ABORT = 0x5
CODE_IDLE_EMPTY = 0x6
CODE_EOF = 0x8

TRAIN_NIBBLE = 0xC
TRAIN_BYTE = TRAIN_NIBBLE * 0x11

INGRESS_WORD_BYTES = 6
EGRESS_WORD_BYTES = 8

# Packet length limits, S counts the link CRC
S_MIN = 64
S_MAX = 9216
S_FIELD_MAX = (1 << 14) - 1

# Table geometry
BANKS = 6
BANK_ROWS = 512
ENTRIES = BANKS * BANK_ROWS
ENTRY_BYTES = 64
ENTRY_WORDS = 8
CODE_WORD_BITS = 72
CODE_BITS = ENTRY_WORDS * CODE_WORD_BITS
SLICE_BITS = 36
SLICES = CODE_BITS // SLICE_BITS

MAX_DEPTH_CHOICES = (6, 7)

# Drop causes, also the drop counter index
DROP_NONE = 0
DROP_ECC = 1
DROP_POINTER = 2
DROP_DEPTH = 3
DROP_LENGTH = 4
DROP_CRC = 5
DROP_MISMATCH = 6
DROP_FLUSH = 7

DROP_NAMES = {
    DROP_NONE: "none",
    DROP_ECC: "ecc",
    DROP_POINTER: "pointer",
    DROP_DEPTH: "depth",
    DROP_LENGTH: "length",
    DROP_CRC: "crc",
    DROP_MISMATCH: "mismatch",
    DROP_FLUSH: "flush",
}

# Ingress admission by frame-start credits (specification, D7, D9 and D10)
CREDITS_MAX = 8
LATENCY_WORDS = 300
UNLOADED_WORDS = {(VARIANT_LABEL, 6): 100, (VARIANT_LABEL, 7): 107,
                  (VARIANT_OVERLAY, 6): 103, (VARIANT_OVERLAY, 7): 110}

# Counter words are 36 bits wide
COUNTER_MASK = (1 << 36) - 1


def variant_number(variant):
    if isinstance(variant, str):
        try:
            return VARIANT_NAMES[variant.lower()]
        except KeyError:
            raise ValueError(f"unknown variant {variant!r}") from None
    if variant not in (VARIANT_LABEL, VARIANT_OVERLAY):
        raise ValueError(f"unknown variant {variant!r}")
    return variant


def check_max_depth(max_depth):
    if max_depth not in MAX_DEPTH_CHOICES:
        raise ValueError(f"MAX_DEPTH must be 6 or 7, not {max_depth!r}")
    return max_depth


def header_max(variant, max_depth):
    """Largest header of a build in bytes."""
    if variant_number(variant) == VARIANT_LABEL:
        return 14 + 8 + 4 * check_max_depth(max_depth) + 4
    return 74 * check_max_depth(max_depth)


def credit_charge(variant, max_depth):
    """Owed egress words charged to each credit when it is granted."""
    return -(-header_max(variant, max_depth) // EGRESS_WORD_BYTES) + 1


def latency_budget(variant, max_depth):
    """Words of credit charges that may stand on T_u, 2 us less 3 spare."""
    return LATENCY_WORDS - UNLOADED_WORDS[(variant_number(variant), check_max_depth(max_depth))] - 3


def idle_credits(variant, max_depth):
    """Credits outstanding once an idle engine has granted all it may: a credit is granted
    while the charges of those already outstanding fit the budget."""
    return min(CREDITS_MAX, latency_budget(variant, max_depth) // credit_charge(variant, max_depth) + 1)
