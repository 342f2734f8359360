import random
import sys
from pathlib import Path

import iso_model as model
from iso_model import (
    ADDRESS_ALPHA,
    ADDRESS_INNER_R2,
    ADDRESS_OUTER_R2,
    ADDRESS_RHO,
    MAP_ETA,
    Packet,
    encode_candidate,
    encode_config,
    encode_end,
    encode_reserved,
)

SEED = 7321
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
COLUMNS = model.map_phi()
LAST_ETA = model.MAP_ETA - 1
LAST_PHI = COLUMNS - 1
CORNER_ETA = tuple(eta for band in range(1, model.TILE_ROWS) for eta in (band * model.TILE_ETA - 1, band * model.TILE_ETA))
CORNER_PHI = tuple(phi for block in range(1, model.TILE_COLS) for phi in (block * model.TILE_PHI - 1, block * model.TILE_PHI))
EDGE_SPOTS = [(0, 0), (0, LAST_PHI), (LAST_ETA, 0), (LAST_ETA, LAST_PHI), (0, 13), (LAST_ETA, 19), (11, 0), (12, LAST_PHI)]
OFF_MAP_SPOTS = [(24, 5), (26, 10), (27, 10), (31, 63), (10, COLUMNS), (10, COLUMNS + 2), (10, COLUMNS + 3), (30, COLUMNS + 8)]


class Lane:
    def __init__(self, first_id, rng):
        self.ident = first_id
        self.rng = rng
        self.words = []
        self.start = 0

    def packets(self):
        return [model.decode(word) for word in self.words[self.start:]]

    def candidates(self):
        return sum(1 for packet in self.packets() if packet.kind == model.KIND_CANDIDATE)

    def candidate(self, pt, eta, phi):
        self.words.append(encode_candidate(pt, eta, phi, self.ident, self.rng.getrandbits(13)))
        self.ident = (self.ident + 1) & 0xFF

    def config(self, address, value):
        self.words.append(encode_config(address, value, self.rng.getrandbits(26)))

    def reserved(self):
        self.words.append(encode_reserved(self.rng.getrandbits(46)))

    def end(self):
        self.words.append(encode_end(self.rng.getrandbits(46)))
        self.start = len(self.words)


def random_map(rng, high):
    return [[(rng.randint(0, high), rng.randint(0, high)) for _ in range(COLUMNS)] for _ in range(MAP_ETA)]


def random_spot(rng):
    return rng.randrange(MAP_ETA), rng.randrange(COLUMNS)


def edge_pt(towers, eta, phi, config, offset):
    """Smallest pt whose iso equals the threshold plus offset, or None."""
    for pt in range(1 << 14):
        _, _, iso, _ = model.isolate(towers, Packet(model.KIND_CANDIDATE, pt=pt, eta=eta, phi=phi), config)
        if iso > 0 and iso == model.threshold(config.alpha, pt) + offset:
            return pt
    return None


def add_edges(lane, towers, config, spots):
    for eta, phi in spots:
        for offset in (0, 1, -1):
            pt = edge_pt(towers, eta, phi, config, offset)
            if pt is not None:
                lane.candidate(pt, eta, phi)


def build(rng):
    lanes = (Lane(0x00, rng), Lane(0x80, rng))
    maps = []
    config = model.RESET_CONFIG

    def close(towers):
        nonlocal config
        maps.append(towers)
        config = model.next_config(config, lanes[0].packets(), lanes[1].packets())
        for lane in lanes:
            lane.end()

    # EVENT 0: reset values and their threshold edges, tile corners, map edges, off the map
    towers = random_map(rng, 63)
    corners = [(e, p) for e in CORNER_ETA for p in CORNER_PHI]
    lanes[0].config(ADDRESS_ALPHA, 100)
    lanes[1].config(ADDRESS_ALPHA, 48)
    add_edges(lanes[0], towers, config, [(12, 12), (3, 29)])
    add_edges(lanes[1], towers, config, [(20, 4), (6, 35)])
    for k, (eta, phi) in enumerate(corners):
        lanes[k % 2].candidate(rng.randint(0, 1600), eta, phi)
    lanes[0].config(ADDRESS_OUTER_R2, 7)
    lanes[1].config(ADDRESS_OUTER_R2, 15)
    lanes[0].reserved()
    for eta, phi in EDGE_SPOTS:
        lanes[0].candidate(rng.randint(0, 1600), eta, phi)
    for eta, phi in OFF_MAP_SPOTS:
        lanes[1].candidate(rng.randint(0, 1600), eta, phi)
    lanes[1].reserved()
    lanes[1].config(ADDRESS_RHO, 5)
    lanes[0].config(ADDRESS_INNER_R2, 0)
    lanes[0].config(ADDRESS_OUTER_R2, 3)
    lanes[1].config(ADDRESS_RHO, 2)
    lanes[0].config(ADDRESS_RHO, 9)
    close(towers)

    # EVENT 1: inner 0 and outer 15, threshold edges
    towers = random_map(rng, 127)
    for lane in lanes:
        for _ in range(16):
            lane.candidate(rng.randint(0, 2000), *random_spot(rng))
    add_edges(lanes[0], towers, config, [(12, 12), (3, 29), (20, 4)])
    add_edges(lanes[1], towers, config, [(8, 8), (16, 24), (0, 0)])
    lanes[0].config(ADDRESS_OUTER_R2, 0)
    lanes[1].config(9, 7)
    lanes[0].config(15, 3)
    lanes[0].reserved()
    close(towers)

    # EVENT 2: radius 0, own tower only
    towers = random_map(rng, 255)
    for lane in lanes:
        for _ in range(20):
            lane.candidate(rng.randint(0, 600), *random_spot(rng))
        lane.candidate(100, 26, 3)
    lanes[0].config(ADDRESS_INNER_R2, 9)
    lanes[0].config(ADDRESS_OUTER_R2, 0x20)
    lanes[1].config(ADDRESS_OUTER_R2, 4)
    close(towers)

    # EVENT 3: inner above outer, empty annulus
    towers = random_map(rng, 1023)
    for lane in lanes:
        for _ in range(10):
            lane.candidate(rng.randint(0, 16383), *random_spot(rng))
    lanes[1].config(ADDRESS_INNER_R2, 0)
    lanes[0].config(ADDRESS_OUTER_R2, 0x1234)
    lanes[0].config(ADDRESS_RHO, 0x100)
    lanes[1].config(ADDRESS_ALPHA, 0xFFFF)
    close(towers)

    # EVENT 4: saturated band, sum held at 65535, iso clamped at 0
    towers = random_map(rng, 20)
    for eta in range(8, 16):
        towers[eta] = [(1023, 1023)] * COLUMNS
    for phi in (3, 12, 20, 28):
        lanes[0].candidate(rng.randint(0, 100), 12, phi)
        lanes[1].candidate(16383, 11, phi)
    for phi in (5, 17):
        lanes[0].candidate(16383, 2, phi)
        lanes[1].candidate(rng.randint(2000, 16383), 21, phi)
        lanes[0].candidate(rng.randint(0, 1000), 7, phi)
        lanes[1].candidate(rng.randint(0, 1000), 17, phi)
    lanes[0].candidate(0, 31, 0)
    lanes[0].config(ADDRESS_INNER_R2, 1)
    lanes[1].config(ADDRESS_OUTER_R2, 9)
    lanes[1].config(ADDRESS_RHO, 255)
    lanes[0].config(ADDRESS_ALPHA, 0)
    close(towers)

    # EVENT 5: rho 255 and alpha 0
    towers = random_map(rng, 300)
    for lane in lanes:
        for _ in range(20):
            lane.candidate(rng.randint(0, 3000), *random_spot(rng))
        lane.candidate(0, *random_spot(rng))
        lane.candidate(0, 29, 50)
    lanes[0].config(ADDRESS_INNER_R2, 0)
    lanes[1].config(ADDRESS_OUTER_R2, 15)
    lanes[0].config(ADDRESS_RHO, 0)
    lanes[0].config(ADDRESS_ALPHA, 128)
    close(towers)

    # EVENT 6: full lanes of uniform candidates, configuration at the tail
    towers = random_map(rng, 200)
    add_edges(lanes[0], towers, config, [(5, 5), (18, 27), (9, 20)])
    add_edges(lanes[1], towers, config, [(14, 3), (2, 14), (21, 9)])
    for lane in lanes:
        while lane.candidates() < 64:
            lane.candidate(rng.randint(0, 8000), *random_spot(rng))
    lanes[0].config(ADDRESS_RHO, 7)
    lanes[1].config(ADDRESS_ALPHA, 200)
    lanes[0].config(ADDRESS_ALPHA, 10)
    lanes[0].config(ADDRESS_OUTER_R2, 6)
    lanes[1].config(ADDRESS_INNER_R2, 2)
    close(towers)

    # EVENT 7: lane 0 empty
    towers = random_map(rng, 90)
    lanes[0].config(ADDRESS_RHO, 1)
    for _ in range(24):
        lanes[1].candidate(rng.randint(0, 1500), *random_spot(rng))
    lanes[1].reserved()
    lanes[1].candidate(rng.randint(0, 1500), 23, 31)
    close(towers)

    beats = [beat for towers in maps for beat in model.map_to_beats(towers)]
    return beats, lanes[0].words, lanes[1].words


def write(path, width, values):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py\n")
        for value in values:
            handle.write(f"{value:0{width}x}\n")


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    beats, lane0, lane1 = build(random.Random(SEED))
    results0, results1, configs = model.run(beats, lane0, lane1)
    res0 = [model.result_word(*result) for event in results0 for result in event]
    res1 = [model.result_word(*result) for event in results1 for result in event]

    write(folder / "model_meta.hex", 8, [len(configs), len(lane0), len(lane1), len(res0), len(res1), len(beats)])
    write(folder / "model_towers.hex", 40, beats)
    write(folder / "model_lane0.hex", 12, lane0)
    write(folder / "model_lane1.hex", 12, lane1)
    write(folder / "model_res0.hex", 7, res0)
    write(folder / "model_res1.hex", 7, res1)
    return configs, results0, results1


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    configs, results0, results1 = write_cases(folder)
    for n, config in enumerate(configs):
        print(f"event {n}: {config}, results {len(results0[n])} + {len(results1[n])}")


if __name__ == "__main__":
    main()
