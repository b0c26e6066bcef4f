#pragma once

#include <cstddef>
#include <cstdint>
#include <string>

#include "ldw/core.hpp"

namespace tb {

constexpr int crc_word = 31;

// CRC-32C (Castagnoli), reflected, initial value and final XOR all ones
uint32_t crc32c(const uint8_t* bytes, size_t size);

// CRC of words 0 to 30 of a result block, each word least significant byte first
uint32_t result_crc(const ldw::ResultBlock& words);

// Empty when the routine gives the published check values, else what went wrong
std::string crc_self_check();

}  // namespace tb
