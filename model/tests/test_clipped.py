import random

import pytest

from gvd_model.arithmetic import SAMPLE_MAX, SAMPLE_MIN, estimate_saturates, pair_sum
from gvd_model.channel import pack_sample
from gvd_model.tile import ADDR_CTRL, ADDR_ISI, ADDR_STATUS, STATUS_ADDRESS_ERROR, TileModel, fext_address
from scenarios import run_writes

# Pairs 0 and 1 at level +2 give pair 0 a lag-2 sum of 2 x 511 + 2 x 511 + 8 = 2,052. The echo is
# that estimate, saturated, so the decisions follow the spike exactly.
SPIKE = (64, 64, 0, 0)
ECHO = (127, 0, 0, 0)
SPIKE_AT = 40
EVENT_CYCLE = SPIKE_AT + 22          # the LMS edge that ends this cycle registers the saturation


def clipping_tile(adapt=0):
    tile = TileModel(1)
    run_writes(tile, [(ADDR_CTRL, 0x10 | adapt), (ADDR_ISI, 511), (fext_address(0, 1, 0), 511)])
    return tile


def spike_samples(count, spikes=(SPIKE_AT,)):
    samples = [(0, 0, 0, 0)] * count
    for position in spikes:
        samples[position] = SPIKE
        samples[position + 2] = ECHO
    return samples


def run(tile, samples, extra=None, tail=0):
    """One sample a cycle and then idle cycles; extra maps a cycle to more inputs. Returns per
    cycle the outputs seen and (clip_event, clipped) after the edge."""
    trace = []
    for cycle in range(len(samples) + tail):
        inputs = {"smp_valid": 1, "smp_data": pack_sample(samples[cycle])} if cycle < len(samples) else {}
        inputs.update((extra or {}).get(cycle, {}))
        seen = tile.step(inputs)
        trace.append((seen, (tile.clip_event, tile.clipped)))
    return trace


def status_read():
    return {"cfg_valid": 1, "cfg_write": 0, "cfg_addr": ADDR_STATUS}


def responses(trace):
    return [seen["cfg_rdata"] for seen, _ in trace if seen["cfg_rvalid"]]


# SATURATION

def test_sum_saturates_outside_the_rounding_range():
    assert not estimate_saturates(16 * SAMPLE_MAX + 15)
    assert estimate_saturates(16 * SAMPLE_MAX + 16)
    assert not estimate_saturates(16 * SAMPLE_MIN)
    assert estimate_saturates(16 * SAMPLE_MIN - 1)
    for partial in range(-2100, 2100):
        assert estimate_saturates(partial) == (not SAMPLE_MIN <= partial >> 4 <= SAMPLE_MAX)


def test_pair_sum_holds_the_rounding_constant():
    isi = [511, 0, 0, 0]
    fext = [[[0] * 4 for _ in range(4)] for _ in range(4)]
    fext[0][1][0] = 508
    fext[0][2][0] = 1
    assert pair_sum(0, [(2, 2, 1, 0)], isi, fext, 1) == 2047
    assert pair_sum(0, [(2, 2, 2, 0)], isi, fext, 1) == 2048


@pytest.mark.parametrize("o_valid, advance, clipping", [(1, 1, 1), (0, 1, 0), (1, 0, 0)])
def test_only_an_lms_edge_registers_a_saturation(o_valid, advance, clipping):
    tile = TileModel(1)
    tile.isi = [511, 0, 0, 0]
    tile.fext[0][1][0] = 508
    tile.fext[0][2][0] = 1
    tile.history = [(0, 0, 0, 0), (2, 2, 2, 0)]
    tile.o_valid = o_valid
    tile.i_valid = advance
    tile.step()
    assert tile.clip_event == clipping


def test_sum_of_2047_does_not_register():
    tile = TileModel(1)
    tile.isi = [511, 0, 0, 0]
    tile.fext[0][1][0] = 508
    tile.fext[0][2][0] = 1
    tile.history = [(0, 0, 0, 0), (2, 2, 1, 0)]
    tile.o_valid = 1
    tile.i_valid = 1
    tile.step()
    assert tile.clip_event == 0


@pytest.mark.parametrize("adapt", [0, 1])
def test_spike_registers_one_saturation(adapt):
    trace = run(clipping_tile(adapt), spike_samples(120))
    events = [cycle for cycle, (_, (event, _)) in enumerate(trace) if event]
    assert events == [EVENT_CYCLE]
    assert [cycle for cycle, (_, (_, flag)) in enumerate(trace) if flag][0] == EVENT_CYCLE + 1


def test_negative_sums_saturate_too():
    tile = TileModel(1)
    run_writes(tile, [(ADDR_ISI + 3, -512), (fext_address(3, 0, 0), -512), (fext_address(3, 1, 0), -512)])
    samples = [(0, 0, 0, 0)] * 80
    samples[SPIKE_AT] = (64, 64, 0, 64)
    samples[SPIKE_AT + 2] = (0, 0, 0, -128)
    trace = run(tile, samples)
    assert [cycle for cycle, (_, (event, _)) in enumerate(trace) if event] == [EVENT_CYCLE]


# READS

@pytest.mark.parametrize("access, first, second", [
    (EVENT_CYCLE, 0x1, 0x3),             # the event lands at the edge that ends the access cycle
    (EVENT_CYCLE + 1, 0x1, 0x3),         # at the edge that begins it: the flag is not yet set
    (EVENT_CYCLE + 2, 0x3, 0x1),         # the first access cycle that holds the flag
])
def test_each_saturation_reaches_exactly_one_read(access, first, second):
    extra = {access - 1: status_read(), access + 3: status_read()}
    trace = run(clipping_tile(), spike_samples(120), extra)
    assert responses(trace) == [first, second]


def test_flag_holds_across_later_traffic_until_a_read():
    extra = {400: status_read(), 403: status_read(), 500: status_read()}
    trace = run(clipping_tile(), spike_samples(600), extra)
    assert sum(event for _, (event, _) in trace) == 1
    assert responses(trace) == [0x3, 0x1, 0x1]


def test_a_write_to_status_leaves_the_flag():
    extra = {300: {"cfg_valid": 1, "cfg_write": 1, "cfg_addr": ADDR_STATUS, "cfg_wdata": 0x0002},
             303: status_read()}
    trace = run(clipping_tile(), spike_samples(400), extra)
    answered = [(seen["cfg_rdata"], seen["cfg_status"]) for seen, _ in trace if seen["cfg_rvalid"]]
    assert answered == [(0, STATUS_ADDRESS_ERROR), (0x3, 0)]


def test_back_to_back_reads_report_the_event_once():
    extra = {cycle: status_read() for cycle in range(EVENT_CYCLE - 6, EVENT_CYCLE + 6)}
    trace = run(clipping_tile(), spike_samples(120), extra)
    assert [value >> 1 for value in responses(trace)].count(1) == 1


# RESET

@pytest.mark.parametrize("reset_cycle", [EVENT_CYCLE + 1, EVENT_CYCLE + 2, EVENT_CYCLE + 60])
def test_reset_clears_the_flag_and_the_pending_event(reset_cycle):
    tile = clipping_tile()
    samples = spike_samples(120)
    trace = run(tile, samples[:reset_cycle])
    assert any(event or flag for _, (event, flag) in trace)
    tile.step(rst_n=0, smp_valid=1, smp_data=pack_sample(SPIKE))
    assert (tile.clip_event, tile.clipped) == (0, 0)
    trace = run(tile, [(0, 0, 0, 0)] * 60, {0: status_read(), 50: status_read()})
    assert responses(trace) == [0x0, 0x1]


# RELEASE 1.1 OUTPUTS

class UnclippedTile(TileModel):
    def _lms_clipping(self):
        return False


def large_coefficient_traffic(seed, cycles):
    """Coefficients of +-256 and +-511, random samples with gaps, STATUS and other reads, resets."""
    chooser = random.Random(seed)
    records = [{"cfg_valid": 1, "cfg_write": 1, "cfg_addr": address,
                "cfg_wdata": chooser.choice((511, -511, 256, -256)) & 0xFFFF}
               for address in [ADDR_ISI + p for p in range(4)]
               + [fext_address(p, q, 0) for p in range(4) for q in range(4) if q != p]]
    records.append({"cfg_valid": 1, "cfg_write": 1, "cfg_addr": ADDR_CTRL, "cfg_wdata": 0x11})
    for cycle in range(cycles):
        record = {"rst_n": int(cycle % 1000 != 999)}
        if chooser.random() < 0.8:
            record.update(smp_valid=1, smp_data=chooser.getrandbits(32))
        if chooser.random() < 0.2:
            record.update(cfg_valid=1, cfg_addr=chooser.choice((ADDR_STATUS, ADDR_STATUS, ADDR_CTRL, ADDR_ISI)))
        records.append(record)
    return records


@pytest.mark.parametrize("seed", [31, 32])
def test_bit_one_of_status_reads_is_the_only_change(seed):
    tile = TileModel(1)
    plain = UnclippedTile(1)
    status_response = False
    differences = 0
    requests = [None, None]
    for record in large_coefficient_traffic(seed, 3000):
        seen = tile.step(record)
        expected = plain.step(record)
        request = requests.pop(0)
        if seen["cfg_rvalid"]:
            status_response = request == ADDR_STATUS
        if status_response:
            differences += seen["cfg_rvalid"] and seen["cfg_rdata"] != expected["cfg_rdata"]
            seen = dict(seen, cfg_rdata=seen["cfg_rdata"] & ~0x2)
        assert seen == expected
        if not record.get("rst_n", 1):
            requests = [None, None]
            status_response = False
        else:
            requests.append(record.get("cfg_addr") if record.get("cfg_valid") and not record.get("cfg_write") else None)
    assert differences > 10
