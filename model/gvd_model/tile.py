"""Cycle-accurate model of gvd_tile at its ports."""

from collections import deque
from operator import mul

from .arithmetic import (
    CORRECTED_MIN, COEFF_MIN, COEFF_MAX, DECISION_TABLE, LEVEL_STEP, METRIC_MODULUS,
    ROUNDING, SAMPLE_MIN, SAMPLE_MAX, estimate_saturates, pair_estimate, pair_sum, sign, to_signed,
)
from .channel import unpack_sample
from .trellis import (
    COSET_IS_B, INVERSE_MAP_TABLE, PREDECESSORS, STATES, SURVIVOR_DEPTH, point_to_word,
    subset_decisions,
)

ZERO_POINT = (0, 0, 0, 0)
FILL_ADVANCES = 18               # the output written at advance k holds symbol k - 18

# REGISTER MAP
ADDR_CTRL = 0x00
ADDR_STATUS = 0x01
ADDR_ISI = 0x10
ADDR_FEXT = 0x40
CTRL_RESET = 0x0010              # adapt off, step 1

STATUS_OK = 0
STATUS_ADDRESS_ERROR = 1
STATUS_RANGE_ERROR = 2

INPUT_DEFAULTS = {
    "rst_n": 1, "smp_valid": 0, "smp_data": 0,
    "cfg_valid": 0, "cfg_write": 0, "cfg_addr": 0, "cfg_wdata": 0,
}


def fext_address(victim, aggressor, tap):
    return ADDR_FEXT + 16 * victim + 4 * aggressor + tap


# Column of the level in a DECISION_TABLE row (0 for A, 2 for B) per subset, coset and pair; the
# distance is in the next column.
COSET_COLUMNS = tuple(
    tuple(tuple(2 * flag for flag in flags) for flags in cosets) for cosets in COSET_IS_B
)


class TileModel:
    """Model of one tile, one call of step() per clk_core cycle.

    step() returns the outputs seen during the cycle (all are register outputs) and then applies the
    clock edge at the end of the cycle with the inputs given. rst_n is sampled at that edge, so a
    cycle with rst_n = 0 returns the outputs of the state before the reset.

    Each advance is computed per survivor directly. Its results equal those of the pipelined
    hardware because the model keeps the two acquisitions that the hardware makes from its reset
    state before symbol 0 reaches the add-compare-select: at advance 0 every branch metric and
    decided point is 0, and at advance 1 every survivor takes the metrics and decided points of a
    corrected sample of 0 on all pairs. Symbol n is estimated with the coefficients present during
    advance n - 1.

    STATUS bit 1 (clipped) takes two edges. clip_event registers a saturated LMS estimate at an
    LMS edge, and clipped takes it one edge later. A STATUS read clears clipped at the edge that
    ends its access cycle unless clip_event is set, so a saturation registered at the edge that
    begins or ends the access cycle is returned by the next read.
    """

    metric_modulus = METRIC_MODULUS

    def __init__(self, fext_taps=3, track_spread=False):
        if not 1 <= fext_taps <= 4:
            raise ValueError("fext_taps must be 1 to 4")
        self.taps = fext_taps
        self.track_spread = track_spread
        self.reset()

    # RESET

    def reset(self):
        self.i_valid = 0
        self.i_data = 0

        self.advances = 0
        self.metrics = [0] * STATES
        self.survivors = [[ZERO_POINT] * SURVIVOR_DEPTH for _ in range(STATES)]
        self.decisions = [0] * STATES
        self.sample_line = deque([ZERO_POINT] * FILL_ADVANCES)
        zero_coefficients = self._snapshot_of([0] * 4, self._zero_fext())
        self.coefficient_line = deque([zero_coefficients] * 3)

        self.isi = [0] * 4
        self.fext = self._zero_fext()
        self.adapt = CTRL_RESET & 1
        self.step_size = (CTRL_RESET >> 4) & 0xF

        self.o_point = ZERO_POINT
        self.o_valid = 0
        self.history = [ZERO_POINT] * (self.taps + 1)
        self.y = ZERO_POINT
        self.error_signs = [0] * 4
        self.symbol_signs = [[0] * 4 for _ in range(self.taps)]

        self.clip_event = 0
        self.clipped = 0

        self.dec_valid = 0
        self.request = (0, 0, 0, 0)
        self.rvalid = 0
        self.rdata = 0
        self.rstatus = 0

        self.true_metrics = [0] * STATES
        self.max_spread = 0
        self.modulo_mismatches = 0

    @staticmethod
    def _zero_fext():
        return [[[0] * 4 for _ in range(4)] for _ in range(4)]

    # DEBUG VIEWS

    @property
    def filled(self):
        return self.o_valid

    def survivor_words(self):
        """Survivor entries per state as 12-bit words, newest first."""
        return [[point_to_word(p) for p in path] for path in self.survivors]

    def coefficients(self):
        return list(self.isi), [[list(taps) for taps in row] for row in self.fext]

    def next_estimates(self):
        """Per state, the four estimates that the next advance's add-compare-select uses."""
        weights = self.coefficient_line[0]
        estimates = []
        for path in self.survivors:
            key = tuple(level for point in path[1:1 + self.taps] for level in point)
            row = []
            for pair in range(4):
                value = (sum(map(mul, weights[pair], key)) + ROUNDING) >> 4
                row.append(min(max(value, SAMPLE_MIN), SAMPLE_MAX))
            estimates.append(tuple(row))
        return estimates

    def outputs(self):
        symbol = point_to_word(self.o_point)
        return {
            "dec_valid": self.dec_valid,
            "dec_symbol": symbol,
            "dat_valid": self.dec_valid,
            "dat_byte": INVERSE_MAP_TABLE[symbol],
            "cfg_rvalid": self.rvalid,
            "cfg_rdata": self.rdata,
            "cfg_status": self.rstatus,
        }

    # CLOCK EDGE

    def step(self, inputs=None, **kwargs):
        values = dict(INPUT_DEFAULTS)
        if inputs:
            values.update(inputs)
        values.update(kwargs)
        seen = self.outputs()

        if not values["rst_n"]:
            self.reset()
            return seen

        valid, write, address, wdata = self.request
        if valid:
            status, rdata, target = self._access(write, address & 0xFF, wdata & 0xFFFF)
        else:
            status, rdata, target = 0, 0, None

        advance = self.i_valid
        clipping = bool(advance) and self.o_valid and self._lms_clipping()
        read_status = valid and not write and address == ADDR_STATUS
        self.clipped = int((self.clipped and not read_status) or self.clip_event)
        self.clip_event = int(clipping)

        if advance:
            self._advance(unpack_sample(self.i_data))
        self.dec_valid = int(bool(advance) and self.o_valid)

        # A write lands after the update of the same edge, so the write wins.
        if target is not None:
            self._write(target, wdata & 0xFFFF)

        if valid:
            self.rdata = rdata
            self.rstatus = status
        self.rvalid = valid

        self.request = (
            int(bool(values["cfg_valid"])), int(bool(values["cfg_write"])),
            values["cfg_addr"] & 0xFF, values["cfg_wdata"] & 0xFFFF,
        )
        self.i_valid = int(bool(values["smp_valid"]))
        if values["smp_valid"]:
            self.i_data = values["smp_data"] & 0xFFFFFFFF
        return seen

    # REGISTER PORT

    def _access(self, write, address, wdata):
        """Status, response data and write target of one access, from the registers before the edge."""
        if address == ADDR_CTRL:
            if not write:
                return STATUS_OK, self.adapt | (self.step_size << 4), None
            if wdata & 0xFF0E:
                return STATUS_RANGE_ERROR, 0, None
            return STATUS_OK, wdata, ("ctrl",)

        if address == ADDR_STATUS:
            if write:
                return STATUS_ADDRESS_ERROR, 0, None
            return STATUS_OK, self.o_valid | self.clipped << 1, None

        if ADDR_ISI <= address < ADDR_ISI + 4:
            target = ("isi", address - ADDR_ISI)
        elif ADDR_FEXT <= address < ADDR_FEXT + 64:
            victim = (address >> 4) & 3
            aggressor = (address >> 2) & 3
            tap = address & 3
            if aggressor == victim or tap >= self.taps:
                return STATUS_ADDRESS_ERROR, 0, None
            target = ("fext", victim, aggressor, tap)
        else:
            return STATUS_ADDRESS_ERROR, 0, None

        if not write:
            return STATUS_OK, self._coefficient(target) & 0xFFFF, None
        if (wdata >> 9) not in (0, 0x7F):
            return STATUS_RANGE_ERROR, 0, None
        return STATUS_OK, wdata, target

    def _coefficient(self, target):
        if target[0] == "isi":
            return self.isi[target[1]]
        _, victim, aggressor, tap = target
        return self.fext[victim][aggressor][tap]

    def _write(self, target, wdata):
        if target[0] == "ctrl":
            self.adapt = wdata & 1
            self.step_size = (wdata >> 4) & 0xF
        elif target[0] == "isi":
            self.isi[target[1]] = to_signed(wdata, 10)
        else:
            _, victim, aggressor, tap = target
            self.fext[victim][aggressor][tap] = to_signed(wdata, 10)

    # ADVANCE

    def _snapshot_of(self, isi, fext):
        """Weights per pair over a flattened history (lag 2 pairs 0..3, lag 3 pairs 0..3, ...)."""
        weights = []
        for pair in range(4):
            row = []
            for tap in range(self.taps):
                for aggressor in range(4):
                    if aggressor == pair:
                        row.append(isi[pair] if tap == 0 else 0)
                    else:
                        row.append(fext[pair][aggressor][tap])
            weights.append(tuple(row))
        return tuple(weights)

    def _advance(self, sample):
        k = self.advances

        # Every register below is computed from the values before the edge.
        oldest = self.survivors[0][SURVIVOR_DEPTH - 1]
        signs = self._lms_error() if self.o_valid else None
        updated = self._lms_update()
        self._advance_decoder(sample, k)

        if signs is not None:
            self.error_signs, self.symbol_signs = signs
        if updated is not None:
            self.isi, self.fext = updated
        self.history = [self.o_point] + self.history[:-1]
        self.o_point = oldest
        self.y = self.sample_line[0]
        self.o_valid = int(k >= FILL_ADVANCES)
        self.sample_line.append(sample)
        self.sample_line.popleft()
        self.advances = k + 1

    def _advance_decoder(self, sample, k):
        """Add-compare-select of symbol k - 2, with the coefficients of advance k - 3."""
        weights = self.coefficient_line.popleft()
        self.coefficient_line.append(self._snapshot_of(self.isi, self.fext))
        if k == 0:
            branch = [[(0, ZERO_POINT)] * 8 for _ in range(STATES)]
        elif k == 1:
            branch = [subset_decisions(ZERO_POINT)] * STATES
        else:
            branch = self._branch_metrics(self.sample_line[-2], weights)
        self._acs(branch)

    def _branch_metrics(self, sample, weights):
        taps = self.taps
        cache = {}
        branch = []
        for path in self.survivors:
            key = tuple(level for point in path[1:1 + taps] for level in point)
            result = cache.get(key)
            if result is None:
                rows = []
                for pair in range(4):
                    partial = sum(map(mul, weights[pair], key)) + ROUNDING
                    estimate = partial >> 4
                    if estimate > SAMPLE_MAX:
                        estimate = SAMPLE_MAX
                    elif estimate < SAMPLE_MIN:
                        estimate = SAMPLE_MIN
                    rows.append(DECISION_TABLE[sample[pair] - estimate - CORRECTED_MIN])
                result = []
                for columns0, columns1 in COSET_COLUMNS:
                    sum0 = (rows[0][columns0[0] + 1] + rows[1][columns0[1] + 1]
                            + rows[2][columns0[2] + 1] + rows[3][columns0[3] + 1])
                    sum1 = (rows[0][columns1[0] + 1] + rows[1][columns1[1] + 1]
                            + rows[2][columns1[2] + 1] + rows[3][columns1[3] + 1])
                    if sum1 < sum0:
                        columns, metric = columns1, sum1
                    else:
                        columns, metric = columns0, sum0
                    point = (rows[0][columns[0]], rows[1][columns[1]],
                             rows[2][columns[2]], rows[3][columns[3]])
                    result.append((metric, point))
                cache[key] = result
            branch.append(result)
        return branch

    def _acs(self, branch):
        modulus = self.metric_modulus
        half = modulus >> 1
        metrics = self.metrics
        survivors = self.survivors
        new_metrics = [0] * STATES
        new_survivors = [None] * STATES
        decisions = [0] * STATES
        for ns in range(STATES):
            best_j = 0
            best = None
            for j, (s, k) in enumerate(PREDECESSORS[ns]):
                total = (metrics[s] + branch[s][k][0]) % modulus
                if best is None or (total - best) % modulus >= half:
                    best_j, best = j, total
            s, k = PREDECESSORS[ns][best_j]
            new_metrics[ns] = best
            new_survivors[ns] = [branch[s][k][1]] + survivors[s][:SURVIVOR_DEPTH - 1]
            decisions[ns] = best_j
        if self.track_spread:
            self._track(branch, decisions)
        self.metrics = new_metrics
        self.survivors = new_survivors
        self.decisions = decisions

    def _track(self, branch, decisions):
        """Unbounded shadow metrics: the spread of compared sums and any decision the modulo changes."""
        new_true = [0] * STATES
        for ns in range(STATES):
            sums = [self.true_metrics[s] + branch[s][k][0] for s, k in PREDECESSORS[ns]]
            self.max_spread = max(self.max_spread, max(sums) - min(sums))
            best_j = sums.index(min(sums))
            if best_j != decisions[ns]:
                self.modulo_mismatches += 1
            s, k = PREDECESSORS[ns][decisions[ns]]
            new_true[ns] = self.true_metrics[s] + branch[s][k][0]
        self.true_metrics = new_true

    # LMS

    def _lms_error(self):
        taps = self.taps
        lags = self.history[1:1 + taps]
        error_signs = []
        for pair in range(4):
            estimate = pair_estimate(pair, lags, self.isi, self.fext, taps)
            error = self.y[pair] - estimate - LEVEL_STEP * self.o_point[pair]
            error_signs.append(sign(error))
        symbol_signs = [[sign(level) for level in point] for point in lags]
        return error_signs, symbol_signs

    def _lms_clipping(self):
        """The LMS estimate of any pair saturates in this advance, adapting or not."""
        lags = self.history[1:1 + self.taps]
        return any(estimate_saturates(pair_sum(pair, lags, self.isi, self.fext, self.taps)) for pair in range(4))

    def _lms_update(self):
        """Coefficients after this advance's update, or None when nothing changes."""
        if not self.adapt or not self.step_size or not any(self.error_signs):
            return None
        step = self.step_size
        isi = list(self.isi)
        fext = [[list(taps) for taps in row] for row in self.fext]
        for pair in range(4):
            direction = self.error_signs[pair]
            if not direction:
                continue
            delta = step * direction
            value = isi[pair] + delta * self.symbol_signs[0][pair]
            isi[pair] = min(max(value, COEFF_MIN), COEFF_MAX)
            row = fext[pair]
            for aggressor in range(4):
                if aggressor == pair:
                    continue
                taps = row[aggressor]
                for tap in range(self.taps):
                    value = taps[tap] + delta * self.symbol_signs[tap][aggressor]
                    taps[tap] = min(max(value, COEFF_MIN), COEFF_MAX)
        return isi, fext
