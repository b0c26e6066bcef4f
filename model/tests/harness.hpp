#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

#include "ldw/ldw.hpp"

namespace mtest {

struct Context {
    const ldw::Tables& tables;
    std::string cases;   // folder of the case files
};

using TestFunction = void (*)(const Context&);

struct TestEntry {
    std::string group;
    std::string name;
    TestFunction function;
};

std::vector<TestEntry>& registry();

struct Registration {
    Registration(const char* group, const char* name, TestFunction function) {
        registry().push_back({group, name, function});
    }
};

#define MTEST(group, name)                                                                           \
    static void mtest_##group##_##name(const mtest::Context& context);                               \
    static const mtest::Registration mtest_registration_##group##_##name(#group, #name,              \
                                                                         mtest_##group##_##name);    \
    static void mtest_##group##_##name([[maybe_unused]] const mtest::Context& context)

// FAILURE RECORDING

void record_failure(const std::string& message, const char* file, int line);

std::string describe(__int128 value);
inline std::string describe(const std::string& value) { return "\"" + value + "\""; }
inline std::string describe(const char* value) { return describe(std::string(value)); }
inline std::string describe(bool value) { return value ? "true" : "false"; }
std::string describe(const ldw::Coefficients& value);
std::string describe(const ldw::Peak& value);
std::string describe(const ldw::Point& value);
std::string describe(const ldw::BandPoint& value);

template <typename T, typename = std::enable_if_t<std::is_integral_v<T> || std::is_enum_v<T>>>
std::string describe(T value) {
    if constexpr (std::is_enum_v<T>)
        return describe(static_cast<__int128>(static_cast<std::underlying_type_t<T>>(value)));
    else
        return describe(static_cast<__int128>(value));
}

template <typename T>
std::string describe(const std::vector<T>& values) {
    std::string text = "[";
    for (size_t i = 0; i < values.size(); ++i)
        text += (i ? ", " : "") + describe(values[i]);
    return text + "]";
}

template <typename A, typename E>
bool expect_equal(const A& actual, const E& expected, const char* what, const char* file, int line) {
    if (actual == expected)
        return true;
    record_failure(std::string(what) + " is " + describe(actual) + ", expected " + describe(expected), file, line);
    return false;
}

#define EXPECT_EQ(actual, expected) mtest::expect_equal((actual), (expected), #actual, __FILE__, __LINE__)
#define EXPECT_TRUE(condition) mtest::expect_equal(bool(condition), true, #condition, __FILE__, __LINE__)
#define EXPECT_FALSE(condition) mtest::expect_equal(bool(condition), false, #condition, __FILE__, __LINE__)

// Context for the failures of one loop iteration, e.g. the case line
class Scope {
public:
    explicit Scope(const std::string& label);
    ~Scope();
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

// CASE FILES

// Whitespace-separated tokens of one line, with its position for messages
struct CaseLine {
    std::string file;
    int number = 0;
    std::vector<std::string> tokens;

    std::string where() const { return file + ":" + std::to_string(number); }
    [[noreturn]] void fail(const std::string& message) const;
    void require(size_t count) const;
    int64_t integer(size_t index) const;
    __int128 wide(size_t index) const;
    bool defined(size_t index) const { return tokens.at(index) != "-"; }
};

// Reads every line that is not blank or a '#' comment. Throws when the file is missing or empty.
std::vector<CaseLine> read_case_file(const Context& context, const std::string& name);

__int128 parse_wide(const std::string& text);

// Settings from "key=value" tokens, starting at token first
ldw::Settings settings_from_tokens(const CaseLine& line, size_t first);

}  // namespace mtest
