import pytest

from gvd_model.channel import Channel, pack_sample, random_bytes
from gvd_model.tile import ADDR_ISI, STATUS_ADDRESS_ERROR, STATUS_OK, STATUS_RANGE_ERROR, fext_address
from gvd_model.top import (
    ADDR_DESKEW, ADDR_FIFO_STATUS, FIFO_DEPTHS, OP_READ, OP_WRITE, STATUS_RESET_ERROR, TopModel, Word,
    classify_words, match_delivered, request_word,
)
from gvd_model.trellis import encode, point_to_word
from scenarios import coefficient_writes

CHANNEL = Channel.uniform(isi=0.1875, fext=0.0625, taps=3)
top_settled = 30                 # cycles after release beyond the model's reset window


def started(top=None, idle=3):
    top = top or TopModel()
    for _ in range(4):
        top.core_step(rst_core_n=0)
    for _ in range(idle):
        top.core_step()
    return top


def settle(top, cycles=40):
    for _ in range(cycles):
        top.core_step()
        if not top.queue and top.active is None:
            break


def configure(top, port, writes):
    for address, value in writes:
        top.request(request_word(OP_WRITE, port, address, value))
    settle(top, 40 * len(writes))


def skewed_words(points, deskew, longest=16):
    """Top input words for one port: pair k leads by longest - deskew[k] symbols, so after the
    feeder every pair is longest symbols late."""
    samples = CHANNEL.samples(points)
    words = []
    for i in range(len(points) + longest):
        values = []
        for k in range(4):
            n = i - (longest - deskew[k])
            values.append(samples[n][k] if 0 <= n < len(samples) else 0)
        words.append(pack_sample(values))
    return words


# LATENCY AND DESKEW

def test_latency_through_the_top_is_24_cycles():
    data = random_bytes(60, seed=1)
    points = encode(data)
    top = started()
    start = top.cycle
    seen = []
    for sample in Channel().samples(points):
        seen.append(top.core_step(smp_valid=1 << 5, smp_data=pack_sample(sample) << 160))
    first = next(i for i, s in enumerate(seen) if s["dec_valid"])
    assert first == 24
    assert seen[first]["dec_valid"] == 1 << 5
    assert (seen[first]["dec_symbol"] >> 60) & 0xFFF == point_to_word(points[0])
    assert [b for _, b in top.ports[5].bytes] == data[:len(top.ports[5].bytes)]
    assert top.ports[5].bytes[0][0] == start + 24
    assert top.ports[0].decisions == []


@pytest.mark.parametrize("deskew", [(0, 0, 0, 0), (16, 16, 16, 16), (0, 5, 16, 9)])
def test_deskew_realigns_the_pairs(deskew):
    data = random_bytes(400, seed=sum(deskew))
    port = 3
    top = started()
    configure(top, port, coefficient_writes(*CHANNEL.ideal_coefficients(3), 3))
    configure(top, port, [(ADDR_DESKEW + k, d) for k, d in enumerate(deskew)])
    assert all(r.status == STATUS_OK for r in top.responses)
    assert top.ports[port].feeder.deskew == list(deskew)
    start = top.cycle
    for word in skewed_words(encode(data), deskew):
        top.core_step(smp_valid=1 << port, smp_data=word << (32 * port))
    decoded = [b for _, b in top.ports[port].bytes]
    assert decoded[:16] == [0] * 16
    assert decoded[16:] == data[:len(decoded) - 16]
    # every pair is 16 symbols late at the tile, so data byte 0 shows 24 + 16 cycles after its
    # first pair (the one with the largest deskew) was at the pins
    first_pair_cycle = start + 16 - max(deskew)
    assert top.ports[port].bytes[16][0] == first_pair_cycle + 24 + max(deskew)


def test_deskew_change_applies_at_the_next_valid_sample():
    top = started()
    configure(top, 0, [(ADDR_DESKEW + 2, 3)])
    for i in range(10):
        top.core_step(smp_valid=1, smp_data=pack_sample((0, 0, i, 0)))
    line = top.ports[0].feeder
    # sample 9 still waits in the input register
    assert line.line[2][:4] == [8, 7, 6, 5]
    configure(top, 0, [(ADDR_DESKEW + 2, 1)])
    top.core_step(smp_valid=1, smp_data=pack_sample((0, 0, 10, 0)))
    top.core_step()
    assert line.skew_data[2] == 9


# CONFIGURATION

def test_address_map_and_errors():
    top = started()
    requests = [
        (request_word(OP_WRITE, 2, ADDR_DESKEW + 1, 16), STATUS_OK, 16),
        (request_word(OP_WRITE, 2, ADDR_DESKEW + 1, 17), STATUS_RANGE_ERROR, 0),
        (request_word(OP_READ, 2, ADDR_DESKEW + 1), STATUS_OK, 16),
        (request_word(OP_READ, 2, 0x104), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_READ, 2, 0x109), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_READ, 2, 0x7FF), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_WRITE, 2, ADDR_FIFO_STATUS, 2), STATUS_RANGE_ERROR, 0),
        (request_word(OP_WRITE, 2, ADDR_FIFO_STATUS, 1), STATUS_OK, 0),
        (request_word(OP_READ, 2, ADDR_FIFO_STATUS), STATUS_OK, 0),
        (request_word(2, 2, ADDR_DESKEW), STATUS_ADDRESS_ERROR, 0),
        (request_word(3, 7, 0x000, 5), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_WRITE, 6, ADDR_ISI + 1, 0xFFC0), STATUS_OK, 0xFFC0),
        (request_word(OP_READ, 6, ADDR_ISI + 1), STATUS_OK, 0xFFC0),
        (request_word(OP_WRITE, 6, 0x01, 0), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_WRITE, 6, fext_address(1, 1, 0), 0), STATUS_ADDRESS_ERROR, 0),
        (request_word(OP_WRITE, 6, ADDR_ISI, 0x0400), STATUS_RANGE_ERROR, 0),
        (request_word(OP_READ, 6, 0x00), STATUS_OK, 0x0010),
    ]
    for word, _, _ in requests:
        top.request(word)
    settle(top, 2000)
    assert len(top.responses) == len(requests)
    for response, (word, status, data) in zip(top.responses, requests):
        assert response.status == status
        assert response.data == data
        assert response.port == (word >> 27) & 7
        assert response.address == (word >> 16) & 0x7FF
        assert response.matches(response.word)
    assert top.ports[6].tile.isi[1] == -64
    assert top.ports[2].feeder.deskew[1] == 16


def test_response_check_rejects_wrong_words():
    top = started(idle=top_settled)
    top.request(request_word(OP_READ, 1, ADDR_DESKEW))
    settle(top)
    expected = top.responses[0]
    assert expected.matches(expected.word)
    assert not expected.matches(expected.word ^ 1)
    assert not expected.matches(expected.word ^ (1 << 27))
    assert not expected.matches(expected.word ^ (1 << 30))


def test_requests_during_core_reset_get_reset_errors():
    top = started()
    top.request(request_word(OP_WRITE, 0, ADDR_DESKEW, 4))
    top.request(request_word(OP_READ, 0, 0x300))
    for _ in range(60):
        top.core_step(rst_core_n=0)
    assert [r.status for r in top.responses] == [STATUS_RESET_ERROR, STATUS_RESET_ERROR]
    assert top.responses[1].statuses == {STATUS_RESET_ERROR, STATUS_ADDRESS_ERROR}
    assert top.ports[0].feeder.deskew[0] == 0


def test_core_reset_takes_three_edges_each_way():
    top = TopModel()
    for _ in range(2):
        top.core_step(rst_core_n=0)
    # E1 ends cycle 2, so the sample of E4 (cycle 5, index 3) is the first taken. It reaches the
    # tile's input register at the edge of cycle 8 and advances in cycle 9.
    for index in range(10):
        top.core_step(smp_valid=1, smp_data=pack_sample((index, 0, 0, 0)))
    assert top.ports[0].tile.advances == 3
    assert top.ports[0].tile.sample_line[-3][0] == 3

    # the pin is sampled low at the edge of cycle 12 and the flops reset at the edge of cycle 15
    for index in range(10, 13):
        top.core_step(smp_valid=1, smp_data=pack_sample((index, 0, 0, 0)), rst_core_n=0)
    assert top.ports[0].tile.advances == 6
    top.core_step(smp_valid=1, smp_data=pack_sample((13, 0, 0, 0)))
    assert top.ports[0].tile.advances == 0


# FIFO

def test_words_take_bytes_in_lane_order_and_restart_after_resets():
    data = random_bytes(200, seed=9)
    samples = Channel().samples(encode(data))
    top = started()
    for sample in samples[:100]:
        top.core_step(smp_valid=1, smp_data=pack_sample(sample))
    written = top.ports[0].words()
    assert written[0].value == int.from_bytes(bytes(data[:8]), "little")
    assert [w.data for w in written] == [data[8 * i:8 * i + 8] for i in range(len(written))]

    top.fabric_reset(True)
    top.core_step(smp_valid=1, smp_data=pack_sample(samples[100]))
    top.fabric_reset(False)
    for sample in samples[101:]:
        top.core_step(smp_valid=1, smp_data=pack_sample(sample))
    segment = top.ports[0].segments[-1]
    first = segment[0].data[0]
    offset = data.index(first, 100 - 24)
    assert segment[0].data == data[offset:offset + 8]
    assert len(top.ports[0].segments) == 2


def test_delivered_words_must_be_whole_and_in_order():
    segments = [[Word(v, 8 * i, 8 * i + 7) for i, v in enumerate([10, 11, 12, 13])], [Word(20, 50, 57)]]
    assert match_delivered(segments, [10, 12, 13, 20]) == [(0, 0), (0, 2), (0, 3), (1, 0)]
    assert match_delivered(segments, [20]) == [(1, 0)]
    with pytest.raises(ValueError):
        match_delivered(segments, [12, 11])
    with pytest.raises(ValueError):
        match_delivered(segments, [10, 99])


@pytest.mark.parametrize("depth", FIFO_DEPTHS)
def test_ready_low_from_empty_keeps_one_word_more_than_the_depth(depth):
    words = [Word(i, 8 * i, 8 * i + 7) for i in range(depth + 16)]
    verdicts = classify_words(words, take_ns=[], capacity=depth)
    assert verdicts[:depth + 1] == ["kept"] * (depth + 1)
    assert verdicts[depth + 1:] == ["dropped"] * 15


@pytest.mark.parametrize("depth", FIFO_DEPTHS)
def test_ready_high_keeps_every_word(depth):
    words = [Word(i, 8 * i, 8 * i + 7) for i in range(400)]
    takes = [(8 * i + 7) * 0.800 + 15.0 for i in range(400)]
    assert set(classify_words(words, takes, capacity=depth)) == {"kept"}


@pytest.mark.parametrize("depth", FIFO_DEPTHS)
def test_words_near_the_release_of_ready_are_either(depth):
    words = [Word(i, 8 * i, 8 * i + 7) for i in range(depth + 56)]
    release = (depth + 6) * 8 * 0.800
    takes = [release + 5.0 * i for i in range(60)]
    verdicts = classify_words(words, takes, capacity=depth)
    assert verdicts[:depth + 1] == ["kept"] * (depth + 1)
    assert "either" in verdicts
    assert verdicts[-1] == "kept"


def test_build_depth_is_the_default():
    assert TopModel().fifo_depth == 128
    assert classify_words([Word(i, 8 * i, 8 * i + 7) for i in range(140)], take_ns=[]).count("kept") == 129
    with pytest.raises(ValueError):
        TopModel(fifo_depth=96)


# FIFO_STATUS data is known only while no word can have been dropped: the FIFO and the output
# register keep depth + 1 words with dat_ready low, and the next word's byte 0 may find it full.
@pytest.mark.parametrize("depth", FIFO_DEPTHS)
def test_overflow_flag_is_unknown_once_a_drop_is_possible(depth):
    data = random_bytes(8 * (depth + 4), seed=depth)
    samples = Channel().samples(encode(data))
    top = started(TopModel(fifo_depth=depth))
    port = top.ports[0]
    answers = {}
    for sample in samples:
        top.core_step(smp_valid=1, smp_data=pack_sample(sample))
        if port.lane == 0 and port.words_since_empty in (depth, depth + 1) and port.words_since_empty not in answers:
            top.request(request_word(OP_READ, 0, ADDR_FIFO_STATUS))
            settle(top)
            answers[port.words_since_empty] = top.responses[-1]
    assert answers[depth].data_known
    assert not answers[depth + 1].data_known
    top.always_ready[0] = True
    top.request(request_word(OP_READ, 0, ADDR_FIFO_STATUS))
    settle(top)
    assert top.responses[-1].data_known


def test_requests_near_a_core_reset_edge_allow_a_reset_error():
    top = started(idle=top_settled)
    top.request(request_word(OP_WRITE, 1, ADDR_DESKEW, 2))
    settle(top)
    for _ in range(3):
        top.core_step()
    for _ in range(12):
        top.core_step(rst_core_n=0)
    for _ in range(4):
        top.core_step()
    top.request(request_word(OP_READ, 1, ADDR_DESKEW))
    settle(top)
    before, after = top.responses
    assert before.status == STATUS_OK and STATUS_RESET_ERROR in before.statuses
    assert after.status == STATUS_OK and after.statuses == {STATUS_OK, STATUS_RESET_ERROR}
    assert not after.data_known
    assert after.matches(after.word & ~0xFFFF | (3 << 30))
