import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))

import greywacke_model as gm


def random_config(rng):
    config = gm.Config(origin=tuple(rng.randrange(0, 1 << 20 - 1) for _ in range(3)),
                       fine_offset=(100, 120, 140))
    config.boxes[0] = gm.Box((110, 130, 150), (125, 140, 162), True)
    config.boxes[3] = gm.Box((125, 130, 150), (131, 137, 156), True)
    config.boxes[5] = gm.Box((200, 200, 200), (210, 210, 210), False)
    config.check()
    return config


def particle_near(rng, config, low, high):
    position = [((config.origin[a] + rng.randrange(low[a], high[a])) << 12) + rng.randrange(4096)
                for a in range(3)]
    charge = rng.choice([rng.randrange(-(1 << 23), 1 << 23), -(1 << 23), (1 << 23) - 1, 1, -1])
    return gm.particle_word(*position, charge)


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


class Arithmetic(unittest.TestCase):

    def test_axis_weights_sum_to_one(self):
        for fraction in range(1024):
            w = gm.axis_weights(fraction)
            self.assertEqual(sum(w.values()), 65536)
            self.assertTrue(all(0 <= v <= 49152 for v in w.values()))

    def test_weights_follow_tsc(self):
        for fraction in range(0, 1024, 7):
            f = fraction / 1024
            w = gm.axis_weights(fraction)
            self.assertAlmostEqual(w[-1] / 65536, 0.5 * (1 - f) ** 2, delta=1e-4)
            self.assertAlmostEqual(w[1] / 65536, 0.5 * f ** 2, delta=1e-4)

    def test_cell_centre(self):
        w = gm.axis_weights(512)
        self.assertEqual((w[-1], w[0], w[1]), (8192, 49152, 8192))

    def test_deposits_sum_to_charge_and_fit(self):
        rng = random.Random(1)
        charges = [-(1 << 23), (1 << 23) - 1, 0, 1, -1]
        for n in range(3000):
            fraction = tuple(rng.choice([0, 1, 511, 512, 1023, rng.randrange(1024)]) for _ in range(3))
            charge = charges[n] if n < len(charges) else rng.randrange(-(1 << 23), 1 << 23)
            d = gm.deposits(fraction, charge)
            self.assertEqual(len(d), 27)
            self.assertEqual(sum(d.values()), charge)
            for offset, value in d.items():
                if offset != (0, 0, 0):
                    self.assertTrue(-(1 << 23) <= value < (1 << 23))

    def test_weight_products_fit(self):
        largest = max((gm.axis_weights(a)[i] * gm.axis_weights(b)[j] + (1 << 15)) >> 16
                      for a in (0, 512, 1023) for b in (0, 512, 1023)
                      for i in (-1, 0, 1) for j in (-1, 0, 1))
        self.assertEqual(largest, 36864)


class Levels(unittest.TestCase):

    def test_place_coarse_fine_and_drop(self):
        config = random_config(random.Random(2))
        o = config.origin
        coarse = gm.place(config, gm.particle_word((o[0] + 5) << 12 | 0x804, o[1] << 12, (o[2] + 510) << 12, 7))
        self.assertEqual((coarse.level, coarse.cell, coarse.fraction), (0, (5, 0, 510), (0x201, 0, 0)))

        fine = gm.place(config, gm.particle_word((o[0] + 111) << 12 | 0x802, (o[1] + 130) << 12,
                                                 (o[2] + 150) << 12 | 0x7FF, 7))
        self.assertEqual((fine.level, fine.patch, fine.cell, fine.fraction), (1, 0, (23, 20, 20), (1, 0, 0x3FF)))

        for position in (((o[0] + 511) << 12, o[1] << 12, o[2] << 12),
                         ((o[0] - 1) << 12, o[1] << 12, o[2] << 12)):
            self.assertIsNone(gm.place(config, gm.particle_word(*position, 7)))

    def test_lowest_patch_wins(self):
        config = gm.Config(fine_offset=(0, 0, 0))
        config.boxes[2] = gm.Box((0, 0, 0), (4, 4, 4), True)
        config.boxes[6] = gm.Box((0, 0, 0), (4, 4, 4), True)
        self.assertEqual(gm.place(config, gm.particle_word(1 << 12, 1 << 12, 1 << 12, 1)).patch, 2)

    def test_shell_multiplicity(self):
        config = gm.Config(fine_offset=(10, 10, 10))
        box = gm.Box((12, 12, 12), (15, 16, 17), True)
        self.assertEqual(len(gm.shell_children(config, box, (11, 11, 11))), 1)
        self.assertEqual(len(gm.shell_children(config, box, (11, 11, 13))), 2)
        self.assertEqual(len(gm.shell_children(config, box, (11, 13, 13))), 4)
        self.assertEqual(len(gm.shell_children(config, box, (15, 16, 17))), 1)
        self.assertEqual(len(gm.shell_children(config, box, (13, 13, 13))), 0)
        self.assertEqual(len(gm.shell_children(config, box, (12, 12, 12))), 0)
        self.assertEqual(len(gm.shell_children(config, box, (10, 13, 13))), 0)
        self.assertEqual(gm.shell_children(config, box, (11, 12, 12)),
                         [(3, 4, 4), (3, 4, 5), (3, 5, 4), (3, 5, 5)])


class Conservation(unittest.TestCase):

    def stream(self, seed, count=600):
        rng = random.Random(seed)
        config = random_config(rng)
        words = [particle_near(rng, config, (105, 125, 145), (135, 145, 167)) for _ in range(count)]
        words += [particle_near(rng, config, (0, 0, 0), (511, 511, 511)) for _ in range(count // 10)]
        return config, words

    def test_coarse_level_holds_all_charge(self):
        for seed in range(4):
            config, words = self.stream(seed)
            result = gm.frame_result(config, words)
            coarse = sum(v for k, v in result.cells.items() if k[0] == 0)
            self.assertEqual(gm.wrap32(coarse), gm.wrap32(result.charge))

    def test_fine_level_holds_own_charge_without_coarse_particles(self):
        rng = random.Random(9)
        config = random_config(rng)
        words = [particle_near(rng, config, (110, 130, 150), (125, 140, 162)) for _ in range(400)]
        result = gm.frame_result(config, words)
        fine = sum(v for k, v in result.cells.items() if k[:2] == (1, 0))
        self.assertEqual(gm.wrap32(fine), gm.wrap32(result.charge))
        self.assertFalse([k for k in result.cells if k[:2] == (1, 3)])

    def test_mirror_copies_face_edge_corner(self):
        config = gm.Config(fine_offset=(10, 10, 10))
        config.boxes[1] = gm.Box((12, 12, 12), (15, 16, 17), True)
        word = gm.particle_word(11 << 12 | 0x800, 13 << 12 | 0x800, 14 << 12 | 0x800, 1000)
        result = gm.frame_result(config, [word])
        d = gm.deposits((512, 512, 512), 1000)
        mirrored = sum(signed32(v) for k, v in result.cells.items() if k[0] == 1)
        expected = sum(value * len(gm.shell_children(config, config.boxes[1], (11 + i, 13 + j, 14 + k)))
                       for (i, j, k), value in d.items())
        self.assertEqual(mirrored, expected)

    def test_order_free(self):
        config, words = self.stream(5)
        first = gm.frame_result(config, words).cells
        random.Random(6).shuffle(words)
        self.assertEqual(gm.frame_result(config, words).cells, first)

    def test_marker_ends_frame(self):
        config, words = self.stream(7, 50)
        result = gm.frame_result(config, words + [gm.marker_word(123)] + words)
        self.assertEqual(result.cells, gm.frame_result(config, words).cells)

    def test_registers_round_trip(self):
        config = random_config(random.Random(8))
        again = gm.Config.from_registers(config.registers())
        self.assertEqual(again, config)
        self.assertEqual(len(config.registers()), len(gm.CONFIG_ADDRESSES))


if __name__ == "__main__":
    unittest.main()
