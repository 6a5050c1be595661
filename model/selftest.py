"""Self-checks of the reference model against hand-worked cases; exits with 1 on any failure."""

import itertools
import random
import sys

from .block import Block, Event, register_writes, run
from .drm import (
    BANK_ADDRESSES_MAX,
    BANK_DEPTH,
    BANK_WORDS_MAX,
    NCB_EFF_MIN,
    POSITIONS_MAX,
    Descriptor,
    bank_address,
    bank_lane,
    bank_of,
    bank_place,
    bank_word,
    bank_word_count,
    beats,
    expected_words,
    llrs_from_beats,
    order_bounds,
    output_word_place,
    pack_word,
    positions,
    refusal,
    saturating_sum,
    stream_setup,
    word_count,
    word_within,
)

failures = []


def shown(value):
    if isinstance(value, bool) or not isinstance(value, (int, list, tuple)):
        return repr(value)
    if isinstance(value, int):
        return hex(value)
    return "[" + ", ".join(shown(item) for item in value) + "]"


def check(name, got, want):
    if got != want:
        failures.append(name)
        print(f"FAIL {name}\n  got  {shown(got)}\n  want {shown(want)}")


def desc(**overrides):
    values = dict(tag=0, e=8, qm=2, k0=0, ncb=128, filler_start=0, filler_len=0, zc=2)
    values.update(overrides)
    return Descriptor(**values)


def walk_positions(d):
    """Circular walk over buffer positions from k0, stepping over filler, written without non-filler indices."""
    filler = set(range(d.filler_start, d.filler_start + d.filler_len))
    position = d.k0
    while position in filler:
        position = (position + 1) % d.ncb
    result = []
    while len(result) < d.e:
        result.append(2 * d.zc + position)
        position = (position + 1) % d.ncb
        while position in filler:
            position = (position + 1) % d.ncb
    return result


def tiny_codeblock():
    # QPSK, E = 8, Zc = 2, Ncb = 128: e0..e7 land on q = 4..11 of word 0, words 1 to 8 stay empty
    d = desc(tag=5)
    llrs = [1, 2, 3, 4, 5, 6, 7, -128]
    check("tiny positions", positions(d), [4, 5, 6, 7, 8, 9, 10, 11])
    check("tiny beats", beats(d, llrs), [
        0x0000000000000602_0000000000000501,
        0x0000000000008004_0000000000000703,
    ])
    check("tiny words", expected_words(d, llrs), [
        (0x00000000_81070605_04030201_00000000,) * 2,
    ] + [(0, 0)] * 8)
    check("tiny readback", llrs_from_beats(d, beats(d, llrs)), llrs)


def filler_and_wrap():
    # The specification's example: filler at 8..15 and k0 = 10 inside it, so e0 lands on position 16. Ncb' = 128
    # and E/Qm = 136, so stream 0 wraps once and hits 16..23 again, and stream 1 starts at position 24.
    d = desc(e=272, ncb=136, k0=10, filler_start=8, filler_len=8)
    stream0 = list(range(16, 136)) + list(range(0, 8)) + list(range(16, 24))
    stream1 = list(range(24, 136)) + list(range(0, 8)) + list(range(16, 32))
    want = [4 + position for position in stream0 + stream1]
    check("filler positions", positions(d), want)
    check("filler walk", walk_positions(d), want)
    check("filler stream 1", stream_setup(d)["start_pos"][:2], [16, 24])

    # Position 16 gets e0, e128 and e256, position 24 gets e8, e136 and e264, position 0 gets e120 and e248
    llrs = [0] * 272
    llrs[0], llrs[128] = 100, 100
    llrs[1], llrs[129] = -128, -1
    llrs[2], llrs[130] = 100, -100
    llrs[120], llrs[248] = -5, 3
    llrs[136] = 9
    llrs[119] = -7
    lanes = [0] * 144
    lanes[4] = -2
    lanes[12:20] = [127] * 8
    lanes[20] = 127
    lanes[21] = -127
    lanes[22] = 0
    lanes[28] = 9
    lanes[139] = -7
    check("filler width", word_count(d), 9)
    check("filler words", expected_words(d, llrs), [(pack_word(lanes[16 * w:16 * w + 16]),) * 2 for w in range(9)])


def filler_at_end():
    # Filler reaching Ncb with k0 inside it: the streams start at position 0
    d = desc(e=4, ncb=144, k0=142, filler_start=140, filler_len=4)
    check("filler end", positions(d), [4, 5, 6, 7])


def saturation_bounds():
    check("bounds pos pos neg", order_bounds([100, 100, -100]), (27, 100))
    check("bounds neg neg pos", order_bounds([-100, -100, 100]), (-100, -27))
    check("bounds full swing", order_bounds([127, 127, -127, -127]), (-127, 127))
    check("bounds exact", order_bounds([50, -20, 30]), (60, 60))
    check("bounds minus 128", order_bounds([-128]), (-127, -127))

    # Every order lies inside the bounds and the bounds are reached
    generator = random.Random(7)
    for trial in range(300):
        values = [generator.randint(-128, 127) for _ in range(generator.randint(1, 5))]
        results = {saturating_sum(order) for order in itertools.permutations(values)}
        if order_bounds(values) != (min(results), max(results)):
            check(f"bounds random {values}", order_bounds(values), (min(results), max(results)))
            break

    # Three hits on one position through the whole model: E = 3 Ncb'
    d = desc(e=384)
    llrs = [0] * 384
    llrs[0], llrs[128], llrs[256] = 100, 100, -100
    low, high = expected_words(d, llrs)[0]
    check("bounds lane low", low, pack_word([0, 0, 0, 0, 27] + [0] * 11))
    check("bounds lane high", high, pack_word([0, 0, 0, 0, 100] + [0] * 11))
    check("bounds within", word_within(pack_word([0, 0, 0, 0, 60] + [0] * 11), (low, high)), True)
    check("bounds outside", word_within(pack_word([0, 0, 0, 0, 101] + [0] * 11), (low, high)), False)


def odd_symbols():
    # 64-QAM, E/Qm = 3: the second beat carries symbol 2 only
    d = desc(e=18, qm=6)
    llrs = list(range(1, 19))
    check("odd beats", beats(d, llrs), [
        0x0000110E0B080502_0000100D0A070401,
        0x0000000000000000_0000120F0C090603,
    ])


def setup_and_walks():
    generator = random.Random(11)
    for trial in range(200):
        ncb = generator.randint(NCB_EFF_MIN, 400)
        filler_len = generator.randint(0, ncb - NCB_EFF_MIN)
        qm = generator.choice((2, 4, 6, 8))
        d = desc(
            e=qm * generator.randint(1, 200),
            qm=qm,
            k0=generator.randint(0, ncb - 1),
            ncb=ncb,
            filler_start=generator.randint(0, ncb - filler_len),
            filler_len=filler_len,
            zc=generator.randint(2, 384),
        )
        if refusal(d) is not None:
            check(f"refused {d}", refusal(d), None)
            break
        walked = walk_positions(d)
        if positions(d) != walked:
            check(f"walk {d}", positions(d), walked)
            break
        setup = stream_setup(d)
        starts = [walked[stream * setup["llrs_per_stream"]] - 2 * d.zc for stream in range(qm)]
        if setup["start_pos"][:qm] != starts:
            check(f"start {d}", setup["start_pos"][:qm], starts)
            break


def bank_map():
    # Hand cases: the first and last lane of word 0, the first words of each bank, the last index of the largest
    # codeblock, and the specification's filler example (position 16 at Zc = 2)
    for q, want in ((0, (0, 0, 0, 0)), (31, (0, 0, 0, 31)), (32, (1, 1, 0, 0)), (63, (1, 1, 0, 31)),
                    (64, (2, 0, 1, 0)), (100, (3, 1, 1, 4)), (20, (0, 0, 0, 20)), (13439, (419, 1, 209, 31))):
        check(f"bank map {q}", (bank_word(q), bank_of(q), bank_address(q), bank_lane(q)), want)
        check(f"bank place {q}", bank_place(q), want[1:])

    # Release 3.1's slowest short buffer (Zc = 31, Ncb = 131, filler 111 + 2): position 0 is q = 62 in lane 30 of
    # word 1, the filler is lanes 13 and 14 of word 5 and the last position opens word 6, so a lap touches words 1
    # to 6 and the drain reads 7 bank words
    d = desc(e=17032, qm=8, k0=72, ncb=131, filler_start=111, filler_len=2, zc=31)
    check("short first", bank_place(62), (1, 0, 30))
    check("short filler", [bank_place(2 * d.zc + p) for p in (111, 112)], [(1, 2, 13), (1, 2, 14)])
    check("short last", bank_place(2 * d.zc + d.ncb - 1), (0, 3, 0))
    check("short words", sorted({bank_word(q) for q in positions(d)}), [1, 2, 3, 4, 5, 6])
    check("short width", bank_word_count(d), 7)

    # Largest codeblock: 13,440 indices in 420 words, 210 addresses of each bank's 256
    largest = desc(ncb=12672, zc=384)
    check("largest positions", POSITIONS_MAX, 13440)
    check("largest words", (BANK_WORDS_MAX, bank_word_count(largest)), (420, 420))
    check("largest addresses", BANK_ADDRESSES_MAX, 210)
    check("largest fits", BANK_ADDRESSES_MAX <= BANK_DEPTH, True)
    check("largest last", bank_place(POSITIONS_MAX - 1), (1, BANK_ADDRESSES_MAX - 1, 31))

    # Every index of the largest codeblock has a place of its own, and the places fill both banks' first 210
    # addresses
    places = {bank_place(q) for q in range(POSITIONS_MAX)}
    check("places distinct", len(places), POSITIONS_MAX)
    check("places span", places == {(bank, address, lane) for bank in range(2)
                                     for address in range(BANK_ADDRESSES_MAX) for lane in range(32)}, True)

    # Output word k is the low half of bank word k / 2 when k is even and the high half when it is odd
    check("output words", [output_word_place(k) for k in range(6)],
          [(0, 0, 0), (0, 0, 16), (1, 0, 0), (1, 0, 16), (0, 1, 0), (0, 1, 16)])
    check("output last", output_word_place(839), (1, 209, 16))


def refusals():
    # Each refused case breaks one row of the push rules, so the reason names that row
    cases = [
        ("qm 3", desc(qm=3, e=9), "qm not 2, 4, 6 or 8"),
        ("e 0", desc(e=0), "e out of range"),
        ("e below qm", desc(e=4, qm=8), "e out of range"),
        ("e odd", desc(e=9), "e not a multiple of qm"),
        ("ncb 12673", desc(ncb=12673), "ncb above 12672"),
        ("zc 1", desc(zc=1), "zc out of range"),
        ("zc 385", desc(zc=385), "zc out of range"),
        ("k0 at ncb", desc(k0=128), "k0 not below ncb"),
        ("all filler", desc(ncb=200, filler_start=0, filler_len=200), "fewer than 128 non-filler positions"),
        ("filler past end", desc(ncb=200, filler_start=190, filler_len=50), "filler span past ncb"),
        ("filler one past end", desc(ncb=200, filler_start=100, filler_len=101), "filler span past ncb"),
    ]

    # Push floor: Ncb and Ncb' of 128 are taken and 127 is refused, and so are the former floors (16 and 64)
    # and the slowest short buffers of the first sweep (Ncb' 68, 69 and 71)
    few = "fewer than 128 non-filler positions"
    cases += [
        ("ncb 128", desc(ncb=128), None),
        ("ncb 128 repetition", desc(ncb=128, k0=127, qm=8, e=1024, zc=384), None),
        ("ncb' 128 split", desc(ncb=200, k0=5, filler_start=10, filler_len=72), None),
        ("ncb' 128 k0 in filler", desc(ncb=200, k0=30, filler_start=10, filler_len=72, qm=6, e=768), None),
        ("ncb' 128 filler at end", desc(ncb=200, k0=199, filler_start=128, filler_len=72, qm=4, e=256), None),
        ("ncb' 128 limit", desc(ncb=12672, filler_start=0, filler_len=12544), None),
        ("ncb' 129 sweep", desc(ncb=131, k0=72, filler_start=111, filler_len=2, qm=8, e=17032, zc=31), None),
        ("ncb 127", desc(ncb=127), "ncb below 128"),
        ("ncb 127 repetition", desc(ncb=127, k0=126, qm=8, e=1024, zc=384), "ncb below 128"),
        ("ncb' 127 split", desc(ncb=200, k0=5, filler_start=10, filler_len=73), few),
        ("ncb' 127 k0 in filler", desc(ncb=200, k0=30, filler_start=10, filler_len=73, qm=6, e=768), few),
        ("ncb' 127 filler at end", desc(ncb=200, k0=199, filler_start=127, filler_len=73, qm=4, e=256), few),
        ("ncb' 127 limit", desc(ncb=12672, filler_start=0, filler_len=12545), few),
        ("ncb 16", desc(ncb=16), "ncb below 128"),
        ("ncb' 16", desc(ncb=71, filler_start=1, filler_len=55, qm=8, e=12800, zc=8), "ncb below 128"),
        ("ncb 64", desc(ncb=64), "ncb below 128"),
        ("ncb' 64", desc(ncb=100, k0=30, filler_start=10, filler_len=36, qm=6, e=384), "ncb below 128"),
        ("ncb' 64 large", desc(ncb=12672, filler_start=0, filler_len=12608), few),
        ("ncb' 68", desc(ncb=81, filler_start=1, filler_len=13, qm=8, e=9232, zc=8), "ncb below 128"),
        ("ncb' 69", desc(ncb=131, filler_start=3, filler_len=62, qm=8, e=9368, zc=7), few),
        ("ncb' 71", desc(ncb=133, filler_start=5, filler_len=62, qm=8, e=9648, zc=6), few),
    ]
    for name, d, reason in cases:
        check(f"{'refuse' if reason else 'accept'} {name}", refusal(d), reason)

    # The same floor through the register path: OKAY and queued, or ERROR with DESC_REFUSED
    block = Block()
    for tag, (d, answer) in enumerate(((desc(ncb=200, filler_start=10, filler_len=72), "OKAY"),
                                       (desc(ncb=200, filler_start=10, filler_len=73), "ERROR"),
                                       (desc(ncb=127), "ERROR"))):
        for offset, value in register_writes(d.with_tag(tag)):
            block.write(offset, value)
        check(f"floor push {tag}", block.write(0x18, 0), answer)
    check("floor queue", [d.tag for d in block.queue], [0])
    check("floor events", block.events, [Event("DESC_REFUSED", 1), Event("DESC_REFUSED", 2)])

    packed = desc(tag=0xA5, e=131070, qm=6, k0=12671, ncb=12672, filler_start=300, filler_len=12, zc=384)
    check("pack round trip", Descriptor.unpack(packed.pack()), packed)
    check("pack tag low", packed.pack() & 0xFF, 0xA5)
    check("pack zc high", packed.pack() >> 85, 384)


def one_beat(tag):
    # E = 4 at QPSK takes one beat; LLRs 1, 2, 3, 4 in e order
    d = desc(tag=tag, e=4)
    return d, beats(d, [1, 2, 3, 4])


def tag_rule():
    # Descriptors 5, 6, 7 meet codeblocks 6 and 7: descriptor 5 is older and discarded
    descs = [one_beat(tag)[0] for tag in (5, 6, 7)]
    result = run(descs, [(6, True, one_beat(6)[1]), (7, True, one_beat(7)[1])])
    check("tags outputs", [output.tag for output in result.outputs], [6, 7])
    check("tags events", result.events, [Event("DESC_DROPPED", 5), Event("CB_DONE", 6), Event("CB_DONE", 7)])
    check("tags word", result.outputs[0].words[0][0], 0x00000000_00000000_04030201_00000000)

    # Codeblock 3 against descriptor 8 is older: it is dropped with its beats, descriptor 8 waits
    block = Block()
    block.push(one_beat(8)[0])
    block.codeblock(3, [1, 2, 3])
    check("older codeblock", block.events, [Event("CB_DROPPED", 3)])
    check("head kept", [d.tag for d in block.queue], [8])
    block.codeblock(8, one_beat(8)[1])
    check("head bound", [output.tag for output in block.outputs], [8])

    # Wrap of the tag: descriptor 255 is older than codeblock 0, codeblock 255 older than descriptor 0
    result = run([one_beat(255)[0], one_beat(0)[0]], [(0, True, one_beat(0)[1])])
    check("wrap descriptor older", result.events[0], Event("DESC_DROPPED", 255))
    block = Block()
    block.push(one_beat(0)[0])
    block.codeblock(255, one_beat(255)[1])
    check("wrap codeblock older", block.events, [Event("CB_DROPPED", 255)])

    # d = 127 discards the descriptor, d = 128 drops the codeblock
    block = Block()
    block.push(one_beat(0)[0])
    block.codeblock(127, one_beat(127)[1])
    check("distance 127", block.events[0], Event("DESC_DROPPED", 0))
    check("distance 127 waits", block.waiting is not None, True)
    block = Block()
    block.push(one_beat(0)[0])
    block.codeblock(128, one_beat(128)[1])
    check("distance 128", block.events, [Event("CB_DROPPED", 128)])

    # A first beat that finds the queue empty waits with the beats behind it
    block = Block()
    d = desc(tag=9, e=8)
    block.codeblock(9, beats(d, list(range(8))))
    check("waits", block.outputs, [])
    check("push answer", block.push(d), None)
    check("bound after push", [output.tag for output in block.outputs], [9])


def short_and_resets():
    # Codeblock 1 needs two beats; the first beat of codeblock 2 closes it after one
    d1 = desc(tag=1, e=8)
    d2 = desc(tag=2, e=8)
    llrs = [1, 2, 3, 4, 5, 6, 7, 8]
    block = Block()
    block.push(d1)
    block.push(d2)
    block.codeblock(1, beats(d1, llrs)[:1])
    block.codeblock(2, beats(d2, llrs))
    check("short events", block.events,
          [Event("CB_SHORT", 1), Event("CB_DONE", 1), Event("CB_DONE", 2)])
    # Beat 0 carries symbols 0 and 1: e0, e4, e1, e5
    check("short word", block.outputs[0].words[0][0], pack_word([0, 0, 0, 0, 1, 2, 0, 0, 5, 6] + [0] * 6))
    check("short received", expected_words(d1, llrs, received=4)[0][0], block.outputs[0].words[0][0])
    check("short flag", [output.short for output in block.outputs], [True, False])
    check("error tag", block.read(0x2C), ("OKAY", 1))

    # Core reset: queue and waiting beats lost, the rest of the codeblock discarded until a first beat
    block = Block()
    block.push(d1)
    block.push(d2)
    block.codeblock(1, beats(d1, llrs)[:1])
    block.core_reset(hold=True)
    check("push in reset", block.push(d2), "core in reset or sweep")
    block.core_release()
    block.codeblock(1, beats(d1, llrs)[1:], first=False)
    check("reset discards", block.outputs, [])
    check("reset events", [event.kind for event in block.events], ["FLUSHED", "DESC_REFUSED"])
    block.push(d2)
    block.codeblock(2, beats(d2, llrs))
    check("after reset", [output.tag for output in block.outputs], [2])

    # Second review, case 1: 5 lost in the FIFO, 5, 6, 7 pushed again, codeblocks 6 and 7 arrive
    block = Block()
    block.core_reset()
    for tag in (5, 6, 7):
        block.push(one_beat(tag)[0])
    for tag in (6, 7):
        block.codeblock(tag, one_beat(tag)[1])
    check("stale descriptor", [output.tag for output in block.outputs], [6, 7])
    check("stale queue", list(block.queue), [])

    # Fabric reset keeps the queue and FLUSHED, clears the other registers
    block = Block()
    block.core_reset()
    block.write(0x28, 0x3F)
    block.push(d1)
    block.fabric_reset()
    check("fabric keeps queue", [d.tag for d in block.queue], [1])
    check("fabric keeps flushed", block.read(0x24), ("OKAY", 0x20))
    check("fabric clears enable", block.read(0x28), ("OKAY", 0))
    check("flushed cleared by write", (block.write(0x24, 0x20), block.read(0x24)), ("OKAY", ("OKAY", 0)))

    # Full queue and the register path
    block = Block()
    for tag in range(8):
        for offset, value in register_writes(desc(tag=tag)):
            block.write(offset, value)
        check(f"push {tag}", block.write(0x18, 0), "OKAY")
    check("push full", block.write(0x18, 0), "ERROR")
    check("status full", block.read(0x20), ("OKAY", 8 | 1 << 4 | 1 << 5 | 1 << 6))
    check("refused event", block.read(0x24), ("OKAY", 0x02))
    check("hsize", block.write(0x00, 0, size=1), "ERROR")


def long_codeblocks():
    # The interface description's example: E = 1,024 at Qm = 8 asks for 64 beats and 80 arrive. Beat 65 reports
    # CB_LONG once, and the output is that of the 64 beats alone.
    d = desc(tag=0x31, e=1024, qm=8)
    generator = random.Random(5)
    llrs = [generator.randint(-128, 127) for _ in range(1024)]
    sent = beats(d, llrs)
    extra = [generator.getrandbits(128) for _ in range(16)]
    plain = Block()
    plain.push(d)
    plain.codeblock(0x31, sent)
    block = Block()
    block.push(d)
    block.codeblock(0x31, sent + extra)
    check("long beats", len(sent), 64)
    check("long events", block.events, [Event("CB_DONE", 0x31), Event("CB_LONG", 0x31)])
    check("long output", block.outputs, plain.outputs)
    check("long event bits", block.read(0x24), ("OKAY", 0x41))
    check("long error tag", block.read(0x2C), ("OKAY", 0x31))
    check("long count", block.read(0x30), ("OKAY", 1))

    # One extra beat after a codeblock of one beat, then a first beat at once: the next codeblock binds as usual
    block = Block()
    for tag in (1, 2):
        block.push(one_beat(tag)[0])
    block.codeblock(1, one_beat(1)[1] * 2)
    block.codeblock(2, one_beat(2)[1])
    check("long then first", block.events,
          [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("CB_DONE", 2)])
    check("long then first outputs", [output.tag for output in block.outputs], [1, 2])

    # The tag rule after extra beats: an older descriptor is discarded, an older codeblock is dropped
    block = Block()
    for tag in (1, 2, 3):
        block.push(one_beat(tag)[0])
    block.codeblock(1, one_beat(1)[1] * 3)
    block.codeblock(3, one_beat(3)[1])
    check("long then newer tag", block.events,
          [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("DESC_DROPPED", 2), Event("CB_DONE", 3)])
    block = Block()
    for tag in (1, 2):
        block.push(one_beat(tag)[0])
    block.codeblock(1, one_beat(1)[1] * 2)
    block.codeblock(0, one_beat(0)[1] * 4)
    check("long then older tag", block.events, [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("CB_DROPPED", 0)])
    check("long then older error tag", block.read(0x2C), ("OKAY", 0))

    # Beats of a dropped codeblock, beats after a core reset and beats with nothing bound raise nothing
    block = Block()
    for tag in (8, 9):
        block.push(one_beat(tag)[0])
    block.codeblock(8, one_beat(8)[1])
    block.codeblock(3, one_beat(3)[1] * 6)
    check("dropped beats", block.events, [Event("CB_DONE", 8), Event("CB_DROPPED", 3)])
    block = Block()
    block.push(one_beat(8)[0])
    block.codeblock(8, one_beat(8)[1])
    block.core_reset()
    block.codeblock(8, one_beat(8)[1] * 3, first=False)
    check("reset before extra beats", block.events, [Event("CB_DONE", 8), Event("FLUSHED", None)])
    block = Block()
    block.codeblock(4, one_beat(4)[1] * 3, first=False)
    check("nothing bound", block.events, [])

    # A short codeblock, then the next one too long: ERROR_TAG ends with the later tag
    d1 = desc(tag=1, e=8)
    d2 = desc(tag=2, e=8)
    values = beats(d1, list(range(8)))
    block = Block()
    block.push(d1)
    block.push(d2)
    block.codeblock(1, values[:1])
    block.codeblock(2, values + values)
    check("short then long", block.events,
          [Event("CB_SHORT", 1), Event("CB_DONE", 1), Event("CB_DONE", 2), Event("CB_LONG", 2)])
    check("short then long error tag", block.read(0x2C), ("OKAY", 2))

    # A first beat that waits for its descriptor ends the codeblock before it, so later beats are its own
    block = Block()
    block.push(one_beat(5)[0])
    block.codeblock(5, one_beat(5)[1])
    block.codeblock(6, beats(desc(tag=6, e=8), list(range(8))) + [0, 0])
    check("waiting first beat", block.events, [Event("CB_DONE", 5)])
    block.push(desc(tag=6, e=8))
    check("bound after wait", block.events, [Event("CB_DONE", 5), Event("CB_DONE", 6), Event("CB_LONG", 6)])

    # Bit 6 of EVENTS and IRQ_ENABLE: write 1 to clear, the interrupt, and each reset's effect
    block = Block()
    block.push(one_beat(7)[0])
    block.codeblock(7, one_beat(7)[1] * 2)
    check("enable width", (block.write(0x28, 0xFFFFFFFF), block.read(0x28)), ("OKAY", ("OKAY", 0x7F)))
    block.write(0x28, 0x40)
    block.write(0x24, 0x01)
    check("long irq", block.irq, True)
    block.write(0x28, 0x3F)
    check("long masked", block.irq, False)
    block.write(0x28, 0x40)
    block.write(0x24, 0x3F)
    check("long kept by other bits", block.read(0x24), ("OKAY", 0x40))
    block.core_reset()
    check("core reset keeps long", (block.read(0x24), block.read(0x28), block.read(0x2C)),
          (("OKAY", 0x60), ("OKAY", 0x40), ("OKAY", 7)))
    block.fabric_reset()
    check("fabric reset clears long", (block.read(0x24), block.read(0x28), block.read(0x2C)),
          (("OKAY", 0x20), ("OKAY", 0), ("OKAY", 0)))
    block = Block()
    block.push(one_beat(7)[0])
    block.codeblock(7, one_beat(7)[1] * 2)
    block.write(0x24, 0x40)
    check("long cleared by write", (block.read(0x24), block.irq), (("OKAY", 0x01), False))

    # A fabric reset leaves the core armed, so an extra beat after it still reports
    block = Block()
    block.push(one_beat(9)[0])
    block.codeblock(9, one_beat(9)[1])
    block.fabric_reset()
    block.beat(0)
    check("fabric reset before extra beat", (block.events[-1], block.read(0x24)),
          (Event("CB_LONG", 9), ("OKAY", 0x40)))


def main():
    tiny_codeblock()
    filler_and_wrap()
    filler_at_end()
    saturation_bounds()
    odd_symbols()
    setup_and_walks()
    bank_map()
    refusals()
    tag_rule()
    short_and_resets()
    long_codeblocks()
    if failures:
        print(f"{len(failures)} check(s) failed")
        return 1
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
