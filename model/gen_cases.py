#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : Stimulus and expected results for the testbench
# =============================================================================
import argparse
import pathlib

import numpy as np

import srch_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# =============================================================================
# Register map
# =============================================================================
REG_ID       = 0x000
REG_CTRL     = 0x004
REG_DWELL    = 0x008
REG_THRESH   = 0x00C
REG_AGC      = 0x010
REG_TRACK    = 0x014
REG_LOCK     = 0x018
REG_COMMIT   = 0x01C
REG_FINGER   = 0x020
REG_STATUS   = 0x100
REG_IO       = 0x104
REG_DROPS    = 0x108
REG_GAIN     = 0x10C
REG_OVERRUN  = 0x110
REG_FPOS     = 0x120

ID_VALUE     = 0x53524348

RW_MASK = {
    REG_CTRL:   0x00000037,
    REG_DWELL:  0x00007FFF,
    REG_THRESH: 0x0FFFFFFF,
    REG_AGC:    0x0003FFFF,
    REG_TRACK:  0x000000F7,
    REG_LOCK:   0x007FFFFF,
}
for _f in range(8):
    RW_MASK[REG_FINGER + 4 * _f] = 0x8003FFFF

RW_RESET = {address: 0 for address in RW_MASK}
RW_RESET[REG_TRACK] = 2 << 4

# =============================================================================
# Bench commands
# =============================================================================
OP_WRITE        = 1    # address, data, mask = expected response
OP_READ         = 2    # address, data = expected value, mask of the bits checked
OP_WRITE_STRB   = 3    # address, data, mask = strobes; expects SLVERR
OP_READY        = 4    # data = rpt_ready, mask = 1 for a random pattern
OP_CORE_RESET   = 5    # data = clk_core cycles
OP_CFG_RESET    = 6    # data = clk_cfg cycles
OP_TRST         = 7
OP_TAP_IR       = 8    # data = instruction
OP_MBIST_STAT   = 9    # expects done and no fail
OP_GAIN         = 10   # data = expected fe_agc_gain
OP_DROPS        = 11   # DROPS against the reports missing so far
OP_FPOS         = 12   # FPOS of every finger against its last report
OP_SWEEP        = 13   # data = 1 starts STATUS polling for the sweep figure
OP_SEQUENCE     = 14   # data = a sequence written in the bench
OP_IDCODE       = 15   # DR scan, expects IDCODE
OP_NOSYNC_VALID = 16   # fe_sync without fe_valid
OP_TRACK_START  = 19   # mask = fingers whose reports start a new set of candidates

SEQ_AXI_CASES    = 1
SEQ_RESET_CYCLES = 2
SEQ_MBIST_CUTS   = 4

RESP_OKAY   = 0
RESP_SLVERR = 2

TAP_MBIST      = 0x4
TAP_MBIST_STAT = 0x5
TAP_BYPASS     = 0xF

# Bench timing in samples of 12 clk_core cycles. A sweep starts within 160
# cycles of its segment's end and takes ceil(512 / floor(LANES / 2)) passes
# of 544 cycles. The last report of a dwell leaves with its last pass, and the
# bench takes every report as due REPORT_SAMPLES after the dwell ends. The
# cases are laid out for the LANES of the build, except lanes.
LANES           = 12
PASS_CYCLES     = 544
SWEEP_SAMPLES   = (-(-512 // (LANES // 2)) * PASS_CYCLES + 160 + 11) // 12
REPORT_SAMPLES  = SWEEP_SAMPLES + 80
HALT_SAMPLES    = 46      # one pass; a resync or MBIST stops at a pass boundary
CUT_SAMPLES     = 6500    # the bench's sequence of MBIST cuts

# A fast front end may take 11 cycles a sample (stream bit 9). A sweep holds
# the sequencer and reads its buffer for SWEEP_HOLD cycles after its
# segment's end, its last cycle, and passes start PROLOGUE_CYCLES + 544 p
# cycles after that end. A segment that ends within SWEEP_HOLD is an overrun,
# and the segment after it is not written if its first word comes in time.
FAST_CYCLES     = 11
SWEEP_PASSES    = -(-512 // (LANES // 2))
SWEEP_HOLD      = 46903
PROLOGUE_CYCLES = SWEEP_HOLD - SWEEP_PASSES * PASS_CYCLES
STATUS_GUARD    = 20
EDGE_GUARD      = 40
PRE_SAMPLES     = 400


def dwell_value(nc, nnc, shift):
    return (nc - 1) | ((nnc - 1) << 4) | (shift << 10)


def ctrl_value(search=0, track=0, agc=0, dec_phase=0):
    return search | (track << 1) | (agc << 2) | (dec_phase << 4)


# =============================================================================
# Stimulus
# =============================================================================
class Station:
    """One base station: pilot, MAC and data bursts on its own short-PN offset."""

    def __init__(self, offset, delay, pilot, mac_users=(), data=0.0, always_pilot=False):
        self.offset = offset
        self.delay = delay
        self.pilot = pilot
        self.mac_users = mac_users
        self.data = data
        self.always_pilot = always_pilot


def station_signal(station, length, origin, rng):
    """Complex baseband of one station at 8 samples a chip, from sample origin on."""
    samples = np.arange(length) - origin - 512 * station.offset - station.delay
    chip = np.floor_divide(samples, 8)
    index = chip % model.PN_PERIOD
    pos = index % model.HALF_SLOT
    c_i = model.CHIP_I[index]
    c_q = model.CHIP_Q[index]

    s_i = np.zeros(length)
    s_q = np.zeros(length)
    if station.always_pilot:
        s_i[:] = station.pilot
    else:
        pilot = (pos >= 464) & (pos < 560)
        s_i[pilot] = station.pilot

        first = (pos >= 400) & (pos < 464)
        second = (pos >= 560) & (pos < 624)
        walsh_chip = np.where(first, pos - 400, pos - 560) % 64
        mac = first | second
        for user, amplitude in station.mac_users:
            walsh = model.HADAMARD[user][walsh_chip]
            if user % 2:
                s_q[mac] += amplitude * walsh[mac]
            else:
                s_i[mac] += amplitude * walsh[mac]

        data = ~(pilot | mac)
        chips_seen = np.unique(chip[data])
        symbols_i = rng.choice([-1.0, 1.0], size=chips_seen.size) * station.data
        symbols_q = rng.choice([-1.0, 1.0], size=chips_seen.size) * station.data
        lookup = np.searchsorted(chips_seen, chip[data])
        s_i[data] = symbols_i[lookup]
        s_q[data] = symbols_q[lookup]

    # Spreading by cI + j cQ
    return s_i * c_i - s_q * c_q, s_i * c_q + s_q * c_i


def make_stream(length, origin, stations, noise, rng):
    total_i = rng.normal(0.0, noise, length) if noise else np.zeros(length)
    total_q = rng.normal(0.0, noise, length) if noise else np.zeros(length)
    for station in stations:
        x_i, x_q = station_signal(station, length, origin, rng)
        total_i += x_i
        total_q += x_q
    quant_i = np.clip(np.round(total_i), -8, 7).astype(np.int64)
    quant_q = np.clip(np.round(total_q), -8, 7).astype(np.int64)
    return quant_i, quant_q


# =============================================================================
# Scheduling engine
# =============================================================================
class Engine:
    """Which segments the searcher takes, with which settings, and what it reports."""

    def __init__(self, case):
        self.case = case
        self.regs = dict(RW_RESET)
        self.commit_pending = False
        self.shadow = self.settings(RW_RESET)
        self.synced = False
        self.origin = None
        self.table_ready = 0
        self.mbist = False
        self.resume_after = 0
        self.dwell = None
        self.dwell_meta = None
        self.counter = 0
        self.epoch = 0
        self.gain = 32
        self.io_last = 0
        self.known = True
        self.dwells = []
        self.next_segment = 0
        self.sweep_from = None
        self.sweep_to = None
        self.sweep_halted = False
        self.sweep_start = None
        self.sweep_stop = None
        self.read_end = None
        self.read_buffer = None
        self.unwritten = {}
        self.overruns = 0

    @staticmethod
    def settings(regs):
        ctrl = regs[REG_CTRL]
        dwell = regs[REG_DWELL]
        track = regs[REG_TRACK]
        return {
            "search_en": ctrl & 1,
            "track_en": (ctrl >> 1) & 1,
            "agc_en": (ctrl >> 2) & 1,
            "dec_phase": (ctrl >> 4) & 3,
            "nc": (dwell & 15) + 1,
            "nnc": ((dwell >> 4) & 63) + 1,
            "shift": (dwell >> 10) & 31,
            "threshold": regs[REG_THRESH],
            "agc_target": regs[REG_AGC],
            "mac_finger": track & 7,
            "el_shift": (track >> 4) & 15,
            "lock": regs[REG_LOCK],
            "fingers": [regs[REG_FINGER + 4 * f] for f in range(8)],
        }

    def stopped(self):
        return not self.shadow["search_en"]

    # Loads
    def load(self):
        self.shadow = self.settings(self.regs)
        self.commit_pending = False

    def halt_sweep(self, slot, within):
        if self.sweep_to is not None and self.sweep_to > slot:
            self.sweep_to = min(self.sweep_to, slot + within)
            self.sweep_halted = True
        self.stop_at_pass(self.case.cycle(slot) if within else None)
        if self.read_end is not None:
            self.read_end = min(self.read_end, self.case.cycle(slot))

    def last_pass(self, cycle):
        """Pass of the running sweep that is under way at cycle (-1 in the prologue)."""
        return (cycle - self.sweep_start - PROLOGUE_CYCLES) // PASS_CYCLES

    def stop_at_pass(self, cycle):
        """The sweep starts no pass after cycle; None stops it at once."""
        if self.sweep_stop is None or cycle is None:
            self.sweep_stop = None
        elif cycle <= self.sweep_stop:
            self.sweep_stop = self.sweep_start + PROLOGUE_CYCLES + PASS_CYCLES * (self.last_pass(cycle) + 1)

    def sweep_status(self, slot):
        """STATUS sweep bit and whether it is certain at this slot."""
        if self.sweep_from is None or slot >= self.sweep_to + STATUS_GUARD:
            return 0, True
        inside = self.sweep_from + STATUS_GUARD <= slot <= self.sweep_to - STATUS_GUARD
        if inside and not self.sweep_halted:
            return 1, True
        return 0, False

    def abandon(self):
        if self.dwell is not None and self.dwell.segment_count:
            self.epoch += 1
        self.dwell = None
        self.dwell_meta = None

    # The sweep runs on, and a dwell short of its last segment is lost
    def overrun(self):
        self.overruns = min(self.overruns + 1, 0xFFFF)
        self.abandon()

    # Segments
    def segment_lost(self, start, index):
        """Whether the input stage leaves a segment unwritten, counted at its first word."""
        key = (self.origin, index)
        if key not in self.unwritten:
            first = self.case.cycle(start + 4 + self.shadow["dec_phase"])
            self.unwritten[key] = (self.read_end is not None and first <= self.read_end
                                   and index % 2 == self.read_buffer)
            if self.unwritten[key]:
                self.overruns = min(self.overruns + 1, 0xFFFF)
        return self.unwritten[key]

    def segment_end(self, slot, index):
        case = self.case
        start = slot - model.SEG_SAMPLES
        words = model.segment_words(case.i[start:slot], case.q[start:slot],
                                    self.shadow["dec_phase"])
        io = model.segment_io(words)
        if self.mbist:
            self.known = False
            return
        self.io_last = io
        self.known = True
        if self.shadow["agc_en"]:
            self.gain = model.agc_step(self.gain, io, self.shadow["agc_target"])

        if self.segment_lost(start, index):
            return

        # Timed at the odd sample of chip 511, which ends the segment
        done = case.cycle(slot - 4 + self.shadow["dec_phase"])
        if self.sweep_stop is not None and done <= self.sweep_stop:
            self.overrun()
            return

        # A dwell starts only on a segment written wholly after an MBIST exit
        eligible = (self.synced and slot - model.SEG_SAMPLES >= self.resume_after
                    and slot > self.table_ready)
        if not eligible or self.stopped():
            return

        if self.dwell is None:
            if self.commit_pending:
                self.load()
            if self.stopped():
                return
            self.dwell = model.Dwell(self.shadow["nc"], self.shadow["nnc"], self.shadow["shift"])
            self.dwell_meta = {"number": self.counter & 7, "epoch": self.epoch,
                               "threshold": self.shadow["threshold"]}
            self.counter += 1

        self.sweep_from = slot
        self.sweep_to = case.slot_at(case.cycle(slot) + 12 * SWEEP_SAMPLES)
        self.sweep_halted = False
        self.sweep_start = done
        self.sweep_stop = done + SWEEP_HOLD
        self.read_end = self.sweep_stop
        self.read_buffer = index % 2
        sums = model.segment_sums(words, index % 64)
        self.dwell.add(sums)
        if self.dwell.done:
            reports = model.dwell_reports(self.dwell.energy, io, self.dwell_meta["number"],
                                          self.dwell_meta["threshold"])
            self.dwells.append({"number": self.dwell_meta["number"],
                                "epoch": self.dwell_meta["epoch"],
                                "end": slot, "reports": reports, "partial": False})
            self.dwell = None
            self.dwell_meta = None

    def advance(self, slot):
        """Handle every segment that ends at or before slot."""
        while self.synced:
            start = self.origin + model.SEG_SAMPLES * self.next_segment
            if start + 4 + self.shadow["dec_phase"] <= slot:
                self.segment_lost(start, self.next_segment)
            end = start + model.SEG_SAMPLES
            if end > slot:
                return
            self.segment_end(end, self.next_segment)
            self.next_segment += 1

    def near_segment_end(self, slot):
        if not self.synced:
            return False
        phase = (slot - self.origin) % model.SEG_SAMPLES
        return phase < EDGE_GUARD or phase > model.SEG_SAMPLES - EDGE_GUARD

    # Events
    def sync(self, slot):
        self.advance(slot)
        if not self.synced:
            self.synced = True
            self.origin = slot
            self.next_segment = 0
            return
        if (slot - self.origin) % model.POS_MODULUS == 0:
            return
        self.halt_sweep(slot, HALT_SAMPLES)
        self.abandon()
        self.origin = slot
        self.next_segment = 0
        self.known = False

    def command(self, cmd):
        slot, op, address, data, mask = cmd
        self.advance(slot)
        assert not self.near_segment_end(slot) or op in (OP_READY, OP_SWEEP, OP_GAIN), \
            f"{self.case.name}: command {op} at slot {slot} is at a segment end"

        if op == OP_WRITE:
            response = self.write(slot, address, data)
            return (slot, op, address, data, response)
        if op == OP_WRITE_STRB:
            return cmd
        if op == OP_READ:
            expected, check = self.read(slot, address)
            if data is not None:
                expected = data
            return (slot, op, address, expected, check if mask is None else mask)
        if op == OP_CORE_RESET:
            self.core_reset(slot)
        elif op == OP_CFG_RESET:
            self.regs = dict(RW_RESET)
            self.commit_pending = False
        elif op == OP_TAP_IR:
            if data == TAP_MBIST:
                self.mark_in_flight(slot)
                self.halt_sweep(slot, HALT_SAMPLES)
                self.mbist = True
                self.abandon()
                self.epoch += 1
            elif self.mbist:
                self.mbist_exit(slot)
        elif op == OP_TRST:
            if self.mbist:
                self.mbist_exit(slot)
        elif op == OP_GAIN:
            assert self.known, f"{self.case.name}: gain check at {slot} while unknown"
            return (slot, op, address, self.gain, mask)
        return cmd

    def write(self, slot, address, data):
        if address == REG_COMMIT:
            if data & 1:
                self.commit_pending = True
                if self.stopped() or self.mbist or not self.synced:
                    self.load()
                else:
                    assert self.dwell is not None or self.case.allow_idle_commit, \
                        f"{self.case.name}: COMMIT at {slot} between dwells loads at an unstated time"
            return RESP_OKAY
        if address in RW_MASK:
            if self.commit_pending:
                return RESP_SLVERR
            self.regs[address] = data & RW_MASK[address]
            return RESP_OKAY
        return RESP_SLVERR

    def read(self, slot, address):
        if address == REG_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == REG_COMMIT:
            return int(self.commit_pending), 0xFFFFFFFF
        if address in RW_MASK:
            return self.regs[address], 0xFFFFFFFF
        if address == REG_IO:
            assert self.known
            return self.io_last, 0xFFFFFFFF
        if address == REG_GAIN:
            assert self.known
            return self.gain, 0xFFFFFFFF
        if address == REG_STATUS:
            sweep, certain = self.sweep_status(slot)
            value = int(self.synced) | (sweep << 2) | (int(self.mbist) << 3)
            return value, 0xD if certain else 0x9
        if address == REG_OVERRUN:
            return self.overruns, 0xFFFFFFFF
        if address == REG_DROPS:
            return 0, 0xFFFFFFFF
        raise ValueError(f"no expected value for read of {address:#x}")

    def mark_in_flight(self, slot):
        if self.dwells and slot - self.dwells[-1]["end"] < REPORT_SAMPLES:
            self.dwells[-1]["partial"] = True

    def core_reset(self, slot):
        self.mark_in_flight(slot)
        self.halt_sweep(slot, 0)
        self.abandon()
        self.epoch += 1
        self.shadow = self.settings(RW_RESET)
        self.synced = False
        self.counter = 0
        self.gain = 32
        self.io_last = 0
        self.overruns = 0
        self.known = True
        self.table_ready = slot + 200
        self.resume_after = 0
        if self.commit_pending:
            self.load()

    def mbist_exit(self, slot):
        self.mbist = False
        self.epoch += 1
        self.resume_after = slot + 100


# =============================================================================
# Cases
# =============================================================================
class Case:
    def __init__(self, name, segments, seed, stations, noise, pre=PRE_SAMPLES, tail=SWEEP_SAMPLES + 300):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.pre = pre
        self.length = pre + segments * model.SEG_SAMPLES + tail
        self.i, self.q = make_stream(self.length, pre, stations, noise, self.rng)
        self.sync_slots = [pre]
        self.fast = []
        self.commands = []
        self.allow_idle_commit = False
        self.allow_drops = False
        self.engine = None

    def extend(self, segments, stations, noise, seed):
        """Carry the stream on to the end of a later segment; samples already drawn stay."""
        length = self.pre + segments * model.SEG_SAMPLES
        assert length > self.length
        more_i, more_q = make_stream(length, self.pre, stations, noise, np.random.default_rng(seed))
        self.i = np.concatenate([self.i, more_i[self.length:]])
        self.q = np.concatenate([self.q, more_q[self.length:]])
        self.length = length

    def pace(self, start, stop):
        """Samples start to stop - 1 come FAST_CYCLES apart instead of 12."""
        self.fast.append((start, stop))

    def cycle(self, slot):
        """clk_core cycles from sample 0 to sample slot."""
        saved = sum(max(0, min(slot, stop) - start) for start, stop in self.fast)
        return 12 * slot - (12 - FAST_CYCLES) * saved

    def slot_at(self, cycle):
        """First sample at or after cycle."""
        low, high = 0, cycle // FAST_CYCLES + 1
        while low < high:
            middle = (low + high) // 2
            if self.cycle(middle) < cycle:
                low = middle + 1
            else:
                high = middle
        return low

    def seg(self, index, chip=256, origin=None):
        """Slot of a chip in a segment counted from the sync at origin."""
        base = self.pre if origin is None else origin
        return base + index * model.SEG_SAMPLES + 8 * chip

    def add(self, slot, op, address=0, data=0, mask=0):
        self.commands.append((slot, op, address, data, mask))

    def write(self, slot, address, data):
        self.add(slot, OP_WRITE, address, data, None)

    def read(self, slot, address, expected=None, mask=None):
        self.add(slot, OP_READ, address, expected, mask)

    def commit(self, slot):
        self.write(slot, REG_COMMIT, 1)

    def configure(self, slot, values, commit=True):
        for step, (address, value) in enumerate(values):
            self.write(slot + step, address, value)
        if commit:
            self.commit(slot + len(values))

    def run_engine(self):
        for cmd in self.commands:
            assert cmd[0] < self.length, f"{self.name}: command at {cmd[0]} after the stream ends"
        engine = Engine(self)
        self.engine = engine
        events = [(slot, 0, None) for slot in self.sync_slots]
        events += [(cmd[0], 1, cmd) for cmd in self.commands]
        events.sort(key=lambda event: (event[0], event[1]))
        resolved = []
        for slot, kind, cmd in events:
            if kind == 0:
                engine.sync(slot)
            else:
                resolved.append(engine.command(cmd))
        engine.advance(self.length)
        self.commands = resolved


# =============================================================================
# Output files
# =============================================================================
def header(name, what):
    return f"// {what} of case {name}, generated by {COMMAND}; do not edit\n"


def write_case(case, tracker=None):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    engine = case.engine

    sync = set(case.sync_slots)
    fast = np.zeros(case.length, dtype=bool)
    for start, stop in case.fast:
        fast[start:stop] = True
    with open(folder / "stream.hex", "w") as out:
        out.write(header(case.name, "Front-end samples (sync, Q, I)"))
        for slot in range(case.length):
            value = (0x800 | (int(fast[slot]) << 9) | (int(slot in sync) << 8)
                     | ((int(case.q[slot]) & 15) << 4) | (int(case.i[slot]) & 15))
            out.write(f"{value:03x}\n")

    with open(folder / "commands.hex", "w") as out:
        out.write(header(case.name, "Bench commands (slot, op, address, data, mask)"))
        for slot, op, address, data, mask in case.commands:
            data = 0 if data is None else data
            mask = 0 if mask is None else mask
            out.write(f"{slot:08x} {op:08x} {address:08x} {data & 0xFFFFFFFF:08x} {mask & 0xFFFFFFFF:08x}\n")
        out.write("ffffffff 00000000 00000000 00000000 00000000\n")

    # Dwell table: number, epoch, reports, flags; then the reports
    with open(folder / "search.hex", "w") as out:
        out.write(header(case.name, "Expected search reports"))
        for index, dwell in enumerate(engine.dwells):
            flags = int(dwell["partial"]) | (int(case.allow_drops) << 1)
            out.write(f"{0xD:01x}{index:05x}{dwell['epoch']:04x}{dwell['number']:02x}"
                      f"{len(dwell['reports']):04x} {flags:016x} {dwell['end']:016x} {0:016x}\n")
            for offset, words in dwell["reports"]:
                out.write(f"{0xE:01x}{index:05x}{offset:010x} {words[0]:016x} {words[1]:016x} {words[2]:016x}\n")
        out.write(f"{'f' * 16} {0:016x} {0:016x} {0:016x}\n")

    with open(folder / "track.hex", "w") as out:
        out.write(header(case.name, "Expected tracker reports (finger, candidate, sequence)"))
        if tracker:
            for finger, candidate, sequence, words, required in tracker:
                key = (finger << 24) | (candidate << 16) | (sequence << 1) | int(required)
                out.write(f"{key:016x} {words[0]:016x} {words[1]:016x}\n")
        out.write(f"{'f' * 16} {0:016x} {0:016x}\n")

    summary = sum(len(d["reports"]) for d in engine.dwells)
    print(f"{case.name:16s} samples {case.length:7d}  dwells {len(engine.dwells):3d}  "
          f"search reports {summary:5d}  tracker reports {len(tracker or [])}")


# =============================================================================
# Runs
# =============================================================================
def search_settings(nc, nnc, shift, threshold, dec_phase=0, search=1, track=0, agc=0):
    return [
        (REG_DWELL, dwell_value(nc, nnc, shift)),
        (REG_THRESH, threshold),
        (REG_CTRL, ctrl_value(search, track, agc, dec_phase)),
    ]


def stations_default(rng, count=6):
    """EV-DO stations with gated pilots and 1x stations with continuous pilots."""
    offsets = rng.choice(np.arange(512), size=count, replace=False)
    stations = []
    for number, offset in enumerate(offsets):
        delay = int(rng.integers(0, 64))
        if number % 2:
            stations.append(Station(int(offset), delay, float(rng.uniform(0.5, 1.0)), always_pilot=True))
        else:
            stations.append(Station(int(offset), delay, float(rng.uniform(1.0, 2.0)),
                                    mac_users=[(int(rng.integers(0, 64)), 0.6)], data=0.5))
    return stations


def tracker_expectations(case, finger_settings, load_slot, last_slot, settings, origin=None,
                         window=(-2, 40), stop=None, first_candidate=0):
    """Reports of every finger for each start half-slot that the load window allows."""
    rows = []
    origin = case.pre if origin is None else origin
    stop = case.length - 8 if stop is None else stop
    for finger, position in enumerate(finger_settings):
        starts = set()
        for m in range(load_slot - origin + window[0], load_slot - origin + window[1]):
            starts.add(model.first_whole_half_slot(model.finger_start(m, position)))
        for candidate, first in enumerate(sorted(starts)):
            position_now = position
            sequence = 0
            half = first
            while True:
                last_sample = origin + 8 * (model.HALF_SLOT * (half + 1) - 1) + position_now + 4
                if last_sample >= stop:
                    break
                assert origin + 8 * model.HALF_SLOT * half + position_now - 4 >= 0
                words, position_now, _ = model.half_slot(
                    case.i, case.q, origin, half, position_now,
                    dict(settings, finger=finger), finger == settings["mac_finger"])
                required = last_sample < last_slot
                rows.append((finger, first_candidate + candidate, sequence, words, required))
                sequence += 1
                half += 1
    return rows


def first_report_end(origin, finger_settings, load_slot, window):
    """Last sample of the latest first whole half-slot that a restart in the window allows."""
    latest = 0
    for position in finger_settings:
        for m in range(load_slot - origin + window[0], load_slot - origin + window[1]):
            half = model.first_whole_half_slot(model.finger_start(m, position))
            latest = max(latest, origin + 8 * (model.HALF_SLOT * (half + 1) - 1) + position + 4)
    return latest


def case_workload():
    rng = np.random.default_rng(11)
    offsets = [3, 70, 133, 200, 260, 330, 401, 470]
    stations = []
    fingers = []
    for offset in offsets:
        delay = int(rng.integers(0, 40))
        users = [(int(u), 0.7) for u in rng.choice(64, size=3, replace=False)]
        stations.append(Station(offset, delay, float(rng.uniform(1.0, 2.0)), users, data=0.6))
        fingers.append((512 * offset + delay + int(rng.integers(-3, 4))) % model.POS_MODULUS)
    for offset in (37, 150, 300, 444):
        stations.append(Station(offset, int(rng.integers(0, 64)), 0.8, always_pilot=True))

    segments = 5
    case = Case("workload", segments, 101, stations, noise=1.0, tail=700)
    settings = {"el_shift": 2, "lock": 20000, "mac_finger": 5}
    dec_phase = 1

    # Pilots for segments 8 to 10, where jobs of slice 0's south half meet
    # PN index 32767: (65, 5) and (66, 4) reach it 69 and 132 chips into
    # segment 8, and (80, 1) starts on it in segment 10
    wrap = [Station(65, 8 * 5 + dec_phase, 1.0, always_pilot=True),
            Station(66, 8 * 4 + dec_phase, 1.0, always_pilot=True),
            Station(80, 8 * 1 + dec_phase, 1.0, always_pilot=True)]
    case.extend(11, stations + wrap, 1.0, 102)

    # Decimation phase before the sync, everything else while the search is stopped
    case.configure(20, [(REG_CTRL, ctrl_value(dec_phase=dec_phase))])
    load_slot = case.seg(0, 200)
    values = [(REG_DWELL, dwell_value(2, 2, 4)), (REG_THRESH, 0), (REG_AGC, 12000),
              (REG_TRACK, settings["mac_finger"] | (settings["el_shift"] << 4)),
              (REG_LOCK, settings["lock"])]
    values += [(REG_FINGER + 4 * f, (1 << 31) | p) for f, p in enumerate(fingers)]
    values += [(REG_CTRL, ctrl_value(1, 1, 1, dec_phase))]
    case.configure(load_slot - len(values), values)
    case.add(case.seg(0, 400), OP_SWEEP, data=1)

    for index in range(1, segments):
        case.add(case.seg(index, 300), OP_GAIN)
    case.read(case.seg(segments - 1, 400), REG_IO)
    case.read(case.seg(segments - 1, 405), REG_GAIN)
    case.read(case.seg(segments - 1, 410), REG_OVERRUN)
    case.read(case.seg(segments - 1, 415), REG_DROPS)
    case.add(case.seg(segments - 1, 420), OP_FPOS)

    # One-segment dwells with another shift from segment 8, loaded at the
    # boundary after the second dwell
    case.configure(case.seg(5, 200), [(REG_DWELL, dwell_value(1, 1, 1))])
    case.run_engine()
    rows = tracker_expectations(case, fingers, load_slot, case.seg(segments, 0), settings)
    write_case(case, rows)


def case_saturate():
    stations = [Station(0, 0, 7.6, always_pilot=True)]
    segments = 3
    case = Case("saturate", segments, 202, stations, noise=0.0, tail=3800)
    settings = {"el_shift": 2, "lock": 0x7FFFFF, "mac_finger": 0}

    # Eight fingers end their first half-slot while the dwell's search
    # reports leave, so tracker and search reports meet at the report port
    fingers = [4400 + 440 * f for f in range(8)]
    values = search_settings(3, 1, 0, 1 << 20, search=0)
    values += [(REG_TRACK, settings["mac_finger"] | (settings["el_shift"] << 4)),
               (REG_LOCK, settings["lock"])]
    values += [(REG_FINGER + 4 * f, (1 << 31) | p) for f, p in enumerate(fingers)]
    case.configure(20, values)
    load_slot = case.seg(0, 100) + 1
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1, 1))])
    case.run_engine()
    rows = tracker_expectations(case, fingers, load_slot, case.length, settings)
    write_case(case, rows)


def case_coherent():
    # Ten coherent segments of a near full-scale pilot in slice 0's north half.
    # Its bins reach a coherent magnitude of about 71,000, and shift 5 keeps
    # their energy below the 28-bit limit, so the upper bits of the square
    # reach the report unsaturated.
    stations = [Station(5, 8 * 3, 7.0, always_pilot=True)]
    segments = 10
    case = Case("coherent", segments, 505, stations, noise=0.3)
    case.configure(20, search_settings(10, 1, 5, 0, search=0))
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1))])
    case.run_engine()
    write_case(case)


def case_mbist():
    rng = np.random.default_rng(31)
    segments = 6
    stations = stations_default(rng)
    case = Case("mbist", segments, 303, stations, noise=1.2, tail=300)
    case.configure(20, search_settings(1, 1, 2, 6000, search=0))
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1))])

    # Request in mid-pass, let the test finish, read its status
    case.add(case.seg(1, 100), OP_TAP_IR, data=TAP_MBIST)
    case.read(case.seg(1, 200), REG_STATUS)
    case.add(case.seg(1, 420), OP_TAP_IR, data=TAP_MBIST_STAT)
    case.add(case.seg(1, 425), OP_MBIST_STAT)

    # tap_trst_n in the middle of a test
    case.add(case.seg(1, 440), OP_TAP_IR, data=TAP_MBIST)
    case.read(case.seg(1, 460), REG_STATUS)
    case.add(case.seg(1, 470), OP_TRST)
    case.read(case.seg(1, 500), REG_STATUS)
    case.add(case.seg(1, 505), OP_IDCODE)

    # Core reset while the instruction is held, then a search from a new sync.
    # The request waits for the first dwell after the test to send its last
    # report, so that dwell is checked whole.
    request = case.seg(3, 0) + REPORT_SAMPLES + 8
    case.add(request, OP_TAP_IR, data=TAP_MBIST)
    case.add(request + 200, OP_CORE_RESET, data=16)
    case.add(case.seg(4, 120), OP_TAP_IR, data=TAP_MBIST_STAT)
    case.add(case.seg(4, 125), OP_MBIST_STAT)

    # Tests cut short across the March, then a full one, while the search
    # waits for a sync. The stream is carried on past the old end for them.
    cuts = case.seg(4, 130)
    case.add(cuts, OP_SEQUENCE, data=SEQ_MBIST_CUTS)
    resync = cuts + CUT_SAMPLES
    tail = case.length - case.seg(5, 330)
    case.extend(segments + 2, stations, 1.2, 304)
    case.length = resync + model.SEG_SAMPLES + tail
    case.sync_slots.append(resync)
    case.configure(resync + 60, search_settings(1, 1, 2, 6000))
    case.run_engine()
    write_case(case)


def case_protocol():
    rng = np.random.default_rng(41)
    segments = 4
    case = Case("protocol", segments, 404, stations_default(rng, 8), noise=1.2, pre=600,
                tail=REPORT_SAMPLES + 40)
    case.allow_drops = True
    case.add(10, OP_SEQUENCE, data=SEQ_AXI_CASES)
    case.configure(400, search_settings(1, 2, 2, 2500, search=0))
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1))])

    # Writes either side of a dwell boundary, without COMMIT
    case.write(case.seg(0, 440), REG_DWELL, dwell_value(1, 1, 1))
    case.read(case.seg(0, 450), REG_DWELL, dwell_value(1, 1, 1))
    case.write(case.seg(1, 100), REG_THRESH, 9000)

    # COMMIT pending until the next dwell starts
    case.commit(case.seg(1, 420))
    case.read(case.seg(1, 430), REG_COMMIT)
    case.write(case.seg(1, 440), REG_THRESH, 123)
    case.read(case.seg(1, 450), REG_THRESH, 9000)
    case.add(case.seg(1, 460), OP_WRITE_STRB, REG_THRESH, 5, 0x1)
    case.read(case.seg(2, 200), REG_COMMIT)
    case.write(case.seg(2, 210), REG_LOCK, 77)

    # Reports dropped whole while rpt_ready is low, then random back-pressure.
    # rpt_ready falls between the last report of dwell 0 and the first of
    # dwell 1, so the reports held in the FIFO all belong to dwell 1.
    case.add(case.seg(2, 0) + (REPORT_SAMPLES + model.SEG_SAMPLES) // 2, OP_READY, data=0)
    case.read(case.seg(3, 100), REG_COMMIT)
    case.add(case.seg(3, 440), OP_READY, data=1)
    case.write(case.seg(3, 445), REG_THRESH, 4000)
    case.read(case.seg(3, 450), REG_THRESH, 4000)
    case.add(case.seg(3, 460), OP_READY, data=1, mask=1)
    case.add(case.seg(4, 0) + REPORT_SAMPLES, OP_READY, data=1)
    case.add(case.seg(4, 0) + REPORT_SAMPLES + 8, OP_DROPS)
    case.run_engine()
    write_case(case)


def case_resets():
    rng = np.random.default_rng(71)
    segments = 6
    stations = stations_default(rng)
    case = Case("resets", segments, 707, stations, noise=1.2, tail=0)
    case.configure(20, search_settings(1, 1, 2, 0, search=0) + [(REG_AGC, 9000)])
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1, agc=1))])

    # Core reset in mid-sweep, with reports flowing and a read in flight
    case.add(case.seg(1, 150), OP_CORE_RESET, data=64)
    case.read(case.seg(1, 200), REG_THRESH)
    case.read(case.seg(1, 210), REG_GAIN)
    case.read(case.seg(1, 220), REG_IO)
    case.read(case.seg(1, 230), REG_STATUS)
    first = case.seg(1, 300)
    case.sync_slots.append(first)
    case.configure(first + 60, [(REG_DWELL, dwell_value(2, 1, 2)), (REG_CTRL, ctrl_value(1, agc=1))])
    case.add(case.seg(0, 200, origin=first), OP_NOSYNC_VALID)
    case.read(case.seg(0, 300, origin=first), REG_STATUS)

    # Realign in the second segment of a dwell, while the first one's sweep
    # still has several passes to run; the sweep stops at the next boundary
    second = case.seg(1, 450, origin=first) + 3
    case.sync_slots.append(second)
    assert second + 4 * PASS_CYCLES // 12 < case.seg(1, 0, origin=first) + SWEEP_SAMPLES
    case.read(second + 100, REG_STATUS)

    # Back to one segment a dwell; loads at the first dwell after the realign
    case.allow_idle_commit = True
    case.configure(second + 60, [(REG_DWELL, dwell_value(1, 1, 2))])

    # Configuration reset in mid-sweep and in mid-write; the search goes on
    case.add(case.seg(1, 100, origin=second), OP_CFG_RESET, data=8)
    for step, (address, value) in enumerate(sorted(RW_RESET.items())):
        case.read(case.seg(1, 140, origin=second) + 2 * step, address, value)
    case.read(case.seg(1, 300, origin=second), REG_GAIN)
    case.read(case.seg(1, 310, origin=second), REG_IO)

    # Overruns from a front end that runs fast, at 11 cycles a sample, from
    # chip 160 of segment 1 into segment 4. Segment 1 ends in the last passes
    # of segment 0's sweep, which runs on and reports from segment 0 alone.
    # Segment 2's first word comes while that sweep still reads its buffer,
    # so segment 2 is lost as well and segment 3 starts the next dwell.
    # Segment 4 ends just before segment 3's sweep does, and segment 5's
    # first word just after, so only segment 4 is lost.
    case.extend(9, stations, 1.2, 708)
    ends = [case.seg(k + 1, 0, origin=second) for k in range(5)]
    nominal = 12 * model.SEG_SAMPLES
    fast_from = case.seg(1, 160, origin=second)
    late = 48
    case.pace(fast_from, ends[3] - 4 + nominal - (SWEEP_HOLD - late))
    done = [case.cycle(end - 4) for end in ends]
    assert done[1] - done[0] + FAST_CYCLES * 8 < SWEEP_HOLD - 400
    assert done[4] - done[3] == SWEEP_HOLD - late
    assert case.cycle(ends[4] + 4) - done[3] == SWEEP_HOLD - late + 8 * 12
    case.read(case.seg(2, 100, origin=second), REG_OVERRUN)
    case.read(case.seg(2, 105, origin=second), REG_DROPS)
    case.read(case.seg(3, 100, origin=second), REG_OVERRUN)
    case.read(ends[4] + 120, REG_OVERRUN)
    case.read(ends[4] + 125, REG_DROPS)
    case.length = ends[4] + 160
    case.run_engine()
    searched = [d["end"] for d in case.engine.dwells if d["reports"]]
    assert case.engine.overruns == 3 and searched[-2:] == [ends[0], ends[3]]
    write_case(case)


def case_lanes():
    """Pilots on the first and last offsets of each half of each slice; no timed commands, so any LANES runs it."""
    rng = np.random.default_rng(91)
    stations = []
    for slice_index in range(4):
        for local in (0, 63, 64, 127):
            stations.append(Station(128 * slice_index + local, int(rng.integers(0, 64)), 0.9, always_pilot=True))
    segments = 2
    case = Case("lanes", segments, 909, stations, noise=1.5, tail=4000)
    case.configure(20, search_settings(1, 1, 3, 0, search=0))
    case.configure(case.seg(0, 100), [(REG_CTRL, ctrl_value(1))])
    case.run_engine()
    write_case(case)


def case_reset_cycles():
    rng = np.random.default_rng(800)
    case = Case("reset_cycles", 0, 800, stations_default(rng), noise=1.2, pre=12000, tail=0)
    case.sync_slots = []
    case.add(10, OP_SEQUENCE, data=SEQ_RESET_CYCLES)
    case.run_engine()
    write_case(case)


def case_restarts(move_phase=10, refill_phase=7):
    """Fingers restarted by a move while the search is stopped, and by the end of an MBIST stop."""
    rng = np.random.default_rng(61)
    settings = {"el_shift": 2, "lock": 0x7FFFFF, "mac_finger": 3}

    # New positions lie 1,024 chips apart modulo 16 offsets, so every finger
    # starts about 224 chips before a half-slot at both restarts
    first = 5
    delay = 20
    moved = [first + 16 + 64 * f for f in range(8)]
    old = [offset - 18 - 5 * f for f, offset in enumerate(moved)]
    stations = []
    for offset in moved:
        users = [(int(u), 0.7) for u in rng.choice(64, size=2, replace=False)]
        stations.append(Station(offset % 512, delay, 1.6, users, data=0.5))
    old_delays = [int(d) for d in rng.integers(0, 64, size=8)]
    for offset, old_delay in zip(old, old_delays):
        stations.append(Station(offset % 512, old_delay, 0.8, always_pilot=True))
    fingers = [(512 * offset + old_delay) % model.POS_MODULUS for offset, old_delay in zip(old, old_delays)]
    positions = [(512 * offset + delay) % model.POS_MODULUS for offset in moved]

    case = Case("restarts", 6, 606, stations, noise=1.0, tail=0)
    origin = case.pre
    values = search_settings(1, 1, 0, 0x0FFFFFFF, search=0, track=1)
    values += [(REG_TRACK, settings["mac_finger"] | (settings["el_shift"] << 4)),
               (REG_LOCK, settings["lock"])]
    values += [(REG_FINGER + 4 * f, (1 << 31) | p) for f, p in enumerate(fingers)]
    case.configure(20, values)

    # Move with the search stopped. Fast samples set the clk_core cycle, modulo
    # 12, at which the load falls against the tracker's slots, which count
    # from the core reset's release. Of the twelve phases, move_phase 10 and
    # 11 put the load in cycle 0 of finger 7's slot, and move_phase plus
    # refill_phase of 5 puts every later sample in cycle 0 of a slot.
    move = origin + delay + 4 + 8 * ((760 + 64 * first) % model.HALF_SLOT)
    case.pace(origin + 100, origin + 100 + move_phase)
    case.configure(move - 8, [(REG_FINGER + 4 * f, (1 << 31) | p) for f, p in enumerate(positions)])
    case.add(move + 40, OP_TRACK_START, mask=0xFF)
    case.configure(move + 100, [(REG_CTRL, ctrl_value(1, 1))])
    request = first_report_end(origin, positions, move, (-2, 40)) + 60
    case.add(request - 30, OP_FPOS)

    # MBIST in a running search, a realign inside the test and an end by
    # BYPASS, with the first sample after the stop set as above
    case.pace(request - 400, request - 400 + refill_phase)
    realign = request + 250
    bypass = realign + (move - origin) - 50
    case.add(request, OP_TAP_IR, data=TAP_MBIST)
    case.add(request + 120, OP_TRACK_START, mask=0xFF)
    case.sync_slots.append(realign)
    case.add(bypass, OP_TAP_IR, data=TAP_BYPASS)
    case.add(bypass + 10, OP_TAP_IR, data=TAP_MBIST_STAT)
    case.add(bypass + 15, OP_MBIST_STAT)
    window = (-5, 150)
    end = first_report_end(realign, positions, bypass, window) + 60

    # The front end's timing jumps at the realign, so the stations keep
    # their offsets against the new sync
    later_i, later_q = make_stream(end, realign, stations, 1.0, np.random.default_rng(607))
    case.i = np.concatenate([case.i[:realign], later_i[realign:]])
    case.q = np.concatenate([case.q[:realign], later_q[realign:]])
    case.length = end

    case.run_engine()
    rows = tracker_expectations(case, positions, move, request - 50, settings, stop=request + 60,
                                first_candidate=16)
    rows += tracker_expectations(case, positions, bypass, end, settings, origin=realign, window=window,
                                 first_candidate=32)
    write_case(case, rows)


RUNS = {
    "workload": case_workload,
    "saturate": case_saturate,
    "coherent": case_coherent,
    "mbist": case_mbist,
    "protocol": case_protocol,
    "resets": case_resets,
    "reset_cycles": case_reset_cycles,
    "lanes": case_lanes,
    "restarts": case_restarts,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
