# -----------------------------------------------------------------------------
# test_model.py    unit tests of the reference model and cases
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import bpd_model as model                                   # noqa: E402
import make_cases                                           # noqa: E402
import scheduler                                            # noqa: E402
import surface_code                                         # noqa: E402


def single_round_window(detectors):
    rounds = [0] * 10
    for index in detectors:
        rounds[index // 24] |= 1 << (index % 24)
    return [model.round_word(tag, bits) for tag, bits in enumerate(rounds)]


def posteriors_of(beats):
    return [value for beat in beats for value in model.unpack_beat(beat)["posteriors"]]


def small_engine(records, iterations, lanes=4):
    words = list(records) + [model.filler_record(lane) for lane in range(lanes - len(records))]
    engine = model.Engine(lanes, 1, iterations)
    engine.load_store(words)
    return engine


# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

def test_message_encoding():
    assert model.encode_message(0) == 0x00
    assert model.encode_message(5) == 0x05
    assert model.encode_message(-5) == 0x25
    assert model.encode_message(-31) == 0x3F
    for value in range(-31, 32):
        assert model.decode_message(model.encode_message(value)) == value
    assert model.sat6(40) == 31
    assert model.sat6(-40) == -31
    assert model.sat6(-31) == -31


def test_record_fields():
    word = model.encode_record(0x2A, [0x01, 0x80, 0xFF, 0xF0], [0x25, 0x00, 0x1F, 0x3F], 3)
    assert word & 0x3F == 0x2A
    assert (word >> 6) & 0xFF == 0x01
    assert (word >> 14) & 0xFF == 0x80
    assert (word >> 22) & 0xFF == 0xFF
    assert (word >> 30) & 0xFF == 0xF0
    assert (word >> 38) & 0x3F == 0x25
    assert (word >> 56) & 0x3F == 0x3F
    assert word >> 62 == 2
    record = model.decode_record(word)
    assert record.prior == 0x2A
    assert record.detectors == [0x01, 0x80, 0xFF, 0xF0]
    assert record.messages == [0x25, 0x00, 0x1F, 0x3F]
    assert record.degree == 3


def test_filler_record():
    record = model.decode_record(model.filler_record(7))
    assert (record.prior, record.degree, record.detectors[0]) == (0, 1, 247)
    assert model.record_banks(model.filler_record(7)) == [7]


# -----------------------------------------------------------------------------
# Update rule
# -----------------------------------------------------------------------------

def test_merge_tie():
    state = model.CheckState()
    state.merge(3, model.encode_message(4))
    state.merge(3, model.encode_message(4))
    assert (state.parity[3], state.min1[3], state.min2[3]) == (0, 4, 4)


def test_merge_order_and_parity():
    state = model.CheckState()
    state.merge(0, model.encode_message(9))
    assert (state.min1[0], state.min2[0]) == (9, 31)
    state.merge(0, model.encode_message(-4))
    assert (state.parity[0], state.min1[0], state.min2[0]) == (1, 4, 9)
    state.merge(0, model.encode_message(6))
    assert (state.parity[0], state.min1[0], state.min2[0]) == (1, 4, 6)
    state.merge(0, model.encode_message(-20))
    assert (state.parity[0], state.min1[0], state.min2[0]) == (0, 4, 6)


def test_check_message_selection():
    state = model.CheckState()
    state.merge(0, model.encode_message(4))
    state.merge(0, model.encode_message(9))

    # stored magnitude equal to min1 receives min2
    assert model.check_message(0, state, 0, model.encode_message(4)) == 8
    assert model.check_message(0, state, 0, model.encode_message(9)) == 3
    assert model.check_message(1, state, 0, model.encode_message(9)) == -3
    assert model.check_message(1, state, 0, model.encode_message(-9)) == 3

    # offset floors at zero, and zero is positive
    state.merge(1, model.encode_message(1))
    state.merge(1, model.encode_message(0))
    assert model.check_message(1, state, 1, model.encode_message(1)) == 0
    assert model.check_message(1, state, 1, model.encode_message(0)) == 0


def test_single_record_by_hand():
    # prior 10 on detectors 0 (syndrome 1) and 1 (syndrome 0)
    record = model.make_record(10, [0, 1])
    engine = small_engine([record], iterations=2)
    engine.enable()
    assert (engine.next.min1[0], engine.next.min2[0]) == (10, 31)

    engine.swap(model.window_syndromes(single_round_window([0]), 0))
    posteriors = engine.iterate(last=False)
    assert posteriors[0] == 10 - 30 + 30
    stored = model.decode_record(engine.store[0])
    assert [model.decode_message(bits) for bits in stored.messages] == [31, -20, 0, 0]
    assert (engine.next.parity[1], engine.next.min1[1], engine.next.min2[1]) == (1, 20, 31)

    engine.swap()
    posteriors = engine.iterate(last=True)
    assert posteriors[0] == 10
    stored = model.decode_record(engine.store[0])
    assert [model.decode_message(bits) for bits in stored.messages] == [10, 10, 0, 0]


def test_clear_before_priming():
    records = [model.make_record(4, [0]), model.make_record(9, [0])]
    engine = small_engine(records, iterations=1)
    rounds = single_round_window([])

    engine.enable()
    first = engine.run(rounds)
    assert posteriors_of(first)[:2] == [12, 12]
    engine.disable()

    engine.enable()
    second = engine.run(rounds)
    assert second == first

    # without the clear the second priming pass leaves min1 = min2 = 4
    engine.disable()
    engine.priming_pass()
    engine.swap([0] * model.DETECTORS)
    assert engine.iterate(last=True)[:2] == [7, 12]


def test_syndrome_flips_sign():
    records = [model.make_record(4, [0]), model.make_record(9, [0])]
    engine = small_engine(records, iterations=1)
    engine.enable()
    beats = engine.run(single_round_window([0]))
    assert posteriors_of(beats)[:2] == [-4, 6]


def test_disabled_engine_ignores_rounds():
    engine = small_engine([model.make_record(4, [0])], iterations=1)
    assert engine.run(single_round_window([0]) * 3) == []


def test_steps_restart_from_priors():
    edges = surface_code.hyperedges()
    words, _ = scheduler.schedule_words(edges, 4)
    window = single_round_window([104, 105, 110, 111])
    beats = model.simulate(4, len(words) // 4, 4, words, window + window)
    per_step = len(words) // 4
    first = posteriors_of(beats[:per_step])
    third = posteriors_of(beats[2 * per_step:3 * per_step])
    assert first == third
    assert [model.unpack_beat(beat)["tag"] for beat in beats[::per_step]] == [0, 1, 2]


def test_single_error_is_found():
    edges = surface_code.hyperedges()
    mechanisms = surface_code.mechanisms()
    words, sources = scheduler.schedule_words(edges, 4)
    target = next(index for index, item in enumerate(mechanisms)
                  if item[:3] == ("Y", 4, 12))
    beats = model.simulate(4, len(words) // 4, 16, words,
                           single_round_window(mechanisms[target][3]))
    posteriors = posteriors_of(beats)
    lowest = min(range(len(words)), key=lambda edge: posteriors[edge])
    assert sources[lowest] == target
    assert posteriors[lowest] < 0


def test_posterior_range_assertion():
    model.check_posterior(-120)
    model.check_posterior(183)
    with pytest.raises(AssertionError):
        model.check_posterior(184)
    with pytest.raises(AssertionError):
        model.check_posterior(-121)


def test_posterior_extremes():
    # a lone edge on four detectors gets 30 from each, positive or negative
    record = model.make_record(63, [0, 1, 2, 3])
    engine = small_engine([record], iterations=1)
    engine.enable()
    assert posteriors_of(engine.run(single_round_window([])))[0] == 183

    record = model.make_record(0, [0, 1, 2, 3])
    engine = small_engine([record], iterations=1)
    engine.enable()
    assert posteriors_of(engine.run(single_round_window([0, 1, 2, 3])))[0] == -120


# -----------------------------------------------------------------------------
# Windows and beats
# -----------------------------------------------------------------------------

def test_window_syndromes():
    rounds = [model.round_word(tag, 1 << (tag % 24)) for tag in range(15)]
    window = model.window_syndromes(rounds, 1)
    assert window[24 * 0 + 5] == 1
    assert window[24 * 9 + 14] == 1
    assert sum(window) == 10
    assert window[240:] == [0] * 16
    assert model.complete_windows(9) == 0
    assert model.complete_windows(10) == 1
    assert model.complete_windows(14) == 1
    assert model.complete_windows(15) == 2


def test_beat_packing():
    beats = model.pack_beats([1, -1, 183, -120, 7], 33)
    assert len(beats) == 2
    first = model.unpack_beat(beats[0])
    second = model.unpack_beat(beats[1])
    assert first == {"posteriors": [1, -1, 183, -120], "base": 0, "tag": 1, "last": 0}
    assert second == {"posteriors": [7, 0, 0, 0], "base": 4, "tag": 1, "last": 1}
    assert beats[0] & 0x3FF == 0x001
    assert (beats[0] >> 10) & 0x3FF == 0x3FF
    assert model.beat_count(1, 5) == 2
    assert model.beat_count(256, 4) == 256
    assert model.beat_count(198, 5) == 248


def test_five_lanes_numbering():
    words = [model.make_record(prior, [prior]) for prior in range(10)]
    beats = model.simulate(5, 2, 1, words, single_round_window([]))
    assert len(beats) == 3
    assert posteriors_of(beats)[:10] == [prior + 30 for prior in range(10)]


# -----------------------------------------------------------------------------
# Surface code
# -----------------------------------------------------------------------------

def test_stabilizer_layout():
    stabilizers = surface_code.stabilizers()
    assert len(stabilizers) == 24
    kinds = [kind for kind, _ in stabilizers]
    assert kinds.count("X") == 12 and kinds.count("Z") == 12
    assert kinds[:7] == ["X", "X", "Z", "X", "Z", "X", "Z"]
    for x_kind, x_qubits in stabilizers:
        for z_kind, z_qubits in stabilizers:
            if x_kind == "X" and z_kind == "Z":
                assert len(set(x_qubits) & set(z_qubits)) % 2 == 0
    for qubit in range(25):
        assert surface_code.flipped_stabilizers(qubit, "X")
        assert surface_code.flipped_stabilizers(qubit, "Z")


def test_hyperedge_count_and_degree():
    mechanisms = surface_code.mechanisms()
    assert len(mechanisms) == 990
    degrees = [len(item[3]) for item in mechanisms]
    assert min(degrees) == 1 and max(degrees) == 4
    assert all(0 <= index < 240 for item in mechanisms for index in item[3])
    last_round = [item for item in mechanisms if item[0] == "M" and item[1] == 9]
    assert all(len(item[3]) == 1 for item in last_round)


def test_priors():
    assert surface_code.PRIORS == {"X": 11, "Z": 11, "Y": 14, "M": 9}
    assert surface_code.prior_of(0.5) == 0
    assert surface_code.prior_of(1e-20) == 63


def test_sampler_is_seeded():
    assert surface_code.sample_rounds(30, 5) == surface_code.sample_rounds(30, 5)
    assert surface_code.sample_rounds(30, 5) != surface_code.sample_rounds(30, 6)
    assert all(0 <= bits < 1 << 24 for bits in surface_code.sample_rounds(30, 5))


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes, records", [(4, 248), (5, 198)])
def test_schedule_is_conflict_free(lanes, records):
    edges = surface_code.hyperedges()
    words, sources = scheduler.schedule_words(edges, lanes)
    assert len(words) == lanes * records
    assert scheduler.find_conflicts(words, lanes) == []
    assert sorted(source for source in sources if source is not None) == list(range(990))


def test_padded_schedule():
    words, _ = scheduler.schedule_words(surface_code.hyperedges(), 4, records=256)
    assert len(words) == 1024
    assert scheduler.is_conflict_free(words, 4)


def test_order_check_fails_on_conflict():
    words, _ = scheduler.schedule_words(surface_code.hyperedges(), 4)
    assert scheduler.is_conflict_free(words, 4)

    # detector 16 shares bank 0 with detector 0
    bad = list(words)
    bad[4 * 10 + 1] = model.make_record(5, [0])
    bad[4 * 10 + 2] = model.make_record(5, [16])
    bad[4 * 10 + 3] = model.filler_record(0)
    assert not scheduler.is_conflict_free(bad, 4)
    assert any(address == 10 and bank == 0 and count >= 3
               for address, bank, count in scheduler.find_conflicts(bad, 4))

    # one record on one detector twice
    bad = list(words)
    bad[-1] = model.make_record(5, [250, 250])
    assert scheduler.find_conflicts(bad, 4)[-1][0] == len(words) // 4 - 1


def test_unused_slots_request_no_bank():
    word = model.encode_record(3, [0, 16, 32, 48], [0, 0, 0, 0], 1)
    assert scheduler.is_conflict_free([word] + [model.filler_record(lane) for lane in (1, 2, 3)], 4)


def test_conflicting_order():
    words, _ = scheduler.conflicting_words(surface_code.hyperedges(), 4, 64)
    assert len(words) == 256
    assert not scheduler.is_conflict_free(words, 4)
    hits = [scheduler.worst_hits(words, 4, address) for address in range(64)]
    assert {2, 3, 4} <= set(hits)
    assert hits[-1] == 4


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

def generated_cases(folder):
    return sorted(name for name in os.listdir(folder)
                  if os.path.isfile(os.path.join(folder, name, "params.hex")))


def test_cases_are_reproduced(tmp_path):
    committed = os.path.join(HERE, "cases")
    make_cases.make_all(str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert names == generated_cases(committed)
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name)))
        for file_name in files:
            assert filecmp.cmp(tmp_path / name / file_name, os.path.join(committed, name, file_name),
                               shallow=False), f"{name}/{file_name} differs"


def test_case_parameters():
    committed = os.path.join(HERE, "cases")
    for name in generated_cases(committed):
        folder = os.path.join(committed, name)
        tables = {}
        for file_name in ("params", "store", "rounds", "beats"):
            with open(os.path.join(folder, file_name + ".hex")) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("// generated by model/make_cases.py")
            tables[file_name] = [int(line, 16) for line in lines[1:]]
        params = tables["params"]
        lanes, records, iterations, rounds, beats, steps, per_step, store, free = params
        assert len(tables["store"]) == store == lanes * records
        assert len(tables["rounds"]) == rounds == 10 + 5 * (steps - 1)
        assert len(tables["beats"]) == beats == steps * per_step
        assert free == (1 if scheduler.is_conflict_free(tables["store"], lanes) else 0)
        assert [word >> 24 for word in tables["rounds"]] == list(range(rounds))
        replay = model.simulate(lanes, records, iterations, tables["store"], tables["rounds"])
        assert replay == tables["beats"]


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

COUNTERS = [
    (model.ADDRESS_TAG_ERRORS, "tag_error"),
    (model.ADDRESS_STEPS, "step_done"),
    (model.ADDRESS_CONFLICT_CYCLES, "conflict_stall"),
    (model.ADDRESS_BACKPRESSURE_CYCLES, "backpressure_stall"),
]


def event(name, value=True):
    return model.Events(**{name: value})


def test_ident_revision():
    assert model.Registers(4).read(model.ADDRESS_IDENT) == (True, 0x4B14)
    assert model.Registers(5).read(model.ADDRESS_IDENT) == (True, 0x4B15)


def test_records_reset_value_is_largest_in_range():
    assert model.Registers(4).read(model.ADDRESS_RECORDS) == (True, 256)
    assert model.Registers(5).read(model.ADDRESS_RECORDS) == (True, 204)
    registers = model.Registers(5)
    registers.reset()
    assert registers.records * registers.lanes <= 1024


def test_alias_read_returns_and_clears():
    for address, name in COUNTERS:
        registers = model.Registers(4)
        for _ in range(5):
            registers.clock(event(name))
        assert registers.read(address) == (True, 5)
        assert registers.read(address) == (True, 5)
        assert registers.read(address | model.ALIAS_OFFSET) == (True, 5)
        assert registers.read(address) == (True, 0)
        assert registers.read(address | model.ALIAS_OFFSET) == (True, 0)


def test_event_in_serving_cycle_is_kept():
    for address, name in COUNTERS:
        registers = model.Registers(4)
        registers.clock(event(name))
        assert registers.clock(event(name), read=address | model.ALIAS_OFFSET) == (True, 1)
        assert registers.read(address) == (True, 1)


def test_sum_over_alias_reads():
    generator = random.Random(7)
    for address, name in COUNTERS:
        registers = model.Registers(4)
        total = 0
        seen = 0
        for _ in range(2000):
            happened = generator.random() < 0.3
            total += happened
            read = address | model.ALIAS_OFFSET if generator.random() < 0.05 else None
            result = registers.clock(event(name, happened), read=read)
            if result is not None:
                seen += result[1]
        seen += registers.read(address | model.ALIAS_OFFSET)[1]
        assert seen == total


def test_sticky_bit_seen_once():
    registers = model.Registers(4)
    alias = model.ADDRESS_STATUS | model.ALIAS_OFFSET
    registers.clock(model.Events(tag_error=True))
    registers.clock(model.Events(tag_error=True))
    assert registers.read(alias)[1] & model.STATUS_TAG_ERROR
    assert not registers.read(alias)[1] & model.STATUS_TAG_ERROR

    # set again in the serving cycle: cleared and set, so seen by the next read
    value = registers.clock(model.Events(overrun=True), read=alias)[1]
    assert not value & model.STATUS_OVERRUN
    assert registers.read(model.ADDRESS_STATUS)[1] & model.STATUS_OVERRUN
    assert registers.read(alias)[1] & model.STATUS_OVERRUN
    assert registers.read(alias)[1] == 0


def test_status_alias_clears_only_sticky_bits():
    registers = model.Registers(4)
    registers.write(model.ADDRESS_CONTROL, 1)
    registers.primed = True
    registers.window_pending = True
    registers.clock(model.Events(tag_error=True, overrun=True))
    status = registers.read(model.ADDRESS_STATUS)[1]
    assert status == 0x2F
    assert registers.read(model.ADDRESS_STATUS | model.ALIAS_OFFSET) == (True, status)
    assert registers.read(model.ADDRESS_STATUS) == (True, 0x23)


def test_iteration_cycles_alias():
    registers = model.Registers(4)
    alias = model.ADDRESS_ITERATION_CYCLES | model.ALIAS_OFFSET
    registers.clock(model.Events(iteration=70))
    registers.clock(model.Events(iteration=60))
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 70)

    # a shorter iteration ending in the serving cycle replaces the value cleared
    assert registers.clock(model.Events(iteration=50), read=alias) == (True, 70)
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 50)
    assert registers.clock(model.Events(iteration=50), read=alias) == (True, 50)
    assert registers.read(alias) == (True, 50)
    assert registers.read(alias) == (True, 0)


def test_iteration_cycles_saturates():
    registers = model.Registers(4)
    alias = model.ADDRESS_ITERATION_CYCLES | model.ALIAS_OFFSET
    registers.clock(model.Events(iteration=9))
    registers.clock(model.Events(iteration=69935))
    registers.clock(model.Events(iteration=9))
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 65535)
    assert registers.read(alias) == (True, 65535)
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 0)

    # a length of exactly 65,536 would read 0 if it wrapped
    registers.clock(model.Events(iteration=65536))
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 65535)
    registers.clock(model.Events(iteration=65535), read=alias)
    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 65535)


def test_aliases_refuse_writes_and_stores():
    registers = model.Registers(4)
    for _ in range(3):
        registers.clock(model.Events(step_done=True))
    for address in model.ALIASES:
        assert not registers.write(address, 0)
        assert not registers.write(address, 0xFFFF)
        assert not registers.store(address)
    assert registers.read(model.ADDRESS_STEPS) == (True, 3)
    assert registers.read(0x10) == (False, None)
    assert registers.read(0x19) == (False, None)
    assert registers.read(0x1F) == (False, None)


def test_alias_reads_while_disabled_and_enabled():
    registers = model.Registers(4)
    registers.write(model.ADDRESS_CONTROL, 1)
    registers.clock(model.Events(step_done=True))
    registers.write(model.ADDRESS_CONTROL, 0)
    assert registers.read(model.ADDRESS_STEPS) == (True, 1)
    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, 1)
    assert registers.read(model.ADDRESS_STEPS) == (True, 0)

    # the rising enable clears everything, the core reset too
    registers.clock(model.Events(step_done=True, tag_error=True))
    registers.write(model.ADDRESS_CONTROL, 1)
    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, 0)
    assert registers.read(model.ADDRESS_STATUS)[1] == model.STATUS_ENABLED
    registers.clock(model.Events(conflict_stall=True))
    registers.reset()
    assert registers.read(model.ADDRESS_CONFLICT_CYCLES | model.ALIAS_OFFSET) == (True, 0)


def test_counter_saturates():
    registers = model.Registers(4)
    registers.steps = model.COUNTER_MAX
    registers.clock(model.Events(step_done=True))
    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, model.COUNTER_MAX)
    assert registers.read(model.ADDRESS_STEPS) == (True, 0)
