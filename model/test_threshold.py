from pathlib import Path

import pytest

from amr_codes import CODES, FULL, SHIFT
from chdec_model import (CandidateList, Decoder, ListRule, ModeStore, add_compare_select,
                         correlate_inband, crc_passes, decode_frame, depuncture, speech_of, trace,
                         trellis_for)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def input_frames(name):
    words = [int(line, 16) for line in (CASES / f"{name}.in.memh").read_text().splitlines()
             if line and not line.startswith("//")]
    frames = []
    decoder = Decoder()
    decoder.complete = frames.append
    decoder.run(words)
    return frames


@pytest.fixture(scope="module")
def frames():
    return input_frames("eco_threshold")


# CANDIDATE VERDICTS
# Every candidate that eight tries reach, traced without stopping, as the reference for
# what each threshold must accept.

def verdicts(frame):
    inband_bits = 8 if frame.rate == FULL else 4
    decoded_id, _, _ = correlate_inband(frame.rate, frame.values[:inband_bits])
    key = (frame.rate, frame.active_set[decoded_id])
    code = CODES[key]
    trellis = trellis_for(code)
    coded = frame.values[inband_bits:inband_bits + code.coded_bits]
    survivors = add_compare_select(trellis, depuncture(code, coded))
    differences = survivors.differences(SHIFT[key])
    candidates = CandidateList()
    tried = []
    rank = 0
    while rank < 8 and rank < len(candidates):
        bits = trace(trellis, survivors.decisions, differences, candidates, rank)
        tried.append((candidates.entries[rank].penalty, crc_passes(code, bits), speech_of(code, bits)))
        rank += 1
    return tried


def expected(frame, threshold):
    tried = verdicts(frame)
    for rank, (penalty, passes, speech) in enumerate(tried):
        if passes and (rank == 0 or penalty <= threshold):
            return rank, penalty, False, True, speech
    return 0, 0, True, any(passes for _, passes, _ in tried), tried[0][2]


def outcome(frame, threshold):
    burst = decode_frame(frame, ModeStore(), accept_threshold=threshold)
    class1 = CODES[(frame.rate, burst.mode)].info_bits - 6
    return burst.rank, burst.penalty, burst.bad, burst.crc, burst.speech[:class1]


# THRESHOLDS

@pytest.mark.parametrize("threshold", [0, 1, 4, 255])
def test_threshold_against_candidate_verdicts(frames, threshold):
    for frame in frames:
        assert outcome(frame, threshold) == expected(frame, threshold), frame.channel


def test_reset_value_is_the_base_revision(frames):
    for frame in frames:
        base = decode_frame(frame, ModeStore())
        eco = decode_frame(frame, ModeStore(), accept_threshold=255)
        assert eco.words == base.words


def test_thresholds_reach_every_outcome(frames):
    at = {threshold: [outcome(frame, threshold) for frame in frames] for threshold in (0, 1, 4, 255)}
    base = at[255]

    def turned_bad(threshold):
        return sum(new[2] and new[3] and not old[2] for old, new in zip(base, at[threshold]))

    def kept_past_rank_zero(threshold):
        return sorted({new[1] for new in at[threshold] if not new[2] and new[0] > 0})

    assert turned_bad(0) == 8 and turned_bad(1) == 6 and turned_bad(4) == 1
    assert kept_past_rank_zero(0) == [0]
    assert kept_past_rank_zero(1) == [0, 1]
    assert kept_past_rank_zero(4) == [0, 1, 2, 3]
    assert max(penalty for rank, penalty, bad, _, _ in base if not bad and rank > 0) == 6


def test_refused_frame_is_bad_with_the_best_path(frames):
    for frame in frames:
        base = decode_frame(frame, ModeStore())
        strict = decode_frame(frame, ModeStore(), accept_threshold=1)
        if base.bad or base.penalty <= 1:
            assert strict.words == base.words
            continue
        best = decode_frame(frame, ModeStore(), ListRule(max_rank=0))
        assert strict.bad and strict.crc
        assert strict.rank == 0 and strict.penalty == 0
        assert strict.speech == best.speech


def test_refusal_is_final_at_a_fixed_threshold(frames):
    # Tried penalties never fall, so once a passing candidate is refused every later one is.
    for frame in frames:
        penalties = [penalty for penalty, _, _ in verdicts(frame)]
        assert penalties == sorted(penalties)


def test_bad_frame_counter(frames):
    words = [int(line, 16) for line in (CASES / "eco_threshold.in.memh").read_text().splitlines()
             if line and not line.startswith("//")]
    base = Decoder()
    base.run(words)
    strict = Decoder(accept_threshold=1)
    strict.run(words)
    assert strict.counters.bad_frames == base.counters.bad_frames + 6
    assert sum(strict.counters.accepted_rank) == sum(base.counters.accepted_rank) - 6


# A WRITE DURING A FRAME

def test_threshold_raised_between_two_passing_candidates():
    frame = input_frames("eco_write")[-1]
    tried = verdicts(frame)
    passing = [rank for rank, (_, passes, _) in enumerate(tried) if passes]
    first, second = passing[0], passing[1]
    assert tried[first][0] > 1

    refused = decode_frame(frame, ModeStore(), accept_threshold=1)
    raised = decode_frame(frame, ModeStore(),
                          accept_threshold=[1] * (first + 1) + [255] * (7 - first))
    assert refused.bad and refused.crc
    assert not raised.bad and raised.rank == second and raised.penalty == tried[second][0]
