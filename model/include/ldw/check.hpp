#pragma once

#include <cstdio>
#include <cstdlib>

// Bound checks of the debug build, off under NDEBUG
#ifdef NDEBUG
#define LDW_CHECK(condition, what) ((void)0)
#else
#define LDW_CHECK(condition, what)                                                                   \
    do {                                                                                             \
        if (!(condition)) {                                                                          \
            std::fprintf(stderr, "%s:%d: bound violated: %s\n", __FILE__, __LINE__, what);           \
            std::abort();                                                                            \
        }                                                                                            \
    } while (0)
#endif

namespace ldw {

inline bool fits_signed(__int128 value, int width) {
    const __int128 limit = static_cast<__int128>(1) << (width - 1);
    return value >= -limit && value < limit;
}

}  // namespace ldw
