import cmath
import contextlib
import math
import os
import random
import sys
import tempfile
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import ulc_model as m  # noqa: E402


def recursive_ifft(values, size):
    # decimation in time written as a recursion, with the same rounding as
    # the pipeline, to cross-check the stage and twiddle indexing
    if size == 1:
        return list(values)
    even = recursive_ifft(values[0::2], size // 2)
    odd = recursive_ifft(values[1::2], size // 2)
    stage = size.bit_length() - 1
    shift = 1 if stage <= 5 else 0
    out = [None] * size
    for j in range(size // 2):
        wi = m.TWIDDLE_COS[j * 256 // size]
        wq = m.TWIDDLE_SIN[j * 256 // size]
        bi, bq = odd[j]
        ti = (bi * wi - bq * wq) >> 14
        tq = (bi * wq + bq * wi) >> 14
        ai, aq = even[j]
        out[j] = (m.wrap16((ai + ti) >> shift), m.wrap16((aq + tq) >> shift))
        out[j + size // 2] = (m.wrap16((ai - ti) >> shift), m.wrap16((aq - tq) >> shift))
    return out


def unwrapped_ifft(frame):
    xi = [value[0] for value in frame]
    xq = [value[1] for value in frame]
    for stage in range(1, 9):
        span = 1 << (stage - 1)
        shift = 1 if stage <= 5 else 0
        for base in range(0, 256, 2 * span):
            for j in range(span):
                wi = m.TWIDDLE_COS[j * 128 // span]
                wq = m.TWIDDLE_SIN[j * 128 // span]
                top, bottom = base + j, base + j + span
                ti = (xi[bottom] * wi - xq[bottom] * wq) >> 14
                tq = (xi[bottom] * wq + xq[bottom] * wi) >> 14
                ai, aq = xi[top], xq[top]
                xi[top], xq[top] = (ai + ti) >> shift, (aq + tq) >> shift
                xi[bottom], xq[bottom] = (ai - ti) >> shift, (aq - tq) >> shift
    return list(zip(xi, xq))


def float_idft(prods):
    natural = [0j] * 256
    for n, (i, q) in enumerate(prods):
        natural[(n - 11) % 256] = complex(i, q)
    return [sum(natural[k] * cmath.exp(2j * cmath.pi * k * t / 256) for k in range(256)) / 32 for t in range(256)]


def random_bins(rng, count=m.PRACH_LENGTH, level=2047):
    return [(rng.randint(-level - 1, level), rng.randint(-level - 1, level)) for _ in range(count)]


class Tables(unittest.TestCase):
    def test_known_entries(self):
        self.assertEqual((m.ZC_COS[0], m.ZC_SIN[0]), (2047, 0))
        self.assertEqual((m.TWIDDLE_COS[0], m.TWIDDLE_SIN[0]), (16384, 0))
        self.assertEqual((m.TWIDDLE_COS[64], m.TWIDDLE_SIN[64]), (0, 16384))
        self.assertEqual((m.TWIDDLE_COS[32], m.TWIDDLE_SIN[32]), (11585, 11585))

    def test_no_entry_near_a_rounding_edge(self):
        # the tables must not depend on the last bit of the host's cos and sin
        for scale, size, table in ((2047, 139, m.ZC_COS), (2047, 139, m.ZC_SIN),
                                   (16384, 256, m.TWIDDLE_COS), (16384, 256, m.TWIDDLE_SIN)):
            function = math.cos if table in (m.ZC_COS, m.TWIDDLE_COS) else math.sin
            for index in range(size):
                exact = scale * function(2 * math.pi * index / size)
                if abs(exact - round(exact)) > 1e-6:
                    self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6)

    def test_bit_reversal(self):
        self.assertEqual([m.bitrev8(i) for i in (0, 1, 2, 3, 128, 255)], [0, 128, 64, 192, 1, 255])


class Transform(unittest.TestCase):
    def test_pipeline_matches_recursion_exactly(self):
        rng = random.Random(3)
        for root in (1, 25, 138):
            prods = m.products(random_bins(rng), root)
            natural = [(0, 0)] * 256
            for n, value in enumerate(prods):
                natural[(n - 11) % 256] = value
            self.assertEqual(m.ifft_sdf(m.frame_input(prods)), recursive_ifft(natural, 256))

    def test_pipeline_against_floating_point(self):
        # floor rounding in eight stages leaves an error of a few units, with
        # a bias near t = 0 and t = 1, on outputs of about a thousand
        rng = random.Random(4)
        for _ in range(6):
            prods = m.products(random_bins(rng), rng.randint(1, 138))
            output = m.ifft_sdf(m.frame_input(prods))
            reference = float_idft(prods)
            errors = [abs(complex(*output[t]) - reference[t]) for t in range(256)]
            self.assertLess(max(errors), 32)
            self.assertLess(math.sqrt(sum(e * e for e in errors) / 256), 8)

    def test_full_scale_never_wraps(self):
        # full-scale preambles and random full-scale bins give the same
        # output with and without the 16-bit wrap
        rng = random.Random(8)
        inputs = [(random_bins(rng), 70) for _ in range(3)]
        for root, delay in ((1, 0), (70, 100), (138, 250)):
            bins = cases.preamble_bins((2047, 0) if root != 70 else (1447, 1447), root, delay)
            inputs.append(([(m.saturate(i, 12), m.saturate(q, 12)) for i, q in bins], root))
        largest = 0
        for bins, root in inputs:
            frame = m.frame_input(m.products(bins, root))
            output = m.ifft_sdf(frame)
            self.assertEqual(output, unwrapped_ifft(frame))
            largest = max(largest, max(abs(part) for value in output for part in value))
        self.assertGreater(largest, 8500)
        self.assertLessEqual(largest, 23168)

    def test_products_rounding(self):
        self.assertEqual(m.products([(1, 0)], 1), [(0, 0)])
        self.assertEqual(m.products([(-1, 0)], 1), [(-1, 0)])
        self.assertEqual(m.products([(2047, 0)], 1), [(2046, 0)])


class Detection(unittest.TestCase):
    def test_preamble_found_at_its_delay(self):
        settings = replace(m.DEFAULT_SETTINGS, roots=(25, 34, 3, 138, 60, 77, 99, 113), threshold=0x0700)
        rng = random.Random(5)
        for root_index, delay in ((0, 5), (3, 77), (7, 200), (5, 250)):
            signal = cases.Prach([cases.Preamble(root_index, delay, 400, 17, 300, 90)], 20)
            bins0, bins1 = cases.build_prach(signal, settings, rng)
            result = m.correlate(bins0, bins1, settings)
            found = [(index, record.offset) for index, record in enumerate(result.records) if record.detect]
            window, offset = divmod(delay, 32)
            self.assertEqual(found, [(8 * root_index + window, offset), (64 + 8 * root_index + window, offset)])
            self.assertEqual(result.detect, (True, True))

    def test_shorter_windows(self):
        settings = replace(m.DEFAULT_SETTINGS, window=15, threshold=0x0700)
        signal = cases.Prach([cases.Preamble(2, 3 * 16 + 7, 400, 0)], 10)
        bins0, bins1 = cases.build_prach(signal, settings, random.Random(6))
        result = m.correlate(bins0, bins1, settings)
        self.assertEqual([i for i, r in enumerate(result.records) if r.detect], [8 * 2 + 3, 64 + 8 * 2 + 3])
        self.assertEqual(result.records[8 * 2 + 3].offset, 7)

    def test_peak_equal_to_the_threshold_is_detected(self):
        output = [(0, 0)] * 256
        output[40] = (3, 4)
        records = m.window_records(output, 32, 26)
        self.assertFalse(records[1].detect)
        records = m.window_records(output, 32, 25)
        self.assertTrue(records[1].detect)
        self.assertEqual((records[1].offset, records[1].peak, records[1].power), (8, 25, 0))
        records = m.window_records(output, 32, 24)
        self.assertTrue(records[1].detect)

    def test_peak_power_of_zero_is_never_detected(self):
        output = [(0, 0)] * 256
        output[40] = (1, 0)
        records = m.window_records(output, 32, 0)
        self.assertEqual([(r.peak, r.detect) for r in records[:3]], [(0, False), (1, True), (0, False)])
        records = m.window_records(output, 32, 1)
        self.assertEqual([(r.peak, r.detect) for r in records[:3]], [(0, False), (1, True), (0, False)])
        records = m.window_records(output, 32, 2)
        self.assertFalse(any(r.detect for r in records))

    def test_zero_block_detects_no_window(self):
        result = m.correlate([(0, 0)] * m.PRACH_LENGTH, [(0, 0)] * m.PRACH_LENGTH, m.DEFAULT_SETTINGS, 1)
        self.assertEqual(result.thresholds, (0, 0))
        self.assertEqual(sum(1 for r in result.records if r is not None and r.detect), 0)
        self.assertEqual(result.detect, (False, False))

    def test_first_peak_wins_ties(self):
        output = [(0, 0)] * 256
        output[3] = (0, 5)
        output[9] = (5, 0)
        record = m.window_records(output, 32, 0)[0]
        self.assertEqual((record.offset, record.value), (3, (0, 5)))

    def test_noise_alone_is_not_detected(self):
        rng = random.Random(7)
        bins = random_bins(rng, level=300)
        result = m.correlate(bins, bins, m.DEFAULT_SETTINGS)
        self.assertFalse(any(r.detect for r in result.records))

    def test_report_word(self):
        record = m.Record(True, 21, 0x2ABCDEF, 0, (0, 0))
        word = m.report_word(3, 0x2A, 64 + 8 * 5 + 6, record)
        self.assertEqual(word >> 46, 3)
        self.assertEqual((word >> 40) & 0x3F, 0x2A)
        self.assertEqual((word >> 39) & 1, 1)
        self.assertEqual((word >> 36) & 7, 5)
        self.assertEqual((word >> 33) & 7, 6)
        self.assertEqual((word >> 28) & 0x1F, 21)
        self.assertEqual((word >> 2) & 0x3FFFFFF, 0x2ABCDEF)
        self.assertEqual(word & 3, 0)


class Weights(unittest.TestCase):
    def test_hand_case(self):
        # m = isqrt(25) = 5, R = 2147418112 // 5 = 429483622
        result = m.weights([((3, 4), (0, 0)), None, None, None])
        self.assertEqual(result[0], ((19660, -26214), (0, 0)))
        self.assertEqual(result[1:], [((0, 0), (0, 0))] * 3)

    def test_largest_just_below_one(self):
        result = m.weights([((23168, 0), (100, -50)), ((0, 0), (0, 0)), None, None])
        wi, wq = result[0][0]
        self.assertEqual(wq, 0)
        self.assertEqual(wi, (23168 * (2147418112 // 23168)) >> 16)
        self.assertTrue(32760 <= wi <= 32767)
        self.assertEqual(result[0][1], ((100 * (2147418112 // 23168)) >> 16, (50 * (2147418112 // 23168)) >> 16))

    def test_nothing_kept(self):
        self.assertEqual(m.weights([None] * 4), [((0, 0), (0, 0))] * 4)
        self.assertEqual(m.weights([((0, 0), (0, 0))] + [None] * 3), [((0, 0), (0, 0))] * 4)

    def test_opposite_phases_add(self):
        h = (1210, 1108)
        result = m.weights([(h, h), ((-h[0], -h[1]), (-h[0], -h[1])), None, None])
        bins = [(300, -200), (-300, 200), (0, 0), (0, 0)]
        single = m.combine(bins[:1] + [(0, 0)] * 3, [w[0] for w in result])
        both = m.combine(bins, [w[0] for w in result])
        self.assertNotEqual(both, (0, 0))
        self.assertTrue(abs(both[0] - 2 * single[0]) <= 1 and abs(both[1] - 2 * single[1]) <= 1)

    def test_combine_rounding_and_saturation(self):
        unit = [(1 << 15, 0), (0, 0), (0, 0), (0, 0)]
        self.assertEqual(m.combine([(1, 0)] + [(0, 0)] * 3, unit), (1, 0))
        half = [(1 << 14, 0)] + [(0, 0)] * 3
        self.assertEqual(m.combine([(1, 0)] + [(0, 0)] * 3, half), (1, 0))
        self.assertEqual(m.combine([(-1, 0)] + [(0, 0)] * 3, half), (0, 0))
        below = [((1 << 14) - 1, 0)] + [(0, 0)] * 3
        self.assertEqual(m.combine([(1, 0)] + [(0, 0)] * 3, below), (0, 0))
        self.assertEqual(m.combine([(-1, 0)] + [(0, 0)] * 3, below), (0, 0))
        self.assertEqual(m.combine([(0, 1)] + [(0, 0)] * 3, half), (0, 1))
        self.assertEqual(m.combine([(0, -1)] + [(0, 0)] * 3, half), (0, 0))
        rotate = [(0, 1 << 15)] + [(0, 0)] * 3
        self.assertEqual(m.combine([(1, 0)] + [(0, 0)] * 3, rotate), (0, 1))
        self.assertEqual(m.combine([(0, 1)] + [(0, 0)] * 3, rotate), (-1, 0))
        big = [(32767, 0)] * 4
        self.assertEqual(m.combine([(2047, -2048)] * 4, big), (2047, -2048))

    def test_summaries(self):
        bins = [(-5, 7)] + [(100, 0)] * 99
        summary = m.srs_summary(0x21, bins, bins)
        self.assertEqual(summary.channels, ((-5, 7), (-5, 7)))
        self.assertEqual(summary.levels, ((25 + 49 + 99 * 10000) >> 15,) * 2)
        self.assertTrue(m.kept(summary, 30))
        self.assertFalse(m.kept(summary, 31))

    def test_prach_summary_has_no_level(self):
        strong = m.Record(True, 4, 0x3FFFFFF, 1 << 40, (1200, -900))
        weak = m.Record(False, 9, 12, 400, (3, 2))
        correlation = m.Correlation([], (True, False), (strong, weak), (0, 0), (0, 0))
        summary = m.prach_summary(0x05, correlation)
        self.assertEqual(summary.levels, (0, 0))
        self.assertEqual(summary.detect, 0b01)
        self.assertEqual(summary.channels, ((1200, -900), (3, 2)))
        self.assertTrue(m.kept(summary, 0xFFFF))
        self.assertFalse(m.kept(replace(summary, detect=0), 0))


class Registers(unittest.TestCase):
    def test_refused_values(self):
        self.assertTrue(m.register_refuses(m.ROOTS_LO, 0x01020300))
        self.assertTrue(m.register_refuses(m.ROOTS_HI, 0x8B010101))
        self.assertFalse(m.register_refuses(m.ROOTS_HI, 0x8A010101))
        self.assertTrue(m.register_refuses(m.SRS_LENGTH, 0))
        self.assertTrue(m.register_refuses(m.SRS_LENGTH, 171))
        self.assertFalse(m.register_refuses(m.SRS_LENGTH, 170))

    def test_settings_round_trip(self):
        settings = m.Settings((1, 2, 3, 4, 5, 6, 7, 138), 7, 0x1234, 37, 0x55)
        self.assertEqual(m.Settings.from_registers(settings.registers()), settings)
        self.assertEqual(m.DEFAULT_SETTINGS.registers(), {a: r for a, (r, _) in m.CONFIG_REGISTERS.items()})


class Runs(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.outcomes = {}
        for name in ("spacing", "late_remote", "slots", "reports"):
            case = cases.build(name)
            cls.outcomes[name] = (case, m.simulate(case.stimulus))

    def test_counters(self):
        counters = {name: outcome.counters for name, (_, outcome) in self.outcomes.items()}
        self.assertEqual(counters["spacing"]["drop_occasions"], 5)
        self.assertEqual(counters["late_remote"]["late_blocks"], 4)
        self.assertEqual([counters["slots"][f"drop_blocks{r}"] for r in range(4)], [2, 3, 2, 2])
        self.assertEqual([counters["reports"][f"drop_reports{r}"] for r in range(4)], [2, 2, 2, 2])

    def test_latency_and_order(self):
        for name, (_, outcome) in self.outcomes.items():
            accepted = [o for o in outcome.occasions if o.state == "accepted"]
            references = [o.reference for o in accepted]
            self.assertEqual(references, sorted(references), name)
            for previous, current in zip(references, references[1:]):
                self.assertGreaterEqual(current - previous, m.OCCASION_SPACING, name)

    def test_late_remote_rejoins(self):
        _, outcome = self.outcomes["late_remote"]
        ports = [sorted(b.port for b in o.blocks) for o in outcome.occasions]
        self.assertEqual(ports, [[0, 1, 2, 3], [0, 2], [0, 1, 2], [0, 1, 2], [0, 1, 2, 3], [0, 1, 2, 3]])

    def test_one_bin_block_holds_slot_two(self):
        _, outcome = self.outcomes["slots"]
        for port in range(4):
            blocks = [b for b in outcome.blocks if b.port == port]
            single = next(b for b in blocks if b.tag == 0x20 | 10)
            following = blocks[blocks.index(single) + 1]
            self.assertEqual((single.length, single.slot, single.accepted), (1, 2, True))
            self.assertEqual((following.slot, following.reasons), (None, ("spacing", "slot")))

    def test_rendering_is_repeatable(self):
        first = cases.render(cases.build("spacing"))[0]
        second = cases.render(cases.build("spacing"))[0]
        self.assertEqual(first, second)


def small_run(resets, syncs, apb_resets=((0, 8),)):
    stimulus = m.Stimulus(resets=list(resets), apb_resets=list(apb_resets), syncs=list(syncs), end=20000)
    simulation = m.Simulation(stimulus, m.NOMINAL, 1)
    simulation.run()
    return simulation


class Resets(unittest.TestCase):
    def test_sync_during_reset_does_not_count(self):
        simulation = small_run([(0, 16), (4000, 100)], [20, 4040])
        self.assertTrue(any("no div_sync" in hazard for hazard in simulation.hazards))
        simulation = small_run([(0, 16), (4000, 100)], [20, 4040, 4104])
        self.assertEqual(simulation.hazards, [])
        self.assertEqual(simulation.windows[1][2], 4104 + 4 + m.NOMINAL.port_open)

    def test_sync_at_the_release_is_undefined(self):
        simulation = small_run([(0, 16), (4000, 100)], [20, 4096])
        self.assertTrue(any("meets the rst_n release" in hazard for hazard in simulation.hazards))

    def test_presetn_over_the_release_delays_the_reload(self):
        simulation = small_run([(0, 16), (4040, 30)], [20, 4080], apb_resets=((0, 8), (4000, 100)))
        released = simulation.apb_reset_spans()[1][1]
        self.assertGreater(released, 4071 + 100)
        # the port opens on a clk_half edge
        self.assertIn(simulation.windows[1][2] - (released + 2 + m.NOMINAL.port_open), (0, 1))

    def test_presetn_meeting_the_reload_is_undefined(self):
        simulation = small_run([(0, 16), (4000, 30)], [20, 4036], apb_resets=((0, 8), (4040, 20)))
        self.assertTrue(any("meets the reload" in hazard for hazard in simulation.hazards))

    def test_reload_takes_defaults_after_presetn(self):
        case = cases.build("presetn_mid")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        for block in outcome.blocks:
            after = block.first > case.stimulus.resets[1][0]
            self.assertEqual(block.settings == m.DEFAULT_SETTINGS, after, block.tag)

    def test_reload_takes_a_commit_written_after_presetn(self):
        case = cases.build("presetn_mid")
        settings = replace(m.DEFAULT_SETTINGS, threshold=0x0900)
        cycle = case.stimulus.resets[1][0] - 1500
        for address, value in settings.registers().items():
            case.stimulus.apb.append(m.ApbAccess(cycle, True, address, value))
        case.stimulus.apb.append(m.ApbAccess(cycle, True, m.COMMIT, 30))
        case.stimulus.apb.sort(key=lambda access: access.cycle)
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        later = [b for b in outcome.blocks if case.stimulus.resets[1][0] < b.first < case.stimulus.apb_resets[2][0]]
        self.assertTrue(later)
        self.assertTrue(all(b.settings == settings for b in later))

    def test_status_during_reset(self):
        case = cases.build("rst_n_mid")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        index = next(i for i, a in enumerate(case.stimulus.apb) if a.address == m.STATUS)
        self.assertEqual(outcome.apb[index], ("E0", 2))
        case.stimulus.apb[index].mask = 0x7
        self.assertTrue(any("pending bit" in hazard for hazard in m.simulate(case.stimulus, m.NOMINAL, 1).hazards))

    def test_reports_waiting_at_the_reset_are_lost(self):
        case = cases.build("rst_n_mid")
        base, _ = cases.predict(case.stimulus)
        self.assertEqual([r for r in base.reports if r.block.tag == 3], [])
        unreset = replace(case.stimulus, resets=case.stimulus.resets[:1])
        self.assertTrue([r for r in m.simulate(unreset, m.NOMINAL, 1).reports if r.block.tag == 3])
        # with rpt_ready high the reset meets reports on their way out
        case.stimulus.ready = [(cycle, level) for cycle, level in case.stimulus.ready if level]
        with self.assertRaises(RuntimeError):
            cases.predict(case.stimulus)

    def test_refused_at_once_in_reset(self):
        case = cases.build("rst_n_mid")
        outcome = m.simulate(case.stimulus, m.SLOW, 1)
        reset = case.stimulus.resets[1][0]
        inside = [r for a, r in zip(case.stimulus.apb, outcome.apb) if reset < a.cycle < reset + 40]
        self.assertEqual(inside, [("E0", 2), ("E1", None), ("E1", None)])


class Idle(unittest.TestCase):
    def test_idle_data_leave_the_expectations(self):
        stimulus = cases.build("commits").stimulus
        self.assertEqual(len(stimulus.idle), 1)
        quiet = replace(stimulus, idle=[])
        self.assertEqual(cases.expectation_lines(*cases.predict(stimulus)),
                         cases.expectation_lines(*cases.predict(quiet)))

    def test_idle_line(self):
        stimulus, _ = cases.parse_case(cases.HEADER + "\n0 IDLE 1085\n100 END\n")
        self.assertEqual(stimulus.idle, [(0, 1085)])
        self.assertEqual(cases.stimulus_lines(stimulus, [])[0], "0 IDLE 1085")
        with self.assertRaises(ValueError):
            cases.parse_case(cases.HEADER + "\n0 IDLE seed\n100 END\n")


class Weights4096(unittest.TestCase):
    def test_largest_estimate_is_one_bit(self):
        case = cases.build("weights")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        occasion = next(o for o in outcome.occasions if o.tag == 7)
        kept = [b for b in occasion.blocks if m.kept(b.summary, occasion.srs_keep)]
        largest = max(hi * hi + hq * hq for b in kept for hi, hq in b.summary.channels)
        self.assertEqual(math.isqrt(largest), 4096)


class ThresholdEqual(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "threshold_equal.txt")
        with open(path) as handle:
            cls.stimulus = cases.parse_case(handle.read())[0]

    def differences(self, outcome):
        found = {}
        for block in outcome.occasions[0].blocks:
            correlation = block.correlation
            for antenna in (0, 1):
                records = correlation.records[64 * antenna:64 * antenna + 32]
                near = sorted(r.peak - correlation.thresholds[antenna] for r in records
                              if abs(r.peak - correlation.thresholds[antenna]) <= 1)
                found[(block.port, antenna)] = (tuple(near), block.summary.detect)
        return found

    def test_peaks_around_the_threshold(self):
        found = self.differences(m.simulate(self.stimulus, m.NOMINAL, 1))
        self.assertEqual(found, {(0, 0): ((-1, 0, 1), 3), (0, 1): ((-1, 0, 1), 3),
                                 (1, 0): ((0,), 1), (1, 1): ((-1,), 1),
                                 (2, 0): ((-1,), 2), (2, 1): ((0,), 2),
                                 (3, 0): ((-1,), 0), (3, 1): ((-1,), 0)})

    def test_strict_compare_changes_every_level(self):
        inclusive = m.simulate(self.stimulus, m.NOMINAL, 1)
        original = m.window_records

        def strict(output, window_length, threshold):
            return [replace(r, detect=r.peak > threshold) for r in original(output, window_length, threshold)]

        m.window_records = strict
        m._BLOCK_CACHE.clear()
        try:
            greater = m.simulate(self.stimulus, m.NOMINAL, 1)
        finally:
            m.window_records = original
            m._BLOCK_CACHE.clear()
        self.assertEqual(len(inclusive.reports), 6)
        self.assertEqual(len(greater.reports), 2)
        kept = [sorted(b.port for b in o.occasions[0].blocks if m.kept(b.summary, 0x100)) for o in (inclusive, greater)]
        self.assertEqual(kept, [[0, 1, 2], [0]])
        self.assertNotEqual(inclusive.occasions[0].east, greater.occasions[0].east)


def simulate_with_rule(stimulus, rule):
    original = m.window_records

    def replaced(output, window_length, threshold):
        return [replace(r, detect=rule(r.peak, threshold)) for r in original(output, window_length, threshold)]

    m.window_records = replaced
    m._BLOCK_CACHE.clear()
    try:
        return m.simulate(stimulus, m.NOMINAL, 1)
    finally:
        m.window_records = original
        m._BLOCK_CACHE.clear()


class ThresholdZero(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "threshold_zero.txt")
        with open(path) as handle:
            stimulus = cases.parse_case(handle.read())[0]
        m._BLOCK_CACHE.clear()
        cls.current = m.simulate(stimulus, m.NOMINAL, 1)
        cls.at_least = simulate_with_rule(stimulus, lambda peak, threshold: peak >= threshold)
        cls.greater = simulate_with_rule(stimulus, lambda peak, threshold: peak > threshold)

    @staticmethod
    def blocks(outcome):
        return {block.port: block for block in outcome.occasions[0].blocks}

    @staticmethod
    def kept(outcome):
        occasion = outcome.occasions[0]
        return sorted(b.port for b in occasion.blocks if m.kept(b.summary, occasion.srs_keep))

    @staticmethod
    def reports(outcome):
        return [sum(1 for r in outcome.reports if r.remote == remote) for remote in range(4)]

    def test_blocks_of_the_case(self):
        blocks = self.blocks(self.current)
        for antenna in (0, 1):
            correlation = blocks[0].correlation
            records = correlation.records[64 * antenna:64 * antenna + 32]
            near = sorted(r.peak - correlation.thresholds[antenna] for r in records
                          if abs(r.peak - correlation.thresholds[antenna]) <= 1)
            self.assertEqual(near, [-1, 0, 1])
            self.assertGreaterEqual(correlation.thresholds[antenna], 1)
        muted = {1: 0, 2: 1}
        for port, antenna in muted.items():
            correlation = blocks[port].correlation
            self.assertEqual(correlation.energies[antenna], 0)
            self.assertGreater(correlation.energies[1 - antenna], 0)
        idle = blocks[2].correlation
        self.assertGreaterEqual(idle.thresholds[0], 1)
        self.assertTrue(all(r.peak < idle.thresholds[0] for r in idle.records[:32]))
        self.assertNotEqual(blocks[2].summary.channels[0], (0, 0))
        faint = blocks[3].correlation
        for antenna in (0, 1):
            peaks = [r.peak for r in faint.records[64 * antenna:64 * antenna + 32]]
            self.assertGreater(faint.energies[antenna], 0)
            self.assertEqual(faint.thresholds[antenna], 0)
            self.assertIn(0, peaks)
            self.assertTrue(any(peaks))

    def test_detection_of_each_level(self):
        detect = {port: block.summary.detect for port, block in self.blocks(self.current).items()}
        self.assertEqual(detect, {0: 3, 1: 2, 2: 0, 3: 3})
        faint = self.blocks(self.current)[3].correlation
        windows = sum(1 for r in faint.records if r is not None and r.peak > 0)
        self.assertEqual(self.reports(self.current), [4, 1, 0, windows])
        self.assertEqual(self.kept(self.current), [0, 1, 3])
        self.assertEqual(self.current.occasions[0].weights[2], ((0, 0), (0, 0)))

    def test_at_least_rule_keeps_the_idle_remote(self):
        detect = {port: block.summary.detect for port, block in self.blocks(self.at_least).items()}
        self.assertEqual(detect, {0: 3, 1: 3, 2: 2, 3: 3})
        self.assertEqual(self.reports(self.at_least), [4, 33, 32, 64])
        self.assertEqual(self.kept(self.at_least), [0, 1, 2, 3])
        self.assertEqual(self.kept(self.current), [0, 1, 3])
        current, at_least = self.current.occasions[0], self.at_least.occasions[0]
        self.assertNotEqual(at_least.weights[2], ((0, 0), (0, 0)))
        self.assertEqual([at_least.weights[port] for port in (0, 1, 3)], [current.weights[port] for port in (0, 1, 3)])
        self.assertNotEqual(at_least.east, current.east)

    def test_greater_rule_differs_only_at_the_threshold(self):
        self.assertEqual(self.reports(self.greater), [2, 1, 0, self.reports(self.current)[3]])
        self.assertEqual(self.kept(self.greater), self.kept(self.current))
        self.assertEqual(self.greater.occasions[0].east, self.current.occasions[0].east)


def open_ports():
    case = cases.Case("commit_skipped")
    case.stimulus.apb_resets.append((0, 8))
    case.stimulus.resets.append((0, 16))
    case.sync(20)
    case.stimulus.end = 40000
    return case


def commit_length(case, cycle, length, first_tag, keep=None):
    case.write(cycle, m.SRS_LENGTH, length)
    if keep is not None:
        case.write(cycle, m.SRS_KEEP, keep)
    case.write(cycle, m.COMMIT, first_tag)


# blocks of a few bins on port 0, which the top never opens
def framed_outcome(case, numbers, start=3000):
    for index, number in enumerate(numbers):
        first = start + 2200 * index
        for n in range(4):
            case.stimulus.west.append((first + 2 * n, 0, 0x20 | number, 0, 0))
    return m.simulate(case.stimulus, m.NOMINAL, 1)


# the length that port 0 frames each SRS block with
def framed_lengths(case, numbers, start=3000):
    return [b.length for b in framed_outcome(case, numbers, start).blocks if b.port == 0]


class CommitAdoption(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        case = cases.build("commit_skipped")
        cls.skipped = m.simulate(case.stimulus, m.NOMINAL, 1)

    def test_first_block_after_opening_counts_from_sixteen_before(self):
        for number, length in ((10, 60), (12, 60), (25, 60), (26, 170), (9, 170)):
            case = open_ports()
            commit_length(case, 600, 60, 10)
            self.assertEqual(framed_lengths(case, [number])[0], length, number)

    def test_port_that_sits_out_the_named_occasion_adopts_next(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x21, 0, 0))
        commit_length(case, 1200, 60, 2)
        self.assertEqual(framed_lengths(case, [3, 4]), [170, 60, 60])
        blocks = [b for b in self.skipped.blocks if b.port == 3 and b.tag in (0x23, 0x24, 0x25)]
        self.assertEqual([(b.length, b.accepted) for b in blocks], [(60, True)] * 3)
        occasions = [o for o in self.skipped.occasions if o.tag in (0x23, 0x24, 0x25)]
        self.assertEqual([sorted(b.port for b in o.blocks) for o in occasions], [[0, 1, 2, 3]] * 3)

    def test_commit_for_the_previous_occasion_is_adopted_next(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x25, 0, 0))
        commit_length(case, 1200, 60, 5)
        self.assertEqual(framed_lengths(case, [25]), [170, 60])

    def test_blocks_that_do_not_adopt_move_the_count(self):
        case = open_ports()
        commit_length(case, 600, 60, 20)
        # counted from 4, then from 12 and from 19, after which any other number lies past 20
        self.assertEqual(framed_lengths(case, [12, 19, 10]), [170, 170, 60])

    def test_earlier_commit_waits_beside_a_later_one(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 50, 15)
        commit_length(case, 1500, 80, 17)
        self.assertEqual(framed_lengths(case, [16, 17]), [170, 50, 80])

    def test_block_past_both_commits_adopts_the_newest(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 50, 15)
        commit_length(case, 1500, 80, 17)
        self.assertEqual(framed_lengths(case, [17, 18]), [170, 80, 80])

    def test_count_starts_again_after_a_reset(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2B, 0, 0))
        case.stimulus.resets.append((2000, 16))
        case.sync(2020)
        commit_length(case, 2800, 60, 10)
        self.assertEqual(framed_lengths(case, [12], start=5000), [170, 60])

    def test_later_commit_for_an_earlier_occasion_drops_the_waiting_one(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 80, 17)
        commit_length(case, 1500, 50, 15)
        self.assertEqual(framed_lengths(case, [16, 17, 18]), [170, 50, 50, 50])

    def test_third_commit_waits_beside_two_earlier_ones(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 50, 15)
        commit_length(case, 1500, 80, 17)
        commit_length(case, 1800, 90, 19)
        self.assertEqual(framed_lengths(case, [16, 17, 18, 19]), [170, 50, 80, 80, 90])

    def test_replaced_commit_leaves_room_for_another(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 50, 15)
        commit_length(case, 1500, 90, 19)
        commit_length(case, 1800, 80, 17)
        commit_length(case, 2100, 70, 21)
        outcome = framed_outcome(case, [16, 17, 19, 21])
        self.assertEqual([b.length for b in outcome.blocks], [170, 50, 80, 80, 70])
        self.assertEqual(outcome.discarded, [])

    # Port 0 has adopted the commit for 15 at its block of 16 when the
    # fourth commit loads, and that commit still waits at every level.
    def test_commit_loaded_while_three_wait_is_never_used(self):
        case = open_ports()
        case.stimulus.west.append((1000, 0, 0x2D, 0, 0))
        commit_length(case, 1200, 50, 15)
        commit_length(case, 1500, 80, 17)
        commit_length(case, 1800, 90, 19)
        commit_length(case, 3400, 60, 16)
        case.read(4000, m.STATUS, mask=0x1)
        outcome = framed_outcome(case, [16, 17, 18, 19])
        self.assertEqual([b.length for b in outcome.blocks], [170, 50, 80, 80, 90])
        self.assertEqual(outcome.discarded, [3])
        self.assertEqual(outcome.apb[-2:], [("E0", None), ("E0", 4)])

    def test_top_takes_the_keep_level_after_an_occasion_that_never_opens(self):
        keeps = {o.tag: o.srs_keep for o in self.skipped.occasions}
        self.assertNotIn(0x2A, keeps)
        self.assertEqual((keeps[0x25], keeps[0x2B]), (0, 0x40))
        occasion = next(o for o in self.skipped.occasions if o.tag == 0x2B)
        self.assertEqual([b.port for b in occasion.blocks if m.kept(b.summary, occasion.srs_keep)], [0, 1])
        self.assertEqual([self.skipped.counters[f"drop_blocks{r}"] for r in range(4)], [0] * 4)

    def test_top_counts_from_sixteen_before_after_a_release(self):
        occasion = next(o for o in self.skipped.occasions if o.tag == 0x2C)
        self.assertEqual((occasion.srs_keep, occasion.length), (0, 80))

    def test_commit_far_ahead_waits_for_its_occasion(self):
        found = {}
        for occasion in self.skipped.occasions:
            if occasion.tag in (0x2E, 0x2F, 0x21):
                kept = [b.port for b in occasion.blocks if m.kept(b.summary, occasion.srs_keep)]
                found[occasion.tag] = (occasion.state, occasion.srs_keep, occasion.length, kept)
        self.assertEqual(found, {0x2E: ("accepted", 0, 80, [0, 1, 2, 3]), 0x2F: ("accepted", 0, 80, [0, 1, 2, 3]),
                                 0x21: ("accepted", 0x40, 60, [0, 1])})

    def test_top_keeps_an_earlier_commit_waiting(self):
        case = open_ports()
        case.occasion(13, 3000, "srs", offsets={1: 2})
        commit_length(case, 3400, 170, 15, keep=0x40)
        commit_length(case, 3800, 170, 17, keep=0x80)
        case.occasion(16, 3000 + cases.SPACING + 1200, "srs")
        case.occasion(17, 3000 + 2 * cases.SPACING + 1200, "srs")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        self.assertEqual([(o.tag, o.srs_keep) for o in outcome.occasions], [(0x2D, 0x100), (0x30, 0x40), (0x31, 0x80)])

    def test_top_adopts_a_commit_for_the_previous_occasion_next(self):
        case = open_ports()
        case.occasion(5, 3000, "srs", offsets={1: 2})
        commit_length(case, 3400, 170, 5, keep=0x40)
        case.occasion(25, 3000 + cases.SPACING + 1200, "srs")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        self.assertEqual([(o.tag, o.srs_keep) for o in outcome.occasions], [(0x25, 0x100), (0x39, 0x40)])


def commit(first_tag, length, index=0):
    return m.Commit(index, replace(m.DEFAULT_SETTINGS, srs_length=length), first_tag, 0, 0, False, True)


# a queue after the top's number and the given loads
def queue_after(number, *loads):
    queue = m.CommitQueue()
    if number is not None:
        queue.follow(number)
    for index, (first_tag, length) in enumerate(loads):
        queue.load(commit(first_tag, length, index))
    return queue


def first_tags(commits):
    return [c.first_tag for c in commits]


@contextlib.contextmanager
def patched(owner, name, value):
    original = getattr(owner, name)
    setattr(owner, name, value)
    try:
        yield
    finally:
        setattr(owner, name, original)


FOLLOW = m.PortCommits.follow


# partitions that ignore the top's numbers, as those of release 1.3.1 did
def numbers_ignored():
    return patched(m.PortCommits, "follow", lambda self, number, due: None)


# partitions that never adopt a commit on the number that makes it due
def due_ignored():
    return patched(m.PortCommits, "follow", lambda self, number, due: FOLLOW(self, number, ()))


# partitions that adopt the earliest of the commits that fall due together
def earliest_due():
    return patched(m.PortCommits, "follow", lambda self, number, due: FOLLOW(self, number, due[:1]))


# the partitions as release 1.3.2 counts: a number from the top moves the
# count only when it lies 1 to 15 ahead
def follow_of_release_1_3_2(self, number, due):
    if self.count is not None and not 1 <= (number - self.count) % 32 <= 15:
        return None
    return FOLLOW(self, number, due)


def simulate_with(fault, stimulus):
    with fault:
        return m.simulate(stimulus, m.NOMINAL, 1)


# the lengths that port 0 frames its blocks with, when the top opens the
# given numbers whatever the blocks
def lengths_with_openings(case, openings):
    simulation = m.Simulation(case.stimulus, m.NOMINAL, 1)
    simulation.windows = simulation.reset_windows()
    simulation.run_apb()
    steps = simulation.queue_steps([(cycle, number, None) for cycle, number in openings])
    return [b.length for b in simulation.frame_port(0, steps)]


def port_blocks(outcome, port, tags):
    return [(b.tag, b.length, b.accepted, b.late) for b in outcome.blocks if b.port == port and b.tag in tags]


def occasion_ports(outcome, tags):
    return [sorted(b.port for b in o.blocks) for o in outcome.occasions if o.tag in tags]


# Port 3 counts from its block of occasion 3 while a commit for 5 waits.
# Port 0 sends occasion 5, and port 3 starts a block of number 4 at the
# cycle first.
def due_on_arrival(first):
    case = open_ports()
    case.stimulus.west.extend((1000 + 2 * n, 3, 0x23, 0, 0) for n in range(2))
    commit_length(case, 1200, 2, 5)
    last = 3000
    case.stimulus.west.extend((last - 2 + 2 * n, 0, 0x25, 0, 0) for n in range(2))
    case.stimulus.west.extend((first + 2 * n, 3, 0x24, 0, 0) for n in range(2))
    outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
    lengths = [b.length for b in outcome.blocks if b.port == 3 and b.tag == 0x24]
    return lengths[0], outcome.hazards, last + m.DONE_DELAY + m.OPEN_DELAY


class CommitFollowsTheTop(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.silent = cases.build("commit_silent")
        cls.first = cases.build("commit_first")
        cls.silent_outcome = m.simulate(cls.silent.stimulus, m.NOMINAL, 1)
        cls.first_outcome = m.simulate(cls.first.stimulus, m.NOMINAL, 1)
        cls.three = cases.build("commit_three")
        cls.pause = cases.build("commit_pause")
        cls.three_outcome = m.simulate(cls.three.stimulus, m.NOMINAL, 1)
        cls.pause_outcome = m.simulate(cls.pause.stimulus, m.NOMINAL, 1)
        cls.between = cases.build("commit_between")
        cls.between_outcome = m.simulate(cls.between.stimulus, m.NOMINAL, 1)
        cls.stopped = cases.build("commit_stopped")
        cls.stopped_outcome = m.simulate(cls.stopped.stimulus, m.NOMINAL, 1)

    def test_silent_remote_adopts_with_the_others(self):
        outcome = self.silent_outcome
        self.assertEqual(port_blocks(outcome, 3, range(0x20, 0x40)),
                         [(0x21, 40, True, False)] + [(tag, 60, True, False) for tag in (0x22, 0x23, 0x24)])
        self.assertEqual(occasion_ports(outcome, (0x22, 0x23, 0x24))[-3:], [[0, 1, 2, 3]] * 3)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks3"]), (0, 0))

    def test_silent_remote_keeps_the_old_length_without_the_top(self):
        outcome = simulate_with(numbers_ignored(), self.silent.stimulus)
        self.assertEqual([length for _, length, _, _ in port_blocks(outcome, 3, range(0x20, 0x40))], [40] * 7)
        self.assertEqual(outcome.counters["late_blocks"], 3)
        self.assertEqual(occasion_ports(outcome, (0x22, 0x23, 0x24))[-3:], [[0, 1, 2]] * 3)

    def test_first_block_adopts_the_newest_due_commit(self):
        outcome = self.first_outcome
        self.assertEqual(port_blocks(outcome, 3, range(0x20, 0x40)), [(tag, 60, True, False) for tag in (0x35, 0x36, 0x37)])
        self.assertEqual(occasion_ports(outcome, (0x35, 0x36, 0x37)), [[0, 1, 2, 3]] * 3)
        self.assertEqual(outcome.counters["drop_blocks3"], 0)
        older = simulate_with(numbers_ignored(), self.first.stimulus)
        self.assertEqual([b.length for b in older.blocks if b.port == 3], [170] * 3)
        self.assertEqual(occasion_ports(older, (0x35, 0x36, 0x37)), [[0, 1, 2]] * 3)

    def test_number_from_the_top_makes_a_commit_due(self):
        queue = queue_after(10, (12, 60))
        self.assertEqual((queue.follow(11), queue.number), ([], 11))
        due = queue.follow(12)
        self.assertEqual((first_tags(due), queue.waiting), ([12], []))
        port = m.PortCommits()
        port.take(10, ())
        self.assertEqual(port.follow(12, due).settings.srs_length, 60)
        self.assertEqual(port.count, 12)

    # 16 and 31 ahead move the count as 1 ahead does, and the same number again leaves it
    def test_every_new_number_moves_the_count(self):
        for number, due in ((11, False), (26, True), (9, True)):
            queue = queue_after(10, (12, 60))
            self.assertEqual((bool(queue.follow(number)), queue.number), (due, number), number)
        queue = queue_after(10, (12, 60))
        self.assertIsNone(queue.follow(10))
        self.assertEqual(first_tags(queue.waiting), [12])

    def test_remote_silent_through_a_pause_adopts_with_the_others(self):
        outcome = self.pause_outcome
        self.assertEqual(port_blocks(outcome, 3, range(0x20, 0x40)),
                         [(0x21, 40, True, False)] + [(tag, 60, True, False) for tag in (0x22, 0x23, 0x24)])
        self.assertEqual(occasion_ports(outcome, (0x22, 0x23, 0x24))[-3:], [[0, 1, 2, 3]] * 3)
        self.assertEqual([len(o.blocks) for o in outcome.occasions], [4] + [3] * 13 + [4] * 3)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks3"]), (0, 0))
        older = simulate_with(patched(m.PortCommits, "follow", follow_of_release_1_3_2), self.pause.stimulus)
        self.assertEqual([length for _, length, _, _ in port_blocks(older, 3, range(0x20, 0x40))], [40] * 7)
        self.assertEqual(older.counters["late_blocks"], 3)
        self.assertEqual(occasion_ports(older, (0x22, 0x23, 0x24))[-3:], [[0, 1, 2]] * 3)

    def test_same_number_again_is_no_event(self):
        queue = m.CommitQueue()
        self.assertEqual(queue.follow(7), [])
        self.assertIsNone(queue.follow(7))
        self.assertEqual((queue.follow(8), queue.number), ([], 8))

    def test_first_number_is_taken_at_any_distance(self):
        queue = queue_after(None, (1, 40))
        self.assertEqual((queue.follow(20), queue.number), ([], 20))
        self.assertEqual(first_tags(queue.waiting), [1])
        queue = queue_after(None, (1, 40))
        self.assertEqual(first_tags(queue.follow(1)), [1])

    def test_due_commit_leaves_the_queue_of_every_level(self):
        queue = queue_after(1, (3, 50))
        due = queue.follow(4)
        self.assertEqual((first_tags(due), queue.waiting), ([3], []))
        queue.load(commit(10, 80, 1))
        self.assertEqual(first_tags(queue.waiting), [10])
        port = m.PortCommits()
        port.take(1, ())
        self.assertEqual(port.follow(4, due).settings.srs_length, 50)
        self.assertIsNone(port.take(5, queue.waiting))
        self.assertEqual(port.take(10, queue.waiting).settings.srs_length, 80)

    # Counted from the top's 1, the number 6 reaches both commits, so the
    # port takes the later one and never the earlier.
    def test_later_due_commit_drops_the_earlier_ones(self):
        queue = queue_after(1, (3, 50), (6, 80))
        due = queue.follow(6)
        self.assertEqual((first_tags(due), queue.waiting, queue.skipped), ([3, 6], [], 0))
        port = m.PortCommits()
        port.take(1, ())
        self.assertEqual(port.follow(6, due).settings.srs_length, 80)
        self.assertIsNone(port.adopt(due[0]))

    def test_port_adopts_a_commit_at_most_once(self):
        queue = queue_after(1, (6, 50), (8, 60), (15, 70))
        port = m.PortCommits()
        port.take(1, ())
        self.assertEqual(port.take(6, queue.waiting).settings.srs_length, 50)
        self.assertIsNone(port.follow(6, queue.follow(6)))
        # a block that reaches the later commit adopts it, and the earlier one never applies after it
        self.assertEqual(port.take(9, queue.waiting).settings.srs_length, 60)
        self.assertEqual(first_tags(queue.waiting), [8, 15])
        self.assertIsNone(port.follow(8, queue.follow(8)))
        self.assertIsNone(port.take(10, queue.waiting))
        self.assertEqual(port.take(15, queue.waiting).settings.srs_length, 70)

    def test_remote_silent_through_three_commits_adopts_the_due_one(self):
        outcome = self.three_outcome
        self.assertEqual(port_blocks(outcome, 3, range(0x20, 0x40)), [(0x21, 40, True, False), (0x2C, 60, True, False)])
        self.assertEqual(occasion_ports(outcome, (0x2C,)), [[0, 1, 2, 3]])
        lengths = [o.length for o in outcome.occasions]
        self.assertEqual(lengths, [40] * 5 + [50] * 2 + [60] * 5)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks3"]), (0, 0))
        older = simulate_with(due_ignored(), self.three.stimulus)
        self.assertEqual(port_blocks(older, 3, (0x2C,))[0], (0x2C, 40, True, True))
        self.assertEqual(occasion_ports(older, (0x2C,)), [[0, 1, 2]])
        self.assertEqual(older.counters["late_blocks"], 1)

    def test_silent_remotes_take_the_later_of_two_due_commits(self):
        case = cases.build("commit_jump")
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        for port in (1, 2, 3):
            self.assertEqual(port_blocks(outcome, port, (0x28, 0x29)), [(0x28, 60, True, False), (0x29, 60, True, False)])
        self.assertEqual(occasion_ports(outcome, (0x28, 0x29)), [[0, 1, 2, 3]] * 2)
        older = simulate_with(earliest_due(), case.stimulus)
        self.assertEqual(port_blocks(older, 3, (0x28,))[0], (0x28, 50, True, True))
        self.assertEqual(occasion_ports(older, (0x28,)), [[0]])

    def test_remote_silent_between_two_due_commits_keeps_the_later(self):
        outcome = self.between_outcome
        self.assertEqual(port_blocks(outcome, 3, range(0x20, 0x40)), [(0x21, 40, True, False), (0x2C, 60, True, False)])
        self.assertEqual(occasion_ports(outcome, (0x2C,)), [[0, 1, 2, 3]])
        self.assertEqual([o.length for o in outcome.occasions], [40] * 5 + [50] * 2 + [60] * 5)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks3"]), (0, 0))
        self.assertEqual(outcome.hazards, [])
        older = simulate_with(due_ignored(), self.between.stimulus)
        self.assertEqual(port_blocks(older, 3, (0x2C,))[0], (0x2C, 40, True, True))
        self.assertEqual(occasion_ports(older, (0x2C,)), [[0, 1, 2]])
        self.assertEqual(older.counters["late_blocks"], 1)

    # Port 0 frames a block of number 5 while the top opens 6, so the commit
    # for 6 falls due inside the block. The block keeps its settings, and the
    # port's next block uses the commit for 8, which number 8 makes due.
    def test_due_commit_inside_a_block_applies_from_the_next_block(self):
        case = open_ports()
        commit_length(case, 600, 4, 1)
        case.stimulus.west.extend((1000 + 2 * n, 0, 0x21, 0, 0) for n in range(4))
        commit_length(case, 1200, 5, 6)
        commit_length(case, 1500, 6, 8)
        case.stimulus.west.extend((3000 + 200 * n, 0, 0x25, 0, 0) for n in range(4))
        commit_length(case, 3800, 7, 15)
        case.stimulus.west.extend((6000 + 2 * n, 0, 0x29, 0, 0) for n in range(6))
        openings = [(1000, 1), (3300, 6), (5000, 8)]
        self.assertEqual(lengths_with_openings(case, openings), [4, 4, 6])
        self.assertEqual(lengths_with_openings(case, openings[:2]), [4, 4, 6])
        with due_ignored():
            self.assertEqual(lengths_with_openings(case, openings)[:3], [4, 4, 4])

    def test_remotes_stopped_inside_a_block_keep_the_later_commit(self):
        outcome = self.stopped_outcome
        for port in (2, 3):
            self.assertEqual(port_blocks(outcome, port, range(0x25, 0x40)), [(0x25, 40, False, False), (0x2C, 60, True, False)])
            self.assertEqual([b.reasons for b in outcome.blocks if b.port == port and b.tag == 0x25], [("tag",)])
        self.assertEqual(occasion_ports(outcome, (0x2C,)), [[0, 1, 2, 3]])
        self.assertEqual([o.length for o in outcome.occasions], [40] * 5 + [50] * 2 + [60] * 5)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks2"], outcome.counters["drop_blocks3"]), (0, 1, 1))
        self.assertEqual(outcome.hazards, [])
        older = simulate_with(due_ignored(), self.stopped.stimulus)
        for port in (2, 3):
            self.assertEqual(port_blocks(older, port, (0x2C,))[0], (0x2C, 40, True, True))
        self.assertEqual(occasion_ports(older, (0x2C,)), [[0, 1]])
        self.assertEqual(older.counters["late_blocks"], 2)

    # Port 0 stops after two bins of a block of number 5 while the commits
    # for 6 and 8 wait. The top opens 6 at the cycle due, and the commit for
    # 15 is written at the cycle third, while the port is still silent. The
    # commit for 8 waits beside it whatever the order, and the port's block
    # of number 9 uses it.
    def silent_block_lengths(self, due, third):
        case = open_ports()
        commit_length(case, 600, 4, 1)
        case.stimulus.west.extend((1000 + 2 * n, 0, 0x21, 0, 0) for n in range(4))
        commit_length(case, 1200, 5, 6)
        commit_length(case, 1500, 6, 8)
        case.stimulus.west.extend((3000 + 2 * n, 0, 0x25, 0, 0) for n in range(2))
        commit_length(case, third, 7, 15)
        case.stimulus.west.extend((8000 + 2 * n, 0, 0x29, 0, 0) for n in range(6))
        lengths = lengths_with_openings(case, [(1000, 1), (due, 6)])
        self.assertEqual(lengths[:2], [4, 4])
        return lengths[2]

    def test_silent_block_leaves_the_later_commit_waiting(self):
        past = 3000 + m.BLOCK_SPAN + 200
        for due, third in ((past, 6000), (3300, 6000), (3300, 3800)):
            self.assertEqual(self.silent_block_lengths(due, third), 6, (due, third))
        with patched(m, "QUEUE_LIMIT", 1):
            self.assertEqual(self.silent_block_lengths(3300, 3800), 5)

    def test_top_keeps_its_own_count(self):
        keeps = {o.tag: o.srs_keep for o in self.silent_outcome.occasions}
        self.assertEqual(set(keeps.values()), {0})
        case = open_ports()
        case.occasion(13, 3000, "srs", ports=(0,))
        commit_length(case, 3400, 170, 20, keep=0x40)
        case.occasion(14, 3000 + cases.SPACING + 1200, "srs", ports=(0,))
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        self.assertEqual([(o.tag, o.srs_keep) for o in outcome.occasions], [(0x2D, 0x100), (0x2E, 0x100)])

    def test_first_bin_at_the_arrival_is_a_hazard(self):
        early, hazards, arrival = due_on_arrival(2960)
        self.assertEqual((early, hazards), (170, []))
        late, hazards, arrival = due_on_arrival(3060)
        self.assertEqual((late, hazards), (2, []))
        for first in range(arrival - 3, arrival + 4, 2):
            with self.subTest(first=first - arrival):
                _, hazards, _ = due_on_arrival(first)
                self.assertTrue(any("meets the number" in hazard for hazard in hazards))

    # Port 3 counts from 3 when a commit for 4 loads near the arrival of
    # number 5. Loaded before, it is due. Loaded after, it lies 31 ahead.
    def test_commit_load_at_the_arrival_is_a_hazard(self):
        found = {}
        for cycle in range(2900, 3100, 4):
            case = open_ports()
            case.stimulus.west.extend((1000 + 2 * n, 3, 0x23, 0, 0) for n in range(2))
            case.stimulus.west.extend((3000 - 2 * n, 0, 0x25, 0, 0) for n in range(170))
            case.stimulus.west.sort()
            commit_length(case, cycle, 3, 4)
            case.stimulus.west.extend((3800 + 2 * n, 3, 0x26, 0, 0) for n in range(3))
            simulation = m.Simulation(case.stimulus, m.NOMINAL, 1)
            outcome = simulation.run()
            distance = simulation.commits[-1].load_cycle - (3000 + m.DONE_DELAY + m.OPEN_DELAY)
            length = next(b.length for b in outcome.blocks if b.port == 3 and b.tag == 0x26)
            found[distance] = (length, any("meets the number" in hazard for hazard in outcome.hazards))
        self.assertTrue(all(flagged for distance, (_, flagged) in found.items() if abs(distance) <= 3), found)
        self.assertEqual({value for distance, value in found.items() if distance < -6}, {(3, False)})
        self.assertEqual({value for distance, value in found.items() if distance > 6}, {(170, False)})


class CommitQueueRule(unittest.TestCase):
    def test_three_commits_wait(self):
        queue = queue_after(13, (15, 50), (17, 80), (19, 90))
        self.assertEqual(first_tags(queue.waiting), [15, 17, 19])

    def test_load_replaces_from_the_first_commit_that_is_not_earlier(self):
        queue = queue_after(13, (15, 50), (19, 90), (17, 80))
        self.assertEqual(first_tags(queue.waiting), [15, 17])
        queue.load(commit(15, 60, 3))
        self.assertEqual([(c.first_tag, c.index) for c in queue.waiting], [(15, 3)])
        # with no number from the top, counted from 16 before the new commit's own
        queue = queue_after(None, (30, 50), (3, 80))
        self.assertEqual(first_tags(queue.waiting), [30, 3])
        queue.load(commit(29, 60, 2))
        self.assertEqual(first_tags(queue.waiting), [29])

    def test_fourth_commit_is_discarded(self):
        queue = queue_after(13, (15, 50), (17, 80), (19, 90))
        self.assertFalse(queue.load(commit(16, 60, 3)))
        self.assertEqual(first_tags(queue.waiting), [15, 17, 19])
        queue.follow(15)
        self.assertTrue(queue.load(commit(16, 60, 4)))
        self.assertEqual(first_tags(queue.waiting), [16])

    # Before the top's first number each commit counts from 16 before its
    # own. Number 5 then reaches the later commit and not the earlier one,
    # which the queue drops, so the generator must keep clear of it.
    def test_due_commit_behind_one_that_is_not_due_is_a_hazard(self):
        queue = queue_after(None, (21, 50), (5, 80))
        self.assertEqual(first_tags(queue.waiting), [21, 5])
        self.assertEqual((first_tags(queue.follow(5)), queue.skipped), ([21, 5], 1))
        case = open_ports()
        commit_length(case, 600, 50, 21)
        commit_length(case, 900, 80, 5)
        case.occasion(5, 3000, "srs", ports=(0,), length=80)
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        self.assertTrue(any("later commit due but not an earlier one" in hazard for hazard in outcome.hazards))


    # A commit for 4 that loads before number 5 falls due there, and one that
    # loads after it counts as 31 ahead, so a load within the spread of the
    # number's arrival is a hazard for the top and every partition alike.
    def test_load_near_a_number_whose_order_matters_is_a_hazard(self):
        case = open_ports()
        commit_length(case, 1200, 170, 4, keep=0x40)
        simulation = m.Simulation(case.stimulus, m.NOMINAL, 1)
        simulation.windows = simulation.reset_windows()
        simulation.run_apb()
        load = simulation.commits[-1].load_cycle
        found = {}
        for offset in range(-8, 9):
            simulation.hazards = []
            steps = simulation.queue_steps([(load + offset - m.OPEN_DELAY, 5, "five")])
            keep = simulation.top_keeps(steps, [(load + offset - m.OPEN_DELAY, 5, "five")])["five"]
            found[offset] = (keep, any("meets the number" in hazard for hazard in simulation.hazards))
        self.assertEqual({found[offset] for offset in range(-8, -4)}, {(0x100, False)})
        self.assertEqual({found[offset][1] for offset in range(-4, 5)}, {True})
        self.assertEqual({found[offset] for offset in range(5, 9)}, {(0x40, False)})

    # Occasions 6 and 7 open two cycles apart while a commit for 7 waits. If
    # the partitions see only number 7, occasion 6 takes the new SRS_KEEP too.
    def test_keep_at_two_openings_within_a_turn_is_a_hazard(self):
        found = {}
        for gap in (2, 40):
            case = open_ports()
            commit_length(case, 1200, 170, 7, keep=0x40)
            case.occasion(6, 3000, "srs", ports=(0,))
            case.occasion(7, 3000 + gap, "srs", ports=(1,))
            case.occasion(8, 3000 + cases.SPACING, "srs", ports=(2,))
            outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
            found[gap] = ([(o.tag, o.srs_keep) for o in outcome.occasions],
                          any("SRS_KEEP depends on the order" in hazard for hazard in outcome.hazards))
        self.assertEqual(found[40], ([(0x26, 0x100), (0x27, 0x40), (0x28, 0x40)], False))
        self.assertTrue(found[2][1])


class CommitInFlight(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.keep = cases.build("commit_inflight")
        cls.keep_outcome = m.simulate(cls.keep.stimulus, m.NOMINAL, 1)
        cls.length = cases.build("commit_inflight_length")
        cls.length_outcome = m.simulate(cls.length.stimulus, m.NOMINAL, 1)

    def first_bins(self, outcome, tag):
        return {b.port: b.first for b in outcome.blocks if b.tag == tag}

    # the commit for 10 loads after some first bins of occasion 5 and before the top opens it
    def test_commit_for_ten_loads_inside_occasion_five(self):
        for outcome in (self.keep_outcome, self.length_outcome):
            last = outcome.commits[-1]
            self.assertEqual([c.first_tag for c in outcome.commits], [1, 5, 7, 10])
            opened = min(b.done for b in outcome.blocks if b.tag == 0x25)
            self.assertLess(last.load_cycle, opened)
            firsts = self.first_bins(outcome, 0x25)
            self.assertLess(max(firsts[port] for port in (0, 1, 2)), last.load_cycle)
        self.assertLess(self.first_bins(self.keep_outcome, 0x25)[3], self.keep_outcome.commits[-1].load_cycle)
        self.assertGreater(self.first_bins(self.length_outcome, 0x25)[3], self.length_outcome.commits[-1].load_cycle + 80)

    def test_top_keeps_the_commit_for_seven_waiting(self):
        found = []
        for occasion in self.keep_outcome.occasions:
            if occasion.tag < 0x25:
                continue
            zero = all(pair == ((0, 0), (0, 0)) for pair in occasion.east)
            kept = [b.port for b in occasion.blocks if m.kept(b.summary, occasion.srs_keep)]
            found.append((occasion.tag, occasion.srs_keep, occasion.length, kept, zero))
        everyone = [0, 1, 2, 3]
        self.assertEqual(found, [(0x25, 0xFFFF, 100, [], True), (0x26, 0xFFFF, 100, [], True),
                                 (0x27, 0, 100, everyone, False), (0x28, 0, 100, everyone, False),
                                 (0x29, 0, 100, everyone, False), (0x2A, 0xFFFF, 100, [], True),
                                 (0x2B, 0xFFFF, 100, [], True)])
        for block in self.keep_outcome.blocks:
            if block.tag >= 0x25:
                self.assertEqual(block.settings.srs_keep, 0 if 0x27 <= block.tag <= 0x29 else 0xFFFF, block.tag)

    def test_last_remote_keeps_the_commit_for_seven_waiting(self):
        outcome = self.length_outcome
        for port in range(4):
            lengths = [b.length for b in outcome.blocks if b.port == port and b.tag >= 0x25]
            self.assertEqual(lengths, [80, 80, 100, 100, 100, 80, 80], port)
        self.assertEqual([(o.tag, o.length) for o in outcome.occasions if 0x27 <= o.tag <= 0x29],
                         [(0x27, 100), (0x28, 100), (0x29, 100)])
        self.assertEqual(occasion_ports(outcome, range(0x21, 0x2C)), [[0, 1, 2, 3]] * 11)
        self.assertEqual((outcome.counters["late_blocks"], outcome.counters["drop_blocks3"]), (0, 0))


# A port that applies the reach rule to the commit at one position of the
# waiting queue, at its first bins, and the plain rule to the others.
def reach_fault(port, position, rule):
    frame_port = m.Simulation.frame_port

    def take(self, number, waiting):
        reached = [c for index, c in enumerate(waiting)
                   if (rule(self, number, c) if index == position else self.reaches(number, c))]
        self.count = number
        return self.adopt(reached[-1] if reached else None)

    def faulty_frame_port(self, this_port, steps):
        if this_port != port:
            return frame_port(self, this_port, steps)
        with patched(m.PortCommits, "take", take):
            return frame_port(self, this_port, steps)

    return patched(m.Simulation, "frame_port", faulty_frame_port)


def next_odd_number(self, number, commit):
    return self.reaches(number | 1, commit)


def distance_without_bit_four(self, number, commit):
    base = self.count if self.count is not None else commit.first_tag - 16
    return ((number - base) % 32) & 0xF >= (commit.first_tag - base) % 32


class CommitReach(unittest.TestCase):
    LENGTHS = [40, 40, 50, 60, 70, 90, 100, 50, 70, 100, 100]

    @classmethod
    def setUpClass(cls):
        cls.case = cases.build("commit_reach")
        cls.outcome = m.simulate(cls.case.stimulus, m.NOMINAL, 1)
        cls.view = cases.outcome_view(cls.outcome)

    def lengths(self, outcome, port):
        return [b.length for b in outcome.blocks if b.port == port]

    def test_every_port_frames_the_planned_lengths(self):
        for port in range(4):
            self.assertEqual(self.lengths(self.outcome, port), self.LENGTHS, port)
        self.assertEqual([o.length for o in self.outcome.occasions], self.LENGTHS)
        self.assertEqual(occasion_ports(self.outcome, range(0x20, 0x40)), [[0, 1, 2, 3]] * 11)
        self.assertEqual(set(self.outcome.counters.values()), {0})
        self.assertEqual(self.outcome.hazards, [])

    # blocks of 2, 4 and 8 while the commit for the next number waits at the
    # first, second and third position
    def test_even_block_taken_as_the_next_number(self):
        for position, index, wrong in ((0, 1, 50), (1, 3, 70), (2, 5, 100)):
            outcome = simulate_with(reach_fault(2, position, next_odd_number), self.case.stimulus)
            expected = self.LENGTHS[:index] + [wrong]
            self.assertEqual(self.lengths(outcome, 2)[:index + 1], expected, position)
            self.assertNotEqual(cases.outcome_view(outcome), self.view)
        outcome = simulate_with(reach_fault(2, 0, lambda self, number, commit: self.reaches(number, commit)),
                                self.case.stimulus)
        self.assertEqual(self.lengths(outcome, 2), self.LENGTHS)

    # Blocks 20 past the count with the adopted commit 10 past it at the
    # first, second and third position. The first block lies 16 past the
    # count that starts 16 before the first commit.
    def test_block_sixteen_or_more_ahead_taken_as_sixteen_less(self):
        for position, wrong in ((0, {0: 170, 7: 100}), (1, {8: 60}), (2, {9: 90})):
            outcome = simulate_with(reach_fault(0, position, distance_without_bit_four), self.case.stimulus)
            last = max(wrong)
            expected = [wrong.get(index, length) for index, length in enumerate(self.LENGTHS[:last + 1])]
            self.assertEqual(self.lengths(outcome, 0)[:last + 1], expected, position)
            self.assertNotEqual(cases.outcome_view(outcome), self.view)


class ResetBusy(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = cases.build("rst_n_busy")
        cls.outcome = m.simulate(cls.case.stimulus, m.NOMINAL, 1)

    def test_reset_falls_inside_the_frames_of_every_pipeline(self):
        reset = self.case.stimulus.resets[-1][0]
        for block in self.outcome.blocks:
            if block.tag == 2:
                start = block.last + m.FRAME_DELAY
                self.assertLess(start + 256, reset, block.port)
                self.assertLess(reset + 256, start + m.OCCASION_CYCLES, block.port)

    def test_first_frames_after_the_release_meet_the_lost_ones(self):
        reset = self.case.stimulus.resets[-1][0]
        lost = [b for b in self.outcome.blocks if b.tag == 2]
        after = [b for b in self.outcome.blocks if b.tag == 3]
        self.assertTrue(all(b.first > reset for b in after))
        self.assertLess(max(b.last for b in after) + m.FRAME_DELAY, min(b.last for b in lost) + m.FRAME_DELAY + m.OCCASION_CYCLES)

    def test_occasions_and_reports(self):
        states = [(o.tag, o.state) for o in self.outcome.occasions]
        self.assertEqual(states, [(0, "accepted"), (1, "accepted"), (2, "lost"), (3, "accepted"), (4, "accepted"),
                                  (5, "accepted")])
        for tag in (0, 1, 3, 4, 5):
            remotes = {r.remote for r in self.outcome.reports if r.block.tag == tag}
            self.assertEqual(remotes, {0, 1, 2, 3}, tag)
        self.assertFalse(any(r.block.tag == 2 for r in self.outcome.reports))
        self.assertEqual(self.outcome.hazards, [])


class TagReopened(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = cases.build("tag_reopened")
        cls.outcome, _ = cases.predict(cls.case.stimulus)

    def test_dropped_tag_opens_a_new_occasion(self):
        occasions = [o for o in self.outcome.occasions if o.tag in (0x21, 0x23, 0x25, 0x27)]
        found = [(o.state, o.reference - o.first_reference, [b.port for b in o.blocks]) for o in occasions]
        self.assertEqual(found, [("dropped", 0, [1]), ("accepted", 0, [2])] * 4)
        gaps = [later.reference - dropped.reference for dropped, later in zip(occasions[::2], occasions[1::2])]
        self.assertEqual(gaps, [130, 130, 132, 132])

    def test_counters(self):
        read = [result for access, result in zip(self.case.stimulus.apb, self.outcome.apb)
                if access.address in (m.LATE_BLOCKS, m.DROP_OCCASIONS)]
        self.assertEqual(read, [("E0", 0), ("E0", 4), ("E0", 2), ("E0", 4)])

    def test_block_at_the_end_of_the_window_joins_the_dropped_occasion(self):
        case = open_ports()
        case.occasion(0, 3000, "srs", ports=(0,))
        case.occasion(1, 3000 + 1600, "srs", ports=(1,))
        case.occasion(1, 3000 + 1600 + m.MATCH_WINDOW, "srs", ports=(2,))
        outcome = m.simulate(case.stimulus, m.NOMINAL, 1)
        self.assertEqual([(o.tag, o.state, len(o.blocks)) for o in outcome.occasions],
                         [(0x20, "accepted", 1), (0x21, "dropped", 2)])


class Checks(unittest.TestCase):
    # each check is seen to fail on a bad input

    def test_changed_expectation_is_found(self):
        text = cases.render(cases.build("weights"))[0]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "weights.txt")
            with open(path, "w") as handle:
                handle.write(text)
            cases.check_file(path)
            lines = text.splitlines()
            index = next(i for i, line in enumerate(lines) if line.startswith("E ")) + 5
            first, second = lines[index].split()
            lines[index] = f"{first} {(int(second, 16) ^ 1):06x}"
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with self.assertRaises(RuntimeError):
                cases.check_file(path)

    def test_unparsed_line_fails(self):
        with self.assertRaises(ValueError):
            cases.parse_case(cases.HEADER + "\n100 WX 0 0 0 0\n")

    def test_commit_too_close_to_its_occasion(self):
        case = cases.build("commits")
        commit = next(i for i, a in enumerate(case.stimulus.apb) if a.address == m.COMMIT and a.data == 2)
        first_bin = min(c for c, port, tag, _, _ in case.stimulus.west if tag == 2)
        for access in case.stimulus.apb[commit - 6:commit + 1]:
            access.cycle = first_bin - 60
        case.stimulus.apb.sort(key=lambda a: a.cycle)
        with self.assertRaises(RuntimeError):
            cases.predict(case.stimulus)

    def test_unplanned_drop(self):
        case = cases.build("spacing")
        case.dropped_occasions.clear()
        with self.assertRaises(RuntimeError):
            cases.render(case)

    def test_block_too_close(self):
        case = cases.Case("spacing")
        case.start(cases.BASE, 0)
        case.occasion(0, 1000)
        with self.assertRaises(RuntimeError):
            case.occasion(1, 1000 + cases.SPACING - 2)


if __name__ == "__main__":
    unittest.main()
