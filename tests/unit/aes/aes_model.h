// Behavioural AES-128
#pragma once
#include <array>
#include <cstdint>

using Block = std::array<uint8_t, 16>;

namespace aes_model {

inline uint8_t multiply(uint8_t a, uint8_t b) {
  uint8_t product = 0;
  for (int i = 0; i < 8; i++) {
    if (b & 1) product ^= a;
    bool carry = a & 0x80;
    a = static_cast<uint8_t>(a << 1);
    if (carry) a ^= 0x1b;
    b >>= 1;
  }
  return product;
}

// build the S-box from the field inverse and the affine map
inline const std::array<uint8_t, 256>& sbox() {
  static std::array<uint8_t, 256> table = [] {
    std::array<uint8_t, 256> result{};
    for (int x = 0; x < 256; x++) {
      uint8_t inverse = 0;
      for (int y = 1; y < 256 && x != 0; y++) {
        if (multiply(static_cast<uint8_t>(x), static_cast<uint8_t>(y)) == 1) {
          inverse = static_cast<uint8_t>(y);
          break;
        }
      }
      uint8_t value = 0x63;
      uint8_t term = inverse;
      for (int i = 0; i < 5; i++) {
        value ^= term;
        term = static_cast<uint8_t>((term << 1) | (term >> 7));
      }
      result[x] = value;
    }
    return result;
  }();
  return table;
}

inline Block encrypt(const Block& key, const Block& plain) {
  const auto& s = sbox();
  std::array<uint8_t, 176> schedule{};
  for (int i = 0; i < 16; i++) schedule[i] = key[i];
  uint8_t rcon = 1;
  for (int i = 16; i < 176; i += 4) {
    uint8_t t[4] = {schedule[i - 4], schedule[i - 3], schedule[i - 2], schedule[i - 1]};
    if (i % 16 == 0) {
      uint8_t first = t[0];
      t[0] = static_cast<uint8_t>(s[t[1]] ^ rcon);
      t[1] = s[t[2]];
      t[2] = s[t[3]];
      t[3] = s[first];
      rcon = multiply(rcon, 2);
    }
    for (int j = 0; j < 4; j++) schedule[i + j] = static_cast<uint8_t>(schedule[i + j - 16] ^ t[j]);
  }
  Block state;
  for (int i = 0; i < 16; i++) state[i] = static_cast<uint8_t>(plain[i] ^ schedule[i]);
  for (int round = 1; round <= 10; round++) {
    Block next;
    for (int c = 0; c < 4; c++) {
      for (int r = 0; r < 4; r++) next[r + 4 * c] = s[state[r + 4 * ((c + r) % 4)]];
    }
    if (round != 10) {
      for (int c = 0; c < 4; c++) {
        uint8_t a0 = next[4 * c], a1 = next[4 * c + 1], a2 = next[4 * c + 2], a3 = next[4 * c + 3];
        next[4 * c] = multiply(a0, 2) ^ multiply(a1, 3) ^ a2 ^ a3;
        next[4 * c + 1] = a0 ^ multiply(a1, 2) ^ multiply(a2, 3) ^ a3;
        next[4 * c + 2] = a0 ^ a1 ^ multiply(a2, 2) ^ multiply(a3, 3);
        next[4 * c + 3] = multiply(a0, 3) ^ a1 ^ a2 ^ multiply(a3, 2);
      }
    }
    for (int i = 0; i < 16; i++) state[i] = static_cast<uint8_t>(next[i] ^ schedule[16 * round + i]);
  }
  return state;
}

}  // namespace aes_model
