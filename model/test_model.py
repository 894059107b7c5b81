#!/usr/bin/env python3
import random
import struct
import unittest
import zlib

import fc_tx_crypt_model as model

# McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B
GCM_KEY_15 = bytes.fromhex("feffe9928665731c6d6a8f9467308308" * 2)
GCM_IV_15 = bytes.fromhex("cafebabefacedbaddecaf888")
GCM_PLAIN_15 = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_CIPHER_15 = bytes.fromhex(
    "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
    "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")
GCM_AAD_16 = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")


def make_block(payload_counter=0, enabled=True, entry_bit=True):
    key = bytes(range(0x40, 0x60))
    association = model.new_association(key, spi=0x01020304, salt=0xA5A5F00D,
                                        counter=payload_counter, next_header=0x32,
                                        enabled=enabled)
    contexts = {
        3: model.new_context(assoc=5, r_ctl=0x01, d_id=0x010203, s_id=0x040506, type=0x08,
                             seq_id=0x11, seq_cnt=0xFFFE, ox_id=0x1234, rx_id=0xFFFF),
        4: model.new_context(assoc=5, r_ctl=0x01, d_id=0x0A0B0C, s_id=0x040506, type=0x08,
                             seq_id=0x22, seq_cnt=0x0100, ox_id=0x5678, rx_id=0xFFFF),
    }
    return model.FcTxCrypt({5: association}, contexts, entry_bit=entry_bit)


def frame_bytes(words):
    return b"".join(struct.pack("<Q", word) for word, _ in words)


class AesTest(unittest.TestCase):
    def test_fips197_c3(self):
        # FIPS-197, Appendix C.3, AES-256
        round_keys = model.expand_key(bytes(range(32)))
        plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
        self.assertEqual(model.aes_encrypt(round_keys, plaintext).hex(),
                         "8ea2b7ca516745bfeafc49904b496089")

    def test_last_round_key(self):
        # FIPS-197, Appendix A.3, last expanded words w[56..59]
        round_keys = model.expand_key(bytes.fromhex(
            "603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4"))
        self.assertEqual(round_keys[14].hex(), "fe4890d1e6188d0b046df344706c631e")


class GcmTest(unittest.TestCase):
    def test_case_13(self):
        ciphertext, tag = model.gcm_encrypt(bytes(32), bytes(12), b"", b"")
        self.assertEqual(ciphertext, b"")
        self.assertEqual(tag.hex(), "530f8afbc74536b9a963b4f1c4cb738b")

    def test_case_14(self):
        ciphertext, tag = model.gcm_encrypt(bytes(32), bytes(12), b"", bytes(16))
        self.assertEqual(ciphertext.hex(), "cea7403d4d606b6e074ec5d3baf39d18")
        self.assertEqual(tag.hex(), "d0d1c8a799996bf0265b98b5d48ab919")

    def test_case_15(self):
        ciphertext, tag = model.gcm_encrypt(GCM_KEY_15, GCM_IV_15, b"", GCM_PLAIN_15)
        self.assertEqual(ciphertext, GCM_CIPHER_15)
        self.assertEqual(tag.hex(), "b094dac5d93471bdec1a502270e3cc6c")

    def test_case_16(self):
        ciphertext, tag = model.gcm_encrypt(GCM_KEY_15, GCM_IV_15, GCM_AAD_16, GCM_PLAIN_15[:60])
        self.assertEqual(ciphertext, GCM_CIPHER_15[:60])
        self.assertEqual(tag.hex(), "76fc6ece0f4e1768cddf8853bb2d551b")

    def test_hash_subkey(self):
        # H of test case 15
        round_keys = model.expand_key(GCM_KEY_15)
        h = model.aes_encrypt(round_keys, bytes(16))
        self.assertEqual(h.hex(), "acbef20579b4b8ebce889bac8732dad7")

    def test_aggregated_ghash(self):
        generator = random.Random(1)
        h = generator.getrandbits(128)
        powers = model.key_powers(h)
        for n in range(4, 140):
            blocks = [generator.getrandbits(128) for _ in range(n)]
            for trailer in (False, True):
                self.assertEqual(model.ghash_aggregated(powers, blocks, trailer),
                                 model.ghash(h, blocks), (n, trailer))


class FrameFormatTest(unittest.TestCase):
    def test_pad_rule(self):
        for payload in range(FRAME_SIZES_END):
            cipher = model.cipher_length(payload)
            self.assertEqual(cipher % 8, 4)
            self.assertLessEqual(model.pad_length(payload), 7)
            self.assertEqual((60 + cipher) % 8, 0)

    def test_maximum_frame(self):
        self.assertEqual(model.pad_length(2112), 2)
        self.assertEqual(model.cipher_length(2112), 2116)
        self.assertEqual(model.cipher_blocks(2112), 133)
        self.assertEqual(model.frame_words(2112), 272)
        self.assertTrue(model.trailer_only(2112))

    def test_trailer_only(self):
        for payload in range(FRAME_SIZES_END):
            plaintext = model.esp_plaintext(bytes(payload), 0)
            last_block_start = 16 * (model.cipher_blocks(payload) - 1)
            self.assertEqual(model.trailer_only(payload), last_block_start >= payload, payload)
        self.assertEqual([p for p in range(32) if model.trailer_only(p)],
                         [0, 11, 12, 13, 14, 15, 16, 27, 28, 29, 30, 31])

    def test_crc_convention(self):
        # CRC-32 check value of the ASCII string "123456789"
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)

    def test_frame_words(self):
        for payload in (0, 1, 2, 10, 11, 15, 16, 17, 100, 2111, 2112):
            block = make_block()
            data = bytes(i % 251 for i in range(payload))
            block.run([model.descriptor_word(payload, 3, 0x1000)], model.payload_beats(data))
            words = block.frames[0]
            self.assertEqual(len(words), model.frame_words(payload))
            self.assertEqual([last for _, last in words], [False] * (len(words) - 1) + [True])

    def test_frame_fields(self):
        payload = bytes(i % 251 for i in range(100))
        block = make_block(payload_counter=0x0000000100000007)
        block.run([model.descriptor_word(100, 3, 0x1000)], model.payload_beats(payload))
        frame = frame_bytes(block.frames[0])
        self.assertEqual(frame[0:24].hex(), "010102030004050608080008" "1100fffe1234ffff00001000")
        self.assertEqual(frame[24:28].hex(), "01020304")
        self.assertEqual(frame[28:32].hex(), "00000007")
        self.assertEqual(frame[32:40].hex(), "0000000100000007")

        cipher = model.cipher_length(100)
        body = frame[:56 + cipher]
        self.assertEqual(frame[56 + cipher:], struct.pack("<I", zlib.crc32(body)))

        # plain GCM over the same fields
        nonce = bytes.fromhex("a5a5f00d") + frame[32:40]
        plaintext = model.esp_plaintext(payload, 0x32)
        ciphertext, tag = model.gcm_encrypt(bytes(range(0x40, 0x60)), nonce, frame[:32], plaintext)
        self.assertEqual(frame[40:40 + cipher], ciphertext)
        self.assertEqual(frame[40 + cipher:56 + cipher], tag)


FRAME_SIZES_END = 2113


class BlockTest(unittest.TestCase):
    def test_descriptor_split(self):
        byte_count = 2 * 2112 + 5
        block = make_block()
        data = bytes(i % 256 for i in range(byte_count))
        block.run([model.descriptor_word(byte_count, 3, 0x100)], model.payload_beats(data))
        self.assertEqual([len(f) for f in block.frames], [272, 272, model.frame_words(5)])
        parameters = [frame_bytes(f)[20:24].hex() for f in block.frames]
        self.assertEqual(parameters, ["00000100", "00000940", "00001180"])
        f_ctl = [frame_bytes(f)[9:12].hex() for f in block.frames]
        self.assertEqual(f_ctl, ["000008", "000008", "080008"])
        seq_cnt = [frame_bytes(f)[14:16].hex() for f in block.frames]
        self.assertEqual(seq_cnt, ["fffe", "ffff", "0000"])
        self.assertEqual(block.contexts[3]["seq_cnt"], 0x0001)
        self.assertEqual(block.associations[5]["counter"], 3)

    def test_exchanges_share_association(self):
        block = make_block()
        beats = model.payload_beats(b"a" * 40) + model.payload_beats(b"b" * 40)
        block.run([model.descriptor_word(40, 3), model.descriptor_word(40, 4)], beats)
        ivs = [frame_bytes(f)[32:40].hex() for f in block.frames]
        self.assertEqual(ivs, ["0000000000000000", "0000000000000001"])
        self.assertEqual(frame_bytes(block.frames[1])[14:16].hex(), "0100")

    def test_zero_length(self):
        block = make_block()
        block.run([model.descriptor_word(0, 3)], [(0, 0, True)])
        self.assertEqual(len(block.frames[0]), model.frame_words(0))

    def test_early_tlast(self):
        byte_count = 2112 + 64
        block = make_block()
        beats = model.payload_beats(bytes(byte_count))[:200]
        beats[-1] = (beats[-1][0], 0xFF, True)
        good = model.payload_beats(b"x" * 24)
        block.run([model.descriptor_word(byte_count, 3), model.descriptor_word(24, 3)],
                  beats + good)
        self.assertEqual(block.tlast_errors, 1)
        self.assertEqual([e[0] for e in block.events], ["discarded", "discarded", "frame"])
        self.assertEqual(frame_bytes(block.frames[0])[32:40].hex(), "0000000000000002")

    def test_early_tlast_second_frame(self):
        byte_count = 2 * 2112
        block = make_block()
        beats = model.payload_beats(bytes(byte_count))[:300]
        beats[-1] = (beats[-1][0], 0xFF, True)
        block.run([model.descriptor_word(byte_count, 3)], beats)
        self.assertEqual([e[0] for e in block.events], ["frame", "discarded"])

    def test_late_tlast(self):
        byte_count = 2112 + 16
        block = make_block()
        beats = model.payload_beats(bytes(byte_count))
        beats[-1] = (beats[-1][0], 0xFF, False)
        beats += [(0, 0xFF, False), (0, 0xFF, True)]
        good = model.payload_beats(b"x" * 24)
        block.run([model.descriptor_word(byte_count, 3), model.descriptor_word(24, 4)],
                  beats + good)
        self.assertEqual(block.tlast_errors, 1)
        self.assertEqual([e[0] for e in block.events], ["frame", "discarded", "frame"])

    def test_disabled_association(self):
        block = make_block(enabled=False)
        block.run([model.descriptor_word(3000, 3)], model.payload_beats(bytes(3000)))
        self.assertEqual(block.frames, [])
        self.assertEqual(block.dropped_frames, 2)
        self.assertEqual(block.contexts[3]["seq_cnt"], 0xFFFE)
        self.assertEqual(block.associations[5]["counter"], 0)

    def test_sequence_number_exhaustion(self):
        block = make_block(payload_counter=0x00000002FFFFFFFE)
        block.run([model.descriptor_word(3 * 2112, 3)], model.payload_beats(bytes(3 * 2112)))
        self.assertEqual([e[0] for e in block.events], ["frame", "frame", "dropped"])
        self.assertEqual(frame_bytes(block.frames[1])[28:32].hex(), "ffffffff")
        association = block.associations[5]
        self.assertEqual(association["counter"], 0x0000000300000000)
        self.assertTrue(association["exhausted"])
        self.assertFalse(association["enabled"])
        self.assertTrue(association["exhausted_bit"])

    def test_table_words(self):
        context = model.new_context(assoc=63, d_id=0xABCDEF, seq_cnt=0x1234, reserved=2)
        word = model.pack_word(model.CONTEXT_FIELDS, context)
        self.assertEqual((word >> 120) & 0x3F, 63)
        self.assertEqual((word >> 104) & 0xFFFF, 0x1234)
        self.assertEqual(model.unpack_word(model.CONTEXT_FIELDS, word), context)


def send(block, count, exchange=3):
    block.run([model.descriptor_word(40, exchange)] * count, model.payload_beats(bytes(40)) * count)


def sequence_numbers(block):
    return [frame_bytes(f)[28:32].hex() for f in block.frames]


def exhausted_block(entry_bit=True):
    block = make_block(payload_counter=0x00000002FFFFFFFF, entry_bit=entry_bit)
    send(block, 1)
    return block


def entry_bit(block):
    return (block.state_read(5) >> 136) & 1


class ExhaustedBitTest(unittest.TestCase):
    def test_entry_layout(self):
        word = model.pack_word(model.STATE_FIELDS, {"counter": model.MASK64, "exhausted_bit": 1})
        self.assertEqual(word, (model.MASK64 << 64) | (1 << 136))
        self.assertEqual(model.unpack_word(model.STATE_FIELDS, 1 << 136)["exhausted_bit"], 1)

    def test_wrap_sets_bit(self):
        block = make_block(payload_counter=0x00000002FFFFFFFE)
        send(block, 1)
        self.assertEqual(entry_bit(block), 0)
        send(block, 1)
        self.assertEqual(sequence_numbers(block), ["fffffffe", "ffffffff"])
        word = block.state_read(5)
        self.assertEqual((word >> 136) & 1, 1)
        self.assertEqual((word >> 64) & model.MASK64, 0x0000000300000000)
        self.assertTrue(block.associations[5]["exhausted"])
        self.assertFalse(block.associations[5]["enabled"])

    def test_core_reset_keeps_bit(self):
        block = exhausted_block()
        before = block.state_read(5)
        block.core_reset()
        association = block.associations[5]
        self.assertFalse(association["exhausted"])
        self.assertFalse(association["enabled"])
        self.assertEqual(block.dropped_frames, 0)
        self.assertEqual(block.state_read(5), before)
        self.assertEqual(entry_bit(block), 1)

    def test_drop_after_core_reset(self):
        block = exhausted_block()
        block.core_reset()
        self.assertTrue(block.assoc_ctrl(5, True))
        send(block, 2)
        self.assertEqual([e[0] for e in block.events], ["frame", "dropped", "dropped"])
        self.assertEqual(block.dropped_frames, 2)
        self.assertEqual(sequence_numbers(block), ["ffffffff"])
        association = block.associations[5]
        self.assertEqual(association["counter"], 0x0000000300000000)
        self.assertEqual(block.contexts[3]["seq_cnt"], 0xFFFF)
        self.assertTrue(association["exhausted"])
        self.assertFalse(association["enabled"])

    def test_drop_while_disabled_sets_flag(self):
        block = exhausted_block()
        block.core_reset()
        send(block, 1)
        self.assertEqual(block.dropped_frames, 1)
        self.assertTrue(block.associations[5]["exhausted"])
        self.assertFalse(block.assoc_ctrl(5, True))

    def test_enable_refused_after_first_drop(self):
        block = exhausted_block()
        self.assertFalse(block.assoc_ctrl(5, True))
        block.core_reset()
        self.assertTrue(block.assoc_ctrl(5, True))
        send(block, 1)
        self.assertFalse(block.assoc_ctrl(5, True))
        self.assertFalse(block.associations[5]["enabled"])
        self.assertTrue(block.assoc_ctrl(5, False))

    def test_other_fields_keep_bit(self):
        block = exhausted_block()
        fields = {"spi": 0x0A0B0C0D, "salt": 0x11223344, "next_header": 0x06}
        flags = model.WRITE_SPI | model.WRITE_SALT | model.WRITE_NEXT_HEADER
        self.assertTrue(block.state_write(5, flags, model.pack_word(model.STATE_FIELDS, fields)))
        self.assertTrue(block.key_write(5, bytes(range(0x80, 0xA0))))
        word = model.unpack_word(model.STATE_FIELDS, block.state_read(5))
        self.assertEqual(word["exhausted_bit"], 1)
        self.assertEqual(word["counter"], 0x0000000300000000)
        self.assertEqual(word["spi"], 0x0A0B0C0D)
        self.assertTrue(block.associations[5]["exhausted"])
        block.core_reset()
        self.assertTrue(block.assoc_ctrl(5, True))
        send(block, 1)
        self.assertEqual(block.events[-1][0], "dropped")

    def test_counter_write_clears_bit(self):
        block = exhausted_block()
        block.core_reset()
        self.assertTrue(block.assoc_ctrl(5, True))
        counter = model.pack_word(model.STATE_FIELDS, {"counter": 0x0000000400000000})
        self.assertFalse(block.state_write(5, model.WRITE_COUNTER, counter))
        self.assertEqual(entry_bit(block), 1)
        self.assertTrue(block.assoc_ctrl(5, False))
        self.assertTrue(block.state_write(5, model.WRITE_COUNTER, counter))
        self.assertEqual(entry_bit(block), 0)
        self.assertFalse(block.associations[5]["exhausted"])

    def test_counter_write_clears_flag(self):
        block = exhausted_block()
        counter = model.pack_word(model.STATE_FIELDS, {"counter": 0x0000000400000000})
        self.assertTrue(block.state_write(5, model.WRITE_COUNTER, counter))
        self.assertEqual(entry_bit(block), 0)
        self.assertTrue(block.assoc_ctrl(5, True))

    def test_resume_at_written_counter(self):
        block = exhausted_block()
        block.core_reset()
        new_key = bytes(range(0x80, 0xA0))
        self.assertTrue(block.key_write(5, new_key))
        counter = model.pack_word(model.STATE_FIELDS, {"counter": 0x0000000400000000})
        self.assertTrue(block.state_write(5, model.WRITE_COUNTER, counter))
        self.assertTrue(block.assoc_ctrl(5, True))
        send(block, 2)
        self.assertEqual(sequence_numbers(block), ["ffffffff", "00000000", "00000001"])
        ivs = [frame_bytes(f)[32:40].hex() for f in block.frames[1:]]
        self.assertEqual(ivs, ["0000000400000000", "0000000400000001"])
        self.assertEqual(block.associations[5]["counter"], 0x0000000400000002)
        self.assertEqual(block.dropped_frames, 0)

        # the frame is sealed under the new key
        frame = frame_bytes(block.frames[2])
        cipher = model.cipher_length(40)
        nonce = bytes.fromhex("a5a5f00d") + frame[32:40]
        plaintext = model.esp_plaintext(bytes(40), 0x32)
        ciphertext, tag = model.gcm_encrypt(new_key, nonce, frame[:32], plaintext)
        self.assertEqual(frame[40:40 + cipher], ciphertext)
        self.assertEqual(frame[40 + cipher:56 + cipher], tag)

    def test_release_1_1_sequence_number_cycles(self):
        # The old rule keeps nothing across a core reset, so the association
        # starts over at sequence number 0 under the same key.
        block = exhausted_block(entry_bit=False)
        self.assertEqual(entry_bit(block), 0)
        block.core_reset()
        self.assertTrue(block.assoc_ctrl(5, True))
        send(block, 1)
        self.assertEqual(sequence_numbers(block), ["ffffffff", "00000000"])
        self.assertEqual(frame_bytes(block.frames[1])[32:40].hex(), "0000000300000000")
        self.assertEqual(block.dropped_frames, 0)


if __name__ == "__main__":
    unittest.main()
