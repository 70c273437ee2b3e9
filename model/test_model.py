"""Self-test of the reference model (python3 -m unittest, from model/)"""

import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vre_model as model  # noqa: E402
from vre_model import Chunk, Config  # noqa: E402


def random_volume(rng, density, values=(0, 255)):
    voxels = model.empty_volume()
    for x in range(32):
        for y in range(32):
            for z in range(32):
                if rng.random() < density:
                    voxels[x][y][z] = rng.randint(*values)
    return voxels


def blob_volume(rng):
    """Empty space with a few bright boxes, so that every level can be skipped."""
    voxels = model.empty_volume()
    for _ in range(6):
        low = [rng.randint(0, 28) for _ in range(3)]
        size = rng.randint(1, 4)
        value = rng.randint(1, 255)
        for x in range(low[0], min(low[0] + size, 32)):
            for y in range(low[1], min(low[1] + size, 32)):
                for z in range(low[2], min(low[2] + size, 32)):
                    voxels[x][y][z] = value
    return voxels


def random_config(rng):
    steps = [rng.choice((0, rng.randint(-2048, 2047))) for _ in range(3)]
    steps[rng.randrange(3)] = rng.choice((-1, 1)) * rng.randint(256, 2047)
    return Config.from_steps(steps)


def random_setup(rng):
    position = tuple(rng.randint(-300, 8100) for _ in range(3))
    return model.pack_ray(position, rng.choice((0, 0, 60, 150, 255)), rng.randrange(1 << 14))


def apron_errors(chunk):
    """Nodes whose maximum differs from a direct scan of the voxels they cover."""
    errors = []
    for level, size in model.NODE_SIZE.items():
        count = 32 // size
        for a in range(count):
            for b in range(count):
                for c in range(count):
                    ranges = [range(size * i, min(size * i + size, 31) + 1) for i in (a, b, c)]
                    expected = max(chunk.voxels[x][y][z]
                                   for x in ranges[0] for y in ranges[1] for z in ranges[2])
                    if chunk.maxima[level][a][b][c] != expected:
                        errors.append((level, a, b, c))
    return errors


def box_volume(rng):
    """Flat boxes in empty space, where a sample can equal a node's maximum."""
    voxels = model.empty_volume()
    for _ in range(10):
        low = [rng.randint(0, 27) for _ in range(3)]
        size = [rng.randint(2, 8) for _ in range(3)]
        value = rng.choice((90, 180))
        for x in range(low[0], min(low[0] + size[0], 32)):
            for y in range(low[1], min(low[1] + size[1], 32)):
                for z in range(low[2], min(low[2] + size[2], 32)):
                    voxels[x][y][z] = value
    return voxels


def timings(chunk, config, setup, limit):
    """(samples, skips, result) of every lag sequence, or None past `limit` slots.

    At each slot the node test reads the incoming max and every sample but
    those of the last 0, 1 or 2 slots, each choice followed on its own.
    """
    port_position, incoming, tag = model.unpack_ray(setup)
    start = [value << model.PORT_SHIFT for value in port_position]
    count = model.exit_count(start, config)
    outcomes = set()

    def follow(position, remaining, values, samples, skips):
        if remaining == 0:
            end = [value >> model.PORT_SHIFT for value in position]
            outcomes.add((samples, skips, model.pack_ray(end, max([incoming] + values), tag)))
            return True
        if len(values) >= limit:
            return False
        for lag in range(3):
            seen = max([incoming] + values[:max(0, len(values) - lag)])
            base = [value >> model.FRACTION_BITS for value in position]
            level, skipped = chunk.node_test(base, seen)
            if skipped:
                steps = max(1, min(model.node_steps(position, config, model.NODE_SIZE[level]),
                                   remaining))
                value = 0
            else:
                steps, value = 1, chunk.sample(position)
            moved = [p + steps * s for p, s in zip(position, config.steps)]
            if not follow(moved, remaining - steps, values + [value],
                          samples + (not skipped), skips + skipped):
                return False
        return True

    return outcomes if follow(start, count, [], 0, 0) else None


def mismatches(chunk, config, setups):
    return [setup for setup in setups
            if model.render_ray(chunk, config, setup).result
            != model.march_exact(chunk, config, setup)]


class ExitCount(unittest.TestCase):
    def test_plan_example(self):
        self.assertEqual(model.reciprocal_register(1536), 341)
        config = Config((1536, 0, 0), (341, 0, 0))
        position = [62464, 10000, 10000]
        self.assertEqual(model.first_count(position, config), 1)
        self.assertEqual(model.exit_count(position, config), 1)

    def test_outside(self):
        config = Config.from_real((0.5, 0.5, 0.5))
        for position in ([63488, 0, 0], [-1, 100, 100], [0, 0, 65535]):
            self.assertEqual(model.exit_count(position, config), 0)

    def test_matches_walk(self):
        rng = random.Random(11)
        short = 0
        for _ in range(4000):
            config = random_config(rng)
            position = [rng.randrange(model.DOMAIN) for _ in range(3)]
            exact = model.exit_count_exact(position, config.steps)
            self.assertEqual(model.exit_count(position, config), exact)
            short += model.first_count(position, config) < exact
        self.assertGreater(short, 0, "no case needed the correction by one")

    def test_saturation(self):
        config = Config.from_real((0.1, 0, 0))
        self.assertEqual(model.exit_count([0, 0, 0], config), 255)


class StepUnit(unittest.TestCase):
    def test_review_steps(self):
        config = Config.from_real((-0.5, 0, 0))
        self.assertEqual(model.node_steps([9 * 2048, 0, 0], config, 4), 3)

        chunk = Chunk(model.empty_volume())
        for steps, start in (((0.6, 0, 0), 77), ((-0.5, 0, 0), 9 << 8)):
            config = Config.from_real(steps)
            trace = model.render_ray(chunk, config, model.pack_ray((start, 512, 512), 0, 1))
            self.assertTrue(all(slot.kind == "skip" for slot in trace.slots))
            self.assertTrue(all(slots <= 2 for _, slots in trace.node_runs()))
            self.assertEqual(trace.result, model.march_exact(chunk, config, trace.setup))

    def test_node_slots_bound(self):
        rng = random.Random(12)
        chunk = Chunk(blob_volume(rng))
        for _ in range(40):
            config = random_config(rng)
            for _ in range(20):
                trace = model.render_ray(chunk, config, random_setup(rng))
                self.assertTrue(all(slots <= 2 for _, slots in trace.node_runs()))
                self.assertLessEqual(len(trace.slots), max(trace.count, 1))


class Interpolation(unittest.TestCase):
    def test_lerp_rounds_down(self):
        self.assertEqual(model.lerp(0, 255, 128), 127)
        self.assertEqual(model.lerp(255, 0, 128), 127)
        self.assertEqual(model.lerp(10, 20, 255), 19)
        self.assertEqual(model.lerp(20, 10, 1), 19)

    def test_axis_order(self):
        voxels = model.empty_volume()
        voxels[3][5][7] = 200
        voxels[4][6][8] = 90
        voxels[4][5][7] = 17
        chunk = Chunk(voxels)
        position = [(3 << 11) + (100 << 3), (5 << 11) + (200 << 3) + 5, (7 << 11) + (30 << 3)]

        # x pairs with wx = 100, then y with wy = 200, then z with wz = 30
        x00 = 200 + (17 - 200) * 100 // 256
        x11 = 0 + (90 - 0) * 100 // 256
        y0 = x00 + (0 - x00) * 200 // 256
        y1 = 0 + (x11 - 0) * 200 // 256
        self.assertEqual(chunk.sample(position), y0 + (y1 - y0) * 30 // 256)

    def test_sample_within_corners(self):
        rng = random.Random(13)
        chunk = Chunk(random_volume(rng, 0.7))
        for _ in range(2000):
            position = [rng.randrange(model.DOMAIN) for _ in range(3)]
            x0, y0, z0 = (value >> 11 for value in position)
            corners = [chunk.voxels[x0 + dx][y0 + dy][z0 + dz]
                       for dx in (0, 1) for dy in (0, 1) for dz in (0, 1)]
            self.assertTrue(min(corners) <= chunk.sample(position) <= max(corners))


class VoxelStore(unittest.TestCase):
    def test_beats_round_trip(self):
        rng = random.Random(14)
        voxels = random_volume(rng, 1.0)
        beats = model.volume_to_beats(voxels)
        self.assertEqual(len(beats), 2048)
        self.assertEqual(model.beats_to_volume(beats), voxels)

    def test_beat_lands_where_voxel_lives(self):
        seen = set()
        for beat in range(2048):
            bank, address = model.beat_location(beat)
            for select in range(16):
                voxel = model.beat_voxel(beat, select)
                self.assertEqual(model.voxel_location(*voxel), (bank, address, select))
                seen.add(voxel)
        self.assertEqual(len(seen), 32 ** 3)

    def test_corners_in_different_banks(self):
        for base in ((0, 0, 0), (1, 2, 3), (30, 29, 17)):
            banks = {model.voxel_location(base[0] + dx, base[1] + dy, base[2] + dz)[0]
                     for dx in (0, 1) for dy in (0, 1) for dz in (0, 1)}
            self.assertEqual(len(banks), 8)


class Octree(unittest.TestCase):
    def test_apron(self):
        rng = random.Random(15)
        for density in (0.002, 0.05, 1.0):
            self.assertEqual(apron_errors(Chunk(random_volume(rng, density))), [])

    def test_missing_apron_is_caught(self):
        voxels = model.empty_volume()
        voxels[4][1][1] = 200
        config = Config.from_real((-0.5, 0, 0))
        setup = model.pack_ray((int(3.5 * 256), 256, 256), 0, 5)

        # Bricks and nodes without the voxel layer beyond their high faces
        def no_apron(index, size):
            return size * index, size * index + size - 1

        with mock.patch.object(model, "node_span", no_apron):
            broken = Chunk(voxels)
        self.assertNotEqual(apron_errors(broken), [])
        self.assertEqual(mismatches(broken, config, [setup]), [setup])
        self.assertEqual(mismatches(Chunk(voxels), config, [setup]), [])


class Skipping(unittest.TestCase):
    def test_matches_brute_force(self):
        rng = random.Random(17)
        volumes = [blob_volume(rng), random_volume(rng, 0.01), random_volume(rng, 0.3)]
        for voxels in volumes:
            chunk = Chunk(voxels)
            for _ in range(6):
                config = random_config(rng)
                setups = [random_setup(rng) for _ in range(60)]
                self.assertEqual(mismatches(chunk, config, setups), [])
                for setup in setups[:20]:
                    results = {model.render_ray(chunk, config, setup, lag).result
                               for lag in (0, 1, 4)}
                    self.assertEqual(len(results), 1, "a stale max changed the result")

    def test_outside_ray_returns_unchanged(self):
        chunk = Chunk(model.empty_volume(7))
        config = Config.from_real((0.3, -0.2, 0.1))
        setup = model.pack_ray((-1, 100, 7936), 42, 0x3FFF)
        trace = model.render_ray(chunk, config, setup)
        self.assertEqual(trace.result, setup)
        self.assertEqual(len(trace.slots), 1)

    def test_exit_position_truncated(self):
        chunk = Chunk(model.empty_volume())
        config = Config.from_steps((-2047, 0, 0))
        trace = model.render_ray(chunk, config, model.pack_ray((10, 300, 300), 0, 3))
        position, _, _ = model.unpack_ray(trace.result)
        self.assertEqual(trace.count, 1)
        self.assertEqual(position[0], (80 - 2047) >> 3)


class WorkCounts(unittest.TestCase):
    def test_stale_max_widens_range(self):
        # The sample at x = 1 reaches the volume's maximum, so that the next
        # slot skips the root only if its node test has seen that sample.
        voxels = model.empty_volume()
        voxels[1][5][5] = 200
        chunk = Chunk(voxels)
        config = Config.from_real((0.5, 0, 0))
        setup = model.pack_ray((0, 5 << 8, 5 << 8), 0, 9)
        trace = model.render_ray(chunk, config, setup)
        counts = model.count_range(chunk, config, trace)

        self.assertEqual((trace.samples, trace.skips), (3, 1))
        self.assertGreater(model.render_ray(chunk, config, setup, 1).samples, trace.samples)
        self.assertLess(counts.samples_min, counts.samples_max)
        self.assertFalse(counts.exact)
        self.assertEqual(counts.samples_min, 3)

    def test_steady_max_is_exact(self):
        rng = random.Random(21)
        steady = 0
        for voxels in (blob_volume(rng), box_volume(rng), random_volume(rng, 0.2)):
            chunk = Chunk(voxels)
            for _ in range(6):
                config = random_config(rng)
                for _ in range(25):
                    setup = random_setup(rng)
                    position, _, tag = model.unpack_ray(setup)
                    plain = model.march_exact(chunk, config, model.pack_ray(position, 0, tag))
                    setup = model.pack_ray(position, model.unpack_ray(plain)[1], tag)
                    trace = model.render_ray(chunk, config, setup)
                    counts = model.count_range(chunk, config, trace)
                    self.assertEqual(model.unpack_ray(trace.result)[1], model.unpack_ray(setup)[1])
                    self.assertEqual(counts.words(), [trace.samples, trace.samples,
                                                      trace.skips, trace.skips])
                    steady += trace.skips > 0 and trace.samples > 0
        self.assertGreater(steady, 20)

    def test_range_matches_every_timing(self):
        rng = random.Random(22)
        checked = widened = 0
        for voxels in (box_volume(rng), box_volume(rng), blob_volume(rng)):
            chunk = Chunk(voxels)
            for _ in range(20):
                config = random_config(rng)
                for _ in range(25):
                    position = tuple(rng.randint(-300, 8100) for _ in range(3))
                    setup = model.pack_ray(position, rng.choice((0, 0, 90)), rng.randrange(1 << 14))
                    outcomes = timings(chunk, config, setup, 8)
                    if outcomes is None:
                        continue
                    counts, results = model.count_walk(chunk, config, setup)
                    samples = [outcome[0] for outcome in outcomes]
                    skips = [outcome[1] for outcome in outcomes]
                    self.assertEqual(counts.words(),
                                     [min(samples), max(samples), min(skips), max(skips)])
                    self.assertEqual(results, {outcome[2] for outcome in outcomes})
                    self.assertEqual(len(results), 1)
                    checked += 1
                    widened += not counts.exact
        self.assertGreater(checked, 800)
        self.assertGreater(widened, 20)

    def test_killed_ray_counts_nothing(self):
        chunk = Chunk(model.empty_volume(9))
        config = Config.from_real((0.3, 0.2, -0.1))
        trace = model.render_ray(chunk, config, model.pack_ray((-4, 100, 100), 12, 3))
        counts = model.count_range(chunk, config, trace)
        self.assertEqual(counts.words(), [0, 0, 0, 0])


if __name__ == "__main__":
    unittest.main()
