#pragma once

#include <coroutine>
#include <cstdint>
#include <deque>
#include <random>
#include <vector>

#include "sim.hpp"

namespace tb {

// SPI mode 0 master with board delays, checking MISO setup and hold at its own edges
class SpiMaster {
public:
    SpiMaster(Sim& sim, std::mt19937_64& random);

    double sck_period_ns = 200;
    double lead_ns = 150;          // CS_N falling to the first SCK rising edge
    double trail_ns = 120;         // last SCK falling edge to CS_N rising
    double gap_ns = 200;           // CS_N high between bursts
    double sck_delay_ns = 1;       // master pins to FPGA pins
    double miso_delay_ns = 7;      // FPGA pin to master
    double setup_ns = 10;
    double hold_ns = 5;

    // One CS_N low burst. Bursts are served in the order they were asked for. A nonzero
    // select_pin makes CS_N fall at the FPGA pin at exactly that time instead of a random one.
    Task<std::vector<uint8_t>> transfer(std::vector<uint8_t> mosi, Time select_pin = 0);

    // CS_N edges of the last burst at the FPGA pins
    Time last_select() const { return last_select_; }
    Time last_release() const { return last_release_; }
    bool busy() const { return busy_; }

    double worst_setup_ns() const { return worst_setup_ps_ * 1e-3; }
    double worst_hold_ns() const { return worst_hold_ps_ * 1e-3; }
    long bursts() const { return bursts_; }

private:
    struct Lock {
        SpiMaster& spi;
        bool await_ready() {
            if (spi.busy_) return false;
            spi.busy_ = true;
            return true;
        }
        void await_suspend(std::coroutine_handle<> handle) { spi.queue_.push_back(handle); }
        void await_resume() {}
    };

    void release();
    void sample_miso();

    Sim& sim_;
    std::mt19937_64& random_;
    bool busy_ = false;
    std::deque<std::coroutine_handle<>> queue_;
    Time last_select_ = 0;
    Time last_release_ = 0;
    bool watching_ = false;
    uint8_t miso_last_ = 0;
    std::vector<std::pair<Time, uint8_t>> miso_changes_;
    double worst_setup_ps_ = 1e12;
    double worst_hold_ps_ = 1e12;
    long bursts_ = 0;
};

}  // namespace tb
