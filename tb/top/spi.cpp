#include "spi.hpp"

#include <algorithm>
#include <cstdio>
#include <string>

#include "Vldw_top.h"

namespace tb {

SpiMaster::SpiMaster(Sim& sim, std::mt19937_64& random) : sim_(sim), random_(random) {
    sim_.after_eval([this] { sample_miso(); });
}

void SpiMaster::sample_miso() {
    uint8_t miso = sim_.top().spi_miso;
    if (miso == miso_last_) return;
    miso_last_ = miso;
    if (watching_) miso_changes_.emplace_back(sim_.now(), miso);
}

void SpiMaster::release() {
    if (queue_.empty()) {
        busy_ = false;
        return;
    }
    auto next = queue_.front();
    queue_.pop_front();
    sim_.at(sim_.now(), [next] { next.resume(); });
}

Task<std::vector<uint8_t>> SpiMaster::transfer(std::vector<uint8_t> mosi, Time select_pin) {
    co_await Lock{*this};
    Vldw_top& top = sim_.top();

    // BURST TIMES
    // The start phase is random against the 27 MHz host clock.
    std::uniform_real_distribution<double> phase(0, 37037.0);
    Time select = std::max(sim_.now() + from_ns(5), last_release_ + from_ns(gap_ns)) + Time(phase(random_));
    Time pin = from_ns(sck_delay_ns);
    if (select_pin != 0) {
        if (select_pin < sim_.now() + pin || select_pin < last_release_ + from_ns(gap_ns))
            sim_.log().fail("SPI: a burst asked to start at " + std::to_string(to_us(select_pin)) + " us cannot start then");
        select = std::max(select_pin, sim_.now() + pin) - pin;
    }
    double period = sck_period_ns * 1e3;
    int bits = int(mosi.size()) * 8;
    auto bit = [&mosi](int k) -> uint8_t { return (mosi[size_t(k / 8)] >> (7 - k % 8)) & 1; };

    std::vector<Time> rises(static_cast<size_t>(bits));
    for (int k = 0; k < bits; ++k) rises[size_t(k)] = select + from_ns(lead_ns) + Time(k * period);
    Time last_fall = rises.back() + Time(period / 2);
    Time deselect = last_fall + from_ns(trail_ns);

    // PIN EVENTS
    uint8_t first = bit(0);
    sim_.at(select + pin, [&top, first] {
        top.spi_cs_n = 0;
        top.spi_mosi = first;
    });
    for (int k = 0; k < bits; ++k) {
        Time rise = rises[size_t(k)];
        uint8_t next = k + 1 < bits ? bit(k + 1) : 0;
        sim_.at(rise + pin, [&top] { top.spi_sck = 1; });
        sim_.at(rise + Time(period / 2) + pin, [&top, next] {
            top.spi_sck = 0;
            top.spi_mosi = next;
        });
    }
    sim_.at(deselect + pin, [&top] {
        top.spi_cs_n = 1;
        top.spi_mosi = 0;
    });

    co_await sim_.until_time(select + pin);
    last_select_ = select + pin;
    ++bursts_;
    if (miso_last_ != 0) sim_.log().fail("SPI: MISO is not low while CS_N is high");
    miso_changes_.clear();
    miso_changes_.emplace_back(sim_.now(), miso_last_);
    watching_ = true;

    co_await sim_.until_time(deselect + pin + 1);
    watching_ = false;
    last_release_ = deselect + pin;

    // MISO AT THE MASTER
    // The master sees the pin miso_delay later and samples at its own rising edge.
    std::vector<uint8_t> miso(mosi.size(), 0);
    Time delay = from_ns(miso_delay_ns);
    for (int k = 0; k < bits; ++k) {
        Time sample = rises[size_t(k)] - delay;
        auto after = std::upper_bound(miso_changes_.begin(), miso_changes_.end(), sample,
                                      [](Time value, const std::pair<Time, uint8_t>& change) { return value < change.first; });
        auto before = std::prev(after);
        double setup = double(sample) - double(from_ns(setup_ns)) - double(before->first);
        double hold = after == miso_changes_.end() ? 1e9 : double(after->first) - double(sample + from_ns(hold_ns));
        if (before != miso_changes_.begin()) worst_setup_ps_ = std::min(worst_setup_ps_, setup);
        worst_hold_ps_ = std::min(worst_hold_ps_, hold);
        if ((before != miso_changes_.begin() && setup < 0) || hold < 0) {
            char text[160];
            std::snprintf(text, sizeof text, "SPI: MISO %s violated at bit %d of a %zu-byte burst (margin %.1f ns)",
                          setup < 0 ? "setup" : "hold", k, mosi.size(), (setup < 0 ? setup : hold) * 1e-3);
            sim_.log().fail(text);
        }
        miso[size_t(k / 8)] |= uint8_t(before->second << (7 - k % 8));
    }

    release();
    co_return miso;
}

}  // namespace tb
