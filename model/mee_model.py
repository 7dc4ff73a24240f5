"""Epsomite-MEE reference model"""

import functools

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# Ciphertext, pad and record formats follow the Epsomite-MEE interface, section Cryptography.
# AES-128 follows FIPS-197 (Advanced Encryption Standard).


# AES S-box from the field inverse and the affine map
def _build_sbox():
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
            b >>= 1
        return product

    sbox = [0] * 256
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if multiply(x, y) == 1)
        value = inverse
        for shift in range(1, 5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox[x] = value ^ 0x63
    return sbox


SBOX = _build_sbox()


def _xtime(a):
    return ((a << 1) ^ 0x1B) & 0xFF if a & 0x80 else a << 1


@functools.lru_cache(maxsize=64)
def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def encrypt_block(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_number in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if round_number != 10:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                total = a[0] ^ a[1] ^ a[2] ^ a[3]
                mixed += [a[i] ^ total ^ _xtime(a[i] ^ a[(i + 1) % 4]) for i in range(4)]
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return bytes(state)


def aes(key_int, block_int):
    """AES-128 on integers, bit 127 the most significant bit of the first byte"""
    output = encrypt_block(key_int.to_bytes(16, "big"), block_int.to_bytes(16, "big"))
    return int.from_bytes(output, "big")


# Check FIPS-197 Appendix C.1 on import
assert aes(0x000102030405060708090A0B0C0D0E0F,
           0x00112233445566778899AABBCCDDEEFF) == 0x69C4E0D86A7B0430D8CDB78070B4C55A


# GF(2^64) modulo x^64 + x^4 + x^3 + x + 1
def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 64:
            a = (a & MASK64) ^ 0x1B
    return product


def poly_hash(hash_key, words):
    accumulator = 0
    for word in words:
        accumulator = gf_multiply(accumulator ^ word, hash_key)
    return accumulator


def words_of(value512):
    return [(value512 >> (64 * i)) & MASK64 for i in range(8)]


def beats_of(value512):
    return [(value512 >> (128 * j)) & MASK128 for j in range(4)]


def join_beats(beats):
    return sum(b << (128 * j) for j, b in enumerate(beats))


KIND_KEYSTREAM = 0
KIND_LINE_PAD = 1
KIND_RECORD_PAD = 2


def aes_input(major, minor, address, kind, block=0):
    return ((major & MASK64) << 64) | ((minor & 0x7F) << 56) | (((address >> 6) & ((1 << 34) - 1)) << 22) \
        | (kind << 20) | (block << 18)


def pack_counter_block(major, minors):
    value = major & 0xFFFFFFFF
    for i in range(32):
        value |= (minors[i] & 0x7F) << (32 + 7 * i)
    value |= ((major >> 32) & 0xFFFFFFFF) << 256
    for i in range(32, 64):
        value |= (minors[i] & 0x7F) << (288 + 7 * (i - 32))
    return value


def unpack_counter_block(value):
    major = (value & 0xFFFFFFFF) | (((value >> 256) & 0xFFFFFFFF) << 32)
    minors = []
    for i in range(64):
        shift = 32 + 7 * i if i < 32 else 288 + 7 * (i - 32)
        minors.append((value >> shift) & 0x7F)
    return major, minors


class Key:
    def __init__(self, aes_key, hash_key):
        self.aes_key = aes_key
        self.hash_key = hash_key

    def value256(self):
        return self.aes_key | (self.hash_key << 128)


def line_keystream(key, major, minor, line_address):
    return join_beats([aes(key.aes_key, aes_input(major, minor, line_address, KIND_KEYSTREAM, j)) for j in range(4)])


def line_tag(key, major, minor, line_address, ciphertext):
    pad = aes(key.aes_key, aes_input(major, minor, line_address, KIND_LINE_PAD)) & MASK64
    return poly_hash(key.hash_key, words_of(ciphertext)) ^ pad


def record_tag(tree_key, parent_major, parent_minor, record_address, block):
    pad = aes(tree_key.aes_key, aes_input(parent_major, parent_minor, record_address, KIND_RECORD_PAD)) & MASK64
    return poly_hash(tree_key.hash_key, words_of(block)) ^ pad


def mac_slot(tag, key_id):
    return (tag & MASK64) | ((key_id & 0x3F) << 64)


class Region:
    def __init__(self):
        self.base = 0
        self.meta = 0
        self.levels = 1
        self.valid = False
        self.ready = False
        self.root = 0

    def size(self):
        return 1 << (12 + 6 * (self.levels - 1))

    def contains(self, address):
        return self.base <= address < self.base + self.size()

    def mac_address(self, address):
        return self.meta + 16 * ((address - self.base) // 64)

    def block_index(self, address, level):
        return (address - self.base) >> (12 + 6 * level)

    def record_address(self, level, block):
        return self.meta + self.size() // 4 + level * self.size() // 32 + 128 * block


def set_index(address, level):
    return ((address >> (12 + 6 * level)) & 0x3F) ^ ((21 * level) & 0x3F)


# IRQ_STATUS bits
PAGE_OVERFLOW = 1 << 0
NODE_OVERFLOW = 1 << 1
WRITE_ERROR = 1 << 2
META_WRITE_ERROR = 1 << 3
REENCRYPT_FAIL = 1 << 4
FILL_FAIL = 1 << 5
INIT_DONE = 1 << 6
READ_FAIL = 1 << 7

OKAY = 0
SLVERR = 2


class Engine:
    """Architectural state of the engine as seen at its ports and in memory"""

    def __init__(self):
        self.memory = {}
        self.core_reset()

    def core_reset(self):
        self.keys = {}
        self.key_valid = set()
        self.regions = [Region() for _ in range(8)]
        self.enable = False
        self.nodes = {}
        self.irq_status = 0
        self.overflow_page = 0
        self.fill_fails = set()
        self.count_fails = 0

    # memory image, one 128-bit beat per 16-byte address
    def read_beat(self, address):
        return self.memory.get(address >> 4, 0)

    def write_beat(self, address, value):
        self.memory[address >> 4] = value & MASK128

    def read_line(self, address):
        return join_beats([self.read_beat(address + 16 * j) for j in range(4)])

    def write_line(self, address, value):
        for j, beat in enumerate(beats_of(value)):
            self.write_beat(address + 16 * j, beat)

    def write_key(self, key_id, key):
        self.keys[key_id] = key
        self.key_valid.add(key_id)

    def region_of(self, address):
        for number, region in enumerate(self.regions):
            if region.valid and region.contains(address):
                return number if region.ready else None
        return None

    def initialise(self, number):
        region = self.regions[number]
        region.root = (region.root + 1) & MASK64
        for level in range(region.levels):
            blocks = region.size() >> (12 + 6 * level)
            for block in range(blocks):
                self.nodes[(number, level, block)] = [0, [0] * 64]
        self.fill_fails = {k for k in self.fill_fails if k[0] != number}
        region.ready = True
        self.irq_status |= INIT_DONE

    def record_image(self, number, level, block):
        """Record as the engine writes it when its parent holds the counters given in the node table"""
        region = self.regions[number]
        major, minors = self.nodes[(number, level, block)]
        value = pack_counter_block(major, minors)
        if level == region.levels - 1:
            parent_major, parent_minor = region.root, 0
        else:
            parent_major, parent_minors = self.nodes[(number, level + 1, block // 64)]
            parent_minor = parent_minors[block % 64]
        address = region.record_address(level, block)
        tag = record_tag(self.keys[0], parent_major, parent_minor, address, value)
        return address, beats_of(value) + [tag & MASK64]

    def page(self, number, address):
        region = self.regions[number]
        block = region.block_index(address, 0)
        return self.nodes[(number, 0, block)]

    def check_request(self, address, key_id, legal):
        if not legal:
            return None, "format"
        if not self.enable or key_id == 0 or key_id not in self.key_valid:
            return None, "key"
        number = self.region_of(address)
        if number is None:
            return None, "region"
        return number, None

    def verify_line(self, number, address, key_id, major, minor):
        region = self.regions[number]
        key = self.keys.get(key_id)
        ciphertext = self.read_line(address)
        slot = self.read_beat(region.mac_address(address))
        if key is None or ((slot >> 64) & 0x3F) != key_id:
            return None
        if line_tag(key, major, minor, address, ciphertext) != slot & MASK64:
            return None
        return ciphertext ^ line_keystream(key, major, minor, address)

    def store_line(self, number, address, key_id, major, minor, plaintext, drop_data=False, drop_mac=False):
        region = self.regions[number]
        key = self.keys[key_id]
        ciphertext = plaintext ^ line_keystream(key, major, minor, address)
        tag = line_tag(key, major, minor, address, ciphertext)
        if not drop_data:
            self.write_line(address, ciphertext)
        if not drop_mac:
            self.write_beat(region.mac_address(address), mac_slot(tag, key_id))
        return ciphertext, tag

    def reencrypt_page(self, number, address):
        region = self.regions[number]
        major, minors = self.page(number, address)
        page_base = address & ~0xFFF
        for line in range(64):
            if minors[line] == 0:
                continue
            line_address = page_base + 64 * line
            slot = self.read_beat(region.mac_address(line_address))
            stored_id = (slot >> 64) & 0x3F
            plaintext = None
            if stored_id in self.key_valid:
                plaintext = self.verify_line(number, line_address, stored_id, major, minors[line])
            if plaintext is None:
                self.irq_status |= REENCRYPT_FAIL
                continue
            self.store_line(number, line_address, stored_id, major + 1, 1, plaintext)
        block = self.nodes[(number, 0, region.block_index(address, 0))]
        block[0] = (major + 1) & MASK64
        block[1] = [1 if m else 0 for m in minors]
        self.irq_status |= PAGE_OVERFLOW
        self.overflow_page = (address >> 12) & ((1 << 28) - 1)

    def write_back(self, number, level, block, cached_level=None):
        """A dirty block is written back; minors advance from the lowest cached ancestor down to it"""
        region = self.regions[number]
        if cached_level is None:
            cached_level = level + 1
        for child_level in range(cached_level - 1, level - 1, -1):
            child = block >> (6 * (child_level - level))
            if child_level == region.levels - 1:
                region.root = (region.root + 1) & MASK64
                continue
            parent = self.nodes[(number, child_level + 1, child // 64)]
            if parent[1][child % 64] == 127:
                parent[0] = (parent[0] + 1) & MASK64
                parent[1] = [0] * 64
                self.irq_status |= NODE_OVERFLOW
                siblings = range(child - child % 64, child - child % 64 + 64)
                if child_level == 0 and any((number, sibling) in self.fill_fails for sibling in siblings):
                    self.irq_status |= REENCRYPT_FAIL
            parent[1][child % 64] += 1

    def write(self, address, key_id, plaintext, legal=True, drop_data=False, drop_mac=False, fill_error=False):
        number, reason = self.check_request(address, key_id, legal)
        if number is None:
            return SLVERR
        region = self.regions[number]
        if fill_error or (number, region.block_index(address, 0)) in self.fill_fails:
            self.irq_status |= FILL_FAIL
            return SLVERR
        block = self.page(number, address)
        line = (address >> 6) & 0x3F
        if block[1][line] == 127:
            self.reencrypt_page(number, address)
        block[1][line] += 1
        self.store_line(number, address, key_id, block[0], block[1][line], plaintext, drop_data, drop_mac)
        if drop_data or drop_mac:
            self.irq_status |= WRITE_ERROR
            return SLVERR
        return OKAY

    def read(self, address, key_id, legal=True, d2d_error=False, fill_error=False):
        number, reason = self.check_request(address, key_id, legal)
        if number is None:
            return SLVERR, 0
        region = self.regions[number]
        if fill_error or (number, region.block_index(address, 0)) in self.fill_fails:
            self.irq_status |= FILL_FAIL
            return SLVERR, 0
        major, minors = self.page(number, address)
        minor = minors[(address >> 6) & 0x3F]
        if minor == 0:
            return OKAY, 0
        plaintext = None if d2d_error else self.verify_line(number, address, key_id, major, minor)
        if plaintext is None:
            self.irq_status |= READ_FAIL
            self.count_fails += 0 if d2d_error else 1
            return SLVERR, 0
        return OKAY, plaintext
