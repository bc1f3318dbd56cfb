#!/usr/bin/env python3
import argparse
import os
import sys

from ivtc_model import (Config, Decoder, Field, M32, PATTERN_BARS, PATTERN_RAMP, PATTERN_SPLIT, PATTERN_DARK_ROW,
                        detect_field, line_hash, reconstruct)

BANDS = 10
GENERATOR = "model/gen_cases.py"

# OPCODES
OP_END = 0
OP_RING = 1
OP_RING_SYNC = 2
OP_WAIT_CORE = 3
OP_WAIT_RING = 4
OP_FIELD = 5
OP_WAIT_DET = 6
OP_WAIT_CMDS = 7
OP_WAIT_FRAMES = 8
OP_CORE_RESET = 9
OP_RING_RESET = 10
OP_POLL_PENDING = 11
OP_ENC_HOLD = 13
OP_DET_PAUSE = 14
OP_DET_RESUME = 15
OP_CHECK = 16
OP_SWEEP = 17
OP_FIGURES = 18
OP_FOLLOW_CMDS = 19
OP_FOLLOW_LOAD = 20
OP_SET_GEOMETRY = 21
OP_CORE_RELEASE = 22
OP_WAIT_DET_AT = 23
OP_RING_RESET_SWEEP = 24
OP_FIELD_JOINED = 30
OP_RESTART_SWEEP = 32
OP_FRAME_TAIL = 33

# RING WORDS
NODE = 9
ID_VALUE = 0x1C24
REG_CONTROL = 0x01
REG_FIELD_HEIGHT = 0x03
REG_BAND_HEIGHT = 0x04
REG_STATUS = 0x10
REG_DECISION = 0x11
REG_FIELD_COUNT = 0x12
REG_ACTIVE_FIELD_HEIGHT = 0x13
REG_ACTIVE_BAND_HEIGHT = 0x14
WIDTHS = {0x01: 2, 0x02: 11, 0x03: 11, 0x04: 10, 0x05: 10, 0x06: 8, 0x07: 16, 0x08: 16,
          0x09: 6, 0x0A: 6, 0x0B: 13, 0x0C: 2}
REG_MASK = {address: (1 << width) - 1 for address, width in WIDTHS.items()}
REG_MASK[0x0B] = 0x1F1F
REG_MASK[0x01] = 0x2


def ring_word(write, address, data, node=NODE, response=0, error=0):
    return ((response << 31) | (write << 30) | (error << 29) | ((node & 0x1F) << 24)
            | ((address & 0xFF) << 16) | (data & 0xFFFF))


# FIELD CONTENT
FILM_MAPS = {
    "32": [0, 0, 1, 1, 1, 2, 2, 3, 3, 3],
    "2332": [0, 0, 1, 1, 1, 2, 2, 2, 3, 3],
    "22": [0, 0],
}


def film_source(kind, phase, t):
    frames = FILM_MAPS[kind]
    position = t + phase
    return (frames[-1] + 1) * (position // len(frames)) + frames[position % len(frames)]


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.ops = []
        self.fields = []
        self.frames = []          # expected frames (one per command)
        self.hashes = []
        self.ring = Config().registers()
        self.core = Config()
        self.decoder = Decoder(BANDS)
        self.epoch = 0
        self.epoch_base = 0       # table index of field 0 of this epoch
        self.epoch_commands = 0
        self.early = 0
        self.jobs = 0
        self.last_decision = 0
        self.last_both = 0
        self.last_film_enable = 1
        self.checking = True
        self.cuts = {}            # frame number in the epoch -> (lines, transfers) before an early rec_in_sof
        self.decisions = []       # (epoch, DECISION, global decision unknown) after every step

    # SCRIPT
    def op(self, code, argument=0, w1=0, w2=0, w3=0):
        self.ops.append([((code & 0xFF) << 24) | (argument & 0xFFFFFF), w1 & M32, w2 & M32, w3 & M32])

    def add_field(self, field):
        self.fields.append(field)
        return len(self.fields) - 1

    # RING
    def ring_access(self, write, address, data=0, node=NODE, wait=True, expect=None, mask=M32):
        word = ring_word(write, address, data, node)
        if expect is None:
            expect = self.ring_answer(write, address, data, node)
        self.op(OP_RING, 1 if wait else 0, word, expect, mask)

    def ring_answer(self, write, address, data, node=NODE):
        if node != NODE:
            return ring_word(write, address, data, node)
        if write:
            if address in REG_MASK:
                value = data & REG_MASK[address]
                if address == REG_CONTROL:
                    self.ring[REG_CONTROL] = value & 0x2
                else:
                    self.ring[address] = value
                return ring_word(1, address, data, response=1)
            return ring_word(1, address, 0, response=1, error=1)
        value = self.read_value(address)
        if value is None:
            return ring_word(0, address, 0, response=1, error=1)
        return ring_word(0, address, value, response=1)

    def read_value(self, address):
        if address == 0:
            return ID_VALUE
        if address in REG_MASK:
            return self.ring[address]
        if address == REG_STATUS:
            return self.early << 2
        if address == REG_DECISION:
            return (self.last_both << 8) | self.last_decision
        if address == REG_FIELD_COUNT:
            return self.decoder.steps & 0xFFFF
        if address == REG_ACTIVE_FIELD_HEIGHT:
            return self.core.field_height
        if address == REG_ACTIVE_BAND_HEIGHT:
            return self.core.band_height
        return None

    def read(self, address, mask=M32):
        self.ring_access(0, address, mask=mask)

    def write(self, address, data):
        self.ring_access(1, address, data)

    def read_status_block(self):
        for address in (REG_STATUS, REG_DECISION, REG_FIELD_COUNT, REG_ACTIVE_FIELD_HEIGHT,
                        REG_ACTIVE_BAND_HEIGHT):
            mask = M32
            if address == REG_DECISION and not self.last_film_enable:
                mask = ~0x1F & M32
            self.read(address, mask)

    def configure(self, cfg):
        """Writes every config register, commits at a quiet point and waits for the load."""
        self.quiet()
        for address, value in cfg.registers().items():
            if self.ring[address] != value:
                self.write(address, value)
        self.write(REG_CONTROL, (cfg.film_enable << 1) | 1)
        self.op(OP_POLL_PENDING)
        self.core = Config.from_registers(self.ring)
        self.read(REG_ACTIVE_FIELD_HEIGHT)
        self.read(REG_ACTIVE_BAND_HEIGHT)

    def quiet(self):
        """Waits until every field is sent, stepped and its frames are out."""
        self.op(OP_FOLLOW_CMDS, self.epoch_commands)
        self.op(OP_WAIT_DET)
        self.op(OP_WAIT_CMDS, self.epoch_commands)
        self.op(OP_WAIT_FRAMES, self.epoch_commands)
        self.op(OP_WAIT_CORE, 4000)

    # DETECTION
    def start(self, pre_fields):
        """Two fields before the first sent one, so that n-1 and n-2 exist."""
        for field in pre_fields:
            self.add_field(field)
        self.epoch_base = len(self.fields)

    def send(self, field, gap=0, lines=None, samples=None, stop=None, lost=False, joined=False):
        """Queues one field on det_in; a lost field is cut by a core reset.

        A joined field starts in the cycle after the last transfer of the field before, which must
        have no gap."""
        index = self.add_field(field)
        lines = self.core.fh() if lines is None else lines
        samples = self.core.ll() if samples is None else samples
        stop_word = M32 if stop is None else ((stop[0] << 16) | stop[1])
        self.op(OP_FIELD_JOINED if joined else OP_FIELD, index, lines | (samples << 16), stop_word, gap)
        self.jobs += 1
        if lost or not self.checking:
            return self.jobs - 1
        sig = detect_field(self.core, BANDS, field, self.fields[index - 1], self.fields[index - 2],
                           lines, samples, stop)
        if stop is not None:
            self.early = 1
        result = self.decoder.step(sig, self.core)
        self.last_both = self.decoder.both_flags
        self.last_film_enable = self.core.film_enable
        if self.decoder.steps > 32:
            self.last_decision = self.decoder.decision
        # the global decision of a field without FILM_ENABLE is left unchecked, as in read_status_block
        self.decisions.append((self.epoch, (self.last_both << 8) | self.last_decision, 1 - self.core.film_enable))
        if result is not None:
            command, mask = result
            n = command & 0xFFF
            current = self.epoch_base + n
            width = self.core.ll() & ~1
            lines_out = reconstruct(self.core, BANDS, mask, self.fields[current],
                                    self.fields[current - 1], width)
            cut = 0
            if self.epoch_commands in self.cuts:
                lines, transfers = self.cuts[self.epoch_commands]
                cut = (1 << 31) | (transfers << 16) | lines
                current_line = (lines & 1) == (0 if self.fields[current].top else 1)
                assert transfers < (width // 2 if current_line else width)
                tail = 2 * transfers if current_line else 2 * (transfers // 2)
                lines_out = lines_out[:lines] + ([lines_out[lines][:tail]] if tail else [])
            offset = len(self.hashes)
            self.hashes.extend(line_hash(line) for line in lines_out)
            self.frames.append(dict(epoch=self.epoch, command=command, current=current,
                                    height=self.core.fh(), width=width, hash=offset, mask=mask,
                                    step=self.decoder.steps - 1, cut=cut))
            self.epoch_commands += 1
        return self.jobs - 1

    def core_reset(self, duration_ps, first_access=True):
        """Core reset while the detection DMA is paused inside a field."""
        self.op(OP_CORE_RESET, 1 if first_access else 0, duration_ps)
        self.new_epoch()
        self.op(OP_FOLLOW_LOAD)

    def core_assert(self):
        self.op(OP_CORE_RESET, 0, 0)
        self.new_epoch()

    def core_release(self, first_access=True):
        self.op(OP_CORE_RELEASE, 1 if first_access else 0)
        self.op(OP_FOLLOW_LOAD)

    def new_epoch(self):
        self.epoch += 1
        self.epoch_commands = 0
        self.decoder.reset()
        self.early = 0
        self.last_decision = 0
        self.last_both = 0
        self.core = Config.from_registers(self.ring)
        self.epoch_base = len(self.fields)
        self.op(OP_CHECK, 1 if self.checking else 0, self.epoch_base)

    def ring_reset(self, duration_ps, first_access=True):
        self.op(OP_RING_RESET, 1 if first_access else 0, duration_ps)
        self.ring = Config().registers()

    # OUTPUT
    def write_file(self, directory):
        header_size = 16
        ops_offset = header_size
        ops_words = [w for op in self.ops + [[OP_END << 24, 0, 0, 0]] for w in op]
        fields_offset = ops_offset + len(ops_words)
        field_words = [w for f in self.fields for w in f.words()]
        frames_offset = fields_offset + len(field_words)
        frame_words = []
        for f in self.frames:
            frame_words += [
                (f["epoch"] << 16) | f["command"],
                f["current"],
                f["height"] | (f["width"] << 16),
                f["hash"],
                f["mask"] & M32,
                f["mask"] >> 32,
                f["step"],
                f["cut"],
            ]
        hash_offset = frames_offset + len(frame_words)
        decisions_offset = hash_offset + len(self.hashes)
        decision_words = [((epoch & 0xFF) << 24) | (unknown << 16) | value for epoch, value, unknown in self.decisions]
        header = [0x1C240002, ops_offset, len(self.ops) + 1, fields_offset, len(self.fields),
                  frames_offset, len(self.frames), hash_offset, len(self.hashes),
                  BANDS, decisions_offset, len(decision_words), 0, 0, 0, 0]
        words = header + ops_words + field_words + frame_words + self.hashes + decision_words
        path = os.path.join(directory, self.name + ".mem")
        with open(path, "w") as handle:
            handle.write("// generated by %s: %s\n" % (GENERATOR, self.title))
            for w in words:
                handle.write("%08x\n" % w)
        return path, len(words)


# COMMON SETTINGS
def small_config(**changes):
    cfg = Config(film_enable=1, line_length=16, field_height=32, band_height=4, column_width=1,
                 motion_thresh=8, region_thresh=1, band_thresh=4, penalty=24, video_cost=20,
                 band_shift=5, global_shift=8, hysteresis=2)
    return cfg.copy(**changes)


def bars(t, src, top_first=1, **extra):
    return Field(top=int((t % 2 == 0) == bool(top_first)), pattern=PATTERN_BARS, src=src, **extra)


def startup(case, cfg, top_first=1, pattern=PATTERN_BARS, src=0):
    case.op(OP_POLL_PENDING)
    case.read(0)
    case.start([Field(top=int(bool(top_first)), pattern=pattern, src=src),
                Field(top=int(not top_first), pattern=pattern, src=src)])
    case.configure(cfg)


# CASES
def case_workload():
    case = Case("workload", "sustained 3:2 run for throughput, latency and power")
    cfg = Config(film_enable=1, line_length=256, field_height=16, band_height=2, column_width=21,
                 motion_thresh=8, region_thresh=2, band_thresh=16, penalty=24, video_cost=20,
                 band_shift=8, global_shift=11, hysteresis=2)
    startup(case, cfg)
    for t in range(52):
        case.send(bars(t, 3 + film_source("32", 0, t)), gap=1600)
    case.quiet()
    case.read_status_block()
    case.op(OP_FIGURES)
    return case


def case_cadence():
    case = Case("cadence", "3:2, 2:3:3:2, 2:2 and video with edits")
    cfg = small_config(video_cost=36)
    startup(case, cfg)
    # early rec_in_sof: at a line end, inside a current line and inside a missing line
    case.cuts = {3: (5, 0), 8: (6, 3), 9: (0, 5), 14: (31, 7), 20: (40, 4)}
    t = 0
    base = 10
    plan = [("32", 0, 34), ("32", 3, 18), ("2332", 1, 22), ("22", 0, 16), ("video", 0, 14),
            ("32", 6, 20)]
    for kind, phase, count in plan:
        for i in range(count):
            src = base + (i if kind == "video" else film_source(kind, phase, i))
            case.send(bars(t, src), gap=40)
            t += 1
        base += 40
    # film detection off by a commit that lands while a two-sample field, cut by the next sof,
    # waits behind the zero bands of the field before it: the cut field keeps the old set
    case.quiet()
    for i in range(14):
        job = case.send(bars(t, base + film_source("32", 2, i)), gap=0 if i < 2 else 40,
                        stop=(0, 2) if i == 1 else None)
        t += 1
        if i == 1:
            cut_job = job
            case.core = cfg.copy(film_enable=0)
    case.op(OP_WAIT_DET_AT, 0, cut_job, 0)
    case.write(REG_CONTROL, 1)
    case.op(OP_POLL_PENDING)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.configure(cfg.copy(hysteresis=1))
    for i in range(40):
        case.send(bars(t, base + film_source("32", 2, 14 + i)), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()
    return case


def case_mixed():
    case = Case("mixed", "one band at another 3:2 phase, hysteresis 2, 0 and 3")
    cfg = small_config(hysteresis=2, penalty=44)
    startup(case, cfg)
    for t in range(120):
        offset = 4 if 30 <= t < 60 else 0 if 60 <= t < 80 else 1
        if t == 62:
            case.configure(cfg.copy(hysteresis=0))
        if t == 86:
            case.configure(cfg.copy(hysteresis=3))
        extra = 20 <= t < 26
        case.send(bars(t, 5 + film_source("32", 0, t), src_alt=5 + film_source("32", offset, t),
                       alt_k0=8, alt_k1=16), gap=40,
                  lines=case.core.fh() + (2 if extra else 0), samples=case.core.ll() + (6 if extra else 0))
    case.quiet()
    case.read_status_block()
    return case


def overlay_phase(n):
    """Region (0,0) stripe phase: it steps on the fields whose number has odd parity of bits 0, 2 and 5."""
    phase = 0
    for i in range(1, n + 1):
        phase += ((i ^ (i >> 2) ^ (i >> 5)) & 1)
    return phase & 7


def case_review():
    case = Case("review", "still ramp and detail in both field orders, region (0,0) flag history")
    cfg = small_config(region_thresh=0, band_thresh=0, band_shift=2, global_shift=5,
                       motion_thresh=0, hysteresis=1)
    for top_first in (1, 0):
        if top_first:
            startup(case, cfg, top_first=1, pattern=PATTERN_SPLIT, src=12)
        else:
            case.op(OP_DET_PAUSE, 0, case.jobs - 1, 2)
            case.core_reset(400000)
            case.op(OP_DET_RESUME)
            case.op(OP_POLL_PENDING)
            case.add_field(Field(top=1, pattern=PATTERN_SPLIT, src=12))
            case.add_field(Field(top=0, pattern=PATTERN_SPLIT, src=12))
            case.epoch_base = len(case.fields)
            case.op(OP_CHECK, 1, case.epoch_base)
        for t in range(44):
            case.send(Field(top=int((t % 2 == 0) == bool(top_first)), pattern=PATTERN_SPLIT, src=12,
                            split=16, src_alt=3 + film_source("32", 0, t), alt_k0=8, alt_k1=12,
                            pattern_alt=PATTERN_BARS, overlay=overlay_phase(t), overlay_lines=4,
                            overlay_samples=2), gap=40)
        # a last field that the reset cuts
        if top_first:
            case.quiet()
            case.send(Field(top=int((44 % 2 == 0) == bool(top_first)), pattern=PATTERN_SPLIT, src=12),
                      gap=40, lost=True)
    case.quiet()
    case.read_status_block()
    return case


def case_firstline():
    case = Case("firstline", "first line of a field without a valid line above, band flags read per field")
    cfg = small_config(line_length=64, field_height=8, band_height=1, column_width=5, region_thresh=0,
                       band_thresh=0, hysteresis=1)
    for top_first in (1, 0):
        if top_first:
            startup(case, cfg, top_first=1, pattern=PATTERN_DARK_ROW)
        else:
            job = case.send(Field(top=0, pattern=PATTERN_DARK_ROW), gap=40, lost=True)
            case.op(OP_DET_PAUSE, 0, job, 3)
            case.core_reset(100000)
            case.op(OP_DET_RESUME)
            case.op(OP_POLL_PENDING)
            case.add_field(Field(top=1, pattern=PATTERN_DARK_ROW, src=9))
            case.add_field(Field(top=0, pattern=PATTERN_DARK_ROW, src=9))
            case.epoch_base = len(case.fields)
            case.op(OP_CHECK, 1, case.epoch_base)
        for t in range(24):
            case.send(Field(top=int((t % 2 == 0) == bool(top_first)), pattern=PATTERN_DARK_ROW), gap=40)
            case.op(OP_WAIT_DET)
            case.op(OP_WAIT_CORE, 2000)
            case.read(REG_DECISION)
    case.quiet()
    case.read_status_block()
    return case


def case_regions():
    case = Case("regions", "motion flags of a whole-field region, one video band, "
                           "flag windows in the last band and column")
    cfg = Config(film_enable=1, line_length=32, field_height=32, band_height=0, column_width=0,
                 motion_thresh=8, region_thresh=0, band_thresh=4, penalty=8, video_cost=60,
                 band_shift=2, global_shift=8, hysteresis=1)
    startup(case, cfg, pattern=PATTERN_RAMP, src=4)

    # region (0, 0) takes the whole field: a ramp whose slope changes with each film frame
    # moves every sample from line 5 down while the (n-1, n) pairing of a frame stays clean
    t = 0
    for _ in range(24):
        frame = film_source("32", 0, t)
        case.send(Field(top=int(t % 2 == 0), pattern=PATTERN_RAMP, src=4 + 4 * (frame % 4)), gap=40)
        t += 1

    # band 0 is video with saturated levels, so only the video cost keeps it from an R state
    case.configure(cfg.copy(band_height=1, column_width=1))
    for i in range(56):
        extra = dict(src_alt=100 + 7 * t, alt_k0=0, alt_k1=1)
        # stripes over region (9, 5) set its (n-1, n) flag in some fields
        if i % 3 == 0 and 6 <= i < 24:
            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=32, overlay_x0=10, overlay_samples=32)
        case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()

    # bands of 4 lines in 3:2, with stripes over column 5 of band 0 in four fields, so that a
    # bottom-field frame has band 0 film in columns 0 to 4 and video in column 5: the first
    # line's mask bit must change at column 5's start, not earlier. The band threshold keeps the band
    # flags clear, so that the splice rule of the respin leaves these decisions as they are.
    case.configure(cfg.copy(band_height=4, column_width=1, region_thresh=2, band_thresh=64))
    for i in range(46):
        extra = {}
        if 7 <= i <= 10:
            extra = dict(overlay=t & 7, overlay_k0=0, overlay_lines=4, overlay_x0=10, overlay_samples=32)
        case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()
    return case


def case_leftover():
    case = Case("leftover", "540 lines with band heights 68, 67 and 53")
    cfg = Config(film_enable=1, line_length=5, field_height=540, band_height=68, column_width=1,
                 motion_thresh=8, region_thresh=8, band_thresh=40, penalty=24, video_cost=20,
                 band_shift=10, global_shift=13, hysteresis=1)
    startup(case, cfg)
    t = 0
    # lines 477 to 539, band 9 at a height of 53, later run at another 3:2 phase
    for band_height, count in ((68, 34), (67, 16), (53, 38)):
        if band_height != case.core.band_height:
            case.configure(cfg.copy(band_height=band_height))
            case.read(REG_FIELD_COUNT)
        for i in range(count):
            phase = 3 if t >= 20 else 0
            case.send(bars(t, 7 + film_source("32", phase, t), src_alt=7 + film_source("32", phase + 1, t),
                           alt_k0=477 if t >= 40 else 0, alt_k1=540 if t >= 40 else 0), gap=40)
            t += 1
            if i % 12 == 11:
                case.op(OP_WAIT_DET)
                case.op(OP_WAIT_CORE, 3000)
                case.read(REG_FIELD_COUNT)
                case.read(REG_DECISION)
    case.quiet()
    case.read_status_block()
    return case


def status_in_reset(case):
    case.op(OP_WAIT_RING, 8)
    case.ring_access(0, REG_STATUS, expect=ring_word(0, REG_STATUS, 1, response=1), mask=~0x2 & M32)
    case.ring_access(0, REG_DECISION, expect=ring_word(0, REG_DECISION, 0, response=1))
    case.ring_access(0, REG_FIELD_COUNT, expect=ring_word(0, REG_FIELD_COUNT, 0, response=1))
    case.ring_access(0, REG_ACTIVE_FIELD_HEIGHT, expect=ring_word(0, REG_ACTIVE_FIELD_HEIGHT, 540, response=1))
    case.ring_access(0, REG_ACTIVE_BAND_HEIGHT, expect=ring_word(0, REG_ACTIVE_BAND_HEIGHT, 68, response=1))


# RESET TRIALS
# Opcodes 40 to 49 belong to the reset trials. A trial resets one domain alone while ring words enter
# the node at chosen rising edges of ring_clk, counted from edge 0, the last before the reset falls.
# The reset falls FALL_PS after edge 0 and rises RELEASE_PS after edge `length`, so edge length + k
# is the k-th edge after the release.
OP_WAIT_BUSY = 40
OP_TRIAL_WORD = 41
OP_RESET_TRIAL = 42
OP_HOLD_PIXEL = 43

TRIAL_RING = 1
TRIAL_ABORT_FIELD = 2
TRIAL_RESUME_FIELD = 4
TRIAL_DET_WAITS = 8
TRIAL_OPEN_OUTPUTS = 16
TRIAL_CORE_RUNS = 32

PORT_DET = 1
PORT_REC = 2
PORT_CMD = 4
PORT_ENC = 8
PORTS_ALL = PORT_DET | PORT_REC | PORT_CMD | PORT_ENC

FALL_PS = 15000
RELEASE_PS = 10000

# Edges after the release, from the interface specification. The ring side of a core reset and the
# node after a ring reset both leave reset at the 2nd edge, and the restart transfer starts at the
# 3rd. Its acknowledge must cross a two-flop synchronizer up and down before PENDING clears, so
# PENDING shows for at least the edge of the start and the two after it.
FLAG_EDGE = 2
NODE_EDGE = 2
RESTART_EDGE = 3
PENDING_EDGES = 3

REG_MOTION_THRESH = 0x06
REG_HYSTERESIS = 0x0C
STATUS_CORE_IN_RESET = 1
STATUS_PENDING = 2
STATUS_EARLY_SOF = 4


class ResetTrial:
    def __init__(self, case, ring, length):
        self.case = case
        self.ring = ring
        self.length = length

    def after(self, k):
        return self.length + k

    def word(self, edge, word, expected, mask=M32, lose=None):
        """lose: None for an answer, "may" where the spec leaves it open, "must" for a word the node never takes."""
        flags = {None: 0, "may": 1, "must": 2}[lose]
        self.case.op(OP_TRIAL_WORD, (edge & 0xFF) | (flags << 8), word, expected, mask)

    def read(self, edge, address, value=None, mask=M32, lose=None):
        if value is None:
            value = self.case.read_value(address)
        self.word(edge, ring_word(0, address, 0), ring_word(0, address, value, response=1), mask, lose)

    def write(self, edge, address, data, taken=True, lose=None):
        if lose == "must":
            expected = 0
        elif taken:
            expected = self.case.ring_answer(1, address, data)
        else:
            expected = ring_word(1, address, data, response=1, error=1)
        self.word(edge, ring_word(1, address, data), expected, lose=lose)

    def status(self, edge):
        """STATUS as it stands after the edge, with the bits the spec leaves open masked."""
        mask = M32
        value = self.case.early << 2
        if edge >= 0:
            mask &= ~STATUS_EARLY_SOF
        if edge == 0 or edge == self.after(FLAG_EDGE):
            mask &= ~STATUS_CORE_IN_RESET
        elif 0 < edge < self.after(FLAG_EDGE):
            value |= STATUS_CORE_IN_RESET
        if self.after(RESTART_EDGE) <= edge < self.after(RESTART_EDGE + PENDING_EDGES):
            value |= STATUS_PENDING
        elif edge >= self.after(RESTART_EDGE + PENDING_EDGES):
            mask &= ~STATUS_PENDING
        return value, mask

    def read_status(self, edge):
        value, mask = self.status(edge)
        self.read(edge, REG_STATUS, value, mask)

    def run(self, flags, busy=0, quiet_edges=RESTART_EDGE):
        self.case.op(OP_RESET_TRIAL, flags | (TRIAL_RING if self.ring else 0) | (busy << 8) | (self.length << 16),
                     FALL_PS | (RELEASE_PS << 16), quiet_edges)


def wait_busy(case, first, last, lines):
    """Holds commands and the next pixel from 12 lines before the end of the field before one of the
    jobs, and waits for that job's given lines with every port busy. A step's command is offered late
    in the next field, so the hold takes it and lasts about half a field."""
    case.op(OP_WAIT_BUSY, PORTS_ALL, first, last, (case.core.fh() - 12) | (lines[0] << 8) | (lines[1] << 16))


def ring_reset_busy(case, first, last):
    """Ring reset alone while a field is sent, a frame is received, and a command and a pixel wait.
    The reset comes in the middle of band 1, away from the band ends where det_in_ready may fall."""
    band = case.core.bh()
    wait_busy(case, first, last, (band + 2, band + 3))
    kept = dict(case.ring)
    trial = ResetTrial(case, ring=True, length=3)
    trial.read(-3, REG_FIELD_HEIGHT)
    trial.read(-2, REG_STATUS, case.early << 2)
    trial.read(-1, 0, lose="must")
    trial.write(0, REG_MOTION_THRESH, kept[REG_MOTION_THRESH], lose="must")
    case.ring = Config().registers()

    # the node leaves reset at the 2nd edge, and the first two words it answers read reset values
    trial.read(trial.after(NODE_EDGE - 1), 0, lose="must")
    trial.read(trial.after(NODE_EDGE), REG_ACTIVE_FIELD_HEIGHT, 540, lose="may")
    trial.read(trial.after(NODE_EDGE + 1), REG_STATUS, 0)
    trial.read(trial.after(NODE_EDGE + 2), REG_FIELD_HEIGHT)
    trial.read(trial.after(NODE_EDGE + 3), REG_CONTROL)
    trial.read(trial.after(NODE_EDGE + 4), 0)
    trial.run(TRIAL_OPEN_OUTPUTS | TRIAL_CORE_RUNS, PORTS_ALL)
    for address, value in kept.items():
        if case.ring[address] != value:
            case.write(address, value)


def core_reset_busy(case, job, waiting):
    """Core reset alone while a field is sent, a frame is received, a command and a pixel wait and ring
    words enter the node at every edge. The field `waiting` is offered on det_in from the reset on.
    A frame takes less than two fields and commands come every two or three, so the next pixel is
    held from four fields before, which keeps a frame in flight."""
    case.op(OP_WAIT_DET_AT, 0, job - 4, 0)
    case.op(OP_HOLD_PIXEL)
    wait_busy(case, job, job, (4, case.core.fh() - 8))
    trial = ResetTrial(case, ring=False, length=4)
    trial.read_status(-3)
    trial.read(-2, REG_FIELD_HEIGHT)
    trial.read_status(-1)
    trial.read_status(0)
    trial.read_status(1)
    trial.write(2, REG_HYSTERESIS, case.ring[REG_HYSTERESIS])
    trial.read(3, REG_HYSTERESIS)
    for edge in range(trial.after(0), trial.after(RESTART_EDGE + 2)):
        trial.read_status(edge)
    trial.read(trial.after(RESTART_EDGE + 2), 0)
    trial.read(trial.after(RESTART_EDGE + 3), REG_FIELD_HEIGHT)
    case.new_epoch()
    case.send(waiting, gap=40)
    trial.run(TRIAL_ABORT_FIELD | TRIAL_DET_WAITS | TRIAL_OPEN_OUTPUTS, PORTS_ALL)


def restart_race(case, edge, height, fields):
    """A FIELD_HEIGHT write that enters the node at the given edge after a core reset alone. The node
    judges a word against the registers as they stand after the edge at which it enters, and takes a
    write at the next edge. A write taken up to the restart edge, so entering before it, travels with
    the restart transfer; one entering at the restart edge or later sees PENDING and is refused until
    PENDING clears (the interface specification, section Registers). The first field waits on det_in
    through the reset."""
    case.quiet()
    case.op(OP_POLL_PENDING)
    taken = edge < RESTART_EDGE
    trial = ResetTrial(case, ring=False, length=4)
    trial.write(trial.after(edge), REG_FIELD_HEIGHT, height, taken)
    trial.read_status(trial.after(edge + 1))
    case.new_epoch()
    job = case.send(fields[0], gap=40)
    case.op(OP_DET_PAUSE, 0, job, 0)
    trial.run(TRIAL_RESUME_FIELD | TRIAL_DET_WAITS)
    case.op(OP_POLL_PENDING)
    case.op(OP_WAIT_RING, 16)
    case.read(REG_FIELD_HEIGHT)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    if not taken:
        case.op(OP_WAIT_DET)
        case.write(REG_FIELD_HEIGHT, height)
        case.write(REG_CONTROL, (case.core.film_enable << 1) | 1)
        case.op(OP_POLL_PENDING)
        case.core = Config.from_registers(case.ring)
        case.op(OP_WAIT_RING, 16)
        case.read(REG_ACTIVE_FIELD_HEIGHT)
    for field in fields[1:]:
        case.send(field, gap=40)
    case.quiet()
    case.read_status_block()


def case_resets():
    case = Case("resets", "core and ring resets alone in traffic, pending transfers across resets, "
                          "ring reset swept across a load, early sof")
    cfg = small_config(hysteresis=1)
    startup(case, cfg)
    t = 0

    def field(t):
        return bars(t, 2 + film_source("32", 0, t), src_alt=2 + film_source("32", 2, t), alt_k0=20, alt_k1=24)

    for i in range(40):
        if i == 34:
            case.op(OP_ENC_HOLD, 1)
        case.send(field(t), gap=40)
        t += 1

    # core reset with frames outstanding and the detection DMA inside a field
    job = case.send(field(t), gap=40, lost=True)
    t += 1
    case.op(OP_DET_PAUSE, 0, job, 10)
    case.op(OP_WAIT_CMDS, case.epoch_commands)
    case.op(OP_WAIT_CORE, 300)
    case.core_assert()
    status_in_reset(case)
    case.op(OP_DET_RESUME)
    case.op(OP_ENC_HOLD, 0)
    case.core_release()
    case.op(OP_POLL_PENDING)
    case.read_status_block()
    for _ in range(38):
        case.send(field(t), gap=40)
        t += 1

    # ring reset alone while fields flow
    for _ in range(3):
        case.send(field(t), gap=40)
        t += 1
    case.op(OP_WAIT_DET_AT, 0, case.jobs - 2, 6)
    case.ring_reset(300000)
    for address in range(0x00, 0x0D):
        case.read(address)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.read(REG_ACTIVE_BAND_HEIGHT)
    for address, value in cfg.registers().items():
        if case.ring[address] != value:
            case.write(address, value)

    # ring reset during a pending transfer: the request drops and the shadows stay
    job = case.send(field(t), gap=40)
    t += 1
    case.op(OP_DET_PAUSE, 0, job, 12)
    case.write(REG_FIELD_HEIGHT, 16)
    case.write(REG_CONTROL, 3)
    case.ring_access(0, REG_STATUS, expect=ring_word(0, REG_STATUS, 2, response=1))
    case.ring_access(1, REG_BAND_HEIGHT, 2, expect=ring_word(1, REG_BAND_HEIGHT, 0, response=1, error=1),
                     mask=~0xFFFF & M32)
    case.ring_access(1, REG_CONTROL, 3, expect=ring_word(1, REG_CONTROL, 0, response=1, error=1),
                     mask=~0xFFFF & M32)
    case.read(REG_BAND_HEIGHT)
    case.ring_reset(200000, first_access=False)
    case.op(OP_WAIT_RING, 12)
    case.read(REG_STATUS)
    case.op(OP_DET_RESUME)
    case.op(OP_WAIT_DET)
    case.op(OP_WAIT_CORE, 200)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.read(REG_ACTIVE_BAND_HEIGHT)
    for address, value in cfg.registers().items():
        if case.ring[address] != value:
            case.write(address, value)

    # ring reset swept in 4 ns steps from 20 ns before to 80 ns after the request rises, with no field
    # in progress. The second set is the bitwise complement of the defaults, so a mix shows in every bit.
    case.quiet()
    first = cfg.field_height | (cfg.band_height << 16)
    second = (~540 & 0x7FF) | ((~68 & 0x3FF) << 16)
    case.op(OP_RING_RESET_SWEEP, 26 | (4000 << 8), -20000, first, second)
    case.ring = Config().registers()
    case.configure(cfg)

    # short core reset during a pending transfer with a new band height
    case.send(field(t), gap=40)
    t += 1
    case.op(OP_WAIT_CMDS, case.epoch_commands)
    job = case.send(field(t), gap=40, lost=True)
    t += 1
    case.op(OP_DET_PAUSE, 0, job, 9)
    case.write(REG_BAND_HEIGHT, 8)
    case.write(REG_CONTROL, 3)
    case.ring_access(0, REG_STATUS, expect=ring_word(0, REG_STATUS, 2, response=1))
    case.core_reset(30000)
    case.op(OP_DET_RESUME)
    case.op(OP_POLL_PENDING)
    case.read(REG_ACTIVE_BAND_HEIGHT)
    case.read(REG_ACTIVE_FIELD_HEIGHT)

    # early sof part way through a field
    for i in range(42):
        if i == 4:
            case.send(field(t), gap=0, stop=(13, 6))
        else:
            case.send(field(t), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()

    # a reset with no traffic clears EARLY_SOF and the counts
    case.core_reset(500000)
    case.op(OP_POLL_PENDING)
    case.op(OP_WAIT_RING, 8)
    case.read_status_block()

    # each reset alone with every port busy, decisions flowing. The core reset cuts the field two
    # after a step that gives a command, since that command is offered late in the next field.
    busy = cfg.copy(band_height=8)
    case.configure(busy)
    for _ in range(42):
        case.send(field(t), gap=40)
        t += 1
    ring_reset_busy(case, case.jobs - 6, case.jobs - 1)
    commands = case.epoch_commands
    while case.epoch_commands < commands + 2:
        case.send(field(t), gap=40)
        t += 1
    case.send(field(t), gap=40)
    t += 1
    lost = case.send(field(t), gap=0, lost=True)
    core_reset_busy(case, lost, field(t + 1))
    t += 2
    for _ in range(2):
        case.send(field(t), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()

    # a FIELD_HEIGHT write racing the restart transfer, entering at the 1st, 2nd, 4th and 3rd edge after
    # the release, so taken at the 2nd and 3rd edge or refused
    case.configure(cfg)
    for edge, height in ((1, 20), (2, 24), (4, 16), (3, 8)):
        restart_race(case, edge, height, [field(t), field(t + 1), field(t + 2)])
        t += 3
    return case


def case_ring():
    case = Case("ring", "every register, errors, pass-through, busy refusal, commit sweep")
    case.op(OP_POLL_PENDING)
    case.start([Field(top=1), Field(top=0)])
    # reset values and unknown addresses
    for address in list(range(0x00, 0x0D)) + list(range(0x10, 0x15)):
        case.read(address)
    for address in (0x0D, 0x0E, 0x0F, 0x15, 0x16, 0x7F, 0x80, 0xFF):
        case.read(address)
    # every config register, with bits above its width
    values = {0x01: 0xFFFE, 0x02: 0xF9A5, 0x03: 0x0C33, 0x04: 0xFD5A, 0x05: 0x0AA7, 0x06: 0x12C3,
              0x07: 0xBEEF, 0x08: 0x4321, 0x09: 0x00FF, 0x0A: 0x1234, 0x0B: 0xFFFF, 0x0C: 0x0007}
    for address, value in values.items():
        case.write(address, value)
    for address in values:
        case.read(address)
    for address, value in values.items():
        case.write(address, value ^ 0x5554)
        case.read(address)
    # read-only and unknown writes
    for address in (0x00, 0x10, 0x11, 0x12, 0x13, 0x14, 0x0D, 0x0F, 0x15, 0x40, 0xFF):
        case.write(address, 0xA5A5)
    case.read(0x00)
    case.read(REG_FIELD_COUNT)
    # pass-through, back to back
    for node, response in ((0, 0), (8, 0), (10, 0), (31, 0), (9, 1), (3, 1)):
        for write in (0, 1):
            word = ring_word(write, 0x03, 0x1234 + node, node=node, response=response)
            case.op(OP_RING, 0, word, word, M32)
    for address in range(0x00, 0x0D):
        case.ring_access(0, address, wait=False)
    case.op(OP_RING_SYNC)

    # commit while idle loads at once
    sweep_old = Config(film_enable=1, line_length=16, field_height=6, band_height=2, column_width=1,
                       motion_thresh=8, region_thresh=1, band_thresh=4, penalty=24, video_cost=20,
                       band_shift=5, global_shift=8, hysteresis=1)
    sweep_new = sweep_old.copy(field_height=8, band_height=3)
    case.checking = False
    case.op(OP_CHECK, 0, 2)
    case.op(OP_SET_GEOMETRY, 0, 8, 16)
    for address, value in sweep_old.registers().items():
        case.write(address, value)
    case.write(REG_CONTROL, 3)
    case.op(OP_POLL_PENDING)
    case.core = Config.from_registers(case.ring)
    case.read(REG_CONTROL)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.read(REG_ACTIVE_BAND_HEIGHT)

    # busy refusal while a field holds the load back
    job = case.send(Field(top=1, src=1), lines=8, samples=16)
    case.op(OP_DET_PAUSE, 0, job, 3)
    case.write(REG_FIELD_HEIGHT, 8)
    case.write(REG_BAND_HEIGHT, 3)
    case.write(REG_CONTROL, 3)
    case.ring_access(0, REG_STATUS, expect=ring_word(0, REG_STATUS, 2, response=1))
    for address in range(0x01, 0x0D):
        case.ring_access(1, address, 0x11, expect=ring_word(1, address, 0, response=1, error=1),
                         mask=~0xFFFF & M32)
        case.read(address)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.read(REG_ACTIVE_BAND_HEIGHT)
    case.op(OP_DET_RESUME)
    case.op(OP_POLL_PENDING)
    case.core = Config.from_registers(case.ring)
    case.read(REG_ACTIVE_FIELD_HEIGHT)
    case.read(REG_ACTIVE_BAND_HEIGHT)

    # commit swept across the field boundary, writes on every ring cycle
    fields_before = case.jobs
    for i in range(90):
        case.send(Field(top=(i + 1) & 1, src=i // 2), lines=8, samples=16)
    sets = [sweep_new, sweep_old]
    for trial in range(18):
        old = sets[trial % 2]
        new = sets[(trial + 1) % 2]
        case.write(REG_FIELD_HEIGHT, new.field_height)
        case.write(REG_BAND_HEIGHT, new.band_height)
        case.op(OP_SWEEP, old.field_height | (old.band_height << 11),
                (fields_before + 1 + trial) | (5 << 16), trial,
                new.field_height | (new.band_height << 16))
        case.ring[REG_FIELD_HEIGHT] = None
        case.ring[REG_BAND_HEIGHT] = None
        case.core = new
    case.op(OP_WAIT_DET)
    return case


def case_interlock():
    case = Case("interlock", "band 0 of a field held behind the decoder's read of the field before, "
                             "after a short field and with short bands, fields back to back")
    cfg = small_config(line_length=32, field_height=2 * BANDS, band_height=2, column_width=2, hysteresis=1)
    startup(case, cfg)

    # 3:2 film with one region of video. From the 36th field on, every third complete field is
    # followed at once by a field of 4 or 16 transfers, which the next field's det_in_sof ends.
    t = 0

    def field(t):
        return bars(t, 3 + film_source("32", 0, t), overlay=t & 7, overlay_k0=8, overlay_lines=10,
                    overlay_x0=8, overlay_samples=12)

    for i in range(72):
        short = i >= 36 and i % 3 == 0
        case.send(field(t), gap=0 if short else 40, joined=i > 36 and i % 3 == 1)
        t += 1
        if short:
            case.send(field(t), stop=(0, 4 if i % 6 == 0 else 16), joined=True)
            t += 1
    case.quiet()
    case.read_status_block()

    # Lines of two decimated samples in bands of one to four lines, the last band three lines
    # taller, three fields back to back at a time. A band then takes a few cycles, so the next
    # field's band 0 waits while the writer finishes the field before. Further fields bring the
    # decisions of those steps out as commands.
    for band_height in (1, 2, 3, 4):
        case.configure(cfg.copy(line_length=4, field_height=BANDS * band_height + 3, band_height=band_height,
                                column_width=1))
        for i in range(12):
            case.send(field(t), gap=0 if i % 3 < 2 else 40, joined=i % 3 > 0)
            t += 1
    for _ in range(34):
        case.send(field(t), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()
    return case


def case_restart():
    case = Case("restart", "ring reset swept across the restart transfer's request after a core reset alone")
    cfg = small_config(hysteresis=1)
    startup(case, cfg)

    # Trials in 1 ns steps from 30 ns before the request's edge to 57 ns after it, then in 5 ns
    # steps to 250 ns, past the acknowledge's return. The trial set is the bitwise complement of the
    # defaults, so a mix of two sets shows in every bit.
    trial_set = (~540 & 0x7FF) | ((~68 & 0x3FF) << 16)
    trials = 0
    for count, start_ps, step_ps in ((88, -30000, 1000), (39, 60000, 5000)):
        case.op(OP_RESTART_SWEEP, count | (step_ps << 8), start_ps, trial_set)
        trials += count
    case.epoch += trials - 1
    case.ring = Config().registers()
    case.new_epoch()

    # detection and reconstruction with a whole set after the last trial
    case.configure(cfg)
    for t in range(40):
        case.send(bars(t, 2 + film_source("32", 0, t)), gap=40)
    case.quiet()
    case.read_status_block()
    return case


def case_frametail():
    case = Case("frametail", "two lines past the end of every frame, accepted and dropped whether or not a mask "
                             "is queued, also after the last frame")
    cfg = small_config(line_length=32, field_height=2 * BANDS, band_height=2, column_width=2, hysteresis=1)
    startup(case, cfg)

    # 3:2 film back to back; the DMA sends two lines past each frame, and the next frame's
    # rec_in_sof once that frame's command is taken. The first part's last frame waits for no later
    # command until the second part starts, the second part's for none at all.
    case.op(OP_FRAME_TAIL, 2)
    t = 0
    for count in (37, 5):
        for _ in range(count):
            case.send(bars(t, 3 + film_source("32", 0, t)), gap=0)
            t += 1
        case.quiet()
        case.read_status_block()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    builders = {name[5:]: fn for name, fn in globals().items() if name.startswith("case_")}
    names = args.cases or sorted(builders)
    for name in names:
        case = builders[name]()
        path, count = case.write_file(args.out)
        print("%-10s %6d words  %3d fields  %3d frames" % (name, count, len(case.fields) - 2,
                                                            len(case.frames)))


if __name__ == "__main__":
    sys.exit(main())
