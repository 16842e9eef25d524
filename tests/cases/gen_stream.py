#!/usr/bin/env python3
"""Writes the stimulus and expected outputs of the dpoa_stream bench runs."""

import argparse
import copy
import os
import random
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES))
sys.path.insert(0, ROOT)

from model.stream_model import StreamModel  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MAGIC = 0x44504F41
LOG_BYTES = 1 << 18
HOPID = 0x123

# Both files hold one 128-bit entry a line. Stimulus: kind (4 bits), aux
# (28), cycle (32), payload (64). Expected: kind, cycle count (28), alarm
# (1), valid, sec, ctrl and last (4), a jump entry's mask (27), value (64).

# stimulus entry kinds
STIM_END, RST, CFG, REQ, PKT, WORD, MARK = 0, 1, 2, 3, 4, 5, 6
HEADER = 15
HOLD_REQUEST = 15

# expected entry kinds
EXP_END, SKIP, QUIET, VIDEO, EXPLICIT, SETOFF, JUMP = 0, 1, 2, 3, 4, 5, 6

# marks
WINDOW_START, WINDOW_END = 1, 2
ALARM_LOW_START, ALARM_LOW_END, ALARM_HIGH = 3, 4, 5
LATENCY_SOP = 6
BAND_START, BAND_END = 7, 8
ORDER_CHECK, ALIGN_CHECK = 9, 10

# registers
CTRL, FILL_TARGET, KP, KI, ALARM, ALARM_MASK = 0, 1, 2, 3, 4, 5

# packet types
VIDEO_PDF, MSA_PDF, SDP_PDF, TIMESTAMP_PDF = 0, 1, 2, 3


def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def hec(bits):
    crc = 0
    for position in range(23, -1, -1):
        feedback = ((crc >> 7) ^ (bits >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def tunnel_header(length, kind, align=0):
    bits = (length & 0xFF) | (HOPID << 8) | ((kind & 0xF) << 19) | ((align & 1) << 23)
    return bits | (hec(bits) << 24)


def counting_bytes(base, first, count):
    return sum(((base + first + i) & 0xFF) << (8 * i) for i in range(count))


class Packet:
    def __init__(self, cycle, aux, payload):
        self.cycle = cycle
        self.words = aux & 0x3F
        self.gap = (aux >> 6) & 0xFF
        self.explicit_hi = (aux >> 14) & 1
        self.no_sop = (aux >> 15) & 1
        self.no_eop = (aux >> 16) & 1
        self.counting = (aux >> 17) & 1
        self.repeat = ((payload >> 32) & 0xFFFF) if (aux >> 18) & 1 else 0
        self.period = payload >> 48
        self.header = payload & MASK32
        self.high = payload >> 32
        self.index = 0

    def done(self):
        # a repeated packet starts again period cycles after its last start
        if self.index < self.words:
            return False
        if self.repeat == 0:
            return True
        self.repeat -= 1
        self.cycle += self.period
        self.index = 0
        return False

    def next_cycle(self):
        return self.cycle + self.index * (self.gap + 1)

    def word(self):
        j = self.index
        seed = ((self.cycle & MASK32) << 8) | j
        if j == 0:
            if self.explicit_hi:
                high = self.high
            elif self.counting:
                high = counting_bytes(self.high, 0, 4)
            else:
                high = splitmix64(seed) >> 32
            data = (high << 32) | self.header
        elif self.counting:
            data = counting_bytes(self.high, 4 + 8 * (j - 1), 8)
        else:
            data = splitmix64(seed)
        sop = int(j == 0 and not self.no_sop)
        eop = int(j == self.words - 1 and not self.no_eop)
        self.index += 1
        return sop, eop, data


class Player:
    """Turns stimulus entries into pin values, exactly as the bench does."""

    def __init__(self):
        self.entries = []
        self.position = 0
        self.rst_n = 0
        self.request_mode = (0, 0, 64, 0)
        self.packet = None

    def pins(self, cycle):
        word = None
        cfg = None
        hold = False
        while self.position < len(self.entries) and self.entries[self.position][0] == cycle:
            _, kind, aux, payload = self.entries[self.position]
            self.position += 1
            if kind == RST:
                self.rst_n = payload & 1
            elif kind == CFG:
                assert cfg is None, "two writes in cycle %d" % cycle
                cfg = (aux & 0x3F, payload & MASK32)
            elif kind == REQ and aux & 0xF == HOLD_REQUEST:
                hold = True
            elif kind == REQ:
                period = (aux >> 4) & 0x7F
                self.request_mode = (aux & 0xF, cycle, period if period else 64, payload)
            elif kind == PKT:
                assert self.packet is None, "packets overlap at cycle %d" % cycle
                self.packet = Packet(cycle, aux, payload)
            elif kind == WORD:
                word = (aux & 1, (aux >> 1) & 1, (aux >> 2) & 1, payload)
        assert self.position >= len(self.entries) or self.entries[self.position][0] > cycle

        if self.packet is not None and self.packet.next_cycle() == cycle:
            assert word is None, "word and packet meet at cycle %d" % cycle
            sop, eop, data = self.packet.word()
            word = (1, sop, eop, data)
            if self.packet.done():
                self.packet = None
        if word is None:
            idle = splitmix64(cycle | (1 << 60))
            word = (0, idle & 1, (idle >> 1) & 1, idle)
        if cfg is None:
            idle = splitmix64(cycle | (2 << 60))
            cfg_pins = (0, idle & 0x3F, idle >> 32)
        else:
            cfg_pins = (1,) + cfg

        mode, start, period, payload = self.request_mode
        if mode == 0:
            request = payload & 1
        elif mode == 1:
            request = (payload >> ((cycle - start) % period)) & 1
        else:
            seed = (payload >> 32) & MASK32
            request = int((splitmix64((seed << 32) | (cycle & MASK32)) & 0xFFFF) < (payload & 0x1FFFF))
        if hold:
            request = 0

        return {"rst_n": self.rst_n, "in_valid": word[0], "in_sop": word[1], "in_eop": word[2],
                "in_data": word[3], "cfg_valid": cfg_pins[0], "cfg_addr": cfg_pins[1],
                "cfg_data": cfg_pins[2], "out_req": request}


class Run:
    """One bench run: stimulus entries, the model beside them, and its outputs."""

    def __init__(self, name, sdp_words=24):
        self.name = name
        self.model = StreamModel(sdp_words)
        self.player = Player()
        self.cycle = 0
        self.symbols = []
        self.pins = []
        self.outputs = []
        self.words_in = 0
        self.video_out = 0
        self.residual = 0
        self.tracker_open = False
        self.tracker_video = False
        self.tracker_length = 0
        self.tracker_count = 0
        self.fill_estimate = []
        self.fill_offset = 0
        self.shadow_rst_q = 0
        self.shadow_enable = 0
        self.shadow_cfg = None
        self.events = []
        self.fill = []

    # stimulus

    def add(self, cycle, kind, aux=0, payload=0):
        assert cycle >= self.cycle, "%s: entry at %d, model already at %d" % (self.name, cycle, self.cycle)
        entries = self.player.entries
        index = len(entries)
        while index > self.player.position and entries[index - 1][0] > cycle:
            index -= 1
        entries.insert(index, (cycle, kind, aux & 0xFFFFFFF, payload & MASK64))

    def reset(self, cycle, level):
        self.add(cycle, RST, 0, level)

    def write(self, cycle, address, data):
        self.add(cycle, CFG, address, data)

    def requests(self, cycle, level=None, mask=None, period=64, probability=None, seed=1, hold=False):
        if hold:
            self.add(cycle, REQ, HOLD_REQUEST)
        elif level is not None:
            self.add(cycle, REQ, 0, level)
        elif mask is not None:
            self.add(cycle, REQ, 1 | ((period & 0x7F) << 4), mask)
        else:
            threshold = int(round(probability * 65536))
            self.add(cycle, REQ, 2, (seed << 32) | threshold)

    def packet(self, cycle, kind, length, words=None, gap=0, align=0, high=None,
               counting=None, no_sop=0, no_eop=0, repeat=0, period=0):
        if words is None:
            words = max(1, 1 + -(-(length - 4) // 8)) if length > 4 else 1
        assert 1 <= words <= 63
        aux = words | (gap << 6) | (no_sop << 15) | (no_eop << 16)
        upper = 0
        if repeat:
            assert high is None and counting is None and 0 < repeat < 0x10000
            assert (words - 1) * (gap + 1) < period < 0x10000
            aux |= 1 << 18
            upper = repeat | (period << 16)
            self.add(cycle, PKT, aux, (upper << 32) | tunnel_header(length, kind, align))
            return cycle + repeat * period + (words - 1) * (gap + 1) + 1
        if high is not None:
            aux |= 1 << 14
            upper = high
        elif counting is not None:
            aux |= 1 << 17
            upper = counting
        self.add(cycle, PKT, aux, (upper << 32) | tunnel_header(length, kind, align))
        return cycle + (words - 1) * (gap + 1) + 1

    def timestamp(self, cycle, m):
        return self.packet(cycle, TIMESTAMP_PDF, 4, words=1, high=m & 0xFFFF)

    def word(self, cycle, valid, sop, eop, data):
        self.add(cycle, WORD, valid | (sop << 1) | (eop << 2), data)

    def mark(self, cycle, ident, param=0):
        self.add(cycle, MARK, ident, param)

    # model

    def run_to(self, cycle):
        while self.cycle < cycle:
            pins = self.player.pins(self.cycle)
            outputs = self.model.step(pins)
            self._record(outputs)
            self._track(pins)
            self.fill_estimate.append(self.words_in - self.video_out - self.fill_offset)
            self._shadow(pins)
            self.pins.append(pins)
            self.outputs.append(outputs)
            self.cycle += 1
        return self.model

    def _shadow(self, pins):
        # reset and enable timing, as the bench follows it from its own writes
        if self.shadow_rst_q or not self.shadow_enable:
            self.fill_offset = self.words_in - self.video_out
        if self.shadow_rst_q:
            self.shadow_enable = 0
        elif self.shadow_cfg and self.shadow_cfg[0] == CTRL:
            self.shadow_enable = self.shadow_cfg[1] & 1
        self.shadow_rst_q = 1 - pins["rst_n"]
        self.shadow_cfg = (pins["cfg_addr"], pins["cfg_data"]) if pins["rst_n"] and pins["cfg_valid"] else None

    def _track(self, pins):
        # stream words completed on the pins, as the bench counts them
        if not pins["in_valid"]:
            return
        data = pins["in_data"]
        if pins["in_sop"]:
            self.tracker_open = True
            self.tracker_video = ((data >> 19) & 0xF) == 0
            self.tracker_length = data & 0xFF
            self.tracker_count = 0
            if self.tracker_video and (data >> 23) & 1:
                self.residual = 0
            first = 4
        elif self.tracker_open:
            first = 0
        else:
            return
        for _ in range(first, 8):
            if self.tracker_count >= self.tracker_length:
                break
            if self.tracker_video:
                self.residual += 1
                if self.residual == 8:
                    self.residual = 0
                    self.words_in += 1
            self.tracker_count += 1
        if pins["in_eop"]:
            self.tracker_open = False

    def _record(self, outputs):
        model = self.model
        if outputs["out_valid"] is None:
            symbol = ("skip",)
        elif not outputs["out_valid"]:
            assert not any(outputs[k] for k in ("out_sec", "out_ctrl", "out_last", "out_data"))
            symbol = ("quiet", outputs["alarm"])
        elif (not outputs["out_sec"] and model.out_offset is not None
              and model.log.position - model.out_offset < LOG_BYTES - 4096):
            symbol = ("video", outputs["alarm"], model.out_offset)
        else:
            flags = (outputs["out_valid"] << 3) | (outputs["out_sec"] << 2) \
                | (outputs["out_ctrl"] << 1) | outputs["out_last"]
            symbol = ("word", outputs["alarm"], flags, outputs["out_data"])
        if outputs["out_valid"] and not outputs["out_sec"]:
            self.video_out += 1
        self.symbols.append(symbol)
        self.events.append(dict(model.events))
        self.fill.append(model.fill if model.defined else None)

    # queries used while building a scenario

    def alarm(self, cycle):
        return self.outputs[cycle]["alarm"]

    def last_event(self, name, first=0):
        cycles = [c for c in range(first, len(self.events)) if self.events[c][name]]
        return cycles[-1] if cycles else None

    def lookahead(self, cycles, test):
        """First future cycle at which test(cycle, outputs, model) holds, on a copy of the run."""
        model = copy.deepcopy(self.model)
        player = copy.deepcopy(self.player)
        for cycle in range(self.cycle, self.cycle + cycles):
            outputs = model.step(player.pins(cycle))
            if test(cycle, outputs, model):
                return cycle
        raise AssertionError("%s: nothing found in %d cycles from %d" % (self.name, cycles, self.cycle))

    def probe_to(self, cycle):
        """The model as it will be at cycle, run on a copy with the entries so far."""
        model = copy.deepcopy(self.model)
        player = copy.deepcopy(self.player)
        for step in range(self.cycle, cycle):
            model.step(player.pins(step))
        return model

    def out_words(self, first, last):
        return sum(1 for o in self.outputs[first:last] if o["out_valid"])

    # files

    def finish(self, cycle):
        late = [entry for entry in self.player.entries if entry[0] >= cycle]
        assert not late, "%s: entries after the end: %s" % (self.name, late[:3])
        self.run_to(cycle)
        self.add(cycle, STIM_END)
        self._check_marks()
        if self.model.notes:
            for when, text in self.model.notes:
                print("%s: cycle %d: %s" % (self.name, when, text), file=sys.stderr)
            raise SystemExit("%s: the vectors depend on an open reading of the specification" % self.name)

    def _check_marks(self):
        # the bench's alarm checks must hold on the model's own outputs
        quiet_from = None
        for cycle, kind, aux, _ in self.player.entries:
            if kind != MARK:
                continue
            if aux == ALARM_LOW_START:
                quiet_from = cycle
            elif aux == ALARM_LOW_END and quiet_from is not None:
                raised = [c for c in range(quiet_from, cycle) if self.outputs[c]["alarm"]]
                if raised:
                    events = [(c, name) for c in range(quiet_from - 8, raised[0])
                              for name, on in self.events[c].items() if on]
                    raise AssertionError("%s: alarm at %d in the quiet window from %d, after %s"
                                         % (self.name, raised[0], quiet_from, events[-3:]))
                quiet_from = None
            elif aux == ALARM_HIGH:
                assert self.outputs[cycle]["alarm"] == 1, "%s: alarm low at %d" % (self.name, cycle)
        assert quiet_from is None or not any(o["alarm"] for o in self.outputs[quiet_from:]), \
            "%s: alarm in the last quiet window" % self.name

    def stimulus_lines(self):
        lines = ["%x%07x%08x%016x" % (HEADER, 1, self.cycle, MAGIC << 32 | len(self.player.entries))]
        for cycle, kind, aux, payload in self.player.entries:
            lines.append("%x%07x%08x%016x" % (kind, aux, cycle, payload))
        return lines

    def expected_lines(self):
        symbols = self.symbols
        entries = []
        next_offset = 0
        i = 0
        while i < len(symbols):
            symbol = symbols[i]
            kind = symbol[0]
            if kind == "skip":
                if entries and entries[-1][0] == SKIP:
                    entries[-1] = (SKIP, entries[-1][1] + 1, 0, 0, 0)
                else:
                    entries.append((SKIP, 1, 0, 0, 0))
                i += 1
                continue
            if kind == "word":
                entries.append((EXPLICIT, 1, symbol[1], symbol[2], symbol[3]))
                i += 1
                continue

            # quiet and video cycles: a run of consecutive words, or up to 16
            # cycles with words skipping over dropped ones
            alarm = symbol[1]
            jump = kind == "video" and symbol[2] != next_offset
            start_offset = symbol[2] if jump else next_offset
            run_mask, run_length, run_offset = self._video_run(i, alarm, start_offset, 64)
            skip_mask, skip_length, skip_deltas, skip_offset = self._skip_run(i, alarm, next_offset)
            if skip_length and (skip_length > run_length / (2 if jump else 1)):
                entries.append((JUMP, skip_length, alarm, 0, skip_deltas | (skip_mask << 64)))
                next_offset = skip_offset
                i += skip_length
                continue
            if jump:
                entries.append((SETOFF, 0, 0, 0, start_offset))
            entries.append((VIDEO, run_length, alarm, 0, run_mask) if run_mask
                           else (QUIET, run_length, alarm, 0, 0))
            next_offset = run_offset
            i += run_length

        merged = []
        for entry in entries:
            if merged and entry[0] == QUIET and merged[-1][0] == QUIET and merged[-1][2] == entry[2] \
                    and merged[-1][1] + entry[1] < 1 << 28:
                last = merged[-1]
                merged[-1] = (QUIET, last[1] + entry[1], last[2], 0, 0)
                continue
            merged.append(entry)

        lines = ["%x%07x%08x%016x" % (HEADER, 1, self.cycle, MAGIC << 32 | len(merged))]
        for kind, count, alarm, flags, value in merged:
            lines.append("%x%07x%08x%016x" % (kind, count, (alarm << 31) | (flags << 27) | (value >> 64),
                                             value & MASK64))
        lines.append("%x%07x%08x%016x" % (EXP_END, 0, 0, 0))
        return lines

    def _video_run(self, first, alarm, offset, limit):
        mask = 0
        length = 0
        while first + length < len(self.symbols) and length < limit:
            symbol = self.symbols[first + length]
            if symbol[0] not in ("quiet", "video") or symbol[1] != alarm:
                break
            if symbol[0] == "video":
                if symbol[2] != offset:
                    break
                mask |= 1 << length
                offset += 8
            length += 1
        return mask, length, offset

    def _skip_run(self, first, alarm, offset):
        mask = 0
        deltas = 0
        length = 0
        while first + length < len(self.symbols) and length < 16:
            symbol = self.symbols[first + length]
            if symbol[0] not in ("quiet", "video") or symbol[1] != alarm:
                break
            if symbol[0] == "video":
                delta = symbol[2] - offset
                if delta < 0 or delta % 8 or delta // 8 > 15:
                    break
                mask |= 1 << length
                deltas |= (delta // 8) << (4 * length)
                offset = symbol[2] + 8
            length += 1
        return mask, length, deltas, offset

    def save(self, folder):
        note = "// Generated by tests/cases/gen_stream.py (run %s); edit the generator, not this file" \
            % self.name
        for suffix, lines in (("stim", self.stimulus_lines()), ("expect", self.expected_lines())):
            with open(os.path.join(folder, "stream_%s.%s.hex" % (self.name, suffix)), "w") as f:
                f.write(note + "\n" + "\n".join(lines) + "\n")


# scenarios

SCENARIOS = {}


def scenario(function):
    SCENARIOS[function.__name__] = function
    return function


def start(run, cycle=0, length=4, settings=()):
    """Reset from the pins, then write the registers; returns the first free cycle."""
    run.reset(cycle, 0)
    run.reset(cycle + length, 1)
    cycle += length
    for address, data in settings:
        run.write(cycle, address, data)
        cycle += 1
    return cycle


class Lane:
    """Places packets one after another on the in_ pins."""

    def __init__(self, run, cycle):
        self.run = run
        self.free = cycle

    def packet(self, kind, length, at=None, **options):
        cycle = self.free if at is None else at
        assert cycle >= self.free, "%s: packet at %d, lane busy until %d" % (self.run.name, cycle, self.free)
        self.free = self.run.packet(cycle, kind, length, **options)
        return cycle

    def timestamp(self, m, at=None):
        return self.packet(TIMESTAMP_PDF, 4, at=at, words=1, high=m & 0xFFFF)

    def video(self, until, period, length=252, secondary_every=0, secondary_length=36,
              m=None, timestamp_every=8):
        """Video packets every period cycles, with an MSA or SDP after every few of
        them and, given m, a timestamp after every few more."""
        count = 0
        while self.free < until:
            start = self.free
            self.packet(VIDEO_PDF, length)
            count += 1
            if secondary_every and count % secondary_every == 0:
                self.packet(MSA_PDF if count % (2 * secondary_every) else SDP_PDF, secondary_length)
            if m is not None and count % timestamp_every == 0:
                self.timestamp(m)
            self.free = max(self.free, start + period)


def feed(run, cycle, until, period, length=252, words=None, gap=0, kind=VIDEO_PDF):
    """Video packets of one size, one every period cycles; returns the next start."""
    count = -(-(until - cycle) // period)
    if count > 0:
        run.packet(cycle, kind, length, words=words, gap=gap, repeat=count - 1, period=period)
    return cycle + max(count, 0) * period


@scenario
def latency():
    run = Run("latency")
    cycle = start(run, settings=[(FILL_TARGET, 1), (KP, 1 << 31), (KI, 0), (CTRL, 1)])

    # trace of the specification, cycle 0 being the second tunnel word
    sop = cycle + 24
    run.mark(sop, LATENCY_SOP)
    run.packet(sop, VIDEO_PDF, 20, words=3)
    run.requests(sop + 13, level=1)
    run.requests(sop + 14, level=0)

    # With KP = 0x2AAAAABA the accumulator, starting from 2^31, first
    # carries on the third add, 46 above 2^32; without bit 4 of the
    # increment it would carry one cycle later.
    cycle = start(run, sop + 60, length=2, settings=[(FILL_TARGET, 1), (KP, 0x2AAAAABA), (KI, 0), (CTRL, 1)])
    sop = cycle + 24
    run.packet(sop, VIDEO_PDF, 20, words=3)
    run.requests(sop + 12, level=1)
    run.requests(sop + 40, level=0)
    run.finish(sop + 60)
    return run


@scenario
def workload():
    run = Run("workload")
    cycle = start(run, settings=[(FILL_TARGET, 256), (KP, 1 << 26), (KI, 1 << 10), (CTRL, 1)])

    # a word on the pins in every cycle from here on
    cycle = run.timestamp(cycle, 32256)
    first = cycle
    requests = first + 700
    window = requests + 64
    end = window + 2048
    feed(run, cycle, end + 64, 32)
    run.requests(requests, level=1)
    run.mark(window, WINDOW_START)
    run.mark(end, WINDOW_END)
    run.finish(end + 64)
    return run


# Gains near 2^24 and 2^14 with low bits set, so that every bit of the
# products and the increment moves.
LOOP = [(KP, 0x00F3A5C7), (KI, 0x3E5B)]


def band(target, below=32, above=48):
    return max(target - below, 0) | ((target + above) << 16)


def check_band(run, first, last, param):
    low, high = param & 0xFFFF, param >> 16
    values = run.fill_estimate[first:last]
    assert low <= min(values) and max(values) <= high, \
        "%s: fill estimate %d to %d outside %d to %d" % (run.name, min(values), max(values), low, high)


def quiet_window(run, first, last):
    run.mark(first, ALARM_LOW_START)
    run.mark(last, ALARM_LOW_END)


def skip_after_underflow(run, until):
    """Runs the model to until, leaving out the request that would meet the
    first cycle of acquisition after each underflow, where the specification
    leaves open whether C and R are already cleared. Requests stay at level 1."""
    while run.cycle < until:
        try:
            cycle = run.lookahead(until - run.cycle, lambda c, o, m: m.events["underflow"])
        except AssertionError:
            break
        run.requests(cycle, level=0)
        run.requests(cycle + 1, level=1)
        run.run_to(cycle + 1)
    run.run_to(until)


@scenario
def halfrate():
    run = Run("halfrate")
    cycle = start(run, settings=[(FILL_TARGET, 256)] + LOOP + [(CTRL, 1)])
    quiet_window(run, cycle, cycle + 1)
    run.mark(cycle + 1, ALARM_LOW_START)

    # one run of 32 slots in each 64-slot MTP, timestamp 1% below the feed
    lane = Lane(run, cycle)
    lane.timestamp(16000)
    run.requests(cycle + 9, mask=((1 << 32) - 1) << 1)
    settled = cycle + 1600
    end = settled + 64 * 104
    lane.video(end, 64)
    run.mark(settled, BAND_START, band(256))
    run.mark(end, BAND_END)
    run.mark(end, ALARM_LOW_END)
    run.finish(end + 8)
    check_band(run, settled, end, band(256))
    assert run.model.flags == 0
    return run


@scenario
def startup():
    run = Run("startup")
    cycle = 0

    # targets 1 and 256 from reset, on a smooth feed of half rate
    for target in (1, 256):
        cycle = start(run, cycle, settings=[(FILL_TARGET, target)] + LOOP + [(CTRL, 1)])
        lane = Lane(run, cycle)
        lane.timestamp(16384)
        run.requests(cycle, level=1)
        settled = cycle + 1200
        end = settled + 1500
        feed(run, lane.free, end, 3, length=12, words=2)
        quiet_window(run, cycle, end)
        run.mark(settled, BAND_START, band(target))
        run.mark(end, BAND_END)
        run.run_to(end)
        check_band(run, settled, end, band(target))
        cycle = end + 4

    # the source stops for 1,500 cycles and starts again
    cycle = start(run, cycle, settings=[(FILL_TARGET, 256)] + LOOP + [(CTRL, 1)])
    lane = Lane(run, cycle)
    lane.timestamp(16384)
    run.requests(cycle, level=1)
    stop = feed(run, lane.free, cycle + 2500, 3, length=12, words=2)
    again = stop + 1500
    settled = again + 3000
    end = settled + 1000
    feed(run, again, end, 3, length=12, words=2)
    quiet_window(run, cycle, end)
    run.mark(settled, BAND_START, band(256))
    run.mark(end, BAND_END)
    run.run_to(end)
    check_band(run, settled, end, band(256))
    cycle = end + 4

    # near full rate: a word on the pins in every cycle
    cycle = start(run, cycle, settings=[(FILL_TARGET, 256)] + LOOP + [(CTRL, 1)])
    lane = Lane(run, cycle)
    lane.timestamp(32256)
    run.requests(cycle, level=1)
    settled = cycle + 1000
    end = settled + 1500
    feed(run, lane.free, end, 32)
    quiet_window(run, cycle, end)
    run.mark(settled, BAND_START, band(256))
    run.mark(end, BAND_END)
    run.run_to(end)
    check_band(run, settled, end, band(256))
    cycle = end + 40

    # Integrator case: no timestamp for 32,000 cycles winds I up against a
    # full buffer; after the timestamp the loop must leave the cycle of
    # underflow and acquisition by itself.
    cycle = start(run, cycle, settings=[(FILL_TARGET, 256), (KP, 1 << 20), (KI, 256), (CTRL, 1)])
    run.requests(cycle, level=1)
    stamp = feed(run, cycle, cycle + 32000, 45)
    run.timestamp(stamp, 22938)
    recovered = stamp + 72000
    end = recovered + 6000
    feed(run, stamp + 45, end, 45)
    skip_after_underflow(run, recovered)
    last = run.last_event("underflow", stamp)
    assert last is not None and last < recovered - 200, "%s: underflow at %s" % (run.name, last)
    run.write(recovered, ALARM, 0xF)
    quiet_window(run, recovered + 2, end)
    run.finish(end + 8)
    return run


def secondary_word_out(after):
    return lambda cycle, outputs, model: cycle >= after and outputs["out_sec"] == 1 \
        and outputs["out_ctrl"] == 0


def traffic(run, lane, cycle, until, secondary_every=6):
    """Half-rate video with an MSA or SDP after every few packets, requests on 48 of 64 slots."""
    lane.timestamp(16128)
    run.requests(cycle, mask=((1 << 48) - 1) << 8)
    lane.video(until, 64, secondary_every=secondary_every, m=16128)


@scenario
def reset():
    run = Run("reset")
    settings = [(FILL_TARGET, 128)] + LOOP + [(CTRL, 1)]
    cycle = start(run, settings=settings)
    lane = Lane(run, cycle)
    traffic(run, lane, cycle, cycle + 1800)

    # a packet longer than the store raises an alarm that reset must clear
    drop = lane.packet(SDP_PDF, 200)
    run.mark(drop + 8, ALARM_HIGH)
    run.run_to(drop + 10)

    for length, again, target in ((1, True, 128), (16, False, 256), (1, False, 128)):
        # The reset falls while a secondary packet is being sent, a tunnel
        # packet is halfway in and a register write is on the pins.
        lane.packet(MSA_PDF, 36)
        lane.video(lane.free + 150, 64)
        low = run.lookahead(1500, secondary_word_out(lane.free)) - 4
        lane.packet(VIDEO_PDF, 252, at=low - 10, words=11, no_eop=1)
        run.reset(low, 0)
        run.write(low, FILL_TARGET, 7)
        high = low + length
        run.reset(high, 1)
        run.run_to(low + 1)
        assert run.model.sending

        # accesses in the first cycle out of reset
        lane.free = high
        lane.packet(VIDEO_PDF, 252)
        run.write(high, CTRL, 1)
        run.requests(high, level=1)
        run.requests(high + 1, mask=((1 << 48) - 1) << 8)
        if again:
            # a second reset two cycles after the first one ends
            run.reset(high + 2, 0)
            run.reset(high + 3, 1)
            high += 3
            run.write(high, CTRL, 1)
        # after the 16-cycle reset the fill target keeps its reset value, 256
        rewrite = [entry for entry in settings[:-1] if target == 128 or entry[0] != FILL_TARGET]
        for offset, (address, data) in enumerate(rewrite):
            run.write(high + 1 + offset, address, data)

        lane.timestamp(16128)
        settled = lane.free + 1500
        lane.video(settled + 600, 64, secondary_every=6, m=16128)
        quiet_window(run, high + 2, settled + 600)
        run.mark(settled, BAND_START, band(target))
        run.mark(settled + 600, BAND_END)
        run.run_to(settled + 600)
        check_band(run, settled, settled + 600, band(target))

    run.finish(run.cycle + 40)
    return run


def disable_pulse(run, srst_cycle):
    """CTRL written to 0 and straight back to 1, so srst is high in srst_cycle alone."""
    run.write(srst_cycle - 2, CTRL, 0)
    run.write(srst_cycle - 1, CTRL, 1)


def video_read(after, banks):
    # The read count steps by one in the cycle of each video read.
    seen = {"rd": None}

    def test(cycle, outputs, model):
        before = seen["rd"]
        seen["rd"] = model.rd
        return cycle >= after and before is not None and model.rd == (before + 1) & 0xFFFF \
            and before % 4 in banks

    return test


def edge_cases(run, cycle):
    """Store sizes, store pointers and stream resets at the states that the
    traffic runs do not reach, after a reset from the pins; returns the last cycle."""
    cycle = start(run, cycle, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
    lane = Lane(run, cycle)
    run.requests(cycle, level=1)

    # Secondary sizes at the edges of the size rule. A length of 255 asks for
    # 32 words, more than the store holds. Lengths of 8k+1 need one more word
    # than the upper length bits give.
    drop = lane.packet(SDP_PDF, 255)
    run.mark(drop + 6, ALARM_HIGH)
    run.write(drop + 40, ALARM, 0x8)
    lane.free = drop + 45
    for kind, length in ((MSA_PDF, 9), (SDP_PDF, 17), (SDP_PDF, 1), (SDP_PDF, 16)):
        lane.packet(kind, length)
        lane.free += 20

    # The store's write pointer now stands at word 8. Idle cycles between the
    # tunnel words make the lower-half pointer hold, at words 9 to 15.
    run.run_to(lane.free)
    assert run.model.words_reserved % run.model.sdp_words == 8
    lane.packet(SDP_PDF, 60, gap=2)
    lane.free += 40
    run.run_to(lane.free)

    # A stream reset that leaves the fill target at 1 for three cycles and
    # then at 0, so that acquisition ends when the first increment that
    # follows from the reset values is used. That increment carries M as
    # reset into the NCO phase, and the rate of M = 0x3F80 (just under half a
    # word a cycle) puts the first carry right behind it.
    first = lane.free
    run.write(first, FILL_TARGET, 1)
    run.write(first + 2, CTRL, 0)
    run.write(first + 8, CTRL, 1)
    enabled = first + 10
    run.write(enabled + 1, FILL_TARGET, 0)
    lane.free = enabled
    lane.packet(VIDEO_PDF, 252)
    lane.timestamp(0x3F80)
    lane.video(enabled + 500, 48)
    run.run_to(enabled + 500)
    assert run.model.flags == 0

    # One-cycle stream resets while a video word of the first SRAM pair, and
    # then a secondary word, is on its way to the output register.
    run.write(enabled + 500, FILL_TARGET, 64)
    for offset, (address, data) in enumerate(LOOP):
        run.write(enabled + 501 + offset, address, data)
    lane.video(enabled + 3000, 64, secondary_every=2, m=16128, timestamp_every=2)
    run.run_to(enabled + 1400)
    read = run.lookahead(600, video_read(run.cycle + 2, (0, 1)))
    disable_pulse(run, read + 3)
    run.run_to(enabled + 2200)
    answer = run.lookahead(600, secondary_word_out(run.cycle + 6)) - 5
    disable_pulse(run, answer + 3)

    # The top byte of KI, which the other runs leave at zero
    run.run_to(enabled + 3000)
    lane.video(enabled + 4000, 64, secondary_every=4, m=16128, timestamp_every=2)
    run.write(enabled + 3000, KI, 0x01003E5B)
    run.write(enabled + 3300, KI, LOOP[1][1])

    # Loop reset values
    # With a fill target of 0 and an empty buffer, e is 0 from the second
    # cycle after a reset, so acquisition ends at once and the loop runs on
    # the reset values. After the reset from the pins, KI times the reset e
    # sets I, which decides when the buffer underflows. The fill target of 1
    # then keeps the loop in acquisition until a one-cycle stream reset, which
    # must clear the base that M = 0x8000 has saturated.
    cycle = start(run, enabled + 4040, settings=[(FILL_TARGET, 0), (KP, 0), (KI, 1 << 16), (CTRL, 1)])
    run.requests(cycle, level=1)
    run.timestamp(cycle + 1, 0x8000)
    run.write(cycle + 2, FILL_TARGET, 1)
    run.run_to(cycle)
    underflow = run.lookahead(200, event_at("underflow", cycle))
    run.write(underflow + 30, ALARM, 0x2)
    pulse = underflow + 60
    run.write(pulse - 3, FILL_TARGET, 0)
    disable_pulse(run, pulse)
    return pulse + 100


def more_edge_cases(run, cycle):
    """Loop gains at a reset, the store filled exactly, a stream reset behind an end marker and
    a timestamp with an idle cycle inside, after resets from the pins; returns the last cycle."""

    # Loop gains at a reset
    # KP is not zero here, so the reset must clear the partial products of P as well, or the sum
    # is below zero in the cycle in which I takes KI times the reset e, and I holds. With KI bit
    # 29 set, I ends so far below zero that the increment stays at 0 and nothing underflows.
    for ki in (1 << 16, (1 << 29) | (1 << 16)):
        cycle = start(run, cycle, settings=[(FILL_TARGET, 0), (KP, 0x01010101), (KI, ki), (CTRL, 1)])
        run.requests(cycle, level=1)
        run.timestamp(cycle + 1, 0x8000)
        run.write(cycle + 2, FILL_TARGET, 1)
        run.run_to(cycle)
        if ki == 1 << 16:
            underflow = run.lookahead(200, event_at("underflow", cycle))
            run.mark(underflow + 2, ALARM_HIGH)
        else:
            quiet_window(run, cycle, cycle + 200)
        run.run_to(cycle + 200)
        cycle += 210

    # Store filled exactly, its oldest packet at word 2
    # Both store pointers then rest on that packet's first word while other words pass the
    # ingress, until the packet is sent.
    cycle = start(run, cycle, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
    lane = Lane(run, cycle)
    run.requests(cycle, level=1)
    run.mark(cycle, ALARM_LOW_START)
    lane.packet(SDP_PDF, 16)
    lane.free += 30
    run.requests(lane.free, level=0)
    for count in range(3):
        lane.packet(SDP_PDF, 64)
    run.run_to(lane.free + 10)
    model = run.model
    assert model.words_reserved - model.words_freed == model.sdp_words
    assert model.words_freed % model.sdp_words == 2
    lane.free = run.cycle
    lane.packet(VIDEO_PDF, 252)
    resume = lane.free + 10
    run.requests(resume, level=1)

    # One-cycle stream reset two cycles after that packet's end marker is answered, while the
    # marker is still in the control pipeline. It must not come out.
    answer = run.lookahead(300, lambda cycle, outputs, model: cycle > resume and outputs["out_last"]) - 5
    disable_pulse(run, answer + 2)
    run.mark(answer + 40, ALARM_LOW_END)
    run.run_to(answer + 40)

    # Timestamp of two words with an idle cycle between them, in the middle of traffic
    cycle = answer + 40
    for offset, (address, data) in enumerate([(FILL_TARGET, 16)] + LOOP):
        run.write(cycle + offset, address, data)
    lane.free = cycle + 10
    traffic(run, lane, lane.free, lane.free + 300)
    lane.packet(TIMESTAMP_PDF, 12, gap=1, high=16128)
    lane.video(lane.free + 600, 64, m=16128)
    run.run_to(lane.free)
    return lane.free + 40


@scenario
def enable():
    run = Run("enable")
    settings = [(FILL_TARGET, 256)] + LOOP + [(CTRL, 1)]
    cycle = start(run, settings=settings)
    lane = Lane(run, cycle)
    traffic(run, lane, cycle, cycle + 2000)
    run.run_to(lane.free - 200)

    # disable while a secondary packet is being sent and a tunnel packet is halfway in
    sending = run.lookahead(3000, secondary_word_out(run.cycle))
    off = sending - 7
    lane.video(off + 300, 64, secondary_every=6, m=16128)
    run.write(off, CTRL, 0)

    # enable again in the middle of a packet, so its tail is discarded
    run.run_to(off + 200)
    middle = lane.free + 10
    lane.video(middle + 5000, 64, secondary_every=6, m=16128)
    run.write(middle, CTRL, 1)
    run.run_to(middle)

    # a one-cycle disable
    pulse = middle + 2000
    run.write(pulse, CTRL, 0)
    run.write(pulse + 1, CTRL, 1)
    settled = pulse + 2400
    run.mark(settled, BAND_START, band(256))
    run.mark(middle + 5000, BAND_END)
    quiet_window(run, middle + 2, middle + 5000)
    run.run_to(middle + 5000)
    check_band(run, settled, middle + 5000, band(256))

    # fill target written in the middle of traffic, down and then up
    for target in (128, 400):
        write = lane.free + 13
        lane.video(write + 4000, 64, secondary_every=6, m=16128)
        run.write(write, FILL_TARGET, target)
        settled = write + 3400
        run.mark(settled, BAND_START, band(target))
        run.mark(write + 4000, BAND_END)
        quiet_window(run, write, write + 4000)
        run.run_to(write + 4000)
        check_band(run, settled, write + 4000, band(target))

    run.finish(more_edge_cases(run, edge_cases(run, run.cycle + 40)))
    return run


def event_at(name, after=0):
    return lambda cycle, outputs, model: cycle >= after and model.events[name]


@scenario
def secondary():
    run = Run("secondary")
    cycle = start(run, settings=[(FILL_TARGET, 64)] + LOOP + [(CTRL, 1)])
    run.mark(cycle, ORDER_CHECK)
    lane = Lane(run, cycle)

    # 16 contiguous slots of 64 for about 0.22 video words a cycle
    run.requests(cycle, mask=((1 << 16) - 1) << 10)
    m = 7200
    lane.timestamp(m)
    lengths = (244, 252, 100, 36, 188)
    secondary = ((MSA_PDF, 36), (SDP_PDF, 30), (SDP_PDF, 12), (SDP_PDF, 4), (MSA_PDF, 40))
    for count in range(24):
        length = lengths[count % len(lengths)]
        start_cycle = lane.packet(VIDEO_PDF, length)
        if count % 2:
            kind, size = secondary[(count // 2) % len(secondary)]
            lane.packet(kind, size)
        if count % 8 == 7:
            lane.timestamp(m)
        lane.free = max(lane.free, start_cycle + (length * 64) // (8 * 14))

    # packets that are dropped with the flag, or discarded without it
    # The SDP without eop is cut by the next start word, which sets the truncated packet flag.
    lane.free += 100
    drop = lane.packet(SDP_PDF, 200)
    run.mark(drop + 5, ALARM_HIGH)
    lane.packet(VIDEO_PDF, 60)
    lane.packet(SDP_PDF, 36, words=3)
    lane.packet(SDP_PDF, 36, no_eop=1)
    lane.packet(SDP_PDF, 0)
    lane.packet(5, 20)
    lane.packet(VIDEO_PDF, 92)
    run.run_to(lane.free)
    assert run.model.flags == 0x18
    run.write(lane.free + 20, ALARM, 0x18)
    quiet_window(run, lane.free + 22, lane.free + 700)
    for count in range(5):
        start_cycle = lane.packet(VIDEO_PDF, 244)
        lane.free = max(lane.free, start_cycle + 140)

    # a burst of five SDPs of four words behind a video packet: the store holds four
    lane.packet(VIDEO_PDF, 252)
    burst = lane.free
    for count in range(5):
        lane.packet(SDP_PDF, 30)
    lane.packet(VIDEO_PDF, 20)
    fifth = run.lookahead(3000, event_at("secondary_drop", burst))
    run.mark(fifth + 1, ALARM_HIGH)
    run.run_to(fifth + 2)
    run.write(fifth + 4, ALARM, 0x8)
    lane.free += 40
    for count in range(16):
        length = lengths[count % len(lengths)]
        start_cycle = lane.packet(VIDEO_PDF, length)
        if count % 3 == 1 and count > 3:
            lane.packet(MSA_PDF, 36)
        if count % 8 == 7:
            lane.timestamp(m)
        lane.free = max(lane.free, start_cycle + (length * 64) // (8 * 14))
    quiet_window(run, fifth + 6, lane.free)
    run.finish(lane.free + 1500)
    return run


@scenario
def align():
    run = Run("align")
    cycle = start(run, settings=[(FILL_TARGET, 32)] + LOOP + [(CTRL, 1)])
    run.mark(cycle, ALIGN_CHECK)
    lane = Lane(run, cycle)
    run.requests(cycle, level=1)
    lane.timestamp(16384)

    # Payload bytes count the source's stream position, so the bench can see
    # the alignment of every word. Packet 14 goes missing; packets that begin
    # on a stream word carry align.
    position = 0
    lengths = (40, 36, 32, 36, 48, 24, 36, 40, 36, 16, 32, 36, 44, 56, 36, 40, 32, 48, 40, 36, 28)
    for count in range(48):
        length = lengths[count % len(lengths)]
        align = int(position % 8 == 0)
        if count != 14:
            start_cycle = lane.packet(VIDEO_PDF, length, align=align, counting=position & 0xFF)
            lane.free = max(lane.free, start_cycle + length // 4)
        else:
            assert length % 8 == 4 and align
            lane.free += length // 4
        position += length
    quiet_window(run, cycle + 1, lane.free)
    run.finish(lane.free + 200)
    return run


@scenario
def alarms():
    run = Run("alarms")
    cycle = start(run, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])
    quiet_window(run, cycle, cycle + 400)

    # overflow: no credits while the buffer fills
    stop = feed(run, cycle, cycle + 900, 32)
    first = run.lookahead(1000, event_at("overflow"))
    run.mark(first + 1, ALARM_HIGH)
    run.run_to(first + 100)

    # a clear in the cycle of an event leaves the flag set
    again = run.lookahead(200, event_at("overflow", run.cycle + 4))
    run.write(again - 1, ALARM, 0x1)
    run.mark(again + 1, ALARM_HIGH)
    last = stop + 40
    run.run_to(last)
    assert run.last_event("overflow", stop + 5) is None

    # writes of other bits leave it, its own bit clears it
    run.write(last + 10, ALARM, 0xE)
    run.mark(last + 14, ALARM_HIGH)
    run.write(last + 20, ALARM, 0x1)
    quiet_window(run, last + 22, last + 200)

    # credit drop: the loop runs on a full buffer with no requests, on a
    # timestamp above 32,767 whose base saturates
    credit = last + 200
    run.write(credit, KP, 1 << 24)
    run.timestamp(credit + 2, 40000)
    drop = run.lookahead(2000, event_at("credit_drop"))
    run.mark(drop + 1, ALARM_HIGH)
    run.run_to(drop + 50)
    again = run.lookahead(100, event_at("credit_drop", run.cycle + 4))
    run.write(again - 1, ALARM, 0x4)
    run.mark(again + 1, ALARM_HIGH)

    # requests drain the credits, then the flag clears
    run.requests(again + 20, level=1)
    run.run_to(again + 200)
    assert run.last_event("credit_drop", again + 100) is None
    run.write(again + 200, ALARM, 0x4)
    quiet_window(run, again + 202, again + 300)

    # underflow: the buffer runs dry while credits go on
    run.run_to(again + 300)
    underflow = run.lookahead(3000, event_at("underflow"))
    run.write(underflow - 1, ALARM, 0x2)
    run.mark(underflow + 1, ALARM_HIGH)
    run.run_to(underflow + 20)
    run.write(underflow + 20, ALARM, 0x2)
    quiet_window(run, underflow + 22, underflow + 200)

    # secondary drop, cleared in the cycle of the drop and then after it
    sdp = underflow + 200
    run.packet(sdp, SDP_PDF, 200)
    run.write(sdp + 3, ALARM, 0xF)
    run.mark(sdp + 5, ALARM_HIGH)
    run.write(sdp + 40, ALARM, 0xF)
    quiet_window(run, sdp + 42, sdp + 100)

    # two flags at once, cleared by one write
    both = sdp + 100
    run.write(both, CTRL, 0)
    run.write(both + 1, CTRL, 1)
    run.write(both + 2, KP, 0)
    late = feed(run, both + 4, both + 800, 32)
    run.packet(late, SDP_PDF, 200)
    full = run.lookahead(3000, event_at("secondary_drop", late))
    run.run_to(full + 2)
    assert run.model.flags == 0x9
    run.write(full + 10, ALARM, 0x0)
    run.mark(full + 14, ALARM_HIGH)
    run.write(full + 20, ALARM, 0xF)
    quiet_window(run, full + 22, full + 100)
    run.finish(full + 108)
    return run


@scenario
def fullfill():
    run = Run("fullfill")
    cycle = start(run, settings=[(FILL_TARGET, 256), (KP, 1 << 26), (KI, 0), (CTRL, 1)])

    # The buffer stays at 512 words with a read and a write in most cycles, so
    # each write lands next to the addresses being read.
    cycle = run.timestamp(cycle, 32256)
    end = cycle + 4200
    feed(run, cycle, end, 32)
    run.requests(cycle + 700, mask=(1 << 62) - 1)
    run.requests(cycle + 2000, level=1)
    run.requests(cycle + 2300, mask=(1 << 63) - 1)
    run.requests(cycle + 3300, mask=((1 << 64) - 1) ^ (1 << 40) ^ (1 << 41) ^ (1 << 7))
    run.run_to(cycle + 2000)
    assert max(run.fill[cycle + 800:cycle + 2000]) >= 510 and run.last_event("overflow", cycle + 1900)
    run.finish(end + 40)
    return run


def run_with_holds(run, until):
    """skip_after_underflow for any request pattern: the request that would
    meet the first cycle of acquisition is held low for that one cycle."""
    while run.cycle < until:
        try:
            cycle = run.lookahead(until - run.cycle, lambda c, o, m: m.events["underflow"])
        except AssertionError:
            break
        run.requests(cycle, hold=True)
        run.run_to(cycle + 1)
    run.run_to(until)


def quiet_write(run, earliest, busy, address, data):
    """Writes a register at the first free cycle from earliest whose effect
    leaves the model with no open question (an alarm event in the cycle that
    a disable takes effect); returns None where none is found."""
    for cycle in range(max(earliest, run.cycle), max(earliest, run.cycle) + 64):
        if cycle in busy:
            continue
        entry = (cycle, CFG, address, data)
        run.add(*entry)
        notes = len(run.model.notes)
        if len(run.probe_to(cycle + 4).notes) == notes:
            busy.add(cycle)
            return cycle
        run.player.entries.remove(entry)
    return None


def events_in(run, name, first, last):
    return sum(1 for cycle in range(first, last) if run.events[cycle][name])


def quiet_events(run, first, last):
    return not any(any(run.events[cycle].values()) for cycle in range(first, last))


def unmask_and_clear(run, cycle, bit):
    """Unmasks a flag that was set while masked, masks and unmasks it once more, then masks it,
    clears it and unmasks it again; returns the next free cycle. No event may fall in the 50
    cycles used."""
    run.write(cycle, ALARM_MASK, 0)
    run.mark(cycle + 2, ALARM_HIGH)
    run.write(cycle + 8, ALARM_MASK, 1 << bit)
    quiet_window(run, cycle + 10, cycle + 16)
    run.write(cycle + 14, ALARM_MASK, 0)
    run.mark(cycle + 16, ALARM_HIGH)
    run.write(cycle + 20, ALARM_MASK, 1 << bit)
    run.write(cycle + 24, ALARM, 1 << bit)
    run.write(cycle + 28, ALARM_MASK, 0)
    quiet_window(run, cycle + 22, cycle + 50)
    run.run_to(cycle + 50)
    assert run.alarm(cycle + 1) == 0 and run.alarm(cycle + 15) == 0
    assert quiet_events(run, cycle, cycle + 50)
    assert run.model.flags == 0 and run.model.alarm_mask == 0
    return cycle + 50


def one_overflow(run, cycle):
    """One stream word into a full buffer; returns the cycle of its overflow."""
    run.packet(cycle, VIDEO_PDF, 8, align=1)
    return run.lookahead(20, event_at("overflow", cycle))


@scenario
def mask():
    run = Run("mask")

    # mask write in the first cycle out of reset
    cycle = start(run, settings=[(ALARM_MASK, 0x1), (FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])

    # overflow masked alone: no credits, so the buffer fills and then every word overflows
    first = cycle
    stop = feed(run, cycle, cycle + 1200, 32)
    quiet_window(run, first, stop + 42)
    run.run_to(stop + 40)
    assert events_in(run, "overflow", first, stop) > 100 and run.model.flags == 0x1
    cycle = unmask_and_clear(run, stop + 40, 0)

    # mask write loaded with an overflow: the flag is set under the new mask
    run.mark(cycle, ALARM_LOW_START)
    event = one_overflow(run, cycle + 4)
    run.write(event - 1, ALARM_MASK, 0x1)
    run.write(event + 20, ALARM_MASK, 0x0)
    run.mark(event + 22, ALARM_LOW_END)
    run.mark(event + 22, ALARM_HIGH)
    run.run_to(event + 30)
    assert run.model.flags == 0x1

    # and the other way round: a mask write that clears the bit raises alarm at once
    run.write(event + 30, ALARM_MASK, 0x1)
    run.write(event + 34, ALARM, 0x1)
    run.mark(event + 32, ALARM_LOW_START)
    again = one_overflow(run, event + 40)
    run.write(again - 1, ALARM_MASK, 0x0)
    run.mark(again + 1, ALARM_LOW_END)
    run.mark(again + 1, ALARM_HIGH)
    run.run_to(again + 2)

    # clear of the overflow flag loaded with a secondary drop, overflow unmasked and drop masked:
    # alarm falls in the next cycle and rises again when the drop is unmasked
    run.write(again + 4, ALARM_MASK, 0x8)
    sdp = again + 10
    run.packet(sdp, SDP_PDF, 200)
    drop = run.lookahead(20, event_at("secondary_drop", sdp))
    run.write(drop - 1, ALARM, 0x1)
    run.mark(drop, ALARM_HIGH)
    quiet_window(run, drop + 1, drop + 22)
    run.write(drop + 20, ALARM_MASK, 0x0)
    run.mark(drop + 22, ALARM_HIGH)
    run.run_to(drop + 30)
    assert run.model.flags == 0x8
    run.write(drop + 30, ALARM, 0x8)
    cycle = drop + 40

    # credit drop masked alone: the loop runs on the full buffer with no requests
    run.write(cycle, ALARM_MASK, 0x4)
    run.write(cycle + 1, KP, 1 << 24)
    run.timestamp(cycle + 2, 40000)
    first = cycle + 2
    run.mark(first, ALARM_LOW_START)
    run.run_to(cycle + 400)
    assert events_in(run, "credit_drop", first, cycle + 400) > 100 and run.model.flags == 0x4

    # the overflow flag, not masked, still raises alarm while the drops go on
    event = one_overflow(run, cycle + 400)
    run.mark(event + 1, ALARM_LOW_END)
    run.mark(event + 1, ALARM_HIGH)
    run.write(event + 4, ALARM, 0x1)

    # requests take every credit, the drops stop, and the flag is still set
    run.requests(event + 20, level=1)
    quiet_window(run, event + 6, event + 202)
    run.run_to(event + 200)
    assert events_in(run, "credit_drop", event + 100, event + 200) == 0 and run.model.flags == 0x4
    cycle = unmask_and_clear(run, event + 200, 2)

    # underflow masked alone: a half-rate feed against a carry in nearly every cycle
    run.write(cycle, ALARM_MASK, 0x2)
    first = cycle + 2
    stop = feed(run, cycle + 300, cycle + 2300, 64)
    quiet_window(run, first, stop + 602)
    run_with_holds(run, stop + 600)
    assert events_in(run, "underflow", first, stop) >= 4 and run.model.flags == 0x2
    assert events_in(run, "underflow", stop + 300, stop + 600) == 0
    cycle = unmask_and_clear(run, stop + 600, 1)

    # secondary drop masked alone: packets longer than the store
    run.requests(cycle, level=0)
    run.write(cycle, ALARM_MASK, 0x8)
    first = cycle + 2
    for count in range(4):
        run.packet(cycle + 10 + 60 * count, SDP_PDF, 200)
    cycle += 250

    # the mask outlives a stream disable
    run.write(cycle, CTRL, 0)
    run.write(cycle + 10, CTRL, 1)
    cycle += 20
    for count in range(3):
        run.packet(cycle + 60 * count, SDP_PDF, 200)
    cycle += 200

    # a clear loaded with the drop leaves the flag set
    run.packet(cycle, SDP_PDF, 200)
    drop = run.lookahead(cycle + 20 - run.cycle, event_at("secondary_drop", cycle))
    run.write(drop - 1, ALARM, 0x8)
    quiet_window(run, first, drop + 12)
    run.run_to(drop + 10)
    assert events_in(run, "secondary_drop", first, drop + 1) == 8 and run.model.flags == 0x8
    cycle = unmask_and_clear(run, drop + 10, 3)

    # reset in mid-traffic with every flag masked
    run.write(cycle, ALARM_MASK, 0xF)
    settings = [(FILL_TARGET, 128)] + LOOP + [(CTRL, 1)]
    for offset, (address, data) in enumerate(settings):
        run.write(cycle + 1 + offset, address, data)
    lane = Lane(run, cycle + 8)
    traffic(run, lane, cycle + 8, cycle + 1200)
    lane.packet(SDP_PDF, 200)
    lane.packet(MSA_PDF, 36)
    lane.video(lane.free + 150, 64)
    low = run.lookahead(lane.free - run.cycle + 1000, secondary_word_out(lane.free)) - 4
    lane.packet(VIDEO_PDF, 252, at=low - 10, words=11, no_eop=1)
    quiet_window(run, cycle + 2, low + 1)
    run.reset(low, 0)

    # a mask write in the last cycle of reset is not taken
    run.write(low + 2, ALARM_MASK, 0xF)
    high = low + 3
    run.reset(high, 1)
    run.run_to(low + 1)
    assert run.model.sending and run.model.flags == 0x8 and run.model.alarm_mask == 0xF

    # no mask write since the reset: a drop raises alarm
    for offset, (address, data) in enumerate(settings):
        run.write(high + offset, address, data)
    lane.free = high + 10
    lane.timestamp(16128)
    lane.video(lane.free + 400, 64, secondary_every=3)
    lane.packet(SDP_PDF, 200)
    event = run.lookahead(1000, event_at("secondary_drop", high))
    quiet_window(run, high + 1, event + 1)
    run.mark(event + 1, ALARM_HIGH)
    run.run_to(event + 10)
    assert run.model.alarm_mask == 0 and run.model.flags == 0x8

    # truncated packets, after a reset from the pins
    run.finish(truncation_cases(run, event + 40))
    return run


def truncation(run, cycle):
    """A start word with no eop on the pins in cycle - 1, then a video packet of two words
    from cycle, whose start word truncates it; returns the cycle in which that start word
    is in the input register."""
    run.packet(cycle - 1, VIDEO_PDF, 12, words=1, no_eop=1)
    run.packet(cycle, VIDEO_PDF, 12)
    return cycle + 1


def alarm_in(run, first, last):
    return [run.alarm(cycle) for cycle in range(first, last)]


def truncations_in(run, first, last):
    return [cycle for cycle in range(first, last) if run.events[cycle]["truncate"]]


def truncation_cases(run, cycle):
    """Truncated packets around resets, clears, mask writes and stream resets, after a reset
    from the pins at cycle; returns the last cycle."""
    cycle = start(run, cycle, settings=[(FILL_TARGET, 64), (KP, 0), (KI, 0), (CTRL, 1)])

    # A packet is open when the reset falls, and start words follow in the first cycles out of
    # reset. The stream is enabled by a write in the second cycle, so srst is still high when
    # the first two words are in the input register, and the third opens a packet.
    run.packet(cycle + 10, VIDEO_PDF, 252, words=3, no_eop=1)
    high = start(run, cycle + 20, length=2)
    run.packet(high, VIDEO_PDF, 12, words=1, no_eop=1)
    run.packet(high + 1, VIDEO_PDF, 12, words=1, no_eop=1)
    run.write(high + 1, CTRL, 1)
    run.packet(high + 2, VIDEO_PDF, 12)
    quiet_window(run, cycle, high + 40)
    run.run_to(high + 40)
    assert not truncations_in(run, cycle, high + 40)

    # The earliest truncation after a one-cycle reset: CTRL written in the first cycle, the word
    # of that cycle dropped, the next one opening a packet and the third truncating it.
    high = start(run, high + 40, length=1)
    run.write(high, CTRL, 1)
    run.packet(high, VIDEO_PDF, 12, words=1, no_eop=1)
    cut = truncation(run, high + 2)
    quiet_window(run, high, cut + 1)
    run.mark(cut + 1, ALARM_HIGH)
    run.run_to(cut + 2)
    assert truncations_in(run, high, cut + 2) == [cut] and cut == high + 3

    # The set flag masked and unmasked again
    run.write(cut + 10, ALARM_MASK, 0x10)
    run.write(cut + 16, ALARM_MASK, 0x0)
    quiet_window(run, cut + 12, cut + 18)
    run.mark(cut + 18, ALARM_HIGH)

    # The pin clears the flag, so alarm is low in the first cycle of rst_q
    low = cut + 30
    run.reset(low, 0)
    run.reset(low + 1, 1)
    run.write(low + 1, CTRL, 1)
    run.mark(low, ALARM_HIGH)
    quiet_window(run, low + 1, low + 40)
    run.run_to(low + 40)
    assert run.model.flags == 0

    # The mask clears with rst_q: bit 4 masked before a reset raises alarm after it
    run.write(low + 40, ALARM_MASK, 0x10)
    cut = truncation(run, low + 44)
    quiet_window(run, low + 40, cut + 10)
    high = start(run, cut + 10, length=2, settings=[(CTRL, 1)])
    cut = truncation(run, high + 10)
    quiet_window(run, high, cut + 1)
    run.mark(cut + 1, ALARM_HIGH)
    run.run_to(cut + 2)
    assert run.model.flags == 0x10 and run.model.alarm_mask == 0

    # A clear of bit 4 loaded with a truncation leaves it set, a clear alone clears it
    cut = truncation(run, cut + 10)
    run.write(cut - 1, ALARM, 0x10)
    run.mark(cut + 1, ALARM_HIGH)
    run.write(cut + 6, ALARM, 0xF)
    run.mark(cut + 8, ALARM_HIGH)
    run.write(cut + 10, ALARM, 0x10)
    quiet_window(run, cut + 12, cut + 20)
    run.run_to(cut + 20)
    assert truncations_in(run, cut - 10, cut + 20) == [cut]

    # A mask write loaded with a truncation: set under the new mask, then unmasked
    cut = truncation(run, cut + 24)
    run.write(cut - 1, ALARM_MASK, 0x10)
    run.write(cut + 10, ALARM_MASK, 0x0)
    quiet_window(run, cut - 4, cut + 12)
    run.mark(cut + 12, ALARM_HIGH)

    # and a mask write that unmasks bit 4 loaded with a truncation
    run.write(cut + 14, ALARM, 0x10)
    run.write(cut + 16, ALARM_MASK, 0x10)
    cut = truncation(run, cut + 24)
    run.write(cut - 1, ALARM_MASK, 0x0)
    quiet_window(run, cut - 8, cut + 1)
    run.mark(cut + 1, ALARM_HIGH)
    run.write(cut + 4, ALARM, 0x10)
    quiet_window(run, cut + 6, cut + 10)
    run.run_to(cut + 10)

    # Clear of bit 4 loaded with a secondary drop, the drop masked: alarm falls, and rises when
    # the drop is unmasked
    run.write(cut + 10, ALARM_MASK, 0x8)
    cut = truncation(run, cut + 14)
    sdp = cut + 10
    run.packet(sdp, SDP_PDF, 200, words=2)
    drop = run.lookahead(40, event_at("secondary_drop", sdp))
    run.write(drop - 1, ALARM, 0x10)
    run.mark(drop, ALARM_HIGH)
    quiet_window(run, drop + 1, drop + 10)
    run.write(drop + 8, ALARM_MASK, 0x0)
    run.mark(drop + 10, ALARM_HIGH)
    run.run_to(drop + 12)
    assert run.model.flags == 0x8

    # Clear of bit 3 loaded with a truncation, bit 4 masked: alarm falls, and rises when bit 4
    # is unmasked
    run.write(drop + 12, ALARM_MASK, 0x10)
    cut = truncation(run, drop + 20)
    run.write(cut - 1, ALARM, 0x8)
    run.mark(cut, ALARM_HIGH)
    quiet_window(run, cut + 1, cut + 10)
    run.write(cut + 8, ALARM_MASK, 0x0)
    run.mark(cut + 10, ALARM_HIGH)
    run.run_to(cut + 12)
    assert run.model.flags == 0x10
    run.write(cut + 12, ALARM, 0x10)

    # A truncation in the cycle in which srst rises sets nothing, for a disable and for a
    # one-cycle stream reset. One cycle earlier it still counts.
    first = cut + 14
    cut = truncation(run, cut + 24)
    run.write(cut - 2, CTRL, 0)
    run.write(cut + 10, CTRL, 1)
    cut = truncation(run, cut + 20)
    disable_pulse(run, cut)
    quiet_window(run, first, cut + 12)
    cut = truncation(run, cut + 20)
    disable_pulse(run, cut + 1)
    run.mark(cut + 1, ALARM_HIGH)
    run.run_to(cut + 4)
    assert truncations_in(run, cut - 40, cut + 4) == [cut]
    run.write(cut + 4, ALARM, 0x10)

    # The stream reset closes the open packet, so the first start word after it opens a new one
    opened = cut + 10
    run.packet(opened, VIDEO_PDF, 12, words=1, no_eop=1)
    disable_pulse(run, opened + 3)
    run.packet(opened + 3, VIDEO_PDF, 12)
    quiet_window(run, cut + 6, opened + 12)
    run.run_to(opened + 12)
    assert not truncations_in(run, cut + 1, opened + 12)

    # A one-word packet opens nothing. Inside a packet it truncates that packet once: a clear
    # loaded with the next start word leaves bit 4 clear.
    one = opened + 12
    run.packet(one, VIDEO_PDF, 4, words=1)
    run.packet(one + 1, VIDEO_PDF, 12)
    quiet_window(run, one, one + 10)
    run.packet(one + 10, VIDEO_PDF, 252, words=2, no_eop=1)
    run.packet(one + 12, VIDEO_PDF, 4, words=1)
    run.packet(one + 13, VIDEO_PDF, 12)
    run.mark(one + 14, ALARM_HIGH)
    run.write(one + 13, ALARM, 0x10)
    quiet_window(run, one + 15, one + 30)
    run.run_to(one + 30)
    assert truncations_in(run, one, one + 30) == [one + 13]

    # Each case below starts from a clear of bit 4, unmasked
    assert run.model.alarm_mask == 0

    # CTRL written to 0 with a start word and to 1 in the next cycle puts srst high two cycles
    # after the start word, in that cycle alone. It closes the packet, so the start word that
    # is on the pins in the srst cycle opens a new one.
    pulse = one + 40
    run.write(pulse - 4, ALARM, 0x10)
    run.packet(pulse, VIDEO_PDF, 12, words=1, no_eop=1)
    disable_pulse(run, pulse + 2)
    run.packet(pulse + 2, VIDEO_PDF, 12)
    quiet_window(run, pulse - 2, pulse + 12)
    run.run_to(pulse + 12)
    assert not truncations_in(run, pulse - 4, pulse + 12)

    # The enable written in cycle on keeps srst high up to on + 1. A start word on the pins in
    # on + 1 opens a packet, and the one of on + 2 truncates it in on + 3.
    on = pulse + 24
    run.write(on - 10, CTRL, 0)
    run.write(on - 6, ALARM, 0x10)
    run.write(on, CTRL, 1)
    run.packet(on + 1, VIDEO_PDF, 12, words=1, no_eop=1)
    run.packet(on + 2, VIDEO_PDF, 12)
    quiet_window(run, on - 4, on + 4)
    run.mark(on + 4, ALARM_HIGH)
    run.run_to(on + 6)
    assert truncations_in(run, on - 10, on + 6) == [on + 3]

    # One cycle earlier the first start word is in the input register while srst is still high
    # and opens nothing, so the second only opens a packet
    on += 20
    run.write(on - 10, CTRL, 0)
    run.write(on - 6, ALARM, 0x10)
    run.write(on, CTRL, 1)
    run.packet(on, VIDEO_PDF, 12, words=1, no_eop=1)
    run.packet(on + 1, VIDEO_PDF, 12)
    quiet_window(run, on - 4, on + 12)
    run.run_to(on + 12)
    assert not truncations_in(run, on - 10, on + 12)
    return on + 20


def mask_walk(run, rng, busy, first, last, blocked):
    """Every flag masked, then each let through alone in a random order, then a random mask,
    and back to the mask of before; returns False where the walk finds no place."""
    values = [0x1F ^ (1 << bit) for bit in range(5)]
    rng.shuffle(values)
    values = [0x1F] + values + [rng.randrange(32)]
    holds = [rng.randint(4, 12) for _ in values] + [1]
    others = {entry[0] for entry in run.player.entries if entry[1] == CFG and entry[2] == ALARM_MASK}
    for _ in range(8):
        cycle = rng.randrange(first, last)
        writes = []
        for hold in holds:
            while cycle in busy:
                cycle += 1
            writes.append(cycle)
            cycle += hold
        span = range(writes[0] - 2, writes[-1] + 2)
        if writes[-1] < last and not any(c in blocked or c in others for c in span):
            break
    else:
        return False

    # The last write puts back the mask of before, so that alarm outside the
    # walks is the same as without them.
    values.append(run.probe_to(writes[0]).alarm_mask)
    for when, value in zip(writes, values):
        busy.add(when)
        run.write(when, ALARM_MASK, value | (rng.randrange(1 << 27) << 5))
    return True


def truncate_at_disable(run, busy, off, on):
    """Moves the stream disable written at off to an idle cycle inside an open packet and puts
    a start word there, so that the word is in the input register in the first cycle of srst.
    Bit 4 is cleared before and let through alone after. Returns the cycles that the walks
    must keep clear of, or None where no such cycle lies near off."""
    disable = (off, CFG, CTRL, 0)
    run.player.entries.remove(disable)

    # Idle cycles inside a packet, as the input register sees them without the disable.
    # After the edge that ends a cycle, in_packet is the state for the next cycle.
    model = copy.deepcopy(run.model)
    player = copy.deepcopy(run.player)
    places = []
    for cycle in range(run.cycle, min(off + 150, on - 12)):
        pins = player.pins(cycle)
        model.step(pins)
        if cycle >= off - 150 and not pins["in_valid"] and model.in_packet:
            places.append(cycle)

    writes = {entry[0] for entry in run.player.entries if entry[1] == CFG}
    for cut in sorted(places, key=lambda cycle: abs(cycle - 1 - off)):
        span = range(cut - 12, cut + 12)
        if cut - 12 < run.cycle or any(c in busy or c in writes for c in span):
            continue

        # The mask of before is put back, so that alarm outside these cycles is as without them.
        mask = run.probe_to(cut - 10).alarm_mask
        entries = [(cut - 10, CFG, ALARM, 0x10), (cut - 1, CFG, CTRL, 0),
                   (cut, WORD, 0x3, tunnel_header(0, VIDEO_PDF)),
                   (cut + 3, CFG, ALARM_MASK, 0xF), (cut + 9, CFG, ALARM_MASK, mask)]
        for entry in entries:
            run.add(*entry)
        model = run.probe_to(cut + 10)
        if model.notes == run.model.notes and not model.flags & 0x10:
            busy.update(entry[0] for entry in entries if entry[1] == CFG)
            return span
        for entry in entries:
            run.player.entries.remove(entry)

    run.add(*disable)
    return None


def random_run(seed, cycles=24000):
    rng = random.Random(seed)
    run = Run("random_seed%d" % seed)

    # The mask walks draw from their own generator, so that the traffic and the
    # other writes stay as the main generator gives them.
    walk_rng = random.Random(seed + 0x4D41534B)

    def settings():
        return [(FILL_TARGET, rng.choice((8, 32, 64, 128, 256, 384))), (KP, rng.randrange(1 << 21, 1 << 26)),
                (KI, rng.randrange(1 << 10, 1 << 16)), (CTRL, 1)]

    cycle = start(run, settings=settings())
    busy = set()
    lane = Lane(run, cycle)
    segment = cycle
    rate = 0.5
    while segment < cycles - 200:
        until = min(segment + 1000, cycles - 200)

        # requests
        if rng.random() < 0.6:
            when = rng.randrange(segment, until)
            choice = rng.random()
            if choice < 0.3:
                run.requests(when, level=1)
            elif choice < 0.7:
                slots = rng.randint(8, 64)
                first = rng.randint(0, 64 - slots)
                run.requests(when, mask=(((1 << slots) - 1) << first))
            else:
                run.requests(when, probability=rng.uniform(0.3, 1.0), seed=rng.randrange(1 << 32))

        # register writes
        for _ in range(rng.randint(0, 4)):
            when = rng.randrange(segment, until)
            if when in busy:
                continue
            busy.add(when)
            choice = rng.random()
            if choice < 0.2:
                run.write(when, FILL_TARGET, rng.randint(8, 480) | (rng.randrange(1 << 23) << 9))
            elif choice < 0.4:
                run.write(when, KP, rng.randrange(1 << 20, 1 << 27) if rng.random() < 0.9 else rng.randrange(1 << 32))
            elif choice < 0.6:
                run.write(when, KI, rng.randrange(1 << 8, 1 << 17) if rng.random() < 0.9 else rng.randrange(1 << 20))
            elif choice < 0.72:
                run.write(when, ALARM, rng.randrange(1 << 32))
            elif choice < 0.8:
                run.write(when, ALARM_MASK, rng.randrange(1 << 32))
            else:
                run.write(when, rng.randint(5, 63), rng.randrange(1 << 32))

        # tunnel traffic at a rate that changes now and then
        if rng.random() < 0.3:
            rate = rng.uniform(0.15, 0.95)
        while lane.free < until:
            choice = rng.random()
            begin = lane.free
            if choice < 0.68:
                length = 252 if rng.random() < 0.6 else rng.randint(1, 252)
                natural = 1 if length <= 4 else 1 + -(-(length - 4) // 8)
                words = natural
                shape = rng.random()
                if shape < 0.05:
                    words = rng.randint(1, natural)
                elif shape < 0.1:
                    words = min(32, natural + rng.randint(1, 3))
                gap = 0 if rng.random() < 0.8 else rng.randint(1, 3)
                lane.packet(VIDEO_PDF, length, words=words, gap=gap, align=int(rng.random() < 0.1),
                            no_eop=int(rng.random() < 0.03))
                lane.free = max(lane.free, begin + int(length / 8 / rate))
            elif choice < 0.80:
                length = rng.choice((0, 4, 12, 30, 36, 60, 128, 140, rng.randint(1, 140)))
                natural = 1 if length <= 4 else 1 + -(-(length - 4) // 8)
                shape = rng.random()
                words = natural if shape < 0.85 else rng.randint(1, natural) if shape < 0.93 \
                    else min(32, natural + rng.randint(1, 2))
                lane.packet(rng.choice((MSA_PDF, SDP_PDF)), length, words=words,
                            no_eop=int(rng.random() < 0.05))
            elif choice < 0.865:
                lane.timestamp(int(rate * 32768 * rng.uniform(0.97, 1.03)))
            elif choice < 0.87:
                lane.timestamp(rng.randint(32768, 65535))
            elif choice < 0.91:
                lane.packet(rng.randint(4, 15), rng.randint(0, 252), words=rng.randint(1, 8))
            elif choice < 0.95:
                run.word(begin, 1, 0, int(rng.random() < 0.3), rng.randrange(1 << 64))
                lane.free = begin + 1
            else:
                lane.free = begin + rng.randint(1, 100)

        # now and then a stream disable or a reset
        event = rng.random()
        blocked = range(0)
        if event < 0.15:
            when = rng.randrange(segment + 50, until - 400)
            run_with_holds(run, when)
            off = quiet_write(run, when, busy, CTRL, 0)
            if off is not None:
                on = quiet_write(run, off + rng.randint(1, 300), busy, CTRL, 1)
                assert on is not None
                span = truncate_at_disable(run, busy, off, on)
                if span is not None:
                    blocked = span
        elif event < 0.25:
            when = rng.randrange(segment + 50, until - 400)
            length = rng.randint(1, 20)
            run.reset(when, 0)
            run.reset(when + length, 1)
            blocked = range(when - 4, when + length + 8)
            for offset, (address, data) in enumerate(settings()):
                busy.add(when + length + offset)
                run.write(when + length + offset, address, data)

        # mask walk against the flags that are set at the time
        if walk_rng.random() < 0.6:
            mask_walk(run, walk_rng, busy, max(run.cycle, segment), until - 100, blocked)
        run_with_holds(run, until)
        segment = until

    run_with_holds(run, cycles)
    run.finish(cycles)
    return run


@scenario
def random_seed1():
    return random_run(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    names = args.runs or list(SCENARIOS)
    for name in names:
        run = SCENARIOS[name]()
        run.save(args.out)
        print("%-16s %7d cycles" % (run.name, run.cycle))


if __name__ == "__main__":
    main()
