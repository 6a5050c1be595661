"""Bit-exact reference of the de-rate-matcher's data path.

A codeblock is described by a `Descriptor`. `refusal` applies the push check, `positions` maps every e index to its
decoder index, `beats` builds the input beats from the LLRs in e order, and `expected_words` gives the low and high
bound of every output word. The two bounds differ only where saturation makes the result depend on the order in
which contributions to one position are added. `bank_place` gives where the banks hold a decoder index, which the
ports do not show.
"""

from dataclasses import dataclass, fields

LANES = 16
STREAMS = 8
LLR_MAX = 127
FILLER_LLR = 127
NCB_EFF_MIN = 128
NCB_MAX = 12672
ZC_MIN = 2
ZC_MAX = 384
E_MAX = 131071
QM_VALUES = (2, 4, 6, 8)

# Field widths of cb_desc_t, from the least significant field up
FIELD_BITS = (
    ("tag", 8),
    ("e", 17),
    ("qm", 4),
    ("k0", 14),
    ("ncb", 14),
    ("filler_start", 14),
    ("filler_len", 14),
    ("zc", 9),
)
DESC_BITS = sum(bits for _, bits in FIELD_BITS)


@dataclass(frozen=True)
class Descriptor:
    tag: int
    e: int
    qm: int
    k0: int
    ncb: int
    filler_start: int
    filler_len: int
    zc: int

    def __post_init__(self):
        for name, bits in FIELD_BITS:
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit in {bits} bits")

    def pack(self) -> int:
        """The 94-bit cb_desc_t value, tag in the low bits."""
        value = 0
        shift = 0
        for name, bits in FIELD_BITS:
            value |= getattr(self, name) << shift
            shift += bits
        return value

    @classmethod
    def unpack(cls, value: int) -> "Descriptor":
        values = {}
        for name, bits in FIELD_BITS:
            values[name] = value & ((1 << bits) - 1)
            value >>= bits
        return cls(**values)

    def with_tag(self, tag: int) -> "Descriptor":
        values = {field.name: getattr(self, field.name) for field in fields(self)}
        values["tag"] = tag & 0xFF
        return Descriptor(**values)


def refusal(desc: Descriptor) -> str | None:
    """Reason why a push of desc is refused, or None when it is accepted."""
    if desc.qm not in QM_VALUES:
        return "qm not 2, 4, 6 or 8"
    if not desc.qm <= desc.e <= E_MAX:
        return "e out of range"
    if desc.e % desc.qm:
        return "e not a multiple of qm"
    if desc.ncb < NCB_EFF_MIN:
        return f"ncb below {NCB_EFF_MIN}"
    if desc.ncb > NCB_MAX:
        return f"ncb above {NCB_MAX}"
    if not ZC_MIN <= desc.zc <= ZC_MAX:
        return "zc out of range"
    if desc.k0 >= desc.ncb:
        return "k0 not below ncb"
    if desc.filler_start + desc.filler_len > desc.ncb:
        return "filler span past ncb"
    if desc.ncb - desc.filler_len < NCB_EFF_MIN:
        return f"fewer than {NCB_EFF_MIN} non-filler positions"
    return None


# Geometry

def llrs_per_stream(desc: Descriptor) -> int:
    return desc.e // desc.qm


def beat_count(desc: Descriptor) -> int:
    return (llrs_per_stream(desc) + 1) // 2


def ncb_eff(desc: Descriptor) -> int:
    return desc.ncb - desc.filler_len


def repetition(desc: Descriptor) -> bool:
    return desc.e > ncb_eff(desc)


def word_count(desc: Descriptor) -> int:
    return (2 * desc.zc + desc.ncb + LANES - 1) // LANES


def output_bound(desc: Descriptor) -> float:
    """LLRs a cycle that the drain allows for back-to-back codeblocks of this descriptor."""
    return LANES * desc.e / (2 * desc.zc + desc.ncb)


def is_filler(desc: Descriptor, position: int) -> bool:
    return desc.filler_start <= position < desc.filler_start + desc.filler_len


def k0_index(desc: Descriptor) -> int:
    """Non-filler index n0 of k0; a k0 inside the filler span starts at the span's end."""
    if desc.k0 < desc.filler_start:
        index = desc.k0
    elif desc.k0 < desc.filler_start + desc.filler_len:
        index = desc.filler_start
    else:
        index = desc.k0 - desc.filler_len
    return index % ncb_eff(desc)


def nonfiller_to_pos(desc: Descriptor, index: int) -> int:
    if index < desc.filler_start:
        return index
    return index + desc.filler_len


def positions(desc: Descriptor) -> list[int]:
    """Decoder index q = 2Zc + p of every e index k = 0..E-1."""
    offset = 2 * desc.zc
    n0 = k0_index(desc)
    modulus = ncb_eff(desc)
    return [offset + nonfiller_to_pos(desc, (n0 + k) % modulus) for k in range(desc.e)]


def stream_setup(desc: Descriptor) -> dict:
    """Outputs of stream_setup for desc. Only the first Qm entries of the start lists are checked."""
    length = llrs_per_stream(desc)
    modulus = ncb_eff(desc)
    n0 = k0_index(desc)
    start_index = [(n0 + stream * length) % modulus for stream in range(STREAMS)]
    return {
        "llrs_per_stream": length,
        "ncb_eff": modulus,
        "repetition": repetition(desc),
        "start_index": start_index,
        "start_pos": [nonfiller_to_pos(desc, index) for index in start_index],
    }


# Bank map: 32-LLR bank words alternate between the two banks of a set, and each bank word holds two output words

BANK_LANES = 32
BANKS = 2
BANK_DEPTH = 256
POSITIONS_MAX = 2 * ZC_MAX + NCB_MAX
BANK_WORDS_MAX = (POSITIONS_MAX + BANK_LANES - 1) // BANK_LANES
BANK_ADDRESSES_MAX = (BANK_WORDS_MAX + BANKS - 1) // BANKS


def bank_word(q: int) -> int:
    return q // BANK_LANES


def bank_lane(q: int) -> int:
    return q % BANK_LANES


def bank_of(q: int) -> int:
    return bank_word(q) % BANKS


def bank_address(q: int) -> int:
    return bank_word(q) // BANKS


def bank_place(q: int) -> tuple[int, int, int]:
    """(bank, address, lane) that hold decoder index q."""
    return bank_of(q), bank_address(q), bank_lane(q)


def bank_word_count(desc: Descriptor) -> int:
    """Bank words that the drain reads for desc."""
    return (2 * desc.zc + desc.ncb + BANK_LANES - 1) // BANK_LANES


def output_word_place(k: int) -> tuple[int, int, int]:
    """(bank, address, first lane) of the half bank word that output word k is sent from."""
    q = k * LANES
    return bank_of(q), bank_address(q), bank_lane(q)


# Input beats

def arrival_order(desc: Descriptor) -> list[int]:
    """e index of every LLR in the order in which it arrives (symbol by symbol, LLR i of symbol j is e[i*E/Qm + j])."""
    length = llrs_per_stream(desc)
    return [row * length + symbol for symbol in range(length) for row in range(desc.qm)]


def beats(desc: Descriptor, e_llrs: list[int]) -> list[int]:
    """128-bit beat values carrying the LLRs of e_llrs (signed, e order)."""
    if len(e_llrs) != desc.e:
        raise ValueError(f"{len(e_llrs)} LLRs for E = {desc.e}")
    length = llrs_per_stream(desc)
    values = []
    for beat in range(beat_count(desc)):
        value = 0
        for half in range(2):
            symbol = 2 * beat + half
            if symbol >= length:
                continue
            for row in range(desc.qm):
                byte = e_llrs[row * length + symbol] & 0xFF
                value |= byte << (64 * half + 8 * row)
        values.append(value)
    return values


def signed_byte(value: int) -> int:
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def llrs_from_beats(desc: Descriptor, beat_values: list[int]) -> list[int | None]:
    """LLRs in e order read back from the first beats of a codeblock; None where no beat carried them yet."""
    length = llrs_per_stream(desc)
    llrs: list[int | None] = [None] * desc.e
    for beat, value in enumerate(beat_values[:beat_count(desc)]):
        for half in range(2):
            symbol = 2 * beat + half
            if symbol >= length:
                continue
            for row in range(desc.qm):
                llrs[row * length + symbol] = signed_byte(value >> (64 * half + 8 * row))
    return llrs


# Saturating accumulation

def clamp(value: int) -> int:
    return max(-LLR_MAX, min(LLR_MAX, value))


def saturating_sum(values, start: int = 0) -> int:
    """Sum in the given order, each partial sum held to [-127, +127]; -128 is read as -127."""
    total = start
    for value in values:
        total = clamp(total + max(value, -LLR_MAX))
    return total


def order_bounds(values) -> tuple[int, int]:
    """Lowest and highest result over every order of adding values to zero with saturation."""
    values = [max(value, -LLR_MAX) for value in values]
    negatives = [value for value in values if value < 0]
    positives = [value for value in values if value >= 0]
    negatives_first = saturating_sum(negatives + positives)
    positives_first = saturating_sum(positives + negatives)
    return min(negatives_first, positives_first), max(negatives_first, positives_first)


# Output words

def expected_lanes(desc: Descriptor, e_llrs: list[int | None], received: int | None = None) -> list[tuple[int, int]]:
    """(low, high) of every decoder index 0..16W-1.

    Entries of e_llrs that are None do not contribute. With received given, only the first received LLRs in
    arrival order contribute (a codeblock closed short).
    """
    if len(e_llrs) != desc.e:
        raise ValueError(f"{len(e_llrs)} LLRs for E = {desc.e}")
    size = LANES * word_count(desc)
    contributions: list[list[int]] = [[] for _ in range(size)]
    decoder_index = positions(desc)
    if received is None:
        taken = range(desc.e)
    else:
        taken = arrival_order(desc)[:received]
    for k in taken:
        if e_llrs[k] is not None:
            contributions[decoder_index[k]].append(e_llrs[k])

    offset = 2 * desc.zc
    end = offset + desc.ncb
    lanes = []
    for q in range(size):
        if offset <= q < end and is_filler(desc, q - offset):
            lanes.append((FILLER_LLR, FILLER_LLR))
        elif contributions[q]:
            lanes.append(order_bounds(contributions[q]))
        else:
            lanes.append((0, 0))
    return lanes


def pack_word(lanes: list[int]) -> int:
    """128-bit word from 16 signed lanes, lane j in byte j."""
    value = 0
    for lane, llr in enumerate(lanes):
        value |= (llr & 0xFF) << (8 * lane)
    return value


def unpack_word(value: int) -> list[int]:
    return [signed_byte(value >> (8 * lane)) for lane in range(LANES)]


def expected_words(desc: Descriptor, e_llrs: list[int | None], received: int | None = None) -> list[tuple[int, int]]:
    """(low, high) 128-bit bound words for output words k = 0..W-1; equal words are exact."""
    lanes = expected_lanes(desc, e_llrs, received)
    words = []
    for start in range(0, len(lanes), LANES):
        group = lanes[start:start + LANES]
        words.append((pack_word([low for low, _ in group]), pack_word([high for _, high in group])))
    return words


def word_within(value: int, bound: tuple[int, int]) -> bool:
    """True when every lane of value lies between the lanes of the low and high bound words."""
    low, high = bound
    return all(lo <= got <= hi for got, lo, hi in zip(unpack_word(value), unpack_word(low), unpack_word(high)))
