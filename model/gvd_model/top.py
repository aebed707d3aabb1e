"""Model of gvd_top: feeders, tiles and decisions per clk_core cycle; FIFO words and configuration
responses in order."""

from dataclasses import dataclass, field

from .channel import pack_sample, unpack_sample
from .tile import STATUS_ADDRESS_ERROR, STATUS_OK, STATUS_RANGE_ERROR, TileModel

PORTS = 8
DESKEW_DEPTH = 16
FIFO_DEPTHS = (64, 128)          # words in a port's receive FIFO, one per build
FIFO_DEPTH = 128
CORE_RESET_EDGES = 3             # two synchronizer flops and the distribution register
STATUS_RESET_ERROR = 3

OP_READ = 0
OP_WRITE = 1
ADDR_DESKEW = 0x100
ADDR_FIFO_STATUS = 0x108


# REQUEST AND RESPONSE WORDS

def request_word(op, port, address, data=0):
    return ((op & 3) << 30) | ((port & 7) << 27) | ((address & 0x7FF) << 16) | (data & 0xFFFF)


def split_request(word):
    return (word >> 30) & 3, (word >> 27) & 7, (word >> 16) & 0x7FF, word & 0xFFFF


def response_word(status, port, address, data):
    return ((status & 3) << 30) | ((port & 7) << 27) | ((address & 0x7FF) << 16) | (data & 0xFFFF)


@dataclass
class ExpectedResponse:
    """One expected response word. statuses lists every status the hardware may give; data is
    checked only when data_known, and only with an ok status (errors give 0)."""

    port: int
    address: int
    status: int
    data: int = 0
    statuses: frozenset = frozenset()
    data_known: bool = True
    cycle: int = -1              # core cycle of execution in the model

    def __post_init__(self):
        if not self.statuses:
            self.statuses = frozenset({self.status})

    @property
    def word(self):
        return response_word(self.status, self.port, self.address, self.data)

    def matches(self, word):
        status = (word >> 30) & 3
        if status not in self.statuses:
            return False
        if (word >> 16) & 0x3FFF != ((self.port << 11) | self.address):
            return False
        if status != STATUS_OK:
            return word & 0xFFFF == 0
        return not self.data_known or word & 0xFFFF == self.data


@dataclass
class Word:
    """One 64-bit FIFO word: byte i in lane i, with the core cycles of its lane 0 and lane 7 writes."""

    value: int
    lane0_cycle: int
    last_cycle: int
    data: list = field(default_factory=list)


# FEEDER

class Feeder:
    """Input register, deskew line and channel register of one port."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.input_valid = 0
        self.input_data = (0, 0, 0, 0)
        self.line = [[0] * DESKEW_DEPTH for _ in range(4)]
        self.deskew = [0, 0, 0, 0]
        self.skew_valid = 0
        self.skew_data = (0, 0, 0, 0)
        self.channel_valid = 0
        self.channel_data = (0, 0, 0, 0)

    def step(self, valid, data):
        """Returns the channel register (the tile's sample input) seen in this cycle."""
        seen = (self.channel_valid, self.channel_data)

        self.channel_valid = self.skew_valid
        self.channel_data = self.skew_data

        self.skew_valid = self.input_valid
        if self.input_valid:
            current = self.input_data
            self.skew_data = tuple(
                current[k] if self.deskew[k] == 0 else self.line[k][self.deskew[k] - 1]
                for k in range(4)
            )
            for k in range(4):
                self.line[k] = [current[k]] + self.line[k][:DESKEW_DEPTH - 1]

        self.input_valid = int(bool(valid))
        if valid:
            self.input_data = data
        return seen


# PORT

class PortModel:
    """Core side of one port: feeder, tile, decision and byte registers, FIFO write side."""

    def __init__(self, index, fext_taps):
        self.index = index
        self.tile = TileModel(fext_taps)
        self.feeder = Feeder()
        self.decisions = []          # (cycle, dec_symbol) at the top pins
        self.bytes = []              # (cycle, byte) at the decoded byte register
        self.segments = [[]]         # words written since each emptying of the FIFO
        self.write_held = False      # write side held by the fabric reset
        self._reset_registers()

    def _reset_registers(self):
        self.dec_valid = 0
        self.dec_symbol = 0
        self.byte_valid = 0
        self.byte = 0
        self.lane = 0
        self.pending_bytes = []
        self.pending_cycle = None
        self.words_since_empty = 0

    def empty_fifo(self):
        """Both pointers held at 0: unread words are lost and packing restarts at lane 0."""
        if self.segments[-1]:
            self.segments.append([])
        self.lane = 0
        self.pending_bytes = []
        self.pending_cycle = None
        self.words_since_empty = 0

    def core_reset_edge(self):
        self.feeder.reset()
        self.tile.step(rst_n=0)
        self._reset_registers()
        self.empty_fifo()

    def core_edge(self, cycle, valid, data, cfg):
        tile_valid, tile_data = self.feeder.step(valid, data)
        inputs = {"smp_valid": tile_valid, "smp_data": pack_sample(tile_data)}
        inputs.update(cfg)
        seen = self.tile.step(inputs)

        if self.dec_valid:
            self.decisions.append((cycle, self.dec_symbol))
        if self.byte_valid:
            self.bytes.append((cycle, self.byte))
            if not self.write_held:
                self._write_byte(cycle, self.byte)

        self.dec_valid = seen["dec_valid"]
        self.dec_symbol = seen["dec_symbol"]
        self.byte_valid = seen["dat_valid"]
        self.byte = seen["dat_byte"]
        return seen

    def _write_byte(self, cycle, byte):
        if self.lane == 0:
            self.pending_cycle = cycle
            self.pending_bytes = []
        self.pending_bytes.append(byte)
        self.lane += 1
        if self.lane == 8:
            value = sum(b << (8 * i) for i, b in enumerate(self.pending_bytes))
            self.segments[-1].append(Word(value, self.pending_cycle, cycle, list(self.pending_bytes)))
            self.words_since_empty += 1
            self.lane = 0

    def words(self):
        return [word for segment in self.segments for word in segment]


# TOP

class TopModel:
    """Eight ports behind the top pins.

    Exact, per clk_core cycle: the feeders (input register, deskew line, channel register), the
    tiles, dec_valid and dec_symbol at the pins (24 + d cycles after the sample), and the decoded
    bytes at the register ahead of each FIFO, with the core reset taken through its three edges of
    synchronization and distribution.

    fifo_depth is the receive FIFO's size in words (64 or 128), which matters only to the
    FIFO_STATUS answer and, through classify_words(), to the drops.

    In order only: the 64-bit words that the write side forms (segments restart at lane 0 after
    every reset), and the configuration responses. A request is executed on the core side a fixed
    number of core cycles after it is queued, which stands for a crossing whose real length varies,
    so a response whose value depends on that moment is marked with data_known False or with more
    than one allowed status. Which words the FIFO drops depends on both clocks and is judged by
    classify_words() from observed take times.
    """

    def __init__(self, fext_taps=3, crossing_cycles=6, fifo_depth=FIFO_DEPTH):
        if fifo_depth not in FIFO_DEPTHS:
            raise ValueError(f"FIFO depth {fifo_depth} is not one of {FIFO_DEPTHS}")
        self.fext_taps = fext_taps
        self.fifo_depth = fifo_depth
        self.crossing_cycles = crossing_cycles
        self.ports = [PortModel(p, fext_taps) for p in range(PORTS)]
        self.cycle = 0
        self.reset_line = [0] * CORE_RESET_EDGES
        self.queue = []
        self.active = None
        self.responses = []
        self.always_ready = [False] * PORTS
        self.reset_window = 16
        self.last_release = None

    @property
    def core_in_reset(self):
        return self.reset_line[-1] == 0

    # CORE CLOCK

    def core_step(self, smp_valid=0, smp_data=0, rst_core_n=1):
        """One clk_core cycle; returns dec_valid (8 bits) and dec_symbol (96 bits) seen in it."""
        dec_valid = 0
        dec_symbol = 0
        for port in self.ports:
            dec_valid |= port.dec_valid << port.index
            dec_symbol |= port.dec_symbol << (12 * port.index)

        in_reset = self.core_in_reset
        cfg = self._agent_inputs(in_reset)
        for port in self.ports:
            if in_reset:
                port.core_reset_edge()
                continue
            valid = (smp_valid >> port.index) & 1
            data = unpack_sample((smp_data >> (32 * port.index)) & 0xFFFFFFFF)
            seen = port.core_edge(self.cycle, valid, data, cfg.get(port.index, {}))
            self._agent_response(port, seen)
        self.reset_line = [int(bool(rst_core_n))] + self.reset_line[:-1]
        if in_reset and not self.core_in_reset:
            self.last_release = self.cycle
        if not in_reset and self.core_in_reset:
            self._blur_before_reset()
        self.cycle += 1
        return {"dec_valid": dec_valid, "dec_symbol": dec_symbol}

    # FABRIC RESET

    def fabric_reset(self, held):
        """Hold (True) or release (False) everything that the fabric reset reaches.

        Call it at the core cycle at which the write side sees its synchronized fabric reset change;
        that cycle is not defined by the pins, so only the order of the bytes after it is.
        """
        if held:
            self.queue = []
            self.active = None
            for port in self.ports:
                port.empty_fifo()
        for port in self.ports:
            port.write_held = held

    # CONFIGURATION

    def request(self, word):
        """Queue one request word as it moves on cfg_in; its expected response joins self.responses."""
        self.queue.append(word)

    def _agent_inputs(self, in_reset):
        if self.active is None and self.queue:
            self.active = {"word": self.queue.pop(0), "wait": self.crossing_cycles, "tile_cycle": None}
        if self.active is None:
            return {}
        active = self.active
        op, port, address, data = split_request(active["word"])
        if active["tile_cycle"] is not None:
            if in_reset:
                self._answer(STATUS_RESET_ERROR)
            return {}
        if active["wait"] > 0:
            active["wait"] -= 1
            return {}

        known_address = address < 0x100 or address == ADDR_FIFO_STATUS or (
            ADDR_DESKEW <= address < ADDR_DESKEW + 4)
        if in_reset:
            # an address error may meet the reset either way
            either = {STATUS_ADDRESS_ERROR} if op > OP_WRITE or not known_address else set()
            self._answer(STATUS_RESET_ERROR, frozenset({STATUS_RESET_ERROR} | either))
            return {}
        if op > OP_WRITE or not known_address:
            self._answer(STATUS_ADDRESS_ERROR)
            return {}

        target = self.ports[port]
        if address < 0x100:
            active["tile_cycle"] = self.cycle
            return {port: {"cfg_valid": 1, "cfg_write": op, "cfg_addr": address, "cfg_wdata": data}}
        if address == ADDR_FIFO_STATUS:
            if op == OP_WRITE and data & 0xFFFE:
                self._answer(STATUS_RANGE_ERROR)
            else:
                self._answer(STATUS_OK, data=0, data_known=self._no_drop_possible(target))
            return {}
        pair = address - ADDR_DESKEW
        if op == OP_WRITE:
            if data > DESKEW_DEPTH:
                self._answer(STATUS_RANGE_ERROR)
                return {}
            target.feeder.deskew[pair] = data
        self._answer(STATUS_OK, data=target.feeder.deskew[pair])
        return {}

    def _no_drop_possible(self, port):
        # the FIFO and the output register keep fifo_depth + 1 words before the first drop
        return self.always_ready[port.index] or port.words_since_empty < self.fifo_depth + 1

    def _agent_response(self, port, seen):
        active = self.active
        if active is None or active["tile_cycle"] is None:
            return
        op, target, address, data = split_request(active["word"])
        if target != port.index or not seen["cfg_rvalid"]:
            return
        known = True
        if op == OP_READ and seen["cfg_status"] == STATUS_OK:
            # STATUS and coefficients under adaptation change with time
            known = address != 0x01 and not (port.tile.adapt and address >= 0x10)
        self._answer(seen["cfg_status"], data=seen["cfg_rdata"], data_known=known)

    def _answer(self, status, statuses=frozenset(), data=0, data_known=True):
        _, port, address, _ = split_request(self.active["word"])
        if status != STATUS_OK:
            data = 0
        response = ExpectedResponse(port, address, status, data, statuses, data_known, self.cycle)
        if self.last_release is not None and self.cycle - self.last_release < self.reset_window:
            self._blur(response)
        self.responses.append(response)
        self.active = None

    def _blur_before_reset(self):
        for response in reversed(self.responses):
            if self.cycle - response.cycle >= self.reset_window:
                break
            self._blur(response)

    @staticmethod
    def _blur(response):
        """Near a core reset edge a request may or may not meet the reset."""
        response.statuses = response.statuses | {STATUS_RESET_ERROR}
        response.data_known = False


# FIFO WORDS AND DROPS

def match_delivered(segments, delivered):
    """Place every delivered word in the written segments.

    Delivered words must be whole written words in order; within a segment any words may be
    missing (dropped when full, or lost at the reset that ends the segment). Returns the
    (segment, index) of each delivered word and raises ValueError where none fits.
    """
    placed = []
    segment, index = 0, 0
    for value in delivered:
        while True:
            if segment >= len(segments):
                raise ValueError(f"word {len(placed)} ({value:#018x}) is not a written word in order")
            words = segments[segment]
            found = next((i for i in range(index, len(words)) if words[i].value == value), None)
            if found is not None:
                placed.append((segment, found))
                index = found + 1
                break
            segment, index = segment + 1, 0
    return placed


def classify_words(words, take_ns, core_period_ns=0.800, sync_min_ns=0.800, sync_max_ns=8.0,
                   refill_ns=20.0, capacity=FIFO_DEPTH):
    """Judge each word of one segment as 'kept', 'dropped' or 'either'.

    take_ns holds the times at which words of this segment were taken from dat_*. The read
    pointer R is at most one more than the words taken, and a word is read at most refill_ns after
    it is complete and the output register is free. The write side sees R between sync_min_ns and
    sync_max_ns late, and drops a word when the words kept before it less R reach capacity, the
    FIFO's depth in words. The
    three delays come from the RTL's crossings; larger margins give more 'either' verdicts, never a
    wrong 'kept' or 'dropped'.
    """
    takes = sorted(take_ns)

    def taken_by(time):
        return sum(1 for t in takes if t <= time)

    verdicts = []
    kept_complete = []
    kept_low = kept_high = 0
    for word in words:
        time = word.lane0_cycle * core_period_ns
        late = time - sync_max_ns - refill_ns
        ready = sum(1 for done in kept_complete if done <= late)
        pointer_low = min(ready, taken_by(late) + 1)
        pointer_high = taken_by(time - sync_min_ns) + 1
        if kept_high - pointer_low < capacity:
            verdict = "kept"
            kept_complete.append(word.last_cycle * core_period_ns)
        elif kept_low - pointer_high >= capacity:
            verdict = "dropped"
        else:
            verdict = "either"
        verdicts.append(verdict)
        kept_high += verdict != "dropped"
        kept_low += verdict == "kept"
    return verdicts
