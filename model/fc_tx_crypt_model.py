#!/usr/bin/env python3
import json
import sys
import zlib

FRAME_PAYLOAD = 2112
NUM_ASSOCIATIONS = 64
NUM_EXCHANGES = 256
F_CTL_RELATIVE_OFFSET = 0x000008
F_CTL_END_SEQUENCE = 0x080000
MASK64 = (1 << 64) - 1


# AES-256

def _gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    sbox = []
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if _gf256_mul(x, y) == 1)
        value = inverse
        for shift in range(1, 5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(value ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    """Round keys K0..K14 of a 32-byte AES-256 key."""
    assert len(key) == 32
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = _gf256_mul(rcon, 2)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(15)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _gf256_mul(a0, 2) ^ _gf256_mul(a1, 3) ^ a2 ^ a3,
        a0 ^ _gf256_mul(a1, 2) ^ _gf256_mul(a2, 3) ^ a3,
        a0 ^ a1 ^ _gf256_mul(a2, 2) ^ _gf256_mul(a3, 3),
        _gf256_mul(a0, 3) ^ a1 ^ a2 ^ _gf256_mul(a3, 2),
    ]


def aes_encrypt(round_keys, block):
    # state byte 4c + r is row r of column c
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for r in range(1, 15):
        state = [SBOX[b] for b in state]
        state = [state[(4 * (c + row) + row) % 16] for c in range(4) for row in range(4)]
        if r < 14:
            state = sum((_mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [b ^ k for b, k in zip(state, round_keys[r])]
    return bytes(state)


# GF(2^128) AND GHASH

GCM_R = 0xE1 << 120


def gf_mult(x, y):
    """Product in the GCM field; bit 0 of a block is the most significant bit of the integer."""
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ GCM_R
        else:
            v >>= 1
    return z


def to_block(data):
    return int.from_bytes(data.ljust(16, b"\0"), "big")


def blocks_of(data):
    return [to_block(data[i:i + 16]) for i in range(0, len(data), 16)]


def ghash(h, blocks):
    y = 0
    for x in blocks:
        y = gf_mult(y ^ x, h)
    return y


def key_powers(h):
    powers = [h]
    for _ in range(3):
        powers.append(gf_mult(powers[-1], h))
    return powers


def ghash_aggregated(powers, blocks, trailer_early):
    """GHASH as the hardware schedules it: four-block groups with the power
    taken from the end of the frame, and the length block (and a
    trailer-only last ciphertext block) kept in a separate early sum."""
    n = len(blocks)
    early_positions = {n}
    if trailer_early:
        early_positions.add(n - 1)
    chained = 0
    group_sum = 0
    early_sum = 0
    for i, x in enumerate(blocks, start=1):
        power = (n - i) % 4 + 1
        group_first = power == 4 or i == 1
        if group_first:
            group_sum = 0
            x ^= chained
        product = gf_mult(x, powers[power - 1])
        if i in early_positions:
            assert not group_first
            early_sum ^= product
        else:
            group_sum ^= product
        if power == 1:
            chained = group_sum
    return chained ^ early_sum


# GCM

def counter_block(nonce, j):
    return nonce + j.to_bytes(4, "big")


def gcm_encrypt(round_keys, nonce, aad, plaintext):
    """AES-256-GCM with a 96-bit nonce; round_keys may also be a 32-byte key."""
    if isinstance(round_keys, (bytes, bytearray)):
        round_keys = expand_key(bytes(round_keys))
    h = int.from_bytes(aes_encrypt(round_keys, bytes(16)), "big")
    ciphertext = bytearray()
    for j in range(len(plaintext) // 16 + 1):
        chunk = plaintext[16 * j:16 * j + 16]
        stream = aes_encrypt(round_keys, counter_block(nonce, j + 2))
        ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))
    length_block = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    s = ghash(h, blocks_of(aad) + blocks_of(bytes(ciphertext)) + [length_block])
    tag = s ^ int.from_bytes(aes_encrypt(round_keys, counter_block(nonce, 1)), "big")
    return bytes(ciphertext), tag.to_bytes(16, "big")


# FRAME FORMAT

def frame_count(byte_count):
    return max(1, -(-byte_count // FRAME_PAYLOAD))


def frame_payload(byte_count, frame):
    return max(0, min(FRAME_PAYLOAD, byte_count - FRAME_PAYLOAD * frame))


def pad_length(payload):
    return (2 - payload) % 8


def cipher_length(payload):
    return payload + pad_length(payload) + 2


def cipher_blocks(payload):
    return -(-cipher_length(payload) // 16)


def trailer_only(payload):
    return payload <= 16 * (cipher_blocks(payload) - 1)


def frame_words(payload):
    return (60 + cipher_length(payload)) // 8


def esp_plaintext(payload_bytes, next_header):
    pad = pad_length(len(payload_bytes))
    return bytes(payload_bytes) + bytes(range(1, pad + 1)) + bytes([pad, next_header])


def fc_header(context, f_ctl, parameter):
    return b"".join([
        bytes([context["r_ctl"]]),
        context["d_id"].to_bytes(3, "big"),
        bytes([0]),
        context["s_id"].to_bytes(3, "big"),
        bytes([context["type"]]),
        f_ctl.to_bytes(3, "big"),
        bytes([context["seq_id"], 0]),
        context["seq_cnt"].to_bytes(2, "big"),
        context["ox_id"].to_bytes(2, "big"),
        context["rx_id"].to_bytes(2, "big"),
        (parameter & 0xFFFFFFFF).to_bytes(4, "big"),
    ])


def to_words(frame_bytes):
    assert len(frame_bytes) % 8 == 0
    count = len(frame_bytes) // 8
    return [(int.from_bytes(frame_bytes[8 * i:8 * i + 8], "little"), i == count - 1)
            for i in range(count)]


# TABLE WORDS

CONTEXT_FIELDS = [
    ("d_id", 0, 24), ("s_id", 24, 24), ("r_ctl", 48, 8), ("type", 56, 8),
    ("ox_id", 64, 16), ("rx_id", 80, 16), ("seq_id", 96, 8), ("seq_cnt", 104, 16),
    ("assoc", 120, 6), ("reserved", 126, 2),
]

STATE_FIELDS = [
    ("spi", 0, 32), ("salt", 32, 32), ("counter", 64, 64), ("next_header", 128, 8),
    ("exhausted_bit", 136, 1), ("reserved", 137, 119),
]

# STATE_WRITE flags
WRITE_SPI = 1
WRITE_SALT = 2
WRITE_COUNTER = 4
WRITE_NEXT_HEADER = 8


def pack_word(fields, values):
    word = 0
    for name, low, width in fields:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return word


def unpack_word(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


def key_tables(key):
    round_keys = expand_key(key)
    h = int.from_bytes(aes_encrypt(round_keys, bytes(16)), "big")
    return round_keys, key_powers(h)


def new_association(key, spi=0, salt=0, counter=0, next_header=50, enabled=True,
                    exhausted_bit=False):
    """Association with its round keys and key powers as software loads them.
    The entry fields and exhausted_bit live in the state RAM, enabled and
    exhausted are the core's flags."""
    round_keys, hpow = key_tables(key)
    return {
        "spi": spi, "salt": salt, "counter": counter, "next_header": next_header,
        "exhausted_bit": exhausted_bit, "round_keys": round_keys, "hpow": hpow,
        "enabled": enabled, "exhausted": False,
    }


def new_context(assoc=0, **fields):
    context = {name: 0 for name, _, _ in CONTEXT_FIELDS}
    context.update(fields)
    context["assoc"] = assoc
    return context


# BLOCK

class FcTxCrypt:
    """Frame-level behaviour at the ports: descriptors and payload beats in,
    frames out, with the association and exchange tables it updates."""

    def __init__(self, associations=None, contexts=None, entry_bit=True):
        self.associations = associations if associations is not None else {}
        self.contexts = contexts if contexts is not None else {}
        # False gives release 1.1, where bit 136 of the entry is reserved
        self.entry_bit = entry_bit
        self.tlast_errors = 0
        self.dropped_frames = 0
        self.frames = []
        self.events = []

    def _count(self, name):
        setattr(self, name, min(0xFFFF, getattr(self, name) + 1))

    def _take_payload(self, beats, byte_count):
        """Returns the descriptor's payload bytes and the beat at which an
        early tlast arrived (None if tlast was on time, -1 if late)."""
        expected = max(1, -(-byte_count // 8))
        data = bytearray()
        early_beat = None
        for b in range(expected):
            tdata, _tkeep, tlast = next(beats)
            data += (tdata & MASK64).to_bytes(8, "little")
            if tlast and b < expected - 1:
                early_beat = b
                break
            if b == expected - 1 and not tlast:
                while True:
                    _, _, tlast = next(beats)
                    if tlast:
                        break
                early_beat = -1
        data = data[:byte_count].ljust(byte_count, b"\0")
        return bytes(data), early_beat

    def _frame_start(self, exchange):
        """The read-modify-write slot: returns the frame's context and state
        copies, or None when the frame is dropped."""
        context = self.contexts[exchange]
        association = self.associations.get(context["assoc"])
        if association is None:
            return None
        spent = self.entry_bit and association["exhausted_bit"]
        if spent:
            association["exhausted"] = True
            association["enabled"] = False
        if spent or not association["enabled"] or association["exhausted"]:
            return None

        frame_context = dict(context)
        frame_state = dict(association)
        iv = association["counter"]
        association["counter"] = (iv + 1) & MASK64
        context["seq_cnt"] = (context["seq_cnt"] + 1) & 0xFFFF
        if iv & 0xFFFFFFFF == 0xFFFFFFFF:
            if self.entry_bit:
                association["exhausted_bit"] = True
            association["exhausted"] = True
            association["enabled"] = False
        return frame_context, frame_state

    # COMMANDS
    # Each returns False where the core answers ERROR. The model runs between
    # descriptors, so no frame is ever in flight here.

    def core_reset(self):
        """Clears the flags and counts. The RAMs, and with them the entries,
        keys and exchange contexts, keep their contents."""
        for association in self.associations.values():
            association["enabled"] = False
            association["exhausted"] = False
        self.tlast_errors = 0
        self.dropped_frames = 0

    def assoc_ctrl(self, index, enable):
        association = self.associations[index]
        if enable and association["exhausted"]:
            return False
        association["enabled"] = enable
        return True

    def key_write(self, index, key):
        """KEY_WRITE of all fifteen round keys and HPOW_WRITE of the powers."""
        association = self.associations[index]
        if association["enabled"]:
            return False
        association["round_keys"], association["hpow"] = key_tables(key)
        return True

    def state_write(self, index, flags, word):
        association = self.associations[index]
        if association["enabled"]:
            return False
        values = unpack_word(STATE_FIELDS, word)
        for flag, name in ((WRITE_SPI, "spi"), (WRITE_SALT, "salt"),
                           (WRITE_COUNTER, "counter"), (WRITE_NEXT_HEADER, "next_header")):
            if flags & flag:
                association[name] = values[name]
        if flags & WRITE_COUNTER:
            if self.entry_bit:
                association["exhausted_bit"] = False
            association["exhausted"] = False
        return True

    def state_read(self, index):
        return pack_word(STATE_FIELDS, self.associations[index])

    def build_frame(self, context, state, payload_bytes, f_ctl, parameter):
        iv = state["counter"]
        header = fc_header(context, f_ctl, parameter)
        esp = state["spi"].to_bytes(4, "big") + (iv & 0xFFFFFFFF).to_bytes(4, "big")
        aad = header + esp
        nonce = state["salt"].to_bytes(4, "big") + iv.to_bytes(8, "big")
        plaintext = esp_plaintext(payload_bytes, state["next_header"])
        round_keys = state["round_keys"]

        ciphertext = bytearray()
        for j in range(-(-len(plaintext) // 16)):
            stream = aes_encrypt(round_keys, counter_block(nonce, j + 2))
            chunk = plaintext[16 * j:16 * j + 16]
            ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))
        length_block = (256 << 64) | (8 * len(ciphertext))
        blocks = blocks_of(aad) + blocks_of(bytes(ciphertext)) + [length_block]
        s = ghash_aggregated(state["hpow"], blocks, trailer_only(len(payload_bytes)))
        tag = s ^ int.from_bytes(aes_encrypt(round_keys, counter_block(nonce, 1)), "big")

        body = aad + iv.to_bytes(8, "big") + bytes(ciphertext) + tag.to_bytes(16, "big")
        crc = zlib.crc32(body)
        return body + crc.to_bytes(4, "little")

    def run_descriptor(self, descriptor, beats):
        byte_count = descriptor & 0xFFFF
        exchange = (descriptor >> 16) & 0xFF
        offset = (descriptor >> 32) & 0xFFFFFFFF
        payload, early_beat = self._take_payload(beats, byte_count)
        if early_beat is not None:
            self._count("tlast_errors")

        frames = frame_count(byte_count)
        if early_beat is None:
            first_bad = frames
        elif early_beat < 0:
            first_bad = frames - 1
        else:
            first_bad = 8 * early_beat // FRAME_PAYLOAD

        for f in range(frames):
            started = self._frame_start(exchange)
            if started is None:
                self._count("dropped_frames")
                self.events.append(("dropped", exchange, f))
                continue
            context, state = started
            f_ctl = F_CTL_RELATIVE_OFFSET
            if f == frames - 1:
                f_ctl |= F_CTL_END_SEQUENCE
            chunk = payload[FRAME_PAYLOAD * f:FRAME_PAYLOAD * f + frame_payload(byte_count, f)]
            frame = self.build_frame(context, state, chunk, f_ctl, offset + FRAME_PAYLOAD * f)
            if f >= first_bad:
                self.events.append(("discarded", exchange, f, state["counter"]))
                continue
            self.events.append(("frame", exchange, f, state["counter"]))
            self.frames.append(to_words(frame))

    def run(self, descriptors, beats):
        """descriptors: 64-bit words; beats: (tdata, tkeep, tlast) in stream order."""
        beat_iterator = iter(beats)
        for descriptor in descriptors:
            self.run_descriptor(descriptor, beat_iterator)
        return self.frames


def descriptor_word(byte_count, exchange, offset=0):
    return (offset << 32) | (exchange << 16) | byte_count


def payload_beats(data):
    """Beats of one descriptor's payload, with tkeep and tlast as the spec requires."""
    count = max(1, -(-len(data) // 8))
    beats = []
    for b in range(count):
        chunk = data[8 * b:8 * b + 8]
        keep = 0xFF if len(chunk) == 8 else (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), keep, b == count - 1))
    return beats


# CASE FILES

def run_case(case):
    """A case is a JSON object with associations (index -> key, spi, salt,
    counter, next_header, enabled, exhausted_bit), contexts (index -> fields),
    descriptors ([byte_count, exchange, offset]) and beats
    ([tdata, tkeep, tlast]; omitted: payload byte i is i mod 256 of its descriptor)."""
    associations = {}
    for index, a in case["associations"].items():
        associations[int(index)] = new_association(
            bytes.fromhex(a["key"]), a.get("spi", 0), a.get("salt", 0), a.get("counter", 0),
            a.get("next_header", 50), a.get("enabled", True), a.get("exhausted_bit", False))
    contexts = {int(index): new_context(**c) for index, c in case["contexts"].items()}
    descriptors = [descriptor_word(*d) for d in case["descriptors"]]
    if "beats" in case:
        beats = [tuple(b) for b in case["beats"]]
    else:
        beats = []
        for d in case["descriptors"]:
            beats += payload_beats(bytes(i % 256 for i in range(d[0])))
    block = FcTxCrypt(associations, contexts)
    block.run(descriptors, beats)
    return block


def main(argv):
    with open(argv[1]) as case_file:
        block = run_case(json.load(case_file))
    for frame in block.frames:
        for word, last in frame:
            print(f"{word:016x} {int(last)}")
    print(f"# tlast_errors {block.tlast_errors} dropped_frames {block.dropped_frames}")
    for index, association in sorted(block.associations.items()):
        print(f"# assoc {index} counter {association['counter']:016x} "
              f"enabled {int(association['enabled'])} exhausted {int(association['exhausted'])} "
              f"exhausted_bit {int(association['exhausted_bit'])}")
    for index, context in sorted(block.contexts.items()):
        print(f"# exchange {index} seq_cnt {context['seq_cnt']:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
