#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <stdexcept>

#include "harness.hpp"

namespace mtest {

namespace {

size_t message_limit = 8;

std::vector<std::string> failures;
std::vector<std::string> scopes;

}  // namespace

std::vector<TestEntry>& registry() {
    static std::vector<TestEntry> entries;
    return entries;
}

void record_failure(const std::string& message, const char* file, int line) {
    std::string text = std::string(file) + ":" + std::to_string(line) + ": ";
    for (const std::string& scope : scopes)
        text += scope + ": ";
    failures.push_back(text + message);
}

Scope::Scope(const std::string& label) { scopes.push_back(label); }
Scope::~Scope() { scopes.pop_back(); }

std::string format(const char* pattern, ...) {
    char buffer[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

std::string describe(__int128 value) {
    if (value == 0)
        return "0";
    const bool negative = value < 0;
    unsigned __int128 magnitude = negative ? -static_cast<unsigned __int128>(value) : value;
    std::string digits;
    while (magnitude) {
        digits.insert(digits.begin(), char('0' + int(magnitude % 10)));
        magnitude /= 10;
    }
    return (negative ? "-" : "") + digits;
}

std::string describe(const ldw::Coefficients& value) {
    return format("(%d, %d, %d)", value.c0, value.c1, value.c2);
}

std::string describe(const ldw::Peak& value) {
    return format("(b %d, k %d, o %d, votes %u)", value.heading, value.curvature, value.offset, value.votes);
}

std::string describe(const ldw::Point& value) { return format("(%d, %d, %d)", value.x, value.y, value.theta); }

std::string describe(const ldw::BandPoint& value) { return format("(%d, %d)", value.x, value.z); }

// CASE FILES

void CaseLine::fail(const std::string& message) const { throw std::runtime_error(where() + ": " + message); }

void CaseLine::require(size_t count) const {
    if (tokens.size() != count)
        fail("expected " + std::to_string(count) + " fields, found " + std::to_string(tokens.size()));
}

__int128 parse_wide(const std::string& text) {
    size_t position = 0;
    const bool negative = !text.empty() && text[0] == '-';
    if (negative)
        position = 1;
    if (position == text.size())
        throw std::runtime_error("not a number: '" + text + "'");
    __int128 value = 0;
    for (; position < text.size(); ++position) {
        if (text[position] < '0' || text[position] > '9')
            throw std::runtime_error("not a number: '" + text + "'");
        value = value * 10 + (text[position] - '0');
    }
    return negative ? -value : value;
}

__int128 CaseLine::wide(size_t index) const {
    if (index >= tokens.size())
        fail("missing field " + std::to_string(index));
    try {
        return parse_wide(tokens[index]);
    } catch (const std::runtime_error& error) {
        fail(error.what());
    }
}

int64_t CaseLine::integer(size_t index) const {
    const __int128 value = wide(index);
    if (value < INT64_MIN || value > INT64_MAX)
        fail("field " + std::to_string(index) + " does not fit 64 bits");
    return static_cast<int64_t>(value);
}

std::vector<CaseLine> read_case_file(const Context& context, const std::string& name) {
    const std::string path = context.cases + "/" + name;
    std::ifstream stream(path);
    if (!stream)
        throw std::runtime_error("cannot read case file " + path);
    std::vector<CaseLine> lines;
    std::string text;
    int number = 0;
    while (std::getline(stream, text)) {
        ++number;
        std::istringstream fields(text);
        CaseLine line{path, number, {}};
        std::string token;
        while (fields >> token)
            line.tokens.push_back(token);
        if (!line.tokens.empty() && line.tokens[0][0] != '#')
            lines.push_back(line);
    }
    if (lines.empty())
        throw std::runtime_error("case file " + path + " holds no case");
    return lines;
}

ldw::Settings settings_from_tokens(const CaseLine& line, size_t first) {
    ldw::Settings settings;
    std::map<std::string, int*> fields = {
        {"width", &settings.width}, {"height", &settings.height}, {"line_length", &settings.line_length},
        {"frame_lines", &settings.frame_lines}, {"mag_min", &settings.mag_min}, {"luma_min", &settings.luma_min},
        {"h11", &settings.h11}, {"h12", &settings.h12}, {"h13", &settings.h13},
        {"h21", &settings.h21}, {"h22", &settings.h22}, {"h23", &settings.h23},
        {"h31", &settings.h31}, {"h32", &settings.h32}, {"h33", &settings.h33},
        {"e1", &settings.e1}, {"e2", &settings.e2}, {"zmin", &settings.zmin}, {"zmax", &settings.zmax},
        {"peak_threshold", &settings.peak_threshold}, {"band_half", &settings.band_half},
        {"match_dist", &settings.match_dist}, {"fit_passes", &settings.fit_passes},
        {"weight_shift", &settings.weight_shift}, {"fit_min_points", &settings.fit_min_points},
        {"cell_shift", &settings.cell_shift},
    };
    size_t given = 0;
    for (size_t i = first; i < line.tokens.size(); ++i) {
        const std::string& token = line.tokens[i];
        const size_t equals = token.find('=');
        if (equals == std::string::npos || !fields.count(token.substr(0, equals)))
            line.fail("bad setting '" + token + "'");
        try {
            *fields[token.substr(0, equals)] = static_cast<int>(parse_wide(token.substr(equals + 1)));
        } catch (const std::runtime_error& error) {
            line.fail(error.what());
        }
        ++given;
    }
    if (given != fields.size())
        line.fail("every setting must be given");
    return settings;
}

}  // namespace mtest

// RUNNER

int main(int argc, char** argv) {
    std::string cases = "tests/cases/model";
    std::string tables_folder;
    std::string only;
    for (int i = 1; i < argc; ++i) {
        const std::string option = argv[i];
        if (option == "--all-messages") {
            mtest::message_limit = SIZE_MAX;
        } else if ((option == "--cases" || option == "--tables" || option == "--group") && i + 1 < argc) {
            const std::string value = argv[++i];
            (option == "--cases" ? cases : option == "--tables" ? tables_folder : only) = value;
        } else {
            std::cerr << "usage: model_tests [--cases DIR] [--tables DIR] [--group NAME] [--all-messages]\n";
            return 2;
        }
    }

    ldw::Tables tables;
    try {
        tables = ldw::Tables::load(tables_folder);
    } catch (const std::exception& error) {
        std::cerr << "cannot load the constant tables: " << error.what() << "\n0 passed, 1 failed\n";
        return 1;
    }
    const mtest::Context context{tables, cases};

    const auto begin = std::chrono::steady_clock::now();
    int passed = 0;
    int failed = 0;
    std::vector<std::string> order;
    std::map<std::string, std::vector<const mtest::TestEntry*>> groups;
    for (const mtest::TestEntry& entry : mtest::registry()) {
        if (!only.empty() && entry.group != only)
            continue;
        if (!groups.count(entry.group))
            order.push_back(entry.group);
        groups[entry.group].push_back(&entry);
    }
    if (order.empty()) {
        std::cerr << "no test selected\n0 passed, 1 failed\n";
        return 1;
    }

    for (const std::string& group : order) {
        int group_passed = 0;
        std::vector<std::string> report;
        for (const mtest::TestEntry* entry : groups[group]) {
            mtest::failures.clear();
            try {
                entry->function(context);
            } catch (const std::exception& error) {
                mtest::failures.push_back(std::string("exception: ") + error.what());
            }
            if (mtest::failures.empty()) {
                ++group_passed;
                continue;
            }
            report.push_back("  FAIL " + entry->name);
            for (size_t i = 0; i < mtest::failures.size() && i < mtest::message_limit; ++i)
                report.push_back("    " + mtest::failures[i]);
            if (mtest::failures.size() > mtest::message_limit)
                report.push_back("    ... " + std::to_string(mtest::failures.size() - mtest::message_limit) +
                                 " more failed checks");
        }
        const int group_failed = static_cast<int>(groups[group].size()) - group_passed;
        std::cout << group << ": " << group_passed << " passed, " << group_failed << " failed\n";
        for (const std::string& line : report)
            std::cout << line << "\n";
        passed += group_passed;
        failed += group_failed;
    }

    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::cout << mtest::format("run time %.1f s\n", seconds);
    std::cout << passed << " passed, " << failed << " failed\n";
    return failed == 0 ? 0 : 1;
}
