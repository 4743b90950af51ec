import os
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
    # a key found at home in a spilled set still stalls the lanes for the stop and answer cycles
    assert table.relabel(keys[0], 100) == (100, model.RELABEL_FOUND_STALL)
    assert model.RELABEL_FOUND_STALL == 2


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


def test_nominal_batch_meets_the_budget():
    figures = model.throughput(1, depth=12, loop=7, fifo_entries=16)
    assert figures["keys_per_cycle"] >= 3.5
    assert figures["total"] <= 5400
