"""Checks of the reference model against examples worked by hand from the interface page."""

import pytest

import hes_model as m

BLOCKS = (0x20010DB8, 0x20010DB9, 0x20010DBA)
USIDS = [0xA000 + i for i in range(16)]


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def make_template(flags=0x5A, tag=0xBEEF):
    return m.Template(blocks=BLOCKS, flags=flags, tag=tag).word()


def change_bits(*usid_numbers):
    return sum(1 << (i - 1) for i in usid_numbers)


def run(length, change_map=0, descriptor=None, header=None, mask=0, template=None):
    if descriptor is None:
        descriptor = m.Descriptor(
            policy=5, next_header=6, payload_length=1000, flow_label=0x12345, hop_limit=64
        )
    if header is None:
        header = m.Header(valid=1, list_address=9, length=length, change_map=change_map, template=3)
    word = m.encode_header(header.data(), mask)
    if template is None:
        template = make_template()
    return m.rewrite(descriptor, word, m.list_word(USIDS), template, sequence=0x15)


# ECC

def test_columns_skip_powers_of_two():
    assert len(m.COLUMNS) == 57
    assert m.COLUMNS[:6] == [3, 5, 6, 7, 9, 10]
    assert m.COLUMNS[-1] == 63


def test_check_bits_by_hand():
    # d0 has column 3: c0 and c1, and c6 makes four ones even
    assert m.encode_header(1) == 0x8600000000000001
    # d1 has column 5: c0 and c2
    assert m.encode_header(2) == 0x8A00000000000002
    # d3 has column 7: c0, c1 and c2, so c6 is 0
    assert m.encode_header(8) == 0x0E00000000000008
    assert m.encode_header(0) == 0


def test_every_single_data_error_is_corrected():
    data = m.Header(valid=1, list_address=0x1A6, length=8, change_map=0x0404, template=0x77).data()
    word = m.encode_header(data)
    assert m.decode_header(word) == (m.ECC_CLEAN, data)
    for k in range(64):
        assert m.decode_header(word ^ (1 << k)) == (m.ECC_CORRECTED, data)


def test_check_bit_mask_single_and_double():
    data = m.Header(valid=1, list_address=0x059, length=3).data()
    for j in range(7):
        assert m.decode_header(m.encode_header(data, 1 << j)) == (m.ECC_CORRECTED, data)
    for j in range(7):
        for i in range(j):
            outcome, _ = m.decode_header(m.encode_header(data, (1 << j) | (1 << i)))
            assert outcome == m.ECC_UNCORRECTABLE


def test_two_list_address_bits_flipped_is_uncorrectable():
    data = m.Header(valid=1, list_address=0x1B6, length=4).data()
    word = m.encode_header(data) ^ (0x24 << 1)
    assert m.decode_header(word)[0] == m.ECC_UNCORRECTABLE


# packing

def test_packing_example_of_the_interface_page():
    result = run(8, change_bits(3))
    carrier0 = 0x20010DB8 << 96 | 0xA000 << 80 | 0xA001 << 64 | 0xA002 << 48
    carrier1 = (
        0x20010DB9 << 96 | 0xA003 << 80 | 0xA004 << 64 | 0xA005 << 48 | 0xA006 << 32 | 0xA007 << 16
    )
    assert result.status == m.STATUS_OK
    assert result.carriers == [carrier0, carrier1]
    assert bits(result.beat0, 255, 128) == carrier0
    assert bits(result.beat0, 11, 10) == 2
    assert bits(result.beat0, 19, 12) == 43
    srh = bits(result.beat0, 127, 64)
    assert bits(srh, 63, 56) == 6
    assert bits(srh, 55, 48) == 2
    assert bits(srh, 47, 40) == 4
    assert bits(srh, 39, 32) == 1
    assert bits(srh, 31, 24) == 0
    assert bits(srh, 23, 16) == 0x5A
    assert bits(srh, 15, 0) == 0xBEEF
    assert result.beat1 == carrier1 << 128


def test_six_usid_fill_keeps_the_block():
    result = run(7)
    assert len(result.carriers) == 2
    assert bits(result.carriers[0], 127, 96) == BLOCKS[0]
    assert bits(result.carriers[0], 15, 0) == 0xA005
    assert result.carriers[1] == BLOCKS[0] << 96 | 0xA006 << 80


def test_fill_then_block_change():
    # u6 opens carrier 1 by fill (block 0), u9 opens carrier 2 by a change (block 1)
    result = run(13, change_bits(9))
    blocks = [bits(c, 127, 96) for c in result.carriers]
    assert blocks == [BLOCKS[0], BLOCKS[0], BLOCKS[1]]
    assert bits(result.carriers[2], 95, 80) == 0xA009
    assert bits(result.carriers[2], 47, 32) == 0xA00C
    assert bits(result.carriers[2], 31, 0) == 0


def test_change_on_a_full_carrier_opens_one_carrier():
    result = run(8, change_bits(6))
    assert [bits(c, 127, 96) for c in result.carriers] == [BLOCKS[0], BLOCKS[1]]


def test_list_depth_usids_in_three_carriers():
    result = run(m.LIST_DEPTH, change_bits(6, 12))
    assert result.status == m.STATUS_OK
    assert [bits(c, 127, 96) for c in result.carriers] == list(BLOCKS)
    assert bits(result.carriers[2], 95, 80) == 0xA00C
    assert bits(result.carriers[2], 47, 32) == 0xA00F
    assert run(m.LIST_DEPTH).status == m.STATUS_OK


def test_fourth_carrier_overflows():
    result = run(16, change_bits(3))
    assert result.status == m.STATUS_OVERFLOW
    assert result.beat0 == m.STATUS_OVERFLOW << 7 | 0x15
    assert result.beat1 == 0


def test_third_block_change_overflows():
    assert run(4, change_bits(1, 2)).status == m.STATUS_OK
    assert run(4, change_bits(1, 2, 3)).status == m.STATUS_OVERFLOW


def test_change_bits_past_the_length_are_ignored():
    assert len(run(3, change_bits(3, 4, 5, 9)).carriers) == 1


# beats by carrier count (reduced SRH)

def test_one_carrier_has_no_srh():
    result = run(2)
    assert bits(result.beat0, 127, 64) == 0
    assert bits(result.beat0, 19, 12) == 6
    assert bits(result.beat0, 35, 20) == 1000
    assert bits(result.beat0, 55, 36) == 0x12345
    assert bits(result.beat0, 63, 56) == 64
    assert bits(result.beat0, 11, 10) == 1
    assert bits(result.beat0, 6, 0) == 0x15
    assert result.beat1 == 0


def test_two_carriers_length_and_order():
    result = run(7)
    assert bits(result.beat0, 35, 20) == 1000 + 8 + 16
    assert result.beat1 == result.carriers[1] << 128


def test_three_carriers_reverse_order():
    result = run(9, change_bits(3, 6))
    srh = bits(result.beat0, 127, 64)
    assert bits(srh, 55, 48) == 4
    assert bits(srh, 39, 32) == 2
    assert bits(srh, 31, 24) == 1
    assert bits(result.beat0, 35, 20) == 1000 + 8 + 32
    assert bits(result.beat1, 255, 128) == result.carriers[2]
    assert bits(result.beat1, 127, 0) == result.carriers[1]


def test_payload_length_wraps():
    descriptor = m.Descriptor(policy=1, next_header=17, payload_length=0xFFF0)
    result = run(7, descriptor=descriptor)
    assert bits(result.beat0, 35, 20) == (0xFFF0 + 24) & 0xFFFF


# status codes and their order

def test_each_status_code():
    assert run(1).status == m.STATUS_OK
    assert run(3, header=m.Header(valid=0, length=3)).status == m.STATUS_INVALID
    assert run(3, mask=0b11).status == m.STATUS_UNCORRECTABLE
    assert run(0).status == m.STATUS_BAD_LENGTH
    assert run(17).status == m.STATUS_BAD_LENGTH
    assert run(31).status == m.STATUS_BAD_LENGTH
    assert run(16, change_bits(3)).status == m.STATUS_OVERFLOW


def test_status_order():
    assert run(0, header=m.Header(valid=0, length=0), mask=0b101).status == m.STATUS_UNCORRECTABLE
    assert run(0, header=m.Header(valid=0, length=0)).status == m.STATUS_INVALID
    assert run(20, change_bits(1, 2, 3)).status == m.STATUS_BAD_LENGTH


def test_error_rewrite_keeps_only_status_and_sequence():
    result = run(3, header=m.Header(valid=0, length=3))
    assert result.beat0 == m.STATUS_INVALID << 7 | 0x15
    assert result.beat1 == 0


def test_corrected_header_gives_ok():
    clean = run(5, change_bits(2))
    corrected = run(5, change_bits(2), mask=1 << 6)
    assert corrected.status == m.STATUS_OK
    assert corrected.ecc == m.ECC_CORRECTED
    assert (corrected.beat0, corrected.beat1) == (clean.beat0, clean.beat1)


# commands

def test_header_read_and_refusals():
    tables = m.Tables()
    data = m.Header(valid=1, list_address=0x25, length=4, template=7).data()
    write = m.command_word(m.OP_WRITE, m.TABLE_HEADER, index=37, mask=0b0010010)
    assert tables.command(write, m.words32(data, 2))[0] == m.RESULT_DONE
    read = m.command_word(m.OP_READ, m.TABLE_HEADER, index=37)
    result, rdata = tables.command(read, [])
    assert result == m.RESULT_UNCORRECTABLE
    assert rdata[0] == data & 0xFFFFFFFF
    assert rdata[1] == (data >> 32) | (m.check_bits(data) ^ 0b0010010) << 25
    assert tables.command(m.command_word(0), [])[0] == m.RESULT_REFUSED
    assert tables.command(m.command_word(m.OP_READ, 3), [])[0] == m.RESULT_REFUSED
    template_read = m.command_word(m.OP_READ, m.TABLE_TEMPLATE, index=256)
    assert tables.command(template_read, [])[0] == m.RESULT_REFUSED


def test_counters():
    counters = m.Counters()
    counters.count(2, run(3, mask=0b11))
    counters.count(2, run(3, mask=0b1))
    counters.count(1, run(0))
    assert (counters.uncorrectable, counters.corrected, counters.invalid) == (1, 1, 0)
    assert counters.rewrites == [0, 1, 2, 0]
    assert counters.bad_length == [0, 1, 0, 0]


@pytest.mark.parametrize("length", [1, 6, 7, 12, 13, 16])
def test_no_change_carrier_count(length):
    assert len(run(length).carriers) == (length + 5) // 6


def test_grant_order():
    weights = (1, 3, 5, 7)
    # age 0: the higher weight, then the lower lane
    assert m.grant_order([(0, 0, 0), (1, 0, 3)], weights, 2) == [(1, 0, 3), (0, 0, 0)]
    assert m.grant_order([(2, 0, 2), (1, 0, 2)], weights, 2) == [(1, 0, 2), (2, 0, 2)]
    # with shift 0 a head that lost once outranks a fresh request of its weight
    order = m.grant_order([(0, 0, 1), (3, 0, 1), (1, 1, 1)], weights, 0)
    assert [r[0] for r in order] == [0, 3, 1]
    # a granted lane sits out the next cycle, and its next head starts at age 0
    order = m.grant_order([(0, 0, 3), (0, 0, 3), (1, 0, 0)], weights, 3)
    assert [r[0] for r in order] == [0, 1, 0]


def test_stage_grants_mask_every_target():
    weights = (1, 3, 5, 7)
    # lane 1 wins bank 0 and lane 2 bank 1 at cycle 0; lane 1's next head sits
    # out cycle 1 at both banks, so lane 0 takes bank 1 then
    requests = [(1, 0, 3, 0), (2, 0, 0, 1), (1, 0, 3, 1), (0, 1, 0, 1)]
    assert m.stage_grants(requests, weights, 2) == [0, 0, 2, 1]


def test_lookup_order():
    weights = (1, 3, 5, 7)
    # Lane 2 loses header bank 1 to lane 0 and meets lane 3 at list pair 2, which
    # was granted bank 0 a cycle later. Class 1 loses there and class 3 wins.
    slow = [(0, 0, 3, 1, 2), (2, 0, 1, 1, 2), (3, 1, 2, 0, 2)]
    assert [r[0] for r in m.lookup_order(slow, weights, 2)] == [0, 3, 2]
    fast = [(0, 0, 3, 1, 2), (2, 0, 3, 1, 2), (3, 1, 2, 0, 2)]
    assert [r[0] for r in m.lookup_order(fast, weights, 2)] == [0, 2, 3]
