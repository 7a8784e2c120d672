"""Self-checks of the reference model."""

import pathlib
import random

import pytest

import pdec_model as model

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def spread_mask(counts):
    """counts[s] unfrozen positions in sub-code s, the most reliable of each."""
    order = sorted(range(model.SUBCODE_SIZE), key=lambda j: (-model.reliability(j), j))
    frozen = [1] * model.PROFILE_SIZE
    for subcode, count in enumerate(counts):
        for j in order[:count]:
            frozen[subcode * model.SUBCODE_SIZE + j] = 0
    return frozen


def random_mask(rng, unfrozen_count):
    frozen = [1] * model.PROFILE_SIZE
    for position in rng.sample(range(model.PROFILE_SIZE), unfrozen_count):
        frozen[position] = 0
    return frozen


MASKS = {
    "worst": model.worst_mask(300),
    "half": spread_mask([32] * 8),
    "short": spread_mask([0, 6, 7, 30, 5, 40, 1, 36]),
}


# LLR arithmetic and encoder

def test_llr_operations():
    assert model.f_llr(-3, 5) == -3
    assert model.f_llr(-7, -2) == 2
    assert model.f_llr(0, -4) == 0
    assert model.g_llr(100, 100, 0) == 127
    assert model.g_llr(100, -100, 1) == -127
    assert model.g_llr(-5, 3, 1) == 8
    assert model.hard_decision(0) == 0
    assert model.hard_decision(-1) == 1


def test_encoder_convention():
    rng = random.Random(3)
    for half in (1, 4, 32, 256):
        left = [rng.getrandbits(1) for _ in range(half)]
        right = [rng.getrandbits(1) for _ in range(half)]
        encoded_left = model.polar_encode(left)
        encoded_right = model.polar_encode(right)
        expected = [a ^ b for a, b in zip(encoded_left, encoded_right)] + encoded_right
        assert model.polar_encode(left + right) == expected


def test_beat_packing():
    llrs = list(range(-32, 32)) * 2
    beats = model.pack_beats(llrs)
    assert len(beats) == 8
    assert [llr for beat in beats for llr in model.unpack_beat(beat)] == llrs
    assert beats[0] & 0x3F == 0x20


# CRC

def test_crc_register_hand_values():
    assert model.crc_register([1]) == 0b100001
    assert model.crc_register([1, 0]) == 0b100011
    assert model.crc_register([0] * 20) == 0


def test_crc_register_is_zero_over_message_and_crc():
    rng = random.Random(5)
    for length in range(1, 59):
        message = [rng.getrandbits(1) for _ in range(length)]
        crc = model.crc_register(message)
        appended = [crc >> (5 - k) & 1 for k in range(6)]
        assert model.crc_register(message + appended) == 0
        flipped = message[:]
        flipped[rng.randrange(length)] ^= 1
        assert model.crc_register(flipped + appended) != 0


# Decoding

@pytest.mark.parametrize("size", [128, 256, 512])
@pytest.mark.parametrize("name", sorted(MASKS))
def test_noiseless_frames_decode_to_transmitted_bits(size, name):
    frozen = MASKS[name][:size]
    for seed in range(3):
        rng = random.Random(seed)
        u = model.make_message(frozen, size, rng)
        decoded = model.decode(model.channel_llrs(model.polar_encode(u)), frozen)
        assert decoded.words == model.subcode_words(u)
        assert decoded.crc_ok
        assert decoded.metric == 0
        assert decoded.beats()[-1][1:] == (1, decoded.words[-1], 1, 0)


def test_tie_rule():
    metrics = [4, None, 4, 0, 6, None, None, None]
    llrs = [3, None, -2, 0, 5, None, None, None]
    expected = [(0, 6), (0, 7), (4, 0), (4, 5), (6, 4), (6, 8), (7, 1), (11, 9)]
    assert model.rank_candidates(metrics, llrs) == expected


def test_tie_rule_keeps_the_lower_candidates():
    ranked = model.rank_candidates([0] * 8, [0] * 8)
    assert ranked == [(0, c) for c in range(8)]
    ranked = model.rank_candidates([0, 0, 1, 1, None, None, None, None], [-1, 1, 1, -1, None, None, None, None])
    assert ranked == [(0, 1), (0, 2), (1, 0), (1, 3), (1, 4), (1, 7), (2, 5), (2, 6)]


def subcode_end(frozen, entries):
    """Slots after the end of sub-code 0, given (metric, crc) or None for each slot."""
    decoder = model.Decoder(frozen, 128)
    decoder.slots = []
    for entry in entries:
        path = None
        if entry:
            path = model.Path(7)
            path.metric, path.crc = entry
        decoder.slots.append(path)
    decoder.commits = []
    decoder.failed = []
    decoder.pruned = 0
    decoder.subcode_end(0)
    return [path.metric if path else None for path in decoder.slots], decoder.failed, decoder.pruned


def test_pruning_keeps_passing_paths():
    entries = [(5, 1), (3, 0), None, (3, 7), (9, 0), None, (2, 3), (4, 0)]
    metrics, failed, pruned = subcode_end([0] * 512, entries)
    assert metrics == [None, 3, None, None, 9, None, None, 4]
    assert failed == []
    assert pruned == 3


def test_all_paths_failing_keeps_the_best():
    entries = [(5, 1), (3, 2), None, (3, 7), (9, 4), None, None, (4, 1)]
    metrics, failed, pruned = subcode_end([0] * 512, entries)
    assert metrics == [None, 3, None, None, None, None, None, None]
    assert failed == [(0, 1)]
    assert pruned == 4


def test_no_pruning_without_crc():
    frozen = [1] * 512
    frozen[10:16] = [0] * 6
    entries = [(5, 1), (3, 2), None, (3, 7), (9, 4), None, None, (4, 1)]
    metrics, failed, pruned = subcode_end(frozen, entries)
    assert metrics == [5, 3, None, 3, 9, None, None, 4]
    assert (failed, pruned) == ([], 0)


def test_failed_frame_is_flagged():
    frozen = MASKS["half"]
    rng = random.Random(11)
    u = model.make_message(frozen, 512, rng)
    decoded = model.decode(model.channel_llrs(model.polar_encode(u), rng, -2.0), frozen)
    assert decoded.failed
    assert decoded.beats()[-1][3] == 0


# Metric bound

def discrepancy(channel, words):
    """Sum of |y_j| over the channel LLRs whose hard decision differs from bit j of the path's codeword."""
    codeword = model.polar_encode([word >> j & 1 for word in words for j in range(model.SUBCODE_SIZE)])
    return sum(abs(llr) for llr, bit in zip(channel, codeword) if bit != model.hard_decision(llr))


def test_metric_equals_discrepancy_without_saturation():
    rng = random.Random(4)
    for size in (128, 256, 512):
        for frozen in MASKS.values():
            channel = [rng.choice((-1, 1)) for _ in range(size)]
            decoded = model.decode(channel, frozen[:size])
            assert decoded.metric == discrepancy(channel, decoded.words)


def test_metric_bound_with_saturation():
    rng = random.Random(6)
    for size in (128, 256, 512):
        for frozen in MASKS.values():
            channel = [rng.randint(model.CHANNEL_MIN, model.CHANNEL_MAX) for _ in range(size)]
            decoded = model.decode(channel, frozen[:size])
            assert decoded.metric <= discrepancy(channel, decoded.words) <= -model.CHANNEL_MIN * size


# Cycles

def test_tree_cycles():
    assert model.tree_cycles(512, 4) == 1600
    assert model.tree_cycles(128, 4) == 336
    assert model.tree_cycles(512, 2) == 2368


def test_cycle_count_hand_values():
    fill = model.FILL_CYCLES[128]
    frozen = [1] * 512
    assert model.counted_cycles(frozen, 128) == 336 + 2 + fill
    frozen[3] = 0
    assert model.counted_cycles(frozen, 128) == 336 + 2 + 2 + 1 + fill
    frozen[63] = 0
    assert model.counted_cycles(frozen, 128) == 336 + 2 + 4 + 1 + fill
    frozen[5] = 0
    assert model.counted_cycles(frozen, 128) == 336 + 2 + 6 + 1 + fill


@pytest.mark.parametrize("pes", [2, 3, 4])
def test_formula_equals_stepwise_count(pes):
    rng = random.Random(pes)
    masks = list(MASKS.values()) + [random_mask(rng, rng.randrange(513)) for _ in range(30)]
    for frozen in masks:
        for size in (128, 256, 512):
            assert model.counted_cycles(frozen, size, pes) == model.formula_cycles(frozen, size, pes)


def test_u_max():
    largest, cycles = model.u_max()
    assert largest >= 256
    assert cycles <= model.CYCLE_BUDGET
    assert model.decode_cycles(model.worst_mask(largest + 1), 512) > model.CYCLE_BUDGET

    frozen = model.worst_mask(largest)
    assert sum(frozen) == 512 - largest
    assert all(not frozen[i] for i in range(3, 512, 4))
    assert all(count >= 7 for count in model.unfrozen_counts(frozen, 512))
    assert model.crossbar_count(frozen, 512) == 126


def test_worst_mask_is_worst():
    rng = random.Random(9)
    for unfrozen_count in (40, 126, 200, 328):
        worst = model.decode_cycles(model.worst_mask(unfrozen_count), 512)
        for _ in range(50):
            assert model.decode_cycles(random_mask(rng, unfrozen_count), 512) <= worst


def test_first_beat_after_decode_end():
    for size in (128, 256, 512):
        subcodes = size // model.SUBCODE_SIZE
        cycles = model.decode_cycles(MASKS["half"], size)
        assert model.output_timing([("D", size, cycles)]) == [(cycles + subcodes + 20, cycles + 2 * subcodes + 19)]


def test_decoded_frames_of_one_size_are_their_decode_time_apart():
    frames = [("D", 512, model.decode_cycles(mask, 512)) for mask in MASKS.values()]
    timing = model.output_timing(frames)
    for (_, _, cycles), earlier, later in zip(frames[1:], timing, timing[1:]):
        assert later[0] - earlier[0] == cycles


@pytest.mark.parametrize("size", [128, 256, 512])
def test_timing_around_reported_frame(size):
    cycles = model.decode_cycles(MASKS["short"], size)
    frames = [("D", 256, model.decode_cycles(MASKS["worst"], 256)), ("R", 0, 0), ("D", size, cycles)]
    before, reported, after = model.output_timing(frames)
    assert reported[0] - before[1] == 4
    assert after[0] - reported[0] == cycles + size // model.SUBCODE_SIZE + 19


def test_reported_frames_back_to_back():
    timing = model.output_timing([("R", 0, 0)] * 3)
    assert [first for first, _ in timing] == [3, 7, 11]


# Frames as the block sees them

def frame_beats(frozen, size):
    u = model.make_message(frozen, size, random.Random(1))
    return model.pack_beats(model.channel_llrs(model.polar_encode(u)))


@pytest.mark.parametrize("word, size, reason", [
    (0x0000_0301, 128, "size code 3"),
    (0x0000_0902, 256, "reserved"),
    (0x8000_0003, 128, "reserved"),
    (0x0000_0204, 256, "llr_last"),
    (0x0000_0105, 128, "llr_last"),
    (0x0000_0506, 256, "not loaded"),
])
def test_reported_frame(word, size, reason):
    profiles = [MASKS["half"], None]
    result = model.run_frame(word, frame_beats(MASKS["half"], size), profiles)
    assert result.kind == "R"
    assert reason in result.reason
    assert result.cycles == 0
    assert result.beats == [(1, 1, 0, 0, 0xFFFF)]


def test_good_frame_is_decoded():
    profiles = [MASKS["half"], None]
    result = model.run_frame(0x0000_0106, frame_beats(MASKS["half"], 256), profiles)
    assert result.kind == "D"
    assert len(result.beats) == 4
    assert result.cycles == model.decode_cycles(MASKS["half"], 256)


# Case files

@pytest.mark.parametrize("path", sorted(CASE_DIR.glob("*.txt")), ids=lambda path: path.name)
def test_case_file_matches_model(path):
    profiles = [None, None]
    frames = 0
    for record in model.read_cases(path):
        if record[0] == "M":
            profiles[record[1]] = record[2]
        if record[0] != "F":
            continue
        frame = record[1]
        result = model.run_frame(frame.descriptor, frame.llr_beats, profiles)
        assert (result.kind, result.cycles, result.beats) == (frame.kind, frame.cycles, frame.outputs)
        if frame.noiseless:
            assert [beat[2] for beat in frame.outputs] == frame.transmitted
        frames += 1
    assert frames > 0


def test_corner_frames_leave_slot_seven():
    import make_cases

    profiles = [None, None]
    frames = 0
    for record in model.read_cases(CASE_DIR / "corners.txt"):
        if record[0] == "M":
            profiles[record[1]] = record[2]
        if record[0] != "F":
            continue
        frame = record[1]
        frozen = profiles[frame.profile][:512]
        channel = [llr for beat in frame.llr_beats for llr in model.unpack_beat(beat)]
        assert make_cases.output_slots(frozen, 512, channel)[2] == 7
        assert frame.outputs[0][2] != 0
        frames += 1
    assert frames == 5


def test_unfrozen_frames_need_the_full_subcode_crc():
    import make_cases

    profiles = [None, None]
    frames = 0
    for record in model.read_cases(CASE_DIR / "unfrozen.txt"):
        if record[0] == "M":
            profiles[record[1]] = record[2]
        if record[0] != "F":
            continue
        frame = record[1]
        if frame.noiseless:
            continue
        channel = [llr for beat in frame.llr_beats for llr in model.unpack_beat(beat)]
        best_failing, _, differs = make_cases.full_subcode_check(profiles[frame.profile], channel)
        assert best_failing and differs
        frames += 1
    assert frames == 8
    assert 64 in model.unfrozen_counts(profiles[0], 128) and 64 in model.unfrozen_counts(profiles[1], 512)
