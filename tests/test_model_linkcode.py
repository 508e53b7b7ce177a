import pytest

from model import linkcode as lc

# code groups abcdei fghj from the IEEE 802.3 clause 36 tables
KNOWN = [
    (0x00, False, "1001110100", "0110001011"),
    (0xB5, False, "1010101010", "1010101010"),
    (0xE3, False, "1100011110", "1100010001"),
    (0xF1, False, "1000110111", "1000110001"),
    (0xEB, False, "1101001110", "1101001000"),
    (0x67, False, "1110001100", "0001110011"),
    (0x50, False, "0110110101", "1001000101"),
    (0xBC, True, "0011111010", "1100000101"),
    (0x3C, True, "0011111001", "1100000110"),
    (0xFB, True, "1101101000", "0010010111"),
    (0xFD, True, "1011101000", "0100010111"),
    (0xFE, True, "0111101000", "1000010111"),
]


@pytest.mark.parametrize("byte,k,minus,plus", KNOWN)
def test_known_code_groups(byte, k, minus, plus):
    assert lc.encode(byte, lc.RD_MINUS, k)[0] == int(minus, 2)
    assert lc.encode(byte, lc.RD_PLUS, k)[0] == int(plus, 2)


def test_every_byte_round_trips_with_running_disparity():
    for rd in (lc.RD_MINUS, lc.RD_PLUS):
        for byte in range(256):
            code, after = lc.encode(byte, rd)
            assert abs(lc.disparity(code, 10)) <= 2
            assert lc.decode(code, rd) == (byte, False, None, after)
        for byte in lc.K_CODES:
            code, after = lc.encode(byte, rd, k=True)
            assert lc.decode(code, rd) == (byte, True, None, after)


def test_no_comma_inside_data():
    encoder = lc.Encoder()
    bits = "".join(f"{encoder.data(b):010b}" for b in list(range(256)) * 3)
    assert "0011111" not in bits and "1100000" not in bits


def test_decode_flags_errors():
    assert lc.decode(0b1111000101, lc.RD_MINUS)[2] == "code"
    plus_form = lc.encode(0x00, lc.RD_PLUS)[0]
    assert lc.decode(plus_form, lc.RD_MINUS)[2] == "disparity"
    with pytest.raises(ValueError):
        lc.encode(0x00, lc.RD_MINUS, k=True)


def test_crc_check_value():
    assert lc.crc16(b"123456789") == 0x29B1
    assert lc.crc16(b"") == 0xFFFF


def test_link_frame_layout():
    words = [lc.hit_word(3, 0x1A5, 0x4001), lc.hit_word(3, 7, 0xFFFF)]
    chars = lc.frame_characters(0x1234, words)
    assert len(chars) == lc.frame_length(2) == 16
    assert chars[0] == (lc.K27_7, True)
    assert [b for b, _ in chars[1:5]] == [0x7A, 0x50, 0x40, 0x01]
    assert chars[9] == (lc.K29_7, True)
    assert [b for b, _ in chars[10:14]] == [0x12, 0x34, 0x00, 0x02]
    payload = [b for b, _ in chars[1:9]] + [b for b, _ in chars[10:14]]
    crc = lc.crc16(payload)
    assert [b for b, _ in chars[14:16]] == [crc >> 8, crc & 0xFF]
    assert not any(k for _, k in chars[1:9] + chars[10:16])
    assert lc.frame_length(128) + 1 == 521


def test_output_words_and_lanes():
    header = lc.header_word(0xBEEF, 2, late=0, truncation=1, overflow=0, resync=1, missing=0x81, lost=70000)
    assert header >> 48 == 0xBEEF and header >> 44 & 0xF == 2
    assert header >> 42 & 1 == 1 and header >> 40 & 1 == 1 and header >> 43 & 1 == 0
    assert header >> 32 & 0xFF == 0x81 and header >> 16 & 0xFFFF == 0xFFFF and header & 0xFFFF == 0
    ring = lc.ring_word(1023, 5, 200, 17, 6)
    assert ring >> 54 == 1023 and ring >> 44 & 0x3FF == 5 and ring >> 34 & 0x3FF == 200
    assert ring >> 26 & 0xFF == 17 and ring >> 23 & 7 == 6 and ring & 0x7FFFFF == 0
    assert lc.ring_word(1023, 5, 200, 17, 6, 0xBEEF) == ring | 0xBEEF
    words = lc.output_words(header, [ring])
    data = b"".join(w.to_bytes(8, "big") for w in words[:2])
    assert words[2] == lc.crc16(data)

    lanes = lc.output_lane_characters(words)
    assert all(len(lane) == 1 + 2 * len(words) + 1 + 2 for lane in lanes)
    assert lanes[3][1] == (0xBE, False) and lanes[3][2] == (0xEF, False)
    assert lanes[0][1] == (0x00, False)
    codes = []
    for lane in lanes:
        encoder = lc.Encoder()
        codes.append([encoder.control(b) if k else encoder.data(b) for b, k in lane * 2])
    assert lc.parse_output_lanes(codes) == [words, words]
