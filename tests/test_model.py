# Reference model tests

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import bpu_model as bpu  # noqa: E402

COND, JUMP = bpu.TYPE_COND, bpu.TYPE_JUMP


def make_update(tag, start, next_start, taken, end, types):
    full = list(types) + [0] * (8 - len(types))
    return bpu.pack_update(bpu.Update(tag, start, next_start, taken, end, full))


def started(start=0x000012340000, in_flight=16):
    model = bpu.BpuModel(in_flight)
    assert model.redirect(0, start)
    return model


# hashes

def test_tag_of_known_address():
    # A[13:2] = 0x002, A[25:14] = 0x001, A[37:26] = 0xC00, A[47:38] = 0x3FF
    assert bpu.tag(0xFFF000004008) == 0xFFC
    assert bpu.tag(0) == 0


def test_row_and_perceptron_rows():
    # A[9:2] = 0x40, fold8(0x0101) = 0, P[15:8] ^ P[7:0] = 0x03
    assert bpu.row(0x100, 0x0101, 0x0300) == 0x43
    # A[13:8] = 1, fold6(0x0041) = 0x01 ^ 0x01, P[5:0] = 5
    assert bpu.prow(0, 0x100, 0x0041, 0x0005) == 0x04
    # slot 3 folds all 64 bits: 0x3F in the top chunk of four bits is 0xF
    assert bpu.prow(3, 0, 0xF000000000000000, 0) == 0x0F
    assert bpu.prow(0, 0, 0xF000000000000000, 0) == 0x00
    assert bpu.fold(0xFFFF, 16, 6) == 0x3F ^ 0x3F ^ 0x0F


# sums and training

def test_sum_with_negations():
    row = bpu.pack_weights([1, 2, 3, 4, 5, 6, 7, 8])
    assert bpu.slot_sum(row, 0xAA) == -1 + 2 - 3 + 4 - 5 + 6 - 7 + 8
    assert bpu.slot_sum(row, 0x00) == -36
    assert bpu.sum_field(-36) == 0x7DC
    assert bpu.sum_field(bpu.slot_sum(bpu.pack_weights([127] * 8), 0)) == 0x408


def test_training_saturates():
    top = bpu.pack_weights([127] * 8)
    assert bpu.train_row(top, 0xFF, 1) == (top, 0x00)
    bottom = bpu.pack_weights([-127] * 8)
    assert bpu.train_row(bottom, 0xFF, 0) == (bottom, 0x00)
    mixed = bpu.pack_weights([127, -127, 0, 5, 126, -126, 1, -1])
    new, mask = bpu.train_row(mixed, 0b00110101, 1)
    assert bpu.unpack_weights(new) == [127, -127, 1, 4, 127, -125, 0, -2]
    assert mask == 0xFC


# exit choice

def test_exit_by_smallest_offset():
    slots = [(5, COND), (2, COND), (7, JUMP), (2, JUMP)]
    assert bpu.exit_choice(1, slots, [3, -1, 0, 0]) == (1, 3, 2, JUMP)
    assert bpu.exit_choice(1, [(4, COND), (4, JUMP), (0, 0), (0, 0)], [0, 0, 0, 0]) == (1, 0, 4, COND)
    assert bpu.exit_choice(0, slots, [3, -1, 0, 0]) == (0, 0, 7, 0)
    assert bpu.low_confidence(1, slots, [3, -1, 0, 0], 2, 30) == 1
    assert bpu.low_confidence(1, [(5, COND)] + [(0, 0)] * 3, [40, 0, 0, 0], 7, 30) == 0


def test_fall_through_plus_32():
    model = started(0xFFFFFFFFFFF0)
    record = bpu.unpack_record(model.next_record())
    assert record["next"] == 0x000000000010 and record["page_cross"] == 1
    assert (record["taken"], record["exit_offset"], record["exit_type"], record["exit_slot"]) == (0, 7, 0, 0)
    # The cleared entry has tag 0, which is tag(0), so the first lookup hits.
    assert record["hit"] == 1 and record["first"] == 1 and record["tag"] == 0


# redirect and window

def test_start_redirect():
    model = bpu.BpuModel()
    assert model.next_record() is None
    assert model.redirect(9, 0x0000ABCD0000)
    record = bpu.unpack_record(model.next_record())
    assert record["tag"] == 0 and record["start"] == 0x0000ABCD0000 and record["first"] == 1
    assert bpu.unpack_record(model.next_record())["first"] == 0
    assert model.counter(bpu.REDIRECTS) == 1


def test_redirect_taken_bit():
    model = started()
    first = bpu.unpack_record(model.next_record())
    model.next_record()
    assert model.redirect(first["tag"], first["start"] + 32)
    model.next_record()
    assert model.window[-1].global_history == 0
    assert model.redirect(first["tag"], 0x000055550000)
    model.next_record()
    assert model.window[-1].global_history == 1
    assert len(model.window) == 2 and model.window[-1].tag == 1


def test_ring_order_and_window():
    model = started(in_flight=12)
    records = [bpu.unpack_record(model.next_record()) for _ in range(11)]
    assert [r["tag"] for r in records] == list(range(11))
    assert model.next_record() is None

    # the first block after a redirect takes the last tag
    assert model.redirect(10, records[10]["next"])
    assert bpu.unpack_record(model.next_record())["tag"] == 11
    assert model.next_record() is None

    # updates retire only in ring order
    assert model.update(make_update(1, records[1]["start"], records[1]["next"], 0, 7, []))
    assert len(model.window) == 12
    assert model.update(make_update(0, records[0]["start"], records[0]["next"], 0, 7, []))
    assert len(model.window) == 10 and model.counter(bpu.UPDATES_RETIRED) == 2
    assert bpu.unpack_record(model.next_record())["tag"] == 0


def test_dropped_updates():
    model = started()
    records = [bpu.unpack_record(model.next_record()) for _ in range(4)]
    assert not model.update(make_update(2, records[2]["start"] + 4, 0, 0, 7, []))
    assert model.update(make_update(2, records[2]["start"], records[2]["next"], 0, 7, []))
    assert not model.update(make_update(2, records[2]["start"], records[2]["next"], 0, 7, []))
    assert not model.update(make_update(7, 0, 0, 0, 7, []))
    assert model.counter(bpu.UPDATES_DROPPED) == 3

    # a redirect on block 1 drops the waiting update of block 2
    assert model.redirect(1, 0x000077770000)
    assert model.counter(bpu.UPDATES_DROPPED) == 4
    assert bpu.unpack_record(model.next_record())["tag"] == 2
    assert model.window[-1].update is None
    assert not model.redirect(3, 0)
    assert model.counter(bpu.REDIRECTS_IGNORED) == 1


# block-table writes

def checkpoint(hit=1, slots=((0, 0),) * 4, taken=0, exit_slot=0, next_start=0, preceding=0x123):
    return bpu.Checkpoint(hit=hit, slots=tuple(slots), taken=taken, exit_slot=exit_slot,
                          exit_offset=7, next=next_start, preceding_tag=preceding)


def test_allocation_into_empty_slot():
    entry = bpu.Entry(tag=0x123, hyst=0b0001)
    entry.slots[0] = bpu.Slot(5, COND, 0x11111, 0)
    word = bpu.encode_entry(entry)
    update = bpu.Update(0, 0, 0x00ABC0012340, 1, 2, [0, 0, JUMP, 0, 0, 0, 0, 0])
    point = checkpoint(slots=[(5, COND), (0, 0), (0, 0), (0, 0)])
    assert bpu.write_reasons(point, update) == (True, False)
    new, cleared, regions, pointer = bpu.block_table_write(word, point, update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.slots[0] == bpu.Slot(5, COND, 0x11111, 0)
    assert result.slots[1] == bpu.Slot(2, JUMP, 0x12340, 0)
    assert result.hyst == 0b0011 and cleared == [1]
    assert regions[0] == 0x00ABC00 and pointer == 1


def test_allocation_into_victim_and_new_tag():
    entry = bpu.Entry(tag=0x123, hyst=0b1001)
    entry.slots = [bpu.Slot(o, COND, 0, 0) for o in (6, 5, 3, 4)]
    word = bpu.encode_entry(entry)
    point = checkpoint(slots=[(6, COND), (5, COND), (3, COND), (4, COND)])
    update = bpu.Update(0, 0, 0x00000002000C, 1, 2, [0, 0, COND, 0, 0, 0, 0, 0])
    new, cleared, regions, pointer = bpu.block_table_write(word, point, update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.slots[1] == bpu.Slot(2, COND, 0x2000C, 0) and result.hyst == 0b1011
    assert result.slots[0] == bpu.Slot(6, COND, 0, 0)
    assert cleared == [1] and pointer == 0

    # another preceding tag replaces the whole entry
    new, cleared, _, _ = bpu.block_table_write(word, checkpoint(preceding=0x456), update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.tag == 0x456 and result.hyst == 0b0001 and cleared == [0]
    assert [slot.type for slot in result.slots] == [COND, 0, 0, 0]


def test_all_hysteresis_clear():
    entry = bpu.Entry(tag=0x123, hyst=0b1111)
    entry.slots = [bpu.Slot(o, COND, 0, 0) for o in (6, 1, 3, 4)]
    word = bpu.encode_entry(entry)
    point = checkpoint(slots=[(6, COND), (1, COND), (3, COND), (4, COND)])
    update = bpu.Update(0, 0, 0x000000030000, 1, 2, [0, COND, JUMP, 0, 0, 0, 0, 0])
    new, cleared, regions, pointer = bpu.block_table_write(word, point, update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.hyst == 0 and cleared == [] and regions == [0] * 8
    assert [(slot.offset, slot.type) for slot in result.slots] == [(6, COND), (1, COND), (3, COND), (4, COND)]


def test_repair_empties_slot():
    entry = bpu.Entry(tag=0x123, hyst=0b0011)
    entry.slots[0] = bpu.Slot(1, COND, 0, 0)
    entry.slots[1] = bpu.Slot(6, JUMP, 0, 0)
    point = checkpoint(slots=[(1, COND), (6, JUMP), (0, 0), (0, 0)])
    update = bpu.Update(0, 0, 0x20, 0, 7, [0] * 8)
    assert bpu.write_reasons(point, update) == (False, True)
    new, _, _, _ = bpu.block_table_write(bpu.encode_entry(entry), point, update, [0] * 8, 0)
    assert [slot.type for slot in bpu.decode_entry(new).slots] == [0, 0, 0, 0]


def test_repair_frees_slot_for_later_exit():
    entry = bpu.Entry(tag=0x123, hyst=0b0001)
    entry.slots[0] = bpu.Slot(2, JUMP, 0x11111, 0)
    point = checkpoint(slots=[(2, JUMP), (0, 0), (0, 0), (0, 0)], taken=1)
    update = bpu.Update(0, 0, 0x000000022220, 1, 6, [0, 0, 0, 0, 0, 0, JUMP, 0])
    assert bpu.write_reasons(point, update) == (True, True)
    new, cleared, _, _ = bpu.block_table_write(bpu.encode_entry(entry), point, update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.slots[0] == bpu.Slot(6, JUMP, 0x22220, 0) and cleared == [0]
    assert [slot.type for slot in result.slots[1:]] == [0, 0, 0]



def test_repair_and_exit_share_slot_3():
    entry = bpu.Entry(tag=0x123, hyst=0b1111)
    entry.slots = [bpu.Slot(6, JUMP, 0, 0), bpu.Slot(4, COND, 0, 0), bpu.Slot(3, COND, 0, 0),
                   bpu.Slot(1, COND, 0, 0)]
    point = checkpoint(slots=[(6, JUMP), (4, COND), (3, COND), (1, COND)])
    update = bpu.Update(0, 0, 0x000000044440, 1, 5, [0, 0, 0, COND, COND, COND, JUMP, 0])
    assert bpu.write_reasons(point, update) == (True, True)
    new, cleared, _, _ = bpu.block_table_write(bpu.encode_entry(entry), point, update, [0] * 8, 0)
    result = bpu.decode_entry(new)
    assert result.slots[3] == bpu.Slot(5, COND, 0x44440, 0) and cleared == [3]
    assert result.hyst == 0b1111

def test_each_trained_byte_keeps_the_outcome_sign():
    # a row left over from four trainings towards not taken
    signs = 0x5C
    word = 0
    for _ in range(4):
        word, _ = bpu.train_row(word, signs, 0)
    for i in range(bpu.WEIGHTS):
        assert bpu.slot_sum(word & (0xFF << (8 * i)), signs) == -4


def test_reset_clears_every_weight_row():
    model = bpu.BpuModel()
    for s in range(bpu.SLOTS):
        for bank in range(2):
            model.weights[s][bank] = [0x0101010101010101] * bpu.WEIGHT_ROWS
    model.reset(keep_configuration=True)
    assert all(word == 0 for slot in model.weights for rows in slot for word in rows)


def test_history_pair_shares_table_row():
    # two taken bits and the path bits of one block flip together
    address = 0x58E2C0419AE0
    for history, path in ((0x5A5A0, 0x1234), (0, 0), (0xFFFF0, 0xFFFC)):
        row = bpu.row(address, history, path)
        assert bpu.row(address, history ^ 3, path ^ 3) == row
        assert bpu.prow(0, address, history ^ 3, path ^ 3) == bpu.prow(0, address, history, path)
        for s in (1, 2, 3):
            assert bpu.prow(s, address, history ^ 3, path ^ 3) != bpu.prow(s, address, history, path)


def test_update_writes_the_predicting_entry():
    model = started(0x000012340000)
    first = model.next_record()
    second = bpu.unpack_record(model.next_record())
    block = model.window[1]
    target = 0x000012348000
    assert model.update(make_update(0, bpu.unpack_record(first)["start"], second["start"], 0, 7, []))
    assert model.update(make_update(1, second["start"], target, 1, 3, [0, 0, 0, JUMP]))
    assert model.counter(bpu.MISPREDICTS) == 1 and model.counter(bpu.TABLE_WRITES) == 1
    entry = model.entry(block.lookup_bank, block.table_row)
    assert block.lookup_bank == 1 and entry.tag == bpu.tag(0x000012340000)
    assert entry.slots[0] == bpu.Slot(3, JUMP, 0x48000, 0) and entry.hyst == 1
    assert model.regions[0] == 0x0000123


@pytest.mark.parametrize("address,data,okay", [
    (bpu.CONTROL, 0x5, True), (bpu.THRESHOLD, 0xFF, True), (bpu.THRESHOLD, 0x100, False),
    (bpu.CONTROL, 0x10, False), (bpu.STATUS, 0, False), (0x002, 0, False),
])
def test_register_writes(address, data, okay):
    model = bpu.BpuModel()
    assert model.write_register(address, data) == okay


@pytest.mark.parametrize("in_flight,revision,expected", [
    (16, (1, 1), (True, 0x00100101)), (12, (1, 1), (True, 0x000C0101)), (16, (1, 0), (False, 0)),
])
def test_id_register(in_flight, revision, expected):
    model = bpu.BpuModel(in_flight, revision)
    assert model.read_register(bpu.ID) == expected
    assert model.read_register(bpu.ID + 4) == (False, 0)
    assert not model.write_register(bpu.ID, expected[1])
    assert model.read_register(bpu.ID) == expected


def test_generated_cases_are_current(tmp_path):
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model", "gen_cases.py")
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    subprocess.run([sys.executable, generator, "--out", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    for name in sorted(os.listdir(tmp_path)):
        print("comparing", name)
        with open(os.path.join(cases, name)) as stored, open(os.path.join(tmp_path, name)) as fresh:
            assert stored.read() == fresh.read(), "%s is out of date; run model/gen_cases.py" % name


def replay_case(path, weights):
    model = bpu.BpuModel()
    model.weights = weights
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "R":
                model.redirect(int(fields[1], 16), int(fields[2], 16))
            elif fields[0] == "P" and model.next_record() != int(fields[1], 16):
                return None
            elif fields[0] == "U":
                model.update(int(fields[1], 16))
            elif fields[0] == "A":
                model.write_register(int(fields[1], 16), int(fields[2], 16))
    return model


@pytest.mark.parametrize("name,slot", [("scn_clear_rows_slot0", 0), ("scn_clear_rows", 1),
                                       ("scn_clear_rows_slot2", 2), ("scn_clear_rows_slot3", 3)])
def test_clear_rows_cases_see_every_leftover_byte(name, slot):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", name + ".txt")
    empty = [[[0] * bpu.WEIGHT_ROWS for _ in range(2)] for _ in range(bpu.SLOTS)]
    trained = replay_case(path, empty)
    assert trained is not None, "%s does not match the model" % name

    # keep one byte of the slot's trained rows, as a faulty clear would
    for byte in range(bpu.WEIGHTS):
        print("%s: slot %d byte %d left after the clear" % (name, slot, byte))
        weights = [[[0] * bpu.WEIGHT_ROWS for _ in range(2)] for _ in range(bpu.SLOTS)]
        for bank in range(2):
            weights[slot][bank] = [word & (0xFF << (8 * byte)) for word in trained.weights[slot][bank]]
        assert replay_case(path, weights) is None, "%s misses byte %d of slot %d" % (name, byte, slot)
