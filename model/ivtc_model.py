from dataclasses import dataclass, replace

M32 = 0xFFFFFFFF
COLUMNS = 6
STATES = 24

# STATE TABLE
# (A, B, R, E) per state
_FILM_32 = [(0, 1, 0, 0), (1, 0, 0, 1), (0, 1, 0, 0), (1, 0, 0, 0), (1, 1, 1, 1),
            (0, 1, 0, 0), (1, 0, 0, 1), (0, 1, 0, 0), (1, 0, 0, 0), (1, 1, 1, 1)]
_FILM_2332 = [(0, 1, 0, 0), (1, 0, 0, 1), (0, 1, 0, 0), (1, 0, 0, 0), (1, 1, 1, 1),
              (0, 1, 0, 0), (1, 0, 0, 0), (1, 1, 1, 1), (0, 1, 0, 0), (1, 0, 0, 1)]
_FILM_22 = [(0, 1, 0, 0), (1, 0, 0, 1)]
_VIDEO = [(0, 0, 0, 0), (0, 0, 0, 1)]
STATE_BITS = _FILM_32 + _FILM_2332 + _FILM_22 + _VIDEO
assert len(STATE_BITS) == STATES


def pred(state):
    if state < 10:
        return 9 if state == 0 else state - 1
    if state < 20:
        return 19 if state == 10 else state - 1
    if state < 22:
        return 21 if state == 20 else 20
    return 23 if state == 22 else 22


def successor(state):
    return next(s for s in range(STATES) if pred(s) == state)


def is_film(state):
    return state < 22


def cadence(state):
    if state < 10:
        return 0
    if state < 20:
        return 1
    if state < 22:
        return 2
    return 3


# CONFIGURATION
@dataclass
class Config:
    film_enable: int = 1
    line_length: int = 1920
    field_height: int = 540
    band_height: int = 68
    column_width: int = 160
    motion_thresh: int = 16
    region_thresh: int = 64
    band_thresh: int = 256
    penalty: int = 24
    video_cost: int = 20
    band_shift: int = 0x0C
    global_shift: int = 0x0F
    hysteresis: int = 2

    def copy(self, **changes):
        return replace(self, **changes)

    # effective sizes (0 stands for the largest value)
    def ll(self):
        return self.line_length or 2048

    def fh(self):
        return self.field_height or 2048

    def bh(self):
        return self.band_height or 1024

    def cw(self):
        return self.column_width or 1024

    def registers(self):
        """Ring register values, address to data, CONTROL without COMMIT."""
        return {
            0x01: (self.film_enable & 1) << 1,
            0x02: self.line_length & 0x7FF,
            0x03: self.field_height & 0x7FF,
            0x04: self.band_height & 0x3FF,
            0x05: self.column_width & 0x3FF,
            0x06: self.motion_thresh & 0xFF,
            0x07: self.region_thresh & 0xFFFF,
            0x08: self.band_thresh & 0xFFFF,
            0x09: self.penalty & 0x3F,
            0x0A: self.video_cost & 0x3F,
            0x0B: (self.band_shift & 0x1F) | ((self.global_shift & 0x1F) << 8),
            0x0C: self.hysteresis & 0x3,
        }

    @staticmethod
    def from_registers(regs):
        return Config(
            film_enable=(regs[0x01] >> 1) & 1,
            line_length=regs[0x02],
            field_height=regs[0x03],
            band_height=regs[0x04],
            column_width=regs[0x05],
            motion_thresh=regs[0x06],
            region_thresh=regs[0x07],
            band_thresh=regs[0x08],
            penalty=regs[0x09],
            video_cost=regs[0x0A],
            band_shift=regs[0x0B] & 0x1F,
            global_shift=(regs[0x0B] >> 8) & 0x1F,
            hysteresis=regs[0x0C],
        )


# PICTURE SOURCE
# A field descriptor names a picture pattern and the source frame of its lines.
# The testbench computes exactly the same functions.
PATTERN_BARS = 0
PATTERN_RAMP = 1
PATTERN_DETAIL = 2
PATTERN_SPLIT = 3        # ramp above the split line, fine detail below
PATTERN_DARK_ROW = 4     # bright picture with one dark frame line, the second


@dataclass
class Field:
    top: int
    pattern: int = PATTERN_BARS
    src: int = 0
    src_alt: int = 0
    alt_k0: int = 0          # field lines [alt_k0, alt_k1) take src_alt and pattern_alt
    alt_k1: int = 0
    pattern_alt: int = PATTERN_BARS
    split: int = 0
    overlay: int = 0         # stripe phase in the overlay window
    overlay_lines: int = 0   # overlay on field lines [overlay_k0, overlay_lines)
    overlay_samples: int = 0  # and input samples [overlay_x0, overlay_samples)
    overlay_k0: int = 0
    overlay_x0: int = 0

    def words(self):
        return [
            (self.top & 1) | ((self.pattern & 0x7) << 1) | ((self.pattern_alt & 0xF) << 4)
            | ((self.overlay & 0xFF) << 8)
            | ((self.overlay_lines & 0xFF) << 16) | ((self.overlay_samples & 0xFF) << 24),
            (self.src & 0xFFFF) | ((self.src_alt & 0xFFFF) << 16),
            (self.alt_k0 & 0x7FF) | ((self.alt_k1 & 0x7FF) << 11) | ((self.split & 0x3FF) << 22),
            (self.overlay_k0 & 0xFF) | ((self.overlay_x0 & 0xFF) << 8),
        ]


def luma(field, k, x):
    y = 2 * k + (0 if field.top else 1)
    alt = field.alt_k0 <= k < field.alt_k1
    s = field.src_alt if alt else field.src
    pattern = field.pattern_alt if alt else field.pattern
    if pattern == PATTERN_SPLIT:
        pattern = PATTERN_RAMP if k < field.split else PATTERN_DETAIL
    if pattern == PATTERN_RAMP:
        value = (y * s) & 1023
    elif pattern == PATTERN_DARK_ROW:
        value = 100 if y == 1 else 900
    elif pattern == PATTERN_DETAIL:
        value = (((x * 2654435761) & M32) >> 23) + (y & 255)
    else:
        value = (400 if ((x + 5 * s) >> 2) & 1 else 0) + 200 + ((y * 3) & 63)
    if field.overlay_k0 <= k < field.overlay_lines and field.overlay_x0 <= x < field.overlay_samples:
        value = 900 if ((x + 3 * field.overlay) >> 2) & 1 else 100
    return value


def chroma(field, k, x):
    s = field.src_alt if field.alt_k0 <= k < field.alt_k1 else field.src
    return ((luma(field, k, x) >> 1) + (x & 63) * 4 + (s & 7) * 3 + k) & 1023


def pixel(field, k, x):
    return (luma(field, k, x) << 10) | chroma(field, k, x)


# DETECTION
def comb(c, a, b):
    high = max(a, b)
    low = min(a, b)
    if c > high:
        return c - high
    if c < low:
        return low - c
    return 0


@dataclass
class Signature:
    sums: list          # [band][column] -> [diff, comb_a, comb_b, motion]
    flags: list         # [band] -> 14-bit flag word
    top: int

    def store_words(self, bands):
        words = [0] * 256
        for b in range(bands):
            for c in range(COLUMNS):
                for i in range(4):
                    words[(6 * b + c) * 4 + i] = self.sums[b][c][i] & M32
            words[240 + b] = self.flags[b]
        return words


def detect_field(cfg, bands, fn, fn1, fn2, lines_sent, samples_sent, stop=None):
    """Signatures of one field.

    stop = (line, sample): an early det_in_sof arrives in place of that input
    sample, so only the complete pairs before it count.
    """
    length = cfg.ll()
    height = cfg.fh()
    band_height = cfg.bh()
    column_width = cfg.cw()
    sums = [[[0, 0, 0, 0] for _ in range(COLUMNS)] for _ in range(bands)]
    previous = None
    top = fn.top
    for k in range(min(lines_sent, height)):
        taken = min(samples_sent, length)
        if stop is not None and k == stop[0]:
            taken = min(taken, stop[1])
        count = taken // 2
        current = []
        for f in (fn, fn1, fn2):
            current.append([(luma(f, k, 2 * m) + luma(f, k, 2 * m + 1)) >> 3 for m in range(count)])
        above = previous if previous is not None else current
        band = min(k // band_height, bands - 1)
        for m in range(count):
            n0, n1, n2 = current[0][m], current[1][m], current[2][m]
            a0, a1, a2 = above[0][m], above[1][m], above[2][m]
            if top:
                comb_a = comb(n0, a1, n1)
                comb_b = comb(n2, a1, n1)
            else:
                comb_a = comb(n1, a0, n0)
                comb_b = comb(n1, a2, n2)
            diff = abs(n0 - n2)
            cell = sums[band][min(m // column_width, COLUMNS - 1)]
            cell[0] += diff
            cell[1] += comb_a
            cell[2] += comb_b
            cell[3] += 1 if diff > cfg.motion_thresh else 0
        if stop is not None and k == stop[0]:
            break
        previous = current
    flags = []
    for b in range(bands):
        word = 0
        band_a = 0
        band_b = 0
        for c in range(COLUMNS):
            cell = sums[b][c]
            for i in range(4):
                cell[i] &= M32
            if (cell[1] >> 8) > cfg.region_thresh:
                word |= 1 << c
            if (cell[2] >> 8) > cfg.region_thresh:
                word |= 1 << (6 + c)
            band_a += cell[1]
            band_b += cell[2]
        if ((band_a & M32) >> 8) > cfg.band_thresh:
            word |= 1 << 12
        if ((band_b & M32) >> 8) > cfg.band_thresh:
            word |= 1 << 13
        flags.append(word)
    return Signature(sums, flags, top)


# CADENCE DECODER AND REGION MASK
def below(a, b):
    return ((a - b) & 0x80) != 0


class Decoder:
    def __init__(self, bands):
        self.bands = bands
        self.reset()

    def reset(self):
        trellises = self.bands + 1
        self.metrics = [[0] * STATES for _ in range(trellises)]
        self.best = [0] * trellises
        self.best_metric = [0] * trellises
        self.survivors = []       # per step, per trellis (edit flags, best)
        self.history = []         # per step (region flags, top)
        self.state = [[0] * COLUMNS for _ in range(self.bands)]
        self.count = [[0] * COLUMNS for _ in range(self.bands)]
        self.steps = 0
        self.decision = 0
        self.both_flags = 0

    def branch_metrics(self, sig, cfg, trellis):
        if trellis < self.bands:
            rows = [sig.sums[trellis]]
            shift = cfg.band_shift
        else:
            rows = sig.sums
            shift = cfg.global_shift
        totals = [0, 0, 0, 0]
        for row in rows:
            for cell in row:
                for i in range(4):
                    totals[i] = (totals[i] + cell[i]) & M32
        q_diff, q_comb_a, q_comb_b, q_motion = [min(63, value >> shift) for value in totals]
        metrics = []
        for s in range(STATES):
            if is_film(s):
                a, b, r, _ = STATE_BITS[s]
                metrics.append(min(63, a * q_comb_a + b * q_comb_b + r * (q_diff + q_motion)))
            else:
                metrics.append(cfg.video_cost)
        return metrics

    def step(self, sig, cfg):
        """One field step. Returns (command, mask) or None."""
        k = self.steps
        words = []
        for t in range(self.bands + 1):
            bm = self.branch_metrics(sig, cfg, t)
            old = self.metrics[t]
            edit = (self.best_metric[t] + cfg.penalty) & 0xFF
            flags = 0
            new = []
            for s in range(STATES):
                previous = old[pred(s)]
                e = below(edit, previous)
                if e:
                    flags |= 1 << s
                new.append(((edit if e else previous) + bm[s]) & 0xFF)
            words.append((flags, self.best[t]))
            best = 0
            for s in range(1, STATES):
                if below(new[s], new[best]):
                    best = s
            preferred = successor(self.best[t])
            if new[preferred] == new[best]:
                best = preferred
            self.metrics[t] = new
            self.best[t] = best
            self.best_metric[t] = new[best]
        self.survivors.append(words)
        self.history.append(([f & 0xFFF for f in sig.flags], sig.top))
        self.both_flags = sum(1 for f in sig.flags if (f >> 12) & 3 == 3)
        self.steps += 1
        if k < 32:
            return None

        decided = []
        for t in range(self.bands + 1):
            state = self.best[t]
            for j in range(k, k - 32, -1):
                flags, best = self.survivors[j][t]
                state = best if (flags >> state) & 1 else pred(state)
            decided.append(state)
        n = k - 32
        g = decided[self.bands]
        self.decision = g
        if not cfg.film_enable:
            g = 23 if n & 1 else 22
        if not STATE_BITS[g][3]:
            return None

        flags_n, top_n = self.history[n]
        limit = cfg.hysteresis or 1
        mask = 0
        any_video = False
        for b in range(self.bands):
            d = decided[b]
            for c in range(COLUMNS):
                evidence = int(bool(cfg.film_enable and is_film(d) and STATE_BITS[d][0]
                                    and not (flags_n[b] >> c) & 1))
                if evidence == self.state[b][c]:
                    self.count[b][c] = 0
                else:
                    self.count[b][c] = (self.count[b][c] + 1) & 3
                    if self.count[b][c] >= limit:
                        self.state[b][c] = evidence
                        self.count[b][c] = 0
                if self.state[b][c]:
                    mask |= 1 << (6 * b + c)
                else:
                    any_video = True
        command = (n & 0xFFF) | (top_n << 12) | (cadence(g) << 13) | (int(any_video) << 15)
        return command, mask


# RECONSTRUCTOR
def average(a, b):
    luma_value = (((a >> 10) + (b >> 10) + 1) >> 1) & 1023
    chroma_value = (((a & 1023) + (b & 1023) + 1) >> 1) & 1023
    return (luma_value << 10) | chroma_value


def reconstruct(cfg, bands, mask, current, paired, width):
    """Output lines of one frame: current field n and paired field n-1."""
    height = cfg.fh()
    band_height = cfg.bh()
    column_width = cfg.cw()
    top = current.top
    lines = []
    buffer = None
    for j in range(2 * height):
        k = j >> 1
        if (j & 1) == (0 if top else 1):
            line = [pixel(current, k, p) for p in range(width)]
            buffer = line
        else:
            below_k = min(k + 1, height - 1) if top else k
            lower = [pixel(current, below_k, p) for p in range(width)]
            upper = buffer if buffer is not None else lower
            band = min(k // band_height, bands - 1)
            line = []
            for p in range(width):
                column = min((p >> 1) // column_width, COLUMNS - 1)
                if (mask >> (6 * band + column)) & 1:
                    line.append(pixel(paired, k, p))
                else:
                    line.append(average(upper[p], lower[p]))
        lines.append(line)
    return lines


def line_hash(line):
    value = 0x811C9DC5
    for p in line:
        value = ((value ^ p) * 0x01000193) & M32
    return value
