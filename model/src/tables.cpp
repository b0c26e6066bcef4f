#include "ldw/tables.hpp"

#include <cctype>
#include <fstream>
#include <stdexcept>
#include <string>

#ifndef LDW_TABLES_DIR
#error "LDW_TABLES_DIR must name the table folder"
#endif

namespace ldw {

namespace {

int hex_digit(char character) {
    if (character >= '0' && character <= '9')
        return character - '0';
    if (character >= 'a' && character <= 'f')
        return character - 'a' + 10;
    if (character >= 'A' && character <= 'F')
        return character - 'A' + 10;
    return -1;
}

template <std::size_t N>
void read_table(const std::string& directory, const std::string& name, int width, bool is_signed,
                std::array<int32_t, N>& table) {
    const std::string path = directory + "/" + name;
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot open table " + path);

    std::string line;
    if (!std::getline(input, line) || line.rfind("//", 0) != 0)
        throw std::runtime_error(path + ": first line is not a // comment");

    const int digits = (width + 3) / 4;
    std::size_t count = 0;
    int line_number = 1;
    while (std::getline(input, line)) {
        ++line_number;
        while (!line.empty() && std::isspace(static_cast<unsigned char>(line.back())))
            line.pop_back();
        if (line.empty())
            continue;
        if (static_cast<int>(line.size()) != digits)
            throw std::runtime_error(path + ":" + std::to_string(line_number) + ": expected " +
                                     std::to_string(digits) + " hex digits");
        uint32_t value = 0;
        for (char character : line) {
            const int digit = hex_digit(character);
            if (digit < 0)
                throw std::runtime_error(path + ":" + std::to_string(line_number) + ": not a hex word");
            value = value * 16 + static_cast<uint32_t>(digit);
        }
        if (value >> width)
            throw std::runtime_error(path + ":" + std::to_string(line_number) + ": value wider than " +
                                     std::to_string(width) + " bits");
        if (count == N)
            throw std::runtime_error(path + ": more than " + std::to_string(N) + " entries");

        int64_t signed_value = value;
        if (is_signed && (value >> (width - 1)))
            signed_value -= int64_t(1) << width;
        table[count++] = static_cast<int32_t>(signed_value);
    }
    if (count != N)
        throw std::runtime_error(path + ": " + std::to_string(count) + " entries, expected " + std::to_string(N));
}

}  // namespace

std::string default_tables_directory() { return LDW_TABLES_DIR; }

Tables Tables::load(const std::string& directory) {
    const std::string folder = directory.empty() ? default_tables_directory() : directory;
    Tables tables;
    read_table(folder, "cordic_atan.hex", 16, true, tables.cordic_atan);
    read_table(folder, "trig_sin.hex", 14, true, tables.trig_sin);
    read_table(folder, "trig_cos.hex", 14, true, tables.trig_cos);
    read_table(folder, "heading_tan.hex", 16, true, tables.heading_tan);
    read_table(folder, "heading_edge.hex", 16, true, tables.heading_edge);
    read_table(folder, "irls_weight.hex", 8, false, tables.irls_weight);
    return tables;
}

}  // namespace ldw
