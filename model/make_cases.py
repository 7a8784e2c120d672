#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import pathlib
import random
import time

import pdec_model as model

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
U_MAX, U_MAX_CYCLES = model.u_max()
SEARCH_LIMIT = 400

# Es/N0 in dB
WORKLOAD_SNR = 4.25
LIST_SNR = {128: 2.0, 256: 3.0, 512: 3.0}
FAILURE_SNR = 2.0
TRACEBACK_SNR = 3.0


# Masks

def local_order():
    return sorted(range(model.SUBCODE_SIZE), key=lambda j: (-model.reliability(j), j))


def subcode_mask(counts, order=None):
    """The first counts[s] positions of order (the most reliable first) unfrozen in every sub-code s."""
    order = order or local_order()
    frozen = [1] * model.PROFILE_SIZE
    for subcode, count in enumerate(counts):
        for j in order[:count]:
            frozen[subcode * model.SUBCODE_SIZE + j] = 0
    return frozen


def rate_half_mask():
    return subcode_mask([32] * 8)


def frozen_tail_mask():
    """32 unfrozen positions in every sub-code, whose last four leaves are frozen."""
    return subcode_mask([32] * 8, [j for j in local_order() if j < model.SUBCODE_SIZE - 4])


def first_unfrozen_mask(position):
    frozen = rate_half_mask()
    frozen[:position] = [1] * position
    frozen[position] = 0
    return frozen


def unfrozen_total(frozen):
    return len(frozen) - sum(frozen)


# Frames

def build_frame(frozen, size, seed, snr_db=None):
    rng = random.Random(seed)
    u = model.make_message(frozen, size, rng)
    llrs = model.channel_llrs(model.polar_encode(u), rng, snr_db)
    return u, llrs


def llr_stream(llrs):
    words = model.pack_beats(llrs)
    return [(int(beat == len(words) - 1), word) for beat, word in enumerate(words)]


def find_seed(frozen, size, snr_db, first_seed, wanted):
    for seed in range(first_seed, first_seed + SEARCH_LIMIT):
        u, llrs = build_frame(frozen, size, seed, snr_db)
        if wanted(model.decode(llrs, frozen[:size]), u, llrs):
            return seed
    raise RuntimeError(f"no seed from {first_seed} on gives the frame wanted")


def describe(tag, result, u=None):
    if result.kind == "R":
        return f"{tag:02x}: reported ({result.reason})"
    decoded = result.decoded
    size = len(decoded.words) * model.SUBCODE_SIZE
    text = (f"{tag:02x}: N {size}, {result.cycles} cycles, metric {decoded.metric}, crc_ok {int(decoded.crc_ok)}, "
            f"{decoded.pruned} paths pruned")
    if decoded.best_slot:
        text += f", output path in slot {decoded.best_slot}"
    if decoded.failed:
        text += ", all paths failed in sub-code " + " and ".join(str(subcode) for subcode, _ in decoded.failed)
    if decoded.inactive_bank_reads:
        count = len(decoded.inactive_bank_reads)
        text += f", {count} read{'s' if count > 1 else ''} of {'inactive banks' if count > 1 else 'an inactive bank'}"
    if u is not None and decoded.words != model.subcode_words(u):
        text += ", differs from the transmitted bits"
    return text


class CaseFile:
    def __init__(self, name, purpose, first_tag):
        self.name = name
        self.purpose = purpose
        self.notes = []
        self.records = []
        self.profiles = [None, None]
        self.next_tag = first_tag
        self.results = []
        self.decode_cycles = 0

    def mask(self, profile, frozen):
        if unfrozen_total(frozen) > U_MAX:
            raise ValueError(f"{self.name}: profile {profile} mask has more than {U_MAX} unfrozen positions")
        self.records.append(f"M {profile} " + " ".join(f"{word:08x}" for word in model.mask_words(frozen)))
        self.profiles[profile] = frozen

    def refused_mask(self, profile, frozen):
        if unfrozen_total(frozen) != U_MAX + 1:
            raise ValueError(f"{self.name}: a refused mask must have {U_MAX + 1} unfrozen positions")
        self.records.append(f"N {profile} " + " ".join(f"{word:08x}" for word in model.mask_words(frozen)))

    def frame(self, size_code, profile, beats, extra_bits=0, transmitted=None):
        tag = self.next_tag
        self.next_tag += 1
        word = model.descriptor(tag, size_code, profile) | extra_bits
        result = model.run_frame(word, [beat for _, beat in beats], self.profiles)
        if transmitted is not None and [beat[2] for beat in result.beats] != transmitted:
            raise RuntimeError(f"{self.name}: noiseless frame {tag:02x} does not decode to its bits")
        self.decode_cycles += result.cycles
        self.results.append((tag, result))

        self.records.append(f"F {tag:02x} {size_code} {profile} {result.kind} {result.cycles} "
                            f"{int(transmitted is not None)}")
        self.records.append(f"X {word:08x}")
        self.records.extend(f"L {last} {beat:024x}" for last, beat in beats)
        self.records.extend("O {} {} {:016x} {} {:04x}".format(*beat) for beat in result.beats)
        self.records.extend(f"T {word:016x}" for word in transmitted or [])
        self.records.append("E")
        return tag, result

    def good_frame(self, size_code, profile, seed, snr_db=None, note=""):
        size = model.SIZE_CODES[size_code]
        u, llrs = build_frame(self.profiles[profile], size, seed, snr_db)
        transmitted = model.subcode_words(u) if snr_db is None else None
        tag, result = self.frame(size_code, profile, llr_stream(llrs), transmitted=transmitted)
        channel = "noiseless" if snr_db is None else f"Es/N0 {snr_db} dB, seed {seed}"
        self.notes.append(f"  {describe(tag, result, u)} ({channel}){note}")
        return tag, result

    def reported_frame(self, size_code, profile, beats, extra_bits=0, note=""):
        tag, result = self.frame(size_code, profile, beats, extra_bits)
        if result.kind != "R":
            raise RuntimeError(f"{self.name}: frame {tag:02x} was meant to be reported")
        self.notes.append(f"  {describe(tag, result)}{note}")
        return tag, result

    def write(self):
        header = ["# Generated by model/make_cases.py from the reference model. Do not edit; rerun the script.",
                  f"# Cycles use PES_PER_PATH {model.PES_PER_PATH} and F(N) "
                  + ", ".join(f"{size}: {cycles}" for size, cycles in model.FILL_CYCLES.items())
                  + f", so U_max is {U_MAX}."]
        header += ["# " + line for line in self.purpose]
        header += ["# Frames:"] + ["#" + line for line in self.notes]
        path = CASE_DIR / f"{self.name}.txt"
        path.write_text("\n".join(header + self.records) + "\n")
        check_file(path)
        return path


def check_file(path):
    """Reads a written file back and decodes every frame again."""
    profiles = [None, None]
    for record in model.read_cases(path):
        if record[0] == "M":
            profiles[record[1]] = record[2]
        if record[0] != "F":
            continue
        frame = record[1]
        result = model.run_frame(frame.descriptor, frame.llr_beats, profiles)
        expected = (frame.kind, frame.cycles, frame.outputs)
        if (result.kind, result.cycles, result.beats) != expected:
            raise RuntimeError(f"{path.name}: frame {frame.tag:02x} does not read back")
        if frame.last_flags.count(1) != 1 or frame.last_flags[-1] != 1:
            raise RuntimeError(f"{path.name}: frame {frame.tag:02x} must end at its only llr_last")


# Case sets

def workload():
    case = CaseFile("workload", [
        "Sustained N = 512 decoding on the worst mask at U_max (profile 0). Profile 1 holds 32 unfrozen",
        f"positions in every sub-code. Every frame takes {U_MAX_CYCLES} cycles."], 0x00)
    case.mask(0, model.worst_mask(U_MAX))
    case.mask(1, rate_half_mask())
    for seed in range(1, 9):
        case.good_frame(2, 0, seed, WORKLOAD_SNR)
    failed = sum(len(result.decoded.failed) for _, result in case.results)
    pruned = sum(result.decoded.pruned for _, result in case.results)
    case.purpose.append(f"At Es/N0 {WORKLOAD_SNR} dB all paths fail in {failed} of the {8 * 8} sub-codes, and "
                        f"{pruned} paths are pruned.")
    return case


def mixed():
    case = CaseFile("mixed", [
        "Sizes 128, 256 and 512 back to back on both profiles, noiseless and noisy. Profile 0 is the worst",
        "mask at U_max and profile 1 has 32 unfrozen positions in every sub-code, so every sub-code of every",
        "size carries a CRC."], 0x20)
    case.mask(0, model.worst_mask(U_MAX))
    case.mask(1, rate_half_mask())
    plan = [(0, 0, False), (2, 1, True), (1, 0, True), (0, 1, False), (2, 0, False), (1, 1, True),
            (0, 0, True), (2, 1, False), (1, 0, False), (0, 1, True), (2, 0, True), (1, 1, False)]
    for seed, (size_code, profile, noisy) in enumerate(plan, 100):
        snr_db = LIST_SNR[model.SIZE_CODES[size_code]] if noisy else None
        case.good_frame(size_code, profile, seed, snr_db)
    return case


def registers_caught(frozen, size):
    def wanted(decoded, u, llrs):
        if decoded.failed or decoded.words != model.subcode_words(u):
            return False
        faulty = model.decode(llrs, frozen[:size], copy_registers=False)
        return faulty.beats() != decoded.beats()
    return wanted


def one_failure_kept_elsewhere(decoded, u, llrs):
    return len(decoded.failed) == 1 and decoded.failed[0][0] < 7 and decoded.failed[0][1] != 0


def review():
    case = CaseFile("review", [
        "Frames for the hazards found when the plan was reviewed. Each noisy frame's seed is the first",
        "from a fixed start that shows its hazard in the model."], 0x40)

    # first unfrozen leaf 0, 1 and 2 mod 4
    for profile, position in ((0, 8), (1, 9), (0, 10)):
        frozen = first_unfrozen_mask(position)
        case.mask(profile, frozen)
        seed = find_seed(frozen, 512, LIST_SNR[512], 20 * position, registers_caught(frozen, 512))
        case.good_frame(2, profile, seed, LIST_SNR[512],
                        f", first unfrozen leaf {position}; wrong output if a clone keeps its own level 2 and 1 LLRs")

    # every path fails one sub-code
    frozen = frozen_tail_mask()
    case.mask(1, frozen)
    seed = find_seed(frozen, 512, FAILURE_SNR, 300, one_failure_kept_elsewhere)
    case.good_frame(2, 1, seed, FAILURE_SNR,
                    ", the lowest-metric path that is kept is not in slot 0 because the sub-code ends in frozen leaves")

    # survivors reading the bank of an inactive slot
    frozen = rate_half_mask()
    case.mask(1, frozen)
    seed = 399
    for _ in range(2):
        seed = find_seed(frozen, 512, LIST_SNR[512], seed + 1,
                         lambda decoded, u, llrs: len(decoded.inactive_bank_reads) >= 2 and not decoded.failed)
        case.good_frame(2, 1, seed, LIST_SNR[512])

    # traceback from a slot other than 0
    # The last eight leaves are frozen, so their penalties can reorder the list
    # after the last sort.
    frozen = list(model.worst_mask(U_MAX))
    frozen[504:512] = [1] * 8
    case.mask(0, frozen)
    seed = find_seed(frozen, 512, TRACEBACK_SNR, 600,
                     lambda decoded, u, llrs: decoded.best_slot and not decoded.failed)
    case.good_frame(2, 0, seed, TRACEBACK_SNR)

    # sub-codes without a CRC
    counts = [0, 6, 7, 30, 5, 40, 1, 36]
    case.mask(0, subcode_mask(counts))
    case.good_frame(2, 0, 500)
    case.good_frame(2, 0, 501, LIST_SNR[512])
    case.good_frame(1, 0, 502)
    case.purpose.append("The last three frames use U_s " + " ".join(map(str, counts))
                        + ", so sub-codes 0, 1, 4 and 6 have no CRC and are never pruned.")

    # list-heavy frames
    # At low Es/N0 all eight slots stay busy, so every slot takes over from
    # every other and the upper-level sums pass through every pointer.
    case.mask(0, subcode_mask([41] * 8))
    case.mask(1, rate_half_mask())
    for seed in range(800, 804):
        case.good_frame(1, 1, seed, 2.0)
        case.good_frame(1, 0, seed, 3.0)
    for seed in range(810, 814):
        case.good_frame(2, 1, seed, 2.5)
        case.good_frame(2, 0, seed, 3.5)

    # The worst mask at Es/N0 2 dB often ranks a candidate of slot 7 fifth at a
    # leaf followed by a bank-level g. Seeds with the most such leaves.
    case.mask(0, model.worst_mask(U_MAX))
    for seed in (846, 858, 867, 868, 876, 879):
        case.good_frame(2, 0, seed, 2.0)

    # saturated channel of random signs
    # Nearly every leaf is frozen and contradicts its channel, so the metrics
    # are near 4,000 when the list fills in the last two sub-codes.
    case.mask(0, subcode_mask([0, 0, 0, 0, 0, 0, 16, 32]))
    for seed in range(900, 903):
        rng = random.Random(seed)
        llrs = [rng.choice((model.CHANNEL_MIN, model.CHANNEL_MAX)) for _ in range(512)]
        tag, result = case.frame(2, 0, llr_stream(llrs))
        case.notes.append(f"  {describe(tag, result)} (saturated random signs, seed {seed})")

    # where the model saw reads of inactive banks
    case.purpose += [
        "The model follows every slot's bank pointer for each level and flags a read through a pointer whose",
        "slot is inactive, which happens when a survivor still reads the level of a pruned parent. First",
        "such read in each frame that has one:"]
    for tag, result in case.results:
        if result.kind == "D" and result.decoded.inactive_bank_reads:
            leaf, kind, level, slot, bank = result.decoded.inactive_bank_reads[0]
            case.purpose.append(f"  {tag:02x}: slot {slot} reads level {level} from bank {bank} in the {kind} step "
                                f"after leaf {leaf}")
    return case


def errors():
    case = CaseFile("errors", [
        "Reported frames, each followed by a good frame that must decode exactly. A reported frame's",
        "beats run to its llr_last, which need not be on beat N/16."], 0x60)
    case.mask(0, rate_half_mask())
    case.mask(1, model.worst_mask(U_MAX))
    _, filler = build_frame(rate_half_mask(), 512, 600, LIST_SNR[512])
    beats = llr_stream(filler)

    def cut(count):
        return [(int(beat == count - 1), word) for beat, (_, word) in enumerate(beats[:count])]

    case.reported_frame(1, 0, cut(16), 1 << 11, " with the N = 256 beat count")
    case.good_frame(1, 0, 601)
    case.reported_frame(3, 0, cut(6), 0, ", six beats")
    case.good_frame(0, 1, 602, LIST_SNR[128])
    case.reported_frame(2, 0, cut(20), 0, ", N = 512")
    case.good_frame(2, 0, 603, LIST_SNR[512])
    case.reported_frame(0, 1, cut(12), 0, ", N = 128 with no llr_last on beat 8")
    case.good_frame(0, 0, 604)
    case.reported_frame(2, 1, cut(32), 1 << 31, " with the N = 512 beat count")
    case.good_frame(2, 1, 605)
    return case


def output_slots(frozen, size, llrs):
    """The slot that the output path held at the end of every sub-code."""
    decoder = model.Decoder(frozen, size)
    decoded = decoder.run(llrs)
    slots = [decoded.best_slot]
    for commit in reversed(decoder.commits[1:]):
        slots.insert(0, commit[slots[0]][1])
    return slots


def corners():
    case = CaseFile("corners", [
        "N = 512 frames whose output path held slot 7 at the end of sub-code 2 and has a nonzero x_0, so",
        "that the first half of the root g needs the last entry of the buffer that keeps x_0 ^ x_1.",
        "Each seed is the next from a fixed start with that property."], 0xa0)
    case.mask(0, model.worst_mask(U_MAX))
    case.mask(1, rate_half_mask())
    for profile, count in ((0, 3), (1, 2)):
        frozen = case.profiles[profile]
        seed = 999
        for _ in range(count):
            seed = find_seed(frozen, 512, FAILURE_SNR, seed + 1,
                             lambda decoded, u, llrs: decoded.words[0] != 0
                             and output_slots(frozen, 512, llrs)[2] == 7)
            case.good_frame(2, profile, seed, FAILURE_SNR, ", output path in slot 7 at the end of sub-code 2")
    return case


# Fully unfrozen sub-codes

class FullSubcodeWatch(model.Decoder):
    """Notes every fully unfrozen sub-code whose lowest-metric path fails its CRC before pruning."""

    def run(self, channel):
        self.best_failing = []
        return super().run(channel)

    def subcode_end(self, subcode):
        active = [slot for slot, path in enumerate(self.slots) if path]
        best = min(active, key=lambda slot: (self.slots[slot].metric, slot))
        if self.counts[subcode] == model.SUBCODE_SIZE and self.slots[best].crc:
            self.best_failing.append(subcode)
        super().subcode_end(subcode)


def unchecked_decode(llrs, frozen):
    """Decoding that skips the CRC of every fully unfrozen sub-code, as a U_s count held in six bits would."""
    decoder = model.Decoder(frozen, len(llrs))
    decoder.counts = [count % model.SUBCODE_SIZE for count in decoder.counts]
    return decoder.run(llrs)


def full_subcode_check(frozen, llrs):
    """Fully unfrozen sub-codes whose best path fails its CRC, those in which every path fails, and
    whether the output differs from a decode that leaves their CRC out."""
    size = len(llrs)
    watch = FullSubcodeWatch(frozen[:size], size)
    decoded = watch.run(llrs)
    all_failed = [subcode for subcode, _ in decoded.failed if subcode in watch.best_failing]
    differs = decoded.beats() != unchecked_decode(llrs, frozen[:size]).beats()
    return watch.best_failing, all_failed, differs


def best_path_fails(frozen, recovered):
    def wanted(decoded, u, llrs):
        best_failing, all_failed, differs = full_subcode_check(frozen, llrs)
        if not differs:
            return False
        if recovered:
            return len(best_failing) > len(all_failed) and decoded.words == model.subcode_words(u)
        return bool(all_failed)
    return wanted


def full_subcode_note(frozen, llrs):
    best_failing, all_failed, _ = full_subcode_check(frozen, llrs)
    kept = [subcode for subcode in best_failing if subcode not in all_failed]
    return ", the best path fails the CRC of sub-code " + " and ".join(map(str, kept)) if kept else ""


def unfrozen():
    counts = {0: [64, 64, 0, 0, 0, 0, 0, 0], 1: [64, 20, 64, 40, 7, 64, 0, 64]}
    case = CaseFile("unfrozen", [
        "Sub-codes with all 64 positions unfrozen, which carry a CRC like any other with U_s >= 7.",
        "Profile 0 has U_s " + " ".join(map(str, counts[0])) + " and profile 1 U_s "
        + " ".join(map(str, counts[1])) + ".",
        "Each noisy frame's seed is the first from a fixed start whose lowest-metric path fails the CRC",
        "at the end of a fully unfrozen sub-code, so that its output differs from a decode that skips",
        "that CRC."], 0xc0)
    for profile, profile_counts in counts.items():
        case.mask(profile, subcode_mask(profile_counts))
    profiles = case.profiles

    case.good_frame(0, 0, 1100)

    # every LLR -32
    llrs = [model.CHANNEL_MIN] * 128
    tag, result = case.frame(0, 0, llr_stream(llrs))
    case.notes.append(f"  {describe(tag, result)} (every LLR -32){full_subcode_note(profiles[0], llrs)}")

    # noisy frames: size code, profile, Es/N0, whether the list recovers the sent bits, count
    plan = [(0, 0, 5.0, True, 1), (0, 0, 3.0, False, 1), (1, 1, 5.0, True, 2), (2, 1, 6.0, True, 2),
            (2, 1, 3.0, False, 1)]
    for start, (size_code, profile, snr_db, recovered, count) in enumerate(plan):
        frozen = profiles[profile]
        size = model.SIZE_CODES[size_code]
        seed = 1200 + 100 * start
        for _ in range(count):
            seed = find_seed(frozen, size, snr_db, seed, best_path_fails(frozen, recovered))
            _, llrs = build_frame(frozen, size, seed, snr_db)
            case.good_frame(size_code, profile, seed, snr_db, full_subcode_note(frozen, llrs))
            seed += 1
    return case


def umax():
    case = CaseFile("umax", [
        f"The worst mask at U_max = {U_MAX} ({U_MAX_CYCLES} cycles at N = 512), and the worst mask at",
        f"U_max + 1 = {U_MAX + 1}, which must be refused. The second frame checks that the restored mask decodes."],
        0x80)
    case.mask(0, model.worst_mask(U_MAX))
    case.good_frame(2, 0, 700)
    case.refused_mask(0, model.worst_mask(U_MAX + 1))
    case.good_frame(2, 0, 701, WORKLOAD_SNR)
    return case


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    for build in (workload, mixed, review, errors, umax, corners, unfrozen):
        case = build()
        path = case.write()
        print(f"{path.relative_to(CASE_DIR.parent.parent)}: {path.stat().st_size} bytes, "
              f"{len(case.results)} frames, {case.decode_cycles} decode cycles")
    print(f"{time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
