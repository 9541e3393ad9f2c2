"""Reference model of the road finder: hit words and register settings in, road_data words out."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

PLANES = 8
BINS = 16
SEED_TILES = 64
TAGS = 8

END_OF_EVENT = 1 << 15
ROAD_COUNT_MAX = 0xFFFF

THRESHOLDS_ADDRESS = 0x010
BIN_ENABLE_ADDRESS = 0x014


def slope_offset(slope_bin, plane):
    # Python's // is a floor for negative products too, so adding 4 first rounds half up
    return ((slope_bin - 8) * plane + 4) // 8


@dataclass
class Settings:
    seed_threshold: int = 6
    level1_threshold: int = 6
    level2_threshold: int = 6
    level3_threshold: int = 6
    bin_enable: int = 0xFFFF

    def write(self, address, data, strobe=0xF):
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << 8 * byte

        address &= 0xFFC
        if address == THRESHOLDS_ADDRESS:
            old = self.thresholds_word()
            new = (old & ~byte_mask | data & byte_mask) & 0x0F0F0F0F
            self.seed_threshold = new & 0xF
            self.level1_threshold = new >> 8 & 0xF
            self.level2_threshold = new >> 16 & 0xF
            self.level3_threshold = new >> 24 & 0xF
        elif address == BIN_ENABLE_ADDRESS:
            self.bin_enable = (self.bin_enable & ~byte_mask | data & byte_mask) & 0xFFFF

    def thresholds_word(self):
        return (self.seed_threshold
                | self.level1_threshold << 8
                | self.level2_threshold << 16
                | self.level3_threshold << 24)

    def threshold(self, level):
        return (self.seed_threshold, self.level1_threshold,
                self.level2_threshold, self.level3_threshold)[level]


@dataclass
class Road:
    slope_bin: int
    seed: int
    path: tuple = ()
    mask: int = 0xFF

    @property
    def seed_x(self):
        return self.seed & 7

    @property
    def seed_y(self):
        return self.seed >> 3

    def child(self, index, mask):
        return Road(self.slope_bin, self.seed, self.path + (index,), mask)

    def tile(self, plane):
        """Tile (x, y) of this road in one plane at its own level, or None off the map."""
        x = self.seed_x + slope_offset(self.slope_bin, plane)
        if not 0 <= x <= 7:
            return None
        y = self.seed_y
        for index in self.path:
            x = x << 1 | index & 1
            y = y << 1 | index >> 1
        return x, y

    def word(self, tag):
        children = list(self.path) + [0] * (3 - len(self.path))
        return (tag << 28
                | self.slope_bin << 24
                | self.seed << 18
                | children[0] << 16
                | children[1] << 14
                | children[2] << 12
                | self.mask << 4)


def end_of_event_word(tag, roads):
    return 1 << 31 | tag << 28 | min(roads, ROAD_COUNT_MAX)


@dataclass
class PlaneMap:
    """Occupancy of one plane for one event in the block's own storage format."""
    level0: int = 0
    level1: int = 0
    words: dict = field(default_factory=dict)

    def add(self, x, y):
        self.level0 |= 1 << ((y >> 3) << 3 | x >> 3)
        index = (y >> 2) << 4 | x >> 2
        self.level1 |= 1 << index
        level2 = (y >> 1 & 1) << 1 | x >> 1 & 1
        level3 = (y & 1) << 1 | x & 1
        self.words[index] = self.words.get(index, 0) | 1 << level2 | 1 << (4 + 4 * level2 + level3)

    def child_bits(self, road, plane):
        """Occupancy of the four children of the road's tile, as a 4-bit vector indexed by c."""
        tile = road.tile(plane)
        if tile is None:
            return 0
        x, y = tile
        level = len(road.path)
        if level == 0:
            bits = 0
            for index in range(4):
                child = (2 * y + (index >> 1)) << 4 | 2 * x + (index & 1)
                bits |= (self.level1 >> child & 1) << index
            return bits
        if level == 1:
            return self.words.get(y << 4 | x, 0) & 0xF
        word = self.words.get((y >> 1) << 4 | x >> 1, 0)
        return word >> (4 + 4 * road.path[1]) & 0xF

    def seed_occupied(self, road, plane):
        tile = road.tile(plane)
        if tile is None:
            return False
        x, y = tile
        return bool(self.level0 >> (y << 3 | x) & 1)


@dataclass
class EventResult:
    tag: int
    hits: int
    seeds: int
    level1_roads: int
    level2_fetches: int
    level3_fetches: int
    roads: int
    words: list

    @property
    def fetches(self):
        return self.level2_fetches + self.level3_fetches


@dataclass
class RunResult:
    words: list
    events: list
    tag_errors: int
    start_tag: int = None


def popcount(value):
    return bin(value).count("1")


def refine(parents, maps, threshold):
    children = []
    for parent in parents:
        bits = [maps[plane].child_bits(parent, plane) for plane in range(PLANES)]
        for index in range(4):
            planes = 0
            for plane in range(PLANES):
                if parent.mask >> plane & 1 and bits[plane] >> index & 1:
                    planes |= 1 << plane
            if popcount(planes) >= threshold:
                children.append(parent.child(index, planes))
    return children


def search_event(plane_hits, settings, tag):
    """Roads of one event. plane_hits holds a list of (x, y) fine tiles for each plane."""
    maps = [PlaneMap() for _ in range(PLANES)]
    for plane, hits in enumerate(plane_hits):
        for x, y in hits:
            maps[plane].add(x, y)

    seeds = []
    for slope_bin in range(BINS):
        if not settings.bin_enable >> slope_bin & 1:
            continue
        for seed in range(SEED_TILES):
            road = Road(slope_bin, seed)
            planes = sum(maps[plane].seed_occupied(road, plane) for plane in range(PLANES))
            if planes >= settings.seed_threshold:
                seeds.append(road)

    level1 = refine(seeds, maps, settings.level1_threshold)
    level2 = refine(level1, maps, settings.level2_threshold)
    level3 = refine(level2, maps, settings.level3_threshold)

    words = [road.word(tag) for road in level3]
    words.append(end_of_event_word(tag, len(level3)))
    return EventResult(
        tag=tag,
        hits=sum(len(hits) for hits in plane_hits),
        seeds=len(seeds),
        level1_roads=len(level1),
        level2_fetches=len(level1),
        level3_fetches=len(level2),
        roads=len(level3),
        words=words)


def split_events(streams):
    """Event alignment and tag checks of every plane.

    Returns the start tag, the hits of each complete event as a list of eight
    per-plane lists, and the number of tag errors.
    """
    if len(streams) != PLANES or any(not stream for stream in streams):
        return None, [], 0

    # alignment on the first word of every plane
    reference = streams[0][0] >> 12 & 7
    distances = []
    for stream in streams:
        distance = ((stream[0] >> 12 & 7) - reference) % TAGS
        distances.append(distance - TAGS if distance >= 4 else distance)
    start_tag = (reference + max(distances) + 1) % TAGS

    tag_errors = 0
    plane_events = []
    for stream in streams:
        position = 0
        while position < len(stream) and stream[position] >> 12 & 7 != start_tag:
            position += 1

        events = []
        current = []
        expected = start_tag
        while position < len(stream):
            word = stream[position]
            distance = ((word >> 12 & 7) - expected) % TAGS
            if distance == 0:
                if word & END_OF_EVENT:
                    events.append(current)
                    current = []
                    expected = (expected + 1) % TAGS
                else:
                    current.append((word & 0x3F, word >> 6 & 0x3F))
                position += 1
            elif distance >= 4:
                tag_errors += 1
                position += 1
            else:
                # forced close: the word stays and is looked at again under the next tag
                tag_errors += 1
                events.append(current)
                current = []
                expected = (expected + 1) % TAGS
        plane_events.append(events)

    complete = min(len(events) for events in plane_events)
    hits = [[plane_events[plane][n] for plane in range(PLANES)] for n in range(complete)]
    return start_tag, hits, tag_errors


def run(streams, settings=None):
    """road_data words for eight planes' word streams, from reset."""
    settings = settings or Settings()
    start_tag, events, tag_errors = split_events(streams)
    results = []
    words = []
    for number, plane_hits in enumerate(events):
        result = search_event(plane_hits, settings, (start_tag + number) % TAGS)
        results.append(result)
        words.extend(result.words)
    return RunResult(words=words, events=results, tag_errors=tag_errors, start_tag=start_tag)


def hit_word(x, y, tag):
    return (tag & 7) << 12 | (y & 0x3F) << 6 | x & 0x3F


def end_word(tag):
    return END_OF_EVENT | (tag & 7) << 12


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(directory):
    directory = Path(directory)
    streams = [read_hex(directory / f"plane{plane}.hex") for plane in range(PLANES)]
    settings = Settings()
    csr_path = directory / "csr.hex"
    if csr_path.exists():
        pairs = read_hex(csr_path)
        for address, data in zip(pairs[0::2], pairs[1::2]):
            settings.write(address, data)
    return streams, settings


def check_case(directory, output=None):
    """Compares a case's expected.hex, or a captured output, with the model."""
    streams, settings = read_case(directory)
    result = run(streams, settings)
    observed = read_hex(output or Path(directory) / "expected.hex")
    for number, (want, got) in enumerate(zip(result.words, observed)):
        if want != got:
            return f"word {number}: expected {want:08x}, got {got:08x}"
    if len(observed) != len(result.words):
        return f"expected {len(result.words)} words, got {len(observed)}"
    return None


# self-test on hand-worked events

def brute_force_roads(plane_hits, settings):
    """Level-3 roads found by testing every road of every level directly against the hits."""
    occupied = [set() for _ in range(4)]
    for plane, hits in enumerate(plane_hits):
        for x, y in hits:
            for level in range(4):
                occupied[level].add((plane, x >> (3 - level), y >> (3 - level)))

    def planes_at(road):
        level = len(road.path)
        mask = 0
        for plane in range(PLANES):
            tile = road.tile(plane)
            if tile is not None and (plane, *tile) in occupied[level]:
                mask |= 1 << plane
        return mask

    found = []
    for slope_bin in range(BINS):
        if not settings.bin_enable >> slope_bin & 1:
            continue
        for seed in range(SEED_TILES):
            road = Road(slope_bin, seed)
            if popcount(planes_at(road)) < settings.seed_threshold:
                continue
            for first in range(4):
                level1 = road.child(first, 0)
                if popcount(planes_at(level1)) < settings.level1_threshold:
                    continue
                for second in range(4):
                    level2 = level1.child(second, 0)
                    if popcount(planes_at(level2)) < settings.level2_threshold:
                        continue
                    for third in range(4):
                        level3 = level2.child(third, 0)
                        mask = planes_at(level3)
                        if popcount(mask) >= settings.level3_threshold:
                            found.append(Road(slope_bin, seed, level3.path, mask))
    return found


def sacrificial():
    return [[end_word(7)] for _ in range(PLANES)]


def one_event(tag, plane_hits):
    return [[hit_word(x, y, tag) for x, y in hits] + [end_word(tag)] for hits in plane_hits]


def join(*parts):
    return [sum((part[plane] for part in parts), []) for plane in range(PLANES)]


def expect(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: expected {want!r}, got {got!r}")


def self_test():
    # offset table corners
    expect("bin 0", [slope_offset(0, p) for p in range(8)], [0, -1, -2, -3, -4, -5, -6, -7])
    expect("bin 15", [slope_offset(15, p) for p in range(8)], [0, 1, 2, 3, 4, 4, 5, 6])
    expect("bin 9", [slope_offset(9, p) for p in range(8)], [0, 0, 0, 0, 1, 1, 1, 1])
    rows = {tuple(slope_offset(b, p) for p in range(8)) for b in range(BINS)}
    expect("distinct bins", len(rows), BINS)

    # straight track at (27, 45): tile (3, 5), fine (3, 5), so c1 = 2, c2 = 1, c3 = 3.
    # Bin 7 holds at most five of its planes on one seed tile and bin 9 four, so bin 8 alone finds it.
    straight = [[(27, 45)] for _ in range(PLANES)]
    result = run(join(sacrificial(), one_event(0, straight)))
    expect("straight words", result.words, [0x08AE7FF0, 0x80000001])
    event = result.events[0]
    expect("straight figures", (event.hits, event.seeds, event.level2_fetches, event.level3_fetches),
           (8, 1, 1, 1))
    expect("straight tag errors", result.tag_errors, 0)

    # bin enables: bin 8 alone keeps the road, every bin but 8 loses it
    result = run(join(sacrificial(), one_event(0, straight)), Settings(bin_enable=0x0100))
    expect("bin 8 only", result.words, [0x08AE7FF0, 0x80000001])
    result = run(join(sacrificial(), one_event(0, straight)), Settings(bin_enable=0xFEFF))
    expect("bin 8 off", result.words, [0x80000000])

    # drifting track of the design review: seeds in bins 8 and 9, no child above 4 planes
    drifting = [[(2 + p, 20)] for p in range(PLANES)]
    result = run(join(sacrificial(), one_event(0, drifting)))
    expect("drifting words", result.words, [0x80000000])
    event = result.events[0]
    expect("drifting figures", (event.seeds, event.level1_roads, event.roads), (2, 0, 0))

    # at a majority of 4 a bin 7 seed joins, two children pass level 1 and split 2 to 2 at level 2
    low = Settings(4, 4, 4, 4)
    event = run(join(sacrificial(), one_event(0, drifting)), low).events[0]
    expect("drifting at 4", (event.seeds, event.level2_fetches, event.level3_fetches, event.roads),
           (3, 2, 0, 0))

    # bin 15 from seed tile (3, 1) runs off the map in planes 6 and 7; the hits there sit
    # at tiles 0 and 1, where a 3-bit wrap of tiles 8 and 9 would land
    off_map = [[(8 * tile + 5, 10)] for tile in (3, 4, 5, 6, 7, 7, 0, 1)]
    result = run(join(sacrificial(), one_event(0, [[], [], [], [], [], [], [], []]),
                      one_event(1, off_map)))
    expect("off map words", result.words, [0x80000000, 0x1F2D93F0, 0x90000001])

    # end-of-event words alone, tags wrapping
    streams = join(sacrificial(), *[one_event(tag % 8, [[]] * PLANES) for tag in range(9)])
    result = run(streams)
    expect("empty events", result.words, [0x80000000 | (tag % 8) << 28 for tag in range(9)])

    # lost end-of-event word in plane 3, stale word in plane 5
    events = [one_event(tag, straight) for tag in range(3)]
    events[1][3] = events[1][3][:-1]
    events[2][5] = [hit_word(1, 1, 0)] + events[2][5]
    result = run(join(sacrificial(), *events))
    expect("tag errors", result.tag_errors, 2)
    expect("tag events", [event.tag for event in result.events], [0, 1, 2])
    expect("hits after errors", [event.hits for event in result.events], [8, 8, 8])

    # alignment on the newest tag plus one
    streams = [[end_word(5)] for _ in range(PLANES)]
    streams[4] = [end_word(6)]
    streams = join(streams, [[end_word(6)] for _ in range(PLANES)],
                   *[one_event(tag, [[]] * PLANES) for tag in (7, 0)])
    streams[4] = streams[4][:1] + streams[4][2:]
    result = run(streams)
    expect("alignment start", result.start_tag, 7)
    expect("alignment events", [event.tag for event in result.events], [7, 0])
    expect("alignment errors", result.tag_errors, 0)

    # against a direct search on random events, at several settings
    generator = random.Random(5)
    for trial in range(10):
        settings = Settings(*(generator.randint(3, 6) for _ in range(4)),
                            bin_enable=generator.getrandbits(16) | 0x0180)
        plane_hits = [[(generator.randrange(64), generator.randrange(64)) for _ in range(24)]
                      for _ in range(PLANES)]
        track = (generator.randrange(64), generator.randrange(64))
        centre = (generator.randrange(16, 48), generator.randrange(64))
        for plane in range(PLANES):
            plane_hits[plane].append(track)
            plane_hits[plane] += [(centre[0] + generator.randrange(-3, 4), centre[1]) for _ in range(6)]
        model = search_event(plane_hits, settings, 0)
        direct = brute_force_roads(plane_hits, settings)
        expect(f"direct search {trial}", model.words[:-1], [road.word(0) for road in direct])

    print("road_model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="road finder reference model")
    subparsers = parser.add_subparsers(dest="command")
    subparsers.add_parser("test", help="run the self-test")
    check = subparsers.add_parser("check", help="compare a case, or a captured output, with the model")
    check.add_argument("case")
    check.add_argument("output", nargs="?")
    arguments = parser.parse_args()

    if arguments.command == "check":
        error = check_case(arguments.case, arguments.output)
        print(error or "match")
        return 1 if error else 0
    self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
