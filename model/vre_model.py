"""Bit-exact reference model of the Rigaudon-VRE ray caster"""

import sys
from collections import deque
from dataclasses import dataclass, field

SIZE = 32
FRACTION_BITS = 11
ONE = 1 << FRACTION_BITS
DOMAIN = 31 * ONE
PORT_SHIFT = 3
BEATS = 2048
MAX_COUNT = 255
RECIP_SHIFT = 19
RECIP_LIMIT = 65535
POSITION_BITS = 17
PORT_BITS = 14
STEP_BITS = 12
RECIP_BITS = 20
TAG_BITS = 14

LEVELS = ("brick", "l3", "l4", "root")
NODE_SIZE = {"brick": 4, "l3": 8, "l4": 16, "root": 32}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_shift(value, shift):
    return -((-value) >> shift)


# Configuration registers

def step_from_real(value):
    """STEP register value (signed) nearest to a real step component."""
    step = round(value * ONE)
    if not -ONE <= step < ONE:
        raise ValueError(f"step {value} outside [-1, 1)")
    return step


def reciprocal_register(step):
    """RECIP register value for a signed step, 0 on an axis that does not move."""
    return (1 << RECIP_SHIFT) // abs(step) if step else 0


@dataclass(frozen=True)
class Config:
    steps: tuple
    reciprocals: tuple

    @classmethod
    def from_steps(cls, steps):
        steps = tuple(steps)
        for step in steps:
            if not -ONE <= step < ONE:
                raise ValueError(f"step register {step} outside 12 bits")
        return cls(steps, tuple(reciprocal_register(step) for step in steps))

    @classmethod
    def from_real(cls, values):
        return cls.from_steps(step_from_real(value) for value in values)

    @classmethod
    def from_registers(cls, words):
        steps = tuple(signed(word, STEP_BITS) for word in words[:3])
        reciprocals = tuple(word & ((1 << RECIP_BITS) - 1) for word in words[3:6])
        return cls(steps, reciprocals)

    def registers(self):
        """STEP_X, STEP_Y, STEP_Z, RECIP_X, RECIP_Y, RECIP_Z as written over AXI4-Lite."""
        return ([step & ((1 << STEP_BITS) - 1) for step in self.steps]
                + [reciprocal & ((1 << RECIP_BITS) - 1) for reciprocal in self.reciprocals])


# Ray words

def pack_ray(position, running_max, tag):
    """setup_data / result_data from a port position (1/256 voxel units)."""
    mask = (1 << PORT_BITS) - 1
    x, y, z = position
    if not 0 <= running_max <= 255 or not 0 <= tag < (1 << TAG_BITS):
        raise ValueError("running max or tag out of range")
    for value in position:
        if not -(1 << (PORT_BITS - 1)) <= value < (1 << (PORT_BITS - 1)):
            raise ValueError(f"port position {value} out of range")
    return ((z & mask) << 50 | (y & mask) << 36 | (x & mask) << 22
            | running_max << 14 | tag)


def unpack_ray(word):
    position = tuple(signed(word >> shift, PORT_BITS) for shift in (22, 36, 50))
    return position, (word >> 14) & 0xFF, word & ((1 << TAG_BITS) - 1)


# Exit count

def inside(position):
    return all(0 <= value < DOMAIN for value in position)


def first_count(position, config):
    """E0, the least of the per-axis counts, which can be one short."""
    counts = []
    for value, step, reciprocal in zip(position, config.steps, config.reciprocals):
        if step > 0:
            count = ceil_shift((DOMAIN - value) * reciprocal, RECIP_SHIFT)
        elif step < 0:
            count = ((value * reciprocal) >> RECIP_SHIFT) + 1
        else:
            count = MAX_COUNT
        counts.append(min(count, MAX_COUNT))
    return min(counts)


def exit_count(position, config):
    """E as the ray setup unit finds it, with the correction by one."""
    if not inside(position):
        return 0

    first = first_count(position, config)
    if first < MAX_COUNT:
        probe = [value + first * step for value, step in zip(position, config.steps)]
        if inside(probe):
            return first + 1
    return first


def exit_count_exact(position, steps):
    """E by walking the samples one by one."""
    count = 0
    while count < MAX_COUNT and inside([p + count * s for p, s in zip(position, steps)]):
        count += 1
    return count


# Voxel store and load beats

def empty_volume(value=0):
    return [[[value] * SIZE for _ in range(SIZE)] for _ in range(SIZE)]


def beat_voxel(beat, select):
    """(x, y, z) of voxel `select` of load beat `beat`."""
    x = 2 * (((beat & 3) << 2) | (select & 3)) + ((beat >> 4) & 1)
    y = 2 * ((((beat >> 2) & 3) << 2) | (select >> 2)) + ((beat >> 5) & 1)
    return x, y, beat >> 6


def beat_location(beat):
    """Bank and word address that a load beat is written to."""
    return (beat >> 4) & 7, ((beat >> 7) << 4) | (beat & 15)


def voxel_location(x, y, z):
    """Bank, word address and voxel select of a voxel."""
    i, j, k = x >> 1, y >> 1, z >> 1
    bank = (z & 1) << 2 | (y & 1) << 1 | (x & 1)
    address = k << 4 | (j >> 2) << 2 | (i >> 2)
    return bank, address, (j & 3) << 2 | (i & 3)


def volume_to_beats(voxels):
    beats = []
    for beat in range(BEATS):
        word = 0
        for select in range(16):
            x, y, z = beat_voxel(beat, select)
            word |= voxels[x][y][z] << (8 * select)
        beats.append(word)
    return beats


def beats_to_volume(beats):
    voxels = empty_volume()
    for beat, word in enumerate(beats):
        for select in range(16):
            x, y, z = beat_voxel(beat, select)
            voxels[x][y][z] = (word >> (8 * select)) & 0xFF
    return voxels


# Max octree

def node_span(index, size):
    """Voxels that a node covers on one axis, apron included."""
    return size * index, min(size * index + size, SIZE - 1)


def brick_maxima(voxels):
    count = SIZE // 4
    table = [[[0] * count for _ in range(count)] for _ in range(count)]
    for bx in range(count):
        x_low, x_high = node_span(bx, 4)
        for by in range(count):
            y_low, y_high = node_span(by, 4)
            for bz in range(count):
                z_low, z_high = node_span(bz, 4)
                table[bx][by][bz] = max(
                    voxels[x][y][z]
                    for x in range(x_low, x_high + 1)
                    for y in range(y_low, y_high + 1)
                    for z in range(z_low, z_high + 1))
    return table


def parent_maxima(children):
    count = len(children) // 2
    return [[[max(children[2 * a + da][2 * b + db][2 * c + dc]
                  for da in (0, 1) for db in (0, 1) for dc in (0, 1))
              for c in range(count)]
             for b in range(count)]
            for a in range(count)]


class Chunk:
    def __init__(self, voxels):
        self.voxels = voxels
        self.maxima = {"brick": brick_maxima(voxels)}
        self.maxima["l3"] = parent_maxima(self.maxima["brick"])
        self.maxima["l4"] = parent_maxima(self.maxima["l3"])
        self.maxima["root"] = parent_maxima(self.maxima["l4"])

    @classmethod
    def from_beats(cls, beats):
        if len(beats) != BEATS:
            raise ValueError(f"a chunk has {BEATS} beats, got {len(beats)}")
        return cls(beats_to_volume(beats))

    def beats(self):
        return volume_to_beats(self.voxels)

    def node_max(self, level, base):
        size = NODE_SIZE[level]
        a, b, c = (value // size for value in base)
        return self.maxima[level][a][b][c]

    def node_test(self, base, running_max):
        """Level of the chosen node and whether the sample is skipped."""
        for level in ("root", "l4", "l3"):
            if self.node_max(level, base) <= running_max:
                return level, True
        return "brick", self.node_max("brick", base) <= running_max

    def sample(self, position):
        """Trilinear sample, x pairs first, then y, then z."""
        x0, y0, z0 = (value >> FRACTION_BITS for value in position)
        wx, wy, wz = ((value >> PORT_SHIFT) & 0xFF for value in position)
        v = self.voxels

        along_x = [lerp(v[x0][y0 + dy][z0 + dz], v[x0 + 1][y0 + dy][z0 + dz], wx)
                   for dz in (0, 1) for dy in (0, 1)]
        along_y = [lerp(along_x[0], along_x[1], wy), lerp(along_x[2], along_x[3], wy)]
        return lerp(along_y[0], along_y[1], wz)


def lerp(a, b, weight):
    return a + (b - a) * weight // 256


# Step unit

def node_steps(position, config, size):
    """Steps that leave the node of `size` holding the position, before the limit by E."""
    span = size * ONE
    counts = []
    for value, step, reciprocal in zip(position, config.steps, config.reciprocals):
        reciprocal = min(reciprocal, RECIP_LIMIT)
        offset = value & (span - 1)
        if step > 0:
            count = ceil_shift((span - offset) * reciprocal, RECIP_SHIFT)
        elif step < 0:
            count = ((offset * reciprocal) >> RECIP_SHIFT) + 1
        else:
            count = MAX_COUNT
        counts.append(min(count, MAX_COUNT))
    return min(counts)


# Ray march

def decide(chunk, config, position, remaining, running_max):
    """Level, skip flag, steps and node reach of one slot at a running max."""
    base = [value >> FRACTION_BITS for value in position]
    level, skipped = chunk.node_test(base, running_max)
    if not skipped:
        return level, False, 1, 1
    reach = node_steps(position, config, NODE_SIZE[level])
    return level, True, max(1, min(reach, remaining)), reach


@dataclass
class Slot:
    kind: str                   # sample, skip or killed
    level: str = ""
    node: tuple = ()
    steps: int = 1
    reach: int = 1              # node steps before the limit by E
    value: int = 0


@dataclass
class Trace:
    setup: int
    result: int = 0
    count: int = 0
    slots: list = field(default_factory=list)

    @property
    def samples(self):
        return sum(slot.kind == "sample" for slot in self.slots)

    @property
    def skips(self):
        return sum(slot.kind == "skip" for slot in self.slots)

    def node_runs(self):
        """(level, slots) for every node skip, a run of skip slots in one node."""
        runs = []
        previous = None
        for slot in self.slots:
            key = (slot.level, slot.node) if slot.kind == "skip" else None
            if key is not None and key == previous:
                runs[-1] = (slot.level, runs[-1][1] + 1)
            elif key is not None:
                runs.append((slot.level, 1))
            previous = key
        return runs


def render_ray(chunk, config, setup, lag=0):
    """March one ray slot by slot and return its Trace.

    The node test uses the true running max at every slot.  The hardware
    reads the max at IS, which can miss the samples still in flight, so it
    can skip less and take more slots than counted here.  Its results are
    the same.  With `lag` > 0 the samples of the previous `lag` slots are
    left out of the max used by the node test, as a stand-in for that.
    count_walk follows every such timing for the work counts.
    """
    port_position, incoming, tag = unpack_ray(setup)
    position = [value << PORT_SHIFT for value in port_position]
    remaining = exit_count(position, config)
    trace = Trace(setup, count=remaining)

    merged = incoming
    pending = deque()

    # Killed slot for a ray outside the domain
    if remaining == 0:
        trace.slots.append(Slot("killed"))

    while remaining > 0:
        while len(pending) > lag:
            merged = max(merged, pending.popleft())

        # Node test and skip decision
        level, skipped, steps, reach = decide(chunk, config, position, remaining, merged)
        node = tuple((value >> FRACTION_BITS) // NODE_SIZE[level] for value in position)

        if skipped:
            trace.slots.append(Slot("skip", level, node, steps, reach))
            pending.append(0)
        else:
            value = chunk.sample(position)
            trace.slots.append(Slot("sample", level, node, value=value))
            pending.append(value)

        # Position update
        position = [p + steps * s for p, s in zip(position, config.steps)]
        remaining -= steps
        limit = 1 << (POSITION_BITS - 1)
        assert all(-limit <= p < limit for p in position), "position leaves 17 bits"

    # Max merge
    for value in pending:
        merged = max(merged, value)

    exit_position = [value >> PORT_SHIFT for value in position]
    trace.result = pack_ray(exit_position, merged, tag)
    return trace


def march_exact(chunk, config, setup):
    """Result of a plain march that takes every sample and skips nothing."""
    port_position, running_max, tag = unpack_ray(setup)
    position = [value << PORT_SHIFT for value in port_position]
    count = exit_count_exact(position, config.steps)
    for index in range(count):
        point = [p + index * s for p, s in zip(position, config.steps)]
        running_max = max(running_max, chunk.sample(point))
    exit_position = [(p + count * s) >> PORT_SHIFT for p, s in zip(position, config.steps)]
    return pack_ray(exit_position, running_max, tag)


# Work counts over issue timing

MAX_LAG = 2


@dataclass(frozen=True)
class Counts:
    samples_min: int
    samples_max: int
    skips_min: int
    skips_max: int

    @property
    def exact(self):
        return self.samples_min == self.samples_max and self.skips_min == self.skips_max

    def words(self):
        """The four lines of counts.hex for one ray."""
        return [self.samples_min, self.samples_max, self.skips_min, self.skips_max]


def count_walk(chunk, config, setup):
    """Least and greatest SAMPLES and SKIPS of one ray, and the results of every timing.

    At each slot the node test may miss the samples of the ray's last one
    or two slots, independently of the other slots.  The walk keeps the max
    that each lag would read (all slots but the last two, all but the last
    one, all) and branches wherever the lags give different decisions.  A
    skip adds nothing to the max, since the skipped node's maximum is at
    most the max that the test used.
    """
    port_position, incoming, tag = unpack_ray(setup)
    start = [value << PORT_SHIFT for value in port_position]
    count = exit_count(start, config)
    memo = {}

    def walk(taken, older, old, current):
        key = (taken, older, old, current)
        if key in memo:
            return memo[key]
        if taken == count:
            exit_position = [(p + count * s) >> PORT_SHIFT for p, s in zip(start, config.steps)]
            memo[key] = (0, 0, 0, 0, frozenset([pack_ray(exit_position, current, tag)]))
            return memo[key]

        # Distinct decisions over the lags
        position = [p + taken * s for p, s in zip(start, config.steps)]
        remaining = count - taken
        decisions = {decide(chunk, config, position, remaining, running_max)[1:3]
                     for running_max in (older, old, current)}

        branches = []
        for skipped, steps in decisions:
            value = 0 if skipped else chunk.sample(position)
            rest = walk(taken + steps, old, current, max(current, value))
            sample, skip = (0, 1) if skipped else (1, 0)
            branches.append((rest[0] + sample, rest[1] + sample, rest[2] + skip,
                             rest[3] + skip, rest[4]))
        memo[key] = (min(branch[0] for branch in branches), max(branch[1] for branch in branches),
                     min(branch[2] for branch in branches), max(branch[3] for branch in branches),
                     frozenset().union(*(branch[4] for branch in branches)))
        return memo[key]

    *bounds, results = walk(0, incoming, incoming, incoming)
    return Counts(*bounds), results


def count_range(chunk, config, trace):
    """Counts of a traced ray, after checking them against the trace and the fixed lags."""
    counts, results = count_walk(chunk, config, trace.setup)
    assert results == {trace.result}, "a timing changed the result"
    for lag in range(MAX_LAG + 1):
        timed = trace if lag == 0 else render_ray(chunk, config, trace.setup, lag)
        assert counts.samples_min <= timed.samples <= counts.samples_max, f"samples at lag {lag}"
        assert counts.skips_min <= timed.skips <= counts.skips_max, f"skips at lag {lag}"
    return counts


def chunk_counts(chunk, config, traces):
    return [count_range(chunk, config, trace) for trace in traces]


# Chunk summary

INFO_LINES = 8


def check_trace(trace, chunk, config):
    """The model's own invariants for one ray."""
    position = [value << PORT_SHIFT for value in unpack_ray(trace.setup)[0]]
    exact = exit_count_exact(position, config.steps)
    assert trace.count == exact, f"exit count {trace.count}, walked {exact}"
    assert len(trace.slots) <= max(trace.count, 1), "more slots than samples"
    assert sum(slot.steps for slot in trace.slots if slot.kind != "killed") == trace.count
    assert trace.result == march_exact(chunk, config, trace.setup), "skipping changed the result"
    moving = [reciprocal for step, reciprocal in zip(config.steps, config.reciprocals) if step]
    if all(reciprocal <= RECIP_LIMIT for reciprocal in moving):
        assert all(slots <= 2 for _, slots in trace.node_runs()), "node skip over two slots"


def chunk_info(traces):
    """The eight words of info.hex."""
    runs = [slots for trace in traces for _, slots in trace.node_runs()]
    info = [
        len(traces),
        sum(trace.count for trace in traces),
        sum(len(trace.slots) for trace in traces),
        max((len(trace.slots) for trace in traces), default=0),
        max(runs, default=0),
    ]
    return info + [0] * (INFO_LINES - len(info))


def render_chunk(chunk, config, setups, lags=(0, 3)):
    """Traces of every ray (lag 0) after checking the invariants and the lagged runs."""
    traces = []
    for setup in setups:
        trace = render_ray(chunk, config, setup)
        check_trace(trace, chunk, config)
        for lag in lags:
            if lag:
                assert render_ray(chunk, config, setup, lag).result == trace.result
        traces.append(trace)
    return traces


def main(arguments):
    """Print the six register values for a real direction, e.g. 0.75 -0.5 0"""
    if len(arguments) != 3:
        print("usage: vre_model.py STEP_X STEP_Y STEP_Z (real, in [-1, 1))")
        return 2
    config = Config.from_real(float(value) for value in arguments)
    names = ("STEP_X", "STEP_Y", "STEP_Z", "RECIP_X", "RECIP_Y", "RECIP_Z")
    for name, word in zip(names, config.registers()):
        print(f"{name:8} 0x{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
