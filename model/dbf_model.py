import math

ELEMENTS_PER_PART = 3
PARTITIONS = 4
ELEMENTS = PARTITIONS * ELEMENTS_PER_PART
BEAMS = 4
ENTRIES = 256

D_MIN = 0x0020000
D_MAX = 0x1FBFFFF
RAM_SAMPLES = 512
MU_ONE = 4096
MUTE_SAMPLES = 3
JOB_PERIODS = 4 * ELEMENTS_PER_PART + 8
REQUEST_PERIODS = 4
PHASE_LIMIT = 1 << 18
GAP_PERIODS = 160
PARTIAL_BITS = 18
# a job's last word leaves 8E + 9 clk_half edges after its start (interface specification,
# Reload bus), so no job reports sooner after its request
JOB_MIN_PERIODS = (8 * ELEMENTS_PER_PART + 9) // 2
# the specification bounds the end of a job but not the step from its end to STATUS, so the
# model allows this many periods for it and the cases keep every STATUS access that far away.
FLAG_PERIODS = 12
# an access issued at a line is done in the core within this many lines, which the bench checks
ACCESS_LINES = 8

# the longest a job can take from its request, waiting behind every other beam
JOB_WINDOW = REQUEST_PERIODS + BEAMS * JOB_PERIODS + 2

ID_VALUE = 0x44424603
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_CARRIER_RATIO = 0x008
ADDR_STATUS = 0x00C
ADDR_SAMPLE_COUNT = 0x010
ADDR_START_SAMPLE = 0x014
ADDR_POINT = 0x024
ADDR_CAL = 0x100
ADDR_TRAJ_ADDR = 0x400
ADDR_TRAJ_LO = 0x404
ADDR_TRAJ_HI = 0x408

STATUS_MASK = 0x00FFFF0F

TABLE_SIZE = 1024
TABLE_AMPLITUDE = 2047
COS = [math.floor(TABLE_AMPLITUDE * math.cos(2 * math.pi * k / TABLE_SIZE) + 0.5)
       for k in range(TABLE_SIZE)]
SIN = [math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * k / TABLE_SIZE) + 0.5)
       for k in range(TABLE_SIZE)]


def start_sample_addr(beam):
    return ADDR_START_SAMPLE + 4 * beam


def point_addr(beam):
    return ADDR_POINT + 4 * beam


def cal_pos_addr(element):
    return ADDR_CAL + 16 * element


def cal_offset_addr(element):
    return ADDR_CAL + 16 * element + 4


def cal_gain_addr(element):
    return ADDR_CAL + 16 * element + 8


def mapped(addr):
    addr &= 0xFFF
    if addr & 0x3:
        return False
    if addr <= ADDR_POINT + 4 * (BEAMS - 1):
        return True
    if ADDR_CAL <= addr < ADDR_CAL + 16 * ELEMENTS:
        return addr % 16 < 12
    return addr in (ADDR_TRAJ_ADDR, ADDR_TRAJ_LO, ADDR_TRAJ_HI)


def slave_error(addr):
    # PSLVERR of an access served outside a reset
    return 0 if mapped(addr) else 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp_delay(delay):
    return max(D_MIN, min(D_MAX, delay))


def min_dwell(beams):
    return beams * JOB_PERIODS + 8


def popcount(value):
    return bin(value & 0xF).count("1")


# arithmetic

def farrow(a, b, c, d, mu):
    k0 = 6 * b
    k1 = -2 * a - 3 * b + 6 * c - d
    k2 = 3 * a - 6 * b + 3 * c
    k3 = -a + 3 * b - 3 * c + d
    h2 = k2 + ((k3 * mu) >> 12)
    h1 = k1 + ((h2 * mu) >> 12)
    return k0 + ((h1 * mu) >> 12)


def mu_of(delay):
    return MU_ONE - ((delay >> 4) & 0xFFF)


def weigh(y_i, y_q, w_i, w_q):
    return (y_i * w_i - y_q * w_q) >> 9, (y_i * w_q + y_q * w_i) >> 9


def beam_value(partials):
    return saturate((sum(partials) + 2) >> 2, 16)


# register formats

class Entry:
    FIELDS = (("sx", 0, 14, True), ("sy", 14, 14, True), ("rx", 28, 8, True),
              ("ry", 36, 8, True), ("taper", 44, 8, False), ("dwell", 52, 11, False),
              ("last", 63, 1, False))

    def __init__(self, sx=0, sy=0, rx=0, ry=0, taper=128, dwell=0, last=False):
        self.sx = sx
        self.sy = sy
        self.rx = rx
        self.ry = ry
        self.taper = taper
        self.dwell = dwell
        self.last = int(bool(last))
        for name, _, bits, is_signed in self.FIELDS:
            value = getattr(self, name)
            low = -(1 << (bits - 1)) if is_signed else 0
            high = (1 << (bits - 1)) if is_signed else (1 << bits)
            if not low <= value < high:
                raise ValueError("entry field %s = %d out of range" % (name, value))

    def pack(self):
        word = 0
        for name, shift, bits, _ in self.FIELDS:
            word |= (getattr(self, name) & ((1 << bits) - 1)) << shift
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, shift, bits, is_signed in cls.FIELDS:
            field = (word >> shift) & ((1 << bits) - 1)
            values[name] = to_signed(field, bits) if is_signed else field
        return cls(**values)


class Element:
    def __init__(self, x=0, y=0, offset=0, g_i=0, g_q=0):
        if not (fits(x, 8) and fits(y, 8) and fits(g_i, 12) and fits(g_q, 12)):
            raise ValueError("calibration field out of range")
        if not 0 <= offset < (1 << 25):
            raise ValueError("calibration offset out of range")
        self.x = x
        self.y = y
        self.offset = offset
        self.g_i = g_i
        self.g_q = g_q

    def words(self):
        position = (self.x & 0xFF) | (self.y & 0xFF) << 8
        gain = (self.g_i & 0xFFF) | (self.g_q & 0xFFF) << 16
        return position, self.offset, gain

    @classmethod
    def from_words(cls, position, offset, gain):
        return cls(to_signed(position, 8), to_signed(position >> 8, 8), offset & 0x1FFFFFF,
                   to_signed(gain, 12), to_signed(gain >> 16, 12))


# steering engine

class PointLoad:
    def __init__(self, entry_index, entry, dwell, loads, range_err, dwell_err, phase_err,
                 weight_err, limited):
        self.entry_index = entry_index
        self.entry = entry
        self.dwell = dwell
        self.loads = loads
        self.range_err = range_err
        self.dwell_err = dwell_err
        self.phase_err = phase_err
        self.weight_err = weight_err
        self.limited = limited

    def outcome(self):
        return self.dwell, self.range_err, self.dwell_err, self.phase_err, self.weight_err

    def flag_bits(self, beam_index):
        bits = (self.range_err << 8 | self.dwell_err << 12 | self.phase_err << 16
                | self.weight_err << 20)
        return bits << beam_index


def steer_element(entry, element, rho, dwell):
    geo = element.x * entry.sx + element.y * entry.sy
    draw = element.offset + geo * 64
    delay = clamp_delay(draw)
    rate = element.x * entry.rx + element.y * entry.ry
    dend = draw + rate * dwell
    phase = ((rho * geo) >> 6) % TABLE_SIZE
    cos_value = COS[phase]
    sin_value = SIN[phase]
    t_i = (element.g_i * cos_value + element.g_q * sin_value) >> 11
    t_q = (element.g_q * cos_value - element.g_i * sin_value) >> 11
    tapered_i = (t_i * entry.taper) >> 7
    tapered_q = (t_q * entry.taper) >> 7
    w_i = saturate(tapered_i, 12)
    w_q = saturate(tapered_q, 12)
    limited = (not fits(tapered_i, 12), not fits(tapered_q, 12))
    drift = abs(rate) * dwell * rho
    out_of_range = not (D_MIN <= draw <= D_MAX and D_MIN <= dend <= D_MAX)
    return (delay, rate, w_i, w_q), out_of_range, drift > PHASE_LIMIT, limited


def steer(entry_index, entry, elements, rho, beams_enabled, raised=None):
    minimum = min_dwell(beams_enabled)
    dwell = max(entry.dwell, minimum) if raised is None else raised
    loads = []
    range_err = False
    phase_err = False
    limited = []
    for element in elements:
        load, out_of_range, drifts, element_limited = steer_element(entry, element, rho, dwell)
        if not fits(load[1], 17):
            raise ValueError("rate does not fit 17 bits")
        loads.append(load)
        range_err = range_err or out_of_range
        phase_err = phase_err or drifts
        limited.append(element_limited)
    weight_err = any(any(pair) for pair in limited)
    return PointLoad(entry_index, entry, dwell, loads, range_err, entry.dwell < minimum,
                     phase_err, weight_err, limited)


# sample-level model of the block

class Job:
    def __init__(self, entry_index, request):
        self.entry_index = entry_index
        self.request = request
        self.reported = False


class Commit:
    def __init__(self, beam, sample, load, first, jumps, steps):
        self.beam = beam
        self.sample = sample
        self.load = load
        self.first = first
        self.jumps = jumps
        self.steps = steps


class BeamState:
    def __init__(self):
        self.enabled = False
        self.active = False
        self.starting = False
        self.stopping = False
        self.job = None
        self.entry_index = 0
        self.start_sample = 0
        self.next_commit = None
        self.point_start = None
        self.point_dwell = 0
        self.point_load = None
        self.point_job = None
        self.request_line = None
        self.delay = [D_MIN] * ELEMENTS
        self.committed = [D_MIN] * ELEMENTS
        self.limits = set()
        self.rate = [0] * ELEMENTS
        self.weight = [(0, 0)] * ELEMENTS
        self.mute = [0] * ELEMENTS


class Model:
    def __init__(self, ram_contents=None, trajectory_contents=None):
        self.ctrl = 0
        self.rho = 0
        self.range_err = 0
        self.dwell_err = 0
        self.phase_err = 0
        self.weight_err = 0
        self.undecided = 0
        self.reports = []
        self.cal = [[0, 0, 0] for _ in range(ELEMENTS)]
        if trajectory_contents is None:
            trajectory_contents = [[0] * ENTRIES for _ in range(BEAMS)]
        self.trajectory = [list(words) for words in trajectory_contents]
        self.traj_addr = 0
        self.traj_staging = 0
        self.traj_held = 0
        if ram_contents is None:
            ram_contents = [[(0, 0)] * ELEMENTS for _ in range(RAM_SAMPLES)]
        self.ram = [list(row) for row in ram_contents]
        self.fill = 0
        self.samples = 0
        self.line = 0
        self.sequence = 0
        self.streaming = False
        self.last_write_line = None
        self.ctrl_history = [((-1, 0), 0)]
        self.beams = [BeamState() for _ in range(BEAMS)]
        self.commits = []
        self.ambiguities = []

    def _now(self):
        self.sequence += 1
        return (self.line if self.streaming else -1, self.sequence)

    def _ambiguous(self, text):
        self.ambiguities.append("line %d: %s" % (self.line, text))

    def elements(self):
        return [Element.from_words(*words) for words in self.cal]

    # register access

    def write(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if not mapped(addr):
            return
        if self.streaming:
            if addr not in (ADDR_CTRL, ADDR_STATUS):
                raise ValueError("only CTRL and STATUS may be written while samples stream")
            self._report_ended(self.line)
            if addr == ADDR_CTRL:
                self.last_write_line = self.line
        if addr == ADDR_CTRL:
            self._write_ctrl(data & 0xF)
        elif addr == ADDR_CARRIER_RATIO:
            self.rho = data & 0xFFFF
        elif addr == ADDR_STATUS:
            clear = data & 0x00FFFF00
            if self.streaming:
                racing = self._racing(self.line, self.line + ACCESS_LINES)
                if racing & clear:
                    self._ambiguous("STATUS cleared while a job may report bits 0x%06x" % racing)
            elif any(beam.job is not None and not beam.job.reported for beam in self.beams):
                self._ambiguous("STATUS cleared while a job may run")
            self._clear_flags(clear)
        elif ADDR_CAL <= addr < ADDR_CAL + 16 * ELEMENTS and addr % 16 < 12:
            element = (addr - ADDR_CAL) // 16
            field = (addr % 16) // 4
            masks = (0xFFFF, 0x1FFFFFF, 0x0FFF0FFF)
            self.cal[element][field] = data & masks[field]
        elif addr == ADDR_TRAJ_ADDR:
            self.traj_addr = data & 0x3FF
        elif addr == ADDR_TRAJ_LO:
            self.traj_staging = data
        elif addr == ADDR_TRAJ_HI:
            beam = self.traj_addr >> 8
            entry = self.traj_addr & 0xFF
            self.trajectory[beam][entry] = data << 32 | self.traj_staging
            self._advance_traj_addr()

    def read(self, addr):
        addr &= 0xFFF
        if not mapped(addr):
            return 0
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.ctrl
        if addr == ADDR_CARRIER_RATIO:
            return self.rho
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_SAMPLE_COUNT:
            return self.samples & 0xFFFF
        for beam in range(BEAMS):
            if addr == start_sample_addr(beam):
                return self.beams[beam].start_sample & 0xFFFF
            if addr == point_addr(beam):
                return self.beams[beam].entry_index
        if ADDR_CAL <= addr < ADDR_CAL + 16 * ELEMENTS and addr % 16 < 12:
            return self.cal[(addr - ADDR_CAL) // 16][(addr % 16) // 4]
        if addr == ADDR_TRAJ_ADDR:
            return self.traj_addr
        if addr == ADDR_TRAJ_LO:
            word = self.trajectory[self.traj_addr >> 8][self.traj_addr & 0xFF]
            self.traj_held = word >> 32
            return word & 0xFFFFFFFF
        if addr == ADDR_TRAJ_HI:
            self._advance_traj_addr()
            return self.traj_held
        return 0

    def flags(self):
        return (self.range_err << 8 | self.dwell_err << 12 | self.phase_err << 16
                | self.weight_err << 20)

    def status(self):
        running = sum(1 << b for b in range(BEAMS) if self.beams[b].active)
        return running | self.flags()

    def _clear_flags(self, clear):
        self.range_err &= ~(clear >> 8) & 0xF
        self.dwell_err &= ~(clear >> 12) & 0xF
        self.phase_err &= ~(clear >> 16) & 0xF
        self.weight_err &= ~(clear >> 20) & 0xF
        self.undecided &= ~clear

    def read_at_line(self, addr):
        # a read while samples stream, placed away from every report that could change it
        if addr == ADDR_STATUS:
            self._report_ended(self.line)
            racing = self._racing(self.line, self.line + ACCESS_LINES) & ~self.flags()
            if racing:
                self._ambiguous("STATUS read while a job may report bits 0x%06x" % racing)
            if self.undecided:
                self._ambiguous("STATUS read while bits 0x%06x rest on a race" % self.undecided)
        return self.read(addr)

    def race_trial(self, beam_index, clear, last_line):
        # STATUS before and after the report of beam_index's pending job, for a bench that
        # places its own access against that report; the cleared bits stay undecided until
        # a later clear or report decides them
        self._report_ended(self.line)
        job = self.beams[beam_index].job
        if job is None or job.reported or not self.beams[beam_index].enabled:
            raise ValueError("race trial of beam %d without a pending job" % beam_index)
        first, last = self._report_window(beam_index, job)
        if not self.line + ACCESS_LINES < first or not last < last_line:
            raise ValueError("race trial at line %d does not hold the report window %d to %d"
                             % (self.line, first, last))
        if self._racing(self.line, last_line + ACCESS_LINES, skip=job):
            self._ambiguous("race trial of beam %d meets another report" % beam_index)
        before = self.status()
        load = self._run_job(beam_index, job, last_line)
        self._report(beam_index, job, load)
        after = self.status()
        self.undecided |= clear & after & 0x00FFFF00
        return before, after

    def reset_core(self):
        self.ctrl = 0
        self.rho = 0
        self.range_err = 0
        self.dwell_err = 0
        self.phase_err = 0
        self.weight_err = 0
        self.undecided = 0
        self.reports = []
        self.cal = [[0, 0, 0] for _ in range(ELEMENTS)]
        self.traj_addr = 0
        self.traj_staging = 0
        self.traj_held = 0
        self.fill = 0
        self.samples = 0
        self.streaming = False
        self.last_write_line = None
        self.ctrl_history = [((-1, 0), 0)]
        self.beams = [BeamState() for _ in range(BEAMS)]

    def _advance_traj_addr(self):
        self.traj_addr = (self.traj_addr & 0x300) | ((self.traj_addr + 1) & 0xFF)

    def _write_ctrl(self, value):
        now = self._now()
        previous = self.ctrl
        self.ctrl = value
        self.ctrl_history.append((now, value))
        for b, beam in enumerate(self.beams):
            bit = 1 << b
            if value & bit and not previous & bit:
                beam.enabled = True
                beam.starting = True
                beam.stopping = False
                beam.job = Job(0, now)
            elif previous & bit and not value & bit:
                beam.enabled = False
                beam.starting = False
                beam.stopping = beam.active
                if beam.job is not None:
                    self._drop_job(b, beam.job)
                    beam.job = None

    # steering jobs

    def _beams_during(self, beam_index, job, until_line):
        # every count of enabled beams that the job can see, from its request to its latest end
        request_line = job.request[0]
        last = -1 if request_line < 0 else request_line + JOB_WINDOW
        if until_line is not None:
            last = min(last, until_line)
        values = set()
        for stamp, value in self.ctrl_history:
            if stamp <= job.request:
                values = {value}
            elif stamp[0] <= last:
                values.add(value)
        counts = {popcount(value) for value in values if value >> beam_index & 1}
        return sorted(counts) or [max(1, popcount(self.ctrl))]

    def _run_job(self, beam_index, job, until_line):
        entry = Entry.unpack(self.trajectory[beam_index][job.entry_index])
        elements = self.elements()
        results = [steer(job.entry_index, entry, elements, self.rho, count)
                   for count in self._beams_during(beam_index, job, until_line)]
        if len({result.outcome() for result in results}) > 1:
            self._ambiguous("beam %d entry %d depends on when its job runs among enable changes"
                            % (beam_index, job.entry_index))
        return results[0]

    def _new_flags(self, beam_index, load):
        return bool(load.flag_bits(beam_index) & ~self.flags())

    def _set_flags(self, beam_index, load):
        bit = 1 << beam_index
        if load.range_err:
            self.range_err |= bit
        if load.dwell_err:
            self.dwell_err |= bit
        if load.phase_err:
            self.phase_err |= bit
        if load.weight_err:
            self.weight_err |= bit
        self.undecided &= ~load.flag_bits(beam_index)

    def _report_window(self, beam_index, job):
        # lines between which the job's flags can reach STATUS
        request = job.request[0]
        if request < 0:
            return -1, -1
        counts = self._beams_during(beam_index, job, None)
        return (request + JOB_MIN_PERIODS,
                request + max(counts) * JOB_PERIODS + 2 + FLAG_PERIODS)

    def _report(self, beam_index, job, load):
        first, last = self._report_window(beam_index, job)
        self._set_flags(beam_index, load)
        self.reports.append((first, last, load.flag_bits(beam_index), job))
        job.reported = True

    def _report_ended(self, line):
        for b, beam in enumerate(self.beams):
            job = beam.job
            if job is None or job.reported or not beam.enabled:
                continue
            if self._report_window(b, job)[1] < line:
                self._report(b, job, self._run_job(b, job, line))

    def _racing(self, first_line, last_line, skip=None):
        # flag bits that a report may change between the two lines
        bits = 0
        for first, last, flag_bits, job in self.reports:
            if job is not skip and first <= last_line and last >= first_line:
                bits |= flag_bits
        for b, beam in enumerate(self.beams):
            job = beam.job
            if job is None or job is skip or job.reported or not beam.enabled:
                continue
            first, last = self._report_window(b, job)
            if first <= last_line and last >= first_line:
                bits |= self._run_job(b, job, last_line).flag_bits(b)
        return bits

    def _counts_at(self, beam_index, line):
        # counts of enabled beams that the core may see at a line while the beam itself is
        # enabled, since a write issued at a line is done in the core within ACCESS_LINES lines
        values = set()
        for stamp, value in self.ctrl_history:
            if stamp[0] + ACCESS_LINES <= line:
                values = {value}
            elif stamp[0] <= line + 1:
                values.add(value)
        return {popcount(value) for value in values if value >> beam_index & 1}

    def _check_requests(self, line):
        # a point runs at least the minimum for the beams enabled when its request for the next
        # point's job reaches the engine, and a longer run sets DWELL_ERR there
        for b, beam in enumerate(self.beams):
            request = beam.request_line
            if request is None or request + 1 > line:
                continue
            beam.request_line = None
            if not beam.enabled or not beam.active or beam.stopping:
                continue
            counts = self._counts_at(b, request)
            if not counts:
                continue
            dwells = {max(beam.point_dwell, min_dwell(count)) for count in counts}
            if len(dwells) > 1:
                self._ambiguous("beam %d point from sample %d runs %s samples, as CTRL is written "
                                "near its request" % (b, beam.point_start, sorted(dwells)))
            dwell = max(dwells)
            if dwell > beam.point_dwell:
                beam.next_commit = beam.point_start + dwell
                bit = 1 << b
                self.dwell_err |= bit
                self.undecided &= ~(bit << 12)
                report = Job(-1, (request, 0))
                report.reported = True
                self.reports.append((request, request + FLAG_PERIODS, bit << 12, report))
                # RANGE_ERR and PHASE_ERR over the dwell as run, at the request or with the
                # point's own job report if that comes later
                load = beam.point_load
                raised = steer(load.entry_index, load.entry, self.elements(), self.rho,
                               max(counts), dwell)
                flag_bits = (raised.range_err << 8 | raised.phase_err << 16) << b
                if flag_bits:
                    self.range_err |= (flag_bits >> 8) & 0xF
                    self.phase_err |= (flag_bits >> 16) & 0xF
                    self.undecided &= ~flag_bits
                    last = max(request + FLAG_PERIODS,
                               self._report_window(b, beam.point_job)[1])
                    self.reports.append((request, last, flag_bits, report))

    def _drop_job(self, beam_index, job):
        if job.reported:
            return
        first, _ = self._report_window(beam_index, job)
        # a disable done in the core before the job's shortest end cuts it, and it reports nothing
        if self.streaming and self.line + ACCESS_LINES < first:
            return
        load = self._run_job(beam_index, job, self.line)
        if self._new_flags(beam_index, load):
            self._ambiguous("beam %d disabled while the job of entry %d may set flags"
                            % (beam_index, job.entry_index))

    def finish(self):
        self._check_requests(self.line + REQUEST_PERIODS + 2)
        self._report_ended(self.line)
        for b, beam in enumerate(self.beams):
            if beam.stopping:
                beam.active = False
                beam.stopping = False
            if beam.job is None or not beam.enabled or beam.job.reported:
                continue
            load = self._run_job(b, beam.job, None)
            if self._new_flags(b, load):
                self._ambiguous("beam %d entry %d sets flags before its commit"
                                % (b, beam.job.entry_index))
            self._report(b, beam.job, load)

    # datapath

    def period(self, valid, samples=None):
        self.streaming = True
        self._check_requests(self.line)
        output = None
        if valid:
            if self.last_write_line is not None:
                if self.line - self.last_write_line <= GAP_PERIODS:
                    raise ValueError("a write at line %d has fewer than %d invalid periods after it"
                                     % (self.last_write_line, GAP_PERIODS))
                self.last_write_line = None
            output = self._sample(samples)
        self.line += 1
        return output

    def _tap(self, sample, element, index):
        age = sample - index
        if age < 0 or age >= RAM_SAMPLES:
            raise ValueError("tap outside the delay RAM")
        if age >= self.fill:
            return 0, 0
        return self.ram[index % RAM_SAMPLES][element]

    def _commit(self, beam_index, beam, sample, first):
        load = self._run_job(beam_index, beam.job, self.line)
        if not beam.job.reported:
            self._report(beam_index, beam.job, load)
        jumps = 0
        steps = []
        for g in range(ELEMENTS):
            delay, rate, w_i, w_q = load.loads[g]
            # the window holds the taps of the previous sample, so a jump is judged against
            # the delay of that sample and not against its value stepped by R
            running = beam.delay[g]
            jump = abs((delay >> 16) - (running >> 16)) > 1
            if first or jump:
                beam.mute[g] = MUTE_SAMPLES
                jumps |= 1 << g
            stepped = clamp_delay(running + beam.rate[g])
            steps.append(((delay >> 16) - (running >> 16),
                          (delay >> 16) - (beam.committed[g] >> 16),
                          (delay >> 16) - (stepped >> 16)))
            beam.delay[g] = delay
            beam.committed[g] = delay
            beam.rate[g] = rate
            beam.weight[g] = (w_i, w_q)
        beam.active = True
        beam.starting = False
        beam.entry_index = load.entry_index
        if first:
            beam.start_sample = sample
        beam.next_commit = sample + load.dwell
        beam.point_start = sample
        beam.point_dwell = load.dwell
        beam.point_load = load
        beam.point_job = beam.job
        beam.request_line = self.line + REQUEST_PERIODS
        following = 0 if load.entry.last else (load.entry_index + 1) % ENTRIES
        beam.job = Job(following, (self.line + REQUEST_PERIODS, 0))
        self.commits.append(Commit(beam_index, sample, load, first, jumps, steps))

    def _sample(self, samples):
        if samples is None or len(samples) != ELEMENTS:
            raise ValueError("a valid period needs one sample for each element")
        sample = self.samples
        self.ram[sample % RAM_SAMPLES] = [tuple(pair) for pair in samples]
        self.fill = min(self.fill + 1, RAM_SAMPLES)
        output = []
        for b, beam in enumerate(self.beams):
            if beam.stopping:
                beam.active = False
                beam.stopping = False
                beam.next_commit = None
            if beam.starting:
                self._commit(b, beam, sample, True)
            elif beam.active and sample == beam.next_commit:
                self._commit(b, beam, sample, False)
            elif beam.active:
                for g in range(ELEMENTS):
                    beam.delay[g] = clamp_delay(beam.delay[g] + beam.rate[g])
            if beam.active:
                for delay in beam.delay:
                    if delay == D_MIN:
                        beam.limits.add(D_MIN)
                    if delay == D_MAX:
                        beam.limits.add(D_MAX)
                output.append(self._beam_sample(beam, sample))
            else:
                output.append((0, 0))
        self.samples += 1
        return output

    def _beam_sample(self, beam, sample):
        partials_i = []
        partials_q = []
        for p in range(PARTITIONS):
            partial_i = 0
            partial_q = 0
            for j in range(ELEMENTS_PER_PART):
                g = ELEMENTS_PER_PART * p + j
                if beam.mute[g]:
                    beam.mute[g] -= 1
                    continue
                c_i, c_q = self.contribution(beam, g, sample)
                partial_i += c_i
                partial_q += c_q
            if not (fits(partial_i, PARTIAL_BITS) and fits(partial_q, PARTIAL_BITS)):
                raise ArithmeticError("partial beam overflows %d bits" % PARTIAL_BITS)
            partials_i.append(partial_i)
            partials_q.append(partial_q)
        return beam_value(partials_i), beam_value(partials_q)

    def taps(self, beam, g, sample):
        delay = beam.delay[g]
        m = sample - (delay >> 16)
        return [self._tap(sample, g, k) for k in (m - 2, m - 1, m, m + 1)]

    def contribution(self, beam, g, sample):
        taps = self.taps(beam, g, sample)
        mu = mu_of(beam.delay[g])
        y_i = farrow(*[tap[0] for tap in taps], mu)
        y_q = farrow(*[tap[1] for tap in taps], mu)
        if not (fits(y_i, 14) and fits(y_q, 14)):
            raise ArithmeticError("Farrow output overflows 14 bits")
        w_i, w_q = beam.weight[g]
        return weigh(y_i, y_q, w_i, w_q)

    def expected_reads(self):
        if self.undecided:
            self._ambiguous("reads after the stream while bits 0x%06x rest on a race"
                            % self.undecided)
        reads = [(ADDR_ID, ID_VALUE, 0xFFFFFFFF),
                 (ADDR_CTRL, self.ctrl, 0xF),
                 (ADDR_CARRIER_RATIO, self.rho, 0xFFFF),
                 (ADDR_STATUS, self.status(), STATUS_MASK),
                 (ADDR_SAMPLE_COUNT, self.samples & 0xFFFF, 0xFFFF)]
        for b, beam in enumerate(self.beams):
            if beam.active:
                reads.append((point_addr(b), beam.entry_index, 0xFF))
                reads.append((start_sample_addr(b), beam.start_sample & 0xFFFF, 0xFFFF))
        return reads


# sample packing

def unpack_element(word):
    return to_signed(word, 8), to_signed(word >> 8, 8)


def pack_element(i, q):
    return (q & 0xFF) << 8 | (i & 0xFF)
