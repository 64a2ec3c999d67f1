# Backprojector reference model

import numpy

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

ADDRESS_VIEWS = 0x010
ADDRESS_ANGLE = 0x014
ADDRESS_SCALE = 0x018
ADDRESS_ORIGIN = 0x01C
ADDRESS_DETECTOR = 0x020
ADDRESS_ROW_STEP = 0x024
ADDRESS_ROW = [0x030, 0x034, 0x038, 0x03C]

TAG_END_OF_VIEW = 1 << 13
TAG_START_OF_VIEW = 1 << 14
TAG_START_OF_PASS = 1 << 15


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cordic(angle):
    a = angle & MASK16

    # fold the left half plane onto the right one
    negate = ((a >> 15) ^ (a >> 14)) & 1
    if negate:
        a = (a + 32768) & MASK16

    # rotate towards the angle
    z = signed(a, 16)
    x = 9949
    y = 0
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)

    if negate:
        x = -x
        y = -y

    cosine = min(16384, max(-16384, x))
    sine = min(16384, max(-16384, y))
    return cosine, sine


class Registers:
    """Configuration of one pass, decoded from its register writes."""

    def __init__(self, writes):
        value = {}
        for address, data in writes:
            value[address & 0xFFC] = data & MASK32

        def field(address):
            return value.get(address, 0)

        self.views = field(ADDRESS_VIEWS) & 0x7FFF
        if self.views == 0:
            self.views = 1
        self.angle_start = field(ADDRESS_ANGLE) & MASK16
        self.angle_step = (field(ADDRESS_ANGLE) >> 16) & MASK16
        self.ratio = field(ADDRESS_SCALE) & 0x3FFF
        self.depth = (field(ADDRESS_SCALE) >> 16) & 0x3FFF
        self.origin_x = signed(field(ADDRESS_ORIGIN), 10)
        self.origin_y = signed(field(ADDRESS_ORIGIN) >> 16, 10)
        self.centre = field(ADDRESS_DETECTOR) & 0xFFFFFF
        self.groups = (field(ADDRESS_DETECTOR) >> 24) & 0xFF
        self.row_step = signed(field(ADDRESS_ROW_STEP), 16)
        self.rows = [signed(field(address), 16) for address in ADDRESS_ROW]


def encode_registers(views, angle_start, angle_step, ratio, depth, origin_x, origin_y,
                     centre, groups, row_step, rows):
    return [
        (ADDRESS_VIEWS, views & 0x7FFF),
        (ADDRESS_ANGLE, (angle_start & MASK16) | ((angle_step & MASK16) << 16)),
        (ADDRESS_SCALE, (ratio & 0x3FFF) | ((depth & 0x3FFF) << 16)),
        (ADDRESS_ORIGIN, (origin_x & 0x3FF) | ((origin_y & 0x3FF) << 16)),
        (ADDRESS_DETECTOR, (centre & 0xFFFFFF) | ((groups & 0xFF) << 24)),
        (ADDRESS_ROW_STEP, row_step & MASK16),
    ] + [(ADDRESS_ROW[k], rows[k] & MASK16) for k in range(4)]


class ViewGeometry:
    """Header of one view as the geometry sequencer computes it."""

    def __init__(self, registers, view):
        self.view = view
        self.angle = (registers.angle_start + view * registers.angle_step) & MASK16
        self.cosine, self.sine = cordic(self.angle)

        # scale by the channel and row pitches
        self.c = (registers.ratio * self.cosine) >> 14
        self.s = (registers.ratio * self.sine) >> 14
        self.ex = (-(registers.depth * self.sine)) >> 14
        self.ey = (registers.depth * self.cosine) >> 14

        # offset to the block's first voxel
        self.t0 = self.c * registers.origin_x + self.s * registers.origin_y
        self.s0 = self.ex * registers.origin_x + self.ey * registers.origin_y

        # step the row coordinates per view
        self.rows = [signed(registers.rows[k] - view * registers.row_step, 16) for k in range(4)]

        self.xmajor = abs(self.c) >= abs(self.s) or view == 0
        self.first = view == 0
        self.last = view == registers.views - 1
        self.centre = registers.centre
        self.groups = registers.groups


def lane_tile(lane):
    return lane % 4, lane // 4


def lane_crops(geometry, lane):
    """Return ([g0 even, g0 odd], [fits even, fits odd]) of one lane."""
    column, row = lane_tile(lane)
    tt = geometry.t0 + 32 * column * geometry.c + 32 * row * geometry.s
    tlo = tt + min(0, 31 * geometry.c) + min(0, 31 * geometry.s)
    thi = tt + max(0, 31 * geometry.c) + max(0, 31 * geometry.s)

    crops = []
    fits = []
    for low, high in ((geometry.centre + tlo, geometry.centre + thi),
                      (geometry.centre - thi, geometry.centre - tlo)):
        g0 = min(127, max(-128, low >> 15))
        crops.append(g0)
        fits.append((high >> 12) <= 8 * g0 + 62)
    return crops, fits


def walk_pairs(xmajor):
    """Pairs (m, b) in walk order."""
    pairs = []
    if xmajor:
        for b in range(32):
            columns = range(16) if b % 2 == 0 else range(15, -1, -1)
            pairs.extend((m, b) for m in columns)
    else:
        for m in range(16):
            rows = range(32) if m % 2 == 0 else range(31, -1, -1)
            pairs.extend((m, b) for b in rows)
    return pairs


def walk_voxels(xmajor):
    """Voxels (a, b) in walk order."""
    voxels = []
    for m, b in walk_pairs(xmajor):
        voxels.append((2 * m, b))
        voxels.append((2 * m + 1, b))
    return voxels


def pair_bank(m, b):
    return (m + b) % 2


def pair_address(m, b):
    return 8 * b + m // 2


class LaneView:
    """Rays of every voxel of one lane in one view, as arrays indexed [k, b, a]."""

    def __init__(self, geometry, lane, crops):
        column, row = lane_tile(lane)
        a = numpy.arange(32, dtype=numpy.int64)
        b = numpy.arange(32, dtype=numpy.int64)
        dx = (32 * column + a)[None, :]
        dy = (32 * row + b)[:, None]

        # channel and depth terms, exact
        t = geometry.t0 + geometry.c * dx + geometry.s * dy
        s = geometry.s0 + geometry.ex * dx + geometry.ey * dy

        shape = (4, 32, 32)
        self.iu = numpy.zeros(shape, numpy.int64)
        self.fu = numpy.zeros(shape, numpy.int64)
        self.iq = numpy.zeros(shape, numpy.int64)
        self.fq = numpy.zeros(shape, numpy.int64)
        self.weight = numpy.zeros(shape, numpy.int64)
        self.window_channel = numpy.zeros(shape, numpy.int64)
        self.ray = numpy.zeros(shape, bool)

        for k in range(4):
            sign = 1 if k % 2 == 0 else -1
            u = geometry.centre + sign * t
            q = geometry.rows[k] + sign * s
            iu = u >> 12
            iq = q >> 12
            qq = q >> 4
            weight = numpy.where((qq >= 0) & (qq <= 1792),
                                 numpy.minimum(256, numpy.minimum(qq, 1792 - qq)), 0)
            w = iu - 8 * crops[k % 2]

            self.iu[k] = iu
            self.fu[k] = (u >> 4) & 0xFF
            self.iq[k] = iq
            self.fq[k] = (q >> 4) & 0xFF
            self.weight[k] = weight
            self.window_channel[k] = w
            self.ray[k] = ((weight > 0) & (iq >= 0) & (iq <= 6)
                           & (iu >= 0) & (iu <= 8 * geometry.groups - 2)
                           & (w >= 0) & (w <= 62))

        self.count = self.ray.sum(axis=0)

    def results(self, detector, written):
        """Voxel results R [b, a] from the view's detector samples [k, row, channel]."""
        numerator = numpy.zeros((32, 32), numpy.int64)
        denominator = numpy.zeros((32, 32), numpy.int64)
        lone = numpy.zeros((32, 32), numpy.int64)
        channels = detector.shape[2]

        for k in range(4):
            ray = self.ray[k]
            iu = numpy.where(ray, self.iu[k], 0)
            iq = numpy.where(ray, self.iq[k], 0)
            assert (iu + 1 < channels).all()

            # check that every sample read was loaded
            for row_offset in (0, 1):
                for channel_offset in (0, 1):
                    loaded = written[k, iq + row_offset, iu + channel_offset]
                    assert (loaded | ~ray).all(), "a ray reads a sample that was not sent"

            # interpolate channel first, then row
            fu = self.fu[k]
            fq = self.fq[k]
            x00 = detector[k, iq, iu]
            x10 = detector[k, iq, iu + 1]
            x01 = detector[k, iq + 1, iu]
            x11 = detector[k, iq + 1, iu + 1]
            a0 = x00 * (256 - fu) + x10 * fu
            a1 = x01 * (256 - fu) + x11 * fu
            p = (a0 * (256 - fq) + a1 * fq) >> 16
            assert ((p >= -32768) & (p <= 32767)).all()

            weighted = self.weight[k] * p
            numerator += numpy.where(ray, weighted, 0)
            denominator += numpy.where(ray, self.weight[k], 0)
            lone += numpy.where(ray, p, 0)

        # normalize, rounding toward zero
        safe = numpy.where(denominator > 0, denominator, 1)
        quotient = numpy.abs(numerator) // safe
        quotient = numpy.where(numerator < 0, -quotient, quotient)
        result = numpy.where(self.count == 0, 0, numpy.where(self.count == 1, lone, quotient))
        return result


def accumulate(sums, result, first):
    """Write the first view's results, add the later ones with a 32-bit wrap."""
    if first:
        return result.copy()
    total = (sums + result) & MASK32
    return numpy.where(total >= 1 << 31, total - (1 << 32), total)


def split_views(beats):
    """Group a pass's beats into views as the distributor accepts them."""
    views = []
    current = None
    started = False
    for tag, samples in beats:
        if not started:
            if tag & TAG_START_OF_PASS and tag & TAG_START_OF_VIEW:
                started = True
            else:
                continue

        # drop a view's tail until the next start of view
        if tag & TAG_START_OF_VIEW:
            current = []
            views.append(current)
        elif current is None:
            continue

        current.append((tag, samples))
        if tag & TAG_END_OF_VIEW:
            current = None
    return views


def beat_fields(tag):
    return tag & 0x7F, (tag >> 9) & 3, (tag >> 11) & 3


class Block:
    """Voxel sums and result held bit of every lane."""

    def __init__(self, lanes_per_partition=2):
        self.lanes = 8 * lanes_per_partition
        self.sums = numpy.zeros((self.lanes, 32, 32), numpy.int64)
        self.held = False
        self.drained = []

    def output_beats(self):
        """Held sums as output beats, lane-major, each [v0, v1, v2, v3] of vox_tdata."""
        order = walk_pairs(True)
        beats = []
        for lane in range(self.lanes):
            for i in range(256):
                words = []
                for m, b in order[2 * i:2 * i + 2]:
                    words.append(int(self.sums[lane, b, 2 * m]) & MASK32)
                    words.append(int(self.sums[lane, b, 2 * m + 1]) & MASK32)
                beats.append(words)
        return beats

    def flush(self):
        beats = self.output_beats()
        self.sums[:] = 0
        self.held = False
        return beats

    def run_pass(self, writes, beats):
        """Run one pass. Returns a dictionary of what the pass did."""
        registers = Registers(writes)
        views = split_views(beats)
        assert len(views) >= registers.views, "the stream holds fewer views than VIEWS"

        report = {"drained": None, "rays": 0, "crop_error": False, "views": [],
                  "beats": len(beats), "registers": registers}

        # drain the held result in the first view
        if self.held:
            report["drained"] = self.output_beats()
        self.held = False

        for view in range(registers.views):
            geometry = ViewGeometry(registers, view)
            detector, written = self.load_view(views[view], geometry.groups)
            view_report = {"geometry": geometry, "lanes": []}

            for lane in range(self.lanes):
                crops, fits = lane_crops(geometry, lane)
                if not all(fits):
                    report["crop_error"] = True
                lane_view = LaneView(geometry, lane, crops)
                result = lane_view.results(detector, written)

                self.sums[lane] = accumulate(self.sums[lane], result, view == 0)

                report["rays"] += int(lane_view.count.sum())
                view_report["lanes"].append({"crops": crops, "fits": fits, "rays": lane_view})
            report["views"].append(view_report)

        self.held = True
        return report

    @staticmethod
    def load_view(view_beats, groups):
        channels = 8 * 128
        detector = numpy.zeros((4, 8, channels), numpy.int64)
        written = numpy.zeros((4, 8, channels), bool)
        for tag, samples in view_beats:
            group, row_pair, half_turn = beat_fields(tag)
            for j in range(2):
                for i in range(8):
                    detector[half_turn, 2 * row_pair + j, 8 * group + i] = samples[8 * j + i]
                    written[half_turn, 2 * row_pair + j, 8 * group + i] = True
        return detector, written
