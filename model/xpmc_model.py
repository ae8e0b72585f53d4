"""Cycle-level reference model of xpmc_top and its eight xpmc_subcarrier partitions.

Each object gives the outputs of the current cycle from its registers, then
advance() takes the inputs of that cycle and moves every register across the
next rising edge. Values are plain integers, bit-exact to the interface
specification.
"""

import math
from collections import deque

TAPS = 3
SUBCARRIERS = 8
ID_VALUE = 0x58504D43
DRAIN_CYCLES = 80
TOP_DRAIN_CYCLES = 32
LINK_STAGES = 7

STATUS_OK = 0
STATUS_BAD_HEADER = 1
STATUS_BAD_OPCODE = 2
STATUS_BAD_LENGTH = 3
STATUS_BAD_TARGET = 4
STATUS_BAD_ADDRESS = 5
STATUS_TRUNCATED = 6

TOP_TARGET = 8
OPCODE_WRITE = 0
OPCODE_READ = 1


# Arithmetic helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def parity_bit(word):
    """Bit 27 that makes the number of ones in the header even."""
    return bin(word & ~(1 << 27) & 0xFFFFFFFF).count("1") & 1


def make_header(opcode, length, tag, target, address, marker=0b101, flip_parity=False, reserved=0):
    word = (1 << 31) | ((marker & 7) << 28) | ((opcode & 7) << 24) | ((length & 15) << 20)
    word |= ((tag & 15) << 16) | ((target & 15) << 12) | ((reserved & 15) << 8) | (address & 0xFF)
    word |= (parity_bit(word) ^ int(flip_parity)) << 27
    return word


def payload_words(data):
    return [data & 0xFFFF, (data >> 16) & 0xFFFF]


# Sine table and rotation

SINE_TABLE = [round(511 * math.sin((2 * k + 1) * math.pi / 1024)) for k in range(256)]


def sine_cosine(angle):
    index = (angle >> 2) & 0xFF
    quadrant = (angle >> 10) & 3
    near = SINE_TABLE[index]
    far = SINE_TABLE[255 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


SIGNED_BYTE = [signed(b, 8) for b in range(256)]
SQUARE_BYTE = [SIGNED_BYTE[b] * SIGNED_BYTE[b] for b in range(256)]


def vector_power(vector):
    total = sum(SQUARE_BYTE[b] for b in vector.to_bytes(16, "little"))
    return min(4095, (total + 32) >> 6)


def _round8(value):
    value = (value + 256) >> 9
    return 127 if value > 127 else -128 if value < -128 else value


def rotate_vector(vector, sine, cosine):
    raw = vector.to_bytes(16, "little")
    out = bytearray(16)
    for pair in range(0, 16, 2):
        i = SIGNED_BYTE[raw[pair]]
        q = SIGNED_BYTE[raw[pair + 1]]
        out[pair] = _round8(i * cosine - q * sine) & 0xFF
        out[pair + 1] = _round8(i * sine + q * cosine) & 0xFF
    return int.from_bytes(out, "little")


def pack_symbols(symbols):
    """Packs four (XI, XQ, YI, YQ) tuples, symbol 0 in the low bits."""
    vector = 0
    for k, symbol in enumerate(symbols):
        for b, value in enumerate(symbol):
            vector |= (value & 0xFF) << (32 * k + 8 * b)
    return vector


def unpack_symbols(vector):
    raw = vector.to_bytes(16, "little")
    return [tuple(SIGNED_BYTE[raw[4 * k + b]] for b in range(4)) for k in range(4)]


RESET_SINE_COSINE = sine_cosine(0)


class Subcarrier:
    """One xpmc_subcarrier partition, seen at its ports."""

    def __init__(self, taps=TAPS):
        if not 3 <= taps <= 6:
            raise ValueError("TAPS must be 3 to 6")
        self.taps = taps
        self.loop_delay_max = 128 - taps
        self.symbol_memory = [0] * 64
        self.tap_overridden = 0
        self._reset_ungated()
        self._reset_datapath()

    # Reset values

    def _reset_ungated(self):
        taps = self.taps
        self.enable_q = 0
        self.drain = 0
        self.depth = 10 + taps // 2
        self.mu = 8
        self.lms_enable = 0
        self.loop_delay = 16
        self.lower_taps = [0] * taps
        self.upper_taps = [0] * taps
        self.req_valid = 0
        self.req_write = 0
        self.req_addr = 0
        self.req_wdata = 0
        self.rsp_valid = 0
        self.rsp_rdata = 0

    def _reset_datapath(self):
        """Gated branches and the filter branch, all reset by rst_n."""
        taps = self.taps
        self.in_valid = 0
        self.in_data = 0
        self.power_pipe = [(0, 0)] * 4
        self.valid_ring = [0] * 64
        self.write_pointer = 0
        self.read_reg = (0, 0)
        self.b_reg = (0, 0)
        self.delay_out = (0, 0)
        self.rotation_pipe = [(0, 0)] * 4
        self.lower_line = [0] * taps
        self.upper_line = [0] * taps
        self.aggregate = 0
        self.phase_pipe = [RESET_SINE_COSINE] * 6
        self.rotation_index = 0
        self.error_reg = (0, 0, 0, 0)
        self.lms_stage1 = (0, 0, 0, 0)
        self.lms_stage2 = (0, 0, 0)
        self.history = deque(maxlen=128)
        self.fill_count = 0

    # Outputs of the current cycle

    @property
    def sym_out(self):
        return self.rotation_pipe[3]

    @property
    def pwr_out(self):
        return self.power_pipe[3]

    @property
    def gate_open(self):
        return self.enable_q or self.drain != 0

    def read_register(self, address):
        taps = self.taps
        if address == 0x00:
            return self.depth | (self.mu << 8) | (self.lms_enable << 16)
        if address == 0x01:
            return self.loop_delay
        if address == 0x02:
            return self.enable_q | (int(bool(self.gate_open)) << 1) | (taps << 8)
        if 0x10 <= address < 0x10 + taps:
            return self.lower_taps[address - 0x10] & 0xFFFF
        if 0x18 <= address < 0x18 + taps:
            return self.upper_taps[address - 0x18] & 0xFFFF
        return 0

    def tap_value(self, index):
        """Tap by rotation index: lower taps first, then upper."""
        if index < self.taps:
            return self.lower_taps[index]
        return self.upper_taps[index - self.taps]

    # One rising edge

    def advance(self, reset, enable, sym_valid, sym_data, err_valid, err_data,
                lower, upper, aggregate, request):
        taps = self.taps
        gate = reset or self.enable_q or self.drain != 0
        lms_valid, lms_product, lms_index = self.lms_stage2

        if reset:
            self._reset_datapath()
        else:
            # The gated branches first: the rotation reads the phase of the
            # previous edge, which the filter branch then replaces.
            if gate:
                self._advance_gated(sym_valid, sym_data)
            self._advance_filter(err_valid, err_data, lower, upper, aggregate)

        if reset:
            self._reset_ungated()
            return

        # LMS tap update, dropped when the configuration writes the same tap
        update_index = -1
        if lms_valid and self.lms_enable and self.enable_q:
            update_index = lms_index
            updated = saturate(self.tap_value(lms_index) + (lms_product >> self.mu), 16)

        # Register request from the previous cycle
        if self.req_valid and not self.req_write:
            rdata = self.read_register(self.req_addr)
        else:
            rdata = 0
        write_index = -1
        if self.req_valid and self.req_write:
            write_index = self._write_register(self.req_addr, self.req_wdata)
        self.rsp_valid = self.req_valid
        self.rsp_rdata = rdata

        if update_index >= 0:
            if update_index == write_index:
                self.tap_overridden += 1
            elif update_index < taps:
                self.lower_taps[update_index] = updated
            else:
                self.upper_taps[update_index - taps] = updated

        request_valid, request_write, request_addr, request_wdata = request
        self.req_valid = request_valid
        self.req_write = request_write
        self.req_addr = request_addr
        self.req_wdata = request_wdata

        self.drain = DRAIN_CYCLES if self.enable_q else max(self.drain - 1, 0)
        self.enable_q = enable

    def _write_register(self, address, data):
        """Writes a register and returns the rotation index of a written tap, else -1."""
        taps = self.taps
        if address == 0x00:
            self.depth = data & 0x3F
            self.mu = (data >> 8) & 0xF
            self.lms_enable = (data >> 16) & 1
        elif address == 0x01:
            self.loop_delay = min(max(data & 0x7F, 2), self.loop_delay_max)
        elif 0x10 <= address < 0x10 + taps:
            self.lower_taps[address - 0x10] = signed(data, 16)
            return address - 0x10
        elif 0x18 <= address < 0x18 + taps:
            self.upper_taps[address - 0x18] = signed(data, 16)
            return address - 0x18 + taps
        return -1

    def _advance_gated(self, sym_valid, sym_data):
        """West and rotation branches, behind the root clock gates."""

        # Rotation, three stages and the output register
        out_valid, out_data = self.delay_out
        if out_valid:
            sine, cosine = self.phase_pipe[5]
            rotated = (1, rotate_vector(out_data, sine, cosine))
        else:
            rotated = (0, 0)
        self.rotation_pipe = [rotated] + self.rotation_pipe[:3]

        # Symbol delay: read register, register B, output register
        depth = self.depth
        if depth == 63:
            self.delay_out = self.b_reg
            read_address = (self.write_pointer - 63) & 63
        else:
            self.delay_out = self.read_reg
            read_address = (self.write_pointer - depth - 1) & 63
        self.b_reg = self.read_reg
        if self.valid_ring[read_address]:
            self.read_reg = (1, self.symbol_memory[read_address])
        else:
            self.read_reg = (0, 0)
        self.valid_ring[self.write_pointer] = self.in_valid
        self.symbol_memory[self.write_pointer] = self.in_data
        self.write_pointer = (self.write_pointer + 1) & 63

        # Power unit
        if self.in_valid:
            power = (1, vector_power(self.in_data))
        else:
            power = (0, 0)
        self.power_pipe = [power] + self.power_pipe[:3]

        # Input register
        self.in_valid = sym_valid & self.enable_q
        self.in_data = sym_data

    def _advance_filter(self, err_valid, err_data, lower, upper, aggregate):
        """Filter branch on the ungated clock: filters, phase unit, power
        history and LMS pipeline, which follow the neighbors' power while
        this subcarrier is idle."""
        taps = self.taps

        # Filters and phase sum, carried to the sine and cosine register
        lower_line = self.lower_line
        upper_line = self.upper_line
        lower_taps = self.lower_taps
        upper_taps = self.upper_taps
        phase = self.aggregate << 6
        for c in range(taps):
            phase += lower_taps[c] * lower_line[c] + upper_taps[c] * upper_line[c]
        self.phase_pipe = [sine_cosine((phase >> 16) & 0xFFF)] + self.phase_pipe[:5]

        # LMS: product, pipeline register, error register with its regressor
        stage_valid, stage_error, stage_index, stage_regressor = self.lms_stage1
        self.lms_stage2 = (stage_valid, stage_error * stage_regressor, stage_index)
        self.lms_stage1 = self.error_reg
        index = self.rotation_index + 1
        if index == 2 * taps:
            index = 0
        tap_number = index if index < taps else index - taps
        back = self.loop_delay + tap_number - 1
        if self.fill_count >= back:
            regressor = self.history[-back][0 if index < taps else 1]
        else:
            regressor = 0
        self.error_reg = (err_valid & self.enable_q, signed(err_data, 10), index, regressor)
        self.rotation_index = index

        # Power history, written with the pair of this cycle
        self.history.append((lower_line[0], upper_line[0]))
        if self.fill_count < 127:
            self.fill_count += 1

        # Power input registers and filter delay lines
        self.lower_line = [lower[1] if lower[0] else 0] + lower_line[:-1]
        self.upper_line = [upper[1] if upper[0] else 0] + upper_line[:-1]
        self.aggregate = aggregate[1] if aggregate[0] else 0


class Top:
    """xpmc_top with its partitions, seen at the top's ports."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.parts = [Subcarrier(taps) for _ in range(SUBCARRIERS)]
        self.cycle = 0
        self.aggregate_saturations = 0
        self.sync1 = 1
        self.sync2 = 1
        self.part_reset = 0
        self._reset_ungated()
        self._reset_gated()

    def _reset_ungated(self):
        self.provision = 0
        self.delay_up = 0
        self.delay_down = 0
        self.enables = [0] * SUBCARRIERS
        self.top_drain = 0
        self.ready = 0
        self.look = 0
        self.look_word = 0
        self.open_state = 0
        self.open_header = 0
        self.open_low = 0
        self.busy = 0
        self.kept = None
        self.job = None
        self.response = []
        self.response_index = 0
        self.response_done = 0
        self.requests = [0] * SUBCARRIERS
        self.request_fields = (0, 0, 0)

    def _reset_gated(self):
        self.sources = [(0, 0)] * SUBCARRIERS
        self.lines = [[(0, 0)] * LINK_STAGES for _ in range(SUBCARRIERS)]
        self.lower_dest = [(0, 0)] * SUBCARRIERS
        self.upper_dest = [(0, 0)] * SUBCARRIERS
        self.sums = [0] * 4
        self.near_sums = [[0] * 4 for _ in range(SUBCARRIERS)]
        self.any_valid = [0] * 4
        self.fir_valid = 0
        self.fir_total = 0
        self.fir_near = [0] * SUBCARRIERS
        self.agg = [(0, 0)] * SUBCARRIERS

    # Outputs of the current cycle

    @property
    def rst_sync(self):
        return 1 - self.sync2

    def outputs(self):
        ready = self.ready & (1 - self.rst_sync)
        if self.response_index < len(self.response):
            out_valid = 1
            out_data = self.response[self.response_index]
        else:
            out_valid = 0
            out_data = 0
        sym_valid = [part.rotation_pipe[3][0] for part in self.parts]
        sym_data = [part.rotation_pipe[3][1] for part in self.parts]
        return ready, out_valid, out_data, sym_valid, sym_data

    def fine_delay(self, source, upward):
        """Fine delay of the link from source to source + 1, or to source - 1."""
        if upward:
            return (self.delay_up >> (3 * source)) & 7
        return (self.delay_down >> (3 * source - 3)) & 7

    # One rising edge

    def advance(self, rst_n, cfg_in_valid, cfg_in_data, cfg_out_ready,
                sym_in_valid, sym_in_data, err_in_valid, err_in_data):
        parts = self.parts
        rst_sync = self.rst_sync
        part_reset = self.part_reset
        cfg_in_ready = self.ready & (1 - rst_sync)
        pwr_out = [part.power_pipe[3] for part in parts]
        rsp = [(part.rsp_valid, part.rsp_rdata) for part in parts]

        # Partition inputs of this cycle, all from top registers
        no_power = (0, 0)
        write, address, wdata = self.request_fields
        part_inputs = []
        for i in range(SUBCARRIERS):
            part_inputs.append((
                self.enables[i],
                self.lower_dest[i] if i > 0 else no_power,
                self.upper_dest[i] if i < SUBCARRIERS - 1 else no_power,
                self.agg[i],
                (self.requests[i], write, address, wdata),
            ))

        # Top clock gate: exchange and aggregate
        any_enable = 1 if any(self.enables) else 0
        gate = rst_sync or any_enable or self.top_drain != 0
        if gate:
            if rst_sync:
                self._reset_gated()
            else:
                self._advance_exchange(pwr_out)

        # Ungated top: decoder, registers, enables
        if rst_sync:
            self._reset_ungated()
        else:
            self.top_drain = TOP_DRAIN_CYCLES if any_enable else max(self.top_drain - 1, 0)
            self.enables = [(self.provision >> i) & 1 for i in range(SUBCARRIERS)]
            accepted = cfg_in_valid and cfg_in_ready
            self._advance_decoder(accepted, cfg_in_data, cfg_out_ready, rsp, part_reset)

        # Reset synchronizer and the partitions' reset register
        self.part_reset = rst_sync
        self.sync2 = self.sync1
        self.sync1 = rst_n

        for i, part in enumerate(parts):
            enable, lower, upper, aggregate, request = part_inputs[i]
            part.advance(part_reset, enable, sym_in_valid[i], sym_in_data[i],
                         err_in_valid[i], err_in_data[i], lower, upper, aggregate, request)
        self.cycle += 1

    def _advance_exchange(self, pwr_out):
        sources = self.sources
        lines = self.lines

        # Aggregate: FIR of the sum of all eight less the FIR of own and nearest
        if self.fir_valid:
            agg = []
            for i in range(SUBCARRIERS):
                value = (self.fir_total - self.fir_near[i]) >> 1
                if value > 0xFFFF:
                    self.aggregate_saturations += 1
                agg.append((1, min(value, 0xFFFF)))
            self.agg = agg
        else:
            self.agg = [(0, 0)] * SUBCARRIERS
        sums = self.sums
        self.fir_total = sums[0] + 2 * sums[1] + 2 * sums[2] + sums[3]
        self.fir_near = [n[0] + 2 * n[1] + 2 * n[2] + n[3] for n in self.near_sums]
        self.fir_valid = 1 if any(self.any_valid) else 0
        data = [s[1] for s in sources]
        self.sums = [sum(data)] + sums[:3]
        for i in range(SUBCARRIERS):
            near = data[i]
            if i > 0:
                near += data[i - 1]
            if i < SUBCARRIERS - 1:
                near += data[i + 1]
            self.near_sums[i] = [near] + self.near_sums[i][:3]
        self.any_valid = [1 if any(s[0] for s in sources) else 0] + self.any_valid[:3]

        # Links: destination takes the source or stage f of its line
        for i in range(SUBCARRIERS - 1):
            delay = self.fine_delay(i, True)
            self.lower_dest[i + 1] = sources[i] if delay == 0 else lines[i][delay - 1]
            delay = self.fine_delay(i + 1, False)
            self.upper_dest[i] = sources[i + 1] if delay == 0 else lines[i + 1][delay - 1]
        self.lines = [[sources[i]] + lines[i][:LINK_STAGES - 1] for i in range(SUBCARRIERS)]

        # Source registers, cut by the enable register
        self.sources = [pwr_out[i] if self.enables[i] and pwr_out[i][0] else (0, 0)
                        for i in range(SUBCARRIERS)]

    def _advance_decoder(self, accepted, word, cfg_out_ready, rsp, part_reset):
        # Response stream
        done = 0
        if self.response_index < len(self.response) and cfg_out_ready:
            self.response_index += 1
            if self.response_index == len(self.response):
                self.response = []
                self.response_index = 0
                done = 1

        # Request in progress, counted from the edge that completed it
        self.requests = [0] * SUBCARRIERS
        job = self.job
        if job is not None:
            step = job["step"]
            if step == 1 and job["status"] == STATUS_OK and job["target"] == TOP_TARGET:
                job["rdata"] = self._top_register_access(job)
            elif step == 3 and job["status"] == STATUS_OK and job["target"] < TOP_TARGET:
                job["rdata"] = rsp[job["target"]][1]
            elif step == 4:
                self.response = self._response_words(job)
                self.response_index = 0
                self.job = None
            job["step"] = step + 1

        # Word taken at the previous edge
        busy = self.busy
        look_next = 1 if accepted else 0
        look_word_next = word
        if self.look:
            busy = self._look_at(self.look_word) or busy

        # Response finished: release the input or hand over the kept header
        if self.response_done:
            busy = 0
            if self.kept is not None:
                look_next = 1
                look_word_next = self.kept
                self.kept = None

        self.busy = busy
        self.look = look_next
        self.look_word = look_word_next
        self.response_done = done
        self.ready = 0 if (look_next or busy or part_reset) else 1

    def _look_at(self, word):
        """Handles the word taken at the last edge; returns 1 when it completes a request."""
        if word >> 31:
            if self.open_state:
                self._start_job(STATUS_TRUNCATED, self.open_header, 0)
                self.open_state = 0
                self.kept = word
                return 1
            status = header_status(word)
            opcode = (word >> 24) & 7
            if status == STATUS_OK and opcode == OPCODE_WRITE:
                self.open_state = 1
                self.open_header = word
                return 0
            self._start_job(status, word, 0)
            return 1
        if self.open_state == 1:
            self.open_low = word & 0xFFFF
            self.open_state = 2
            return 0
        if self.open_state == 2:
            self.open_state = 0
            self._start_job(STATUS_OK, self.open_header, self.open_low | ((word & 0xFFFF) << 16))
            return 1
        return 0

    def _start_job(self, status, header, wdata):
        target = (header >> 12) & 15
        write = ((header >> 24) & 7) == OPCODE_WRITE
        job = {"status": status, "header": header, "target": target, "write": write,
               "address": header & 0xFF, "wdata": wdata, "rdata": 0, "step": 1}
        if status == STATUS_OK and target < TOP_TARGET:
            self.requests[target] = 1
            self.request_fields = (int(write), header & 0xFF, wdata if write else 0)
        self.job = job

    def _top_register_access(self, job):
        address = job["address"]
        values = [ID_VALUE, self.provision, self.delay_up, self.delay_down]
        rdata = values[address]
        if job["write"]:
            data = job["wdata"]
            if address == 1:
                self.provision = data & 0xFF
            elif address == 2:
                self.delay_up = data & 0x1FFFFF
            elif address == 3:
                self.delay_down = data & 0x1FFFFF
            return 0
        return rdata

    def _response_words(self, job):
        header = job["header"]
        status = job["status"]
        read_ok = status == STATUS_OK and not job["write"]
        first = make_header(status, 2 if read_ok else 0, (header >> 16) & 15,
                            job["target"], job["address"])
        if read_ok:
            return [first] + payload_words(job["rdata"])
        return [first]


def header_status(word):
    """Status of a request header by the checks in their stated order."""
    if ((word >> 28) & 7) != 0b101 or bin(word).count("1") & 1:
        return STATUS_BAD_HEADER
    opcode = (word >> 24) & 7
    if opcode > OPCODE_READ:
        return STATUS_BAD_OPCODE
    length = (word >> 20) & 15
    if length != (2 if opcode == OPCODE_WRITE else 0):
        return STATUS_BAD_LENGTH
    target = (word >> 12) & 15
    if target > TOP_TARGET:
        return STATUS_BAD_TARGET
    address = word & 0xFF
    if target == TOP_TARGET and (address > 3 or (opcode == OPCODE_WRITE and address == 0)):
        return STATUS_BAD_ADDRESS
    return STATUS_OK
