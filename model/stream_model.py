"""Cycle model of the stream partition, dpoa_stream."""

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
HALF = 1 << 31
BUFFER_WORDS = 512
CREDIT_MAX = 63
DESCRIPTORS = 4

START_MARKER = 0x005C005C005C005C
END_MARKER = 0x00FD00FD00FD00FD

INPUT_KEYS = ("rst_n", "in_valid", "in_sop", "in_eop", "in_data",
              "cfg_valid", "cfg_addr", "cfg_data", "out_req")
OUTPUT_KEYS = ("alarm", "out_valid", "out_sec", "out_ctrl", "out_last", "out_data")
EVENTS = ("overflow", "underflow", "credit_drop", "secondary_drop", "truncate")

# answer: valid, sec, ctrl, last, data, byte-log position of a video word
STUFFING = (0, 0, 0, 0, 0, None)
START_ANSWER = (1, 1, 1, 0, START_MARKER, None)
END_ANSWER = (1, 1, 1, 1, END_MARKER, None)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


class SecondaryPacket:
    def __init__(self, tag, length):
        self.tag = tag
        self.length = length
        self.size = -(-length // 8)
        self.payload = []

    @property
    def words(self):
        padded = self.payload + [0] * (8 * self.size - len(self.payload))
        return [sum(padded[8 * j + i] << (8 * i) for i in range(8)) for j in range(self.size)]


class ByteLog:
    """Numbers every video payload byte in the order it is on the in_ pins.

    The bench keeps the same numbering, so an expected video word can be given
    as the position of its first byte instead of its 64 bits.
    """

    def __init__(self):
        self.position = 0
        self.open = False
        self.video = False
        self.length = 0
        self.count = 0

    def word(self, valid, sop, eop, data):
        lanes = [None] * 8
        if not valid:
            return lanes
        if sop:
            self.open = True
            self.video = ((data >> 19) & 0xF) == 0
            self.length = data & 0xFF
            self.count = 0
            first = 4
        elif self.open:
            first = 0
        else:
            return lanes
        for lane in range(first, 8):
            if self.count >= self.length:
                break
            if self.video:
                lanes[lane] = self.position
                self.position += 1
            self.count += 1
        if eop:
            self.open = False
        return lanes


class StreamModel:
    """dpoa_stream, one call of step() per clock cycle.

    step() takes the pin values of cycle n, returns the outputs of cycle n and
    then applies the clock edge that ends it. An output is None while the
    specification leaves it open, which is before reset has acted.
    """

    def __init__(self, sdp_words=24):
        self.sdp_words = sdp_words
        self.cycle = 0
        self.log = ByteLog()
        self.rst_q = None
        self.in_reg = None
        self.cfg_reg = None
        self.req_reg = None
        self.defined = False
        self.events = dict.fromkeys(EVENTS, 0)
        self.notes = []
        self.out_offset = None
        self.buffer = [(0, None)] * BUFFER_WORDS
        self.underflow_alternative = None

    # pins

    def step(self, pins):
        outputs = self._outputs()
        rst_n = pins["rst_n"] & 1
        in_valid = pins["in_valid"] & 1
        in_sop = pins["in_sop"] & 1
        in_eop = pins["in_eop"] & 1
        in_data = pins["in_data"] & ((1 << 64) - 1)
        lanes = self.log.word(in_valid, in_sop, in_eop, in_data)
        self.events = dict.fromkeys(EVENTS, 0)

        if self.rst_q == 1:
            self._reset_registers()
            self._reset_stream()
            self.defined = True
        elif self.rst_q == 0 and self.defined:
            self._clock()

        self.rst_q = 1 - rst_n
        self.in_reg = (rst_n & in_valid, in_sop, in_eop, in_data, lanes)
        self.cfg_reg = (rst_n & pins["cfg_valid"] & 1, pins["cfg_addr"] & 0x3F,
                        pins["cfg_data"] & MASK32)
        self.req_reg = rst_n & pins["out_req"] & 1
        self.cycle += 1
        return outputs

    def _outputs(self):
        self.out_offset = None
        if self.rst_q is None or (self.rst_q == 0 and not self.defined):
            return dict.fromkeys(OUTPUT_KEYS)
        if self.rst_q:
            return dict.fromkeys(OUTPUT_KEYS, 0)
        valid, sec, ctrl, last, data, offset = self.answers[-1]
        self.out_offset = offset
        alarm = int((self.flags & ~self.alarm_mask) != 0)
        return {"alarm": alarm, "out_valid": valid, "out_sec": sec,
                "out_ctrl": ctrl, "out_last": last, "out_data": data}

    # state views for the vector generator

    @property
    def fill(self):
        return (self.w - self.rd) & MASK16

    def note(self, text):
        self.notes.append((self.cycle, text))

    # reset

    def _reset_registers(self):
        self.enable = 0
        self.fill_target = 256
        self.kp = 0
        self.ki = 0
        self.flags = 0
        self.alarm_mask = 0

    def _reset_stream(self):
        # ingress
        self.in_packet = False
        self.stages = [None, None, None]
        self.packet_open = False
        self.packet_kind = None
        self.packet_length = 0
        self.packet_count = 0
        self.writing = None
        self.residual = []
        self.m = 0

        # elastic buffer and secondary store
        self.w = 0
        self.rd = 0
        self.words_reserved = 0
        self.words_freed = 0
        self.packets_stored = 0
        self.packets_freed = 0
        self.packets = []

        # registers carrying counts across the partition
        self.w_delay = [0, 0]
        self.rd_delay = [0, 0]
        self.m_delay = [0, 0]
        self.words_freed_delay = [0, 0]
        self.packets_freed_delay = [0, 0]
        self.packets_stored_delay = [0, 0]

        # loop
        # e starts at its floor rather than at zero, so acquisition cannot end
        # in the first cycle after a stream reset.
        self.e = -32768
        self.base = 0
        self.p_stage = 0
        self.q_stage = 0
        self.p = 0
        self.q = 0
        self.s = 0
        self.inc = 0
        self.i = 0
        self.acc = HALF
        self.acquiring = 1
        self.credits = 0
        self.r = 0

        # egress
        self.sending = False
        self.send_index = 0
        self.answers = [STUFFING] * 5
        self.underflow_alternative = None

    # one clock edge

    def _clock(self):
        srst = not self.enable
        w_now = self.w
        rd_now = self.rd
        m_now = self.m
        words_freed_now = self.words_freed
        packets_freed_now = self.packets_freed
        packets_stored_now = self.packets_stored
        w_east = self.w_delay[1]

        # NCO carry
        carry = 0
        if not self.acquiring:
            carry = int(self.acc + self.inc > MASK32)
        kept = int(carry and self.credits < CREDIT_MAX)
        if carry and not kept:
            self.events["credit_drop"] = 1

        self._check_underflow_entry(w_east)
        answer, read, underflow = self._egress(carry, w_east)

        # truncated packet, seen in the input register
        # The input register keeps its own packet state, because the one of
        # stage 4 is three cycles late for the flag.
        valid, sop, eop = self.in_reg[:3]
        if valid and sop and self.in_packet and not srst:
            self.events["truncate"] = 1
        if valid and (sop or self.in_packet):
            self.in_packet = not eop

        # ingress stage 4
        word = self.stages[-1]
        if word is not None and word[0]:
            self._ingress(word)

        # loop registers
        difference = signed(w_east - self.r, 16)
        e_next = saturate(difference - self.fill_target, -32768, 32767)
        base_next = min(self.m_delay[1] << 17, MASK32)
        p_stage_next = self.kp * self.e
        q_stage_next = self.ki * self.e
        s_next = signed(self.base + self.p + self.i, 52)
        inc_next = saturate(self.s, 0, MASK32)

        if self.acquiring:
            i_next = self.i
        else:
            hold = (self.s > MASK32 and self.q > 0) or (self.s < 0 and self.q < 0)
            i_next = self.i if hold else signed(self.i + self.q, 50)

        if self.acquiring or underflow:
            acc_next = HALF
            credits_next = 0
            r_next = self.rd
        else:
            acc_next = (self.acc + self.inc) & MASK32
            credits_next = self.credits + kept - read
            r_next = (self.r + kept) & MASK16
        if underflow:
            acquiring_next = 1
            self.underflow_alternative = (self.credits + kept, (self.r + kept) & MASK16)
        elif self.acquiring and self.e >= 0:
            acquiring_next = 0
        else:
            acquiring_next = self.acquiring

        # registers
        valid, address, data = self.cfg_reg
        clear = 0
        if valid:
            if address == 0:
                self.enable = data & 1
            elif address == 1:
                self.fill_target = data & 0x1FF
            elif address == 2:
                self.kp = data
            elif address == 3:
                self.ki = data
            elif address == 4:
                clear = data & 0x1F
            elif address == 5:
                self.alarm_mask = data & 0x1F
        raised = sum(self.events[name] << bit for bit, name in enumerate(EVENTS))
        self.flags = (self.flags & ~clear) | raised

        if srst:
            if raised:
                self.note("alarm event in a cycle with the stream disabled")
            self._reset_stream()
            return

        self.e = e_next
        self.base = base_next
        self.p = self.p_stage
        self.q = self.q_stage
        self.p_stage = p_stage_next
        self.q_stage = q_stage_next
        self.s = s_next
        self.inc = inc_next
        self.i = i_next
        self.acc = acc_next
        self.credits = credits_next
        self.r = r_next
        self.acquiring = acquiring_next

        self.w_delay = [w_now, self.w_delay[0]]
        self.rd_delay = [rd_now, self.rd_delay[0]]
        self.m_delay = [m_now, self.m_delay[0]]
        self.words_freed_delay = [words_freed_now, self.words_freed_delay[0]]
        self.packets_freed_delay = [packets_freed_now, self.packets_freed_delay[0]]
        self.packets_stored_delay = [packets_stored_now, self.packets_stored_delay[0]]

        self.stages = [self.in_reg, self.stages[0], self.stages[1]]
        self.answers = [answer] + self.answers[:-1]

    def _check_underflow_entry(self, w_east):
        # The first cycle of acquisition after an underflow is the one place
        # where reading C and R as cleared at the underflow, and reading them
        # as cleared at the end of the first acquisition cycle, differ.
        alternative = self.underflow_alternative
        self.underflow_alternative = None
        if alternative is None:
            return
        credits, r = alternative
        if self.req_reg and credits > 0 and w_east != self.rd and not self.sending:
            self.note("request meets held credits in the first cycle of acquisition")
        e_alternative = signed(w_east - r, 16) - self.fill_target
        e_here = signed(w_east - self.r, 16) - self.fill_target
        if (e_alternative >= 0) != (e_here >= 0):
            self.note("error sign right after an underflow depends on when R is set")

    def _egress(self, carry, w_east):
        if not self.req_reg:
            return STUFFING, 0, 0
        if self.sending:
            packet = self.packets[0]
            if self.send_index < packet.size:
                word = packet.words[self.send_index]
                self.send_index += 1
                return (1, 1, 0, 0, word, None), 0, 0
            self.sending = False
            self.packets.pop(0)
            self.words_freed += packet.size
            self.packets_freed += 1
            return END_ANSWER, 0, 0
        visible = self.packets_stored_delay[1] - self.packets_freed
        if visible > 0 and self.packets[0].tag == self.rd:
            self.sending = True
            self.send_index = 0
            return START_ANSWER, 0, 0
        if self.credits > 0 or carry:
            if w_east != self.rd:
                data, offset = self.buffer[self.rd % BUFFER_WORDS]
                self.rd = (self.rd + 1) & MASK16
                return (1, 0, 0, 0, data, offset), 1, 0
            self.events["underflow"] = 1
            return STUFFING, 0, 1
        return STUFFING, 0, 0

    # ingress

    def _end_packet(self):
        if self.packet_kind == "secondary":
            self.words_reserved -= self.writing.size
            self.writing = None
        self.packet_open = False
        self.packet_kind = None

    def _ingress(self, word):
        _, sop, eop, data, lanes = word
        if sop:
            self._end_packet()
            header = data & MASK32
            length = header & 0xFF
            kind = (header >> 19) & 0xF
            self.packet_open = True
            self.packet_length = length
            self.packet_count = 0
            self.packet_kind = "ignored"
            if kind == 0:
                self.packet_kind = "video"
                if (header >> 23) & 1:
                    self.residual = []
            elif kind in (1, 2) and length:
                size = -(-length // 8)
                used = self.words_reserved - self.words_freed_delay[1]
                held = self.packets_stored - self.packets_freed_delay[1]
                if size <= self.sdp_words - used and held < DESCRIPTORS:
                    self.words_reserved += size
                    self.writing = SecondaryPacket(self.w, length)
                    self.packet_kind = "secondary"
                else:
                    self.events["secondary_drop"] = 1
            elif kind == 3:
                self.m = (data >> 32) & MASK16
            first = 4
        elif self.packet_open:
            first = 0
        else:
            return

        for lane in range(first, 8):
            if self.packet_count >= self.packet_length:
                break
            byte = (data >> (8 * lane)) & 0xFF
            if self.packet_kind == "video":
                assert lanes[lane] is not None
                self.residual.append((byte, lanes[lane]))
            elif self.packet_kind == "secondary":
                self.writing.payload.append(byte)
            self.packet_count += 1

        if len(self.residual) >= 8:
            self._write_word(self.residual[:8])
            self.residual = self.residual[8:]
            assert len(self.residual) < 8

        if self.packet_kind == "secondary" and self.packet_count == self.packet_length:
            self.packets.append(self.writing)
            self.packets_stored += 1
            self.writing = None
            self.packet_kind = "stored"

        if eop:
            self._end_packet()

    def _write_word(self, pairs):
        data = sum(byte << (8 * i) for i, (byte, _) in enumerate(pairs))
        offset = pairs[0][1]
        if any(position != offset + i for i, (_, position) in enumerate(pairs)):
            offset = None
        if (self.w - self.rd_delay[1]) & MASK16 < BUFFER_WORDS:
            self.buffer[self.w % BUFFER_WORDS] = (data, offset)
            self.w = (self.w + 1) & MASK16
        else:
            self.events["overflow"] = 1
