import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import riu_ref as model  # noqa: E402


def beat(src0, dst0, src1=0, dst1=0):
    return src0 | (dst0 << 32) | (src1 << 64) | (dst1 << 96)


def local_edges(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]


def unique_words(word):
    return [(word >> (32 * position)) & 0xFFFFFFFF for position in range(4)]


# KEY AND SLICE

@pytest.mark.parametrize("shift", [0, 1, 9, 27, 28])
def test_key_round_trip(shift):
    node_id = 0x2ABC_DEF1 & model.ID_MASK
    slice_index = model.slice_of(node_id, shift)
    key = model.key_of(node_id, shift)
    assert key < (1 << 28)
    assert model.id_of(key, slice_index, shift) == node_id


def test_key_by_hand():
    # shift 0: slice from bits 1:0, key is the ID shifted right by two
    assert model.slice_of(0x5, 0) == 1
    assert model.key_of(0x5, 0) == 0x1
    # shift 28: slice from bits 29:28, key is bits 27:0
    assert model.slice_of(0x3000_0007, 28) == 3
    assert model.key_of(0x3000_0007, 28) == 0x7
    # shift 4: bits 5:4 removed, bits 3:0 stay at the bottom
    assert model.slice_of(0b1110110, 4) == 0b11
    assert model.key_of(0b1110110, 4) == 0b10110


# WHOLE BATCHES

def test_single_edge():
    result = model.run_batch(1, 0, [beat(0x5, 0xA)])
    assert result.unique_counts == [0, 1, 1, 0]
    assert result.bases == [0, 0, 1, 2]
    assert result.edge_beats == [0xFFFF_FFFF_0001_0000]
    assert result.uniq_beats == [
        0xFFFFFFFF_FFFFFFFF_FFFFFFFF_00000005,
        0xFFFFFFFF_FFFFFFFF_FFFFFFFF_0000000A,
    ]
    assert result.status == model.STATUS_DONE
    assert result.irq_status == model.IRQ_DONE


def test_repeated_ids_in_one_slice():
    first, second = 0x100, 0x204
    result = model.run_batch(2, 0, [beat(first, second, second, first)])
    assert result.unique_counts == [2, 0, 0, 0]
    assert local_edges(result.edge_beats[0]) == [0, 1, 1, 0]
    assert unique_words(result.uniq_beats[0]) == [first, second, model.EMPTY_WORD, model.EMPTY_WORD]


def test_offsets_follow_lane_order_and_bases():
    # slice 0 gets 0x000 and 0x010, slice 3 gets 0x003; shift 0
    result = model.run_batch(2, 0, [beat(0x003, 0x010, 0x000, 0x003)])
    assert result.unique_counts == [2, 0, 0, 1]
    assert result.bases == [0, 2, 2, 2]
    assert local_edges(result.edge_beats[0]) == [2, 0, 1, 2]
    assert unique_words(result.uniq_beats[0]) == [0x010, 0x000, model.EMPTY_WORD, model.EMPTY_WORD]
    assert unique_words(result.uniq_beats[1]) == [0x003, model.EMPTY_WORD, model.EMPTY_WORD, model.EMPTY_WORD]


def test_ignored_bits_and_odd_last_edge():
    plain = model.run_batch(3, 5, [beat(0x111, 0x222, 0x333, 0x444), beat(0x555, 0x666)])
    noisy_beats = [
        beat(0x111 | (3 << 30), 0x222 | (2 << 30), 0x333 | (1 << 30), 0x444 | (3 << 30)),
        beat(0x555 | (1 << 30), 0x666, 0x3FFF_FFFF, 0x1234_5678),
    ]
    noisy = model.run_batch(3, 5, noisy_beats)
    assert noisy.edge_beats == plain.edge_beats
    assert noisy.uniq_beats == plain.uniq_beats
    assert local_edges(plain.edge_beats[1])[2:] == [0xFFFF, 0xFFFF]


def test_slice_without_unique_ids_sends_no_beat():
    result = model.run_batch(1, 0, [beat(0x4, 0x8)])
    assert result.unique_counts == [2, 0, 0, 0]
    assert len(result.uniq_beats) == 1


@pytest.mark.parametrize("edge_count, shift", [(0, 0), (4097, 0), (1, 29), (1, 31)])
def test_refused_start(edge_count, shift):
    result = model.run_batch(edge_count, shift, [beat(1, 2)] * 2049)
    assert result.refused
    assert result.status == model.STATUS_START_REFUSED
    assert result.edge_beats == [] and result.uniq_beats == []


# TABLE

def keys_in_set(index, count, tag_start=1):
    return [((tag_start + tag) << model.INDEX_BITS) | index for tag in range(count)]


def test_third_key_of_a_set_goes_to_the_store():
    table = model.SliceTable()
    keys = keys_in_set(7, 3)
    for key in keys:
        assert table.dedup(key) == 0
    assert table.ways[7][0][1] == 0 and table.ways[7][1][1] == 1
    assert table.store == {keys[2]: 2}
    assert [table.find(key)[0] for key in keys] == [0, 1, 2]


def test_displacement_after_the_store_is_full():
    table = model.SliceTable()
    keys = keys_in_set(100, 2 + model.STORE_ENTRIES + 3)
    costs = [table.dedup(key) for key in keys]
    assert costs[:18] == [0] * 18
    # probes stop at the first set with a free way, two cycles a set
    assert costs[18:] == [2, 2, 4]
    assert table.spill[100]
    assert table.ways[101][0] == (keys[18] >> 9, 18, 1)
    assert table.ways[101][1] == (keys[19] >> 9, 19, 1)
    assert table.ways[102][0] == (keys[20] >> 9, 20, 2)
    assert table.find(keys[20]) == (20, 2)
    assert not table.err_table


def test_err_table_after_seven_neighbours():
    table = model.SliceTable()
    keys = keys_in_set(300, 2 + model.STORE_ENTRIES + 2 * 7 + 1)
    for key in keys:
        table.dedup(key)
    assert len(table.keys) == 32
    assert table.err_table and not table.err_list
    assert table.find(keys[-1]) == (None, 7)
    assert table.dedup(keys[-1]) == 14
    assert table.relabel(keys[-1], 100) == (0xFFFF, 16)
    assert table.relabel(keys[31], 100) == (131, 16)
    # a key found at home or in the store of a spilled set costs the lanes nothing
    assert model.RELABEL_FOUND_STALL == 0
    assert table.lookup(keys[0]) == (0, -1)
    assert table.lookup(keys[2]) == (2, -1)
    assert table.relabel(keys[0], 100) == (100, 0)
    assert table.relabel(keys[2], 100) == (102, 0)


def test_relabel_stall_of_a_pair():
    # classes: sets probed on the slow path, -1 found in a spilled set, 0 fast
    assert model.relabel_stall([0, 0]) == 0
    assert model.relabel_stall([-1, 0]) == 0
    assert model.relabel_stall([-1, -1], found_stall=2) == 2
    assert model.relabel_stall([-1, 0], found_stall=2) == 2
    # stop cycle, the probes of both lanes in turn, answer cycle
    assert model.relabel_stall([3]) == 2 + 2 * 3
    assert model.relabel_stall([1, 2]) == 2 + 2 * 3
    assert model.relabel_stall([-1, 2], found_stall=2) == 2 + 2 * 2


def test_key_without_spill_never_probes_in_relabel():
    # set 100 full with the store, the next seven sets full: keys past them are dropped and the set
    # never spills, so relabel answers 16'hFFFF at once while dedup still probes
    table = model.SliceTable()
    for index in range(1, 8):
        for key in keys_in_set(100 + index, 2, tag_start=1000 * index):
            table.dedup(key)
    keys = keys_in_set(100, 2 + model.STORE_ENTRIES + 1)
    for key in keys:
        table.dedup(key)
    assert table.err_table and not table.spill[100]
    assert table.dedup(keys[-1]) == 14
    assert table.lookup(keys[-1]) == (None, 0)
    assert table.relabel(keys[-1], 0) == (0xFFFF, 0)


def test_displacement_wraps_around():
    table = model.SliceTable()
    for key in keys_in_set(511, 2 + model.STORE_ENTRIES + 1):
        table.dedup(key)
    assert table.ways[0][0][2] == 1


def test_displaced_entry_is_not_taken_for_a_native_key():
    table = model.SliceTable()
    displaced = keys_in_set(20, 2 + model.STORE_ENTRIES + 1, tag_start=1)
    for key in displaced:
        table.dedup(key)
    # same tag as the displaced key, but its home is set 21
    native = (displaced[-1] >> 9 << 9) | 21
    assert table.find(native) == (None, 0)
    table.dedup(native)
    assert table.ways[21][1] == (native >> 9, 19, 0)
    assert table.find(native) == (19, 0)
    assert table.find(displaced[-1]) == (18, 1)


def test_full_list_sets_err_list_only():
    shift, beats = model.make_beats(5, 600, 1030, shift=28, pattern="full_list", clean=True)
    result = model.run_batch(600, shift, beats)
    assert result.unique_counts == [1024, 0, 0, 0]
    assert result.err_list and not result.err_table
    assert result.error_keys >= 6
    assert result.status == model.STATUS_DONE | model.STATUS_ERR_LIST
    assert result.irq_status == model.IRQ_DONE | model.IRQ_ERROR


def test_one_set_pattern_reaches_err_table():
    shift, beats = model.make_beats(6, 40, 40, pattern="one_set", target_slice=2, clean=True)
    result = model.run_batch(40, shift, beats)
    assert result.unique_counts == [0, 0, 32, 0]
    assert result.err_table and not result.err_list
    assert result.displaced == 14


# CASE FILES

def test_case_files(tmp_path):
    shift, beats = model.make_beats(1, 301, 200)
    result = model.run_batch(301, shift, beats)
    model.write_case(tmp_path, 301, shift, beats, result, "test")
    lines = {}
    for name in ["batch", "smp", "edge", "uniq"]:
        with open(tmp_path / f"{name}.hex") as handle:
            text = handle.read().splitlines()
        assert text[0].startswith("// made by")
        lines[name] = [int(line, 16) for line in text[1:]]
    assert lines["batch"][:5] == [301, shift, 151, 151, len(result.uniq_beats)]
    assert lines["smp"] == beats
    assert lines["edge"] == result.edge_beats
    assert local_edges(lines["edge"][-1])[2:] == [0xFFFF, 0xFFFF]
    assert sum(lines["batch"][6:10]) == 200


def test_every_id_appears_and_first_arrivals_follow_the_list():
    shift, beats = model.make_beats(3, 50, 60, shift=0, pattern="one_slice", target_slice=1, clean=True)
    result = model.run_batch(50, shift, beats)
    assert result.unique_counts == [0, 60, 0, 0]


# MONTE CARLO AND CYCLE MODEL

def test_monte_carlo_runs():
    figures = model.monte_carlo(20, 1024, 1, 8)
    assert figures["batches"] == 20
    assert figures["with_err_table"] <= figures["needing_displacement"] <= 20


def test_fast_draws_equal_the_generator():
    # endpoint_ids writes out rng.randrange and rng.shuffle; the batches must not change
    for seed, edges, unique in [(1, 4096, 1024), (7, 301, 200), (3, 5, 3)]:
        rng = model.random.Random(seed)
        shift = rng.randrange(model.MAX_SHIFT + 1)
        ids = model.choose_ids(rng, unique, shift, "uniform", 0)
        order = list(range(unique)) + [rng.randrange(unique) for _ in range(2 * edges - unique)]
        rng.shuffle(order)
        rename = {}
        for position in order:
            rename.setdefault(position, len(rename))
        assert model.endpoint_ids(seed, edges, unique)[:2] == (shift, [ids[rename[p]] for p in order])


def test_repeated_keys_cost_what_their_first_arrival_did():
    shift, beats = model.make_beats(6, 400, 40, pattern="one_set", target_slice=2)
    result = model.run_batch(400, shift, beats)
    table = model.SliceTable()
    costs = [table.dedup(key) for key in result.slice_streams[2]]
    assert result.dedup_costs[2] == costs
    assert sum(result.dedup_placed[2]) == result.unique_counts[2] == 32


def case_cycles(name):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "bench", name)
    values = {}
    for part in ["batch", "smp", "cycles"]:
        with open(os.path.join(folder, f"{part}.hex")) as handle:
            values[part] = [int(line, 16) for line in handle.read().splitlines()[1:]]
    edge_count, shift = values["batch"][:2]
    return model.run_batch(edge_count, shift, values["smp"], words=False), values["cycles"]


# BATCH_CYCLES of these cases, with the lanes as they are and with the old found-key stall, are the
# bench's; make cycle-tie compares them with the RTL
@pytest.mark.parametrize("name", ["nominal_1", "nominal_84", "nominal_91", "spill_found", "one_slice_full"])
def test_cycle_model_gives_the_committed_counts(name):
    result, cycles = case_cycles(name)
    after, before = model.batch_cycles_pair(result, [0, 2])
    assert [after["total"], before["total"]] == cycles


def test_found_key_stall_counts_only_where_a_found_key_meets_a_spilled_set():
    result, cycles = case_cycles("nominal_1")
    assert cycles[0] == cycles[1] == 4606
    result, cycles = case_cycles("spill_found")
    assert cycles == [8514, 11961]
    assert sum(1 for lookup_class in result.relabel_classes[1] if lookup_class < 0) > 3000


def test_nominal_batch_meets_the_budget():
    figures = model.throughput(1)
    assert figures["keys_per_cycle"] >= 3.5
    assert figures["total"] == 4606 <= model.BATCH_CYCLE_LIMIT
    assert figures["scatter"] + figures["dedup_drain"] + figures["relabel"] + figures["unique"] == 4606


def test_shallow_queue_slows_scatter():
    deep = model.throughput(2, depth=16)
    shallow = model.throughput(2, depth=8)
    assert shallow["keys_per_cycle"] < 3.5 < deep["keys_per_cycle"]


def test_stimulus_gaps_and_ready():
    result = model.nominal_result(3)
    plain = model.batch_cycles(result, record=True)
    # a sampler that idles one cycle before every beat halves the transfers
    gaps = model.batch_cycles(result, stimulus=model.Stimulus(gaps=[1] * 2048), record=True)
    assert gaps["smp_times"][1] - gaps["smp_times"][0] == 2
    assert gaps["total"] > plain["total"]
    # edge_ready low for 100 cycles from the first edge beat holds the edge stream that long
    first = plain["edge_times"][0]
    ready = [1] * first + [0] * 100
    held = model.batch_cycles(result, stimulus=model.Stimulus(edge_ready=ready), record=True)
    assert held["edge_times"][0] == first + 100
    assert held["total"] > plain["total"]


def test_cycle_monte_carlo():
    rows = model.cycle_monte_carlo(3, first_seed=1, jobs=1)
    assert [row[0] for row in rows] == [1, 2, 3]
    assert [row[1] for row in rows] == [4606, 4538, 4660]
    assert all(row[1] == row[2] for row in rows)
    summary = model.cycle_summary(rows, 1)
    assert summary["max"] == summary["p9999"] == 4660 and summary["over"] == 0
    assert model.percentile(list(range(1, 10001)), 0.9999) == 9999


# CYCLE TIE SCRIPT

def test_cycle_tie_reads_a_trace(tmp_path):
    import cycle_tie

    # a trace as the bench prints it, made from the model's own transfers of a small batch
    shift, beats = model.make_beats(4, 101, 90)
    result = model.run_batch(101, shift, beats)
    figures = model.batch_cycles(result, record=True)
    origin = cycle_tie.READY_FIRST
    lines = [f"TRACE batch small edge_count 101 slice_shift {shift} batch_cycles {figures['total']} ready_from -3"]
    lines += [f"TRACE beats {beat:032x}" for beat in beats]
    lines.append("TRACE offer " + " ".join(["-5"] + [str(t - origin + 1) for t in figures["smp_times"][:-1]]))
    for link in ["smp", "edge", "uniq"]:
        lines.append(f"TRACE {link} " + " ".join(str(t - origin) for t in figures[f"{link}_times"]))
    lines += ["TRACE edge_ready " + "f" * 2000, "TRACE uniq_ready " + "f" * 2000, "TRACE end", "BENCH PASS"]
    log = tmp_path / "run.log"
    log.write_text("\n".join(lines) + "\n")
    assert cycle_tie.main(["compare", str(log)]) == 0
    assert cycle_tie.main(["compare", "--add-cycles", "1", str(log)]) == 1
    log.write_text("\n".join(lines[:-1]) + "\nBENCH FAIL\n")
    assert cycle_tie.main(["compare", str(log)]) == 1


# THROTTLE HOLD
# Edges are numbered from 0; the sensor's alarm output after edge k is alarm[k], and the capture
# flop holds at edge k what it took at edge k - 1, captured[k - 1]

def throttle_run(alarm, hold, mask=None, reset=None):
    cycles = len(alarm)
    hold = hold if isinstance(hold, list) else [hold] * cycles
    mask = mask or [0] * cycles
    captured = model.alarm_captured(alarm)
    if reset:
        captured = [0 if cleared else value for value, cleared in zip(captured, reset)]
    return model.throttle_levels(captured, mask, hold, reset)


def alarm_pulses(cycles, *pulses):
    """Alarm high after edges rise + 1 to fall of each (rise, fall): it rises after edge rise and falls after edge fall."""
    alarm = [0] * cycles
    for rise, fall in pulses:
        for edge in range(rise, fall):
            alarm[edge] = 1
    return alarm


def mask_from(cycles, *spans):
    """Copy of MASK set at edge first and cleared at edge last of each (first, last)."""
    mask = [0] * cycles
    for first, last in spans:
        for edge in range(first, last):
            mask[edge] = 1
    return mask


def high_edges(levels):
    return [edge for edge, level in enumerate(levels) if level == 1]


def first_low(levels, start):
    return next(edge for edge in range(start, len(levels)) if levels[edge] == 0)


@pytest.mark.parametrize("hold", [0, 1, 4, 100, 255])
def test_throttle_rises_after_three_and_falls_after_three_plus_hold(hold):
    levels = throttle_run(alarm_pulses(400, (10, 50)), hold)
    assert high_edges(levels) == list(range(13, 53 + hold))
    assert set(levels) == {0, 1}


def test_hold_zero_is_release_1_0_1():
    rng = random.Random(5)
    alarm = [rng.randrange(2) for _ in range(600)]
    mask = [int(rng.randrange(40) == 0) for _ in range(600)]
    levels = throttle_run(alarm, 0, mask)
    captured = model.alarm_captured(alarm)
    # throttle is the mask stage one edge later, the mask stage the capture flop under the copy of MASK
    expected = [0, 0] + [int(captured[edge - 2] and not mask[edge - 2]) for edge in range(2, 600)]
    assert levels == expected


def test_hold_zero_written_during_a_hold_lets_it_run_to_its_end():
    # the copy changes from 100 to 0 at edge 40, after the fall's edge n + 2 = 22
    cycles = 400
    hold = [100 if edge < 40 else 0 for edge in range(cycles)]
    levels = throttle_run(alarm_pulses(cycles, (10, 20), (200, 210)), hold)
    assert high_edges(levels) == list(range(13, 123)) + list(range(203, 213))


def test_one_cycle_alarm_at_hold_zero():
    assert high_edges(throttle_run(alarm_pulses(20, (5, 6)), 0)) == [8]


def test_return_within_hold_leaves_no_gap():
    # HOLD 4, falls after edge 100 and rises again after edge 104 = n + HOLD
    levels = throttle_run(alarm_pulses(200, (50, 100), (104, 120)), 4)
    assert high_edges(levels) == list(range(53, 123 + 4))


def test_return_one_cycle_late_gives_one_cycle_low():
    # design review T1: falls after 100, rises after 105, throttle low after edge 107 alone
    levels = throttle_run(alarm_pulses(200, (50, 100), (105, 120)), 4)
    assert [edge for edge in range(53, 127) if levels[edge] == 0] == [107]
    assert levels[108] == 1 and levels[126] == 1 and levels[127] == 0


@pytest.mark.parametrize("gap", [1, 2, 3, 4, 5, 6, 7, 9])
def test_return_after_gap(gap):
    hold = 4
    levels = throttle_run(alarm_pulses(200, (50, 100), (100 + gap, 130)), hold)
    low = [edge for edge in range(53, 133 + hold) if levels[edge] == 0]
    if gap <= hold:
        assert low == []
    else:
        assert low == list(range(100 + 3 + hold, 100 + gap + 3))


def test_mask_ends_a_hold_and_the_hold_does_not_resume():
    cycles = 500
    alarm = alarm_pulses(cycles, (10, 20), (200, 210))
    levels = throttle_run(alarm, 200, mask_from(cycles, (60, 100)))
    # copy of MASK set at edge 60 with the alarm low: low after 61; cleared at 100 with the alarm
    # low: nothing; the next alarm holds again
    assert levels[60] == 1 and levels[61] == 0
    assert all(level == 0 for level in levels[61:203])
    assert high_edges(levels) == list(range(13, 61)) + list(range(203, 213 + 200))


@pytest.mark.parametrize("change", range(22, 40))
def test_mask_set_during_a_hold_with_the_alarm_low_ends_it_after_m_plus_1(change):
    # the alarm falls after edge 20, the mask stage takes the fall at 22 and the hold runs
    cycles = 200
    levels = throttle_run(alarm_pulses(cycles, (10, 20)), 50, mask_from(cycles, (change, cycles)))
    assert high_edges(levels) == list(range(13, change + 1))


@pytest.mark.parametrize("change", [31, 32, 33, 40, 50])
def test_mask_set_during_a_hold_with_the_alarm_high_ends_it_after_m_plus_2(change):
    # falls after 20 and rises again after 30, inside HOLD 50: throttle stays high; the capture flop
    # holds the alarm high at edges 32 and later
    cycles = 200
    alarm = alarm_pulses(cycles, (10, 20), (30, 60))
    captured = model.alarm_captured(alarm)
    levels = throttle_run(alarm, 50, mask_from(cycles, (change, cycles)))
    end = change + 1 if not captured[change - 1] else change + 2
    assert end == (change + 1 if change <= 31 else change + 2)
    assert high_edges(levels) == list(range(13, end))


@pytest.mark.parametrize("change", range(17, 26))
def test_mask_set_at_the_fall(change):
    # falls after 20: the capture flop holds the alarm high at edges up to 21, low from 22
    alarm = alarm_pulses(100, (10, 20))
    levels = throttle_run(alarm, 30, mask_from(100, (change, 100)))
    end = change + 2 if change <= 21 else change + 1
    assert high_edges(levels) == list(range(13, end))


def test_mask_set_under_a_high_alarm_with_no_hold():
    levels = throttle_run(alarm_pulses(100, (10, 60)), 0, mask_from(100, (30, 100)))
    assert high_edges(levels) == list(range(13, 32))


@pytest.mark.parametrize("hold", [0, 1, 3])
def test_mask_cleared_under_a_high_alarm_raises_throttle_after_m_plus_2(hold):
    cycles = 200
    levels = throttle_run(alarm_pulses(cycles, (10, 150)), hold, mask_from(cycles, (30, 80)))
    # set at 30 under the high alarm: low after 32; cleared at 80: high after 82
    assert levels[31] == 1 and levels[32] == 0 and levels[81] == 0 and levels[82] == 1
    assert high_edges(levels) == list(range(13, 32)) + list(range(82, 153 + hold))


@pytest.mark.parametrize("rise", [70, 80, 81, 82, 90])
def test_mask_cleared_after_a_hold_that_it_ended(rise):
    # HOLD 200 from the fall after 20, ended by MASK at edge 40, which is cleared at edge 82; the
    # alarm rises again after edge rise, so the capture flop takes it at rise + 1
    cycles = 400
    alarm = alarm_pulses(cycles, (10, 20), (rise, 120))
    levels = throttle_run(alarm, 200, mask_from(cycles, (40, 82)))
    captured = model.alarm_captured(alarm)
    # high after 82 + 2 if the capture flop took the alarm high at edge 82, else 3 cycles after it rises
    start = 84 if captured[82] else rise + 3
    assert start == max(84, rise + 3)
    assert high_edges(levels) == list(range(13, 41)) + list(range(start, 123 + 200))


def test_mask_cleared_as_the_alarm_falls():
    # the alarm rose under MASK and falls after edge 81, so the capture flop takes the fall at 82,
    # the edge at which the copy of MASK is cleared: throttle stays low and no hold starts
    cycles = 400
    alarm = alarm_pulses(cycles, (10, 20), (60, 81))
    levels = throttle_run(alarm, 200, mask_from(cycles, (40, 82)))
    assert high_edges(levels) == list(range(13, 41))


def test_hold_written_during_a_hold_applies_from_the_next_fall():
    cycles = 600
    alarm = alarm_pulses(cycles, (10, 20), (300, 310))
    hold = [100 if edge < 60 else 20 for edge in range(cycles)]
    levels = throttle_run(alarm, hold)
    assert high_edges(levels) == list(range(13, 123)) + list(range(303, 333))


@pytest.mark.parametrize("change,used", [(19, 9), (20, 9), (21, 9), (22, 5), (23, 5)])
def test_settings_transfer_at_the_fall(change, used):
    # the alarm falls after edge 20; the copy taken at edge 21 = n + 1 or before is the one used
    hold = [5 if edge < change else 9 for edge in range(100)]
    levels = throttle_run(alarm_pulses(100, (10, 20)), hold)
    assert high_edges(levels) == list(range(13, 23 + used))


@pytest.mark.parametrize("old,new", [(0x0F, 0xF0), (0xF0, 0x0F)])
def test_hold_meeting_the_fall_is_old_or_new_never_a_mix(old, new):
    # the copy changes whole, so the fall comes after n + 3 + old or n + 3 + new, never with a mix of their bits
    for change in range(15, 28):
        hold = [old if edge < change else new for edge in range(400)]
        levels = throttle_run(alarm_pulses(400, (10, 20)), hold)
        fall = first_low(levels, 13)
        assert fall == 23 + (new if change <= 21 else old)


def test_control_reset_ends_a_hold():
    cycles = 300
    reset = [1 if 40 <= edge < 48 else 0 for edge in range(cycles)]
    hold = [0 if 40 <= edge else 100 for edge in range(cycles)]
    levels = throttle_run(alarm_pulses(cycles, (10, 20)), hold, reset=reset)
    assert high_edges(levels) == list(range(13, 40))


def test_control_reset_clears_the_count_and_both_copies():
    # the reset at edge 40 clears the copies even where the caller still gives them: no hold runs
    # after it, and the next fall holds with the copies given after the reset
    cycles = 400
    reset = [1 if edge == 40 else 0 for edge in range(cycles)]
    state = model.ThrottleState()
    for edge, alarm in enumerate(model.alarm_captured(alarm_pulses(cycles, (10, 20)))):
        state, level = model.throttle_step(state, alarm, 0, 100, reset[edge])
        if edge == 40:
            assert state == model.ThrottleState() and level == 0
        if edge > 40:
            assert level == 0


# MASK CHANGES IN RANDOM TRACES
# Every change of the copy of MASK, checked against the rows of the hold table as written

def mask_events(captured, mask, hold, reset, levels):
    """Counts of MASK set while throttle is high, with the capture flop holding the alarm low (a hold)
    and high at edge m, and of MASK cleared with it taking the alarm high and low at edge m, after
    checking each."""
    counts = {"set_low": 0, "set_high": 0, "cleared_high": 0, "cleared_low": 0}
    cycles = len(levels)
    for edge in range(2, cycles - 300):
        if reset[edge - 1] or any(reset[edge:edge + 4]):
            continue
        if mask[edge] and not mask[edge - 1] and all(mask[edge:edge + 3]) and levels[edge] == 1:
            # set while throttle is high: low after m + 1 with the alarm low at edge m, else after m + 2
            if captured[edge - 1]:
                assert levels[edge + 1] == 1 and levels[edge + 2] == 0, edge
                counts["set_high"] += 1
            else:
                assert levels[edge + 1] == 0, edge
                counts["set_low"] += 1
        if mask[edge - 1] and not mask[edge] and not any(mask[edge:edge + 300]):
            assert levels[edge + 1] == 0, edge
            if captured[edge]:
                assert levels[edge + 2] == 1, edge
                counts["cleared_high"] += 1
            else:
                # 3 cycles after the alarm rises
                rise = next((later for later in range(edge, cycles - 4) if captured[later + 1]), None)
                if rise is not None and not any(reset[edge:rise + 4]):
                    assert not any(levels[edge + 1:rise + 3]) and levels[rise + 3] == 1, edge
                    counts["cleared_low"] += 1
    return counts


@pytest.mark.parametrize("seed", range(1, 6))
def test_random_mask_changes_meet_the_table(seed):
    captured, mask, hold, reset = model.throttle_stimulus(seed, 20000)
    levels = model.throttle_levels(captured, mask, hold, reset)
    counts = mask_events(captured, mask, hold, reset, levels)
    assert min(counts.values()) >= 1, counts


def test_throttle_trace_covers_the_cases():
    captured, mask, hold, reset = model.throttle_stimulus(1, 4096)
    levels = model.throttle_levels(captured, mask, hold, reset)
    assert set(levels) == {0, 1}
    assert sum(reset) > 0 and 255 in hold and levels.count(1) > 500
    counts = mask_events(captured, mask, hold, reset, levels)
    assert counts["set_low"] >= 1 and counts["cleared_high"] + counts["cleared_low"] >= 1, counts


# The bench runs its own model over this file; it must be what the model writes now
def test_throttle_trace_is_committed(tmp_path):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "bench",
                             "throttle_hold", "throttle.hex")
    with open(committed) as handle:
        lines = handle.read().splitlines()
    words = lines[0].split()
    seed = int(words[words.index("--seed") + 1])
    cycles = int(words[words.index("--throttle-trace") + 1])
    model.write_throttle_trace(tmp_path, seed, cycles, "test")
    with open(tmp_path / "throttle.hex") as handle:
        assert handle.read().splitlines()[1:] == lines[1:]
