#include "result_crc.hpp"

#include <array>
#include <cstdio>
#include <vector>

namespace tb {

namespace {

constexpr uint32_t reflected_polynomial = 0x82F63B78;

std::array<uint32_t, 256> make_table() {
    std::array<uint32_t, 256> table{};
    for (uint32_t byte = 0; byte < 256; ++byte) {
        uint32_t value = byte;
        for (int bit = 0; bit < 8; ++bit) value = (value & 1) ? (value >> 1) ^ reflected_polynomial : value >> 1;
        table[byte] = value;
    }
    return table;
}

const std::array<uint32_t, 256> crc_table = make_table();

std::vector<uint8_t> block_bytes(const ldw::ResultBlock& words, int count) {
    std::vector<uint8_t> bytes;
    for (int i = 0; i < count; ++i) {
        for (int shift = 0; shift < 32; shift += 8) bytes.push_back(uint8_t(words[size_t(i)] >> shift));
    }
    return bytes;
}

}  // namespace

uint32_t crc32c(const uint8_t* bytes, size_t size) {
    uint32_t crc = 0xFFFFFFFF;
    for (size_t i = 0; i < size; ++i) crc = (crc >> 8) ^ crc_table[(crc ^ bytes[i]) & 0xFF];
    return crc ^ 0xFFFFFFFF;
}

uint32_t result_crc(const ldw::ResultBlock& words) {
    std::vector<uint8_t> bytes = block_bytes(words, crc_word);
    return crc32c(bytes.data(), bytes.size());
}

std::string crc_self_check() {
    char text[160];
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    uint32_t check = crc32c(digits, sizeof digits);
    if (check != 0xE3069283) {
        std::snprintf(text, sizeof text, "CRC-32C of \"123456789\" is 0x%08x, not 0xe3069283", check);
        return text;
    }

    // A good block run through the routine whole leaves the residue of the Result CRC table
    ldw::ResultBlock block{};
    for (int i = 0; i < crc_word; ++i) block[size_t(i)] = 0x9E3779B9u * uint32_t(i + 1);
    block[crc_word] = result_crc(block);
    std::vector<uint8_t> bytes = block_bytes(block, ldw::result_word_count);
    uint32_t residue = crc32c(bytes.data(), bytes.size());
    if (residue != 0x48674BC7) {
        std::snprintf(text, sizeof text, "CRC-32C over a whole good block is 0x%08x, not 0x48674bc7", residue);
        return text;
    }
    return "";
}

}  // namespace tb
