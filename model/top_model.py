"""Cycle model of dpoa_top and of its two kinds of top blocks.

Every model follows one convention: step(inputs) takes the pin values of
cycle n, returns the output pins of cycle n and then applies the clock edge
at the end of cycle n.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stream_model import StreamModel  # noqa: E402

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
LANES = 0x0001000100010001

HEADER_LANE = 0x00BC
STUFF_LANE = 0x00F7
SEEDS = [0xFFFF - 0x1111 * n for n in range(4)]

# Cycles from the first cycle with rs2 low in which the reset has not yet
# reached every output register. The specification does not say how fast
# irq and the PHY ports fall, so nothing is judged there.
RESET_ENTRY_CYCLES = 5
START_CYCLES = 12


def hec8(header24):
    crc = 0
    for i in range(23, -1, -1):
        feedback = ((crc >> 7) ^ (header24 >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_word(length, hopid, pdf, align=0):
    low = (length & 0xFF) | (hopid & 0x7FF) << 8 | (pdf & 0xF) << 19 | (align & 1) << 23
    return low | hec8(low) << 24


# Scrambler: 16 output bits and the next state for every state
def _scrambler_table():
    table = []
    for state in range(1 << 16):
        s = state
        out = 0
        for k in range(16):
            out |= ((s >> 15) & 1) << k
            feedback = ((s >> 15) ^ (s >> 12) ^ (s >> 11) ^ (s >> 10)) & 1
            s = ((s << 1) & 0xFFFF) | feedback
        table.append((out, s))
    return table


SCRAMBLER = _scrambler_table()


def scramble_mask(states):
    mask = 0
    for n in range(4):
        mask |= SCRAMBLER[states[n]][0] << (16 * n)
    return mask


def scrambler_advance(states):
    return [SCRAMBLER[s][1] for s in states]


class DemuxModel:
    """xport_demux: reset synchronizer and pipeline, R1 to R4, HopID table."""

    IDLE = (0, 0, 0, 0, 0, 0, 0, 0, 0, 0)

    def __init__(self):
        self.rs1 = 0
        self.rs2 = 0
        self.reset_r3 = 0
        self.reset_r4 = 0
        self.irq = 0
        self.clear()

    def clear(self):
        # R3 and R4 are cleared with the rest, although at the top only the
        # partitions' and assemblers' own resets decide what survives
        self.r1 = None
        self.r2 = None
        # in_valid mask, sop, eop, data, cfg mask, cfg addr, cfg data,
        # link mask, link addr, link data
        self.r3 = self.IDLE
        self.r4 = self.IDLE
        self.in_packet = 0
        self.target = None
        self.hopid = [0] * 8

    def lookup(self, hop):
        for n in range(8):
            entry = self.hopid[n]
            if entry >> 31 and (entry & 0x7FF) == hop:
                return n
        return None

    def stage2(self):
        """Header check, steering and configuration decode of the word in R2."""
        if self.r2 is None:
            return self.IDLE
        sop, eop, data = self.r2
        in_mask = 0
        cfg_mask = cfg_addr = cfg_data = 0
        link_mask = link_addr = link_data = 0

        if sop:
            header = data & MASK32
            if hec8(header & 0xFFFFFF) != header >> 24:
                self.target = None
            else:
                hop = (header >> 8) & 0x7FF
                self.target = "config" if hop == 0 else self.lookup(hop)
            self.in_packet = 1
            if isinstance(self.target, int):
                in_mask = 1 << self.target
        elif self.in_packet:
            if isinstance(self.target, int):
                in_mask = 1 << self.target
            elif self.target == "config":
                address = (data >> 32) & 0xFFFF
                value = data & MASK32
                if address & 0xF8C0 == 0:
                    cfg_mask = 1 << ((address >> 8) & 7)
                    cfg_addr = address & 0x3F
                    cfg_data = value
                elif address & 0xFE00 == 0x1000:
                    link_mask = 1 << ((address >> 8) & 1)
                    link_addr = address & 0xFF
                    link_data = value
                elif address & 0xFFF0 == 0x2000 and address & 0xF < 8:
                    self.hopid[address & 7] = value & 0x800007FF
        else:
            return self.IDLE

        if eop:
            self.in_packet = 0
        return (in_mask, sop, eop, data, cfg_mask, cfg_addr, cfg_data,
                link_mask, link_addr, link_data)

    def outputs(self):
        r4 = self.r4
        return {
            "rtr_ready": self.rs2,
            "part_rst_n": self.reset_r4,
            "in_valid": r4[0], "in_sop": r4[1], "in_eop": r4[2], "in_data": r4[3],
            "cfg_valid": r4[4], "cfg_addr": r4[5], "cfg_data": r4[6],
            "link_cfg_valid": r4[7], "link_cfg_addr": r4[8], "link_cfg_data": r4[9],
            "irq": self.irq,
            "reset_r3": self.reset_r3,
            "r3_link": self.r3[7:10],
        }

    def step(self, inputs):
        """inputs: rst_n, rtr_valid, rtr_sop, rtr_eop, rtr_data, stream_alarm
        (8 bits) and link_alarm (2 bits); an alarm of None is not yet defined."""
        out = self.outputs()
        stream_alarm = inputs.get("stream_alarm", 0)
        link_alarm = inputs.get("link_alarm", 0)
        if stream_alarm is None or link_alarm is None:
            self.irq = None
        else:
            self.irq = stream_alarm | link_alarm << 8

        if self.rs2:
            r2_next = self.r1
            r3_next = self.stage2()
            self.r4 = self.r3
            self.r3 = r3_next
            self.r2 = r2_next
            if inputs["rtr_valid"]:
                self.r1 = (inputs["rtr_sop"], inputs["rtr_eop"], inputs["rtr_data"] & MASK64)
            else:
                self.r1 = None
        else:
            self.clear()

        self.reset_r4 = self.reset_r3
        self.reset_r3 = self.rs2
        self.rs2 = self.rs1
        self.rs1 = inputs["rst_n"]
        return out


class LinkModel:
    """link_assembler: request stage, slot tables, delay line, framing, scramblers."""

    DEAD = (0, 0, 0, 0, 0)

    def __init__(self):
        self.cycle = 0
        self.copies = []
        self.clear()

    def clear(self):
        self.slot = 0
        self.mtp = 0
        self.shadow = [0] * 64
        self.active = [0] * 64
        self.pending = 0
        self.alarm = 0
        self.req = 0
        # The slot of request cycle t reaches the pair register's stage in
        # t+8, the multiplexer in t+9, framing in t+10, the scrambler register
        # in t+11 and the PHY port in t+12.
        # descriptors: (live, kind, value); kind 'H' header, 'U' unowned, 'S' stream
        self.delay = [(0, None, 0)] * 8
        self.pair = [(0, 0, 0, 0)] * 4
        # stage registers: (live, ctrl, word, scramble, reseed)
        self.mux = self.DEAD
        self.frame = self.DEAD
        self.scrambled = (0, 0, 0, None)
        self.out = (0, 0, None)
        self.states = list(SEEDS)

    def select(self, descriptor):
        live, kind, value = descriptor
        if not live:
            return self.DEAD
        if kind == "H":
            sr, act = value
            word = (HEADER_LANE | sr << 8 | act << 9) * LANES
            return (1, 0xF, word, 0, sr)
        if kind == "U":
            return (1, 0xF, STUFF_LANE * LANES, 0, 0)
        valid, ctrl, data, _ = self.pair[value]
        if valid is None or (valid and (ctrl is None or data is None)):
            return (1, None, None, 0, 0)
        if not valid:
            return (1, 0xF, STUFF_LANE * LANES, 0, 0)
        if ctrl:
            return (1, 0xF, data, 0, 0)
        return (1, 0, data, 1, 0)

    def outputs(self):
        ctrl, data, _ = self.out
        return {"out_req": self.req, "phy_data": data, "phy_ctrl": ctrl, "alarm": self.alarm}

    def detail(self):
        """Unscrambled content of the PHY word of this cycle, for the vector writer."""
        return self.out[2]

    def step(self, inputs):
        """inputs: rst_n, cfg_valid, cfg_addr, cfg_data, answers (four tuples of
        out_valid, out_ctrl, out_data, out_sec)."""
        out = self.outputs()
        self.cycle += 1
        if not inputs["rst_n"]:
            self.clear()
            return out

        # output, scrambler, framing and slot multiplexer stages
        live, ctrl, word, info = self.scrambled
        self.out = (ctrl, word, info) if live else (0, 0, None)
        live, ctrl, word, scramble, reseed = self.frame
        if live and ctrl is None:
            self.scrambled = (1, None, None, ("?", None))
        elif scramble:
            self.scrambled = (live, ctrl, word ^ scramble_mask(self.states), ("D", word))
        elif live:
            self.scrambled = (live, ctrl, word, ("C", word))
        else:
            self.scrambled = (0, 0, 0, None)
        self.states = list(SEEDS) if reseed else scrambler_advance(self.states)
        self.frame = self.mux
        self.mux = self.select(self.delay[7])
        self.pair = [tuple(a) for a in inputs["answers"]]

        # request stage
        q = self.slot
        if q == 0:
            descriptor = (1, "H", (int(self.mtp == 0), self.pending))
            request = 0
        else:
            entry = self.active[q]
            if entry & 4:
                descriptor = (1, "S", entry & 3)
                request = 1 << (entry & 3)
            else:
                descriptor = (1, "U", 0)
                request = 0
        copy = q == 0 and self.pending
        pending_now = self.pending

        # registers, seen with the trigger state of this cycle
        if inputs["cfg_valid"]:
            index = inputs["cfg_addr"] & 0xFF
            value = inputs["cfg_data"] & MASK32
            if index < 64:
                if pending_now:
                    self.alarm = 1
                else:
                    self.shadow[index] = value & 7
            elif index == 64:
                if not pending_now:
                    self.pending = 1
            elif index == 65:
                if value & 1:
                    self.alarm = 0

        if copy:
            self.active = list(self.shadow)
            self.pending = 0
            self.copies.append((self.cycle - 1, list(self.active)))

        self.delay = [descriptor] + self.delay[:7]
        self.req = request
        self.slot = (q + 1) & 63
        if q == 63:
            self.mtp = (self.mtp + 1) & 511
        return out


class TopModel:
    """dpoa_top at its pins."""

    def __init__(self, sdp_words=24):
        self.demux = DemuxModel()
        self.streams = [StreamModel(sdp_words=sdp_words) for _ in range(8)]
        self.links = [LinkModel(), LinkModel()]
        self.cycle = 0
        self.quiet_until = START_CYCLES
        self.last_rs2 = 0
        self.detail = None

    def step(self, inputs):
        demux = self.demux
        d = demux.outputs()
        rs2 = demux.rs2
        if self.last_rs2 and not rs2:
            self.quiet_until = self.cycle + RESET_ENTRY_CYCLES
        self.last_rs2 = rs2

        link_out = [link.outputs() for link in self.links]
        out = {
            "rtr_ready": d["rtr_ready"],
            "phy0_data": link_out[0]["phy_data"], "phy0_ctrl": link_out[0]["phy_ctrl"],
            "phy1_data": link_out[1]["phy_data"], "phy1_ctrl": link_out[1]["phy_ctrl"],
            "irq": d["irq"],
        }
        care = self.cycle >= self.quiet_until
        self.detail = {
            "care_phy": [care and link.out[0] is not None for link in self.links],
            "care_irq": care and d["irq"] is not None,
            "care_ready": self.cycle >= START_CYCLES,
            "link": [link.detail() for link in self.links],
        }

        # partitions
        answers = [[], []]
        alarms = 0
        link_alarms = sum(link_out[k]["alarm"] << k for k in range(2))
        for n, stream in enumerate(self.streams):
            link = n >> 2
            p = stream.step({
                "rst_n": d["part_rst_n"],
                "in_valid": (d["in_valid"] >> n) & 1,
                "in_sop": d["in_sop"], "in_eop": d["in_eop"], "in_data": d["in_data"],
                "cfg_valid": (d["cfg_valid"] >> n) & 1,
                "cfg_addr": d["cfg_addr"], "cfg_data": d["cfg_data"],
                "out_req": (link_out[link]["out_req"] >> (n & 3)) & 1,
            })
            if p["alarm"] is None or alarms is None:
                alarms = None
            else:
                alarms |= (p["alarm"] & 1) << n
            answers[link].append((p["out_valid"], p["out_ctrl"], p["out_data"], p["out_sec"]))

        # link assemblers
        for index, link in enumerate(self.links):
            link.step({
                "rst_n": d["part_rst_n"],
                "cfg_valid": (d["link_cfg_valid"] >> index) & 1,
                "cfg_addr": d["link_cfg_addr"], "cfg_data": d["link_cfg_data"],
                "answers": answers[index],
            })

        demux.step(dict(inputs, stream_alarm=alarms, link_alarm=link_alarms))
        self.cycle += 1
        return out
