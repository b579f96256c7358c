import random

import pytest

import make_cases
import pfp_model
from pfp_model import (
    ADDRESS_BATCH_COUNT,
    ADDRESS_ERROR,
    ADDRESS_ID,
    ADDRESS_LAYER_COUNT,
    ADDRESS_SEED,
    ADDRESS_STATUS,
    ERROR_ORDER,
    ERROR_ROW_INCOMPLETE,
    ERROR_UNKNOWN_OPCODE,
    FRAME_MASK,
    LAYERS,
    ROWS,
    PfpModel,
    TwirlGenerator,
    tableau_address,
)

BATCH_START = 0x10000000
BATCH_END = 0x30000000
ALL_ONES = FRAME_MASK


def layer_command(layer):
    return 0x20000000 | layer


def twirl_blocks(seed, shot, count):
    generator = TwirlGenerator(seed, shot)
    return [generator.block() for _ in range(count)]


def zero_tableau():
    return [[0] * ROWS for _ in range(LAYERS)]


def loaded_model(tableau, seed=0, shots_per_tile=8):
    model = PfpModel(shots_per_tile)
    model.load_tableau(tableau)
    model.reg_write(ADDRESS_SEED, seed)
    return model


# TWIRL GENERATOR
def test_zero_fields_load_as_one():
    assert pfp_model.load_state(0, 0) == 0x00201021


def test_zero_field_stream_start():
    # Worked by hand from the four recurrences with every register at 1
    assert pfp_model.twirl_stream(0, 0, 11) == 0b10010100000
    assert twirl_blocks(0, 0, 1)[0] & 0x7FF == 0b10010100000


def test_only_zero_field_is_fixed():
    assert pfp_model.load_state(0xFFFFFFE0, 0) == 0xFFFFFFE1
    assert pfp_model.load_state(0x001FFFFF, 0) == 0x003FFFFF


def test_shot_mix_keys():
    assert pfp_model.load_state(0x9E3779B9, 1) == pfp_model.load_state(0, 0)
    assert pfp_model.load_state(0x9E3779B9 ^ 0x68E31DA4, 33) == pfp_model.load_state(0, 0)
    assert pfp_model.shot_mix(63) == 0x9E3779B9 ^ 0x7F4A7C15 ^ 0xF39CC060 ^ 0x5CEDC834 ^ 0xB5297A4D ^ 0x68E31DA4


def test_stepped_and_stream_forms_agree():
    generator = random.Random(7)
    for _ in range(6):
        seed = generator.getrandbits(32)
        shot = generator.randrange(64)
        stepped = TwirlGenerator(seed, shot)
        bits = 0
        for i in range(3000):
            bits |= stepped.step() << i
        assert bits == pfp_model.twirl_stream(seed, shot, 3000)


# FRAME ARITHMETIC
def test_correction_word_layout():
    assert pfp_model.correction_word(1, 0) == 1
    assert pfp_model.correction_word(0, 1) == 1 << 2
    assert pfp_model.correction_word(1 << 127, 0) == 1 << 253
    assert pfp_model.correction_word(0, 1 << 127) == 1 << 255
    assert pfp_model.correction_word(0b10, 0b01) == 0b0110


def test_snapshot_split():
    frame = (1 << 0) | (1 << 3) | (1 << 126)
    assert pfp_model.frame_x(frame) == (1 << 0) | (1 << 63)
    assert pfp_model.frame_z(frame) == 1 << 1


def test_hadamard_row_swap():
    rows = pfp_model.identity_layer()
    rows[0], rows[1] = rows[1], rows[0]
    assert pfp_model.apply_layer(rows, 0b01) == 0b10
    assert pfp_model.apply_layer(rows, 0b11) == 0b11


# BATCHES
def test_identity_layers():
    tableau = zero_tableau()
    tableau[4] = pfp_model.identity_layer()
    corrections, snapshot = pfp_model.run_batch(8, 0x12345678, [4, 4], tableau)

    assert len(corrections) == 64
    for shot in range(64):
        first, second = twirl_blocks(0x12345678, shot, 2)
        w, h = divmod(shot, 2)
        assert (corrections[w] >> (2 * h)) & 0x3 == first & 0x3
        assert snapshot[shot] == (pfp_model.frame_x(first ^ second), pfp_model.frame_z(first ^ second))

    for w in range(32):
        first_even, second_even = twirl_blocks(0x12345678, 2 * w, 2)
        first_odd, second_odd = twirl_blocks(0x12345678, 2 * w + 1, 2)
        assert corrections[w] == pfp_model.correction_word(first_even, first_odd)
        assert corrections[32 + w] == pfp_model.correction_word(first_even ^ second_even, first_odd ^ second_odd)


def test_single_row_layer():
    tableau = zero_tableau()
    tableau[9][7] = ALL_ONES
    corrections, snapshot = pfp_model.run_batch(8, 0xCAFEF00D, [9, 9], tableau)

    for shot in range(64):
        first, second = twirl_blocks(0xCAFEF00D, shot, 2)
        entering = (pfp_model.parity(first) << 7) ^ second
        assert snapshot[shot] == (0, pfp_model.parity(entering) << 3)


def test_batch_without_layers():
    model = loaded_model(zero_tableau(), seed=0xFFFFFFFF)
    assert model.command(BATCH_START)
    assert model.command(BATCH_END)
    assert model.take_corrections() == []
    assert all(model.snapshot_read(shot) == (0, 0) for shot in range(64))


def frame_rule_batch(shots_per_tile, seed, layers, tableau):
    # Stepped generator and the per-shot frame rule, without the block model
    words_per_layer = 4 * shots_per_tile
    entering = []
    snapshot = []
    for shot in range(8 * shots_per_tile):
        twirls = twirl_blocks(seed, shot, len(layers))
        frame = twirls[0] if layers else 0
        frames = []
        for k, layer in enumerate(layers):
            frames.append(frame)
            frame = pfp_model.apply_layer(tableau[layer], frame)
            if k + 1 < len(layers):
                frame ^= twirls[k + 1]
        entering.append(frames)
        snapshot.append((pfp_model.frame_x(frame), pfp_model.frame_z(frame)))

    corrections = []
    for k in range(len(layers)):
        for w in range(words_per_layer):
            corrections.append(pfp_model.correction_word(entering[2 * w][k], entering[2 * w + 1][k]))

    return corrections, snapshot


def test_repeated_layers_follow_frame_rule():
    generator = random.Random(11)
    tableau = [[generator.getrandbits(128) for _ in range(ROWS)] for _ in range(LAYERS)]
    layers = [2, 2, 13, 2]

    for shots_per_tile in (7, 8):
        expected = frame_rule_batch(shots_per_tile, 0x0BADCAFE, layers, tableau)
        assert pfp_model.run_batch(shots_per_tile, 0x0BADCAFE, layers, tableau) == expected


def test_layer_uses_tableau_at_command():
    tableau = zero_tableau()
    tableau[1] = pfp_model.identity_layer()
    model = loaded_model(tableau, seed=5)
    model.command(BATCH_START)
    model.command(layer_command(1))

    for word in range(4):
        model.reg_write(tableau_address(1, 0, word), 0)
    model.command(layer_command(1))
    model.command(BATCH_END)

    first, second = twirl_blocks(5, 0, 2)
    final = (first ^ second) & ~1
    assert model.snapshot_read(0) == (pfp_model.frame_x(final), pfp_model.frame_z(final))


# COMMAND ERRORS
@pytest.mark.parametrize("opcode", [0x0] + list(range(0x4, 0x10)))
def test_unknown_opcode(opcode):
    model = PfpModel()
    assert model.command(opcode << 28)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_UNKNOWN_OPCODE

    model.command(BATCH_START)
    assert model.command((opcode << 28) | 3)
    assert model.reg_read(ADDRESS_STATUS) & 1 == 1
    assert model.take_corrections() == []
    assert model.reg_read(ADDRESS_LAYER_COUNT) == 0


@pytest.mark.parametrize("sequence", [
    [layer_command(0)],
    [BATCH_END],
    [BATCH_START, BATCH_START],
    [BATCH_START, BATCH_END, BATCH_END],
    [BATCH_START, BATCH_END, layer_command(2)],
])
def test_order_errors(sequence):
    model = PfpModel()
    for command in sequence:
        assert model.command(command)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ORDER
    assert model.take_corrections() == []


def test_dropped_batch_start_keeps_batch():
    model = loaded_model(zero_tableau(), seed=1)
    model.command(BATCH_START)
    model.command(layer_command(0))
    model.reg_write(ADDRESS_SEED, 2)
    model.command(BATCH_START)
    model.command(layer_command(0))
    words = model.take_corrections()

    # Tableau of zeros, so the second layer enters with the second twirl of the first seed
    assert words[32] == pfp_model.correction_word(twirl_blocks(1, 0, 2)[1], twirl_blocks(1, 1, 2)[1])


def test_error_write_one_to_clear():
    model = PfpModel()
    model.command(0x00000000)
    model.command(BATCH_END)
    model.reg_write(tableau_address(0, 0, 3), 0)
    assert model.reg_read(ADDRESS_ERROR) == 0x7

    model.reg_write(ADDRESS_ERROR, ERROR_ORDER)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_UNKNOWN_OPCODE | ERROR_ROW_INCOMPLETE

    model.reg_write(ADDRESS_ERROR, 0xFFFFFFF8)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_UNKNOWN_OPCODE | ERROR_ROW_INCOMPLETE

    model.reg_write(ADDRESS_ERROR, 0xFFFFFFFF)
    assert model.reg_read(ADDRESS_ERROR) == 0


def test_command_ignores_middle_bits():
    tableau = zero_tableau()
    tableau[5][0] = 1
    model = loaded_model(tableau, seed=0)
    model.command(BATCH_START | 0x0FFFFFFF)
    model.command(0x2ABCDEF5)
    model.command(BATCH_END | 0x0FFFFFF0)

    assert model.reg_read(ADDRESS_ERROR) == 0
    assert model.reg_read(ADDRESS_LAYER_COUNT) == 1
    first = twirl_blocks(0, 0, 1)[0]
    assert model.snapshot_read(0) == (first & 1, 0)


# TABLEAU STAGING
def write_row(model, layer, row, value, words=(0, 1, 2, 3)):
    for word in words:
        model.reg_write(tableau_address(layer, row, word), (value >> (32 * word)) & 0xFFFFFFFF)


def read_row(model, layer, row):
    return sum(model.reg_read(tableau_address(layer, row, word)) << (32 * word) for word in range(4))


def test_complete_row_commits():
    model = PfpModel()
    value = 0x0123456789ABCDEF_FEDCBA9876543210
    write_row(model, 15, 127, value)
    assert read_row(model, 15, 127) == value
    assert model.reg_read(ADDRESS_ERROR) == 0


def test_word_order_within_row_is_free():
    model = PfpModel()
    value = 0x11111111_22222222_33333333_44444444
    write_row(model, 3, 9, value, words=(2, 0, 1, 3))
    assert read_row(model, 3, 9) == value


def test_lone_word_three_sets_row_incomplete():
    model = PfpModel()
    write_row(model, 2, 4, ALL_ONES)
    model.reg_write(tableau_address(2, 4, 3), 0)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 2, 4) == ALL_ONES


def test_missing_word_sets_row_incomplete():
    model = PfpModel()
    write_row(model, 2, 4, ALL_ONES, words=(0, 2, 3))
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 2, 4) == 0


def test_other_row_replaces_staging():
    model = PfpModel()
    write_row(model, 2, 4, ALL_ONES, words=(0, 1, 2))
    model.reg_write(tableau_address(2, 5, 0), 7)
    model.reg_write(tableau_address(2, 4, 3), 0xFFFFFFFF)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 2, 4) == 0

    # The failed word 3 also dropped the staged word 0 of row 5.
    model.reg_write(ADDRESS_ERROR, ERROR_ROW_INCOMPLETE)
    write_row(model, 2, 5, 0, words=(1, 2))
    model.reg_write(tableau_address(2, 5, 3), 0)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 2, 5) == 0


def test_commit_clears_staging():
    model = PfpModel()
    write_row(model, 0, 0, ALL_ONES)
    model.reg_write(tableau_address(0, 0, 3), 0)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 0, 0) == ALL_ONES


def test_staged_words_are_not_read_back():
    model = PfpModel()
    write_row(model, 6, 6, ALL_ONES, words=(0, 1))
    assert read_row(model, 6, 6) == 0


def test_core_reset_clears_staging_and_keeps_tableau():
    model = PfpModel()
    write_row(model, 1, 1, ALL_ONES)
    write_row(model, 1, 2, ALL_ONES, words=(0, 1, 2))
    model.reset_core()
    model.reg_write(tableau_address(1, 2, 3), 0xFFFFFFFF)
    assert model.reg_read(ADDRESS_ERROR) == ERROR_ROW_INCOMPLETE
    assert read_row(model, 1, 1) == ALL_ONES
    assert read_row(model, 1, 2) == 0


# CONTROL AND STATUS REGISTERS
def test_identity_register():
    assert PfpModel(8).reg_read(ADDRESS_ID) == 0x50460108
    assert PfpModel(7).reg_read(ADDRESS_ID) == 0x50460107


def test_read_only_and_reserved_addresses():
    model = PfpModel()
    for address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_LAYER_COUNT, ADDRESS_BATCH_COUNT, 0x2006, 0x3FFF):
        before = model.reg_read(address)
        model.reg_write(address, 0xFFFFFFFF)
        assert model.reg_read(address) == before
    assert model.reg_read(0x2006) == 0
    assert model.reg_read(0x3FFF) == 0


def test_seed_register():
    model = PfpModel()
    assert model.reg_read(ADDRESS_SEED) == 0
    model.reg_write(ADDRESS_SEED, 0xA5A5A5A5)
    assert model.reg_read(ADDRESS_SEED) == 0xA5A5A5A5


def test_counters_and_status():
    model = PfpModel()
    assert model.reg_read(ADDRESS_STATUS) == 0

    model.command(BATCH_START)
    assert model.reg_read(ADDRESS_STATUS) == 0x1
    for _ in range(3):
        model.command(layer_command(0))
    model.command(BATCH_END)
    assert model.reg_read(ADDRESS_STATUS) == 0x8

    model.command(layer_command(0))
    assert model.reg_read(ADDRESS_LAYER_COUNT) == 3
    assert model.reg_read(ADDRESS_BATCH_COUNT) == 1


def test_layer_count_wraps():
    model = PfpModel()
    model.layer_count = 0xFFFFFFFF
    model.command(BATCH_START)
    model.command(layer_command(0))
    assert model.reg_read(ADDRESS_LAYER_COUNT) == 0


def test_core_reset_clears_registers():
    model = PfpModel()
    model.reg_write(ADDRESS_SEED, 9)
    model.command(0)
    model.command(BATCH_START)
    model.command(layer_command(0))
    model.command(BATCH_END)
    model.reset_core()

    for address in (ADDRESS_SEED, ADDRESS_STATUS, ADDRESS_ERROR, ADDRESS_LAYER_COUNT, ADDRESS_BATCH_COUNT):
        assert model.reg_read(address) == 0
    assert model.reg_read(ADDRESS_ID) == 0x50460108


# SNAPSHOT PORT
def test_snapshot_release_and_reuse():
    tableau = zero_tableau()
    tableau[0] = pfp_model.identity_layer()
    model = loaded_model(tableau, seed=3)
    assert model.snapshot_read(0) is None

    model.command(BATCH_START)
    model.command(layer_command(0))
    model.command(BATCH_END)
    first = twirl_blocks(3, 10, 1)[0]
    assert model.snapshot_avail
    assert model.snapshot_read(10) == (pfp_model.frame_x(first), pfp_model.frame_z(first))

    model.reg_write(ADDRESS_SEED, 4)
    assert model.command(BATCH_START)
    model.command(layer_command(0))
    assert not model.command(BATCH_END)
    assert model.reg_read(ADDRESS_STATUS) == 0x9
    assert model.snapshot_read(10) == (pfp_model.frame_x(first), pfp_model.frame_z(first))

    model.snapshot_release()
    assert not model.snapshot_avail
    assert model.snapshot_read(10) is None
    assert model.reg_read(ADDRESS_STATUS) == 0x1

    assert model.command(BATCH_END)
    second = twirl_blocks(4, 10, 1)[0]
    assert model.snapshot_read(10) == (pfp_model.frame_x(second), pfp_model.frame_z(second))


def test_release_without_snapshot_is_ignored():
    model = PfpModel()
    model.snapshot_release()
    model.command(BATCH_START)
    model.command(BATCH_END)
    assert model.snapshot_avail


def test_core_reset_discards_snapshot():
    model = PfpModel()
    model.command(BATCH_START)
    model.command(BATCH_END)
    model.reset_core()
    assert model.snapshot_read(0) is None
    model.command(BATCH_START)
    assert model.command(BATCH_END)


def test_read_reset_keeps_snapshot():
    model = PfpModel()
    model.command(BATCH_START)
    model.command(BATCH_END)
    model.reset_rd()
    assert model.snapshot_read(0) == (0, 0)

    model.snapshot_release()
    model.reset_rd()
    assert model.snapshot_read(0) is None


def test_snapshot_outside_batch_is_undefined():
    model = PfpModel(7)
    model.command(BATCH_START)
    model.command(BATCH_END)
    with pytest.raises(ValueError):
        model.snapshot_read(56)


# VECTOR FILES
def test_cases_are_reproduced(tmp_path):
    paths = make_cases.write_cases(tmp_path)
    committed = sorted(make_cases.CASES_DIRECTORY.glob("*.hex"))
    assert [path.name for path in committed] == sorted(path.name for path in paths)

    for path in paths:
        assert path.read_bytes() == (make_cases.CASES_DIRECTORY / path.name).read_bytes(), path.name
        assert path.stat().st_size < 1_000_000


def test_committed_cases_match_model():
    for path in sorted(make_cases.CASES_DIRECTORY.glob("*.hex")):
        assert make_cases.compare_case(path) == [], path.name


def test_committed_cases_match_frame_rule():
    for path in sorted(make_cases.CASES_DIRECTORY.glob("*.hex")):
        case = make_cases.parse_case(make_cases.read_words(path))
        corrections, snapshot = frame_rule_batch(
            case["shots_per_tile"], case["seed"], case["layers"], case["tableau"])
        assert case["corrections"] == corrections, path.name
        assert case["snapshot"] == snapshot, path.name


def test_corrupted_word_is_reported(tmp_path):
    source = make_cases.CASES_DIRECTORY / "s8_random.hex"
    words = make_cases.read_words(source)
    case = make_cases.parse_case(words)

    # Bit 17 of the third 32-bit word of correction word 40 (layer command 1, word 8)
    position = 4 + len(case["layers"]) + 8192 + 8 * 40 + 2
    words[position] ^= 1 << 17
    snapshot_position = len(words) - 4 * 64 + 4 * 63 + 3
    words[snapshot_position] ^= 1 << 31

    corrupted = tmp_path / "corrupted.hex"
    corrupted.write_text(make_cases.format_words(words))
    mismatches = make_cases.compare_case(corrupted)

    assert len(mismatches) == 2
    assert mismatches[0].startswith("layer command 1 word 8:")
    assert mismatches[1].startswith("snapshot shot 63:")


def test_malformed_files_are_refused(tmp_path):
    words = make_cases.read_words(make_cases.CASES_DIRECTORY / "s7_random.hex")

    short = tmp_path / "short.hex"
    short.write_text(make_cases.format_words(words[:-1]))
    with pytest.raises(ValueError):
        make_cases.compare_case(short)

    garbled = tmp_path / "garbled.hex"
    garbled.write_text(make_cases.format_words(words).replace("50465031", "5046503g", 1))
    with pytest.raises(ValueError):
        make_cases.compare_case(garbled)

    with pytest.raises(FileNotFoundError):
        make_cases.compare_case(tmp_path / "missing.hex")
