import filecmp

import pytest

import gen_cases
import iso_model as model
from iso_model import Config, Packet, KIND_CANDIDATE

COLUMNS = model.map_phi()


def empty_map():
    return [[(0, 0)] * COLUMNS for _ in range(model.MAP_ETA)]


def candidate(pt, eta, phi, ident=0):
    return Packet(KIND_CANDIDATE, pt=pt, eta=eta, phi=phi, ident=ident)


def count(eta, phi, inner, outer):
    return len(model.annulus(eta, phi, Config(inner, outer), COLUMNS))


# ANNULUS
@pytest.mark.parametrize(
    "eta, phi, inner, outer, expected",
    [
        (12, 12, 0, 15, 45),
        (12, 12, 1, 15, 44),
        (12, 12, 2, 15, 40),
        (12, 12, 1, 9, 28),
        (12, 12, 0, 0, 1),
        (12, 12, 9, 4, 0),
        (12, 12, 15, 15, 0),
        (0, 0, 0, 15, 15),
        (23, 39, 1, 9, 10),
        (26, 10, 1, 9, 1),
        (27, 10, 0, 15, 0),
        (10, 42, 0, 15, 5),
    ],
)
def test_annulus_count(eta, phi, inner, outer, expected):
    assert count(eta, phi, inner, outer) == expected


def test_single_tower():
    towers = empty_map()
    towers[10][10] = (100, 50)
    config = Config(1, 9, 0, 32)
    assert model.isolate(towers, candidate(40, 10, 12), config)[:2] == (False, 110)
    assert model.isolate(towers, candidate(40, 13, 10), config)[:2] == (False, 110)
    assert model.isolate(towers, candidate(40, 10, 10), config)[:2] == (True, 0)
    assert model.isolate(towers, candidate(40, 13, 11), config)[:2] == (True, 0)
    assert model.isolate(towers, candidate(40, 10, 10), Config(0, 0, 0, 32))[:2] == (False, 110)


# ARITHMETIC
def test_threshold_truncation():
    towers = empty_map()
    towers[5][5] = (8, 0)
    config = Config(0, 0, 0, 32)
    assert model.threshold(32, 7) == 1
    assert model.isolate(towers, candidate(7, 5, 5), config)[:2] == (True, 1)
    assert model.isolate(towers, candidate(6, 5, 5), config)[:2] == (False, 2)
    assert model.isolate(towers, candidate(8, 5, 5), config)[:2] == (True, 0)


def test_clamp_and_rho():
    towers = [[(3, 2)] * COLUMNS for _ in range(model.MAP_ETA)]
    assert model.isolate(towers, candidate(300, 12, 12), Config(0, 15, 0, 0))[:2] == (True, 0)
    assert model.isolate(towers, candidate(25, 12, 12), Config(0, 15, 0, 0))[:2] == (False, 200)
    assert model.isolate(towers, candidate(25, 12, 12), Config(0, 15, 4, 0))[:2] == (False, 20)
    assert model.isolate(towers, candidate(25, 12, 12), Config(0, 15, 5, 0))[:2] == (True, 0)


def test_sum_saturates():
    towers = [[(1023, 1023)] * COLUMNS for _ in range(model.MAP_ETA)]
    isolated, total, iso, _ = model.isolate(towers, candidate(0, 12, 12), Config(0, 15, 0, 255))
    assert (isolated, total, iso) == (False, 65535, 92070)
    isolated, total, iso, _ = model.isolate(towers, candidate(16383, 12, 12), Config(0, 15, 0, 255))
    assert (isolated, total, iso) == (False, 65535, 75687)


# CONFIGURATION
def config_packet(address, value):
    return model.decode(model.encode_config(address, value))


def test_lane1_write_stands():
    lane0 = [config_packet(1, 7), config_packet(1, 3)]
    lane1 = [config_packet(1, 12)]
    assert model.next_config(model.RESET_CONFIG, lane0, lane1).outer_r2 == 12
    assert model.next_config(model.RESET_CONFIG, lane0, []).outer_r2 == 3
    assert model.next_config(model.RESET_CONFIG, [], [config_packet(2, 5), config_packet(2, 2)]).rho == 2


def test_stored_values():
    packets = [config_packet(0, 16), config_packet(1, 0xFFFF), config_packet(2, 0x1FF), config_packet(5, 3)]
    assert model.next_config(model.RESET_CONFIG, packets, []) == Config(15, 15, 0xFF, 26)


def test_configuration_takes_effect_next_event():
    towers = [[(10, 0)] * COLUMNS for _ in range(model.MAP_ETA)]
    beats = model.map_to_beats(towers) * 3
    lane0 = [
        model.encode_candidate(0, 12, 12, 1),
        model.encode_config(1, 15),
        model.encode_candidate(0, 12, 12, 2),
        model.encode_end(),
        model.encode_candidate(0, 12, 12, 3),
        model.encode_end(),
        model.encode_end(),
    ]
    lane1 = [model.encode_end(), model.encode_config(0, 2), model.encode_end(), model.encode_end()]
    results0, results1, configs = model.run(beats, lane0, lane1)
    assert configs == [Config(1, 10, 6, 26), Config(1, 15, 6, 26), Config(2, 15, 6, 26)]
    assert results0 == [[(1, 0, 144), (2, 0, 144)], [(3, 0, 176)], []]
    assert results1 == [[], [], []]


# PACKETS AND BEATS
def test_fields():
    word = model.encode_candidate(0x2ABC, 23, 45, 0xA5, 0x1FFF)
    assert model.decode(word) == candidate(0x2ABC, 23, 45, 0xA5)
    assert model.decode(model.encode_config(3, 0xBEEF, (1 << 26) - 1)) == Packet(1, address=3, value=0xBEEF)
    assert model.decode(model.encode_reserved((1 << 46) - 1)).kind == model.KIND_RESERVED
    assert model.split_result(model.result_word(0xA5, 1, 0xFFFF)) == (0xA5, 1, 0xFFFF)
    assert model.result_word(0xFF, 1, 0xFFFF) == (1 << 25) - 1


def test_beat_mapping():
    beats = [0] * model.event_beats()
    beats[model.map_phi() + 5] = 0x3FF << (20 * 7 + 10)
    towers = model.beats_to_map(beats)
    assert towers[15][5] == (0, 1023)
    assert sum(et + pt for row in towers for et, pt in row) == 1023


def test_off_map_result_in_order():
    beats = model.map_to_beats([[(9, 9)] * COLUMNS for _ in range(model.MAP_ETA)])
    lane0 = [model.encode_candidate(5, 12, 12, 1), model.encode_candidate(5, 31, 63, 2), model.encode_candidate(5, 1, 1, 3), model.encode_end()]
    results0, _, _ = model.run(beats, lane0, [model.encode_end()])
    assert [result[0] for result in results0[0]] == [1, 2, 3]
    assert results0[0][1] == (2, 1, 0)


# TILES
@pytest.mark.parametrize("tile_phi", [6, 7, 8, 9, 10])
def test_window_fits_two_by_two_tiles(tile_phi):
    for eta in range(32):
        for phi in range(64):
            mask = model.tile_mask(eta, phi, tile_phi)
            rows = {t // model.TILE_COLS for t in range(12) if mask >> t & 1}
            columns = {t % model.TILE_COLS for t in range(12) if mask >> t & 1}
            assert len(rows) <= 2 and len(columns) <= 2


def test_annulus_inside_window():
    reach = max(abs(a) for a in range(-4, 5) for b in range(-4, 5) if a * a + b * b <= 15)
    assert reach == model.REACH


# VECTORS
def test_vectors_match_generator(tmp_path):
    gen_cases.write_cases(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        assert filecmp.cmp(path, gen_cases.CASES / path.name, shallow=False), path.name


def test_vectors_replay():
    cases = gen_cases.CASES
    meta = model.read_hex(cases / "model_meta.hex")
    beats = model.read_hex(cases / "model_towers.hex")
    lane0 = model.read_hex(cases / "model_lane0.hex")
    lane1 = model.read_hex(cases / "model_lane1.hex")
    res0 = model.read_hex(cases / "model_res0.hex")
    res1 = model.read_hex(cases / "model_res1.hex")
    assert meta == [len(model.split_events(lane0)), len(lane0), len(lane1), len(res0), len(res1), len(beats)]
    results0, results1, _ = model.run(beats, lane0, lane1)
    assert [model.result_word(*result) for event in results0 for result in event] == res0
    assert [model.result_word(*result) for event in results1 for result in event] == res1
    assert max(len(event) for event in results0 + results1) <= 64
