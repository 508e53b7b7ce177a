# 5b/6b codes abcdei for RD-, indexed by EDCBA
CODE_6B = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]

# 3b/4b codes fghj for RD-, indexed by HGF; entry 8 is the alternate A7
CODE_4B = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110, 0b0111]

# control code groups for RD-; the RD+ form is the complement
CODE_K = {
    0x1C: 0b0011110100, 0x3C: 0b0011111001, 0x5C: 0b0011110101, 0x7C: 0b0011110011,
    0x9C: 0b0011110010, 0xBC: 0b0011111010, 0xDC: 0b0011110110, 0xFC: 0b0011111000,
    0xF7: 0b1110101000, 0xFB: 0b1101101000, 0xFD: 0b1011101000, 0xFE: 0b0111101000,
}

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
K_CODES = set(CODE_K)

# running disparity is -1 or +1
RD_MINUS = -1
RD_PLUS = 1


def ones(value, width):
    return bin(value & ((1 << width) - 1)).count("1")


def disparity(value, width):
    return 2 * ones(value, width) - width


def _encode_6b(x, rd):
    code = CODE_6B[x]
    if rd == RD_PLUS and (disparity(code, 6) != 0 or code == 0b111000):
        code ^= 0x3F
    if disparity(code, 6) != 0:
        rd = -rd
    return code, rd


def _encode_4b(x, y, rd):
    if y == 7 and ((rd == RD_MINUS and x in (17, 18, 20)) or (rd == RD_PLUS and x in (11, 13, 14))):
        code = CODE_4B[8]
    else:
        code = CODE_4B[y]
    if rd == RD_PLUS and (disparity(code, 4) != 0 or code == 0b1100):
        code ^= 0xF
    if disparity(code, 4) != 0:
        rd = -rd
    return code, rd


def encode(byte, rd, k=False):
    """Return (code group abcdeifghj with a as bit 9, new running disparity)."""
    if k:
        if byte not in CODE_K:
            raise ValueError(f"K.{byte & 31}.{byte >> 5} is not a control code")
        code = CODE_K[byte] if rd == RD_MINUS else CODE_K[byte] ^ 0x3FF
        return code, (rd if disparity(code, 10) == 0 else -rd)
    x, y = byte & 31, byte >> 5
    six, rd = _encode_6b(x, rd)
    four, rd = _encode_4b(x, y, rd)
    return six << 4 | four, rd


def _build_decode_table():
    table = {}
    for k in (False, True):
        for byte in (sorted(K_CODES) if k else range(256)):
            for rd in (RD_MINUS, RD_PLUS):
                code, _ = encode(byte, rd, k)
                table.setdefault(code, {})[rd] = (byte, k)
    return table


DECODE = _build_decode_table()


def sub_block_rd(code, rd):
    """Running disparity after a code group by the sub-block rule of IEEE 802.3 clause 36."""
    for block, width in ((code >> 4, 6), (code & 0xF, 4)):
        d = disparity(block, width)
        if d > 0 or block == (0b000111 if width == 6 else 0b0011):
            rd = RD_PLUS
        elif d < 0 or block == (0b111000 if width == 6 else 0b1100):
            rd = RD_MINUS
    return rd


def decode(code, rd):
    """Return (byte, k, error, new running disparity); error is None, 'code' or 'disparity'."""
    entry = DECODE.get(code)
    new_rd = sub_block_rd(code, rd)
    if entry is None:
        return None, False, "code", new_rd
    if rd in entry:
        byte, k = entry[rd]
        return byte, k, None, new_rd
    byte, k = next(iter(entry.values()))
    return byte, k, "disparity", new_rd


class Encoder:
    def __init__(self, rd=RD_MINUS):
        self.rd = rd

    def data(self, byte):
        code, self.rd = encode(byte, self.rd)
        return code

    def control(self, byte):
        code, self.rd = encode(byte, self.rd, k=True)
        return code


class Decoder:
    def __init__(self, rd=RD_MINUS):
        self.rd = rd

    def __call__(self, code):
        byte, k, error, self.rd = decode(code, self.rd)
        return byte, k, error


def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def word_bytes(word, count):
    return [(word >> (8 * (count - 1 - i))) & 0xFF for i in range(count)]


# link frame
def hit_word(board, channel, time):
    return (board & 7) << 29 | (channel & 0x1FF) << 20 | (time & 0xFFFF)


def end_word(event_number, hit_count):
    return (event_number & 0xFFFF) << 16 | (hit_count & 0xFF)


def frame_characters(event_number, hit_words):
    """Characters of one link frame as (byte, k) pairs, without the idles."""
    if len(hit_words) > 255:
        raise ValueError("a link frame holds at most 255 hits")
    payload = []
    for word in hit_words:
        payload.extend(word_bytes(word, 4))
    eoe = word_bytes(end_word(event_number, len(hit_words)), 4)
    crc = crc16(payload + eoe)
    chars = [(K27_7, True)]
    chars += [(b, False) for b in payload]
    chars.append((K29_7, True))
    chars += [(b, False) for b in eoe]
    chars += [(b, False) for b in word_bytes(crc, 2)]
    return chars


def frame_length(hit_count):
    return 4 * hit_count + 8


# output frame
def header_word(event_number, ring_count, late=0, truncation=0, overflow=0, resync=0,
                missing=0, lost=0):
    return ((event_number & 0xFFFF) << 48 | (ring_count & 0xF) << 44 | (late & 1) << 43
            | (truncation & 1) << 42 | (overflow & 1) << 41 | (resync & 1) << 40
            | (missing & 0xFF) << 32 | (min(lost, 0xFFFF) & 0xFFFF) << 16)


def ring_word(x16, y16, r16, count, plane, quality=0):
    return ((x16 & 0x3FF) << 54 | (y16 & 0x3FF) << 44 | (r16 & 0x3FF) << 34
            | (count & 0xFF) << 26 | (plane & 7) << 23 | (quality & 0xFFFF))


def output_crc(words):
    data = []
    for word in words:
        data.extend(word_bytes(word, 8))
    return crc16(data)


def output_words(header, rings):
    words = [header] + list(rings)
    return words + [output_crc(words)]


def output_lane_characters(words, idles=2):
    """Per-lane (byte, k) characters of one output frame including the trailing idles."""
    lanes = []
    for lane in range(4):
        chars = [(K27_7, True)]
        for word in words:
            half = (word >> (16 * lane)) & 0xFFFF
            chars += [(half >> 8, False), (half & 0xFF, False)]
        chars.append((K29_7, True))
        chars += [(K28_5, True)] * idles
        lanes.append(chars)
    return lanes


def parse_output_lanes(lane_codes):
    """Decode four lane code-group streams back into frames of 64-bit words."""
    decoders = [Decoder() for _ in range(4)]
    frames = []
    words = None
    halves = []
    for slot in range(min(len(codes) for codes in lane_codes)):
        chars = [decoders[k](lane_codes[k][slot]) for k in range(4)]
        if any(error for _, _, error in chars):
            raise ValueError(f"code error in slot {slot}")
        kinds = {(byte, k) for byte, k, _ in chars}
        if len(kinds) != 1 and any(k for _, k, _ in chars):
            raise ValueError(f"lanes disagree on a control character in slot {slot}")
        byte, k, _ = chars[0]
        if k and byte == K27_7:
            words, halves = [], []
        elif k and byte == K29_7:
            if words is None or halves:
                raise ValueError(f"frame end out of place in slot {slot}")
            frames.append(words)
            words = None
        elif not k and words is not None:
            halves.append([c[0] for c in chars])
            if len(halves) == 2:
                word = 0
                for lane in range(4):
                    word |= (halves[0][lane] << 8 | halves[1][lane]) << (16 * lane)
                words.append(word)
                halves = []
    return frames


def parse_link_stream(codes):
    """Receiver view of one link stream: (status, event number, hit words) per frame,
    status 'good', 'code', 'crc' or 'length'."""
    decoder = Decoder()
    frames = []
    body = None
    error = None
    for code in codes:
        byte, k, fault = decoder(code)
        if body is None:
            if k and byte == K27_7 and not fault:
                body, error = [], None
            continue
        if fault:
            error = error or "code"
            continue
        if k and byte == K28_5:
            frames.append(_close_frame(body, error))
            body = None
        elif k and byte == K29_7:
            body.append(None)
        elif k:
            error = error or "code"
        else:
            body.append(byte)
    return frames


def _close_frame(body, error):
    if None not in body:
        return ("length", None, [])
    end = body.index(None)
    payload, trailer = body[:end], body[end + 1:]
    if error:
        return (error, None, [])
    if len(trailer) != 6 or len(payload) % 4:
        return ("length", None, [])
    words = [int.from_bytes(bytes(payload[i:i + 4]), "big") for i in range(0, len(payload), 4)]
    eoe = int.from_bytes(bytes(trailer[:4]), "big")
    if crc16(payload + trailer[:4]) != trailer[4] << 8 | trailer[5]:
        return ("crc", eoe >> 16, words)
    if eoe & 0xFF != len(words):
        return ("length", eoe >> 16, words)
    return ("good", eoe >> 16, words)
