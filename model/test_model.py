#!/usr/bin/env python3
import filecmp
import math
import os
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import dbf_model as dbf
import gen_cases

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def single_element_model(offset, rate_x=0, samples=None, dwell=400, sx=0, g_i=2047):
    # one element with unit gain and every other at zero weight
    model = dbf.Model()
    for g in range(dbf.ELEMENTS):
        element = dbf.Element(127 if g == 0 else 0, 0, offset, g_i if g == 0 else 0, 0)
        position, word, gain = element.words()
        model.write(dbf.cal_pos_addr(g), position)
        model.write(dbf.cal_offset_addr(g), word)
        model.write(dbf.cal_gain_addr(g), gain)
    entry = dbf.Entry(sx=sx, rx=rate_x, taper=128, dwell=dwell, last=True)
    model.write(dbf.ADDR_TRAJ_ADDR, 0)
    model.write(dbf.ADDR_TRAJ_LO, entry.pack() & 0xFFFFFFFF)
    model.write(dbf.ADDR_TRAJ_HI, entry.pack() >> 32)
    model.write(dbf.ADDR_CTRL, 0x1)
    return model


def random_stream(seed, count):
    random = gen_cases.Random(seed)
    return [[(random.integer(-128, 127), random.integer(-128, 127))
             for _ in range(dbf.ELEMENTS)] for _ in range(count)]


def element_zero(stream, sample, delay, fill=None):
    # beam output of element 0 alone at unit weight, from the stream and the delay directly
    m = sample - (delay >> 16)
    taps = []
    for k in (m - 2, m - 1, m, m + 1):
        taps.append(stream[k][0] if k >= 0 else (0, 0))
    mu = dbf.mu_of(delay)
    y_i = dbf.farrow(*[tap[0] for tap in taps], mu)
    y_q = dbf.farrow(*[tap[1] for tap in taps], mu)
    w_i = dbf.saturate(((2047 * 2047) >> 11) * 128 >> 7, 12)
    c_i, c_q = dbf.weigh(y_i, y_q, w_i, 0)
    return dbf.beam_value([c_i]), dbf.beam_value([c_q])


@check
def farrow_exact_at_integer_delays():
    random = gen_cases.Random(11)
    for _ in range(20000):
        a, b, c, d = [random.integer(-128, 127) for _ in range(4)]
        expect(dbf.farrow(a, b, c, d, dbf.MU_ONE) == 6 * c, "y6 = 6c at mu = 4096")
        expect(dbf.farrow(a, b, c, d, 0) == 6 * b, "y6 = 6b at mu = 0")
    for fraction in (0, 1, 0xF):
        expect(dbf.mu_of((37 << 16) | fraction) == dbf.MU_ONE, "mu = 4096 at an integer delay")
    stream = random_stream(12, 200)
    for delay in (2, 3, 17, 100):
        model = single_element_model(delay << 16)
        for sample, samples in enumerate(stream):
            output = model.period(1, samples)
            if sample < dbf.MUTE_SAMPLES:
                expect(output[0] == (0, 0), "first samples of a point are muted")
                continue
            direct = element_zero(stream, sample, delay << 16)
            expect(output[0] == direct, "integer delay %d at sample %d" % (delay, sample))
            newest = stream[sample - delay][0][0] if sample >= delay else 0
            c_i = dbf.weigh(6 * newest, 0, 2046, 0)[0]
            expect(output[0][0] == dbf.beam_value([c_i]), "x[n - D] at integer delay %d" % delay)


@check
def centred_window_interpolates_better():
    amplitude = 100
    errors = {"centred": [], "off-centre": []}
    for phase_step in range(8):
        phase = 2 * math.pi * phase_step / 8 + 0.3
        signal = [round(amplitude * math.cos(math.pi * k / 2 + phase)) for k in range(64)]
        n = 40
        for top in range(0, 4096, 16):
            delay = (5 << 16) | (top << 4)
            m = n - (delay >> 16)
            wanted = amplitude * math.cos(math.pi * (n - delay / 65536) / 2 + phase)
            centred = dbf.farrow(*signal[m - 2:m + 2], dbf.mu_of(delay)) / 6
            outer = dbf.farrow(*signal[m - 1:m + 3], -top) / 6
            errors["centred"].append((centred - wanted) ** 2)
            errors["off-centre"].append((outer - wanted) ** 2)
    level = {name: 10 * math.log10(sum(values) / len(values) / (amplitude ** 2 / 2))
             for name, values in errors.items()}
    print("    interpolation error at fs/4: centred %.1f dB, off-centre %.1f dB"
          % (level["centred"], level["off-centre"]))
    expect(level["centred"] < level["off-centre"] - 3.0,
           "the centred window must be at least 3 dB better")


def plane_wave_case(rho_register):
    case = gen_cases.Case("coherence", 21)
    positions = gen_cases.grid_elements(case, 60, jitter=2)
    elements = [dbf.Element(element.x, element.y, 60 << 16, 1900, 0) for element in positions]
    case.calibrate(elements)
    case.carrier(787)
    source = (300, -200)
    case.trajectory(0, [dbf.Entry(sx=source[0], sy=source[1], taper=128, dwell=400)])
    case.enable(0x1)
    for _ in range(300):
        case.sample(gen_cases.plane_wave(case, source[0], source[1], 20, 60, 30,
                                         [0] * dbf.ELEMENTS, noise=0))
    if rho_register != case.rho:
        case.setup = [(addr, rho_register if addr == dbf.ADDR_CARRIER_RATIO else data)
                      for addr, data in case.setup]
    case.run()
    return case


@check
def carrier_phase_steers_the_beam():
    with_phase = plane_wave_case(787)
    without = plane_wave_case(0)
    first = 100
    with_power = gen_cases.power(with_phase.outputs, 0, first, 300) / (300 - first)
    without_power = gen_cases.power(without.outputs, 0, first, 300) / (300 - first)
    weight = (1900 * 2047) >> 11
    ideal = dbf.ELEMENTS * 6 * 60 * weight / 512 / 4
    gain = 10 * math.log10(with_power / without_power)
    loss = 10 * math.log10(ideal ** 2 / with_power)
    # without the carrier phase the elements add with scattered phases, about N times below
    # the coherent sum, so the margin is taken from the element count
    least = 10 * math.log10(dbf.ELEMENTS) - 3.0
    print("    coherent gain with the carrier phase over without it: %.1f dB (at least %.1f dB), "
          "%.2f dB under the ideal sum" % (gain, least, loss))
    expect(gain > least, "the carrier phase must add at least %.1f dB" % least)
    expect(abs(loss) < 0.25, "the steered beam must reach the coherent sum within 0.25 dB")


@check
def delay_saturates_at_the_limits():
    stream = random_stream(31, 780)
    cases = ((500 << 16, 127, dbf.D_MAX), (10 << 16, -128, dbf.D_MIN))
    for offset, rate, limit in cases:
        model = single_element_model(offset, rate_x=rate, dwell=800)
        reached = None
        for sample, samples in enumerate(stream):
            output = model.period(1, samples)
            delay = model.beams[0].delay[0]
            expect(dbf.D_MIN <= delay <= dbf.D_MAX, "delay stays inside the limits")
            if delay == limit and reached is None:
                reached = sample
            if reached is not None:
                expect(delay == limit, "delay stays at the limit once there")
                expect(output[0] == element_zero(stream, sample, limit),
                       "output at the limit follows the limit delay")
        expect(reached is not None and reached < 700, "rate %d reaches the limit" % rate)
        model.finish()
        expect(model.range_err == 1, "RANGE_ERR for a point that leaves the range")
    for sx, limit in ((8000, dbf.D_MAX), (-8000, dbf.D_MIN)):
        model = single_element_model(250 << 16, sx=sx)
        model.period(1, stream[0])
        expect(model.beams[0].delay[0] == limit, "a delay outside the range commits clamped")
        expect(model.range_err == 1, "RANGE_ERR for a clamped commit")
    model = single_element_model(250 << 16, rate_x=1, dwell=400)
    model.period(1, stream[0])
    expect(model.range_err == 0, "no RANGE_ERR inside the range")


def weight_model(taper, g_i, g_q=0, beam=0):
    # one element at the origin with the given gain, so that t = (g * 2047) >> 11
    model = dbf.Model()
    for g in range(dbf.ELEMENTS):
        element = dbf.Element(0, 0, 100 << 16, g_i if g == 0 else 0, g_q if g == 0 else 0)
        position, word, gain = element.words()
        model.write(dbf.cal_pos_addr(g), position)
        model.write(dbf.cal_offset_addr(g), word)
        model.write(dbf.cal_gain_addr(g), gain)
    entry = dbf.Entry(taper=taper, dwell=200, last=True)
    model.write(dbf.ADDR_TRAJ_ADDR, beam << 8)
    model.write(dbf.ADDR_TRAJ_LO, entry.pack() & 0xFFFFFFFF)
    model.write(dbf.ADDR_TRAJ_HI, entry.pack() >> 32)
    return model


@check
def weight_flag():
    stream = random_stream(51, 400)
    # 2001 and -2001 tapered by 131/128 reach 2047 and -2048, one step more limits
    cases = ((131, 2002, 0, 0), (131, -2001, 0, 0), (131, 0, 2002, 0), (131, 0, -2001, 0),
             (131, 2003, 0, 1), (131, -2002, 0, 1), (131, 0, 2003, 1), (131, 0, -2002, 1),
             (128, 2047, -2048, 0), (255, 1030, 0, 1), (255, 1029, 0, 0))
    for taper, g_i, g_q, limited in cases:
        for beam in range(dbf.BEAMS):
            model = weight_model(taper, g_i, g_q, beam)
            model.write(dbf.ADDR_CTRL, 1 << beam)
            model.period(1, stream[0])
            model.finish()
            expect(model.weight_err == limited << beam,
                   "WEIGHT_ERR 0x%x for gain (%d, %d) at taper %d in beam %d"
                   % (model.weight_err, g_i, g_q, taper, beam))
            expect(model.status() >> 20 == limited << beam, "WEIGHT_ERR in STATUS[23:20]")
            expect(model.range_err == model.dwell_err == model.phase_err == 0,
                   "a limited weight sets no other flag")
    expect(dbf.STATUS_MASK >> 20 == 0xF, "the expected reads compare WEIGHT_ERR")

    # write-one-to-clear of WEIGHT_ERR alone
    model = weight_model(200, 2000)
    model.write(dbf.ADDR_CTRL, 0x1)
    model.finish()
    model.range_err = model.dwell_err = model.phase_err = 0xF
    model.write(dbf.ADDR_STATUS, 0x000FFF00)
    expect(model.weight_err == 1, "clearing the other flags keeps WEIGHT_ERR")
    model.range_err = model.dwell_err = model.phase_err = 0xF
    model.write(dbf.ADDR_STATUS, 0x00E00000)
    expect(model.weight_err == 1, "clearing other beams keeps WEIGHT_ERR 0")
    model.write(dbf.ADDR_STATUS, 0x00100000)
    expect(model.weight_err == 0 and model.flags() == 0x000FFF00,
           "writing 1 clears WEIGHT_ERR 0 and nothing else")
    model.weight_err = 0xF
    model.reset_core()
    expect(model.status() == 0, "rst_n clears STATUS")

    # a job that a disable cuts reports nothing, a job left to end reports
    for cut in (True, False):
        model = weight_model(200, 2000, beam=2)
        model.period(1, stream[0])
        model.write(dbf.ADDR_CTRL, 0x4)
        if cut:
            model.write(dbf.ADDR_CTRL, 0x0)
        for samples in stream[1:dbf.GAP_PERIODS + 60]:
            model.period(0, samples)
        model.write(dbf.ADDR_CTRL, 0x0)
        model.finish()
        expect(not model.ambiguities, "; ".join(model.ambiguities))
        expect(model.weight_err == (0 if cut else 0x4),
               "WEIGHT_ERR 0x%x after a job %s" % (model.weight_err, "cut" if cut else "left"))

    # race trial: the values before and after the job's report differ in WEIGHT_ERR alone
    model = weight_model(200, 2000, beam=1)
    model.write(dbf.ADDR_CTRL, 0x2)
    model.period(1, stream[0])
    model.write(dbf.ADDR_STATUS, 0x00200000)
    before, after = model.race_trial(1, 0x00200000, 60)
    expect(before ^ after == 0x00200000, "race trial values 0x%06x and 0x%06x" % (before, after))
    expect(model.undecided == 0x00200000, "the raced bit stays undecided")
    model.write(dbf.ADDR_STATUS, 0x00200000)
    expect(model.undecided == 0, "a later clear decides the raced bit")


@check
def taps_read_zero_before_the_fill():
    random = gen_cases.Random(41)
    stale = [[(random.integer(-128, 127), random.integer(-128, 127))
              for _ in range(dbf.ELEMENTS)] for _ in range(dbf.RAM_SAMPLES)]
    stream = random_stream(42, 700)
    delay = (120 << 16) | 0x8000
    clean = single_element_model(delay)
    dirty = single_element_model(delay)
    dirty.ram = [list(row) for row in stale]
    outputs = []
    for sample, samples in enumerate(stream):
        expected = clean.period(1, samples)
        expect(dirty.period(1, samples) == expected, "stale RAM never reaches the output")
        outputs.append(expected[0])
        if sample >= dbf.MUTE_SAMPLES:
            expect(expected[0] == element_zero(stream, sample, delay), "taps against the fill")
    expect(all(output == (0, 0) for output in outputs[:119]), "no output before x[0] is a tap")
    expect(any(output != (0, 0) for output in outputs[119:123]), "x[0] reaches the output")
    case = gen_cases.short()
    reference = case.outputs
    case.run(ram_contents=stale)
    expect(case.outputs == reference, "the short case does not depend on the RAM contents")


@check
def arithmetic_ranges():
    lowest = {"y6": 0, "h1": 0, "h2": 0}
    highest = {"y6": 0, "h1": 0, "h2": 0}
    linear_high = 0
    linear_low = 0
    corners = [(a, b, c, d) for a in (-128, 127) for b in (-128, 127)
               for c in (-128, 127) for d in (-128, 127)]
    for mu in range(1, dbf.MU_ONE + 1):
        for a, b, c, d in corners:
            k1 = -2 * a - 3 * b + 6 * c - d
            k2 = 3 * a - 6 * b + 3 * c
            k3 = -a + 3 * b - 3 * c + d
            h2 = k2 + ((k3 * mu) >> 12)
            h1 = k1 + ((h2 * mu) >> 12)
            y6 = 6 * b + ((h1 * mu) >> 12)
            for name, value in (("y6", y6), ("h1", h1), ("h2", h2)):
                lowest[name] = min(lowest[name], value)
                highest[name] = max(highest[name], value)
            exact = 6 * b * 4096 ** 3 + k1 * mu * 4096 ** 2 + k2 * mu * mu * 4096 + k3 * mu ** 3
            linear_high = max(linear_high, exact)
            linear_low = min(linear_low, exact)
    # the output is linear in the taps apart from three floors, each worth less than one
    bound = max(math.floor(linear_high / 4096 ** 3), math.ceil(-linear_low / 4096 ** 3) + 3)
    contribution = (2 * bound * 2048) >> 9
    partial = dbf.ELEMENTS_PER_PART * contribution
    beam = (dbf.ELEMENTS * contribution + 2) >> 2
    print("    y6 %d to %d at the corners, |y6| <= %d; h1 %d to %d, h2 %d to %d"
          % (lowest["y6"], highest["y6"], bound, lowest["h1"], highest["h1"],
             lowest["h2"], highest["h2"]))
    print("    |contribution| <= %d, |partial| <= %d, |beam| <= %d before sat16"
          % (contribution, partial, beam))
    expect(bound < 970, "|y6| stays below 970")
    for name in lowest:
        expect(dbf.fits(lowest[name], 14) and dbf.fits(highest[name], 14), name + " fits 14 bits")
    expect(contribution < 7800, "a contribution stays below 7,800")
    expect(dbf.fits(partial, dbf.PARTIAL_BITS), "the partial fits 18 bits")
    expect(dbf.fits(5 * contribution, dbf.PARTIAL_BITS), "the partial fits 18 bits for E = 5")


@check
def trig_tables_do_not_rest_on_rounding():
    closest = 1.0
    for k in range(dbf.TABLE_SIZE):
        for function, table in ((math.cos, dbf.COS), (math.sin, dbf.SIN)):
            value = dbf.TABLE_AMPLITUDE * function(2 * math.pi * k / dbf.TABLE_SIZE)
            expect(table[k] == math.floor(value + 0.5), "table entry %d" % k)
            if abs(value) > 1e-6:
                closest = min(closest, abs((value + 0.5) - round(value + 0.5)))
    expect(closest > 1e-6, "a table entry lies within 1e-6 of a rounding step")
    expect(dbf.COS[0] == 2047 and dbf.SIN[256] == 2047 and dbf.COS[512] == -2047,
           "table peaks")


def snapshot(value):
    if isinstance(value, (list, tuple)):
        return [snapshot(item) for item in value]
    if isinstance(value, dict):
        return {key: snapshot(item) for key, item in value.items()}
    if hasattr(value, "__dict__"):
        return snapshot(vars(value))
    return value


def register_map():
    addresses = {dbf.ADDR_ID, dbf.ADDR_CTRL, dbf.ADDR_CARRIER_RATIO, dbf.ADDR_STATUS,
                 dbf.ADDR_SAMPLE_COUNT, dbf.ADDR_TRAJ_ADDR, dbf.ADDR_TRAJ_LO, dbf.ADDR_TRAJ_HI}
    for b in range(dbf.BEAMS):
        addresses |= {dbf.start_sample_addr(b), dbf.point_addr(b)}
    for g in range(dbf.ELEMENTS):
        addresses |= {dbf.cal_pos_addr(g), dbf.cal_offset_addr(g), dbf.cal_gain_addr(g)}
    return addresses


@check
def dwell_follows_the_beams_enabled_at_the_request():
    # Beam 0 alone loads its second point for one beam, and three more beams are enabled before
    # that point commits. Its request for the third point's job then sees four beams, so the
    # second point runs the four-beam minimum and sets DWELL_ERR.
    model = dbf.Model()
    entries = {0: [dbf.Entry(dwell=150), dbf.Entry(sx=40, dwell=dbf.min_dwell(1)),
                   dbf.Entry(sx=-40, dwell=150, last=True)]}
    for beam in range(1, dbf.BEAMS):
        entries[beam] = [dbf.Entry(dwell=150, last=True)]
    for beam, points in entries.items():
        model.write(dbf.ADDR_TRAJ_ADDR, beam << 8)
        for entry in points:
            model.write(dbf.ADDR_TRAJ_LO, entry.pack() & 0xFFFFFFFF)
            model.write(dbf.ADDR_TRAJ_HI, entry.pack() >> 32)
    model.write(dbf.ADDR_CTRL, 0x1)
    samples = [(10, -5)] * dbf.ELEMENTS
    for _ in range(100):
        model.period(1, samples)
    model.write(dbf.ADDR_CTRL, 0xF)
    for _ in range(dbf.GAP_PERIODS + 1):
        model.period(0)
    for _ in range(500):
        model.period(1, samples)
    model.finish()
    commits = [commit.sample for commit in model.commits if commit.beam == 0]
    four = dbf.min_dwell(dbf.BEAMS)
    expect(commits[:4] == [0, 150, 150 + four, 300 + four],
           "beam 0 commits at %s, expected 0, 150, %d and %d" % (commits[:4], 150 + four, 300 + four))
    expect(model.dwell_err == 0x1, "DWELL_ERR %x, expected beam 0 alone" % model.dwell_err)
    expect(not model.ambiguities, "; ".join(model.ambiguities))


def raised_point(x, offset, rho, rates):
    # beam 0 alone runs its second point, of one beam's minimum dwell, until three more beams
    # are enabled late in it and the next request raises it to the four-beam minimum
    model = dbf.Model()
    for g in range(dbf.ELEMENTS):
        model.write(dbf.cal_pos_addr(g), x & 0xFF)
        model.write(dbf.cal_offset_addr(g), offset)
        model.write(dbf.cal_gain_addr(g), 0x07FF)
    model.write(dbf.ADDR_CARRIER_RATIO, rho)
    entries = {0: [dbf.Entry(dwell=150), dbf.Entry(rx=rates[0], dwell=dbf.min_dwell(1)),
                   dbf.Entry(rx=rates[1], dwell=150, last=True)]}
    for beam in range(1, dbf.BEAMS):
        entries[beam] = [dbf.Entry(dwell=150, last=True)]
    for beam, points in entries.items():
        model.write(dbf.ADDR_TRAJ_ADDR, beam << 8)
        for entry in points:
            model.write(dbf.ADDR_TRAJ_LO, entry.pack() & 0xFFFFFFFF)
            model.write(dbf.ADDR_TRAJ_HI, entry.pack() >> 32)
    model.write(dbf.ADDR_CTRL, 0x1)
    samples = [(10, -5)] * dbf.ELEMENTS
    for _ in range(140):
        model.period(1, samples)
    model.write(dbf.ADDR_CTRL, 0xF)
    for _ in range(dbf.GAP_PERIODS + 1):
        model.period(0)
    for _ in range(200):
        model.period(1, samples)
    model.finish()
    commits = [commit.sample for commit in model.commits if commit.beam == 0]
    four = dbf.min_dwell(dbf.BEAMS)
    expect(commits[:3] == [0, 150, 150 + four],
           "beam 0 commits at %s, expected 0, 150 and %d" % (commits[:3], 150 + four))
    expect(not model.ambiguities, "; ".join(model.ambiguities))
    return model


@check
def raised_point_flags_its_dwell_as_run():
    # over one beam's minimum the second point stays inside the range and below the drift
    # limit, and over the four-beam minimum it leaves both
    model = raised_point(127, dbf.D_MAX - 40 * 127 * 127, 0, (127, -127))
    expect((model.range_err, model.dwell_err, model.phase_err) == (0x1, 0x1, 0),
           "RANGE_ERR %x, DWELL_ERR %x, PHASE_ERR %x, expected 1, 1 and 0"
           % (model.range_err, model.dwell_err, model.phase_err))
    model = raised_point(1, 200 << 16, 5000, (1, 0))
    expect((model.range_err, model.dwell_err, model.phase_err) == (0, 0x1, 0x1),
           "RANGE_ERR %x, DWELL_ERR %x, PHASE_ERR %x, expected 0, 1 and 1"
           % (model.range_err, model.dwell_err, model.phase_err))


@check
def bus_error_on_unmapped_addresses():
    listed = register_map()
    expect(len(listed) == 16 + 3 * dbf.ELEMENTS, "%d registers in the map" % len(listed))
    for addr in range(0x1000):
        expect(dbf.mapped(addr) == (addr in listed), "address 0x%03x mapped %s"
               % (addr, dbf.mapped(addr)))
        expect(dbf.slave_error(addr) == (0 if addr in listed else 1), "PSLVERR at 0x%03x" % addr)
    holes = [0x001, 0x006, 0x10B, 0x40A, 0x034, 0x0FC, 0x10C, 0x10C + 16 * (dbf.ELEMENTS - 1),
             0x100 + 16 * dbf.ELEMENTS, 0x1FC, 0x200, 0x3FC, 0x40C, 0xFFC]
    expect(all(dbf.slave_error(addr) for addr in holes), "every class of hole answers PSLVERR")

    # a hole reads zero and a write to it changes nothing
    model = weight_model(200, 2000, beam=1)
    model.write(dbf.ADDR_CTRL, 0x2)
    model.write(dbf.ADDR_CARRIER_RATIO, 0xFFFF)
    model.write(dbf.ADDR_TRAJ_ADDR, 0x2FE)
    model.write(dbf.ADDR_TRAJ_LO, 0x12345678)
    model.range_err = model.dwell_err = 0x5
    state = snapshot(model)
    for addr in range(0x1000):
        if addr not in listed:
            model.write(addr, 0xFFFFFFFF)
            expect(model.read(addr) == 0, "read of 0x%03x returns zero" % addr)
    expect(snapshot(model) == state, "writes and reads of holes leave the model as it was")
    expect(model.read(dbf.ADDR_ID) == 0x44424603, "ID reads 0x44424603")


@check
def cases_are_up_to_date():
    cases = os.path.join(ROOT, "tests", "cases")
    scratch = os.path.join(ROOT, "build", "model")
    os.makedirs(scratch, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=scratch) as directory:
        written = gen_cases.generate(directory)
        committed = sorted(name for name in os.listdir(cases)
                           if name.endswith((".cfg", ".in", ".exp")))
        expect(committed == sorted(written), "tests/cases holds exactly the generated files")
        match, mismatch, errors = filecmp.cmpfiles(directory, cases, written, shallow=False)
        expect(not mismatch and not errors,
               "regenerate tests/cases with model/gen_cases.py: %s" % ", ".join(mismatch + errors))


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
