from dataclasses import dataclass, replace

# MAP AND TILES
TILE_ETA = 8
TILE_PHI = 10
TILE_ROWS = 3
TILE_COLS = 4
MAP_ETA = TILE_ROWS * TILE_ETA
REACH = 3
BEAT_TOWERS = 8
ENERGY_MASK = 0x3FF

# PACKETS
KIND_CANDIDATE = 0
KIND_CONFIG = 1
KIND_END = 2
KIND_RESERVED = 3
PACKET_MASK = (1 << 48) - 1

# CONFIGURATION
ADDRESS_INNER_R2 = 0
ADDRESS_OUTER_R2 = 1
ADDRESS_RHO = 2
ADDRESS_ALPHA = 3
REGISTER_NAMES = {
    ADDRESS_INNER_R2: "inner_r2",
    ADDRESS_OUTER_R2: "outer_r2",
    ADDRESS_RHO: "rho",
    ADDRESS_ALPHA: "alpha",
}
RADIUS_MAX = 15
SUM_MAX = 65535


@dataclass(frozen=True)
class Config:
    inner_r2: int = 1
    outer_r2: int = 10
    rho: int = 6
    alpha: int = 26


RESET_CONFIG = Config()


@dataclass(frozen=True)
class Packet:
    kind: int
    pt: int = 0
    eta: int = 0
    phi: int = 0
    ident: int = 0
    address: int = 0
    value: int = 0


def map_phi(tile_phi=TILE_PHI):
    return TILE_COLS * tile_phi


def event_beats(tile_phi=TILE_PHI):
    return TILE_ROWS * TILE_COLS * tile_phi


# PACKET FIELDS
def decode(word):
    kind = (word >> 46) & 0x3
    if kind == KIND_CANDIDATE:
        return Packet(
            kind,
            pt=(word >> 32) & 0x3FFF,
            eta=(word >> 27) & 0x1F,
            phi=(word >> 21) & 0x3F,
            ident=(word >> 13) & 0xFF,
        )
    if kind == KIND_CONFIG:
        return Packet(kind, address=(word >> 42) & 0xF, value=word & 0xFFFF)
    return Packet(kind)


def encode_candidate(pt, eta, phi, ident, filler=0):
    word = (KIND_CANDIDATE << 46) | (pt << 32) | (eta << 27) | (phi << 21) | (ident << 13)
    return word | (filler & 0x1FFF)


def encode_config(address, value, filler=0):
    word = (KIND_CONFIG << 46) | (address << 42) | value
    return word | ((filler << 16) & ((1 << 42) - (1 << 16)))


def encode_end(filler=0):
    return (KIND_END << 46) | (filler & ((1 << 46) - 1))


def encode_reserved(filler=0):
    return (KIND_RESERVED << 46) | (filler & ((1 << 46) - 1))


def result_word(ident, isolated, total):
    return (ident << 17) | (int(isolated) << 16) | total


def split_result(word):
    return (word >> 17) & 0xFF, (word >> 16) & 1, word & 0xFFFF


# TOWER BEATS
def encode_beat(towers):
    word = 0
    for i, (et, pt) in enumerate(towers):
        word |= ((pt << 10) | et) << (20 * i)
    return word


def beats_to_map(beats, tile_phi=TILE_PHI):
    """Return towers[eta][phi] = (et, pt) from one event's beats."""
    columns = map_phi(tile_phi)
    if len(beats) != event_beats(tile_phi):
        raise ValueError(f"an event takes {event_beats(tile_phi)} beats, got {len(beats)}")
    towers = [[(0, 0)] * columns for _ in range(MAP_ETA)]
    for b, word in enumerate(beats):
        band, phi = divmod(b, columns)
        for i in range(BEAT_TOWERS):
            tower = (word >> (20 * i)) & 0xFFFFF
            towers[band * TILE_ETA + i][phi] = (tower & ENERGY_MASK, tower >> 10)
    return towers


def map_to_beats(towers):
    columns = len(towers[0])
    beats = []
    for band in range(TILE_ROWS):
        for phi in range(columns):
            beats.append(encode_beat([towers[band * TILE_ETA + i][phi] for i in range(BEAT_TOWERS)]))
    return beats


# FUNCTION
def annulus(eta, phi, config, columns):
    towers = []
    for r in range(max(0, eta - REACH), min(MAP_ETA, eta + REACH + 1)):
        for c in range(max(0, phi - REACH), min(columns, phi + REACH + 1)):
            distance = (r - eta) ** 2 + (c - phi) ** 2
            if config.inner_r2 <= distance <= config.outer_r2:
                towers.append((r, c))
    return towers


def threshold(alpha, pt):
    return (alpha * pt) >> 7


def isolate(towers, candidate, config):
    """Return (isolated, sum, iso, count) for one candidate."""
    cells = annulus(candidate.eta, candidate.phi, config, len(towers[0]))
    total = sum(towers[r][c][0] + towers[r][c][1] for r, c in cells)
    iso = max(0, total - candidate.pt - config.rho * len(cells))
    isolated = iso <= threshold(config.alpha, candidate.pt)
    return isolated, min(iso, SUM_MAX), iso, len(cells)


def tile_mask(eta, phi, tile_phi=TILE_PHI):
    """Tiles holding a tower of the candidate's 7 by 7 window, bit t = e*4 + p."""
    mask = 0
    for r in range(max(0, eta - REACH), min(MAP_ETA, eta + REACH + 1)):
        for c in range(max(0, phi - REACH), min(map_phi(tile_phi), phi + REACH + 1)):
            mask |= 1 << ((r // TILE_ETA) * TILE_COLS + c // tile_phi)
    return mask


# CONFIGURATION
def store(address, value):
    if address in (ADDRESS_INNER_R2, ADDRESS_OUTER_R2):
        return min(value, RADIUS_MAX)
    return value & 0xFF


def next_config(config, lane0_packets, lane1_packets):
    """Active set of the next event from this event's packets."""
    written = {}
    for packets in (lane0_packets, lane1_packets):
        for packet in packets:
            if packet.kind == KIND_CONFIG and packet.address in REGISTER_NAMES:
                written[REGISTER_NAMES[packet.address]] = store(packet.address, packet.value)
    return replace(config, **written)


# EVENTS
def split_events(words):
    """Group one lane's packets by event, the end-of-event packet closing each."""
    events = []
    current = []
    for word in words:
        packet = decode(word & PACKET_MASK)
        if packet.kind == KIND_END:
            events.append(current)
            current = []
        else:
            current.append(packet)
    if current:
        raise ValueError("packets after the last end-of-event packet")
    return events


def run(beats, lane0, lane1, config=RESET_CONFIG, tile_phi=TILE_PHI):
    """Return both lanes' results per event as lists of (id, isolated, sum), and each event's active set."""
    events0 = split_events(lane0)
    events1 = split_events(lane1)
    count = event_beats(tile_phi)
    if len(events0) != len(events1) or len(beats) != count * len(events0):
        raise ValueError("lanes and tower stream disagree on the number of events")

    results0 = []
    results1 = []
    configs = []
    for n, (packets0, packets1) in enumerate(zip(events0, events1)):
        towers = beats_to_map(beats[n * count:(n + 1) * count], tile_phi)
        configs.append(config)
        for packets, results in ((packets0, results0), (packets1, results1)):
            event_results = []
            for packet in packets:
                if packet.kind == KIND_CANDIDATE:
                    isolated, total, _, _ = isolate(towers, packet, config)
                    event_results.append((packet.ident, int(isolated), total))
            results.append(event_results)
        config = next_config(config, packets0, packets1)
    return results0, results1, configs


# HEX FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values
