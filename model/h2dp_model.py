#!/usr/bin/env python3
"""Reference model of the muntin-h2dp datapath, HDMI characters in, DisplayPort lanes out."""

import argparse
import json
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases", "h2dp_cases.json")

# TMDS character codes, q_out[9:0] with bit 0 first on the wire
CONTROL_TOKENS = (0x354, 0x0AB, 0x154, 0x2AB)
TERC4 = (0x29C, 0x263, 0x2E4, 0x2E2, 0x171, 0x11E, 0x18E, 0x13C,
         0x2CC, 0x139, 0x19C, 0x2C6, 0x28E, 0x271, 0x163, 0x2C3)
VIDEO_GUARD = (0x2CC, 0x133, 0x2CC)
ISLAND_GUARD = 0x133
HDMI_SEEDS = (0xFFFF, 0xFFFE, 0xFFFD)

# DisplayPort K codes by their 8b/10b byte
K_BS, K_BE, K_SS, K_SE, K_FS, K_FE, K_SR = 0xBC, 0xFB, 0x5C, 0xFD, 0xFE, 0xF7, 0x1C
TPS1_BYTE = 0x4A
TPS2_D11_6 = 0x6B
NVID = 32768
NAUD = 32768
MISC0 = 0x20
LINK_WINDOW = 8192
RATE_PART = 1024

# Margins of a format switch for the receive pipeline, the crossings and the packer
SWITCH_RX_MARGIN = 24
SWITCH_LINK_MARGIN = 32

# Staging buffers of rx_packet
STAGING_SLOTS = 3
PACKET_CLOCKS = 4
STAGED_WORDS = {"A": 8, "I": 9}


def popcount(value):
    return bin(value).count("1")


# TMDS video coding

def tmds_encode(data, count):
    """Encode one byte with the running disparity count, return (q_out, count)."""
    ones = popcount(data)
    use_xnor = ones > 4 or (ones == 4 and (data & 1) == 0)
    q_m = data & 1
    for i in range(1, 8):
        bit = ((q_m >> (i - 1)) ^ (data >> i)) & 1
        if use_xnor:
            bit ^= 1
        q_m |= bit << i
    if not use_xnor:
        q_m |= 1 << 8
    low = q_m & 0xFF
    n1 = popcount(low)
    n0 = 8 - n1
    bit8 = (q_m >> 8) & 1
    if count == 0 or n1 == n0:
        if bit8:
            q_out = (0 << 9) | (1 << 8) | low
            count += n1 - n0
        else:
            q_out = (1 << 9) | (0 << 8) | (~low & 0xFF)
            count += n0 - n1
    elif (count > 0 and n1 > n0) or (count < 0 and n0 > n1):
        q_out = (1 << 9) | (bit8 << 8) | (~low & 0xFF)
        count += 2 * bit8 + (n0 - n1)
    else:
        q_out = (bit8 << 8) | low
        count += -2 * (1 - bit8) + (n1 - n0)
    return q_out, count


def tmds_decode(q_out):
    low = q_out & 0xFF
    if q_out & 0x200:
        low ^= 0xFF
    data = low & 1
    for i in range(1, 8):
        bit = ((low >> i) ^ (low >> (i - 1))) & 1
        if not q_out & 0x100:
            bit ^= 1
        data |= bit << i
    return data


# Scrambler byte, shared by HDMI descrambling and the DP scrambler

def next_byte(lfsr):
    out = 0
    for i in range(8):
        bit = (lfsr >> 15) & 1
        out |= bit << i
        lfsr = (lfsr << 1) & 0xFFFF
        if bit:
            lfsr ^= 0x0039
    return out, lfsr


# Data island ECC

def bch_parity(bits):
    parity = 0
    for b in bits:
        feedback = (parity & 1) ^ b
        parity >>= 1
        if feedback:
            parity ^= 0x83
    return parity


def bytes_to_bits(values):
    return [(v >> i) & 1 for v in values for i in range(8)]


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width)]


def island_packet(header, subpackets, hsync, vsync):
    """Return 32 characters of (ch0, ch1, ch2) TERC4 values, before scrambling."""
    head_bits = bytes_to_bits(header)
    head_bits += bits_of(bch_parity(head_bits), 8)
    sub_bits = []
    for sub in subpackets:
        bits = bytes_to_bits(sub)
        sub_bits.append(bits + bits_of(bch_parity(bits), 8))
    chars = []
    for i in range(32):
        ch0 = hsync | (vsync << 1) | (head_bits[i] << 2) | ((1 if i else 0) << 3)
        ch1 = 0
        ch2 = 0
        for n in range(4):
            ch1 |= sub_bits[n][2 * i] << n
            ch2 |= sub_bits[n][2 * i + 1] << n
        chars.append((ch0, ch1, ch2))
    return chars


# HDMI packets

def acr_packet(n, cts):
    sub = [0, (cts >> 16) & 0xF, (cts >> 8) & 0xFF, cts & 0xFF,
           (n >> 16) & 0xF, (n >> 8) & 0xFF, n & 0xFF]
    return [0x01, 0x00, 0x00], [list(sub) for _ in range(4)]


def audio_packet(samples, b_flags=0):
    """samples: up to four (left, right, vucp_left, vucp_right) tuples."""
    present = 0
    subs = []
    for n in range(4):
        if n < len(samples):
            left, right, flags_left, flags_right = samples[n]
            present |= 1 << n
            subs.append([left & 0xFF, (left >> 8) & 0xFF, (left >> 16) & 0xFF,
                         right & 0xFF, (right >> 8) & 0xFF, (right >> 16) & 0xFF,
                         (flags_left & 0xF) | ((flags_right & 0xF) << 4)])
        else:
            subs.append([0] * 7)
    return [0x02, present, (b_flags & 0xF) << 4], subs


def audio_words(header, subpackets):
    """Audio FIFO words that rx_packet writes for one audio sample packet."""
    words = []
    for n in range(4):
        if not (header[1] >> n) & 1:
            continue
        sub = subpackets[n]
        b_flag = (header[2] >> (4 + n)) & 1
        for right in (0, 1):
            sample = sub[3 * right] | (sub[3 * right + 1] << 8) | (sub[3 * right + 2] << 16)
            flags = (sub[6] >> (4 * right)) & 0xF
            words.append(sample | (flags << 24) | (right << 28) | (b_flag << 29))
    return words


def gcp_packet(set_mute):
    sb0 = 0x01 if set_mute else 0x10
    return [0x03, 0x00, 0x00], [[sb0, 0, 0, 0, 0, 0, 0]] + [[0] * 7 for _ in range(3)]


def infoframe_packet(kind, version, payload):
    """InfoFrame of type kind with PB1.. = payload; PB0 is the checksum."""
    length = len(payload)
    header = [kind, version, length]
    body = [0] + list(payload) + [0] * (27 - length)
    body[0] = (-(sum(header) + sum(payload))) & 0xFF
    subs = [body[7 * n:7 * n + 7] for n in range(4)]
    return header, subs


def infoframe_entry(header, subpackets):
    """The 9-word SDP FIFO entry: DP header word, then PB0..PB27 and four zero bytes."""
    hb = [0x00, header[0], 0x1B, (header[1] & 0x3F) << 2]
    data = [b for sub in subpackets for b in sub] + [0, 0, 0, 0]
    words = [hb[0] | hb[1] << 8 | hb[2] << 16 | hb[3] << 24]
    for w in range(8):
        words.append(sum(data[4 * w + b] << (8 * b) for b in range(4)))
    return words


# DisplayPort secondary data packets

def gmul(a, b):
    product = 0
    for i in range(4):
        if (b >> i) & 1:
            product ^= a << i
    for bit in (6, 5, 4):
        if (product >> bit) & 1:
            product ^= 0x13 << (bit - 4)
    return product & 0xF


def rs_parity(data):
    r1 = r0 = 0
    for byte in data:
        for nibble in (byte & 15, byte >> 4):
            feedback = nibble ^ r1
            r1 = r0 ^ gmul(feedback, 6)
            r0 = gmul(feedback, 8)
    return (r1 << 4) | r0


def words_to_bytes(words):
    return [(w >> (8 * b)) & 0xFF for w in words for b in range(4)]


def sdp_timestamp(maud):
    db = [0] * 32
    db[0:3] = [(maud >> 16) & 0xFF, (maud >> 8) & 0xFF, maud & 0xFF]
    db[4:7] = [(NAUD >> 16) & 0xFF, (NAUD >> 8) & 0xFF, NAUD & 0xFF]
    return [0x00, 0x01, 0x17, 0x44], db


def sdp_audio(words):
    return [0x00, 0x02, 0x00, 0x01], words_to_bytes(words)


def sdp_infoframe(entry):
    head = words_to_bytes(entry[:1])
    return head, words_to_bytes(entry[1:9])


def sdp_lanes(header, data):
    """Per lane the 16 (k, byte) symbol slots of one SDP."""
    lanes = []
    for i in range(4):
        first = [data[i], data[4 + i], data[8 + i], data[12 + i]]
        second = [data[16 + i], data[20 + i], data[24 + i], data[28 + i]]
        syms = [(1, K_SS), (0, header[i]), (0, rs_parity([header[i]]))]
        syms += [(0, b) for b in first] + [(0, rs_parity(first))]
        syms += [(0, b) for b in second] + [(0, rs_parity(second))]
        syms += [(1, K_SE), (0, 0), (0, 0)]
        lanes.append(syms)
    return lanes


def msa_lanes(timing, mvid):
    """Per lane the 12 (k, byte) symbols of the MSA: SS, SS, nine fields, SE."""
    def be(value, width):
        return [(value >> (8 * i)) & 0xFF for i in reversed(range(width))]
    mv = be(mvid, 3)
    fields = [
        mv + be(timing["htotal"], 2) + be(timing["vtotal"], 2)
        + [(timing["hsp"] << 7) | ((timing["hsw"] >> 8) & 0x7F), timing["hsw"] & 0xFF],
        mv + be(timing["hstart"], 2) + be(timing["vstart"], 2)
        + [(timing["vsp"] << 7) | ((timing["vsw"] >> 8) & 0x7F), timing["vsw"] & 0xFF],
        mv + be(timing["hactive"], 2) + be(timing["vactive"], 2) + [0, 0],
        be(NVID, 3) + [MISC0, 0x00, 0, 0, 0, 0],
    ]
    return [[(1, K_SS), (1, K_SS)] + [(0, b) for b in f] + [(1, K_SE)] for f in fields]


# 8b/10b

CODE_5B6B = ("100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
             "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
             "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
             "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011")
CODE_3B4B = ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")
CODE_A7 = "0111"
K_CODES = {0x1C: "0011110100", 0x3C: "0011111001", 0x5C: "0011110101", 0x7C: "0011110011",
           0x9C: "0011110010", 0xBC: "0011111010", 0xDC: "0011110110", 0xFC: "0011111000",
           0xF7: "1110101000", 0xFB: "1101101000", 0xFD: "1011101000", 0xFE: "0111101000"}


def _bits(text):
    """abcdeifghj string to a value with a at bit 0."""
    return sum(int(c) << i for i, c in enumerate(text))


def _invert(text):
    return "".join("1" if c == "0" else "0" for c in text)


def _disparity(text):
    return 2 * text.count("1") - len(text)


def enc8b10b(byte, k, rd):
    """rd: -1 or +1 before the symbol. Returns (code, rd after)."""
    if k:
        text = K_CODES[byte]
        if rd > 0:
            text = _invert(text)
    else:
        x, y = byte & 0x1F, byte >> 5
        six = CODE_5B6B[x]
        if rd > 0 and (_disparity(six) != 0 or x == 7):
            six = _invert(six)
        if _disparity(six) != 0:
            rd = -rd
        if y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
            four = CODE_A7
        else:
            four = CODE_3B4B[y]
        if rd > 0 and (_disparity(four) != 0 or y == 3):
            four = _invert(four)
        text = six + four
        if _disparity(four) != 0:
            rd = -rd
        return _bits(text), rd
    if _disparity(text) != 0:
        rd = -rd
    return _bits(text), rd


def decode_table():
    """code -> (k, byte, rd before, rd after) for every legal code and disparity."""
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, after = enc8b10b(byte, 0, rd)
            table[(code, rd)] = (0, byte, after)
        for byte in K_CODES:
            code, after = enc8b10b(byte, 1, rd)
            table[(code, rd)] = (1, byte, after)
    return table


# Rates

def mvid_candidates(link_ns, rx_ns):
    """Possible Mvid values: 8 x clk_rx cycles counted in one window."""
    cycles = LINK_WINDOW * link_ns / rx_ns
    return sorted({8 * math.floor(cycles), 8 * math.ceil(cycles)})


def fill_sequence(mvid, count, acc=0):
    out = []
    for _ in range(count):
        total = acc + 3 * mvid
        out.append(min(total // 2048, 64))
        acc = total % 2048
    return out, acc


def maud_step(n, cts, mvid, remainder):
    numerator = 4 * n * mvid + remainder
    return numerator // cts, numerator % cts


def maud_average(n, cts, link_ns, rx_ns):
    return 4 * n * (8 * LINK_WINDOW * link_ns / rx_ns) / cts


def rate_tolerance(mvid):
    """Largest distance of 64 x (clk_rx cycles in a part window) from Mvid that is not a rate change."""
    return mvid // 16 + 128


def switch_detection(old, new, link_ns):
    """Bounds on how late the design sees a switch from format old to new.

    Returns (line_rx, rate_link): the receive clocks of the new format until the
    end of its first line when Htotal or Hactive changes, and the link clocks
    until the end of the second part window when the step of Mvid is so large
    that a part wholly in the new rate must see it, even with its count 128 off.
    Each is 0 when its rule does not apply.
    """
    line_rx = 0
    if old["htotal"] != new["htotal"] or old["hactive"] != new["hactive"]:
        line_rx = -(-new["htotal"] // 8) + SWITCH_RX_MARGIN
    mvid_old = 8 * LINK_WINDOW * link_ns * old["rx_mhz"] / 1000.0
    mvid_new = 8 * LINK_WINDOW * link_ns * new["rx_mhz"] / 1000.0
    rate_link = 0
    if abs(mvid_new - mvid_old) > rate_tolerance(int(mvid_old)) + 128:
        rate_link = 2 * RATE_PART
    return line_rx, rate_link


def staging_drops(row):
    """Packets of one island row that rx_packet drops for lack of a staging slot.

    row: "A" for an audio packet with four samples, "I" for an InfoFrame, one
    packet every PACKET_CLOCKS receive clocks. A packet takes a slot in the cycle
    after it arrives, also when the last word of a slot leaves in its own cycle,
    and every slot drains one word a clock from the cycle after it is loaded.
    The FIFOs are taken to have room. Returns the indices of the dropped packets.
    """
    slots = {"A": [], "I": []}
    dropped = []
    for cycle in range(PACKET_CLOCKS * len(row) + 1):
        popped = {}
        for kind, queue in slots.items():
            popped[kind] = bool(queue) and queue[0] == 1
            if queue:
                queue[0] -= 1
        index, phase = divmod(cycle, PACKET_CLOCKS)
        taken = None
        if phase == 0 and index < len(row):
            kind = row[index]
            if len(slots[kind]) < STAGING_SLOTS or popped[kind]:
                taken = kind
            else:
                dropped.append(index)
        for kind, queue in slots.items():
            if popped[kind]:
                queue.pop(0)
        if taken:
            slots[taken].append(STAGED_WORDS[taken])
    return dropped


# HDMI stimulus

def hdmi_line(timing, line, pixels, islands, counts, seeds, scramble):
    """Characters of one line on the three channels.

    timing: dict of the format; line: 0 at the vsync leading edge; pixels: list of
    (r, g, b) for an active line or None; islands: list of (start, packets) where each
    packet is (header, subpackets); counts: TMDS disparity per channel (updated);
    seeds: scrambler state per channel (updated). With scramble set, every character
    takes the next byte of its channel's LFSR except the 8 characters of the
    unscrambled control period at the start of line 0, after which the seeds are
    loaded (HDMI Specification 2.0b, section 6.1.2, as the design plan reads it).
    Returns the chars per channel.
    """
    htotal = timing["htotal"]
    hsw, hstart, hactive = timing["hsw"], timing["hstart"], timing["hactive"]
    vsync_on = line < timing["vsw"]
    vs = int(vsync_on) ^ timing["vsp"]
    kinds = ["ctrl"] * htotal
    payload = [None] * htotal
    if pixels is not None:
        for i in range(hstart - 10, hstart - 2):
            kinds[i] = "vpre"
        for i in range(hstart - 2, hstart):
            kinds[i] = "vgb"
        for i in range(hactive):
            kinds[hstart + i] = "video"
            payload[hstart + i] = pixels[i]
    for start, packets in islands:
        for i in range(8):
            kinds[start + i] = "ipre"
        kinds[start + 8] = kinds[start + 9] = "igb"
        position = start + 10
        for header, subs in packets:
            for j in range(32):
                kinds[position + j] = "island"
                payload[position + j] = (header, subs, j)
            position += 32
        kinds[position] = kinds[position + 1] = "igb"
    ucp = scramble and line == 0
    out = ([], [], [])
    cached = {}
    for x in range(htotal):
        hs = int(x < hsw) ^ timing["hsp"]
        kind = kinds[x]
        if ucp and x < 8:
            for c, value in enumerate((hs | vs << 1, 0, 0)):
                out[c].append(CONTROL_TOKENS[value])
                counts[c] = 0
            if x == 7:
                seeds[:] = list(HDMI_SEEDS)
            continue
        keys = [0, 0, 0]
        if scramble:
            for c in range(3):
                keys[c], seeds[c] = next_byte(seeds[c])
        if kind in ("ctrl", "vpre", "ipre"):
            ctl1 = int(kind in ("vpre", "ipre"))
            ctl2 = int(kind == "ipre")
            for c, value in enumerate((hs | vs << 1, ctl1, ctl2)):
                out[c].append(CONTROL_TOKENS[value ^ (keys[c] & 3)])
                counts[c] = 0
        elif kind == "vgb":
            for c in range(3):
                out[c].append(VIDEO_GUARD[c] ^ (0x3FF if keys[c] & 1 else 0))
        elif kind == "igb":
            out[0].append(TERC4[(0xC | vs << 1 | hs) ^ (keys[0] & 0xF)])
            for c in (1, 2):
                out[c].append(ISLAND_GUARD ^ (0x3FF if keys[c] & 1 else 0))
        elif kind == "video":
            r, g, b = payload[x]
            for c, value in enumerate((b, g, r)):
                q, counts[c] = tmds_encode(value ^ keys[c], counts[c])
                out[c].append(q)
        else:
            header, subs, j = payload[x]
            key = id(subs)
            if key not in cached:
                cached[key] = island_packet(header, subs, 0, 0)
            values = list(cached[key][j])
            values[0] = (values[0] & 0xC) | hs | vs << 1
            for c in range(3):
                out[c].append(TERC4[values[c] ^ (keys[c] & 0xF)])
    return out


def pixel_value(seed, frame, line, x):
    """Pixel pattern shared with the testbench: a 32-bit hash cut to 24 bits."""
    h = (seed * 0x9E3779B1 + frame * 0x85EBCA77 + line * 0xC2B2AE3D + x * 0x27D4EB2F) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0xFFFFFF


def lane_bytes(pixels):
    """Bytes per lane of one line: lane L carries pixels L, L+4, ... as R, G, B."""
    lanes = [[], [], [], []]
    for p, (r, g, b) in enumerate(pixels):
        lanes[p % 4] += [r, g, b]
    return lanes


def line_symbols(pixels, tu_counts):
    """Per lane (k, byte) symbols from BE to the end of an active line."""
    data = lane_bytes(pixels)
    length = len(data[0])
    lanes = [[(0, 0), (0, 0), (0, 0), (1, K_BE)] for _ in range(4)]
    sent = 0
    tu = 0
    while sent < length:
        fill = tu_counts[tu]
        tu += 1
        for slot in range(64):
            if sent >= length:
                break
            for lane in range(4):
                if slot < fill:
                    symbol = (0, data[lane][sent])
                elif slot == 63:
                    symbol = (1, K_FE)
                elif slot == fill:
                    symbol = (1, K_FS)
                else:
                    symbol = (0, 0)
                lanes[lane].append(symbol)
            if slot < fill:
                sent += 1
    while len(lanes[0]) % 4:
        for lane in range(4):
            lanes[lane].append((0, 0))
    return lanes, tu


# Cases and vectors

def load_cases(path=CASES):
    with open(path) as handle:
        return json.load(handle)


def format_summary(cases, link_ns):
    rows = []
    for name, fmt in cases["formats"].items():
        rx_ns = 1000.0 / fmt["rx_mhz"]
        mvids = mvid_candidates(link_ns, rx_ns)
        exact = 8 * LINK_WINDOW * link_ns / rx_ns
        rows.append((name, rx_ns, exact, mvids, 3 * exact / 2048))
    return rows


def pack(width, kind, fields):
    """Kind in the top byte, then (value, bits) fields from the top down."""
    value = kind << (width - 8)
    position = width - 8
    for field, bits in fields:
        position -= bits
        assert 0 <= field < (1 << bits) and position >= 0
        value |= field << position
    return "%0*x" % (width // 4, value)


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by model/h2dp_model.py vectors, do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def write_vectors(cases, out_dir, link_ns):
    """Reference values that the testbench checks its own functions against, and the cases."""
    import random
    rng = random.Random(cases.get("vector_seed", 1))
    check = []

    def put(kind, *fields):
        check.append(pack(128, kind, fields))

    for _ in range(96):
        data = rng.randrange(256)
        count = rng.choice((-6, -4, -2, 0, 2, 4, 6))
        q, after = tmds_encode(data, count)
        put(1, (count & 0xFF, 8), (data, 8), (q, 10), (after & 0xFF, 8))
    for _ in range(64):
        k = int(rng.random() < 0.2)
        byte = rng.choice(sorted(K_CODES)) if k else rng.randrange(256)
        rd = rng.choice((-1, 1))
        code, after = enc8b10b(byte, k, rd)
        put(2, (int(rd > 0), 1), (k, 1), (byte, 8), (code, 10), (int(after > 0), 1))
    for _ in range(32):
        value = rng.getrandbits(56)
        put(3, (value, 56), (bch_parity(bits_of(value, 56)), 8))
    for _ in range(32):
        group = [rng.randrange(256) for _ in range(4)]
        packed = sum(b << (8 * i) for i, b in enumerate(group))
        put(4, (packed, 32), (rs_parity(group), 8))
    for _ in range(32):
        lfsr = rng.randrange(1, 65536)
        byte, after = next_byte(lfsr)
        put(5, (lfsr, 16), (byte, 8), (after, 16))
    for pair in cases["audio"]:
        for mvid in (36040, 36048, 9008, 4504):
            remainder = rng.randrange(pair["cts"])
            maud, rest = maud_step(pair["n"], pair["cts"], mvid, remainder)
            put(6, (pair["n"], 20), (pair["cts"], 20), (mvid, 24), (remainder, 20), (maud, 24))
    for mvid in (36040, 36048, 9008, 9016, 4504, 4512, 18016):
        acc = rng.randrange(2048)
        counts, after = fill_sequence(mvid, 1, acc)
        put(7, (mvid, 24), (acc, 11), (counts[0], 7), (after, 11))
    for _ in range(16):
        seed, frame, line, x = rng.randrange(1 << 16), rng.randrange(256), rng.randrange(2048), rng.randrange(4096)
        put(8, (seed, 16), (frame, 8), (line, 12), (x, 12), (pixel_value(seed, frame, line, x), 24))
    put(0xFF)

    entries = []
    names = list(cases["formats"])
    for index, name in enumerate(names):
        fmt = cases["formats"][name]
        rx_ps = round(1e6 / fmt["rx_mhz"])
        mvids = mvid_candidates(link_ns, rx_ps / 1000.0)
        entries.append(pack(256, 1, [(index, 8), (rx_ps, 32)]
                            + [(fmt[key], 16) for key in ("htotal", "hactive", "hstart", "hsw",
                                                           "vtotal", "vactive", "vstart", "vsw")]
                            + [(fmt["hsp"], 8), (fmt["vsp"], 8), (mvids[0], 24), (mvids[-1], 24)]))
    for pair in cases["audio"]:
        index = names.index(pair["format"])
        rx_ps = round(1e6 / cases["formats"][pair["format"]]["rx_mhz"])
        mvids = mvid_candidates(link_ns, rx_ps / 1000.0)
        low = 4 * pair["n"] * mvids[0] // pair["cts"]
        high = 4 * pair["n"] * mvids[-1] // pair["cts"] + 1
        entries.append(pack(256, 2, [(index, 8), (pair["n"], 32), (pair["cts"], 32), (low, 24), (high, 24)]))
    for switch in cases["switches"]:
        old, new = cases["formats"][switch["from"]], cases["formats"][switch["to"]]
        line_rx, rate_link = switch_detection(old, new, link_ns)
        if not line_rx and not rate_link:
            raise ValueError("the design cannot see the switch from %s to %s early" % (switch["from"], switch["to"]))
        entries.append(pack(256, 3, [(names.index(switch["from"]), 8), (names.index(switch["to"]), 8),
                                     (line_rx, 24), (rate_link, 24), (SWITCH_LINK_MARGIN, 24)]))
    for row in cases["staging"]:
        infoframes = sum(1 << i for i, kind in enumerate(row) if kind == "I")
        dropped = sum(1 << i for i in staging_drops(row))
        entries.append(pack(256, 4, [(len(row), 8), (infoframes, 32), (dropped, 32)]))
    entries.append(pack(256, 0xFF, []))

    os.makedirs(out_dir, exist_ok=True)
    write_hex(os.path.join(out_dir, "model_check.hex"), check)
    write_hex(os.path.join(out_dir, "cases.hex"), entries)
    return names, len(check), len(entries)


def self_check():
    """Known values from the specification and from the HDMI and DP standards."""
    assert next_byte(0xFFFF)[0] == 0xFF
    lfsr, seq = 0xFFFF, []
    for _ in range(8):
        byte, lfsr = next_byte(lfsr)
        seq.append(byte)
    assert seq == [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82] and lfsr == 0x4E79
    assert rs_parity([0x17]) == 0xD0
    assert rs_parity([0x11, 0x22, 0x33, 0x44]) == 0xE4
    assert [rs_parity([b]) for b in (0x00, 0x01, 0x17, 0x44)] == [0x00, 0xF5, 0xD0, 0x21]
    assert [rs_parity([b]) for b in (0x00, 0x02, 0x00, 0x01)] == [0x00, 0xDA, 0x00, 0xF5]
    lanes = sdp_lanes(*sdp_timestamp(0x0005D3))
    assert [b for _, b in lanes[1][:4]] == [0x5C, 0x01, 0xF5, 0x05]
    assert [b for _, b in lanes[1][4:8]] == [0x80, 0x00, 0x00, 0x70]
    assert [b for _, b in lanes[2][4:8]] == [0x00, 0x00, 0x00, 0x90]
    assert enc8b10b(K_BS, 1, -1)[0] == _bits("0011111010")
    table = decode_table()
    for (code, rd), (_, _, after) in table.items():
        text = format(code, "010b")[::-1]
        assert "000000" not in text and "111111" not in text
        assert abs(_disparity(text)) in (0, 2)
        if _disparity(text):
            assert _disparity(text) == -2 * rd and after == -rd
    for data in range(256):
        for count in (-4, 0, 4):
            assert tmds_decode(tmds_encode(data, count)[0]) == data
    assert tmds_decode(0x2CC) is not None
    assert sum(fill_sequence(36045, 1000)[0]) in range(52790, 52810)
    n, cts = 6144, 594000
    assert round(maud_average(n, cts, 1000.0 / 135, 1000.0 / 74.25)) == 1491
    packet = island_packet([0x01, 0, 0], acr_packet(n, cts)[1], 0, 0)
    assert len(packet) == 32
    assert staging_drops("AAAAA") == [] and staging_drops("AAAAAA") == [5]
    assert staging_drops("IIII") == [] and staging_drops("IIIII") == [4]
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("vectors", "summary", "check"))
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    parser.add_argument("--link-ns", type=float, default=7.407)
    args = parser.parse_args()
    cases = load_cases(args.cases)
    self_check()
    if args.command == "check":
        print("model self-check passed")
    elif args.command == "vectors":
        names, checks, entries = write_vectors(cases, args.out, args.link_ns)
        print("wrote %d reference values and %d cases (formats %s)" % (checks, entries, ", ".join(names)))
    else:
        print("%-12s %10s %12s %18s %8s" % ("format", "rx ns", "Mvid", "Mvid window", "TU fill"))
        for name, rx_ns, exact, mvids, fill in format_summary(cases, args.link_ns):
            print("%-12s %10.4f %12.1f %18s %8.2f" % (name, rx_ns, exact, mvids, fill))
        link_ns = args.link_ns
        for pair in cases["audio"]:
            rx_ns = 1000.0 / cases["formats"][pair["format"]]["rx_mhz"]
            print("Maud N %d CTS %d on %s: %.1f" % (pair["n"], pair["cts"], pair["format"],
                                                    maud_average(pair["n"], pair["cts"], link_ns, rx_ns)))
        for switch in cases["switches"]:
            line_rx, rate_link = switch_detection(cases["formats"][switch["from"]], cases["formats"][switch["to"]],
                                                  link_ns)
            print("switch %s to %s: line rule %s, rate rule %s" % (
                switch["from"], switch["to"], "%d rx clocks" % line_rx if line_rx else "-",
                "%d link clocks" % rate_link if rate_link else "-"))
        for row in cases["staging"]:
            print("staging row %s: drops %s" % (row, staging_drops(row) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
